// Partition of one receive antenna: symbol buffer, derotator, equalizer column and LMS update.
module meq_antenna #(
  parameter int TAPS = 2
) (
  // SYMBOLS AND PILOTS
  input  logic [19:0]  sym_data,
  input  logic         sym_valid,
  input  logic         sym_pilot,
  input  logic [1:0]   antenna_index,
  output logic [19:0]  pilot_data,
  output logic         pilot_valid,

  // SLOT READS, PARTIALS AND ERRORS
  input  logic [11:0]  phase_data,
  input  logic         phase_valid,
  output logic [127:0] partial_data,
  output logic         partial_valid,
  output logic         partial_pilot,
  input  logic [95:0]  error_data,
  input  logic         error_valid,

  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // REGISTER RING
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // TEST
  input  logic         shift_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // CLOCK SELECTION
  logic core_clock;
  logic ring_capture_clock;
  logic ring_clock;

  meq_clock_mux u_core_clock_mux (
    .clk_a  (core_clk),
    .clk_b  (shift_clk),
    .select (scan_en),
    .clk_out(core_clock)
  );

  meq_clock_mux u_ring_test_clock_mux (
    .clk_a  (ring_clk),
    .clk_b  (core_clk),
    .select (test_mode),
    .clk_out(ring_capture_clock)
  );

  meq_clock_mux u_ring_clock_mux (
    .clk_a  (ring_capture_clock),
    .clk_b  (shift_clk),
    .select (scan_en),
    .clk_out(ring_clock)
  );

  // Chains are stitched in the layout flow.
  assign scan_out = 6'd0;

  // RING NODE
  logic [3:0] step_shift;
  logic       freeze;

  meq_antenna_ring_node u_ring_node (
    .ring_clock     (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .core_clock     (core_clock),
    .core_rst_n     (core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .live_step_shift(step_shift),
    .live_freeze    (freeze)
  );

  // SYMBOL BUFFER
  logic signed [9:0] symbol_i;
  logic signed [9:0] symbol_q;
  logic              symbol_pilot;
  logic              symbol_valid;

  meq_symbol_buffer u_symbol_buffer (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .sym_pilot   (sym_pilot),
    .phase_valid (phase_valid),
    .pilot_data  (pilot_data),
    .pilot_valid (pilot_valid),
    .symbol_i    (symbol_i),
    .symbol_q    (symbol_q),
    .symbol_pilot(symbol_pilot),
    .symbol_valid(symbol_valid)
  );

  // DEROTATOR
  logic signed [11:0] rotated_i;
  logic signed [11:0] rotated_q;
  logic               rotated_pilot;
  logic               rotated_valid;

  meq_derotator u_derotator (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .phase_data   (phase_data),
    .symbol_i     (symbol_i),
    .symbol_q     (symbol_q),
    .symbol_pilot (symbol_pilot),
    .symbol_valid (symbol_valid),
    .rotated_i    (rotated_i),
    .rotated_q    (rotated_q),
    .rotated_pilot(rotated_pilot),
    .rotated_valid(rotated_valid)
  );

  // EQUALIZER COLUMN
  logic signed [17:0] tap_i [4][TAPS];
  logic signed [17:0] tap_q [4][TAPS];
  logic signed [11:0] regressor_i [TAPS];
  logic signed [11:0] regressor_q [TAPS];
  logic [TAPS-1:0]    regressor_pilot;
  logic               regressor_valid;

  meq_equalizer_column #(
    .TAPS(TAPS)
  ) u_column (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rotated_i      (rotated_i),
    .rotated_q      (rotated_q),
    .rotated_pilot  (rotated_pilot),
    .rotated_valid  (rotated_valid),
    .tap_i          (tap_i),
    .tap_q          (tap_q),
    .regressor_i    (regressor_i),
    .regressor_q    (regressor_q),
    .regressor_pilot(regressor_pilot),
    .regressor_valid(regressor_valid),
    .partial_data   (partial_data),
    .partial_pilot  (partial_pilot),
    .partial_valid  (partial_valid)
  );

  // LMS UPDATE
  logic signed [15:0] update_i [4][TAPS];
  logic signed [15:0] update_q [4][TAPS];
  logic [TAPS-1:0]    update_pilot;
  logic               update_valid;

  meq_lms_update #(
    .TAPS(TAPS)
  ) u_lms (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .regressor_i    (regressor_i),
    .regressor_q    (regressor_q),
    .regressor_pilot(regressor_pilot),
    .regressor_valid(regressor_valid),
    .error_data     (error_data),
    .error_valid    (error_valid),
    .step_shift     (step_shift),
    .update_i       (update_i),
    .update_q       (update_q),
    .update_pilot   (update_pilot),
    .update_valid   (update_valid)
  );

  // TAPS
  meq_tap_bank #(
    .TAPS(TAPS)
  ) u_taps (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .antenna_index(antenna_index),
    .update_i     (update_i),
    .update_q     (update_q),
    .update_pilot (update_pilot),
    .update_valid (update_valid),
    .freeze       (freeze),
    .tap_i        (tap_i),
    .tap_q        (tap_q)
  );

endmodule
