Jujube-SRC plan
===============

Jujube-SRC sits beside one memory controller of the server processor. The
prefetch trainer installs stride streams. The block requests each stream's
lines from the channel scheduler, collects the returns in any order, and
hands every stream's lines to the mesh stop in stream order. A demand lookup
from the home agent can pull a line out ahead of its turn. The block is built
in ASAP7 at 1.05 GHz (952 ps) as two levels: one hardened slice,
``src_slice``, placed four times, and the top level, ``jujube_src``, whose own
logic is the spine. The ports and the behaviour seen at them are in
:doc:`interface`.

Levels and sizes
----------------

=========  ==============  ===================================================  =====================
Level      Module          Contents                                             Cells (planned)
=========  ==============  ===================================================  =====================
slice      ``src_slice``   descriptor table, line pool, stream buffer           67,000 at 28 streams
                           (8 SRAMs), release arbiter, critical-word bypass,
                           ring station
top        ``jujube_src``  spine: return crossbar, request arbiter, four mesh   34,000
                           ports, install and demand distribution, ring head,
                           clock muxes
=========  ==============  ===================================================  =====================

The sizing parameter is ``STREAMS``, the number of stream slots per slice. It
is a module default, because a hardened block is instantiated with no
parameter override. The specification plans 28 and accepts 12 to 32. Fewer
streams cost prefetch coverage, not throughput. The first synthesis gave
77,808 slice cells at 28 streams and about 2,150 more per stream, so
``STREAMS`` is 23: the slice then synthesizes to 67,687 cells, and four
slices with the spine's 33,980 come to 304,700, nearest the planned 300,000
(``runs/2026-12-21-streams-sizing.rst``).

Slice instances are ``u_slice0`` (north-west, R0), ``u_slice1`` (north-east,
MY), ``u_slice2`` (south-west, R0) and ``u_slice3`` (south-east, MY). Slice
``s`` owns mesh port ``s``.

Slice
-----

A slice owns a share of the streams. Its units are:

================  ==========================================================================
Unit              Function
================  ==========================================================================
``desc_table``    ``STREAMS`` slots in flops. Each slot holds its install generation, next
                  request address and sequence number, next release address and sequence
                  number, stride, lines left, and a window of up to 16 held lines indexed
                  by their absolute sequence number, each with its pool line.
``dmd_match``     Every lookup against every live slot, in two stages. Stage 1 takes the
                  46-bit difference from the slot's release head and its range, and gives
                  the line's absolute sequence number. Stage 2 compares that number with
                  the window and install generation as they stand in its own cycle, and
                  selects the lowest matching slot.
``req_gen``       Picks a slot with lines left and window room, for a channel that holds a
                  credit, and allocates a pool line. One request per cycle.
``line_pool``     256 lines in four banks of 64, with free lists per bank and, per line,
                  its state (free, pending, promoted, filled, sent), generation and poison.
``stream_buf``    Four banks, each of two 64x256 single-port SRAMs (low and high halves of
                  the line). One return write and one release read per cycle, never in the
                  same bank.
``release_arb``   One line per cycle: a promoted return first, then an early line for a
                  lookup, then the oldest filled head line of any stream, avoiding the
                  bank written in that cycle. Holds the mesh credits.
``cw_bypass``     Sends a copy of a promoted return from the return input straight to the
                  release output when a credit is free.
``ring_station``  Control and status registers on ``ring_clk``, with handshake crossings to
                  ``clk``.
================  ==========================================================================

Line state has one read-modify-write stage per slice, in a fixed order: the
return's fill, then the in-order release, then the lookup. Its writes are
forwarded to the match and the arbiter in the same cycle. We chose this order
because each of the three can then be told the outcome of the others without
a second pass: a lookup that meets its line's return sees the line filled,
and a lookup that meets its in-order release sees the line leaving and does
nothing more.

A pool line is freed only when its stream's release pointer passes it, so it
is freed exactly once. A line that leaves early is marked sent and is skipped
by its stream. A return that does not name a pending or promoted line writes
nothing, so a stray or duplicate return cannot replace a filled line's data.

The slice is handed over on its own, with its abstract, timing models and
netlist, and can be built with ``STREAMS`` from 12 to 32. Every port is
registered in the slice, and the spine drives it as below. The line, lookup
and release rules of ``doc/interface.rst`` hold at the slice's ports with
its own latencies.

====================================  =======  ======  ==================================================
Port                                  Dir      Width   What is seen
====================================  =======  ======  ==================================================
``clk``, ``ring_clk``                 in       1       the two functional clocks
``rst_n``, ``ring_rst_n``             in       1       asynchronous resets, released through the slice's
                                                       own synchronizers
``slice_ready``                       out      1       low in the slice's ``clk`` reset, high from the
                                                       cycle after it
``ins_valid``                         in       1       an install, pushed with ``ins_base``,
                                                       ``ins_stride`` and ``ins_length`` against slot
                                                       credits. The spine sends only legal installs.
``ins_credit``                        out      1       a slot credit: ``STREAMS`` pulses after a reset,
                                                       then one for each stream that ends
``dmd_valid``                         in       1       a lookup of ``dmd_addr``, one a cycle
``dmd_rsp_valid``, ``dmd_rsp_hit``    out      1       the answer, 5 cycles after the lookup
``req_valid``                         out      1       one request a cycle, with ``req_chan`` (2 bits),
                                                       ``req_addr`` and ``req_tag``
``req_tag``                           out      14      ``{line[7:0], generation[5:0]}``, without the
                                                       slice field
``req_credit``                        in       4       a pulse returns a credit of that channel. The
                                                       slice holds 4 credits per channel at reset.
``ret_valid``                         in       1       one return a cycle, with ``ret_tag`` (14 bits),
                                                       ``ret_poison`` and ``ret_data``
``rel_valid``                         out      1       one line a cycle, with ``rel_addr``, ``rel_data``,
                                                       ``rel_poison`` and ``rel_dmd``
``rel_credit``                        in       1       a pulse returns a release credit. The slice holds
                                                       16 at reset and keeps the last one for early
                                                       lines.
``ring_in``, ``ring_out``             in, out  16      a ring station that holds each word one
                                                       ``ring_clk`` cycle and serves hop count 0
``scan_mode``, ``scan_en``            in       1       test mode and shift enable
``scan_in``, ``scan_out``             in, out  8       eight scan chains, stitched by the flow
====================================  =======  ======  ==================================================

Spine
-----

================  ==========================================================================
Unit              Function
================  ==========================================================================
``ret_xbar``      Four return input registers at the notch, a 4x4 switch on the tag's
                  slice field, and one output register per slice.
``req_arb``       One queue of 16 per channel, written by up to four slices a cycle. Each
                  slice holds 4 credits per channel and gets one back when its entry
                  leaves. A queue sends while the scheduler's credits last.
``mesh_port``     Release pipeline from slice ``p`` to the north edge, and the credit
                  pipeline back (four copies).
``dmd_spine``     Broadcast of each lookup to all four slices, and the merge of the answers.
``ins_spine``     Gives each install to the next slice in rotation that has a free slot.
``ring_head``     The ring's head station and the spine's own registers.
================  ==========================================================================

Latency
-------

================================  =======  ==================================================
Path                              Limit    Stages
================================  =======  ==================================================
demand lookup to answer           9        port register, slice input, match 1, match 2,
                                           line state, slice answer, merge and port: 7
promoted return to mesh port      11       port register, crossbar, slice input, line state,
                                           slice release output, mid-spine register, mesh
                                           port: 7
================================  =======  ==================================================

The two spare cycles on the lookup and four on the bypass are kept for spine
stages that placement may ask for.

Throughput
----------

The throughput figures are those of the sustained workload, whose streams,
lookups and neighbours the README gives under Targets.

Each slice takes one return and releases one line every cycle. A release loses
a cycle only when every eligible line sits in the bank being written, or when
the port lacks a credit. Each slice also issues exactly one request per cycle,
the same as its return rate, so a cycle in which ``req_gen`` finds no line for
a channel with a credit is lost for good. ``req_gen`` therefore looks at every
slot's next line each cycle and prefers the channel with the most credits.

The request credit loop sets the queue sizes. A credit that a slice spends
is usable again 7 cycles later when the channel's queue is empty, and in the
sustained workload it stayed out for 9.4 to 10.0 cycles on average, because
the queues held 3.5 to 5.7 entries. Four credits per slice and channel
therefore carry a slice's share of one channel (a quarter of a request per
cycle) with room to spare, but not a burst of one slice's requests on one
channel. The 16-entry queue holds the four slices' 4 credits each, so a
stalled channel can never overflow it. The workload falls short of 4 returns
a cycle for this reason (``runs/2026-12-21-request-rate.rst``).

Clocks, modes and resets
------------------------

==============  ========  ============================  ==============================
Clock           Period    Source                        Use
==============  ========  ============================  ==============================
``clk``         952 ps    port                          everything but the ring
``ring_clk``    5 ns      port, asynchronous to clk     ring stations
``scan_clk``    10 ns     port, asynchronous to clk     scan shift, through the muxes
==============  ========  ============================  ==============================

There are two modes, functional (``func``: ``scan_mode`` 0, ``scan_en`` 0) and
scan shift (``shift``: ``scan_mode`` 1, ``scan_en`` 1). One clock mux per
domain sits at the top's clock entry, so in shift mode the slices' ``clk`` and
``ring_clk`` pins carry ``scan_clk``. Setup is signed off at SS 0.63 V 100 C
and hold at SS and FF, with 5% on-chip variation, 30 ps of setup and 8 ps of
hold uncertainty, and a further 10% derate on the SRAMs, whose Liberty is a
typical view only.

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through a
reset synchronizer in each level. The slices take the spine's synchronized
reset, so a slice always leaves reset after the spine. Flops use the
synchronized reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset.

The scan is full scan with 8 chains in each slice and 8 in the spine, joined
at the top into 8 chains. Each top chain runs through the four slices with a
run of spine flops before, between and after them, so every slice scan pin
and both top scan ports meet a spine flop. In shift mode ``scan_clk`` runs
down both clock trees, and the ring_clk tree is about 280 ps shorter, so each
chain takes its ring_clk flops together near its end and hops once from them
into the clk flop that ends it. Scan flops are SDFHx1. Whether a chain
inverts is given for each chain in the integration notes. Clock gates are
ICGx1 with the test enable on ``scan_en``. In test mode (``scan_mode`` high)
every SRAM enable is held low, so shifting neither writes nor reads the
SRAMs.

Clock arrival by clock
~~~~~~~~~~~~~~~~~~~~~~

Each clock gets its own tree, and ``clk`` carries nearly all of the flops.
The figures below are the arrival at SS on the routed layouts of the whole
runs in ``runs/2026-12-22-whole-pair.rst``, from the extracted wires and
without the on-chip variation derates, as ``make clock-skew`` reports them
(``runs/2026-12-23-closure.rst``). The sign-off figures of 251 ps (slice) and
228 ps (top) of skew take every register of both functional clocks
together, so they hold the gap between the ``clk`` and ``ring_clk`` trees,
which are asynchronous to each other. Within ``clk`` the spread is 38 ps in
the slice and 36 ps at the top.

======================================  =========  ==========  ===========  ===========
Group (ps, SS)                          Pins       Earliest    Latest       Mean
======================================  =========  ==========  ===========  ===========
slice ``clk`` flops                     11,792     325.7       364.0        345.5
slice ``ring_clk`` flops                159        106.9       108.7        107.9
slice SRAM clock pins                   8          328.1       352.4        341.9
slice clock gate clock pins             695        149.8       301.5        281.6
slice ``scan_clk`` flops (shift)        11,951     106.9       364.0        342.3
top ``clk`` flops (spine)               13,801     530.7       566.5        552.1
top ``ring_clk`` flops (spine)          223        349.4       351.7        350.5
top clock gate clock pins               76         388.7       477.9        438.4
slice ``clk`` pins at the top           4          233.5       254.5        239.0
top ``scan_clk`` flops (shift)          14,024     364.2       588.9        571.1
======================================  =========  ==========  ===========  ===========

The SRAMs hang on the register tree, and their clock pins fall inside the
spread of the flops that drive their inputs (325.7 to 364.0 ps) and take
their outputs (333.9 to 346.6 ps). A clock gate sits ahead of its flops in
the tree, so its clock pin sees the edge 38 to 193 ps (slice) and 75 to 162
ps (top) before the flops that drive its enable, and that much comes off
the enable path's setup time. A slice's ``clk`` pin at the top plus the
slice's own mean of 345.5 ps lands at 579 to 600 ps, 27 to 48 ps after the
mean of all the spine's flops. Slice 3's pin is the late one, by 20 ps. In shift mode ``scan_clk`` also reaches the ring's flops through the
short ``ring_clk`` tree, so its spread of 257 ps (slice) and 225 ps (top) is
the gap between the two trees. The hold checks of the shift mode cover that
hop.

Floorplan
---------

.. code-block:: text

               north edge: mesh, install, demand, ring, clock and test pins
      +------------------+------------+------------------+
      | u_slice0   (R0)  |            |  u_slice1  (MY)  |
      | SRAM cols | logic|   spine    |logic | SRAM cols |
      +------------------+            +------------------+   <- channel
      | u_slice2   (R0)  |            |  u_slice3  (MY)  |
      | SRAM cols | logic+------------+logic | SRAM cols |
      |                  |   notch    |                  |
      +------------------+------------+------------------+
                     return and request pins on the notch's north edge

Each slice holds its eight SRAMs in two columns of four at its outer edge,
with their pins facing the spine. Row ``b`` is bank ``b``, with the low half in
the outer column and the high half in the inner one. The outer column's
bank mux sits in the gap between the columns, so only one 256-bit write bus
and one 256-bit read bus cross the inner column. The SRAMs block M1 to M4 and
M5 runs north-south, so these buses cross on M6, and the slice's M6 straps
leave them room.

All slice pins are on the spine-facing edge. In the south row the notch takes
the lowest eighth of the die's height, which is a little more than a quarter
of a slice, so the pin band starts at least 4 um above that depth.

The top's wires can cross a slice only north-south on M7, so all wiring
between the levels runs in the spine. The slices use M1 to M6 with their
power pins on M6, the top routes signals up to M7, and M8 and M9 carry the
power mesh.

The sizes below are measured on the routed layouts of RTL freeze (commit
``bd1bdb8``, ``runs/2026-12-21-rebudget.rst``), and they fix the outlines.

==============================  ====================================================
Item                            Measured
==============================  ====================================================
SRAMs in a slice                8 of 33.25 x 46.8 um, 12,449 um2
slice cells and taps            10,755 um2 placed, 11,522 um2 routed (68,474 cells
                                from synthesis)
slice outline                   184.41 x 200.34 um (36,944.7 um2), sized for 63%
                                after the scan swap (64.2% placed, 66% routed)
spine                           150.12 um wide, 34,033 cells from synthesis
die                             521.10 x 408.51 um with a notch of 150.12 x 51.06 um
                                (one eighth of the height), 205,209.4 um2
channel between slice rows      5.48 um
==============================  ====================================================

The slice's width follows from its area: the SRAM columns set the height
(four SRAMs and their margins, 200.34 um), and the width is the cells and
SRAMs over 63% of that height. The die is two slices and the spine wide and
two slices and the channel high.

The static drop limit of 3% per rail is shared out as 1.0% in the slice and
2.0% at the top, because the drops of the two levels add.

Port budgets between the levels
-------------------------------

One slice netlist and layout serve all four placements, so each slice port's
budget covers the worst instance. The budgets count from the target clock
arrival at the slice's ``clk`` pin, which is the mean arrival at the spine's
port registers less the slice's own insertion delay from its timing model
(DR-9). The top's clock tree is built to that target, with the slice pins on
the register tree rather than a macro tree.

The first budgets were set from the spine's wire to the worst instance's
pins, before any top layout existed. We took a launch of 60 ps (a scan
flop's clock to output at SS) for slice inputs and a setup of 45 ps for
slice outputs, plus 0.6 ps per um of buffered wire on M4 to M6 at SS, over
the Manhattan distance from the spine register to the farthest pin of the
group. The 0.6 ps per um is an estimate.

=========================================  ==========================  ========  =========  ========
Ports                                      Spine end                   Worst     Distance   Budget
=========================================  ==========================  ========  =========  ========
``ret_*`` (in)                             crossbar output, notch      north     343 um     270 ps
``req_*`` (out)                            request queues, notch       north     350 um     255 ps
``req_credit`` (in)                        request queues, notch       north     343 um     270 ps
``rel_*`` (out)                            mid-spine register          north     277 um     215 ps
``rel_credit`` (in)                        mesh port, north edge       south     344 um     270 ps
``ins_*``, ``dmd_*`` (in)                  north edge                  south     360 um     280 ps
``ins_credit``, ``dmd_rsp_*``,             north edge                  south     355 um     260 ps
``slice_ready`` (out)
``ring_in``, ``ring_out``                  the neighbouring slice      any       226 um     2,000 ps
=========================================  ==========================  ========  =========  ========

Every slice input and output is registered next to its pin, so the slice
itself needs little of the cycle at its ports. Flat timing of the first
routed top, with the four slices linked in and their parasitics read under
each instance, showed that on most ports the spine's side took 120 to 250 ps
more than these budgets, while the slice's side had that much to spare
(``runs/2026-12-21-flat-timing.rst``). We then set the budgets once more from
those figures. Each maximum became the spine's measured part of the worst
placement's path plus 20 ps, as far as the slice kept 20 ps of its own
slack, and ports whose margin was already positive kept their first
budgets. Each minimum became the flat hold margin at FF less 20 ps, which
lets the slice drop hold buffers at its inputs. These are the final budgets.

========================================  ================  ==================
Ports                                     First (ps)        Final (ps)
========================================  ================  ==================
``ret_valid``, ``ret_tag`` (in)           270 / 0           430 / 70, 485 / 50
``ret_poison``, ``ret_data`` (in)         270 / 0           435 / 70, 375 / 50
``req_valid``, ``req_tag`` (out)          255 / 0           320 / 0, 340 / 0
``req_chan``, ``req_addr`` (out)          255 / 0           255 / 0
``req_credit`` (in)                       270 / 0           440 / 20
``rel_valid``, ``rel_addr`` (out)         215 / 0           305 / 0, 235 / 0
``rel_data``, ``rel_dmd`` (out)           215 / 0           250 / 0, 240 / 0
``rel_poison`` (out)                      215 / 0           215 / 0
``rel_credit`` (in)                       270 / 0           470 / 30
``ins_valid``, ``ins_base`` (in)          280 / 0           390 / 40, 510 / 20
``ins_stride``, ``ins_length`` (in)       280 / 0           455 / 40, 490 / 20
``ins_credit``, ``slice_ready`` (out)     260 / 0           325 / 10, 310 / 10
``dmd_valid``, ``dmd_addr`` (in)          280 / 0           420 / 40, 510 / 50
``dmd_rsp_valid``, ``dmd_rsp_hit`` (out)  260 / 0           510 / 0, 525 / 20
``scan_in`` (in), ``scan_out`` (out)      280 / 0, 260 / 0  430 / 0, 380 / 0
``ring_in``, ``ring_out``                 2,000 / 0         2,000 / 0
========================================  ================  ==================

Budgets are given as maximum / minimum delay outside the slice. The return
data could not take its whole measured part (402 ps) without leaving the
slice under 63 ps of its own, so it stops at 375 ps, and the crossbar's
repeaters owe the difference. The top's scan chains pass runs of spine flops
between every two slices, so the scan budgets, like all others, cover a
spine register at the far end. The before and after tables of every port's
budget and worst flat slack are in ``runs/2026-12-21-flat-timing.rst`` and
``runs/2026-12-21-rebudget.rst``.
