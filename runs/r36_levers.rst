Run r36: the levers of release 2.2, each taken out again
========================================================

The release 2.2 candidate (commit 4289982) draws 14.158 mW a tile and 127.985
mW for the block at the workload at 150 MHz, and the heaviest tile draws 15.223
mW at its own activity. This run took each power lever's saving from the
sign-off command's power of the routed and extracted layout: the tile lever
against release 2.1's tile, and each of the top's levers by leaving it out of
the candidate in a build of its own. Every figure is the command's method:
activity from the zero-delay run of the locked workload, typical corner,
parasitics without the fill, so glitches and the fill's capacitance are in none
of them. Streaming is the window of edges 3,001 to 6,000, in which no cycle is
held.

The candidate's tile and top were laid out at ``THREADS`` 8. Each variant is a
copy of that build with one lever switched off in an uncommitted copy of the
sources, laid out again with ``make layout-top THREADS=8``, so the content
stamps kept the tile and every top stage ahead of the changed one. The stages
that ran again are deterministic at that count (run r14), which variant (d)
shows once more. The variants were run on four processors. Each top was then
measured with::

  signoff run signoff/kdp_top_150.toml -D build=build --only power,slack,clocks -j 4 --out build/so/NAME

and in streaming with ``scripts/power_stream.py`` as ``make power-stream``
calls it, but with the 150 MHz grade alone.

Tile: release 2.1 against the candidate
---------------------------------------

Lever 1 is the only tile lever. Release 2.1's figures are those of run r33, the
candidate's from this run's power runs and ``make power-own``, whose result
line reads::

  PASS power_own: 6 tiles within 16.800 mW at their own activity (heaviest u_tile1 at 15.223 mW),
  the block 132.150 mW within 144.000 mW

.. list-table:: Each tile at its own activity, 150 MHz (mW)
   :header-rows: 1

   * - Tile
     - Workload, 2.1
     - Workload, 2.2
     - Saving
     - Streaming, 2.1
     - Streaming, 2.2
     - Saving
   * - ``u_tile0``
     - 17.587
     - 14.159
     - 3.428
     - 21.119
     - 17.023
     - 4.096
   * - ``u_tile1``
     - 18.652
     - 15.223
     - 3.429
     - 22.407
     - 18.312
     - 4.095
   * - ``u_tile2``
     - 18.047
     - 14.444
     - 3.603
     - 21.658
     - 17.362
     - 4.296
   * - ``u_tile3``
     - 18.566
     - 15.124
     - 3.442
     - 22.296
     - 18.193
     - 4.103
   * - ``u_tile4``
     - 18.529
     - 15.161
     - 3.368
     - 22.249
     - 18.232
     - 4.017
   * - ``u_tile5``
     - 18.332
     - 14.887
     - 3.445
     - 22.005
     - 17.888
     - 4.117
   * - block, each tile at its own
     - 153.795
     - 132.150
     - 21.645
     - 182.545
     - 156.788
     - 25.757
   * - block, six tiles at ``u_tile0``'s
     - 149.603
     - 128.105
     - 21.498
     - 177.524
     - 151.917
     - 25.607

The sign-off figure of ``kdp_tile_150``, at ``u_tile0``'s activity, went from
17.586 to 14.158 mW, and that of ``kdp_tile`` at 135 MHz from 15.827 to 12.742
mW. ``u_tile1`` is the heaviest tile in both releases and saves as much as
``u_tile0``.

.. list-table:: By part, the lightest and the heaviest tile (mW)
   :header-rows: 1

   * - Part
     - ``u_tile0``, workload
     - ``u_tile1``, workload
     - ``u_tile0``, streaming
     - ``u_tile1``, streaming
   * - flip-flops
     - 9.480 to 6.653
     - 9.654 to 6.801
     - 11.340 to 7.973
     - 11.543 to 8.145
   * - clock tree
     - 2.331 to 1.854
     - 2.331 to 1.854
     - 2.743 to 2.165
     - 2.743 to 2.165
   * - clock gates
     - 0.076 to 0.074
     - 0.076 to 0.074
     - 0.085 to 0.084
     - 0.085 to 0.084
   * - buffers (repair, hold, port, trees)
     - 0.829 to 1.016
     - 0.828 to 1.014
     - 1.011 to 1.239
     - 1.010 to 1.237
   * - other logic
     - 4.871 to 4.562
     - 5.764 to 5.480
     - 5.940 to 5.563
     - 7.026 to 6.681
   * - total
     - 17.587 to 14.159
     - 18.652 to 15.223
     - 21.119 to 17.023
     - 22.407 to 18.312

The flip-flops give 2.83 to 2.95 mW of each tile's saving on the workload, the
clock tree 0.48 mW and the logic 0.24 to 0.37 mW, while the buffers rise by
0.19 mW, nearly all of it repair buffers (0.621 to 0.861 mW). By unit the
equalizer falls by 1.98 mW (``u_fir`` 7.842 to 5.861 mW at ``u_tile0``) and the
matrix by 1.51 mW (``u_matrix`` 6.369 to 4.860 mW). The plan expected 2 to 3 mW
a tile. The candidate's tile also carries the clock drivers sized for 130 ps, a
fix for the slew limit that adds to the clock tree, and no layout here
separates it from the lever, so the clock tree's 0.48 mW is the two together.
The compressor trees are deeper than the old product adders, and whatever
glitch power they add is not counted here.

Top: each lever left out
------------------------

.. list-table:: The top's own cells and SRAMs, 150 MHz (mW)
   :header-rows: 1

   * - Layout
     - Workload
     - Saving
     - Streaming
     - Saving
     - Setup, hold (ns)
   * - release 2.1 (run r31)
     - 43.926
     -
     - 50.813
     -
     - +0.444, +0.124
   * - candidate, every lever
     - 43.037
     -
     - 49.777
     -
     - +0.649, +0.035
   * - (a) no planned wires (lever 2, part B)
     - 43.383
     - 0.346
     - 50.185
     - 0.408
     - +0.789, +0.075
   * - (b) load multiplexers left by their registers (lever 2, part A)
     - 43.479
     - 0.442
     - 50.244
     - 0.467
     - +0.705, +0.032
   * - (c) release 2.1's hold repair (lever 3)
     - 43.327
     - 0.290
     - 50.078
     - 0.301
     - +0.487, +0.097
   * - (d) tree builder not given its cells
     - 43.037
     - 0.000
     - 49.777
     - 0.000
     - the candidate's layout

The workload figures are the sign-off command's, the candidate's being its
127.985 mW less six tiles at 14.158 mW; the streaming figures are those of the
power runs, which read each top 0.11 to 0.12 mW over sign-off at the workload.
Every saving in streaming is at least that on the workload, so none of them
rests on the held cycles. With each tile at its own activity the block draws
132.150 mW with every lever and 132.494, 132.590 and 132.447 mW without (a),
(b) and (c), all under the 144 mW goal. The ``clocks`` and ``slack`` checks
passed on every variant.

The three savings add up to 1.078 mW on the workload, against 0.889 mW between
release 2.1's top and the candidate's. The clock drivers sized for 120 ps
(commit 6ac9937, a slew fix) cost 0.155 mW when they went in, which leaves
0.034 mW between the sum and the difference. Each saving is near the 0.3 mW of
layout noise that run r30 measured, so each is split below into the classes
of cell that carry it, and what is left is 0.05 to 0.10 mW in every variant.
The tables after it give the parts and classes themselves.

.. list-table:: Where each saving is made (mW)
   :header-rows: 1

   * - Variant
     - Cells
     - Workload
     - Streaming
   * - (a)
     - broadcast repeaters
     - 0.222
     - 0.271
   * - (a)
     - other repeaters
     - 0.051
     - 0.065
   * - (a)
     - the rest
     - 0.073
     - 0.072
   * - (b)
     - the stream receiver's repeaters
     - 0.299
     - 0.297
   * - (b)
     - hold buffers
     - 0.053
     - 0.069
   * - (b)
     - the rest
     - 0.090
     - 0.101
   * - (c)
     - hold buffers
     - 0.124
     - 0.129
   * - (c)
     - clock tree
     - 0.063
     - 0.063
   * - (c)
     - DAC word repeaters
     - 0.050
     - 0.061
   * - (c)
     - the rest
     - 0.053
     - 0.048

.. list-table:: The top's own power by part at the workload (mW)
   :header-rows: 1

   * - Part
     - 2.1
     - candidate
     - (a)
     - (b)
     - (c)
   * - flip-flops
     - 8.968
     - 8.873
     - 8.886
     - 8.874
     - 8.855
   * - clock tree
     - 3.618
     - 3.501
     - 3.513
     - 3.535
     - 3.564
   * - clock gates
     - 0.116
     - 0.095
     - 0.099
     - 0.101
     - 0.096
   * - repair buffers and repeaters
     - 2.462
     - 1.951
     - 2.224
     - 2.265
     - 2.040
   * - hold buffers
     - 0.409
     - 0.284
     - 0.309
     - 0.337
     - 0.408
   * - port buffers
     - 0.274
     - 0.276
     - 0.305
     - 0.296
     - 0.306
   * - other logic
     - 0.376
     - 0.352
     - 0.345
     - 0.367
     - 0.355
   * - fill and decap
     - 0.144
     - 0.144
     - 0.144
     - 0.144
     - 0.144
   * - SRAMs
     - 27.559
     - 27.559
     - 27.558
     - 27.560
     - 27.559
   * - total
     - 43.926
     - 43.037
     - 43.383
     - 43.479
     - 43.327

The classes below were counted from each top's final netlist and the sign-off
power report's list of instances. Repeaters are the repair buffers, the planned
ones among them, and are classed by the register or port at the root of their
buffer tree (a DAC word by the port that it reaches). Group copies are the tile
groups' hold, tap, coefficient control and reset registers, and the payload is
the stream word into the feeders. The row of the stream receiver is part of the
other class.

.. list-table:: Repeaters by class at the workload (count, mW)
   :header-rows: 1

   * - Class
     - 2.1
     - candidate
     - (a)
     - (b)
     - (c)
   * - broadcast word
     - 294, 1.281
     - 186, 1.105
     - 427, 1.327
     - 186, 1.125
     - 187, 1.113
   * - payload
     - 520, 0.277
     - 409, 0.310
     - 486, 0.306
     - 401, 0.305
     - 405, 0.323
   * - group copies
     - 66, 0.000
     - 79, 0.001
     - 139, 0.001
     - 58, 0.000
     - 103, 0.001
   * - DAC words
     - 81, 0.066
     - 81, 0.074
     - 81, 0.064
     - 81, 0.069
     - 81, 0.124
   * - other
     - 762, 0.838
     - 702, 0.462
     - 1,065, 0.527
     - 706, 0.764
     - 733, 0.479
   * - of which from the stream receiver
     - 206, 0.455
     - 143, 0.107
     - 192, 0.110
     - 175, 0.406
     - 153, 0.107
   * - all
     - 1,723, 2.462
     - 1,457, 1.951
     - 2,198, 2.224
     - 1,432, 2.265
     - 1,509, 2.040

Hold buffers are classed by the endpoints that their buffer tree reaches.

.. list-table:: Hold buffers by class at the workload (count, mW)
   :header-rows: 1

   * - Class
     - 2.1
     - candidate
     - (a)
     - (b)
     - (c)
   * - DAC words
     - 211, 0.227
     - 147, 0.163
     - 159, 0.178
     - 204, 0.212
     - 161, 0.207
   * - turn delay write data
     - 72, 0.106
     - 72, 0.078
     - 68, 0.085
     - 51, 0.079
     - 65, 0.097
   * - turn delay addresses
     - 29, 0.017
     - 17, 0.006
     - 15, 0.007
     - 3, 0.006
     - 27, 0.013
   * - feeder SRAM inputs
     - 119, 0.037
     - 67, 0.026
     - 67, 0.020
     - 38, 0.015
     - 185, 0.056
   * - registers
     - 64, 0.023
     - 23, 0.011
     - 39, 0.019
     - 41, 0.026
     - 82, 0.035
   * - scan outputs and other
     - 9, 0.000
     - 1, 0.000
     - 2, 0.000
     - 7, 0.000
     - 14, 0.001
   * - all
     - 504, 0.409
     - 327, 0.284
     - 350, 0.309
     - 344, 0.337
     - 534, 0.408

Planned wires (lever 2, part B)
-------------------------------

Without the stage, detailed placement takes global placement's repeaters as
they stand, and the repair then strings the broadcast word with 427 repeaters
(1.327 mW) against the stage's 186 (1.105 mW), and adds 60 to the group copies.
The stage's log in the candidate reads::

  wires: broadcast  33 nets on Metal4-Metal5 at 2x spacing, sg13g2_buf_4 every 1051 um, 186 repeaters for 163.9 mm of planned wire, 397 removed, 0 nets with inverters kept
  wires: payload    32 nets on Metal2-Metal5 at 1x spacing, sg13g2_buf_4 every 785 um, 229 repeaters for 163.8 mm of planned wire, 25 removed, 1 nets with inverters kept

The broadcast word changes at every advancing edge, so its 0.22 mW on the
workload is 0.27 mW in streaming (1.617 against 1.346 mW). Setup is 0.140 ns
better without the stage (+0.789 ns), and in both layouts the worst path is an
SRAM read into its capture register, not a planned wire.

Still registers at the stream word's source (lever 2, part A)
--------------------------------------------------------------

Without the move, the stream receiver's repeaters draw 0.406 mW against 0.107
mW, which is 0.30 of the lever's 0.44 mW, and the hold buffers 0.053 mW more.
The broadcast and payload classes stay within 0.02 mW, because the wires stage
builds them again on either placement. The saving stays in streaming, since the
stream word changes there while the still registers' wires do not.

Hold at its cause (lever 3)
---------------------------

With release 2.1's repair (0.1 ns aim at every endpoint, the SRAM clock pins
hung at their capture registers' mean) the top takes 534 hold buffers (0.408
mW) against the candidate's 327 (0.284 mW), 185 of them on the feeder SRAMs'
inputs against 67, and its clock tree draws 0.063 mW more. The early SRAM
clocks also give the reads setup: without the lever the worst path is the turn
delay's read (``B_DOUT[27]`` into ``capture_data[27]``) at +0.487 ns, against
+0.649 ns with it.

The DAC word class is where the lever falls short. Commit 4f81ea1 reported it
taken from 203 to none, but the candidate has 147 hold buffers there (0.163
mW), 144 of them placed by the route stage's repair. A session set up as the
route stage sets it up (the candidate's clock tree, global routing and its
parasitics, without the diodes) reads::

  probe: fast DAC hold, 240 paths, worst 0.005 ns, 31 under 0.03 ns

and its worst DAC path takes its required time from
``u_turn_delay.capture_data[26]$_DFF_PN0_/CLK`` at 0.86 ns at the fast corner,
while the collector's word registers are clocked at 0.71 ns. Sign-off takes the
port budgets from ``group0_tap_write[0]$_DFF_PN0_/CLK`` at 0.727 ns, and there
every DAC output meets hold by 0.166 ns or more. The register nearest the mean
arrival is chosen when the constraints are read, and the flow's session chooses
another one than sign-off does, so the repair buys hold on the DAC words that
sign-off does not need. This run did not change it.

The top's tree cells
--------------------

Rerun from the candidate's unchanged placement without the cell list, the clock
stage wrote a ``clock.def`` equal byte for byte to the candidate's, and the
layout that followed was equal too (``route.def``, ``final.def``, ``final.v``
and ``fill.def``). The tree draws 3.501 mW either way, so naming the cells
saves nothing on this placement, as on release 2.1's, and it is counted in no
budget.

What was not run
----------------

``make power-stream`` itself was not run. In this build the 135 MHz top's
``--only`` run counted the tiles at their Liberty views alone (38.746 mW, with
the note that the power of ``kdp_tile`` is only what Liberty states), so the
target would have failed its comparison at 135 MHz. The variants' top runs left
the tiles out in the same way, so their power runs failed the comparison with
sign-off as they must, and their figures were read from the runs' tables of the
top's own power. Variant (d) had no sign-off run of its own, since its layout
equals the candidate's. No variant had a full sign-off run, the ``electrical``
check or the project's checks (flat timing, the one-cycle paths, the clock
checks at every pin). The tile lever was not separated from the tile's clock
driver sizing, and the top's levers were measured at 150 MHz alone. No figure
here counts glitches or the fill.
