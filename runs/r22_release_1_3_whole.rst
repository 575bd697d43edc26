Run r22: release 1.3, one whole passing run
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
9aba0ab, with an empty build folder and the locked limits as they stood for
release 1.3, at ``THREADS`` 8. Since commit fc3cbd1 that commit changes only
documents and run records. All 41 steps passed in one run of 63 minutes, the
whole passing run that run r21 had left to be made.

::

  layout-tile pass 159 s; layout-top pass 416 s; layout-eco pass 676 s (eco-base: 4 files equal the released ones byte for byte)
  signoff-tile pass 253 s; signoff-top pass 1944 s; signoff-top-eco pass 2128 s
  check-*, fill-effect, eco-check-*, eco-masks, eco-fill-effect: pass
  antenna-*, antenna-margin-* (Ant.b worst 199.8 of 200, tile Metal3), density-*: pass
  signoff: 0 of 41 steps did not pass (real 62m58s, THREADS 8)

What it decided
---------------

- Release 1.3 is signed off by one run in which every step passes:
  SIGNOFF PASS for ``kdp_tile`` (29 passed), ``kdp_top`` (31) and
  ``kdp_top_eco`` (32).
- The ECO stage found release 1.2's four files equal to the committed digests,
  so the base rebuilt byte for byte.
- Every project check and deck passed with run r21's figures: flat setup
  +0.452 ns (+0.152 ns on release 1.3), the one-cycle paths +0.485 ns, total
  static drop 0.620%, and the fill moving a port figure by at most 348.2 ps.

Only the step lines above were kept from this run; its reports were not.
