// Single-port 256x32 SRAM of the symbol buffer, clocked only when selected.
module meq_sram_sp256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // The memory's model charges every clock edge, whatever its enable, so its clock stops
  // with the chip enable. The read data holds between accesses either way.
  logic memory_clock;

  meq_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (chip_enable),
    .test_enable(scan_en),
    .gated_clk  (memory_clock)
  );

  fakeram7_256x32 u_macro (
    .clk    (memory_clock),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
