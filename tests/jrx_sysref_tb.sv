// SHADDOCK-JRX SYSREF mode testbench
`timescale 1ns/1ps

module jrx_sysref_tb;

  localparam logic [7:0] REG_LINK_ENABLE = 8'h01;
  localparam logic [7:0] REG_MF_FRAMES   = 8'h02;
  localparam logic [7:0] REG_SYSREF_MODE = 8'h06;
  localparam logic [7:0] REG_STATUS      = 8'h20;

  localparam int STATUS_SYSREF_SEEN  = 4;
  localparam int STATUS_PHASE_ERROR  = 5;

  // K = 20 gives an LMFC of 10 link cycles, and SYSREF comes every fourth
  // multiframe. The reset copy counts 16 cycles, which 40 is not a multiple
  // of, so a lost MF_FRAMES copy shows as a phase error in continuous mode.
  localparam logic [7:0] MF_FRAMES     = 8'd20;
  localparam int         SYSREF_PERIOD = 40;
  localparam int         SYSREF_WIDTH  = 4;

  // pins
  logic         link_clk;
  logic         link_rst_n;
  logic [639:0] lane_data;
  logic [3:0]   sync_n;
  logic         emu_clk;
  logic         emu_rst_n;
  logic [127:0] smp_data;
  logic         smp_valid;
  logic         smp_last;
  logic         smp_ready;
  logic         sysref;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_din;
  logic         ring_din_valid;
  logic [7:0]   ring_dout;
  logic         ring_dout_valid;
  logic         test_mode;
  logic         scan_en;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_done;
  logic         mbist_fail;

  jrx_top dut (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .lane_data       (lane_data),
    .sync_n          (sync_n),
    .emu_clk         (emu_clk),
    .emu_rst_n       (emu_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_last        (smp_last),
    .smp_ready       (smp_ready),
    .sysref          (sysref),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (ring_din),
    .ring_din_valid  (ring_din_valid),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_mode      (mbist_mode),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  int  errors = 0;
  int  sysref_mode = -1;
  real link_period = 7.5;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s", message);
  endtask

  task automatic note(string message);
    $display("[%0t] %s", $time, message);
  endtask

  // clocks
  initial begin
    link_clk = 1'b0;
    emu_clk  = 1'b0;
    ring_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", link_period)) ;
    fork
      begin
        #0.37;
        forever #(link_period / 2.0) link_clk = ~link_clk;
      end
      begin
        #1.93;
        forever #10.0 emu_clk = ~emu_clk;
      end
      begin
        #3.11;
        forever #20.0 ring_clk = ~ring_clk;
      end
    join_none
  end

  // SYSREF pulses
  // Pulses are driven on the falling edge of link_clk, so every rise is
  // sampled cleanly. Changing sysref_shift moves the phase of later pulses.
  bit sysref_on = 0;
  int sysref_shift = 0;
  int link_cycle = 0;
  int sysref_rises = 0;

  always @(negedge link_clk) begin
    link_cycle <= link_cycle + 1;
    sysref <= sysref_on && (((link_cycle + sysref_shift) % SYSREF_PERIOD) < SYSREF_WIDTH);
  end

  always @(posedge sysref) sysref_rises++;

  // ring access at hop 0
  // Bytes go out and come back on the falling edge of ring_clk, half a cycle
  // away from the edge that takes them.
  task automatic ring_access(input bit write, input logic [7:0] address,
                             input logic [7:0] value, output logic [7:0] result);
    logic [7:0] sent [4];
    logic [7:0] back [$];
    int wait_cycles;
    sent = '{{write, 7'h00}, address, value, 8'h00};
    foreach (sent[i]) begin
      @(negedge ring_clk);
      ring_din       = sent[i];
      ring_din_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_din       = 8'h00;
    ring_din_valid = 1'b0;

    // collect the returning packet
    wait_cycles = 0;
    while (back.size() < 4 && wait_cycles < 16) begin
      if (ring_dout_valid) back.push_back(ring_dout);
      @(negedge ring_clk);
      wait_cycles++;
    end
    result = 8'hxx;
    if (back.size() != 4) begin
      fail($sformatf("ring: %s of %h returned %0d bytes, expected 4",
                     write ? "write" : "read", address, back.size()));
      return;
    end

    // header after five nodes: hop count 0 - 5 = 3
    if (back[0] !== {write, 3'd3, 4'h0})
      fail($sformatf("ring: header of %h came back as %h", address, back[0]));
    if (back[1] !== address)
      fail($sformatf("ring: address %h came back as %h", address, back[1]));
    if (back[3][1:0] !== 2'b01)
      fail($sformatf("ring: %s of %h returned status %h", write ? "write" : "read", address,
                     back[3]));
    result = back[2];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] result;
    ring_access(1'b1, address, value, result);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    ring_access(1'b0, address, 8'h00, value);
  endtask

  // check registers
  task automatic expect_register(input logic [7:0] address, input logic [7:0] want,
                                 input string what);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
  endtask

  task automatic expect_status(input bit seen, input bit phase_error, input string what);
    logic [7:0] value;
    ring_read(REG_STATUS, value);
    note($sformatf("%s: STATUS %h, SYSREF seen %b, phase error %b", what, value,
                   value[STATUS_SYSREF_SEEN], value[STATUS_PHASE_ERROR]));
    if (value[STATUS_SYSREF_SEEN] !== seen)
      fail($sformatf("%s: SYSREF seen is %b, expected %b", what, value[STATUS_SYSREF_SEEN], seen));
    if (value[STATUS_PHASE_ERROR] !== phase_error)
      fail($sformatf("%s: SYSREF phase error is %b, expected %b", what,
                     value[STATUS_PHASE_ERROR], phase_error));
  endtask

  // let a number of SYSREF pulses pass
  task automatic pass_pulses(input int count);
    int target;
    target = sysref_rises + count;
    wait (sysref_rises >= target);
    repeat (SYSREF_PERIOD / 2) @(posedge link_clk);
  endtask

  // move SYSREF by a few link cycles
  task automatic step_phase(input int cycles);
    @(negedge link_clk);
    sysref_shift = sysref_shift + cycles;
    note($sformatf("SYSREF phase moved by %0d link cycles", cycles));
  endtask

  // restart link 0, which copies the configuration
  task automatic relink();
    ring_write(REG_LINK_ENABLE, 8'h00);
    repeat (4) @(posedge ring_clk);
    ring_write(REG_LINK_ENABLE, 8'h01);
    repeat (4) @(posedge ring_clk);
  endtask

  // watchdog
  initial begin
    #(100_000.0);
    fail("watchdog: bench still running after 100 us");
    $display("BENCH FAIL (watchdog)");
    $error("jrx_sysref_tb hung");
    $finish;
  end

  // test sequence
  initial begin : run
    bit later_error;
    bit ignored;

    // hold the pins of func mode
    link_rst_n     = 1'b0;
    emu_rst_n      = 1'b0;
    ring_rst_n     = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    mbist_mode     = 1'b0;
    smp_ready      = 1'b1;
    ring_din       = 8'h00;
    ring_din_valid = 1'b0;
    lane_data      = '0;

    if (!$value$plusargs("mode=%d", sysref_mode) || sysref_mode < 0 || sysref_mode > 2) begin
      fail("give +mode=0, +mode=1 or +mode=2");
      $display("BENCH FAIL (no mode)");
      $error("jrx_sysref_tb: no mode");
      $finish;
    end
    ignored     = (sysref_mode >= 2);
    later_error = (sysref_mode == 0);
    note($sformatf("SYSREF_MODE %0d, K %0d, SYSREF every %0d link cycles, link_clk %0.2f ns",
                   sysref_mode, MF_FRAMES, SYSREF_PERIOD, link_period));

    // release the resets
    repeat (10) @(posedge ring_clk);
    link_rst_n = 1'b1;
    emu_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // configure and copy
    note("configure K and SYSREF_MODE, then enable link 0");
    ring_write(REG_MF_FRAMES, MF_FRAMES);
    ring_write(REG_SYSREF_MODE, 8'(sysref_mode));
    expect_register(REG_MF_FRAMES, MF_FRAMES, "MF_FRAMES");
    expect_register(REG_SYSREF_MODE, 8'(sysref_mode), "SYSREF_MODE");
    ring_write(REG_LINK_ENABLE, 8'h01);
    repeat (4) @(posedge ring_clk);
    expect_status(0, 0, "before SYSREF");

    // first edge sets the phase, steady edges keep it
    note("SYSREF on at a steady phase");
    sysref_on = 1;
    pass_pulses(1);
    expect_status(!ignored, 0, "after the first SYSREF edge");
    pass_pulses(3);
    expect_status(!ignored, 0, "after steady SYSREF edges");

    // a later edge at another phase
    step_phase(3);
    pass_pulses(3);
    expect_status(!ignored, later_error, "after a SYSREF phase step");

    // a new copy lets the next edge set the phase again
    note("restart link 0 with SYSREF at the new phase");
    relink();
    pass_pulses(1);
    expect_status(!ignored, 0, "after the restart");
    pass_pulses(3);
    expect_status(!ignored, 0, "after steady SYSREF edges at the new phase");

    step_phase(7);
    pass_pulses(3);
    expect_status(!ignored, later_error, "after a second SYSREF phase step");

    // stop SYSREF and a restart clears SYSREF seen
    note("SYSREF off and restart link 0");
    sysref_on = 0;
    pass_pulses(0);
    relink();
    expect_status(0, 0, "after a restart without SYSREF");

    note($sformatf("SYSREF rises %0d, link cycles %0d", sysref_rises, link_cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("jrx_sysref_tb failed");
    end
    $finish;
  end

endmodule
