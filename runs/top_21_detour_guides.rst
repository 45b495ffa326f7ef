=====================================================
Top run 21: guides for the nets laid round their pins
=====================================================

Top run 21 is a whole run of the flow of commit 160f88c from top run 18's detailed route, by ``make top-gds
top-views`` at the flow's pinned thread counts: the repair stage (top run 19's database, whose stamp matched),
the short repair of commit 160f88c, the threshold swaps, the final stage, the stream and the views, then the whole
sign-off run of the top and the own checks. Every stage ahead of the repair stage is top run 18's.

Cause
=====

Top run 20's slew pins and its worst setup path sat on nets that the repair stage's router had laid far round
their pins. A probe over every signal net of the repair stage's database (wire length from the route against the
half perimeter of the pins' box) found 17 nets over twice their pins' span plus 40 um, 3,339 um of wire beyond
their spans, and none on top run 18's repair stage or on the route that both stages started from. Their stored
guides ran round ``u_tile1``'s outline: ``net10417``'s went west along the channel to x = 89.5 um, north on M3 to
y = 172.7 um, east on M2 along the tile's top to x = 168.7 um and back down, for 322.4 um of wire on pins 46.1 um
apart (58.6 um on top run 18).

The short repair was meant to lay such nets again, and did not. A probe of the incremental global router on the
repair stage's database showed why: after ``global_route -start_incremental``, taking out a net's wires, adding it
with ``grt::add_net_to_route``, connecting its driver again or setting its driver's location to the same place
left its guides as they were, and with its guides cleared first it came out of ``global_route -end_incremental``
with none. Only a move of a pin made the router route the net again (``net10417`` with its driver 20 um east:
guides from x = 127.7 to 138.5 um). A net whose wires the stage takes out is therefore laid again by the detailed
router along its old guides; top run 20's short repair laid the 17 nets again along the same detour.

Mend (commit 160f88c)
=====================

- The short repair measures every signal net's routed wire against its pins' span. A net longer than twice its
  span plus 40 um is laid again, and after the incremental global route its guides are replaced by its pins' box,
  widened by 2 um, on each routing layer (M2 to M7), with each pin's own spot on M1 for its access.
- The stage's router runs 13 rounds in place of 9 (``TOP_SHORTS_ROUNDS``). Its later rounds work only where
  markers stand; on top run 20 its last round took 7.5 min.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - repair on extracted parasitics (top run 19's)
     - as in top run 20: its router ended at 429 markers and 34 sets of shorted nets
   * - short repair (14 threads, 86 min)
     - 17 nets laid round (123.7 to 337.4 um of wire on pins 41.1 to 84.7 um apart) given their pins' box as
       guides; 33 shorts on M1 to M4 outside the memories, 120 gates beside them, 74 moved; 175 nets in shorts and
       22 more over the slew limit or laid round, 376 nets laid again; its router went from 8,675 to 197 markers in
       13 rounds (375 after the ninth) and left 9 sets of shorted nets; the route was kept
   * - swap stage
     - setup +18.4 ps and hold +3.6 ps on the short repair's extraction; no threshold swap chosen
   * - final
     - setup +18.4 ps, hold +3.6 ps; top registers 440.5 to 479.1 ps at SS, memories 375.9 to 388.7 ps, tiles'
       clock pins 470.4 to 480.7 ps

On the short repair's database the same probe finds no net laid round its pins; ``net10417`` is 52.9 um long,
``net10442`` (top run 20's worst setup path) 62.9 um and ``net10407`` 59.6 um.

Sign-off
========

``signoff run signoff/rsse_top.toml -j 10 --record`` on the final database, with the tile's whole run in its
default folder, printed, in part::

   OPEN  electrical   7 of 13 items passed, 116 s
   PASS  slack        39 of 39 items passed, 118 s
   PASS  clocks       16 of 16 items passed, 246 s
   OPEN  lvs          6 of 7 items passed, 385 s
   OPEN  routing      4 of 21 items passed, 422 s
   PASS  power        4 of 4 items passed, 499 s
   PASS  ir           2 of 2 items passed, 607 s
   OPEN  drc          3 of 9 items passed, 1014 s
   SIGNOFF OPEN rsse_top (not signed off): 25 passed; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top run 15 (release 1.0)
     - top run 18
     - top run 20
     - top run 21
   * - setup at SS (func)
     - +5.8 ps
     - +17.6 ps
     - +4.6 ps
     - +18.5 ps
   * - hold at FF (func)
     - +1.7 ps
     - +3.8 ps
     - +3.6 ps
     - +3.6 ps
   * - slew pins over the limit at SS, TT and FF
     - 53, 0, 0
     - 28, 0, 0
     - 58, 37, 37
     - 29, 9, 9
   * - router markers (sign-off)
     - 494
     - 477
     - 333
     - 200
   * - judged DRC markers
     - 87 in 9 classes
     - 35 in 6 classes
     - 28 in 9 classes
     - 17 in 6 classes
   * - LVS shorts
     - 21
     - 38
     - 26
     - 9
   * - own clock report, skew at SS
     - 100.1 ps
     - 101.0 ps
     - 99.5 ps
     - 101.3 ps
   * - static IR drop, worst rail
     - 0.84%
     - 0.76%
     - 0.76%
     - 0.76%
   * - power at TT
     - 140.6 mW
     - 140.8 mW
     - 140.9 mW
     - 140.8 mW

Of the 200 router markers, 82 are M6 shorts and 48 M6 end-of-line keep-outs; all but three lie over
``u_decision_mem1_1``'s pin edge (x = 127 to 137.5 um, y = 79 to 90 um), and the strip north of
``u_decision_mem2_1``, where top run 20 left nine sets of shorted nets, has none. LVS reads 9 shorts: one joins
four signal nets, two join ``VDD`` or ``VSS`` to a signal net, the others two or three signal nets. The short
repair's router left its 9 sets of shorted nets over ``u_decision_mem1_1`` (x = 127.8 to 136.6 um), and the 17
judged DRC markers lie there as well.

The slew pins sit on eight nets. Nine at every corner are on two: ``_10233_``, whose ``BUFx2`` drives ten loads
over 175.1 um (378.8 ps at SS, 345.0 ps at TT, 332.6 ps at FF), and ``slew_0_net10472``, which its router laid
236.3 um on pins 99.9 um apart (top run 18: 103.9 um), under the short repair's threshold for a net laid round. The
other twenty, at SS only, are on nets that flops drive through their QN (``u_control.u_error_path.reliability[21]``
and ``[28]``, ``u_control.u_lms_accumulator.triple[60]``), on two ``OA21x2`` nets of about 150 um and on one
``BUFx2`` net of 221.6 um.

Own checks
==========

On the final netlists with sign-off's parasitics (``CHECKS_STAGE=final``):

- ``check-reset``: PASS, 13 output beats of 300 beats.
- ``check-ring-split``: PASS.
- ``check-scan-tile``: PASS, 4 chains through 1,212 flops. ``check-scan-top``: PASS, 49 chains through 15,062
  flops.
- ``check-utilization``: PASS, tile 64.6% and 20.9% SLVT, top 55.2% and 10.4% SLVT.
- ``check-clocks``: FAIL, skew 101.3 ps at SS (77.1 ps at FF), insertion 498.0 ps at SS and 329.7 ps at FF. The
  earliest flops are top registers at 440.5 ps; the latest are ``u_tile1``'s (498.0 ps) and ``u_tile5``'s
  (497.8 ps). Both tiles hang on ``clock_tile_1``, a ``BUFx16f`` in the gap beside ``u_decision_mem1_1`` whose
  net the short repair laid again (63.3 um on top run 20, 65.2 um here); on the flow's extraction their clock pins
  arrive at 300.6 ps at SS, against 290.4 to 293.9 ps for the other three pairs.
- ``check-flat-timing``: PASS. The add-compare-select loop reads +3.5 ps in ``u_tile1`` and ``u_tile5`` and
  +3.6 ps in the other six. Hold +15.1 ps at SS and +3.6 ps at FF in both modes; setup +443.9 ps at SS in mode
  ``shift``; all 15,092 registers clocked in every session.

.. figure:: ../doc/images/rsse_top_run21.png

   Top run 21's final database, drawn by ``scripts/layout_picture.py``.

Outcome
=======

The guides mend the cause of top run 20's slew and setup regressions, and with the four extra rounds the short
repair leaves 9 LVS shorts, against the 21 of release 1.0. Setup, hold, router markers, DRC markers and the slew
count at SS are each better than release 1.0's. Two figures fall below it: the clock skew (101.3 ps at SS, where
release 1.0 read 100.1 ps) and the slew at TT and FF (9 pins, where release 1.0 read none), with the worst slew
378.8 ps. Top run 22 (``runs/top_22_slew_and_tile_feed.rst``) takes both on.
