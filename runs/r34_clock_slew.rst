Run r34: release 2.1's clock network against the 150 ps slew limit
==================================================================

This run read the layouts and sign-off runs of release 2.1 and built none. The
four DEF and GDS files of the build folder equal the release's digests. It measured the clock slew at
every pin of the clock network with the clock checks that take the limit from
each mode's SDC, at ``THREADS`` 3::

  make check-clock-tile check-clock-top check-clock-flat fill-effect THREADS=3

The checks took 7, 6 and 53 seconds. All three fail. The tree was built to the
limit at its register pins, where the slow corner gives 97 ps, but 14 buffer and
inverter pins of the tile and 52 pins of the top's own tree are over 150 ps at
the slow corner. No pin is over at the fast corner. The ``func`` and ``shift``
modes read the same slews at every pin, since no clock multiplexer sits in
either tree and ``scan_mode`` reaches none of its cells.

::

  FAIL clock_tree kdp_tile: 28 clock pin readings over the slew limit (buffer input 8, buffer output 6,
    inverter input 10, inverter output 4), worst clkbuf_leaf_17_clk/A (buffer input) in func at
    slow_1p08V_125C, 0.2078 ns against 0.150 ns; ...
  FAIL clock_tree kdp_top: 104 clock pin readings over the slew limit (clock gate output 6, buffer input 4,
    buffer output 4, inverter input 78, inverter output 12), worst clkbuf_0_u_collector__0004_/A
    (inverter input) in func at slow_1p08V_125C, 0.1771 ns against 0.150 ns; ...
  FAIL clock_tree flat: 272 clock pin readings over the slew limit (clock gate output 6, buffer input 52,
    buffer output 40, inverter input 138, inverter output 36), worst u_tile0/clkbuf_leaf_17_clk/A
    (buffer input) in func at slow_1p08V_125C, 0.2078 ns against 0.150 ns; ...

Worst slew by kind of pin
-------------------------

The figures are the flat design's, with the fill in the parasitics, and hold
in both modes. The tile's rows come from its six instances, which read alike.

.. list-table:: Worst slew (ps), flat, with fill
   :header-rows: 1

   * - Kind
     - Pins
     - Slow
     - Fast
     - Worst pin at the slow corner
   * - register clock
     - 8,553
     - 96.7
     - 39.5
     - ``u_tile0/u_fir.g_phase[2].g_term[3].product[13]$_DFF_PN0_/CLK``
   * - SRAM clock
     - 8
     - 40.0
     - 17.7
     - ``u_feeder2.u_sram.u_macro/A_CLK``
   * - clock gate input
     - 105
     - 128.7
     - 76.3
     - ``u_collector.u_gate2.u_cell/CLK``
   * - clock gate output
     - 105
     - 177.0
     - 78.5
     - ``u_collector.u_gate4.u_cell/GCLK``
   * - buffer input
     - 304
     - 207.8
     - 84.5
     - ``u_tile0/clkbuf_leaf_17_clk/A``
   * - buffer output
     - 304
     - 207.7
     - 84.2
     - ``u_tile0/clkbuf_8_2__f_clk/X``
   * - inverter input
     - 1,881
     - 195.4
     - 104.2
     - ``u_tile0/clkbuf_2_1_0_u_coef__004_/A``
   * - inverter output
     - 1,881
     - 195.2
     - 87.3
     - ``u_tile0/clkbuf_0_u_coef__004_/Y``
   * - clock port
     - 1
     - 53.5
     - 23.3
     - ``clk``
   * - antenna diode
     - 13
     - 76.5
     - 33.2
     - ``u_tile5/antenna_clk_33/A``

.. list-table:: Pins over 150 ps at the slow corner, each in both modes
   :header-rows: 1

   * - Level
     - Pins over
     - Worst, with fill
     - Worst, without fill
   * - tile (each instance)
     - 14 (7 buffer, 7 inverter pins), 8 without fill
     - 207.8 ps
     - 199.9 ps
   * - top, own tree
     - 52 (45 inverter, 4 buffer, 3 clock gate output pins), 48 without fill
     - 177.1 ps
     - 176.9 ps
   * - flat
     - 136, 96 without fill
     - 207.8 ps
     - 199.9 ps

In the tile, the three fanout buffers of the main clock
(``clkbuf_8_0__f_clk`` to ``clkbuf_8_2__f_clk``) and the leaf buffers that they
drive are over the limit, and so are the root inverters below the coefficient
shadow gate (``clkbuf_0_u_coef__004_``, 195 ps, and its two children) and below
the matrix sum gate (``clkbuf_0_u_matrix__00002_`` and its three children).
In the top, the leaf inverters below the gates of the turn delay, the feeders
and the collector are over it, with the outputs of the gates
``u_collector.u_gate4`` (177 ps), ``u_collector.u_gate5`` and ``u_bcast.u_gate``.
The fill adds 8 ps to the worst pin. The sign-off command's ``clocks`` check
judges the clock-pin slew at the typical corner (60 ps at most in the tile),
and its ``electrical`` check passed with the limit in the SDC. The tree must be
built again to the limit at the slow corner, so the three clock checks stand in
``signoff/pending`` with these figures.
