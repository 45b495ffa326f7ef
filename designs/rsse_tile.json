{
  "top": "rsse_tile",
  "files": [
    "rtl/rsse_pkg.sv",
    "rtl/common/rsse_clock_gate.sv",
    "rtl/common/rsse_reset_sync.sv",
    "rtl/common/rsse_sram_128x64.sv",
    "rtl/common/rsse_sync.sv",
    "rtl/tile/rsse_tile.sv",
    "rtl/tile/rsse_tile_acs.sv",
    "rtl/tile/rsse_tile_best.sv",
    "rtl/tile/rsse_tile_branch.sv",
    "rtl/tile/rsse_tile_coefficients.sv",
    "rtl/tile/rsse_tile_fold.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "reset_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rsse_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/control/rsse_carry_save_tree.sv",
      "rtl/control/rsse_coefficient_broadcast.sv",
      "rtl/control/rsse_config_registers.sv",
      "rtl/control/rsse_control.sv",
      "rtl/control/rsse_error_path.sv",
      "rtl/control/rsse_handshake_core.sv",
      "rtl/control/rsse_lms_accumulator.sv",
      "rtl/control/rsse_ring_node.sv",
      "rtl/control/rsse_working_set.sv",
      "rtl/top/rsse_advance.sv",
      "rtl/top/rsse_coefficient_stage.sv",
      "rtl/top/rsse_dealer.sv",
      "rtl/top/rsse_reorder.sv",
      "rtl/top/rsse_top.sv",
      "rtl/top/rsse_traceback.sv",
      "sim/ICGx1_ASAP7_75t_R.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/rsse_core_checker.sv",
      "tb/rsse_ring_checker.sv",
      "tb/rsse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pauses",
      "+test=config",
      "+test=adapt",
      "+test=resets",
      "+test=extremes",
      "+test=broadcast",
      "+test=registers",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=2",
      "+test=both_resets +seed=3",
      "+test=core_reset +seed=4 +period_ns=5.0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsse_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
