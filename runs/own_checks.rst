=====================================
Own checks: reset simulation and scan
=====================================

Two checks of the project stand beside the sign-off. ``scripts/reset_sim.py`` runs the four-state reset
simulation of ``rsse_top`` in Icarus Verilog, and ``scripts/scan_shift.py`` shifts a pattern through every scan
chain of a placed netlist. Both print one final line that starts with ``reset_sim:`` or ``scan_shift:`` followed by
``PASS`` or ``FAIL``, and exit with 1 on a failure, a missing tool or file, an unreadable log or a time-out.
``flow/common/checks.mk`` gives the targets ``check-reset``, ``check-scan-tile`` and ``check-scan-top``. All runs
below used Icarus Verilog 13.0 and OpenROAD 26Q2, with one thread for Icarus and two for OpenROAD.

Reset simulation
================

The bench ``tests/reset/rsse_reset_tb.sv`` leaves every register of the design at its unknown start value. It
runs 20 ns with both resets high and ``sample_in_valid`` low, then holds both resets low together for 40 ns, the
minimum of the interface specification, and keeps the input idle until the 8th rising edge of ``core_clk`` after
the release. It then sends 300 beats with one pause of three cycles, reads ``CTRL`` at the 4th ``ring_clk`` edge
after the release and ``BEAT_LOW`` after the last beat.

From the second rising edge of each clock after the reset is asserted, the bench requires ``sym_out_valid``,
``echo_err_data``, ``ring_out_valid`` and ``scan_out`` to be known in every cycle, and ``ring_out_data`` to be
known in every ring word. ``sym_out_valid`` must be high exactly in the cycle after the advance cycle of each beat
from beat 287 on, so it stays low until the first output beat, and ``echo_err_data`` must be zero before the echo
of beat 291. Both replies must carry status 0 and the expected value. The data lanes of ``sym_out_data`` are
counted but not judged, because memory contents are unknown until written and a four-state simulator carries
that into data. The RTL's own assertions are judged from the release of the core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - RTL
     - result
     - figures
   * - commit 7a22930
     - PASS, 3.5 s
     - 438 core and 46 ring cycles judged, first output beat at edge 300 after the release, 13 output beats and
       9 echo beats, ``CTRL`` read 0x0003 and ``BEAT_LOW`` 0x012c, no output beat with unknown data, no RTL
       assertion after the release (80 before it, from the unknown start, not judged)
   * - commit 559222e
     - FAIL, 0.5 s
     - Icarus refuses 11 source lines in three tile files, listed below

Icarus 13 refuses a variable index into a packed array of more than one dimension when a further select
follows it. At commit 559222e these lines were affected.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - file and lines
     - construct
     - equivalent that Icarus takes
   * - ``rsse_tile_acs.sv`` 65, 66
     - ``predecessor_points[w][TAPS-3:0]`` with ``w`` a loop variable
     - the two iterations written out, or a generate loop
   * - ``rsse_tile_best.sv`` 16, 26, 28
     - ``lower_wins[i][j]`` with ``i`` and ``j`` loop variables
     - generate loops with continuous assignments
   * - ``rsse_tile_coefficients.sv`` 39 to 44
     - ``shadow[k][9]`` and ``term[k][c]`` with ``k`` a loop variable
     - a generate loop over the taps

On a scratch copy of commit 0effebd, with the same kinds of construct rewritten there, the run first failed with ``echo_err_data``
unknown from the first echo beat and every output beat unknown in its data. The cause was
``residual <= predecessor_residual[select]`` in the add-compare-select unit. An unknown ``select`` in the first
window gives an unknown word even where both candidates are equal, and the unknown then passes from metric to
compare in every later step. Written as ``select ? predecessor_residual[1] : predecessor_residual[0]`` the
residual is known from the first window and the run passed. Commit 7a22930 has both changes.

Failure demonstration
---------------------

A copy of commit 7a22930 in ``build/checks/reset_fail_rtl`` had the reset of the reorder stage's advance cycle
count removed::

   python3 scripts/reset_sim.py --root build/checks/reset_fail_rtl --build build/checks/reset_fail
   check failed at 70000 ps: sym_out_valid unknown
   check failed at 70000 ps: sym_out_valid x at edge 10, expected 0
   RESET_TB FAIL 602
   reset_sim: FAIL bench failures 602, 0 rtl assertions, 3.4 s

The script exited with 1.

Scan shift
==========

The script reads the design's latest placed database (``6_final``, ``5_route``, ``4_cts`` or ``3_place``) in
OpenROAD, writes its netlist and follows each ``scan_in`` port through buffers and inverters to the ``SI`` pin it
reaches, then from that flop's ``QN`` to the next, until it reaches a ``scan_out`` port. A stage that reaches no
scan pin or more than one is reported as a broken chain. At the top a chain passes through a tile's scan ports
with the length and polarity traced in the tile's own database. The chain length, the number of inversions (one
for each flop, since the scan flop has only ``QN``, and one for each inverter) and the clock port come from this
trace, and no list is kept by hand.

The netlist is simulated in Icarus with the kit's RVT Verilog models. The netlists use LVT and SLVT cells, so the
script writes ``cells_renamed.v`` in its build folder with every RVT module copied under each other flavour's
name. With ``scan_mode`` and ``scan_en`` high, each ``scan_in`` takes a random pattern of the longest chain's
length plus 64 bits, and each ``scan_out`` must show it, inverted when the chain's inversions are odd, after
exactly the chain's length in cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - database
     - result
     - figures
   * - ``build/rsse_tile/3_place.odb`` (written 01:33 UTC)
     - PASS, 12 s
     - chains of 301, 301 and 299 flops on ``core_clk``, each inverting, unknown output for exactly the chain
       length and the pattern after it
   * - ``build/rsse_top``
     - FAIL, 1 s
     - no placed database yet
   * - ``build/rsse_top/2_pdn.odb``, trial
     - 24 of 37 chains
     - chains 0 to 23 traced through the eight tiles and passing in 164 s, with the top's netlist and the
       tile's; chains 24 to 36 are not yet stitched at this stage and were reported broken
   * - ``build/rsse_top/6_final.odb`` (top run 05) with ``build/rsse_tile/6_final.odb``, commit ae6e5f9
     - PASS, 214 s
     - 49 of 49 chains shift 64 bits through 14,953 flops on the routed top, chains as below
   * - ``build/rsse_top/4_cts.odb`` (written 08:18 UTC) with ``build/rsse_tile/6_final.odb``, commit fdb2978
     - PASS, 218 s
     - 49 of 49 chains shift 64 bits through 14,953 flops: 32 tile chains of 303 flops through the routed
       tile, 16 top chains of 317 to 326 flops on ``core_clk`` and one of 50 flops on ``ring_clk``, each with as
       many inversions as flops

Failure demonstration
---------------------

Two copies of the tile's netlist, written by ``build/checks/scan_fail/make_fail_netlists.py``, were simulated
against the chains of the unchanged database. In the first, the 151st flop of chain 1 takes its ``SI`` from the
net that feeds the 150th, so that flop drops out of the chain. In the second, that ``SI`` is tied low::

   python3 scripts/scan_shift.py --netlist build/checks/scan_fail/rsse_tile_skip.v --build build/checks/scan_fail/skip
   chain scan_in[1] -> scan_out[1]: pattern seen after 300 cycles true, expected 301 cycles inverted
   scan_shift: FAIL rsse_tile (3_place.odb, netlist rsse_tile_skip.v, models RVT renamed to L/SL): 2 of 3 chains ...

   python3 scripts/scan_shift.py --netlist build/checks/scan_fail/rsse_tile_cut.v --build build/checks/scan_fail/cut
   chain scan_in[1] -> scan_out[1]: pattern not seen (0 unknown of 64 bits after 301 cycles)
   scan_shift: FAIL rsse_tile (3_place.odb, netlist rsse_tile_cut.v, models RVT renamed to L/SL): 2 of 3 chains ...

Both exited with 1. On the top's floorplan database the script also failed as it should, on the 13 chains
that do not yet reach a ``scan_out`` port.

Flat timing, clock report and utilization
=========================================

Three further checks judge targets that the sign-off does not measure. ``scripts/flat_timing.py`` times the top
flat with its eight tiles, ``scripts/clock_report.py`` reports the insertion delay and skew of ``core_clk`` at every
flop of the nine instances, and ``scripts/utilization.py`` measures the utilization and the SLVT share of both
levels. Each prints one final line that starts with its name followed by ``PASS`` or ``FAIL``, and exits with 1 on a
failure, a missing tool, database or report section, a session that stops or times out, or a line that it cannot
parse. ``flow/common/checks.mk`` gives the targets ``check-flat-timing``, ``check-clocks`` and
``check-utilization``. With ``CHECKS_STAGE=final`` the first two read the routed levels and fail while these are
missing.

Inputs
------

With ``--stage final`` both timing scripts read each level's ``layout/final.v`` and ``parasitics/SS.spef`` and
``FF.spef`` from the sign-off run under ``build/signoff/rsse_tile`` and ``build/signoff/rsse_top``, and they fail
when one of these or a level's ``6_final.odb`` is absent, or when the netlist is older than the database. The
default stage reads the latest database before routing of each level (``4_cts.odb``, else ``3_place.odb``). It
writes the netlist without taps and fill from the database, and the parasitics that OpenROAD estimates from
placement, and names the database and its time in its output. Figures from this stage are estimates.

OpenSTA reads the kit's Liberty of the corner and the memory's single view, then the tile's netlist and the top's,
and links ``rsse_top`` with every tile instance as the tile's own netlist. The top's parasitics are read for the
top, and the tile's with ``read_spef -path`` into each of ``u_tile0`` to ``u_tile7``. The top's constraints of the
mode follow, with ``clock_tree_built`` set so that the port budgets count from the mean clock arrival, then
propagated clocks and derates of 0.95 early and 1.05 late. Each session loads one corner. A driver without
parasitics whose net has a load is a failure.

Flat timing
-----------

Four sessions run, setup at SS and hold at FF in modes ``func`` and ``shift``. The add-compare-select loop is every
path from a register named ``g_acs*u_acs.*`` inside a tile to such a register inside the same tile, which are the
residual, selection, candidate metric and candidate history registers of ``rsse_tile_acs`` (488 in each tile). The
script reports the loop's worst setup slack in each instance at SS in ``func``. A loop path passes only when its
slack is not negative and it is timed as a plain setup check. The constraints as the session holds them are written
back with ``write_sdc``, and every false path, multicycle path, delay bound, disabled arc or case analysis whose
objects could reach a tile's register or ``core_clk`` on each of its sides is reported as an exception over the
loop, which fails the check.

The run of 03:48 UTC read ``build/rsse_tile/4_cts.odb`` (written 03:08 UTC) and ``build/rsse_top/4_cts.odb``
(written 03:44 UTC), 239,796 instances in all. The sessions took 284 s (``func`` SS, with the eight loops),
144 s, 70 s and 75 s, two at a time.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode and corner
     - check
     - worst slack
     - endpoint
   * - ``func`` SS
     - setup
     - -3.4 ps
     - ``u_tile3/g_acs[0].u_acs.residual[15]``, from ``u_tile3/tap_mask_q[4]``
   * - ``func`` FF
     - hold
     - -11.9 ps
     - ``u_control.u_working_set.main_level[6]`` (scan input)
   * - ``shift`` SS
     - setup
     - 461.0 ps
     - ``u_control.u_working_set.working_taps[41]``
   * - ``shift`` FF
     - hold
     - 3.7 ps
     - ``u_control.u_working_set.main_level[2]`` (scan input)

The loop's worst setup slack was +2.6 ps in each of the eight instances, from
``g_acs[6].u_acs.chosen`` to ``g_acs[4].u_acs.residual[13]``, timed as a setup check, with no exception over it.
The instances agree because the loop lies below each tile's own clock pin, so the common path of the top's tree
cancels. The worst setup path of ``func`` ends on a loop register but starts at the tap mask, outside the loop,
and differs between instances by a few picoseconds. The check failed, on the two negative slacks and on 110 loaded
nets without parasitics. Those nets are the top's clock trunk, column taps and memory branches (``clock_band_0``
to ``_3``, ``clock_branch_west``, ``clock_branch_east``, ``clock_tap_0`` to ``_3``, ``clock_memory_0`` to ``_3``),
which carry the names of the buffers that drive them. OpenSTA reads a node such as ``clock_branch_west:0`` in the
SPEF as a pin of the instance of that name, warns 489 times (``Warning 1652 ... pin clock_branch_west:0 not
found``) and leaves those nets without parasitics. Nets named apart from their driving
instances would avoid this. The sign-off's own extraction of the final layout was not run here.

Clock report
------------

Two sessions run in ``func``, at SS and at FF. For every edge-triggered register clocked by ``core_clk``, memories
aside, the script takes the early and late arrival of the clock's rising edge at the clock pin, and follows the tree
back to the ``core_clk`` port through every driving pin, whose early and late arrival it also takes. Insertion is the
late arrival at the flop. Skew is the largest late arrival at one flop less the early arrival at another, over every
pair, less the difference of late and early arrival at the last pin that the two clock paths share, as OpenSTA
removes it from a path. Limits are 595 ps of insertion and 100 ps of skew over all nine instances at each corner.
The script writes ``table.rst`` in its build folder, a per-instance table for the README.

The run of 03:55 UTC read the same databases as the flat timing above, in 146 s at SS and 142 s at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 12 20 12

   * - instance
     - flops
     - insertion at SS
     - skew at SS
     - insertion at FF
     - skew at FF
   * - top
     - 5,211
     - 508 to 577 ps
     - 111 ps
     - 320 to 377 ps
     - 81 ps
   * - each tile
     - 1,212
     - 474 to 494 ps
     - 42 ps
     - 309 to 337 ps
     - 40 ps
   * - all nine
     - 14,907
     - 474 to 577 ps
     - 141 ps
     - 309 to 377 ps
     - 90 ps

The check failed on the skew at SS and on the same 110 nets without parasitics. Because those nets are the top's
trunk and taps, the insertion and skew above leave out their wire delay and are low by that amount. At SS the
tiles' flops (474 to 494 ps) are clocked before all of the top's own (508 to 577 ps), so the band's leaves are not
yet balanced to the tiles.

Final parasitics
----------------

The runs of 12:53 UTC (``make check-flat-timing check-clocks CHECKS_STAGE=final``, commit aa2ad50) read both
levels' ``layout/final.v`` and extracted parasitics from the whole sign-off runs of tile run 09 and top run 05.

Flat timing took 291 s (``func`` SS, with the eight loops), 170 s, 90 s and 91 s, and failed on two negative
slacks. No loaded net was left without parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode and corner
     - check
     - worst slack
     - endpoint
   * - ``func`` SS
     - setup
     - -309.6 ps
     - ``u_tile7/coef_data_q[6]``, a tap bit of the coefficient broadcast entering the tile
   * - ``func`` FF
     - hold
     - -19.5 ps
     - ``u_dealer.g_tile[5].shift[18]``
   * - ``shift`` SS
     - setup
     - 406.3 ps
     - ``u_control.u_working_set.working_taps[41]``
   * - ``shift`` FF
     - hold
     - 2.8 ps
     - ``u_tile0/reset_q``

The loop's worst setup slack was +3.5 ps in each of ``u_tile0`` to ``u_tile7``, from ``g_acs[6].u_acs.chosen`` to
``g_acs[4].u_acs.residual[13]``, timed as a setup check with no exception over it. None is negative. The top's own
misses are the long nets of the routed top (top run 05).

The clock report took 166 s at SS and 161 s at FF, and failed on the skew at SS.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 12 20 12

   * - instance
     - flops
     - insertion at SS
     - skew at SS
     - insertion at FF
     - skew at FF
   * - top
     - 5,211
     - 499.0 to 574.9 ps
     - 119.6 ps
     - 314.8 to 382.2 ps
     - 90.3 ps
   * - each tile
     - 1,212
     - 486.0 to 542.4 ps (earliest ``u_tile6``, latest ``u_tile0``)
     - 62.2 ps
     - 326.8 to 364.5 ps
     - 35.3 to 37.8 ps
   * - all nine
     - 14,907
     - 486.0 to 574.9 ps
     - 128.2 ps
     - 314.8 to 382.2 ps
     - 90.3 ps

Insertion now lies inside the 595 ps limit at both corners. Skew at SS is 28.2 ps over its limit. Its largest
part is the top's own spread (499.0 to 574.9 ps late), which the balance of the tree stage had put at 527 to
577 ps on placement parasitics, and the tile's own 62.2 ps with derates, where the delay buffer of tile run 09 is
now the latest flop.

Utilization
-----------

The tile's utilization is its standard cells over its core area. The top's is its own standard cells and the 20
SRAMs over the die area outside the eight tile footprints. Taps and fill are left out of both, as the floorplan
stage leaves them out when it sizes the outline. The SLVT share is the number of SLVT cells over the same cells.
The script measures the floorplan, placement, clock tree and final databases of each level, holds the floorplan's
figure within one point of 58% for the tile and 52% for the top, and every database to at most 32% SLVT. With
``--final`` a missing final database fails. The figures differ slightly from those of the floorplan check, which
counts the taps as well.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 12 12 12 12

   * - level
     - database
     - written (UTC)
     - cells
     - utilization
     - target
     - SLVT
   * - tile
     - ``2_floorplan``
     - 02:43
     - 21,125
     - 58.0%
     - 58%
     - 19.1%
   * - tile
     - ``3_place``
     - 02:44
     - 23,054
     - 61.6%
     - 58%
     - 13.4%
   * - tile
     - ``4_cts``
     - 03:08
     - 23,760
     - 63.7%
     - 58%
     - 15.8%
   * - top
     - ``2_floorplan``
     - 03:02
     - 41,706
     - 51.9%
     - 52%
     - 12.3%
   * - top
     - ``3_place``
     - 03:37
     - 42,678
     - 52.7%
     - 52%
     - 12.0%
   * - top
     - ``4_cts``
     - 03:44
     - 49,688
     - 55.6%
     - 52%
     - 10.6%

The check passed in the run of 03:58 UTC. No final database existed, so no final figure was measured.

Failure demonstrations
----------------------

Each script was run on a bad input. The flat timing read a copy of the top's constraints in
``build/own_checks/fail`` with one added line, a two-cycle setup on the loop of ``u_tile3``::

   set_multicycle_path 2 -setup -from [get_cells u_tile3/g_acs*u_acs.*] -to [get_cells u_tile3/g_acs*u_acs.*]

   python3 scripts/flat_timing.py --sdc build/own_checks/fail/rsse_top_loop_exception.sdc --build build/own_checks/fail/flat_exception
   u_tile3          488    1069.3  u_tile3/g_acs[6].u_acs.chosen$_DFF_P_/QN -> u_tile3/g_acs[4].u_acs.residual[13]$_DFF_P_/D
   flat_timing: FAIL 8 faults (... exception over the loop: set_multicycle_path -setup -from [list [get_cells {u_tile3/g_acs[0].u_acs.chosen ...

This run read the top's ``4_cts.odb`` of 03:26 UTC. The loop of ``u_tile3`` then showed 1,069.3 ps of slack, and
the exception was reported. The clock report read the tile's placed database, which has no clock tree, beside the
top's ``4_cts.odb`` of 03:40 UTC::

   python3 scripts/clock_report.py --tile-database build/rsse_tile/3_place.odb --build build/own_checks/fail/clock_untreed_tile
   all        SS      14907    328.8   2421.8   1122.0   2109.3
   all        FF      14907    220.2   1242.5    601.5   1033.0
   clock_report: FAIL 6 faults (SS: 174 loaded nets have no parasitics; SS insertion 2421.8 ps; SS skew 2109.3 ps; ...

The utilization check read a copy of the tile's placed database in which a quarter of the LVT cells (5,180) had
been swapped to their SLVT twins by ``build/own_checks/fail/make_slvt_tile.py``::

   openroad -python -no_init -exit scripts/utilization.py --tile placed=build/own_checks/fail/rsse_tile_slvt.odb
   utilization: FAIL 1 faults (rsse_tile placed SLVT 35.9% of cells), ...

With ``--stage final`` and ``--final``, all three failed at once on the missing routed databases::

   flat_timing: FAIL final input build/rsse_tile/6_final.odb is absent
   clock_report: FAIL final input build/rsse_tile/6_final.odb is absent
   utilization: FAIL 2 faults (rsse_tile final database /work/main/build/rsse_tile/6_final.odb is absent; ...

Every one of these runs exited with 1.

Reruns on the clock-tree databases
==================================

``make check-clocks`` and ``make check-flat-timing`` were run again at 05:35 UTC on the tile's ``4_cts.odb`` of
03:08 and the top's ``4_cts.odb`` of 04:06, with parasitics estimated from placement::

   clock_report: FAIL 3 faults (SS skew 117.7 ps; SS: 110 loaded nets have no parasitics; FF: 110 loaded nets
   have no parasitics), limits 595 and 100 ps, SS insertion 554.1 ps skew 117.7 ps, FF insertion 364.2 ps skew
   78.9 ps, placed inputs
   flat_timing: FAIL 6 faults (func SS: 110 loaded nets have no parasitics; func SS setup -3.4 ps; func FF: 110
   loaded nets have no parasitics; func FF hold -6.7 ps; ...), worst loop 2.6 ps, placed inputs

The 110 nets are the top's trunk, tap and memory clock nets, which carry the names of the buffers that drive them,
so OpenSTA reads their SPEF nodes as instance pins. Both figures wait for that renaming and for the routed top.

Clock report with the top's clock nets renamed
==============================================

The top's clock script now names each net it creates after its driving buffer with the suffix ``_net``. The top
was rebuilt through ``make top-cts`` on the current RTL (insertion at SS 518.0 to 579.9 ps at the top's
registers, 529.3 to 543.2 ps at the tiles' clock pins, memories 490 ps, by the flow's own report), and
``make check-clocks`` then read every clock net's parasitics::

   clock_report: FAIL 2 faults (SS insertion 596.2 ps; SS skew 124.4 ps), limits 595 and 100 ps, SS insertion
   596.2 ps skew 124.4 ps, FF insertion 397.5 ps skew 95.2 ps, placed inputs

The tile figures in this run still come from the tile's clock-tree database with placement parasitics. Flat
timing was not run again.

Metal gaps
==========

``scripts/metal_gaps.py`` (``make check-metal-gaps``) reads a level's ``6_final.gds`` in KLayout and measures
every gap under 18 nm on M1, M2 and M3, the smallest spacing of the kit's M1 to M3 table (ASAP7 design rule
manual, section M1-M3 Design Rules). The gap is measured in any direction, at edges of any length, between
polygons and inside one, whatever nets the shapes carry. The whole die is read. It stands in for two gaps of the
sign-off's DRC. Sign-off reads only a sample of a large die's 10 um windows (36 of them or a fifth, whichever is
more), and the flow's KLayout deck that it runs drops an M1 to M3 spacing marker that touches an edge of 36 nm or
less (its rule M3.S.1 keeps markers that touch no such edge, and its tip-to-side rule M3.S.2 keeps only markers
that touch no edge over 36 nm, so it can never report one). The script reports each place with its smallest gap
and exits with 1 on any gap, on a missing file, cell or layer, or on a layer without shapes.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``tests/cases/metal_gaps/write_case.py fault``: an 18 nm M3 tip 16 nm from the long edge of another wire
     - FAIL, ``M3 gap 16.0 nm at (1.134, 0.249) um``, exit 1
   * - ``tests/cases/metal_gaps/write_case.py clean``: the same tip 18 nm away
     - PASS
   * - a missing stream file
     - FAIL, ``metal_gaps: FAIL /nonexistent.gds is missing``, exit 1
   * - the tile's routed database (``5_2_route.odb``) streamed with the kit's cells, rebuilt from commit 37c573b
     - PASS, no gap under 18 nm on M1 to M3, 14 s
   * - the stock ``gcd`` design of the flow for ASAP7, ``6_final.gds``
     - PASS

The kit's table asks more than 18 nm at short edges, 25 nm from a tip of 36 nm or less to a longer edge for
example. The router's rules in the kit's technology LEF give a line end only 18 nm (end-of-line spacing), so every
routed block has such gaps. A probe of the table's tip-to-side rule found 2,174 M3 and 4,500 M1 edge pairs under
25 nm on the tile's route (smallest 21.0 nm and 18.0 nm) and 8 and 84 on the stock ``gcd``. The script does not
judge them, since they are a class that stock blocks break.
