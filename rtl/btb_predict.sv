module btb_predict
  import btb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              btb_enable,
  input  logic              ota_enable,
  // L2 control
  input  logic              l2_valid,
  input  logic              l2_blank,
  input  logic [1:0]        l2_lookup,
  input  logic              l2_ota_lookup,
  input  logic              l2_bank0,
  // L3 results, by bank
  input  logic [1:0]        bank_hit,
  input  logic [1:0][3:0]   bank_way_select,
  input  btb_fields_t [1:0] bank_fields,
  input  logic [1:0][3:0]   bank_parity_ok,
  input  logic [1:0][11:0]  bank_upper,
  input  logic              ota_hit,
  input  logic [3:0]        ota_way_select,
  input  logic [34:0]       ota_target,
  input  logic [3:0]        ota_parity_ok,
  input  logic [11:0]       ota_upper,
  // outputs
  output logic              pred_valid,
  output logic [1:0]        pred_lookup,
  output logic [1:0]        pred_hit,
  output logic [3:0]        pred_offset0,
  output logic [3:0]        pred_offset1,
  output logic [2:0]        pred_type0,
  output logic [2:0]        pred_type1,
  output logic [47:0]       pred_target0,
  output logic [47:0]       pred_target1,
  output logic [1:0]        pred_way0,
  output logic [1:0]        pred_way1,
  output logic              pred_ota_lookup,
  output logic              pred_ota_hit,
  output logic [1:0]        pred_ota_way,
  output logic              pred_ota_slot
);

  logic              valid_q;
  logic              blank_q;
  logic [1:0]        lookup_q;
  logic              ota_lookup_q;
  logic              bank0_q;

  logic [1:0]        bank_found;
  logic [1:0]        found;
  btb_fields_t [1:0] fields;
  logic [1:0][11:0]  upper;
  logic [1:0][1:0]   way;
  logic [1:0]        hit;
  logic [1:0]        polymorphic_indirect;
  logic              ota_found;
  logic [1:0]        override;
  logic [1:0][47:0]  target;

  logic              pred_valid_q;
  logic [1:0]        pred_lookup_q;
  logic [1:0]        pred_hit_q;
  logic [1:0][3:0]   pred_offset_q;
  logic [1:0][2:0]   pred_type_q;
  logic [1:0][47:0]  pred_target_q;
  logic [1:0][1:0]   pred_way_q;
  logic              pred_ota_lookup_q;
  logic              pred_ota_hit_q;
  logic [1:0]        pred_ota_way_q;
  logic              pred_ota_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q      <= 1'b0;
      blank_q      <= 1'b0;
      lookup_q     <= '0;
      ota_lookup_q <= 1'b0;
    end else begin
      valid_q      <= l2_valid;
      blank_q      <= l2_blank;
      lookup_q     <= l2_lookup;
      ota_lookup_q <= l2_ota_lookup;
    end
  end

  always_ff @(posedge clk) begin
    bank0_q <= l2_bank0;
  end

  // parity check of the selected way
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_found[b] = bank_hit[b] & (|(bank_way_select[b] & bank_parity_ok[b]));
    end
  end

  assign ota_found = valid_q & ~blank_q & ota_lookup_q & ota_enable & ota_hit & (|(ota_way_select & ota_parity_ok));

  // lookup k sits in bank bank0 ^ k
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      found[k] = bank_found[bank0_q ^ k[0]];
      fields[k] = bank_fields[bank0_q ^ k[0]];
      upper[k] = bank_upper[bank0_q ^ k[0]];
      way[k] = encode4(bank_way_select[bank0_q ^ k[0]]);
      hit[k] = valid_q & ~blank_q & lookup_q[k] & btb_enable & found[k];
      polymorphic_indirect[k] = hit[k] & fields[k].branch_type[2] & fields[k].polymorphic;
    end
  end

  // the OTA target goes to the first selected polymorphic indirect branch
  assign override[0] = ota_found & polymorphic_indirect[0];
  assign override[1] = ota_found & ~polymorphic_indirect[0] & polymorphic_indirect[1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (override[k]) begin
        target[k] = {ota_upper, ota_target, 1'b0};
      end else begin
        target[k] = {upper[k], fields[k].target, 1'b0};
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid_q      <= 1'b0;
      pred_lookup_q     <= '0;
      pred_hit_q        <= '0;
      pred_ota_lookup_q <= 1'b0;
      pred_ota_hit_q    <= 1'b0;
    end else begin
      pred_valid_q      <= valid_q;
      pred_lookup_q     <= {2{valid_q}} & (lookup_q | {2{blank_q}});
      pred_hit_q        <= hit;
      pred_ota_lookup_q <= valid_q & (ota_lookup_q | blank_q);
      pred_ota_hit_q    <= |override;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      pred_offset_q[k] <= fields[k].offset;
      pred_type_q[k]   <= fields[k].branch_type;
      pred_target_q[k] <= target[k];
      pred_way_q[k]    <= way[k];
    end
    pred_ota_way_q  <= encode4(ota_way_select);
    pred_ota_slot_q <= override[1];
  end

  assign pred_valid      = pred_valid_q;
  assign pred_lookup     = pred_lookup_q;
  assign pred_hit        = pred_hit_q;
  assign pred_offset0    = pred_offset_q[0];
  assign pred_offset1    = pred_offset_q[1];
  assign pred_type0      = pred_type_q[0];
  assign pred_type1      = pred_type_q[1];
  assign pred_target0    = pred_target_q[0];
  assign pred_target1    = pred_target_q[1];
  assign pred_way0       = pred_way_q[0];
  assign pred_way1       = pred_way_q[1];
  assign pred_ota_lookup = pred_ota_lookup_q;
  assign pred_ota_hit    = pred_ota_hit_q;
  assign pred_ota_way    = pred_ota_way_q;
  assign pred_ota_slot   = pred_ota_slot_q;

endmodule
