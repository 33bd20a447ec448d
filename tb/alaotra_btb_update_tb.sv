`timescale 1ns/1ps

module alaotra_btb_update_tb;

  localparam int DEPTH = 16;
  localparam int RESET_CLK_CYCLES = 14;
  localparam int RESET_HCLK_CYCLES = 4;

  localparam bit [2:0] K_COND = 3'b000;
  localparam bit [2:0] K_JUMP = 3'b001;
  localparam bit [2:0] K_CALL = 3'b010;
  localparam bit [2:0] K_IJUMP = 3'b100;
  localparam bit [2:0] K_ICALL = 3'b101;

  // arbitration outcomes of one bank in one cycle
  localparam int G_NONE = 0;
  localparam int G_PROBE = 1;
  localparam int G_DRAIN = 2;
  localparam int G_LOOKUP0 = 3;
  localparam int G_LOOKUP1 = 4;
  localparam int G_LOOKUP = 5;

  typedef struct packed {
    bit        valid;
    bit [11:0] tag;
    bit [2:0]  kind;
    bit [3:0]  offset;
    bit [1:0]  hysteresis;
    bit        poly;
    bit [4:0]  region;
    bit [35:0] target;
  } btb_word_t;

  typedef struct packed {
    bit        valid;
    bit [11:0] tag;
    bit        useful;
    bit [4:0]  region;
    bit [35:0] target;
  } ota_word_t;

  typedef struct {
    bit [47:0]          pc;
    bit [47:0]          target;
    bit [2:0]           kind;
    bit                 taken;
    bit [63:0]          history;
    bit                 slot;
    bit                 ota_hit;
    bit [1:0]           ota_way;
    longint             not_before;
    bit                 btb_bank;
    bit [7:0]           btb_set;
    bit [11:0]          btb_tag;
    bit [3:0]           offset;
    bit                 ota_bank;
    bit [7:0]           ota_set;
    bit [11:0]          ota_tag;
    bit                 want_btb;
    bit                 want_ota;
    bit                 want_rewrite;
    bit                 reserved;
    int                 waited;
    longint             push_at;
    btb_word_t [3:0]    btb_read;
    ota_word_t [3:0]    ota_read;
    bit                 ota_read_kept;
  } job_t;

  typedef struct {
    int       target;
    bit [1:0] way;
    bit [7:0] set;
  } entry_t;

  typedef struct {
    bit             valid;
    bit [1:0]       lookup;
    bit [1:0]       hit;
    bit [1:0][3:0]  offset;
    bit [1:0][2:0]  kind;
    bit [1:0][47:0] target;
    bit [1:0][1:0]  way;
    bit             ota_lookup;
    bit             ota_hit;
    bit [1:0]       ota_way;
    bit             ota_slot;
  } prediction_t;

  typedef struct {
    bit        valid;
    bit [47:0] addr;
    bit [63:0] history;
  } fetch_t;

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

  alaotra_btb dut (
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
  string  test_name;
  int     seed;
  real    clk_half;
  longint cyc;
  longint limit;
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
    $display("BENCH FAIL: %s (test %s, clk cycle %0d)", why, test_name, cyc);
    failures++;
    if (failures > 10) $finish;
  endfunction

  // folds
  function automatic bit [11:0] tag_of(bit [42:0] blk);
    bit [33:0] u;
    u = blk[42:9];
    return u[11:0] ^ u[23:12] ^ {2'b00, u[33:24]};
  endfunction

  function automatic bit [8:0] fold9(bit [63:0] h);
    return h[8:0] ^ h[17:9] ^ h[26:18] ^ h[35:27] ^ h[44:36] ^ h[53:45] ^ h[62:54] ^ {8'b0, h[63]};
  endfunction

  function automatic bit [8:0] ota_index(bit [42:0] b0, bit [63:0] h);
    return b0[8:0] ^ fold9(h);
  endfunction

  function automatic bit [11:0] ota_tag(bit [42:0] b0, bit [63:0] h);
    return tag_of(b0) ^ h[63:52] ^ h[51:40] ^ h[39:28] ^ h[27:16] ^ h[15:4] ^ {h[3:0], 8'b0};
  endfunction

  function automatic bit [63:0] rand64();
    return {$urandom, $urandom};
  endfunction

  // a history whose OTA index for block b0 is the one given, and whose tag is not among those used
  function automatic bit [63:0] history_for(bit [42:0] b0, bit [8:0] index, bit [11:0] avoid[$], bit tag5_clear);
    bit [63:0] h;
    bit ok;
    for (int n = 0; n < 100000; n++) begin
      h = rand64();
      h[8:0] = h[8:0] ^ ota_index(b0, h) ^ index;
      ok = (ota_index(b0, h) == index);
      foreach (avoid[i]) if (ota_tag(b0, h) == avoid[i]) ok = 0;
      if (tag5_clear && ota_tag(b0, h)[5]) ok = 0;
      if (ok) return h;
    end
    fail("no history found for an OTA index");
    return h;
  endfunction

  // reference state: arrays as every push so far leaves them, seen by any read after the push cycle
  btb_word_t btb_mem [2][256][4];
  ota_word_t ota_mem [2][256][4];
  bit [1:0]  victim_pointer [2];
  bit [1:0]  age_pointer [2];
  bit        region_valid [32];
  bit [11:0] region_upper [32];
  bit [4:0]  region_victim;
  longint    region_replaced_at;
  bit [11:0] region_replaced_upper;

  job_t      skid [$];
  job_t      flight [$];
  entry_t    buffer [$];
  int        drain_wait [4];
  fetch_t    in_l1;
  prediction_t expected [longint];
  bit        model_on;
  longint    accepted;
  longint    pushes_done;

  // coverage of the collisions this bench is for
  int        cover_coalesce [4];
  int        cover_drain_race;
  int        cover_ota_coalesce_other_way;
  int        cover_aged_kept;
  int        cover_aged_fresh;
  int        cover_younger_first;
  int        cover_displaced [2];
  int        cover_ota_displaced;
  int        cover_region_lost;
  int        cover_region_replaced;
  int        max_buffer;
  int        checked;
  int        checked_hits;
  int        checked_ota_hits;

  // values seen at the ports in the cycle before an edge
  bit          seen_ready;
  prediction_t seen;

  always @(negedge clk) begin
    seen_ready = train_ready;
    seen.valid = pred_valid;
    seen.lookup = pred_lookup;
    seen.hit = pred_hit;
    seen.offset = {pred_offset1, pred_offset0};
    seen.kind = {pred_type1, pred_type0};
    seen.target = {pred_target1, pred_target0};
    seen.way = {pred_way1, pred_way0};
    seen.ota_lookup = pred_ota_lookup;
    seen.ota_hit = pred_ota_hit;
    seen.ota_way = pred_ota_way;
    seen.ota_slot = pred_ota_slot;
  end

  function automatic job_t make_job(bit [47:0] pc, bit [47:0] target, bit [2:0] kind, bit taken, bit [63:0] history,
                                    bit slot, bit ota_hit, bit [1:0] ota_way);
    job_t j;
    bit [42:0] block;
    bit [42:0] fetch_block;
    bit [8:0] index;
    j = '{default: 0};
    j.pc = pc;
    j.target = {target[47:1], 1'b0};
    j.kind = kind;
    j.taken = taken;
    j.history = history;
    j.slot = slot;
    j.ota_hit = ota_hit;
    j.ota_way = ota_way;
    block = pc[47:5];
    fetch_block = block - {42'b0, slot};
    index = ota_index(fetch_block, history);
    j.btb_bank = block[0];
    j.btb_set = block[8:1];
    j.btb_tag = tag_of(block);
    j.offset = pc[4:1];
    j.ota_bank = index[0];
    j.ota_set = index[8:1];
    j.ota_tag = ota_tag(fetch_block, history);
    return j;
  endfunction

  function automatic bit has_work(job_t j);
    return j.want_btb | j.want_ota | j.want_rewrite;
  endfunction

  function automatic bit same_sets(job_t a, job_t b);
    return (a.btb_bank == b.btb_bank && a.btb_set == b.btb_set) || (a.ota_bank == b.ota_bank && a.ota_set == b.ota_set);
  endfunction

  function automatic void model_clear();
    foreach (btb_mem[b, s, w]) btb_mem[b][s][w] = '0;
    foreach (ota_mem[b, s, w]) ota_mem[b][s][w] = '0;
    victim_pointer = '{0, 0};
    age_pointer = '{0, 0};
    region_valid = '{default: 0};
    region_upper = '{default: 0};
    region_victim = 0;
    region_replaced_at = -10;
    skid.delete();
    flight.delete();
    buffer.delete();
    drain_wait = '{0, 0, 0, 0};
    in_l1 = '{default: 0};
  endfunction

  function automatic bit [47:0] full_target(bit [4:0] region, bit [35:0] low);
    return {region_upper[region], low[35:1], 1'b0};
  endfunction

  // region of a new target: the matching entry, else the lowest invalid one, else the round-robin victim
  function automatic bit [4:0] region_for(bit [11:0] upper, longint c);
    int free;
    bit [4:0] r;
    for (int i = 0; i < 32; i++) if (region_valid[i] && region_upper[i] == upper) return 5'(i);
    if (upper == region_replaced_upper && c == region_replaced_at + 1) cover_region_lost++;
    free = -1;
    for (int i = 31; i >= 0; i--) if (!region_valid[i]) free = i;
    if (free >= 0) begin
      r = 5'(free);
    end else begin
      r = region_victim;
      region_victim = region_victim + 5'd1;
      region_replaced_at = c;
      region_replaced_upper = region_upper[r];
      cover_region_replaced++;
    end
    region_valid[r] = 1;
    region_upper[r] = upper;
    return r;
  endfunction

  // prediction rules, on the arrays as a read in its L1 cycle sees them
  function automatic prediction_t predict(fetch_t f, bit [1:0] performed, bit ota_performed);
    prediction_t p;
    bit [42:0] blocks [2];
    bit [8:0] index;
    bit [11:0] otag;
    bit ota_found;
    bit [1:0] ota_found_way;
    bit [47:0] ota_target;
    bit replaced;
    p = '{default: 0};
    p.valid = 1;
    p.lookup = performed;
    p.ota_lookup = ota_performed;
    blocks[0] = f.addr[47:5];
    blocks[1] = f.addr[47:5] + 43'd1;
    for (int k = 0; k < 2; k++) begin
      bit [3:0] least;
      int best;
      if (!performed[k]) continue;
      least = (k == 0) ? f.addr[4:1] : 4'd0;
      best = -1;
      for (int w = 0; w < 4; w++) begin
        btb_word_t e;
        e = btb_mem[blocks[k][0]][blocks[k][8:1]][w];
        if (!e.valid || e.tag != tag_of(blocks[k]) || e.offset < least) continue;
        if (best < 0 || e.offset < btb_mem[blocks[k][0]][blocks[k][8:1]][best].offset) best = w;
      end
      if (best >= 0) begin
        btb_word_t e;
        e = btb_mem[blocks[k][0]][blocks[k][8:1]][best];
        p.hit[k] = 1;
        p.offset[k] = e.offset;
        p.kind[k] = e.kind;
        p.target[k] = full_target(e.region, e.target);
        p.way[k] = best[1:0];
      end
    end
    index = ota_index(blocks[0], f.history);
    otag = ota_tag(blocks[0], f.history);
    ota_found = 0;
    if (ota_performed) begin
      for (int w = 3; w >= 0; w--) begin
        ota_word_t o;
        o = ota_mem[index[0]][index[8:1]][w];
        if (o.valid && o.tag == otag) begin
          ota_found = 1;
          ota_found_way = w[1:0];
          ota_target = full_target(o.region, o.target);
        end
      end
    end
    replaced = 0;
    for (int k = 0; k < 2; k++) begin
      btb_word_t e;
      if (!p.hit[k] || replaced) continue;
      e = btb_mem[blocks[k][0]][blocks[k][8:1]][p.way[k]];
      if (e.poly && e.kind[2]) begin
        replaced = 1;
        if (ota_found) begin
          p.ota_hit = 1;
          p.ota_way = ota_found_way;
          p.ota_slot = k[0];
          p.target[k] = ota_target;
        end
      end
    end
    return p;
  endfunction

  // training policy, applied at the push with the reads of the training's probes
  function automatic void push_training(job_t j, longint c);
    bit btb_push;
    bit ota_push;
    bit [1:0] btb_way;
    bit [1:0] ota_way;
    btb_word_t word;
    ota_word_t oword;
    bit ota_allocate;
    bit indirect;
    bit [4:0] region;
    btb_push = 0;
    ota_push = 0;
    ota_allocate = 0;
    indirect = j.kind[2];
    if (indirect && j.ota_hit) begin
      ota_push = 1;
      ota_way = j.ota_way;
      region = region_for(j.target[47:36], c);
      oword = '{valid: 1, tag: j.ota_tag, useful: 1, region: region, target: j.target[35:0]};
    end else begin
      int match;
      match = -1;
      for (int w = 0; w < 4; w++)
        if (j.btb_read[w].valid && j.btb_read[w].tag == j.btb_tag && j.btb_read[w].offset == j.offset && match < 0)
          match = w;
      if (match < 0) begin
        int free_way;
        free_way = -1;
        for (int w = 3; w >= 0; w--) if (!j.btb_read[w].valid) free_way = w;
        btb_way = (free_way >= 0) ? free_way[1:0] : victim_pointer[j.btb_bank];
        victim_pointer[j.btb_bank] = victim_pointer[j.btb_bank] + 2'd1;
        region = region_for(j.target[47:36], c);
        word = '{valid: 1, tag: j.btb_tag, kind: j.kind, offset: j.offset, hysteresis: 2'd1, poly: 0, region: region,
                 target: j.target[35:0]};
        btb_push = 1;
      end else begin
        bit equal;
        btb_way = match[1:0];
        word = j.btb_read[match];
        equal = (full_target(word.region, word.target) == j.target);
        btb_push = 1;
        if (!equal) begin
          region = region_for(j.target[47:36], c);
          word.region = region;
        end
        if (word.poly && indirect) begin
          if (equal) begin
            if (word.hysteresis == 2'd3) word.poly = 0;
            else word.hysteresis = word.hysteresis + 2'd1;
          end else begin
            word.target = j.target[35:0];
            word.hysteresis = 2'd0;
            ota_allocate = 1;
          end
        end else if (equal) begin
          if (word.hysteresis == 2'd3) btb_push = 0;
          else word.hysteresis = word.hysteresis + 2'd1;
        end else if (!indirect) begin
          word.target = j.target[35:0];
          word.hysteresis = 2'd1;
        end else if (word.hysteresis != 2'd0) begin
          word.target = j.target[35:0];
          word.hysteresis = word.hysteresis - 2'd1;
        end else begin
          word.poly = 1;
          word.target = j.target[35:0];
          word.hysteresis = 2'd0;
          ota_allocate = 1;
        end
      end
      if (ota_allocate) begin
        int same;
        int open;
        same = -1;
        open = -1;
        for (int w = 3; w >= 0; w--) begin
          if (j.ota_read[w].valid && j.ota_read[w].tag == j.ota_tag) same = w;
          if (!j.ota_read[w].valid || !j.ota_read[w].useful) open = w;
        end
        ota_push = 1;
        if (same >= 0 || open >= 0) begin
          ota_way = (same >= 0) ? same[1:0] : open[1:0];
          oword = '{valid: 1, tag: j.ota_tag, useful: 0, region: region, target: j.target[35:0]};
        end else begin
          ota_way = age_pointer[j.ota_bank];
          oword = j.ota_read[ota_way];
          oword.useful = 0;
          age_pointer[j.ota_bank] = ota_way + 2'd1;
          if (j.ota_read_kept) cover_aged_kept++;
          else cover_aged_fresh++;
        end
      end
    end

    // a BTB push is older than an OTA push of the same cycle
    if (btb_push) begin
      btb_mem[j.btb_bank][j.btb_set][btb_way] = word;
      buffer_push(j.btb_bank, btb_way, j.btb_set);
    end
    if (ota_push) begin
      ota_mem[j.ota_bank][j.ota_set][ota_way] = oword;
      buffer_push(2 + j.ota_bank, ota_way, j.ota_set);
    end
    pushes_done++;
  endfunction

  // a push onto a pending location keeps that entry; the entries that drain this cycle are gone already
  function automatic void buffer_push(int target, bit [1:0] way, bit [7:0] set);
    entry_t e;
    foreach (buffer[i]) begin
      if (buffer[i].target == target && buffer[i].set == set && buffer[i].way == way) begin
        if (target < 2) cover_coalesce[way]++;
        return;
      end
      if (target >= 2 && buffer[i].target == target && buffer[i].set == set) cover_ota_coalesce_other_way++;
    end
    e.target = target;
    e.way = way;
    e.set = set;
    buffer.push_back(e);
    if (buffer.size() > DEPTH) fail("update buffer overflow in the reference");
    if (buffer.size() > max_buffer) max_buffer = buffer.size();
  endfunction

  function automatic int oldest(int target);
    foreach (buffer[i]) if (buffer[i].target == target) return i;
    return -1;
  endfunction

  // one core cycle, the one that ends at edge c: inputs are those sampled at edge c
  function automatic void model_cycle(longint c, fetch_t f, bit offered, job_t offer, output bit accept);
    bit ready;
    int free_entries;
    int chosen;
    bit go;
    bit want_btb_probe;
    bit want_ota_probe;
    bit want_rewrite;
    bit aged_btb;
    bit aged_ota;
    int btb_grant [2];
    int ota_grant [2];
    bit ota_shared;
    bit btb_issue;
    bit ota_issue;
    bit [1:0] performed;
    bit ota_performed;
    bit [8:0] l1_index;
    bit drained [4];
    bit work_before [$];
    job_t j;
    bit move;
    entry_t race [$];

    ready = skid.size() < 2;
    free_entries = DEPTH - buffer.size();

    // issue: the older training while it has a probe left
    chosen = -1;
    foreach (flight[i]) if (chosen < 0 && has_work(flight[i])) chosen = i;
    go = 0;
    if (chosen >= 0) begin
      bit conflict;
      bit other_reserved;
      j = flight[chosen];
      conflict = (chosen == 1) && same_sets(flight[0], j);
      other_reserved = (flight.size() == 2) && flight[1 - chosen].reserved;
      go = !conflict && (j.reserved || free_entries >= (other_reserved ? 4 : 2));
      if (go && chosen == 1) cover_younger_first++;
    end
    want_btb_probe = go && j.want_btb;
    want_ota_probe = go && j.want_ota;
    want_rewrite = go && j.want_rewrite;
    aged_btb = go && j.waited >= 2;
    aged_ota = go && j.waited >= 32;

    // BTB banks: aged probe, aged drain, lookup 0, probe, drain, lookup 1
    for (int b = 0; b < 2; b++) begin
      bit probe_here;
      bit drain_here;
      bit lookup0_here;
      bit lookup1_here;
      probe_here = want_btb_probe && j.btb_bank == b;
      drain_here = oldest(b) >= 0;
      lookup0_here = in_l1.valid && in_l1.addr[5] == b;
      lookup1_here = in_l1.valid && in_l1.addr[5] != b;
      if (probe_here && aged_btb) btb_grant[b] = G_PROBE;
      else if (drain_here && drain_wait[b] >= 2) btb_grant[b] = G_DRAIN;
      else if (lookup0_here) btb_grant[b] = G_LOOKUP0;
      else if (probe_here) btb_grant[b] = G_PROBE;
      else if (drain_here) btb_grant[b] = G_DRAIN;
      else if (lookup1_here) btb_grant[b] = G_LOOKUP1;
      else btb_grant[b] = G_NONE;
    end

    // OTA banks: aged probe, aged drain, the OTA lookup, probe, drain; a probe of the lookup's set shares its read
    l1_index = ota_index(in_l1.addr[47:5], in_l1.history);
    ota_shared = 0;
    for (int b = 0; b < 2; b++) begin
      bit probe_here;
      bit drain_here;
      bit lookup_here;
      bit same;
      probe_here = want_ota_probe && j.ota_bank == b;
      drain_here = oldest(2 + b) >= 0;
      lookup_here = in_l1.valid && l1_index[0] == b;
      same = probe_here && lookup_here && l1_index[8:1] == j.ota_set;
      if (probe_here && aged_ota && !same) ota_grant[b] = G_PROBE;
      else if (drain_here && drain_wait[2 + b] >= 32) ota_grant[b] = G_DRAIN;
      else if (lookup_here) begin
        ota_grant[b] = G_LOOKUP;
        if (same) ota_shared = 1;
      end else if (probe_here) ota_grant[b] = G_PROBE;
      else if (drain_here) ota_grant[b] = G_DRAIN;
      else ota_grant[b] = G_NONE;
    end

    btb_issue = want_btb_probe && btb_grant[j.btb_bank] == G_PROBE;
    ota_issue = want_ota_probe && (ota_grant[j.ota_bank] == G_PROBE || ota_shared);

    // the lookup in L1 reads the arrays before this cycle's push
    if (in_l1.valid) begin
      performed[0] = btb_grant[in_l1.addr[5]] == G_LOOKUP0;
      performed[1] = btb_grant[!in_l1.addr[5]] == G_LOOKUP1;
      ota_performed = ota_grant[l1_index[0]] == G_LOOKUP;
      for (int k = 0; k < 2; k++) if (!performed[k]) cover_displaced[k]++;
      if (!ota_performed) cover_ota_displaced++;
      expected[c + 3] = predict(in_l1, performed, ota_performed);
    end else begin
      expected[c + 3] = '{default: 0};
    end

    // probes read in the same cycle
    foreach (flight[i]) work_before.push_back(has_work(flight[i]));
    if (chosen >= 0) begin
      if (btb_issue) begin
        for (int w = 0; w < 4; w++) j.btb_read[w] = btb_mem[j.btb_bank][j.btb_set][w];
        j.want_btb = 0;
      end
      if (ota_issue) begin
        for (int w = 0; w < 4; w++) j.ota_read[w] = ota_mem[j.ota_bank][j.ota_set][w];
        j.want_ota = 0;
        j.ota_read_kept = j.want_btb;
      end
      if (want_rewrite) j.want_rewrite = 0;
      if (btb_issue || ota_issue || want_rewrite) begin
        j.reserved = 1;
        if (!has_work(j)) j.push_at = c + 2;
      end
      flight[chosen] = j;
    end
    foreach (flight[i]) begin
      job_t t;
      t = flight[i];
      if (work_before[i] && t.waited < 32) t.waited++;
      flight[i] = t;
    end

    // drains, then the push of this cycle, which never joins an entry that drains now
    for (int k = 0; k < 4; k++) begin
      int o;
      bit granted;
      o = oldest(k);
      granted = (k < 2) ? btb_grant[k] == G_DRAIN : ota_grant[k - 2] == G_DRAIN;
      drained[k] = granted;
      if (granted) begin
        race.push_back(buffer[o]);
        buffer.delete(o);
      end
      if (o >= 0 && !granted) drain_wait[k] = drain_wait[k] + ((drain_wait[k] < 63) ? 1 : 0);
      else drain_wait[k] = 0;
    end

    move = skid.size() > 0 && flight.size() < 2;
    if (flight.size() > 0 && flight[0].push_at == c) begin
      foreach (race[i])
        if (race[i].target == flight[0].btb_bank && race[i].set == flight[0].btb_set) cover_drain_race++;
      push_training(flight[0], c);
      void'(flight.pop_front());
    end else if (flight.size() > 1 && flight[1].push_at == c) begin
      fail("reference pushed the younger training first");
    end

    // the skid buffer's oldest training moves into a slot left free at the start of the cycle
    if (move) begin
      job_t t;
      t = skid.pop_front();
      t.want_btb = !(t.kind[2] && t.ota_hit);
      t.want_ota = t.kind[2] && !t.ota_hit;
      t.want_rewrite = t.kind[2] && t.ota_hit;
      t.waited = 0;
      t.reserved = 0;
      t.push_at = -1;
      flight.push_back(t);
    end

    accept = offered && ready;
    if (accept) begin
      accepted++;
      if (offer.taken) skid.push_back(offer);
    end

    in_l1 = f;
  endfunction

  // stimulus
  fetch_t fetch_plan [$];
  job_t   train_plan [$];
  int     background;
  bit [47:0] background_addr [$];
  bit [63:0] background_history [$];
  int     idle_percent;
  fetch_t background_pairs [$];
  int     bank0_percent;
  job_t   presented;
  bit     presenting;

  function automatic fetch_t next_fetch();
    fetch_t f;
    f = '{default: 0};
    if (fetch_plan.size() > 0) return fetch_plan.pop_front();
    if (background == 3) begin
      if (($urandom % 100) < idle_percent) return f;
      return background_pairs[$urandom % background_pairs.size()];
    end
    if (background == 0 || background_addr.size() == 0) return f;
    if (($urandom % 100) < idle_percent) return f;
    f.valid = 1;
    f.addr = background_addr[$urandom % background_addr.size()];
    f.history = background_history[$urandom % background_history.size()];
    // background 2: lookup 0 on bank 0 or bank 1 at the given mix
    if (background == 2) f.addr[5] = (($urandom % 100) < bank0_percent) ? 1'b0 : 1'b1;
    return f;
  endfunction

  // the engine: check the outputs of the cycle just ended, step the reference, drive the next cycle
  always @(posedge clk) begin
    longint c;
    fetch_t f;
    bit accept;
    c = cyc;
    cyc = cyc + 1;
    if (cyc > limit) begin
      fail("watchdog: run did not finish");
      $finish;
    end

    if (model_on) begin
      prediction_t e;
      if (seen_ready !== (skid.size() < 2))
        fail($sformatf("train_ready %0b, expected %0b", seen_ready, skid.size() < 2));
      if (expected.exists(c)) begin
        e = expected[c];
        expected.delete(c);
        check_prediction(e, c);
      end
      f.valid = fetch_valid;
      f.addr = fetch_addr;
      f.history = fetch_history;
      model_cycle(c, f, train_valid, presented, accept);
      if (accept !== (train_valid && seen_ready)) fail("reference and port disagree on an acceptance");
      if (accept) presenting = 0;

      f = next_fetch();
      fetch_valid = f.valid;
      fetch_addr = f.addr;
      fetch_history = f.history;
      if (!presenting && train_plan.size() > 0 && train_plan[0].not_before <= c + 1) begin
        presented = train_plan.pop_front();
        presenting = 1;
      end
      train_valid = presenting;
      train_pc = presented.pc;
      train_target = presented.target;
      train_type = presented.kind;
      train_taken = presented.taken;
      train_history = presented.history;
      train_slot = presented.slot;
      train_hit = $urandom;
      train_way = $urandom;
      train_ota_hit = presented.ota_hit;
      train_ota_way = presented.ota_way;
    end
  end

  function automatic void check_prediction(prediction_t e, longint c);
    string where;
    where = $sformatf("prediction at edge %0d", c);
    checked++;
    checked_hits += e.hit[0] + e.hit[1];
    checked_ota_hits += e.ota_hit;
    if (seen.valid !== e.valid) begin
      fail($sformatf("%s: pred_valid %0b, expected %0b", where, seen.valid, e.valid));
      return;
    end
    if (seen.lookup !== e.lookup || seen.ota_lookup !== e.ota_lookup)
      fail($sformatf("%s: pred_lookup %b pred_ota_lookup %b, expected %b %b", where, seen.lookup, seen.ota_lookup,
                     e.lookup, e.ota_lookup));
    if (seen.hit !== e.hit)
      fail($sformatf("%s: pred_hit %b, expected %b", where, seen.hit, e.hit));
    if (seen.ota_hit !== e.ota_hit)
      fail($sformatf("%s: pred_ota_hit %b, expected %b", where, seen.ota_hit, e.ota_hit));
    for (int k = 0; k < 2; k++) begin
      if (!e.hit[k] || seen.hit[k] !== 1'b1) continue;
      if (seen.offset[k] !== e.offset[k] || seen.kind[k] !== e.kind[k] || seen.way[k] !== e.way[k])
        fail($sformatf("%s: lookup %0d offset %h type %h way %0d, expected %h %h %0d", where, k, seen.offset[k],
                       seen.kind[k], seen.way[k], e.offset[k], e.kind[k], e.way[k]));
      if (seen.target[k] !== e.target[k])
        fail($sformatf("%s: lookup %0d target %h, expected %h", where, k, seen.target[k], e.target[k]));
    end
    if (e.ota_hit && seen.ota_hit === 1'b1 && (seen.ota_way !== e.ota_way || seen.ota_slot !== e.ota_slot))
      fail($sformatf("%s: OTA way %0d slot %0d, expected %0d %0d", where, seen.ota_way, seen.ota_slot, e.ota_way,
                     e.ota_slot));
  endfunction

  // test helpers
  task automatic clk_wait(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic void train(bit [47:0] pc, bit [47:0] target, bit [2:0] kind, bit [63:0] history = 64'h0,
                                bit slot = 0, bit ota_hit = 0, bit [1:0] ota_way = 0, int gap = 0);
    job_t j;
    j = make_job(pc, target, kind, 1'b1, history, slot, ota_hit, ota_way);
    j.not_before = cyc + gap;
    train_plan.push_back(j);
  endfunction

  function automatic void fetch(bit [47:0] addr, bit [63:0] history = 64'h0);
    fetch_t f;
    f.valid = 1;
    f.addr = addr;
    f.history = history;
    fetch_plan.push_back(f);
  endfunction

  // until everything offered is accepted, pushed and drained, and the last predictions are checked
  task automatic drain_all(input string what);
    int n;
    n = 0;
    while (train_plan.size() > 0 || presenting || skid.size() > 0 || flight.size() > 0 || fetch_plan.size() > 0) begin
      @(posedge clk);
      n++;
      if (n > 20000) begin
        fail($sformatf("%s: trainings still in flight", what));
        return;
      end
    end
    background = 0;
    n = 0;
    while (buffer.size() > 0) begin
      @(posedge clk);
      n++;
      if (n > 200) begin
        fail($sformatf("%s: update buffer never drained", what));
        return;
      end
    end
    clk_wait(6);
  endtask

  // a fetch of each block given, with each history given, checked by the engine
  task automatic sweep(input bit [47:0] blocks [$], input bit [63:0] histories [$]);
    foreach (blocks[i]) foreach (histories[h]) fetch(blocks[i], histories[h]);
    while (fetch_plan.size() > 0) @(posedge clk);
    clk_wait(6);
  endtask

  function automatic bit [47:0] region_target(int region, bit [35:0] low);
    bit [11:0] upper [4] = '{12'h000, 12'h7a1, 12'h0c3, 12'hf00};
    return {upper[region % 4], low[35:1], 1'b0};
  endfunction

  function automatic bit [47:0] pc_at(bit [34:0] upper, bit [7:0] set, bit bank, bit [3:0] offset);
    return {upper[33:0], set, bank, offset, 1'b0};
  endfunction

  // issue order: trainings of different sets back to back, so that the younger one probes while the
  // older one is between its last probe and its push
  task automatic test_order();
    bit [47:0] blocks [$];
    bit [63:0] histories [$];
    bit [47:0] pcs [$];
    for (int i = 0; i < 24; i++) begin
      bit [47:0] pc;
      pc = pc_at(35'h1_2345 + i * 7, 8'(8'h20 + i * 5), 1'b1, 4'($urandom));
      pcs.push_back(pc);
      blocks.push_back({pc[47:5] - 43'd1, 5'b0});
    end
    // lookup 1 on the probes' bank in every cycle, so that each probe and drain shows in pred_lookup[1]
    background = 1;
    idle_percent = 0;
    background_addr = blocks;
    background_history.delete();
    background_history.push_back(64'h0);
    background_history.push_back(64'h1234_5678_9abc_def0);
    foreach (pcs[i]) train(pcs[i], region_target(i, rand64()), K_JUMP, rand64());
    drain_all("order, lookup 1 on the probe bank");

    // lookup 0 on the probes' bank: probes and drains wait two cycles
    foreach (pcs[i]) background_addr[i] = {pcs[i][47:5], 5'b0};
    background = 1;
    foreach (pcs[i]) train(pcs[i], region_target(i + 1, rand64()), K_CALL, rand64());
    drain_all("order, lookup 0 on the probe bank");

    // mixed banks, idle cycles and gaps between trainings
    background = 2;
    bank0_percent = 50;
    idle_percent = 25;
    for (int r = 0; r < 3; r++)
      foreach (pcs[i]) train(pcs[i] ^ {42'b0, 1'($urandom), 5'b0}, region_target(i + r, rand64()),
                             ($urandom % 2) ? K_JUMP : K_COND, rand64(), 0, 0, 0, $urandom % 3);
    drain_all("order, mixed");
    foreach (pcs[i]) begin
      blocks.push_back({pcs[i][47:5], 5'b0});
      blocks.push_back({pcs[i][47:6], 6'b0});
    end
    histories.delete();
    histories.push_back(64'h0);
    sweep(blocks, histories);
  endtask

  // pushes onto pending BTB locations. Lookup 0 holds one bank in every cycle, so that each drain there
  // waits two cycles, and trainings of four branches in each of three sets of that bank rewrite entries
  // that are still pending, most of them in the cycle in which their entry drains
  task automatic test_coalesce();
    bit [47:0] pcs [2][$];
    bit [47:0] blocks [$];
    bit [63:0] histories [$];
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 3; s++)
        for (int w = 0; w < 4; w++) begin
          bit [47:0] pc;
          pc = pc_at(35'h0_0abc + s, 8'(8'h51 + 16 * s), 1'(b), 4'(w * 3 + s));
          pcs[b].push_back(pc);
          blocks.push_back({pc[47:5], 5'b0});
          blocks.push_back({pc[47:5] - 43'd1, 5'b0});
        end
    histories.push_back(64'h0);
    background_history = histories;
    for (int phase = 0; phase < 6; phase++) begin
      int b;
      b = phase % 2;
      background_addr.delete();
      for (int i = 0; i < pcs[b].size(); i += 4) background_addr.push_back({pcs[b][i][47:5], 5'b0});
      background = 1;
      idle_percent = (phase < 4) ? 0 : 20;
      if (phase < 2) foreach (pcs[b][i]) train(pcs[b][i], region_target(i, rand64()), K_JUMP);
      for (int n = 0; n < 70; n++) begin
        int i;
        // the third way of each set takes half of the rewrites
        i = ($urandom % 2) ? (($urandom % 3) * 4 + 2) : ($urandom % pcs[b].size());
        train(pcs[b][i], region_target($urandom % 4, rand64()), (n % 5 == 0) ? K_COND : K_JUMP, rand64(), 0, 0, 0,
              (phase >= 4) ? $urandom % 3 : 0);
      end
      drain_all($sformatf("coalesce phase %0d", phase));
    end
    sweep(blocks, histories);
  endtask

  // OTA entries of one set in several ways pending together, and aging from a kept OTA probe result
  task automatic test_ota();
    bit [47:0] pc;
    bit [42:0] block;
    bit [8:0] index;
    bit [8:0] far_index;
    bit [11:0] used [$];
    bit [63:0] h [$];
    bit [63:0] hold_history;
    bit [63:0] far_history;
    bit [47:0] blocks [$];
    bit [47:0] targets [8];

    // a polymorphic indirect branch: allocate, change its target twice (hysteresis 1, then promotion)
    pc = pc_at(35'h2_4680, 8'h3c, 1'b1, 4'd5);
    block = pc[47:5];
    index = 9'h0a6;
    far_index = index ^ 9'h001 ^ 9'h040;
    for (int i = 0; i < 6; i++) begin
      h.push_back(history_for(block, index, used, i == 0));
      used.push_back(ota_tag(block, h[i]));
    end
    hold_history = history_for(block, index ^ 9'h010, used, 0);
    far_history = history_for(block, far_index, used, 0);
    for (int i = 0; i < 8; i++) targets[i] = region_target(i, rand64());
    blocks.push_back({block, 5'b0});
    h.push_back(far_history);
    background = 0;
    train(pc, targets[0], K_IJUMP, far_history);
    train(pc, targets[1], K_IJUMP, far_history);
    train(pc, targets[2], K_IJUMP, far_history);
    drain_all("ota, promotion");
    sweep(blocks, h);

    // OTA-hit rewrites of ways 1 to 3 of one set while lookups hold that OTA bank, so all stay pending
    background = 1;
    idle_percent = 0;
    background_addr.delete();
    background_addr.push_back({block, 5'b0});
    background_history.delete();
    background_history.push_back(hold_history);
    clk_wait(3);
    train(pc, targets[3], K_IJUMP, h[1], 0, 1, 2'd1);
    train(pc, targets[4], K_IJUMP, h[2], 0, 1, 2'd2);
    train(pc, targets[5], K_ICALL, h[3], 0, 1, 2'd3);
    for (int n = 0; n < 40; n++) fetch({block, 5'b0}, h[1 + (n % 3)]);
    drain_all("ota, two ways pending");
    sweep(blocks, h);

    // way 0 from an OTA-hit rewrite, so that all four ways are valid and useful
    background = 0;
    train(pc, targets[6], K_IJUMP, h[0], 0, 1, 2'd0);
    drain_all("ota, fourth way");
    sweep(blocks, h);

    // a target change of the polymorphic entry with a new tag ages way 0. Lookup 0 holds the BTB bank,
    // so the BTB probe waits two cycles while the OTA probe issues at once, on the bank the lookups leave
    background = 1;
    background_addr.delete();
    background_addr.push_back({block, 5'b0});
    background_history.delete();
    background_history.push_back(far_history);
    clk_wait(3);
    train(pc, targets[7], K_IJUMP, h[4]);
    drain_all("ota, aging from a kept probe");
    sweep(blocks, h);

    // allocations into the aged way, now not useful
    background = 0;
    train(pc, targets[1], K_IJUMP, h[5]);
    drain_all("ota, aging");
    train(pc, targets[2], K_IJUMP, h[4]);
    drain_all("ota, allocation into an aged way");
    sweep(blocks, h);
  endtask

  // a full buffer: the OTA lookup holds one OTA bank, so OTA-hit rewrites to four sets of that bank stay
  // pending for 32 cycles each and fill the buffer, some beside pending ways of their set. BTB trainings of
  // one bank then run while those entries leave one every 33 cycles, so that BTB entries take the slots
  // they free, and rewrite each other while pending
  task automatic test_fill(input int rounds);
    bit [47:0] first_pc;
    bit [47:0] second_pc;
    bit [42:0] block;
    bit [63:0] pool [$];
    bit [63:0] far_history;
    bit [63:0] hold_history;
    bit [11:0] used [$];
    bit [47:0] btb_pcs [$];
    bit [47:0] blocks [$];
    first_pc = pc_at(35'h1_5a5a, 8'h62, 1'b0, 4'd3);
    block = first_pc[47:5];
    second_pc = {block + 43'd1, 4'd7, 1'b0};
    for (int i = 0; i < 16; i++) begin
      pool.push_back(history_for(block, {8'(8'h30 + 9 * (i % 4)), 1'b0}, used, 0));
      used.push_back(ota_tag(block, pool[i]));
    end
    hold_history = history_for(block, 9'h1f0, used, 0);
    far_history = history_for(block, 9'h0e1, used, 0);
    for (int s = 0; s < 3; s++)
      for (int w = 0; w < 4; w++) btb_pcs.push_back(pc_at(35'h0_7c00 + s, 8'(8'ha0 + 8 * s), 1'b0, 4'(w * 4 + s)));
    blocks.push_back({block, 5'b0});
    foreach (btb_pcs[i]) blocks.push_back({btb_pcs[i][47:5], 5'b0});

    // a polymorphic indirect branch at the start of the fetch block
    background = 0;
    train(first_pc, region_target(0, rand64()), K_IJUMP, far_history);
    train(first_pc, region_target(1, rand64()), K_IJUMP, far_history);
    train(first_pc, region_target(2, rand64()), K_IJUMP, far_history);
    foreach (btb_pcs[i]) train(btb_pcs[i], region_target(i, rand64()), K_JUMP);
    drain_all("fill, setup");

    // lookups of the fetch block and of the next one, both on the OTA bank of the pool
    foreach (pool[i]) background_pairs.push_back('{valid: 1, addr: {block, 5'b0}, history: pool[i]});
    background_pairs.push_back('{valid: 1, addr: {block, 5'b0}, history: hold_history});
    for (int i = 0; i < 8; i++)
      background_pairs.push_back('{valid: 1, addr: {block + 43'd1, 5'b0},
                                   history: history_for(block + 43'd1, 9'(9'h100 + 2 * i), used, 0)});
    background = 3;
    idle_percent = 0;

    // each round: sixteen OTA locations, four ways of four sets, fill the buffer up to its credit limit,
    // beside the pending ways of the round before. Then BTB trainings, two of one way-2 location after one
    // of another set, take the slots that the OTA entries free one by one
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 16; i++)
        train((i % 2) ? second_pc : first_pc, region_target(i + round, rand64()), (round % 2) ? K_ICALL : K_IJUMP,
              pool[i], i % 2, 1, 2'(i / 4 + round));
      if (round == 1)
        for (int i = 0; i < 16; i++)
          train((i % 2) ? second_pc : first_pc, region_target(i + 1, rand64()), K_ICALL, pool[i], i % 2, 1,
                2'(i / 4 + 1 + i % 3));
      for (int n = 0; n < 50; n++) begin
        int other;
        int way2;
        way2 = ($urandom % 3) * 4 + 2;
        other = (way2 + 1 + 4 * ($urandom % 2) + $urandom % 2) % btb_pcs.size();
        train(btb_pcs[other], region_target($urandom % 4, rand64()), K_JUMP);
        train(btb_pcs[way2], region_target($urandom % 4, rand64()), K_JUMP);
        train(btb_pcs[way2], region_target($urandom % 4, rand64()), K_COND);
      end
    end
    drain_all("fill");
    sweep(blocks, pool);
  endtask

  // a mix over a few sets: direct and indirect trainings, OTA hits, idle and busy fetch, credit limits
  task automatic test_mix();
    bit [47:0] pcs [$];
    bit [47:0] blocks [$];
    bit [63:0] histories [$];
    bit [11:0] none [$];
    for (int i = 0; i < 12; i++) pcs.push_back(pc_at(35'h3_0000 + (i % 5), 8'(8'h90 + (i % 3)), 1'(i % 2), 4'(i)));
    foreach (pcs[i]) begin
      blocks.push_back({pcs[i][47:5], 5'b0});
      blocks.push_back({pcs[i][47:5] - 43'd1, 5'b0});
    end
    for (int i = 0; i < 6; i++) histories.push_back(history_for(pcs[0][47:5], 9'(9'h020 + (i % 3)), none, 0));
    background_addr = blocks;
    background_history = histories;
    background = 2;
    for (int phase = 0; phase < 3; phase++) begin
      bank0_percent = 30 + 20 * phase;
      idle_percent = 10 * phase;
      for (int n = 0; n < 90; n++) begin
        int i;
        bit [2:0] kind;
        bit [63:0] hist;
        i = $urandom % pcs.size();
        kind = ($urandom % 3 == 0) ? K_JUMP : (($urandom % 2) ? K_IJUMP : K_ICALL);
        hist = histories[$urandom % histories.size()];
        train(pcs[i], region_target($urandom % 3, {30'h5a5a, 4'($urandom % 4), 2'b0}), kind, hist, 0,
              kind[2] && ($urandom % 4 == 0), 2'($urandom), $urandom % 2);
      end
      drain_all($sformatf("mix phase %0d", phase));
    end
    sweep(blocks, histories);
  endtask

  // a full region table: 32 regions, then pairs in which a training's new region takes the round-robin
  // victim and the next training, accepted right behind it, targets the region just replaced. Pushed in
  // the cycle after the first, it must find that region gone and take the next victim
  task automatic test_region();
    bit [47:0] pcs [$];
    bit [47:0] blocks [$];
    bit [63:0] histories [$];
    bit [11:0] fresh;
    bit [63:0] low;
    background = 0;
    for (int i = 0; i < 32; i++) begin
      pcs.push_back(pc_at(35'h0_4400 + i, 8'(8'h10 + 3 * i), 1'(i % 2), 4'(i % 16)));
      low = rand64();
      train(pcs[i], {12'(12'h100 + 37 * i), low[35:0]}, K_JUMP);
    end
    drain_all("region, table filled");
    fresh = 12'h100 + 37 * 32;
    histories.push_back(64'h0);

    for (int k = 0; k < 24; k++) begin
      bit [47:0] first;
      bit [47:0] second;
      bit [11:0] lost;
      int gap;
      gap = k % 4;
      lost = region_upper[region_victim];
      first = pc_at(35'h0_5500 + k, 8'(8'h80 + 3 * k), 1'(k % 2), 4'(k % 7));
      // a new branch, or a target change of an earlier one, in the other bank or the same one
      if (k % 8 < 4) second = pc_at(35'h0_6600 + k, 8'(8'h81 + 3 * k), 1'((k / 2) % 2), 4'(k % 5));
      else second = pcs[(3 * k) % 32];
      pcs.push_back(first);
      pcs.push_back(second);
      low = rand64();
      train(first, {fresh, low[35:0]}, (k % 3) ? K_JUMP : K_CALL);
      low = rand64();
      train(second, {lost, low[35:0]}, K_COND, 64'h0, 0, 0, 0, gap);
      fresh = fresh + 12'd37;
      drain_all($sformatf("region, pair %0d", k));
      blocks.delete();
      blocks.push_back({first[47:5], 5'b0});
      blocks.push_back({second[47:5], 5'b0});
      sweep(blocks, histories);
    end

    blocks.delete();
    foreach (pcs[i]) blocks.push_back({pcs[i][47:5], 5'b0});
    sweep(blocks, histories);
  endtask

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "order";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.072;
    clk_half = period / 2.0;
    void'($urandom(seed));
    cyc = 0;
    limit = 40000;
    failures = 0;
    model_on = 0;
    presenting = 0;
    background = 0;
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
    model_clear();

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

    // the initialisation flush ends within 260 cycles of the release, with the arrays empty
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
    model_on = 1;

    case (test_name)
      "order": test_order();
      "coalesce": test_coalesce();
      "ota": test_ota();
      "mix": test_mix();
      "fill": test_fill(8);
      "region": test_region();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain_all("end");

    $display("run %s seed %0d: %0d cycles, %0d trainings accepted, %0d pushes, buffer up to %0d entries",
             test_name, seed, cyc, accepted, pushes_done, max_buffer);
    $display("checked %0d predictions with %0d BTB hits and %0d OTA replacements", checked, checked_hits,
             checked_ota_hits);
    $display("collisions: BTB pushes onto pending ways 0-3 %0d %0d %0d %0d, onto a location draining %0d, OTA push beside a pending way %0d",
             cover_coalesce[0], cover_coalesce[1], cover_coalesce[2], cover_coalesce[3], cover_drain_race,
             cover_ota_coalesce_other_way);
    $display("regions: %0d replaced, %0d wanted again by the push right after their replacement", cover_region_replaced,
             cover_region_lost);
    $display("issue: younger training first %0d cycles, aging from a kept OTA read %0d, from a fresh one %0d; displaced lookups %0d %0d, OTA %0d",
             cover_younger_first, cover_aged_kept, cover_aged_fresh, cover_displaced[0], cover_displaced[1],
             cover_ota_displaced);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
