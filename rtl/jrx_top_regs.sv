// Top registers and configuration copy

module jrx_top_regs #(
  parameter int LANE_REACH = 16
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        test_enable,

  // ring node
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [7:0]  reg_wdata,
  output logic [7:0]  reg_rdata,
  output logic        reg_mapped,
  output logic        reg_writable,

  // ring-domain enables
  output logic [3:0]  link_enable,

  // link-domain status
  input  logic        status_overflow,
  input  logic        status_mark_error,
  input  logic        status_align_error,
  input  logic        status_released,
  input  logic        status_sysref_seen,
  input  logic        status_phase_error,
  input  logic        status_sync_lost,
  input  logic [3:0]  status_link_sync,
  input  logic [3:0]  status_lanes_ready,
  input  logic [3:0]  status_sync_pins,
  input  logic        status_bist_done,
  input  logic        status_bist_fail,
  input  logic [3:0]  status_bist_macro_fail,
  input  logic [7:0]  status_fill_span,
  input  logic [1:0]  status_fill_state,

  // link-domain configuration copy
  input  logic        config_load,
  output logic [3:0]  mf_cycles,
  output logic [11:0] decimation,
  output logic [3:0]  release_delay,
  output logic [1:0]  sysref_mode,
  output logic [63:0] lane_index
);

  localparam logic [7:0] BLOCK_ID = 8'h4A;

  logic [5:0]  mf_frames;
  logic [7:0]  decim_low;
  logic [3:0]  decim_high;
  logic [3:0]  delay_setting;
  logic [1:0]  mode_setting;
  logic [63:0] lane_select;

  logic [5:0]  status_sync;
  logic [7:0]  link_state_sync;
  logic [3:0]  sync_state_sync;
  logic [5:0]  bist_state_sync;
  logic        sync_lost_sync;
  logic [1:0]  fill_state_sync;
  logic [1:0]  fill_state_seen;
  logic [7:0]  fill_span;

  // ring-domain registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      link_enable   <= 4'h0;
      mf_frames     <= 6'h20;
      decim_low     <= 8'h10;
      decim_high    <= 4'h0;
      delay_setting <= 4'h0;
      mode_setting  <= 2'h0;
      for (int j = 0; j < 16; j++) begin
        lane_select[4*j +: 4] <= 4'(j);
      end
    end else if (reg_write) begin
      case (reg_address)
        8'h01: link_enable   <= reg_wdata[3:0];
        8'h02: mf_frames     <= reg_wdata[5:0];
        8'h03: decim_low     <= reg_wdata;
        8'h04: decim_high    <= reg_wdata[3:0];
        8'h05: delay_setting <= reg_wdata[3:0];
        8'h06: mode_setting  <= reg_wdata[1:0];
        default: begin
          // Synthesis writes a variable offset here as a part-select at a
          // negative offset, which the simulator takes as offset zero, so
          // each nibble compares its own address.
          if (reg_address[7:4] == 4'h1) begin
            for (int j = 0; j < 16; j++) begin
              if (reg_address[3:0] == 4'(j)) begin
                lane_select[4*j +: 4] <= reg_wdata[3:0];
              end
            end
          end
        end
      endcase
    end
  end

  // synchronize status into the ring domain
  jrx_sync #(.WIDTH(6)) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({status_phase_error, status_sysref_seen, status_released,
             status_align_error, status_mark_error, status_overflow}),
    .q     (status_sync)
  );

  jrx_sync #(.WIDTH(8)) u_link_state_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({status_lanes_ready, status_link_sync}),
    .q     (link_state_sync)
  );

  jrx_sync #(.WIDTH(4)) u_sync_state_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_sync_pins),
    .q     (sync_state_sync)
  );

  jrx_sync #(.WIDTH(6)) u_bist_state_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({status_bist_macro_fail, status_bist_fail, status_bist_done}),
    .q     (bist_state_sync)
  );

  jrx_sync u_sync_lost_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_sync_lost),
    .q     (sync_lost_sync)
  );

  jrx_sync #(.WIDTH(2)) u_fill_state_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_fill_state),
    .q     (fill_state_sync)
  );

  // take FILL_SPAN when its state changes
  // The link domain holds the value stable from the state change on, and the next change comes
  // only after another release or a link reset. After a ring reset the state reads 00 until the
  // synchronizer fills, so a span that the link domain holds is taken again.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fill_state_seen <= 2'b00;
      fill_span       <= 8'h00;
    end else begin
      fill_state_seen <= fill_state_sync;
      if (fill_state_sync != fill_state_seen) begin
        fill_span <= status_fill_span;
      end
    end
  end

  // read the addressed register
  always_comb begin
    reg_rdata    = 8'h00;
    reg_mapped   = 1'b1;
    reg_writable = 1'b1;
    case (reg_address)
      8'h00: begin
        reg_rdata    = BLOCK_ID;
        reg_writable = 1'b0;
      end
      8'h01: reg_rdata = {4'h0, link_enable};
      8'h02: reg_rdata = {2'h0, mf_frames};
      8'h03: reg_rdata = decim_low;
      8'h04: reg_rdata = {4'h0, decim_high};
      8'h05: reg_rdata = {4'h0, delay_setting};
      8'h06: reg_rdata = {6'h00, mode_setting};
      8'h20: begin
        reg_rdata    = {1'b0, sync_lost_sync, status_sync};
        reg_writable = 1'b0;
      end
      8'h21: begin
        reg_rdata    = link_state_sync;
        reg_writable = 1'b0;
      end
      8'h22: begin
        reg_rdata    = {4'h0, sync_state_sync};
        reg_writable = 1'b0;
      end
      8'h23: begin
        reg_rdata    = {bist_state_sync[5:2], 2'h0, bist_state_sync[1:0]};
        reg_writable = 1'b0;
      end
      8'h24: begin
        reg_rdata    = fill_span;
        reg_writable = 1'b0;
      end
      default: begin
        if (reg_address[7:4] == 4'h1) begin
          reg_rdata = {4'h0, lane_select[4*reg_address[3:0] +: 4]};
        end else begin
          reg_mapped   = 1'b0;
          reg_writable = 1'b0;
        end
      end
    endcase
  end

  // copy the configuration into the link domain
  // The ring registers are taken without synchronizers, on config_load, the rise of a
  // synchronized LINK_ENABLE bit. A rise after a ring write of LINK_ENABLE comes within three link
  // cycles of that write, and ring writes are at least four ring cycles apart, so the sources are
  // stable at the copy. A rise at the end of link_rst_n, from a LINK_ENABLE written before, has no
  // such spacing: the interface specification, section Requests that meet, bars configuration
  // writes in the ring cycles around it, and a LINK_ENABLE rise after them copies again.
  // The limits are applied on the way in, so every copied value takes effect at the copy's own
  // edge, where the LMFC counter starts to count a copy's SYSREF edges.
  function automatic logic [3:0] window_index(input logic [3:0] value);
    if (LANE_REACH < 16 && int'(value) >= LANE_REACH) begin
      return 4'(int'(value) - LANE_REACH);
    end
    return value;
  endfunction

  logic [4:0]  half_frames;
  logic [4:0]  half_limited;
  logic [11:0] decim_setting;
  logic        copy_open;
  logic        copy_clk;

  assign half_frames   = mf_frames[5:1];
  assign decim_setting = {decim_high, decim_low};

  always_comb begin
    if (half_frames < 5'd5) begin
      half_limited = 5'd5;
    end else if (half_frames > 5'd16) begin
      half_limited = 5'd16;
    end else begin
      half_limited = half_frames;
    end
  end

  // clock the copy only at a load
  assign copy_open = !link_rst_n || config_load;

  jrx_clock_gate u_copy_gate (
    .clk         (link_clk),
    .enable      (copy_open),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      mf_cycles     <= 4'd15;
      decimation    <= 12'd16;
      release_delay <= 4'd0;
      sysref_mode   <= 2'd0;
      for (int j = 0; j < 16; j++) begin
        lane_index[4*j +: 4] <= 4'(j % LANE_REACH);
      end
    end else if (config_load) begin
      mf_cycles     <= 4'(half_limited - 5'd1);
      decimation    <= (decim_setting < 12'd16) ? 12'd16 : decim_setting;
      release_delay <= delay_setting;
      sysref_mode   <= mode_setting;
      for (int j = 0; j < 16; j++) begin
        lane_index[4*j +: 4] <= window_index(lane_select[4*j +: 4]);
      end
    end
  end

endmodule
