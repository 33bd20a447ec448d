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
  // set on each bank's address pins in L1, shared by its four ways
  input  logic [TARGETS-1:0][7:0]  bank_set,
  output logic [MACROS-1:0]        forward_hit,
  output logic [MACROS-1:0][63:0]  forward_data
);

  logic [MACROS-1:0]            hit;
  logic [MACROS-1:0][63:0]      data;
  logic [MACROS-1:0]            hit_q;
  logic [MACROS-1:0][63:0]      data_q;

  // at most one entry for each location, so the select is one-hot
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [DEPTH-1:0] match;

    always_comb begin
      hit[m] = 1'b0;
      data[m] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        match[i] = entry_valid[i] & (entry_macro[i] == m) & (entry_set[i] == bank_set[m / 4]);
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
