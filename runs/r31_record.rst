Run r31: release 2.1 recorded at both grades
============================================

Commit fc63a3c carries the four power levers of run r30. Its layouts were
judged with ``make signoff SIGNOFF_FLAGS=--record`` at ``THREADS`` 8 on the
working build of run r30, in 70 minutes, with at most 25.8 GB of memory in use
on the machine. The sign-off command gave SIGNOFF PASS on all four
configurations, the power goals of the 150 MHz grade among their items.

::

  check-release          FAIL       3 s  FAIL check-release: 4 of 4 files are not the released ones
  signoff-tile           pass     512 s  SIGNOFF PASS kdp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  signoff-tile-150       pass     524 s  SIGNOFF PASS kdp_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  signoff-top            pass    3235 s  SIGNOFF PASS kdp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff-top-150        pass    3208 s  SIGNOFF PASS kdp_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record
  check-flat-timing      pass       6 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.4022 hold 0.2771 ns,
                                         fast_1p32V_m40C setup 1.7002 hold 0.0629 ns; one-cycle paths into 6 tiles setup 1.9446 hold 0.3723 ns
  check-flat-timing-shift pass      6 s  ... slow_1p08V_125C setup 2.5870 ...
  check-flat-timing-135  pass       7 s  ... slow_1p08V_125C setup 1.1432 hold 0.2771 ns ...
  check-clock-tile       pass       3 s  ... slow_1p08V_125C insertion 1.186 to 1.248 ns, skew 0.062 ns, slew 0.097 ns;
                                         fast_1p32V_m40C insertion 0.478 to 0.521 ns, skew 0.043 ns, slew 0.040 ns
  check-clock-flat       pass      20 s  ... slow_1p08V_125C insertion 1.884 to 2.172 ns, skew 0.288 ns, slew 0.097 ns ...
  check-ir               pass       2 s  PASS ir_total: VDD 0.114 (kdp_tile_150) + 0.508 (kdp_top_150) = 0.621%;
                                         VSS 0.085 (kdp_tile_150) + 0.431 (kdp_top_150) = 0.516% against 3.0% per rail
  check-models           pass       8 s  11754 figures; worst difference 5.5 ps (slow_1p08V_125C setup)
  fill-effect            FAIL      36 s  FAIL fill_effect: no register figures in build/checks/clock_flat.rpt
  antenna-margin-tile    pass     256 s  Ant.b worst 178.3 of 200 in kdp_tile by Ant.b_Metal3
  antenna-margin-top     pass    1249 s  Ant.b worst 196.3 of 200 at (1373.40, 1509.26) in kdp_top by Ant.b_Metal3
  power-split            pass      16 s  PASS power_split kdp_top_150: 149.445 mW over 11 parts
  power-stream           pass     327 s  both levels within 0.11% of sign-off at the workload
  check-* (the other 7), antenna-tile, antenna-top, density-*: pass
  signoff: 2 of 30 steps did not pass

``check-release`` failed as it must, since both layouts are new, and ``make
release-digests`` then wrote ``runs/release_2.1.sha256``. ``fill-effect``
failed because the clock checks' report had gained a slew column that its
reader did not take. Its reader was mended, and ``make fill-effect`` on the
same build then passed: the fill moves a port figure by at most 433.5 ps and
the flat clock insertion by at most 77.2 ps.

Power
-----

Both tables are ``make power-split`` and ``make power-stream`` on this run's
reports, against run r29 on release 2.0's. Figures in mW, typical corner.

.. list-table:: ``kdp_tile_150`` by part, at the workload
   :header-rows: 1

   * - Part
     - Release 2.0
     - Release 2.1
   * - flip-flops
     - 9.494
     - 9.480
   * - clock tree
     - 3.150
     - 2.332
   * - clock gates
     - 0.076
     - 0.076
   * - repair and hold buffers
     - 0.795
     - 0.626
   * - port buffers
     - 0.264
     - 0.202
   * - other logic
     - 5.151
     - 4.870
   * - total
     - 18.931
     - 17.586

.. list-table:: ``kdp_top_150``'s own cells and SRAMs, at the workload
   :header-rows: 1

   * - Part
     - Release 2.0
     - Release 2.1
   * - SRAMs
     - 28.546
     - 27.559
   * - flip-flops
     - 9.254
     - 8.968
   * - repair buffers
     - 5.703
     - 2.462
   * - clock tree, with the SRAM clock buffers and pads
     - 3.949
     - 3.618
   * - hold buffers
     - 0.594
     - 0.409
   * - port buffers, clock gates, other logic, fill
     - 0.921
     - 0.910
   * - own total
     - 48.968
     - 43.926
   * - block, six tiles at the tile run
     - 162.551
     - 149.445

.. list-table:: Workload and steady streaming (edges 3,001 to 6,000, no held cycle)
   :header-rows: 1

   * - Run
     - Workload, 2.0
     - Workload, 2.1
     - Streaming, 2.0
     - Streaming, 2.1
   * - ``kdp_tile_150``
     - 18.931
     - 17.586
     - 22.688
     - 21.119
   * - ``kdp_top_150``
     - 162.551
     - 149.445
     - 192.599
     - 177.524
   * - ``kdp_tile``
     - 17.037
     - 15.827
     - 20.419
     - 19.006
   * - ``kdp_top``
     - 146.305
     - 134.510
     - 173.347
     - 159.780

The saving holds in streaming: 1.57 mW a tile and 15.1 mW for the block at
150 MHz, against 1.35 and 13.1 mW at the workload.

What it decided
---------------

Release 2.1 meets both power goals on the sign-off command's figure: 17.586 of
17.6 mW a tile and 149.445 of 152 mW for the block. The tile's margin is
14 uW. The top's own part is 43.93 mW, 2.47 mW under its share.

The sign-off figure counts all six tiles at ``u_tile0``'s activity. Timed each
at its own activity, the tiles draw 17.59 to 18.65 mW and the block
153.80 mW at the workload at 150 MHz (``make power-stream``), over the goal's
152 mW. Release 2.0 gave 166.57 mW counted the same way (run r29).

The top's cell area is 122,704 um2 and its placed cells 7,234, against
140,885 um2 and 7,841 in release 2.0. The tile's insertion delay at the slow
corner fell from 1.50 to 1.60 ns to 1.19 to 1.25 ns (``check-clock-tile``,
with the fill), and the top's registers now sit at 1.88 to 2.17 ns. Flat setup with the fill is +0.402 ns at
150 MHz (+0.211 ns in release 2.0) and flat hold +0.063 ns at the fast corner
(+0.102 ns). The one-cycle paths into the tiles have +1.945 ns (+2.234 ns),
since the recovery sized their drivers down to the top's margin.

The top's mutants scored 96.7% with one survivor, a stuck-at in the +2 decode
of Booth digit 1 of ``u_tile1``'s equalizer tap 3, which the main testbench
never drives in that tile. ``make multipliers`` and the tile's own testbench
catch it; the control mutants scored 100%.
