// Link partition

module jrx_link (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [159:0] lane_data,
  input  logic         restart,
  input  logic         lmfc_pulse,
  input  logic         release_pulse,
  input  logic         link_sync_n,
  input  logic [3:0]   mf_cycles,
  input  logic [11:0]  decimation,
  output logic         sync_n,
  output logic         lanes_ready,
  output logic [7:0]   fill_min,
  output logic [7:0]   fill_max,
  output logic [63:0]  smp_data,
  output logic         smp_valid,
  output logic         smp_mark,
  input  logic [7:0]   ring_din,
  input  logic         ring_din_valid,
  output logic [7:0]   ring_dout,
  output logic         ring_dout_valid,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic         link_reset_n;
  logic         test_enable;
  logic         ring_reset_n;
  logic         bist_mode;
  logic         clear;
  logic         release_strobe;
  logic         lmfc_1;
  logic         lmfc_2;
  logic         lmfc_3;
  logic [3:0]   mf_cycles_q;
  logic         sync_released;
  logic [159:0] lane_words;

  logic [31:0]  rx_data [4];
  logic [3:0]   rx_valid;
  logic [3:0]   rx_sync;
  logic [3:0]   rx_ilas_done;
  logic [3:0]   rx_code_error;
  logic [3:0]   rx_ilas_error;
  logic [3:0]   rx_char_error;
  logic [15:0]  rx_bit_offset;
  logic [7:0]   rx_octet_phase;
  logic [19:0]  rx_lid;
  logic [31:0]  rx_fchk;

  logic [127:0] read_words;
  logic [3:0]   read_valid;
  logic [3:0]   reading;
  logic [3:0]   written;
  logic [7:0]   fill [4];
  logic [31:0]  fill_at_release;
  logic [3:0]   overflow;
  logic [127:0] a_dout;
  logic [127:0] b_dout;

  logic [63:0]  first_samples;
  logic [63:0]  second_samples;
  logic         samples_valid;
  logic         samples_boundary;
  logic [63:0]  kept_samples;
  logic         kept_valid;
  logic         kept_mark;
  logic         kept_load;
  logic         output_open;
  logic         output_clk;
  logic         span_open;
  logic         span_clk;
  logic [3:0]   below [4];
  logic [3:0]   lowest;
  logic [3:0]   highest;
  logic [7:0]   next_fill_min;
  logic [7:0]   next_fill_max;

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
  logic [3:0]   bist_macro_fail;

  logic         reg_write;
  logic [7:0]   reg_address;
  logic [7:0]   reg_wdata;
  logic [7:0]   reg_rdata;
  logic         reg_mapped;
  logic         reg_writable;

  assign scan_out = 2'b00;

  // Every clock gate is open in shift and in BIST.
  assign test_enable = scan_en | mbist_mode;

  // synchronize the resets and the BIST mode
  jrx_reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  jrx_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  jrx_sync u_bist_mode (
    .clk   (link_clk),
    .rst_n (link_reset_n),
    .d     (mbist_mode),
    .q     (bist_mode)
  );

  // register the control inputs
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      clear          <= 1'b1;
      release_strobe <= 1'b0;
      lmfc_1         <= 1'b0;
      sync_released  <= 1'b0;
    end else begin
      clear          <= restart || bist_mode;
      release_strobe <= release_pulse && !restart && !bist_mode;
      lmfc_1         <= lmfc_pulse;
      sync_released  <= link_sync_n;
    end
  end

  // Delay the LMFC pulse by the stages from the release register to the read
  // data register, so that the pulse that coincides with the release marks the
  // first word read.
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      lmfc_2 <= 1'b0;
      lmfc_3 <= 1'b0;
    end else begin
      lmfc_2 <= lmfc_1;
      lmfc_3 <= lmfc_2;
    end
  end

  // Register the multiframe length at the input. It changes only at a
  // configuration copy, which restarts the link, and arrives with the restart.
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      mf_cycles_q <= 4'd15;
    end else begin
      mf_cycles_q <= mf_cycles;
    end
  end

  // register the lanes
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      lane_words <= 160'h0;
    end else begin
      lane_words <= lane_data;
    end
  end

  // receive and deskew each lane
  for (genvar l = 0; l < 4; l++) begin : g_lane
    jrx_lane_rx u_lane_rx (
      .clk         (link_clk),
      .rst_n       (link_reset_n),
      .restart     (clear),
      .test_enable (test_enable),
      .lane_word   (lane_words[40*l +: 40]),
      .mf_cycles   (mf_cycles_q),
      .sync_released (sync_released),
      .data        (rx_data[l]),
      .data_valid  (rx_valid[l]),
      .cgs         (rx_sync[l]),
      .ilas_done   (rx_ilas_done[l]),
      .code_error  (rx_code_error[l]),
      .ilas_error  (rx_ilas_error[l]),
      .char_error  (rx_char_error[l]),
      .bit_offset  (rx_bit_offset[4*l +: 4]),
      .octet_phase (rx_octet_phase[2*l +: 2]),
      .lid         (rx_lid[5*l +: 5]),
      .fchk        (rx_fchk[8*l +: 8])
    );

    jrx_deskew u_deskew (
      .clk             (link_clk),
      .rst_n           (link_reset_n),
      .clear           (clear),
      .restart         (restart),
      .test_enable     (test_enable),
      .write_data      (rx_data[l]),
      .write_valid     (rx_valid[l]),
      .release_strobe  (release_strobe),
      .read_data       (read_words[32*l +: 32]),
      .read_valid      (read_valid[l]),
      .reading         (reading[l]),
      .written         (written[l]),
      .fill            (fill[l]),
      .fill_at_release (fill_at_release[8*l +: 8]),
      .overflow        (overflow[l]),
      .bist_en         (bist_en),
      .bist_a_men      (bist_a_men),
      .bist_a_wen      (bist_a_wen),
      .bist_a_ren      (bist_a_ren),
      .bist_a_addr     (bist_a_addr),
      .bist_a_din      (bist_a_din),
      .bist_b_men      (bist_b_men),
      .bist_b_wen      (bist_b_wen),
      .bist_b_ren      (bist_b_ren),
      .bist_b_addr     (bist_b_addr),
      .bist_b_din      (bist_b_din),
      .a_dout          (a_dout[32*l +: 32]),
      .b_dout          (b_dout[32*l +: 32])
    );
  end

  // Compare the six pairs at once and pick the extremes in one step. Ties go
  // to the lower lane for the minimum and to the higher lane for the maximum,
  // so both use the same comparators.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        below[i][j] = (j < i) && (fill[i] < fill[j]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      lowest[i]  = 1'b1;
      highest[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          lowest[i]  = lowest[i] && below[i][j];
          highest[i] = highest[i] && !below[i][j];
        end else if (j > i) begin
          lowest[i]  = lowest[i] && !below[j][i];
          highest[i] = highest[i] && below[j][i];
        end
      end
    end
    next_fill_min = 8'h00;
    next_fill_max = 8'h00;
    for (int i = 0; i < 4; i++) begin
      next_fill_min = next_fill_min | ({8{lowest[i]}} & fill[i]);
      next_fill_max = next_fill_max | ({8{highest[i]}} & fill[i]);
    end
  end

  // report sync, readiness and the fill span
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      sync_n      <= 1'b0;
      lanes_ready <= 1'b0;
    end else begin
      sync_n      <= !clear && (&rx_sync);
      lanes_ready <= !clear && (&written);
    end
  end

  // clock the fill span only when it changes
  assign span_open = !link_reset_n || ({next_fill_min, next_fill_max} != {fill_min, fill_max});

  jrx_clock_gate u_span_gate (
    .clk         (link_clk),
    .enable      (span_open),
    .test_enable (test_enable),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      fill_min <= 8'h00;
      fill_max <= 8'h00;
    end else begin
      fill_min <= next_fill_min;
      fill_max <= next_fill_max;
    end
  end

  // demap, decimate and mark
  jrx_demap u_demap (
    .clk              (link_clk),
    .rst_n            (link_reset_n),
    .clear            (clear),
    .lane_words       (read_words),
    .words_valid      (read_valid[0]),
    .words_boundary   (lmfc_3),
    .first_samples    (first_samples),
    .second_samples   (second_samples),
    .samples_valid    (samples_valid),
    .samples_boundary (samples_boundary)
  );

  jrx_decimator u_decimator (
    .clk              (link_clk),
    .rst_n            (link_reset_n),
    .clear            (clear),
    .test_enable      (test_enable),
    .decimation       (decimation),
    .first_samples    (first_samples),
    .second_samples   (second_samples),
    .samples_valid    (samples_valid),
    .samples_boundary (samples_boundary),
    .kept_samples     (kept_samples),
    .kept_valid       (kept_valid),
    .kept_mark        (kept_mark),
    .kept_load        (kept_load)
  );

  // Register the sample outputs. The kept samples change only in the cycle
  // after one is taken, so the data register's clock runs only then.
  assign output_open = !link_reset_n || kept_load;

  jrx_clock_gate u_output_gate (
    .clk         (link_clk),
    .enable      (output_open),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      smp_data <= 64'h0;
    end else begin
      smp_data <= kept_samples;
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      smp_valid <= 1'b0;
      smp_mark  <= 1'b0;
    end else begin
      smp_valid <= kept_valid;
      smp_mark  <= kept_mark;
    end
  end

  // test the four deskew buffers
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
    .done        (mbist_done),
    .fail        (mbist_fail),
    .macro_fail  (bist_macro_fail)
  );

  // serve the ring
  jrx_ring_node u_ring_node (
    .clk          (ring_clk),
    .rst_n        (ring_reset_n),
    .din          (ring_din),
    .din_valid    (ring_din_valid),
    .dout         (ring_dout),
    .dout_valid   (ring_dout_valid),
    .reg_write    (reg_write),
    .reg_address  (reg_address),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_mapped   (reg_mapped),
    .reg_writable (reg_writable)
  );

  jrx_link_regs u_regs (
    .clk             (ring_clk),
    .rst_n           (ring_reset_n),
    .reg_address     (reg_address),
    .reg_rdata       (reg_rdata),
    .reg_mapped      (reg_mapped),
    .reg_writable    (reg_writable),
    .lane_sync       (rx_sync),
    .ilas_done       (rx_ilas_done),
    .lanes_ready     (lanes_ready),
    .released        (reading[0]),
    .code_error      (rx_code_error),
    .ilas_error      (rx_ilas_error),
    .char_error      (rx_char_error),
    .deskew_error    (overflow),
    .bist_done       (mbist_done),
    .bist_fail       (mbist_fail),
    .bist_macro_fail (bist_macro_fail),
    .bit_offset      (rx_bit_offset),
    .octet_phase     (rx_octet_phase),
    .fill_at_release (fill_at_release),
    .lid             (rx_lid),
    .fchk            (rx_fchk)
  );

endmodule
