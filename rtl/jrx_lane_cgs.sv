// Lane code-group sync

module jrx_lane_cgs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       test_enable,
  input  logic [3:0] comma,
  input  logic [3:0] invalid,
  output logic       cgs,
  output logic       cgs_next,
  output logic       code_error
);

  logic [1:0] run;
  logic [1:0] run_next;
  logic       found;
  logic [1:0] bad_words;
  logic       word_invalid;
  logic       sync_open;
  logic       sync_clk;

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

  // the sync state of the next cycle, which the aligner reads a cycle ahead
  always_comb begin
    if (restart) begin
      cgs_next = 1'b0;
    end else if (!cgs) begin
      cgs_next = found;
    end else begin
      cgs_next = !(word_invalid && (bad_words == 2'd3));
    end
  end

  // Gain sync on four commas, lose it on four bad words in a row. Code errors
  // are recorded only in sync, because before it the boundary and the running
  // disparity are not yet known.
  // In sync, with a valid word and both counts at zero, no register here
  // changes, so their clock stops.
  assign sync_open = !rst_n || restart || !cgs || word_invalid || (run != 2'd0) || (bad_words != 2'd0);

  jrx_clock_gate u_sync_gate (
    .clk         (clk),
    .enable      (sync_open),
    .test_enable (test_enable),
    .gated_clk   (sync_clk)
  );

  always_ff @(posedge sync_clk or negedge rst_n) begin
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
      cgs       <= cgs_next;
      run       <= run_next;
      bad_words <= 2'd0;
    end else begin
      cgs <= cgs_next;
      run <= 2'd0;
      if (word_invalid) begin
        bad_words  <= bad_words + 2'd1;
        code_error <= 1'b1;
      end else begin
        bad_words <= 2'd0;
      end
    end
  end

endmodule
