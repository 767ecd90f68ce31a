Rebudget, last RTL changes and the final layouts
================================================

This record follows the first flat timing (``2026-12-21-flat-timing.rst``)
to the layouts that the sign-off runs of RTL freeze read. It covers the
top's scan and notch fixes, the one rebudget of the slice ports, two RTL
changes that the bench and the scan check called for, the slice's power
grid, and a hold fault that one of these changes caused at the top.

The routed top and slice of ``bd1bdb8`` (the top with the slice's abstract
in its four placements; the ECO of ``eab8c97`` changed a handful of cells):

.. image:: images/jujube_src_freeze.png
   :width: 480
   :alt: the routed top of bd1bdb8

.. image:: images/src_slice_freeze.png
   :width: 400
   :alt: the routed slice of bd1bdb8

Runs
----

Each row is a rebuild of both levels from the first stage that changed, with
4 threads. Slack is the flow's own, on extracted parasitics, at SS for setup
and the worst of SS and FF for hold.

==============  ====================================================  ===============  ===============  ==============
Commit          Change                                                Slice setup /    Top setup /      Top router
                                                                      hold (ps)        hold (ps)        markers
==============  ====================================================  ===============  ===============  ==============
``f01c270``     before (top pin plan)                                 +15.5 / +7.3     -9.2 / +7.0      3,720
``669fb9a``     top chains meet spine flops at both ports; notch      unchanged        +54.9 / +3.9     0
                pins 0.075 um inside the notch edge
``10f8799``     slice ports rebudgeted; spine flops between every     +18.7 / +5.8     +42.1 / +8.9     0
                two slices in each top chain
``78ed767``     SRAM enables held low in test mode; slice M5 straps   +11.6 / +8.9     +23.2 / -16.1    0
                at 2.7 um
``5877592``     ring_clk flops last in each chain; early queue rule   +21.8 / +9.2     +21.1 / +7.3     0
``bd1bdb8``     one clk flop ends each chain, after the ring flops    +8.7 / +9.0      +32.9 / +6.4     0
``eab8c97``     ECO stage on the extracted wires (slew repair)        +8.7 / +9.0      +33.7 / +3.8     0
==============  ====================================================  ===============  ===============  ==============

The scan fix at ``669fb9a`` took the one failing endpoint (``scan_out[0]``,
fed straight from slice 1's chain end) out of the design: both of its
budgets had been spent in one cycle. The notch pins had touched the area
outside the notched outline, which the router counts as an obstruction, so
every one of them was a short and most an end-of-line fault. Set back by
0.075 um they route clean.

At ``78ed767`` the top's hold failed at 5,083 endpoints after the tree
stage (-205 ps, TNS -342 ns), and routing left -16.1 ps. The worst path was
a scan hop in shift mode from ``u_ring_head.u_station.status_ring[76]``
(ring_clk tree, clock at 420 ps) into ``status_hold[76]`` (clk tree, 700
ps)::

    420.4 ^ u_ring_head.u_station.status_ring[76]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    505.0 v u_ring_head.u_station.status_hold[76]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    700.3 ^ u_ring_head.u_station.status_hold[76]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -204.9   slack (VIOLATED)

In shift mode ``scan_clk`` runs down both trees, and the ring tree is about
280 ps shorter. The chains had always mixed the two trees, and hold repair
had padded those hops until the new stitch order put more of them where the
rows were packed. The stitch stage now takes each band's ring_clk flops
last, so a chain only hops from the late tree to the early one, and the
chain's end meets the port, where one net takes the padding. Hold at the
tree stage went from -205 ps to +7.2 ps. With the ring flops last, though, a
ring_clk flop drove ``scan_out``, a port timed on ``clk``, and the slice's
crossing check failed it (``u_ring_station.status_ring[62] (ring_clk) to
scan_out[6] (clk)``). At ``bd1bdb8`` one clk flop ends each chain after the
ring flops, so the hop happens once inside the chain, and hold repair pads
that one net. The slice's setup slack moved from +21.8 to +8.7 ps between
these two rebuilds with no change to its logic or budgets, which is the
spread we see from one placement to the next.

The rebudget
------------

The budgets were set once from the flat timing of ``669fb9a`` (the
"before" columns, from ``2026-12-21-flat-timing.rst``). Each maximum became
the spine's measured part of the worst placement's path plus 20 ps, as far
as the slice kept 20 ps of its own slack, and each minimum the flat hold
margin at FF less 20 ps. The return data stopped at 375 ps, short of its
measured 402 ps, so as not to take the slice below 40 ps of its own. The
"after" columns are ``make flat-timing`` on the layouts of ``eab8c97``. Times
are in ps, at SS for setup and FF for hold, the worst bit at the worst of the
four instances.

=================  =============  ============  =================  ================  ===========  =================  ===================  ==================
Port               Budget before  Budget after  Flat setup before  Flat setup after  Worst after  Slice alone after  Flat hold FF before  Flat hold FF after
=================  =============  ============  =================  ================  ===========  =================  ===================  ==================
``dmd_addr``       280 / 0        510 / 50      175.6              174.9             u_slice2     99.6               98.9                 80.0
``dmd_rsp_hit``    260 / 0        525 / 20      139.2              209.3             u_slice3     174.0              100.0                99.2
``dmd_rsp_valid``  260 / 0        510 / 0       208.8              193.2             u_slice3     201.9              76.1                 76.1
``dmd_valid``      280 / 0        420 / 40      240.8              252.7             u_slice3     261.2              104.5                90.9
``ins_base``       280 / 0        510 / 20      186.5              186.5             u_slice3     119.1              78.7                 72.5
``ins_credit``     260 / 0        325 / 10      341.7              375.1             u_slice3     343.0              95.5                 89.5
``ins_length``     280 / 0        490 / 20      183.0              209.6             u_slice3     179.6              71.5                 81.3
``ins_stride``     280 / 0        455 / 40      195.3              187.0             u_slice3     212.6              90.7                 83.3
``ins_valid``      280 / 0        390 / 40      279.0              356.3             u_slice3     299.6              99.9                 83.3
``rel_addr``       215 / 0        235 / 0       286.8              271.3             u_slice2     266.3              83.7                 93.3
``rel_credit``     270 / 0        470 / 30      205.7              274.6             u_slice2     227.7              90.8                 92.6
``rel_data``       215 / 0        250 / 0       84.9               91.9              u_slice2     59.8               107.2                131.6
``rel_dmd``        215 / 0        240 / 0       441.7              445.6             u_slice3     415.7              64.1                 80.0
``rel_poison``     215 / 0        215 / 0       134.4              202.1             u_slice2     210.0              196.1                176.7
``rel_valid``      215 / 0        305 / 0       298.8              332.0             u_slice2     313.9              119.7                118.7
``req_addr``       255 / 0        255 / 0       277.0              288.2             u_slice1     303.9              65.1                 52.8
``req_chan``       255 / 0        255 / 0       419.9              404.7             u_slice0     398.4              65.7                 43.9
``req_credit``     270 / 0        440 / 20      248.1              247.4             u_slice0     228.0              72.2                 86.3
``req_tag``        255 / 0        340 / 0       233.1              268.4             u_slice1     152.9              54.0                 40.8
``req_valid``      255 / 0        320 / 0       312.1              429.1             u_slice0     388.7              107.5                68.8
``ret_data``       270 / 0        375 / 50      149.0              118.7             u_slice0     118.7              93.0                 70.8
``ret_poison``     270 / 0        435 / 70      251.2              283.3             u_slice0     246.4              118.7                103.7
``ret_tag``        270 / 0        485 / 50      197.2              181.6             u_slice0     144.1              103.1                85.4
``ret_valid``      270 / 0        430 / 70      273.8              197.4             u_slice0     183.1              120.6                150.0
``scan_in``        280 / 0        430 / 0       78.8               168.9             u_slice0     134.9              133.9                116.4
``scan_out``       260 / 0        380 / 0       78.8               188.7             u_slice3     121.7              113.6                50.5
``slice_ready``    260 / 0        310 / 10      391.1              319.8             u_slice3     347.6              85.7                 84.1
=================  =============  ============  =================  ================  ===========  =================  ===================  ==================

Every slice port meets setup and hold flat at every instance, before and
after. The budgets now describe the flat paths. The spine's part no longer
exceeds its budget by 120 to 250 ps, and the slice keeps at least 59 ps of
its own slack at every port (``rel_data``, the least). The overall flat
figures of ``eab8c97``:

======  ======  ========  =========  ==================
Mode    Corner  WNS (ps)  Hold (ps)  Unconstrained ends
======  ======  ========  =========  ==================
func    SS      +8.8      +28.4      0
func    FF      +212.9    +3.8       0
shift   SS      +5528.1   +28.4      0
shift   FF      +5710.2   +3.8       0
======  ======  ========  =========  ==================

The worst setup path is inside the slices, as it was before, and the worst
hold path is the top's own. The slices' port registers now see the clock 4.6
to 19.6 ps after the spine's registers at SS (9.9 to 16.8 ps at FF), against
-2.0 to +14.7 ps before, all within the 30 ps that sign-off allows::

    func   SS  u_slice0  clk  slice 1276  547.3 (536.7 to 557.2)  spine 1296  542.7 (525.6 to 558.1)
    func   SS  u_slice1  clk  slice 1276  558.6 (547.9 to 568.4)  spine 1296  539.0 (521.2 to 562.3)

RTL changes
-----------

Two changes went in before RTL freeze, each called for by a check.

The bench's ``queue`` run, written from the interface, queued up to 14
filled hits at a mesh port with no credit and found the ninth answering
miss, while the interface promised 16 queued lines. The early queue has 16
entries, and the RTL had split them 8 and 8 between promoted lines and
queued hits. A promoted line now reserves one entry from its lookup until it
leaves, and queued hits take any entry left over (``1c1ae17``). The
interface states the rule with an example. The ``queue`` run passes at both
levels, and the workload's figures did not move (3.967 returns and 3.965
releases a cycle, latencies 7 and 7).

The scan shift check found the SRAM enables unknown in every shift cycle,
since they came from flops that the chains were shifting. ``scan_mode`` now
holds every SRAM enable low (``3a2f614``), and the scan check runs the full
SRAM model, which fails on an unknown enable. It failed on the slice netlist
from before the change and passes on both final netlists.

Power grid
----------

The slice's sign-off run of ``d57bae4`` measured 1.14% static drop on VDD
and 1.11% on VSS against the slice's 1% share::

    FAIL  ir           0 of 2 items passed, 2175 s
            fail drop/VDD: 1.1419 % (at most 1), 7.99 mV at hold19078 (35.667, 81.81)
            fail drop/VSS: 1.1103 % (at most 1), 7.77 mV at rebuffer14250 (35.613, 81)

The worst cells were the bank muxes at the west edge of the gap between the
SRAM columns. The nearest M5 strap to the west stands over the outer SRAM,
where the rows end, so those rails ran about 4 um east to the next strap, and
the drop along one row went from 1.5 mV to 7 mV over those 4 um. The M5
pitch is now 2.7 um, so no rail runs more than about 1.5 um to a strap.

ECO on the routed layout
------------------------

The slice's sign-off run of ``bd1bdb8`` failed one net on its slew limit,
which the repairs before routing had not seen::

    FAIL  electrical   11 of 13 items passed, 995 s
            fail slew/func/SS: 2 pins over; worst rebuffer9381/A 0.3226 ns (at most 0.32), rebuffer9380/Y 0.32 ns (at most 0.32)

The net is the inverted ``scan_mode`` that holds the SRAM enables low, and an
INVx1 drove a CKINVDCx20 with eight loads. Case analysis holds it constant in
both modes, so the flow's timer gave it no slew at all, while sign-off holds
it to the limit. The new ECO stage (``flow/eco.tcl``) extracts the routed
wires, reads them back as SPEF so that the coupling capacitance counts, lifts
the test-mode constants, repairs slew and load with 5% in hand, and routes
again only the nets of new, resized or moved cells. A first version loaded
the extraction directly and kept the constants, and it repaired another net
(``output11862/A`` at 323 ps) but not this one. On the slice the final
version resized two cells and added one buffer (5 nets routed again), and on
the top it added three cells (16 nets). The layouts after it are those of
``eab8c97``.
