First synthesis and the lane count
==================================

Both levels were synthesized at the slow corner with LVT and SLVT cells
(``make synth-slice synth-top``, commit 54e5d20). The slack figures are
synthesis's own estimate with ideal clocks and fan-out wires, before any
repair.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
     - worst slack (ps)
   * - ``cwe_slice``
     - 17,350
     - 3,315
     - 4,704.5
     - -53.1
   * - ``cwe_top`` (slices as black boxes)
     - 30,403
     - 7,763
     - 4,878.1
     - -64.6

The placed slice has 19,582 instances (run P1), of which 1,101 are taps and
end caps. With the top's synthesized count in place of its placed one, the
design as placed is about 8 x 19,582 + 30,403 = 187,000 cells against the
planned 225,000.

Cells grow with lanes, so any ``LANES`` below 8 would land further from
225,000. ``LANES`` stays 8, and the read gearbox that fewer lanes would need
is not built.

The slice is smaller than the plan's estimate of 26,000 cells. The top is
larger than its estimate of 17,000 but under the limit of 34,000 cells that
the specification sets for it. Its register sets alone hold about 2,200
flops (shadow and active copies of 16 x 8 rates, eight weights, the enables
and lambda) and the recon stages 1,024.

The worst estimated paths are the evaluator's stage-two products and the
minimum tree in the top, and the adder tree of pass one in the slice. Both
are left to placement repair, which the placed runs judge.
