Integration notes
=================

Jujube-SRC is handed over as the routed top level ``jujube_src`` with the
slice ``src_slice`` inside it in four placements. This page says what the
chip team gets, how it is built, and what the block expects of its
surroundings. The ports and their behaviour are in ``interface.rst``, and the
floorplan and budgets in ``plan.rst``.

What is handed over
-------------------

==============================  ===============================================================  ====================
Item                            File (after ``make gds views flat-timing``)                      Built by
==============================  ===============================================================  ====================
top GDS, slices merged in       ``build/jujube_src/jujube_src.gds``                              ``make gds``
top DEF, netlist, SPEF          ``build/jujube_src/10_finish.def``, ``.v``, ``.spef``            ``make route``
top abstract                    ``build/jujube_src/views/jujube_src.lef``                        ``make views``
top timing models               ``build/jujube_src/views/jujube_src_SS.lib``, ``_FF``, ``_TT``   ``make views``
top netlist                     ``build/jujube_src/views/jujube_src.v``                          ``make views``
top SPEF                        ``build/jujube_src/views/jujube_src_SS.spef``, ``_FF``, ``_TT``  ``make views``
top SDC, per mode and corner    ``build/jujube_src/views/jujube_src_func_SS.sdc``, ``_TT``,      ``make views``
                                ``_FF``; ``jujube_src_shift_SS.sdc``, ``_TT``, ``_FF``
slice GDS                       ``build/src_slice/src_slice.gds``                                ``make gds``
slice abstract                  ``build/src_slice/views/src_slice.lef``                          ``make views``
slice timing models             ``build/src_slice/views/src_slice_SS.lib``, ``_FF``, ``_TT``     ``make views``
slice netlist                   ``build/src_slice/views/src_slice.v``                            ``make views``
slice SPEF                      ``build/src_slice/views/src_slice_SS.spef``, ``_FF``, ``_TT``    ``make views``
slice SDC, per mode and corner  ``build/src_slice/views/src_slice_func_SS.sdc``, ``_TT``,        ``make views``
                                ``_FF``; ``src_slice_shift_SS.sdc``, ``_TT``, ``_FF``
SDC of slice timing models      ``build/src_slice/views/src_slice.sdc``                          ``make views``
final slice budgets             ``constraints/src_slice_budgets.sdc``                            committed
flat timing across both levels  ``build/flat/summary.txt``                                       ``make flat-timing``
==============================  ===============================================================  ====================

Every file is rebuilt from the repository. Each timing model is written in a
session with only its own corner loaded, from the level's functional
constraints without their driving cell, so that the clock-to-output and the
clock pin's insertion delay are that corner's alone. The timing models
cover the functional mode. Figures that involve the SRAMs rest on the kit's
typical-only SRAM view with a 10% derate, so they are estimates.

The slice's port budgets in ``constraints/src_slice_budgets.sdc`` are the
final ones. They were set from flat timing of the routed top with the four
slices linked in, and the rebudget section of
``runs/2026-12-21-rebudget.rst`` gives each port's budget and flat slack
before and after. ``make flat-timing`` times both levels flat again from
the hand-off netlists and SPEF, and ``runs/2026-12-21-flat-timing.rst``
and ``runs/2026-12-24-release-1.1.rst`` show its summary.

The top's abstract gives the bounding box as its size and describes the
notch by an ``OVERLAP`` obstruction, whose three rectangles cover the
notched outline. It obstructs M1 to M8 over that outline only, so the notch
is free. On the pin layers the obstruction stops 0.2 um short of the pins,
and the top's own wires in that strip stand in the abstract as more of a
pin or as obstructions. M9 holds only the supply straps, which are the
pins. The kit's technology LEF has no ``OVERLAP`` layer, so a reader that
uses it drops that obstruction with a warning, and a placer then sees the
whole bounding box as the block.

The hand-off SDC of each level, mode and corner is the timer's own write of
the constraints, read on the hand-off netlist with that corner's cells and
parasitics alone, so the port budgets stand as plain numbers counted from
that corner's clock arrival, and the file needs nothing but the views. Use
each corner's file at its own corner: with the views of that corner it
gives the same worst setup and hold slack as the constraints it comes from
(``make check-handoff-sdc``). The budgets count from a register near the
mean clock arrival, which differs between corners, so the SS file read at
TT gives 2.8 ps more setup slack at the top than the constraints, and up to
18 ps in shift mode (``runs/2026-12-23-handoff-sdc-corners.rst``).

Outline and pins
----------------

The die is 521.10 x 408.51 um, with a notch of 150.12 x 51.06 um in the
middle of its south edge for the channel scheduler, so the block covers
205,209.4 um2. The four slices stand in two rows on both sides of the
spine, and every pin of the block stands over the spine, between x = 186.70
and 334.42 um. Pins are 0.2 um long on M3, M5 and M7, with the layer's own
width, and each layer takes a share of the pins in proportion to its free
tracks over the spine. Within a group the bits run in ascending order from
west to east, and the layers interleave along the edge.

The north edge (pins from y = 408.31 to 408.51 um) carries, from west to
east:

==========================================  ===========  =================
Group                                       Pins         x (um)
==========================================  ===========  =================
mesh port 2 (``mesh2_*``)                   562          186.70 to 220.72
mesh port 0 (``mesh0_*``)                   562          220.72 to 254.56
install (``ins_*``)                         72           254.61 to 258.78
demand lookup (``dmd_*``)                   74           258.85 to 263.29
``clk``, ``ring_clk``, ``scan_clk``         3            263.42 to 263.50
``rst_n``, ``ring_rst_n``                   2            263.56 to 263.63
``scan_mode``, ``scan_en``                  2            263.67 to 263.82
``scan_in[7:0]``, ``scan_out[7:0]``         16           263.82 to 264.83
``ring_in[15:0]``, ``ring_out[15:0]``       32           264.85 to 266.81
mesh port 1 (``mesh1_*``)                   562          266.89 to 300.62
mesh port 3 (``mesh3_*``)                   562          300.64 to 334.42
==========================================  ===========  =================

Within a mesh port the order is ``addr``, ``credit``, ``data``, ``dmd``,
``poison`` and ``valid``. Ports 2 and 0 face the west slices and ports 1 and
3 the east ones, as the slices' own pins do.

The notch's north edge carries the four channels, 594 pins each, from west
to east: ``ret0_*``, ``req0_*``, ``ret1_*``, ``req1_*``, ``ret2_*``,
``req2_*``, ``ret3_*`` and ``req3_*`` (x = 186.70 to 334.42 um; channel 0
starts at 186.70, 1 at 223.89, 2 at 260.43 and 3 at 297.61). Each return
group runs ``data``, ``poison``, ``tag``, ``valid`` and each request group
``addr``, ``credit``, ``tag``, ``valid``. These pins stand 0.075 um inside
the notch edge (from y = 51.135 to 51.335 um), because the router counts
the area outside the notched outline as an obstruction and a pin touching
the edge would be a short against it. The scheduler's wires must therefore
run 0.075 um into the block on the pin's own track to reach the pin.

Signals route up to M7. A wire of the chip can cross the block only on M8
and M9, which carry the block's power mesh.

Clocks and modes
----------------

``clk`` runs at 952 ps, ``ring_clk`` at 5 ns and ``scan_clk`` at 10 ns, all
three asynchronous to each other. In functional mode (``scan_mode`` 0,
``scan_en`` 0) the clock muxes at the top's clock entry pass ``clk`` and
``ring_clk``. In shift mode (``scan_mode`` 1, ``scan_en`` 1) both muxes pass
``scan_clk``. The muxes are not glitch-free, so ``scan_mode`` may change only
while the clocks are stopped. The input and output delays of the top's
ports are those of the specification: 380 ps on the mesh and demand ports,
520 ps on the install port, 335 ps on the return and request ports and 2.5
ns on the ring, each counted from the mean clock arrival at the spine's
port registers. That mean is 552 ps at SS on the routed top, and the
spine's ``clk`` flops spread over 36 ps around it (``doc/plan.rst``, clock
arrival by clock). The hand-off SDC of each mode and corner carries these
delays as plain numbers.

Resets
------

``rst_n`` (``clk`` domain) and ``ring_rst_n`` (ring domain) assert
asynchronously and are released through a synchronizer in each level, and
the slices leave reset after the spine. Either may be asserted alone:

- ``rst_n`` alone ends every stream, frees every line, clears the counters
  and restarts every credit count (8 a request channel, 16 a mesh port).
  ``ins_ready`` and ``dmd_ready`` stay low until every slice is out of
  reset. The ring and its registers keep running, and the ``clk`` copy of
  each ``CONTROL`` register takes the ring's value again within about 10
  ``ring_clk`` cycles. The channel scheduler, the mesh stop and the home
  agent share ``rst_n`` and must drop what they hold for the block.
- ``ring_rst_n`` alone returns the ring registers to their reset values and
  drops the accesses on the ring, and ``ring_out`` carries idle words while
  it lasts. Streams, lookups, returns and releases go on, and the ``clk``
  copies of ``CONTROL`` follow the reset values within about 10
  ``ring_clk`` cycles of its release.

In test mode both resets are held off, so the chains can shift.

Scan
----

There are 8 scan chains, from ``scan_in[c]`` to ``scan_out[c]``, clocked by
``scan_clk`` in shift mode. Every chain runs through the four slices
(``u_slice0``, ``u_slice2``, ``u_slice3``, ``u_slice1``) with runs of spine
flops before, between and after them. ASAP7's scan flop has only an
inverted output, and the flow adds inverters when it repairs, so whether a
chain inverts is a property of the layout. ``make scan-shift`` shifts a
pattern through every chain of the routed netlists and prints each chain's
length and parity. On the routed top of release 1.1
(``runs/2026-12-24-release-1.1.rst``) it gives:

=====  ===================================  ======  ===========  ========
Chain  Ports                                Flops   In a slice   Inverts
=====  ===================================  ======  ===========  ========
0      ``scan_in[0]`` to ``scan_out[0]``    7,724   1,493        no
1      ``scan_in[1]`` to ``scan_out[1]``    7,729   1,494        yes
2      ``scan_in[2]`` to ``scan_out[2]``    7,725   1,493        yes
3      ``scan_in[3]`` to ``scan_out[3]``    7,729   1,494        yes
4      ``scan_in[4]`` to ``scan_out[4]``    7,728   1,494        no
5      ``scan_in[5]`` to ``scan_out[5]``    7,725   1,493        yes
6      ``scan_in[6]`` to ``scan_out[6]``    7,729   1,494        yes
7      ``scan_in[7]`` to ``scan_out[7]``    7,729   1,494        yes
=====  ===================================  ======  ===========  ========

In test mode every SRAM enable is held low, so the SRAMs keep their
contents through a scan test and their outputs hold the last word read.

Supply and IR drop
------------------

M8 and M9 carry the power mesh, with 1.6 um straps at a 10.8 um pitch on M8
and a 21.6 um pitch on M9, and the supply pins (``VDD``, ``VSS``) are the M9
straps. The top's drop is measured with the mesh fed over all of its M9
straps, so the chip's grid must feed them along their length. Over the spine,
M7 straps stand every 10.8 um as well. Each slice has 19 supply pins a rail
on M6, straps of 0.288 um across the whole slice, and the top's M7 straps
cross each of them 17 times.

The static drop limit is 3% a rail at 0.7 V, shared as 1% inside the slice
and 2% at the top. Each slice draws 89.4 mW, 128 mA a rail, so the top's
grid carries 6.7 mA into each slice supply pin. The layout tool's solver,
which spreads that current over the pin's 17 crossings (0.30 to 0.43 mA
each), gives 1.37% on VDD and 1.50% on VSS at the top, 0.71% and 0.67% at
the slices, and 1.27% and 1.20% summed with the slice's own 0.57% and 0.52%
(``make ir-spread`` and ``make ir-sum-spread`` on release 1.1,
``runs/2026-12-24-top-release-1.1.rst``). The sign-off command's solver draws
each pin's 6.7 mA at the pin's middle, and its 3.47% and 4.16% stand as an
open item below.

Open items
----------

==============================  ==========================================================
Item                            Figure and cause
==============================  ==========================================================
returns per cycle               3.948 (3.916 to 3.971 over 16 seeds) against 4 in the
                                sustained workload (``runs/2026-12-24-workload-seeds.rst``).
                                Each slice makes at most one request a cycle, the one
                                return a cycle that it must take, so a lost request cycle
                                is never made up (``runs/2026-12-21-request-rate.rst``).
top's static drop in sign-off   3.47% on VDD and 4.16% on VSS against 2%, from each slice's
                                current drawn at the middle of its supply pins; 1.37%
                                and 1.50% with it spread along the pins.
==============================  ==========================================================

The top is not signed off while both stand in ``signoff/pending``.
