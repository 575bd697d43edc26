Run r18: the density window rows tried again, the antenna margin, and the models at three points
================================================================================================

All three parts ran on the layout of run r17 (commit a361ee1), whose filled GDS
files are byte-identical to those of the working build of commit 36b6869,
which changed no layout input.

The top's drc group tried again
-------------------------------

``signoff run signoff/kdp_top.toml --only drc -j 4`` was run again with the
sign-off command at version 1.6d, in a folder of its own, on the clean build of
run r17. The verdict is the same as in run r17::

  OPEN  drc          3 of 9 items passed, 1546 s
        fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio for any
             800.0 x 800.0 um2 chip area [%]: 25.00.' at (2400.00, 1200.00) ...
        fail rule/M1Fil.h ... rule/M5Fil.h: 7 each, at the same windows
  SIGNOFF PARTIAL kdp_top (not signed off): 0 passed; open: drc

The 42 window markers, their places and the ratios that the deck gives for
the part of each window inside the prBoundary are the same as in run r17 (the
two marker databases list the same windows and ratios). Each of the seven
windows crosses the notch's edges; the smallest part inside the L is 151,136
um2 of the 640,000 um2 window, 23.6%, so the deck's count over the whole window
stays under its 25% minimum at any density inside the L, and the windows can
pass only with shapes in the notch. The rows stay open with their 'tool:'
reasons, and the front, back, wells and extra rule sets pass.

Antenna margin
--------------

``make antenna-margin-tile`` (4 threads) and ``make antenna-margin-top`` (8
threads) ran the stricter antenna deck again with the limits of Ant.a to Ant.d
lowered to a quarter of the kit's (50, 5, 50 and 5), so that every gate shape
over that share is listed with its per-layer ratios::

  PASS antenna_margin_tile: Ant.a no gate shape at 50 or more of 200; Ant.b worst
       197.8 of 200 at (40.08, 27.68) in kdp_tile by Ant.b_Metal3, 382 gate shapes
       at 50 or more, 6 at 90% or more; Ant.c no gate shape at 5 or more of 20;
       Ant.d no gate shape at 5 or more of 20
  PASS antenna_margin_top: Ant.a no gate shape at 50 or more of 200; Ant.b worst
       198.3 of 200 at (1167.12, 1897.37) in kdp_top by Ant.b_Metal3, 1231 gate
       shapes at 50 or more, 29 at 90% or more; Ant.c no gate shape at 5 or more
       of 20; Ant.d no gate shape at 5 or more of 20

The highest gate shapes of the top:

.. list-table::
   :header-rows: 1

   * - Rule at the marker
     - Cell
     - x, y (um, in the cell)
     - Metal ratio
   * - Ant.b_Metal3
     - kdp_top
     - 1167.12, 1897.37
     - 198.3
   * - Ant.b_Metal3
     - kdp_top
     - 603.07, 1771.86
     - 197.9
   * - Ant.b_Metal3
     - kdp_tile
     - 40.08, 27.68
     - 197.8
   * - Ant.b_Metal4
     - kdp_top
     - 248.84, 165.31
     - 195.5
   * - Ant.b_Metal4
     - kdp_top
     - 1846.10, 365.70
     - 194.2
   * - Ant.b_Metal3
     - kdp_top
     - 2597.28, 122.74
     - 191.7

The tile's worst ratio equals the 197.8 that the probe by hand of run r09 read
on the layout of run r06. Every gate passes, with less than 1% to spare at the
worst. The markers carry no net name.

``make test-antenna-margin`` fails as it must on the generated antenna case::

  FAIL antenna_margin_case: 2 gate shapes at or over the limit, worst 516.5 by
       Ant.b_Metal2; ...
  antenna_margin_case: fails as it must

Timing models at three points
-----------------------------

``make check-models`` and ``make fill-effect`` of commit 1231434 ran on the
build of run r17 (``CHECK_TOP_SIGNOFF`` and ``CHECK_TILE_SIGNOFF`` set to that
build's sign-off folders). The model check now compares every port arc at three
pairs of input edge and output load::

  PASS check_models kdp_top: 11754 figures at 3 points of input edge and load,
       worst differences ... slow_1p08V_125C setup -0.0112, slow_1p08V_125C
       clock_to_output_max +0.0093, ... typ_1p20V_25C setup -0.0099 ... ns
  PASS fill_effect: 8 flat and 11754 port figures compared; the fill moves a
       port figure by at most 635.0 ps (617.4 ps at 0.1/0.020)

Two figures differ by more than 10 ps, both within 2% of their value: the slow
setup times of ``ctl_fb_enable`` at 0.4 ns and 80 fF, falling -0.8349 ns flat
against -0.8461 ns in the model and rising -0.8432 against -0.8543 ns. At 0.1
ns and 20 fF every figure is the same as in run r17 (worst 9.6 ps). The fill's
largest change of a port figure is the slow clock to output of
``scan_out[20]``: 611.9, 617.4 and 635.0 ps at the three points.

A probe at one more point, ``make check-models CHECK_MODEL_POINTS=1.0/0.200``
into a folder of its own, fails on one figure::

  FAIL check_models kdp_top: 1 of 3918 figures off by more than 0.010 ns or 2%
       (first typ_1p20V_25C ctl_fb_enable setup fall at 1.0/0.200: model -0.5160,
       flat -0.5057 ns)

The point lies outside what the check holds the models to; the miss is listed
in the README and the integration notes. A point written without its load
(``CHECK_MODEL_POINTS=0.1``) fails the check before any timing.
