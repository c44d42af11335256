// Link enables, restart, SYNC~ and release

module jrx_link_control #(
  parameter int LANE_REACH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [3:0]   link_clk_gated,

  // configuration
  input  logic [3:0]   link_enable,
  input  logic [3:0]   mf_cycles,
  input  logic [3:0]   release_delay,
  input  logic [63:0]  lane_index,
  output logic         config_load,

  // LMFC
  input  logic         lmfc_edge,
  input  logic         lmfc_aligned,

  // partitions
  input  logic [3:0]   part_sync_n,
  input  logic [3:0]   part_lanes_ready,
  input  logic [31:0]  part_fill_min,
  input  logic [31:0]  part_fill_max,
  output logic [3:0]   part_restart,
  output logic [3:0]   part_lmfc_pulse,
  output logic [3:0]   part_release_pulse,
  output logic [3:0]   part_link_sync_n,

  // clock gate enables
  output logic [3:0]   link_gate_enable,
  output logic [15:0]  lane_gate_enable,

  // restart state
  output logic [3:0]   enabled,
  output logic         flush,
  output logic [3:0]   sync_n,

  // status
  output logic [3:0]   link_sync,
  output logic [3:0]   lanes_ready,
  output logic         released,
  output logic         align_error,
  output logic         sync_lost,
  output logic [7:0]   fill_span,
  output logic [1:0]   fill_state
);

  localparam int RESTART_CYCLES = 8;
  // A disabled partition keeps its clock for two cycles more than the
  // restart length, to cover the distribution register and the partition's
  // own restart register.
  localparam int GATE_HOLD_CYCLES = RESTART_CYCLES + 2;

  logic [3:0] enable_sync;
  logic [3:0] enable_rise;
  logic [3:0] enable_fall;
  logic [3:0] restart_count;
  logic       restart_active;
  logic       restart_start;
  logic       cgs_lost;
  logic [3:0] gate_hold [4];

  // synchronize LINK_ENABLE
  for (genvar k = 0; k < 4; k++) begin : g_enable_sync
    jrx_sync u_enable_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (link_enable[k]),
      .q     (enable_sync[k])
    );
  end

  assign enable_rise = enable_sync & ~enabled;
  assign enable_fall = ~enable_sync & enabled;
  assign config_load = |enable_rise;

  // register the partition outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_sync   <= 4'h0;
      lanes_ready <= 4'h0;
    end else begin
      link_sync   <= part_sync_n;
      lanes_ready <= part_lanes_ready;
    end
  end

  // start restarts
  assign restart_start  = (|enable_rise) | cgs_lost;
  assign restart_active = (restart_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled       <= 4'h0;
      restart_count <= 4'd0;
      flush         <= 1'b0;
    end else begin
      enabled <= enable_sync;
      if (restart_start) begin
        restart_count <= 4'(RESTART_CYCLES);
      end else if (restart_active) begin
        restart_count <= restart_count - 4'd1;
      end
      flush <= restart_start | restart_active;
    end
  end

  // hold the gate of a disabled link open
  // Every gate is open through the link reset and for the hold time after it,
  // so a partition that stays disabled is cleared by its restart with its
  // clock running, as after a disable.
  for (genvar k = 0; k < 4; k++) begin : g_gate_hold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_hold[k]        <= 4'(GATE_HOLD_CYCLES);
        link_gate_enable[k] <= 1'b1;
      end else begin
        if (enable_fall[k]) begin
          gate_hold[k] <= 4'(GATE_HOLD_CYCLES);
        end else if (gate_hold[k] != 4'd0) begin
          gate_hold[k] <= gate_hold[k] - 4'd1;
        end
        link_gate_enable[k] <= enable_sync[k] | enabled[k] | (gate_hold[k] != 4'd0);
      end
    end
  end

  // combine SYNC~ over the enabled links
  logic       all_in_sync;
  logic [1:0] lmfc_since_restart;
  logic       sync_released;
  logic       sync_release_now;
  logic       sync_released_next;

  assign all_in_sync = (|enabled) & ((link_sync | ~enabled) == 4'hf);
  assign cgs_lost    = sync_released & ((link_sync | ~enabled) != 4'hf);

  // keep a record of a loss of code-group sync
  // The restart that a loss starts clears the sticky error bits that explain it, so this bit is
  // cleared only by the link reset and by the restart that software starts with a LINK_ENABLE
  // rise, never by the restart that the loss itself causes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_lost <= 1'b0;
    end else if (config_load) begin
      sync_lost <= 1'b0;
    end else if (cgs_lost) begin
      sync_lost <= 1'b1;
    end
  end

  // Hold SYNC~ until SYSREF has set the LMFC phase since the configuration copy,
  // because a later first edge would move the multiframes under running links.
  assign sync_release_now = ~sync_released & ~restart_start & ~restart_active & all_in_sync
                            & (lmfc_since_restart == 2'd2) & lmfc_edge & lmfc_aligned;

  assign sync_released_next = ~restart_start & ~restart_active & (sync_released | sync_release_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lmfc_since_restart <= 2'd0;
      sync_released      <= 1'b0;
      sync_n             <= 4'h0;
    end else begin
      if (restart_start | restart_active) begin
        lmfc_since_restart <= 2'd0;
      end else if (lmfc_edge & (lmfc_since_restart != 2'd2)) begin
        lmfc_since_restart <= lmfc_since_restart + 2'd1;
      end
      sync_released <= sync_released_next;
      sync_n        <= {4{sync_released_next}} & enable_sync;
    end
  end

  // count LMFC edges to the release
  logic       all_ready;
  logic [3:0] release_wait;
  logic       release_now;

  assign all_ready   = (|enabled) & ((lanes_ready | ~enabled) == 4'hf);
  assign release_now = lmfc_edge & sync_released & all_ready & ~released & ~restart_active
                       & ~restart_start & (release_wait == release_delay);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_wait <= 4'd0;
      released     <= 1'b0;
    end else if (restart_start | restart_active) begin
      release_wait <= 4'd0;
      released     <= 1'b0;
    end else if (lmfc_edge & sync_released & all_ready & ~released) begin
      if (release_wait == release_delay) begin
        released <= 1'b1;
      end else begin
        release_wait <= release_wait + 4'd1;
      end
    end
  end

  // distribute restart, LMFC, release and SYNC~ on the gated clocks
  // The restart reaches the partitions at the copy's own edge, together with
  // the copied multiframe length and decimation.
  for (genvar k = 0; k < 4; k++) begin : g_distribution
    logic restart_q;
    logic lmfc_q;
    logic release_q;
    logic sync_q;

    always_ff @(posedge link_clk_gated[k] or negedge rst_n) begin
      if (!rst_n) begin
        restart_q <= 1'b1;
        lmfc_q    <= 1'b0;
        release_q <= 1'b0;
        sync_q    <= 1'b0;
      end else begin
        restart_q <= ~enabled[k] | restart_start | restart_active;
        lmfc_q    <= lmfc_edge;
        release_q <= release_now & enabled[k];
        sync_q    <= sync_released_next & enable_sync[k];
      end
    end

    assign part_restart[k]       = restart_q;
    assign part_lmfc_pulse[k]    = lmfc_q;
    assign part_release_pulse[k] = release_q;
    assign part_link_sync_n[k]   = sync_q;
  end

  // compare the deskew fills
  logic [7:0] fill_min_q [4];
  logic [7:0] fill_max_q [4];
  logic [7:0] lowest_fill;
  logic [7:0] highest_fill;
  logic [7:0] lowest_fill_q;
  logic [7:0] highest_fill_q;
  logic [7:0] span_q;
  logic [5:0] release_trail;
  logic       span_due;
  logic [7:0] span_next;
  logic       copies_open;
  logic       copies_clk;
  logic       extremes_open;
  logic       extremes_clk;

  // Keep the links that the release takes, so that a disable in the cycles
  // that gather the fills leaves the comparison as it was at the release. The
  // copies of a disabled link's fills fall to 0 five edges after its enable
  // falls, and the span has taken them by then.
  logic [3:0] released_links;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_links <= 4'h0;
    end else if (release_now) begin
      released_links <= enabled;
    end
  end

  // mask the links outside the release and take the extremes as a tree
  logic [7:0] low_masked [4];
  logic [7:0] high_masked [4];
  logic [7:0] low_pair [2];
  logic [7:0] high_pair [2];

  for (genvar k = 0; k < 4; k++) begin : g_fill_mask
    assign low_masked[k]  = released_links[k] ? fill_min_q[k] : 8'hff;
    assign high_masked[k] = released_links[k] ? fill_max_q[k] : 8'h00;
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_fill_pair
    assign low_pair[pair]  = (low_masked[2*pair] < low_masked[2*pair+1]) ? low_masked[2*pair] : low_masked[2*pair+1];
    assign high_pair[pair] = (high_masked[2*pair] > high_masked[2*pair+1]) ? high_masked[2*pair] : high_masked[2*pair+1];
  end

  assign lowest_fill  = (low_pair[0] < low_pair[1]) ? low_pair[0] : low_pair[1];
  assign highest_fill = (high_pair[0] > high_pair[1]) ? high_pair[0] : high_pair[1];

  // The deskew buffers take their fills two cycles after the release, and
  // those fills reach span_q four cycles later. The span is taken then, so
  // that FILL_SPAN and ALIGN_ERROR use the fills the lanes report.
  assign span_due = release_trail[5];

  // Step fill_state in Gray code at each span, 01 and 11 in turn. It is 00 only from link_rst_n
  // to the first span, so the ring side sees every new span and every link reset.

  // Clock the fill copies and the extremes only when their next value
  // differs, since the fills stay still between restarts.
  assign span_next     = (highest_fill_q > lowest_fill_q) ? highest_fill_q - lowest_fill_q : 8'h00;
  assign copies_open   = !rst_n || (part_fill_min != {fill_min_q[3], fill_min_q[2], fill_min_q[1], fill_min_q[0]})
                                || (part_fill_max != {fill_max_q[3], fill_max_q[2], fill_max_q[1], fill_max_q[0]});
  assign extremes_open = !rst_n || (lowest_fill != lowest_fill_q) || (highest_fill != highest_fill_q)
                                || (span_next != span_q);

  jrx_clock_gate u_copies_gate (
    .clk         (clk),
    .enable      (copies_open),
    .test_enable (test_enable),
    .gated_clk   (copies_clk)
  );

  jrx_clock_gate u_extremes_gate (
    .clk         (clk),
    .enable      (extremes_open),
    .test_enable (test_enable),
    .gated_clk   (extremes_clk)
  );

  always_ff @(posedge copies_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        fill_min_q[k] <= 8'h00;
        fill_max_q[k] <= 8'h00;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        fill_min_q[k] <= part_fill_min[8*k +: 8];
        fill_max_q[k] <= part_fill_max[8*k +: 8];
      end
    end
  end

  always_ff @(posedge extremes_clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest_fill_q  <= 8'h00;
      highest_fill_q <= 8'h00;
      span_q         <= 8'h00;
    end else begin
      lowest_fill_q  <= lowest_fill;
      highest_fill_q <= highest_fill;
      span_q         <= span_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_trail  <= 6'h00;
      fill_span      <= 8'h00;
      fill_state     <= 2'b00;
      align_error    <= 1'b0;
    end else begin
      if (restart_start | restart_active) begin
        release_trail <= 6'h00;
      end else begin
        release_trail <= {release_trail[4:0], release_now};
      end
      if (span_due) begin
        fill_span  <= span_q;
        fill_state <= (fill_state == 2'b01) ? 2'b11 : 2'b01;
      end
      if (restart_start | restart_active) begin
        align_error <= 1'b0;
      end else if (span_due & ({span_q, 1'b0} >= {5'h00, mf_cycles} + 9'd1)) begin
        align_error <= 1'b1;
      end
    end
  end

  // open the lane gates that an enabled link selects
  function automatic int window_start(input int k);
    int start;
    start = 4 * k + 2 - LANE_REACH / 2;
    if (start < 0) begin
      start = 0;
    end
    if (start > 16 - LANE_REACH) begin
      start = 16 - LANE_REACH;
    end
    return start;
  endfunction

  function automatic int window_lane(input int k, input int index);
    int start;
    start = window_start(k);
    return start + ((index - start % LANE_REACH + LANE_REACH) % LANE_REACH);
  endfunction

  logic [15:0] lane_wanted;

  always_comb begin
    lane_wanted = 16'h0000;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        for (int index = 0; index < LANE_REACH; index++) begin
          if (enabled[k] && lane_index[16*k + 4*j +: 4] == 4'(index)) begin
            lane_wanted[window_lane(k, index)] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_gate_enable <= 16'h0000;
    end else begin
      lane_gate_enable <= lane_wanted;
    end
  end

endmodule
