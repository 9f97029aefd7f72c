{
  "top": "link_partition",
  "files": [
    "build/1g2/rtl/common/clock_gate.v",
    "build/1g2/rtl/common/reset_flag_sync.v",
    "build/1g2/rtl/common/reset_sync.v",
    "build/1g2/rtl/common/sync_2ff.v",
    "build/1g2/rtl/partition/block_lock.v",
    "build/1g2/rtl/partition/deskew_ram.v",
    "build/1g2/rtl/partition/deskew_read.v",
    "build/1g2/rtl/partition/event_crc.v",
    "build/1g2/rtl/partition/link_partition.v",
    "build/1g2/rtl/partition/link_receiver.v",
    "build/1g2/rtl/partition/partition_registers.v",
    "build/1g2/rtl/partition/prbs_checker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8316,
      "target_ns": 0.8316
    },
    {
      "port": "rx_clk",
      "period_ns": 2.3287,
      "target_ns": 2.3287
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
      "build/1g2/rtl/top/ahb_slave.v",
      "build/1g2/rtl/top/align_controller.v",
      "build/1g2/rtl/top/core_registers.v",
      "build/1g2/rtl/top/crossing_counter.v",
      "build/1g2/rtl/top/event_counter.v",
      "build/1g2/rtl/top/guillemot_cti.v",
      "build/1g2/rtl/top/ring_bank.v",
      "build/1g2/rtl/top/ring_buffer.v",
      "build/1g2/rtl/top/ring_reader.v",
      "build/1g2/rtl/top/slot_control.v",
      "build/1g2/rtl/top/step_writer.v",
      "build/1g2/tb/bench_report.sv",
      "build/1g2/tb/guillemot_model.sv",
      "build/1g2/tb/link_transmitter.sv",
      "build/1g2/tb/ahb_master.sv",
      "build/1g2/tb/guillemot_tb.sv"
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
  "model": "build/1g2/tb/guillemot_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/link_partition_1g2/config.mk",
    "sdc": [
      "constraints/link_partition_1g2/func.sdc"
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
