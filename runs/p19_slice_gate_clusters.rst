.. ===========================================================================
.. p19_slice_gate_clusters.rst : slice tree with clock gates clustered by unit
.. ===========================================================================

========================================================================
Run P19: slice tree with clock gates clustered by unit, three ECO rounds
========================================================================

1. Diagnosis
============

Sign-off run S3 on run P15's slice failed hold at the plane inputs (-15.7
ps SS, -31.3 ps FF) and port-register skew (70.9 ps against 47.15 ps), both
at plane B's skid entries. On P15's database at FF, with S3's parasitics,
the entries behind gates 0 to 2 of ``u_ingress_b`` were clocked 52 ps after
the registers' mean (273 against 221 ps; 63 ps at SS). The tree builder
treats the slice's 14 clock gates as macro sinks, clusters them four at a
time within 56 um, and balances that tree against the registers' tree with
delay buffers. One of its leaves (``clkbuf_leaf_1_core_clk``, x = 98 um)
drove the egress output gate at x = 218 um and a delay buffer ahead of
three of plane B's entry gates at x = 55 um.

2. Change
=========

The slice's settings cluster clock gates only with their own unit's gates
(``cts_gate_clustering``: at most five within 20 um). Nothing else of the
slice changed: synthesis, floorplan and placement rebuilt identical
databases (``cmp`` against P15's ``2_floorplan``, ``3_1_global_place`` and
``3_3_detail_place``). The ECO stage ran its three rounds (margins 20, 20
and 60 ps), with 8 threads throughout.

3. Result
=========

Mean clock arrival by unit at the tree stage, slow corner, placement
estimate:

.. code-block:: text

   unit              P15      P19
   all registers    364.5    327.6 ps
   u_ingress_a      373.4    332.1
   u_ingress_b      361-377  335-343
   u_egress         368.6    338.1
   u_log            392.0    313.7
   u_scoreboard     354.0    322.6
   delay buffers        8        1

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   cts                        -11.8       -11.8     6420.2   0.594    36656 -
   global_route               -59.5     -3311.2     6466.7   0.598    37274 0
   detail_route               -59.5     -3357.9     6466.7   0.598    37274 drc=0
   eco (round 1)                -          -        6485.6   0.600    37513 drc=205
   eco (round 2)                -          -        6486.8   0.600    37526 drc=0
   eco (round 3)                -          -        6490.4   0.601    37545 drc=0

   round 1   before -77.1 ps, repaired +8.4 ps (estimate), 1648 nets
   round 2   before -65.2 ps, repaired +20.1 ps (estimate), 352 nets
   round 3   before  -7.9 ps, repaired +35.6 ps (estimate), 3868 nets

   final      mode  corner  setup_wns  hold_wns  slew
              func  slow        21.1      17.3     1   (place5742/A, 326.95 ps against 320)
              func  typical    158.9      15.4     0
              func  fast       205.4       6.7     0
              shift slow      4300.3      27.9     1

Global route read -59.5 ps against P15's -102.3 ps: the shorter tree (37 ps
less insertion) left more room. SLVT is at 6.0% (2,120 of 35,462 cells,
``make vt-share``).

Round 1's detailed route stopped in its second iteration with DRT-1231 (a
scan input of ``u_ingress_b.entry[678]`` without an access point). The
stage now takes out the wires of the nets around such a pin and routes
again; the restarted route stayed at 205 markers from its fourth to its
30th iteration, and round 2's route cleared them (0 markers). The stop and
the 205 markers are a weakness of the restart: it is left in, since the
next round clears them, but a one-round stage would keep them.

One slew miss remains at SS after the last round (place5742/A, 6.95 ps
over).

4. Sign-off run S5
==================

``signoff run signoff/channel_slice.toml --record`` on this database:

.. code-block:: text

   SIGNOFF FAIL channel_slice (not signed off): 24 passed; failed: slack, clocks, electrical
   setup_slack_func_SS_ns   0.035783        port_skew_ns     0.031391 (limit 0.04715)
   hold_slack_func_SS_ns   -0.000313        clock_slew_ps   40.814
   hold_slack_func_TT_ns    0.003979        ir_drop_pct      0.497
   hold_slack_func_FF_ns   -0.002513        drc_violations   0
   fail hold/func/FF: plane_b_flit[159] to u_ingress_b.entry[690]; 13 of 11110 endpoints miss
   fail slew/func/SS: 1 pins over; worst place5742/A 0.3269 ns (at most 0.32)
   fail pending/setup/func/SS, pending/port_skew/func/*/core_clk: nothing fails under the row

Setup and port-register skew now pass (the pending rows go), hold at the
plane inputs is down from -31.3 to -2.5 ps at FF, and one slew miss is new.
The flow's own final reports read hold +6.7 ps at FF on the same database,
9 ps better than sign-off.

5. Fourth ECO round (stopped, not adopted)
==========================================

A fourth round on this database with hold and slew margins of 20 ps (setup
margin 0) found 4,556 hold endpoints within the margin and then ended twice
inside its first hold-repair iteration with exit status 1 and no message in
its log or output:

.. code-block:: text

   [INFO RSZ-0046] Found 4556 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   5.489 |   0.000 | u_ingress_b.entry[690]$_DFF_P_/D

The round's settings were taken out again, so the committed stage is the
three-round stage that built this database. The cause of the stop is not
traced; a narrower round (the 13 failing endpoints and the one slew pin by
insert_buffer and a resize) is the next attempt.

6. Picture
==========

``doc/images/channel_slice_routed.png`` is this run's final DEF, drawn by
``scripts/layout_picture.py`` (640 x 140 pixels).
