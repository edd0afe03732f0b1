// Symbol qualification, carrier phase and read schedule of the top.
module meq_phase_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fe_valid,
  input  logic         fe_pilot,
  output logic         sym_valid,
  output logic         sym_pilot,
  input  logic [79:0]  pilot_data,
  input  logic [3:0]   pilot_valid,
  output logic [47:0]  phase_data,
  output logic         phase_valid,
  input  logic         set_load,
  input  logic [385:0] set_data,
  output logic         set_allow,
  output logic         config_valid,
  output logic [1:0]   live_spacing,
  output logic         cadence_error,
  output logic         spacing_error
);

  logic        accept;
  logic [1:0]  sym_position;
  logic        sym_block_start;
  logic        sym_block_close;
  logic        interval_end;
  logic [7:0]  interval_length;
  logic [7:0]  nominal_length;
  logic        live_tag;
  logic [12:0] estimate_step;
  logic        estimate_done;
  logic [47:0] pilot_phase;
  logic        interval_read;
  logic        head_valid;
  logic        head_last;
  logic        head_tag;
  logic        coefficient_tag;
  logic [3:0]  coefficient_bin;
  logic [1:0]  coefficient_spacing;
  logic [23:0] coefficients;

  // INPUT
  meq_input_qualifier u_input_qualifier (
    .clk            (clk),
    .rst_n          (rst_n),
    .fe_valid       (fe_valid),
    .fe_pilot       (fe_pilot),
    .config_valid   (config_valid),
    .nominal_length (nominal_length),
    .interval_read  (interval_read),
    .accept         (accept),
    .sym_valid      (sym_valid),
    .sym_pilot      (sym_pilot),
    .sym_position   (sym_position),
    .sym_block_start(sym_block_start),
    .sym_block_close(sym_block_close),
    .interval_end   (interval_end),
    .interval_length(interval_length),
    .cadence_error  (cadence_error),
    .spacing_error  (spacing_error)
  );

  // PILOT SETS
  meq_pilot_banks u_pilot_banks (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .set_load           (set_load),
    .set_data           (set_data),
    .set_allow          (set_allow),
    .config_valid       (config_valid),
    .live_spacing       (live_spacing),
    .block_start        (sym_block_start),
    .live               (live_tag),
    .nominal_length     (nominal_length),
    .interval_read      (interval_read),
    .read_tag           (head_tag),
    .coefficient_tag    (coefficient_tag),
    .coefficient_bin    (coefficient_bin),
    .coefficient_spacing(coefficient_spacing),
    .coefficients       (coefficients)
  );

  // PHASE ESTIMATION
  meq_pilot_estimator u_pilot_estimator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sym_pilot    (sym_pilot),
    .sym_position (sym_position),
    .pilot_data   (pilot_data),
    .pilot_valid  (pilot_valid),
    .estimate_step(estimate_step),
    .pilot_phase  (pilot_phase)
  );

  // READ SCHEDULE
  meq_read_scheduler u_read_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .accept         (accept),
    .sym_valid      (sym_valid),
    .sym_block_close(sym_block_close),
    .head_valid     (head_valid),
    .head_last      (head_last),
    .estimate_step  (estimate_step),
    .estimate_done  (estimate_done),
    .interval_read  (interval_read),
    .phase_valid    (phase_valid)
  );

  // INTERPOLATION
  meq_wiener_interpolator u_wiener_interpolator (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .interval_end       (interval_end),
    .interval_length    (interval_length),
    .interval_tag       (live_tag),
    .estimate_done      (estimate_done),
    .pilot_phase        (pilot_phase),
    .coefficient_tag    (coefficient_tag),
    .coefficient_bin    (coefficient_bin),
    .coefficient_spacing(coefficient_spacing),
    .coefficients       (coefficients),
    .phase_valid        (phase_valid),
    .head_valid         (head_valid),
    .head_last          (head_last),
    .head_tag           (head_tag),
    .phase_data         (phase_data)
  );

endmodule
