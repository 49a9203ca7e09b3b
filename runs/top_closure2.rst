Top closure, second round
=========================

This round works the misses of run T10 at their causes: the prediction
inputs of the south row and the constraints of shift, hold in shift into
the AXI domain, the slew limit, the placement of the recon stages and the
order of the north edge. Each run below starts from the RTL and the slice of
run R5 (commit 003c47b, the slice identical to the byte in every run), at
eight threads unless noted. Setup is at SS and hold at FF, both modes, from
the flow's own reports.

Runs
----

======  ========  ==========================================  =======================================
run     commit    change                                      result, stage reached
======  ========  ==========================================  =======================================
T12     32522fb   north edge grouped port by port; recon      stopped at global route: overflow 35,961
                  stages in regions at x = 113 and 318 um;    against 12,932 in run T9; setup
                  setup repair without the hold delay         -247.3 ps on ``recon_out`` before
                  cells; slew and load margins                repair, -84.4 after; hold -52.8 ps on
                                                              ``recon_middle`` not mended
T13     6fcf9f8   both modes in the repairs; recon regions    stopped after the tree: setup -464.3 ps
                  at the spine's ends; shift tap repeated     before repair, -338.5 after
T14     6fcf9f8,  as T13 without regions, four threads        after the tree -91.6 ps before repair;
        no                                                    stopped by a fault in the tap's
        regions                                               repeaters (fixed in 003c47b)
T15     003c47b   as T14, eight threads                       AXI domain 179 ps after the core at SS
                                                              in shift; SLVT 37.1% after the tree;
                                                              at global route setup -180.0 ps
                                                              (``u_slice3/pred_valid``) and hold
                                                              -114.7 ps not mended; stopped
T16     b457c6e   tap repeaters taken out; chain file         after the tree func -9.1 ps, shift
                  reordered from the placed copy              +50.8 ps, hold +12.7 ps, SLVT 19.6%;
                                                              AXI domain 152 ps late in shift; at
                                                              global route -135.6 ps, with 585 hold
                                                              endpoints taking setup slack; stopped
                                                              in that repair after 35 minutes
T17     c42a7db   AXI-domain mux and gate placed next to      after the tree AXI domain 58 ps late;
                  group clock gate 0                          clock skew 41 ps after the tree, 149
                                                              ps on the global routes; setup repair
                                                              there taken back at -410 ps; routed
                                                              -170.9 ps, 24,036 pins counted over
                                                              limits by the two-mode routed repair,
                                                              which undid its round; stopped
T18     2aad972   T16's flow, with the routed repair in       routed, GDS; see below
                  func alone
T19     fbd8a76   T18 with the repair on the global routes    stopped at global route, where 1,353
        (a trial  in func alone                               hold endpoints took setup slack in func
        branch)                                               alone
======  ========  ==========================================  =======================================

Run T18
-------

Run T18 is the layout of record (commit 2aad972, eight threads, about 55
minutes from the placed database, of which 25 in the repair on the global
routes). It routed with no violation. The flow's own timing on its final
parasitics, one mode and corner a session (ps)::

    func  slow  setup WNS  -26.3   hold WNS  -5.2
    func  fast  setup WNS  178.8   hold WNS  -7.9
    shift slow  setup WNS   87.8   hold WNS   4.5
    shift fast  setup WNS  189.9   hold WNS  -7.9

The routed repair's own extraction read -40.8 ps of setup and +2.9 ps of
hold in func. It still counted 10,424 pins at or over the libraries' limits
after its limit rounds. The clock skew of the core registers rose from 38 ps
after the tree to 120 ps on the global routes and 77 ps once routed, at SS.

==========================  ============  ============  ==========
figure                      T9 (before)   T18           target
==========================  ============  ============  ==========
standard cells              61,986        55,766
cell area, um2              8,706.7       9,243.9
SLVT share                  30.5%         32.3%         32% at most
hold buffers, top           9.48%         4.30%         10% at most
hold buffers, both levels   4.65%         3.65%         10% at most
func setup at SS (flow)     -77.4         -26.3
shift setup at SS (flow)    -78.7 (T10)   +87.8
shift hold at FF (flow)     -13.8 (T10)   -7.9
north edge                  interleaved   port by port  port by port
==========================  ============  ============  ==========

The SLVT share is 0.3 points over the target, and the layout targets check
fails on it (run O3).

What the trials showed
----------------------

Recon regions. Both region placements made things worse than the placer
alone. T12's regions in the proportion of the budgets tripled the routing
overflow, and T13's regions at the ends of the spine missed by 464 ps after
the tree where the same flow without them (T14) missed by 92 ps. The stages
stay with the placer. In run T10 the recon stages met their budgets after
the tree's repair (+10.0 and +11.7 ps, the record Top through routing), and
``recon_out`` then missed at sign-off (the record Top sign-off).

Shift timing of the prediction inputs. With the slices' functional inputs
cut in shift, the shift setup miss of run T10 (-78.7 ps on slices 2 and 3)
is gone: on run T9's layout with the new constraints, shift setup went from
-78.7 to +61.6 ps at SS, and the paths to ``u_slice3/pred_data`` report no
path in shift.

Hold in both modes. Loading shift beside func from the clock tree on lets
one repair see all four scenes. After the tree, hold in shift met at both
corners in every run from T15 on (+10.0 ps at FF). The cost is the AXI
domain's lateness in shift: every path from a core register into the AXI
domain must be padded by it in shift, while the same path keeps its
functional setup, and at global route in T16 585 hold endpoints took setup
slack. The lateness comes from the tap of group clock 0 to the AXI-domain
mux, 236 um of wire and the mux itself. Repeating the tap (T15) made it
worse, 179 against 108 ps at SS, and moving the mux and gate next to group
clock gate 0 (T17) halved it after the tree but spoiled the clock tree on
the global routes. Neither is kept.

Setup repair without the hold delay cells. From T12 on the setup repairs run
with the HB cells barred and hold repair alone frees them. SLVT after the
tree was 19.6% in T16, against 25.3% in run T9; in T15, whose AXI domain was
179 ps late, the hold padding of shift drove it to 37.1%.

Run T20: the whole sign-off of run T18
--------------------------------------

Run T20 is the whole sign-off run of the top on run T18's layout
(``signoff run signoff/cwe_top.toml -j 8 --record`` in a clean worktree of
commit ed51790, started at 15:21). Placement, size, structure, design,
bench, coverage, grid, crossings, macros, equivalence, the RTL check,
parasitics, corners, LVS, routing, the gate-level runs, power, IR drop
(0.95% VDD, 1.16% VSS), mutants, DRC, the timing audits (exceptions,
constrained, sdc) and the goals passed. The run ended after 148 minutes::

    FAIL  clocks       fail slew/func/TT: 71.854 ps (at most 60), u_evaluator.g_link[0].data[37]$_DFF_P_/CLK; 11 of 7763 pins over
    FAIL  levels       fail cwe_slice: no run of its own has judged this GDS
    SIGNOFF FAIL cwe_top (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical

The levels miss comes from the build folder: the slice's sign-off run R5
judged the slice in the main build, and run T20 ran in a worktree that
built its own, identical, copy.
Its timing checks reported after 13 minutes::

    OPEN  electrical   1 of 13 items passed
          fail slew/func/SS: 79 pins over; worst rebuffer15582/A 0.5006 ns (at most 0.32),
               u_slice5/sum_data[60] 0.4969 ns (at most 0.32)
          fail capacitance/func/SS: 2 pins over; worst u_slice5/sum_data[60] 25.69 fF (at most 23.04)
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.02924 ns (at least 0), pred3_valid to u_slice3/pred_valid;
               14 of 25912 endpoints miss, by 0.1224 ns in all

Hold is met in both modes at both corners (func +0.2 ps and shift +1.8 ps
at FF), and shift setup by 75.6 ps. Against run T10:

================================  ============  ============
figure                            T10           T20
================================  ============  ============
func setup at SS                  -75.4         -29.2
failing setup endpoints           110           14
shift setup at SS                 -78.7         +75.6
hold at FF, func                  +2.6          +0.2
hold at FF, shift                 -13.8         +1.8
pins over the slew limit at SS    106           79
================================  ============  ============

The remaining setup miss on ``pred3_valid`` is no longer in the wire: the
port-to-pin path takes 207 ps (port buffer, the mode's AND gate and three
BUFx12f), as the budget table allows. It is in the clock. The budgets count
from the mean clock arrival at the top's registers (501 ps at SS in
sign-off), while slice 3's clock pin gets its edge at 179 ps and the slice's
own registers come about 226 ps after their pin (run R5), so the slice's
registers run about 96 ps ahead of the top's mean and the slice's share of
the cycle starts that much early. The tree builder balanced the slices'
pins against the range of their views' insertion delays, whose low end is
the SRAMs' early clock. Delaying each slice's clock pin until its registers'
mean meets the top's, as the AXI-domain tree is aligned in func, is the
next step; it costs hold on the top-to-slice links and setup on the
slice-to-top links.

A first trial of it (run T21, branch try-slice-align, commit ebcf76d) ran
to the clock tree and was stopped in the repair on the global routes, to
leave the cores to run T20. On the placement estimate the slices were
already within 21 ps of the top's mean, so it added one or two BUFx2 to
five slices (slice 3's pin from 180-207 to 215-247 ps at SS), and setup
after the tree went from -9.1 to +13.2 ps. The gap of run T20 opens later,
as the top's tree grows on the real wires, so the alignment has to be
judged on the routed layout, which this trial did not reach.
