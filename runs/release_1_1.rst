Release 1.1
===========

Release 1.1 is the design as ``make signoff`` built and judged it in run
V4, from a clean clone of commit 6f2272207ebf368152c7ec803c554f635765448e
with ``build/`` linked to a new empty folder. The run rebuilt both levels
from the RTL, ran the four sign-off configurations and the project's own
checks, and wrote its memory samples and phase times into
``build/signoff-logs``. The release bars on ``cwe_top``, the flow's own final
timing of the top and the hand-off ran on the same clone and build (runs
V5 and O7, below). The commits after the run's commit change only documents
and run records. No file that the build or the constraints read changed.
Sign-off reads one of the changed documents, the specification, which the
design file names; its change gives this release's clock latencies and
``recon_out`` margin, and runs V4 and V5 read it as it stood at the
release commit.

Command and phases
------------------

``make signoff`` in the clone, started at 20:19:51 UTC on 2026-12-26, on a
machine with 15 cores and 47 GiB, as the first step of its session. Layout
stages ran at eight threads, the sign-off runs at ``-j 6`` and the own
checks at three threads. Memory is the machine's used memory (``free``),
sampled once a minute by the target's sampler.

============================  ========  ========  ============  ============
phase                         start     end       wall time     memory peak
============================  ========  ========  ============  ============
both levels from the RTL      20:19:51  21:03:08  43 min 17 s   4.6 GiB
slice pair and own checks     21:03:08  21:22:10  19 min 2 s    12.8 GiB
``cwe_slice``                 21:03:08  21:16:06  12 min 58 s
``cwe_slice-shift``           21:03:08  21:15:56  12 min 48 s
own checks, in turn           21:03:08  21:22:10  19 min 2 s
top pair                      21:22:10  23:24:35  122 min 25 s  29.2 GiB
``cwe_top``                   21:22:10  23:20:46  118 min 36 s
``cwe_top-shift``             21:22:10  23:24:35  122 min 25 s
whole run                     20:19:51  23:24:35  184 min 44 s  29.2 GiB
============================  ========  ========  ============  ============

The own checks took 8 min 25 s (``shift-sim-top``), 9 min 57 s
(``flat-timing``, with its extraction), 17 s (``shift-sim-slice``) and
14 s or less each (``reset-x``, ``target-checks``,
``shift-power-slice``, ``shift-power-top``).

The rebuild peaked at 4.6 GiB. The slice pair with the own checks peaked
at 12.8 GiB two minutes in. The top pair peaked at 29.2 GiB five minutes
in, with sign-off's two main processes at 6.4 and 6.2 GB and its timing
sessions at about 1.6 GB each. It moved between 16 and 27 GiB for the
next twenty minutes, held at about 21 GiB from 21:46 to 22:38, at 19 GiB
to 23:02, and at 16 to 17.5 GiB until the first run ended. No phase
came near the machine's 47 GiB. The sampler ended with the make, as it
should since commit 7a3add6. Beside the run, only the flow's final timing
of the top (run O7, 21:25:15 to 21:25:44, two sessions) and reads of the
logs ran.

Layouts
-------

The rebuilt layouts are the layouts of record. Their final databases
(``6_final.odb``) and the top's final netlist have the same checksums as
those of run T34's build and of run R10's rebuild (SHA-1 ``80f3fcab...``
for the top, ``8a41ea7a...`` for the slice, ``a604b33f...`` for the top's
netlist). So the cell counts (20,142 standard cells a slice, 58,285 in the
top), the first ECO round's seven clock pins and sized port buffer, the
ECO's 104 cells and the routing are run T34's, and every figure of the
partial sign-off runs on T34 (Y0, Y1, Y4) applies to this layout.

Sign-off verdicts
-----------------

========================  ==============  ===================================================
configuration             verdict         checks
========================  ==============  ===================================================
``cwe_slice``             SIGNOFF PASS    29 passed, 5 not applicable
``cwe_slice-shift``       SIGNOFF PASS    29 passed, 5 not applicable
``cwe_top``               SIGNOFF PASS    30 passed, 4 not applicable
``cwe_top-shift``         SIGNOFF PASS    30 passed, 4 not applicable
========================  ==============  ===================================================

Every configuration is signed off, with ``signoff/pending`` empty. The
checks not applicable are frozen (nothing frozen), antenna (the kit has
no antenna rules), rebuilt (no committed view), faults (no project fault
listed) and, at the slice, levels (no hardened block below it).

The slice signs off in both modes with the figures of run W1: setup
+40.6 ps at SS, hold +5.9 ps at FF, 11.47 mW on the functional workload
with a drop of 0.345% (VDD) and 0.377% (VSS), 5.23 mW on the shift
workload on the slice's own bench with 0.130% and 0.098%, all against
0.5%, clock-pin slew at TT 36.9 ps, port skew 7.7 ps at SS; every recorded
figure within its band. Power and drop on the shift workload, which
sign-off refused at release 1.0, read::

    PASS  power        3 of 3 items passed, 613 s
    PASS  ir           2 of 2 items passed, 700 s

The closing lines of ``cwe_slice-shift``, with the mutants' note and the
line of figures shortened or left out::

    PASS  mutants      2 of 2 items passed, 762 s
            note: all: set aside by rule, without proof, and redrawn: 1. ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwe_slice-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of ``cwe_slice``::

    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both top configurations pass every check, with the figures of runs Y1 to
Y3 on the same layout: setup +21.4 ps at SS (``u_evaluator.cost_3[172]``
to ``best_4[66]``), ``recon_out`` +34.4 ps at SS (``recon_out[119]``),
hold +3.4 ps at FF and +4.8 ps at SS in both modes, shift setup
+103.8 ps at SS, worst slew 0.299 ns at SS against 0.32, no pin over a
load limit, every port buffered. Clocks: register clock-pin slew at TT
41.5 ps, none of 7,763 pins over 60 ps, the five worst
``u_axi_regs.g_rate[0].value[2]``, ``[0]``, ``[1]``, ``[4]`` and ``[3]``,
all on ``clknet_0__09138_`` (run Y1's reading of these pins, the same
worst pin and figure here); port skew of ``clk`` 29.2, 32.7 and 33.8 ps at
SS, TT and FF against 50, of ``axi_clk`` at most 26.9 ps against 100.
The functional workload draws 117.6 mW with each slice at its functional
11.47 mW, with a drop of 1.077% VDD and 1.098% VSS; the shift workload
74.6 mW, with 0.924% and 0.996%, against 1.9%. Levels reads the slice's
run of the same mode as PASS. Mutants: 29 of 30 caught in the full draw
(one more proved equivalent) and 18 of 20 in the control draw, over the
bars of 85% and 70% (three survivors, listed below). The closing lines of
``cwe_top``::

    PASS  clocks       19 of 19 items passed, 7102 s
    PASS  constrained  19 of 19 items passed, 7103 s
    PASS  sdc          21 of 21 items passed, 7106 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cwe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(the line of figures before the verdict left out here), and of
``cwe_top-shift``::

    PASS  clocks       19 of 19 items passed, 7331 s
    PASS  constrained  19 of 19 items passed, 7332 s
    PASS  sdc          21 of 21 items passed, 7335 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cwe_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is the first whole run of ``cwe_top-shift`` with the pending list
empty; in run Y2 it failed only on the stale row, since removed.

Own checks
----------

Run by ``make signoff`` at commit 6f22722 beside the slice pair, all on
the rebuilt layouts.

=====================  ======  ==========================================================
check                  result  figures
=====================  ======  ==========================================================
``reset-x``            pass    103 samples, no unknown control output after reset
``shift-sim-slice``    pass    16 chains, 112,957 bits
``shift-sim-top``      pass    160 chains at four alignments, 1,541,443 bits
``shift-power-slice``  pass    10.394 mW at TT, 0.300% VDD, 0.313% VSS against 0.5%
                               (vectorless)
``shift-power-top``    pass    104.4 mW with the slices, 1.160% VDD, 0.953% VSS against
                               1.9% (vectorless)
``target-checks``      pass    SLVT 14.1% slice, 13.2% top; hold buffers 3.15% slice,
                               6.00% top, 3.92% both; chains of at most 208 and 242;
                               channels 8.272 um; prediction runs inside their columns
                               (``pred0/1`` 13.8 to 99.7 um)
``flat-timing``        pass    func setup +7.7 ps at SS (``recon_out``), hold +4.2 ps at
                               FF in both modes, shift setup +103.3 ps at SS
=====================  ======  ==========================================================

The flow's own final timing of the top (``make timing-top``, run O7) is
not part of ``make signoff``. It ran in the same clone and build at
21:25, beside the top pair, two sessions at a time, and passed at every
corner: func setup +8.7 ps at SS, hold +4.2 ps at FF; shift setup +88.2 ps
at SS, hold +0.1 ps at FF; the worst register clock-pin slew at TT
41.6 ps, none of 7,763 pins over 60 ps. These are run T34's figures.

Release bars
------------

Run V5 is ``signoff run signoff/cwe_top.toml -j 8 --release --out
build/signoff-release/cwe_top`` on the same clone and build, from 23:30 UTC,
after the top pair, to 01:57 (147 min), beside the hand-off, CI run
C10 and the mutant runs M2. It judged ``cwe_top`` under the release bars,
with the same figures as run V4, and closed with (the line of figures left
out)::

    PASS  sdc          21 of 21 items passed, 8827 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cwe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The other three configurations were not run under the bars. At the top a
whole run takes about two hours and whole runs go one at a time, so
``cwe_top-shift``'s could not follow V5 before the release was cut, and
V5 ended too late for the slices' two runs of about 13 minutes each. Runs
V6 and V7, planned for them, were not started. Each of the three passed
whole in run V4 with nothing pending; at release 1.0, ``cwe_slice`` also
passed under the bars (run V3).

Hand-off
--------

``make handoff HANDOFF_RUN=V4`` ran in the same clone after the top pair
(1 min 22 s, 23:30 to 23:31 UTC, beside run V5) and wrote 36 files with
their manifest. Every checksum in ``SHA256SUMS`` was checked against the
files (36 of 36), and the copied netlists, GDS files and the top's SPEF
were compared byte for byte with the layouts they came from. From
``MANIFEST.rst``::

    - run: V4
    - commit: 6f22722, working tree clean
    - written: 2026-12-26 23:31 UTC

    GDS of cwe_top: top cell cwe_top, 425.520 x 234.360 um, holding 8 x cwe_slice,
    each equal to its own GDS; fakeram7_128x64 without shapes, since the kit has no
    layout for it.

    cwe_slice/cwe_slice.gds  layout (GDS)  build/slice/results/asap7/cwe_slice/base/6_final.gds  V4  6f22722  23,698,648  ad06e07...

The set holds the same 36 files as release 1.0's: for both levels the GDS,
LEF, functional Liberty at slow, typical and fast (and the slice's
shift-mode Liberty at each), the netlist with the chains, SPEF under each
corner's name, the constraints of each mode, the chain files and the drop
reports. The timing views are written one corner a session. Two of its
statements no longer hold at release 1.1, because the hand-off target was
not changed when sign-off began to judge the slice's shift workload: the
manifest says that sign-off refuses that workload, and the set carries the
project's vectorless estimate (``cwe_slice_shift_power.rpt``, 10.39 mW,
0.300% and 0.313%) in place of sign-off's drop reports for it (5.23 mW,
0.130% and 0.098%, in ``build/signoff/cwe_slice-shift/ir``). Both are
listed below; the integration notes give sign-off's figures.

Differences from release 1.0
----------------------------

Release 1.0's figures are run V1's (commit 2a999a1), release 1.1's run
V4's, unless a row names another run.

=================================  ==========================  ==========================  ==========================================
figure                             release 1.0                 release 1.1                 why it moved
=================================  ==========================  ==========================  ==========================================
verdicts                           slice PASS; slice shift     all four SIGNOFF PASS       the slice's own bench (shift workload),
                                   OPEN; both tops FAIL                                    the record rewritten, fixed prediction
                                   (record; open: clocks,                                  pins, re-placed top, first ECO round
                                   levels)
``signoff/pending``                eight rows                  empty                       every item closed
slice cells                        20,380                      20,142                      slice re-laid around fixed pins (run S6)
top cells                          58,396                      58,285                      top re-placed (run T32), ECO rounds (T34)
slice setup at SS                  +45.2 ps                    +40.6 ps                    re-placement around the fixed pins (S6)
slice hold at FF                   +8.2 ps                     +5.9 ps                     the same
slice functional power             12.41 mW                    11.47 mW                    workload now from the slice's own bench
slice functional drop VDD / VSS    0.457% / 0.376%             0.345% / 0.377%             the same, and the new placement
slice shift power and drop         refused; vectorless         5.23 mW, 0.130% / 0.098%    sign-off takes the slice bench's shift
                                   10.38 mW, 0.267% / 0.276%   (vectorless 10.39 mW,       run at the mode's 4 ns
                                                               0.300% / 0.313%)
slice clock-pin slew at TT         32.2 ps                     36.9 ps                     new slice tree (S6)
slice port skew                    9.0 ps                      7.7 ps at SS                the same
slice SLVT, hold buffers           12.8%, 3.63%                14.1%, 3.15%                the same
top setup at SS                    +14.3 ps                    +21.4 ps                    re-placed top (T32, +11.6 ps in run W1),
                                                                                           then the first ECO round (T34)
``recon_out`` at SS (sign-off)     +16.7 ps                    +34.4 ps                    second recon stage placed further east
                                                                                           (T32)
top hold at FF, func / shift       +3.9 / +4.5 ps              +3.4 / +3.4 ps              re-placed top (T32); the ECO pads hold
                                                                                           to 3 ps on the open extractor's
                                                                                           parasitics
top hold at SS, func / shift       +8.9 / +16.7 ps             +4.8 / +4.8 ps              the same
top shift setup at SS              +57.1 ps                    +103.8 ps                   re-placed top
worst slew (top, SS)               0.313 ns                    0.299 ns                    re-placed top (T32); not analysed
                                                                                           further
clock-pin slew at TT (top)         50.1 ps                     41.5 ps                     far clock pins moved to a near leaf
                                                                                           (first ECO round)
port skew of ``clk``, SS/TT/FF     50.4 / 49.5 / 47.2 ps       29.2 / 32.7 / 33.8 ps       re-placed top (T32, 42.5 ps at SS in run
                                                                                           W1); the first ECO round moved the
                                                                                           register that led (T34)
``clk`` to the top's registers,    509.7 / 373.6 / 298.6 ps    470.1 / 344.8 / 275.1 ps    re-placed top and new tree (T32)
SS/TT/FF
``axi_clk`` to its registers       493.0 / 368.2 / 297.0 ps    462.6 / 344.0 / 276.9 ps    the same
slice pin to its registers         220.0 / 165.3 / 134.1 ps    233.9 / 173.9 / 139.8 ps    new slice tree (S6)
AXI domain after group clock 0     56.2 / 60.4 / 63.3 ps       142.4 / 120.9 / 110.0 ps    new top tree (T32); not analysed
in shift, SS/TT/FF                                                                         further; shift hold passes
top functional power               26.58 mW, the top's own     117.6 mW, each slice at     the configurations now name each slice's
                                   cells (the slice's view     its functional 11.47 mW     run of the same mode (commit 060b5bc)
                                   carries no power)
top functional drop VDD / VSS      0.90% / 1.06%               1.077% / 1.098%             slices' full current now counted
top shift power and drop           32.28 mW, the top's own     74.6 mW, each slice at its  the same; re-placed top
                                   cells; 0.99% / 1.03%        shift run's 5.23 mW;
                                                               0.924% / 0.996%
top SLVT, hold buffers             12.5%, 5.98%                13.2%, 6.00%                re-placed top, ECO rounds
both levels' hold buffers          4.25%                       3.92%                       the same
size as placed                     221,436 cells               219,421 cells               the two cell counts above
own checks                         target checks and flat      all pass                    fixed pins (target checks); stage 2
                                   timing fail                                             further east (flat timing +7.7 ps)
``make timing-top``                not recorded                passes (run O7)             first ECO round's port buffer (T34)
mutants (top, full / control)      29 of 30 / 18 of 20         29 of 30 / 18 of 20         the same draw and the same three
                                                                                           survivors, which release 1.0's record
                                                                                           did not list; traced after the run
CI                                 C7, 18 min 9 s              C10, 21 min 34 s            not analysed (C10 ran beside run V5)
=================================  ==========================  ==========================  ==========================================

What failed or went unchecked
-----------------------------

- Nothing failed in run V4: every sign-off configuration passed, every own
  check passed, and ``make timing-top`` passed (run O7).
- ``cwe_slice``, ``cwe_slice-shift`` and ``cwe_top-shift`` were not run
  under the release bars (section Release bars).
- Three mutants survive the top's bench in both top configurations (the
  same draw each run; the check passes over its bars, 29 of 30 against 26
  and 18 of 20 against 14), and the same three survived in run V1, not
  listed in the record Release 1.0. Each was traced through the RTL after
  the run and applied by hand to a scratch copy of it, with the bench's
  twelve runs and targeted probes. None can be caught by a check of
  behaviour that the specification defines, so no test was added:

  - ``functional`` stuck at 1 in ``res_ready && functional``
    (``rtl/cwe_top.sv`` line 331) lets the result merge see ``res_ready``
    at the shift edges of group clock 0 only. In the netlist those edges
    load scan data into every flop of the top, and the interface (section
    Scan) leaves the state after shift to the resets. A probe that shifted
    with a result waiting and left shift without a reset saw the result
    still offered on the RTL and gone with the mutant, which is
    behaviour of the RTL alone.
  - ``rst_n`` stuck at 1 in pass one's reset of ``sram_valid`` (slice 5,
    ``rtl/pass_one.sv`` line 72). The slice's controller stops its reads at
    the first reset edge, so the flag is cleared at the second. Probes that
    reset slice 5 at six points in pass one passed with resets of 16 and 2
    cycles and failed only with one cycle, below the 16 cycles that the
    interface (section Resets) requires.
  - ``read_pending`` stuck at 1 in ``rtl/pingpong_buffer.sv`` line 107
    (slice 5) keeps the read register's clock gate open. The passes take
    its word only in the cycle after a read, when it is loaded either way,
    and an assertion that ``read_pending`` equals the OR of the two passes'
    ``sram_valid`` flags held in every slice in all twelve runs (and its
    inverse failed at once). The mutant changes power, not the ports.

  The bench's notes (section What the runs leave out) now say this, and
  the interface (section Scan) says that a transfer in flight when
  ``scan_en`` rises is lost, which it had only implied. The mutant check
  with the unchanged bench (``--only bench,mutants,coverage``) and its
  gate-level runs (``--only gatesim``) passed again on the release build's
  layouts (run M2, 00:34 UTC).
- The hand-off target still writes the manifest's sentence that sign-off
  refuses the slice's shift workload, and hands off the vectorless
  estimate instead of sign-off's drop reports for that workload.
- The memory log samples the whole machine once a minute, so a peak
  shorter than a minute can be missed.
- Every Liberty model and drop report rests on the SRAM's typical view, so
  their figures are estimates, as the manifest says.
- The hand-off's timing views and constraints are checked only by the
  hand-off target's own input checks; sign-off does not judge them.

Stays listed
------------

Not closed by release 1.1, each with its figure:

- The strip-rule fix for the clock detour (no double spacing on tree nets
  inside the edge strips) is not in the flow, since its global-route repair
  lost hold (run T33). Port skew, at most 33.8 ps of 50 (run V4), rests on
  run T32's placement.
- ``recon_out``'s flat margin, +7.7 ps at SS (run V4's flat timing;
  sign-off +34.4 ps), rests on where the placer put the second recon
  stage, with no constraint that holds it.
- The top's prediction spans reach half a channel past the slice edges;
  ending them at the edges doubled the global-route overflow (run T31).
  The port runs end inside their slices (``pred0/1`` over 13.8 to 99.7 um
  of the first column, run V4's target checks).
- AXI-domain capture in scan depends on the tester's timing of
  ``scan_en``: the AXI-domain flops capture only when ``axi_clk`` rises at
  the single open capture edge, one ``clk`` edge in two.
- The cause of run T32's far clock pins, the cell moves of the repair
  after the tree, stays in the flow; the first ECO round mends its effect
  within 50 um (one register, ``g_link[4].data[86]``, stays 56.5 um from
  its leaf, at 25.1 ps of slew at TT in the flow's final timing).
