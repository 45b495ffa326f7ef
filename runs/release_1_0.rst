========================
Release 1.0: release run
========================

Release 1.0 is made from the best routed database, which is top run 15's and tile run 09's. The design is **not
signed off**: the tile reads SIGNOFF PASS at the release bars, and the top reads SIGNOFF FAIL on routing, DRC, LVS
and slew, with every other check passing. The open items stand at the end of this record and in
``signoff/pending``.

What was run
============

- ``make signoff`` in a clean clone of the repository with an empty build folder (``build/`` a link to an empty
  folder). It was started at commit 0307f73, and the clone was moved forward between stages to b86276a, bf77b1e,
  384efd1 and 0125b16. Each stage is redone when the content of its inputs changes, so a stage that a later commit
  changes ran again at that commit. The tile's stages rebuilt tile run 09's final netlist and DEF exactly (same
  sha256). Every top stage ran at 0125b16, and the top's final netlist is top run 15's (same sha256).
- The clone was then moved to 2760e9a, which differs from 0125b16 only in the README, the documents, the run
  records, ``runs/signoff.csv``, the pending rows and ``scripts/unit_sizes.py`` (a count by unit for the
  specification, which no stage reads). No stage ran again.
- ``signoff run signoff/NAME.toml --release`` at both levels at 2760e9a, each with its own ``--out`` folder, with the
  lock folder beside the clone as on the CI machine.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - wall time
   * - tile, whole sign-off run (``make signoff``, ``--record``)
     - 0125b16
     - SIGNOFF PASS, 26 passed (lock not applicable: no lock folder beside the clone at that time)
     - part of ``make signoff``
   * - top, whole sign-off run (``make signoff``, ``--record``)
     - 0125b16
     - SIGNOFF FAIL, 23 passed; failed: slack, on its pending row, which still stood at that commit while setup
       passed (+5.8 ps at SS); open: routing, drc, lvs, electrical
     - part of ``make signoff``
   * - tile, ``--release``
     - 2760e9a
     - SIGNOFF PASS, 28 passed (lock passed)
     - 18 min 0 s at ``-j 6``
   * - top, ``--release``
     - 2760e9a
     - SIGNOFF FAIL, 26 passed; failed: routing, drc, lvs, electrical (lock, slack and record passed)
     - 36 min 58 s at ``-j 8``

The top's ``--release`` figures: setup +5.8 ps at SS, hold +1.7 ps at FF, 25,694 timed endpoints, 9 exceptions
over 1,360 endpoints, cell area 6,376 um2, wire 476,250 um, power 140.6 mW at TT, die 60,469 um2, 42,206
synthesized cells.

Own checks
==========

From ``make signoff`` at 0125b16, on the final netlists and sign-off's parasitics (``CHECKS_STAGE=final``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - PASS: no unknown control output from the reset on, 13 output beats of 300
   * - scan shift, tile
     - PASS: 4 of 4 chains shift 64 bits through 1,212 flops
   * - scan shift, top
     - PASS: 49 of 49 chains shift 64 bits through 15,061 flops
   * - utilization and SLVT share
     - PASS: tile 64.6%, SLVT 20.9%; top 55.2%, SLVT 10.7%
   * - flat timing
     - PASS: func SS setup +3.6 ps (the add-compare-select loop), func FF hold +1.7 ps at
       ``u_coefficient_stage0.data_q[15]``, shift SS setup +434.9 ps, shift FF hold +9.1 ps
   * - clock report
     - FAIL: skew 100.1 ps at SS against 100 ps; insertion 496.0 ps at SS and 327.5 ps at FF, skew 70.7 ps at FF
   * - floorplan check
     - PASS in CI on the placed top (``make ci``), not part of ``make signoff``

Add-compare-select loop
=======================

The loop's worst setup slack in each tile, timed flat in place at func SS with no exception over it:

.. list-table::
   :header-rows: 1

   * - instance
     - loop endpoints
     - worst slack (ps)
     - path
   * - ``u_tile0`` to ``u_tile7``, each
     - 488
     - +3.6
     - ``g_acs[6].u_acs.chosen`` to ``g_acs[4].u_acs.residual[13]``

Clock report
============

Insertion delay (late latency of the rising edge from the ``core_clk`` pin) and skew (worst late minus early
latency over pairs of flops, less their common path's pessimism), with derates of 0.95 and 1.05:

.. list-table::
   :header-rows: 1

   * - instance
     - flops
     - insertion at SS (ps)
     - skew at SS (ps)
     - insertion at FF (ps)
     - skew at FF (ps)
   * - top
     - 5,319
     - 435.8 to 474.6
     - 74.3
     - 279.4 to 311.4
     - 54.2
   * - ``u_tile0``
     - 1,212
     - 448.1 to 488.8
     - 62.2
     - 298.9 to 320.4
     - 34.7
   * - ``u_tile1``
     - 1,212
     - 455.3 to 496.0
     - 62.2
     - 306.0 to 327.5
     - 35.6
   * - ``u_tile2``
     - 1,212
     - 451.8 to 492.5
     - 62.2
     - 302.4 to 323.9
     - 35.2
   * - ``u_tile3``
     - 1,212
     - 447.9 to 488.6
     - 62.2
     - 299.0 to 320.5
     - 34.8
   * - ``u_tile4``
     - 1,212
     - 449.2 to 489.9
     - 62.2
     - 300.0 to 321.5
     - 34.9
   * - ``u_tile5``
     - 1,212
     - 455.1 to 495.8
     - 62.2
     - 305.8 to 327.3
     - 35.6
   * - ``u_tile6``
     - 1,212
     - 451.7 to 492.4
     - 62.2
     - 302.3 to 323.8
     - 35.2
   * - ``u_tile7``
     - 1,212
     - 447.8 to 488.5
     - 62.2
     - 298.8 to 320.3
     - 34.8
   * - all nine
     - 15,015
     - 435.8 to 496.0
     - 100.1
     - 279.4 to 327.5
     - 70.7

Wall time by stage
==================

Each stage's time runs from the end of the stage before it to the end of its own log (the logs' dates, on
2026-12-26 and 27). The tile's stages ran on one core beside other runs, and its repair stage was stopped by a
break in the machine's work and started again, so the tile's times are longer than the tile takes alone. The top's
stages ran with the flow's pinned thread counts: eight threads, and fourteen on cores 0 to 13 for the detailed
route and the repair stage.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - tile: floorplan to legal placement and its report, after synthesis (synthesis log ends 11:40:40)
     - 2 min 57 s
   * - tile: clock tree
     - 8 min 23 s
   * - tile: global route
     - 50 min 16 s
   * - tile: detailed route
     - 5 h 37 min
   * - tile: extraction of the route, and the repair on extracted parasitics with its extraction
     - 1 h 55 min 47 s, including the break
   * - tile: skew, finish, GDS, final report and views at SS, TT and FF
     - 35 min 9 s
   * - top: synthesis
     - 2 min 39 s
   * - top: floorplan, power grid and guides
     - 16 s
   * - top: global placement with scan chains
     - 10 min 18 s
   * - top: legal placement
     - 1 min 9 s
   * - top: clock tree and its repair
     - 5 min 18 s
   * - top: global route and its repair
     - 13 min 48 s
   * - top: detailed route (nine rounds, 14 threads)
     - 2 h 21 min 13 s
   * - top: repair on extracted parasitics (14 threads), with its extraction
     - 1 h 31 min 50 s
   * - top: swap stage (both sessions)
     - 1 min 32 s
   * - top: final database, GDS and views at SS, TT and FF
     - 3 min 46 s
   * - tile, whole sign-off run (``-j 8``)
     - 16 min 32 s (to 01:38:54)
   * - top, whole sign-off run (``-j 8``)
     - 41 min 7 s (to 02:20:01)
   * - own checks (reset, scan shift at both levels, utilization, flat timing, clock report)
     - 25 min 20 s (to 02:45:21)

Hand-off set
============

``make handoff-collect`` in the release build at 2760e9a: 20 files, 299,017,255 bytes, manifest PASS. Against the
set collected from top run 15 and tile run 09 in the scratch build at 5f3bf54, the netlists, LEF views, Liberty
views and SDC files have the same sha256. The SPEF files differ only in their date line. The GDS files differ in
1,600 bytes at the top and 1,216 at the tile; these bytes were not traced to their cause.

Open items
==========

Each stands in ``signoff/pending`` with its figure and cause, and in the README's list.

.. list-table::
   :header-rows: 1

   * - item
     - best figure (top run 15, the release's top)
     - cause
   * - electrical
     - 53 pins over the 320 ps slew limit at SS, worst 359.1 ps at ``_40995_/A``
     - 36 pins on ``net10667``, where a buffer that the repair stage put halfway along a long net (a BUFx4 after a
       BUFx24) drives the 85 scan-enable pins of the traceback units' symbol registers beside the reorder stage; 17
       pins on four nets that flops drive (two of the dealer's shift registers, a tile start register and a sum
       register of the adaptation unit), which the repair stage did not repair
   * - routing
     - 494 markers in 20 rule classes, 189 of them M6 shorts
     - M6 over ``u_decision_mem1_1`` at 88% of its capacity at global route, with 26 of 57 gcell rows full: tile
       1's write interface arrives east of the memory while the pair's pins face west, the pair's traceback logic
       straddles the memory, and the column-1 clock cells stand at its write-data rows (run record Top run 15)
   * - drc
     - 87 markers in 9 rule classes
     - the same hot spot, and the west pins
   * - lvs
     - 21 shorts
     - the router's shorts over ``u_decision_mem1_1`` and ``u_decision_mem2_1``
   * - clock skew (own check)
     - 100.1 ps at SS against 100 ps
     - the earliest top registers (435.8 ps) against the latest flops of ``u_tile1`` and ``u_tile5`` (496.0 ps),
       whose own spread of 62.2 ps is the tile's useful skew
