Run r11: timing models at their corners against flat timing
===========================================================

The top's timing models were written from one nominal extraction at every
corner, while the sign-off command scales the extracted capacitance by 1.12 at
the slow corner and 0.88 at the fast one. ``make check-models`` was written to
time each model of the top against flat timing of both final netlists with the
sign-off parasitics of that corner, at every port arc (input setup and hold,
clock to output, rise and fall, 2,612 figures), and to fail on a difference over
10 ps or 2%.

.. list-table::
   :header-rows: 1

   * - Views
     - Figures off
     - Worst differences
   * - nominal extraction at every corner (as delivered in r06)
     - 2,495 of 2,612
     - every corner, up to about 0.2 ns on clock to output
   * - the router's extraction scaled to each corner
     - 1,459 of 2,612
     - slow setup +49 ps, hold -53 ps (``scan_in[13]``); clock to output
       +289 ps (``dac_word1[29]``); fast: every figure off, hold -53 ps,
       clock to output -79 ps
   * - OpenROAD's extraction scaled to each corner, with the port buffer fix
     - 0 of 2,612
     - 5.3 ps (slow clock to output), 4.7 ps (slow setup), 3.8 ps (slow hold)

Two causes remained after the scaling. The router's extraction gives the
clock-tree stages 10 to 12 ps less delay than the sign-off extraction of the
same DEF, which shifts every arc and is worst at the fast corner. Both levels
now extract the final DEF with OpenROAD for their views. And the last register
of scan chain 20 drove ``dac_word1[29]`` and ``scan_out[20]`` from one port
buffer, so the model's arc to the DAC bit carried the scan port's load and was
0.29 ns pessimistic. The top's flow now gives each port of such a net its own
buffer and a net of its own name.

The last row is ``make check-models`` on the layouts rebuilt with both changes,
after ``signoff run --only parasitics,slack`` at both levels. Sign-off slack did
not move (tile +0.634 / +0.055 ns, top +1.143 / +0.125 ns). The test
``make test-check-models`` writes models from nominal parasitics and sees the
check fail (2,465 of 2,612 figures off).

Not compared: the typical model, and edge rates and loads other than 0.1 ns and
20 fF.
