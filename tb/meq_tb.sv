`timescale 1ns/1ps

// Self-checking testbench of meq_top against the reference model's cases.
module meq_tb;

  // SIZES
  localparam int MaxLines      = 1 << 18;
  localparam int MaxBeats      = 1 << 17;
  localparam int MaxEvents     = 4096;
  localparam int MaxIntervals  = 8192;
  localparam int MaxStalls     = 4096;
  localparam int ShownErrors   = 8;
  localparam int RingDelay     = 6;   // ring cycles from ring_in to ring_out
  localparam int ResponseWait  = 40;  // ring cycles
  localparam int ProgramWait   = 400; // core cycles after the index 0 events
  localparam int DrainIdle     = 2000;
  localparam int DrainTail     = 300;
  localparam int BufferSlots   = 256;
  localparam int LongStall     = 256; // core cycles of fec_ready low
  localparam int TransferReads = 12;  // LIVE reads behind three quick writes

  // RING ADDRESSES
  localparam logic [7:0] Spacing          = 8'h00;
  localparam logic [7:0] Commit           = 8'h01;
  localparam logic [7:0] Status           = 8'h02;
  localparam logic [7:0] LiveSpacing      = 8'h03;
  localparam logic [7:0] CommittedSpacing = 8'h04;
  localparam logic [7:0] CoeffC0          = 8'h10;
  localparam logic [7:0] CoeffC1          = 8'h20;
  localparam logic [7:0] CoeffC2          = 8'h30;
  localparam logic [7:0] MuShift          = 8'h00;
  localparam logic [7:0] Freeze           = 8'h01;
  localparam logic [7:0] Live             = 8'h02;

  localparam int         MuShiftReset      = 6;
  localparam logic [7:0] StatusConfigValid = 8'h10;
  localparam logic [7:0] LiveConfigValid   = 8'h20;
  localparam logic [7:0] LiveFreeze        = 8'h10;
  localparam logic [7:0] Response          = 8'h87;

  // DESIGN PORTS
  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [79:0]  fe_data       = '0;
  logic         fe_valid      = 1'b0;
  logic         fe_pilot      = 1'b0;
  wire  [95:0]  fec_data;
  wire          fec_valid;
  logic         fec_ready     = 1'b1;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic         shift_clk_ph0 = 1'b0;
  logic         shift_clk_ph1 = 1'b0;
  logic         shift_clk_ph2 = 1'b0;
  logic         shift_clk_ph3 = 1'b0;
  logic         shift_clk_ph4 = 1'b0;
  logic [27:0]  scan_in       = '0;
  wire  [27:0]  scan_out;

  meq_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fe_data        (fe_data),
    .fe_valid       (fe_valid),
    .fe_pilot       (fe_pilot),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .fec_ready      (fec_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .shift_clk_ph0  (shift_clk_ph0),
    .shift_clk_ph1  (shift_clk_ph1),
    .shift_clk_ph2  (shift_clk_ph2),
    .shift_clk_ph3  (shift_clk_ph3),
    .shift_clk_ph4  (shift_clk_ph4),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  real period_ns      = 1.0;
  real ring_period_ns = 10.0;
  real ring_drift_ns  = 0.0;  // added to every ring period while set

  bit  core_clock_held     = 1'b0;  // low from the next falling edge
  bit  ring_clock_held     = 1'b0;
  bit  ring_clock_in_shift = 1'b0;  // ring_clk runs although test_mode is high

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      if (!core_clock_held || core_clk) core_clk = ~core_clk;
    end
  end

  // The ring clock starts 3.7 ns late, so at the default 10 ns its edges never meet a core edge. A
  // +ring_period_ns that is not a whole number of core periods, or the drift of the sliding transfers,
  // lets the phase slide, and edges can then meet. The bench does not race there, because every port is
  // driven a fixed time after an edge of its own clock and sampled on that clock alone, and the
  // stimulus position that the ring-side player reads passes a register on the core clock. The ring
  // clock stands still in capture mode, where core_clk clocks the ring domain.
  initial begin
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 10.0;
    #3.7;
    forever begin
      #((ring_period_ns + ring_drift_ns) / 2.0);
      if ((test_mode !== 1'b1 || ring_clock_in_shift) && (!ring_clock_held || ring_clk)) ring_clk = ~ring_clk;
    end
  end

  // Inputs change a fifth of a period after the rising edge, clear of any gated clock in the design.
  task automatic core_step();
    @(posedge core_clk);
    #(period_ns / 5.0);
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #1.0;
  endtask

  // ERROR REPORTING
  longint watchdog_limit = 1000000;
  int errors       = 0;
  int case_errors  = 0;
  int shown_errors = 0;

  function automatic void fail(input string text);
    errors++;
    case_errors++;
    if (shown_errors < 4 * ShownErrors) begin
      shown_errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  // CASE DATA
  logic [87:0] stimulus [MaxLines];
  logic [47:0] events   [MaxEvents];
  logic [95:0] expected [MaxBeats];
  logic [31:0] lengths  [3];
  int          line_count  = 0;
  int          event_count = 0;
  int          beat_count  = 0;
  int          split_index = 0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string stem;
    stem = {"tests/cases/", name};
    loaded = 1'b0;
    foreach (lengths[i]) lengths[i] = '1;
    foreach (events[i]) events[i] = '1;
    if (!file_exists({stem, ".len.hex"}) || !file_exists({stem, ".stim.hex"})
        || !file_exists({stem, ".evt.hex"}) || !file_exists({stem, ".exp.hex"})) begin
      fail($sformatf("case %s: a case file is missing in tests/cases", name));
      return;
    end
    $readmemh({stem, ".len.hex"}, lengths);
    line_count  = int'(lengths[0]);
    beat_count  = int'(lengths[1]);
    split_index = int'(lengths[2]);
    if ($isunknown(lengths[2]) || lengths[2] === '1 || lengths[0] > MaxLines || lengths[1] > MaxBeats
        || lengths[2] > lengths[1]) begin
      fail($sformatf("case %s: unusable lengths %h %h %h", name, lengths[0], lengths[1], lengths[2]));
      return;
    end
    $readmemh({stem, ".stim.hex"}, stimulus);
    $readmemh({stem, ".evt.hex"}, events);
    if (beat_count > 0) $readmemh({stem, ".exp.hex"}, expected);
    event_count = 0;
    while (event_count < MaxEvents && events[event_count] !== '1) event_count++;
    if (event_count == 0) begin
      fail($sformatf("case %s: no events", name));
      return;
    end
    for (int i = 1; i < event_count; i++)
      if (events[i][47:24] < events[i - 1][47:24]) begin
        fail($sformatf("case %s: events out of order at line %0d", name, i));
        return;
      end
    loaded = 1'b1;
  endtask

  // CORE MONITOR
  // Port history of core_rst_n as sampled on the last edges; index 0 is this edge.
  logic [3:0]  core_reset_history = 4'b1111;
  bit          core_reset_seen    = 1'b0;
  longint      core_cycle         = 0;
  bit          previous_valid     = 1'b0;
  bit          previous_ready     = 1'b1;
  logic [95:0] previous_data      = '0;
  bit          playing            = 1'b0;
  int          reset_segment      = 0;

  logic [95:0] moved_data    [MaxBeats];
  longint      moved_cycle   [MaxBeats];
  realtime     moved_time    [MaxBeats];
  int          moved_segment [MaxBeats];
  int          moved_count   = 0;
  int          segment_moved = 0;
  int          stall_count   = 0;
  longint      stall_start   [MaxStalls];
  longint      stall_length  [MaxStalls];
  int          stall_moved   [MaxStalls];
  bit          in_stall      = 1'b0;
  longint      run_start_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_reset_history = {core_reset_history[2:0], core_rst_n};
    if (core_reset_history[3] === 1'b0) core_reset_seen = 1'b1;

    // Valid low in reset
    if (core_reset_history[3] === 1'b0) begin
      if (fec_valid !== 1'b0) fail($sformatf("fec_valid is %b during a core reset or in the cycle after it", fec_valid));
    end else if (core_reset_seen) begin
      if ($isunknown(fec_valid)) fail("fec_valid is unknown");
      else if (fec_valid && $isunknown(fec_data)) fail($sformatf("fec_data is unknown on a beat: %h", fec_data));

      // Offered beat held
      if (previous_valid && !previous_ready) begin
        if (fec_valid !== 1'b1) fail("fec_valid fell before the offered beat moved");
        else if (fec_data !== previous_data)
          fail($sformatf("offered beat changed before it moved: %h then %h", previous_data, fec_data));
      end
    end

    // Moved beats
    if (fec_valid === 1'b1 && fec_ready === 1'b1 && core_reset_history[3] !== 1'b0) begin
      if (moved_count < MaxBeats) begin
        moved_data[moved_count]    = fec_data;
        moved_cycle[moved_count]   = core_cycle;
        moved_time[moved_count]    = $realtime;
        moved_segment[moved_count] = reset_segment;
      end
      moved_count++;
      segment_moved++;
    end

    // Stalls of fec_ready
    if (playing && fec_ready === 1'b0) begin
      if (!in_stall && stall_count < MaxStalls) begin
        stall_start[stall_count]  = core_cycle;
        stall_length[stall_count] = 0;
        stall_moved[stall_count]  = moved_count;
        stall_count++;
      end
      in_stall = 1'b1;
      if (stall_count > 0) stall_length[stall_count - 1]++;
    end else begin
      in_stall = 1'b0;
    end

    // A core reset starts a new segment on the edge that resets the design, because a beat can
    // still move there and a one-cycle reset has ended at the port by then.
    if (playing && core_reset_history[3:2] === 2'b10) begin
      reset_segment++;
      segment_moved = 0;
    end

    previous_valid = (fec_valid === 1'b1) && core_reset_history[3] !== 1'b0;
    previous_ready = (fec_ready === 1'b1);
    previous_data  = fec_data;
  end

  // RING MONITOR
  logic [3:0]  ring_reset_history = 4'b1111;
  bit          ring_reset_seen    = 1'b0;
  longint      ring_edge          = 0;
  int          input_bytes        = 0;
  longint      input_start        = 0;
  int          output_bytes       = 0;
  longint      output_start       = 0;
  logic [23:0] output_packet      = '0;
  longint      sent_edges [$];
  logic [23:0] received_packets [$];
  longint      received_delays  [$];
  int          ring_packets       = 0;
  int          fragment_bytes     = 0;

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_reset_history = {ring_reset_history[2:0], ring_rst_n};
    if (ring_reset_history[3] === 1'b0) ring_reset_seen = 1'b1;

    // Input packets that the top's node takes
    if (ring_reset_history[2] === 1'b1 && ring_in_valid === 1'b1) begin
      if (input_bytes % 3 == 0) input_start = ring_edge;
      input_bytes++;
      if (input_bytes % 3 == 0) sent_edges.push_back(input_start);
    end else begin
      input_bytes = 0;
    end

    // Output packets
    if (ring_reset_history[3] === 1'b0) begin
      if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid is %b during a ring reset", ring_out_valid));
      output_bytes = 0;
      sent_edges.delete();
    end else if (ring_reset_seen) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) fail("ring_out_data is unknown on a valid byte");
        if (output_bytes % 3 == 0) output_start = ring_edge;
        output_packet = {output_packet[15:0], ring_out_data};
        output_bytes++;
        if (output_bytes % 3 == 0) begin
          ring_packets++;
          received_packets.push_back(output_packet);
          if (sent_edges.size() == 0) begin
            fail($sformatf("packet %h left ring_out with no packet sent", output_packet));
            received_delays.push_back(-1);
          end else begin
            received_delays.push_back(output_start - sent_edges.pop_front());
          end
        end
      end else begin
        // A node passes a short burst on before it can tell that it is short, so one may come out.
        if (output_bytes < 3) fragment_bytes += output_bytes;
        else if (output_bytes % 3 != 0) fail($sformatf("ring_out burst of %0d bytes", output_bytes));
        output_bytes = 0;
      end
    end
  end

  // RING DRIVER
  function automatic logic [23:0] ring_outcome(input logic [23:0] packet);
    logic [1:0] command;
    logic [2:0] hop;
    command = packet[23:22];
    hop     = packet[18:16];
    if (command >= 2) return packet;
    if (hop <= 4) return {Response, packet[15:0]};
    return {packet[23:19], hop - 3'd5, packet[15:0]};
  endfunction

  task automatic ring_drive(input logic [47:0] bytes, input int count);
    for (int i = 0; i < count; i++) begin
      ring_step();
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[47 - 8 * i -: 8];
    end
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_receive(input logic [23:0] packet, output logic [23:0] response);
    logic [23:0] outcome;
    longint      delay;
    int          waited;
    waited = 0;
    while (received_packets.size() == 0 && waited < ResponseWait) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received_packets.size() == 0) begin
      fail($sformatf("no response to ring packet %h", packet));
      response = 'x;
      return;
    end
    response = received_packets.pop_front();
    delay    = received_delays.pop_front();
    outcome  = ring_outcome(packet);
    if (delay != longint'(RingDelay)) fail($sformatf("ring packet %h took %0d ring cycles, not %0d", packet, delay, RingDelay));
    if (packet[23:22] == 2'd1 && packet[18:16] <= 4) begin
      if (response[23:8] !== outcome[23:8]) fail($sformatf("ring read %h came back as %h", packet, response));
    end else begin
      if (response !== outcome) fail($sformatf("ring packet %h came back as %h, not %h", packet, response, outcome));
    end
  endtask

  task automatic ring_transfer(input logic [23:0] packet, output logic [23:0] response);
    ring_drive({packet, 24'h0}, 3);
    ring_receive(packet, response);
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [7:0] data);
    logic [23:0] response;
    ring_transfer({5'b00000, 3'(hop), address, data}, response);
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [7:0] data);
    logic [23:0] response;
    ring_transfer({5'b01000, 3'(hop), address, 8'h00}, response);
    data = response[7:0];
  endtask

  task automatic expect_masked(input int hop, input logic [7:0] address, input logic [7:0] mask,
                               input logic [7:0] value, input string label);
    logic [7:0] data;
    ring_read(hop, address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: hop %0d address %h reads %h, not %h under mask %h", label, hop, address, data, value, mask));
  endtask

  task automatic expect_read(input int hop, input logic [7:0] address, input logic [7:0] value, input string label);
    expect_masked(hop, address, 8'hFF, value, label);
  endtask

  // Reads until the masked value shows, at most tries times.
  task automatic poll_read(input int hop, input logic [7:0] address, input logic [7:0] mask,
                           input logic [7:0] value, input int tries, input string label);
    logic [7:0] data;
    for (int i = 0; i < tries; i++) begin
      ring_read(hop, address, data);
      if ((data & mask) === (value & mask)) return;
    end
    fail($sformatf("%s: hop %0d address %h still reads %h, waiting for %h under mask %h",
                   label, hop, address, data, value, mask));
  endtask

  // Live registers pass per-bit synchronizers, so they are read until two reads agree.
  task automatic expect_settled(input int hop, input logic [7:0] address, input logic [7:0] value,
                                input string label);
    logic [7:0] previous;
    logic [7:0] data;
    ring_read(hop, address, previous);
    for (int i = 0; i < 8; i++) begin
      ring_read(hop, address, data);
      if (data === previous) begin
        if (data !== value) fail($sformatf("%s: hop %0d address %h reads %h, not %h", label, hop, address, data, value));
        return;
      end
      previous = data;
    end
    fail($sformatf("%s: hop %0d address %h never reads the same twice", label, hop, address));
  endtask

  task automatic expect_silence(input int cycles, input string label);
    fragment_bytes = 0;
    repeat (cycles) @(posedge ring_clk);
    if (fragment_bytes > 0) $display("NOTE %s: %0d bytes of it passed the ring", label, fragment_bytes);
    if (received_packets.size() != 0) begin
      fail($sformatf("%s: packet %h left the ring", label, received_packets[0]));
      received_packets.delete();
      received_delays.delete();
    end
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    core_step();
    core_rst_n = 1'b0;
    repeat (cycles) core_step();
    core_rst_n = 1'b1;
    repeat (2) core_step();
  endtask

  // Returns one edge before the reset ends, so that a following ring_drive puts its first byte into the
  // first ring cycle after the reset.
  task automatic ring_reset(input int cycles);
    ring_step();
    ring_rst_n = 1'b0;
    repeat (cycles) ring_step();
    ring_rst_n = 1'b1;
    ring_step();
  endtask

  task automatic reset_both();
    core_step();
    fe_valid  = 1'b0;
    fe_pilot  = 1'b0;
    fe_data   = '0;
    fec_ready = 1'b1;
    fork
      core_reset(40);
      ring_reset(4);
    join
    received_packets.delete();
    received_delays.delete();
  endtask

  // SHIFT HOLD
  // With +shift_hold the case stops halfway: all clocks stop low, scan_en and test_mode rise as in
  // shift, and core_clk and ring_clk run with the phase clocks held low and the symbol inputs held.
  // The clocks then stop again, both test inputs fall, and the stimulus resumes at the next line. No
  // clock may reach a flop meanwhile, so the outputs stand still through the hold and the case's
  // beats must match the model exactly.
  localparam int         HoldCycles = 200;    // core cycles, twenty ring cycles
  localparam logic [7:0] HoldByte   = 8'h38;  // repeated, a write of 8'h38 to the top's C2[8]

  bit shift_hold_on = 1'b0;

  initial shift_hold_on = $test$plusargs("shift_hold");

  function automatic logic [133:0] output_ports();
    return {fec_data, fec_valid, ring_out_data, ring_out_valid, scan_out};
  endfunction

  // Clocks and test inputs change a quarter period after a core step, clear of the core edges and, at
  // the default periods, of the ring edges too.
  task automatic stop_clocks();
    #(period_ns / 4.0);
    core_clock_held = 1'b1;
    ring_clock_held = 1'b1;
    #(ring_period_ns);
    if (core_clk !== 1'b0 || ring_clk !== 1'b0)
      fail($sformatf("shift hold: clocks not stopped low, core_clk %b, ring_clk %b", core_clk, ring_clk));
  endtask

  // The ring domain runs alone here, so the core stands still.
  task automatic read_held_address(output logic [7:0] data);
    ring_clock_held = 1'b0;
    ring_read(0, HoldByte, data);
    stop_clocks();
  endtask

  task automatic shift_hold();
    logic [133:0] outputs;
    logic [7:0]   staged_before;
    logic [7:0]   staged_after;
    int           moved;
    int           segment;
    int           changed;
    int           edges;

    // Into shift
    stop_clocks();
    read_held_address(staged_before);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    #(period_ns);
    outputs = output_ports();
    moved   = moved_count;
    segment = segment_moved;

    // The ring is idle here, so a ring domain that is clocked in shift would not show at the ports.
    // A valid byte stands on ring_in through the hold instead, which such a domain in the top takes
    // as writes of C2[8], and that register is read before and after the hold.
    edges         = sent_edges.size();
    ring_in_valid = 1'b1;
    ring_in_data  = HoldByte;

    // Functional clocks through the shift
    ring_clock_in_shift = 1'b1;
    core_clock_held     = 1'b0;
    ring_clock_held     = 1'b0;
    changed             = 0;
    repeat (HoldCycles) begin
      @(posedge core_clk);
      #(period_ns / 5.0);
      if (output_ports() !== outputs) begin
        if (changed == 0)
          fail($sformatf("shift hold: outputs changed with scan_en high, %h then %h", outputs, output_ports()));
        changed++;
      end
    end

    // Out of shift
    stop_clocks();
    ring_clock_in_shift = 1'b0;
    ring_in_valid       = 1'b0;
    ring_in_data        = '0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    #(period_ns);
    if (output_ports() !== outputs) fail("shift hold: outputs differ after scan_en fell");

    // The monitors count handshakes and ring bytes at the ports, but nothing moves in shift.
    moved_count   = moved;
    segment_moved = segment;
    while (sent_edges.size() > edges) void'(sent_edges.pop_back());

    read_held_address(staged_after);
    if (staged_after !== staged_before)
      fail($sformatf("shift hold: C2[8] reads %h after the hold, %h before it", staged_after, staged_before));
    core_clock_held = 1'b0;
    ring_clock_held = 1'b0;
    $display("HOLD at line %0d, %0d beats moved before it, %0d core cycles in shift, %0d with changed outputs",
             line_count / 2, moved, HoldCycles, changed);
  endtask

  // EVENTS
  int          stimulus_cycle = -1;
  bit          stimulus_done  = 1'b0;
  int          ring_view_cycle = -1;
  bit          ring_view_done  = 1'b0;

  // The ring-side player reads the stimulus position as the last core edge left it. A core step and a
  // ring step can end at the same time, and the order of the two processes must not move an event.
  always @(posedge core_clk) begin
    ring_view_cycle <= stimulus_cycle;
    ring_view_done  <= stimulus_done;
  end

  function automatic bit is_core_reset(input logic [47:0] event_word);
    return event_word[23:16] == 8'hC0;
  endfunction

  function automatic bit is_ring_reset(input logic [47:0] event_word);
    return event_word[23:16] == 8'hC1;
  endfunction

  function automatic bit is_read_check(input logic [47:0] event_word);
    return event_word[23:16] == 8'hC2;
  endfunction

  task automatic apply_ring_event(input logic [47:0] event_word);
    logic [23:0] response;
    if (is_ring_reset(event_word)) begin
      ring_reset(int'(event_word[15:0]));
    end else if (is_read_check(event_word)) begin
      expect_settled(0, event_word[15:8], event_word[7:0],
                     $sformatf("read check at line %0d", event_word[47:24]));
    end else begin
      ring_transfer(event_word[23:0], response);
    end
  endtask

  task automatic play_ring_events(input int first);
    for (int i = first; i < event_count; i++) begin
      if (is_core_reset(events[i])) continue;
      while (ring_view_cycle < int'(events[i][47:24]) && !ring_view_done) ring_step();
      apply_ring_event(events[i]);
    end
  endtask

  task automatic play_lines(input int first, output int core_resets);
    int next_event;
    int release_cycle;
    next_event    = first;
    release_cycle = -1;
    core_resets   = 0;
    for (int line = 0; line < line_count || release_cycle >= line; line++) begin
      if (shift_hold_on && line == line_count / 2) shift_hold();
      stimulus_cycle = line;
      if (line == release_cycle) core_rst_n = 1'b1;
      while (next_event < event_count && int'(events[next_event][47:24]) <= line) begin
        if (is_core_reset(events[next_event])) begin
          core_rst_n    = 1'b0;
          release_cycle = line + int'(events[next_event][15:0]);
          core_resets++;
        end
        next_event++;
      end
      if (line < line_count) begin
        fec_ready = stimulus[line][82];
        fe_pilot  = stimulus[line][81];
        fe_valid  = stimulus[line][80];
        fe_data   = stimulus[line][79:0];
      end else begin
        fec_ready = 1'b1;
        fe_pilot  = 1'b0;
        fe_valid  = 1'b0;
        fe_data   = '0;
      end
      core_step();
    end
    fec_ready = 1'b1;
    fe_pilot  = 1'b0;
    fe_valid  = 1'b0;
    fe_data   = '0;
    stimulus_done = 1'b1;
  endtask

  // BEAT CHECKS
  int mismatches  = 0;
  int missing     = 0;
  int shown_beats = 0;

  function automatic void beat_mismatch(input int seen_index, input int expected_index, input string label);
    mismatches++;
    if (shown_beats < ShownErrors) begin
      shown_beats++;
      $display("MISMATCH %s beat %0d (cycle %0d): expected exp[%0d] %h, seen %h", label, seen_index,
               moved_cycle[seen_index] - run_start_cycle, expected_index,
               expected_index < beat_count ? expected[expected_index] : 96'hx, moved_data[seen_index]);
    end
  endfunction

  // Compares moved[first .. first+count) with exp[from .. from+count).
  function automatic int count_differences(input int first, input int from, input int count);
    int differences;
    differences = 0;
    for (int i = 0; i < count; i++)
      if (moved_data[first + i] !== expected[from + i]) differences++;
    return differences;
  endfunction

  function automatic void check_exact(input int first, input int count, input int from, input string label);
    for (int i = 0; i < count && from + i < beat_count; i++)
      if (moved_data[first + i] !== expected[from + i]) beat_mismatch(first + i, from + i, label);
    if (count < beat_count - from) begin
      missing += beat_count - from - count;
      fail($sformatf("%s: %0d beats moved, %0d expected", label, count, beat_count - from));
    end else if (count > beat_count - from) begin
      fail($sformatf("%s: %0d beats moved, only %0d expected", label, count, beat_count - from));
    end
  endfunction

  // One contiguous run of dropped beats, behind a stall that let the buffer fill.
  function automatic void check_with_drop(input string label);
    int gap;
    int start;
    int stall;
    int kept;
    gap   = beat_count - moved_count;
    start = 0;
    while (start < moved_count && moved_data[start] === expected[start]) start++;
    if (start == moved_count) begin
      check_exact(0, moved_count, 0, label);
      return;
    end
    if (count_differences(start, start + gap, moved_count - start) != 0) begin
      $display("NOTE %s: beats differ from beat %0d on, and no single run of %0d dropped beats explains it",
               label, start, gap);
      check_exact(0, moved_count, 0, label);
      return;
    end
    stall = -1;
    for (int i = 0; i < stall_count; i++)
      if (stall_start[i] < moved_cycle[start] && stall_length[i] >= longint'(LongStall)) stall = i;
    if (stall < 0) begin
      fail($sformatf("%s: %0d beats dropped from beat %0d without a long stall of fec_ready", label, gap, start));
      return;
    end
    kept = start - stall_moved[stall];
    missing = gap;
    $display("DROP %s: %0d beats dropped from exp[%0d], %0d kept after the stall at cycle %0d", label, gap, start,
             kept, stall_start[stall] - run_start_cycle);
    if (kept < BufferSlots)
      fail($sformatf("%s: beats dropped after only %0d held beats, the buffer holds %0d", label, kept, BufferSlots));
  endfunction

  function automatic void check_beats(input string name, input int core_resets);
    int before_reset;
    int after_reset;
    if (moved_count > MaxBeats) begin
      fail($sformatf("%s: %0d beats moved, more than the bench can hold", name, moved_count));
      return;
    end
    if (core_resets > 1) begin
      fail($sformatf("%s: the bench checks one core reset per case, the case has %0d", name, core_resets));
      return;
    end
    if (core_resets == 1) begin
      before_reset = 0;
      while (before_reset < moved_count && moved_segment[before_reset] == 0) before_reset++;
      after_reset = moved_count - before_reset;
      if (before_reset > split_index) fail($sformatf("%s: %0d beats before the core reset, at most %0d expected",
                                               name, before_reset, split_index));
      for (int i = 0; i < before_reset && i < split_index; i++)
        if (moved_data[i] !== expected[i]) beat_mismatch(i, i, "before reset");
      for (int i = before_reset; i < moved_count; i++)
        if (moved_segment[i] != 1) fail($sformatf("%s: beat %0d moved in segment %0d", name, i, moved_segment[i]));
      $display("RESET %s: %0d of %0d beats before the core reset, %0d after it", name, before_reset, split_index, after_reset);
      check_exact(before_reset, after_reset, split_index, "after reset");
    end else if (moved_count < beat_count && stall_count > 0) begin
      check_with_drop(name);
    end else begin
      check_exact(0, moved_count, 0, name);
    end
  endfunction

  // SYMBOL RATE
  int interval_slots [MaxIntervals];
  int interval_data  [MaxIntervals];
  int interval_count = 0;

  // Intervals of the stimulus, counted as the top accepts symbols (cadence and first block start).
  function automatic void find_intervals();
    bit accepted_before;
    bit last_was_pilot;
    int position;
    accepted_before = 1'b0;
    last_was_pilot  = 1'b0;
    position        = 0;
    interval_count  = 0;
    for (int line = 0; line < line_count; line++) begin
      if (stimulus[line][80] && !accepted_before) begin
        accepted_before = 1'b1;
        if (stimulus[line][81]) begin
          position = (last_was_pilot && position < 3) ? position + 1 : 0;
          if (position == 0 && interval_count < MaxIntervals) begin
            interval_slots[interval_count] = 0;
            interval_data[interval_count]  = 0;
            interval_count++;
          end
          last_was_pilot = 1'b1;
        end else begin
          last_was_pilot = 1'b0;
        end
        if (interval_count > 0) begin
          interval_slots[interval_count - 1]++;
          if (!stimulus[line][81]) interval_data[interval_count - 1]++;
        end
      end else begin
        accepted_before = 1'b0;
      end
    end
  endfunction

  function automatic void report_symbol_rate();
    int     first_beat;
    int     start_interval;
    int     end_interval;
    int     start_beat;
    int     end_beat;
    longint slots;
    real    cycles;
    find_intervals();
    first_beat     = 0;
    start_interval = -1;
    end_interval   = -1;
    start_beat     = 0;
    end_beat       = 0;
    for (int j = 0; j < interval_count; j++) begin
      if (interval_data[j] > 0 && first_beat < moved_count) begin
        if (j >= 1 && start_interval < 0) begin
          start_interval = j;
          start_beat     = first_beat;
        end else if (start_interval >= 0) begin
          end_interval = j;
          end_beat     = first_beat;
        end
      end
      first_beat += interval_data[j];
    end
    if (start_interval < 0 || end_interval < 0) begin
      fail("workload: too few intervals reached the FEC link to measure the symbol rate");
      return;
    end
    slots = 0;
    for (int j = start_interval; j < end_interval; j++) slots += interval_slots[j];
    cycles = real'(moved_cycle[end_beat] - moved_cycle[start_beat]);
    $display("RATE intervals %0d to %0d, %0d slots, %0d cycles", start_interval, end_interval, slots,
             moved_cycle[end_beat] - moved_cycle[start_beat]);
    $display("FIGURE symbol_cycles %0.3f", cycles / real'(slots));
    $display("FIGURE sustained_from_ns %0.1f", moved_time[start_beat]);
    $display("FIGURE sustained_to_ns %0.1f", moved_time[end_beat]);
  endfunction

  // CASE PLAYER
  task automatic play_case(input string name, input bit measure_rate);
    bit          loaded;
    int          first;
    int          core_resets;
    int          idle;
    int          needed;
    int          last_count;
    case_errors = 0;
    load_case(name, loaded);
    if (!loaded) return;

    // Reset and program
    reset_both();
    @(negedge core_clk);
    moved_count    = 0;
    segment_moved  = 0;
    stall_count    = 0;
    reset_segment  = 0;
    mismatches     = 0;
    missing        = 0;
    shown_beats    = 0;
    ring_packets   = 0;
    stimulus_cycle = -1;
    stimulus_done  = 1'b0;
    watchdog_limit = core_cycle + 4 * longint'(line_count) + 200000;
    first = 0;
    while (first < event_count && events[first][47:24] == 0) begin
      if (is_core_reset(events[first])) core_reset(int'(events[first][15:0]));
      else apply_ring_event(events[first]);
      first++;
    end
    repeat (ProgramWait - 1) @(posedge core_clk);
    core_step();

    // Stimulus and ring events
    run_start_cycle = core_cycle;
    playing = 1'b1;
    fork
      play_lines(first, core_resets);
      play_ring_events(first);
    join

    // Drain
    needed     = beat_count - (core_resets > 0 ? split_index : 0);
    idle       = 0;
    last_count = moved_count;
    while (idle < DrainIdle) begin
      @(posedge core_clk);
      if (moved_count != last_count) idle = 0;
      else idle++;
      last_count = moved_count;
      if (segment_moved >= needed && idle >= DrainTail) break;
    end
    @(negedge core_clk);
    playing = 1'b0;

    check_beats(name, core_resets);
    $display("CASE %s: lines %0d, events %0d, beats %0d of %0d expected, mismatches %0d, missing %0d, ring packets %0d, errors %0d",
             name, line_count, event_count, moved_count, beat_count, mismatches, missing, ring_packets,
             case_errors + mismatches);
    if (mismatches > 0) fail($sformatf("%s: %0d beats differ from the model", name, mismatches));
    if (measure_rate) report_symbol_rate();
  endtask

  // RING RUN
  logic [7:0] live_expected [4];
  int         ring_checks = 0;

  // Drives one entry a ring cycle, the valid in bit 8.
  task automatic ring_drive_stream(input logic [8:0] stream [$]);
    foreach (stream[i]) begin
      ring_step();
      ring_in_valid = stream[i][8];
      ring_in_data  = stream[i][7:0];
    end
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // Three writes of MU_SHIFT in one burst. The first starts a transfer, and the third reaches the
  // node six ring cycles after it, before the acknowledge can have risen and fallen through two
  // synchronizing flops each way. The transfer that follows therefore carries the third value, and
  // LIVE never shows the second. Only the second value sets bit 1, so a read that mixes old and new
  // bits cannot show it either.
  task automatic writes_during_transfer();
    logic [23:0] packets [$];
    logic [8:0]  stream [$];
    logic [23:0] response;
    int          middle_reads;
    packets.push_back({5'b00000, 3'd1, MuShift, 8'd1});
    packets.push_back({5'b00000, 3'd1, MuShift, 8'd2});
    packets.push_back({5'b00000, 3'd1, MuShift, 8'd1});
    for (int i = 0; i < TransferReads; i++) packets.push_back({5'b01000, 3'd1, Live, 8'h00});
    foreach (packets[i])
      for (int b = 0; b < 3; b++) stream.push_back({1'b1, packets[i][23 - 8 * b -: 8]});
    ring_drive_stream(stream);

    middle_reads = 0;
    foreach (packets[i]) begin
      ring_receive(packets[i], response);
      if (i >= 3 && response[3:0] === 4'd2) middle_reads++;
    end
    if (middle_reads > 0)
      fail($sformatf("writes during a transfer: %0d of %0d LIVE reads show the overwritten step size",
                     middle_reads, TransferReads));
    live_expected[0] = live_value(1, 1'b0);
    expect_settled(1, Live, live_expected[0], "writes during a transfer, LIVE");
    expect_read(1, MuShift, 8'd1, "writes during a transfer, MU_SHIFT");
  endtask

  // SLIDING PHASE
  // Each write of MU_SHIFT or FREEZE goes to the next partition in turn and is checked through LIVE
  // before the next one starts. The ring clock drifts against the core clock meanwhile, on top of any
  // +ring_period_ns, so the writes meet the core clock at phases spread over its period. The gaps
  // between writes vary, so that the phases still spread when one write and its reads slide by close
  // to a whole core period.
  localparam int  SlideTransfers = 40;
  localparam int  PhaseBins      = 10;
  localparam real SlideDrift     = 0.01;  // ns per ring period

  // Whole picoseconds, so that a fixed phase always falls into one bin.
  function automatic int core_phase_bin(input realtime at);
    longint at_ps;
    longint period_ps;
    at_ps     = longint'(at * 1000.0);
    period_ps = longint'(period_ns * 1000.0);
    return int'(((at_ps - period_ps / 2) % period_ps) * PhaseBins / period_ps);
  endfunction

  task automatic sliding_transfers();
    bit         phase_seen [PhaseBins];
    int         phases;
    int         hop;
    logic [7:0] live;
    string      label;
    foreach (phase_seen[b]) phase_seen[b] = 1'b0;
    ring_drift_ns = SlideDrift;
    for (int i = 0; i < SlideTransfers; i++) begin
      hop  = i % 4 + 1;
      live = live_expected[hop - 1];
      repeat (1 + i % 7) @(posedge ring_clk);
      phase_seen[core_phase_bin($realtime)] = 1'b1;
      if (i % 12 >= 8) begin
        label = $sformatf("sliding transfer %0d, FREEZE", i);
        live  = live ^ LiveFreeze;
        ring_write(hop, Freeze, (live & LiveFreeze) != 0 ? 8'd1 : 8'd0);
      end else begin
        label = $sformatf("sliding transfer %0d, MU_SHIFT", i);
        live  = {live[7:4], live[3:0] + 4'(1 + (7 * i) % 15)};
        ring_write(hop, MuShift, {4'd0, live[3:0]});
      end
      live_expected[hop - 1] = live;
      poll_read(hop, Live, 8'hFF, live, 10, label);
      expect_settled(hop, Live, live, label);
    end
    ring_drift_ns = 0.0;
    phases = 0;
    foreach (phase_seen[b]) phases += phase_seen[b];
    $display("SLIDE %0d transfers at %0d of %0d core clock phases, ring period %0.3f ns", SlideTransfers, phases,
             PhaseBins, ring_period_ns + SlideDrift);
  endtask

  function automatic logic [7:0] live_value(input int mu, input bit freeze);
    return LiveConfigValid | (freeze ? LiveFreeze : 8'h00) | 8'(mu);
  endfunction

  task automatic check_core_view(input logic [7:0] spacing, input string label);
    for (int k = 0; k < 4; k++) expect_settled(k + 1, Live, live_expected[k], {label, ", LIVE"});
    expect_settled(0, LiveSpacing, spacing, {label, ", LIVE_SPACING"});
    expect_settled(0, Status, StatusConfigValid, {label, ", STATUS"});
    ring_checks++;
  endtask

  // After a core reset, LIVE first shows config_valid low and then the resent values.
  task automatic await_config(input string label);
    for (int k = 0; k < 4; k++) poll_read(k + 1, Live, LiveConfigValid, LiveConfigValid, 20, label);
    poll_read(0, Status, StatusConfigValid, StatusConfigValid, 20, label);
    poll_read(0, Commit, 8'h01, 8'h00, 20, {label, ", COMMIT busy"});
  endtask

  task automatic ring_run();
    logic [23:0] response;
    watchdog_limit = core_cycle + 2000000;
    reset_both();

    // Reset values
    await_config("reset");
    for (int k = 0; k < 4; k++) live_expected[k] = live_value(MuShiftReset, 1'b0);
    check_core_view(8'h02, "reset");
    expect_read(0, Spacing, 8'h02, "reset, SPACING");
    expect_read(0, CommittedSpacing, 8'h02, "reset, COMMITTED_SPACING");
    expect_read(0, Commit, 8'h00, "reset, COMMIT");
    expect_read(0, CoeffC0, 8'h00, "reset, C0[0]");
    expect_read(0, CoeffC2 + 8'h0F, 8'h00, "reset, C2[15]");
    for (int k = 0; k < 4; k++) begin
      expect_read(k + 1, MuShift, 8'(MuShiftReset), "reset, MU_SHIFT");
      expect_read(k + 1, Freeze, 8'd0, "reset, FREEZE");
    end

    // Core reset alone after one write
    ring_write(1, MuShift, 8'd5);
    live_expected[0] = live_value(5, 1'b0);
    poll_read(1, Live, 8'hFF, live_expected[0], 10, "one write, LIVE before the core reset");
    fork
      core_reset(400);
      begin
        repeat (10) @(posedge ring_clk);
        expect_masked(1, Live, LiveConfigValid, 8'h00, "during a core reset, LIVE");
      end
    join
    await_config("core reset after one write");
    check_core_view(8'h02, "core reset after one write");
    expect_read(1, MuShift, 8'd5, "core reset after one write, MU_SHIFT");

    // Core reset alone after two writes, with a committed and a staged set
    ring_drive({5'b00000, 3'd2, MuShift, 8'd3, 5'b00000, 3'd2, Freeze, 8'd1}, 6);
    ring_receive({5'b00000, 3'd2, MuShift, 8'd3}, response);
    ring_receive({5'b00000, 3'd2, Freeze, 8'd1}, response);
    live_expected[1] = live_value(3, 1'b1);
    poll_read(2, Live, 8'hFF, live_expected[1], 10, "two writes, LIVE before the core reset");
    ring_write(0, Spacing, 8'd0);
    ring_write(0, Commit, 8'h01);
    poll_read(0, Commit, 8'h01, 8'h00, 20, "first commit");
    expect_read(0, LiveSpacing, 8'd0, "first commit, LIVE_SPACING");
    expect_read(0, CommittedSpacing, 8'd0, "first commit, COMMITTED_SPACING");
    ring_write(0, Spacing, 8'd1);
    ring_write(0, CoeffC0 + 8'h03, 8'h55);
    ring_write(0, CoeffC1 + 8'h0F, 8'h80);
    core_reset(40);
    await_config("core reset after two writes");
    check_core_view(8'h00, "core reset after two writes");
    expect_read(2, MuShift, 8'd3, "core reset after two writes, MU_SHIFT");
    expect_read(2, Freeze, 8'd1, "core reset after two writes, FREEZE");
    expect_read(0, Spacing, 8'd1, "staged set after a core reset, SPACING");
    expect_read(0, CommittedSpacing, 8'd0, "staged set after a core reset, COMMITTED_SPACING");
    expect_read(0, CoeffC0 + 8'h03, 8'h55, "staged set after a core reset, C0[3]");
    expect_read(0, CoeffC1 + 8'h0F, 8'h80, "staged set after a core reset, C1[15]");

    // Live values during a core reset
    for (int k = 0; k < 4; k++) begin
      ring_write(k + 1, Freeze, 8'd1);
      live_expected[k] = live_expected[k] | LiveFreeze;
    end
    for (int k = 0; k < 4; k++)
      poll_read(k + 1, Live, 8'hFF, live_expected[k], 10, "freeze on every partition, LIVE");
    fork
      core_reset(1000);
      begin
        repeat (10) @(posedge ring_clk);
        for (int k = 0; k < 4; k++) expect_read(k + 1, Live, 8'h00, "during a core reset, LIVE");
      end
    join
    await_config("core reset with freeze set");
    check_core_view(8'h00, "core reset with freeze set");
    for (int k = 0; k < 4; k++) begin
      if (k == 1) continue;
      ring_write(k + 1, Freeze, 8'd0);
      live_expected[k] = live_expected[k] & ~LiveFreeze;
    end
    check_core_view(8'h00, "freeze cleared again");

    // Writes during a core reset
    fork
      core_reset(1500);
      begin
        repeat (6) @(posedge ring_clk);
        ring_write(3, MuShift, 8'd7);
        ring_write(0, Commit, 8'h01);
        expect_read(0, CommittedSpacing, 8'd1, "commit during a core reset, COMMITTED_SPACING");
        expect_read(3, MuShift, 8'd7, "during a core reset, MU_SHIFT");
        expect_masked(3, Live, LiveConfigValid, 8'h00, "during a core reset, LIVE");
        expect_read(0, Commit, 8'h01, "during a core reset, COMMIT busy");
        expect_read(0, Status, 8'h00, "during a core reset, STATUS");
      end
    join
    live_expected[2] = live_value(7, 1'b0);
    await_config("writes during a core reset");
    check_core_view(8'h01, "writes during a core reset");
    expect_read(0, CommittedSpacing, 8'd1, "writes during a core reset, COMMITTED_SPACING");

    // Ring reset alone after an odd number of writes
    ring_write(4, MuShift, 8'd9);
    ring_write(4, Freeze, 8'd1);
    ring_write(4, MuShift, 8'd8);
    live_expected[3] = live_value(8, 1'b1);
    poll_read(4, Live, 8'hFF, live_expected[3], 10, "three writes, LIVE before the ring reset");
    ring_reset(5);
    for (int k = 0; k < 4; k++) begin
      expect_read(k + 1, MuShift, 8'(MuShiftReset), "ring reset, MU_SHIFT");
      expect_read(k + 1, Freeze, 8'd0, "ring reset, FREEZE");
    end
    expect_read(0, Spacing, 8'h02, "ring reset, SPACING");
    expect_read(0, CommittedSpacing, 8'h02, "ring reset, COMMITTED_SPACING");
    expect_read(0, CoeffC0 + 8'h03, 8'h00, "ring reset, C0[3]");
    expect_read(0, Commit, 8'h00, "ring reset, COMMIT");
    repeat (50) @(posedge ring_clk);
    check_core_view(8'h01, "ring reset");

    // Core reset after the ring reset brings back the reset values
    core_reset(40);
    await_config("core reset after a ring reset");
    for (int k = 0; k < 4; k++) live_expected[k] = live_value(MuShiftReset, 1'b0);
    check_core_view(8'h02, "core reset after a ring reset");

    // Bytes during a ring reset are ignored
    fork
      ring_reset(12);
      begin
        repeat (3) @(posedge ring_clk);
        ring_drive({5'b00000, 3'd1, MuShift, 8'd2, 24'h0}, 3);
      end
    join
    expect_silence(20, "packet during a ring reset");
    expect_read(1, MuShift, 8'(MuShiftReset), "packet during a ring reset, MU_SHIFT");

    // A packet in the first ring cycle after a ring reset
    ring_reset(3);
    ring_drive({5'b00000, 3'd1, MuShift, 8'd4, 24'h0}, 3);
    ring_receive({5'b00000, 3'd1, MuShift, 8'd4}, response);
    expect_read(1, MuShift, 8'd4, "first cycle after a ring reset, MU_SHIFT");
    live_expected[0] = live_value(4, 1'b0);
    poll_read(1, Live, 8'hFF, live_expected[0], 10, "first cycle after a ring reset, LIVE");

    // Unused addresses and read-only registers
    expect_read(0, 8'h05, 8'h00, "unused address");
    expect_read(0, 8'h0F, 8'h00, "unused address");
    expect_read(0, 8'h40, 8'h00, "unused address");
    expect_read(0, 8'hFF, 8'h00, "unused address");
    expect_read(2, 8'h03, 8'h00, "unused address");
    expect_read(4, 8'h80, 8'h00, "unused address");
    ring_write(0, 8'h05, 8'hAA);
    expect_read(0, 8'h05, 8'h00, "unused address after a write");
    ring_write(3, 8'h10, 8'hAA);
    expect_read(3, 8'h10, 8'h00, "unused address after a write");
    ring_write(0, Status, 8'hFF);
    ring_write(0, LiveSpacing, 8'hFF);
    ring_write(0, CommittedSpacing, 8'h01);
    ring_write(2, Live, 8'h00);
    expect_read(0, Status, StatusConfigValid, "read-only STATUS after a write");
    expect_read(0, LiveSpacing, 8'h02, "read-only LIVE_SPACING after a write");
    expect_read(0, CommittedSpacing, 8'h02, "read-only COMMITTED_SPACING after a write");
    expect_read(2, Live, live_expected[1], "read-only LIVE after a write");

    // Packets that no node takes
    ring_transfer(24'hC2_12_34, response);
    ring_transfer(24'hC0_56_78, response);
    ring_transfer(24'h80_00_11, response);
    ring_transfer(24'h87_01_22, response);
    ring_transfer({5'b00000, 3'd7, MuShift, 8'd6}, response);
    ring_transfer({5'b01000, 3'd7, Live, 8'h00}, response);
    ring_transfer({5'b00000, 3'd5, MuShift, 8'd6}, response);
    ring_transfer({5'b00101, 3'd7, Freeze, 8'd1}, response);
    for (int k = 0; k < 4; k++)
      expect_read(k + 1, MuShift, k == 0 ? 8'd4 : 8'(MuShiftReset), "after packets that no node takes, MU_SHIFT");

    // Header bits 5:3 are ignored
    ring_transfer({5'b00111, 3'd3, MuShift, 8'd11}, response);
    expect_read(3, MuShift, 8'd11, "write with header bits 5:3 set, MU_SHIFT");
    live_expected[2] = live_value(11, 1'b0);

    // Short and double bursts
    ring_drive({5'b00000, 3'd1, MuShift, 32'h0}, 2);
    expect_silence(20, "2-byte burst");
    ring_drive({5'b00000, 3'd1, 40'h0}, 1);
    expect_silence(20, "1-byte burst");
    expect_read(1, MuShift, 8'd4, "short bursts, MU_SHIFT");
    ring_drive({5'b01000, 3'd1, Live, 8'h00, 5'b01000, 3'd0, Status, 8'h00}, 6);
    ring_receive({5'b01000, 3'd1, Live, 8'h00}, response);
    if (response[7:0] !== live_expected[0]) fail($sformatf("6-byte burst: LIVE reads %h", response[7:0]));
    ring_receive({5'b01000, 3'd0, Status, 8'h00}, response);
    if (response[7:0] !== StatusConfigValid) fail($sformatf("6-byte burst: STATUS reads %h", response[7:0]));

    // Writes while a transfer runs
    writes_during_transfer();

    // Transfers at sliding phases
    sliding_transfers();

    check_core_view(8'h02, "end of the ring run");
    $display("RING checks %0d, ring packets %0d, errors %0d", ring_checks, ring_packets, case_errors);
  endtask

  // CAPTURE RUN
  // With test_mode high the ring domain runs on core_clk, and the handshake of a transfer is
  // deterministic to the cycle. A core reset makes the partition's node resend its written step
  // size, and a ring reset cuts that transfer at each offset in turn. An early ring reset drops the
  // request, and the node then resends its reset values. A later one finds the written value loaded,
  // and must leave it, since a ring reset starts no transfer and the core loads once for each rise
  // of the request. So the offsets must show the reset value up to one offset and the written value
  // from the next one on.
  localparam int CaptureOffsets = 24;
  localparam int CaptureLead    = 10;  // core cycles of the core reset
  localparam int CaptureMu      = 3;
  localparam int CaptureWait    = 40;  // core cycles for the ring's response or a transfer

  task automatic capture_transfer(input logic [23:0] packet, output logic [23:0] response);
    logic [23:0] outcome;
    int          bytes;
    int          waited;
    for (int i = 0; i < 3; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = packet[23 - 8 * i -: 8];
      core_step();
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    // Sampled a fifth of a period after each edge, so ring_out shows what that edge loaded.
    response = 'x;
    bytes    = 0;
    waited   = 0;
    while (bytes < 3 && waited < CaptureWait) begin
      if (ring_out_valid === 1'b1) begin
        response = {response[15:0], ring_out_data};
        bytes++;
      end else if (bytes > 0) begin
        break;
      end
      core_step();
      waited++;
    end
    ring_packets++;
    outcome = ring_outcome(packet);
    if (bytes != 3) begin
      fail($sformatf("capture mode: ring packet %h came back as %0d bytes", packet, bytes));
    end else if (packet[23:22] == 2'd1 && packet[18:16] <= 4) begin
      if (response[23:8] !== outcome[23:8]) fail($sformatf("capture mode: ring read %h came back as %h", packet, response));
    end else if (response !== outcome) begin
      fail($sformatf("capture mode: ring packet %h came back as %h, not %h", packet, response, outcome));
    end
  endtask

  task automatic capture_read(input int hop, input logic [7:0] address, output logic [7:0] data);
    logic [23:0] response;
    capture_transfer({5'b01000, 3'(hop), address, 8'h00}, response);
    data = response[7:0];
  endtask

  task automatic capture_settled(input int hop, input logic [7:0] address, output logic [7:0] data);
    logic [7:0] previous;
    capture_read(hop, address, previous);
    for (int i = 0; i < 8; i++) begin
      capture_read(hop, address, data);
      if (data === previous) return;
      previous = data;
    end
    fail($sformatf("capture mode: hop %0d address %h never reads the same twice", hop, address));
  endtask

  // Both resets, then the written step size, loaded by the core
  task automatic capture_written(input string label);
    logic [23:0] response;
    logic [7:0]  live;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) core_step();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (CaptureWait) core_step();
    capture_transfer({5'b00000, 3'd1, MuShift, 8'(CaptureMu)}, response);
    repeat (CaptureWait) core_step();
    capture_settled(1, Live, live);
    if (live !== live_value(CaptureMu, 1'b0))
      fail($sformatf("capture mode, %s: LIVE %h before the core reset", label, live));
  endtask

  task automatic capture_offset(input int offset, output logic [7:0] live);
    logic [7:0] status;
    capture_written($sformatf("offset %0d", offset));

    // Core reset, and a ring reset from the given offset into it
    core_rst_n = 1'b0;
    fork
      begin
        repeat (CaptureLead) core_step();
        core_rst_n = 1'b1;
      end
      begin
        repeat (offset) core_step();
        ring_rst_n = 1'b0;
        repeat (4) core_step();
        ring_rst_n = 1'b1;
      end
    join
    repeat (CaptureWait) core_step();

    capture_settled(1, Live, live);
    capture_settled(0, Status, status);
    if ((live & LiveConfigValid) == 0 || (status & StatusConfigValid) == 0)
      fail($sformatf("capture mode, ring reset at offset %0d: LIVE %h and STATUS %h without config_valid",
                     offset, live, status));
  endtask

  // CUT RESEND
  // A ring reset of one cycle lands on the edge where the core takes the resend after a core reset.
  // The node drops its request for that cycle and, with the synchronized config_valid still low,
  // raises it again at once with the reset step size in the transfer register. The core still sees
  // the first request high, and must see it low before it loads again. That takes two flops, one edge
  // to re-arm and one to load, and LIVE returns through two more flops, so no read can show the reset
  // step size before the seventh edge after the ring reset. The read at delay 0 samples LIVE in the
  // first partition on the fourth, and the first CutHeld delays must show the written step size. The
  // final LIVE shows the reset step size.
  localparam int CutLead   = 2;  // core cycles for the ring reset to pass the top's synchronizer
  localparam int CutHeld   = 3;
  localparam int CutDelays = 6;

  task automatic capture_cut(input int delay, output logic [7:0] early, output logic [7:0] live);
    capture_written($sformatf("cut resend at delay %0d", delay));
    core_rst_n = 1'b0;
    repeat (CaptureLead) core_step();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b0;
    core_step();
    ring_rst_n = 1'b1;
    repeat (CutLead + delay) core_step();
    capture_read(1, Live, early);
    repeat (CaptureWait) core_step();
    capture_settled(1, Live, live);
  endtask

  task automatic capture_cut_run();
    logic [7:0] early;
    logic [7:0] live;
    string      pattern;
    int         reset_from;
    pattern    = "";
    reset_from = -1;
    for (int delay = 0; delay < CutDelays; delay++) begin
      capture_cut(delay, early, live);
      pattern = {pattern, $sformatf(" %0d", early[3:0])};
      if (live !== live_value(MuShiftReset, 1'b0))
        fail($sformatf("capture mode, cut resend at delay %0d: LIVE settles at %h, not %h", delay, live,
                       live_value(MuShiftReset, 1'b0)));
      if (early === live_value(MuShiftReset, 1'b0)) begin
        if (reset_from < 0) reset_from = delay;
        if (delay < CutHeld)
          fail($sformatf("capture mode, cut resend at delay %0d: LIVE shows the reset step size before the core sees the request low",
                         delay));
      end else if (early !== live_value(CaptureMu, 1'b0)) begin
        fail($sformatf("capture mode, cut resend at delay %0d: LIVE reads %h", delay, early));
      end else if (reset_from >= 0) begin
        fail($sformatf("capture mode, cut resend at delay %0d: LIVE shows the written step size after the reset one",
                       delay));
      end
    end
    $display("CAPTURE live step size by read delay after a cut resend:%s", pattern);
    if (reset_from < 0) fail("capture mode: no read delay after a cut resend shows the reset step size");
  endtask

  task automatic capture_run();
    logic [7:0] live;
    string      pattern;
    int         written_from;
    watchdog_limit = core_cycle + 200000;
    pattern      = "";
    written_from = -1;
    for (int offset = 0; offset < CaptureOffsets; offset++) begin
      capture_offset(offset, live);
      pattern = {pattern, $sformatf(" %0d", live[3:0])};
      if (live[3:0] == 4'(CaptureMu)) begin
        if (written_from < 0) written_from = offset;
      end else if (live[3:0] != 4'(MuShiftReset)) begin
        fail($sformatf("capture mode, ring reset at offset %0d: LIVE shows step size %0d", offset, live[3:0]));
      end else if (written_from >= 0) begin
        fail($sformatf("capture mode, ring reset at offset %0d: LIVE shows the reset step size after the written one from offset %0d",
                       offset, written_from));
      end
    end
    $display("CAPTURE live step size by offset:%s", pattern);
    if (written_from < 0) fail("capture mode: no offset shows the written step size");
    else if (written_from == 0) fail("capture mode: the first offset already shows the written step size");

    capture_cut_run();
    $display("RING capture offsets %0d, cut resend delays %0d, ring packets %0d, errors %0d", CaptureOffsets, CutDelays,
             ring_packets, case_errors);
  endtask

  // WATCHDOG
  always @(posedge core_clk)
    if (core_cycle > watchdog_limit) begin
      $display("ERROR at %0.1f ns: watchdog after %0d core cycles", $realtime, core_cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // RUN
  initial begin : run
    string test_name;
    string case_list;
    string name;
    int    cases;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_list)) case_list = test_name;
    cases = 0;
    if (test_name == "ring") begin
      ring_run();
    end else if (test_name == "ring_capture") begin
      test_mode = 1'b1;
      capture_run();
    end else begin
      name = "";
      for (int i = 0; i <= case_list.len(); i++) begin
        if (i == case_list.len() || case_list[i] == ",") begin
          if (name.len() > 0) begin
            play_case(name, test_name == "workload");
            cases++;
          end
          name = "";
        end else begin
          name = {name, case_list.substr(i, i)};
        end
      end
      if (cases == 0) fail($sformatf("no case named in +cases=%s", case_list));
    end
    $display("RUN %s: %0d core cycles, errors %0d", test_name, core_cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
