// Register ring node

module jrx_ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] din,
  input  logic       din_valid,
  output logic [7:0] dout,
  output logic       dout_valid,
  output logic       reg_write,
  output logic [7:0] reg_address,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata,
  input  logic       reg_mapped,
  input  logic       reg_writable
);

  logic [1:0] position;
  logic       taken;
  logic       write_packet;
  logic       header;
  logic       address_byte;
  logic       data_byte;
  logic       status_byte;
  logic       refused;
  logic [7:0] write_data;
  logic [7:0] next_dout;

  // decode the byte position
  assign header       = din_valid && (position == 2'd0);
  assign address_byte = din_valid && (position == 2'd1);
  assign data_byte    = din_valid && (position == 2'd2);
  assign status_byte  = din_valid && (position == 2'd3);

  // count bytes of back-to-back packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (din_valid) begin
      position <= position + 2'd1;
    end else begin
      position <= 2'd0;
    end
  end

  // take the packet at hop 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken        <= 1'b0;
      write_packet <= 1'b0;
    end else if (header) begin
      taken        <= (din[6:4] == 3'd0);
      write_packet <= din[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_address <= 8'h00;
    end else if (address_byte && taken) begin
      reg_address <= din;
    end
  end

  // hold the write data from byte 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 8'h00;
    end else if (data_byte && taken && write_packet) begin
      write_data <= din;
    end
  end

  // Write at the edge the status byte enters, so that a packet cut short writes nothing.
  assign reg_write = status_byte && taken && write_packet && reg_mapped && reg_writable;
  assign reg_wdata = write_data;

  // status of the register taken
  assign refused = !reg_mapped || (write_packet && !reg_writable);

  // build the outgoing byte
  always_comb begin
    next_dout = din;
    if (header) begin
      next_dout[6:4] = din[6:4] - 3'd1;
    end else if (data_byte && taken && !write_packet) begin
      next_dout = reg_mapped ? reg_rdata : 8'h00;
    end else if (status_byte && taken) begin
      next_dout[0] = 1'b1;
      next_dout[1] = din[1] || refused;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout       <= 8'h00;
      dout_valid <= 1'b0;
    end else begin
      dout       <= next_dout;
      dout_valid <= din_valid;
    end
  end

endmodule
