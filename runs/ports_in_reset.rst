Ports in reset and in shift
===========================

Release 1.1 broke four rules of the interface at its ports and in its
reset and scan sequencing, and its hold-buffer figure left out the ECO's
buffers. This round mends the RTL, adds a testbench run for each fault,
lays the top out again and signs both levels off in both modes. The slice's
RTL did not change, and its layout is run S6's, rebuilt bit for bit.

Faults and causes
-----------------

Edge n is the n-th rising edge of ``clk``. Each fault below was seen on the
release 1.1 RTL by the run named with it, and each run passes on the
mended RTL.

- A reset that came while the sequencer had the clocks stopped reached the
  ports late (``reset_ports``). With ``rst_n`` first sampled low at edge r
  during shift, every ``pred<N>_ready`` and ``res_valid`` was 1 in cycles
  r+2 to r+8, showing a result from before the shift. ``axi_rst_n`` sampled
  in the dead time after shift left ``s_axi_bvalid`` and ``s_axi_rvalid``
  at 1 when the gates reopened. The reset stages ran on the group and
  AXI-domain clocks, which the sequencer stops, while the port gating
  followed the sequencer's own copy of ``rst_n`` and reopened at once.
- The AXI ports were not held low from the second edge after ``scan_en``
  rose (``scan_ports``): ``bvalid``, ``rvalid`` and a presented read's
  ``arready`` stayed 1 until k+5, with the AXI-domain clock already shut,
  so a read whose ``arready`` the master saw was never taken. The hold was
  a register on that clock, which shuts at the edge where the internal scan
  enable rises. The prediction ports reopened in the dead time after shift
  with ``scan_en`` already high again (cycles e to e+3).
- Power-up with ``rst_n`` released before ``axi_rst_n`` acted left
  arbitrary values in the active set for about one start state in twenty
  (``reset_start``, seeds 3, 40, 43, 56 and 73; ``reset_order``). The core
  side copied the shadow set as soon as its own reset ended, on an
  arbitrary ``commit_pending`` that only the AXI reset clears.
- A ``scan_en`` raised inside the dead time after shift skipped the capture
  edge (``scan_capture``): the entry was allowed once the mode had been
  stable for three edges, in the cycle before the gates would have opened.
- The target check counted only cells named ``hold<N>``. The ECO stage
  names its hold buffers ``eco_hold<N>``.

The mends
---------

The prediction and result ports are now held by copies of a register on
the raw ``clk`` in the sequencer, open in a cycle only when the sequencer's
copy of ``rst_n`` is high, ``scan_en`` was low at the last edge and every
group pulses in functional mode at the next edge. They gate both sides of
each handshake. The AXI port hold stays on the AXI-domain clock, which
gives the outputs their 1.1 ns budget (the record AXI ports held from the
wrong clock). It samples ``scan_en`` at its port, which that clock still
sees at the edge after the first high sample, follows ``axi_rst_n``
through two stages of its own, and once set stays set while the reset or
its first stage is low, since those stages are stale after a stopped
clock. It gates the port's valids and readies going in as well. An entry
to shift waits for an edge at which every gate pulses. After the core
reset, a commit request is stale until ``commit_pending`` has been seen
low, and a stale one is answered without a copy, so a commit pending
across ``rst_n`` is cancelled. The target check counts both names.

The interface (sections Resets and Scan), the specification (the commit,
section Clocks and modes) and the integration notes give the new rules,
the power-up delay of each reset at the ports and the outcome of a commit
pending across ``rst_n``. In the register model of the testbench such a
commit is now cancelled, and ``reset_core``'s check of it follows.

Runs
----

======  ========  ==========================================  =======================================
run     commit    change                                      result
======  ========  ==========================================  =======================================
T35     179deec   the top laid out from the mended RTL        routed, GDS; the flow's final timing
                  (slice of run S6 rebuilt bit for bit)       fails at SS: -90.0 ps (FLW-0941)
R11     6f22722   release 1.1 rebuilt for comparison in a     stopped in the routed repair; -57.8 ps
                  clone of its commit                         on the routed tree at SS
T36     41ef5ba   commit registers held beside the            routed, GDS; setup met at SS (+7.2 ps);
                  evaluator's clock gates in the global       the final timing fails at TT on 7
                  placement                                   register clock pins (69.3 ps, FLW-0942)
T37     adb4388   T36's routed database with leaf buffers     the flow's final timing passes at every
                  sized up in the first ECO round             corner; layout of record
Y5      adb4388   sign-off on cwe_top, T37, ``--only``        all three PASS (clocks after 108 min)
                  ``clocks,slack,electrical``
W3      adb4388   ``make signoff SIGNOFF_RUN_ARGS=--record``  cwe_slice and cwe_slice-shift SIGNOFF
                  on S6 and T37                               PASS, own checks pass; the top pair
                                                              failed sign-off's design check on the
                                                              bench's 24 runs (at most 12) and was
                                                              stopped
W4      2ab1ed6   the top pair of make signoff, --record,     cwe_top and cwe_top-shift SIGNOFF PASS,
                  with the bench in twelve runs               29 passed each (124 min)
C11     2ab1ed6   CI in a fresh clone, empty HOME             passed, 39 min 39 s beside run W4
======  ========  ==========================================  =======================================

All layouts ran at eight threads in one build folder. T35 and T36 were laid
out from the synthesized netlist onward; T37 redid only the ECO stage.

Layout
------

The first layout of the new RTL (run T35) met its placement estimate
(-4.9 ps at SS) but lost 73 ps after the tree and ended at -89.9 ps after
the routed repair, with 460 of its 628 failing endpoints starting at
``commit_pending``::

    Startpoint: u_axi_regs.commit_pending$_SDFFE_PP0P_ (axi_clk)
    Endpoint: u_evaluator.u_pool.g_store[6].u_gate.u_icg (clock gating check, clk)
      511.8  clock network delay at the start
      287.2  clock network delay at the gate
     1303.8  data arrival time
     1213.8  data required time
      -90.0  slack (VIOLATED)

The register stood at (325.0, 1.6) um beside the AXI ports, and the
evaluator's pool gates at about (81, 106) um. Their paths run through the
evaluator's grant into the enables of its clock gates, which the tree
clocks about 200 ps ahead of the registers, a skew the placement's ideal
clocks cannot see. Release 1.1's placement had put ``commit_pending`` and
``commit_done`` at x = 92 um, by the evaluator, by chance. A hook before the
timing-driven global placement now fixes the three commit registers at the
mean place of the evaluator's pool and stage clock gates from the first
placement, and a hook after it frees them again. Their other loads are
AXI-domain paths of a 2 ns cycle and the active set's clock gate, which
have slack.

================  ==========  ==========  ==========  ==========  ===============
func setup at SS  placement   tree        global      routed      routed repair
                                          route       tree
================  ==========  ==========  ==========  ==========  ===============
T35               -4.9 ps     -73.1 ps    -196.5 ps   -106.3 ps   -89.9 ps
T36               +34.6 ps    +16.5 ps    -66.8 ps    -4.7 ps     +7.3 ps
================  ==========  ==========  ==========  ==========  ===============

T36 then failed the flow's final timing at TT on seven register clock pins,
69.3 ps at worst on ``u_recon_pipe.recon_out[357]`` (83.8 ps at SS, 24
pins over 60 ps there). No pin lay beyond the leaf reach. Three leaf nets
in the edge strips, where the global route was crowded, ran 131, 97 and
82 um of wire over 47, 36 and 39 um of registers behind a BUFx8 and two
BUFx4 (33.8, 19.2 and 17.0 fF, driver slew 62 to 69 ps at SS). The first
ECO round now sizes up to BUFx12f any leaf buffer whose registers see over
60 ps at SS, before the ECO's lists are found. On T37 it sized up those
three, and the ECO added 34 hold buffers and one slew buffer:

=====  ======  ===========  =========  ===============================
mode   corner  setup WNS    hold WNS   worst register clock-pin slew
=====  ======  ===========  =========  ===============================
func   SS      +7.2 ps      +7.1 ps    51.6 ps
func   TT      +121.3 ps    +6.9 ps    40.5 ps (T36 69.3 ps)
func   FF      +188.3 ps    +3.1 ps    37.9 ps
shift  SS      +95.7 ps     +7.1 ps
shift  TT      +196.4 ps    +6.9 ps
shift  FF      +253.9 ps    +4.1 ps
=====  ======  ===========  =========  ===============================

No ECO script or patch of an earlier layout was retired: the ECO stage, its
first round included, runs on T37 as it did on release 1.1's T34 (where the
first round moved seven clock pins; on T37 it found none beyond reach).

Sign-off
--------

Run W3 (``make signoff SIGNOFF_RUN_ARGS=--record``) judged the slice of run
S6 in both modes and ran the project's checks; its top pair failed the
design check, since sign-off allows a bench twelve runs and the bench then
had 24, and was stopped. The new checks were folded into three of the
twelve runs (commit 2ab1ed6), and run W4 judged the top pair again::

    SIGNOFF PASS cwe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cwe_slice-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cwe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cwe_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because every run wrote its figures;
the slice's did not move, and the top's are committed with this record.

=====================================  ==================  ==================
figure (top)                           release 1.1 (V4)    now (W4)
=====================================  ==================  ==================
setup at SS, func / shift              +21.4 / +103.8 ps   +13.5 / +79.5 ps
hold at FF                             +3.4 ps             +3.5 ps
clock-pin slew at TT                   41.5 ps             39.1 ps
port skew of clk, SS / TT / FF         29.2 / 32.7 /       41.0 / 32.7 /
                                       33.8 ps             27.2 ps
clk to the top's registers at SS       470.1 ps            575.2 ps
power, func / shift                    117.6 / 74.6 mW     117.9 / 75.0 mW
drop VDD / VSS, func                   1.077 / 1.098%      1.073 / 1.261%
drop VDD / VSS, shift                  0.924 / 0.996%      0.851 / 1.047%
hold buffers of the top's area         6.00% (ECO's        6.60%
                                       left out)
cells of the top                       58,285              59,448
=====================================  ==================  ==================

The top's bench now reaches 100% of lines and branches, catches every
mutant of the full draw (release 1.1 left ``res_ready && functional`` in
``cwe_top``, a line that no longer exists) and 18 of 20 of the control
draw, the two that release 1.1 traced.

The own checks of run W3 all pass: the four-state reset, the shift
simulation through every chain of both levels (1,541,462 bits on the top),
the target checks (hold buffers 6.60% of the top and 4.08% of both levels,
7,606 cells on the top, 34 of them the ECO's), flat timing (worst setup
+7.2 ps at SS on ``u_evaluator.a1[22]`` to ``product_2[247]``, worst hold
+3.0 ps at FF; into the slices +11.0 ps on ``pred3_valid``) and the
vectorless shift drop (top 104.0 mW, 1.512% VDD and 1.468% VSS).

The target check was seen to fail on a bad input: with 20,000 of the top's
logic cells renamed ``eco_hold<N>`` in a scratch copy of T35's DEF it
reported 32.91% for the top and 10.91% for both levels, and failed. On T35
the old count gave 6,523 cells and 5.82%, the new one 6,787 and 6.04%.

What failed or went unchecked
-----------------------------

- The port checks in reset were seen to fail on release 1.1 in their own
  run, before they were merged into ``reset_both``. In the merged run the
  bench prints its first 60 errors, and on release 1.1 those come from the
  random start and the commit sweep, which run first.
- Of the random start seeds, 3 (kept in ``reset_both``), 40, 43, 56 and 73
  fail on release 1.1 and 1, 5 and 6 pass; all eight pass on the mended
  RTL in Verilator, as did seeds 1 to 60 of the four-state simulator's
  random start. Only seed 3 runs in the bench.
- The power-up bound of the AXI4-Lite port (16 ``clk`` cycles) rests on the
  sequencer's 12-cycle bound; in 300 random start states of scratch
  simulations the port's outputs were last high at cycle 10. No bench run
  checks it.
- Release 1.1's layout was rebuilt for comparison as far as the routed
  repair (run R11, stopped there): it placed ``commit_pending`` at
  (92.4, 3.0) um and reached -57.8 ps on the routed tree.
- The placement hook keeps 4 um at the end of a row for the three commit
  registers, which are 4.05 um wide together; a gate mean within that
  distance of a row's end would leave the last one past it. It did not
  arise in T36's placement: their left edges stand at 158.1, 159.4 and
  160.8 um (the hook's lines in that placement's log).
- The header comment of the test clocks' RTL says the port holds open the
  ports only while the logic behind them is clocked at the next edge,
  whatever the sequencer is doing. Before the first ``axi_rst_n`` at
  power-up that is not true of the AXI4-Lite port; the interface, section
  Resets, gives its 16-cycle bound. The comment was not changed after runs
  W3 and W4.
- No release run, no release bars and no hand-off were made for these
  layouts.
- The specification, which sign-off reads through the design file, gained
  the current clock latencies and captions after run W4 (commit 761fcee);
  W4 read it as it stood at commit 2ab1ed6.
