====================================================================
Top run 15: leaf clock move, halfway slew buffers and the swap stage
====================================================================

Run 15 is top run 14's detailed route taken through the repair stage, the swap stage and the final stages of
commit 0125b16. The stages up to the detailed route are run 14's, with their databases, on tile run 09's views.

Repair stage
============

Three changes, each read from run 14's sign-off run and tried with scratch scripts on its route:

- Clock skew. Run 14's clock report put its latest flops 0.6 ps over the limit: 15 registers, 14 of them in
  ``u_coefficient_stage1``, behind the buffer that the repair stage had added for their clock slew. Their leaf
  buffer ``clkbuf_2_3__f_clock_band_1_net`` stood 20 um west of all 18 of its registers, which read 59 to 76 ps of
  slew at SS on the route. The added buffer took them from 455.6-463.0 ps to 493.5-496.5 ps, against the next latest
  top register at 471.2 ps. The stage now moves such a leaf buffer to the middle of its registers, so that they keep
  the tree's count of stages. A copy of the leaf buffer, made in the database and fed from its input, came out 23 to
  25 ps earlier than the added buffer on global-route estimates, but left the resizer's parasitics inconsistent
  (EST-0104) at the next repair. Moving the buffer does not.
- Slew. Run 14 missed slew at 27 pins at SS. The worst, ``_41332_/Y`` at 363.1 ps, is an INVx2 in the dealer at
  x = 84 um whose net runs 200 um to ``u_tile7`` and holds 53.6 fF of wire on the route. ``repair_design`` times a
  net that it has not changed on its own estimate, and on run 14's route it left this pin at 360.4 ps. Each net
  still over the limit on the timer's figures after ``repair_design`` now takes a buffer halfway between its driver
  and its loads.
- Threshold swaps. Without the buffer of the old clock step, the swaps that came first in the stage changed, and
  the ``repair_design`` after them stopped (RSZ-0074, a global route that reached 1 of the 10 pins of net
  ``_33947_``); run 14's script on the same route did not. With the global router's incremental state loaded, a
  swap takes out the wires of the cell's nets. Without that state, ``repair_timing``'s swaps crash in the router's
  callback (signal 11). The swaps are therefore left to the swap stage, which chooses them in one session and makes
  them on the repair stage's database in another (commit 384efd1). On run 14's repaired route, 11 swaps made that
  way kept every wire; on the database of run 14's old swap stage, the new check stopped at ``_42704_`` (net
  ``_11066_`` without wires).

The nets over the limit before the repair are now kept by their database names. Those with a bus bit's brackets
were not found by their timing names before, so they were not routed again.

Route hot spot
==============

Run 14's route and final database were read by place to find why 393 of the route's 559 markers (412 of the
repair stage's 494) lie over ``u_decision_mem1_1`` (scratch scripts on ``5_2_route.odb``, the final database and the
global route's segment files of runs 12 and 14). Every memory with markers stands in R0, with its pins facing west.
Over a memory only M6 runs east to west, and the figures below count M6 wiring inside each memory's outline.

.. list-table::
   :header-rows: 1

   * - memory
     - M6 nets over it (own pins, clock)
     - M6 tracks used of 439
     - V5 vias over it
     - global route: M6 use, gcell rows at capacity of 57
     - route markers
   * - ``u_decision_mem1_1`` (R0)
     - 411 (58, 6)
     - 414 (94%)
     - 654
     - 88%, 26
     - 393
   * - ``u_decision_mem1_0`` (MY)
     - 220 (0, 5)
     - 231 (53%)
     - 37
     - 49%, 1
     - 0
   * - ``u_decision_mem2_1`` (R0)
     - 342 (62, 7)
     - 359 (82%)
     - 230
     - 68%, 5
     - 31
   * - ``u_decision_mem3_0`` (MY)
     - 244 (0, 2)
     - 249 (57%)
     - 86
     - 48%, 1
     - 0

Three loads meet over this one memory:

- Tile 1's write interface arrives over and east of the memory (address and write at x = 130.2 to 133.6 um, data
  at 134.0 to 160.5 um), while the pair's pins face the gap west of it (x = 116.4 to 128.2 um). Its 51 write nets
  and 7 read-address nets cross the memory on M6 and come down at its pin edge. The decision pairs stand at a pitch
  of 34.4 um and the tile columns at 87.5 um, so the offset between a tile's pins and its pair's gap changes from
  column to column (+6, +25, +45 and +64 um for the north tiles).
- The pair's own logic straddles the memory. The 109 named cells of ``u_traceback1`` stand at x = 133.9 um and
  east of it, none in the pair gap, and 150 nets with every pin in the two gaps beside the memory cross it (100 of
  them of ``u_control``, 34 of ``u_traceback1``).
- The column-1 clock cells stand at the height of the write-data pins, beside an M6 power pair (y = 86.77 to 87.44
  um). The tile and memory drivers sit at y = 87 um as the clock step places them, and the tree builder put two
  roots and the gate copy ``u_icg_column1_1`` in the pair gap while the first root's four children stand east of
  the memory. Six clock nets, four of them at double spacing, and the gate copy's enable leave on the M6 tracks
  just below and above the power pair, the rows with the most markers.

The global route filled 88% of M6 over the memory, with 26 gcell rows at capacity, and reported no overflow, since
M6 has no adjustment. Run 12's global route read 89% and 24 rows there. The next changes, each to be judged at
global route by the same count before a detailed route, are a placement region that puts each decision pair's
traceback and wrapper logic in its pin gap, clock cells of the column kept out of the write-data rows, and a
reserve on M6 over the memories so that the congestion report shows such a spot.

Repair, swap and final stages
=============================

Both runs start from the same detailed route (559 markers, setup -32.6 ps and hold -0.2 ps extracted).

.. list-table::
   :header-rows: 1

   * - step
     - top run 14 (commit f16b622)
     - top run 15 (commit 0125b16)
   * - clock slew at registers
     - 1 net, 15 registers given a buffer
     - 1 leaf buffer moved 19.4 um east and 7.8 um north, to the middle of its 18 registers
   * - threshold swaps in the repair stage
     - 25
     - none
   * - after ``repair_design``
     - not counted
     - 22 pins over slew, 8 nets buffered halfway
   * - setup and hold after the repair (estimated)
     - see record top_14
     - +6.4 ps, +5.0 ps
   * - hold buffers
     - 40
     - 35
   * - nets routed again
     - 256
     - 273
   * - router markers, first and last round
     - 3,490, 494
     - 3,783, 504
   * - swap stage (extracted)
     - left out (unrouted nets)
     - 5 swaps, setup -11.8 to +5.8 ps
   * - final, extracted: setup, hold
     - -20.1 ps (7 endpoints), +5.4 ps
     - +5.8 ps (TNS 0), +1.7 ps
   * - final: top registers at SS
     - 435.8 to 496.5 ps
     - 435.8 to 474.6 ps
   * - final: tiles at SS
     - 473.6 to 479.9 ps
     - 473.8 to 480.0 ps

The repair stage took 3 h 1 min on fourteen threads, pinned to eight cores beside another route, against
1 h 38 min for run 14's.

Sign-off
========

The whole sign-off run of run 15 ran in the scratch build with the pending list of commit 384efd1, in which the
slack row still stood.

.. list-table::
   :header-rows: 1

   * - check
     - top run 14
     - top run 15
   * - slack
     - setup -20.1 ps, 7 endpoints, 107.1 ps in all; hold met
     - passes: setup +5.8 ps at SS, hold +1.7 ps at FF; failed only because its pending row stood, now removed
   * - electrical
     - 27 slew pins at SS, worst 363.1 ps
     - 53 slew pins at SS, worst 359.1 ps at ``_40995_/A``
   * - routing
     - 486 markers in 21 classes
     - 494 markers in 20 classes, 189 of them M6 shorts
   * - lvs
     - 19 shorts, no opens
     - 21 shorts, no opens
   * - drc
     - 9 classes, 74 markers
     - 9 classes, 87 markers
   * - ir
     - VDD 0.70%, VSS 0.84%
     - passes, 0.84% worst
   * - record
     - passes
     - setup and hold differ from the recorded figures of run 14 (``runs/signoff.csv`` now carries run 15's)
   * - verdict
     - SIGNOFF FAIL, 21 passed
     - SIGNOFF FAIL, 23 passed; failed: slack (pending row), record; open: routing, drc, lvs, electrical

The halfway buffers took out the nets to ``u_tile7`` that run 14 missed, ``_41332_/Y`` among them. The 53 pins over
the limit now are on other nets: scan-enable nets of ``u_traceback0``, ``u_traceback2`` and ``u_traceback6``, the
dealer's shift registers and the error path's scan inputs. After ``repair_design`` the stage's own figures put 22
pins over the limit, all on the 8 nets that it then buffered, so these nets read under the limit on its
estimates. Which of them the stage changed or routed again was not read. A margin on the stage's own slew
figures, or the same halfway step timed on an extraction after its route, is the next change to it.

Own checks
==========

The own checks ran in the same scratch build (``CHECKS_STAGE=final``), on tile run 09's sign-off netlist and
parasitics and run 15's:

.. list-table::
   :header-rows: 1

   * - check
     - top run 14
     - top run 15
   * - flat timing
     - FAIL, func SS setup -20.1 ps; hold +5.4 ps (func FF)
     - PASS, func SS setup +3.6 ps (the loop); hold +1.7 ps (func FF) and +9.1 ps (shift FF)
   * - add-compare-select loop
     - +3.6 ps in each tile
     - +3.6 ps in each tile
   * - clock report: skew at SS and FF
     - 100.6 ps, 70.7 ps
     - 100.1 ps, 70.7 ps
   * - clock report: insertion at SS and FF
     - 496.5 ps, 327.4 ps
     - 496.0 ps, 327.5 ps
   * - clock report: top registers at SS
     - 435.8 to 496.5 ps
     - 435.8 to 474.6 ps (74.3 ps with derates)
   * - utilization, SLVT share
     - 55.2%, 10.8%
     - 55.2%, 10.7%
   * - scan shift
     - PASS, 49 chains, 15,061 flops
     - PASS, 49 chains, 64 bits through 15,061 flops
   * - reset simulation
     - PASS
     - PASS, no unknown control output from the reset on

Moving the leaf buffer took the top's latest registers from 496.5 to 474.6 ps, but the skew over all flops fell by
0.5 ps only. It is now set by the earliest top register (435.8 ps) and the latest flops of ``u_tile1`` and
``u_tile5`` (496.0 ps), whose tiles spread 62.2 ps inside from the tile's useful skew. The skew is 0.1 ps over the
limit. Closing it needs the earliest top branches later or the tiles' drivers earlier by a few picoseconds.

The hand-off set was collected from run 15 and tile run 09 in the same build (``make handoff-collect``): 20 files,
manifest PASS at commit 5f3bf54.

Open after this run
===================

- Slew at 53 pins at SS (above).
- Routing, DRC and LVS at the hot spot over ``u_decision_mem1_1``, with the route unchanged since run 14.
- Clock skew 100.1 ps at SS.
