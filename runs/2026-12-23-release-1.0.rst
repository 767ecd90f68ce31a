Release 1.0: make signoff from a fresh clone
============================================

Release 1.0 is the design of commit ``89d3822``. This record covers one
``make -j3 signoff`` on a fresh clone of that commit, with ``build/`` a link
to an empty folder: both levels synthesized and laid out to GDS with the
ECO stage, the hand-off views, the slice's whole sign-off run, the top's
whole sign-off run in the same build folder, and the project's own checks
(``own-checks``). The clone stood outside the development checkout, so the
lock check found no lock to compare with and said N/A. The lock check was
run on its own in the development checkout on ``dd07c56`` and passed at
both levels (``runs/2026-12-23-closure.rst``).

Rebuild
-------

From 05:49 to 06:00 (11 minutes), with the flow's pinned four threads a
stage and three stages at a time. Every result came out byte for byte the
same as the layouts of the last whole runs (SHA-256, first 12 digits):

=================================  ================  =================
File                               Last whole runs   Release 1.0
=================================  ================  =================
slice ``synth.v``                  ``a01dd5edc985``  ``a01dd5edc985``
slice ``10_finish.v``              ``572562bc944a``  ``572562bc944a``
slice ``10_finish.def``            ``0e9f7dd7b48f``  ``0e9f7dd7b48f``
slice ``src_slice.gds``            ``16711d8b3446``  ``16711d8b3446``
slice ``views/src_slice.lef``      ``cac2c99b2151``  ``cac2c99b2151``
top ``synth.v``                    ``df0c61fe225c``  ``df0c61fe225c``
top ``10_finish.v``                ``c800b2e73d93``  ``c800b2e73d93``
top ``10_finish.def``              ``e2149b2b2ae2``  ``e2149b2b2ae2``
top ``jujube_src.gds``             ``a20a7267ba06``  ``a20a7267ba06``
=================================  ================  =================

The slice's whole run
---------------------

.. image:: images/src_slice_signoff.png
   :width: 320
   :alt: the routed slice, the layout that the slice's run judged

``signoff run signoff/src_slice.toml -j 8``, from 06:00 to 06:59
(59 minutes), said SIGNOFF PASS with 28 checks, one more than before,
since ``goals`` now holds the outline::

    PASS  equiv        6 of 6 items passed, 1012 s
    PASS  slack        42 of 42 items passed, 1130 s
    PASS  bench        15 of 15 items passed, 1659 s
    PASS  gatesim      22 of 22 items passed, 2163 s
    PASS  drc          3 of 3 items passed, 2435 s
    PASS  mutants      2 of 2 items passed, 2703 s
    PASS  ir           2 of 2 items passed, 3086 s
    PASS  routing      6 of 6 items passed, 3539 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS src_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup slack is +13.7 ps and hold +8.4 ps, the die is 36,944.7 um2 against
at most 36,945, the IR drop 0.66%, the power 89.4 mW, and every drawn
mutant and control mutant was caught (100%), against 29 of 30 before the
request pick's check.

The top's whole run
-------------------

.. image:: images/jujube_src_signoff.png
   :width: 480
   :alt: the routed top, the layout that the top's run judged (DEF e2149b2b2ae2)

The pictures are those of the earlier records, whose DEF files have the
same hashes as this build's. ``signoff run signoff/jujube_src.toml -j 8``
followed in the same build folder, from 07:00 to 09:17 (2 hours 17
minutes), and said SIGNOFF OPEN, with only the two listed rows open::

    PASS  bench        16 of 16 items passed, 212 s
    PASS  slack        42 of 42 items passed, 2097 s
    PASS  mutants      2 of 2 items passed, 2292 s
    OPEN  ir           0 of 2 items passed, 5166 s
            fail drop/VDD: 3.4734 % (at most 2), 24.3 mV at u_slice1 (427.815, 306.153) [open: tool: ...]
            fail drop/VSS: 4.1577 % (at most 2), 29.1 mV at u_slice1 (427.815, 305.769) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 5695 s
    PASS  sdc          22 of 22 items passed, 7470 s
    PASS  lvs          7 of 7 items passed, 7768 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_returns_per_cycle: 3.967 (at least 4) [open: 3.967 against 4 in the kept design, ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN jujube_src (not signed off): 27 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The outline goal passed (212,874.6 um2 against at most 212,875), as did
``all_levels_cells`` (306,740). Setup slack is +26.7 ps and hold +0.6 ps,
the power 422.9 mW, and the mutants caught 29 of 30 (mutant 10 survives)
and 20 of 20 control mutants. Every figure is the same as in the whole
runs of ``runs/2026-12-22-whole-pair.rst``, since the layouts are.

The project's own checks
------------------------

``own-checks`` ran after the two runs, from 09:17 to 09:19 with three jobs.
Every check passed but ``ir-sum``, which adds the sign-off's top figure at
the slices and stays in as a listed miss::

    check_floorplan src_slice: all passed
    check_floorplan jujube_src: all passed
    GATE PASS                    (each level, mode and corner, 8 runs)
    overall  wns 8.8  tns 0.0  whs 26.4  ths 0.0  unconstrained 0      (flat, func SS)
    overall  wns 217.2  tns 0.0  whs 2.4  ths 0.0  unconstrained 0    (flat, func FF)
    clock_skew: pass  src_slice clk flops spread 38.3 ps against 50
    clock_skew: pass  jujube_src clk flops spread 35.8 ps against 50
    VIEWS PASS                   (check-views and check-handoff-sdc, both levels)
    scan shift: all 8 chains PASS after 7985 cycles, resets released
    reset x: PASS, 28 control outputs known in each of 861 cycles after the first release
    ir_sum FAIL: 2 of 2 rails    (4.134% and 4.775% against 3%, on the sign-off's figure)
    ir_spread PASS: power scaled by 1   (1.311% and 1.438%, at the slices 0.707% and 0.669%)
    ir_sum PASS                  (ir-sum-spread: 1.368% and 1.286% against 3%)

So ``make signoff`` ended with exit status 2, as it must while the top is
not signed off.

Not run
-------

The lock check could not compare in the clone (N/A) and was judged in the
development checkout instead. No ``--release`` run was made, since the top
has open rows and the release bars allow none. The equivalence and early
checks of CI are not part of ``make signoff``. The sign-off run's own
``equiv`` check passed at both levels.
