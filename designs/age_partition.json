{
  "top": "age_partition",
  "files": [
    "rtl/common/sync_cell.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/bitmap_ram.sv",
    "rtl/common/age_ram.sv",
    "rtl/common/config_crossing.sv",
    "rtl/common/snapshot_crossing.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/checkers/check_never.sv",
    "rtl/common/checkers/check_never_unknown.sv",
    "rtl/common/checkers/check_next.sv",
    "rtl/common/checkers/check_range.sv",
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
    "rtl/partition/sweep_control.sv"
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
      "tb/partition/partition_model_pkg.sv",
      "tb/age_partition_tb.sv"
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
      "+test=workload +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/partition/partition_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/partition.mk",
    "sdc": [
      "constraints/age_partition/func.sdc",
      "constraints/age_partition/shift.sdc"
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
