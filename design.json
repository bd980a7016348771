{
  "top": "adp",
  "files": [
    "rtl/adp_clock_gate.sv",
    "rtl/adp_apb.sv",
    "rtl/adp_sync.sv",
    "rtl/adp_cfg_apb.sv",
    "rtl/adp_cfg_core.sv",
    "rtl/adp_cfg_transfer.sv",
    "rtl/adp_chain.sv",
    "rtl/adp_drain.sv",
    "rtl/adp_engine_out.sv",
    "rtl/adp_engine_seq.sv",
    "rtl/adp_fft_cmul.sv",
    "rtl/adp_twiddle_rom.sv",
    "rtl/adp_fft_stage.sv",
    "rtl/adp_regfile_32x46.sv",
    "rtl/adp_fft_stage0.sv",
    "rtl/adp_fft.sv",
    "rtl/adp_engine.sv",
    "rtl/adp_sram_256x128.sv",
    "rtl/adp_grid.sv",
    "rtl/adp_predict_mac.sv",
    "rtl/adp_predict_nlms.sv",
    "rtl/adp_predict_slots.sv",
    "rtl/adp_sram_256x256.sv",
    "rtl/adp_sram_256x32.sv",
    "rtl/adp_predict.sv",
    "rtl/adp_recon.sv",
    "rtl/adp_reset_sync.sv",
    "rtl/adp_select_power.sv",
    "rtl/adp_select_sorter.sv",
    "rtl/adp_select.sv",
    "rtl/adp_tap.sv",
    "rtl/adp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adp_tb",
    "files": [
      "tb/adp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=kbins",
      "+test=ties",
      "+test=corners",
      "+test=broken",
      "+test=overrun",
      "+test=starve",
      "+test=last"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/adp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_user_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
