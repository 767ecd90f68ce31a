The slice's whole run with swap, then the top's
===============================================

This record covers a session on another new machine. Both levels were built
again from the committed files of ``be28d48``, the slice's whole sign-off
run was made with more memory than the machine's RAM, and the top's whole
run followed it in the same build folder, so that the top's levels and
goals checks judge the pair.

.. image:: images/src_slice_signoff.png
   :width: 320
   :alt: the routed slice, the layout that the slice's run judged

Rebuild
-------

``make -j3 route gds views routed-pictures`` on an empty build folder, with
the flow's pinned four threads a stage, from 18:32 to 18:46 (14 minutes).
Every result came out byte for byte the same as in
``runs/2026-12-22-rebuild.rst`` (SHA-256, first 12 digits): slice
``10_finish.v`` ``572562bc944a``, ``10_finish.def`` ``0e9f7dd7b48f``,
``src_slice.gds`` ``16711d8b3446``, ``synth.v`` ``a01dd5edc985``,
``views/src_slice.lef`` ``cac2c99b2151``; top ``synth.v`` ``df0c61fe225c``,
``10_finish.v`` ``c800b2e73d93``, ``10_finish.def`` ``e2149b2b2ae2``,
``jujube_src.gds`` ``a20a7267ba06``.

Memory
------

The machine has 47 GB of RAM and, as set up, no swap. The slice's whole run
(``signoff run signoff/src_slice.toml -j 8 --record``) was first started
alone at 18:47. Five minutes in, the kernel's out-of-memory killer again
stopped the rtl check's first Yosys at 19.5 GB resident (``dmesg``: "Out of
memory: Killed process 7465 (yosys.bin) ... anon-rss:19536724kB"), while its
second Yosys held 19 GB and the run's other checks the rest. That run could
only end in an error on the rtl check, so it was stopped at 18:55.

A swap file of 32 GB was then added to the machine (``fallocate``,
``mkswap``, ``swapon``; outside the repository), and the same command was
started again at 18:57. Memory was sampled every 20 seconds: the machine's
RAM was full from about 19:02 to 19:20, with up to 22.8 GB in swap, a Yosys
process of the rtl check at up to 25.6 GB resident, and the run's own
process at up to 31.2 GB later, during the timing audit. No process was
killed. The paging slowed the checks that overlapped it (equiv took 1,062 s
against 305 s in the last record's run), and the run as a whole took
65 minutes against 82 to 100 before.

So the slice's whole run needs more than 47 GB at eight cores; the README
says so under Tools.

The slice's whole run
---------------------

``signoff run signoff/src_slice.toml -j 8 --record``, alone on the machine,
on ``be28d48``, from 18:57 to 20:02 (65 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  crossings    5 of 5 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 809 s
    PASS  equiv        6 of 6 items passed, 1062 s
    PASS  electrical   13 of 13 items passed, 1343 s
    PASS  parasitics   3 of 3 items passed, 1344 s
    PASS  slack        42 of 42 items passed, 1346 s
    PASS  corners      11 of 11 items passed, 1348 s
    PASS  coverage     3 of 3 items passed, 1367 s
    PASS  macros       7 of 7 items passed, 1723 s
    PASS  bench        15 of 15 items passed, 1739 s
    PASS  gatesim      22 of 22 items passed, 2244 s
    PASS  drc          3 of 3 items passed, 2306 s
    PASS  rtl          7 of 7 items passed, 2418 s
    PASS  mutants      2 of 2 items passed, 2587 s
    PASS  exceptions   3 of 3 items passed, 3436 s
    PASS  clocks       13 of 13 items passed, 3436 s
    PASS  constrained  19 of 19 items passed, 3436 s
    PASS  sdc          21 of 21 items passed, 3437 s
    PASS  power        4 of 4 items passed, 3447 s
    PASS  ir           2 of 2 items passed, 3755 s
    PASS  routing      6 of 6 items passed, 3876 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    SIGNOFF PASS src_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From its report, ``build/signoff/src_slice/report.json``: setup slack
+13.7 ps at SS (func), +208.6 ps at TT, +261.7 ps at FF; hold +8.4 ps at FF
(func), +9.1 ps at FF (shift); 54,705 timed endpoints, 12 exceptions over
226 endpoints; 68,466 synthesized cells, of which 11,951 registers; 66.4%
utilization of the core (cells and macros); 0.92 m of wire, 1,013,441 vias,
no router markers; 0 judged DRC markers (64,205 in rules that stock blocks
break too); 89.4 mW on the workload at TT, 6.6 mW in the clock; static IR
drop 0.66% (4.6 mV); clock latency 336 ps and skew 251 ps at SS, port skew
229 ps; coverage 100% of lines and branches; mutants 29 of 30 (96.7%),
control 20 of 20; 3.967 returns a cycle on the sustained workload. These are
the figures of the last records to the digit, and ``--record`` left
``runs/signoff.csv`` as it was.

The top's whole run
-------------------

``signoff run signoff/jujube_src.toml -j 8 --record`` was started alone at
20:02, right after the slice's run, in the same build folder. By 20:40 it
had passed lock, size, structure, design, equiv, bench, rtl, coverage,
crossings, gatesim, placement, mutants, parasitics, electrical, slack,
corners and power (power at 2,073 s). At about 20:45 the machine was shut
down, which stopped the run; its log and report were lost with the machine,
and it has no verdict. The checks that remained (drc, the timing audit
behind exceptions, clocks, constrained and sdc, ir, macros, routing, levels
and goals) were not run on this machine. The next whole run of both levels
is in ``runs/2026-12-22-whole-pair.rst``.
