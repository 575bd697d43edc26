Run r15: the filled block from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout with an empty
build folder, an empty ``HOME``, the locked limits beside it and ``THREADS`` at
its default of 8. The checkout was made at commit a3e70f3 and brought to commit
8c2e199, which adds only three rows to ``signoff/pending``, while the top's
layout was still being built, so that the sign-off steps read the pending list
of 8c2e199. The run rebuilt both levels with their fill and views, ran the
sign-off command on the tile and then on the top, the project's checks, the
fill comparison and the decks, and recorded ``runs/signoff.csv``.

::

  layout-tile            pass     118 s
  layout-top             pass     482 s
  signoff-tile           OPEN     316 s  SIGNOFF OPEN kdp_tile (not signed off): 27 passed; open: drc; ...
  signoff-top            OPEN    3892 s  SIGNOFF OPEN kdp_top (not signed off): 27 passed; open: drc, lvs, levels; ...
  check-scan-tile        pass       5 s  PASS scan_shift kdp_tile: 3 chains of 407 408 408 flops shift six patterns; ...
  check-scan-top         pass      14 s  PASS scan_shift kdp_top: 21 chains ... 312 311 312 flops shift six patterns; ...
  check-reset-rtl        pass       2 s  PASS reset_unknowns rtl: ...
  check-reset-netlist    pass       6 s  PASS reset_unknowns netlist: ...
  check-flat-timing      pass       5 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.4602 hold 0.3727 ns,
                                         fast_1p32V_m40C setup 2.4766 hold 0.1188 ns; one-cycle paths into 6 tiles
                                         setup 0.4602 hold 0.3627 ns
  check-flat-timing-shift pass      3 s  PASS flat_timing_shift kdp_top: slow_1p08V_125C setup 0.3498 hold 0.3727 ns, ...
  check-clock-tile       pass       2 s  PASS clock_tree kdp_tile: ... slow_1p08V_125C insertion 1.171 to 1.259 ns, skew 0.088 ns; ...
  check-clock-top        pass       2 s  PASS clock_tree kdp_top: ... slow_1p08V_125C insertion 1.809 to 2.136 ns, skew 0.327 ns; ...
  check-clock-flat       pass       5 s  PASS clock_tree flat: ... slow_1p08V_125C insertion 1.745 to 2.136 ns, skew 0.391 ns; ...
  check-ir               pass       2 s  PASS ir_total: VDD 0.107 (kdp_tile) + 0.454 (kdp_top) = 0.561%; VSS ... = 0.447% ...
  check-tm2              pass       4 s  PASS tm2_spacing fill.gds: 91 TopMetal2 shapes, 0 with parts wider than 5.0 um; ...
  check-sram-reset       pass      13 s  PASS sram_reset kdp_top: ...
  check-models           pass       5 s  PASS check_models kdp_top: 3918 figures, worst differences ... slow_1p08V_125C
                                         setup -0.0056, slow_1p08V_125C clock_to_output_max +0.0053, ...
  fill-effect            pass      10 s  PASS fill_effect: 8 flat and 3918 port figures compared; the fill moves a port
                                         figure by at most 638.9 ps
  antenna-tile           pass     181 s  PASS antenna_tile: 0 markers in the deck's 31 antenna rules
  antenna-top            pass     998 s  PASS antenna_top: 0 markers in the deck's 31 antenna rules
  density-tile           pass      57 s  PASS density_tile: every density rule met over the prBoundary but the minima
                                         left to the level above (M5.j TM1.c TM2.c)
  density-top            pass     996 s  PASS density_top: every density rule met, minimum and maximum, over the
                                         prBoundary
  signoff: 2 of 22 steps did not pass

The whole run took 7,120 s, of which the top's sign-off took 3,892 s, most of
it in the kit's extra rules on the filled top. The two steps that did not pass
are the two sign-off runs, each open on the rows below. ``density-top``
printed the global densities of the top with its tiles (Activ 40.54%, GatPoly
28.57%, Metal1 to Metal5 43.99% to 44.49%, TopMetal1 44.63%, TopMetal2 45.42%)
and noted the 42 window markers that it did not count.

The open items
--------------

The tile's ``drc`` is open on three density rows, and nothing else of the tile
fails:

::

  fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.'
  fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
  fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The locked limits ask for the kit's density rules on the tile's own GDS. Over
the tiles, Metal5 between the tile's straps is the top's routing layer (the top
runs wires across four of the six tiles there) and TopMetal1 and TopMetal2
carry the top's grid. The tile's fill therefore stops at Metal4, and the tile
reads 5.0%, 0 and 0 on these layers alone. Filling them in the tile would
collide with the top's wires and straps: the top's TopMetal1 straps cross the
four tile columns at four different phases of their 60 um pitch, and with 4 um
straps and 3 um of fill spacing each phase shuts 10 um of every 60, so the
straps of the six tiles together leave no place for TopMetal1 fill in the tile.
The same holds for TopMetal2 across the three tile rows. In the top's GDS, with
the top's fill over the tiles, the three layers read 44.22%, 44.63% and 45.42%.

The top's ``lvs`` is open on ``inside/kdp_tile``, because the command takes a
hardened block as proven only from a run of it that passes, and its ``levels``
check is open for the same reason. The tile's run passed ``lvs`` (9 of 9) on the
same GDS.

The top's ``drc`` is open on six window rules, 7 markers each:

::

  fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
  fail rule/M1Fil.h: 7 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...: 25.00'
  (and M2Fil.h to M5Fil.h alike)

Each marker is one of the seven windows that cross the notch's edges. The deck's
own report gives, for each, the ratio over the part of the window inside the
prBoundary and a gap of 0.000: Activ 39.3% to 40.7%, and Metal1 to Metal5 37.7%
to 46.9%, against the minimum of 25%. The deck flags the window from its whole
area, the empty notch included, so these rows start with 'tool:'. The
project's ``density-top`` reads the deck's ratios and counts none of them.

Every other rule of the main and the extra decks passed at both levels. With
the fill, the tile's extra rules first found 48 pairs of fill rectangles 0.40 um
apart where two free areas met at a corner (M2Fil.b, M3Fil.b, M4Fil.b); the fill
script now drops one of each such pair.

The tile at the release bars
----------------------------

``signoff run signoff/kdp_tile.toml --release`` on this run's build gave
SIGNOFF FAIL, 28 passed and ``drc`` failed, on the same three density rows,
which a release does not take as open. Its ``record`` check passed 17 of 17
against the figures that this run recorded, and the kit's extra rules were left
out as for any release of over 10,000 cells. A release of either level cannot
pass while the rows above stand, so release 1.1 was not run.

::

  FAIL  drc          3 of 6 items passed, 243 s
          fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' ... [open: limit: ...]
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL kdp_tile (not signed off): 28 passed; failed: drc; not applicable: frozen, macros, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run r12 (release 1.0)
     - Run r15
   * - top's global Activ density, over the L
     - 31.0% (21.7% over the rectangle)
     - 40.54%
   * - top's global Metal1 to TopMetal2 density
     - 5.0% to 14.4% over the rectangle
     - 43.99% to 45.42% over the L
   * - tile setup slack, sign-off, ``func`` / ``shift``
     - +0.634 / (no recovery timed) ns
     - +0.634 / +0.417 ns
   * - top setup slack, sign-off
     - +1.145 ns
     - +1.104 ns
   * - top hold slack, slow / fast, sign-off
     - +0.352 / +0.131 ns
     - +0.382 / +0.125 ns
   * - flat setup / hold
     - +0.633 / +0.122 ns
     - +0.460 / +0.119 ns, with the fill
   * - flat, shift mode, setup
     - not run
     - +0.350 ns, with the fill
   * - top static drop, VDD / VSS
     - 0.471% / 0.388%
     - 0.454% / 0.364%
   * - power at the workload
     - 136.7 mW
     - 136.9 mW
   * - models against flat timing
     - 5.2 ps of 2,612
     - 5.6 ps of 3,918

The top's setup slack at sign-off moved because the top was laid out again
against the tile's new timing views, which now carry the fill, and with decap
cells in its rows. The flat figures of run r15 take the fill, counted as
grounded metal; without it the same layout gives +0.633 ns and +0.122 ns
(``build/checks/fill_effect.txt``), equal to run r12 to the picosecond.

The build also showed that the layouts repeat: the tile's and the top's DEF
files, the filled GDS files and the fill rectangles equal those of both builds of
run r14 byte for byte (SHA-256 002cfb91 for the tile's filled GDS and 58e5cc7e
for the top's).
