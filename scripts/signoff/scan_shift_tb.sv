// Scan shift through every chain of jrx_top
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 11;

  logic         clk = 1'b0;
  logic [10:0]  scan_in = '0;
  wire  [10:0]  scan_out;
  wire  [3:0]   sync_n;
  wire  [127:0] smp_data;
  wire          smp_valid;
  wire          smp_last;
  wire  [7:0]   ring_dout;
  wire          ring_dout_valid;
  wire          mbist_done;
  wire          mbist_fail;

  // Every clock pin runs at the 25 MHz shift clock, with resets held off and scan enabled.
  jrx_top dut (
    .link_clk        (clk),
    .link_rst_n      (1'b1),
    .lane_data       (640'h0),
    .sync_n          (sync_n),
    .emu_clk         (clk),
    .emu_rst_n       (1'b1),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_last        (smp_last),
    .smp_ready       (1'b0),
    .sysref          (1'b0),
    .ring_clk        (clk),
    .ring_rst_n      (1'b1),
    .ring_din        (8'h00),
    .ring_din_valid  (1'b0),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_mode      (1'b0),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  always #20 clk = ~clk;

  // Shift a random stream into each chain and record what leaves it, one character a cycle,
  // sampled half a cycle before the edge that takes the next bit.
  int    cycles;
  int    seed;
  string sent [CHAINS];
  string seen [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan: +cycles is not given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = "";
      seen[chain] = "";
    end
    $display("scan: shifting %0d cycles", cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        bit_in = 1'($urandom());
        seen[chain] = {seen[chain], scan_out[chain] === 1'b1 ? "1" : scan_out[chain] === 1'b0 ? "0" : "x"};
        sent[chain] = {sent[chain], bit_in ? "1" : "0"};
        scan_in[chain] = bit_in;
      end
      if (n % 500 == 0) $display("scan: cycle %0d", n);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %0d sent %s", chain, sent[chain]);
      $display("SCAN %0d seen %s", chain, seen[chain]);
    end
    $finish;
  end

endmodule
