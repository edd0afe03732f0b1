// Slot control of the slicers, pilot positions and the acquisition rule.
module meq_acquisition (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       partial_valid,
  input  logic       partial_pilot,
  input  logic [7:0] pilot_miss,          // per stream and axis, for the slot in the sum register
  input  logic [7:0] data_miss,           // per stream and axis, for the slot in the sum register
  output logic       sum_pilot,
  output logic [3:0] pilot_negative,      // per stream, for the slot in the sum register
  output logic       sum_data_valid,
  output logic       error_valid,
  output logic       acquired
);

  localparam logic [1:0] LAST_POSITION = 2'd3;
  localparam logic [3:0] MISS_LIMIT = 4'd8;      // misses allowed over four blocks
  localparam logic [3:0] MISS_CEILING = 4'd9;    // a block count saturates here, above the limit
  localparam int HISTORY = 3;
  localparam logic [3:0] DATA_LIMIT = 4'd8;      // data misses allowed per stream in one window
  localparam logic [3:0] DATA_CEILING = 4'd9;    // a stream count saturates here, above the limit
  localparam logic [5:0] WINDOW_LAST = 6'd63;    // 64 data slots, 128 axes of each stream

  logic       input_valid;
  logic       input_pilot;
  logic [1:0] input_position;
  logic       previous_pilot;
  logic [1:0] previous_position;

  logic       sum_valid;
  logic [1:0] sum_position;
  logic [3:0] sum_misses;
  logic [3:0][1:0] sum_data_misses;

  logic       slice_valid;
  logic       slice_pilot;
  logic [1:0] slice_position;
  logic [3:0] slice_misses;
  logic [3:0][1:0] slice_data_misses;

  logic                  block_open;
  logic [3:0]            block_misses;
  logic [3:0]            block_misses_next;
  logic [4:0]            block_misses_sum;
  logic [HISTORY-1:0][3:0] history;
  logic [1:0]            history_count;
  logic                  judge;
  logic [3:0]            judged_misses;
  logic [5:0]            window_misses;
  logic [5:0]            window_slots;
  logic [3:0][3:0]       stream_misses;
  logic [3:0][3:0]       stream_misses_next;
  logic [3:0]            stream_clear;
  logic                  window_end;
  logic                  data_clear;

  // INPUT REGISTER STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_pilot <= 1'b0;
    end else begin
      input_valid <= partial_valid;
      input_pilot <= partial_pilot;
    end
  end

  // PILOT POSITION
  always_comb begin
    if (input_pilot && previous_pilot && (previous_position != LAST_POSITION)) begin
      input_position = previous_position + 2'd1;
    end else begin
      input_position = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_pilot <= 1'b0;
      previous_position <= 2'd0;
    end else if (input_valid) begin
      previous_pilot <= input_pilot;
      previous_position <= input_position;
    end
  end

  // SUM STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_pilot <= 1'b0;
      sum_position <= 2'd0;
    end else begin
      sum_valid <= input_valid;
      sum_pilot <= input_pilot;
      sum_position <= input_position;
    end
  end

  // Walsh-Hadamard row s is negative at position n when s AND n has odd parity.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pilot_negative[s] = ^(2'(s) & sum_position);
    end
  end

  assign sum_data_valid = sum_valid && !sum_pilot;

  always_comb begin
    sum_misses = 4'd0;
    for (int i = 0; i < 8; i++) begin
      sum_misses = sum_misses + 4'(pilot_miss[i]);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sum_data_misses[s] = 2'(data_miss[2*s]) + 2'(data_miss[2*s+1]);
    end
  end

  // SLICER STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_pilot <= 1'b0;
      slice_position <= 2'd0;
      slice_misses <= 4'd0;
      slice_data_misses <= '0;
    end else begin
      slice_valid <= sum_valid;
      slice_pilot <= sum_pilot;
      slice_position <= sum_position;
      slice_misses <= sum_misses;
      slice_data_misses <= sum_data_misses;
    end
  end

  assign error_valid = slice_valid;

  // DATA WINDOW
  // Each stream counts its data misses over 64 data slots. The window that closed last is
  // held in data_clear, so a judge in the window's last slot still takes the window before.
  assign window_end = slice_valid && !slice_pilot && (window_slots == WINDOW_LAST);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (5'(stream_misses[s]) + 5'(slice_data_misses[s]) > 5'(DATA_CEILING)) begin
        stream_misses_next[s] = DATA_CEILING;
      end else begin
        stream_misses_next[s] = stream_misses[s] + 4'(slice_data_misses[s]);
      end
      stream_clear[s] = (stream_misses_next[s] <= DATA_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_slots <= 6'd0;
      stream_misses <= '0;
      data_clear <= 1'b0;
    end else if (slice_valid && !slice_pilot) begin
      window_slots <= window_slots + 6'd1;
      if (window_end) begin
        stream_misses <= '0;
        data_clear <= &stream_clear;
      end else begin
        stream_misses <= stream_misses_next;
      end
    end
  end

  // ACQUISITION
  // A block is judged at its fourth pilot, or at the data slot after a shorter block. The
  // verdict reaches the slicers before the next slot, so it applies from that slot on.
  assign block_misses_sum = ((slice_position == 2'd0) ? 5'd0 : 5'(block_misses)) + 5'(slice_misses);
  assign block_misses_next = (block_misses_sum > 5'(MISS_CEILING)) ? MISS_CEILING : block_misses_sum[3:0];
  assign judge = slice_valid && (slice_pilot ? (slice_position == LAST_POSITION) : block_open);
  assign judged_misses = slice_pilot ? block_misses_next : block_misses;
  assign window_misses = 6'(judged_misses) + 6'(history[0]) + 6'(history[1]) + 6'(history[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      block_misses <= 4'd0;
      history <= '0;
      history_count <= 2'd0;
      acquired <= 1'b0;
    end else begin
      if (slice_valid) begin
        block_open <= slice_pilot && (slice_position != LAST_POSITION);
      end
      if (slice_valid && slice_pilot) begin
        block_misses <= block_misses_next;
      end
      if (judge) begin
        history <= {history[HISTORY-2:0], judged_misses};
        if (history_count != 2'(HISTORY)) begin
          history_count <= history_count + 2'd1;
        end else if ((window_misses <= 6'(MISS_LIMIT)) && data_clear) begin
          acquired <= 1'b1;
        end
      end
    end
  end

endmodule
