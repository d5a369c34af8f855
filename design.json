{
  "top": "tmcc_top",
  "files": [
    "build/eco/rtl/ahb_regfile.sv",
    "build/eco/rtl/ahb_reset_crossing.sv",
    "build/eco/rtl/bch_berlekamp.sv",
    "build/eco/rtl/bch_chien.sv",
    "build/eco/rtl/bch_decoder.sv",
    "build/eco/rtl/bch_gf_multiply.sv",
    "build/eco/rtl/bch_readout.sv",
    "build/eco/rtl/bch_stream.sv",
    "build/eco/rtl/bch_syndrome.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/config_crossing.sv",
    "build/eco/rtl/config_register.sv",
    "build/eco/rtl/derotator.sv",
    "build/eco/rtl/derotator_sine_table.sv",
    "build/eco/rtl/frame_sync.sv",
    "build/eco/rtl/frame_sync_correlator.sv",
    "build/eco/rtl/ldpc_address_generator.sv",
    "build/eco/rtl/ldpc_check_state.sv",
    "build/eco/rtl/ldpc_decoder.sv",
    "build/eco/rtl/ldpc_hazard.sv",
    "build/eco/rtl/ldpc_lane.sv",
    "build/eco/rtl/ldpc_schedule_rom.sv",
    "build/eco/rtl/ldpc_shifter.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sram_2048x64.sv",
    "build/eco/rtl/sram_512x64.sv",
    "build/eco/rtl/status_crossing.sv",
    "build/eco/rtl/symbol_buffer.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/tmcc_output.sv",
    "build/eco/rtl/tmcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmcc_tb",
    "files": [
      "tb/tmcc_port_checks.sv",
      "tb/tmcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=noisy +seed=2",
      "+test=bch_core_reset +seed=3",
      "+test=no_converge_hypotheses +seed=4",
      "+test=workload +seed=6",
      "+test=config +seed=7",
      "+test=operation +seed=8",
      "+test=slot_change +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmcc_model.c",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
