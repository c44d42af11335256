// Lane ILAS check and multiframe position

module jrx_lane_ilas (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        test_enable,
  input  logic [3:0]  mf_cycles,
  input  logic        cgs,
  input  logic        sync_released,
  input  logic [31:0] octets,
  input  logic [3:0]  control,
  input  logic [3:0]  invalid,
  output logic [1:0]  octet_phase,
  output logic        phase_step,
  output logic [1:0]  phase_next,
  output logic        step_next,
  output logic        started,
  output logic        user_data,
  output logic        ilas_error,
  output logic        char_error,
  output logic [4:0]  lid,
  output logic [7:0]  fchk
);

  localparam logic [7:0] CHAR_R = 8'h1C;
  localparam logic [7:0] CHAR_A = 8'h7C;
  localparam logic [7:0] CHAR_Q = 8'h9C;
  localparam logic [7:0] CHAR_F = 8'hFC;

  logic [7:0] octet [4];
  logic [3:0] character;
  logic       tracking;
  logic       track_clk;
  logic       fields_open;
  logic       fields_clk;
  logic [1:0] multiframe;
  logic [3:0] word;
  logic       last_word;
  logic       start_found;
  logic       ilas_start;
  logic [1:0] start_position;
  logic       config_word;
  logic       check_fail;
  logic       char_fail;
  logic [7:0] checksum;

  // Split the word into octets, octet 0 earliest
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      octet[index] = octets[8*index +: 8];
    end
  end

  // Take only code groups in the table as control characters
  assign character = control & ~invalid;

  function automatic logic is_char(input logic [1:0] index, input logic [7:0] value);
    return character[index] && (octet[index] == value);
  endfunction

  assign last_word = (word == mf_cycles);

  // Find the first K28.0 of the word
  always_comb begin
    start_found    = 1'b0;
    start_position = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (is_char(2'(index), CHAR_R)) begin
        start_found    = 1'b1;
        start_position = 2'(index);
      end
    end
  end

  // Take the K28.0 that opens ILAS only once the link's SYNC~ is released,
  // because a converter still sends an ILAS that it began before a restart
  assign ilas_start = start_found && sync_released;

  // Tell the aligner a cycle ahead which octet phase the step takes
  assign step_next  = cgs && !restart && !started && ilas_start;
  assign phase_next = start_position;

  // Stop the tracking registers' clock in user data, where only the word
  // count moves
  assign tracking = !rst_n || restart || !cgs || !started || !user_data || phase_step;

  jrx_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (tracking),
    .test_enable (test_enable),
    .gated_clk   (track_clk)
  );

  // Track the multiframe position from the start of ILAS
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      multiframe  <= 2'd0;
      user_data   <= 1'b0;
      octet_phase <= 2'd0;
      phase_step  <= 1'b0;
    end else if (restart || !cgs) begin
      started     <= 1'b0;
      multiframe  <= 2'd0;
      user_data   <= 1'b0;
      octet_phase <= 2'd0;
      phase_step  <= 1'b0;
    end else if (!started) begin
      phase_step <= ilas_start;
      if (ilas_start) begin
        started     <= 1'b1;
        octet_phase <= start_position;
      end
    end else begin
      phase_step <= 1'b0;
      if (last_word && !user_data) begin
        multiframe <= multiframe + 2'd1;
        if (multiframe == 2'd3) begin
          user_data <= 1'b1;
        end
      end
    end
  end

  // count the words of each multiframe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 4'd0;
    end else if (restart || !cgs) begin
      word <= 4'd0;
    end else if (!started) begin
      if (ilas_start) begin
        word <= 4'd1;
      end
    end else if (last_word) begin
      word <= 4'd0;
    end else begin
      word <= word + 4'd1;
    end
  end

  // Check the ILAS characters and the configuration octets. The two words
  // after the one that opens ILAS still have the old octet phase, and they
  // hold no character or octet that is checked, since a multiframe has at
  // least five words.
  assign config_word = started && !user_data && (multiframe == 2'd1);

  always_comb begin
    check_fail = 1'b0;
    if (started && !user_data) begin
      if ((word == 4'd0) && (multiframe != 2'd0) && !is_char(0, CHAR_R)) begin
        check_fail = 1'b1;
      end
      if (last_word && !is_char(3, CHAR_A)) begin
        check_fail = 1'b1;
      end
    end
    if (config_word) begin
      case (word)
        4'd0: begin
          check_fail = check_fail || !is_char(1, CHAR_Q);
          check_fail = check_fail || character[2] || character[3];
        end
        4'd1: begin
          check_fail = check_fail || (character != '0);
          check_fail = check_fail || (octet[1][7] != 1'b1) || (octet[1][4:0] != 5'd3);
          check_fail = check_fail || (octet[2] != 8'd1);
          check_fail = check_fail || (octet[3][4:0] != {mf_cycles, 1'b1});
        end
        4'd2: begin
          check_fail = check_fail || (character != '0);
          check_fail = check_fail || (octet[0] != 8'd3);
          check_fail = check_fail || (octet[1][7:6] != 2'd0) || (octet[1][4:0] != 5'd15);
          check_fail = check_fail || (octet[2][7:5] != 3'd1) || (octet[2][4:0] != 5'd15);
          check_fail = check_fail || (octet[3][7:5] != 3'd1) || (octet[3][4:0] != 5'd0);
        end
        4'd3: begin
          check_fail = check_fail || (character != '0);
          check_fail = check_fail || (octet[0][7] != 1'b0) || (octet[0][4:0] != 5'd0);
          check_fail = check_fail || (octet[3] != checksum);
        end
        default: ;
      endcase
    end
  end

  // Open the field registers' clock only in the configuration words
  assign fields_open = !rst_n || restart || config_word;

  jrx_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_open),
    .test_enable (test_enable),
    .gated_clk   (fields_clk)
  );

  // Add up the fields for FCHK. The checked fields enter with their expected
  // values, 41 + 2 * mf_cycles in all: a field that differs sets ilas_error
  // by its own check, so the outcome equals that of the received sum.
  always_ff @(posedge fields_clk) begin
    if (config_word) begin
      case (word)
        4'd0: checksum <= octet[2] + 8'(octet[3][7:4]) + 8'(octet[3][3:0]);
        4'd1: checksum <= checksum + 8'(octet[0][4:0]) + 8'(octet[0][5]) + 8'(octet[0][6]);
        4'd2: checksum <= checksum + 8'({mf_cycles, 1'b1}) + 8'd40;
        default: ;
      endcase
    end
  end

  // Check control characters in user data
  assign char_fail = character[0] || character[2]
                  || (character[1] && (octet[1] != CHAR_F))
                  || (character[3] && (octet[3] != CHAR_F) && !(last_word && (octet[3] == CHAR_A)));

  // record errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ilas_error <= 1'b0;
      char_error <= 1'b0;
    end else if (restart) begin
      ilas_error <= 1'b0;
      char_error <= 1'b0;
    end else begin
      if (check_fail) begin
        ilas_error <= 1'b1;
      end
      if (user_data && char_fail) begin
        char_error <= 1'b1;
      end
    end
  end

  // record the lane fields
  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      lid  <= 5'd0;
      fchk <= 8'd0;
    end else if (restart) begin
      lid  <= 5'd0;
      fchk <= 8'd0;
    end else begin
      if (config_word && (word == 4'd1)) begin
        lid <= octet[0][4:0];
      end
      if (config_word && (word == 4'd3)) begin
        fchk <= octet[3];
      end
    end
  end

endmodule
