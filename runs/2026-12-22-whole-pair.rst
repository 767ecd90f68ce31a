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

``signoff run signoff/src_slice.toml -j 8 --record``, alone on the machine,
on ``6ca63c2``, started at 21:19. Its result is added here when it ends.

The top's whole run
-------------------

To follow the slice's run, alone on the machine.
