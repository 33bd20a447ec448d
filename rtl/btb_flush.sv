module btb_flush (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst,
  input  logic       flush_start,
  input  logic       bist_busy,
  input  logic       bist_run_end,
  output logic       flush_write,
  output logic [7:0] flush_set,
  output logic       blank,
  output logic       idle,
  output logic       init_busy,
  output logic       flush_busy
);

  // init_busy and flush_busy are read through a synchronizer in the fabric clock's domain, so
  // each is a register of its own; a gate joining two registers there could glitch
  logic       init_busy_q;
  logic       flush_busy_q;
  logic       busy;
  logic       idle_q;
  logic [7:0] set_q;

  assign busy = init_busy_q | flush_busy_q;

  // a core reset holds the walker at set 0, so the initialisation flush starts as reset ends
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy_q  <= 1'b1;
      flush_busy_q <= 1'b0;
      set_q        <= '0;
    end else if (busy) begin
      set_q <= set_q + 8'd1;
      if (set_q == 8'hff) begin
        init_busy_q  <= 1'b0;
        flush_busy_q <= 1'b0;
      end
    end else if (flush_start | bist_run_end) begin
      flush_busy_q <= 1'b1;
      set_q        <= '0;
    end
  end

  // idle for train_ready alone, which has little time after the clock. It is registered from the reset
  // port beside the core's reset register, so that train_ready waits for neither reset's nor blank's fanout.
  always_ff @(posedge clk) begin
    if (~rst_n | rst) begin
      idle_q <= 1'b0;
    end else if (busy) begin
      idle_q <= set_q == 8'hff;
    end else begin
      idle_q <= ~(flush_start | bist_run_end);
    end
  end

  assign flush_write = busy;
  assign flush_set   = set_q;
  assign init_busy   = init_busy_q;
  assign flush_busy  = flush_busy_q;

  // march results are still in the arrays in the cycle of run_end
  assign blank = busy | bist_busy | bist_run_end;
  assign idle  = idle_q & ~bist_busy & ~bist_run_end;

endmodule
