// Sample stream port

module jrx_sample_port (
  input  logic         clk,
  input  logic         rst_n,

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

  // offer the staged beats
  assign beat_data    = staging_beat ? staging[255:128] : staging[127:0];
  assign beat_move    = staging_valid & ~skid_valid;
  assign staging_free = ~staging_valid | (staging_beat & ~skid_valid);
  assign port_stalled = skid_valid;
  assign busy         = staging_valid | skid_valid | smp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging       <= 256'h0;
      staging_valid <= 1'b0;
      staging_beat  <= 1'b0;
    end else if (set_load) begin
      staging       <= set_data;
      staging_valid <= 1'b1;
      staging_beat  <= 1'b0;
    end else if (beat_move) begin
      staging_valid <= ~staging_beat;
      staging_beat  <= ~staging_beat;
    end
  end

  // load the port and the skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data   <= 128'h0;
      smp_valid  <= 1'b0;
      smp_last   <= 1'b0;
      skid_data  <= 128'h0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else if (!smp_valid || smp_ready) begin
      if (skid_valid) begin
        smp_data   <= skid_data;
        smp_valid  <= 1'b1;
        smp_last   <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        smp_valid <= beat_move;
        if (beat_move) begin
          smp_data <= beat_data;
          smp_last <= staging_beat;
        end
      end
    end else if (beat_move) begin
      skid_data  <= beat_data;
      skid_valid <= 1'b1;
      skid_last  <= staging_beat;
    end
  end

endmodule
