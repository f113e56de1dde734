.. ===========================================================================
.. p4_top_placement.rst : top placement on the placed slice's views
.. ===========================================================================

=====================================
Run P4: top placement
=====================================

1. Result
=========

The top (13,990 synthesized cells, two log SRAMs, four slice instances) was
placed on a 261.5 um by 313.7 um outline (aspect 1.200) with the slices as
macros, timed by a Liberty model and LEF abstract written from the placed
slice. Detailed placement ended at WNS -30.7 ps and TNS -55.5 ps over 5
endpoints, and a trial global route showed no overflow (6.7% of the routing
resources used). These figures are estimates: the slice model has an ideal
clock.

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   global_place               -22.8       -36.4    54889.0   0.679    20588 -
   repair_design              -22.8       -36.4    54889.6   0.679    20590 -
   detail_place               -30.7       -55.5    54889.6   0.679    20590 -

2. Remaining path
=================

The only failing cone is ``u_control_registers.address_q`` to
``read_data`` (20 cells), the register read multiplexer. The next paths were
west register to slice pin paths at -0.6 to -4.5 ps in an earlier run and no
longer fail.

3. Fix
======

The read multiplexer is to be split over two cycles in the core side of the
register port. The handshake leaves many core cycles for it.
