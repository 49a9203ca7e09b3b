Top timing closure
==================

Runs T3 to T9 took the placed top of run P2 (commit bd3652f) through the
clock tree, routing and the router's repair of routed timing again, four
threads each, to mend the skew that run T1 left. Runs T3 and T4 ran on flow
edits that were not committed as such; run T5's flow is commit cc005ba, and
run T9's, the layout of record, commit 06a1c59. Figures are the flow's
own timing on the final parasitics unless a line says sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - register skew, SS
     - func setup SS
     - func hold FF
     - shift hold SS / FF
     - hold buffers
     - cells, SLVT
   * - T1
     - first pass (run record :doc:`top_route`)
     - 146 ps
     - -44.9
     - -70.1
     - -191 (old references)
     - 848 um2, 9.8%
     - 60,119, 30.5%
   * - T3
     - buffer distance and M5 clock wires in the tree, repair on the global
       routes without cell moves, registers and clock cells held there,
       routed-timing repair before fill
     - 56 ps
     - -9.6
     - +4.0
     - not judged
     - 1,167 um2, 12.3%
     - 67,017, 28.1%
   * - T4
     - as T3, chains reordered by clock leaf after the tree
     - 61 ps
     - -4.1
     - +7.2
     - -239.5 / -167.1
     - 830 um2, 9.1%
     - 62,607, 29.4%
   * - T5
     - as T4, AXI-domain flops first in their chains, ``axi_clk`` delayed
       ahead of the clock mux only, shift tap on BUFx12f
     - 43 ps
     - -26.5
     - +3.9
     - +6.1 / -31.7
     - 865 um2, 9.6%
     - 61,728, 31.6%
   * - T8
     - as T5 with the scan output fix below, and wider rules for long
       late nets in repair on the global routes; stopped after the routed
       repair
     - not measured
     - -77.5 (routed)
     - +2.1 (routed)
     - not judged
     - not measured
     - not measured
   * - T9
     - as T5 with the scan output fix below
     - 36 ps
     - -77.4
     - +3.5
     - -88.9 setup, -31.1 hold FF
     - 826 um2, 9.5%
     - 61,986, 30.5%

Causes and fixes
----------------

Run T1's skew came from the tree itself. One leaf buffer of group clock 0
drove four branches over 470 um of M6 and M7, 107 ps of wire at FF, and the
active register set behind it was clocked about 100 ps after the rest of
the core. The tree builder had no buffer distance, and it balanced the tree
on the kit's clock wire figure of 51 ohm/um, while the global routes of the
clock nets came out a third heavier than that estimate. With a buffer
distance of 50 um and clock wires at M5's values, skew at global route fell
from 169 to 100 ps. Repair on the global routes without cell moves, with
registers and clock cells held in place while new cells were legalized,
kept it there instead of raising it to 169 ps as in run T1.

Half of run T3's 15,596 hold buffers stood in front of scan inputs: chains
stitched by location link flops on different clock leaves, where on-chip
variation of the unshared clock path needs padding. Run T4 reorders each
chain leaf by leaf after the tree (6,117 of 7,705 links on one leaf, against
2,400 before), which took the buffers of the tree's repair from 7,893 to
4,846 and the final hold-buffer area from 12.3% to 9.1% of cell area.

Run T4 then failed shift hold by 240 ps. In shift the AXI-domain flops run
on group clock 0 through the tap, the mux, the AXI gate and their own tree,
and the delay buffers that align them with the core in functional mode sat
behind the mux, so shift saw them as well: those flops were clocked 330 ps
after the core registers. Run T5 puts the delay buffers on the mux's
``axi_clk`` inputs only, and orders every top chain that holds both
domains with its AXI-domain flops first and a core flop last, so no chain
link and no scan output takes the later clock against the earlier one. In
shift the AXI-domain flops are still about 100 ps late at SS; the
constraints give them a clock of their own, ``shift_clk_axi``, behind
their gate, and the AXI ports count from it.

The shift references were also wrong. The group clocks 1 to 3 reach no
register of the top, so ports timed on them counted from an ideal clock,
and clk in shift reaches only the sequencer. The ports now count from the
core registers' clock in either mode (clk in functional mode, group clock
0 in shift) and keep their functional budgets.

Run T5 was also wrong in function. When the reorder gave a chain a new last
flop, it moved the first buffer after the old last flop onto the new one,
and that buffer fed the old flop's functional loads as well as the scan
output. Six registers of the register port (three bits of the active set,
three of the read data) then differed from the synthesized netlist, and the
gate-level runs failed in register reads and results (sign-off run T6,
stopped once that was known). From run T8 on, only the port's own buffer,
which drives the port alone, moves to the new last flop. Before that was found, sign-off's
slack check on run T5 had read func setup -28.9 ps on four prediction
inputs of the south row and func hold +9.5 ps at FF.

Run T8 added the router's wider rules for long late nets to the repair on
the global routes. Run T9 without them routed to exactly the same setup
slack (-77.5 ps), so the setting did nothing here and was dropped. The
30 ps that run T9 lost against run T5 came from the repair, on the same
placement and tree: the routed repair then found no round that gained, and
the misses sit on port paths, ``recon_out`` on the east edge and the
south row's prediction inputs.

What is left
------------

The whole sign-off run of run T9's layout is :doc:`top_signoff`. The flow's
own figures for it: func setup -77.4 ps at SS on port paths (``recon_out``
at a 450 ps budget, the south row's prediction inputs at 400 ps); shift setup
-88.9 ps on the prediction inputs of slices 2 and 3, which count from group
clock 0's registers with the 500 ps that sign-off gives a port in shift and
are captured 1 ns later by group clock 1; shift hold -31.1 ps at FF on three
paths from core registers into AXI-domain read-data registers, whose clock
comes later in shift while the flow repairs hold in functional mode only.
