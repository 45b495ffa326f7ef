# Carberry-RSSE

Carberry-RSSE is the sequence estimator of one port of a 10 Gb/s automotive Ethernet PHY: a soft-output
reduced-state Viterbi detector for PAM4 at 5.625 GBd, built for ASAP7 at 937.5 MHz. It takes six equalized,
echo-cancelled samples per core cycle, removes the postcursor tail, and delivers six decided symbols with 4-bit
reliabilities per cycle in line order. It returns a reliability-weighted error to the upstream echo canceller and
adapts its own tail taps by LMS. Eight hardened tiles (`rsse_tile`) each decode overlapping 128-symbol windows on
an 8-state trellis. The top (`rsse_top`) holds the window dealer, eight traceback units, the reorder stage, the
adaptation unit and the register ring node around a band of 20 SRAMs.

![Routed top (top run 05): tiles in two rows around the SRAM band](doc/images/rsse_top_layout.png)

The design is **not signed off**. The tile is signed off: its whole sign-off run on the routed GDS reads
SIGNOFF PASS (tile run 09). The top is routed to GDS (top run 05), and its whole sign-off run reads SIGNOFF FAIL:
25 groups pass, while routing and drc fail on its double-width clock trunk nets, slack on long nets (setup -292.0 ps
at SS), and electrical on slew. Every miss stands in `signoff/pending` with its figure.

## Targets and results

Figures name the run record in `runs/` that made them and the commit that landed it. Placed timing is at SS
with 5% OCV, 32 ps of setup uncertainty, ideal clocks and parasitics estimated from placement. Routed timing of
the tile is sign-off's, on extracted parasitics with propagated clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 937.5 MHz (1.0667 ns) | tile routed +3.5 ps (sign-off); top routed -292.0 ps (sign-off, 77 of 12,480 endpoints); top run 09 at global route after repair +12.1 ps, TNS 0 (global-route parasitics, not routed in detail); top run 10 with the graded layer adjustment +1.5 ps, TNS 0 at global route, detailed route not converging (58,290 markers at 70% of its fourth round); top run 11 (placer's timing-driven mode, half the M5 straps) +7.7 ps, TNS 0 at global route, detailed route stopped at 18,512 markers after its fifth round; top run 12 (north and south margins of 0.5 um) +19.8 ps, TNS 0 at global route, and -29.2 ps on extracted parasitics after its nine-round detailed route (484 markers), before the repair stage | tile_09_useful_skew (eee35e8, repeated at f6596fe), top_05_routed (aa2ad50), top_09_global_route (run at f6596fe, recorded in a58dba6), top_10_graded_adjustment (run on the flow of 88eedd5, recorded in d98be6f), top_11_placement_modes (flow and record landed in 8c4a041), top_12_band_margins (flow in 94753a1 and d284cd2, figures recorded in 422e56a, 30c8aaf and 660a8fd) |
| add-compare-select loop | no negative slack in any of the eight instances, timed flat, no exception | +3.5 ps in each of `u_tile0` to `u_tile7`, timed flat on both routed levels with sign-off parasitics (`make check-flat-timing`) | own_checks (ae6e5f9) |
| hold at FF | 8 ps uncertainty | tile routed +7.6 ps (sign-off); top routed -19.1 ps (sign-off, 60 endpoints); top run 09 at global route after repair +0.5 ps; top run 10 at global route +0.7 ps; top run 11 at global route +4.9 ps; top run 12 at global route +5.3 ps, and -1.0 ps extracted after its detailed route, before the repair stage | tile_09_useful_skew (eee35e8, repeated at f6596fe), top_05_routed (aa2ad50), top_09_global_route (run at f6596fe, recorded in a58dba6), top_10_graded_adjustment (run on the flow of 88eedd5, recorded in d98be6f), top_11_placement_modes (flow and record landed in 8c4a041), top_12_band_margins (flow in 94753a1 and d284cd2, figures recorded in 422e56a, 30c8aaf and 660a8fd) |
| throughput | at least 6.0 symbols per cycle | 6.0 (`FIGURE symbols_per_cycle`, bench `+test=workload`) | sign-off bench check in `make ci` (bfb102c) |
| clock insertion | at most 595 ps at every flop of all nine instances | 574.9 ps at SS, 382.2 ps at FF, with derates, on both routed levels (`make check-clocks`); top run 09 at global route 524.3 ps at SS (no derates, not routed in detail); top run 10 at global route, top registers 480.7 to 522.1 ps at SS (no derates); top run 11 at global route, top registers 478.2 to 534.7 ps at SS (no derates); top run 12 at global route, top registers 469.2 to 526.2 ps at SS (no derates); top run 12's tree stage with placement parasitics, derates and the tile's tree-stage database, 612.2 ps at SS over all flops (own check, not a final figure) | own_checks (ae6e5f9), top_09_global_route (run at f6596fe, recorded in a58dba6), top_10_graded_adjustment (run on the flow of 88eedd5, recorded in d98be6f), top_11_placement_modes (flow and record landed in 8c4a041), top_12_band_margins (flow in 94753a1 and d284cd2, figures recorded in 422e56a, 30c8aaf and 660a8fd) |
| clock skew | at most 100 ps at every flop of all nine instances | 128.2 ps at SS (a miss), 90.3 ps at FF, on both routed levels; the tile alone 62.2 ps with derates. With the clock nets routed alone first, top run 09's global route puts all flops of the nine instances at 459.1 to 524.3 ps at SS (65.2 ps, global-route parasitics, no derates); no routed figure of this flow exists yet; top run 12's tree stage with placement parasitics, derates and the tile's tree-stage database reads 139.4 ps at SS and 126.4 ps at FF over all flops, the top's registers alone 116.5 ps at SS (own check, not a final figure) | own_checks (ae6e5f9), top_09_global_route (run at f6596fe, recorded in a58dba6), top_12_band_margins (tree-stage clock report recorded in 30c8aaf) |
| outline | twice as wide as tall, at most 60,469 um2 (top) and 4,844 um2 (tile) since RTL freeze | 347.76 x 173.88 um (60,468.5 um2), kept by the floorplan since the coefficient stages would derive 348.192 x 174.150 um; tile 79.38 x 61.02 um (4,843.8 um2, sign-off goal passed) | top_03_placement_timing (7a79830), top_06_unit_places (92b128d) |
| tile utilization | starts at 58% | 58% at the floorplan, 64.6% routed | tile_08_routed (661bbd1) |
| top utilization | starts at 52% | 52.0% at the floorplan, 55.4% routed (`make check-utilization`) | top_05_routed (aa2ad50) |
| channels between tiles | at most 12 um | 8.08 um, 10 um in the middle of the south row | top_03_placement_timing (7a79830) |
| static IR drop | at most 2.5% per rail (0.5% tile, 2.0% top) | tile 0.097%, top 0.73% (5.13 mV), both sign-off's, with the memories' power an estimate; top run 11's tree stage with half the band's M5 straps, own check (`make top-ir`): VDD 1.871%, VSS 1.600%; top run 12's tree stage: VDD 1.857%, VSS 1.557% | tile_08_routed (661bbd1), top_05_routed (059f016), top_11_placement_modes (flow and record landed in 8c4a041), top_12_band_margins (flow in 94753a1 and d284cd2, figures recorded in 422e56a, 30c8aaf and 660a8fd) |
| SLVT share | at most 32% of cells | tile 20.9% routed, top 12.2% routed | tile_09_useful_skew (eee35e8), top_05_routed (aa2ad50) |
| size | about 190,000 placed cells and 20 SRAMs | 8 x 24,177 routed tile cells + 47,813 routed top cells = 241,229 at `TAPS` = 8 | tile_09_useful_skew (eee35e8), top_05_routed (aa2ad50) |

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
include `top-eco`, a repair round on the routed top's extracted parasitics, which has not yet finished on a routed
database),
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
hand-off views, and the tile's sign-off (SIGNOFF PASS, repeated on commit 0f60378 with the twelve-run bench, and
on commit f6596fe after the tile was rebuilt from committed files on a new machine).

RTL freeze: the RTL was frozen at commit 1ce4a11, and the outline with it. One change followed, for a reason from
the sign-off reports: commit 4b3b9bf pipelines the coefficient bus through a register stage in each tile column,
after flat timing missed the tile's input budget by 309.6 ps at `u_tile7/coef_data_q[6]`. Its review is in the
design review's table (P2 and B1 to B8). Every later RTL change needs such a reason.

Open, each with its figure in `signoff/pending`: the top's routed timing (-292.0 ps at SS on long nets of the
traceback and adaptation units) and slew, the router and DRC markers on its clock trunk nets (the flow's rule for
them is changed, and no run has used it yet),
the clock skew across the nine instances (128.2 ps at SS), and the top's flat setup and hold. The loop's slack,
timed flat in place, is +3.5 ps in every tile. The own checks are recorded in `runs/own_checks.rst`. These figures
are those of top run 05, the last routed top. The design is not signed off.

Since run 05 the top's flow holds the echo-error registers beside their pins, balances the clock to one target
with fixed tree buffers, excepts the reset bypass in its own mode, types every net of the clock network as a clock
net and routes those nets alone before the signal nets, and has a repair stage on extracted parasitics. Fences and
held places for the other units were tried and dropped, because each raised the global route's wire by half or
more (`runs/top_06_unit_places.rst`). Run 07 showed the h-tree's centre net taken round the memory row at global
route (`runs/top_07_global_route.rst`); with the clock nets routed first, run 09 reaches global route with setup
+12.1 ps and hold +0.5 ps after repair and all flops at 459.1 to 524.3 ps at SS (`runs/top_09_global_route.rst`).
It is not routed in detail: on the scratch top of run 08, the detailed router left 124,281 markers after its first
round and 96,525 at 90% of its second, and 108,844 after the first round on run 09's database, against 39,514
and 1,217 after the fifth in run 05. Run 10 read those markers by place: they crowd where the global route at
an adjustment of 0.0 filled M3 and M4 to their last track, in the east half of the cell strips, whose rows the
cells fill to 76%. The global route now holds back a share of each layer (M2 a fifth, M3 and M4 a tenth, M5 a
twentieth, M6 and M7 none), clears with setup +1.5 ps and hold +0.7 ps after repair, and the detailed router's
markers fall from 90,469 after its first round to 63,850 after its third, and then slowly (58,290 at 70% of the fourth)
(`runs/top_10_graded_adjustment.rst`). That route did not converge. Run 11 found the cause of the long nets in the
global placer: called with `-skip_io`, it had never run its timing-driven or routability-driven mode and had left
the ports out. With both modes on (the timing repair kept virtual) and the band's M5 straps every 3.456 um instead
of 1.728 um, the global route clears in 13 min with 656,369 um of wire (709,720 um in 63 min before), setup +7.7 ps
and hold +4.9 ps after repair, and the detailed router leaves 60,524 markers after its first round, 33,378 after
its second and 31,499 after its third (90,469, 65,400 and 63,850 in run 10) (`runs/top_11_placement_modes.rst`).
Like run 10's, the route slowed after its second round, at half the count, and it stood at 18,512 after its fifth
when it was stopped. Run 12 found the markers crowded in the band's cell strips, which carry all its east-west
wiring beside the SRAM row, and gave the die's north and south margins (2.0 um, with nothing of the top in them)
to those strips: 8.6 um strips instead of 7.1 um, and 9,596 um2 of rows instead of 8,470. The global route then
needs 558,686 um in 3 min, setup is +15.4 ps before its repair and +19.8 ps after it, with hold +5.3 ps, and the
detailed router leaves 36,554 markers after its first round, 1,922 after its fourth and 484 after its ninth, then
a few fewer in each round of 15 to 20 min. The top's route and its repair now stop after nine rounds, and run 12's
route was started again that way. It ended at 484 markers, at the pin edges of three decision memories, with setup
-29.2 ps and hold -1.0 ps on extracted parasitics; the repair stage, which now also routes the markers' nets again,
had not finished when this status was written (`runs/top_12_band_margins.rst`). No finished top of the current
flow exists yet, so the figures of top run 05 stand in `signoff/pending` and in the table above.
