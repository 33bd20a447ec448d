module btb_bank_arbiter
  import btb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         blank,
  input  logic                         flush_write,
  input  logic [7:0]                   flush_set,
  // lookups
  input  logic                         l1_valid,
  input  logic                         l1_bank0,
  input  logic [7:0]                   l1_even_set,
  input  logic [7:0]                   l1_odd_set,
  input  logic                         l1_ota_bank,
  input  logic [7:0]                   l1_ota_set,
  // probes
  input  logic                         btb_probe_request,
  input  logic                         btb_probe_bank,
  input  logic [7:0]                   btb_probe_set,
  input  logic                         btb_probe_aged,
  output logic                         btb_probe_grant,
  input  logic                         ota_probe_request,
  input  logic                         ota_probe_bank,
  input  logic [7:0]                   ota_probe_set,
  input  logic                         ota_probe_aged,
  input  logic                         ota_probe_same_set,
  output logic                         ota_probe_grant,
  // drains
  input  logic [TARGETS-1:0]           drain_request,
  input  logic [TARGETS-1:0][7:0]      drain_set,
  input  logic [TARGETS-1:0][1:0]      drain_way,
  input  logic [TARGETS-1:0][63:0]     drain_data,
  output logic [TARGETS-1:0]           drain_grant,
  // macro pins, through the collar muxes
  output logic [TARGETS-1:0][7:0]      bank_set,
  output logic [TARGETS-1:0][7:0]      lookup_set,
  output logic [TARGETS-1:0][7:0]      probe_set,
  output logic [TARGETS-1:0]           probe_read,
  output logic [TARGETS-1:0][63:0]     bank_wdata,
  output logic [MACROS-1:0]            macro_ce,
  output logic [MACROS-1:0]            macro_we,
  // L2
  output logic                         l2_valid,
  output logic                         l2_blank,
  output logic [1:0]                   l2_lookup,
  output logic                         l2_ota_lookup,
  output logic [1:0]                   l2_btb_probe
);

  logic [1:0]       btb_wait_q [2];
  logic [5:0]       ota_wait_q [2];
  logic [1:0]       btb_drain_aged;
  logic [1:0]       ota_drain_aged;

  logic [1:0]       first_here;
  logic [1:0]       second_here;
  logic [1:0]       btb_probe_here;
  logic [1:0]       btb_drain_here;
  logic [1:0]       btb_grant_probe;
  logic [1:0]       btb_grant_drain;
  logic [1:0]       btb_grant_lookup;

  logic [1:0]       ota_lookup_here;
  logic [1:0]       ota_probe_here;
  logic [1:0]       ota_shared;
  logic [1:0]       ota_drain_here;
  logic [1:0]       ota_grant_probe;
  logic [1:0]       ota_grant_shared;
  logic [1:0]       ota_grant_drain;
  logic [1:0]       ota_grant_lookup;

  logic [TARGETS-1:0]      grant_read;
  logic [TARGETS-1:0]      grant_lookup;
  logic [TARGETS-1:0]      grant_probe;

  logic             valid_q;
  logic             blank_q;
  logic [1:0]       lookup_q;
  logic             ota_lookup_q;
  logic [1:0]       btb_probe_q;

  // drain wait counters
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        btb_wait_q[b] <= '0;
        ota_wait_q[b] <= '0;
      end else begin
        if (drain_request[b] & ~drain_grant[b]) begin
          btb_wait_q[b] <= btb_wait_q[b] + {1'b0, ~btb_drain_aged[b]};
        end else begin
          btb_wait_q[b] <= '0;
        end
        if (drain_request[2 + b] & ~drain_grant[2 + b]) begin
          ota_wait_q[b] <= ota_wait_q[b] + {5'b0, ~ota_drain_aged[b]};
        end else begin
          ota_wait_q[b] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      btb_drain_aged[b] = btb_wait_q[b][1];
      ota_drain_aged[b] = ota_wait_q[b][5];
    end
  end

  // BTB bank: flush or BIST, aged probe, aged drain, lookup 0, probe, drain, lookup 1
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      first_here[b] = l1_valid & (l1_bank0 == b[0]);
      second_here[b] = l1_valid & (l1_bank0 != b[0]);
      btb_probe_here[b] = ~blank & btb_probe_request & (btb_probe_bank == b[0]);
      btb_drain_here[b] = ~blank & drain_request[b];
      btb_grant_probe[b] = btb_probe_here[b]
                         & (btb_probe_aged | (~first_here[b] & ~(btb_drain_here[b] & btb_drain_aged[b])));
      btb_grant_drain[b] = btb_drain_here[b] & ~btb_grant_probe[b] & (btb_drain_aged[b] | ~first_here[b]);
      btb_grant_lookup[b] = ~blank & (first_here[b] | second_here[b]) & ~btb_grant_probe[b] & ~btb_grant_drain[b];
    end
  end

  // OTA bank: the lookup keeps its bank unless a probe or drain has waited 32 cycles
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ota_lookup_here[b] = l1_valid & (l1_ota_bank == b[0]);
      ota_probe_here[b] = ~blank & ota_probe_request & (ota_probe_bank == b[0]);
      ota_shared[b] = ota_lookup_here[b] & ota_probe_same_set;
      ota_drain_here[b] = ~blank & drain_request[2 + b];
      ota_grant_probe[b] = ota_probe_here[b] & ~ota_shared[b]
                         & (ota_probe_aged | (~ota_lookup_here[b] & ~(ota_drain_here[b] & ota_drain_aged[b])));
      ota_grant_drain[b] = ota_drain_here[b] & ~ota_grant_probe[b] & (ota_drain_aged[b] | ~ota_lookup_here[b]);
      ota_grant_lookup[b] = ~blank & ota_lookup_here[b] & ~ota_grant_probe[b] & ~ota_grant_drain[b];
      ota_grant_shared[b] = ota_probe_here[b] & ota_shared[b] & ota_grant_lookup[b];
    end
  end

  assign btb_probe_grant = |btb_grant_probe;
  assign ota_probe_grant = |(ota_grant_probe | ota_grant_shared);
  assign drain_grant = {ota_grant_drain, btb_grant_drain};

  // macro address and controls
  assign grant_lookup = {ota_grant_lookup, btb_grant_lookup};
  assign grant_probe = {ota_grant_probe, btb_grant_probe};
  assign grant_read = grant_lookup | grant_probe;
  assign lookup_set[0] = l1_even_set;
  assign lookup_set[1] = l1_odd_set;
  assign lookup_set[2] = l1_ota_set;
  assign lookup_set[3] = l1_ota_set;
  assign probe_set[0] = btb_probe_set;
  assign probe_set[1] = btb_probe_set;
  assign probe_set[2] = ota_probe_set;
  assign probe_set[3] = ota_probe_set;

  // the flush set, write and zero data come straight from the walker's registers
  always_comb begin
    for (int k = 0; k < TARGETS; k++) begin
      if (flush_write) begin
        bank_set[k] = flush_set;
      end else if (grant_probe[k]) begin
        bank_set[k] = probe_set[k];
      end else if (drain_grant[k]) begin
        bank_set[k] = drain_set[k];
      end else begin
        bank_set[k] = lookup_set[k];
      end
      bank_wdata[k] = drain_data[k] & {64{~flush_write}};
      for (int w = 0; w < 4; w++) begin
        macro_we[4 * k + w] = flush_write | (drain_grant[k] & (drain_way[k] == w[1:0]));
        macro_ce[4 * k + w] = flush_write | grant_read[k] | drain_grant[k];
      end
    end
  end

  // the forward's read select leaves out blank, since nothing reads the forward during a flush or BIST
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      probe_read[b] = btb_probe_request & (btb_probe_bank == b[0])
                    & (btb_probe_aged | (~first_here[b] & ~(drain_request[b] & btb_drain_aged[b])));
      probe_read[2 + b] = ota_probe_request & (ota_probe_bank == b[0]) & ~ota_shared[b]
                        & (ota_probe_aged | (~ota_lookup_here[b] & ~(drain_request[2 + b] & ota_drain_aged[b])));
    end
  end

  // L2 control
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q      <= 1'b0;
      blank_q      <= 1'b0;
      lookup_q     <= '0;
      ota_lookup_q <= 1'b0;
      btb_probe_q  <= '0;
    end else begin
      valid_q      <= l1_valid;
      blank_q      <= blank;
      lookup_q[0]  <= l1_bank0 ? btb_grant_lookup[1] : btb_grant_lookup[0];
      lookup_q[1]  <= l1_bank0 ? btb_grant_lookup[0] : btb_grant_lookup[1];
      ota_lookup_q <= |ota_grant_lookup;
      btb_probe_q  <= btb_grant_probe;
    end
  end

  assign l2_valid      = valid_q;
  assign l2_blank      = blank_q;
  assign l2_lookup     = lookup_q;
  assign l2_ota_lookup = ota_lookup_q;
  assign l2_btb_probe  = btb_probe_q;

endmodule
