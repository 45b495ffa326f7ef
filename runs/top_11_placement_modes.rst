==================================================================
Top run 11: the global placer's timing and routability modes
==================================================================

Run 10 left the top's detailed route not converging, with the band's east strips carrying more wire than the
router could place beside their cells (``runs/top_10_graded_adjustment.rst``). Run 11 read the global placer's
log for the cause of the long nets, and found that its timing-driven mode had never run.

Cause
=====

The top's global placement ran ``global_placement -timing_driven -skip_io``. With ``-skip_io`` OpenROAD's placer
leaves the ports out and runs neither its timing-driven nor its routability-driven mode. Its log of run 09 holds
no timing-driven round (``GPL-0100``), and three scratch placements of run 09's guided floorplan, each adding
``-routability_driven`` with or without ``-timing_driven`` and with other routability settings, finished at the
same iteration (431) with the same overflow and wire as the flow's, to the last digit::

   431 |   0.0991 |  3.543060e+05 |          |  4.29e-05 |

Without ``-skip_io`` the same call runs two timing-driven rounds and five routability rounds::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO GPL-0101]    Iter: 275, overflow: 0.630, keep resizer changes at: 0, HPWL: 357998110
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.

The routability mode could not bring its estimate of the band's congestion below its target (1.06 against
1.01) and kept the inflation of its least congested round.

The timing-driven rounds repair the netlist while they run, and by default keep the repair. Kept, it left the
write pins of ten decision memories (tiles 0, 1, 3, 4 and 7) on nets without a driver; the flow's setup check
after global placement then failed on 710 unconstrained endpoints::

   check: check_setup reports 711 lines
   Error: global_place.tcl, 62 checks failed: 1

The placer therefore repairs only virtually (``-keep_resize_below_overflow 0``), and the repair stays at legal
placement, as before.

Flow change
===========

``flow/top/global_place.tcl``: ``global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0``
in place of ``global_placement -timing_driven -skip_io``. Nothing else changed. The guide step still holds the
echo-error registers while the placer runs, and the floorplan check passes on the new placement.

A second variant added half as many M5 straps in the band (pitch 3.456 um, ``flow/top/pdn.tcl``), since run 10
found the router's markers 1.56 times as frequent under the strap pairs. Both ran in build folders of their own,
from the flow of commit 86c661f with the change above, on seven cores each. Commit 8c4a041 landed both changes;
its two scripts differ from those that ran only in their comments.

Results
=======

.. list-table::
   :header-rows: 1

   * - stage, SS
     - run 10 (placer with ``-skip_io``)
     - run 11
     - run 11, half the M5 straps
   * - global placement: iterations, cell area
     - 431, 6,293.1 um2
     - 826, 6,367.4 um2
     - 826, 6,353.8 um2
   * - legal placement: setup before and after repair
     - -196.5 ps, +2.1 ps
     - -384.1 ps, +56.4 ps
     - -319.3 ps, +41.2 ps
   * - tree stage: setup and hold after repair, hold buffers
     - +14.9 ps, +6.3 ps, 1,236
     - +25.6 ps, +6.9 ps, 1,366
     - +17.8 ps, +8.0 ps, 1,256
   * - tree stage: top registers (placement parasitics)
     - 464.2 to 503.0 ps
     - 435.0 to 501.8 ps
     - 461.5 to 507.9 ps
   * - global route: wire, route time, extra rounds
     - 709,720 um, 62 min 46 s, 46
     - 656,968 um, 11 min 11 s, 20
     - 656,369 um, 13 min 18 s, 28
   * - global route: setup before repair
     - -1,309.0 ps
     - -599.1 ps
     - -887.6 ps
   * - global route: repair buffers, hold buffers
     - 1,292 in 518 nets, 18
     - 995 in 402 nets, 39
     - 1,068 in 413 nets, 91
   * - global route: setup and hold after repair
     - +1.5 ps, +0.7 ps
     - +18.8 ps, +5.1 ps
     - +7.7 ps, +4.9 ps

Every global route cleared its overflow at the graded adjustment. Run 11's demand fell on every layer against
run 10's (M2 176,784 against 187,545 tracks, M3 263,931 against 272,542, M4 161,174 against 180,199, M5 146,162
against 159,789, M6 184,177 against 203,300, M7 40,700 against 53,414).

The earliest top register of run 11's tree stage (433.4 ps) is a single register on its own leaf of the adaptation
unit's gate copy in column 1; the next earliest stand at 464.5 ps.

Detailed route
==============

Each variant's global route went on to the flow's detailed route, on seven threads each, side by side. After the
router's first round:

.. list-table::
   :header-rows: 1

   * - first round
     - run 10 (twelve threads)
     - run 11 (seven threads)
     - run 11, half the M5 straps (seven threads)
   * - markers
     - 90,469
     - 75,684
     - 60,524
   * - M2 shorts, M3 spacing, M4 shorts, M4 end-of-line keep-out
     - 13,126, 6,903, 7,055, 8,855
     - 9,404, 6,765, 5,410, 7,467
     - 8,692, 3,637, 3,530, 5,148
   * - time
     - 35 min
     - 63 min
     - 60 min

Half the straps took off a fifth of the markers left by the placement change alone, most of them on M3 and M4,
the layers that the strap vias block. The run without the strap change was stopped after its first round, so that
its cores served the rest, and both changes stand in the flow. Run 05 left 39,514 markers after its first round.

The route with both changes went on. Its rounds against run 10's:

.. list-table::
   :header-rows: 1

   * - after round
     - run 10
     - run 11, half the M5 straps
   * - 1
     - 90,469 (35 min, twelve threads)
     - 60,524 (60 min, seven threads)
   * - 2
     - 65,400 (39 min)
     - 33,378 (73 min)
   * - 3
     - 63,850 (about 45 min)
     - 31,499 (67 min)

The second round took off 45% of the markers, against 28% in run 10, and the third 6%, against 2%. The second
round's table::

   [INFO DRT-0199]   Number of violations = 33378.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    895      0    665      0    260      0     49      0
   EOL                  0   1114      0    795      0    702      0    160      0     73      0      8
   Metal Spacing       27    828      0   2440      0   1054      0    155      0    180      0     12
   Recheck              7    224      0    146      0     16      0      0      0      0      0      0
   Short                0   5255    200   1771     39   2671     24    247     12    976      3      4
   eolKeepOut           0   4500      0   2579      0   3983      0    843      0    433      0     26

The third round's table::

   [INFO DRT-0199]   Number of violations = 31499.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      0      0      0      0      1      0      0
   Cut Spacing          0      0      1      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    869      0    654      0    239      0     55      0
   EOL                  0   1076      0    731      0    679      0    150      0     56      0      9
   Metal Spacing       21    775      0   2290      0    974      0    140      0    154      0     12
   Recheck              3    190      0    106      0      8      0      0      0      0      0      0
   Short                0   5080    174   1617     35   2633     22    211      8    826      6     10
   eolKeepOut           0   4309      0   2402      0   3873      0    718      0    361      0     21

Like run 10's, the route slows after its second round, at half run 10's count. After this record was first
written the route went on: 21,193 markers after its fourth round (87 min) and 18,512 after its fifth (60 min), with
4,081 M2 shorts, 2,407 M2 end-of-line keep-out markers and 1,788 M4 shorts still in the fifth round's table. It was
stopped early in its sixth round when the machine's session ended, so its extraction, repair and finish never ran.
The router's first round, repeated in a scratch folder on fourteen threads, left the same 60,524 markers in 26 min.

.. image:: ../doc/images/rsse_top_run11_grt.png

The picture (``doc/images/rsse_top_run11_grt.png``, made by ``scripts/layout_picture.py`` from the ``5_1_grt.odb``
of the variant with half the straps) shows the band after the global route's repair, west to east, north up. It
draws cells, not wires: flops and clock gates red, other logic green, large clock buffers blue, memories orange.

Uniform adjustment on the new placement
=======================================

Run 10 graded the layer adjustment because 0.10 on every layer did not clear on the old placement. On run 11's
tree stage (half the straps) a global route at 0.10 on every layer clears: 669,881 um in 18 min 43 s, setup
-781.3 ps before repair and +13.3 ps after it, hold +5.1 ps, with 1,197 repair buffers in 492 nets and 72 hold
buffers. Its detailed route was started beside the graded one, on seven threads; it left 22,166 markers at 30% of
its first round, where the graded route had 20,064 at the same point. On that partial count the flow keeps the
graded adjustment; the uniform route was left running too.

Next
====

- The router wrote no marker report before it was stopped. The cause of the remaining markers was read from the
  placement instead, in run 12 (``runs/top_12_band_margins.rst``).
- The tree stage of run 11 without the strap change had one register 31 ps ahead of all the others, alone on a
  leaf of the adaptation unit's gate copy in column 1 (433.4 ps at SS against 464.5 ps for the next); the balance
  step measures a branch's mean, not its earliest sink.

