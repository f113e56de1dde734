.. ===========================================================================
.. p25_revision_b_on_p23.rst : top revision B on the slice of run P23
.. ===========================================================================

==================================================
Run P25: top revision B on the slice of run P23
==================================================

1. Change
=========

Revision B's stage (``make final-top-b gds-top-b views-top-b``, 6 threads)
from run P24's global placement of revision A, on P23's slice views, netlist
and GDS, with the guard layer of run P21 and the ECO of runs P23 and P24.
Round 1 read the ECO settings before the top's third round at 40 ps was
committed; rounds 2 and 3 read it, as the committed flow does (round 1 has
a 0 ps margin in both).

2. Result
=========

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   floorplan                    0.0         0.0    51594.6   0.734    20447 -
   cts                          0.0         0.0    52335.6   0.745    27149 -
   global_route                -1.9        -1.9    52393.9   0.745    27718 0
   detail_route                -1.9        -1.9    52393.9   0.745    27718 drc=0
   eco                          0.0         0.0    52398.2   0.746    27760 drc=0
   [INFO FLW-0067] slice pins 229.2 ps, taps 499.5 ps, slice insertion 270.3 ps

   eco round 1  before slow setup +15.3 ps, fast hold -4.2 ps; 823 nets changed; 0 markers
   eco round 2  before slow setup +15.8 ps, fast hold +10.1 ps; 0 nets changed; 0 markers
   eco round 3  before slow setup +15.8 ps; repaired +42.5 ps (estimate);
                3 threshold swaps in place, 0 nets rerouted; 0 markers

   final      mode  corner  setup_wns  hold_wns  slew cap fanout
              func  slow        39.5      18.1     0   0    0
              func  typical    201.5      14.5     0   0    0
              func  fast       283.2      10.1     0   0    0
              shift slow       691.9      24.7     0   0    0
              shift typical    775.4      16.7     0   0    0
              shift fast       821.8      10.1     0   0    0
   [INFO] write_gds: final.gds top hollowware, 548344 instances, 209 cells

Revision B routes with 0 overflow and 0 router markers, as the trial of run
P21 did, now to final, GDS and views. The sign-off run on it is named S9
in the README's table.
