module btb_forward
  import btb_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic [DEPTH-1:0]         entry_valid,
  input  logic [DEPTH-1:0][3:0]    entry_macro,
  input  logic [DEPTH-1:0][7:0]    entry_set,
  input  logic [DEPTH-1:0][63:0]   entry_data,
  // candidate sets of each bank's read in L1, and which one the arbiter granted
  input  logic [TARGETS-1:0][7:0]  lookup_set,
  input  logic [TARGETS-1:0][7:0]  probe_set,
  input  logic [TARGETS-1:0]       probe_read,
  input  logic                     btb_probe_bank,
  input  logic                     ota_lookup_bank,
  input  logic                     ota_probe_bank,
  output logic [MACROS-1:0]        forward_hit,
  output logic [MACROS-1:0][63:0]  forward_data
);

  logic [1:0][DEPTH-1:0]   btb_lookup_equal;
  logic [DEPTH-1:0]        btb_probe_equal;
  logic [3:0][DEPTH-1:0]   btb_probe_match;
  logic [3:0][64:0]        btb_probe_word;
  logic [DEPTH-1:0]        ota_lookup_equal;
  logic [DEPTH-1:0]        ota_probe_equal;
  logic [3:0][DEPTH-1:0]   ota_lookup_match;
  logic [3:0][DEPTH-1:0]   ota_probe_match;
  logic [3:0][64:0]        ota_lookup_word;
  logic [3:0][64:0]        ota_probe_word;
  logic [MACROS-1:0][64:0] word;
  logic [MACROS-1:0]       hit;
  logic [MACROS-1:0][63:0] data;
  logic [MACROS-1:0]       hit_q;
  logic [MACROS-1:0][63:0] data_q;

  // at most one entry for each location, so every select below is one-hot
  function automatic logic [64:0] pick(input logic [DEPTH-1:0] match, input logic [DEPTH-1:0][63:0] data);
    pick = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick = pick | ({1'b1, data[i]} & {65{match[i]}});
    end
  endfunction

  // set compares, all from registers
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign btb_lookup_equal[0][i] = entry_set[i] == lookup_set[0];
    assign btb_lookup_equal[1][i] = entry_set[i] == lookup_set[1];
    assign btb_probe_equal[i] = (entry_set[i] == probe_set[0]) & (entry_macro[i][2] == btb_probe_bank);
    assign ota_lookup_equal[i] = (entry_set[i] == lookup_set[2]) & (entry_macro[i][2] == ota_lookup_bank);
    assign ota_probe_equal[i] = (entry_set[i] == probe_set[2]) & (entry_macro[i][2] == ota_probe_bank);
  end

  // BTB banks: each macro's lookup word, and one probe word for each way, built for the probed bank
  for (genvar m = 0; m < 8; m++) begin : g_btb
    logic [DEPTH-1:0] match;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign match[i] = entry_valid[i] & (entry_macro[i] == m) & btb_lookup_equal[m / 4][i];
    end

    assign word[m] = probe_read[m / 4] ? btb_probe_word[m % 4] : pick(match, entry_data);
  end

  for (genvar w = 0; w < 4; w++) begin : g_btb_way
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign btb_probe_match[w][i] = entry_valid[i] & ~entry_macro[i][3] & (entry_macro[i][1:0] == w)
                                   & btb_probe_equal[i];
    end

    assign btb_probe_word[w] = pick(btb_probe_match[w], entry_data);
  end

  // OTA banks share one lookup set and one probe set, so each way's lookup word and probe word are
  // built once, for the bank that each names, and the grant picks between them last
  for (genvar w = 0; w < 4; w++) begin : g_ota_way
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign ota_lookup_match[w][i] = entry_valid[i] & entry_macro[i][3] & (entry_macro[i][1:0] == w)
                                    & ota_lookup_equal[i];
      assign ota_probe_match[w][i] = entry_valid[i] & entry_macro[i][3] & (entry_macro[i][1:0] == w)
                                   & ota_probe_equal[i];
    end

    assign ota_lookup_word[w] = pick(ota_lookup_match[w], entry_data);
    assign ota_probe_word[w] = pick(ota_probe_match[w], entry_data);
    assign word[8 + w] = probe_read[2] ? ota_probe_word[w] : ota_lookup_word[w];
    assign word[12 + w] = probe_read[3] ? ota_probe_word[w] : ota_lookup_word[w];
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign hit[m]  = word[m][64];
    assign data[m] = word[m][63:0];
  end

  always_ff @(posedge clk) begin
    hit_q  <= hit;
    data_q <= data;
  end

  assign forward_hit  = hit_q;
  assign forward_data = data_q;

endmodule
