Keid-KDP floorplan and clocking
===============================

Keid-KDP is hardened as two levels. The segment tile ``kdp_tile`` is a square
block placed six times, and the top level ``kdp_top`` is an L whose notch in the
north-east belongs to the converter interface. The top holds the six tiles, the
seven SRAMs and the logic between them. Both outlines are derived from the
synthesized netlists by the floorplan scripts (``flow/tile/floorplan.tcl``,
``flow/top/floorplan.tcl``), and every macro, pin and strap is placed by script
from the data flow.

Figures below name their source. The sources are these reports.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Source
     - Report
   * - run r01
     - the record Run r01, first synthesis and equalizer sizing
   * - run r04
     - the record Run r04, tile sign-off with recorded figures (SIGNOFF PASS,
       ``build/signoff/kdp_tile/report.json``)
   * - tile floorplan
     - ``build/tile/logs/floorplan.log``
   * - top floorplan, top macros, top global, top detail, top clock, top route
     - the log of that stage of the top's flow, ``build/top/logs/STAGE.log``
   * - run r17
     - the record Run r17, both levels rebuilt from a clean checkout and
       signed off (tile SIGNOFF PASS, top SIGNOFF OPEN on the rows of
       ``signoff/pending``), ``build/signoff/*/report.json``
   * - top checks
     - the project's checks on the present layouts (``make check-tm2``,
       ``make check-clock-flat``)

Figures that rest on the tile's abstract views (its LEF and Liberty models) are
marked as estimates. The SRAMs are timed with the kit's slow and fast models.


Outline at RTL freeze
---------------------

These outlines were derived from the synthesis of the RTL at its freeze, and
every later release keeps them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``kdp_tile``
     - ``kdp_top``
   * - Die
     - 617.28 x 623.70 um
     - L in a bounding rectangle of 2,831.26 x 2,745.90 um
   * - Notch
     - none
     - north-east, from the inner corner (1,388.92, 1,128.87) um to the
       rectangle's corner, 1,442.34 x 1,617.03 um, 30.0000% of the rectangle
   * - Die area
     - 384,998 um2
     - 5,442,050 um2 (bounding rectangle 7,774,357 um2, notch 2,332,307 um2)
   * - Core
     - 605.76 x 608.58 um, 368,653 um2
     - L inset by 10 um on every edge, 5,316,519 um2
   * - Starting utilization
     - 53.67% (target 54%); 48.07% in release 2.2
     - 52.14% (target 52%)
   * - Source
     - tile floorplan
     - top floorplan

The top's utilization is defined as the area of the top's own cells, the seven
SRAMs and the six tiles over the L-shaped core. The sign-off command divides by
the bounding core rectangle instead and reports 36.74% for the routed top (run
r17). Over the L core the routed top's 107,334 um2 of cells and the macros fill
52.86%.


Segment tile
------------

Size
~~~~

The synthesized tile has 13,671 cells and 1,223 registers in 180,042 um2, with
``EQ_TAPS`` = 4 (synthesis at RTL freeze, ``build/synth/kdp_tile/results.txt``,
and run r04). Every flip-flop is replaced by its scan twin
(``sg13g2_sdfrbpq``) after the floorplan, so the floorplan counts each one at
that size, which gives 197,860 um2 (tile floorplan). At 54% this needs a core of
366,408 um2, a square of 605.32 um. The site grid (0.48 um sites, 3.78 um rows)
rounds it up to 1,262 sites by 161 rows, so the core is 605.76 x 608.58 um and
holds the cells at 53.67%. A margin of 12 sites and 2 rows on each side gives the
die of 617.28 x 623.70 um. After scan insertion, repair and the clock tree the
placed cells take 207,324 um2, 56.2% of the core (run r04).

Release 2.2 keeps the outline. Its carry-save sums take the synthesized tile to
12,277 cells and 967 registers in 163,119 um2, and after the scan swap the
cells fill 48.07% of the core. The floorplan check therefore holds the starting
utilization to at most 55% instead of to 54% +/- 1%, so that the frozen outline
still gives the cells at least the room that it was sized for.

The planned sizes were set from this first synthesis and replace the earlier
estimates of 17,000 tile and 9,000 top cells. The sign-off limits plan 28,000
cells for the tile, twice its 13,700 at four taps, and 4,100 for the top's own
logic, twice its 2,050. Nothing was added to the design or cut from it to meet
either figure. The limits also hold both outlines of the table above as goals
on the die area (tile 384,900 to 385,100 um2, the top's bounding rectangle
7,773,000 to 7,775,700 um2).

Pins
~~~~

All inputs are on the south edge, so each tile row takes them from the SRAM row
or the elbow below it. The outputs leave near the north-east corner, toward the
collector strips on the notch edges.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 24 34

   * - Edge
     - Layer
     - Pitch
     - Centre of the group
     - Ports
   * - south
     - Metal2
     - 1.92 um
     - 7% of the width
     - ``tap_write``, ``tap_index``, ``tap_data``
   * - south
     - Metal2
     - 1.92 um
     - 16.7%
     - ``scan_in[0]``, ``scan_out[0]``
   * - south
     - Metal2
     - 1.92 um
     - 32%
     - ``bcast_valid``, ``bcast_data``
   * - south
     - Metal2
     - 1.92 um
     - 50%
     - ``scan_mode``, ``rst_n``, ``hold``, ``clk``, ``scan_en``,
       ``scan_in[1]``, ``scan_out[1]``
   * - south
     - Metal2
     - 1.92 um
     - 68%
     - ``coef_data``, ``coef_index``, ``coef_load``, ``coef_swap``
   * - south
     - Metal2
     - 1.92 um
     - 83.3%
     - ``scan_in[2]``, ``scan_out[2]``
   * - east
     - Metal3
     - 1.68 um
     - top pin 12.6 um under the north-east corner
     - ``seg_data``, ``seg_valid``

The broadcast word enters west of the clock and the coefficient rows east of it,
so the input registers and the matrix straddle the middle of the tile. The ports
of each scan chain lie under the third of the core that the chain covers.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The tile routes signals on Metal1 to Metal4. Metal5 carries the supply straps,
which are the tile's supply pins, and the tile's fill, which leaves a corridor
10 um wide midway between each two straps for the top's horizontal routes (12
corridors, about 23 tracks each). TopMetal1 and TopMetal2 hold only the tile's
fill, which leaves lanes 10 um wide where the top's straps cross: upright lanes
every 40.08 um from x = 20.04 um, and lanes across every 28.35 um from
y = 14.175 um, in tile coordinates. A lane is a 4.0 um strap and the fill's
3.0 um spacing on each side. The abstract closes Metal1 to Metal4 over the whole
tile, Metal5 but for the corridors and the straps, and TopMetal1 and TopMetal2
but for the lanes (section Fill).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Layer
     - Width
     - Pitch
     - Offset
     - Use
   * - Metal1
     - 0.44 um
     - row
     -
     - rails along every row
   * - Metal4
     - 1.6 um
     - 50.4 um
     - 18.0 um
     - vertical straps joined to the rails
   * - Metal5
     - 2.4 um
     - 90.72 um
     - 22.68 um
     - horizontal straps to the tile's edge, 6 on ``VDD`` and 7 on ``VSS``,
       the tile's supply pins

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The tile takes 1.8% and the top 1.2%. The top's TopMetal1
straps, one in each upright lane with ``VSS`` in the first, land on the Metal5
straps at the same 98 points of every tile (42 on ``VDD``, 56 on ``VSS``), which
are the tile's sources in its own drop analysis. At the workload
(15.96 mW, typical corner) the tile drops 0.117% on ``VDD`` (1.40 mV) and 0.084%
on ``VSS`` (1.01 mV) (run r17; with the 130 points of the earlier 60 um grid it
dropped 0.107% and 0.083%, run r04).

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The tile's tree is built of inverters and buffers, with clusters of eight
sinks, the kit's fanout limit, and a skew bound of 0.10 ns, so the tile's
registers sit close to one mean arrival that the top balances against. Its
leaves aim at a slew of 110 ps at the slow corner rather than at the sharpest
edges that the cells give, so that every clock pin stays under the 150 ps limit
at every corner once routed. The tree builder keeps to buffers unless it is
given the inverters, and a tree of buffers with leaves for sharp edges draws a
third more (run r30). The table below is release 1.0's; run r37 gives the
present tree.

The builder aims its slew at the register pins only, so a trunk net into the
cells of a subtree can be slower. Once the tree is built, every clock net whose
slew on estimated wires exceeds 130 ps at the slow corner gets the next
stronger driver of the tree's own cells, in up to three rounds
(``flow/common/clock_slew.tcl``). In release 2.2 this resized one inverter, at
the root of a coefficient gate's subtree, which had driven its six leaves at
161 ps. The routed tree then reads at most 134 ps at any pin of its clock
network and 107 ps at the registers, against the
150 ps limit that every mode's constraints carry.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (run r04)
     - slow
     - typical
     - fast
   * - mean clock arrival at the registers
     - 1.099 ns
     - 0.682 ns
     - 0.447 ns
   * - skew at the port registers
     - 0.053 ns
     - 0.030 ns
     - 0.027 ns

The clock skew over all registers is 0.089 ns at the slow corner, and the
largest clock slew at a register is 54 ps at the typical corner (run r04).

The tile has three scan chains of 416, 416 and 417 flip-flops, stitched by
location after global placement, with the spare flip-flops among them. Each chain runs north through the west half of
its third of the core and back south through its east half, so both of its ends
lie near its ports on the south edge. A chain never ends on the reset retiming
register, which takes ``rst_n`` straight from its port.


Top level
---------

Size and the L
~~~~~~~~~~~~~~

The top's own logic has 2,028 cells and 935 registers (run r01), 69,078 um2 with
every flip-flop counted as its scan twin (top floorplan). The 13 macros take
2,703,183 um2: six tiles of 384,998 um2, six single-port SRAMs of 416.64 x 118.78
um and the two-port SRAM of 702.83 x 136.97 um.

The script first works out the least extent of each arm from the macros and the
strips that it must hold.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Extent
     - Made of
     - Least value
   * - west arm width
     - two 10 um margins, the 70 um routing strip, two tile widths, a 24 um
       channel, the 40 um collector strip
     - 1,388.56 um
   * - south arm height
     - two margins, a single-port SRAM, the 60 um capture band, a tile height,
       the collector strip
     - 862.48 um
   * - elbow height
     - two margins, both SRAM heights, two capture bands
     - 395.75 um, under the south arm's
   * - notch width
     - two 20 um gaps, two tile widths, a channel, a margin
     - 1,308.56 um
   * - notch height
     - two tile heights, a 30 um gap, an SRAM, a capture band, a margin
     - 1,466.18 um

The notch is then scaled by one factor, and the die height is set so that the
notch takes 30% of the bounding rectangle. The factor is found by bisection
where the cells and macros fill 52% of the L core. To keep the notch at exactly
30% on the 0.01 um grid, the notch width is taken as 27/53 of the die width and
the notch height as 159/270 of the die height, because (27 x 159) / (53 x 270) =
3/10. With steps of 53.42 um and 10.17 um this gives the die of 2,831.26 x
2,745.90 um and the notch of 1,442.34 x 1,617.03 um. The west arm is 1,388.92 um
wide and the south arm 1,128.87 um high, both above their least extent. The core
is inset by 10 um and snapped inward to the site grid, so the rows end on the
notch and no row enters it. The notch is closed to cells, wires and the grid on
every layer.

Tiles, SRAMs and strips
~~~~~~~~~~~~~~~~~~~~~~~

Every tile is placed R0. The single-port SRAMs are placed MX, with their pins on
the upper edge facing the tile that they feed, and each is centred under its
tile's coefficient pins. The two-port SRAM is placed MX in the elbow's south-west
corner, with its pins facing the receiver and the broadcast register above it. A
4 um keep-out surrounds every macro.

.. list-table::
   :header-rows: 1
   :widths: 24 26 24 26

   * - Instance
     - Lower-left corner (um)
     - Place
     - Its SRAM, lower-left corner (um)
   * - ``u_tile4``
     - (80.16, 2,094.12)
     - west arm, upper row
     - ``u_feeder4``, (280.80, 1,784.16), over the lower row
   * - ``u_tile5``
     - (721.44, 2,094.12)
     - west arm, upper row
     - ``u_feeder5``, (922.08, 1,784.16), over the lower row
   * - ``u_tile2``
     - (80.16, 1,130.22)
     - west arm, lower row
     - ``u_feeder2``, (280.80, 948.78), in the elbow
   * - ``u_tile3``
     - (721.44, 1,130.22)
     - west arm, lower row
     - ``u_feeder3``, (922.08, 948.78), in the elbow
   * - ``u_tile0``
     - (1,442.88, 449.82)
     - south arm
     - ``u_feeder0``, (1,643.52, 11.34), on the south edge
   * - ``u_tile1``
     - (2,084.16, 449.82)
     - south arm
     - ``u_feeder1``, (2,284.80, 11.34), on the south edge
   * - ``u_turn_delay`` SRAM
     - (80.16, 11.34)
     - elbow, south-west corner
     -

Source: top macros.

Every tile lies a whole number of TopMetal1 pitches (80.16 um) east or west of
every other and a whole number of TopMetal2 pitches (56.7 um) north or south,
so that the top's straps run in the lanes that each tile's fill keeps, with the
same strap in the same lane of every tile. The west arm's columns are 641.28 um,
eight pitches, apart. The south arm's columns are moved 33.6 um east of their
first place, 20 um from the elbow, and the upper row 15.12 um south of the
north edge; the outline, the strips and the channels keep their sizes.

The three plain channels, between ``u_tile4`` and ``u_tile5``, ``u_tile2`` and
``u_tile3``, and ``u_tile0`` and ``u_tile1``, are 24.00 um wide against the limit
of 25 um. Their rows are removed, 501 in all, so that no rail or via stack takes
their vertical tracks.

The strips around the tiles carry what the channels cannot.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Strip
     - Width
     - Use
   * - west routing strip
     - 70.08 um of core
     - The vertical signals to the upper tile row (broadcast, hold, taps,
       feeder configuration and read position, scan, reset). The top's Metal5 is
       horizontal and TopMetal1 carries supply only, so no vertical top-level
       route can cross a tile or an SRAM.
   * - collector strip, west arm
     - 39.84 um of core
     - The DAC registers of tiles 2 to 5 and their pins, between the tiles'
       east edges and the notch's west edge.
   * - collector strip, south arm
     - 41.58 um of core
     - The DAC registers of tiles 0 and 1 and their pins, under the notch's
       south edge.
   * - capture band
     - 60 um
     - The capture registers and feeder logic between an SRAM's pin edge and
       the logic that it serves.

Every register fed straight from an SRAM output (224 of them) is placed 4 um
over the SRAM's pin edge, level with its pin, before detailed placement. The
farthest lies 18.0 um from its SRAM's pin edge against the limit of 50 um (top
detail).

Hold, the taps, the coefficient control and the tiles' reset must reach every
tile one cycle after the top's register that drives them, and the L is too large
for one register to do that at 150 MHz. The RTL therefore gives each pair of
tiles (``u_tile0`` and ``u_tile1``, ``u_tile2`` and ``u_tile3``, ``u_tile4`` and
``u_tile5``) its own copies of ``hold_q`` and of the tap registers, and each
feeder already holds its own tile's coefficient control registers. The tiles'
reset comes from a reset register of each group (``group0_rst_q`` to
``group2_rst_q``) and the scan bypass behind it; the top's synchronizer clears
these registers with the rest of the top, and every copy is set at the same
edge after the synchronized reset is released. The flow places these registers
before global placement and keeps them there while the other cells are spread
(top global).

- Every register behind a tile's ``hold``, tap or coefficient control pin, or
  behind an SRAM enable, starts at the centroid of the macro pins that it
  reaches. A copy that drives both tiles of its group starts between them, and
  a register that drives one tile starts at that tile's pins.
- The reset synchronizer and its scan bypass start in the middle of all six
  tiles' reset pins, which keeps its tree over the L as short as the L allows.
  Each group's reset register and the scan bypass that drives its tiles'
  ``rst_n`` start in the middle of that group's two reset pins.

Where a starting point falls on a macro or its keep-out, it moves to the nearest
point clear of both, and registers with one starting point are set side by side.
The requirement that hold take one cycle from its top register to every stage
holds for each copy, since each copy is such a register and none adds a stage.
The floorplan check of the placed top (``check-floorplan-top``) holds every
register behind a tile's one-cycle pins, and every group reset register and
its bypass behind a tile's ``rst_n``, within 350 um of that tile.

Pins
~~~~

The top's ports lie on the edges that the converter interface, the slice
processor and the timing receiver face. Pins on the notch edges stand off the
notch by their layer's spacing, because the router takes the notch for an
obstruction.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Edge
     - Layer
     - Ports
     - Place (um)
   * - west
     - Metal3
     - ``slice_valid``, ``slice_tag``, ``slice_data``
     - y from 209.06 to 305.24, over the turn-delay SRAM's capture band
   * - notch, west edge
     - Metal3
     - ``clk``, ``dac_valid``
     - y 1,138.6 and 1,141.1, at the notch's inner corner
   * - notch, west edge
     - Metal3
     - ``dac_word3``, ``dac_word2``
     - y from 1,611.86 to 1,801.28, level with the lower row's outputs
   * - notch, west edge
     - Metal3
     - ``dac_word5``, ``dac_word4``
     - y from 2,545.94 to 2,735.78, level with the upper row's outputs
   * - notch, south edge
     - Metal2
     - ``dac_word0``, ``dac_word1``
     - x from 1,978.94 to 2,072.54 and from 2,620.22 to 2,713.82
   * - south
     - Metal2
     - chains of tiles 2 and 4 (``scan_in`` and ``scan_out`` bits 6 to 8 and
       12 to 14)
     - x from 31.68 to 58.08, in the west strip
   * - south
     - Metal2
     - chains of tiles 3 and 5, ``rst_n``, ``ctl_hold``, ``ctl_fb_enable``,
       ``scan_en``, ``scan_mode``, the top's chains (bits 18 to 20)
     - x from 790.56 to 843.36, east of the turn-delay SRAM
   * - south
     - Metal2
     - chains of tile 0 (bits 0 to 2) and tile 1 (bits 3 to 5)
     - x from 1,591.20 to 1,603.20 and from 2,232.48 to 2,244.48, under each
       tile's scan pins

Pins are 2.4 um apart on their layer's tracks. Source: the top's abstract
(``build/top/views/kdp_top.lef``).

Every switching port meets one buffer placed at its pin, which takes the
outside wire and load off the logic behind it. Where the last register of a
scan chain also drives a DAC bit, the two ports get a buffer each, so that the
scan port's load does not sit on the DAC bit's path. Each gate behind an input
port has an antenna diode beside it, placed before global routing, because the
chip's wire to the pin ends on that gate.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The top routes signals on Metal2 to Metal5, and the grid uses Metal1, Metal5,
TopMetal1 and TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 50

   * - Layer
     - Width
     - Pitch
     - Offset
     - Use
   * - Metal1
     - 0.44 um
     - row
     -
     - rails along the top's rows
   * - Metal5
     - 2.2 um
     - 20 um
     - 6 um
     - straps over each SRAM, joined to its Metal4 supply pins and to TopMetal1
   * - TopMetal1
     - 4.0 um
     - 80.16 um
     - 9.96 um
     - vertical straps down the L, ``VSS`` first and ``VDD`` 40.08 um east of
       each, joined to the rails, to the SRAMs' Metal5 straps and to the tiles'
       Metal5 straps, in the tiles' upright lanes
   * - TopMetal2
     - 4.0 um
     - 56.7 um
     - 27.405 um
     - horizontal straps across the L, ``VSS`` first and ``VDD`` 28.35 um north
       of each, in the tiles' lanes across them, the block's supply pins (48
       shapes on ``VDD``, 48 on ``VSS``)

The offsets count from the core's lower-left corner to a strap's centre, and
the grid stage derives them from the tiles' places and lanes.

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for over 50 um. The TopMetal2 straps are
4.0 um wide, so the rule never applies, and a ``VDD`` and a ``VSS`` strap lie
24.35 um apart. The check of the present layout found 96 TopMetal2 shapes, none with
a part wider than 5.0 um, and no pair closer than 5.0 um over more than 50 um
(top checks).

The top's share of the static drop is 1.2%. With the supply fed at the ends of
the TopMetal2 straps on the L's outer edges (67 points on ``VDD``, 68 on
``VSS``) and 136.1 mW at the workload (typical corner), the top drops 0.460% on
``VDD`` (5.52 mV, in ``u_tile5``) and 0.382% on ``VSS`` (run r17). This is an
estimate, because each tile enters as a block drawing the 15.96 mW of its own
sign-off run. Added to the tile's drop, the totals are 0.577% on ``VDD`` and
0.466% on ``VSS`` against 3%.

Clocking
~~~~~~~~

``clk`` enters on the notch's west edge 9.7 um above the notch's inner corner,
which is central to the L, and the top's tree drives the top's 935 registers,
the eight SRAM clock pins and the six tiles' ``clk`` pins. The tree is built in
three steps (``flow/top/clock.tcl``).

1. The SRAM clock pins are taken off the clock net, and the tree is built for the
   registers and the tiles with clusters of eight sinks, the kit's fanout limit.
   It has 308 buffers (top clock).
2. Each SRAM clock pin gets a buffer of its own beside it, joined to the tree net
   that lands the pin nearest the mean arrival of that SRAM's capture registers,
   and buffers are added in front of an early pin until it is within 0.03 ns.
   This keeps the SRAM read launch in step with the capture.
3. Each tile's ``clk`` pin is padded so that it arrives earlier than the top's
   registers by the tile's own insertion delay, which is read from the tile's
   Liberty view at the slew that reaches the pin. The tiles' registers then sit
   at the top's mean arrival.

The tree builder is given the same ten buffers and inverters as the tile's, so
its choice of cells can't change with the netlist. After steps 1 and 2, every
clock net's driver is sized up until its slew on estimated wires is under
120 ps at the slow corner, 10 ps below the tile's aim because the routed and
filled tree read up to 20 ps above the estimate here. A clock gate has one size
only, so a gate over the aim gets a ``sg13g2_buf_4`` beside it. In release 2.2
that was ``u_collector.u_gate5``, whose output had reached 158 ps.

An SRAM clock pin whose input hold misses its margin at the fast corner is hung
again from an earlier tree net, earlier by the shortfall scaled to the slow
corner and within its inputs' setup slack. This replaced 72 hold buffers on the
turn delay's write data in release 2.1, where the write port was hung one pad
after its capture registers' mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, slow corner (top clock)
     - Target
     - Reached
   * - top's registers
     - 
     - 1.717 to 1.929 ns, mean 1.771 ns
   * - SRAM clock pins
     - 1.731 to 1.775 ns
     - 1.725 to 1.836 ns
   * - tiles' ``clk`` pins
     - 0.657 to 0.660 ns
     - 0.654 to 0.689 ns
   * - tiles' registers, estimate (tile Liberty view)
     - 1.771 ns
     - 1.768 to 1.804 ns

The table above is measured on estimated wires after the clock tree (run r17).
The routed and extracted top gives these figures (run r17, sign-off command).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - slow
     - typical
     - fast
   * - insertion delay, mean clock arrival at the port registers
     - 1.608 ns
     - 1.012 ns
     - 0.680 ns

At the slow corner the sign-off command reports a clock skew of 0.329 ns and a
skew of 0.229 ns at the port registers. The largest clock slew at a register
is 54 ps at the typical corner (run r17). Timed flat, with both netlists and the
project's parasitics with the fill, the 8,273 registers of the whole block are
reached from 1.751 to 2.131 ns at the slow corner, a skew of 0.380 ns, and from
0.734 to 0.859 ns at the fast corner (run r17, ``check-clock-flat``).

Long wires
~~~~~~~~~~

The top's long nets are buffered by a plan, in a stage of their own between
global placement and the first repair (``flow/top/wires.tcl``). The classes are
the broadcast word, which one register in ``kdp_bcast`` drives to all six
tiles, the group registers of hold, taps, coefficient control and reset, the
feeders' payload word and the DAC words. Placement's repeaters on these nets
are removed, and each net is rebuilt as a rectilinear tree with
``sg13g2_buf_4`` repeaters at a spacing derived from the routing layers'
resistance and capacitance and the repeater's drive. The delay-optimal spacing
is the square root of 2 t / (r c), with t the repeater's own delay (0.155 ns
at the slow corner) and r and c the wire's resistance and capacitance per um.
This gives 1,886 um on Metal4 and Metal5, and 1,204 um on Metal2 to Metal5.
Where the slew at a wire's end would pass 0.45 ns, three quarters of the SRAM
inputs' 0.595 ns limit, the spacing is shortened to 1,051 and 785 um. Every
class had at least 0.83 ns of setup slack at placement, so none needed a
larger repeater.

The broadcast word changes at every advancing edge, so its capacitance is most
of its power. It is routed on Metal4 and Metal5 at twice the normal spacing.
At the normal spacing its wires ran side by side and read 0.151 fF/um, and at
twice the spacing 0.099 fF/um over a route 13% longer. The planned trees are
kept whole through the first repair, whose wire-length rule would otherwise
cut them again, and are then released to the clock tree and timing repairs.

The tap and payload registers load the stream word only at a configuration
write, and their load multiplexers are moved to the stream word's source
after global placement, with their strobe's last gates and the 30 payload
registers, so that the word that changes every cycle no longer crosses the L to
them. The tap registers stay beside their tiles, as the one-cycle paths need.

Scan
~~~~

The top's flip-flops, the spare flip-flops among them, form three chains of
about equal length on ``scan_in`` and ``scan_out`` bits 18 to 20 (top global).
They are cut by place
into three neighbourhoods and, as in the tile, each runs north through its west
half and back south through its east half in bands of 30 um, so both ends lie
near the south edge. No chain ends on the first stage of the reset synchronizer.
The tiles' chains reach the top's ports directly, chain k of tile t on bit
3t + k. ``scan_en`` and the top's synchronized reset each get a buffer tree by
place, in place of the chains of repeaters that placement had strung on them
(top global). The reset tree reaches the top's clears and the six tiles' reset
pins. Each of its leaves drives at most seven loads, one under the kit's fanout
limit of eight, because the route stage adds a diode just outside each tile at
its reset pin as at every tile input. Both trees are built of ``sg13g2_buf_8``,
which drives their longest branches alone, since both are kept whole against
the repairs.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, placed and tied off, so that a later
change can be made in the metal layers alone. Every group holds the same mix.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register with reset and scan
   * - ``sg13g2_slgcp_1``
     - 1
     - clock gate
   * - ``sg13g2_mux2_1``
     - 2
     - register hold, selection
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - logic
   * - ``sg13g2_and2_1``, ``sg13g2_xor2_1``
     - 1 each
     - logic
   * - ``sg13g2_buf_8``
     - 2
     - repeater on a long route
   * - ``sg13g2_tielo``
     - 4
     - ties the group's unused inputs

A group covers 333.8 um2. The groups are created after global placement, before
the chains are stitched, and legalized with the other cells. They are spread by
register density, not by area: the count is shared out over the regions below
by each region's register count, and then over square bins inside each region
(200 um at the top, 100 um in the tile), and each group is placed at the
register nearest the middle of its bin's share. The top takes 5.6% of the cell
area at global placement, which the clock tree and the repairs bring to about
5% (5.34% at detailed placement), and the tile takes 2% (2.13%).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region
     - Groups
     - Share of the registers, in groups
   * - top: collector strip along the notch's west edge
     - 3
     - 2.7
   * - top: collector strip along the notch's south edge
     - 1
     - 1.3
   * - top: elbow
     - 7
     - 6.8
   * - top: west arm, outside the strips
     - 3
     - 3.2
   * - top: south arm, outside the strips
     - 3
     - 3.0
   * - top: west routing strip
     - 0
     - 0.0
   * - tile: west, middle and east thirds of the core
     - 4, 5, 4
     - 3.9, 4.6, 4.5

Spare flip-flops are sinks of the free-running ``clk``, never of a gated
clock, take the synchronized reset (the bypass's output at the top, the
retimed reset in the tile), and sit in the scan chains, so that a change later
moves neither a tree nor a chain. Their D input and every input of the other
spare cells, the clock gate's clock included, are tied low through the group's
tie cells, and their outputs are left open. The spares other than the
flip-flops are marked do-not-touch against the repairs; the flip-flops are
left free, because the clock tree builder refuses a do-not-touch sink. The
floorplan checks hold each spare flip-flop's clock to the ungated tree, its
reset to the synchronized one and its scan pins to a chain, and every other
spare input to a tie cell (``check-floorplan-top``, ``check-floorplan-tile``).

Fill
~~~~

Both levels are filled after routing by the flow's fill stage
(``flow/common/fill.py``). It draws rectangles on the kit's fill layers, with the
kit's fill widths and spacings to every drawn shape, and adds a prBoundary equal
to the die, so that the density rules take the L and not its bounding rectangle.
Each level fills Activ and Metal1 to TopMetal2 in its own top cell, so that the
tile's GDS meets the density rules by itself. The top fills around the tiles on
every layer and keeps clear of them by the fill's spacing. Over the SRAMs it
keeps clear of their abstracts' pins and obstructions as well as of their own
shapes. The metal fill also enters each level's database, so that the project's
extraction counts it.

Fill keeps four times its spacing (1.68 um on Metal1 to Metal5) from the
level's clock wires, the nets that the DEF marks ``USE CLOCK``, on the wire's
own layer and on the layers just above and below. The extraction grounds the
fill, and at the normal spacing the fill added 30% to the top's clock wire
capacitance and moved the flat clock insertion by up to 0.20 ns at the slow
corner. At the wider spacing it adds 7% and moves the insertion by 0.06 ns and
the skew by 0.02 ns. A layer that this spacing would leave under 37%, 2 points
over the kit's minimum density, keeps it from fewer layers, its own last. In the
tile Metal2 and Metal3, whose fill is already at its densest, give it up.

The one-cycle nets into the tiles keep the same distance from the fill as clock
wires, because with the grounded fill those paths of release 1.2's layout would
have had -0.256 ns at 6.666 ns. The final stage of each level lists them for the
fill stage (``one_cycle.nets``). At the top they are the nets from the registers behind the
tiles' ``hold``, tap and coefficient control pins and from the groups' reset
bypasses to the tiles' pins, through their buffers. In the tile they are the
nets behind those same inputs and ``rst_n``.

The tile's fill leaves its Metal5 corridors and TopMetal lanes to the top
(section Layers and power grid of the tile), and the fill stage lists the rest
of those three layers, less a gap of 0.21 um around the Metal5 straps, as the
tile's obstructions. The tile's abstract takes them as they are, without
merging. The top's own layout reads a copy of the abstract without the
TopMetal obstructions, because its grid generator cuts a strap at a block's
obstruction on the strap's layer even where the strap runs in a lane. The grid
stage therefore holds every TopMetal strap that crosses a tile to the lanes of
the full abstract, which is the tile's view for sign-off, and stops where a
strap enters the tile's fill or a lane is left empty. On TopMetal1 and TopMetal2
the obstructions stop 3.0 um inside the tile's edge, the fill's own edge
distance, so that the ends of the Metal5 pins stay open from above, which the
grid generator requires of a pin that it joins. On Metal5 they reach the edge.

The top's rows are filled with decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``, with ``sg13g2_fill_2`` and ``sg13g2_fill_1`` in the narrow
gaps), placed ahead of detailed routing. Plain fill cells leave no room in the
rows for Activ fill, and with them the L reached only 34.8% Activ against the
kit's minimum of 35%. A decap cell holds 42% Activ, against 29% in a fill cell.
The tile keeps plain fill cells, with which it reaches 37.3%. The densities of
both levels are listed in the Keid-KDP integration notes, section Fill and
density.


Timing repairs
--------------

Synthesis and every repair of both levels aim at the 150 MHz grade, with the
functional constraints ``constraints/kdp_tile.func150.sdc`` and
``constraints/kdp_top.func150.sdc``. The 135 MHz constraints differ from them
only in the clock period, so at 135 MHz every setup path has 0.741 ns more, and
hold is the same in both grades.

From the clock tree on, the stages also time the shift constraints, as a scene of
their own at the slow and at the fast corner beside the mission ones, and repair
both modes. These are the tile's clock tree, global route and final stages and
the top's clock, route and final stages. The repairs thus see the chain and
capture paths, ``scan_en`` and the reset bypasses at 20.0 ns. The top sees each
tile through its timing model, which describes mission mode, so the shift paths
across the levels rest on flat timing (``check-flat-timing-shift``). The top's
scan enable and reset trees and the tile's reset tree are kept whole against the
repairs, which once strung their leaf buffers in series where no timed path ran
through them. The top's flow also times through the registers' clear arcs at
every stage, which the timer leaves out by default, so that the reset's
assertion into the registers at the SRAM pins is repaired as a one-cycle path.
The tile holds no SRAM, and its flow leaves them out. The top's final stage
repairs hold on the extracted wires in up to three rounds while any scene has less than 0.03 ns of hold margin. The
SRAM inputs need 0.1 ns, which their clock pins get as extra hold uncertainty in
the flow's own sessions, not in the written constraints. In release 2.1 the
0.1 ns margin held at every endpoint, and the last round put 203 hold buffers on
the DAC words, every one of which already met hold by 0.075 ns. The extracted
wires of the flow time hold within 5 ps of sign-off.

After the hold repair at the tile's clock tree stage and at the top's clock
stage, a power recovery step gives the slack that remains to smaller cells, in
both modes. At the tile it spends nearly all of it, so a setup repair then
brings the tile back to 0.35 ns. At the top it keeps 0.25 ns. The hand-built
parts stay out of it: the SRAM clock buffers and pads and the tiles' clock pads
are marked do-not-touch before it, as the scan enable and reset trees are from
their stage on. In release 2.0 the top's clock stage resized for area only when
a setup repair ran on a failing endpoint, and the top's cell area had grown
from 122,849 to 140,885 um2 when none failed. With the step it is
122,704 um2 (run r31).


Port budgets
------------

The tile's port budgets are given in ns and derived once, for the 150 MHz
grade. The tile's constraints carry the same values at 135 MHz, so that one
tile layout meets both grades, and the 135 MHz grade leaves the tile 0.741 ns
more on every path. The budgets at the top's own ports (slice 2.96 ns, control
4.07 ns, DAC 2.59 ns) are the specification's and do not change with the
period.

A budget is the part of a path that lies outside the tile, counted from the
mean clock arrival at the tile's registers. At 6.666 ns a path has 6.446 ns
after the 220 ps setup uncertainty. The tile's part is what the tile's own
timing uses of it, 6.446 ns less the budget and the slack. The top's part is
what flat timing of both levels uses on the same path less the tile's part,
on the worst of the six tiles. Both were measured at the slow corner with the
fill's parasitics, on the routed tile and top of release 1.2 in run r21
(release 1.3 changed only the top's metal), timed with the 150 MHz
constraints. Each budget is
placed so that the margins left to the top and to the tile are about equal.

.. list-table:: Tile port budgets at 6.666 ns, slow corner, in ns
   :header-rows: 1
   :widths: 30 30 8 8 8 8 8

   * - Ports
     - Path
     - Budget
     - Top's part
     - Tile's part
     - Top's margin
     - Tile's margin
   * - ``bcast_data``, ``bcast_valid``
     - broadcast register to the tile's input register
     - 4.90
     - 4.22
     - 0.93
     - 0.68
     - 0.62
   * - ``coef_data``
     - feeder's capture register to the shadow rows
     - 4.90
     - 0.78
     - 0.89
     - 4.12
     - 0.66
   * - ``hold``, ``coef_index``, ``coef_load``, ``coef_swap``, ``tap_write``,
       ``tap_index``, ``tap_data``
     - the top's register beside the tile to the clock gates, the shadow rows
       and the tap bank
     - 2.80
     - 1.53 (estimate)
     - 2.46
     - 1.27
     - 1.19
   * - ``rst_n`` (``func``)
     - the tile group's reset register, through its scan bypass, to the
       retiming register
     - 2.80
     - 1.28 (run r27)
     - 0.74
     - 1.52
     - 2.90
   * - ``seg_data``, ``seg_valid``
     - output register to the collector
     - 4.40
     - 3.08
     - 0.87
     - 1.32
     - 1.17
   * - ``scan_out`` (``func``)
     - last register of a chain to the top's ``scan_out`` port
     - 4.40
     - 3.57
     - 0.94
     - 0.83
     - 1.11
   * - ``scan_in`` (``func``)
     - the top's ``scan_in`` port to the first register of a chain
     - 5.35
     - 5.08
     - 0.84
     - 0.27
     - 0.26

The one-cycle inputs are driven from the top's copies of ``hold_q`` and the tap
fields, one copy placed beside each tile group and every copy loaded in the
same cycle. The feeders' coefficient control registers already stand beside
their tiles, and their paths (0.94 to 1.53 ns outside) stand in for the copies
until the top is rebuilt, which is why that part is an estimate. From the
single registers of release 1.2 the top's part was 3.16 ns for ``hold`` into
``u_tile4`` and 4.77 ns for ``tap_data`` into ``u_tile1``, more than the budget
allows. The tile's part of that row is the path from ``hold`` to the clock
gate of a shadow row, whose clock arrives ahead of the registers' mean.

The ``rst_n`` budget was derived for a reset register beside each tile group.
Up to commit 298f2a0 every tile's ``rst_n`` came from the top's one
synchronizer through a buffer tree across the L, and the top's part was longer
than 2.80 ns (3.95 ns into ``u_tile1`` in release 1.2). Each group now has its
own reset register and scan bypass between its two tiles. In flat timing with
the fill at 6.666 ns (run r27) the worst reset path, into ``u_tile5``, has
+4.426 ns, so it uses 2.02 ns of the 6.446 ns; less the tile's part of 0.74 ns
from run r21, the top's part is 1.28 ns.

The scan inputs keep the smallest margins. In mission mode the scan
multiplexers cut the chains' inputs off, but their setup checks remain, and the
top's part holds the port's own 2.67 ns and the wire from the south edge to the
upper row of the west arm (``u_tile4`` and ``u_tile5``). In the shift mode the functional ports keep the
budgets above, and the scan ports and ``rst_n`` keep their shift budgets.

The bounds that the top gives the chip are derived for 150 MHz in the same way
and hold in both grades.

.. list-table:: Bounds at the top's ports, slow corner, in ns
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Bound
     - Release 1.3
     - Both grades
     - Used
     - Margin at 6.666 ns
   * - ``rst_n`` pin to the synchronizer's first stage, half the period
     - 3.70
     - 3.33
     - 2.14
     - 1.19
   * - scan ports in ``func``, 40% of the period on each side
     - 2.96
     - 2.67
     -
     - ``scan_in`` 0.53, ``scan_out`` 1.94 (flat slack)
