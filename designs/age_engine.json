{
  "top": "age_engine",
  "files": [
    "rtl/common/age_ram.sv",
    "rtl/common/bitmap_ram.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/config_crossing.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/snapshot_crossing.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/checkers/check_never.sv",
    "rtl/common/checkers/check_never_unknown.sv",
    "rtl/common/checkers/check_next.sv",
    "rtl/common/checkers/check_range.sv",
    "rtl/common/checkers/check_zero_one_hot.sv",
    "rtl/partition/age_partition.sv",
    "rtl/partition/age_unit.sv",
    "rtl/partition/bank_queue.sv",
    "rtl/partition/bitmap_return.sv",
    "rtl/partition/delete_relay.sv",
    "rtl/partition/hit_ingress.sv",
    "rtl/partition/overflow_flags.sv",
    "rtl/partition/partition_counters.sv",
    "rtl/partition/partition_init.sv",
    "rtl/partition/partition_port_checker.sv",
    "rtl/partition/partition_registers.sv",
    "rtl/partition/sweep_control.sv",
    "rtl/top/age_engine.sv",
    "rtl/top/column_node.sv",
    "rtl/top/delete_broadcast.sv",
    "rtl/top/delete_queue.sv",
    "rtl/top/engine_counters.sv",
    "rtl/top/engine_reset.sv",
    "rtl/top/engine_ring_node.sv",
    "rtl/top/learn_fifo.sv",
    "rtl/top/learn_filter.sv",
    "rtl/top/notify_interface.sv",
    "rtl/top/sweep_merge.sv",
    "rtl/top/sweep_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "age_engine_tb",
    "files": [
      "model/ref/age_ref_pkg.sv",
      "tb/age_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/age_engine_tests.svh"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=learn_sweep +seed=2",
      "+test=notify_learn +seed=3",
      "+test=sparse +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=overload +seed=5",
      "+test=backpressure +seed=6",
      "+test=main_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=both_resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=ring +seed=10",
      "+test=hit_paths +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ref/age_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "age_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/age_engine/func.sdc",
      "constraints/age_engine/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
