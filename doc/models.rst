Protocol models
===============

A slice keeps every stream's lines in order while returns arrive in any order
and demand lookups pull single lines out early. Two Murphi models check that
protocol at the smallest size at which requests collide. The first,
``model/messages.m``, takes one message at a time between the slice and its
neighbours. The second, ``model/slice_pipeline.m``, steps the slice's pipeline
one clk cycle per rule firing, so it sees every case in which a return, a
release and a lookup meet in one cycle. ``make model`` builds both with rumur,
compiles them with ``cc -O2 -mcx16`` and fails on any error, invariant
violation, deadlock or a run longer than 300 seconds. It is not part of CI.

Both models check the same four properties:

* ownership: a pool line is held by exactly one window entry of one live slot,
  and is freed exactly once;
* data: a released line carries its own address and the poison bit of its own
  return, and a tag that matches no pending or promoted line writes nothing;
* order: a stream's lines leave in stream order, except lines released early,
  every line leaves exactly once, and a lookup answered hit is for a line that
  has not yet left;
* deadlock: the deadlock check of the verifier, with neighbours that can always
  go on once the slice has drained.

Ghost fields carry the expected address and poison of every line and a flag
for each line that has left. They have no hardware behind them. Idle fields
(free slots, free pool lines, empty match registers, answered requests) are
undefined so that states differing only in stale values merge.

Message model
-------------

The slice and its neighbours exchange the messages of the block's interfaces:
install and slot credit with the trainer, request, request credit and return
with the scheduler, release and mesh credit with the mesh stop, lookup and
answer with the home agent. The slice handles each message in one step. The
scheduler takes requests and returns them in any order, with any poison. The
mesh stop drains lines and returns credits in any order with the other
messages. A message that the receiving state does not expect is an error:
a return for a line that is neither pending nor promoted, a credit beyond its
count, an install with no free slot, a release with no credit and an answer
with no lookup.

Besides the deadlock check, the message model states a liveness property:
from every reachable state, a state in which no stream is live can still be
reached.

Pipeline model
--------------

Each firing of the rule ``clk`` is one cycle, with the cycle's inputs as rule
parameters: a return (an outstanding tag, a replay of a filled or sent line's
own tag, or none) with its poison, a lookup address entering match 1, a mesh
credit, the scheduler taking a request, and an install. Within the cycle the
slice does, in order:

#. the return's fill: a tag that matches a pending or promoted line writes the
   buffer and the poison bit, a pending line becomes filled, and a promoted
   line takes the bypass if a mesh credit is free or else becomes filled and
   flagged for demand-hit release; any other tag is dropped;
#. the release: the bypass, else the lowest flagged demand-hit line that is
   filled and not in the bank being written, else the first slot's head line
   that is filled (with two or more credits, outside the bank being written)
   or sent (skipped without a credit);
#. match 2 and the lookup's step: the lowest slot whose window and install
   generation, as they stood at the start of the cycle, hold the sequence
   number from match 1 is selected, and its line state is read after the fill
   and the release;
#. match 1 for the new lookup: the offset from the head address is added to
   the release pointer to give the absolute sequence number;
#. request generation: the first slot with lines left and window room takes a
   pool line that was free at the start of the cycle, if a request credit is
   held;
#. credits and installs arriving at the end of the cycle.

Neighbours' work is bounded in rounds. A round allows three installs and two
lookups, and the next round starts once no stream is live. A slice that stops
short of draining then leaves only states that repeat, and the deadlock check
reports them. The pipeline model has no liveness property, because the
verifier's liveness pass took over three minutes alone at this size.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - ``messages.m``
     - ``slice_pipeline.m``
   * - slots (streams)
     - 28
     - 2
     - 2
   * - pool lines
     - 256
     - 2
     - 2
   * - lines per stream
     - up to 65,535
     - 1 or 2
     - 2
   * - addresses
     - 2^46
     - 2
     - 2
   * - window
     - 16
     - 2
     - 2
   * - generations (line and install)
     - 64
     - 2
     - 2
   * - request channels and credits
     - 4 channels, 4 credits each per slice
     - 1 channel, 1 credit
     - 1 channel, 1 credit
   * - mesh credits
     - 16
     - 2
     - 2
   * - banks
     - 4
     - none
     - one per pool line

Two streams over two addresses with two pool lines is where requests collide:
both streams hold the same address in their own pool lines, and one stream's
requests wait for the other's lines to be freed. The pipeline model installs
the streams 0, 1 (stride +1) and 1, 0 (stride -1), each of two lines.

Decisions taken in the models
-----------------------------

The specification must state each of these, since the plan leaves them open.

#. Match 2 and the lookup's step in the state stage share one cycle, and the
   answer is registered at its end. Match 2 compares with the window and
   install generation as they stood at the start of that cycle, so a line that
   the release step passes in the same cycle still matches.
#. A lookup that meets any release of its line in the same cycle (in order,
   bypass or demand hit) answers hit and sends nothing more. A lookup that
   meets the release pointer skipping its sent line in the same cycle answers
   miss. The second rule came out of the pipeline model (below).
#. Demand-hit lines wait as one flag per pool line rather than in a queue. A
   second hit on a flagged line adds nothing, and the arbiter takes the lowest
   flagged line. The flag is cleared when the line leaves or its pool line is
   freed, which is the plan's recheck against state and generation.
#. Skipping a sent head line uses the release arbiter's in-order turn, without
   a credit or a bank read, so only one line state is written by the release
   step in a cycle. It waits behind bypass and demand-hit lines.
#. A pool line freed in a cycle is allocated from the next cycle on, and a
   credit that arrives in a cycle is spent from the next cycle on.
#. A slot freed in a cycle returns its slot credit at the end of that cycle.
#. Match 1 gives a sequence number only for offsets below the window size and
   below the stream's length.
#. A lookup acts on the lowest-numbered slot whose window holds its line, even
   when that slot's copy is already sent and a higher slot holds the address
   pending. It then answers miss.

Results
-------

Both runs are ``make -f model/model.mk model`` on the development machine with
four verifier threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Seconds
     - Result
   * - ``messages.m``
     - 878,580
     - 3,761,352
     - 14
     - no error, liveness proved
   * - ``slice_pipeline.m``
     - 771,816
     - 11,078,728
     - 39
     - no error

Both first versions ran too long and were cut down. The message model with
three pool lines and three lines per stream had explored over 200 million
states after 30 minutes and was stopped. The pipeline model with four stream
shapes and a liveness property in place of the rounds took over three minutes
in the liveness pass alone.

Counterexample found
--------------------

The pipeline model found one case that the plan does not cover. The release
pointer skips a sent head line and frees its pool line in the same cycle in
which a lookup for that line reaches the state stage. The lookup reads the
state after the release, finds the line free, and has no rule for it. The
trace (stream A in slot 0 over addresses 0 and 1, stride +1):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Inputs
     - Slice
   * - 1
     - install A
     -
   * - 2
     - lookup L1 for address 0
     - A0 requested on pool line 0; L1 gets A, n = 0 in match 1
   * - 3
     - scheduler takes A0
     - L1 finds A0 pending, promotes it and answers hit
   * - 4
     - return of A0; lookup L2 for address 0
     - A0 takes the bypass and is sent; A1 requested on pool line 1; L2 gets
       A, n = 0 in match 1
   * - 5
     - none
     - A's release pointer skips A0 and frees pool line 0; L2's match 2
       selects A0 from the window as it stood; the line state reads free

We decided that the lookup answers miss, because its line left before the
lookup reached the state stage. The model was changed to that rule and then
ran clean. The bench test is the same sequence timed so that a lookup's state
step falls in the cycle in which the release pointer passes a sent line. The
expected outcome is a miss answer, A0 on the mesh port exactly once with
``meshP_dmd`` set, pool line 0 freed once, and A1 and the rest of the stream in
order.

Planted faults
--------------

Each model was run once with a deliberately broken rule, from a copy outside
the repository, to show that it fails. The broken copies are not kept.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Failure
     - States to failure
   * - ``slice_pipeline.m``
     - the lookup reads the line state as it stood before the return's fill
     - deadlock
     - 7,064
   * - ``slice_pipeline.m``
     - a replayed tag writes the poison bit of a filled line
     - released line carries another return's poison
     - 140
   * - ``messages.m``
     - a demand-hit release frees the pool line at once
     - invariant "window holds owned lines" failed
     - 537

The first fault's trace is the case of design review item DR-2. Stream A
(slot 0, addresses 1 and 0) requests A0. A lookup for address 1 reaches the
state stage in the cycle of A0's return. It reads A0 as pending and writes
promoted over the fill's filled. The line then waits for a return that has
already come, A's head is never released, and the model stops in a state that
only repeats. With the fill read first, the lookup becomes a filled hit and
A0 leaves early from the buffer.

``make`` was also seen to fail with the third fault and with a time limit of
two seconds.

What the models leave out
-------------------------

* The spine: the return crossbar and its error for two lines to one slice, the
  request arbiter's queues, the mesh port pipeline and the merge of four
  slices' answers.
* Resets, the ring and scan. Returns of tags from before a reset are not
  modelled. The only stale tags are replays of a filled or sent line's own
  tag, so a generation that wraps is not exercised.
* More than one request channel and more than one request credit, and the
  channel hash.
* The age order of head lines. The pipeline model takes the first slot.
* Lookup and promotion latency (9 and 11 cycles), and throughput.
* Streams longer than two lines and windows wider than two. The plan's
  directed case for DR-3 (head pending, next line filled and hit, the one
  after promoted) needs three lines and is left to the bench.
* The install generation check in match 2 never decides at these timings,
  because a reinstalled slot's window is still empty when a lookup matched
  against its earlier stream reaches match 2. With the check removed the
  pipeline model explores the same 771,816 states without error.
* Stream shapes in the pipeline model are limited to the two above, and at
  most three installs and two lookups occur between two idle points.
