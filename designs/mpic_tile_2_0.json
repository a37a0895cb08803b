{
  "top": "mpic_tile",
  "files": [
    "build/r20/src/rtl/mpic_pkg.sv",
    "build/r20/src/rtl/cell_icg.sv",
    "build/r20/src/rtl/gated_reg.sv",
    "build/r20/src/rtl/mac_lane.sv",
    "build/r20/src/rtl/solve4.sv",
    "build/r20/src/rtl/phasor_gen.sv",
    "build/r20/src/rtl/resid_jac.sv",
    "build/r20/src/rtl/param_update.sv",
    "build/r20/src/rtl/tile_regs.sv",
    "build/r20/src/rtl/tile_input.sv",
    "build/r20/src/rtl/tile_decode.sv",
    "build/r20/src/rtl/mpic_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mpic_tb",
    "files": [
      "build/r20/src/rtl/cell_sync2.sv",
      "build/r20/src/rtl/rst_sync.sv",
      "build/r20/src/rtl/cfg_cdc.sv",
      "build/r20/src/rtl/apb_regs.sv",
      "build/r20/src/rtl/stall_ctrl.sv",
      "build/r20/src/rtl/prior_fifo.sv",
      "build/r20/src/rtl/prior_interp.sv",
      "build/r20/src/rtl/pix_loader.sv",
      "build/r20/src/rtl/sequencer.sv",
      "build/r20/src/rtl/collector.sv",
      "build/r20/src/rtl/mpic_top.sv",
      "build/r20/src/tb/mpic_model_pkg.sv",
      "build/r20/src/tb/mpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/nearer_return"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stall_sweep +seed=2",
      "+test=stall_random +seed=3",
      "+test=batch_gaps +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=prior_lead +seed=7",
      "+test=prior_lag +seed=8",
      "+test=calibration +seed=9",
      "+test=rows_extremes +seed=10",
      "+test=nearer_return +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r20/src/tb/mpic_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpic_tile_2_0/setup.tcl",
    "sdc": [
      "constraints/mpic_tile_2_0_func.sdc"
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
