module cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_peer_reset,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_done,
  output logic             src_accepted,
  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             dst_peer_reset,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_accept
);

  logic             request_q;
  logic [WIDTH-1:0] request_data_q;
  logic             acknowledge_sync;
  logic             request_sync;
  logic             acknowledge_q;
  logic             accepted_q;

  // source side
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk(src_clk),
    .rst(src_rst),
    .d  (acknowledge_q),
    .q  (acknowledge_sync)
  );

  // a new request waits until the previous acknowledge has returned to zero
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request_q <= 1'b0;
    end else if (request_q) begin
      if (src_peer_reset | acknowledge_sync) begin
        request_q <= 1'b0;
      end
    end else if (src_valid & ~src_peer_reset & ~acknowledge_sync) begin
      request_q <= 1'b1;
    end
  end

  always_ff @(posedge src_clk) begin
    if (~request_q & src_valid & ~src_peer_reset & ~acknowledge_sync) begin
      request_data_q <= src_data;
    end
  end

  // the peer's reset flag abandons the request, which then reads as refused
  assign src_done     = src_valid & (src_peer_reset | (request_q & acknowledge_sync));
  assign src_accepted = ~src_peer_reset & accepted_q;

  // destination side
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk(dst_clk),
    .rst(dst_rst),
    .d  (request_q),
    .q  (request_sync)
  );

  assign dst_valid = ~acknowledge_q & request_sync & ~dst_peer_reset;
  assign dst_data  = request_data_q;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge_q <= 1'b0;
    end else if (dst_valid) begin
      acknowledge_q <= 1'b1;
    end else if (~request_sync | dst_peer_reset) begin
      acknowledge_q <= 1'b0;
    end
  end

  // held while the acknowledge is high, so it is not reset
  always_ff @(posedge dst_clk) begin
    if (dst_valid) begin
      accepted_q <= dst_accept;
    end
  end

endmodule
