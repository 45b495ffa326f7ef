# Carberry-RSSE

Carberry-RSSE is the sequence estimator of one port of a 10 Gb/s automotive Ethernet PHY: a soft-output
reduced-state Viterbi detector for PAM4 at 5.625 GBd, built for ASAP7 at 937.5 MHz. It takes six equalized,
echo-cancelled samples per core cycle, removes the postcursor tail, and delivers six decided symbols with 4-bit
reliabilities per cycle in line order. It returns a reliability-weighted error to the upstream echo canceller and
adapts its own tail taps by LMS. Eight hardened tiles (`rsse_tile`) each decode overlapping 128-symbol windows on
an 8-state trellis. The top (`rsse_top`) holds the window dealer, eight traceback units, the reorder stage, the
adaptation unit and the register ring node around a band of 20 SRAMs.

![Routed top (top run 14, after its repair stage): tiles in two rows around the SRAM band](doc/images/rsse_top_layout.png)

The design is **not signed off**. The tile is signed off: its whole sign-off run on the routed GDS reads
SIGNOFF PASS (tile run 09). The best routed top is top run 14. Its whole sign-off run passes the RTL comparison,
the clock checks, gate-level simulation, equivalence, parasitics, IR drop and power, and misses setup (-20.1 ps at
SS on 7 endpoints of the echo-error path), slew (27 pins at SS), routing (486 markers, 405 of them over one
memory's pin edge), DRC (74 markers in 9 classes) and LVS (19 shorts from the same markers). The own clock report
misses skew by 0.6 ps (100.6 ps at SS). Every miss stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures name the run record in `runs/` that made them and the commit that landed it. Placed timing is at SS
with 5% OCV, 32 ps of setup uncertainty, ideal clocks and parasitics estimated from placement. Routed timing of
the tile is sign-off's, on extracted parasitics with propagated clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 937.5 MHz (1.0667 ns) | tile routed +3.5 ps (sign-off); top run 14 routed -20.1 ps at SS on 7 endpoints (sign-off, echo-error path), -32.6 ps after its detailed route; 11 threshold swaps on that database read +6.6 ps in a scratch trial, not yet in the flow; top run 12 read -139.3 ps after its repair stage | tile_09_useful_skew (eee35e8, repeated at f6596fe and 0b99816), top_14_names_and_swaps (flow of f16b622, final database and sign-off run at b86276a), top_12_band_margins (003e105) |
| add-compare-select loop | no negative slack in any of the eight instances, timed flat, no exception | +3.6 ps in each of `u_tile0` to `u_tile7`, timed flat on the routed tile of tile run 09 and top run 14 with sign-off's parasitics (`make check-flat-timing CHECKS_STAGE=final`); flat setup elsewhere -20.1 ps at the top's echo-error register, flat hold +5.4 ps (func) and +6.9 ps (shift) at FF | top_14_names_and_swaps (flow of f16b622, final database and sign-off run at b86276a) |
| hold at FF | 8 ps uncertainty | tile routed +7.6 ps (sign-off); top run 14 met at sign-off, +5.4 ps in the final report and in flat timing; top run 12 flat -1.8 ps into `u_tile7` | tile_09_useful_skew (eee35e8, repeated at f6596fe and 0b99816), top_14_names_and_swaps (flow of f16b622, final database and sign-off run at b86276a), top_12_band_margins (003e105) |
| throughput | at least 6.0 symbols per cycle | 6.0 (`FIGURE symbols_per_cycle`, bench `+test=workload`) | sign-off bench check in `make ci` (bfb102c) |
| clock insertion | at most 595 ps at every flop of all nine instances | 496.5 ps at SS and 327.4 ps at FF, with derates, on the routed tile of tile run 09 and top run 14 with sign-off's parasitics (`make check-clocks CHECKS_STAGE=final`) | top_14_names_and_swaps (flow of f16b622, final database and sign-off run at b86276a) |
| clock skew | at most 100 ps at every flop of all nine instances | 100.6 ps at SS (a miss by 0.6 ps) and 70.7 ps at FF over all flops on the routed tile and top run 14, with derates and sign-off's parasitics; the latest flops are the 15 registers (14 of `u_coefficient_stage1`) behind the repair stage's clock slew buffer; each tile 62.2 ps at SS; top run 12 read 110.3 ps | top_14_names_and_swaps (flow of f16b622, final database and sign-off run at b86276a), top_12_band_margins (7ae07e0) |
| outline | twice as wide as tall, at most 60,469 um2 (top) and 4,844 um2 (tile) since RTL freeze | 347.76 x 173.88 um (60,468.5 um2), kept by the floorplan since the coefficient stages would derive 348.192 x 174.150 um; tile 79.38 x 61.02 um (4,843.8 um2, sign-off goal passed) | top_03_placement_timing (7a79830), top_06_unit_places (92b128d) |
| tile utilization | starts at 58% | 58% at the floorplan, 64.6% routed | tile_08_routed (661bbd1) |
| top utilization | starts at 52% | 52.3% at the floorplan, 55.2% routed (top run 14, `make check-utilization CHECKS_STAGE=final`) | top_14_names_and_swaps (flow of f16b622, final database and sign-off run at b86276a) |
| channels between tiles | at most 12 um | 8.08 um, 10 um in the middle of the south row | top_03_placement_timing (7a79830) |
| static IR drop | at most 2.5% per rail (0.5% tile, 2.0% top) | tile 0.097% (sign-off, tile run 09); top VDD 0.70% and VSS 0.84%, sign-off's on top run 14 from its bumps, with the memories' power an estimate | tile_08_routed (661bbd1), top_14_names_and_swaps (flow of f16b622, final database and sign-off run at b86276a) |
| SLVT share | at most 32% of cells | tile 20.9% routed, top 10.8% routed (top run 14, `make check-utilization CHECKS_STAGE=final`) | tile_09_useful_skew (eee35e8), top_14_names_and_swaps (flow of f16b622, final database and sign-off run at b86276a) |
| size | about 190,000 placed cells and 20 SRAMs | 8 x 24,177 routed tile cells + 47,661 routed top cells = 241,077 at `TAPS` = 8 (top run 14; the specification's size table by unit is from top run 12, 47,765 cells) | tile_09_useful_skew (eee35e8), top_14_names_and_swaps (flow of f16b622, final database and sign-off run at b86276a), top_12_band_margins (003e105) |

`TAPS` is 8, the smallest value the specification allows, because the tile's trial at 12 taps gave 32,088
placed cells (tile run 03 in `runs/`). Even at 8 the design stays above the planned 190,000 cells, and the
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
| `scripts/` | own checks: floorplan settings, four-state reset simulation, scan shift; layout picture and route map |
| `signoff/` | sign-off configuration, limits and the list of open items (`signoff/pending`) |
| `runs/` | table of flow runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off judge installed on the build machine), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. No other process kit is used.

## Use

The test command is `make ci`. It runs sign-off's lock, design and bench checks at both levels, with coverage and
mutants at the top, the tile through global placement, the top through legal placement, the floorplan check at
both levels and `signoff run --early` on every level. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, runs the whole sign-off at each level
and the project's own checks on the final netlists and parasitics, and fails at the end if any of them failed. It
takes hours. Other targets: the stages `make tile-place` to `tile-final` and `top-place` to `top-gds` (the top's
include `top-eco`, a repair round on the routed top's extracted parasitics, and `top-swap`, threshold swaps chosen
on the repaired route's parasitics in one session and made on its database in another, so that every wire stands),
`make tile-views` and `top-views` (LEF, Liberty at SS, TT and FF in a session each, SDC), `make top-picture`, and
the own checks `make check-reset` (four-state reset simulation in Icarus), `check-scan-tile` and `check-scan-top`
(scan shift through every chain), `check-flat-timing`, `check-clocks` and `check-utilization`. A stage is rebuilt
when the content of its inputs changes. `build/` holds every result.

`make handoff` builds both levels to GDS and views through `tile-final`, `tile-views`, `top-gds` and `top-views`
and then collects the hand-off files. `make handoff-collect` (or `HANDOFF_BUILD=0`) collects the build as it
stands and starts no stage. `build/handoff/rsse_tile/` and `build/handoff/rsse_top/` each hold the layout
(`NAME.gds`, the top's with the tile's and the kit's cells merged and the memories as empty cells), the abstract
view (`NAME.lef`), the timing models at SS, TT and FF (`NAME_ss.lib`, `NAME_tt.lib`, `NAME_ff.lib`), the routed
netlist (`NAME.v`), its extracted parasitics (`NAME.spef`) and one constraint file for each mode of
`constraints/`, written with the mode fixed (`NAME_func.sdc`, `NAME_shift.sdc` and `NAME_flow.sdc`, the
implementation flow's own mode with free test controls). Times are in ps and loads in fF.
`build/handoff/manifest.txt` lists each file with its size and SHA-256 and the commit, with the paths in which the
work tree differs from it, and the collection fails on a missing or empty file. The integration notes describe
their use.

## Status

Closed: specification and interface, reference model and vectors, full RTL at full size, the self-checking bench
with twelve runs that pass on the RTL (mutants 26 of 30 and 18 of 20, coverage 99.7% of lines and 99.15% of
branches, from the sign-off run on commit 4b3b9bf), constraints by mode, the flow at both levels to GDS with
hand-off views, and the tile's sign-off (SIGNOFF PASS, repeated on commit 0f60378 with the twelve-run bench, on
commit f6596fe after the tile was rebuilt from committed files on a new machine, and on commit 0b99816, 27 checks
passed).

RTL freeze: the RTL was frozen at commit 1ce4a11, and the outline with it. One change followed, for a reason from
the sign-off reports: commit 4b3b9bf pipelines the coefficient bus through a register stage in each tile column,
after flat timing missed the tile's input budget by 309.6 ps at `u_tile7/coef_data_q[6]`. Its review is in the
design review's table (P2 and B1 to B8). Every later RTL change needs such a reason.

The top is routed to GDS with the current flow: top run 14 (`runs/top_14_names_and_swaps.rst`), the first from
the netlist whose flops keep their array elements' names, so that the RTL comparison passes. Its detailed route
ends after nine rounds at 559 markers with setup -32.6 ps on extracted parasitics. The repair stage takes setup
first by threshold swaps, gives slow register clocks a buffer, repairs hold into the tiles with 10 ps more
margin, and its router ends at 494 markers. Its final database reads setup -20.1 ps and hold +5.4 ps, and it is
the best routed top; the hand-off views and set come from it. A stage that swaps flavours on the repaired route
left the swapped cells' nets without wires, so it stands outside the chain; applied in a session of its own, the
same 11 swaps keep every wire and read +6.6 ps (scratch trial). Of the route's markers, 405 of sign-off's 486
gather over `u_decision_mem1_1` next to its pin edge, where two column-1 clock roots sit in the pair gap.

The clock tree stage gives each column's tiles a driver of their own, puts the register taps in the south strip and
steps the early leaves (`runs/top_13_clock_feeds.rst`). On the routed top run 14 the skew over all flops is 100.6
ps at SS, against 110.3 ps on run 12, and the latest flops are those behind the repair stage's clock slew buffer.

Open, each with its figure and cause in `signoff/pending`: the top's setup, slew at 27 pins, the router's, DRC
and LVS markers at the memory's pin edge, the clock skew over the nine instances (100.6 ps at SS against 100 ps)
and flat setup (-20.1 ps). Flat hold is met, and the add-compare-select loop, timed flat in place on top run 14,
is +3.6 ps in every tile. The own checks on the routed levels and the sign-off run are recorded in
`runs/top_14_names_and_swaps.rst`. The design is not signed off.

Release 1.0 has not been made. Its run starts from an empty build folder and rebuilds both levels; with the tile
(2 to 3.5 hours on this machine), the top's stages to its detailed route (about 2.5 hours), its repair stage
(about 1.5 hours) and both sign-off runs, it takes longer than one working session here. A `make signoff` in a
clean clone with an empty build folder was started at commit 0307f73 and moved to b86276a before its top stages,
whose flow files at the two commits differ only in the top's repair and final stages. At the last record here it
was in the tile's detailed route. Since each stage is redone only when its inputs' content changes, it can be
resumed at the same commit.
