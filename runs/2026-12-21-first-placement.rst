First placement of both levels
==============================

The first full RTL (28 streams) was taken through synthesis, floorplan, power
grid, scan swap, global placement, chain stitching and detailed placement at
both levels, with the flow at commit ``0bcc890``. It decided that both
floorplans work at 952 ps, that the slice is larger than planned, and that
the spine's long north-south paths take more of the cycle than the slice
budgets allow.

Timing is at SS with ideal clocks, scan flops, clock gates, 5% OCV (10% on
the SRAMs) and 30 ps of setup uncertainty.

==========================  =======================  ==========================
Figure                      Slice                    Top (spine)
==========================  =======================  ==========================
synthesized cells           92,764 (13,969 flops)    33,980 (14,008 flops)
placed standard cells       102,675                  47,423
SLVT share                  10.6%                    2.3%
worst setup slack, TNS      -5.1 ps, -24.6 ps        +22.5 ps, 0
utilization                 65.3%                    15.3% of the spine
outline                     205.58 x 200.34 um       563.44 x 408.24 um
notch, channel              none                     150.12 x 51.03 um, 5.4 um
global placement overflow   0.098                    0.099
trial global route          0 overflow, peak 122%    0 overflow, peak 116%
==========================  =======================  ==========================

The slice's busiest spot in the trial route is the inner SRAM column's pin
edge, at 122% of capacity, with no overflow. The M6 crossing over the inner
column (DR-10) carried the buses without overflow.

The top was timed against the slice's timing model, whose far pins have
hundreds of ps of slack inside the slice. Read at the slice pins instead,
the spine's own arrivals exceeded the first budgets:

====================  ==========  =========  ========
Pin group             Worst       Arrival    Budget
====================  ==========  =========  ========
``dmd_addr``          south       585 ps     280 ps
``ins_base``          south       500 ps     280 ps
``ret_data``          north       470 ps     270 ps
``req_credit``        north       420 ps     270 ps
``rel_credit``        south       410 ps     270 ps
====================  ==========  =========  ========

The slice registers every port next to its pin, so the sum of both sides
still fits the cycle. These figures are the first sight of the rebudget that
flat timing will settle. Hold, the clock tree, IR drop and routing were not
looked at in this run.

The 4 x 92,764 + 33,980 = 405,000 cells led to the choice of ``STREAMS``
in :doc:`2026-12-21-streams-sizing`.
