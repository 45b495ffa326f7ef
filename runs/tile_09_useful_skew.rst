==========================================
Tile run 09: useful skew on one loop path
==========================================

Run 08 left one endpoint 8.3 ps short at SS, ``g_acs[4].u_acs.residual[15]`` in the add-compare-select loop,
launched from ``g_acs[6].u_acs.chosen``. Sign-off's path report shows why a repair of the data path could not
find it. Every cell of the path is already SLVT, and the launch and capture clocks part at the first buffer
below the root (``clkbuf_1_1__f_core_clk`` against ``clkbuf_1_0__f_core_clk``), so about 170 ps of each clock
path is derated apart::

   0.2107 ^ g_acs[6].u_acs.chosen$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1.1972   data arrival time
   1.2413 ^ g_acs[4].u_acs.residual[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0102 1.2195   clock reconvergence pessimism
   -0.0083   slack (VIOLATED)

The register itself had room on its other side. Its paths at SS launched with 72.9 ps to spare, and its worst
hold path at FF (from the scan chain into its scan input) had 16.9 ps.

Fix
===

A new stage, ``flow/tile/skew.tcl`` (``make tile-skew``, ``5_4_skew.odb``), runs on the repaired route with
the extracted parasitics of run 08's repair stage. Each register that still misses setup takes one
``BUFx2_ASAP7_75t_L`` ahead of its clock pin, where the paths that it launches keep at least three times a 5 ps
margin beyond the delay it needs. Hold repair runs only when hold then falls under the flow's 10 ps margin. The
buffer is made in the database and placed beside its register, since ``insert_buffer`` crashed in the placer's
legalizer (signal 8 in ``dpl::Opendp::pointOffMacro``) once the global route was loaded. Only the nets on new or
moved cells are routed again.

::

   skew: setup -8.3 ps, hold 10.0 ps extracted
   skew: g_acs[4].u_acs.residual[15]$_DFF_P_ misses by 8.3 ps, launches with 72.9 ps, holds with 16.9 ps
   skew: 1 registers take a delay buffer
   skew: setup 3.5 ps, hold 10.0 ps with the buffers
   skew: 2 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

No hold repair was needed. The detailed route of the two nets took about 17 minutes on four threads, since every
round of the router visits the whole tile. Filler, final writes, extraction, GDS and the three views followed
(``make tile-final tile-views``).

Results
=======

From ``flow/tile/final_report.tcl`` (functional mode, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - worst setup slack at SS (ps)
     - -8.3
     - +3.5
   * - worst hold slack at FF (ps)
     - +10.0
     - +7.6
   * - cells, SLVT share
     - 24,176, 20.9%
     - 24,177, 20.9%
   * - register clock insertion at SS (ps)
     - 176.0 to 204.5, skew 28.5
     - 175.8 to 213.5, skew 37.7
   * - register clock insertion at FF (ps)
     - 106.9 to 126.5
     - 106.8 to 126.5

The delayed register is now the latest flop of the tile at SS, which raises the tile's own skew to 37.7 ps,
over its 30 ps share of the plan's 60 ps budget before derates. The clock pin's insertion in the SS view rose
from 171.4 to 180.0 ps, and the top's tree, which balances its band to it, was built again on these views.

Sign-off
========

The first whole run on this database (``signoff run signoff/rsse_tile.toml -j 4 --record``) failed slack only
because the pending row for the old miss was still listed::

   FAIL  slack        30 of 31 items passed, 400 s
           fail pending/*: nothing fails under the pending row rsse_tile:slack: remove the row

The row was removed and the run repeated (below).
The repeated run, on four cores, printed (its last check ended at 696 s)::

   PASS  slack        30 of 30 items passed, 342 s
   PASS  clocks       10 of 10 items passed, 481 s
   PASS  gatesim      22 of 22 items passed, 610 s
   PASS  drc          3 of 3 items passed, 665 s
   PASS  mutants      2 of 2 items passed, 696 s
   figures: ... setup_slack_ns=0.003494 hold_slack_ns=0.007585 timed_endpoints=5030 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rsse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. The tile is signed off on its own. Its loop slack timed flat inside
the top is a separate figure (own checks), since flat timing reads hold inside a tile a few ps worse than the
tile alone, and the FF hold margin is now 7.6 ps.

Rebuilt on a new machine
========================

On a machine whose build folder started empty, ``make tile-final tile-views`` (four threads) rebuilt the tile from
the committed files of commit 7909ea5, whose tile files are those of commit 0f60378. Every stage gave the figures
of the earlier build (tree stage setup +2.3 ps and hold +9.5 ps after repair, global route -15.6 ps, 481 nets
routed again by the repair on extracted parasitics, one delay buffer at ``g_acs[4].u_acs.residual[15]``, 24,177
cells and 20.9% SLVT). The stages took about 3 hours 40 minutes, with a scratch top running beside them; the tree stage to the
views alone took about 3 hours, where the stage times of tile runs 08 and 09 add up to about 1 hour 35 minutes. ``signoff run signoff/rsse_tile.toml -j 4 --out build/signoff/tile_s4`` on the
rebuilt tile, at commit f6596fe, took 25 minutes 55 seconds and printed::

   PASS  gatesim      24 of 24 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 1511 s
   PASS  mutants      2 of 2 items passed, 1548 s
   figures: ... setup_slack_ns=0.003494 hold_slack_ns=0.007585 timed_endpoints=5030 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rsse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
