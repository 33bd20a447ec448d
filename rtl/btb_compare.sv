module btb_compare
  import btb_pkg::*;
(
  input  logic             clk,
  input  logic [3:0][63:0] rdata,
  input  logic [3:0]       forward_hit,
  input  logic [3:0][63:0] forward_data,
  input  logic [11:0]      lookup_tag,
  input  logic [3:0]       lookup_offset,
  input  logic             probe,
  input  logic [11:0]      probe_tag,
  input  logic [3:0]       probe_offset,
  input  logic [34:0]      probe_target,
  output logic             hit,
  output logic [3:0]       way_select,
  output btb_fields_t      fields,
  output logic [3:0]       way_parity_ok,
  output probe_way_t [3:0] probe_ways
);

  btb_entry_t [3:0] word;
  logic [11:0]      tag;
  logic [3:0]       first_offset;
  logic [3:0]       tag_equal;
  logic [3:0]       match;
  logic [3:0]       select;
  logic [3:0]       parity_ok;
  btb_fields_t [3:0] way_fields;
  btb_fields_t      selected;

  logic             hit_q;
  logic [3:0]       select_q;
  btb_fields_t      fields_q;
  logic [3:0]       parity_ok_q;
  probe_way_t [3:0] probe_ways_q;

  // forward data is zero without a hit, so the 2:1 mux reduces to an AND-OR
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      word[w] = forward_data[w] | (rdata[w] & {64{~forward_hit[w]}});
    end
  end

  // a probe looks for its own offset, lookup 0 for the first branch at or after the fetch offset
  always_comb begin
    if (probe) begin
      tag = probe_tag;
      first_offset = probe_offset;
    end else begin
      tag = lookup_tag;
      first_offset = lookup_offset;
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_equal[w] = word[w].tag == tag;
      match[w] = word[w].valid & tag_equal[w] & (word[w].offset >= first_offset);
      parity_ok[w] = ~(^word[w]);
    end
  end

  // earliest branch, pairwise and in parallel
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      select[w] = match[w];
      for (int v = 0; v < 4; v++) begin
        if (v < w) begin
          select[w] = select[w] & ~(match[v] & (word[v].offset <= word[w].offset));
        end else if (v > w) begin
          select[w] = select[w] & ~(match[v] & (word[v].offset < word[w].offset));
        end
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_fields[w] = word[w][50:1];
  end

  always_comb begin
    selected = '0;
    for (int w = 0; w < 4; w++) begin
      selected = selected | (way_fields[w] & {50{select[w]}});
    end
  end

  always_ff @(posedge clk) begin
    hit_q       <= |match;
    select_q    <= select;
    fields_q    <= selected;
    parity_ok_q <= parity_ok;
  end

  // probe policy compares, beside the lookup path
  for (genvar w = 0; w < 4; w++) begin : g_probe
    always_ff @(posedge clk) begin
      probe_ways_q[w].match       <= word[w].valid & parity_ok[w] & tag_equal[w] & (word[w].offset == probe_offset);
      probe_ways_q[w].usable      <= word[w].valid & parity_ok[w];
      probe_ways_q[w].same_target <= word[w].target == probe_target;
      probe_ways_q[w].region      <= word[w].region;
      probe_ways_q[w].branch_type <= word[w].branch_type;
      probe_ways_q[w].hysteresis  <= word[w].hysteresis;
      probe_ways_q[w].polymorphic <= word[w].polymorphic;
    end
  end

  assign hit           = hit_q;
  assign way_select    = select_q;
  assign fields        = fields_q;
  assign way_parity_ok = parity_ok_q;
  assign probe_ways    = probe_ways_q;

endmodule
