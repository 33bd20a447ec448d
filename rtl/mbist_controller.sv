module mbist_controller (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_command,
  input  logic        start_pin,
  input  logic        inject_enable,
  input  logic [3:0]  inject_macro,
  input  logic        core_busy,
  input  logic        command_pending,
  output logic        pin_start,
  output logic        bist_select,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_invert,
  output logic        bist_checkerboard,
  output logic        bist_check,
  output logic        bist_clear,
  output logic [15:0] bist_inject,
  input  logic [15:0] collar_fail,
  output logic        busy,
  output logic        done,
  output logic        fail_any,
  output logic [15:0] fail,
  output logic        run_end
);

  // march elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // the sticky bits are final four cycles into the drain, after the collar input register, the read
  // and two compare stages. They are captured then, and done follows four cycles later, so that the
  // synchronized fail bits settle ahead of done on the AHB side.
  localparam logic [3:0] CAPTURE_CYCLE = 4'd4;
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  state_t      state_q;
  logic        start_pin_sync;
  logic        start_pin_last_q;
  logic        start;

  logic        background_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        second_q;
  logic [3:0]  drain_q;

  logic        descending;
  logic        paired;
  logic        op_write;
  logic        op_value;
  logic        last_address;
  logic        last_op;

  logic        bist_select_q;
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic        invert_q;
  logic        checkerboard_q;
  logic        check_q;
  logic        clear_q;
  logic [15:0] inject_q;
  logic        done_q;
  logic        fail_any_q;
  logic [15:0] fail_q;
  logic        run_end_q;

  // pin start
  sync_2ff #(.WIDTH(1)) u_start_sync (
    .clk(clk),
    .rst(rst),
    .d  (start_pin),
    .q  (start_pin_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pin_last_q <= 1'b0;
    end else begin
      start_pin_last_q <= start_pin_sync;
    end
  end

  // a rise is taken only when no start is under way: not while the core is busy, and not in the
  // cycle after a command's acceptance, before the command has acted (command_pending). A command
  // is refused in the cycle that takes a rise (btb_ahb_slave), so exactly one of the two starts.
  assign pin_start = start_pin_sync & ~start_pin_last_q & ~core_busy & ~command_pending;
  assign start     = (state_q == STATE_IDLE) & (start_command | pin_start);

  // current operation
  assign descending   = (element_q == 3'd3) | (element_q == 3'd4);
  assign paired       = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign op_write     = (element_q == 3'd0) | second_q;
  assign op_value     = second_q ? element_q[0] : (element_q == 3'd2) | (element_q == 3'd4);
  assign last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  assign last_op      = background_q & (element_q == LAST_ELEMENT) & last_address;

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q      <= STATE_IDLE;
      background_q <= 1'b0;
      element_q    <= 3'd0;
      address_q    <= 8'd0;
      second_q     <= 1'b0;
      drain_q      <= 4'd0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          background_q <= 1'b0;
          element_q    <= 3'd0;
          address_q    <= 8'd0;
          second_q     <= 1'b0;
          drain_q      <= 4'd0;
          if (start) begin
            state_q <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (paired & ~second_q) begin
            second_q <= 1'b1;
          end else if (last_op) begin
            second_q <= 1'b0;
            state_q  <= STATE_DRAIN;
          end else if (last_address) begin
            second_q <= 1'b0;
            if (element_q == LAST_ELEMENT) begin
              background_q <= 1'b1;
              element_q    <= 3'd0;
              address_q    <= 8'd0;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
            end
          end else begin
            second_q  <= 1'b0;
            address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
          end
        end

        STATE_DRAIN: begin
          drain_q <= drain_q + 4'd1;
          if (drain_q == DRAIN_CYCLES) begin
            state_q <= STATE_IDLE;
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // collar broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q    <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      ce_q    <= state_q == STATE_RUN;
      check_q <= (state_q == STATE_RUN) & ~op_write;
      clear_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    we_q           <= op_write;
    addr_q         <= address_q;
    invert_q       <= op_value;
    checkerboard_q <= background_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_select_q <= 1'b0;
    end else if (start) begin
      bist_select_q <= 1'b1;
    end else if (state_q == STATE_DRAIN && drain_q == DRAIN_CYCLES) begin
      bist_select_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_q <= '0;
    end else if (start) begin
      inject_q <= (start_command & inject_enable) ? 16'd1 << inject_macro : 16'd0;
    end else if (state_q == STATE_IDLE) begin
      inject_q <= '0;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q     <= 1'b0;
      fail_any_q <= 1'b0;
      fail_q     <= '0;
      run_end_q  <= 1'b0;
    end else begin
      run_end_q <= 1'b0;
      if (start) begin
        done_q <= 1'b0;
      end else if (state_q == STATE_DRAIN && drain_q == DRAIN_CYCLES) begin
        done_q    <= 1'b1;
        run_end_q <= 1'b1;
      end
      if (state_q == STATE_RUN && clear_q) begin
        fail_any_q <= 1'b0;
        fail_q     <= '0;
      end else if (state_q == STATE_DRAIN && drain_q == CAPTURE_CYCLE) begin
        fail_any_q <= |collar_fail;
        fail_q     <= collar_fail;
      end
    end
  end

  assign bist_select       = bist_select_q;
  assign bist_ce           = ce_q;
  assign bist_we           = we_q;
  assign bist_addr         = addr_q;
  assign bist_invert       = invert_q;
  assign bist_checkerboard = checkerboard_q;
  assign bist_check        = check_q;
  assign bist_clear        = clear_q;
  assign bist_inject       = inject_q;
  assign busy              = bist_select_q;
  assign done              = done_q;
  assign fail_any          = fail_any_q;
  assign fail              = fail_q;
  assign run_end           = run_end_q;

endmodule
