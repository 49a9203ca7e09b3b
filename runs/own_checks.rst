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
   * - flat timing's budget references (commit 0347ac9)
     - the reference list names ``active[9999]``, or lacks ``axi_clk``, or
       the reference session runs in the router's shell
     - ``reference pin ... is not in the design``, ``names no reference
       register for axi_clk``, ``took the branch for shells without
       OpenSTA's inner commands``; each fails the check

On the design (run O1, on the layouts of runs R1 and P2): the four-state reset
simulation passed with no unknown control output in 103 samples; the shift
simulation of the routed slice passed on all 16 chains with 109,437 bits
checked; the layout targets passed (SLVT 12.3% in the slice and 14.9% in
the top, slice hold buffers 2.95% of cell area, top chains of at most 242,
outline 1.82 : 1, channels 8.272 um). The SLVT share counts LVT and SLVT
cells only, so it reads above the 14.6% of every placed cell in the record
Top through placement. The shift simulation was rewritten for the top
before run O2 and counts 112,957 bits on the same slice layout.

The shift simulation of the top with its eight slices at all four starting
alignments and flat timing across both levels came later, with run O2
below. The layout targets read the north prediction pins by column: the
two slices of a column share the edge above it, their bits interleaved over
their slice pins, so the eight ports run west to east by column and not
port by port. The shift
simulation takes its expected capture from the same simulation, so it
cannot catch a wrong scan-enable connection alone.

Run O2: the routed top with its slices
--------------------------------------

Run O2 repeats the checks on the routed top of run T9 (commit 06a1c59 for
the flow, a1c833f for the constraints) and the slice of run R3, and adds
three that need the routed top. Each new check was seen to fail on a
damaged input:

.. list-table::
   :header-rows: 1

   * - check
     - damaged input
     - what it printed
   * - shift simulation of the top
     - cells 40 and 41 of chain 150 swapped in the chain file; ``scan_en``
       dropped one round late
     - 34 misses on chain 150, and 432 misses, exit 2 each
   * - flat timing
     - the top's SPEF missing; the slice's SPEF cut short; a time-out of 4 s
     - ``result: fail`` naming the file, 1,600 drivers without parasitics,
       and exit 124 with no report
   * - shift power and drop
     - a limit of 0.1%; a missing SPEF; a cut SPEF; ten nets taken out
     - FAIL over the limit, FAIL with the analysis stopped (twice), FAIL
       with 10 loaded drivers without parasitics

Results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``make reset-x``)
     - pass, 103 samples, no unknown control output
   * - shift simulation of the routed slice (``make shift-sim-slice``)
     - pass, 16 chains, 112,957 bits
   * - shift simulation of the routed top (``make shift-sim-top``)
     - pass: 160 chains, 34,257 scan flops, 1,541,443 bits; five loads at
       each of the four starting alignments and five ends at each offset;
       the 1,162 AXI-domain flops on chains 148 to 159, compared at every
       unload; no chain link between groups; 584 s on four threads
   * - layout targets (``make target-checks``)
     - pass: SLVT 12.3% (slice) and 30.5% (top); hold buffers 2.95% of cell
       area in the slice, 9.48% in the top and 4.65% over both levels;
       chains of at most 208 and 242 flops; outline 1.82 : 1; channels
       8.272 um; 3,619 pins on their edges
   * - flat timing (``make flat-timing``)
     - fail: func setup -64.7 ps at SS (255 endpoints), hold +4.5 and
       +0.1 ps; shift setup -86.5 ps at SS (231 endpoints), shift hold
       -31.1 ps at FF (11 endpoints). Hold inside each slice equals the
       slice's own figure to 0.1 ps (25.9 ps at SS).
   * - shift power and drop, vectorless (``make shift-power-slice
       shift-power-top``)
     - pass: slice 10.1 mW, drop 0.339% (VDD) and 0.323% (VSS) against
       0.5%; top 100.8 mW with its slices, 0.951% and 0.959% against 1.9%

The flat timing misses are those of the top's own sign-off run (run T10):
port paths in func mode, the prediction inputs of group 1 in shift, and
core-to-AXI-domain paths in shift hold. The shift-power figures are an
estimate: every scan flop toggles half its shift clocks, inputs are quiet,
and each idle SRAM counts 0.05 mW. The shift simulation has no delays, so
it shows the clock switch's logic, not glitches. It also showed that the
AXI-domain flops capture only when ``axi_clk`` rises at the one open capture
edge, which the sequencer does not arrange (integration notes, section
Scan).

``make ci`` ran again in a fresh clone of commit a1c833f with an empty build
folder and passed in 22 min 9 s on four threads (run C2), the four-state
reset simulation and the early sign-off of the top with its shift
constraints included.

Run O3: the layouts of runs R5 and T18
--------------------------------------

Run O3 repeats the checks on the slice of run R5 and the routed top of run
T18 (commit 2aad972), and adds the north edge's order to the layout
targets. That check was seen to fail on run T9's edge, where the two ports
of a column were interleaved (2,084 runs of pins where 8 were wanted).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``make reset-x``)
     - pass, 103 samples, no unknown control output
   * - shift simulation of the routed slice (``make shift-sim-slice``)
     - pass, 16 chains, 112,957 bits
   * - shift simulation of the routed top (``make shift-sim-top``)
     - pass: 160 chains, 34,257 scan flops, 1,541,443 bits; five loads at
       each of the four starting alignments and five ends at each offset;
       1,162 AXI-domain flops, compared at every unload; no chain link
       between groups; built in 25 s and run in 486 s on four threads
   * - layout targets (``make target-checks``)
     - fail on one target: the top's SLVT share is 32.3% (17,993 of 55,766
       cells) against 32%. Passing: slice SLVT 12.2%; hold buffers 3.41%
       of cell area in the slice, 4.30% in the top and 3.65% over both
       levels; chains of at most 208 and 242 flops; outline 1.82 : 1;
       channels 8.272 um; 3,619 pins on their edges; the north edge
       pred0 to pred7 west to east, one run each, 2,096 pins
   * - flat timing (``make flat-timing``)
     - fail: func setup -26.3 ps at SS (86 endpoints, evaluator paths);
       func hold -15.8 ps at SS and -9.5 ps at FF, shift hold -3.2 and
       -0.5 ps, from ``recon_in`` into the recon pipe's first stage; shift
       setup -35.9 ps at SS
       (45 endpoints) on the south row's prediction inputs, which the
       shift constraints cut at the slice views' pins and which are only
       hierarchical pins here, so the flat session does not apply the cut
   * - shift power and drop, vectorless (``make shift-power-slice
       shift-power-top``)
     - pass: slice 10.1 mW, drop 0.299% on both rails against 0.5%; top
       103.7 mW with its slices, 1.525% (VDD) and 1.132% (VSS) against
       1.9%

``make ci`` ran in a fresh clone of commit 7bdd778 with an empty build
folder and passed in 19 min 18 s on four threads (run C3), with coverage
now among its sign-off checks at both levels.

``make ci`` ran again in a fresh clone of commit f5e60ee and passed in
21 min 54 s on four threads (run C4), while run T20 shared the machine.
