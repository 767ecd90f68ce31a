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
