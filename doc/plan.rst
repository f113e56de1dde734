.. ===========================================================================
.. plan.rst : implementation specification of Hollowware-LSC
.. ===========================================================================

=====================================================
Hollowware-LSC implementation specification
=====================================================

1. Design
=========

Hollowware-LSC is the dual-plane response comparator in front of one of the
two shared memory subsystems of the SoC. Every safety-relevant response
arrives twice, once over NoC plane A and once over plane B, on each of four
target channels. The block checks both copies and passes one response per
transaction. Its ports, registers and rules are given in the Hollowware-LSC
interface specification. This document gives the implementation: hierarchy,
clocking, pipeline, floorplan, power grid, budgets and the derivation of the
main sizes.

The block is built in ASAP7 as two levels. The channel slice
(``channel_slice``) is hardened once and placed four times (``u_slice0`` to
``u_slice3``). The top (``hollowware``) holds the edge registers, the fence
state machine, the counters, the mismatch log and the register port.

The main targets are listed below.

=================================  ==========================================
Target                             Value
=================================  ==========================================
Core clock                         1.06 GHz (943 ps) at SS, 0.63 V, 100 C, 5% OCV
Register-port clock                100 MHz, asynchronous to the core clock
Modes                              func, shift (both clocks at 10 ns)
Uncertainty                        30 ps setup, 8 ps hold
Throughput                         one voted flit per cycle per channel, 542.95 Gb/s
Latency                            7 cycles west pin to east pin (limit 9)
Routing layers                     slice M1 to M6, top M1 to M7, M8 and M9 power
SLVT share                         at most 35% of cells at each level
Static IR drop                     1.0% slice, 2.0% top, 3% in total
Slice utilization                  53% at the start of placement
Channels between slices            at most 12 um
Outline                            height 1.2 times the width
=================================  ==========================================

2. Hierarchy
============

The units of each level are listed below.

=====================  ====================================================
Unit                   Content
=====================  ====================================================
Ingress (two a slice)  four-entry skid, fence gate, CRC-32 check at entry
Scoreboard             per-tag state, owed lists, CRC credits, S1 update
Skid stores            three ``sram_64x64_1r1w`` per plane, 192 bits a tag
Window timer           per-plane time bases, deadlines, due selection
Vote                   partner CRC, 176-bit compare, outcome
Egress                 credit-counted buffer and slice output register
Event and log port     event pulses, one-record log buffer, 64-bit beats
West and east stages   top edge registers, east two-entry buffers
Slice links            per slice: fence copy, event register, two-entry log buffer
Fence control          fence state machine and broadcast registers
Counters               32-bit saturating event counters, timestamp
Mismatch log           record assembly, two ``sram_64x256_1rw``
Register port          reg_clk side, core side, four-phase handshake
=====================  ====================================================

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers ``sram_64x64_1r1w``, ``sram_64x256_1rw``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``.

3. Clocking and resets
======================

``core_clk`` enters at the south edge. Its tree is built at the top from the
south pin to the four slice clock pins, the west and east edge columns, the
north band and the south band. Every top register that faces a slice pin or a
block port is placed on a branch that is delayed by the slice's internal
insertion delay, so paths between the levels see little skew and the port
registers stay within 5% of the period of their mean arrival. Registers on no
such path may sit on an earlier branch. SRAM clock pins are taken off the
macro tree and joined to the register tree after clock tree synthesis, with
the offset that their hold time (50 ps typical, derated) and read path need.

The top's sinks are grouped by region: each edge column by slice band, each
channel, and the north and south bands, with a tap for each group and one
more for the clock gates of each region. A clock gate joins the region of
the registers that it clocks, wherever the placer left the gate. Grouped by
its own place, a gate a few microns inside a channel mouth took a channel
tap on the west feed, and its registers in the east column shared only the
root with the output registers beside them (run P31).

``reg_clk`` has its own small tree in the south band. The two clocks are
asynchronous. The only crossings are the register handshake (request and
acknowledge through two-flop synchronizers, address, data and read data held
stable across them) and the two reset inputs. Each crossing has a
``set_max_delay -ignore_clock_latency`` of one period of the receiving clock
and no hold check, so the held data arrives before its qualifier.

Both resets are taken through two-flop synchronizers without an asynchronous
clear, so that assertion and release act on a clock edge. An asynchronous
assertion into flops with a synchronous reset would reach them at different
times and could tear a register write. No ASAP7 scan flop has an
asynchronous reset, so no flop of the design has one.

4. Pipeline
===========

The pipeline of an aligned pair is given in the interface specification,
section 5.1. The later copy is on the west pins in cycle 0 and the voted flit
is on the east pins in cycle 7, against a limit of 9. The two spare cycles are
kept for repeater stages after the skid, should placement show a need. No
stage may ever be added on a west link, because the four-entry skid is
exactly deep enough for the three register stages between the ready decision
and the skid (section 7.3).

5. Floorplan
============

5.1 Top
-------

The data flow runs west to east, so the four slices are stacked north to
south as wide bands. Each spans the block between a west column of edge
registers and an east column of edge registers. The south band holds the
register port, the two log SRAMs, the counters and the fence state machine.
The north band holds the fault and fence output registers. Each slice's
link registers (``g_link[c].u_link``: fence copy, event register and log
buffer) are placed in the channel or band beside that slice, so that every
wire between a slice and the south or north band starts and ends at a
register. Above the slices the top routes only on M7.

Revision B removes a north strip of 8% of the block height. In revision A no
west, east or south pin, no slice and no macro lies in that strip, and a
placement blockage keeps top cells out of it. Revision B then moves only the
north pins, with their order and x positions kept, and redoes the top's
placement and routing with the slices unchanged.

5.2 Slice
---------

Each slice is a band 228.53 um wide and 49.95 um tall (section 5.3). Plane A
and B inputs enter on the
west edge on M4 and M6, in front of the skids. The voted outputs leave on the
east edge. The six SRAMs (8.36 um by 28 um, all pins on the left edge) form
two groups of three, one store per plane, mirrored so that every pin edge
faces a channel of cell rows at least 8 um wide, with the vote logic between
the groups.

The banks of a store stand 16 um apart. A soft placement blockage covers
each of the four channels between banks, from the macros' south edge to the
core's north edge, so that no vote logic is placed there. Over a bank the
SRAM blocks M1 to M4, and a net from such a channel to the vote logic must
cross the neighbouring bank on M6 alone. Repair and hold buffers may still be
placed in the channels.

5.3 Outline
-----------

The outline follows from the frozen netlist (section 10) as shown below. The
slice's cells after the scan swap take 4,323 um2 and its six SRAMs 1,404 um2,
so a slice core at 53% utilization takes 10,806 um2. The block is 1.2 times
as tall as it is wide, and its height holds the four slices, three channels
of 6 um, the north band of 6 um, the north strip of 8% of the height and a
south band of 56 um. The floorplan script searches the slice's row count for
the south band that comes nearest 56 um, which gives the figures below.

====================================  ======================  ================
Item                                  Derivation              Value
====================================  ======================  ================
Slice core                            10,806 um2, 177 rows    226.10 x 47.79 um
Slice outline                         core + 1.08 um margins  228.26 x 49.95 um
Block width                           slice + 2 x 12 um
                                      columns + margins       254.39 um
Block height                          1.2 x width             305.37 um
Slices and channels                   4 x 49.95 + 3 x 6 um    217.8 um
North strip (revision B)              8% of the height        24.4 um, from 280.9 um
South band                            what remains            55.9 um
====================================  ======================  ================

The figures above are those of the frozen netlists up to release 1.0. The
flop names of release 1.1 (run R2) change the synthesized slice (section
10), whose core the script sizes from its cell area: its outline is
228.10 x 49.95 um, the block 254.23 x 305.10 um and revision B 280.69 um
tall. That outline holds the specification's die area of 77,700 um2 and
stays fixed from then on. The slice of the store-read fix has 4,329 um2 of
cells, and at 53% its core is 226.37 um wide, so the edge columns take the
width that remains, 11.77 um each.

The core grid's straps and via stacks stop a halo of 1 um short of each
slice, and a rail within that halo reaches the grid only in the edge
columns. The rows within 1.27 um (the halo and one row) of each slice's
north and south edges are therefore cut back to the edge columns.

The channels of 6 um stay within the 12 um limit, and the strip holds no
slice, macro or pin other than the north pins.

5.4 Routing across the macro columns
------------------------------------

A single row of six SRAMs with 8 um gaps would be 90 um wide and would carry
about 780 crossing signals over about 800 usable horizontal tracks. The two
groups of three halve the signals that cross each column. The flow
writes the count of signals that cross each macro column against the
horizontal tracks there (M6 over the macros, M4 and M6 in the cell rows) to
the placement report. The first plan held that use under 70%. The placed
slice reads 73.1% at ``u_store_a`` bank 0 (run P15), yet the routed slice has
no global-route overflow and no router DRC marker (runs P13 and P15), because
the crossing nets also take the M5 and M3 tracks beside the column. The
column's routability is therefore judged by the routed slice, and the use is
reported as a warning from 70%.

6. Power grid
=============

Each slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6, and M5 straps every 1.08 um over each register file. The top has the same
rails and M5 and M6 straps over its own logic, stopped 1 um short of each
slice, M7 straps that land on the slices' M6 pins, M8 and M9 straps, and
supply pins on M9. Static drop is shared out as
1.0% for a slice and 2.0% for the top, so that the sum stays within the
specification's 3% per rail. SRAM power is taken as 1.5 mW per
``fakeregfile_64x64`` and 3 mW per ``fakeram7_64x256`` (estimates). Six
register files per slice give 9 mW a slice and 36 mW for the four slices, and
the log adds 6 mW.

7. Timing budgets
=================

7.1 Block ports
---------------

The port budgets below follow from the 943 ps period and the outside delays
of the specification. The inside budget after uncertainty is the period less
the outside delay and the 30 ps setup uncertainty.

=================================  ========  ==========  =================
Port group                         Outside   Inside      After uncertainty
=================================  ========  ==========  =================
``plane_*`` and ``plane_*_ready``  425 ps    518 ps      488 ps
``voted_*``                        380 ps    563 ps      533 ps
``fault_*``, ``fence_*``           515 ps    428 ps      398 ps
``reg_*`` (10 ns)                  5 ns      5 ns        4.97 ns
=================================  ========  ==========  =================

7.2 Slice ports
---------------

The slice's port budgets are the project's own. The top drives the slice's
plane inputs from its west register about 12 um away, which takes roughly
100 ps, so those inputs get 20% of the period (189 ps) outside. The slice
keeps 754 ps for the CRC-32 at the skid entry, whose eight XOR levels, 32-bit
reduction and fan-out buffers take about 480 ps with derate. The slice's
outputs to the east stage are budgeted alike. The other slice ports face top
registers in the south band or the channels, up to about 250 um away. Their
inputs get 40% of the period outside and their outputs 60%, since every such
output leaves a slice register and every such input ends at one. The core
reset is registered at the slice pin (interface specification, section 11),
so its fan-out of about 3,000 flops lies inside the slice and outside the
top-to-slice path.

7.3 Skid depth
--------------

The slice's ready register, the top's west ready register and the top's west
data register lie between a ready decision and the skid. A decision taken in
cycle t can therefore be followed by the flit already in the top's west
register, the flits transferred at the pins in cycles t and t+1, and the one
that the decision itself permits, so four entries are exactly enough when the
rule counts the entry that leaves in the same cycle. One added register on
either path would need six entries.

7.4 Fence latency
-----------------

The fence state machine holds one state register per plane. Its next state
crosses the die once, to a copy register beside each slice and to the output
registers at the north pins, which switch on the same edge as the state
registers. The slice registers its fence inputs before the skid entry and
S1, so a fence decision reaches the accept logic of all four slices 1 cycle
after the state register, against a budget of 4. Without the copies one net
would span about 300 um to the north pins and all four slices, which run T1
shows failing the ``fence_a`` output by 428 ps at SS.

An event is registered beside its slice before it reaches the fence state
machine and the counters, because the event links cross up to 200 um of
slices, over which the top can place no repeater. This register takes the
place of the counters' own event register. Every path below starts and ends
at a register and crosses the die at most once per cycle.

=================================  ===============================  ======
Cause                              Registers after the pulse        Cycles
=================================  ===============================  ======
Divergence, owed-list overflow     link, event, state and copies,   4
                                   slice
Late or CRC threshold              link, count, state and copies,   4
                                   slice
``CONTROL`` write                  command, state and copies,       3
                                   slice
=================================  ===============================  ======

The slice that finds a divergence fences itself at its own S1 from the next
cycle, so the 4 cycles apply only to the other three slices.

7.5 Critical cones
------------------

The SRAM read into the partner CRC (218 ps read, derated 10%, then a 144-bit
CRC and the first half of the 176-bit compare) and the two-plane scoreboard
update at S1 fit the period only with LVT cells, since an RVT XOR2 at the
slow corner takes 60 to 72 ps. The SLVT share is not at risk from these
cones.

8. Verification
===============

The interface specification, a Python reference model (``model/``) and two
Murphi models of the copy protocol (``model/murphi/``, described in the
Hollowware-LSC protocol models document) came before the scoreboard RTL. The
self-checking testbench of the top (``tb/hollowware_tb.sv``) is written from
the interface specification and checks the design against the reference
model's expected outcomes. Its workload run prints ``FIGURE payload_gbps``,
the voted payload over the steady window at the period that it is given.

9. Size
=======

The statement of work estimates about 25,000 cells and six SRAMs per slice
and about 14,000 cells and two SRAMs at the top. The tag count per channel
(``TAGS``, 48 to 64) moves the size most, because every tag has its own
holder, deadline, due and suspect state and a leg in each 48- or 64-way
select of the scoreboard and the timer. The synthesized counts (Yosys, before
scan flops, buffering and taps) are listed below.

=========================================  ======  =============  ============
Netlist                                    TAGS    Slice cells    Top cells
=========================================  ======  =============  ============
First synthesis (run P3)                   64      32,102         13,990
Same RTL (run P7 record)                   48      29,439         \-
RTL after the S1 restructure (run P8)      48      28,289         14,001
=========================================  ======  =============  ============

``TAGS`` is set to 48, the value nearest 25,000 cells. The slice is still
about 13% over the estimate at that bound, since the pipeline alone holds
about 5,300 flops where the estimate assumed 3,400. The corrected planned
size is 28,300 cells a slice (31,500 placed with scan flops, buffers and
taps) and 14,000 cells at the top. Tags 48 to 63 can still arrive in the
six-bit field and are dropped under rule R4 of the interface specification.

10. RTL freeze
==============

The RTL is frozen at commit 3529832, with the testbench and reference model
as later amended. The frozen netlists synthesize to 28,283 cells a slice and
13,995 cells at the top (sign-off runs S2 and T1), and give the outline of
section 5.3. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in the runs. Coverage is checked
in CI from the freeze on.

The top's RTL has changed once since the freeze, at commit a35de4b, because
sign-off run T1 found the event and log links and the fence output too long
for one cycle (section 7.4). The change adds the slice links and the fence
copies, has its own review (design review, section 4) and synthesizes to
15,319 cells at the top. The slice's RTL is unchanged.

Release 1.1 changes the synthesis, not the RTL: the flops keep the RTL's
register names, which takes memory inference without widened words and no
re-encoding of state machines. The same RTL then synthesizes to 28,360
cells a slice and 15,085 at the top (sign-off runs S24 and S25).

11. Functional ECO of revision B
================================

Revision B takes the read-only register ``FATAL_TIME`` (interface
specification, section 9.3) after its sign-off, as a functional ECO on its
final routed database. Revision A and the slice do not carry the change.
The base RTL, bench, constraints and stage scripts stay frozen, so that make
rebuilds revision B's databases as signed off. The change is the patch
``eco/fatal_time.patch`` (RTL, bench and reference model), which make
applies to a copy under ``build/hollowware_b_eco/src``. The copy is
synthesized by the unchanged synthesis script, and that netlist is the
ECO's reference for equivalence.

The ECO stage (``flow/functional_eco.tcl``, ``make eco-top-b-eco``) runs in
the steps listed below.

====================  ========================================================
Step                  Work
====================  ========================================================
registers             lists the registers of revision B's final database
cones                 finds the new registers of the patched netlist and the
                      registers that read them, and writes the new
                      registers' fan-in cones
patch                 adds the new flops and their cones, gives each register
                      that reads a new flop a read term, places the new cells
                      with every start cell LOCKED, stitches the new flops
                      into chain 8 and routes the changed nets
repair, func          hold buffers and at most one threshold swap in place
                      on each failing path, on the extracted wires, in
                      functional mode
repair, shift         the same in shift mode, for the new scan links
route                 a later attempt of the patch's or a repair's route,
                      in a session of its own
====================  ========================================================

A register whose cone reads a new flop keeps its own cone and takes the new
term through one OR gate in front of its data pin (design review, finding
Y1). For ``read_data`` the old cone gives zero at address 0x15, and the
term is the request machine in ACCESS with address 0x15, AND the new bit.
The select is decoded once from the state and address flops' outputs.

The new flops are scan flops on one ungated ``core_clk`` leaf that already
clocks the fence or register logic, the nearest one whose registers launch
no path with less than 100 ps of setup slack, since the leaf gets later
with 32 more sinks. They form one run in chain 8 at the chain link nearest
to them, and a buffer of their own takes the scan enable from the port's
net. Each OR gate starts at its register, because the ``read_data`` paths
have the least setup slack of the patch, and every new gate keeps a free
site on both sides. Only the nets of new cells and the split scan link are
taken out and routed again. A kept wire across a new cell's M1 or M2 pins
and obstructions is a short that the router removes by moving the wire, so
the step only counts such wires. A supply wire cannot move, and a new cell
that overlaps one stops the step before the first route.

Each route of the ECO (the patch and the repair of each mode) runs at most
one detailed route in a session, because a second detailed route in the
same session worked from the router's earlier view of the wires (run P33).
An attempt that ends with router markers, or at a pin without access point,
saves its database and the nets to take out, and the next attempt starts a
new session from new global routes. The first attempt routes on the global
routes of its own session, because a full global route there made the router
move kept nets far from the patch. The rules are listed in the following
table.

=========================  ===================================================
Rule                       Setting or figure
=========================  ===================================================
Attempts of one route      at most 4 (``eco_route_attempts``)
Stop                       markers left after the last attempt, or an attempt
                           that ends with no fewer markers than the one before
Nets taken out             after markers, the nets that the markers name;
                           after a pin without access, the pin's net and the
                           nets whose M1 or M2 wires cross its cell
Kept nets taken out        at most the goal ``nets_rerouted`` (650) less the
                           patch's own nets and 172 for hold buffers, across
                           the patch and both repairs
=========================  ===================================================

The repair in each mode mends hold with buffers and then swaps the
threshold flavour of at most one cell on the worst path of each endpoint
that stays below the 10 ps setup margin, the cell whose swap gains most.
The count of swaps is then bounded by the endpoints that need them, where
``repair_timing``'s swap move took 5 and 64 cells for the same six
``read_data`` endpoints (run P33). An endpoint still below zero after its
swap stops the step.

A repair session reads one mode's constraints, and the repair keeps setup
only in that mode. The session that extracts the wires for a mode's repair
therefore also times the other mode on them, at SS, and lists every net whose
driver has less than 250 ps of setup there (two HB4xp67 delay cells at SS
and some room); the repair holds those nets ``dont_touch`` and clears the
mark before the database is saved (``flow/mode_guard.tcl``). Without it, the
shift round of run R9 buffered ``voted_ready[3]`` for 10 ps of shift-mode
hold, and functional mode lost 112 ps at SS on two clock-gate enables behind
it (S46). A round routes every net that it leaves without wires with its own
changed nets: a repair's trial buffers that it takes back can cost a net
its wires (trial P35). After both rounds the stage extracts the routed
result, stops on any net of two pins or more without wires, and times each
mode at SS, TT and FF, one session a mode and corner as sign-off reads them; a setup or hold slack below zero
stops the stage and keeps the database as ``5_3_eco_missed.odb``.

The sign-off configuration ``signoff/hollowware_b_eco.toml`` has the same
limits as revision B and its die-area goal. Its ``[frozen]`` table starts
from revision B's final database and keeps ports, pins, pin order, outline,
placement and clock tree, except the added flops, which are new sinks of the
tree. Nothing is removed. Its goals on the cells added and moved and on the
nets routed again follow from the patch's size (run record E).

12. Spare cells
===============

12.1 Mix
--------

Every level carries clusters of spare cells, so that a fix after tapeout
can change metal only. The mix follows the fixes that the design has needed.
The fatal-time patch (section 11) took buffers, inverters, NAND2, NOR2,
OR2, OA211 and AO21 gates and scan flops, the timing ECOs took hold
buffers, and the slices hold the CRC and compare logic, where a fix needs
XOR2 and XNOR2 gates. The library has no MUX2, so an AO22 gate with an
inverter stands in for one. Gates are RVT, as most repair cells are, and
the flops are the design's LVT scan flop. The mixes of one cluster are
listed below.

==================  =====  =====  ==========================================
Cell                Slice  Top    Use
==================  =====  =====  ==========================================
INVx2               2      1      inversion, mux select
BUFx2               2      2      hold and drive fixes
NAND2x1, NOR2x1     2, 2   1, 1   gating terms
AOI21x1, OAI21x1    1, 1   1, 1   and-or terms
AOI22x1, OAI22x1    1, 1   \-     and-or terms
AO22x1              2      1      MUX2 with an inverter
XOR2x1              2      1      CRC and compare fixes
XNOR2x1             2      \-     CRC and compare fixes
SDFHx1              2      1      register fixes
TIELOx1             4      2      input ties, at most 12 inputs each
Cells               24     12
==================  =====  =====  ==========================================

The mixes are in ``flow/channel_slice/spares.txt`` and
``flow/hollowware/spares.txt``. Revision B and the fatal-time ECO carry the
top's spares.

12.2 Grid and count
-------------------

Clusters lie on a regular grid over each level's standard-cell rows, so that
no row point is more than 25 um from the nearest complete cluster. Each grid
row is cut into the row segments at its height, and each segment gets
evenly spaced points no more than a pitch apart. The grids are listed below.

=========  ===============================================  ========  ========
Level      Grid rows                                        Pitch     Clusters
=========  ===============================================  ========  ========
Slice      2, at a quarter and three quarters of the core   44 um     14
Top        channel centres and slice middles, every half    52 um     48
           slice pitch (27.97 um); every quarter pitch in
           the south and north bands
=========  ===============================================  ========  ========

The slice's upper grid row crosses the six SRAMs, whose segments get a point
each, so the slice has 14 clusters and 336 spare cells, 0.93% of its 36,213
placed cells in run R4 (sign-off run S32). At the top, a plain 25 um grid would miss whole
channels, which are 3.5 to 6.5 um of rows between slices 55.9 um apart. The
grid rows therefore lie on the channel centres. The slice middles meet only
the edge columns. The south band is 55 um deep, so its rows come every
quarter pitch. The top has 48 clusters and 576 spare cells, 2.4% of revision
A's 24,308 placed cells in run R4 (S33). Revision B's north band keeps the row at
277.6 um, so its grid has the same 48 points. In R4's final databases the
worst row point lies 18.0 um from a complete cluster in the slice and
23.1 um at revision A (``make check-spares``).

Each cluster is laid in one row, centred on its point and kept inside its
segment, so a channel's clusters sit on its middle row, between the slice
pin front above it and the pinless edge of the slice below. In the edge
columns a cluster takes one row of the 11 um column at a slice middle,
beside the column's port and link registers.

12.3 Insertion
--------------

``flow/spares.tcl`` inserts the clusters after global placement and the
scan stitch, and the detailed placer legalises them with the rest. Cells
are named ``spare_cNN_MM`` and the tie cells ``spare_cNN_tieK``, where
``cNN`` is the cluster. Every gate input and the flops' D, SI and SE pins
are tied low through the cluster's tie cells, on nets ``spare_cNN_lowK``.
Outputs are left open. Gates, ties and tie nets are dont_touch, which the
supply connection skips, so they are connected to the supplies first.

The spare flops stay free, because a dont_touch flop stops the tree builder.
As sinks of their own they gave the top's tree an east tap at slice 0 and a
longer north tap for spares alone, so the tree stage holds them off the
clock and then gives each an ungated register leaf. In the slice a spare
flop hangs on the nearest leaf. At the top, where the channels and bands
have few leaves, each spare flop gets clock buffers of its own, the first
beside the nearest leaf's driver and one every 20 um, so that the leaf
sees one more input pin. The worst clock slew at TT is then a spare flop's
in both levels, 43.8 ps in the slice and 32.4 ps at revision A against the
60 ps limit (S32, S33). A flop with
its clock tied off would be an unclocked register. The spare flops join no
chain, and the floorplan, scan and revision checks count them as spares by
their prefix.

Revision B keeps revision A's spare instances, with their names and types.
Its global placement moves them onto its own grid and inserts none, so its
frozen ``logic`` comparison with revision A holds. The fatal-time ECO locks
every start cell, spares included, and uses no spare.

13. Scan chains
===============

The top's ``core_clk`` flops used to form one chain of 5,124 flops, against
2,665 in each slice chain. The longest chain now holds at most 3,000 flops,
with the ports unchanged. Each slice chain is followed by a run of 274 of
the top's ``core_clk`` flops, from the slice's ``scan_out`` pin to the
port, and chain 8 keeps the rest. A run ahead of a slice's chain would drive
the slice's ``scan_in`` pin from a flop, where the RTL drives it from the
port, and ``equiv`` and ``rtl`` compare a macro's inputs. The run length
follows from the counts below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Slice chains                       8 x 2,665
Top ``core_clk`` flops             5,124 (5,156 with the fatal-time ECO)
Run length                         (5,124 - 2,665) / 9 = 273.2, so 274
Chains 0 to 7                      2,665 + 274 = 2,939
Chain 8                            5,124 - 8 x 274 = 2,932 (2,964 with the ECO)
Chain 9 (``reg_clk``)              63
=================================  ==========================================

Each run takes the 274 flops nearest to its slice's ``scan_out`` pin, in
chain order, and the stitch walks them from the pin and ends on the flop
nearest the port. Buffers that placement put between the slice pin and the
port are taken out, and the port gets a buffer of its own. Revision B keeps
revision A's chains. The fatal-time ECO adds its 32 flops to chain 8 as one
run.

The bound is held on the top's synthesized netlist in CI, counted per clock
domain and split as the stitch settings split it, and on the placed chain
reports of revision A and of the ECO in ``make signoff``.

14. Repeatable build
====================

A build from an empty folder at a fixed thread count must give the same
stage figures and the same final DEF every time. Runs R2 and R3 of revision
A gave identical tree stage logs from identical inputs up to
``optimize_mirroring``, which mirrored 7,740 cells in R2 and 7,741 in R3.
Repeated trials from one database gave both counts, with address space
randomisation on and off and at one and eight threads, while the same
command on the saved database in a fresh session gave 7,740 every time. The
result therefore depends on the state of the session that built the tree,
not on its input. The tree stage now saves its database before mirroring,
and ``flow/cts_mirror.tcl`` mirrors in a session of its own.
``scripts/stage_figures.py`` writes the stage figures and final DEF
checksums of a build, and compares them with another run's.

15. Timing ECO
==============

Each level's timing ECO runs up to three rounds on its routed database, each
on the previous round's extracted wires: port register balance, hold repair
with a 10 ps margin, setup repair by sizing and threshold swaps, and hold
again, all in functional mode with the nets that shift mode needs for its
setup held (the guard of section 11). The stages before routing repair in
functional mode with the scan controls free, which times the shift paths'
hold with functional setup; shift mode's own setup has no guard there, and
its least slack in run R9's final reports was 705.8 ps at SS. Only new and
resized cells are legalised. Every cell that the round
left alone is locked for the legalisation, so that its place and its wires
stay. Unlocked, the legalisation of run R4's revision B moved 892 kept hold
cells by up to 10.6 um and the west tap's delay chain by up to 3.9 um, and
each round's routing then moved the port registers' clock arrivals and the
hold slack that the next round repaired (run P31).

16. Port registers' clock
=========================

16.1 Port registers
-------------------

A port register is a register of ``core_clk`` that captures from an input
port or launches to an output port in functional mode, with the scan
controls held at 0. The flow finds them by timing query
(``flow/port_registers.tcl``), as sign-off counts them, and leaves the
macros out: 2,149 at both revisions. Each must lie within 5% of the period
(47.15 ps) of the mean latency of every register of the clock, at every
corner. A latency is taken midway between the early and the late arrival,
and the mean is that of the constraints' reference (``mean_clock_arrival``
of the sign-off SDC helper). Read this way on the final extraction, the
flow's figure equals sign-off's in runs R4 and R6 at both revisions and at
every corner (run P32).

The clock tree and placement keep them near the mean as follows.

* Scan chains end, and chain 8 starts, on ungated flops. The chain ends are
  port registers through ``scan_out``, and a gated end takes its gate's
  subtree on top (``log_window[264]`` in run R6, 48.6 ps).
* The east stages' port registers (``slice_room``, ``voted_valid``) are held
  in the east column beside their slice through timing-driven placement.
  The slice's ``voted_ready`` and ``voted_valid`` pins sit 3.1 um above its
  south-east corner, and left free the registers followed them out of the
  column.
* Port registers that placement leaves outside the edge columns get a tap
  of their own in each band or channel (``south_ports``, ``north_ports``).
* The timing ECO's balance compares each tap's port registers with the mean
  of every register. An early tap gets delay cells behind it, and a late
  tap loses the delay cells that earlier rounds put behind it and then
  those that the tree stage put ahead of it, down to one. One step is
  about 20 ps at SS.

16.2 Stops
----------

Two stops read every port register and write it to a report. The tree
stage's reading is an estimate, and routing moves taps by design, so the
tree stop takes only registers that no balance could bring back. The final
stop reads the last ECO round's own result.

===========  ==============================  ==============================  ========
Stop         Reading                         Bound                           Value
===========  ==============================  ==============================  ========
Tree         end of the tree stage,          latest register, late side      174 ps
             placement estimate, SS          only (``cts_port_late_bound``)
Final        final extraction, each func     furthest register, either side  43.0 ps
             report corner                   (``port_skew_target``)
Final, ECO   as above, fatal-time ECO        as above                        47.0 ps
===========  ==============================  ==============================  ========

The tree bound is the limit, 47.15 ps, plus the most that one register's
offset from the mean fell from the tree stage's estimate to round 1's
reading on the extracted detailed route, over both revisions of runs R4 and
R6: 126.3 ps (``voted_flit[1]``, revision B of R6). A register later than
174 ps at the tree would still miss after the best routing seen.

The final target is the limit less the most that the fatal-time ECO moved
the figure (3.2 ps in R4, where it fell from 47.98 to 44.83 ps; R6 moved it
1.7 ps), rounded down. The final extraction reads exactly as sign-off, so
no margin is kept for the reading. The ECO's own final reports stop at the
limit less rounding, since nothing moves the clock after them.

``make test-port-stops`` runs each stop on a built level with a bound below
its figure, which must stop with FLW-0157, and at the flow's bound, which
must pass. On R6's databases the tree stop at 10 ps stopped at +68.7 ps,
and the final stop at 43.0 ps stopped revision A at 48.6 ps.
