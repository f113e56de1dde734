.. ===========================================================================
.. p2_scan_enable_chain.rst : failed slice placement, scan enable timed
.. ===========================================================================

=============================================
Run P2: slice placement with scan enable live
=============================================

1. Result
=========

Two slice placements ended at WNS -1,852 ps and -2,199 ps, against about
-200 ps for the same logic in other runs. Repair during global placement had
built a chain of about 45 buffers on ``scan_enable`` to the scan flops' SE
pins, and the worst paths ran from ``scan_enable`` through the clock gates'
test enable.

2. Cause
========

During placement the flow left ``scan_enable`` switching, so that hold
repair after clock tree synthesis could see the shift paths. OpenSTA then
treats the scan enable as data through each ICG cell and reports false setup
paths of about -1.8 ns, which repair tries to fix with buffers.

3. Fix
======

Placement now reads the constraints as sign-off's functional mode does, with
``scan_enable`` and ``scan_mode`` held at 0 by case analysis. A flow switch
(``flow_scan_free``) keeps them free for the later hold repair of shift
paths, where the same effect must still be handled. This run was not
repeated with the final RTL.
