{
  "top": "ester_dft",
  "files": [
    "build/release_2_2/src/rtl/ester_dft_pkg.sv",
    "build/release_2_2/src/rtl/bit_sync.sv",
    "build/release_2_2/src/rtl/reset_sync.sv",
    "build/release_2_2/src/rtl/clock_gate.sv",
    "build/release_2_2/src/rtl/sram_bank.sv",
    "build/release_2_2/src/rtl/input_port.sv",
    "build/release_2_2/src/rtl/output_port.sv",
    "build/release_2_2/src/rtl/fill_controller.sv",
    "build/release_2_2/src/rtl/drain_controller.sv",
    "build/release_2_2/src/rtl/set_manager.sv",
    "build/release_2_2/src/rtl/core_registers.sv",
    "build/release_2_2/src/rtl/apb_slave.sv",
    "build/release_2_2/src/rtl/kernel_modular_adder.sv",
    "build/release_2_2/src/rtl/kernel_address_generator.sv",
    "build/release_2_2/src/rtl/kernel_butterfly_generator.sv",
    "build/release_2_2/src/rtl/kernel_slot_buffer.sv",
    "build/release_2_2/src/rtl/kernel_sequencer.sv",
    "build/release_2_2/src/rtl/crossbar.sv",
    "build/release_2_2/src/rtl/radix_engine.sv",
    "build/release_2_2/src/rtl/twiddle_tree.sv",
    "build/release_2_2/src/rtl/twiddle_rotator.sv",
    "build/release_2_2/src/rtl/lane_pair.sv",
    "build/release_2_2/src/rtl/twiddle_unit.sv",
    "build/release_2_2/src/rtl/ester_dft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "ester_dft_tb",
    "files": [
      "build/release_2_2/src/tb/bench_log.sv",
      "build/release_2_2/src/tb/case_files.sv",
      "build/release_2_2/src/tb/user_record.sv",
      "build/release_2_2/src/tb/apb_bus.sv",
      "build/release_2_2/src/tb/apb_master.sv",
      "build/release_2_2/src/tb/bank_monitor.sv",
      "build/release_2_2/src/tb/ester_dft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=lengths",
      "+test=every_length",
      "+test=multi_user",
      "+test=backpressure",
      "+test=errors",
      "+test=late_tlast",
      "+test=core_reset",
      "+test=access_reset",
      "+test=apb_reset",
      "+test=apb_reset_sweep",
      "+test=reset_sweep",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ester_dft_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ester_dft.sdc"
    ]
  },
  "goal": {
    "figure": "transform_3240_cycles_at_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
