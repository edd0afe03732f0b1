// Readiness of intervals and the read strobe of the symbol buffers.
module meq_read_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic        sym_valid,
  input  logic        sym_block_close,
  input  logic        head_valid,
  input  logic        head_last,
  output logic [12:0] estimate_step,
  output logic        estimate_done,
  output logic        interval_read,
  output logic        phase_valid
);

  // cycles after the closing symbol's sym_valid
  localparam int START_DELAY = 4;    // correlation complete
  localparam int DONE_DELAY = 17;    // antenna 3 leaves the CORDIC, 10 cycles after it entered
  localparam int READY_DELAY = 24;

  logic [READY_DELAY-1:1] close_delay;   // bit n is high n cycles after a block closes
  logic [1:0]             closes_seen;
  logic                   ready_event;
  logic [4:0]             ready_intervals;
  logic [9:0]             buffered_slots;

  // CLOSE DELAY LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_delay <= '0;
    end else begin
      close_delay <= {close_delay[READY_DELAY-2:1], sym_block_close};
    end
  end

  assign estimate_step = close_delay[DONE_DELAY-1:START_DELAY];
  assign estimate_done = close_delay[DONE_DELAY];

  // READY INTERVALS
  // Interval j becomes ready with the close of block j + 2, so the first two closes make none ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closes_seen <= 2'd0;
    end else if (close_delay[READY_DELAY-1] && (closes_seen != 2'd2)) begin
      closes_seen <= closes_seen + 2'd1;
    end
  end

  assign ready_event = close_delay[READY_DELAY-1] && (closes_seen == 2'd2);
  assign interval_read = phase_valid && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_intervals <= 5'd0;
    end else if (ready_event != interval_read) begin
      ready_intervals <= ready_event ? ready_intervals + 5'd1 : ready_intervals - 5'd1;
    end
  end

  // READ STROBE
  // The event seen now makes its interval ready in the next cycle, the one this strobe is for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= !phase_valid && !accept && ((ready_intervals != 5'd0) || ready_event);
    end
  end

  // ASSERTIONS
  // The assertions start once a reset has been seen, so that a random start state fires
  // none of them. Only the assertions read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered_slots <= 10'd0;
    end else if (sym_valid) begin
      buffered_slots <= buffered_slots + 10'd1;
    end else if (phase_valid) begin
      buffered_slots <= buffered_slots - 10'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) buffered_slots <= 10'd512);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) phase_valid |-> head_valid);

endmodule
