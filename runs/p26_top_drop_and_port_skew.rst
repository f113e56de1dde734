.. ===========================================================================
.. p26_top_drop_and_port_skew.rst : top drop and port skew of run P24 fixed
.. ===========================================================================

================================================
Run P26: the top's static drop and port skew
================================================

1. Starting point
=================

Sign-off S8 on run P24 failed the top in two classes, at SS:

.. code-block:: text

   ir      drop/VDD 9.192 % (at most 2), 64.3 mV at u_slice1 (127.233, 192.729)
           drop/VSS 8.828 % (at most 2)
   clocks  port_skew/func/SS/core_clk 0.053624 ns (at most 0.04715),
           voted_flit[41] at 0.3992, mean 0.4528; 696 of 2144 port registers over

2. Drop: where the analysis puts a slice's current
==================================================

In S8's current map (``ir/VDD.current.csv``) each slice draws its 61.46 mW
(88 mA) through its nine M6 supply rails, and on the middle rail the whole
flow leaves one node at x = 127.233 um, the middle of the slice, towards the
two nearest M7 straps (4.1 and 3.9 mA on the two M6 segments). The solver
ties one node at the middle of each supply pin rectangle to the instance,
and the slice's LEF gave each M6 rail as a single rectangle of 226 um. So
the slice's current entered the top's grid at nine points in one column,
and the thin M6 and M7 wires around that column carried it.

The slice draws its current from those rails through every M5 to M6 via.
The abstract stage (``flow/abstract.tcl``) now writes each supply rail as
one rectangle per M5 strap of its net, cut halfway between neighbours: 132
pieces a rail, 1,188 per net. The metal is the same, as are all signal pins
and obstructions (the two LEFs compared line by line outside VDD and VSS).

Before the rerun, the top's drop was solved again in an analysis session of
its own on P24's final DEF with the same instance powers, resistances and M9
sources as S8 (a diagnosis script, not committed):

.. code-block:: text

   slice LEF                       VDD drop   worst node
   M6 rails whole (as P24)         9.19 %     u_slice1, 0.6357 V
   M6 rails cut at the M5 straps   1.28 %     a top cell at (11.8, 215.2), 0.6911 V
   (VSS, rails cut)                1.25 %

The solver still joins all pieces of a slice's pin through one node, so the
slice's own grid is not part of the top's figure. The slice's run gives
that part (0.457% on VDD in S7), and the summed drop adds the two.

3. Port skew: the east column's feed
====================================

A diagnosis session on P24's final database (extracted SPEF, SS) listed the
port registers' clock arrivals by group:

.. code-block:: text

   group                  registers   mean (ps)   range (ps)
   west columns, slices 0-2  1068     511 - 517   508 - 522
   west column, slice 3       356       537       534 - 540
   voted_flit (east)          704       446       429 - 469
   north band                   6       493

The tree stage (``flow/hollowware/clock.tcl``) had balanced every tap to
within 15 ps on placement estimates. The east taps are fed by a net that runs
along the south band and up the east column, about 500 um with two
repeaters. On the estimates of the tree stage that feed took 374 ps from
``clock_tap_root_east`` to the tap's delay cell; routed and extracted it took
177 ps. The west feed is short and its estimate held (537.2 against 539.8
ps at the same register). The east registers so arrived early once routed.

The ECO (``flow/eco.tcl``) now measures, in each round and on the extracted
parasitics, the mean SS arrival of the port registers under every clock tap,
and puts delay cells (``BUFx2_ASAP7_75t_L``, 20 ps each) in front of each
tap whose registers are early, the nearest whole number of steps to the mean
of all port registers. A level turns it on with ``port_balance_cell``; the
top does, the slice does not. The tree stage is unchanged.

4. Run
======

The top from its floorplan on the new slice views (the slice itself is
P23's, unchanged), 8 threads, flow at commit ca22a22. Placement, tree and
routing repeat P24 exactly, since the pin pieces cover the same metal.

.. code-block:: text

   stage summary: cts           0.0     0.0   52359.0  0.685  27421
   stage summary: detail_route -6.8    -6.8   52403.3  0.685  27856  drc=0

   eco round 1  before slow setup +1.3 ps, fast hold -1.7 ps
                FLW-0122 port register balance: mean 477.6 ps over 2145 registers, 7 delay cells
                (east2_gated -44.9 ps: 2, east1_gated -23.1: 1, east0/1/2 -27.6/-34.2/-25.2: 1/2/1)
                45 endpoint delay cells, 686 hold buffers; overflow 99; 0 markers
   eco round 2  before slow setup -122.4 ps (TNS -419.5), fast hold +1.9 ps
                FLW-0122: mean 492.7 ps, 8 delay cells; repaired +2.5 ps (estimate)
   eco round 3  before slow setup -0.9 ps, fast hold +9.6 ps
                FLW-0122: mean 498.2 ps, 1 delay cell (groups now -12.0 to +22.4 ps)
                repaired +41.5 ps (estimate); 0 markers

   final      mode  corner  setup_wns  hold_wns
              func  slow        45.0      25.2
              func  typical    192.0      13.6
              func  fast       271.0       4.9
              shift slow       704.0      30.0
              shift typical    788.2      17.3
              shift fast       829.7       7.0

Between rounds the west taps grew later by up to 21 ps (west0 500.7 to
521.8 ps), and each round padded what had fallen behind; 16 delay cells in
all. Note that the balance only ever adds delay.

5. Sign-off
===========

S10 is ``signoff run signoff/hollowware.toml --record`` on this database.

.. code-block:: text

   S10  PASS  ir      drop/VDD 1.2784 % (at most 2), 8.95 mV at _16426_ (11.691, 215.19)
                      drop/VSS 1.2209 % (at most 2), 8.55 mV
        PASS  clocks  port_skew/func/SS/core_clk 0.028074 ns (at most 0.04715), mean 0.4668,
                      0 of 2144 over; TT 14.8 ps, FF 12.2 ps
        PASS  slack (setup +45.0 ps, hold +4.9 ps), electrical, routing, drc, lvs,
              power (270.96 mW), rtl, equiv, crossings, gatesim, mutants, coverage
        open  levels  the slice's run S7 fails rtl
        SIGNOFF FAIL hollowware: 26 passed; failed: ir, clocks (their pending rows,
              which nothing fails under any more; removed)

The drop's worst node is now one of the top's own cells in the west column
beside slice 1, not a slice.

S10 failed only on the two pending rows that nothing failed under. The
slice's sign-off was then run again on P23 (S12, unchanged database, with
its rows brought up to date and its ``rtl`` row tried again): the same 61
registers differ, and the run is SIGNOFF OPEN on that ``tool:`` row. S13 is
the top's run after it:

.. code-block:: text

   S12  channel_slice  SIGNOFF OPEN: 26 passed; open: rtl
   S13  hollowware     SIGNOFF OPEN: 28 passed; open: levels

Own checks on P23 and P26:

.. code-block:: text

   flat timing   FLAT PASS: worst reported slack +25.2 ps at SS func, +9.6 ps at FF func,
                 +26.8 ps SS shift, +10.0 ps FF shift
   vt-share      slice 3.5 %, top 0.2 % SLVT (limit 35 %)
   xcheck        XCHECK PASS, 163 cycles
   summed drop   VDD 0.457 + 1.278 = 1.735 %, VSS 0.497 + 1.221 = 1.718 % (at most 3 %) PASS
   scan shift    10 of 10 chains on the final netlist

The flat timing target had named only its script as a prerequisite, so a
first ``make flat-timing`` after this run printed P24's reports again; it
now depends on both levels' final databases.
