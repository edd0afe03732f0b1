// Ring side of the four-phase transfer into the core domain.
module meq_handshake_source #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] data,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] held_data,
  output logic             busy
);

  logic acknowledge_sync;
  logic load;

  meq_sync u_acknowledge_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // a new transfer waits until the core has dropped its last acknowledge
  assign busy = request || acknowledge_sync;
  assign load = start && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // TRANSFER REGISTER
  // No reset, so a ring reset in mid-transfer never changes what the core may be loading.
  always_ff @(posedge clk) begin
    if (load) begin
      held_data <= data;
    end
  end

  // ASSERTIONS
  // A ring reset leaves the transfer register as it is (interface specification, Transfers
  // into the core). The check starts once a reset has been seen, so that a random start state
  // fires none of it. Only the assertion reads this flag, and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen)
    $past(rst_n) === 1'b0 |-> held_data === $past(held_data));

endmodule
