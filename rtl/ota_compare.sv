module ota_compare
  import btb_pkg::*;
(
  input  logic                  clk,
  input  logic [1:0][3:0][63:0] rdata,
  input  logic [1:0][3:0]       forward_hit,
  input  logic [1:0][3:0][63:0] forward_data,
  input  logic                  l2_ota_bank,
  input  logic [11:0]           l2_ota_tag,
  input  logic                  probe_bank,
  input  logic [11:0]           probe_tag,
  input  logic [1:0]            age_way_held,
  input  logic [1:0]            age_way_moved,
  input  logic                  age_moved,
  // lookup
  output logic                  hit,
  output logic [3:0]            way_select,
  output logic [4:0]            region,
  output logic [34:0]           target,
  output logic [3:0]            way_parity_ok,
  // probe
  output logic [3:0]            probe_usable,
  output logic [3:0]            probe_useful,
  output logic [3:0]            probe_match,
  output logic [63:0]           age_word
);

  ota_entry_t [1:0][3:0] word;
  logic [1:0][3:0]       word_parity_ok;
  ota_entry_t [3:0]      probe_word;
  logic [1:0][3:0]       bank_match;
  logic [3:0]            parity_ok;
  logic [3:0]            probe_parity_ok;
  ota_entry_t [3:0]      lookup_word;
  logic [3:0][40:1]      way_target;
  logic [40:1]           selected;

  // Synthesis takes the macro read to arrive with the registers, so it folds compare trees that
  // it finds short into chains. These nets are kept to hold the trees as written.
  (* keep *) logic [1:0][3:0][1:0] read_half;
  (* keep *) logic [3:0]           match;
  (* keep *) logic [3:0]           select;
  (* keep *) logic [1:0][40:1]     selected_pair;

  logic                  hit_q;
  logic [3:0]            select_q;
  logic [40:1]           selected_q;
  logic [3:0]            parity_ok_q;
  logic [3:0]            probe_valid_q;
  logic [3:0]            probe_useful_q;
  logic [3:0]            probe_tag_equal_q;
  logic [3:0]            probe_parity_ok_q;
  logic [63:0]           age_word_q;

  // parity of all eight words, ahead of the bank muxes; the read and the forwarded word each
  // have their own tree, so that the forward mux is not in front of the read's
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < 4; w++) begin : g_way
      assign word[b][w] = forward_data[b][w] | (rdata[b][w] & {64{~forward_hit[b][w]}});
      assign word_parity_ok[b][w] = forward_hit[b][w] ? ~(^forward_data[b][w]) : ~(^rdata[b][w]);
    end
  end

  // lookup in the bank of its hash, compared in both banks so that the bank select comes last. One
  // tag can sit in two ways after a rewrite from a stale way, and the lowest one is taken. The read
  // and the forwarded word are compared apart, so that the forward mux is not on the tag path.
  for (genvar b = 0; b < 2; b++) begin : g_lookup
    for (genvar w = 0; w < 4; w++) begin : g_way
      assign read_half[b][w][0] = rdata[b][w][56:51] == l2_ota_tag[5:0];
      assign read_half[b][w][1] = rdata[b][w][62:57] == l2_ota_tag[11:6];
      assign bank_match[b][w] = forward_hit[b][w]
                              ? forward_data[b][w][63] & (forward_data[b][w][62:51] == l2_ota_tag)
                              : rdata[b][w][63] & (&read_half[b][w]);
    end
  end

  assign match = bank_match[l2_ota_bank];
  assign select = lowest4(match);
  assign parity_ok = word_parity_ok[l2_ota_bank];

  // the bank is known from a register, so the words are muxed by bank ahead of the way select
  assign lookup_word = word[l2_ota_bank];

  for (genvar w = 0; w < 4; w++) begin : g_select
    assign way_target[w] = lookup_word[w][40:1] & {40{select[w]}};
  end

  assign selected_pair[0] = way_target[0] | way_target[1];
  assign selected_pair[1] = way_target[2] | way_target[3];
  assign selected = selected_pair[0] | selected_pair[1];

  // probe, in its own bank or sharing the lookup's read
  assign probe_word = word[probe_bank];
  assign probe_parity_ok = word_parity_ok[probe_bank];

  always_ff @(posedge clk) begin
    hit_q       <= |match;
    select_q    <= select;
    selected_q  <= selected;
    parity_ok_q <= parity_ok;
    for (int w = 0; w < 4; w++) begin
      probe_valid_q[w]     <= probe_word[w].valid;
      probe_useful_q[w]    <= probe_word[w].useful;
      probe_tag_equal_q[w] <= probe_word[w].valid & (probe_word[w].tag == probe_tag);
      probe_parity_ok_q[w] <= probe_parity_ok[w];
    end
    age_word_q <= age_moved ? probe_word[age_way_moved] : probe_word[age_way_held];
  end

  assign hit           = hit_q;
  assign way_select    = select_q;
  assign region        = selected_q[40:36];
  assign target        = selected_q[35:1];
  assign way_parity_ok = parity_ok_q;
  // the probe's parity is registered on its own and qualifies the way after the register, so the
  // tag match does not wait for the parity tree behind the macro read
  assign probe_usable  = probe_valid_q & probe_parity_ok_q;
  assign probe_useful  = probe_useful_q;
  assign probe_match   = probe_tag_equal_q & probe_parity_ok_q;
  assign age_word      = age_word_q;

endmodule
