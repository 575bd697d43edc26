Keid-KDP
========

Keid-KDP is the kicker-array drive processor of a synchrotron wideband transverse
damper, hardened on IHP SG13G2 as six segment tiles and a top level. One layout
is delivered in two speed grades, at 135 MHz and at 150 MHz.

.. toctree::
   :maxdepth: 2

   specification
   floorplan
   interface
   integration
   verification
   hold_proof
   tree_proof
   design_review
