CI and the project's own checks
===============================

``make ci`` ran in a fresh clone of commit 45820cc with an empty build
folder in 20 min 46 s on four threads (run C1) and passed: the model's 43
tests, lock, design, bench and mutants at both levels (675 s at the top, 179
s at the slice), the slice through placement with its floorplan check, its
placement checks in both modes and its equivalence proof, and the early
sign-off of the placed slice and of the synthesized top. The four-state reset
simulation joined CI after that run.

Each of the project's own checks was seen to fail on a damaged input:

.. list-table::
   :header-rows: 1

   * - check
     - damaged input
     - what it printed
   * - floorplan check
     - one east SRAM turned MY, ``pred_data[5]`` moved south
     - two FAILs, exit 1
   * - placement checks
     - a renamed port in the SDC, a flop's clock cut, SRAMs moved, unplaced or off grid, a supply pin cut
     - the matching check failed each time
   * - equivalence
     - one AND2 changed to OR2 in the placed netlist
     - NOT-EQUIVALENT, exit 1
   * - four-state reset
     - the reset of ``commit_pending`` removed
     - ``X at 83000 ps: s_axi_awready``, exit 1
   * - shift simulation
     - positions 40 and 120 of chain 3 swapped
     - ``MISS chain 3: 20 bits``, exit 1
   * - layout targets
     - two slices moved 6 um east, 100 flops moved into chain 0
     - longest chain 307 and a channel of 14.3 um, exit 1

On the design (run O1, on the layouts of runs R1 and P2): the four-state reset
simulation passed with no unknown control output in 103 samples; the shift
simulation of the routed slice passed on all 16 chains with 109,437 bits
checked; the layout targets passed (SLVT 12.3% in the slice and 14.9% in
the top, slice hold buffers 2.95% of cell area, top chains of at most 242,
outline 1.82 : 1, channels 8.272 um).

Not done: the shift simulation of the top with its eight slices at all four
starting alignments, and flat timing across both levels. The layout targets
read the north prediction pins by column: the two slices of a column share
the edge above it, their bits interleaved over their slice pins, so the
eight ports run west to east by column and not port by port. The shift
simulation takes its expected capture from the same simulation, so it
cannot catch a wrong scan-enable connection alone.
