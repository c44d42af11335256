diff --git a/tb/jrx_tb.sv b/tb/jrx_tb.sv
index c32daf6..dee80c1 100644
--- a/tb/jrx_tb.sv
+++ b/tb/jrx_tb.sv
@@ -857,6 +857,7 @@ module jrx_tb;
       tx_fault_kind[j] = TX_FAULT_NONE;
       tx_ilas_field[j] = -1;
       tx_ilas_position[j] = -1;
+      for (int f = 0; f < TX_ILAS_CODES; f++) tx_ilas_code_position[j][f] = -1;
       tx_cgs_mask[j] = 8'h00;
     end
     for (int k = 0; k < 4; k++) begin
@@ -2308,6 +2309,476 @@ module jrx_tb;
     for (int k = 0; k < 4; k++) check_partition(k, 1);
   endtask
 
+  // Check the code groups that the octet phase step drops. With the K28.0
+  // that opens ILAS at code group p of a lane word, the lane takes octet
+  // phase p and drops ILAS octets 12 - p to 11 of the first multiframe. A
+  // disparity or table error in one of them must set the lane's CODE_ERROR
+  // bit and count the word before them as a bad word.
+  typedef struct {
+    int             phase;
+    int             position;
+    tx_fault_kind_t kind;
+  } drop_case_t;
+
+  // Give octets whose codes differ by column, each valid in its own column
+  // only, and table errors, valid in neither column. None of them can form a
+  // comma with its neighbours.
+  function automatic logic [7:0] disparity_octet(int index);
+    case (index % 4)
+      0: return 8'h20;
+      1: return 8'h8d;
+      2: return 8'h41;
+      default: return 8'h96;
+    endcase
+  endfunction
+
+  function automatic logic [9:0] table_code(int index);
+    case (index % 3)
+      0: return 10'b010000_1001;
+      1: return 10'b011011_1101;
+      default: return 10'b100001_0001;
+    endcase
+  endfunction
+
+  function automatic string kind_name(tx_fault_kind_t kind);
+    return (kind == TX_FAULT_DISPARITY) ? "disparity error" : "table error";
+  endfunction
+
+  // Arm one ILAS code-group fault of a lane.
+  function automatic void arm_ilas_code(int lane, int f, int position, tx_fault_kind_t kind,
+                                        int index);
+    tx_ilas_code_position[lane][f] = position;
+    tx_ilas_code_kind[lane][f] = kind;
+    tx_ilas_code[lane][f] = table_code(index);
+    tx_ilas_code_octet[lane][f] = disparity_octet(index);
+    tx_ilas_code_fired[lane][f] = 0;
+  endfunction
+
+  // Check that an ILAS code-group fault was sent as the error it stands for.
+  function automatic void check_ilas_code(int lane, int f, tx_fault_kind_t kind, string what);
+    logic [9:0] code;
+    code = tx_ilas_code_sent[lane][f];
+    if (!tx_ilas_code_fired[lane][f]) begin
+      fail($sformatf("%s: the ILAS fault %0d of lane %0d was never sent", what, f, lane));
+      tx_ilas_code_position[lane][f] = -1;
+      return;
+    end
+    if (tx_ilas_code_valid_here[lane][f] || (kind == TX_FAULT_CODE && tx_ilas_code_valid_other[lane][f]) ||
+        (kind == TX_FAULT_DISPARITY && !tx_ilas_code_valid_other[lane][f]))
+      fail($sformatf("%s: lane %0d sent %b, which is no %s", what, lane, code, kind_name(kind)));
+    if (code_may_form_comma(code))
+      fail($sformatf("%s: lane %0d sent %b, which may form a comma", what, lane, code));
+  endfunction
+
+  // Restart every link with a minimum link reset at the bit offsets set, and
+  // wait for user data.
+  task automatic restart_at_offsets();
+    link_rst_n = 1'b0;
+    model.restart(link_enable, frames, decimation, $realtime);
+    #(8 * link_period);
+    link_rst_n = 1'b1;
+    wait_user_data();
+  endtask
+
+  // Read the lane registers of every partition and compare them with the
+  // lanes that carried an error. A lane with an error must show its
+  // CODE_ERROR bit, every other lane must not, and no lane may lose sync or
+  // see an ILAS error. LANE_ALIGN shows that each lane took the phase meant.
+  task automatic check_drop_round(string what, bit [15:0] with_error, int phase [16],
+                                  string described [16]);
+    ring_request_t requests [$];
+    logic [7:0] data [$];
+    logic [7:0] status [$];
+    logic [7:0] want;
+    int delay;
+    int index;
+    repeat (3) @(posedge ring_clk);
+    for (int k = 0; k < 4; k++) begin
+      requests.push_back('{0, k + 1, PART_CODE_ERROR, 8'h00});
+      requests.push_back('{0, k + 1, PART_LANE_STATE, 8'h00});
+      requests.push_back('{0, k + 1, PART_ILAS_ERROR, 8'h00});
+      requests.push_back('{0, k + 1, PART_CHAR_ERROR, 8'h00});
+      for (int l = 0; l < 4; l++) requests.push_back('{0, k + 1, PART_LANE_ALIGN + 8'(4 * l), 8'h00});
+    end
+    ring_batch(requests, data, status);
+    foreach (status[i])
+      if (status[i] !== 8'h01) fail($sformatf("%s: read %0d returned status %h", what, i, status[i]));
+    for (int k = 0; k < 4; k++) begin
+      index = 8 * k;
+      for (int l = 0; l < 4; l++) begin
+        if (data[index][l] !== with_error[4 * k + l])
+          fail($sformatf("%s: CODE_ERROR bit of lane %0d (partition %0d) is %b, expected %b with %s",
+                         what, 4 * k + l, k, data[index][l], with_error[4 * k + l], described[4 * k + l]));
+      end
+      if (data[index][7:4] !== 4'h0)
+        fail($sformatf("%s: partition %0d CODE_ERROR %h", what, k, data[index]));
+      if (data[index + 1] !== 8'hff)
+        fail($sformatf("%s: partition %0d LANE_STATE %h, expected ff: a lane lost sync or ILAS",
+                       what, k, data[index + 1]));
+      if (data[index + 2] !== 8'h00)
+        fail($sformatf("%s: partition %0d ILAS_ERROR %h, expected 00", what, k, data[index + 2]));
+      if (data[index + 3] !== 8'h00)
+        fail($sformatf("%s: partition %0d CHAR_ERROR %h, expected 00", what, k, data[index + 3]));
+      for (int l = 0; l < 4; l++) begin
+        delay = tx_bit_offset[4 * k + l] % 40;
+        want = {2'b00, 2'(delay / 10), 4'(delay % 10)};
+        if (data[index + 4 + l] !== want || delay / 10 != phase[4 * k + l])
+          fail($sformatf("%s: LANE_ALIGN of lane %0d reads %h, expected %h (octet phase %0d)", what,
+                         4 * k + l, data[index + 4 + l], want, phase[4 * k + l]));
+      end
+    end
+  endtask
+
+  task automatic test_phase_drop();
+    drop_case_t cases [$];
+    drop_case_t chosen;
+    bit [15:0] with_error;
+    int phase [16];
+    string text [16];
+    int slot;
+    int position;
+    int drops;
+    int error_cases;
+    int clean_cases;
+    int lane;
+    int rounds;
+    quiesce();
+    board_map(1);
+    lanes_plain();
+    ready_mode = 0;
+    bring_up(4'hf, 16, 16, 0, 1, 10);
+    model.ignore = 1;
+
+    // List each dropped octet position, error kind and phase.
+    for (int p = 1; p <= 3; p++)
+      for (int q = 12 - p; q <= 11; q++) begin
+        cases.push_back('{p, q, TX_FAULT_DISPARITY});
+        cases.push_back('{p, q, TX_FAULT_CODE});
+      end
+    rounds = cases.size() + 1;
+    note($sformatf("phase_drop: %0d cases a lane (phases 1 to 3, each dropped octet, disparity and table errors) in %0d rounds, one lane in each round without an error",
+                   cases.size(), rounds));
+    error_cases = 0;
+    clean_cases = 0;
+
+    // Rotate the cases over the lanes, so that every lane meets every case
+    // once and is clean once, and lanes beside it carry other cases.
+    for (int round = 0; round < rounds; round++) begin
+      for (int j = 0; j < 16; j++) begin
+        slot = (round + j) % rounds;
+        if (slot == cases.size()) begin
+          phase[j] = 1 + (round + j) % 3;
+          with_error[j] = 0;
+          text[j] = "no error";
+        end else begin
+          chosen = cases[slot];
+          phase[j] = chosen.phase;
+          with_error[j] = 1;
+          arm_ilas_code(j, 0, chosen.position, chosen.kind, round + j);
+          text[j] = $sformatf("a %s in ILAS octet %0d at octet phase %0d", kind_name(chosen.kind),
+                              chosen.position, chosen.phase);
+        end
+        tx_bit_offset[j] = 10 * phase[j] + $urandom_range(9, 0);
+      end
+      restart_at_offsets();
+      for (int j = 0; j < 16; j++)
+        if (with_error[j]) begin
+          check_ilas_code(j, 0, cases[(round + j) % rounds].kind, $sformatf("phase_drop round %0d", round));
+          error_cases++;
+        end else begin
+          clean_cases++;
+        end
+      check_drop_round($sformatf("phase_drop round %0d", round), with_error, phase, text);
+      note($sformatf("phase_drop: round %0d of %0d done, lanes with an error %b", round + 1, rounds,
+                     with_error));
+    end
+    note($sformatf("phase_drop: %0d lane cases with an error in a dropped code group, %0d without",
+                   error_cases, clean_cases));
+
+    // Show the count without a loss: the dropped group's error and bad code
+    // groups in the two next words give three bad words, as do bad code
+    // groups in the three next words alone. The dropped group's error, a good
+    // word and three bad words show that the error leaves the next word good.
+    note("phase_drop: three bad words in a row counted with the dropped code group keep code-group sync");
+    for (int j = 0; j < 16; j++) begin
+      phase[j] = 1 + (j / 3) % 3;
+      tx_bit_offset[j] = 10 * phase[j] + $urandom_range(9, 0);
+      with_error[j] = 1;
+      position = 12 - phase[j] + $urandom_range(phase[j] - 1, 0);
+      case (j % 3)
+        0: begin
+          arm_ilas_code(j, 0, position, (j % 2 == 0) ? TX_FAULT_DISPARITY : TX_FAULT_CODE, j);
+          arm_ilas_code(j, 1, 12 + $urandom_range(3, 0), TX_FAULT_CODE, j + 1);
+          arm_ilas_code(j, 2, 16 + $urandom_range(3, 0), TX_FAULT_CODE, j + 2);
+          text[j] = $sformatf("a %s in ILAS octet %0d and table errors in the next two words",
+                              kind_name(tx_ilas_code_kind[j][0]), position);
+        end
+        1: begin
+          arm_ilas_code(j, 1, 12 + $urandom_range(3, 0), TX_FAULT_CODE, j + 1);
+          arm_ilas_code(j, 2, 16 + $urandom_range(3, 0), TX_FAULT_CODE, j + 2);
+          arm_ilas_code(j, 3, 20 + $urandom_range(3, 0), TX_FAULT_CODE, j);
+          text[j] = "table errors in the three words after the phase step";
+        end
+        default: begin
+          arm_ilas_code(j, 0, position, (j % 2 == 0) ? TX_FAULT_DISPARITY : TX_FAULT_CODE, j);
+          arm_ilas_code(j, 1, 16 + $urandom_range(3, 0), TX_FAULT_CODE, j + 1);
+          arm_ilas_code(j, 2, 20 + $urandom_range(3, 0), TX_FAULT_CODE, j + 2);
+          arm_ilas_code(j, 3, 24 + $urandom_range(3, 0), TX_FAULT_CODE, j);
+          text[j] = $sformatf("a %s in ILAS octet %0d, a good word and table errors in the next three words",
+                              kind_name(tx_ilas_code_kind[j][0]), position);
+        end
+      endcase
+    end
+    drops = sync_drops;
+    restart_at_offsets();
+    for (int j = 0; j < 16; j++)
+      for (int f = 0; f < TX_ILAS_CODES; f++)
+        if ((j % 3 == 0) ? f < 3 : (j % 3 == 1) ? f > 0 : 1)
+          check_ilas_code(j, f, tx_ilas_code_kind[j][f], "phase_drop count");
+    if (sync_drops != drops)
+      fail($sformatf("phase_drop: three bad words in a row lost code-group sync (%0d sync_n falls)",
+                     sync_drops - drops));
+    check_drop_round("phase_drop count", with_error, phase, text);
+
+    // Lose sync with the dropped group's error and bad code groups in the
+    // three next words, one lane a round since a loss restarts every link.
+    note("phase_drop: four bad words counted with the dropped code group lose code-group sync");
+    for (int p = 1; p <= 3; p++) begin
+      lane = 5 * p - 4;
+      for (int j = 0; j < 16; j++) tx_bit_offset[j] = 10 * (1 + j % 3) + $urandom_range(9, 0);
+      tx_bit_offset[lane] = 10 * p + $urandom_range(9, 0);
+      position = 12 - p + (p - 1) / 2;
+      arm_ilas_code(lane, 0, position, (p == 2) ? TX_FAULT_CODE : TX_FAULT_DISPARITY, p);
+      arm_ilas_code(lane, 1, 12 + $urandom_range(3, 0), TX_FAULT_CODE, p + 1);
+      arm_ilas_code(lane, 2, 16 + $urandom_range(3, 0), TX_FAULT_CODE, p + 2);
+      arm_ilas_code(lane, 3, 20 + $urandom_range(3, 0), TX_FAULT_CODE, p);
+      drops = sync_drops;
+      allow_sync_drop(2000);
+      restart_at_offsets();
+      for (int f = 0; f < TX_ILAS_CODES; f++)
+        check_ilas_code(lane, f, tx_ilas_code_kind[lane][f], "phase_drop loss");
+      if (sync_drops == drops)
+        fail($sformatf("phase_drop: a %s in dropped ILAS octet %0d of lane %0d at octet phase %0d and table errors in the three next words did not lose code-group sync",
+                       kind_name(tx_ilas_code_kind[lane][0]), position, lane, p));
+      else
+        note($sformatf("phase_drop: lane %0d at octet phase %0d lost code-group sync with a %s in dropped ILAS octet %0d",
+                       lane, p, kind_name(tx_ilas_code_kind[lane][0]), position));
+      repeat (3) @(posedge ring_clk);
+      for (int k = 0; k < 4; k++) begin
+        expect_register(k + 1, PART_CODE_ERROR, 8'h00, 8'hff, "phase_drop: CODE_ERROR after the restart");
+        expect_register(k + 1, PART_LANE_STATE, 8'hff, 8'hff, "phase_drop: LANE_STATE after the restart");
+      end
+    end
+
+    note("phase_drop: user data again");
+    model.ignore = 0;
+    model.skip_until_release = 1;
+    restart_links(4'hf);
+    wait_segment(10);
+    for (int k = 0; k < 4; k++) check_partition(k, 1);
+  endtask
+
+  // Lose code-group sync on a lane with a non-zero bit offset and octet
+  // phase, with no restart by the bench, and read LANE_ALIGN and LANE_STATE
+  // across the loss. The lane is sent whole words of zeros, and the fourth
+  // bad word arrives at a link edge that moves by one link cycle from trial to
+  // trial against a stream of reads that alternate between the two
+  // registers. A read samples its register every eight ring cycles, so the
+  // sweep runs over 48 link cycles, nine ring cycles, and the reads fall on
+  // every ring cycle after the loss. Every LANE_ALIGN read must give the
+  // pair held before the loss or 0x00. The chip's own control restarts the
+  // links a few link cycles after the loss, and the zeros keep the lane out
+  // of sync past the last read.
+  localparam int LOSS_PACKETS = 12;
+  localparam int LOSS_LEAD = 24;
+  localparam int LOSS_SWEEP = 48;
+  localparam int LOSS_ZEROS = 330;
+  localparam int LOSS_EDGES = 64;
+
+  task automatic sync_loss_lane(int k, int l, output int failures);
+    ring_packet_t packet;
+    logic [7:0] want;
+    logic [7:0] value;
+    longint header_edge;
+    longint loss_edge;
+    int lane;
+    int delay;
+    int edge_index;
+    int waited;
+    int window;
+    int align_count;
+    int state_count;
+    int last_held;
+    int cleared_trials;
+    int done_alone;
+    bit align_seen [LOSS_EDGES];
+    bit state_seen [LOSS_EDGES];
+    bit sync_bit;
+    bit done_bit;
+    bit align_cleared;
+    bit sync_fallen;
+    bit state_cleared;
+    bit previous_both;
+    int errors_before;
+    lane = 4 * k + l;
+    delay = tx_bit_offset[lane] % 40;
+    want = {2'b00, 2'(delay / 10), 4'(delay % 10)};
+    errors_before = errors;
+    for (int n = 0; n < LOSS_EDGES; n++) begin
+      align_seen[n] = 0;
+      state_seen[n] = 0;
+    end
+    last_held = 0;
+    cleared_trials = 0;
+    done_alone = 0;
+    for (int trial = 0; trial < LOSS_SWEEP; trial++) begin
+      wait (ring_jobs_posted == ring_jobs_done);
+
+      // Queue the reads on a falling edge, so the next rising edge takes the
+      // first header. Byte 2 of read i enters partition k at edge 4i + 5 + k
+      // after that edge.
+      @(negedge ring_clk);
+      header_edge = ring_cycle + 1;
+      ring_received.delete();
+      for (int i = 0; i < LOSS_PACKETS; i++) begin
+        ring_queue.push_back({2'b01, header(0, k + 1)});
+        ring_queue.push_back({2'b01, (i % 2 == 0) ? PART_LANE_ALIGN + 8'(4 * l) : PART_LANE_STATE});
+        ring_queue.push_back({2'b01, 8'h00});
+        ring_queue.push_back({2'b01, 8'h00});
+      end
+
+      // Send the bad words, the fourth trial link cycles later each trial.
+      repeat (LOSS_LEAD + trial) @(negedge link_clk);
+      allow_sync_drop(LOSS_ZEROS + 400);
+      tx_code_errors[lane] = LOSS_ZEROS;
+      repeat (4) @(posedge link_clk);
+      loss_edge = ring_cycle;
+
+      // collect and check the reads
+      waited = 0;
+      while (ring_received.size() < LOSS_PACKETS && waited < 80) begin
+        @(posedge ring_clk);
+        waited++;
+      end
+      if (ring_received.size() != LOSS_PACKETS) begin
+        fail($sformatf("sync_loss: %0d of %0d reads of partition %0d came back", ring_received.size(),
+                       LOSS_PACKETS, k));
+        failures = errors - errors_before;
+        return;
+      end
+      align_cleared = 0;
+      sync_fallen = 0;
+      state_cleared = 0;
+      previous_both = 1;
+      foreach (ring_received[i]) begin
+        packet = ring_received[i];
+        edge_index = int'(header_edge + 4 * i + 5 + k - loss_edge);
+        if (packet.bytes.size() != 4 || packet.bytes[0] !== header(0, (k + 1 - 5) & 7) ||
+            packet.bytes[3] !== 8'h01) begin
+          fail($sformatf("sync_loss: read %0d of partition %0d came back as %p", i, k, packet.bytes));
+          continue;
+        end
+        value = packet.bytes[2];
+        if (i % 2 == 0) begin
+          // LANE_ALIGN: the held pair, then 0x00 from the first cleared read on
+          if (edge_index > 0 && edge_index < LOSS_EDGES) align_seen[edge_index] = 1;
+          if (edge_index <= 0 && value !== want)
+            fail($sformatf("sync_loss: trial %0d: LANE_ALIGN_%0d of partition %0d reads %h before the loss, expected %h",
+                           trial, l, k, value, want));
+          else if (value !== want && value !== 8'h00)
+            fail($sformatf("sync_loss: trial %0d: LANE_ALIGN_%0d of partition %0d reads %h at ring cycle %0d after the fourth bad word, expected the held pair %h or 00",
+                           trial, l, k, value, edge_index, want));
+          else if (value === want && align_cleared)
+            fail($sformatf("sync_loss: trial %0d: LANE_ALIGN_%0d of partition %0d reads %h again at ring cycle %0d after it read 00",
+                           trial, l, k, value, edge_index));
+          if (value === want && edge_index > last_held) last_held = edge_index;
+          if (value === 8'h00) align_cleared = 1;
+        end else begin
+          // LANE_STATE: sync and ILAS done, then ILAS done alone for the one
+          // read that follows the fall of sync at most, then neither
+          if (edge_index > 0 && edge_index < LOSS_EDGES) state_seen[edge_index] = 1;
+          sync_bit = value[l];
+          done_bit = value[4 + l];
+          if (edge_index <= 0 && !(sync_bit && done_bit))
+            fail($sformatf("sync_loss: trial %0d: LANE_STATE of partition %0d reads %h before the loss",
+                           trial, k, value));
+          else if (sync_bit && (!done_bit || sync_fallen))
+            fail($sformatf("sync_loss: trial %0d: LANE_STATE of partition %0d reads %h at ring cycle %0d, with code-group sync of lane %0d back or without ILAS done",
+                           trial, k, value, edge_index, l));
+          else if (!sync_bit && done_bit && (state_cleared || !previous_both))
+            fail($sformatf("sync_loss: trial %0d: LANE_STATE of partition %0d reads %h at ring cycle %0d, ILAS done of lane %0d held past the read after the fall of sync",
+                           trial, k, value, edge_index, l));
+          if (!sync_bit && done_bit) done_alone++;
+          if ((sync_bit || done_bit) && edge_index > last_held) last_held = edge_index;
+          if (!sync_bit) sync_fallen = 1;
+          if (!sync_bit && !done_bit) state_cleared = 1;
+          previous_both = sync_bit && done_bit;
+        end
+      end
+      if (!align_cleared || !state_cleared)
+        fail($sformatf("sync_loss: trial %0d: lane %0d of partition %0d was never read cleared after the loss (LANE_ALIGN %0d, LANE_STATE %0d)",
+                       trial, l, k, align_cleared, state_cleared));
+      else
+        cleared_trials++;
+
+      // Let the lane regain sync and ILAS, and its pair be held again.
+      wait_user_data();
+      repeat (6) @(posedge ring_clk);
+    end
+
+    // The window runs from the fourth bad word to the first ring cycle that
+    // every trial read cleared. Count the ring cycles of it that were read.
+    window = last_held + 1;
+    align_count = 0;
+    state_count = 0;
+    for (int n = 1; n <= window && n < LOSS_EDGES; n++) begin
+      if (align_seen[n]) align_count++;
+      if (state_seen[n]) state_count++;
+    end
+    note($sformatf("sync_loss: lane %0d of partition %0d (bit offset %0d, octet phase %0d): %0d trials, window of %0d ring cycles from the fourth bad word, LANE_ALIGN read in %0d distinct cycles of it and LANE_STATE in %0d, cleared in %0d trials, ILAS done read without sync %0d times",
+                   l, k, delay % 10, delay / 10, LOSS_SWEEP, window, align_count, state_count,
+                   cleared_trials, done_alone));
+    if (window >= LOSS_EDGES || window < 3)
+      fail($sformatf("sync_loss: window of %0d ring cycles for lane %0d of partition %0d", window, l, k));
+    if (align_count < window || state_count < window)
+      fail($sformatf("sync_loss: lane %0d of partition %0d: the window of %0d ring cycles was not covered (LANE_ALIGN %0d, LANE_STATE %0d)",
+                     l, k, window, align_count, state_count));
+    failures = errors - errors_before;
+  endtask
+
+  task automatic test_sync_loss();
+    int lane;
+    int failures;
+    quiesce();
+    board_map(1);
+    lanes_plain();
+    ready_mode = 0;
+    for (int j = 0; j < 16; j++) tx_bit_offset[j] = $urandom_range(39, 0);
+
+    // Give one lane of each partition a non-zero bit offset and octet phase.
+    for (int k = 0; k < 4; k++) begin
+      lane = 4 * k + (k + 1) % 4;
+      tx_bit_offset[lane] = 10 * (1 + k % 3) + 3 + 2 * k;
+    end
+    bring_up(4'hf, 16, 16, 0, 1, 10);
+    model.ignore = 1;
+    for (int k = 0; k < 4; k++) begin
+      lane = 4 * k + (k + 1) % 4;
+      note($sformatf("sync_loss: lane %0d of partition %0d, %0d trials one link cycle apart", (k + 1) % 4,
+                     k, LOSS_SWEEP));
+      sync_loss_lane(k, (k + 1) % 4, failures);
+      if (failures > 0)
+        note($sformatf("sync_loss: %0d failures on lane %0d of partition %0d", failures, (k + 1) % 4, k));
+    end
+
+    note("sync_loss: user data again");
+    model.ignore = 0;
+    model.skip_until_release = 1;
+    restart_links(4'hf);
+    wait_segment(10);
+    for (int k = 0; k < 4; k++) check_partition(k, 1);
+  endtask
+
   // hold the power windows
   task automatic test_idle();
     realtime start;
@@ -2492,7 +2963,23 @@ module jrx_tb;
 
   initial begin
     wait (test_started);
-    if (!(test_name inside {"workload", "startup", "align", "resets", "flush", "relink", "collide", "ring", "mbist", "idle", "one_link"})) begin
+    if (test_name == "phase_drop") begin
+      test_phase_drop();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "sync_loss") begin
+      test_sync_loss();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (!(test_name inside {"workload", "startup", "align", "resets", "flush", "relink", "collide", "ring", "mbist", "idle", "one_link", "phase_drop", "sync_loss"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_finished = 1;
     end
@@ -2502,7 +2989,9 @@ module jrx_tb;
   initial begin
     realtime limit;
     #1;
-    limit = (test_name == "mbist") ? 2_500_000.0 : (test_name == "relink") ? 1_000_000.0 : 500_000.0;
+    limit = (test_name == "mbist") ? 2_500_000.0 :
+            (test_name inside {"relink", "phase_drop"}) ? 1_000_000.0 :
+            (test_name == "sync_loss") ? 2_000_000.0 : 500_000.0;
     #(limit);
     fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
     $display("BENCH FAIL");
diff --git a/tb/jrx_tb_pkg.sv b/tb/jrx_tb_pkg.sv
index 892a32a..cae8e89 100644
--- a/tb/jrx_tb_pkg.sv
+++ b/tb/jrx_tb_pkg.sv
@@ -78,6 +78,22 @@ package jrx_tb_pkg;
   logic [7:0] tx_ilas_octet [16];
   bit         tx_ilas_control [16];
 
+  // ILAS code-group faults, each sent once: the code group at ILAS octet
+  // position tx_ilas_code_position (counted from the /R/ that opens ILAS, -1
+  // for none) is replaced by tx_ilas_code (TX_FAULT_CODE) or by octet
+  // tx_ilas_code_octet coded at the other running disparity
+  // (TX_FAULT_DISPARITY). The model records whether the code group sent was
+  // valid at the running disparity it met and at the other one.
+  localparam int TX_ILAS_CODES = 4;
+  int             tx_ilas_code_position [16][TX_ILAS_CODES];
+  tx_fault_kind_t tx_ilas_code_kind [16][TX_ILAS_CODES];
+  logic [9:0]     tx_ilas_code [16][TX_ILAS_CODES];
+  logic [7:0]     tx_ilas_code_octet [16][TX_ILAS_CODES];
+  logic [9:0]     tx_ilas_code_sent [16][TX_ILAS_CODES];
+  bit             tx_ilas_code_fired [16][TX_ILAS_CODES];
+  bit             tx_ilas_code_valid_here [16][TX_ILAS_CODES];
+  bit             tx_ilas_code_valid_other [16][TX_ILAS_CODES];
+
   // transmitter state, written by the transmitter model
   int unsigned tx_epoch [4];
   bit          tx_in_data [4];
@@ -251,6 +267,22 @@ package jrx_tb_pkg;
     return code_valid[rd_positive][code];
   endfunction
 
+  // Tell whether a code group, given abcdei fghj, can form a comma (0011111
+  // or 1100000) with any neighbours: it can not when no run of equal bits
+  // inside it is longer than four and it starts and ends with a run of one,
+  // since a valid code group starts and ends with a run of three at most.
+  function automatic bit code_may_form_comma(logic [9:0] code);
+    int run;
+    int longest;
+    run = 1;
+    longest = 1;
+    for (int i = 8; i >= 0; i--) begin
+      run = (code[i] == code[i + 1]) ? run + 1 : 1;
+      if (run > longest) longest = run;
+    end
+    return longest > 4 || code[9] == code[8] || code[1] == code[0];
+  endfunction
+
   // scramble with 1 + x^14 + x^15, bit 7 first
   function automatic logic [7:0] scramble(logic [7:0] data, inout logic [14:0] state);
     logic [7:0] result;
diff --git a/tb/jrx_tx_model.sv b/tb/jrx_tx_model.sv
index c7fb9b9..59af3c0 100644
--- a/tb/jrx_tx_model.sv
+++ b/tb/jrx_tx_model.sv
@@ -39,12 +39,20 @@ module jrx_tx_model (
     end
     for (int j = 0; j < 16; j++) begin
       fault_word[j] = -1;
+      for (int f = 0; f < TX_ILAS_CODES; f++) tx_ilas_code_position[j][f] = -1;
       rd_positive[j] = ($urandom_range(1, 0) == 1);
       scrambler[j] = '0;
       for (int i = 0; i < HISTORY; i++) history[j][i] = '0;
     end
   end
 
+  // find the armed ILAS code-group fault of a lane at an ILAS octet position
+  function automatic int ilas_code_slot(int lane, int position);
+    for (int f = 0; f < TX_ILAS_CODES; f++)
+      if (tx_ilas_code_position[lane][f] >= 0 && tx_ilas_code_position[lane][f] == position) return f;
+    return -1;
+  endfunction
+
   function automatic int slot(longint position);
     return int'(((position % HISTORY) + HISTORY) % HISTORY);
   endfunction
@@ -64,6 +72,7 @@ module jrx_tx_model (
     int           position;
     int           mf;
     int           j;
+    int           f;
     bit           mf_last;
 
     mf_cycles = tx_frames / 2;
@@ -205,6 +214,22 @@ module jrx_tx_model (
             follow_disparity(code, rd_positive[j]);
             word[10 * o +: 10] = wire_order(code);
             tx_fault_fired[j] = 1;
+          end else if (state[k] == TX_ILAS && ilas_code_slot(j, ilas_word[k] * 4 + o) >= 0) begin
+            // replace one ILAS code group once, and record how it stands in the table
+            f = ilas_code_slot(j, ilas_word[k] * 4 + o);
+            if (tx_ilas_code_kind[j][f] == TX_FAULT_CODE) begin
+              code = tx_ilas_code[j][f];
+            end else begin
+              rd_flipped = !rd_positive[j];
+              code = wire_order(encode_8b10b(tx_ilas_code_octet[j][f], 0, rd_flipped));
+            end
+            tx_ilas_code_sent[j][f] = code;
+            tx_ilas_code_valid_here[j][f] = code_is_valid(code, rd_positive[j]);
+            tx_ilas_code_valid_other[j][f] = code_is_valid(code, !rd_positive[j]);
+            follow_disparity(code, rd_positive[j]);
+            word[10 * o +: 10] = wire_order(code);
+            tx_ilas_code_fired[j][f] = 1;
+            tx_ilas_code_position[j][f] = -1;
           end else begin
             word[10 * o +: 10] = encode_8b10b(octet[o], control[o], rd_positive[j]);
           end
