Run r40: release 2.3 recorded at both grades
============================================

Release 2.3 is release 2.2 with the top laid out again by the flow of commit
45ae0f2: every stage of the top's flow times through the clear arcs, and the
reset tree is built of ``sg13g2_buf_8`` and kept whole against the repairs
(run r39). The RTL, the constraints, the tile's flow and the tile's layout are
unchanged; the tile's DEF and GDS equal release 2.2's byte for byte.

The run was ``make signoff SIGNOFF_FLAGS=--record`` at ``THREADS`` 8 on commit
96471c3 in an empty build folder, in 70 minutes with ``make ci`` on a clean
clone running beside it, and at most 26.0 GB of memory in use on the machine.
The sign-off command gave SIGNOFF PASS on all four configurations. 29 of 30
steps passed.

::

  signoff-tile           pass     560 s  SIGNOFF PASS kdp_tile: 28 passed; ...
  signoff-tile-150       pass     486 s  SIGNOFF PASS kdp_tile_150: 28 passed; ...
  signoff-top            pass    2685 s  SIGNOFF PASS kdp_top: 30 passed; ...
  signoff-top-150        pass    2676 s  SIGNOFF PASS kdp_top_150: 30 passed; ...
  check-flat-timing      pass      10 s  ... one-cycle paths into 6 tiles setup 2.7874 hold 0.3409 ns;
                                         reset assertion into 7 SRAMs setup 0.3615 hold 0.8564 ns
  check-flat-timing-135  pass       9 s  ... reset assertion into 7 SRAMs setup 1.1025 hold 0.8564 ns
  check-flat-timing-shift pass     19 s  ... reset assertion into 7 SRAMs setup 5.1082 hold 1.0777 ns
  check-models           FAIL       8 s  FAIL check_models kdp_top: 2196 of 11754 figures off by more
                                         than 0.010 ns or 2% (first fast_1p32V_m40C dac_valid
                                         clock_to_output_max fall at 0.03/0.005: model 1.9207, flat 1.0931 ns)
  check-clock-flat       pass      32 s  ... slow_1p08V_125C insertion 1.819 to 2.054 ns, skew 0.235 ns ...
  check-ir               pass       2 s  PASS ir_total: VDD 0.108 (kdp_tile_150) + 0.425 (kdp_top_150) = 0.533%;
                                         VSS 0.076 (kdp_tile_150) + 0.359 (kdp_top_150) = 0.435% ...
  antenna-margin-top     pass    1084 s  Ant.b worst 198.7 of 200 at (684.15, 341.50) in kdp_top by Ant.b_Metal4
  power-own              pass       6 s  PASS power_own: 6 tiles within 16.800 mW at their own activity
                                         (heaviest u_tile1 at 15.223 mW), the block 132.186 mW within 144.000 mW
  check-* (the other 8), fill-effect, antenna-tile, antenna-top, antenna-margin-tile, density-*,
  power-split, power-stream: pass
  signoff: 1 of 30 steps did not pass

The timing models failed. The views stage sources the top's flow settings, so
it timed through the clear arcs too, and the models' clock-to-output carried
the reset's assertion from the synchronizer through the collector's clears:
1.921 ns for ``dac_valid`` at the fast corner where flat timing, without the
arcs, gives 1.093 ns, and up to 2.417 ns more at the slow corner. The models
are meant to hold the arcs that the chip's timing and sign-off time, so commit
9a304f5 turns the arcs off at the views stage. ``make layout-top`` then wrote
the views again (the layout stages found their inputs unchanged), and
``make check-models`` passed:

::

  PASS check_models kdp_top: 11754 figures at 3 points of input edge and load, worst differences
       ... slow_1p08V_125C setup -0.0109 ... slow_1p08V_125C clock_to_output_max +0.0035 ...

``make release-digests`` then wrote ``runs/release_2.3.sha256``, and ``make
doc-images`` the layout picture. Run r41 builds the release from a clean
checkout.

The sign-off command's extraction was tried again for the fill. With 1.6d,
``kdp_tile_150`` gave the same setup and hold slack (+0.34458, +0.048469 ns)
with the tile's DEF as built and with its 80,298 fill shapes taken out, so its
timing and power still leave the fill out.

.. list-table::
   :header-rows: 1

   * - Figure, 150 MHz unless named
     - Release 2.2 (run r37)
     - Release 2.3
   * - reset assertion into the SRAMs, setup / hold (flat)
     - -2.760 / +0.758 ns
     - +0.362 / +0.856 ns
   * - the same at 135 MHz, and in the shift mode
     - -2.019 ns; +0.859 / +1.313 ns
     - +1.103 ns; +5.108 / +1.078 ns
   * - top setup and hold slack (sign-off)
     - +0.649, +0.035 ns
     - +0.541, +0.059 ns
   * - top setup at 135 MHz, and in the shift mode
     - +1.275, +4.113 ns
     - +1.282, +7.349 ns
   * - flat setup and hold, one-cycle paths into the tiles
     - +0.287 / +0.053, +2.495 / +0.346 ns
     - +0.287 / +0.069, +2.787 / +0.341 ns
   * - flat clock insertion and skew, slow
     - 1.615 to 1.960 ns, 346 ps
     - 1.819 to 2.054 ns, 235 ps
   * - top cell area, placed cells
     - 119,669 um2, 6,756
     - 125,397 um2, 6,762
   * - top hold buffers
     - 327
     - 210
   * - block power, sign-off / each tile at its own activity
     - 127.985 / 132.150 mW
     - 128.020 / 132.186 mW
   * - top's own cells and SRAMs
     - 43.037 mW
     - 43.188 mW
   * - static drop, both levels
     - 0.527% / 0.434%
     - 0.533% / 0.435%
   * - worst antenna ratio in the top, stricter deck
     - 198.0 of 200
     - 198.7 of 200
   * - timing models against flat timing
     - 7.2 ps
     - 10.9 ps
