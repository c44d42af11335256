// Sample stream port

module jrx_sample_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // reader
  input  logic         set_load,
  input  logic [255:0] set_data,
  output logic         staging_free,
  output logic         port_stalled,
  output logic         busy,

  // stream
  output logic [127:0] smp_data,
  output logic         smp_valid,
  output logic         smp_last,
  input  logic         smp_ready
);

  logic [255:0] staging;
  logic         staging_valid;
  logic         staging_beat;
  logic [127:0] skid_data;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] beat_data;
  logic         beat_move;
  logic         port_load;
  logic         skid_load;
  logic         staging_open;
  logic         port_open;
  logic         skid_open;
  logic         staging_clk;
  logic         port_clk;
  logic         skid_clk;

  // offer the staged beats
  assign beat_data    = staging_beat ? staging[255:128] : staging[127:0];
  assign beat_move    = staging_valid & ~skid_valid;
  assign staging_free = ~staging_valid | (staging_beat & ~skid_valid);
  assign port_stalled = skid_valid;
  assign busy         = staging_valid | skid_valid | smp_valid;

  // Clock each data register only when it loads
  assign port_load    = (!smp_valid || smp_ready) && (skid_valid || beat_move);
  assign skid_load    = smp_valid && !smp_ready && beat_move;
  assign staging_open = !rst_n || set_load;
  assign port_open    = !rst_n || port_load;
  assign skid_open    = !rst_n || skid_load;

  jrx_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_open),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  jrx_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_open),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  jrx_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_open),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // stage a set
  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 256'h0;
    end else if (set_load) begin
      staging <= set_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
      staging_beat  <= 1'b0;
    end else if (set_load) begin
      staging_valid <= 1'b1;
      staging_beat  <= 1'b0;
    end else if (beat_move) begin
      staging_valid <= ~staging_beat;
      staging_beat  <= ~staging_beat;
    end
  end

  // load the port and the skid register
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data <= 128'h0;
      smp_last <= 1'b0;
    end else if (!smp_valid || smp_ready) begin
      if (skid_valid) begin
        smp_data <= skid_data;
        smp_last <= skid_last;
      end else if (beat_move) begin
        smp_data <= beat_data;
        smp_last <= staging_beat;
      end
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= 128'h0;
      skid_last <= 1'b0;
    end else if (skid_load) begin
      skid_data <= beat_data;
      skid_last <= staging_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!smp_valid || smp_ready) begin
      if (skid_valid) begin
        smp_valid  <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        smp_valid <= beat_move;
      end
    end else if (beat_move) begin
      skid_valid <= 1'b1;
    end
  end

endmodule
