# Carberry-RSSE

Carberry-RSSE is the sequence estimator of one port of a 10 Gb/s automotive Ethernet PHY: a soft-output
reduced-state Viterbi detector for PAM4 at 5.625 GBd, built for ASAP7 at 937.5 MHz. It takes six equalized,
echo-cancelled samples per core cycle, removes the postcursor tail, and delivers six decided symbols with 4-bit
reliabilities per cycle in line order. It returns a reliability-weighted error to the upstream echo canceller and
adapts its own tail taps by LMS. Eight hardened tiles (`rsse_tile`) each decode overlapping 128-symbol windows on
an 8-state trellis. The top (`rsse_top`) holds the window dealer, eight traceback units, the reorder stage, the
adaptation unit and the register ring node around a band of 20 SRAMs.

![Routed top (top run 15, final database): tiles in two rows around the SRAM band](doc/images/rsse_top_layout.png)

The design is **not signed off**. Release 1.0 is made at commit 2760e9a from the best routed database
(`runs/release_1_0.rst`). The tile is signed off: its whole sign-off run on the routed GDS reads SIGNOFF PASS
(tile run 09, and again in the release run, which rebuilt the same netlist and DEF, and at the release bars). The
same layout, rebuilt again, passes its whole sign-off run with the current constraints as well
(`runs/ring_core_reset_split.rst`, files of commit 848514b).
The best routed top is top run 15, run 14's detailed route taken through the repair, swap and final stages of
commit 0125b16. Its whole sign-off run passes setup and hold (+5.8 ps at SS, +1.7 ps at FF), the RTL comparison,
the clock checks, gate-level simulation, equivalence, parasitics, IR drop and power, and misses slew (53 pins at
SS), routing (494 markers, most over one memory), DRC (87 markers in 9 classes) and LVS (21 shorts from the same
markers). Flat timing passes. The own clock report misses skew by 0.1 ps (100.1 ps at SS). Every miss stands in
`signoff/pending` with its figure and cause.

Release 1.0: `make signoff` in a clean clone with an empty build folder rebuilt both levels to the same final
netlists as tile run 09 and top run 15. At the release bars (`signoff run signoff/NAME.toml --release`, commit
2760e9a) the tile reads SIGNOFF PASS with 28 checks passed, and the top SIGNOFF FAIL with 26 passed and routing,
DRC, LVS and slew failed. Its own checks pass except the clock report's skew (100.1 ps at SS against 100 ps). The
open items, each with its best figure and cause, are listed below and in `signoff/pending`.

Since release 1.0 the RTL and the constraints have changed, and no layout of them has been signed off yet. The
ring node now reads the core reset through one more `ring_clk` register, so that a core reset that meets a
register access can no longer leave the node's request high and stop the ring (`make check-ring-split` shows the
fault on the RTL of release 1.0). Mode `shift` now times every register at both levels, where the release's
constraints timed only those outside clock gates. The figures below are of release 1.0 unless a row says
otherwise.

## Targets and results

Figures name the run record in `runs/` that made them and the commit that landed it. Placed timing is at SS
with 5% OCV, 32 ps of setup uncertainty, ideal clocks and parasitics estimated from placement. Routed timing of
the tile is sign-off's, on extracted parasitics with propagated clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 937.5 MHz (1.0667 ns) | tile routed +3.5 ps (sign-off); top run 15 routed +5.8 ps at SS (sign-off, TNS 0), -32.6 ps after its detailed route, -11.8 ps after its repair stage and +5.8 ps after 5 threshold swaps of its swap stage; top run 14 read -20.1 ps; top run 16, whose flow changes were not landed, +10.7 ps at sign-off; top run 17 +5.8 ps (partial sign-off on a route with 4,700 markers, not fit for hand-off) | tile_09_useful_skew (eee35e8, repeated at f6596fe and 0b99816), release_1_0 (2760e9a), with the figures of top_15_leaf_clock_and_slew (flow of 0125b16, recorded at c393d10), top_14_names_and_swaps (flow of f16b622), top_16_read_side_guides (flow of 2760e9a with runs/top_16_flow.diff, recorded at 208c354), top_17_grid_and_register_steps (flow of 0da3a2e, recorded at 48cbc7f) |
| add-compare-select loop | no negative slack in any of the eight instances, timed flat, no exception | +3.6 ps in each of `u_tile0` to `u_tile7`, timed flat on the routed tile of tile run 09 and top run 15 with sign-off's parasitics (`make check-flat-timing CHECKS_STAGE=final`, PASS); flat hold +1.7 ps (func) and +9.1 ps (shift, registers outside clock gates only) at FF | release_1_0 (2760e9a), with the figures of top_15_leaf_clock_and_slew (flow of 0125b16, recorded at c393d10) |
| hold at FF | 8 ps uncertainty | tile routed +7.6 ps (sign-off); top run 15 +1.7 ps at FF (sign-off and flat timing); top run 14 read +5.4 ps; top run 16, not landed, +3.3 ps; top run 17 -0.9 ps on 2 endpoints (partial sign-off, route with 4,700 markers) | tile_09_useful_skew (eee35e8, repeated at f6596fe and 0b99816), release_1_0 (2760e9a), with the figures of top_15_leaf_clock_and_slew (flow of 0125b16, recorded at c393d10), top_16_read_side_guides (flow of 2760e9a with runs/top_16_flow.diff, recorded at 208c354), top_17_grid_and_register_steps (flow of 0da3a2e, recorded at 48cbc7f) |
| throughput | at least 6.0 symbols per cycle | 6.0 (`FIGURE symbols_per_cycle`, bench `+test=workload`) | sign-off bench check in `make ci` (bfb102c) |
| clock insertion | at most 595 ps at every flop of all nine instances | 496.0 ps at SS and 327.5 ps at FF, with derates, on the routed tile of tile run 09 and top run 15 with sign-off's parasitics (`make check-clocks CHECKS_STAGE=final`) | release_1_0 (2760e9a), with the figures of top_15_leaf_clock_and_slew (flow of 0125b16, recorded at c393d10) |
| clock skew | at most 100 ps at every flop of all nine instances | 100.1 ps at SS (a miss by 0.1 ps) and 70.7 ps at FF over all flops on the routed tile and top run 15, with derates and sign-off's parasitics, between the earliest top register (435.8 ps) and the latest flops of `u_tile1` and `u_tile5` (496.0 ps); the top's own registers 74.3 ps, each tile 62.2 ps at SS; top run 14 read 100.6 ps; top run 16, whose flow changes were not landed, read 94.1 ps at SS (PASS) with the same 60.2 ps span; top run 17 read 101.3 ps at SS, its latest flops behind one register chain's BUFx2 last step (partial sign-off, route with 4,700 markers) | release_1_0 (2760e9a), with the figures of top_15_leaf_clock_and_slew (flow of 0125b16, recorded at c393d10), top_14_names_and_swaps (flow of f16b622), top_16_read_side_guides (flow of 2760e9a with runs/top_16_flow.diff, recorded at 208c354), top_17_grid_and_register_steps (flow of 0da3a2e, recorded at 48cbc7f) |
| outline | twice as wide as tall, at most 60,469 um2 (top) and 4,844 um2 (tile) since RTL freeze | 347.76 x 173.88 um (60,468.5 um2), kept by the floorplan since the coefficient stages would derive 348.192 x 174.150 um; tile 79.38 x 61.02 um (4,843.8 um2, sign-off goal passed) | top_03_placement_timing (7a79830), top_06_unit_places (92b128d) |
| tile utilization | starts at 58% | 58% at the floorplan, 64.6% routed | tile_08_routed (661bbd1) |
| top utilization | starts at 52% | 52.3% at the floorplan, 55.2% routed (top run 15, `make check-utilization CHECKS_STAGE=final`) | release_1_0 (2760e9a), with the figures of top_15_leaf_clock_and_slew (flow of 0125b16, recorded at c393d10) |
| channels between tiles | at most 12 um | 8.08 um, 10 um in the middle of the south row | top_03_placement_timing (7a79830) |
| static IR drop | at most 2.5% per rail (0.5% tile, 2.0% top) | tile 0.097% (sign-off, tile run 09); top 0.84% worst rail, sign-off's on top run 15 from its bumps, with the memories' power an estimate; top run 14 read VDD 0.70% and VSS 0.84% | tile_08_routed (661bbd1), release_1_0 (2760e9a), with the figures of top_15_leaf_clock_and_slew (flow of 0125b16, recorded at c393d10), top_14_names_and_swaps (flow of f16b622) |
| SLVT share | at most 32% of cells | tile 20.9% routed, top 10.7% routed (top run 15, `make check-utilization CHECKS_STAGE=final`) | tile_09_useful_skew (eee35e8), release_1_0 (2760e9a), with the figures of top_15_leaf_clock_and_slew (flow of 0125b16, recorded at c393d10) |
| size | about 190,000 placed cells and 20 SRAMs | 8 x 24,177 routed tile cells + 47,664 routed top cells = 241,080 at `TAPS` = 8 (top run 15, also in the specification's size table by unit) | tile_09_useful_skew (eee35e8), release_1_0 (2760e9a), with the figures of top_15_leaf_clock_and_slew (flow of 0125b16, recorded at c393d10), top_12_band_margins (003e105) |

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
the own checks `make check-reset` (four-state reset simulation in Icarus), `check-ring-split` (the ring node across
a core reset that reaches its flops apart), `check-scan-tile` and `check-scan-top`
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

The best routed top was made with the flow of commit 0125b16. The current flow differs from it by the repair
stage's second repair of its halfway buffers' nets (commit 3d647ff), the pins, strap and leaf-step changes of
commits 0e37554 and 0da3a2e, and the sized last step of the register chains (commit 0e5342e); top run 17 used all
of these but the last, and no run has used the current flow whole. The best routed top is top run 15
(`runs/top_15_leaf_clock_and_slew.rst`), run 14's
detailed route (`runs/top_14_names_and_swaps.rst`, 559 markers, setup -32.6 ps on extracted parasitics) taken
through the repair, swap and final stages of commit 0125b16. The repair stage moves a leaf clock buffer that stands
far from its registers to their middle, buffers halfway along each net still over the slew limit after
`repair_design` and repairs those buffers' nets once more (added after run 15, whose halfway buffer on one net
drove 85 scan-enable pins), repairs hold into the tiles with 10 ps more margin, and its router ends at 504 markers. The swap
stage chooses threshold swaps on the extracted parasitics in one session and makes them in another, so that
every wire stands: 5 swaps took setup from -11.8 to +5.8 ps. The final database reads setup +5.8 ps and hold
+1.7 ps, and it is the best routed top. The hand-off set was collected from it in the scratch build (`make
handoff-collect`: 20 files, manifest PASS at commit 5f3bf54).

Most router markers gather over `u_decision_mem1_1`. Read by place on run 14's route, M6 over that memory carries
411 nets, 88% of its capacity at global route with 26 full gcell rows and no overflow reported: tile 1's write
interface arrives east of the memory while the pair's pins face west, the pair's traceback and control logic
straddles the memory, and the column-1 clock cells stand at the height of its write-data pins. The record of run
15 gives the figures and the changes that follow from them.

Top run 16 (`runs/top_16_read_side_guides.rst`, flow changes not landed) held each traceback unit's read side in
its decision pair's pin gap, let the leaf clock steps lean late and ran the repair stage 10% under the limits. M6
over `u_decision_mem1_1` fell from 88% to 78% at global route, but `u_decision_mem2_1` rose from 68% to 83% and the
routed top got worse (521 markers and 37 shorts at sign-off). Read by unit, the largest M6 load over every hot
memory is the adaptation unit in `u_control`, which takes samples from the west end and decided symbols from the
east end. Run 16 passed setup (+10.7 ps), hold (+3.3 ps) and the own clock report (skew 94.1 ps), had 13 slew pins
at SS but 14 at TT and 23 at FF, and is not the best routed top. Only the repair stage's second repair of its
halfway buffers' nets was landed from it.

Top run 17 (`runs/top_17_grid_and_register_steps.rst`, flow of commit 0da3a2e, through the final stage in a
scratch build, no sign-off run) moved the west and east pins off the grid's conflicts behind 22 of run 15's 87
DRC markers, those at the west pins (none there on run 17), moved 15 M5 strap pairs out of the SRAM halos and pin edges, and stepped registers that
the tree builder had hung on inner clock nets apart from the subtree below them (one stood 32 ps ahead of every
other top register at the tree stage). The floorplan check holds the new rules and fails on run 15's placement. The
strap moves left M6 over `u_decision_mem1_1` as it was (89% and 28 full rows at global route) and the route ended
at 737 markers, worse than run 14's 559, with a new hot spot at `u_decision_mem0_1`. The repair stage's router then
restarted twice on a scan-enable pin without an access point and ended at 4,700 markers, so run 17 is not fit for
hand-off. A partial sign-off run on that route read setup passed, hold -0.9 ps at FF on 2 endpoints, 33 slew pins
at SS, and clock slew over 60 ps at TT on 13 pins; the own clock report read skew 101.3 ps at SS. Those 13 pins are
the latest flops, behind a register chain's last step, a BUFx2 driving 13 registers. That step gave 123 registers
over 60 ps of clock slew at the tree stage; commit 0e5342e sizes it (43.2 ps at most on the same placement, in a
scratch tree stage).

Routing, DRC and LVS have now been missed by three different, well-founded routed attempts at their cause: top run
12 gave the die's north and south margins to the band's cell strips, top run 16 held the traceback units' read
side in the memory pin gaps and tried an M6 reserve over the memories, and top run 17 cleared the grid from the
memory halos and pin edges. They stay in `signoff/pending` with top run 15's figures and their cause: over an SRAM
only M6 runs east to west, and where the global route fills 13 or more gcell rows of it over an R0 memory (tile 1's
write interface arriving east of its pair, the adaptation unit's wiring along the band), the detailed router
leaves 200 to 400 markers.

The clock tree stage gives each column's tiles a driver of their own, puts the register taps in the south strip and
steps the early leaves (`runs/top_13_clock_feeds.rst`). On the routed top run 15 the skew over all flops is 100.1
ps at SS, between the earliest top register and the latest flops of two tiles, whose own spread of 62.2 ps comes
from the tile's useful skew.

Open, each with its figure and cause in `signoff/pending`: slew at 53 pins, the router's, DRC and LVS markers over
the memory, and the clock skew over the nine instances (100.1 ps at SS against 100 ps). Flat timing passes, and
the add-compare-select loop, timed flat in place on top run 15, is +3.6 ps in every tile. The own checks on the
routed levels and the sign-off run are recorded in `runs/top_15_leaf_clock_and_slew.rst`. The design is not
signed off.

Release 1.0 is recorded in `runs/release_1_0.rst` with both verdicts, every own check, the final loop-slack and
clock tables and the wall time of each stage. Its `make signoff` ran in a clean clone with an empty build folder:
started at commit 0307f73, the clone was moved forward between stages to b86276a, bf77b1e, 384efd1 and 0125b16,
and each stage ran again when its inputs' content changed. The tile stages rebuilt tile run 09's netlist and DEF
exactly, and every top stage ran at 0125b16 and reached run 15's final netlist. Its whole sign-off runs read
SIGNOFF PASS for the tile and SIGNOFF FAIL for the top (23 passed; slack failed only on the pending row that still
stood at 0125b16; routing, DRC, LVS and slew open), so `make signoff` failed, as it must while items are open. The
clone was then moved to 2760e9a, which changes no stage's input, and `signoff run --release` gave SIGNOFF PASS for
the tile (28 passed, 18 min at `-j 6`) and SIGNOFF FAIL for the top (26 passed; routing, drc, lvs and electrical
failed; 37 min at `-j 8`).

Open in release 1.0, each with its best figure and cause in `signoff/pending`:

| item | best figure | cause |
|---|---|---|
| electrical | 53 pins over the 320 ps slew limit at SS, worst 359.1 ps at `_40995_/A` (top run 15) | 36 pins on one net, where a buffer that the repair stage put halfway along a long net (a BUFx4) drives the 85 scan-enable pins of the traceback units' symbol registers; 17 on four nets that flops drive, which the repair stage did not repair |
| routing | 494 markers in 20 rule classes, 189 of them M6 shorts (top run 15); missed by three routed attempts at the cause (top runs 12, 16 and 17) | M6 over `u_decision_mem1_1` filled to 88% at global route: tile 1's write interface arrives east of the memory while the pair's pins face west, the traceback logic straddles it, and column-1 clock cells stand at its write-data rows; the adaptation unit's wiring along the band loads every hot memory |
| drc | 87 markers in 9 rule classes (top run 15); missed by the same three attempts | the same hot spot, and the west pins, whose cause (pins beside the grid's via stacks and M6 straps) the flow removes since commit 0e37554: on top run 17 sign-off's deck judged 74 markers in 9 classes, none of them at the west pins |
| lvs | 21 shorts (top run 15); missed by the same three attempts | the router's shorts over `u_decision_mem1_1` and `u_decision_mem2_1` |
| clock skew | 100.1 ps at SS against 100 ps (top run 15) | the earliest top registers (435.8 ps) against the tiles' latest flops (496.0 ps), whose own spread is the tile's useful skew |
