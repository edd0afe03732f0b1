`timescale 1ns/1ps

// Self-checking testbench of one meq_antenna partition, driven as the top drives it.
module meq_antenna_tb;

  // SIZES
  localparam int Taps         = 2;
  localparam int Streams      = 4;
  localparam int BufferDepth  = 512;
  localparam int ReadLag      = 8;    // symbols kept between the newest write and a read
  localparam int TapDelay     = 4;    // read to the regressor register
  localparam int SlotDelay    = 7;    // read to partial_valid
  localparam int ErrorDelay   = 10;   // read to error_valid
  localparam int UpdateDelay  = 15;   // read to the updated tap
  localparam int QuietCycles  = 16;   // cycles without a read before a judged core reset
  localparam int PilotSpacing = 32;
  localparam int MaxReads     = 1 << 12;
  localparam int ShownErrors  = 12;
  localparam int RingWait     = 12;   // ring cycles for a response
  localparam int ResendWait   = 12;   // ring cycles after a core reset before LIVE is read
  localparam int LivePolls    = 30;

  // RING ADDRESSES
  localparam logic [7:0] MuShift  = 8'h00;
  localparam logic [7:0] Freeze   = 8'h01;
  localparam logic [7:0] Live     = 8'h02;
  localparam logic [7:0] Unused   = 8'h05;
  localparam logic [7:0] Response = 8'h87;
  localparam int         MuShiftReset = 6;

  // DESIGN PORTS
  logic [19:0]  sym_data      = '0;
  logic         sym_valid     = 1'b0;
  logic         sym_pilot     = 1'b0;
  logic [1:0]   antenna_index = 2'd0;
  wire  [19:0]  pilot_data;
  wire          pilot_valid;
  logic [11:0]  phase_data    = '0;
  logic         phase_valid   = 1'b0;
  wire  [127:0] partial_data;
  wire          partial_valid;
  wire          partial_pilot;
  logic [95:0]  error_data    = '0;
  logic         error_valid   = 1'b0;
  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         shift_clk     = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [5:0]   scan_in       = '0;
  wire  [5:0]   scan_out;

  meq_antenna dut (
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_pilot     (sym_pilot),
    .antenna_index (antenna_index),
    .pilot_data    (pilot_data),
    .pilot_valid   (pilot_valid),
    .phase_data    (phase_data),
    .phase_valid   (phase_valid),
    .partial_data  (partial_data),
    .partial_valid (partial_valid),
    .partial_pilot (partial_pilot),
    .error_data    (error_data),
    .error_valid   (error_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .shift_clk     (shift_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  real period_ns      = 1.0;
  real ring_period_ns = 10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 10.0;
    #3.7;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  task automatic core_step();
    @(posedge core_clk);
    #(period_ns / 5.0);
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #1.0;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // ERROR REPORTING
  longint cycle  = 0;
  int     errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ShownErrors) $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // REFERENCE ARITHMETIC
  int sine [256];

  initial
    for (int i = 0; i < 256; i++)
      sine[i] = int'($floor(512.0 * $sin(3.14159265358979 / 2.0 * (real'(i) + 0.5) / 256.0) + 0.5));

  function automatic int saturate(input int value, input int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic void derotate(input int symbol_i, input int symbol_q, input logic [11:0] phase,
                                   output int rotated_i, output int rotated_q);
    int index;
    int sin_value;
    int cos_value;
    index = int'(phase[9:2]);
    case (phase[11:10])
      2'd0:    begin sin_value =  sine[index];       cos_value =  sine[255 - index]; end
      2'd1:    begin sin_value =  sine[255 - index]; cos_value = -sine[index];       end
      2'd2:    begin sin_value = -sine[index];       cos_value = -sine[255 - index]; end
      default: begin sin_value = -sine[255 - index]; cos_value =  sine[index];       end
    endcase
    rotated_i = saturate((symbol_i * cos_value + symbol_q * sin_value + 128) >>> 8, 12);
    rotated_q = saturate((symbol_q * cos_value - symbol_i * sin_value + 128) >>> 8, 12);
  endfunction

  function automatic int signed_field(input logic [11:0] bits);
    return int'(signed'(bits));
  endfunction

  function automatic int clamp(input int value, input int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  // MODEL STATE
  int tap_i [Streams][Taps];
  int tap_q [Streams][Taps];
  int line_i [Taps];
  int line_q [Taps];
  bit line_pilot [Taps];
  int model_mu     = MuShiftReset;
  bit model_freeze = 1'b0;

  logic [20:0] stored [BufferDepth];  // pilot flag, I, Q
  int          write_count = 0;
  int          read_count  = 0;

  // One record per read, by read number modulo MaxReads
  longint read_cycle       [MaxReads];
  bit     read_slot_pilot  [MaxReads];
  int     read_x_i         [MaxReads][Taps];
  int     read_x_q         [MaxReads][Taps];
  bit     read_x_pilot     [MaxReads][Taps];
  int     read_tap_i       [MaxReads][Streams][Taps];
  int     read_tap_q       [MaxReads][Streams][Taps];
  logic [95:0] read_error  [MaxReads];
  int     read_number      = 0;
  int     slot_queue   [$];
  int     tap_queue    [$];
  int     error_queue  [$];
  int     update_queue [$];

  function automatic void reset_model();
    for (int s = 0; s < Streams; s++)
      for (int t = 0; t < Taps; t++) begin
        tap_i[s][t] = (t == 0 && s == int'(antenna_index)) ? 16384 : 0;
        tap_q[s][t] = 0;
      end
    for (int t = 0; t < Taps; t++) begin
      line_i[t]     = 0;
      line_q[t]     = 0;
      line_pilot[t] = 1'b0;
    end
    write_count = 0;
    read_count  = 0;
    slot_queue.delete();
    tap_queue.delete();
    error_queue.delete();
    update_queue.delete();
  endfunction

  // LMS step of one read, on the taps as they stand
  function automatic void apply_update(input int number);
    int error_i;
    int error_q;
    int gradient_i;
    int gradient_q;
    int step_i;
    int step_q;
    int x_i;
    int x_q;
    for (int s = 0; s < Streams; s++) begin
      error_i = clamp(signed_field(read_error[number][24 * s + 12 +: 12]), 127);
      error_q = clamp(signed_field(read_error[number][24 * s +: 12]), 127);
      for (int t = 0; t < Taps; t++) begin
        if (read_slot_pilot[number] && t > 0 && read_x_pilot[number][t]) continue;
        x_i = read_x_i[number][t] >>> 4;
        x_q = read_x_q[number][t] >>> 4;
        gradient_i = error_i * x_i + error_q * x_q;
        gradient_q = error_q * x_i - error_i * x_q;
        step_i = (model_mu == 0) ? gradient_i : (gradient_i + (1 << (model_mu - 1))) >>> model_mu;
        step_q = (model_mu == 0) ? gradient_q : (gradient_q + (1 << (model_mu - 1))) >>> model_mu;
        if (!model_freeze) begin
          tap_i[s][t] = saturate(tap_i[s][t] + step_i, 18);
          tap_q[s][t] = saturate(tap_q[s][t] + step_q, 18);
        end
      end
    end
  endfunction

  function automatic logic [127:0] expected_partial(input int number);
    logic [127:0] partial;
    int sum_i;
    int sum_q;
    int weight_i;
    int weight_q;
    for (int s = 0; s < Streams; s++) begin
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < Taps; t++) begin
        weight_i = read_tap_i[number][s][t] >>> 6;
        weight_q = read_tap_q[number][s][t] >>> 6;
        sum_i += weight_i * read_x_i[number][t] - weight_q * read_x_q[number][t];
        sum_q += weight_i * read_x_q[number][t] + weight_q * read_x_i[number][t];
      end
      partial[32 * s + 16 +: 16] = 16'(saturate((sum_i + 128) >>> 8, 16));
      partial[32 * s +: 16]      = 16'(saturate((sum_q + 128) >>> 8, 16));
    end
    return partial;
  endfunction

  function automatic string partial_text(input logic [127:0] value);
    string text;
    text = "";
    for (int s = 0; s < Streams; s++)
      text = {text, $sformatf(" s%0d (%0d, %0d)", s, $signed(value[32 * s + 16 +: 16]), $signed(value[32 * s +: 16]))};
    return text;
  endfunction

  // STIMULUS CONTROLS
  bit     writes_on     = 1'b0;
  bit     pilots_on     = 1'b1;
  bit     reads_on      = 1'b0;
  bit     errors_zero   = 1'b1;
  bit     large_errors  = 1'b0;
  int     read_gap_min  = 2;
  int     read_gap_max  = 2;
  int     write_percent = 100;
  int     reset_request = 0;   // core reset cycles still to drive

  // CORE DRIVER
  // The driver plays the top: sym_data one cycle ahead of sym_valid, reads only in cycles without a
  // write and never in two cycles running, and the error of each read ErrorDelay cycles after it.
  longint drive_cycle     = 0;
  int     driven_writes   = 0;
  int     driven_reads    = 0;
  bit     symbol_next     = 1'b0;
  bit     pilot_next      = 1'b0;
  int     block_position  = 0;
  int     read_gap        = 0;
  int     next_gap        = 2;
  bit     previous_read   = 1'b0;
  longint error_due [$];

  function automatic logic [9:0] random_axis();
    if (random_range(0, 4) == 0) return 10'(random_word());
    return 10'(8 * (2 * random_range(-16, 15) + 1) + random_range(-6, 6));
  endfunction

  function automatic logic [11:0] random_error_axis();
    case (random_range(0, 9))
      0, 1:    return 12'(random_word());
      2, 3, 4: return 12'(random_range(-200, 200));
      default: return 12'(random_range(-24, 24));
    endcase
  endfunction

  function automatic void next_symbol();
    symbol_next = 1'b1;
    sym_data    = {random_axis(), random_axis()};
    pilot_next  = 1'b0;
    if (pilots_on) begin
      if (block_position < 4) pilot_next = 1'b1;
      block_position = (block_position + 1) % (PilotSpacing + 4);
    end
  endfunction

  initial begin : driver
    forever begin
      core_step();
      drive_cycle++;

      // Core reset
      if (reset_request > 0) begin
        reset_request--;
        core_rst_n    = 1'b0;
        sym_valid     = 1'b0;
        sym_pilot     = 1'(random_word());
        phase_valid   = 1'b0;
        phase_data    = 12'(random_word());
        error_valid   = 1'b0;
        error_data    = {3{32'(random_word())}};
        driven_writes = 0;
        driven_reads  = 0;
        previous_read = 1'b0;
        error_due.delete();
        // A symbol is put on sym_data in the last reset cycle, so the first cycle after the reset writes.
        symbol_next = 1'b0;
        if (reset_request == 0 && writes_on) next_symbol();
        else sym_data = 20'(random_word());
        continue;
      end
      core_rst_n = 1'b1;

      // Symbol write
      sym_valid = symbol_next;
      sym_pilot = symbol_next ? pilot_next : 1'(random_word());
      if (symbol_next) driven_writes++;
      symbol_next = 1'b0;
      if (!sym_valid && writes_on && driven_writes - driven_reads < BufferDepth - 32
          && random_range(0, 99) < write_percent)
        next_symbol();
      else
        sym_data = 20'(random_word());

      // Slot read
      phase_valid = 1'b0;
      phase_data  = 12'(random_word());
      read_gap++;
      if (reads_on && !sym_valid && !previous_read && read_gap >= next_gap
          && driven_writes - driven_reads >= ReadLag) begin
        phase_valid = 1'b1;
        driven_reads++;
        error_due.push_back(drive_cycle + ErrorDelay);
        read_gap = 0;
        next_gap = random_range(read_gap_min, read_gap_max);
      end
      previous_read = phase_valid;

      // Error of the read ErrorDelay cycles back
      error_valid = 1'b0;
      error_data  = {3{32'(random_word())}};
      if (error_due.size() > 0 && error_due[0] == drive_cycle) begin
        void'(error_due.pop_front());
        error_valid = 1'b1;
        error_data  = '0;
        if (!errors_zero)
          for (int s = 0; s < Streams; s++) begin
            error_data[24 * s + 12 +: 12] = large_errors ? 12'(random_range(-2047, 2047)) : random_error_axis();
            error_data[24 * s +: 12]      = large_errors ? 12'(random_range(-2047, 2047)) : random_error_axis();
          end
      end
    end
  end

  // CORE MONITOR
  // Outputs are judged against the value of the last slot (Hold), against zero (Zero), or not at all
  // (Free), which covers the cycles after a short reset of two or three cycles and after a reset with
  // a read in flight.
  typedef enum logic [1:0] {Free, Hold, Zero} partial_rule_t;

  partial_rule_t partial_rule = Free;
  string         rule_origin  = "start";
  logic [127:0]  last_slot    = '0;
  int            slot_tap_i [Streams][Taps];
  int            slot_tap_q [Streams][Taps];
  logic [19:0]   previous_sym_data = '0;
  logic [19:0]   pilot_expected [$];
  longint        last_read_cycle   = -1000;
  int            reset_length      = 0;
  bit            reset_judged      = 1'b0;
  bit            taps_moved        = 1'b0;
  bit            reset_seen        = 1'b0;

  int slot_count        = 0;
  int hold_checks       = 0;
  int zero_checks       = 0;
  int pilot_count       = 0;
  int judged_resets     = 0;
  int short_resets      = 0;
  int short_resets_moved = 0;
  int long_resets       = 0;
  int busy_resets       = 0;
  int moved_holds       = 0;  // hold cycles with the taps changed since the slot

  function automatic bit taps_differ();
    for (int s = 0; s < Streams; s++)
      for (int t = 0; t < Taps; t++)
        if ((tap_i[s][t] >>> 6) != (slot_tap_i[s][t] >>> 6) || (tap_q[s][t] >>> 6) != (slot_tap_q[s][t] >>> 6))
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_outputs();
    bit           slot_due;
    int           number;
    logic [127:0] expected;

    // Updates in the tap register by this cycle, and the taps that a read four cycles back uses
    while (update_queue.size() > 0 && read_cycle[update_queue[0] % MaxReads] + UpdateDelay <= cycle)
      apply_update(update_queue.pop_front() % MaxReads);
    if (tap_queue.size() > 0 && read_cycle[tap_queue[0] % MaxReads] + TapDelay == cycle) begin
      number = tap_queue.pop_front() % MaxReads;
      read_tap_i[number] = tap_i;
      read_tap_q[number] = tap_q;
    end

    // Slots
    if ($isunknown(partial_valid)) fail("partial_valid is unknown");
    slot_due = slot_queue.size() > 0 && read_cycle[slot_queue[0] % MaxReads] + SlotDelay == cycle;
    if (partial_valid === 1'b1) begin
      if (!slot_due) begin
        fail($sformatf("partial_valid with no read %0d cycles before", SlotDelay));
      end else begin
        number   = slot_queue.pop_front() % MaxReads;
        expected = expected_partial(number);
        if (partial_data !== expected)
          fail($sformatf("slot of the read in cycle %0d: partial_data%s, expected%s", read_cycle[number],
                         partial_text(partial_data), partial_text(expected)));
        if (partial_pilot !== read_slot_pilot[number])
          fail($sformatf("slot of the read in cycle %0d: partial_pilot %b, expected %b", read_cycle[number],
                         partial_pilot, read_slot_pilot[number]));
        slot_tap_i = read_tap_i[number];
        slot_tap_q = read_tap_q[number];
      end
      slot_count++;
      last_slot    = partial_data;
      partial_rule = Hold;
      rule_origin  = "between slots";
    end else begin
      if (slot_due) begin
        fail($sformatf("no slot %0d cycles after the read in cycle %0d", SlotDelay, read_cycle[slot_queue[0] % MaxReads]));
        void'(slot_queue.pop_front());
      end
      case (partial_rule)
        Hold: begin
          hold_checks++;
          if (taps_differ()) moved_holds++;
          if (partial_data !== last_slot)
            fail($sformatf("partial_data%s %s, where the last slot gave%s", partial_text(partial_data), rule_origin,
                           partial_text(last_slot)));
        end
        Zero: begin
          zero_checks++;
          if (partial_data !== '0)
            fail($sformatf("partial_data%s %s, where it must read zero", partial_text(partial_data), rule_origin));
        end
        default: ;
      endcase
    end

    // Pilot symbols
    if ($isunknown(pilot_valid)) fail("pilot_valid is unknown");
    if (pilot_valid === 1'b1) begin
      if (pilot_expected.size() == 0) fail($sformatf("pilot_valid with %h and no pilot symbol written", pilot_data));
      else if (pilot_data !== pilot_expected[0])
        fail($sformatf("pilot_data %h, expected the written pilot %h", pilot_data, pilot_expected[0]));
      if (pilot_expected.size() > 0) void'(pilot_expected.pop_front());
      pilot_count++;
    end
  endfunction

  function automatic void take_inputs();
    int number;
    int rotated_i;
    int rotated_q;

    // Written symbols
    if (sym_valid === 1'b1) begin
      stored[write_count % BufferDepth] = {sym_pilot, previous_sym_data};
      write_count++;
      if (sym_pilot) pilot_expected.push_back(previous_sym_data);
    end

    // Reads: derotate the oldest unread symbol and shift the regressor line
    if (phase_valid === 1'b1) begin
      if (read_count >= write_count) fail("the bench read an empty buffer");
      number = read_number % MaxReads;
      derotate(int'(signed'(stored[read_count % BufferDepth][19:10])), int'(signed'(stored[read_count % BufferDepth][9:0])),
               phase_data, rotated_i, rotated_q);
      for (int t = Taps - 1; t > 0; t--) begin
        line_i[t]     = line_i[t - 1];
        line_q[t]     = line_q[t - 1];
        line_pilot[t] = line_pilot[t - 1];
      end
      line_i[0]     = rotated_i;
      line_q[0]     = rotated_q;
      line_pilot[0] = stored[read_count % BufferDepth][20];
      read_cycle[number]      = cycle;
      read_slot_pilot[number] = line_pilot[0];
      read_x_i[number]        = line_i;
      read_x_q[number]        = line_q;
      read_x_pilot[number]    = line_pilot;
      read_error[number]      = '0;
      slot_queue.push_back(read_number);
      tap_queue.push_back(read_number);
      error_queue.push_back(read_number);
      read_number++;
      read_count++;
      last_read_cycle = cycle;
    end

    // Errors
    if (error_valid === 1'b1) begin
      if (error_queue.size() == 0 || read_cycle[error_queue[0] % MaxReads] + ErrorDelay != cycle) begin
        fail("the bench sent an error with no read behind it");
      end else begin
        number = error_queue.pop_front();
        read_error[number % MaxReads] = error_data;
        update_queue.push_back(number);
      end
    end
  endfunction

  // The first cycle of a reset: what has reached the taps since the last slot, then the model's reset
  function automatic void start_reset();
    reset_judged = (cycle - last_read_cycle > QuietCycles);
    taps_moved   = taps_differ();
    if (reset_judged && pilot_expected.size() > 0)
      fail($sformatf("%0d written pilot symbols never reached pilot_data", pilot_expected.size()));
    pilot_expected.delete();
    reset_model();
  endfunction

  function automatic void end_reset(input int length);
    if (!reset_judged) begin
      busy_resets++;
      partial_rule = Free;
      rule_origin  = $sformatf("after a core reset of %0d cycles with a read in flight", length);
      return;
    end
    judged_resets++;
    if (length == 1) begin
      short_resets++;
      if (taps_moved) short_resets_moved++;
      rule_origin = taps_moved ? "after a one-cycle core reset, with the taps changed since the slot"
                               : "after a one-cycle core reset";
    end else if (length >= 4) begin
      long_resets++;
      partial_rule = Zero;
      rule_origin  = $sformatf("after a core reset of %0d cycles", length);
    end else begin
      partial_rule = Free;
      rule_origin  = $sformatf("after a core reset of %0d cycles", length);
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && reset_length > 0) begin
      end_reset(reset_length);
      reset_length = 0;
    end

    // A reset acts on the edge that ends its first cycle, so that cycle's outputs are judged as usual.
    if (reset_seen && reset_length == 0) check_outputs();

    if (core_rst_n !== 1'b1) begin
      if (reset_length == 0) start_reset();
      reset_length++;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      take_inputs();
    end
    previous_sym_data = sym_data;
    cycle++;
  end

  // RING MONITOR
  logic [23:0] ring_packets [$];
  longint      ring_packet_edges [$];
  longint      ring_edge        = 0;
  longint      ring_first_edge  = 0;
  int          ring_bytes       = 0;
  logic [23:0] ring_word        = '0;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_rst_n === 1'b1 && $isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
    if (ring_out_valid === 1'b1) begin
      if (ring_bytes % 3 == 0) ring_first_edge = ring_edge;
      ring_word = {ring_word[15:0], ring_out_data};
      ring_bytes++;
      if (ring_bytes % 3 == 0) begin
        ring_packets.push_back(ring_word);
        ring_packet_edges.push_back(ring_first_edge);
      end
    end else begin
      ring_bytes = 0;
    end
  end

  // RING DRIVER
  // A node answers a packet for its own hop and passes any other on, one ring cycle later.
  function automatic logic [23:0] ring_outcome(input logic [23:0] packet, input logic [7:0] value);
    if (packet[23:22] >= 2'd2) return packet;
    if (packet[18:16] != 3'd0) return {packet[23:19], packet[18:16] - 3'd1, packet[15:0]};
    if (packet[23:22] == 2'd1) return {Response, packet[15:8], value};
    return {Response, packet[15:0]};
  endfunction

  task automatic ring_transfer(input logic [23:0] packet, input logic [7:0] value, input bit check_value,
                               output logic [23:0] response, input bit ends_ring_reset = 1'b0);
    longint      start_edge;
    logic [23:0] outcome;
    int          waited;
    ring_packets.delete();
    ring_packet_edges.delete();
    for (int i = 0; i < 3; i++) begin
      ring_step();
      ring_in_valid = 1'b1;
      ring_in_data  = packet[23 - 8 * i -: 8];
      if (i == 0 && ends_ring_reset) ring_rst_n = 1'b1;
      if (i == 0) start_edge = ring_edge + 1;
    end
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_data  = 8'(random_word());
    waited = 0;
    while (ring_packets.size() == 0 && waited < RingWait) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_packets.size() == 0) begin
      fail($sformatf("no packet on ring_out after ring packet %h", packet));
      response = 'x;
      return;
    end
    response = ring_packets.pop_front();
    outcome  = ring_outcome(packet, value);
    if (ring_packet_edges.pop_front() != start_edge + 1)
      fail($sformatf("ring packet %h did not leave ring_out one ring cycle after it entered", packet));
    if (check_value ? response !== outcome : response[23:8] !== outcome[23:8])
      fail($sformatf("ring packet %h came back as %h, not %h", packet, response, outcome));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [23:0] response;
    ring_transfer({8'h00, address, data}, 8'h00, 1'b1, response);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    logic [23:0] response;
    ring_transfer({8'h40, address, 8'(random_word())}, 8'h00, 1'b0, response);
    data = response[7:0];
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] value, input string what);
    logic [7:0] data;
    ring_read(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // SETTINGS
  int node_mu     = MuShiftReset;
  bit node_freeze = 1'b0;

  function automatic logic [7:0] live_value(input int mu, input bit freeze);
    return {2'b00, 1'b1, freeze, 4'(mu)};
  endfunction

  // Poll LIVE until the core holds the node's settings, then let the model take them.
  task automatic settle_live(input string what);
    logic [7:0] data;
    int         polls;
    polls = 0;
    data  = '0;
    while (polls < LivePolls && data !== live_value(node_mu, node_freeze)) begin
      ring_read(Live, data);
      polls++;
    end
    if (data !== live_value(node_mu, node_freeze)) begin
      fail($sformatf("%s: LIVE reads %h after %0d reads, expected %h", what, data, polls, live_value(node_mu, node_freeze)));
      return;
    end
    model_mu     = node_mu;
    model_freeze = node_freeze;
  endtask

  // Settings change with zero errors on the port, so no update is in flight when the core takes them.
  task automatic change_settings(input int mu, input bit freeze);
    errors_zero = 1'b1;
    core_wait(2 * UpdateDelay);
    if (mu != node_mu) ring_write(MuShift, 8'(mu));
    if (freeze != node_freeze) ring_write(Freeze, 8'(freeze));
    node_mu     = mu;
    node_freeze = freeze;
    settle_live("setting change");
    errors_zero = 1'b0;
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    reset_request = cycles;
    wait (reset_request == 0);
    @(posedge core_clk);
  endtask

  // Traffic stops QuietCycles or more before the reset, and pilots some cycles earlier still, so
  // that every written pilot has left pilot_data.
  task automatic quiet_reset(input int cycles);
    pilots_on      = 1'b0;
    block_position = 0;
    core_wait(random_range(0, 8));
    reads_on = 1'b0;
    core_wait(QuietCycles + random_range(2, 24));
    core_reset(cycles);
    recover();
  endtask

  task automatic busy_reset(input int cycles);
    pilots_on      = 1'b0;
    block_position = 0;
    core_wait(24);
    core_reset(cycles);
    recover();
  endtask

  // After a core reset the node sends its settings again, and errors stay zero until the core holds them.
  task automatic recover();
    errors_zero = 1'b1;
    pilots_on   = 1'b1;
    repeat (ResendWait) @(posedge ring_clk);
    settle_live("after a core reset");
    errors_zero = 1'b0;
    reads_on    = 1'b1;
  endtask

  task automatic traffic(input int cycles, input int gap_min, input int gap_max);
    read_gap_min = gap_min;
    read_gap_max = gap_max;
    reads_on     = 1'b1;
    core_wait(cycles);
  endtask

  // RING CHECKS
  task automatic ring_checks();
    logic [23:0] response;
    logic [7:0]  data;

    // Packets for later nodes, responses and reserved packets pass on
    ring_transfer({8'h02, MuShift, 8'h03}, 8'h00, 1'b1, response);
    ring_transfer({8'h4D, Freeze, 8'h01}, 8'h00, 1'b1, response);
    ring_transfer({8'h87, MuShift, 8'h0F}, 8'h00, 1'b1, response);
    ring_transfer({8'hC0, MuShift, 8'h0A}, 8'h00, 1'b1, response);

    // Unused and read-only addresses
    ring_write(Unused, 8'h5A);
    ring_expect(Unused, 8'h00, "unused address");
    ring_write(Live, 8'h00);
    ring_expect(Live, live_value(node_mu, node_freeze), "write to LIVE");

    // A short burst makes no access
    ring_step();
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h00;
    ring_step();
    ring_in_data  = MuShift;
    ring_step();
    ring_in_valid = 1'b0;
    repeat (4) ring_step();
    ring_expect(MuShift, 8'(node_mu), "short burst");
    ring_read(Freeze, data);
    if (data !== 8'(node_freeze)) fail($sformatf("FREEZE reads %h, expected %h", data, node_freeze));
  endtask

  // A ring reset alone: the node reads back reset values and the core keeps its settings. The first
  // ring cycle after the reset carries the first byte of a LIVE read.
  task automatic ring_reset_alone();
    logic [23:0] response;
    ring_step();
    ring_rst_n = 1'b0;
    repeat (random_range(0, 3)) ring_step();
    ring_transfer({8'h40, Live, 8'h00}, live_value(model_mu, model_freeze), 1'b1, response, 1'b1);
    node_mu     = MuShiftReset;
    node_freeze = 1'b0;
    ring_expect(MuShift, 8'(MuShiftReset), "after a ring reset");
    ring_expect(Freeze, 8'h00, "after a ring reset");
    ring_expect(Live, live_value(model_mu, model_freeze), "LIVE after a ring reset");
  endtask

  // WATCHDOG
  longint watchdog_limit = 40000;

  always @(posedge core_clk)
    if (cycle > watchdog_limit || errors > 4 * ShownErrors) begin
      if (cycle > watchdog_limit) $display("ERROR at %0.1f ns: watchdog after %0d core cycles", $realtime, cycle);
      finish_run();
    end

  task automatic finish_run();
    $display("RUN seed %0d, antenna %0d, mu %0d: %0d core cycles, %0d slots, %0d pilots, %0d hold and %0d zero checks",
             seed, antenna_index, step_choice, cycle, slot_count, pilot_count, hold_checks, zero_checks);
    $display("RESETS %0d judged (%0d of one cycle, %0d of them after a tap change; %0d of four or more), %0d with a read in flight",
             judged_resets, short_resets, short_resets_moved, long_resets, busy_resets);
    $display("HOLDS %0d hold cycles with the taps changed since the slot", moved_holds);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", errors);
    end
  endtask

  // POWER-UP
  // Both resets are low from time zero, before the first edge of either clock, and each is held for
  // four cycles of its own clock. +release picks the order: core_first (the default) releases
  // core_rst_n after four core cycles and ring_rst_n after four ring cycles, ring_first holds
  // core_rst_n four ring cycles past ring_rst_n, and together releases both at once. Run with the
  // simulator's random register start, the node's resend must then set LIVE to the reset step
  // size, and the traffic after it must match a model on that step size.
  localparam int PowerUpCycles = 4;   // cycles of each reset's own clock
  localparam int PowerUpWait   = 20;  // ring cycles from the last release to the first read

  task automatic power_up();
    string      order;
    logic [7:0] previous;
    logic [7:0] data;
    bit         settled;
    if (!$value$plusargs("release=%s", order)) order = "core_first";

    step_choice = MuShiftReset;

    // The taps of the last slot are only counted, but they must not start random.
    slot_tap_i = tap_i;
    slot_tap_q = tap_q;

    // Resets
    // core_rst_n is low from time zero, so the driver holds it for three more cycles to make four
    // edges. For the later core release the driver gets a long reset and then one last cycle.
    case (order)
      "core_first": begin
        reset_request = PowerUpCycles - 1;
        repeat (PowerUpCycles) ring_step();
        ring_rst_n = 1'b1;
      end
      "ring_first": begin
        reset_request = 1 << 20;
        repeat (PowerUpCycles) ring_step();
        ring_rst_n = 1'b1;
        repeat (PowerUpCycles) ring_step();
        @(negedge core_clk);
        reset_request = 1;
      end
      "together": begin
        reset_request = 1 << 20;
        repeat (PowerUpCycles) @(posedge ring_clk);
        @(negedge core_clk);
        reset_request = 1;
        wait (reset_request == 0);
        core_step();
        ring_rst_n = 1'b1;
      end
      default: begin
        fail($sformatf("no reset order named %s", order));
        return;
      end
    endcase
    wait (reset_request == 0);
    repeat (PowerUpWait) @(posedge ring_clk);

    // LIVE until two reads agree
    settled = 1'b0;
    ring_read(Live, previous);
    for (int i = 0; i < 8 && !settled; i++) begin
      ring_read(Live, data);
      settled = (data === previous);
      previous = data;
    end
    $display("POWER %s: LIVE %h", order, data);
    if (!settled) fail($sformatf("power-up, %s: LIVE never reads the same twice", order));
    else if (data !== live_value(MuShiftReset, 1'b0))
      fail($sformatf("power-up, %s: LIVE reads %h, expected %h", order, data, live_value(MuShiftReset, 1'b0)));

    // Traffic on the reset step size
    model_mu     = MuShiftReset;
    model_freeze = 1'b0;
    writes_on    = 1'b1;
    errors_zero  = 1'b0;
    traffic(600, 2, 4);
    pilots_on = 1'b0;
    core_wait(16);
    reads_on = 1'b0;
    core_wait(40);
    if (pilot_expected.size() > 0) fail($sformatf("%0d written pilot symbols never reached pilot_data", pilot_expected.size()));
  endtask

  // CAPTURE MODE
  // With test_mode high the ring domain runs on core_clk, and a transfer into the core is exact to
  // the cycle. Edges count from the one that takes the MU_SHIFT header. The MU_SHIFT write starts a
  // transfer at edge 3, and the FREEZE write right behind it waits for that transfer to end. The core
  // loads MU_SHIFT at edge 6, and a core reset on edges 7 and 8 drops its acknowledge. The node sees
  // the acknowledge high and then low, drops its request at edge 9 and raises it for FREEZE at edge 10.
  // The core leaves its reset at edge 9 and takes MU_SHIFT once more from the old request, which it
  // still sees high. It must then see the request low (edge 11) and high again (edge 12) before it
  // loads FREEZE at edge 13, and LIVE shows that two flops later. So a read whose header comes fewer
  // than CaptureHeld cycles after the writes must find FREEZE clear. A core that loads from the old
  // request shows FREEZE two cycles early.
  localparam int CaptureMu     = 3;
  localparam int CaptureReset  = 7;   // core cycles from the MU_SHIFT header to the core reset
  localparam int CaptureLength = 2;
  localparam int CaptureDelays = 12;
  localparam int CaptureHeld   = 8;
  localparam int CaptureWait   = 40;  // core cycles for a response or a transfer

  task automatic capture_byte(input bit valid, input logic [7:0] data);
    ring_in_valid = valid;
    ring_in_data  = valid ? data : 8'(random_word());
  endtask

  // Ring bytes in capture mode, on core_clk
  logic [23:0] capture_packets [$];
  int          capture_bytes = 0;
  logic [23:0] capture_word  = '0;

  always @(posedge core_clk)
    if (test_mode === 1'b1) begin
      if (ring_out_valid === 1'b1) begin
        capture_word = {capture_word[15:0], ring_out_data};
        capture_bytes++;
        if (capture_bytes % 3 == 0) capture_packets.push_back(capture_word);
      end else begin
        capture_bytes = 0;
      end
    end

  task automatic capture_response(input logic [23:0] packet, output logic [7:0] data);
    logic [23:0] response;
    int          waited;
    capture_byte(1'b0, 8'h00);
    waited = 0;
    while (capture_packets.size() == 0 && waited < CaptureWait) begin
      core_step();
      waited++;
    end
    if (capture_packets.size() == 0) begin
      fail($sformatf("capture mode: no response to ring packet %h", packet));
      data = 'x;
      return;
    end
    response = capture_packets.pop_front();
    data     = response[7:0];
    if (response[23:8] !== {Response, packet[15:8]})
      fail($sformatf("capture mode: ring packet %h came back as %h", packet, response));
  endtask

  task automatic capture_read(input logic [7:0] address, output logic [7:0] data);
    logic [23:0] packet;
    packet = {8'h40, address, 8'(random_word())};
    capture_packets.delete();
    for (int i = 0; i < 3; i++) begin
      capture_byte(1'b1, packet[23 - 8 * i -: 8]);
      core_step();
    end
    capture_response(packet, data);
  endtask

  task automatic capture_settled(output logic [7:0] data);
    logic [7:0] previous;
    capture_read(Live, previous);
    for (int i = 0; i < 8; i++) begin
      capture_read(Live, data);
      if (data === previous) return;
      previous = data;
    end
    fail("capture mode: LIVE never reads the same twice");
  endtask

  // Both resets and the resend of the reset values, then the two writes, the core reset and a LIVE
  // read whose header comes delay cycles after the writes
  task automatic capture_case(input int delay, output logic [7:0] early, output logic [7:0] live);
    logic [47:0] writes;
    logic [23:0] packet;
    ring_rst_n = 1'b0;
    @(negedge core_clk);
    reset_request = 4;
    wait (reset_request == 0);
    core_step();
    ring_rst_n = 1'b1;
    repeat (CaptureWait) core_step();
    capture_settled(live);
    if (live !== live_value(MuShiftReset, 1'b0))
      fail($sformatf("capture mode, delay %0d: LIVE %h after both resets, expected %h", delay, live,
                     live_value(MuShiftReset, 1'b0)));

    writes = {8'h00, MuShift, 8'(CaptureMu), 8'h00, Freeze, 8'h01};
    packet = {8'h40, Live, 8'(random_word())};
    capture_packets.delete();
    for (int c = 0; c < 9 + delay; c++) begin
      if (c < 6) capture_byte(1'b1, writes[47 - 8 * c -: 8]);
      else if (c >= 6 + delay) capture_byte(1'b1, packet[23 - 8 * (c - 6 - delay) -: 8]);
      else capture_byte(1'b0, 8'h00);
      // The driver starts a requested reset one edge late, so the request goes in a cycle ahead.
      if (c == CaptureReset - 1) begin
        @(negedge core_clk);
        reset_request = CaptureLength;
      end
      core_step();
    end
    capture_byte(1'b0, 8'h00);
    repeat (CaptureWait) core_step();
    if (capture_packets.size() != 3) begin
      fail($sformatf("capture mode, delay %0d: %0d ring packets for two writes and a read", delay, capture_packets.size()));
      early = 'x;
    end else begin
      early = capture_packets[2][7:0];
      if (capture_packets[2][23:8] !== {Response, Live})
        fail($sformatf("capture mode, delay %0d: LIVE read came back as %h", delay, capture_packets[2]));
    end

    capture_settled(live);
  endtask

  task automatic capture();
    logic [7:0] early;
    logic [7:0] live;
    string      pattern;
    int         set_from;
    watchdog_limit = 2 * CaptureDelays * (8 * CaptureWait);
    pattern  = "";
    set_from = -1;
    for (int delay = 0; delay < CaptureDelays; delay++) begin
      capture_case(delay, early, live);
      pattern = {pattern, $sformatf(" %h", early)};
      if (live !== live_value(CaptureMu, 1'b1))
        fail($sformatf("capture mode, delay %0d: LIVE settles at %h, expected %h", delay, live,
                       live_value(CaptureMu, 1'b1)));
      if (early[4] === 1'b1) begin
        if (set_from < 0) set_from = delay;
        if (delay < CaptureHeld)
          fail($sformatf("capture mode, delay %0d: LIVE %h shows FREEZE before the core has seen the request low", delay,
                         early));
      end else if (set_from >= 0) begin
        fail($sformatf("capture mode, delay %0d: LIVE %h clears FREEZE again after delay %0d", delay, early, set_from));
      end
    end
    $display("CAPTURE LIVE by read delay:%s", pattern);
    if (set_from < 0) fail("capture mode: no read delay shows FREEZE set");
  endtask

  // RUN
  int seed        = 1;
  int step_choice = 0;

  // Lengths of the judged core resets, in cycles
  int reset_plan [12] = '{1, 4, 1, 2, 1, 3, 1, 0, 1, 5, 1, 4};

  initial begin : run
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state  = 32'h9e37_79b9 ^ (32'(seed) * 32'h0100_0193);
    void'(random_word());
    antenna_index = 2'(seed);
    step_choice   = random_range(0, 5);
    write_percent = random_range(75, 100);
    reset_plan[7] = random_range(6, 20);
    reset_model();

    if ($test$plusargs("test=power_up")) begin
      power_up();
      finish_run();
    end

    if ($test$plusargs("test=capture")) begin
      test_mode     = 1'b1;
      reset_request = 4;
      capture();
      finish_run();
    end

    // Power-up
    reset_request = 12;
    repeat (3) ring_step();
    ring_rst_n = 1'b1;
    wait (reset_request == 0);
    writes_on = 1'b1;
    recover();
    change_settings(step_choice, 1'b0);

    // Full rate, then sparse reads with updates landing between slots
    traffic(400, 2, 2);
    traffic(400, 3, 30);
    ring_checks();

    foreach (reset_plan[i]) begin
      traffic(random_range(100, 200), 2, (i % 2 == 0) ? 4 : 24);
      if (reset_plan[i] == 1) begin
        large_errors = 1'b1;
        traffic(40, 12, 20);
        large_errors = 1'b0;
      end
      quiet_reset(reset_plan[i]);
    end

    // Frozen taps, across a one-cycle reset too
    change_settings(step_choice, 1'b1);
    traffic(400, 2, 16);
    quiet_reset(1);
    traffic(200, 2, 8);
    change_settings(step_choice, 1'b0);

    // A ring reset in traffic, then a core reset that reloads the reset step size
    traffic(200, 2, 6);
    ring_reset_alone();
    traffic(300, 2, 6);
    quiet_reset(1);
    traffic(200, 2, 6);

    // Core resets with reads in flight
    busy_reset(5);
    traffic(300, 2, 4);
    busy_reset(12);
    traffic(300, 2, 10);

    // Drain
    pilots_on = 1'b0;
    core_wait(16);
    reads_on = 1'b0;
    core_wait(40);
    if (pilot_expected.size() > 0) fail($sformatf("%0d written pilot symbols never reached pilot_data", pilot_expected.size()));
    if (short_resets_moved == 0) fail("no one-cycle core reset came after a tap change");
    finish_run();
  end

endmodule
