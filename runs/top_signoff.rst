Top sign-off
============

Run T10 is the whole sign-off run of the routed top of run T9, at commit
a1c833f (``signoff run signoff/cwe_top.toml -j 8 --record``, started at 09:58 UTC).
It reads the slices by their views and counts each at the 12.25 mW of the
slice's own run R3. The lines below are the checks that had reported when
the work was landed, 100 minutes into the run; clocks, sdc, constrained,
exceptions, levels, goals and record had not reported then, so the run has
no verdict on record and those checks stand unjudged for this layout.

::

    PASS  lock, placement, size, design, structure, bench, coverage, grid,
          crossings, macros, parasitics, corners, lvs, power, routing, ir,
          gatesim, mutants, drc
    OPEN  electrical, slack
    FAIL  equiv, rtl
    N/A   rebuilt, frozen, antenna

Equivalence with the synthesized netlist and with the RTL both passed their
comparisons (every register's next state equal, with the scan enable and the
scan flops' enables held low), but failed in this run because their rows,
which run T2's misses had put in ``signoff/pending``, were still listed when
the run began. ``signoff run signoff/cwe_top.toml --only equiv,rtl`` with the
rows removed then passed both (equiv in 81 s, rtl in 551 s). The gate-level
runs passed all 24 runs on the final netlist.

The drop on the functional workload over its busy window was 1.14% on VDD
and 1.18% on VSS, against the top's 1.9%. On the shift workload
(run T11, ``signoff run signoff/cwe_top-shift.toml --only power,ir``) power was 128.2
mW, the slices counted at their functional figure, and the drop 1.18%;
sign-off takes the top's shift workload, whose clock runs at 1 ns in both
modes, but refuses the slice's (see the slice's pending rows).

Timing misses, each in ``signoff/pending``:

- func setup -75.4 ps at SS, 110 endpoints, all on port paths: the south
  row's prediction inputs at their 400 ps budget, which run from the north
  edge across the north slice and the spine to the slice's far edge with no
  room for a buffer over the slices, and ``recon_out`` on the east edge at
  450 ps.
- shift setup -78.7 ps at SS, 157 endpoints: the prediction inputs of slices
  2 and 3 count from group clock 0's registers with the 500 ps that sign-off
  gives a port in shift, and group clock 1 captures them 1 ns later.
- shift hold -13.8 ps at FF on one path, ``u_axi_regs.busy[6]`` to
  ``s_axi_rdata[14]``, a core register into an AXI-domain register, whose
  clock comes about 100 ps later than the core's in shift. The flow repairs
  hold in functional mode only.
- slew over 0.32 ns on 106 pins at SS (25 at FF), worst the enable of group
  clock gate 3 at 0.509 ns, and long nets into ``recon_pipe`` and the
  evaluator's link registers. The router's repair of routed timing undid its
  rounds for these limits as gaining too little.

Run T6, the same run on run T5's layout, was stopped after 52 minutes, once
its gate-level runs had failed on register reads and results. Its equivalence
check named six registers of the register port whose next states differed,
which led to the fault in the chain reorder that :doc:`top_closure`
describes.

First run
---------

Run T2 is the first whole sign-off run of the top, at commit 5966439 on the
layout of run T1 (``signoff run signoff/cwe_top.toml -j 8``). It was stopped
after 64 minutes to land the work, so drc, clocks, sdc, constrained,
exceptions, levels, goals and record did not report; the checks below had
reported by then.

::

    PASS  placement, size, design, bench, coverage, grid, macros, lvs,
          crossings, power, routing, ir, gatesim, parasitics, corners,
          mutants
    FAIL  structure    res_data[63:52] constant, s_axi_araddr[1:0] and
                       s_axi_awaddr[1:0] unread
    FAIL  equiv        7737 of 7767 registers' next states differ
    FAIL  rtl          7672 of 7702 registers' next states differ;
                       u_slice*/rst_n differ
    FAIL  electrical   42 pins over the slew limit at SS; worst
                       u_evaluator.g_stage_gate[1].u_gate.u_icg/ENA 0.649 ns
                       (at most 0.32)
    FAIL  slack        setup func SS -25.4 ps (15 endpoints); hold func FF
                       -68.5 ps (855 endpoints); setup shift SS -52.4 ps;
                       hold shift SS -141 ps (1,315 endpoints)

The top's drop passed its 1.9% limit with the committed bumps: 1.06% on
VDD and 1.29% on VSS over the workload's busy window. Each slice counted
with the 11.28 mW of its own whole-run figure (run R1) rather than the 12.2
mW of its busy window (run R2), so the drop is somewhat low; the slice's
own run must be repeated with the busy window before the top's. The
gate-level runs of the routed top all passed.

Causes and the fixes that followed:

- structure: the reserved result bits and the byte offset of the
  word-aligned register port follow the interface. They are listed under
  ``[[allow]]`` since this run, not rerun.
- equiv and rtl: 7,737 is the number of the top's scan flops. Their enables
  hang on the internal scan enable, a register, so holding the ``scan_en``
  port left them free in functional mode. The configuration now holds the
  scan flops' SE pins too, not rerun. The slices' ``rst_n`` pins come from
  the reset pipe's scan flops and are expected to follow.
- electrical: the evaluator's stage clock gates have their enable and test
  enable on long nets that no repair buffered after routing.
- slack, func: the skew of run T1 (hold) and the evaluator's lambda-times-rate
  stage (setup).
- slack, shift: the sequencer's ``shift_mode`` reaches ``axi_ports_quiet``,
  which runs on the late AXI-domain clock in shift, with no case analysis
  holding it; the prediction inputs of slice 5 and ``recon_out`` miss setup
  at the 500 ps shift budget.
