// LMS tap updates from the error that the top returns for each slot.
module meq_lms_update #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] regressor_i [TAPS],
  input  logic signed [11:0] regressor_q [TAPS],
  input  logic [TAPS-1:0]    regressor_pilot,
  input  logic               regressor_valid,
  input  logic [95:0]        error_data,
  input  logic               error_valid,
  input  logic [3:0]         step_shift,
  output logic signed [15:0] update_i [4][TAPS],
  output logic signed [15:0] update_q [4][TAPS],
  output logic [TAPS-1:0]    update_pilot,
  output logic               update_valid
);

  // The error of a slot comes back 7 cycles after the slot left the regressor register, and its
  // update is in the tap register 11 cycles after.
  localparam int REGRESSOR_DELAY = 7;
  localparam int UPDATE_DELAY = 11;

  // REGRESSOR DELAY
  // The gradient uses only the top 8 bits of each regressor, so only those are delayed.
  logic signed [7:0] delayed_i [REGRESSOR_DELAY][TAPS];
  logic signed [7:0] delayed_q [REGRESSOR_DELAY][TAPS];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      delayed_i[0][t] <= 8'(regressor_i[t] >>> 4);
      delayed_q[0][t] <= 8'(regressor_q[t] >>> 4);
    end
    for (int d = 1; d < REGRESSOR_DELAY; d++) begin
      delayed_i[d] <= delayed_i[d-1];
      delayed_q[d] <= delayed_q[d-1];
    end
  end

  // PILOT FLAG DELAY
  logic [TAPS-1:0] delayed_pilot [REGRESSOR_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < REGRESSOR_DELAY; d++) begin
        delayed_pilot[d] <= '0;
      end
    end else begin
      delayed_pilot[0] <= regressor_pilot;
      for (int d = 1; d < REGRESSOR_DELAY; d++) begin
        delayed_pilot[d] <= delayed_pilot[d-1];
      end
    end
  end

  // ERROR INPUT REGISTER
  logic signed [11:0] error_i [4];
  logic signed [11:0] error_q [4];
  logic               error_taken;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      error_i[s] <= error_data[24*s+12 +: 12];
      error_q[s] <= error_data[24*s +: 12];
    end
  end

  // ERROR CLAMP
  function automatic logic signed [7:0] clamp(input logic signed [11:0] value);
    if (value > 12'sd127) begin
      return 8'sd127;
    end else if (value < -12'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  logic signed [7:0] clamped_i [4];
  logic signed [7:0] clamped_q [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      clamped_i[s] = clamp(error_i[s]);
      clamped_q[s] = clamp(error_q[s]);
    end
  end

  // ERROR TIMES CONJUGATE REGRESSOR, GRADIENT AND UPDATE
  // The clamp keeps every product within 127 * 128, so 15 bits hold it. Each stage of a
  // stream is clocked only in the cycle after its input stage took a slot, and through a
  // core reset, so the update holds between slots. The taps read it only with update_valid.
  logic signed [7:0]  aligned_i [TAPS];
  logic signed [7:0]  aligned_q [TAPS];
  logic signed [16:0] rounding;
  logic               product_valid;
  logic               gradient_valid;

  assign aligned_i = delayed_i[REGRESSOR_DELAY-1];
  assign aligned_q = delayed_q[REGRESSOR_DELAY-1];
  assign rounding = (step_shift == 4'd0) ? 17'sd0 : 17'sd1 <<< (step_shift - 4'd1);

  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic               product_clock;
    logic               gradient_clock;
    logic               update_clock;
    logic signed [14:0] product_ii [TAPS];
    logic signed [14:0] product_qq [TAPS];
    logic signed [14:0] product_qi [TAPS];
    logic signed [14:0] product_iq [TAPS];
    logic signed [15:0] gradient_i [TAPS];
    logic signed [15:0] gradient_q [TAPS];
    logic signed [16:0] rounded_i [TAPS];
    logic signed [16:0] rounded_q [TAPS];
    logic signed [15:0] stream_update_i [TAPS];
    logic signed [15:0] stream_update_q [TAPS];

    meq_clock_gate u_product_gate (
      .clk        (clk),
      .enable     (error_taken || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (product_clock)
    );

    always_ff @(posedge product_clock) begin
      for (int t = 0; t < TAPS; t++) begin
        product_ii[t] <= 15'(clamped_i[s] * aligned_i[t]);
        product_qq[t] <= 15'(clamped_q[s] * aligned_q[t]);
        product_qi[t] <= 15'(clamped_q[s] * aligned_i[t]);
        product_iq[t] <= 15'(clamped_i[s] * aligned_q[t]);
      end
    end

    meq_clock_gate u_gradient_gate (
      .clk        (clk),
      .enable     (product_valid || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gradient_clock)
    );

    always_ff @(posedge gradient_clock) begin
      for (int t = 0; t < TAPS; t++) begin
        gradient_i[t] <= 16'(product_ii[t]) + 16'(product_qq[t]);
        gradient_q[t] <= 16'(product_qi[t]) - 16'(product_iq[t]);
      end
    end

    // STEP SIZE AND ROUNDING
    always_comb begin
      for (int t = 0; t < TAPS; t++) begin
        rounded_i[t] = (17'(gradient_i[t]) + rounding) >>> step_shift;
        rounded_q[t] = (17'(gradient_q[t]) + rounding) >>> step_shift;
      end
    end

    meq_clock_gate u_update_gate (
      .clk        (clk),
      .enable     (gradient_valid || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (update_clock)
    );

    always_ff @(posedge update_clock) begin
      for (int t = 0; t < TAPS; t++) begin
        stream_update_i[t] <= rounded_i[t][15:0];
        stream_update_q[t] <= rounded_q[t][15:0];
      end
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign update_i[s][t] = stream_update_i[t];
      assign update_q[s][t] = stream_update_q[t];
    end
  end

  // UPDATE VALID AND PILOT FLAG
  logic [TAPS-1:0] product_pilot;
  logic [TAPS-1:0] gradient_pilot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_taken <= 1'b0;
      product_valid <= 1'b0;
      product_pilot <= '0;
      gradient_valid <= 1'b0;
      gradient_pilot <= '0;
      update_valid <= 1'b0;
      update_pilot <= '0;
    end else begin
      error_taken <= error_valid;
      product_valid <= error_taken;
      product_pilot <= delayed_pilot[REGRESSOR_DELAY-1];
      gradient_valid <= product_valid;
      gradient_pilot <= product_pilot;
      update_valid <= gradient_valid;
      update_pilot <= gradient_pilot;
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

  // The checks look back from the update, because not every simulator takes a delay after an
  // implication. The tap register takes the update one cycle after it is presented.
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    update_valid |-> $past(regressor_valid, UPDATE_DELAY - 1));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    update_valid |-> update_pilot == $past(regressor_pilot, UPDATE_DELAY - 1));

endmodule
