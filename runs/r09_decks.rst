Run r09: stricter antenna deck and density rules on the final GDS
=================================================================

``make decks`` was run on the final GDS files of run r06: the tile alone
(``kdp_tile``) and the top with the six tiles, the SRAMs and the kit's cells
merged (``kdp_top``). The antenna deck is a run-time copy of the kit's deck in
which a gate counts as unprotected until a diode's diffusion is joined, so a
driver reached only through a higher metal no longer protects it. The density
rules are the kit's own.

::

  PASS antenna_tile: 0 markers in 31 rules                      177 s
  PASS antenna_top: 0 markers in 31 rules                       482 s
  PASS density_tile: nothing over a maximum; left to fill: AFil.g M1.j M2.j M3.j M4.j M5.j TM1.c TM2.c    47 s
  PASS density_top: nothing over a maximum; left to fill: AFil.g AFil.g2 M1.j-M5.j M1Fil.h-M5Fil.h TM1.c TM2.c   647 s

No antenna marker was found at either level. A probe with the limits lowered
to 50 and 5, kept outside the project, showed how close the worst gates come:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst ratio
     - Net and cause
   * - tile
     - 197.8 of 200
     - ``u_coef.g_shadow[2].coefficients[15]``, 426 um of Metal3 into a D pin,
       with the driver joined only through Metal4 and no diode
   * - top
     - 199.3 of 200
     - a 349 um Metal4 run into a repair buffer; 23 gate groups at 180 or more
   * - top ports
     - about 195
     - ``slice_data[21]``, ``slice_data[25]``, ``slice_data[28]``,
       ``slice_tag[4]``, with no diode; the chip's wire to the port adds to them

The router's own check had passed all of these with its 10% margin. The
margin was raised to 20% at both levels, and every gate behind an input port
of the top now gets a diode before global routing, so that the chip's wire
into the block is covered too. The result on the changed layouts is in run r12.

No window is over a maximum density at either level. The densest 800 um
window of the top lies over tiles 2 and 3 and the SRAM row (Metal1 26%, Activ
33%). The block carries no fill, so every minimum rule fails and is left to
the chip's fill step:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top (bounding rectangle)
     - Minimum
     - Maximum
   * - Activ
     - 34.97%
     - 21.67%
     - 35%
     - 55%
   * - GatPoly
     - 22.63%
     - 18.79%
     - 15%
     -
   * - Metal1
     - 27.78%
     - 14.41%
     - 35%
     - 60%
   * - Metal2
     - 8.73%
     - 5.06%
     - 35%
     - 60%
   * - Metal3
     - 14.55%
     - 7.18%
     - 35%
     - 60%
   * - Metal4
     - 10.91%
     - 6.49%
     - 35%
     - 60%
   * - Metal5
     - 5.00%
     - 3.78%
     - 35%
     - 60%
   * - TopMetal1
     - 0
     - 9.16%
     - 25%
     - 70%
   * - TopMetal2
     - 0
     - 9.18%
     - 25%
     - 70%

Not judged: the kit's 800 um windows do not fit in the 617 x 624 um tile, so
the tile's window rules run only within the top. The top's GDS has no boundary
shape, so its global figures are taken over the bounding rectangle with the
empty notch (30% of it). The stricter deck holds every gate to the limits
without a diode, so the kit's diode-dependent limits are not applied.
