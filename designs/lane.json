{
  "top": "lane",
  "files": [
    "rtl/baraboo_taps_pkg.sv",
    "rtl/lane_rotator.sv",
    "rtl/lane_nco.sv",
    "rtl/lane_replica.sv",
    "rtl/lane_correlator.sv",
    "rtl/lane_estimator.sv",
    "rtl/lane_table.sv",
    "rtl/lane_store.sv",
    "rtl/lane_loader.sv",
    "rtl/lane_readout.sv",
    "rtl/lane_sequencer.sv",
    "rtl/lane.sv",
    "rtl/ihp/sram_256x16.sv",
    "rtl/ihp/sram_256x48.sv",
    "rtl/ihp/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baraboo_tb",
    "files": [
      "rtl/slot_counter.sv",
      "rtl/window_bank.sv",
      "rtl/bank_crossbar.sv",
      "rtl/receive_queue.sv",
      "rtl/residual_queue.sv",
      "rtl/sample_unit.sv",
      "rtl/dispatch.sv",
      "rtl/estimate_merge.sv",
      "rtl/apb_bridge.sv",
      "rtl/register_file.sv",
      "rtl/reset_control.sv",
      "rtl/baraboo.sv",
      "rtl/ihp/sram_512x64.sv",
      "rtl/ihp/clock_buffer.sv",
      "rtl/ihp/synchronizer.sv",
      "rtl/ihp/reset_synchronizer.sv",
      "tb/baraboo_tb_pkg.sv",
      "tb/baraboo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/setup.tcl",
    "sdc": [
      "constraints/lane_func.sdc"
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
