=====================================
Own checks: reset simulation and scan
=====================================

Two checks of the project stand beside the sign-off. ``scripts/reset_sim.py`` runs the four-state reset
simulation of ``rsse_top`` in Icarus Verilog, and ``scripts/scan_shift.py`` shifts a pattern through every scan
chain of a placed netlist. Both print one final line that starts with ``reset_sim:`` or ``scan_shift:`` followed by
``PASS`` or ``FAIL``, and exit with 1 on a failure, a missing tool or file, an unreadable log or a time-out.
``flow/common/checks.mk`` gives the targets ``check-reset``, ``check-scan-tile`` and ``check-scan-top``. All runs
below used Icarus Verilog 13.0 and OpenROAD 26Q2, with one thread for Icarus and two for OpenROAD.

Reset simulation
================

The bench ``tests/reset/rsse_reset_tb.sv`` leaves every register of the design at its unknown start value. It
runs 20 ns with both resets high and ``sample_in_valid`` low, then holds both resets low together for 40 ns, the
minimum of the interface specification, and keeps the input idle until the 8th rising edge of ``core_clk`` after
the release. It then sends 300 beats with one pause of three cycles, reads ``CTRL`` at the 4th ``ring_clk`` edge
after the release and ``BEAT_LOW`` after the last beat.

From the second rising edge of each clock after the reset is asserted, the bench requires ``sym_out_valid``,
``echo_err_data``, ``ring_out_valid`` and ``scan_out`` to be known in every cycle, and ``ring_out_data`` to be
known in every ring word. ``sym_out_valid`` must be high exactly in the cycle after the advance cycle of each beat
from beat 287 on, so it stays low until the first output beat, and ``echo_err_data`` must be zero before the echo
of beat 291. Both replies must carry status 0 and the expected value. The data lanes of ``sym_out_data`` are
counted but not judged, because memory contents are unknown until written and a four-state simulator carries
that into data. The RTL's own assertions are judged from the release of the core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - RTL
     - result
     - figures
   * - commit 7a22930
     - PASS, 3.5 s
     - 438 core and 46 ring cycles judged, first output beat at edge 300 after the release, 13 output beats and
       9 echo beats, ``CTRL`` read 0x0003 and ``BEAT_LOW`` 0x012c, no output beat with unknown data, no RTL
       assertion after the release (80 before it, from the unknown start, not judged)
   * - commit 559222e
     - FAIL, 0.5 s
     - Icarus refuses 11 source lines in three tile files, listed below

Icarus 13 refuses a variable index into a packed array of more than one dimension when a further select
follows it. At commit 559222e these lines were affected.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - file and lines
     - construct
     - equivalent that Icarus takes
   * - ``rsse_tile_acs.sv`` 65, 66
     - ``predecessor_points[w][TAPS-3:0]`` with ``w`` a loop variable
     - the two iterations written out, or a generate loop
   * - ``rsse_tile_best.sv`` 16, 26, 28
     - ``lower_wins[i][j]`` with ``i`` and ``j`` loop variables
     - generate loops with continuous assignments
   * - ``rsse_tile_coefficients.sv`` 39 to 44
     - ``shadow[k][9]`` and ``term[k][c]`` with ``k`` a loop variable
     - a generate loop over the taps

On a scratch copy of commit 0effebd, with the same kinds of construct rewritten there, the run first failed with ``echo_err_data``
unknown from the first echo beat and every output beat unknown in its data. The cause was
``residual <= predecessor_residual[select]`` in the add-compare-select unit. An unknown ``select`` in the first
window gives an unknown word even where both candidates are equal, and the unknown then passes from metric to
compare in every later step. Written as ``select ? predecessor_residual[1] : predecessor_residual[0]`` the
residual is known from the first window and the run passed. Commit 7a22930 has both changes.

Failure demonstration
---------------------

A copy of commit 7a22930 in ``build/checks/reset_fail_rtl`` had the reset of the reorder stage's advance cycle
count removed::

   python3 scripts/reset_sim.py --root build/checks/reset_fail_rtl --build build/checks/reset_fail
   check failed at 70000 ps: sym_out_valid unknown
   check failed at 70000 ps: sym_out_valid x at edge 10, expected 0
   RESET_TB FAIL 602
   reset_sim: FAIL bench failures 602, 0 rtl assertions, 3.4 s

The script exited with 1.

Scan shift
==========

The script reads the design's latest placed database (``6_final``, ``5_route``, ``4_cts`` or ``3_place``) in
OpenROAD, writes its netlist and follows each ``scan_in`` port through buffers and inverters to the ``SI`` pin it
reaches, then from that flop's ``QN`` to the next, until it reaches a ``scan_out`` port. A stage that reaches no
scan pin or more than one is reported as a broken chain. At the top a chain passes through a tile's scan ports
with the length and polarity traced in the tile's own database. The chain length, the number of inversions (one
for each flop, since the scan flop has only ``QN``, and one for each inverter) and the clock port come from this
trace, and no list is kept by hand.

The netlist is simulated in Icarus with the kit's RVT Verilog models. The netlists use LVT and SLVT cells, so the
script writes ``cells_renamed.v`` in its build folder with every RVT module copied under each other flavour's
name. With ``scan_mode`` and ``scan_en`` high, each ``scan_in`` takes a random pattern of the longest chain's
length plus 64 bits, and each ``scan_out`` must show it, inverted when the chain's inversions are odd, after
exactly the chain's length in cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - database
     - result
     - figures
   * - ``build/rsse_tile/3_place.odb`` (written 01:33 UTC)
     - PASS, 12 s
     - chains of 301, 301 and 299 flops on ``core_clk``, each inverting, unknown output for exactly the chain
       length and the pattern after it
   * - ``build/rsse_top``
     - FAIL, 1 s
     - no placed database yet
   * - ``build/rsse_top/2_pdn.odb``, trial
     - 24 of 37 chains
     - chains 0 to 23 traced through the eight tiles and passing in 164 s, with the top's netlist and the
       tile's; chains 24 to 36 are not yet stitched at this stage and were reported broken

Failure demonstration
---------------------

Two copies of the tile's netlist, written by ``build/checks/scan_fail/make_fail_netlists.py``, were simulated
against the chains of the unchanged database. In the first, the 151st flop of chain 1 takes its ``SI`` from the
net that feeds the 150th, so that flop drops out of the chain. In the second, that ``SI`` is tied low::

   python3 scripts/scan_shift.py --netlist build/checks/scan_fail/rsse_tile_skip.v --build build/checks/scan_fail/skip
   chain scan_in[1] -> scan_out[1]: pattern seen after 300 cycles true, expected 301 cycles inverted
   scan_shift: FAIL rsse_tile (3_place.odb, netlist rsse_tile_skip.v, models RVT renamed to L/SL): 2 of 3 chains ...

   python3 scripts/scan_shift.py --netlist build/checks/scan_fail/rsse_tile_cut.v --build build/checks/scan_fail/cut
   chain scan_in[1] -> scan_out[1]: pattern not seen (0 unknown of 64 bits after 301 cycles)
   scan_shift: FAIL rsse_tile (3_place.odb, netlist rsse_tile_cut.v, models RVT renamed to L/SL): 2 of 3 chains ...

Both exited with 1. On the top's floorplan database the script also failed as it should, on the 13 chains
that do not yet reach a ``scan_out`` port.
