// Derotator that turns each buffered symbol back by its slot's phase.
module meq_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        phase_data,
  input  logic signed [9:0]  symbol_i,
  input  logic signed [9:0]  symbol_q,
  input  logic               symbol_pilot,
  input  logic               symbol_valid,
  output logic signed [11:0] rotated_i,
  output logic signed [11:0] rotated_q,
  output logic               rotated_pilot,
  output logic               rotated_valid
);

  // PHASE REGISTER
  // The table resolves 1024 steps per turn, so the two lowest phase bits are not used.
  logic [11:2] phase;

  always_ff @(posedge clk) begin
    phase <= phase_data[11:2];
  end

  // TABLE LOOKUP
  logic [1:0] quadrant;
  logic [9:0] sine_direct;  // T[i]
  logic [9:0] sine_mirror;  // T[255 - i]

  assign quadrant = phase[11:10];

  meq_sine_table u_direct (
    .index(phase[9:2]),
    .value(sine_direct)
  );

  meq_sine_table u_mirror (
    .index(~phase[9:2]),
    .value(sine_mirror)
  );

  // Magnitudes are kept unsigned and the quadrant's signs are applied after the products.
  logic [9:0] sine_magnitude;
  logic [9:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  always_ff @(posedge clk) begin
    sine_magnitude <= quadrant[0] ? sine_mirror : sine_direct;
    cosine_magnitude <= quadrant[0] ? sine_direct : sine_mirror;
    sine_negative <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
  end

  // PRODUCTS
  logic signed [10:0] sine_factor;
  logic signed [10:0] cosine_factor;
  logic signed [18:0] product_i_cosine;  // |r| and T are at most 512
  logic signed [18:0] product_q_sine;
  logic signed [18:0] product_q_cosine;
  logic signed [18:0] product_i_sine;
  logic               cosine_subtract;
  logic               sine_subtract;

  assign sine_factor = {1'b0, sine_magnitude};
  assign cosine_factor = {1'b0, cosine_magnitude};

  always_ff @(posedge clk) begin
    product_i_cosine <= symbol_i * cosine_factor;
    product_q_sine <= symbol_q * sine_factor;
    product_q_cosine <= symbol_q * cosine_factor;
    product_i_sine <= symbol_i * sine_factor;
    cosine_subtract <= cosine_negative;
    sine_subtract <= sine_negative;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      rotated_pilot <= 1'b0;
    end else begin
      rotated_valid <= symbol_valid;
      rotated_pilot <= symbol_valid && symbol_pilot;
    end
  end

  // SUM, ROUNDING AND SATURATION
  logic signed [21:0] term_i_cosine;
  logic signed [21:0] term_q_sine;
  logic signed [21:0] term_q_cosine;
  logic signed [21:0] term_i_sine;
  logic signed [13:0] scaled_i;
  logic signed [13:0] scaled_q;

  assign term_i_cosine = cosine_subtract ? -22'(product_i_cosine) : 22'(product_i_cosine);
  assign term_q_sine = sine_subtract ? -22'(product_q_sine) : 22'(product_q_sine);
  assign term_q_cosine = cosine_subtract ? -22'(product_q_cosine) : 22'(product_q_cosine);
  assign term_i_sine = sine_subtract ? 22'(product_i_sine) : -22'(product_i_sine);
  assign scaled_i = 14'((term_i_cosine + term_q_sine + 22'sd128) >>> 8);
  assign scaled_q = 14'((term_q_cosine + term_i_sine + 22'sd128) >>> 8);

  always_comb begin
    if (scaled_i > 14'sd2047) begin
      rotated_i = 12'sd2047;
    end else if (scaled_i < -14'sd2048) begin
      rotated_i = -12'sd2048;
    end else begin
      rotated_i = scaled_i[11:0];
    end
  end

  always_comb begin
    if (scaled_q > 14'sd2047) begin
      rotated_q = 12'sd2047;
    end else if (scaled_q < -14'sd2048) begin
      rotated_q = -12'sd2048;
    end else begin
      rotated_q = scaled_q[11:0];
    end
  end

endmodule
