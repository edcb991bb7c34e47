{
  "top": "fge",
  "files": [
    "rtl/fge_pkg.sv",
    "rtl/fge_cfg.sv",
    "rtl/fge_clock_gate.sv",
    "rtl/fge_config_register.sv",
    "rtl/fge_covar.sv",
    "rtl/fge_covar_lane.sv",
    "rtl/fge_dct_forward.sv",
    "rtl/fge_dct_inverse.sv",
    "rtl/fge_fdct.sv",
    "rtl/fge_hist.sv",
    "rtl/fge_idct.sv",
    "rtl/fge_in.sv",
    "rtl/fge_linebuf.sv",
    "rtl/fge_noise.sv",
    "rtl/fge_ola.sv",
    "rtl/fge_queue.sv",
    "rtl/fge_rec.sv",
    "rtl/fge_record_queue.sv",
    "rtl/fge_resid.sv",
    "rtl/fge_rf_2p.sv",
    "rtl/fge_shrink.sv",
    "rtl/fge_shrink_lane.sv",
    "rtl/fge_sram_sp.sv",
    "rtl/fge_transpose.sv",
    "rtl/fge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fge_tb",
    "files": [
      "tb/fge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=planes",
      "+test=dn_backpressure",
      "+test=rec_backpressure",
      "+test=queue_full",
      "+test=edges",
      "+test=reset",
      "+test=short_planes",
      "+test=input_pauses",
      "+test=saturation",
      "+test=record_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fge_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/fge_func.sdc",
      "flow/fge_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
