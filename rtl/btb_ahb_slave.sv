module btb_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // sequential and non-sequential transfers are alike, and unmapped data bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        clk,
  input  logic        core_reset,
  output logic        core_btb_enable,
  output logic        core_ota_enable,
  output logic        core_flush_start,
  output logic        core_bist_start,
  output logic        core_inject_enable,
  output logic [3:0]  core_inject_macro,
  input  logic        core_busy,
  input  logic        core_pin_start,
  input  logic        core_init_busy,
  input  logic        core_flush_busy,
  input  logic        core_bist_busy,
  input  logic        core_bist_done,
  input  logic        core_bist_fail_any,
  input  logic [15:0] core_bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4254_4231;

  localparam logic [2:0] INDEX_ID        = 3'd0;
  localparam logic [2:0] INDEX_CTRL      = 3'd1;
  localparam logic [2:0] INDEX_FLUSH     = 3'd2;
  localparam logic [2:0] INDEX_BIST      = 3'd3;
  localparam logic [2:0] INDEX_BIST_FAIL = 3'd4;
  localparam logic [2:0] INDEX_STATUS    = 3'd5;

  typedef enum logic [1:0] {
    STATE_READY,
    STATE_ERROR,
    STATE_COMMAND_DATA,
    STATE_COMMAND_WAIT
  } state_t;

  logic        hreset_q;
  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        write_ctrl_q;
  logic        read_q;
  logic [2:0]  read_index_q;
  logic        command_bist_q;
  logic [1:0]  ctrl_q;
  logic        inject_enable_q;
  logic [3:0]  inject_macro_q;

  logic        transfer;
  logic        legal;
  logic [2:0]  index;

  logic        core_reset_flag;
  logic        hreset_flag;
  logic [20:0] status_sync;
  logic        init_busy_sync;
  logic        flush_busy_sync;
  logic        bist_busy_sync;
  logic        bist_done_sync;
  logic        bist_fail_any_sync;
  logic [15:0] bist_fail_sync;
  logic [1:0]  enable_sync;

  logic        command_valid;
  logic        command_fields;
  logic [5:0]  command_data;
  logic        command_done;
  logic        command_accepted;
  logic        core_command_valid;
  logic [5:0]  core_command_data;
  logic        core_accept;

  logic        flush_start_q;
  logic        bist_start_q;
  logic        core_inject_enable_q;
  logic [3:0]  core_inject_macro_q;

  always_ff @(posedge hclk) begin
    hreset_q <= ~hresetn;
  end

  // reset flags of each domain, seen by the other
  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk(hclk),
    .rst(hreset_q),
    .d  (core_reset),
    .q  (core_reset_flag)
  );

  sync_2ff #(.WIDTH(1)) u_hreset_sync (
    .clk(clk),
    .rst(core_reset),
    .d  (hreset_q),
    .q  (hreset_flag)
  );

  // live core status; not reset, so that a read in the first cycles after an AHB reset
  // already shows the core as it is
  sync_2ff #(.WIDTH(21)) u_status_sync (
    .clk(hclk),
    .rst(1'b0),
    .d  ({core_init_busy, core_flush_busy, core_bist_busy, core_bist_done, core_bist_fail_any, core_bist_fail}),
    .q  (status_sync)
  );

  assign init_busy_sync     = status_sync[20];
  assign flush_busy_sync    = status_sync[19];
  assign bist_busy_sync     = status_sync[18];
  assign bist_done_sync     = status_sync[17];
  assign bist_fail_any_sync = status_sync[16];
  assign bist_fail_sync     = status_sync[15:0];

  // address phase decode
  assign transfer = hsel & htrans[1] & hready;
  assign index    = haddr[4:2];
  assign legal    = (hsize == 3'b010) & (haddr[11:5] == 7'd0) & (haddr[1:0] == 2'b00) & (index <= INDEX_STATUS);

  // transfer state, reset by the port itself so that a transfer in the first cycle with
  // hresetn high is taken and one in the first cycle with it low is not
  always_ff @(posedge hclk) begin
    if (~hresetn) begin
      state_q         <= STATE_READY;
      hreadyout_q     <= 1'b1;
      hresp_q         <= 1'b0;
      write_ctrl_q    <= 1'b0;
      read_q          <= 1'b0;
      ctrl_q          <= 2'b11;
      inject_enable_q <= 1'b0;
      inject_macro_q  <= 4'd0;
    end else begin
      case (state_q)
        STATE_READY: begin
          hreadyout_q  <= 1'b1;
          hresp_q      <= 1'b0;
          write_ctrl_q <= 1'b0;
          read_q       <= 1'b0;
          if (write_ctrl_q) begin
            ctrl_q <= hwdata[1:0];
          end
          if (transfer) begin
            if (~legal) begin
              state_q     <= STATE_ERROR;
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
            end else if (hwrite & (index == INDEX_FLUSH || index == INDEX_BIST)) begin
              state_q     <= STATE_COMMAND_DATA;
              hreadyout_q <= 1'b0;
            end else if (hwrite) begin
              write_ctrl_q <= index == INDEX_CTRL;
            end else begin
              read_q <= 1'b1;
            end
          end
        end

        STATE_ERROR: begin
          state_q     <= STATE_READY;
          hreadyout_q <= 1'b1;
        end

        // the data is known only now, so a command write always takes this wait state
        STATE_COMMAND_DATA: begin
          if (command_bist_q) begin
            inject_enable_q <= hwdata[8];
            inject_macro_q  <= hwdata[7:4];
          end
          if (~hwdata[0]) begin
            state_q     <= STATE_READY;
            hreadyout_q <= 1'b1;
          end else if (command_done) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else begin
            state_q <= STATE_COMMAND_WAIT;
          end
        end

        STATE_COMMAND_WAIT: begin
          if (command_done) begin
            if (command_accepted) begin
              state_q     <= STATE_READY;
              hreadyout_q <= 1'b1;
            end else begin
              state_q <= STATE_ERROR;
              hresp_q <= 1'b1;
            end
          end
        end

        default: begin
          state_q     <= STATE_READY;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (state_q == STATE_READY && transfer) begin
      read_index_q   <= index;
      command_bist_q <= index == INDEX_BIST;
    end
  end

  // read data
  always_comb begin
    hrdata = 32'd0;
    if (read_q) begin
      case (read_index_q)
        INDEX_ID:        hrdata = ID_VALUE;
        INDEX_CTRL:      hrdata[1:0] = ctrl_q;
        INDEX_FLUSH:     hrdata[1:0] = {init_busy_sync, flush_busy_sync};
        INDEX_BIST:      hrdata[8:0] = {inject_enable_q, inject_macro_q, 1'b0, bist_fail_any_sync, bist_done_sync, bist_busy_sync};
        INDEX_BIST_FAIL: hrdata[15:0] = bist_fail_sync;
        INDEX_STATUS:    hrdata[3:0] = {bist_busy_sync, flush_busy_sync, init_busy_sync, core_reset_flag};
        default:         hrdata = 32'd0;
      endcase
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;

  // command handshake, payload {bist, inject enable, inject macro}
  assign command_valid = ((state_q == STATE_COMMAND_DATA) & hwdata[0]) | (state_q == STATE_COMMAND_WAIT);

  assign command_fields = (state_q == STATE_COMMAND_DATA) & command_bist_q;
  assign command_data   = command_fields ? {1'b1, hwdata[8:4]} : {command_bist_q, inject_enable_q, inject_macro_q};

  cdc_handshake #(.WIDTH(6)) u_handshake (
    .src_clk       (hclk),
    .src_rst       (hreset_q),
    .src_peer_reset(core_reset_flag),
    .src_valid     (command_valid),
    .src_data      (command_data),
    .src_done      (command_done),
    .src_accepted  (command_accepted),
    .dst_clk       (clk),
    .dst_rst       (core_reset),
    .dst_peer_reset(hreset_flag),
    .dst_valid     (core_command_valid),
    .dst_data      (core_command_data),
    .dst_accept    (core_accept)
  );

  // core side of the command: refused while the core is busy and in the cycle that takes a
  // bist_start rise, so that a command and a rise are never both started
  assign core_accept = ~core_busy & ~core_pin_start;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush_start_q        <= 1'b0;
      bist_start_q         <= 1'b0;
      core_inject_enable_q <= 1'b0;
    end else begin
      flush_start_q <= core_command_valid & core_accept & ~core_command_data[5];
      bist_start_q  <= core_command_valid & core_accept & core_command_data[5];
      if (core_command_valid & core_accept & core_command_data[5]) begin
        core_inject_enable_q <= core_command_data[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_command_valid & core_accept & core_command_data[5]) begin
      core_inject_macro_q <= core_command_data[3:0];
    end
  end

  assign core_flush_start   = flush_start_q;
  assign core_bist_start    = bist_start_q;
  assign core_inject_enable = core_inject_enable_q;
  assign core_inject_macro  = core_inject_macro_q;

  // enables, quasi-static
  sync_2ff #(.WIDTH(2)) u_enable_sync (
    .clk(clk),
    .rst(core_reset),
    .d  (ctrl_q),
    .q  (enable_sync)
  );

  assign core_btb_enable = enable_sync[0];
  assign core_ota_enable = enable_sync[1];

endmodule
