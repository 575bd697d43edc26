Run r27: each tile group's reset register, recorded at both grades
==================================================================

Commit 298f2a0 gives each tile group a reset register of its own, placed with
its scan bypass between its two tiles (Keid-KDP floorplan, sections Tile
groups and Port budgets). Its layouts were judged with ``make signoff
SIGNOFF_FLAGS=--record`` at ``THREADS`` 8 on a working build. The tile's
inputs are the same as at commit 250c753, and its layout came from a clean
build of that commit, whose tile digests the release's digests keep. The
top's layout was built from the new RTL in the same build folder.

::

  layout-tile            pass       4 s
  layout-top             pass       5 s
  check-release          FAIL       2 s  FAIL check-release: 2 of 4 files are not the released ones: top/fill.def differs, top/fill.gds differs
  signoff-tile           pass     613 s  SIGNOFF PASS kdp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  signoff-tile-150       pass     569 s  SIGNOFF PASS kdp_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  signoff-top            pass    2898 s  SIGNOFF PASS kdp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff-top-150        pass    2856 s  SIGNOFF PASS kdp_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record
  check-flat-timing      pass       6 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.2108 hold 0.3436 ns,
                                         fast_1p32V_m40C setup 1.6890 hold 0.1019 ns; one-cycle paths into 6 tiles setup 2.2341 hold 0.3986 ns
  check-flat-timing-shift pass      6 s  ... slow_1p08V_125C setup 3.4202 ...
  check-flat-timing-135  pass       6 s  ... slow_1p08V_125C setup 0.9518 hold 0.3436 ns ...
  check-clock-flat       pass       6 s  ... slow_1p08V_125C insertion 2.130 to 2.402 ns, skew 0.272 ns ...
  check-ir               pass       2 s  PASS ir_total: VDD 0.142 (kdp_tile_150) + 0.608 (kdp_top_150) = 0.751%;
                                         VSS 0.109 (kdp_tile_150) + 0.462 (kdp_top_150) = 0.571% against 3.0% per rail
  check-models           pass       7 s  11754 figures; worst difference 5.9 ps (slow_1p08V_125C setup)
  fill-effect            pass      16 s  the fill moves a port figure by at most 298.9 ps
  antenna-margin-top     pass    1315 s  Ant.b worst 199.7 of 200 at (1900.67, 375.25) in kdp_top by Ant.b_Metal2
  check-* (the other 9), antenna-*, density-*: pass
  signoff: at most 27.5 GB of memory in use on the machine
  signoff: 1 of 28 steps did not pass

``check-release`` failed as it must, since the top's layout is new. ``make
release-digests`` then wrote the new digests of both levels, and the tile's
two files kept their digests. The commit that adds this record holds the recorded figures and
the digests.

What it decided
---------------

The reset paths into the tiles now start at each group's register: in flat
timing with the fill the worst has +4.426 ns (``u_tile5``), and the one-cycle
group into the tiles has +2.234 ns, where run r25 had +1.064 ns from the
top's one synchronizer. The top's part of the tile's ``rst_n`` budget is
1.28 ns of 2.80 ns.

The top came out larger: 7,841 placed cells and 140,885 um2 of cell area,
against 7,134 and 122,849 um2 in run r25. In run r25 the clock stage's setup
repair had one failing endpoint and then resized the whole design for slack
and area (829 buffers removed and 220 inserted, 1,719 cells sized down). Here
the clock stage had no setup failure, so that pass did not run; hold repair
inserted 640 buffers over the clock, route and final stages, against 594 in
run r25.
The power at the workload rose from 160.6 to 162.6 mW at 150 MHz and the
total static drop from 0.689% to 0.751%, both within their limits. The
strictest antenna gate is now 199.7 of 200, on Metal2 near ``u_tile0``'s
group registers, against 198.4 in run r25.

Three forms of the group reset were tried, each up to the sign-off's
gate-level simulation (``gatesim``, Verilator 5.046 with the tiles as RTL):

- a reset synchronizer for each group (commit 6080e93, run r25): the
  ``reset`` and ``segment_reset`` runs failed from every start state;
- a register for each group whose scan bypass took the ``rst_n`` port, with
  and without the top's clear on the register: the same two runs failed at
  the same cycle. A trace of the synthesized netlist showed the top
  synchronizer's bypass output at 0 while its select, ``rst_n`` and its
  synchronizer stage were 1, at the edge where ``scan_mode`` first rises;
- a register for each group whose bypass takes the synchronizer's output,
  which equals ``rst_n`` in scan mode: both netlists pass.

The RTL passed the bench in every form. Why the simulator computes the bypass
wrongly in the first two forms was not traced inside it.

The sign-off command's extraction was tried again for the fill (version
1.6d): its extraction of the tile read 124,572 wires from ``fill.def``, which
holds 81,205 fill shapes, the same count as the project's extraction without
the fill, where the project's extraction with the fill reads 205,777. It
still leaves the fill out.

Before this run, a clean ``make signoff SIGNOFF_FLAGS=--release`` of commit
250c753 passed its layouts, ``check-release``, both tiles' sign-off runs and
the tile's decks, and was stopped during the top's runs to free the machine
for this change; it left no verdict on the top.
