===============================
RSSE detector integration notes
===============================

``rsse_top`` is a hard block of 347.76 x 173.88 um that holds eight ``rsse_tile`` instances, 20 SRAMs and the
band logic between them. It takes samples from the DSP at its west edge, returns the weighted echo error there,
and delivers symbols to the PCS at its east edge. Its core clock and core reset enter at the southwest corner,
and the register ring, its reset and the test pins sit in one group in the middle of the south edge. The block
draws its supply from bumps on its own M9 straps.

The figures below are those of top run 25, the layout from which the hand-off set is collected: the current RTL
and constraints laid out by the flow of commit fa98be2 (run record Top run 25), with sign-off's whole run and the
own checks on its final database and on tile run 09, whose whole sign-off run reads SIGNOFF PASS with the current
constraints. The top is not signed off.

Outline
=======

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - outline, origin at the lower left corner
     - 347.76 x 173.88 um (60,468.5 um2), LEF class ``BLOCK``
     - top run 25, LEF
   * - tile outline, eight instances inside
     - 79.38 x 61.02 um
     - tile run 09, LEF
   * - signal layers of the block
     - M1 to M7
     - top run 25
   * - supply layers of the block
     - M1 to M9, with M8 and M9 for supplies alone
     - top run 25
   * - obstruction in the abstract view
     - M1 to M9 and the threshold implant layers over the whole outline
     - top run 25, LEF

The chip routes nothing over the block, because the abstract view obstructs every layer. The tiles stand in two
rows of four, ``u_tile0`` to ``u_tile3`` in the north row and ``u_tile4`` to ``u_tile7`` in the south row, with the
SRAM band between them. Their places and the band's layout are given in the specification, section Floorplan.

Pins
====

Every signal pin of the top is 0.2 um deep from the outline. Pins on the west and east edges are 0.032 um wide
on M6 and 0.024 um on M4, and pins on the south edge 0.032 um on M7 and 0.024 um on M5. Bits of a bus alternate
between the two layers of their edge. Coordinates are pin centres from the block's origin. The north edge has no
pin.

.. list-table:: Top pins (top run 25, LEF)
   :header-rows: 1

   * - pin
     - edge
     - layers
     - position
   * - ``core_clk``
     - south, southwest corner
     - M5
     - x = 1.020 um
   * - ``core_rst_n``
     - south, southwest corner
     - M5
     - x = 1.404 um
   * - ``sample_in_valid``
     - west
     - M4
     - y = 62.508 um
   * - ``sample_in_data[47:0]``
     - west
     - M4, M6
     - bit 0 at y = 63.056 um to bit 47 at y = 87.036 um
   * - ``echo_err_data[47:0]``
     - west
     - M4, M6
     - bit 0 at y = 87.568 um to bit 47 at y = 111.372 um
   * - ``sym_out_valid``
     - east
     - M4
     - y = 63.516 um
   * - ``sym_out_data[35:0]``
     - east
     - M4, M6
     - bit 0 at y = 64.848 um to bit 35 at y = 110.364 um
   * - ``ring_rst_n``
     - south, middle channel
     - M5
     - x = 169.932 um
   * - ``ring_clk``
     - south, middle channel
     - M7
     - x = 170.000 um
   * - ``ring_in_valid``
     - south, middle channel
     - M5
     - x = 170.076 um
   * - ``ring_in_data[15:0]``
     - south, middle channel
     - M5, M7
     - bit 0 at x = 170.128 um to bit 15 at x = 170.988 um
   * - ``ring_out_valid``
     - south, middle channel
     - M7
     - x = 171.088 um
   * - ``ring_out_data[15:0]``
     - south, middle channel
     - M5, M7
     - bit 0 at x = 171.132 um to bit 15 at x = 171.984 um
   * - ``scan_mode``
     - south, middle channel
     - M5
     - x = 172.044 um
   * - ``scan_en``
     - south, middle channel
     - M7
     - x = 172.112 um
   * - ``scan_in[48:0]``
     - south, middle channel
     - M5, M7
     - bit 0 at x = 172.188 um to bit 48 at x = 174.972 um
   * - ``scan_out[48:0]``
     - south, middle channel
     - M5, M7
     - bit 0 at x = 175.056 um to bit 48 at x = 177.872 um
   * - ``VDD``, ``VSS``
     - west and east
     - M1, M2, M6, M8
     - the ends of the rails and straps at both edges (see Power)

The tile's pins all lie on its south edge, which faces the band in both rows, since the south row is mirrored
about the x axis. They are 0.2 um deep, and the tile's supply pins are its M6 straps. The chip team needs them
only to time the top flat with the tile's netlist and parasitics.

.. list-table:: Tile pins (tile run 09, LEF)
   :header-rows: 1

   * - pin
     - layers
     - position on the south edge
   * - ``scan_mode``, ``scan_en``
     - M5, M3
     - x = 6.348 and 7.029 um
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - M3, M5
     - x = 7.692 to 9.729 um and 10.380 to 12.429 um
   * - ``sample_start_in``, ``sample_data_in[7:0]``
     - M5, M3
     - x = 13.836 um, then 14.445 to 19.164 um
   * - ``coef_valid_in``, ``coef_index_in[3:0]``, ``coef_data_in[19:0]``
     - M3, M5
     - x = 20.493 um, 21.180 to 23.193 um, 24.204 to 36.657 um
   * - ``reset_in``, ``advance_in``
     - M5, M3
     - x = 38.028 and 38.673 um
   * - ``core_clk``
     - M5
     - x = 39.756 um
   * - ``decision_write_out``, ``decision_bank_out``, ``decision_address_out[6:0]``
     - M5, M3
     - x = 40.668 um, 41.121 um, 41.532 to 44.028 um
   * - ``decision_data_out[63:0]``
     - M3, M5
     - x = 44.469 to 70.908 um
   * - ``best_valid_out``, ``best_state_out[2:0]``
     - M3, M5
     - x = 71.757 um, 72.588 to 73.020 um
   * - ``VDD``, ``VSS``
     - M6
     - 22 straps each, 0.288 um wide, from x = 1.08 to 78.30 um

Core clock
==========

``core_clk`` runs at 937.5 MHz (1,066.7 ps) and enters at the southwest corner, beside the analog front end. The
block's tree reaches every flop of the top and of the eight tiles, so the DSP and the PCS balance their own
``core_clk`` flops against the arrivals below. The limits are 595 ps of insertion and 100 ps of skew at every flop
of all nine instances, at SS and FF with the 5% derates.

.. list-table:: Insertion and skew with derates (``make check-clocks CHECKS_STAGE=final`` on tile run 09 and top run 25)
   :header-rows: 1

   * - instance
     - flops
     - insertion at SS
     - skew at SS
     - insertion at FF
     - skew at FF
   * - top
     - 5,319
     - 440.6 to 479.2 ps
     - 81.5 ps
     - 276.2 to 307.9 ps
     - 55.3 ps
   * - each tile
     - 1,212
     - 444.5 to 490.0 ps
     - 62.2 ps
     - 296.1 to 326.5 ps
     - 34.9 to 36.3 ps
   * - all nine
     - 15,015
     - 440.6 to 490.0 ps
     - 93.4 ps
     - 276.2 to 326.5 ps
     - 73.8 ps

The clock report passes, with insertion and skew inside their limits at both corners and the skew at SS 6.6 ps
under its limit. The port budgets count from the mean arrival at the block's port registers, which sign-off
measures as follows.

.. list-table:: Mean clock arrival at the port registers (sign-off run of top run 25)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
     - largest distance of a port register from the mean
   * - ``core_clk``, 187 port registers
     - 421.0 ps
     - 323.8 ps
     - 268.8 ps
     - 22.0 ps at SS (limit 53.3 ps)
   * - ``ring_clk``, 48 port registers
     - 129.6 ps
     - 89.2 ps
     - 67.4 ps
     - 1.5 ps at SS

The Liberty views carry a clock tree path for each clock pin as the model writer computes it from the routed
tree. In the view at SS, rising, ``core_clk`` has 240.1 ps as its ``max_clock_tree_path`` and 303.8 ps as its
``min_clock_tree_path``, both below the registers' arrivals that the clock report gives (440.6 to 490.0 ps with
derates); the writer gives a maximum below its minimum. The figures above, not those of the views, are
the ones to balance the DSP and the PCS against. The memories' clock pins arrive 376.0 to 388.9 ps at SS without
derates (final report), an estimate since it rests on the memory's typical-only view.

Ring clock and handshake
========================

``ring_clk`` runs at 100 MHz, asynchronous to ``core_clk``, and has its own small tree in the ring node. The ring
node reaches the configuration and status registers in the core domain through a four-phase request and
acknowledge handshake. The request and the acknowledge each cross through a two-flop synchronizer, and the
address, data and status that go with them are held steady until the other side has seen the control signal.
The constraints bound every path between the two clocks to one core period (1,066.7 ps) without clock latency and
check no hold between them. The chip needs no constraint of its own between the two clocks inside the block.

At most one frame may be outstanding on the whole ring. The ring master sends the next frame only once the
previous frame, or its reply, has come back to it. A frame that arrives while the node is serving a request
breaks this rule, and its fate is not specified. The frame format, the reply times and the registers are given in
the interface specification, section Register ring.

Resets
======

Both resets are active low, asserted asynchronously and released inside the block by a two-flop reset
synchronizer in each clock domain that they clear. Neither reset depends on the other, so they may be released in
either order or together. A reset of one domain alone leaves the other domain's registers as they are. The
interface specification, section Resets, gives the ring accesses to core registers that are answered with status 1
during and shortly after a core reset.

.. list-table:: Resets (interface specification, section Resets)
   :header-rows: 1

   * - reset
     - minimum low time
     - first accepted transfer after the release
   * - ``core_rst_n``
     - 40 ns, and at least 4 ``ring_clk`` periods and 16 ``core_clk`` periods
     - a beat at the 8th rising edge of ``core_clk``, and a request to a core register whose header enters at the
       4th rising edge of ``ring_clk``
   * - ``ring_rst_n``
     - 40 ns, and at least 4 ``ring_clk`` periods and 16 ``core_clk`` periods
     - a ring word at the 4th rising edge of ``ring_clk``

In mode ``func`` both pins have an input delay of 0 from the mean arrival of their clock, a bound of 1,066.7 ps
to every register and no hold or removal check. Sign-off reads a recovery slack of +407.2 ps at SS at the
synchronizers (sign-off run of top run 25). In scan shift the tester holds both resets high.

Port budgets
============

The block was closed against the budgets below. Each budget is the time that logic outside the block takes, counted
from the mean clock arrival at the block's port registers. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF. Clock uncertainty is 32 ps for setup and 8 ps for hold, with derates of 0.95 early and 1.05
late, and 0.90 and 1.10 on the memories.

.. list-table:: Budgets in mode ``func`` (sign-off limits and configuration of the top)
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the block, maximum and minimum
   * - ``sample_in_data``, ``sample_in_valid``
     - west
     - ``core_clk``
     - input 430 ps, 0 ps
   * - ``echo_err_data``
     - west
     - ``core_clk``
     - output 480 ps, 0 ps
   * - ``sym_out_data``, ``sym_out_valid``
     - east
     - ``core_clk``
     - output 535 ps, 0 ps
   * - ``ring_in_data``, ``ring_in_valid``
     - south
     - ``ring_clk``
     - input 4.0 ns, 0 ns
   * - ``ring_out_data``, ``ring_out_valid``
     - south
     - ``ring_clk``
     - output 4.0 ns, 0 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 47
     - south
     - ``core_clk``
     - 40% of the period at each end
   * - ``scan_in``, ``scan_out`` bit 48
     - south
     - ``ring_clk``
     - 40% of the period at each end
   * - ``core_rst_n``, ``ring_rst_n``
     - south
     - own clock
     - input 0 ps, bounded to 1,066.7 ps inside
   * - ``scan_en``, ``scan_mode``
     - south
     -
     - held low

Every functional port meets a register inside the block, and the timing views have no combinational arc. Sign-off
reads the following at the ports.

.. list-table:: Port slack in mode ``func`` (sign-off run of top run 25)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - output setup, worst at ``scan_out[1]`` from ``u_tile0``
     - +187.4 ps
     - +293.2 ps
     - +349.5 ps
   * - output hold, worst at ``sym_out_valid``
     - +94.4 ps
     - +62.0 ps
     - +41.1 ps

Every output meets its budget at every corner. The echo-error registers are held beside their pins. The worst
setup path of the block ends at ``echo_err_data[13]``'s register, from the error path's ``reliability``
registers, and meets setup by 18.5 ps at SS (sign-off run of top run 25).

Test
====

Every flop but the synchronizers is a scan flop ``SDFHx1``, whose only output is the inverted ``QN``. A bit that
passes an odd number of flops therefore leaves its chain complemented. A chain never mixes clocks.

.. list-table:: Scan chains (``make check-scan-top`` on top run 25 with tile run 09)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
     - flops per chain
   * - ``4t`` to ``4t + 3``
     - four through tile ``t``
     - ``core_clk``
     - 303
   * - 32 to 47
     - 16 of the top's core domain
     - ``core_clk``
     - 320 to 333
   * - 48
     - one of the ring domain
     - ``ring_clk``
     - 51

All 49 chains shift 64 bits through 15,062 flops in the project's own simulation of the routed netlists.

In scan shift (mode ``shift``) both clocks run at 100 MHz (10 ns), ``scan_en`` and ``scan_mode`` are high and the
tester holds ``core_rst_n`` and ``ring_rst_n`` high. The scan inputs and outputs each take 4.0 ns, 40% of the
period, outside the block. ``scan_mode`` opens every clock gate, the memories' included, and passes each reset
pin straight through its synchronizer, so the tester controls both resets. ``scan_en`` selects the scan input of
every scan flop. In functional operation both are low. Only shift is timed as a test mode. No mode of the
constraints times a capture cycle with ``scan_mode`` high and ``scan_en`` low.

.. list-table:: Shift timing, every register timed (sign-off run of top run 25)
   :header-rows: 1

   * - check
     - slack
   * - setup at SS
     - +443.9 ps, from the ring node's ``request_address`` registers to ``u_control.u_working_set``
   * - output setup at SS
     - +1,142.0 ps, worst from ``scan_mode`` to ``ring_out_valid``
   * - hold at SS
     - +6.8 ps, from ``scan_in[42]`` to ``u_coefficient_stage0``
   * - hold at FF
     - +3.4 ps, on a chain link from ``u_traceback1``'s ``window_base`` registers to ``u_traceback5``'s

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V typical. It is fed from bumps that stand on its own
M9 straps, and the sign-off configuration of the top states the same points as the supply sources. The abstract
view gives ``VDD`` and ``VSS`` only as the ends of the M1, M2, M6 and M8 wires at the west and east edges. The
M9 straps and the bump points are in the layout and in the tables below.

.. list-table:: Upper supply straps (top run 25, final database)
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net's straps
     - place
   * - M8
     - east to west
     - 1.600 um
     - 12.960 um over the tile rows, 6.480 um over the band
     - whole die
   * - M9
     - north to south
     - 1.600 um
     - 10.800 um, ``VDD`` from x = 2.0 um and ``VSS`` 2.6 um east of it
     - whole die, carrying the bumps

.. list-table:: Supply bumps on M9 (sign-off configuration of the top, top run 25 floorplan)
   :header-rows: 1

   * - row
     - y
     - bumps of each net
     - ``VDD`` x, with each ``VSS`` bump 2.6 um east
   * - over the south tile row
     - 30.753 um
     - 16
     - 2.0 um to 326.0 um every 21.6 um
   * - band
     - 69.986 um
     - 32
     - 2.0 um to 336.8 um every 10.8 um
   * - band
     - 86.940 um
     - 32
     - 2.0 um to 336.8 um every 10.8 um
   * - band
     - 103.894 um
     - 32
     - 2.0 um to 336.8 um every 10.8 um
   * - over the north tile row
     - 143.127 um
     - 16
     - 2.0 um to 326.0 um every 21.6 um

Each net has 128 bumps. The band has twice as many as a tile row, because the memories draw most of the current
there.

.. list-table:: Power and static drop (estimates, since they rest on the memory's typical-only view)
   :header-rows: 1

   * - figure
     - value
     - source
   * - power of the block on the sustained workload, mode ``func``, TT
     - 140.8 mW
     - sign-off run of top run 25
   * - of which the eight tiles, each at its own run's figure
     - 8 x 6.988 mW
     - sign-off run of tile run 09
   * - memories and tiles together
     - 123.1 mW
     - sign-off run of top run 25
   * - static drop of the top grid, from the bumps to the band's cells and the tiles' pins
     - ``VDD`` 0.705% (4.94 mV), worst at ``u_tile7``, and ``VSS`` 0.764% (5.35 mV), worst at a clock cell in the
       band
     - sign-off run of top run 25
   * - static drop inside a tile
     - 0.097% (0.68 mV)
     - sign-off run of tile run 09

The static drop is analysed at TT with ideal supplies at the bumps, and each memory counts with the power of its
Liberty's clock pins plus 2.0 mW. The block takes at most 2.5% of each rail (17.5 mV at 0.70 V) from its bumps to
its cells, 2.0% in the top's grid and 0.5% in a tile's, and the two levels' figures add to about 0.80% on
``VDD`` and 0.86% on ``VSS``. Any drop ahead of the bumps is the chip's.

Timing views
============

Each level has a timing model at each corner, written in a session of its own from the routed database with its
extracted parasitics and propagated clocks, in mode ``func``. The top's views are written without the port
drivers, since the model would count the clock port's driver into every arc, and the tile's views without
derates, since the top derates them. ``make handoff`` collects them with the layout, the abstract view, the
routed netlist, its parasitics and one constraint file for each mode (README, section Use). Times are in ps and
loads in fF.

.. list-table:: Corners (sign-off runs of top run 25 and tile run 09)
   :header-rows: 1

   * - view
     - conditions
     - used for
     - top setup and hold in ``func``
     - tile setup and hold
   * - ``_ss.lib``
     - 0.63 V, 100 C
     - setup
     - +18.5 ps, +6.8 ps
     - +3.5 ps, +16.1 ps
   * - ``_tt.lib``
     - 0.70 V, 25 C
     - power and static drop
     - +181.9 ps, +8.1 ps
     - +265.9 ps, +15.0 ps
   * - ``_ff.lib``
     - 0.77 V, 0 C
     - hold
     - +261.9 ps, +3.4 ps
     - +297.8 ps, +7.6 ps

The memory ``fakeregfile_128x64`` has a single typical view (0.70 V, 25 C), which every corner uses with a derate
of 10% either way. Every slack on a path to or from a memory, the memories' clock arrivals, and every power and
drop figure that includes the memories are therefore estimates. No arc of the top's views passes through a
memory, because every port meets a register, so the views' port timing does not rest on that model. The tile
holds no memory. In the layout the memories are empty cells, since the kit has no layout for them.

Open items
==========

The top is not signed off. Its whole sign-off run reads SIGNOFF OPEN with 26 checks passed. Setup and hold in
both modes, slew, the clock checks of sign-off, the comparison with the RTL, flat timing and the clock report pass
on top run 25. Each item below stands in the project's list of open items with its figure.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
     - meaning for integration
   * - routing, drc and lvs
     - 192 router markers after the pad clearance stage and 198 in sign-off's route check, in 15 rule classes (81
       of them M6 shorts and 48 M6 end-of-line keep-outs), 196 of them over ``u_decision_mem1_1``'s pin edge, 17
       DRC markers in 6 rule classes, and 9 shorts in the traced layout, two of which join ``VDD`` or ``VSS`` to a
       signal net
     - top run 25, its pad clearance stage and its sign-off run
     - the layout is not clean
