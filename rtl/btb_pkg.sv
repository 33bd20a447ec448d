package btb_pkg;

  // macro numbering: array * 8 + bank * 4 + way
  localparam int MACROS = 16;

  // update-buffer targets: array * 2 + bank
  localparam int TARGETS = 4;

  typedef struct packed {
    logic        valid;
    logic [11:0] tag;
    logic [2:0]  branch_type;
    logic [3:0]  offset;
    logic [1:0]  hysteresis;
    logic        polymorphic;
    logic [4:0]  region;
    logic [34:0] target;
    logic        parity;
  } btb_entry_t;

  typedef struct packed {
    logic        valid;
    logic [11:0] tag;
    logic        useful;
    logic [8:0]  zero;
    logic [4:0]  region;
    logic [34:0] target;
    logic        parity;
  } ota_entry_t;

  // fields of a BTB entry that leave the compare stage
  typedef struct packed {
    logic [2:0]  branch_type;
    logic [3:0]  offset;
    logic [1:0]  hysteresis;
    logic        polymorphic;
    logic [4:0]  region;
    logic [34:0] target;
  } btb_fields_t;

  // per-way result of a probe, registered at the end of L2
  typedef struct packed {
    logic        match;
    logic        usable;
    logic        same_target;
    logic [4:0]  region;
    logic [2:0]  branch_type;
    logic [1:0]  hysteresis;
    logic        polymorphic;
  } probe_way_t;

  function automatic logic [11:0] btb_tag(input logic [33:0] upper);
    btb_tag = upper[11:0] ^ upper[23:12] ^ {2'b00, upper[33:24]};
  endfunction

  function automatic logic [8:0] history_fold9(input logic [63:0] history);
    history_fold9 = history[8:0] ^ history[17:9] ^ history[26:18] ^ history[35:27]
                  ^ history[44:36] ^ history[53:45] ^ history[62:54] ^ {8'b0, history[63]};
  endfunction

  function automatic logic [11:0] history_fold12(input logic [63:0] history);
    history_fold12 = history[63:52] ^ history[51:40] ^ history[39:28] ^ history[27:16]
                   ^ history[15:4] ^ {history[3:0], 8'b0};
  endfunction

  // even parity over the whole word: bit 0 makes the XOR of all 64 bits zero
  function automatic logic parity_bit(input logic [63:1] word);
    parity_bit = ^word;
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    encode4 = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  function automatic logic [3:0] lowest4(input logic [3:0] request);
    lowest4[0] = request[0];
    lowest4[1] = request[1] & ~request[0];
    lowest4[2] = request[2] & ~(|request[1:0]);
    lowest4[3] = request[3] & ~(|request[2:0]);
  endfunction

endpackage
