.. ===========================================================================
.. p1_fence_input.rst : first slice placement, fence input cone
.. ===========================================================================

=====================================
Run P1: first placement of the slice
=====================================

1. Result
=========

The first complete slice RTL was synthesized (31,339 cells) and placed on the
designed floorplan at 53.7% utilization. Detailed placement ended at a WNS of
-803 ps. The worst endpoints were all owed-list records:

.. code-block:: text

   u_scoreboard.u_owed_a.record_tag[0][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  889.86 1692.78 -802.92 (VIOLATED)
   u_scoreboard.u_owed_a.record_tag[1][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  889.78 1691.47 -801.69 (VIOLATED)
   u_scoreboard.u_owed_b.record_signature[1][7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  883.59 1682.94 -799.34 (VIOLATED)

The worst path started at the ``fence_a`` input:

.. code-block:: text

   Startpoint: fence_a (input port clocked by core_clk)
                         377.2  377.2 v input external delay
       4   12.3   47.5   27.6  404.8 v fence_a (in)
      18   19.8   27.7   50.4  455.2 v wire1937/Y (BUFx16f_ASAP7_75t_R)
      30   37.0   37.3   43.1  503.6 v load_slew1936/Y (BUFx16f_ASAP7_75t_R)
      34   32.9   40.6   67.2  602.3 v load_slew1935/Y (BUFx16f_ASAP7_75t_R)

2. Cause
========

The fence input arrives with 40% of the period spent outside the slice and
then fans out to several hundred loads in the S1 decision: every rule, the
output-slot choice and the lone-send counting read it, and the owed-list
append sits at the end of that cone.

3. Fix
======

The slice now registers its fence and window inputs, which still meets the
4-cycle fence requirement, the head's tag, signature and CRC flag are kept in
their own registers, a lone send's owed record is parked for one cycle, and
the due flags are registered (run P3).

========  ===========  ==========
Run       WNS          TNS
========  ===========  ==========
P1        -803 ps      -823 ns
P3        -198.5 ps    -238 ns
========  ===========  ==========
