Run r23: release 1.3's design laid out at 6.666 ns
==================================================

Before any change for speed, release 1.3's sources (commit f388bc5) were laid
out with synthesis left at 7.407 ns and the tile's and top's stages reading
their 7.407 ns constraints with only the period set to 6.666 ns, at
``THREADS`` 8. The flow then had no shift mode in its repairs. Flat timing with
the fill was read with the project's ``check-flat-timing`` on the layouts of
the flow, with no sign-off run behind them.

::

  tile final: slow_1p08V_125C setup 0.045 ns, hold 0.182 ns; fast_1p32V_m40C hold 0.043 ns
  top final:  slow setup 0.455 ns, hold 0.334 ns; fast hold 0.135 ns
  PASS flat_timing kdp_top: slow_1p08V_125C setup 0.0731 hold 0.2632 ns, fast_1p32V_m40C setup 1.5911 hold 0.0567 ns;
    one-cycle paths into 6 tiles setup 0.0731 hold 0.3016 ns

What it decided
---------------

- The tile meets 6.666 ns with its stages as they are, by 45 ps at the flow's
  extraction. No logic was moved between the tile's stages.
- The worst flat path was a one-cycle path into a tile, from
  ``u_stream_rx.word[3]`` to a tap register of ``u_tile4``: 4.4 ns of the
  6.666 ns period went to seventeen buffers on the wire across the L. The tap
  fields, the tap strobe and ``hold_q`` were then copied once for each pair of
  tiles (commit e4a2a37), and the flow starts each copy between its two tiles.
- The path from ``u_stream_rx.word`` into ``feed_bucket`` did not reach the
  ten worst placed paths at 6.666 ns once the flow repaired against that
  period, but its register was shared with the tiles' tap fields and the
  segment enable; it was given its own copy with the registered D = 255 check
  (commit aafb676).

What was not run: no sign-off command, and no shift-mode timing.
