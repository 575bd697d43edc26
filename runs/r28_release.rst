Run r28: release 2.0, one whole passing run from a clean checkout
=================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
b4ba02d, with an empty build folder and the locked limits beside it, at
``THREADS`` 8, in 65 minutes. The rebuilt layouts equalled the committed
digests byte for byte, and all 28 steps passed.

::

  layout-tile            pass     171 s
  layout-top             pass     478 s
  check-release          pass       2 s  PASS check-release: 4 files equal the released ones byte for byte
  signoff-tile           pass     320 s  SIGNOFF PASS kdp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-tile-150       pass     366 s  SIGNOFF PASS kdp_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-top            pass    2924 s  SIGNOFF PASS kdp_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff-top-150        pass    2751 s  SIGNOFF PASS kdp_top_150: 31 passed; not applicable: frozen, rebuilt, faults
  check-flat-timing      pass       6 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.2108 hold 0.3436 ns,
                                         fast_1p32V_m40C setup 1.6890 hold 0.1019 ns; one-cycle paths into 6 tiles setup 2.2341 hold 0.3986 ns
  check-flat-timing-shift pass      6 s  ... slow_1p08V_125C setup 3.4202 hold 0.3436 ns ...
  check-flat-timing-135  pass       6 s  ... slow_1p08V_125C setup 0.9518 hold 0.3436 ns ...
  check-clock-flat       pass       6 s  ... slow_1p08V_125C insertion 2.130 to 2.402 ns, skew 0.272 ns ...
  check-ir               pass       2 s  PASS ir_total: VDD 0.142 (kdp_tile_150) + 0.608 (kdp_top_150) = 0.751%;
                                         VSS 0.109 (kdp_tile_150) + 0.462 (kdp_top_150) = 0.571% against 3.0% per rail
  check-scan-*, check-reset-*, check-clock-*, check-tm2, check-sram-reset, check-models: pass
  fill-effect            pass      19 s  the fill moves a port figure by at most 298.9 ps
  antenna-tile, antenna-top: pass, 0 markers
  antenna-margin-tile    pass     258 s  Ant.b worst 194.8 of 200 in kdp_tile by Ant.b_Metal3
  antenna-margin-top     pass    1167 s  Ant.b worst 199.7 of 200 at (1900.67, 375.25) in kdp_top by Ant.b_Metal2
  density-tile, density-top: pass
  signoff: at most 26.2 GB of memory in use on the machine
  signoff: 0 of 28 steps did not pass

Every figure equals run r27's, which the ``record`` checks of the four runs
held within their 2%. Beside it, ``.ci/run`` ran on a clean clone of the
same commit and passed its 19 steps in 9 minutes 43 seconds.
