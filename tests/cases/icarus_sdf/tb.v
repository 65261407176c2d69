`ifdef STRETCH
`timescale 10ps/1ps
`define UNIT_PS 10
`else
`timescale 1ps/1ps
`define UNIT_PS 1
`endif
module tb;
  reg a = 0;
  wire y;
  top_dut dut (.a(a), .y(y));
  realtime t0;
  initial begin
    $sdf_annotate("d.sdf", dut);
    #1000;
    a = 1;
    t0 = $realtime;
    @(y);
    $display("delay %0.1f ps", ($realtime - t0) * `UNIT_PS);
    $finish;
  end
endmodule
