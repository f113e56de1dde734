.. ===========================================================================
.. p3_s1_restructure.rst : slice placement after the S1 restructure
.. ===========================================================================

=============================================
Run P3: slice placement after the restructure
=============================================

1. Result
=========

With the RTL of commit 669456e the slice placed at WNS -198.5 ps and TNS
-238 ns (37,320 cells, 6,501 um2, 55.8% utilization). The run log of the
stages reads:

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   floorplan                 -948.4  -1320014.4     6253.6   0.537    34702 -
   global_place              -202.5   -230801.7     6501.1   0.558    37320 -
   repair_design             -202.5   -230801.7     6501.1   0.558    37320 -
   detail_place              -198.5   -238250.0     6501.1   0.558    37320 -

The floorplan row is before any buffering.

2. Remaining paths
==================

The five worst paths are listed below.

=====  =================================================================  =========
Rank   Path                                                               Slack
=====  =================================================================  =========
1      ``u_timer.advanced_b`` to ``u_owed_a.parked_signature[14]``         -198.5 ps
2      the same to ``parked_signature[8]``                                 -196.3 ps
3      the same to ``parked_signature[12]``                                -183.9 ps
4      ``head_tag_a[0]`` to ``head_signature_b[6]``                        -181.1 ps
5      ``advanced_b`` to the store A read address                          -181.0 ps
=====  =================================================================  =========

Paths 1 to 3 and 5 run from the registered time-base advance through the due
vector, the lowest-due priority pick and a 64-way select. Path 4 runs from
the head tag through the owed and holder lookups, the rule decision and the
slot choice. The SRAM read into the partner CRC met timing with 54.7 ps of
slack. The ingress CRC flag of a bypassed head missed by 33.6 ps.

3. Next fix
===========

The lowest-due pick and its signature and plane are to be computed one cycle
ahead from the due-next state, the head tag is to be kept decoded, and the
vote stage's partner select is to be registered at S1.

Placement of the same logic varied by about 30 ps between runs whose source
differed only in form. An attempt with four parallel due-pick encoders gave
-370 ps and 42,663 cells and was reverted.
