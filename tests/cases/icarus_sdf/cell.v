`timescale 1ps/1ps
module BUFT (input A, output Y);
  buf (Y, A);
  specify
    (A => Y) = (0, 0);
  endspecify
endmodule
module top_dut (input a, output y);
  wire n;
  BUFT u1 (.A(a), .Y(n));
  BUFT u2 (.A(n), .Y(y));
endmodule
