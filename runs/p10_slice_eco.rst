.. ===========================================================================
.. p10_slice_eco.rst : ECO stage on the routed slice
.. ===========================================================================

======================================
Run P10: ECO stage on the routed slice
======================================

1. Change
=========

Sign-off run S1 found setup at SS at -50.0 ps and hold at FF at -4.1 ps on
the extracted slice of run P9, where global routing had estimated -41.0 ps
and met hold. The ECO stage (``make eco-slice``) extracts the routed
database in a session of its own, because extraction drops the router's
patches from the database in memory, then repairs hold with 10 ps of margin
and setup by sizing and threshold swaps, reroutes every net that touches a
new, moved or resized cell and saves ``5_3_eco``.

The first attempt also let setup repair insert buffers. It stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'head_tag_a\[3\]$_DFFE_PP_/QN' and net '_01551_' ... found route to 1 pins, expected 4

Setup repair in the ECO therefore runs with ``-skip_buffering
-skip_gate_cloning``.

2. Result
=========

The repair added 80 hold buffers and resized 76 cells; 1,614 nets were
rerouted and the router left no DRC marker.

.. code-block:: text

   [INFO FLW-0110] before slow   setup   -50.0 ps (  -4148.2), hold    20.6 ps (      0.0)
   [INFO FLW-0110] before fast   setup   189.1 ps (      0.0), hold    -4.1 ps (    -16.6)
   [INFO FLW-0112] eco route DRC markers 0

==================  ==============  ==============
Figure              Before (P9)     After (P10)
==================  ==============  ==============
Setup WNS, SS       -50.0 ps        -32.6 ps
Setup TNS, SS       -4,148 ps       -700 ps
Hold WNS, FF        -4.1 ps         +4.9 ps
Slew misses, SS     6               4
Cells (no fill)     39,047          39,380
==================  ==============  ==============

The figures after the ECO come from the final stage's corner reports on the
extracted database. This database is the slice of sign-off run S2.
