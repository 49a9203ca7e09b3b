Top sign-off, first run
=======================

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
