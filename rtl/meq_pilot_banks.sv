// Two pilot-set banks, the switch between them and the transfer allow rule.
module meq_pilot_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         set_load,
  input  logic [385:0] set_data,
  output logic         set_allow,
  output logic         config_valid,
  output logic [1:0]   live_spacing,
  input  logic         block_start,
  output logic         live,               // bank that tags the open interval
  output logic [7:0]   nominal_length,
  input  logic         interval_read,      // last slot of an interval read in this cycle
  input  logic         read_tag,
  input  logic         coefficient_tag,
  input  logic [3:0]   coefficient_bin,
  output logic [1:0]   coefficient_spacing,
  output logic [23:0]  coefficients        // C2, C1, C0 of the bin
);

  logic [385:0] bank [2];
  logic         start_tag;
  logic         switch_pending;
  logic         later_load;
  logic [1:0]   bank_load;
  logic [4:0]   unread [2];               // intervals started and not fully read, per tag
  logic         other_finishing;
  logic [1:0]   live_set_spacing;
  logic [385:0] coefficient_set;

  // LOADS
  // A transfer loaded in the cycle of a block start already switches at that block.
  assign later_load = set_load && config_valid;
  assign start_tag = (switch_pending || later_load) ? !live : live;
  assign bank_load[0] = set_load && (!config_valid || live);
  assign bank_load[1] = later_load && !live;

  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic         bank_clock;
    logic [385:0] pilot_set;

    meq_clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (bank_load[index] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      pilot_set <= set_data;
    end

    assign bank[index] = pilot_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      live_spacing <= 2'd0;
      live <= 1'b0;
      switch_pending <= 1'b0;
    end else begin
      if (set_load) begin
        config_valid <= 1'b1;
        live_spacing <= set_data[385:384];
      end
      if (block_start) begin
        live <= start_tag;
        switch_pending <= 1'b0;
      end else if (later_load) begin
        switch_pending <= 1'b1;
      end
    end
  end

  // INTERVALS LEFT TO READ
  for (genvar tag = 0; tag < 2; tag++) begin : g_unread
    logic started_here;
    logic read_here;

    assign started_here = block_start && (start_tag == 1'(tag));
    assign read_here = interval_read && (read_tag == 1'(tag));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unread[tag] <= 5'd0;
      end else if (started_here != read_here) begin
        unread[tag] <= started_here ? unread[tag] + 5'd1 : unread[tag] - 5'd1;
      end
    end
  end

  // A set loaded but not yet live tags no interval, so a later transfer may replace it.
  assign other_finishing = interval_read && (read_tag != live);
  assign set_allow = rst_n && (!config_valid || (unread[!live] == {4'd0, other_finishing}));

  // SET FIELDS
  // The live bank always tags the interval now arriving.
  assign live_set_spacing = bank[live][385:384];

  always_comb begin
    case (live_set_spacing)
      2'd0:    nominal_length = 8'd36;
      2'd1:    nominal_length = 8'd68;
      default: nominal_length = 8'd132;
    endcase
  end

  assign coefficient_set = bank[coefficient_tag];
  assign coefficient_spacing = coefficient_set[385:384];
  assign coefficients = {coefficient_set[{2'd2, coefficient_bin, 3'd0} +: 8],
                         coefficient_set[{2'd1, coefficient_bin, 3'd0} +: 8],
                         coefficient_set[{2'd0, coefficient_bin, 3'd0} +: 8]};

  // ASSERTIONS
  // The assertions start once a reset has been seen, so that a random start state fires
  // none of them. Only the assertions read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) set_load |-> set_allow);

  // The interval ring of the interpolator has 16 entries.
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) ({1'b0, unread[0]} + {1'b0, unread[1]}) <= 6'd16);

  // A pending set tags no interval before its switch.
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) switch_pending |-> unread[!live] == 5'd0);

endmodule
