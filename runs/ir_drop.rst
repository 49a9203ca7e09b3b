Static IR drop, both workloads and both levels
==============================================

The supply reaches the top through bumps on one 50 um grid over the whole
outline, VDD and VSS in a checkerboard, onto a near-solid M8 and M9 mesh
(690 source points for each rail in the bump list that sign-off reads). The
slices take it through the top's M6 and M7 straps onto their own M5 straps.
The functional workload has every slice busy back to back with half of the
``recon`` bits toggling; the shift workload has every chain shifting random
fill. The specification allows 3% a rail at 1.25 times each workload, of
which the top has 1.9% and the slice 0.5% at the workload.

Figures
-------

The figures are those of the layouts of record, the slice of run S5 and the
top of run T26, except the slice's functional drop.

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
     - sign-off, run R5 (commit 003c47b), busy window, 12.34 mW (as
       recorded with commit e22cb41); the slice of record passed the same
       check in run R8 at 12.41 mW, with no drop figure on record
   * - slice
     - shift
     - 0.267%
     - 0.276%
     - vectorless estimate, run V1, 10.376 mW (the record Release 1.0);
       sign-off refuses the workload (runs R7, R9 and V1)
   * - top
     - func
     - 0.90%
     - 1.06%
     - sign-off, run T30, busy window
   * - top
     - shift
     - 1.014%
     - 0.944%
     - vectorless estimate, runs O4 and V1, 103.9 mW with the slices at
       their own estimate

Sign-off judged the top's shift workload once, in run T11 on the earlier
layout of run T9: 128.2 mW with the slices counted at their functional
figure, and a drop of 1.18% (the record Top sign-off). Run V1 runs the top's
shift configuration whole on the layout of record, and its figures go into
the record Release 1.0.

In shift the slices' pins see part of the top's drop, so the worst slice
cell sees the sum of that and its own drop.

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
     - (0.428 + 0.90) x 1.25 = 1.66%
     - 3%
   * - func
     - VSS
     - (0.362 + 1.06) x 1.25 = 1.78%
     - 3%
   * - shift
     - VDD
     - (0.267 + 1.014) x 1.25 = 1.60%
     - 3%
   * - shift
     - VSS
     - (0.276 + 0.944) x 1.25 = 1.53%
     - 3%

The SRAM figures rest on its typical-only view (1.1 pJ an access, 0.05 mW
idle) and are estimates. The shift sums come from the project's vectorless
estimate at both levels, since sign-off refuses the slice's shift workload
and read the top's only on run T9's layout (run T11).
