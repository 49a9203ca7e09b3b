Hold in shift, both levels
==========================

In shift the four group clocks pulse one a cycle, so group g clocks its
slices 1 ns after group g - 1. A chain that passed from one group into
another would see that 1 ns as skew. No chain does: each slice's sixteen
chains stay inside the slice, every flop of the top is in group 0, and the
top's chains hold only top flops. The shift simulation of the routed top
counts the links across groups on every chain (run O3)::

    cwe_top: 160 chains, 34257 scan flops, 4 groups
    scan flops by group: 0: 14367, 1: 6630, 2: 6630, 3: 6630, 1162 of them in the AXI domain
    chain links across groups: 0, none from a group to a later one

The one skew inside a group is the AXI domain's. In shift its clock is group
clock 0 taken through the AXI-domain mux and gate, and it reaches its
registers 121.4 ps (FF) to 166.9 ps (SS) after the core's, as measured on
run T22's database after the tree (the record Top closure, third round,
section Setup). Each top
chain that holds both domains takes its AXI-domain flops first, so no chain
link runs from a core flop into an AXI-domain flop; functional paths still
do, and those are what the repair pads in shift.

Figures
-------

Hold slack in ps, worst path:

=================  ============  ==========  ==============================================
level              SS            FF          source
=================  ============  ==========  ==============================================
slice, shift       not recorded  +8.9        sign-off, run R7 (commit c42a7db)
slice, func        not recorded  +8.9        sign-off, run R5 (commit 003c47b)
top, shift         +4.5          -7.9        the flow's final timing of run T18
top, func          -5.2          -7.9        the flow's final timing of run T18
top, shift, flat   -3.2          -0.5        flat timing with the eight slices, run O3
top, func, flat    -15.8         -9.5        flat timing with the eight slices, run O3
top, shift         not recorded  +1.8        sign-off, run T20 on run T18's layout
top, func          not recorded  +0.2        sign-off, run T20 on run T18's layout
slice, shift       not recorded  +8.2        sign-off, run R9 on the slice of record
slice, func        not recorded  +8.2        sign-off, run R8 on the slice of record
top, shift         not recorded  +4.5        sign-off, runs T27 and T28 on run T26's layout
top, func          not recorded  +3.9        sign-off, runs T27 and T28 on run T26's layout
top, shift, flat   not recorded  -0.6        flat timing, run O5 (the record Release 1.0)
top, func, flat    +2.7          +0.5        flat timing, run O5 (the record Release 1.0)
=================  ============  ==========  ==============================================

The flat timing of the top with its eight slices finds its worst hold paths
at the recon pipe's first stage, from ``recon_in`` with its minimum input
delay of 0 (``recon_in[69]`` to ``u_recon_pipe.recon_middle[69]``, -15.8 ps
in func and -3.2 ps in shift at SS, run O3), the same paths that are
sign-off's worst in func (+0.2 ps at FF, run T20). The paths out of the
slices are not among its misses. Those misses came from the flat session's
budget reference, which took in every slice register. Flat timing now
counts the port budgets from the top's own registers (commit a4f2c85), and
run O4 met hold in both modes at both corners. Run O5 reads one new shift
hold miss, -0.6 ps at FF on ``recon_in[398]``, where sign-off reads
+15.1 ps.

In run O3 the shift mode also showed setup misses on the south row's
prediction inputs (-35.9 ps at SS), which the shift constraints cut at the
slices' pins: those pins are the slice views' endpoints but only
hierarchical pins in the flat netlist, so the cut did not apply there.
Flat timing now leaves out the D checks of the slices' scan flops in shift
instead, and shift setup passes in runs O4 and O5 (+59.8 ps at SS in run
O5).
