module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire m;
  part u_part_0 (.clk(clk), .d(d), .q(m));
  part u_part_1 (.clk(clk), .d(m), .q(q));
endmodule
