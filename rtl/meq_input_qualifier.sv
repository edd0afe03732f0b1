// Acceptance of front-end symbols, pilot block tracking and interval lengths.
module meq_input_qualifier (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fe_valid,
  input  logic       fe_pilot,
  input  logic       config_valid,
  input  logic [7:0] nominal_length,   // spacing plus 4 of the open interval's set
  input  logic       interval_read,    // last slot of an interval read in this cycle
  output logic       accept,
  output logic       sym_valid,
  output logic       sym_pilot,
  output logic [1:0] sym_position,
  output logic       sym_block_start,
  output logic       sym_block_close,
  output logic       interval_end,
  output logic [7:0] interval_length,
  output logic       cadence_error,
  output logic       spacing_error
);

  localparam logic [7:0] LAST_BEFORE_CAP = 8'd131;
  localparam logic [4:0] INTERVALS_HELD_MAX = 5'd16;

  logic       data_seen;        // a data symbol since the core reset, so pilot positions count
  logic       started;          // a block start taken since the core reset
  logic       dropping;         // the last block start found no room
  logic       block_open;       // the last counted symbol was a pilot at position 0 to 2
  logic [1:0] block_position;
  logic [4:0] intervals_held;   // open interval included
  logic [7:0] interval_count;
  logic       cap_reached;
  logic       admitted;
  logic       counted;
  logic [1:0] position;
  logic       block_start;
  logic       pilot_taken;
  logic       data_taken;
  logic       room;
  logic       start_refused;
  logic       cap_drop;
  logic       short_block;
  logic       length_mismatch;

  // ACCEPTANCE
  // Cadence is checked first, so a symbol that follows an accepted one is a cadence drop only.
  assign admitted = fe_valid && !sym_valid && config_valid;
  assign counted = admitted && (data_seen || !fe_pilot);
  assign position = block_open ? block_position + 2'd1 : 2'd0;
  assign block_start = counted && fe_pilot && !block_open;

  // A last slot read in this cycle already frees its interval for the block start now at the input.
  assign room = (intervals_held != INTERVALS_HELD_MAX) || interval_read;
  assign start_refused = block_start && !room;

  // The front-end inputs arrive late, so they only select between terms that come from registers.
  assign pilot_taken = data_seen && (block_open ? (started && !dropping) : room);
  assign data_taken = started && !dropping && !cap_reached;
  assign accept = admitted && (fe_pilot ? pilot_taken : data_taken);
  assign cap_drop = counted && !fe_pilot && started && !dropping && cap_reached;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_pilot <= 1'b0;
      sym_position <= 2'd0;
      sym_block_start <= 1'b0;
      sym_block_close <= 1'b0;
    end else begin
      sym_valid <= accept;
      sym_pilot <= accept && fe_pilot;
      sym_position <= position;
      sym_block_start <= accept && block_start;
      sym_block_close <= accept && block_open && (!fe_pilot || block_position == 2'd2);
    end
  end

  // PILOT POSITIONS
  // Positions run on over dropped symbols, so the later pilots of a refused block never start one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_seen <= 1'b0;
      block_open <= 1'b0;
      block_position <= 2'd0;
    end else if (counted) begin
      data_seen <= 1'b1;
      block_open <= fe_pilot && (position != 2'd3);
      block_position <= position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (block_start) begin
      dropping <= !room;
    end
  end

  // INTERVALS HELD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intervals_held <= 5'd0;
    end else if (sym_block_start != interval_read) begin
      intervals_held <= sym_block_start ? intervals_held + 5'd1 : intervals_held - 5'd1;
    end
  end

  // INTERVAL LENGTH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      interval_count <= 8'd0;
      cap_reached <= 1'b0;
    end else if (sym_valid) begin
      if (sym_block_start) begin
        started <= 1'b1;
        interval_count <= 8'd1;
        cap_reached <= 1'b0;
      end else begin
        interval_count <= interval_count + 8'd1;
        cap_reached <= interval_count == LAST_BEFORE_CAP;
      end
    end
  end

  assign interval_end = sym_block_start && started;
  assign interval_length = interval_count;

  // ERRORS
  assign short_block = sym_block_close && !sym_pilot;
  assign length_mismatch = interval_end && (interval_count != nominal_length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cadence_error <= 1'b0;
      spacing_error <= 1'b0;
    end else begin
      cadence_error <= fe_valid && sym_valid;
      spacing_error <= cap_drop || start_refused || short_block || length_mismatch;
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) intervals_held <= INTERVALS_HELD_MAX);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(sym_block_start && interval_read));

endmodule
