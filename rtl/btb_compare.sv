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
  btb_entry_t [3:0] read;
  btb_entry_t [3:0] forwarded;
  logic [11:0]      tag;
  logic [3:0]       first_offset;
  logic [3:0]       read_tag_equal;
  logic [3:0]       forwarded_tag_equal;
  logic [3:0]       forwarded_match;
  logic [3:0]       tag_equal;
  logic [3:0][3:0]  ahead;
  logic [3:0]       parity_ok;
  btb_fields_t [3:0] way_fields;
  btb_fields_t      selected;

  // Synthesis takes the macro read to arrive with the registers, so it folds compare trees that
  // it finds short into chains. These nets are kept to hold the trees as written.
  (* keep *) logic [3:0][1:0]      read_lookup_half;
  (* keep *) logic [3:0][1:0]      read_probe_half;
  (* keep *) logic [3:0]           read_lookup_after;
  (* keep *) logic [3:0]           read_probe_after;
  (* keep *) logic [3:0]           match;
  (* keep *) logic [3:0]           select;
  (* keep *) btb_fields_t [1:0]    selected_pair;

  logic             hit_q;
  logic [3:0]       select_q;
  btb_fields_t      fields_q;
  logic [3:0]       parity_ok_q;
  probe_way_t [3:0] probe_ways_q;

  // forward data is zero without a hit, so the 2:1 mux reduces to an AND-OR
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read[w] = rdata[w];
      forwarded[w] = forward_data[w];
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

  // The macro word is compared against the lookup and the probe apart, and the forwarded word
  // against the chosen one. The forward hit and the probe flag are registers, so they pick a
  // result at the end and the late read data sees only the compare itself.
  for (genvar w = 0; w < 4; w++) begin : g_read
    assign read_lookup_half[w][0] = read[w].tag[5:0] == lookup_tag[5:0];
    assign read_lookup_half[w][1] = read[w].tag[11:6] == lookup_tag[11:6];
    assign read_probe_half[w][0] = read[w].tag[5:0] == probe_tag[5:0];
    assign read_probe_half[w][1] = read[w].tag[11:6] == probe_tag[11:6];
    assign read_lookup_after[w] = read[w].offset >= lookup_offset;
    assign read_probe_after[w] = read[w].offset >= probe_offset;
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_tag_equal[w] = probe ? &read_probe_half[w] : &read_lookup_half[w];
      forwarded_tag_equal[w] = forwarded[w].tag == tag;
      forwarded_match[w] = forwarded[w].valid & forwarded_tag_equal[w] & (forwarded[w].offset >= first_offset);
      tag_equal[w] = forward_hit[w] ? forwarded_tag_equal[w] : read_tag_equal[w];
      parity_ok[w] = forward_hit[w] ? ~(^forwarded[w]) : ~(^read[w]);
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (forward_hit[w]) begin
        match[w] = forwarded_match[w];
      end else if (probe) begin
        match[w] = read[w].valid & (&read_probe_half[w]) & read_probe_after[w];
      end else begin
        match[w] = read[w].valid & (&read_lookup_half[w]) & read_lookup_after[w];
      end
    end
  end

  // ahead[v][w]: way v's offset not past way w's, for v below w
  for (genvar v = 0; v < 4; v++) begin : g_order
    for (genvar w = 0; w < 4; w++) begin : g_way
      if (w > v) begin : g_pair
        assign ahead[v][w] = word[v].offset <= word[w].offset;
      end else begin : g_none
        assign ahead[v][w] = 1'b0;
      end
    end
  end

  // earliest branch, pairwise and in parallel; the lower way wins a tie
  for (genvar w = 0; w < 4; w++) begin : g_select
    logic [3:0] blocked;

    for (genvar v = 0; v < 4; v++) begin : g_way
      if (v < w) begin : g_lower
        assign blocked[v] = match[v] & ahead[v][w];
      end else if (v > w) begin : g_upper
        assign blocked[v] = match[v] & ~ahead[w][v];
      end else begin : g_self
        assign blocked[v] = 1'b0;
      end
    end

    assign select[w] = match[w] & ~(|blocked);
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_fields[w] = word[w][50:1];
  end

  // way mux as two pairs
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign selected_pair[p] = (way_fields[2 * p] & {50{select[2 * p]}})
                            | (way_fields[2 * p + 1] & {50{select[2 * p + 1]}});
  end

  assign selected = selected_pair[0] | selected_pair[1];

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
