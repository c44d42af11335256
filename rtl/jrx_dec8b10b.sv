// 8b/10b code-group decoder

module jrx_dec8b10b (
  input  logic [9:0] code,
  output logic [7:0] octet,
  output logic       control,
  output logic       valid_neg,
  output logic       valid_pos,
  output logic       rd_set,
  output logic       rd_value
);

  logic [5:0] block6;
  logic [3:0] block4;
  logic [4:0] value5;
  logic [2:0] value3;
  logic       neg6;
  logic       pos6;
  logic       neg4;
  logic       pos4;
  logic       k28;
  logic       k28_inverted;
  logic       primary7;
  logic       alternate7;
  logic       alternate_neg;
  logic       alternate_pos;
  logic       control7;
  logic       mid_set;
  logic       mid_value;
  logic       mid_neg;
  logic       mid_pos;
  logic       tail_neg;
  logic       tail_pos;

  // Order the sub-blocks as sent, a and f leftmost
  assign block6 = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign block4 = {code[6], code[7], code[8], code[9]};

  jrx_disparity u_disparity (
    .code      (code),
    .mid_set   (mid_set),
    .mid_value (mid_value),
    .rd_set    (rd_set),
    .rd_value  (rd_value)
  );

  // Look up the 6b sub-block, with the columns it is valid in
  always_comb begin
    value5 = 5'd0;
    neg6   = 1'b1;
    pos6   = 1'b1;
    case (block6)
      6'b100111: begin value5 = 5'd0;  pos6 = 1'b0; end
      6'b011000: begin value5 = 5'd0;  neg6 = 1'b0; end
      6'b011101: begin value5 = 5'd1;  pos6 = 1'b0; end
      6'b100010: begin value5 = 5'd1;  neg6 = 1'b0; end
      6'b101101: begin value5 = 5'd2;  pos6 = 1'b0; end
      6'b010010: begin value5 = 5'd2;  neg6 = 1'b0; end
      6'b110001: value5 = 5'd3;
      6'b110101: begin value5 = 5'd4;  pos6 = 1'b0; end
      6'b001010: begin value5 = 5'd4;  neg6 = 1'b0; end
      6'b101001: value5 = 5'd5;
      6'b011001: value5 = 5'd6;
      6'b111000: begin value5 = 5'd7;  pos6 = 1'b0; end
      6'b000111: begin value5 = 5'd7;  neg6 = 1'b0; end
      6'b111001: begin value5 = 5'd8;  pos6 = 1'b0; end
      6'b000110: begin value5 = 5'd8;  neg6 = 1'b0; end
      6'b100101: value5 = 5'd9;
      6'b010101: value5 = 5'd10;
      6'b110100: value5 = 5'd11;
      6'b001101: value5 = 5'd12;
      6'b101100: value5 = 5'd13;
      6'b011100: value5 = 5'd14;
      6'b010111: begin value5 = 5'd15; pos6 = 1'b0; end
      6'b101000: begin value5 = 5'd15; neg6 = 1'b0; end
      6'b011011: begin value5 = 5'd16; pos6 = 1'b0; end
      6'b100100: begin value5 = 5'd16; neg6 = 1'b0; end
      6'b100011: value5 = 5'd17;
      6'b010011: value5 = 5'd18;
      6'b110010: value5 = 5'd19;
      6'b001011: value5 = 5'd20;
      6'b101010: value5 = 5'd21;
      6'b011010: value5 = 5'd22;
      6'b111010: begin value5 = 5'd23; pos6 = 1'b0; end
      6'b000101: begin value5 = 5'd23; neg6 = 1'b0; end
      6'b110011: begin value5 = 5'd24; pos6 = 1'b0; end
      6'b001100: begin value5 = 5'd24; neg6 = 1'b0; end
      6'b100110: value5 = 5'd25;
      6'b010110: value5 = 5'd26;
      6'b110110: begin value5 = 5'd27; pos6 = 1'b0; end
      6'b001001: begin value5 = 5'd27; neg6 = 1'b0; end
      6'b001110: value5 = 5'd28;
      6'b101110: begin value5 = 5'd29; pos6 = 1'b0; end
      6'b010001: begin value5 = 5'd29; neg6 = 1'b0; end
      6'b011110: begin value5 = 5'd30; pos6 = 1'b0; end
      6'b100001: begin value5 = 5'd30; neg6 = 1'b0; end
      6'b101011: begin value5 = 5'd31; pos6 = 1'b0; end
      6'b010100: begin value5 = 5'd31; neg6 = 1'b0; end
      6'b001111: begin value5 = 5'd28; pos6 = 1'b0; end
      6'b110000: begin value5 = 5'd28; neg6 = 1'b0; end
      default: begin
        neg6 = 1'b0;
        pos6 = 1'b0;
      end
    endcase
  end

  // Flag the control 6b codes
  assign k28          = (block6 == 6'b001111) || (block6 == 6'b110000);
  assign k28_inverted = (block6 == 6'b110000);

  // Look up the 4b sub-block by the disparity after the 6b sub-block
  always_comb begin
    value3 = 3'd0;
    neg4   = 1'b1;
    pos4   = 1'b1;
    case (block4)
      4'b1011: begin value3 = 3'd0; pos4 = 1'b0; end
      4'b0100: begin value3 = 3'd0; neg4 = 1'b0; end
      4'b1001: value3 = k28_inverted ? 3'd6 : 3'd1;
      4'b0101: value3 = k28_inverted ? 3'd5 : 3'd2;
      4'b1100: begin value3 = 3'd3; pos4 = 1'b0; end
      4'b0011: begin value3 = 3'd3; neg4 = 1'b0; end
      4'b1101: begin value3 = 3'd4; pos4 = 1'b0; end
      4'b0010: begin value3 = 3'd4; neg4 = 1'b0; end
      4'b1010: value3 = k28_inverted ? 3'd2 : 3'd5;
      4'b0110: value3 = k28_inverted ? 3'd1 : 3'd6;
      4'b1110: begin value3 = 3'd7; pos4 = 1'b0; end
      4'b0001: begin value3 = 3'd7; neg4 = 1'b0; end
      4'b0111: begin value3 = 3'd7; pos4 = 1'b0; end
      4'b1000: begin value3 = 3'd7; neg4 = 1'b0; end
      default: begin
        neg4 = 1'b0;
        pos4 = 1'b0;
      end
    endcase
  end

  // Sort the x.7 forms
  assign primary7      = (block4 == 4'b1110) || (block4 == 4'b0001);
  assign alternate7    = (block4 == 4'b0111) || (block4 == 4'b1000);
  assign alternate_neg = (value5 == 5'd17) || (value5 == 5'd18) || (value5 == 5'd20);
  assign alternate_pos = (value5 == 5'd11) || (value5 == 5'd13) || (value5 == 5'd14);
  assign control7      = (value5 == 5'd23) || (value5 == 5'd27) || (value5 == 5'd29) || (value5 == 5'd30);

  // Take the disparity between the sub-blocks for each column
  assign mid_neg = mid_set ? mid_value : 1'b0;
  assign mid_pos = mid_set ? mid_value : 1'b1;

  // Check the 4b sub-block against the 6b sub-block
  always_comb begin
    tail_neg = mid_neg ? pos4 : neg4;
    tail_pos = mid_pos ? pos4 : neg4;
    if (primary7) begin
      tail_neg = tail_neg && !k28 && !(mid_neg ? alternate_pos : alternate_neg);
      tail_pos = tail_pos && !k28 && !(mid_pos ? alternate_pos : alternate_neg);
    end
    if (alternate7) begin
      tail_neg = tail_neg && (k28 || control7 || (mid_neg ? alternate_pos : alternate_neg));
      tail_pos = tail_pos && (k28 || control7 || (mid_pos ? alternate_pos : alternate_neg));
    end
  end

  assign valid_neg = neg6 && tail_neg;
  assign valid_pos = pos6 && tail_pos;
  assign octet     = {value3, value5};
  assign control   = k28 || (control7 && alternate7);

endmodule
