module btb_region_table (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  // L3 read ports: even bank, odd bank, OTA
  input  logic [2:0][4:0]  read_region,
  output logic [2:0][11:0] read_upper,
  // trainer: match or allocate target[47:36], written with its push
  input  logic [11:0]      match_upper,
  input  logic             allocate,
  output logic [4:0]       match_region
);

  logic [31:0]       valid_q;
  logic [31:0][11:0] upper_q;
  logic [4:0]        victim_q;

  logic [31:0]       hit;
  logic [4:0]        hit_region;
  logic [4:0]        free_region;
  logic              any_free;
  logic              miss;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      read_upper[p] = upper_q[read_region[p]];
    end
  end

  always_comb begin
    hit_region = '0;
    for (int r = 0; r < 32; r++) begin
      hit[r] = valid_q[r] & (upper_q[r] == match_upper);
      hit_region = hit_region | (r[4:0] & {5{hit[r]}});
    end
  end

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

  assign miss = ~(|hit);

  always_comb begin
    if (~miss) begin
      match_region = hit_region;
    end else if (any_free) begin
      match_region = free_region;
    end else begin
      match_region = victim_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      valid_q  <= '0;
      victim_q <= '0;
    end else if (allocate & miss) begin
      valid_q[match_region] <= 1'b1;
      if (~any_free) begin
        victim_q <= victim_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate & miss) begin
      upper_q[match_region] <= match_upper;
    end
  end

endmodule
