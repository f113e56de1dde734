.. ===========================================================================
.. integration.rst : placing and connecting Hollowware-LSC in the chip
.. ===========================================================================

==================================
Hollowware-LSC integration notes
==================================

1. Block
========

Hollowware-LSC is the dual-plane response comparator in front of a shared
memory subsystem. It takes the responses of four target channels from NoC
planes A and B on its west edge and passes one voted response per
transaction on its east edge. Its ports, registers and rules are given in
the Hollowware-LSC interface specification, and its implementation in the
Hollowware-LSC implementation specification.

The chip places one hard macro, ``hollowware``, built in ASAP7 for
``core_clk`` at 1.06 GHz. It contains four instances of the hardened
``channel_slice`` (``u_slice0`` to ``u_slice3``), stacked north to south
with channel 0 northmost and channels of 6 um between them. A column of edge
registers 11.77 um wide lies on each side of the stack. The south band holds the
register port, the two log SRAMs, the counters and the fence state machine,
and the north band holds the fault and fence output registers.

1.1 Revisions
-------------

The block is delivered in two revisions with the same netlist, ports and
slices. Their outlines follow from the implementation specification,
section 5.3, and are listed below.

==========  ===================  ===============================================
Revision    Outline (um)         Use
==========  ===================  ===============================================
A           254.23 x 305.10      base block, with a north strip of 24.4 um that
                                 holds the north pins and nothing else
B           254.23 x 280.69      north strip removed for a neighbouring cluster
==========  ===================  ===============================================

Revision A has a die area of 77,566 um2 and revision B 71,361 um2. Each
slice is 228.53 um wide and 49.95 um tall. The outline is the one frozen
with the RTL at release 1.1, and the slice of the store-read fix, which is
0.43 um wider at 53% utilization, leaves edge columns of 11.77 um. Release
1.0's outlines were 254.39 x 305.37 um and 254.39 x 280.9 um.

1.2 Hand-off targets
--------------------

Each level is handed off by the make targets below. The files land in the
level's folder under ``build/``, or under the folder given as ``BUILD``.

===========================  =====================  ======================================
Target                       Folder                 Files
===========================  =====================  ======================================
``make handoff-slice``       ``channel_slice/``     all files of the next table
``make handoff-top``         ``hollowware/``        all files of the next table
``make handoff-top-b``       ``hollowware_b/``      all files of the next table
``make handoff-top-b-eco``   ``hollowware_b_eco/``  GDS, netlist, SPEF and SDC (section 8)
``make views-slice``         ``channel_slice/``     LEF and Liberty views only
``make views-top``           ``hollowware/``        LEF and Liberty views only
===========================  =====================  ======================================

A hand-off target brings its level up to date through the ECO stage, the
final database, the corner reports, the GDS and the views, and ends by
listing the files. ``make handoff-top`` builds the slice first, because
the top depends on the slice's views and GDS. Revision B starts from revision
A's global placement database, whose netlist holds the stitched scan chains.

The files of one level are listed below.

=================================  =============================================
File                               Content
=================================  =============================================
``final.gds``                      layout, at the top with the slice's layout
                                   merged
``final.v``                        netlist without fill, tap and endcap cells
``final.CORNER.spef``              parasitics for ``slow``, ``typical``, ``fast``
``final.MODE.sdc``                 constraints for ``func`` and ``shift``, as
                                   read for the slow-corner reports
``abstract/LEVEL.lef``             LEF abstract
``abstract/LEVEL.CORNER.lib``      Liberty model for ``slow``, ``typical`` and
                                   ``fast``
=================================  =============================================

The LEF abstract covers each layer that the level uses over its whole
outline. The top routes signals on M1 to M7 and carries its grid up to M9,
and the chip routes around the block. The top's netlist instantiates
``channel_slice`` as a cell and its SPEF holds the top's nets only. A flat
analysis therefore also needs the slice's netlist and SPEF. The memory
macros ship no layout, and their cells in ``final.gds`` are empty.

Each Liberty model is written by a tool run that loads its corner alone,
because with several corners loaded every model takes the slow
clock-to-output. It is characterized from the functional SDC with that
corner's extracted parasitics. Section 5.3 lists what the models leave out.

2. Pins
=======

2.1 Edges and layers
--------------------

The signal pins of the top are placed by edge as listed below. Channel ``c``
uses bit ``c`` of each 4-bit vector and bits ``[176c+175:176c]`` of each flit
vector.

=====  ========  =====  ========================================================
Edge   Layers    Pins   Ports
=====  ========  =====  ========================================================
West   M4, M6    1,424  ``plane_a_valid``, ``plane_a_ready``, ``plane_a_flit``,
                        ``plane_b_valid``, ``plane_b_ready``, ``plane_b_flit``
East   M4, M6    712    ``voted_valid``, ``voted_ready``, ``voted_flit``
North  M5        6      ``fence_a``, ``fence_b``, ``fault_fatal``,
                        ``fault_late``, ``fault_crc``, ``fault_owed``
South  M5        101    ``core_clk``, ``core_rst_n``, ``reg_clk``,
                        ``reg_rst_n``, ``reg_req``, ``reg_write``,
                        ``reg_addr``, ``reg_wdata``, ``reg_ack``,
                        ``reg_rdata``, ``scan_enable``, ``scan_mode``,
                        ``scan_in``, ``scan_out``
=====  ========  =====  ========================================================

2.2 Pin order
-------------

The west and east pins follow the slice stack. The plane links of channel
``c`` lie on the west edge within the height of slice ``c``, in front of its
skids, and its voted link lies on the east edge within the same height. On
both edges channel 0 is therefore northmost and channel 3 southmost.

Within a channel's span, and along the north and south edges, the pin placer
sets the position of each pin to shorten its wire, with at least one routing
track between pins and 2 um clear of each corner. No bit order follows from
this rule. The position of each pin is taken from the LEF abstract, or for
revision B from the level's ``final.def``. No west, east or south pin lies
in the north strip.

2.3 Pins in revision B
----------------------

In revision B the six north pins move south with the north edge by the
height of the strip. They keep their x positions, layer, shape and order.
Every west, east and south pin keeps its revision A coordinates, and the pin
placer does not run for revision B. ``make check-revision-b`` compares the
pins, the outline, the slices, the scan chains and the register names of a
revision B stage with revision A's final database, and fails on any other
pin move.

3. Clocks and resets
====================

3.1 Clocks
----------

Both clocks enter on the south edge. Their periods in each mode are listed
below.

============  ==========  ==========  ============================================
Clock         func        shift       Domain
============  ==========  ==========  ============================================
``core_clk``  943 ps      10 ns       all ports except the register port,
                                      scan chains 0 to 8
``reg_clk``   10 ns       10 ns       register port, ``reg_rst_n``, scan chain 9
============  ==========  ==========  ============================================

The two clocks are asynchronous in both modes. The only crossings are the
register handshake and the reset inputs. Request and acknowledge pass
two-flop synchronizers, and address, write data and read data are held
stable across them (interface specification, section 9.1). The constraints
bound each crossing by one ``core_clk`` period with
``-ignore_clock_latency`` and check no hold across it. The chip's
constraints must keep the two clocks unrelated. Both modes use 30 ps of
setup and 8 ps of hold uncertainty, and a derate of 5% on cells and wires
(10% on the memories).

3.2 Clock latency
-----------------

The port budgets of section 5 count from the mean clock arrival at the
block's port registers, not from the ``core_clk`` pin. The top's tree delays
every register that faces a port or a slice pin by the slice's internal
insertion delay, so that paths between the levels see little skew. The block
therefore presents a large ``core_clk`` insertion delay. The chip's
registers that exchange data with the block must be clocked at that arrival,
or the chip's budgets must absorb the difference.

Run R2 (release 1.1) gives the arrivals at SS after clock tree synthesis
of the top (revision A; revision B's are the same), listed below: the
latest of the slices' pins and of the taps' means, on placement
estimates, as the tree stage prints them (FLW-0067). The slice insertion
comes from the slice's Liberty model and is an estimate.

==========================================  ===============
Point                                       Arrival
==========================================  ===============
Slice ``core_clk`` pins                     232.2 ps
Region taps of the top's registers          542.9 ps
Slice insertion, pin to registers           310.7 ps
==========================================  ===============

After routing, the ECO adds delay cells behind the taps whose port
registers arrive early on the extracted parasitics (15 cells in revision A
of run R2, 19 in revision B). Sign-off then reads a mean arrival at the
port registers of 477.8 ps at SS, 358.2 ps at TT and 289.1 ps at FF,
within 35.9 ps of each register (run S25, revision A of run R2). The insertion of the delivered block is read from its Liberty views,
whose clock-to-output and setup arcs count from the ``core_clk`` pin and
include it. The ``reg_clk`` tree is a small tree in the south band. No
committed run gives its insertion, which is read from the Liberty views in
the same way.

3.3 Resets
----------

Both resets are active low and may be asserted alone or together at any
time. Each enters a two-flop synchronizer without an asynchronous clear in
its own clock domain, and its assertion and release both act on a clock
edge. The core reset passes one more register at each slice's
``core_rst_n`` pin and an equal stage for the top's own logic, so the whole
core domain enters and leaves reset on the same edge. The minimum low times
and the state that each reset clears are given in the Hollowware-LSC
interface specification, section 11, and are summarized below.

==============  ==========  ===================  ================================
Reset           Clock       Minimum low time     Clears
==============  ==========  ===================  ================================
``core_rst_n``  core_clk    32 core_clk cycles   all core-domain state
``reg_rst_n``   reg_clk     4 reg_clk cycles     register side of the handshake
==============  ==========  ===================  ================================

The block leaves a core reset with both planes fenced, and ``fence_a`` and
``fence_b`` are high until software releases them (interface specification,
section 7). The SRAM contents are not cleared. The constraints bound each
reset input by one ``core_clk`` period from its pin to its synchronizer and
check no hold on it.

4. Power
========

4.1 Supply pins and grid
------------------------

The block has one supply, ``VDD``, and its ground, ``VSS``. Their pins are
the top's M9 straps, which run north to south over the whole outline, 1.6 um
wide at a pitch of 21.6 um, with 0.64 um between a ``VDD`` and a ``VSS``
strap. The chip's grid must land on these straps. No supply pin is offered
on a lower layer.

The top's grid is built by its grid script as listed below.

=====  ==========  ==========  ====================================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  ====================================================
M1     0.018       0.54        rails along the cell rows
M2     0.018       0.54        rails along the cell rows
M5     0.120       5.40        straps over the top's logic, 1 um clear of the
                               slices
M6     0.288       5.40        as M5
M7     0.544       10.80       straps over the die, joined to the slices' M6
                               supply pins
M8     1.600       21.60       straps over the die
M9     1.600       21.60       straps over the die, supply pins
=====  ==========  ==========  ====================================================

Each slice has M1 and M2 rails, M5 and M6 straps at 5.4 um with its supply
pins on M6, and M5 straps every 1.08 um over its register files, which take
their supply on M4. The log SRAMs join the top's M5 straps from their M4
supply. Revision B builds the same grid over its revised core.

4.2 Static drop
---------------

The specification allows a static drop of 3% per rail. The implementation
specification, section 6, shares it out as 1% for a slice and 2% for the
top, so that the two levels add up within 3%. The shares count from the M9
pins, and the chip's grid must hold the supply at those pins. The measured
drops are listed below.

=============  ==========  ==========  ==========  ======
Level          VDD         VSS         Share       Run
=============  ==========  ==========  ==========  ======
Slice          0.420%      0.562%      1%          S27
Top, rev. A    1.026%      1.066%      2%          S29
Top, rev. B    1.037%      0.995%      2%          S28
Top, ECO       1.037%      0.995%      2%          S31
Sum, rev. A    1.446%      1.628%      3%          S27, S29
Sum, rev. B    1.457%      1.557%      3%          S27, S28
Sum, ECO       1.457%      1.557%      3%          S27, S31
=============  ==========  ==========  ==========  ======

The top's analysis reads a slice through its LEF abstract and takes the
slice's current at the middle of each rectangle of its supply pins. The
abstract therefore gives each M6 supply rail as one rectangle per M5 strap
of the slice, cut halfway between neighbouring straps, which is where the
slice draws its current. A tool that merges the rectangles sees the same
rails. With whole rails the top's drop read 9.19% (run S8 on P24).

4.3 Power by part
-----------------

The statement of work gives each memory instance an estimated power, listed
below; the sign-off command adds it to each instance's power from the
memory's Liberty model. The memories' Liberty models (``fakeregfile_64x64``
and ``fakeram7_64x256`` of the platform) are abstracts with a typical view
only, so their own figures are estimates as well.

=======================  =====  ==============  ========
Macro                    Count  Specified each  Total
=======================  =====  ==============  ========
``fakeregfile_64x64``    24     1.5 mW          36 mW
``fakeram7_64x256``      2      3 mW            6 mW
=======================  =====  ==============  ========

The power of each level is split below by where each part comes from
(``scripts/power_parts.py`` as ``make power-parts`` runs it, by hand on run
R2's sign-off runs; workload ``test=workload``
at TT, functional mode, ``core_clk`` at 0.943 ns). The slices' part of the
top is the slice's own sign-off figure, four times.

==================================  ===========  ===========  ===========
Part                                Slice (S24)  Top A (S25)  Top B (S26)
==================================  ===========  ===========  ===========
Standard cells                      17.59 mW     13.25 mW     13.16 mW
Memories, their Liberty models      35.00 mW     5.96 mW      5.96 mW
Memories, statement of work         9.00 mW      6.00 mW      6.00 mW
Slices (4 x S24)                    --           246.38 mW    246.38 mW
Total                               61.59 mW     271.59 mW    271.50 mW
==================================  ===========  ===========  ===========

At the slice, each register file's Liberty model gives 5.834 mW (internal
power 5.705 mW, leakage 0.129 mW), and the statement of work's 1.5 mW come
on top; at the top, each log SRAM's model gives 2.981 mW and the statement
of work's 3 mW come on top. The standard cells are the only part that the
implementation sets; the memory parts follow the models and the estimates,
and make up 71% of the slice's power.

5. Port budgets
===============

5.1 Outside and inside budgets
------------------------------

The outside delays are given by the specification for each port group and
are listed below. The inside budget is the period less the outside delay and
the 30 ps setup uncertainty (implementation specification, section 7.1).
The minimum outside delay is 0 for all ports. Inputs are driven by a
``BUFx4_ASAP7_75t_R``, and each output carries the load given.

===================================  ==========  =========  ==========  ======
Ports (func)                         Clock       Outside    Inside      Load
===================================  ==========  =========  ==========  ======
``plane_*_valid``, ``plane_*_flit``  core_clk    425 ps     488 ps      \-
``plane_*_ready``                    core_clk    425 ps     488 ps      3 fF
``voted_ready``                      core_clk    380 ps     533 ps      \-
``voted_valid``, ``voted_flit``      core_clk    380 ps     533 ps      3 fF
``fault_*``, ``fence_*``             core_clk    515 ps     398 ps      8 fF
``reg_*``                            reg_clk     5 ns       4.97 ns     4 fF
===================================  ==========  =========  ==========  ======

The scan ports are budgeted by the project, not the specification. In
functional mode the scan ports of chains 0 to 8, ``scan_enable`` and
``scan_mode`` take a tenth of the ``core_clk`` period outside (94 ps): with
``scan_enable`` at 0 the scan inputs reach only unselected flop inputs and
nothing samples the scan outputs, so the chip may leave them untimed there. ``scan_in[9]`` and ``scan_out[9]`` take 5 ns against ``reg_clk``. In shift mode all ports take 5 ns outside
against the clock of its domain, with 4 fF on each output.

The chip's drivers must be no weaker than ``BUFx4_ASAP7_75t_R`` and its loads
no larger than those given, or the chip must time the block with its own
drivers and loads.

5.2 Edge registers
------------------

Each plane input meets the top's west register next to its pin, each voted
output leaves a two-entry east buffer, and each north output leaves a
register in the north band. The plane and voted links are valid/ready links
(interface specification, section 4). A flit is transferred in a cycle in
which valid and ready are both high at the pins, and the chip's sender must
hold a flit while ready is low.

5.3 What the timing views leave out
-----------------------------------

The Liberty models serve placement and early timing of the chip. They leave
out the items below, which the chip must time with the netlists, the SPEF
files and the SDC of each mode:

* Shift mode. The models are written from the functional SDC with
  ``scan_enable`` and ``scan_mode`` held at 0.
* The chip's drivers and loads. The models carry the loads of the
  functional SDC but no driving cell: both levels' functional SDCs leave the
  driving cells out when a model is written, since write_timing_model would
  count the clock port's driver into every arc. Each data input carries a
  ``max_transition`` of 80, 55 and 45 ps at SS, TT and FF, the slew at
  which its setup value was judged (next items).
* Other corners. Setup and hold inside the block are checked at the three
  corners of the views (slow, typical, fast) only.
* RC corners. ASAP7 has one set of extraction rules. The three SPEF files
  hold the same parasitics, and only the cells differ between corners.
* Memory accuracy. ``fakeregfile_64x64`` and ``fakeram7_64x256`` have a
  typical view and an abstract only, derated by 10% both ways at each
  corner. Any arc through a memory is an estimate.
* The slice's wires inside the top. The top's models rest on the slice's
  Liberty model. ``make flat-timing`` reads both final netlists with their
  SPEF in one timing run, and it is the only flat check of the block.
* Earliest paths. A model written by the flow has one clock-to-output table
  per output, taken from the latest path without derates. The earliest
  path to a slice output is up to 7.2% shorter than the table at SS
  (``make output-spread`` on run P23). The top's SDC therefore derates the
  slice models' early cell delays to 0.85. The top's own models have the
  same form: the earliest path to a top output is up to 8.6% shorter than
  its latest at SS (``reg_rdata[1]``), 6.2% at TT and 5.8% at FF
  (``scripts/output_spread.tcl`` run by hand on run R2's top, revision A;
  7.3%, 5.9% and 5.6% on run P30's). The chip's hold checks at the block's outputs should use the
  netlist and SPEF, or a margin of the same kind.
* Input checks. write_timing_model times each input's setup and hold
  without the SDC's derates and at an input slew of 0 ps. Since run P30,
  ``flow/abstract.tcl`` times each input again with the derates (setup at
  the slew of its ``max_transition``) and adds the difference to the
  model's value; ``abstract/LEVEL.VIEW.gaps.txt`` beside each view lists
  the additions. On the slice they are 64.0 ps of setup on average at SS
  (72.6 ps at most) and 21.7 ps of hold (27.8 ps at most); 34.1 ps and
  13.1 ps at FF (run R2). On the top's views the step also adds what
  write_timing_model leaves out of the two reset inputs, whose SDC bounds
  them by ``set_max_delay`` of one ``core_clk`` period: 409.9 ps of setup
  on ``core_rst_n`` and 9,079.9 ps on ``reg_rst_n`` (10 ns clock) at SS on
  revision A's view (run P30). With these views, the top read +31.4 ps of
  setup at SS where flat timing read +26.0 ps (inside the slice), and +4.1 ps of hold at FF
  where flat timing read +6.7 ps (run R2, revision A).

6. Scan
=======

The block has ten scan chains, listed below from the chain report of run
R4. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and slice
``c`` holds chains ``2c`` and ``2c+1``. Each slice chain is followed by a
run of the top's ``core_clk`` flops, from the slice's ``scan_out`` pin to
the port.

=======  ============  ==========================================  =========
Chain    Clock         Flops                                       Length
=======  ============  ==========================================  =========
0, 1     core_clk      ``u_slice0`` chain 0 or 1, then 274 top     2,939
                       flops nearest its ``scan_out`` pins
2 to 7   core_clk      ``u_slice1`` to ``u_slice3``, the same way  2,939
8        core_clk      the other 2,932 top ``core_clk`` flops      2,932
9        reg_clk       the top's ``reg_clk`` flops                 63
=======  ============  ==========================================  =========

Revision B has the same chains. In revision B with the fatal-time change,
chain 8 holds 2,964 flops, with the 32 new flops as one run. The longest
chain holds 2,939 flops (2,964 with the change), against 5,124 in chain 8
of release 1.2, so the shift takes 2,964 cycles where it took 5,156. The
members of each chain, in shift order, are in ``reports/scan_chains.txt``
of the level's build folder (``hollowware_b_eco`` for the change). Spare
flops (section 9) are on no chain.

Shift runs both clocks at 10 ns (100 MHz) with ``scan_enable`` and
``scan_mode`` at 1. Chain 9 shifts on ``reg_clk``, and the chip's test
controller must clock ``reg_clk`` during shift as well as ``core_clk``.
``scan_enable`` selects the scan input of each scan flop and opens the
clock gates. ``scan_mode`` is held at 1 in the test modes and at 0 in
functional mode. It reaches the slice pins, where no cell reads it.

7. Revision B
=============

Revision B is revision A with the north strip cut away. The differences are
listed below.

=====================  ==================================  ==================================
Item                   Revision A                          Revision B
=====================  ==================================  ==================================
Outline                254.23 x 305.10 um                  254.23 x 280.69 um, west, south
                                                           and east edges as in revision A
North strip            24.4 um, blocked for cells          removed
North pins             on the strip's north edge           moved south with the edge, same
                                                           x, order and layer
Other pins             placed by the pin placer            revision A's coordinates
Slices                 four ``channel_slice``, 6 um        same cell, positions and
                       channels                            channels
Netlist                synthesized from the RTL            revision A's scan-stitched
                                                           netlist, no synthesis
Top cells              placed, clocked and routed          placed, clocked and routed again
Hand-off               ``make handoff-top``, with views    ``make handoff-top-b``, with views
=====================  ==================================  ==================================

The slices are reused without change. At the final stage
``make check-revision-b`` checks that the slice cell in both tops' layouts
is identical to the slice's own GDS. It also checks that the outline keeps
revision A's width and that the channels stay within the 12 um limit of the
implementation specification. Revision B's timing, clock latency and drop
are its own. Run R3 (release 1.2) built revision B to final, GDS and views in
a clean clone. ``make check-revision-b`` gives 2284 of 2284 checks pass,
outline 0.920 of A's height and die 71,361 um2, on R3's revision B and
revision A. Sign-off run S28 gives SIGNOFF PASS: setup +30.4 ps at SS, hold
+7.5 ps at FF, port skew 38.3 ps at SS, drop 1.037% (VDD) and 0.995% (VSS),
DRC and LVS, and no router marker, the figures of release 1.1 (S26).

8. Revision B with the fatal-time change
========================================

Revision B with the fatal-time change (``hollowware_b_eco``) is revision B
with one register more, ``FATAL_TIME`` at 0x15 (interface specification,
section 9.3), made by a functional ECO on revision B's final routed database.
Revision A does not carry the change, and neither does revision B as
released in 1.1. The block's ports, pins, outline, slices and placement are
revision B's, and its clock tree is revision B's with 32 more sinks on one
leaf.

=====================================  =========================================
Item                                   Change against revision B
=====================================  =========================================
Register map                           ``FATAL_TIME`` (0x15, read-only, reset 0);
                                       0x15 read zero before
Ports, pins, outline, slices           none
Placement, clock tree                  none, but 32 new flops on one
                                       ``core_clk`` leaf
Scan                                   chain 8 is 32 flops longer (2,964)
Netlist, GDS, SPEF, SDC                new files; take all four again
Timing views and LEF                   revision B's LEF holds; the ECO writes
                                       no Liberty model of its own
=====================================  =========================================

``make handoff-top-b-eco`` (also part of ``make handoff``) builds the ECO
from revision B's final database and writes ``final.gds``, ``final.v``,
``final.CORNER.spef`` and ``final.MODE.sdc`` to
``build/hollowware_b_eco/``. Its sign-off configuration is
``signoff/hollowware_b_eco.toml``. An integrator who took revision B of
release 1.1 takes the four files again, and updates the register map and
the scan chain length of the test program.

9. Spare cells
==============

Every level carries spare cells for a metal-only change after tapeout. The
count by level is listed below (run R4).

=================================  ========  ===============  =============
Level                              Clusters  Cells a cluster  Spare cells
=================================  ========  ===============  =============
Slice (each of the four)           14        24               336
Revision A, B and the ECO          48        12               576
=================================  ========  ===============  =============

A slice cluster holds two each of INVx2, BUFx2, NAND2x1, NOR2x1, AO22x1,
XOR2x1, XNOR2x1 and SDFHx1, one each of AOI21x1, OAI21x1, AOI22x1 and
OAI22x1, and four TIELOx1. A top cluster holds INVx2, two BUFx2, NAND2x1,
NOR2x1, AOI21x1, OAI21x1, AO22x1, XOR2x1, SDFHx1 and two TIELOx1. The
library has no MUX2, and an AO22x1 with an inverter serves as one. Cells
are named ``spare_cNN_MM`` and ties ``spare_cNN_tieK``, where ``cNN`` is
the cluster. No point of a standard-cell row is more than 25 um from a
complete cluster. The grid is derived in the implementation specification,
section 12.

Every spare input is tied low through its cluster's tie cells (nets
``spare_cNN_lowK``), and every output is open. Each spare flop's clock pin
is already on the ungated ``core_clk`` tree, and its clock load is part of
the signed-off timing and power. In the slice it hangs on the nearest
register leaf. At the top it has clock buffers of its own
(``clkbuf_spare_cNN_MM_K``) from the nearest register leaf, one every
20 um, so its clock arrives one buffer delay or more after that leaf's
registers. A fix that times a path into or out of a top spare flop takes
that latency from the final SPEF. A
metal-only change follows the steps listed below.

1. Choose the nearest complete cluster, and within it the cells that the
   fix needs.
2. Cut each used input from its tie net and wire it to its new driver.
   Unused inputs stay tied.
3. Wire each used output to its loads. A spare flop keeps its clock leaf,
   and its SE and SI pins stay tied, so it joins no chain and shift is
   unchanged. A fix that must put the flop on a chain cuts a chain link
   and makes that chain one flop longer.
4. Route the changed nets on M1 to M7 at the top, or on M1 to M6 in the
   slice, and their vias. Cells, taps, fill and the base layers stay as
   they are, and so does the wiring inside every cell.
5. Run timing, drop and the checks again on the changed level. A change
   inside the slice changes the slice's views, and the top must be timed
   again with them.

Gates, ties and tie nets are dont_touch in the databases, so that no repair
removes or resizes them. The spare flops are not, since the tree builder
must be free to reach them.

10. Estimates
=============

The figures below rest on a typical-only or abstract memory model, or on the
slice's abstract model, and are estimates:

* memory power, and with it the slice's power of run S24 and the top's of
  runs S25 and S26 (section 4.3)
* slice insertion of run R2 (section 3.2)
* timing of paths through a register file or a log SRAM, among them the
  partner CRC path of each slice (implementation specification, section 7.5)
* the top's timing and Liberty models, which read the slice through its
  Liberty model

11. Open items
==============

Release 1.2 (run R3) is SIGNOFF PASS at the slice (S27), at revision A
(S29), at revision B (S28) and at revision B with the fatal-time ECO (S31),
and stays the release to integrate. Release 1.3's candidate run R4 gives
SIGNOFF PASS at the slice (S32) and at revision A (S33). Revision B misses
setup by 9.4 ps on one west input path, the port registers' skew by
0.8 ps and the slew limit at one slice input by 0.56 ps (S34), and the ECO
keeps that slew miss (S35). These items stand in ``signoff/pending``, and
release 1.3 is not cut until they close and one clean ``make signoff`` of
the release commit passes. Their causes were found in R4's databases (run
P31): a clock gate's tap chosen by the gate's own place, and kept cells
moved by the timing ECO's legalisation. Both are fixed, and a trial of
revision B with the fixes read no setup path under +40 ps and +6.0 ps of
hold at FF on its own extraction. Candidate run R6 with the fixes closed
those three items (S38: setup +40.8 ps, hold +8.1 ps at FF) and passed at
the slice (S36), but both tops miss the port registers' skew on one
south-band register each (48.6 ps at revision A, S37, and 54.8 ps at
revision B, S38, against 47.15 ps). R6's ECO (S39) keeps that miss and
misses the clock slew at TT at its 32 new flops. Run P32 traced both to
the tree and the scan stitch and fixed them in the flow. Its trial of both
tops read the port registers' skew at 14.2 ps (revision A) and 15.3 ps
(revision B) at SS in sign-off runs of the clock and timing groups, and the
ECO's new flops now have clock buffers of their own. A candidate run that
passes must come before the release run.

Release 1.0 (run R1) was SIGNOFF OPEN on the slice's ``rtl`` check, which
its pending list put down to the sign-off command. The cause was the flow's
naming of the scoreboard's tag array, whose flops were named as widened
words and so carried the RTL names of other registers; release 1.1's flops
carry the RTL's register names, and a check at the end of synthesis holds
them to it. A chip team that kept release 1.0's netlist should not use its
flop names of ``u_scoreboard.signature`` for equivalence checks or ECOs.

The top's hold at FF is +6.5 ps in revision A (S29); the chip's own hold
checks at the block's ports should read the block's final netlist and SPEF
(section 5.3).
