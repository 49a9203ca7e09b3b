Top closure, third round
========================

This round takes the misses of run T20 at their causes, in the order clock
structure, setup, slew and load, SLVT, and then the own checks. Each layout
is judged by sign-off's own checks, run with ``--only`` and an output folder
of their own, not by the flow's figures: slack and electrical (runs T23,
T25, T27 and T28), then clocks and levels (run T29), and equivalence, LVS,
routing, power and IR drop (run T30). Layouts run at eight threads.

Runs
----

======  ========  ==========================================  =======================================
run     commit    change                                      result
======  ========  ==========================================  =======================================
S5      58963a7   slice: 30 fF load on the link outputs       routed slice, setup +39.7 ps at SS,
                                                              hold +8.2 ps at FF (flow)
R8      58963a7   whole sign-off of S5 (cwe_slice)            SIGNOFF PASS, recorded
R9      58963a7   whole sign-off of S5 (cwe_slice-shift)      SIGNOFF OPEN: power and ir, the
                                                              'tool:' rows, refused again
T22     47ec1c5   slice clocks aligned; tree slew target 45   routed, GDS
                  ps; SLVT kept out of hold and limit
                  repair; SLVT given back after routing
T23     47ec1c5   sign-off's slack and electrical checks on   slack met everywhere; 65 pins over
        (T22)     run T22                                     the slew limit, one port unbuffered
T24     cb6a985   T25 with the length limit also in the       stopped on the global routes: 35,632
        and a     repair on the global routes                 buffers, the die too crowded
        trial
T25     1e17483   nets over 100 um cut after the tree;        routed, GDS; sign-off: setup met,
                  input port buffers kept; limit rounds       hold -6.3 ps at FF (5 endpoints),
                  without margin after routing                2 slew pins, one port unbuffered
T26     3dc2017   ECO stage on T25's routed database          routed, GDS, 25 cells added, no
                                                              routing violation; layout of record
T27     3dc2017   cwe_top, slack and electrical, on T26       every check met
T28     3dc2017   cwe_top-shift, slack and electrical, T26    every check met
T29     3dc2017   cwe_top, clocks and levels, on T26          stopped after 110 minutes in the func
                                                              audit, unreported
T30     3dc2017   cwe_top, equiv, lvs, routing, power, ir     all passed: the ECO's netlist equal
                  on T26                                      to the RTL, 0.90% VDD, 1.06% VSS
O4      3dc2017   own checks on S5 and T26                    see below
C5      8ab5077   ``make ci`` in a fresh clone, empty HOME    passed in 18 min 39 s
C6      781d745   ``make ci`` in a fresh clone, empty HOME    passed in 19 min 0 s
======  ========  ==========================================  =======================================

Clock structure
---------------

Run T20 read the prediction input of slice 3 at -29.2 ps. Its port-to-pin
path was within its share; the slice's registers were clocked early. In run
T18 the slice's clock pin came at 189 ps (midway, SS) and its registers
221 to 226 ps later, against the top's register mean of 465.5 ps, so the
slice's registers ran about 50 ps ahead. The tree builder had balanced the
slices' pins against their views' insertion delay, whose low end is the
SRAMs' early clock, ahead of the registers' 226 ps at SS (run R5, from the
record of run T20).

Two fixes were weighed. Shortening the top's tree would take a designed
trunk and leaves built locally, a rework of the tree that the record of
run T17 shows to be fragile (moving one mux spoiled the tree on the global
routes). Delaying each slice's pin costs a few buffers, touches nothing
else, and its cost falls on slack that the links have: setup on the links
out of the slices and hold on the inputs into them, which the hold repair
pads. The flow now does the second. After the tree it delays each slice's
pin with BUFx2 until the pin's midway arrival plus the slice's own register
latency (221.5 ps at SS, read from the slice's final report) lies within
8 ps of the top's mean plus 18 ps. The 18 ps are what the top's tree gained
on the slices' pins from the placement estimate to the routed layout in
run T18. The clock latency budget is now in the specification (section Clock
latency).

The tree's slew target was 60 ps, sign-off's limit at TT itself, and run
T20 read 71.9 ps on 11 register clock pins at TT. The target is now 45 ps,
with clusters of 50 um in place of 60, and every stage report gives the
worst register clock-pin slew.

The slices' registers came out within 12 ps of the top's mean at both
corners in run T25, whose clock nets run T26 keeps (the flow's routed
extraction; specification, section Clock latency). Setup and hold on the
links met in runs T27 and T28: the links out of the slices lost the slack
the alignment gave the links in, and hold into the slices was padded by the
repairs.

====================================  ==========  ==========  ==========
figure                                T18 / T20   T22 / T23   T26 / T27
====================================  ==========  ==========  ==========
slice delay buffers                   0           6           11
slice registers to top, SS (flow)     -50 to -19  +11 to +16  -10 to +12
worst register clock-pin slew, SS     93.8        51.8        69.3
worst register clock-pin slew, TT     71.9        not read    50.4 (flow)
func setup at SS (sign-off)           -29.2       met         +14.3
====================================  ==========  ==========  ==========

The first column's register figures are the flow's midway arrivals of run
T18. Sign-off's reading of run T20 put slice 3's registers about 96 ps
ahead of the top's mean (the record Top closure, second round).

Setup
-----

The evaluator's misses of run T20 (``cost_3`` to ``best_4`` and its
neighbours, -2.0 to -10.9 ps) were read path by path. The worst runs 24
OA332 cells of a ripple compare (918 ps of logic) and lost 46 ps to skew:
its launch register hangs on stage gate 3's subtree at 510 ps and its
capture register on stage gate 4's at 426 ps, against a reconvergence
credit of 38 ps. The skew of the core registers rose from 38 ps after the
tree to 77 ps once routed in run T18. The routed repair now starts by
evening out the routed tree (it rejected its one round in run T22, which
lost setup, in runs T22 and T25), and its setup rounds found the rest:
sign-off reads every setup check met in runs T23, T27 and T28. The worst
setup path of run T27 is ``best_4[9]`` to ``weight_5[1]`` at +14.3 ps.

The AXI domain's lateness in shift was measured on run T22's
database after the tree: the AXI-domain registers come 166.9 ps after the
core registers at SS and 121.4 ps at FF in shift, most of it in the clock
mux (100.8 ps in shift against 24.4 ps in func at FF). With the hold cells
taken out in a copy of that database, 86 endpoints need hold padding in
shift alone (69 from the AXI ports, 17 from core registers into the
read-back path), against 1,287 in func alone and 1,029 in both. None of the
181 func setup endpoints under 20 ps at SS passes a hold cell. With setup
met, the clock architecture is left as it is.

========================  ==========  ==================================
endpoints padded for      count       worst hold without padding, FF
========================  ==========  ==================================
func only                 1,287
shift only: AXI ports     69          -19.8 ps shift, +10.8 ps func
shift only: core to AXI   17          -54.7 ps shift, +10.3 ps func
both modes                1,029
neither (shared cells)    516
========================  ==========  ==================================

Slew and load
-------------

The routed repair of run T18 counted 10,424 pins "at or over limits",
while sign-off counted 79 over the slew limit and 2 over their load limit
at SS. The two counts are of different things: the repair counts every pin
at or over its limit less its margins, and in the same log it reports 94
pins past their library's own limits (all corners), against sign-off's 85
over all corners. The repair's own extraction prices most nets quickly
(about 2% off), which accounts for the rest.

37 of the 79 were slice outputs, driven by hold-size cells (HB1xp67, 23 fF
limit) over wires of up to 25.7 fF. The slice's constraints now give the
link outputs a load of 30 fF, the measured wire and some margin, and the
slice drives them with BUFx2 and BUFx3 (run S5; signed off whole in run
R8). In run T23 no slice output and no pin is over its load limit.

65 pins were left over the slew limit at SS in run T23, nearly all at the
far end of a single buffer's net of 130 to 160 um to a link register::

    fail slew/func/SS: 65 pins over; worst u_result_merge.g_link[2].data[20]$_DFF_P_/D 0.5357 ns (at most 0.32),
         rebuffer14706/A 0.4931 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: pred1_valid

The routed repair tried these in its limit rounds and undid them. Run T25
cuts nets over 100 um in the design repair after the tree, and its routed
repair ends with two limit rounds without margin: 11 pins past the
libraries' limits at their start and 7 at their end, against 89 in run T22.
The same length limit in the repair on the global routes (run T24) read
28,264 slew misses on those routes' pessimistic wires and put in 35,632
buffers, and was dropped. Sign-off then read 2 pins over at SS (worst
``load_slew20427/A`` at 0.391 ns). Keeping the input port buffers from
placement on did not give ``pred1_valid`` one back: its buffer was already
gone after global placement, whose timing-driven repair had taken it out.

SLVT
----

SLVT rose from 10.9% at placement to 19.6% after the tree's repair and to
32.3% in the routed layout of run T18. Setup repair on the global routes'
pessimistic clock (530 ps against 465 ps routed) and hold repair, which
sized cells up to keep setup, added it. Hold and limit repairs now
take LVT alone, and a scripted stage on the routed database gives SLVT
back: cells go to LVT of the same footprint in batches, those with the
most slack on their own pins and on the nets that feed them first, and a
batch that costs setup is taken back. Only the master changes, so no wire
moves. A trial on run T18's routed database, not a run of the table, gave
back 8,000 cells in 16 s with setup unchanged. In run T22 it gave back
9,500 cells, and the SLVT share fell from 29.6% on the global routes to
12.5%.

ECO on the routed database
--------------------------

Run T25 left five hold misses at FF (``recon_in`` into the recon pipe's
first stage, -6.3 ps worst), two slew pins and the unbuffered
``pred1_valid``, while the routed repair's own extraction read hold at
+2.8 ps there. The ECO stage (``flow/top/eco*.tcl``) therefore times the
routed layout on the open extractor's parasitics, one corner a session, as
sign-off does, and lists hold endpoints under 3 ps at FF and pins over the
slew limit at SS. Its list held exactly the five endpoints that sign-off
read, with sign-off's slacks (-6.29, -3.78, -1.80, -1.06, -0.51 ps), and 17
more under 3 ps. A BUFx2 goes before each hold endpoint, a BUFx4 on each
slew pin's net and a BUFx6f on ``pred1_valid``, placed around the cells
already there, which stay fixed, and routed incrementally: 25 cells, 49
nets, no routing violation. A first trial on run T25's routed database,
not a run of the table, ran the repairs themselves in that session (both
corners loaded). It read the budgets from another reference, put in 5,863
cells and took setup to -164 ps in its own reading, and was stopped.

Run T27 on the result::

    PASS setup/func/SS   0.014271 ns, u_evaluator.best_4[9]$_DFF_P_/QN to u_evaluator.weight_5[1]$_DFF_P_/D
    PASS hold/func/FF    0.003911 ns, recon_in[140] to u_recon_pipe.recon_middle[140]$_DFF_P_/D
    PASS setup/shift/SS  0.057116 ns;  hold/shift/FF 0.00453 ns
    PASS slew/func/SS    0 pins over; worst u_recon_pipe.recon_out[39]$_DFF_P_/SI 0.3132 ns (at most 0.32)
    PASS capacitance     0 pins over; worst u_slice0/scan_out[13] 12.99 fF (at most 23.04)
    PASS port_buffers    0 ports meet logic with no buffer or pad between

Run T28 (``cwe_top-shift``) reads the same figures. Both end by asking that
the pending rows of slack and electrical be removed, which they were.

==============================  ==========  ==========  ==========
figure (sign-off)               T20         T25         T27
==============================  ==========  ==========  ==========
func setup at SS, ps            -29.2       met         +14.3
failing setup endpoints         14          0           0
hold at FF, func / shift, ps    +0.2/+1.8   -6.3/met    +3.9/+4.5
pins over the slew limit, SS    79          2           0
pins over the load limit        2           0           0
unbuffered input ports          0           1           0
SLVT share (target checks)      32.3%       12.5%       12.5%
hold buffers, top (area)        4.30%       5.98%       5.98%
==============================  ==========  ==========  ==========

Own checks (run O4)
-------------------

On run T26 and the slice of run S5: the four-state reset passes; the shift
simulation passes through all 160 chains at four alignments (1,541,443
bits) and through the slice's chains; the vectorless shift power passes
(slice 10.4 mW, top 103.9 mW with its slices, 1.014% VDD and 0.944% VSS
against 1.9%). The target checks pass on SLVT (12.5% of 58,396 cells), hold
buffers (5.98% top, 4.25% both levels), chains, outline and channels, and
fail on one item: the runs of ``pred1``, ``pred3``, ``pred5`` and
``pred7`` end up to 3.1 um east of their slice (column 0 spans 19.4 to
105.4 um over slices at 4.3 to 102.3 um). The slice re-laid in run S5 moved
its prediction pins east (``pred_valid`` at x = 61.6 um), since the pin
placer follows the placement, and the top's port runs follow the slices'
pin spans. The north order itself passes.

Flat timing now counts the port budgets from the top's own registers and
leaves out the D checks of the slices' scan flops in shift. Both were tried
first on run T18's layout, outside the run table: shift setup went from
-35.9 to +80.2 ps and the recon_in hold misses were gone (commit a4f2c85).
On run T26 it passes hold in both modes at both corners and shift setup,
and fails func setup at SS by 27.2 ps on 18 paths to ``recon_out``. Their
data arrive as sign-off reads them (1,049.5 against 1,050.1 ps), but the
flat session counts the 450 ps budget from another reference register
(``u_axi_regs.active[552]`` at 474.4 ps, early, with 27.9 ps of
reconvergence credit, against sign-off's ``active[408]`` at 546.8 ps, where
sign-off reads +16.7 ps). With the open extractor's parasitics in place of
the router's the flat session read the same miss (-26.7 ps), so the cause
is the reference register's choice in the flat session, not the
parasitics.

Commit 0347ac9 takes each port budget's reference register from a session
that picks it as sign-off does (openroad, the slices by their views, the
open extractor's parasitics). Its picks equal sign-off's own in all ten
mode, corner and clock cases of run V1. Run O5 is flat timing at that
commit on run V1's layouts, which are run T26's:

==============================  ==========================  ==========================
figure (flat timing)            O4                          O5
==============================  ==========================  ==========================
func setup, SS                  -27.2 ps, 18 ``recon_out``  -29.7 ps, 18 ``recon_out``
func hold, SS / FF              pass                        +2.7 / +0.5 ps
shift setup, SS                 pass                        +59.8 ps
shift hold, FF                  pass                        -0.6 ps, ``recon_in[398]``
==============================  ==========================  ==========================

The remaining gap on ``recon_out`` lies in the two timers, which count an
output budget from different arrivals at the same reference pin. The
router's timer in the flat session takes the reference's early arrival
(471.9 ps at SS for ``active[408]``) with 27.9 ps of reconvergence credit,
and sign-off's timer its late arrival (546.8 ps) with none. On the new
shift hold path sign-off reads +15.1 ps.

Not done in this round
----------------------

- Run T29 (clocks and levels on run T26) was stopped after 110 minutes,
  its func audit about half way (48,945 lines against 83,558 in run T20)
  and the shift audit not begun, so sign-off had not judged the clock-pin
  slew, port skew or levels of run T26 in this round. The flow's own TT
  session reads the register clock-pin slew at 50.4 ps at worst on run
  T25's clock nets, which run T26 keeps. Run V1 then ran both top
  configurations whole on the release layouts, which are run T26's layout
  bit for bit: the TT clock-pin slew passes there (50.1 ps), one port
  register misses its skew limit at SS by 0.4 ps, and levels stays open
  behind the slice's shift rows (the record Release 1.0).
- The AXI domain's lateness in shift was measured and classified, not
  removed; with setup met no RTL change was made.
- The slice's pins are not fixed in place, so a re-laid slice moves the
  top's north port runs (the target check above).
- Flat timing still fails func setup on ``recon_out`` (run O5), which
  sign-off reads met, since the two timers count the output budget from
  different arrivals at the same reference register. Its new shift hold
  miss on ``recon_in[398]`` (-0.6 ps at FF) is a path that sign-off reads
  at +15.1 ps.
- ``make signoff`` with its side-by-side runs was first run whole in run V1
  (the records Sign-off run time of the top, section Run V1, and
  Release 1.0).
- The SLVT recovery took a batch back, in run T22, when it added over 1 ps
  to the failing total since the batch before; from run T25 on it allows
  5 ps over the whole recovery. Run T25 had no failing setup endpoint in the
  routed repair's reading, so the bound did not come into play there.
- The ECO stage times func alone; shift hold after the ECO rests on sign-off
  (run T27: +4.5 ps at FF).
- Commit 3d048d3, after the layout of record, renames the slices' clock
  allowance, corrects two comments and narrows the ECO's test for a port
  buffer to BUF and HB cells (it had also taken half adders); none of it
  changes run T26, whose ``pred1_valid`` drove an AND gate.
