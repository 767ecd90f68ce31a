{
  "top": "src_slice",
  "files": [
    "rtl/cell_clock_gate.v",
    "rtl/cell_reset_sync.v",
    "rtl/cell_sync.v",
    "rtl/cw_bypass.v",
    "rtl/desc_table.v",
    "rtl/dmd_match.v",
    "rtl/line_pool.v",
    "rtl/lowest_one.v",
    "rtl/release_arb.v",
    "rtl/req_gen.v",
    "rtl/ring_station.v",
    "rtl/round_robin.v",
    "rtl/slice_status.v",
    "rtl/sram_64x256.v",
    "rtl/src_slice.v",
    "rtl/stream_buf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jujube_src_tb",
    "files": [
      "rtl/cell_clock_mux.v",
      "rtl/dmd_spine.v",
      "rtl/ins_spine.v",
      "rtl/jujube_src.v",
      "rtl/mesh_port.v",
      "rtl/req_arb.v",
      "rtl/ret_xbar.v",
      "rtl/ring_head.v",
      "tb/src_model.sv",
      "tb/channel_scheduler.sv",
      "tb/mesh_stop.sv",
      "tb/prefetch_trainer.sv",
      "tb/home_agent.sv",
      "tb/ring_master.sv",
      "tb/jujube_src_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lookups +seed=2",
      "+test=credits +seed=3",
      "+test=poison +seed=4",
      "+test=strides +seed=5",
      "+test=ring +seed=6",
      "+test=resets +seed=7",
      "+test=collision +seed=8",
      "+test=random +seed=9",
      "+test=queue +seed=10",
      "+test=pool +seed=11"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/src_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/src_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
