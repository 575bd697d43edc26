Run r25: release 2.0 recorded at both grades
============================================

The layouts of commit 875a878 (the tiles cleared from the top's one reset
synchronizer again) were judged with ``--record`` by ``make signoff-top
signoff-top-150`` at 5 threads each, then ``make signoff-tile
signoff-tile-150`` at 7 threads each, then ``make checks``, ``make fill-effect``
and the top's three decks, all on the working build at ``THREADS`` 8. Commit
822ed08 holds the recorded figures and the layout digests.

::

  SIGNOFF PASS kdp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS kdp_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF FAIL kdp_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
  SIGNOFF FAIL kdp_top_150 (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
    fail kdp_tile: build/signoff/kdp_tile_150/report.json says PASS, but changed since: rtl/kdp_collector.v, rtl/kdp_top.v
  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.2108 hold 0.3055 ns, fast_1p32V_m40C setup 1.6964 hold 0.0910 ns;
    one-cycle paths into 6 tiles setup 1.0635 hold 0.4186 ns
  PASS flat_timing_135 kdp_top: slow_1p08V_125C setup 0.9038 hold 0.3055 ns, ...
  PASS ir_total: VDD 0.142 (kdp_tile_150) + 0.546 (kdp_top_150) = 0.689%; VSS 0.109 (kdp_tile_150) + 0.455 (kdp_top_150) = 0.564%
  PASS fill_effect: 8 flat and 11754 port figures compared; the fill moves a port figure by at most 378.7 ps
  checks: 0 of 14 failed; antenna-top, antenna-margin-top (Ant.b worst 198.4 of 200), density-top: pass

The top's ``levels`` item failed only because the tiles' runs were older than
the RTL change of commit 875a878, which their design file reads for the bench;
the tiles' runs that followed pass on the same tile layout. Every other item of
both tops passed, ``gatesim`` among them.

What it decided
---------------

An earlier pass of the same recording, on the RTL with a reset synchronizer
for each tile group (commit 6080e93), failed the top's ``gatesim`` check in the
``reset`` and ``segment_reset`` runs from every start state::

  fail synth/test=reset: fails from seed1, seed2, seed3, ones: BENCH FAIL reset cycle 3541: 12 cycles differ
    from the model, after: MISMATCH cycle 3530 dac_valid expected 1 got 0

A trace of that run showed the tiles' reset pins falling at the edge where
``scan_mode`` changed while the synchronizers were mid-way through a reset,
although ``rst_n`` was high, so the tiles cleared. The same netlist passed the
run in the four-state simulator, and a copy of it with the three groups' reset
pins joined to the top's synchronizer passed in the gate-level simulation. The
groups' synchronizers were taken out (commit 875a878); the copies of
``hold_q`` and the tap registers stay. The one-cycle paths into the tiles now
have +1.064 ns of flat setup at 6.666 ns (+0.073 ns in run r23), limited by the
reset's path from the one synchronizer, and the fill costs them 33 ps, against
0.60 ns at release 1.2.

The release run from a clean checkout follows, on commit 822ed08.
