Release 1.0
===========

Release 1.0 is the design as ``make signoff`` built and judged it in run
V1, from a clean clone of commit 2a999a1 with ``build/`` linked to an empty
folder. The run rebuilt both levels from the RTL, ran the four sign-off
configurations and the project's own checks, and wrote its memory samples
and phase times into ``build/signoff-logs``. Later commits change only
documents, run records and the flat-timing check, which was run again on
the release layouts (run O5).

Command and phases
------------------

``make signoff`` in the clone, started at 00:41:52 UTC on 2026-12-26, on a
machine with 15 cores and 47 GiB. Layout stages ran at eight threads, the
sign-off runs at ``-j 6`` and the own checks at three threads. Memory is the
machine's used memory (``free``), sampled once a minute.

============================  ========  ========  ============  ============
phase                         start     end       wall time     memory peak
============================  ========  ========  ============  ============
both levels from the RTL      00:41:52  01:16:32  34 min 40 s   5.8 GiB
slice pair and own checks     01:16:32  01:32:57  16 min 25 s   19.2 GiB
``cwe_slice``                 01:16:32  01:32:43  16 min 11 s
``cwe_slice-shift``           01:16:32  01:32:57  16 min 25 s
own checks, in turn           01:16:32  01:25:58  9 min 26 s
top pair                      01:32:57  03:46:35  133 min 38 s  30.4 GiB
``cwe_top``                   01:32:57  03:46:35  133 min 38 s
``cwe_top-shift``             01:32:57  03:44:58  132 min 1 s
whole run                     00:41:52  03:46:35  184 min 43 s  30.4 GiB
============================  ========  ========  ============  ============

The own checks took 19 s (``shift-sim-slice``), 7 min 18 s
(``shift-sim-top``), 1 min 23 s (``flat-timing``) and 13 s or less each
(``reset-x``, ``target-checks``, ``shift-power-slice``,
``shift-power-top``). The run's estimate of about four hours held with an
hour to spare, because the top's four port audits, one core each and side by side, ran
at about 0.8 to 1.3 s a port.

The slice pair peaked at 19.2 GiB, under half of the machine; the top pair
peaked at 30.4 GiB five minutes in, with sign-off's two main processes at
6.8 and 6.5 GB and its timing sessions at about 1.6 GB each. The top pair
then fell to about 22 GiB for its port audits and to 16 GiB in their last
quarter hour. Neither pair came near the machine's 47 GiB.

Layouts
-------

The rebuilt layouts are the layouts of record. The stage logs give the
same database checksum as the runs that made them: the slice's final
database ``d94f221e...`` as in run S5, and the top's ``16fd8499...`` as in
run T26, after the same ECO stage. So the cell counts (20,380 a slice,
58,396 in the top), the ECO's 25 cells and the routing are run T26's, and
every figure of the top's earlier partial reads on run T26 (T27, T28, T30)
applies to this layout.

Sign-off verdicts
-----------------

========================  ==============  ===================================================
configuration             verdict         checks
========================  ==============  ===================================================
``cwe_slice``             SIGNOFF PASS    29 passed, 5 not applicable
``cwe_slice-shift``       SIGNOFF OPEN    27 passed; open: power, ir (the 'tool:' rows)
``cwe_top``               SIGNOFF FAIL    27 passed; failed: record; open: clocks, levels
``cwe_top-shift``         SIGNOFF FAIL    27 passed; failed: record; open: clocks, levels
========================  ==============  ===================================================

The slice signs off in functional mode with the figures of run R8: setup
+45.2 ps at SS, hold +8.2 ps at FF, 12.41 mW on the workload, drop 0.457%
(VDD) and 0.376% (VSS) against 0.5%, every recorded figure within its band.
Its shift configuration passes every check but power and drop on the shift
workload, which sign-off 1.6d refused again::

    OPEN  power        2 of 3 items passed, 757 s
            fail period/clk: the workload test=shift runs clk at 1 ns, and the mode shift signs it off at 4 ns; pass the bench that period in power.workload
    OPEN  ir           0 of 1 items passed, 757 s
            error run: the workload's power is not known (period/clk: ...)
    SIGNOFF OPEN cwe_slice-shift (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Both top configurations pass lock, placement, size, structure, design,
grid, crossings, macros, bench, coverage, electrical, parasitics, slack,
corners, LVS, RTL, equivalence, routing, power, IR drop, the gate-level
runs, mutants, DRC, exceptions, constrained, SDC and goals. Their slack,
load and slew figures are those of runs T27 and T28 on the same layout:
setup +14.3 ps at SS (``best_4[9]`` to ``weight_5[1]``), ``recon_out``
+16.7 ps, hold +3.9 ps at FF in func and +4.5 ps in shift, worst slew
0.313 ns against 0.32, no pin over a limit, every port buffered. The func
workload draws 26.58 mW in the top (0.90% VDD, 1.06% VSS), and the shift
workload, judged by sign-off here for the first time on the layout of
record, 32.28 mW (0.99% VDD, 1.03% VSS, against 1.9%). The register
clock-pin slew at TT, a miss of run T20, is now 50.1 ps against 60. The
closing lines of ``cwe_top``::

    OPEN  clocks       18 of 19 items passed, 8007 s
            fail port_skew/func/SS/clk: 0.050442 ns (at most 0.05), u_reset_pipe.slice_stage[7]$_DFF_P_/CLK at 0.5602, mean 0.5097; 1 of 1119 port registers over
    OPEN  levels       0 of 1 items passed, 0 s
            fail cwe_slice: build/signoff/cwe_slice-shift/report.json says OPEN
    FAIL  record       18 of 22 items passed, 0 s
            fail cell_area_um2: 8938.2, recorded as 9244.7 (within 185)
            fail power_mw: 26.581, recorded as 28.147 (within 0.563)
            fail setup_slack_ns: 0.014271, recorded as -0.02924 (within 0.02)
            fail wire_length_um: 1.5471e+06, recorded as 1.6804e+06 (within 3.36e+04)
    SIGNOFF FAIL cwe_top (not signed off): 27 passed; failed: record; open: clocks, levels; not applicable: frozen, antenna, rebuilt, faults

``cwe_top-shift`` closes the same way on clocks and levels, and on record
with::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cwe_top-shift: run once with --record, and commit it

Three misses in run V1:

- Record. The project's record of the top's figures (``runs/signoff.csv``)
  still held run T20's, from the earlier layout of run T18, and had no row
  for the shift configuration, because every top run since was a partial
  one. The figures moved because the layout did, by more than the record's
  bands of 2%. The fix is a run with ``--record`` and its file committed.
  Both top configurations were started again whole with ``--record`` on the
  same checkout and build (run V2, see below).
- Port skew at SS. One of the 1,119 port registers of ``clk``, the reset
  pipe's stage for slice 7, is clocked 50.4 ps after the mean against a
  limit of 50 ps (5% of the period); at TT it is 49.5 ps and at FF 47.2 ps.
  The flop's own leaf is short (2.1 um, fanout 1); the branch above it is
  not. The net ``clknet_9_11__f__09266_`` climbs from its BUFx12f at
  (344.5, 1.9) um to about y = 30 um, runs out to the die's east edge and
  comes back to the leaf buffer at (381.1, 2.2) um, about 190 um of M6 and
  M7 for a 37 um gap (288 um and 37.5 fF in all). The leaf BUFx4 then sees
  a 123 ps slew, and wire and buffer add 84 ps. Moving the two fanout-one
  leaf buffers ``clkbuf_leaf_86__09266_`` and ``clkbuf_leaf_87__09266_``
  about 35 um west, beside the branch buffer, is estimated to bring the flop
  to 520.9 ps, 11 ps from the mean (an analysis session on this layout with
  sign-off's parasitics and hand-built ones for the three changed nets,
  about 5 ps either way). Moving the flop to another leaf does not serve:
  the nearest earlier leaf of the same gated clock is 105 um away. The move
  is a layout change after which both top configurations must be judged
  whole again, which did not fit this session beside run V2, so it is
  listed.
- Levels. The top's levels check reads the slice's shift configuration as
  OPEN, which follows from the slice's two 'tool:' rows. It clears only when
  sign-off takes the slice's shift workload.

Own checks
----------

Run by ``make signoff`` at commit 2a999a1 beside the slice pair, except flat
timing, which was run again at commit 0347ac9 (run O5).

=====================  ======  ==========================================================
check                  result  figures
=====================  ======  ==========================================================
``reset-x``            pass    103 samples, no unknown control output after reset
``shift-sim-slice``    pass    16 chains, 112,957 bits
``shift-sim-top``      pass    160 chains at four alignments, 1,541,443 bits
``shift-power-slice``  pass    10.376 mW at TT, 0.267% VDD, 0.276% VSS against 0.5%
``shift-power-top``    pass    103.9 mW with the slices, 1.014% VDD, 0.944% VSS against 1.9%
``target-checks``      fail    prediction order: ``pred1``, ``pred3``, ``pred5`` and ``pred7``
                               end past their slice's east edge (below); every other
                               target passes (SLVT 12.8% slice, 12.5% top; hold buffers
                               3.63% slice, 5.98% top, 4.25% both; chains of at most 208
                               and 242; channels 8.272 um)
``flat-timing``        fail    func setup -27.2 ps at SS on 18 ``recon_out`` paths
                               (run V1); -29.7 ps, and shift hold -0.6 ps at FF, with
                               sign-off's reference registers (run O5)
=====================  ======  ==========================================================

Flat timing was changed after the run's commit and run again alone on the
release layouts (run O5, commit 0347ac9, three threads, 7 min 53 s with its
extraction). Each port budget now counts from the register that sign-off
itself picks, found by a short session that reads the top as sign-off does.
The picks equal sign-off's own in all ten mode, corner and clock cases of
run V1 (for example ``u_axi_regs.active[408]`` for ``clk`` in func at SS).
The check was seen to fail on a reference list naming a pin that is not in
the design, on a list that lacks a clock, and on a reference session run in
the router's shell. The miss on ``recon_out`` stays, and the reference
choice was not its cause. The two timers count an output budget from
different arrivals at the same reference pin: the router's timer, which
runs the flat session, takes the early arrival (471.9 ps at SS) with
27.9 ps of reconvergence credit, and sign-off's takes the late one
(546.8 ps) with none, so the flat session reads -29.7 ps where sign-off
reads +16.7 ps. The new shift hold miss at FF (``recon_in[398]`` to
``recon_middle[398]``, -0.6 ps) is a path that sign-off reads at +15.1 ps;
there sign-off's timer applies an 11.0 ps reconvergence term on the input's
reference pin that the router's does not, and times the port's driving cell
at 15.3 ps against 5.5 ps.

Hand-off
--------

``make handoff HANDOFF_RUN=V1`` ran in the same clone after the top pair
(about two minutes) and wrote 36 files with their manifest. Every
checksum in ``SHA256SUMS`` was checked against the files, and the copied
netlists against the layouts they came from. From ``MANIFEST.rst``::

    - run: V1
    - commit: 2a999a1, working tree clean
    - written: 2026-12-26 03:54 UTC

    GDS of cwe_top: top cell cwe_top, 425.520 x 234.360 um, holding 8 x cwe_slice,
    each equal to its own GDS; fakeram7_128x64 without shapes, since the kit has no
    layout for it.

    cwe_slice/cwe_slice.gds  layout (GDS)  build/slice/results/asap7/cwe_slice/base/6_final.gds  V1  2a999a1  23,954,912  6543393...

The set holds, for both levels, the GDS, LEF, functional Liberty at slow,
typical and fast (and the slice's shift-mode Liberty at each), the netlist
with the chains, SPEF under each corner's name (one extraction, since the
kit has one RC corner), the constraints of each mode, the chain files and
the drop reports: sign-off's of the functional workload at both levels and
of the shift workload at the top, and the project's vectorless estimate
for the slice's shift workload, which sign-off refuses. The manifest marks
every figure that rests on the SRAM's typical view as an estimate.

Next layout change
------------------

The first item for the next layout change is the prediction port runs of
``pred1``, ``pred3``, ``pred5`` and ``pred7``, which end up to 3.1 um past
their slice's east edge (target check, run V1: ``pred0/1`` span 19.4 to
105.4 um over slice 1 at 4.3 to 102.3 um). The top places each port's pins
in order over the matching slice pins, inside a span that runs from the
middle of the column to the middle of the next channel. The slice's pin
placer puts its prediction pins where its placement wants them, and the
slice re-laid in run S5 moved them east, so the runs followed them past the
slice's edge. They stay as they are for 1.0, because the fix moves pins of
the top. The fix we would make: constrain the slice's prediction pins to a
fixed span of its north edge, inset from both corners, so that they no
longer move with the placement, and end each top span at the slice's own
edge rather than in the channel. Both levels then need a new layout and a
whole sign-off.

What failed or went unchecked
-----------------------------

- The release is not signed off. ``cwe_slice`` passes; ``cwe_slice-shift``
  is open on its two 'tool:' rows; both top configurations fail on record
  and are open on clocks (port skew 50.4 ps against 50 at SS on one
  register) and levels (the slice's shift configuration open). Each miss
  has a row in ``signoff/pending`` with this run's figure.
- The release bars: ``signoff run --release`` was run on ``cwe_slice``, the
  one configuration with nothing pending (run V3, below). The other three
  cannot pass them, since a 'tool:' row stays open in ``cwe_slice-shift``
  and reaches both top configurations through their levels check, and
  the bars fail any open item.
- The own checks fail on the prediction port runs and on flat timing, as
  above; the others pass.
- The flat-timing change came after the run's commit, so run V1's own
  flat-timing result is that of the earlier script, and run O5 is the
  result at commit 0347ac9. No other file that the build, the constraints
  or sign-off read changed after commit 2a999a1, apart from
  ``runs/signoff.csv`` and ``signoff/pending``, which record this run.
- The memory log samples the whole machine once a minute, so a peak
  shorter than a minute can be missed, and each phase's figure includes
  whatever else ran then. Beside the run, flat-timing work ran on at most
  three threads: its development sessions on run T26's layouts during the
  rebuild and the slice pair, and run O5 from 01:45 to 01:57 during the top
  pair (about 1.6 GB a session).
- CI passed in a fresh clone with an empty HOME at commit 6a0483f (run C7,
  18 min 9 s); the commits after it change only documents, the run table,
  the pending list and the record of figures.
- The hand-off's timing views and constraints were written by the flow and
  checked only by the hand-off target's own input checks; sign-off does not
  judge them.
- Every Liberty model and drop report rests on the SRAM's typical view, so
  their figures are estimates, as the manifest says.

Release bars and the record of figures
--------------------------------------

Run V3 is ``signoff run signoff/cwe_slice.toml -j 3 --release`` on the same
checkout and build, into a folder of its own, after the top pair (03:54 to
04:22 UTC). It passed::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run V2 is the fix of the record miss: ``signoff run signoff/cwe_top.toml -j 6
--record`` and the same for ``cwe_top-shift``, side by side on the same
checkout and build from 03:53 UTC, each into a folder of its own, with run
V3, CI run C7 and a one-thread analysis of the port skew beside them. They
ended at 06:06 and 06:05 and wrote the top's figures of this layout
into ``runs/signoff.csv``, which is committed with this record, so that the
next whole run of either configuration compares against them. A run with
``--record`` writes its figures rather than comparing them, so record is
not applicable in run V2 itself; its other checks judged the same layout
and checkout as run V1 and closed with::

    SIGNOFF OPEN cwe_top (not signed off): 27 passed; open: clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cwe_top-shift (not signed off): 27 passed; open: clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The pending list that run V2 read was the run's commit's, whose rows for
clocks and levels still gave the reasons of run T20; the rows committed
with this record give run V1's.
