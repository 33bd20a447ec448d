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
  input  logic                         push_cycle,
  input  logic                         push_btb_valid,
  input  logic                         push_btb_bank,
  input  logic [3:0]                   push_btb_way,
  input  logic [7:0]                   push_btb_set,
  input  logic [63:0]                  push_btb_data,
  input  logic                         push_ota_valid,
  input  logic                         push_ota_bank,
  input  logic [3:0]                   push_ota_way,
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
  output logic                         free_two,
  output logic                         free_four
);

  logic [DEPTH-1:0]              valid_q;
  logic [DEPTH-1:0][1:0]         target_q;
  logic [DEPTH-1:0][1:0]         way_q;
  logic [DEPTH-1:0][3:0]         way_select;
  logic [DEPTH-1:0][7:0]         set_q;
  logic [DEPTH-1:0][63:0]        data_q;
  // ahead[i][j]: entry j was allocated before entry i
  logic [DEPTH-1:0][DEPTH-1:0]   ahead;

  logic [TARGETS-1:0][DEPTH-1:0] oldest_q;
  logic [TARGETS-1:0][DEPTH-1:0] target_valid;
  logic [TARGETS-1:0][DEPTH-1:0] second;
  logic [TARGETS-1:0][DEPTH-1:0] oldest_next;
  logic [TARGETS-1:0]            pending_next;
  logic [TARGETS-1:0]            pending_q;
  logic [DEPTH-1:0]              draining;
  logic [2:0]                    drained;
  logic [4:0]                    free_q;
  logic [4:0]                    free_drained;
  logic                          free_two_q;
  logic                          free_four_q;

  logic [DEPTH-1:0]              btb_slot;
  logic [DEPTH-1:0]              ota_slot;
  logic [DEPTH-1:0]              btb_here;
  logic [DEPTH-1:0]              ota_here;
  logic [3:0]                    btb_here_way;
  logic [3:0]                    ota_here_way;
  logic [3:0]                    btb_write_way;
  logic [3:0]                    ota_write_way;
  logic                          btb_new;
  logic                          ota_new;
  logic [DEPTH-1:0]              btb_alloc;
  logic [DEPTH-1:0]              ota_alloc;
  logic [DEPTH-1:0]              rewrite;
  logic [DEPTH-1:0]              entry_clk;
  logic [4:0]                    free_less_one;
  logic [4:0]                    free_less_two;

  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] request);
    logic [DEPTH-1:0] taken;
    taken = '0;
    lowest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lowest[i] = request[i] & ~(|taken);
      taken[i] = request[i];
    end
  endfunction

  function automatic logic [DEPTH-1:0] highest(input logic [DEPTH-1:0] request);
    logic [DEPTH-1:0] taken;
    taken = '0;
    highest = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      highest[i] = request[i] & ~(|taken);
      taken[i] = request[i];
    end
  endfunction

  // a BTB push takes the lowest free entry and an OTA push the highest, so both are known from
  // registered state. The credit rule leaves two free entries for a push cycle.
  assign btb_slot = lowest(~valid_q);
  assign ota_slot = highest(~valid_q);

  // age order, one flop for each pair. Both free slots are aged as if taken in every push cycle,
  // which only reorders free entries.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_column
      if (i < j) begin : g_pair
        logic first_q;

        always_ff @(posedge clk) begin
          if (push_cycle) begin
            if (btb_slot[i] & ota_slot[j]) begin
              first_q <= 1'b1;
            end else if (btb_slot[i] | ota_slot[i]) begin
              first_q <= 1'b0;
            end else if (btb_slot[j] | ota_slot[j]) begin
              first_q <= 1'b1;
            end
          end
        end

        assign ahead[j][i] = first_q;
        assign ahead[i][j] = ~first_q;
      end else if (i == j) begin : g_self
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  // oldest entry of each array and bank, held in a register
  always_comb begin
    draining = '0;
    for (int k = 0; k < TARGETS; k++) begin
      draining = draining | (oldest_q[k] & {DEPTH{drain_grant[k]}});
    end
  end

  for (genvar k = 0; k < TARGETS; k++) begin : g_target
    logic [DEPTH-1:0] remaining;
    logic [DEPTH-1:0] new_entry;

    for (genvar i = 0; i < DEPTH; i++) begin : g_candidate
      assign target_valid[k][i] = valid_q[i] & (target_q[i] == k);
      assign remaining[i] = target_valid[k][i] & ~oldest_q[k][i];
      assign second[k][i] = remaining[i] & ~(|(remaining & ahead[i]));
    end

    // a new entry is the youngest, so it is the oldest only of an otherwise empty target
    assign new_entry = (btb_alloc & {DEPTH{k == {1'b0, push_btb_bank}}})
                     | (ota_alloc & {DEPTH{k == {1'b1, push_ota_bank}}});

    always_comb begin
      if (drain_grant[k]) begin
        oldest_next[k] = (|remaining) ? second[k] : new_entry;
      end else begin
        oldest_next[k] = (|oldest_q[k]) ? oldest_q[k] : new_entry;
      end
    end

    // the drain request is registered beside the oldest entry, from the same terms, so that the
    // arbiter does not wait for a wide OR of it
    assign pending_next[k] = (drain_grant[k] ? (|remaining) : (|oldest_q[k]))
                           | (btb_new & (k == {1'b0, push_btb_bank}) & (|btb_slot))
                           | (ota_new & (k == {1'b1, push_ota_bank}) & (|ota_slot));

    always_comb begin
      drain_set[k] = '0;
      drain_way[k] = '0;
      drain_data[k] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        drain_set[k] = drain_set[k] | (set_q[i] & {8{oldest_q[k][i]}});
        drain_way[k] = drain_way[k] | (way_q[i] & {2{oldest_q[k][i]}});
        drain_data[k] = drain_data[k] | (data_q[i] & {64{oldest_q[k][i]}});
      end
    end

    assign drain_request[k] = pending_q[k];
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      oldest_q  <= '0;
      pending_q <= '0;
    end else begin
      oldest_q  <= oldest_next;
      pending_q <= pending_next;
    end
  end

  // coalescing push: never into the entry that drains in this cycle. The pending ways of the pushed sets
  // come from registers and grants alone, so the late push way meets only a four-way AND-OR.
  always_comb begin
    btb_here_way = '0;
    ota_here_way = '0;
    for (int i = 0; i < DEPTH; i++) begin
      btb_here[i] = valid_q[i] & ~draining[i] & (target_q[i] == {1'b0, push_btb_bank}) & (set_q[i] == push_btb_set);
      ota_here[i] = valid_q[i] & ~draining[i] & (target_q[i] == {1'b1, push_ota_bank}) & (set_q[i] == push_ota_set);
      btb_here_way = btb_here_way | (way_select[i] & {4{btb_here[i]}});
      ota_here_way = ota_here_way | (way_select[i] & {4{ota_here[i]}});
    end
  end

  assign btb_write_way = push_btb_way & {4{push_btb_valid}};
  assign ota_write_way = push_ota_way & {4{push_ota_valid}};
  assign btb_new = push_btb_valid & ~(|(btb_here_way & push_btb_way));
  assign ota_new = push_ota_valid & ~(|(ota_here_way & push_ota_way));
  assign btb_alloc = btb_slot & {DEPTH{btb_new}};
  assign ota_alloc = ota_slot & {DEPTH{ota_new}};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      rewrite[i] = (btb_here[i] & (|(way_select[i] & btb_write_way)))
                 | (ota_here[i] & (|(way_select[i] & ota_write_way)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~draining) | btb_alloc | ota_alloc;
    end
  end

  // free entries, counted ahead
  always_comb begin
    drained = '0;
    for (int k = 0; k < TARGETS; k++) begin
      drained = drained + {2'b0, drain_grant[k] & pending_q[k]};
    end
  end

  assign free_drained = free_q + {2'b0, drained};
  assign free_less_one = free_drained - 5'd1;
  assign free_less_two = free_drained - 5'd2;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      free_q <= 5'(DEPTH);
    end else begin
      case ({btb_new, ota_new})
        2'b00:   free_q <= free_drained;
        2'b11:   free_q <= free_less_two;
        default: free_q <= free_less_one;
      endcase
    end
  end

  // credit thresholds of the next cycle, registered so that a probe request starts from flops. The
  // pushes arrive late, so they only pick among compares made ahead of them.
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      free_two_q  <= 1'b1;
      free_four_q <= 1'b1;
    end else begin
      case ({btb_new, ota_new})
        2'b00: begin
          free_two_q  <= free_drained >= 5'd2;
          free_four_q <= free_drained >= 5'd4;
        end
        2'b11: begin
          free_two_q  <= free_drained >= 5'd4;
          free_four_q <= free_drained >= 5'd6;
        end
        default: begin
          free_two_q  <= free_drained >= 5'd3;
          free_four_q <= free_drained >= 5'd5;
        end
      endcase
    end
  end

  assign free_two  = free_two_q;
  assign free_four = free_four_q;

  // entry data on gated clocks. The gate opens in a push cycle for every entry that a push can write
  // (a valid entry or one of the two free slots), from registered state only, and the write itself
  // selects new data or the old. A gate enabled by the write decision would have to settle a quarter
  // period early, since the gate's clock pin sits high in the tree, and missed setup there. A free slot
  // takes its push's word in every push cycle, allocated or not, so only the rewrite of a pending entry
  // waits for the push decision. A rewrite keeps the entry's location.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [3:0]  location_q;
    logic [7:0]  location_set_q;
    logic [63:0] word_q;
    logic        from_ota;
    logic        open;
    logic [63:0] push_word;

    // the data select follows the entry's array, or for a free entry its slot, never the push decision
    assign from_ota = valid_q[i] ? location_q[3] : ~btb_slot[i];
    assign open = push_cycle & (valid_q[i] | btb_slot[i] | ota_slot[i]);
    assign push_word = from_ota ? push_ota_data : push_btb_data;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (open),
      .test_enable(test_mode),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (~valid_q[i]) begin
        location_q     <= from_ota ? {1'b1, push_ota_bank, encode4(push_ota_way)}
                                   : {1'b0, push_btb_bank, encode4(push_btb_way)};
        location_set_q <= from_ota ? push_ota_set : push_btb_set;
        word_q         <= push_word;
      end else if (rewrite[i]) begin
        word_q <= push_word;
      end
    end

    assign entry_macro[i] = location_q;
    assign target_q[i] = location_q[3:2];
    assign way_q[i]    = location_q[1:0];
    assign way_select[i] = 4'b0001 << location_q[1:0];
    assign set_q[i]    = location_set_q;
    assign data_q[i]   = word_q;
  end

  assign entry_valid = valid_q;
  assign entry_set   = set_q;
  assign entry_data  = data_q;

endmodule
