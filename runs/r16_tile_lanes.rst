Run r16: the tile filled on every layer, on the working build
=============================================================

The tile now fills Metal5, TopMetal1 and TopMetal2 itself, leaving corridors
and lanes for the top, and the top places its tiles on the phase of its
TopMetal straps (commits cbdab97 and 5234fdd). ``make signoff
SIGNOFF_FLAGS=--record`` was run on the working build at ``THREADS`` 8, with the
locked limits beside it, and stopped by hand once the run had shown a shift-mode
path short of its clock. Its figures were not recorded.

::

  layout-tile            pass       8 s
  layout-top             pass      23 s
  signoff-tile           pass     319 s  SIGNOFF PASS kdp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  signoff-top            OPEN    1917 s  SIGNOFF OPEN kdp_top (not signed off): 29 passed; open: drc; ...
  check-flat-timing      pass       4 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.5505 hold 0.3736 ns, ...
  check-flat-timing-shift FAIL      4 s  FAIL flat_timing_shift kdp_top: negative slack (slow_1p08V_125C -0.7454 and 0 more); ...
  check-ir               pass       2 s  PASS ir_total: VDD 0.117 (kdp_tile) + 0.461 (kdp_top) = 0.578%; VSS 0.084 (kdp_tile) + 0.383 (kdp_top) = 0.467% ...
  check-tm2              pass       3 s  PASS tm2_spacing fill.gds: 96 TopMetal2 shapes, 0 with parts wider than 5.0 um; ...
  antenna-tile           pass     172 s  PASS antenna_tile: 0 markers in the deck's 31 antenna rules
  antenna-top            pass     904 s  PASS antenna_top: 0 markers in the deck's 31 antenna rules
  density-tile           pass      56 s  PASS density_tile: every density rule met, minimum and maximum, over the prBoundary

What it decided
---------------

- The tile's sign-off passes with the density rules in: the three density rows
  of run r15 are gone, and every other item passes as before. The tile's static
  drop, fed at the 42 ``VDD`` and 56 ``VSS`` crossings of the new TopMetal1
  straps, rose from 0.107% to 0.117% on ``VDD``.
- The top's ``lvs`` of the tile and its ``levels`` check pass, since the tile's
  run passes. The top is open only on the six window rows of the density deck
  that begin with 'tool:', which the new layout does not change.
- The top's routing check finds no short between the top's straps, fill or
  wires and the tile's obstructions, and its Metal5 wires keep to the tile's
  corridors.
- ``check-flat-timing-shift`` failed by 0.745 ns: ``scan_en``, at 8.0 ns into
  the 20 ns shift clock, reached the scan enable of a product register in tile 3
  at 21.886 ns against a required 21.140 ns. The top's part of the path took
  6.6 ns, through six of the tree's leaf buffers in series, two of them sized
  down to ``sg13g2_buf_1``, and two inverters added by repair. In the mission
  mode, which the flow's repairs time, ``scan_en`` is held low, so nothing
  stopped them from reshaping its tree. In run r15 the same tree passed by
  chance.

The fix keeps the scan enable tree whole against the repairs and builds it of
``sg13g2_buf_8`` (``flow/top/global.tcl``). On a trial build of the top from the
scan stage, the path from ``scan_en`` to a register's scan enable took four
buffers and 1.84 ns in the top, against 6.0 ns before, and mission-mode timing
after routing read setup +1.172 ns and hold +0.392 / +0.149 ns. The next run
rebuilds from a clean checkout with this fix.
