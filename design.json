{
  "top": "cressida_rce",
  "files": [
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_sram_256x128.sv",
    "rtl/rce_sram_256x32.sv",
    "rtl/rce_lock_table.sv",
    "rtl/rce_write_buffer.sv",
    "rtl/rce_commit.sv",
    "rtl/rce_replay_store.sv",
    "rtl/rce_front.sv",
    "rtl/rce_repack.sv",
    "rtl/rce_frame_alloc.sv",
    "rtl/rce_cmd_arbiter.sv",
    "rtl/rce_write_path.sv",
    "rtl/rce_read_path.sv",
    "rtl/rce_ring_node.sv",
    "rtl/rce_regs.sv",
    "rtl/cressida_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cressida_rce_tb",
    "files": [
      "tb/rce_reference_pkg.sv",
      "tb/rce_bench_pins.sv",
      "tb/rce_host_model.sv",
      "tb/rce_fabric_model.sv",
      "tb/rce_ring_master.sv",
      "tb/rce_stall_monitor.sv",
      "tb/rce_test_runner.sv",
      "tb/cressida_rce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=20",
      "+test=directed",
      "+test=miss",
      "+test=relocate +seed=10",
      "+test=pool +seed=14",
      "+test=ordering +seed=16",
      "+test=reset_core +seed=5",
      "+test=reset_ring +seed=3",
      "+test=errors",
      "+test=stalls +seed=20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rce_reference_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
