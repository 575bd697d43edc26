Runs
====

Each row is a run that decided something; its record is the file named in the
first column. Slacks are at the slow corner for setup and the worst corner for
hold, in ns. Overflow is that of global routing, DRC the count of the kit's deck,
and area the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01_first_synthesis
     - both
     - synthesis
     - -0.47 (estimate)
     - -
     - -
     - -
     - -
     - 180,075 tile, 55,504 top
   * - r02_tile_placement
     - tile
     - detailed placement
     - +0.488
     - 0
     - +0.267 (ideal clocks)
     - 0 (trial)
     - -
     - 203,953
   * - r03_tile_route
     - tile
     - sign-off
     - +0.634
     - 0
     - +0.055
     - 0
     - 0
     - 207,324
   * - r04_tile_signoff
     - tile
     - sign-off, recorded
     - +0.634
     - 0
     - +0.055
     - 0
     - 0
     - 207,324
   * - r05_top_placement
     - top
     - detailed placement
     - -0.575
     - -0.83
     - -
     - 0 (trial)
     - -
     - 69,078 before repair
   * - r06a
     - top
     - global route: overflow at the mouth of the channel between tiles 2 and 3
     - -
     - -
     - -
     - overflow (count not kept)
     - -
     - -
   * - r06b
     - top
     - sign-off: 5 ns slew on ``scan_en`` (an inverter pair outside the scan-enable tree)
     - -
     - -
     - -
     - 0
     - -
     - -
   * - r06c
     - top
     - sign-off: ports without a buffer
     - -
     - -
     - -
     - 0
     - -
     - -
   * - r06d
     - top
     - sign-off, layout checks only: tile views missing from that run (``macros``)
     - -
     - -
     - -
     - 0
     - -
     - 103,998
   * - r06e
     - top
     - sign-off: no parasitics on 28 clock padding nets named as their instances
     - -
     - -
     - -
     - 0
     - -
     - -
   * - r06f
     - top
     - detailed route: router shorts at the notch edge
     - -
     - -
     - -
     - 0
     - shorts (count not kept)
     - -
   * - r06g
     - top
     - sign-off: SRAM hold short by about 0.03 ns after extraction
     - -
     - -
     - -
     - 0
     - -
     - -
   * - r06h
     - top
     - sign-off, timing group: functional ports without budgets in the shift mode (``sdc``)
     - +1.072
     - 0
     - +0.125
     - 0
     - -
     - 117,604
   * - r06i
     - top
     - sign-off: ``record`` only, before the top's figures were recorded
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - r06_top_signoff
     - both
     - make signoff from a clean checkout
     - +1.145 top, +0.634 tile
     - 0
     - +0.133 top, +0.055 tile
     - 0
     - 0
     - 118,449 top, 207,324 tile
   * - r07_top_ir_feed
     - top
     - sign-off ir, strap-end feed (r06 layout)
     - +1.145
     - 0
     - +0.133
     - 0
     - 0
     - 118,449
   * - r08_capture_timing
     - both
     - sign-off slack, scan_en free in shift (r06 layouts)
     - +1.145 top, +0.634 tile
     - 0
     - +0.133 top, +0.055 tile
     - 0
     - -
     - 118,449 top, 207,324 tile
   * - r09_decks
     - both
     - stricter antenna deck and density rules (r06 GDS)
     - -
     - -
     - -
     - -
     - 0 antenna markers
     - -
   * - r10_tile_bench
     - tile
     - sign-off bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - r11_timing_views
     - top
     - model check after relayout of both levels
     - +1.143 top, +0.634 tile
     - 0
     - +0.125 top, +0.055 tile
     - 0
     - -
     - -
   * - r12_clean_signoff
     - both
     - make signoff from a clean checkout, recorded
     - +1.145 top, +0.634 tile
     - 0
     - +0.131 top, +0.055 tile
     - 0
     - 0
     - 117,372 top, 207,324 tile
   * - r13_release
     - both
     - make signoff --release from a clean checkout
     - +1.145 top, +0.634 tile
     - 0
     - +0.131 top, +0.055 tile
     - 0
     - 0
     - 117,372 top, 207,324 tile
   * - r14_threads_and_fill
     - both
     - two clean layout builds at eight threads
     - -
     - -
     - -
     - 0
     - -
     - 117,384 top, 207,324 tile
   * - r15_filled_signoff
     - both
     - make signoff --record from a clean checkout, filled; SIGNOFF OPEN
     - +1.104 top, +0.417 tile (shift), +0.460 flat with fill
     - 0
     - +0.125 top, +0.055 tile, +0.119 flat with fill
     - 0
     - 42 top, 3 tile (density rows in signoff/pending)
     - 117,384 top, 207,324 tile
   * - r16_tile_lanes
     - both
     - make signoff --record on the working build, tile filled on every
       layer; stopped after check-flat-timing-shift failed
     - +1.262 top, +0.417 tile (shift), -0.745 flat shift with fill
     - -0.745 (flat shift)
     - +0.104 top, +0.055 tile, +0.119 flat with fill
     - 0
     - 42 top (window rows in signoff/pending), 0 tile
     - 105,729 top, 207,324 tile
   * - r17_tile_signed_off
     - both
     - make signoff --record from a clean checkout; tile SIGNOFF PASS, also at
       --release; top SIGNOFF OPEN on the window rows
     - +1.180 top, +0.417 tile (shift), +0.551 flat with fill
     - 0
     - +0.126 top, +0.055 tile, +0.119 flat with fill
     - 0
     - 42 top (window rows in signoff/pending), 0 tile
     - 107,334 top, 207,324 tile
   * - r18_retry_and_antenna_margin
     - both
     - the top's drc group again on run r17's build, still open on the same
       window rows; antenna margin of the stricter deck; timing models at
       three points of input edge and load
     - -
     - -
     - -
     - -
     - 42 top (window rows in signoff/pending)
     - -
   * - r19_release
     - both
     - release 1.1, make signoff --release from a clean checkout; tile SIGNOFF
       PASS, top SIGNOFF FAIL on the window rows alone
     - +1.180 top, +0.417 tile (shift), +0.551 flat with fill
     - 0
     - +0.126 top, +0.055 tile, +0.119 flat with fill
     - 0
     - 42 top (window rows in signoff/pending), 0 tile
     - 107,334 top, 207,324 tile
   * - r20_release_1_2_and_eco
     - both, and the ECO's top
     - release 1.2 (spares, a gate per DAC word, fill kept from clock wires)
       recorded with --record; the segment enable edited onto 67 spares;
       SIGNOFF PASS for kdp_tile, kdp_top and kdp_top_eco
     - +0.540 tile, +0.979 top, +0.618 ECO
     - 0
     - +0.049 tile, +0.134 top, +0.137 ECO
     - 0
     - 0
     - 124,938 top, 215,179 tile
   * - r21_release_1_3
     - both, and the ECO's top
     - releases 1.2 and 1.3, make signoff --release from a clean checkout;
       SIGNOFF PASS for kdp_tile, kdp_top and kdp_top_eco; fill-effect failed
       on its recipe and passed when rerun after the fix
     - +0.540 tile, +0.979 top, +0.618 ECO, +0.452 flat with fill
     - 0
     - +0.049 tile, +0.134 top, +0.137 ECO, +0.087 flat with fill
     - 0
     - 0
     - 124,938 top, 215,179 tile
   * - r22_release_1_3_whole
     - both, and the ECO's top
     - release 1.3, make signoff --release from a clean checkout of 9aba0ab;
       all 41 steps passed
     - +0.540 tile, +0.979 top, +0.618 ECO, +0.452 flat with fill
     - 0
     - +0.049 tile, +0.134 top, +0.137 ECO, +0.087 flat with fill
     - 0
     - 0
     - 124,938 top, 215,179 tile
   * - r23_150_mhz_trial
     - both
     - release 1.3's design laid out at 6.666 ns, flow's final extraction and
       flat timing with fill, no sign-off
     - +0.045 tile, +0.455 top, +0.073 flat with fill (at 6.666 ns)
     - 0
     - +0.043 tile, +0.135 top, +0.057 flat with fill
     - 0
     - -
     - -
   * - r24_copies_and_outline
     - both
     - the copies placed between their tiles; the tile's and the top's
       outlines found to follow the cell area, and frozen
     - +0.285 flat with fill (at 6.666 ns), one-cycle paths +2.080
     - 0
     - +0.105 flat with fill
     - 0
     - 2 tile (M2.j, M3.j, before the outline fix)
     - 215,954 tile
   * - r25_record
     - both
     - release 2.0 recorded with --record at both grades; the groups' reset
       synchronizers taken out after the gate-level reset runs failed
     - +0.274 tile, +0.462 top at 6.666 ns; +1.015 tile, +1.143 top at
       7.407 ns; +0.211 flat with fill
     - 0
     - +0.034 tile, +0.114 top, +0.091 flat with fill
     - 0
     - 0
     - 122,849 top, 215,954 tile
   * - r26_release
     - both
     - release 2.0, make signoff --release from a clean checkout of 822ed08;
       27 of 28 steps passed, kdp_top failed its record check on the tile
       run that it took
     - as run r25
     - 0
     - as run r25
     - 0
     - 0
     - 122,849 top, 215,954 tile
   * - r27_group_reset_record
     - both
     - each tile group's reset register (commit 298f2a0), recorded with
       --record at both grades; the tile's layout unchanged
     - +0.274 tile, +0.462 top at 6.666 ns; +1.015 tile, +1.203 top at
       7.407 ns; +0.211 flat with fill
     - 0
     - +0.034 tile, +0.118 top, +0.102 flat with fill
     - 0
     - 0
     - 140,885 top, 215,954 tile
   * - r28_release
     - both
     - release 2.0, make signoff --release from a clean checkout of b4ba02d;
       all 28 steps passed
     - as run r27
     - 0
     - as run r27
     - 0
     - 0
     - 140,885 top, 215,954 tile
   * - r29_power_baseline
     - both
     - power of release 2.0's layouts by part and in steady streaming, no
       layout built; the workload figure within 0.06% of sign-off
     - -
     - -
     - -
     - -
     - -
     - as run r28
   * - r30_power_levers
     - both
     - the power levers one at a time, sign-off power of each routed layout
     - +0.457 tile, +0.444 top
     - 0
     - +0.052 tile, +0.124 top
     - 0
     - -
     - 217,469 tile, 122,704 top
   * - r31_record
     - both
     - release 2.1 recorded; SIGNOFF PASS at both grades with the power goals
     - +0.457 tile, +0.444 top
     - 0
     - +0.052 tile, +0.124 top
     - 0
     - 0
     - 217,469 tile, 122,704 top
   * - r32_release
     - both
     - release 2.1 from a clean checkout; 30 of 30 steps, the layouts equal
       to the digests
     - +0.457 tile, +0.444 top
     - 0
     - +0.052 tile, +0.124 top
     - 0
     - 0
     - 217,469 tile, 122,704 top
   * - r33_power_own
     - both
     - release 2.1's tiles at their own activity against the 150 MHz goals,
       no layout built; the heaviest tile 18.652 mW and the block 153.795 mW
     - -
     - -
     - -
     - -
     - -
     - as run r32
   * - r34_clock_slew
     - both
     - release 2.1's clock network against the SDC's 150 ps limit, no layout
       built; 207.8 ps at a tile buffer and 177.1 ps in the top at the slow
       corner
     - -
     - -
     - -
     - -
     - -
     - as run r32
   * - r35_digit_bench
     - top
     - sign-off bench and mutants; the digit bench catches 30 of 30
     - -
     - -
     - -
     - -
     - -
     - -
   * - r36_levers
     - both
     - release 2.2's levers against release 2.1 and left out one at a time,
       sign-off power of each routed top; the tile 3.43 mW and the top's
       levers 0.35, 0.44 and 0.29 mW at the workload
     - +0.649 top
     - 0
     - +0.035 top
     - -
     - -
     - -
   * - r37_record
     - both
     - release 2.2 with ``--record`` at both grades; 30 of 30 steps
     - +0.345 tile, +0.649 top
     - 0
     - +0.048 tile, +0.035 top
     - 0
     - 0
     - 190,476 tile, 119,669 top
   * - r38_release
     - both
     - release 2.2 from a clean checkout; 31 of 31 steps, the layouts equal
       to the digests
     - +0.345 tile, +0.649 top
     - 0
     - +0.048 tile, +0.035 top
     - 0
     - 0
     - 190,476 tile, 119,669 top
   * - r39_reset_assertion
     - top
     - release 2.2's layout with the reset's assertion timed through the
       clears into the SRAMs: -2.760 ns at 150 MHz, -2.019 ns at 135 MHz;
       a trial of the flow that times the clears and keeps the reset tree
       whole, +0.362 ns
     - -2.760 reset class
     - -
     - +0.758 reset class
     - -
     - -
     - 119,669 top
   * - r40_record
     - both
     - release 2.3 with ``--record`` at both grades; 29 of 30 steps, the
       timing models failing on the clear arcs, then passing once the views
       leave them out
     - +0.345 tile, +0.541 top
     - 0
     - +0.048 tile, +0.059 top
     - 0
     - 0
     - 190,476 tile, 125,397 top
   * - r41_release
     - both
     - release 2.3 from a clean checkout; 31 of 31 steps, the layouts equal
       to the digests
     - +0.345 tile, +0.541 top
     - 0
     - +0.048 tile, +0.059 top
     - 0
     - 0
     - 190,476 tile, 125,397 top

Rows r06a to r06i are the top's earlier sign-off runs that the record of run r06
sums up, in the order in which it lists their failures, with r06d and r06h the
two partial runs whose reports remained. A dash marks a figure that was not
kept, or that the run did not measure.

``runs/signoff.csv`` holds the figures that the sign-off command recorded for
both levels; its ``record`` check compares every later run with them.
