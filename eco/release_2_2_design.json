{
  "top": "ester_dft",
  "files": [
    "/var/cache/ester_dft/tb22/alt_mended/rtl/ester_dft_pkg.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/bit_sync.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/reset_sync.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/clock_gate.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/sram_bank.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/input_port.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/output_port.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/fill_controller.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/drain_controller.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/set_manager.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/core_registers.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/apb_slave.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/kernel_modular_adder.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/kernel_address_generator.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/kernel_butterfly_generator.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/kernel_slot_buffer.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/kernel_sequencer.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/crossbar.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/radix_engine.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/twiddle_tree.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/twiddle_rotator.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/lane_pair.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/twiddle_unit.sv",
    "/var/cache/ester_dft/tb22/alt_mended/rtl/ester_dft.sv"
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
      "/var/cache/ester_dft/tb22/alt_mended/tb/bench_log.sv",
      "/var/cache/ester_dft/tb22/alt_mended/tb/case_files.sv",
      "/var/cache/ester_dft/tb22/alt_mended/tb/user_record.sv",
      "/var/cache/ester_dft/tb22/alt_mended/tb/apb_bus.sv",
      "/var/cache/ester_dft/tb22/alt_mended/tb/apb_master.sv",
      "/var/cache/ester_dft/tb22/alt_mended/tb/bank_monitor.sv",
      "/var/cache/ester_dft/tb22/alt_mended/tb/ester_dft_tb.sv"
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