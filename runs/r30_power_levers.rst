Run r30: the power levers of release 2.1
========================================

Release 2.0 draws 18.93 mW a tile and 162.55 mW for the block at the workload
at 150 MHz (run r29), against goals of 17.6 and 152 mW. This run took the four
levers of the power plan into the layouts one at a time, at ``THREADS`` 8 in one
working build, and judged each by the sign-off command's power of the routed
and extracted layout with hold fixed (``signoff run ... --only
power,clocks,slack,electrical``, each in a folder of its own). Every figure
below is that command's: activity from the zero-delay run of the locked
workload, typical corner, without the fill, so glitches and the fill's
capacitance are in none of them, and no lever is credited with anything but
fewer cells, smaller cells and fewer zero-delay transitions.

Tile, one lever after the other
-------------------------------

.. list-table:: ``kdp_tile_150`` at the workload
   :header-rows: 1

   * - Step
     - Change
     - Power (mW)
     - Clock tree (mW)
     - Setup, hold (ns)
   * - release 2.0
     - run r28's layout
     - 18.931
     - 3.226
     - +0.274, +0.034
   * - 1
     - tree given the 150 ps clock-pin limit; the builder took inverters
       (167 ``inv_4`` leaves against 162 ``buf_8``), and the top's tap fields
       still
     - 18.023
     - 2.541
     - +0.379, +0.056
   * - 2
     - power recovery after hold, alone
     - 17.982
     - 
     - +0.013, +0.053
   * - 3
     - recovery, then setup repaired back to 0.35 ns
     - 18.014
     - 2.540
     - +0.391, +0.056
   * - 3, release 2.0's top RTL
     - the same layout with the tap fields loaded at every edge
     - 18.171
     - 
     - 
   * - 4
     - Booth multipliers and Dadda trees; the builder went back to buffers
       (158 ``buf_8`` leaves)
     - 18.407
     - 3.136
     - +0.317, +0.040
   * - 5
     - the tree given its cells (inverters and buffers) and leaves aimed at
       110 ps
     - 17.586
     - 2.408
     - +0.457, +0.052

The tree lever saves 0.75 mW at step 1, and 0.84 mW in its final form (V1
below), a little over the 0.78 mW that the plan allowed for resizing the
leaves alone. The tree of inverters is also shorter (1.11 ns of insertion at
the slow corner against 1.25 ns for V1's tree of buffers). The still tap bus
saves 0.157 mW a tile (step 3 against the same layout with release 2.0's top RTL),
because the tiles' tap decode and tap registers' inputs no longer switch. The
recovery gives little at the tile: alone it saved 0.041 mW and left +0.013 ns,
and with the setup repair behind it 0.009 mW. Synthesis already sizes the
tile for 150 MHz, so the step is kept for its slack and its form, not its
saving.

Between steps 3 and 4 the multipliers changed, and the tree builder, given
only the slew limit, chose a tree of buffers on the new netlist. Against step 3
the multipliers' own cones fell by 0.22 mW (``u_fir`` 2.582 to 2.547 mW,
``u_matrix`` 2.421 to 2.273 mW) and the repair buffers by 0.08 mW, while the
tree rose by 0.60 mW. Step 5 names the cells to the builder, which then
builds the same kind of tree on every netlist. The tile's insertion delay at
the slow corner went from 1.50 ns to 1.13 ns and its skew from 0.101 to
0.064 ns, so the top needed no pad on any tile's clock pin.

Top
---

The top's levers (the tree's slew limit, the recovery step, the still tap
fields and the still payload word) went in together, first with the tile of
step 3 and then with that of step 5. The top's own power is the command's
``power_mw`` without the tiles, in ``--only`` runs.

.. list-table:: ``kdp_top_150``, the top's own cells and SRAMs at the workload
   :header-rows: 1

   * - Layout
     - Own power (mW)
     - SRAMs (mW)
     - Setup, hold (ns)
     - Cell area (um2)
   * - release 2.0 (run r28)
     - 48.968
     - 28.546
     - +0.462, +0.118
     - 140,885
   * - with the tile of step 3
     - 44.287
     - 27.559
     - +0.373, +0.126
     - 
   * - with the tile of step 5
     - 43.926
     - 27.559
     - +0.444, +0.124
     - 122,704

The payload word had loaded every stream word, and its wires reach all six
feeders across the L: its repeaters drew 3.13 mW in release 2.0 and 0.69 mW
now, and the SRAMs' write-data pins 1.0 mW less. The recovery step removed 772
buffers and sized 1,585 cells down, and the top's cell area is back to that of
run r25. The block then comes to 43.93 + 6 x 17.586 = 149.44 mW, under the
152 mW goal.

Leaving each lever out
----------------------

A second set of runs left one lever at a time out of commit fc63a3c, each in a
build of its own at ``THREADS`` 4, and took the sign-off power at 150 MHz and
the power in steady streaming from ``make power-stream`` (edges 3,001 to
6,000). V1 has release 2.0's tree settings at both levels, V2 release 2.0's
plain products, V3 no recovery step at either level, and V4 release 2.0's
loading of the tap fields and the payload word. Each saving is the variant's
figure less V0's, in mW.

.. list-table:: ``kdp_tile_150``
   :header-rows: 1

   * - Variant
     - Workload
     - Saving
     - Streaming
     - Saving
   * - V0, every lever
     - 17.586
     - 
     - 21.119
     - 
   * - V1, no tree lever
     - 18.423
     - 0.836
     - 22.126
     - 1.007
   * - V2, plain products
     - 17.861
     - 0.275
     - 21.456
     - 0.337
   * - V3, no recovery
     - 17.624
     - 0.037
     - 21.164
     - 0.045
   * - V4, buses loaded at every edge
     - 17.761
     - 0.174
     - 21.292
     - 0.173

.. list-table:: the top's own cells and SRAMs, 150 MHz
   :header-rows: 1

   * - Variant
     - Workload
     - Saving
     - Streaming
     - Saving
   * - V0, every lever
     - 43.926
     - 
     - 50.813
     - 
   * - V1, no tree lever
     - 43.821
     - -0.105
     - 50.688
     - -0.125
   * - V2, plain products
     - 44.219
     - 0.293
     - 51.067
     - 0.254
   * - V3, no recovery
     - 44.889
     - 0.963
     - 51.829
     - 1.016
   * - V4, buses loaded at every edge
     - 47.660
     - 3.734
     - 55.113
     - 4.300

.. list-table:: the block, the top's own plus six tiles, 150 MHz
   :header-rows: 1

   * - Variant
     - Workload
     - Saving
     - Streaming
     - Saving
   * - V0, every lever
     - 149.445
     - 
     - 177.524
     - 
   * - V1, no tree lever
     - 154.358
     - 4.913
     - 183.442
     - 5.918
   * - V2, plain products
     - 151.385
     - 1.941
     - 179.802
     - 2.278
   * - V3, no recovery
     - 150.631
     - 1.186
     - 178.813
     - 1.289
   * - V4, buses loaded at every edge
     - 154.225
     - 4.781
     - 182.866
     - 5.342

Every lever saves in streaming at least what it saves at the workload, so none
of them rests on the held cycles. The tile's savings add up to 1.32 mW against
the 1.35 mW between release 2.0 and 2.1, and the top's to 4.89 mW against
5.04 mW. V2 changes only the tile, yet the top's own figure moved by 0.29 mW,
so top figures within about 0.3 mW of each other are layout noise. Without the
tree lever (V1) the tile's tree is 254 buffers; the top's tree is built of
inverters and buffers in V0 and V1 alike, and of buffers alone in V4, since the
top's tree builder is not given its cells and picks by the netlist. The top's
tree lever is therefore within the noise, and V4's top saving includes about
0.7 mW of tree that follows from that pick rather than from the buses.

.. list-table:: slack, insertion delay and area of the variants
   :header-rows: 1

   * - Variant
     - Tile setup, hold (ns)
     - Top setup, hold (ns)
     - Tile insertion, slow and fast (ns)
     - Top cell area (um2)
   * - V0
     - +0.457, +0.052
     - +0.444, +0.124
     - 1.113, 0.471
     - 122,704
   * - V1
     - +0.370, +0.044
     - +0.462, +0.131
     - 1.253, 0.522
     - 122,964
   * - V2
     - +0.301, +0.057
     - +0.461, +0.130
     - 1.022, 0.429
     - 123,699
   * - V3
     - +0.474, +0.050
     - +0.422, +0.118
     - 1.130, 0.471
     - 135,271
   * - V4
     - +0.457, +0.052
     - +0.400, +0.112
     - 1.113, 0.471
     - 123,524

The tile's insertion delay is its model's ``max_clock_tree_path`` at a sharp
edge. The new multipliers lengthen it by 0.09 ns at the slow corner against
V2, which stays under release 2.0's 1.25 ns, and the top needed no pad on a
tile's clock pin.

In ``--only`` runs the top's ``power_mw`` leaves the tiles out, so ``make
power-stream`` and ``make power-split``, which hold the top's figure to the
block's, failed on the variants' top runs as they must; the variants' tables
were run by hand with the top's own figure. The 135 MHz grade was measured for
V0 and V2 only (a tile draws 15.827 and 16.074 mW). No variant had a full
sign-off run or the project's checks.

What was not done
-----------------

The long wires across the L are buffered by the repairs and then sized by the
recovery, not by a plan of repeater size and spacing for each class of net.
The remaining repeaters draw 2.6 mW, 1.3 mW of it on the broadcast data to the
tiles, which changes at every advancing edge. Hold is repaired by buffers where
it fails: of the top's 504 hold buffers, 210 sit on the DAC word outputs and
72 on the turn delay's write data, and no class of path was changed at its
cause to need fewer of them. The top's tree builder is not given its cells.
