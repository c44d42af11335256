// Lane input registers

module jrx_lane_input (
  input  logic         link_clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [15:0]  lane_gate_enable,
  input  logic [639:0] lane_data,
  output logic [639:0] lane_q
);

  for (genvar p = 0; p < 16; p++) begin : g_lane
    logic        lane_clk;
    logic [39:0] lane_word;

    jrx_clock_gate u_lane_gate (
      .clk         (link_clk),
      .enable      (lane_gate_enable[p]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_word <= 40'h0;
      end else begin
        lane_word <= lane_data[40*p +: 40];
      end
    end

    assign lane_q[40*p +: 40] = lane_word;
  end

endmodule
