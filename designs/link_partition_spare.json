{
  "top": "link_partition",
  "files": [
    "build/spare/rtl/common/clock_gate.v",
    "build/spare/rtl/common/reset_flag_sync.v",
    "build/spare/rtl/common/reset_sync.v",
    "build/spare/rtl/common/sync_2ff.v",
    "build/spare/rtl/partition/block_lock.v",
    "build/spare/rtl/partition/deskew_ram.v",
    "build/spare/rtl/partition/deskew_read.v",
    "build/spare/rtl/partition/event_crc.v",
    "build/spare/rtl/partition/link_partition.v",
    "build/spare/rtl/partition/link_receiver.v",
    "build/spare/rtl/partition/partition_registers.v",
    "build/spare/rtl/partition/prbs_checker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "rx_clk",
      "period_ns": 2.495,
      "target_ns": 2.495
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guillemot_tb",
    "files": [
      "build/spare/rtl/top/ahb_slave.v",
      "build/spare/rtl/top/align_controller.v",
      "build/spare/rtl/top/core_registers.v",
      "build/spare/rtl/top/crossing_counter.v",
      "build/spare/rtl/top/event_counter.v",
      "build/spare/rtl/top/guillemot_cti.v",
      "build/spare/rtl/top/ring_bank.v",
      "build/spare/rtl/top/ring_buffer.v",
      "build/spare/rtl/top/ring_reader.v",
      "build/spare/rtl/top/slot_control.v",
      "build/spare/rtl/top/step_writer.v",
      "build/spare/tb/bench_report.sv",
      "build/spare/tb/guillemot_model.sv",
      "build/spare/tb/link_transmitter.sv",
      "build/spare/tb/ahb_master.sv",
      "build/spare/tb/guillemot_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=skew +seed=3",
      "+test=errors +seed=4",
      "+test=prbs +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7",
      "+test=realign +seed=8",
      "+test=faults +seed=9",
      "+test=leaders +seed=10",
      "+test=handshake +seed=11",
      "+test=test_mode +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/spare/tb/guillemot_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/link_partition_spare/config.mk",
    "sdc": [
      "constraints/link_partition_spare/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
