// Loads every scan chain of one level's netlist, captures once on core_clk and unloads.
`timescale 1ns/1ps
module capture_tb;

  // CLOCKS AND MODE
  logic [4:0] phase_clock = '0;
  logic       core_clock  = 1'b0;
  logic       scan_enable = 1'b1;
  logic       test_mode   = 1'b1;
  realtime    last_rise [5];

  `include "capture.svh"

  // STREAMS
  // The load fills the longest chain. The unload runs 64 cycles past it, so the tail of
  // every chain's response is the unload pattern shifted straight through.
  localparam int LOAD   = LONGEST;
  localparam int UNLOAD = LONGEST + 64;
  localparam int CYCLES = LOAD + UNLOAD;

  bit   pattern  [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];
  int   seed = 1;

  // SCAN-OUT DELAY
  // Measured from the chain's phase edge in every unload cycle. Without delays it is zero.
  bit      unloading = 1'b0;
  realtime earliest [CHAINS];
  realtime latest [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_watch
    initial begin
      earliest[chain] = 1.0e9;
      latest[chain] = -1.0;
    end
    always @(chain_out[chain]) begin
      if (unloading) begin
        earliest[chain] = $realtime - last_rise[PHASE[chain]] < earliest[chain]
                          ? $realtime - last_rise[PHASE[chain]] : earliest[chain];
        latest[chain] = $realtime - last_rise[PHASE[chain]] > latest[chain]
                        ? $realtime - last_rise[PHASE[chain]] : latest[chain];
      end
    end
  end

  // One shift cycle of 10 ns. Outputs are read and inputs set while every clock is low,
  // and the five phases rise 1 ns apart and stay high for 2.5 ns.
  // A cycle of the flush records nothing and shifts in random bits.
  task automatic shift_cycle(int cycle, bit flush = 1'b0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (flush) begin
        chain_in[chain] = 1'($urandom_range(1, 0));
      end else begin
        response[chain][cycle] = chain_out[chain];
        chain_in[chain] = pattern[chain][cycle];
      end
    end
    for (int phase = 0; phase < 5; phase++) begin
      automatic int index = phase;
      fork
        begin
          #(1.0 + index);
          last_rise[index] = $realtime;
          phase_clock[index] = 1'b1;
          #2.5;
          phase_clock[index] = 1'b0;
        end
      join_none
    end
    #10.0;
  endtask

  // The mode changes only while the clocks are stopped, with 10 ns for the scan enable
  // to settle through its tree on either side of the pulse.
  task automatic capture();
    #5.0;
    scan_enable = 1'b0;
    #10.0;
    core_clock = 1'b1;
    #0.5;
    core_clock = 1'b0;
    #10.0;
    scan_enable = 1'b1;
    #10.0;
  endtask

  function automatic string bit_text(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : value === 1'bz ? "z" : "x";
  endfunction

  // CELL NAMES
  string cell_name [CHAINS][$];

  task automatic read_cells(string cells);
    int file;
    int chain;
    int position;
    string name;
    file = $fopen(cells, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the cell list %s", cells);
    end
    while ($fscanf(file, "%d %d %s", chain, position, name) == 3) begin
      cell_name[chain].push_back(name);
    end
    $fclose(file);
    for (chain = 0; chain < CHAINS; chain++) begin
      if (cell_name[chain].size() != LENGTH[chain]) begin
        $fatal(1, "%s lists %0d cells of %s, which has %0d", cells, cell_name[chain].size(), NAME[chain],
               LENGTH[chain]);
      end
    end
  endtask

  // REFERENCE
  // Each line holds one chain's unload, first bit first, as written by the run without delays.
  string reference [CHAINS];

  task automatic read_reference(string name);
    int file;
    int chain;
    string text;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the reference %s", name);
    end
    while ($fscanf(file, "%d %s", chain, text) == 2) begin
      if (chain >= 0 && chain < CHAINS) begin
        reference[chain] = text;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string cells;
    string reference_in;
    string reference_out;
    bit timed;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    timed = $test$plusargs("timed");
    if (!$value$plusargs("reference_in=%s", reference_in)) begin
      reference_in = "";
    end
    if (!$value$plusargs("reference_out=%s", reference_out)) begin
      reference_out = "";
    end
    if (!$value$plusargs("cells=%s", cells)) begin
      $fatal(1, "no cell list given (+cells=FILE)");
    end
    read_cells(cells);
    if (reference_in != "") begin
      read_reference(reference_in);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom_range(1, 0));
      end
    end
    held_inputs = '0;
    for (int index = 0; index < HELD_INPUTS; index++) begin
      held_inputs[index] = 1'($urandom_range(1, 0));
    end
    fill_memories();
    chain_in = '0;
    #10.0;

    // FLUSH
    // The shift clocks the memories too, and a flop that the load has not reached yet is
    // unknown in simulation, so a write during the load could leave unknown bits in a row that
    // the capture reads. One pass of random bits first makes every flop known, and the
    // memories are filled again after it, since the flush itself writes unknown data into
    // rows that the load may not write again.
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      shift_cycle(cycle, 1'b1);
    end
    fill_memories();

    // LOAD, CAPTURE AND UNLOAD
    for (int cycle = 0; cycle < LOAD; cycle++) begin
      shift_cycle(cycle);
    end
    capture();
    unloading = 1'b1;
    for (int cycle = LOAD; cycle < CYCLES; cycle++) begin
      shift_cycle(cycle);
    end
    unloading = 1'b0;

    // VERDICT
    begin
      int failures;
      int reference_file;
      failures = 0;
      reference_file = 0;
      if (reference_out != "") begin
        reference_file = $fopen(reference_out, "w");
        if (reference_file == 0) begin
          $fatal(1, "cannot write the reference %s", reference_out);
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int through_wrong;
        int unknown;
        int changed;
        int shifted;
        int differ;
        int first_differ;
        string unload;
        string problem;
        length = LENGTH[chain];
        through_wrong = 0;
        unknown = 0;
        changed = 0;
        shifted = 0;
        differ = 0;
        first_differ = -1;
        unload = "";
        problem = "";

        // Bit u of the unload comes from the flop at position length - 1 - u. Had the
        // capture clocked nothing, it would be load bit LOAD - length + u; had it taken
        // the scan input, load bit LOAD - length + u + 1.
        for (int u = 0; u < length; u++) begin
          logic value;
          value = response[chain][LOAD + u];
          unload = {unload, bit_text(value)};
          if (value !== 1'b0 && value !== 1'b1) begin
            unknown++;
          end
          if (value !== (pattern[chain][LOAD - length + u] ^ INVERTED[chain])) begin
            changed++;
          end
          if (u < length - 1 && value !== (pattern[chain][LOAD - length + u + 1] ^ INVERTED[chain])) begin
            shifted++;
          end
        end
        for (int u = length; u < UNLOAD; u++) begin
          if (response[chain][LOAD + u] !== (pattern[chain][LOAD + u - length] ^ INVERTED[chain])) begin
            through_wrong++;
          end
        end
        if (reference_in != "") begin
          if (reference[chain].len() != length) begin
            problem = $sformatf("the reference holds %0d bits for it", reference[chain].len());
          end else begin
            for (int u = 0; u < length; u++) begin
              if (unload[u] != reference[chain][u]) begin
                if (first_differ < 0) begin
                  first_differ = u;
                end
                differ++;
              end
            end
          end
        end
        if (reference_file != 0) begin
          $fdisplay(reference_file, "%0d %s", chain, unload);
        end

        if (problem == "" && through_wrong > 0) begin
          problem = $sformatf("does not shift the unload pattern through its %0d flops (%0d of %0d bits wrong)",
                              length, through_wrong, UNLOAD - length);
        end else if (problem == "" && changed == 0) begin
          problem = "unloads its load unchanged, so the capture clocked none of its flops";
        end else if (problem == "" && shifted == 0) begin
          problem = "unloads its load shifted by one, so the capture took the scan input";
        end else if (problem == "" && unknown > 0) begin
          problem = $sformatf("unloads %0d unknown bits", unknown);
        end else if (problem == "" && differ > 0) begin
          problem = $sformatf("differs from the run without delays in %0d of %0d flops, first at %s (%s, not %s)",
                              differ, length, cell_name[chain][length - 1 - first_differ],
                              unload.substr(first_differ, first_differ),
                              reference[chain].substr(first_differ, first_differ));
        end else if (problem == "" && timed && earliest[chain] <= 0.0) begin
          problem = "changes its scan-out in the time step of its phase edge, so the run has no delays";
        end

        if (problem != "") begin
          failures++;
          $display("FAIL  %s %s", NAME[chain], problem);
        end else if (timed) begin
          $display("PASS  %s captures %0d flops, %0d changed, as the run without delays; scan-out %.3f to %.3f ns after phase %0d",
                   NAME[chain], length, changed, earliest[chain], latest[chain], PHASE[chain]);
        end else begin
          $display("PASS  %s captures %0d flops, %0d changed by the capture", NAME[chain], length, changed);
        end
      end
      if (reference_file != 0) begin
        $fclose(reference_file);
      end
      $display("NOTE  %0d memories filled, %0d inputs held at random values, seed %0d", MEMORIES, HELD_INPUTS, seed);
      $display("%0d passed, %0d failed", CHAINS - failures, failures);
      if (failures > 0) begin
        $error("capture failed on %0d of %0d chains", failures, CHAINS);
      end
    end
    $finish;
  end

endmodule
