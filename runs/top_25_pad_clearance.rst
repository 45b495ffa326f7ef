========================================
Top run 25: pad clearance on M3
========================================

Top run 25 is top run 24's build carried on by the flow of commit fa98be2, which adds the pad clearance stage
(``make top-pads``, ``flow/top/pads.tcl``) between the slew repair and the threshold swaps. ``make top-pads`` and
then ``make top-gds top-views`` ran at the flow's pinned thread counts; every stage up to the slew repair is top
run 24's (top run 23's figures), and the pad clearance, swaps, final stage, stream and views ran anew. The tile is
tile run 09, as built in top run 24. The whole sign-off runs of both levels and all own checks ran on the result.

Cause and mend
==============

Where an M5 strap crosses an M2 rail, the grid's stacked vias leave an M3 pad 90 nm wide and 34 nm tall across
the neighbouring M3 tracks. Beside the ``VDD`` strap at x = 235.263 to 235.353 um the next track's wire (centre
x = 235.377 um) stands 15 nm from the pads' ends, under the kit's 18 nm (rule M3.S.1); on the strap's west side the
next track stands 21 nm away. Top run 24's slew repair left one router marker of this kind, ``_01190_`` passing the
pad at y = 67.230 um (``Metal Spacing``, run record Top run 24), and top run 24's probe showed that a blockage at
that pad alone moved the wire to the next pad down the same track.

The pad clearance stage reads the slew repair's router report. For each M3 ``Metal Spacing`` marker between a
signal net and ``VDD`` or ``VSS`` it finds the pad, takes every M3 track whose wire edge would stand closer than
the layer's spacing to that strap's pads, and blocks it over each pad of the strap within 5 um along it
(``TOP_PADS_WINDOW``), on both sides; the marker's signal nets lose their wires and the detailed router lays them
again along their guides in five rounds (``TOP_PADS_ROUNDS``). The blockages are taken out before the database is
written. The route is kept only if fewer such markers remain, with no more markers in all and no more sets of
shorted nets; otherwise the slew repair's database stands.

Extraction and the tile's final report now hash their scripts into stamps, as the stages do. Before, a SPEF was
remade whenever its script's date was newer, and a fresh checkout's dates made ``make top-pads`` extract the
route stage again; the new SPEF's date line changed the repair stage's stamp, and make started that stage again
(it was stopped by its process group within a minute). The repair stage's database, whose inputs' content was
unchanged but for the SPEF's date, was then given a newer date by hand with ``touch``, as were the SPEF files of
both levels and the tile's final summary, after the new stamps were written, so that no stage ran again.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - slew repair (top run 24's)
     - 193 markers, one of them an M3 marker against the grid (``_01190_`` at (235.353, 67.213) to (235.368,
       67.247) um), 9 sets of shorted nets
   * - pad clearance (14 threads, 28 min)
     - M3 track at x = 235.377 um blocked beside 13 ``VDD`` pads of the strap, y = 62.910 to 69.390 um;
       ``_01190_`` laid again; the router went 282, 276, 279, 192 and 192 markers in its five rounds and left
       192 markers, none against the grid, and the same 9 sets of shorted nets; the route was kept
   * - swap stage
     - setup +18.3 ps and hold +3.4 ps on the pad clearance's extraction; ``clock_tile_1`` 9.8 ps after the
       earliest pair (300.3 ps at SS), swapped to SLVT (293.1 ps); no other swap chosen
   * - final
     - setup +18.2 ps, hold +3.4 ps; top registers 440.6 to 479.2 ps at SS, memories 376.0 to 388.9 ps, tiles'
       clock pins 470.4 to 474.0 ps

``_01190_`` now leaves its ``SI`` pin at (235.377, 66.843) um on M2 eastward and runs north on the track at
x = 235.701 um, clear of the strap. The router's marker classes after the stage are those after the slew repair,
less the one M3 ``Metal Spacing`` marker.

Metal gaps
==========

``make check-metal-gaps`` on the final streams::

   metal_gaps: build/rsse_tile/6_final.gds cell rsse_tile, database unit 0.25 nm
   M1 0 gaps under 18 nm
   M2 0 gaps under 18 nm
   M3 0 gaps under 18 nm
   metal_gaps: PASS 0 gaps under 18 nm, 17 s
   metal_gaps: build/rsse_top/6_final.gds cell rsse_top, database unit 0.25 nm
   M1 0 gaps under 18 nm
   M2 0 gaps under 18 nm
   M3 0 gaps under 18 nm
   metal_gaps: PASS 0 gaps under 18 nm, 259 s

Sign-off
========

``signoff run signoff/rsse_tile.toml -j 4 --record`` read SIGNOFF PASS with 27 checks passed (timed endpoints
5,040; the earlier record held 5,030, every other figure as before). ``signoff run signoff/rsse_top.toml -j 10
--record`` on the final database then printed, in part::

   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        39 of 39 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 279 s
   PASS  power        4 of 4 items passed, 383 s
   OPEN  lvs          6 of 7 items passed, 443 s
   OPEN  routing      4 of 20 items passed, 464 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 954 s
   OPEN  drc          3 of 9 items passed, 1117 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN rsse_top (not signed off): 26 passed; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top run 23
     - top run 25
   * - setup at SS (func)
     - +16.9 ps
     - +18.5 ps
   * - hold at FF (func)
     - +3.4 ps
     - +3.4 ps
   * - slew pins over the limit at SS, TT and FF
     - 0, 0, 0
     - 0, 0, 0
   * - router markers (sign-off)
     - 199 in 16 rule classes
     - 198 in 15 rule classes, 196 over ``u_decision_mem1_1``'s pin edge
   * - judged DRC markers
     - 17 in 6 classes
     - 17 in 6 classes
   * - LVS shorts
     - 9
     - 9
   * - static IR drop, worst rail
     - 0.76%
     - 0.76%
   * - power at TT
     - 140.8 mW
     - 140.8 mW
   * - M1 to M3 gaps under 18 nm (own check)
     - 1 (top run 24, the same layout)
     - 0

``signoff run signoff/rsse_top.toml --only drc --seed 1`` (126 of the die's 630 windows, which cover the reported
place) read 15 judged markers in the same 6 classes, all within x = 128 to 131 um and y = 81 to 84 um, and no M3
marker; the deck drops M1 to M3 spacing markers at short edges in any case, so the own check above is the measure of
the gap.

The two routing markers away from ``u_decision_mem1_1`` are an M4 end-of-line keep-out at (231.409, 77.364) um and
an M7 spacing marker at (173.532, 0.334) um; the third of top run 23, the M3 gap at (235.361, 67.230) um, is gone.
The runs wrote their figures to ``runs/signoff.csv``.

Own checks
==========

On the final netlists with sign-off's parasitics (``CHECKS_STAGE=final``):

- ``check-reset``: PASS, 13 output beats of 300 beats.
- ``check-ring-split``: PASS.
- ``check-scan-tile``: PASS, 4 chains through 1,212 flops. ``check-scan-top``: PASS, 49 chains through 15,062
  flops.
- ``check-utilization``: PASS, tile 64.6% and 20.9% SLVT, top 55.2% and 10.4% SLVT.
- ``check-metal-gaps``: PASS at both levels (above).
- ``check-clocks``: PASS, skew 93.4 ps at SS and 73.8 ps at FF, insertion 490.0 ps at SS and 326.5 ps at FF. Top
  registers 440.6 to 479.2 ps at SS; the latest flops are ``u_tile1``'s at 490.0 ps.
- ``check-flat-timing``: PASS. The add-compare-select loop reads +3.5 ps in ``u_tile1`` and ``u_tile5`` and
  +3.6 ps in the other six. Hold +13.7 ps at SS and +3.4 ps at FF in both modes; setup +443.9 ps at SS in mode
  ``shift``; all 15,092 registers clocked in every session.

Hand-off
========

After the sign-off runs and the own checks, ``make handoff-collect`` at commit fa98be2 (the work tree differing only
in documents, run records, ``runs/signoff.csv`` and ``signoff/pending``) printed::

   handoff_manifest: PASS 20 files, 298,773,927 bytes, commit fa98be2 with a dirty tree, build/handoff/manifest.txt

The integration notes take their figures from this run's sign-off reports, own checks, final report and views.
Reading the views for them showed that the top's views give ``core_clk`` a ``max_clock_tree_path`` below its
``min_clock_tree_path`` at every corner (rising: 240.1 against 303.8 ps at SS, 200.7 against 240.9 ps at TT,
179.2 against 205.1 ps at FF); the tile's view at SS does not (180.0 against 130.6 ps). The cause was not looked
into.

.. figure:: ../doc/images/rsse_top_run25.png

   Top run 25's final database, drawn by ``scripts/layout_picture.py``. At this scale it does not differ from top
   run 23's.

Outcome
=======

Top run 25 is the layout of record and the source of the hand-off set. The M3 gap at (235.361, 67.230) um is gone
and no M1 to M3 gap under 18 nm remains at either level. Routing (198 markers), DRC (17 markers in 6 classes) and
LVS (9 shorts) stay open at the router's hot spot over ``u_decision_mem1_1``'s pin edge.
