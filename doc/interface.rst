Antalya-CWE interface
=====================

This page gives everything that can be seen at the ports of ``cwe_top`` and
of the hardened slice ``cwe_slice``: signals, field positions, registers,
resets, the scan interface, and the outcome wherever two requests can meet
on one resource. The arithmetic that produces the results is in the
:doc:`Antalya-CWE specification <plan>`, section Function.

All field positions below are also constants in ``rtl/cwe_pkg.sv``.

Ports of the top
----------------

Every port is synchronous to ``clk`` except the AXI4-Lite port, which is
synchronous to ``axi_clk``. ``axi_clk`` is ``clk`` divided by two from the
same source, with its rising edges on every other rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 500 MHz
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - register reset, synchronous, active low
   * - ``pred<N>_valid``
     - in
     - 1
     - ``clk``
     - beat valid on prediction port N (N = 0 to 7)
   * - ``pred<N>_ready``
     - out
     - 1
     - ``clk``
     - beat accepted when valid and ready are both high
   * - ``pred<N>_data``
     - in
     - 260
     - ``clk``
     - one beat, see below
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result taken when valid and ready are both high
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - one result, see below
   * - ``recon_in``
     - in
     - 512
     - ``clk``
     - pass-through bus, west edge
   * - ``recon_out``
     - out
     - 512
     - ``clk``
     - ``recon_in`` delayed by exactly two ``clk`` cycles, east edge
   * - ``s_axi_*``
     - both
     -
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, see Registers
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan enable, see Scan
   * - ``scan_in``
     - in
     - 160
     - shift clocks
     - chain inputs
   * - ``scan_out``
     - out
     - 160
     - shift clocks
     - chain outputs

Port budgets are the part of the period used outside the block, counted
from the mean clock arrival at the block's registers: ``pred<N>_*`` 400 ps,
``res_*`` 500 ps, ``recon_in`` and ``recon_out`` 450 ps, all on ``clk``,
and ``s_axi_*`` 1.1 ns on ``axi_clk``, each for input and output. The
400 ps assumes the interpolators are placed against the north edge.
``rst_n``, ``axi_rst_n`` and ``scan_en`` are registered at once and are
given 500 ps outside. ``clk`` and ``axi_clk`` are timed as one synchronous
pair, so the chip must deliver them from one source with matched insertion
delay. The block is timed with ``clk`` and ``axi_clk`` in phase at their
pins, so any mismatch between the two must fit within the 30 ps setup and
8 ps hold uncertainty.

The AXI4-Lite port has ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. The
protection signals are not implemented, since every access is treated
alike.

Prediction beat
---------------

A 32x32 candidate pair is 128 beats on one prediction port. Beat ``b``
(0 to 127) holds row ``b / 4`` and columns ``8 * (b % 4)`` to
``8 * (b % 4) + 7``, so beats come in raster order. Sample ``k`` of a
beat (0 to 7, left to right) sits at bits ``10k + 9 : 10k`` of its field.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 79:0
     - ``src``
     - eight source samples, unsigned 10 bits
   * - 159:80
     - ``pred0``
     - eight samples of prediction 0
   * - 239:160
     - ``pred1``
     - eight samples of prediction 1
   * - 242:240
     - ``quads``
     - log2 of the group size: 0 is a single 32x32 pair, 1 to 4 are groups of 2, 4, 8 and 16 quadrants; 5 to 7 are taken as 0
   * - 246:243
     - ``ctx``
     - rate context, 0 to 15
   * - 259:247
     - ``id``
     - block identifier, shared by every quadrant of a group

Only the tag (bits 259:240) of beat 0 of a pair is used. The tags of the
other 127 beats are ignored. The slice counts beats itself, so a pair has
no start or end marker, and the encoder must send every pair whole.

Result
------

One result leaves for each single pair and one for each group, when the
last cost of the group arrives.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 27:0
     - ``cost``
     - sum of the 4x4 Hadamard costs of every quadrant of the group
   * - 32:28
     - ``weight``
     - weight of the chosen index, 0 to 16 sixteenths of prediction 0
   * - 35:33
     - ``index``
     - chosen weight index, 0 to 7
   * - 48:36
     - ``id``
     - the ``id`` of the pair or group
   * - 51:49
     - ``quads``
     - the group size as taken: 0 to 4, and 0 for a tag whose ``quads`` is 5 to 7
   * - 63:52
     -
     - reserved, zero

Registers
---------

The AXI4-Lite slave decodes the 12-bit byte address as aligned 32-bit
words. The byte strobes are honoured on every writable register. Every
response is OKAY except where this table gives SLVERR.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x43574531
     - block identifier
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - writing 1 to bit 0 starts a commit; reads return 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0: a commit is pending. Bits 15:8: slice N holds at least one pair (bit 8 + N)
   * - 0x010
     - ``LAMBDA``
     - RW
     - 0
     - bits 23:0: lambda, unsigned, in 1/256 of a squared sample error per rate unit
   * - 0x014
     - ``INDEX_ENABLE``
     - RW
     - 0xFF
     - bit i enables weight index i. Bit 0 always reads 1, since index 0 is always evaluated. Bits 31:8 read as 0
   * - 0x018
     - ``WEIGHTS_LO``
     - RW
     - 0x08060402
     - byte i holds the weight of index i (0 to 3), 0 to 16
   * - 0x01C
     - ``WEIGHTS_HI``
     - RW
     - 0x100E0C0A
     - byte i holds the weight of index 4 + i, 0 to 16
   * - 0x100 + 8c
     - ``RATES_LO[c]``
     - RW
     - 0
     - byte i holds the rate of index i in context c (c = 0 to 15), unsigned
   * - 0x104 + 8c
     - ``RATES_HI[c]``
     - RW
     - 0
     - byte i holds the rate of index 4 + i in context c
   * - 0x800 + offset
     - active set
     - RO
     - as above
     - the active copy of the register at ``offset`` (0x010 to 0x01C or
       0x100 to 0x17C)

The registers from 0x010 to 0x17C are the shadow set. Software writes them
in any order and then writes ``CONTROL``. The commit waits until the
evaluator holds no request, then copies the whole shadow set into the
active set in one ``clk`` cycle, and only then lets the evaluator take the
next request. Every evaluation therefore uses one active set from its
first stage to its last, and the weight that a result reports is the one
whose distortion was evaluated.

Other behaviour of the port:

- A read of an address that is not in the table returns 0 with SLVERR. A
  write to such an address, to ``ID``, ``STATUS`` or the active set has no
  effect and returns SLVERR.
- A write to ``WEIGHTS_LO`` or ``WEIGHTS_HI`` in which any written byte is
  above 16 is refused whole with SLVERR, and the register keeps its value.
  Weights outside 0 to 16 cannot be reblended from the stored residuals
  (specification, section Function).
- Bits 7:5 of each weight byte and bits 31:24 of ``LAMBDA`` read as 0.
- The slave takes one write and one read at a time. A write needs both
  ``awvalid`` and ``wvalid``. ``awready`` and ``wready`` rise together one
  cycle after both are seen high and stay high for one cycle, and
  ``arready`` behaves the same way. The next write is taken only after its
  response has been accepted.
- While a commit is pending, no write is taken (``awready`` and ``wready``
  stay low) and reads go on. A commit takes at most 12 ``clk`` cycles,
  counted from the cycle in which the ``CONTROL`` write is taken until the
  next write can be taken, plus the time for any request already in the
  evaluator.
- A read and a write to the same address taken in the same cycle: the read
  returns the value before the write. A read taken in a later cycle than a
  write to the same register returns the written value.
- ``STATUS`` bit 0 reads 1 from the cycle after the ``CONTROL`` write is
  taken until the copy has been made.

Slice link
----------

The slice ports that face the spine are registered on both sides. The top
gives each slice its own copy of each reset and of the internal scan
enable.

.. list-table::
   :header-rows: 1

   * - slice port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - the slice's group clock and its registered copy of the core reset
   * - ``pred_valid``, ``pred_ready``, ``pred_data``
     - in, out, in
     - 1, 1, 260
     - the slice's prediction port, as at the top
   * - ``sum_valid``
     - out
     - 1
     - one-cycle pulse: the sums of one pass one
   * - ``sum_data``
     - out
     - 117
     - see below
   * - ``wt_valid``
     - in
     - 1
     - one-cycle pulse: the chosen index for the slice's waiting sums
   * - ``wt_index``, ``wt_weight``
     - in
     - 3, 5
     - the chosen index and its weight
   * - ``cost_valid``, ``cost_ready``
     - out, in
     - 1
     - the Hadamard cost of one pass two
   * - ``cost_data``
     - out
     - 49
     - see below
   * - ``busy``
     - out
     - 1
     - the slice holds at least one pair (for ``STATUS``)
   * - ``scan_en``
     - in
     - 1
     - the internal scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - the slice's chains

A slice has at most one request waiting for its index, so ``sum_valid``
needs no ready and ``wt_valid`` carries no tag. A ``wt_valid`` that arrives
while the slice has no sums waiting is ignored.

The time outside the slice, counted from the mean clock arrival at the
slice's registers, is 600 ps for the prediction port (``pred_valid``,
``pred_data``, ``pred_ready``) and 500 ps for every other port, for input
and output and in both modes, with a minimum of 0. The specification derives
these figures (section Interface budgets). The slice's side of an output is
one register. On the input side ``pred_valid`` also reaches the ingress
clock gate's enable, and ``rst_n`` and ``scan_en`` reach many registers, so
those inputs are timed to every register and gate that they reach.

Other rules of the slice:

- With no bank free, the slice still takes up to two beats of the next pair
  into its skid buffer, then holds ``pred_ready`` low. ``pred_ready`` is
  low only within the first three beats of a pair: for one cycle as the
  load bank turns, and while no bank is free.
- Pass two starts only when the slice's cost register is empty or being
  taken. While ``cost_ready`` stays low, the slice keeps its weight and both
  banks, and stops after its next pass one.
- ``busy`` is registered. It rises at the edge that takes a pair's first
  beat and falls at the edge where the pair's cost is taken.

.. list-table:: ``sum_data``
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:0
     - ``s00``
     - sum of r0 squared, unsigned
   * - 63:32
     - ``s11``
     - sum of r1 squared, unsigned
   * - 95:64
     - ``s01``
     - sum of r0 times r1, signed
   * - 96
     - ``two``
     - the sums cover two quadrants (a group of 16)
   * - 99:97
     - ``quads``
     - group size as taken (0 to 4)
   * - 103:100
     - ``ctx``
     - rate context
   * - 116:104
     - ``id``
     - block identifier

.. list-table:: ``cost_data``
   :header-rows: 1

   * - bits
     - field
     - description
   * - 23:0
     - ``cost``
     - Hadamard cost of one or two quadrants
   * - 24
     - ``two``
     - the cost covers two quadrants
   * - 27:25
     - ``quads``
     - group size
   * - 40:28
     - ``id``
     - block identifier
   * - 43:41
     - ``index``
     - the index that was used
   * - 48:44
     - ``weight``
     - the weight that was used

Groups and ordering
-------------------

A group of 2, 4 or 8 quadrants puts each quadrant on a different slice. A
group of 16 puts two consecutive quadrants on every slice: a slice that
takes a quadrant with ``quads`` = 4 takes the next pair on its port as the
second quadrant of the same group, whatever that pair's tag says. It runs
pass one over both banks into one set of sums and pass two over both. The
sums and cost of the two quadrants carry the ``id``, ``ctx`` and ``quads``
of the first. Pass one starts as soon as the first quadrant has loaded and
waits at the bank boundary for the second, so back-to-back groups of 16
take at most 584 cycles (2 x 292) for each slice's two quadrants, and the
292-cycle figure applies to single pairs. The specification's cycle
budget (section Cycle budget), with 256 reads in each pass and one weight
round trip, puts them at about 540 cycles.

The evaluator pools the sums of a group by ``id``, counting quadrants (two
for a request with ``two`` set), and evaluates once it has 2^``quads`` of
them. It returns the index to every slice of the group in the same cycle.
The result merge pools the costs the same way and sends one result.

The encoder must keep to these rules:

- Every quadrant of a group is issued before any later pair to any slice
  of the group. The order is that in which pairs are issued to the ports.
  Each port then sends its pairs in that order and on its own, so a later
  pair may load on one port before an earlier quadrant has started on
  another.
- The quadrants of one group carry the same ``quads`` and ``ctx``.
- No two open groups or pairs share an ``id``. A pair or group is open
  from its first beat until its result has been taken.

When the first rule is broken the block neither drops nor reorders
anything. A slice that waits for its group's index, with its other bank
full, keeps ``pred_ready`` low, and the group completes as soon as its
missing quadrant arrives on another port. An encoder that sends strictly
in order then waits forever, and only ``rst_n`` clears the block. A
request with ``two`` set counts two quadrants whatever its ``quads``, and a
group completes when its count reaches 2^``quads`` of its last request.
When the second rule is broken the group's result uses the ``ctx`` and ``quads`` of
one of its quadrants, and which one is not specified. When the third rule
is broken, sums and costs with one ``id`` are pooled together.

Where requests meet:

- Sums of two or more slices in one cycle: the evaluator takes one request
  a cycle, lowest slice number first. Every slice has at most one request
  waiting, so none waits more than seven cycles.
- Costs of two or more slices in one cycle: the result merge takes one
  cost a cycle, lowest slice number first. The order of results of
  different pairs and groups is therefore free, and a user must match
  results by ``id``.
- A pooled group's last quadrant: the evaluation starts in the cycle after
  the last sums are taken. The index reaches all slices of the group in one
  cycle.
- A commit and a request: a request waits while a commit is pending and the
  evaluator drains, and is evaluated with the new set.
- A read and a write of one register in one cycle: see Registers.

Resets
------

Both resets are synchronous and active low, and are registered in the top
through two stages before they reach any other logic. A reset therefore
takes effect at the ports two cycles of its own clock after it is first
sampled low, and ends two cycles after it is first sampled high. This
holds also in shift and in the sequencer's dead times, because the
prediction and result ports' holds have reset stages of their own on the
raw ``clk``, and the AXI4-Lite port is already held for scan whenever its
clock is stopped. At power-up the AXI4-Lite port may take longer (below).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the slices and every pair in them, the evaluator and its pools, the
       result merge, the active register set (to its reset values), the test
       clock sequencer (back to functional mode), a pending commit
       (cancelled, below)
     - the shadow set, the AXI4-Lite port and any transfer on it,
       ``recon_out``
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - the AXI4-Lite port and any transfer on it, the shadow set (to its
       reset values), a pending commit (cancelled)
     - the active set and every evaluation, the slices, the results

While the logic behind a port is in reset, the port takes no transfer:
``pred<N>_ready``, ``res_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low.
``recon_out`` is a plain delay and keeps running.

The minimum lengths cover the clock sequencer, which may need up to 12
``clk`` cycles to return to functional mode and open the clock gates from
any start state, and the two reset stages. The two resets may come in any
order, one after the other or overlapping. After both have been applied at
their minimum lengths, from any start state, the active set holds its
reset values and no commit is pending.

At power-up the sequencer's state is unknown. ``rst_n`` still reaches the
prediction and result ports two ``clk`` cycles after it is first sampled
low, since their holds run on the raw ``clk``. The AXI4-Lite port's hold
runs on the AXI-domain clock, which the sequencer may keep stopped for up
to 12 ``clk`` cycles, so at power-up ``axi_rst_n`` reaches that port within
16 ``clk`` cycles of its first low sample, whatever ``rst_n`` does.

A pair whose beats are cut by ``rst_n`` is lost, and the encoder sends it
again from beat 0. An AXI4-Lite transfer cut by ``axi_rst_n`` gets no
response. A commit cut by ``axi_rst_n`` either completes with the whole
old shadow set or does not happen, never half.

A commit that is pending when ``rst_n`` ends, including one written while
``rst_n`` is low, is cancelled. The core side answers it without a copy,
so the active set keeps its reset values and the shadow set keeps what was
written, ``STATUS`` bit 0 falls to 0 within 4 ``clk`` cycles of the
reset's end, and the next write is taken as usual. We cancel it because
the AXI side may not have been reset yet and could then hold an arbitrary
request and shadow set. Software that finds the active set at its reset
values after ``rst_n`` writes ``CONTROL`` again.

Scan
----

Scan is full in every slice and in the top. ``scan_en`` is registered in
the top into an internal scan enable, which alone drives every scan-enable
pin and every clock gate's test enable.

- Raising ``scan_en`` moves the block from functional mode to shift. Every
  group clock is stopped for four ``clk`` cycles after the internal scan
  enable changes. Then group clocks 0, 1, 2 and 3 pulse in turn, one each
  ``clk`` cycle, so each group shifts once every four cycles, group g one
  nanosecond after group g-1.
- The dead time is the four ``clk`` edges after the edge at which the
  internal scan enable changes, so the first gated edge is the fifth. A
  change of ``scan_en`` inside a dead time waits for it to end, and every
  entry to shift runs at least one full turn of groups 0 to 3.
- Lowering ``scan_en`` ends shift once group 3 has pulsed, so every group
  has shifted the same number of times, stops every group clock for four
  cycles, and then opens them all for capture. If shift ends at edge e,
  every gate opens at edge e+5, the capture edge, also when ``scan_en`` is
  raised again inside the dead time. The next entry to shift then starts at
  that edge, and group clock 0 next pulses at e+10.
- If ``scan_en`` is first sampled high at edge k, ``pred<N>_ready``,
  ``res_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
  ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from cycle k+2 at the
  latest, also when edge k falls in a dead time, and stay low until the
  dead time that ends shift is over. No transfer is taken in that time. The
  top's own flops, ``recon_out`` and ``res_data`` among them, change in
  shift only at group clock 0 edges.
- The AXI-domain flops are clocked by ``axi_clk`` in functional mode and by
  group clock 0 in shift. Their clock is stopped for the same four cycles,
  and the switch between the two clocks happens inside that time.
- No chain is longer than 300 flops. Each scan flop stores the complement
  of its scan input, so a bit shifted through a chain of n flops is
  inverted n times. The chain file gives n for every chain, and its
  ``cell_inverts`` says that each scan flop stores the complement of its
  scan input; a chain's own ``inverts`` is true when the chain as a whole
  inverts, which is when n is odd.
- ``scan_in[c]`` is sampled at the group clock of the first flop of chain
  c, and ``scan_out[c]`` changes after the group clock of its last flop. The
  hand-off's chain file gives each chain's group, length and order.

Chains 0 to 127 belong to the slices (16 a slice, slice s owning chains
16s to 16s + 15, on its own ``scan_in`` and ``scan_out`` bits) and chains
128 to 159 to the top. In the RTL every ``scan_out`` bit is 0, since the
chains are stitched in layout. After shift the functional state is
whatever was shifted in, so both resets are applied before functional use.
A pair, result or AXI transfer that is in flight when ``scan_en`` rises
is therefore lost, so the encoder sends the pair again and the AXI master
repeats its access after both resets.
``rst_n`` ends shift at once, whatever group pulsed last, followed by the
usual dead time, and the sequencer is back in functional mode with every
gate open within 7 ``clk`` cycles of ``rst_n`` being sampled low.
