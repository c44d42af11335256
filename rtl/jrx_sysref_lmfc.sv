// SYSREF capture and LMFC counter

module jrx_sysref_lmfc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sysref,
  input  logic [3:0] mf_cycles,
  input  logic [1:0] sysref_mode,
  input  logic       config_load,
  input  logic       clear_status,
  output logic       lmfc_edge,
  output logic       sysref_seen,
  output logic       phase_error
);

  logic       sysref_capture;
  logic       sysref_previous;
  logic       sysref_rise;
  logic       sysref_event;
  logic       armed;
  logic       sysref_acts;
  logic [3:0] lmfc_count;

  // capture and detect the rising edge
  // Both samples start high, so an edge needs a low sample after the reset and a SYSREF held
  // high through the reset is no edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sysref_capture  <= 1'b1;
      sysref_previous <= 1'b1;
      sysref_event    <= 1'b0;
    end else begin
      sysref_capture  <= sysref;
      sysref_previous <= sysref_capture;
      sysref_event    <= sysref_rise;
    end
  end

  assign sysref_rise = sysref_capture & ~sysref_previous;

  // select the edges that act
  assign sysref_acts = sysref_event & ((sysref_mode == 2'd0) | ((sysref_mode == 2'd1) & armed));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (config_load) begin
      armed <= 1'b1;
    end else if (sysref_acts) begin
      armed <= 1'b0;
    end
  end

  // count link cycles of the multiframe
  // A SYSREF edge sampled at edge t loads K/2 - 1 at edge t + 2, so the
  // counter wraps to 0 at edge t + 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lmfc_count <= 4'd0;
    end else if (sysref_acts) begin
      lmfc_count <= mf_cycles;
    end else if (lmfc_count >= mf_cycles) begin
      lmfc_count <= 4'd0;
    end else begin
      lmfc_count <= lmfc_count + 4'd1;
    end
  end

  assign lmfc_edge = (lmfc_count == 4'd0);

  // check the phase of later edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sysref_seen <= 1'b0;
      phase_error <= 1'b0;
    end else begin
      if (config_load) begin
        sysref_seen <= 1'b0;
      end else if (sysref_acts) begin
        sysref_seen <= 1'b1;
      end
      if (clear_status) begin
        phase_error <= 1'b0;
      end else if (sysref_acts & sysref_seen & (lmfc_count != mf_cycles - 4'd1)) begin
        phase_error <= 1'b1;
      end
    end
  end

endmodule
