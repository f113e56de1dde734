.. ===========================================================================
.. p11_slice_port_buffers.rst : port buffers and macro straps, not adopted
.. ===========================================================================

========================================================
Run P11: port buffers and macro straps (not adopted)
========================================================

1. Change
=========

Sign-off run S1 failed ``port_buffers`` (345 slice ports meet logic
directly) and static drop (1.60% at a register file against the slice's 1%).
This run added ``buffer_ports -inputs -outputs`` ahead of placement repair
and M5 straps every 1.08 um over the register files, joined to their M4
supply and to the M6 straps. The changes were run from a copy of the tree
and are not committed.

2. Result
=========

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   repair_design              -94.1      -863.9     5944.3   0.550    32166 -
   detail_place               -94.4      -911.6     5944.3   0.550    32166 -
   cts                        -18.4       -38.6     6510.5   0.603    37612 -
   global_route               -51.8     -3309.2     6640.0   0.615    39235 0
   detail_route               -51.8     -3316.2     6640.0   0.615    39235 drc=0

The port buffers cost about 56 ps at placement, which the tree's repair took
back. The ECO stage then stopped in setup repair, although it was limited to
sizing:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'head_tag_a\[2\]$_DFFE_PP_/QN' and net '_01550_' ... found route to 1 pins, expected 3

So the run reached no final database, and its drop was not measured. The
ECO stage's setup repair needs parasitics that do not depend on global
routes before this run can be adopted.
