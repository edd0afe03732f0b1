// Register ring node of the top level: pilot settings, commit and status.
module meq_top_ring_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   in_data,
  input  logic         in_valid,
  output logic [7:0]   out_data,
  output logic         out_valid,
  input  logic [4:0]   core_status,            // core domain
  input  logic [1:0]   core_live_spacing,      // core domain
  output logic         transfer_request,
  output logic [385:0] transfer_data,          // spacing in 385:384, C2, C1, C0 below
  input  logic         transfer_acknowledge,   // core domain
  output logic         clear_request,
  output logic [2:0]   clear_data,             // overflow, spacing_error, cadence_error
  input  logic         clear_acknowledge       // core domain
);

  localparam logic [7:0] ADDRESS_SPACING = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_LIVE_SPACING = 8'h03;
  localparam logic [7:0] ADDRESS_COMMITTED_SPACING = 8'h04;
  localparam logic [7:0] ADDRESS_FIRST_COEFFICIENT = 8'h10;
  localparam logic [7:0] ADDRESS_LAST_COEFFICIENT = 8'h3f;
  localparam int COEFFICIENTS = 48;
  localparam int SET_WIDTH = 386;
  localparam logic [SET_WIDTH-1:0] SET_RESET = {2'd2, 384'd0};

  logic       reg_write;
  logic       reg_read;
  logic [7:0] reg_address;
  logic [7:0] reg_write_data;
  logic [7:0] reg_read_data;

  logic [SET_WIDTH-1:0] staged_set;
  logic [SET_WIDTH-1:0] committed_set;
  logic                 staged_clk;
  logic                 committed_clk;
  logic                 spacing_write;
  logic                 coefficient_address;
  logic                 coefficient_write;
  logic [5:0]           coefficient_index;
  logic                 commit_write;

  logic       status_write;
  logic [2:0] clear_pending;
  logic       clear_start;
  logic       clear_load;
  logic       clear_busy;

  logic       commit_pending;
  logic       transfer_start;
  logic       transfer_load;
  logic       transfer_busy;
  logic [4:0] status;
  logic       core_config_valid;
  logic [1:0] live_spacing;

  // PACKET HANDLING
  meq_ring_link u_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  // ADDRESS DECODE
  assign spacing_write = reg_write && (reg_address == ADDRESS_SPACING);
  assign coefficient_address = (reg_address >= ADDRESS_FIRST_COEFFICIENT) && (reg_address <= ADDRESS_LAST_COEFFICIENT);
  assign coefficient_write = reg_write && coefficient_address;
  assign coefficient_index = reg_address[5:0] - 6'd16;
  assign commit_write = reg_write && (reg_address == ADDRESS_COMMIT) && reg_write_data[0];
  assign status_write = reg_write && (reg_address == ADDRESS_STATUS);

  // STAGED SET
  meq_clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (spacing_write || coefficient_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!rst_n) begin
      staged_set <= SET_RESET;
    end else begin
      if (spacing_write) begin
        staged_set[385:384] <= reg_write_data[1:0];
      end
      for (int i = 0; i < COEFFICIENTS; i++) begin
        if (coefficient_write && (coefficient_index == 6'(i))) begin
          staged_set[8*i +: 8] <= reg_write_data;
        end
      end
    end
  end

  // COMMITTED SET
  // The clock gate is the load enable of this bank, so the data input needs no hold path.
  meq_clock_gate u_committed_gate (
    .clk        (clk),
    .enable     (commit_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      committed_set <= SET_RESET;
    end else begin
      committed_set <= staged_set;
    end
  end

  // TRANSFER INTO THE CORE
  // Start is held off during the ring reset, because the transfer register has no reset and
  // the core may still be loading it. While the core holds no set, the committed set is resent.
  assign core_config_valid = status[4];
  assign transfer_start = rst_n && (commit_pending || !core_config_valid);
  assign transfer_load = transfer_start && !transfer_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_write || (commit_pending && !transfer_load);
    end
  end

  meq_handshake_source #(
    .WIDTH(SET_WIDTH)
  ) u_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (transfer_start),
    .data       (committed_set),
    .acknowledge(transfer_acknowledge),
    .request    (transfer_request),
    .held_data  (transfer_data),
    .busy       (transfer_busy)
  );

  // STATUS CLEAR
  // Writes during a running clear collect in the pending bits and go as one more transfer.
  // While the core holds no set it is in or just out of a core reset, and its error bits can
  // only hold events from after that reset, so pending clears are dropped rather than sent late.
  assign clear_start = rst_n && (clear_pending != 3'd0);
  assign clear_load = clear_start && !clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_config_valid) begin
      clear_pending <= 3'd0;
    end else begin
      clear_pending <= (clear_load ? 3'd0 : clear_pending) | (status_write ? reg_write_data[3:1] : 3'd0);
    end
  end

  meq_handshake_source #(
    .WIDTH(3)
  ) u_clear_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (clear_start),
    .data       (clear_pending),
    .acknowledge(clear_acknowledge),
    .request    (clear_request),
    .held_data  (clear_data),
    .busy       (clear_busy)
  );

  // CORE STATUS
  meq_sync #(
    .WIDTH(5)
  ) u_status_sync (
    .clk(clk),
    .d  (core_status),
    .q  (status)
  );

  meq_sync #(
    .WIDTH(2)
  ) u_live_spacing_sync (
    .clk(clk),
    .d  (core_live_spacing),
    .q  (live_spacing)
  );

  // READ DATA
  always_comb begin
    reg_read_data = 8'd0;
    if (reg_address == ADDRESS_SPACING) begin
      reg_read_data = {6'd0, staged_set[385:384]};
    end else if (reg_address == ADDRESS_COMMIT) begin
      reg_read_data = {7'd0, commit_pending || transfer_busy};
    end else if (reg_address == ADDRESS_STATUS) begin
      reg_read_data = {3'd0, status};
    end else if (reg_address == ADDRESS_LIVE_SPACING) begin
      reg_read_data = {6'd0, live_spacing};
    end else if (reg_address == ADDRESS_COMMITTED_SPACING) begin
      reg_read_data = {6'd0, committed_set[385:384]};
    end else if (coefficient_address) begin
      for (int i = 0; i < COEFFICIENTS; i++) begin
        if (coefficient_index == 6'(i)) begin
          reg_read_data = staged_set[8*i +: 8];
        end
      end
    end
  end

endmodule
