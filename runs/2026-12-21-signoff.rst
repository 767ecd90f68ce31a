Sign-off runs at RTL freeze
===========================

These are the whole sign-off runs of both levels on the layouts of RTL
freeze, the slice first, each alone on the machine with 8 threads and
``--record``, so that ``runs/signoff.csv`` holds their main figures. The
slice ran on commit ``eab8c97`` and the top on ``1683937``, whose slice
layout and views are the same. Both modes and the SS, FF and TT corners were
run at each level.

Slice
-----

``signoff run signoff/src_slice.toml`` gave::

    SIGNOFF OPEN src_slice (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passed except mutants, which is listed in ``signoff/pending``.
The main figures:

==========================  ===========================================
Figure                      Slice
==========================  ===========================================
setup slack (func, SS)      +13.7 ps
hold slack (func, FF)       +8.4 ps (shift, FF: +9.1 ps)
static IR drop              0.66% (4.6 mV), against the slice's 1%
power (workload, TT)        89.4 mW, of which 1.10 mW leakage
clock latency, skew         336 ps, 251 ps over all registers
port skew                   229 ps
cells                       68,466 synthesized, 83,461 placed
cell and SRAM area          11,404 um2 and 12,449 um2 in 36,945 um2
DRC, router markers         0 judged, 0
mutants                     23 of 30 (76.7%, against 85%), control 18
                            of 20
==========================  ===========================================

The run took 43 minutes, most of it in the exceptions audit, which times
every path between ``clk`` and ``ring_clk`` with the exceptions held back,
alone on one thread for 29 minutes. Its notes say what it left out:
the shift mode's crossings were not searched, SRAM paths rest on the typical
view, one set of RC rules serves all corners, the DRC deck ran on 80 of the
die's 399 windows, 64,205 markers of 12 rules that stock blocks also break
were not judged, and 5 of 38,617 compare points of the gate-level
equivalence rest on 20,000 random cycles.

The survivors of the mutant draw were answered afterwards by the ``pool``
run (``runs/2026-12-21-coverage.rst``). The mutants check has not been run
again with it, so the figure above stands.

The slice's GDS was written again after this run, when the merge was mended
for the top (below). Its geometry did not change: the old and the new script
wrote files that differed in 1,032 bytes, all of them timestamps, and the
merge now writes none. Its bytes therefore differ from those that this run
judged.

The GDS merge
-------------

The first whole run of the top failed ``lvs`` at once::

    FAIL  lvs          1 of 3 items passed, 1058 s
            fail gds/cells: 4 cells differ between the GDS and the database: u_slice1 (src_slice) is not at its place in the GDS, u_slice3 (src_slice) is not at its place in the GDS, only the GDS has a src_slice at 335.610 206.976 um, only the GDS has a src_slice at 335.610 1.152 um

KLayout's DEF reader looks for a relative LEF path beside the DEF, so it did
not find the slice's abstract, made ``src_slice`` a macro of no size, and
placed the two mirrored slices with their origin at the DEF's corner instead
of a slice's width to the east. Every top GDS before this one had them over
the spine. The merge now reads its LEFs by absolute path and fails on any
placed cell without a LEF macro. Given no slice LEF, it now stops::

    merge_gds: no LEF macro, so their placements can't be drawn: src_slice

That first run also failed ``equiv`` on the 32 slice scan inputs, which the
stitch takes over from the RTL's slice-to-slice chain, and ``crossings`` on
a ring_clk flop at the end of chain 6. The scan inputs are now listed with
the other inserted scan pins. An attempt to end that chain on a clk flop
(``784b816``) moved the top's chains enough that hold repair was left at
-93 ps after routing, so it was taken back, and the one path is listed as a
crossing whose reason is that ``scan_out`` is read only in scan shift.

Top
---

``signoff run signoff/jujube_src.toml`` on ``1683937`` (started 16:25).
The checks it had finished when this record was written:

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  crossings    6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    FAIL  ir           0 of 2 items passed
    PASS  drc          3 of 3 items passed

The checks still running when this record was written were equiv, macros,
routing, rtl, and the timing audit behind clocks, constrained, exceptions
and sdc, which had run alone on one thread for 35 minutes; levels, goals and
record follow them. They are not judged here, and the top has no verdict
yet. Every check that finished passed but ir. The slice's GDS that this run
read is the one written after the slice's own run, so the levels check may
well find it differs from the one that run judged (see above).

======================  ====================================================
Figure                  Top
======================  ====================================================
setup slack (SS)        +58.1 ps (func), +9.88 ns (shift)
hold slack              +3.1 ps at FF, +28.2 ps at SS (both modes)
static IR drop          12.48% (87.4 mV) on VDD, 11.26% (78.8 mV) on VSS,
                        against the top's 2%
mutants                 27 of 30 (24 caught, 3 hung), control 20 of 20
======================  ====================================================

The drop map (worst drop in 40 um squares, mV) shows where the top's grid
fails. The spine spans x 186 to 336 um, and the notch rises to y 51 um::

             160   200   240   280   320
     400     9.2  15.0  14.5  14.3  12.3
     280    18.9  15.4   5.0  15.0  18.6
     120    12.6  18.4  20.1  19.8  15.0
      80    43.7  55.2  56.0  53.7  38.5
      40    77.0  85.2  87.4  82.6  65.8

The M8 straps stand at a 43.2 um pitch from y 5 um, so the two lowest fall
in the notch, and the 40 um of spine north of it is fed only down the M7
straps from the M8 strap at y 91.4 um. Away from the notch the spine still
reads up to 20 mV, over the 14 mV that 2% allows, so the mesh over the spine
needs more straps as well as one along the notch's edge. This is the next
work on the top. The mutants check notes that the survivors were not tried
for equivalence, since the proof's Yosys was killed (exit -9) while the
machine was short of memory.

Own checks and CI
-----------------

On the same layouts (``eab8c97``, top as ``1683937``), ``make flat-timing
scan-shift reset-x check-floorplan gate equiv`` passed: every chain shifts
at both levels, no control output is unknown after reset in RTL or
netlists, the floorplan and scan targets hold, every CI gate passes at SS
and FF in both modes, and both routed netlists are equivalent to the RTL.
``make ir-sum`` was not run on these runs, since the top's run had not
written its report. By the printed figures the sum is up to 13.1% against
3%, which ``signoff/pending`` lists.

A clean clone of ``392410d`` ran ``make -j2 -k flow-checks`` (synthesis to
GDS at both levels, the gates, the floorplan check, the early sign-off checks
and equivalence) with an empty HOME in 14 min 45 s, and every item passed.
Its function checks (bench, coverage and the top's mutants) were not run
there beside the top's sign-off run, for want of memory; the sign-off runs
above passed them on the same RTL and bench, but for the slice's mutants,
which CI does not run.

``runs/signoff.csv`` is written by ``signoff run --record`` and holds the
slice's figures from its run above. The top's row will follow its run.
