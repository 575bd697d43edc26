Run r13: release 1.0
====================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run on a clean checkout
of commit 10b344f with an empty build folder and the locked limits beside it.
That commit holds ``runs/signoff.csv`` as run r12 recorded it, and nothing in
``signoff/pending``. The run rebuilt both levels and the top's hand-off views
(``make handoff`` is part of ``layout-top``), ran the sign-off command with
``--release`` on the tile and then on the top, and ran the project's checks and
the decks. Every step passed, SIGNOFF PASS at both levels with ``record``
passing, so the layouts and figures equal those of run r12.

::

  layout-tile            pass      36 s
  layout-top             pass      25 s
  signoff-tile           pass     212 s  SIGNOFF PASS kdp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-top            pass     953 s  SIGNOFF PASS kdp_top: 31 passed; not applicable: frozen, rebuilt, faults
  check-scan-tile        pass       3 s  PASS scan_shift kdp_tile: 3 chains of 407 408 408 flops shift six patterns; ...
  check-scan-top         pass       9 s  PASS scan_shift kdp_top: 21 chains of ... 312 311 312 flops shift six patterns; ...
  check-reset-rtl        pass       1 s  PASS reset_unknowns rtl: ...
  check-reset-netlist    pass       4 s  PASS reset_unknowns netlist: ...
  check-flat-timing      pass       3 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.6330 hold 0.3520 ns, ...
  check-clock-tile       pass       1 s  PASS clock_tree kdp_tile: ...
  check-clock-top        pass       2 s  PASS clock_tree kdp_top: ...
  check-clock-flat       pass       3 s  PASS clock_tree flat: ...
  check-ir               pass       1 s  PASS ir_total: VDD 0.107 (kdp_tile) + 0.471 (kdp_top) = 0.578%; ...
  check-tm2              pass       2 s  PASS tm2_spacing final.gds: ...
  check-sram-reset       pass       9 s  PASS sram_reset kdp_top: ...
  check-models           pass       3 s  PASS check_models kdp_top: 2612 figures, ...
  antenna-tile           pass     136 s  PASS antenna_tile: 0 markers in the deck's 31 antenna rules
  antenna-top            pass     407 s  PASS antenna_top: 0 markers in the deck's 31 antenna rules
  density-tile           pass      39 s  PASS density_tile: no density over a maximum; left to fill (minimum rules, ...
  density-top            pass     698 s  PASS density_top: no density over a maximum; left to fill (minimum rules, ...
  signoff: 0 of 20 steps did not pass

What a release changes against run r12:

- The tile's mutants count the design's own testbench alone, the top's, which
  catches 28 of 30 (93.3%, bar 85%). The tile's own testbench, which catches the
  other two, counts only in a normal run such as r12.
- The kit's extra DRC rules are left out for the tile, which has over 10,000
  cells. They ran and passed in run r12.
- ``record`` compares every main figure with ``runs/signoff.csv``; all 18
  passed at each level.

The hand-off files in ``build/top/views/`` of this run are ``kdp_top.gds``,
``kdp_top.lef``, ``kdp_top.v``, ``kdp_tile.v``, the Liberty models and SPEF
files at the slow, typical and fast corners, ``kdp_top_nominal.spef``,
``kdp_top.sdc`` and ``kdp_top.model.sdc``.
