Run r33: release 2.1's tiles at their own activity against the 150 MHz goals
=============================================================================

This run sets the baseline of the project's power check at each tile's own
activity. It read the layouts and sign-off reports of release 2.1 and built
none. ``make power-stream`` measured both levels on the workload and in steady
streaming, and ``make power-own`` held its 150 MHz figures to the locked goals
of 16.8 mW a tile and 144 mW for the block::

  make power-stream POWER_LAYOUTS=<build folder of release 2.1> THREADS=4
  make power-own POWER_LAYOUTS=<build folder of release 2.1>

The streaming run took 7 minutes 23 seconds, of which 154 seconds were the
simulations and the power runs and the rest built the bench on the final
netlists. Both levels came within 0.11% of sign-off at the workload, as in run
r31. The check took 10 seconds and failed on both of its items, each listed in
``signoff/pending``. Its result line, wrapped and with the rows' reasons left
out, reads::

  FAIL power_own: 6 of 6 tiles over 16.800 mW at their own activity, the heaviest u_tile1 at 18.652 mW
  (listed under power-own-tiles: ...); the block at its tiles' own activity 153.795 mW, over 144.000 mW
  (listed under power-own-block: ...)

Each tile at its own activity
-----------------------------

Figures in mW at 150 MHz, typical corner, parasitics without the fill, as the
sign-off figure is made. The margin is the goal less the workload figure.

.. list-table::
   :header-rows: 1

   * - Tile
     - Workload
     - Goal
     - Margin
     - Streaming
   * - ``u_tile0``
     - 17.587
     - 16.8
     - -0.787
     - 21.119
   * - ``u_tile1``
     - 18.652
     - 16.8
     - -1.852
     - 22.407
   * - ``u_tile2``
     - 18.047
     - 16.8
     - -1.247
     - 21.658
   * - ``u_tile3``
     - 18.566
     - 16.8
     - -1.766
     - 22.296
   * - ``u_tile4``
     - 18.529
     - 16.8
     - -1.729
     - 22.249
   * - ``u_tile5``
     - 18.332
     - 16.8
     - -1.532
     - 22.005
   * - block, each tile at its own
     - 153.795
     - 144
     - -9.795
     - 182.545
   * - block, six tiles at ``u_tile0``'s
     - 149.603
     - 144
     - -5.603
     - 177.524

The top's own cells and SRAMs draw 44.082 mW on the workload and 50.813 mW in
streaming.

Lightest and heaviest tile by part
----------------------------------

``u_tile1`` is the heaviest tile, 1.065 mW over ``u_tile0`` on the workload and
1.288 mW in streaming. The parts are those of ``make power-split``.

.. list-table:: By part (mW)
   :header-rows: 1

   * - Part
     - ``u_tile0``, workload
     - ``u_tile1``, workload
     - ``u_tile0``, streaming
     - ``u_tile1``, streaming
   * - flip-flops
     - 9.480
     - 9.654
     - 11.340
     - 11.543
   * - clock tree
     - 2.331
     - 2.331
     - 2.743
     - 2.743
   * - clock gates
     - 0.076
     - 0.076
     - 0.085
     - 0.085
   * - repair, hold and port buffers
     - 0.828
     - 0.827
     - 1.011
     - 1.010
   * - other logic
     - 4.871
     - 5.764
     - 5.940
     - 7.026
   * - total
     - 17.587
     - 18.652
     - 21.119
     - 22.407

.. list-table:: By unit (mW)
   :header-rows: 1

   * - Unit
     - ``u_tile0``, workload
     - ``u_tile1``, workload
     - ``u_tile0``, streaming
     - ``u_tile1``, streaming
   * - ``u_fir``
     - 7.842
     - 8.908
     - 9.478
     - 10.771
   * - ``u_matrix``
     - 6.369
     - 6.366
     - 7.678
     - 7.671
   * - ``u_coef``
     - 1.056
     - 1.055
     - 1.273
     - 1.271
   * - outside units, gates and spare cells
     - 2.319
     - 2.322
     - 2.690
     - 2.693
   * - total
     - 17.587
     - 18.652
     - 21.119
     - 22.407

The difference between the tiles lies in the equalizer. Across the six tiles
``u_fir`` ranges from 7.842 to 8.908 mW on the workload while ``u_matrix``
stays within 6.361 to 6.419 mW, and the clock tree, the clock gates and the
buffers are equal to within 4 uW. Of ``u_tile1``'s excess, 0.893 mW is logic and
0.174 mW flip-flops. A lever on the equalizer is therefore worth more on the
heaviest tile than on ``u_tile0``, and one on the clock tree the same on every
tile. The tables of all six tiles by part and by unit stand in
``build/power/stream/own.txt``.

The figures count neither glitches nor the fill, as the sign-off figure does
not. The 135 MHz grade was measured by the same run and is not held to a goal
at each tile's own activity.
