{
  "top": "zcull_tile",
  "files": [
    "rtl/zcull_pkg.sv",
    "rtl/zcull_clock_gate.sv",
    "rtl/zcull_num_add_align.sv",
    "rtl/zcull_num_add_order.sv",
    "rtl/zcull_num_add_round.sv",
    "rtl/zcull_num_add_sum.sv",
    "rtl/zcull_num_bin.sv",
    "rtl/zcull_num_csa_tree.sv",
    "rtl/zcull_num_depth.sv",
    "rtl/zcull_num_mul_pair.sv",
    "rtl/zcull_num_mul_round.sv",
    "rtl/zcull_num_mul_tree.sv",
    "rtl/zcull_num_rcp_adjust.sv",
    "rtl/zcull_num_rcp_error.sv",
    "rtl/zcull_num_rcp_refine.sv",
    "rtl/zcull_num_rcp_remainder.sv",
    "rtl/zcull_num_rcp_seed.sv",
    "rtl/zcull_num_up.sv",
    "rtl/zcull_tile.sv",
    "rtl/zcull_tile_bound.sv",
    "rtl/zcull_tile_coarse.sv",
    "rtl/zcull_tile_lane.sv",
    "rtl/zcull_tile_param.sv",
    "rtl/zcull_tile_result.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zcull_tb",
    "files": [
      "rtl/zcull.sv",
      "rtl/zcull_feeder.sv",
      "rtl/zcull_fifo_ram.sv",
      "rtl/zcull_fine_ctl.sv",
      "rtl/zcull_fine_ram.sv",
      "rtl/zcull_input.sv",
      "rtl/zcull_merger.sv",
      "rtl/zcull_output.sv",
      "rtl/zcull_pipe.sv",
      "rtl/zcull_reset_pipe.sv",
      "rtl/zcull_tri_fifo.sv",
      "rtl/zcull_trunk.sv",
      "rtl/zcull_update_dist.sv",
      "tb/zcull_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=onequad",
      "+test=reset",
      "+test=clear",
      "+test=special",
      "+test=backpressure +seed=1",
      "+test=random +seed=2",
      "+test=protocol +seed=4",
      "+test=control +seed=3",
      "+test=edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/zcull_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zcull_tile.func.sdc",
      "constraints/zcull_tile.shift.sdc"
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