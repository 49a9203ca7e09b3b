AXI ports held from the wrong clock
===================================

Run S1 (commit 6516ca2) synthesized the top with the AXI ports' readies and
valids held low in shift by a register of the core clock::

    Endpoint s_axi_wready, slack -274.6455
    Startpoint u_test_clocks.scan_enable[9]$_DFF_P_/CLK, rising edge of clk
       64.8  u_test_clocks.scan_enable[9]/CLK -> QN (DFFHQNx2)
       27.9  _34657_/A -> Y (INVx1)
       19.5  _35253_/A -> Y (NOR2x2) s_axi_awready
       32.4  _56688_/A -> Y (BUFx2) s_axi_wready
     -130.0  required

A core-clock register can launch on the odd edge, 1 ns before the next
``axi_clk`` edge, and the port's budget is 1.1 ns, so no layout could meet
it. The five AXI outputs made up the worst paths.

The fix (commit 54e5d20) holds the ports from a register on the AXI-domain
clock in ``cwe_test_clocks``, which is not scanned, so each port has its whole
2 ns cycle less the budget. The testbench's twelve runs pass on it. After the
fix the top's worst estimated slack is -64.6 ps in the evaluator (run S3).

.. list-table::
   :header-rows: 1

   * - run
     - worst slack (ps)
     - worst endpoint
   * - S1
     - -274.6
     - ``s_axi_wready``
   * - S3
     - -64.6
     - ``u_evaluator.cost_3[127]``
