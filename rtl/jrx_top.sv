// SHADDOCK-JRX top level

module jrx_top #(
  parameter int LANE_REACH = 16
) (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic [639:0] lane_data,
  output logic [3:0]   sync_n,
  input  logic         emu_clk,
  input  logic         emu_rst_n,
  output logic [127:0] smp_data,
  output logic         smp_valid,
  output logic         smp_last,
  input  logic         smp_ready,
  input  logic         sysref,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_din,
  input  logic         ring_din_valid,
  output logic [7:0]   ring_dout,
  output logic         ring_dout_valid,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic test_enable;

  assign test_enable = scan_en | mbist_mode;

  // synchronize the resets
  logic link_reset_n;
  logic emu_reset_n;
  logic ring_reset_n;

  jrx_reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  jrx_reset_sync u_emu_reset (
    .clk       (emu_clk),
    .rst_n_in  (emu_rst_n),
    .test_mode (test_mode),
    .rst_n_out (emu_reset_n)
  );

  jrx_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // register ring and top registers
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  node_dout;
  logic        node_dout_valid;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [7:0]  reg_wdata;
  logic [7:0]  reg_rdata;
  logic        reg_mapped;
  logic        reg_writable;
  logic [7:0]  link_ring_data [5];
  logic [4:0]  link_ring_valid;

  // Take ring bytes only once a cycle without one has been seen out of the ring reset, so that a
  // burst that began while the ring logic was still in reset is dropped whole, up to its first
  // gap, and no node takes its later bytes as a header.
  logic ring_gap_seen;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_in_data  <= 8'h00;
      ring_in_valid <= 1'b0;
      ring_gap_seen <= 1'b0;
    end else begin
      ring_in_data  <= ring_din;
      ring_in_valid <= ring_din_valid & ring_gap_seen;
      ring_gap_seen <= ring_gap_seen | ~ring_din_valid;
    end
  end

  jrx_ring_node u_ring_node (
    .clk          (ring_clk),
    .rst_n        (ring_reset_n),
    .din          (ring_in_data),
    .din_valid    (ring_in_valid),
    .dout         (node_dout),
    .dout_valid   (node_dout_valid),
    .reg_write    (reg_write),
    .reg_address  (reg_address),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_mapped   (reg_mapped),
    .reg_writable (reg_writable)
  );

  assign link_ring_data[0]  = node_dout;
  assign link_ring_valid[0] = node_dout_valid;
  assign ring_dout          = link_ring_data[4];
  assign ring_dout_valid    = link_ring_valid[4];

  logic [3:0]   link_enable;
  logic         config_load;
  logic [3:0]   mf_cycles;
  logic [11:0]  decimation;
  logic [3:0]   release_delay;
  logic [1:0]   sysref_mode;
  logic [63:0]  lane_index;

  logic         overflow;
  logic         mark_error;
  logic         align_error;
  logic         released;
  logic         sysref_seen;
  logic         phase_error;
  logic [3:0]   link_sync;
  logic [3:0]   lanes_ready;
  logic [7:0]   fill_span;
  logic [1:0]   fill_state;
  logic         sync_lost;
  logic         bist_done;
  logic         bist_fail;
  logic [3:0]   bist_macro_fail;

  jrx_top_regs #(
    .LANE_REACH (LANE_REACH)
  ) u_regs (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_reset_n),
    .link_clk               (link_clk),
    .link_rst_n             (link_reset_n),
    .test_enable            (test_enable),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .reg_mapped             (reg_mapped),
    .reg_writable           (reg_writable),
    .link_enable            (link_enable),
    .status_overflow        (overflow),
    .status_mark_error      (mark_error),
    .status_align_error     (align_error),
    .status_released        (released),
    .status_sysref_seen     (sysref_seen),
    .status_phase_error     (phase_error),
    .status_sync_lost       (sync_lost),
    .status_link_sync       (link_sync),
    .status_lanes_ready     (lanes_ready),
    .status_sync_pins       (sync_n),
    .status_bist_done       (bist_done),
    .status_bist_fail       (bist_fail),
    .status_bist_macro_fail (bist_macro_fail),
    .status_fill_span       (fill_span),
    .status_fill_state      (fill_state),
    .config_load            (config_load),
    .mf_cycles              (mf_cycles),
    .decimation             (decimation),
    .release_delay          (release_delay),
    .sysref_mode            (sysref_mode),
    .lane_index             (lane_index)
  );

  // SYSREF and LMFC
  logic lmfc_edge;
  logic flush;

  jrx_sysref_lmfc u_sysref_lmfc (
    .clk          (link_clk),
    .rst_n        (link_reset_n),
    .sysref       (sysref),
    .mf_cycles    (mf_cycles),
    .sysref_mode  (sysref_mode),
    .config_load  (config_load),
    .clear_status (flush),
    .lmfc_edge    (lmfc_edge),
    .sysref_seen  (sysref_seen),
    .phase_error  (phase_error)
  );

  // link control
  logic [3:0]   link_clk_gated;
  logic [3:0]   link_gate_enable;
  logic [15:0]  lane_gate_enable;
  logic [3:0]   enabled;
  logic [3:0]   part_sync_n;
  logic [3:0]   part_lanes_ready;
  logic [31:0]  part_fill_min;
  logic [31:0]  part_fill_max;
  logic [3:0]   part_restart;
  logic [3:0]   part_lmfc_pulse;
  logic [3:0]   part_release_pulse;
  logic [3:0]   part_link_sync_n;

  jrx_link_control #(
    .LANE_REACH (LANE_REACH)
  ) u_link_control (
    .clk                (link_clk),
    .rst_n              (link_reset_n),
    .test_enable        (test_enable),
    .link_clk_gated     (link_clk_gated),
    .link_enable        (link_enable),
    .mf_cycles          (mf_cycles),
    .release_delay      (release_delay),
    .lane_index         (lane_index),
    .config_load        (config_load),
    .lmfc_edge          (lmfc_edge),
    .lmfc_aligned       (sysref_seen | sysref_mode[1]),
    .part_sync_n        (part_sync_n),
    .part_lanes_ready   (part_lanes_ready),
    .part_fill_min      (part_fill_min),
    .part_fill_max      (part_fill_max),
    .part_restart       (part_restart),
    .part_lmfc_pulse    (part_lmfc_pulse),
    .part_release_pulse (part_release_pulse),
    .part_link_sync_n   (part_link_sync_n),
    .link_gate_enable   (link_gate_enable),
    .lane_gate_enable   (lane_gate_enable),
    .enabled            (enabled),
    .flush              (flush),
    .sync_n             (sync_n),
    .link_sync          (link_sync),
    .lanes_ready        (lanes_ready),
    .released           (released),
    .align_error        (align_error),
    .sync_lost          (sync_lost),
    .fill_span          (fill_span),
    .fill_state         (fill_state)
  );

  // gate the link clocks
  for (genvar k = 0; k < 4; k++) begin : g_link_gate
    jrx_clock_gate u_link_gate (
      .clk         (link_clk),
      .enable      (link_gate_enable[k]),
      .test_enable (test_enable),
      .gated_clk   (link_clk_gated[k])
    );
  end

  // lane input and crossbar
  logic [639:0] lane_q;
  logic [639:0] logical_lane;

  jrx_lane_input u_lane_input (
    .link_clk         (link_clk),
    .rst_n            (link_reset_n),
    .test_enable      (test_enable),
    .lane_gate_enable (lane_gate_enable),
    .lane_data        (lane_data),
    .lane_q           (lane_q)
  );

  jrx_crossbar #(
    .LANE_REACH (LANE_REACH)
  ) u_crossbar (
    .link_clk_gated (link_clk_gated),
    .rst_n          (link_reset_n),
    .lane_index     (lane_index),
    .lane_q         (lane_q),
    .logical_lane   (logical_lane)
  );

  // link partitions
  logic [255:0] part_smp_data;
  logic [3:0]   part_smp_valid;
  logic [3:0]   part_smp_mark;
  logic [3:0]   part_bist_done;
  logic [3:0]   part_bist_fail;

  jrx_link u_link0 (
    .link_clk        (link_clk_gated[0]),
    .link_rst_n      (link_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .lane_data       (logical_lane[159:0]),
    .restart         (part_restart[0]),
    .lmfc_pulse      (part_lmfc_pulse[0]),
    .release_pulse   (part_release_pulse[0]),
    .link_sync_n     (part_link_sync_n[0]),
    .mf_cycles       (mf_cycles),
    .decimation      (decimation),
    .sync_n          (part_sync_n[0]),
    .lanes_ready     (part_lanes_ready[0]),
    .fill_min        (part_fill_min[7:0]),
    .fill_max        (part_fill_max[7:0]),
    .smp_data        (part_smp_data[63:0]),
    .smp_valid       (part_smp_valid[0]),
    .smp_mark        (part_smp_mark[0]),
    .ring_din        (link_ring_data[0]),
    .ring_din_valid  (link_ring_valid[0]),
    .ring_dout       (link_ring_data[1]),
    .ring_dout_valid (link_ring_valid[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4:3]),
    .scan_out        (scan_out[4:3]),
    .mbist_mode      (mbist_mode),
    .mbist_done      (part_bist_done[0]),
    .mbist_fail      (part_bist_fail[0])
  );

  jrx_link u_link1 (
    .link_clk        (link_clk_gated[1]),
    .link_rst_n      (link_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .lane_data       (logical_lane[319:160]),
    .restart         (part_restart[1]),
    .lmfc_pulse      (part_lmfc_pulse[1]),
    .release_pulse   (part_release_pulse[1]),
    .link_sync_n     (part_link_sync_n[1]),
    .mf_cycles       (mf_cycles),
    .decimation      (decimation),
    .sync_n          (part_sync_n[1]),
    .lanes_ready     (part_lanes_ready[1]),
    .fill_min        (part_fill_min[15:8]),
    .fill_max        (part_fill_max[15:8]),
    .smp_data        (part_smp_data[127:64]),
    .smp_valid       (part_smp_valid[1]),
    .smp_mark        (part_smp_mark[1]),
    .ring_din        (link_ring_data[1]),
    .ring_din_valid  (link_ring_valid[1]),
    .ring_dout       (link_ring_data[2]),
    .ring_dout_valid (link_ring_valid[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6:5]),
    .scan_out        (scan_out[6:5]),
    .mbist_mode      (mbist_mode),
    .mbist_done      (part_bist_done[1]),
    .mbist_fail      (part_bist_fail[1])
  );

  jrx_link u_link2 (
    .link_clk        (link_clk_gated[2]),
    .link_rst_n      (link_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .lane_data       (logical_lane[479:320]),
    .restart         (part_restart[2]),
    .lmfc_pulse      (part_lmfc_pulse[2]),
    .release_pulse   (part_release_pulse[2]),
    .link_sync_n     (part_link_sync_n[2]),
    .mf_cycles       (mf_cycles),
    .decimation      (decimation),
    .sync_n          (part_sync_n[2]),
    .lanes_ready     (part_lanes_ready[2]),
    .fill_min        (part_fill_min[23:16]),
    .fill_max        (part_fill_max[23:16]),
    .smp_data        (part_smp_data[191:128]),
    .smp_valid       (part_smp_valid[2]),
    .smp_mark        (part_smp_mark[2]),
    .ring_din        (link_ring_data[2]),
    .ring_din_valid  (link_ring_valid[2]),
    .ring_dout       (link_ring_data[3]),
    .ring_dout_valid (link_ring_valid[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8:7]),
    .scan_out        (scan_out[8:7]),
    .mbist_mode      (mbist_mode),
    .mbist_done      (part_bist_done[2]),
    .mbist_fail      (part_bist_fail[2])
  );

  jrx_link u_link3 (
    .link_clk        (link_clk_gated[3]),
    .link_rst_n      (link_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .lane_data       (logical_lane[639:480]),
    .restart         (part_restart[3]),
    .lmfc_pulse      (part_lmfc_pulse[3]),
    .release_pulse   (part_release_pulse[3]),
    .link_sync_n     (part_link_sync_n[3]),
    .mf_cycles       (mf_cycles),
    .decimation      (decimation),
    .sync_n          (part_sync_n[3]),
    .lanes_ready     (part_lanes_ready[3]),
    .fill_min        (part_fill_min[31:24]),
    .fill_max        (part_fill_max[31:24]),
    .smp_data        (part_smp_data[255:192]),
    .smp_valid       (part_smp_valid[3]),
    .smp_mark        (part_smp_mark[3]),
    .ring_din        (link_ring_data[3]),
    .ring_din_valid  (link_ring_valid[3]),
    .ring_dout       (link_ring_data[4]),
    .ring_dout_valid (link_ring_valid[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[10:9]),
    .scan_out        (scan_out[10:9]),
    .mbist_mode      (mbist_mode),
    .mbist_done      (part_bist_done[3]),
    .mbist_fail      (part_bist_fail[3])
  );

  // tie the top's own chains until scan insertion
  assign scan_out[2:0] = 3'b000;

  // crossing-buffer pointer reset
  logic write_reset_n;
  logic read_reset_n;
  logic write_clear;
  logic read_clear;

  jrx_pointer_reset u_pointer_reset (
    .link_clk    (link_clk),
    .emu_clk     (emu_clk),
    .link_rst_n  (link_rst_n),
    .emu_rst_n   (emu_rst_n),
    .flush       (flush),
    .test_mode   (test_mode),
    .link_reset_n (link_reset_n),
    .emu_reset_n  (emu_reset_n),
    .write_rst_n (write_reset_n),
    .read_rst_n  (read_reset_n),
    .write_clear (write_clear),
    .read_clear  (read_clear)
  );

  // crossing-buffer writer
  logic [7:0]   read_pointer_gray;
  logic         read_alive;
  logic [7:0]   write_pointer_gray;
  logic         write_alive;
  logic [3:0]   link_off;
  logic [31:0]  drain_pointer;
  logic         buffer_busy;
  logic [3:0]   a_men;
  logic [7:0]   a_addr;
  logic [127:0] a_din;

  jrx_buffer_writer u_writer (
    .clk                (link_clk),
    .link_clk_gated     (link_clk_gated),
    .rst_n              (link_reset_n),
    .clear              (write_clear),
    .mbist_mode         (mbist_mode),
    .test_enable        (test_enable),
    .enabled            (enabled),
    .clear_status       (flush),
    .part_smp_data      (part_smp_data),
    .part_smp_valid     (part_smp_valid),
    .part_smp_mark      (part_smp_mark),
    .read_pointer_gray  (read_pointer_gray),
    .read_alive         (read_alive),
    .write_pointer_gray (write_pointer_gray),
    .write_alive        (write_alive),
    .link_off           (link_off),
    .drain_pointer      (drain_pointer),
    .buffer_busy        (buffer_busy),
    .buffer_men         (a_men),
    .buffer_addr        (a_addr),
    .buffer_din         (a_din),
    .overflow           (overflow),
    .mark_error         (mark_error)
  );

  // emulator clock
  logic emu_clk_gated;
  logic reader_busy;
  logic port_busy;

  jrx_emu_clock u_emu_clock (
    .emu_clk     (emu_clk),
    .rst_n       (emu_reset_n),
    .test_enable (test_enable),
    .buffer_busy (buffer_busy),
    .reader_busy (reader_busy),
    .port_busy   (port_busy),
    .reader_clear (read_clear),
    .gated_clk   (emu_clk_gated)
  );

  // crossing-buffer reader and sample port
  logic [3:0]   b_men;
  logic [7:0]   b_addr;
  logic [127:0] b_dout;
  logic         staging_free;
  logic         port_stalled;
  logic         set_load;
  logic [255:0] set_data;

  jrx_buffer_reader u_reader (
    .clk                (emu_clk_gated),
    .rst_n              (emu_reset_n),
    .pointer_rst_n      (read_reset_n),
    .clear              (read_clear),
    .mbist_mode         (mbist_mode),
    .test_enable        (test_enable),
    .write_pointer_gray (write_pointer_gray),
    .write_alive        (write_alive),
    .link_off           (link_off),
    .drain_pointer      (drain_pointer),
    .read_pointer_gray  (read_pointer_gray),
    .read_alive         (read_alive),
    .buffer_men         (b_men),
    .buffer_addr        (b_addr),
    .buffer_dout        (b_dout),
    .staging_free       (staging_free),
    .port_stalled       (port_stalled),
    .set_load           (set_load),
    .set_data           (set_data),
    .busy               (reader_busy)
  );

  jrx_sample_port u_sample_port (
    .clk          (emu_clk_gated),
    .rst_n        (emu_reset_n),
    .test_enable  (test_enable),
    .set_load     (set_load),
    .set_data     (set_data),
    .staging_free (staging_free),
    .port_stalled (port_stalled),
    .busy         (port_busy),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_last     (smp_last),
    .smp_ready    (smp_ready)
  );

  // memory BIST of the crossing buffers
  logic         bist_mode;
  logic         bist_en;
  logic         bist_a_men;
  logic         bist_a_wen;
  logic         bist_a_ren;
  logic [7:0]   bist_a_addr;
  logic [31:0]  bist_a_din;
  logic         bist_b_men;
  logic         bist_b_wen;
  logic         bist_b_ren;
  logic [7:0]   bist_b_addr;
  logic [31:0]  bist_b_din;
  logic [127:0] a_dout;

  jrx_sync u_bist_mode_sync (
    .clk   (link_clk),
    .rst_n (link_reset_n),
    .d     (mbist_mode),
    .q     (bist_mode)
  );

  jrx_mbist #(
    .MACROS (4)
  ) u_mbist (
    .clk         (link_clk),
    .rst_n       (link_reset_n),
    .mode        (bist_mode),
    .scan_en     (scan_en),
    .test_enable (test_enable),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (bist_b_din),
    .a_dout      (a_dout),
    .b_dout      (b_dout),
    .done        (bist_done),
    .fail        (bist_fail),
    .macro_fail  (bist_macro_fail)
  );

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= bist_done & (&part_bist_done);
      mbist_fail <= bist_fail | (|part_bist_fail);
    end
  end

  // crossing buffers
  for (genvar k = 0; k < 4; k++) begin : g_buffer
    jrx_sram_2p #(
      .B_CLOCK_MUX (1'b1)
    ) u_buffer (
      .a_clk         (link_clk_gated[k]),
      .a_men         (a_men[k]),
      .a_wen         (1'b1),
      .a_ren         (1'b0),
      .a_addr        (a_addr),
      .a_din         (a_din[32*k +: 32]),
      .a_dout        (a_dout[32*k +: 32]),
      .b_clk         (emu_clk_gated),
      .b_test_clk    (link_clk),
      .b_test_select (mbist_mode),
      .b_men         (b_men[k]),
      .b_wen         (1'b0),
      .b_ren         (1'b1),
      .b_addr        (b_addr),
      .b_din         (32'h0),
      .b_dout        (b_dout[32*k +: 32]),
      .bist_en       (bist_en),
      .bist_a_men    (bist_a_men),
      .bist_a_wen    (bist_a_wen),
      .bist_a_ren    (bist_a_ren),
      .bist_a_addr   (bist_a_addr),
      .bist_a_din    (bist_a_din),
      .bist_b_men    (bist_b_men),
      .bist_b_wen    (bist_b_wen),
      .bist_b_ren    (bist_b_ren),
      .bist_b_addr   (bist_b_addr),
      .bist_b_din    (bist_b_din)
    );
  end

endmodule
