Flat timing across both levels, before the rebudget
===================================================

The slice is hardened once and placed four times, so its port budgets have to
hold for the nearest and the farthest placement alike. This run times the top
with all four slices flattened into it and sets the worst instance's flat
slack beside each slice port's budget. It is the "before" of the one rebudget.

What was read
-------------

The ``flat-timing`` make rule ran ``scripts/flat_timing.tcl`` (commit
``57e4a4b``) once per mode and corner, and ``scripts/flat_summary.py`` joined
the four reports into ``build/flat/summary.txt``. Make took the routed views
as they stood (``-o``), so that it could not start a rebuild of either level
beside the layout runs. Each session read:

- the routed top netlist and its SPEF, from the top rebuilt with the flow of
  commit ``669fb9a`` (routed at 12:24),
- the routed slice netlist and its SPEF for the corner, from the slice views
  of commit ``d57bae4``, with the SPEF read once under each of ``u_slice0`` to
  ``u_slice3``,
- the cell Liberty of the corner and the SRAM's Liberty from the macro list
  (never the slice's own timing model, since the slice is flattened),
- the top's constraints of the mode, with the propagated clock tree.

Every driver on a wired net got parasitics. The only unannotated drivers are
outputs on no net, 226 in each slice (unused adder outputs) and seven at the
top. No endpoint was unconstrained in either mode. The slice-alone slack at
each port comes from the same session, before the top is linked: the slice's
routed netlist and SPEF with its own constraints of the mode, which source the
budgets. Each session took 19 to 24 s and at most 2.7 GB, and the four took
1 min 30 s in all.

======  ======  ========  ========  =========  ========
Mode    Corner  WNS (ps)  TNS (ps)  Hold (ps)  Time (s)
======  ======  ========  ========  =========  ========
func    SS      +15.5     0         +11.2      24
func    FF      +238.3    0         +3.9       23
shift   SS      +5547.4   0         +11.2      20
shift   FF      +5743.9   0         +3.9       19
======  ======  ========  ========  =========  ========

The worst setup path at SS is inside the slices
(``u_dmd_match.difference_steps[39]``, the same in three instances), and the
worst hold is a scan input (``SI``) in ``u_desc_table`` at SS and in the
spine's ``u_ret_xbar`` at FF.

Slice ports
-----------

Budgets are the functional ones, in ps, as maximum and minimum delay. Alone is
the slice with its budgets. Flat slack is the worst bit at the worst of the
four instances. Margin is the flat setup slack less the slice's own slack at
that same bit: what the top leaves of the budget, negative where the spine's
part of the path (wire, launch and the top's clock tree) takes more than the
budget allows.

=================  ===  ========  ===========  ==========  ========  ======  =============  ============  ============  ==========
Port               Dir  Budget    Alone setup  Flat setup  Setup at  Margin  Alone hold FF  Flat hold SS  Flat hold FF  Hold FF at
=================  ===  ========  ===========  ==========  ========  ======  =============  ============  ============  ==========
``dmd_addr[*]``    in   280 / 0   350.9        175.6       u_slice2  -211.3  28.2           244.3         98.9          u_slice1
``dmd_rsp_hit``    out  260 / 0   384.4        139.2       u_slice3  -245.3  59.9           184.9         100.0         u_slice0
``dmd_rsp_valid``  out  260 / 0   438.9        208.8       u_slice3  -230.2  48.8           138.2         76.1          u_slice0
``dmd_valid``      in   280 / 0   362.4        240.8       u_slice2  -121.5  37.8           271.0         104.5         u_slice1
``ins_base[*]``    in   280 / 0   359.9        186.5       u_slice3  -210.1  29.3           206.0         78.7          u_slice1
``ins_credit``     out  260 / 0   389.2        341.7       u_slice3  -47.5   63.0           185.0         95.5          u_slice0
``ins_length[*]``  in   280 / 0   362.7        183.0       u_slice3  -193.2  22.7           212.4         71.5          u_slice1
``ins_stride[*]``  in   280 / 0   353.9        195.3       u_slice2  -158.5  29.6           249.1         90.7          u_slice1
``ins_valid``      in   280 / 0   372.4        279.0       u_slice2  -93.4   34.1           275.6         99.9          u_slice1
``rel_addr[*]``    out  215 / 0   287.0        286.8       u_slice3  -0.2    78.8           179.1         83.7          u_slice0
``rel_credit``     in   270 / 0   388.0        205.7       u_slice2  -182.3  31.5           259.4         90.8          u_slice1
``rel_data[*]``    out  215 / 0   104.5        84.9        u_slice3  -19.7   103.8          224.9         107.2         u_slice0
``rel_dmd``        out  215 / 0   447.1        441.7       u_slice3  -5.5    61.1           144.8         64.1          u_slice0
``rel_poison``     out  215 / 0   107.8        134.4       u_slice3  26.6    198.9          445.2         196.1         u_slice0
``rel_valid``      out  215 / 0   368.9        298.8       u_slice2  -70.2   89.8           253.9         119.7         u_slice1
``req_addr[*]``    out  255 / 0   241.0        277.0       u_slice1  36.0    74.6           156.2         65.1          u_slice2
``req_chan[*]``    out  255 / 0   409.9        419.9       u_slice1  9.4     58.2           142.7         65.7          u_slice3
``req_credit[*]``  in   270 / 0   400.7        248.1       u_slice1  -152.5  30.2           200.5         72.2          u_slice3
``req_tag[*]``     out  255 / 0   239.3        233.1       u_slice1  -66.1   63.9           128.5         54.0          u_slice2
``req_valid``      out  255 / 0   357.1        312.1       u_slice0  -45.0   82.1           225.8         107.5         u_slice3
``ret_data[*]``    in   270 / 0   167.8        149.0       u_slice1  -132.0  20.6           216.9         93.0          u_slice3
``ret_poison``     in   270 / 0   399.8        251.2       u_slice1  -148.6  28.6           313.1         118.7         u_slice3
``ret_tag[*]``     in   270 / 0   374.5        197.2       u_slice0  -196.3  27.4           255.5         103.1         u_slice3
``ret_valid``      in   270 / 0   414.7        273.8       u_slice1  -140.9  25.4           283.9         120.6         u_slice3
``ring_in[*]``     in   2000 / 0  2552.0       3753.7      u_slice1  1191.7  8.5            181.3         71.3          u_slice0
``ring_out[*]``    out  2000 / 0  2311.5       3753.7      u_slice3  1332.7  194.7          477.5         231.9         u_slice1
``ring_rst_n``     in   none      948.5        3965.5      u_slice3  -       -              425.8         185.9         u_slice1
``rst_n``          in   none      903.5        409.6       u_slice3  -       -              181.4         74.8          u_slice0
``scan_in[*]``     in   280 / 0   210.1        78.8        u_slice2  -131.3  40.4           264.4         133.9         u_slice0
``scan_out[*]``    out  260 / 0   183.4        78.8        u_slice0  -247.1  37.8           190.0         113.6         u_slice1
``slice_ready``    out  260 / 0   425.5        391.1       u_slice3  -34.4   53.9           158.0         85.7          u_slice0
=================  ===  ========  ===========  ==========  ========  ======  =============  ============  ============  ==========

The resets have a 952 ps maximum delay from the port instead of a budget, and
their alone figure is that bound. ``clk`` and ``ring_clk`` are clock pins, and
``scan_en`` and ``scan_mode`` are held constant, so they have no port timing.
In shift mode the resets are held too, every data port has more than 5 ns of
flat setup slack, and the hold figures match the functional ones.

Every slice port meets setup and hold flat, at every instance. The budgets
are not what the flat paths look like, though. On most ports the spine's part
takes 120 to 250 ps more than its budget, and the slice's own slack hides it.
The demand address is the clearest case. From ``u_dmd_spine.addr_pin[29]`` to
``u_slice2`` the spine takes 473 ps from the register's clock pin to the last
repeater before the slice pin (an inverter and four 2x and 3x buffers on the
long route) against a budget of 280 ps. With the derates on the two branches
of the clock tree, the capture clock then comes 61 ps before the launch clock,
of which 18.6 ps of common path pessimism is given back. ``scan_out`` and ``scan_in``
are one path: the chain runs from ``u_slice0`` straight into ``u_slice2``
with no spine register between, while both budgets assume a spine register
at the other end.

The minimum budgets are 0 ps. The slice's inputs carry hold buffers (two of
them, 108 ps, on ``u_slice2``'s ``dmd_addr[29]``), which the flat setup path
then pays for, while the flat hold slack at FF through every slice pin is at
least 54 ps.

Clock arrival at the port registers
-----------------------------------

The port registers are those joined to a slice port through buffers and
inverters alone (1,277 clocked by ``clk`` in each slice). The spine registers
are those at the other end of any path through the slice's ports. Times are
the mean of early and late arrival, in ps, functional mode.

==========  ======  ========  ===============================  ===============================  ===========
Instance    Corner  clk pin   Slice port registers             Spine registers                  Difference
==========  ======  ========  ===============================  ===============================  ===========
u_slice0    SS      235.6     546.9 (532.1 to 554.8)           547.5 (531.6 to 574.0)           -0.6
u_slice1    SS      254.2     565.3 (550.4 to 573.2)           550.6 (533.1 to 572.9)           +14.7
u_slice2    SS      239.6     555.7 (540.8 to 563.6)           557.7 (532.9 to 571.2)           -2.0
u_slice3    SS      244.4     560.5 (545.6 to 568.4)           555.5 (535.2 to 570.9)           +5.0
u_slice0    FF      134.3     309.1 (301.3 to 317.0)           308.8 (289.4 to 321.8)           +0.3
u_slice1    FF      143.4     318.2 (310.4 to 326.1)           303.3 (291.7 to 316.7)           +14.9
u_slice2    FF      132.9     309.3 (301.5 to 317.2)           310.4 (291.7 to 321.8)           -1.1
u_slice3    FF      137.7     314.0 (306.2 to 321.9)           302.3 (291.6 to 316.7)           +11.7
==========  ======  ========  ===============================  ===============================  ===========

The top's tree meets the slices within 15 ps of the spine, and ``u_slice1``
is the late one at both corners. Inside the slice the flat run puts the port
registers 311 to 316 ps after the clock pin at SS (175 to 176 ps at FF),
while the slice alone puts them at 342.6 ps (183.9 ps) after its clock port.
The slice's own constraints drive every input, the clock port included, with
a 4x buffer. In a slice-alone session without that driving cell, the first
clock buffer's output moved from 98 to 55 ps and 47 port registers came 41 ps
earlier (297 ps at SS), so the flat figure lies between the two and the
driving cell accounts for the gap. Budgets count from the mean arrival of
each analysis, so the offset itself does not move a budget.

Suggested rebudget
------------------

We would move each maximum budget to the spine's measured part plus 20 ps,
as far as the slice keeps 20 ps of its own slack, and raise the minimum
budgets to the flat hold margin at FF less 20 ps. These are figures for the
next step, not applied here. Ports whose margin is positive keep their
budgets (``rel_poison``, ``req_addr``, ``req_chan`` and the ring).

=================  ==========  ===============  ==========  ===========
Port               Max (ps)    Slice alone      Min (ps)    Note
                               after (ps)
=================  ==========  ===============  ==========  ===========
``dmd_addr[*]``    280 to 510  120.9            0 to 50
``dmd_rsp_hit``    260 to 525  119.4            0 to 20
``dmd_rsp_valid``  260 to 510  188.9            0
``dmd_valid``      280 to 420  222.4            0 to 40
``ins_base[*]``    280 to 510  129.9            0 to 20
``ins_credit``     260 to 325  324.2            0 to 10
``ins_length[*]``  280 to 490  152.7            0 to 20
``ins_stride[*]``  280 to 455  178.9            0 to 40
``ins_valid``      280 to 390  262.4            0 to 40
``rel_addr[*]``    215 to 235  267.0            0
``rel_credit``     270 to 470  188.0            0 to 30
``rel_data[*]``    215 to 250  69.5             0
``rel_dmd``        215 to 240  422.1            0
``rel_valid``      215 to 305  278.9            0
``req_credit[*]``  270 to 440  230.7            0 to 20
``req_tag[*]``     255 to 340  154.3            0
``req_valid``      255 to 320  292.1            0
``ret_data[*]``    270 to 415  22.8             0 to 50
``ret_poison``     270 to 435  234.8            0 to 70
``ret_tag[*]``     270 to 485  159.5            0 to 50
``ret_valid``      270 to 430  254.7            0 to 70
``scan_in[*]``     280 to 430  60.1             0 to 70     one path with ``scan_out``
``scan_out[*]``    260 to 420  23.4             0 to 50     107 ps short of the measured part
``slice_ready``    260 to 310  375.5            0 to 10
=================  ==========  ===============  ==========  ===========

For ``scan_out`` and ``scan_in`` the two budgets together must cover the other
slice as well as the wire, so the 107 ps left over is better won back by a
spine register or a lockup stage in the chain hop than by more budget. The
large moves on the demand, install and return ports could instead be won
back on the spine with stronger repeaters; either way the budget then
matches what the flat run measures.

The budgets that were set from this run, close to these figures, and the
flat timing after them are in ``2026-12-21-rebudget.rst``.

Not checked or left out
-----------------------

- Margin rests on two bits that may differ in their worst case: the flat
  worst bit and the slice's own slack at that bit. It also holds the clock
  skew and derates between the levels, so it is an estimate of the spine's
  part, not a measurement of it.
- The minimum budget figures compare the worst bit of each analysis, which
  need not be the same bit.
- The suggested budgets were not run. The slice has to be rebuilt under them
  and this run repeated for the "after" table.
- Only the functional budgets were judged. The shift budgets (2000 ps, 4000
  ps on the scan ports) leave more than 5 ns in every flat path.
- On the previous routed top, copied before the rebuild, the same script
  gave -17.3 ps at SS in func, at ``u_slice1``'s ``scan_out[0]`` into the
  top's ``scan_out`` port. In the rebuilt top, whose chains join through the
  slices midway, the worst path through a slice's ``scan_out`` has +78.8 ps.

The summary was seen to fail once: on the four reports in
``tests/cases/flat_timing``, where ``func_SS.rpt`` was cut off in the middle
of its port table (the reports are cut from this run's output), it names the
missing closing line, the unreadable line and the missing clock sections,
and exits 1. The timing script stops with an error when a slice SPEF named for
the corner is missing.
