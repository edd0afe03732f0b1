// Shifts a random pattern through every scan chain of one level's netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  // SHIFT PHASES
  // Five phases of a 5 ns shift clock, rising 1 ns apart. Phase 0 clocks the level's own chains.
  logic [4:0] phase_clock = '0;
  realtime    last_rise [5];

  for (genvar phase = 0; phase < 5; phase++) begin : g_phase
    initial begin
      last_rise[phase] = -1.0;
      #(10.0 + phase);
      forever begin
        last_rise[phase] = $realtime;
        phase_clock[phase] = 1'b1;
        #2.5;
        phase_clock[phase] = 1'b0;
        #2.5;
      end
    end
  end

  `include "level.svh"

  // PATTERN AND RESPONSE
  localparam int CYCLES = 2 * LONGEST + 64;

  bit   pattern  [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];
  int   seed = 1;

  // PHASE AT SCAN-OUT
  // The cells run without delays, so a scan output changes only in the time step in
  // which its chain's phase rises. A chain whose phase is not known has PHASE -1.
  int off_phase [CHAINS];
  realtime first_off [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_watch
    always @(chain_out[chain]) begin
      if (PHASE[chain] >= 0 && $realtime >= 10.0 && $realtime != last_rise[PHASE[chain]]) begin
        if (off_phase[chain] == 0) begin
          first_off[chain] = $realtime;
        end
        off_phase[chain]++;
      end
    end
  end

  function automatic bit follows(int chain, int delay, bit inverted);
    for (int cycle = delay - 1; cycle < CYCLES; cycle++) begin
      if (response[chain][cycle] !== (pattern[chain][cycle - delay + 1] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom_range(1, 0));
      end
    end
    fill_memories();

    // SHIFT
    // Inputs change and outputs are read at the falling edge of phase 0, from the first
    // one on, so that every phase takes the first bit whether it rises before or after it.
    chain_in = '0;
    @(negedge phase_clock[0]);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = pattern[chain][cycle];
      end
      @(posedge phase_clock[0]);
      @(negedge phase_clock[0]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = chain_out[chain];
      end

      // A write from a flop that the pattern has not reached yet stores unknown bits, so
      // the memories are filled again once every chain is full.
      if (cycle == LONGEST) begin
        fill_memories();
      end
    end
    $display("NOTE  %0d memories filled with random words, at the start and after %0d cycles", MEMORIES,
             LONGEST + 1);

    // VERDICT
    begin
      int failures;
      bit inverted;
      int found;
      failures = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        inverted = INVERTED[chain];
        if (follows(chain, LENGTH[chain], inverted) && off_phase[chain] > 0) begin
          failures++;
          $display("FAIL  %s shifts through %0d flops, but its scan-out changed %0d times off phase %0d, first at %.3f ns",
                   NAME[chain], LENGTH[chain], off_phase[chain], PHASE[chain], first_off[chain]);
        end else if (follows(chain, LENGTH[chain], inverted)) begin
          $display("PASS  %s shifts through %0d flops%s%s, %0d bits compared", NAME[chain], LENGTH[chain],
                   PHASE[chain] >= 0 ? $sformatf(" on phase %0d", PHASE[chain]) : "", inverted ? ", inverted" : "",
                   CYCLES - LENGTH[chain] + 1);
        end else begin
          found = 0;
          failures++;
          for (int delay = 1; delay < CYCLES / 2 && found == 0; delay++) begin
            for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
              if (follows(chain, delay, polarity == 1)) begin
                found = polarity == 1 ? -delay : delay;
              end
            end
          end
          if (found == 0) begin
            $display("FAIL  %s, defined with %0d flops, never shows the pattern", NAME[chain], LENGTH[chain]);
          end else begin
            $display("FAIL  %s, defined with %0d flops, shows the pattern after %0d cycles%s", NAME[chain],
                     LENGTH[chain], found < 0 ? -found : found, found < 0 ? ", inverted" : "");
          end
        end
      end
      $display("%0d passed, %0d failed", CHAINS - failures, failures);
      if (failures > 0) begin
        $error("scan shift failed on %0d of %0d chains", failures, CHAINS);
      end
    end
    $finish;
  end

endmodule
