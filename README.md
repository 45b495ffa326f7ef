# Carberry-RSSE

Carberry-RSSE is the sequence estimator of one port of a 10 Gb/s automotive Ethernet PHY: a soft-output
reduced-state Viterbi detector for PAM4 at 5.625 GBd, built for ASAP7 at 937.5 MHz. It takes six equalized,
echo-cancelled samples per core cycle, removes the postcursor tail, and delivers six decided symbols with 4-bit
reliabilities per cycle in line order. It returns a reliability-weighted error to the upstream echo canceller and
adapts its own tail taps by LMS. Eight hardened tiles (`rsse_tile`) each decode overlapping 128-symbol windows on
an 8-state trellis. The top (`rsse_top`) holds the window dealer, eight traceback units, the reorder stage, the
adaptation unit and the register ring node around a band of 20 SRAMs.

![Routed top (top run 25, final database): tiles in two rows around the SRAM band](doc/images/rsse_top_layout.png)

The design is **not signed off**. The current RTL and constraints are laid out as top run 25
(`runs/top_25_pad_clearance.rst`, flow of commit fa98be2) on the tile of tile run 09, rebuilt with the
current constraints (`runs/ring_core_reset_split.rst`). Since release 1.0 the ring node reads the core reset
through one more `ring_clk` register, so that a core reset that meets a register access can no longer leave the
node's request high and stop the ring (`make check-ring-split` shows the fault on the RTL of release 1.0), and mode
`shift` times every register at both levels, where the release's constraints timed only those outside clock gates.

The tile is signed off: its whole sign-off run on the routed GDS reads SIGNOFF PASS with the current constraints
(27 checks passed in its latest run, made beside top run 25's). Top run 25's whole sign-off run reads SIGNOFF OPEN
with 26 checks passed: routing (198 markers, all but two over `u_decision_mem1_1`), DRC (17 markers in 6 classes,
there too) and LVS (9 shorts from the same markers) are open. It passes setup and hold in both modes (+18.5 ps at
SS and +3.4 ps at FF in mode `func`), slew and the other electrical checks at every corner, the clock checks, the RTL comparison, gate-level simulation,
equivalence, mutants, crossings, parasitics, IR drop and power (140.8 mW at TT on the sustained workload, the
tiles' share included). Every open item stands in `signoff/pending` with its figure and cause. Flat timing passes,
the own clock report passes (skew 93.4 ps at SS), and `make check-metal-gaps` reads no M1 to M3 gap under 18 nm in
either level's stream.

Top run 25 comes from top run 18's route through the flow's repair stage and four later stages. The short repair
(commit 160f88c, top run 21, `runs/top_21_detour_guides.rst`) gives each net that the repair stage's router laid
far round its pins its pins' box as guides, since the incremental global router routes again only nets whose pins
moved, and its router runs four rounds more: top run 20's slew and setup regressions went, and the LVS shorts fell
from 26 to 9. The slew repair (commits 8d2566a and a6a212c) lays again the nets still laid round, makes the weak
drivers of the rest stronger and gives a driver with no stronger cell a buffer beside it, and the swap stage swaps
to SLVT the clock buffer of a tile pair that arrives more than 5 ps after the others, which took the clock report
from 101.3 ps (top run 21) to 94.8 ps (top run 22). The pad clearance (commit fa98be2, top run 25) takes signal
wires off the M3 tracks that pass the grid's via pads closer than 18 nm; top run 23's final stream held one such
gap of 15 nm at (235.361, 67.230) um.

Release 1.0 is made at commit 2760e9a from top run 15, with the RTL and constraints before these changes
(`runs/release_1_0.rst`). `make signoff` in a clean clone rebuilt both levels to the same final netlists as tile
run 09 and top run 15. At the release bars the tile read SIGNOFF PASS with 28 checks passed, and the top SIGNOFF
FAIL with 26 passed and routing (494 markers), DRC (87), LVS (21 shorts) and slew (53 pins) failed; its clock
report missed skew by 0.1 ps.

## Targets and results

Figures name the run record in `runs/` that made them and the commit that landed it. Placed timing is at SS
with 5% OCV, 32 ps of setup uncertainty, ideal clocks and parasitics estimated from placement. Routed timing of
the tile is sign-off's, on extracted parasitics with propagated clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 937.5 MHz (1.0667 ns) | tile routed +3.5 ps (sign-off); top run 25 routed +18.5 ps at SS (sign-off, TNS 0), +18.2 ps in its final report; top run 23 read +16.9 ps, top run 18 +17.6 ps and top run 15 (release 1.0) +5.8 ps | ring_core_reset_split (848514b), top_25_pad_clearance (flow of fa98be2, recorded at 65d23dd), top_23_drive_buffers (flow of a6a212c, recorded at 0ffaea3), top_18_core_reset_mend (flow of 926b5b2, recorded at d52c1ee), release_1_0 (2760e9a) |
| add-compare-select loop | no negative slack in any of the eight instances, timed flat, no exception | +3.5 ps in `u_tile1` and `u_tile5` and +3.6 ps in the other six, timed flat on the routed tile and top run 25 with sign-off's parasitics (`make check-flat-timing CHECKS_STAGE=final`, PASS); flat hold +3.4 ps at FF and +13.7 ps at SS in both modes, with every register clocked in mode `shift` | top_25_pad_clearance (flow of fa98be2, recorded at 65d23dd) |
| hold at FF | 8 ps uncertainty | tile routed +7.6 ps (sign-off); top run 25 +3.4 ps at FF (sign-off and flat timing), +6.8 ps at SS (sign-off); top run 18 read +3.8 ps and top run 15 (release 1.0) +1.7 ps | ring_core_reset_split (848514b), top_25_pad_clearance (flow of fa98be2, recorded at 65d23dd), top_18_core_reset_mend (flow of 926b5b2, recorded at d52c1ee), release_1_0 (2760e9a) |
| throughput | at least 6.0 symbols per cycle | 6.0 (`FIGURE symbols_per_cycle`, bench `+test=workload`) | sign-off bench check in `make ci` (bfb102c) |
| clock insertion | at most 595 ps at every flop of all nine instances | 490.0 ps at SS and 326.5 ps at FF, with derates, on the routed tile and top run 25 with sign-off's parasitics (`make check-clocks CHECKS_STAGE=final`) | top_25_pad_clearance (flow of fa98be2, recorded at 65d23dd) |
| clock skew | at most 100 ps at every flop of all nine instances | 93.4 ps at SS and 73.8 ps at FF over all flops on the routed tile and top run 25, with derates and sign-off's parasitics, between the earliest top registers (440.6 ps) and `u_tile1`'s latest flops (490.0 ps); each tile 62.2 ps at SS; top run 15 (release 1.0) read 100.1 ps, top run 18 101.0 ps, top run 21 101.3 ps, top run 22 94.8 ps and top run 23 93.5 ps | top_25_pad_clearance (flow of fa98be2, recorded at 65d23dd), top_23_drive_buffers (flow of a6a212c, recorded at 0ffaea3), top_22_slew_and_tile_feed (flow of 8d2566a, recorded at 95bc6eb), top_21_detour_guides (flow of 160f88c, recorded at 8ac48ba), top_18_core_reset_mend (flow of 926b5b2, recorded at d52c1ee), release_1_0 (2760e9a) |
| outline | twice as wide as tall, at most 60,469 um2 (top) and 4,844 um2 (tile) since RTL freeze | 347.76 x 173.88 um (60,468.5 um2), kept by the floorplan since the coefficient stages would derive 348.192 x 174.150 um; tile 79.38 x 61.02 um (4,843.8 um2, sign-off goal passed) | top_03_placement_timing (7a79830), top_06_unit_places (92b128d) |
| tile utilization | starts at 58% | 58% at the floorplan, 64.6% routed | tile_08_routed (661bbd1) |
| top utilization | starts at 52% | 52.2% at the floorplan, 55.2% routed (top run 25, `make check-utilization CHECKS_STAGE=final`) | top_25_pad_clearance (flow of fa98be2, recorded at 65d23dd) |
| channels between tiles | at most 12 um | 8.08 um, 10 um in the middle of the south row | top_03_placement_timing (7a79830) |
| static IR drop | at most 2.5% per rail (0.5% tile, 2.0% top) | tile 0.097% (sign-off, tile run 09); top 0.76% worst rail, sign-off's on top run 25 from its bumps, with the memories' power an estimate | tile_08_routed (661bbd1), top_25_pad_clearance (flow of fa98be2, recorded at 65d23dd) |
| SLVT share | at most 32% of cells | tile 20.9% routed, top 10.4% routed (top run 25, `make check-utilization CHECKS_STAGE=final`) | tile_09_useful_skew (eee35e8), top_25_pad_clearance (flow of fa98be2, recorded at 65d23dd) |
| size | about 190,000 placed cells and 20 SRAMs | 8 x 24,177 routed tile cells + 47,437 routed top cells (without taps, fill and decaps) = 240,853 at `TAPS` = 8 (top run 25; the specification's size table by unit gives top run 15's 47,664) | tile_09_useful_skew (eee35e8), top_18_core_reset_mend (flow of 926b5b2, recorded at d52c1ee), top_25_pad_clearance (flow of fa98be2, recorded at 65d23dd), top_12_band_margins (003e105) |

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
| `scripts/` | own checks: floorplan settings, four-state reset simulation, scan shift, flat timing, clock report, utilization, metal gaps; layout picture and route map |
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
include `top-eco`, a repair round on the routed top's extracted parasitics, `top-shorts`, which spreads the gates
beside the repair round's shorts on the lower layers, lays the shorted nets again and gives nets laid far round
their pins their pins' box as guides, `top-slew`, which lays such nets again or makes their drivers stronger where
they still slew over the limit, `top-pads`, which lays again each signal net that the router left beside the end
of a grid via pad on M3, with the tracks beside that strap's pads blocked, and `top-swap`, threshold swaps, the slow
tile pairs' clock buffers among them, chosen on the pad clearance's parasitics in one session and made on its
database in another, so that every wire stands), `make tile-views` and `top-views` (LEF, Liberty at SS, TT and FF in a session each, SDC),
`make top-picture`, and
the own checks `make check-reset` (four-state reset simulation in Icarus), `check-ring-split` (the ring node across
a core reset that reaches its flops apart), `check-scan-tile` and `check-scan-top`
(scan shift through every chain), `check-flat-timing`, `check-clocks`, `check-utilization` and `check-metal-gaps`
(M1 to M3 gaps under 18 nm in each level's stream, over the whole die). A stage is rebuilt
when the content of its inputs changes, extraction included. `build/` holds every result.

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

Hand-off: the set in `build/handoff/` and the integration notes are top run 25's. The set was collected by
`make handoff-collect` at commit fa98be2, after top run 25's sign-off runs and own checks (20 files, manifest PASS),
with the work tree differing from that commit only in documents, run records, `runs/signoff.csv` and
`signoff/pending`.

RTL freeze: the RTL was frozen at commit 1ce4a11, and the outline with it. One change followed, for a reason from
the sign-off reports: commit 4b3b9bf pipelines the coefficient bus through a register stage in each tile column,
after flat timing missed the tile's input budget by 309.6 ps at `u_tile7/coef_data_q[6]`. Its review is in the
design review's table (P2 and B1 to B8). Every later RTL change needs such a reason.

Top run 18 (`runs/top_18_core_reset_mend.rst`) was the first whole run of the current RTL from synthesis, and top
runs 19 to 25 start from its route. Its repair stage moves a leaf clock buffer that stands far from its registers
to their middle, buffers halfway along each net still over the slew limit after `repair_design` and repairs those
buffers' nets once more, and repairs hold into the tiles with 10 ps more margin. Its router took the route's 968
markers to 481. A pin that the stage's router finds without an access point ends the stage, and make runs it again
from its inputs with that pin's net taken out too (commit 926b5b2); run 18 met no such pin. The swap stage chooses
threshold swaps on the extracted parasitics in one session and makes them in another, so that every wire stands; it
chose none on run 18. The final database reads setup +17.6 ps and hold +3.8 ps.

Top run 18's router markers gathered over `u_decision_mem1_1` and `u_decision_mem2_1`; top run 25's lie over
`u_decision_mem1_1` alone. Read by place on top run 14's route,
M6 over `u_decision_mem1_1` carries 411 nets, 88% of its capacity at global route with 26 full gcell rows and no
overflow reported: tile 1's write interface arrives east of the memory while the pair's pins face west, the
pair's traceback and control logic straddles the memory, and the column-1 clock cells stand at the height of its
write-data pins. Read by unit, the largest M6 load over every hot memory is the adaptation unit in `u_control`,
which takes samples from the west end and decided symbols from the east end.

Routing, DRC and LVS have been missed by three different, well-founded routed attempts at their cause: top run 12
gave the die's north and south margins to the band's cell strips, top run 16 held the traceback units' read side
in the memory pin gaps and tried an M6 reserve over the memories (`runs/top_16_read_side_guides.rst`), and top run
17 cleared the grid from the memory halos and pin edges (`runs/top_17_grid_and_register_steps.rst`). They stay in
`signoff/pending` with top run 25's figures and their cause: over an SRAM only M6 runs east to west, and where the
global route fills many gcell rows of it over an R0 memory the detailed router leaves hundreds of markers there.
Run 17 also moved the west and east pins off the grid's conflicts, which removed the DRC markers at the west pins.

The clock tree stage gives each column's tiles a driver of their own, puts the register taps in the south strip and
steps the early leaves (`runs/top_13_clock_feeds.rst`). On top run 18 the skew over all flops was 101.0 ps at SS,
behind a leaf buffer that the repair stage moved for clock slew without its step buffers; since commit 6c029f3 the
steps move with it. On top run 21 it was 101.3 ps, with `u_tile1` and `u_tile5` 10.2 ps after the other tile pairs;
since commit 8d2566a the swap stage swaps such a pair's buffer to SLVT, and top runs 22 and 23 read 94.8 ps and
93.5 ps. Each tile's own spread of 62.2 ps comes from the tile's useful skew.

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

Open items, each with its figure and cause in `signoff/pending`:

| item | figure (top run 25; release 1.0 in brackets) | cause |
|---|---|---|
| routing | 198 markers in 15 rule classes, 81 of them M6 shorts (494); missed by three routed attempts at the cause (top runs 12, 16 and 17) | M6 over `u_decision_mem1_1`'s pin edge, the only layer that crosses the SRAM row (196 of the 198) |
| drc | 17 markers in 6 rule classes (87 in 9) | the same hot spot |
| lvs | 9 shorts (21), two of them joining `VDD` or `VSS` to a signal net | the router's shorts at the same hot spot |

Sign-off's DRC cannot serve alone for the M1 to M3 spacing of the top. On a die of this size it reads a sample of
the 10 um windows, and the flow's KLayout deck that it runs drops M1 to M3 spacing markers at edges of 36 nm or
less. `make check-metal-gaps` (`scripts/metal_gaps.py`, run record Own checks, section Metal gaps) stands in. It
measures every gap under the kit's 18 nm on M1 to M3 in each level's whole stream and runs in `make signoff`. On
top run 25's final streams it reads no gap at either level; on top run 24 (the same layout as top run 23) it read
one, an M3 gap of 15 nm at (235.361, 67.230) um beside the end of a grid via pad, which the pad clearance stage
removed (`runs/top_24_metal_gaps.rst`, `runs/top_25_pad_clearance.rst`).

The top's timing views give `core_clk` a `max_clock_tree_path` below its `min_clock_tree_path` at every corner
(240.1 against 303.8 ps at SS, rising, in top run 25's views), both below the registers' arrivals in the clock
report. The cause in the model writer was not looked into; the integration notes tell the chip to balance against
the clock report's figures, not the views'.
