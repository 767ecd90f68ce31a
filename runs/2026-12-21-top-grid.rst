The top's power grid, the last chain fix and the sign-off runs after them
=========================================================================

The sign-off run of the top at RTL freeze (``runs/2026-12-21-signoff.rst``)
failed its static IR drop, stopped its equivalence checks on a setting, and
had not finished when it was recorded. This record covers the fixes that
followed and the whole sign-off runs of both levels made after them.

.. image:: images/jujube_src_grid.png
   :width: 480
   :alt: the routed top of a0483ef with the denser mesh over the spine

.. image:: images/jujube_src_signoff.png
   :width: 480
   :alt: the routed top of 6eac7f8, the layout of the top's last sign-off run

Power grid over the spine
-------------------------

The M8 straps stood at a 43.2 um pitch from y 6.1 um, so two of them fell in
the notch, and the 40 um of spine north of the notch was fed only down the
M7 straps from the M8 strap at y 92.5 um. The rest of the spine also read
up to 19 mV, over the 14 mV that the top's 2% allows, because every M7 strap
carried 21.6 um of spine to M8 crossings 43.2 um apart.

The spine draws about 1 W/mm2. The new grid (``a0483ef``) puts M7 and M8
straps every 10.8 um, with an M7 pair just inside each spine edge and an M8
pair 2 um north of the notch, and M9 straps every 21.6 um. Signals keep M7:
global routing used 9.7% of it against 9.8% before. The whole top flow ran
again in 6 minutes, and ``signoff run signoff/jujube_src.toml --only ir``
on that layout gave::

    PASS  drop/VDD: 1.2956 % (at most 2), 9.07 mV at clkbuf_10_5__f__16626_ (253.26, 61.83)
    PASS  drop/VSS: 1.4319 % (at most 2), 10 mV at clkbuf_10_5__f__16626_ (253.26, 61.56)

Worst drop in the spine (x 185.5 to 335.6 um) by 50 um bands from the notch
northwards, in mV:

=============  ==========  ==========  ==========  ==========
Band (y, um)   VDD before  VDD after   VSS before  VSS after
=============  ==========  ==========  ==========  ==========
51 to 101      87.4        9.1         78.8        10.0
101 to 151     29.3        6.2         27.3        6.6
151 to 201     8.3         4.5         7.0         4.4
201 to 251     9.5         4.0         9.1         4.1
251 to 301     18.9        7.6         18.4        8.0
301 to 351     17.2        6.9         15.9        7.3
351 to 408     15.0        5.6         15.7        6.5
=============  ==========  ==========  ==========  ==========

The worst point is still just north of the notch, at a clock buffer of the
``clk`` tree. With the slice's 0.66% the two levels add up to at most 2.09%
per rail, against 3%.

Equivalence with the slices' scan inputs
----------------------------------------

The stitch drives each slice's scan inputs from spine flops, where the RTL
chains the slices one to the next. The entry that listed those pins under
``[[inserted]]`` ports named macro pins, which that list does not take, so
``equiv`` and ``rtl`` both stopped with an error in the top's run. The pins
are now held at 0 in the functional comparison (``347b914``), where the
slices ignore them with ``scan_en`` at 0. ``--only equiv`` then passed 6 of
6 items, and ``rtl`` passed 6 of 6 in the early checks below.

Chain ends
----------

The new grid moved the placement, and the top's crossings check, run with
the other layout checks on ``027b39a`` (``--only`` with size, structure,
rtl, parasitics, lvs, electrical, slack, corners and crossings, all of
which but crossings passed), found a different ring flop at the end of
chain 6::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_head.ring_in_delay[7] (ring_clk) to scan_out[6] (clk)

The walk back from a chain's end passed synchronizer first stages only, so
where a band's last clk flop was one, the chain ended on the ring flop just
before it. The walk now passes ring flops as well (``9070423``), and the
crossing entry that listed the one path is gone. The earlier attempt at this
(``784b816``) moved the band's last clk flop instead of the chain's end and
left hold at -93 ps. This one changes only the last two flops of chain 6,
and the flow's final report reads setup +57.3 ps and hold +9.2 ps. The
crossings check alone then passed 5 of 5 items, and every chain shifts.

The rebuilt top's clock tree also drove one slice clock pin from an inverter
(CKINVDCx16), and the flow's delay stage, which copied the pin's driver,
stopped on it (RSZ-0211). The stage is now a BUFx16f there (``935bfd8``).
Both changes touch files that the slice's flow reads too, and the slice
rebuilt with them came out byte for byte the same (layout, netlist and GDS).

Slice sign-off
--------------

The slice's layout has not changed since RTL freeze. Its first run in this
round (on ``9933e70``, 42 minutes) ended in SIGNOFF FAIL for two reasons
that were not the slice's. Its ``rtl`` check stopped when both of its Yosys
reads were killed (exit -9) while the top's flow and an ``ir`` run shared
the machine, and its ``mutants`` check, which caught 28 of 30 with the
``pool`` run, failed only on the pending row that no longer stood for a
miss. The row was taken off (``027b39a``), the bench gained the checks of
``runs/2026-12-21-survivors.rst``, and the second run had the machine to
itself (``9070423``, 8 threads, ``--record``, 44 minutes)::

    SIGNOFF PASS src_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ===========================================
Figure                      Slice
==========================  ===========================================
setup slack (func, SS)      +13.7 ps
hold slack (func, FF)       +8.4 ps (shift, FF: +9.1 ps)
static IR drop              0.66% (4.6 mV), against the slice's 1%
power (workload, TT)        89.4 mW, of which 1.10 mW leakage
clock latency, skew         336 ps, 251 ps over all registers
port skew                   229 ps
DRC                         0 judged (64,205 markers in rules that stock
                            blocks break too)
coverage                    100% of lines and branches
mutants                     29 of 30 (96.7%, against 85%), control 20
                            of 20
==========================  ===========================================

The one survivor is the slice's mutant 13, which changes the order in which
a slice's streams request on channel 3. The specification leaves that order
free, so no check was written for it (``runs/2026-12-21-survivors.rst``).
The figures that ``--record`` writes came out the same as in the run of
``eab8c97``, so ``runs/signoff.csv`` did not change.

While this run went on, a make in the same build folder, misled by stage
stamps that had been copied without their times, rebuilt the slice's stages
from synthesis, and it was stopped in the finishing stage. Its netlist, DEF, SPEF and synthesized
netlist came out byte for byte the same as the files that this run read,
and the GDS was not written again.

Shorts at the slice pins
------------------------

The checkout was laid anew before the top's run on ``9070423`` had ended, so
both levels were built again from the committed files. The slice came out byte
for byte the same as the one that its run above judged (netlist, DEF, GDS and
synthesized netlist), so that run stands for it. The top's whole run on that
layout (``-j 8``, ``--record``) passed every check it reached up to ``lvs``,
which failed::

    FAIL  lvs          6 of 7 items passed, 5195 s
            fail shorts: 2 shorts: _17943_ to net32429, net5254 to net5259

All four nets drive slice pins: ``ret_data[118]`` and ``ret_data[121]`` of
``u_slice0``, and ``ret_data[43]`` and ``ret_data[54]`` of ``u_slice2``. The
slice's abstract blocks M4 and M6, its two pin layers, only up to 0.2 um
short of the pins, so that the top's router can reach them, and nothing of the
slice's own wiring in that strip was in it. Inside the slice, the M6 wire of
``ret_data[118]`` runs on to x 184.348 um at y 69.776 um, and the top's M6
access wire to ``ret_data[121]`` of ``u_slice0``, at the same height, was
drawn over it. The run was stopped in its DRC check.

The views step now reads every wire and via of the routed slice on the pin
layers past the obstructions' edge, and writes each into the abstract: 4,161
shapes of pin nets as more of their pins, and 180 of other nets as
obstructions (``6eac7f8``). Only the abstract changed at the slice. The top,
built again with it, routed with no router markers, and the flow's final
report reads setup +32.2 ps and hold +2.4 ps, against +57.3 ps and +9.2 ps
before. The slice's timing views were written again by the same step, one
corner a session, and the FF view's clock-to-output is the FF corner's (its
first arc rises in 155.5 ps, against 267.1 ps in the SS view).

A trial of CI's flow half (``make -j2 -k flow-checks`` in a fresh clone of
``6eac7f8``, 24 minutes) then failed the floorplan check of the top::

    FAIL slice_pins: u_slice2/ret_data[106] at y 50.688, within 4 um of the notch at 51.06375

The check took the lowest of all of a pin's shapes for the pin, and the
abstract now gives ``ret_data[106]`` a wire of its net 4.4 um below the pin.
It now reads only a pin's shapes on the slice's east edge (``bde19ae``), and
passes (the lowest pin stands 5.14 um above the notch). The new case
``tests/cases/floorplan/slice_pin_notch.tcl`` adds a shape to
``ret_data[0]`` 1 um above the slice's south edge: on the east edge the
check fails (``u_slice2/ret_data[0] at y 2.152``), 1 um inside it the check
passes. Everything else in that trial passed: the gate (8 of 8), the early
sign-off checks of both levels, and the equivalence of both routed netlists
to the RTL.

Top sign-off
------------

The top's whole run on ``6eac7f8`` (``-j 8``, ``--record``, alone on the
machine but for the slice's ``ir`` check below and, in its last hour, the
CI trial and the own checks) gave, in the order of finishing::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  bench        16 of 16 items passed, 320 s
    PASS  rtl          6 of 6 items passed, 340 s
    PASS  crossings    5 of 5 items passed, 380 s
    PASS  coverage     3 of 3 items passed, 391 s
    PASS  gatesim      22 of 22 items passed, 1156 s
    PASS  mutants      2 of 2 items passed, 2169 s
    PASS  lvs          7 of 7 items passed, 3894 s
    PASS  parasitics   3 of 3 items passed, 4589 s
    PASS  electrical   13 of 13 items passed, 4589 s
    PASS  slack        42 of 42 items passed, 4592 s
    PASS  corners      11 of 11 items passed, 4592 s
    PASS  drc          3 of 3 items passed, 8865 s
    PASS  placement    4 of 4 items passed, 9416 s
    PASS  power        5 of 5 items passed, 9766 s

When this record was written, 3 hours 20 minutes into the run, it had not
finished macros, grid, routing, ir, clocks, sdc, constrained, exceptions,
levels, goals, faults and record. The timing audit behind clocks,
constrained, exceptions and sdc had run alone on one thread for 85 minutes in
the func mode, and for 36 minutes in the shift mode, where it was still
running; the checks left were waiting on it. The top therefore has no
verdict from this run, and its ``--record`` figures are not in
``runs/signoff.csv``. A run of the top's ``ir`` check alone on this layout
(``--only ir``, its own folder, from 02:29, 33 minutes) passed::

    PASS  ir           2 of 2 items passed, 1986 s
    drop/VDD: 1.3147 % (at most 2), 9.2 mV at clkbuf_leaf_58__16626_ (246.726, 62.37)
    drop/VSS: 1.3929 % (at most 2), 9.75 mV at clkbuf_leaf_58__16626_ (246.726, 62.1)

==========================  ===========================================
Figure                      Top
==========================  ===========================================
setup slack (func, SS)      +26.7 ps (shift, SS: +9.79 ns)
hold slack                  +0.6 ps at FF (func and shift), +25.5 ps
                            at SS; the worst path is in the spine,
                            ``u_ret_xbar.channel_data[1850]`` to
                            ``u_ret_xbar.g_slice[3].tag_reg[4]``
mutants                     28 of 30 (20 caught, 8 hung), control 20 of
                            20 (15 caught, 5 hung)
==========================  ===========================================

The two survivors are the top's ``10`` and ``17``, the same as before, with
the reasons in ``runs/2026-12-21-survivors.rst``. The mutants check noted
that its proof that they differ was not tried: Yosys was killed (exit -9)
in it, and the design is too large for the search for differences that no
output uses. Hold at FF is thin: the flow's final report gave +2.4 ps for
the same layout.

The own checks on these layouts (``bde19ae``, the same layouts) passed:
``make scan-shift`` (all 8 chains of both levels, 7,724 to 7,729 flops at
the top, with the resets released and asserted), ``make reset-x`` (RTL and
netlists), ``make check-floorplan`` and ``make flat-timing``::

    mode   corner      WNS       TNS    hold  hold TNS unconstrained  seconds
    func   SS          8.8       0.0    26.4       0.0             0       35
    func   FF        217.2       0.0     2.4       0.0             0       32
    shift  SS       5537.3       0.0    26.4       0.0             0       29
    shift  FF       5737.0       0.0     2.4       0.0             0       27

The mean clock arrival at the slice port registers, less that at the spine
registers that they talk to, is -1.8, -4.7, -5.7 and +13.4 ps at SS for
``u_slice0`` to ``u_slice3``, within the 30 ps of the target.

The slice's ``ir`` check was run again alone on its layout (``--only ir``,
37 minutes), so that the sum has the slice's half in the build folder:
0.66057% (4.62 mV) on VDD and 0.61686% (4.32 mV) on VSS, the same as in its
whole run. ``make ir-sum IR_TOP_RUN=build/signoff/jujube_src_ir`` on the two
``ir`` runs then passed::

    PASS VDD: 0.661% in the slice (at hold15406) + 0.370% (the top's drop at the slices' supply pins) = 1.031%, at most 3%
    PASS VSS: 0.617% in the slice (at hold16716) + 0.442% (the top's drop at the slices' supply pins) = 1.059%, at most 3%

The CI trial's function half (``make signoff-function`` in the same fresh
clone, 19 minutes) passed: design, bench and coverage at both levels, and
mutants at the top. Its two proofs that the top's survivors differ both
ended with exit -9: the first with no hand in it, and the second when it was
stopped by hand (kill -9), having grown to 24 GB beside the top's whole run
(14.5 GB), to keep that run alive. The mutants check noted that neither was
tried, and passed, as the whole run's own mutants check had after its Yosys
proof ended with exit -9.
