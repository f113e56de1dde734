.. ===========================================================================
.. p6_landing.rst : both levels placed at commit bb2367a
.. ===========================================================================

=============================================
Run P6: both levels placed at commit bb2367a
=============================================

1. Result
=========

``make THREADS=6 slice top`` at commit bb2367a rebuilt both levels from
synthesis. The slice repeated run P3 exactly (32,102 synthesized cells,
WNS -198.5 ps, TNS -238 ns, no global-route overflow). The top, now timed by
views of this slice, ended at WNS -154.9 ps:

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   global_place              -176.2      -207.0    54876.5   0.679    20615 -
   repair_design             -176.2      -207.0    54876.9   0.679    20616 -
   detail_place              -154.9      -164.9    54876.9   0.679    20616 -

   Startpoint: core_reset_n$_DFF_P_
   Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by core_clk)
                             -154.9   slack (VIOLATED)
   Startpoint: fence_a$_SDFF_PN1_
   Endpoint: fence_a (output port clocked by core_clk)
                             -10.0   slack (VIOLATED)

The trial global route of the top reported overflow this time, where run P4
reported none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          4687957        310329            6.62%             4 /  4 / 1292

2. Cause
========

The worst top path is the synchronized core reset from the south band to a
slice's ``core_rst_n`` pin. The slice's model carries that pin's internal
fan-out as a large setup time, because inside the slice the reset has 60% of
the period and reaches several thousand flops. Run P4 used views of an
earlier slice whose reset cone was smaller. The overflow was not yet
located; its positions are in the congestion report of the run.

3. Next fix
===========

The reset is to be registered once more inside each slice next to its pin,
with the top's own reset delayed by the same stage so that both levels leave
reset on the same edge, and the slice's reset budget then set to the
near-partner 20%. The fence output path (-10 ps) needs its north-band
register placed closer to the pin.
