.. ===========================================================================
.. p8_lookahead.rst : both levels placed at commit 3529832
.. ===========================================================================

=============================================
Run P8: both levels placed at commit 3529832
=============================================

1. Slice
========

With the lookups of the next skid head registered one cycle ahead, the
slice synthesized to 28,289 cells (5,330 flops) and placed at WNS -35.9 ps,
inside the goal of -47 ps. The trial global route had no overflow.

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   floorplan                -1132.8   -930314.6     5806.1   0.537    30782 -
   global_place               -38.1      -190.4     5897.3   0.546    31532 -
   detail_place               -35.9      -186.6     5897.3   0.546    31532 -

Seventeen endpoints fail. The five worst paths are listed below.

=====  ========================================================  =========
Rank   Path                                                      Slack
=====  ========================================================  =========
1      ``plane_a_flit[133]`` to ``u_scoreboard.own_held_a``       -35.9 ps
2      ``plane_a_flit[133]`` to ``u_scoreboard.other_held_a``     -23.9 ps
3      ``head_tag_a[4]`` to ``head_tag_a[5]``                     -16.4 ps
4      ``head_tag_a[4]`` to ``u_owed_a.head_match[3]``            -16.2 ps
5      ``head_tag_a[4]`` to ``u_timer.time_b[7]``                 -11.3 ps
=====  ========================================================  =========

The worst path starts at a tag bit of the plane A input, which the lookahead
now reads in the cycle before the copy reaches the skid head. The macro
column at ``u_store_a`` bank 0 uses 72.6% of its horizontal tracks against
the plan's 70% (floorplan report); it is listed as open.

A lockstep run of this slice against the RTL of commit 42e80b8 (64 tags,
reset delayed by one cycle), comparing every output in every cycle over
30 random seeds and 6.4 million cycles with tags below 48, found no
difference. The harness is not part of the project.

2. Top
======

The top, timed by placed views of this slice, synthesized to 14,001 cells
and placed at WNS -29.5 ps with no trial-route overflow (run P6: -154.9 ps
and 1,292).

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   floorplan                 -574.4   -395754.8    51315.4   0.671    19460 -
   global_place               -29.7       -55.8    51392.4   0.672    20324 -
   detail_place               -29.5       -55.6    51393.0   0.672    20329 -

=====  ========================================================  =========
Rank   Path                                                      Slack
=====  ========================================================  =========
1      ``fence_a`` register to the ``fence_a`` port               -29.5 ps
2      ``u_control_registers.address_q[3]`` to ``read_data[5]``   -26.2 ps
3      ``address_q`` to ``read_data`` (next three)                +4.8 ps
=====  ========================================================  =========

The reset paths from the synchronizer to the four ``core_rst_n`` pins now
have +603.7 ps to +690.6 ps of slack, since the slice registers the reset at
its pin.

3. Not run
==========

Hold, clock trees and routing were not run in P8. The figures come from the
committed flow of commit 42e80b8 with the RTL of commit 3529832.
