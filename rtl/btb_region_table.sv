module btb_region_table (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  // L3 read ports: even bank, odd bank, OTA
  input  logic [2:0][4:0]  read_region,
  output logic [2:0][11:0] read_upper,
  // trainer match of target[47:36] in L2, with the result and allocation in L3
  input  logic [11:0]      match_upper,
  output logic             held_hit,
  output logic [4:0]       held_region,
  output logic             written_same,
  output logic             written_lost,
  output logic [4:0]       written_region,
  output logic [4:0]       allocate_region,
  // allocation, written with the push
  input  logic             allocate,
  input  logic [11:0]      allocate_upper
);

  logic [31:0]       valid_q;
  logic [31:0][11:0] upper_q;
  logic [4:0]        victim_q;

  logic [31:0]       hit;
  logic [4:0]        hit_region;
  logic [4:0]        free_region;
  logic              any_free;

  logic              hit_q;
  logic [4:0]        hit_region_q;
  logic              written_q;
  logic [4:0]        written_region_q;
  logic              written_same_q;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      read_upper[p] = upper_q[read_region[p]];
    end
  end

  // L2 match against the table as it stands
  always_comb begin
    hit_region = '0;
    for (int r = 0; r < 32; r++) begin
      hit[r] = valid_q[r] & (upper_q[r] == match_upper);
      hit_region = hit_region | (r[4:0] & {5{hit[r]}});
    end
  end

  always_ff @(posedge clk) begin
    hit_q        <= |hit;
    hit_region_q <= hit_region;
  end

  // an allocation at the end of the match cycle is applied in L3. A value is never held twice, so
  // an allocation of the matched value is the only way to gain a hit, and one into the matched
  // region the only way to lose it.
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      written_q      <= 1'b0;
      written_same_q <= 1'b0;
    end else begin
      written_q      <= allocate;
      written_same_q <= allocate & (allocate_upper == match_upper);
    end
  end

  always_ff @(posedge clk) begin
    written_region_q <= allocate_region;
  end

  // the trainer compares against both results and applies the correction after the compares
  assign held_hit       = hit_q;
  assign held_region    = hit_region_q;
  assign written_same   = written_same_q;
  assign written_lost   = written_q & (hit_region_q == written_region_q);
  assign written_region = written_region_q;

  // lowest invalid entry, else the round-robin victim
  always_comb begin
    free_region = '0;
    any_free = 1'b0;
    for (int r = 31; r >= 0; r--) begin
      if (~valid_q[r]) begin
        free_region = r[4:0];
        any_free = 1'b1;
      end
    end
  end

  assign allocate_region = any_free ? free_region : victim_q;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      valid_q  <= '0;
      victim_q <= '0;
    end else if (allocate) begin
      valid_q[allocate_region] <= 1'b1;
      if (~any_free) begin
        victim_q <= victim_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      upper_q[allocate_region] <= allocate_upper;
    end
  end

endmodule
