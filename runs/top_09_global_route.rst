=======================================================
Top run 09: global route on the routed tile's views
=======================================================

Run 09 took the top from synthesis to global route with its repair (``make top-grt``, eight threads on cores
0 to 7), against the views of the tile rebuilt on a new machine (tile run 09's figures, ``runs/tile_09_useful_skew.rst``).
The checkout was at commit f6596fe, whose flow files are those of commit 8e61c1b: the clock nets typed as clock
nets and routed alone first (``runs/top_08_clock_first.rst``). It stopped there on purpose: the detailed route of
the same flow on the scratch top of run 08 did not converge (below), so a detailed route of this database would
not have ended inside the session.

.. image:: ../doc/images/rsse_top_run09_grt.png

The picture (``doc/images/rsse_top_run09_grt.png``, made by ``scripts/layout_picture.py`` from this run's
``5_1_grt.odb``) shows the band after the global route's repair; it draws cells, not wires.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - die 347.760 x 173.880 um (frozen), band 47.840 um tall, top utilization 52.4% of the band's free area
   * - legal placement, ideal clocks, SS
     - setup +2.1 ps, hold +11.2 ps, TNS 0; ``make top-check`` passes (echo-error and reorder registers held)
   * - tree stage, SS, placement parasitics, no derates
     - top registers 469.6 to 508.5 ps (mean 485.9), tile clock pins plus the view's longest path (180.0 ps) 504.4
       to 512.9 ps, memories 423.7 to 436.1 ps; 42 nets of the clock network typed as clock nets
   * - tree stage repair
     - setup -275.6 ps and hold -63.8 ps before, +14.9 ps and +6.3 ps after; 39 buffers for slew, 1,236 hold
       buffers
   * - clock nets routed alone
     - 809 nets, 18,336 um, 3 s
   * - full global route
     - 668,970 um, no overflow, 27 min 12 s; setup -951.4 ps and hold +0.4 ps before repair
   * - global-route repair
     - 984 buffers in 409 nets for slew and capacitance, 59 cells resized, 29 hold buffers; setup +12.1 ps,
       hold +0.5 ps, TNS 0 after it

Clock at global route
=====================

At SS with global-route parasitics and no derates, after the repair:

.. list-table::
   :header-rows: 1

   * - group
     - insertion
   * - top registers (5,319)
     - 480.3 to 524.3 ps, mean 501.0
   * - tile clock pins plus the view's longest path
     - 508.5 to 518.5 ps, so the tile pins lie at 328.5 to 338.5 ps
   * - memories (40 clock pins)
     - 432.7 to 444.0 ps, 57 ps ahead of the registers' mean
   * - FF, top registers
     - 257.7 to 287.4 ps

With the tile view's shortest and longest paths (130.6 and 180.0 ps), the tiles' registers lie at 459.1 to
518.5 ps, so all flops of the nine instances lie at 459.1 to 524.3 ps: a spread of 65.2 ps and an insertion of
524.3 ps, against 100 and 595 ps. These are global-route figures without derates; the limits are judged on
extracted parasitics with derates by ``make check-clocks``, which has no routed database of this flow to read.

The worst setup endpoints after repair are the echo-error output registers (+12.1 ps at
``u_control.u_error_path.echo_err_data[16]``), held beside their pins.

Detailed route of the scratch top
=================================

The scratch top of run 08 (same flow, tile views from placement) was routed in detail on twelve threads beside
this run. The first round left 124,281 markers in 48 minutes; the second was still at 96,525 markers at 90% after
63 minutes, when it was stopped. Run 05 (layer adjustment 0.10, clock nets routed with the signal nets) left
39,514 after its first round and 1,217 after its fifth. The likely cause, read from the figures and not yet
measured on the congestion map, is that the global route at an adjustment of 0.0 fills the band's edges to a
capacity that the detailed router cannot realize; at 0.10 the global router did not clear its overflow (run 07).

Studies on this run's database
==============================

Two studies ran on copies of this run's databases, each on seven threads, with the flow's scripts changed only as
stated:

.. list-table::
   :header-rows: 1

   * - study
     - result
   * - the global route of this flow without its clock-first step (the clock nets still typed as clock nets),
       from this run's tree-stage database
     - 664,828 um, no overflow, 29 min 7 s; setup -931.1 ps and hold -55.3 ps before repair; top registers
       492.5 to 625.7 ps at SS (spread 133.3), memories 447.1 to 547.7 ps, tile pins plus 180.0 ps 526.1 to
       619.2 ps; after the flow's repair, setup -619.5 ps, hold -23.0 ps, TNS -19,941.5 ps. With the clock-first step
       the same database gave 477.9 to 521.2 ps (spread 43.3) before repair and +12.1 ps, TNS 0 after it.
   * - the detailed router's first round on this run's ``5_1_grt.odb`` (filler, then ``detailed_route
       -droute_end_iter 1``)
     - 108,844 markers after the first round, in about an hour; the second round was at 83,611 markers at 90%
       after about 75 minutes when the session's time ran out, so no marker report by layer was written

So typing the nets alone does not keep the h-tree's routes; the clock-first step does. The detailed router's first
round on the design leaves about as many markers as on the scratch top. A first round of the detailed router on
the global route without the clock-first step, to tell whether the clock routes add to them, was stopped
before it ended, for lack of time.
