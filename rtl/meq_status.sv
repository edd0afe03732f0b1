// Status flags of the core domain, held in registers for the ring domain to sample.
module meq_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       acquired,
  input  logic       cadence_error,   // one-cycle pulse
  input  logic       spacing_error,   // one-cycle pulse
  input  logic       overflow,        // one-cycle pulse
  input  logic       config_valid,
  input  logic [1:0] live_spacing,
  input  logic [2:0] clear,           // overflow, spacing_error, cadence_error; one-cycle pulse
  output logic [4:0] status,          // config_valid, overflow, spacing_error, cadence_error, acquired
  output logic [1:0] status_live_spacing
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 5'd0;
      status_live_spacing <= 2'd0;
    end else begin
      status[0] <= acquired;
      status[1] <= (status[1] && !clear[0]) || cadence_error;
      status[2] <= (status[2] && !clear[1]) || spacing_error;
      status[3] <= (status[3] && !clear[2]) || overflow;
      status[4] <= config_valid;
      status_live_spacing <= live_spacing;
    end
  end

  // ASSERTIONS
  // An error event sets its bit even when a clear of that bit comes in the same cycle.
  cadence_error_stands: assert property (@(posedge clk) disable iff (!rst_n) cadence_error |=> status[1]);
  spacing_error_stands: assert property (@(posedge clk) disable iff (!rst_n) spacing_error |=> status[2]);
  overflow_stands: assert property (@(posedge clk) disable iff (!rst_n) overflow |=> status[3]);

endmodule
