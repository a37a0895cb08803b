{
  "top": "mpic_top",
  "files": [
    "build/eco/src/rtl/mpic_pkg.sv",
    "build/eco/src/rtl/cell_icg.sv",
    "build/eco/src/rtl/cell_sync2.sv",
    "build/eco/src/rtl/gated_reg.sv",
    "build/eco/src/rtl/mac_lane.sv",
    "build/eco/src/rtl/solve4.sv",
    "build/eco/src/rtl/phasor_gen.sv",
    "build/eco/src/rtl/resid_jac.sv",
    "build/eco/src/rtl/param_update.sv",
    "build/eco/src/rtl/tile_regs.sv",
    "build/eco/src/rtl/tile_input.sv",
    "build/eco/src/rtl/tile_decode.sv",
    "build/eco/src/rtl/mpic_tile.sv",
    "build/eco/src/rtl/rst_sync.sv",
    "build/eco/src/rtl/cfg_cdc.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/stall_ctrl.sv",
    "build/eco/src/rtl/prior_fifo.sv",
    "build/eco/src/rtl/prior_interp.sv",
    "build/eco/src/rtl/pix_loader.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/collector.sv",
    "build/eco/src/rtl/mpic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpic_tb",
    "files": [
      "build/eco/src/tb/mpic_model_pkg.sv",
      "build/eco/src/tb/mpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/nearer_return"
    ],
    "seconds": 40,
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
  "model": "build/eco/src/tb/mpic_model_pkg.sv",
  "macros": [
    "mpic_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpic_top/setup.tcl",
    "sdc": [
      "constraints/mpic_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "pixel_rate_mpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
