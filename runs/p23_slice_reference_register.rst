.. ===========================================================================
.. p23_slice_reference_register.rst : slice ECO with the port budgets'
.. reference register chosen on extracted parasitics
.. ===========================================================================

=====================================================================
Run P23: slice ECO on extracted parasitics' reference register
=====================================================================

1. Cause
========

Sign-off run S5 on P19 failed hold at the plane inputs by 2.5 ps at FF
(13 endpoints, ``plane_b_flit`` to ``u_ingress_b.entry``), while the flow's
own final report read +6.7 ps on the same database and path.

The port budgets of the SDC name the register nearest the mean clock
arrival (``at_mean_arrival``, sign-off's SDC helper) as the reference of
every input and output delay. That register is chosen once, when the SDC is
read. The flow read the SDC before the parasitics, so the choice was made
on no or estimated parasitics; sign-off reads its SPEF first. One session
on P19's final database at FF, the two orders side by side:

.. code-block:: text

   order            chosen reference register                   hold WNS
   SDC, then SPEF   u_scoreboard.signature[1][237]$_DFFE_PP_/CLK   +6.70 ps
   SPEF, then SDC   u_scoreboard.signature[1][20]$_DFFE_PP_/CLK    -2.51 ps (= S5)

The first register's clock arrives 9.2 ps after the second's at FF
(180.9 against 171.7 ps), so every input's hold was read 9 ps too well in
the ECO, which repaired against it, and in the final reports.

2. Change
=========

* ECO, final reports, views and clock report read the SDC after the
  parasitics (commit 579d0ba).
* The ECO's setup repair runs without pin swaps, and a threshold swap in
  place keeps its wires: the flavours of an ASAP7 cell share one layout.
* A repeater halfway on each long wire that misses the slew limit on the
  extracted parasitics (``slew_repeaters``): repair_design judged the
  130 um wire from place5743 to place5742 (40 fF, 326.9 ps against 320 ps
  at SS in S5) by its placement estimate and changed nothing in any round.
* A level may name a delay cell for the pins that miss hold on the
  extracted parasitics (``endpoint_delay_cells``); the top names one (run
  P22's record and the top run that follows), the slice does not.

The ECO restarts from P19's detailed route (same tree and routing), 3
rounds, 8 threads.

3. Attempts
===========

a. Reference order only (commit 579d0ba). Round 1 saw the true hold:
   -10.1 ps at FF, TNS -291.5 ps (P19's round 1: -8.7 ps, -29.1 ps), and
   inserted 355 hold buffers (212 in P19). With the 192 threshold swaps
   rerouted as well, 2,110 nets lost their wires, the incremental route
   overflowed on 1,895 edges, and setup went from +8.4 ps (estimate) to
   -103.0 ps routed. Round 3 then stopped in the added second
   repair_design:

   .. code-block:: text

      [WARNING GRT-0304] Fail to restore routing segments from guides for net _12786_.
      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_46543_/Y'
                       and net '_23526_' at grid (58995, 21945): found route to 1 pins, expected 2

b. Swaps keep their wires, no pin swaps (commit 4c5b387). Round 1: 1,613
   nets changed, 189 swaps kept their wires, overflow 1,806 (the hold
   buffers at the plane inputs), 201 markers after a DRT-1231 restart.
   Round 2 started at -47.1 ps at SS (was -103.0), round 3 at -28.2 ps
   (TNS -58.4 ps); round 3 stopped with the same RSZ-0074 on the same net,
   with no pin swap in the round, so the second repair_design was taken
   out. repair_design had found the slew pin in every round and changed
   nothing ("Found 3 slew violations", 0 resized, 0 buffers).

c. Repeaters on long slew wires, no second repair_design (commit
   b16fd59): this run, results below.

4. Result
=========

.. code-block:: text

   eco round 1  before slow setup -77.1 ps, fast hold -10.1 ps (TNS -291.5)
                FLW-0119 slew: 2 repeaters on long wires
                355 + 22 hold buffers, 192 threshold swaps
                1622 nets changed; 193 threshold swaps in place keep their wires
                incremental overflow 1876; DRT-1231 restart; 201 markers
   eco round 2  before slow setup -63.5 ps, fast hold +8.1 ps; 244 nets changed; 0 markers
   eco round 3  before slow setup -19.3 ps, fast hold +10.0 ps
                repaired (estimate) +35.8 ps; 749 nets changed, 885 swaps kept; 0 markers

   final      mode  corner  setup_wns  hold_wns  slew cap fanout
              func  slow        34.5      12.0     0   0    0
              func  typical    140.4      15.0     0   0    0
              func  fast       182.4       6.1     0   0    0
              shift slow      4278.8      26.8     0   0    0
              shift fast      4548.6      10.0     0   0    0

Sign-off run S7 (``signoff run signoff/channel_slice.toml --record`` on
this database) and its repeat of slack and electrical with the two rows
taken out of signoff/pending:

.. code-block:: text

   PASS  electrical   13 of 13 items passed    worst slew place6013/A 0.3011 ns (at most 0.32)
   PASS  slack        36 of 36 items passed    setup +34.5 ps SS (plane_a_flit[70] to head_crc_good_a)
                                               hold +6.1 ps (all corners), +12.0 ps at SS
   clocks   port skew 31.0 ps SS / 27.1 TT / 25.2 FF (at most 47.15), clock slew 40.5 ps
   ir       VDD 0.457 %, VSS 0.497 % (at most 1)
   power    61.46 mW (workload, TT)
   FAIL  rtl          5 of 6 items passed
           fail registers: 61 of 5330 registers' next states differ from the RTL
           note: 32 registers of the final netlist have no partner:
                 u_scoreboard.signature[0][16] ... ; 32 of the RTL: u_owed_a/b.parked_signature
   SIGNOFF FAIL channel_slice: 24 passed; failed: rtl, slack, electrical
           (slack and electrical: "nothing fails under the pending row")

The flow's final reports and sign-off now agree on hold (+6.1 ps at FF in
both) and setup (+34.5 ps at SS in both). The hold and slew rows leave
signoff/pending.

The rtl check passed on P19's netlist (S5) and fails on this one; equiv, in
the same run, proves this netlist equal to the synthesised netlist, which is
P19's, register by register (5330 of 5330). The registers that stay
unmatched are the pairs that synthesis merges (each owed list's
``parked_signature`` loads the same value every cycle as 16 bits of
``u_scoreboard.signature[0]``), and the 29 that differ are those they feed.
Listing the parked registers as ``[[retimed]]`` (``--only rtl``) left 752
registers unmatched and 1,021 differing, and was not kept. The cause is not
found; the item stands in signoff/pending (``channel_slice:rtl:registers``).
