Top through routing
===================

Run T1 took the placed top through clock tree, routing and GDS at commit
f8be6a5 (``make cts-top route-top gds-top timing-top``, four threads). The
router left no violation and signals stay in M2 to M7, but timing is missed
in both modes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold at FF / SS (ps)
     - cells
     - hold buffers
     - register skew SS
   * - placed (run P2)
     - +24.7 / 0
     - -0.4 / not run
     - 50,256
     - 0
     - ideal
   * - after the tree, before repair
     - -73.0 / -723
     - -72.8 / -92.7
     - 50,011
     - 0
     - 37 ps
   * - after the tree's repair
     - +9.4 / 0
     - +10.0 / +11.7
     - 56,903
     - 7,656 (591 um2)
     - 38 ps
   * - global route, after repair
     - -85.0 / -3,993
     - -99.8 / -91.6
     - 60,119
     - 10,460 (848 um2)
     - 169 ps
   * - final, func
     - -44.9 / -280
     - -70.1 / -54.0
     - 60,119
     - 10,460 (848 um2)
     - 146 ps
   * - final, shift
     - -104 / -2,908
     - -148 / -191
     - 60,119
     -
     -

The tree was good: the slices' registers, counted with the insertion delay
of their views, land within -35 to +4 ps of the top's registers at SS, and
the AXI-domain tree is aligned to the core tree within 10 ps by delay
buffers ahead of its gate. Skew grew at global route. The flow's own
repair there ran over seven minutes without finishing and was replaced by a
repair of our own, whose hold repair then had to fit about 2,800 cells into
packed rows and moved registers up to 25 um from their leaf buffers. The
latest registers are in ``u_axi_regs`` and ``u_reset_pipe``.

The next run should repair hold only after detailed routing, or without
cell moves, and give the tree's hold repair more margin, so that the
registers stay by their leaf buffers. SLVT reached 30.5% of cells against
the limit of 32%.

In shift the AXI-domain registers are clocked through the mux, the AXI gate
and their own tree, up to 0.35 ns after the core registers, and the scan
inputs of groups 1 to 3 count from the slices' clock pins rather than
their registers. The shift constraints need those references before shift
hold can be judged fairly.
