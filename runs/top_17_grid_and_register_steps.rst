=====================================================================
Top run 17: pins and straps off the grid's conflicts, register steps
=====================================================================

Run 17 takes top run 14's synthesized netlist (the same ``1_synth.v``) through every later stage in a scratch build,
on tile run 09's views, with the flow of commit 0da3a2e: the changes of commit 0e37554 landed after its placement
passed the floorplan check, and those of 0da3a2e after its second tree stage, before its detailed route. The
current flow differs from it by commit 0e5342e (below). It puts into one run the changes that run 15's sign-off run
and run 16's record justify:

- Pins. Sign-off judged 22 of run 15's 87 DRC markers at the west pins, and 6 more there in classes that it does
  not judge (``M4.S.1``, ``M4.S.3``, ``M4.AUX.3``, ``M6.S.2``, ``M6.S.3`` and ``V3.S.2`` at x = 0.24 to 0.35 um). The GDS shows their cause: the M5 strap pair at x = 0.24 to
  0.55 um stacks vias from every M2 rail, and their M4 pads (0.104 um wide) stood 0.018 um from the M4 pins on the
  track next to a rail; where an M6 pin stood on an M6 strap, the power grid cut the strap short beside it. A west or
  east pin now takes the free track nearest its even place: an M4 pin at least 0.06 um from a rail's centre, an M6
  pin one track clear of every M6 strap.
- M5 straps. The keep-out table keeps the band's straps out of the SRAM halos. In runs 14 and 15 strap pairs stood
  in 13 halos, one of them over the pin column of ``u_decision_mem1_1`` (x = 128.11 to 128.42 um), where the router
  left most of its markers. A pair in a halo or within 0.3 um of a pin edge now moves over the SRAM's body, on the
  same track grid (15 pairs). Every gap of the SRAM row keeps a pair across its rows.
- Leaf clock steps: the rounding of run 16, three tenths of a step (not traced to run 16's skew gain, see its
  record).
- Repair stage: the halfway buffers' nets repaired again (commit 3d647ff), without run 16's margin.

The floorplan check holds the pins and straps. On run 15's placed database it fails, as it should: 13 SRAM halos
with M5 straps and 37 west or east pins beside the grid's shapes. On run 17's it passes.

Placement
=========

.. list-table::
   :header-rows: 1

   * - figure
     - runs 14 and 15
     - run 17
   * - placed setup at SS (ideal clocks)
     - +60.1 ps
     - +16.7 ps
   * - placed hold
     - +10.5 ps
     - +10.5 ps
   * - design area (legal placement)
     - 50,546 um2
     - 50,540 um2
   * - floorplan check
     - fails (grid rules added in this run)
     - passes: 0 pins beside the grid's shapes, 202 M5 strap shapes, none in a halo

Clock tree
==========

The first tree stage of run 17 put one register far ahead of all others. The script of the own clock report's
arrivals, run on the tree-stage database (placement parasitics), read ``u_advance.advance_column_q[0]`` at 432.5 ps at
SS and the next top register at 464.4 ps. The tree builder had hung it on ``clkbuf_2_1__f_clock_band_2_net``, a
BUFx12f that also drives nine buffers. The leaf steps take the mean of every register below a leaf, so the mean of
the subtree stood on the target and hid the register. Global route then read the top's registers at 450.1 to 523.9
ps. The detailed route was stopped ten minutes in.

The leaf steps now measure registers hung on a net that also drives buffers apart from the subtree, and give them a
delay chain of their own (commit 0da3a2e). The tree stage was run again from the same placement:

.. list-table::
   :header-rows: 1

   * - figure, tree stage at SS (placement parasitics)
     - runs 14 and 15
     - run 17, first tree
     - run 17
   * - leaves and register groups stepped in the three leaf passes
     - 26, 40, 11 leaves of 537
     - 63, 24, 1 leaves of 541
     - 29, 7, 0 leaves and 36, 16, 1 register groups
   * - top registers after the stage's repair
     - 455.4 to 492.1 ps
     - 431.3 to 497.7 ps
     - 461.4 to 504.2 ps
   * - tiles' clock pins
     - 496.8 to 500.6 ps
     - 496.8 to 500.6 ps
     - 496.8 to 500.6 ps
   * - setup and hold after the stage's repair
     - +18.7 ps, +8.2 ps
     - +14.9 ps, +8.3 ps
     - +17.9 ps, +7.9 ps

The chains' last step was a BUFx2, which drove 11 to 18 registers. The tree stage read 123 of the chains' 492
registers over 60 ps of clock slew at SS (worst 74.3 ps; run 15's tree stage: 1 register over 60 ps in all), and the
repair stage moved 9 of these buffers for slew. Commit 0e5342e makes the last step a BUFx4, or a BUFx8 above 16
registers. A scratch tree stage from run 17's placement with it (one core, not used further) read the chains'
registers at 43.2 ps at most, 3 top registers over 60 ps in all, and the top's registers at 461.7 to 500.4 ps.

Global route
============

No overflow, 551,004 um of wire (run 14: 550,502 um). Setup -34.5 ps before the stage's repair and +7.4 ps after it,
hold +5.2 ps. The top's registers at 483.2 to 529.5 ps at SS, the tiles' clock pins at 511.7 to 513.6 ps (run 14:
476.3 to 515.9 ps and 510.8 to 513.2 ps).

M6 over the memories in the global route (``5_1_merged.segs``), counted as in run 15's record, for the memories that
carry the most:

.. list-table::
   :header-rows: 1

   * - memory
     - run 14: M6 use, rows full
     - run 17: M6 use, rows full
   * - ``u_decision_mem1_1`` (R0)
     - 88%, 26
     - 89%, 28
   * - ``u_decision_mem0_1`` (R0)
     - 67%, 5
     - 71%, 13
   * - ``u_decision_mem2_1`` (R0)
     - 68%, 5
     - 71%, 9
   * - ``u_decision_mem6_1`` (R0)
     - 71%, 9
     - 73%, 11
   * - ``u_decision_mem5_0`` (MY)
     - 68%, 6
     - 69%, 7
   * - ``u_decision_mem7_0`` (MY)
     - 67%, 4
     - 71%, 12

The strap moves left the M6 load over ``u_decision_mem1_1`` as it was; the placement's new spread loaded
``u_decision_mem0_1`` and ``u_decision_mem7_0``.

Detailed route
==============

Nine rounds on fourteen threads, 2 h 12 min:

.. list-table::
   :header-rows: 1

   * - round
     - run 14 markers
     - run 16 markers
     - run 17 markers
   * - 1
     - 37,377
     - 36,144
     - 36,569
   * - 2
     - 11,211
     - 10,828
     - 10,527
   * - 3
     - 8,896
     - 8,850
     - 9,092
   * - 4
     - 1,844
     - 1,899
     - 1,853
   * - 5
     - 977
     - 996
     - 1,071
   * - 6
     - 826
     - 807
     - 880
   * - 7
     - 683
     - 741
     - 786
   * - 8
     - 637
     - 687
     - 776
   * - 9 (the route's end)
     - 559
     - 657
     - 737

Markers at the route's end by place (within 2 um of a memory's outline):

.. list-table::
   :header-rows: 1

   * - place
     - run 14
     - run 16
     - run 17
   * - ``u_decision_mem1_1``
     - 393
     - 146
     - 379
   * - ``u_decision_mem0_1``
     - 8
     - 31
     - 200
   * - ``u_decision_mem2_1``
     - 64
     - 363
     - 123
   * - ``u_decision_mem6_1``
     - 16
     - 0
     - 19
   * - ``u_decision_mem3_1``
     - 1
     - 17
     - 5
   * - elsewhere
     - 77
     - 100
     - 11

Across runs 14, 16 and 17 the markers follow the global route's full gcell rows over an R0 memory. The four cases
with 13 or more full rows (``u_decision_mem1_1`` in runs 14 and 17, ``u_decision_mem2_1`` in run 16,
``u_decision_mem0_1`` in run 17) ended with 200 to 393 markers; the eleven other cases of these five memories in
the three runs' records, with 2 to 11 full rows, ended with 0 to 146. The strap pair moved off the pin column of ``u_decision_mem1_1`` did not lower
its markers.

Repair stage
============

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (on run 14's route)
     - run 17
   * - extracted after the route: setup, hold
     - -32.6 ps, -0.2 ps
     - -37.4 ps, +2.0 ps
   * - pins over slew or capacitance on extracted parasitics, before the repair
     - 351 on 74 nets
     - 413 on 63 nets
   * - clock nets over 60 ps at registers, leaf buffers moved
     - 1, 1
     - 11, 11 (9 of them the register chains' BUFx2, above)
   * - pins over slew after ``repair_design``; halfway buffers; after their repair
     - 22; 8; not repaired
     - 53; 4; 0
   * - after the stage's setup and hold repair (estimates)
     - +6.4 ps, +5.0 ps
     - +11.8 ps, +5.3 ps
   * - nets routed again
     - 273
     - 249
   * - router attempts (DRT-1231 restarts)
     - 1 (none)
     - 3: the first stopped in its first round on ``u_control.u_error_path.weighted_error[80]``'s scan-enable
       pin, the second after 6,604 and 4,078 markers on ``u_control.u_lms_accumulator.single[86]``'s; the stage
       took each net's wires out and started its router again
   * - router markers by round (the last attempt)
     - 3,783 in the first round, 504 at the end
     - 7,840, 5,299, 5,187, 4,771, 4,726, 4,717, 4,707, 4,700, 4,700 at the end

The repair stage's router did not converge. Its 4,700 markers stand all over the band: 1,337 at
``u_decision_mem1_1``, 558 at ``u_decision_mem0_1``, 359 at ``u_decision_mem2_1`` and 1,891 away from every memory;
1,908 of them are shorts. Both restarts followed a scan-enable pin of ``u_control`` left without an access point. Each
restart takes one net's wires out and routes again from the state that the stopped router left, and the third
attempt began from twice the first attempt's markers. Run 15's repair stage needed no restart. The stage took
about 3 h 4 min, against 1 h 33 min in runs 15 and 16.

Swap and final stages
=====================

The swap stage found setup -7.5 ps and hold -0.9 ps on its extraction and made 1 swap, keeping every wire. The final
report on the final database's own extraction reads setup +5.8 ps, hold -0.9 ps, 33 pins over the slew limit at SS
(worst 355.6 ps at ``_41336_/A``), and, at SS, the top's registers at 434.9 to 496.1 ps and the tiles' clock pins at
468.9 to 473.1 ps (run 15: 435.8 to 474.6 ps and 473.8 to 480.0 ps). Both figures rest on a route with 4,700
markers, 1,908 of them shorts.

No whole sign-off run was made of this database, since its route is not fit for hand-off. A partial run (``signoff
run signoff/rsse_top.toml --only drc,parasitics,slack,clocks,electrical -j 12`` in the scratch build, with the
pending list of commit 26555a4) and the own clock report (``make check-clocks CHECKS_STAGE=final``, on its netlist
and parasitics and tile run 09's) read, on a route with 4,700 markers:

.. list-table::
   :header-rows: 1

   * - check
     - run 15 (release 1.0)
     - run 17
   * - parasitics
     - PASS
     - PASS
   * - slack: setup at SS, hold at FF
     - +5.8 ps, +1.7 ps
     - PASS at SS; hold -0.9 ps at FF on 2 endpoints (``u_control.u_coefficient_broadcast.coef_index[3]`` to
       ``u_coefficient_stage0.data_q[10]``'s scan input)
   * - electrical: pins over the slew limit
     - 53 at SS; none at TT and FF
     - 33 at SS (worst 355.6 ps at ``_41336_/A``); none at TT and FF
   * - clocks: clock slew at TT
     - PASS (50.3 ps at most)
     - FAIL: 13 pins over 60 ps, worst 66.5 ps at ``u_advance.reset_tile_q[1]``
   * - drc: rule classes that stock blocks never break, markers (126 of 630 windows)
     - 9, 87, 22 of them at the west pins
     - 9, 74, none at the west pins; 42 over ``u_decision_mem1_1`` (x = 128.7 to 136.5 um), the others at
       ``u_decision_mem0_1`` and ``u_decision_mem2_1``'s pin edges
   * - own clock report: skew at SS, insertion at SS
     - 100.1 ps, 496.0 ps
     - FAIL: 101.3 ps, 496.1 ps; 69.1 ps and 321.4 ps at FF
   * - top registers, tiles' flops at SS (own clock report)
     - 435.8 to 474.6 ps; 447.8 to 496.0 ps
     - 434.9 to 496.1 ps; 443.4 to 489.0 ps

The clock report's latest flops are the 13 registers (12 of ``u_coefficient_stage1``, 1 of ``u_advance``; 493.2 to
496.1 ps)
behind ``clknet_2_1__leaf_clock_band_1_net_registers_delay144``, one of the register chains' BUFx2 last steps, which
the repair stage had moved for their clock slew; the same pins fail the clock slew check. Commit 0e5342e sizes that
step. The earliest top register is ``u_dealer.line_samples[5]`` (434.9 ps). The tiles' flops arrive 4 to 7 ps earlier
than in run 15, so the skew over the nine instances is the top's own. The DRC deck found no marker of a judged
class at the west pins, where run 15 had 22, and 2 there in a class that it does not judge (``M4.S.3``), where run 15
had 6.

Outcome
=======

- The pin rule removed run 15's 22 judged DRC markers at the west pins: sign-off's deck judged none there on run
  17.
- The strap moves did not relieve ``u_decision_mem1_1``: its global-route load (89%, 28 full rows) and its markers
  (379 after the route) stand as in run 14. The route ended at 737 markers, worse than run 14's 559, with a new hot
  spot at ``u_decision_mem0_1`` where the placement's spread filled 13 rows.
- The register steps removed the early register of the tree stage (432.5 ps to at least 461.4 ps at SS) and put the
  top's earliest register 7 ps later than run 14's at global route, but at sign-off the earliest top register stands
  where run 15's did (434.9 ps against 435.8 ps), and the chains' undersized last step made the latest (496.1 ps)
  and failed the clock slew check: skew 101.3 ps.
- The repair stage's restarts on a pin without an access point are a cause of failure of their own: two restarts
  left 4,700 markers.
- Best routed top: top run 15 stays the best routed database (release 1.0).

.. figure:: ../doc/images/rsse_top_run17.png

   Top run 17, final database (``make top-picture``'s script, ``scripts/layout_picture.py``, on the run's final
   DEF): tiles, memories, flops and logic. The release's picture, of top run 15, is ``rsse_top_run15.png``.
