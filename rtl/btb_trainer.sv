module btb_trainer
  import btb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   blank,
  input  logic                   idle,
  input  logic                   test_mode,
  // training link
  input  logic                   train_valid,
  output logic                   train_ready,
  input  logic [47:0]            train_pc,
  input  logic [47:0]            train_target,
  input  logic [2:0]             train_type,
  input  logic                   train_taken,
  input  logic [63:0]            train_history,
  input  logic                   train_slot,
  input  logic                   train_ota_hit,
  input  logic [1:0]             train_ota_way,
  // L1 requests
  input  logic                   free_two,
  input  logic                   free_four,
  input  logic [7:0]             l1_ota_set,
  output logic                   btb_probe_request,
  output logic                   btb_probe_bank,
  output logic [7:0]             btb_probe_set,
  output logic                   btb_probe_aged,
  input  logic                   btb_probe_grant,
  output logic                   ota_probe_request,
  output logic                   ota_probe_bank,
  output logic [7:0]             ota_probe_set,
  output logic                   ota_probe_aged,
  output logic                   ota_probe_same_set,
  input  logic                   ota_probe_grant,
  // L2
  output logic [11:0]            btb_probe_tag,
  output logic [3:0]             btb_probe_offset,
  output logic [34:0]            btb_probe_target,
  output logic                   ota_probe_bank_l2,
  output logic [11:0]            ota_probe_tag,
  output logic [1:0]             age_way_held,
  output logic [1:0]             age_way_moved,
  output logic                   age_moved,
  // L3 probe results
  input  probe_way_t [1:0][3:0]  bank_probe_ways,
  input  logic [3:0]             ota_probe_usable,
  input  logic [3:0]             ota_probe_useful,
  input  logic [3:0]             ota_probe_match,
  input  logic [63:0]            ota_age_word,
  // region table
  output logic [11:0]            region_match_upper,
  input  logic                   region_held_hit,
  input  logic [4:0]             region_held,
  input  logic                   region_written_same,
  input  logic                   region_written_lost,
  input  logic [4:0]             region_written,
  input  logic [4:0]             region_free,
  output logic                   region_allocate,
  output logic [11:0]            region_allocate_upper,
  // pushes
  output logic                   push_cycle,
  output logic                   push_btb_valid,
  output logic                   push_btb_bank,
  output logic [3:0]             push_btb_way,
  output logic [7:0]             push_btb_set,
  output logic [63:0]            push_btb_data,
  output logic                   push_ota_valid,
  output logic                   push_ota_bank,
  output logic [3:0]             push_ota_way,
  output logic [7:0]             push_ota_set,
  output logic [63:0]            push_ota_data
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

  // BTB probe result after the way select
  typedef struct packed {
    logic        match;
    logic [3:0]  way;
    logic        same_target;
    logic [4:0]  region;
    logic [2:0]  branch_type;
    logic [1:0]  hysteresis;
    logic        polymorphic;
  } btb_found_t;

  // policy outcome for one value of the target compare
  typedef struct packed {
    logic [2:0]  branch_type;
    logic [1:0]  hysteresis;
    logic        polymorphic;
    logic        parity;
    logic        btb_write;
    logic        btb_allocate;
    logic        ota_allocate;
  } decision_t;

  // skid buffer
  logic [1:0]        skid_valid_q;
  logic              skid_head_q;
  training_t [1:0]   skid_q;
  logic              skid_write_index;
  logic              accept;
  logic              store;
  logic [1:0]        skid_clk;
  logic              skid_full;
  logic              move;
  logic              fill_index;
  work_t [1:0]       entry_fill;
  work_t             fill;

  // trainings in flight
  logic [1:0]        slot_valid_q;
  logic [1:0]        pending_btb_q;
  logic [1:0]        pending_ota_q;
  logic [1:0]        pending_rewrite_q;
  logic [1:0]        probed_btb_q;
  logic [1:0]        reserved_q;
  logic [1:0][5:0]   wait_q;
  logic              oldest_q;
  logic              choose_q;
  work_t [1:0]       work_q;
  logic [1:0]        work_clk;

  logic [1:0]        has_work;
  logic [1:0]        conflict;
  logic [1:0]        credit;
  logic              choose;
  logic              chosen_fill;
  logic              probe_btb_bank_q;
  logic [7:0]        probe_btb_set_q;
  logic              probe_ota_bank_q;
  logic [7:0]        probe_ota_set_q;
  logic [1:0]        valid_next;
  logic [1:0]        pending_btb_next;
  logic [1:0]        pending_ota_next;
  logic [1:0]        pending_rewrite_next;
  logic              oldest_next;
  logic [1:0]        has_work_next;
  logic              choose_next;
  logic              go;
  logic [5:0]        chosen_wait;
  logic [1:0]        saturated;
  logic              btb_issue;
  logic              ota_issue;
  logic              rewrite_issue;
  logic              any_issue;
  logic              last_issue;
  logic [1:0]        retired;
  logic [1:0]        next_valid;
  logic [1:0]        retained_btb;
  logic [1:0]        retained_ota;
  logic [1:0]        retained_rewrite;
  logic              next_oldest;

  // probe pipeline
  logic              l2_issue_q;
  logic              l2_btb_q;
  logic              l2_ota_q;
  logic              l2_last_q;
  logic              l2_slot_q;
  work_t             l2_job_q;
  logic              l3_btb_q;
  logic              l3_ota_q;
  logic              l3_last_q;
  logic              l3_slot_q;
  work_t             l3_job_q;
  logic              l3_probed_btb_q;
  logic              l3_even_q;
  logic              l3_kept_btb_q;
  logic              l3_kept_ota_q;
  logic              l3_btb_parity_q;
  logic              l3_ota_parity_q;
  logic [3:0]        l3_rewrite_way_q;
  logic [1:0]        l3_age_way_q;
  logic [1:0]        age_way;

  // results of a probe that issued before its training's last one. Only the training that issues
  // can have a probe outstanding, so one copy serves both slots.
  btb_found_t        kept_btb_q;
  logic              kept_ota_age_q;
  logic [3:0]        kept_ota_way_q;
  logic [1:0]        kept_age_way_q;
  ota_entry_t        kept_aged_word_q;
  logic              same_sets_q;

  logic [1:0][1:0]   age_pointer_q;
  logic [1:0][1:0]   age_pointer_next;
  logic [1:0][1:0]   victim_pointer_q;

  // L3 decision
  work_t             job;
  probe_way_t [3:0]  ways;
  logic [3:0]        way_match;
  logic [3:0]        way_usable;
  btb_found_t        fresh_btb;
  btb_found_t        found;
  logic [3:0]        way_equal_held;
  logic [3:0]        way_equal_written;
  logic              fresh_equal_held;
  logic              fresh_equal_written;
  logic              kept_equal_held;
  logic              kept_equal_written;
  logic              held_hit;
  logic              region_hit;
  logic              equal_held;
  logic              equal_written;
  logic [3:0]        fresh_free;
  logic              fresh_age;
  logic [3:0]        fresh_choice;
  logic [3:0]        fresh_ota_way;
  ota_entry_t        fresh_aged_word;
  logic [1:0]        ota_age_way;
  logic [4:0]        region;
  logic              target_equal;
  decision_t [1:0]   option;
  decision_t         decision;
  logic              finish_btb;
  logic              finish_rewrite;
  logic              btb_write;
  logic              btb_allocate;
  logic              ota_allocate;
  logic [1:0]        hysteresis;
  logic              polymorphic;
  logic [2:0]        branch_type;
  logic [3:0]        victim_way;
  btb_entry_t        btb_word;
  logic              region_parity;
  logic              ota_age;
  ota_entry_t        ota_word;
  ota_entry_t        aged_word;
  logic [3:0]        ota_way;
  logic              aging;

  // skid buffer: train_ready depends on its occupancy alone
  assign skid_full = &skid_valid_q;
  assign train_ready = ~skid_full & idle;
  assign accept = train_valid & train_ready;
  // a not-taken branch changes nothing, so it is accepted and dropped
  assign store = accept & train_taken;
  assign skid_write_index = skid_valid_q[skid_head_q] ? ~skid_head_q : skid_head_q;
  // a flush or reset clears the slots that a move during it would fill
  assign move = skid_valid_q[skid_head_q] & ~(&slot_valid_q);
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
    training_t   entry_q;
    logic [42:0] fetch_block;
    logic [8:0]  ota_index;

    // the free entry that the next training would take loads the training ports in every cycle, and
    // its valid bit decides. train_valid arrives too late for the gate's enable setup.
    clock_gate u_gate (
      .clk        (clk),
      .enable     (~skid_full & (skid_write_index == e[0])),
      .test_enable(test_mode),
      .gated_clk  (skid_clk[e])
    );

    always_ff @(posedge skid_clk[e]) begin
      entry_q <= {train_pc[47:1], train_target[47:1], train_type, train_history, train_slot, train_ota_hit,
                  train_ota_way};
    end

    assign skid_q[e] = entry_q;

    // indices of a training: BTB from its own block, OTA from the fetch block and its history
    assign fetch_block = entry_q.pc[47:5] - {42'b0, entry_q.slot};
    assign ota_index = fetch_block[8:0] ^ history_fold9(entry_q.history);

    always_comb begin
      entry_fill[e].btb_bank    = entry_q.pc[5];
      entry_fill[e].btb_set     = entry_q.pc[13:6];
      entry_fill[e].btb_tag     = btb_tag(entry_q.pc[47:14]);
      entry_fill[e].offset      = entry_q.pc[4:1];
      entry_fill[e].ota_bank    = ota_index[0];
      entry_fill[e].ota_set     = ota_index[8:1];
      entry_fill[e].ota_tag     = btb_tag(fetch_block[42:9]) ^ history_fold12(entry_q.history);
      entry_fill[e].target      = entry_q.target;
      entry_fill[e].branch_type = entry_q.branch_type;
      entry_fill[e].ota_way     = entry_q.ota_way;
    end
  end

  assign fill = entry_fill[skid_head_q];

  // set conflict between the two slots, compared as a training moves in
  always_ff @(posedge clk) begin
    if (move) begin
      same_sets_q <= ((fill.btb_bank == work_q[~fill_index].btb_bank) & (fill.btb_set == work_q[~fill_index].btb_set))
                   | ((fill.ota_bank == work_q[~fill_index].ota_bank) & (fill.ota_set == work_q[~fill_index].ota_set));
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_work
    work_t job_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (move & (fill_index == s[0])),
      .test_enable(test_mode),
      .gated_clk  (work_clk[s])
    );

    always_ff @(posedge work_clk[s]) begin
      job_q <= fill;
    end

    assign work_q[s] = job_q;
  end

  // issue, one training a cycle, the older one while it has a probe left
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      has_work[s] = slot_valid_q[s] & (pending_btb_q[s] | pending_ota_q[s] | pending_rewrite_q[s]);
      conflict[s] = slot_valid_q[1 - s] & (oldest_q != s[0]) & same_sets_q;
      credit[s] = reserved_q[s] | ((reserved_q[1 - s] & slot_valid_q[1 - s]) ? free_four : free_two);
    end
  end

  assign saturated = {wait_q[1][5], wait_q[0][5]};

  // the older training with work left issues, chosen a cycle ahead from the next slot state
  assign choose = choose_q;
  assign go = has_work[choose] & ~conflict[choose] & credit[choose];

  assign btb_probe_request = go & pending_btb_q[choose];
  assign btb_probe_bank    = probe_btb_bank_q;
  assign btb_probe_set     = probe_btb_set_q;
  assign chosen_wait       = wait_q[choose];
  assign btb_probe_aged    = |chosen_wait[5:1];
  assign ota_probe_request = go & pending_ota_q[choose];
  assign ota_probe_bank    = probe_ota_bank_q;
  assign ota_probe_set     = probe_ota_set_q;
  assign ota_probe_aged    = chosen_wait[5];
  assign ota_probe_same_set = probe_ota_set_q == l1_ota_set;

  // the two probes of a training issue together when both banks grant them
  assign btb_issue     = btb_probe_request & btb_probe_grant;
  assign ota_issue     = ota_probe_request & ota_probe_grant;
  assign rewrite_issue = go & pending_rewrite_q[choose];
  assign any_issue     = btb_issue | ota_issue | rewrite_issue;
  assign last_issue    = any_issue & (btb_issue | ~pending_btb_q[choose]) & (ota_issue | ~pending_ota_q[choose]);

  // a training retires at its push
  assign retired[0] = l3_last_q & ~l3_slot_q;
  assign retired[1] = l3_last_q & l3_slot_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_valid[s] = (slot_valid_q[s] & ~retired[s]) | (move & (fill_index == s[0]));
    end
  end

  // next slot state before a reset or flush clears it. The issue choice and the probe's sets are taken
  // from it, since a cleared trainer has no work and ignores both.
  always_comb begin
    retained_btb     = pending_btb_q;
    retained_ota     = pending_ota_q;
    retained_rewrite = pending_rewrite_q;
    next_oldest      = oldest_q;
    for (int s = 0; s < 2; s++) begin
      if (move & (fill_index == s[0])) begin
        retained_btb[s]     = ~(fill.branch_type[2] & skid_q[skid_head_q].ota_hit);
        retained_ota[s]     = fill.branch_type[2] & ~skid_q[skid_head_q].ota_hit;
        retained_rewrite[s] = fill.branch_type[2] & skid_q[skid_head_q].ota_hit;
      end else if (choose == s[0]) begin
        if (btb_issue) begin
          retained_btb[s] = 1'b0;
        end
        if (ota_issue) begin
          retained_ota[s] = 1'b0;
        end
        if (rewrite_issue) begin
          retained_rewrite[s] = 1'b0;
        end
      end
    end
    if (move & next_valid[~fill_index]) begin
      next_oldest = ~fill_index;
    end else if (next_valid[0] ^ next_valid[1]) begin
      next_oldest = next_valid[1];
    end
  end

  always_comb begin
    if (rst | blank) begin
      valid_next           = '0;
      pending_btb_next     = '0;
      pending_ota_next     = '0;
      pending_rewrite_next = '0;
      oldest_next          = 1'b0;
    end else begin
      valid_next           = next_valid;
      pending_btb_next     = retained_btb;
      pending_ota_next     = retained_ota;
      pending_rewrite_next = retained_rewrite;
      oldest_next          = next_oldest;
    end
  end

  assign has_work_next = next_valid & (retained_btb | retained_ota | retained_rewrite);
  assign choose_next = has_work_next[next_oldest] ? next_oldest : ~next_oldest;

  // the probe's banks and sets are registered copies of the chosen slot's, so that the forward
  // compares start from flops
  assign chosen_fill = move & (fill_index == choose_next);

  always_ff @(posedge clk) begin
    if (chosen_fill) begin
      probe_btb_bank_q <= fill.btb_bank;
      probe_btb_set_q  <= fill.btb_set;
      probe_ota_bank_q <= fill.ota_bank;
      probe_ota_set_q  <= fill.ota_set;
    end else begin
      probe_btb_bank_q <= work_q[choose_next].btb_bank;
      probe_btb_set_q  <= work_q[choose_next].btb_set;
      probe_ota_bank_q <= work_q[choose_next].ota_bank;
      probe_ota_set_q  <= work_q[choose_next].ota_set;
    end
  end

  always_ff @(posedge clk) begin
    slot_valid_q      <= valid_next;
    pending_btb_q     <= pending_btb_next;
    pending_ota_q     <= pending_ota_next;
    pending_rewrite_q <= pending_rewrite_next;
    oldest_q          <= oldest_next;
    choose_q          <= choose_next;
  end

  always_ff @(posedge clk) begin
    if (rst | blank) begin
      probed_btb_q <= '0;
      reserved_q   <= '0;
      wait_q       <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (move & (fill_index == s[0])) begin
          probed_btb_q[s] <= ~(fill.branch_type[2] & skid_q[skid_head_q].ota_hit);
          reserved_q[s]   <= 1'b0;
          wait_q[s]       <= '0;
        end else begin
          if ((choose == s[0]) & any_issue) begin
            reserved_q[s] <= 1'b1;
          end
          // the wait runs from the first cycle in the slot until the last probe, saturating at 32
          if (has_work[s] & ~saturated[s]) begin
            wait_q[s] <= wait_q[s] + 6'd1;
          end
        end
      end
    end
  end

  // probe pipeline
  always_ff @(posedge clk) begin
    if (rst | blank) begin
      l2_issue_q    <= 1'b0;
      l2_btb_q      <= 1'b0;
      l2_ota_q      <= 1'b0;
      l2_last_q     <= 1'b0;
      l3_btb_q      <= 1'b0;
      l3_ota_q      <= 1'b0;
      l3_last_q     <= 1'b0;
      l3_kept_btb_q <= 1'b1;
      l3_kept_ota_q <= 1'b1;
    end else begin
      l2_issue_q    <= any_issue;
      l2_btb_q      <= btb_issue;
      l2_ota_q      <= ota_issue;
      l2_last_q     <= last_issue;
      l3_btb_q      <= l2_btb_q;
      l3_ota_q      <= l2_ota_q;
      l3_last_q     <= l2_last_q;
      l3_kept_btb_q <= ~l2_btb_q;
      l3_kept_ota_q <= ~l2_ota_q;
    end
  end

  // the chosen slot's job is taken in every cycle, and only an issue carries it into L3, so that the
  // issue decision does not reach the job's enables
  always_ff @(posedge clk) begin
    l2_slot_q <= choose;
    l2_job_q  <= work_q[choose];
  end

  // L3 copies of the job's terms, so that the decision starts from flops
  always_ff @(posedge clk) begin
    if (l2_issue_q) begin
      l3_slot_q        <= l2_slot_q;
      l3_job_q         <= l2_job_q;
      l3_probed_btb_q  <= probed_btb_q[l2_slot_q];
      l3_even_q        <= ~l2_job_q.btb_bank;
      l3_btb_parity_q  <= parity_bit({1'b1, l2_job_q.btb_tag, 3'b000, l2_job_q.offset, 2'b00, 1'b0, 5'b00000,
                                      l2_job_q.target[35:1]});
      l3_ota_parity_q  <= parity_bit({1'b1, l2_job_q.ota_tag, 1'b0, 9'b0, 5'b00000, l2_job_q.target[35:1]});
      l3_rewrite_way_q <= 4'b0001 << l2_job_q.ota_way;
    end
    l3_age_way_q <= age_way;
  end

  assign btb_probe_tag      = l2_job_q.btb_tag;
  assign btb_probe_offset   = l2_job_q.offset;
  assign btb_probe_target   = l2_job_q.target[35:1];
  assign ota_probe_bank_l2  = l2_job_q.ota_bank;
  assign ota_probe_tag      = l2_job_q.ota_tag;
  assign region_match_upper = l2_job_q.target[47:36];

  // aging pointer as the push will find it, with an aging push at the end of this cycle applied
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      age_pointer_next[b] = age_pointer_q[b];
      if (aging & (job.ota_bank == b[0])) begin
        age_pointer_next[b] = ota_age_way + 2'd1;
      end
    end
  end

  // the probe in L2 reads the word at its bank's pointer, or at the next way when the push ahead of
  // it ages that bank. Both words are selected ahead of the late aging decision.
  assign age_way_held  = age_pointer_q[l2_job_q.ota_bank];
  assign age_way_moved = ota_age_way + 2'd1;
  assign age_moved     = aging & (job.ota_bank == l2_job_q.ota_bank);
  assign age_way       = age_moved ? age_way_moved : age_way_held;

  // BTB probe result of this cycle
  assign job = l3_job_q;
  assign ways = l3_even_q ? bank_probe_ways[0] : bank_probe_ways[1];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_match[w]  = ways[w].match;
      way_usable[w] = ways[w].usable;
      way_equal_held[w]    = ways[w].same_target & (ways[w].region == region_held);
      way_equal_written[w] = ways[w].same_target & (ways[w].region == region_written);
    end
  end

  always_comb begin
    logic [3:0] select;
    select = lowest4(way_match);
    victim_way = (&way_usable) ? (4'b0001 << (l3_even_q ? victim_pointer_q[0] : victim_pointer_q[1]))
                               : lowest4(~way_usable);
    fresh_btb = '0;
    fresh_btb.match = |way_match;
    fresh_btb.way = fresh_btb.match ? select : victim_way;
    for (int w = 0; w < 4; w++) begin
      if (select[w]) begin
        fresh_btb.same_target = ways[w].same_target;
        fresh_btb.region      = ways[w].region;
        fresh_btb.branch_type = ways[w].branch_type;
        fresh_btb.hysteresis  = ways[w].hysteresis;
        fresh_btb.polymorphic = ways[w].polymorphic;
      end
    end
    fresh_equal_held    = |(select & way_equal_held);
    fresh_equal_written = |(select & way_equal_written);
  end

  // OTA probe result of this cycle: allocation way, or the aged word at the bank's pointer
  assign fresh_free = ~ota_probe_usable | ~ota_probe_useful;
  assign fresh_age = ~(|ota_probe_match) & ~(|fresh_free);
  assign fresh_choice = (|ota_probe_match) ? lowest4(ota_probe_match) : lowest4(fresh_free);
  assign fresh_ota_way = fresh_age ? (4'b0001 << l3_age_way_q) : fresh_choice;

  always_comb begin
    fresh_aged_word = ota_age_word;
    fresh_aged_word.useful = 1'b0;
    fresh_aged_word.parity = ~fresh_aged_word.parity;
  end

  // kept results, with the OTA allocation already resolved
  always_ff @(posedge clk) begin
    if (l3_btb_q) begin
      kept_btb_q <= fresh_btb;
    end
    if (l3_ota_q) begin
      kept_ota_age_q   <= fresh_age;
      kept_ota_way_q   <= fresh_ota_way;
      kept_age_way_q   <= l3_age_way_q;
      kept_aged_word_q <= fresh_aged_word;
    end
  end

  assign kept_equal_held    = kept_btb_q.same_target & (kept_btb_q.region == region_held);
  assign kept_equal_written = kept_btb_q.same_target & (kept_btb_q.region == region_written);
  assign found = l3_kept_btb_q ? kept_btb_q : fresh_btb;
  assign ota_age = l3_kept_ota_q ? kept_ota_age_q : fresh_age;
  assign ota_age_way = l3_kept_ota_q ? kept_age_way_q : l3_age_way_q;
  assign aged_word = l3_kept_ota_q ? kept_aged_word_q : fresh_aged_word;

  // region match: the written form wins when the allocation ahead wrote the matched value
  assign held_hit   = region_held_hit & ~region_written_lost;
  assign region_hit = region_written_same | held_hit;
  assign region     = region_written_same ? region_written : (held_hit ? region_held : region_free);
  assign region_parity = region_written_same ? (^region_written) : (held_hit ? (^region_held) : (^region_free));

  // the target compare against each form of the region match. The correction picks between them,
  // and the compare picks between the two outcomes of the policy, so both meet only the last muxes.
  assign equal_held    = (l3_kept_btb_q ? kept_equal_held : fresh_equal_held) & held_hit;
  assign equal_written = l3_kept_btb_q ? kept_equal_written : fresh_equal_written;
  assign target_equal  = region_written_same ? equal_written : equal_held;

  // training policy
  assign finish_btb = l3_last_q & l3_probed_btb_q;
  assign finish_rewrite = l3_last_q & ~l3_probed_btb_q;

  function automatic decision_t policy(input btb_found_t entry, input logic [2:0] kind, input logic equal);
    logic indirect;
    indirect = kind[2];
    policy.branch_type  = entry.branch_type;
    policy.hysteresis   = entry.hysteresis;
    policy.polymorphic  = entry.polymorphic;
    policy.btb_write    = 1'b1;
    policy.btb_allocate = 1'b0;
    policy.ota_allocate = 1'b0;
    if (~entry.match) begin
      policy.branch_type  = kind;
      policy.hysteresis   = 2'd1;
      policy.polymorphic  = 1'b0;
      policy.btb_allocate = 1'b1;
    end else if (entry.polymorphic & indirect) begin
      if (equal) begin
        if (entry.hysteresis == 2'd3) begin
          policy.polymorphic = 1'b0;
        end else begin
          policy.hysteresis = entry.hysteresis + 2'd1;
        end
      end else begin
        policy.hysteresis   = 2'd0;
        policy.ota_allocate = 1'b1;
      end
    end else if (equal) begin
      policy.hysteresis = entry.hysteresis + {1'b0, entry.hysteresis != 2'd3};
      policy.btb_write  = entry.hysteresis != 2'd3;
    end else if (~indirect) begin
      policy.hysteresis = 2'd1;
    end else if (entry.hysteresis != 2'd0) begin
      policy.hysteresis = entry.hysteresis - 2'd1;
    end else begin
      policy.polymorphic  = 1'b1;
      policy.ota_allocate = 1'b1;
    end
    policy.parity = ^{policy.branch_type, policy.hysteresis, policy.polymorphic};
  endfunction

  assign option[0] = policy(found, job.branch_type, 1'b0);
  assign option[1] = policy(found, job.branch_type, 1'b1);

  assign decision       = option[target_equal];
  assign branch_type    = decision.branch_type;
  assign hysteresis     = decision.hysteresis;
  assign polymorphic    = decision.polymorphic;
  assign btb_write      = decision.btb_write;
  assign btb_allocate   = decision.btb_allocate;
  assign ota_allocate   = decision.ota_allocate;

  // a kept target is the training's own, so tag, offset, region and target never come from the probe
  always_comb begin
    btb_word.valid       = 1'b1;
    btb_word.tag         = job.btb_tag;
    btb_word.branch_type = branch_type;
    btb_word.offset      = job.offset;
    btb_word.hysteresis  = hysteresis;
    btb_word.polymorphic = polymorphic;
    btb_word.region      = region;
    btb_word.target      = job.target[35:1];
    btb_word.parity      = l3_btb_parity_q ^ region_parity ^ decision.parity;
  end

  // OTA allocation: the tag's own way, else the lowest invalid or not useful way, else age one way
  assign aging = finish_btb & ota_age & ota_allocate;

  always_comb begin
    ota_word = '0;
    ota_word.valid  = 1'b1;
    ota_word.tag    = job.ota_tag;
    ota_word.useful = ~l3_probed_btb_q;
    ota_word.region = region;
    ota_word.target = job.target[35:1];
    ota_word.parity = l3_ota_parity_q ^ region_parity ^ ~l3_probed_btb_q;
    if (~l3_probed_btb_q) begin
      ota_way = l3_rewrite_way_q;
    end else begin
      if (ota_age) begin
        ota_word = aged_word;
      end
      ota_way = l3_kept_ota_q ? kept_ota_way_q : fresh_ota_way;
    end
  end

  assign region_allocate_upper = job.target[47:36];

  // without a region hit the target compare fails, and every rule then writes a new target
  assign region_allocate = l3_last_q & ~region_hit;

  assign push_cycle     = l3_last_q;
  assign push_btb_valid = finish_btb & btb_write;
  assign push_btb_bank  = job.btb_bank;
  assign push_btb_way   = found.way;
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
        victim_pointer_q[job.btb_bank] <= victim_pointer_q[job.btb_bank] + 2'd1;
      end
      age_pointer_q <= age_pointer_next;
    end
  end

endmodule
