Run r19: release 1.1
====================

``make signoff SIGNOFF_FLAGS=--release`` was run on a clean checkout of commit
d2a8ece with an empty build folder, an empty ``HOME``, the locked limits beside
it and ``THREADS`` at its default of 8. That commit holds ``runs/signoff.csv``
as run r17 recorded it, from the same layout. The run rebuilt both levels with
their fill and hand-off views, ran the sign-off command at the release bars on
the tile and then on the top, and ran the project's checks, the fill
comparison and the decks. It took 5,718 s.

::

  layout-tile            pass     123 s
  layout-top             pass     380 s
  signoff-tile           pass     265 s  SIGNOFF PASS kdp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff-top            FAIL    1904 s  SIGNOFF FAIL kdp_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
  check-scan-tile        pass       4 s  PASS scan_shift kdp_tile: 3 chains of 407 408 408 flops shift six patterns; ...
  check-scan-top         pass      13 s  PASS scan_shift kdp_top: 21 chains ... shift six patterns; ...
  check-reset-rtl        pass       1 s  PASS reset_unknowns rtl: ...
  check-reset-netlist    pass       6 s  PASS reset_unknowns netlist: ...
  check-flat-timing      pass       4 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.5505 hold 0.3560 ns,
                                         fast_1p32V_m40C setup 2.6003 hold 0.1189 ns; one-cycle paths into 6 tiles
                                         setup 1.0176 hold 0.3918 ns
  check-flat-timing-shift pass      4 s  PASS flat_timing_shift kdp_top: slow_1p08V_125C setup 2.1725 hold 0.3560 ns, ...
  check-clock-tile       pass       2 s  PASS clock_tree kdp_tile: ... skew 0.092 ns; ...
  check-clock-top        pass       2 s  PASS clock_tree kdp_top: ... skew 0.348 ns; ...
  check-clock-flat       pass       4 s  PASS clock_tree flat: ... insertion 1.751 to 2.131 ns, skew 0.380 ns; ...
  check-ir               pass       2 s  PASS ir_total: VDD 0.117 (kdp_tile) + 0.460 (kdp_top) = 0.577%; ...
  check-tm2              pass       3 s  PASS tm2_spacing fill.gds: 96 TopMetal2 shapes, 0 with parts wider than 5.0 um; ...
  check-sram-reset       pass      10 s  PASS sram_reset kdp_top: ...
  check-models           pass       6 s  PASS check_models kdp_top: 11754 figures at 3 points of input edge and load, ...
  fill-effect            pass       8 s  PASS fill_effect: 8 flat and 11754 port figures compared; the fill moves a port
                                         figure by at most 635.0 ps (617.4 ps at 0.1/0.020)
  antenna-tile           pass     159 s  PASS antenna_tile: 0 markers in the deck's 31 antenna rules
  antenna-top            pass     831 s  PASS antenna_top: 0 markers in the deck's 31 antenna rules
  antenna-margin-tile    pass     180 s  PASS antenna_margin_tile: ... Ant.b worst 197.8 of 200 ...
  antenna-margin-top     pass     900 s  PASS antenna_margin_top: ... Ant.b worst 198.3 of 200 ...
  density-tile           pass      53 s  PASS density_tile: every density rule met, minimum and maximum, over the prBoundary
  density-top            pass     853 s  PASS density_top: every density rule met, minimum and maximum, over the prBoundary
  signoff: 1 of 24 steps did not pass

The top failed in the drc group alone, on the six rows that
``signoff/pending`` lists with 'tool:' reasons (AFil.g2 and M1Fil.h to
M5Fil.h, seven windows each). At the release bars a pending row still fails.
The deck counts each window that crosses the notch's edges by its whole area;
the smallest has 151,136 of its 640,000 um2 inside the L (23.6%), so it can't
reach the 25% minimum without shapes in the notch. Every other check of the
command passed at both levels, ``record`` among them (17 figures of the tile
and 18 of the top, all equal to ``runs/signoff.csv``).

The DEF, GDS, fill and timing views of both levels are byte-identical to those
of run r17 (SHA-256 of ``tile/fill.def``, ``tile/fill.gds``, ``top/final.def``,
``top/fill.def``, ``top/fill.gds`` and two Liberty views compared), so the
figures of run r17 stand for release 1.1.

Release 1.0 stays buildable: ``make layout-top`` on a clean checkout of commit
10b344f, run beside this one, built both levels and the hand-off views and
exited 0 after 72 s. Its layout was not compared with that of run r13. (An
earlier version of this record said that its flow chose 4 threads; its logs
show the layout stages at 8 threads.)

The hand-off files in ``build/top/views/`` of this run are ``kdp_top.gds``,
``kdp_top.lef``, ``kdp_top.v``, ``kdp_tile.v``, the Liberty models and SPEF
files at the slow, typical and fast corners, ``kdp_top_nominal.spef``,
``kdp_top.sdc`` and ``kdp_top.model.sdc``.
