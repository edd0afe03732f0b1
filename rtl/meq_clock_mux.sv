// Static clock select between two sources, built from kit cells.
module meq_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  // select changes only while both clocks are stopped. The mux is a NAND-NAND pair so that
  // a constant select leaves exactly one clock path for the timer, where a mux built by
  // synthesis carried a consensus term that kept both inputs live.
  logic select_n;
  logic pass_a_n;
  logic pass_b_n;

  INVx1_ASAP7_75t_R u_mux_select_n (
    .A(select),
    .Y(select_n)
  );

  NAND2x1_ASAP7_75t_R u_mux_pass_a (
    .A(clk_a),
    .B(select_n),
    .Y(pass_a_n)
  );

  NAND2x1_ASAP7_75t_R u_mux_pass_b (
    .A(clk_b),
    .B(select),
    .Y(pass_b_n)
  );

  NAND2x2_ASAP7_75t_R u_mux_join (
    .A(pass_a_n),
    .B(pass_b_n),
    .Y(clk_out)
  );

endmodule
