// Pilot phase of each antenna from its correlated pilot block.
module meq_pilot_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sym_pilot,
  input  logic [1:0]  sym_position,
  input  logic [79:0] pilot_data,
  input  logic [3:0]  pilot_valid,
  input  logic [12:0] estimate_step,   // bit n is high 4 + n cycles after a block closes
  output logic [47:0] pilot_phase      // valid in the cycle after estimate_step[12]
);

  logic [2:0]  expected_pilot;     // sym_pilot, one to three cycles late
  logic [1:0]  position_delay [3];
  logic [79:0] pilot_hold;
  logic [3:0]  pilot_hold_valid;

  // PILOT REGISTER
  // The partitions return a pilot two cycles after its sym_valid, so the position is delayed by three.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_pilot <= 3'd0;
      pilot_hold_valid <= 4'd0;
    end else begin
      expected_pilot <= {expected_pilot[1:0], sym_pilot};
      pilot_hold_valid <= pilot_valid;
    end
  end

  always_ff @(posedge clk) begin
    position_delay[0] <= sym_position;
    position_delay[1] <= position_delay[0];
    position_delay[2] <= position_delay[1];
    pilot_hold <= pilot_data;
  end

  // CORRELATORS
  logic signed [13:0] correlation_i [4];
  logic signed [13:0] correlation_q [4];

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    meq_pilot_correlator #(
      .ANTENNA(antenna)
    ) u_correlator (
      .clk          (clk),
      .accumulate   (pilot_hold_valid[antenna]),
      .position     (position_delay[2]),
      .symbol       (pilot_hold[20*antenna +: 20]),
      .correlation_i(correlation_i[antenna]),
      .correlation_q(correlation_q[antenna])
    );
  end

  // CORDIC FEED
  // The antennas enter one per cycle from estimate_step[0]. A pilot of the next block can change
  // the correlators from the third cycle on, so antennas 1 to 3 wait in a short queue loaded in
  // the first cycle, which also keeps the feed to one 2:1 select ahead of the first stage.
  logic signed [13:0] queue_i [3];
  logic signed [13:0] queue_q [3];
  logic               feed_from_queue;   // estimate_step[1] to [3], a copy of its own for the select
  logic signed [13:0] feed_i;
  logic signed [13:0] feed_q;
  logic [9:0]         stage_load;
  logic [11:0]        angle;
  logic [35:0]        earlier_angles;   // antennas 2, 1, 0 while antenna 3 finishes

  always_ff @(posedge clk) begin
    if (estimate_step[0]) begin
      for (int slot = 0; slot < 3; slot++) begin
        queue_i[slot] <= correlation_i[slot+1];
        queue_q[slot] <= correlation_q[slot+1];
      end
    end else if (estimate_step[1] || estimate_step[2]) begin
      queue_i[0] <= queue_i[1];
      queue_q[0] <= queue_q[1];
      queue_i[1] <= queue_i[2];
      queue_q[1] <= queue_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_from_queue <= 1'b0;
    end else begin
      feed_from_queue <= |estimate_step[2:0];
    end
  end

  assign feed_i = feed_from_queue ? queue_i[0] : correlation_i[0];
  assign feed_q = feed_from_queue ? queue_q[0] : correlation_q[0];

  // Stage s holds the four antennas of one block in turn, from estimate_step[s] to estimate_step[s + 3].
  for (genvar stage = 0; stage < 10; stage++) begin : g_stage_load
    assign stage_load[stage] = |estimate_step[stage+3:stage];
  end

  meq_cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage_load   (stage_load),
    .correlation_i(feed_i),
    .correlation_q(feed_q),
    .angle        (angle)
  );

  // PHASE COLLECTION
  always_ff @(posedge clk) begin
    if (|estimate_step[12:10]) begin
      earlier_angles <= {angle, earlier_angles[35:12]};
    end
  end

  assign pilot_phase = {angle, earlier_angles};

  // ASSERTIONS
  // The assertions start once a reset has been seen, so that a random start state fires
  // none of them. Only the assertions read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The partitions must return exactly the pilots that were written.
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) pilot_hold_valid == {4{expected_pilot[2]}});

  // Blocks close at least four cycles apart, so one CORDIC serves all four antennas.
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) estimate_step[0] |-> !(|estimate_step[3:1]));

endmodule
