.. ===========================================================================
.. p24_top_on_p23.rst : top revision A on the slice of run P23
.. ===========================================================================

===============================================
Run P24: top revision A on the slice of run P23
===============================================

1. Change
=========

The top from its floorplan (synthesis unchanged) on the views, netlist and
GDS of run P23's slice, 8 threads, with the ECO changes of P23: the SDC read
after the parasitics, threshold swaps in place keeping their wires, no pin
swaps, repeaters on long wires that miss the slew limit, and a delay cell
(``BUFx2_ASAP7_75t_R``, where setup has 60 ps of room) in front of each pin
that misses hold on the extracted parasitics.

The delay cell answers run P22's one hold miss: in one session on P22's
final database the hold repair buffered a side branch of ``fault_late``'s
net and its new estimate read +27.0 ps, where routing had given -3.5 ps in
both ECO rounds. A ``BUFx2_ASAP7_75t_R`` in front of the scan input took the
same endpoint to +43.6 ps on the estimate.

2. Attempt a: two ECO rounds at 0 ps
====================================

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   cts                          0.0         0.0    52359.0   0.685    27421 -
   global_route                -6.8        -6.8    52403.3   0.685    27856 0
   detail_route                -6.8        -6.8    52403.3   0.685    27856 drc=0
   [INFO FLW-0067] slice pins 242.4 ps, taps 512.7 ps, slice insertion 270.3 ps

   eco round 1  before slow setup +1.3 ps, fast hold -1.7 ps (TNS -30.4)
                FLW-0118 delay cells at failing hold endpoints: 44 inserted
                688 hold buffers; 4641 nets changed; overflow 99; 0 markers
   eco round 2  before slow setup -118.5 ps (TNS -339.5), fast hold -3.6 ps
                FLW-0118: 7 inserted; 57 hold buffers; repaired +0.9 ps (estimate)
                2231 nets changed; overflow 842; 0 markers

   final      mode  corner  setup_wns  setup_tns  hold_wns
              func  slow       -42.4      -57.7      14.2
              func  typical    132.6        0.0       7.2
              func  fast       232.8        0.0       2.2
              shift slow       704.0        0.0      30.0
              shift fast       829.7        0.0       8.6

Hold now passes at every corner (the P22 miss is gone). Setup misses at SS
on two endpoints, both plane inputs into the west column of slice 2:

.. code-block:: text

   plane_b_flit[513] -> g_edge[2].u_west_b.slice_flit[161]   -42.4 ps
     425.0  908.8 ^ input external delay (reference: a south-band register)
     164.6 1086.5 ^ hold8464/Y (HB4xp67_ASAP7_75t_R)   7.9 fF, slew 190 ps
     199.7 1291.0 ^ hold5264/Y (HB4xp67_ASAP7_75t_R)   5.4 fF
      75.9 1368.9 ^ input2005/Y (BUFx2_ASAP7_75t_R)
   plane_b_flit[497] -> g_edge[2].u_west_b.slice_flit[145]   -15.4 ps

The two hold cells come from the tree stage's hold repair (3,451 hold
buffers there), and each drives a long wire at SS. The ECO's setup repair
sizes and swaps only, and its estimate of the rerouted nets was 43 ps too
good. Fix tried next: a third ECO round at a 40 ps margin (commit 432e800).

3. Attempt b: third ECO round at 40 ps
======================================

Rounds 1 and 2 repeat attempt a exactly (same figures at 8 threads).

.. code-block:: text

   eco round 3  before slow setup -39.0 ps (TNS -51.1), fast hold +6.2 ps
                FLW-0118: 0 inserted; 12 hold buffers; 20 threshold swaps
                repaired +41.3 ps (estimate); 636 nets changed; overflow 0; 0 markers

   final      mode  corner  setup_wns  setup_tns  hold_wns  slew cap fanout
              func  slow        38.9        0.0      28.9     0   0    0
              func  typical    191.4        0.0      14.7     0   0    0
              func  fast       270.9        0.0       5.1     0   0    0
              shift slow       704.0        0.0      30.5     0   0    0
              shift typical    788.2        0.0      17.2     0   0    0
              shift fast       829.7        0.0      10.1     0   0    0
   [INFO] write_gds: final.gds top hollowware, 555728 instances, 210 cells
   stage summary: eco  area 52484.2 um2, util 0.686, 28664 cells, drc=0

Twenty threshold swaps at a 40 ps margin took the two plane inputs from
-39.0 ps to +38.9 ps at SS after routing. The hold cells of the tree stage
stay; that stage reads the SDC before its parasitics, as the ECO did before
run P23 (flow/cts.tcl, not changed in this run, since the slice shares it).

4. Sign-off
===========

S8 is ``signoff run signoff/hollowware.toml --record`` on this database
(-j 6, 27 minutes); S9 the same on revision B's database of run P25.

.. code-block:: text

   S8  PASS  slack        setup +38.9 ps SS, hold +5.1 ps (row hollowware:slack:hold/* passes)
       PASS  electrical   (the slew and port-buffer rows pass)
       PASS  routing, lvs, drc, power (270.98 mW)   (their rows of run T1 pass)
       FAIL  ir           drop/VDD 9.192 % (at most 2), 64.3 mV at u_slice1 (127.233, 192.729)
                          drop/VSS 8.828 % (at most 2), 61.8 mV at u_slice1
       FAIL  clocks       port_skew/func/SS/core_clk 0.053624 ns (at most 0.04715),
                          voted_flit[41] at 0.3992, mean 0.4528; 696 of 2144 port registers over
       FAIL  crossings    other/reg_rdata[29]: the listed crossing to scan_out matches none
       open  levels       the slice's run S7 fails
       SIGNOFF FAIL hollowware: 19 passed

   S9  PASS  slack (setup +39.5 ps, hold +10.1 ps), clocks, routing, drc, lvs, power (270.5 mW)
       FAIL  ir (9.19 % / 8.83 %), crossings (the same entry), levels
       SIGNOFF FAIL hollowware_b: 27 passed

The crossing entry named the last flop of the reg_clk scan chain of an older
stitch (``reg_rdata[29]``); the chain now ends at ``reg_rdata[26]``, and no
crossing reaches ``scan_out`` since shift mode's scan_out[9] counts against
reg_clk (issue item 7), so the entry is removed from both configurations.

Own checks on P23 and P24 (``make own-checks`` targets, 2 threads):

.. code-block:: text

   flat timing   FLAT PASS: worst reported slack +15.9 ps at SS func, +1.4 ps at FF func,
                 +26.8 ps SS shift, +4.4 ps FF shift
   vt-share      slice 3.5 %, top 0.1 % SLVT (limit 35 %)
   xcheck        XCHECK PASS, 163 cycles
   summed drop   VDD 0.457 + 9.192 = 9.649 %, VSS 0.497 + 8.828 = 9.325 % (at most 3 %) FAIL

The drop map of S8 (``ir/VDD.voltage.csv``, one row per instance): the
four slices are the four lowest rows, each a single node at the slice's
middle on M1 (0.6357 to 0.6395 V); the lowest of the top's own cells is
0.6809 V (2.7%), a clock buffer in the channel just below slice 1's middle.
All 24 VDD straps on M7 (10.8 um pitch) and the 12 on M9 cross the slices
and the slice's nine M6 supply rails in the final DEF. How the run spreads a
slice's current over its supply pins has not been traced; the grid has not
been changed.
