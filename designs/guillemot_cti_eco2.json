{
  "top": "guillemot_cti",
  "files": [
    "build/eco2/rtl/common/clock_gate.v",
    "build/eco2/rtl/common/reset_flag_sync.v",
    "build/eco2/rtl/common/reset_sync.v",
    "build/eco2/rtl/common/sync_2ff.v",
    "build/eco2/rtl/partition/block_lock.v",
    "build/eco2/rtl/partition/deskew_ram.v",
    "build/eco2/rtl/partition/deskew_read.v",
    "build/eco2/rtl/partition/event_crc.v",
    "build/eco2/rtl/partition/link_partition.v",
    "build/eco2/rtl/partition/link_receiver.v",
    "build/eco2/rtl/partition/partition_registers.v",
    "build/eco2/rtl/partition/prbs_checker.v",
    "build/eco2/rtl/top/ahb_slave.v",
    "build/eco2/rtl/top/align_controller.v",
    "build/eco2/rtl/top/core_registers.v",
    "build/eco2/rtl/top/crossing_counter.v",
    "build/eco2/rtl/top/event_counter.v",
    "build/eco2/rtl/top/guillemot_cti.v",
    "build/eco2/rtl/top/ring_bank.v",
    "build/eco2/rtl/top/ring_buffer.v",
    "build/eco2/rtl/top/ring_reader.v",
    "build/eco2/rtl/top/slot_control.v",
    "build/eco2/rtl/top/step_writer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "rx_clk_0",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "rx_clk_1",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "rx_clk_2",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "rx_clk_3",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guillemot_tb",
    "files": [
      "build/eco2/tb/bench_report.sv",
      "build/eco2/tb/guillemot_model.sv",
      "build/eco2/tb/link_transmitter.sv",
      "build/eco2/tb/ahb_master.sv",
      "build/eco2/tb/guillemot_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "model": "build/eco2/tb/guillemot_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "link_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/guillemot_cti_spare/config.mk",
    "sdc": [
      "constraints/guillemot_cti_spare/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
