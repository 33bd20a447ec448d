`timescale 1ns/100fs

module alaotra_btb_start_tb;

  localparam bit [11:0] REG_FLUSH = 12'h008;
  localparam bit [11:0] REG_BIST = 12'h00C;
  localparam bit [11:0] REG_BIST_FAIL = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [31:0] FLUSH_COMMAND = 32'h0000_0001;
  localparam bit [31:0] BIST_COMMAND = 32'h0000_0191;
  localparam bit [15:0] INJECTED_FAILS = 16'h0200;

  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 6;
  localparam real HCLK_PERIOD = 2.5;

  // core edges of a pin run, counted from the first edge that samples bist_start high
  localparam int PIN_START_EDGE = 3;
  localparam int PIN_DONE_EDGE = 5132;
  localparam int MARCH_CYCLES = 5129;

  // train_ready low spans, loose by a few cycles at each end
  localparam int RUN_READY_LOW_MIN = 5380;
  localparam int RUN_READY_LOW_MAX = 5392;
  localparam int FLUSH_READY_LOW_MIN = 250;
  localparam int FLUSH_READY_LOW_MAX = 262;

  localparam int FIRST_OFFSET = -12;
  localparam int LAST_OFFSET = 15;
  localparam int PHASES = 4;
  localparam int LEAD_CYCLES = 16;
  localparam int WATCH_CYCLES = 300;
  localparam int POINT_CYCLES = 12000;

  // ports
  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;
  logic        train_ready;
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
  logic [7:0]  scan_out;

  // inputs change a little after the edge that drives them
  wire        rst_n_pin;
  wire        hresetn_pin;
  wire        hsel_pin;
  wire [11:0] haddr_pin;
  wire [1:0]  htrans_pin;
  wire        hwrite_pin;
  wire [2:0]  hsize_pin;
  wire [31:0] hwdata_pin;
  wire        hready_pin;
  wire        bist_start_pin;
  assign #0.05 rst_n_pin = rst_n;
  assign #0.05 hresetn_pin = hresetn;
  assign #0.05 hsel_pin = hsel;
  assign #0.05 haddr_pin = haddr;
  assign #0.05 htrans_pin = htrans;
  assign #0.05 hwrite_pin = hwrite;
  assign #0.05 hsize_pin = hsize;
  assign #0.05 hwdata_pin = hwdata;
  assign #0.05 hready_pin = hreadyout;
  assign #0.05 bist_start_pin = bist_start;

  alaotra_btb dut (
    .clk(clk), .rst_n(rst_n_pin),
    .fetch_valid(1'b0), .fetch_addr(48'h0), .fetch_history(64'h0),
    .pred_valid(pred_valid), .pred_lookup(pred_lookup), .pred_hit(pred_hit),
    .pred_offset0(pred_offset0), .pred_offset1(pred_offset1),
    .pred_type0(pred_type0), .pred_type1(pred_type1),
    .pred_target0(pred_target0), .pred_target1(pred_target1),
    .pred_way0(pred_way0), .pred_way1(pred_way1),
    .pred_ota_lookup(pred_ota_lookup), .pred_ota_hit(pred_ota_hit),
    .pred_ota_way(pred_ota_way), .pred_ota_slot(pred_ota_slot),
    .train_valid(1'b0), .train_ready(train_ready),
    .train_pc(48'h0), .train_target(48'h0), .train_type(3'b000),
    .train_taken(1'b0), .train_history(64'h0), .train_slot(1'b0),
    .train_hit(1'b0), .train_way(2'b00),
    .train_ota_hit(1'b0), .train_ota_way(2'b00),
    .hclk(hclk), .hresetn(hresetn_pin), .hsel(hsel_pin), .haddr(haddr_pin), .htrans(htrans_pin),
    .hwrite(hwrite_pin), .hsize(hsize_pin), .hwdata(hwdata_pin), .hready(hready_pin),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .bist_start(bist_start_pin), .bist_done(bist_done), .bist_fail(bist_fail),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h0), .scan_out(scan_out)
  );

  // run control
  string  test_name;
  real    period;
  longint cycle;
  longint limit;
  real    hclk_rise_time;
  int     failures;
  string  failed_points [$];

  // the counters move with the clock so that a process woken by the edge sees the new count
  // the 100 fs precision keeps 0.937 ns exact, and at 1.072 and 0.937 ns no core edge meets an hclk edge
  initial begin
    real high;
    clk = 0;
    cycle = 0;
    wait (period > 0.0);
    high = $floor(period * 5000.0 + 0.5) / 10000.0;
    #0.01;
    forever begin
      #(period - high);
      clk = 1;
      cycle++;
      #(high);
      clk = 0;
    end
  end

  initial begin
    hclk = 0;
    hclk_rise_time = 0.0;
    #0.377;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = 1;
      hclk_rise_time = $realtime;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
    end
  end

  function automatic void fail(input string why);
    $display("BENCH FAIL: %s (test %s, clk cycle %0d)", why, test_name, cycle);
    failures++;
  endfunction

  // outputs as seen before each edge
  bit seen_hreadyout;
  bit seen_hresp;
  bit [31:0] seen_hrdata;
  bit seen_done;
  bit seen_fail;
  bit seen_ready;

  always @(negedge hclk) begin
    seen_hreadyout = hreadyout;
    seen_hresp = hresp;
    seen_hrdata = hrdata;
  end

  // edges at which bist_done and train_ready change, and bist_fail as bist_done rises
  longint done_falls [$];
  longint done_rises [$];
  bit     fail_at_rise [$];
  longint ready_falls [$];
  longint ready_rises [$];

  always @(negedge clk) begin
    if (seen_done && bist_done === 1'b0) done_falls.push_back(cycle);
    if (!seen_done && bist_done === 1'b1) begin
      done_rises.push_back(cycle);
      fail_at_rise.push_back(bist_fail === 1'b1);
    end
    if (seen_ready && train_ready === 1'b0) ready_falls.push_back(cycle);
    if (!seen_ready && train_ready === 1'b1) ready_rises.push_back(cycle);
    seen_done = (bist_done === 1'b1);
    seen_fail = (bist_fail === 1'b1);
    seen_ready = (train_ready === 1'b1);
  end

  always @(posedge clk) begin
    if (cycle > limit) begin
      fail("run limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void clear_events();
    done_falls.delete();
    done_rises.delete();
    fail_at_rise.delete();
    ready_falls.delete();
    ready_rises.delete();
  endfunction

  // AHB-Lite master, the only one on the bus
  task automatic ahb_idle_bus();
    hsel <= 0;
    htrans <= 2'b00;
    hwrite <= 0;
    hsize <= 3'b010;
    haddr <= 12'h0;
  endtask

  // called at an hclk edge, with the address phase sampled at the next one
  task automatic ahb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] data, output bit error,
                              output bit [31:0] rdata, output longint address_cycle, output longint response_cycle);
    int waits;
    bit first_error_cycle;
    hsel <= 1;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= 3'b010;
    haddr <= addr;
    @(posedge hclk);
    address_cycle = cycle;
    if (!seen_hreadyout) fail($sformatf("address phase to %h sampled with HREADYOUT low", addr));
    ahb_idle_bus();
    hwdata <= write ? data : 32'h0;

    waits = 0;
    first_error_cycle = 0;
    forever begin
      @(posedge hclk);
      if (seen_hreadyout) begin
        if (seen_hresp && !first_error_cycle) fail($sformatf("ERROR from %h without its first cycle", addr));
        if (!seen_hresp && first_error_cycle) fail($sformatf("ERROR from %h not completed in its second cycle", addr));
        error = seen_hresp;
        rdata = seen_hrdata;
        response_cycle = cycle;
        break;
      end
      if (first_error_cycle) fail($sformatf("ERROR from %h longer than two cycles", addr));
      first_error_cycle = seen_hresp;
      waits++;
      if (waits > 4000) begin
        fail($sformatf("transfer to %h hangs", addr));
        error = 1;
        rdata = 32'h0;
        response_cycle = cycle;
        break;
      end
    end
  endtask

  task automatic read_register(input bit [11:0] addr, output bit [31:0] data);
    bit error;
    longint address_cycle;
    longint response_cycle;
    @(posedge hclk);
    ahb_transfer(0, addr, 32'h0, error, data, address_cycle, response_cycle);
    if (error) fail($sformatf("read of %h answered ERROR", addr));
  endtask

  task automatic wait_idle(input string what);
    bit [31:0] status;
    longint deadline;
    deadline = cycle + POINT_CYCLES;
    forever begin
      @(posedge clk);
      if (seen_ready && seen_done) begin
        read_register(REG_STATUS, status);
        if (status[3:0] == 4'h0 && seen_ready) break;
      end
      if (cycle > deadline) begin
        fail($sformatf("%s: block not idle (train_ready %b, bist_done %b)", what, seen_ready, seen_done));
        break;
      end
    end
  endtask

  task automatic drop_start();
    @(posedge clk);
    bist_start <= 0;
    repeat (8) @(posedge clk);
  endtask

  // a pin run leaves bist_done high for the sweep, and only its rise shows because it is low after reset
  task automatic first_run();
    longint pin_cycle;
    bit [31:0] fails;
    @(posedge clk);
    clear_events();
    bist_start <= 1;
    pin_cycle = cycle;
    wait_idle("first run");
    read_register(REG_BIST_FAIL, fails);
    if (done_rises.size() != 1) fail($sformatf("first run: bist_done rose %0d times", done_rises.size()));
    else if (done_rises[0] != pin_cycle + PIN_DONE_EDGE)
      fail($sformatf("first run: bist_done rose at edge %0d", done_rises[0] - pin_cycle));
    if (fails[15:0] != 16'h0 || seen_fail) fail($sformatf("first run: BIST_FAIL %h, bist_fail %b", fails[15:0], seen_fail));
    $display("first run by the pin: bist_done rose at edge %0d", done_rises.size() > 0 ? done_rises[0] - pin_cycle : -1);
    drop_start();
  endtask

  function automatic string edge_text(input longint edge_number);
    return edge_number < 0 ? $sformatf("-%0d", -edge_number) : $sformatf("+%0d", edge_number);
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  // one point of the sweep: bist_start rises after core edge (address edge + offset), with the address
  // phase sampled in the given part of its core cycle
  task automatic sweep_point(input bit bist_command, input int offset, input int phase, output bit accepted);
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] status_after;
    bit [31:0] bist_register;
    bit [31:0] fails;
    bit [31:0] status_end;
    bit [31:0] unused_data;
    bit unused_error;
    longint unused_cycle;
    bit error;
    longint base;
    longint expected_address_cycle;
    longint pin_cycle;
    longint address_cycle;
    longint response_cycle;
    longint settle_until;
    real base_time;
    real drive_time;
    real position;
    int hclk_edges;
    int tries;
    int ready_low;
    string done_text;
    string outcome;
    string problems;

    addr = bist_command ? REG_BIST : REG_FLUSH;
    data = bist_command ? BIST_COMMAND : FLUSH_COMMAND;
    problems = "";

    if (!seen_ready || !seen_done) fail($sformatf("offset %0d: not idle before the point", offset));

    // the address phase's edge and its place in the core cycle, from the two clocks' periods
    tries = 0;
    forever begin
      @(posedge clk);
      base = cycle;
      base_time = $realtime;
      hclk_edges = int'($floor((base_time + LEAD_CYCLES * period - hclk_rise_time) / HCLK_PERIOD)) + 1;
      drive_time = hclk_rise_time + hclk_edges * HCLK_PERIOD;
      expected_address_cycle = base + longint'($floor((drive_time + HCLK_PERIOD - base_time) / period));
      position = (drive_time + HCLK_PERIOD - base_time) / period - (expected_address_cycle - base);
      tries++;
      if (int'($floor(position * PHASES)) == phase || tries > 500) break;
    end
    if (tries > 500) fail($sformatf("offset %0d: no address phase in phase %0d", offset, phase));
    clear_events();

    fork
      begin
        while (cycle < expected_address_cycle + offset) @(posedge clk);
        bist_start <= 1;
        pin_cycle = cycle;
      end
      begin
        repeat (hclk_edges) @(posedge hclk);
        ahb_transfer(1, addr, data, error, unused_data, address_cycle, response_cycle);
        ahb_transfer(0, REG_STATUS, 32'h0, unused_error, status_after, unused_cycle, unused_cycle);
        if (unused_error) fail("STATUS read after the command answered ERROR");
      end
    join
    if (address_cycle != expected_address_cycle)
      fail($sformatf("offset %0d: address phase after core edge %0d, not %0d", offset, address_cycle, expected_address_cycle));

    // outcome, then a watch for a second start
    settle_until = (pin_cycle + PIN_START_EDGE > response_cycle ? pin_cycle + PIN_START_EDGE : response_cycle) + 8;
    while (cycle < settle_until) @(posedge clk);
    wait_idle($sformatf("offset %0d", offset));
    repeat (WATCH_CYCLES) @(posedge clk);
    read_register(REG_BIST, bist_register);
    read_register(REG_BIST_FAIL, fails);
    read_register(REG_STATUS, status_end);
    if (status_end[3:0] != 4'h0) problems = {problems, " status not idle after the point;"};
    if (!seen_ready || !seen_done) problems = {problems, " not idle after the watch;"};
    ready_low = (ready_falls.size() == 1 && ready_rises.size() == 1) ? int'(ready_rises[0] - ready_falls[0]) : -1;

    accepted = !error;
    if (done_falls.size() > 1) problems = {problems, $sformatf(" %0d runs;", done_falls.size())};
    if (done_rises.size() != done_falls.size()) problems = {problems, " bist_done did not rise once per fall;"};
    if (ready_falls.size() != 1 || ready_rises.size() != 1)
      problems = {problems, $sformatf(" train_ready fell %0d and rose %0d times;", ready_falls.size(), ready_rises.size())};

    if (error) begin
      outcome = "pin run";
      if (done_falls.size() == 0) problems = {problems, " refused with no run;"};
      else begin
        if (done_falls[0] != pin_cycle + PIN_START_EDGE)
          problems = {problems, $sformatf(" bist_done fell at pin edge %0d;", done_falls[0] - pin_cycle)};
        if (done_rises.size() > 0 && done_rises[0] != pin_cycle + PIN_DONE_EDGE)
          problems = {problems, $sformatf(" bist_done rose at pin edge %0d;", done_rises[0] - pin_cycle)};
      end
      if (fail_at_rise.size() > 0 && fail_at_rise[0]) problems = {problems, " bist_fail high;"};
      if (fails[15:0] != 16'h0) problems = {problems, " pin run injected;"};
      if (bist_register[2:1] != 2'b01) problems = {problems, $sformatf(" BIST reads %h;", bist_register)};
      if (ready_low >= 0 && (ready_low < RUN_READY_LOW_MIN || ready_low > RUN_READY_LOW_MAX))
        problems = {problems, $sformatf(" train_ready low %0d cycles;", ready_low)};
    end else if (bist_command) begin
      outcome = "command run";
      if (done_falls.size() == 0) problems = {problems, " accepted with no run;"};
      else begin
        if (done_falls[0] <= address_cycle || done_falls[0] > response_cycle)
          problems = {problems, " run did not start between the address phase and the response;"};
        if (done_rises.size() > 0 && done_rises[0] - done_falls[0] != MARCH_CYCLES)
          problems = {problems, $sformatf(" run of %0d cycles;", done_rises[0] - done_falls[0])};
      end
      if (fail_at_rise.size() > 0 && !fail_at_rise[0]) problems = {problems, " bist_fail low;"};
      if (fails[15:0] != INJECTED_FAILS) problems = {problems, " no inject into macro 9;"};
      if (bist_register[2:1] != 2'b11) problems = {problems, $sformatf(" BIST reads %h;", bist_register)};
      if (!status_after[3]) problems = {problems, " BIST_BUSY clear after OKAY;"};
      if (ready_low >= 0 && (ready_low < RUN_READY_LOW_MIN || ready_low > RUN_READY_LOW_MAX))
        problems = {problems, $sformatf(" train_ready low %0d cycles;", ready_low)};
    end else begin
      outcome = "flush";
      if (done_falls.size() != 0) problems = {problems, " BIST run after an accepted flush;"};
      if (!status_after[2]) problems = {problems, " FLUSH_BUSY clear after OKAY;"};
      if (ready_falls.size() > 0 && ready_falls[0] <= address_cycle) problems = {problems, " flush before the address phase;"};
      if (ready_low >= 0 && (ready_low < FLUSH_READY_LOW_MIN || ready_low > FLUSH_READY_LOW_MAX))
        problems = {problems, $sformatf(" train_ready low %0d cycles;", ready_low)};
    end

    if (done_falls.size() == 0) done_text = "held";
    else done_text = $sformatf("fell at A%s, pin edge %0d", edge_text(done_falls[0] - address_cycle), done_falls[0] - pin_cycle);
    $display("offset %3d phase %0d  %s  bist_done %s  BIST_FAIL %h  bist_fail %b  FLUSH_BUSY %b  BIST_BUSY %b  train_ready low %5d  %s %s",
             pin_cycle - address_cycle, phase, error ? "ERROR" : "OKAY ", pad(done_text, 26), fails[15:0], seen_fail,
             status_after[2], status_after[3], ready_low, pad(outcome, 11), problems == "" ? "ok" : {"FAIL:", problems});
    if (problems != "") begin
      fail($sformatf("offset %0d phase %0d:%s", offset, phase, problems));
      failed_points.push_back($sformatf("%0d/%0d", offset, phase));
    end

    drop_start();
  endtask

  task automatic sweep(input bit bist_command);
    string command;
    int okays;
    int errors;
    bit accepted;

    // the data phase takes one hclk cycle, the request two core edges to cross, and it is accepted at the third
    command = bist_command ? "BIST" : "FLUSH";
    $display("sweep: bist_start rises %0d to %0d core cycles after the last core edge before the %s write's address phase, %0d phases each",
             FIRST_OFFSET, LAST_OFFSET, command, PHASES);
    $display("sweep: phase p puts the address phase (A) in quarter p of its core cycle");
    $display("sweep: the command should be accepted at edge %0d or %0d after the address phase, met by the pin's edge 3 at offset %0d or %0d",
             int'($ceil(HCLK_PERIOD / period)) + 2, int'($ceil(HCLK_PERIOD / period)) + 3,
             int'($ceil(HCLK_PERIOD / period)) - 1, int'($ceil(HCLK_PERIOD / period)));

    okays = 0;
    errors = 0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        sweep_point(bist_command, offset, phase, accepted);
        if (accepted) okays++;
        else errors++;
      end
    end

    $display("sweep: %0d points, %0d OKAY, %0d ERROR", okays + errors, okays, errors);
    if (okays == 0 || errors == 0) fail("the sweep did not cross the command's acceptance");
  endtask

  initial begin
    string offsets;
    if (!$value$plusargs("test=%s", test_name)) test_name = "bist";
    if (!$value$plusargs("period_ns=%f", period)) period = 1.072;
    limit = 1000000;
    failures = 0;
    rst_n = 0;
    hresetn = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = 0;
    bist_start = 0;
    seen_done = 0;
    seen_ready = 0;
    $display("test %s, clk %.3f ns, hclk %.1f ns", test_name, period, HCLK_PERIOD);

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
    repeat (4) @(posedge hclk);

    // the initialisation flush, then one pin run
    repeat (300) @(posedge clk);
    if (!seen_ready) fail("train_ready low 300 cycles after reset");
    first_run();

    case (test_name)
      "flush": sweep(0);
      "bist": sweep(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run ended at clk cycle %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else begin
      offsets = "";
      foreach (failed_points[i]) offsets = {offsets, " ", failed_points[i]};
      $display("BENCH FAIL: %0d failures, failing offsets:%s", failures, offsets);
    end
    $finish;
  end

endmodule
