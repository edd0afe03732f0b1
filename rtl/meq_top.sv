// Top level of the equalizer: four antenna partitions, phase control, slicers and output buffer.
module meq_top (
  input  logic [79:0] fe_data,
  input  logic        fe_valid,
  input  logic        fe_pilot,
  output logic [95:0] fec_data,
  output logic        fec_valid,
  input  logic        fec_ready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        shift_clk_ph0,
  input  logic        shift_clk_ph1,
  input  logic        shift_clk_ph2,
  input  logic        shift_clk_ph3,
  input  logic        shift_clk_ph4,
  input  logic [27:0] scan_in,
  output logic [27:0] scan_out
);

  localparam int ANTENNAS = 4;
  localparam int STREAMS = 4;

  logic core_domain_clk;
  logic ring_function_clk;
  logic ring_domain_clk;
  logic core_reset_n;
  logic ring_reset_n;

  logic                        sym_valid;
  logic                        sym_pilot;
  logic [79:0]                 pilot_data;
  logic [ANTENNAS-1:0]         pilot_valid;
  logic [47:0]                 phase_data;
  logic                        phase_valid;
  logic [ANTENNAS-1:0][127:0]  partial_data;
  logic [ANTENNAS-1:0]         partial_valid;
  logic [ANTENNAS-1:0]         partial_pilot;
  logic [95:0]                 error_data;
  logic                        error_valid;
  logic [ANTENNAS:0][7:0]      ring_data;      // entry 0 leaves the top node, k+1 leaves u_antk
  logic [ANTENNAS:0]           ring_valid;

  logic               sum_pilot;
  logic [STREAMS-1:0] pilot_negative;
  logic [7:0]         pilot_miss;
  logic [7:0]         data_miss;
  logic               sum_data_valid;
  logic [95:0]        soft_data;
  logic               acquired;
  logic               overflow;

  logic         set_load;
  logic         set_allow;
  logic         config_valid;
  logic [1:0]   live_spacing;
  logic         cadence_error;
  logic         spacing_error;
  logic         transfer_request;
  logic         transfer_acknowledge;
  logic [385:0] transfer_data;
  logic [4:0]   status;
  logic         clear_request;
  logic [2:0]   clear_data;
  logic         clear_load;
  logic         clear_acknowledge;
  logic [1:0]   status_live_spacing;

  // CLOCKS
  meq_clock_mux u_core_clock_mux (
    .clk_a  (core_clk),
    .clk_b  (shift_clk_ph0),
    .select (scan_en),
    .clk_out(core_domain_clk)
  );

  // Capture runs the ring domain on the core clock, so capture is one at-speed clock.
  meq_clock_mux u_ring_test_mux (
    .clk_a  (ring_clk),
    .clk_b  (core_clk),
    .select (test_mode),
    .clk_out(ring_function_clk)
  );

  meq_clock_mux u_ring_clock_mux (
    .clk_a  (ring_function_clk),
    .clk_b  (shift_clk_ph0),
    .select (scan_en),
    .clk_out(ring_domain_clk)
  );

  // RESET SYNCHRONIZERS
  // A core reset that overlaps a ring reset is held until ring_rst_n has risen, because the ring
  // domain shows its power-up state until its own reset arrives, and the core must not take that
  // for a transfer.
  logic core_reset_synced_n;
  logic ring_reset_seen_n;   // ring_rst_n seen in the core domain
  logic core_reset_hold;

  meq_sync u_core_reset_sync (
    .clk(core_domain_clk),
    .d  (core_rst_n),
    .q  (core_reset_synced_n)
  );

  meq_sync u_ring_reset_core_sync (
    .clk(core_domain_clk),
    .d  (ring_rst_n),
    .q  (ring_reset_seen_n)
  );

  always_ff @(posedge core_domain_clk) begin
    core_reset_hold <= !ring_reset_seen_n && (core_reset_hold || !core_reset_synced_n);
  end

  assign core_reset_n = core_reset_synced_n && !core_reset_hold;

  meq_sync u_ring_reset_sync (
    .clk(ring_domain_clk),
    .d  (ring_rst_n),
    .q  (ring_reset_n)
  );

  // PHASE CONTROL
  meq_phase_control u_phase_control (
    .clk          (core_domain_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .fe_valid     (fe_valid),
    .fe_pilot     (fe_pilot),
    .sym_valid    (sym_valid),
    .sym_pilot    (sym_pilot),
    .pilot_data   (pilot_data),
    .pilot_valid  (pilot_valid),
    .phase_data   (phase_data),
    .phase_valid  (phase_valid),
    .set_load     (set_load),
    .set_data     (transfer_data),
    .set_allow    (set_allow),
    .config_valid (config_valid),
    .live_spacing (live_spacing),
    .cadence_error(cadence_error),
    .spacing_error(spacing_error)
  );

  // ANTENNA PARTITIONS
  meq_antenna u_ant0 (
    .sym_data      (fe_data[19:0]),
    .sym_valid     (sym_valid),
    .sym_pilot     (sym_pilot),
    .antenna_index (2'd0),
    .pilot_data    (pilot_data[19:0]),
    .pilot_valid   (pilot_valid[0]),
    .phase_data    (phase_data[11:0]),
    .phase_valid   (phase_valid),
    .partial_data  (partial_data[0]),
    .partial_valid (partial_valid[0]),
    .partial_pilot (partial_pilot[0]),
    .error_data    (error_data),
    .error_valid   (error_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .ring_in_data  (ring_data[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_out_data (ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .shift_clk     (shift_clk_ph1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:4]),
    .scan_out      (scan_out[9:4])
  );

  meq_antenna u_ant1 (
    .sym_data      (fe_data[39:20]),
    .sym_valid     (sym_valid),
    .sym_pilot     (sym_pilot),
    .antenna_index (2'd1),
    .pilot_data    (pilot_data[39:20]),
    .pilot_valid   (pilot_valid[1]),
    .phase_data    (phase_data[23:12]),
    .phase_valid   (phase_valid),
    .partial_data  (partial_data[1]),
    .partial_valid (partial_valid[1]),
    .partial_pilot (partial_pilot[1]),
    .error_data    (error_data),
    .error_valid   (error_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .ring_in_data  (ring_data[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_out_data (ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .shift_clk     (shift_clk_ph2),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:10]),
    .scan_out      (scan_out[15:10])
  );

  meq_antenna u_ant2 (
    .sym_data      (fe_data[59:40]),
    .sym_valid     (sym_valid),
    .sym_pilot     (sym_pilot),
    .antenna_index (2'd2),
    .pilot_data    (pilot_data[59:40]),
    .pilot_valid   (pilot_valid[2]),
    .phase_data    (phase_data[35:24]),
    .phase_valid   (phase_valid),
    .partial_data  (partial_data[2]),
    .partial_valid (partial_valid[2]),
    .partial_pilot (partial_pilot[2]),
    .error_data    (error_data),
    .error_valid   (error_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .ring_in_data  (ring_data[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_out_data (ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .shift_clk     (shift_clk_ph3),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[21:16]),
    .scan_out      (scan_out[21:16])
  );

  meq_antenna u_ant3 (
    .sym_data      (fe_data[79:60]),
    .sym_valid     (sym_valid),
    .sym_pilot     (sym_pilot),
    .antenna_index (2'd3),
    .pilot_data    (pilot_data[79:60]),
    .pilot_valid   (pilot_valid[3]),
    .phase_data    (phase_data[47:36]),
    .phase_valid   (phase_valid),
    .partial_data  (partial_data[3]),
    .partial_valid (partial_valid[3]),
    .partial_pilot (partial_pilot[3]),
    .error_data    (error_data),
    .error_valid   (error_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .ring_in_data  (ring_data[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_out_data (ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .shift_clk     (shift_clk_ph4),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:22]),
    .scan_out      (scan_out[27:22])
  );

  // RING OUTPUT REGISTER
  // The ring leaves u_ant3 at the east end and its port is on the west edge, so one
  // more register in the top takes the flight across the strip before the port budget.
  always_ff @(posedge ring_domain_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_valid[ANTENNAS];
      ring_out_data <= ring_data[ANTENNAS];
    end
  end

  // The chains of the top are stitched after synthesis.
  assign scan_out[3:0] = 4'd0;

  // SUM, SLICER AND ERROR
  meq_acquisition u_acquisition (
    .clk           (core_domain_clk),
    .rst_n         (core_reset_n),
    .partial_valid (partial_valid[0]),
    .partial_pilot (partial_pilot[0]),
    .pilot_miss    (pilot_miss),
    .data_miss     (data_miss),
    .sum_pilot     (sum_pilot),
    .pilot_negative(pilot_negative),
    .sum_data_valid(sum_data_valid),
    .error_valid   (error_valid),
    .acquired      (acquired)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    meq_stream_slicer u_slicer (
      .clk              (core_domain_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .partial_valid    (partial_valid[0]),
      .partial_data     ({partial_data[3][32*s +: 32], partial_data[2][32*s +: 32], partial_data[1][32*s +: 32], partial_data[0][32*s +: 32]}),
      .pilot            (sum_pilot),
      .pilot_negative   (pilot_negative[s]),
      .data_error_enable(acquired),
      .error_data       (error_data[24*s +: 24]),
      .soft_data        (soft_data[24*s +: 24]),
      .pilot_miss       (pilot_miss[2*s +: 2]),
      .data_miss        (data_miss[2*s +: 2])
    );
  end

  // ASSERTIONS
  // The assertions start once a reset has been seen, so that a random start state fires
  // none of them. Only the assertions read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_domain_clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The four partitions read their slots in step, so their strobes must agree.
  partials_aligned: assert property (
    @(posedge core_domain_clk) disable iff (!reset_seen || core_reset_n !== 1'b1)
    (partial_valid == {ANTENNAS{partial_valid[0]}}) && (!partial_valid[0] || (partial_pilot == {ANTENNAS{partial_pilot[0]}}))
  );

  // OUTPUT BUFFER AND DRAIN
  meq_output_buffer u_output_buffer (
    .clk       (core_domain_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .slot_valid(sum_data_valid),
    .slot_data (soft_data),
    .fec_data  (fec_data),
    .fec_valid (fec_valid),
    .fec_ready (fec_ready),
    .overflow  (overflow)
  );

  // STATUS
  meq_status u_status (
    .clk                (core_domain_clk),
    .rst_n              (core_reset_n),
    .acquired           (acquired),
    .cadence_error      (cadence_error),
    .spacing_error      (spacing_error),
    .overflow           (overflow),
    .config_valid       (config_valid),
    .live_spacing       (live_spacing),
    .clear              (clear_load ? clear_data : 3'd0),
    .status             (status),
    .status_live_spacing(status_live_spacing)
  );

  // RING NODE AND TRANSFER
  meq_top_ring_node u_ring_node (
    .clk                 (ring_domain_clk),
    .rst_n               (ring_reset_n),
    .scan_en             (scan_en),
    .in_data             (ring_in_data),
    .in_valid            (ring_in_valid),
    .out_data            (ring_data[0]),
    .out_valid           (ring_valid[0]),
    .core_status         (status),
    .core_live_spacing   (status_live_spacing),
    .transfer_request    (transfer_request),
    .transfer_data       (transfer_data),
    .transfer_acknowledge(transfer_acknowledge),
    .clear_request       (clear_request),
    .clear_data          (clear_data),
    .clear_acknowledge   (clear_acknowledge)
  );

  meq_handshake_sink u_set_sink (
    .clk         (core_domain_clk),
    .rst_n       (core_reset_n),
    .source_ready(1'b1),
    .request     (transfer_request),
    .allow       (set_allow),
    .load        (set_load),
    .acknowledge (transfer_acknowledge)
  );

  meq_handshake_sink u_clear_sink (
    .clk         (core_domain_clk),
    .rst_n       (core_reset_n),
    .source_ready(1'b1),
    .request     (clear_request),
    .allow       (1'b1),
    .load        (clear_load),
    .acknowledge (clear_acknowledge)
  );

endmodule
