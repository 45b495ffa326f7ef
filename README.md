# Carberry-RSSE

Carberry-RSSE is the sequence estimator of one port of a 10 Gb/s automotive Ethernet PHY: a soft-output
reduced-state Viterbi detector for PAM4 at 5.625 GBd, built for ASAP7 at 937.5 MHz. It takes six equalized,
echo-cancelled samples per core cycle, removes the postcursor tail, and delivers six decided symbols with 4-bit
reliabilities per cycle in line order. It returns a reliability-weighted error to the upstream echo canceller and
adapts its own tail taps by LMS. Eight hardened tiles (`rsse_tile`) each decode overlapping 128-symbol windows on
an 8-state trellis. The top (`rsse_top`) holds the window dealer, eight traceback units, the reorder stage, the
adaptation unit and the register ring node around a band of 20 SRAMs.

![Placed top: tiles in two rows around the SRAM band](doc/images/rsse_top_layout.png)

The design is **not signed off**. Both levels are placed at full size on the designed floorplan, and the bench
passes against the reference model. Clock trees, routing, GDS and the whole sign-off run are the next work.

## Targets and results

Figures name the run record in `runs/` that made them. Timing before the clock tree is at SS with 5% OCV,
32 ps of setup uncertainty, ideal clocks and parasitics estimated from placement.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 937.5 MHz (1.0667 ns) | tile WNS +8.4 ps, top WNS +16.0 ps (placed, ideal clocks) | tile_07_final_rtl, top_03_placement_timing; top repeated at commit 5520cbd |
| add-compare-select loop | no negative slack in any of the eight instances, timed flat | +8.4 ps in the tile alone, placed; flat timing not yet run | tile_07_final_rtl |
| hold | 8 ps uncertainty, SS and FF | tile +38.3 ps, top +10.9 ps (ideal clocks, SS) | tile_07_final_rtl, top_03_placement_timing |
| throughput | at least 6.0 symbols per cycle | 6.0 (`FIGURE symbols_per_cycle`, bench `+test=workload`) | `make ci` |
| clock insertion and skew | at most 595 ps and 100 ps at every flop of all nine instances | not built yet | |
| outline | twice as wide as tall | 347.76 x 173.88 um | top_03_placement_timing |
| tile utilization | starts at 58% | 58% at the floorplan, 61.6% placed | tile_07_final_rtl |
| top utilization | starts at 52% | 51.9% at the floorplan, 53.4% placed | top_03_placement_timing |
| channels between tiles | at most 12 um | 8.08 um, 10 um in the middle of the south row | top_03_placement_timing |
| static IR drop | at most 2.5% per rail (0.5% tile, 2.0% top) | tile 0.447% (VDD), placed, own estimate; top not run | tile_07_final_rtl |
| SLVT share | at most 32% of cells | tile 13.4%, top 12.0% (placed) | tile_07_final_rtl, top_03_placement_timing |
| size | about 190,000 placed cells and 20 SRAMs | 8 x 23,054 + 42,678 = 227,110 placed cells at `TAPS` = 8 | tile_07_final_rtl, top_03_placement_timing |

`TAPS` is 8, the smallest value the specification allows, because the tile's trial at 12 taps gave 32,088
placed cells (runs/tile_03_power_grid.rst). Even at 8 the design stays above the planned 190,000 cells; the
specification records the figures.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, verification plan and design review (reStructuredText) |
| `rtl/` | SystemVerilog: package, wrappers (`common/`), tile, control (adaptation, registers, ring node), top |
| `sim/` | simulation models of the SRAM and the clock gate cell |
| `model/` | bit-exact reference model in Python and the test-case generator |
| `tests/cases/` | vectors written by `model/generate.py` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level, with the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and make rules |
| `scripts/` | own checks: floorplan settings, four-state reset simulation, scan shift, layout picture |
| `signoff/` | sign-off configuration, limits and the list of open items (`signoff/pending`) |
| `runs/` | table of flow runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off judge installed on the build machine), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. No other process kit is used.

## Use

The test command is `make ci`. It runs sign-off's lock, design and bench checks at both levels, the tile through
global placement, the top through legal placement, the floorplan check at both levels and `signoff run --early`
on every level. `.ci/run` installs what is missing and calls it.

Other targets: `make tile-place`, `make tile-views`, `make top-place`, `make top-picture`, `make check-reset`
(four-state reset simulation in Icarus), `make check-scan-tile` and `make check-scan-top` (scan shift through
every chain). A stage is rebuilt when the content of its inputs changes. `build/` holds every result.

## Status

Closed: specification and interface, reference model and vectors, full RTL at full size, the self-checking bench
with eleven runs that pass on the RTL, constraints by mode, and the flow through placement at both levels with
timing inside 5% of the period.

Open, each with its figure in `signoff/pending`: clock trees, routing, GDS and every sign-off check after
placement; mutant and coverage bars; flat timing and the clock report.
