.. ===========================================================================
.. p12_top_routed.rst : first routed top
.. ===========================================================================

===========================
Run P12: first routed top
===========================

1. Clock tree
=============

The stock tree builder spread the top's registers over 309 ps and ran hold
repair out of buffers:

.. code-block:: text

   [ERROR RSZ-0060] max buffer count reached.

It had put wire buffers on long branches across the slice rows, and the edge
columns sat about 150 ps after the mean, while the slices' own registers sat
one slice insertion (318 ps at SS from the slice's Liberty model) after
their clock pins. The top's tree is now built by region
(``flow/hollowware/clock.tcl``): taps for the west column, the east column,
the south band and the north band and channels, a separate branch that
drives the four slice clock pins early, and delay cells that pad every tap to
the slice pins plus the slice's insertion. Hold repair uses the HB4 delay
cell, since plain buffers still left -27.6 ps after 16,517 of them.

At the tree, slice pins arrived at 218 to 227 ps and the taps at 535 to
554 ps. After routing, the top's registers and the slices' registers agree
within 4 ps at SS and 14 ps at FF, but the latest port registers sit 59 ps
(SS) and 65 ps (FF) after the mean, outside the 47 ps window.

2. Result
=========

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   detail_place               -32.9      -114.1    51334.3   0.671    19572 -
   cts                       -139.2      -157.4    52332.9   0.684    28269 -
   global_route              -813.6    -46689.5    52687.8   0.689    30783 0
   detail_route              -813.6    -46692.6    52687.8   0.689    30783 drc=42
   final_func_slow           -465.7    -31568.4    52687.8   0.689   550821 -
   final_func_fast           -295.8      -436.1    52687.8   0.689   550821 -

Hold is met at every corner (+41.2 ps at SS, +13.8 ps at FF). Setup misses
by 465.7 ps at SS. The worst paths run on long nets across the die: to the
``fault_*`` and ``fence_*`` outputs in the north band and on the ``log_*``
nets between the slices and the south band. On ``fence_a`` the data path
grew from 423 ps at placement to 1,183 ps at global route, so the cause is
signal routing, not the tree. In shift mode, ``scan_in[9]`` into the
``reg_clk`` chain takes the ``core_clk`` reference latency under a
``set_max_delay -ignore_clock_latency`` bound, which the constraints must
correct.

The 42 DRC markers (24 metal spacing, 10 shorts, 8 end-of-line) all lie on
top nets at the east pins of ``u_slice0`` and ``u_slice3`` (x about
241.4 um, M4 to M6), against VDD.

3. Not run
==========

The ECO stage passes the top's routed database through, because its repair
session stops with a segmentation fault while the views load. The top was
timed with views of the slice before its ECO (run P9); the LEF is the same.

4. Own checks
=============

``make own-checks`` on the final netlists of runs P10 and P12:

.. code-block:: text

   corner   mode     setup_wns_ps  setup_tns_ps   hold_wns_ps
   slow     func           -418.1      -45906.6           0.0
   fast     func           -241.2        -241.2           0.0
   slow     shift         -4632.3       -8840.7           0.0
   fast     shift         -4413.7       -8548.3           0.0
   XCHECK 163 cycles checked, 0 with an unknown control output
   channel_slice: 37297 cells, SLVT 0, LVT 9822, RVT 27475, SLVT share 0.0% (limit 35%)
   hollowware: 25439 cells, SLVT 0, LVT 6260, RVT 19179, SLVT share 0.0% (limit 35%)

Flat timing agrees with sign-off run T1 on the top's worst output path and
meets hold everywhere. The four-state reset simulation and the SLVT share
pass.
