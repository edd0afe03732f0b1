// Byte framing and forwarding of one node of the register ring.
module meq_ring_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       reg_write,
  output logic       reg_read,
  output logic [7:0] reg_address,
  output logic [7:0] reg_write_data,
  input  logic [7:0] reg_read_data
);

  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [7:0] RESPONSE_HEADER = 8'h87;

  logic [1:0] byte_index;
  logic       taken;
  logic       taken_read;
  logic [7:0] address;

  logic [1:0] header_cmd;
  logic [2:0] header_hop;
  logic       header_request;
  logic       header_take;
  logic [7:0] forward_data;

  // HEADER DECODE
  assign header_cmd = in_data[7:6];
  assign header_hop = in_data[2:0];
  assign header_request = (header_cmd == CMD_WRITE) || (header_cmd == CMD_READ);
  assign header_take = header_request && (header_hop == 3'd0);

  // REGISTER ACCESS ON THE DATA BYTE
  assign reg_write = in_valid && (byte_index == 2'd2) && taken && !taken_read;
  assign reg_read = in_valid && (byte_index == 2'd2) && taken && taken_read;
  assign reg_address = address;
  assign reg_write_data = in_data;

  always_comb begin
    forward_data = in_data;
    if (byte_index == 2'd0) begin
      if (header_take) begin
        forward_data = RESPONSE_HEADER;
      end else if (header_request) begin
        forward_data = {in_data[7:3], header_hop - 3'd1};
      end
    end else if (byte_index == 2'd2) begin
      if (taken && taken_read) begin
        forward_data = reg_read_data;
      end
    end
  end

  // FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index <= 2'd0;
      taken <= 1'b0;
      taken_read <= 1'b0;
      address <= 8'd0;
    end else if (!in_valid) begin
      byte_index <= 2'd0;
    end else begin
      if (byte_index == 2'd2) begin
        byte_index <= 2'd0;
      end else begin
        byte_index <= byte_index + 2'd1;
      end
      if (byte_index == 2'd0) begin
        taken <= header_take;
        taken_read <= header_cmd == CMD_READ;
      end
      if (byte_index == 2'd1) begin
        address <= in_data;
      end
    end
  end

  // FORWARDING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= in_valid;
      out_data <= forward_data;
    end
  end

endmodule
