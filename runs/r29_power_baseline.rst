Run r29: release 2.0's power by part and in steady streaming
============================================================

This run sets the baseline of the power work at the 150 MHz grade. It read the
layouts and sign-off reports of run r28 (release 2.0) and built none. ``make
power-split`` summed the four sign-off power reports by part and by unit, and
``make power-stream`` measured both levels on the workload and on a window of
advancing cycles, at ``THREADS`` 4::

  make power-split power-stream POWER_LAYOUTS=<build folder of run r28> THREADS=4

The split took 17 seconds. The streaming run took 6 minutes 21 seconds, of
which 4 minutes built the bench on the final netlists, and 2 minutes 43 seconds
with that build kept (76 seconds of simulation).

Power by part
-------------

Each part sums the sign-off command's per-instance power of the typical corner
(``power/instances.tsv``), and every table adds up to the run's ``power_mw``.
The clock tree is every buffer and inverter that the clock port reaches through
buffers and clock gates, the SRAM clock buffers and pads included. Hold, repair
and port buffers are told apart by the names that their tools give them, and
the top counts each tile at the tile run of its own grade.

.. list-table:: ``kdp_tile`` and ``kdp_tile_150`` (mW)
   :header-rows: 1

   * - Part
     - Instances
     - 135 MHz
     - 150 MHz
   * - flip-flops
     - 1,249
     - 8.545
     - 9.494
   * - clock tree
     - 287
     - 2.835
     - 3.150
   * - clock gates
     - 27
     - 0.069
     - 0.076
   * - hold buffers
     - 10
     - 0.004
     - 0.005
   * - repair buffers
     - 1,038
     - 0.711
     - 0.790
   * - port buffers
     - 131
     - 0.238
     - 0.264
   * - reset and scan-enable trees
     - 215
     - 0.001
     - 0.001
   * - other logic
     - 12,130
     - 4.636
     - 5.151
   * - fill cells
     - 17,952
     - 0
     - 0
   * - total
     - 33,039
     - 17.037
     - 18.931

.. list-table:: ``kdp_top`` and ``kdp_top_150`` (mW)
   :header-rows: 1

   * - Part
     - Instances
     - 135 MHz
     - 150 MHz
   * - six tiles
     - 6
     - 102.222
     - 113.583
   * - SRAMs
     - 7
     - 25.691
     - 28.546
   * - flip-flops
     - 1,061
     - 8.328
     - 9.254
   * - repair buffers
     - 2,194
     - 5.133
     - 5.703
   * - clock tree
     - 420
     - 3.554
     - 3.949
   * - hold buffers
     - 640
     - 0.535
     - 0.594
   * - other logic
     - 2,082
     - 0.340
     - 0.378
   * - port buffers
     - 194
     - 0.259
     - 0.288
   * - fill and decoupling cells (leakage)
     - 186,426
     - 0.143
     - 0.143
   * - clock gates
     - 40
     - 0.100
     - 0.112
   * - reset and scan-enable trees
     - 338
     - 0.001
     - 0.001
   * - total
     - 193,408
     - 146.305
     - 162.551

The top's own cells and SRAMs draw 44.084 mW at 135 MHz and 48.968 mW at
150 MHz. Of the tile's clock gates, 14 sit on the clock network and 13 are
spare cells, and of the top's, 21 and 19. The tile's 26 spare flip-flops on
the free-running clock draw 0.180 mW at 150 MHz, the top's 38 draw 0.269 mW.

.. list-table:: By unit at 150 MHz (mW)
   :header-rows: 1

   * - Unit
     - Power
     - Unit
     - Power
   * - tile ``u_fir``
     - 8.208
     - top ``u_feeder0`` to ``u_feeder5``, SRAMs included
     - 4.305 to 4.419 each, 26.148 together
   * - tile ``u_matrix``
     - 6.816
     - top ``u_turn_delay``, SRAM included
     - 8.394
   * - tile ``u_coef``
     - 1.123
     - top ``u_collector``
     - 3.005
   * - tile gates ``u_input_gate``, ``u_output_gate``
     - 0.012
     - top ``u_stream_rx``
     - 1.301
   * - tile spare cells
     - 0.180
     - top ``u_bcast``
     - 0.457
   * - tile cells outside the units
     - 2.591
     - top tile groups ``group0`` to ``group2``
     - 0.454
   * -
     -
     - top ``u_pipe_ctrl`` and ``u_reset_sync``
     - 0.026
   * -
     -
     - top spare cells
     - 0.269
   * -
     -
     - top cells outside the units
     - 8.771

At 135 MHz every unit draws 0.900 of these figures within 0.1%. Cells outside
the units are those whose names keep no unit: the repair, hold and port
buffers, the root of each clock tree, and the registers at a level's own
ports. The tree builder keeps the unit in the names of the buffers below a
clock gate, so those count with their unit.

The integration notes' split at 150 MHz added to 146.2 mW, the 135 MHz figure.
The split above comes from the 150 MHz reports and adds to 162.551 mW.

Power in steady streaming
-------------------------

The bench counts 1,581 held cycles of the workload's 8,999, and the tiles see
``hold`` at 1,579 edges, the last of them edge 1,581, at the end of the first
coefficient load. The window takes edges 3,001 to
6,000 of the measured stream: 3,000 cycles, none held at the tiles' ``hold``
inputs, at ``ctl_hold`` or by a configuration word, and 67 of them idle words
with ``slice_valid`` low, as the workload's stream has them. Both grades run
the same cycles.

.. list-table:: Workload and streaming (mW, typical corner, parasitics without fill)
   :header-rows: 1

   * - Run
     - Sign-off, workload
     - This run, workload
     - Streaming
     - Streaming against workload
   * - ``kdp_tile_150``
     - 18.931
     - 18.931 (+0.00%)
     - 22.688
     - +19.8%
   * - ``kdp_top_150``
     - 162.551
     - 162.653 (+0.06%)
     - 192.599
     - +18.4%
   * - ``kdp_tile``
     - 17.037
     - 17.037 (+0.00%)
     - 20.419
     - +19.8%
   * - ``kdp_top``
     - 146.305
     - 146.397 (+0.06%)
     - 173.347
     - +18.4%

A window of edges 5,001 to 8,000 gave 22.645 and 192.363 mW at 150 MHz, within
0.2% of the first. In streaming at 150 MHz the top's own cells and SRAMs draw
56.468 mW against 49.067 mW at the workload, its SRAMs 33.801 mW against
28.547 mW, and the tile's clock tree 3.705 mW against 3.150 mW.

The tile figure, like the sign-off's, is ``u_tile0``'s. The sign-off's
``kdp_tile_150`` figure equals the power of ``u_tile0``'s activity in this run
to 0.002%, while the six tiles draw 18.93 to 19.96 mW at the workload (mean
19.58 mW) and 22.69 to 23.93 mW in streaming (mean 23.47 mW), since each tile
has its own coefficients and taps. With each tile at its own activity the top
draws 166.573 mW at the workload and 197.283 mW in streaming at 150 MHz, 2.5%
above the figure that the goals are set on.

How the run was made to agree
-----------------------------

Three faults were found and fixed before the workload figure agreed with
sign-off.

- The simulator kept a stale copy of the design's inputs, which the bench
  writes through its interface, and traced that copy: ``slice_valid`` showed
  no transition over the whole workload. ``scripts/power_window.vlt`` makes
  the bench's interface public, after which every input toggles and every
  other signal keeps its count.
- The STA's activity search never reached the outputs of the SRAMs and the
  tile, since it does not cross a clock-to-output arc of a cell without a
  register group, so their annotated activity was dropped and the top came
  out at 48.27 mW of its own. The power run reads each macro library with
  those arcs made combinational and gives the design no clock. A check now
  fails the run where any pin loses its annotated activity.
- The netlist holds no decoupling cells. The power run reads the final DEF,
  which adds their 0.143 mW of leakage.

The top's own figure remains 0.099 mW above the sign-off's, almost all in the
21 scan-output port buffers, to which this run gives the toggling of the
chain's last register (0.06 transitions per ns) where the sign-off activity
has none.

Not checked
-----------

The figures carry neither glitches nor the fill's capacitance, as the
sign-off's do not. The window holds 2% idle words, as the workload does, and
no other traffic was simulated. The split names hold buffers, repair buffers
and port buffers by their instance names alone.
