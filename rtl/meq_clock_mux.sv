// Static clock select between two sources.
module meq_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  // select changes only while both clocks are stopped
  assign clk_out = select ? clk_b : clk_a;

endmodule
