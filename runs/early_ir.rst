Early IR drop of the first top floorplan
========================================

Run I1 analysed the first top floorplan with its grid (the grid scripts of
commit 8cab527) and the bumps that ``flow/top/bumps.py`` writes: 45 pads of
16 um on one 50 um checkerboard, 23 VDD and 22 VSS, each feeding the M9
straps under it. The slices were a stand-in view made from the placed slice,
and the top's own logic was replaced by fill. Power was 300 mW spread
evenly over the 0.0997 mm2 outline (3.0 W/mm2), with the slices drawing at
their pins, at the typical supply of 0.70 V. These figures are estimates.

.. list-table::
   :header-rows: 1

   * - M8/M9 straps (width / spacing, um)
     - VDD drop
     - VSS drop
   * - 0.544 / 1.0
     - 1.55%
     - 1.48%
   * - 0.96 / 0.5
     - 1.07%
     - 0.99%
   * - 1.6 / 1.0 (chosen)
     - 1.13%
     - 1.05%
   * - 2.0 / 1.0
     - 1.05%
     - 0.97%

The top's share of the limit is 1.9%. Straps of 1.6 um at 5.2 um pitch
leave about 0.8 points, and the worst drop sits in the spine rows, not in
M8 and M9, so wider straps gain little. Scaled to the slow corner's 0.63 V
the drop is about 1.4%. Sign-off's ir check with both workloads has not run
yet.
