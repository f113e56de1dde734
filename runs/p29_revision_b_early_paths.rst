.. ===========================================================================
.. p29_revision_b_early_paths.rst : top revision B with the slices' early
.. clock-to-output derated
.. ===========================================================================

==========================================================================
Run P29: top revision B with the slices' early clock-to-output derated
==========================================================================

1. Change
=========

Revision B's stage from run P28's global placement, with the same SDC (the
slices' early cell delays derated to 0.85, commit e453201; run P28's record
gives the cause), 7 threads, beside P28.

2. Result
=========

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   cts                          0.0         0.0    52415.9   0.746    27935 -
   global_route                -2.3        -2.3    52451.4   0.746    28281 0
   detail_route                -2.3        -2.3    52451.4   0.746    28281 drc=0
   eco                          0.0         0.0    52606.0   0.748    30096 drc=0

   eco round 1  before slow hold -20.8 ps (TNS -821.4 ps), fast hold -13.0 ps
                3 balance cells, 1041 endpoint delay cells, 686 hold buffers
                6778 nets changed; overflow 0; 0 markers
   eco round 2  before slow setup -27.2 ps; 3 balance cells, 4 hold buffers; 0 markers
   eco round 3  before slow setup -1.0 ps; 3 balance cells; 0 markers

   final      mode  corner  setup_wns  hold_wns
              func  slow        44.8      22.5
              func  typical    187.2      15.5
              func  fast       271.3      10.0
              shift fast       826.7       9.7

Flat timing (``make flat-timing-b`` on P23 and P29), worst reported paths:

.. code-block:: text

   slow  func   setup +44.8 ps   hold +22.4 ps
   fast  func   setup +264.4     hold  +9.6
   slow  shift  setup +706.2     hold +21.0
   fast  shift  setup +826.7     hold +10.0
   FLAT PASS

The slice outputs into the link registers, -6.8 ps on P27, pass. Where
round 1's 1,041 endpoint delay cells (1,080 in P27) sit was not read, and
whether part of them is surplus was not measured. No sign-off run was made on P29: run R1 rebuilt
both revisions from a clean checkout with the input margin of commit
2104bd9 as well.
