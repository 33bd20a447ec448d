module corner_arcs (a, b, y);
  input a;
  input b;
  output y;
  wire x;
  XOR2x1_ASAP7_75t_R u_xor (.A(a), .B(b), .Y(x));
  INVx1_ASAP7_75t_R u_inv (.A(x), .Y(y));
endmodule
