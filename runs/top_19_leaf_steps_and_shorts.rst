=====================================================================
Top run 19: leaf buffers moved with their steps, and a short repair
=====================================================================

Top run 19 takes top run 18's detailed route (``5_2_route.odb``, flow of commit 926b5b2) through the repair stage
of commit 6c029f3 and a new short-repair stage, to find the causes of two figures in which top run 18 was worse
than top run 15 (release 1.0): the own clock report's skew (101.0 ps at SS against 100.1 ps) and the shorts in
the traced layout (38 against 21). Every stage ahead of the repair stage is top run 18's. The run is partial:
no whole sign-off run and no own check has judged its layout, and the README's figures stay top run 18's.

Causes
======

Clock skew. On top run 18's route the repair stage moved the leaf buffer
``clkbuf_3_2_0_u_dealer.gated_clk_column1_0_net`` (``BUFx12f``) 33 um to the middle of its 14 registers, whose
clock slewed over 60 ps. Its driver, the ``BUFx2`` step ``clkbuf_3_2_0_u_dealer_gated_clk_column1_0_net_delay154``
that the clock stage had put ahead of it, stayed where it was and then drove a 45 um wire into the leaf. The 14
registers became the latest of the top, 498.6 ps at SS against 480.6 ps for the next. A probe on that route with
the placement's parasitic estimates for every net read the registers' latest clock at 493.8 ps in place, 511.8 ps
with the leaf moved alone and 486.4 ps with the leaf and its step moved together. With the route's extraction
the registers had stood at 476.1 ps before the move. The timer keeps the route's extraction for a moved cell's
nets, so the repair stage never saw the move's effect. Commit 6c029f3 moves each moved leaf's single-load steps
with it.

Shorts. The traced layout counts each set of nets that the router's shorts join as one short; the router's own
report gives the same count (38 sets on top run 18's repair stage, as sign-off's LVS check read). On the repair
stage of this run, 13 of its 34 sets lay in one cluster of ``u_control.u_lms_accumulator``'s gates in the rows
north of ``u_decision_mem2_1``'s pin edge (x = 195.9 to 198.1 um, y = 103.8 to 107.4 um), on M2 to M4 between the
gates' own nets; the others lay on M6 over the memories' pin edges at ``u_decision_mem1_1``,
``u_decision_mem2_1``, ``u_decision_mem6_1`` and ``u_decision_mem3_1``. Commit 3a37af7 added a short-repair stage:
gates beside a short on M1 to M4 outside a memory are spread with two sites of padding, every other cell stays,
and every shorted signal net, every net of a moved gate and every net over the slew limit is laid again; the
route is kept only if it leaves fewer sets.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - repair on extracted parasitics (commit 6c029f3)
     - as top run 18 up to its router: setup -16.3 ps extracted, 610 pins over slew or capacitance on 99 nets,
       4 leaf buffers moved, ``clkbuf_3_2_0_u_dealer.gated_clk_column1_0_net`` with its ``BUFx2`` step, 1 halfway
       buffer, setup +17.6 ps and hold +5.1 ps on the stage's estimates, 362 nets routed again; its router went
       from 4,565 to 429 markers (top run 18: 481), leaving 34 sets of shorted nets (top run 18: 38)
   * - swap stage, then the final stage (order of commit 3a37af7)
     - setup -48.6 ps and TNS -227.4 ps on the repair stage's extraction, on a path from
       ``u_control.u_error_path.clamped[41]`` to ``echo_err_data[27]``'s register through a net that the stage's
       router took round the hot spot (``wire10460``'s, 53.6 fF and 420.7 ps of slew at SS); 27 threshold swaps
       gave +5.4 ps; final report +5.4 ps and hold +3.4 ps
   * - short repair (commit 3a37af7, on the swapped database)
     - 33 shorts on M1 to M4 outside the memories, 120 gates beside them, 74 of them moved; 175 nets in shorts and
       15 more over the slew limit, 369 nets laid again; its router ended at 337 markers and 26 sets of shorted
       nets; the route was kept
   * - final
     - setup -4.6 ps and TNS -6.2 ps at SS, hold +3.6 ps; top registers 440.9 to 479.5 ps at SS (top run 18:
       440.0 to 498.6 ps), memories 376.3 to 388.9 ps, tiles' clock pins 470.8 to 479.8 ps

The repair stage ran from 09:25 to 10:27 UTC and the short repair from 14:28 to 15:22 UTC, each on 14 threads.

After the short repair nine of the 26 sets still lay in the gate cluster, now from x = 193.8 to 197.4 um; the
spread gates took the cluster a few um west rather than clearing it. 17 sets lay on M6 over the memories.

The new wires of the short repair cost 10.0 ps of setup after the swaps had been chosen, so the flow was put in
the order repair, short repair, swaps, final: the swap stage then times the short repair's own extraction. That
order was tried once by hand on the short repair's database of this run, which already held the first 27 swaps;
its result is given below.

Result of the reordered stages
==============================

The swap stage on the short repair's extraction read setup -4.6 ps (TNS -6.2 ps), chose 13 more threshold swaps
and reached +4.6 ps; the final report read setup +4.6 ps and hold +3.6 ps, top registers 440.9 to 479.5 ps at SS.
The GDS was streamed by hand with the flow's command. On that final database:

- ``signoff run signoff/rsse_top.toml --only parasitics,lvs -j 8``: parasitics PASS; lvs OPEN, 26 shorts
  (top run 18: 38), with ``VDD`` and ``VSS`` no longer joined to each other.
- ``make check-clocks CHECKS_STAGE=final``: PASS, skew 99.5 ps at SS and 75.2 ps at FF, insertion 496.5 ps at SS
  and 328.1 ps at FF; top registers 440.9 to 479.5 ps at SS (skew 81.4 ps among them), the latest flops now the
  tiles'.

No other sign-off check and no other own check ran on this layout.

.. figure:: ../doc/images/rsse_top_run19.png

   Top run 19's final database (reordered swaps and final, run by hand), drawn by ``scripts/layout_picture.py``.

Outcome
=======

Not a layout for hand-off: no whole sign-off run has judged it. The clock report passes (99.5 ps against top run
18's 101.0 ps), so the leaf step move mends the skew regression. LVS fell from 38 to 26 shorts, still over top
run 15's 21, so the short repair mends part of that regression only. Setup after the reordered swaps, +4.6 ps,
is 1.2 ps under top run 15's +5.8 ps. The reordered flow as a whole (short repair on the unswapped repair stage)
has not run. Top run 18 stays the layout
behind the README's figures and the hand-off set.
