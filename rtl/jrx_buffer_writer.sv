// Crossing-buffer writer

module jrx_buffer_writer (
  input  logic         clk,
  input  logic [3:0]   link_clk_gated,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         mbist_mode,
  input  logic         test_enable,

  // link state
  input  logic [3:0]   enabled,
  input  logic         clear_status,

  // partition samples
  input  logic [255:0] part_smp_data,
  input  logic [3:0]   part_smp_valid,
  input  logic [3:0]   part_smp_mark,

  // crossing to the reader
  input  logic [7:0]   read_pointer_gray,
  input  logic         read_alive,
  output logic [7:0]   write_pointer_gray,
  output logic         write_alive,
  output logic [3:0]   link_off,
  output logic [31:0]  drain_pointer,
  output logic         buffer_busy,

  // port A of the crossing buffers
  output logic [3:0]   buffer_men,
  output logic [7:0]   buffer_addr,
  output logic [127:0] buffer_din,

  // status
  output logic         overflow,
  output logic         mark_error
);

  // The published pointer waits this many link cycles after a link leaves
  // or joins the writes, so the link's flag leads the pointer of the next
  // set by more than three emulator cycles. The reader then holds the drain
  // pointer before it can read that set, whatever the synchronizers resolve.
  localparam int HOLDOFF_CYCLES = 10;

  logic [63:0] bus_data [4];
  logic [3:0]  bus_valid;
  logic [3:0]  bus_mark;

  // register the sample buses at the buffers
  for (genvar k = 0; k < 4; k++) begin : g_sample_bus
    logic [63:0] data_q;
    logic        valid_q;
    logic        mark_q;
    logic        data_open;
    logic        data_clk;

    always_ff @(posedge link_clk_gated[k] or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        mark_q  <= 1'b0;
      end else begin
        valid_q <= part_smp_valid[k];
        mark_q  <= part_smp_valid[k] & part_smp_mark[k];
      end
    end

    // clock the data only with a sample set on the bus
    assign data_open = !rst_n || part_smp_valid[k];

    jrx_clock_gate u_data_gate (
      .clk         (link_clk_gated[k]),
      .enable      (data_open),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= 64'h0;
      end else if (part_smp_valid[k]) begin
        data_q <= part_smp_data[64*k +: 64];
      end
    end

    assign bus_valid[k] = valid_q;
    assign bus_mark[k]  = mark_q;
    assign bus_data[k]  = data_q;
  end

  // synchronize the reader side
  // The copies are cleared with the writer, so that no view of the reader
  // from before the pointer reset outlives it.
  logic [7:0] read_pointer_sync;
  logic       read_alive_sync;
  logic [7:0] read_pointer;

  jrx_sync_clear #(.WIDTH(8)) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .d     (read_pointer_gray),
    .q     (read_pointer_sync)
  );

  jrx_sync_clear u_read_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .d     (read_alive),
    .q     (read_alive_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 8'h00;
    end else if (clear) begin
      read_pointer <= 8'h00;
    end else begin
      for (int b = 0; b < 8; b++) begin
        read_pointer[b] <= ^(read_pointer_sync >> b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_alive <= 1'b0;
    end else begin
      write_alive <= ~clear;
    end
  end

  // check the sets of the enabled links
  logic [3:0] member;
  logic       set_valid;
  logic       set_marked;
  logic       marks_differ;

  assign set_valid    = (|member) & ((bus_valid & member) == member);
  assign set_marked   = set_valid & ((bus_mark & member) == member);
  // Compare against the local membership, which follows enabled between sets,
  // because enabled comes from the west column and has no time left for the compare.
  assign marks_differ = (|(bus_valid & member)) &
                        (((bus_valid & member) != member) | (((bus_mark & member) != member) & (|(bus_mark & member))));

  // write word 0 and word 1 of each set
  logic [7:0] write_pointer;
  logic       started;
  logic       second_word;
  logic       buffer_full;
  logic       set_taken;
  logic       first_word;
  logic       set_dropped;

  assign buffer_full = (write_pointer[7] != read_pointer[7]) & (write_pointer[6:0] == read_pointer[6:0]);
  assign set_taken   = set_valid & (started | set_marked) & read_alive_sync & ~second_word;
  assign first_word  = set_taken & ~buffer_full;
  assign set_dropped = set_taken & buffer_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'h00;
      started       <= 1'b0;
      second_word   <= 1'b0;
      member        <= 4'h0;
    end else if (clear) begin
      write_pointer <= 8'h00;
      started       <= 1'b0;
      second_word   <= 1'b0;
      member        <= 4'h0;
    end else begin
      if (set_taken) begin
        started <= 1'b1;
      end
      second_word <= first_word;
      if (second_word) begin
        write_pointer <= write_pointer + 8'h01;
      end
      if (!first_word && !second_word) begin
        member <= enabled;
      end
    end
  end

  assign buffer_addr = {write_pointer[6:0], second_word};

  for (genvar k = 0; k < 4; k++) begin : g_port_a
    assign buffer_men[k] = (first_word | second_word) & member[k] & ~mbist_mode;
    for (genvar c = 0; c < 4; c++) begin : g_converter
      assign buffer_din[32*k + 8*c +: 8] = second_word ? bus_data[k][16*c +: 8] : bus_data[k][16*c + 8 +: 8];
    end
  end

  // record the write pointer at a disable
  logic [3:0] holdoff;

  for (genvar k = 0; k < 4; k++) begin : g_drain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_pointer[8*k +: 8] <= 8'h00;
        link_off[k]             <= 1'b1;
      end else if (clear) begin
        drain_pointer[8*k +: 8] <= 8'h00;
        link_off[k]             <= 1'b1;
      end else begin
        if (member[k]) begin
          drain_pointer[8*k +: 8] <= write_pointer;
        end
        link_off[k] <= ~member[k];
      end
    end
  end

  // publish the write pointer
  logic [7:0] published_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff            <= 4'(HOLDOFF_CYCLES);
      published_pointer  <= 8'h00;
      write_pointer_gray <= 8'h00;
      buffer_busy        <= 1'b0;
    end else if (clear) begin
      holdoff            <= 4'(HOLDOFF_CYCLES);
      published_pointer  <= 8'h00;
      write_pointer_gray <= 8'h00;
      buffer_busy        <= 1'b0;
    end else begin
      if ((member ^ link_off) != 4'hf) begin
        holdoff <= 4'(HOLDOFF_CYCLES);
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
      if (holdoff == 4'd0 && published_pointer != write_pointer) begin
        published_pointer <= published_pointer + 8'h01;
      end
      write_pointer_gray <= published_pointer ^ (published_pointer >> 1);
      buffer_busy        <= (|enabled) | (write_pointer != read_pointer);
    end
  end

  // keep the sticky status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow   <= 1'b0;
      mark_error <= 1'b0;
    end else if (clear_status) begin
      overflow   <= 1'b0;
      mark_error <= 1'b0;
    end else begin
      if (set_dropped) begin
        overflow <= 1'b1;
      end
      if (marks_differ) begin
        mark_error <= 1'b1;
      end
    end
  end

endmodule
