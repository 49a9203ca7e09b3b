Top closure, fifth round
========================

This round takes the one open item of run W1 at its cause: seven register
clock pins of the top at up to 87.0 ps of slew at TT, against sign-off's
60 ps. It also takes the flow's own final-timing miss on ``pred1_valid``
(-4.5 ps at SS, which sign-off met) and makes ``make signoff``'s memory
sampler end with its make. The top keeps run T32's placement and routes;
the change is a first round in the ECO stage on the routed database. All
layouts ran at eight threads.

Runs
----

======  ========  ==========================================  =======================================
run     commit    change                                      result
======  ========  ==========================================  =======================================
T34     03f9560   first ECO round on T32's routed database:   routed, GDS; seven clock pins moved,
                  far clock pins to the nearest leaf of       one port buffer sized up, ECO of
                  their branch, port buffers on setup         104 cells after it; the flow's final
                  misses sized up; final timing gates the     timing passes at every corner;
                  clock-pin slew at TT                        layout of record
R10     c870907   both levels rebuilt from the RTL in a new   every database and netlist equals
                  build folder (the router's extraction       S6's and T34's; the top's GDS up to
                  passed by SPEF)                             the dates in its headers
Y0      03f9560   sign-off ``--only slack,electrical``,       both PASS: setup +21.4 ps at SS,
                  both top configurations, T34                hold +3.4 ps at FF
Y1      03f9560   sign-off ``--only                           see below
                  clocks,slack,electrical``, cwe_top, T34
Y2      03f9560   whole sign-off of cwe_top-shift on T34,     see below
                  ``--record``
Y3      848c30d   whole sign-off of cwe_top on T34,           SIGNOFF PASS
                  ``--record``, no pending row
Y4      848c30d   sign-off ``--only clocks``,                 PASS
                  cwe_top-shift, no pending row
C9      29a4061   CI in a fresh clone, empty HOME             passed, 19 min 5 s
O6      03f9560   the project's own checks on S6 and T34      all pass
M1      7a3add6   make signoff's memory sampler on a short    sampler ended at once on pass, fail
                  target                                      and interrupt
G1      03f9560   the final timing's TT gate on T32           failed as it should: FLW-0942, 11
                                                              pins over 60 ps, worst 87.0 ps
G2      03f9560   the first ECO round with a stub router      stopped with FLW-0992, database
                  reporting one violation, scratch copy       left unwritten
======  ========  ==========================================  =======================================

Runs T34, Y0 to Y4 and O6 ran in one build folder, a copy of run W1's
whose slice (run S6) and top stages up to the routed database (run T32)
were not redone; only the ECO stage and what follows it ran again.

The seven clock pins
--------------------

Sign-off's clocks report on T32 (run W1) and the flow's own final report at
TT name the same pins. Each of the four leaf nets that drive them has its
buffer at one edge of a slice and some of its registers at the other:

===========================  ============  =====  ========  ==================  ============
leaf net                     driver        loads  routed    registers over      slew at TT
                                                  length    60 ps at TT         (sign-off)
===========================  ============  =====  ========  ==================  ============
``clknet_leaf_1__09267_``    BUFx4 at      6,     146.9 um  ``u_result_merge.`` 87.0 ps
                             (78.9, 1.6)   2.9 fF           ``result[12]`` at
                                                            (63.5, 107.2)
``clknet_leaf_1__09303_``    BUFx8 at      8,     154.4 um  ``u_evaluator.``    80.4 to
                             (77.5, 1.9)   4.1 fF           ``g_link[5].data``  81.0 ps
                                                            ``[5]``, ``[70]``,
                                                            ``[92]`` at y = 106
``clknet_leaf_1__09307_``    BUFx8 at      21,    146.3 um  ``u_evaluator.``    66.3,
                             (84.0, 124.5) 11.3 fF          ``g_link[0].data``  66.4 ps
                                                            ``[97]``, ``[98]``
                                                            at y = 231
``clknet_leaf_4__09267_``    BUFx8 at      13,    120.9 um  ``u_result_merge.`` 67.2 ps
                             (9.6, 1.6)    7.3 fF           ``result[24]`` at
                                                            (5.4, 105.8)
===========================  ============  =====  ========  ==================  ============

The other loads of each net sit within a few um of its buffer, in the
bottom edge strip or the spine. The far registers were placed beside their
leaf buffers: in ``3_place.odb`` ``result[12]`` stood at (60.4, 3.0) and
``g_link[5].data[92]`` at (74.0, 2.2), and the tree report after the slice
clocks were aligned (``4_cts_aligned.rpt``) gives 44.3 ps as the worst
register clock-pin slew at SS. The timing repair after the tree then moved
each about 105 um across a slice, along late paths, and left the tree as it
was (``4_cts_timing.rpt``: 135.5 ps at SS, 15 pins over 60 ps). The stage
databases give the moves; which step of that repair made them was read
from its options, not isolated by a rerun (the tools notes, section
Layout).

Of the three explanations weighed (the flow's parasitics, the corners it
loads, the masters it skips), none holds: the flow's own final
report at TT, on its own parasitics and with its own choice of masters,
read the same pin at 87.0 ps (11 of 7,763 pins over 60 ps, against
sign-off's 7; the flow's extraction reads a little higher), and the reports
after the tree and on the routes read it too, at the slow and fast corners.
The flow reported the slew and never failed on it. The ECO stage did not
touch these nets: the 1,195 clock nets of T32 have the same routed length
and extent before the ECO (``5_3_fillcell.odb``) and after it.

The fix
-------

The flow now fails its final timing at TT when any register clock pin of
the top is over 60 ps (FLW-0942). On T32 it failed as it should: 11 pins
over, worst 87.0 ps on ``u_result_merge.result[12]``.

The ECO stage has a first round (``flow/top/eco_prepare.tcl``) ahead of the
parasitics that its later lists are found on. It reads the routed top at SS
in func, on the router's own extraction as the final report takes it, and:

- moves each register clock pin that lies more than 50 um from its leaf
  buffer (the tree's cluster diameter) to the nearest leaf of its own
  branch within that reach, the branch being the net at the head of the
  leaf's chain of buffers (a clock gate's output or the clock port);
- sizes up to BUFx6f the first buffer of each input port whose path misses
  setup at SS in the flow's own timing;
- places the resized cells around the others, which stay, routes the
  touched nets again, and stops if the router leaves a violation.

Both queries go by geometry, branch and slack, not by name. On T34 the
round found eight far pins and moved seven; ``u_evaluator.g_link[4]``
``.data[86]`` lies 56.5 um from its leaf with no other leaf of its branch
within 50 um and stays (25.1 ps at TT on the flow's final parasitics). It
sized up ``input574`` (``pred1_valid``, -4.5 ps) and routed 11 nets again
with no violation:

====================================  ======================  =======================  ===================
register                              new leaf (distance)     clock arrival at SS      slew at SS
====================================  ======================  =======================  ===================
``u_result_merge.result[12]``         ``leaf_5__09267_``      549.7 to 511.5 ps        110.4 to 31.7 ps
                                      (11.9 um)
``u_result_merge.result[24]``         ``leaf_6__09267_``      526.6 to 511.2 ps        69.8 to 32.1 ps
                                      (19.9 um)
``u_evaluator.g_link[5].data[5]``     ``leaf_6__09303_``      543.1 to 510.4 ps        90.0 to 39.6 ps
                                      (1.1 um)
``u_evaluator.g_link[5].data[70]``    ``leaf_6__09303_``      543.2 to 510.7 ps        90.3 to 39.6 ps
                                      (3.7 um)
``u_evaluator.g_link[5].data[92]``    ``leaf_8__09303_``      543.3 to 508.4 ps        90.5 to 34.2 ps
                                      (2.2 um)
``u_evaluator.g_link[0].data[97]``    ``leaf_2__09307_``      525.2 to 511.8 ps        78.3 to 30.2 ps
                                      (4.8 um)
``u_evaluator.g_link[0].data[98]``    ``leaf_2__09307_``      525.3 to 511.9 ps        78.3 to 30.2 ps
                                      (4.4 um)
====================================  ======================  =======================  ===================

(Figures of the round's own log, on the router's extraction at SS.) The
ECO's later lists then found 69 hold endpoints and 35 slew pins (66 and 35
on T32), and it added 104 cells and routed 191 nets again. The flow's
final timing passes at every corner (``make top``):

=====  ======  ==================  ===============  =================================
mode   corner  setup WNS           hold WNS         worst register clock-pin slew
=====  ======  ==================  ===============  =================================
func   SS      +8.7 ps (T32 -4.5)  +4.7 ps
func   TT      +119.5 ps           +7.1 ps          41.6 ps (T32 87.0 ps), none over
func   FF      +172.1 ps           +4.2 ps
shift  SS      +88.2 ps            +4.7 ps
shift  TT      +202.3 ps           +6.5 ps          41.6 ps
shift  FF      +253.9 ps           +0.1 ps (T32
                                   +0.2)
=====  ======  ==================  ===============  =================================

The better fix would take the moves out of the repair after the tree, or
build the leaves again after it; either lays the top out anew and loses
T32's placement, on which port skew and the flat ``recon_out`` margin
rest, so it was not tried.

Rebuild
-------

Run R10 rebuilt both levels from the RTL at commit c870907 in a new build
folder, at eight threads a layout stage as always, beside the sign-off runs
below. The slice's final database, DEF and GDS equal run S6's; the top's
stage databases from placement to the routed repair equal T32's; and the
top's routed, final and extracted files (``5_route.odb``, ``6_final.odb``,
``.def``, ``.v``, ``.spef``) equal T34's byte for byte. The top's GDS
differs only in the dates of its library and 226 cell headers, which the
merge writes: with those fields cleared both read the same checksum. The
first ECO round of R10 logged the same moves and resize as T34's. So the
flow at c870907, which passes the router's extraction to the timer by a
SPEF where T34's flow (03f9560) used an option of the router's own, makes
the layout of record.

Sign-off
--------

All on layout T34 (and the slice of run S6), in the build folder of the
round.

Run Y0 (``--only slack,electrical``, both top configurations, side by
side): both PASS, setup +21.4 ps at SS (W1 +11.6 ps;
``u_evaluator.cost_3[172]`` to ``best_4[66]``), hold +3.4 ps at FF, no pin
over a slew or load limit at any corner.

Run Y1 (``--only clocks,slack,electrical`` on ``cwe_top``, beside run Y2)
and run Y2 (``cwe_top-shift`` whole, ``--record``, at commit 03f9560) both
ended with SIGNOFF FAIL on one item alone: "nothing fails under the
pending row ...: remove the row". Every clock item passed in both modes;
the rows were removed (commit 848c30d), and the record that Y2 wrote is
committed with them. Sign-off's clock figures on T34, against W1's on T32:

==================================  ================================  ================================
item                                W1 (T32)                          Y1 (T34)
==================================  ================================  ================================
register clock-pin slew at TT       87.0 ps, 7 of 7,763 pins over 60  41.5 ps, none over
port skew of ``clk`` at SS          42.5 ps, ``result[12]``           29.2 ps, ``u_test_clocks.``
                                                                      ``scan_enable[9]`` (early)
port skew of ``clk`` at TT          35.9 ps, ``result[12]``           32.7 ps, ``recon_out[77]``
port skew of ``clk`` at FF          34.1 ps, ``recon_out[77]``        33.8 ps, ``recon_out[77]``
port skew of ``axi_clk``, worst     27.1 ps at SS                     26.9 ps at SS
==================================  ================================  ================================

The five worst register clock pins at TT are ``u_axi_regs.g_rate[0]``
``.value[2]``, ``[0]``, ``[1]``, ``[4]`` and ``[3]``, at 41.5, 41.4, 40.7,
40.6 and 40.6 ps, all on ``clknet_0__09138_`` (a BUFx8 driving 8 loads over
74.1 um of wire). The port register that led at SS, ``result[12]``, is now
on a leaf 11.9 um away and no longer the worst at any corner.

Run Y2 passed every other check of ``cwe_top-shift``: slack (setup
+21.4 ps, hold +3.4 ps), electrical (worst slew 0.299 ns at SS on
``u_result_merge.result[12]``'s scan enable, against 0.32), power
74.6 mW on the shift workload, drop 0.924% VDD and 0.996% VSS (limit 1.9%),
DRC, LVS, equivalence, gate-level runs, mutants (29 of 30 and 18 of 20),
levels (the slice's shift run PASS) and goals.

Run Y3 judged ``cwe_top`` whole at commit 848c30d, with the pending list
empty, in the same build (after Y1 and Y2 had ended; run Y4 beside it)::

    SIGNOFF PASS cwe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, written by ``--record`` and committed: setup +21.4 ps at SS,
hold +3.4 ps at FF, 117.6 mW on the functional workload with each slice at
its functional run's 11.47 mW (run W2 read 117.6 mW on T32), drop 1.077%
VDD and 1.098% VSS against 1.9% (W2: 1.10%), clocks as in Y1, levels PASS
on the slice's functional run. Run Y4 (``--only clocks`` on
``cwe_top-shift`` with the list empty) passed all 19 items. The whole run
of ``cwe_top-shift`` with the list empty is left to the release run; on
T34 its only failing item was the stale row (run Y2).

Margins against run W1: none fell in sign-off. Setup rose from +11.6 to
+21.4 ps, hold stayed at +3.4 ps, port skew fell from 42.5 to 29.2 ps at
SS, the worst clock-pin slew from 87.0 to 41.5 ps, and the shift drop is
0.996% against 0.996%. In the project's own checks flat timing rose from
+6.1 to +7.7 ps at SS; in the flow's own final timing, shift hold at FF
fell from +0.2 to +0.1 ps, on the hold endpoints that the ECO pads to 3 ps
on the open extractor's parasitics (sign-off +3.4 ps).

Own checks
----------

Run O6 (``make signoff-checks`` on S6 and T34) passed every check: the
four-state reset; the shift simulation through all 160 chains of the top
(1,541,443 bits) and the slice's; the target checks (top SLVT 13.2%, hold
buffers 6.00% of the top's area and 3.92% with the slices, slice SLVT
14.1%); flat timing (func setup +7.7 ps at SS, worst ``recon_out[492]``;
hold +4.2 ps at FF in both modes; shift setup +103.3 ps); and the
vectorless shift drop (top 104.4 mW, 1.160% VDD and 0.953% VSS; slice
10.39 mW, 0.300% and 0.313%).

Memory sampler
--------------

``make signoff`` started its memory sampler from a recipe line and let it
watch make's own id. We read the cause as a zombie: an ended make that
nobody has reaped yet keeps its id, and the sampler's test (``kill -0``)
takes a zombie for a living process (shown below); the outliving itself
was not repeated here. The
sampler is now a child of the recipe's shell, which ends it on exit,
interrupt or termination, and it also stops when the id it watches is a
zombie. ``SIGNOFF_STEPS`` lets a short target stand in for the steps (run
M1, build in ``/tmp``):

==========================================  =========  ==============================
steps                                        exit       sampler
==========================================  =========  ==============================
``ci-model``, passes                         0          ended, reaped within 1.2 s
a target that does not exist                 2          ended, reaped within 2 s
``ci-model``, SIGINT to the group at 2.5 s   130        ended at once
==========================================  =========  ==============================

On this machine an orphan is reaped a second or two after it ends, which
the first two rows show. Watching a zombie left unreaped on purpose, the
sampler ended after 0.03 s, where the old test (``kill -0``) still found
that zombie alive.

The first round's own guard was seen to fail once as well: with the
router stood in by a stub that reports one violation, on a scratch copy
of T32's routed database, the round stopped with FLW-0992 after its moves
and left the database unwritten.

What stays open
---------------

- The cause of the far registers, the cell moves of the repair after the
  tree, stays in the flow; the first ECO round mends its effect on the
  clock leaves. A later layout whose moves leave a register beyond 50 um
  of every leaf of its branch keeps its long leaf wire: on T34 one
  register (``g_link[4].data[86]``, 56.5 um) is such a case, at 25.1 ps,
  and the flow's final timing at TT is what would catch a slew from it.
- The strip-rule fix for the clock detour is not in the flow, so port skew
  (at most 33.8 ps, run Y1) rests on T32's placement.
- ``recon_out``'s flat margin (+7.7 ps at SS, run O6) rests on placement,
  with no constraint that holds it.
- The top's prediction spans reach half a channel past the slice edges
  (run T31's trial doubled the overflow), while the port runs end inside
  their slices.
- AXI-domain capture in scan depends on the tester's timing of
  ``scan_en``.
- The flow's shift hold at FF reads +0.1 ps on T34 (+0.2 ps on T32); the
  ECO pads hold to 3 ps on the open extractor's parasitics, and sign-off
  reads +3.4 ps. The flow's figure is on the router's own extraction.
- The final timing's clock-pin gate (FLW-0942) repeats the register loop of
  the report's slew lines (``top_clock_slew_lines`` in
  ``flow/top/reports.tcl``) instead of sharing it: that file is an input of
  every top stage from the tree on, and changing it would have made the
  build lay the top out again. Sharing the loop is left for a change that
  lays the top out anew anyway.
- ``cwe_top-shift`` was not judged whole with the pending list empty; its
  only failing item in run Y2 was the stale row, and its clocks check
  passes alone (run Y4).
- Release 1.1 itself (``make signoff`` from a clean checkout, the release
  bars, the hand-off) is left to a run of its own.
