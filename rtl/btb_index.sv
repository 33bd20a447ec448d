module btb_index
  import btb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fetch_valid,
  input  logic [47:0] fetch_addr,
  input  logic [63:0] fetch_history,
  // L1
  output logic        l1_valid,
  output logic        l1_bank0,
  output logic [7:0]  l1_even_set,
  output logic [7:0]  l1_odd_set,
  output logic        l1_ota_bank,
  output logic [7:0]  l1_ota_set,
  // L2
  output logic        l2_bank0,
  output logic [1:0][11:0] l2_bank_tag,
  output logic [1:0][3:0]  l2_bank_offset,
  output logic        l2_ota_bank,
  output logic [11:0] l2_ota_tag
);

  logic        valid_q;
  logic [47:1] addr_q;
  logic [63:0] history_q;
  logic [7:0]  even_set_q;
  logic [7:0]  odd_set_q;
  logic [8:0]  ota_index;
  logic [8:0]  ota_index_q;

  logic [33:0] upper0;
  logic [33:0] upper1;
  logic        block_carry;

  logic        bank0_q;
  logic [11:0] tag0;
  logic [11:0] tag1;
  logic [1:0][11:0] bank_tag_q;
  logic [1:0][3:0]  bank_offset_q;
  logic        ota_bank_q;
  logic [11:0] ota_tag_q;

  // L0: only what the macros need at the end of L1
  assign ota_index = fetch_addr[13:5] ^ history_fold9(fetch_history);

  // the port itself qualifies the request, not core_reset_q, so that a fetch in the
  // first cycle with rst_n high is taken and one in the first cycle with it low is not
  always_ff @(posedge clk) begin
    valid_q <= fetch_valid & rst_n;
  end

  always_ff @(posedge clk) begin
    addr_q      <= fetch_addr[47:1];
    history_q   <= fetch_history;
    even_set_q  <= fetch_addr[13:6] + {7'b0, fetch_addr[5]};
    odd_set_q   <= fetch_addr[13:6];
    ota_index_q <= ota_index;
  end

  assign l1_valid    = valid_q;
  assign l1_bank0    = addr_q[5];
  assign l1_even_set = even_set_q;
  assign l1_odd_set  = odd_set_q;
  assign l1_ota_bank = ota_index_q[0];
  assign l1_ota_set  = ota_index_q[8:1];

  // L1: tag carry and folds, first used in L2
  assign block_carry = &addr_q[13:5];
  assign upper0 = addr_q[47:14];
  assign upper1 = addr_q[47:14] + {33'b0, block_carry};

  assign tag0 = btb_tag(upper0);
  assign tag1 = btb_tag(upper1);

  // each bank's tag and first offset, so that L2 starts its compare from a register
  always_ff @(posedge clk) begin
    bank0_q          <= addr_q[5];
    bank_tag_q[0]    <= addr_q[5] ? tag1 : tag0;
    bank_tag_q[1]    <= addr_q[5] ? tag0 : tag1;
    bank_offset_q[0] <= addr_q[5] ? 4'd0 : addr_q[4:1];
    bank_offset_q[1] <= addr_q[5] ? addr_q[4:1] : 4'd0;
    ota_bank_q <= ota_index_q[0];
    ota_tag_q  <= btb_tag(upper0) ^ history_fold12(history_q);
  end

  assign l2_bank0    = bank0_q;
  assign l2_bank_tag    = bank_tag_q;
  assign l2_bank_offset = bank_offset_q;
  assign l2_ota_bank = ota_bank_q;
  assign l2_ota_tag  = ota_tag_q;

endmodule
