.. ===========================================================================
.. p34_store_channels.rst : slice store channels kept free of logic
.. ===========================================================================

==============================================================
Run P34: the slice's store channels kept free of logic
==============================================================

1. What ran
===========

Three floorplans of the slice were built from R7's synthesis (commit
203def5, 28,625 cells) to the tree stage at four threads, each in a build
folder of its own, with ``make cts-slice``. Each differs from R7's only in
blockages over the 16 um channels between the banks of a store, from the
macros' south edge to the core's north edge.

======  ======================================================================
Name    Blockages
======  ======================================================================
A       soft, over store A's two channels
AB      soft, over the channels of both stores (four)
A25     partial, at most 25% of cells, over store A's two channels
======  ======================================================================

Each tree database was then routed twice, as in R7's record (section 4):
once with patterns only (``global_route -congestion_iterations 0
-allow_congestion``) and once with rip-up, on the stage's layers and
adjustments but without its constraints, as the stage's first route does.
AB's database then ran the whole global route stage (``make
global-route-slice``).

2. Cause
========

R7's tree database holds 3,332 cells, 467 um\ :sup:`2`, in store A's two
channels, which are 896 um\ :sup:`2` of rows. They are vote logic, not
only the banks' own registers: 937 buffers, 554 scan flops, 422 AO21, 99
XOR2 of the CRC and 128 ties of the write masks among them. Their nets run
to the rest of the vote logic east of the store, so they cross the bank to
their east. Over a macro the fake register file blocks M1 to M4, and M6 is
the only horizontal layer left. Of the pattern route's overflow in store
A's columns, 1,987 tracks lie over the three macros (x 40.3 to 48.7, 64.7
to 73.1 and 89.1 to 97.5 um), in cells of capacity 0 (M4) and 3 to 7
tracks (M6). The report's nets there are mostly such buffers' nets, for
example (driver and sinks at x,y in um)::

  net5368 drv 115,40 sinks AO32x1_ASAP7_75t_R/A2 AO32x1_ASAP7_75t_R/B2 at 101,41 114,40 82,40 82,43 ...
  net5839 drv 75,31 sinks SDFHx1_ASAP7_75t_L/D at 158,30

The figure below shows R7's placement (top) and AB's (bottom). The six
banks are the light boxes along the north edge.

.. image:: ../doc/images/channel_slice_channels_r7.png
.. image:: ../doc/images/channel_slice_channels_p34.png

3. Results
==========

The tree stage and both routes of each floorplan are listed below. Slack is
setup WNS at SS in ps, from the stage summaries. R7's first route is the
one of its own stage, at eight threads; A's ran at eight threads and AB's
at four.

==================================  ===========  ===========  ===========
Figure                              R7           A            AB
==================================  ===========  ===========  ===========
Cells in store A's channels,        3,332        265          310
tree stage
Detailed placement, slack           -90.3        -142.2       -135.0
Check after detailed placement,     35.51%,      36.18%,      35.06%,
tracks used, wire (um)              321,104      325,231      316,528
Tree stage, slack, cells            -9.7,        -23.5,       -16.2,
                                    37,788       37,931       38,195
Tree stage, hold at FF (ps)         -9.6         -13.9        -8.3
Pattern route, overflow             2,452        1,920        1,912
Over store A's macros,              1,987        212          739
horizontal
At x 140 to 160 um, horizontal,     28, 15       902, 115     17, 729
vertical
First route, extra iterations       29           4            6
==================================  ===========  ===========  ===========

A clears most of store A's columns, but the same crossing then appears
over store B's first bank (x 147.9 to 156.3 um), whose channels still hold
logic. AB cuts the overflow over store A's macros to about a third and
leaves none over store B's; its overflow at store B lies on M3 and M5 at
the first bank's pin edge (x 147.9 um), where the vertical layers have
room (M5 is 12% used over the slice). A25 stopped in detailed placement:
the placement check reported 416 row-end cells as not in rows
(``DPL-0004``, then ``DPL-0033``).

AB's whole global route stage, at four threads on its tree database, ran
in 13 minutes and ended with no overflow, where R7's stopped with
GRT-0232 after 2 h 40 min. Its figures are listed below against those of
R7's record for R7 and R6's commit.

=====================================  ===========  ===========  ===========
Step                                   R7           R6           AB
=====================================  ===========  ===========  ===========
First route, extra iterations          29           5            9
Hold repair, endpoints                 450          507          575
Legalisation, nets rerouted            12,145       12,136       2,224
End of the incremental session         GRT-0232     overflow 0   overflow 0
Setup WNS at SS after the stage (ps)   \-           -105.6       -101.2
=====================================  ===========  ===========  ===========

The stage's log reads::

  [INFO FLW-0071] global route overflow 0
  [INFO GRT-0009] rerouting 2224 nets.
  [INFO FLW-0072] overflow after repair 0
  [INFO FLW-0073] global_route slow         -101.2     -25539.1        2.0          0.0
  [INFO FLW-0073] global_route fast          144.5          0.0       -7.4       -121.4

AB's floorplan was committed (c18b65a) and is the one that candidate R8
builds. R8's slice, at eight threads, gave AB's stage figures up to the
tree stage.

4. Not run
==========

* A25 beyond detailed placement, and A beyond the first route.
* AB beyond the global route stage (R8 goes on from the same floorplan).
