module btb_flush (
  input  logic       clk,
  input  logic       rst,
  input  logic       flush_start,
  input  logic       bist_busy,
  input  logic       bist_run_end,
  output logic       flush_write,
  output logic [7:0] flush_set,
  output logic       blank,
  output logic       init_busy,
  output logic       flush_busy
);

  logic       busy_q;
  logic       init_q;
  logic [7:0] set_q;

  // a core reset holds the walker at set 0, so the initialisation flush starts as reset ends
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b1;
      init_q <= 1'b1;
      set_q  <= '0;
    end else if (busy_q) begin
      set_q <= set_q + 8'd1;
      if (set_q == 8'hff) begin
        busy_q <= 1'b0;
        init_q <= 1'b0;
      end
    end else if (flush_start | bist_run_end) begin
      busy_q <= 1'b1;
      set_q  <= '0;
    end
  end

  assign flush_write = busy_q;
  assign flush_set   = set_q;
  assign init_busy   = busy_q & init_q;
  assign flush_busy  = busy_q & ~init_q;

  // march results are still in the arrays in the cycle of run_end
  assign blank = busy_q | bist_busy | bist_run_end;

endmodule
