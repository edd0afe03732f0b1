// Equalizer column of one antenna, TAPS complex taps into each of four output streams.
module meq_equalizer_column #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] rotated_i,
  input  logic signed [11:0] rotated_q,
  input  logic               rotated_pilot,
  input  logic               rotated_valid,
  input  logic signed [17:0] tap_i [4][TAPS],
  input  logic signed [17:0] tap_q [4][TAPS],
  output logic signed [11:0] regressor_i [TAPS],
  output logic signed [11:0] regressor_q [TAPS],
  output logic [TAPS-1:0]    regressor_pilot,  // bit t: x(m - t) is a pilot slot
  output logic               regressor_valid,
  output logic [127:0]       partial_data,
  output logic               partial_pilot,
  output logic               partial_valid
);

  // REGRESSOR LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        regressor_i[t] <= 12'sd0;
        regressor_q[t] <= 12'sd0;
        regressor_pilot[t] <= 1'b0;
      end
    end else if (rotated_valid) begin
      regressor_i[0] <= rotated_i;
      regressor_q[0] <= rotated_q;
      regressor_pilot[0] <= rotated_pilot;
      for (int t = 1; t < TAPS; t++) begin
        regressor_i[t] <= regressor_i[t-1];
        regressor_q[t] <= regressor_q[t-1];
        regressor_pilot[t] <= regressor_pilot[t-1];
      end
    end
  end

  // TAPS AT 12 BITS
  logic signed [11:0] weight_i [4][TAPS];
  logic signed [11:0] weight_q [4][TAPS];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < TAPS; t++) begin
        weight_i[s][t] = tap_i[s][t][17:6];
        weight_q[s][t] = tap_q[s][t][17:6];
      end
    end
  end

  // TAP PRODUCTS AND COMPLEX PRODUCTS
  // Each stage of a stream is clocked only in the cycle after its input stage took a slot,
  // so both hold their slot until the next one. The stages are also clocked through a core
  // reset, which flushes them with the cleared regressors.
  logic signed [24:0] term_i [4][TAPS];
  logic signed [24:0] term_q [4][TAPS];
  logic               product_valid;

  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic               product_clock;
    logic               term_clock;
    logic signed [23:0] product_ii [TAPS];
    logic signed [23:0] product_qq [TAPS];
    logic signed [23:0] product_iq [TAPS];
    logic signed [23:0] product_qi [TAPS];
    logic signed [24:0] stream_term_i [TAPS];
    logic signed [24:0] stream_term_q [TAPS];

    meq_clock_gate u_product_gate (
      .clk        (clk),
      .enable     (regressor_valid || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (product_clock)
    );

    always_ff @(posedge product_clock) begin
      for (int t = 0; t < TAPS; t++) begin
        product_ii[t] <= weight_i[s][t] * regressor_i[t];
        product_qq[t] <= weight_q[s][t] * regressor_q[t];
        product_iq[t] <= weight_i[s][t] * regressor_q[t];
        product_qi[t] <= weight_q[s][t] * regressor_i[t];
      end
    end

    meq_clock_gate u_term_gate (
      .clk        (clk),
      .enable     (product_valid || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (term_clock)
    );

    always_ff @(posedge term_clock) begin
      for (int t = 0; t < TAPS; t++) begin
        stream_term_i[t] <= product_ii[t] - product_qq[t];
        stream_term_q[t] <= product_iq[t] + product_qi[t];
      end
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign term_i[s][t] = stream_term_i[t];
      assign term_q[s][t] = stream_term_q[t];
    end
  end

  // BRANCH SUMS
  logic signed [26:0] branch_i [4];
  logic signed [26:0] branch_q [4];
  logic signed [18:0] scaled_i [4];
  logic signed [18:0] scaled_q [4];
  logic [15:0]        partial_i [4];
  logic [15:0]        partial_q [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      branch_i[s] = 27'sd128;
      branch_q[s] = 27'sd128;
      for (int t = 0; t < TAPS; t++) begin
        branch_i[s] = branch_i[s] + 27'(term_i[s][t]);
        branch_q[s] = branch_q[s] + 27'(term_q[s][t]);
      end
      scaled_i[s] = branch_i[s][26:8];
      scaled_q[s] = branch_q[s][26:8];
      if (scaled_i[s] > 19'sd32767) begin
        partial_i[s] = 16'h7fff;
      end else if (scaled_i[s] < -19'sd32768) begin
        partial_i[s] = 16'h8000;
      end else begin
        partial_i[s] = scaled_i[s][15:0];
      end
      if (scaled_q[s] > 19'sd32767) begin
        partial_q[s] = 16'h7fff;
      end else if (scaled_q[s] < -19'sd32768) begin
        partial_q[s] = 16'h8000;
      end else begin
        partial_q[s] = scaled_q[s][15:0];
      end
    end
  end

  // PARTIAL PORT REGISTER
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      partial_data[32*s+16 +: 16] <= partial_i[s];
      partial_data[32*s +: 16] <= partial_q[s];
    end
  end

  // SLOT VALID AND PILOT FLAG
  logic product_pilot;
  logic term_valid;
  logic term_pilot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regressor_valid <= 1'b0;
      product_valid <= 1'b0;
      product_pilot <= 1'b0;
      term_valid <= 1'b0;
      term_pilot <= 1'b0;
      partial_valid <= 1'b0;
      partial_pilot <= 1'b0;
    end else begin
      regressor_valid <= rotated_valid;
      product_valid <= regressor_valid;
      product_pilot <= regressor_valid && regressor_pilot[0];
      term_valid <= product_valid;
      term_pilot <= product_pilot;
      partial_valid <= term_valid;
      partial_pilot <= term_pilot;
    end
  end

endmodule
