Keid-KDP integration notes
==========================

``kdp_top`` is delivered to the chip as one hard block on IHP SG13G2. It is an L
in a bounding rectangle of 2,831.26 x 2,745.90 um, and its north-east notch is
left to the converter interface. The block has one clock, one asynchronous reset,
one supply pair and 21 scan chains. One layout serves two speed grades, 135 MHz
and 150 MHz. Its behaviour is given in the Keid-KDP specification and its ports in
the Keid-KDP interface. The floorplan figures quoted here are derived in Keid-KDP
floorplan and clocking.


Speed grades
------------

The two grades are the same layout, netlist and views, judged under two
functional constraints. The chip chooses the grade by the frequency of ``clk``
and times the block with that grade's constraints.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Grade
     - Period
     - Functional constraints
     - Use
   * - 135 MHz
     - 7.407 ns
     - ``constraints/kdp_top.func.sdc``
     - 540 MS/s converter, the 560 m ring
   * - 150 MHz
     - 6.666 ns
     - ``constraints/kdp_top.func150.sdc``
     - 600 MS/s converter, a ring whose revolution is 256 cycles of 150 MHz
       (1.707 us, about 504 m at beta 0.985)

The two files differ only in the clock period. Both grades share the shift
constraints (``constraints/kdp_top.shift.sdc``). Every one of these files, and
the tile's, limits the slew on the clock paths to 150 ps
(``set_max_transition -clock_path``), and the handed-off constraints carry it to
the chip. The port
budgets are the same in ns in both, and so are the bounds that the block sets
the chip, so the chip meets one set of bounds for both grades. The 560 m ring
needs the 135 MHz grade, because a turn is 256 cycles in both grades (Keid-KDP
specification, section Speed grades).

The sign-off configurations ``kdp_tile`` and ``kdp_top`` judge the layouts at
135 MHz, and ``kdp_tile_150`` and ``kdp_top_150`` judge the same layouts at
150 MHz. ``make signoff`` runs all four.


Changes against release 2.2
---------------------------

Release 2.3 is a new mask set of the top alone. The tile's layout, the
function, ports, pins, outline, supply pins, macro places, pipeline depth and
``EQ_TAPS`` are those of release 2.2. The top's reset tree is built of
``sg13g2_buf_8`` and kept whole, and its flow times through the registers'
clear arcs, so that the reset's assertion reaches every SRAM pin within the
cycle (Keid-KDP specification, section Reset). In release 2.2 it came up to
2.8 ns late at the slow corner, so a reset in a coefficient burst could leave
a wrong coefficient row behind. What the chip sees changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.2
     - Release 2.3
   * - reset's assertion into the SRAMs, setup at the slow corner, 150 MHz
     - -2.760 ns
     - +0.362 ns
   * - top's setup and hold slack at sign-off, 150 MHz
     - +0.649, +0.035 ns
     - +0.541, +0.059 ns
   * - clock insertion delay at the registers, slow corner, flat with fill
     - 1.61 to 1.96 ns
     - 1.82 to 2.05 ns
   * - static drop inside the block, both levels, 150 MHz
     - 0.527% on ``VDD``
     - 0.533% on ``VDD``
   * - hand-off views and layout digests
     - ``runs/release_2.2.sha256``
     - ``runs/release_2.3.sha256``, held by ``check-release``

Ports, latency (15 cycles), programming, the port budgets in ns and the power
figures below stay as they were; no power figure moves by more than 0.1 mW
(run r40). The tile's GDS, abstract and timing models are release 2.2's. The
top's GDS, netlist, parasitics and timing models are new and must replace
release 2.2's.


Changes against release 2.1
---------------------------

Release 2.2 is a new mask set with the function, ports, pins, outline, supply
pins, macro places, pipeline depth and ``EQ_TAPS`` of release 2.1. Its tiles
form each sum of products in carry-save form, which takes a quarter of a tile's
power at both grades. What the chip sees changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.1
     - Release 2.2
   * - power at the workload, 150 MHz, sign-off figure
     - 149.4 mW
     - 128.0 mW
   * - power at the workload, 150 MHz, each tile at its own activity
     - 153.8 mW
     - 132.2 mW
   * - power at the workload, 135 MHz, sign-off figure
     - 134.5 mW
     - 115.2 mW
   * - clock insertion delay at the registers, slow corner, flat with fill
     - 1.88 to 2.17 ns
     - 1.61 to 1.96 ns
   * - slowest clock edge at any pin of the clock network, slow corner
     - 207.8 ps (run r34)
     - 133.7 ps
   * - static drop inside the block, both levels, 150 MHz
     - 0.621% on ``VDD``
     - 0.527% on ``VDD``
   * - hand-off views and layout digests
     - ``runs/release_2.1.sha256``
     - ``runs/release_2.2.sha256``, held by ``check-release``

Ports, latency (15 cycles), programming and the port budgets in ns stay as they
were, cycle for cycle. The constraints now carry the 150 ps clock slew limit as
``set_max_transition -clock_path``, which the chip's timing should keep. The
timing models are new and must replace release 2.1's.


Changes against release 2.0
---------------------------

Release 2.1 is a new mask set with the function, ports, pins, outline, supply
pins and macro places of release 2.0. It draws less power at both grades. What
the chip sees changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.0
     - Release 2.1
   * - power at the workload, 150 MHz
     - 162.6 mW
     - 149.4 mW
   * - power at the workload, 135 MHz
     - 146.3 mW
     - 134.5 mW
   * - clock insertion delay at the registers, slow corner, flat with fill
     - 2.13 to 2.40 ns
     - 1.88 to 2.17 ns
   * - static drop inside the block, both levels, 150 MHz
     - 0.751% on ``VDD``
     - 0.621% on ``VDD``
   * - hand-off views and layout digests
     - ``runs/release_2.0.sha256``
     - ``runs/release_2.1.sha256``, held by ``check-release``

Ports, latency (15 cycles), programming and the port budgets in ns stay as they
were, cycle for cycle. Inside the block the tap fields into the tiles and the
payload word into the coefficient feeders now keep their value between their
writes, and the tiles' products are built by multipliers of the block's own.
Neither shows at the ports. The timing models are new and must replace release
2.0's.

Releases 2.0 (commit b4ba02d), 1.2 (commit 5fbf02c) and 1.3 (commit 48fcbbc)
build from their own commits, and each was judged against the limits that stood
at that release. Release 2.0 against release 1.3: a new mask set with the
150 MHz grade, the segment enable in the RTL, 3.33 ns on the wire from
``rst_n`` to the synchronizer and 2.67 ns for the scan ports in mission mode.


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
     - The 150 MHz grade's mission-mode constraints as the routed top holds
       them, with the clock propagated and the port budgets referred to the
       clock pin of a register at the mean arrival.
   * - ``kdp_top_135.sdc``
     - The 135 MHz grade's mission-mode constraints, in the same form.
   * - ``kdp_top.model.sdc``
     - The same constraints without the driving cells, from which the models
       are made.

The models state setup and hold times and clock-to-output delays, which do not
depend on the period, so the same models serve both grades. ``kdp_top.sdc``
holds the 150 MHz grade's constraints and ``kdp_top_135.sdc`` the 135 MHz
grade's, each as the clock tree left them.

The models contain each tile as its own timing model, made in the same way from
the tile's layout. ``make check-models`` times the slow, typical and fast models
against flat timing of both final netlists with each corner's parasitics with the
fill, at every port arc and at three pairs of input edge and output load (0.03 ns
with 5 fF, 0.1 ns with 20 fF, 0.4 ns with 80 fF), and fails on a difference over
10 ps or 2%. The chip must therefore drive every input with an edge of 0.03 to
0.4 ns and load every output with 5 to 80 fF. Outside that range the models
were not compared. Flat timing of both netlists is the project's check
``check-flat-timing``.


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
south edge from x = 10.08 um to 1,386.92 um. TopMetal1 lies under them and has no
pins.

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
drop. The limit of 3% per rail is shared as 1.8% in a tile and 1.2% in the top.
The chip's own drop up to the pins is not part of that limit.


Power
-----

The sign-off command takes the power of each level from the workload run of the
main testbench, with activity from a run without cell delays, at the typical
corner and without the fill. Glitches and the fill's capacitance are not in the
figure. The workload holds 1,581 of its 8,999 cycles, nearly all of them while
the first coefficients load, so the block draws more in steady streaming, which
``make power-stream`` measures on a window of 3,000 advancing cycles with the
same method. The sign-off figure counts every tile at the activity of
``u_tile0``, the lightest tile, and ``make power-own`` also holds each tile at
its own activity, and the block counted that way, to the goals of 16.8 mW and
144 mW at 150 MHz.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade
     - Workload, 2.1
     - Workload, 2.2
     - Streaming, 2.1
     - Streaming, 2.2
   * - one tile, ``u_tile0``'s activity
     - 135 MHz
     - 15.8 mW
     - 12.7 mW
     - 19.0 mW
     - 15.3 mW
   * - one tile, ``u_tile0``'s activity
     - 150 MHz
     - 17.6 mW
     - 14.2 mW
     - 21.1 mW
     - 17.0 mW
   * - heaviest tile at its own activity (``u_tile1``)
     - 150 MHz
     - 18.7 mW
     - 15.2 mW
     - 22.4 mW
     - 18.3 mW
   * - the block, sign-off figure
     - 135 MHz
     - 134.5 mW
     - 115.2 mW
     - 159.8 mW
     - 136.7 mW
   * - the block, sign-off figure
     - 150 MHz
     - 149.4 mW
     - 128.0 mW
     - 177.5 mW
     - 151.9 mW
   * - the block, each tile at its own activity
     - 135 MHz
     - 138.4 mW
     - 118.9 mW
     - 164.3 mW
     - 141.1 mW
   * - the block, each tile at its own activity
     - 150 MHz
     - 153.8 mW
     - 132.2 mW
     - 182.5 mW
     - 156.8 mW

At 150 MHz the block's sign-off figure is made up as follows (``make
power-split``, runs r31 and r37).

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.1
     - Release 2.2
   * - six tiles
     - 105.5 mW
     - 84.9 mW
   * - SRAMs
     - 27.6 mW
     - 27.6 mW
   * - top's flip-flops
     - 9.0 mW
     - 8.9 mW
   * - top's repair buffers, mostly on the long wires
     - 2.5 mW
     - 2.0 mW
   * - top's clock tree, with the SRAM clock buffers and pads
     - 3.6 mW
     - 3.5 mW
   * - top's hold buffers
     - 0.4 mW
     - 0.3 mW
   * - top's other cells, fill and decaps
     - 0.9 mW
     - 0.9 mW

In release 2.3 the top's repair buffers draw 2.1 mW, its clock tree 3.4 mW and
its hold buffers 0.15 mW, and the block 128.0 mW as before (run r40).

Within a tile at 150 MHz, 6.7 mW is in the flip-flops (9.5 mW in release 2.1),
1.9 mW in the clock tree (2.3 mW) and 5.6 mW in the logic and buffers
(5.8 mW). The tiles differ only in their activity, almost all of it in the
equalizer. The grades differ only in the clock, so the power scales with it.
The static drop at 150 MHz is 0.533% on ``VDD`` and 0.435% on ``VSS`` for both
levels together.

Antennas
--------

The abstract gives every signal pin its ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA``, summed from the cell pins on the pin's net, so that the
chip's router can check its own wire into the block. Every gate behind an input
pin has a diode beside it (``sg13g2_antennanp``), so every input pin states a
diffusion area. Inside the block the kit's antenna deck and a stricter copy of
it, which counts a gate without a diode as unprotected even where a higher
metal joins its driver, are run on the filled GDS of both levels
(``antenna-tile``, ``antenna-top``), and the same deck with the limits lowered to
a quarter reports how close each gate comes to the kit's limits
(``antenna-margin-tile``, ``antenna-margin-top``).


Fill and density
----------------

The block is delivered filled. Each level carries Activ and metal fill on the
kit's fill layers (datatype 22) in its own top cell, and a prBoundary (189/0)
equal to its die, so that the density rules take the L and not its bounding
rectangle. Each tile brings its own fill on Activ and Metal1 to TopMetal2, and
the top fills the same layers around the tiles and SRAMs. In each tile the fill
leaves a corridor 10 um wide between each two of the tile's Metal5 straps, where
the top's Metal5 wires cross, and lanes 10 um wide on TopMetal1 and TopMetal2,
where the top's straps cross. The notch holds no shape.

The top is a partition of the chip, not a chip, and its notch holds the
converter interface. The kit's density deck counts a window's part in the notch as empty,
so the 800 um windows that cross the notch's edges can only be judged on the
assembled chip, with the converter interface in the notch (the smallest of
them has 23.6% of its area inside the L, under the 25% minimum at any fill).
The sign-off command therefore judges the tile's density, and not the top's.
The top's own density run (``density-top``) judges every rule over the L, and
every 800 um window of the top against the windowed limits of Activ (25% to
65%) and of each metal (25% to 75%), taken over the part of the window inside
the L. The tile is smaller than a window, and alone it is held to every density
rule of the kit, in the sign-off command's run and in ``density-tile``. The chip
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
delivered. The chip's fill step must add no shape over the L, and may fill the
notch. Every fill shape lies at least its layer's spacing inside the die edge, so
a chip shape outside the edge meets the fill spacing by itself.

Besides these distances, the fill keeps four times its spacing from the clock
wires and from the one-cycle nets into the tiles (hold, the coefficient control,
the taps and the tiles' reset), on the wire's own layer and the layers just above
and below where the layer's density allows it, so that the fill moves neither
the clock tree nor those paths much (Keid-KDP floorplan and clocking, section
Fill).

The fill adds capacitance to every net that runs beside it. The sign-off
command's extraction does not read fill, so its timing and power figures are
without it (run r14). The project's extraction counts each fill shape as
grounded metal, which couples more than floating fill does, and the timing
models, the SPEF files and the project's timing checks take those parasitics.
``make fill-effect`` times the block flat with and without the fill and lists
the worst slacks and port figures of both.


Clock
-----

``clk`` enters on the notch's west edge 9.7 um above the notch's inner corner,
on Metal3. It runs at 135 MHz (7.407 ns) or 150 MHz (6.666 ns) in mission mode,
by grade, and at 50 MHz (20.0 ns) in scan shift, and it must run while ``rst_n``
is low. There is no other clock domain.

The block's tree reaches the top's registers, the SRAMs' clock pins and the
tiles' registers near one mean arrival. The models give the insertion delay as a
function of the edge rate at ``clk`` (``min_clock_tree_path`` and
``max_clock_tree_path``).

The port budgets are listed in the Keid-KDP interface, section Port timing. They
count from the mean clock arrival at the port registers, not from the ``clk``
pin, so the chip's tree is expected to deliver ``clk`` early by the block's
insertion delay, as it would for any block with an internal tree. The timing
models time every arc from the ``clk`` pin and include the insertion delay, so
timing the chip with them replaces this rule.


Port timing
-----------

The timing models state the port arcs from the ``clk`` pin at every corner. A
negative setup time means that the data may arrive after the clock edge at the
pin. ``check-models`` holds each arc to flat timing within 10 ps or 2% at the
three points of input edge and output load given in section Hand-off views, and
every arc includes the fill.

The models are made from the mission-mode constraints, so ``scan_en`` and
``scan_mode`` have no arcs, and the scan ports' arcs are those of that mode.
Scan shift is timed at the tester's rate, as the section Scan gives. The
``rst_n`` arc is the setup of the synchronizer's first stage. The bound of
3.33 ns on the wire from ``rst_n`` to that stage cannot be carried by a model
and must be set at chip level.


Reset
-----

``rst_n`` is active low and asynchronous, on the south edge. The block
synchronizes it in two stages, and each tile retimes it once more, so assertion
and release are both synchronous inside. The constraints bound its wire from the
pin to the synchronizer's first stage to 3.33 ns in mission mode, in both
grades. In shift, where it reaches every register's clear through the bypasses,
the tester changes it between 0 and 8.0 ns after a ``clk`` edge, counted from the
mean clock arrival, as it does ``scan_en``, and recovery and removal are timed at
every clear of both levels (section Scan).

- The minimum reset is 4 cycles of ``clk`` with ``rst_n`` low.
- With k the first edge at which the synchronizer samples ``rst_n`` high,
  the port word of the cycle that ends at edge k + 2 is the first one taken.
  Earlier words are dropped. A word is taken for certain from the cycle that
  ends at the fourth ``clk`` edge after ``rst_n`` rises, and the slice processor
  sends its first word after a reset no earlier.
- The DAC words are zero after reset, and ``dac_valid`` rises once the valid
  flags have passed the pipeline (12 advancing edges after a reset of the top
  and the tiles).
- The slice processor must send a ring position word after every reset.

The assertion reaches the SRAMs through the clears of the registers at their
pins within one cycle. The sign-off command's timing leaves the clear arcs
out, so flat timing of both levels times these paths, at both corners in both
grades and in the shift mode.

The Keid-KDP specification, section Reset, gives the full behaviour, including
the last word that lands before a reset and the reset with ``scan_mode`` high.


Scan
----

The block has full scan with muxed scan flip-flops. Clock gates take
``scan_en`` on their test enable, so every gated clock runs in shift. The SRAMs
are not on any chain. The chains are stitched by place after global placement,
each tile's in the tile and the top's in the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Chains
   * - ``scan_in[3t+k]``, ``scan_out[3t+k]``, t = 0 to 5, k = 0 to 2
     - chain k of tile t
   * - ``scan_in[18]`` to ``scan_in[20]``, ``scan_out[18]`` to ``scan_out[20]``
     - the top's chains

All scan ports are on the south edge.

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

``scan_mode`` may change while ``rst_n`` is low, and falls only then. A rise
clears every register at once. After a fall, ``rst_n`` stays low with ``scan_en``
low for at least the minimum reset length, and the block then leaves reset as in
mission mode.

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
specification, section Scan, lists which mode times which path. In mission mode
the scan ports take 2.67 ns outside the block in both grades.


Not checked
-----------

- tool: the sign-off command's timing and power leave the fill out, since its
  extraction does not read the fill that the database holds (run r14). The
  project's timing with the fill counts it as grounded metal, which overstates
  the coupling of floating fill.
- tool: the sign-off command times no path through a clear or set arc, so
  the reset's assertion into the SRAMs is timed by the project's flat timing
  of both levels alone (``check-flat-timing``, ``-135`` and ``-shift``).
- The density windows that cross the notch's edges are the chip's to judge,
  with the converter interface in the notch (section Fill and density).
- The flow's repairs time the mission and shift modes at each level, but the
  top sees each tile through its timing model, which describes mission mode
  alone. The shift mode across the levels rests on
  ``check-flat-timing-shift``, and the top's scan enable tree and the tile's
  reset tree are kept whole against the repairs for that reason.
- The top's static drop rests on each tile entering it as a block that draws the
  power of the tile's own run, and on the feed at the strap ends. The chip's
  own drop up to the block's edge is not included.
- The timing models are compared with flat timing at input edges of 0.03 to
  0.4 ns and loads of 5 to 80 fF only.
- The stricter antenna deck holds every gate to the limits without a diode, so
  the kit's diode-dependent limits are not applied. The chip's wire into a pin
  is covered only through the abstract's antenna figures.
- The hold property is proved with the compressor trees' outputs as free values, and checked
  with the real ones in simulation (the Keid-KDP hold proof, section Open
  steps).
- Glitch power is not in the sign-off command's power figure, which comes from
  a simulation without cell delays.
