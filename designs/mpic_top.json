{
  "top": "mpic_top",
  "files": [
    "rtl/mpic_pkg.sv",
    "rtl/cell_icg.sv",
    "rtl/cell_sync2.sv",
    "rtl/gated_reg.sv",
    "rtl/mac_lane.sv",
    "rtl/solve4.sv",
    "rtl/phasor_gen.sv",
    "rtl/resid_jac.sv",
    "rtl/param_update.sv",
    "rtl/tile_regs.sv",
    "rtl/tile_input.sv",
    "rtl/tile_decode.sv",
    "rtl/mpic_tile.sv",
    "rtl/rst_sync.sv",
    "rtl/cfg_cdc.sv",
    "rtl/apb_regs.sv",
    "rtl/stall_ctrl.sv",
    "rtl/prior_fifo.sv",
    "rtl/prior_interp.sv",
    "rtl/pix_loader.sv",
    "rtl/sequencer.sv",
    "rtl/collector.sv",
    "rtl/mpic_top.sv"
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
      "tb/mpic_model_pkg.sv",
      "tb/mpic_tb.sv"
    ],
    "inc": [],
    "data": [],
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
      "+test=rows_extremes +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mpic_model_pkg.sv",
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
