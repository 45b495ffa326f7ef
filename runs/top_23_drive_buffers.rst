====================================================
Top run 23: drive buffers for the last two slew nets
====================================================

Top run 23 is a whole run of the flow of commit a6a212c, by ``make top-gds top-views`` at the flow's pinned
thread counts, from top run 21's short repair (its stamp matched): the slew repair, the threshold swaps with the
tile pairs' clock feeds, the final stage, the stream and the views, then the whole sign-off run of the top and the
own checks. It differs from top run 22 (``runs/top_22_slew_and_tile_feed.rst``) in one rule of the slew repair.

Mend (commit a6a212c)
=====================

Top run 22 left two slew pins at SS, the D pins of ``u_control.u_error_path.clamped[62]`` and ``[63]`` (343.6 ps
and 326.6 ps), each on a net of about 175 um with one load, driven by an ``OA21x2``, for which the kit has no
stronger cell; the slew repair had left both as they were. A driver of which the kit has no stronger cell now takes
a ``BUFx6f`` of its own flavour beside it, which drives the net's loads; the new buffer is legalised with every
other cell where it stands. Any other driver that the stage cannot mend stops it.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - short repair (top run 21's)
     - 197 markers and 9 sets of shorted nets
   * - slew repair (14 threads, 25 min)
     - 29 pins over the limit on 8 nets, as on top run 22: one net laid again in its pins' box, five drivers made
       three times as strong, and the two ``OA21x2`` nets (``_07595_``, 175.5 um, and ``_07594_``, 180.0 um) each
       given a ``BUFx6f`` beside their driver; 7 cells changed or moved, 24 nets laid again; its router went from
       755 to 193 markers in five rounds and left the same 9 sets of shorted nets; the route was kept
   * - swap stage
     - setup +16.9 ps and hold +3.4 ps on the slew repair's extraction; ``clock_tile_1`` 10.4 ps after the
       earliest pair (300.9 ps at SS), swapped to SLVT (293.8 ps); no other swap chosen
   * - final
     - setup +16.9 ps, hold +3.4 ps; top registers 440.1 to 480.4 ps at SS, memories 376.0 to 389.1 ps, tiles'
       clock pins 470.4 to 474.0 ps

Sign-off
========

``signoff run signoff/rsse_top.toml -j 10 --record`` on the final database, with the tile's whole run in its
default folder, printed, in part::

   FAIL  electrical   13 of 14 items passed, 102 s
           fail pending/*: nothing fails under the pending row rsse_top:electrical: remove the row
   PASS  slack        39 of 39 items passed, 103 s
   OPEN  lvs          6 of 7 items passed, 339 s
   OPEN  routing      4 of 21 items passed, 398 s
   OPEN  drc          3 of 9 items passed, 864 s
   SIGNOFF FAIL rsse_top (not signed off): 25 passed; failed: electrical; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

No pin was over the slew limit at any corner; the check failed only on its pending row, which no longer named a
miss. With the row taken out of ``signoff/pending`` (commit 0ffaea3), ``signoff run signoff/rsse_top.toml --only
electrical --out <scratch folder> -j 4`` printed ``PASS  electrical   13 of 13 items passed``, and the whole run,
repeated at ``-j 8 --record`` on the same final database, printed, in part::

   PASS  electrical   13 of 13 items passed, 208 s
   PASS  slack        39 of 39 items passed, 210 s
   PASS  power        4 of 4 items passed, 295 s
   OPEN  lvs          6 of 7 items passed, 348 s
   PASS  clocks       16 of 16 items passed, 364 s
   OPEN  routing      4 of 21 items passed, 388 s
   PASS  ir           2 of 2 items passed, 464 s
   OPEN  drc          3 of 9 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1140 s
   SIGNOFF OPEN rsse_top (not signed off): 26 passed; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as on top run 22. The runs wrote their figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 15 (release 1.0)
     - top run 22
     - top run 23
   * - setup at SS (func)
     - +5.8 ps
     - +16.9 ps
     - +16.9 ps
   * - hold at FF (func)
     - +1.7 ps
     - +3.4 ps
     - +3.4 ps
   * - slew pins over the limit at SS, TT and FF
     - 53, 0, 0
     - 2, 0, 0
     - 0, 0, 0
   * - router markers (sign-off)
     - 494
     - 199
     - 199
   * - judged DRC markers
     - 87 in 9 classes
     - 17 in 6 classes
     - 17 in 6 classes
   * - LVS shorts
     - 21
     - 9
     - 9
   * - own clock report, skew at SS
     - 100.1 ps
     - 94.8 ps
     - 93.5 ps
   * - static IR drop, worst rail
     - 0.84%
     - 0.76%
     - 0.76%
   * - power at TT
     - 140.6 mW
     - 140.8 mW
     - 140.8 mW

Own checks
==========

On the final netlists with sign-off's parasitics (``CHECKS_STAGE=final``):

- ``check-reset``: PASS, 13 output beats of 300 beats.
- ``check-ring-split``: PASS.
- ``check-scan-tile``: PASS, 4 chains through 1,212 flops. ``check-scan-top``: PASS, 49 chains through 15,062
  flops.
- ``check-utilization``: PASS, tile 64.6% and 20.9% SLVT, top 55.2% and 10.4% SLVT.
- ``check-clocks``: PASS, skew 93.5 ps at SS and 74.5 ps at FF, insertion 491.0 ps at SS and 327.5 ps at FF. Top
  registers 440.1 to 480.4 ps at SS; the latest flops are ``u_tile1``'s at 491.0 ps.
- ``check-flat-timing``: PASS. The add-compare-select loop reads +3.5 ps in ``u_tile1`` and ``u_tile5`` and
  +3.6 ps in the other six. Hold +13.0 ps at SS and +3.4 ps at FF in both modes; setup +443.9 ps at SS in mode
  ``shift``; all 15,092 registers clocked in every session.

.. figure:: ../doc/images/rsse_top_run23.png

   Top run 23's final database, drawn by ``scripts/layout_picture.py``.

Outcome
=======

Top run 23 is the layout of the README's figures. Its whole sign-off run reads SIGNOFF OPEN with 26 checks passed.
Slew, the clock report and every timing check pass; routing (199 markers), DRC (17 markers in 6 classes) and LVS (9
shorts) stay open, all at the router's hot spot over ``u_decision_mem1_1``'s pin edge but for three routing
markers. The integration notes and the hand-off set stay top run 18's until they are collected again.
