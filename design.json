{
  "top": "ester_dft",
  "files": [
    "rtl/ester_dft_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/input_port.sv",
    "rtl/output_port.sv",
    "rtl/fill_controller.sv",
    "rtl/drain_controller.sv",
    "rtl/set_manager.sv",
    "rtl/core_registers.sv",
    "rtl/apb_slave.sv",
    "rtl/kernel_modular_adder.sv",
    "rtl/kernel_address_generator.sv",
    "rtl/kernel_butterfly_generator.sv",
    "rtl/kernel_slot_buffer.sv",
    "rtl/kernel_sequencer.sv",
    "rtl/crossbar.sv",
    "rtl/radix_engine.sv",
    "rtl/twiddle_tree.sv",
    "rtl/twiddle_rotator.sv",
    "rtl/lane_pair.sv",
    "rtl/twiddle_unit.sv",
    "rtl/ester_dft.sv"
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
      "tb/bench_log.sv",
      "tb/case_files.sv",
      "tb/user_record.sv",
      "tb/apb_bus.sv",
      "tb/apb_master.sv",
      "tb/bank_monitor.sv",
      "tb/ester_dft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=lengths",
      "+test=multi_user",
      "+test=backpressure",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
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
