// Correlation of one antenna's pilot block with its Walsh-Hadamard row.
module meq_pilot_correlator #(
  parameter int ANTENNA = 0
) (
  input  logic               clk,
  input  logic               accumulate,
  input  logic [1:0]         position,
  input  logic [19:0]        symbol,
  output logic signed [13:0] correlation_i,
  output logic signed [13:0] correlation_q
);

  localparam logic [1:0] ROW = 2'(ANTENNA);

  logic signed [13:0] symbol_i;
  logic signed [13:0] symbol_q;
  logic signed [13:0] sum_term;
  logic signed [13:0] difference_term;
  logic signed [13:0] base_i;
  logic signed [13:0] base_q;
  logic               negative;

  assign symbol_i = {{4{symbol[19]}}, symbol[19:10]};
  assign symbol_q = {{4{symbol[9]}}, symbol[9:0]};
  assign sum_term = symbol_i + symbol_q;
  assign difference_term = symbol_q - symbol_i;

  // h_k[n] is -1 where k AND n has odd parity
  assign negative = ^(ROW & position);

  // a block start restarts the sums
  assign base_i = (position == 2'd0) ? 14'sd0 : correlation_i;
  assign base_q = (position == 2'd0) ? 14'sd0 : correlation_q;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      if (negative) begin
        correlation_i <= base_i - sum_term;
        correlation_q <= base_q - difference_term;
      end else begin
        correlation_i <= base_i + sum_term;
        correlation_q <= base_q + difference_term;
      end
    end
  end

endmodule
