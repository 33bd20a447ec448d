module btb_update_buffer
  import btb_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         clear,
  input  logic                         test_mode,
  // pushes from the trainer, at most one for each array
  input  logic                         push_btb_valid,
  input  logic                         push_btb_bank,
  input  logic [1:0]                   push_btb_way,
  input  logic [7:0]                   push_btb_set,
  input  logic [63:0]                  push_btb_data,
  input  logic                         push_ota_valid,
  input  logic                         push_ota_bank,
  input  logic [1:0]                   push_ota_way,
  input  logic [7:0]                   push_ota_set,
  input  logic [63:0]                  push_ota_data,
  // drains, one for each array and bank
  output logic [TARGETS-1:0]           drain_request,
  input  logic [TARGETS-1:0]           drain_grant,
  output logic [TARGETS-1:0][7:0]      drain_set,
  output logic [TARGETS-1:0][1:0]      drain_way,
  output logic [TARGETS-1:0][63:0]     drain_data,
  // entries, for forwarding
  output logic [DEPTH-1:0]             entry_valid,
  output logic [DEPTH-1:0][3:0]        entry_macro,
  output logic [DEPTH-1:0][7:0]        entry_set,
  output logic [DEPTH-1:0][63:0]       entry_data,
  output logic [4:0]                   free_count
);

  logic [DEPTH-1:0]              valid_q;
  logic [DEPTH-1:0][1:0]         target_q;
  logic [DEPTH-1:0][1:0]         way_q;
  logic [DEPTH-1:0][7:0]         set_q;
  logic [DEPTH-1:0][63:0]        data_q;
  // ahead[i][j]: entry j was allocated before entry i
  logic [DEPTH-1:0][DEPTH-1:0]   ahead;

  logic [TARGETS-1:0][DEPTH-1:0] target_valid;
  logic [TARGETS-1:0][DEPTH-1:0] oldest;
  logic [DEPTH-1:0]              draining;

  logic [3:0]                    btb_macro;
  logic [3:0]                    ota_macro;
  logic [DEPTH-1:0]              btb_match;
  logic [DEPTH-1:0]              ota_match;
  logic [DEPTH-1:0]              btb_alloc;
  logic [DEPTH-1:0]              ota_alloc;
  logic [DEPTH-1:0]              btb_write;
  logic [DEPTH-1:0]              ota_write;
  logic [DEPTH-1:0]              entry_clk;

  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] request);
    logic [DEPTH-1:0] taken;
    taken = '0;
    lowest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lowest[i] = request[i] & ~(|taken);
      taken[i] = request[i];
    end
  endfunction

  // age order, one flop for each pair
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_column
      if (i < j) begin : g_pair
        logic first_q;

        // a new entry is younger than every other, and a BTB push is older than an OTA push of the same cycle
        always_ff @(posedge clk) begin
          if (btb_alloc[i] & ota_alloc[j]) begin
            first_q <= 1'b1;
          end else if (btb_alloc[i] | ota_alloc[i]) begin
            first_q <= 1'b0;
          end else if (btb_alloc[j] | ota_alloc[j]) begin
            first_q <= 1'b1;
          end
        end

        assign ahead[j][i] = first_q;
        assign ahead[i][j] = ~first_q;
      end else if (i == j) begin : g_self
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  // oldest entry for each array and bank
  for (genvar k = 0; k < TARGETS; k++) begin : g_target
    for (genvar i = 0; i < DEPTH; i++) begin : g_candidate
      assign target_valid[k][i] = valid_q[i] & (target_q[i] == k) & ~clear;
      assign oldest[k][i] = target_valid[k][i] & ~(|(target_valid[k] & ahead[i]));
    end

    always_comb begin
      drain_set[k] = '0;
      drain_way[k] = '0;
      drain_data[k] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        drain_set[k] = drain_set[k] | (set_q[i] & {8{oldest[k][i]}});
        drain_way[k] = drain_way[k] | (way_q[i] & {2{oldest[k][i]}});
        drain_data[k] = drain_data[k] | (data_q[i] & {64{oldest[k][i]}});
      end
    end

    assign drain_request[k] = |target_valid[k];
  end

  always_comb begin
    draining = '0;
    for (int k = 0; k < TARGETS; k++) begin
      draining = draining | (oldest[k] & {DEPTH{drain_grant[k]}});
    end
  end

  // coalescing push: never into the entry that drains in this cycle
  assign btb_macro = {1'b0, push_btb_bank, push_btb_way};
  assign ota_macro = {1'b1, push_ota_bank, push_ota_way};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      btb_match[i] = valid_q[i] & ~draining[i] & (entry_macro[i] == btb_macro) & (set_q[i] == push_btb_set);
      ota_match[i] = valid_q[i] & ~draining[i] & (entry_macro[i] == ota_macro) & (set_q[i] == push_ota_set);
    end
  end

  assign btb_alloc = lowest(~valid_q) & {DEPTH{push_btb_valid & ~(|btb_match)}};
  assign ota_alloc = lowest(~valid_q & ~btb_alloc) & {DEPTH{push_ota_valid & ~(|ota_match)}};
  assign btb_write = btb_alloc | (btb_match & {DEPTH{push_btb_valid}});
  assign ota_write = ota_alloc | (ota_match & {DEPTH{push_ota_valid}});

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~draining) | btb_alloc | ota_alloc;
    end
  end

  // entry data on gated clocks: an entry is written only by a push
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [3:0]  location_q;
    logic [7:0]  location_set_q;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (btb_write[i] | ota_write[i]),
      .test_enable(test_mode),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (btb_write[i]) begin
        location_q     <= btb_macro;
        location_set_q <= push_btb_set;
        word_q         <= push_btb_data;
      end else begin
        location_q     <= ota_macro;
        location_set_q <= push_ota_set;
        word_q         <= push_ota_data;
      end
    end

    assign entry_macro[i] = location_q;
    assign target_q[i] = location_q[3:2];
    assign way_q[i]    = location_q[1:0];
    assign set_q[i]    = location_set_q;
    assign data_q[i]   = word_q;
  end

  always_comb begin
    free_count = 5'(DEPTH);
    for (int i = 0; i < DEPTH; i++) begin
      free_count = free_count - {4'b0, valid_q[i]};
    end
  end

  assign entry_valid = valid_q;
  assign entry_set   = set_q;
  assign entry_data  = data_q;

endmodule
