// Symbol buffer of one antenna, 512 places in two single-port SRAMs.
module meq_symbol_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [19:0]       sym_data,
  input  logic              sym_valid,
  input  logic              sym_pilot,
  input  logic              phase_valid,
  output logic [19:0]       pilot_data,
  output logic              pilot_valid,
  output logic signed [9:0] symbol_i,
  output logic signed [9:0] symbol_q,
  output logic              symbol_pilot,
  output logic              symbol_valid
);

  logic [19:0] lane_edge;     // north edge register
  logic [19:0] lane_aligned;  // meets sym_valid
  logic        write_strobe;
  logic        write_pilot;
  logic        read_strobe;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    lane_edge <= sym_data;
    lane_aligned <= lane_edge;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      write_pilot <= 1'b0;
      read_strobe <= 1'b0;
    end else begin
      write_strobe <= sym_valid;
      write_pilot <= sym_pilot;
      read_strobe <= phase_valid;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
    end else begin
      if (write_strobe) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_strobe) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // SRAM ACCESS
  logic [31:0] write_word;
  logic [8:0]  access_pointer;
  logic        access;
  logic [31:0] bank_data [2];

  assign write_word = {11'd0, write_pilot, lane_aligned};
  assign access_pointer = write_strobe ? write_pointer : read_pointer;
  assign access = write_strobe || read_strobe;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    meq_sram_sp256x32 u_sram (
      .clk         (clk),
      .scan_en     (scan_en),
      .chip_enable (access && (access_pointer[8] == 1'(bank))),
      .write_enable(write_strobe),
      .address     (access_pointer[7:0]),
      .write_data  (write_word),
      .read_data   (bank_data[bank])
    );
  end

  // READ DATA
  logic        read_bank;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    read_bank <= read_pointer[8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= read_strobe;
    end
  end

  assign read_word = bank_data[read_bank];
  assign symbol_pilot = read_word[20];
  assign symbol_i = read_word[19:10];
  assign symbol_q = read_word[9:0];

  // PILOT FORWARDING
  always_ff @(posedge clk) begin
    pilot_data <= lane_aligned;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= write_strobe && write_pilot;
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(write_strobe && read_strobe));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) read_strobe |=> !read_strobe);

endmodule
