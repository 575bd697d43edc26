Run r39: the reset's assertion into the SRAMs, timed on release 2.2
===================================================================

Release 2.2's sign-off timed setup, hold, recovery and removal, but no check
timed the assertion of the synchronized reset through the registers' clears.
The timer leaves clear and set arcs out by default, and so does the sign-off
command. These paths decide whether a reset in the middle of a coefficient
burst keeps the coefficients, because the clears of ``data_write``, ``word``,
``write_address``, the hold copies and the turn delay's pointers change the
feeder SRAMs' pins in the cycle between edges m + 1 and m + 2.

The flat timing (commit 90f4b74) now turns the arcs on for one class and times
every path from the synchronizer's second stage, or from ``rst_n`` in the
shift mode, through a clear into every SRAM input pin. It was run on release
2.2's layouts, rebuilt by ``make layout-top`` at ``THREADS`` 8 and found equal
to ``runs/release_2.2.sha256`` byte for byte, with the netlists of that
layout's sign-off runs.

::

  FAIL flat_timing kdp_top: negative slack in the reset assertion into the SRAMs
       (slow_1p08V_125C u_feeder0.u_sram.u_macro/A_ADDR -0.6961 and 11 more); ...
       reset assertion into 7 SRAMs setup -2.7604 hold 0.7584 ns
  FAIL flat_timing_135 kdp_top: ... reset assertion into 7 SRAMs setup -2.0194 hold 0.7584 ns
  PASS flat_timing_shift kdp_top: ... reset assertion into 7 SRAMs setup 0.8589 hold 1.3130 ns

Worst pin groups at the slow corner, 150 MHz:

::

  slow_1p08V_125C  u_feeder4.u_sram.u_macro/A_ADDR             -2.7604     3.7802
  slow_1p08V_125C  u_feeder5.u_sram.u_macro/A_ADDR             -2.5053     4.5160
  slow_1p08V_125C  u_feeder5.u_sram.u_macro/A_DIN              -2.0063     4.8890
  slow_1p08V_125C  u_feeder5.u_sram.u_macro/A_MEN              -0.8453     5.1189
  slow_1p08V_125C  u_feeder5.u_sram.u_macro/A_WEN              -0.1696     5.1430

Twelve of the feeders' 30 pin groups missed at 150 MHz and eight at 135 MHz.
The turn delay's SRAM met (+0.904 ns at ``A_DIN``), and hold met everywhere.
The other classes of the flat timing were as in run r37.

Cause
-----

The worst path leaves the synchronizer at 1.951 ns and reaches the clear of
``u_turn_delay.feed_bucket[5]`` at 6.215 ns, through the bypass and 19
buffers. The reset tree had been built by place of 179 ``sg13g2_buf_4``, but
with no timed path through it but recovery, the later repairs strung its leaf
buffers in series, and power recovery sized 81 of the 109 left down to
``sg13g2_buf_1``. The registers' own paths to the SRAM pins then take the
rest of the cycle: 4.4 ns from ``feed_bucket`` to feeder 4's address and
4.0 ns from ``word`` to feeder 5's data, both sized for a whole cycle.

A gate-level simulation with the slow corner's delays written from the same
timing session (SDF of the flat design, a bench written for this run and not
kept) did not show the fault. At the corner's own delays feeder 5's
``A_WEN`` fell 0.91 ns before its setup window at edge m + 2, so W2 was not
written in any feeder, and W1 landed whole at the fast corner. The misses lie
within the 5% variation and the 220 ps uncertainty of the constraints, and the
kit's SRAM model checks its address, data and enable timing only while
``A_MEN`` is high at the edge. The bench failed, as it must, with the
synchronizer's output made 5 ns slow (W2 landed in all six feeders), and
with the delays unannotated. So no simulation test fails on this layout, and
the timing check is the test that does.

Fix
---

A mend in the RTL was tried first and dropped. The registers at the SRAM pins
took the reset at their data inputs and the SRAM enables were gated with the
synchronized reset, so that the assertion would reach the macros on timed
paths only. The locked testbench then failed ``test=reset`` and
``test=segment_reset`` (``dac_valid`` high where the model has it low, and
wrong samples after it). A reset within one cycle in scan mode, and a rise of
``scan_mode`` between the top's and the tiles' clears, reach these registers at
no edge, so they no longer cleared as the specification gives.

Commit 45ae0f2 changes the top's flow alone. Every stage times through the
clear arcs, so the repairs see the assertion as a one-cycle path, and the
reset tree is built of ``sg13g2_buf_8`` and kept whole against the repairs,
as the scan enable's tree is. A trial layout of that commit, timed with the
flow's own netlists, gave:

.. list-table::
   :header-rows: 1

   * - Reset assertion into the SRAMs
     - Release 2.2
     - Trial layout
   * - 150 MHz, setup (slow) / hold
     - -2.760 / +0.758 ns
     - +0.362 / +0.856 ns
   * - 135 MHz, setup (slow)
     - -2.019 ns
     - +1.103 ns
   * - shift mode, setup / hold
     - +0.859 / +1.313 ns
     - +5.108 / +1.078 ns
   * - reset tree, synchronizer to the farthest clear (slow)
     - 4.3 ns, 19 buffers
     - 2.4 ns, 4 buffers

The top's own sign-off on the trial layout (``--only slack,electrical,clocks,
power,ir,sdc``) passed, with setup +0.541 ns, hold +0.059 ns and 128.02 mW.
The RTL, the tile and the ports are unchanged. Run r40 records the layouts of
the fix.
