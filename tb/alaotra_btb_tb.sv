`timescale 1ns/1ps

typedef struct {
  longint    t_start;
  longint    t_cert;
  bit        valid;
  bit [47:0] target;
  bit        poly;
  bit        poly_known;
} version_t;

typedef struct {
  bit             lookup_valid;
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
  bit [47:0] pc;
  bit [2:0]  kind;
  bit        taken;
  bit [47:0] target;
  bit        slot;
} executed_t;

typedef struct {
  bit [47:0] pc;
  bit [47:0] target;
  bit [2:0]  kind;
  bit        taken;
  bit [63:0] history;
  bit        slot;
  bit        hit;
  bit [1:0]  way;
  bit        ota_hit;
  bit [1:0]  ota_way;
  longint    not_before;
  longint    offered;
  longint    serial;
} training_t;

typedef struct {
  bit        write;
  bit [11:0] addr;
  bit [2:0]  size;
  bit [31:0] wdata;
  int        idle_before;
  int        busy_before;
  int        other_before;
  bit [31:0] rdata;
  bit        resp;
  int        waits;
  bit        done;
} ahb_t;

// one tracked state sequence (a BTB branch or an OTA key)
class track_c;
  version_t v[$];
  int       floor;
  int       pending_flush;
  bit       may_absent;
  longint   first_seen_latency;

  function new();
    version_t z;
    z.t_start = -1;
    z.t_cert = -1;
    z.valid = 0;
    z.target = 0;
    z.poly = 0;
    z.poly_known = 1;
    v.push_back(z);
    floor = 0;
    pending_flush = -1;
    may_absent = 0;
  endfunction

  function void add(longint t_start, longint t_cert, bit valid, bit [47:0] target, bit poly, bit poly_known);
    version_t z;
    z.t_start = t_start;
    z.t_cert = t_cert;
    z.valid = valid;
    z.target = target;
    z.poly = poly;
    z.poly_known = poly_known;
    v.push_back(z);
  endfunction

  // versions a lookup fetched at edge n may observe
  function void bounds(longint n, output int lo, output int hi);
    lo = floor;
    hi = floor;
    for (int i = 0; i < v.size(); i++) begin
      if (v[i].t_start <= n && i > hi) hi = i;
      if (v[i].t_cert <= n && i > lo) lo = i;
    end
    if (hi < lo) hi = lo;
  endfunction

  function bit must_present(longint n);
    int lo, hi;
    if (may_absent) return 0;
    bounds(n, lo, hi);
    for (int i = lo; i <= hi; i++)
      if (!v[i].valid) return 0;
    return 1;
  endfunction

  function bit must_poly(longint n);
    int lo, hi;
    bounds(n, lo, hi);
    for (int i = lo; i <= hi; i++)
      if (!v[i].valid || !v[i].poly || !v[i].poly_known) return 0;
    return 1;
  endfunction

  function bit latest_target(output bit [47:0] target);
    for (int i = v.size() - 1; i >= 0; i--)
      if (v[i].valid) begin
        target = v[i].target;
        return 1;
      end
    return 0;
  endfunction
endclass

class branch_c extends track_c;
  bit [47:0] pc;
  bit [42:0] block;
  bit [3:0]  offset;
  bit [2:0]  kind;
  bit        m_known;
  bit        m_present;
  bit        m_poly;
  int        m_h;
  bit [47:0] m_target;
  bit        counted;
  int        way;

  function new(bit [47:0] pc_in, bit [2:0] kind_in);
    super.new();
    pc = pc_in;
    block = pc_in[47:5];
    offset = pc_in[4:1];
    kind = kind_in;
    m_known = 1;
    m_present = 0;
    m_poly = 0;
    m_h = 0;
    m_target = 0;
    counted = 0;
    way = -1;
  endfunction
endclass

class ota_key_c extends track_c;
  bit [8:0]  index;
  bit        counted;
  bit [42:0] block;
  bit [63:0] history;

  function new(bit [8:0] index_in);
    super.new();
    index = index_in;
    counted = 0;
  endfunction
endclass

class block_c;
  branch_c b[$];
endclass

// program branch behaviour
class plan_branch_c;
  bit [47:0] pc;
  bit [2:0]  kind;
  int        taken_pct;
  bit        by_history;
  bit [47:0] targets[$];
endclass

class plan_block_c;
  plan_branch_c b[$];
endclass

class fetch_c;
  longint      edge_n;
  longint      id;
  bit          valid;
  bit [47:0]   addr;
  bit [63:0]   history;
  bit          have_pred;
  prediction_t pred;
  executed_t   exec[$];
endclass

module alaotra_btb_tb;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int RING = 128;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_FLUSH = 12'h008;
  localparam bit [11:0] REG_BIST = 12'h00C;
  localparam bit [11:0] REG_BIST_FAIL = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h4254_4231;

  localparam bit [2:0] K_COND = 3'b000;
  localparam bit [2:0] K_JUMP = 3'b001;
  localparam bit [2:0] K_CALL = 3'b010;
  localparam bit [2:0] K_RET = 3'b011;
  localparam bit [2:0] K_IJUMP = 3'b100;
  localparam bit [2:0] K_ICALL = 3'b101;

  // specification values the checks rest on
  localparam int LATENCY = 4;
  localparam int RESET_CLK_CYCLES = 12;
  localparam int RESET_HCLK_CYCLES = 4;
  localparam int INIT_FLUSH_CYCLES = 256;
  localparam int BIST_LIMIT = 6000;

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
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // inputs change a little after the clock edge that the bench drives them on
  wire rst_n_pin;
  wire fetch_valid_pin;
  wire [47:0] fetch_addr_pin;
  wire [63:0] fetch_history_pin;
  wire train_valid_pin;
  wire [47:0] train_pc_pin;
  wire [47:0] train_target_pin;
  wire [2:0]  train_type_pin;
  wire train_taken_pin;
  wire [63:0] train_history_pin;
  wire train_slot_pin;
  wire train_hit_pin;
  wire [1:0]  train_way_pin;
  wire train_ota_hit_pin;
  wire [1:0]  train_ota_way_pin;
  wire hresetn_pin;
  wire hsel_pin;
  wire [11:0] haddr_pin;
  wire [1:0]  htrans_pin;
  wire hwrite_pin;
  wire [2:0]  hsize_pin;
  wire [31:0] hwdata_pin;
  wire hready_pin;
  wire bist_start_pin;
  wire test_mode_pin;
  wire scan_en_pin;
  wire [7:0]  scan_in_pin;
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
  assign #0.05 hsel_pin = hsel;
  assign #0.05 haddr_pin = haddr;
  assign #0.05 htrans_pin = htrans;
  assign #0.05 hwrite_pin = hwrite;
  assign #0.05 hsize_pin = hsize;
  assign #0.05 hwdata_pin = hwdata;
  assign #0.05 hready_pin = hready;
  assign #0.05 bist_start_pin = bist_start;
  assign #0.05 test_mode_pin = test_mode;
  assign #0.05 scan_en_pin = scan_en;
  assign #0.05 scan_in_pin = scan_in;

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
    .hclk(hclk), .hresetn(hresetn_pin), .hsel(hsel_pin), .haddr(haddr_pin), .htrans(htrans_pin),
    .hwrite(hwrite_pin), .hsize(hsize_pin), .hwdata(hwdata_pin), .hready(hready_pin),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .bist_start(bist_start_pin), .bist_done(bist_done), .bist_fail(bist_fail),
    .test_mode(test_mode_pin), .scan_en(scan_en_pin), .scan_in(scan_in_pin), .scan_out(scan_out)
  );

  // run control
  string  test_name;
  int     seed;
  real    clk_half;
  longint cyc;
  longint hcyc;
  longint watchdog_limit;
  int     vis;
  bit     ota_strict;

  // clocks: hclk starts at an odd offset, asynchronous to clk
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

  bit keep_going;
  int failures;

  function automatic void fail(input string why);
    $display("BENCH FAIL: %s (test %s, clk cycle %0d, hclk cycle %0d)", why, test_name, cyc, hcyc);
    failures++;
    if (!keep_going || failures > 20) $finish;
  endfunction

  // address folds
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

  function automatic bit [20:0] ota_key(bit [42:0] b0, bit [63:0] h);
    return {ota_index(b0, h), ota_tag(b0, h)};
  endfunction

  function automatic bit [63:0] rand64();
    return {$urandom, $urandom};
  endfunction

  // reference state
  branch_c  branch_by_pc[bit [47:0]];
  block_c   block_by_addr[bit [42:0]];
  ota_key_c ota_by_key[bit [20:0]];
  branch_c  way_owner[512][4];
  bit       set_way_unknown[512];
  int       bank_ptr[2];
  bit       bank_ptr_known[2];
  int       evictions;
  int       ota_set_count[512];
  bit       region_seen[bit [11:0]];
  int       region_count;
  bit       region_overflow;
  bit       flush_open;
  longint   flush_started;
  int       flush_serial;

  // enables as seen by the core, with the window in which a change may land
  bit     btb_en_now;
  longint btb_en_until;
  bit     ota_en_now;
  longint ota_en_until;

  // statistics
  longint max_visible_latency;
  longint max_accept_wait;
  longint trainings_accepted;
  longint last_accept_edge;
  longint accept_edges[$];

  function automatic branch_c get_branch(bit [47:0] pc, bit [2:0] kind);
    branch_c b;
    block_c blk;
    int pos;
    if (branch_by_pc.exists(pc)) begin
      b = branch_by_pc[pc];
      if (b.kind != kind) fail($sformatf("bench trained pc %h with two types", pc));
      return b;
    end
    b = new(pc, kind);
    b.first_seen_latency = -1;
    if (flush_open) b.add(flush_started, NEVER, 0, 0, 0, 1);
    if (flush_open) b.pending_flush = b.v.size() - 1;
    branch_by_pc[pc] = b;
    if (!block_by_addr.exists(pc[47:5])) begin
      blk = new();
      block_by_addr[pc[47:5]] = blk;
    end
    blk = block_by_addr[pc[47:5]];
    pos = blk.b.size();
    for (int i = 0; i < blk.b.size(); i++)
      if (blk.b[i].offset > b.offset && pos == blk.b.size()) pos = i;
    blk.b.insert(pos, b);
    return b;
  endfunction

  function automatic ota_key_c get_ota(bit [20:0] key);
    ota_key_c o;
    if (ota_by_key.exists(key)) return ota_by_key[key];
    o = new(key[20:12]);
    if (flush_open) o.add(flush_started, NEVER, 0, 0, 0, 1);
    if (flush_open) o.pending_flush = o.v.size() - 1;
    ota_by_key[key] = o;
    return o;
  endfunction

  function automatic void note_region(bit [47:0] target);
    if (!region_seen.exists(target[47:36])) begin
      region_seen[target[47:36]] = 1;
      region_count++;
      if (region_count > 32) region_overflow = 1;
    end
  endfunction

  function automatic bit target_match(bit [47:0] expected, bit [47:0] seen);
    if (!region_overflow) return expected == seen;
    return expected[35:0] == seen[35:0] && region_seen.exists(seen[47:36]);
  endfunction

  // all branches of a set may be absent once its contents are no longer known
  function automatic void set_unknown(int s);
    set_way_unknown[s] = 1;
    for (int w = 0; w < 4; w++) way_owner[s][w] = null;
    foreach (branch_by_pc[pc]) begin
      branch_c o;
      o = branch_by_pc[pc];
      if (o.block[8:0] == s[8:0] && o.counted) begin
        o.may_absent = 1;
        o.m_known = 0;
        o.way = -1;
      end
    end
  endfunction

  // rule 3: lowest invalid way, else the bank's round-robin pointer, which advances on every allocation
  function automatic void btb_allocate(branch_c b, longint t, bit known);
    int s;
    int bank;
    int way;
    s = b.block[8:0];
    bank = b.block[0];
    b.counted = 1;
    if (!known) begin
      bank_ptr_known[bank] = 0;
      if (!set_way_unknown[s]) set_unknown(s);
      b.way = -1;
      return;
    end
    if (set_way_unknown[s]) begin
      b.way = -1;
      b.may_absent = 1;
      bank_ptr[bank] = (bank_ptr[bank] + 1) % 4;
      return;
    end
    way = -1;
    for (int w = 0; w < 4; w++)
      if (way_owner[s][w] == null && way < 0) way = w;
    if (way < 0) begin
      branch_c victim;
      if (!bank_ptr_known[bank]) begin
        set_unknown(s);
        b.way = -1;
        b.may_absent = 1;
        return;
      end
      way = bank_ptr[bank];
      victim = way_owner[s][way];
      victim.m_present = 0;
      victim.m_poly = 0;
      victim.way = -1;
      victim.add(t + 3, t + vis, 0, 0, 0, 1);
      evictions++;
    end
    way_owner[s][way] = b;
    b.way = way;
    bank_ptr[bank] = (bank_ptr[bank] + 1) % 4;
  endfunction

  function automatic void ota_write(bit [20:0] key, bit [47:0] target, longint t);
    ota_key_c o;
    o = get_ota(key);
    if (!o.counted) begin
      o.counted = 1;
      ota_set_count[o.index]++;
    end
    o.add(t + 3, ota_set_count[o.index] <= 1 ? t + vis : NEVER, 1, target, 0, 1);
    ota_crowded(o.index);
  endfunction

  // OTA allocation: a way holding the tag is rewritten, else a free or not-useful way; exact only while the set has one key
  function automatic void ota_allocate(bit [20:0] key, bit [47:0] target, longint t);
    ota_key_c o;
    o = get_ota(key);
    if (!o.counted) begin
      o.counted = 1;
      ota_set_count[o.index]++;
    end
    o.add(t + 3, ota_set_count[o.index] <= 1 ? t + vis : NEVER, 1, target, 0, 1);
    ota_crowded(o.index);
  endfunction

  function automatic void ota_crowded(bit [8:0] index);
    if (ota_set_count[index] > 1)
      foreach (ota_by_key[k])
        if (ota_by_key[k].index == index) ota_by_key[k].may_absent = 1;
  endfunction

  // training policy, applied at the edge the training is accepted
  function automatic void apply_training(training_t tr, longint t);
    branch_c b;
    bit [20:0] key;
    bit indirect;
    b = get_branch(tr.pc, tr.kind);
    if (!tr.taken) return;
    indirect = tr.kind[2];
    key = ota_key(tr.pc[47:5] - tr.slot, tr.history);

    // accepted after a flush command was sent and before the core took it: discarded or flushed
    if (flush_open) begin
      version_t z;
      z.t_start = t + 3;
      z.t_cert = NEVER;
      z.valid = 1;
      z.target = tr.target;
      z.poly = 0;
      z.poly_known = 0;
      if (b.pending_flush >= 0) begin
        b.v.insert(b.pending_flush, z);
        b.pending_flush++;
      end
      return;
    end

    begin
      ota_key_c o;
      o = get_ota(key);
      o.block = tr.pc[47:5] - tr.slot;
      o.history = tr.history;
    end
    if (indirect && tr.ota_hit) begin
      note_region(tr.target);
      ota_write(key, tr.target, t);
      return;
    end
    if (!b.m_known) begin
      note_region(tr.target);
      btb_allocate(b, t, 0);
      b.add(t + 3, t + vis, 1, tr.target, 0, 0);
      if (indirect) ota_allocate(key, tr.target, t);
      return;
    end
    if (!b.m_present) begin
      note_region(tr.target);
      btb_allocate(b, t, 1);
      b.m_present = 1;
      b.m_h = 1;
      b.m_poly = 0;
      b.m_target = tr.target;
      b.add(t + 3, t + vis, 1, tr.target, 0, 1);
    end else if (tr.target == b.m_target) begin
      if (!b.m_poly || !indirect) begin
        if (b.m_h < 3) b.m_h++;
      end else if (b.m_h == 3) begin
        b.m_poly = 0;
        b.add(t + 3, t + vis, 1, tr.target, 0, 1);
      end else begin
        b.m_h++;
      end
    end else if (b.m_poly && indirect) begin
      note_region(tr.target);
      b.m_target = tr.target;
      b.m_h = 0;
      b.add(t + 3, t + vis, 1, tr.target, 1, 1);
      ota_allocate(key, tr.target, t);
    end else if (!indirect) begin
      note_region(tr.target);
      b.m_target = tr.target;
      b.m_h = 1;
      b.add(t + 3, t + vis, 1, tr.target, b.m_poly, 1);
    end else if (b.m_h > 0) begin
      note_region(tr.target);
      b.m_target = tr.target;
      b.m_h--;
      b.add(t + 3, t + vis, 1, tr.target, 0, 1);
    end else begin
      note_region(tr.target);
      b.m_poly = 1;
      b.m_target = tr.target;
      b.m_h = 0;
      b.add(t + 3, t + vis, 1, tr.target, 1, 1);
      ota_allocate(key, tr.target, t);
    end
  endfunction

  // flush, reset and BIST clear the arrays, the region table and the replacement pointers
  function automatic void model_flush_start(longint fs);
    flush_open = 1;
    flush_started = fs;
    flush_serial++;
    foreach (branch_by_pc[pc]) begin
      branch_c b;
      b = branch_by_pc[pc];
      b.add(fs, NEVER, 0, 0, 0, 1);
      b.pending_flush = b.v.size() - 1;
      b.m_known = 1;
      b.m_present = 0;
      b.m_poly = 0;
      b.counted = 0;
      b.way = -1;
      b.may_absent = 0;
    end
    foreach (ota_by_key[k]) begin
      ota_key_c o;
      o = ota_by_key[k];
      o.add(fs, NEVER, 0, 0, 0, 1);
      o.pending_flush = o.v.size() - 1;
      o.counted = 0;
      o.may_absent = 0;
    end
    for (int i = 0; i < 512; i++) begin
      set_way_unknown[i] = 0;
      ota_set_count[i] = 0;
      for (int w = 0; w < 4; w++) way_owner[i][w] = null;
    end
    bank_ptr[0] = 0;
    bank_ptr[1] = 0;
    bank_ptr_known[0] = 1;
    bank_ptr_known[1] = 1;
    region_seen.delete();
    region_count = 0;
    region_overflow = 0;
  endfunction

  function automatic void model_flush_end(longint fe);
    if (!flush_open) return;
    foreach (branch_by_pc[pc]) begin
      branch_c b;
      b = branch_by_pc[pc];
      if (b.pending_flush >= 0) b.v[b.pending_flush].t_cert = fe;
      b.pending_flush = -1;
    end
    foreach (ota_by_key[k]) begin
      ota_key_c o;
      o = ota_by_key[k];
      if (o.pending_flush >= 0) o.v[o.pending_flush].t_cert = fe;
      o.pending_flush = -1;
    end
    flush_open = 0;
  endfunction

  // a flush that may or may not have run: earlier content stays allowed until a training replaces it
  function automatic void model_flush_maybe();
    foreach (branch_by_pc[pc]) begin
      branch_c b;
      b = branch_by_pc[pc];
      b.pending_flush = -1;
      b.m_known = 0;
      b.may_absent = 1;
    end
    foreach (ota_by_key[k]) begin
      ota_by_key[k].pending_flush = -1;
      ota_by_key[k].may_absent = 1;
    end
    for (int i = 0; i < 512; i++) set_way_unknown[i] = 1;
    bank_ptr_known[0] = 0;
    bank_ptr_known[1] = 0;
    region_overflow = 1;
    flush_open = 0;
  endfunction

  function automatic branch_c find_branch(bit [42:0] blk, bit [3:0] offset);
    bit [47:0] pc;
    pc = {blk, offset, 1'b0};
    if (branch_by_pc.exists(pc)) return branch_by_pc[pc];
    return null;
  endfunction

  function automatic string describe(track_c t, longint n);
    string s;
    int lo, hi;
    t.bounds(n, lo, hi);
    s = $sformatf("allowed versions %0d..%0d of %0d:", lo, hi, t.v.size());
    for (int i = lo; i <= hi && i < lo + 6; i++)
      s = {s, $sformatf(" [valid %0d target %h poly %0d%s accepted %0d]", t.v[i].valid, t.v[i].target,
                        t.v[i].poly, t.v[i].poly_known ? "" : "?", t.v[i].t_start)};
    return s;
  endfunction

  // reset, flush and BIST windows seen at the core ports
  bit     checks_on;
  bit     reset_seen;
  bit     core_in_reset;
  longint reset_low_edge;
  longint reset_release_edge;
  bit     quiet_active;
  int     quiet_kind;
  longint quiet_from;
  longint quiet_end;
  longint quiet_lengths[$];

  // fetches sampled from two edges before rst_n is sampled low until it is sampled high get no prediction
  function automatic bit in_reset_span(longint n);
    if (!reset_seen) return 1;
    return n >= reset_low_edge - 2 && (core_in_reset || n < reset_release_edge);
  endfunction

  // the fetch sampled at the edge that first samples rst_n high may be taken or ignored
  function automatic bit at_release(longint n);
    return reset_seen && !core_in_reset && n == reset_release_edge;
  endfunction

  // from this edge until the flush ends every lookup is performed and misses
  function automatic void quiet_open(longint from, int kind);
    quiet_active = 1;
    quiet_from = from;
    quiet_kind = kind;
    quiet_end = NEVER;
  endfunction

  function automatic bit in_quiet(longint n);
    return n >= quiet_from && (quiet_active || n < quiet_end - 3);
  endfunction

  // prediction check against the reference
  function automatic void check_prediction(fetch_c f, prediction_t p, longint n);
    bit [42:0] b0;
    branch_c sel[2];
    bit btb_on;
    bit btb_off;
    bit ota_on;
    bit ota_off;
    b0 = f.addr[47:5];
    btb_on = btb_en_now && n >= btb_en_until;
    btb_off = !btb_en_now && n >= btb_en_until;
    ota_on = ota_en_now && n >= ota_en_until;
    ota_off = !ota_en_now && n >= ota_en_until;
    sel[0] = null;
    sel[1] = null;

    if (in_quiet(n)) begin
      if (p.lookup != 2'b11 || p.hit != 2'b00 || !p.ota_lookup || p.ota_hit)
        fail($sformatf("fetch %h at edge %0d during a flush or BIST: lookup %b hit %b ota_lookup %b ota_hit %b, expected 11 00 1 0",
                       f.addr, n, p.lookup, p.hit, p.ota_lookup, p.ota_hit));
      return;
    end

    for (int k = 0; k < 2; k++) begin
      bit [42:0] blk;
      bit [3:0] start;
      block_c list;
      blk = b0 + k;
      start = (k == 0) ? f.addr[4:1] : 4'd0;
      list = block_by_addr.exists(blk) ? block_by_addr[blk] : null;
      if (!p.lookup[k]) begin
        if (p.hit[k]) fail($sformatf("lookup %0d of fetch %h at edge %0d not performed but reports a hit", k, f.addr, n));
        continue;
      end
      if (p.hit[k]) begin
        branch_c b;
        bit ota_here;
        int lo, hi;
        int match;
        if (btb_off) fail($sformatf("lookup %0d of fetch %h at edge %0d hits with BTB_EN clear", k, f.addr, n));
        b = find_branch(blk, p.offset[k]);
        if (b == null) begin
          fail($sformatf("lookup %0d of fetch %h at edge %0d hits offset %0d of block %h, where no branch was trained",
                         k, f.addr, n, p.offset[k], {blk, 5'b0}));
          continue;
        end
        if (b.offset < start)
          fail($sformatf("lookup 0 of fetch %h at edge %0d hits offset %0d before the fetch offset %0d", f.addr, n, b.offset, start));
        if (p.kind[k] != b.kind)
          fail($sformatf("lookup %0d of fetch %h at edge %0d: branch %h predicted as type %0d, trained as %0d",
                         k, f.addr, n, b.pc, p.kind[k], b.kind));
        ota_here = p.ota_hit && p.ota_slot == k;
        b.bounds(n, lo, hi);
        match = -1;
        for (int i = lo; i <= hi; i++) begin
          if (!b.v[i].valid) continue;
          if (ota_here) begin
            if (b.v[i].poly || !b.v[i].poly_known) begin
              match = i;
              break;
            end
          end else if (target_match(b.v[i].target, p.target[k])) begin
            match = i;
            break;
          end
        end
        if (match < 0 && b.may_absent && !ota_here) begin
          for (int i = 0; i < b.v.size(); i++)
            if (b.v[i].valid && b.v[i].t_start <= n && target_match(b.v[i].target, p.target[k]) && i >= lo) match = i;
        end
        if (match < 0)
          fail($sformatf("lookup %0d of fetch %h (history %h) at edge %0d: branch %h predicted target %h%s, not allowed: %s",
                         k, f.addr, f.history, n, b.pc, p.target[k], ota_here ? " with an OTA override" : "", describe(b, n)));
        if (match > b.floor) b.floor = match;
        if (b.first_seen_latency < 0 && b.v[match].t_start >= 0) begin
          b.first_seen_latency = n - b.v[match].t_start;
          if (b.first_seen_latency > max_visible_latency) max_visible_latency = b.first_seen_latency;
        end
        if (b.way >= 0 && p.way[k] != b.way[1:0])
          fail($sformatf("lookup %0d of fetch %h at edge %0d: branch %h reported in way %0d, allocated into way %0d",
                         k, f.addr, n, b.pc, p.way[k], b.way));
        if (list != null && btb_on) begin
          foreach (list.b[i]) begin
            branch_c e;
            e = list.b[i];
            if (e.offset >= start && e.offset < b.offset && e.must_present(n))
              fail($sformatf("lookup %0d of fetch %h at edge %0d selected offset %0d over the earlier trained branch %h",
                             k, f.addr, n, b.offset, e.pc));
          end
        end
        sel[k] = b;
      end else if (list != null && btb_on) begin
        foreach (list.b[i]) begin
          branch_c e;
          e = list.b[i];
          if (e.offset >= start && e.must_present(n))
            fail($sformatf("lookup %0d of fetch %h at edge %0d misses the trained branch %h: %s",
                           k, f.addr, n, e.pc, describe(e, n)));
        end
      end
    end

    if (p.ota_hit) begin
      branch_c b;
      ota_key_c o;
      bit [20:0] key;
      int lo, hi;
      int match;
      bit [47:0] seen;
      if (!p.ota_lookup) fail($sformatf("fetch %h at edge %0d: OTA hit without an OTA lookup", f.addr, n));
      if (ota_off) fail($sformatf("fetch %h at edge %0d: OTA override with OTA_EN clear", f.addr, n));
      if (!p.lookup[p.ota_slot] || !p.hit[p.ota_slot])
        fail($sformatf("fetch %h at edge %0d: OTA override on slot %0d, which has no hit", f.addr, n, p.ota_slot));
      b = sel[p.ota_slot];
      if (b == null) return;
      if (!b.kind[2]) fail($sformatf("fetch %h at edge %0d: OTA override on the direct branch %h", f.addr, n, b.pc));
      if (p.ota_slot && sel[0] != null && sel[0].kind[2] && sel[0].must_poly(n))
        fail($sformatf("fetch %h at edge %0d: OTA override on lookup 1 while lookup 0 selected the polymorphic branch %h",
                       f.addr, n, sel[0].pc));
      key = ota_key(b0, f.history);
      seen = p.ota_slot ? p.target[1] : p.target[0];
      if (!ota_by_key.exists(key))
        fail($sformatf("fetch %h history %h at edge %0d: OTA override to %h for a key never trained", f.addr, f.history, n, seen));
      o = ota_by_key[key];
      o.bounds(n, lo, hi);
      match = -1;
      for (int i = lo; i <= hi; i++)
        if (o.v[i].valid && target_match(o.v[i].target, seen)) begin
          match = i;
          break;
        end
      if (match < 0 && o.may_absent) begin
        for (int i = 0; i < o.v.size(); i++)
          if (o.v[i].valid && o.v[i].t_start <= n && i >= lo && target_match(o.v[i].target, seen)) match = i;
      end
      if (match < 0)
        fail($sformatf("fetch %h history %h at edge %0d: OTA override target %h not allowed: %s",
                       f.addr, f.history, n, seen, describe(o, n)));
      if (match > o.floor && !o.may_absent) o.floor = match;
    end else if (ota_strict && ota_on && btb_on && p.ota_lookup) begin
      for (int k = 0; k < 2; k++) begin
        if (sel[k] == null) continue;
        if (!sel[k].kind[2]) continue;
        if (!sel[k].must_poly(n)) break;
        begin
          bit [20:0] key;
          key = ota_key(b0, f.history);
          if (ota_by_key.exists(key) && ota_by_key[key].must_present(n))
            fail($sformatf("fetch %h history %h at edge %0d: polymorphic branch %h selected, OTA entry pending %s, no override",
                           f.addr, f.history, n, sel[k].pc, describe(ota_by_key[key], n)));
        end
        break;
      end
    end
  endfunction

  // program plan for the generated fetch streams
  plan_block_c plan[bit [42:0]];
  bit [47:0]   main_entry;
  bit [47:0]   call_stack[$];
  bit [47:0]   walk_pc;
  bit [63:0]   walk_history;

  function automatic void plan_add(plan_branch_c pb);
    plan_block_c blk;
    int pos;
    if (!plan.exists(pb.pc[47:5])) begin
      blk = new();
      plan[pb.pc[47:5]] = blk;
    end
    blk = plan[pb.pc[47:5]];
    pos = blk.b.size();
    for (int i = 0; i < blk.b.size(); i++)
      if (blk.b[i].pc > pb.pc && pos == blk.b.size()) pos = i;
    blk.b.insert(pos, pb);
  endfunction

  function automatic plan_branch_c plan_branch(bit [47:0] pc, bit [2:0] kind, int taken_pct, bit by_history);
    plan_branch_c pb;
    pb = new();
    pb.pc = pc;
    pb.kind = kind;
    pb.taken_pct = taken_pct;
    pb.by_history = by_history;
    return pb;
  endfunction

  function automatic bit [63:0] next_history(bit [63:0] h, bit [47:0] target);
    return {h[60:0], 3'b000} ^ {54'b0, target[10:1]};
  endfunction

  function automatic int history_pick(bit [63:0] h, int n);
    bit [7:0] x;
    x = h[7:0] ^ h[15:8] ^ h[23:16];
    return x % n;
  endfunction

  // fetch stream modes
  localparam int M_IDLE = 0;
  localparam int M_PROGRAM = 1;
  localparam int M_SEQUENTIAL = 2;
  localparam int M_LIST = 3;
  localparam int M_RANDOM_LIST = 4;

  int        fetch_mode;
  int        fetch_idle_pct;
  bit [47:0] list_addr[$];
  bit [63:0] list_history[$];
  int        list_pos;
  bit [47:0] seq_base;
  int        seq_blocks;
  int        seq_pos;
  bit        outcome_fixed;
  int        retarget_pct;

  typedef struct {
    bit [47:0] addr;
    bit [63:0] history;
    longint    id;
  } directed_t;
  directed_t directed[$];
  longint    next_fetch_id;
  fetch_c    ring[RING];
  fetch_c    result_by_id[longint];

  function automatic void outcome(plan_branch_c pb, bit [63:0] h, bit on_path, output bit taken, output bit [47:0] target);
    int idx;
    taken = 1;
    target = pb.targets[0];
    case (pb.kind)
      K_COND: taken = ($urandom % 100) < pb.taken_pct;
      K_RET: begin
        if (on_path) begin
          if (call_stack.size() > 0) target = call_stack.pop_back();
          else target = main_entry;
        end
      end
      K_IJUMP, K_ICALL: begin
        if (pb.by_history) idx = history_pick(h, pb.targets.size());
        else idx = $urandom % pb.targets.size();
        target = pb.targets[idx];
      end
      default: ;
    endcase
    if (!on_path && !outcome_fixed && ($urandom % 100) < retarget_pct && pb.kind != K_COND)
      target = {pb.targets[0][47:12], 11'($urandom), 1'b0};
  endfunction

  function automatic void walk(fetch_c f, bit on_path);
    bit [42:0] b0;
    b0 = f.addr[47:5];
    for (int k = 0; k < 2; k++) begin
      bit [42:0] blk;
      blk = b0 + k;
      if (!plan.exists(blk)) continue;
      foreach (plan[blk].b[i]) begin
        plan_branch_c pb;
        executed_t e;
        bit taken;
        bit [47:0] target;
        pb = plan[blk].b[i];
        if (k == 0 && pb.pc[4:1] < f.addr[4:1]) continue;
        outcome(pb, f.history, on_path, taken, target);
        e.pc = pb.pc;
        e.kind = pb.kind;
        e.taken = taken;
        e.target = target;
        e.slot = k;
        f.exec.push_back(e);
        if (taken && on_path) begin
          if (pb.kind == K_CALL || pb.kind == K_ICALL) begin
            call_stack.push_back(pb.pc + 48'd4);
            if (call_stack.size() > 16) void'(call_stack.pop_front());
          end
          walk_pc = target;
          walk_history = next_history(walk_history, target);
          return;
        end
      end
    end
    if (on_path) walk_pc = {b0 + 43'd2, 5'b0};
  endfunction

  function automatic fetch_c make_fetch(longint n);
    fetch_c f;
    f = new();
    f.edge_n = n;
    f.valid = 0;
    f.have_pred = 0;
    f.id = -1;
    if (directed.size() > 0) begin
      directed_t d;
      d = directed.pop_front();
      f.valid = 1;
      f.addr = d.addr;
      f.history = d.history;
      f.id = d.id;
      return f;
    end
    if (fetch_mode == M_IDLE) return f;
    if (fetch_idle_pct > 0 && ($urandom % 100) < fetch_idle_pct) return f;
    f.valid = 1;
    case (fetch_mode)
      M_PROGRAM: begin
        f.addr = walk_pc;
        f.history = walk_history;
        walk(f, 1);
      end
      M_SEQUENTIAL: begin
        f.addr = seq_base + 48'(seq_pos) * 48'd64;
        f.history = {seq_base[31:0], 32'(seq_pos * 32'h9e37_79b9)};
        seq_pos = (seq_pos + 1) % seq_blocks;
        walk(f, 0);
      end
      M_LIST: begin
        f.addr = list_addr[list_pos];
        f.history = list_history[list_pos];
        list_pos = (list_pos + 1) % list_addr.size();
        walk(f, 0);
      end
      default: begin
        int i;
        i = $urandom % list_addr.size();
        f.addr = list_addr[i];
        f.history = list_history[i];
        walk(f, 0);
      end
    endcase
    return f;
  endfunction

  // training offers
  training_t train_queue[$];
  bit        train_presented;
  training_t train_now;
  longint    train_serial;
  longint    accepted_serial;
  int        unit_period;
  int        unit_pick_last_pct;
  bit        unit_on;
  int        unit_queue_limit;
  longint    offered_count;
  bit        unit_jitter;

  function automatic training_t from_execution(fetch_c f, executed_t e);
    training_t t;
    bit [3:0] offset;
    t.pc = e.pc;
    t.target = e.target;
    t.kind = e.kind;
    t.taken = e.taken;
    t.history = f.history;
    t.slot = e.slot;
    offset = e.pc[4:1];
    t.hit = f.have_pred && f.pred.lookup[e.slot] && f.pred.hit[e.slot] && f.pred.offset[e.slot] == offset;
    t.way = f.have_pred ? f.pred.way[e.slot] : 2'd0;
    t.ota_hit = t.hit && f.pred.ota_hit && f.pred.ota_slot == e.slot;
    t.ota_way = f.have_pred ? f.pred.ota_way : 2'd0;
    t.not_before = 0;
    t.offered = -1;
    t.serial = 0;
    return t;
  endfunction

  function automatic void offer(training_t t);
    train_serial++;
    t.serial = train_serial;
    train_queue.push_back(t);
    offered_count++;
  endfunction

  // branch unit: one training every unit_period cycles, from executed branches whose prediction is back
  function automatic void branch_unit(longint m);
    if (!unit_on) return;
    if (unit_jitter && ($urandom % unit_period) != 0) return;
    if (!unit_jitter && m % unit_period != 0) return;
    if (train_queue.size() >= unit_queue_limit) return;
    for (int back = 5; back < 40; back++) begin
      fetch_c f;
      f = ring[(m - back) % RING];
      if (f == null || f.edge_n != m - back || !f.valid || !f.have_pred || f.exec.size() == 0) continue;
      begin
        executed_t e;
        if (($urandom % 100) < unit_pick_last_pct) e = f.exec[f.exec.size() - 1];
        else e = f.exec[$urandom % f.exec.size()];
        offer(from_execution(f, e));
      end
      return;
    end
  endfunction

  // which lookups each fetch performed, for the arbitration checks
  typedef struct {
    longint    edge_n;
    bit [1:0]  lookup;
    bit        ota_lookup;
    bit        ota_hit;
    bit [1:0]  ota_way;
    bit [47:0] target0;
  } trace_t;
  bit     trace_on;
  trace_t trace[$];

  // statistics window
  bit     stats_on;
  longint stat_fetches;
  longint stat_lookups;
  longint stat_ota_lookups;
  longint stat_cycles;
  longint stat_accepted;
  longint stat_displaced0;
  longint first_pred_latency;

  // core-side monitor and drivers
  always @(posedge clk) begin
    longint m;
    fetch_c f;
    fetch_c nf;
    bit expect_none;
    m = cyc;
    cyc <= cyc + 1;

    if (m > watchdog_limit) fail("watchdog: run did not finish");

    // reset as sampled by the core
    if (rst_n_pin !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_seen = 1;
        reset_low_edge = m;
        quiet_active = 0;
        model_flush_start(m);
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      reset_release_edge = m;
      checks_on = 1;
      quiet_open(m, 0);
    end

    // train_ready, bist_done and bist_fail in reset
    if (core_in_reset && m >= reset_low_edge + 1 && train_ready !== 1'b0)
      fail("train_ready high in reset");
    if (core_in_reset && m >= reset_low_edge + 2 && (bist_done !== 1'b0 || bist_fail !== 1'b0))
      fail("bist_done or bist_fail high in reset");

    // initialisation flush, flush and BIST: train_ready low until the flush ends
    if (quiet_active && !core_in_reset) begin
      if (train_ready === 1'b1 && m > quiet_from) begin
        quiet_active = 0;
        quiet_end = m;
        quiet_lengths.push_back(m - quiet_from);
        model_flush_end(m);
        if (quiet_kind == 0 && (m - reset_release_edge < INIT_FLUSH_CYCLES || m - reset_release_edge > 260))
          fail($sformatf("train_ready rose %0d cycles after reset release, expected the 256-cycle flush and at most 260",
                         m - reset_release_edge));
        if (quiet_kind == 1 && m - quiet_from > INIT_FLUSH_CYCLES + 4)
          fail($sformatf("flush took %0d cycles after its command completed", m - quiet_from));
      end else if (train_ready !== 1'b0 && m > quiet_from) begin
        fail("train_ready unknown during a flush");
      end else if (m - quiet_from > 7000) begin
        fail("train_ready never rose after a flush or BIST");
      end
    end

    // predictions
    f = ring[(m - LATENCY) % RING];
    if (f != null && f.edge_n != m - LATENCY) f = null;
    expect_none = in_reset_span(m - LATENCY);
    if (reset_seen && m >= reset_low_edge + 2) begin
      if (pred_valid !== 1'b1 && pred_valid !== 1'b0) fail("pred_valid unknown after reset");
      if (expect_none && pred_valid)
        fail($sformatf("pred_valid at edge %0d for a fetch sampled at edge %0d, in reset", m, m - LATENCY));
      if (!pred_valid && $isunknown({pred_lookup, pred_hit, pred_ota_lookup, pred_ota_hit}))
        fail("prediction control outputs unknown with pred_valid low");
      if (!pred_valid && (pred_lookup != 0 || pred_hit != 0 || pred_ota_lookup || pred_ota_hit))
        fail("prediction control outputs not low with pred_valid low");
    end
    if (checks_on && !expect_none) begin
      if (pred_valid && (f == null || !f.valid))
        fail($sformatf("pred_valid at edge %0d without a fetch at edge %0d", m, m - LATENCY));
      if (!pred_valid && f != null && f.valid && !at_release(m - LATENCY))
        fail($sformatf("fetch %h at edge %0d got no prediction at edge %0d", f.addr, m - LATENCY, m));
    end
    if (pred_valid === 1'b1 && f != null && f.valid && checks_on && !expect_none) begin
      prediction_t p;
      p.lookup_valid = 1;
      p.lookup = pred_lookup;
      p.hit = pred_hit;
      p.offset[0] = pred_offset0;
      p.offset[1] = pred_offset1;
      p.kind[0] = pred_type0;
      p.kind[1] = pred_type1;
      p.target[0] = pred_target0;
      p.target[1] = pred_target1;
      p.way[0] = pred_way0;
      p.way[1] = pred_way1;
      p.ota_lookup = pred_ota_lookup;
      p.ota_hit = pred_ota_hit;
      p.ota_way = pred_ota_way;
      p.ota_slot = pred_ota_slot;
      if ($isunknown({pred_lookup, pred_hit, pred_ota_lookup, pred_ota_hit}))
        fail("prediction control outputs unknown");
      f.pred = p;
      f.have_pred = 1;
      check_prediction(f, p, m - LATENCY);
      if (f.id >= 0) result_by_id[f.id] = f;
      if (trace_on) trace.push_back('{edge_n: m - LATENCY, lookup: p.lookup, ota_lookup: p.ota_lookup,
                                      ota_hit: p.ota_hit, ota_way: p.ota_way, target0: p.target[0]});
      if (stats_on) begin
        stat_fetches++;
        stat_lookups += p.lookup[0] + p.lookup[1];
        stat_ota_lookups += p.ota_lookup;
        if (!p.lookup[0]) stat_displaced0++;
      end
    end

    // training handshake; a training taken at the edge that samples rst_n low is discarded
    if (train_presented && train_ready === 1'b1) begin
      train_presented = 0;
      if (!core_in_reset) begin
        longint wait_cycles;
        wait_cycles = m - train_now.offered;
        if (wait_cycles > max_accept_wait && checks_on) max_accept_wait = wait_cycles;
        trainings_accepted++;
        last_accept_edge = m;
        accept_edges.push_back(m);
        if (stats_on) stat_accepted++;
        apply_training(train_now, m);
      end
      accepted_serial = train_now.serial;
    end
    if (stats_on) stat_cycles++;

    branch_unit(m);
    if (!train_presented && train_queue.size() > 0 && train_queue[0].not_before <= m + 1) begin
      train_now = train_queue.pop_front();
      train_now.offered = m + 1;
      train_presented = 1;
    end
    train_valid <= train_presented;
    if (train_presented) begin
      train_pc <= train_now.pc;
      train_target <= train_now.target;
      train_type <= train_now.kind;
      train_taken <= train_now.taken;
      train_history <= train_now.history;
      train_slot <= train_now.slot;
      train_hit <= train_now.hit;
      train_way <= train_now.way;
      train_ota_hit <= train_now.ota_hit;
      train_ota_way <= train_now.ota_way;
    end

    // next fetch, sampled at edge m + 1
    nf = make_fetch(m + 1);
    ring[(m + 1) % RING] = nf;
    fetch_valid <= nf.valid;
    fetch_addr <= nf.valid ? nf.addr : 48'h0;
    fetch_history <= nf.valid ? nf.history : 64'h0;
  end

  // AHB side: reset behaviour of the slave
  bit ahb_in_reset;
  always @(posedge hclk) begin
    hcyc <= hcyc + 1;
    if (hresetn_pin !== 1'b1) begin
      if (ahb_in_reset && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("AHB slave not OKAY and ready while HRESETn is low");
      ahb_in_reset = 1;
    end else begin
      ahb_in_reset = 0;
    end
  end

  // AHB-Lite master and interconnect: hready follows the slave owning the data phase
  int  data_owner;
  int  other_waits;
  ahb_t ahb_queue[$];
  bit  ahb_aborted;

  assign hready = (data_owner == 1 || data_owner == 3) ? hreadyout : (data_owner == 2) ? (other_waits == 0) : 1'b1;

  task automatic ahb_idle_bus();
    hsel <= 0;
    htrans <= 2'b00;
    hwrite <= 0;
    hsize <= 3'b010;
    haddr <= 12'h0;
  endtask

  // runs ahb_queue back to back; each entry may be preceded by IDLE, BUSY and another slave's transfer
  task automatic ahb_run(input int timeout = 4000);
    int slot_kind[$];
    int slot_item[$];
    int slot_waits[$];
    int issue;
    int data_item;
    int data_kind;
    int pending;
    bit prev_err_first;
    int spent;
    for (int i = 0; i < ahb_queue.size(); i++) begin
      for (int j = 0; j < ahb_queue[i].idle_before; j++) begin
        slot_kind.push_back(0);
        slot_item.push_back(i);
        slot_waits.push_back(0);
      end
      for (int j = 0; j < ahb_queue[i].busy_before; j++) begin
        slot_kind.push_back(1);
        slot_item.push_back(i);
        slot_waits.push_back(0);
      end
      if (ahb_queue[i].other_before > 0) begin
        slot_kind.push_back(2);
        slot_item.push_back(i);
        slot_waits.push_back(ahb_queue[i].other_before);
      end
      slot_kind.push_back(3);
      slot_item.push_back(i);
      slot_waits.push_back(0);
      ahb_queue[i].done = 0;
      ahb_queue[i].waits = 0;
    end
    ahb_aborted = 0;
    issue = 0;
    data_item = -1;
    data_kind = 0;
    pending = ahb_queue.size();
    prev_err_first = 0;
    spent = 0;

    // first address phase
    @(posedge hclk);
    if (slot_kind.size() > 0) drive_slot(slot_kind[0], slot_item[0]);
    while (pending > 0) begin
      bit ready_now;
      @(posedge hclk);
      spent++;
      if (hresetn_pin !== 1'b1) begin
        ahb_aborted = 1;
        ahb_idle_bus();
        data_owner <= 0;
        other_waits <= 0;
        ahb_queue.delete();
        return;
      end
      if (spent > timeout) fail("AHB transfer hangs");
      ready_now = hready;

      // data phase
      if (data_owner == 1 && data_item >= 0) begin
        if (ready_now) begin
          if (hresp === 1'b1 && !prev_err_first) fail("ERROR response without its first cycle (HREADYOUT low, HRESP high)");
          if (hresp !== 1'b1 && prev_err_first) fail("ERROR response not completed in its second cycle");
          ahb_queue[data_item].resp = hresp;
          ahb_queue[data_item].rdata = hrdata;
          ahb_queue[data_item].done = 1;
          pending--;
          prev_err_first = 0;
        end else begin
          if (prev_err_first) fail("ERROR response longer than two cycles");
          prev_err_first = (hresp === 1'b1);
          ahb_queue[data_item].waits++;
        end
      end else if (data_owner == 3) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
      end

      if (data_owner == 2 && other_waits > 0) other_waits <= other_waits - 1;

      // address phase sampled at this edge when hready is high
      if (ready_now) begin
        if (issue < slot_kind.size()) begin
          int kind;
          int item;
          kind = slot_kind[issue];
          item = slot_item[issue];
          if (kind == 3) begin
            data_owner <= 1;
            data_item = item;
            hwdata <= ahb_queue[item].wdata;
          end else if (kind == 2) begin
            data_owner <= 2;
            other_waits <= slot_waits[issue];
            data_item = -1;
            hwdata <= 32'hdead_beef;
          end else begin
            data_owner <= 3;
            data_item = -1;
            hwdata <= 32'h0;
          end
          issue++;
          if (issue < slot_kind.size()) drive_slot(slot_kind[issue], slot_item[issue]);
          else ahb_idle_bus();
        end else begin
          data_owner <= 0;
          data_item = -1;
          ahb_idle_bus();
        end
      end
    end
    @(posedge hclk);
    data_owner <= 0;
  endtask

  task automatic drive_slot(input int kind, input int item);
    case (kind)
      0: begin
        hsel <= 1;
        htrans <= 2'b00;
        hwrite <= 1;
        hsize <= 3'b010;
        haddr <= REG_CTRL;
      end
      1: begin
        hsel <= 1;
        htrans <= 2'b01;
        hwrite <= 1;
        hsize <= 3'b010;
        haddr <= REG_CTRL;
      end
      2: begin
        hsel <= 0;
        htrans <= 2'b10;
        hwrite <= 1;
        hsize <= 3'b010;
        haddr <= REG_CTRL;
      end
      default: begin
        hsel <= 1;
        htrans <= 2'b10;
        hwrite <= ahb_queue[item].write;
        hsize <= ahb_queue[item].size;
        haddr <= ahb_queue[item].addr;
      end
    endcase
  endtask

  function automatic ahb_t ahb_item(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'b010);
    ahb_t a;
    a.write = write;
    a.addr = addr;
    a.size = size;
    a.wdata = wdata;
    a.idle_before = 0;
    a.busy_before = 0;
    a.other_before = 0;
    a.rdata = 0;
    a.resp = 0;
    a.waits = 0;
    a.done = 0;
    return a;
  endfunction

  task automatic ahb_write(input bit [11:0] addr, input bit [31:0] data, output bit resp);
    ahb_queue.delete();
    ahb_queue.push_back(ahb_item(1, addr, data));
    ahb_run();
    resp = ahb_aborted ? 1'b1 : ahb_queue[0].resp;
  endtask

  task automatic ahb_read(input bit [11:0] addr, output bit [31:0] data, output bit resp);
    ahb_queue.delete();
    ahb_queue.push_back(ahb_item(0, addr, 0));
    ahb_run();
    data = ahb_aborted ? 32'h0 : ahb_queue[0].rdata;
    resp = ahb_aborted ? 1'b1 : ahb_queue[0].resp;
  endtask

  task automatic write_ok(input bit [11:0] addr, input bit [31:0] data);
    bit resp;
    ahb_write(addr, data, resp);
    if (resp) fail($sformatf("AHB write of %h to %h answered ERROR", data, addr));
  endtask

  task automatic read_ok(input bit [11:0] addr, output bit [31:0] data);
    bit resp;
    ahb_read(addr, data, resp);
    if (resp) fail($sformatf("AHB read of %h answered ERROR", addr));
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] mask, input bit [31:0] value);
    bit [31:0] d;
    read_ok(addr, d);
    if ((d & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, d, value, mask));
  endtask

  // CTRL write with the window in which the core may see either value
  task automatic set_ctrl(input bit btb_en, input bit ota_en);
    longint start;
    start = cyc;
    if (btb_en != btb_en_now) btb_en_until = NEVER;
    if (ota_en != ota_en_now) ota_en_until = NEVER;
    btb_en_now = btb_en;
    ota_en_now = ota_en;
    write_ok(REG_CTRL, {30'b0, ota_en, btb_en});
    if (btb_en_until == NEVER) btb_en_until = cyc + 7;
    if (ota_en_until == NEVER) ota_en_until = cyc + 7;
  endtask

  // core-side tasks
  task automatic clk_wait(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1;
  endtask

  // CTRL returns to both enables set while HRESETn is low
  task automatic ahb_reset(input int cycles);
    @(posedge hclk);
    hresetn <= 0;
    if (!btb_en_now) btb_en_until = NEVER;
    if (!ota_en_now) ota_en_until = NEVER;
    btb_en_now = 1;
    ota_en_now = 1;
    repeat (cycles) @(posedge hclk);
    hresetn <= 1;
    if (btb_en_until == NEVER) btb_en_until = cyc + 7;
    if (ota_en_until == NEVER) ota_en_until = cyc + 7;
  endtask

  task automatic wait_init();
    int n;
    n = 0;
    @(posedge clk);
    while (core_in_reset || quiet_active) begin
      @(posedge clk);
      n++;
      if (n > 2000) fail("core never left reset and initialisation");
    end
  endtask

  task automatic fetch_wait(input bit [47:0] addr, input bit [63:0] history, output fetch_c f);
    directed_t d;
    longint id;
    int n;
    next_fetch_id++;
    id = next_fetch_id;
    d.addr = addr;
    d.history = history;
    d.id = id;
    directed.push_back(d);
    n = 0;
    while (!result_by_id.exists(id)) begin
      @(posedge clk);
      n++;
      if (n > 200) fail($sformatf("directed fetch %h got no prediction", addr));
    end
    f = result_by_id[id];
    result_by_id.delete(id);
  endtask

  task automatic train_wait(input training_t t);
    longint serial;
    int n;
    offer(t);
    serial = train_serial;
    n = 0;
    while (accepted_serial < serial) begin
      @(posedge clk);
      n++;
      if (n > 3000) fail($sformatf("training of %h never accepted", t.pc));
    end
  endtask

  // fetch the branch's block, then train it with the prediction-time hints
  task automatic fetch_train(input bit [47:0] fetch_at, input bit [63:0] history, input bit [47:0] pc,
                             input bit [2:0] kind, input bit taken, input bit [47:0] target, output fetch_c f);
    executed_t e;
    fetch_wait(fetch_at, history, f);
    e.pc = pc;
    e.kind = kind;
    e.taken = taken;
    e.target = target;
    e.slot = (pc[47:5] != fetch_at[47:5]);
    train_wait(from_execution(f, e));
  endtask

  task automatic settle();
    clk_wait(vis + 8);
  endtask

  // the prediction a fetch at addr gives for the branch at pc
  task automatic predicted(input bit [47:0] fetch_at, input bit [63:0] history, input bit [47:0] pc,
                           output bit hit, output bit [47:0] target, output bit ota);
    fetch_c f;
    int k;
    fetch_wait(fetch_at, history, f);
    k = (pc[47:5] != fetch_at[47:5]);
    hit = f.pred.lookup[k] && f.pred.hit[k] && f.pred.offset[k] == pc[4:1];
    target = f.pred.target[k];
    ota = hit && f.pred.ota_hit && f.pred.ota_slot == k;
  endtask

  task automatic expect_predict(input string what, input bit [47:0] fetch_at, input bit [63:0] history, input bit [47:0] pc,
                                input bit want_hit, input bit [47:0] want_target, input int want_ota);
    bit hit;
    bit [47:0] target;
    bit ota;
    predicted(fetch_at, history, pc, hit, target, ota);
    if (hit !== want_hit)
      fail($sformatf("%s: branch %h fetched at %h history %h: hit %0d, expected %0d", what, pc, fetch_at, history, hit, want_hit));
    if (want_hit && target !== want_target)
      fail($sformatf("%s: branch %h history %h: target %h, expected %h", what, pc, history, target, want_target));
    if (want_hit && want_ota >= 0 && ota !== want_ota[0])
      fail($sformatf("%s: branch %h history %h: OTA override %0d, expected %0d", what, pc, history, ota, want_ota));
  endtask

  function automatic void stats_reset();
    stat_fetches = 0;
    stat_lookups = 0;
    stat_ota_lookups = 0;
    stat_cycles = 0;
    stat_accepted = 0;
    stat_displaced0 = 0;
  endfunction

  // program-like workload: functions with loops, calls, returns and indirect branches over four regions
  bit [47:0] func_entry[$];
  int        block_use[bit [42:0]];
  int        set_plan[512];
  bit [11:0] set_tags[512][$];

  function automatic bit place_ok(bit [42:0] first, int length, int branches[$]);
    for (int i = 0; i < length; i++) begin
      bit [42:0] blk;
      blk = first + 43'(i);
      if (block_use.exists(blk)) return 0;
      if (set_plan[blk[8:0]] + branches[i] > 4) return 0;
      if (branches[i] > 0)
        foreach (set_tags[blk[8:0]][j])
          if (set_tags[blk[8:0]][j] == tag_of(blk)) return 0;
    end
    return 1;
  endfunction

  function automatic void build_program(int functions);
    bit [11:0] regions[4];
    int lengths[$];
    bit [42:0] firsts[$];
    int counts[$][$];
    regions[0] = 12'h001;
    regions[1] = 12'h02a;
    regions[2] = 12'h5c3;
    regions[3] = 12'hf10;
    for (int i = 0; i < 512; i++) set_plan[i] = 0;

    // placement
    for (int fn = 0; fn < functions; fn++) begin
      int length;
      int branches[$];
      bit [42:0] first;
      length = (fn == 0) ? 6 : 2 + ($urandom % 4);
      branches.delete();
      for (int i = 0; i < length; i++) begin
        if (i == length - 1) branches.push_back(1 + ($urandom % 2));
        else branches.push_back(fn == 0 ? 2 : ($urandom % 3));
      end
      for (int tries = 0; tries < 1000; tries++) begin
        first = {regions[fn % 4], 7'($urandom), 24'($urandom & 32'h0003_fff0)};
        if (place_ok(first, length, branches)) break;
        if (tries == 999) $display("program placement retried out");
      end
      for (int i = 0; i < length; i++) begin
        bit [42:0] blk;
        blk = first + 43'(i);
        block_use[blk] = fn;
        set_plan[blk[8:0]] += branches[i];
        if (branches[i] > 0) set_tags[blk[8:0]].push_back(tag_of(blk));
      end
      lengths.push_back(length);
      firsts.push_back(first);
      counts.push_back(branches);
      func_entry.push_back({first, 5'b0});
    end
    main_entry = func_entry[0];

    // behaviour
    for (int fn = 0; fn < functions; fn++) begin
      for (int i = 0; i < lengths[fn]; i++) begin
        bit [42:0] blk;
        int n;
        bit [3:0] offsets[$];
        blk = firsts[fn] + 43'(i);
        n = counts[fn][i];
        offsets.delete();
        if (i == lengths[fn] - 1) begin
          while (offsets.size() < n - 1) begin
            bit [3:0] o;
            o = $urandom % 14;
            if (!(o inside {offsets})) offsets.push_back(o);
          end
          offsets.push_back(4'd15);
        end else begin
          while (offsets.size() < n) begin
            bit [3:0] o;
            o = $urandom % 15;
            if (!(o inside {offsets})) offsets.push_back(o);
          end
        end
        foreach (offsets[j]) begin
          plan_branch_c pb;
          bit [47:0] pc;
          int r;
          pc = {blk, offsets[j], 1'b0};
          r = $urandom % 100;
          if (offsets[j] == 15 && i == lengths[fn] - 1) begin
            if (fn == 0) begin
              pb = plan_branch(pc, K_JUMP, 100, 0);
              pb.targets.push_back(func_entry[0]);
            end else begin
              pb = plan_branch(pc, K_RET, 100, 0);
              pb.targets.push_back(func_entry[0]);
            end
          end else if (fn == 0) begin
            if (r < 50) begin
              pb = plan_branch(pc, K_ICALL, 100, 1);
              repeat (2 + ($urandom % 3)) pb.targets.push_back(func_entry[1 + ($urandom % (functions - 1))]);
            end else if (r < 80) begin
              pb = plan_branch(pc, K_CALL, 100, 0);
              pb.targets.push_back(func_entry[1 + ($urandom % (functions - 1))]);
            end else begin
              pb = plan_branch(pc, K_COND, 40, 0);
              if (i + 1 < lengths[fn]) pb.targets.push_back({firsts[fn] + 43'(i + 1), 4'($urandom), 1'b0});
              else pb.targets.push_back({firsts[fn], 5'b0});
            end
          end else if (r < 55) begin
            int to;
            pb = plan_branch(pc, K_COND, 10 + ($urandom % 70), 0);
            if (($urandom % 2) == 0 || i == lengths[fn] - 1) to = 0;
            else to = i + 1 + ($urandom % (lengths[fn] - 1 - i));
            if (to == 0) pb.taken_pct = 10 + ($urandom % 50);
            pb.targets.push_back({firsts[fn] + 43'(to), (to == 0) ? 4'd0 : 4'($urandom), 1'b0});
          end else if (r < 62 && i < lengths[fn] - 1) begin
            pb = plan_branch(pc, K_JUMP, 100, 0);
            pb.targets.push_back({firsts[fn] + 43'(lengths[fn] - 1), 4'($urandom % 8), 1'b0});
          end else if (r < 78) begin
            pb = plan_branch(pc, K_CALL, 100, 0);
            pb.targets.push_back(func_entry[1 + ($urandom % (functions - 1))]);
          end else if (r < 90) begin
            pb = plan_branch(pc, K_ICALL, 100, ($urandom % 3) != 0);
            repeat (1 + ($urandom % 3)) pb.targets.push_back(func_entry[1 + ($urandom % (functions - 1))]);
          end else if (i < lengths[fn] - 1) begin
            pb = plan_branch(pc, K_IJUMP, 100, 1);
            repeat (2 + ($urandom % 2))
              pb.targets.push_back({firsts[fn] + 43'(i + 1 + ($urandom % (lengths[fn] - 1 - i))), 4'($urandom), 1'b0});
          end else begin
            pb = plan_branch(pc, K_COND, 30, 0);
            pb.targets.push_back({firsts[fn], 5'b0});
          end
          plan_add(pb);
        end
      end
    end
  endfunction

  // start-up: both resets from time 0 at their minimum lengths
  task automatic power_up();
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        rst_n <= 1;
      end
      begin
        repeat (RESET_HCLK_CYCLES) @(posedge hclk);
        hresetn <= 1;
      end
    join
    wait_init();
  endtask


  // with fetch idle, a fetch 32 or more edges after the last acceptance sees every accepted training
  function automatic void model_quiesce(longint at);
    foreach (branch_by_pc[pc]) begin
      branch_c b;
      b = branch_by_pc[pc];
      foreach (b.v[i]) if (b.v[i].t_cert != NEVER && b.v[i].t_cert > at) b.v[i].t_cert = at;
    end
    foreach (ota_by_key[k]) begin
      ota_key_c o;
      o = ota_by_key[k];
      foreach (o.v[i]) if (o.v[i].t_cert != NEVER && o.v[i].t_cert > at) o.v[i].t_cert = at;
    end
  endfunction

  task automatic verify_all(input string what);
    int n;
    int fetches;
    bit strict_before;
    longint last_id;
    fetch_mode = M_IDLE;
    unit_on = 0;
    n = 0;
    while (train_queue.size() > 0 || train_presented) begin
      @(posedge clk);
      n++;
      if (n > 4000) fail("trainings still pending at the end of the run");
    end
    clk_wait(8);
    while (cyc < last_accept_edge + 34 || quiet_active) @(posedge clk);
    model_quiesce(last_accept_edge + 32);
    strict_before = ota_strict;
    ota_strict = 1;
    fetches = 0;
    last_id = -1;
    foreach (branch_by_pc[pc]) begin
      directed_t d;
      next_fetch_id++;
      d.addr = pc;
      d.history = 64'h0;
      d.id = next_fetch_id;
      last_id = d.id;
      directed.push_back(d);
      fetches++;
    end
    foreach (ota_by_key[k]) begin
      directed_t d;
      if (ota_by_key[k].may_absent) continue;
      next_fetch_id++;
      d.addr = {ota_by_key[k].block, 5'b0};
      d.history = ota_by_key[k].history;
      d.id = next_fetch_id;
      last_id = d.id;
      directed.push_back(d);
      fetches++;
    end
    n = 0;
    while (last_id >= 0 && !result_by_id.exists(last_id)) begin
      @(posedge clk);
      n++;
      if (n > fetches + 100) fail("directed fetches of the final check got no prediction");
    end
    result_by_id.delete();
    ota_strict = strict_before;
    $display("%s: %0d branches and OTA keys fetched after the trainings settled", what, fetches);
  endtask

  task automatic finish_run();
    fetch_mode = M_IDLE;
    unit_on = 0;
    clk_wait(12);
    verify_all(test_name);
    $display("run %s: %0d trainings accepted, longest wait for acceptance %0d cycles, longest time to first use %0d cycles, visibility bound %0d cycles",
             test_name, trainings_accepted, max_accept_wait, max_visible_latency, vis);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  endtask

  // run tasks
  function automatic bit [63:0] history_for(bit [42:0] b0, bit [8:0] index, bit [63:0] start);
    bit [63:0] h;
    bit [8:0] rest;
    h = start;
    rest = fold9(h) ^ h[8:0];
    h[8:0] = index ^ b0[8:0] ^ rest;
    if (ota_index(b0, h) != index) fail("bench history construction");
    return h;
  endfunction

  function automatic training_t plain_training(bit [47:0] pc, bit [2:0] kind, bit taken, bit [47:0] target, bit [63:0] history);
    training_t t;
    t.pc = pc;
    t.target = target;
    t.kind = kind;
    t.taken = taken;
    t.history = history;
    t.slot = 0;
    t.hit = 0;
    t.way = 0;
    t.ota_hit = 0;
    t.ota_way = 0;
    t.not_before = 0;
    t.offered = -1;
    t.serial = 0;
    return t;
  endfunction

  longint window_first_serial;
  longint window_last_serial;
  longint window_start;
  longint window_end;

  task automatic window_open();
    @(posedge clk);
    while (cyc % 4 != 3) @(posedge clk);
    stats_reset();
    stats_on = 1;
    window_start = cyc + 1;
    window_first_serial = train_serial + 1;
  endtask

  // trainings offered in whole periods of the window, all accepted, per cycle of the window
  task automatic window_close(output real lookups, output real ota, output real rate, input longint length);
    longint span;
    int n;
    while (cyc < window_start + length - 1) @(posedge clk);
    window_end = cyc + 1;
    window_last_serial = train_serial;
    unit_on = 0;
    n = 0;
    while (accepted_serial < window_last_serial) begin
      @(posedge clk);
      n++;
      if (n > 5000) fail("trainings offered in the window never accepted");
    end
    stats_on = 0;
    span = window_end - window_start;
    lookups = real'(stat_lookups) / real'(stat_fetches);
    ota = real'(stat_ota_lookups) / real'(stat_fetches);
    rate = real'(window_last_serial - window_first_serial + 1) / real'(span);
  endtask

  // workload
  task automatic run_workload();
    real lookups, ota, rate;
    longint n;
    longint seen;
    watchdog_limit = 20000;
    vis = 160;
    build_program(40);
    power_up();

    // latency from an isolated fetch
    clk_wait(8);
    directed.push_back('{addr: main_entry, history: 64'h0, id: -1});
    n = -1;
    seen = -1;
    for (int i = 0; i < 16 && seen < 0; i++) begin
      @(posedge clk);
      if (fetch_valid === 1'b1 && n < 0) n = cyc;
      if (pred_valid === 1'b1 && n >= 0) seen = cyc;
    end
    first_pred_latency = (seen < 0) ? 99 : seen - n;
    clk_wait(8);

    walk_pc = main_entry;
    walk_history = 0;
    call_stack.delete();
    fetch_mode = M_PROGRAM;
    unit_period = 4;
    unit_pick_last_pct = 70;
    unit_on = 1;
    clk_wait(400);
    window_open();
    window_close(lookups, ota, rate, 3600);
    fetch_mode = M_IDLE;
    $display("workload: %0d fetches, %0d block lookups, %0d OTA lookups, %0d lookups 0 displaced, %0d trainings accepted",
             stat_fetches, stat_lookups, stat_ota_lookups, stat_displaced0, window_last_serial - window_first_serial + 1);
    $display("FIGURE lookups_per_cycle %0.4f", lookups);
    $display("FIGURE indirect_per_cycle %0.4f", ota);
    $display("FIGURE trainings_per_cycle %0.4f", rate);
    $display("FIGURE prediction_latency_cycles %0d", first_pred_latency);
    if (first_pred_latency != LATENCY) fail($sformatf("prediction latency %0d cycles, specified %0d", first_pred_latency, LATENCY));
    if (lookups < 1.5) fail($sformatf("lookups per fetch %0.4f below 1.5", lookups));
    if (ota < 1.0) fail($sformatf("OTA lookups per fetch %0.4f below 1.0", ota));
    if (rate < 0.25) fail($sformatf("trainings accepted per cycle %0.4f below 0.25", rate));
    settle();
  endtask

  // sequential fetch, 64 bytes a cycle with fetch_addr[5] fixed
  task automatic run_seqfetch();
    real lookups, ota, rate;
    watchdog_limit = 20000;
    vis = 160;
    seq_base = {12'h0a0, 31'h0123_4000, 5'b0};
    seq_blocks = 256;
    for (int i = 0; i < 512; i++) begin
      bit [42:0] blk;
      int n;
      bit [3:0] used[$];
      blk = seq_base[47:5] + 43'(i);
      n = $urandom % 3;
      used.delete();
      while (used.size() < n) begin
        bit [3:0] o;
        plan_branch_c pb;
        int r;
        o = $urandom % 16;
        if (o inside {used}) continue;
        used.push_back(o);
        r = $urandom % 100;
        if (r < 50) pb = plan_branch({blk, o, 1'b0}, K_COND, 70 + ($urandom % 31), 0);
        else if (r < 75) pb = plan_branch({blk, o, 1'b0}, K_JUMP, 100, 0);
        else if (r < 90) pb = plan_branch({blk, o, 1'b0}, K_CALL, 100, 0);
        else pb = plan_branch({blk, o, 1'b0}, K_ICALL, 100, 0);
        pb.targets.push_back({12'h0a1, 24'($urandom), 11'($urandom), 1'b0});
        if (pb.kind == K_ICALL) pb.targets.push_back({12'h0a1, 24'($urandom), 11'($urandom), 1'b0});
        plan_add(pb);
      end
    end
    power_up();
    outcome_fixed = 0;
    retarget_pct = 15;
    walk_history = 64'h0;
    fetch_mode = M_SEQUENTIAL;
    unit_period = 4;
    unit_pick_last_pct = 50;
    unit_on = 1;
    clk_wait(300);
    window_open();
    window_close(lookups, ota, rate, 2400);
    fetch_mode = M_IDLE;
    $display("seqfetch: lookups per fetch %0.4f, OTA lookups per fetch %0.4f, trainings per cycle %0.4f, lookups 0 displaced %0d of %0d",
             lookups, ota, rate, stat_displaced0, stat_fetches);
    if (max_accept_wait > 16) fail($sformatf("a training waited %0d cycles for acceptance, bound 16", max_accept_wait));
    if (rate < 0.25) fail($sformatf("trainings accepted per cycle %0.4f below 0.25", rate));
    if (lookups < 1.5) fail($sformatf("lookups per fetch %0.4f below 1.5", lookups));
    settle();
  endtask

  // one-block loops with constant history
  task automatic loop_phase(input string what, input bit [47:0] start, input bit [63:0] history, input int length);
    real lookups, ota, rate;
    list_addr.delete();
    list_history.delete();
    list_addr.push_back(start);
    list_history.push_back(history);
    list_pos = 0;
    fetch_mode = M_LIST;
    unit_on = 1;
    clk_wait(100);
    window_open();
    window_close(lookups, ota, rate, length);
    $display("loop %s: trainings per cycle %0.4f, OTA lookups per fetch %0.4f, lookups per fetch %0.4f", what, rate, ota, lookups);
    if (rate < 0.25) fail($sformatf("loop %s: trainings accepted per cycle %0.4f below 0.25", what, rate));
    if (max_accept_wait > 40) fail($sformatf("loop %s: a training waited %0d cycles for acceptance", what, max_accept_wait));
    fetch_mode = M_IDLE;
    settle();
  endtask

  task automatic run_loop();
    plan_branch_c pb;
    bit [47:0] a;
    bit [47:0] b;
    bit [47:0] c;
    watchdog_limit = 20000;
    vis = 200;
    a = {12'h0b1, 31'h0044_0021, 5'b0};
    b = {12'h0b1, 31'h0055_1130, 5'b0};
    c = {12'h0b2, 31'h0066_2203, 5'b0};
    pb = plan_branch(a + 48'd4, K_COND, 0, 0);
    pb.targets.push_back(a + 48'd20);
    plan_add(pb);
    pb = plan_branch(a + 48'd24, K_IJUMP, 100, 0);
    pb.targets.push_back(a);
    plan_add(pb);
    pb = plan_branch(b + 48'd20, K_JUMP, 100, 0);
    pb.targets.push_back(b);
    plan_add(pb);
    pb = plan_branch(c + 48'd28, K_IJUMP, 100, 0);
    pb.targets.push_back(c);
    plan_add(pb);
    power_up();
    unit_period = 4;
    unit_pick_last_pct = 100;
    outcome_fixed = 1;
    loop_phase("indirect", a, 64'h5a5a_0f0f_1234_8765, 1200);
    loop_phase("direct", b, 64'h0, 1000);
    // the loop's indirect branch changes target on every training: promotions and OTA writes into the lookup's own set
    outcome_fixed = 0;
    retarget_pct = 100;
    loop_phase("polymorphic", c, 64'h3c3c_9999_0000_7777, 1200);

    // displacement patterns of single trainings under the two-cycle and 32-cycle rules
    unit_on = 0;
    outcome_fixed = 1;
    retarget_pct = 0;
    btb_displacement(1);
    btb_displacement(0);
    for (int gap = 1; gap <= 4; gap++) begin
      btb_held_displacement(1, gap);
      btb_held_displacement(0, gap);
    end
    for (int bank = 0; bank < 2; bank++) begin
      ota_probe_displacement(1, bank[0]);
      ota_probe_displacement(0, bank[0]);
      ota_drain_displacement(bank[0]);
    end
  endtask

  longint displaced0[$];
  longint displaced1[$];
  longint displaced_ota[$];

  // one-block loop at addr with a constant history, traced once the pipeline is full
  task automatic trace_loop(input bit [47:0] addr, input bit [63:0] history);
    list_addr.delete();
    list_history.delete();
    list_addr.push_back(addr);
    list_history.push_back(history);
    list_pos = 0;
    fetch_idle_pct = 0;
    fetch_mode = M_LIST;
    clk_wait(LATENCY + 8);
    trace.delete();
    trace_on = 1;
  endtask

  // fetch edges whose lookup 0, lookup 1 or OTA lookup was displaced
  task automatic trace_stop(input string what);
    trace_on = 0;
    fetch_mode = M_IDLE;
    displaced0.delete();
    displaced1.delete();
    displaced_ota.delete();
    foreach (trace[i]) begin
      if (i > 0 && trace[i].edge_n != trace[i - 1].edge_n + 1)
        fail($sformatf("%s: the bench left a gap in the fetch stream at edge %0d", what, trace[i].edge_n));
      if (!trace[i].lookup[0]) displaced0.push_back(trace[i].edge_n);
      if (!trace[i].lookup[1]) displaced1.push_back(trace[i].edge_n);
      if (!trace[i].ota_lookup) displaced_ota.push_back(trace[i].edge_n);
    end
    if (trace.size() == 0) fail($sformatf("%s: no fetch traced", what));
    else $display("%s: fetches %0d to %0d, lookup 0 displaced at %p, lookup 1 at %p, OTA lookup at %p",
                  what, trace[0].edge_n, trace[trace.size() - 1].edge_n, displaced0, displaced1, displaced_ota);
  endtask

  // lookup 0 held on the trained bank: the probe displaces it once after waiting, the entry is pushed
  // two cycles after the probe and its drain displaces lookup 0 after two more cycles of waiting.
  // A training taken at edge t sits in the skid buffer in cycle t+1 and moves into a free slot at that
  // cycle's end, so it has waited two cycles in cycle t+4, the L1 cycle of the fetch sampled at edge t+3.
  task automatic btb_displacement(input bit bank);
    bit [42:0] loop_block;
    bit [42:0] branch_block;
    bit [47:0] pc;
    bit [47:0] target;
    longint accepted;
    string what;
    what = $sformatf("loop, BTB bank %0d under lookup 0", bank);
    loop_block = {12'h0b5, 22'($urandom), 8'h40, bank};
    branch_block = {12'h0b6, 22'($urandom), 8'h91, bank};
    pc = {branch_block, 4'd3, 1'b0};
    target = {12'h0b6, 24'($urandom), 11'($urandom), 1'b0};
    trace_loop({loop_block, 5'b0}, 64'h0);
    train_wait(plain_training(pc, K_JUMP, 1, target, 64'h0));
    accepted = last_accept_edge;
    clk_wait(60);
    trace_stop(what);
    if (displaced1.size() != 0 || displaced_ota.size() != 0)
      fail($sformatf("%s: lookup 1 or the OTA lookup displaced, though the training uses neither bank", what));
    if (displaced0.size() != 2)
      fail($sformatf("%s: lookup 0 displaced %0d times, expected twice (probe, then drain)", what, displaced0.size()));
    else begin
      if (displaced0[0] != accepted + 3)
        fail($sformatf("%s: probe displaced lookup 0 at fetch edge %0d, %0d edges after the training was accepted at edge %0d, expected 3 (slot at t+2, two cycles of waiting, L1 cycle t+4)",
                       what, displaced0[0], displaced0[0] - accepted, accepted));
      if (displaced0[1] - displaced0[0] != 5)
        fail($sformatf("%s: drain displaced lookup 0 %0d cycles after the probe, expected 5 (push at P+2, two cycles of waiting)",
                       what, displaced0[1] - displaced0[0]));
    end
    settle();
    expect_predict(what, {branch_block, 5'b0}, 64'h0, pc, 1, target, -1);
  endtask

  // two trainings of one branch under lookup 0, the second accepted gap edges after the first and held
  // behind it. Its wait runs while held, so it probes in the first cycle after the first one's push (P+3)
  // or, when accepted late, after its own two cycles of waiting, whichever comes later. Each push then
  // drains after two cycles of waiting, and a push never merges into the entry draining in its cycle.
  task automatic btb_held_displacement(input bit bank, input int gap);
    bit [42:0] loop_block;
    bit [42:0] branch_block;
    bit [47:0] pc;
    bit [47:0] target;
    training_t t;
    int first;
    longint accepted[2];
    longint probe[2];
    longint expected[$];
    bit same;
    string what;
    what = $sformatf("loop, BTB bank %0d under lookup 0, held training accepted at t+%0d", bank, gap);
    loop_block = {12'h0bc, 22'($urandom), 8'h52, bank};
    branch_block = {12'h0bd, 22'($urandom), 8'h2e, bank};
    pc = {branch_block, 4'd11, 1'b0};
    target = {12'h0bd, 24'($urandom), 11'($urandom), 1'b0};
    trace_loop({loop_block, 5'b0}, 64'h0);
    first = accept_edges.size();
    t = plain_training(pc, K_JUMP, 1, target, 64'h0);
    t.not_before = cyc + 2;
    offer(t);
    t.not_before = cyc + 2 + gap;
    offer(t);
    while (accepted_serial < train_serial) @(posedge clk);
    clk_wait(60);
    trace_stop(what);
    if (accept_edges.size() != first + 2) begin
      fail($sformatf("%s: %0d trainings accepted, expected 2", what, accept_edges.size() - first));
      return;
    end
    accepted[0] = accept_edges[first];
    accepted[1] = accept_edges[first + 1];
    if (accepted[1] - accepted[0] != gap)
      fail($sformatf("%s: trainings offered %0d edges apart with train_ready high were accepted at edges %0d and %0d",
                     what, gap, accepted[0], accepted[1]));

    // probe L1 cycles, then the fetch edges whose lookup 0 they and the two drains displace
    probe[0] = accepted[0] + 4;
    probe[1] = accepted[1] + 4;
    if (probe[1] < probe[0] + 3) probe[1] = probe[0] + 3;
    expected.push_back(probe[0] - 1);
    expected.push_back(probe[1] - 1);
    expected.push_back(probe[0] + 4);
    expected.push_back(probe[1] + 4);
    expected.sort();
    same = displaced0.size() == expected.size();
    foreach (expected[i]) if (same && displaced0[i] != expected[i]) same = 0;
    if (displaced1.size() != 0 || displaced_ota.size() != 0)
      fail($sformatf("%s: lookup 1 or the OTA lookup displaced, though the trainings use neither bank", what));
    if (!same) begin
      string seen;
      string wanted;
      seen = "";
      wanted = "";
      foreach (displaced0[i]) seen = {seen, $sformatf(" %0d", displaced0[i])};
      foreach (expected[i]) wanted = {wanted, $sformatf(" %0d", expected[i])};
      fail($sformatf("%s: trainings accepted at edges %0d and %0d, lookup 0 displaced at fetch edges%s, expected%s (probes at %0d and %0d, each drain 5 cycles after its probe)",
                     what, accepted[0], accepted[1], seen, wanted, probe[0] - 1, probe[1] - 1));
    end else
      $display("%s: accepted at %0d and %0d, probes displaced lookup 0 at %0d and %0d", what, accepted[0], accepted[1],
               probe[0] - 1, probe[1] - 1);
    settle();
    expect_predict(what, {branch_block, 5'b0}, 64'h0, pc, 1, target, -1);
  endtask

  // lookup 0 on BTB bank 1, lookup 1 on bank 0, and an indirect training for bank 0 whose OTA set is
  // on the OTA lookup's bank (other set) or on the free bank
  task automatic ota_probe_displacement(input bit same_bank, input bit lookup_bank);
    bit [42:0] loop_block;
    bit [63:0] loop_history;
    bit [8:0] loop_index;
    bit [42:0] branch_block;
    bit [8:0] index;
    bit [63:0] history;
    bit [47:0] pc;
    bit [47:0] target;
    longint accepted;
    string what;
    if (same_bank) what = $sformatf("loop, OTA lookup on bank %0d, OTA probe on the lookup's bank", lookup_bank);
    else what = $sformatf("loop, OTA lookup on bank %0d, OTA probe on the free bank", lookup_bank);
    loop_block = {12'h0b7, 22'($urandom), 9'h0a5};
    loop_history = history_for(loop_block, {8'($urandom), lookup_bank}, rand64());
    loop_index = ota_index(loop_block, loop_history);
    branch_block = {12'h0b8, 22'($urandom), 9'h03c};
    if (same_bank) index = {loop_index[8:1] ^ 8'h5a, loop_index[0]};
    else index = {8'($urandom), ~loop_index[0]};
    history = history_for(branch_block, index, rand64());
    pc = {branch_block, 4'd9, 1'b0};
    target = {12'h0b8, 24'($urandom), 11'($urandom), 1'b0};
    trace_loop({loop_block, 5'b0}, loop_history);
    train_wait(plain_training(pc, K_IJUMP, 1, target, history));
    accepted = last_accept_edge;
    clk_wait(90);
    trace_stop(what);
    if (displaced0.size() != 0) fail($sformatf("%s: lookup 0 displaced, though the training uses the other BTB bank", what));
    if (displaced1.size() != 2)
      fail($sformatf("%s: lookup 1 displaced %0d times, expected twice (BTB probe, then drain)", what, displaced1.size()));
    if (same_bank) begin
      if (displaced_ota.size() != 1)
        fail($sformatf("%s: OTA lookup displaced %0d times, expected once by the probe after 32 cycles", what, displaced_ota.size()));
      else begin
        if (displaced_ota[0] < accepted + 32)
          fail($sformatf("%s: OTA lookup displaced at fetch edge %0d, %0d edges after the training was accepted, before the 32-cycle rule allows",
                         what, displaced_ota[0], displaced_ota[0] - accepted));
        if (displaced1.size() == 2 && displaced1[1] != displaced_ota[0] + 3)
          fail($sformatf("%s: BTB drain displaced lookup 1 at edge %0d, expected 3 after the OTA probe at %0d",
                         what, displaced1[1], displaced_ota[0]));
      end
    end else begin
      if (displaced_ota.size() != 0)
        fail($sformatf("%s: OTA lookup displaced %0d times by a probe of the other bank", what, displaced_ota.size()));
      if (displaced1.size() == 2 && displaced1[1] - displaced1[0] != 3)
        fail($sformatf("%s: drain %0d cycles after the BTB probe, expected 3 (both probes issue at once, push at P+2)",
                       what, displaced1[1] - displaced1[0]));
    end
    settle();
    expect_predict(what, {branch_block, 5'b0}, 64'h0, pc, 1, target, 0);
  endtask

  // OTA rewrites into the lookup's OTA bank, all pending at once: each drains after waiting 32 cycles
  // and displaces the OTA lookup once, so every write shows, 33 cycles apart
  task automatic ota_drain_displacement(input bit lookup_bank);
    bit [42:0] loop_block;
    bit [63:0] loop_history;
    bit [8:0] loop_index;
    bit [7:0] used[$];
    int writes;
    string what;
    what = $sformatf("loop, OTA drains under the OTA lookup on bank %0d", lookup_bank);
    writes = 12;
    loop_block = {12'h0b9, 22'($urandom), 9'h1c3};
    loop_history = history_for(loop_block, {8'($urandom), lookup_bank}, rand64());
    loop_index = ota_index(loop_block, loop_history);
    used.delete();
    used.push_back(loop_index[8:1]);
    trace_loop({loop_block, 5'b0}, loop_history);
    for (int j = 0; j < writes; j++) begin
      bit [42:0] block;
      bit [7:0] set;
      training_t t;
      do set = 8'($urandom); while (set inside {used});
      used.push_back(set);
      block = {12'h0ba, 22'($urandom), 9'(j * 2 + 101)};
      t = plain_training({block, 4'd6, 1'b0}, K_IJUMP, 1, {12'h0ba, 24'($urandom), 11'($urandom), 1'b0},
                         history_for(block, {set, loop_index[0]}, rand64()));
      t.ota_hit = 1;
      t.ota_way = 2'(j);
      offer(t);
    end
    while (accepted_serial < train_serial) @(posedge clk);
    clk_wait(writes * 33 + 80);
    trace_stop(what);
    if (displaced0.size() != 0 || displaced1.size() != 0)
      fail($sformatf("%s: a block lookup displaced by OTA rewrites, which neither probe nor write the BTB", what));
    if (displaced_ota.size() != writes)
      fail($sformatf("%s: OTA lookup displaced %0d times, expected one drain for each of %0d rewrites",
                     what, displaced_ota.size(), writes));
    for (int i = 1; i < displaced_ota.size(); i++)
      if (displaced_ota[i] - displaced_ota[i - 1] != 33)
        fail($sformatf("%s: drains %0d and %0d displaced the OTA lookup %0d cycles apart, expected 33",
                       what, i - 1, i, displaced_ota[i] - displaced_ota[i - 1]));
    settle();
  endtask

  // collisions on one set of each array
  task automatic run_collide();
    bit [42:0] even[4];
    bit [8:0] ota_set;
    plan_branch_c poly;
    bit [63:0] hists[4];
    fetch_c f;
    bit hit;
    bit [47:0] target;
    bit ota;
    watchdog_limit = 20000;
    vis = 160;
    ota_set = 9'h0a6;
    for (int j = 0; j < 4; j++) begin
      bit ok;
      do begin
        even[j] = {12'h0c0 + 12'(j), 22'($urandom), 9'h04c};
        ok = 1;
        for (int i = 0; i < j; i++) if (tag_of(even[i]) == tag_of(even[j]) || tag_of(even[i] + 1) == tag_of(even[j] + 1)) ok = 0;
      end while (!ok);
    end
    for (int j = 0; j < 4; j++) begin
      plan_branch_c pb;
      bit [2:0] kind;
      kind = (j == 0) ? K_ICALL : (j == 1) ? K_COND : (j == 2) ? K_JUMP : K_IJUMP;
      pb = plan_branch({even[j], 4'(2 + j), 1'b0}, kind, 60, j == 0);
      repeat (j == 0 ? 4 : 2) pb.targets.push_back({12'h0c8, 24'($urandom), 11'($urandom), 1'b0});
      plan_add(pb);
      if (j == 0) poly = pb;
      pb = plan_branch({even[j] + 43'd1, 4'(5 + j), 1'b0}, (j == 1) ? K_ICALL : K_COND, 70, 0);
      repeat (2) pb.targets.push_back({12'h0c8, 24'($urandom), 11'($urandom), 1'b0});
      plan_add(pb);
    end
    for (int i = 0; i < 4; i++) hists[i] = history_for(even[0], ota_set, rand64());
    list_addr.delete();
    list_history.delete();
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        list_addr.push_back({even[j], 4'($urandom % 4), 1'b0});
        list_history.push_back(j == 0 ? hists[i] : history_for(even[j], ota_set, rand64()));
      end
      list_addr.push_back({even[j] - 43'd1, 4'($urandom), 1'b0});
      list_history.push_back(rand64());
      list_addr.push_back({even[j] + 43'd1, 4'($urandom % 4), 1'b0});
      list_history.push_back(rand64());
    end
    list_addr.push_back({12'h0cf, 31'h0011_2233, 5'b0});
    list_history.push_back(64'h0);
    power_up();
    outcome_fixed = 0;
    retarget_pct = 40;
    fetch_mode = M_RANDOM_LIST;
    fetch_idle_pct = 10;
    unit_jitter = 1;
    unit_pick_last_pct = 50;
    unit_on = 1;
    clk_wait(2500);
    unit_on = 0;
    fetch_idle_pct = 0;
    fetch_mode = M_IDLE;
    settle();

    // one OTA set probed by two trainings in flight, the first one's push still pending
    for (int r = 0; r < 3; r++) begin
      fetch_c f0;
      fetch_c f1;
      executed_t e;
      bit [47:0] t0;
      bit [47:0] t1;
      bit [63:0] h0;
      bit [63:0] h1;
      h0 = history_for(even[0], ota_set, rand64());
      h1 = history_for(even[0], ota_set, rand64());
      t0 = {12'h0c8, 24'($urandom), 11'($urandom), 1'b0};
      t1 = {12'h0c8, 24'($urandom), 11'($urandom), 1'b0};
      fetch_wait({even[0], 5'b0}, h0, f0);
      fetch_wait({even[0], 5'b0}, h1, f1);
      e.pc = poly.pc;
      e.kind = poly.kind;
      e.taken = 1;
      e.slot = 0;
      e.target = t0;
      offer(from_execution(f0, e));
      e.target = t1;
      train_wait(from_execution(f1, e));
      settle();
      predicted({even[0], 5'b0}, h1, poly.pc, hit, target, ota);
      $display("collide: second of two same-set OTA trainings: hit %0d target %h OTA %0d", hit, target, ota);
      if (!hit || target != t1) fail("collide: the later of two same-set trainings is not predicted");
      predicted({even[0], 5'b0}, h0, poly.pc, hit, target, ota);
      $display("collide: first of two same-set OTA trainings: hit %0d target %h OTA %0d", hit, target, ota);
    end
    ota_duplicate_case();
    ota_bank_read_case();
  endtask

  // way 2 of one OTA set number in both banks; lookups hit bank 0 while bank 1's way 2 is pending and
  // then drained, so its word is in the forward register and on the macro's read data
  task automatic ota_bank_read_case();
    bit [42:0] xblk;
    bit [47:0] xpc;
    bit [7:0] set;
    bit [63:0] hp;
    bit [63:0] h0;
    bit [63:0] h1;
    bit [47:0] t0;
    bit [47:0] t1;
    training_t t;
    fetch_c f;
    string what;
    what = "collide, OTA way 2 in both banks";
    xblk = {12'h0c6, 31'($urandom)};
    xpc = {xblk, 4'd4, 1'b0};
    set = 8'($urandom);
    hp = history_for(xblk, {set ^ 8'h81, 1'b0}, rand64());
    h0 = history_for(xblk, {set, 1'b0}, rand64());
    h1 = history_for(xblk, {set, 1'b1}, rand64());
    t0 = {12'h0c9, 36'h0_0000_0040};
    t1 = {12'h0c9, 36'hf_ffff_fffe};

    // promotion, then a rewrite into way 2 of each bank
    fetch_train({xblk, 5'b0}, hp, xpc, K_ICALL, 1, {12'h0c9, 36'h0_0010_0000}, f);
    fetch_train({xblk, 5'b0}, hp, xpc, K_ICALL, 1, {12'h0c9, 36'h0_0020_0000}, f);
    fetch_train({xblk, 5'b0}, hp, xpc, K_ICALL, 1, {12'h0c9, 36'h0_0030_0000}, f);
    settle();
    t = plain_training(xpc, K_ICALL, 1, t0, h0);
    t.ota_hit = 1;
    t.ota_way = 2;
    train_wait(t);
    t = plain_training(xpc, K_ICALL, 1, t1, h1);
    t.ota_hit = 1;
    t.ota_way = 2;
    train_wait(t);
    settle();
    fetch_wait({xblk, 5'b0}, h0, f);
    if (!f.pred.ota_hit || f.pred.ota_way != 2 || f.pred.target[0] != t0)
      fail($sformatf("%s: bank 0 expected an override from way 2 to %h, got hit %0d way %0d target %h",
                     what, t0, f.pred.ota_hit, f.pred.ota_way, f.pred.target[0]));
    fetch_wait({xblk, 5'b0}, h1, f);
    if (!f.pred.ota_hit || f.pred.ota_way != 2 || f.pred.target[0] != t1)
      fail($sformatf("%s: bank 1 expected an override from way 2 to %h, got hit %0d way %0d target %h",
                     what, t1, f.pred.ota_hit, f.pred.ota_way, f.pred.target[0]));

    // bank 1 rewritten while every cycle looks up bank 0
    trace_loop({xblk, 5'b0}, h0);
    for (int i = 0; i < 4; i++) begin
      t = plain_training(xpc, K_ICALL, 1, t1, h1);
      t.ota_hit = 1;
      t.ota_way = 2;
      train_wait(t);
      clk_wait(5);
    end
    clk_wait(20);
    trace_stop(what);
    foreach (trace[i])
      if (trace[i].lookup != 2'b11 || !trace[i].ota_lookup || !trace[i].ota_hit || trace[i].ota_way != 2 || trace[i].target0 != t0) begin
        fail($sformatf("%s: fetch at edge %0d: lookup %b OTA lookup %0d hit %0d way %0d target %h, expected 11 1 1 2 %h",
                       what, trace[i].edge_n, trace[i].lookup, trace[i].ota_lookup, trace[i].ota_hit, trace[i].ota_way,
                       trace[i].target0, t0));
        break;
      end
    settle();
  endtask

  // OTA-hit rewrite that leaves one tag in two ways: the compare takes the lower way
  task automatic ota_duplicate_case();
    bit [42:0] xblk;
    bit [42:0] yblk;
    bit [47:0] xpc;
    bit [47:0] ypc;
    bit [63:0] ht;
    bit [63:0] hu;
    bit [63:0] hx;
    bit [63:0] hy;
    bit [8:0] idx;
    fetch_c f;
    fetch_c early;
    fetch_c late;
    executed_t e;
    xblk = {12'h0c4, 31'($urandom)};
    yblk = {12'h0c5, 31'($urandom)};
    xpc = {xblk, 4'd5, 1'b0};
    ypc = {yblk, 4'd6, 1'b0};
    idx = {8'($urandom), 1'b1};
    do begin
      ht = history_for(xblk, idx, rand64());
      hu = history_for(yblk, idx, rand64());
    end while (ota_tag(xblk, ht) == ota_tag(yblk, hu));
    hx = history_for(xblk, idx ^ 9'h100, rand64());
    hy = history_for(yblk, idx ^ 9'h080, rand64());

    // both branches polymorphic, their promotions allocated in other sets
    for (int i = 0; i < 3; i++) begin
      fetch_train({xblk, 5'b0}, hx, xpc, K_ICALL, 1, {12'h0c9, 36'(i * 256 + 64)}, f);
      fetch_train({yblk, 5'b0}, hy, ypc, K_ICALL, 1, {12'h0c9, 36'(i * 256 + 128)}, f);
    end
    settle();

    // a prediction of X made before its tag t is in the OTA
    fetch_wait({xblk, 5'b0}, ht, early);
    if (early.pred.ota_hit) fail("collide: OTA hit before the tag was allocated");
    e.pc = xpc;
    e.kind = K_ICALL;
    e.taken = 1;
    e.slot = 0;

    // t allocated into way 0, and a prediction that hits it there
    fetch_train({xblk, 5'b0}, ht, xpc, K_ICALL, 1, {12'h0c9, 36'h0_0001_0000}, f);
    settle();
    fetch_wait({xblk, 5'b0}, ht, late);
    if (!late.pred.ota_hit || late.pred.ota_way != 0 || late.pred.target[0] != {12'h0c9, 36'h0_0001_0000})
      fail("collide: freshly allocated OTA entry not hit in way 0");

    // u takes way 0, whose useful bit is clear, and is confirmed
    fetch_train({yblk, 5'b0}, hu, ypc, K_ICALL, 1, {12'h0c9, 36'h0_0002_0000}, f);
    settle();
    expect_predict("collide, u replaces t", {xblk, 5'b0}, ht, xpc, 1, {12'h0c9, 36'h0_0001_0000}, 0);
    fetch_train({yblk, 5'b0}, hu, ypc, K_ICALL, 1, {12'h0c9, 36'h0_0002_0000}, f);
    settle();

    // the early prediction's training finds no t and allocates it into way 1
    e.target = {12'h0c9, 36'h0_0003_0000};
    train_wait(from_execution(early, e));
    settle();
    fetch_wait({xblk, 5'b0}, ht, f);
    if (!f.pred.ota_hit || f.pred.ota_way != 1 || f.pred.target[0] != {12'h0c9, 36'h0_0003_0000})
      fail($sformatf("collide: reallocated tag expected in OTA way 1 with its target, got hit %0d way %0d target %h",
                     f.pred.ota_hit, f.pred.ota_way, f.pred.target[0]));

    // the late prediction's OTA-hit training rewrites way 0 with t: both ways hold t
    e.target = {12'h0c9, 36'h0_0004_0000};
    train_wait(from_execution(late, e));
    settle();
    fetch_wait({xblk, 5'b0}, ht, f);
    if (!f.pred.ota_hit || f.pred.ota_way != 0 || f.pred.target[0] != {12'h0c9, 36'h0_0004_0000})
      fail($sformatf("collide: with one tag in ways 0 and 1 the lower way must be taken, got hit %0d way %0d target %h",
                     f.pred.ota_hit, f.pred.ota_way, f.pred.target[0]));
    expect_predict("collide, u overwritten", {yblk, 5'b0}, hu, ypc, 1, {12'h0c9, 36'h0_0002_0000}, 0);
  endtask

  // update buffer full: OTA writes and promotions into the bank that the lookups hold
  task automatic run_fullbuf();
    bit [42:0] fblock;
    bit [47:0] ppc;
    bit [63:0] hist[20];
    bit [47:0] targ[20];
    bit [42:0] qblock[8];
    bit [63:0] qhist[8];
    bit [47:0] qtarg[8];
    bit [8:0] used[$];
    fetch_c f;
    longint low_cycles;
    longint low_start;
    int serial_before;
    watchdog_limit = 30000;
    vis = 400;
    fblock = {12'h0d0, 31'h0012_3400};
    ppc = {fblock, 4'd0, 1'b0};
    used.delete();
    for (int j = 0; j < 20; j++) begin
      bit [8:0] idx;
      do idx = {8'($urandom), 1'b0}; while (idx inside {used});
      used.push_back(idx);
      hist[j] = history_for(fblock, idx, rand64());
      targ[j] = {12'h0d8, 24'($urandom), 11'($urandom), 1'b0};
    end
    for (int q = 0; q < 8; q++) begin
      bit [8:0] idx;
      qblock[q] = {12'h0d1 + 12'(q), 31'($urandom)};
      do idx = {8'($urandom), 1'b0}; while (idx inside {used});
      used.push_back(idx);
      qhist[q] = history_for(qblock[q], idx, rand64());
      qtarg[q] = {12'h0d8, 24'($urandom), 11'($urandom), 1'b0};
    end
    power_up();
    ota_strict = 1;

    // promote the branch, then give it one OTA entry per history
    fetch_train({fblock, 5'b0}, hist[0], ppc, K_ICALL, 1, {12'h0d8, 36'h1_0000_0010}, f);
    fetch_train({fblock, 5'b0}, hist[0], ppc, K_ICALL, 1, {12'h0d8, 36'h1_0000_0020}, f);
    fetch_train({fblock, 5'b0}, hist[0], ppc, K_ICALL, 1, targ[0], f);
    settle();
    for (int j = 1; j < 20; j++) fetch_train({fblock, 5'b0}, hist[j], ppc, K_ICALL, 1, targ[j], f);
    settle();
    for (int j = 0; j < 20; j++) expect_predict("fullbuf setup", {fblock, 5'b0}, hist[j], ppc, 1, targ[j], 1);

    // eight more indirect branches brought to the edge of promotion
    for (int q = 0; q < 8; q++) begin
      fetch_train({qblock[q], 5'b0}, qhist[q], {qblock[q], 4'd1, 1'b0}, K_IJUMP, 1, {12'h0d8, 36'h2_0000_0000 + 36'(q * 64)}, f);
      fetch_train({qblock[q], 5'b0}, qhist[q], {qblock[q], 4'd1, 1'b0}, K_IJUMP, 1, {12'h0d8, 36'h3_0000_0000 + 36'(q * 64)}, f);
    end
    settle();

    // lookups stay on OTA bank 0; trainings back to back
    list_addr.delete();
    list_history.delete();
    for (int j = 0; j < 20; j++) begin
      list_addr.push_back({fblock, 5'b0});
      list_history.push_back(hist[j]);
    end
    for (int q = 0; q < 8; q++) begin
      list_addr.push_back({qblock[q], 5'b0});
      list_history.push_back(qhist[q]);
    end
    list_pos = 0;
    fetch_mode = M_LIST;
    clk_wait(40);
    low_cycles = 0;
    for (int round = 0; round < 3; round++) begin
      fetch_c got[28];
      for (int j = 0; j < 28; j++) begin
        if (j < 20) fetch_wait({fblock, 5'b0}, hist[j], got[j]);
        else fetch_wait({qblock[j - 20], 5'b0}, qhist[j - 20], got[j]);
      end
      for (int j = 0; j < 28; j++) begin
        executed_t e;
        e.slot = 0;
        e.taken = 1;
        if (j < 20) begin
          targ[j] = {12'h0d8, 24'($urandom), 11'($urandom), 1'b0};
          e.pc = ppc;
          e.kind = K_ICALL;
          e.target = targ[j];
        end else begin
          e.pc = {qblock[j - 20], 4'd1, 1'b0};
          e.kind = K_IJUMP;
          e.target = (round == 0) ? qtarg[j - 20] : qtarg[j - 20];
        end
        if (j < 20 || round == 0) offer(from_execution(got[j], e));
      end
      while (accepted_serial < train_serial) begin
        @(posedge clk);
        if (train_presented && train_ready !== 1'b1) low_cycles++;
      end
    end
    $display("fullbuf: train_ready held low for %0d cycles while trainings were offered", low_cycles);
    clk_wait(vis + 40);
    fetch_mode = M_IDLE;
    settle();
    for (int j = 0; j < 20; j++) expect_predict("fullbuf final", {fblock, 5'b0}, hist[j], ppc, 1, targ[j], 1);
    for (int q = 0; q < 8; q++)
      expect_predict("fullbuf promotion", {qblock[q], 5'b0}, qhist[q], {qblock[q], 4'd1, 1'b0}, 1, qtarg[q], 1);
    if (low_cycles == 0) fail("fullbuf: the trainer never pushed back, so the update buffer never filled");
  endtask

  // training policy
  task automatic run_policy();
    bit [42:0] ablk;
    bit [47:0] apc;
    bit [63:0] h[4];
    bit [47:0] t[4];
    bit [63:0] g[5];
    bit [42:0] bblk;
    bit [47:0] bpc;
    bit [63:0] k[6];
    bit [47:0] u[6];
    bit [8:0] zset;
    bit [8:0] used[$];
    fetch_c f;
    bit hit;
    bit [47:0] target;
    bit ota;
    int lost;
    bit [47:0] demoted_target;
    watchdog_limit = 30000;
    vis = 160;
    power_up();

    // promotion: one target per history through the OTA
    ablk = {12'h0e0, 31'h0001_0a42};
    apc = {ablk, 4'd3, 1'b0};
    used.delete();
    for (int i = 0; i < 4; i++) begin
      bit [8:0] idx;
      do idx = 9'($urandom); while (idx inside {used});
      used.push_back(idx);
      h[i] = history_for(ablk, idx, rand64());
      t[i] = {12'h3c0, 24'($urandom), 11'($urandom), 1'b0};
    end
    fetch_train({ablk, 5'b0}, h[0], apc, K_ICALL, 1, {12'h3c0, 36'h0_1000_0000}, f);
    settle();
    expect_predict("allocation", {ablk, 5'b0}, h[0], apc, 1, {12'h3c0, 36'h0_1000_0000}, 0);
    fetch_train({ablk, 5'b0}, h[0], apc, K_ICALL, 1, {12'h3c0, 36'h0_2000_0000}, f);
    settle();
    expect_predict("hysteresis", {ablk, 5'b0}, h[0], apc, 1, {12'h3c0, 36'h0_2000_0000}, 0);
    fetch_train({ablk, 5'b0}, h[0], apc, K_ICALL, 1, {12'h3c0, 36'h0_3000_0000}, f);
    settle();
    expect_predict("promotion", {ablk, 5'b0}, h[0], apc, 1, {12'h3c0, 36'h0_3000_0000}, 1);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) fetch_train({ablk, 5'b0}, h[i], apc, K_ICALL, 1, t[i], f);
      settle();
    end
    for (int i = 0; i < 4; i++) expect_predict("polymorphic", {ablk, 5'b0}, h[i], apc, 1, t[i], 1);

    // demotion: four correct outcomes with OTA misses
    for (int i = 0; i < 5; i++) begin
      bit [8:0] idx;
      do idx = 9'($urandom); while (idx inside {used});
      used.push_back(idx);
      g[i] = history_for(ablk, idx, rand64());
    end
    predicted({ablk, 5'b0}, g[4], apc, hit, target, ota);
    if (!hit || ota) fail("policy: unknown history should take the BTB target");
    demoted_target = target;
    for (int i = 0; i < 3; i++) fetch_train({ablk, 5'b0}, g[i], apc, K_ICALL, 1, target, f);
    settle();
    expect_predict("before demotion", {ablk, 5'b0}, h[0], apc, 1, t[0], 1);
    fetch_train({ablk, 5'b0}, g[3], apc, K_ICALL, 1, target, f);
    settle();
    for (int i = 0; i < 4; i++) expect_predict("demotion", {ablk, 5'b0}, h[i], apc, 1, target, 0);

    // useful-bit aging in one OTA set
    bblk = {12'h0e1, 31'h0002_0b17};
    bpc = {bblk, 4'd7, 1'b0};
    do zset = 9'($urandom); while (zset inside {used});
    for (int i = 0; i < 6; i++) begin
      bit ok;
      do begin
        k[i] = history_for(bblk, zset, rand64());
        ok = 1;
        for (int j = 0; j < i; j++) if (ota_tag(bblk, k[j]) == ota_tag(bblk, k[i])) ok = 0;
      end while (!ok);
      u[i] = {12'h3c0, 24'($urandom), 11'($urandom), 1'b0};
    end
    fetch_train({bblk, 5'b0}, k[0], bpc, K_IJUMP, 1, {12'h3c0, 36'h0_4000_0000}, f);
    fetch_train({bblk, 5'b0}, k[0], bpc, K_IJUMP, 1, {12'h3c0, 36'h0_5000_0000}, f);
    fetch_train({bblk, 5'b0}, k[0], bpc, K_IJUMP, 1, u[0], f);
    settle();
    fetch_train({bblk, 5'b0}, k[0], bpc, K_IJUMP, 1, u[0], f);
    settle();
    for (int i = 1; i < 4; i++) begin
      fetch_train({bblk, 5'b0}, k[i], bpc, K_IJUMP, 1, u[i], f);
      settle();
      fetch_train({bblk, 5'b0}, k[i], bpc, K_IJUMP, 1, u[i], f);
      settle();
    end
    for (int i = 0; i < 4; i++) expect_predict("OTA set filled", {bblk, 5'b0}, k[i], bpc, 1, u[i], 1);
    fetch_train({bblk, 5'b0}, k[4], bpc, K_IJUMP, 1, u[4], f);
    settle();
    for (int i = 0; i < 4; i++) expect_predict("aging, no allocation", {bblk, 5'b0}, k[i], bpc, 1, u[i], 1);
    expect_predict("aging, no allocation", {bblk, 5'b0}, k[4], bpc, 1, u[4], 0);
    fetch_train({bblk, 5'b0}, k[5], bpc, K_IJUMP, 1, u[5], f);
    settle();
    expect_predict("allocation over an aged way", {bblk, 5'b0}, k[5], bpc, 1, u[5], 1);
    lost = 0;
    for (int i = 0; i < 4; i++) begin
      predicted({bblk, 5'b0}, k[i], bpc, hit, target, ota);
      if (!ota) lost++;
      if (!ota) $display("policy: OTA entry of history %0d replaced after aging", i);
    end
    if (lost != 1) fail($sformatf("policy: %0d OTA entries replaced by one allocation after aging, expected 1", lost));
    predicted({bblk, 5'b0}, k[0], bpc, hit, target, ota);
    if (ota) fail("policy: aging pointer starts at way 0, but the entry in way 0 survived");

    // BTB replacement: five branches in one set
    begin
      bit [42:0] rb[5];
      int present;
      for (int i = 0; i < 5; i++) begin
        bit ok;
        do begin
          rb[i] = {12'h0e4, 22'($urandom), 9'h133};
          ok = 1;
          for (int j = 0; j < i; j++) if (tag_of(rb[j]) == tag_of(rb[i])) ok = 0;
        end while (!ok);
        fetch_train({rb[i], 5'b0}, 64'h0, {rb[i], 4'd9, 1'b0}, K_JUMP, 1, {12'h3c0, 36'h0_6000_0000 + 36'(i * 32)}, f);
        settle();
      end
      expect_predict("replacement", {rb[4], 5'b0}, 64'h0, {rb[4], 4'd9, 1'b0}, 1, {12'h3c0, 36'h0_6000_0000 + 36'(4 * 32)}, -1);
      present = 0;
      for (int i = 0; i < 4; i++) begin
        predicted({rb[i], 5'b0}, 64'h0, {rb[i], 4'd9, 1'b0}, hit, target, ota);
        if (hit) present++;
        else $display("policy: BTB branch %0d of the set evicted by the fifth", i);
      end
      if (present != 3) fail($sformatf("policy: %0d of four older branches left after a fifth allocation, expected 3", present));
    end

    // region table: 32 regions fill it, a 33rd replaces one
    begin
      bit [42:0] rblk[33];
      bit [47:0] rtarg[33];
      for (int i = 0; i < 33; i++) begin
        rblk[i] = {12'h0e8, 22'($urandom), 9'(i * 2 + 40)};
        rtarg[i] = {12'h400 + 12'(i), 24'($urandom), 11'($urandom), 1'b0};
      end
      for (int i = 0; i < 31; i++)
        fetch_train({rblk[i], 5'b0}, 64'h0, {rblk[i], 4'd4, 1'b0}, K_JUMP, 1, rtarg[i], f);
      settle();
      for (int i = 0; i < 31; i++)
        expect_predict("region table", {rblk[i], 5'b0}, 64'h0, {rblk[i], 4'd4, 1'b0}, 1, rtarg[i], -1);
      fetch_train({rblk[32], 5'b0}, 64'h0, {rblk[32], 4'd4, 1'b0}, K_JUMP, 1, rtarg[32], f);
      settle();
      expect_predict("region replacement", {rblk[32], 5'b0}, 64'h0, {rblk[32], 4'd4, 1'b0}, 1, rtarg[32], -1);
      for (int i = 0; i < 31; i++)
        expect_predict("region kept", {rblk[i], 5'b0}, 64'h0, {rblk[i], 4'd4, 1'b0}, 1, rtarg[i], -1);

      // the first entry allocated since reset (this run's first target region) is the victim
      predicted({ablk, 5'b0}, h[0], apc, hit, target, ota);
      if (!hit || target[47:36] != rtarg[32][47:36] || target[35:0] != demoted_target[35:0])
        fail($sformatf("policy: after region replacement the demoted branch predicts %h, expected the new region over %h",
                       target, demoted_target));

      // the pointer then advances: the next two new regions replace entries 1 and 2
      for (int j = 0; j < 2; j++) begin
        bit [42:0] nblk;
        bit [47:0] ntarg;
        nblk = {12'h0e9, 22'($urandom), 9'(j * 2 + 300)};
        ntarg = {12'h430 + 12'(j), 24'($urandom), 11'($urandom), 1'b0};
        fetch_train({nblk, 5'b0}, 64'h0, {nblk, 4'd4, 1'b0}, K_JUMP, 1, ntarg, f);
        settle();
        expect_predict("region replacement", {nblk, 5'b0}, 64'h0, {nblk, 4'd4, 1'b0}, 1, ntarg, -1);
        predicted({rblk[j], 5'b0}, 64'h0, {rblk[j], 4'd4, 1'b0}, hit, target, ota);
        if (!hit || target != {ntarg[47:36], rtarg[j][35:0]})
          fail($sformatf("policy: replacement %0d expected entry %0d (region of %h) to become %h, branch predicts %h",
                         j + 2, j + 1, rtarg[j], ntarg[47:36], target));
        for (int i = j + 1; i < 31; i++)
          expect_predict("region kept", {rblk[i], 5'b0}, 64'h0, {rblk[i], 4'd4, 1'b0}, 1, rtarg[i], -1);
      end
    end
  endtask

  // flush, BIST and their windows
  task automatic poll_idle(input int mask);
    bit [31:0] d;
    int n;
    n = 0;
    do begin
      read_ok(REG_STATUS, d);
      n++;
      if (n > 4000) fail($sformatf("STATUS stays busy: %h", d));
    end while ((d & mask) != 0);
  endtask

  task automatic wait_quiet_end();
    int n;
    n = 0;
    while (quiet_active) begin
      @(posedge clk);
      n++;
      if (n > 8000) fail("flush or BIST never ended");
    end
  endtask

  // the write completes once the core has taken the command, so the flush has started by then
  task automatic flush_command();
    bit [31:0] d;
    model_flush_start(cyc);
    write_ok(REG_FLUSH, 32'h1);
    quiet_open(cyc, 1);
    read_ok(REG_FLUSH, d);
    if (d[0] !== 1'b1) fail($sformatf("FLUSH_BUSY clear right after the flush command (FLUSH reads %h)", d));
    wait_quiet_end();
    poll_idle(32'hE);
  endtask

  task automatic wait_bist_done(output longint done_at);
    int n;
    n = 0;
    while (bist_done !== 1'b1) begin
      @(posedge clk);
      n++;
      if (n > 8000) fail("bist_done never rose");
    end
    done_at = cyc;
  endtask

  // fields written during the run (rewrite) must not change it
  task automatic bist_command(input bit inject, input bit [3:0] macro, input bit rewrite, output bit [15:0] fails);
    bit [31:0] d;
    bit [4:0] fields;
    longint done_at;
    model_flush_start(cyc);
    if (inject) write_ok(REG_BIST, {23'b0, 1'b1, macro, 4'b0});
    write_ok(REG_BIST, {23'b0, inject, inject ? macro : 4'd0, 4'b1});
    quiet_open(cyc, 2);
    read_ok(REG_BIST, d);
    if (d[0] !== 1'b1) fail($sformatf("BIST.BUSY clear right after the start command (BIST reads %h)", d));
    fields = {inject, inject ? macro : 4'd0};
    if (rewrite) begin
      clk_wait(1000);
      fields = {1'b1, macro + 4'd1};
      write_ok(REG_BIST, {23'b0, fields, 4'b0});
    end
    wait_bist_done(done_at);
    do read_ok(REG_BIST, d); while (d[1] !== 1'b1);
    if (d[0] !== 1'b0) fail("BIST.BUSY set with DONE");
    if (d[2] !== bist_fail) fail("BIST.FAIL differs from bist_fail");
    if (d[8:4] !== fields) fail("inject fields changed by the run");
    read_ok(REG_BIST_FAIL, d);
    fails = d[15:0];
    if (d[31:16] != 0) fail("BIST_FAIL upper bits set");
    if ((fails != 0) !== bist_fail) fail("bist_fail differs from the OR of BIST_FAIL");
    wait_quiet_end();
    poll_idle(32'hE);
  endtask

  task automatic traffic_on();
    walk_pc = main_entry;
    walk_history = 0;
    call_stack.delete();
    fetch_mode = M_PROGRAM;
    unit_period = 4;
    unit_on = 1;
  endtask

  task automatic run_flushbist();
    bit [31:0] d;
    bit [15:0] fails;
    longint start;
    longint done_at;
    longint accepted_earlier;
    int macro;
    bit [33:0] group;
    watchdog_limit = 140000;
    vis = 160;
    build_program(24);
    power_up();
    traffic_on();
    clk_wait(500);

    // AHB flush during traffic, with trainings of one address group offered as the command goes out
    group = {12'h0ab, 22'($urandom)};
    for (int i = 0; i < 24; i++)
      offer(plain_training({group, 9'(i * 21 + 1), 4'(i), 1'b0}, K_JUMP, 1, {12'h0ac, 24'($urandom), 11'($urandom), 1'b0}, 64'h0));
    flush_command();
    accepted_earlier = trainings_accepted;
    clk_wait(400);
    if (trainings_accepted == accepted_earlier) fail("flushbist: training did not resume after the flush");

    // every block of that group: only trainings accepted after the flush may hit
    for (int k = 0; k < 512; k++) directed.push_back('{addr: {group, 9'(k), 5'b0}, history: 64'h0, id: -1});
    clk_wait(540);

    // BIST from AHB in mid-traffic; a pin edge during the run is ignored and not remembered
    fork
      begin
        clk_wait(1500);
        bist_start = 1;
        clk_wait(10);
        bist_start = 0;
      end
    join_none
    bist_command(0, 0, 0, fails);
    if (fails != 0) fail($sformatf("flushbist: BIST from AHB failed on good macros (%h)", fails));
    clk_wait(300);
    if (bist_done !== 1'b1) fail("flushbist: bist_done fell before the next start, or a pin edge during the run started another");
    expect_reg(REG_STATUS, 32'hF, 32'h0);

    // injected failure on one macro
    macro = $urandom % 16;
    bist_command(1, 4'(macro), 1, fails);
    if (fails != 16'(1 << macro)) fail($sformatf("flushbist: inject into macro %0d gives BIST_FAIL %h", macro, fails));
    write_ok(REG_BIST, 32'h0);
    clk_wait(300);

    // BIST from the pin, asynchronous to clk, in mid-traffic; inject stays off for pin runs
    write_ok(REG_BIST, {23'b0, 1'b1, 4'(macro), 4'b0});
    @(posedge clk);
    #0.31;
    start = cyc;
    model_flush_start(start);
    bist_start = 1;
    fork
      begin
        repeat (12) @(posedge clk);
        #0.2;
        bist_start = 0;
      end
    join_none
    repeat (8) @(posedge clk);
    quiet_open(start + 8, 3);
    if (bist_done !== 1'b0) fail("flushbist: bist_done still high after a new start");

    // an AHB reset during the run leaves it running and readable
    clk_wait(1500);
    ahb_reset(RESET_HCLK_CYCLES);

    // live fields lag the core by up to three hclk cycles
    repeat (4) @(posedge hclk);
    expect_reg(REG_STATUS, 32'hF, 32'h8);
    expect_reg(REG_BIST, 32'h1FF, 32'h1);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h3);
    wait_bist_done(done_at);
    if (bist_fail !== 1'b0) fail("flushbist: BIST from the pin failed on good macros");
    expect_reg(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0);
    wait_quiet_end();
    $display("flushbist: bist_done rose %0d cycles after bist_start was sampled", done_at - start);
    $display("FIGURE bist_cycles %0d", quiet_end - start);
    if (quiet_end - start >= BIST_LIMIT) fail($sformatf("BIST with its flush took %0d cycles", quiet_end - start));
    poll_idle(32'hE);
    expect_reg(REG_BIST, 32'h1FF, 32'h2);

    // normal operation again
    accepted_earlier = trainings_accepted;
    clk_wait(600);
    if (trainings_accepted == accepted_earlier) fail("flushbist: training did not resume after BIST");
    unit_on = 0;
    settle();

    // inject into each macro in turn: exactly its fail bit is set
    fetch_mode = M_IDLE;
    for (int m = 0; m < 16; m++) begin
      bist_command(1, 4'(m), 0, fails);
      if (fails != 16'(1 << m) || bist_fail !== 1'b1)
        fail($sformatf("flushbist: inject into macro %0d gives BIST_FAIL %h and bist_fail %b", m, fails, bist_fail));
    end
    write_ok(REG_BIST, 32'h0);
  endtask

  // AHB-Lite slave
  task automatic run_ahb();
    bit [31:0] d;
    bit resp;
    fetch_c f;
    bit [42:0] blk;
    bit [47:0] pc;
    bit [47:0] ppc;
    bit [63:0] hp;
    watchdog_limit = 30000;
    vis = 160;
    power_up();

    // reset values
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h3);
    expect_reg(REG_FLUSH, 32'h3, 32'h0);
    expect_reg(REG_BIST, 32'h1FF, 32'h0);
    expect_reg(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0);
    expect_reg(REG_STATUS, 32'hF, 32'h0);

    // read/write and read-only
    set_ctrl(0, 0);
    expect_reg(REG_CTRL, 32'h3, 32'h0);
    set_ctrl(1, 1);
    expect_reg(REG_CTRL, 32'h3, 32'h3);
    write_ok(REG_BIST, {23'b0, 1'b1, 4'd5, 4'b0});
    expect_reg(REG_BIST, 32'h1F1, {23'b0, 1'b1, 4'd5, 4'b0});
    write_ok(REG_BIST, 32'h0);
    expect_reg(REG_BIST, 32'h1F1, 32'h0);
    write_ok(REG_ID, 32'h0);
    write_ok(REG_BIST_FAIL, 32'hFFFF);
    write_ok(REG_STATUS, 32'hF);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_reg(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0);
    expect_reg(REG_STATUS, 32'hF, 32'h0);

    // bad sizes and unmapped offsets answer ERROR in two cycles and change nothing
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      ahb_queue.delete();
      ahb_queue.push_back(ahb_item(1, REG_CTRL, 32'h0, 3'(s)));
      ahb_queue.push_back(ahb_item(0, REG_CTRL, 32'h0, 3'(s)));
      ahb_run();
      if (!ahb_queue[0].resp || !ahb_queue[1].resp) fail($sformatf("size %0d access not answered ERROR", s));
    end
    expect_reg(REG_CTRL, 32'h3, 32'h3);
    for (int i = 0; i < 8; i++) begin
      bit [11:0] unmapped[8];
      bit [11:0] a;
      unmapped = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h005};
      a = unmapped[i];
      ahb_read(a, d, resp);
      if (!resp) fail($sformatf("read of unmapped offset %h not answered ERROR", a));
      ahb_write(a, 32'h0, resp);
      if (!resp) fail($sformatf("write of unmapped offset %h not answered ERROR", a));
    end
    expect_reg(REG_CTRL, 32'h3, 32'h3);

    // back to back, with an error in the middle
    ahb_queue.delete();
    ahb_queue.push_back(ahb_item(1, REG_CTRL, 32'h1));
    ahb_queue.push_back(ahb_item(0, REG_CTRL, 32'h0));
    ahb_queue.push_back(ahb_item(0, 12'h040, 32'h0));
    ahb_queue.push_back(ahb_item(1, REG_CTRL, 32'h3));
    ahb_queue.push_back(ahb_item(0, REG_CTRL, 32'h0));
    ahb_queue.push_back(ahb_item(0, REG_ID, 32'h0));
    ahb_queue.push_back(ahb_item(0, REG_STATUS, 32'h0));
    ota_en_until = NEVER;
    ahb_run();
    ota_en_until = cyc + 7;
    if (ahb_queue[0].resp || ahb_queue[1].resp || ahb_queue[1].rdata[1:0] != 2'b01) fail("back-to-back write and read of CTRL");
    if (!ahb_queue[2].resp) fail("back-to-back unmapped read not ERROR");
    if (ahb_queue[3].resp || ahb_queue[4].rdata[1:0] != 2'b11 || ahb_queue[5].rdata != ID_VALUE) fail("back-to-back after ERROR");

    // IDLE and BUSY with hsel high, and another slave holding hready low
    ahb_queue.delete();
    ahb_queue.push_back(ahb_item(0, REG_CTRL, 32'h0));
    ahb_queue[0].idle_before = 3;
    ahb_queue.push_back(ahb_item(0, REG_ID, 32'h0));
    ahb_queue[1].busy_before = 2;
    ahb_queue.push_back(ahb_item(1, REG_BIST, {23'b0, 1'b1, 4'd9, 4'b0}));
    ahb_queue[2].other_before = 3;
    ahb_queue.push_back(ahb_item(0, REG_BIST, 32'h0));
    ahb_queue[3].other_before = 1;
    ahb_queue.push_back(ahb_item(0, REG_CTRL, 32'h0));
    ahb_queue[4].other_before = 4;
    ahb_run();
    if (ahb_queue[0].rdata[1:0] != 2'b11) fail("IDLE transfer with hsel high wrote CTRL");
    if (ahb_queue[1].rdata != ID_VALUE) fail("read after BUSY");
    if (ahb_queue[3].rdata[8:4] != 5'h19) fail("write or read across another slave's wait states");
    if (ahb_queue[4].rdata[1:0] != 2'b11) fail("another slave's transfer wrote CTRL");
    write_ok(REG_BIST, 32'h0);

    // command with wait states, and a second command while the first still runs
    model_flush_start(cyc);
    ahb_queue.delete();
    ahb_queue.push_back(ahb_item(1, REG_FLUSH, 32'h1));
    ahb_queue.push_back(ahb_item(1, REG_FLUSH, 32'h1));
    ahb_queue.push_back(ahb_item(1, REG_BIST, 32'h1));
    ahb_queue.push_back(ahb_item(0, REG_FLUSH, 32'h0));
    ahb_queue.push_back(ahb_item(0, REG_STATUS, 32'h0));
    ahb_run();
    quiet_open(cyc, 1);
    if (ahb_queue[0].resp) fail("FLUSH command answered ERROR on an idle core");
    if (ahb_queue[0].waits < 1) fail("FLUSH command completed without waiting for the core");
    if (!ahb_queue[1].resp) fail("FLUSH command while a flush runs not answered ERROR");
    if (!ahb_queue[2].resp) fail("BIST command while a flush runs not answered ERROR");
    if (ahb_queue[3].rdata[0] !== 1'b1) fail("FLUSH_BUSY not set while the flush runs");
    if (ahb_queue[4].rdata[3:0] !== 4'b0100) fail($sformatf("STATUS %h while a flush runs", ahb_queue[4].rdata));
    $display("ahb: FLUSH command took %0d wait states", ahb_queue[0].waits);
    wait_quiet_end();
    poll_idle(32'hE);
    expect_reg(REG_BIST, 32'h7, 32'h0);

    // wait states: none on reads, CTRL writes and read-only writes, one on FLUSH and BIST writes without a command
    ahb_queue.delete();
    ahb_queue.push_back(ahb_item(0, REG_ID, 32'h0));
    ahb_queue.push_back(ahb_item(1, REG_CTRL, 32'h3));
    ahb_queue.push_back(ahb_item(1, REG_ID, 32'h0));
    ahb_queue.push_back(ahb_item(1, REG_FLUSH, 32'h0));
    ahb_queue.push_back(ahb_item(1, REG_BIST, 32'h0000_00A0));
    ahb_queue.push_back(ahb_item(0, REG_BIST, 32'h0));
    ahb_queue.push_back(ahb_item(1, REG_BIST, 32'h0));
    ahb_queue.push_back(ahb_item(0, REG_STATUS, 32'h0));
    ahb_run();
    for (int i = 0; i < 8; i++) begin
      int expected;
      expected = (i == 3 || i == 4 || i == 6) ? 1 : 0;
      if (ahb_queue[i].resp) fail($sformatf("transfer %0d of the wait-state sequence answered ERROR", i));
      if (ahb_queue[i].waits != expected)
        fail($sformatf("transfer %0d to %h took %0d wait states, expected %0d", i, ahb_queue[i].addr, ahb_queue[i].waits, expected));
    end
    if (ahb_queue[5].rdata !== 32'h0000_00A0) fail($sformatf("BIST inject fields read %h after writing a0", ahb_queue[5].rdata));

    // unlisted bits read as zero and ignore writes
    write_ok(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h3);
    write_ok(REG_BIST, 32'hFFFF_FE1E);
    expect_reg(REG_BIST, 32'hFFFF_FFFF, 32'h0000_0010);
    write_ok(REG_BIST, 32'h0);
    expect_reg(REG_FLUSH, 32'hFFFF_FFFF, 32'h0);
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0);

    // enables
    blk = {12'h0f0, 31'h0003_0c31};
    pc = {blk, 4'd6, 1'b0};
    ppc = {blk, 4'd11, 1'b0};
    hp = 64'h1234_5678_9abc_def0;
    fetch_train({blk, 5'b0}, 64'h0, pc, K_COND, 1, {12'h0f1, 36'h0_0000_1000}, f);
    for (int i = 0; i < 3; i++)
      fetch_train({blk, 4'd8, 1'b0}, hp, ppc, K_IJUMP, 1, {12'h0f1, 36'h0_0000_2000 + 36'(i * 64)}, f);
    settle();
    expect_predict("enables on", {blk, 5'b0}, 64'h0, pc, 1, {12'h0f1, 36'h0_0000_1000}, -1);
    expect_predict("enables on", {blk, 4'd8, 1'b0}, hp, ppc, 1, {12'h0f1, 36'h0_0000_2080}, 1);
    set_ctrl(0, 1);
    clk_wait(20);
    expect_predict("BTB_EN clear", {blk, 5'b0}, 64'h0, pc, 0, 0, -1);
    fetch_train({blk, 5'b0}, 64'h0, pc, K_COND, 1, {12'h0f1, 36'h0_0000_1100}, f);
    set_ctrl(1, 0);
    clk_wait(vis + 20);
    expect_predict("BTB_EN set after training", {blk, 5'b0}, 64'h0, pc, 1, {12'h0f1, 36'h0_0000_1100}, -1);
    expect_predict("OTA_EN clear", {blk, 4'd8, 1'b0}, hp, ppc, 1, {12'h0f1, 36'h0_0000_2080}, 0);
    set_ctrl(1, 1);
    clk_wait(20);
    expect_predict("OTA_EN set", {blk, 4'd8, 1'b0}, hp, ppc, 1, {12'h0f1, 36'h0_0000_2080}, 1);
  endtask

  // resets
  task automatic command_with_core_reset(input bit [11:0] reg_addr, input int delay);
    bit resp;
    bit finished;
    finished = 0;
    fork
      begin
        ahb_write(reg_addr, 32'h1, resp);
        finished = 1;
      end
      begin
        repeat (delay) @(posedge clk);
        core_reset(RESET_CLK_CYCLES);
      end
    join
    if (!finished) fail("command did not end");
    wait_init();
    poll_idle(32'hE);
  endtask

  task automatic run_resets();
    bit [31:0] d;
    bit resp;
    fetch_c f;
    bit [42:0] blk;
    bit [47:0] pc;
    int okay_count;
    int error_count;
    watchdog_limit = 60000;
    vis = 160;
    build_program(24);
    power_up();
    traffic_on();
    clk_wait(400);

    // core reset alone in mid-traffic; the AHB registers keep their values
    set_ctrl(1, 0);
    core_reset(RESET_CLK_CYCLES);
    blk = {12'h0f4, 31'h0004_0d01};
    pc = {blk, 4'd2, 1'b0};
    @(posedge clk);
    offer(plain_training(pc, K_JUMP, 1, {12'h0f5, 36'h0_0000_4000}, 64'h0));
    wait_init();
    expect_reg(REG_CTRL, 32'h3, 32'h1);
    set_ctrl(1, 1);
    clk_wait(vis + 10);
    expect_predict("training held over the initialisation flush", {blk, 5'b0}, 64'h0, pc, 1, {12'h0f5, 36'h0_0000_4000}, -1);

    // a longer core reset, seen from the AHB side; commands are refused in reset and during initialisation
    fork
      core_reset(60);
      begin
        clk_wait(20);
        expect_reg(REG_STATUS, 32'hF, 32'h3);
        ahb_write(REG_FLUSH, 32'h1, resp);
        if (!resp) fail("FLUSH command in core reset answered OKAY");
      end
    join
    clk_wait(20);
    expect_reg(REG_STATUS, 32'hF, 32'h2);
    expect_reg(REG_FLUSH, 32'h3, 32'h2);
    ahb_write(REG_BIST, 32'h1, resp);
    if (!resp) fail("BIST command during the initialisation flush answered OKAY");
    wait_init();
    expect_reg(REG_STATUS, 32'hF, 32'h0);
    clk_wait(200);

    // AHB reset alone: registers to defaults, the core keeps running; transfers right after release
    set_ctrl(0, 0);
    begin
      longint accepted_before;
      accepted_before = trainings_accepted;
      ahb_reset(RESET_HCLK_CYCLES);
      ahb_queue.delete();
      ahb_queue.push_back(ahb_item(0, REG_CTRL, 32'h0));
      ahb_queue.push_back(ahb_item(0, REG_ID, 32'h0));
      ahb_queue.push_back(ahb_item(1, REG_CTRL, 32'h2));
      ahb_queue.push_back(ahb_item(0, REG_CTRL, 32'h0));
      btb_en_until = NEVER;
      ahb_run();
      if (ahb_queue[0].resp || ahb_queue[0].rdata[1:0] != 2'b11) fail("CTRL not at its default in the first cycle after HRESETn");
      if (ahb_queue[1].rdata != ID_VALUE) fail("read in the second cycle after HRESETn");
      if (ahb_queue[3].rdata[1:0] != 2'b10) fail("write right after HRESETn lost");
      btb_en_now = 0;
      btb_en_until = cyc + 7;
      set_ctrl(1, 1);
      clk_wait(100);
      if (trainings_accepted == accepted_before) fail("core stopped training during an AHB reset");
    end

    // both resets together
    set_ctrl(1, 0);
    fork
      core_reset(RESET_CLK_CYCLES);
      ahb_reset(RESET_HCLK_CYCLES);
    join
    expect_reg(REG_CTRL, 32'h3, 32'h3);
    wait_init();
    clk_wait(200);

    // core reset in every cycle of a FLUSH and a BIST command handshake
    unit_on = 0;
    okay_count = 0;
    error_count = 0;
    for (int delay = 0; delay < 36; delay++) begin
      model_flush_start(cyc);
      command_with_core_reset(REG_FLUSH, delay);
    end
    for (int delay = 0; delay < 36; delay += 3) begin
      model_flush_start(cyc);
      command_with_core_reset(REG_BIST, delay);
      if (bist_done === 1'b1) fail("bist_done high after a core reset");
      expect_reg(REG_BIST, 32'h7, 32'h0);
      expect_reg(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0);
    end
    flush_command();

    // AHB reset in every cycle of a FLUSH command handshake and of a status read
    for (int delay = 0; delay < 14; delay++) begin
      model_flush_start(cyc);
      fork
        ahb_write(REG_FLUSH, 32'h1, resp);
        begin
          repeat (delay) @(posedge hclk);
          ahb_reset(RESET_HCLK_CYCLES);
        end
      join

      // an abandoned command may still be carried out once the core sees it
      repeat (16) @(posedge hclk);
      poll_idle(32'hE);
      model_flush_maybe();
      flush_command();
    end
    for (int delay = 0; delay < 4; delay++) begin
      fork
        ahb_read(REG_STATUS, d, resp);
        begin
          repeat (delay) @(posedge hclk);
          ahb_reset(RESET_HCLK_CYCLES);
        end
      join
      expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    end

    // normal operation afterwards
    unit_on = 1;
    clk_wait(300);
    unit_on = 0;
    settle();
  endtask

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.072;
    keep_going = $test$plusargs("keep_going");
    failures = 0;
    clk_half = period / 2.0;
    void'($urandom(seed));

    cyc = 0;
    hcyc = 0;
    watchdog_limit = 60000;
    vis = 160;
    ota_strict = 0;
    rst_n = 0;
    hresetn = 0;
    fetch_valid = 0;
    fetch_addr = 0;
    fetch_history = 0;
    train_valid = 0;
    train_pc = 0;
    train_target = 0;
    train_type = 0;
    train_taken = 0;
    train_history = 0;
    train_slot = 0;
    train_hit = 0;
    train_way = 0;
    train_ota_hit = 0;
    train_ota_way = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = 0;
    bist_start = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    data_owner = 0;
    other_waits = 0;
    ahb_in_reset = 0;
    checks_on = 0;
    core_in_reset = 0;
    reset_low_edge = 0;
    reset_release_edge = -100;
    reset_seen = 0;
    quiet_active = 0;
    quiet_kind = 0;
    quiet_from = NEVER;
    quiet_end = NEVER;
    flush_open = 0;
    flush_started = 0;
    flush_serial = 0;
    region_count = 0;
    region_overflow = 0;
    btb_en_now = 1;
    btb_en_until = 0;
    ota_en_now = 1;
    ota_en_until = 0;
    max_visible_latency = 0;
    max_accept_wait = 0;
    trainings_accepted = 0;
    last_accept_edge = 0;
    fetch_mode = M_IDLE;
    fetch_idle_pct = 0;
    list_pos = 0;
    seq_pos = 0;
    seq_blocks = 1;
    outcome_fixed = 1;
    retarget_pct = 0;
    next_fetch_id = 0;
    train_presented = 0;
    train_serial = 0;
    accepted_serial = 0;
    unit_period = 4;
    unit_pick_last_pct = 70;
    unit_on = 0;
    unit_jitter = 0;
    unit_queue_limit = 2;
    offered_count = 0;
    stats_on = 0;
    trace_on = 0;
    first_pred_latency = -1;
    walk_history = 0;
    for (int i = 0; i < 512; i++) begin
      set_way_unknown[i] = 0;
      ota_set_count[i] = 0;
      for (int w = 0; w < 4; w++) way_owner[i][w] = null;
    end
    bank_ptr[0] = 0;
    bank_ptr[1] = 0;
    bank_ptr_known[0] = 1;
    bank_ptr_known[1] = 1;
    evictions = 0;
    for (int i = 0; i < RING; i++) ring[i] = null;

    case (test_name)
      "workload": run_workload();
      "seqfetch": run_seqfetch();
      "loop": run_loop();
      "collide": run_collide();
      "fullbuf": run_fullbuf();
      "policy": run_policy();
      "flushbist": run_flushbist();
      "ahb": run_ahb();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
