{
  "top": "cuesta_jta",
  "files": [
    "rtl/cuesta_bin_pkg.sv",
    "rtl/cuesta_gf_pkg.sv",
    "rtl/cuesta_ahb_slave.sv",
    "rtl/cuesta_bin_bank.sv",
    "rtl/cuesta_bin_engine.sv",
    "rtl/cuesta_burst_tracker.sv",
    "rtl/cuesta_chien_search.sv",
    "rtl/cuesta_clock_reset.sv",
    "rtl/cuesta_clock_test_mux.sv",
    "rtl/cuesta_core_clock_mux.sv",
    "rtl/cuesta_decoder.sv",
    "rtl/cuesta_jta.sv",
    "rtl/cuesta_key_solver.sv",
    "rtl/cuesta_pass_through.sv",
    "rtl/cuesta_rate_fifo.sv",
    "rtl/cuesta_reset_sync.sv",
    "rtl/cuesta_scan_out_gate.sv",
    "rtl/cuesta_sram_2p.sv",
    "rtl/cuesta_sync.sv",
    "rtl/cuesta_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fe_clk",
      "period_ns": 7.5294,
      "target_ns": 7.2727
    },
    {
      "port": "ref_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cuesta_jta_tb",
    "files": [
      "tb/cuesta_ref_pkg.sv",
      "tb/cuesta_bench_pkg.sv",
      "tb/cuesta_bin_model_pkg.sv",
      "tb/cuesta_ahb_master.sv",
      "tb/cuesta_symbol_source.sv",
      "tb/cuesta_jta_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_544",
      "+test=workload_528",
      "+test=mode_b",
      "+test=switch",
      "+test=errors",
      "+test=saturate",
      "+test=race",
      "+test=clear",
      "+test=resets",
      "+test=code_change",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cuesta_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/cuesta_jta_mode_a.sdc"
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