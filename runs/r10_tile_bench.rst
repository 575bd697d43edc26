Run r10: the tile's own testbench and its surviving mutants
===========================================================

Two of the tile's 30 drawn mutants had survived every run since r04:

::

  2,all,survived,,"rtl/kdp_tile_coef.v:29: '~hold & coef_load' stuck at 1, in the logic of u_coef.g_shadow[1].u_gate.enable"
  19,all,survived,,"rtl/kdp_tile_coef.v:29: u_coef.coef_load stuck at 1 in '~hold & coef_load', in the logic of u_coef.g_shadow[2].u_gate.enable"

The tile's bench was the top's, and the top's feeders keep ``coef_load`` high
from their first read on, so a shadow row never saw ``coef_load`` low with its
own index. The Keid-KDP interface, section Tile ports, allows that input. A
bench of the tile alone was added as the tile's extra bench: it drives every
tile port as the port table allows, with ``coef_load`` low at each row index,
junk row words under ``hold`` between a row word and its load, and resets within
a cycle, and compares ``seg_data`` and ``seg_valid`` with a cycle model of the
tile after every edge.

The run was ``signoff run signoff/kdp_tile.toml --only bench,coverage,mutants``
on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r04)
     - After
   * - mutants caught, all
     - 28 of 30
     - 30 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Both mutants are caught by ``+test=rows``: "coef_load low at row 1: sample 1 is
511, by hand 16" and "coef_load low at row 2: sample 2 is 511, by hand 24".
``make test-sim-tile`` shows the bench failing on a tile with mutant 19 applied.
At a release the sign-off command counts only the design's own bench, with which
the tile catches 28 of 30, above the bar of 26.
