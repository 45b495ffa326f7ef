=========================================================
Top run 22: slew repair and the tile pairs' clock feeds
=========================================================

Top run 22 is a whole run of the flow of commit 8d2566a, by ``make top-gds top-views`` at the flow's pinned
thread counts, from top run 21's short repair (``runs/top_21_detour_guides.rst``; its stamp matched): the new slew
repair stage, the threshold swaps with the tile pairs' clock feeds, the final stage, the stream and the views,
then the whole sign-off run of the top and the own checks. Every stage up to the short repair is top run 21's, and
before the repair stage top run 18's.

Mend (commit 8d2566a)
=====================

Top run 21 left two figures below release 1.0's: slew at TT and FF (9 pins on ``_10233_``, none on release 1.0)
and the clock report's skew (101.3 ps at SS, where release 1.0 read 100.1 ps).

- Slew repair (``flow/top/slew.tcl``, ``make top-slew``), between the short repair and the threshold swaps. Each
  net over the slew limit on the short repair's extraction is either laid again inside its pins' box, widened by
  2 um, with the short repair's guides, where its wire is over 1.5 times its pins' span plus 20 um; or, where its
  driver is a buffer, an inverter or a scan flop, the driver takes the same cell three times as strong, legalised
  with every other cell where it stands, and the nets of each changed cell are laid again. Its router runs five
  rounds (``TOP_SLEW_ROUNDS``), and the stage keeps its route only if it leaves no more sets of shorted nets than
  it was given.
- Tile clock feeds, in the swap stage. The tree feeds the tiles in pairs, one ``BUFx16f`` a pair. A pair's buffer
  whose tiles' clock pins arrive more than 5 ps after the earliest pair's at SS is swapped to SLVT, with the other
  threshold swaps, so that no wire changes. On top run 21's final database a probe put ``u_tile1`` and
  ``u_tile5`` at 300.6 ps with ``clock_tile_1`` in LVT and at 293.5 ps in SLVT, beside the other pairs (290.4 to
  293.9 ps), with setup and hold within 0.1 ps.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - short repair (top run 21's)
     - 197 markers and 9 sets of shorted nets
   * - slew repair (14 threads, 26 min)
     - 29 pins over the limit on 8 nets; ``slew_0_net10472`` (236.3 um on pins 99.9 um apart) laid again in its
       pins' box, 118.2 um after the stage; five drivers made three times as strong (``_41400_`` and ``_74929_``
       from ``BUFx2`` to ``BUFx6f``, the scan flops ``u_control.u_error_path.reliability[21]`` and ``[28]`` and
       ``u_control.u_lms_accumulator.triple[60]`` from ``SDFHx1`` to ``SDFHx3``); two ``OA21x2`` drivers left as
       they are, since the kit has no stronger ``OA21``; 20 nets laid again; its router went from 635 to 193
       markers in five rounds and left the same 9 sets of shorted nets; the route was kept
   * - swap stage
     - setup +16.9 ps and hold +3.4 ps on the slew repair's extraction; ``clock_tile_1`` 11.4 ps after the
       earliest pair (301.9 ps at SS), swapped to SLVT (294.8 ps); no other swap chosen
   * - final
     - setup +16.9 ps, hold +3.4 ps; top registers 440.1 to 480.4 ps at SS, memories 376.0 to 389.1 ps, tiles'
       clock pins 470.4 to 474.8 ps (top run 21: 470.4 to 480.7 ps)

Sign-off
========

``signoff run signoff/rsse_top.toml -j 10 --record`` on the final database, with the tile's whole run in its
default folder, printed, in part::

   OPEN  electrical   11 of 13 items passed, 104 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 213 s
   PASS  power        4 of 4 items passed, 332 s
   OPEN  lvs          6 of 7 items passed, 338 s
   OPEN  routing      4 of 21 items passed, 374 s
   PASS  ir           2 of 2 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 834 s
   OPEN  drc          3 of 9 items passed, 877 s
   SIGNOFF OPEN rsse_top (not signed off): 25 passed; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Bench, coverage, mutants, equivalence, gate-level simulation, the RTL comparison, crossings, parasitics, clocks,
power, IR drop and corners passed as well. The run wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 15 (release 1.0)
     - top run 18
     - top run 21
     - top run 22
   * - setup at SS (func)
     - +5.8 ps
     - +17.6 ps
     - +18.5 ps
     - +16.9 ps
   * - hold at FF (func)
     - +1.7 ps
     - +3.8 ps
     - +3.6 ps
     - +3.4 ps
   * - slew pins over the limit at SS, TT and FF
     - 53, 0, 0
     - 28, 0, 0
     - 29, 9, 9
     - 2, 0, 0
   * - router markers (sign-off)
     - 494
     - 477
     - 200
     - 199
   * - judged DRC markers
     - 87 in 9 classes
     - 35 in 6 classes
     - 17 in 6 classes
     - 17 in 6 classes
   * - LVS shorts
     - 21
     - 38
     - 9
     - 9
   * - own clock report, skew at SS
     - 100.1 ps
     - 101.0 ps
     - 101.3 ps
     - 94.8 ps (PASS)
   * - static IR drop, worst rail
     - 0.84%
     - 0.76%
     - 0.76%
     - 0.76%
   * - power at TT
     - 140.6 mW
     - 140.8 mW
     - 140.8 mW
     - 140.8 mW

The two slew pins left are the D pins of ``u_control.u_error_path.clamped[62]`` and ``[63]`` (343.6 ps and
326.6 ps at SS, under the limit at TT and FF), each on a net of about 175 um from an ``OA21x2``, which the slew
repair leaves as it is; a buffer on each net would serve, and the stage does not add one. The worst setup path runs
from ``u_control.u_error_path.reliability[53]`` to ``echo_err_data[13]``; hold at FF is worst from
``u_traceback1.window_base[5]`` to ``u_traceback5.window_base[6]``'s scan input, as on top run 21.

The router markers, DRC markers and LVS shorts are top run 21's: 199 markers, all but three over
``u_decision_mem1_1``'s pin edge, 81 of them M6 shorts; 9 LVS shorts there, two of them joining ``VDD`` or ``VSS``
to a signal net.

Own checks
==========

On the final netlists with sign-off's parasitics (``CHECKS_STAGE=final``):

- ``check-reset``: PASS, 13 output beats of 300 beats.
- ``check-ring-split``: PASS.
- ``check-scan-tile``: PASS, 4 chains through 1,212 flops. ``check-scan-top``: PASS, 49 chains through 15,062
  flops.
- ``check-utilization``: PASS, tile 64.6% and 20.9% SLVT, top 55.2% and 10.5% SLVT.
- ``check-clocks``: PASS, skew 94.8 ps at SS and 75.8 ps at FF, insertion 492.2 ps at SS and 328.7 ps at FF. Top
  registers 440.1 to 480.4 ps at SS (skew 80.7 ps among them); the latest flops are ``u_tile1``'s at 492.2 ps
  (498.0 ps on top run 21), and every tile spans 62.2 ps.
- ``check-flat-timing``: PASS. The add-compare-select loop reads +3.5 ps in ``u_tile1`` and ``u_tile5`` and
  +3.6 ps in the other six. Hold +13.1 ps at SS and +3.4 ps at FF in both modes; setup +443.9 ps at SS in mode
  ``shift``; all 15,092 registers clocked in every session.

.. figure:: ../doc/images/rsse_top_run22.png

   Top run 22's final database, drawn by ``scripts/layout_picture.py``.

Outcome
=======

Against release 1.0 (top run 15), no figure in this record's table is worse except power: clock skew 94.8 ps at SS
(100.1 ps), inside the 100 ps limit; LVS 9 shorts (21); setup +16.9 ps (+5.8 ps); hold +3.4 ps at FF (+1.7 ps); 2
slew pins at SS, worst 343.6 ps, and none at TT or FF (53 at SS, worst 359.1 ps); 199 router markers (494); 17
judged DRC markers in 6 classes (87 in 9); IR drop 0.76% (0.84%). Power at TT reads 140.8 mW against release 1.0's
140.6 mW, as top run 18 did on the current RTL. Top run 22 was the layout of the README's figures until top run 23
(``runs/top_23_drive_buffers.rst``), which mends the two slew pins left. The integration notes and the hand-off set
stay top run 18's until they are collected again.

Routing, DRC, LVS and the two slew pins stay open, with all but three of the router's markers at the hot spot over
``u_decision_mem1_1``'s pin edge.
