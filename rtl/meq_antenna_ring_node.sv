// Ring node of the partition, with the transfer of its settings into the core.
module meq_antenna_ring_node (
  input  logic       ring_clock,
  input  logic       ring_rst_n,
  input  logic       core_clock,
  input  logic       core_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic [3:0] live_step_shift,
  output logic       live_freeze
);

  localparam logic [7:0] ADDRESS_MU_SHIFT = 8'h00;
  localparam logic [7:0] ADDRESS_FREEZE = 8'h01;
  localparam logic [7:0] ADDRESS_LIVE = 8'h02;
  localparam logic [3:0] MU_SHIFT_RESET = 4'd6;

  // RING LINK
  logic       register_write;
  logic       register_read;
  logic [7:0] register_address;
  logic [7:0] register_write_data;
  logic [7:0] register_read_data;

  meq_ring_link u_link (
    .clk           (ring_clock),
    .rst_n         (ring_rst_n),
    .in_data       (ring_in_data),
    .in_valid      (ring_in_valid),
    .out_data      (ring_out_data),
    .out_valid     (ring_out_valid),
    .reg_write     (register_write),
    .reg_read      (register_read),
    .reg_address   (register_address),
    .reg_write_data(register_write_data),
    .reg_read_data (register_read_data)
  );

  // NODE REGISTERS
  logic [3:0] mu_shift;
  logic       freeze;
  logic       settings_written;
  logic       transfer_pending;
  logic       transfer_start;
  logic       transfer_busy;

  assign settings_written = register_write
                         && (register_address == ADDRESS_MU_SHIFT || register_address == ADDRESS_FREEZE);

  always_ff @(posedge ring_clock) begin
    if (!ring_rst_n) begin
      mu_shift <= MU_SHIFT_RESET;
      freeze <= 1'b0;
      transfer_pending <= 1'b0;
    end else begin
      if (register_write && register_address == ADDRESS_MU_SHIFT) begin
        mu_shift <= register_write_data[3:0];
      end
      if (register_write && register_address == ADDRESS_FREEZE) begin
        freeze <= register_write_data[0];
      end
      if (settings_written) begin
        transfer_pending <= 1'b1;
      end else if (transfer_start && !transfer_busy) begin
        transfer_pending <= 1'b0;
      end
    end
  end

  // READ DATA
  logic [5:0] live_status;  // config_valid, freeze, mu from the core

  always_comb begin
    case (register_address)
      ADDRESS_MU_SHIFT: register_read_data = {4'd0, mu_shift};
      ADDRESS_FREEZE: register_read_data = {7'd0, freeze};
      ADDRESS_LIVE: register_read_data = {2'd0, live_status};
      default: register_read_data = 8'd0;
    endcase
  end

  // TRANSFER INTO THE CORE
  // A core without settings asks for them again, which covers a core reset alone. Start is
  // held off during the ring reset, because the transfer register has no reset and the core
  // may still be loading it.
  logic       request;
  logic       acknowledge;
  logic [4:0] held_settings;
  logic       settings_load;

  assign transfer_start = ring_rst_n && (transfer_pending || !live_status[5]);

  meq_handshake_source #(
    .WIDTH(5)
  ) u_source (
    .clk        (ring_clock),
    .rst_n      (ring_rst_n),
    .start      (transfer_start),
    .data       ({freeze, mu_shift}),
    .acknowledge(acknowledge),
    .request    (request),
    .held_data  (held_settings),
    .busy       (transfer_busy)
  );

  logic ring_reset_seen_n;

  meq_sync u_ring_reset_sync (
    .clk(core_clock),
    .d  (ring_rst_n),
    .q  (ring_reset_seen_n)
  );

  meq_handshake_sink u_sink (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .source_ready(ring_reset_seen_n),
    .request     (request),
    .allow       (1'b1),
    .load        (settings_load),
    .acknowledge (acknowledge)
  );

  // LIVE SETTINGS
  logic config_valid;

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      live_step_shift <= 4'd0;
      live_freeze <= 1'b0;
      config_valid <= 1'b0;
    end else if (settings_load) begin
      live_step_shift <= held_settings[3:0];
      live_freeze <= held_settings[4];
      config_valid <= 1'b1;
    end
  end

  meq_sync #(
    .WIDTH(6)
  ) u_live_sync (
    .clk(ring_clock),
    .d  ({config_valid, live_freeze, live_step_shift}),
    .q  (live_status)
  );

endmodule
