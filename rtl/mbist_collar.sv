module mbist_collar (
  input  logic        clk,
  input  logic        rst,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  output logic [63:0] rdata,
  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checkerboard,
  input  logic        bist_check,
  input  logic        bist_clear,
  input  logic        bist_inject,
  output logic        bist_fail
);

  localparam logic [63:0] CHECKER_EVEN = {32{2'b01}};

  logic        local_ce_q;
  logic        local_we_q;
  logic [7:0]  local_addr_q;
  logic        local_invert_q;
  logic        local_checkerboard_q;
  logic        local_check_q;
  logic        local_clear_q;
  logic        local_inject_q;

  logic        expect_check_q;
  logic        expect_invert_q;
  logic        expect_checkerboard_q;
  logic        expect_odd_q;

  logic [63:0] bist_wdata;
  logic [63:0] expect_data;
  logic [63:0] difference;
  logic [7:0]  mismatch_q;
  logic        fail_q;

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  // controller broadcast, registered next to the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      local_ce_q    <= 1'b0;
      local_check_q <= 1'b0;
      local_clear_q <= 1'b0;
      local_inject_q <= 1'b0;
    end else begin
      local_ce_q    <= bist_ce;
      local_check_q <= bist_check;
      local_clear_q <= bist_clear;
      local_inject_q <= bist_inject;
    end
  end

  always_ff @(posedge clk) begin
    local_we_q           <= bist_we;
    local_addr_q         <= bist_addr;
    local_invert_q       <= bist_invert;
    local_checkerboard_q <= bist_checkerboard;
  end

  // background pattern
  assign bist_wdata = {64{local_invert_q}} ^ ({64{local_checkerboard_q}} & (CHECKER_EVEN ^ {64{local_addr_q[0]}}));

  // input muxes
  assign macro_ce    = bist_select ? local_ce_q : func_ce;
  assign macro_we    = bist_select ? local_we_q : func_we;
  assign macro_addr  = bist_select ? local_addr_q : func_addr;
  assign macro_wdata = bist_select ? bist_wdata : func_wdata;

  sram_256x64 u_sram (
    .clk  (clk),
    .ce   (macro_ce),
    .we   (macro_we),
    .addr (macro_addr),
    .wdata(macro_wdata),
    .rdata(rdata)
  );

  // expected data, aligned with the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_check_q <= 1'b0;
    end else begin
      expect_check_q <= local_check_q & local_ce_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_invert_q       <= local_invert_q ^ local_inject_q;
    expect_checkerboard_q <= local_checkerboard_q;
    expect_odd_q          <= local_addr_q[0];
  end

  assign expect_data = {64{expect_invert_q}} ^ ({64{expect_checkerboard_q}} & (CHECKER_EVEN ^ {64{expect_odd_q}}));

  // compare in two stages
  assign difference = (rdata ^ expect_data) & {64{expect_check_q}};

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        mismatch_q[i] <= |difference[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_q <= 1'b0;
    end else if (local_clear_q) begin
      fail_q <= 1'b0;
    end else if (|mismatch_q) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
