.. ===========================================================================
.. p27_revision_b_on_p26.rst : top revision B with the fixes of run P26
.. ===========================================================================

=================================================
Run P27: top revision B with the fixes of run P26
=================================================

1. Change
=========

Revision B's stage (``make gds-top-b views-top-b final-top-b``, 7 threads,
run beside P26's routing) from run P26's global placement, on the slice
views with the supply pins cut at the M5 straps and with the ECO's port
register balance (flow at commit ca22a22). Placement and routing repeat run
P25, since P26's global placement equals P24's.

2. Result
=========

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   cts                          0.0         0.0    52335.6   0.745    27149 -
   global_route                -1.9        -1.9    52393.9   0.745    27718 0
   detail_route                -1.9        -1.9    52393.9   0.745    27718 drc=0
   eco                          0.0         0.0    52550.2   0.748    29560 drc=0

   eco round 1  before slow setup +15.3 ps, fast hold -4.2 ps
                FLW-0122 port register balance: mean 464.6 ps over 2145 registers, 6 delay cells
                (east2_gated -28.9 ps, east1 -19.4, north -17.5, east2 -11.1, east0/1_gated -10.0/-10.4)
                RSZ-0046 1235 endpoints with hold violations; 1080 endpoint delay cells, 94 hold buffers
                5889 nets changed; overflow 0; 0 markers
   eco round 2  before slow setup -41.9 ps (TNS -47.4); 2 delay cells; 15 nets changed; 0 markers
   eco round 3  before slow setup +23.2 ps; 1 delay cell; 29 nets changed; 0 markers

   final      mode  corner  setup_wns  hold_wns  slew cap fanout
              func  slow        40.1      18.1     0   0    0
              func  typical    184.9      14.5     0   0    0
              func  fast       267.7      10.0     0   0    0
              shift slow       691.9      29.2     0   0    0
              shift typical    775.4      16.7     0   0    0
              shift fast       821.8      10.0     0   0    0

The balance's delay cells came after the SDC was read, so round 1's hold
repair still timed the port budgets from the reference register chosen
before them. The east registers, clocked 20 ps later, then missed hold from
the slices' outputs on 1,235 endpoints, and the ECO put 1,080 delay cells in
front of them (1,800 cells more than P25). They pass with +10.0 ps at FF,
but part of them may be surplus once the budgets follow the new arrivals;
this was not measured.

3. Sign-off and own checks
==========================

S11 is ``signoff run signoff/hollowware_b.toml --record`` on this database.

.. code-block:: text

   S11  PASS  ir      drop/VDD 1.0796 % (at most 2), 7.56 mV at _16365_ (11.583, 210.33)
                      drop/VSS 1.0669 % (at most 2)
        PASS  clocks  port_skew/func/SS/core_clk 0.023031 ns (at most 0.04715), 0 of 2144 over
        PASS  slack (setup +40.1 ps, hold +10.0 ps), frozen (logic, ports, pin order),
              goals (die area 71,469 um2 against 71,470 and 77,700; payload 542.95 Gb/s),
              routing, drc, lvs, power (270.96 mW), crossings
        open  levels  the slice's run S7 fails rtl
        SIGNOFF FAIL hollowware_b: 28 passed; failed: ir (its pending row, which
              nothing fails under any more; removed)

``make check-revision-b REVISION_B_STAGE=final`` on P26 and P27: 2284 of
2284 checks pass (channels 5.922, 6.306 and 5.922 um).

S11 failed only on its stale pending row. S14 is the same run after the row
was removed and after the slice's run S12 (OPEN on its ``tool:`` row):
SIGNOFF OPEN, with ``levels`` the only open check (see run P26's record).

Flat timing of revision B (``make flat-timing-b``, added in this run; the
script reads revision B's netlist and SPEF in place of revision A's) fails:

.. code-block:: text

   corner  mode   setup_wns  hold_wns  hold_tns
   slow    func     0.0        -6.8     -56.4
   fast    func     0.0        -2.8     -18.5
   slow    shift    0.0         0.0       0.0
   fast    shift    0.0         0.0       0.0

   -6.8  u_slice3/log_data[1]$_DFF_P_ -> g_link[3].u_link.spill_data[1]$_DFF_P_ (SS)
         launch clock 386.9 ps inside the slice, data at D 505.2 ps;
         capture clock 505.3 ps, uncertainty 8.0, CRPR -4.6, hold 3.3

Every failing endpoint is a ``spill_data`` bit of slice 3's link register.
The top's own timing (S14) reads +18.1 ps on the same path: the slice's
Liberty view gives one clock-to-output table for each output (383 ps at
1.44 fF for ``log_data[1]`` at SS), and the top uses it for hold as well.
Revision A passes flat with +9.6 ps at FF on P26. No fix has been tried;
the item stands in ``signoff/pending`` as ``flat_timing_b``.
