.. ===========================================================================
.. r2_release_1_1.rst : make signoff from a clean checkout (release 1.1)
.. ===========================================================================

==============================================================
Run R2: ``make signoff`` from a clean checkout (release 1.1)
==============================================================

1. What ran
===========

``git clone`` of main into an empty folder (``/var/cache/hollowware/rel2``,
so ``build/`` started empty), then ``make -j2 THREADS=8 signoff`` at commit
236ab38, started at 18:04 UTC on 2026-12-25. Before any sign-off run had
started, while the slice's ECO ran, the clone was moved on to commit
3d8546a, which empties ``signoff/pending`` and changes nothing else; make
reads no pending file, and every sign-off run read the new one. The target
ran the three sign-off runs with ``--record`` (S24 slice, S25 revision A,
S26 revision B), the own checks and the shift simulations of both final
netlists, as one make command.

The clone lies outside the project's folder, so the command's ``lock``
check had nothing to compare there (N/A, as in release 1.0's runs). In
the project's folder, ``signoff run --only lock`` passes at all three
configurations on the same locked files (commit 07cb8e1, after the run).

2. Changes since run P30
========================

- Flop names (commit 254efc6). Synthesis named the scoreboard's tag array
  ``signature`` (48 entries of 16 bits) as three words of 256 bits: Yosys's
  ``memory_share`` joined the write ports of neighbouring entries into one
  wide port. The netlist's ``u_scoreboard.signature[1][0]`` was entry 16,
  bit 0, where the RTL's is entry 1, bit 0; 32 flop names were the RTL
  names of other registers and 720 were names that the RTL does not have.
  The sign-off command's ``rtl`` check paired registers by those names
  (S7, S12, S15, S18 to S20: 61 of 5330 registers differing), and the
  pending row had put this down to the command; the points show that the
  names were the flow's. ``flow/synth.tcl`` now runs synth's coarse part
  with ``memory -nomap -nowiden`` and without ``fsm`` (Yosys had
  re-encoded the top's request machine in five flops, ``state[0..3]`` and
  one named after the decoded output ``window_request``, where the RTL's
  state register has three bits). Synthesis ends with
  ``scripts/check_flop_names.py``, which holds every flop name, less the
  cell suffix, to the register bits of the elaborated RTL
  (``reports/rtl_registers.json``) and fails on any other name or on a
  name given twice.
- The tree stage reads the SDC after the clock net repair, the placement
  and the parasitic estimate, so that its reference register is chosen on
  the finished tree (commits 254efc6, 0883b54). On run P30's revision B
  the stage came out the same as before, to the cell: the change did not
  move the tree stage's result there (a run by hand of the tree stage on
  P30's placed revision B).
- The ECO reads the SDC again after the port-register balance (commit
  254efc6), and the balance puts its delay cells behind each tap instead of
  ahead of it (commit 236ab38). Section 5 gives the cause.

3. Flop names
=============

.. code-block:: text

   check_flop_names.py    c5ad8c0's netlists       this run's netlists
   channel_slice          FAIL, 720 names          PASS, 5330 flops
                          (u_scoreboard.signature[0][16] and up)
   hollowware             FAIL, 2 names            PASS, 5187 flops
                          (u_control_registers.state[3], window_request)

The check was run by hand on c5ad8c0's netlists (run P30's, from run R1's
build), with the register list of the same RTL; ``make
test-flop-names-check`` runs it in CI on a bad case of eight 4-bit entries
named as two 16-bit words (``tests/cases/flop_names``).

The names are not the only change in the netlists. Without the widening
the memory's write and read logic is built per entry, and ABC maps the
cones around it anew: the slice synthesises to 28,366 cells (28,289 before)
and the top to 15,091 cells with 5,187 flops (15,101 and 5,189; the
state machine keeps its three-bit encoding). So the placement and routing
did not come out the same as run R1's (which repeated P23's): the slice's
worst paths are the same ones (``head_tag_b`` into
``u_scoreboard.due_now``) and read -100.4 ps after detailed routing, where
R1 read -59.5 ps; its three ECO rounds closed them (+26.0 ps at SS in the
final reports, against +34.5 ps in R1). Why the remapped cones are 41 ps
slower on that path was not traced further. The slice's model changed with
it: its clock insertion, which the top's tree allows for, is 310.7 ps at SS
(270.3 ps in R1), and at ``plane_a_flit[74]``, the top's worst input, the
model asks 382.4 ps of setup and 207.6 ps of hold at SS (341.8 ps and
158.6 ps in P30's views), so the top started its ECO at -40.5 ps (A).

4. Results
==========

.. code-block:: text

   stage          slice  wns_ps   cells    top A  wns_ps   cells    top B  wns_ps   cells
   detail_place          -85.1    32,574          -5.3    23,369            0.0    23,328
   cts                    -3.6    37,060         -36.2    29,035          -34.0    29,185
   global_route         -100.4    37,876         -39.4    29,414          -57.2    29,353
   detail_route         -100.4    37,876         -39.4    29,414          -57.2    29,353
   eco, 3 rounds           0.0    38,247           0.0    29,919            0.0    29,748

   ECO rounds (before: slow setup, fast hold on the extraction)
   slice    1  -124.7 / -21.2 ps   264 + 17 hold buffers, 0 markers
            2   -59.0 /  +5.4 ps    56 hold buffers, 0 markers
            3    +2.8 /  +7.5 ps     7 + 18 hold buffers, 0 markers
   top A    1   -40.5 /  -3.4 ps   6 balance cells, 2 endpoint delay cells, 274 hold buffers, 0 markers
            2    -2.5 /  +0.3 ps   7 balance cells, 123 hold buffers, 0 markers
            3   -10.8 /  +6.7 ps   2 balance cells, 23 hold buffers, 0 markers
   top B    1   -61.2 /  -6.5 ps   12 balance cells, 7 endpoint delay cells, 233 hold buffers, 0 markers
            2    -8.1 /  +5.3 ps   3 balance cells, 1 endpoint delay cell, 65 hold buffers, 0 markers
            3    -3.9 / +10.0 ps   4 balance cells, 1 endpoint delay cell, 22 hold buffers, 0 markers
   reroute step: nothing to do at either revision (0 markers)

   final    mode  corner   slice setup  hold   A setup  hold   B setup  hold
            func  slow          +26.0  +27.0     +31.4  +18.4    +30.4  +16.0
            func  typical      +130.6  +14.9    +191.2  +10.6    +194.1  +13.1
            func  fast         +158.7   +7.6    +269.2   +4.1    +275.7   +7.5
            shift slow        +4270.4  +27.1    +721.3  +25.6    +720.7  +16.0
            shift fast        +4560.0   +9.4    +832.0   +5.4    +831.8  +10.1

   S24  channel_slice  SIGNOFF PASS, 26 passed (lock, frozen, antenna, rebuilt, levels,
                       goals, faults, record N/A)
                       setup +26.0 ps, hold +7.6 ps (FF), port skew 42.5 ps at SS,
                       drop 0.420% / 0.562%, 61.59 mW, clock slew 29.2 ps (TT); rtl 6 of 6
   S25  hollowware     SIGNOFF PASS, 28 passed (lock, frozen, antenna, rebuilt, faults,
                       record N/A); levels pass on S24
                       setup +31.4 ps, hold +4.1 ps (FF), port skew 35.9 ps at SS,
                       drop 1.030% / 1.072%, 271.59 mW, clock slew 24.5 ps (TT)
   S26  hollowware_b   SIGNOFF PASS, 29 passed (lock, antenna, rebuilt, faults, record N/A)
                       setup +30.4 ps, hold +7.5 ps (FF), port skew 38.3 ps at SS,
                       drop 1.037% / 0.995%, 271.50 mW, clock slew 41.8 ps (TT),
                       die 71,361 um2
   check-revision-b    2284 of 2284 checks pass

Own checks (the same make command):

.. code-block:: text

   xcheck         XCHECK PASS, 163 cycles
   vt-share       slice 3.6% SLVT (1,287 of 36,164 cells), top 2.4% (590 of 24,582)
   flat timing    revision A  SS func setup +26.0 ps, hold +18.4; FF func setup +244.6, hold +6.7
                              SS shift +721.3 / +27.1; FF shift +832.0 / +9.4   FLAT PASS
                  revision B  SS func setup +26.0 ps, hold +10.4; FF func setup +263.8, hold +9.4
                              SS shift +720.7 / +16.0; FF shift +831.8 / +9.4   FLAT PASS
   summed drop    A: VDD 0.420 + 1.030 = 1.450%, VSS 0.562 + 1.072 = 1.634%
                  B: VDD 0.420 + 1.037 = 1.457%, VSS 0.562 + 0.995 = 1.557%  (at most 3%)
   output-spread  PASS at SS, TT and FF; widest 7.05% at SS (log_valid), derate 0.85
                  against at most 0.883
   scan shift     slice 2 of 2 chains, top 10 of 10 (final netlists), SCAN PASS
   make           exit 0 at 20:31 UTC, 2 h 27 min after the start

By hand, after the run, on its databases:

   power-parts    slice 17.59 mW standard cells, 35.00 mW register files (Liberty),
                  9.00 mW specified; top A 13.25 / 5.96 / 6.00 mW and 246.38 mW of
                  slices; top B 13.16 / 5.96 / 6.00 / 246.38 mW; POWER PARTS PASS
   top output     scripts/output_spread.tcl on revision A: widest 8.63% at SS
   spread         (reg_rdata[1]), 6.18% at TT, 5.79% at FF (reg_ack)

Every bar that S20, S21 and S23 passed passes again. The slice has less
room than in S20 on setup (+26.0 ps against +34.5 ps) and port skew
(42.5 ps against 31.0 ps, limit 47.15 ps); revision A's hold at FF is
+4.1 ps (+9.5 ps in S21), and revision B's clock slew at TT 41.8 ps
(17.4 ps in S23, limit 60 ps).


5. Revision B's hold repair and its cause
=========================================

In run P30, round 1 of revision B's ECO put 1,115 endpoint delay cells and
350 hold buffers into the top; revision A's round 1 put none and 76. The
rounds were timed again by hand on P30's routed databases
(``5_2_detail_route``), each extracted as the ECO extracts it, with the
ECO's own procedures, at 3 threads:

.. code-block:: text

                                   FF hold misses   worst     where
   revision A, before the balance        0          +4.8 ps
   revision A, after the balance         0          +3.9 ps   (7 cells ahead of taps)
   revision B, before the balance       73         -15.2 ps   u_slice3/log_data into
                                                              g_link[3]'s spill registers
   revision B, after the balance      1116         -47.0 ps   707 under clock_tap_east2,
                                                              301 under clock_tap_east1, ...
   the same, SDC read again           1114         -47.0 ps
   revision B, cells behind the taps    73         -15.2 ps

The worst path after the balance, from ``u_slice0``'s ``voted_flit[138]``
into ``g_edge[0].u_east.spill_flit[138]`` at FF, reached the east taps
through ``wire7594`` and the new delay cell ``eco1_clock_delay_4``, which
read 113.2 ps. That cell had been put ahead of ``clock_tap_east2_gated``
on net7593, the east column's routed feed (24.4 fF of wire, six taps,
driven from 150 um away). Changing that net's pins took it off its
extraction, and the session timed the whole feed on its placement estimate
instead, which reads the long feed far later than routing does (run P24's
record: 374 ps estimated, 177 ps routed at SS). Every tap on the feed came
late, and the hold of every register under them with it. Revision A's
balance cells all went onto short nets between the tree stage's own delay
cells, so the estimate cost nothing there; revision B's
``clock_tap_east2_gated`` has no tree-stage delay cell, so its cell went
onto the feed itself.

The reference register played no part: reading the SDC again after the
balance left 1,114 of the 1,116 misses. The tree stage's order did not
either (section 2). The balance now puts its cells behind the tap, on the
tap's own output net, so that no routed feed loses its extraction.

6. Cells, area and power, before and after
==========================================

Before is run P30 (c5ad8c0's flow, R1's slice), after is run R2. The two
differ in more than the ECO: R2's slice is the renamed one and its model
asks more of the top (section 3). The ECO's counts are summed over its
three rounds.

.. code-block:: text

                                  revision A          revision B
                                  P30      R2         P30      R2
   endpoint delay cells (ECO)       0        2        1115       9
   hold buffers (ECO)             170      420         358     320
   balance cells (ECO)             15       15           6      19
   cells after the ECO         29,416   29,919      31,008  29,748
   cell area after the ECO     52,544   52,562      52,685  52,551 um2 (placed
                                                             cells and macros)
   power (TT, sign-off)        270.97   271.59      271.30  271.50 mW
                               (S21)    (S25)       (S23)   (S26)

Revision B's endpoint delay cells and hold buffers together (329) are
fewer than revision A's (422), within the issue's bar of twice revision
A's. Round 1 alone: B 7 + 233, A 2 + 274. Revision B's cells fell by
1,260 and its area by 134 um2, while revision A's rose by 503 cells. Where
revision A's added hold buffers sit was not counted. The new slice's model
asks more hold at its 708 plane inputs: 39.4 ps more on average at SS and
22.7 ps at FF (at most 105.7 and 69.3 ps, at ``plane_b_valid``), and
34.8 ps and 20.0 ps less setup, against P30's views; its clock insertion
is 40 ps longer (section 3).
