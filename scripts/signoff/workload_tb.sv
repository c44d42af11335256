// Gate-level run of a bench test with latency probe and activity window
`timescale 1ns/1ps

module workload_tb;

  jrx_tb u_tb ();

  // dump the activity window
  real   dump_from_ns;
  real   dump_to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns))
        $fatal(1, "workload: dump_file needs dump_from_ns and dump_to_ns");
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, u_tb.dut);
      $display("workload: dumping from %0.1f ns", dump_from_ns);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $dumpoff;
      $display("workload: dump off at %0.1f ns", $realtime);
    end
  end

  // count link_clk edges
  longint link_edge = 0;

  always @(posedge u_tb.link_clk) link_edge++;

  // Sample mid-cycle, so that a value seen after edge n was loaded at edge n and a write enable
  // seen there acts at edge n + 1.
  bit [3:0]     released = 0;
  int           writes [4] = '{0, 0, 0, 0};

  task automatic observe(int link, logic release_q, logic men, logic [7:0] address, logic [31:0] din);
    if (!released[link] && release_q === 1'b1) begin
      released[link] = 1;
      $display("LATENCY release %0d %0d", link, link_edge);
    end else if (released[link] && writes[link] < 2 && men === 1'b1) begin
      writes[link]++;
      $display("LATENCY write %0d %0d %h data %h", link, link_edge + 1, address, din);
    end
  endtask

  always @(negedge u_tb.link_clk) begin
    observe(0, u_tb.dut.\u_link_control.g_distribution[0].release_q$_DFF_PP0_ .Q,
            u_tb.dut.\g_buffer[0].u_buffer.u_macro .A_MEN, u_tb.dut.\g_buffer[0].u_buffer.u_macro .A_ADDR,
            u_tb.dut.\g_buffer[0].u_buffer.u_macro .A_DIN);
    observe(1, u_tb.dut.\u_link_control.g_distribution[1].release_q$_DFF_PP0_ .Q,
            u_tb.dut.\g_buffer[1].u_buffer.u_macro .A_MEN, u_tb.dut.\g_buffer[1].u_buffer.u_macro .A_ADDR,
            u_tb.dut.\g_buffer[1].u_buffer.u_macro .A_DIN);
    observe(2, u_tb.dut.\u_link_control.g_distribution[2].release_q$_DFF_PP0_ .Q,
            u_tb.dut.\g_buffer[2].u_buffer.u_macro .A_MEN, u_tb.dut.\g_buffer[2].u_buffer.u_macro .A_ADDR,
            u_tb.dut.\g_buffer[2].u_buffer.u_macro .A_DIN);
    observe(3, u_tb.dut.\u_link_control.g_distribution[3].release_q$_DFF_PP0_ .Q,
            u_tb.dut.\g_buffer[3].u_buffer.u_macro .A_MEN, u_tb.dut.\g_buffer[3].u_buffer.u_macro .A_ADDR,
            u_tb.dut.\g_buffer[3].u_buffer.u_macro .A_DIN);
  end

  // take the first set at the port
  int           beats = 0;
  logic [127:0] beat0;

  always @(negedge u_tb.emu_clk) begin
    if (beats < 2 && u_tb.smp_valid === 1'b1 && u_tb.smp_ready === 1'b1) begin
      if (beats == 0) beat0 = u_tb.smp_data;
      else $display("LATENCY set %h %h", beat0, u_tb.smp_data);
      beats++;
    end
  end

  final begin
    for (int j = 0; j < 16; j++) $display("LATENCY map %0d %0d", j, jrx_tb_pkg::lane_map[j]);
  end

endmodule
