.. ===========================================================================
.. p5_due_tree.rst : second S1 restructure, not kept
.. ===========================================================================

=============================================
Run P5: due-select tree and one-hot head tag
=============================================

1. Change
=========

Starting from the RTL of run P3, the lowest due copy's tag, plane, fence
flag, suspect flag and signature were read through a tree of two-way selects
steered by whether the lower half holds a due copy, the head tag was kept
one-hot in a register, a first copy's signature and suspect flag were
written one cycle later, and the owed-list lookup compared records and the
parked record separately. The bench passed, and a random comparison with a
plain version of the rules (six runs of 200,000 cycles) found no difference.

2. Result
=========

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   global_place              -221.7   -150647.3     6634.0   0.560    38280 -
   repair_design             -221.7   -150647.3     6634.2   0.560    38282 -
   detail_place              -220.2   -149704.4     6634.2   0.560    38282 -

TNS improved from -238 ns to -149.7 ns but WNS worsened from -198.5 ps to
-220.2 ps. The old paths from the time-base advance to the parked signature
were gone. The new worst path starts at the fence register of the tag state
(``tag_fence_b``), crosses a buffer tree of about 265 ps to the due flags,
then the select tree, the suspect and credit check, and ends at the fence
registers again. The other failing endpoints cluster near -200 ps behind the
take decision (owed lookup, rules, slot choice).

Two further trials were worse and were dropped: a one-hot pick with a
registered take (-287.9 ps) and separate inverted fence registers for the
timer (-244.1 ps).

3. Decision
===========

The RTL of run P3 is kept, since WNS is the target. Reaching -47 ps needs the
take decision about 150 ps earlier, which means computing the S1 rule
outcome for both heads from registered lookups one cycle ahead rather than
shortening the present cone further.
