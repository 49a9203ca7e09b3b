Antalya-CWE integration notes
=============================

Antalya-CWE takes candidate pairs from the interpolators on eight
prediction ports, returns one result for each pair or group, and carries
the loop filter's reconstruction bus across its width.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``axi_clk`` at 500 MHz. ``axi_clk`` must be
``clk`` divided by two from the same source, with its rising edges on every
other rising edge of ``clk``. The commit handshake and ``STATUS`` cross
between the two as ordinary timed paths with no synchronizer, so both
clocks must reach the block with matched insertion delay. The block is
timed with ``clk`` and ``axi_clk`` in phase at their pins, so any mismatch
between the two must fit within the 30 ps setup and 8 ps hold
uncertainty.

=============  ====================  ==========================================
reset          minimum length        clears
=============  ====================  ==========================================
``rst_n``      16 ``clk`` cycles     slices, evaluator, merge, active set, pending commit
``axi_rst_n``  8 ``axi_clk`` cycles  AXI4-Lite port, shadow set, pending commit
=============  ====================  ==========================================

Both clock trees are inside the block. The insertion delay from a clock
port to the mean of the registers it reaches, which is also where every
port budget below counts from, is:

=========================  =========  =========  =========
clock, from the port       SS         TT         FF
=========================  =========  =========  =========
``clk`` to the top         575.2 ps   418.3 ps   330.6 ps
``axi_clk`` to the top     559.4 ps   409.9 ps   324.6 ps
``clk`` pin of a slice     233.9 ps   173.9 ps   139.8 ps
=========================  =========  =========  =========

These are sign-off's readings of the current layouts (runs W3 and W4, the
record Ports in reset and in shift), each the mean over the clock's port
registers as sign-off's port-skew check reads it. Release 1.1's top read
470.1 ps at SS for ``clk``. Inside the top each slice's clock pin is
delayed so that the slice's registers meet the top's mean (the
specification, section Clock latency). In shift the AXI-domain registers
come later, 650.6 ps at SS and 396.8 ps at FF (see Scan).

Both resets are synchronous and active low, and either can be asserted
alone. Each acts at the ports two cycles of its own clock after it is first
sampled low and ends two cycles after it is first sampled high, also in
shift and in the sequencer's dead times. At power-up ``axi_rst_n`` may
take up to 16 ``clk`` cycles to reach the AXI4-Lite port (interface,
section Resets). ``rst_n`` also returns the scan sequencer to functional
mode. A port in reset takes no transfer, and a pair
cut by ``rst_n`` must be sent again from beat 0. The two resets may come in
any order at power-up and after a scan test, and both are needed there.
A commit still pending when ``rst_n`` ends is cancelled, so software that
resets the core alone commits its set again.

Encoder and loop filter
-----------------------

A pair is 128 beats on one prediction port in raster order, with its tag
taken from beat 0 only and no end marker, so every pair must be sent whole.
A group of 16 puts two consecutive quadrants on every slice, and smaller
groups one on each of their slices. The encoder must keep to three rules:

- Every quadrant of a group is sent before any later pair to any slice of
  the group. The order is that in which pairs are issued to the ports.
  Each port then sends its pairs in that order and on its own, so a later
  pair may load on one port before an earlier quadrant has started on
  another.
- The quadrants of a group carry the same ``quads`` and ``ctx``.
- No two open pairs or groups share an ``id``. A pair or group is open from
  its first beat until its result has been taken.

Results leave in any order and are matched by ``id``. If the first rule is
broken nothing is lost, but a strictly in-order encoder will stall on a low
``pred_ready``, and only ``rst_n`` clears the block.

The 512-bit reconstruction bus passes from ``recon_in`` (west edge) to
``recon_out`` (east edge) in exactly two ``clk`` cycles, with no reset and
whatever the traffic. In shift the two stages are on the scan chains.

Port budgets
------------

================  =====  ===========  ====================================
ports             edge   clock        budget outside the block
================  =====  ===========  ====================================
``pred<N>_*``     north  ``clk``      400 ps
``res_*``         south  ``clk``      500 ps
``recon_in``      west   ``clk``      450 ps
``recon_out``     east   ``clk``      450 ps
``s_axi_*``       south  ``axi_clk``  1.1 ns
================  =====  ===========  ====================================

A budget is the part of the period that the neighbour may use, counted
from the mean clock arrival at the block's registers. The 400 ps needs the
interpolators placed against the north edge, because the south row's
prediction inputs already cross a slice and the spine inside the block.
``rst_n``, ``axi_rst_n`` and ``scan_en`` have 500 ps outside (1.1 ns for
``axi_rst_n`` on ``axi_clk``), and every ``scan_in`` and ``scan_out`` has
500 ps on the shift clocks. The slice's own budgets are in the
specification's table of interface budgets.

The north edge carries the eight prediction ports west to east in slice
order, each port one group of 262 pins over half of its column: ``pred0``
over the west half of the first column, ``pred1`` over its east half, and
so on to ``pred7`` at the east end. The result, AXI, clock, reset and scan
ports are on the south edge, ``recon_in`` on the west edge and
``recon_out`` on the east edge.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the finished
layouts into ``build/handoff/cwe_slice`` and ``build/handoff/cwe_top``,
with ``MANIFEST.rst`` and ``SHA256SUMS`` beside them. Release 1.1's set
(36 files) was written from run V4 at commit 6f22722, and has not been
written again from the current layouts. The manifest names
every file with its source, size and checksum, the run (``HANDOFF_RUN``,
``unnamed`` when not set) and the commit, and marks the files whose
figures rest on the SRAM's typical view.

The target runs no layout step. It needs the finished layouts and the
slice's views (``make gds-slice views-slice gds-top``), the slice's
shift-power estimate (``make shift-power-slice``) and the sign-off runs
``cwe_slice``, ``cwe_top`` and ``cwe_top-shift`` on those same layouts. If
an input is missing, or was made from another layout or with other slice
constraints, the target stops before anything is copied and an earlier
hand-off stays as it was. It writes the top's timing views, the slice's
shift-mode views and the constraints itself, in ``build/handoff_work``,
which took about a minute on four cores.

In the table, ``D`` stands for ``cwe_slice`` or ``cwe_top``, ``C`` for the
corner (``slow``, ``typ``, ``fast``), ``M`` for the mode (``func``,
``shift``) and ``N`` for the supply net (``VDD``, ``VSS``).

===============================  ================================================
file                             contents
===============================  ================================================
``D.gds``                        layout, for the top merged with the eight slices
``D_gds.txt``                    cells of the GDS, and for the top the check
                                 that its slices equal the slice's own GDS
``D.lef``                        abstract with pins and obstructions
``D_C.lib``                      timing model of the functional mode
``cwe_slice_shift_C.lib``        timing model of the slice in shift
``D.v``                          gate-level netlist with the scan chains
                                 stitched, in the top with ``cwe_slice`` cells
``D_C.spef``                     parasitics of the routed layout
``D_M.sdc``                      constraints of each mode
``D_chains.txt``                 group, clocks, scan ports, length and flop
                                 order of every chain
``D_ir_func_N.log``              sign-off's static drop for the functional
                                 workload
``cwe_top_ir_shift_N.log``       sign-off's static drop for the shift workload
``cwe_slice_shift_power.rpt``    the slice's shift power and drop
===============================  ================================================

The top's views are written from the routed top with the slices' own
views loaded, one corner a session, as the slice's are. The constraints
are written by the timer after it has read ``constraints/cwe_slice.sdc``
or ``constraints/cwe_top.sdc`` with ``SIGNOFF_MODE`` set, on the final
parasitics at the slow corner. We hand these off rather than the source
files because the source files compute their port budgets' reference
pins from the layout's mean clock arrival with a Tcl procedure sourced from
outside the repository, while the written files name the reference pins
outright and need nothing else. ``HANDOFF_SLICE_SDC``
and ``HANDOFF_TOP_SDC`` point the target at other copies of the
constraints.

Some of these views are not what their names suggest at first sight:

- The kit's extraction rules have one RC corner, so the three SPEF files
  of a level are one extraction, linked under each corner's name.
- A timing model holds no clock period, so the slice's shift-mode models
  come out nearly the same as its functional ones.
- The SRAMs in the GDS are empty cells, because the kit has no layout for
  ``fakeram7_128x64``.
- ``cwe_slice_shift_power.rpt`` is the project's own vectorless estimate
  of the slice's shift power and drop (10.39 mW, 0.300% VDD and 0.313%
  VSS in run V4), and the manifest says that sign-off refuses that
  workload. That held at release 1.0; sign-off now judges the slice's
  shift workload on the slice's own bench (5.23 mW, 0.130% and 0.098%,
  run V4), but the hand-off has not been changed to carry its reports.
- Every Liberty model and every drop report rests on the SRAM's typical
  view (see Power), so their figures are estimates.

The chain files are traced through the handed-off netlists link by link,
and the top's lists each slice chain under the top's own scan ports with
the slice instance's flop names.

Scan
----

Scan is full, with 160 chains. Slice s owns chains 16s to 16s + 15, and
chains 128 to 159 belong to the top. Group g is the column of slices 2g and
2g+1, and every flop of the top, in both clock domains, is in group 0. The
tester drives ``scan_en`` on ``clk``, which keeps its 1.0 ns period in
shift, and the block sequences its own clocks:

1. After ``scan_en`` rises, all internal clocks stop for four ``clk``
   cycles (the dead time). Group clocks 0, 1, 2 and 3 then pulse in turn,
   one a cycle, so each group shifts every 4 ns.
2. After ``scan_en`` falls, shift goes on until group 3 has pulsed, and the
   clocks stop for another four cycles.
3. Capture runs on the functional clocks (``clk``, and ``axi_clk`` for the
   AXI-domain flops) until ``scan_en`` rises again. If it rises inside the
   dead time, the next shift starts at the capture edge, so every pattern
   keeps its capture.

The functional ports are held low from the second ``clk`` edge after
``scan_en`` is first sampled high until the dead time after shift is over.

``scan_in[c]`` is sampled at the group clock of the first flop of chain c,
and ``scan_out[c]`` changes after the group clock of its last flop.
``axi_clk`` is not used in shift, and may run or stop.

The capture edge is a single ``clk`` edge at which every gate is open, so
the AXI-domain flops capture only if ``axi_clk`` rises at that edge. The
sequencer does not look at the phase of ``axi_clk``. A tester that wants
the AXI domain to capture in every pattern drops ``scan_en`` so that the
open edge falls on an ``axi_clk`` rising edge; otherwise those flops keep
their loaded values, which unload as loaded.

The chains of the top that hold both clock domains start with their
AXI-domain flops and end on a core flop. In shift the AXI-domain flops are
clocked after the core registers, behind the clock mux and their own gate:
their mean comes 75.3 ps (SS), 68.5 ps (TT) and 66.1 ps (FF) after the
mean of group clock 0's registers (sign-off, run W4), and this order keeps
every link from a flop to a later clock. No chain passes from one group to
another.

Power
-----

Static drop must stay at or under 3% on each rail at 1.25 times each
workload, which is 2.4% at the workload, split as 1.9% for the top and
0.5% for the slice. The functional workload has every slice busy back to
back and half of the ``recon`` bits toggling every cycle, and the shift
workload has every chain shifting random fill. The figures assume bumps on
one 50 um grid over the whole outline, VDD and VSS in a checkerboard.
The current layouts measure as follows (runs W3 and W4, sign-off's
figures; the top's count each slice at the power of its own run of the
same workload, 11.47 mW functional and 5.23 mW in shift, for 117.9 mW and
75.0 mW in all):

==================  ==========  ==========  ==========  ==========
workload            slice VDD   slice VSS   top VDD     top VSS
==================  ==========  ==========  ==========  ==========
functional          0.345%      0.377%      1.073%      1.261%
shift               0.130%      0.098%      0.851%      1.047%
==================  ==========  ==========  ==========  ==========

The worst sum at 1.25 times is (0.377 + 1.261) x 1.25 = 2.05% on VSS in
functional mode, against 3%. The record Static IR drop, both workloads and both levels, gives the earlier
layouts' figures and the bump pattern.

Each SRAM is counted at 1.1 pJ an access (1.1 mW at one access a cycle)
and 0.05 mW idle, with its clock gated off in every cycle without an access
and throughout shift. These are estimates, because the SRAM has only a
typical timing and power view.

Open items that affect integration
----------------------------------

The current layouts are signed off at both levels in both modes, with
nothing pending (runs W3 and W4). These items stay listed and bear on the
chip:

- Port skew of ``clk`` is at most 41.0 ps of the 50 ps limit (41.0, 32.7
  and 27.2 ps at SS, TT and FF, run W4), and rests on the top's placement:
  the fix for a clock-branch detour through the edge strips is not in the
  flow. A later layout of the top must be judged for it again.
- ``recon_out`` meets its 450 ps budget in sign-off (run W4), and the
  project's flat timing with the eight slices, whose worst setup is +7.2 ps
  in the evaluator, does not list it among its worst paths (run W3). The
  margin rests on where the placer put the second recon stage; no
  constraint holds it. A neighbour that takes the whole 450 ps relies on
  that placement.
- The top's prediction pin spans reach half a channel past the slice
  edges, while each port's pins end inside its slice's column (``pred0/1``
  over 13.8 to 99.7 um, run W3). The port order stays as in section Port
  budgets.
- The AXI-domain flops capture in a scan test only when ``axi_clk`` rises
  at the single open capture edge, one ``clk`` edge in two (section Scan).
- The hand-off carries the slice's vectorless shift drop, not sign-off's
  (section Hand-off views).
