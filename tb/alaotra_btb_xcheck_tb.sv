`timescale 1ns/1ps

module alaotra_btb_xcheck_tb;

  logic        clk = 0;
  logic        hclk = 0;
  logic        rst_n = 0;
  logic        hresetn = 0;
  logic        fetch_valid = 0;
  logic [47:0] fetch_addr = 0;
  logic [63:0] fetch_history = 0;
  logic        train_valid = 0;
  logic [47:0] train_pc = 0;
  logic [47:0] train_target = 0;
  logic [2:0]  train_type = 0;
  logic        train_taken = 0;
  logic [63:0] train_history = 0;
  logic        train_slot = 0;
  logic        train_hit = 0;
  logic [1:0]  train_way = 0;
  logic        train_ota_hit = 0;
  logic [1:0]  train_ota_way = 0;
  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 0;
  logic        bist_start = 0;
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
  logic        train_ready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        bist_done;
  logic        bist_fail;
  logic [7:0]  scan_out;

  alaotra_btb dut (
    .clk(clk), .rst_n(rst_n),
    .fetch_valid(fetch_valid), .fetch_addr(fetch_addr), .fetch_history(fetch_history),
    .pred_valid(pred_valid), .pred_lookup(pred_lookup), .pred_hit(pred_hit),
    .pred_offset0(pred_offset0), .pred_offset1(pred_offset1),
    .pred_type0(pred_type0), .pred_type1(pred_type1),
    .pred_target0(pred_target0), .pred_target1(pred_target1),
    .pred_way0(pred_way0), .pred_way1(pred_way1),
    .pred_ota_lookup(pred_ota_lookup), .pred_ota_hit(pred_ota_hit),
    .pred_ota_way(pred_ota_way), .pred_ota_slot(pred_ota_slot),
    .train_valid(train_valid), .train_ready(train_ready),
    .train_pc(train_pc), .train_target(train_target), .train_type(train_type),
    .train_taken(train_taken), .train_history(train_history), .train_slot(train_slot),
    .train_hit(train_hit), .train_way(train_way),
    .train_ota_hit(train_ota_hit), .train_ota_way(train_ota_way),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata), .hready(hreadyout),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  always #0.536 clk = ~clk;

  initial begin
    #0.377;
    forever #1.25 hclk = ~hclk;
  end

  integer clk_edges = 0;
  integer hclk_edges = 0;
  integer core_checked = 0;
  integer ahb_checked = 0;
  bit     skip_core_reset;

  wire [9:0] core_controls = {pred_valid, pred_lookup, pred_hit, pred_ota_lookup, pred_ota_hit, train_ready,
                              bist_done, bist_fail};
  wire [1:0]  ahb_controls = {hreadyout, hresp};

  // judged from the edge after the reset has acted, through the reset and after it
  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (clk_edges >= 3) begin
      if ($isunknown(core_controls)) begin
        $display("XCHECK FAIL: core control outputs %b at clk edge %0d", core_controls, clk_edges);
        $finish;
      end
      core_checked <= core_checked + 1;
    end
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    if (hclk_edges >= 3) begin
      if ($isunknown(ahb_controls)) begin
        $display("XCHECK FAIL: AHB outputs %b at hclk edge %0d", ahb_controls, hclk_edges);
        $finish;
      end
      ahb_checked <= ahb_checked + 1;
    end
  end

  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    if (skip_core_reset) rst_n = 1;
    repeat (12) @(posedge clk);
    rst_n <= 1;
    repeat (4) @(posedge hclk);
    hresetn <= 1;

    // fetches through the initialisation flush and after it
    repeat (700) begin
      @(posedge clk);
      fetch_valid <= ~fetch_valid;
      fetch_addr <= fetch_addr + 48'h40;
      fetch_history <= {fetch_history[62:0], fetch_history[63] ^ 1'b1};
    end

    // one training and one register read
    @(posedge clk);
    train_valid <= 1;
    train_pc <= 48'h0000_0000_0100;
    train_target <= 48'h0000_0000_0800;
    train_type <= 3'b001;
    train_taken <= 1;
    while (train_ready !== 1'b1) @(posedge clk);
    @(posedge clk);
    train_valid <= 0;
    @(posedge hclk);
    hsel <= 1;
    htrans <= 2'b10;
    haddr <= 12'h000;
    @(posedge hclk);
    hsel <= 0;
    htrans <= 2'b00;
    repeat (100) @(posedge clk);
    fetch_valid <= 0;
    repeat (20) @(posedge clk);
    $display("checked %0d clk and %0d hclk edges", core_checked, ahb_checked);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
