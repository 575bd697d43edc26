Run r08: scan capture at the shift clock
========================================

Both mission-mode SDCs said that they also time scan capture with the reset
bypass held off. Since review case S4 the capture runs with ``scan_mode`` high,
so the bypass is on in capture and the comment was false. Capture differs from
mission mode only in the reset multiplexers that ``scan_mode`` selects, so the
mission mode does time every data path of a capture at the shorter period. What
no mode timed were the paths from ``scan_en`` itself: both modes held it
constant, and a capture needs it to fall before the capture edge and rise
again before the next shift edge.

The shift mode now holds only ``scan_mode``, so it times the chain paths, the
capture paths with the bypass on and the paths from ``scan_en`` to the scan
multiplexers, the clock gates' test enables and the SRAM enables at 20.0 ns. The
run was ``signoff run --only slack`` at both levels on the layouts of run r06,
with the new shift constraints.

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Shift setup before
     - Shift setup after
     - Shift hold before
     - Shift hold after
   * - tile, slow
     - +5.517 (``rst_n`` to the retiming register)
     - +4.006 (``scan_en`` to a product register's scan enable)
     - +0.173
     - +0.173
   * - tile, fast
     - +5.811
     - +5.811
     - +0.055
     - +0.055
   * - top, slow
     - +5.556 (``rst_n`` to a tile antenna diode pin)
     - +5.556
     - +0.427
     - +0.382 (``u_stream_rx.word[15]`` to the turn-delay SRAM's ``A_DIN[15]``)
   * - top, fast
     - +8.162
     - +8.162
     - +0.136
     - +0.133 (a feeder's write address to its SRAM)

The "before" figures are those of run r06. The top's worst shift hold now ends at
SRAM pins, 0.045 ns less at the slow corner and 0.003 ns less at the fast one.
Every item of ``slack`` passed at both levels (39 and 45 items), and the
mission-mode figures did not change. No constraint was needed beyond freeing
``scan_en`` in the shift mode. The specification, section Scan, now lists which
mode times which path.
