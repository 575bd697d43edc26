Run r24: the copies placed, and the tile's outline
==================================================

Commit 7593a1c, with the RTL of commits aafb676 and e4a2a37, was laid out from
an empty build at ``THREADS`` 8 with the 150 MHz constraints, and the tile was
judged by ``make signoff-tile signoff-tile-150`` at 5 threads each.

::

  top detail: one-cycle into u_tile0 .. u_tile5  +2.877 to +3.340 ns (ideal clocks)
  top final:  slow setup 0.377 ns, hold 0.391 ns; fast hold 0.139 ns; slow_shift setup 4.265 ns
  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.2850 hold 0.3538 ns, fast_1p32V_m40C setup 1.6793 hold 0.1047 ns;
    one-cycle paths into 6 tiles setup 2.0800 hold 0.3716 ns
  FAIL  drc    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' in kdp_tile
               fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' in kdp_tile
  FAIL  goals  fail die_area_um2/min: 3.8118e+05 (at least 3.849e+05)

What it decided
---------------

- With the copies between their tiles, the one-cycle paths into the tiles
  gained 2.0 ns in flat timing with the fill (+2.080 ns against +0.073 ns in
  run r23). The worst flat path is now inside a tile, from a tap register to a
  product register of the equalizer, at +0.285 ns.
- The tile's floorplan sized its core from the cell area, and the 150 MHz
  synthesis, 2% smaller in cell area, shrank the die to 614.88 x 619.92 um.
  That missed the outline goal, widened the channels between the tiles to
  26.4 um against the limit of 25 um (the top's floorplan check), and left
  Metal2 and Metal3 at 34.3% and 33.2% after fill, under the kit's minimum of
  35%. The floorplan now takes the frozen outline of 617.28 x 623.70 um
  (commit 39f2703); the fill then reaches 36.5% and 37.1%.

``make signoff SIGNOFF_FLAGS=--record`` was then started on the corrected tile,
and stopped by hand once the top's runs had shown a fault of the same kind:

::

  signoff-tile           pass     398 s  SIGNOFF PASS kdp_tile: 28 passed; ...
  signoff-tile-150       pass     362 s  SIGNOFF PASS kdp_tile_150: 28 passed; ...
  ERROR ir           0 of 2 items passed, 352 s
          error drop/VDD: power.sources: ['TopMetal2', 12.08, 2731.99] lies on no wire of VDD

The top's floorplan too sized the L from the cell area, and the copies and the
150 MHz synthesis, 8% more of the top's own cell area, grew the bounding
rectangle to 2,833.05 x 2,750.80 um, over the outline goal. The tiles moved one
row north with it, and the TopMetal2 straps 24.56 um south, off the feed points
of the sign-off configuration. The top's floorplan now takes the frozen outline
as well (commit 6080e93), and the straps are back on the feed points. The
tile's two runs, on an unchanged tile, stand and were recorded.
