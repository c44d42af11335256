// Crossing-buffer pointer reset

module jrx_pointer_reset (
  input  logic link_clk,
  input  logic emu_clk,
  input  logic link_rst_n,
  input  logic emu_rst_n,
  input  logic link_reset_n,
  input  logic emu_reset_n,
  input  logic flush,
  input  logic test_mode,
  output logic write_rst_n,
  output logic read_rst_n,
  output logic write_clear,
  output logic read_clear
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

  // clear each half in step with its own clock
  // The joined reset falls at any moment of either clock, while the writer
  // and the reader feed registers that only their own side's reset clears.
  // Each half is therefore cleared from its reset synchronizer's output
  // through a second synchronizer, for at least two cycles, and only the
  // flags and pointers that cross to the other side take the joined reset
  // at once.
  logic write_seen;
  logic read_seen;
  logic write_seen_q;
  logic read_seen_q;

  jrx_sync u_write_clear_sync (
    .clk   (link_clk),
    .rst_n (link_reset_n),
    .d     (write_rst_n),
    .q     (write_seen)
  );

  jrx_sync u_read_clear_sync (
    .clk   (emu_clk),
    .rst_n (emu_reset_n),
    .d     (read_rst_n),
    .q     (read_seen)
  );

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      write_seen_q <= 1'b0;
    end else begin
      write_seen_q <= write_seen;
    end
  end

  always_ff @(posedge emu_clk or negedge emu_reset_n) begin
    if (!emu_reset_n) begin
      read_seen_q <= 1'b0;
    end else begin
      read_seen_q <= read_seen;
    end
  end

  assign write_clear = ~(write_seen & write_seen_q);
  assign read_clear  = ~(read_seen & read_seen_q);

endmodule
