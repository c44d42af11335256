// Lane crossbar

module jrx_crossbar #(
  parameter int LANE_REACH = 16
) (
  input  logic [3:0]   link_clk_gated,
  input  logic         rst_n,
  input  logic [63:0]  lane_index,
  input  logic [639:0] lane_q,
  output logic [639:0] logical_lane
);

  localparam int SELECT_BITS = $clog2(LANE_REACH);

  function automatic int window_start(input int k);
    int start;
    start = 4 * k + 2 - LANE_REACH / 2;
    if (start < 0) begin
      start = 0;
    end
    if (start > 16 - LANE_REACH) begin
      start = 16 - LANE_REACH;
    end
    return start;
  endfunction

  // Window position index holds the lane whose number is index modulo the
  // reach, so a select value outside the window wraps into it.
  function automatic int window_lane(input int k, input int index);
    int start;
    start = window_start(k);
    return start + ((index - start % LANE_REACH + LANE_REACH) % LANE_REACH);
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_link
    logic [39:0] window [LANE_REACH];

    for (genvar index = 0; index < LANE_REACH; index++) begin : g_window
      assign window[index] = lane_q[40*window_lane(k, index) +: 40];
    end

    for (genvar j = 0; j < 4; j++) begin : g_lane
      logic [SELECT_BITS-1:0] select;
      logic [39:0]            lane_word;

      assign select = lane_index[16*k + 4*j +: SELECT_BITS];

      always_ff @(posedge link_clk_gated[k] or negedge rst_n) begin
        if (!rst_n) begin
          lane_word <= 40'h0;
        end else begin
          lane_word <= window[select];
        end
      end

      assign logical_lane[160*k + 40*j +: 40] = lane_word;
    end
  end

endmodule
