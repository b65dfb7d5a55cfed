{
  "top": "baraboo",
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
    "rtl/sky130/sram_512x64.sv",
    "rtl/sky130/sram_256x16.sv",
    "rtl/sky130/sram_256x48.sv",
    "rtl/sky130/clock_gate.sv",
    "rtl/sky130/clock_buffer.sv",
    "rtl/sky130/synchronizer.sv",
    "rtl/sky130/reset_synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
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
      "tb/baraboo_tb_pkg.sv",
      "tb/baraboo_tb.sv"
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
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/baraboo_sky130/kit.tcl",
    "sdc": [
      "constraints/baraboo_sky130.sdc"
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
