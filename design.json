{
  "top": "epd_decoder",
  "files": [
    "rtl/epd_pkg.sv",
    "rtl/epd_assign.sv",
    "rtl/epd_bank.sv",
    "rtl/epd_clock_gate.sv",
    "rtl/epd_clock_mux.sv",
    "rtl/epd_clocks.sv",
    "rtl/epd_control_ram.sv",
    "rtl/epd_crossbar.sv",
    "rtl/epd_decoder.sv",
    "rtl/epd_dual_ram.sv",
    "rtl/epd_frame_ram.sv",
    "rtl/epd_ingest.sv",
    "rtl/epd_lane.sv",
    "rtl/epd_pass.sv",
    "rtl/epd_pointer_table.sv",
    "rtl/epd_pulse_table.sv",
    "rtl/epd_readout.sv",
    "rtl/epd_reset_sync.sv",
    "rtl/epd_result_fifo.sv",
    "rtl/epd_sequencer.sv",
    "rtl/epd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epd_decoder_tb",
    "files": [
      "tb/epd_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random",
      "+test=forward",
      "+test=overflow",
      "+test=backpressure",
      "+test=config",
      "+test=claim",
      "+test=reset_smp",
      "+test=reset_link",
      "+test=reset_both",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_at_64_pulses",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
