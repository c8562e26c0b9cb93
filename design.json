{
  "top": "mer_analyzer",
  "files": [
    "rtl/mer_pkg.sv",
    "rtl/ihp/sram_2p_1024x32.sv",
    "rtl/ihp/sram_1p_1024x64.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/apb_slave.sv",
    "rtl/register_file.sv",
    "rtl/sc_input.sv",
    "rtl/plc_detector.sv",
    "rtl/pilot_pattern.sv",
    "rtl/map_reader.sv",
    "rtl/equalizer.sv",
    "rtl/derotator.sv",
    "rtl/slicer.sv",
    "rtl/error_power.sv",
    "rtl/mer_lane.sv",
    "rtl/channel_estimator.sv",
    "rtl/table_ports.sv",
    "rtl/cpe_tracker.sv",
    "rtl/symbol_summary.sv",
    "rtl/result_stream.sv",
    "rtl/mer_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "mer_analyzer_tb",
    "files": [
      "tb/mer_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=profiles",
      "+test=plc,late_lock",
      "+test=upstream,upstream_pilots,upstream_gaps,probe_after_downstream,dense_pilots,starved_gap,starved_spacing,starved_grid",
      "+test=window8k,short_gaps,held_gap,held_cut,starved_grid6,starved_grids",
      "+test=early,cut_first,empty_sum,cut_beats,cut_gap,cut_low,phase_step",
      "+test=band,band_pilots,equal_gaps,cut_between,guard_bands,parity_phase",
      "+test=registers",
      "+test=apb",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mer_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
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
