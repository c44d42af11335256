// Lane descrambler

module jrx_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [31:0] octets,
  input  logic        user_data,
  output logic [31:0] data,
  output logic        data_valid
);

  logic [31:0] scrambled;
  logic [46:0] extended;
  logic [31:0] plain;
  logic [14:0] history;

  // Put octet 0 on top, so that the earliest bit is bit 31
  assign scrambled = {octets[7:0], octets[15:8], octets[23:16], octets[31:24]};

  // Apply 1 + x^14 + x^15 over the word and the last 15 bits of the one before
  assign extended = {history, scrambled};

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      plain[index] = extended[index] ^ extended[index+14] ^ extended[index+15];
    end
  end

  always_ff @(posedge clk) begin
    data <= plain;
  end

  // Hold zeros until the first word of user data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history    <= '0;
      data_valid <= 1'b0;
    end else if (restart) begin
      history    <= '0;
      data_valid <= 1'b0;
    end else begin
      history    <= user_data ? scrambled[14:0] : 15'd0;
      data_valid <= user_data;
    end
  end

endmodule
