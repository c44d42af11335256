// Control outputs after the minimum resets, from an unknown state
`timescale 1ns/1ps

module reset_x_tb;

  localparam int LINK = 0;
  localparam int EMU = 1;
  localparam int RING = 2;

  logic         link_clk = 1'b0;
  logic         emu_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         link_rst_n = 1'b1;
  logic         emu_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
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
    .ring_din        (8'h00),
    .ring_din_valid  (1'b0),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (11'h000),
    .scan_out        (scan_out),
    .mbist_mode      (1'b0),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // clocks at their functional periods, apart in phase
  initial #0.37 forever #3.75 link_clk = ~link_clk;
  initial #1.93 forever #10.0 emu_clk = ~emu_clk;
  initial #5.11 forever #20.0 ring_clk = ~ring_clk;

  // Assert every reset together just after a link_clk edge, and release each after exactly its
  // minimum length: 8 link_clk, 4 emu_clk and 4 ring_clk periods.
  bit [2:0] released = 3'b000;

  task automatic hold_reset(int domain, realtime length);
    #(length);
    case (domain)
      LINK: link_rst_n = 1'b1;
      EMU: emu_rst_n = 1'b1;
      default: ring_rst_n = 1'b1;
    endcase
    released[domain] = 1'b1;
    $display("reset: domain %0d released at %0.2f ns after %0.1f ns", domain, $realtime, length);
  endtask

  real run_ns;

  initial begin
    if (!$value$plusargs("run_ns=%f", run_ns)) run_ns = 3000.0;
    repeat (3) @(posedge link_clk);
    #0.5;
    $display("RESETX_START %0d", $countbits({sync_n, mbist_done, mbist_fail, smp_valid, smp_last, ring_dout_valid,
      dut.u_link0.sync_n, dut.u_link0.lanes_ready, dut.u_link0.smp_valid, dut.u_link0.smp_mark,
      dut.u_link1.sync_n, dut.u_link1.lanes_ready, dut.u_link1.smp_valid, dut.u_link1.smp_mark,
      dut.u_link2.sync_n, dut.u_link2.lanes_ready, dut.u_link2.smp_valid, dut.u_link2.smp_mark,
      dut.u_link3.sync_n, dut.u_link3.lanes_ready, dut.u_link3.smp_valid, dut.u_link3.smp_mark}, 'x, 'z));
    link_rst_n = 1'b0;
    emu_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("reset: all resets asserted at %0.2f ns", $realtime);
    fork
      hold_reset(LINK, 8 * 7.5);
      hold_reset(EMU, 4 * 20.0);
      hold_reset(RING, 4 * 40.0);
    join
    #(run_ns);
    report();
    $finish;
  end

  // record the first unknown of each output after its reset ends
  typedef struct {
    string   name;
    int      domain;
    int      samples;
    realtime first_unknown;
  } watch_t;

  watch_t watches [$];

  function automatic int watch(string name, int domain);
    watch_t entry;
    entry.name = name;
    entry.domain = domain;
    entry.samples = 0;
    entry.first_unknown = -1.0;
    watches.push_back(entry);
    return watches.size() - 1;
  endfunction

  function automatic void sample(int index, logic value);
    if (!released[watches[index].domain]) return;
    watches[index].samples++;
    if ($isunknown(value) && watches[index].first_unknown < 0) watches[index].first_unknown = $realtime;
  endfunction

  function automatic void report();
    foreach (watches[i])
      $display("RESETX %s %0d %0d %0.2f", watches[i].name, watches[i].domain, watches[i].samples,
               watches[i].first_unknown);
  endfunction

  int top_sync_n [4];
  int part_sync_n [4];
  int part_lanes_ready [4];
  int part_smp_valid [4];
  int part_smp_mark [4];
  int top_mbist_done;
  int top_mbist_fail;
  int top_smp_valid;
  int top_smp_last;
  int top_ring_dout_valid;

  initial begin
    for (int k = 0; k < 4; k++) top_sync_n[k] = watch($sformatf("sync_n[%0d]", k), LINK);
    top_mbist_done = watch("mbist_done", LINK);
    top_mbist_fail = watch("mbist_fail", LINK);
    top_smp_valid = watch("smp_valid", EMU);
    top_smp_last = watch("smp_last", EMU);
    top_ring_dout_valid = watch("ring_dout_valid", RING);
    for (int k = 0; k < 4; k++) begin
      part_sync_n[k] = watch($sformatf("u_link%0d.sync_n", k), LINK);
      part_lanes_ready[k] = watch($sformatf("u_link%0d.lanes_ready", k), LINK);
      part_smp_valid[k] = watch($sformatf("u_link%0d.smp_valid", k), LINK);
      part_smp_mark[k] = watch($sformatf("u_link%0d.smp_mark", k), LINK);
    end
  end

  // sample mid-cycle in each domain
  always @(negedge link_clk) begin
    for (int k = 0; k < 4; k++) sample(top_sync_n[k], sync_n[k]);
    sample(top_mbist_done, mbist_done);
    sample(top_mbist_fail, mbist_fail);
    sample(part_sync_n[0], dut.u_link0.sync_n);
    sample(part_lanes_ready[0], dut.u_link0.lanes_ready);
    sample(part_smp_valid[0], dut.u_link0.smp_valid);
    sample(part_smp_mark[0], dut.u_link0.smp_mark);
    sample(part_sync_n[1], dut.u_link1.sync_n);
    sample(part_lanes_ready[1], dut.u_link1.lanes_ready);
    sample(part_smp_valid[1], dut.u_link1.smp_valid);
    sample(part_smp_mark[1], dut.u_link1.smp_mark);
    sample(part_sync_n[2], dut.u_link2.sync_n);
    sample(part_lanes_ready[2], dut.u_link2.lanes_ready);
    sample(part_smp_valid[2], dut.u_link2.smp_valid);
    sample(part_smp_mark[2], dut.u_link2.smp_mark);
    sample(part_sync_n[3], dut.u_link3.sync_n);
    sample(part_lanes_ready[3], dut.u_link3.lanes_ready);
    sample(part_smp_valid[3], dut.u_link3.smp_valid);
    sample(part_smp_mark[3], dut.u_link3.smp_mark);
  end

  always @(negedge emu_clk) begin
    sample(top_smp_valid, smp_valid);
    sample(top_smp_last, smp_last);
  end

  always @(negedge ring_clk) sample(top_ring_dout_valid, ring_dout_valid);

endmodule
