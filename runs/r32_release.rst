Run r32: release 2.1, one whole passing run from a clean checkout
=================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
9d72e66, with an empty build folder and the locked limits beside it, at
``THREADS`` 8, in 76 minutes, with at most 27.7 GB of memory in use on the
machine. The rebuilt layouts equalled the committed digests byte for byte, and
all 30 steps passed.

::

  layout-tile            pass     152 s
  layout-top             pass     426 s
  check-release          pass       3 s  PASS check-release: 4 files equal the released ones byte for byte
  signoff-tile           pass     429 s  SIGNOFF PASS kdp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-tile-150       pass     440 s  SIGNOFF PASS kdp_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-top            pass    3152 s  SIGNOFF PASS kdp_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff-top-150        pass    3102 s  SIGNOFF PASS kdp_top_150: 31 passed; not applicable: frozen, rebuilt, faults
  check-flat-timing      pass       7 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.4022 hold 0.2771 ns,
                                         fast_1p32V_m40C setup 1.7002 hold 0.0629 ns; one-cycle paths into 6 tiles setup 1.9446 hold 0.3723 ns
  check-flat-timing-shift pass      6 s  ... slow_1p08V_125C setup 2.5870 ...
  check-flat-timing-135  pass       6 s  ... slow_1p08V_125C setup 1.1432 hold 0.2771 ns ...
  check-clock-flat       pass      21 s  ... slow_1p08V_125C insertion 1.884 to 2.172 ns, skew 0.288 ns, slew 0.097 ns ...
  check-ir               pass       3 s  PASS ir_total: VDD 0.114 (kdp_tile_150) + 0.508 (kdp_top_150) = 0.621%; VSS ... = 0.516%
  fill-effect            pass      37 s  the fill moves a port figure by at most 433.5 ps
  antenna-margin-tile    pass     322 s  Ant.b worst 178.3 of 200 in kdp_tile by Ant.b_Metal3
  antenna-margin-top     pass    1313 s  Ant.b worst 196.3 of 200 at (1373.40, 1509.26) in kdp_top by Ant.b_Metal3
  power-split            pass      17 s  PASS power_split kdp_top_150: 149.445 mW over 11 parts
  power-stream           pass     306 s  both levels within 0.11% of sign-off at the workload
  check-scan-*, check-reset-*, check-clock-tile, check-clock-top, check-tm2, check-sram-reset,
  check-models, antenna-tile, antenna-top, density-*: pass
  signoff: 0 of 30 steps did not pass

Every figure equals run r31's, and the ``record`` item of each configuration
passed against ``runs/signoff.csv``. The power goals passed at 17.586 mW a
tile and 149.445 mW for the block at 150 MHz.

CI (``.ci/run``) on a clean clone of commit 9d72e66, beside this run, passed
21 of its 22 steps in 21 minutes. ``sim-broken-segment`` failed because the
patch of the segment enable's ``loose_decode`` variant applied to the changed
receiver only with an offset, which the step refuses. Commit 7551ad2 rebases
the patch and changes nothing else; the step then passed.
