Run r17: the tile signed off with its own fill, from a clean checkout
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of commit
a361ee1 with an empty build folder, an empty ``HOME``, the locked limits beside
it and ``THREADS`` at its default of 8. The run rebuilt both levels with their
fill and views, ran the sign-off command on the tile and then on the top, the
project's checks, the fill comparison and the decks, and recorded
``runs/signoff.csv``. Afterwards the sign-off command was run at the release
bars (``--release``) on the same build, on the tile and on the top.

::

  layout-tile            pass     107 s
  layout-top             pass     379 s
  signoff-tile           pass     254 s  SIGNOFF PASS kdp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  signoff-top            OPEN    1691 s  SIGNOFF OPEN kdp_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
  check-scan-tile        pass       4 s  PASS scan_shift kdp_tile: 3 chains of 407 408 408 flops shift six patterns; ...
  check-scan-top         pass      10 s  PASS scan_shift kdp_top: 21 chains ... 312 311 312 flops shift six patterns; ...
  check-reset-rtl        pass       2 s  PASS reset_unknowns rtl: ...
  check-reset-netlist    pass       5 s  PASS reset_unknowns netlist: ...
  check-flat-timing      pass       4 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.5505 hold 0.3560 ns,
                                         fast_1p32V_m40C setup 2.6003 hold 0.1189 ns; one-cycle paths into 6 tiles
                                         setup 1.0176 hold 0.3918 ns
  check-flat-timing-shift pass      3 s  PASS flat_timing_shift kdp_top: slow_1p08V_125C setup 2.1725 hold 0.3560 ns, ...
  check-clock-tile       pass       2 s  PASS clock_tree kdp_tile: ... slow_1p08V_125C insertion 1.209 to 1.301 ns, skew 0.092 ns; ...
  check-clock-top        pass       2 s  PASS clock_tree kdp_top: ... slow_1p08V_125C insertion 1.783 to 2.131 ns, skew 0.348 ns; ...
  check-clock-flat       pass       4 s  PASS clock_tree flat: ... slow_1p08V_125C insertion 1.751 to 2.131 ns, skew 0.380 ns; ...
  check-ir               pass       1 s  PASS ir_total: VDD 0.117 (kdp_tile) + 0.460 (kdp_top) = 0.577%; VSS 0.084 (kdp_tile) + 0.382 (kdp_top) = 0.466% ...
  check-tm2              pass       3 s  PASS tm2_spacing fill.gds: 96 TopMetal2 shapes, 0 with parts wider than 5.0 um; ...
  check-sram-reset       pass      10 s  PASS sram_reset kdp_top: ...
  check-models           pass       6 s  PASS check_models kdp_top: 3918 figures, worst differences ... slow_1p08V_125C
                                         setup -0.0096, ...
  fill-effect            pass       9 s  PASS fill_effect: 8 flat and 3918 port figures compared; the fill moves a port
                                         figure by at most 617.4 ps
  antenna-tile           pass     156 s  PASS antenna_tile: 0 markers in the deck's 31 antenna rules
  antenna-top            pass     810 s  PASS antenna_top: 0 markers in the deck's 31 antenna rules
  density-tile           pass      45 s  PASS density_tile: every density rule met, minimum and maximum, over the prBoundary
  density-top            pass     797 s  PASS density_top: every density rule met, minimum and maximum, over the prBoundary
  signoff: 1 of 22 steps did not pass

The whole run took 4,306 s. The one step that did not pass is the top's
sign-off run, open on the rows below. The build's DEF files, filled GDS files,
fill rectangles and the tile's abstract equal those of the working build of the
same commit byte for byte.

What changed since run r15
--------------------------

- The tile fills Metal5, TopMetal1 and TopMetal2 (commit cbdab97). Its fill
  leaves a Metal5 corridor 10 um wide midway between each two of its Metal5
  straps for the top's wires, and TopMetal lanes 10 um wide, upright every
  40.08 um and across every 28.35 um, for the top's straps. The tile's abstract
  closes the rest of those layers.
- The top places every tile a whole number of TopMetal1 pitches (80.16 um) and
  TopMetal2 pitches (56.7 um) from the others, so the straps run in every
  tile's lanes with the same strap in the same lane (commit 5234fdd). The south
  arm's tiles moved 33.6 um east and the upper row 15.12 um south; the outline
  and the 24 um channels are unchanged. Each tile is fed at 42 ``VDD`` and 56
  ``VSS`` points, against 60 and 70 before.
- The top's scan enable tree is kept whole against the repairs (commit 815405e),
  after run r16 found a shift-mode path 0.745 ns short.

The tile
--------

The tile passed every item, the kit's density rules included, on its own GDS:

::

  density_tile: 617.28 x 623.70 um, taken from the prBoundary
  layer       density    min    max  result
  Activ        37.27%   35.0   55.0  ok
  GatPoly      22.63%   15.0      -  ok
  Metal1       43.80%   35.0   60.0  ok
  Metal2       38.02%   35.0   60.0  ok
  Metal3       37.87%   35.0   60.0  ok
  Metal4       44.06%   35.0   60.0  ok
  Metal5       43.76%   35.0   60.0  ok
  (TopMetal1 38.25% and TopMetal2 39.68%, from the deck's log)

At the release bars on this run's build:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kdp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The top
-------

The top's ``lvs`` (12 of 12, the tile's inside included), ``levels``,
``routing`` (no short between the top's straps, wires or fill and the tile's
obstructions) and every other check passed. ``drc`` is open on six window rules,
7 markers each, the rows of ``signoff/pending`` that begin with 'tool:':

::

  fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
  fail rule/M1Fil.h: 7 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...: 25.00'
  (and M2Fil.h to M5Fil.h alike)

Each marker is one of the seven windows that cross the notch's edges. The deck's
own report gives, for each, the ratio over the part of the window inside the
prBoundary and a gap of 0.000: Activ 39.4% to 40.7%, and Metal1 to Metal5 37.7%
to 47.4%, against the minimum of 25%. ``density-top`` reads those ratios and
counts none of them. The top's global densities with its tiles are Activ
40.68%, GatPoly 28.47%, Metal1 to Metal5 44.12% to 44.39%, TopMetal1 45.47% and
TopMetal2 42.89%.

At the release bars on this run's build the same six rows fail, since a
release takes no open row, and every other item passes, the record included:

::

  FAIL  drc          3 of 9 items passed, 1654 s
          fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio ...: 25.00.' at (2400.00, 1200.00) ...
          (and M1Fil.h to M5Fil.h alike)
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL kdp_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

A release run of the block from a clean checkout was therefore not made: the
top cannot pass it while the deck measures these windows by their whole area,
and the notch stays empty. Release 1.1 is not cut.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run r15
     - Run r17
   * - tile's global Metal5, TopMetal1, TopMetal2 density, alone
     - 5.00%, 0, 0
     - 43.76%, 38.25%, 39.68%
   * - top setup slack, sign-off, ``func`` / ``shift``
     - +1.104 / +5.246 ns
     - +1.180 / +6.378 ns
   * - top hold slack, slow / fast, sign-off
     - +0.382 / +0.125 ns
     - +0.396 / +0.126 ns
   * - flat setup / hold, with the fill
     - +0.460 / +0.119 ns
     - +0.551 / +0.119 ns
   * - one-cycle paths into the tiles, setup / hold, with the fill
     - +0.460 / +0.363 ns
     - +1.018 / +0.392 ns
   * - flat, shift mode, setup, with the fill
     - +0.350 ns
     - +2.172 ns (scan enable paths +2.258 ns)
   * - static drop, tile / top, ``VDD``
     - 0.107% / 0.454%
     - 0.117% / 0.460%
   * - power at the workload
     - 136.9 mW
     - 136.1 mW
   * - top placed cells, cell area
     - 6,920, 117,384 um2
     - 6,316, 107,334 um2
   * - models against flat timing
     - 5.6 ps of 3,918
     - 9.6 ps of 3,918
   * - largest port change from the fill
     - 638.9 ps
     - 617.4 ps

The tile's own figures are those of run r15 but for its static drop, since its
cells and wires did not change; the fill on its upper layers moved its clock
insertion in the project's parasitics from 1.171 to 1.259 ns to 1.209 to
1.301 ns at the slow corner.
