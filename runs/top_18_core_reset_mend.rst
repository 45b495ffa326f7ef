=============================================
Top run 18: the RTL with the ring node's fix
=============================================

Top run 18 lays out the RTL of commit aca5fd7, in which the ring node reads the core reset through one more
``ring_clk`` register, with the constraints of commit 9056e56, in which mode ``shift`` times every register. It
is the first whole run of the current flow: the stages to the detailed route ran at commit 926b5b2 and the later
ones at 61089dc, whose flow files are the same. It started from synthesis in a build folder that held only the
tile rebuilt as tile run 09 (``runs/ring_core_reset_split.rst``), with ``make top-route`` and then
``make top-gds top-views`` at the flow's pinned thread counts.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 41,899 cells, 5,376 flops, 11.4% SLVT
   * - tree and its repair
     - setup +23.4 ps, hold +8.5 ps; top registers 466.3 to 503.4 ps at SS, memories 402.5 to 413.1 ps
   * - global route and its repair
     - no overflow, 547,991 um; setup +21.3 ps, hold +5.3 ps; top registers 486.9 to 526.1 ps at SS
   * - detailed route (nine rounds, 14 threads)
     - 36,203 markers after the first round, 968 after the ninth
   * - repair on extracted parasitics
     - setup -16.3 ps and TNS -53.5 ps extracted; 610 pins over slew or capacitance on 99 nets; 4 leaf clock
       buffers moved to their registers; 1 halfway buffer; setup +17.6 ps, hold +5.1 ps after repair; 361 nets
       routed again; its router went from 4,547 to 481 markers, with no pin left without an access point
   * - swap stage
     - setup +17.6 ps, hold +3.8 ps extracted; no swap chosen
   * - final
     - setup +17.6 ps, hold +3.8 ps; top registers 440.0 to 498.6 ps at SS, tiles' clock pins 470.6 to 479.9 ps

The detailed route took from 03:17 to 04:52 UTC and the repair stage from 04:52 to 05:48, both on 14 threads.

The route's 968 markers lay in three places: 320 at ``u_decision_mem2_1``, 285 at ``u_decision_mem1_1``, and a
box of about 500 on M2 to M4 in the strip north of ``u_decision_mem2_0`` and ``u_decision_mem2_1`` (x = 185 to
210 um, y = 98 to 112 um), which holds 1,328 cells at 44% of its area, 51 of them tie cells. The repair stage's
router cleared most of that box. Its 481 markers: 278 at ``u_decision_mem1_1``, 92 at ``u_decision_mem2_1``, 25
at ``u_decision_mem6_1``, 3 at ``u_decision_mem3_1`` and 83 elsewhere; 206 shorts, 240 on M6.

Sign-off
========

``signoff run signoff/rsse_top.toml -j 10 --record`` on the final database printed, in part::

   PASS  slack        39 of 39 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 347 s
   PASS  crossings    9 of 9 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  gatesim      24 of 24 items passed, 478 s
   PASS  rtl          7 of 7 items passed, 652 s
   OPEN  electrical   11 of 13 items passed, 194 s
   OPEN  lvs          6 of 7 items passed, 372 s
   OPEN  routing      4 of 30 items passed, 420 s
   OPEN  drc          3 of 9 items passed, 1106 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rsse_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rsse_top (not signed off): 24 passed; failed: levels; open: routing, drc, lvs, electrical

``levels`` failed because the tile's whole run had been written to a folder of its own. After a whole run of the
tile in its default folder (SIGNOFF PASS, 28 passed), a second whole run of the top (``-j 8``, without
``--record``) printed::

   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 140.83, recorded as 84.925 (within 1.7)
   SIGNOFF FAIL rsse_top (not signed off): 25 passed; failed: record; open: routing, drc, lvs, electrical

The first run's power, 84.9 mW, had left out the tiles, whose power the top takes from the tile's run in its
default folder (140.83 = 84.93 + 8 x 6.99 mW; release 1.0 read 140.59 mW). ``--only power --record`` renewed the
figure in ``runs/signoff.csv``. A third whole run, on the files of commit 640149f, printed::

   SIGNOFF OPEN rsse_top (not signed off): 26 passed; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - top run 15 (release 1.0)
     - top run 18
   * - setup at SS (func)
     - +5.8 ps
     - +17.6 ps
   * - hold at FF (func)
     - +1.7 ps
     - +3.8 ps
   * - setup and hold in mode ``shift``
     - +434.9 ps and +1.7 ps, registers outside clock gates only
     - +443.4 ps at SS, +4.3 ps at SS and +3.8 ps at FF, every register
   * - slew pins over the limit at SS
     - 53
     - 28
   * - clock slew at TT
     - under 60 ps
     - 51.5 ps
   * - router markers (sign-off)
     - 494
     - 477
   * - judged DRC markers
     - 87 in 9 classes
     - 35 in 6 classes
   * - LVS shorts
     - 21
     - 38
   * - static IR drop, worst rail
     - 0.84%
     - 0.76%
   * - cells without taps, fill and decaps
     - 47,664
     - 47,435

Of the 28 slew pins, 19 sit on three nets of 10 pins that ``u_control.u_lms_accumulator``'s ``triple[47]``,
``triple[60]`` and ``triple[76]`` drive through the QN of an ``SDFHx1``. The repair stage read every pin under the
limit on its own parasitics after ``repair_design``. The 477 router markers lie over ``u_decision_mem1_1``'s pin
edge (283) and over ``u_decision_mem2_1`` and the strip north of it (149). The LVS shorts are the router's shorts
there.

Own checks
==========

On the final netlists with sign-off's parasitics (``CHECKS_STAGE=final``):

- ``check-reset``: PASS, 13 output beats of 300 beats.
- ``check-ring-split``: PASS.
- ``check-scan-tile``: PASS, 4 chains through 1,212 flops. ``check-scan-top``: PASS, 49 chains through 15,062
  flops, one more than release 1.0, the ring node's new register.
- ``check-utilization``: PASS, tile 64.6% and 20.9% SLVT, top 55.2% and 10.4% SLVT.
- ``check-flat-timing``: PASS. The add-compare-select loop reads +3.5 ps in ``u_tile1`` and ``u_tile5`` and
  +3.6 ps in the other six. Setup +3.5 ps at SS, hold +12.7 ps at SS and +3.8 ps at FF in mode ``func``; setup
  +443.4 ps at SS, hold +12.7 ps at SS and +3.8 ps at FF in mode ``shift``; all 15,092 registers clocked in every
  session.
- ``check-clocks``: FAIL, skew 101.0 ps at SS (75.1 ps at FF), insertion 498.6 ps at SS and 328.6 ps at FF. The
  earliest flops are ``u_control.u_error_path.echo_err_data``'s at 440.0 ps and the latest ``u_dealer.g_tile[5]``'s
  shift registers at 498.6 ps, behind the leaf buffer ``clkbuf_3_2_0_u_dealer.gated_clk_column1_0_net``, which the
  repair stage moved 33 um to the middle of its 14 registers since their clock slewed over 60 ps. The tiles' flops
  span 444.7 to 496.8 ps.

Outcome
=======

Top run 18 is the best routed top of the current RTL and the layout behind the README's figures. It is not
signed off: routing, DRC and LVS stay open at the memory hot spots, slew at 28 pins, and the clock report's skew
by 1.0 ps.
