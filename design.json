{
  "top": "gadolinite",
  "files": [
    "rtl/gad_age_epoch.sv",
    "rtl/gad_age_scrubber.sv",
    "rtl/gad_bist_collar_2p.sv",
    "rtl/gad_sram_2p_1024x32.sv",
    "rtl/gad_age_plane.sv",
    "rtl/gad_bank_merge_terms.sv",
    "rtl/gad_bank_merge.sv",
    "rtl/gad_clock_gate.sv",
    "rtl/gad_bank_queue.sv",
    "rtl/gad_bist_collar.sv",
    "rtl/gad_sram_1p_1024x64.sv",
    "rtl/gad_bank.sv",
    "rtl/gad_bist.sv",
    "rtl/gad_clock_mux.sv",
    "rtl/gad_sync.sv",
    "rtl/gad_clock_reset.sv",
    "rtl/gad_distribution.sv",
    "rtl/gad_ingress_fifo.sv",
    "rtl/gad_ingress.sv",
    "rtl/gad_pad_in.sv",
    "rtl/gad_pad_out.sv",
    "rtl/gad_pad_supply.sv",
    "rtl/gad_projection_credits.sv",
    "rtl/gad_projection_header.sv",
    "rtl/gad_projection_sites.sv",
    "rtl/gad_projection_stepper.sv",
    "rtl/gad_sram_1p_1024x32.sv",
    "rtl/gad_projection.sv",
    "rtl/gad_readout_address.sv",
    "rtl/gad_readout_divider.sv",
    "rtl/gad_readout_fifo.sv",
    "rtl/gad_readout_gather.sv",
    "rtl/gad_readout_output.sv",
    "rtl/gad_readout_stale.sv",
    "rtl/gad_readout.sv",
    "rtl/gad_registers.sv",
    "rtl/gad_spi.sv",
    "rtl/gadolinite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "vid_clk_i",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk_i",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n_i",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gadolinite_tb",
    "files": [
      "tb/gadolinite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=framing",
      "+test=clear",
      "+test=forwarding",
      "+test=bist",
      "+test=rate",
      "+test=readout_ready",
      "+test=registers",
      "+test=reset_min",
      "+test=age"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gadolinite_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gadolinite/config.mk",
    "sdc": [
      "flow/gadolinite/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
