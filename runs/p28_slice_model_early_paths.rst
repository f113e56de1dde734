.. ===========================================================================
.. p28_slice_model_early_paths.rst : top revision A with the slices' early
.. clock-to-output derated
.. ===========================================================================

===========================================================================
Run P28: top revision A with the slices' early clock-to-output derated
===========================================================================

1. Cause
========

Flat timing of revision B (``make flat-timing-b`` on P23 and P27) missed
hold by 6.8 ps at SS on ``u_slice3/log_data[1]`` into
``g_link[3].u_link.spill_data[1]``, where the top's own timing of the same
path read +18.1 ps. The two reports of that path, read side by side:

.. code-block:: text

   top, slice model (P27, SS)                  flat, both netlists (P23 + P27, SS)
   164.5  u_slice3/core_clk                    386.9  clock at u_slice3/log_data[1]$_DFF_P_
   365.6  u_slice3/log_data[1] arc             118.3  flop, INV, BUF, output buffer
   530.2  arrival                              505.2  arrival
   512.1  required                             512.0  required
   +18.1  slack                                 -6.8  slack

The slice's model took 365.6 ps from its clock pin to the output; the flat
path took 340.7 ps. The model has one clock-to-output table per output, and
its table equals the latest path without derates (log_data[1]: table
382.9 ps at 1.44 fF, latest path 380.5 ps at no load, both at SS). The top
derates that table by its early 0.95 for hold, but the earliest path is
shorter still: 362.2 ps against 380.5 ps, 4.8%.

``scripts/output_spread.tcl`` (new, ``make output-spread``) times the final
slice as its model is written, no driving cells and no derates, with no
load on the outputs, and writes the latest and earliest arrival at each of
the 260 outputs. On P23:

.. code-block:: text

   PASS slow    260 outputs; widest voted_flit[107], earliest 381.1 ps against latest 410.6 ps (7.18%)
   PASS typical 260 outputs; widest voted_flit[66],  earliest 277.8 ps against latest 294.3 ps (5.61%)
   PASS fast    260 outputs; widest plane_b_ready,   earliest 279.7 ps against latest 295.7 ps (5.44%)
                slice early derate 0.85 against at most 0.882, 0.897 and 0.898

A first version of the script read the arrivals with the slice's derates
and an ideal clock; it put the spread at 9.4% and was replaced before any
run used it.

2. Change
=========

The top's SDC (both modes) derates the slices' early cell delays to 0.85 in
place of the global 0.95 (commit e453201): the widest spread asks for at
most 0.95 x (1 - 0.0718) = 0.882. Flat timing reads the slices' own cells
and derates nothing there. ``make output-spread`` fails when the derate no
longer covers the widest output; its bad case (the derate left at 0.95
against log_data[1]'s 4.8%) fails in ``make test-own-checks``.

The top was rebuilt from its floorplan on P23's slice views (7 threads,
``make -j2 THREADS=7 gds-top views-top final-top``, beside run P29).

3. Result
=========

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   cts                          0.0         0.0    52417.9   0.685    27998 -
   global_route                -3.4        -3.4    52424.8   0.685    28067 0
   detail_route                -3.4        -3.4    52424.8   0.685    28067 drc=0
   eco                          0.0         0.0    52509.5   0.687    28971 drc=0

   eco round 1  before slow setup +1.8 ps, fast hold -6.3 ps (TNS -455.8 ps)
                11 balance cells, 236 endpoint delay cells, 642 hold buffers
                4832 nets changed; overflow 188; 31 markers left
   eco round 2  before slow setup -88.6 ps; 9 balance cells, 1 delay cell, 3 hold buffers;
                355 nets changed; overflow 0; 0 markers
   eco round 3  before slow setup +3.2 ps; 1 balance cell; 61 nets changed; 0 markers

   final      mode  corner  setup_wns  hold_wns
              func  slow        37.2      25.6
              func  typical    183.2      16.9
              func  fast       264.4      10.0
              shift slow       704.1      31.1
              shift fast       831.0      10.0

Flat timing (``make flat-timing`` on P23 and P28), worst reported paths:

.. code-block:: text

   slow  func   setup +28.3 ps  hold +26.6 ps
   fast  func   setup +238.7    hold  -0.8 ps (TNS -1.3 ps)
   slow  shift  setup +704.1    hold +26.8
   fast  shift  setup +831.0    hold  -0.8
   FLAT FAIL

The two misses are on the other side of the slice's boundary:
``g_link[1].u_link.slice_fence_a`` and ``g_link[2]``'s into
``u_slice1/u_scoreboard.due_now[24]`` and ``u_slice2``'s. The top read
+10.0 ps of hold at ``u_slice1/fence_a`` on the model; the model's hold
check there is 122.4 ps at FF, taken from the slice's clock and data paths
without derates, while the flat run takes the slice's 198 ps of clock tree
late (1.05) and its data path early (0.95).

4. Next
=======

A delay cell in the ECO in front of each slice input below 20 ps of hold
(commit fd83018) was reverted before any run, since the setting sat in the
top's settings, which the slice's floorplan reads, and would have rebuilt
the slice. The margin went into the top's SDC instead (commit 2104bd9):
20 ps more hold uncertainty at the slices' clock pins (28 ps in place of
8 ps), with the setup uncertainty restated unchanged; on P28 the hold at
``u_slice1/fence_a`` then reads -10.0 ps and its setup +671.45 ps, the same
as before. 55 slice pins of P28 read below 20 ps of hold at FF. Run R1
carries both changes.
