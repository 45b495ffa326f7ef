=================================================
Top run 08: clock nets routed first (scratch top)
=================================================

Run 08 judged the clock's global route while the tile was being built again on a new machine. It is a scratch
build (``make top-grt TOP=build/top_s``) against timing views written from the tile's legal placement
(``3_place.odb``), with ``TOP_TILE_LATENCY="155.3 100"`` standing in for the tile's insertion at SS and FF. Its
figures tell one flow from another on the same placement. They are not the design's figures, since the routed
tile's views change the placement.

The flow was that of commit 7909ea5 for the first studies and of commit 8e61c1b for the flow run, with
eight threads.

Cause
=====

Run 07 left the h-tree's centre net detoured round the memory row at global route. Two causes were found:

- The nets that the flow builds by hand (trunk root, centre, the two branches, the four taps and the four memory
  branches, 16 nets) had the signal type. Printed by the study script, each read ``sigtype SIGNAL``, while the
  tree builder's nets read ``CLOCK``. The flow now types every net from the clock ports through buffers and gates
  as a clock net (``flow/top/clock.tcl``; 42 nets changed type on this placement).
- The router takes nets in an order of its own, so signal nets took the tracks along the h-tree's path first.

Studies
=======

Three ways of routing the clock nets ahead of the signal nets were tried, each in a session of its own on the
same tree-stage database:

.. list-table::
   :header-rows: 1

   * - study
     - result
   * - clock nets routed alone (signal nets set special), then the signal nets added with
       ``grt::add_net_to_route`` inside ``-start_incremental`` and ``-end_incremental``
     - the incremental route routed none of the added nets: they were not in the router's net list. Setup
       read +287.0 ps because the signal nets had no parasitics. Dropped.
   * - a first route at infinite capacity, then every signal net routed again incrementally
     - the congestion report kept the infinite resources (1,834,999,062) and the route took 23 s, so the signal
       nets were not routed again at the real capacity. Dropped.
   * - clock nets routed alone, the full route of all nets, and the clock nets' routes from the first taken in
       place of their routes in the second (``write_global_route_segments``, ``read_global_route_segments``)
     - worked, below

On the same placement, with the hand-built nets typed as clock nets:

.. list-table::
   :header-rows: 1

   * - global route, SS, global-route parasitics, no derates
     - clock nets routed with the signal nets
     - clock nets' routes from their own route
   * - top registers
     - 504.1 to 617.8 ps (spread 113.8)
     - 490.5 to 549.5 ps (spread 59.0)
   * - tile clock pins plus the tile's insertion
     - 505.2 to 592.9 ps
     - 493.8 to 505.8 ps
   * - memories
     - 440.3 to 533.1 ps
     - 430.1 to 439.1 ps
   * - setup before repair
     - -1,027.9 ps
     - -1,023.5 ps

The setup before repair is set by slew on long signal nets, not by the clock: ``repair_design`` alone inserted
1,065 buffers in 447 nets and took it to -197.8 ps.

Flow run
========

The flow of commit 8e61c1b, from the clock stage to global route with its repair:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 18417 um
   [INFO GRT-0303] Global routing runtime = 00:00:03
   grt: 826 clock nets routed alone
   [INFO GRT-0018] Total wirelength: 697485 um
   [INFO GRT-0303] Global routing runtime = 00:13:05
   grt: 826 clock nets take their own routes
   grt: setup -1023.5 ps, hold -5.5 ps before repair
   grt: setup 5.3 ps, hold 2.2 ps after repair
   tns max 0.00
   grt: core_clk at SS, 5319 registers, insertion 495.6 to 549.5 ps, mean 516.0, spread 53.8
   grt: core_clk at SS, 40 memories, insertion 452.4 to 464.0 ps, mean 457.7, spread 11.6
   grt: core_clk at SS, 8 tiles, insertion 498.8 to 510.7 ps, mean 504.9, spread 11.9
   grt: core_clk at FF, 5319 registers, insertion 261.8 to 302.8 ps, mean 277.3, spread 41.0

The full route ended with no overflow. Read by guide in ``5_1_grt.odb``, the centre net holds 173.9 um of M4
for its 172 um run in the south strip (run 07: 184 um of M4 and 136 um of M5), and each branch net 103.7 um of
M6 and 25.7 um of M5. The tap nets also hold guide boxes on M2 and M3, 22 to 58 um a net summed over the boxes;
these were not read box by box.

Next
====

The same stages on the routed tile's views, then the detailed route.
