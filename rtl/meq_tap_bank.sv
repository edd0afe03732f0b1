// Tap registers of the equalizer column with their saturating accumulate.
module meq_tap_bank #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         antenna_index,
  input  logic signed [15:0] update_i [4][TAPS],
  input  logic signed [15:0] update_q [4][TAPS],
  input  logic [TAPS-1:0]    update_pilot,  // bit t: x(m - t) of the update's slot m is a pilot
  input  logic               update_valid,
  input  logic               freeze,
  output logic signed [17:0] tap_i [4][TAPS],
  output logic signed [17:0] tap_q [4][TAPS]
);

  localparam logic signed [17:0] UNITY = 18'sd16384;

  function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd131071) begin
      return 18'sd131071;
    end else if (value < -19'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // TAP LOADS
  // A pilot slot trains a delayed tap only through a data regressor.
  logic [TAPS-1:0] tap_load;
  logic [TAPS-1:0] pilot_hold;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      pilot_hold[t] = t > 0 && update_pilot[0] && update_pilot[t];
      tap_load[t] = update_valid && !freeze && !pilot_hold[t];
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic               tap_clock;
    logic signed [17:0] weight_i [4];
    logic signed [17:0] weight_q [4];

    // CLOCK GATE
    // The reset is ORed into the enable so that the taps are clocked through a core reset.
    meq_clock_gate u_tap_clock_gate (
      .clk        (clk),
      .enable     (tap_load[t] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (tap_clock)
    );

    // ACCUMULATE
    always_ff @(posedge tap_clock) begin
      for (int s = 0; s < 4; s++) begin
        if (!rst_n) begin
          weight_i[s] <= (t == 0 && antenna_index == 2'(s)) ? UNITY : 18'sd0;
          weight_q[s] <= 18'sd0;
        end else begin
          weight_i[s] <= saturate(19'(weight_i[s]) + 19'(update_i[s][t]));
          weight_q[s] <= saturate(19'(weight_q[s]) + 19'(update_q[s][t]));
        end
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_stream
      assign tap_i[s][t] = weight_i[s];
      assign tap_q[s][t] = weight_q[s];
    end
  end

  // ASSERTIONS
  // The assertions start once a reset has been seen, so that a random start state fires
  // none of them. Only the assertions read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_check_stream
    for (genvar t = 0; t < TAPS; t++) begin : g_check_tap
      assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        $past(rst_n) && !$past(tap_load[t]) |-> $stable(tap_i[s][t]) && $stable(tap_q[s][t]));
      assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        $past(rst_n) && $past(tap_load[t]) |->
          tap_i[s][t] == saturate(19'($past(tap_i[s][t])) + 19'($past(update_i[s][t]))) &&
          tap_q[s][t] == saturate(19'($past(tap_q[s][t])) + 19'($past(update_q[s][t]))));
      assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        $past(rst_n) && $past(pilot_hold[t]) |-> $stable(tap_i[s][t]) && $stable(tap_q[s][t]));
    end
  end

endmodule
