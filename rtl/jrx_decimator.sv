// Decimator and LMFC mark

module jrx_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic [11:0] decimation,
  input  logic [63:0] first_samples,
  input  logic [63:0] second_samples,
  input  logic        samples_valid,
  input  logic        samples_boundary,
  output logic [63:0] kept_samples,
  output logic        kept_valid,
  output logic        kept_mark,
  output logic        kept_load
);

  logic [11:0] decimation_q;
  logic [11:0] factor;
  logic [11:0] reload_first;
  logic [11:0] reload_second;
  logic [11:0] remaining;
  logic [11:0] next_remaining;
  logic        at_first;
  logic        at_second;
  logic        keep_first;
  logic        keep_second;
  logic        keep;
  logic        boundary_pending;
  logic        decimation_change;
  logic        reload_due;
  logic        factor_open;
  logic        factor_clk;
  logic        kept_open;
  logic        kept_clk;

  // clamp D at 16 and precompute the reloads
  assign factor = (decimation_q < 12'd16) ? 12'd16 : decimation_q;

  // Take D only when it differs and the reloads in the cycle after, since
  // loading the same value again changes nothing
  assign decimation_change = (decimation != decimation_q);
  assign factor_open       = !rst_n || decimation_change || reload_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_due <= 1'b0;
    end else begin
      reload_due <= decimation_change;
    end
  end

  jrx_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_open),
    .test_enable (test_enable),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      decimation_q  <= 12'd16;
      reload_first  <= 12'd14;
      reload_second <= 12'd15;
    end else begin
      decimation_q  <= decimation;
      reload_first  <= factor - 12'd2;
      reload_second <= factor - 12'd1;
    end
  end

  // Count the samples to the next kept one, two a cycle. A kept first sample
  // leaves D - 2 to the next, a kept second sample D - 1. The compares with 0
  // and 1 are registered with the count, to keep them off the sample select.
  assign keep_first  = samples_valid && at_first;
  assign keep_second = samples_valid && at_second;
  assign keep        = keep_first || keep_second;

  always_comb begin
    next_remaining = remaining;
    if (keep_first) begin
      next_remaining = reload_first;
    end else if (keep_second) begin
      next_remaining = reload_second;
    end else if (samples_valid) begin
      next_remaining = remaining - 12'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 12'd0;
      at_first  <= 1'b1;
      at_second <= 1'b0;
    end else if (clear) begin
      remaining <= 12'd0;
      at_first  <= 1'b1;
      at_second <= 1'b0;
    end else begin
      remaining <= next_remaining;
      at_first  <= (next_remaining == 12'd0);
      at_second <= (next_remaining == 12'd1);
    end
  end

  // mark the first kept sample at or after each boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_pending <= 1'b1;
    end else if (clear) begin
      boundary_pending <= 1'b1;
    end else if (keep) begin
      boundary_pending <= 1'b0;
    end else if (samples_boundary) begin
      boundary_pending <= 1'b1;
    end
  end

  // Clock the kept samples only when one is taken
  assign kept_open = !rst_n || keep;

  jrx_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (kept_open),
    .test_enable (test_enable),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_samples <= 64'h0;
    end else if (keep_first) begin
      kept_samples <= first_samples;
    end else if (keep_second) begin
      kept_samples <= second_samples;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
      kept_mark  <= 1'b0;
      kept_load  <= 1'b0;
    end else begin
      kept_valid <= keep && !clear;
      kept_mark  <= keep && !clear && (boundary_pending || samples_boundary);
      kept_load  <= keep;
    end
  end

endmodule
