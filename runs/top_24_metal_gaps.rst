==================================================
Top run 24: rebuild and M1 to M3 gaps under 18 nm
==================================================

Top run 23's stream holds an M3 gap of 15 nm at (235.361, 67.230) um, which breaks the kit's 18 nm spacing (rule
M3.S.1) and which the sign-off run did not report. Sign-off's DRC reads only a sample of the top's 10 um windows,
and the flow's KLayout deck that it runs drops M1 to M3 spacing markers that touch an edge of 36 nm or less. The
gap lies at such an edge. The own check ``make check-metal-gaps`` (commit b58f6f2, run record Own checks, section
Metal gaps) now measures every gap under 18 nm on M1 to M3 over each level's whole stream.

The build folder was empty on a new machine, so both levels were built again from commit 37c573b's flow, whose
stages are those of top run 23. Top run 24 is that rebuild, by make through the stream and the views. Its
sign-off run and the other own checks were not run, as its figures are top run 23's.

Rebuild
=======

``make tile-final tile-views`` rebuilt tile run 09 exactly (24,177 cells, 20.9% SLVT, setup +3.5 ps at SS and hold
+7.6 ps at FF in the final report). The first ``make`` call wrote the views from placement, because the views'
stage is chosen when make starts and ``6_final.odb`` did not yet exist; ``make tile-views`` run again wrote them
from the routed tile. ``make top-gds top-views`` then gave top run 18's figures at every stage reached, as top runs
19 to 23 start from its route.

.. list-table::
   :header-rows: 1

   * - stage
     - top run 18
     - top run 24
   * - clock tree, after repair
     - setup +23.4 ps, hold +8.5 ps
     - setup +23.4 ps, hold +8.5 ps
   * - global route, after repair
     - setup +21.3 ps, hold +5.3 ps
     - setup +21.3 ps, hold +5.3 ps
   * - detailed route
     - 968 markers
     - 968 markers, 471,044 um
   * - repair stage
     - 429 markers, 34 sets of shorted nets (top runs 19 and 20)
     - 429 markers, 34 sets of shorted nets
   * - slew repair
     - 193 markers, 9 sets of shorted nets (top run 23)
     - 193 markers, 9 sets of shorted nets
   * - final
     - setup +16.9 ps, hold +3.4 ps, top registers 440.1 to 480.4 ps at SS (top run 23)
     - setup +16.9 ps, hold +3.4 ps, top registers 440.1 to 480.4 ps at SS

Gaps
====

The route stage's database was written as DEF and streamed with the kit's cells and the tile's stream, as the
final stage does, and ``scripts/metal_gaps.py`` read it (210 s)::

   M1 0 gaps under 18 nm
   M2 17 gaps under 18 nm, smallest 8.0 nm
   M3 24 gaps under 18 nm, smallest 2.0 nm
   metal_gaps: FAIL 41 gaps under 18 nm, 210 s

Every one of the 41 places lies on a marker of the router's own report (``5_2_route_drc.rpt``) on the same layer.
39 lie in the cell strips north of ``u_decision_mem1_1`` and ``u_decision_mem2_1`` (x = 128 to 205 um, y = 102 to
110 um), the router's hot spots, where they join signal nets in shorts and spacing markers. 14 of the M3 gaps join
a signal wire to ``VDD`` or ``VSS``, and two of these lie outside the hot spots: (55.648, 65.087) um on net
``_15286_`` and (235.361, 67.230) um on net ``_01190_``, both at 15 nm and both marked ``Metal Spacing`` by the
router. The second is the gap found in top run 23's final stream, so the routers of the repair, short repair and
slew repair stages did not clear it there.

The repair stage's stream reads 10 gaps (M2 2, smallest 8.0 nm; M3 8, smallest 3.0 nm), again each on a router
marker. Six of them join a signal wire to a grid pad at 15 nm, five in the hot spots and (235.361, 67.230) um.
``make check-metal-gaps`` on the final stream reads one::

   M1 0 gaps under 18 nm
   M2 0 gaps under 18 nm
   M3 1 gaps under 18 nm, smallest 15.0 nm
   metal_gaps: FAIL 1 gaps under 18 nm, 198 s
     M3 gap 15.0 nm at (235.361, 67.230) um

Cause
=====

Where an M5 strap crosses an M2 rail, the grid's stacked vias leave an M3 pad 90 nm wide and 34 nm tall, wider
than a wire, across the neighbouring M3 tracks. At the reported place the ``VDD`` pad spans x = 235.263 to
235.353 um, and ``_01190_`` runs north on the next free track from x = 235.368 um, 15 nm from the pad's 34 nm end.
The router marks the gap but leaves it, as it does with the 12 such gaps in the hot spots. The tile's grid is built
the same way and its router cleared every such gap (the tile's route and final stream read no gap under 18 nm).

Attempt on the repaired route
=============================

A probe on the repair stage's database (not part of the flow) blocked the M3 track beside the pad at each of the
six markers, one wire wide and from 18 nm below the pad to 18 nm above it, laid the six signal nets again along their
existing guides and ran the detailed router for three rounds at 14 threads (21 min), then took the blockages out.

.. list-table::
   :header-rows: 1

   * - figure
     - repair stage
     - probe
   * - router markers
     - 429
     - 585
   * - M3 markers between a signal net and a grid pad
     - 6
     - 3

``_01190_`` moved off the blocked piece of track but stayed on the same track, and now passes the next ``VDD`` pad
down the strap, 0.54 um lower (marker at x = 235.353 um, y = 66.673 um). Its pin reaches the track there. Three
rounds also left the router with more markers than it was given, as the short repair's later rounds show that it
needs more. The probe was not kept and no stage was added.

Not done
========

The gaps are not mended. The probe shows that a blockage at one pad moves the wire to the next pad on the same
track, so the track must be kept clear beside every grid pad ahead of the detailed route, or the grid's M3 pads
made narrower. Either means a new detailed route of the top, which was not started.
