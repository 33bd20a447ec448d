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
  logic [1:0]       btb_probe_open;
  logic [1:0]       btb_probe_read;
  logic [1:0]       btb_drain_ready;
  logic [1:0]       btb_grant_probe;
  logic [1:0]       btb_grant_drain;
  logic [1:0]       btb_grant_lookup;

  logic [1:0]       ota_lookup_here;
  logic [1:0]       ota_shared;
  logic [1:0]       ota_probe_open;
  logic [1:0]       ota_probe_read;
  logic [1:0]       ota_drain_ready;
  logic [1:0]       ota_grant_probe;
  logic [1:0]       ota_grant_shared;
  logic [1:0]       ota_grant_drain;
  logic [1:0]       ota_grant_lookup;

  logic [TARGETS-1:0]      grant_probe;
  logic [TARGETS-1:0]      drain_ready;
  logic [TARGETS-1:0]      lookup_here;
  logic [TARGETS-1:0]      enable_early;
  logic [TARGETS-1:0][7:0] set_early;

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

  // BTB bank: flush or BIST, aged probe, aged drain, lookup 0, probe, drain, lookup 1. The terms that
  // come from registers are settled first, so that the trainer's late request meets one gate.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      first_here[b] = l1_valid & (l1_bank0 == b[0]);
      btb_probe_open[b] = ~first_here[b] & ~(drain_request[b] & btb_drain_aged[b]);
      btb_drain_ready[b] = ~blank & drain_request[b] & (btb_drain_aged[b] | ~first_here[b]);
      btb_probe_read[b] = btb_probe_request & (btb_probe_bank == b[0]) & (btb_probe_aged | btb_probe_open[b]);
      btb_grant_probe[b] = ~blank & btb_probe_read[b];
      btb_grant_drain[b] = btb_drain_ready[b] & ~btb_grant_probe[b];
      btb_grant_lookup[b] = ~blank & l1_valid & ~btb_grant_probe[b] & ~btb_drain_ready[b];
    end
  end

  // OTA bank: the lookup keeps its bank unless a probe or drain has waited 32 cycles
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ota_lookup_here[b] = l1_valid & (l1_ota_bank == b[0]);
      ota_shared[b] = ota_lookup_here[b] & ota_probe_same_set;
      ota_probe_open[b] = ~ota_lookup_here[b] & ~(drain_request[2 + b] & ota_drain_aged[b]);
      ota_drain_ready[b] = ~blank & drain_request[2 + b] & (ota_drain_aged[b] | ~ota_lookup_here[b]);
      ota_probe_read[b] = ota_probe_request & (ota_probe_bank == b[0]) & (ota_probe_aged | ota_probe_open[b]);
      ota_grant_probe[b] = ~blank & ota_probe_read[b] & ~ota_shared[b];
      ota_grant_drain[b] = ota_drain_ready[b] & ~ota_grant_probe[b];
      ota_grant_lookup[b] = ~blank & ota_lookup_here[b] & ~ota_grant_probe[b] & ~ota_drain_ready[b];
      ota_grant_shared[b] = ~blank & ota_probe_request & (ota_probe_bank == b[0]) & ota_shared[b]
                          & ota_grant_lookup[b];
    end
  end

  assign btb_probe_grant = |btb_grant_probe;
  assign ota_probe_grant = |(ota_grant_probe | ota_grant_shared);
  assign drain_grant = {ota_grant_drain, btb_grant_drain};

  // macro address and controls
  assign grant_probe = {ota_grant_probe, btb_grant_probe};
  assign drain_ready = {ota_drain_ready, btb_drain_ready};
  assign lookup_here = {ota_lookup_here, l1_valid, l1_valid};
  assign lookup_set[0] = l1_even_set;
  assign lookup_set[1] = l1_odd_set;
  assign lookup_set[2] = l1_ota_set;
  assign lookup_set[3] = l1_ota_set;
  assign probe_set[0] = btb_probe_set;
  assign probe_set[1] = btb_probe_set;
  assign probe_set[2] = ota_probe_set;
  assign probe_set[3] = ota_probe_set;

  // everything but the probe grant is chosen ahead, so the grant drives only the last mux and the
  // enables. The flush set, write and zero data come straight from the walker's registers.
  always_comb begin
    for (int k = 0; k < TARGETS; k++) begin
      if (flush_write) begin
        set_early[k] = flush_set;
      end else if (drain_ready[k]) begin
        set_early[k] = drain_set[k];
      end else begin
        set_early[k] = lookup_set[k];
      end
      enable_early[k] = flush_write | drain_ready[k] | (~blank & lookup_here[k]);
      bank_set[k] = grant_probe[k] ? probe_set[k] : set_early[k];
      bank_wdata[k] = drain_data[k] & {64{~flush_write}};
      for (int w = 0; w < 4; w++) begin
        macro_we[4 * k + w] = flush_write | (drain_ready[k] & ~grant_probe[k] & (drain_way[k] == w[1:0]));
        macro_ce[4 * k + w] = enable_early[k] | grant_probe[k];
      end
    end
  end

  // the forward's read select leaves out blank, since nothing reads the forward during a flush or
  // BIST. It also leaves out the shared OTA read, in which the probe's set is the lookup's, and a
  // bank that drains forwards nothing that is used.
  assign probe_read = {ota_probe_read, btb_probe_read};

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
