// Wiener interpolation of pilot phases into one phase per slot, ahead of the reads.
module meq_wiener_interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        interval_end,
  input  logic [7:0]  interval_length,
  input  logic        interval_tag,     // bank of the interval that ends
  input  logic        estimate_done,
  input  logic [47:0] pilot_phase,
  output logic        coefficient_tag,
  output logic [3:0]  coefficient_bin,
  input  logic [1:0]  coefficient_spacing,
  input  logic [23:0] coefficients,
  input  logic        phase_valid,
  output logic        head_valid,
  output logic        head_last,
  output logic        head_tag,
  output logic [47:0] phase_data
);

  localparam int DEPTH = 16;   // intervals held, the open one included

  // PHASE HISTORY
  // Every entry has its own clock gate, so an entry is clocked only when it is written.
  logic [47:0] phase_history [DEPTH];
  logic [3:0]  history_write_pointer;
  logic [3:0]  history_read_pointer;
  logic [4:0]  history_count;
  logic [47:0] history_phase;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_history
    logic        entry_clock;
    logic [47:0] entry_phase;

    meq_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((estimate_done && (history_write_pointer == 4'(entry))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_phase <= pilot_phase;
    end

    assign phase_history[entry] = entry_phase;
  end

  assign history_phase = phase_history[history_read_pointer];

  // INTERVAL RING
  // An entry is written once, when its interval ends, with the length and the bank that tagged it.
  // Nothing reads it earlier: interval j is generated only after block j + 2 has closed.
  logic [7:0]  interval_lengths [DEPTH];
  logic        interval_tags [DEPTH];
  logic [3:0]  arrival_pointer;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_interval
    logic       entry_clock;
    logic [7:0] entry_length;
    logic       entry_tag;

    meq_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((interval_end && (arrival_pointer == 4'(entry))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_length <= interval_length;
      entry_tag <= interval_tag;
    end

    assign interval_lengths[entry] = entry_length;
    assign interval_tags[entry] = entry_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_pointer <= 4'd0;
    end else if (interval_end) begin
      arrival_pointer <= arrival_pointer + 4'd1;
    end
  end

  // SLOT GENERATOR
  // The window holds the phases of blocks j - 1 to j + 2 for the interval j being generated.
  logic [47:0] window [4];
  logic [1:0]  window_needed;     // phases still to shift in before interval j can start
  logic [3:0]  generator_interval;
  logic [7:0]  generator_slot;
  logic [7:0]  generator_length;
  logic        generator_tag;
  logic [7:0]  scaled_slot;
  logic        loaded;
  logic        head_advance;
  logic        s2_advance;
  logic        s1_advance;
  logic        emit;
  logic        last_slot;
  logic        shift_in;

  assign generator_length = interval_lengths[generator_interval];
  assign generator_tag = interval_tags[generator_interval];
  assign loaded = window_needed == 2'd0;
  assign emit = loaded && s1_advance;
  assign last_slot = generator_slot == generator_length - 8'd1;
  assign shift_in = (history_count != 5'd0) && (!loaded || (emit && last_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_write_pointer <= 4'd0;
      history_read_pointer <= 4'd0;
      history_count <= 5'd0;
      window_needed <= 2'd3;
      generator_interval <= 4'd0;
      generator_slot <= 8'd0;
    end else begin
      if (estimate_done) begin
        history_write_pointer <= history_write_pointer + 4'd1;
      end
      if (shift_in) begin
        history_read_pointer <= history_read_pointer + 4'd1;
      end
      history_count <= history_count + {4'd0, estimate_done} - {4'd0, shift_in};
      window_needed <= window_needed - {1'b0, shift_in} + {1'b0, emit && last_slot};
      if (emit) begin
        if (last_slot) begin
          generator_slot <= 8'd0;
          generator_interval <= generator_interval + 4'd1;
        end else begin
          generator_slot <= generator_slot + 8'd1;
        end
      end
    end
  end

  // The first phase after a core reset fills the whole window, which gives phi_(j-1) = phi_j for interval 0.
  logic window_clock;

  meq_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (shift_in || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (window_needed == 2'd3) begin
      window[0] <= history_phase;
      window[1] <= history_phase;
      window[2] <= history_phase;
    end else begin
      window[0] <= window[1];
      window[1] <= window[2];
      window[2] <= window[3];
    end
    window[3] <= history_phase;
  end

  // COEFFICIENT BIN
  assign coefficient_tag = generator_tag;

  always_comb begin
    case (coefficient_spacing)
      2'd0:    scaled_slot = generator_slot >> 1;
      2'd1:    scaled_slot = generator_slot >> 2;
      default: scaled_slot = generator_slot >> 3;
    endcase
  end

  assign coefficient_bin = (scaled_slot > 8'd15) ? 4'd15 : scaled_slot[3:0];

  // PIPELINE CONTROL
  // A stage moves on when the stage after it is empty or moving, so a gap left while the
  // generator waits for a phase closes up. A read takes the head one cycle after it was loaded
  // at the earliest, because the phase leaves through a copy one cycle late.
  logic        s1_valid;
  logic        s1_last;
  logic        s1_tag;
  logic [23:0] s1_coefficients;
  logic        s2_valid;
  logic        s2_last;
  logic        s2_tag;

  assign head_advance = !head_valid || phase_valid;
  assign s2_advance = !s2_valid || head_advance;
  assign s1_advance = !s1_valid || s2_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s1_tag <= 1'b0;
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
      s2_tag <= 1'b0;
      head_valid <= 1'b0;
      head_last <= 1'b0;
      head_tag <= 1'b0;
    end else begin
      if (s1_advance) begin
        s1_valid <= emit;
        if (emit) begin
          s1_last <= last_slot;
          s1_tag <= generator_tag;
        end
      end
      if (s2_advance) begin
        s2_valid <= s1_valid;
        s2_last <= s1_last;
        s2_tag <= s1_tag;
      end
      if (head_advance) begin
        head_valid <= s2_valid;
        head_last <= s2_last;
        head_tag <= s2_tag;
      end
    end
  end

  // STAGE CLOCK GATES
  // The stage registers of the four antennas take a slot only with their stage's advance.
  logic s1_clock;
  logic s2_clock;
  logic head_clock;

  meq_clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (emit),
    .test_enable(scan_en),
    .gated_clk  (s1_clock)
  );

  meq_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s2_advance && s1_valid),
    .test_enable(scan_en),
    .gated_clk  (s2_clock)
  );

  meq_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_advance && s2_valid),
    .test_enable(scan_en),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_coefficients <= coefficients;
  end

  // PER ANTENNA
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    logic signed [11:0] s1_before;      // d_m1
    logic signed [11:0] s1_next;        // d_p1
    logic signed [11:0] s1_after;       // d_p2
    logic [11:0]        s1_phase;
    logic signed [18:0] product_before; // products modulo 2^19, all that the phase needs
    logic signed [18:0] product_next;
    logic signed [18:0] product_after;
    logic [18:0]        s2_before;
    logic [18:0]        s2_next;
    logic [18:0]        s2_after;
    logic [11:0]        s2_phase;
    logic [18:0]        phase_sum;
    logic [11:0]        head_phase;
    logic [11:0]        output_phase;

    // wrapped differences
    always_ff @(posedge s1_clock) begin
      s1_before <= window[0][12*antenna +: 12] - window[1][12*antenna +: 12];
      s1_next <= window[2][12*antenna +: 12] - window[1][12*antenna +: 12];
      s1_after <= window[3][12*antenna +: 12] - window[1][12*antenna +: 12];
      s1_phase <= window[1][12*antenna +: 12];
    end

    // weighted differences
    assign product_before = $signed(s1_coefficients[7:0]) * s1_before;
    assign product_next = $signed(s1_coefficients[15:8]) * s1_next;
    assign product_after = $signed(s1_coefficients[23:16]) * s1_after;

    always_ff @(posedge s2_clock) begin
      s2_before <= product_before;
      s2_next <= product_next;
      s2_after <= product_after;
      s2_phase <= s1_phase;
    end

    // phi_j enters the sum as phi_j * 128 beside the rounding constant, so bits 18:7 are the slot phase.
    assign phase_sum = s2_before + s2_next + s2_after + {s2_phase, 7'd64};

    always_ff @(posedge head_clock) begin
      head_phase <= phase_sum[18:7];
    end

    // The head holds its slot through the read cycle, so a copy one cycle late meets phase_valid.
    always_ff @(posedge clk) begin
      output_phase <= head_phase;
    end

    assign phase_data[12*antenna +: 12] = output_phase;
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(estimate_done && !shift_in && (history_count == 5'd16)));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) phase_valid |-> $past(head_valid));

endmodule
