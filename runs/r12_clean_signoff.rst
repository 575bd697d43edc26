Run r12: make signoff from a clean checkout, recorded
=====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run on a clean checkout
of commit f0292a6 with an empty build folder and the locked limits beside it.
It synthesized and laid out the tile and then the top to GDS and hand-off views,
ran the sign-off command whole on the tile and then on the top with
``--record``, which wrote ``runs/signoff.csv``, and ran the project's checks and
the decks. Every step passed: SIGNOFF PASS at both levels, with ``lock`` and
``goals`` passing. The layouts equal those of the working build on which runs
r07 to r11 and the last layout changes were judged.

The table that ``make signoff`` writes (``build/checks/signoff.txt``), cut at
the right::

  layout-tile            pass      37 s
  layout-top             pass      29 s
  signoff-tile           pass     297 s  SIGNOFF PASS kdp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  signoff-top            pass    1110 s  SIGNOFF PASS kdp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  check-scan-tile        pass       4 s  PASS scan_shift kdp_tile: 3 chains of 407 408 408 flops shift six patterns; a capture ...
  check-scan-top         pass      10 s  PASS scan_shift kdp_top: 21 chains of 407 408 408 ... 312 311 312 flops shift six patterns; ...
  check-reset-rtl        pass       2 s  PASS reset_unknowns rtl: after a 4-cycle reset from all unknown, dac_valid, the DAC words ...
  check-reset-netlist    pass       4 s  PASS reset_unknowns netlist: after a 4-cycle reset from all unknown, dac_valid, the DAC ...
  check-flat-timing      pass       4 s  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.6330 hold 0.3520 ns, fast_1p32V_m40C ...
  check-clock-tile       pass       2 s  PASS clock_tree kdp_tile: 1223 registers and 0 macro clock pins; slow_1p08V_125C ...
  check-clock-top        pass       1 s  PASS clock_tree kdp_top: 935 registers and 14 macro clock pins; slow_1p08V_125C ...
  check-clock-flat       pass       4 s  PASS clock_tree flat: 8273 registers and 8 macro clock pins; slow_1p08V_125C ...
  check-ir               pass       2 s  PASS ir_total: VDD 0.107 (kdp_tile) + 0.471 (kdp_top) = 0.578%; VSS 0.083 (kdp_tile) ...
  check-tm2              pass       2 s  PASS tm2_spacing final.gds: 91 TopMetal2 shapes, 0 with parts wider than 5.0 um; ...
  check-sram-reset       pass       9 s  PASS sram_reset kdp_top: 109 registers drive 1232 input pins of 7 SRAMs; 109 are ...
  check-models           pass       3 s  PASS check_models kdp_top: 2612 figures, worst differences ... slow_1p08V_125C clock_to_output_max +0.0052 ...
  antenna-tile           pass     155 s  PASS antenna_tile: 0 markers in the deck's 31 antenna rules
  antenna-top            pass     418 s  PASS antenna_top: 0 markers in the deck's 31 antenna rules
  density-tile           pass      37 s  PASS density_tile: no density over a maximum; left to fill (minimum rules, ...
  density-top            pass     680 s  PASS density_top: no density over a maximum; left to fill (minimum rules, ...
  signoff: 0 of 20 steps did not pass

Worst paths
-----------

From the sign-off command's timing reports of the ``func`` mode (slack in ns;
the stages are the largest cell delays of the data path).

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Level and check
     - Slack
     - Path
     - Main stages
   * - tile, setup, slow
     - +0.634
     - ``u_fir.taps[21]`` to ``u_fir.g_phase[3].g_term[2].product[18]``, a tap
       into the 10 by 10 product of phase 3, term 2; arrival 7.311 ns against
       7.945 ns required
     - launch clock 1.16 ns, tap register 0.45 ns, then the multiplier's
       partial products (nand2 0.35, inverter 0.38, fanout buffer 0.37 ns)
   * - tile, hold, fast
     - +0.055
     - ``coef_data[9]`` to ``u_coef.g_shadow[2].coefficients[9]``, the port's
       minimum delay of 0 ns after the reference register's clock
     - input buffer 0.06 ns, arrival 0.486 ns; the capture clock passes the
       row's clock gate (0.07 ns), and 0.431 ns is required
   * - top, setup, slow
     - +1.145
     - ``u_pipe_ctrl.hold_q`` to ``u_turn_delay.feed_bucket[5]``; arrival
       7.325 ns against 8.470 ns required
     - launch clock 1.70 ns, ``hold_q`` 0.65 ns with its fanout, then the turn
       delay's address adder (inverter 0.30, a21o 0.28, xor2 0.32 ns)
   * - top, hold, fast
     - +0.131
     - ``scan_in[5]`` to ``u_tile1`` (its ``scan_in[2]`` pin), the port's
       minimum delay of 0 ns after the reference register's clock
     - a repeater of 0.07 ns on the long wire to tile 1, arrival 0.830 ns
       against 0.700 ns required from the tile's model

Figures against run r06
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r12
   * - tile setup / hold slack
     - +0.634 / +0.055 ns
     - +0.634 / +0.055 ns
   * - top setup / hold slack
     - +1.145 / +0.133 ns
     - +1.145 / +0.131 ns
   * - flat setup / hold
     - +0.633 / +0.122 ns
     - +0.633 / +0.122 ns
   * - top cell area
     - 118,449 um2
     - 117,372 um2
   * - top static drop, VDD (feed)
     - 0.099% (every pin shape)
     - 0.471% (outer strap ends)
   * - timed endpoints, top
     - 7,521
     - 8,782 (``scan_en`` free in the shift mode)
   * - tile mutants caught
     - 28 of 30
     - 30 of 30
   * - model against flat timing
     - not checked
     - 5.2 ps worst
   * - stricter antenna deck, both levels
     - not run on the final GDS
     - 0 markers

The global densities changed by at most 0.07 points against run r09, from the
diodes at the input pins; the integration notes give them.

Not checked in this run: metal fill (none is drawn, and the minimum density
rules are left to the chip), the kit's diode-dependent antenna limits (the
stricter deck holds every gate to the limits without a diode), and the typical
timing model against flat timing.
