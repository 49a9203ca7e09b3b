// Pool of open groups, matched by id, one granted request a cycle
//
// Each entry holds the running data and quadrant count of one open group. A
// granted request completes at once (a single pair or the last quadrants of
// its group), or goes back into its group's entry or the lowest free one,
// and the parent adds it to pooled_data within the same cycle. We compare
// every waiting id with every entry in parallel, so the grant only has to
// pick a row of matches.
module cwe_group_pool
  import cwe_pkg::*;
#(
  parameter int DATA_BITS = 32
)
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_enable,

  input  logic [SLICES-1:0]                 grant,
  input  logic [SLICES-1:0][ID_BITS-1:0]    request_id,
  input  logic [SLICES-1:0][QUADS_BITS-1:0] request_quads,
  input  logic [SLICES-1:0]                 request_two,

  output logic [DATA_BITS-1:0]              pooled_data,
  input  logic [DATA_BITS-1:0]              merged_data,
  output logic                              complete
);

  localparam int COUNT_BITS = 5;

  logic [POOL_ENTRIES-1:0]                  entry_valid;
  logic [POOL_ENTRIES-1:0][ID_BITS-1:0]     entry_id;
  logic [POOL_ENTRIES-1:0][COUNT_BITS-2:0]  entry_count;
  logic [POOL_ENTRIES-1:0][DATA_BITS-1:0]   entry_data;
  logic [POOL_ENTRIES-1:0]                  entry_clock;

  logic [SLICES-1:0]                        grouped;
  logic [SLICES-1:0][POOL_ENTRIES-1:0]      match;
  logic [POOL_ENTRIES-1:0]                  hit;
  logic                                     granted;
  logic                                     granted_grouped;
  logic [QUADS_BITS-1:0]                    granted_quads;
  logic                                     granted_two;
  logic [ID_BITS-1:0]                       granted_id;
  logic [COUNT_BITS-2:0]                    pooled_count;
  logic [COUNT_BITS-1:0]                    count;
  logic [COUNT_BITS-1:0]                    group_size;
  logic [POOL_ENTRIES-1:0]                  free_entry;
  logic [POOL_ENTRIES-1:0]                  write_entry;
  logic [POOL_ENTRIES-1:0]                  release_entry;

  // Matches. quads of 0 and 5 to 7 are single pairs and never pool.
  for (genvar s = 0; s < SLICES; s++) begin : g_match
    assign grouped[s] = request_quads[s] != '0 && request_quads[s] <= QUADS_BITS'(4);

    for (genvar e = 0; e < POOL_ENTRIES; e++) begin : g_entry
      assign match[s][e] = grouped[s] && entry_valid[e] && entry_id[e] == request_id[s];
    end
  end

  // granted request
  always_comb begin
    hit = '0;
    granted_grouped = 1'b0;
    granted_quads = '0;
    granted_two = 1'b0;
    granted_id = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        hit |= match[s];
        granted_grouped |= grouped[s];
        granted_quads |= request_quads[s];
        granted_two |= request_two[s];
        granted_id |= request_id[s];
      end
    end
  end

  assign granted = grant != '0;

  // its group so far
  always_comb begin
    pooled_data = '0;
    pooled_count = '0;
    for (int e = 0; e < POOL_ENTRIES; e++) begin
      if (hit[e]) begin
        pooled_data |= entry_data[e];
        pooled_count |= entry_count[e];
      end
    end
  end

  assign count = {1'b0, pooled_count} + (granted_two ? COUNT_BITS'(2) : COUNT_BITS'(1));
  assign group_size = COUNT_BITS'(1) << granted_quads;
  assign complete = granted && (!granted_grouped || count >= group_size);

  // entry updates
  assign free_entry = ~entry_valid & (entry_valid + POOL_ENTRIES'(1));
  assign write_entry = (granted && granted_grouped && !complete) ? ((hit != '0) ? hit : free_entry) : '0;
  assign release_entry = (granted && complete) ? hit : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | write_entry) & ~release_entry;
    end
  end

  for (genvar e = 0; e < POOL_ENTRIES; e++) begin : g_store
    cwe_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_entry[e]),
      .test_enable(scan_enable),
      .gated_clk  (entry_clock[e])
    );

    logic [ID_BITS-1:0]    id;
    logic [COUNT_BITS-2:0] quadrants;
    logic [DATA_BITS-1:0]  data;

    always_ff @(posedge entry_clock[e]) begin
      id <= granted_id;
      quadrants <= count[COUNT_BITS-2:0];
      data <= merged_data;
    end

    assign entry_id[e] = id;
    assign entry_count[e] = quadrants;
    assign entry_data[e] = data;
  end

endmodule
