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

The figures are those of the release layouts (run V1), which are the
layouts of record: the slice of run S5 and the top of run T26.

.. list-table::
   :header-rows: 1

   * - level
     - workload
     - VDD
     - VSS
     - source
   * - slice
     - func
     - 0.457%, 3.2 mV at clkbuf_0__03714_ (77.5, 41.9 um)
     - 0.376%, 2.6 mV at clkbuf_0__03713_ (77.5, 67.5 um)
     - sign-off, run V1, busy window, 12.41 mW
   * - slice
     - shift
     - 0.267%
     - 0.276%
     - vectorless estimate, run V1, 10.376 mW (the record Release 1.0);
       sign-off refuses the workload (runs R7, R9 and V1)
   * - top
     - func
     - 0.90%, 6.3 mV at max_length27749 (416.6, 1.9 um)
     - 1.06%, 7.5 mV at rebuffer11087 (419.4, 2.2 um)
     - sign-off, runs T30 and V1, busy window, 26.58 mW in the top
   * - top
     - shift
     - 0.99%, 6.9 mV at max_length26268 (168.5, 232.5 um)
     - 1.03%, 7.2 mV at rebuffer5901 (284.2, 231.1 um)
     - sign-off, run V1, shift window, 32.28 mW in the top; the
       vectorless estimate reads 1.014% and 0.944% with 103.9 mW, the
       slices at their own estimate (runs O4 and V1)

Sign-off judged the top's shift workload first in run T11 on the earlier
layout of run T9 (128.2 mW with the slices counted at their functional
figure, 1.18%, the record Top sign-off), and again in run V1 on the layout
of record. Its 32.28 mW are the top's own cells, since the run counts no
power for the slices (0.0 mW of macro power in its report), while the
vectorless estimate adds each slice's own 10.4 mW; the two drops differ by
less than 0.1 point of VDD on either rail.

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
     - (0.457 + 0.90) x 1.25 = 1.70%
     - 3%
   * - func
     - VSS
     - (0.376 + 1.06) x 1.25 = 1.80%
     - 3%
   * - shift
     - VDD
     - (0.267 + 1.014) x 1.25 = 1.60%
     - 3%
   * - shift
     - VSS
     - (0.276 + 1.03) x 1.25 = 1.63%
     - 3%

The SRAM figures rest on its typical-only view (1.1 pJ an access, 0.05 mW
idle) and are estimates. The shift sums take the larger of the two top
figures, the vectorless estimate on VDD (1.014%) and sign-off's on VSS
(1.03%), and the slice's vectorless estimate, since sign-off refuses the
slice's shift workload.
