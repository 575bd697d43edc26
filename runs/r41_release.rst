Run r41: release 2.3 from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release`` ran at ``THREADS`` 8 on a clean
checkout of commit 376598d, with an empty build folder and the locked limits
beside it, in 76 minutes, with at most 26.9 GB of memory in use on the machine
and ``.ci/run`` on another clean clone of the same commit beside it for its
first 25 minutes. Every one of its 31 steps passed. The rebuilt layouts
equalled the digests of ``runs/release_2.3.sha256`` byte for byte, and the
sign-off command gave SIGNOFF PASS at the release bars on all four
configurations, with the power goals of the 150 MHz grade among their items.

::

  layout-tile            pass     128 s
  layout-top             pass     534 s
  check-release          pass       2 s  PASS check-release: 4 files equal the released ones byte for byte
  signoff-tile           pass     392 s  SIGNOFF PASS kdp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-tile-150       pass     382 s  SIGNOFF PASS kdp_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-top            pass    3102 s  SIGNOFF PASS kdp_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff-top-150        pass    3115 s  SIGNOFF PASS kdp_top_150: 31 passed; not applicable: frozen, rebuilt, faults
  check-flat-timing      pass      10 s  ... reset assertion into 7 SRAMs setup 0.3615 hold 0.8564 ns
  check-flat-timing-135  pass      10 s  ... reset assertion into 7 SRAMs setup 1.1025 hold 0.8564 ns
  check-flat-timing-shift pass     18 s  ... reset assertion into 7 SRAMs setup 5.1082 hold 1.0777 ns
  check-models           pass       8 s  PASS check_models kdp_top: 11754 figures at 3 points of input edge and load ...
  antenna-margin-top     pass    1198 s  Ant.b worst 198.7 of 200 at (684.15, 341.50) in kdp_top by Ant.b_Metal4
  power-own              pass       7 s  PASS power_own: 6 tiles within 16.800 mW at their own activity
                                         (heaviest u_tile1 at 15.223 mW), the block 132.186 mW within 144.000 mW
  check-* (the other 10), fill-effect, antenna-tile, antenna-top, antenna-margin-tile, density-*,
  power-split, power-stream: pass
  signoff: 0 of 31 steps did not pass

Every figure equals run r40's, and the timing models' those of its rerun of the
views, since the layouts are the same bytes. At a release the mutants count the
design file's runs alone, 96.7% at both levels against 85%, with the same
survivors as in run r38. ``.ci/run`` on the clean clone passed all 28 steps in
25 minutes.
