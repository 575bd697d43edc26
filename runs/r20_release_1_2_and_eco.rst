Run r20: release 1.2 recorded, and the segment enable in metal
==============================================================

Release 1.2 is the base on which later changes are made in metal alone. Against
release 1.1 it adds, with the RTL otherwise as frozen:

- one clock gate for each DAC word in the collector, each with the enable that
  the one gate had (``~hold_q | ~fb_enable_q``);
- 17 spare groups in the top and 13 in the tile, spread by register density,
  with their flip-flops on the free-running clock, the synchronized reset and
  the scan chains (floorplan document, section Spare cells);
- a buffer of its own on ``fb_enable_q`` for each DAC word;
- fill kept four times its spacing from clock wires;
- an 8x buffer beside the driver of every output that lies more than 200 um
  from its port, in place of the buffer at the port;
- a reset tree by place in the tile, kept whole against the repairs.

The build folder was built at 8 threads from the sources of commit bff2ca0,
which the later commits up to d57f64d change only in the make targets of checks.
``make release-digests`` wrote the digests of both levels' final DEF and GDS,
``make layout-eco`` ran the ECO stage on that base and built the change's GDS,
fill and views, and the sign-off command then ran with ``--record`` on the
tile, and on the top and the ECO's top side by side. The project's checks and
decks were not run in this run; run r21 runs them on a clean checkout.

Sign-off
--------

::

  kdp_tile      SIGNOFF PASS kdp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  kdp_top       SIGNOFF PASS kdp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  kdp_top_eco   SIGNOFF PASS kdp_top_eco: 31 passed; not applicable: rebuilt, faults, record
  PASS  frozen       11 of 11 items passed, 121 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=133

All three levels passed every check that applies, and each wrote its figures
to ``runs/signoff.csv`` (15 of the tile, 16 of each top). With the top's locked
limits now without the kit's density deck, the top's drc group passed with no
pending row. The main figures, at the slow corner unless marked:

==============================  ===========  ===========  ===========
Figure                          kdp_tile     kdp_top      kdp_top_eco
==============================  ===========  ===========  ===========
setup, ``func``                 +0.540 ns    +0.979 ns    +0.618 ns
setup, ``shift``                +2.755 ns    +5.800 ns    +5.786 ns
hold, slow / fast               +0.195 /     +0.384 /     +0.386 /
                                +0.049 ns    +0.134 ns    +0.137 ns
static drop                     0.129%       0.491%       0.491%
power at the workload           17.0 mW      143.8 mW     143.8 mW
placed cells                    15,077       7,236        7,236
cell area                       215,179 um2  124,938 um2  124,938 um2
wire length                     548,163 um   1,048,782 um 1,077,188 um
==============================  ===========  ===========  ===========

The change costs the top 0.361 ns of setup: its worst path runs from
``u_stream_rx.word[3]`` into the turn delay's bucket counter, and that register's
output now also drives the inverter of disable bit 3.

Two findings along the way changed the base before it was recorded. A first
sign-off run of the tile with the spares failed ``slack`` on the shift mode's
recovery from ``rst_n``, by 0.081 ns at 8 of 1,248 endpoints:

::

  fail recovery/shift/slow_1p08V_125C: -0.081105 ns (at least 0), rst_n to
    u_fir.g_phase[3].g_term[1].product[12]$_DFF_PN0_/RESET_B; 8 of 1248 endpoints miss

The mission mode's repairs had strung ten 1x buffers in a row on the retimed
reset once the spare flip-flops joined it (``rebuffer949`` to
``rebuffer912``, 0.40 ns each). The tile's reset now gets a tree by place after
the chains are stitched, kept whole against the repairs, as the top's has been:
its recovery in shift became +3.04 ns at the slow corner (the tile's final
report). At the top, the first routed layout with spares showed one reset tree
leaf with nine loads against the kit's limit of eight, because the route stage
adds a diode at each tile's reset pin; every leaf now keeps one load to spare.

Fill beside clock wires
-----------------------

The flat clock skew was 0.254 ns at release 1.0 and 0.380 ns at release 1.1
(run r17). On release 1.1's layouts, the skew without fill is 0.346 ns, so the
tiles' move and the new tree of release 1.1 caused 0.092 ns of the change and the
fill 0.034 ns; the fill also moved the whole insertion later by up to 0.20 ns,
adding 30% to the top's clock wire capacitance as the extraction grounds it.
The fill now keeps four times its spacing (1.68 um on Metal1 to Metal5) from the
nets that the DEF marks as clock, on their layer and the layers next to it. A
sweep of the factor on release 1.1's top gave these shifts of the mean insertion
of the top's registers at the slow corner:

=============  ======  ======  ======  ======  ======  ======
Factor         1       2       3       4       6       8
Shift (ns)     0.196   0.091   0.058   0.048   0.036   0.025
Added (pF)     1.27    0.53    0.37    0.29    0.21    0.15
=============  ======  ======  ======  ======  ======  ======

The slow clock to output of ``scan_out[20]`` moved by 0.62 to 0.635 ns with the
fill. Chain 20 ended on a 1x flip-flop 1,830 um from its port, which drove a
620 um wire into a 2x repair buffer and a 1,410 um wire into the port buffer;
the fill raised those wires' capacitance by 54% and 43%, and the small drivers
turned that into delay almost linearly. Every output whose driver lies more than
200 um from its port (21 at the top) now has an 8x buffer beside its driver.

Measured in this run on release 1.1's layouts with the fill drawn again, flat,
at the slow corner unless marked:

=======================================  ===========  ===========  ===========
Figure                                   No fill      Fill before  Fill after
=======================================  ===========  ===========  ===========
insertion, min to max                    1.583-1.929  1.751-2.131  1.647-1.969
skew                                     0.346        0.380        0.321
insertion and skew, fast                 0.674-0.792  0.734-0.859  0.694-0.804
                                         / 0.118      / 0.126      / 0.111
setup / hold                             0.633 /      0.551 /      0.566 /
                                         0.385        0.356        0.383
hold, fast                               0.122        0.119        0.122
largest port change, 0.1 ns / 20 fF      -            617 ps       558 ps
=======================================  ===========  ===========  ===========

All figures are in ns unless marked. Release 1.2's own figures with and without
fill, with the stronger output buffers, are those of ``make fill-effect`` in
run r21.

The segment enable in metal
---------------------------

The ECO stage (``flow/top/eco.tcl``) checked the base against the digests, read
the routed and filled top, took out its 371,104 metal fill rectangles, and
mapped the change onto 67 spare cells in 13 of the 17 groups: a decode of tag 0x42 from the
receiver's tag, valid and hold registers (four NOR2, two NAND2, three AND2) into
a spare flip-flop for the strobe, six spare flip-flops for the disable bits,
each with an inverter and a mux for its hold, 21 strong buffers carrying the
bits to the DAC words, and for each word an inverter of its feedback enable, a
NOR2 that drives the word's ``fb_enable_word`` buffer and a NAND2 with the hold
tree that enables the word's clock gate. No cell was added, moved or removed.
It routed the 121 nets whose pins changed (``build/top_eco/nets.txt``); the
router also rerouted 4 neighbouring nets that the edit did not touch
(``_0594__tree_1_131``, ``net4458``, ``net5031``, ``u_turn_delay._214_``). The
fill stage then kept the base's fill and took out only the rectangles that the
new wires needed room for: 464 on Metal2, 828 on Metal3, 1,424 on Metal4 and
1,578 on Metal5, and none on Activ, Metal1, TopMetal1 or TopMetal2.

The ECO's sign-off configuration (``signoff/kdp_top_eco.toml``) includes the
top's locked limits, holds ports, placement, base layers, pins, pin order,
outline, the clock tree and TopMetal1 to TopMetal2 with their vias to release
1.2's top by its ``[frozen]`` table, and adds goals of no cell added, removed or
moved. Its ``rtl`` and ``equiv`` checks proved all 942 registers of the edited
netlist equal to the patched RTL and to its synthesis, the seven new ones
among them. The command counts 133 rerouted nets; a comparison of the two DEF
files by name finds the 121 edited nets (seven of them spare flip-flops' outputs
under new names) and the four neighbours above.

The masks that the change makes again are listed in the integration notes,
section Masks of release 1.3 (``make eco-masks``): Metal1 to Metal5 and Via1 to
Via4, with the fill on Metal2 to Metal5. Activ, GatPoly, the contacts and every
layer below Metal1 are unchanged, and so are TopMetal1, TopMetal2 and their
vias.

The ECO stage refuses a base that is not release 1.2. On a copy of this build
with one byte added to the top's DEF, ``make layout-eco`` stopped before the
edit:

::

  same tile/fill.def a8f90ac431630694
  same tile/fill.gds da1e5b60766f677a
  same top/fill.gds 19b9811120d8653a
  FAIL eco-base: 1 of 4 files are not the released ones: top/fill.def differs
  eco: the base is not release 1.2
  make: *** [mk/eco.mk:142: build/top_eco/final.odb] Error 1

Not run in this run: the project's checks and decks, which run r21 runs on a
clean checkout.
