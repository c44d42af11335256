// Emulator clock gate

module jrx_emu_clock (
  input  logic emu_clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic buffer_busy,
  input  logic reader_busy,
  input  logic port_busy,
  input  logic reader_clear,
  output logic gated_clk
);

  logic buffer_busy_sync;
  logic gate_enable;

  jrx_sync u_buffer_busy_sync (
    .clk   (emu_clk),
    .rst_n (rst_n),
    .d     (buffer_busy),
    .q     (buffer_busy_sync)
  );

  // Keep the clock while a beat or a read is pending, and through the reset
  // and the reader's clear, so that the reader and the port are cleared at a
  // clock edge even where their reset never falls, as from a synchronizer
  // that starts low.
  always_ff @(posedge emu_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= buffer_busy_sync | reader_busy | port_busy | reader_clear;
    end
  end

  jrx_clock_gate u_emu_gate (
    .clk         (emu_clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
