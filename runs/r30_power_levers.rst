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

The tree lever saves 0.75 mW at step 1, and 0.82 mW in its final form, close
to the 0.78 mW that the plan allowed for the leaves. The still tap bus saves
0.157 mW a tile (step 3 against the same layout with release 2.0's top RTL),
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

A second set of runs leaves one lever at a time out of commit fc63a3c, in a
build of its own, and adds the power in steady streaming from ``make
power-stream``. Its table is below.

What was not done
-----------------

The long wires across the L are buffered by the repairs and then sized by the
recovery, not by a plan of repeater size and spacing for each class of net.
The remaining repeaters draw 2.6 mW, 1.3 mW of it on the broadcast data to the
tiles, which changes at every advancing edge. Hold is repaired by buffers where
it fails; no class of path was changed to need fewer of them.
