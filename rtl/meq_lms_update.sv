// LMS tap updates from the error that the top returns for each slot.
module meq_lms_update #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] regressor_i [TAPS],
  input  logic signed [11:0] regressor_q [TAPS],
  input  logic               regressor_valid,
  input  logic [95:0]        error_data,
  input  logic               error_valid,
  input  logic [3:0]         step_shift,
  output logic signed [24:0] update_i [4][TAPS],
  output logic signed [24:0] update_q [4][TAPS],
  output logic               update_valid
);

  // The error of a slot comes back 7 cycles after the slot left the regressor register, and its
  // update is in the tap register 11 cycles after.
  localparam int REGRESSOR_DELAY = 7;
  localparam int UPDATE_DELAY = 11;

  // REGRESSOR DELAY
  logic signed [11:0] delayed_i [REGRESSOR_DELAY][TAPS];
  logic signed [11:0] delayed_q [REGRESSOR_DELAY][TAPS];

  always_ff @(posedge clk) begin
    delayed_i[0] <= regressor_i;
    delayed_q[0] <= regressor_q;
    for (int d = 1; d < REGRESSOR_DELAY; d++) begin
      delayed_i[d] <= delayed_i[d-1];
      delayed_q[d] <= delayed_q[d-1];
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

  // ERROR TIMES CONJUGATE REGRESSOR
  logic signed [11:0] aligned_i [TAPS];
  logic signed [11:0] aligned_q [TAPS];
  logic signed [23:0] product_ii [4][TAPS];
  logic signed [23:0] product_qq [4][TAPS];
  logic signed [23:0] product_qi [4][TAPS];
  logic signed [23:0] product_iq [4][TAPS];

  assign aligned_i = delayed_i[REGRESSOR_DELAY-1];
  assign aligned_q = delayed_q[REGRESSOR_DELAY-1];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < TAPS; t++) begin
        product_ii[s][t] <= error_i[s] * aligned_i[t];
        product_qq[s][t] <= error_q[s] * aligned_q[t];
        product_qi[s][t] <= error_q[s] * aligned_i[t];
        product_iq[s][t] <= error_i[s] * aligned_q[t];
      end
    end
  end

  logic signed [24:0] gradient_i [4][TAPS];
  logic signed [24:0] gradient_q [4][TAPS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < TAPS; t++) begin
        gradient_i[s][t] <= product_ii[s][t] + product_qq[s][t];
        gradient_q[s][t] <= product_qi[s][t] - product_iq[s][t];
      end
    end
  end

  // STEP SIZE AND ROUNDING
  logic signed [25:0] rounding;
  logic signed [25:0] rounded_i [4][TAPS];
  logic signed [25:0] rounded_q [4][TAPS];

  assign rounding = (step_shift == 4'd0) ? 26'sd0 : 26'sd1 <<< (step_shift - 4'd1);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < TAPS; t++) begin
        rounded_i[s][t] = (gradient_i[s][t] + rounding) >>> step_shift;
        rounded_q[s][t] = (gradient_q[s][t] + rounding) >>> step_shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < TAPS; t++) begin
        update_i[s][t] <= rounded_i[s][t][24:0];
        update_q[s][t] <= rounded_q[s][t][24:0];
      end
    end
  end

  // UPDATE VALID
  logic product_valid;
  logic gradient_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_taken <= 1'b0;
      product_valid <= 1'b0;
      gradient_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      error_taken <= error_valid;
      product_valid <= error_taken;
      gradient_valid <= product_valid;
      update_valid <= gradient_valid;
    end
  end

  // ASSERTIONS
  // The check looks back from the update, because not every simulator takes a delay after an
  // implication. The tap register takes the update one cycle after it is presented.
  assert property (@(posedge clk) disable iff (!rst_n)
    update_valid |-> $past(regressor_valid, UPDATE_DELAY - 1));

endmodule
