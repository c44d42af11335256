// Crossing-buffer pointer reset

module jrx_pointer_reset (
  input  logic link_clk,
  input  logic emu_clk,
  input  logic link_rst_n,
  input  logic emu_rst_n,
  input  logic flush,
  input  logic test_mode,
  output logic write_rst_n,
  output logic read_rst_n
);

  logic pointer_rst_n;

  // join the resets of both sides and the flush
  // flush comes from a register, so the joined reset has no glitch of its
  // own. It is blocked in test mode so that the tester controls the reset.
  assign pointer_rst_n = link_rst_n & emu_rst_n & ~(flush & ~test_mode);

  jrx_reset_sync u_write_reset (
    .clk       (link_clk),
    .rst_n_in  (pointer_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  jrx_reset_sync u_read_reset (
    .clk       (emu_clk),
    .rst_n_in  (pointer_rst_n),
    .test_mode (test_mode),
    .rst_n_out (read_rst_n)
  );

endmodule
