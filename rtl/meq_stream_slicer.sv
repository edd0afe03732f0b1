// Four-way sum, decision and error of one output stream.
module meq_stream_slicer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         partial_valid,      // the four partitions present a slot
  input  logic [127:0] partial_data,       // antenna k in bits 32k+31..32k, I above Q
  input  logic         pilot,              // the sum register holds a pilot slot
  input  logic         pilot_negative,     // pilot target is -496 at this position
  input  logic         data_error_enable,
  output logic [23:0]  error_data,         // I above Q
  output logic [23:0]  soft_data,          // I above Q, from the sum register
  output logic [1:0]   pilot_miss,         // for a pilot slot in the sum register, I and Q errors outside -15..15
  output logic [1:0]   data_miss           // for a data slot in the sum register, I and Q errors outside -14..14
);

  localparam int ANTENNAS = 4;

  logic [127:0]       partial_input;
  logic signed [17:0] sum_next_i;
  logic signed [17:0] sum_next_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [11:0] error_next_i;
  logic signed [11:0] error_next_q;

  function automatic logic signed [11:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'sd2047;
    end
    if (value < -19'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Inside the grid the decision is the centre of the 32-wide cell that holds the value, so the
  // error is 16 less the low five bits. Only the outer levels and the pilots need a subtraction.
  function automatic logic signed [11:0] axis_error(
    input logic signed [17:0] value,
    input logic               pilot_slot,
    input logic               negative,
    input logic               enable
  );
    logic signed [12:0] coarse;
    logic signed [11:0] inner_error;
    logic signed [11:0] upper_error;
    logic signed [11:0] lower_error;
    coarse = value[17:5];
    inner_error = 12'sd16 - 12'(value[4:0]);
    upper_error = saturate(19'sd496 - 19'(value));
    lower_error = saturate(-19'sd496 - 19'(value));
    if (pilot_slot) begin
      return negative ? lower_error : upper_error;
    end
    if (!enable) begin
      return 12'sd0;
    end
    if (coarse > 13'sd14) begin
      return upper_error;
    end
    if (coarse < -13'sd15) begin
      return lower_error;
    end
    return inner_error;
  endfunction

  // A pilot error lies outside -15..15 exactly when the sum lies more than 15 from the target,
  // so the check runs beside the error path instead of behind it.
  function automatic logic pilot_outside(input logic signed [17:0] value, input logic negative);
    if (negative) begin
      return (value < -18'sd511) || (value > -18'sd481);
    end
    return (value < 18'sd481) || (value > 18'sd511);
  endfunction

  // A data error lies outside -14..14 when the sum is beyond the outer cells or within one
  // unit of a cell edge (low five bits 31, 0 or 1), so this check also runs beside the error path.
  function automatic logic data_outside(input logic signed [17:0] value);
    logic signed [12:0] coarse;
    coarse = value[17:5];
    if ((coarse > 13'sd15) || (coarse < -13'sd16)) begin
      return 1'b1;
    end
    return (value[4:0] <= 5'd1) || (value[4:0] == 5'd31);
  endfunction

  // INPUT REGISTER
  // The input and sum registers are clocked only when a slot reaches them, and through a
  // core reset, and hold the slot until the next one. The error register and the soft data
  // read the sum in every cycle.
  logic input_clock;
  logic input_valid;
  logic sum_clock;

  meq_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (partial_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (input_clock)
  );

  always_ff @(posedge input_clock) begin
    partial_input <= partial_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= partial_valid;
    end
  end

  // FOUR-WAY SUM
  always_comb begin
    sum_next_i = '0;
    sum_next_q = '0;
    for (int k = 0; k < ANTENNAS; k++) begin
      sum_next_i = sum_next_i + 18'(signed'(partial_input[32*k+16 +: 16]));
      sum_next_q = sum_next_q + 18'(signed'(partial_input[32*k +: 16]));
    end
  end

  meq_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (input_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_i <= sum_next_i;
    sum_q <= sum_next_q;
  end

  // SLICER AND ERROR
  assign error_next_i = axis_error(sum_i, pilot, pilot_negative, data_error_enable);
  assign error_next_q = axis_error(sum_q, pilot, pilot_negative, data_error_enable);

  assign soft_data = {saturate(19'(sum_i)), saturate(19'(sum_q))};
  assign pilot_miss = {pilot_outside(sum_i, pilot_negative), pilot_outside(sum_q, pilot_negative)};
  assign data_miss = {data_outside(sum_i), data_outside(sum_q)};

  always_ff @(posedge clk) begin
    error_data <= {error_next_i, error_next_q};
  end

endmodule
