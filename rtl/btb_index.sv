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
  logic [7:0]  next_set;
  logic [7:0]  even_set;
  logic [8:0]  ota_index;
  logic [8:0]  ota_index_q;

  logic [33:0] upper0;
  logic [33:0] upper1;
  logic [33:0] upper_carry;

  // Synthesis takes the carry to be short and would share it along a chain. These nets are kept
  // to hold the groups as written.
  (* keep *) logic [9:0]  carry_group;
  (* keep *) logic [1:0]  carry_block;

  logic        bank0_q;
  logic [11:0] tag0;
  logic [11:0] tag1;
  logic [1:0][11:0] bank_tag_q;
  logic [1:0][3:0]  bank_offset_q;
  logic        ota_bank_q;
  logic [11:0] ota_tag_q;

  // L0: only what the macros need at the end of L1

  // set and set + 1 from A[13:6], A[5] picks
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      next_set[i] = fetch_addr[6 + i] ^ (&(fetch_addr[13:6] | (8'hff << i)));
    end
  end

  assign even_set = fetch_addr[5] ? next_set : fetch_addr[13:6];

  assign ota_index = history_fold9(fetch_history) ^ fetch_addr[13:5];

  // the port itself qualifies the request, not core_reset_q, so that a fetch in the
  // first cycle with rst_n high is taken and one in the first cycle with it low is not
  always_ff @(posedge clk) begin
    valid_q <= fetch_valid & rst_n;
  end

  always_ff @(posedge clk) begin
    addr_q      <= fetch_addr[47:1];
    history_q   <= fetch_history;
    even_set_q  <= even_set;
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

  // Carry into upper bit j is the AND of A[13+j:5], taken from whole blocks of 16 bits, whole
  // groups of 4 and single bits, so that no carry ripples.
  for (genvar k = 0; k < 10; k++) begin : g_group
    assign carry_group[k] = &addr_q[5 + 4 * k +: 4];
  end

  for (genvar m = 0; m < 2; m++) begin : g_block
    assign carry_block[m] = &carry_group[4 * m +: 4];
  end

  always_comb begin
    for (int j = 0; j < 34; j++) begin
      upper_carry[j] = 1'b1;
      for (int m = 0; m < 2; m++) begin
        if (4 * m + 4 <= (9 + j) / 4) begin
          upper_carry[j] = upper_carry[j] & carry_block[m];
        end
      end
      for (int k = 0; k < 10; k++) begin
        if (k >= (9 + j) / 16 * 4 && k < (9 + j) / 4) begin
          upper_carry[j] = upper_carry[j] & carry_group[k];
        end
      end
      for (int p = 0; p < 42; p++) begin
        if (p >= (9 + j) / 4 * 4 && p < 9 + j) begin
          upper_carry[j] = upper_carry[j] & addr_q[5 + p];
        end
      end
    end
  end

  assign upper0 = addr_q[47:14];
  assign upper1 = upper0 ^ upper_carry;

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
