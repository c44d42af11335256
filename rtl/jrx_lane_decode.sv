// Lane 8b/10b decode stage

module jrx_lane_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        test_enable,
  input  logic [39:0] code_groups,
  input  logic        skip_set,
  input  logic        skip_value,
  input  logic        skip_bad_neg,
  input  logic        skip_bad_pos,
  output logic [31:0] octets,
  output logic [3:0]  control,
  output logic [3:0]  invalid,
  output logic [3:0]  comma
);

  logic [7:0] octet [4];
  logic [3:0] control_next;
  logic [3:0] valid_neg;
  logic [3:0] valid_pos;
  logic [3:0] rd_set;
  logic [3:0] rd_value;
  logic       rd_walk;
  logic       skip_bad;
  logic [3:0] invalid_next;
  logic [3:0] comma_next;
  logic       running_disparity;
  logic [11:0] flags_next;
  logic        flags_open;
  logic        flags_clk;

  // Decode the four code groups
  for (genvar index = 0; index < 4; index++) begin : g_decoder
    jrx_dec8b10b u_decoder (
      .code      (code_groups[10*index +: 10]),
      .octet     (octet[index]),
      .control   (control_next[index]),
      .valid_neg (valid_neg[index]),
      .valid_pos (valid_pos[index]),
      .rd_set    (rd_set[index]),
      .rd_value  (rd_value[index])
    );
  end

  // Chain the running disparity through the word
  always_comb begin
    rd_walk = skip_set ? skip_value : running_disparity;
    for (int index = 0; index < 4; index++) begin
      invalid_next[index] = rd_walk ? !valid_pos[index] : !valid_neg[index];
      rd_walk = rd_set[index] ? rd_value[index] : rd_walk;
      comma_next[index] = control_next[index] && (octet[index] == 8'hBC) && (valid_neg[index] || valid_pos[index]);
    end
    // The code groups that an octet phase step drops follow this word: an error in one of them
    // marks its last code group.
    skip_bad = rd_walk ? skip_bad_pos : skip_bad_neg;
  end

  always_ff @(posedge clk) begin
    octets <= {octet[3], octet[2], octet[1], octet[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_disparity <= 1'b0;
    end else if (restart) begin
      running_disparity <= 1'b0;
    end else begin
      running_disparity <= rd_walk;
    end
  end

  // Clock the flags only when one of them changes. In user data they stay
  // at zero for long stretches.
  assign flags_next = {control_next, invalid_next | {skip_bad, 3'b000}, comma_next};
  assign flags_open = !rst_n || restart || (flags_next != {control, invalid, comma});

  jrx_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (flags_open),
    .test_enable (test_enable),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      invalid <= '0;
      comma   <= '0;
    end else if (restart) begin
      control <= '0;
      invalid <= '0;
      comma   <= '0;
    end else begin
      control <= control_next;
      invalid <= invalid_next | {skip_bad, 3'b000};
      comma   <= comma_next;
    end
  end

endmodule
