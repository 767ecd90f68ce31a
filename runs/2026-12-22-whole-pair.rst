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

``signoff run signoff/jujube_src.toml -j 8 --record`` was started alone at
22:13, right after the slice's run, in the same build folder. Its result is
added here when it ends.
