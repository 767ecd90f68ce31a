The project's own checks beside sign-off
========================================

Sign-off judges each level alone and never shifts the scan chains, so three
targets need checks of our own: a scan shift through every chain, no unknown
control output after a reset, and the static IR drop of the slice and the top
added together. This run brought up the three and ran each on the current
design and on a damaged input. The floorplan check and the CI gate already
hold utilization, channel width, routing layers and the SLVT share, and each
of those was also seen to fail on a damaged database.

The design read is the routed slice of 09:52 (``10_finish.v``, the same file as
the hand-off netlist ``views/src_slice.v``) and the top rebuilt at 12:24 with
the chains joined through the slices midway (commit ``669fb9a``). Simulation is
four-state from X, zero-delay on the kit's cell models with their specify
blocks off, at 4 threads and seed 1. The kit has models of its RVT cells only,
so ``scripts/cell_models.py`` writes the LVT and SLVT cells as the same text
under their own names, outside the checkout.

Scan shift
----------

``scripts/scan_chains.py`` walks each chain back from ``scan_out[i]`` through
scan flops, buffers, inverters and the slices' chains. The expected length is
the stitch logs' count, which must equal the netlist's. The parity is the
number of inversions on the path, since every ``SDFH`` flop has only ``QN``
and the repair put inverter pairs into some links. ``tb/scan_shift_tb.sv`` then
holds ``scan_mode`` and ``scan_en`` at 1, shifts 256 random bits more than the
longest chain into all eight ``scan_in`` pins on ``scan_clk``, and compares
every bit that comes out of ``scan_out`` after exactly the chain's length. The
shift SDC holds no reset, and ``scan_mode`` masks both reset synchronizers, so
the bench runs once with the resets released and once with them asserted.
``clk`` and ``ring_clk`` stay at 0 at the top.

======  ==============================  ==========================  ======  =======
Level   Chains (flops)                  Order, chain 0              Result  Time
======  ==============================  ==========================  ======  =======
slice   6 of 1,493 (inverting),         flops only                  PASS    6.4 s
        2 of 1,494 (not inverting)
top     4 of 7,724 (not inverting),     876 spine flops, slices 0,  PASS    28.9 s
        2 of 7,725 and 2 of 7,729       2, 3 and 1, 876 spine
        (inverting)                     flops
======  ==============================  ==========================  ======  =======

All 11,946 flops of the slice and all 61,804 of the top are on a chain. The
slice's stitch log gives 1,494 flops for chains 3 and 7, as the netlist does.
The top's time is 7 s of tracing and about 10 s for each of the two
simulations (1.8 GB), so four states are fast enough there too and no
two-state run was needed. ::

    every one of the 61804 scan flops is on a chain
    scan shift: all 8 chains PASS after 7985 cycles, resets released
    scan shift: all 8 chains PASS after 7985 cycles, resets asserted

``tests/cases/scan_shift/break_chain.py`` writes two copies of the slice
netlist. In ``skip.v`` the flop ``dmd_addr_q[10]`` takes its SI from the link
before ``dmd_addr_q[45]``, which drops out of chain 4. In ``tied.v`` the same
SI is tied to 0. Both fail the trace, and both fail the simulation when the
bench is given the stitched lengths::

    FAIL chain 4: the stitch log of src_slice gives its chain 4 1493 flops, the netlist 1492
    FAIL the chains hold 11945 of 11946 scan flops
    chain 4: FAIL, expected 1493 flops, inverting; 126 of 258 bits wrong from cycle 1495 (saw 0); the bits show 1492 flops, not inverting

    scan_chains FAIL: chain 4 starts at the constant 1'b0
    chain 4: FAIL, expected 1493 flops, inverting; 128 of 258 bits wrong from cycle 1492 (saw 1); no length and parity fits the bits seen

Reset with no unknown control output
------------------------------------

``tb/reset_x_tb.sv`` starts the level from X with ``clk`` at 952 ps and
``ring_clk`` at 5 ns running, every input idle (valids and credits at 0,
``ring_in`` at the idle word 0) and functional mode. Both resets are asserted
from power-up and released at about 60 ns. A ring reset alone follows at
300 ns and a ``clk`` reset alone at 550 ns. From the first release to the end
(861 ``clk`` cycles) every control output is sampled on each falling edge of
``clk`` and must be 0 or 1. The level must also be ready at the end, so that a
level held in reset can't pass.

==================================  ==================================  ===============================
Counted as control (top)            Counted as control (slice)          Checked only while valid is 1
==================================  ==================================  ===============================
``ins_ready``, ``dmd_ready``        ``slice_ready``, ``ins_credit``     ``dmd_rsp_id``, ``meshP_addr``,
``dmd_rsp_valid``, ``dmd_rsp_hit``  ``dmd_rsp_valid``, ``dmd_rsp_hit``  ``meshP_data``, ``meshP_poison``,
``meshP_valid``, ``reqC_valid``     ``req_valid``, ``rel_valid``        ``meshP_dmd``, ``reqC_addr``,
``ring_out``                        ``ring_out``                        ``reqC_tag`` and the slice's
                                                                        counterparts
==================================  ==================================  ===============================

The data outputs are the ones that the interface lets be unknown while their
valid is low. ``scan_out`` is left out, because in functional mode it shows a
flop that need not be reset.

=====================  ======  =====================
Input                  Result  Time (both levels)
=====================  ======  =====================
RTL                    PASS    2.1 s
routed netlists        PASS    7.3 s
=====================  ======  =====================

``tests/cases/reset_x/drop_reset.py`` writes a copy of the RTL whose
``answer_hit_reg`` in ``dmd_spine.v`` has no reset. The top then fails in the
two cycles between the release and the first update::

       60.928 ns: dmd_rsp_hit is x
       61.880 ns: dmd_rsp_hit is x
    FAIL dmd_rsp_hit: unknown in 2 of 861 cycles
    ERROR: tb/reset_x_tb.sv:105: reset x: 1 of 28 control outputs unknown after reset

IR drop over both levels
------------------------

Each level's limit is its share of the 3% per rail (1% in the slice, 2% at
the top), and sign-off holds each level to its own. ``scripts/ir_sum.py`` adds
the two. It reads the worst drop of each rail from the ``ir`` check of each
level's sign-off run, and from the top's run it takes the drop at the slices'
supply pins from the solver's voltage files where they are kept, else the
top's worst drop anywhere, and says which. The sum must stay within both
shares added, read from the locked limits. A missing run, section, rail or
figure fails, and so does a run whose listed inputs differ from the current
files. This matters where one level misses its share: the top's worst drop
can lie in the spine, far from the slices, and the chip still meets 3%.

On the current design it fails, because neither level has a finished run.
The slice's whole run in ``build/signoff/src_slice_full`` printed its ``ir``
check and then ended at 12:49 without a verdict and without ``report.json``,
and no top run has been made::

    ir_sum FAIL: build/signoff/src_slice_full/report.json: [Errno 2] No such file or directory
    ir_sum FAIL: build/signoff/jujube_src/report.json: [Errno 2] No such file or directory

The slice's printed result already misses its share on both rails::

    FAIL  ir           0 of 2 items passed, 2175 s
            fail drop/VDD: 1.1419 % (at most 1), 7.99 mV at hold19078 (35.667, 81.81)
            fail drop/VSS: 1.1103 % (at most 1), 7.77 mV at rebuffer14250 (35.613, 81)

The worst cells stand in the rows between the two SRAM columns, at the outer
column's halo. If these figures hold, the chip meets 3% only where the top's
drop at the slices' pins stays within 1.86% on VDD and 1.89% on VSS, which is
what the sum will judge once both runs are whole.

The hand-written cases in ``tests/cases/ir_sum`` give:

============  ======================================================  ======
Case          What it holds                                           Result
============  ======================================================  ======
within        slice 0.82%, top 1.85% in the spine and 1.40% at the    PASS
              slices' pins (VDD)
over          slice 0.97%, top 2.30% with no voltage files            FAIL
no_section    the top's run left ``ir`` out                           FAIL
one_rail      the top gives VDD alone                                 FAIL
no_value      the top's VSS has no measured value                     FAIL
stale         the top's run lists an input that has changed since     FAIL
no_file       no report at all                                        FAIL
============  ======================================================  ======

::

    FAIL VDD: 0.970% in the slice (at u_stream_buf.g_bank[3].u_high.u_ram) + 2.300% (the top's worst drop, at u_mesh_port2._1203_, since its run gives no voltage at the slices' pins) = 3.270%, at most 3%

Floorplan and gate targets on damaged databases
-----------------------------------------------

Each script in ``tests/cases/floorplan`` reads a placed database, breaks one
target, and writes the copy under ``build/checks/floorplan``. The floorplan
check read it through ``CHECK_DB`` and the gate through ``STAGE``. Each run
took under 3 s, and each gave exactly one FAIL line. On the real placed
databases both levels passed the floorplan check.

=====================================================  ===============================
Change                                                 Check and target
=====================================================  ===============================
slice, a quarter of its logic gates removed            floorplan, utilization
top, north slices moved 8 um north                     floorplan, channels
slice, a pin shape of ``slice_ready`` on M7            floorplan, routing layers
slice, half of its cells swapped to SLVT               gate (func, SS), SLVT share
=====================================================  ===============================

::

    FAIL utilization: 60.8% placed, outside 63% to 70%
    FAIL channels: channel between slice rows is 13.484000000000009 um
    FAIL routing_layers: pin slice_ready on M7, above M6
    FAIL  flow_src_slice_func_slvt_share  40269 of 74559 cells SLVT (54.0%)

Findings
--------

The SRAMs are not held off in shift. Their ``ce_in`` comes from functional
flops whose values shift past, and nothing gates it with ``scan_mode``. The
full SRAM model in ``tb/models`` flags an unknown ``ce_in`` 3,722 times in the
slice's shift (all 8 SRAMs) and 14,360 times at the top (all 32). The chains
still shift correctly, so the scan bench first used a stand-in SRAM that
returned an unknown word and checked nothing. In silicon every shift cycle
may read or write any SRAM, which costs shift power and loses the SRAMs'
contents during a scan test.

``scan_mode`` now holds every SRAM enable low (review row RUN-6), and the
scan bench runs the full SRAM model. On the slice netlist from before that
change the check fails, as it should::

    ERROR: tb/models/fakeram7_64x256.v:42: scan_shift_slice_tb.u_dut.u_stream_buf.g_bank[1].u_high.u_ram: ce_in is unknown at time 14343000
    scan shift: all 8 chains PASS after 1750 cycles, resets asserted
    make: *** [Makefile:260: scan-shift-slice] Error 1

Weaknesses of the checks
------------------------

- A shift test can't see the order of the flops on a chain, so two flops
  swapped within a chain pass. The order matters to pattern generation, which
  is outside this run.
- The expected length comes from the stitch logs, which every stitch run
  rewrites. A log newer than the routed netlist gives a false failure, and a
  log and a netlist damaged alike would agree. The count of flops on the
  chains against the flops in the netlist still catches a lost flop.
- The simulation is zero-delay. Hold and setup on the chains are left to the
  timing checks of sign-off.
- Capture (``scan_en`` at 0 in test mode) is not simulated.
- With idle inputs no valid rises, so the data-while-valid part of the reset
  check was never exercised on the design.
- No drop at the slices' pins has been read from a real top run, so that path
  of the IR sum has run only on the hand-written case.

Not run
-------

The IR sum on real figures waits for a whole slice run that writes its report
and for a top sign-off run. The reset check was not run in mid-traffic, which the main
testbench covers.
