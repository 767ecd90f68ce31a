The top's power grid, the last chain fix and the sign-off runs after them
=========================================================================

The sign-off run of the top at RTL freeze (``runs/2026-12-21-signoff.rst``)
failed its static IR drop, stopped its equivalence checks on a setting, and
had not finished when it was recorded. This record covers the fixes that
followed and the slice's whole sign-off run made after them.

.. image:: images/jujube_src_grid.png
   :width: 480
   :alt: the routed top of a0483ef with the denser mesh over the spine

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

=============  =========  =========  =========  =========
Band (y, um)   VDD before VDD after  VSS before VSS after
=============  =========  =========  =========  =========
51 to 101      87.4       9.1        78.8       10.0
101 to 151     29.3       6.2        27.3       6.6
151 to 201     8.3        4.5        7.0        4.4
201 to 251     9.5        4.0        9.1        4.1
251 to 301     18.9       7.6        18.4       8.0
301 to 351     17.2       6.9        15.9       7.3
351 to 408     15.0       5.6        15.7       6.5
=============  =========  =========  =========  =========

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
