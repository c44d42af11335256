// Memory BIST of jrx_top with the partitions' netlists
`timescale 1ns/1ps

module mbist_tb;

  logic         link_clk = 1'b0;
  logic         emu_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         emu_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_din = 8'h00;
  logic         ring_din_valid = 1'b0;
  wire  [3:0]   sync_n;
  wire  [127:0] smp_data;
  wire          smp_valid;
  wire          smp_last;
  wire  [7:0]   ring_dout;
  wire          ring_dout_valid;
  wire  [10:0]  scan_out;
  wire          mbist_done;
  wire          mbist_fail;

  jrx_top dut (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .lane_data       (640'h0),
    .sync_n          (sync_n),
    .emu_clk         (emu_clk),
    .emu_rst_n       (emu_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_last        (smp_last),
    .smp_ready       (1'b1),
    .sysref          (1'b0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (ring_din),
    .ring_din_valid  (ring_din_valid),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (11'h000),
    .scan_out        (scan_out),
    .mbist_mode      (1'b1),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  initial #0.37 forever #3.75 link_clk = ~link_clk;
  initial #1.93 forever #10.0 emu_clk = ~emu_clk;
  initial #5.11 forever #20.0 ring_clk = ~ring_clk;

  // count link cycles from the end of link_rst_n
  longint link_cycle = 0;

  always @(posedge link_clk) link_cycle++;

  // count the BIST operations that reach each port of each macro
  longint operations [20][2];

  initial foreach (operations[macro, port]) operations[macro][port] = 0;

  `define JRX_COUNT(INDEX, PATH) \
    always @(posedge PATH.A_BIST_CLK) if (PATH.A_BIST_EN === 1'b1 && PATH.A_BIST_MEN === 1'b1) operations[INDEX][0]++; \
    always @(posedge PATH.B_BIST_CLK) if (PATH.B_BIST_EN === 1'b1 && PATH.B_BIST_MEN === 1'b1) operations[INDEX][1]++;

  `JRX_COUNT(0, dut.u_link0.\g_lane[0].u_deskew.u_sram.u_macro )
  `JRX_COUNT(1, dut.u_link0.\g_lane[1].u_deskew.u_sram.u_macro )
  `JRX_COUNT(2, dut.u_link0.\g_lane[2].u_deskew.u_sram.u_macro )
  `JRX_COUNT(3, dut.u_link0.\g_lane[3].u_deskew.u_sram.u_macro )
  `JRX_COUNT(4, dut.u_link1.\g_lane[0].u_deskew.u_sram.u_macro )
  `JRX_COUNT(5, dut.u_link1.\g_lane[1].u_deskew.u_sram.u_macro )
  `JRX_COUNT(6, dut.u_link1.\g_lane[2].u_deskew.u_sram.u_macro )
  `JRX_COUNT(7, dut.u_link1.\g_lane[3].u_deskew.u_sram.u_macro )
  `JRX_COUNT(8, dut.u_link2.\g_lane[0].u_deskew.u_sram.u_macro )
  `JRX_COUNT(9, dut.u_link2.\g_lane[1].u_deskew.u_sram.u_macro )
  `JRX_COUNT(10, dut.u_link2.\g_lane[2].u_deskew.u_sram.u_macro )
  `JRX_COUNT(11, dut.u_link2.\g_lane[3].u_deskew.u_sram.u_macro )
  `JRX_COUNT(12, dut.u_link3.\g_lane[0].u_deskew.u_sram.u_macro )
  `JRX_COUNT(13, dut.u_link3.\g_lane[1].u_deskew.u_sram.u_macro )
  `JRX_COUNT(14, dut.u_link3.\g_lane[2].u_deskew.u_sram.u_macro )
  `JRX_COUNT(15, dut.u_link3.\g_lane[3].u_deskew.u_sram.u_macro )
  `JRX_COUNT(16, dut.\g_buffer[0].u_buffer.u_macro )
  `JRX_COUNT(17, dut.\g_buffer[1].u_buffer.u_macro )
  `JRX_COUNT(18, dut.\g_buffer[2].u_buffer.u_macro )
  `JRX_COUNT(19, dut.\g_buffer[3].u_buffer.u_macro )

  // Read one register over the ring: a four-byte packet in, and the same packet back six
  // ring_clk cycles later with the data and status filled in.
  task automatic ring_read(int hop, logic [7:0] address, output logic [7:0] data, output logic [7:0] status);
    logic [7:0] packet [4];
    logic [7:0] back [$];
    packet = '{{1'b0, 3'(hop), 4'h0}, address, 8'h00, 8'h00};
    foreach (packet[i]) begin
      @(negedge ring_clk);
      ring_din = packet[i];
      ring_din_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_din_valid = 1'b0;
    repeat (20) begin
      @(negedge ring_clk);
      if (ring_dout_valid === 1'b1) back.push_back(ring_dout);
      else if (back.size() > 0) break;
    end
    if (back.size() != 4) begin
      data = 8'hxx;
      status = 8'hff;
    end else begin
      data = back[2];
      status = back[3];
    end
  endtask

  longint start;
  longint timeout_cycles;
  logic [7:0] data;
  logic [7:0] status;

  initial begin
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) timeout_cycles = 200000;
    #200.0;
    link_rst_n = 1'b1;
    emu_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    start = link_cycle;
    $display("mbist: resets released in mbist mode at %0.1f ns", $realtime);
    while (mbist_done !== 1'b1 && link_cycle - start < timeout_cycles) begin
      @(posedge link_clk);
      if ((link_cycle - start) % 10000 == 0) $display("mbist: cycle %0d, mbist_done %b", link_cycle - start, mbist_done);
    end
    $display("MBIST done %b fail %b cycles %0d", mbist_done, mbist_fail, link_cycle - start);
    repeat (8) @(posedge ring_clk);
    ring_read(0, 8'h23, data, status);
    $display("MBIST state top %h %h", data, status);
    for (int k = 0; k < 4; k++) begin
      ring_read(k + 1, 8'h07, data, status);
      $display("MBIST state u_link%0d %h %h", k, data, status);
    end
    foreach (operations[macro]) $display("MBIST operations %0d %0d %0d", macro, operations[macro][0], operations[macro][1]);
    $finish;
  end

endmodule
