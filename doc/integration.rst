Keid-KDP integration notes
==========================

``kdp_top`` is delivered to the chip as one hard block on IHP SG13G2. It is an L
in a bounding rectangle of 2,831.26 x 2,745.90 um, and its north-east notch is
left to the converter interface. The block has one clock, one asynchronous reset,
one supply pair and 21 scan chains. Its behaviour is given in the Keid-KDP
specification and its ports in the Keid-KDP interface. The floorplan figures
quoted here are derived in Keid-KDP floorplan and clocking.


Hand-off views
--------------

``make handoff`` builds the views from the routed top into ``build/top/views/``.
It builds whatever is missing before them, the tile and the top's layout
included, and ``make layout-top`` ends with it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``kdp_top.gds``
     - The whole layout, top cell ``kdp_top``, filled. The top's routed layout
       is merged with the kit's standard cells, the layouts of the two SRAMs and
       the tile's filled layout (cell ``kdp_tile``), and the top's fill and a
       prBoundary of the L are drawn in ``kdp_top``.
   * - ``kdp_top.lef``
     - Abstract with the signal pins and their antenna areas, the supply pins
       on TopMetal2 and obstructions that close every layer over the L. The
       notch is left open.
   * - ``kdp_top_slow_1p08V_125C.lib``, ``kdp_top_typ_1p20V_25C.lib``,
       ``kdp_top_fast_1p32V_m40C.lib``
     - Timing models made from the routed layout with the clock propagated,
       each in a session with its own corner alone, from that corner's
       parasitics.
   * - ``kdp_top.v``
     - Netlist without fill cells. It instantiates ``kdp_tile`` six times and
       the SRAMs ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (six) and
       ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (one).
   * - ``kdp_tile.v``
     - The tile's netlist, which the top's netlist instantiates.
   * - ``kdp_top_slow_1p08V_125C.spef`` and the typical and fast files
     - Parasitics of the top at each corner, with the fill. The final layout is
       extracted once with the kit's rules, which are nominal, each fill shape
       counted as grounded metal, and the capacitance is scaled by 1.12 at the
       slow, 1.0 at the typical and 0.88 at the fast corner, as the sign-off
       command scales it. ``kdp_top_nominal.spef`` is the unscaled extraction.
   * - ``kdp_top.sdc``
     - Mission-mode constraints as the routed top holds them, with the clock
       propagated and the port budgets referred to the clock pin of a register at
       the mean arrival.
   * - ``kdp_top.model.sdc``
     - The same constraints without the driving cells, from which the models
       are made.

The models contain each tile as its own timing model, made in the same way from
the tile's layout. ``make check-models`` times the slow, typical and fast models
against flat timing of both final netlists with each corner's parasitics with the
fill, at every port arc and at three pairs of input edge and output load (0.03 ns
with 5 fF, 0.1 ns with 20 fF, 0.4 ns with 80 fF), and fails on a difference over
10 ps or 2%. The hand-off of
run r17 has 11,754 such figures. Two differ by more than 10 ps, both within
2%: the slow setup times of ``ctl_fb_enable`` at 0.4 ns and 80 fF, 11.2 and 11.1
ps on -0.846 and -0.854 ns (run r18). Flat timing of both netlists is the
project's check ``check-flat-timing``.


Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - bounding rectangle
     - 2,831.26 x 2,745.90 um
   * - notch
     - from (1,388.92, 1,128.87) um to the rectangle's north-east corner,
       30% of the rectangle
   * - die area of the L
     - 5,442,050 um2
   * - keep-in
     - The block draws no cell, wire or grid in the notch.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Edge
     - Layer
     - Ports
   * - west
     - Metal3
     - ``slice_data``, ``slice_tag``, ``slice_valid``, y from 209.06 to
       305.24 um
   * - notch, west edge
     - Metal3
     - ``clk`` and ``dac_valid`` at the inner corner, ``dac_word2`` to
       ``dac_word5`` level with their tiles' outputs
   * - notch, south edge
     - Metal2
     - ``dac_word0``, ``dac_word1``
   * - south
     - Metal2
     - ``rst_n``, ``ctl_hold``, ``ctl_fb_enable``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``

Each pin's place is in the abstract and in Keid-KDP floorplan and clocking,
section Pins.


Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V (1.08 V at the slow and
1.32 V at the fast corner). The SRAMs' periphery and array supplies are joined to
it inside. The supply pins are the top's TopMetal2 straps, 4.0 um wide and
horizontal, one every 56.7 um for each net, with a ``VSS`` strap 28.35 um below
each ``VDD`` strap. There are 48 ``VDD`` and 48 ``VSS`` pin shapes. In the south arm
they run from x = 10.08 um to 2,820.96 um, and in the west arm above the notch's
south edge from x = 10.08 um to 1,386.92 um. TopMetal1 lies under them and has no pins.

The chip brings ``VDD`` and ``VSS`` to these straps. The abstract closes every
layer over the L, TopMetal2 included, so the chip reaches the block only at its
pins and routes nothing over it. The straps are narrower than 5 um, so the kit's
rule TM2.bR applies to them only where a chip line wider than 5 um runs beside
one for more than 50 um, which then needs 5 um of space.

The static drop inside the block is measured with the supply fed at each end of
a strap that meets the L's outer edge, 2 um inside the edge: the west end of all
96 straps and the east end of the 39 straps of the south arm. No feed is assumed
on the notch's edges, which border the converter interface, or along TopMetal2
inside the block, since the chip's grid meets the straps only at the block's
edge. A chip that also feeds the straps at the notch or over the block sees less
drop.

The limit of 3% per rail is shared as 1.8% in a tile and 1.2% in the top. The
measured drops on ``VDD`` are 0.117% in a tile and 0.460% in the top (run r17,
an estimate for the top because each tile enters it as a block drawing
15.96 mW), 0.577% in all. On ``VSS`` they are 0.084% and 0.382%. The worst point of the top
is in tile 5, in the west arm next to the notch, which is farthest from a fed
end. The chip's own drop up to the pins is not part of these figures.

At the workload the block draws 136.1 mW at the typical corner (run r17), which
is 114 mA in ``VDD`` and in ``VSS`` at 1.2 V. The sign-off command's power leaves
the fill out. The six tiles, each counted with
the 15.96 mW of its own sign-off run, and the seven SRAMs take 121.4 mW of it.


Antennas
--------

The abstract gives every signal pin its ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA``, summed from the cell pins on the pin's net, so that the
chip's router can check its own wire into the block. Every gate behind an input
pin has a diode beside it (``sg13g2_antennanp``), so every input pin states a
diffusion area. Inside the block the kit's antenna deck and a stricter copy of
it, which counts a gate without a diode as unprotected even where a higher
metal joins its driver, find no marker at either level on the filled GDS (run r17).
The margin is small: run again with the limits lowered to a quarter, that
deck puts the worst gate at a metal ratio of 199.8 of 200, on Metal3 in the
tile, with 4 gate shapes of the tile and 29 of the top at 90% or more (run
r21).


Fill and density
----------------

The block is delivered filled. Each level carries Activ and metal fill on the
kit's fill layers (datatype 22) in its own top cell, and a prBoundary (189/0)
equal to its die, so that the density rules take the L and not its bounding
rectangle. Each tile brings its own fill on Activ and Metal1 to TopMetal2, and
the top fills the same layers around the tiles and SRAMs. In each tile the fill
leaves a corridor 10 um wide between each two of the tile's Metal5 straps, where
the top's Metal5 wires cross, and lanes 10 um wide on TopMetal1 and TopMetal2,
where the top's straps cross. The notch holds no shape. The kit's density rules
give these global densities (run r21, release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Tile alone
     - Top with tiles
     - Minimum
     - Maximum
   * - Activ
     - 37.70%
     - 40.88%
     - 35%
     - 55%
   * - GatPoly
     - 22.29%
     - 28.25%
     - 15%
     -
   * - Metal1
     - 43.08%
     - 44.28%
     - 35%
     - 60%
   * - Metal2
     - 37.51%
     - 44.40%
     - 35%
     - 60%
   * - Metal3
     - 37.41%
     - 44.27%
     - 35%
     - 60%
   * - Metal4
     - 44.23%
     - 44.35%
     - 35%
     - 60%
   * - Metal5
     - 42.99%
     - 44.33%
     - 35%
     - 60%
   * - TopMetal1
     - 38.25%
     - 45.32%
     - 25%
     - 70%
   * - TopMetal2
     - 39.68%
     - 42.89%
     - 25%
     - 70%

The top is a partition of the chip, not a chip: its notch holds the converter
interface. The kit's density deck counts a window's part in the notch as empty,
so the 800 um windows that cross the notch's edges can only be judged on the
assembled chip, with the converter interface in the notch (the smallest of
them has 23.6% of its area inside the L, under the 25% minimum at any fill).
The sign-off command therefore judges the tile's density, and not the top's.
The top's own density run (``density-top``) judges every rule over the L, and
every 800 um window of the top lies within the windowed limits of Activ (25% to
65%) and of each metal (25% to 75%), taken over the part of the window inside
the L. The tile is smaller than a window, and alone it meets every density rule
of the kit, in the sign-off command's run and in ``density-tile``. The chip
must judge the windows that cross the notch's edges with its own shapes there.

The fill keeps these distances, and every fill shape is a rectangle on the
5 nm grid that touches no other shape.

.. list-table::
   :header-rows: 1
   :widths: 22 18 38 22

   * - Layer
     - Width
     - Space to drawn shapes and to other fill
     - Inside the die edge
   * - Activ
     - 1 to 5 um
     - 0.42 um to Activ, 1.1 um to Cont and GatPoly, 1.0 um to NWell
     - 1.1 um
   * - Metal1 to Metal5
     - 1 to 5 um
     - 0.42 um, and 1.0 um to TRANS
     - 0.42 um
   * - TopMetal1, TopMetal2
     - 5 to 10 um
     - 3.0 um, and 4.9 um to TRANS
     - 3.0 um

Over an SRAM the top keeps its fill a fill spacing clear of the pins and
obstructions of the SRAM's abstract (Metal1 to Metal4) and of the SRAM's own
shapes on every layer. No GatPoly fill is drawn, since both levels are above the 15%
minimum without it. The top's rows hold decap cells in place of plain fill
cells, which is what brings the L's Activ above 35%.

The abstract closes every layer over the L, and the block is complete as
delivered: the chip's fill step must add no shape over the L, and may fill the
notch. Every fill shape lies at least its layer's spacing inside the die edge, so
a chip shape outside the edge meets the fill spacing by itself.

The fill adds capacitance to every net that runs beside it. The sign-off
command's extraction does not read fill, so its timing and power figures are
without it (run r14). The project's extraction counts each fill shape as
grounded metal, which couples more than floating fill does, and the timing
models, the SPEF files and the project's timing checks take those parasitics.
``make fill-effect`` times the block flat with and without the fill (run r17).

The fill takes from the setup margin of long wires most, and changes hold
little.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat timing, both levels (ns)
     - With fill
     - Without fill
   * - setup slack, slow
     - +0.551
     - +0.633
   * - hold slack, fast
     - +0.119
     - +0.122
   * - hold slack, slow
     - +0.356
     - +0.385
   * - one-cycle paths into the tiles, setup, slow
     - +1.018
     - +1.624
   * - one-cycle paths into the tiles, hold, fast
     - +0.392
     - +0.376
   * - largest clock to output of a port, slow
     - 4.097
     - 3.636
   * - largest clock to output of a port, fast
     - 1.584
     - 1.431
   * - largest input hold time of a port, fast
     - 0.512
     - 0.452

The largest change of any port figure is the slow clock to output of
``scan_out[20]``, 0.62 ns, the last chain of the top's own registers, which
runs to the south edge. Every port figure of the models includes the fill.

Clock
-----

``clk`` enters on the notch's west edge 9.7 um above the notch's inner corner,
on Metal3. It runs at 135 MHz (7.407 ns) in mission mode and at 50 MHz (20.0 ns)
in scan shift, and it must run while ``rst_n`` is low. There is no other clock
domain.

The block's tree reaches the top's registers, the SRAMs' clock pins and the
tiles' registers near one mean arrival. Figures are from ``check-clock-top``,
``check-clock-flat`` and the timing models of run r17, with the fill.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion delay inside the block, from the ``clk`` pin
     - slow
     - typical
     - fast
   * - mean arrival at the top's registers
     - 1.885 ns
     -
     - 0.781 ns
   * - all registers of both levels, earliest to latest
     - 1.751 to 2.131 ns
     -
     - 0.734 to 0.859 ns
   * - skew over all registers of both levels
     - 0.380 ns
     -
     - 0.126 ns
   * - models' clock tree path, ideal edge at ``clk``
     - 1.53 to 1.97 ns
     - 0.98 to 1.24 ns
     - 0.67 to 0.81 ns

The models give the insertion delay as a function of the edge rate at ``clk``
(``min_clock_tree_path`` and ``max_clock_tree_path``).

The port budgets are listed in the Keid-KDP interface, section Port timing. They
count from the mean clock arrival at the port registers, not from the ``clk``
pin, so the chip's tree is expected to deliver ``clk`` early by the block's
insertion delay, as it would for any block with an internal tree. Within that,
the block's clock may lie up to 0.188 ns earlier or 0.159 ns later than the
clocks of the slice processor and the converter interface, which are the
smallest margins of its port paths (fast-corner hold of the DAC outputs and of
the slice inputs in flat timing with the fill, run r17). The timing models time
every arc from the ``clk`` pin and include the insertion delay, so timing the
chip with them replaces this rule.


Port timing
-----------

The tables give the port arcs as the timing models state them, from the ``clk``
pin, at a 0.1 ns edge on the inputs and 20 fF on the outputs, in ns. A negative
setup time means that the data may arrive after the clock edge at the pin.
``check-models`` holds each figure to flat timing within 10 ps or 2% at this
point and at 0.03 ns with 5 fF and 0.4 ns with 80 fF (run r18).
The figures include the fill.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Inputs
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``slice_data``
     - -0.91 to -0.47
     - 0.80 to 1.21
     - -0.39 to -0.25
     - 0.38 to 0.51
   * - ``slice_tag``
     - -0.72 to -0.55
     - 0.88 to 1.06
     - -0.33 to -0.27
     - 0.41 to 0.46
   * - ``slice_valid``
     - -0.62 to -0.61
     - 0.93 to 0.95
     - -0.29 to -0.28
     - 0.42
   * - ``ctl_hold``, ``ctl_fb_enable``
     - -0.84 to -0.62
     - 0.97 to 1.14
     - -0.34 to -0.30
     - 0.44 to 0.47
   * - ``scan_in``
     - -0.73 to 0.67
     - -0.24 to 1.06
     - -0.35 to 0.14
     - 0.03 to 0.48
   * - ``rst_n``
     - -0.05 to 0.04
     -
     - -0.05 to -0.01
     -

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Outputs
     - Clock to output, slow, max
     - Slow, min
     - Fast, max
     - Fast, min
   * - ``dac_word0`` to ``dac_word5``
     - 2.61 to 3.36
     - 2.36 to 3.04
     - 1.10 to 1.31
     - 0.99 to 1.19
   * - ``dac_valid``
     - 2.91 to 2.92
     - 2.63 to 2.64
     - 1.19 to 1.20
     - 1.08
   * - ``scan_out``
     - 2.78 to 4.10
     - 2.51 to 3.70
     - 1.15 to 1.58
     - 1.03 to 1.43

The models are made from the mission-mode constraints, so ``scan_en`` and
``scan_mode`` have no arcs, and the scan ports' arcs are those of that mode.
Scan shift is timed at the tester's rate, as the section Scan gives. The
``rst_n`` arc is the setup of the synchronizer's first stage. The bound of
3.70 ns on the wire from ``rst_n`` to that stage cannot be carried by a model
and must be set at chip level.

Reset
-----

``rst_n`` is active low and asynchronous, on the south edge. The block
synchronizes it in two stages, and each tile retimes it once more, so assertion
and release are both synchronous inside. The constraints bound its wire from the
pin to the synchronizer to 3.70 ns in mission mode. In shift, where it reaches
every register's clear through the bypasses, the tester changes it between 0 and
8.0 ns after a ``clk`` edge, counted from the mean clock arrival, as it does
``scan_en``, and recovery and removal are timed at every clear of both levels
(section Scan).

- The minimum reset is 4 cycles of ``clk`` with ``rst_n`` low.
- With k the first edge at which ``rst_n`` is sampled high, the port word of the
  cycle that ends at edge k + 2 is the first one taken. Earlier words are
  dropped.
- The DAC words are zero after reset, and ``dac_valid`` rises once the pipeline
  has filled (12 advancing edges).
- The slice processor must send a ring position word after every reset.

The Keid-KDP specification, section Reset, gives the full behaviour, including
the last word that lands before a reset and the reset with ``scan_mode`` high.


Scan
----

The block has full scan with muxed scan flip-flops. Clock gates take
``scan_en`` on their test enable, so every gated clock runs in shift. The SRAMs
are not on any chain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Chains
   * - ``scan_in[3t+k]``, ``scan_out[3t+k]``, t = 0 to 5, k = 0 to 2
     - chain k of tile t, 407, 408 and 408 flip-flops for k = 0, 1, 2
   * - ``scan_in[18]`` to ``scan_in[20]``, ``scan_out[18]`` to ``scan_out[20]``
     - the top's chains, 312, 311 and 312 flip-flops

The longest chain takes 408 shift cycles. All scan ports are on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - mission
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan shift at 50 MHz, SRAM enables forced low
   * - capture
     - 1
     - 0
     - scan capture at the shift clock

``scan_mode`` must stay high through the whole test, shift and capture alike, and
only ``scan_en`` changes, so that no scan flip-flop can drive a reset. ``rst_n``
is held high during capture unless a pattern tests the reset itself. During
capture the SRAM enables follow the scanned-in state, so a capture cycle can read
or write an SRAM. Their contents after a scan test are therefore unknown.

In shift the constraints give the tester 8.0 ns of the 20.0 ns period on each
side of the scan ports, counted from the mean clock arrival, with an
``sg13g2_buf_2`` driver and a 20 fF load. The ``shift`` constraints leave
``scan_en`` free, so they also time a capture at the shift clock and a change
of ``scan_en`` within one shift period of a capture edge. ``rst_n`` takes the
scan inputs' input delay in shift. Its recovery and removal are timed at the
top's clears by the top's sign-off, at each tile's clears by the tile's with
14.5 ns outside the tile, and along the whole path from the pin by flat timing
of both levels in the shift mode (``check-flat-timing-shift``). The Keid-KDP
specification, section Scan, lists which mode times which path.


Masks of release 1.3
--------------------

Release 1.3 changes release 1.2 in metal alone (the ECO stage, ``make
layout-eco``). The merged top GDS of release 1.3 differs from release 1.2's on
the layers below and on no other, so these are the masks that the change makes
again (``make eco-masks``, which fails on a change to any layer below Metal1,
run r20). Activ, GatPoly and their fill, the contacts, the wells and implants,
TopMetal1, TopMetal2 and their vias are unchanged, and so are the tiles and
SRAMs. On the fill layers (datatype 22) the change only takes out the fill
rectangles that its new wires need room for, and draws none.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Shapes added
     - Shapes removed
   * - Metal1 (8/0)
     - 83
     - 26
   * - Metal2 (10/0)
     - 838
     - 495
   * - Metal2 (10/22) fill
     - 0
     - 464
   * - Via1 (19/0)
     - 83
     - 26
   * - Via2 (29/0)
     - 316
     - 155
   * - Metal3 (30/0)
     - 881
     - 337
   * - Metal3 (30/22) fill
     - 0
     - 828
   * - Via3 (49/0)
     - 175
     - 34
   * - Metal4 (50/0)
     - 578
     - 103
   * - Metal4 (50/22) fill
     - 0
     - 1,424
   * - Via4 (66/0)
     - 180
     - 20
   * - Metal5 (67/0)
     - 367
     - 44
   * - Metal5 (67/22) fill
     - 0
     - 1,578


Sign-off status
---------------

The hand-off is release 1.3, commit 65336e9, which is release 1.2 (commit
5fbf02c) with the segment enable made in metal. ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of it, with the locked limits
beside it and an empty build folder, rebuilt both levels of release 1.2, the
ECO and every hand-off view (run r21). The sign-off command gave SIGNOFF PASS
on ``kdp_tile``, ``kdp_top`` and ``kdp_top_eco`` at the release bars, and every
project check and deck passed on both tops, except the ``fill-effect`` report,
which failed on a fault of its recipe and passed when rerun on the run's build
after the fix (commit fc3cbd1). The block is signed off at both releases.

The views of release 1.2 are in ``build/top/views/`` and those of release 1.3
in ``build/top_eco/views/``. Both tops have the same ports, outline, pins,
placement and clock tree; the ECO's views differ only in the timing of the
paths that the change touches.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figures (run r21; the ECO's top where they differ)
   * - ``check-scan-tile``, ``check-scan-top``
     - PASS
     - 3 and 21 chains shift, the spare flip-flops among them, and capture
       with the reset bypass as expected, on both tops
   * - ``check-reset-rtl``, ``check-reset-netlist``
     - PASS
     - configuration and control bits known after reset, on both tops
   * - ``check-sram-reset``
     - PASS
     - 109 registers at the SRAM inputs, all on the synchronized reset
   * - ``check-flat-timing``
     - PASS
     - slow setup +0.452 ns, hold +0.304 ns, fast setup +2.207 ns, hold
       +0.087 ns, one-cycle paths into the tiles setup +0.485 ns, hold
       +0.419 ns, with the fill; the ECO's top slow setup +0.152 ns
   * - ``check-flat-timing-shift``
     - PASS
     - slow setup +0.405 ns, fast hold +0.087 ns, with the fill; the ECO's
       top +0.393 ns
   * - ``check-clock-tile``, ``check-clock-top``, ``check-clock-flat``
     - PASS
     - flat insertion 2.272 to 2.555 ns at the slow corner, skew 0.283 ns,
       with the fill; the tile's own skew 78 ps
   * - ``check-models``
     - PASS
     - largest difference 5.9 ps over 11,754 figures at three corners and
       three points of input edge and load, on both tops
   * - ``check-tm2``
     - PASS
     - no TopMetal2 line wider than 5 um
   * - ``check-ir``
     - PASS
     - 0.620% on ``VDD`` and 0.497% on ``VSS`` over both levels, against 3%
   * - ``antenna-tile``, ``antenna-top``
     - PASS
     - no marker of the stricter deck on the filled GDS, on both tops
   * - ``antenna-margin-tile``, ``antenna-margin-top``
     - PASS
     - worst metal ratio 199.8 of 200, on Metal3 in the tile, 4 gate shapes
       of the tile and 29 of the top at 90% or more, every via ratio under 5
       of 20
   * - ``density-tile``, ``density-top``
     - PASS
     - every density rule met, at each level on every layer, on both tops
   * - ``eco-masks``
     - PASS
     - only Metal1 to Metal5 and their vias differ, with the fill of Metal2
       to Metal5
   * - ``fill-effect``
     - FAIL, then PASS
     - failed on its recipe; rerun after the fix: the fill moves a port figure
       by at most 348 ps and the flat insertion by at most 49 ps

Not checked
-----------

- tool: the sign-off command's timing and power leave the fill out, since its
  extraction does not read the fill that the database holds (run r14). The
  project's timing with the fill counts it as grounded metal, which overstates
  the coupling of floating fill.
- The density windows that cross the notch's edges are the chip's to judge,
  with the converter interface in the notch (section Fill and density).
- The ECO's router moved the wires of 4 nets that the change did not touch,
  beside the 121 nets whose pins changed (run r20).
- The flow's repairs time the mission mode alone; the shift mode across the
  levels rests on ``check-flat-timing-shift``. The top's scan enable tree and
  the tile's reset tree are kept whole against the repairs for that reason.
- The top's static drop rests on each tile entering it as a block that draws the
  power of the tile's own run, and on the feed at the strap ends. The chip's
  own drop up to the block's edge is not included.
- The timing models were compared with flat timing at input edges of 0.03 to
  0.4 ns and loads of 5 to 80 fF. A probe at a 1.0 ns edge with 200 fF
  (``make check-models CHECK_MODEL_POINTS=1.0/0.200``) found one of 3,918
  figures 0.3 ps over the limit: the typical setup time of ``ctl_fb_enable``
  (falling), -0.516 ns in the model against -0.506 ns flat (run r18).
- The stricter antenna deck holds every gate to the limits without a diode, so
  the kit's diode-dependent limits are not applied. The chip's wire into a pin
  is covered only through the abstract's antenna figures.
- The equivalence of the final netlists with the RTL rests on random cycles for
  the multiplier compare points that the proof did not close.
- The hold property is proved with the multipliers as free values, and checked
  with the real ones in simulation for hold patterns of 1 to 17 cycles (the
  Keid-KDP hold proof, section Open steps).
- Glitch power is not in the power figure, which comes from a simulation
  without cell delays.
