{
  "top": "age_engine",
  "files": [
    "build/confirm/src/rtl/common/age_ram.sv",
    "build/confirm/src/rtl/common/bitmap_ram.sv",
    "build/confirm/src/rtl/common/checkers/check_never.sv",
    "build/confirm/src/rtl/common/checkers/check_never_unknown.sv",
    "build/confirm/src/rtl/common/checkers/check_next.sv",
    "build/confirm/src/rtl/common/checkers/check_range.sv",
    "build/confirm/src/rtl/common/checkers/check_zero_one_hot.sv",
    "build/confirm/src/rtl/common/clock_gate.sv",
    "build/confirm/src/rtl/common/config_crossing.sv",
    "build/confirm/src/rtl/common/ring_node.sv",
    "build/confirm/src/rtl/common/snapshot_crossing.sv",
    "build/confirm/src/rtl/common/sync_cell.sv",
    "build/confirm/src/rtl/partition/age_partition.sv",
    "build/confirm/src/rtl/partition/age_unit.sv",
    "build/confirm/src/rtl/partition/bank_queue.sv",
    "build/confirm/src/rtl/partition/bitmap_return.sv",
    "build/confirm/src/rtl/partition/delete_relay.sv",
    "build/confirm/src/rtl/partition/held_store.sv",
    "build/confirm/src/rtl/partition/hit_ingress.sv",
    "build/confirm/src/rtl/partition/overflow_flags.sv",
    "build/confirm/src/rtl/partition/partition_counters.sv",
    "build/confirm/src/rtl/partition/partition_init.sv",
    "build/confirm/src/rtl/partition/partition_port_checker.sv",
    "build/confirm/src/rtl/partition/partition_registers.sv",
    "build/confirm/src/rtl/partition/sweep_control.sv",
    "build/confirm/src/rtl/top/age_engine.sv",
    "build/confirm/src/rtl/top/column_node.sv",
    "build/confirm/src/rtl/top/delete_broadcast.sv",
    "build/confirm/src/rtl/top/delete_queue.sv",
    "build/confirm/src/rtl/top/engine_counters.sv",
    "build/confirm/src/rtl/top/engine_reset.sv",
    "build/confirm/src/rtl/top/engine_ring_node.sv",
    "build/confirm/src/rtl/top/learn_fifo.sv",
    "build/confirm/src/rtl/top/learn_filter.sv",
    "build/confirm/src/rtl/top/notify_interface.sv",
    "build/confirm/src/rtl/top/reread_list.sv",
    "build/confirm/src/rtl/top/sweep_merge.sv",
    "build/confirm/src/rtl/top/sweep_sequencer.sv"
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
      "build/confirm/src/model/ref/age_ref_pkg.sv",
      "build/confirm/src/tb/age_engine_tb.sv"
    ],
    "inc": [
      "build/confirm/src/tb"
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
      "+test=hit_paths +seed=11",
      "+test=confirm +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/confirm/src/model/ref/age_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "age_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/confirm/src/flow/top/top.mk",
    "sdc": [
      "build/confirm/src/constraints/age_engine/func.sdc",
      "build/confirm/src/constraints/age_engine/shift.sdc"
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
