Bench coverage and mutants
==========================

The bench drives the whole top (``jujube_src_tb``, instance ``dut``) at both
levels. The slice level measures the same runs over the slice's RTL only,
with the four slice instances counted as one module. This record gives the
coverage of both levels, the top's mutants before and after the new bench
checks, and one disagreement between the RTL and the interface specification
that a new check found.

Coverage
--------

Coverage was measured with ``signoff run ... --only coverage -j 4``, before
on commit ``5218693`` (whose bench is that of ``ac5a28e``) and after on
``88f16f5`` with the nine runs that pass. Every line and branch of the RTL
was reached at both levels both times, so there was no gap to close and no
``[[coverage.exclude]]`` entry was written. The sign-off command leaves out 2
points in constant functions or in code that parameters switch off.

=====  ==================  ==================  ==================  ==================
Level  Lines before        Branches before     Lines after         Branches after
=====  ==================  ==================  ==================  ==================
top    100 % (828 of 828)  100 % (293 of 293)  100 % (828 of 828)  100 % (293 of 293)
slice  100 % (590 of 590)  100 % (234 of 234)  100 % (590 of 590)  100 % (234 of 234)
=====  ==================  ==================  ==================  ==================

Line and branch coverage says only that a statement ran, not that its result
was checked. The mutants below show weak spots that full coverage did not.

Mutants
-------

The last mutants run of the top (commit ``ac5a28e``) caught 23 of the 30
mutants drawn over all modules (76.7 %, against 85 %) and 19 of the 20 drawn
in control logic (95 %). The bench and the RTL had not changed since that
run, so it stands as the figure before and the same bench was not run again.

For each survivor we read the mutated netlist to find the register or output
that it changes, and wrote a check from the specification that sees the
change. Each check was first run against its mutant alone, on a build of the
mutated netlist with the new bench. The whole mutants check was then run once
more, on commit ``88f16f5``:

.. code-block:: text

   PASS all      90 % (at least 85), 27 of 30 caught
   PASS control  100 % (at least 70), 20 of 20 caught

Of the mutants caught in both runs, 18 that made a run fail before now run
into the run's time limit instead ("hung"), which the check also counts as
caught.

====  =========================================  =========================================  ======================
No.   Mutant                                     What it changes                            Fate
====  =========================================  =========================================  ======================
2     ``ring_station`` line 125, slice 2,        the ``clk`` copy of ``CONTROL`` takes the  survives
      ``control_request_clk`` stuck at 1         ring's value a few cycles sooner
5     ``release_arb`` line 355, slice 0, hold    the slot of early-table entry 3 flips bit  caught by ``credits``
      value of ``early_slot_q`` bit 17           2 in every cycle that the entry waits
      inverted
9     ``cell_clock_gate``, clock pin of the      one pool index register of slice 2 is      survives
      gate of one index register inverted        written half a cycle early
10    ``ring_head`` line 80, ``INS_REJECTS``     the count reads wrong from 1,024           caught by ``strides``
      bit 10 stuck at 0                          rejected installs on
17    ``round_robin`` line 11, slice 0's         the order in which the streams of slice    survives
      request pick on channel 3,                 0 take turns on channel 3
      ``through[2]`` inverted
22    ``cell_clock_mux`` line 18, ``scan_clk``   the core clock stops in scan mode          caught by ``resets``
      stuck at 1 at the mux
29    ``desc_table`` line 403, slice 3 slot 0    a lookup of that pending line answers      caught by ``lookups``
      position 4, ``state == PENDING`` stuck     hit but does not promote it
      at 0
98    ``desc_table`` line 389, slice 1 slot 8    a second return for that filled line is    caught by ``poison``
      position 5, ``state == PROMOTED`` stuck    taken instead of being dropped as stray
      at 1 (control draw)
====  =========================================  =========================================  ======================

The new checks are these:

- The ``lookups`` run promotes a line in each of the 16 window positions of
  slot 0 in every slice, eight at a time because of the promotion limit. Each
  line must reach the mesh port within 11 cycles of its return.
- The ``credits`` run queues six filled hits at a mesh port with no credit
  left. The lines must leave in the order of their lookups and ahead of
  in-order lines. It does this twice, with the credits coming back one cycle
  later the second time, so that each line waits one cycle longer in its
  entry.
- The ``strides`` run sends 1,100 illegal installs back to back and reads
  ``INS_REJECTS``. The next legal install must go to the slice that the
  rotation gave before them.
- The ``poison`` run sends a second return, with other data and poison, to
  every filled line of ten streams in each slice, which fill slots 0 to 9.
- The ``resets`` run stops ``clk`` and ``ring_clk``, sets ``scan_mode`` and
  checks that a lookup taken on a ``scan_clk`` edge is answered on the
  seventh ``scan_clk`` edge after it.

Three survivors have no check. The reasons below come from reading the RTL
and the specification, and were not proved.

- Mutant 2 makes the ``clk`` copy of slice 2's ``CONTROL`` follow the ring's
  value a few ``clk`` cycles sooner, also right after a ``clk`` reset. The
  specification bounds that delay only from above ("within about 10
  ``ring_clk`` cycles"), so a check written from it cannot tell the two
  apart.
- Mutant 9 inverts the clock into the gate of one pool index register. The
  register then takes its new value at the falling edge of the commit cycle
  instead of the next rising edge. Every reader of the index (the fill match,
  the head line and the lookup's pick) is gated by the entry's state, which is
  ``EMPTY`` in the commit cycle, so in a zero-delay simulation no output
  changes. It is a timing fault, not a logic one.
- Mutant 17 changes the order in which the streams of slice 0 take turns on
  channel 3. The specification leaves the request order among a slice's
  streams free, and no stream starves, because a stream stops offering once
  its 16-line window is full.

Early queue limit
-----------------

The specification allows up to 16 lines queued for early release in a slice
(filled lines hit by a lookup and promoted lines that found no credit,
together), and only a lookup that would need a seventeenth queued line
answers miss. The RTL counts the filled hits on their own and stops them at 8
(``queue_room`` in ``release_arb``). A new run, ``queue`` (seed 10), queues
14 filled hits in slice 2 and 9 in slice 1 at mesh ports with no credit. It
fails on the RTL at both levels:

.. code-block:: text

   FAIL  bench  run/test=queue,seed=10: BENCH FAIL: 7 mismatches, first at cycle 254:
         lookup 9 of 14 on filled line 10 of stream 2 (base 2b0e3e942d15 stride 1 length 18,
         slice 2) at 2b0e3e942d1f [request 56, return 91, out -1 dmd 0] answered miss with
         the mesh port out of credits

The ninth to fourteenth hits in slice 2 and the ninth in slice 1 answer
miss. The other runs do not see this, because the reference model treats a
slice with 8 early lines as possibly full. Either the RTL or the
specification has to change, and this record changes neither. The run stays
in both run lists as a miss. While it fails, the coverage check stops with an
error (seen at the top), and the mutants check cannot pass either, because it
needs every run to pass without a mutant. Their figures after were therefore
taken on ``88f16f5``, before the run was added.

Bench time
----------

The sign-off bench check at the top (``--only design,bench -j 4``, on a
shared machine) gives these simulator wall times for the ten runs, 27.9 s in
all. The runs now simulate 66,620 cycles against 61,607 before. The wall time
of the old bench was not measured in the same way. The workload run is
unchanged and prints the same figures (3.967 returns and 3.965 releases a
cycle, demand latency 7, promote latency 7).

=========  ======  ==========
Run        Cycles  Wall (s)
=========  ======  ==========
workload   9,391   4.1
lookups    16,211  6.1
credits    6,595   2.5
poison     5,108   2.4
strides    5,517   2.5
ring       9,047   3.6
resets     6,767   3.3
collision  3,768   1.4
random     3,501   1.7
queue      715     0.3
=========  ======  ==========

Not run
-------

- The new checks were not run on the synthesized or routed netlists
  (``gatesim``). The scan-mode check in particular has only run on RTL.
- The sign-off command's equivalence proofs of the survivors did not run.
  Its two proof processes took 35 GB between them while other jobs were
  running, and were stopped. The survivors above are therefore not proved
  equivalent, and the reasons given for them rest on reading alone.
- Mutants were run at the top only, not at the slice level.

Slice mutants
-------------

The slice's own sign-off runs of ``bd1bdb8`` and ``eab8c97`` (the same RTL
and bench) each caught 23 of the 30 mutants drawn over all
modules (76.7 %, against 85 %) and 18 of the 20 drawn in control logic. The
slice level runs the top's bench, and its mutants sit in ``src_slice``, so
each of the four slices carries the mutant. Where a mutant's text names no
window entry, we found the register that it changes by printing that
register from a scratch copy of the bench during the lookups run. That copy
was not committed.

A new run, ``pool`` (seed 11), holds the new checks:

- It fills every slot of every slice with 16-line streams while the
  scheduler holds every return, and requires each slice's request tags to
  name all 256 pool lines. This is done three times. In the first fill every
  return is poisoned and lines 208 to 215 of each slice are promoted. In the
  second, lines 240 to 247 are filled and then hit. The third fill checks
  again that every line came back. The two groups of bank 3 differ only in
  bit 5 of their index.
- It then goes twice over every slot of every slice. Four streams are
  installed at a time, one a slice, and each keeps its slot with its last
  line held, so that by the last round every slot has held one. Over the two
  passes every window position is promoted once, and positions 1 to 14 are
  filled and hit by two lookups in a row while the stream's head is pending.
  Every line but the last must leave early exactly once, and a promoted line
  within 11 cycles of its return.

The two pool fills of the lookups run now also require all 256 lines. The
check is made only with 16 slots a slice or more, because only then does a
slice have more lines to request in each bank than the bank's 64 pool lines.
It rests on a slice requesting whenever it has a free pool line and a stream
with room, which the plan's slice table states and the interface
specification does not say in words.

Each survivor was first checked by hand. The bench with the pool run was
built on the mutated netlist of that sign-off run, in which a plusarg
selects one mutant, and the pool run was repeated with each survivor
selected:

====  ==============================================  ==============================================  ==================
No.   Mutant                                          What it changes                                 Pool run
====  ==============================================  ==============================================  ==================
3     ``desc_table`` line 392, ``early_write`` of     a filled hit in slot 8, position 6 leaves the   caught (drain
      entry 134 stuck at 0                            early queue but is never marked sent, so its    timed out with 4
                                                      stream's head stops there                       streams live)
7     ``line_pool`` line 140, bit 5 of                line 212 is freed when line 244 is skipped and  caught (second fill
      ``skip_line_q`` inverted for line 212           not when it is skipped itself                   names 255 lines,
                                                                                                      212 missing)
13    ``round_robin`` line 14, slot pick of channel   slot 15 loses its turn on channel 3 whenever a  survives
      3, ``above[15]`` stuck at 0                     lower slot requests
22    ``desc_table`` line 431, reset value of one     one entry starts pending instead of empty       survives
      entry's state, bit 0 inverted
23    ``desc_table`` line 404, ``lookup_queue`` of    a filled hit in slot 10, position 7 stays       caught (the second
      entry 167 stuck at 0                            filled, so a second lookup queues it again      lookup sent the line
                                                                                                      a second time)
24    ``line_pool`` line 148, line 215 never set      line 215 is never free                          caught (first fill
      free                                                                                            names 255 lines)
26    ``desc_table`` line 398, ``state ==             a promoted return in that entry is marked sent  caught (promoted
      PROMOTED`` stuck at 0 in one entry's            but never reaches the mesh port                 line 14 of a pass 2
      ``fill_hit_promoted``                                                                           stream never left)
92    ``desc_table`` line 397, ``fill_valid`` stuck   one entry of a position 3 mod 4 takes a fill    survives
      at 1 in one entry's ``fill_hit`` (control)      on a cycle with no return
93    ``line_pool`` line 173, poison write of line    line 109 keeps the poison bit cleared at its    caught (poisoned
      109 lost (control)                              commit                                          return left with
                                                                                                      poison 0)
====  ==============================================  ==============================================  ==================

Three survivors have no check. The reasons come from reading the RTL and
from the printed registers, and were not proved.

- Mutant 13 changes only the order in which a slice's streams take turns on
  one channel. The specification leaves the request order among a slice's
  streams free, and no stream starves, because a stream stops offering once
  its window is full. This is the same case as mutant 17 at the top.
- Mutant 22 leaves one entry pending after reset. Its index register has no
  reset and starts at all ones in the mutants runs, so the entry waits on
  line 63 of its bank. In the lookups run that entry is first written by a
  commit at cycle 84, before any return has come back, and the commit
  overwrites it. To show at the ports, a return to line 63 of the
  entry's bank would have to arrive before that first commit, and the
  stream's head would then have to reach the entry with no line requested.
  A bank's line 63 is only allocated once its other 63 lines are held, which
  needs most slots of the slice, and we did not find a sequence that does
  this before the entry's own slot is used.
- Mutant 92 lets an entry take a fill when ``fill_valid`` is low. On such a
  cycle the slice's return register holds tag 0, because the crossbar in the
  spine zeroes the tag of a slice that it does not serve, so the fill line is
  line 0 of bank 0 and the entry, which waits on bank 3, cannot match. No
  input at the top's ports reaches it. It would show at the slice's own
  ports with a tag driven while ``ret_valid`` is low, but the slice is only
  tested through the top.

With the six caught by hand added to the 23 that the sign-off run caught, the
slice would stand at 28 of 30 over all modules and 19 of 20 in control
logic. The earlier runs are unchanged in stimulus (the lookups run only
gained the every-line check), so no mutant that they caught can be lost.
This is an inference from the hand runs, not a figure of the sign-off
command: its own mutants check on this commit did not complete (see below).

The whole bench, run by the sign-off bench check (``--only design,bench -j
4``), passes at both levels. The pool run simulates 14,262 cycles:

=====  ======================  ======================
Level  Before (``5e14061``)    After (``5ee0732``)
=====  ======================  ======================
slice  10 runs, 22.9 s         11 runs, 25.7 s
top    not measured            11 runs, 25.3 s
=====  ======================  ======================

The queue run of the early queue section above now passes at both levels,
after the release arbiter's change to the early queue.

What was not run for the slice's mutants:

- The sign-off mutants check at the slice (``--only mutants -j 4``) was
  started three times on commit ``5ee0732`` and stopped each time within two
  minutes, because the machine's available memory fell under 5 GB while
  another full sign-off run held about 19 GB. It gave no figure.
- The top's mutants were not run again with the pool run.
- The pool run was not run on the synthesized or routed netlists
  (``gatesim``), and coverage was not measured again.
