{
  "top": "age_partition",
  "files": [
    "build/confirm/src/rtl/common/age_ram.sv",
    "build/confirm/src/rtl/common/bitmap_ram.sv",
    "build/confirm/src/rtl/common/checkers/check_never.sv",
    "build/confirm/src/rtl/common/checkers/check_never_unknown.sv",
    "build/confirm/src/rtl/common/checkers/check_next.sv",
    "build/confirm/src/rtl/common/checkers/check_range.sv",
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
    "build/confirm/src/rtl/partition/sweep_control.sv"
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
    "top": "age_partition_tb",
    "files": [
      "build/confirm/src/tb/partition/partition_model_pkg.sv",
      "build/confirm/src/tb/age_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sweep +seed=1",
      "+test=learn_sweep +seed=2",
      "+test=reread +seed=3",
      "+test=overflow +seed=4",
      "+test=ring +seed=5",
      "+test=main_reset +seed=6 +verilator+rand+reset+2",
      "+test=ring_reset +seed=7",
      "+test=both_reset +seed=8 +verilator+rand+reset+2",
      "+test=workload +seed=9",
      "+test=confirm_hit_learn +seed=10",
      "+test=confirm_slot_free +seed=13",
      "+test=confirm_resets +seed=15 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/confirm/src/tb/partition/partition_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/confirm/src/flow/partition/partition.mk",
    "sdc": [
      "build/confirm/src/constraints/age_partition/func.sdc",
      "build/confirm/src/constraints/age_partition/shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
