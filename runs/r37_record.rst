Run r37: release 2.2 recorded at both grades
============================================

The candidate for release 2.2 carries the carry-save sums in the tile, the
clock drivers sized for the 150 ps slew limit at both levels, and the top's
planned long wires, hold margins and named tree cells. Its layouts were judged
with ``make signoff SIGNOFF_FLAGS=--record`` at ``THREADS`` 8, in 55 minutes,
with at most 29.9 GB of memory in use on the machine. The sign-off command gave
SIGNOFF PASS on all four configurations, the power goals of the 150 MHz grade
among their items, and every step passed.

::

  signoff-tile           pass     410 s  SIGNOFF PASS kdp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  signoff-tile-150       pass     414 s  SIGNOFF PASS kdp_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  signoff-top            pass    2370 s  SIGNOFF PASS kdp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff-top-150        pass    2305 s  SIGNOFF PASS kdp_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record
  check-flat-timing      pass       5 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.2870 hold 0.2351 ns,
                                         fast_1p32V_m40C setup 1.8316 hold 0.0528 ns; one-cycle paths into 6 tiles setup 2.4950 hold 0.3464 ns
  check-flat-timing-135  pass       5 s  ... slow_1p08V_125C setup 1.0280 ...
  check-flat-timing-shift pass      5 s  ... slow_1p08V_125C setup 2.0564 ...
  check-clock-tile       pass       4 s  ... slow_1p08V_125C insertion 1.097 to 1.220 ns, skew 0.123 ns, slew 0.107 ns;
                                         fast_1p32V_m40C insertion 0.452 to 0.492 ns, skew 0.040 ns, slew 0.046 ns
  check-clock-flat       pass      22 s  ... slow_1p08V_125C insertion 1.615 to 1.960 ns, skew 0.346 ns, slew 0.117 ns ...
  check-ir               pass       2 s  PASS ir_total: VDD 0.108 (kdp_tile_150) + 0.419 (kdp_top_150) = 0.527%;
                                         VSS 0.076 (kdp_tile_150) + 0.357 (kdp_top_150) = 0.434% against 3.0% per rail
  fill-effect            pass      33 s  the fill moves a port figure by at most 383.6 ps
  antenna-margin-top     pass     886 s  Ant.b worst 198.0 of 200 at (937.22, 777.38) in kdp_top by Ant.b_Metal4
  power-stream           pass     156 s  both levels within 0.09% of sign-off at the workload
  power-own              pass       5 s  PASS power_own: 6 tiles within 16.800 mW at their own activity
                                         (heaviest u_tile1 at 15.223 mW), the block 132.150 mW within 144.000 mW
  check-* (the other 9), antenna-tile, antenna-top, antenna-margin-tile, density-*, power-split: pass
  signoff: 0 of 30 steps did not pass

``make release-digests`` then wrote ``runs/release_2.2.sha256``, and ``make
doc-images`` the layout pictures. The layouts had been built by ``make
layout-tile layout-top`` at ``THREADS`` 8 on the same commit's flow just
before, so the run's layout steps found them current.

.. list-table::
   :header-rows: 1

   * - Figure, 150 MHz
     - Release 2.1 (run r31)
     - Release 2.2
   * - tile power at ``u_tile0``'s activity
     - 17.586 mW
     - 14.158 mW
   * - heaviest tile at its own activity (``u_tile1``)
     - 18.652 mW
     - 15.223 mW
   * - block, sign-off figure
     - 149.445 mW
     - 127.985 mW
   * - block, each tile at its own activity
     - 153.795 mW
     - 132.150 mW
   * - top's own cells and SRAMs
     - 43.926 mW
     - 43.037 mW
   * - tile setup and hold slack
     - +0.457, +0.052 ns
     - +0.345, +0.048 ns
   * - top setup and hold slack
     - +0.444, +0.124 ns
     - +0.649, +0.035 ns
   * - tile insertion delay, slow and fast
     - 1.186 to 1.248, 0.478 to 0.521 ns
     - 1.097 to 1.220, 0.452 to 0.492 ns

The whole run before it, on the same tile and release 2.1's top flow, had
passed every step but the top's clock checks (six pins of the top's own tree
at up to 160 ps), the record and the pending rows whose items now passed; the
top's clock sizing and the emptied pending list followed.
