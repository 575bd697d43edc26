Run r14: pinned threads, fill, and what the sign-off extraction reads
====================================================================

Until commit b6061e0 the thread count of a layout stage followed the machine:
the tile's stages took a fixed four, and the top's global placement and both
levels' detailed routing took eight only while the one-minute load was under a
set value. One commit could then give another layout on a busy machine. Every
layout stage now takes ``THREADS`` from make, 8 by default, and carries it in its
content stamp, and CI runs at the same count.

Two clean builds
----------------

Commit 2d38269 (the first with the fill stage) was cloned twice into empty
folders, and ``make layout-top`` was run in each, one after the other, with an
empty ``HOME`` and ``THREADS`` at its default of 8. Both built in full, in 575 s
and 528 s. The files compared by SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - File
     - Build a
     - Build b
   * - ``synth/kdp_tile/kdp_tile.v``, ``synth/kdp_top/kdp_top.v``
     - 1cc0611d, 56b36133
     - equal
   * - ``tile/final.def``, ``tile/fill.def``
     - 5c6df8cd, 5e7dc80a
     - equal
   * - ``tile/final.gds``, ``tile/fill.gds``
     - f8c26cbd, 002cfb91
     - equal
   * - ``top/final.def``, ``top/fill.def``
     - 6d04f8e6, dae5426b
     - equal
   * - ``top/fill.gds`` (the hand-off GDS)
     - 58e5cc7e
     - equal
   * - ``top/final.gds``, the merged GDS before fill
     - 78f7b5f0
     - 1080dfc5, differs
   * - fill rectangles, both abstracts, the top's slow and fast models
     - 
     - equal
   * - ``top/views/kdp_top_slow_1p08V_125C.spef``
     - 312ebaf7
     - 75725cb8, equal but for its ``*DATE`` line

The top's merged GDS before fill differed only in the date that KLayout writes
into the header, which the fill stage does not copy. The top's stream now writes
no date, as the tile's and the fill stage's already did (commit 7be2d96). The
same tile DEF also came out of an incremental build in the working copy, and
equals the tile DEF of run r12, so the tile's layout is the one that was built at
eight threads before.

The sign-off command's extraction and the fill
----------------------------------------------

The command extracts the layout afresh from the DEF that its configuration names,
with OpenRCX and the kit's rules. To find out whether it reads fill, the routed
tile's database was given 9,801 fill squares of 5 um on Metal3 at a 6 um pitch
(``FILLS 9801`` in the DEF, a blanket far denser than real fill), and the
command's ``slack`` group was run on that DEF and on the DEF without them.

::

  with fill:     [INFO RCX-0442] 100% of 114828 wires extracted
                 [INFO RCX-0045] Extract 14784 nets, 91512 rsegs, 91507 caps, 115764 ccs
  without fill:  [INFO RCX-0442] 100% of 114828 wires extracted
                 [INFO RCX-0045] Extract 14784 nets, 91512 rsegs, 91507 caps, 115764 ccs

The command's own copy of the layout held the 9,801 fill shapes, but its
extraction counted the same wires, and the slow SPEF came out byte for byte equal
but for its date. The setup and hold slacks were equal too (+0.634 ns and
+0.055 ns). The command's timing therefore leaves the fill out, whatever the
database holds.

OpenROAD's extraction behaves the same on fill. Given each fill shape as a wire
of a grounded special net, it counts them: on the filled tile it read 193,278
wires (114,828 routed and 78,450 fill), and the total wire capacitance rose from
81.4 pF to 90.3 pF at nominal, 11% more. The project's extraction
(``flow/common/extract.tcl``) therefore turns the fill into such a net, and the
views, the hand-off SPEF and the project's timing checks take its parasitics.
Grounded fill couples more than floating fill, so these figures overstate the
fill's effect on setup. The extraction without fill is kept beside it for
comparison (``build/*/nofill``).
