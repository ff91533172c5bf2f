{
  "top": "ashcroft_mdu",
  "files": [
    "build/eco2/rtl/mdu_clock_gate.sv",
    "build/eco2/rtl/mdu_synchronizer.sv",
    "build/eco2/rtl/mdu_reset_synchronizer.sv",
    "build/eco2/rtl/mdu_sram_256x128.sv",
    "build/eco2/rtl/mdu_sram_128x64.sv",
    "build/eco2/rtl/thermal_sensor.sv",
    "build/eco2/rtl/mdu_registers.sv",
    "build/eco2/rtl/mdu_sensor_interface.sv",
    "build/eco2/rtl/mdu_window_loader.sv",
    "build/eco2/rtl/mdu_ctu_buffer.sv",
    "build/eco2/rtl/mdu_bank_select.sv",
    "build/eco2/rtl/mdu_sad_lane.sv",
    "build/eco2/rtl/mdu_sad_array.sv",
    "build/eco2/rtl/mdu_merge_builder.sv",
    "build/eco2/rtl/mdu_decision.sv",
    "build/eco2/rtl/mdu_sequencer.sv",
    "build/eco2/rtl/ashcroft_mdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "aclk",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "sensor_clk",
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
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdu_tb",
    "files": [
      "build/eco2/tb/thermal_sensor_pkg.sv",
      "build/eco2/tb/mdu_tb_source.sv",
      "build/eco2/tb/mdu_tb_sink.sv",
      "build/eco2/tb/mdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=partial",
      "+test=pan",
      "+test=temporal",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=sensor",
      "+test=counters",
      "+test=alert"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ashcroft_mdu_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
