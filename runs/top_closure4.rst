Top closure, fourth round
=========================

This round takes the open rows of release 1.0 at their causes: the slice's
shift workload, which sign-off refused, the prediction port runs past the
slice edges, the port register 50.4 ps from its clock's mean, and the flat
``recon_out`` and shift hold paths. All layouts of record ran at eight
threads. Trials on the top ran at four, from copies of the release
databases, and are marked as such.

Runs
----

======  ========  ==========================================  =======================================
run     commit    change                                      result
======  ========  ==========================================  =======================================
S6      fcb96ff   slice: prediction pins at fixed places      routed slice; whole sign-off of
                                                              cwe_slice: SIGNOFF PASS, setup
                                                              +40.6 ps, hold +5.9 ps at FF
P1-P3   (trial)   slice bench as extra bench or as the        extra bench refused; design bench
                  slice's own bench, power and ir only        at 1 ns refused; with +period_ns=4
                                                              power and ir PASS (5.25 mW)
S7      9c16873   whole sign-off of S6 with the slice bench,  both SIGNOFF PASS, recorded, in a
                  both configurations, --record               build of their own
T31     fcb96ff   top spans ending at the slice edges         stopped at global route: 1,980 mm
        and a                                                 of wire, 60,470 tracks over, setup
        trial                                                 -268 ps, hold -250 ps
E1      fcb96ff   the spans of release 1.0 (four threads)     global route 1,754 mm, 43,384 tracks
                                                              over; its global-route database
                                                              equals T32's
T32     9f3756e   E1 at eight threads, ECO with shift hold    routed, GDS, ECO of 101 cells;
                  margins and slew buffers kept off slices    layout of record
W1      3028a8f   whole sign-off of S6 and T32, all four      see below
                  configurations, --record
T33     a trial   T32 with the strip rule fix for port skew   global route 43 minutes, setup
                                                              -103 ps after its repair was taken
                                                              back; stopped for time
======  ========  ==========================================  =======================================

The slice's shift workload
--------------------------

Sign-off takes the workload's clock from the bench. Tested where it stands
in the top's bench, the slice ran at the top's 1 ns ``clk`` and sign-off
refused the shift mode's 4 ns. A testbench of the slice's own,
``cwe_slice_tb`` (section Slice testbench in its README), now drives the
slice as ``dut`` with its ``clk`` at ``+period_ns``. Sign-off answered:

- As an ``[[extra_bench]]``, named by the power workload: "power.workload is
  plusargs, or one of the bench's runs" (run P1, with and without an
  explicit period). An extra bench cannot give power.
- As the bench of the slice's design file, workload ``test=shift``: "the
  workload test=shift runs clk at 1 ns, and the mode shift signs it off at
  4 ns; pass the bench that period in power.workload" (run P2, 19.95 mW).
- With ``test=shift +period_ns=4``: power and ir PASS, 5.25 mW and 0.126% of
  VDD on the release 1.0 slice (run P3). Sign-off puts the workload's
  arguments ahead of its own ``+period_ns=1``, and the bench takes the first.

The slice bench is therefore the bench of the slice's design file; the
top's bench goes on testing every slice where it stands. On its own it
reaches the bars at the slice level (coverage 99.4% of lines and 99.0% of
branches, mutants 30 of 30 and 20 of 20, gate-level runs from every start).

============================  ==================  ==================
slice power (sign-off, TT)    release 1.0 (V1)    run S7
============================  ==================  ==================
functional workload           12.41 mW            11.47 mW
functional drop VDD           0.457%              0.377%
shift workload                10.38 mW (own       5.23 mW
                              vectorless)
shift drop                    0.267% / 0.276%     0.130%
                              (own vectorless)
============================  ==================  ==================

The functional figure moved by 7.6%, under the 10% that asks for a cause;
the slice bench's workload uses the top workload's mix of sample kinds (a
first version with uniform random samples read 13.77 mW). The shift figure
is half the vectorless estimate. Nearly all the gap is combinational:
2.42 mW simulated against 8.17 mW in the vectorless run, which gives every
scan flop half a transition a cycle and carries that through the pass-one
adder trees by probability. That mechanism is our reading and was not
proved.

Prediction pins
---------------

The slice's pin placer followed its placement, so each slice layout moved
the prediction pins, and with them the top's port runs, which map the pins
linearly onto half a column. The slice now places ``pred_data`` in bit
order from west to east on every fourth M5 track, ``pred_valid`` and
``pred_ready`` between bits 129 and 130, from 23.95 to 74.06 um (the
specification, section Floorplan). The abstract no longer moves, and the
rebuilt slice in another build folder reproduced run S6's database bit for
bit.

We also ended the top's spans at the slice edges (run T31), where they had
reached half a channel past them. That run's global routes were 12% longer
and overflowed twice as much as release 1.0's, and its tree came out about
120 ps later: the tree builder gave the upper levels of ``clk`` BUFx4 cells
that drove up to 39 fF at 133 ps of slew. Root and tree buffers of BUFx12f
(trial runs at four threads) brought the latency back but not the global
routes. With the old spans and the fixed pins (run E1) the global routes
were as long as release 1.0's, and the ports still end inside their
slices: ``pred0/1`` over 13.8 to 99.7 um against slice 1's 4.3 to
102.3 um. We could not tie the overflow to the spans themselves, since the
port-to-pin distances barely changed; the placement that follows them
differs, and we kept the spans that routed.

Port skew
---------

On release 1.0's layout the branch net above ``u_reset_pipe.slice_stage[7]``
is detoured in global routing, not in detailed routing: its guide is
299.7 um for a 110.9 um span. Its leaves sit in the 2.9 um strip of rows
under slice 7, which blocks M1 to M5, and the strip's horizontal edges were
over capacity from x = 340 to 390 um. The tree's upper nets carry a
non-default rule of double spacing, which takes 1.5 tracks a wire on M4 and
M6. Repeating that global route with the rule off this one net cut its guide
to 126.0 um. Moving the leaf buffers, the earlier proposal, does not reach
the cause; moving the flop to another leaf does not serve either, since
the nearest earlier leaf of the same gated clock is 105 um away.

The fix tried takes the rule off every tree net that lies wholly inside an
edge strip under 10 um deep (119 nets). On release 1.0's placement
(trial, four threads) it brought the worst port register at global route
from +65.9 to +35.1 ps at SS, but the global-route repair was then taken
back for lost hold slack, leaving setup at -214 ps against -79.7 ps. On
this round's placement (run T33) the same happened (-103 ps), and the
stage took 43 minutes; the run was stopped, and the fix is not in the
flow.

Run T32, without it, routes the port registers within the limit on the
flow's final parasitics:

=======  =================================  ==============
corner   worst port register of ``clk``     from the mean
=======  =================================  ==============
SS       ``u_result_merge.result[12]``      +40.7 ps
TT       ``u_result_merge.result[12]``      +34.2 ps
FF       ``u_recon_pipe.recon_out[77]``     +33.6 ps
=======  =================================  ==============

On release 1.0 the flow read +43.9 ps where sign-off read +50.4 ps, so the
whole run decides.

Recon paths
-----------

The worst flat path of run O5 (``recon_out[422]``) launches at 549.8 ps
and reaches the port at 1049.5 ps. The second recon stage sits at the west
end beside the first (median x of 8.7 um for the first and 70 um for the
second, on a 425 um die), so its output leg crosses the die: 423 um of
wire on average and about 435 ps from clock to port at SS, against the
450 ps budget. The middle leg, which has the cycle, is 71 um. Its launch
clock is within -5.9 to +15.1 ps of the mean, so the clock is not the cause.

Moving each ``recon_out`` register east with its inverter and port buffer
(four variants, without regions) met the budget on the placement
(+61.4 to +264.8 ps after the tree) but raised the global-route overflow
to 1.8 to 2.8 times release 1.0's (55,901 to 88,317 tracks), mostly from the
buffers that the length cut of 100 um put on the long middle leg. None was
kept.

On run T32, with no change made for it, the flat check passes (run W1's own
checks): func setup +6.1 ps at SS, ``recon_out`` +6.7 ps, and shift hold
+4.2 ps at FF. The placer put the second stage further east this time
(median x of 112.8 um), and its output leg takes 447 ps from clock to port.
The margin rests on that placement and not on any constraint, so a later
layout can lose it again.

The shift hold path into ``recon_middle`` is handled in the ECO stage: at
the fast corner a second session in shift lists every hold endpoint reached
from an input port below 25 ps, the largest gap between the router's timer
and the flat check on those paths (20.2 to 22.5 ps) plus the stage's 3 ps.
On release 1.0's routed database that listed ``recon_in[398]`` at 21.4 ps
and added 48 buffers; on run T32 it listed 64 shift endpoints.

ECO
---

Run T32's ECO added 101 cells (66 hold, 35 slew) and rerouted 185 nets with
no violation. Sign-off's slack check passed at every corner in both modes,
and its electrical check found two pins over the slew limit at SS
(0.3507 ns against 0.32), the inputs of two ECO slew buffers. Their loads,
``u_evaluator.g_link[0].data[97]`` and ``[98]`` (scan enable), sit in the
north strip and their driver in the spine, so halfway lay over slice 0,
which has no rows; the legalizer put both buffers beside their loads,
105 um from the driver. The ECO now puts such a buffer beside the driver
(commit 9f3756e), and the stage ran again from the same routed database:
the same 101 cells and 185 nets, no routing violation, and in run W1 no pin
over any limit at any corner. The flow's own final report still reads
setup at -4.5 ps at SS on ``pred1_valid`` into ``u_slice1`` (a weak port
buffer, BUFx2 driving 19.4 fF at 96 ps), where sign-off's slack check
meets it; ``make timing-top`` therefore stops there with FLW-0941.

Whole runs
----------

Run W1 judged the slice of run S6 and the top of run T32 whole, in one
build folder at commit 3028a8f, as ``make signoff`` orders them: the two
slice configurations side by side, then the two top configurations side by
side with the project's own checks beside them, each run with ``--record``.

Both slice configurations closed with SIGNOFF PASS, and both top
configurations with SIGNOFF OPEN, on clocks alone::

    SIGNOFF OPEN cwe_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cwe_top-shift (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Port skew passes at every corner, and the worst port registers are those
the flow read: ``u_result_merge.result[12]`` in the spine under the
evaluator at 42.5 ps from the mean at SS and 35.9 ps at TT, and
``u_recon_pipe.recon_out[77]`` at 34.1 ps at FF; next come the recon
stages in the north strip at x = 158 um, about 29 ps late on the flow's
parasitics. Levels passes on the slice's own runs. The new miss is the
clock-pin slew at TT: 87.0 ps against 60 on 7 of 7,763 register clock
pins, the worst again ``u_result_merge.result[12]``, whose lateness it
likely explains. The tree is built to 45 ps, and the cause of these seven
pins was not traced in this round; the ECO stage does not touch clock nets.

In both top configurations sign-off counted every slice at 5.228 mW, the
power of the slice's shift run: with the slice's own bench both slice runs
stand in ``build/signoff``, and the functional top took the shift one too.
Each top configuration now names its slice run (commit 060b5bc), and run W2
(``--only power,ir --record`` on the functional top, same layout and build)
counts each slice at its functional 11.47 mW: 117.6 mW in all, of which
91.7 mW are the slices, and a static drop of 1.10% against the top's 1.9%.
Its power figure replaces W1's in the record. W1 itself read 67.7 mW and
0.994% of drop in the functional top, and 74.6 mW and 0.996% in shift.

The project's own checks on S6 and T32 all pass: the four-state reset, the
shift simulation through all 160 chains (1,541,443 bits) and the slice's 16
(112,957 bits), the target checks (``pred0/1`` over 13.8 to 99.7 um), flat
timing (above), and the vectorless shift drop of both levels.

Margins that moved from release 1.0 (run V1) to run W1, all in sign-off:

==========================  ============  ============  ==========================================
figure                      V1            W1            cause
==========================  ============  ============  ==========================================
slice setup at SS           +45.2 ps      +40.6 ps      slice re-placed around the fixed pins
slice hold at FF            +8.2 ps       +5.9 ps       the same
top setup at SS, func      +14.3 ps      +11.6 ps      top re-placed around the new slice views
top hold at FF, func        +3.9 ps       +3.4 ps       the same; the ECO pads hold to 3 ps
top hold at FF, shift       +4.5 ps       +3.4 ps       the same
top setup at SS, shift      +57.1 ps      +103.7 ps     (gained)
==========================  ============  ============  ==========================================
