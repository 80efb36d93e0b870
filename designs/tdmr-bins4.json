{
  "top": "tdmr",
  "files": [
    "rtl/tdmr_sync.sv",
    "rtl/tdmr_reset_sync.sv",
    "rtl/tdmr_clock_gate.sv",
    "rtl/tdmr_sram_1024x64.sv",
    "rtl/tdmr_sram_512x32.sv",
    "rtl/tdmr_adc_fifo.sv",
    "rtl/tdmr_input.sv",
    "rtl/tdmr_rrc_coefficients.sv",
    "rtl/tdmr_matched_filter.sv",
    "rtl/tdmr_timing.sv",
    "rtl/tdmr_sine_table.sv",
    "rtl/tdmr_carrier.sv",
    "rtl/tdmr_search.sv",
    "rtl/tdmr_correlator_bin.sv",
    "rtl/tdmr_correlator.sv",
    "rtl/tdmr_frame_sync.sv",
    "rtl/tdmr_acquisition.sv",
    "rtl/tdmr_symbol_buffer.sv",
    "rtl/tdmr_demux.sv",
    "rtl/tdmr_drain_address.sv",
    "rtl/tdmr_strip.sv",
    "rtl/tdmr_output_queue.sv",
    "rtl/tdmr_deinterleaver.sv",
    "rtl/tdmr_back_end.sv",
    "rtl/tdmr_bridge_hclk.sv",
    "rtl/tdmr_bridge_core.sv",
    "rtl/tdmr_registers.sv",
    "rtl/tdmr_ahb.sv",
    "rtl/tdmr.sv"
  ],
  "inc": [],
  "defines": [
    "TDMR_CORR_BINS=4"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "adc_clk",
      "period_ns": 67.93,
      "target_ns": 67.93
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
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdmr_tb",
    "files": [
      "model/tdmr_model_pkg.sv",
      "model/tdmr_drain_model.sv",
      "tb/tdmr_tb_pkg.sv",
      "tb/tdmr_tb_source.sv",
      "tb/tdmr_tb_ahb.sv",
      "tb/tdmr_tb.sv"
    ],
    "inc": [],
    "defines": [
      "TDMR_CORR_BINS=4"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain_channels",
      "+test=resets_core +verilator+rand+reset+2 +verilator+seed+11 +power_on=1",
      "+test=reset_adc +verilator+rand+reset+2 +verilator+seed+12 +power_on=2",
      "+test=low_snr",
      "+test=flywheel_overrun +verilator+rand+reset+2 +verilator+seed+13",
      "+test=search_restart",
      "+test=acquisition",
      "+test=exact_rails",
      "+test=preamble_above_96",
      "+test=adc_gap_preamble",
      "+test=adc_gap_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdmr_drain_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
