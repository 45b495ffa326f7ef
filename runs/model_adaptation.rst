=====================================
Long adaptation run of the model
=====================================

The reference model was run for 3,000 blocks (48,000 beats, 288,000 symbols) of its own line, with the taps
starting at zero and the adaptation released before beat 0. The run was made once with the working taps as the
specification gives them, with 8 fraction bits below each broadcast tap, and once with the fraction bits cleared
after every update, which is what a tap kept at its 10 broadcast bits would do. The command was::

   python3 model/taps_drift.py --blocks 3000 --step 10 [--truncate]

and the same with ``--step 12``. The line has ``G`` = 128, the tail 16, -10, 7, -5, 4, -3, 2, -2, 1, -1, 1, -1 and
a noise of 4.76 sample steps rms (seed 21). The tap error is the broadcast tap ``h(k)`` less the line's tail, in tap
LSB (a quarter of a sample step), averaged over the last 200 boundaries and then over the 12 taps.

Results
=======

.. list-table::
   :header-rows: 1

   * - ``STEP``
     - working taps
     - mean tap error (LSB)
     - symbol errors
   * - 10
     - 8 fraction bits
     - -0.105
     - 11 of 287,904
   * - 10
     - broadcast bits only
     - -13.98
     - 117,809 of 287,904
   * - 12
     - 8 fraction bits
     - -0.362
     - 30 of 287,904
   * - 12
     - broadcast bits only
     - -22.92
     - 165,917 of 287,904

With the fraction bits every tap of the ``STEP`` 10 run ends within 0.2 LSB of the line's value. Without them the
taps run away downwards, because every update between -1 and 0 LSB costs a whole LSB while every update between 0
and +1 LSB is lost. At this noise level nearly every update is smaller than one LSB, so the drift only stops once
the tap errors make the updates large, and by then the detector has lost the line. The mean tap error of the
``STEP`` 10 run without fraction bits was -3.6 LSB after 26 blocks, -7.7 LSB after 101 blocks and -14.6 LSB after
801 blocks.

The small bias that remains with the fraction bits comes from the shift ``A(k) >> STEP``, which rounds toward minus
infinity and so lowers each working tap by half a working LSB per update on average. The adaptation balances it with
a tap error of about 0.5 working LSB divided by the restoring update per tap LSB, which is near
``96 x 13 x 5 / 2^STEP`` working LSB (96 symbols, a mean reliability of about 13, and a mean ``a^2`` of 5). This
gives -0.08 LSB at ``STEP`` 10 and -0.33 LSB at ``STEP`` 12, close to the measured values.

Conclusion
==========

The 8 fraction bits of the working taps remove the drift of the taps toward minus infinity. The remaining bias is a
tenth of a tap LSB at the reset step size and does not affect the decisions on this line.
