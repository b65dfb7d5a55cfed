{
  "top": "baraboo",
  "files": [
    "build/r16/src/rtl/baraboo_taps_pkg.sv",
    "build/r16/src/rtl/lane_rotator.sv",
    "build/r16/src/rtl/lane_nco.sv",
    "build/r16/src/rtl/lane_replica.sv",
    "build/r16/src/rtl/lane_correlator.sv",
    "build/r16/src/rtl/lane_estimator.sv",
    "build/r16/src/rtl/lane_table.sv",
    "build/r16/src/rtl/lane_store.sv",
    "build/r16/src/rtl/lane_loader.sv",
    "build/r16/src/rtl/lane_readout.sv",
    "build/r16/src/rtl/lane_sequencer.sv",
    "build/r16/src/rtl/lane.sv",
    "build/r16/src/rtl/slot_counter.sv",
    "build/r16/src/rtl/window_bank.sv",
    "build/r16/src/rtl/bank_crossbar.sv",
    "build/r16/src/rtl/receive_queue.sv",
    "build/r16/src/rtl/residual_queue.sv",
    "build/r16/src/rtl/sample_unit.sv",
    "build/r16/src/rtl/dispatch.sv",
    "build/r16/src/rtl/estimate_merge.sv",
    "build/r16/src/rtl/apb_bridge.sv",
    "build/r16/src/rtl/register_file.sv",
    "build/r16/src/rtl/reset_control.sv",
    "build/r16/src/rtl/baraboo.sv",
    "build/r16/src/rtl/ihp/sram_512x64.sv",
    "build/r16/src/rtl/ihp/sram_256x16.sv",
    "build/r16/src/rtl/ihp/sram_256x48.sv",
    "build/r16/src/rtl/ihp/clock_gate.sv",
    "build/r16/src/rtl/ihp/clock_buffer.sv",
    "build/r16/src/rtl/ihp/synchronizer.sv",
    "build/r16/src/rtl/ihp/reset_synchronizer.sv",
    "build/r16/src/rtl/ihp/revision_cells.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baraboo_tb",
    "files": [
      "build/r16/src/tb/baraboo_tb_pkg.sv",
      "build/r16/src/tb/apb_drain_case.sv",
      "build/r16/src/tb/baraboo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_lane",
      "+test=passes_freq",
      "+test=reject",
      "+test=tail",
      "+test=backpressure",
      "+test=overlap",
      "+test=wrap",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/baraboo_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/baraboo_13/setup.tcl",
    "sdc": [
      "constraints/baraboo_125_func.sdc"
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
