Run r26: release 2.0 from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
822ed08, with an empty build folder and the locked limits beside it, at
``THREADS`` 8, in 72 minutes. The rebuilt layouts equalled the committed
digests byte for byte. 27 of its 28 steps passed.

::

  layout-tile            pass     173 s
  layout-top             pass     453 s
  check-release          pass       3 s  PASS check-release: 4 files equal the released ones byte for byte
  signoff-tile           pass     358 s  SIGNOFF PASS kdp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-tile-150       pass     369 s  SIGNOFF PASS kdp_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-top            FAIL    2944 s  SIGNOFF FAIL kdp_top (not signed off): 30 passed; failed: record; ...
  signoff-top-150        pass    3240 s  SIGNOFF PASS kdp_top_150: 31 passed; not applicable: frozen, rebuilt, faults
  check-* (14 steps), fill-effect, antenna-*, antenna-margin-*, density-*: pass
  signoff: at most 34.0 GB of memory in use on the machine
  signoff: 1 of 28 steps did not pass

``kdp_top`` failed its ``record`` check alone::

  fail power_mw: 155.94, recorded as 144.57 (within 2.89)

Both grades' tile runs judge the same tile GDS, and ``kdp_top`` named no tile
run, so it took the tile's power from the 150 MHz run, where the recorded
figure had the 135 MHz one: the difference is six times the 1.89 mW between
the two tile runs. Commit 7086cd2 names the 135 MHz tile run
in ``signoff/kdp_top.toml``.

A rerun of the top's two sign-off runs on commit 7086cd2 was started and was
cut off when the machine shut down; it left no result. The whole run is
repeated as run r27.
