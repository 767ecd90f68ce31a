Integration notes
=================

Jujube-SRC is handed over as the routed top level ``jujube_src`` with the
slice ``src_slice`` inside it in four placements. This page says what the
chip team gets, how it is built, and what the block expects of its
surroundings. The ports and their behaviour are in ``interface.rst``, and the
floorplan and budgets in ``plan.rst``.

What is handed over
-------------------

==============================  =============================================================  ====================
Item                            File (after ``make gds views flat-timing``)                    Built by
==============================  =============================================================  ====================
top GDS, slices merged in       ``build/jujube_src/jujube_src.gds``                            ``make gds``
top DEF, netlist, SPEF          ``build/jujube_src/10_finish.def``, ``.v``, ``.spef``          ``make route``
slice GDS                       ``build/src_slice/src_slice.gds``                              ``make gds``
slice abstract                  ``build/src_slice/views/src_slice.lef``                        ``make views``
slice timing models             ``build/src_slice/views/src_slice_SS.lib``, ``_FF``, ``_TT``   ``make views``
slice netlist and SDC           ``build/src_slice/views/src_slice.v``, ``.sdc``                ``make views``
slice SPEF                      ``build/src_slice/views/src_slice_SS.spef``, ``_FF``, ``_TT``  ``make views``
final slice budgets             ``constraints/src_slice_budgets.sdc``                          committed
flat timing across both levels  ``build/flat/summary.txt``                                     ``make flat-timing``
==============================  =============================================================  ====================

Every file is rebuilt from the repository. Each timing model is written in a
session with only its own corner loaded, from the slice's constraints
without their driving cell, so that the clock-to-output and the clock pin's
insertion delay are that corner's alone. Figures that involve the SRAMs rest
on the kit's typical-only SRAM view with a 10% derate, so they are
estimates.

Outline and pins
----------------

The die is 521.10 x 408.51 um with a notch of 150.12 x 51.06 um in the middle
of its south edge, for the channel scheduler. The mesh, install, demand,
ring, clock, reset and test pins stand on the north edge over the spine. The
scheduler's return and request pins stand on the notch's north edge, on M3,
M5 and M7, each 0.075 um inside that edge. The router counts the area
outside the notched outline as an obstruction, so a pin that touched the
edge would be a short against it. The scheduler's wires must therefore run
0.075 um into the block on the pin's own track to reach the pin.

Signals route up to M7. M8 and M9 carry the power mesh, with 1.6 um straps at
a 10.8 um pitch on M8 and a 21.6 um pitch on M9, and the supply pins are the
M9 straps. Over the spine, M7 straps stand every 10.8 um as well. The static drop
limit is 3% per rail, shared as 1% inside the slice and 2% at the top, and
the top's share is measured with the mesh fed over all its M9 straps.

Clocks, resets and test
-----------------------

``clk`` runs at 952 ps, ``ring_clk`` at 5 ns and ``scan_clk`` at 10 ns, all
three asynchronous to each other. In functional mode (``scan_mode`` 0,
``scan_en`` 0) the clock muxes at the top's clock entry pass ``clk`` and
``ring_clk``. In shift mode (``scan_mode`` 1, ``scan_en`` 1) both muxes pass
``scan_clk``. The input and output delays of the top's ports are those of the
specification: 380 ps on the mesh and demand ports, 520 ps on the install
port, 335 ps on the return and request ports and 2.5 ns on the ring, each
counted from the mean clock arrival at the spine's port registers.

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through
a synchronizer in each level. In test mode the resets are held off so that
the chains can shift.

There are 8 scan chains, ``scan_in[c]`` to ``scan_out[c]``, of 7,724 to 7,729
flops each. Every chain runs through the four slices (``u_slice0``,
``u_slice2``, ``u_slice3``, ``u_slice1``) with runs of spine flops around them.
ASAP7's scan flop has only an inverted output, and the flow adds inverters
when it repairs, so whether a chain inverts is a property of the layout.
``make scan-shift`` shifts a pattern through every chain of the routed
netlists and prints each chain's length and parity. In test mode every SRAM
enable is held low, so the SRAMs keep their contents through a scan test and
their outputs hold the last word read.
