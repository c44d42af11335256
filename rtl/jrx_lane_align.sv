// Lane comma and octet alignment

module jrx_lane_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        test_enable,
  input  logic [39:0] lane_word,
  input  logic        hold,
  input  logic        hold_next,
  input  logic        started,
  input  logic [1:0]  octet_phase,
  input  logic        phase_step,
  input  logic [1:0]  phase_next,
  input  logic        step_next,
  output logic [39:0] code_groups,
  output logic        skip_set,
  output logic        skip_value,
  output logic        skip_bad_neg,
  output logic        skip_bad_pos,
  output logic [3:0]  bit_offset
);

  logic [39:0] history;
  logic        search_off;
  logic [79:0] search;
  logic        offset_open;
  logic        offset_clk;
  logic [9:0]  comma_next;
  logic [9:0]  comma_found;
  logic [15:0] comma_padded;
  logic [3:0]  comma_first;
  logic        move;
  logic [3:0]  cut_offset;
  logic [79:0] window;
  logic [79:0] shifted;
  logic [9:0]  group [7];
  logic [9:0]  selected [4];
  logic [2:0]  skipped_set;
  logic [2:0]  skipped_value;
  logic        skip_set_next;
  logic        skip_value_next;
  logic [9:0]  ahead_code [3];
  logic [2:0]  ahead_valid_neg;
  logic [2:0]  ahead_valid_pos;
  logic [2:0]  ahead_set;
  logic [2:0]  ahead_value;
  logic        walk_neg;
  logic        walk_pos;
  logic        bad_neg_next;
  logic        bad_pos_next;

  // Keep the previous word
  always_ff @(posedge clk) begin
    history <= lane_word;
  end

  // Search every bit position for the comma of K28.5. The slice reads the
  // latest bit first, so 0011111 as sent appears as 1111100. In sync, and
  // still in sync in the next cycle, no comma found is ever used, so the
  // search input is held at zero and the found commas keep their value.
  assign search_off = hold && hold_next && !restart;
  assign search     = search_off ? 80'h0 : window;

  always_comb begin
    comma_next = '0;
    for (int position = 0; position < 40; position++) begin
      if ((search[position +: 7] == 7'b1111100) || (search[position +: 7] == 7'b0000011)) begin
        comma_next[position % 10] = 1'b1;
      end
    end
  end

  assign offset_open = !rst_n || !search_off;

  jrx_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_open),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      comma_found <= '0;
    end else if (restart) begin
      comma_found <= '0;
    end else begin
      comma_found <= comma_next;
    end
  end

  // Pick the lowest comma position
  always_comb begin
    comma_first = 4'd0;
    for (int position = 9; position >= 0; position--) begin
      if (comma_found[position]) begin
        comma_first = 4'(position);
      end
    end
  end

  // Move the boundary only out of sync and only off a position without a comma
  assign comma_padded = {6'd0, comma_found};
  assign move         = !hold && (comma_found != '0) && !comma_padded[bit_offset];

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_offset <= 4'd0;
    end else if (restart) begin
      bit_offset <= 4'd0;
    end else if (move) begin
      bit_offset <= comma_first;
    end
  end

  // Cut seven code groups at the bit offset. The commas found describe the
  // window of the cycle before, so a move also cuts the current window at the
  // new offset. The word that is cut at the old offset is then always one
  // that the move found without a comma there, so a K28.5 run never spans a
  // move.
  assign window     = {lane_word, history};
  assign cut_offset = move ? comma_first : bit_offset;
  assign shifted    = window >> cut_offset;

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      group[index] = shifted[10*index +: 10];
    end
  end

  // Select four of them by the octet phase
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      selected[index] = group[index + int'(octet_phase)];
    end
  end

  always_ff @(posedge clk) begin
    code_groups <= {selected[3], selected[2], selected[1], selected[0]};
  end

  // Carry the disparity of the code groups that a phase step skips. The step
  // drops up to three code groups of one word, and the decoder needs their
  // effect on the running disparity to avoid a false disparity error.
  for (genvar index = 0; index < 3; index++) begin : g_skipped
    jrx_disparity u_disparity (
      .code      (group[index]),
      .mid_set   (),
      .mid_value (),
      .rd_set    (skipped_set[index]),
      .rd_value  (skipped_value[index])
    );
  end

  always_comb begin
    skip_set_next   = 1'b0;
    skip_value_next = 1'b0;
    for (int index = 0; index < 3; index++) begin
      if ((index < int'(octet_phase)) && skipped_set[index]) begin
        skip_set_next   = 1'b1;
        skip_value_next = skipped_value[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_set   <= 1'b0;
      skip_value <= 1'b0;
    end else if (restart) begin
      skip_set   <= 1'b0;
      skip_value <= 1'b0;
    end else begin
      skip_set   <= phase_step && skip_set_next;
      skip_value <= skip_value_next;
    end
  end

  // Check the code groups that a phase step drops against the code table, so that a disparity
  // or table error in one of them is not lost. They are the first code groups of the newer word
  // a cycle ahead of the step, which splits the check from the decoder's path. Each is walked
  // from either running disparity, since that is known only at the end of the word that the
  // decoder handles in the cycle of the step.
  // Their results count only before ILAS starts, so their inputs are held at
  // zero after it.
  for (genvar index = 0; index < 3; index++) begin : g_ahead
    assign ahead_code[index] = started ? 10'h000 : group[index + 4];

    jrx_dec8b10b u_check (
      .code      (ahead_code[index]),
      .octet     (),
      .control   (),
      .valid_neg (ahead_valid_neg[index]),
      .valid_pos (ahead_valid_pos[index]),
      .rd_set    (ahead_set[index]),
      .rd_value  (ahead_value[index])
    );
  end

  always_comb begin
    walk_neg     = 1'b0;
    walk_pos     = 1'b1;
    bad_neg_next = 1'b0;
    bad_pos_next = 1'b0;
    for (int index = 0; index < 3; index++) begin
      if (step_next && (index < int'(phase_next))) begin
        bad_neg_next = bad_neg_next || (walk_neg ? !ahead_valid_pos[index] : !ahead_valid_neg[index]);
        bad_pos_next = bad_pos_next || (walk_pos ? !ahead_valid_pos[index] : !ahead_valid_neg[index]);
        walk_neg     = ahead_set[index] ? ahead_value[index] : walk_neg;
        walk_pos     = ahead_set[index] ? ahead_value[index] : walk_pos;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_bad_neg <= 1'b0;
      skip_bad_pos <= 1'b0;
    end else if (restart) begin
      skip_bad_neg <= 1'b0;
      skip_bad_pos <= 1'b0;
    end else begin
      skip_bad_neg <= bad_neg_next;
      skip_bad_pos <= bad_pos_next;
    end
  end

endmodule
