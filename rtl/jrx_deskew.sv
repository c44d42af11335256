// Deskew buffer of one lane

module jrx_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        restart,
  input  logic        test_enable,
  input  logic [31:0] write_data,
  input  logic        write_valid,
  input  logic        release_strobe,
  output logic [31:0] read_data,
  output logic        read_valid,
  output logic        reading,
  output logic        written,
  output logic [7:0]  fill,
  output logic [7:0]  fill_at_release,
  output logic        overflow,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  output logic [31:0] a_dout,
  output logic [31:0] b_dout
);

  logic       write_enable;
  logic       write;
  logic       read;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [7:0] next_fill;
  logic       next_overflow;
  logic       read_latched;
  logic       release_taken;
  logic       release_open;
  logic       release_clk;
  logic       fill_open;
  logic       fill_clk;

  // The restart pin gates both enables directly, so that MEN is low in the
  // first restart cycle too, before the registered clear has acted.
  assign write = write_valid && write_enable && !restart;
  assign read  = (release_strobe || reading) && !restart;

  // count words written less words read
  always_comb begin
    next_fill = fill;
    if (write && !read && (fill != 8'hFF)) begin
      next_fill = fill + 8'd1;
    end else if (read && !write && (fill != 8'h00)) begin
      next_fill = fill - 8'd1;
    end
  end

  // stop writing at a full buffer before the release
  assign next_overflow = overflow || (!reading && (next_fill == 8'hFF));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable    <= 1'b0;
      write_address   <= 8'h00;
      read_address    <= 8'h00;
      reading         <= 1'b0;
      written         <= 1'b0;
      overflow        <= 1'b0;
    end else if (clear) begin
      write_enable    <= 1'b0;
      write_address   <= 8'h00;
      read_address    <= 8'h00;
      reading         <= 1'b0;
      written         <= 1'b0;
      overflow        <= 1'b0;
    end else begin
      write_enable <= !next_overflow;
      overflow     <= next_overflow;
      if (write) begin
        write_address <= write_address + 8'd1;
        written       <= 1'b1;
      end
      if (read) begin
        read_address <= read_address + 8'd1;
      end
      if (release_taken) begin
        reading <= 1'b1;
      end
    end
  end

  // Clock the fill only when a word is written or read without the other
  assign fill_open = !rst_n || clear || (write != read);

  jrx_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_open),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 8'h00;
    end else if (clear) begin
      fill <= 8'h00;
    end else begin
      fill <= next_fill;
    end
  end

  // keep the fill of the release
  assign release_taken = release_strobe && !reading;
  assign release_open  = !rst_n || clear || release_taken;

  jrx_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_open),
    .test_enable (test_enable),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_at_release <= 8'h00;
    end else if (clear) begin
      fill_at_release <= 8'h00;
    end else if (release_taken) begin
      fill_at_release <= fill;
    end
  end

  // register the read data straight from the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_latched <= 1'b0;
      read_valid   <= 1'b0;
      read_data    <= 32'h0000_0000;
    end else begin
      read_latched <= read;
      read_valid   <= read_latched && !clear;
      read_data    <= b_dout;
    end
  end

  jrx_sram_2p u_sram (
    .a_clk         (clk),
    .a_men         (write),
    .a_wen         (1'b1),
    .a_ren         (1'b0),
    .a_addr        (write_address),
    .a_din         (write_data),
    .a_dout        (a_dout),
    .b_clk         (clk),
    .b_test_clk    (1'b0),
    .b_test_select (1'b0),
    .b_men         (read),
    .b_wen         (1'b0),
    .b_ren         (1'b1),
    .b_addr        (read_address),
    .b_din         (32'h0000_0000),
    .b_dout        (b_dout),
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

endmodule
