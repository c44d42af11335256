// SHADDOCK-JRX top-level testbench
`timescale 1ns/1ps

module jrx_tb;

  import jrx_tb_pkg::*;

  // clocks
  logic    link_clk;
  logic    emu_clk;
  logic    ring_clk;
  realtime link_period;
  realtime emu_half;
  realtime ring_half;
  bit      emu_run;

  // resets
  logic link_rst_n;
  logic emu_rst_n;
  logic ring_rst_n;

  // design ports
  logic [639:0] lane_data;
  logic [3:0]   sync_n;
  logic [127:0] smp_data;
  logic         smp_valid;
  logic         smp_last;
  logic         smp_ready;
  logic         sysref;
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

  jrx_tx_model u_tx (
    .link_clk  (link_clk),
    .sync_n    (sync_n),
    .lane_data (lane_data)
  );

  // register addresses
  localparam int TOP = 0;
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_LINK_ENABLE   = 8'h01;
  localparam logic [7:0] REG_MF_FRAMES     = 8'h02;
  localparam logic [7:0] REG_DECIM_LOW     = 8'h03;
  localparam logic [7:0] REG_DECIM_HIGH    = 8'h04;
  localparam logic [7:0] REG_RELEASE_DELAY = 8'h05;
  localparam logic [7:0] REG_SYSREF_MODE   = 8'h06;
  localparam logic [7:0] REG_LANE_SELECT   = 8'h10;
  localparam logic [7:0] REG_STATUS        = 8'h20;
  localparam logic [7:0] REG_LINK_STATE    = 8'h21;
  localparam logic [7:0] REG_SYNC_STATE    = 8'h22;
  localparam logic [7:0] REG_BIST_STATE    = 8'h23;
  localparam logic [7:0] REG_FILL_SPAN     = 8'h24;
  localparam logic [7:0] PART_ID           = 8'h00;
  localparam logic [7:0] PART_LANE_STATE   = 8'h01;
  localparam logic [7:0] PART_LINK_STATE   = 8'h02;
  localparam logic [7:0] PART_CODE_ERROR   = 8'h03;
  localparam logic [7:0] PART_ILAS_ERROR   = 8'h04;
  localparam logic [7:0] PART_CHAR_ERROR   = 8'h05;
  localparam logic [7:0] PART_DESKEW_ERROR = 8'h06;
  localparam logic [7:0] PART_BIST_STATE   = 8'h07;
  localparam logic [7:0] PART_LANE_ALIGN   = 8'h10;
  localparam logic [7:0] PART_LANE_FILL    = 8'h11;
  localparam logic [7:0] PART_LANE_LID     = 8'h12;
  localparam logic [7:0] PART_LANE_FCHK    = 8'h13;

  localparam bit [7:0] STATUS_OVERFLOW    = 8'h01;
  localparam bit [7:0] STATUS_MARK_ERROR  = 8'h02;
  localparam bit [7:0] STATUS_ALIGN_ERROR = 8'h04;
  localparam bit [7:0] STATUS_RELEASED    = 8'h08;
  localparam bit [7:0] STATUS_SYSREF_SEEN = 8'h10;
  localparam bit [7:0] STATUS_PHASE_ERROR = 8'h20;
  localparam bit [7:0] STATUS_SYNC_LOST   = 8'h40;

  // bench state
  jrx_model model;
  longint   link_cycle;
  longint   ring_cycle;
  longint   emu_cycle;
  bit [3:0] link_enable;
  int       reg_mf_frames;
  int       reg_decim_low;
  int       reg_decim_high;
  int       reg_release_delay;
  int       reg_sysref_mode;
  int       frames;
  int       decimation;
  int       ready_mode;
  int       ready_percent;
  bit       checks_on;

  // generate the clocks
  initial begin
    link_clk = 1'b0;
    emu_clk = 1'b0;
    ring_clk = 1'b0;
  end

  initial begin : settings
    int unsigned value;
    real period;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", value)) run_seed = value;
    period = 7.5;
    if ($value$plusargs("period_ns=%f", period)) ;
    link_period = period;
    void'($urandom(run_seed));
    sample_seed = $urandom();
    emu_half = 10.0 + 0.001 * $urandom_range(5, 1);
    ring_half = 20.0 + 0.001 * $urandom_range(9, 3);
    fork
      begin
        #(0.37 + 0.011 * $urandom_range(90, 0));
        forever #(link_period / 2.0) link_clk = ~link_clk;
      end
      begin
        #(1.93 + 0.013 * $urandom_range(90, 0));
        forever begin
          #(emu_half);
          if (emu_clk) emu_clk = 1'b0;
          else if (emu_run) emu_clk = 1'b1;
        end
      end
      begin
        #(5.11 + 0.017 * $urandom_range(90, 0));
        forever #(ring_half) ring_clk = ~ring_clk;
      end
    join_none
  end

  // count link cycles
  longint link_reset_end;

  realtime link_edge_time;

  always @(posedge link_clk) begin
    link_cycle++;
    link_edge_time = $realtime;
  end

  always @(posedge link_rst_n) link_reset_end = link_cycle;

  // clear the expected SYNC_LOST at once, as link_rst_n does
  always @(negedge link_rst_n) if (model != null) model.link_reset();

  // drive SYSREF
  bit     sysref_on;
  int     sysref_period;
  longint sysref_edge;
  longint sysref_shift;

  // SYSREF and the transmitter's multiframes count from the link cycle at
  // which the running test's reset began, so that a test that follows
  // another in one run sees them as it does alone.
  longint origin_cycle;

  // A test may also hold sysref high, or place pulses of its own. The first
  // placed pulse is sampled high at edge sysref_pulse_edge, and another
  // follows every sysref_pulse_period edges (0 for a single pulse).
  bit     sysref_hold;
  longint sysref_pulse_edge;
  int     sysref_pulse_period;

  always @(negedge link_clk) begin
    longint phase;
    longint placed;
    phase = (link_cycle - origin_cycle + sysref_shift) % sysref_period;
    placed = link_cycle + 1 - sysref_pulse_edge;
    if (placed == 1 && sysref_pulse_period > 0) sysref_pulse_edge += sysref_pulse_period;
    if ((sysref_on && phase < 2) || placed == 0 || placed == 1 || sysref_hold) begin
      if (!sysref) sysref_edge = link_cycle + 1;
      sysref <= 1'b1;
    end else begin
      sysref <= 1'b0;
    end
  end

  // check SYNC~
  bit     check_lmfc_phase;
  int     lmfc_checks;
  longint copy_cycle;
  bit [3:0] sync_seen;
  longint sync_low_from [4];
  int     sync_pulses;
  int     sync_rises;
  longint sync_rise_cycle;
  longint sync_drop_until;
  int     sync_drops;

  // Let sync_n fall for the next cycles, as a restart or a loss of sync does.
  function automatic void allow_sync_drop(longint cycles);
    if (link_cycle + cycles > sync_drop_until) sync_drop_until = link_cycle + cycles;
  endfunction

  always @(negedge link_clk) begin
    bit [3:0] now;
    bit rose;
    int length;
    now = sync_n;
    rose = 0;
    if (checks_on && link_rst_n === 1'b1) begin
      for (int k = 0; k < 4; k++) begin
        if (sync_seen[k] && !now[k]) sync_low_from[k] = link_cycle;

        // A deasserted sync_n falls only at a restart, a disable, a reset or
        // a loss of code-group sync, each of which the bench announces.
        if (sync_seen[k] && !now[k] && link_enable[k]) begin
          sync_drops++;
          if (link_cycle > sync_drop_until)
            fail($sformatf("sync_n[%0d] fell with no restart, reset or loss of sync", k));
        end
        if (!sync_seen[k] && now[k]) begin
          rose = 1;
          if (!link_enable[k])
            fail($sformatf("sync_n[%0d] deasserted while link %0d is disabled", k, k));
          if (sync_low_from[k] >= 0) begin
            length = int'(link_cycle - sync_low_from[k]);
            sync_pulses++;
            if (length < frames / 2 || length < 5)
              fail($sformatf("sync_n[%0d] asserted for %0d cycles, below one multiframe (%0d)",
                             k, length, frames / 2));
          end
        end
      end
      if (rose) begin
        sync_rises++;
        sync_rise_cycle = link_cycle;
        for (int k = 0; k < 4; k++)
          if (link_enable[k] && !now[k])
            fail($sformatf("sync_n %b: enabled links %b not deasserted together", now,
                           link_enable));
        if (check_lmfc_phase && sysref_edge > copy_cycle) begin
          lmfc_checks++;
          note($sformatf("sync_n deasserted %0d cycles after the SYSREF edge, K = %0d",
                         link_cycle - sysref_edge, frames));
        end
        if (check_lmfc_phase && sysref_edge > copy_cycle &&
            ((link_cycle - sysref_edge - 4) % (frames / 2)) != 0)
          fail($sformatf("sync_n deasserted at edge %0d, SYSREF edge %0d, K = %0d: not on an LMFC edge",
                         link_cycle, sysref_edge, frames));
      end
    end
    if (link_rst_n !== 1'b1) for (int k = 0; k < 4; k++) sync_low_from[k] = -1;
    sync_seen = now;
  end

  // Hold the BIST pins at 0 in func mode, and steady once a BIST has finished.
  bit func_since_reset;
  bit bist_finished;
  bit bist_failed;

  always @(negedge link_clk) begin
    if (link_rst_n !== 1'b1) begin
      func_since_reset = (mbist_mode === 1'b0);
      bist_finished = 0;
    end else if (checks_on) begin
      if (mbist_mode !== 1'b0) func_since_reset = 0;
      if (func_since_reset && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
        fail($sformatf("mbist_done %b and mbist_fail %b in func mode", mbist_done, mbist_fail));
      if (bist_finished && (mbist_done !== 1'b1 || mbist_fail !== bist_failed))
        fail($sformatf("mbist_done %b and mbist_fail %b changed after the BIST finished with fail %b",
                       mbist_done, mbist_fail, bist_failed));
      if (!bist_finished && mbist_done === 1'b1) begin
        bist_finished = 1;
        bist_failed = mbist_fail;
      end
    end
  end

  // take and check the sample beats
  logic [127:0] first_beat;
  bit           have_first;
  bit           hold_pending;
  logic [127:0] held_data;
  logic         held_last;
  int           beats;
  int           window_sets;
  bit           window_open;
  realtime      window_first;
  realtime      window_last;
  realtime      last_set_time;
  int           idle_beats;

  function automatic bit next_ready();
    case (ready_mode)
      0, 3: return 1'b1;
      1: return ($urandom_range(99, 0) < ready_percent);
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge emu_clk) begin
    emu_cycle++;
    if (emu_rst_n !== 1'b1) begin
      if (checks_on && smp_valid !== 1'b0) fail("smp_valid is not 0 during emu_rst_n");
      have_first = 0;
      hold_pending = 0;
    end else if (checks_on) begin
      if (hold_pending && (smp_valid !== 1'b1 || smp_data !== held_data ||
                           smp_last !== held_last))
        fail("sample beat changed while smp_valid was 1 and smp_ready 0");
      if ($isunknown(smp_valid)) fail("smp_valid is unknown");
      if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
        beats++;
        if (!have_first) begin
          if (smp_last !== 1'b0) fail("beat with smp_last = 1 where beat 0 of a set was due");
          first_beat = smp_data;
          have_first = 1;
          if (ready_mode == 3) ready_mode = 2;
        end else begin
          if (smp_last !== 1'b1) fail("beat with smp_last = 0 where beat 1 of a set was due");
          have_first = 0;
          model.check_set({smp_data, first_beat});
          last_set_time = $realtime;
          if (window_open) begin
            if (window_sets == 0) window_first = $realtime;
            window_last = $realtime;
            window_sets++;
          end
        end
      end
      hold_pending = (smp_valid === 1'b1 && smp_ready === 1'b0);
      held_data = smp_data;
      held_last = smp_last;
    end
    smp_ready <= next_ready();
  end

  // Check smp_valid just after each emu_rst_n assertion, because the port
  // must drop it at once and with emu_clk stopped.
  always @(negedge emu_rst_n) begin
    #0.2;
    if (checks_on && smp_valid !== 1'b0) fail("smp_valid did not drop at emu_rst_n");
  end

  // master the register ring
  typedef struct {
    bit         write;
    int         hop;
    logic [7:0] address;
    logic [7:0] data;
  } ring_request_t;

  typedef struct {
    logic [7:0] bytes [$];
    longint     cycle;
  } ring_packet_t;

  logic [9:0]   ring_queue [$];
  longint       ring_headers [$];
  ring_packet_t ring_received [$];
  logic [7:0]   ring_run [$];
  longint       ring_run_cycle;

  always @(posedge ring_clk) begin
    logic [9:0] entry;
    ring_packet_t packet;
    ring_cycle++;

    // collect bytes that left in the last cycle
    if (ring_rst_n !== 1'b1) begin
      if (checks_on && ring_dout_valid === 1'b1) fail("ring_dout_valid is 1 during ring_rst_n");
      ring_run.delete();
    end else if (ring_dout_valid === 1'b1) begin
      if (ring_run.size() == 0) ring_run_cycle = ring_cycle - 1;
      ring_run.push_back(ring_dout);
    end else if (ring_run.size() > 0) begin
      while (ring_run.size() > 0) begin
        packet.bytes.delete();
        packet.cycle = ring_run_cycle;
        for (int i = 0; i < 4 && ring_run.size() > 0; i++) packet.bytes.push_back(ring_run.pop_front());
        ring_received.push_back(packet);
        ring_run_cycle += 4;
      end
    end

    // drive the next byte
    if (ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
      ring_din <= entry[7:0];
      ring_din_valid <= entry[8];
      if (entry[9]) ring_headers.push_back(ring_cycle);
    end else begin
      ring_din <= 8'($urandom());
      ring_din_valid <= 1'b0;
    end
  end

  // Check every byte that leaves the ring, valid or not, against the byte
  // that entered six cycles earlier. Only the read data of a packet that a
  // node took is left to the register checks.
  //
  // The top's input register leaves the ring reset at the third edge after
  // ring_rst_n rises (the first in test_mode) and takes no byte until it has
  // seen ring_din_valid at 0, so a byte counts as entered only after such a
  // gap. A byte that did not enter must leave unchanged with ring_dout_valid
  // at 0.
  localparam int RING_HISTORY = 16;

  logic [7:0] ring_in_byte [RING_HISTORY];
  bit         ring_in_valid [RING_HISTORY];
  bit         ring_in_live [RING_HISTORY];
  int         ring_in_position [RING_HISTORY];
  longint     ring_edge;
  longint     ring_reset_edge;
  bit         ring_gap_seen;
  int         ring_bytes_checked;

  always @(posedge ring_clk) begin : ring_dout_check
    int slot;
    int entry;
    int position;
    int head;
    int hop;
    bit write;
    bit complete;
    logic [7:0] address;
    logic [7:0] want;
    logic [7:0] other;
    bit any_header;
    bit dont_care;

    // record the byte the top samples at this edge and whether it enters
    ring_edge++;
    slot = int'(ring_edge % RING_HISTORY);
    ring_in_byte[slot] = ring_din;
    if (ring_rst_n !== 1'b1) begin
      ring_reset_edge = ring_edge;
      ring_gap_seen = 0;
    end
    ring_in_live[slot] = (ring_rst_n === 1'b1) &&
                         (ring_edge - ring_reset_edge >= ((test_mode === 1'b1) ? 1 : 3));
    ring_in_valid[slot] = ring_in_live[slot] && ring_gap_seen && (ring_din_valid === 1'b1);
    if (ring_in_live[slot] && ring_din_valid !== 1'b1) ring_gap_seen = 1;
    if (!ring_in_valid[slot]) ring_in_position[slot] = -1;
    else if (ring_in_position[int'((ring_edge - 1) % RING_HISTORY)] < 0) ring_in_position[slot] = 0;
    else ring_in_position[slot] = (ring_in_position[int'((ring_edge - 1) % RING_HISTORY)] + 1) % 4;

    // compare what leaves with the byte of six edges ago
    entry = int'((ring_edge - 6) % RING_HISTORY);
    position = ring_in_position[entry];
    if (checks_on && ring_edge > 16 && ring_in_live[entry] && ring_edge - 6 > ring_reset_edge) begin
      want = ring_in_byte[entry];
      other = want;
      any_header = 0;
      dont_care = 0;
      if (position >= 0) begin
        head = int'((ring_edge - 6 - position) % RING_HISTORY);
        hop = int'(ring_in_byte[head][6:4]);
        write = ring_in_byte[head][7];
        complete = ring_in_position[int'((ring_edge - 6 - position + 3) % RING_HISTORY)] == 3;
        address = ring_in_byte[int'((ring_edge - 6 - position + 1) % RING_HISTORY)];
        case (position)
          0: begin
            want[6:4] = 3'(hop - 5);
            any_header = !complete;
          end
          2: dont_care = !write && hop <= 4;
          3: if (hop <= 4) begin
            want[0] = 1'b1;
            if (!register_mapped(hop, address) || (write && register_read_only(hop, address)))
              want[1] = 1'b1;
          end
          default: ;
        endcase
      end
      if (ring_dout_valid !== (position >= 0))
        fail($sformatf("ring: ring_dout_valid %b, expected %0d from the byte that entered six cycles earlier",
                       ring_dout_valid, position >= 0));
      else if (!dont_care && ring_dout !== want && !(any_header && ring_dout === other))
        fail($sformatf("ring: ring_dout %h where %h entered six cycles earlier (byte %0d of a packet, expected %h)",
                       ring_dout, other, position, want));
      ring_bytes_checked++;
    end
  end

  function automatic logic [7:0] header(bit write, int hop);
    return {write, 3'(hop), 4'h0};
  endfunction

  function automatic logic [7:0] expected_status(ring_request_t request);
    if (request.hop > 4) return 8'h00;
    if (!register_mapped(request.hop, request.address)) return 8'h03;
    if (request.write && register_read_only(request.hop, request.address)) return 8'h03;
    return 8'h01;
  endfunction

  function automatic bit register_mapped(int hop, logic [7:0] address);
    if (hop == TOP)
      return address <= 8'h06 || (address >= 8'h10 && address <= 8'h1f) ||
             (address >= 8'h20 && address <= 8'h24);
    return address <= 8'h07 || (address >= 8'h10 && address <= 8'h1f);
  endfunction

  function automatic bit register_read_only(int hop, logic [7:0] address);
    if (hop != TOP) return 1;
    return address == REG_ID || address >= 8'h20;
  endfunction

  // Send packets back to back and return what came out. Headers are marked
  // in the queue so that the latency of each packet can be checked. With
  // release_edge above 0 the ring reset is held on entry, and the task
  // releases it with the packets queued so that the first header enters at
  // that ring_clk edge after the rise, and ring_din_valid is 0 at the edges
  // before it. valid_cycles counts the edges with ring_dout_valid at 1.
  task automatic ring_serve(input ring_request_t requests [$], output logic [7:0] data [$],
                            output logic [7:0] status [$], input bit allow_loss,
                            input int release_edge, output int valid_cycles);
    int waited;
    ring_packet_t packet;
    logic [7:0] want_header;
    data.delete();
    status.delete();
    ring_received.delete();
    ring_headers.delete();

    // Queue on a falling edge and release on the next one, so that the
    // rising edge between them drives the first queued byte.
    if (release_edge > 0) begin
      @(negedge ring_clk);
      for (int i = 1; i < release_edge; i++) ring_queue.push_back({2'b00, 8'($urandom())});
    end
    foreach (requests[i]) begin
      ring_queue.push_back({2'b11, header(requests[i].write, requests[i].hop)});
      ring_queue.push_back({2'b01, requests[i].address});
      ring_queue.push_back({2'b01, requests[i].data});
      ring_queue.push_back({2'b01, 8'h00});
    end
    if (release_edge > 0) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
    waited = 0;
    valid_cycles = 0;
    while (ring_received.size() < requests.size() && waited < 20 + 4 * requests.size()) begin
      @(posedge ring_clk);
      if (ring_dout_valid === 1'b1) valid_cycles++;
      if (ring_queue.size() == 0) waited++;
    end
    if (ring_received.size() < requests.size() && !allow_loss) begin
      fail($sformatf("ring: %0d of %0d packets came back", ring_received.size(),
                     requests.size()));
    end
    foreach (requests[i]) begin
      if (i >= ring_received.size()) begin
        data.push_back(8'h00);
        status.push_back(8'hff);
        continue;
      end
      packet = ring_received[i];
      if (packet.bytes.size() != 4) begin
        if (!allow_loss) fail($sformatf("ring: packet %0d came back with %0d bytes", i,
                                        packet.bytes.size()));
        data.push_back(8'h00);
        status.push_back(8'hff);
        continue;
      end
      want_header = header(requests[i].write, (requests[i].hop - 5) & 7);
      if (packet.bytes[0] !== want_header || packet.bytes[1] !== requests[i].address)
        fail($sformatf("ring: packet %0d came back as %h %h, expected %h %h", i,
                       packet.bytes[0], packet.bytes[1], want_header, requests[i].address));
      if (!allow_loss && i < ring_headers.size() && packet.cycle - ring_headers[i] != 6)
        fail($sformatf("ring: packet %0d took %0d ring cycles, expected 6", i,
                       packet.cycle - ring_headers[i]));
      if ((requests[i].write || requests[i].hop > 4) && packet.bytes[2] !== requests[i].data)
        fail($sformatf("ring: write data of packet %0d changed from %h to %h", i,
                       requests[i].data, packet.bytes[2]));
      data.push_back(packet.bytes[2]);
      status.push_back(packet.bytes[3]);
    end
  endtask

  // One process runs every ring job and its checks. Callers only post the job
  // and wait, because Verilator copies a task into each caller and the bench
  // would otherwise take many minutes to compile.
  ring_request_t ring_job [$];
  bit            ring_job_loss;
  int            ring_job_release_edge;
  int            ring_job_valid_cycles;
  bit            ring_job_single;
  logic [7:0]    ring_job_want_status;
  bit            ring_job_compare;
  logic [7:0]    ring_job_want;
  logic [7:0]    ring_job_mask;
  string         ring_job_what;
  logic [7:0]    ring_job_data [$];
  logic [7:0]    ring_job_status [$];
  int            ring_jobs_posted;
  int            ring_jobs_done;

  initial begin
    ring_jobs_posted = 0;
    ring_jobs_done = 0;
    ring_job_release_edge = 0;
    forever begin
      wait (ring_jobs_posted != ring_jobs_done);
      ring_serve(ring_job, ring_job_data, ring_job_status, ring_job_loss, ring_job_release_edge,
                 ring_job_valid_cycles);
      ring_job_release_edge = 0;
      if (ring_job_single && ring_job_status[0] !== ring_job_want_status)
        fail($sformatf("ring: %s hop %0d address %h returned status %h, expected %h",
                       ring_job[0].write ? "write" : "read", ring_job[0].hop,
                       ring_job[0].address, ring_job_status[0], ring_job_want_status));
      if (ring_job_compare && (ring_job_data[0] & ring_job_mask) !== (ring_job_want & ring_job_mask))
        fail($sformatf("%s: hop %0d register %h reads %h, expected %h (mask %h)", ring_job_what,
                       ring_job[0].hop, ring_job[0].address, ring_job_data[0], ring_job_want,
                       ring_job_mask));
      ring_jobs_done++;
    end
  end

  task automatic ring_post();
    ring_jobs_posted++;
    wait (ring_jobs_posted == ring_jobs_done);
  endtask

  // Release the held ring reset with a burst whose first header enters at
  // edge release_edge after the rise.
  task automatic ring_release_batch(input ring_request_t requests [$], input int release_edge,
                                    input bit allow_loss, output logic [7:0] data [$],
                                    output logic [7:0] status [$], output int valid_cycles);
    wait (ring_jobs_posted == ring_jobs_done);
    ring_job = requests;
    ring_job_loss = allow_loss;
    ring_job_release_edge = release_edge;
    ring_job_single = 0;
    ring_job_compare = 0;
    ring_post();
    data = ring_job_data;
    status = ring_job_status;
    valid_cycles = ring_job_valid_cycles;
  endtask

  task automatic ring_batch(input ring_request_t requests [$], output logic [7:0] data [$],
                            output logic [7:0] status [$], input bit allow_loss = 0);
    wait (ring_jobs_posted == ring_jobs_done);
    ring_job = requests;
    ring_job_loss = allow_loss;
    ring_job_single = 0;
    ring_job_compare = 0;
    ring_post();
    data = ring_job_data;
    status = ring_job_status;
  endtask

  task automatic ring_access(bit write, int hop, logic [7:0] address, logic [7:0] value,
                             output logic [7:0] result, input logic [7:0] want_status = 8'h01);
    wait (ring_jobs_posted == ring_jobs_done);
    ring_job.delete();
    ring_job.push_back('{write, hop, address, value});
    ring_job_loss = 0;
    ring_job_single = 1;
    ring_job_want_status = want_status;
    ring_job_compare = 0;
    ring_post();
    result = ring_job_data[0];
  endtask

  task automatic ring_write(int hop, logic [7:0] address, logic [7:0] value);
    logic [7:0] result;
    ring_access(1, hop, address, value, result);
  endtask

  task automatic ring_read(int hop, logic [7:0] address, output logic [7:0] result);
    ring_access(0, hop, address, 8'h00, result);
  endtask

  task automatic expect_register(int hop, logic [7:0] address, logic [7:0] want,
                                 logic [7:0] mask, string what);
    wait (ring_jobs_posted == ring_jobs_done);
    ring_job.delete();
    ring_job.push_back('{0, hop, address, 8'h00});
    ring_job_loss = 0;
    ring_job_single = 1;
    ring_job_want_status = 8'h01;
    ring_job_compare = 1;
    ring_job_want = want;
    ring_job_mask = mask;
    ring_job_what = what;
    ring_post();
  endtask

  // write the configuration
  task automatic write_configuration(bit use_map);
    ring_request_t requests [$];
    logic [7:0] data [$];
    logic [7:0] status [$];
    requests.push_back('{1, TOP, REG_MF_FRAMES, 8'(reg_mf_frames)});
    requests.push_back('{1, TOP, REG_DECIM_LOW, 8'(reg_decim_low)});
    requests.push_back('{1, TOP, REG_DECIM_HIGH, 8'(reg_decim_high)});
    requests.push_back('{1, TOP, REG_RELEASE_DELAY, 8'(reg_release_delay)});
    requests.push_back('{1, TOP, REG_SYSREF_MODE, 8'(reg_sysref_mode)});
    for (int j = 0; j < 16; j++)
      requests.push_back('{1, TOP, REG_LANE_SELECT + 8'(j), 8'(use_map ? lane_map[j] : j)});
    ring_batch(requests, data, status);
    foreach (status[i])
      if (status[i] !== 8'h01) fail($sformatf("configuration write %0d returned status %h", i,
                                              status[i]));
  endtask

  // Write LINK_ENABLE and tell the model and the transmitter what it does.
  task automatic set_link_enable(bit [3:0] mask);
    bit [3:0] rising;
    bit [3:0] falling;
    rising = mask & ~link_enable;
    falling = link_enable & ~mask;
    if (rising != 0) begin
      frames = frames_from_register(reg_mf_frames);
      decimation = decimation_from_registers(reg_decim_low, reg_decim_high);
      tx_frames = frames;
      tx_restarts++;
    end
    link_enable = mask;
    if (falling != 0) model.disable_links(falling);

    // The copy lands somewhere inside the write, so no SYSREF edge before
    // the write has returned can be known to act on the new settings.
    if (rising != 0) copy_cycle = 64'h7fff_ffff_ffff_ffff;
    sync_drop_until = 64'h7fff_ffff_ffff_ffff;
    ring_write(TOP, REG_LINK_ENABLE, {4'h0, mask});
    sync_drop_until = link_cycle;
    allow_sync_drop(20);
    if (rising != 0) begin
      model.restart(mask, frames, decimation, $realtime + 100.0);
      model.link_enable_rise();
      copy_cycle = link_cycle;
    end
    note($sformatf("LINK_ENABLE = %b (K = %0d, D = %0d)", mask, frames, decimation));
  endtask

  task automatic restart_links(bit [3:0] mask);
    if (link_enable != 0) set_link_enable(4'h0);
    set_link_enable(mask);
  endtask

  // Poll STATUS until the release is seen.
  task automatic wait_release(int timeout_us = 60);
    logic [7:0] value;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    repeat (8) @(posedge ring_clk);
    forever begin
      ring_read(TOP, REG_STATUS, value);
      check_sync_lost(value, "STATUS while waiting for the release");
      if (value[3]) break;
      if ($realtime > limit) begin
        fail($sformatf("no release within %0d us, STATUS %h", timeout_us, value));
        break;
      end
    end
  endtask

  task automatic wait_sets(int count, int timeout_us = 60);
    int target;
    realtime limit;
    target = model.sets_checked + count;
    limit = $realtime + timeout_us * 1000.0;
    while (model.sets_checked < target && $realtime < limit) @(posedge link_clk);
    if (model.sets_checked < target)
      fail($sformatf("%0d of %0d sets arrived within %0d us",
                     model.sets_checked - target + count, count, timeout_us));
  endtask

  task automatic wait_segment(int count, int timeout_us = 60);
    int target;
    realtime limit;
    target = model.restart_segments + 1;
    limit = $realtime + timeout_us * 1000.0;
    while ((model.segments < target || model.seg_sets < count) && $realtime < limit)
      @(posedge link_clk);
    if (model.segments < target || model.seg_sets < count)
      fail($sformatf("no new segment of %0d sets within %0d us (segments %0d, sets %0d)",
                     count, timeout_us, model.segments, model.seg_sets));
  endtask

  task automatic wait_port_idle(int quiet_ns = 2000, int timeout_us = 40);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      #(quiet_ns);
      if ($realtime - last_set_time >= quiet_ns && smp_valid !== 1'b1) break;
      if ($realtime > limit) begin
        fail("sample port never went idle");
        break;
      end
    end
  endtask

  task automatic bring_up(bit [3:0] mask, int mf_frames_value, int decim_value,
                          int release_delay, bit use_map, int sets = 20, int timeout_us = 60);
    reg_mf_frames = mf_frames_value;
    reg_decim_low = decim_value & 8'hff;
    reg_decim_high = (decim_value >> 8) & 4'hf;
    reg_release_delay = release_delay;
    write_configuration(use_map);
    restart_links(mask);
    if (sets > 0) wait_segment(sets, timeout_us);
  endtask

  // compare SYNC_LOST in a STATUS value with the model
  function automatic bit [7:0] sync_lost_want();
    return model.sync_lost ? STATUS_SYNC_LOST : 8'h00;
  endfunction

  function automatic void check_sync_lost(logic [7:0] value, string what);
    if (value[6] !== model.sync_lost)
      fail($sformatf("%s: STATUS %h, expected SYNC_LOST %0d", what, value, model.sync_lost));
  endfunction

  // check the state after a release
  task automatic check_top_state(bit [3:0] mask, bit [7:0] status_want, bit [7:0] status_mask);
    expect_register(TOP, REG_STATUS, status_want | sync_lost_want(),
                    status_mask | STATUS_SYNC_LOST, "STATUS");
    expect_register(TOP, REG_LINK_STATE, {mask, mask}, 8'hff, "LINK_STATE");
    expect_register(TOP, REG_SYNC_STATE, {4'h0, mask}, 8'hff, "SYNC_STATE");
  endtask

  task automatic check_partition(int k, bit check_align);
    ring_request_t requests [$];
    logic [7:0] data [$];
    logic [7:0] status [$];
    logic [7:0] want;
    int delay;
    string name;
    for (int address = 0; address < 8; address++)
      requests.push_back('{0, k + 1, 8'(address), 8'h00});
    for (int address = 8'h10; address < 8'h20; address++)
      requests.push_back('{0, k + 1, 8'(address), 8'h00});
    ring_batch(requests, data, status);
    foreach (requests[i]) begin
      name = $sformatf("partition %0d register %h", k, requests[i].address);
      if (status[i] !== 8'h01) fail($sformatf("%s: status %h", name, status[i]));
      case (requests[i].address)
        PART_ID:           want = 8'h4c;
        PART_LANE_STATE:   want = 8'hff;
        PART_LINK_STATE:   want = 8'h03;
        PART_BIST_STATE:   continue;
        PART_CODE_ERROR, PART_ILAS_ERROR, PART_CHAR_ERROR, PART_DESKEW_ERROR: want = 8'h00;
        default: begin
          int l;
          l = (requests[i].address - 8'h10) / 4;
          case ((requests[i].address - 8'h10) % 4)
            0: begin
              if (!check_align) continue;
              delay = tx_bit_offset[4 * k + l] % 40;
              want = {2'b00, 2'(delay / 10), 4'(delay % 10)};
            end
            1: continue;
            2: want = 8'(4 * k + l);
            default: want = ilas_config_octet(k, l, frames, 13);
          endcase
        end
      endcase
      if (data[i] !== want) fail($sformatf("%s reads %h, expected %h", name, data[i], want));
    end
  endtask

  task automatic lane_fills(int k, output int fill [4]);
    logic [7:0] value;
    for (int l = 0; l < 4; l++) begin
      ring_read(k + 1, PART_LANE_FILL + 8'(4 * l), value);
      fill[l] = value;
    end
  endtask

  // pulse each reset at its minimum length
  task automatic pulse_link_reset();
    link_rst_n = 1'b0;
    model.restart(link_enable, frames, decimation, $realtime);
    #(8 * link_period);
    link_rst_n = 1'b1;
  endtask

  task automatic pulse_emu_reset(bit clock_stopped);
    emu_rst_n = 1'b0;
    model.emu_reset();
    have_first = 0;
    hold_pending = 0;
    if (clock_stopped) #80.0;
    else #(8 * emu_half);
    emu_rst_n = 1'b1;
  endtask

  // Assert ring_rst_n for its minimum length and leave it asserted.
  task automatic hold_ring_reset();
    ring_rst_n = 1'b0;
    model.disable_links(link_enable);
    link_enable = 4'h0;
    reg_mf_frames = 8'h20;
    reg_decim_low = 8'h10;
    reg_decim_high = 8'h00;
    reg_release_delay = 0;
    reg_sysref_mode = 0;
    #(8 * ring_half);
  endtask

  // Pulse ring_rst_n and wait three edges, so that the next packet begins at
  // the fourth edge after the rise or later.
  task automatic pulse_ring_reset();
    hold_ring_reset();
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  // Disable every link and let the port drain, so that transmitter settings
  // can change without corrupting sets that are still checked.
  task automatic quiesce();
    if (link_enable != 0) begin
      set_link_enable(4'h0);
      wait_port_idle(500);
    end
  endtask

  // set up the transmitter lanes
  task automatic lanes_plain();
    for (int j = 0; j < 16; j++) begin
      tx_word_skew[j] = 0;
      tx_bit_offset[j] = 0;
      tx_code_errors[j] = 0;
      tx_char_error[j] = 0;
      tx_fchk_error[j] = 0;
      tx_fault_kind[j] = TX_FAULT_NONE;
      tx_ilas_field[j] = -1;
      tx_ilas_position[j] = -1;
      for (int f = 0; f < TX_ILAS_CODES; f++) tx_ilas_code_position[j][f] = -1;
      tx_cgs_mask[j] = 8'h00;
      tx_cgs_disparity_errors[j] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      tx_cgs_delay[k] = 0;
      tx_ilas_late[k] = 0;
      tx_resync_delay[k] = 0;
    end
  endtask

  task automatic lanes_random(int max_words);
    for (int j = 0; j < 16; j++) begin
      tx_word_skew[j] = $urandom_range(max_words, 0);
      tx_bit_offset[j] = $urandom_range(39, 0);
    end
  endtask

  task automatic board_map(bit permute);
    int permutation [16] = '{2, 0, 5, 1, 4, 3, 9, 6, 7, 13, 8, 10, 15, 11, 14, 12};
    for (int j = 0; j < 16; j++) lane_map[j] = permute ? permutation[j] : j;
  endtask

  // open a steady window
  task automatic open_window();
    window_sets = 0;
    window_open = 1;
  endtask


  // wait for port events
  task automatic wait_set_end();
    do @(posedge emu_clk);
    while (!(smp_valid === 1'b1 && smp_ready === 1'b1 && smp_last === 1'b1));
  endtask

  task automatic wait_first_beat();
    do @(posedge emu_clk);
    while (!(smp_valid === 1'b1 && smp_ready === 1'b1 && smp_last === 1'b0));
  endtask

  task automatic print_window(string name, realtime start, realtime finish);
    $display("FIGURE %s_start_ns %0.1f", name, start);
    $display("FIGURE %s_end_ns %0.1f", name, finish);
  endtask

  task automatic expect_status_bit(bit [7:0] bit_mask, bit want, string what);
    logic [7:0] value;
    ring_read(TOP, REG_STATUS, value);
    if (((value & bit_mask) != 0) != want)
      fail($sformatf("%s: STATUS %h, expected bit mask %h to be %0d", what, value, bit_mask,
                     want));
    if (bit_mask != STATUS_SYNC_LOST) check_sync_lost(value, what);
  endtask

  // run full load on all lanes
  task automatic test_workload();
    real rate;
    realtime start;
    board_map(1);
    lanes_random(6);
    ready_mode = 0;
    bring_up(4'hf, 32, 16, 0, 1, 20);
    check_top_state(4'hf, STATUS_RELEASED,
                    STATUS_RELEASED | STATUS_ALIGN_ERROR | STATUS_MARK_ERROR | STATUS_OVERFLOW);
    note("workload: steady window opens");
    start = $realtime;
    open_window();
    #(25_000.0);
    window_open = 0;
    rate = 0.0;
    if (window_sets > 1) rate = (window_sets - 1) * 1000.0 / (window_last - window_first);
    print_window("workload", start, $realtime);
    $display("FIGURE set_rate_mhz %0.3f", rate);
    if (rate < 16.6) fail($sformatf("set rate %0.3f MHz is below 16.6 MHz", rate));
    if (model.gaps != 0) fail($sformatf("%0d gaps in the sample stream", model.gaps));
    check_top_state(4'hf, STATUS_RELEASED,
                    STATUS_RELEASED | STATUS_ALIGN_ERROR | STATUS_MARK_ERROR | STATUS_OVERFLOW);
  endtask

  // start up with late converters, bit offsets and octet phases
  task automatic startup_phase(string name, int mf_value, int decim_value, int release_delay,
                               int sysref_mode, int sets, int timeout_us = 60);
    logic [7:0] span;
    logic [7:0] value;
    bit status_align;
    int fill [4];
    int low;
    int high;
    note($sformatf("startup: %s", name));
    quiesce();
    reg_sysref_mode = sysref_mode;
    check_lmfc_phase = (sysref_mode != 2);
    bring_up(4'hf, mf_value, decim_value, release_delay, 1, sets, timeout_us);
    if (model.first_index != 0)
      fail($sformatf("%s: first set after the release is set %0d", name, model.first_index));
    expect_register(TOP, REG_MF_FRAMES, 8'(mf_value), 8'hff, "MF_FRAMES read back");
    expect_register(TOP, REG_DECIM_LOW, 8'(decim_value), 8'hff, "DECIM_LOW read back");
    expect_register(TOP, REG_DECIM_HIGH, 8'((decim_value >> 8) & 15), 8'hff, "DECIM_HIGH read back");
    expect_register(TOP, REG_RELEASE_DELAY, 8'(release_delay), 8'hff, "RELEASE_DELAY read back");
    check_top_state(4'hf, STATUS_RELEASED | ((sysref_mode != 2) ? STATUS_SYSREF_SEEN : 8'h00),
                    STATUS_RELEASED | STATUS_MARK_ERROR | STATUS_OVERFLOW |
                    ((sysref_mode != 2) ? STATUS_SYSREF_SEEN : 8'h00));
    ring_read(TOP, REG_STATUS, value);
    check_sync_lost(value, name);
    status_align = value[2];
    low = 255;
    high = 0;
    for (int k = 0; k < 4; k++) begin
      check_partition(k, 1);
      lane_fills(k, fill);
      for (int l = 0; l < 4; l++) begin
        if (fill[l] < low) low = fill[l];
        if (fill[l] > high) high = fill[l];
        for (int m = 0; m < 4; m++) begin
          int measured;
          int skew;
          measured = fill[m] - fill[l];
          skew = tx_word_skew[4 * k + l] - tx_word_skew[4 * k + m];
          if (measured < skew - 1 || measured > skew + 1)
            fail($sformatf("%s: partition %0d fills %0d and %0d of lanes %0d and %0d, skew %0d words",
                           name, k, fill[l], fill[m], l, m, skew));
        end
      end
    end
    ring_read(TOP, REG_FILL_SPAN, span);
    note($sformatf("startup: lane fills from %0d to %0d, FILL_SPAN %0d", low, high, span));

    // The latest lane writes its first word a few edges before the LMFC cycle that starts
    // RELEASE_DELAY, and at most one multiframe before it, so its fill lies within one
    // multiframe above RELEASE_DELAY multiframes of K/2 words.
    if (low < release_delay * frames / 2 + 1 || low > (release_delay + 1) * frames / 2 + 8)
      fail($sformatf("%s: latest lane fill %0d at RELEASE_DELAY = %0d and K = %0d, expected %0d to %0d",
                     name, low, release_delay, frames, release_delay * frames / 2 + 1,
                     (release_delay + 1) * frames / 2 + 8));
    if (span != high - low)
      fail($sformatf("%s: FILL_SPAN %0d, lane fills span %0d", name, span, high - low));
    if ((4 * (high - low) >= frames) != status_align)
      fail($sformatf("%s: ALIGN_ERROR %0d with a fill span of %0d at K = %0d", name,
                     status_align, high - low, frames));
  endtask

  task automatic test_startup();
    int fill_before;
    int fill_after [4];
    sysref_period = 80;
    board_map(1);
    lanes_plain();
    for (int j = 0; j < 16; j++) begin
      tx_bit_offset[j] = (j * 13 + 5) % 40;
      tx_word_skew[j] = $urandom_range(1, 0);
    end
    tx_cgs_delay[1] = 100;
    tx_cgs_delay[3] = 35;
    startup_phase("K = 10, D = 20, links 1 and 3 late to code-group sync", 10, 20, 0, 0, 30);

    quiesce();
    for (int j = 0; j < 16; j++) begin
      tx_bit_offset[j] = (j * 7 + 11 + 10 * (j % 4)) % 40;
      tx_word_skew[j] = $urandom_range(5, 0);
    end
    tx_cgs_delay[1] = 0;
    tx_cgs_delay[3] = 0;
    tx_cgs_delay[0] = 120;
    tx_cgs_delay[2] = 93;
    startup_phase("K = 32, D = 16, links 0 and 2 late to code-group sync", 32, 16, 0, 0, 30);
    lane_fills(0, fill_after);
    fill_before = fill_after[0];

    startup_phase("K = 32, D = 16, RELEASE_DELAY = 2", 32, 16, 2, 0, 20);
    lane_fills(0, fill_after);
    if (fill_after[0] - fill_before != 32)
      fail($sformatf("RELEASE_DELAY = 2 moved the lane fill from %0d to %0d, expected +32",
                     fill_before, fill_after[0]));

    quiesce();
    for (int k = 0; k < 4; k++) tx_cgs_delay[k] = 0;
    tx_cgs_delay[2] = 100;
    startup_phase("MF_FRAMES 0x07 (K = 10), D 12 taken as 16, one-shot SYSREF", 8'h07, 12, 1,
                  1, 20);
    startup_phase("MF_FRAMES 0x3f (K = 32), D = 291, SYSREF ignored", 8'h3f, 291, 0, 2, 6);

    // Run K = 18 so that each bit of K/2 - 1 is seen at 0 and 1, and D at its
    // largest. SYSREF then repeats every 144 cycles, a multiple of 9.
    sysref_period = 144;
    startup_phase("MF_FRAMES 0x13 (K = 18), D = 4095, RELEASE_DELAY = 15", 8'h13, 12'hfff, 15, 0,
                  2, 100);
    sysref_period = 80;
    check_lmfc_phase = 0;
    if (lmfc_checks < 3) fail($sformatf("only %0d SYNC~ edges were checked against SYSREF", lmfc_checks));
  endtask

  // hold lane offsets against ALIGN_ERROR
  task automatic align_case(string name, int mf_value, int lane, int words, int late_link,
                            bit flagged);
    logic [7:0] span;
    int fill [4];
    int reference [4];
    int expected_span;
    note($sformatf("align: %s", name));
    quiesce();
    for (int j = 0; j < 16; j++) begin
      tx_word_skew[j] = 0;
      tx_bit_offset[j] = 13;
    end
    for (int k = 0; k < 4; k++) tx_ilas_late[k] = 0;
    if (lane >= 0) tx_word_skew[lane] = words;
    if (late_link >= 0) tx_ilas_late[late_link] = 1;
    expected_span = (lane >= 0) ? words : frames_from_register(mf_value) / 2;
    if (late_link < 0 && lane < 0) expected_span = 0;
    model.ignore = flagged;
    if (!flagged) model.skip_until_release = 1;
    reg_mf_frames = mf_value;
    write_configuration(1);
    restart_links(4'hf);
    wait_release();
    expect_status_bit(STATUS_ALIGN_ERROR, flagged, name);
    ring_read(TOP, REG_FILL_SPAN, span);
    if (span != expected_span)
      fail($sformatf("%s: FILL_SPAN %0d, expected %0d", name, span, expected_span));
    if (lane >= 0) begin
      lane_fills(lane / 4, fill);
      note($sformatf("align: partition %0d lane fills %p, FILL_SPAN %0d", lane / 4, fill, span));
      if (fill[(lane % 4 + 1) % 4] - fill[lane % 4] != words)
        fail($sformatf("%s: lane fills %p, lane %0d should be %0d words behind", name, fill,
                       lane % 4, words));
    end
    if (late_link >= 0) begin
      lane_fills(late_link, fill);
      lane_fills((late_link + 1) % 4, reference);
      if (reference[0] - fill[0] != expected_span)
        fail($sformatf("%s: late link fill %0d, other link %0d", name, fill[0], reference[0]));
    end
    if (!flagged) begin
      wait_segment(12);
    end else begin
      model.ignore = 0;
      model.skip_until_release = 1;
    end
  endtask

  task automatic test_align();
    board_map(1);
    lanes_plain();
    reg_decim_low = 16;
    align_case("K = 32, lane 6 seven words late", 32, 6, 7, -1, 0);
    align_case("K = 32, lane 6 half a multiframe late", 32, 6, 8, -1, 1);
    align_case("K = 32, lane 6 one multiframe late", 32, 6, 16, -1, 1);
    align_case("K = 32, no offset clears ALIGN_ERROR", 32, -1, 0, -1, 0);
    align_case("K = 32, link 2 one multiframe late", 32, -1, 0, 2, 1);
    align_case("K = 10, lane 9 two words late", 10, 9, 2, -1, 0);
    align_case("K = 10, lane 9 three words late", 10, 9, 3, -1, 1);
    align_case("K = 10, link 1 one multiframe late", 10, -1, 0, 1, 1);
    align_case("K = 10, no offset", 10, -1, 0, -1, 0);
    overflow_cases();
  endtask

  // Hold the release back by fifteen multiframes, then make one link a
  // multiframe late, so that the other lanes fill their deskew buffers.
  // Both rounds delay every lane by the words that bring the fullest lane
  // of the first round to 254, the highest fill that does not overflow.
  // Fifteen multiframes would otherwise overflow every lane or none,
  // depending on where the lane latency puts the first write before the
  // LMFC edge.
  task automatic overflow_cases();
    int base [16];
    int fill [4];
    int extra;
    int want;
    int late;
    int shift;
    logic [7:0] span;
    logic [7:0] value;
    int low;
    int high;
    shift = 0;
    for (int round = 0; round < 3; round++) begin
      late = (round == 2) ? 1 : -1;
      extra = (round == 0) ? 0 : 240;
      if (round == 1) begin
        for (int j = 0; j < 16; j++) if (base[j] + extra - 254 > shift) shift = base[j] + extra - 254;
      end
      note($sformatf("align: K = 32, RELEASE_DELAY = %0d%s, every lane %0d words late", extra / 16,
                     late >= 0 ? ", link 1 one multiframe late" : "", shift));
      quiesce();
      for (int j = 0; j < 16; j++) begin
        tx_word_skew[j] = shift;
        tx_bit_offset[j] = 13;
      end
      for (int k = 0; k < 4; k++) tx_ilas_late[k] = (k == late);
      model.ignore = (late >= 0);
      model.skip_until_release = 1;
      reg_mf_frames = 32;
      reg_release_delay = extra / 16;
      write_configuration(1);
      restart_links(4'hf);
      wait_release();
      low = 255;
      high = 0;
      for (int k = 0; k < 4; k++) begin
        lane_fills(k, fill);
        for (int l = 0; l < 4; l++) begin
          if (round == 0) base[4 * k + l] = fill[l];
          want = base[4 * k + l] - shift + extra + ((k == late || late < 0) ? 0 : 16);
          if (want > 255) want = 255;
          if (fill[l] != want)
            fail($sformatf("overflow: lane %0d of partition %0d holds a fill of %0d, expected %0d",
                           l, k, fill[l], want));
          if (fill[l] < low) low = fill[l];
          if (fill[l] > high) high = fill[l];
        end
        want = 0;
        for (int l = 0; l < 4; l++)
          if (base[4 * k + l] - shift + extra + ((k == late || late < 0) ? 0 : 16) >= 255) want |= 1 << l;
        expect_register(k + 1, PART_DESKEW_ERROR, 8'(want), 8'hff, "DESKEW_ERROR");
      end
      note($sformatf("overflow: lane fills from %0d to %0d", low, high));
      ring_read(TOP, REG_FILL_SPAN, span);
      if (span != high - low) fail($sformatf("overflow: FILL_SPAN %0d, lane fills span %0d", span,
                                             high - low));
      expect_status_bit(STATUS_ALIGN_ERROR, 4 * (high - low) >= 32, "overflow");
      if (late < 0) wait_segment(6);
    end

    note("align: back to RELEASE_DELAY = 0");
    for (int j = 0; j < 16; j++) tx_word_skew[j] = 0;
    tx_ilas_late[1] = 0;
    model.ignore = 0;
    model.skip_until_release = 1;
    reg_release_delay = 0;
    write_configuration(1);
    restart_links(4'hf);
    wait_segment(6);
    for (int k = 0; k < 4; k++) expect_register(k + 1, PART_DESKEW_ERROR, 8'h00, 8'hff,
                                                "DESKEW_ERROR after a restart");
  endtask

  // apply each reset alone and all together
  //
  // Release the held ring reset with a read of address and a write of
  // MF_FRAMES back to back from the first ring_clk edge after the rise. The
  // burst still runs when the ring logic leaves its reset, so it must be
  // dropped whole: nothing leaves with ring_dout_valid at 1 and nothing is
  // written. A read after the gap must answer as usual.
  task automatic ring_read_first_cycle(logic [7:0] address, logic [7:0] want);
    ring_request_t requests [$];
    logic [7:0] data [$];
    logic [7:0] status [$];
    int valid_cycles;
    requests.push_back('{0, TOP, address, 8'h00});
    requests.push_back('{1, TOP, REG_MF_FRAMES, 8'h0a});
    ring_release_batch(requests, 1, 1, data, status, valid_cycles);
    if (valid_cycles != 0)
      fail($sformatf("ring: a burst from the first edge after ring_rst_n rose left with ring_dout_valid at 1 for %0d cycles, expected 0",
                     valid_cycles));
    foreach (requests[i])
      if (status[i] !== 8'hff)
        fail($sformatf("ring: packet %0d of a burst from the first edge after ring_rst_n rose came back with data %h status %h, expected none",
                       i, data[i], status[i]));
    expect_register(TOP, address, want, 8'hff, "read after a dropped burst");
    expect_register(TOP, REG_MF_FRAMES, 8'h20, 8'hff, "MF_FRAMES after a dropped write");
  endtask

  task automatic test_resets();
    realtime offset;
    board_map(0);
    lanes_random(4);
    ready_mode = 1;
    ready_percent = 70;
    bring_up(4'hf, 32, 16, 0, 0, 10);

    for (int phase = 0; phase < 8; phase++) begin
      offset = phase * 15.0 + 0.001 * $urandom_range(999, 0);

      note($sformatf("resets: link_rst_n alone, %0.3f ns after a set", offset));
      wait_set_end();
      #(offset);
      pulse_link_reset();
      expect_register(TOP, REG_LINK_ENABLE, 8'h0f, 8'hff, "LINK_ENABLE after link_rst_n");
      wait_segment(6);

      note($sformatf("resets: emu_rst_n alone, %0.3f ns after a set", offset));
      wait_set_end();
      #(offset);
      ready_mode = 0;
      pulse_emu_reset(0);
      wait_sets(6);
      ready_mode = 1;

      note($sformatf("resets: emu_rst_n alone with emu_clk stopped, %0.3f ns after a set",
                     offset));
      wait_set_end();
      #(offset);
      emu_run = 0;
      #(30.0 + 2.5 * phase);
      pulse_emu_reset(1);
      #(20.0 + 5.0 * phase);
      emu_run = 1;
      wait_sets(6);

      note($sformatf("resets: ring_rst_n alone, %0.3f ns into a packet", offset / 4.0));
      fork
        begin
          ring_request_t requests [$];
          logic [7:0] data [$];
          logic [7:0] status [$];
          requests.push_back('{0, TOP, REG_STATUS, 8'h00});
          ring_batch(requests, data, status, 1);
        end
        begin
          @(posedge ring_clk);
          #(offset / 4.0 + 20.0);
          hold_ring_reset();
        end
      join
      ring_queue.delete();
      ring_read_first_cycle(REG_LINK_ENABLE, 8'h00);
      expect_register(TOP, REG_LINK_ENABLE, 8'h00, 8'hff, "LINK_ENABLE after ring_rst_n");
      expect_register(TOP, REG_MF_FRAMES, 8'h20, 8'hff, "MF_FRAMES after ring_rst_n");
      wait_port_idle(1000);
      set_link_enable(4'hf);
      wait_segment(6);
    end

    for (int round = 0; round < 2; round++) begin
      note($sformatf("resets: all three together, round %0d", round));
      wait_set_end();
      #(round * 27.0);
      link_rst_n = 1'b0;
      emu_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      model.emu_reset();
      have_first = 0;
      model.disable_links(link_enable);
      link_enable = 4'h0;
      ring_queue.delete();
      fork
        begin
          #(8 * link_period);
          link_rst_n = 1'b1;
        end
        begin
          #(8 * emu_half);
          emu_rst_n = 1'b1;
        end
        begin
          #(8 * ring_half);
        end
      join
      ring_read_first_cycle(REG_ID, 8'h4a);
      expect_register(TOP, REG_LINK_ENABLE, 8'h00, 8'hff, "LINK_ENABLE after all resets");
      wait_port_idle(1000);
      set_link_enable(4'hf);
      wait_segment(6);
    end
  endtask

  // flush, disable and reset against the sample port
  task automatic test_flush();
    int count_before;
    board_map(1);
    lanes_random(5);

    note("flush: all links disabled in mid-stream with smp_ready high");
    ready_mode = 0;
    bring_up(4'hf, 32, 16, 0, 1, 30);
    set_link_enable(4'h0);
    wait_port_idle();

    note("flush: all links disabled in mid-stream with smp_ready toggling");
    ready_mode = 1;
    ready_percent = 60;
    set_link_enable(4'hf);
    wait_segment(30);
    set_link_enable(4'h0);
    wait_port_idle();

    note("flush: link_rst_n with beat 1 waiting at the port");
    set_link_enable(4'hf);
    wait_segment(10);
    ready_mode = 3;
    while (ready_mode != 2) @(posedge emu_clk);
    do @(posedge emu_clk); while (!(smp_valid === 1'b1 && smp_last === 1'b1));
    count_before = model.sets_checked;
    pulse_link_reset();
    repeat (10) @(posedge emu_clk);
    ready_mode = 0;
    repeat (4) @(posedge emu_clk);
    if (model.sets_checked != count_before + 1 && model.sets_checked != count_before + 2)
      fail($sformatf("%0d sets finished after link_rst_n, expected the waiting set",
                     model.sets_checked - count_before));
    wait_segment(10);

    note("flush: restart with emu_clk stopped after beat 0");
    ready_mode = 1;
    wait_first_beat();
    emu_run = 0;
    set_link_enable(4'h7);
    set_link_enable(4'hf);
    model.late_start = 1;
    #(4000.0);
    emu_run = 1;
    wait_segment(10);

    note("flush: link_rst_n with emu_clk stopped after beat 0");
    wait_first_beat();
    emu_run = 0;
    pulse_link_reset();
    model.late_start = 1;
    #(4000.0);
    emu_run = 1;
    wait_segment(10);

    note("flush: fifty sets buffered for link 0, then link 0 disabled");
    ready_mode = 0;
    set_link_enable(4'h0);
    wait_port_idle(500);
    ready_mode = 2;
    set_link_enable(4'h1);
    wait_release();
    #(60 * 8 * link_period);
    set_link_enable(4'h0);
    #(2000.0);
    count_before = model.link_sets[0];
    ready_mode = 0;
    wait_port_idle();
    if (model.link_sets[0] - count_before < 50)
      fail($sformatf("%0d sets with link 0 samples after the disable, expected at least 50",
                     model.link_sets[0] - count_before));
    else
      note($sformatf("flush: %0d buffered sets kept link 0 samples", model.link_sets[0] - count_before));

    // The emulator side is seen by the link side within a few cycles, the
    // next marked set follows within a multiframe and a set, and the
    // crossing adds a few emu_clk cycles, so 1 us covers the resume.
    note("flush: emu_rst_n at K = 32 and D = 31, where most sets carry the mark");
    bring_up(4'hf, 32, 31, 0, 1, 10);
    for (int round = 0; round < 8; round++) begin
      realtime released_at;
      realtime limit;
      wait_set_end();
      #(3.0 + 29.0 * round);
      pulse_emu_reset(0);
      released_at = $realtime;
      count_before = model.sets_checked;
      limit = released_at + 5000.0;
      while (model.sets_checked == count_before && $realtime < limit) @(posedge emu_clk);
      note($sformatf("flush: set %0d delivered %0.1f ns after emu_rst_n", model.last_index,
                     last_set_time - released_at));
      if (model.sets_checked == count_before || last_set_time - released_at > 1000.0)
        fail($sformatf("flush: no set within 1 us of emu_rst_n at D = 31 (%0.1f ns)",
                       last_set_time - released_at));
    end
  endtask

  // restart with the reader idle and emu_clk stopped across the flush
  // The port delivers every set, the emulator clock gate closes and the
  // clock stops before LINK_ENABLE is set again. The clock runs again at
  // points before and after the release, and no set of the earlier stream
  // may follow.
  localparam int STOPPED_TRIALS = 8;

  task automatic test_stopped_flush();
    int decimations [2] = '{16, 31};
    int checked_before;
    board_map(1);
    lanes_random(5);
    ready_mode = 0;
    for (int trial = 0; trial < STOPPED_TRIALS; trial++) begin
      realtime stopped_at;
      bit [3:0] mask;
      mask = (trial % 4 == 3) ? 4'h5 : 4'hf;
      note($sformatf("stopped_flush: trial %0d, D = %0d, links %b, clock runs again %s", trial,
                     decimations[trial % 2], mask,
                     (trial / 2) % 4 == 0 ? "200 ns after the restart" :
                     (trial / 2) % 4 == 1 ? "1 us after the restart" :
                     (trial / 2) % 4 == 2 ? "at the release" : "3 us after the release"));
      bring_up(mask, 32, decimations[trial % 2], 0, 1, 40 + 13 * trial);

      // drain the buffers and let the gate close
      set_link_enable(4'h0);
      wait_port_idle();
      #(400.0 + 7.0 * trial);
      emu_run = 0;
      stopped_at = $realtime;
      #(300.0);

      // restart with emu_clk stopped
      checked_before = model.sets_checked;
      set_link_enable(mask);
      model.late_start = 1;
      case ((trial / 2) % 4)
        0: #(200.0);
        1: #(1000.0);
        2: wait_release();
        default: begin
          wait_release();
          #(3000.0);
        end
      endcase
      if (model.sets_checked != checked_before)
        fail($sformatf("stopped_flush: %0d sets delivered with emu_clk stopped",
                       model.sets_checked - checked_before));
      note($sformatf("stopped_flush: emu_clk ran again after %0.1f ns", $realtime - stopped_at));
      emu_run = 1;
      wait_segment(20);
    end
  endtask

  // lose sync, disable and enable links, clear sticky status
  task automatic test_relink();
    logic [7:0] value;
    board_map(1);
    lanes_random(5);
    ready_mode = 0;
    bring_up(4'hf, 32, 16, 0, 1, 20);

    note("relink: code-group sync lost on link 2");
    model.corrupt = 4'b0100;
    allow_sync_drop(400);
    tx_code_errors[9] = 6;
    model.restart(link_enable, frames, decimation, $realtime + 400.0);
    model.lose_sync();
    wait_segment(20);
    check_top_state(4'hf, STATUS_RELEASED, STATUS_RELEASED | STATUS_ALIGN_ERROR);

    note("relink: link 3 disabled, then enabled");
    set_link_enable(4'h7);
    wait_sets(30);
    if (model.seg_zeroed != 4'b1000) fail("link 3 samples did not turn to zero after its disable");
    expect_register(TOP, REG_SYNC_STATE, 8'h07, 8'hff, "SYNC_STATE with link 3 disabled");
    set_link_enable(4'hf);
    wait_segment(20);
    check_top_state(4'hf, STATUS_RELEASED, STATUS_RELEASED | STATUS_ALIGN_ERROR);
    for (int k = 0; k < 4; k++) check_partition(k, 1);

    note("relink: control character in user data on lane 1 of link 0");
    model.corrupt = 4'b0001;
    tx_char_error[1] = 1;
    wait_sets(10);
    expect_register(1, PART_CHAR_ERROR, 8'h02, 8'hff, "CHAR_ERROR after a control character");
    set_link_enable(4'he);
    set_link_enable(4'hf);
    wait_segment(10);
    expect_register(1, PART_CHAR_ERROR, 8'h00, 8'hff, "CHAR_ERROR after a restart");

    note("relink: FCHK error on lane 2 of link 1");
    tx_fchk_error[6] = 1;
    model.ignore = 1;
    set_link_enable(4'hd);
    set_link_enable(4'hf);
    #(6000.0);
    expect_register(2, PART_ILAS_ERROR, 8'h04, 8'hff, "ILAS_ERROR after a bad FCHK");
    tx_fchk_error[6] = 0;
    model.ignore = 0;
    model.skip_until_release = 1;
    set_link_enable(4'hd);
    set_link_enable(4'hf);
    wait_segment(10);
    expect_register(2, PART_ILAS_ERROR, 8'h00, 8'hff, "ILAS_ERROR after a restart");

    test_lanes();
  endtask

  // Put four bad words on one lane of a running link. The loss of
  // code-group sync restarts every link, which comes back up on its own.
  task automatic lose_sync(int lane);
    note($sformatf("sync_lost: four bad words on lane %0d", lane));
    model.corrupt = 4'(1 << (lane / 4));
    allow_sync_drop(400);
    tx_fault_fired[lane] = 0;
    tx_fault_invalid[lane] = 0;
    tx_fault_octet[lane] = $urandom_range(3, 0);
    tx_fault_code[lane] = 10'h000;
    tx_fault_rd[lane] = -1;
    tx_fault_frame_end[lane] = -1;
    tx_fault_words[lane] = 32'b1111;
    tx_fault_kind[lane] = TX_FAULT_CODE;
    model.restart(link_enable, frames, decimation, $realtime + 400.0);
    model.lose_sync();
    wait_segment(10);
    if (!tx_fault_fired[lane]) fail($sformatf("sync_lost: the bad words on lane %0d were never sent", lane));
  endtask

  // record a loss of code-group sync in STATUS
  task automatic test_sync_lost();
    int latency;
    board_map(1);
    lanes_random(4);
    ready_mode = 0;

    note("sync_lost: bring-up with link 2 late to code-group sync");
    tx_cgs_delay[2] = 90;
    bring_up(4'hf, 32, 16, 0, 1, 10);
    tx_cgs_delay[2] = 0;
    expect_status_bit(STATUS_SYNC_LOST, 0, "SYNC_LOST after a bring-up");

    lose_sync(6);
    for (int k = 0; k < 4; k++)
      expect_register(k + 1, PART_CODE_ERROR, 8'h00, 8'hff, "CODE_ERROR after the restart of a loss");
    check_top_state(4'hf, STATUS_RELEASED, STATUS_RELEASED | STATUS_ALIGN_ERROR);
    expect_status_bit(STATUS_SYNC_LOST, 1, "SYNC_LOST after a loss of code-group sync");

    note("sync_lost: ring reset");
    pulse_ring_reset();
    expect_register(TOP, REG_LINK_ENABLE, 8'h00, 8'hff, "sync_lost: LINK_ENABLE after ring_rst_n");
    expect_status_bit(STATUS_SYNC_LOST, 1, "SYNC_LOST after ring_rst_n");
    wait_port_idle(500);
    write_configuration(1);
    set_link_enable(4'hf);
    wait_segment(10);
    expect_status_bit(STATUS_SYNC_LOST, 0, "SYNC_LOST after LINK_ENABLE was set again");

    lose_sync(13);
    expect_status_bit(STATUS_SYNC_LOST, 1, "SYNC_LOST after a second loss");
    note("sync_lost: LINK_ENABLE bit 0 cleared and set again");
    set_link_enable(4'he);
    wait_sets(10);
    expect_status_bit(STATUS_SYNC_LOST, 1, "SYNC_LOST after LINK_ENABLE bit 0 was cleared");
    set_link_enable(4'hf);
    wait_segment(10);
    expect_status_bit(STATUS_SYNC_LOST, 0, "SYNC_LOST after LINK_ENABLE bit 0 was set again");

    // Disable every link first, so that no LINK_ENABLE rise follows the reset.
    lose_sync(3);
    note("sync_lost: link_rst_n with every link disabled");
    set_link_enable(4'h0);
    wait_port_idle(500);
    expect_status_bit(STATUS_SYNC_LOST, 1, "SYNC_LOST with every link disabled");
    pulse_link_reset();
    repeat (4) @(posedge ring_clk);
    expect_status_bit(STATUS_SYNC_LOST, 0, "SYNC_LOST after link_rst_n");

    note("sync_lost: bring-up, disable and restart");
    set_link_enable(4'hf);
    wait_segment(10);
    expect_status_bit(STATUS_SYNC_LOST, 0, "SYNC_LOST after a bring-up from link_rst_n");
    set_link_enable(4'hb);
    wait_sets(20);
    expect_status_bit(STATUS_SYNC_LOST, 0, "SYNC_LOST after link 2 was disabled");
    set_link_enable(4'hf);
    wait_segment(10);
    expect_status_bit(STATUS_SYNC_LOST, 0, "SYNC_LOST after a restart");
    lose_sync(9);
    note("sync_lost: link_rst_n with every link enabled");
    pulse_link_reset();
    wait_segment(10);
    check_top_state(4'hf, STATUS_RELEASED, STATUS_RELEASED | STATUS_ALIGN_ERROR);

    loss_at_enable_rise(latency);
    loss_at_status_read(latency);

    note("sync_lost: user data again");
    model.ignore = 0;
    model.skip_until_release = 1;
    restart_links(4'hf);
    wait_segment(10);
    check_top_state(4'hf, STATUS_RELEASED, STATUS_RELEASED | STATUS_ALIGN_ERROR);
  endtask

  // Sweep a loss of code-group sync on link 0 across the LINK_ENABLE rise of
  // link 3, one link cycle a trial. A loss before the rise is cleared by it,
  // one in the same cycle is not recorded, and one after it finds sync_n
  // asserted, so SYNC_LOST must read 0 after every trial.
  //
  // The loss is timed by its own sync_n fall, measured once. The rise takes
  // effect at the sixth ring_clk edge after the write is queued and, through
  // the two-stage synchronizer, moves sync_n at the third link_clk edge after
  // that. Each trial places the loss against that edge and checks that sync_n
  // falls at the earlier of the two, so the timing is confirmed at the pins.
  localparam int RISE_SWEEP = 8;
  localparam int RISE_LANE = 2;

  task automatic loss_at_enable_rise(output int latency);
    realtime queued;
    realtime link_edge;
    realtime write_at;
    realtime rise_at;
    realtime loss_at;
    realtime fall_at;
    int confirmed;
    logic [7:0] value;
    note($sformatf("sync_lost: loss of code-group sync from %0d link cycles before to %0d after a LINK_ENABLE rise",
                   RISE_SWEEP, RISE_SWEEP));
    quiesce();
    lanes_plain();
    sysref_period = 20;
    bring_up(4'h7, 10, 16, 0, 1, 10);
    model.ignore = 1;

    // time the loss alone
    @(negedge link_clk);
    allow_sync_drop(600);
    tx_code_errors[RISE_LANE] = 4;
    loss_at = $realtime;
    model.lose_sync();
    do @(negedge link_clk); while (sync_n[0] !== 1'b0 && $realtime < loss_at + 2000.0);
    latency = int'(($realtime - loss_at) / link_period);
    note($sformatf("sync_lost: four bad words move sync_n %0d link cycles after they start", latency));
    wait_release();
    expect_status_bit(STATUS_SYNC_LOST, 1, "SYNC_LOST after a loss with link 3 disabled");

    confirmed = 0;
    for (int offset = -RISE_SWEEP; offset <= RISE_SWEEP; offset++) begin
      wait (ring_jobs_posted == ring_jobs_done);
      @(negedge ring_clk);
      queued = $realtime;
      ring_received.delete();
      ring_queue.push_back({2'b01, header(1, TOP)});
      ring_queue.push_back({2'b01, REG_LINK_ENABLE});
      ring_queue.push_back({2'b01, 8'h0f});
      ring_queue.push_back({2'b01, 8'h00});
      link_enable = 4'hf;
      tx_restarts++;
      model.link_enable_rise();
      allow_sync_drop(2000);

      // find the link_clk falling edge after the rise acts
      @(posedge link_clk);
      link_edge = $realtime;
      write_at = queued + 11.0 * ring_half;
      rise_at = link_edge + link_period * ($floor((write_at - link_edge) / link_period) + 3.5);
      loss_at = rise_at + offset * link_period;
      fork
        begin
          #(loss_at - latency * link_period - $realtime);
          tx_code_errors[RISE_LANE] = 4;
        end
        begin
          do @(negedge link_clk); while (sync_n[0] !== 1'b0 && $realtime < queued + 2000.0);
          fall_at = $realtime;
        end
      join
      if (int'((fall_at - ((offset < 0) ? loss_at : rise_at)) / link_period) == 0)
        confirmed++;
      else
        note($sformatf("sync_lost: sync_n fell %0.1f ns after the LINK_ENABLE write was queued, the loss was due at %0.1f ns and the rise at %0.1f ns",
                       fall_at - queued, loss_at - queued, rise_at - queued));
      while (ring_received.size() == 0 && $realtime < queued + 48.0 * ring_half) @(posedge ring_clk);
      if (ring_received.size() != 1 || ring_received[0].bytes.size() != 4 ||
          ring_received[0].bytes[3] !== 8'h01)
        fail($sformatf("sync_lost: the LINK_ENABLE write against a loss %0d link cycles away did not come back with status 01",
                       offset));
      wait_release();
      ring_read(TOP, REG_STATUS, value);
      if (value[6] !== 1'b0)
        fail($sformatf("sync_lost: STATUS %h after a loss %0d link cycles %s a LINK_ENABLE rise, expected SYNC_LOST 0",
                       value, (offset < 0) ? -offset : offset,
                       (offset < 0) ? "before" : (offset == 0) ? "in the cycle of" : "after"));
      set_link_enable(4'h7);
      repeat (4) @(posedge ring_clk);
    end
    note($sformatf("sync_lost: %0d of %0d trials timed at the pins", confirmed, 2 * RISE_SWEEP + 1));
    if (confirmed != 2 * RISE_SWEEP + 1)
      fail($sformatf("sync_lost: only %0d of %0d trials put the loss where it was aimed", confirmed,
                     2 * RISE_SWEEP + 1));
  endtask

  // Sweep a loss of code-group sync on link 0 across the edge at which a
  // STATUS read takes its data (byte 2 entering the top's node), one link
  // cycle a trial, from one link cycle after that edge to READ_SWEEP cycles
  // before it. SYNC_LOST sets at the link_clk edge at which sync_n falls, so
  // each trial counts the ring_clk rising edges from that fall to the
  // sampling edge at the pins. The read must return SYNC_LOST 0 at the first
  // and second edge and 1 from the fourth. Either value passes at the third,
  // where in silicon the first synchronizer stage may miss its first edge.
  //
  // The read is queued behind READ_IDLE idle ring cycles, because the bad
  // words must start about 15 link cycles before the fall they cause.
  localparam int READ_SWEEP = 20;
  localparam int READ_IDLE = 6;

  task automatic loss_at_status_read(int latency);
    realtime queued;
    realtime sample_at;
    realtime link_edge;
    realtime loss_at;
    realtime fall_at;
    realtime set_at;
    realtime ring_gap;
    longint  header_cycle;
    int      edges;
    int      confirmed;
    int      seen [5];
    logic [7:0] value;
    note($sformatf("sync_lost: loss of code-group sync from 1 link cycle after to %0d before the sampling edge of a STATUS read",
                   READ_SWEEP));
    foreach (seen[i]) seen[i] = 0;
    confirmed = 0;
    for (int offset = -1; offset <= READ_SWEEP; offset++) begin

      // queue the read behind idle cycles
      wait (ring_jobs_posted == ring_jobs_done);
      @(negedge ring_clk);
      queued = $realtime;
      header_cycle = ring_cycle + READ_IDLE + 1;
      ring_received.delete();
      repeat (READ_IDLE) ring_queue.push_back({2'b00, 8'($urandom())});
      ring_queue.push_back({2'b01, header(0, TOP)});
      ring_queue.push_back({2'b01, REG_STATUS});
      ring_queue.push_back({2'b01, 8'h00});
      ring_queue.push_back({2'b01, 8'h00});
      sample_at = queued + (2 * READ_IDLE + 9) * ring_half;

      // aim the sync_n fall offset link cycles before the sampling edge
      @(posedge link_clk);
      link_edge = $realtime;
      loss_at = link_edge + link_period * ($floor((sample_at - link_edge) / link_period) - offset + 0.5);
      allow_sync_drop(2000);
      model.lose_sync();
      if (loss_at - latency * link_period < $realtime)
        fail($sformatf("sync_lost: the bad words for a loss %0d link cycles before the read's sampling edge were due before the read was queued",
                       offset));
      fork
        begin
          #(loss_at - latency * link_period - $realtime);
          tx_code_errors[RISE_LANE] = 4;
        end
        begin
          do @(negedge link_clk); while (sync_n[0] !== 1'b0 && $realtime < queued + 2000.0);
          fall_at = $realtime;
        end
      join
      while (ring_received.size() == 0 && $realtime < queued + 60.0 * ring_half) @(posedge ring_clk);
      if (ring_received.size() != 1 || ring_received[0].bytes.size() != 4 ||
          ring_received[0].bytes[3] !== 8'h01 || ring_received[0].cycle != header_cycle + 6) begin
        fail($sformatf("sync_lost: the STATUS read against a loss %0d link cycles away did not come back at ring cycle %0d with status 01",
                       offset, header_cycle + 6));
        value = 8'hxx;
      end else begin
        value = ring_received[0].bytes[2];
      end

      // count the ring edges from the set to the sampling edge
      set_at = fall_at - link_period / 2.0;
      if (sample_at < set_at) edges = 0;
      else edges = int'($floor((sample_at - set_at) / (2.0 * ring_half))) + 1;
      if (int'((fall_at - loss_at) / link_period) == 0) confirmed++;
      else note($sformatf("sync_lost: sync_n fell %0.1f ns after the read was queued, aimed at %0.1f ns",
                          fall_at - queued, loss_at - queued));

      // Judge no trial whose set lands within 50 ps of a ring_clk edge, since
      // the simulator orders such edges by chance.
      ring_gap = (sample_at - set_at) - 2.0 * ring_half * $floor((sample_at - set_at) / (2.0 * ring_half));
      if (ring_gap < 0.05 || ring_gap > 2.0 * ring_half - 0.05) begin
        note($sformatf("sync_lost: SYNC_LOST set %0.3f ns from a ring_clk edge, trial not judged", ring_gap));
      end else begin
        if (edges < 5) seen[edges]++;
        if ((edges <= 2 && value[6] !== 1'b0) || (edges >= 4 && value[6] !== 1'b1))
          fail($sformatf("sync_lost: STATUS %h read at the ring_clk edge %0.1f ns after SYNC_LOST set (edge %0d after it), expected SYNC_LOST %0d",
                         value, sample_at - set_at, edges, edges >= 4));
      end

      // clear SYNC_LOST with the rise of link 3
      set_link_enable(4'hf);
      wait_release();
      set_link_enable(4'h7);
      repeat (4) @(posedge ring_clk);
    end
    note($sformatf("sync_lost: %0d of %0d trials timed at the pins, reads at ring edges 0 to 4 after the set: %0d %0d %0d %0d %0d",
                   confirmed, READ_SWEEP + 2, seen[0], seen[1], seen[2], seen[3], seen[4]));
    if (confirmed != READ_SWEEP + 2)
      fail($sformatf("sync_lost: only %0d of %0d reads met a loss where it was aimed", confirmed,
                     READ_SWEEP + 2));
    if (seen[1] == 0 || seen[2] == 0 || seen[3] == 0 || seen[4] == 0)
      fail("sync_lost: the sweep missed a read at the first to fourth ring_clk edge after SYNC_LOST set");
  endtask

  // make requests meet
  task automatic test_collide();
    int count_before;
    int gaps_before;
    board_map(1);
    lanes_random(4);
    ready_mode = 0;
    bring_up(4'hf, 32, 16, 0, 1, 10);

    note("collide: DECIM_LOW written while the links run");
    ring_write(TOP, REG_DECIM_LOW, 8'h20);
    reg_decim_low = 8'h20;
    expect_register(TOP, REG_DECIM_LOW, 8'h20, 8'hff, "DECIM_LOW read back at once");
    wait_sets(40);
    set_link_enable(4'h7);
    set_link_enable(4'hf);
    wait_segment(10);
    if (model.seg_decimation != 32) fail("decimation did not change at the copy");

    note("collide: LINK_ENABLE bit set during ILAS");
    reg_release_delay = 2;
    write_configuration(1);
    set_link_enable(4'h0);
    wait_port_idle(500);
    set_link_enable(4'h3);
    do @(negedge link_clk); while (sync_n[0] !== 1'b1);
    @(posedge link_clk);
    set_link_enable(4'hf);
    wait_segment(10);
    if (model.seg_enabled != 4'hf) fail("the segment after the second enable lacks links");

    note("collide: restart while sets wait in the crossing buffers");
    ready_mode = 2;
    #(40 * 8 * link_period);
    set_link_enable(4'h7);
    set_link_enable(4'hf);
    #(1000.0);
    ready_mode = 0;
    wait_segment(10);

    note("collide: emu_clk stopped past a full buffer");
    gaps_before = model.gaps;
    model.gap_allowed = 1;
    wait_set_end();
    count_before = model.sets_checked;
    emu_run = 0;
    #(200 * decimation / 2 * link_period);
    note($sformatf("collide: emu_clk restarts after %0d sets were due, last set %0d",
                   200, model.last_index));
    emu_run = 1;
    wait_sets(300);
    note($sformatf("collide: %0d sets since the stop, last set %0d, gaps %0d",
                   model.sets_checked - count_before, model.last_index, model.gaps - gaps_before));
    model.gap_allowed = 0;
    if (model.gaps != gaps_before + 1)
      fail($sformatf("%0d gaps after the stop, expected one", model.gaps - gaps_before));
    expect_status_bit(STATUS_OVERFLOW, 1, "OVERFLOW after an emulator stop");
    set_link_enable(4'h7);
    set_link_enable(4'hf);
    wait_segment(10);
    expect_status_bit(STATUS_OVERFLOW, 0, "OVERFLOW after a restart");

    copy_after_link_reset(8'h30);
    copy_write_sweep();
  endtask

  // Sweep a DECIM_LOW write across the copy at the end of link_rst_n, one
  // link cycle a trial, from just before the rise to the fourth ring_clk edge
  // after it, with every link enabled. The write takes effect at the sixth
  // ring_clk edge after it is queued. One that lands before the rise must act
  // at that copy, and one at the third edge after the rise or later must wait
  // for the next. One at the first or second edge falls in the window in
  // which software may write no configuration register, so its sets are not
  // checked until a LINK_ENABLE bit is cleared and set again.
  localparam int COPY_SWEEP_FIRST = -2;
  localparam int COPY_SWEEP_LAST = 20;

  task automatic copy_write_sweep();
    realtime queued;
    realtime write_at;
    realtime rise_delay;
    logic [7:0] value;
    int edges_after;
    int old_decimation;
    int new_decimation;
    int want_decimation;
    int counts [3];
    note($sformatf("collide: DECIM_LOW written at %0d points across the copy at the end of link_rst_n",
                   COPY_SWEEP_LAST - COPY_SWEEP_FIRST + 1));
    for (int c = 0; c < 3; c++) counts[c] = 0;
    for (int m = COPY_SWEEP_FIRST; m <= COPY_SWEEP_LAST; m++) begin
      value = (reg_decim_low == 8'h30) ? 8'h20 : 8'h30;
      old_decimation = decimation;
      new_decimation = decimation_from_registers(value, reg_decim_high);
      wait (ring_jobs_posted == ring_jobs_done);

      // Let link_rst_n rise m link cycles and a fraction before the write.
      @(negedge ring_clk);
      queued = $realtime;
      write_at = queued + 11.0 * ring_half;
      rise_delay = 11.0 * ring_half - m * link_period + 1.3;
      edges_after = 0;
      for (int i = 1; i <= 6; i++)
        if ((2 * i - 1) * ring_half > rise_delay) edges_after++;
      ring_received.delete();
      ring_queue.push_back({2'b01, header(1, TOP)});
      ring_queue.push_back({2'b01, REG_DECIM_LOW});
      ring_queue.push_back({2'b01, value});
      ring_queue.push_back({2'b01, 8'h00});
      link_rst_n = 1'b0;
      if (edges_after == 0) begin
        reg_decim_low = value;
        decimation = new_decimation;
      end
      model.ignore = (edges_after == 1 || edges_after == 2);
      model.restart(link_enable, frames, decimation, $realtime);
      #(rise_delay);
      link_rst_n = 1'b1;
      reg_decim_low = value;
      while ($realtime < write_at + 8 * 2.0 * ring_half) @(posedge ring_clk);
      if (ring_received.size() != 1 || ring_received[0].bytes.size() != 4 ||
          ring_received[0].bytes[3] !== 8'h01)
        fail($sformatf("collide: the DECIM_LOW write %0.1f ns %s the rise of link_rst_n did not come back with status 01",
                       (write_at > queued + rise_delay) ? write_at - queued - rise_delay : queued + rise_delay - write_at,
                       (write_at > queued + rise_delay) ? "after" : "before"));
      expect_register(TOP, REG_DECIM_LOW, value, 8'hff, "DECIM_LOW after a write near the end of link_rst_n");

      // judge the copy at the end of the reset outside the barred window
      if (edges_after == 0 || edges_after >= 3) begin
        want_decimation = (edges_after == 0) ? new_decimation : old_decimation;
        wait_segment(10);
        if (model.seg_decimation != want_decimation)
          fail($sformatf("collide: DECIM_LOW written %s link_rst_n rose: the links run at D = %0d, expected D = %0d from the copy at the end of the reset",
                         (edges_after == 0) ? "before" : $sformatf("at ring_clk edge %0d after", edges_after),
                         model.seg_decimation, want_decimation));
      end
      counts[(edges_after == 0) ? 0 : (edges_after <= 2) ? 1 : 2]++;

      // follow the rule for software where the copy did not take the write
      if (edges_after != 0) begin
        if (model.ignore) wait_release();
        model.ignore = 0;
        model.skip_until_release = 1;
        set_link_enable(4'he);
        set_link_enable(4'hf);
        wait_segment(10);
        if (model.seg_decimation != new_decimation)
          fail($sformatf("collide: DECIM_LOW written at ring_clk edge %0d after link_rst_n rose: the links run at D = %0d after a LINK_ENABLE bit was set again, expected D = %0d",
                         edges_after, model.seg_decimation, new_decimation));
      end
    end
    note($sformatf("collide: DECIM_LOW writes before the rise of link_rst_n %0d, at its first two ring_clk edges %0d, later %0d",
                   counts[0], counts[1], counts[2]));
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0)
      fail("collide: the sweep of DECIM_LOW writes missed a side of the copy at the end of link_rst_n");
  endtask

  // Write DECIM_LOW at the second ring_clk edge after link_rst_n rises, with
  // every link enabled. The copy at the end of the reset comes 4 to 5 link
  // cycles after the rise, so the write lands just after it, inside the two
  // ring cycles in which software may write no configuration register. The
  // copy may then hold some bits old and some new, so the sets are not
  // checked until the rule is followed: clear a LINK_ENABLE bit and set it
  // again. The links must then run with the new value.
  task automatic copy_after_link_reset(logic [7:0] value);
    longint rise_cycle;
    int want_decimation;
    note($sformatf("collide: DECIM_LOW = %h written just after the copy at the end of link_rst_n",
                   value));
    model.ignore = 1;
    wait (ring_jobs_posted == ring_jobs_done);

    // Queue the write on a falling edge and let link_rst_n rise four falling
    // edges later, so that the write takes effect at the second rising edge
    // after the rise.
    @(negedge ring_clk);
    ring_received.delete();
    ring_queue.push_back({2'b01, header(1, TOP)});
    ring_queue.push_back({2'b01, REG_DECIM_LOW});
    ring_queue.push_back({2'b01, value});
    ring_queue.push_back({2'b01, 8'h00});
    link_rst_n = 1'b0;
    model.restart(link_enable, frames, decimation, $realtime);
    repeat (4) @(negedge ring_clk);
    link_rst_n = 1'b1;
    rise_cycle = link_cycle;
    repeat (2) @(posedge ring_clk);
    reg_decim_low = value;
    note($sformatf("collide: DECIM_LOW written at the second ring_clk edge after link_rst_n rose, %0d link_clk edges after the rise",
                   link_cycle - rise_cycle));
    repeat (8) @(posedge ring_clk);
    if (ring_received.size() != 1 || ring_received[0].bytes.size() != 4 ||
        ring_received[0].bytes[3] !== 8'h01)
      fail("collide: the DECIM_LOW write at the end of link_rst_n did not come back with status 01");
    expect_register(TOP, REG_DECIM_LOW, value, 8'hff, "DECIM_LOW after a write at the end of link_rst_n");

    // follow the rule for software
    model.ignore = 0;
    model.skip_until_release = 1;
    set_link_enable(4'he);
    set_link_enable(4'hf);
    wait_segment(10);
    want_decimation = decimation_from_registers(value, reg_decim_high);
    if (model.seg_decimation != want_decimation)
      fail($sformatf("collide: the links run at D = %0d while DECIM_LOW reads %h (D = %0d)",
                     model.seg_decimation, value, want_decimation));
    expect_register(TOP, REG_DECIM_LOW, value, 8'hff, "DECIM_LOW after a LINK_ENABLE bit was set again");
  endtask

  // exercise the register ring
  task automatic test_ring();
    ring_request_t requests [$];
    logic [7:0] data [$];
    logic [7:0] status [$];
    logic [7:0] want [$];
    logic [7:0] value;
    logic [7:0] raw [$];
    int length;
    sysref_on = 0;
    #(200.0);

    note("ring: reset values");
    requests.delete();
    want.delete();
    for (int a = 0; a <= 8'h24; a++) begin
      if (!register_mapped(TOP, 8'(a))) continue;
      requests.push_back('{0, TOP, 8'(a), 8'h00});
      if (a == 0) want.push_back(8'h4a);
      else if (a == 2) want.push_back(8'h20);
      else if (a == 3) want.push_back(8'h10);
      else if (a >= 8'h10 && a < 8'h20) want.push_back(8'(a - 8'h10));
      else want.push_back(8'h00);
    end
    for (int k = 1; k <= 4; k++)
      for (int a = 0; a < 8'h20; a++) begin
        if (!register_mapped(k, 8'(a))) continue;
        requests.push_back('{0, k, 8'(a), 8'h00});
        want.push_back(a == 0 ? 8'h4c : 8'h00);
      end
    ring_batch(requests, data, status);
    foreach (requests[i]) begin
      if (status[i] !== 8'h01 || data[i] !== want[i])
        fail($sformatf("reset value of hop %0d register %h: %h status %h, expected %h",
                       requests[i].hop, requests[i].address, data[i], status[i], want[i]));
    end

    note("ring: read-write registers and their widths");
    requests.delete();
    want.delete();
    requests.push_back('{1, TOP, REG_LINK_ENABLE, 8'hf0});
    want.push_back(8'h00);
    requests.push_back('{1, TOP, REG_MF_FRAMES, 8'hd7});
    want.push_back(8'h17);
    requests.push_back('{1, TOP, REG_DECIM_LOW, 8'ha5});
    want.push_back(8'ha5);
    requests.push_back('{1, TOP, REG_DECIM_HIGH, 8'h93});
    want.push_back(8'h03);
    requests.push_back('{1, TOP, REG_RELEASE_DELAY, 8'h6c});
    want.push_back(8'h0c);
    requests.push_back('{1, TOP, REG_SYSREF_MODE, 8'hfe});
    want.push_back(8'h02);
    for (int j = 0; j < 16; j++) begin
      requests.push_back('{1, TOP, REG_LANE_SELECT + 8'(j), 8'(8'h50 + 15 - j)});
      want.push_back(8'(15 - j));
    end
    ring_batch(requests, data, status);
    foreach (requests[i])
      if (status[i] !== 8'h01) fail($sformatf("write of %h returned status %h",
                                              requests[i].address, status[i]));
    foreach (requests[i]) begin
      ring_read(TOP, requests[i].address, value);
      if (value !== want[i])
        fail($sformatf("register %h reads %h after a write of %h, expected %h",
                       requests[i].address, value, requests[i].data, want[i]));
    end

    note("ring: read-only and unmapped addresses");
    requests.delete();
    requests.push_back('{1, TOP, REG_ID, 8'h00});
    requests.push_back('{1, TOP, REG_STATUS, 8'hff});
    requests.push_back('{1, TOP, REG_BIST_STATE, 8'hff});
    requests.push_back('{1, TOP, REG_FILL_SPAN, 8'hff});
    requests.push_back('{0, TOP, 8'h07, 8'h00});
    requests.push_back('{0, TOP, 8'h0f, 8'h00});
    requests.push_back('{0, TOP, 8'h25, 8'h00});
    requests.push_back('{1, TOP, 8'h30, 8'h12});
    requests.push_back('{0, TOP, 8'hff, 8'h00});
    for (int k = 1; k <= 4; k++) begin
      requests.push_back('{1, k, PART_ID, 8'h00});
      requests.push_back('{1, k, PART_LANE_STATE, 8'hff});
      requests.push_back('{1, k, 8'h13, 8'h77});
      requests.push_back('{0, k, 8'h08, 8'h00});
      requests.push_back('{0, k, 8'h20, 8'h00});
      requests.push_back('{1, k, 8'hff, 8'h34});
    end
    ring_batch(requests, data, status);
    foreach (requests[i]) begin
      if (status[i] !== expected_status(requests[i]))
        fail($sformatf("hop %0d %s of %h: status %h, expected %h", requests[i].hop,
                       requests[i].write ? "write" : "read", requests[i].address, status[i],
                       expected_status(requests[i])));
      if (!requests[i].write && data[i] !== 8'h00)
        fail($sformatf("unmapped hop %0d address %h reads %h", requests[i].hop,
                       requests[i].address, data[i]));
    end
    expect_register(TOP, REG_ID, 8'h4a, 8'hff, "ID after a write");
    for (int k = 1; k <= 4; k++) expect_register(k, PART_ID, 8'h4c, 8'hff, "partition ID after a write");

    note("ring: hop counts 5 to 7");
    requests.delete();
    for (int hop = 5; hop <= 7; hop++) begin
      requests.push_back('{0, hop, REG_ID, 8'h5a});
      requests.push_back('{1, hop, REG_LINK_ENABLE, 8'h0f});
      requests.push_back('{1, hop, REG_MF_FRAMES, 8'h0a});
    end
    ring_batch(requests, data, status);
    foreach (requests[i])
      if (status[i] !== 8'h00 || data[i] !== requests[i].data)
        fail($sformatf("hop %0d packet returned data %h status %h", requests[i].hop, data[i],
                       status[i]));
    expect_register(TOP, REG_LINK_ENABLE, 8'h00, 8'hff, "LINK_ENABLE after hop 5 to 7 writes");
    expect_register(TOP, REG_MF_FRAMES, 8'h17, 8'hff, "MF_FRAMES after hop 5 to 7 writes");

    note("ring: back-to-back packets in order");
    requests.delete();
    want.delete();
    requests.push_back('{1, TOP, REG_MF_FRAMES, 8'h1a});
    want.push_back(8'h1a);
    requests.push_back('{0, TOP, REG_MF_FRAMES, 8'h00});
    want.push_back(8'h1a);
    requests.push_back('{0, TOP, REG_DECIM_LOW, 8'h00});
    want.push_back(8'ha5);
    requests.push_back('{1, TOP, REG_DECIM_LOW, 8'h3c});
    want.push_back(8'h3c);
    requests.push_back('{0, TOP, REG_DECIM_LOW, 8'h00});
    want.push_back(8'h3c);
    for (int k = 1; k <= 4; k++) begin
      requests.push_back('{0, k, PART_ID, 8'h00});
      want.push_back(8'h4c);
    end
    requests.push_back('{1, TOP, REG_RELEASE_DELAY, 8'h05});
    want.push_back(8'h05);
    requests.push_back('{1, TOP, REG_RELEASE_DELAY, 8'h09});
    want.push_back(8'h09);
    requests.push_back('{0, TOP, REG_RELEASE_DELAY, 8'h00});
    want.push_back(8'h09);
    ring_batch(requests, data, status);
    foreach (requests[i])
      if (status[i] !== 8'h01 || data[i] !== want[i])
        fail($sformatf("back-to-back packet %0d (hop %0d %s %h): data %h status %h, expected %h",
                       i, requests[i].hop, requests[i].write ? "write" : "read",
                       requests[i].address, data[i], status[i], want[i]));

    note("ring: partial packets");
    for (length = 1; length <= 3; length++) begin
      raw.delete();
      raw.push_back(header(1, 0));
      raw.push_back(REG_MF_FRAMES);
      raw.push_back(8'h2c);
      ring_received.delete();
      for (int i = 0; i < length; i++) ring_queue.push_back({1'b0, 1'b1, raw[i]});
      ring_queue.push_back({2'b00, 8'h00});
      repeat (16) @(posedge ring_clk);
      if (ring_received.size() != 1 || ring_received[0].bytes.size() != length)
        fail($sformatf("partial packet of %0d bytes did not come back as sent", length));
      else begin
        if (ring_received[0].bytes[0] !== raw[0] && ring_received[0].bytes[0] !== header(1, 3))
          fail($sformatf("partial packet header came back as %h", ring_received[0].bytes[0]));
        if (length > 1 && ring_received[0].bytes[1] !== raw[1])
          fail("partial packet address changed");
        if (length > 2 && ring_received[0].bytes[2] !== raw[2])
          fail("partial write packet data changed");
      end
      expect_register(TOP, REG_MF_FRAMES, 8'h1a, 8'hff,
                      $sformatf("MF_FRAMES after a partial packet of %0d bytes", length));
    end

    note("ring: SYSREF seen and SYSREF phase error");
    ring_write(TOP, REG_SYSREF_MODE, 8'h00);
    sysref_on = 1;
    #(3000.0);
    expect_status_bit(STATUS_SYSREF_SEEN, 1, "SYSREF seen");
    expect_status_bit(STATUS_PHASE_ERROR, 0, "SYSREF phase with a steady SYSREF");
    sysref_shift = 3;
    #(3000.0);
    expect_status_bit(STATUS_PHASE_ERROR, 1, "SYSREF phase error after a phase step");
    board_map(0);
    lanes_plain();
    bring_up(4'h1, 32, 16, 0, 0, 10);
    expect_status_bit(STATUS_PHASE_ERROR, 0, "SYSREF phase error after a restart");

    // In one-shot mode only the first SYSREF edge after a copy acts, so a
    // later phase step sets no phase error and the link runs on.
    note("ring: one-shot SYSREF ignores a later phase step");
    reg_sysref_mode = 1;
    bring_up(4'h1, 32, 16, 0, 0, 10);
    expect_register(TOP, REG_SYSREF_MODE, 8'h01, 8'hff, "SYSREF_MODE read back");
    expect_status_bit(STATUS_SYSREF_SEEN, 1, "one-shot SYSREF seen");
    expect_status_bit(STATUS_PHASE_ERROR, 0, "one-shot SYSREF phase error before a phase step");
    sysref_shift = sysref_shift + 5;
    #(4 * sysref_period * link_period);
    expect_status_bit(STATUS_PHASE_ERROR, 0, "one-shot SYSREF phase error after a phase step");
    expect_status_bit(STATUS_SYSREF_SEEN, 1, "one-shot SYSREF seen after a phase step");
    wait_sets(10);
  endtask

  // Send one burst at the end of a ring reset twice: from the first ring_clk
  // edge after ring_rst_n rises, where it must be dropped whole, and from the
  // fourth, after a gap, where every packet must be taken and answered.
  task automatic test_ring_start();
    ring_request_t requests [$];
    logic [7:0] data [$];
    logic [7:0] status [$];
    logic [7:0] want_data;
    logic [7:0] want_status;
    int valid_cycles;
    board_map(0);
    lanes_plain();
    ready_mode = 0;

    // build the burst
    requests.push_back('{0, TOP, REG_ID, 8'h00});
    requests.push_back('{1, TOP, REG_LINK_ENABLE, 8'h05});
    requests.push_back('{1, TOP, REG_DECIM_LOW, 8'h20});
    for (int k = 1; k <= 4; k++) begin
      requests.push_back('{0, k, PART_ID, 8'h00});
      requests.push_back('{1, k, PART_ID, 8'(8'h50 + k)});
    end

    note("ring_start: burst from the first ring_clk edge after ring_rst_n rises");
    hold_ring_reset();
    ring_release_batch(requests, 1, 1, data, status, valid_cycles);
    if (valid_cycles != 0)
      fail($sformatf("ring_start: ring_dout_valid was 1 for %0d cycles after a burst from the first edge, expected 0",
                     valid_cycles));
    foreach (requests[i])
      if (status[i] !== 8'hff)
        fail($sformatf("ring_start: packet %0d (hop %0d %s %h) of the burst from the first edge came back with data %h status %h, expected none",
                       i, requests[i].hop, requests[i].write ? "write" : "read",
                       requests[i].address, data[i], status[i]));
    expect_register(TOP, REG_LINK_ENABLE, 8'h00, 8'hff, "ring_start: LINK_ENABLE after the dropped burst");
    expect_register(TOP, REG_DECIM_LOW, 8'h10, 8'hff, "ring_start: DECIM_LOW after the dropped burst");
    expect_register(TOP, REG_SYNC_STATE, 8'h00, 8'hff, "ring_start: SYNC_STATE after the dropped burst");

    note("ring_start: the same burst from the fourth ring_clk edge after ring_rst_n rises");
    hold_ring_reset();

    // The LINK_ENABLE write starts links 0 and 2 from the reset values, and
    // the DECIM_LOW write four ring cycles later acts at the next copy.
    frames = frames_from_register(reg_mf_frames);
    decimation = decimation_from_registers(reg_decim_low, reg_decim_high);
    tx_frames = frames;
    tx_restarts++;
    link_enable = 4'h5;
    model.restart(link_enable, frames, decimation, $realtime);
    model.link_enable_rise();
    ring_release_batch(requests, 4, 0, data, status, valid_cycles);
    reg_decim_low = 8'h20;
    if (valid_cycles != 4 * requests.size())
      fail($sformatf("ring_start: ring_dout_valid was 1 for %0d cycles after a burst of %0d packets from the fourth edge",
                     valid_cycles, requests.size()));
    foreach (requests[i]) begin
      want_status = expected_status(requests[i]);
      if (requests[i].write) want_data = requests[i].data;
      else want_data = (requests[i].hop == TOP) ? 8'h4a : 8'h4c;
      if (data[i] !== want_data || status[i] !== want_status)
        fail($sformatf("ring_start: packet %0d (hop %0d %s %h) of the burst from the fourth edge returned data %h status %h, expected %h %h",
                       i, requests[i].hop, requests[i].write ? "write" : "read",
                       requests[i].address, data[i], status[i], want_data, want_status));
    end
    expect_register(TOP, REG_LINK_ENABLE, 8'h05, 8'hff, "ring_start: LINK_ENABLE after the burst");
    expect_register(TOP, REG_DECIM_LOW, 8'h20, 8'hff, "ring_start: DECIM_LOW after the burst");
    for (int k = 1; k <= 4; k++)
      expect_register(k, PART_ID, 8'h4c, 8'hff, "ring_start: partition ID after a refused write");

    note("ring_start: links 0 and 2 run from the LINK_ENABLE write");
    wait_segment(10);
    if (model.seg_enabled != 4'h5 || model.seg_decimation != 16)
      fail($sformatf("ring_start: the segment after the burst has links %b and D = %0d, expected 0101 and 16",
                     model.seg_enabled, model.seg_decimation));
    check_top_state(4'h5, STATUS_RELEASED, STATUS_RELEASED | STATUS_ALIGN_ERROR);
  endtask

  // run the memory BIST
  function automatic int find_text(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
    return -1;
  endfunction

  function automatic int last_number(string text);
    int value;
    int result;
    bit in_number;
    result = -1;
    value = 0;
    in_number = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] >= "0" && text[i] <= "9") begin
        value = (in_number ? value * 10 : 0) + (text[i] - "0");
        in_number = 1;
      end else if (in_number) begin
        result = value;
        in_number = 0;
      end
    end
    if (in_number) result = value;
    return result;
  endfunction

  // Find which macro is which from its instance path: partition k from
  // u_link<k>, else the top, and the lane or link from the last number in the
  // rest of the path, or from the path order where numbers do not tell.
  task automatic classify_macros(output int group [$], output int slot [$]);
    int position;
    string rest [$];
    int members [$];
    int used [4];
    bit unique_numbers;
    group.delete();
    slot.delete();
    foreach (sram_paths[i]) begin
      position = find_text(sram_paths[i], "u_link");
      if (position >= 0) begin
        group.push_back(sram_paths[i][position + 6] - "0");
        rest.push_back(sram_paths[i].substr(position + 7, sram_paths[i].len() - 1));
      end else begin
        position = find_text(sram_paths[i], "dut.");
        group.push_back(4);
        rest.push_back(sram_paths[i].substr(position + 4, sram_paths[i].len() - 1));
      end
      slot.push_back(-1);
    end
    for (int g = 0; g < 5; g++) begin
      members.delete();
      foreach (group[i]) if (group[i] == g) members.push_back(i);
      if (members.size() != 4) begin
        fail($sformatf("%0d SRAM macros found in %s, expected 4", members.size(),
                       g < 4 ? $sformatf("partition %0d", g) : "the top"));
        continue;
      end
      unique_numbers = 1;
      for (int s = 0; s < 4; s++) used[s] = 0;
      foreach (members[m]) begin
        int number;
        number = last_number(rest[members[m]]);
        if (number < 0 || number > 3 || used[number]) unique_numbers = 0;
        else used[number] = 1;
      end
      foreach (members[m]) begin
        if (unique_numbers) begin
          slot[members[m]] = last_number(rest[members[m]]);
        end else begin
          int rank;
          rank = 0;
          foreach (members[n]) if (sram_paths[members[n]] < sram_paths[members[m]]) rank++;
          slot[members[m]] = rank;
        end
      end
    end
  endtask

  task automatic wait_bist(string what);
    longint start;
    logic [7:0] value;
    // Let the reset edge's own counter update run first, since the caller
    // releases link_rst_n in the same time step.
    #0;
    start = link_reset_end;
    repeat (200) @(posedge link_clk);
    if (mbist_done !== 1'b0) fail($sformatf("%s: mbist_done is %b while the BIST runs", what, mbist_done));
    ring_read(TOP, REG_BIST_STATE, value);
    if (value[0] !== 1'b0) fail($sformatf("%s: BIST_STATE %h while the BIST runs", what, value));
    while (mbist_done !== 1'b1 && link_cycle - start < 200000) @(posedge link_clk);
    if (mbist_done !== 1'b1) fail($sformatf("%s: mbist_done not set after 80000 cycles", what));
    note($sformatf("%s: BIST done after %0d link cycles, mbist_fail %b", what,
                   link_cycle - start, mbist_fail));
    if (link_cycle - start < 67584 || link_cycle - start > 67584 + 64)
      fail($sformatf("%s: BIST took %0d cycles, expected 67584", what, link_cycle - start));
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic check_bist_state(bit [3:0] masks [5], string what);
    logic [7:0] want;
    bit any;
    any = 0;
    for (int g = 0; g < 5; g++) begin
      want = {masks[g], 2'b00, masks[g] != 0, 1'b1};
      if (masks[g] != 0) any = 1;
      expect_register(g == 4 ? TOP : g + 1, g == 4 ? REG_BIST_STATE : PART_BIST_STATE, want,
                      8'hff, $sformatf("%s BIST_STATE of %s", what,
                                       g == 4 ? "the top" : $sformatf("partition %0d", g)));
    end
    if (mbist_fail !== any) fail($sformatf("%s: mbist_fail %b, expected %b", what, mbist_fail, any));
  endtask

  task automatic add_fault(int index, fault_kind_t kind, int address, int bit_index, int value,
                           int aggressor_address, int aggressor_bit, int aggressor_value,
                           int port = 0);
    sram_fault_t fault;
    fault.path = sram_paths[index];
    fault.kind = kind;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    fault.aggressor_address = aggressor_address;
    fault.aggressor_bit = aggressor_bit;
    fault.aggressor_value = aggressor_value;
    fault.port = port;
    faults.push_back(fault);
    note($sformatf("fault: %s at address %0d bit %0d in %s", fault_name(kind), address,
                   bit_index, fault.path));
  endtask

  task automatic test_mbist();
    int group [$];
    int slot [$];
    int index [5][4];
    bit [3:0] masks [5];
    int address;
    int bit_index;

    classify_macros(group, slot);
    foreach (group[i]) begin
      index[group[i]][slot[i]] = i;
      note($sformatf("macro %0d: %s %0d at %s", i, group[i] < 4 ? "deskew lane" : "crossing link",
                     slot[i], sram_paths[i]));
    end

    note("mbist: clean run from the reset state with all links disabled");
    wait_bist("clean BIST");
    for (int g = 0; g < 5; g++) masks[g] = 4'h0;
    check_bist_state(masks, "clean BIST");

    note("mbist: run with one fault in each of sixteen macros");
    link_rst_n = 1'b0;
    emu_rst_n = 1'b0;
    #(100.0);
    address = $urandom_range(255, 0);
    bit_index = $urandom_range(31, 0);
    add_fault(index[0][0], FAULT_STUCK_AT, address, bit_index, 0, 0, 0, 0);
    add_fault(index[0][2], FAULT_STUCK_AT, $urandom_range(255, 0), $urandom_range(31, 0), 1, 0, 0, 0);
    add_fault(index[0][3], FAULT_READ_DESTRUCTIVE, $urandom_range(255, 0), $urandom_range(31, 0), 0, 0, 0, 0);
    add_fault(index[1][0], FAULT_DECEPTIVE_READ, $urandom_range(255, 0), $urandom_range(31, 0), 1, 0, 0, 0);
    add_fault(index[1][1], FAULT_TRANSITION, $urandom_range(255, 0), $urandom_range(31, 0), 1, 0, 0, 0);
    add_fault(index[1][3], FAULT_TRANSITION, $urandom_range(255, 0), $urandom_range(31, 0), 0, 0, 0, 0);
    address = $urandom_range(254, 0);
    add_fault(index[2][0], FAULT_ADDRESS, address, 0, 0, address + 1, 0, 0);
    add_fault(index[2][3], FAULT_COUPLING_WORD, $urandom_range(255, 0), 2, 1, 0, 0, 1);
    bit_index = $urandom_range(27, 0);
    add_fault(index[3][1], FAULT_COUPLING_WORD, $urandom_range(255, 0), bit_index + 4, 0, 0,
              bit_index, 1);
    bit_index = $urandom_range(31, 8);
    add_fault(index[3][2], FAULT_COUPLING_WORD, $urandom_range(255, 0), bit_index - 8, 1, 0,
              bit_index, 0);
    bit_index = $urandom_range(15, 0);
    add_fault(index[4][0], FAULT_COUPLING_WORD, $urandom_range(255, 0), bit_index + 16, 1, 0,
              bit_index, 1);
    address = $urandom_range(127, 0);
    add_fault(index[4][2], FAULT_COUPLING_CELLS, address + 128, $urandom_range(31, 0), 1,
              address, $urandom_range(31, 0), 1);
    add_fault(index[4][3], FAULT_WRITE_DESTRUCTIVE, $urandom_range(255, 0), $urandom_range(31, 0),
              1, 0, 0, 0);

    // Give port B alone a read fault in a partition and in the top, and
    // port A alone one in another partition, so that each port's march counts.
    add_fault(index[2][1], FAULT_INCORRECT_READ, $urandom_range(255, 0), $urandom_range(31, 0),
              $urandom_range(1, 0), 0, 0, 0, 1);
    add_fault(index[4][1], FAULT_INCORRECT_READ, $urandom_range(255, 0), $urandom_range(31, 0),
              $urandom_range(1, 0), 0, 0, 0, 1);
    add_fault(index[3][0], FAULT_INCORRECT_READ, $urandom_range(255, 0), $urandom_range(31, 0),
              $urandom_range(1, 0), 0, 0, 0, 0);
    fault_version++;
    masks[0] = 4'b1101;
    masks[1] = 4'b1011;
    masks[2] = 4'b1011;
    masks[3] = 4'b0111;
    masks[4] = 4'b1111;
    #(100.0);
    link_rst_n = 1'b1;
    emu_rst_n = 1'b1;
    wait_bist("faulty BIST");
    check_bist_state(masks, "faulty BIST");

    note("mbist: functional start-up after the BIST");
    link_rst_n = 1'b0;
    emu_rst_n = 1'b0;
    #(100.0);
    mbist_mode = 1'b0;
    faults.delete();
    fault_version++;
    #(100.0);
    link_rst_n = 1'b1;
    emu_rst_n = 1'b1;
    #(200.0);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b and mbist_fail %b in func mode", mbist_done, mbist_fail));
    board_map(1);
    lanes_random(5);
    ready_mode = 0;
    bring_up(4'hf, 32, 16, 0, 1, 20);
    check_top_state(4'hf, STATUS_RELEASED, STATUS_RELEASED | STATUS_ALIGN_ERROR);
  endtask

  // inject lane faults and read the lane error registers back
  typedef struct {
    tx_fault_kind_t kind;
    int             octet;
    logic [9:0]     code;
    logic [7:0]     value;
    int             rd;
    int             frame_end;
    logic [31:0]    words;
    bit             char_error;
  } lane_probe_t;

  // A round gives the next four probes of a lane position to that lane of
  // the four partitions, which share their design.
  lane_probe_t lane_probes [4][$];
  int          lane_probe_count;

  function automatic void add_code_probe(int octet, logic [9:0] code, int rd);
    lane_probe_t probe;
    if (code_is_valid(code, rd[0])) return;
    probe = '{TX_FAULT_CODE, octet, code, 8'h00, rd, -1, 32'h1, 0};
    for (int l = 0; l < 4; l++) lane_probes[l].push_back(probe);
  endfunction

  // Only /F/ in an odd octet and /A/ closing a multiframe are allowed in
  // user data.
  function automatic void add_char_probe(int octet, logic [7:0] value, int rd, int frame_end);
    lane_probe_t probe;
    bit allowed;
    allowed = (value == 8'hfc && octet[0]) || (value == 8'h7c && octet == 3 && frame_end == 1);
    probe = '{TX_FAULT_CHAR, octet, 10'h000, value, rd, frame_end, 32'h1, !allowed};
    for (int l = 0; l < 4; l++) lane_probes[l].push_back(probe);
  endfunction

  // Restart every link with a minimum link reset and wait for user data. The
  // lanes take new bit offsets under the reset, so that the octet phases and
  // the code groups skipped at the phase step vary from round to round. The
  // fixed set gives every lane a non-zero octet phase and bit offset.
  task automatic restart_to_data(bit fixed_offsets = 0);
    link_rst_n = 1'b0;
    model.restart(link_enable, frames, decimation, $realtime);
    for (int j = 0; j < 16; j++)
      tx_bit_offset[j] = fixed_offsets ? 10 * (1 + j % 3) + 1 + (j * 5) % 9 : $urandom_range(39, 0);
    #(8 * link_period);
    link_rst_n = 1'b1;
    wait_user_data();
  endtask

  task automatic wait_user_data();
    realtime limit;
    limit = $realtime + 20_000.0;
    repeat (4) @(posedge link_clk);
    while (!(tx_in_data[0] && tx_in_data[1] && tx_in_data[2] && tx_in_data[3]) && $realtime < limit)
      @(posedge link_clk);
    if ($realtime >= limit) fail("lanes: user data did not start within 20 us of a link reset");
    repeat (8) @(posedge link_clk);
  endtask

  // Read LANE_ALIGN of one lane in six back-to-back packets and assert
  // link_rst_n between them. The reset lands just after the ring edge two
  // before the one at which read 3 enters partition k, so read 3 is taken at
  // the edge where the lane's synchronized code-group sync falls. The
  // register holds one alignment of the lane, so every read must give the
  // whole alignment, the bit offset alone or 0x00, and never the octet phase
  // with another bit offset.
  task automatic read_align_across_reset(int k, int l);
    ring_packet_t packet;
    logic [7:0] want;
    logic [7:0] value;
    int delay;
    int waited;
    delay = tx_bit_offset[4 * k + l] % 40;
    want = {2'b00, 2'(delay / 10), 4'(delay % 10)};
    wait (ring_jobs_posted == ring_jobs_done);

    // queue the reads on a falling edge, so the next rising edge takes the first header
    @(negedge ring_clk);
    ring_received.delete();
    for (int i = 0; i < 6; i++) begin
      ring_queue.push_back({2'b01, header(0, k + 1)});
      ring_queue.push_back({2'b01, PART_LANE_ALIGN + 8'(4 * l)});
      ring_queue.push_back({2'b01, 8'h00});
      ring_queue.push_back({2'b01, 8'h00});
    end

    // Byte 2 of read i enters partition k at edge 4i + 5 + k after the first
    // header is taken, so read 3 enters at edge 17 + k.
    repeat (16 + k) @(posedge ring_clk);
    #2.0;
    pulse_link_reset();

    // collect and check the reads
    waited = 0;
    while (ring_received.size() < 6 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_received.size() != 6) begin
      fail($sformatf("lanes: %0d of 6 LANE_ALIGN reads of partition %0d came back",
                     ring_received.size(), k));
      return;
    end
    foreach (ring_received[i]) begin
      packet = ring_received[i];
      if (packet.bytes.size() != 4 || packet.bytes[0] !== header(0, (k + 1 - 5) & 7) ||
          packet.bytes[1] !== PART_LANE_ALIGN + 8'(4 * l) || packet.bytes[3] !== 8'h01) begin
        fail($sformatf("lanes: LANE_ALIGN read %0d of partition %0d came back as %p", i, k,
                       packet.bytes));
        continue;
      end
      value = packet.bytes[2];
      if (i < 3 && value !== want)
        fail($sformatf("lanes: LANE_ALIGN_%0d of partition %0d reads %h before a link reset, expected %h",
                       l, k, value, want));
      if (value !== 8'h00 && value !== (want & 8'h0f) && value !== want)
        fail($sformatf("lanes: LANE_ALIGN_%0d of partition %0d reads %h in read %0d across a link reset, expected 00, %h or %h",
                       l, k, value, i, want & 8'h0f, want));
    end
  endtask

  // Arm one probe on each lane that has one left, wait until all have fired
  // and compare CODE_ERROR and CHAR_ERROR of every partition.
  task automatic run_probe_round(string what, bit read_char);
    ring_request_t requests [$];
    logic [7:0] data [$];
    logic [7:0] status [$];
    lane_probe_t probe [16];
    bit armed [16];
    logic [7:0] want_code;
    logic [7:0] want_char;
    realtime limit;
    bit pending;
    restart_to_data();
    for (int j = 0; j < 16; j++) begin
      armed[j] = lane_probes[j % 4].size() > 0;
      if (!armed[j]) continue;
      probe[j] = lane_probes[j % 4].pop_front();
      tx_fault_fired[j] = 0;
      tx_fault_invalid[j] = 0;
      tx_fault_octet[j] = probe[j].octet;
      tx_fault_code[j] = probe[j].code;
      tx_fault_char[j] = probe[j].value;
      tx_fault_rd[j] = probe[j].rd;
      tx_fault_frame_end[j] = probe[j].frame_end;
      tx_fault_words[j] = probe[j].words;
      tx_fault_kind[j] = probe[j].kind;
    end
    limit = $realtime + 5_000.0;
    do begin
      @(posedge link_clk);
      pending = 0;
      for (int j = 0; j < 16; j++) if (tx_fault_kind[j] != TX_FAULT_NONE) pending = 1;
    end while (pending && $realtime < limit);
    for (int j = 0; j < 16; j++)
      if (armed[j] && !tx_fault_fired[j]) begin
        fail($sformatf("%s: the fault on lane %0d never found its word", what, j));
        tx_fault_kind[j] = TX_FAULT_NONE;
      end
    repeat (12) @(posedge link_clk);
    repeat (3) @(posedge ring_clk);
    for (int k = 0; k < 4; k++) begin
      requests.push_back('{0, k + 1, PART_CODE_ERROR, 8'h00});
      if (read_char) requests.push_back('{0, k + 1, PART_CHAR_ERROR, 8'h00});
    end
    ring_batch(requests, data, status);
    for (int k = 0; k < 4; k++) begin
      want_code = 8'h00;
      want_char = 8'h00;
      for (int l = 0; l < 4; l++) begin
        if (!armed[4 * k + l]) continue;
        if (tx_fault_invalid[4 * k + l]) want_code[l] = 1'b1;
        if (probe[4 * k + l].kind == TX_FAULT_CHAR && tx_fault_invalid[4 * k + l])
          fail($sformatf("%s: the transmitter sent character %h on lane %0d outside its column",
                         what, probe[4 * k + l].value, 4 * k + l));
        if (probe[4 * k + l].char_error) want_char[l] = 1'b1;
      end
      if (data[read_char ? 2 * k : k] !== want_code || status[read_char ? 2 * k : k] !== 8'h01)
        fail($sformatf("%s: partition %0d CODE_ERROR %h, expected %h after %s", what, k,
                       data[read_char ? 2 * k : k], want_code, describe_round(probe, armed, k)));
      if (read_char && data[2 * k + 1] !== want_char)
        fail($sformatf("%s: partition %0d CHAR_ERROR %h, expected %h after %s", what, k,
                       data[2 * k + 1], want_char, describe_round(probe, armed, k)));
    end
    lane_probe_count++;
  endtask

  // ILAS faults, each expected to set ILAS_ERROR or not
  typedef struct {
    string      name;
    int         field;
    int         value;
    int         position;
    logic [7:0] octet;
    bit         control;
    bit         fchk;
    bit         error;
  } ilas_probe_t;

  ilas_probe_t ilas_probes [$];

  function automatic void add_ilas_probe(string name, int field, int value, int position,
                                         logic [7:0] octet, bit control, bit fchk, bit error);
    ilas_probes.push_back('{name, field, value, position, octet, control, fchk, error});
  endfunction

  // Put one ILAS probe on every lane, restart and compare ILAS_ERROR, and
  // LANE_LID and LANE_FCHK where a field changed.
  task automatic run_ilas_round(ilas_probe_t probe);
    ring_request_t requests [$];
    logic [7:0] data [$];
    logic [7:0] status [$];
    logic [7:0] want;
    for (int j = 0; j < 16; j++) begin
      tx_ilas_field[j] = probe.field;
      tx_ilas_field_value[j] = probe.value;
      tx_ilas_position[j] = probe.position;
      tx_ilas_octet[j] = probe.octet;
      tx_ilas_control[j] = probe.control;
      tx_fchk_error[j] = probe.fchk;
    end
    restart_to_data();
    repeat (3) @(posedge ring_clk);
    for (int k = 0; k < 4; k++)
      expect_register(k + 1, PART_ILAS_ERROR, probe.error ? 8'h0f : 8'h00, 8'hff,
                      $sformatf("ILAS_ERROR with %s", probe.name));
    if (probe.field < 0 || probe.field > 2) return;
    for (int j = 0; j < 16; j++) begin
      requests.push_back('{0, j / 4 + 1, PART_LANE_LID + 8'(4 * (j % 4)), 8'h00});
      requests.push_back('{0, j / 4 + 1, PART_LANE_FCHK + 8'(4 * (j % 4)), 8'h00});
    end
    ring_batch(requests, data, status);
    for (int j = 0; j < 16; j++) begin
      want = (probe.field == 2) ? 8'(probe.value) : 8'(j);
      if (data[2 * j] !== want)
        fail($sformatf("lanes: LANE_LID of lane %0d reads %h with %s, expected %h", j,
                       data[2 * j], probe.name, want));
      want = ilas_config_octet(j / 4, j % 4, frames, 13, probe.field, probe.value);
      if (data[2 * j + 1] !== want)
        fail($sformatf("lanes: LANE_FCHK of lane %0d reads %h with %s, expected %h", j,
                       data[2 * j + 1], probe.name, want));
    end
  endtask

  function automatic string describe_round(lane_probe_t probe [16], bit armed [16], int k);
    string text;
    text = "";
    for (int l = 0; l < 4; l++) begin
      if (!armed[4 * k + l]) continue;
      if (probe[4 * k + l].kind == TX_FAULT_CODE)
        text = {text, $sformatf(" lane %0d code %b in octet %0d at RD%s;", l, probe[4 * k + l].code,
                                probe[4 * k + l].octet, probe[4 * k + l].rd ? "+" : "-")};
      else
        text = {text, $sformatf(" lane %0d character %h in octet %0d at RD%s;", l,
                                probe[4 * k + l].value, probe[4 * k + l].octet,
                                probe[4 * k + l].rd ? "+" : "-")};
    end
    return text;
  endfunction

  task automatic test_lanes();
    logic [9:0] code;
    logic [5:0] six;
    bit rd;
    int drops;
    int x_values [5] = '{1, 11, 17, 23, 28};
    logic [3:0] tails [4] = '{4'b1110, 4'b0001, 4'b0111, 4'b1000};
    logic [7:0] controls [12] = '{8'h1c, 8'h3c, 8'h5c, 8'h7c, 8'h9c, 8'hbc, 8'hdc, 8'hfc,
                                  8'hf7, 8'hfb, 8'hfd, 8'hfe};
    int rounds;
    quiesce();
    board_map(1);
    lanes_plain();
    lanes_random(3);
    sysref_period = 20;
    ready_mode = 0;
    bring_up(4'hf, 10, 16, 0, 1, 10);
    model.ignore = 1;

    // Send runs of four and of three K28.5 every eight code groups, at each
    // position of the run in the word.
    note("lanes: four K28.5 in a row give code-group sync, three do not");
    for (int start = 0; start < 4; start++)
      for (int run = 4; run >= 3; run--) begin
        for (int j = 0; j < 16; j++) tx_cgs_mask[j] = 8'(((1 << run) - 1) << start);
        pulse_link_reset();
        repeat (80) @(posedge link_clk);
        for (int k = 0; k < 4; k++)
          expect_register(k + 1, PART_LANE_STATE, (run == 4) ? 8'h0f : 8'h00, 8'h0f,
                          $sformatf("LANE_STATE with runs of %0d K28.5 from code group %0d", run,
                                    start));
      end
    for (int j = 0; j < 16; j++) tx_cgs_mask[j] = 8'h00;
    restart_to_data();

    note("lanes: three bad words, a good one and three bad words keep code-group sync");
    for (int j = 0; j < 16; j++) begin
      tx_fault_fired[j] = 0;
      tx_fault_invalid[j] = 0;
      tx_fault_octet[j] = $urandom_range(3, 0);
      tx_fault_code[j] = 10'h000;
      tx_fault_rd[j] = -1;
      tx_fault_frame_end[j] = -1;
      tx_fault_words[j] = 32'b111_0111;
      tx_fault_kind[j] = TX_FAULT_CODE;
    end
    repeat (60) @(posedge link_clk);
    for (int k = 0; k < 4; k++) begin
      expect_register(k + 1, PART_CODE_ERROR, 8'h0f, 8'hff, "CODE_ERROR after bad words");
      expect_register(k + 1, PART_LANE_STATE, 8'hff, 8'hff, "LANE_STATE after bad words");
    end
    expect_register(TOP, REG_SYNC_STATE, 8'h0f, 8'hff, "SYNC_STATE after bad words");

    note("lanes: four bad words in a row on any lane lose code-group sync");
    for (int j = 0; j < 16; j++) begin
      drops = sync_drops;
      allow_sync_drop(200);
      tx_fault_words[j] = 32'b1111;
      tx_fault_fired[j] = 0;
      tx_fault_kind[j] = TX_FAULT_CODE;
      model.lose_sync();
      repeat (80) @(posedge link_clk);
      if (sync_drops == drops)
        fail($sformatf("lanes: four bad words on lane %0d did not restart the links", j));
      while (!(tx_in_data[0] && tx_in_data[1] && tx_in_data[2] && tx_in_data[3]))
        @(posedge link_clk);
      repeat (8) @(posedge link_clk);
    end
    for (int k = 0; k < 4; k++)
      expect_register(k + 1, PART_CODE_ERROR, 8'h00, 8'hff, "CODE_ERROR after the restart");

    // build the table, disparity and character probes
    for (int octet = 0; octet < 4; octet++) begin
      for (int column = 0; column < 2; column++) begin
        for (int value = 0; value < 64; value++) add_code_probe(octet, {6'(value), 4'b0101}, column);
        for (int value = 0; value < 16; value++) add_code_probe(octet, {6'b110001, 4'(value)}, column);
        foreach (x_values[i]) begin
          rd = column[0];
          code = wire_order(encode_8b10b({3'd0, 5'(x_values[i])}, x_values[i] == 28, rd));
          six = code[9:4];
          foreach (tails[t]) add_code_probe(octet, {six, tails[t]}, column);
        end
        foreach (controls[i]) begin
          if (controls[i] == 8'h7c && octet == 3) begin
            add_char_probe(octet, controls[i], column, 0);
            add_char_probe(octet, controls[i], column, 1);
          end else begin
            add_char_probe(octet, controls[i], column, -1);
          end
        end
      end
    end
    rounds = (lane_probes[0].size() + 3) / 4;
    note($sformatf("lanes: %0d probes a lane position in %0d rounds", lane_probes[0].size(), rounds));
    lane_probe_count = 0;
    while (lane_probes[0].size() > 0) begin
      run_probe_round($sformatf("lanes round %0d", lane_probe_count),
                      lane_probes[0][0].kind == TX_FAULT_CHAR);
      if (lane_probe_count % 20 == 0)
        note($sformatf("lanes: %0d of %0d rounds done", lane_probe_count, rounds));
    end

    note("lanes: ILAS faults, each on every lane");
    add_ilas_probe("DID changed", 0, 8'h5a, -1, 8'h00, 0, 0, 0);
    add_ilas_probe("BID changed", 1, 9, -1, 8'h00, 0, 0, 0);
    add_ilas_probe("LID changed", 2, 5'h13, -1, 8'h00, 0, 0, 0);
    add_ilas_probe("SCR = 0", 3, 0, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("L = 3", 4, 2, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("F = 4", 5, 3, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("K other than configured", 6, (frames - 1) ^ 4, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("M = 2", 7, 1, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("CS = 2", 8, 2, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("N = 14", 9, 13, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("SUBCLASSV = 0", 10, 0, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("N' = 12", 11, 11, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("JESDV = 0", 12, 0, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("S = 2", 13, 1, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("HD = 1", 14, 1, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("CF = 1", 15, 1, -1, 8'h00, 0, 0, 1);
    add_ilas_probe("FCHK off by one", -1, 0, -1, 8'h00, 0, 1, 1);
    for (int m = 0; m < 4; m++) begin
      add_ilas_probe($sformatf("no /R/ opening multiframe %0d", m), -1, 0, 2 * frames * m,
                     8'h00, 0, 0, 1);
      add_ilas_probe($sformatf("no /A/ closing multiframe %0d", m), -1, 0,
                     2 * frames * m + 2 * frames - 1, 8'h00, 0, 0, 1);
    end
    add_ilas_probe("no /Q/", -1, 0, 2 * frames + 1, 8'h00, 0, 0, 1);
    add_ilas_probe("K28.5 in place of DID", -1, 0, 2 * frames + 2, 8'hbc, 1, 0, 1);
    add_ilas_probe("another data octet in multiframe 2", -1, 0, 4 * frames + 5, 8'hee, 0, 0, 0);
    foreach (ilas_probes[i]) run_ilas_round(ilas_probes[i]);
    for (int j = 0; j < 16; j++) begin
      tx_ilas_field[j] = -1;
      tx_ilas_position[j] = -1;
      tx_fchk_error[j] = 0;
    end

    note("lanes: LANE_ALIGN read across a link reset on every lane");
    restart_to_data(1);
    repeat (4) @(posedge ring_clk);
    for (int k = 0; k < 4; k++)
      for (int l = 0; l < 4; l++) begin
        read_align_across_reset(k, l);
        wait_user_data();
        repeat (4) @(posedge ring_clk);
      end

    note("lanes: user data again after the probes");
    model.ignore = 0;
    model.skip_until_release = 1;
    restart_links(4'hf);
    wait_segment(10);
    for (int k = 0; k < 4; k++) check_partition(k, 1);
  endtask

  // Check the code groups that the octet phase step drops. With the K28.0
  // that opens ILAS at code group p of a lane word, the lane takes octet
  // phase p and drops ILAS octets 12 - p to 11 of the first multiframe. A
  // disparity or table error in one of them must set the lane's CODE_ERROR
  // bit and count the word before them as a bad word.
  typedef struct {
    int             phase;
    int             position;
    tx_fault_kind_t kind;
  } drop_case_t;

  // Give octets whose codes differ by column, each valid in its own column
  // only, and table errors, valid in neither column. None of them can form a
  // comma with its neighbours.
  function automatic logic [7:0] disparity_octet(int index);
    case (index % 4)
      0: return 8'h20;
      1: return 8'h8d;
      2: return 8'h41;
      default: return 8'h96;
    endcase
  endfunction

  function automatic logic [9:0] table_code(int index);
    case (index % 3)
      0: return 10'b010000_1001;
      1: return 10'b011011_1101;
      default: return 10'b100001_0001;
    endcase
  endfunction

  // Give table errors whose 6b sub-block leaves positive disparity and whose
  // 4b sub-block 1100 then sets negative disparity, so that the disparity
  // after them rests on the 4b rule.
  function automatic logic [9:0] mixed_code(int index);
    case (index % 3)
      0: return 10'b011101_1100;
      1: return 10'b101101_1100;
      default: return 10'b011011_1100;
    endcase
  endfunction

  // Give the control characters K23.7, K27.7, K29.7 and K30.7.
  function automatic logic [7:0] control_octet(int index);
    case (index % 4)
      0: return 8'hf7;
      1: return 8'hfb;
      2: return 8'hfd;
      default: return 8'hfe;
    endcase
  endfunction

  function automatic string kind_name(tx_fault_kind_t kind);
    case (kind)
      TX_FAULT_DISPARITY: return "disparity error";
      TX_FAULT_CHAR: return "valid control character";
      default: return "table error";
    endcase
  endfunction

  // Arm one ILAS code-group fault of a lane.
  function automatic void arm_ilas_code(int lane, int f, int position, tx_fault_kind_t kind,
                                        int index, int rd = -1);
    tx_ilas_code_position[lane][f] = position;
    tx_ilas_code_kind[lane][f] = kind;
    tx_ilas_code[lane][f] = table_code(index);
    tx_ilas_code_octet[lane][f] = (kind == TX_FAULT_CHAR) ? control_octet(index) : disparity_octet(index);
    tx_ilas_code_rd[lane][f] = rd;
    tx_ilas_code_fired[lane][f] = 0;
  endfunction

  // Check that an ILAS code-group fault was sent as the code group it stands
  // for, at the running disparity asked. A valid control character other than
  // K28.y forms no comma with valid neighbours, so only the errors are checked
  // for one. Where the next code group is known, the end of an error is
  // checked against it alone.
  function automatic void check_ilas_code(int lane, int f, tx_fault_kind_t kind, string what,
                                          bit next_known = 0, logic [9:0] next = 10'h000);
    logic [9:0] code;
    code = tx_ilas_code_sent[lane][f];
    if (!tx_ilas_code_fired[lane][f]) begin
      fail($sformatf("%s: the ILAS fault %0d of lane %0d was never sent", what, f, lane));
      tx_ilas_code_position[lane][f] = -1;
      return;
    end
    if ((kind == TX_FAULT_CHAR) ? !tx_ilas_code_valid_here[lane][f] :
        (tx_ilas_code_valid_here[lane][f] || (kind == TX_FAULT_CODE && tx_ilas_code_valid_other[lane][f]) ||
         (kind == TX_FAULT_DISPARITY && !tx_ilas_code_valid_other[lane][f])))
      fail($sformatf("%s: lane %0d sent %b, which is no %s", what, lane, code, kind_name(kind)));
    if (tx_ilas_code_rd[lane][f] >= 0 && int'(tx_ilas_code_rd_met[lane][f]) != tx_ilas_code_rd[lane][f])
      fail($sformatf("%s: lane %0d sent %b at RD%s, expected RD%s", what, lane, code,
                     tx_ilas_code_rd_met[lane][f] ? "+" : "-", tx_ilas_code_rd[lane][f] ? "+" : "-"));
    if (kind != TX_FAULT_CHAR &&
        (next_known ? (code[9] == code[8] || comma_at_join(code, next)) : code_may_form_comma(code)))
      fail($sformatf("%s: lane %0d sent %b, which may form a comma", what, lane, code));
  endfunction

  // Restart every link with a minimum link reset at the bit offsets set, and
  // wait for user data.
  task automatic restart_at_offsets();
    link_rst_n = 1'b0;
    model.restart(link_enable, frames, decimation, $realtime);
    #(8 * link_period);
    link_rst_n = 1'b1;
    wait_user_data();
  endtask

  // Read the lane registers of every partition and compare them with the
  // lanes that carried an error. A lane with an error must show its
  // CODE_ERROR bit, every other lane must not, and no lane may lose sync or
  // see an ILAS error. LANE_ALIGN shows that each lane took the phase meant.
  task automatic check_drop_round(string what, bit [15:0] with_error, int phase [16],
                                  string described [16]);
    ring_request_t requests [$];
    logic [7:0] data [$];
    logic [7:0] status [$];
    logic [7:0] want;
    int delay;
    int index;
    repeat (3) @(posedge ring_clk);
    for (int k = 0; k < 4; k++) begin
      requests.push_back('{0, k + 1, PART_CODE_ERROR, 8'h00});
      requests.push_back('{0, k + 1, PART_LANE_STATE, 8'h00});
      requests.push_back('{0, k + 1, PART_ILAS_ERROR, 8'h00});
      requests.push_back('{0, k + 1, PART_CHAR_ERROR, 8'h00});
      for (int l = 0; l < 4; l++) requests.push_back('{0, k + 1, PART_LANE_ALIGN + 8'(4 * l), 8'h00});
    end
    ring_batch(requests, data, status);
    foreach (status[i])
      if (status[i] !== 8'h01) fail($sformatf("%s: read %0d returned status %h", what, i, status[i]));
    for (int k = 0; k < 4; k++) begin
      index = 8 * k;
      for (int l = 0; l < 4; l++) begin
        if (data[index][l] !== with_error[4 * k + l])
          fail($sformatf("%s: CODE_ERROR bit of lane %0d (partition %0d) is %b, expected %b with %s",
                         what, 4 * k + l, k, data[index][l], with_error[4 * k + l], described[4 * k + l]));
      end
      if (data[index][7:4] !== 4'h0)
        fail($sformatf("%s: partition %0d CODE_ERROR %h", what, k, data[index]));
      if (data[index + 1] !== 8'hff)
        fail($sformatf("%s: partition %0d LANE_STATE %h, expected ff: a lane lost sync or ILAS",
                       what, k, data[index + 1]));
      if (data[index + 2] !== 8'h00)
        fail($sformatf("%s: partition %0d ILAS_ERROR %h, expected 00", what, k, data[index + 2]));
      if (data[index + 3] !== 8'h00)
        fail($sformatf("%s: partition %0d CHAR_ERROR %h, expected 00", what, k, data[index + 3]));
      for (int l = 0; l < 4; l++) begin
        delay = tx_bit_offset[4 * k + l] % 40;
        want = {2'b00, 2'(delay / 10), 4'(delay % 10)};
        if (data[index + 4 + l] !== want || delay / 10 != phase[4 * k + l])
          fail($sformatf("%s: LANE_ALIGN of lane %0d reads %h, expected %h (octet phase %0d)", what,
                         4 * k + l, data[index + 4 + l], want, phase[4 * k + l]));
      end
    end
  endtask

  task automatic test_phase_drop();
    drop_case_t cases [$];
    drop_case_t chosen;
    bit [15:0] with_error;
    int phase [16];
    string text [16];
    int slot;
    int position;
    int drops;
    int error_cases;
    int clean_cases;
    int lane;
    int rounds;
    quiesce();
    board_map(1);
    lanes_plain();
    ready_mode = 0;
    bring_up(4'hf, 16, 16, 0, 1, 10);
    model.ignore = 1;

    // List each dropped octet position, error kind and phase.
    for (int p = 1; p <= 3; p++)
      for (int q = 12 - p; q <= 11; q++) begin
        cases.push_back('{p, q, TX_FAULT_DISPARITY});
        cases.push_back('{p, q, TX_FAULT_CODE});
      end
    rounds = cases.size() + 1;
    note($sformatf("phase_drop: %0d cases a lane (phases 1 to 3, each dropped octet, disparity and table errors) in %0d rounds, one lane in each round without an error",
                   cases.size(), rounds));
    error_cases = 0;
    clean_cases = 0;

    // Rotate the cases over the lanes, so that every lane meets every case
    // once and is clean once, and lanes beside it carry other cases.
    for (int round = 0; round < rounds; round++) begin
      for (int j = 0; j < 16; j++) begin
        slot = (round + j) % rounds;
        if (slot == cases.size()) begin
          phase[j] = 1 + (round + j) % 3;
          with_error[j] = 0;
          text[j] = "no error";
        end else begin
          chosen = cases[slot];
          phase[j] = chosen.phase;
          with_error[j] = 1;
          arm_ilas_code(j, 0, chosen.position, chosen.kind, round + j);
          text[j] = $sformatf("a %s in ILAS octet %0d at octet phase %0d", kind_name(chosen.kind),
                              chosen.position, chosen.phase);
        end
        tx_bit_offset[j] = 10 * phase[j] + $urandom_range(9, 0);
      end
      restart_at_offsets();
      for (int j = 0; j < 16; j++)
        if (with_error[j]) begin
          check_ilas_code(j, 0, cases[(round + j) % rounds].kind, $sformatf("phase_drop round %0d", round));
          error_cases++;
        end else begin
          clean_cases++;
        end
      check_drop_round($sformatf("phase_drop round %0d", round), with_error, phase, text);
      note($sformatf("phase_drop: round %0d of %0d done, lanes with an error %b", round + 1, rounds,
                     with_error));
    end
    note($sformatf("phase_drop: %0d lane cases with an error in a dropped code group, %0d without",
                   error_cases, clean_cases));

    // Fill the three code groups that octet phase 3 drops with valid control
    // characters, which are no errors. The characters rotate over the
    // positions, and the first meets negative disparity in even rounds and
    // positive in odd ones.
    note("phase_drop: valid control characters in the dropped code groups leave CODE_ERROR clear");
    for (int round = 0; round < 8; round++) begin
      for (int j = 0; j < 16; j++) begin
        phase[j] = 3;
        with_error[j] = 0;
        tx_bit_offset[j] = 30 + $urandom_range(9, 0);
        for (int f = 0; f < 3; f++)
          arm_ilas_code(j, f, 9 + f, TX_FAULT_CHAR, round / 2 + j + f, (f == 0) ? round % 2 : -1);
        text[j] = $sformatf("control characters %h, %h and %h in ILAS octets 9 to 11 from RD%s",
                            tx_ilas_code_octet[j][0], tx_ilas_code_octet[j][1],
                            tx_ilas_code_octet[j][2], (round % 2) ? "+" : "-");
      end
      restart_at_offsets();
      for (int j = 0; j < 16; j++)
        for (int f = 0; f < 3; f++) check_ilas_code(j, f, TX_FAULT_CHAR, "phase_drop controls");
      check_drop_round($sformatf("phase_drop controls round %0d", round), with_error, phase, text);
    end

    // Show the count without a loss: the dropped group's error and bad code
    // groups in the two next words give three bad words, as do bad code
    // groups in the three next words alone. The dropped group's error, a good
    // word and three bad words show that the error leaves the next word good.
    note("phase_drop: three bad words in a row counted with the dropped code group keep code-group sync");
    for (int j = 0; j < 16; j++) begin
      phase[j] = 1 + (j / 3) % 3;
      tx_bit_offset[j] = 10 * phase[j] + $urandom_range(9, 0);
      with_error[j] = 1;
      position = 12 - phase[j] + $urandom_range(phase[j] - 1, 0);
      case (j % 3)
        0: begin
          arm_ilas_code(j, 0, position, (j % 2 == 0) ? TX_FAULT_DISPARITY : TX_FAULT_CODE, j);
          arm_ilas_code(j, 1, 12 + $urandom_range(3, 0), TX_FAULT_CODE, j + 1);
          arm_ilas_code(j, 2, 16 + $urandom_range(3, 0), TX_FAULT_CODE, j + 2);
          text[j] = $sformatf("a %s in ILAS octet %0d and table errors in the next two words",
                              kind_name(tx_ilas_code_kind[j][0]), position);
        end
        1: begin
          arm_ilas_code(j, 1, 12 + $urandom_range(3, 0), TX_FAULT_CODE, j + 1);
          arm_ilas_code(j, 2, 16 + $urandom_range(3, 0), TX_FAULT_CODE, j + 2);
          arm_ilas_code(j, 3, 20 + $urandom_range(3, 0), TX_FAULT_CODE, j);
          text[j] = "table errors in the three words after the phase step";
        end
        default: begin
          arm_ilas_code(j, 0, position, (j % 2 == 0) ? TX_FAULT_DISPARITY : TX_FAULT_CODE, j);
          arm_ilas_code(j, 1, 16 + $urandom_range(3, 0), TX_FAULT_CODE, j + 1);
          arm_ilas_code(j, 2, 20 + $urandom_range(3, 0), TX_FAULT_CODE, j + 2);
          arm_ilas_code(j, 3, 24 + $urandom_range(3, 0), TX_FAULT_CODE, j);
          text[j] = $sformatf("a %s in ILAS octet %0d, a good word and table errors in the next three words",
                              kind_name(tx_ilas_code_kind[j][0]), position);
        end
      endcase
    end
    drops = sync_drops;
    restart_at_offsets();
    for (int j = 0; j < 16; j++)
      for (int f = 0; f < TX_ILAS_CODES; f++)
        if ((j % 3 == 0) ? f < 3 : (j % 3 == 1) ? f > 0 : 1)
          check_ilas_code(j, f, tx_ilas_code_kind[j][f], "phase_drop count");
    if (sync_drops != drops)
      fail($sformatf("phase_drop: three bad words in a row lost code-group sync (%0d sync_n falls)",
                     sync_drops - drops));
    check_drop_round("phase_drop count", with_error, phase, text);

    // Drop a table error that ends in 1100 as the last dropped code group,
    // then send D0.0 first in the good word and table errors in the three
    // words after it. The transmitter leaves the error at negative disparity
    // by the 4b rule, and the disparity carried past the step must follow
    // it, or D0.0 meets the wrong one and the good word counts as bad.
    note("phase_drop: a dropped table error ending in 1100, a good word and three bad words keep code-group sync");
    for (int round = 0; round < 3; round++) begin
      for (int j = 0; j < 16; j++) begin
        phase[j] = 1 + (j + round) % 3;
        tx_bit_offset[j] = 10 * phase[j] + $urandom_range(9, 0);
        with_error[j] = 1;
        arm_ilas_code(j, 0, 11, TX_FAULT_CODE, j);
        tx_ilas_code[j][0] = mixed_code(j + round);
        arm_ilas_code(j, 1, 16 + $urandom_range(3, 0), TX_FAULT_CODE, j + 1);
        arm_ilas_code(j, 2, 20 + $urandom_range(3, 0), TX_FAULT_CODE, j + 2);
        arm_ilas_code(j, 3, 24 + $urandom_range(3, 0), TX_FAULT_CODE, j);
        tx_ilas_position[j] = 12;
        tx_ilas_octet[j] = 8'h00;
        tx_ilas_control[j] = 0;
        text[j] = $sformatf("table error %b in ILAS octet 11 at octet phase %0d, D0.0 in octet 12 and table errors in the next three words",
                            tx_ilas_code[j][0], phase[j]);
      end
      drops = sync_drops;
      restart_at_offsets();
      for (int j = 0; j < 16; j++) begin
        check_ilas_code(j, 0, TX_FAULT_CODE, "phase_drop 1100", 1, 10'b100111_0100);
        for (int f = 1; f < TX_ILAS_CODES; f++) check_ilas_code(j, f, TX_FAULT_CODE, "phase_drop 1100");
      end
      if (sync_drops != drops)
        fail($sformatf("phase_drop: a dropped table error ending in 1100, a good word and three bad words lost code-group sync (%0d sync_n falls)",
                       sync_drops - drops));
      check_drop_round($sformatf("phase_drop 1100 round %0d", round), with_error, phase, text);
    end
    for (int j = 0; j < 16; j++) tx_ilas_position[j] = -1;

    // Lose sync with the dropped group's error and bad code groups in the
    // three next words, one lane a round since a loss restarts every link.
    note("phase_drop: four bad words counted with the dropped code group lose code-group sync");
    for (int p = 1; p <= 3; p++) begin
      lane = 5 * p - 4;
      for (int j = 0; j < 16; j++) tx_bit_offset[j] = 10 * (1 + j % 3) + $urandom_range(9, 0);
      tx_bit_offset[lane] = 10 * p + $urandom_range(9, 0);
      position = 12 - p + (p - 1) / 2;
      arm_ilas_code(lane, 0, position, (p == 2) ? TX_FAULT_CODE : TX_FAULT_DISPARITY, p);
      arm_ilas_code(lane, 1, 12 + $urandom_range(3, 0), TX_FAULT_CODE, p + 1);
      arm_ilas_code(lane, 2, 16 + $urandom_range(3, 0), TX_FAULT_CODE, p + 2);
      arm_ilas_code(lane, 3, 20 + $urandom_range(3, 0), TX_FAULT_CODE, p);
      drops = sync_drops;
      allow_sync_drop(2000);
      restart_at_offsets();
      model.lose_sync();
      for (int f = 0; f < TX_ILAS_CODES; f++)
        check_ilas_code(lane, f, tx_ilas_code_kind[lane][f], "phase_drop loss");
      if (sync_drops == drops)
        fail($sformatf("phase_drop: a %s in dropped ILAS octet %0d of lane %0d at octet phase %0d and table errors in the three next words did not lose code-group sync",
                       kind_name(tx_ilas_code_kind[lane][0]), position, lane, p));
      else
        note($sformatf("phase_drop: lane %0d at octet phase %0d lost code-group sync with a %s in dropped ILAS octet %0d",
                       lane, p, kind_name(tx_ilas_code_kind[lane][0]), position));
      repeat (3) @(posedge ring_clk);
      for (int k = 0; k < 4; k++) begin
        expect_register(k + 1, PART_CODE_ERROR, 8'h00, 8'hff, "phase_drop: CODE_ERROR after the restart");
        expect_register(k + 1, PART_LANE_STATE, 8'hff, 8'hff, "phase_drop: LANE_STATE after the restart");
      end
    end

    note("phase_drop: user data again");
    model.ignore = 0;
    model.skip_until_release = 1;
    restart_links(4'hf);
    wait_segment(10);
    for (int k = 0; k < 4; k++) check_partition(k, 1);
  endtask

  // Lose code-group sync on a lane with a non-zero bit offset and octet
  // phase, with no restart by the bench, and read LANE_ALIGN and LANE_STATE
  // across the loss. The lane is sent whole words of zeros, and the fourth
  // bad word arrives at a link edge that moves by one link cycle from trial to
  // trial against a stream of reads that alternate between the two
  // registers. A read samples its register every eight ring cycles, so the
  // sweep runs over 48 link cycles, nine ring cycles, and the reads fall on
  // every ring cycle after the loss. Every LANE_ALIGN read must give the
  // pair held before the loss or 0x00. The chip's own control restarts the
  // links a few link cycles after the loss, and the zeros keep the lane out
  // of sync past the last read.
  localparam int LOSS_PACKETS = 12;
  localparam int LOSS_LEAD = 24;
  localparam int LOSS_SWEEP = 48;
  localparam int LOSS_ZEROS = 330;
  localparam int LOSS_EDGES = 64;

  task automatic sync_loss_lane(int k, int l, output int failures);
    ring_packet_t packet;
    logic [7:0] want;
    logic [7:0] value;
    longint header_edge;
    longint loss_edge;
    int lane;
    int delay;
    int edge_index;
    int waited;
    int window;
    int align_count;
    int state_count;
    int last_held;
    int cleared_trials;
    int done_alone;
    bit align_seen [LOSS_EDGES];
    bit state_seen [LOSS_EDGES];
    bit sync_bit;
    bit done_bit;
    bit align_cleared;
    bit sync_fallen;
    bit state_cleared;
    bit previous_both;
    int errors_before;
    lane = 4 * k + l;
    delay = tx_bit_offset[lane] % 40;
    want = {2'b00, 2'(delay / 10), 4'(delay % 10)};
    errors_before = errors;
    for (int n = 0; n < LOSS_EDGES; n++) begin
      align_seen[n] = 0;
      state_seen[n] = 0;
    end
    last_held = 0;
    cleared_trials = 0;
    done_alone = 0;
    for (int trial = 0; trial < LOSS_SWEEP; trial++) begin
      wait (ring_jobs_posted == ring_jobs_done);

      // Queue the reads on a falling edge, so the next rising edge takes the
      // first header. Byte 2 of read i enters partition k at edge 4i + 5 + k
      // after that edge.
      @(negedge ring_clk);
      header_edge = ring_cycle + 1;
      ring_received.delete();
      for (int i = 0; i < LOSS_PACKETS; i++) begin
        ring_queue.push_back({2'b01, header(0, k + 1)});
        ring_queue.push_back({2'b01, (i % 2 == 0) ? PART_LANE_ALIGN + 8'(4 * l) : PART_LANE_STATE});
        ring_queue.push_back({2'b01, 8'h00});
        ring_queue.push_back({2'b01, 8'h00});
      end

      // Send the bad words, the fourth trial link cycles later each trial.
      repeat (LOSS_LEAD + trial) @(negedge link_clk);
      allow_sync_drop(LOSS_ZEROS + 400);
      tx_code_errors[lane] = LOSS_ZEROS;
      model.lose_sync();
      repeat (4) @(posedge link_clk);
      loss_edge = ring_cycle;

      // collect and check the reads
      waited = 0;
      while (ring_received.size() < LOSS_PACKETS && waited < 80) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring_received.size() != LOSS_PACKETS) begin
        fail($sformatf("sync_loss: %0d of %0d reads of partition %0d came back", ring_received.size(),
                       LOSS_PACKETS, k));
        failures = errors - errors_before;
        return;
      end
      align_cleared = 0;
      sync_fallen = 0;
      state_cleared = 0;
      previous_both = 1;
      foreach (ring_received[i]) begin
        packet = ring_received[i];
        edge_index = int'(header_edge + 4 * i + 5 + k - loss_edge);
        if (packet.bytes.size() != 4 || packet.bytes[0] !== header(0, (k + 1 - 5) & 7) ||
            packet.bytes[3] !== 8'h01) begin
          fail($sformatf("sync_loss: read %0d of partition %0d came back as %p", i, k, packet.bytes));
          continue;
        end
        value = packet.bytes[2];
        if (i % 2 == 0) begin
          // LANE_ALIGN: the held pair, then 0x00 from the first cleared read on
          if (edge_index > 0 && edge_index < LOSS_EDGES) align_seen[edge_index] = 1;
          if (edge_index <= 0 && value !== want)
            fail($sformatf("sync_loss: trial %0d: LANE_ALIGN_%0d of partition %0d reads %h before the loss, expected %h",
                           trial, l, k, value, want));
          else if (value !== want && value !== 8'h00)
            fail($sformatf("sync_loss: trial %0d: LANE_ALIGN_%0d of partition %0d reads %h at ring cycle %0d after the fourth bad word, expected the held pair %h or 00",
                           trial, l, k, value, edge_index, want));
          else if (value === want && align_cleared)
            fail($sformatf("sync_loss: trial %0d: LANE_ALIGN_%0d of partition %0d reads %h again at ring cycle %0d after it read 00",
                           trial, l, k, value, edge_index));
          if (value === want && edge_index > last_held) last_held = edge_index;
          if (value === 8'h00) align_cleared = 1;
        end else begin
          // LANE_STATE: sync and ILAS done, then ILAS done alone for the one
          // read that follows the fall of sync at most, then neither
          if (edge_index > 0 && edge_index < LOSS_EDGES) state_seen[edge_index] = 1;
          sync_bit = value[l];
          done_bit = value[4 + l];
          if (edge_index <= 0 && !(sync_bit && done_bit))
            fail($sformatf("sync_loss: trial %0d: LANE_STATE of partition %0d reads %h before the loss",
                           trial, k, value));
          else if (sync_bit && (!done_bit || sync_fallen))
            fail($sformatf("sync_loss: trial %0d: LANE_STATE of partition %0d reads %h at ring cycle %0d, with code-group sync of lane %0d back or without ILAS done",
                           trial, k, value, edge_index, l));
          else if (!sync_bit && done_bit && (state_cleared || !previous_both))
            fail($sformatf("sync_loss: trial %0d: LANE_STATE of partition %0d reads %h at ring cycle %0d, ILAS done of lane %0d held past the read after the fall of sync",
                           trial, k, value, edge_index, l));
          if (!sync_bit && done_bit) done_alone++;
          if ((sync_bit || done_bit) && edge_index > last_held) last_held = edge_index;
          if (!sync_bit) sync_fallen = 1;
          if (!sync_bit && !done_bit) state_cleared = 1;
          previous_both = sync_bit && done_bit;
        end
      end
      if (!align_cleared || !state_cleared)
        fail($sformatf("sync_loss: trial %0d: lane %0d of partition %0d was never read cleared after the loss (LANE_ALIGN %0d, LANE_STATE %0d)",
                       trial, l, k, align_cleared, state_cleared));
      else
        cleared_trials++;

      // Let the lane regain sync and ILAS, and its pair be held again.
      wait_user_data();
      repeat (6) @(posedge ring_clk);
    end

    // The window runs from the fourth bad word to the first ring cycle that
    // every trial read cleared. Count the ring cycles of it that were read.
    window = last_held + 1;
    align_count = 0;
    state_count = 0;
    for (int n = 1; n <= window && n < LOSS_EDGES; n++) begin
      if (align_seen[n]) align_count++;
      if (state_seen[n]) state_count++;
    end
    note($sformatf("sync_loss: lane %0d of partition %0d (bit offset %0d, octet phase %0d): %0d trials, window of %0d ring cycles from the fourth bad word, LANE_ALIGN read in %0d distinct cycles of it and LANE_STATE in %0d, cleared in %0d trials, ILAS done read without sync %0d times",
                   l, k, delay % 10, delay / 10, LOSS_SWEEP, window, align_count, state_count,
                   cleared_trials, done_alone));
    if (window >= LOSS_EDGES || window < 3)
      fail($sformatf("sync_loss: window of %0d ring cycles for lane %0d of partition %0d", window, l, k));
    if (align_count < window || state_count < window)
      fail($sformatf("sync_loss: lane %0d of partition %0d: the window of %0d ring cycles was not covered (LANE_ALIGN %0d, LANE_STATE %0d)",
                     l, k, window, align_count, state_count));
    failures = errors - errors_before;
  endtask

  task automatic test_sync_loss();
    int lane;
    int failures;
    quiesce();
    board_map(1);
    lanes_plain();
    ready_mode = 0;
    for (int j = 0; j < 16; j++) tx_bit_offset[j] = $urandom_range(39, 0);

    // Give one lane of each partition a non-zero bit offset and octet phase.
    for (int k = 0; k < 4; k++) begin
      lane = 4 * k + (k + 1) % 4;
      tx_bit_offset[lane] = 10 * (1 + k % 3) + 3 + 2 * k;
    end
    bring_up(4'hf, 16, 16, 0, 1, 10);
    model.ignore = 1;
    for (int k = 0; k < 4; k++) begin
      lane = 4 * k + (k + 1) % 4;
      note($sformatf("sync_loss: lane %0d of partition %0d, %0d trials one link cycle apart", (k + 1) % 4,
                     k, LOSS_SWEEP));
      sync_loss_lane(k, (k + 1) % 4, failures);
      if (failures > 0)
        note($sformatf("sync_loss: %0d failures on lane %0d of partition %0d", failures, (k + 1) % 4, k));
    end

    note("sync_loss: user data again");
    model.ignore = 0;
    model.skip_until_release = 1;
    restart_links(4'hf);
    wait_segment(10);
    for (int k = 0; k < 4; k++) check_partition(k, 1);
  endtask

  // Restart the links while the converters open an ILAS that the restart
  // has made stale. The converters start ILAS four multiframes after the
  // SYNC~ rise and go on for 5 to 8 link cycles after SYNC~ falls, so the
  // /R/ that opens it can reach the pins after the restart, once the lanes
  // have regained code-group sync. No lane may take that /R/ before its
  // link's sync_n has risen again. Each trial starts from links 1 to 3
  // waiting for ILAS. A ring write can land only every 5.33 link cycles, so
  // SYSREF and the converters' multiframes are moved together to bring the
  // /R/ where the write meets the offset wanted.
  localparam int STALE_ILAS_LATE = 4;
  localparam int STALE_WRITES = 18;
  localparam int STALE_LOSSES = 20;
  localparam int STALE_SETS = 8;

  int stale_phase;
  int stale_failed;

  // Return how many cycles before link cycle ilas_at sync_n falls for the
  // latest LINK_ENABLE write that makes it fall a cycle or more before. The
  // write's byte 3 enters the top at the sixth ring_clk rising edge after it
  // is queued on a falling edge, and sync_n falls at the third link_clk edge
  // after that. The ring_clk falling edges are counted from ring_edge, and
  // the link cycles from link_cycle_at at link_edge.
  function automatic int stale_write_offset(longint ilas_at, realtime ring_edge,
                                            realtime link_edge, longint link_cycle_at);
    longint fall;
    longint latest;
    realtime queued;
    latest = ilas_at;
    queued = ring_edge;
    forever begin
      fall = link_cycle_at + 3 + longint'($floor((queued + 11.0 * ring_half - link_edge) / link_period));
      if (fall >= ilas_at) break;
      latest = fall;
      queued += 2.0 * ring_half;
    end
    return int'(ilas_at - latest);
  endfunction

  // Choose the shift of SYSREF and the converters' multiframes that brings
  // the offset wanted, the first such after the last shift. The ring and
  // link clocks drift by far less than a link cycle in the few microseconds
  // to the /R/.
  task automatic stale_pick_shift(int wanted, int last, output int shift);
    realtime ring_edge;
    realtime link_edge;
    longint ilas_at;
    int offset;
    int best;
    @(negedge ring_clk);
    ring_edge = $realtime;
    @(negedge link_clk);
    link_edge = $realtime - link_period / 2.0;
    shift = -1;
    best = 99;
    for (int step = 1; step <= frames / 2; step++) begin
      int candidate;
      candidate = (last + step) % (frames / 2);
      ilas_at = link_cycle + 200;
      while ((ilas_at + stale_phase + candidate) % (frames / 2) != 0) ilas_at++;
      offset = stale_write_offset(ilas_at, ring_edge, link_edge, link_cycle);
      if ((offset > wanted ? offset - wanted : wanted - offset) < best) begin
        best = (offset > wanted ? offset - wanted : wanted - offset);
        shift = candidate;
      end
    end
  endtask

  // Take links 1 to 3 to the wait for ILAS and return the link cycle of the
  // first /R/ due at the pins.
  task automatic stale_wait_ilas(int shift, int delay, output longint ilas_at);
    longint rise;
    longint boundary;
    sysref_shift = shift;
    tx_lmfc_phase = stale_phase + shift;
    for (int k = 0; k < 4; k++) tx_resync_delay[k] = delay;

    rise = -1;
    fork
      set_link_enable(4'he);
      begin
        realtime limit;
        limit = $realtime + 5000.0;
        do @(negedge link_clk); while (sync_n[1] !== 1'b1 && $realtime < limit);
        if (sync_n[1] === 1'b1) rise = link_cycle;
      end
    join
    if (rise < 0) fail("stale_ilas: sync_n[3:1] did not rise within 5 us of LINK_ENABLE = 1110");
    if (sync_n !== 4'he) fail($sformatf("stale_ilas: sync_n %b after LINK_ENABLE = 1110", sync_n));

    // The converters see the rise one cycle later and count multiframes
    // from the next boundary of their own.
    boundary = rise + 1;
    while ((boundary + tx_lmfc_phase) % (frames / 2) != 0) boundary++;
    ilas_at = boundary + STALE_ILAS_LATE * (frames / 2);
  endtask

  task automatic stale_quiesce();
    set_link_enable(4'h0);
    wait_port_idle(500);
    model.ignore = 0;
  endtask

  // Follow the restart to the next release and check the first sets and
  // STATUS. Return whether the converters opened the stale ILAS.
  task automatic stale_finish(string what, bit [3:0] mask, longint ilas_at, longint fall,
                              int delay, output bit stale_sent);
    int errors_before;
    int target;
    realtime limit;
    errors_before = errors;

    // see whether the converters opened the stale ILAS
    while (link_cycle < ilas_at + 2) @(negedge link_clk);
    stale_sent = 1;
    for (int k = 1; k < 4; k++) if (tx_ilas_cycle[k] != ilas_at) stale_sent = 0;
    if (stale_sent != (ilas_at - fall <= delay))
      fail($sformatf("stale_ilas: %s: the converters %s the ILAS due at link cycle %0d", what,
                     stale_sent ? "opened" : "did not open", ilas_at));

    // Wait for the sets of the next release. Stop the model after its first
    // complaint, since every later set of the trial would repeat it.
    target = model.restart_segments + 1;
    limit = $realtime + 20_000.0;
    while ((model.segments < target || model.seg_sets < STALE_SETS) && errors == errors_before &&
           $realtime < limit)
      @(posedge emu_clk);
    if (errors != errors_before) model.ignore = 1;
    else if (model.segments < target || model.seg_sets < STALE_SETS)
      fail($sformatf("stale_ilas: %s: %0d sets of a new segment within 20 us", what,
                     (model.segments < target) ? 0 : model.seg_sets));
    check_top_state(mask, STATUS_RELEASED,
                    STATUS_RELEASED | STATUS_ALIGN_ERROR | STATUS_MARK_ERROR | STATUS_OVERFLOW |
                    STATUS_PHASE_ERROR);
    note($sformatf("stale_ilas: %s, %0d ILAS words sent: %s", what,
                   stale_sent ? fall + delay + 1 - ilas_at : 0,
                   (errors != errors_before) ? "FAILED" : "passed"));
    if (errors != errors_before) stale_failed++;
  endtask

  // Write LINK_ENABLE = 1111 so that sync_n falls 1 to 6 cycles before the
  // first /R/, from the latest ring_clk falling edge that lets it fall a
  // cycle or more before.
  task automatic stale_write_trial(int wanted, int delay, inout int shift, output int offset);
    longint ilas_at;
    longint fall;
    longint predicted;
    longint reference_cycle;
    realtime reference_edge;
    realtime queued;
    bit stale_sent;
    string what;
    stale_quiesce();
    stale_pick_shift(wanted, shift, shift);
    stale_wait_ilas(shift, delay, ilas_at);

    @(negedge link_clk);
    reference_edge = $realtime - link_period / 2.0;
    reference_cycle = link_cycle;
    wait (ring_jobs_posted == ring_jobs_done);
    do begin
      @(negedge ring_clk);
      predicted = reference_cycle + 3 +
                  longint'($floor(($realtime + 13.0 * ring_half - reference_edge) / link_period));
    end while (predicted < ilas_at);
    queued = $realtime;
    predicted = reference_cycle + 3 +
                longint'($floor((queued + 11.0 * ring_half - reference_edge) / link_period));
    if (predicted >= ilas_at)
      fail($sformatf("stale_ilas: shift %0d: no ring_clk edge left to write LINK_ENABLE before the /R/",
                     shift));
    ring_received.delete();
    ring_queue.push_back({2'b01, header(1, TOP)});
    ring_queue.push_back({2'b01, REG_LINK_ENABLE});
    ring_queue.push_back({2'b01, 8'h0f});
    ring_queue.push_back({2'b01, 8'h00});
    link_enable = 4'hf;
    tx_restarts++;
    copy_cycle = 64'h7fff_ffff_ffff_ffff;
    allow_sync_drop(200);
    model.restart(4'hf, frames, decimation, $realtime);
    model.link_enable_rise();

    // measure the fall at the pins
    do @(negedge link_clk); while (sync_n[1] !== 1'b0 && link_cycle < ilas_at + 40);
    if (sync_n[1] !== 1'b0) fail("stale_ilas: sync_n[1] did not fall after the timed LINK_ENABLE write");
    fall = link_cycle;
    copy_cycle = link_cycle;
    offset = int'(ilas_at - fall);
    if (fall != predicted)
      note($sformatf("stale_ilas: sync_n fell at link cycle %0d, aimed at %0d", fall, predicted));
    while (ring_received.size() == 0 && $realtime < queued + 48.0 * ring_half) @(posedge ring_clk);
    if (ring_received.size() != 1 || ring_received[0].bytes.size() != 4 ||
        ring_received[0].bytes[3] !== 8'h01)
      fail("stale_ilas: the timed LINK_ENABLE write did not come back with status 01");

    what = $sformatf("LINK_ENABLE write, sync_n falls %0d cycles before the /R/, converters back to K28.5 %0d cycles after",
                     offset, delay);
    stale_finish(what, 4'hf, ilas_at, fall, delay, stale_sent);
  endtask

  // Send four words with a disparity error on one lane, the last at the
  // pins offset cycles before the first /R/. The loss of code-group sync
  // restarts every enabled link.
  task automatic stale_loss_trial(int shift, int delay, int lane, int offset);
    longint ilas_at;
    longint first_word;
    longint fall;
    bit stale_sent;
    string what;
    string relation;
    stale_quiesce();
    stale_wait_ilas(shift, delay, ilas_at);
    first_word = ilas_at - offset - tx_word_skew[lane] - 3;
    if (link_cycle >= first_word - 1)
      fail($sformatf("stale_ilas: the bad words %0d cycles before the /R/ were due before the wait ended",
                     offset));
    while (link_cycle < first_word - 1) @(negedge link_clk);
    allow_sync_drop(200);
    model.restart(link_enable, frames, decimation, $realtime);
    model.lose_sync();
    tx_cgs_disparity_errors[lane] = 4;
    do @(negedge link_clk); while (sync_n[1] !== 1'b0 && link_cycle < ilas_at + 60);
    if (sync_n[1] !== 1'b0) fail($sformatf("stale_ilas: sync_n[1] did not fall after the bad words on lane %0d", lane));
    fall = link_cycle;
    if (fall > ilas_at) relation = $sformatf("%0d cycles after", fall - ilas_at);
    else relation = $sformatf("%0d cycles before", ilas_at - fall);
    what = $sformatf("loss of sync, lane %0d's last bad word %0d cycles before the /R/, sync_n falls %s it, converters back to K28.5 %0d cycles after",
                     lane, offset, relation, delay);
    stale_finish(what, 4'he, ilas_at, fall, delay, stale_sent);
  endtask

  task automatic test_stale_ilas();
    int offset;
    int lane;
    int write_hits [7];
    int write_failures [7];
    int failed_before;
    int write_failed;
    int shift;
    string list;
    note("stale_ilas: K = 32, D = 16, SYSREF every 32 cycles, converters start ILAS four multiframes late");
    lanes_plain();
    for (int j = 0; j < 16; j++) begin
      tx_word_skew[j] = (j + j / 4) % 4;
      tx_bit_offset[j] = (j * 13 + 5) % 40;
    end
    for (int k = 0; k < 4; k++) tx_ilas_late[k] = STALE_ILAS_LATE;
    sysref_period = 32;
    check_lmfc_phase = 1;
    stale_phase = tx_lmfc_phase;
    stale_failed = 0;
    foreach (write_hits[i]) begin
      write_hits[i] = 0;
      write_failures[i] = 0;
    end
    bring_up(4'hf, 32, 16, 0, 0, 10);
    check_top_state(4'hf, STATUS_RELEASED, STATUS_RELEASED | STATUS_ALIGN_ERROR);

    note($sformatf("stale_ilas: %0d restarts by a LINK_ENABLE write", STALE_WRITES));
    shift = 0;
    for (int trial = 0; trial < STALE_WRITES; trial++) begin
      failed_before = stale_failed;
      stale_write_trial(1 + trial % 6, 5 + trial % 4, shift, offset);
      if (offset != 1 + trial % 6)
        note($sformatf("stale_ilas: sync_n fell %0d cycles before the /R/, aimed at %0d", offset,
                       1 + trial % 6));
      if (offset >= 1 && offset <= 6) begin
        write_hits[offset]++;
        if (stale_failed != failed_before) write_failures[offset]++;
      end else begin
        fail($sformatf("stale_ilas: sync_n fell %0d cycles before the /R/, outside 1 to 6", offset));
      end
    end
    list = "";
    for (int o = 1; o <= 6; o++) begin
      list = {list, $sformatf(" %0d:%0d/%0d", o, write_failures[o], write_hits[o])};
      if (write_hits[o] == 0)
        fail($sformatf("stale_ilas: no LINK_ENABLE write made sync_n fall %0d cycles before the /R/", o));
    end
    note($sformatf("stale_ilas: LINK_ENABLE writes, failed/run by offset:%s", list));

    write_failed = stale_failed;
    note($sformatf("stale_ilas: %0d restarts by a loss of code-group sync", STALE_LOSSES));
    for (int trial = 0; trial < STALE_LOSSES; trial++) begin
      lane = 4 + (trial * 5) % 12;
      stale_loss_trial((3 * trial) % 16, 8 - trial % 4, lane, trial + 1);
    end
    note($sformatf("stale_ilas: %0d of %0d LINK_ENABLE writes and %0d of %0d losses failed",
                   write_failed, STALE_WRITES, stale_failed - write_failed, STALE_LOSSES));
    set_link_enable(4'h0);
    wait_port_idle(500);
    model.ignore = 0;
    check_lmfc_phase = 0;
  endtask

  // hold the power windows
  task automatic test_idle();
    realtime start;
    bit polling;
    note("idle: all links disabled, lanes sending K28.5, ring and LMFC running");
    #(1000.0);
    start = $realtime;
    polling = 1;
    fork
      while (polling) begin
        logic [7:0] value;
        ring_read(TOP, REG_STATUS, value);
        check_sync_lost(value, "idle");
        #(1000.0);
      end
      begin
        #(10_000.0);
        polling = 0;
      end
    join
    print_window("idle", start, $realtime);
    if (beats != 0) fail($sformatf("%0d beats delivered with every link disabled", beats));
    if (sync_n !== 4'h0) fail($sformatf("sync_n %b with every link disabled", sync_n));
    expect_register(TOP, REG_SYNC_STATE, 8'h00, 8'hff, "SYNC_STATE when idle");
    test_mode_start_up();
  endtask

  // In test_mode each reset pin drives its registers directly, so the ring
  // answers from the first cycle after the reset and a link starts up as in
  // func mode.
  task automatic test_mode_start_up();
    ring_request_t requests [$];
    logic [7:0] data [$];
    logic [7:0] status [$];
    note("idle: link 0 starts up in test_mode");
    for (int pass = 0; pass < 2; pass++) begin
      link_rst_n = 1'b0;
      emu_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      model.emu_reset();
      have_first = 0;
      hold_pending = 0;
      #(100.0);
      test_mode = (pass == 0);
      #(100.0);
      link_rst_n = 1'b1;
      emu_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      if (pass == 1) break;
      requests.delete();
      requests.push_back('{0, TOP, REG_ID, 8'h00});
      for (int k = 1; k <= 4; k++) requests.push_back('{0, k, PART_ID, 8'h00});
      ring_batch(requests, data, status);
      foreach (requests[i])
        if (status[i] !== 8'h01 || data[i] !== (i == 0 ? 8'h4a : 8'h4c))
          fail($sformatf("test_mode: ID of hop %0d read from the first cycle after the reset: %h status %h",
                         i, data[i], status[i]));
      board_map(1);
      lanes_plain();
      ready_mode = 0;
      bring_up(4'h1, 10, 16, 0, 1, 10);
      check_top_state(4'h1, STATUS_RELEASED, STATUS_RELEASED | STATUS_ALIGN_ERROR);
      check_partition(0, 1);
      set_link_enable(4'h0);
      wait_port_idle(500);
    end
    repeat (4) @(posedge ring_clk);
    expect_register(TOP, REG_LINK_ENABLE, 8'h00, 8'hff, "LINK_ENABLE after leaving test_mode");
  endtask

  task automatic test_one_link();
    real rate;
    realtime start;
    board_map(1);
    lanes_random(6);
    ready_mode = 0;
    bring_up(4'h1, 32, 16, 0, 1, 20);
    start = $realtime;
    open_window();
    #(10_000.0);
    window_open = 0;
    rate = 0.0;
    if (window_sets > 1) rate = (window_sets - 1) * 1000.0 / (window_last - window_first);
    print_window("one_link", start, $realtime);
    note($sformatf("one_link: %0.3f sets per microsecond", rate));
    if (rate < 16.6) fail($sformatf("set rate %0.3f MHz with one link", rate));
    check_top_state(4'h1, STATUS_RELEASED, STATUS_RELEASED | STATUS_ALIGN_ERROR |
                    STATUS_MARK_ERROR | STATUS_OVERFLOW);
  endtask

  // Sweep one SYSREF edge across the configuration copy that takes K from 24
  // to 30, in one-shot and in continuous mode. The LINK_ENABLE write takes
  // effect at ring_clk edge r, and the edge is sampled from two link edges
  // before r to eight after it. An edge may act before the copy, and then
  // SYNC~ waits for the next edge, or after it with the new K. Either way
  // sync_n must rise on the LMFC phase of the edge that acted, and STATUS
  // must show SYSREF seen with no phase error. An edge four or more link
  // cycles after r comes after the copy and must act.
  localparam int COPY_RACE_FIRST = -2;
  localparam int COPY_RACE_LAST = 8;
  localparam int COPY_RACE_LATE = 5;
  localparam int COPY_RACE_PERIOD = 60;

  task automatic wait_sync_rise(longint after, longint limit, output longint found);
    while (link_cycle < limit && sync_rise_cycle <= after) @(negedge link_clk);
    found = (sync_rise_cycle > after) ? sync_rise_cycle : -1;
  endtask

  // Place the SYSREF pulse k link edges after the last link edge at or before
  // edge r of the LINK_ENABLE write that is being sent. The header leaves the
  // bench at ring edge h and byte 3 enters the top's node at edge h + 5.
  task automatic place_copy_pulse(int k, int period, output longint pulse, output longint r_edge);
    longint header_cycle;
    realtime r_time;
    @(negedge ring_clk);
    while (ring_headers.size() == 0) @(negedge ring_clk);
    header_cycle = ring_headers[0];
    r_time = $realtime - ring_half + (header_cycle + 5 - ring_cycle) * 2.0 * ring_half;
    r_edge = link_cycle + longint'($floor((r_time - link_edge_time) / link_period));
    pulse = r_edge + k;
    if (pulse <= link_cycle + 1)
      fail($sformatf("sysref_copy: edge r + %0d has passed before the pulse could be placed", k));
    sysref_pulse_period = period;
    sysref_pulse_edge = pulse;
  endtask

  task automatic copy_race_trial(bit one_shot, int k, output bit acted_before);
    longint start;
    longint pulse;
    longint r_edge;
    longint rise;
    longint second;
    logic [7:0] value;
    string what;
    string mode_name;
    string sign;
    mode_name = "continuous";
    if (one_shot) mode_name = "one-shot";
    sign = "+";
    if (k < 0) sign = "-";
    what = $sformatf("sysref_copy: %s, SYSREF edge at r %s %0d", mode_name, sign, (k < 0) ? -k : k);
    acted_before = 0;

    // run the links at K = 24 from one SYSREF pulse
    set_link_enable(4'h0);
    reg_mf_frames = 24;
    ring_write(TOP, REG_MF_FRAMES, 8'd24);
    start = link_cycle;
    set_link_enable(4'hf);
    pulse = link_cycle + 6;
    sysref_pulse_period = 0;
    sysref_pulse_edge = pulse;
    wait_sync_rise(start, pulse + 150, rise);
    if (rise < 0)
      fail($sformatf("%s: sync_n did not rise at K = 24 after the SYSREF edge at %0d", what, pulse));
    else if ((rise - pulse - 4) % 12 != 0)
      fail($sformatf("%s: sync_n rose at %0d, %0d cycles after the SYSREF edge at K = 24", what, rise,
                     rise - pulse));

    // take K to 30 with the edge near the copy
    set_link_enable(4'h0);
    reg_mf_frames = 30;
    ring_write(TOP, REG_MF_FRAMES, 8'd30);
    start = link_cycle;
    fork
      set_link_enable(4'hf);
      place_copy_pulse(k, one_shot ? 0 : COPY_RACE_PERIOD, pulse, r_edge);
    join
    wait_sync_rise(start, pulse + 200, rise);

    // judge the phase of the edge that acted
    if (rise >= 0) begin
      note($sformatf("%s (edge %0d, r at %0d): sync_n rose at %0d, t + %0d", what, pulse, r_edge,
                     rise, rise - pulse));
      if ((rise - pulse - 4) % 15 != 0)
        fail($sformatf("%s: sync_n rose at %0d, %0d cycles after the SYSREF edge at %0d, off the LMFC phase it sets at K = 30 (t + 4 + 15n)",
                       what, rise, rise - pulse, pulse));
    end else if (!one_shot || k >= COPY_RACE_LATE) begin
      fail($sformatf("%s: sync_n did not rise within 200 cycles of the SYSREF edge at %0d", what, pulse));
    end else begin
      acted_before = 1;
      second = link_cycle + 4;
      sysref_pulse_edge = second;
      wait_sync_rise(start, second + 150, rise);
      note($sformatf("%s (edge %0d, r at %0d): acted before the copy, sync_n rose at %0d after the next edge at %0d",
                     what, pulse, r_edge, rise, second));
      if (rise < 0)
        fail($sformatf("%s: sync_n did not rise after the next SYSREF edge at %0d", what, second));
      else if ((rise - second - 4) % 15 != 0)
        fail($sformatf("%s: sync_n rose at %0d, %0d cycles after the next SYSREF edge at %0d, off the LMFC phase at K = 30",
                       what, rise, rise - second, second));
    end

    // let a continuous edge check the phase, then read STATUS
    if (!one_shot) while (link_cycle < rise + COPY_RACE_PERIOD + 8) @(negedge link_clk);
    sysref_pulse_edge = -100;
    sysref_pulse_period = 0;
    repeat (4) @(posedge ring_clk);
    ring_read(TOP, REG_STATUS, value);
    if ((value & (STATUS_SYSREF_SEEN | STATUS_PHASE_ERROR)) !== STATUS_SYSREF_SEEN)
      fail($sformatf("%s: STATUS %h, expected SYSREF seen and no SYSREF_PHASE_ERROR", what, value));
  endtask

  task automatic test_sysref_copy();
    int early;
    int late;
    bit acted_before;
    board_map(0);
    lanes_plain();
    ready_mode = 0;
    sysref_on = 0;
    for (int mode = 1; mode >= 0; mode--) begin
      if (mode == 1) note("sysref_copy: one-shot SYSREF across the copy that takes K from 24 to 30");
      else note("sysref_copy: continuous SYSREF across the copy that takes K from 24 to 30");
      set_link_enable(4'h0);
      reg_sysref_mode = mode;
      ring_write(TOP, REG_SYSREF_MODE, 8'(mode));
      early = 0;
      late = 0;
      for (int k = COPY_RACE_FIRST; k <= COPY_RACE_LAST; k++) begin
        copy_race_trial(mode == 1, k, acted_before);
        if (acted_before) early++;
        else late++;
      end
      note($sformatf("sysref_copy: %0d edges acted before the copy, %0d after it", early, late));
    end
    set_link_enable(4'h0);
  endtask

  // Check FILL_SPAN against the resets after 1 to 4 releases since the last
  // link reset. One lane of link 1 is a word late, so a release leaves a span
  // of 1. A link reset with every link disabled, or with the links enabled but
  // no SYSREF to release them, must clear it, and a ring reset must keep it.
  task automatic span_releases(int count, string what);
    logic [7:0] span;
    for (int i = 0; i < count; i++) begin
      restart_links(4'hf);
      wait_release();
      repeat (4) @(posedge ring_clk);
      ring_read(TOP, REG_FILL_SPAN, span);
      if (span !== 8'h01)
        fail($sformatf("fill_span: %s: FILL_SPAN %h after release %0d, expected 01", what, span, i + 1));
    end
  endtask

  task automatic expect_fill_span(logic [7:0] want, string what);
    logic [7:0] span;
    ring_read(TOP, REG_FILL_SPAN, span);
    note($sformatf("fill_span: %s: FILL_SPAN %h", what, span));
    if (span !== want) fail($sformatf("fill_span: %s: FILL_SPAN %h, expected %h", what, span, want));
  endtask

  task automatic test_fill_span();
    string what;
    logic [7:0] value;
    board_map(0);
    lanes_plain();
    tx_word_skew[5] = 1;
    ready_mode = 0;
    sysref_period = 32;

    // (b) ring reset, counting releases on from one link reset
    pulse_link_reset();
    for (int count = 1; count <= 4; count++) begin
      what = $sformatf("ring_rst_n at release count %0d", count);
      span_releases(1, what);
      pulse_ring_reset();
      expect_fill_span(8'h01, what);
    end

    // (a) link reset with every link disabled
    for (int count = 1; count <= 4; count++) begin
      what = $sformatf("link_rst_n with the links disabled at release count %0d", count);
      span_releases(count, what);
      set_link_enable(4'h0);
      pulse_link_reset();
      repeat (4) @(posedge ring_clk);
      expect_fill_span(8'h00, what);
    end

    // (c) link reset with the links enabled, read before they release again
    for (int count = 1; count <= 4; count++) begin
      what = $sformatf("link_rst_n with the links enabled at release count %0d", count);
      span_releases(count, what);
      sysref_on = 0;
      pulse_link_reset();
      repeat (4) @(posedge ring_clk);
      expect_fill_span(8'h00, what);
      ring_read(TOP, REG_STATUS, value);
      if (value[3] !== 1'b0) fail($sformatf("fill_span: %s: STATUS %h, the links released again", what, value));
      set_link_enable(4'h0);
      sysref_on = 1;
    end
  endtask

  // Hold sysref high across link_rst_n, then run SYSREF every 32 cycles at
  // several phases to the reset, with the reset copy in force (K = 32,
  // continuous). The level at the end of the reset is no edge, so the first
  // pulse sets the phase and STATUS must read 0x10. The last trial ends the
  // pulse inside the reset.
  localparam int RESET_SYSREF_TRIALS = 9;

  task automatic test_sysref_reset();
    longint rise;
    longint first;
    logic [7:0] value;
    bit short_pulse;
    string what;
    int failed;
    board_map(0);
    lanes_plain();
    sysref_on = 0;
    failed = 0;
    for (int trial = 0; trial < RESET_SYSREF_TRIALS; trial++) begin
      short_pulse = (trial == RESET_SYSREF_TRIALS - 1);
      repeat (20) @(negedge link_clk);

      // raise sysref, then reset the link domain under it
      sysref_hold = 1;
      repeat (8) @(negedge link_clk);
      link_rst_n = 1'b0;
      model.restart(link_enable, frames, decimation, $realtime);
      repeat (6) @(negedge link_clk);
      if (short_pulse) sysref_hold = 0;
      repeat (6) @(negedge link_clk);
      link_rst_n = 1'b1;
      rise = link_cycle;
      repeat (40) @(negedge link_clk);
      sysref_hold = 0;

      // run SYSREF at a phase of its own and read STATUS after six periods
      first = rise + 48 + 5 * trial;
      sysref_pulse_period = 32;
      sysref_pulse_edge = first;
      while (link_cycle < first + 6 * 32 + 8) @(negedge link_clk);
      sysref_pulse_edge = -100;
      sysref_pulse_period = 0;
      ring_read(TOP, REG_STATUS, value);
      what = "high at the end of link_rst_n";
      if (short_pulse) what = "low again inside link_rst_n";
      note($sformatf("sysref_reset: SYSREF %s, first pulse %0d cycles after link_rst_n rose: STATUS %h",
                     what, first - rise, value));
      if (value !== STATUS_SYSREF_SEEN) begin
        failed++;
        fail($sformatf("sysref_reset: SYSREF %s, pulses every 32 cycles from %0d cycles after link_rst_n rose: STATUS %h, expected %h",
                       what, first - rise, value, STATUS_SYSREF_SEEN));
      end
    end
    note($sformatf("sysref_reset: %0d of %0d trials read a wrong STATUS", failed, RESET_SYSREF_TRIALS));
  endtask

  // Disable links across the release and read STATUS and FILL_SPAN as a pair.
  // At K = 16 links 0 and 3 release first, with one lane of link 3 two words
  // late, for a span of 2. Links 0, 1 and 3 then restart with one lane of link
  // 1 five words late, for a span of 5, which is half a multiframe or more and
  // sets ALIGN_ERROR. A LINK_ENABLE write then disables every link, or link 1
  // alone, at a sweep of link edges around that release, and so does
  // ring_rst_n, which disables every link. A link's enable falls at the edge
  // at which its sync_n falls. The release is at an LMFC edge, a multiple of
  // K/2 edges after sync_n rose, and the trials of LINK_ENABLE writes that
  // disable every link fix it: they release if and only if the enables fall
  // at the release edge or later. A trial whose links release must read the
  // span of 5 with ALIGN_ERROR, whatever the disable; one that does not must
  // keep the span of 2 without ALIGN_ERROR and without the released bit. Each
  // of ten start offsets of a write is tried three times, at the ring clock
  // phases that the trials meet, and ring_rst_n once at each of ten edges.
  localparam int SPAN_DISABLE_FIRST = 81;
  localparam int SPAN_RESET_FIRST = 115;
  localparam int SPAN_DISABLE_OFFSETS = 10;
  localparam int SPAN_DISABLE_TRIALS = 30;
  localparam int SPAN_DISABLE_K = 16;
  localparam int SPAN_KINDS = 3;

  int span_fall [SPAN_KINDS][SPAN_DISABLE_TRIALS];
  logic [7:0] span_status [SPAN_KINDS][SPAN_DISABLE_TRIALS];
  logic [7:0] span_value [SPAN_KINDS][SPAN_DISABLE_TRIALS];

  function automatic string span_kind_name(int kind);
    case (kind)
      0: return "LINK_ENABLE write, every link";
      1: return "LINK_ENABLE write, link 1";
      default: return "ring_rst_n";
    endcase
  endfunction

  function automatic int span_kind_trials(int kind);
    return (kind == 2) ? SPAN_DISABLE_OFFSETS : SPAN_DISABLE_TRIALS;
  endfunction

  task automatic span_disable_trial(int kind, int trial);
    longint start;
    longint rise;
    logic [7:0] value;
    string what;
    what = $sformatf("span_disable: %s, trial %0d", span_kind_name(kind), trial);

    // the release of links 0 and 3, span 2
    if (reg_mf_frames != SPAN_DISABLE_K) begin
      reg_mf_frames = SPAN_DISABLE_K;
      reg_release_delay = 8;
      write_configuration(0);
    end
    restart_links(4'b1001);
    wait_release();
    repeat (4) @(posedge ring_clk);
    ring_read(TOP, REG_FILL_SPAN, value);
    if (value !== 8'h02) fail($sformatf("%s: FILL_SPAN %h after links 0 and 3 released, expected 02", what, value));

    // restart links 0, 1 and 3 and disable at the trial's edge
    start = link_cycle;
    set_link_enable(4'b1011);
    wait_sync_rise(start, start + 4000, rise);
    if (rise < 0) begin
      fail($sformatf("%s: sync_n did not rise after the restart", what));
      return;
    end
    if (kind == 2) begin
      while (link_cycle < rise + SPAN_RESET_FIRST + trial) @(negedge link_clk);
      pulse_ring_reset();
    end else begin
      while (link_cycle < rise + SPAN_DISABLE_FIRST + trial % SPAN_DISABLE_OFFSETS) @(negedge link_clk);
      set_link_enable((kind == 0) ? 4'b0000 : 4'b1001);
    end
    repeat (40) @(posedge ring_clk);
    span_fall[kind][trial] = int'(sync_low_from[1] - rise);
    ring_read(TOP, REG_STATUS, span_status[kind][trial]);
    ring_read(TOP, REG_FILL_SPAN, span_value[kind][trial]);
    note($sformatf("%s: enables fell %0d edges after sync_n rose: STATUS %h, FILL_SPAN %h", what,
                   span_fall[kind][trial], span_status[kind][trial], span_value[kind][trial]));
  endtask

  task automatic test_span_disable();
    int no_release;
    int release_from;
    int release_edge;
    int in_window;
    int at_offset [4];
    bit want_release;
    logic [7:0] want_span;
    string what;
    board_map(0);
    lanes_plain();
    tx_word_skew[5] = 5;
    tx_word_skew[13] = 2;
    ready_mode = 0;
    sysref_period = 32;
    for (int kind = 0; kind < SPAN_KINDS; kind++)
      for (int trial = 0; trial < span_kind_trials(kind); trial++) span_disable_trial(kind, trial);
    set_link_enable(4'h0);

    // the release edge from the writes that disable every link
    no_release = -1;
    release_from = 1 << 30;
    for (int trial = 0; trial < SPAN_DISABLE_TRIALS; trial++) begin
      if (span_status[0][trial][3] === 1'b1) begin
        if (span_fall[0][trial] < release_from) release_from = span_fall[0][trial];
      end else if (span_fall[0][trial] > no_release) begin
        no_release = span_fall[0][trial];
      end
    end
    release_edge = -1;
    for (int e = no_release + 1; e <= release_from; e++)
      if (e % (SPAN_DISABLE_K / 2) == 0) begin
        if (release_edge >= 0) fail($sformatf("span_disable: the sweep leaves the release edge open between %0d and %0d",
                                              no_release + 1, release_from));
        release_edge = e;
      end
    if (release_edge < 0) begin
      fail($sformatf("span_disable: no LMFC edge fits the release: last without release %0d, first with %0d",
                     no_release, release_from));
      return;
    end
    note($sformatf("span_disable: the release is %0d edges after sync_n rose", release_edge));

    // each trial against the release edge
    for (int kind = 0; kind < SPAN_KINDS; kind++) begin
      in_window = 0;
      for (int d = 0; d < 4; d++) at_offset[d] = 0;
      for (int trial = 0; trial < span_kind_trials(kind); trial++) begin
        what = $sformatf("span_disable: %s, enables fell %0d edges after sync_n rose (release at %0d)",
                         span_kind_name(kind), span_fall[kind][trial], release_edge);
        if (span_fall[kind][trial] >= release_edge && span_fall[kind][trial] <= release_edge + 3) begin
          in_window++;
          at_offset[span_fall[kind][trial] - release_edge]++;
        end
        want_release = (kind == 1) || (span_fall[kind][trial] >= release_edge);
        want_span = (span_fall[kind][trial] >= release_edge) ? 8'h05 : 8'h02;
        if (span_status[kind][trial][3] !== want_release || span_status[kind][trial][2] !== (want_span == 8'h05)
            || span_value[kind][trial] !== want_span)
          fail($sformatf("%s: STATUS %h, FILL_SPAN %h, expected released %0d, ALIGN_ERROR %0d, FILL_SPAN %h",
                         what, span_status[kind][trial], span_value[kind][trial], want_release,
                         want_span == 8'h05, want_span));
      end
      note($sformatf("span_disable: %s: %0d of %0d trials disabled at the release edge or up to three edges after it (%0d, %0d, %0d and %0d at r to r + 3)",
                     span_kind_name(kind), in_window, span_kind_trials(kind),
                     at_offset[0], at_offset[1], at_offset[2], at_offset[3]));
      if (in_window == 0)
        fail($sformatf("span_disable: %s: no trial disabled at the release edge or up to three edges after it",
                       span_kind_name(kind)));
    end
  endtask

  // Each test runs in a process of its own, which keeps the compiled bench
  // small enough to build in reasonable time. A run may name several tests
  // joined by "+", and each then starts from its own reset.
  string test_part;
  string test_list [$];
  int    test_round;
  bit    test_finished;

  function automatic bit test_known(string name);
    return name inside {"workload", "startup", "align", "resets", "flush", "relink", "collide",
                        "ring", "mbist", "idle", "one_link", "phase_drop", "sync_loss",
                        "ring_start", "sync_lost", "sysref_copy", "fill_span", "sysref_reset",
                        "stale_ilas", "stopped_flush", "span_disable"};
  endfunction

  function automatic realtime test_limit(string name);
    if (name == "mbist") return 2_500_000.0;
    if (name inside {"relink", "phase_drop"}) return 1_000_000.0;
    if (name inside {"sync_loss", "span_disable"}) return 2_000_000.0;
    return 500_000.0;
  endfunction

  function automatic bit named_before(int index);
    for (int i = 0; i < index; i++) if (test_list[i] == test_list[index]) return 1;
    return 0;
  endfunction

  function automatic void split_tests(string text);
    int start;
    start = 0;
    test_list.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == "+") begin
        test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial forever begin
    @(test_round);
    if (test_part == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "startup") begin
      test_startup();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "align") begin
      test_align();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "resets") begin
      test_resets();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "flush") begin
      test_flush();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "stopped_flush") begin
      test_stopped_flush();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "relink") begin
      test_relink();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "collide") begin
      test_collide();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "ring") begin
      test_ring();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "mbist") begin
      test_mbist();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "idle") begin
      test_idle();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "one_link") begin
      test_one_link();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "phase_drop") begin
      test_phase_drop();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "sync_loss") begin
      test_sync_loss();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "ring_start") begin
      test_ring_start();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "sync_lost") begin
      test_sync_lost();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "sysref_copy") begin
      test_sysref_copy();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "fill_span") begin
      test_fill_span();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "sysref_reset") begin
      test_sysref_reset();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "span_disable") begin
      test_span_disable();
      test_finished = 1;
    end
  end

  initial forever begin
    @(test_round);
    if (test_part == "stale_ilas") begin
      test_stale_ilas();
      test_finished = 1;
    end
  end

  // stop a run that hangs
  initial begin
    realtime limit;
    #1;
    limit = 0.0;
    foreach (test_list[i]) limit += test_limit(test_list[i]);
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    $display("BENCH FAIL");
    $finish;
  end

  // Set the bench state that a test may change back to its start values.
  task automatic clear_bench();
    model = new();
    link_enable = 4'h0;
    reg_mf_frames = 8'h20;
    reg_decim_low = 8'h10;
    reg_decim_high = 8'h00;
    reg_release_delay = 0;
    reg_sysref_mode = 0;
    frames = 32;
    decimation = 16;
    ready_mode = 0;
    ready_percent = 50;
    check_lmfc_phase = 0;
    emu_run = 1;
    sysref_on = 1;
    sysref_period = 160;
    sysref_edge = -1;
    sysref_hold = 0;
    sysref_pulse_edge = -100;
    sysref_pulse_period = 0;
    sync_rise_cycle = -1;
    copy_cycle = 0;
    lmfc_checks = 0;
    sysref_shift = 0;
    sync_drop_until = 0;
    have_first = 0;
    hold_pending = 0;
    beats = 0;
    window_open = 0;
    window_sets = 0;
    last_set_time = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tx_frames = 32;
    tx_lmfc_phase = 0;
    lanes_plain();
    board_map(0);
  endtask

  // reset, run the tests and report
  initial begin
    test_part = "";
    test_round = 0;
    test_finished = 0;
    link_cycle = 0;
    ring_cycle = 0;
    emu_cycle = 0;
    origin_cycle = 0;
    checks_on = 0;
    sysref = 1'b0;
    sync_seen = 4'h0;
    sync_pulses = 0;
    sync_rises = 0;
    sync_drops = 0;
    ring_edge = 0;
    ring_reset_edge = 0;
    ring_gap_seen = 0;
    ring_bytes_checked = 0;
    for (int i = 0; i < RING_HISTORY; i++) begin
      ring_in_valid[i] = 0;
      ring_in_live[i] = 0;
      ring_in_position[i] = -1;
    end
    for (int k = 0; k < 4; k++) begin
      sync_low_from[k] = -1;
      tx_epoch[k] = 0;
      tx_in_data[k] = 0;
    end
    smp_ready = 1'b0;
    ring_din = 8'h00;
    ring_din_valid = 1'b0;
    mbist_mode = 1'b0;
    link_rst_n = 1'b1;
    emu_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    clear_bench();
    split_tests(test_name);

    // Assert the resets on an edge, because registers behind a closed clock
    // gate see nothing else from a random start state.
    #1;
    foreach (test_list[i]) begin

      // let the last test settle, then reset for the next
      if (i > 0) begin
        #(500.0);
        note($sformatf("test %s done: sets seen %0d, checked %0d, errors so far %0d", test_list[i - 1],
                       model.sets_seen, model.sets_checked, errors));
        checks_on = 0;
      end
      link_rst_n = 1'b0;
      emu_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      if (i > 0) begin
        clear_bench();
        ring_queue.delete();
        origin_cycle = link_cycle;
        tx_lmfc_phase = -int'(origin_cycle);
      end
      note($sformatf("test %s, seed %0d, link_clk %0.3f ns, emu_clk %0.3f ns, ring_clk %0.3f ns",
                     test_list[i], run_seed, link_period, 2 * emu_half, 2 * ring_half));
      mbist_mode = (test_list[i] == "mbist");
      #(200.0);
      link_rst_n = 1'b1;
      emu_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      checks_on = 1;
      if ($isunknown({sync_n, smp_valid, ring_dout_valid, mbist_done, mbist_fail}))
        fail("control outputs unknown after reset");

      // start the test
      if (!test_known(test_list[i])) begin
        fail($sformatf("unknown test %s", test_list[i]));
        continue;
      end
      if (named_before(i)) begin
        fail($sformatf("test %s named twice", test_list[i]));
        continue;
      end
      test_finished = 0;
      test_part = test_list[i];
      test_round++;
      wait (test_finished);
    end

    #(500.0);
    note($sformatf("sets seen %0d, checked %0d, ignored %0d, segments %0d, gaps %0d, sync pulses %0d",
                   model.sets_seen, model.sets_checked, model.sets_ignored, model.segments,
                   model.gaps, sync_pulses));
    note($sformatf("ring bytes checked %0d, sync_n falls of enabled links %0d", ring_bytes_checked,
                   sync_drops));
    $display("FIGURE cycles %0d", link_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("test %s failed", test_name);
    end
    $finish;
  end

endmodule
