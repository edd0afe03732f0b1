// Tap registers of the equalizer column with their saturating accumulate.
module meq_tap_bank #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         antenna_index,
  input  logic signed [24:0] update_i [4][TAPS],
  input  logic signed [24:0] update_q [4][TAPS],
  input  logic               update_valid,
  input  logic               freeze,
  output logic signed [17:0] tap_i [4][TAPS],
  output logic signed [17:0] tap_q [4][TAPS]
);

  localparam logic signed [17:0] UNITY = 18'sd16384;

  function automatic logic signed [17:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd131071) begin
      return 18'sd131071;
    end else if (value < -26'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // CLOCK GATE
  // The reset is ORed into the enable so that the taps are clocked through a core reset.
  logic tap_load;
  logic tap_clock;

  assign tap_load = update_valid && !freeze;

  meq_clock_gate u_tap_clock_gate (
    .clk        (clk),
    .enable     (tap_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (tap_clock)
  );

  // ACCUMULATE
  always_ff @(posedge tap_clock) begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < TAPS; t++) begin
        if (!rst_n) begin
          tap_i[s][t] <= (t == 0 && antenna_index == 2'(s)) ? UNITY : 18'sd0;
          tap_q[s][t] <= 18'sd0;
        end else begin
          tap_i[s][t] <= saturate(26'(tap_i[s][t]) + 26'(update_i[s][t]));
          tap_q[s][t] <= saturate(26'(tap_q[s][t]) + 26'(update_q[s][t]));
        end
      end
    end
  end

  // ASSERTIONS
  for (genvar s = 0; s < 4; s++) begin : g_check_stream
    for (genvar t = 0; t < TAPS; t++) begin : g_check_tap
      assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n) && !$past(tap_load) |-> $stable(tap_i[s][t]) && $stable(tap_q[s][t]));
      assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n) && $past(tap_load) |->
          tap_i[s][t] == saturate(26'($past(tap_i[s][t])) + 26'($past(update_i[s][t]))) &&
          tap_q[s][t] == saturate(26'($past(tap_q[s][t])) + 26'($past(update_q[s][t]))));
    end
  end

endmodule
