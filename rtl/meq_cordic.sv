// Pipelined vectoring CORDIC for the angle of a pilot correlation, one vector per cycle.
module meq_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [9:0]         stage_load,      // stage s takes a vector in this cycle
  input  logic signed [13:0] correlation_i,
  input  logic signed [13:0] correlation_q,
  output logic [11:0]        angle            // of the vector that entered 10 cycles before
);

  localparam int ITERATIONS = 11;
  localparam int STAGES = ITERATIONS - 1;   // the first and the last stage take two iterations each

  // atan(2^-i) in 4096 units per turn
  localparam logic [11:0] STEP_ANGLE [ITERATIONS] = '{
    12'd512, 12'd302, 12'd160, 12'd81, 12'd41, 12'd20, 12'd10, 12'd5, 12'd3, 12'd1, 12'd1
  };

  // STAGE CLOCKS
  logic [STAGES-1:0] stage_clock;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    meq_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_load[stage] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clock[stage])
    );
  end

  // START QUADRANT AND FIRST ITERATION
  // A vector in the left half-plane is turned by half a turn first. Folded into the first
  // iteration this gives x = |z_I| + |z_Q| and y = +-(|z_Q| - |z_I|), so the stage is one add
  // of z_I and z_Q, each inverted or not, with two carries in.
  logic signed [15:0] x [STAGES-1];
  logic signed [15:0] y [STAGES-1];
  logic [11:0]        stage_angle [STAGES-1];
  logic               left_half;
  logic               q_negative;
  logic               first_clockwise;   // y < 0 before the first iteration
  logic               x_invert_i;
  logic               x_invert_q;
  logic               y_invert_i;
  logic               y_invert_q;
  logic signed [15:0] wide_i;
  logic signed [15:0] wide_q;
  logic signed [15:0] first_x;
  logic signed [15:0] first_y;
  logic [11:0]        first_angle;

  assign left_half = correlation_i[13];
  assign q_negative = correlation_q[13];
  assign first_clockwise = left_half ? (!q_negative && (correlation_q != 14'sd0)) : q_negative;

  assign wide_i = 16'(correlation_i);
  assign wide_q = 16'(correlation_q);
  assign x_invert_i = left_half;
  assign x_invert_q = q_negative;
  assign y_invert_i = left_half ^ !first_clockwise;
  assign y_invert_q = q_negative ^ first_clockwise;

  always_ff @(posedge stage_clock[0]) begin
    first_x <= (wide_i ^ {16{x_invert_i}}) + (wide_q ^ {16{x_invert_q}}) + 16'(x_invert_i) + 16'(x_invert_q);
    first_y <= (wide_i ^ {16{y_invert_i}}) + (wide_q ^ {16{y_invert_q}}) + 16'(y_invert_i) + 16'(y_invert_q);
    first_angle <= {left_half ^ first_clockwise, first_clockwise, 1'b1, 9'd0};
  end

  assign x[0] = first_x;
  assign y[0] = first_y;
  assign stage_angle[0] = first_angle;

  // ITERATIONS
  // Iteration i reads stage i - 1 and writes stage i.
  for (genvar i = 1; i < ITERATIONS - 2; i++) begin : g_iteration
    logic signed [15:0] next_x;
    logic signed [15:0] next_y;
    logic [11:0]        next_angle;
    logic signed [15:0] stage_x;
    logic signed [15:0] stage_y;
    logic [11:0]        angle_reg;

    always_comb begin
      if (y[i-1][15]) begin
        next_x = x[i-1] - (y[i-1] >>> i);
        next_y = y[i-1] + (x[i-1] >>> i);
        next_angle = stage_angle[i-1] - STEP_ANGLE[i];
      end else begin
        next_x = x[i-1] + (y[i-1] >>> i);
        next_y = y[i-1] - (x[i-1] >>> i);
        next_angle = stage_angle[i-1] + STEP_ANGLE[i];
      end
    end

    always_ff @(posedge stage_clock[i]) begin
      stage_x <= next_x;
      stage_y <= next_y;
      angle_reg <= next_angle;
    end

    assign x[i] = stage_x;
    assign y[i] = stage_y;
    assign stage_angle[i] = angle_reg;
  end

  // The tenth and eleventh iterations share the last stage, which keeps only the angle, so the
  // angle leaves a register for its wide fan-out into the phase history.
  localparam int TENTH = ITERATIONS - 2;
  localparam int BEFORE_TENTH = STAGES - 2;

  logic signed [15:0] tenth_y;
  logic [11:0]        tenth_angle;
  logic [11:0]        final_angle;

  always_comb begin
    if (y[BEFORE_TENTH][15]) begin
      tenth_y = y[BEFORE_TENTH] + (x[BEFORE_TENTH] >>> TENTH);
      tenth_angle = stage_angle[BEFORE_TENTH] - STEP_ANGLE[TENTH];
    end else begin
      tenth_y = y[BEFORE_TENTH] - (x[BEFORE_TENTH] >>> TENTH);
      tenth_angle = stage_angle[BEFORE_TENTH] + STEP_ANGLE[TENTH];
    end
    if (tenth_y[15]) begin
      final_angle = tenth_angle - STEP_ANGLE[ITERATIONS-1];
    end else begin
      final_angle = tenth_angle + STEP_ANGLE[ITERATIONS-1];
    end
  end

  always_ff @(posedge stage_clock[STAGES-1]) begin
    angle <= final_angle;
  end

endmodule
