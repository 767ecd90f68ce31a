Hand-off views of both levels, a stand-alone hand-off SDC, and checks of each view
===================================================================================

This record covers the hand-off views of the routed top, the hand-off constraints
of both levels, and the checks that hold each view to what it describes. Every
run was made on the working tree of ``e817fee`` with the changes below, on the
routed databases of the last rebuild (top ``10_finish.v`` ``c800b2e73d93``, slice
``572562bc944a``). No layout was rebuilt: every stage's ``.sum`` was
recomputed before the first make call and checked again after the last one, and
none had changed.

What was built
--------------

``make views`` now writes the top's views beside the slice's, and the hand-off
constraints of both levels.

===========================================  ==========================================================
View                                         Made by
===========================================  ==========================================================
``jujube_src.lef``                           ``flow/jujube_src/views.tcl`` at SS: the layout tool's
                                             abstract, rewritten for the notch (below)
``jujube_src_SS.lib``, ``_TT``, ``_FF``      ``flow/jujube_src/views.tcl``, one session a corner, from
                                             ``jujube_src_func.sdc`` without its driving cell
``jujube_src_SS.spef``, ``_TT``, ``_FF``     the same sessions, extracted afresh
``jujube_src.v``                             the SS session (byte for byte ``10_finish.v``)
``<level>_func.sdc``, ``<level>_shift.sdc``  ``flow/handoff_sdc.tcl``, both levels: the source
                                             constraints read on the hand-off netlist and SS SPEF,
                                             then ``write_sdc``
===========================================  ==========================================================

The abstract keeps the tool's pins and replaces its obstructions. The tool blocks
every layer over the whole 521.10 x 408.51 um box, the notch included, and up to
the pins. The rewritten one blocks M1 to M8 and the base layers over the notched
outline alone (three rectangles), with the outline itself as a ``LAYER OVERLAP``
obstruction. M9 holds only the supply straps, which are the VDD and VSS pins, so
it has no obstruction. On M3, M5 and M7 the obstruction stops 0.2 um before the
pins along the north edge and along the notch's north edge, and the top's own
wires in those strips go in as more of their pin (15,103 shapes) or as
obstructions (224 shapes), as for the slice.

The OVERLAP obstruction must stand last in the macro. The kit's technology LEF
has no OVERLAP layer, and OpenROAD's reader then drops every obstruction that
follows it (0 of 284 boxes kept when it stood first); the layout tool drops
only the OVERLAP rectangles. Both warn ``ODB-0176 undefined layer (OVERLAP)``.

``flow/views.tcl`` now takes its wire shapes from ``flow/shapes.tcl``, which the
top's script shares. The slice's views were rebuilt twice after that change and
all nine files came out byte for byte as before (``src_slice.lef``
``cac2c99b2151``). The top's stage sums, which hold the slice's LEF and SS and FF
views, stayed unchanged.

The hand-off constraints hold no ``source`` and no ``at_mean_arrival``: each port
budget counts from a named register's clock pin (``-reference_pin``), the one that
the source constraints find nearest the mean clock arrival at SS. The driving
cell is written without its library, so that the file reads at every corner.

Checks
------

``make check-views`` (32 s), both levels, every item passed::

    pass  views_jujube_src_lef_size  LEF 521.100 x 408.510 um, DEF die 521.100 x 408.510 um from (0, 0)
    pass  views_jujube_src_lef_outline  OVERLAP of 3 rectangles is the DEF outline of 8 corners, 7665.7 um2 cut from the box
    pass  views_jujube_src_lef_pin_names  4827 LEF pins, 4827 DEF pins; missing [], extra []
    pass  views_jujube_src_lef_pin_shapes  0 pins differ []; DEF pin shapes by layer M3 2130, M5 1582, M7 1113, M9 48
    pass  views_jujube_src_lef_pin_access  0 signal pins with an obstruction between them and their edge []
    pass  views_jujube_src_lef_layers  DEF wires on M1 M2 M3 M4 M5 M6 M7 M8 M9; LEF obstructs M1 M2 M3 M4 M5 M6 M7 M8, supply pins on M9; open: []
    pass  views_jujube_src_lef_notch_free  0 obstructions reach outside the outline []
    pass  views_jujube_src_lef_loads  read back with 4827 of 4827 pins and 284 of 284 obstruction boxes on layers other than OVERLAP
    pass  views_jujube_src_lib_FF_conditions  jujube_src_FF.lib: library jujube_src_FF, 0.77 V, 0.0 C (the kit's cells at FF: 0.77 V, 0.0 C)
    pass  views_jujube_src_lib_corner_order  10144 clock-to-output arcs, FF/SS 0.50 to 0.58; 0 not FF < TT < SS []
    pass  views_jujube_src_lib_SS_vs_tool  10144 arcs against the tool at SS alone, at most 2.0 ps apart; worst late 1.22 ps (...); worst early 0.06 ps (...)
    pass  views_jujube_src_lib_FF_vs_tool  10144 arcs against the tool at FF alone, at most 2.0 ps apart; worst late 0.76 ps (...); worst early 0.37 ps (...)
    pass  views_jujube_src_netlist_proved  build/jujube_src/views/jujube_src.v sha256 c800b2e73d93, build/jujube_src/10_finish.v (the netlist that make equiv proves) c800b2e73d93; module jujube_src
    VIEWS PASS

The slice's abstract passed the same items (1,335 pins on M4 and M6, rectangular
outline), and its views matched the tool within 1.14 ps late and 0.18 ps early.
"The tool" is a layout tool session at that corner alone on the hand-off netlist and
SPEF, under the views' own constraints with the outputs unloaded, the input delays
and the derates removed, so that its arrivals stand at the first point of the
views' tables. ``make equiv`` proved both ``10_finish.v`` files again in this
session (slice 23 s, top 9 s, both ``EQUIVALENT (exit 0)``).

``make -j4 THREADS=1 check-handoff-sdc`` (41 s, 24 sessions): at SS both levels
and modes gave the same worst setup and hold slack from the hand-off file as from
the source constraints, to the last printed digit, and no corner reported an
unmatched object:

=============  =====  ===============================  ===============================
Level          Mode   Setup at SS (hand-off, source)   Hold at SS (hand-off, source)
=============  =====  ===============================  ===============================
src_slice      func   8.711, 8.711 ps                  28.569, 28.569 ps
src_slice      shift  5555.777, 5555.777 ps            28.569, 28.569 ps
jujube_src     func   32.122, 32.122 ps                26.384, 26.384 ps
jujube_src     shift  5538.606, 5538.606 ps            26.384, 26.384 ps
=============  =====  ===============================  ===============================

The tolerance at SS is 0.001 ps, the last printed digit. Both files name the same
register there, so any difference means that the hand-off file says something
else. At TT and FF the source constraints take the register nearest that corner's
own mean and the hand-off file keeps the SS one, so those slacks are printed as
notes and not judged. Setup moved by up to 4.7 ps in the slice and 3.1 (func) and
18.0 ps (shift, TT) at the top; hold by 0.6 ps at most (slice func FF, the hand-off
file the more pessimistic), and not at all at the top.

A hand-off file whose budgets count from registers picked at SS, TT and FF
together was tried first. Its registers lay within 0.12 ps of each corner's mean,
yet it moved the top's shift setup slack at SS by 19 ps: a different register
shares a different part of the clock tree with the paths' ends, which changes the
common-path credit under the 5% derates. It was dropped for the SS pick.

Failure demos
-------------

``make check-views-cases`` (44 s) writes broken copies of the top's views with
``tests/cases/views/break_views.py`` and must see each fail; it passed. Any case
can be rerun alone with ``make check-views VIEWS_CASE=build/checks/views/cases/NAME``.

=================  ===========================================  ============================================
Case               Fault                                        Failed items
=================  ===========================================  ============================================
``pin_moved``      ``ret0_valid`` moved 0.096 um east in the    ``lef_pin_shapes``
                   LEF
``overlap_first``  OVERLAP obstruction first in OBS             ``lef_loads`` (0 of 284 boxes read back)
``ff_is_ss``       ``jujube_src_FF.lib`` a copy of the SS view  ``lib_FF_conditions``, ``lib_corner_order``,
                                                                ``lib_FF_vs_tool``
``cell_changed``   ``_36752_`` AND2x2 made OR2x2                ``netlist_proved``
``sdc_unmatched``  ``mesh0_addr[0]`` misspelled once            ``sdc_func_SS_objects`` (same slack)
``sdc_period``     ``clk`` at 940 ps in the hand-off file       ``sdc_func_SS_slack``
=================  ===========================================  ============================================

For example::

    FAIL  views_jujube_src_lef_pin_shapes  1 pins differ ['ret0_valid: DEF M5 219.552 51.139 219.576 51.339, LEF M5 219.648 51.139 219.672 51.339; ...']
    FAIL  views_jujube_src_lib_FF_vs_tool  10144 arcs against the tool at FF alone, at most 2.0 ps apart; worst late 491.99 ps (ring_out[4] rise view 992.08 tool 500.09); ...
    FAIL  views_jujube_src_netlist_proved  build/checks/views/cases/cell_changed/jujube_src.v sha256 8953e624a985, build/jujube_src/10_finish.v (the netlist that make equiv proves) c800b2e73d93; module jujube_src
    FAIL  views_jujube_src_sdc_func_SS_objects  1 unmatched in the hand-off file, 0 in the source ["[WARNING STA-0366] port 'mesh0_addrx[0]' not found. ..."]
    FAIL  views_jujube_src_sdc_func_SS_slack  setup 20.122 against 32.122, hold 26.384 against 26.384 ps (hand-off against source, at most 0.001 ps apart)

The layout tool's own abstract of the top, before the rewrite, fails
``lef_outline``, ``lef_pin_access`` (4,825 signal pins) and ``lef_notch_free``
(20 obstructions over the notch).

Run times
---------

====================================================  ======
Step                                                  Time
====================================================  ======
``make views`` from empty sums: slice (3 sessions),   92 s
top (3) and hand-off SDC (4), one at a time
``make check-views``                                  32 s
``make -j4 THREADS=1 check-handoff-sdc``              41 s
``make check-views-cases``                            44 s
``make equiv``                                        50 s
====================================================  ======

Touching an input without changing it reran no session; a changed
``flow/handoff_sdc.tcl`` reran the four hand-off sessions and nothing else.

The three scripts that link a hand-off netlist in a fresh session first
checked the link's warnings against a list that named one of the layout
tool's own messages. They now read the kit's technology and cell LEFs and
the macros' abstracts before linking, so that only fill and tap cells, which
have no Liberty cell, may warn. ``make views``, ``make check-views``,
``make check-handoff-sdc`` and ``make check-views-cases`` were run again
after that change (1 min 3 s for the two checks at ``-j4``), with every
figure above the same and every case failing as shown.

Not checked
-----------

- The hand-off constraints are judged at SS only. At TT and FF they count the
  port budgets from the SS register and differ from the source constraints by
  the figures above.
- The abstract was not used by a router at a chip level, and the OVERLAP
  outline was read by no tool that knows the layer: with the kit's technology
  LEF both readers here drop it with a warning, so a placer sees the full
  bounding box.
- The slice's abstract is checked against its DEF, but its strip shapes were
  not compared with the wires one by one; the same holds for the top's.
- No view was written or checked in the shift mode's timing (the timing views
  hold the functional mode, as the slice's always did).
- The timing views' SRAM figures rest on the kit's typical-only SRAM view.
