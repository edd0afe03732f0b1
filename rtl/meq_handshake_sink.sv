// Core side of the four-phase transfer from the ring domain.
module meq_handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic source_ready,   // the source domain is out of its reset, seen in this domain
  input  logic request,
  input  logic allow,
  output logic load,
  output logic acknowledge
);

  logic request_sync;
  logic armed;

  meq_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // A core reset counts as a low request, so a transfer that waited through the reset is taken.
  // While the source is in its reset, its request may still hold its power-up state, so the sink
  // takes nothing and waits for a low request after that reset.
  assign load = armed && source_ready && request_sync && allow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      acknowledge <= 1'b0;
    end else if (!source_ready) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else if (load) begin
      armed <= 1'b0;
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      armed <= 1'b1;
      acknowledge <= 1'b0;
    end
  end

endmodule
