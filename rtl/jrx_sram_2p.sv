// Two-port SRAM wrapper, 256 x 32

module jrx_sram_2p #(
  parameter logic B_CLOCK_MUX = 1'b0
) (
  // port A
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  // port B
  input  logic        b_clk,
  input  logic        b_test_clk,
  input  logic        b_test_select,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  logic b_port_clk;

  // select the port B clock
  generate
    if (B_CLOCK_MUX) begin : g_b_clock_mux
      // The crossing buffer reads on emu_clk, but memory BIST runs it on
      // link_clk. The select is a static test pin, changed only under reset.
      sg13g2_mux2_1 u_b_clock_mux (
        .A0 (b_clk),
        .A1 (b_test_clk),
        .S  (b_test_select),
        .X  (b_port_clk)
      );
    end else begin : g_b_clock_direct
      assign b_port_clk = b_clk;
    end
  endgenerate

  // The macro switches from CLK to BIST_CLK inside on BIST_EN, and its
  // timing views time DOUT from CLK only, so both pins share one net.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   (32'hffff_ffff),
    .B_CLK       (b_port_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (b_port_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   (32'hffff_ffff)
  );

endmodule
