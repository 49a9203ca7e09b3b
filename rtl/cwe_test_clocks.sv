// Scan sequencer, group clock gates, the AXI-domain clock and the port holds
//
// The sequencer runs on the raw clk, is not scanned and has its own copy of
// rst_n. Every change of the internal scan enable shuts all gates at that
// edge and keeps them shut for the next four edges (the dead time). In shift
// the group gates then open one a cycle, 0 to 3, and shift ends only at an
// edge where group 3 pulses. The AXI-domain clock is switched between
// axi_clk and group clock 0 two edges into the dead time, behind a gate that
// is shut for the whole dead time. The port holds open the top's ports only
// while the logic behind them is out of reset, in functional mode and
// clocked at the next edge, whatever the sequencer is doing.
module cwe_test_clocks
  import cwe_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  input  logic                  scan_en,
  output logic [SLICES/2-1:0]   group_clock,
  output logic                  axi_domain_clock,
  output logic [SLICES:0]       scan_enable,
  output logic [SLICES:0]       port_open,
  output logic                  axi_ports_quiet
);

  localparam int GROUPS = SLICES / 2;

  logic [1:0]        reset_stage;
  logic              sequencer_reset_n;
  logic              scan_request;
  logic              shift_mode;
  logic              shift_mode_next;
  logic              mode_change;
  logic [2:0]        settle;
  logic              settled;
  logic              gates_open_next;
  logic              ports_open_next;
  logic [1:0]        axi_reset_stage;
  logic [1:0]        turn;
  logic [GROUPS-1:0] gate_enable;
  logic              axi_gate_enable;
  logic              clock_select;
  logic              select_safe;
  logic              muxed_clock;

  // own reset copy and scan request
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], rst_n};
    scan_request <= scan_en;
  end

  assign sequencer_reset_n = reset_stage[1];

  // Mode. A core reset ends shift at once, whatever group pulsed last, and
  // the usual dead time follows. An entry waits for an edge that pulses every
  // group, so that each exit from shift keeps its capture edge.
  assign settled = settle == '0;

  always_comb begin
    shift_mode_next = shift_mode;
    if (!sequencer_reset_n) begin
      shift_mode_next = 1'b0;
    end else if (settled) begin
      if (!shift_mode && scan_request && gate_enable == '1) begin
        shift_mode_next = 1'b1;
      end
      if (shift_mode && !scan_request && gate_enable[GROUPS-1]) begin
        shift_mode_next = 1'b0;
      end
    end
  end

  assign mode_change = shift_mode_next != shift_mode;

  // Dead time. settle holds the mode changes of the last three edges, and a
  // gate enabled at edge e pulses at e + 1, so the first pulse comes five
  // edges after the change. The internal scan enable therefore has four clk
  // cycles to reach every scan-enable pin and test enable before the next
  // group clock edge, and is timed as a multicycle path of four cycles
  // (hold three) from the scan_enable registers.
  assign gates_open_next = !mode_change && settled;

  // Ports of the core clock, one copy for each prediction port and one for
  // the result port. A port is open in a cycle only if the sequencer's copy
  // of rst_n is high, scan_en was low at the last edge, and every group
  // pulses in functional mode at the next edge, so whatever it shows is
  // taken at that edge. The copies run on the raw clk, so a reset closes
  // them at the second edge after it is sampled, as it reaches the logic
  // behind them, also while the group clocks are stopped.
  assign ports_open_next = sequencer_reset_n && !scan_request && !shift_mode_next && gates_open_next;

  // scan enable copies: one for each slice and one for the top
  always_ff @(posedge clk) begin
    shift_mode <= shift_mode_next;
    scan_enable <= {(SLICES + 1){shift_mode_next}};
    port_open <= {(SLICES + 1){ports_open_next}};
    settle <= {settle[1:0], mode_change};
    turn <= (gates_open_next && shift_mode_next) ? turn + 2'd1 : 2'd0;
    axi_gate_enable <= gates_open_next;
  end

  // group gates, all open in functional mode, one a cycle in shift
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      gate_enable[g] <= gates_open_next && (!shift_mode_next || turn == g);
    end

    cwe_clock_gate u_gate (
      .clk        (clk),
      .enable     (gate_enable[g]),
      .test_enable(1'b0),
      .gated_clk  (group_clock[g])
    );
  end

  // Clock select, two edges into the dead time. Group clock 0 is low then,
  // but axi_clk may be high, so the mux output can glitch; the AXI gate's
  // enable is low for the whole dead time and its latch passes none of it.
  // The second branch never moves the select from a state that the sequence
  // itself reached; it only clears an unknown power-up value while the
  // reset is held.
  assign select_safe = settle[1] && !gate_enable[0] && !axi_gate_enable;

  always_ff @(posedge clk) begin
    if (select_safe) begin
      clock_select <= shift_mode;
    end else if (!sequencer_reset_n && settled) begin
      clock_select <= shift_mode;
    end
  end

  // AXI-domain clock
  cwe_clock_mux u_axi_mux (
    .clk0   (axi_clk),
    .clk1   (group_clock[0]),
    .select (clock_select),
    .clk_out(muxed_clock)
  );

  cwe_clock_gate u_axi_gate (
    .clk        (muxed_clock),
    .enable     (axi_gate_enable),
    .test_enable(1'b0),
    .gated_clk  (axi_domain_clock)
  );

  // AXI port hold. It is launched by the AXI-domain clock, so the AXI ports
  // keep their whole budget. That clock runs until the edge after scan_en is
  // first sampled high and stops only in shift and its dead times, so the
  // hold samples scan_en at its port and is set from that edge until the
  // first edge after the dead time. It follows axi_rst_n through its own two
  // stages, as the AXI registers do. Once set, it also stays set while
  // axi_rst_n or the first stage is low, because after a stopped clock the
  // stages are stale and the reset has not yet reached the registers. These
  // flops are not scanned.
  always_ff @(posedge axi_domain_clock) begin
    axi_reset_stage <= {axi_reset_stage[0], axi_rst_n};
    axi_ports_quiet <= scan_en || scan_request || shift_mode || !axi_reset_stage[1]
                       || (axi_ports_quiet && (!axi_rst_n || !axi_reset_stage[0]));
  end

  // Checks, sampled half a cycle after each rising edge, where a gated
  // clock is still high if it pulsed at that edge. A pulse at edge e is
  // allowed only if the scan enable did not change at edges e - 4 to e - 1.
  // The checks rest while rst_n or the sequencer's copy of it is low,
  // because the state before the first reset is unknown.
  property outside_dead_time(pulse);
    @(negedge clk) disable iff (!rst_n || !sequencer_reset_n)
      pulse |-> $past(scan_enable[SLICES], 1) == $past(scan_enable[SLICES], 2)
                && $past(scan_enable[SLICES], 2) == $past(scan_enable[SLICES], 3)
                && $past(scan_enable[SLICES], 3) == $past(scan_enable[SLICES], 4)
                && $past(scan_enable[SLICES], 4) == $past(scan_enable[SLICES], 5);
  endproperty

  group_dead_time: assert property (outside_dead_time(group_clock != '0));

  axi_dead_time: assert property (outside_dead_time(axi_domain_clock));

  select_while_shut: assert property (@(negedge clk) disable iff (!rst_n || !sequencer_reset_n)
    $changed(clock_select) |-> !axi_gate_enable && !group_clock[0]);

  one_group_in_shift: assert property (@(negedge clk) disable iff (!rst_n || !sequencer_reset_n)
    scan_enable[SLICES] && $stable(scan_enable[SLICES]) |-> $onehot0(group_clock));

  // group order in shift: group 0 on the fifth edge after entry, then 1, 2, 3
  // and round again
  first_group_in_shift: assert property (@(negedge clk) disable iff (!rst_n || !sequencer_reset_n)
    scan_enable[SLICES] && $past(scan_enable[SLICES], 1) && $past(scan_enable[SLICES], 2)
      && $past(scan_enable[SLICES], 3) && $past(scan_enable[SLICES], 4) && $past(scan_enable[SLICES], 5)
      && !$past(scan_enable[SLICES], 6)
    |-> group_clock == GROUPS'(1));

  next_group_in_shift: assert property (@(negedge clk) disable iff (!rst_n || !sequencer_reset_n)
    scan_enable[SLICES] && $stable(scan_enable[SLICES]) && group_clock != '0
    |=> group_clock == $past({group_clock[GROUPS-2:0], group_clock[GROUPS-1]}));

  // The shift mode's timing cuts the slices' functional inputs, which holds only while every group
  // clock edge of a shift finds each slice's scan enable high.
  slice_scan_enable_in_shift: assert property (@(negedge clk) disable iff (!rst_n || !sequencer_reset_n)
    group_clock != '0 && $past(shift_mode) |-> $past(scan_enable[SLICES-1:0]) == '1);

endmodule
