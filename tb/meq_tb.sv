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
  logic [31:0] lengths  [4];
  int          line_count  = 0;
  int          event_count = 0;
  int          beat_count  = 0;
  int          split_index = 0;
  int          tracking_line = -1;
  realtime     tracking_time = -1.0;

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
    tracking_line = (lengths[3] === '1) ? -1 : int'(lengths[3]);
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
  realtime     last_core_edge_time = 0;
  realtime     core_reset_end_time = 0;  // edge on which the design leaves its last core reset

  always @(posedge core_clk) begin
    core_cycle++;
    last_core_edge_time = $realtime;
    core_reset_history = {core_reset_history[2:0], core_rst_n};
    if (core_reset_history[3] === 1'b0) core_reset_seen = 1'b1;
    if (core_reset_history[2:0] === 3'b011) core_reset_end_time = $realtime;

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
  realtime     last_ring_edge_time = 0;
  longint      ring_reset_end_edge = -1;
  longint      core_cycle_at_ring [256];  // core edges counted at each ring edge, by ring edge modulo 256

  always @(posedge ring_clk) begin
    ring_edge++;
    last_ring_edge_time = $realtime;
    core_cycle_at_ring[ring_edge % 256] = core_cycle;
    ring_reset_history = {ring_reset_history[2:0], ring_rst_n};
    if (ring_reset_history[3] === 1'b0) ring_reset_seen = 1'b1;
    if (ring_reset_history[2:0] === 3'b011) ring_reset_end_edge = ring_edge;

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
  task automatic read_settled(input int hop, input logic [7:0] address, output logic [7:0] data,
                              output bit settled);
    logic [7:0] previous;
    settled = 1'b0;
    ring_read(hop, address, previous);
    for (int i = 0; i < 8; i++) begin
      ring_read(hop, address, data);
      if (data === previous) begin
        settled = 1'b1;
        return;
      end
      previous = data;
    end
  endtask

  task automatic expect_settled(input int hop, input logic [7:0] address, input logic [7:0] value,
                                input string label);
    logic [7:0] data;
    bit         settled;
    read_settled(hop, address, data, settled);
    if (!settled) fail($sformatf("%s: hop %0d address %h never reads the same twice", label, hop, address));
    else if (data !== value) fail($sformatf("%s: hop %0d address %h reads %h, not %h", label, hop, address, data, value));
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
      if (line == tracking_line) tracking_time = $realtime;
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
    if (tracking_line < 0 || tracking_time < 0.0) begin
      fail("workload: the case gives no block after acquisition, so the tracking window is unknown");
      return;
    end
    if (tracking_time < moved_time[start_beat] || tracking_time >= moved_time[end_beat])
      fail($sformatf("workload: tracking starts at %0.1f ns, outside the sustained interval", tracking_time));
    $display("FIGURE tracking_from_ns %0.1f", tracking_time);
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

  // STATUS CLEARS
  // With +status_clear=STEPS a case run goes on after its last case, and the bench plays the front end
  // itself: blocks of four pilots and the loaded set's spacing of data symbols, one symbol every two
  // cycles, with data from the stimulus. Those beats are not compared. A cadence error comes from a
  // second valid cycle after a data symbol, which is dropped and so changes no slot; a spacing error
  // from a data symbol left out in mid-interval; an overflow from a long stall of fec_ready.
  localparam int         ClearBound     = 12;   // ring cycles from a clear's write to a read that shows it
  localparam int         ClearSettle    = 6;    // ring cycles for an event to reach a read
  localparam int         OverflowPolls  = 30;
  localparam int         SnapshotReads  = 22;
  localparam logic [7:0] StatusCadence  = 8'h02;
  localparam logic [7:0] StatusSpacing  = 8'h04;
  localparam logic [7:0] StatusOverflow = 8'h08;
  localparam logic [7:0] StatusErrors   = 8'h0E;
  localparam logic [7:0] StatusKept     = 8'hF1;  // bits that a write never changes

  // Sweep of a cadence event against a clear, in core cycles from the clear's write
  localparam int SweepFirst = -10;
  localparam int SweepLast  = 130;
  localparam int SweepStep  = 10;
  localparam int SweepBase  = 20;                   // index of offset 0 in the results
  localparam int SweepSize  = SweepLast + SweepBase + 1;

  // Ring cycles from a clear's take to the ring reset, the last one past the bound
  localparam int RingCuts [8] = '{-2, -1, 0, 1, 2, 3, 4, 10};

  // FRONT END
  bit     traffic_on      = 1'b0;
  bit     traffic_running = 1'b0;
  bit     ready_held      = 1'b0;
  int     block_slots     = 36;
  longint slot_cycle      = 0;    // core edge that samples the next slot
  int     slot_position   = 0;    // 0 to 3 are pilots
  int     data_line       = 0;
  longint last_slot_cycle = -1;
  longint inject_cycle    = -1;
  longint injected_cycle  = -1;
  bit     skip_pending    = 1'b0;

  int     clear_worst     = -1;   // ring cycles to the first read that shows a clear
  int     clear_set_latest = -1;  // ring cycles to the last read that still shows it
  int     clear_measured  = 0;
  int     clear_gap       = 0;
  longint clear_first_edge = 0;
  string  clear_steps     = "";

  // What is driven now is sampled on the next core edge.
  function automatic longint next_edge();
    return core_cycle + 1;
  endfunction

  // A cadence event in cycle target needs a data slot in the cycle before, which the player delays by a
  // cycle if it falls two before, and a data slot after it.
  function automatic bit injectable(input longint target);
    longint at;
    int     position;
    if (target < next_edge() + 3 || inject_cycle >= 0 || skip_pending) return 1'b0;
    at       = slot_cycle;
    position = slot_position;
    while (at < target - 2) begin
      at += 2;
      position = (position + 1) % block_slots;
    end
    return at < target && position >= 4 && position < block_slots - 1;
  endfunction

  task automatic front_end_player();
    longint edge_number;
    traffic_running = 1'b1;
    core_step();
    slot_cycle    = next_edge() + 1;
    slot_position = 0;
    while (traffic_on) begin
      edge_number = next_edge();
      fe_valid    = 1'b0;
      fe_pilot    = 1'b0;
      fe_data     = '0;
      if (edge_number == inject_cycle) begin
        inject_cycle = -1;
        if (last_slot_cycle != edge_number - 1) begin
          fail($sformatf("front end: no symbol before the cadence event planned for core cycle %0d", edge_number));
        end else begin
          fe_valid       = 1'b1;
          fe_data        = stimulus[data_line][79:0];
          injected_cycle = edge_number;
        end
      end else if (edge_number == slot_cycle) begin
        if (inject_cycle == edge_number + 2) begin
          slot_cycle++;
        end else begin
          data_line = (data_line + 1) % line_count;
          if (skip_pending && slot_position == block_slots / 2) begin
            skip_pending = 1'b0;
          end else begin
            fe_valid        = 1'b1;
            fe_pilot        = slot_position < 4;
            fe_data         = stimulus[data_line][79:0];
            last_slot_cycle = edge_number;
          end
          slot_position = (slot_position + 1) % block_slots;
          slot_cycle += 2;
        end
      end
      fec_ready = !ready_held;
      core_step();
    end
    fe_valid  = 1'b0;
    fe_pilot  = 1'b0;
    fe_data   = '0;
    fec_ready = 1'b1;
    traffic_running = 1'b0;
  endtask

  task automatic provoke_cadence();
    longint at;
    at = next_edge() + 3;
    while (!injectable(at) && at < next_edge() + 4 * block_slots) at++;
    if (!injectable(at)) begin
      fail("front end: no cycle can take a cadence event");
      return;
    end
    inject_cycle = at;
    while (next_edge() <= at) core_step();
    if (injected_cycle != at) fail($sformatf("front end: no cadence event in core cycle %0d", at));
  endtask

  // The interval's length is checked when the next block starts.
  task automatic provoke_spacing();
    skip_pending = 1'b1;
    while (skip_pending) core_step();
    repeat (2 * block_slots + 20) core_step();
  endtask

  // RING ACCESS
  function automatic logic [23:0] status_write(input logic [7:0] data);
    return {5'b00000, 3'd0, Status, data};
  endfunction

  function automatic logic [23:0] status_read();
    return {5'b01000, 3'd0, Status, 8'h00};
  endfunction

  function automatic void push_packet(ref logic [8:0] stream [$], input logic [23:0] packet);
    for (int b = 0; b < 3; b++) stream.push_back({1'b1, packet[23 - 8 * b -: 8]});
  endfunction

  // Reads STATUS in bursts of two until both agree.
  task automatic status_settled(output logic [7:0] value, input string label);
    logic [8:0]  stream [$];
    logic [23:0] response;
    logic [7:0]  first;
    push_packet(stream, status_read());
    push_packet(stream, status_read());
    for (int i = 0; i < 6; i++) begin
      ring_drive_stream(stream);
      ring_receive(status_read(), response);
      first = response[7:0];
      ring_receive(status_read(), response);
      value = response[7:0];
      if (value === first) return;
    end
    fail($sformatf("%s: STATUS never reads the same twice", label));
  endtask

  task automatic expect_errors(input logic [7:0] errors_value, input string label);
    logic [7:0] value;
    status_settled(value, label);
    if ((value & (StatusErrors | StatusConfigValid)) !== (errors_value | StatusConfigValid))
      fail($sformatf("%s: STATUS reads %h, error bits %h expected with config_valid", label, value, errors_value));
  endtask

  // Registers that a write of STATUS must leave alone: the top's other registers, the coefficients
  // whose addresses differ from STATUS in the upper nibble only, and each partition's registers.
  task automatic snapshot_registers(output logic [7:0] values [SnapshotReads]);
    logic [8:0]  stream [$];
    logic [23:0] packets [$];
    logic [23:0] response;
    packets.push_back({5'b01000, 3'd0, Spacing, 8'h00});
    packets.push_back({5'b01000, 3'd0, Commit, 8'h00});
    packets.push_back({5'b01000, 3'd0, LiveSpacing, 8'h00});
    packets.push_back({5'b01000, 3'd0, CommittedSpacing, 8'h00});
    packets.push_back({5'b01000, 3'd0, 8'h05, 8'h00});
    packets.push_back({5'b01000, 3'd0, CoeffC0 + 8'h02, 8'h00});
    packets.push_back({5'b01000, 3'd0, CoeffC1 + 8'h02, 8'h00});
    packets.push_back({5'b01000, 3'd0, CoeffC2 + 8'h02, 8'h00});
    packets.push_back({5'b01000, 3'd0, CoeffC0 + 8'h0F, 8'h00});
    packets.push_back({5'b01000, 3'd0, CoeffC2 + 8'h0F, 8'h00});
    for (int k = 1; k <= 4; k++) begin
      packets.push_back({5'b01000, 3'(k), MuShift, 8'h00});
      packets.push_back({5'b01000, 3'(k), Freeze, 8'h00});
      packets.push_back({5'b01000, 3'(k), Live, 8'h00});
    end
    foreach (packets[i]) push_packet(stream, packets[i]);
    ring_drive_stream(stream);
    foreach (packets[i]) begin
      ring_receive(packets[i], response);
      values[i] = response[7:0];
    end
  endtask

  task automatic compare_registers(input logic [7:0] earlier [SnapshotReads], input string label);
    logic [7:0] after [SnapshotReads];
    snapshot_registers(after);
    for (int i = 0; i < SnapshotReads; i++)
      if (after[i] !== earlier[i])
        fail($sformatf("%s: read %0d of the register snapshot changed from %h to %h", label, i, earlier[i], after[i]));
  endtask

  // CLEAR AND WATCH
  // Writes STATUS with each entry of writes in one burst, then reads it back to back, the first read
  // taken 3 to 5 ring cycles after the last write. A bit that a write clears must read 0 in every read
  // taken ClearBound or more ring cycles after that write, and the bits in mask must read as in value
  // throughout. The first read that shows a bit of was_set cleared for good gives the clear's time. With
  // aligned set the caller has just left a ring edge, and the first byte goes into the next cycle but one.
  task automatic clear_watch(input logic [7:0] writes [$], input logic [7:0] was_set, input logic [7:0] mask,
                             input logic [7:0] value, input bit aligned, input string label);
    logic [8:0]  stream [$];
    logic [23:0] response;
    logic [7:0]  reads [$];
    longint      write_edges [$];
    longint      read_edges [$];
    longint      first_edge;
    int          read_count;
    int          gap;
    int          offset;
    int          settled;
    int          shown;
    logic [7:0]  bits;
    logic [7:0]  held;
    if (!aligned) ring_step();
    first_edge       = ring_edge + 2;
    clear_first_edge = first_edge;
    gap              = clear_gap;
    clear_gap  = (clear_gap + 1) % 3;
    foreach (writes[i]) begin
      push_packet(stream, status_write(writes[i]));
      write_edges.push_back(first_edge + 3 * i + 2);
    end
    repeat (gap) stream.push_back(9'h000);
    read_count = (ClearBound + 3) / 3;
    for (int r = 0; r < read_count; r++) begin
      push_packet(stream, status_read());
      read_edges.push_back(write_edges[writes.size() - 1] + gap + 3 * (r + 1));
    end
    ring_drive_stream(stream);
    foreach (writes[i]) ring_receive(status_write(writes[i]), response);
    for (int r = 0; r < read_count; r++) begin
      ring_receive(status_read(), response);
      reads.push_back(response[7:0]);
    end

    // Bits that no write clears hold throughout, and cleared bits read 0 from the bound on
    held  = mask;
    shown = 0;
    foreach (writes[i]) held &= ~(writes[i] & StatusErrors);
    for (int r = 0; r < read_count; r++) begin
      if ((reads[r] & held) !== (value & held) && shown < 2) begin
        shown++;
        fail($sformatf("%s: STATUS reads %h %0d ring cycles after the last write, bits %h should read %h",
                       label, reads[r], read_edges[r] - write_edges[writes.size() - 1], held, value & held));
      end
      foreach (writes[i]) begin
        offset = int'(read_edges[r] - write_edges[i]);
        if (offset >= ClearBound && (reads[r] & writes[i] & StatusErrors) !== 8'h00 && shown < 2) begin
          shown++;
          fail($sformatf("%s: STATUS reads %h %0d ring cycles after the write of %h was taken, which clears bits %h",
                         label, reads[r], offset, writes[i], writes[i] & StatusErrors));
        end
      end
    end

    // Time of each clear whose bits were seen set after it
    foreach (writes[i]) begin
      bits = writes[i] & was_set & StatusErrors;
      if (bits == 0) continue;
      settled = read_count;
      while (settled > 0 && (reads[settled - 1] & bits) == 8'h00) settled--;
      if (settled == read_count) continue;
      offset = int'(read_edges[settled] - write_edges[i]);
      if (settled == 0) begin
        $display("CLEAR %s: bits %h of the write of %h read clear in the first read, %0d ring cycles after it", label,
                 bits, writes[i], offset);
        continue;
      end
      clear_measured++;
      if (offset > clear_worst) clear_worst = offset;
      if (read_edges[settled - 1] - write_edges[i] > clear_set_latest) clear_set_latest = int'(read_edges[settled - 1] - write_edges[i]);
      $display("CLEAR %s: bits %h of the write of %h read set %0d and clear %0d ring cycles after it", label, bits,
               writes[i], read_edges[settled - 1] - write_edges[i], offset);
    end
  endtask

  // STEPS
  task automatic clear_overflow_step();
    logic [7:0] value;
    logic [7:0] registers [SnapshotReads];
    int         polls;
    snapshot_registers(registers);

    // A stall fills the buffer
    ready_held = 1'b1;
    repeat (2 * BufferSlots) core_step();
    polls = 0;
    do begin
      ring_read(0, Status, value);
      polls++;
    end while ((value & StatusOverflow) == 0 && polls < OverflowPolls);
    ready_held = 1'b0;
    if ((value & StatusOverflow) == 0) fail("overflow: a stall of fec_ready never set STATUS.overflow");
    expect_errors(StatusOverflow, "overflow: after the stall");

    // Cleared while the link drains
    clear_watch({StatusOverflow}, StatusOverflow, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
                "overflow: clear in mid-traffic");
    expect_errors(8'h00, "overflow: after the clear");

    // A new overflow after the clear must stand
    ready_held = 1'b1;
    polls = 0;
    do begin
      ring_read(0, Status, value);
      polls++;
    end while ((value & StatusOverflow) == 0 && polls < OverflowPolls);
    ready_held = 1'b0;
    if ((value & StatusOverflow) == 0) fail("overflow: a second stall after the clear never set STATUS.overflow");
    repeat (ClearBound) ring_step();
    expect_errors(StatusOverflow, "overflow: the overflow after the clear");
    compare_registers(registers, "overflow");
  endtask

  task automatic clear_union_step();
    logic [7:0] value;
    logic [7:0] registers [SnapshotReads];
    snapshot_registers(registers);

    // All three bits set, then one write for each in a single burst
    status_settled(value, "union: before");
    if ((value & StatusOverflow) == 0) begin
      ready_held = 1'b1;
      repeat (3 * BufferSlots) core_step();
      ready_held = 1'b0;
    end
    provoke_cadence();
    provoke_spacing();
    expect_errors(StatusErrors, "union: three bits set");
    clear_watch({StatusCadence, StatusSpacing, StatusOverflow}, StatusErrors,
                StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0, "union: three writes in one burst");
    expect_errors(8'h00, "union: after three writes");

    // Data bits 3:1 zero, every other bit one
    provoke_cadence();
    expect_errors(StatusCadence, "zero clear: cadence error set");
    clear_watch({8'hF1}, StatusCadence, StatusErrors | StatusConfigValid, StatusCadence | StatusConfigValid,
                1'b0, "zero clear: write of F1");
    clear_watch({StatusCadence}, StatusCadence, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
                "zero clear: cadence error cleared after it");
    compare_registers(registers, "union and zero clear");
  endtask

  // A clear of the cadence error against a cadence event offset core cycles after the write is taken.
  // Returns the offset that came and whether the event stood.
  task automatic sweep_trial(input int offset, output int actual, output bit stood);
    logic [8:0]  stream [$];
    logic [23:0] response;
    logic [7:0]  first;
    logic [7:0]  second;
    longint      start_edge;
    longint      write_edge;
    longint      planned;
    longint      edges_to_write;
    int          read_after;
    int          attempts;

    // The bit is set before the write
    provoke_cadence();

    // Plan the write so that the event lands between data slots
    attempts = 0;
    do begin
      ring_step();
      start_edge     = ring_edge;
      edges_to_write = longint'($floor(((last_ring_edge_time + 4.0 * ring_period_ns) - last_core_edge_time) / period_ns));
      planned        = core_cycle + edges_to_write + offset;
      attempts++;
    end while (!injectable(planned) && attempts < 20);
    if (!injectable(planned)) begin
      fail($sformatf("sweep: no cycle %0d core cycles after a write could take a cadence event", offset));
      actual = offset;
      stood  = 1'b0;
      return;
    end
    inject_cycle = planned;
    write_edge   = start_edge + 4;

    // Write, then two reads after the bound and after the event has passed the synchronizers
    read_after = ClearBound;
    if ((offset + 9) / 10 + ClearSettle > read_after) read_after = (offset + 9) / 10 + ClearSettle;
    push_packet(stream, status_write(StatusCadence));
    repeat (read_after - 3) stream.push_back(9'h000);
    push_packet(stream, status_read());
    push_packet(stream, status_read());
    ring_drive_stream(stream);
    ring_receive(status_write(StatusCadence), response);
    ring_receive(status_read(), response);
    first = response[7:0];
    ring_receive(status_read(), response);
    second = response[7:0];

    actual = int'(injected_cycle - core_cycle_at_ring[write_edge % 256]);
    stood  = (second & StatusCadence) != 0;
    if (injected_cycle != planned)
      fail($sformatf("sweep: the cadence event came in core cycle %0d, planned for %0d", injected_cycle, planned));
    if (first !== second)
      fail($sformatf("sweep, event %0d core cycles after the write: STATUS reads %h and then %h, %0d and %0d ring cycles after it",
                     actual, first, second, read_after, read_after + 3));
    if (((first | second) & (StatusSpacing | StatusOverflow)) != 0 || (second & StatusConfigValid) == 0)
      fail($sformatf("sweep, event %0d core cycles after the write: STATUS reads %h", actual, second));
  endtask

  // A clear of the cadence error read back read_offset ring cycles after its write, with a cadence event
  // just after that read. Once a read has shown the bit cleared, the clear has taken effect, and the
  // event must stand.
  task automatic sweep_probe(input int read_offset, output bit shown_clear, output bit stood);
    logic [8:0]  stream [$];
    logic [23:0] response;
    logic [7:0]  probe;
    logic [7:0]  final_value;
    longint      planned;
    longint      read_edge;
    int          final_after;
    provoke_cadence();
    ring_step();
    read_edge = ring_edge + 4 + read_offset;
    planned = core_cycle + longint'($floor(((last_ring_edge_time + (4.0 + read_offset) * ring_period_ns)
                                            - last_core_edge_time) / period_ns)) + 1;
    while (!injectable(planned)) planned++;
    inject_cycle = planned;
    final_after  = ClearBound;
    if (read_offset + ClearSettle + 1 > final_after) final_after = read_offset + ClearSettle + 1;
    push_packet(stream, status_write(StatusCadence));
    repeat (read_offset - 3) stream.push_back(9'h000);
    push_packet(stream, status_read());
    repeat (final_after - read_offset - 3) stream.push_back(9'h000);
    push_packet(stream, status_read());
    ring_drive_stream(stream);
    ring_receive(status_write(StatusCadence), response);
    ring_receive(status_read(), response);
    probe = response[7:0];
    ring_receive(status_read(), response);
    final_value = response[7:0];
    shown_clear = (probe & StatusCadence) == 0;
    stood       = (final_value & StatusCadence) != 0;
    if (injected_cycle != planned)
      fail($sformatf("sweep: the cadence event after the read came in core cycle %0d, planned for %0d", injected_cycle,
                     planned));
    if (shown_clear && !stood)
      fail($sformatf("sweep: a cadence event %0d core cycles after a read had shown the clear was lost, STATUS %h",
                     planned - core_cycle_at_ring[read_edge % 256], final_value));
  endtask

  task automatic clear_sweep_step();
    int         outcome [SweepSize];
    int         actual;
    bit         stood;
    int         low;
    int         high;
    int         lost_after;
    int         first_stood;
    int         probed;
    bit         shown_clear;
    string      pattern;
    logic [7:0] registers [SnapshotReads];
    snapshot_registers(registers);
    foreach (outcome[i]) outcome[i] = -1;

    // Coarse, one ring cycle apart
    for (int offset = SweepFirst; offset <= SweepLast; offset += SweepStep) begin
      sweep_trial(offset, actual, stood);
      if (actual + SweepBase >= 0 && actual + SweepBase < SweepSize) outcome[actual + SweepBase] = stood;
    end

    // Fine, every core cycle between the last cleared and the first standing coarse offsets
    low  = SweepFirst;
    high = SweepLast;
    for (int offset = SweepFirst; offset <= SweepLast; offset += SweepStep)
      if (outcome[offset + SweepBase] == 1) begin
        high = offset;
        break;
      end
    for (int offset = SweepFirst; offset < high; offset += SweepStep)
      if (outcome[offset + SweepBase] == 0) low = offset;
    for (int offset = low - 2; offset <= high + 2; offset++)
      if (offset + SweepBase >= 0 && offset + SweepBase < SweepSize && outcome[offset + SweepBase] < 0) begin
        sweep_trial(offset, actual, stood);
        if (actual + SweepBase >= 0 && actual + SweepBase < SweepSize) outcome[actual + SweepBase] = stood;
      end

    // An event before the write is cleared, one after the clear has taken effect stands
    pattern     = "";
    first_stood = SweepSize;
    lost_after  = 0;
    for (int i = 0; i < SweepSize; i++) begin
      if (outcome[i] < 0) continue;
      if (i - SweepBase >= low - 2 && i - SweepBase <= high + 2)
        pattern = {pattern, $sformatf(" %0d:%0d", i - SweepBase, outcome[i])};
      if (outcome[i] == 1 && first_stood == SweepSize) first_stood = i;
      if (outcome[i] == 0 && first_stood < i) begin
        lost_after++;
        fail($sformatf("sweep: the cadence event %0d core cycles after the clear's write was lost, the one at %0d stood",
                       i - SweepBase, first_stood - SweepBase));
      end
    end
    if (outcome[SweepFirst + SweepBase] != 0)
      fail($sformatf("sweep: a cadence event %0d core cycles before the clear's write was not cleared", -SweepFirst));
    if (outcome[SweepLast + SweepBase] != 1)
      fail($sformatf("sweep: a cadence event %0d core cycles after the clear's write did not stand", SweepLast));
    $display("SWEEP cadence event against a clear, core cycles after the write:outcome (1 stood):%s", pattern);
    $display("SWEEP events from %0d core cycles after the write stand, %0d lost after one stood",
             first_stood - SweepBase, lost_after);

    // Events just after a read that shows the clear
    pattern = "";
    probed  = 0;
    for (int offset = 3; offset <= 6; offset++) begin
      sweep_probe(offset, shown_clear, stood);
      if (shown_clear && probed == 0 && offset > 3) begin
        clear_measured++;
        if (offset > clear_worst) clear_worst = offset;
        if (offset - 1 > clear_set_latest) clear_set_latest = offset - 1;
      end
      probed += shown_clear;
      pattern = {pattern, $sformatf(" %0d:%0d%0d", offset, shown_clear, stood)};
    end
    if (probed == 0) fail("sweep: no read 3 to 6 ring cycles after a clear showed it");
    $display("SWEEP read offset:cleared, then stood:%s", pattern);

    // Leave the bit cleared
    clear_watch({StatusCadence}, StatusCadence, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
                "sweep: final clear");
    compare_registers(registers, "sweep");
  endtask

  task automatic await_core_config(input string label);
    poll_read(0, Status, StatusConfigValid, StatusConfigValid, 40, label);
    repeat (3 * 2 * block_slots) core_step();
  endtask

  // A clear in flight when a core reset begins, lead core cycles after the third ring edge of the write
  // (the write is taken on the fourth, ten core cycles later).
  task automatic core_reset_trial(input int lead);
    logic [8:0]  stream [$];
    logic [23:0] response;
    logic [7:0]  value;
    string       label;
    label = $sformatf("core reset %0d core cycles after the third edge of a clear", lead);
    provoke_cadence();
    provoke_spacing();
    expect_errors(StatusCadence | StatusSpacing, {label, ", before"});

    ring_step();
    push_packet(stream, status_write(StatusCadence | StatusSpacing));
    fork
      begin
        ring_drive_stream(stream);
        ring_receive(status_write(StatusCadence | StatusSpacing), response);
        repeat (6) ring_step();
        ring_read(0, Status, value);
        if (value !== 8'h00) fail($sformatf("%s: STATUS reads %h during the reset", label, value));
      end
      begin
        repeat (3) ring_step();
        repeat (lead) core_step();
        core_rst_n = 1'b0;
        repeat (300) core_step();
        core_rst_n = 1'b1;
      end
    join

    // Bits read 0, and new events set them again
    await_core_config(label);
    expect_errors(8'h00, {label, ", after it"});
    provoke_cadence();
    provoke_spacing();
    expect_errors(StatusCadence | StatusSpacing, {label, ", events after it"});
    clear_watch({StatusCadence | StatusSpacing}, StatusCadence | StatusSpacing, StatusErrors | StatusConfigValid,
                StatusConfigValid, 1'b0, {label, ", next clear"});
  endtask

  // A core reset of an odd number of cycles whose first edge in reset follows an edge that took a
  // symbol. The player's slots are two cycles apart, so the first edge after the reset takes a symbol
  // too. The reset parts the two symbols: they make no cadence error, and no other error bit is set.
  localparam int SlotResetCycles = 301;

  task automatic core_reset_slot_trial();
    string label;
    label = $sformatf("core reset of %0d cycles from the edge after a symbol", SlotResetCycles);

    // The port falls before an edge without a slot that the next edge's slot follows; the core resets
    // from the edge after that slot (two synchronizer edges). Read after the player has driven.
    do begin
      core_step();
      #(period_ns / 10.0);
    end while (last_slot_cycle == next_edge() || slot_cycle != next_edge() + 1 || inject_cycle >= 0 ||
               skip_pending || slot_position < 6);
    core_rst_n = 1'b0;
    repeat (SlotResetCycles) core_step();
    core_rst_n = 1'b1;

    await_core_config(label);
    expect_errors(8'h00, {label, ", after it"});
    provoke_cadence();
    expect_errors(StatusCadence, {label, ", a cadence event after it"});
    clear_watch({StatusCadence}, StatusCadence, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
                {label, ", next clear"});
  endtask

  task automatic clear_core_reset_step();
    logic [8:0]  stream [$];
    logic [23:0] response;
    logic [7:0]  registers [SnapshotReads];
    realtime     edge_time;
    snapshot_registers(registers);

    // In flight across a core reset alone: the reset takes effect before the write, just after it, and
    // after the core has had time to apply it
    core_reset_trial(6);
    core_reset_trial(12);
    core_reset_trial(36);

    // Symbols on the last edge before a core reset and on the first edge after it
    core_reset_slot_trial();

    // A clear in the first ring cycle after a core reset ends
    provoke_cadence();
    provoke_spacing();
    expect_errors(StatusCadence | StatusSpacing, "first ring cycle after a core reset, before");
    core_step();
    core_rst_n = 1'b0;
    repeat (40) core_step();
    ring_step();
    edge_time = last_ring_edge_time;
    push_packet(stream, status_write(StatusCadence | StatusSpacing));
    fork
      ring_drive_stream(stream);
      begin
        ring_step();
        core_rst_n = 1'b1;
      end
    join
    ring_receive(status_write(StatusCadence | StatusSpacing), response);
    if (core_reset_end_time < edge_time + ring_period_ns || core_reset_end_time > edge_time + 2.0 * ring_period_ns)
      fail($sformatf("first ring cycle after a core reset: the reset ended at %0.1f ns, the packet began at %0.1f ns",
                     core_reset_end_time, edge_time + 2.0 * ring_period_ns));
    await_core_config("first ring cycle after a core reset");
    expect_errors(8'h00, "first ring cycle after a core reset, after it");
    provoke_cadence();
    provoke_spacing();
    expect_errors(StatusCadence | StatusSpacing, "first ring cycle after a core reset, events after it");
    clear_watch({StatusCadence | StatusSpacing}, StatusCadence | StatusSpacing, StatusErrors | StatusConfigValid,
                StatusConfigValid, 1'b0, "first ring cycle after a core reset, next clear");
    compare_registers(registers, "core resets");
  endtask

  // A ring reset whose port falls just after the ring edge cut cycles after the clear's write is taken
  task automatic ring_cut_trial(input int cut, input int cycles, output logic [7:0] value);
    logic [8:0] stream [$];
    longint     write_edge;
    provoke_cadence();
    provoke_spacing();
    expect_errors(StatusCadence | StatusSpacing, $sformatf("ring reset %0d ring cycles after a clear, before", cut));
    ring_step();
    write_edge = ring_edge + 4;
    push_packet(stream, status_write(StatusCadence | StatusSpacing));
    fork
      ring_drive_stream(stream);
      begin
        repeat (cut + 4) ring_step();
        ring_rst_n = 1'b0;
        repeat (cycles) ring_step();
        ring_rst_n = 1'b1;
      end
    join
    while (ring_edge < write_edge + ClearBound || ring_edge < write_edge + cut + cycles + 4) ring_step();
    received_packets.delete();
    received_delays.delete();
    sent_edges.delete();
    status_settled(value, $sformatf("ring reset %0d ring cycles after a clear", cut));
  endtask

  task automatic clear_ring_reset_step();
    logic [8:0]  stream [$];
    logic [7:0]  value;
    logic [7:0]  registers [SnapshotReads];
    longint      planned;
    longint      reset_edge;
    int          applied_from;
    int          cut;
    string       pattern;

    // In flight across a ring reset alone: all bits or none, and all once one was applied
    pattern      = "";
    applied_from = RingCuts[$size(RingCuts) - 1] + 1;
    foreach (RingCuts[i]) begin
      cut = RingCuts[i];
      ring_cut_trial(cut, 3, value);
      if (i == 0) snapshot_registers(registers);
      pattern = {pattern, $sformatf(" %0d:%h", cut, value & StatusErrors)};
      if ((value & StatusConfigValid) == 0)
        fail($sformatf("ring reset %0d ring cycles after a clear: STATUS reads %h", cut, value));
      if ((value & (StatusCadence | StatusSpacing)) == 8'h00) begin
        if (cut < applied_from) applied_from = cut;
      end else if ((value & (StatusCadence | StatusSpacing)) == (StatusCadence | StatusSpacing)) begin
        if (cut > applied_from)
          fail($sformatf("ring reset %0d ring cycles after a clear: not applied, though applied with the reset at %0d",
                         cut, applied_from));
      end else begin
        fail($sformatf("ring reset %0d ring cycles after a clear of bits 2:1: applied in part, STATUS reads %h", cut, value));
      end
      if ((value & StatusErrors) != 0)
        clear_watch({StatusErrors}, value & StatusErrors, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
                    $sformatf("ring reset %0d ring cycles after a clear, next clear", cut));
    end
    if (applied_from > RingCuts[$size(RingCuts) - 1])
      fail($sformatf("ring reset %0d ring cycles after a clear's write: the clear was not applied",
                     RingCuts[$size(RingCuts) - 1]));
    $display("RINGCUT ring cycles from the write's take to the reset port falling:error bits after it:%s", pattern);

    // A clear in the first ring cycle after a ring reset alone
    provoke_cadence();
    provoke_spacing();
    expect_errors(StatusCadence | StatusSpacing, "first ring cycle after a ring reset, before");
    ring_reset(4);
    clear_watch({StatusCadence | StatusSpacing}, StatusCadence | StatusSpacing, StatusErrors | StatusConfigValid,
                StatusConfigValid, 1'b1, "first ring cycle after a ring reset");
    if (clear_first_edge != ring_reset_end_edge + 1)
      fail($sformatf("first ring cycle after a ring reset: the reset ended on ring edge %0d, the clear began on %0d",
                     ring_reset_end_edge, clear_first_edge));

    // The same after a one-cycle reset that cuts a clear, which may still hold the acknowledge. A cadence
    // event after the reset ends and before the second write is taken must be cleared by that write.
    pattern = "";
    for (cut = 0; cut <= 3; cut++) begin
      provoke_cadence();
      provoke_spacing();
      expect_errors(StatusCadence | StatusSpacing, $sformatf("one-cycle ring reset %0d ring cycles after a clear, before", cut));
      ring_step();
      stream.delete();
      push_packet(stream, status_write(StatusCadence | StatusSpacing));
      fork
        ring_drive_stream(stream);
        begin
          repeat (cut + 4) ring_step();
          ring_rst_n = 1'b0;
          ring_step();
          ring_rst_n = 1'b1;
          reset_edge = ring_edge;
          planned = next_edge() + 20;
          while (!injectable(planned) && planned < next_edge() + 40) planned++;
          inject_cycle = planned;
          ring_step();
        end
      join

      // The cut write's response, if it got out, is dropped before the new write's can come
      fork
        clear_watch({StatusCadence}, StatusCadence, StatusCadence | StatusConfigValid, StatusConfigValid, 1'b1,
                    $sformatf("one-cycle ring reset %0d ring cycles after a clear, clear in the first cycle after it", cut));
        begin
          repeat (4) ring_step();
          received_packets.delete();
          received_delays.delete();
        end
      join
      if (ring_reset_end_edge != reset_edge + 2)
        fail($sformatf("one-cycle ring reset: it ended on ring edge %0d, expected %0d", ring_reset_end_edge, reset_edge + 2));
      if (injected_cycle != planned)
        fail($sformatf("one-cycle ring reset %0d ring cycles after a clear: no cadence event after it", cut));
      status_settled(value, "one-cycle ring reset");
      pattern = {pattern, $sformatf(" %0d:%h", cut, value & StatusErrors)};
      if ((value & StatusErrors) != 0)
        clear_watch({StatusErrors}, value & StatusErrors, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
                    "one-cycle ring reset, next clear");
    end
    $display("RINGCUT one-cycle reset, then a clear of bit 1:error bits after it:%s", pattern);
    compare_registers(registers, "ring resets");
  endtask

  task automatic status_clear_run(input string steps);
    logic [7:0] value;
    logic [7:0] spacing;
    logic [7:0] registers [SnapshotReads];
    int         start;
    case_errors    = 0;
    watchdog_limit = core_cycle + 2000000;
    received_packets.delete();
    received_delays.delete();

    // With the front end idle, a write of FF leaves bits 0 and 4 and the other registers alone
    status_settled(value, "idle");
    snapshot_registers(registers);
    clear_watch({8'hFF}, value, StatusKept, value, 1'b0, "write of FF with the front end idle");
    compare_registers(registers, "write of FF with the front end idle");
    $display("STATUS %h before the write of FF with the front end idle", value);

    // Front end at the core's spacing
    ring_read(0, LiveSpacing, spacing);
    block_slots = (spacing[1:0] == 2'd0 ? 32 : spacing[1:0] == 2'd1 ? 64 : 128) + 4;
    traffic_on  = 1'b1;
    fork
      front_end_player();
    join_none
    repeat (3 * 2 * block_slots) core_step();
    status_settled(value, "traffic");
    if ((value & StatusErrors) != 0)
      clear_watch({StatusErrors}, value & StatusErrors, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
                  "traffic starts");
    expect_errors(8'h00, "traffic starts");

    start = 0;
    for (int i = 0; i <= steps.len(); i++)
      if (i == steps.len() || steps[i] == ",") begin
        case (steps.substr(start, i - 1))
          "overflow":   clear_overflow_step();
          "union":      clear_union_step();
          "sweep":      clear_sweep_step();
          "core_reset": clear_core_reset_step();
          "ring_reset": clear_ring_reset_step();
          default:      fail($sformatf("no STATUS clear step named %s", steps.substr(start, i - 1)));
        endcase
        start = i + 1;
      end

    traffic_on = 1'b0;
    wait (!traffic_running);
    $display("CLEARS %s: %0d clears timed, read set at most %0d and clear at most %0d ring cycles after the write, errors %0d",
             steps, clear_measured, clear_set_latest, clear_worst, case_errors);
    $display("FIGURE status_clear_ring_cycles %0d", clear_worst);
  endtask

  // POWER-UP
  // Both resets are low from time zero, before the first edge of either clock, and each is held for
  // four cycles of its own clock. +release picks the order: core_first (the default) releases
  // core_rst_n after four core cycles and ring_rst_n after four ring cycles, ring_first holds
  // core_rst_n four ring cycles past ring_rst_n, and together releases both at once. Run with the
  // simulator's random register start, the resend of the nodes' reset values must then set every
  // core setting, since no register is written.
  localparam int PowerUpCycles = 4;   // cycles of each reset's own clock
  localparam int PowerUpWait   = 20;  // ring cycles from the last release to the first read

  task automatic power_up_run();
    string      order;
    logic [7:0] live [4];
    logic [7:0] spacing;
    bit         settled;
    realtime    core_release;
    realtime    ring_release;
    watchdog_limit = 20000;
    if (!$value$plusargs("release=%s", order)) order = "core_first";

    // Resets
    case (order)
      "core_first": begin
        repeat (PowerUpCycles) core_step();
        core_rst_n   = 1'b1;
        core_release = $realtime;
        repeat (PowerUpCycles) ring_step();
        ring_rst_n   = 1'b1;
        ring_release = $realtime;
      end
      "ring_first": begin
        repeat (PowerUpCycles) ring_step();
        ring_rst_n   = 1'b1;
        ring_release = $realtime;
        repeat (PowerUpCycles) ring_step();
        core_rst_n   = 1'b1;
        core_release = $realtime;
      end
      "together": begin
        repeat (PowerUpCycles) ring_step();
        ring_rst_n   = 1'b1;
        core_rst_n   = 1'b1;
        ring_release = $realtime;
        core_release = $realtime;
      end
      default: begin
        fail($sformatf("no reset order named %s", order));
        return;
      end
    endcase
    repeat (PowerUpWait) @(posedge ring_clk);

    // Settings in the core
    for (int k = 0; k < 4; k++) begin
      read_settled(k + 1, Live, live[k], settled);
      if (!settled) fail($sformatf("power-up, %s: LIVE of hop %0d never reads the same twice", order, k + 1));
      else if (live[k] !== live_value(MuShiftReset, 1'b0))
        fail($sformatf("power-up, %s: LIVE of hop %0d reads %h, not %h", order, k + 1, live[k],
                       live_value(MuShiftReset, 1'b0)));
    end
    read_settled(0, LiveSpacing, spacing, settled);
    if (!settled) fail($sformatf("power-up, %s: LIVE_SPACING never reads the same twice", order));
    else if (spacing !== 8'h02) fail($sformatf("power-up, %s: LIVE_SPACING reads %h, not 02", order, spacing));
    $display("POWER %s, core_rst_n released at %0.1f ns and ring_rst_n at %0.1f ns: LIVE %h %h %h %h, LIVE_SPACING %h",
             order, core_release, ring_release, live[0], live[1], live[2], live[3], spacing);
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
    end else if (test_name == "power_up") begin
      power_up_run();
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
      else if ($value$plusargs("status_clear=%s", clear_steps)) status_clear_run(clear_steps);
    end
    $display("RUN %s: %0d core cycles, errors %0d", test_name, core_cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
