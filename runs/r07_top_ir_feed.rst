Run r07: the top's static drop with the chip's feed
===================================================

The top's ``ir`` check had taken the supply at every TopMetal2 pin shape, so no
current flowed along TopMetal2 and the straps showed no drop. TopMetal2 is the
chip's top metal as well, and the chip's grid can meet these straps only at the
block's edge. The run was repeated with the supply fed at the strap ends on the
L's outer edges only: the west end of every strap (91 points) and the east end of
each strap of the south arm (37 points). The notch edges border the converter
interface and get no feed. ``scripts/power_feed.py`` lists the points from the
routed DEF, and they stand as ``[power]`` sources in the top's configuration.

The run was ``signoff run signoff/kdp_top.toml --only ir`` on the layout of run
r06. Each tile enters it as a block drawing 15.96 mW, as before.

::

  PASS  ir           2 of 2 items passed, 107 s
          note: static, with ideal supplies: VDD at the 63 points of power.sources; VSS at the 65 points of power.sources
  drop/VDD  0.47192 % (at most 1.2), 5.66 mV at u_tile5 (1030.08, 2411.64)
  drop/VSS  0.38825 % (at most 1.2), 4.66 mV at u_tile5 (1030.08, 2411.64)

.. list-table::
   :header-rows: 1

   * - Rail
     - Fed at every pin shape (r06)
     - Fed at the outer strap ends
     - Top limit
     - With the tile's drop
     - Limit of the sum
   * - VDD
     - 0.099%
     - 0.472%
     - 1.2%
     - 0.579%
     - 3%
   * - VSS
     - 0.080%
     - 0.388%
     - 1.2%
     - 0.471%
     - 3%

The worst point lies in tile 5, in the west arm beside the notch, where the
straps are fed from the west end only and run 1,375 um to the notch. The sum of
both levels stays far under 3% on either rail, so the grid was not changed. The
chip's own drop up to the block's edge is not included.
