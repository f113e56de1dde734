.. ===========================================================================
.. p9_slice_routed.rst : first routed slice and its first sign-off run
.. ===========================================================================

=================================================
Run P9: first routed slice and sign-off run S1
=================================================

1. Result
=========

The slice of commit 3529832 went from synthesis to GDS with the flow of
commit c95d442 (``make final-slice gds-slice views-slice``, 4 and 6
threads). Scan stitching made two chains of 2,665 flops. The clock tree
met setup and hold on placement parasitics, global routing had no overflow
and detailed routing left no DRC marker.

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   detail_place               -36.1      -323.8     5898.1   0.546    31535 -
   cts                          0.0         0.0     6487.8   0.600    37349 -
   global_route               -41.0     -2977.1     6614.0   0.612    39047 0
   detail_route               -41.0     -2977.1     6614.0   0.612    39047 drc=0
   final_func_slow            -50.0     -4148.2     6614.0   0.612   173903 -

The cell counts of the last row include the filler cells. The project's
clock report at the tree gives these arrivals at the register clock pins
(ps, late rising edge):

.. code-block:: text

   corner   group           pins       min      mean       max      skew
   slow     all             5336     337.4     364.9     399.3      61.9
   slow     port            1836     339.8     373.4     399.3      59.5
   fast     all             5336     204.0     228.5     265.9      61.9

2. Sign-off run S1
==================

``signoff run signoff/channel_slice.toml`` on this database took 10 minutes
at 6 jobs. Twenty checks passed, among them routing, drc, lvs, equiv,
crossings, constrained, sdc, power (61.2 mW) and mutants. The failures are
listed below with what became of each.

==============  ==============================================  ===============================================
Check           Tool's line                                     Cause and fix
==============  ==============================================  ===============================================
coverage        ``'__Vfork_1__sync' was not declared``          Verilator's coverage build split the bench's
                                                                initial block inside a fork. The power-up reset
                                                                now runs in two processes (commit 2e09a38).
gatesim         ``unexpected voted flit ffff...`` from ones     The bench judged outputs before the first reset
                                                                had acted. Fixed in the bench (commit 1fa6fb9),
                                                                24 of 24 runs then passed.
structure       ``unread_input: scan_mode``                     An unused test strap, listed under [[allow]].
slack           setup/func/SS -50.0 ps, hold/func/FF -4.1 ps    Extraction against the global-route estimate.
                                                                The ECO stage (run P10) repairs it.
clocks          slew/func/TT 81.9 ps, 16 of 5,330 pins          Leaves behind clock gates. Open.
electrical      slew/SS 0.344 ns at 6 pins, port_buffers 345    Hold buffers on long wires, and no buffer at
                                                                the ports. Port buffers are added in run P11.
ir              drop/VDD 1.60%, drop/VSS 1.47% (limit 1%)       At a register file, whose M4 supply met the
                                                                5.4 um M5 straps only once or twice. Run P11
                                                                adds macro straps every 1.08 um.
record          no row for channel_slice                        A run with ``--record`` is still to come.
==============  ==============================================  ===============================================

The tool's figures: 28,283 synthesized cells, die 11,401 um2, cell area
5,149 um2, wire length 277,060 um, setup slack -0.050 ns, hold slack
-0.004 ns.
