module btb_forward
  import btb_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic [DEPTH-1:0]         entry_valid,
  input  logic [DEPTH-1:0][3:0]    entry_macro,
  input  logic [DEPTH-1:0][7:0]    entry_set,
  input  logic [DEPTH-1:0][63:0]   entry_data,
  // candidate sets of each bank's read in L1, and which one the arbiter granted
  input  logic [TARGETS-1:0][7:0]  lookup_set,
  input  logic [TARGETS-1:0][7:0]  probe_set,
  input  logic [TARGETS-1:0]       probe_read,
  output logic [MACROS-1:0]        forward_hit,
  output logic [MACROS-1:0][63:0]  forward_data
);

  logic [TARGETS-1:0][DEPTH-1:0] lookup_equal;
  logic [TARGETS-1:0][DEPTH-1:0] probe_equal;
  logic [TARGETS-1:0][DEPTH-1:0] set_equal;
  logic [MACROS-1:0]             hit;
  logic [MACROS-1:0][63:0]       data;
  logic [MACROS-1:0]             hit_q;
  logic [MACROS-1:0][63:0]       data_q;

  // both candidate sets are compared ahead of the grant, which then picks one bit for each entry.
  // A bank that writes in this cycle forwards nothing that is used.
  for (genvar k = 0; k < TARGETS; k++) begin : g_target
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign lookup_equal[k][i] = entry_set[i] == lookup_set[k];
      assign probe_equal[k][i] = entry_set[i] == probe_set[k];
    end

    assign set_equal[k] = probe_read[k] ? probe_equal[k] : lookup_equal[k];
  end

  // at most one entry for each location, so the select is one-hot
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [DEPTH-1:0] match;

    always_comb begin
      hit[m] = 1'b0;
      data[m] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        match[i] = entry_valid[i] & (entry_macro[i] == m) & set_equal[m / 4][i];
        hit[m] = hit[m] | match[i];
        data[m] = data[m] | (entry_data[i] & {64{match[i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_q  <= hit;
    data_q <= data;
  end

  assign forward_hit  = hit_q;
  assign forward_data = data_q;

endmodule
