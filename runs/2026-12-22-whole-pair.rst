Whole sign-off runs of both levels, on one more new machine
===========================================================

This record covers a session on another new machine: both levels built
again from the committed files of ``6ca63c2``, the slice's whole sign-off
run, and then the top's whole run in the same build folder, so that the
top's levels and goals checks judge the pair. The top's run of
``runs/2026-12-22-pair-signoff.rst`` had been stopped with its machine.

Setup and rebuild
-----------------

The build folder was empty and the machine had no swap. A swap file of
32 GB was added as in ``runs/2026-12-22-pair-signoff.rst`` (outside the
repository), since the slice's whole run needs more than the machine's
47 GB of RAM at eight cores.

``make -j3 route gds views routed-pictures`` on the empty build folder, with
the flow's pinned four threads a stage, from 21:10 to 21:19 (9 minutes).
Every result came out byte for byte the same as in the last two records
(SHA-256, first 12 digits): slice ``10_finish.v`` ``572562bc944a``,
``10_finish.def`` ``0e9f7dd7b48f``, ``src_slice.gds`` ``16711d8b3446``,
``synth.v`` ``a01dd5edc985``, ``views/src_slice.lef`` ``cac2c99b2151``; top
``synth.v`` ``df0c61fe225c``, ``10_finish.v`` ``c800b2e73d93``,
``10_finish.def`` ``e2149b2b2ae2``, ``jujube_src.gds`` ``a20a7267ba06``.

The slice's timing views are written one corner a session
(``flow/views.tcl``), from an SDC that leaves out the drivers of the inputs.
In the views of this rebuild the clock-to-output and other clocked arcs
span 4.1 to 549.5 ps at FF, 5.5 to 764.2 ps at TT and 8.4 to 1,150.1 ps at
SS (the values of every ``rising_edge`` arc's tables, read by a short
script), so the fast view does not carry the slow corner's delays.

The slice's whole run
---------------------

.. image:: images/src_slice_signoff.png
   :width: 320
   :alt: the routed slice, the layout that the slice's run judged

``signoff run signoff/src_slice.toml -j 8 --record``, alone on the machine,
on ``6ca63c2``, from 21:19 to 22:13 (54 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  crossings    5 of 5 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  lvs          7 of 7 items passed, 690 s
    PASS  macros       7 of 7 items passed, 1018 s
    PASS  bench        15 of 15 items passed, 1070 s
    PASS  electrical   13 of 13 items passed, 1230 s
    PASS  parasitics   3 of 3 items passed, 1232 s
    PASS  slack        42 of 42 items passed, 1234 s
    PASS  corners      11 of 11 items passed, 1238 s
    PASS  coverage     3 of 3 items passed, 1316 s
    PASS  power        4 of 4 items passed, 1433 s
    PASS  gatesim      22 of 22 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 1649 s
    PASS  rtl          7 of 7 items passed, 1756 s
    PASS  mutants      2 of 2 items passed, 1871 s
    PASS  clocks       13 of 13 items passed, 2877 s
    PASS  exceptions   3 of 3 items passed, 2877 s
    PASS  constrained  19 of 19 items passed, 2877 s
    PASS  sdc          21 of 21 items passed, 2878 s
    PASS  ir           2 of 2 items passed, 2986 s
    PASS  routing      6 of 6 items passed, 3158 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS src_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its report, ``build/signoff/src_slice/report.json``, gives the figures of
``runs/2026-12-22-pair-signoff.rst`` to the digit: setup slack +13.7 ps at
SS (func), +208.6 ps at TT, +261.7 ps at FF; hold +8.4 ps at FF (func),
+9.1 ps at FF (shift); 54,705 timed endpoints, 12 exceptions over 226
endpoints; 68,466 synthesized cells, 11,951 registers; 66.4% utilization;
0.92 m of wire, 1,013,441 vias, no router markers; 0 judged DRC markers
(64,205 in rules that stock blocks break too, 80 of 399 windows read);
89.4 mW on the workload at TT; static IR drop 0.66% (4.6 mV); clock latency
336 ps, skew 251 ps, port skew 229 ps at SS; coverage 100% of lines and
branches; mutants 29 of 30 (96.7%; survivor 13, as in
``runs/2026-12-21-survivors.rst``), control 20 of 20. The rtl check notes
that 4 of its 38,617 compare points rest on 20,000 random cycles, not on a
proof. ``--record`` left ``runs/signoff.csv`` as it was.

Memory, sampled every 20 seconds: up to 17 GB stood in swap, and the run's
own process reached 31.9 GB resident; no process was killed.

The top's whole run
-------------------

.. image:: images/jujube_src_signoff.png
   :width: 480
   :alt: the routed top, the layout that the top's run judged

``signoff run signoff/jujube_src.toml -j 8 --record``, alone on the machine,
on ``ca2628f``, in the same build folder, from 22:13 to 00:24 (2 hours 11
minutes)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 132 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 173 s
    PASS  bench        16 of 16 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  placement    4 of 4 items passed, 330 s
    PASS  gatesim      22 of 22 items passed, 400 s
    PASS  crossings    5 of 5 items passed, 1054 s
    PASS  lvs          7 of 7 items passed, 1936 s
    PASS  power        5 of 5 items passed, 2171 s
    PASS  parasitics   3 of 3 items passed, 3100 s
    PASS  electrical   13 of 13 items passed, 3101 s
    PASS  slack        42 of 42 items passed, 3102 s
    PASS  corners      11 of 11 items passed, 3102 s
    PASS  mutants      2 of 2 items passed, 3354 s
    PASS  drc          3 of 3 items passed, 4394 s
    PASS  exceptions   3 of 3 items passed, 7155 s
    PASS  clocks       13 of 13 items passed, 7155 s
    PASS  constrained  19 of 19 items passed, 7156 s
    PASS  sdc          22 of 22 items passed, 7164 s
    PASS  grid         7 of 7 items passed, 7261 s
    PASS  macros       7 of 7 items passed, 7309 s
    FAIL  ir           0 of 2 items passed, 7590 s
            fail drop/VDD: 3.4734 % (at most 2), 24.3 mV at u_slice1 (427.815, 306.153)
            fail drop/VSS: 4.1577 % (at most 2), 29.1 mV at u_slice1 (427.815, 305.769)
    PASS  routing      6 of 6 items passed, 7827 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_returns_per_cycle: 3.967 (at least 4) [open: 3.967 against 4: slots pile up on a busy channel and the other channel queues run dry; three attempts reached 3.974, 3.997 and 3.999 (runs/2026-12-21-request-rate.rst)]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL jujube_src (not signed off): 27 passed; failed: ir; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

This is the first whole run of the top that found the slice's passing run
(its levels check passed), and so the first whose power and IR drop count
the slices: the power check notes that each ``src_slice`` counts with the
89.41 mW of its own run, and the top's power is 422.9 mW, of which 357.6 mW
in the four slices. The earlier whole runs and ``--only ir`` runs of the
top (``runs/2026-12-22-top-signoff.rst``, ``runs/2026-12-21-top-grid.rst``)
found no slice run, counted the slices at 0 mW (65.2 mW in all) and passed
ir at 1.31% and 1.39%; those figures, and the 1.06% of ``make ir-sum`` on
them, left the slices' current out.

Other figures from its report, ``build/signoff/jujube_src/report.json``,
equal those of ``runs/2026-12-22-top-signoff.rst``: setup slack +26.7 ps at
SS (func), +155.8 ps at TT, +219.9 ps at FF, +5.58 ns in shift at SS; hold
+0.6 ps at FF (func and shift), +11.8 ps at TT, +25.5 ps at SS; 66,722 timed
endpoints, 12 exceptions over 226 endpoints; 34,029 synthesized cells at the
top and 306,740 at all levels (``all_levels_cells``, first measured here);
1.325 m of wire, 750,683 vias, no router markers; 0 judged DRC markers
(358,492 in 17 rules that stock blocks break too, 435 of 2,173 windows
read); clock latency 564 ps, skew 228 ps, port skew 209 ps, clock slew
36.2 ps; coverage 100% of lines and branches; mutants 28 of 30 (survivors
``10`` and ``17``, as in ``runs/2026-12-21-survivors.rst``; the check notes
that it did not try them for differences that no output uses, the design
being too large), control 20 of 20. The goals check failed only on the
listed ``bench_returns_per_cycle`` (3.967 against 4).

``--record`` changed one figure in ``runs/signoff.csv``: the top's
``power_mw``, from 65.2 to 422.9, since it now holds the slices.

Why ir failed
-------------

The ir check's script and its solver's current file are in
``build/signoff/jujube_src/ir``. The script hands each slice's power to the
solver as the power of one instance. The solver then draws it at one point
on each of the slice's supply pins, in the middle of the pin: each slice has
19 pins a rail, M6 straps 0.288 um wide across the whole slice, so each
point draws about 7 mA. On one of slice 3's VDD pins (y = 197.529 um, middle
at x = 427.815 um), the current file shows 5.27 mA in the 2 um of M6 west of
that point and 1.71 mA east of it; 4.65 mA and 1.47 mA go up the two nearest
M6-to-M7 via arrays, and the other 15 crossings of the pin carry under
0.6 mA each. The worst drop, 24.3 mV on VDD and 29.1 mV on VSS, stands at
such points of slice 1, the north-east slice.

In the slice the cells draw that current all along each M6 pin, from the
slice's M5 straps every 5.4 um, and the slice's own ir check (0.66%) feeds
the slice at all of its pins at once. The layout tool's own solver, run on
the same routed top with the same per-instance power and each slice at
89.4 mW (``scripts/ir_spread.tcl``), spreads the slice's current over the
via nodes on its pins: on the same pin every one of the 17 crossings takes
0.30 to 0.43 mA. An earlier form of that script, which read a copy of the
abstract with each M6 supply pin cut into pieces of 5.4 um, gave the same
voltages as with the pins whole, to the bit (equal SHA-256 of the voltage
files), so this solver does not draw a macro's current at the pins'
middles; the cutting was then taken out of the script, since it changed
nothing. ``make ir-spread`` and ``make ir-sum-spread``, on the saved copy of
this run's folder::

    ir_spread: 68587 instances draw 422.9 mW, each slice 89.4 mW
    ir_spread pass VDD: 1.311% (9.2 mV) at clkbuf_leaf_58__16626_, at most 2.0%; at the slices 0.707%
    ir_spread pass VSS: 1.438% (10.1 mV) at clkbuf_leaf_58__16626_, at most 2.0%; at the slices 0.669%
    ir_spread PASS: power scaled by 1
    PASS VDD: 0.661% in the slice (at hold15406) + 0.707% (the top's drop at the slices' supply pins, ...) = 1.368%, at most 3%
    PASS VSS: 0.617% in the slice (at hold16716) + 0.669% (the top's drop at the slices' supply pins, ...) = 1.286%, at most 3%

The worst point and its VDD figure are those of the earlier runs without
the slices (1.31% at the same clock buffer just north of the notch), which
ties this solver's resistances and feed to the sign-off's for the top's own
cells. With every instance's power doubled (``POWER_SCALE=2``, the bad
input) the check fails: 2.622% on VDD and 2.875% on VSS. ``make ir-sum``,
on the sign-off's figure at the slices, fails (4.134% and 4.775% against
3%) and stays in ``own-checks``; given a voltage folder that does not exist,
``ir-sum-spread`` fails on both rails.

So the top's ir items are listed in ``signoff/pending`` as a 'tool:' row with
their figures, and ``make ir-spread`` stands in for them. Not done: a grid
change to meet the sign-off's figure as it is drawn, which would need feed
vias at the middle of every slice pin.

The top's second whole run
--------------------------

With that row in ``signoff/pending`` (commit ``1664a16``), the top's whole
run was started again at 00:40, alone, in the same build folder, so that its
verdict lists every miss. By 02:36 it had passed lock, size, structure,
design, equiv, bench, rtl, coverage, gatesim, placement, power, lvs,
crossings, grid, mutants, parasitics, electrical, slack, corners, macros and
drc (4,754 s), and the ir check read the new row::

    OPEN  ir           0 of 2 items passed, 3685 s
            fail drop/VDD: 3.4734 % (at most 2), 24.3 mV at u_slice1 (427.815, 306.153) [open: tool: ...]
            fail drop/VSS: 4.1577 % (at most 2), 29.1 mV at u_slice1 (427.815, 305.769) [open: tool: ...]

It ended at 02:56 (8,131 s)::

    PASS  exceptions   3 of 3 items passed, 7667 s
    PASS  clocks       13 of 13 items passed, 7668 s
    PASS  constrained  19 of 19 items passed, 7669 s
    PASS  sdc          22 of 22 items passed, 7673 s
    PASS  routing      6 of 6 items passed, 8131 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_returns_per_cycle: 3.967 (at least 4) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN jujube_src (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the first run's to the digit, and ``runs/signoff.csv``
stayed as that run left it. It is not signed off: the returns per cycle miss
the specification, and the ir items rest on the stand-in check.

Memory ran short during it: at 01:13 RAM was full and 26 GB of the 32 GB
swap file were in use, with two Yosys processes of 16 GB resident each, so a
second swap file of 24 GB was added; no process was killed.
