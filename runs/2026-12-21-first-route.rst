First route of both levels
==========================

With 23 streams and the slice outline sized for them (commit ``d57bae4``),
both levels were taken through the clock tree, global and detailed routing,
fill and GDS, and the slice's hand-off views were written from its routed
database. The run decided that the slice's floorplan routes clean and meets
timing at both corners, and that the top's pin rows cannot be routed as they
are planned.

.. image:: images/src_slice.png
   :width: 300
   :alt: the routed slice, SRAM columns on the west edge, pins on the east edge

Figures are from the flow's own timing on extracted wires, at SS (setup and
hold) and FF (hold), in both modes.

============================  ======================  ======================
Figure                        Slice                   Top
============================  ======================  ======================
cells, without fill and taps  83,786                  73,757
utilization                   67% (24,077 um2)        75% (158,199 um2, with
                                                      the slices)
setup at SS, WNS / TNS        +15.5 ps / 0            -37.5 ps / -37.5 ps
hold at SS / FF               +11.2 ps / +7.3 ps      +16.2 ps / +6.1 ps
hold in shift, SS / FF        +11.2 ps / +7.3 ps      +19.6 ps / +8.2 ps
global-route overflow         none over the real      none over the real
                              capacity                capacity
router markers                0                       15,274
wire length                   922,500 um (M2 to M6)   1,292,100 um (M2 to M7)
============================  ======================  ======================

The DR-10 crossing holds: global routing found no M6 overflow over the inner
SRAM column.

Clock arrival at the port registers, at SS and FF:

==========================================  =================  =================
Registers                                   SS                 FF
==========================================  =================  =================
slice ``clk`` port registers, mean          342.6 ps           183.9 ps
spine port registers, mean                  547.7 ps           311.4 ps
slices' port registers against the spine's  -3 to +15 ps       +8 to +18 ps
==========================================  =================  =================

The top's tree counts each slice's insertion delay from its timing model and
puts delay buffers in front of each slice ``clk`` pin to bring both corners
nearest the target arrival (DR-9). Every slice's port registers land within
30 ps of the spine's.

Top router markers
------------------

All 15,274 markers sit in the top's two pin rows, on the north edge and on
the notch's north edge. About 2,400 pins share 150 um of each edge on M3, M5
and M7, one every 0.062 um, and the router cannot clear their escapes. Its
best count during the run was 2,329, and its last pass at the die edge
raised it to 15,274. By rule:

=========================  =======
Rule                       Markers
=========================  =======
RightWayOnGridOnly         4,893
Lef58EolKeepOut            2,988
Lef58SpacingEndOfLine      2,928
Short                      2,470
Metal Spacing              1,237
other                      758
=========================  =======

Longer pins (0.6 um) gave 8,688 markers, and more router iterations did not
stop the last pass, so both were taken back. The top's extraction ran with
connection faults allowed, so its timing figures rest on a layout with
shorts.

The cause was in the pin plan. Pins were spread every 0.062 um by equal
division, so only about 2% of them stood on a track of their layer (4,893
RightWayOnGridOnly markers), the router reached the off-track M5 and M7 pins
by jogging on M6 (about 5,300 end-of-line and spacing markers on M6), and the
notch pins touched the notch edge (3,962 markers). Across 150 um there are
4,170 M3 tracks, 3,127 on M5 and 2,345 on M7, so about 4,800 places with a
free track between pins for 2,449 pins, and the spine did not need to grow.
The pins are now placed after the power grid, each on a track of its layer
that no strap uses, three tracks apart, shared among the layers by their
free tracks (1,064 on M3, 791 on M5 and 594 on M7 on the north edge), at
least 1.08 um from the slices (commit ``f01c270``).

========================  ==========  ==========
Top                       Before      After
========================  ==========  ==========
router markers            15,274      3,720
detailed-route time       301 s       27 s
setup WNS at SS           -37.5 ps    -9.2 ps
worst hold                +6.1 ps     +7.0 ps
========================  ==========  ==========

The 3,720 markers left are all notch pins where they meet the notch edge
(Short and end-of-line spacing on M3, M5 and M7): the router treats the area
outside the notched outline as an obstruction. On the placed design, pins set
0.075 um back from the edge cleared all of them, but then they no longer reach
the block's edge, where the scheduler meets them. This stays open.

The one failing setup endpoint at the top is ``scan_out[0]`` in functional
mode, fed from slice 1's chain end: the slice may use its period less 260 ps
to reach ``scan_out``, and the top's port takes 380 ps outside, so the two
budgets do not fit together. It stays at -9.2 ps after the pin plan.

Not run in this record: the sign-off command on either routed level, the
equivalence of the routed netlists (run afterwards: both proved equal to the
RTL), antenna repair (the kit's LEF has no antenna rules, so zero is true by
construction), and IR drop.
