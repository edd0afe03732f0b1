// Output buffer of equalized data slots and the drain to the decoder.
module meq_output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_valid,     // a data slot is sliced in this cycle
  input  logic [95:0] slot_data,      // stream k in bits 24k+23..24k
  output logic [95:0] fec_data,
  output logic        fec_valid,
  input  logic        fec_ready,
  output logic        overflow        // a data slot was dropped this cycle
);

  localparam int STREAMS = 4;
  localparam logic [8:0] CAPACITY = 9'd256;
  localparam logic [63:0] LOW_HALF = {40'd0, {24{1'b1}}};
  localparam logic [63:0] HIGH_HALF = {16'd0, {24{1'b1}}, 24'd0};

  logic [8:0] occupancy;       // sliced and not yet moved, the offered beat included
  logic [8:0] store_slot;
  logic [8:0] fetch_slot;
  logic       fetched_valid;   // the read data of the register files holds a slot not yet offered
  logic       fetched_half;

  logic store;
  logic move;
  logic fetch;
  logic collision;
  logic fetched_taken;

  logic [63:0]              write_mask;
  logic [STREAMS-1:0][63:0] write_data;
  logic [STREAMS-1:0][63:0] read_data;
  logic [95:0]              fetched_beat;

  // OCCUPANCY AND DROP
  // A beat that moves in this cycle frees its place for the slot sliced now. That slot then
  // takes over the moving beat's place in the register files, which has already been read out.
  assign move = fec_valid && fec_ready;
  assign store = slot_valid && ((occupancy != CAPACITY) || move);
  assign overflow = slot_valid && (occupancy == CAPACITY) && !move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 9'd0;
    end else if (store && !move) begin
      occupancy <= occupancy + 9'd1;
    end else if (move && !store) begin
      occupancy <= occupancy - 9'd1;
    end
  end

  // FETCH CONTROL
  // Two slots share a word, so a slot is not fetched while its partner is being written. Each
  // fetch is a separate read, and the read data of the register files holds until the next one.
  assign collision = store && (store_slot[7:1] == fetch_slot[7:1]);
  assign fetched_taken = fetched_valid && (!fec_valid || move);
  assign fetch = (fetch_slot != store_slot) && !collision && (!fetched_valid || fetched_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_slot <= 9'd0;
      fetch_slot <= 9'd0;
      fetched_valid <= 1'b0;
      fetched_half <= 1'b0;
    end else begin
      if (store) begin
        store_slot <= store_slot + 9'd1;
      end
      if (fetch) begin
        fetch_slot <= fetch_slot + 9'd1;
        fetched_half <= fetch_slot[0];
      end
      fetched_valid <= fetch || (fetched_valid && !fetched_taken);
    end
  end

  // REGISTER FILES
  assign write_mask = store_slot[0] ? HIGH_HALF : LOW_HALF;

  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    assign write_data[s] = {16'd0, slot_data[24*s +: 24], slot_data[24*s +: 24]};
    assign fetched_beat[24*s +: 24] = fetched_half ? read_data[s][47:24] : read_data[s][23:0];

    meq_sram_tp128x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (fetch),
      .read_address (fetch_slot[7:1]),
      .read_data    (read_data[s]),
      .write_enable (store),
      .write_address(store_slot[7:1]),
      .write_data   (write_data[s]),
      .write_mask   (write_mask)
    );
  end

  // OFFERED BEAT
  always_ff @(posedge clk) begin
    if (fetched_taken) begin
      fec_data <= fetched_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_valid <= 1'b0;
    end else if (fetched_taken) begin
      fec_valid <= 1'b1;
    end else if (move) begin
      fec_valid <= 1'b0;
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

  offered_beat_stable: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    fec_valid && !fec_ready |=> fec_valid && $stable(fec_data)
  );

  occupancy_bound: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    occupancy <= CAPACITY
  );

endmodule
