======================================================
Top run 20: the reordered repair stages, run whole
======================================================

Top run 20 is the first whole run of the flow of commit 95fc81c from top run 18's detailed route (``5_2_route.odb``,
flow of commit 926b5b2): the repair stage with its leaf buffers moved together with their step buffers (commit
6c029f3), the short repair on the repair stage's own database (commits 3a37af7 and 95fc81c), the threshold swaps on
the short repair's extraction, the final stage, the stream and the views, all by ``make top-gds top-views`` at the
flow's pinned thread counts (the short repair with the note below). The repair stage's database is top run 19's: its
stamp matched the flow of commit 95fc81c, so make did not run it again. Every stage ahead of the repair stage is top
run 18's.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - repair on extracted parasitics (top run 19's)
     - setup -16.3 ps extracted, 610 pins over slew or capacitance on 99 nets, 4 leaf buffers moved, 1 halfway
       buffer; setup +17.6 ps and hold +5.1 ps on the stage's estimates; 362 nets routed again; its router ended
       at 429 markers and 34 sets of shorted nets
   * - short repair (14 threads)
     - 33 shorts on M1 to M4 outside the memories, 120 gates beside them, 74 of them moved; 175 nets in shorts and
       15 more over the slew limit, 369 nets laid again; its router went from 8,424 to 337 markers in nine rounds
       and left 26 sets of shorted nets; the route was kept
   * - swap stage
     - setup -62.4 ps and TNS -337.6 ps on the short repair's extraction; 28 threshold swaps chosen, setup
       +4.6 ps and hold +3.6 ps
   * - final
     - setup +4.6 ps, hold +3.6 ps; top registers 440.9 to 479.5 ps at SS, memories 376.3 to 388.9 ps, tiles'
       clock pins 470.8 to 479.8 ps

The router of the short repair gave the same count after each of its nine rounds as in top run 19, where the
stage ran on the swapped database, and left the same 26 sets at the same places: nine in the gate cluster north of
``u_decision_mem2_1`` (x = 193.8 to 197.4 um, y = 104 to 108 um), two on M2 at x = 60 to 63 um, and the others on
M6 over ``u_decision_mem1_1`` and ``u_decision_mem2_1``, one of which holds ``VSS`` and 43 signal nets and
another ``VDD``.

The stage's first make run, at 16:45 UTC, ended at its last step with a Tcl error (``incomplete command at end of
file``), because its script was edited for the trial below while the run was reading it; no result was written. Make
started the stage again at 17:35 UTC, with the two-round form of the stage tried below, whose first round is the
landed stage's code apart from its log lines; its router gave the same count after each of its nine rounds as top
run 19's. A command of this session that ended a probe also ended that make run's shell at 17:38 UTC; the first
round's openroad process ran on and wrote its result at 18:36 UTC, and the second round ran by hand with the same
settings. When the stage was put back to the landed form, its stamp was renewed by hand with the flow's own stamp
command, so that make took the first round's database and ran the later stages on it.

A second round, tried and not landed
------------------------------------

A second round of the stage was tried by hand on the first round's result, with the flow's settings and 14 threads:
the gates beside the shorts that remained on M1 to M4 were spread with four sites of padding, and the remaining
shorted nets were laid again (``runs/top_20_second_round.diff``, against commit 95fc81c). 22 shorts on M1 to M4 gave
190 gates beside them, 147 of which moved, and 473 nets were laid again. The router went from 12,418 to 358 markers
and left 29 sets, three more than the first round, so the round kept the first round's database. The wider padding
moved twice as many gates and laid a third more nets again, and the router did not recover from the larger start.
The trial ran from 19:03 to 19:58 UTC. It was not landed.

Sign-off
========

``signoff run signoff/rsse_top.toml -j 10 --record`` on the final database, with the tile's whole run in its
default folder, printed, in part::

   PASS  slack        39 of 39 items passed, 142 s
   PASS  clocks       16 of 16 items passed, 325 s
   PASS  power        4 of 4 items passed, 384 s
   OPEN  electrical   7 of 13 items passed, 136 s
   OPEN  lvs          6 of 7 items passed, 414 s
   OPEN  routing      4 of 30 items passed, 452 s
   OPEN  drc          3 of 12 items passed, 1159 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN rsse_top (not signed off): 25 passed; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Bench, coverage, mutants, equivalence, gate-level simulation, the RTL comparison, crossings, parasitics, IR drop
and corners passed as well. The run wrote its figures to ``runs/signoff.csv``; since top run 18 stays the layout
of record (see Outcome), the file was put back to top run 18's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 15 (release 1.0)
     - top run 18
     - top run 20
   * - setup at SS (func)
     - +5.8 ps
     - +17.6 ps
     - +4.6 ps
   * - hold at FF (func)
     - +1.7 ps
     - +3.8 ps
     - +3.6 ps
   * - slew pins over the limit at SS, TT and FF
     - 53, 0, 0
     - 28, 0, 0
     - 58, 37, 37
   * - router markers (sign-off)
     - 494
     - 477
     - 333
   * - judged DRC markers
     - 87 in 9 classes
     - 35 in 6 classes
     - 28 in 9 classes
   * - LVS shorts
     - 21
     - 38
     - 26
   * - own clock report, skew at SS
     - 100.1 ps
     - 101.0 ps
     - 99.5 ps (PASS)
   * - static IR drop, worst rail
     - 0.84%
     - 0.76%
     - 0.76%
   * - power at TT
     - 140.6 mW
     - 140.8 mW
     - 140.9 mW

The worst setup path runs from ``u_control.u_error_path.clamped[41]`` to ``echo_err_data[27]``'s port register
through ``wire10460``'s net (61.4 fF), which the repair stage's router took round the hot spot, and through an
``AO21x1`` that drives 17.9 fF at 200 ps of slew. Every cell on it is SLVT already, so no threshold swap can
raise it.

The slew pins are new. The worst sit on the nets of ``BUFx6f`` buffers that ``repair_design`` put in the repair
stage (for example ``load_slew10435`` at x = 107.1 um driving ``net10417`` to ``_56781_`` at x = 138.2 um, y = 106.9
um): their loads lie 20 to 35 um east, in the strip north of ``u_decision_mem1_0`` and ``u_decision_mem1_1``, and
the stage's router took the nets round the hot spot over ``u_decision_mem1_1``. A probe on the repair stage's
database with its extraction read 47 pins over the limit at SS, the worst 912.6 ps at ``_56781_/B``; the stage
itself had read none over the limit after its halfway buffers, on the placement's estimates, before its router ran.
The nets and their buffers are the same as in top run 18, where the repair stage's router laid them without the
detour: ``net10417`` reads 10.1 fF on top run 18's repair-stage extraction and 66.3 fF on this run's, and the five
nets beside it 9.9 to 21.5 fF against 48.8 to 79.7 fF. The short repair laid these nets again (among its 15 nets
over the limit) and left 58 pins, the worst 850.5 ps, with ``net10417`` at 62.5 fF. Top run 18's final database,
from the same route, read 28 pins at SS and none at TT or FF.

Own checks
==========

On the final netlists with sign-off's parasitics (``CHECKS_STAGE=final``):

- ``check-reset``: PASS, 13 output beats of 300 beats.
- ``check-ring-split``: PASS.
- ``check-scan-tile``: PASS, 4 chains through 1,212 flops. ``check-scan-top``: PASS, 49 chains through 15,062
  flops.
- ``check-utilization``: PASS, tile 64.6% and 20.9% SLVT, top 55.2% and 10.5% SLVT.
- ``check-clocks``: PASS, skew 99.5 ps at SS and 75.2 ps at FF, insertion 496.5 ps at SS and 328.1 ps at FF. Top
  registers 440.9 to 479.5 ps at SS (skew 81.4 ps among them); the latest flops are ``u_tile1``'s at 496.5 ps.
- ``check-flat-timing``: PASS. The add-compare-select loop reads +3.5 ps in ``u_tile1`` and ``u_tile5`` and
  +3.6 ps in the other six. Setup +3.5 ps at SS (the tiles' loop), hold +13.4 ps at SS and +3.6 ps at FF in mode
  ``func``; setup +443.9 ps at SS, hold +13.4 ps at SS and +3.6 ps at FF in mode ``shift``; all 15,092 registers
  clocked in every session.

.. figure:: ../doc/images/rsse_top_run20.png

   Top run 20's final database, drawn by ``scripts/layout_picture.py``.

Outcome
=======

The flow of commit 95fc81c mends the clock skew of top run 18 (99.5 ps at SS, the clock report's PASS) and lowers
its router markers (333), judged DRC markers (28) and LVS shorts (26), but leaves 58 slew pins at SS and 37 at TT
and FF, where top run 18 left 28 and none, and setup at +4.6 ps. LVS stays over the 21 shorts of release 1.0,
slew and setup fall below release 1.0's figures, so top run 20 cannot replace top run 18 as the layout of record
and of the hand-off set. The cause of the new slew pins lies in the repair stage's router, which judges no net
after it has routed it; it is not mended.
