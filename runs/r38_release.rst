Run r38: release 2.2 from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release`` ran at ``THREADS`` 8 on a clean
checkout of commit 6f4c07c, with an empty build folder and the locked limits
beside it, in 54 minutes, with at most 27.0 GB of memory in use on the machine.
Every one of its 31 steps passed. The rebuilt layouts equalled the digests of
``runs/release_2.2.sha256`` byte for byte, and the sign-off command gave SIGNOFF
PASS at the release bars on all four configurations, with the power goals of
the 150 MHz grade among their items.

::

  layout-tile            pass      98 s
  layout-top             pass     306 s
  check-release          pass       2 s  PASS check-release: 4 files equal the released ones byte for byte
  signoff-tile           pass     243 s  SIGNOFF PASS kdp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-tile-150       pass     234 s  SIGNOFF PASS kdp_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-top            pass    2134 s  SIGNOFF PASS kdp_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff-top-150        pass    2200 s  SIGNOFF PASS kdp_top_150: 31 passed; not applicable: frozen, rebuilt, faults
  fill-effect            pass      38 s  the fill moves a port figure by at most 383.6 ps
  antenna-margin-top     pass     783 s  Ant.b worst 198.0 of 200 at (937.22, 777.38) in kdp_top by Ant.b_Metal4
  power-split            pass      15 s  PASS power_split kdp_top_150: 127.985 mW over 11 parts
  power-stream           pass     226 s  both levels within 0.09% of sign-off at the workload
  power-own              pass       7 s  PASS power_own: 6 tiles within 16.800 mW at their own activity
                                         (heaviest u_tile1 at 15.223 mW), the block 132.150 mW within 144.000 mW
  check-* (the other 15), antenna-tile, antenna-top, antenna-margin-tile, density-*: pass
  signoff: 0 of 31 steps did not pass

Every figure equals run r37's, since the layouts are the same bytes. At a
release the mutants count the design file's runs alone, 96.7% at both levels,
against 85%. The top's survivor is ``two[digit] & double`` stuck at 0 in
``u_tile4.u_fir.g_phase[2].u_product_sum.g_product[0].u_booth``, which the
top's digit bench catches in a normal run (run r37: 30 of 30), and the tile's
is ``~hold & coef_load`` stuck at 1 in ``u_coef.g_shadow[1].u_gate``, which the
tile's own testbench catches. ``.ci/run`` on a clean clone of the same commit, beside this run,
passed all 28 steps in 17 minutes.
