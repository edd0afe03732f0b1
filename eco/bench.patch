diff --git a/tb/meq_tb.sv b/tb/meq_tb.sv
index 26fbb84..f300321 100644
--- a/tb/meq_tb.sv
+++ b/tb/meq_tb.sv
@@ -225,11 +225,15 @@ module meq_tb;
   int          stall_moved   [MaxStalls];
   bit          in_stall      = 1'b0;
   longint      run_start_cycle = 0;
+  realtime     last_core_edge_time = 0;
+  realtime     core_reset_end_time = 0;  // edge on which the design leaves its last core reset
 
   always @(posedge core_clk) begin
     core_cycle++;
+    last_core_edge_time = $realtime;
     core_reset_history = {core_reset_history[2:0], core_rst_n};
     if (core_reset_history[3] === 1'b0) core_reset_seen = 1'b1;
+    if (core_reset_history[2:0] === 3'b011) core_reset_end_time = $realtime;
 
     // Valid low in reset
     if (core_reset_history[3] === 1'b0) begin
@@ -298,11 +302,17 @@ module meq_tb;
   longint      received_delays  [$];
   int          ring_packets       = 0;
   int          fragment_bytes     = 0;
+  realtime     last_ring_edge_time = 0;
+  longint      ring_reset_end_edge = -1;
+  longint      core_cycle_at_ring [256];  // core edges counted at each ring edge, by ring edge modulo 256
 
   always @(posedge ring_clk) begin
     ring_edge++;
+    last_ring_edge_time = $realtime;
+    core_cycle_at_ring[ring_edge % 256] = core_cycle;
     ring_reset_history = {ring_reset_history[2:0], ring_rst_n};
     if (ring_reset_history[3] === 1'b0) ring_reset_seen = 1'b1;
+    if (ring_reset_history[2:0] === 3'b011) ring_reset_end_edge = ring_edge;
 
     // Input packets that the top's node takes
     if (ring_reset_history[2] === 1'b1 && ring_in_valid === 1'b1) begin
@@ -1431,6 +1441,814 @@ module meq_tb;
              ring_packets, case_errors);
   endtask
 
+  // STATUS CLEARS
+  // With +status_clear=STEPS a case run goes on after its last case, and the bench plays the front end
+  // itself: blocks of four pilots and the loaded set's spacing of data symbols, one symbol every two
+  // cycles, with data from the stimulus. Those beats are not compared. A cadence error comes from a
+  // second valid cycle after a data symbol, which is dropped and so changes no slot; a spacing error
+  // from a data symbol left out in mid-interval; an overflow from a long stall of fec_ready.
+  localparam int         ClearBound     = 12;   // ring cycles from a clear's write to a read that shows it
+  localparam int         ClearSettle    = 6;    // ring cycles for an event to reach a read
+  localparam int         OverflowPolls  = 30;
+  localparam int         SnapshotReads  = 22;
+  localparam logic [7:0] StatusCadence  = 8'h02;
+  localparam logic [7:0] StatusSpacing  = 8'h04;
+  localparam logic [7:0] StatusOverflow = 8'h08;
+  localparam logic [7:0] StatusErrors   = 8'h0E;
+  localparam logic [7:0] StatusKept     = 8'hF1;  // bits that a write never changes
+
+  // Sweep of a cadence event against a clear, in core cycles from the clear's write
+  localparam int SweepFirst = -10;
+  localparam int SweepLast  = 130;
+  localparam int SweepStep  = 10;
+  localparam int SweepBase  = 20;                   // index of offset 0 in the results
+  localparam int SweepSize  = SweepLast + SweepBase + 1;
+
+  // Ring cycles from a clear's take to the ring reset, the last one past the bound
+  localparam int RingCuts [8] = '{-2, -1, 0, 1, 2, 3, 4, 10};
+
+  // FRONT END
+  bit     traffic_on      = 1'b0;
+  bit     traffic_running = 1'b0;
+  bit     ready_held      = 1'b0;
+  int     block_slots     = 36;
+  longint slot_cycle      = 0;    // core edge that samples the next slot
+  int     slot_position   = 0;    // 0 to 3 are pilots
+  int     data_line       = 0;
+  longint last_slot_cycle = -1;
+  longint inject_cycle    = -1;
+  longint injected_cycle  = -1;
+  bit     skip_pending    = 1'b0;
+
+  int     clear_worst     = -1;   // ring cycles to the first read that shows a clear
+  int     clear_set_latest = -1;  // ring cycles to the last read that still shows it
+  int     clear_measured  = 0;
+  int     clear_gap       = 0;
+  longint clear_first_edge = 0;
+  string  clear_steps     = "";
+
+  // What is driven now is sampled on the next core edge.
+  function automatic longint next_edge();
+    return core_cycle + 1;
+  endfunction
+
+  // A cadence event in cycle target needs a data slot in the cycle before, which the player delays by a
+  // cycle if it falls two before, and a data slot after it.
+  function automatic bit injectable(input longint target);
+    longint at;
+    int     position;
+    if (target < next_edge() + 3 || inject_cycle >= 0 || skip_pending) return 1'b0;
+    at       = slot_cycle;
+    position = slot_position;
+    while (at < target - 2) begin
+      at += 2;
+      position = (position + 1) % block_slots;
+    end
+    return at < target && position >= 4 && position < block_slots - 1;
+  endfunction
+
+  task automatic front_end_player();
+    longint edge_number;
+    traffic_running = 1'b1;
+    core_step();
+    slot_cycle    = next_edge() + 1;
+    slot_position = 0;
+    while (traffic_on) begin
+      edge_number = next_edge();
+      fe_valid    = 1'b0;
+      fe_pilot    = 1'b0;
+      fe_data     = '0;
+      if (edge_number == inject_cycle) begin
+        inject_cycle = -1;
+        if (last_slot_cycle != edge_number - 1) begin
+          fail($sformatf("front end: no symbol before the cadence event planned for core cycle %0d", edge_number));
+        end else begin
+          fe_valid       = 1'b1;
+          fe_data        = stimulus[data_line][79:0];
+          injected_cycle = edge_number;
+        end
+      end else if (edge_number == slot_cycle) begin
+        if (inject_cycle == edge_number + 2) begin
+          slot_cycle++;
+        end else begin
+          data_line = (data_line + 1) % line_count;
+          if (skip_pending && slot_position == block_slots / 2) begin
+            skip_pending = 1'b0;
+          end else begin
+            fe_valid        = 1'b1;
+            fe_pilot        = slot_position < 4;
+            fe_data         = stimulus[data_line][79:0];
+            last_slot_cycle = edge_number;
+          end
+          slot_position = (slot_position + 1) % block_slots;
+          slot_cycle += 2;
+        end
+      end
+      fec_ready = !ready_held;
+      core_step();
+    end
+    fe_valid  = 1'b0;
+    fe_pilot  = 1'b0;
+    fe_data   = '0;
+    fec_ready = 1'b1;
+    traffic_running = 1'b0;
+  endtask
+
+  task automatic provoke_cadence();
+    longint at;
+    at = next_edge() + 3;
+    while (!injectable(at) && at < next_edge() + 4 * block_slots) at++;
+    if (!injectable(at)) begin
+      fail("front end: no cycle can take a cadence event");
+      return;
+    end
+    inject_cycle = at;
+    while (next_edge() <= at) core_step();
+    if (injected_cycle != at) fail($sformatf("front end: no cadence event in core cycle %0d", at));
+  endtask
+
+  // The interval's length is checked when the next block starts.
+  task automatic provoke_spacing();
+    skip_pending = 1'b1;
+    while (skip_pending) core_step();
+    repeat (2 * block_slots + 20) core_step();
+  endtask
+
+  // RING ACCESS
+  function automatic logic [23:0] status_write(input logic [7:0] data);
+    return {5'b00000, 3'd0, Status, data};
+  endfunction
+
+  function automatic logic [23:0] status_read();
+    return {5'b01000, 3'd0, Status, 8'h00};
+  endfunction
+
+  function automatic void push_packet(ref logic [8:0] stream [$], input logic [23:0] packet);
+    for (int b = 0; b < 3; b++) stream.push_back({1'b1, packet[23 - 8 * b -: 8]});
+  endfunction
+
+  // Reads STATUS in bursts of two until both agree.
+  task automatic status_settled(output logic [7:0] value, input string label);
+    logic [8:0]  stream [$];
+    logic [23:0] response;
+    logic [7:0]  first;
+    push_packet(stream, status_read());
+    push_packet(stream, status_read());
+    for (int i = 0; i < 6; i++) begin
+      ring_drive_stream(stream);
+      ring_receive(status_read(), response);
+      first = response[7:0];
+      ring_receive(status_read(), response);
+      value = response[7:0];
+      if (value === first) return;
+    end
+    fail($sformatf("%s: STATUS never reads the same twice", label));
+  endtask
+
+  task automatic expect_errors(input logic [7:0] errors_value, input string label);
+    logic [7:0] value;
+    status_settled(value, label);
+    if ((value & (StatusErrors | StatusConfigValid)) !== (errors_value | StatusConfigValid))
+      fail($sformatf("%s: STATUS reads %h, error bits %h expected with config_valid", label, value, errors_value));
+  endtask
+
+  // Registers that a write of STATUS must leave alone: the top's other registers, the coefficients
+  // whose addresses differ from STATUS in the upper nibble only, and each partition's registers.
+  task automatic snapshot_registers(output logic [7:0] values [SnapshotReads]);
+    logic [8:0]  stream [$];
+    logic [23:0] packets [$];
+    logic [23:0] response;
+    packets.push_back({5'b01000, 3'd0, Spacing, 8'h00});
+    packets.push_back({5'b01000, 3'd0, Commit, 8'h00});
+    packets.push_back({5'b01000, 3'd0, LiveSpacing, 8'h00});
+    packets.push_back({5'b01000, 3'd0, CommittedSpacing, 8'h00});
+    packets.push_back({5'b01000, 3'd0, 8'h05, 8'h00});
+    packets.push_back({5'b01000, 3'd0, CoeffC0 + 8'h02, 8'h00});
+    packets.push_back({5'b01000, 3'd0, CoeffC1 + 8'h02, 8'h00});
+    packets.push_back({5'b01000, 3'd0, CoeffC2 + 8'h02, 8'h00});
+    packets.push_back({5'b01000, 3'd0, CoeffC0 + 8'h0F, 8'h00});
+    packets.push_back({5'b01000, 3'd0, CoeffC2 + 8'h0F, 8'h00});
+    for (int k = 1; k <= 4; k++) begin
+      packets.push_back({5'b01000, 3'(k), MuShift, 8'h00});
+      packets.push_back({5'b01000, 3'(k), Freeze, 8'h00});
+      packets.push_back({5'b01000, 3'(k), Live, 8'h00});
+    end
+    foreach (packets[i]) push_packet(stream, packets[i]);
+    ring_drive_stream(stream);
+    foreach (packets[i]) begin
+      ring_receive(packets[i], response);
+      values[i] = response[7:0];
+    end
+  endtask
+
+  task automatic compare_registers(input logic [7:0] earlier [SnapshotReads], input string label);
+    logic [7:0] after [SnapshotReads];
+    snapshot_registers(after);
+    for (int i = 0; i < SnapshotReads; i++)
+      if (after[i] !== earlier[i])
+        fail($sformatf("%s: read %0d of the register snapshot changed from %h to %h", label, i, earlier[i], after[i]));
+  endtask
+
+  // CLEAR AND WATCH
+  // Writes STATUS with each entry of writes in one burst, then reads it back to back, the first read
+  // taken 3 to 5 ring cycles after the last write. A bit that a write clears must read 0 in every read
+  // taken ClearBound or more ring cycles after that write, and the bits in mask must read as in value
+  // throughout. The first read that shows a bit of was_set cleared for good gives the clear's time. With
+  // aligned set the caller has just left a ring edge, and the first byte goes into the next cycle but one.
+  task automatic clear_watch(input logic [7:0] writes [$], input logic [7:0] was_set, input logic [7:0] mask,
+                             input logic [7:0] value, input bit aligned, input string label);
+    logic [8:0]  stream [$];
+    logic [23:0] response;
+    logic [7:0]  reads [$];
+    longint      write_edges [$];
+    longint      read_edges [$];
+    longint      first_edge;
+    int          read_count;
+    int          gap;
+    int          offset;
+    int          settled;
+    int          shown;
+    logic [7:0]  bits;
+    logic [7:0]  held;
+    if (!aligned) ring_step();
+    first_edge       = ring_edge + 2;
+    clear_first_edge = first_edge;
+    gap              = clear_gap;
+    clear_gap  = (clear_gap + 1) % 3;
+    foreach (writes[i]) begin
+      push_packet(stream, status_write(writes[i]));
+      write_edges.push_back(first_edge + 3 * i + 2);
+    end
+    repeat (gap) stream.push_back(9'h000);
+    read_count = (ClearBound + 3) / 3;
+    for (int r = 0; r < read_count; r++) begin
+      push_packet(stream, status_read());
+      read_edges.push_back(write_edges[writes.size() - 1] + gap + 3 * (r + 1));
+    end
+    ring_drive_stream(stream);
+    foreach (writes[i]) ring_receive(status_write(writes[i]), response);
+    for (int r = 0; r < read_count; r++) begin
+      ring_receive(status_read(), response);
+      reads.push_back(response[7:0]);
+    end
+
+    // Bits that no write clears hold throughout, and cleared bits read 0 from the bound on
+    held  = mask;
+    shown = 0;
+    foreach (writes[i]) held &= ~(writes[i] & StatusErrors);
+    for (int r = 0; r < read_count; r++) begin
+      if ((reads[r] & held) !== (value & held) && shown < 2) begin
+        shown++;
+        fail($sformatf("%s: STATUS reads %h %0d ring cycles after the last write, bits %h should read %h",
+                       label, reads[r], read_edges[r] - write_edges[writes.size() - 1], held, value & held));
+      end
+      foreach (writes[i]) begin
+        offset = int'(read_edges[r] - write_edges[i]);
+        if (offset >= ClearBound && (reads[r] & writes[i] & StatusErrors) !== 8'h00 && shown < 2) begin
+          shown++;
+          fail($sformatf("%s: STATUS reads %h %0d ring cycles after the write of %h was taken, which clears bits %h",
+                         label, reads[r], offset, writes[i], writes[i] & StatusErrors));
+        end
+      end
+    end
+
+    // Time of each clear whose bits were seen set after it
+    foreach (writes[i]) begin
+      bits = writes[i] & was_set & StatusErrors;
+      if (bits == 0) continue;
+      settled = read_count;
+      while (settled > 0 && (reads[settled - 1] & bits) == 8'h00) settled--;
+      if (settled == read_count) continue;
+      offset = int'(read_edges[settled] - write_edges[i]);
+      if (settled == 0) begin
+        $display("CLEAR %s: bits %h of the write of %h read clear in the first read, %0d ring cycles after it", label,
+                 bits, writes[i], offset);
+        continue;
+      end
+      clear_measured++;
+      if (offset > clear_worst) clear_worst = offset;
+      if (read_edges[settled - 1] - write_edges[i] > clear_set_latest) clear_set_latest = int'(read_edges[settled - 1] - write_edges[i]);
+      $display("CLEAR %s: bits %h of the write of %h read set %0d and clear %0d ring cycles after it", label, bits,
+               writes[i], read_edges[settled - 1] - write_edges[i], offset);
+    end
+  endtask
+
+  // STEPS
+  task automatic clear_overflow_step();
+    logic [7:0] value;
+    logic [7:0] registers [SnapshotReads];
+    int         polls;
+    snapshot_registers(registers);
+
+    // A stall fills the buffer
+    ready_held = 1'b1;
+    repeat (2 * BufferSlots) core_step();
+    polls = 0;
+    do begin
+      ring_read(0, Status, value);
+      polls++;
+    end while ((value & StatusOverflow) == 0 && polls < OverflowPolls);
+    ready_held = 1'b0;
+    if ((value & StatusOverflow) == 0) fail("overflow: a stall of fec_ready never set STATUS.overflow");
+    expect_errors(StatusOverflow, "overflow: after the stall");
+
+    // Cleared while the link drains
+    clear_watch({StatusOverflow}, StatusOverflow, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
+                "overflow: clear in mid-traffic");
+    expect_errors(8'h00, "overflow: after the clear");
+
+    // A new overflow after the clear must stand
+    ready_held = 1'b1;
+    polls = 0;
+    do begin
+      ring_read(0, Status, value);
+      polls++;
+    end while ((value & StatusOverflow) == 0 && polls < OverflowPolls);
+    ready_held = 1'b0;
+    if ((value & StatusOverflow) == 0) fail("overflow: a second stall after the clear never set STATUS.overflow");
+    repeat (ClearBound) ring_step();
+    expect_errors(StatusOverflow, "overflow: the overflow after the clear");
+    compare_registers(registers, "overflow");
+  endtask
+
+  task automatic clear_union_step();
+    logic [7:0] value;
+    logic [7:0] registers [SnapshotReads];
+    snapshot_registers(registers);
+
+    // All three bits set, then one write for each in a single burst
+    status_settled(value, "union: before");
+    if ((value & StatusOverflow) == 0) begin
+      ready_held = 1'b1;
+      repeat (3 * BufferSlots) core_step();
+      ready_held = 1'b0;
+    end
+    provoke_cadence();
+    provoke_spacing();
+    expect_errors(StatusErrors, "union: three bits set");
+    clear_watch({StatusCadence, StatusSpacing, StatusOverflow}, StatusErrors,
+                StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0, "union: three writes in one burst");
+    expect_errors(8'h00, "union: after three writes");
+
+    // Data bits 3:1 zero, every other bit one
+    provoke_cadence();
+    expect_errors(StatusCadence, "zero clear: cadence error set");
+    clear_watch({8'hF1}, StatusCadence, StatusErrors | StatusConfigValid, StatusCadence | StatusConfigValid,
+                1'b0, "zero clear: write of F1");
+    clear_watch({StatusCadence}, StatusCadence, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
+                "zero clear: cadence error cleared after it");
+    compare_registers(registers, "union and zero clear");
+  endtask
+
+  // A clear of the cadence error against a cadence event offset core cycles after the write is taken.
+  // Returns the offset that came and whether the event stood.
+  task automatic sweep_trial(input int offset, output int actual, output bit stood);
+    logic [8:0]  stream [$];
+    logic [23:0] response;
+    logic [7:0]  first;
+    logic [7:0]  second;
+    longint      start_edge;
+    longint      write_edge;
+    longint      planned;
+    longint      edges_to_write;
+    int          read_after;
+    int          attempts;
+
+    // The bit is set before the write
+    provoke_cadence();
+
+    // Plan the write so that the event lands between data slots
+    attempts = 0;
+    do begin
+      ring_step();
+      start_edge     = ring_edge;
+      edges_to_write = longint'($floor(((last_ring_edge_time + 4.0 * ring_period_ns) - last_core_edge_time) / period_ns));
+      planned        = core_cycle + edges_to_write + offset;
+      attempts++;
+    end while (!injectable(planned) && attempts < 20);
+    if (!injectable(planned)) begin
+      fail($sformatf("sweep: no cycle %0d core cycles after a write could take a cadence event", offset));
+      actual = offset;
+      stood  = 1'b0;
+      return;
+    end
+    inject_cycle = planned;
+    write_edge   = start_edge + 4;
+
+    // Write, then two reads after the bound and after the event has passed the synchronizers
+    read_after = ClearBound;
+    if ((offset + 9) / 10 + ClearSettle > read_after) read_after = (offset + 9) / 10 + ClearSettle;
+    push_packet(stream, status_write(StatusCadence));
+    repeat (read_after - 3) stream.push_back(9'h000);
+    push_packet(stream, status_read());
+    push_packet(stream, status_read());
+    ring_drive_stream(stream);
+    ring_receive(status_write(StatusCadence), response);
+    ring_receive(status_read(), response);
+    first = response[7:0];
+    ring_receive(status_read(), response);
+    second = response[7:0];
+
+    actual = int'(injected_cycle - core_cycle_at_ring[write_edge % 256]);
+    stood  = (second & StatusCadence) != 0;
+    if (injected_cycle != planned)
+      fail($sformatf("sweep: the cadence event came in core cycle %0d, planned for %0d", injected_cycle, planned));
+    if (first !== second)
+      fail($sformatf("sweep, event %0d core cycles after the write: STATUS reads %h and then %h, %0d and %0d ring cycles after it",
+                     actual, first, second, read_after, read_after + 3));
+    if (((first | second) & (StatusSpacing | StatusOverflow)) != 0 || (second & StatusConfigValid) == 0)
+      fail($sformatf("sweep, event %0d core cycles after the write: STATUS reads %h", actual, second));
+  endtask
+
+  // A clear of the cadence error read back read_offset ring cycles after its write, with a cadence event
+  // just after that read. Once a read has shown the bit cleared, the clear has taken effect, and the
+  // event must stand.
+  task automatic sweep_probe(input int read_offset, output bit shown_clear, output bit stood);
+    logic [8:0]  stream [$];
+    logic [23:0] response;
+    logic [7:0]  probe;
+    logic [7:0]  final_value;
+    longint      planned;
+    longint      read_edge;
+    int          final_after;
+    provoke_cadence();
+    ring_step();
+    read_edge = ring_edge + 4 + read_offset;
+    planned = core_cycle + longint'($floor(((last_ring_edge_time + (4.0 + read_offset) * ring_period_ns)
+                                            - last_core_edge_time) / period_ns)) + 1;
+    while (!injectable(planned)) planned++;
+    inject_cycle = planned;
+    final_after  = ClearBound;
+    if (read_offset + ClearSettle + 1 > final_after) final_after = read_offset + ClearSettle + 1;
+    push_packet(stream, status_write(StatusCadence));
+    repeat (read_offset - 3) stream.push_back(9'h000);
+    push_packet(stream, status_read());
+    repeat (final_after - read_offset - 3) stream.push_back(9'h000);
+    push_packet(stream, status_read());
+    ring_drive_stream(stream);
+    ring_receive(status_write(StatusCadence), response);
+    ring_receive(status_read(), response);
+    probe = response[7:0];
+    ring_receive(status_read(), response);
+    final_value = response[7:0];
+    shown_clear = (probe & StatusCadence) == 0;
+    stood       = (final_value & StatusCadence) != 0;
+    if (injected_cycle != planned)
+      fail($sformatf("sweep: the cadence event after the read came in core cycle %0d, planned for %0d", injected_cycle,
+                     planned));
+    if (shown_clear && !stood)
+      fail($sformatf("sweep: a cadence event %0d core cycles after a read had shown the clear was lost, STATUS %h",
+                     planned - core_cycle_at_ring[read_edge % 256], final_value));
+  endtask
+
+  task automatic clear_sweep_step();
+    int         outcome [SweepSize];
+    int         actual;
+    bit         stood;
+    int         low;
+    int         high;
+    int         lost_after;
+    int         first_stood;
+    int         probed;
+    bit         shown_clear;
+    string      pattern;
+    logic [7:0] registers [SnapshotReads];
+    snapshot_registers(registers);
+    foreach (outcome[i]) outcome[i] = -1;
+
+    // Coarse, one ring cycle apart
+    for (int offset = SweepFirst; offset <= SweepLast; offset += SweepStep) begin
+      sweep_trial(offset, actual, stood);
+      if (actual + SweepBase >= 0 && actual + SweepBase < SweepSize) outcome[actual + SweepBase] = stood;
+    end
+
+    // Fine, every core cycle between the last cleared and the first standing coarse offsets
+    low  = SweepFirst;
+    high = SweepLast;
+    for (int offset = SweepFirst; offset <= SweepLast; offset += SweepStep)
+      if (outcome[offset + SweepBase] == 1) begin
+        high = offset;
+        break;
+      end
+    for (int offset = SweepFirst; offset < high; offset += SweepStep)
+      if (outcome[offset + SweepBase] == 0) low = offset;
+    for (int offset = low - 2; offset <= high + 2; offset++)
+      if (offset + SweepBase >= 0 && offset + SweepBase < SweepSize && outcome[offset + SweepBase] < 0) begin
+        sweep_trial(offset, actual, stood);
+        if (actual + SweepBase >= 0 && actual + SweepBase < SweepSize) outcome[actual + SweepBase] = stood;
+      end
+
+    // An event before the write is cleared, one after the clear has taken effect stands
+    pattern     = "";
+    first_stood = SweepSize;
+    lost_after  = 0;
+    for (int i = 0; i < SweepSize; i++) begin
+      if (outcome[i] < 0) continue;
+      if (i - SweepBase >= low - 2 && i - SweepBase <= high + 2)
+        pattern = {pattern, $sformatf(" %0d:%0d", i - SweepBase, outcome[i])};
+      if (outcome[i] == 1 && first_stood == SweepSize) first_stood = i;
+      if (outcome[i] == 0 && first_stood < i) begin
+        lost_after++;
+        fail($sformatf("sweep: the cadence event %0d core cycles after the clear's write was lost, the one at %0d stood",
+                       i - SweepBase, first_stood - SweepBase));
+      end
+    end
+    if (outcome[SweepFirst + SweepBase] != 0)
+      fail($sformatf("sweep: a cadence event %0d core cycles before the clear's write was not cleared", -SweepFirst));
+    if (outcome[SweepLast + SweepBase] != 1)
+      fail($sformatf("sweep: a cadence event %0d core cycles after the clear's write did not stand", SweepLast));
+    $display("SWEEP cadence event against a clear, core cycles after the write:outcome (1 stood):%s", pattern);
+    $display("SWEEP events from %0d core cycles after the write stand, %0d lost after one stood",
+             first_stood - SweepBase, lost_after);
+
+    // Events just after a read that shows the clear
+    pattern = "";
+    probed  = 0;
+    for (int offset = 3; offset <= 6; offset++) begin
+      sweep_probe(offset, shown_clear, stood);
+      if (shown_clear && probed == 0 && offset > 3) begin
+        clear_measured++;
+        if (offset > clear_worst) clear_worst = offset;
+        if (offset - 1 > clear_set_latest) clear_set_latest = offset - 1;
+      end
+      probed += shown_clear;
+      pattern = {pattern, $sformatf(" %0d:%0d%0d", offset, shown_clear, stood)};
+    end
+    if (probed == 0) fail("sweep: no read 3 to 6 ring cycles after a clear showed it");
+    $display("SWEEP read offset:cleared, then stood:%s", pattern);
+
+    // Leave the bit cleared
+    clear_watch({StatusCadence}, StatusCadence, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
+                "sweep: final clear");
+    compare_registers(registers, "sweep");
+  endtask
+
+  task automatic await_core_config(input string label);
+    poll_read(0, Status, StatusConfigValid, StatusConfigValid, 40, label);
+    repeat (3 * 2 * block_slots) core_step();
+  endtask
+
+  // A clear in flight when a core reset begins, lead core cycles after the third ring edge of the write
+  // (the write is taken on the fourth, ten core cycles later).
+  task automatic core_reset_trial(input int lead);
+    logic [8:0]  stream [$];
+    logic [23:0] response;
+    logic [7:0]  value;
+    string       label;
+    label = $sformatf("core reset %0d core cycles after the third edge of a clear", lead);
+    provoke_cadence();
+    provoke_spacing();
+    expect_errors(StatusCadence | StatusSpacing, {label, ", before"});
+
+    ring_step();
+    push_packet(stream, status_write(StatusCadence | StatusSpacing));
+    fork
+      begin
+        ring_drive_stream(stream);
+        ring_receive(status_write(StatusCadence | StatusSpacing), response);
+        repeat (6) ring_step();
+        ring_read(0, Status, value);
+        if (value !== 8'h00) fail($sformatf("%s: STATUS reads %h during the reset", label, value));
+      end
+      begin
+        repeat (3) ring_step();
+        repeat (lead) core_step();
+        core_rst_n = 1'b0;
+        repeat (300) core_step();
+        core_rst_n = 1'b1;
+      end
+    join
+
+    // Bits read 0, and new events set them again
+    await_core_config(label);
+    expect_errors(8'h00, {label, ", after it"});
+    provoke_cadence();
+    provoke_spacing();
+    expect_errors(StatusCadence | StatusSpacing, {label, ", events after it"});
+    clear_watch({StatusCadence | StatusSpacing}, StatusCadence | StatusSpacing, StatusErrors | StatusConfigValid,
+                StatusConfigValid, 1'b0, {label, ", next clear"});
+  endtask
+
+  task automatic clear_core_reset_step();
+    logic [8:0]  stream [$];
+    logic [23:0] response;
+    logic [7:0]  registers [SnapshotReads];
+    realtime     edge_time;
+    snapshot_registers(registers);
+
+    // In flight across a core reset alone: the reset takes effect before the write, just after it, and
+    // after the core has had time to apply it
+    core_reset_trial(6);
+    core_reset_trial(12);
+    core_reset_trial(36);
+
+    // A clear in the first ring cycle after a core reset ends
+    provoke_cadence();
+    provoke_spacing();
+    expect_errors(StatusCadence | StatusSpacing, "first ring cycle after a core reset, before");
+    core_step();
+    core_rst_n = 1'b0;
+    repeat (40) core_step();
+    ring_step();
+    edge_time = last_ring_edge_time;
+    push_packet(stream, status_write(StatusCadence | StatusSpacing));
+    fork
+      ring_drive_stream(stream);
+      begin
+        ring_step();
+        core_rst_n = 1'b1;
+      end
+    join
+    ring_receive(status_write(StatusCadence | StatusSpacing), response);
+    if (core_reset_end_time < edge_time + ring_period_ns || core_reset_end_time > edge_time + 2.0 * ring_period_ns)
+      fail($sformatf("first ring cycle after a core reset: the reset ended at %0.1f ns, the packet began at %0.1f ns",
+                     core_reset_end_time, edge_time + 2.0 * ring_period_ns));
+    await_core_config("first ring cycle after a core reset");
+    expect_errors(8'h00, "first ring cycle after a core reset, after it");
+    provoke_cadence();
+    provoke_spacing();
+    expect_errors(StatusCadence | StatusSpacing, "first ring cycle after a core reset, events after it");
+    clear_watch({StatusCadence | StatusSpacing}, StatusCadence | StatusSpacing, StatusErrors | StatusConfigValid,
+                StatusConfigValid, 1'b0, "first ring cycle after a core reset, next clear");
+    compare_registers(registers, "core resets");
+  endtask
+
+  // A ring reset whose port falls just after the ring edge cut cycles after the clear's write is taken
+  task automatic ring_cut_trial(input int cut, input int cycles, output logic [7:0] value);
+    logic [8:0] stream [$];
+    longint     write_edge;
+    provoke_cadence();
+    provoke_spacing();
+    expect_errors(StatusCadence | StatusSpacing, $sformatf("ring reset %0d ring cycles after a clear, before", cut));
+    ring_step();
+    write_edge = ring_edge + 4;
+    push_packet(stream, status_write(StatusCadence | StatusSpacing));
+    fork
+      ring_drive_stream(stream);
+      begin
+        repeat (cut + 4) ring_step();
+        ring_rst_n = 1'b0;
+        repeat (cycles) ring_step();
+        ring_rst_n = 1'b1;
+      end
+    join
+    while (ring_edge < write_edge + ClearBound || ring_edge < write_edge + cut + cycles + 4) ring_step();
+    received_packets.delete();
+    received_delays.delete();
+    sent_edges.delete();
+    status_settled(value, $sformatf("ring reset %0d ring cycles after a clear", cut));
+  endtask
+
+  task automatic clear_ring_reset_step();
+    logic [8:0]  stream [$];
+    logic [7:0]  value;
+    logic [7:0]  registers [SnapshotReads];
+    longint      planned;
+    longint      reset_edge;
+    int          applied_from;
+    int          cut;
+    string       pattern;
+
+    // In flight across a ring reset alone: all bits or none, and all once one was applied
+    pattern      = "";
+    applied_from = RingCuts[$size(RingCuts) - 1] + 1;
+    foreach (RingCuts[i]) begin
+      cut = RingCuts[i];
+      ring_cut_trial(cut, 3, value);
+      if (i == 0) snapshot_registers(registers);
+      pattern = {pattern, $sformatf(" %0d:%h", cut, value & StatusErrors)};
+      if ((value & StatusConfigValid) == 0)
+        fail($sformatf("ring reset %0d ring cycles after a clear: STATUS reads %h", cut, value));
+      if ((value & (StatusCadence | StatusSpacing)) == 8'h00) begin
+        if (cut < applied_from) applied_from = cut;
+      end else if ((value & (StatusCadence | StatusSpacing)) == (StatusCadence | StatusSpacing)) begin
+        if (cut > applied_from)
+          fail($sformatf("ring reset %0d ring cycles after a clear: not applied, though applied with the reset at %0d",
+                         cut, applied_from));
+      end else begin
+        fail($sformatf("ring reset %0d ring cycles after a clear of bits 2:1: applied in part, STATUS reads %h", cut, value));
+      end
+      if ((value & StatusErrors) != 0)
+        clear_watch({StatusErrors}, value & StatusErrors, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
+                    $sformatf("ring reset %0d ring cycles after a clear, next clear", cut));
+    end
+    if (applied_from > RingCuts[$size(RingCuts) - 1])
+      fail($sformatf("ring reset %0d ring cycles after a clear's write: the clear was not applied",
+                     RingCuts[$size(RingCuts) - 1]));
+    $display("RINGCUT ring cycles from the write's take to the reset port falling:error bits after it:%s", pattern);
+
+    // A clear in the first ring cycle after a ring reset alone
+    provoke_cadence();
+    provoke_spacing();
+    expect_errors(StatusCadence | StatusSpacing, "first ring cycle after a ring reset, before");
+    ring_reset(4);
+    clear_watch({StatusCadence | StatusSpacing}, StatusCadence | StatusSpacing, StatusErrors | StatusConfigValid,
+                StatusConfigValid, 1'b1, "first ring cycle after a ring reset");
+    if (clear_first_edge != ring_reset_end_edge + 1)
+      fail($sformatf("first ring cycle after a ring reset: the reset ended on ring edge %0d, the clear began on %0d",
+                     ring_reset_end_edge, clear_first_edge));
+
+    // The same after a one-cycle reset that cuts a clear, which may still hold the acknowledge. A cadence
+    // event after the reset ends and before the second write is taken must be cleared by that write.
+    pattern = "";
+    for (cut = 0; cut <= 3; cut++) begin
+      provoke_cadence();
+      provoke_spacing();
+      expect_errors(StatusCadence | StatusSpacing, $sformatf("one-cycle ring reset %0d ring cycles after a clear, before", cut));
+      ring_step();
+      stream.delete();
+      push_packet(stream, status_write(StatusCadence | StatusSpacing));
+      fork
+        ring_drive_stream(stream);
+        begin
+          repeat (cut + 4) ring_step();
+          ring_rst_n = 1'b0;
+          ring_step();
+          ring_rst_n = 1'b1;
+          reset_edge = ring_edge;
+          planned = next_edge() + 20;
+          while (!injectable(planned) && planned < next_edge() + 40) planned++;
+          inject_cycle = planned;
+          ring_step();
+        end
+      join
+
+      // The cut write's response, if it got out, is dropped before the new write's can come
+      fork
+        clear_watch({StatusCadence}, StatusCadence, StatusCadence | StatusConfigValid, StatusConfigValid, 1'b1,
+                    $sformatf("one-cycle ring reset %0d ring cycles after a clear, clear in the first cycle after it", cut));
+        begin
+          repeat (4) ring_step();
+          received_packets.delete();
+          received_delays.delete();
+        end
+      join
+      if (ring_reset_end_edge != reset_edge + 2)
+        fail($sformatf("one-cycle ring reset: it ended on ring edge %0d, expected %0d", ring_reset_end_edge, reset_edge + 2));
+      if (injected_cycle != planned)
+        fail($sformatf("one-cycle ring reset %0d ring cycles after a clear: no cadence event after it", cut));
+      status_settled(value, "one-cycle ring reset");
+      pattern = {pattern, $sformatf(" %0d:%h", cut, value & StatusErrors)};
+      if ((value & StatusErrors) != 0)
+        clear_watch({StatusErrors}, value & StatusErrors, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
+                    "one-cycle ring reset, next clear");
+    end
+    $display("RINGCUT one-cycle reset, then a clear of bit 1:error bits after it:%s", pattern);
+    compare_registers(registers, "ring resets");
+  endtask
+
+  task automatic status_clear_run(input string steps);
+    logic [7:0] value;
+    logic [7:0] spacing;
+    logic [7:0] registers [SnapshotReads];
+    int         start;
+    case_errors    = 0;
+    watchdog_limit = core_cycle + 2000000;
+    received_packets.delete();
+    received_delays.delete();
+
+    // With the front end idle, a write of FF leaves bits 0 and 4 and the other registers alone
+    status_settled(value, "idle");
+    snapshot_registers(registers);
+    clear_watch({8'hFF}, value, StatusKept, value, 1'b0, "write of FF with the front end idle");
+    compare_registers(registers, "write of FF with the front end idle");
+    $display("STATUS %h before the write of FF with the front end idle", value);
+
+    // Front end at the core's spacing
+    ring_read(0, LiveSpacing, spacing);
+    block_slots = (spacing[1:0] == 2'd0 ? 32 : spacing[1:0] == 2'd1 ? 64 : 128) + 4;
+    traffic_on  = 1'b1;
+    fork
+      front_end_player();
+    join_none
+    repeat (3 * 2 * block_slots) core_step();
+    status_settled(value, "traffic");
+    if ((value & StatusErrors) != 0)
+      clear_watch({StatusErrors}, value & StatusErrors, StatusErrors | StatusConfigValid, StatusConfigValid, 1'b0,
+                  "traffic starts");
+    expect_errors(8'h00, "traffic starts");
+
+    start = 0;
+    for (int i = 0; i <= steps.len(); i++)
+      if (i == steps.len() || steps[i] == ",") begin
+        case (steps.substr(start, i - 1))
+          "overflow":   clear_overflow_step();
+          "union":      clear_union_step();
+          "sweep":      clear_sweep_step();
+          "core_reset": clear_core_reset_step();
+          "ring_reset": clear_ring_reset_step();
+          default:      fail($sformatf("no STATUS clear step named %s", steps.substr(start, i - 1)));
+        endcase
+        start = i + 1;
+      end
+
+    traffic_on = 1'b0;
+    wait (!traffic_running);
+    $display("CLEARS %s: %0d clears timed, read set at most %0d and clear at most %0d ring cycles after the write, errors %0d",
+             steps, clear_measured, clear_set_latest, clear_worst, case_errors);
+    $display("FIGURE status_clear_ring_cycles %0d", clear_worst);
+  endtask
+
   // WATCHDOG
   always @(posedge core_clk)
     if (core_cycle > watchdog_limit) begin
@@ -1467,6 +2285,7 @@ module meq_tb;
         end
       end
       if (cases == 0) fail($sformatf("no case named in +cases=%s", case_list));
+      else if ($value$plusargs("status_clear=%s", clear_steps)) status_clear_run(clear_steps);
     end
     $display("RUN %s: %0d core cycles, errors %0d", test_name, core_cycle, errors);
     if (errors == 0) $display("BENCH PASS");
