`timescale 1ns/1ps

module alaotra_btb_rate_tb #(
  parameter int UB_DEPTH = 16
);

  localparam int RESET_CLK_CYCLES = 14;
  localparam int RESET_HCLK_CYCLES = 4;
  localparam int RING = 64;

  // workload shape
  localparam int LOOPS = 10;
  localparam int LOOP_CYCLES = 1200;
  localparam int ITERATIONS = LOOP_CYCLES / 2;
  localparam int WORKLOAD_CYCLES = LOOPS * LOOP_CYCLES;
  localparam int WINDOW_START = 600;
  localparam int WINDOW_END = 12000;
  localparam int OFFER_PERIOD = 4;
  localparam int QUEUE_ENTRIES = 2;
  localparam bit [2:0] K_IJUMP = 3'b100;
  localparam bit [3:0] BRANCH_OFFSET = 4'd6;
  localparam real RATE_GOAL = 0.25;

  typedef struct {
    bit        valid;
    bit        branch_block;
    int        loop_index;
    bit [47:0] addr;
    bit [63:0] history;
    longint    edge_n;
  } fetch_t;

  typedef struct {
    bit        valid;
    bit [1:0]  lookup;
    bit [1:0]  hit;
    bit [3:0]  offset0;
    bit [2:0]  type0;
    bit [47:0] target0;
    bit [1:0]  way0;
    bit        ota_lookup;
    bit        ota_hit;
    bit [1:0]  ota_way;
    bit        ota_slot;
  } prediction_t;

  typedef struct {
    bit [47:0] pc;
    bit [47:0] target;
    bit [63:0] history;
    bit        hit;
    bit [1:0]  way;
    bit        ota_hit;
    bit [1:0]  ota_way;
  } training_t;

  // ports
  logic        clk;
  logic        rst_n;
  logic        fetch_valid;
  logic [47:0] fetch_addr;
  logic [63:0] fetch_history;
  logic        pred_valid;
  logic [1:0]  pred_lookup;
  logic [1:0]  pred_hit;
  logic [3:0]  pred_offset0;
  logic [3:0]  pred_offset1;
  logic [2:0]  pred_type0;
  logic [2:0]  pred_type1;
  logic [47:0] pred_target0;
  logic [47:0] pred_target1;
  logic [1:0]  pred_way0;
  logic [1:0]  pred_way1;
  logic        pred_ota_lookup;
  logic        pred_ota_hit;
  logic [1:0]  pred_ota_way;
  logic        pred_ota_slot;
  logic        train_valid;
  logic        train_ready;
  logic [47:0] train_pc;
  logic [47:0] train_target;
  logic [2:0]  train_type;
  logic        train_taken;
  logic [63:0] train_history;
  logic        train_slot;
  logic        train_hit;
  logic [1:0]  train_way;
  logic        train_ota_hit;
  logic [1:0]  train_ota_way;
  logic        hclk;
  logic        hresetn;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        bist_done;
  logic        bist_fail;
  logic [7:0]  scan_out;

  // inputs change a little after the edge that drives them
  wire        rst_n_pin;
  wire        fetch_valid_pin;
  wire [47:0] fetch_addr_pin;
  wire [63:0] fetch_history_pin;
  wire        train_valid_pin;
  wire [47:0] train_pc_pin;
  wire [47:0] train_target_pin;
  wire [2:0]  train_type_pin;
  wire        train_taken_pin;
  wire [63:0] train_history_pin;
  wire        train_slot_pin;
  wire        train_hit_pin;
  wire [1:0]  train_way_pin;
  wire        train_ota_hit_pin;
  wire [1:0]  train_ota_way_pin;
  wire        hresetn_pin;
  assign #0.05 rst_n_pin = rst_n;
  assign #0.05 fetch_valid_pin = fetch_valid;
  assign #0.05 fetch_addr_pin = fetch_addr;
  assign #0.05 fetch_history_pin = fetch_history;
  assign #0.05 train_valid_pin = train_valid;
  assign #0.05 train_pc_pin = train_pc;
  assign #0.05 train_target_pin = train_target;
  assign #0.05 train_type_pin = train_type;
  assign #0.05 train_taken_pin = train_taken;
  assign #0.05 train_history_pin = train_history;
  assign #0.05 train_slot_pin = train_slot;
  assign #0.05 train_hit_pin = train_hit;
  assign #0.05 train_way_pin = train_way;
  assign #0.05 train_ota_hit_pin = train_ota_hit;
  assign #0.05 train_ota_way_pin = train_ota_way;
  assign #0.05 hresetn_pin = hresetn;

  alaotra_btb #(.UB_DEPTH(UB_DEPTH)) dut (
    .clk(clk), .rst_n(rst_n_pin),
    .fetch_valid(fetch_valid_pin), .fetch_addr(fetch_addr_pin), .fetch_history(fetch_history_pin),
    .pred_valid(pred_valid), .pred_lookup(pred_lookup), .pred_hit(pred_hit),
    .pred_offset0(pred_offset0), .pred_offset1(pred_offset1),
    .pred_type0(pred_type0), .pred_type1(pred_type1),
    .pred_target0(pred_target0), .pred_target1(pred_target1),
    .pred_way0(pred_way0), .pred_way1(pred_way1),
    .pred_ota_lookup(pred_ota_lookup), .pred_ota_hit(pred_ota_hit),
    .pred_ota_way(pred_ota_way), .pred_ota_slot(pred_ota_slot),
    .train_valid(train_valid_pin), .train_ready(train_ready),
    .train_pc(train_pc_pin), .train_target(train_target_pin), .train_type(train_type_pin),
    .train_taken(train_taken_pin), .train_history(train_history_pin), .train_slot(train_slot_pin),
    .train_hit(train_hit_pin), .train_way(train_way_pin),
    .train_ota_hit(train_ota_hit_pin), .train_ota_way(train_ota_way_pin),
    .hclk(hclk), .hresetn(hresetn_pin), .hsel(1'b0), .haddr(12'h0), .htrans(2'b00),
    .hwrite(1'b0), .hsize(3'b010), .hwdata(32'h0), .hready(1'b1),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .bist_start(1'b0), .bist_done(bist_done), .bist_fail(bist_fail),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h0), .scan_out(scan_out)
  );

  // run control
  string  unit;
  string  variant;
  real    clk_half;
  longint cyc;
  int     failures;

  initial begin
    clk = 0;
    #0.01;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    hclk = 0;
    #0.377;
    forever #1.25 hclk = ~hclk;
  end

  function automatic void fail(input string why);
    $display("BENCH FAIL: %s (unit %s, variant %s, UB_DEPTH %0d, clk cycle %0d)", why, unit, variant, UB_DEPTH, cyc);
    failures++;
    if (failures > 20) $finish;
  endfunction

  // folds
  function automatic bit [8:0] fold9(bit [63:0] h);
    return h[8:0] ^ h[17:9] ^ h[26:18] ^ h[35:27] ^ h[44:36] ^ h[53:45] ^ h[62:54] ^ {8'b0, h[63]};
  endfunction

  function automatic bit [8:0] ota_index(bit [42:0] b0, bit [63:0] h);
    return b0[8:0] ^ fold9(h);
  endfunction

  function automatic bit [63:0] scramble(bit [63:0] x);
    bit [63:0] z;
    z = x + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // a history from start whose OTA index for block b0 is the one given
  function automatic bit [63:0] history_for(bit [42:0] b0, bit [8:0] index, bit [63:0] start);
    bit [63:0] h;
    h = start;
    h[8:0] = index ^ b0[8:0] ^ fold9(h) ^ h[8:0];
    if (ota_index(b0, h) != index) fail("bench history construction");
    return h;
  endfunction

  // loops: block A holds the trained indirect jump, block B holds no branch
  bit [42:0] block_a [LOOPS];
  bit [42:0] block_b [LOOPS];
  bit [7:0]  set_a [LOOPS];
  bit [7:0]  set_b [LOOPS];
  bit        bank_a;
  bit        bank_b;
  bit [63:0] settled_a [LOOPS];
  bit [63:0] settled_b [LOOPS];
  int        settling_iterations;
  bit [63:0] settling_a [LOOPS][ITERATIONS];
  bit [63:0] settling_b [LOOPS][ITERATIONS];
  bit [47:0] target_pair [LOOPS][2];

  function automatic void build_loops();
    bit [63:0] z;
    for (int l = 0; l < LOOPS; l++) begin
      z = scramble(64'(2 * l + 1));
      block_a[l] = z[42:0];
      z = scramble(64'(2 * l + 2));
      block_b[l] = z[42:0];
      set_a[l] = 8'(8'h08 + 8 * l);
      set_b[l] = 8'(8'h0c + 8 * l);
      settled_a[l] = history_for(block_a[l], {set_a[l], bank_a}, scramble(64'(100 + l)));
      settled_b[l] = history_for(block_b[l], {set_b[l], bank_b}, scramble(64'(200 + l)));
      // while the history settles the index keeps its bank and moves over sets 0x80 to 0xff
      for (int i = 0; i < settling_iterations; i++) begin
        settling_a[l][i] = history_for(block_a[l], {8'(8'h80 + i % 64), bank_a}, scramble(64'(1000 + ITERATIONS * l + i)));
        settling_b[l][i] = history_for(block_b[l], {8'(8'hc0 + i % 64), bank_b}, scramble(64'(9000 + ITERATIONS * l + i)));
      end
      z = scramble(64'(300 + l));
      target_pair[l][0] = {12'h0a5, z[35:1], 1'b0};
      z = scramble(64'(400 + l));
      target_pair[l][1] = {12'h0a6, z[35:1], 1'b0};
    end
    for (int l = 0; l < LOOPS; l++)
      for (int k = 0; k < LOOPS; k++)
        if ((l != k && block_a[l] == block_a[k]) || block_a[l] == block_b[k] || block_a[l] + 43'd1 == block_b[k]
            || block_b[l] + 43'd1 == block_a[k])
          fail($sformatf("loops %0d and %0d share a block", l, k));
  endfunction

  function automatic fetch_t workload_fetch(longint w, longint n);
    fetch_t f;
    int l;
    int i;
    f.valid = 1;
    f.edge_n = n;
    l = int'(w / LOOP_CYCLES);
    i = int'((w % LOOP_CYCLES) / 2);
    f.loop_index = l;
    f.branch_block = (w % 2 == 0);
    if (f.branch_block) begin
      f.addr = {block_a[l], 5'b0};
      f.history = (i < settling_iterations) ? settling_a[l][i] : settled_a[l];
    end else begin
      f.addr = {block_b[l], 5'b0};
      f.history = (i < settling_iterations) ? settling_b[l][i] : settled_b[l];
    end
    return f;
  endfunction

  // outputs as seen in the cycle before an edge
  bit          seen_ready;
  prediction_t seen;

  always @(negedge clk) begin
    seen_ready = train_ready;
    seen.valid = pred_valid;
    seen.lookup = pred_lookup;
    seen.hit = pred_hit;
    seen.offset0 = pred_offset0;
    seen.type0 = pred_type0;
    seen.target0 = pred_target0;
    seen.way0 = pred_way0;
    seen.ota_lookup = pred_ota_lookup;
    seen.ota_hit = pred_ota_hit;
    seen.ota_way = pred_ota_way;
    seen.ota_slot = pred_ota_slot;
  end

  // state of the run
  bit          running;
  bit          finished;
  longint      start_edge;
  fetch_t      sent [RING];
  prediction_t answer [RING];
  bit          answered [RING];
  training_t   queue [$];
  training_t   presented;
  bit          presenting;
  longint      generated;
  longint      dropped;
  longint      accepted;
  longint      backlog_at_end;
  int          next_target [LOOPS];

  // counts over the window
  longint window_fetches;
  longint window_on_bank;
  longint window_on_loop_sets;
  longint window_settling;
  longint window_predictions;
  longint window_lookups;
  longint window_ota_lookups;
  longint window_ota_hits;
  longint window_generated;
  longint window_dropped;
  longint window_accepted;
  longint window_offered_ota_hit;
  longint window_offered_ota_miss;
  longint loop_accepted [LOOPS];
  longint last_accept;
  int     gap_count [int];
  int     pair_count [int];
  int     previous_gap;

  function automatic bit in_window(longint w);
    return w >= WINDOW_START && w < WINDOW_END;
  endfunction

  // fetch as the block samples it
  function automatic void count_fetch(longint w);
    bit [42:0] b0;
    bit [8:0] index;
    int l;
    int i;
    bit a;
    if (!in_window(w)) return;
    b0 = fetch_addr_pin[47:5];
    index = ota_index(b0, fetch_history_pin);
    l = int'(w / LOOP_CYCLES);
    i = int'((w % LOOP_CYCLES) / 2);
    a = (b0 == block_a[l]);
    if (!a && b0 != block_b[l])
      fail($sformatf("fetch %h at workload cycle %0d is not a block of loop %0d", fetch_addr_pin, w, l));
    window_fetches++;
    if (index[0] == (a ? bank_a : bank_b)) window_on_bank++;
    if (index[8:1] == set_a[l] || index[8:1] == set_b[l]) window_on_loop_sets++;
    if (i < settling_iterations) window_settling++;
  endfunction

  function automatic void check_prediction(fetch_t f, prediction_t p, longint w);
    if (!p.valid) begin
      fail($sformatf("fetch %h sampled at workload cycle %0d got no prediction", f.addr, w));
      return;
    end
    if ($isunknown({p.lookup, p.hit, p.ota_lookup, p.ota_hit})) fail("prediction control outputs unknown");
    if (p.hit[1] || (p.hit[0] && !f.branch_block))
      fail($sformatf("fetch %h at workload cycle %0d hit a block that holds no trained branch", f.addr, w));
    if (p.hit[0] && (p.offset0 != BRANCH_OFFSET || p.type0 != K_IJUMP))
      fail($sformatf("fetch %h: offset %0d type %b, trained offset %0d type %b", f.addr, p.offset0, p.type0,
                     BRANCH_OFFSET, K_IJUMP));
    if (p.hit[0] && p.target0 != target_pair[f.loop_index][0] && p.target0 != target_pair[f.loop_index][1])
      fail($sformatf("fetch %h: target %h is neither trained target", f.addr, p.target0));
    if (p.ota_hit && (!p.hit[0] || p.ota_slot != 0))
      fail($sformatf("fetch %h: OTA replacement without a hit on lookup 0", f.addr));
    if (!in_window(w)) return;
    window_predictions++;
    window_lookups += p.lookup[0] + p.lookup[1];
    window_ota_lookups += p.ota_lookup;
    window_ota_hits += p.ota_hit;
  endfunction

  // branch unit: a training from the latest prediction of block A that is back
  function automatic void branch_unit(longint c, longint w);
    training_t t;
    int found;
    fetch_t f;
    prediction_t p;
    // start five edges back, as the workload bench does. From four, the split loop locks into training
    // only from fetches whose lookup 0 a probe displaced, and no training carries train_ota_hit
    found = -1;
    for (int back = 5; back < RING && found < 0; back++) begin
      int k;
      k = int'((c - back) % RING);
      if (sent[k].valid && sent[k].edge_n == c - back && sent[k].branch_block && answered[k]) found = k;
    end
    if (found < 0) return;
    f = sent[found];
    p = answer[found];
    t.pc = {f.addr[47:5], BRANCH_OFFSET, 1'b0};
    t.target = target_pair[f.loop_index][next_target[f.loop_index]];
    next_target[f.loop_index] = 1 - next_target[f.loop_index];
    t.history = f.history;
    t.hit = p.lookup[0] && p.hit[0] && p.offset0 == BRANCH_OFFSET;
    t.way = p.way0;
    t.ota_hit = t.hit && p.ota_hit && p.ota_slot == 1'b0;
    t.ota_way = p.ota_way;
    generated++;
    if (in_window(w)) begin
      window_generated++;
      if (t.ota_hit) window_offered_ota_hit++;
      else window_offered_ota_miss++;
    end
    if (unit == "drop" && queue.size() >= QUEUE_ENTRIES) begin
      dropped++;
      if (in_window(w)) window_dropped++;
      return;
    end
    queue.push_back(t);
  endfunction

  function automatic void note_acceptance(longint c, longint w);
    int gap;
    accepted++;
    if (!in_window(w)) return;
    window_accepted++;
    loop_accepted[w / LOOP_CYCLES]++;
    if (last_accept >= 0) begin
      gap = int'(c - last_accept);
      if (!gap_count.exists(gap)) gap_count[gap] = 0;
      gap_count[gap]++;
      if (previous_gap > 0) begin
        if (!pair_count.exists(previous_gap + gap)) pair_count[previous_gap + gap] = 0;
        pair_count[previous_gap + gap]++;
      end
      previous_gap = gap;
    end
    last_accept = c;
  endfunction

  // the engine: outputs of the cycle just ended, then the inputs of the next
  always @(posedge clk) begin
    longint c;
    longint w;
    fetch_t f;
    c = cyc;
    cyc = cyc + 1;

    if (running) begin
      w = c - start_edge;
      if (w > WORKLOAD_CYCLES + 200) begin
        fail("watchdog: the run did not reach the end of its window");
        $finish;
      end

      if (w >= 0 && w < WORKLOAD_CYCLES) begin
        if (fetch_valid_pin !== 1'b1) fail($sformatf("no fetch at workload cycle %0d", w));
        count_fetch(w);
      end

      // prediction for the fetch sampled four edges earlier
      f = sent[(c - 4) % RING];
      if (f.valid && f.edge_n == c - 4) begin
        answer[(c - 4) % RING] = seen;
        answered[(c - 4) % RING] = 1;
        check_prediction(f, seen, w - 4);
      end else if (seen.valid !== 1'b0) begin
        fail("pred_valid without a fetch four edges earlier");
      end

      if (presenting && seen_ready === 1'b1) begin
        presenting = 0;
        note_acceptance(c, w);
      end

      if (w == WINDOW_END) begin
        backlog_at_end = generated - dropped - accepted;
        finished = 1;
      end

      if (w >= 0 && w < WORKLOAD_CYCLES && w % OFFER_PERIOD == 0) branch_unit(c, w);
      if (!presenting && queue.size() > 0) begin
        presented = queue.pop_front();
        presenting = 1;
      end
      train_valid = presenting;
      train_pc = presented.pc;
      train_target = presented.target;
      train_type = K_IJUMP;
      train_taken = 1;
      train_history = presented.history;
      train_slot = 0;
      train_hit = presented.hit;
      train_way = presented.way;
      train_ota_hit = presented.ota_hit;
      train_ota_way = presented.ota_way;

      // next fetch, sampled at edge c + 1
      f = '{default: 0};
      if (w + 1 >= 0 && w + 1 < WORKLOAD_CYCLES) f = workload_fetch(w + 1, c + 1);
      f.edge_n = c + 1;
      sent[(c + 1) % RING] = f;
      answered[(c + 1) % RING] = 0;
      fetch_valid = f.valid;
      fetch_addr = f.valid ? f.addr : 48'h0;
      fetch_history = f.valid ? f.history : 64'h0;
    end
  end

  // most frequent keys of a histogram, as text
  function automatic string top_counts(int counts [int], int shown);
    string text;
    int used [int];
    text = "";
    for (int n = 0; n < shown; n++) begin
      int best_key;
      int best;
      best = 0;
      best_key = 0;
      foreach (counts[k]) if (!used.exists(k) && counts[k] > best) begin
        best = counts[k];
        best_key = k;
      end
      if (best == 0) break;
      used[best_key] = 1;
      text = {text, $sformatf(" %0d (x%0d)", best_key, best)};
    end
    return text;
  endfunction

  initial begin
    real period;
    real window;
    real rate;
    real offered;
    real dropped_share;
    real ota_rate;
    real lookup_rate;
    longint expected_fetches;
    longint expected_settling;

    if (!$value$plusargs("unit=%s", unit)) unit = "hold";
    if (!$value$plusargs("variant=%s", variant)) variant = "shared";
    if (!$value$plusargs("period_ns=%f", period)) period = 1.072;
    if (!$value$plusargs("settling_iterations=%d", settling_iterations)) settling_iterations = 64;
    clk_half = period / 2.0;
    cyc = 0;
    failures = 0;
    running = 0;
    finished = 0;
    presenting = 0;
    presented = '{default: 0};
    generated = 0;
    dropped = 0;
    accepted = 0;
    backlog_at_end = -1;
    last_accept = -1;
    previous_gap = 0;
    for (int l = 0; l < LOOPS; l++) begin
      loop_accepted[l] = 0;
      next_target[l] = 0;
    end
    for (int k = 0; k < RING; k++) begin
      sent[k] = '{default: 0};
      answered[k] = 0;
    end
    rst_n = 0;
    hresetn = 0;
    fetch_valid = 0;
    fetch_addr = '0;
    fetch_history = '0;
    train_valid = 0;
    train_pc = '0;
    train_target = '0;
    train_type = '0;
    train_taken = 0;
    train_history = '0;
    train_slot = 0;
    train_hit = 0;
    train_way = 0;
    train_ota_hit = 0;
    train_ota_way = 0;

    if (unit != "hold" && unit != "drop") begin
      fail($sformatf("unknown unit %s, expected hold or drop", unit));
      $finish;
    end
    case (variant)
      "shared": begin
        bank_a = 1;
        bank_b = 1;
      end
      "split": begin
        bank_a = 0;
        bank_b = 1;
      end
      default: begin
        fail($sformatf("unknown variant %s, expected shared or split", variant));
        $finish;
      end
    endcase
    if (settling_iterations < 0 || settling_iterations > ITERATIONS) begin
      fail($sformatf("settling_iterations %0d outside 0 to %0d", settling_iterations, ITERATIONS));
      $finish;
    end
    build_loops();
    $display("rate run: unit %s, variant %s, UB_DEPTH %0d, period %0.3f ns, %0d loops of %0d cycles, history settling over %0d iterations, a training every %0d cycles",
             unit, variant, UB_DEPTH, period, LOOPS, LOOP_CYCLES, settling_iterations, OFFER_PERIOD);

    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        rst_n = 1;
      end
      begin
        repeat (RESET_HCLK_CYCLES + 1) @(posedge hclk);
        hresetn = 1;
      end
    join

    // initialisation flush
    begin
      longint released;
      @(posedge clk);
      released = cyc;
      while (seen_ready !== 1'b1) begin
        @(posedge clk);
        if (cyc - released > 262) begin
          fail("train_ready never rose after the initialisation flush");
          $finish;
        end
      end
    end

    repeat (4) @(posedge clk);
    start_edge = cyc + 1;
    running = 1;
    wait (finished);
    repeat (8) @(posedge clk);
    running = 0;

    // figures
    window = real'(WINDOW_END - WINDOW_START);
    rate = real'(window_accepted) / window;
    offered = real'(window_generated) / window;
    dropped_share = (window_generated > 0) ? real'(window_dropped) / real'(window_generated) : 0.0;
    ota_rate = (window_predictions > 0) ? real'(window_ota_lookups) / real'(window_predictions) : 0.0;
    lookup_rate = (window_predictions > 0) ? real'(window_lookups) / real'(window_predictions) : 0.0;
    for (int l = 0; l < LOOPS; l++)
      $display("loop %0d: blocks %h %h, OTA sets %h %h on banks %0d %0d, histories %h %h, targets %h %h, %0d trainings accepted in the window",
               l, block_a[l], block_b[l], set_a[l], set_b[l], bank_a, bank_b, settled_a[l], settled_b[l],
               target_pair[l][0], target_pair[l][1], loop_accepted[l]);
    $display("window of workload cycles %0d to %0d: %0d fetches, %0d on their OTA bank, %0d on their loop's two sets, %0d while the history settles, %0d OTA replacements",
             WINDOW_START, WINDOW_END, window_fetches, window_on_bank, window_on_loop_sets, window_settling, window_ota_hits);
    $display("trainings: %0d offered in the window (%0d with train_ota_hit), %0d dropped, %0d accepted; %0d generated, %0d dropped and %0d accepted in the run",
             window_generated, window_offered_ota_hit, window_dropped, window_accepted, generated, dropped, accepted);
    $display("acceptance gaps, most frequent:%s", top_counts(gap_count, 4));
    $display("cycles spanned by two acceptances, most frequent:%s", top_counts(pair_count, 3));
    $display("FIGURE trainings_per_cycle %0.4f", rate);
    $display("FIGURE offered_per_cycle %0.4f", offered);
    $display("FIGURE dropped_share %0.4f", dropped_share);
    $display("FIGURE backlog_at_end %0d", backlog_at_end);
    $display("FIGURE indirect_per_cycle %0.4f", ota_rate);
    $display("FIGURE lookups_per_cycle %0.4f", lookup_rate);
    $display("FIGURE window_cycles %0d", WINDOW_END - WINDOW_START);

    // workload checks
    expected_fetches = WINDOW_END - WINDOW_START;
    expected_settling = 0;
    for (longint w = WINDOW_START; w < WINDOW_END; w++)
      if ((w % LOOP_CYCLES) / 2 < settling_iterations) expected_settling++;
    if (window_fetches != expected_fetches || window_predictions != expected_fetches)
      fail($sformatf("%0d fetches and %0d predictions in the window, expected %0d", window_fetches, window_predictions,
                     expected_fetches));
    if (window_on_bank != window_fetches)
      fail($sformatf("%0d of %0d fetches off their OTA bank", window_fetches - window_on_bank, window_fetches));
    if (window_settling != expected_settling || window_on_loop_sets != window_fetches - window_settling)
      fail($sformatf("%0d fetches on the loops' sets and %0d settling, expected %0d and %0d", window_on_loop_sets,
                     window_settling, expected_fetches - expected_settling, expected_settling));
    if (window_generated != (WINDOW_END - WINDOW_START) / OFFER_PERIOD)
      fail($sformatf("%0d trainings offered in the window, expected one every %0d cycles", window_generated, OFFER_PERIOD));
    if (ota_rate < 0.75)
      fail($sformatf("OTA lookups per fetch %0.4f under 0.75, so the lookups do not hold the OTA bank", ota_rate));
    if (window_ota_hits == 0 || window_offered_ota_hit == 0 || window_offered_ota_miss == 0)
      fail("the window needs OTA replacements and trainings both with and without train_ota_hit");

    // rate goal
    if (rate < RATE_GOAL)
      fail($sformatf("trainings accepted per cycle %0.4f below %0.2f (%0d accepted of %0d offered in the window)",
                     rate, RATE_GOAL, window_accepted, window_generated));
    if (window_dropped > 0)
      fail($sformatf("%0d trainings dropped, %0.1f%% of those offered", window_dropped, 100.0 * dropped_share));
    if (backlog_at_end > QUEUE_ENTRIES)
      fail($sformatf("%0d trainings left in backlog at the end of the window, more than the queue's %0d",
                     backlog_at_end, QUEUE_ENTRIES));

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
