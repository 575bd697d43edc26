Run r21: releases 1.2 and 1.3 at the release bars
===================================================

``make signoff SIGNOFF_FLAGS=--release`` was run on a clean checkout of commit
48fcbbc with an empty build folder, an empty ``HOME``, the locked limits beside
it and ``THREADS`` at its default of 8. That commit holds ``runs/signoff.csv``
as run r20 recorded it and release 1.2's layout digests, so the run built
release 1.2's tile and top, checked them against the digests, made the change
of release 1.3 in metal, and judged ``kdp_tile``, ``kdp_top`` and
``kdp_top_eco`` at the release bars, with the project's checks and decks on
both tops. The base's layout stages read nothing that changed after release
1.2's commit 5fbf02c: the later commits add the digests and change only how
``make signoff`` shares the cores among its sign-off and deck steps. It took
4,647 s.

::

  layout-tile            pass     154 s
  layout-top             pass     479 s
  layout-eco             pass     744 s  PASS eco-base: 4 files equal the released ones byte for byte
  signoff-tile           pass     269 s  SIGNOFF PASS kdp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-top            pass    2791 s  SIGNOFF PASS kdp_top: 31 passed; not applicable: frozen, rebuilt, faults
  check-flat-timing      pass       5 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.4521 hold 0.3039 ns,
                                         fast_1p32V_m40C setup 2.2066 hold 0.0869 ns; one-cycle paths into
                                         6 tiles setup 0.4849 hold 0.4188 ns
  check-flat-timing-shift pass      5 s  PASS flat_timing_shift kdp_top: slow_1p08V_125C setup 0.4048 ...
  check-clock-flat       pass       5 s  PASS clock_tree flat: ... slow_1p08V_125C insertion 2.272 to 2.555 ns,
                                         skew 0.283 ns; fast_1p32V_m40C insertion 0.966 to 1.070 ns, skew 0.104 ns
  check-ir               pass       2 s  PASS ir_total: VDD 0.129 (kdp_tile) + 0.491 (kdp_top) = 0.620%; VSS 0.090
                                         (kdp_tile) + 0.407 (kdp_top) = 0.497% against 3
  check-models           pass       6 s  PASS check_models kdp_top: 11754 figures ..., worst slow clock_to_output_max +0.0059 ns
  fill-effect            FAIL      11 s  FAIL fill_effect: no clock tree report build/checks/nofill/clock_flat.rpt
  signoff-top-eco        pass    2802 s  SIGNOFF PASS kdp_top_eco: 32 passed; not applicable: rebuilt, faults
  eco-masks              pass      19 s  PASS eco-masks: 13 wiring layers differ and no other: ...
  eco-check-flat-timing  pass       6 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.1524 hold 0.3048 ns, ...
  eco-fill-effect        FAIL      13 s  FAIL fill_effect: no clock tree report build/checks_eco/nofill/clock_flat.rpt
  antenna-margin-tile    pass     223 s  PASS antenna_margin_tile: ... Ant.b worst 199.8 of 200 at (63.83, 392.16)
                                         in kdp_tile by Ant.b_Metal3, 400 gate shapes at 50 or more, 4 at 90% or more
  antenna-margin-top     pass    1728 s  PASS antenna_margin_top: ... Ant.b worst 199.8 of 200 ..., 29 at 90% or more
  density-top            pass    1636 s  PASS density_top: every density rule met, minimum and maximum, over the prBoundary
  eco-density-top        pass    1303 s  PASS density_top: every density rule met, minimum and maximum, over the prBoundary
  signoff: 2 of 41 steps did not pass

(Lines shortened; the other 22 steps, the scan, reset, clock, drop, TopMetal2,
SRAM reset and model checks of both tops, the tile's checks and the other
decks, passed.)

The sign-off command passed all three levels at the release bars, its
``record`` check among them: every figure lay within 2% of ``runs/signoff.csv``
as run r20 wrote it. The ECO stage's digest check found release 1.2's DEF and
GDS files of both levels equal to the committed digests, so this run rebuilt
the base of run r20 byte for byte, and its ``[frozen]`` comparison and mask list
are against that base.

``fill-effect`` failed on both tops, from a fault of its recipe: it ran the
flat timing, the model check and the flat clock check without fill in one
sub-make, and the model check, which compares filled models with plain wires,
fails there by design, so make stopped before the clock check whose report the
step reads. Commit fc3cbd1 lets the sub-make go on past it. Rerun with that
recipe on this run's build, both steps pass:

::

  PASS fill_effect: 8 flat and 11754 port figures compared; the fill moves a port figure by at most
    348.2 ps (348.2 ps at 0.1/0.020); clock insertion by at most 49.1 ps and skew by at most 4.6 ps
  PASS fill_effect: 8 flat and 11754 port figures compared; the fill moves a port figure by at most
    339.8 ps (339.8 ps at 0.1/0.020); clock insertion by at most 46.8 ps and skew by at most 4.6 ps

So every step passed on this run's layouts, but not within the one run; a
whole run from commit fc3cbd1 is still to be made.

Release 1.2 against release 1.1 (runs r19 and r17), with fill unless marked:

=====================================  =============  =============
Figure                                 Release 1.1    Release 1.2
=====================================  =============  =============
flat setup / hold                      0.551 / 0.119  0.452 / 0.087
one-cycle paths into the tiles, setup  1.018          0.485
same, without fill                     1.62           1.085
flat insertion, slow                   1.751-2.131    2.272-2.555
flat skew, slow                        0.380          0.283
fill's largest port change (ps)        635            348
fill's largest insertion change (ps)   202            49
=====================================  =============  =============

Figures in ns unless marked; release 1.1's figure without fill is run r20's
measurement on release 1.1's layout. The fill still costs the one-cycle paths into the
tiles 0.60 ns of setup, on long top wires into the tiles' pins as the
extraction grounds the fill; they keep +0.485 ns. The change of release 1.3
costs the flat setup 0.300 ns (+0.152 ns).

The antenna margin is now smaller: the worst gate of the stricter deck with the
limits lowered to a quarter sits at a Metal3 ratio of 199.8 of 200 in the tile
(at 63.83, 392.16), where run r18 found 197.8. It passes, and no marker of the
full deck is found at either level.

Release 1.1 still builds: ``make layout-top`` on a clean checkout of commit
d2a8ece, run beside this one, exited 0 after 493 s.

The hand-off files of release 1.2 are in ``build/top/views/`` and those of
release 1.3 in ``build/top_eco/views/`` of this run.
