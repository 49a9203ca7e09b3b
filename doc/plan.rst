Antalya-CWE specification
=========================

Antalya-CWE picks the blend weight of two-reference compound candidates
for one AV2 encoder core. Eight identical slices each take a 32x32
candidate pair, form both residuals, and accumulate three sums. A shared
evaluator in the top turns the sums into a rate-distortion cost for every
signalled weight and returns the winner. The slice then reblends its stored
residuals at that weight and measures a 4x4 Hadamard cost, which leaves on
the result port. The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) as two levels: the hardened partition ``cwe_slice``, placed eight
times, and the top ``cwe_top``.

Ports, registers, resets and ordering are in the
:doc:`Antalya-CWE interface <interface>`. The review of this plan is the
:doc:`Antalya-CWE design review <design_review>`.

Function
--------

The reference model in ``model/cwe_model.py`` implements this section and
nothing else.

Residuals
~~~~~~~~~

For every sample of a pair, with source ``s`` and predictions ``p0`` and
``p1`` (unsigned 10 bits)::

    r0 = s - p0
    r1 = s - p1

Both lie in -1023 to 1023 and are stored as 11-bit two's complement.

Sums
~~~~

Pass one accumulates over the 1,024 samples of a pair (2,048 for the two
quadrants of a group of 16)::

    S00 = sum r0 * r0
    S11 = sum r1 * r1
    S01 = sum r0 * r1

A single product is at most 1023^2 = 1,046,529, so 2,048 of them stay
below 2^31 and the slice's 32-bit accumulators never wrap (``S01`` is
signed). A group pools the sums of its quadrants. Sixteen quadrants reach
1.72e10, so pooled sums are 35 bits, signed for ``S01``.

Distortion and cost of each index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With weight ``w`` sixteenths on prediction 0, the blended residual before
rounding is ``r1 + w (r0 - r1) / 16``, and 256 times its sum of squares is::

    A = S00 - 2 S01 + S11
    B = S01 - S11
    D256(w) = w^2 A + 32 w B + 256 S11

For every enabled index ``i`` (index 0 is always enabled), with weight
``w_i``, rate ``R[ctx][i]`` and lambda ``L`` from the active register set::

    J(i) = D256(w_i) + L * R[ctx][i]

``L`` is 24 bits and ``R`` 8 bits, so the rate term is at most 32 bits, and
``J`` fits 43 bits. The chosen index has the lowest ``J``, and of equal
values the lowest index. ``D256`` is exact, so there is no rounding in the
choice.

Reblend and Hadamard cost
~~~~~~~~~~~~~~~~~~~~~~~~~

Pass two recomputes each sample's residual against the blended prediction
``(w p0 + (16 - w) p1 + 8) >> 4``. Since ``w p0 + (16 - w) p1 = 16 s - (w r0
+ (16 - w) r1)``, that residual is exactly::

    rb = (w * r0 + (16 - w) * r1 + 7) >>> 4      (arithmetic shift)

For ``w`` from 0 to 16 the blend lies between the two predictions and needs
no clipping, so ``rb`` also lies in -1023 to 1023. A weight above 16 would
need the clipped blend, and the source samples are not stored, so such
weights are refused at the register port.

The pair is cut into 64 blocks of 4x4 samples. Each block ``X`` is
transformed as ``H X H^T`` with the 4x4 Hadamard matrix of entries +1 and
-1, and its cost is the sum of the absolute values of the 16 coefficients,
with no scaling. The order of the rows of ``H`` does not change that sum.
A block's cost is at most 16 * 4 * 1023 = 65,472, a quadrant's below
2^22, and a group of 16 quadrants below 2^28, which is the width of the
result's ``cost``.

Example: a pair whose source is 512 everywhere, with ``p0`` = 500 and
``p1`` = 520, has ``r0`` = 12 and ``r1`` = -8, so ``S00`` = 147,456,
``S11`` = 65,536 and ``S01`` = -98,304. At ``w`` = 6, ``D256`` =
36 * 409,600 + 192 * (-163,840) + 256 * 65,536 = 65,536, which is 256
times 1,024 samples of an unrounded residual of -0.5. The rounded blend is
(6 * 500 + 10 * 520 + 8) >> 4 = 513, and ``rb`` = (72 - 80 + 7) >>> 4 =
-1. Each 4x4 block is then a constant -1,
whose Hadamard transform has one coefficient of -16, so the pair's cost is
64 * 16 = 1,024.

Slice
-----

A slice holds one pair in each bank of its ping-pong buffer. One bank loads
from the prediction port while the other goes through pass one, the weight
round trip and pass two. The passes are serial inside a slice.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``slice_ingress``
     - registered skid buffer on the prediction port, beat count, tag capture
   * - ``residual_former``
     - eight ``r0`` and ``r1`` a beat, registered
   * - ``pingpong_buffer``
     - two banks of three ``cwe_sram_128x64``; word ``b`` of a bank holds beat ``b``
   * - ``pass_one``
     - per lane ``r0^2``, ``r1^2`` and ``r0 r1`` in two-stage multipliers, adder trees, three 32-bit accumulators
   * - ``pass_two``
     - reblend, 4x4 Hadamard in 8x4 tiles, absolute sum, cost accumulator
   * - ``slice_ctrl``
     - bank states, pass sequencing, group-of-16 pairing
   * - ``slice_link``
     - registered sum, weight and cost interfaces to the top

A 192-bit word holds the eight lanes of one beat, lane ``k`` with ``r0`` at
bits ``22k + 10 : 22k`` and ``r1`` at ``22k + 21 : 22k + 11``. Bits 191:176
are written as zero. SRAM 0 of a bank holds bits 63:0, SRAM 1 bits 127:64
and SRAM 2 bits 191:128.

Pass one reads words 0 to 127 in order. Pass two reads them in 8x4 tiles,
four consecutive rows of one 8-sample column segment (words ``16t + 4k +
c`` for row group ``t``, ``k`` = 0 to 3, segment ``c``), which gives two
4x4 blocks every four cycles. The horizontal transform of each half row is
taken as the word arrives, and 32 signed accumulators build the vertical
transform over the four rows.

Cycle budget
~~~~~~~~~~~~

With ``LANES`` = 8 a pass reads 128 words, so a pair costs 256 read cycles
and at most 36 more, 292 in all, when the next pair has loaded while this
one was processed.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pass one reads
     - 128
   * - SRAM read, product, adder tree and last accumulate after the last read
     - 7
   * - weight round trip, from the last accumulate to the index at the slice (see below)
     - 18
   * - index to the first read of pass two
     - 2
   * - pass two reads
     - 128
   * - margin
     - 9
   * - total
     - 292

The pass two tail (transform, absolute sum, cost register) overlaps the
next pair's pass one, so it is not in the budget.

.. list-table:: weight round trip
   :header-rows: 1

   * - step
     - cycles
   * - final accumulate and slice output register
     - 2
   * - top link register and arbitration, with pooling
     - 2
   * - evaluator: A and B, eight products, lambda times rate, sums, minimum
     - 5
   * - top output register and slice input register
     - 2
   * - total without contention
     - 11
   * - wait behind seven requests of the same cycle
     - 7
   * - worst case
     - 18

``LANES`` is a parameter of ``cwe_pkg``. The RTL is built for 8 lanes
only. Cells grow with lanes, so if eight lanes give no more than the planned
225,000 cells as placed, eight is also the value nearest to it, and the
read gearbox that fewer lanes would need is not built. The first synthesis
decides this (the record First synthesis and the lane count).

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``cwe_evaluator``
     - takes one sum request a cycle, lowest slice first, pools groups by ``id`` (eight entries), evaluates all eight indices in parallel, returns index and weight to every slice of the group
   * - ``cwe_result_merge``
     - takes one cost a cycle, lowest slice first, pools groups, drives the result port
   * - ``cwe_axi_regs``
     - AXI4-Lite slave, shadow and active register sets, commit handshake, status
   * - ``cwe_recon_pipe``
     - the 512-bit pass-through bus, exactly two register stages
   * - ``cwe_test_clocks``
     - scan-enable register, shift and capture sequencing, the four group clock gates, the AXI-domain clock mux and gate, the port holds
   * - ``cwe_reset_pipe``
     - two stages for each reset, one copy for each slice and one for the top's own logic

Every slice has at most one request waiting for its index, so eight pool
entries always suffice and the evaluator never refuses a request.

The commit is a four-phase handshake between the two synchronous clocks.
The AXI side raises ``commit_pending``. The core side then stops granting
requests, waits until the five evaluator stages are empty, copies the
shadow set in one cycle and raises ``commit_done``. The AXI side then drops
``commit_pending``, and the core side drops ``commit_done`` and grants
again. An evaluation in flight therefore never sees two sets. Each stage
also carries the weight of its candidate with it, so the weight that
leaves is the one evaluated. After the core reset the core side treats a
request as stale until it has seen ``commit_pending`` low once, and
answers a stale request with ``commit_done`` but no copy. The AXI side
may come out of power-up or scan with an arbitrary request and shadow set
and be reset only later, and a copy then would leave arbitrary values in
the active set, which ``axi_rst_n`` does not clear.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
   * - ``clk``
     - port
     - 1.0 ns
     - 1.0 ns, runs the sequencer only
   * - ``axi_clk``
     - port, rising edges aligned with ``clk``
     - 2.0 ns
     - not used
   * - ``shift_clk0`` to ``shift_clk3``
     - group clock gates on ``clk``
     - off
     - 4.0 ns, high for 0.5 ns, rising at 0, 1, 2 and 3 ns

Group g is the column of slices 2g and 2g+1. The top's own flops, in both
domains, join group 0. The sequencer in ``cwe_test_clocks`` runs on the raw
``clk`` and is not scanned. It registers ``scan_en`` and then:

- In functional mode all four group gates and the AXI-domain gate are open.
- When the registered ``scan_en`` rises, the internal scan enable rises at
  the next edge, and all gates shut at that same edge. Four edges later the
  gates of group 0, 1, 2 and 3 open in turn, one a cycle. The entry waits
  for an edge at which every gate pulses, so a request that comes inside
  the dead time after shift still leaves the capture edge.
- When the registered ``scan_en`` falls, the sequencer waits for the cycle
  in which group 3 pulses. At that edge the internal scan enable falls and
  all gates shut, and four edges later they all open.
- The AXI-domain clock is ``axi_clk`` or group clock 0 through a mux, then
  a clock gate that is shut whenever the group gates are shut for a mode
  change. The mux select changes two edges into that dead time. Group
  clock 0 is low then, but ``axi_clk`` may be high, so the mux output can
  glitch. The gate after it holds its enable low for the whole dead time,
  and its latch passes no part of such a glitch, so the mux and the gate
  together make the glitch-free switch. The sequencer needs no knowledge of
  the phase of ``axi_clk``, which is therefore not used in shift.

The SRAM clocks come from the clock gates in the SRAM wrappers, which hang
on a buffer of their own for each SRAM column, fed from the root of the
slice's clock tree. They arrive ahead of the mean of the slice's register
clocks: about 50 ps at the fast corner, where hold binds, and 80 to 90 ps at
the slow corner. This covers the SRAMs' 50 ps input hold without a hold
buffer on any input. A late SRAM clock would add to that hold requirement
instead of covering it. The SRAM inputs have over 0.4 ns of setup to spare,
so the early clock costs no setup, and read data leaves the SRAMs earlier.

The tree of the AXI domain starts at the mux. In functional mode it is
aligned with the core tree by delay buffers on the mux's ``axi_clk``
inputs, so shift does not see them. In shift the group clock 0 tap, the mux
and the AXI gate still put the AXI-domain flops well after the core
registers, 166.9 ps at SS and 121.4 ps at FF after the tree in run T22.
The constraints give that clock a name of its own (``shift_clk_axi``), the
AXI ports count from it, and each top chain that holds both domains takes
its AXI-domain flops first.

The internal scan enable therefore has four ``clk`` cycles to settle at
every scan-enable pin and test enable before the next group clock edge.
That is a four-cycle multicycle path inside one clock, and an assertion in
``cwe_test_clocks`` checks that no group clock and no AXI-domain clock edge
falls in the dead time.

The top's ports are held by registers of the sequencer, which are not
scanned. Each prediction port and the result port has a copy on the raw
``clk``, open in a cycle only when the sequencer's copy of ``rst_n`` is
high, the registered ``scan_en`` is low and every group pulses in
functional mode at the next edge. Whatever such a port shows is therefore
taken at that edge, and a reset or scan request closes it also while the
group clocks are stopped. The copies gate both sides of each handshake.
The AXI4-Lite port is held by one register on the AXI-domain clock, so
that its outputs keep their whole 1.1 ns budget, which a ``clk`` register
could not give them (the record AXI ports held from the wrong clock). Its
clock runs until the edge after ``scan_en`` is first sampled high, so the
register samples ``scan_en`` at its port and sets at that edge or before.
It follows ``axi_rst_n`` through two stages of its own, and once set it
stays set while the reset or its first stage is low, because those stages
are stale after the clock has been stopped.

A chain stays in one group or passes from group g+1 into group g, never the
other way. The downstream flop is then clocked 1 ns before the upstream one,
the designed skew adds to hold margin, and the timer's default relation is
the intended one.

Clock latency
~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers, so
the slices' registers must meet the top's. The top's tree reaches its own
registers at about 500 ps at SS once routed (501 ps in sign-off's reading of
run T20). Behind its clock pin a slice takes 221.5 ps at SS to its
registers' mean, as the flow reads it from the slice's final report. The
tree builder balances a slice's pin against its view's insertion delay,
whose low end is the SRAMs' early clock. In run T20 that left slice 3's
registers about 96 ps ahead of the top's mean at SS in sign-off's reading
(about 50 ps on the flow's midway arrivals of run T18). After the tree the
flow therefore delays each slice's pin with buffers until the pin's arrival
plus the slice's own latency lies within 8 ps of the top's mean plus 18 ps,
at SS on the placement estimate.
The 18 ps are what the top's tree gained on the slices' pins from that
estimate to the routed layout in run T18.

On the routed clock nets of run T25, which run T26 keeps, the slices'
registers lie between -10 and +12 ps of the top's mean at SS and within
12 ps at FF (the record Top closure, third round, section Clock structure).
On release 1.0's layouts, which are run T26's, sign-off put the mean of
the top's ``clk`` registers at 509.7 ps (SS), 373.6 ps (TT) and 298.6 ps
(FF) from the port, and a slice's registers at 220.0, 165.3 and 134.1 ps
from its clock pin (run V1, the record Release 1.0). On release 1.1's,
which are runs S6 and T34, it puts them at 470.1, 344.8 and 275.1 ps, and
at 233.9, 173.9 and 139.8 ps (run V4, the record Release 1.1). On the
current layouts, runs S6 and T37, the top's come at 575.2, 418.3 and
330.6 ps and a slice's as on release 1.1 (runs W3 and W4, the record Ports
in reset and in shift).

A slice clocked late takes that time from the links out of the slice and
gives it to the prediction inputs and the links into it, and it asks the
same of hold the other way. The hold repair pads the inputs that the
alignment takes below the margin. On the current layout, setup and hold
on the links meet in sign-off (run W4).

Interface budgets
~~~~~~~~~~~~~~~~~

Each interface that crosses the slice edge splits its 1 ns cycle between
the outside of the chip, the top and the slice, after the 30 ps of setup
uncertainty. Every time counts from the mean clock arrival at the
registers, so a slice clock pin that the top's tree delivers early or late
moves time between the top's share and the slice's. The slice's constraints
give each port the time outside the slice, which is the sum of the first
two columns.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the top
     - across the top
     - inside the slice
     - slice port budget
   * - prediction in (``pred_valid``, ``pred_data``)
     - 400 ps
     - 200 ps, port buffer and up to about 278 um to the south row's pins
     - 370 ps, to the ingress registers and clock gate
     - 600 ps
   * - prediction out (``pred_ready``)
     - 400 ps
     - 200 ps
     - 370 ps, from a register
     - 600 ps
   * - link in (``wt_*``, ``cost_ready``)
     - none
     - 500 ps, from an evaluator or result-merge register
     - 470 ps
     - 500 ps
   * - link out (``sum_*``, ``cost_valid``, ``cost_data``, ``busy``)
     - none
     - 500 ps, into a link register
     - 470 ps, from a register
     - 500 ps
   * - reset and scan enable (``rst_n``, ``scan_en``)
     - none
     - 500 ps, from the reset pipe and the internal scan enable
     - 470 ps
     - 500 ps
   * - chains (``scan_in``, ``scan_out``)
     - 500 ps for a slice chain, which runs straight to the top's ports
     - none for a slice chain; 500 ps to or from a top flop otherwise
     - 470 ps
     - 500 ps

The link outputs run up to about 160 um across the top before their first
load, 25.7 fF at SS in run T20. The slice's constraints give them a load of
30 fF, so that the slice's own drivers meet the slew limit into that wire,
and the top cuts any net over 100 um with a repeater.

The prediction inputs are the tight case. For a south-row slice the wire
runs from the north edge over the north slice and the spine to the far edge
of its own slice, 229 um down and up to 49 um across, since the two ports
of a column each take half of it over pins that span the whole column
(about 278 um at worst), and it can only be repeated in the spine and the
edge strips. By the design review's estimate (finding C1), a port buffer and
one repeater of BUFx8 or larger size keep it within about 165 ps at SS, and
with BUFx4 it takes about 195 ps. The slice's 370 ps go to the ingress
logic, so the top has 200 ps for that wire, and the flow must not spend it
on hold delay cells. In run T10 the south row's prediction inputs missed
setup (the record Top sign-off), and on ``pred7_valid`` two hold delay
cells that setup repair had used as buffers took 97 ps of the path's 227 ps
(as noted with commit 88aa8d2). In shift the slice captures no prediction
input: the scan enable makes every slice register take its scan input, and
the test enable holds every slice clock gate open, so neither the registers
nor the gates' enables use these inputs in that mode, and the paths carry
no timing there.

Floorplan
---------

The first cut follows the data flow. The first top floorplan below gives
the sizes as built.

.. list-table::
   :header-rows: 1

   * - item
     - first cut
   * - die
     - about 424 x 232 um, 1.8 : 1
   * - slice
     - about 98 x 98 um, 54% starting utilization with six SRAMs and 2 um halos
   * - rows
     - north row slices 0, 2, 4, 6 in R0; south row slices 1, 3, 5, 7 mirrored about x
   * - columns
     - column c holds slices 2c and 2c+1, with channels of at most 12 um between columns
   * - spine
     - about 27 um between the rows: evaluator at the centre, recon stages where the placer puts them (see below), result, AXI and test logic near the south channels

Inside a slice the data flows from its outer edge to its inner edge:
prediction pins on the outer edge, ingress and residual former, the six
SRAMs in two columns of three (R0 and MY) with their pin edges facing a
central datapath column, pass one and pass two, and the link, reset, clock
and scan pins on the inner edge that faces the spine. The south row's
prediction inputs cross the north slice, the spine and their own slice on
M6 and M7 to reach its outer edge, with repeaters in the spine.

The first top floorplan (commit 8cab527, analysed in run I1) has a die of
425.5 x 234.4 um (1.82 : 1), channels of 8.3 um without rows, and a spine
of 27.3 um. With 98 um slices, the columns start at x = 4.3, 110.6, 216.9
and 323.1 um. Thin strips of rows along the north and south edges keep the
port buffers near their pins.

The north edge carries the eight prediction ports west to east in slice
order, each port as one group of 262 pins over half of its column: port 2c
over the west half of column c and port 2c + 1 over the east half. A port
keeps the order of the pins that it reaches, so its wires fan in without
crossing.
The slice's own prediction pins stand at fixed places on its outer edge,
so that its abstract, and with it the top's port runs, stays put from one
slice layout to the next. ``pred_data`` runs in bit order from west to
east on every fourth M5 track, with ``pred_valid`` and ``pred_ready``
between bits 129 and 130, from 23.95 to 74.06 um of the slice's 98 um
(run S6). Mapped onto half a column, the ports then end inside their
slice's edges.

The recon bus has two register stages and three legs: from the west edge to
the first stage, between the stages, and from the second stage to the east
edge. A leg has the cycle less the 30 ps of uncertainty, the 450 ps budget
where it meets a port, and the register times that fall in it (20 ps of
setup, 45 ps from clock to output), which gives 500 ps, 905 ps and 475 ps.
The kit's SDFHx1 in LVT is slower at SS (26 ps and 63 ps), which gives
494 ps, 881 ps and 457 ps.
The timing-driven placer places the stages. Two sets of regions were
tried and dropped. Regions in the proportion of the three budgets, at
x = 113 and 318 um (run T12), gave three times the routing overflow of
run T9, and ``recon_out`` missed setup by 247 ps at global route. An
unrepeated wire of that length takes 130 to 260 ps, so the wire alone does
not explain the miss; the detours of the congested routes are the likely
cause, and the run was not analysed further.
Regions of 40 um at the two ends of the spine (run T13) missed setup by
464 ps after the clock tree, against 92 ps for the same flow without
regions (run T14). With the stages where the placer put them,
``recon_out`` still missed its 450 ps budget in run T10 (the record Top
sign-off), and sign-off reads it met on release 1.0's layout (run T27)
and on release 1.1's, by +34.4 ps at SS (run V4), and it meets it on the
current layout (run W4).

.. figure:: cwe_slice_routed.png
   :width: 400

   The routed slice of run S6, 98 x 98 um: six SRAMs in two mirrored columns with their
   pins facing the datapath between them, prediction pins on the north edge
   and the link, clock, reset and scan pins on the south edge
   (``make picture-slice``).

.. figure:: cwe_top_routed.png
   :width: 700

   The routed top of run T37, wires on M1 to M5 only (grey M1, blue M2, green M3,
   orange M4, pink M5); M6 and above, the vias and the supply grid are
   hidden, so the slices show as named outlines (``make picture-top-routed``).

Layers: slices use M1 to M5 and end their grid in M5 straps. The top routes
signals to M7, runs M6 and M7 straps onto the slices' M5, and uses M8 and M9
for a near-solid power mesh. Bumps sit on one 50 um grid over the whole
outline, VDD and VSS in a checkerboard.

Power and drop
--------------

Static drop must stay at or under 3% a rail at 1.25 times each workload,
which is 2.4% at the workload. The top's share is 1.9% and the slice's
0.5%. The functional workload has every slice busy back to back and half of
the ``recon`` bits toggling every cycle. The shift workload has every chain
shifting random fill. Sign-off counts each SRAM at 1.1 pJ an access (1.1 mW
at one access a cycle) and 0.05 mW when idle; those figures are estimates,
since the SRAM has a typical timing and power view only.
