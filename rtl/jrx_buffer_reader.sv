// Crossing-buffer reader

module jrx_buffer_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pointer_rst_n,
  input  logic         clear,
  input  logic         mbist_mode,
  input  logic         test_enable,

  // crossing from the writer
  input  logic [7:0]   write_pointer_gray,
  input  logic         write_alive,
  input  logic [3:0]   link_off,
  input  logic [31:0]  drain_pointer,
  output logic [7:0]   read_pointer_gray,
  output logic         read_alive,

  // port B of the crossing buffers
  output logic [3:0]   buffer_men,
  output logic [7:0]   buffer_addr,
  input  logic [127:0] buffer_dout,

  // sample port
  input  logic         staging_free,
  input  logic         port_stalled,
  output logic         set_load,
  output logic [255:0] set_data,
  output logic         busy
);

  // synchronize the writer side
  // The copies are cleared with the reader, because with emu_clk gated or
  // stopped across the pointer reset the reader sees only the last edges of
  // its clear, and a copy kept from before would let it read ahead of the
  // writer.
  logic [7:0] write_pointer_sync;
  logic       write_alive_sync;
  logic [3:0] link_off_sync;
  logic [7:0] write_pointer;

  jrx_sync_clear #(.WIDTH(8)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .d     (write_pointer_gray),
    .q     (write_pointer_sync)
  );

  jrx_sync_clear u_write_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .d     (write_alive),
    .q     (write_alive_sync)
  );

  jrx_sync_clear #(.WIDTH(4)) u_link_off_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .d     (link_off),
    .q     (link_off_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'h00;
    end else if (clear) begin
      write_pointer <= 8'h00;
    end else begin
      for (int b = 0; b < 8; b++) begin
        write_pointer[b] <= ^(write_pointer_sync >> b);
      end
    end
  end

  // take the drain pointer of a disabled link
  // The writer holds drain_pointer stable from before the flag changes
  // until the next pointer reset, so it is taken without a synchronizer.
  logic [3:0] link_off_q;
  logic [7:0] drain_q [4];
  logic [3:0] drained;
  logic [7:0] commit_pointer;

  for (genvar k = 0; k < 4; k++) begin : g_drain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_off_q[k] <= 1'b0;
        drain_q[k]    <= 8'h00;
        drained[k]    <= 1'b0;
      end else if (clear) begin
        link_off_q[k] <= 1'b0;
        drain_q[k]    <= 8'h00;
        drained[k]    <= 1'b0;
      end else begin
        link_off_q[k] <= link_off_sync[k];
        if (link_off_sync[k] && !link_off_q[k]) begin
          drain_q[k] <= drain_pointer[8*k +: 8];
        end
        drained[k] <= link_off_q[k] & (drained[k] | (commit_pointer == drain_q[k]));
      end
    end
  end

  // track the reads in flight
  logic [7:0] issue_pointer;
  logic       address_valid;
  logic       address_word;
  logic [7:0] address_set;
  logic       access_valid;
  logic       access_word;
  logic       data_valid;
  logic       data_word;
  logic       set_reject;
  logic       next_valid;
  logic       next_word;
  logic [7:0] next_set;
  logic       can_issue;

  assign set_load   = data_valid & data_word & staging_free;
  assign set_reject = data_valid & data_word & ~staging_free;
  assign can_issue  = write_alive_sync & ~port_stalled & (issue_pointer != write_pointer);

  always_comb begin
    next_valid = 1'b0;
    next_word  = 1'b0;
    next_set   = issue_pointer;
    if (set_reject) begin
      next_valid = 1'b0;
    end else if (address_valid && !address_word) begin
      next_valid = 1'b1;
      next_word  = 1'b1;
      next_set   = address_set;
    end else if (can_issue) begin
      next_valid = 1'b1;
    end
  end

  // A rejected set is read again, so the buffer is the only store and the
  // port needs no room for reads in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer  <= 8'h00;
      commit_pointer <= 8'h00;
      address_valid  <= 1'b0;
      address_word   <= 1'b0;
      address_set    <= 8'h00;
      access_valid   <= 1'b0;
      access_word    <= 1'b0;
      data_valid     <= 1'b0;
      data_word      <= 1'b0;
    end else if (clear) begin
      issue_pointer  <= 8'h00;
      commit_pointer <= 8'h00;
      address_valid  <= 1'b0;
      address_word   <= 1'b0;
      address_set    <= 8'h00;
      access_valid   <= 1'b0;
      access_word    <= 1'b0;
      data_valid     <= 1'b0;
      data_word      <= 1'b0;
    end else begin
      address_valid <= next_valid;
      address_word  <= next_word;
      address_set   <= next_set;
      access_valid  <= address_valid & ~set_reject;
      access_word   <= address_word;
      data_valid    <= access_valid & ~set_reject;
      data_word     <= access_word;
      if (set_reject) begin
        issue_pointer <= commit_pointer;
      end else if (next_valid && !next_word) begin
        issue_pointer <= issue_pointer + 8'h01;
      end
      if (set_load) begin
        commit_pointer <= commit_pointer + 8'h01;
      end
    end
  end

  // drive port B from registers
  logic [3:0] read_allowed;

  for (genvar k = 0; k < 4; k++) begin : g_allowed
    logic [7:0] distance;

    assign distance        = drain_q[k] - next_set;
    assign read_allowed[k] = ~link_off_q[k] |
                             (~drained[k] & (commit_pointer != drain_q[k]) &
                              (distance != 8'h00) & ((distance <= 8'h80)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_men  <= 4'h0;
      buffer_addr <= 8'h00;
    end else if (clear) begin
      buffer_men  <= 4'h0;
      buffer_addr <= 8'h00;
    end else begin
      buffer_men  <= {4{next_valid & ~mbist_mode}} & read_allowed;
      buffer_addr <= {next_set[6:0], next_word};
    end
  end

  // register the read data
  logic [127:0] read_data;
  logic [127:0] high_octets;
  logic         high_taken;
  logic         high_open;
  logic         high_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 128'h0;
    end else begin
      read_data <= buffer_dout;
    end
  end

  // keep the high octets of each set
  assign high_taken = data_valid && !data_word;

  assign high_open  = !rst_n || high_taken;

  jrx_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_open),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_octets <= 128'h0;
    end else if (high_taken) begin
      high_octets <= read_data;
    end
  end

  // assemble the set
  logic [3:0] link_zero;

  assign link_zero = link_off_q & (drained | ({
    commit_pointer == drain_q[3], commit_pointer == drain_q[2],
    commit_pointer == drain_q[1], commit_pointer == drain_q[0]}));

  for (genvar k = 0; k < 4; k++) begin : g_set_link
    for (genvar c = 0; c < 4; c++) begin : g_set_converter
      assign set_data[64*k + 16*c +: 16] = {high_octets[32*k + 8*c +: 8], read_data[32*k + 8*c +: 8]}
                                           & {16{~link_zero[k]}};
    end
  end

  // publish the read pointer
  // These two only leave the reader, so they take the pointer reset at once,
  // and the writer sees it even with emu_clk stopped.
  always_ff @(posedge clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      read_pointer_gray <= 8'h00;
      read_alive        <= 1'b0;
    end else if (clear) begin
      read_pointer_gray <= 8'h00;
      read_alive        <= 1'b0;
    end else begin
      read_pointer_gray <= commit_pointer ^ (commit_pointer >> 1);
      read_alive        <= 1'b1;
    end
  end

  assign busy = address_valid | access_valid | data_valid;

endmodule
