module btb_trainer
  import btb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                blank,
  input  logic                test_mode,
  // training link
  input  logic                train_valid,
  output logic                train_ready,
  input  logic [47:0]         train_pc,
  input  logic [47:0]         train_target,
  input  logic [2:0]          train_type,
  input  logic                train_taken,
  input  logic [63:0]         train_history,
  input  logic                train_slot,
  input  logic                train_ota_hit,
  input  logic [1:0]          train_ota_way,
  // L1 requests
  input  logic [4:0]          free_count,
  output logic                btb_probe_request,
  output logic                btb_probe_bank,
  output logic [7:0]          btb_probe_set,
  output logic                btb_probe_aged,
  input  logic                btb_probe_grant,
  output logic                ota_probe_request,
  output logic                ota_probe_bank,
  output logic [7:0]          ota_probe_set,
  output logic                ota_probe_aged,
  input  logic                ota_probe_grant,
  // L2
  output logic [11:0]         btb_probe_tag,
  output logic [3:0]          btb_probe_offset,
  output logic                ota_probe_bank_l2,
  output logic [11:0]         ota_probe_tag,
  output logic [1:0]          age_way,
  // L3 probe results
  input  logic [1:0]          bank_hit,
  input  logic [1:0][3:0]     bank_way_select,
  input  btb_fields_t [1:0]   bank_fields,
  input  logic [1:0][3:0]     bank_way_usable,
  input  logic [1:0][3:0]     bank_parity_ok,
  input  logic [1:0][11:0]    bank_upper,
  input  logic [3:0]          ota_probe_usable,
  input  logic [3:0]          ota_probe_useful,
  input  logic [3:0]          ota_probe_match,
  input  logic [63:0]         ota_age_word,
  // region table
  output logic [11:0]         region_upper,
  output logic                region_allocate,
  input  logic [4:0]          region,
  // pushes
  output logic                push_btb_valid,
  output logic                push_btb_bank,
  output logic [1:0]          push_btb_way,
  output logic [7:0]          push_btb_set,
  output logic [63:0]         push_btb_data,
  output logic                push_ota_valid,
  output logic                push_ota_bank,
  output logic [1:0]          push_ota_way,
  output logic [7:0]          push_ota_set,
  output logic [63:0]         push_ota_data
);

  typedef struct packed {
    logic [47:1] pc;
    logic [47:1] target;
    logic [2:0]  branch_type;
    logic [63:0] history;
    logic        slot;
    logic        ota_hit;
    logic [1:0]  ota_way;
  } training_t;

  typedef struct packed {
    logic        btb_bank;
    logic [7:0]  btb_set;
    logic [11:0] btb_tag;
    logic [3:0]  offset;
    logic        ota_bank;
    logic [7:0]  ota_set;
    logic [11:0] ota_tag;
    logic [47:1] target;
    logic [2:0]  branch_type;
    logic [1:0]  ota_way;
  } work_t;

  localparam logic [1:0] OP_OTA = 2'd0;
  localparam logic [1:0] OP_BTB = 2'd1;
  localparam logic [1:0] OP_REWRITE = 2'd2;

  // skid buffer
  logic [1:0]       skid_valid_q;
  logic             skid_head_q;
  training_t [1:0]  skid_q;
  logic             skid_write_index;
  logic             accept;
  logic             store;
  logic [1:0]       skid_clk;
  training_t        head;

  // trainings in flight
  logic [1:0]       slot_valid_q;
  logic [1:0]       pending_ota_q;
  logic [1:0]       pending_btb_q;
  logic [1:0]       pending_rewrite_q;
  logic [1:0]       reserved_q;
  logic [1:0][5:0]  wait_q;
  logic             oldest_q;
  work_t [1:0]      work_q;
  logic [1:0]       work_clk;
  logic [1:0][3:0]  captured_usable_q;
  logic [1:0][3:0]  captured_useful_q;
  logic [1:0][3:0]  captured_match_q;
  logic [1:0][63:0] captured_age_word_q;
  logic [1:0][1:0]  captured_age_way_q;

  logic             move;
  logic             fill_index;
  work_t            fill;
  logic [42:0]      fetch_block;
  logic [8:0]       fill_ota_index;

  logic [1:0]       conflict;
  logic [1:0]       credit;
  logic [1:0]       eligible;
  logic [1:0][1:0]  slot_op;
  logic             choose_any;
  logic             choose;
  logic [1:0]       choose_op;
  logic [5:0]       chosen_wait;
  logic [1:0][5:0]  wait_next;
  logic             issue;
  logic [1:0]       issued;
  logic [1:0]       retired;
  logic [1:0]       next_valid;

  // probe pipeline
  logic             l2_valid_q;
  logic             l2_slot_q;
  logic [1:0]       l2_op_q;
  logic             l3_valid_q;
  logic             l3_slot_q;
  logic [1:0]       l3_op_q;
  logic [1:0]       l3_age_way_q;
  logic [1:0][1:0]  age_pointer_q;
  logic [1:0][1:0]  victim_pointer_q;

  // L3 decision
  work_t            job;
  logic             probe_bank;
  btb_fields_t      found;
  logic             btb_match;
  logic [1:0]       match_way;
  logic [1:0]       victim_way;
  logic             target_equal;
  logic             indirect;
  logic             poly_rule;
  logic             finish_btb;
  logic             finish_rewrite;
  btb_entry_t       btb_word;
  logic             btb_write;
  logic             btb_new_target;
  logic             btb_allocate;
  logic             ota_allocate;
  logic [3:0]       ota_free;
  logic [3:0]       ota_choice;
  logic             ota_age;
  ota_entry_t       ota_word;
  ota_entry_t       aged_word;
  logic [1:0]       ota_way;

  function automatic logic [3:0] lowest4(input logic [3:0] request);
    lowest4[0] = request[0];
    lowest4[1] = request[1] & ~request[0];
    lowest4[2] = request[2] & ~(|request[1:0]);
    lowest4[3] = request[3] & ~(|request[2:0]);
  endfunction

  // skid buffer: train_ready depends on its occupancy alone
  assign train_ready = ~(&skid_valid_q) & ~rst & ~blank;
  assign accept = train_valid & train_ready;
  // a not-taken branch changes nothing, so it is accepted and dropped
  assign store = accept & train_taken;
  assign skid_write_index = skid_valid_q[skid_head_q] ? ~skid_head_q : skid_head_q;
  assign head = skid_q[skid_head_q];
  assign move = skid_valid_q[skid_head_q] & ~(&slot_valid_q) & ~blank;
  assign fill_index = slot_valid_q[0];

  always_ff @(posedge clk) begin
    if (rst | blank) begin
      skid_valid_q <= '0;
      skid_head_q  <= 1'b0;
    end else begin
      if (move) begin
        skid_valid_q[skid_head_q] <= 1'b0;
        skid_head_q <= ~skid_head_q;
      end
      if (store) begin
        skid_valid_q[skid_write_index] <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    clock_gate u_gate (
      .clk        (clk),
      .enable     (store & (skid_write_index == e[0])),
      .test_enable(test_mode),
      .gated_clk  (skid_clk[e])
    );

    training_t entry_q;

    always_ff @(posedge skid_clk[e]) begin
      entry_q <= {train_pc[47:1], train_target[47:1], train_type, train_history, train_slot, train_ota_hit,
                  train_ota_way};
    end

    assign skid_q[e] = entry_q;
  end

  // indices of a training: BTB from its own block, OTA from the fetch block and its history
  assign fetch_block = head.pc[47:5] - {42'b0, head.slot};
  assign fill_ota_index = fetch_block[8:0] ^ history_fold9(head.history);

  always_comb begin
    fill.btb_bank    = head.pc[5];
    fill.btb_set     = head.pc[13:6];
    fill.btb_tag     = btb_tag(head.pc[47:14]);
    fill.offset      = head.pc[4:1];
    fill.ota_bank    = fill_ota_index[0];
    fill.ota_set     = fill_ota_index[8:1];
    fill.ota_tag     = btb_tag(fetch_block[42:9]) ^ history_fold12(head.history);
    fill.target      = head.target;
    fill.branch_type = head.branch_type;
    fill.ota_way     = head.ota_way;
  end

  for (genvar s = 0; s < 2; s++) begin : g_work
    clock_gate u_gate (
      .clk        (clk),
      .enable     (move & (fill_index == s[0])),
      .test_enable(test_mode),
      .gated_clk  (work_clk[s])
    );

    work_t job_q;

    always_ff @(posedge work_clk[s]) begin
      job_q <= fill;
    end

    assign work_q[s] = job_q;
  end

  // issue: the older training first, one operation a cycle
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      conflict[s] = slot_valid_q[1 - s] & (oldest_q != s[0])
                  & (((work_q[s].btb_bank == work_q[1 - s].btb_bank) & (work_q[s].btb_set == work_q[1 - s].btb_set))
                   | ((work_q[s].ota_bank == work_q[1 - s].ota_bank) & (work_q[s].ota_set == work_q[1 - s].ota_set)));
      credit[s] = reserved_q[s] | (free_count >= (reserved_q[1 - s] ? 5'd4 : 5'd2));
      eligible[s] = slot_valid_q[s] & (pending_ota_q[s] | pending_btb_q[s] | pending_rewrite_q[s])
                  & ~conflict[s] & credit[s] & ~blank;
      if (pending_ota_q[s]) begin
        slot_op[s] = OP_OTA;
      end else if (pending_btb_q[s]) begin
        slot_op[s] = OP_BTB;
      end else begin
        slot_op[s] = OP_REWRITE;
      end
    end
  end

  assign choose_any = |eligible;
  assign choose = eligible[oldest_q] ? oldest_q : ~oldest_q;
  assign choose_op = slot_op[choose];

  assign btb_probe_request = choose_any & (choose_op == OP_BTB);
  assign btb_probe_bank    = work_q[choose].btb_bank;
  assign btb_probe_set     = work_q[choose].btb_set;
  assign chosen_wait       = wait_q[choose];
  assign btb_probe_aged    = |chosen_wait[5:1];
  assign ota_probe_request = choose_any & (choose_op == OP_OTA);
  assign ota_probe_bank    = work_q[choose].ota_bank;
  assign ota_probe_set     = work_q[choose].ota_set;
  assign ota_probe_aged    = chosen_wait[5];

  always_comb begin
    case (choose_op)
      OP_OTA:  issue = choose_any & ota_probe_grant;
      OP_BTB:  issue = choose_any & btb_probe_grant;
      default: issue = choose_any;
    endcase
  end

  // waiting counts saturate at 32
  for (genvar s = 0; s < 2; s++) begin : g_wait
    assign wait_next[s] = wait_q[s] + {5'b0, ~wait_q[s][5]};
  end

  assign issued[0] = issue & ~choose;
  assign issued[1] = issue & choose;

  // a training retires at its last push
  assign finish_btb = l3_valid_q & (l3_op_q == OP_BTB);
  assign finish_rewrite = l3_valid_q & (l3_op_q == OP_REWRITE);
  assign retired[0] = (finish_btb | finish_rewrite) & ~l3_slot_q;
  assign retired[1] = (finish_btb | finish_rewrite) & l3_slot_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_valid[s] = (slot_valid_q[s] & ~retired[s]) | (move & (fill_index == s[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | blank) begin
      slot_valid_q      <= '0;
      pending_ota_q     <= '0;
      pending_btb_q     <= '0;
      pending_rewrite_q <= '0;
      reserved_q        <= '0;
      wait_q            <= '0;
      oldest_q          <= 1'b0;
    end else begin
      slot_valid_q <= next_valid;
      for (int s = 0; s < 2; s++) begin
        if (move & (fill_index == s[0])) begin
          pending_ota_q[s]     <= fill.branch_type[2] & ~head.ota_hit;
          pending_btb_q[s]     <= ~(fill.branch_type[2] & head.ota_hit);
          pending_rewrite_q[s] <= fill.branch_type[2] & head.ota_hit;
          reserved_q[s]        <= 1'b0;
          wait_q[s]            <= '0;
        end else if (issued[s]) begin
          if (slot_op[s] == OP_OTA) begin
            pending_ota_q[s] <= 1'b0;
          end else begin
            pending_btb_q[s]     <= 1'b0;
            pending_rewrite_q[s] <= 1'b0;
          end
          reserved_q[s] <= 1'b1;
          wait_q[s]     <= '0;
        end else if (slot_valid_q[s] & (pending_ota_q[s] | pending_btb_q[s] | pending_rewrite_q[s])) begin
          wait_q[s] <= wait_next[s];
        end
      end
      if (move & next_valid[~fill_index]) begin
        oldest_q <= ~fill_index;
      end else if (next_valid[0] ^ next_valid[1]) begin
        oldest_q <= next_valid[1];
      end
    end
  end

  // probe pipeline
  always_ff @(posedge clk) begin
    if (rst | blank) begin
      l2_valid_q <= 1'b0;
      l3_valid_q <= 1'b0;
    end else begin
      l2_valid_q <= issue;
      l3_valid_q <= l2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    l2_slot_q    <= choose;
    l2_op_q      <= choose_op;
    l3_slot_q    <= l2_slot_q;
    l3_op_q      <= l2_op_q;
    l3_age_way_q <= age_way;
  end

  assign btb_probe_tag     = work_q[l2_slot_q].btb_tag;
  assign btb_probe_offset  = work_q[l2_slot_q].offset;
  assign ota_probe_bank_l2 = work_q[l2_slot_q].ota_bank;
  assign ota_probe_tag     = work_q[l2_slot_q].ota_tag;
  // the OTA bank's aging pointer as it stands in the probe's L2 cycle
  assign age_way           = age_pointer_q[work_q[l2_slot_q].ota_bank];

  // OTA probe result, kept until the training's BTB probe decides
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (l3_valid_q & (l3_op_q == OP_OTA) & (l3_slot_q == s[0])) begin
        captured_usable_q[s]   <= ota_probe_usable;
        captured_useful_q[s]   <= ota_probe_useful;
        captured_match_q[s]    <= ota_probe_match;
        captured_age_word_q[s] <= ota_age_word;
        captured_age_way_q[s]  <= l3_age_way_q;
      end
    end
  end

  // L3: the training policy
  assign job = work_q[l3_slot_q];
  assign probe_bank = job.btb_bank;
  assign found = bank_fields[probe_bank];
  assign btb_match = bank_hit[probe_bank] & (|(bank_way_select[probe_bank] & bank_parity_ok[probe_bank]))
                   & (found.offset == job.offset);
  assign match_way = encode4(bank_way_select[probe_bank]);
  assign victim_way = (&bank_way_usable[probe_bank]) ? victim_pointer_q[probe_bank]
                                                     : encode4(lowest4(~bank_way_usable[probe_bank]));
  assign target_equal = (bank_upper[probe_bank] == job.target[47:36]) & (found.target == job.target[35:1]);
  assign indirect = job.branch_type[2];
  assign poly_rule = found.polymorphic & indirect;

  always_comb begin
    btb_word.valid       = 1'b1;
    btb_word.tag         = job.btb_tag;
    btb_word.branch_type = found.branch_type;
    btb_word.offset      = found.offset;
    btb_word.hysteresis  = found.hysteresis;
    btb_word.polymorphic = found.polymorphic;
    btb_word.region      = found.region;
    btb_word.target      = found.target;
    btb_word.parity      = 1'b0;
    btb_write      = 1'b1;
    btb_new_target = 1'b0;
    btb_allocate   = 1'b0;
    ota_allocate   = 1'b0;
    if (~btb_match) begin
      btb_word.branch_type = job.branch_type;
      btb_word.offset      = job.offset;
      btb_word.hysteresis  = 2'd1;
      btb_word.polymorphic = 1'b0;
      btb_new_target       = 1'b1;
      btb_allocate         = 1'b1;
    end else if (poly_rule) begin
      if (target_equal) begin
        if (found.hysteresis == 2'd3) begin
          btb_word.polymorphic = 1'b0;
        end else begin
          btb_word.hysteresis = found.hysteresis + 2'd1;
        end
      end else begin
        btb_word.hysteresis = 2'd0;
        btb_new_target      = 1'b1;
        ota_allocate        = 1'b1;
      end
    end else if (target_equal) begin
      btb_word.hysteresis = found.hysteresis + {1'b0, found.hysteresis != 2'd3};
      btb_write           = found.hysteresis != 2'd3;
    end else if (~indirect) begin
      btb_word.hysteresis = 2'd1;
      btb_new_target      = 1'b1;
    end else if (found.hysteresis != 2'd0) begin
      btb_word.hysteresis = found.hysteresis - 2'd1;
      btb_new_target      = 1'b1;
    end else begin
      btb_word.polymorphic = 1'b1;
      btb_new_target       = 1'b1;
      ota_allocate         = 1'b1;
    end
    if (btb_new_target) begin
      btb_word.region = region;
      btb_word.target = job.target[35:1];
    end
    btb_word.parity = parity_bit(btb_word[63:1]);
  end

  // OTA allocation: the tag's own way, else the lowest invalid or not useful way, else age one way
  assign ota_free = ~captured_usable_q[l3_slot_q] | ~captured_useful_q[l3_slot_q];
  assign ota_age = ~(|captured_match_q[l3_slot_q]) & ~(|ota_free);
  assign ota_choice = (|captured_match_q[l3_slot_q]) ? lowest4(captured_match_q[l3_slot_q]) : lowest4(ota_free);

  always_comb begin
    aged_word = captured_age_word_q[l3_slot_q];
    aged_word.useful = 1'b0;
    aged_word.parity = ~aged_word.parity;
  end

  always_comb begin
    ota_word = '0;
    ota_word.valid  = 1'b1;
    ota_word.tag    = job.ota_tag;
    ota_word.useful = finish_rewrite;
    ota_word.region = region;
    ota_word.target = job.target[35:1];
    ota_word.parity = parity_bit(ota_word[63:1]);
    if (finish_rewrite) begin
      ota_way = job.ota_way;
    end else if (ota_age) begin
      ota_word = aged_word;
      ota_way = captured_age_way_q[l3_slot_q];
    end else begin
      ota_way = encode4(ota_choice);
    end
  end

  assign region_upper = job.target[47:36];
  assign region_allocate = (finish_btb & btb_new_target) | finish_rewrite;

  assign push_btb_valid = finish_btb & btb_write;
  assign push_btb_bank  = job.btb_bank;
  assign push_btb_way   = btb_match ? match_way : victim_way;
  assign push_btb_set   = job.btb_set;
  assign push_btb_data  = btb_word;
  assign push_ota_valid = finish_rewrite | (finish_btb & ota_allocate);
  assign push_ota_bank  = job.ota_bank;
  assign push_ota_way   = ota_way;
  assign push_ota_set   = job.ota_set;
  assign push_ota_data  = ota_word;

  // replacement pointers: one for each BTB bank and each OTA bank
  always_ff @(posedge clk) begin
    if (rst | blank) begin
      victim_pointer_q <= '0;
      age_pointer_q    <= '0;
    end else begin
      if (finish_btb & btb_allocate) begin
        victim_pointer_q[probe_bank] <= victim_pointer_q[probe_bank] + 2'd1;
      end
      if (finish_btb & ota_allocate & ota_age) begin
        age_pointer_q[job.ota_bank] <= captured_age_way_q[l3_slot_q] + 2'd1;
      end
    end
  end

endmodule
