Design review
=============

The plan was reviewed against the requirements by reading, before any design
work, and a second time later by another reader. Each row gives the failing
case, its severity, the fix (or the reason for none) and the test or run that
covers it. Tests are named by the bench's ``+test=`` run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - With a registered ready on the request port the spine learns of an
       accepted request a cycle late, so it repeats, waits or loses requests.
     - high
     - Request ports use credits (8 per channel from the scheduler); ready
       outputs are computed a cycle ahead.
     - ``workload`` (``returns_per_cycle`` 4.0); ``credits`` (scheduler
       credits returned at random, every tag seen exactly once)
   * - DR-2
     - A lookup meets its line's return or in-order release in one cycle, and
       both read the old state: the line is lost or sent twice.
     - high
     - One read-modify-write stage for line state, ordered fill, release,
       lookup, with forwarding; a queued early line is checked again before
       its read.
     - Pipeline model (:doc:`models`); ``lookups`` sweeps a lookup cycle by
       cycle across its line's return and across its in-order release
   * - DR-3
     - A line released early has no state of its own, so its pool line is
       freed twice, sent twice, or reused under the old stream's address.
     - high
     - A fifth state, sent. A pool line is freed only when its stream's
       release pointer passes it.
     - Pipeline model; ``lookups`` (head pending, next line filled and hit,
       the one after promoted, then new allocations before the head returns)
   * - DR-4
     - The head moves between the two match stages, and stage 2 selects the
       wrong line.
     - high
     - The window is indexed by absolute sequence number; stage 2 compares
       against the window and install generation of its own cycle.
     - ``lookups`` (head plus 3 strides, timed against the head's release for
       both stride signs, and against a reinstall)
   * - DR-5
     - A promoted return finds no credit and the bypass has no storage, so a
       second promoted return overwrites it.
     - high
     - Every accepted return is written to its bank; the bypass sends a copy
       when a credit is free; the last credit is kept for early lines; a
       promoted line that misses its bypass cycle leaves from the buffer.
     - ``credits`` (mesh credits withheld 30 cycles while two promoted returns
       arrive back to back); ``workload`` (``promote_latency_cycles``)
   * - DR-6
     - The pool keeps no poison bit, so a poisoned return that is not
       bypassed leaves unpoisoned.
     - high
     - One poison bit per pool line, written with the return, read with the
       release, cleared on allocation.
     - ``poison`` (in-order line, filled line hit by a lookup, promoted line)
   * - DR-7
     - A clk reset in mid-traffic leaves the neighbours holding returns,
       credits and answers from before it.
     - high
     - The interface states that ``rst_n`` is shared with the scheduler, mesh
       stop and home agent and clears their state; credit counts restart.
     - ``resets`` (clk reset in mid-traffic, neighbour models reset too, an
       install and a lookup in the first ready cycle)
   * - DR-8
     - An unsplit 8-entry request queue overflows when a channel stalls, or
       limits a channel to 0.75 requests per cycle.
     - medium
     - 16 entries per channel, four writes a cycle, 4 credits per slice per
       channel.
     - ``credits`` (a channel's credits held while all slices load it);
       ``workload``
   * - DR-9
     - No clock arrival was budgeted at the slice clk pin, so spine-to-slice
       paths miss hold at FF and slice-to-spine paths lose the insertion
       delay.
     - medium
     - A target arrival per corner at each slice clk pin, with the slice pins
       on the register tree; slice budgets count from it.
     - Flat timing at SS and FF (clock arrival at the slices' port registers
       against the spine's)
   * - DR-10
     - Only M6 can carry the buses across the inner SRAM column.
     - low
     - M6 is the crossing layer; the slice's M6 straps leave it room.
     - Slice global route, M6 overflow over the inner column
   * - DR-11
     - The notch is a little deeper than a quarter of the slice, so the
       bottom of the pin band faces the scheduler.
     - low
     - The slice pin band starts at least 4 um above the notch's depth.
     - Floorplan check in CI (south slices' pins against the notch)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR-1
     - A second lookup for a line that already left early had no defined
       outcome. Answered hit, no line follows and the core waits forever.
     - high
     - A lookup that finds its line sent answers miss, so the DRAM read goes
       ahead.
     - ``lookups`` (two lookups for one line, before and after it leaves)
   * - SR-2
     - Two returns for one slice in one cycle lose a line and stop its stream
       until reset. Only the contract with the scheduler forbids it.
     - high
     - None yet. The contract stands in :doc:`interface` with its outcome
       (lower channel wins, sticky error and count). Recovery would need the
       dropped tag requested again, which needs the line's address per pool
       line; this is listed as open.
     - ``collision`` (the stated outcome: lower channel wins, sticky bit,
       counter, the stream stops at the dropped line)
   * - SR-3
     - A reset of one clock domain alone leaves the two sides of a ring
       crossing in disagreement, and a toggle handshake can hang.
     - high
     - Four-phase handshakes that raise the request only while the
       acknowledge is low, repeated without end, so either side's reset
       restarts them and the control copy is resent after a clk reset. A ring
       reset returns the control registers to their reset values, and the
       streams go on.
     - ``resets`` (each reset alone in mid-traffic, the ring read during the
       clk reset, CONTROL taken again afterwards, a ring command in the first
       ring cycle after the ring reset). The handshakes run without end, so
       a reset lands at an arbitrary point of their cycle; the bench does not
       steer it to a chosen phase.
   * - SR-4
     - A rejected return still overwrote the line's data in the SRAM.
     - high
     - The SRAM write is enabled only when the return names a pending or
       promoted line of its generation.
     - ``poison`` (stray return to a filled line, data released afterwards)

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - MC-1
     - A lookup reaches the line-state stage in the cycle in which the release
       pointer skips its line, already sent, and frees the pool line. The
       lookup reads a free line, and no rule covered it (pipeline model).
     - medium
     - The lookup answers miss. The line has already left once, and the pool
       line is freed once.
     - Pipeline model (:doc:`models`); ``lookups`` (two lookups for one
       pending line at spacings of 1 to 16 cycles). Whether one spacing
       lands exactly on the skip cycle was not checked.

Found in the first runs
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RUN-1
     - The first review's open risk came true. Each slot offers only its
       next line, so when one channel is busy the slots pile up on it, the
       other channels' queues run dry, and each slice issues about 0.99
       requests a cycle. The workload gives 3.948 returns a cycle (3.916
       to 3.971 over 16 seeds, :doc:`../runs/2026-12-24-workload-seeds`)
       against 4.
     - high
     - Open after three attempts: more credits and longer queues (3.974), a
       smarter slot pick (3.994 to 3.997), and slots that request any of
       their next 4 lines out of order (3.991 to 3.999, at 14% more cells).
       None reached 4.000 (:doc:`../runs/2026-12-21-request-rate`).
     - ``workload`` (``returns_per_cycle``), ``make workload-seeds``
   * - RUN-2
     - About 2,400 pins on 150 um of each of the spine's two edges leave the
       router 15,274 markers in the pin rows.
     - high
     - Pins now stand on free tracks of their layers, three tracks apart,
       placed after the power grid. That left 3,720 markers, all where the
       notch pins meet the notch edge, which the router counts as an
       obstruction. Notch pins now stand 0.075 um inside that edge.
     - Top detailed route, no markers (:doc:`../runs/2026-12-21-rebudget`);
       the floorplan check holds the notch pins to the setback
   * - RUN-3
     - The top's chains ended on a slice's chain, so the path to
       ``scan_out[0]`` spent the slice's 260 ps output budget and the
       port's 380 ps in one cycle: -9.2 ps at SS.
     - medium
     - The top's chains pass runs of spine flops between every two slices
       and at both ports, which is also what the slice's scan budgets
       assume.
     - Top route (:doc:`../runs/2026-12-21-rebudget`); the floorplan check
       fails a chain that starts, ends or runs straight from block to
       block (seen failing on the two earlier top databases)
   * - RUN-4
     - Flat timing of the routed top showed the spine's part of most slice
       port paths 120 to 250 ps over its budget, hidden only by the
       slice's own slack (``dmd_addr`` took 473 ps against 280).
     - medium
     - The one rebudget from flat timing (``doc/plan.rst``, port budgets).
     - ``make flat-timing``, before and after
       (:doc:`../runs/2026-12-21-flat-timing`,
       :doc:`../runs/2026-12-21-rebudget`)
   * - RUN-5
     - The slice's static drop was 1.14% on VDD and 1.11% on VSS against
       its 1% share, at the bank muxes between the SRAM columns, whose rails
       ran up to 4 um to the nearest M5 strap.
     - medium
     - M5 straps at half the pitch (2.7 um).
     - Sign-off ``ir`` of the slice and ``make ir-sum``
       (:doc:`../runs/2026-12-21-rebudget`)
   * - RUN-6
     - In scan shift the SRAMs' enables came from shifting flops, so every
       shift cycle could write or read them, and the SRAM model saw an
       unknown ``ce_in`` 3,722 times in the slice.
     - medium
     - ``scan_mode`` holds every SRAM enable low.
     - ``make scan-shift`` with the full SRAM model, which fails on an
       unknown enable (seen failing on the netlist before the fix)
   * - RUN-7
     - In the top's GDS the two mirrored slices stood one slice width to the
       west, over the spine: the merge looked for the slice's LEF beside
       the DEF, and a macro it can't find has no size.
     - high
     - The merge reads its LEFs by absolute path and fails on any placed
       cell without a LEF macro.
     - Sign-off ``lvs`` of the top (:doc:`../runs/2026-12-21-signoff`)
   * - RUN-8
     - The top's static drop was 12.5% on VDD and 11.3% on VSS against its
       2%. Two M8 straps fell in the notch, so 40 um of spine was fed only
       down the M7 straps, and the rest of the spine still read up to 19 mV.
     - high
     - M7 and M8 straps every 10.8 um over the spine, with an M8 pair just
       north of the notch, and M9 straps every 21.6 um.
     - Sign-off ``ir`` of the top and ``make ir-sum``
       (:doc:`../runs/2026-12-21-top-grid`)
   * - RUN-9
     - A chain whose band ended on a synchronizer's first stage ended on the
       ring flop before it, so a ``ring_clk`` flop drove ``scan_out`` and the
       top's crossings check failed on it. Which ring flop depended on the
       placement.
     - low
     - The walk back from a chain's end passes ring flops as well as first
       stages.
     - Sign-off ``crossings`` of the top (:doc:`../runs/2026-12-21-top-grid`)
   * - RUN-10
     - The slice's abstract stopped its M4 and M6 obstructions 0.2 um short
       of the pins, and the slice's own wires in that strip were not in it.
       The top's router drew over two of them, and the top's GDS shorted
       the nets into ``ret_data[118]`` and ``ret_data[121]`` of ``u_slice0``,
       and those into ``ret_data[43]`` and ``ret_data[54]`` of ``u_slice2``.
     - high
     - The abstract carries every slice shape in the strip: a pin net's as
       more of that pin, any other net's as an obstruction.
     - Sign-off ``lvs`` of the top (:doc:`../runs/2026-12-21-top-grid`)
   * - RUN-11
     - A sign-off run of some checks (``--only ir``) of the slice was made
       without a folder of its own and emptied the slice's whole run. The
       top's whole run then failed ``levels`` (no whole run of the slice on
       that GDS) and ``goals`` (no ``all_levels_cells``).
     - medium
     - Every ``--only`` run takes its own ``--out``; the slice's whole run
       is made again, and the top's run follows it in the same build folder.
     - Sign-off ``levels`` of the top (:doc:`../runs/2026-12-22-top-signoff`)
   * - RUN-12
     - The top's first whole run to count the slices' power (422.9 mW, of
       which 357.6 mW in the slices) failed ``ir`` at 3.47% on VDD and 4.16%
       on VSS against 2%, at slice 1. The check's solver draws each slice's
       power at the middle of each of its M6 supply pins, about 7 mA a
       point through the two nearest vias. Earlier runs of the top had
       counted the slices at 0 mW, so their 1.31% and the 1.06% summed
       over the levels left the slices' current out.
     - medium
     - Listed as a 'tool:' row; ``make ir-spread`` stands in: the layout
       tool's solver, which spreads each slice's current along its pins,
       gives 1.31% and 1.44%, and 1.37% and 1.29% summed with the slice.
       No grid change was made.
     - Sign-off ``ir`` of the top, ``make ir-spread`` and
       ``make ir-sum-spread`` (:doc:`../runs/2026-12-22-whole-pair`)

Found at closure
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CL-1
     - The outlines fixed at RTL freeze were the project's own figures and
       no check held a layout to them.
     - medium
     - The locked limits hold them as goals on ``die_area_um2``: at most
       36,945 um2 for the slice and 212,875 um2 for the top's bounding box.
     - Sign-off ``lock``, ``placement`` and ``goals`` of both levels
       (:doc:`../runs/2026-12-23-closure`)
   * - CL-2
     - The sign-off's clock skew (251 ps in the slice, 228 ps at the top)
       was not split by clock, so a poor ``clk`` tree could hide in it.
     - medium
     - None needed: within ``clk`` the flops spread 38.3 ps (slice) and
       35.8 ps (top) at SS without derates. The rest is the gap to the
       short ``ring_clk`` tree, which is asynchronous. The figures stand in
       the plan's clocking section.
     - ``make clock-skew``, which fails above 50 ps
       (:doc:`../runs/2026-12-23-closure`)
   * - CL-3
     - The specification left the request pick's order free and gave no
       bound, so mutants 13 (slice) and 17 (top), which take one slot out
       of channel 3's turns, survived, and a stream could starve on a
       channel while every test passed.
     - medium
     - The specification states the bound that the design has: while all
       of a slice's requests go to one channel, a ready stream waits for
       at most 22 requests. It also states why no bound holds once the
       requests change channel (the four picks share one pointer). No RTL
       change. The reference model checks the bound.
     - Bench ``credits`` (``request_turns`` on each channel), which now
       catches both mutants (:doc:`../runs/2026-12-23-request-turns`)
   * - CL-4
     - The return-rate miss (3.948 against 4) was recorded by its attempts,
       not by its cause.
     - low
     - No RTL change. The record, the pending row and the README state the
       cause: one request a slice and one return a channel a cycle, so a
       lost request cycle is never made up. The bench's scheduler model
       states its return policy.
     - Bench ``workload``; ``runs/2026-12-21-request-rate.rst``
   * - CL-5
     - The top's sign-off hold is +0.6 ps at FF, inside the spine.
     - low
     - None: no closure item laid the top out again, so the hold repair
       was left with its margin.
     - Sign-off ``slack`` of the top (:doc:`../runs/2026-12-22-whole-pair`)
   * - CL-6
     - The flat timing test cases named a development folder outside the
       repository.
     - low
     - The cases name the build folder's own paths.
     - The flat summary on ``tests/cases/flat_timing`` still fails with the
       same five problems (:doc:`../runs/2026-12-23-closure`)
   * - CL-7
     - The integration notes gave no current for the slices' supply pins,
       on which the top's ir 'tool:' row stands.
     - low
     - ``doc/integration.rst`` states 6.7 mA per slice supply pin. The
       slice's layout and power did not change, so the ir check and
       ``make ir-spread`` were not run again.
     - ``make ir-spread`` (:doc:`../runs/2026-12-22-whole-pair`)
   * - CL-8
     - The constraints source the sign-off command's helper by an absolute
       path, so they do not load at chip integration, and the top had no
       hand-off views of its own.
     - high
     - ``make views`` writes the top's abstract, Liberty a corner a
       session, SPEF and netlist, and a stand-alone SDC for each level and
       mode.
     - ``make check-views``, ``make check-handoff-sdc`` and
       ``make check-views-cases`` (:doc:`../runs/2026-12-23-handoff-views`)
   * - CL-9
     - The hand-off SDC was written at SS alone, so read at TT or FF it
       counted the port budgets from the SS register and gave up to 2.8 ps
       (top) and 4.7 ps (slice) more setup slack than the constraints it
       comes from.
     - medium
     - ``flow/handoff_sdc.tcl`` writes a file for each level, mode and
       corner, each in a session with only its corner loaded.
     - ``make check-handoff-sdc`` judges all three corners, and the
       ``sdc_corner`` case of ``make check-views-cases`` fails
       (:doc:`../runs/2026-12-23-handoff-sdc-corners`)
   * - CL-10
     - The top's sign-off mutant 10, a clock gate clocked on the wrong
       edge, changes no port in a zero-delay simulation, so no test could
       catch it and a gate wired to the wrong edge would pass every bench
       run.
     - medium
     - No design change. A watch bound into every clock gate fails a gated
       clock that rises off its source clock's rising edge.
     - ``make clock-edge`` (in CI) and ``make clock-edge-case``
       (:doc:`../runs/2026-12-23-clock-edge`)
