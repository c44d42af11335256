// Transport demapping

module jrx_demap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [127:0] lane_words,
  input  logic         words_valid,
  input  logic         words_boundary,
  output logic [63:0]  first_samples,
  output logic [63:0]  second_samples,
  output logic         samples_valid,
  output logic         samples_boundary
);

  logic [63:0] first;
  logic [63:0] second;

  // take octets 0 and 1 as the first frame, octets 2 and 3 as the second
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      first[16*c +: 16]  = lane_words[32*c + 16 +: 16];
      second[16*c +: 16] = lane_words[32*c +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_samples    <= 64'h0;
      second_samples   <= 64'h0;
      samples_valid    <= 1'b0;
      samples_boundary <= 1'b0;
    end else begin
      first_samples    <= first;
      second_samples   <= second;
      samples_valid    <= words_valid && !clear;
      samples_boundary <= words_boundary && words_valid && !clear;
    end
  end

endmodule
