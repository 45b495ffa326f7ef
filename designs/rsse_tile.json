{
  "top": "rsse_tile",
  "files": [
    "rtl/rsse_pkg.sv",
    "rtl/common/rsse_clock_gate.sv",
    "rtl/common/rsse_reset_sync.sv",
    "rtl/common/rsse_sram_128x64.sv",
    "rtl/common/rsse_sync.sv",
    "rtl/tile/rsse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0667, "target_ns": 1.0667}
  ],
  "reset": {"port": "reset_in", "active": "high", "sync": true},
  "bench": {
    "top": "rsse_tb",
    "instance": "dut.u_tile0",
    "files": ["rtl/control/rsse_control.sv", "rtl/top/rsse_top.sv", "sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeregfile_128x64.sv", "tb/rsse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+case=workload"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tile/tile.mk", "sdc": ["constraints/rsse_tile.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
