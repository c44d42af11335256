// Lane code-group sync

module jrx_lane_cgs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic [3:0] comma,
  input  logic [3:0] invalid,
  output logic       cgs,
  output logic       code_error
);

  logic [1:0] run;
  logic [1:0] run_next;
  logic       found;
  logic [1:0] bad_words;
  logic       word_invalid;

  // Count K28.5 code groups in a row. A move of the boundary needs no clear
  // of the count: the boundary moves only after a word without a comma at
  // the old position, which holds no K28.5 there and so ends the run.
  always_comb begin
    run_next = run;
    found    = 1'b0;
    for (int index = 0; index < 4; index++) begin
      found = found || (comma[index] && (run_next == 2'd3));
      if (!comma[index]) begin
        run_next = 2'd0;
      end else if (run_next != 2'd3) begin
        run_next = run_next + 2'd1;
      end
    end
  end

  assign word_invalid = (invalid != '0);

  // Gain sync on four commas, lose it on four bad words in a row. Code errors
  // are recorded only in sync, because before it the boundary and the running
  // disparity are not yet known.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cgs        <= 1'b0;
      run        <= 2'd0;
      bad_words  <= 2'd0;
      code_error <= 1'b0;
    end else if (restart) begin
      cgs        <= 1'b0;
      run        <= 2'd0;
      bad_words  <= 2'd0;
      code_error <= 1'b0;
    end else if (!cgs) begin
      run       <= run_next;
      bad_words <= 2'd0;
      if (found) begin
        cgs <= 1'b1;
      end
    end else begin
      run <= 2'd0;
      if (word_invalid) begin
        bad_words  <= bad_words + 2'd1;
        code_error <= 1'b1;
        if (bad_words == 2'd3) begin
          cgs <= 1'b0;
        end
      end else begin
        bad_words <= 2'd0;
      end
    end
  end

endmodule
