Static IR drop, both workloads and both levels
==============================================

The supply reaches the top through bumps on one 50 um grid over the whole
outline, VDD and VSS in a checkerboard, onto a near-solid M8 and M9 mesh
(690 source points for each rail in sign-off). The slices take it through
the top's M6 and M7 straps onto their own M5 straps. The functional workload
has every slice busy back to back with half of the ``recon`` bits toggling;
the shift workload has every chain shifting random fill. The specification
allows 3% a rail at 1.25 times each workload, of which the top has 1.9% and
the slice 0.5% at the workload.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - workload
     - VDD
     - VSS
     - source
   * - slice
     - func
     - 0.428%, 3.0 mV at clkbuf_0__03716_ (20.4, 68.3 um)
     - 0.362%, 2.5 mV at clkbuf_0__03716_ (20.4, 68.0 um)
     - sign-off, run R5 (commit 003c47b), busy window, 12.34 mW
   * - slice
     - shift
     - 0.299%, 2.1 mV at _28272_
     - 0.299%, 2.1 mV at _22338_
     - vectorless estimate, run O3, 10.1 mW; sign-off refuses the workload
       (run R7)
   * - top
     - func
     - 0.95%, 6.6 mV
     - 1.16%, 8.1 mV
     - sign-off, run T20 on run T18's layout, busy window
   * - top
     - shift
     - 1.525%, 10.7 mV at rebuffer33780
     - 1.132%, 7.9 mV at rebuffer22051
     - vectorless estimate, run O3, 103.7 mW with the slices at their own
       estimate; sign-off's shift configuration was not run on this layout

In shift the slices' pins see 0.284% (VDD) and 0.294% (VSS) of the top's
drop, so the worst slice cell sees the sum of that and its own drop.

Against the specification
-------------------------

The two levels' drops add in the worst case. At 1.25 times each workload,
with the drop scaling with the current:

.. list-table::
   :header-rows: 1

   * - workload
     - rail
     - sum of both levels, times 1.25
     - limit
   * - func
     - VDD
     - (0.428 + 0.95) x 1.25 = 1.72%
     - 3%
   * - func
     - VSS
     - (0.362 + 1.16) x 1.25 = 1.90%
     - 3%
   * - shift
     - VDD
     - (0.299 + 1.525) x 1.25 = 2.28%
     - 3%
   * - shift
     - VSS
     - (0.299 + 1.132) x 1.25 = 1.79%
     - 3%

The SRAM figures rest on its typical-only view (1.1 pJ an access, 0.05 mW
idle) and are estimates, and the shift figures of both levels come from the
project's vectorless estimate, not from sign-off.
