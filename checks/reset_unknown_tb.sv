// Resets the RTL from an unknown start and checks that no control output is unknown afterwards.
`timescale 1ns/1ps
module reset_unknown_tb;

  localparam int RESET_CYCLES = 60;       // six ring cycles
  localparam int CYCLES = 3000;
  localparam int SPACING = 128;           // reset value of the pilot spacing
  localparam logic [7:0] PACKET [3] = '{8'h41, 8'h02, 8'h00};

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // DESIGN
  logic [79:0] fe_data;
  logic        fe_valid = 1'b0;
  logic        fe_pilot = 1'b0;
  logic [95:0] fec_data;
  logic        fec_valid;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [27:0] scan_out;

  meq_top dut (
    .fe_data       (fe_data),
    .fe_valid      (fe_valid),
    .fe_pilot      (fe_pilot),
    .fec_data      (fec_data),
    .fec_valid     (fec_valid),
    .fec_ready     (1'b1),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .shift_clk_ph0 (1'b0),
    .shift_clk_ph1 (1'b0),
    .shift_clk_ph2 (1'b0),
    .shift_clk_ph3 (1'b0),
    .shift_clk_ph4 (1'b0),
    .scan_in       (28'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // The partitions' ports are probed in place, since the top's ports do not show them.
  localparam int CONTROLS = 38;

  wire [0:CONTROLS-1] control = {
    fec_valid, ring_out_valid,
    dut.u_ant0.sym_valid, dut.u_ant0.sym_pilot, dut.u_ant0.pilot_valid, dut.u_ant0.phase_valid,
    dut.u_ant0.partial_valid, dut.u_ant0.partial_pilot, dut.u_ant0.error_valid, dut.u_ant0.ring_out_valid,
    dut.u_ant0.ring_in_valid,
    dut.u_ant1.sym_valid, dut.u_ant1.sym_pilot, dut.u_ant1.pilot_valid, dut.u_ant1.phase_valid,
    dut.u_ant1.partial_valid, dut.u_ant1.partial_pilot, dut.u_ant1.error_valid, dut.u_ant1.ring_out_valid,
    dut.u_ant1.ring_in_valid,
    dut.u_ant2.sym_valid, dut.u_ant2.sym_pilot, dut.u_ant2.pilot_valid, dut.u_ant2.phase_valid,
    dut.u_ant2.partial_valid, dut.u_ant2.partial_pilot, dut.u_ant2.error_valid, dut.u_ant2.ring_out_valid,
    dut.u_ant2.ring_in_valid,
    dut.u_ant3.sym_valid, dut.u_ant3.sym_pilot, dut.u_ant3.pilot_valid, dut.u_ant3.phase_valid,
    dut.u_ant3.partial_valid, dut.u_ant3.partial_pilot, dut.u_ant3.error_valid, dut.u_ant3.ring_out_valid,
    dut.u_ant3.ring_in_valid
  };

  string name [CONTROLS] = '{
    "fec_valid", "ring_out_valid",
    "u_ant0.sym_valid", "u_ant0.sym_pilot", "u_ant0.pilot_valid", "u_ant0.phase_valid",
    "u_ant0.partial_valid", "u_ant0.partial_pilot", "u_ant0.error_valid", "u_ant0.ring_out_valid",
    "u_ant0.ring_in_valid",
    "u_ant1.sym_valid", "u_ant1.sym_pilot", "u_ant1.pilot_valid", "u_ant1.phase_valid",
    "u_ant1.partial_valid", "u_ant1.partial_pilot", "u_ant1.error_valid", "u_ant1.ring_out_valid",
    "u_ant1.ring_in_valid",
    "u_ant2.sym_valid", "u_ant2.sym_pilot", "u_ant2.pilot_valid", "u_ant2.phase_valid",
    "u_ant2.partial_valid", "u_ant2.partial_pilot", "u_ant2.error_valid", "u_ant2.ring_out_valid",
    "u_ant2.ring_in_valid",
    "u_ant3.sym_valid", "u_ant3.sym_pilot", "u_ant3.pilot_valid", "u_ant3.phase_valid",
    "u_ant3.partial_valid", "u_ant3.partial_pilot", "u_ant3.error_valid", "u_ant3.ring_out_valid",
    "u_ant3.ring_in_valid"
  };

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int high [CONTROLS];

  // RING PACKET
  // A read of LIVE in u_ant0 (hop 1) sends one packet round the ring.
  initial begin
    wait (ring_rst_n);
    repeat (5) @(negedge ring_clk);
    foreach (PACKET[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = PACKET[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  end

  // STIMULUS
  // Data inputs stay unknown through the reset and while idle, so only the valids steer
  // the design. Traffic then carries a pilot block after every SPACING data symbols.
  int symbol;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fe_data = 'x;
    ring_in_data = 'x;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
      high[index] = 0;
    end

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    symbol = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end else if (control[index]) begin
          high[index]++;
        end
      end

      // One symbol every two cycles from cycle 200 on.
      if (cycle >= 200 && cycle % 2 == 0) begin
        fe_valid = 1'b1;
        fe_pilot = symbol % (SPACING + 4) < 4;
        fe_data = {$urandom, $urandom, $urandom};
        symbol++;
      end else begin
        fe_valid = 1'b0;
        fe_pilot = 1'b0;
      end
    end

    // VERDICT
    begin
      int failures;
      failures = 0;
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index] == 0) begin
          $display("PASS  %s known in all %0d cycles after reset, high in %0d", name[index], CYCLES,
                   high[index]);
        end else begin
          failures++;
          $display("FAIL  %s unknown in %0d of %0d cycles after reset, first in cycle %0d", name[index],
                   unknown[index], CYCLES, first_unknown[index]);
        end
      end
      $display("%0d passed, %0d failed", CONTROLS - failures, failures);
      if (failures > 0) begin
        $error("%0d control outputs unknown after reset", failures);
      end
    end
    $finish;
  end

endmodule
