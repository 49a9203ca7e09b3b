Antalya-CWE design review
=========================

The plan in the Antalya-CWE specification was reviewed against the
requirements before design work started, by reviewers who had no part in it
and were given only the requirements and the plan, each looking for one
kind of fault (ordinary operation O, limits and mode changes L, budgets B).
A second review of the plan added R1 and R2. A third, of the interface
budgets, the grouped north edge and the placement of the recon stages, added
C1 to C7. D1 and D2 are faults of the plan that the top's closure runs
showed, entered here with their fixes. The fix column gives the plan
as it now stands in the Antalya-CWE specification and the Antalya-CWE
interface.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - An evaluator that scored one index a cycle held each request for 8
       cycles. With all eight slices asking in one cycle the last one waited
       56 cycles, and its pair took 348 cycles against the 292 allowed. A
       pooled group returns its index to all of its slices at once, which
       keeps them in step, and a group of 8 quadrants followed by single
       pairs took 320 cycles a pair.
     - serious
     - The evaluator takes one request a cycle and scores all eight indices
       in parallel. Forming ``A`` and ``B`` first leaves two narrow products
       for each index. The round trip is 11 cycles alone and 18 behind seven
       other requests (specification, section Cycle budget).
     - Bench run workload: all eight slices requesting in one cycle, and a
       pooled group followed by single pairs, with every pair within 292
       cycles.
   * - O2
     - Above 16 sixteenths the blend leaves the range between the two
       predictions and the decoder clips it. With source 1000, ``p0`` = 1020,
       ``p1`` = 900 and ``w`` = 20 the true residual is -23, while the
       reblend formula gives -50, and at the extremes the result no longer
       fits 11 bits. The source samples are not stored, so the slice cannot
       clip.
     - serious
     - Weights are 0 to 16, where the blend needs no clipping and the formula
       is exact. A write to ``WEIGHTS_LO`` or ``WEIGHTS_HI`` with any byte
       above 16 is refused whole with SLVERR (interface, section Registers).
     - Bench run weights (all 17 weights with extreme samples, model against
       RTL) and bench run axi (a weight over 16 refused).
   * - O3
     - Groups had 2, 4 or 8 quadrants, one on each slice, with a 2-bit
       ``quads``. A 128x128 block has 16 quadrants and could not be pooled
       over eight slices.
     - serious
     - A group of 16 places two consecutive quadrants on every slice, one in
       each bank. The slice runs pass one over both banks into one set of
       sums and pass two over both. ``quads`` is 3 bits, ``id`` 13 bits and
       a pooled sum 35 bits (interface, section Groups and ordering).
     - Bench run groups, including a 128x128 group against the model.
   * - O4
     - The weights and the rates of a context span several 32-bit registers,
       and lambda is written on its own. An evaluation that starts between
       two writes uses a mix of old and new values.
     - minor
     - Software writes a shadow set and then ``CONTROL``. The commit copies
       the whole shadow set into the active set in one ``clk`` cycle, and no
       write is taken while it is pending (interface, section Registers).
     - Bench run axi: a multi-word update with a commit in mid-traffic.
   * - O5
     - X.q0 goes to slice 0, then Y and Z to slice 0, then X.q1 to slice 1.
       Slice 0 fills with X.q0 and Y and refuses Z, and an encoder that sends
       in order never reaches X.q1.
     - minor
     - The encoder must send every quadrant of a group before any later pair
       to any slice of the group. If it does not, the block drops and
       reorders nothing, keeps ``pred_ready`` low on the full slice and
       completes the group when the missing quadrant arrives (interface,
       section Groups and ordering).
     - Bench run order.
   * - L1
     - With a free-running phase counter, shift could start at any group.
       On a chain that passes from slice 4 (group 2) into slice 2 (group 1),
       an unload that starts at group 2 shifts slice 4 first. The captured
       bit at the end of slice 4 is overwritten before slice 2 takes it, and
       its neighbour comes out twice. A shift-only simulation passes at every
       alignment.
     - serious
     - Every shift starts with group 0 and ends only after group 3 has
       pulsed, so all groups shift the same number of times (specification,
       section Clocks and modes).
     - Shift simulation of the routed top with its eight slices, load,
       capture and unload through all 160 chains at all four starting
       alignments (``make shift-sim-top``, run O2).
   * - L2
     - The scan enable had one 1 ns cycle to reach every scan-enable pin,
       because the gates went from staggered to all open at the next edge.
       Both modes hold ``scan_en`` constant, so neither timed that net,
       which spans about 300 um and eight partitions.
     - serious
     - ``cwe_test_clocks`` registers ``scan_en`` into an internal scan
       enable, which alone drives every scan-enable pin and test enable.
       Every gate stays shut for four ``clk`` cycles after each change, which
       makes the path a four-cycle multicycle path within ``clk``
       (specification, section Clocks and modes).
     - The assertion in ``cwe_test_clocks`` that no clock edge falls in the
       dead time, and timing of the internal scan enable at both corners.
   * - L3
     - On the return from capture to shift, the AXI-domain clock mux switched
       at a ``clk`` edge while ``axi_clk`` was falling and group clock 0 was
       still open. The AXI-domain flops saw a runt pulse and an extra edge
       about 1.08 ns after the capture.
     - serious
     - The mux sits in its own wrapper and switches only in the dead time,
       two edges after the change. A clock gate after the mux holds its
       enable low for the whole dead time, so no part of a glitch at the mux
       reaches the AXI-domain flops (see R1).
     - Shift simulation of the routed top with the 1,162 AXI-domain flops on
       chains 148 to 159 and ``axi_clk`` running (``make shift-sim-top``,
       run O2).
   * - L4
     - The same fault as O4, found again in the review of limits.
     - minor
     - As O4.
     - Bench run axi, as O4.
   * - B1
     - At 88 x 89 um a slice left 4,649 um\ :sup:`2` beside its six SRAMs and
       their halos. For 26,000 cells at 54% that is 0.097 um\ :sup:`2` a
       cell, below the 0.120 to 0.127 um\ :sup:`2` a cell that the review
       estimated for ASAP7 blocks before scan insertion.
     - serious
     - Slices of about 98 x 98 um in a die of about 424 x 232 um, to be
       resized from the first synthesis (specification, section Floorplan).
     - The floorplan check's utilization figure for the placed slice.
   * - B2
     - The block was estimated at about 300 mW on about 0.1 mm\ :sup:`2`,
       or 3 W/mm\ :sup:`2` (the figure that run I1 also used). By the
       review's estimate a top with bumps on a 50 um pitch drops about 1.3%
       at 1.6 W/mm\ :sup:`2`, against about 0.2% inside a block, so the
       earlier split left the top short.
     - serious
     - The top gets 1.9% and the slice 0.5% at the workload. Together that is
       2.4%, or 3% at 1.25 times the workload. The top carries a near-solid
       M8 and M9 mesh (specification, section Power and drop).
     - Sign-off's ir check at both levels on the functional workload (runs
       R3 and T10, and run T30 on the layout of record). On the shift
       workload sign-off took the top's run (run T11: 128.2 mW, 1.18%) but
       refuses the slice's, again in run V1 (the record Release 1.0), and
       a vectorless estimate stands in for the slice (``make
       shift-power-slice``, run O4).
   * - B3
     - A VSS bump grid offset by half a pitch from the VDD grid puts
       neighbouring bumps about 35 um apart, under the 50 um pitch.
     - serious
     - One 50 um grid over the whole outline with VDD and VSS in a
       checkerboard (specification, section Floorplan).
     - The bump list generated from the outline (``flow/top/bumps.py``),
       read by sign-off's ir check.
   * - B4
     - By the review's reading, the kit's SRAM Liberty charges 1.345 pJ on
       every clock edge, which comes to 2.82 mW an SRAM at 1 GHz with
       leakage and 0.80 mW in shift with a free-running clock. Sign-off can
       add macro power but not lower it, so the required figures could not
       be applied.
     - serious
     - The SRAM wrapper gates the SRAM clock in every cycle without an access
       and throughout shift. Sign-off reads an SRAM power view derived from
       the kit's Liberty with 1.1 pJ an access and 0.05 mW idle, marked as an
       estimate (specification, section Power and drop).
     - The SRAM power view and the clock gate in the SRAM wrapper, in
       sign-off's power report.
   * - B5
     - Every SRAM signal pin is on M4 along the 21.6 um west edge and needs
       50 ps of hold. Five hold buffers on each of the 438 SRAM inputs would
       come to about 2,200 buffers a slice.
     - minor
     - The SRAMs stand in two columns of three, R0 and MY, with their pin
       edges facing a central datapath column (specification, section
       Floorplan). The plan's first fix also delayed the SRAM clock by about
       the hold requirement, but a late capture clock adds to input hold: with
       the SRAM clock 40 ps later, 401 of the 438 SRAM inputs had under 10 ps
       of hold before repair. The SRAM clocks are therefore built to arrive
       about 50 ps early at FF (specification, section Clocks and modes),
       and no SRAM input needed a hold buffer.
     - The routed slice: hold buffers 2.95% of cell area (run O1, on the
       layout of run R1); both levels together 4.25% (run O4, on the layouts
       of record).
   * - R1
     - ``axi_clk`` rises at 0, 2 and 4 ns. After a capture the internal scan
       enable rises at 1 ns and the group gates shut for four cycles, but the
       AXI-domain flops were not behind those gates and stayed on
       ``axi_clk`` until the mux switched at an unstated point in the dead
       time. If it had not switched by 2 ns they were clocked 1 ns after a
       change that was allowed 4 ns to settle, and some would shift while
       others captured. Leaving shift had the same fault. The multicycle
       exception hid it, and the assertion watched only the group clocks.
     - serious
     - A clock gate after the AXI-domain clock mux is shut for the whole dead
       time, and the mux switches inside it. The assertion covers the
       AXI-domain clock too
       (specification, section Clocks and modes).
     - The assertion in ``cwe_test_clocks`` during bench run scan_seq, with
       ``scan_en`` changed at every phase and at both ``axi_clk`` phases.
   * - R2
     - Index 3 has weight 4. A request enters the five-stage evaluator at
       cycle 0 and its products use weight 4 at cycle 1. At cycle 2 a commit
       sets index 3 to weight 12 and changes lambda. Later stages read the
       active set again, so the rate term can use the new lambda, and if
       index 3 wins the slice reblends at 12, a weight whose distortion was
       never evaluated. A copy in one cycle protects only a reader that takes
       everything in one cycle.
     - serious
     - On a commit the evaluator stops taking requests, drains its five
       stages, copies the set and resumes. Each stage also carries the
       weights of its candidates, so the weight that leaves is the one
       evaluated (specification, section Top).
     - Bench run commit, with commits swept in steps of one cycle across the
       sum requests of eight staggered pairs and every result consistent
       with exactly one register set, and an
       RTL assertion that the active set never changes while a stage holds a
       request.
   * - C1
     - A south-row prediction wire runs 229 um down and up to 49 um across,
       because the two ports of a column each take half of it over pins that
       span the whole column: about 278 um, not the 235 um the plan gave. By
       the review's estimate it takes 116 to 127 ps at SS with BUFx12f
       repeaters, 154 to 165 ps with BUFx8 and 191 to 197 ps with BUFx4,
       against the top's 200 ps.
     - minor
     - The plan states the length and the least repeater size (specification,
       section Interface budgets).
     - Top sign-off slack on ``pred*_valid`` and ``pred*_data``.
   * - C2
     - The interface gave every slice port 600 ps outside the slice and one
       register inside, while the plan gives the link, reset, scan-enable and
       chain ports 500 ps, and ``pred_valid``, ``rst_n`` and ``scan_en``
       reach more than one register.
     - serious
     - The interface states the budgets of the plan's table and where the
       inputs go (interface, section Slice link).
     - The slice's constraints and its sign-off port entries, run R8.
   * - C3
     - The chains row assumed a top flop next to every slice chain, while
       slice chains 0 to 127 run straight to the top's ports.
     - minor
     - The row gives a slice chain 500 ps outside the top (specification,
       section Interface budgets). The top's constraints give every scan
       port 500 ps on the shift clocks.
     - Top sign-off checks sdc and constrained.
   * - C4
     - The recon legs used 45 ps from clock to output and 20 ps of setup,
       where the kit's SDFHx1 in LVT takes 63 ps and 26 ps at SS, which
       moves the legs by up to 18 ps.
     - minor
     - The plan gives both sets of figures (specification, section
       Floorplan).
     - Top sign-off slack on ``recon_in`` and ``recon_out``.
   * - C5
     - The plan blamed run T12's 247 ps miss on ``recon_out`` on unrepeated
       wire over the slices, which takes only 130 to 260 ps at that length.
     - serious
     - The plan no longer names that cause. It gives the congestion of that
       run as the likely one and says that the run was not analysed further.
       The stages stay with the placer.
     - Not covered: no run traced the T12 paths.
   * - C6
     - The shift-mode cut of the prediction inputs was justified by the scan
       enable alone, but ``pred_valid`` also reaches a clock gate, whose
       latch samples its enable in shift unless its test enable holds it
       open.
     - minor
     - The plan and the constraints give both reasons: the scan enable for
       the registers and the test enable for the gates.
     - The RTL assertion slice_scan_enable_in_shift, and the slice netlist
       (every functional input reaches only scan flops' data pins and clock
       gates' enables).
   * - C7
     - A port budget applied to hold as well would check the slice's inputs
       against arrivals 600 ps late, while the earliest real arrival is, by
       the review's estimate, about 11 ps (north row) or 59 ps (south row)
       at FF.
     - minor
     - None needed: the slice's constraints give every input a minimum delay
       of 0, so hold is repaired inside the slice.
     - Slice sign-off hold at FF, run R8 (+8.2 ps).
   * - D1
     - The plan counted every budget from the registers' mean clock but left
       the slices' clock pins to the tree builder, which balanced them
       against the SRAMs' early clock in the slice view. Slice 3's registers
       ran about 96 ps ahead of the top's mean once routed, and
       ``pred3_valid`` missed setup by 29.2 ps (run T20).
     - serious
     - The plan has a clock latency budget (specification, section Clock
       latency): the flow delays each slice's pin until its registers meet
       the top's mean, and the hold repair pads the inputs that this takes
       below the margin.
     - Top sign-off slack, run T23.
   * - D2
     - The slice's constraints loaded every output with 5 fF, while the link
       outputs drive up to 25.7 fF of the top's wire. The slice drove them
       with its smallest cells, and 37 slice outputs broke the slew limit
       and two the load limit in the top (run T20).
     - minor
     - The link outputs carry a 30 fF load in the slice's constraints
       (specification, section Interface budgets).
     - Slice sign-off, run R8; top sign-off electrical, run T23.
