.. ===========================================================================
.. p7_tags48.rst : 48 tags and the first lookahead registers
.. ===========================================================================

==============================================
Run P7: 48 tags and the first lookahead stage
==============================================

1. Change
=========

``TAGS`` went from 64 to 48 (doc/plan.rst, section 9), rule R4 took the
out-of-range tags, and the core reset was registered at the slice pin. The
due vector of the window timer became a register loaded from the next tag
state, the head tag was kept one-hot in the skid head register, the owed
lookup was split, and the vote's copy selects were decoded at S1. The RTL
before this run synthesized to 29,439 cells at 48 tags.

2. Result
=========

Synthesis gave 28,720 cells (5,402 flops). Placement at SS:

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   floorplan                -1132.0  -1134356.4     5812.2   0.537    31213 -
   global_place              -197.0   -201259.0     5971.4   0.552    32859 -
   detail_place              -197.1   -201757.4     5972.1   0.552    32861 -

   Startpoint: u_egress.credits[0]$_SDFF_PN1_
   Endpoint: head_tag_onehot_a[1]$_DFFE_PP_
                               -197.1   slack (VIOLATED)

The paths into the parked signature and the store read address of run P3
were gone. Every violator now ended at the one-hot head register, behind the
take decision: synthesis had placed the one-hot decode after the take
multiplexer, so the egress room, the take and the decode formed one cone.

3. Next fix
===========

The one-hot head register was dropped again. The holder lookups and the
same-tag compare of the next head are computed one cycle ahead from
registered values and corrected for that cycle's frees and writes, and the
egress room and head valid became registers of their own (run P8).
