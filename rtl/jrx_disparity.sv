// Code-group running disparity

module jrx_disparity (
  input  logic [9:0] code,
  output logic       mid_set,
  output logic       mid_value,
  output logic       rd_set,
  output logic       rd_value
);

  logic [5:0] block6;
  logic [3:0] block4;
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic       set4;
  logic       value4;

  // Order the sub-blocks as sent, a and f leftmost
  assign block6 = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign block4 = {code[6], code[7], code[8], code[9]};

  // Count ones in each sub-block
  assign ones6 = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
  assign ones4 = 3'(code[6]) + 3'(code[7]) + 3'(code[8]) + 3'(code[9]);

  // Apply the sub-block rules of clause 36
  assign mid_set   = (ones6 != 3'd3) || (block6 == 6'b000111) || (block6 == 6'b111000);
  assign mid_value = (ones6 > 3'd3) || (block6 == 6'b000111);
  assign set4      = (ones4 != 3'd2) || (block4 == 4'b0011) || (block4 == 4'b1100);
  assign value4    = (ones4 > 3'd2) || (block4 == 4'b0011);

  // Combine into the code-group effect
  assign rd_set   = set4 || mid_set;
  assign rd_value = set4 ? value4 : mid_value;

endmodule
