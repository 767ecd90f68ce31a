Release 1.1: two RTL mends, a new layout and the whole runs
===========================================================

Release 1.1 is the design of the commits from ``a1e3805`` on. Two faults
were mended in one change of the RTL (``a1e3805``), the bench got a test for
each that fails on the RTL before the mend (``8c2b94f``, ``d5e5822``,
``0915f76``), and both levels were laid out again from synthesis with the
committed flow. The slice's whole sign-off run on the result said SIGNOFF
PASS, and the top's was stopped before its verdict. The machine was new, so
the build folder started empty.

The faults
----------

``release_arb`` counts the promoted lines that hold a place in the early
queue. A confirmed critical-word bypass and a promoted line taken from the
early queue can leave in the same cycle, and the count fell by one for the
two, so the slice lost a place for good each time. Each event now gives its
own place back. We read the design's other counts (queued lines, mesh and
scheduler credits, the request queues, the install credits and the status
counters) for two events of one cycle merged into one step, and found none.

``ring_station`` crosses CONTROL from the ring to ``clk`` and the status
registers the other way by four-phase handshakes. A reset of the receiving
side cleared its acknowledge, the sender started a round at once with the
value of that moment, and the receiver copied it at its first chance after
its reset. A RETURNS read after a ring reset could so give the count of the
cycle in which the reset began. The receiver now acknowledges, without a
copy, a request that is already high when its reset ends, and copies only a
request that it has seen rise.

Tests
-----

Each test was run on the RTL of ``017e15a`` (before the mend) and on the
mended RTL, with the project's simulator at the sign-off seeds and one more:

==================================  ==============================  ==============================
Test                                RTL of ``017e15a``              Mended RTL
==================================  ==============================  ==============================
``lookups``, seeds 2 and 12:        FAIL: every slice answers 4     PASS: 8 hits and 1 miss in
nine lookups of pending lines       hits and 5 misses after four    every slice
                                    pairs
``resets``, seeds 7 and 17:         FAIL: first reads 26 to 41      PASS: 0, then values 5 to 10
RETURNS after ring resets of 18     ``ring_clk`` cycles old (245    cycles old
to 30 cycles                        read against 333 to 400)
``resets``: slice 0 CONTROL         FAIL: first request 33 cycles   PASS: 10 cycles, as with
written to 1 during a clk reset     after the install               CONTROL 1 throughout
``make ring-copy``: one station     FAIL: CONTROL copy 0000 after   PASS: CONTROL takes the ring's
alone                               the clk reset, first status     value 6.5 cycles after the
                                    read 24.6 cycles old            clk reset, reads 4.6 to 7.6
                                                                    cycles old
==================================  ==============================  ==============================

All eleven bench runs pass on the mended RTL, and the workload gives the
same 3.967 returns and 3.965 releases a cycle as before. The first slice
run below found that the sign-off simulator dereferenced a null handle in
the new resets case, so the case now starts its late read as an empty
access (``d5e5822``), and the resets run passes in both simulators.

Layout
------

``make -j3 route gds views routed-pictures`` on the empty build folder took
21 minutes. No ECO script or metal patch of the old layouts existed outside
the flow's own ECO stage, so nothing was left behind for the README to
name. The ECO stage added no cell in the slice and 3 cells (9 nets routed
again) at the top. Both levels came out with no router markers.

=================================  ================  =================
File                               Release 1.0       Release 1.1
=================================  ================  =================
slice ``synth.v``                  ``a01dd5edc985``  ``7206581592ee``
slice ``10_finish.v``              ``572562bc944a``  ``51723e17014b``
slice ``10_finish.def``            ``0e9f7dd7b48f``  ``eb7b22c6dcb0``
slice ``src_slice.gds``            ``16711d8b3446``  ``ad39d632f466``
slice ``views/src_slice.lef``      ``cac2c99b2151``  ``83125600d3d2``
top ``synth.v``                    ``df0c61fe225c``  ``f9428ac55651``
top ``10_finish.v``                ``c800b2e73d93``  ``b747c3d441d6``
top ``10_finish.def``              ``e2149b2b2ae2``  ``4a5327b06e2c``
top ``jujube_src.gds``             ``a20a7267ba06``  ``07f7e66ca276``
=================================  ================  =================

The slice's whole run
---------------------

.. image:: images/src_slice_release-1.1.png
   :width: 320
   :alt: the routed slice of release 1.1, the layout that the slice's run judged

The first ``signoff run signoff/src_slice.toml -j 8`` was stopped after 35
minutes, when its coverage check failed the resets run::

    ERROR coverage     1 of 2 items passed, 1839 s
            error run: run test=resets,seed=7 of jujube_src_tb does not pass: %Error:
            tb/ring_reset_copy.svh:94: Null pointer dereferenced

After ``d5e5822`` the resets, lookups, ring and queue runs passed in a
build of the bench with the sign-off's own simulator command, and the whole
run from 00:13 to 01:37 (84 minutes) said SIGNOFF PASS with 29 checks::

    PASS  equiv        6 of 6 items passed, 492 s
    PASS  slack        42 of 42 items passed, 1478 s
    PASS  bench        15 of 15 items passed, 1492 s
            note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1831 s
    PASS  gatesim      22 of 22 items passed, 2871 s
    PASS  drc          3 of 3 items passed, 2963 s
    PASS  rtl          7 of 7 items passed, 3127 s
    PASS  mutants      2 of 2 items passed, 3254 s
    PASS  ir           2 of 2 items passed, 4530 s
    PASS  routing      6 of 6 items passed, 4918 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS src_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ================  ================
Figure                      Release 1.0       Release 1.1
==========================  ================  ================
setup slack (SS)            +13.7 ps          +26.0 ps
hold slack                  +8.4 ps           +7.7 ps
synthesized cells           68,466            68,686
timed endpoints             54,705            54,713
IR drop, VDD and VSS        0.66%, 0.62%      0.57%, 0.52%
power                       89.4 mW           89.4 mW
mutants, control mutants    30 of 30, 20/20   30 of 30, 20/20
die area                    36,944.7 um2      36,944.7 um2
==========================  ================  ================

The bench's eleven runs take 62 s in the slice's run against the 40 s that
``design.json`` gives them, which the run notes and which makes its gatesim
and mutants checks slower. The two new cases add about 1,300 cycles to
``lookups`` and 3,800 to ``resets``.

The top's whole run
-------------------

.. image:: images/jujube_src_release-1.1.png
   :width: 480
   :alt: the routed top of release 1.1 (DEF 4a5327b06e2c), four slices around the spine

``signoff run signoff/jujube_src.toml -j 8`` started at 01:39 in the same
build folder and was stopped at about 04:35, six hours into the session,
with its ir, drc, sdc, routing, levels and goals checks unreported. A
``--only mutants`` run beside it (see below) and the project's early checks
had shared the machine with it, so it ran slower than release 1.0's 2 hours
17 minutes. What it had reported::

    PASS  equiv        6 of 6 items passed, 313 s
    PASS  bench        16 of 16 items passed, 352 s
    PASS  coverage     3 of 3 items passed, 436 s
    PASS  gatesim      22 of 22 items passed, 1085 s
    PASS  mutants      2 of 2 items passed, 2726 s
            note: survivor 10 (all): rtl/cell_clock_gate.v:9: ... inverted at pin CLK of
            u_slice2.u_desc_table.g_entry[30].u_index_gate.u_icg
            note: survivor 98 (control): rtl/ring_station.v:196:
            u_slice2.u_ring_station.status_request_seen_low stuck at 1 ...
    PASS  slack        42 of 42 items passed, 3918 s
    PASS  power        5 of 5 items passed, 4481 s
    PASS  lvs          7 of 7 items passed, 5436 s

The worst slacks in the run's own timing reports are +73.6 ps setup at SS
and +7.9 ps hold at FF (release 1.0: +26.7 ps and +0.6 ps). The worst hold
path is now inside the return crossbar (``g_slice[3].data_reg[58]`` to
``g_slice[2].data_reg[102]``), and the scan hop behind the crossbar's clock
gate that was the worst before is no longer among the first three.

Mutant 98 holds slice 2's ``status_request_seen_low`` at 1 from the first
``ring_clk`` edge after a ring reset. In that first cycle the register is
still 0 from the reset in the mutant as in the design, so neither copies a
request that is already high, and from then on the flag makes no difference:
the acknowledge is already high for such a request, and a request that
falls and rises again sets the flag in the design too. So the mutant has no
effect at the ports. This rests on reasoning, and no proof was run. We added
a status case for slice 2 before knowing this (``0915f76``), and it fails on
the RTL of ``017e15a`` as the other cases do. A ``signoff run --only
mutants`` of the top with that bench (03:21 to 04:10, ``-j 4``) gave the
same result, 28 caught, 20 hung and the same two survivors.

The project's own checks
------------------------

Run on the release 1.1 layouts while the sign-off runs went on:

============================  =================================================================
Check                         Result
============================  =================================================================
``make gate``                 GATE PASS for each level, mode and corner (8 runs); SLVT share
                              slice 7.7%, top 1.2%
``make check-floorplan``      all passed at both levels; slice 64.3% placed, 5.48 um between
                              the slice rows
``make equiv``                both levels EQUIVALENT (exit 0)
``make early``                both levels' early checks passed
``make flat-timing``          func SS WNS +19.2 ps, hold +18.2 ps; func FF hold +7.5 ps
``make clock-skew``           ``clk`` spread slice 33.1 ps, top 41.2 ps, against 50
``make clock-edge``           11 of 11 runs pass, 2,856 gates watched
``make ring-copy``            pass, and ``ring-copy-case`` fails as it must
``make check-views``,         VIEWS PASS
``check-handoff-sdc``
``make scan-shift``           all 8 chains shift at both levels, 7,724 to 7,729 flops at the top
``make reset-x``              PASS, RTL and netlists
============================  =================================================================

Not run
-------

The top's whole run was made again to its verdict in the next session
(``runs/2026-12-24-top-release-1.1.rst``: SIGNOFF OPEN, only ``ir`` and
``goals`` open on their listed rows), where ``make mutant-proof`` also
proves mutant 98 equivalent to its station, and the drop checks below were
run.

``make ir-spread``, ``make ir-sum`` and ``make ir-sum-spread`` read the
top's sign-off report, which the stopped run never wrote, so they were not
run on release 1.1. No CI run on a clean clone was made this session; each
part of ``make check`` was run in the development checkout instead (the
whole runs' bench, coverage and mutants, the flow, gate, floorplan, early
and equivalence checks, ``clock-edge`` and ``ring-copy``). The slice's
whole run used the bench of ``d5e5822``; the slice-2 case of ``0915f76`` was
run in both simulators but not in a sign-off run of the slice. The runs
were made without ``--record``, so ``runs/signoff.csv`` still holds the
figures of the run that last recorded them.

Weaknesses
----------

- The promoted-places case reaches the fault by timing: a lookup two cycles
  before the return, and the second return two or three cycles after the
  first. A design with other stage offsets could pass it without reaching
  the fault. It prints a note when a pair does not leave on neighbouring
  cycles, and that note does not fail the run. The random-traffic form of
  the reported input was not built.
- The CONTROL case covers slice 0 only, since the first install after a
  ``clk`` reset goes there.
- The status cases work out the cycle in which a read is served from the
  ring's timing in the specification. An error of one cycle there would
  move every age by one.
- The bench's runs take 62 s at the slice and 64 s at the top against the
  40 s that ``design.json`` gives them.
