diff --git a/rtl/jrx_lane_align.sv b/rtl/jrx_lane_align.sv
index 65b90c6..eacdbb6 100644
--- a/rtl/jrx_lane_align.sv
+++ b/rtl/jrx_lane_align.sv
@@ -8,9 +8,13 @@ module jrx_lane_align (
   input  logic        hold,
   input  logic [1:0]  octet_phase,
   input  logic        phase_step,
+  input  logic [1:0]  phase_next,
+  input  logic        step_next,
   output logic [39:0] code_groups,
   output logic        skip_set,
   output logic        skip_value,
+  output logic        skip_bad_neg,
+  output logic        skip_bad_pos,
   output logic [3:0]  bit_offset
 );
 
@@ -29,6 +33,14 @@ module jrx_lane_align (
   logic [2:0]  skipped_value;
   logic        skip_set_next;
   logic        skip_value_next;
+  logic [2:0]  ahead_valid_neg;
+  logic [2:0]  ahead_valid_pos;
+  logic [2:0]  ahead_set;
+  logic [2:0]  ahead_value;
+  logic        walk_neg;
+  logic        walk_pos;
+  logic        bad_neg_next;
+  logic        bad_pos_next;
 
   // Keep the two previous words
   always_ff @(posedge clk) begin
@@ -141,4 +153,49 @@ module jrx_lane_align (
     end
   end
 
+  // Check the code groups that a phase step drops against the code table, so that a disparity
+  // or table error in one of them is not lost. They are the first code groups of the newer word
+  // a cycle ahead of the step, which splits the check from the decoder's path. Each is walked
+  // from either running disparity, since that is known only at the end of the word that the
+  // decoder handles in the cycle of the step.
+  for (genvar index = 0; index < 3; index++) begin : g_ahead
+    jrx_dec8b10b u_check (
+      .code      (group[index + 4]),
+      .octet     (),
+      .control   (),
+      .valid_neg (ahead_valid_neg[index]),
+      .valid_pos (ahead_valid_pos[index]),
+      .rd_set    (ahead_set[index]),
+      .rd_value  (ahead_value[index])
+    );
+  end
+
+  always_comb begin
+    walk_neg     = 1'b0;
+    walk_pos     = 1'b1;
+    bad_neg_next = 1'b0;
+    bad_pos_next = 1'b0;
+    for (int index = 0; index < 3; index++) begin
+      if (step_next && (index < int'(phase_next))) begin
+        bad_neg_next = bad_neg_next || (walk_neg ? !ahead_valid_pos[index] : !ahead_valid_neg[index]);
+        bad_pos_next = bad_pos_next || (walk_pos ? !ahead_valid_pos[index] : !ahead_valid_neg[index]);
+        walk_neg     = ahead_set[index] ? ahead_value[index] : walk_neg;
+        walk_pos     = ahead_set[index] ? ahead_value[index] : walk_pos;
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      skip_bad_neg <= 1'b0;
+      skip_bad_pos <= 1'b0;
+    end else if (restart) begin
+      skip_bad_neg <= 1'b0;
+      skip_bad_pos <= 1'b0;
+    end else begin
+      skip_bad_neg <= bad_neg_next;
+      skip_bad_pos <= bad_pos_next;
+    end
+  end
+
 endmodule
diff --git a/rtl/jrx_lane_decode.sv b/rtl/jrx_lane_decode.sv
index e4145dc..21cb2c2 100644
--- a/rtl/jrx_lane_decode.sv
+++ b/rtl/jrx_lane_decode.sv
@@ -7,6 +7,8 @@ module jrx_lane_decode (
   input  logic [39:0] code_groups,
   input  logic        skip_set,
   input  logic        skip_value,
+  input  logic        skip_bad_neg,
+  input  logic        skip_bad_pos,
   output logic [31:0] octets,
   output logic [3:0]  control,
   output logic [3:0]  invalid,
@@ -20,6 +22,7 @@ module jrx_lane_decode (
   logic [3:0] rd_set;
   logic [3:0] rd_value;
   logic       rd_walk;
+  logic       skip_bad;
   logic [3:0] invalid_next;
   logic [3:0] comma_next;
   logic       running_disparity;
@@ -45,6 +48,9 @@ module jrx_lane_decode (
       rd_walk = rd_set[index] ? rd_value[index] : rd_walk;
       comma_next[index] = control_next[index] && (octet[index] == 8'hBC) && (valid_neg[index] || valid_pos[index]);
     end
+    // The code groups that an octet phase step drops follow this word: an error in one of them
+    // marks its last code group.
+    skip_bad = rd_walk ? skip_bad_pos : skip_bad_neg;
   end
 
   always_ff @(posedge clk) begin
@@ -65,7 +71,7 @@ module jrx_lane_decode (
     end else begin
       running_disparity <= rd_walk;
       control           <= control_next;
-      invalid           <= invalid_next;
+      invalid           <= invalid_next | {skip_bad, 3'b000};
       comma             <= comma_next;
     end
   end
diff --git a/rtl/jrx_lane_ilas.sv b/rtl/jrx_lane_ilas.sv
index 52ec1e2..fedd3df 100644
--- a/rtl/jrx_lane_ilas.sv
+++ b/rtl/jrx_lane_ilas.sv
@@ -11,6 +11,8 @@ module jrx_lane_ilas (
   input  logic [3:0]  invalid,
   output logic [1:0]  octet_phase,
   output logic        phase_step,
+  output logic [1:0]  phase_next,
+  output logic        step_next,
   output logic        user_data,
   output logic        ilas_error,
   output logic        char_error,
@@ -64,6 +66,10 @@ module jrx_lane_ilas (
     end
   end
 
+  // Tell the aligner a cycle ahead which octet phase the step takes
+  assign step_next  = cgs && !restart && !started && start_found;
+  assign phase_next = start_position;
+
   // Track the multiframe position from the start of ILAS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/jrx_lane_rx.sv b/rtl/jrx_lane_rx.sv
index 8b49783..236f402 100644
--- a/rtl/jrx_lane_rx.sv
+++ b/rtl/jrx_lane_rx.sv
@@ -23,6 +23,10 @@ module jrx_lane_rx (
   logic        skip_set;
   logic        skip_value;
   logic        phase_step;
+  logic        step_next;
+  logic [1:0]  phase_next;
+  logic        skip_bad_neg;
+  logic        skip_bad_pos;
   logic [31:0] octets;
   logic [3:0]  control;
   logic [3:0]  invalid;
@@ -38,9 +42,13 @@ module jrx_lane_rx (
     .hold        (cgs),
     .octet_phase (octet_phase),
     .phase_step  (phase_step),
+    .phase_next  (phase_next),
+    .step_next   (step_next),
     .code_groups (code_groups),
     .skip_set    (skip_set),
     .skip_value  (skip_value),
+    .skip_bad_neg(skip_bad_neg),
+    .skip_bad_pos(skip_bad_pos),
     .bit_offset  (bit_offset)
   );
 
@@ -52,6 +60,8 @@ module jrx_lane_rx (
     .code_groups   (code_groups),
     .skip_set      (skip_set),
     .skip_value    (skip_value),
+    .skip_bad_neg  (skip_bad_neg),
+    .skip_bad_pos  (skip_bad_pos),
     .octets        (octets),
     .control       (control),
     .invalid       (invalid),
@@ -81,6 +91,8 @@ module jrx_lane_rx (
     .invalid     (invalid),
     .octet_phase (octet_phase),
     .phase_step  (phase_step),
+    .phase_next  (phase_next),
+    .step_next   (step_next),
     .user_data   (user_data),
     .ilas_error  (ilas_error),
     .char_error  (char_error),
diff --git a/rtl/jrx_link_regs.sv b/rtl/jrx_link_regs.sv
index bd74f32..a2d7487 100644
--- a/rtl/jrx_link_regs.sv
+++ b/rtl/jrx_link_regs.sv
@@ -66,7 +66,11 @@ module jrx_link_regs (
   // synchronized flag is 1: bit offset with code-group sync, octet phase, LID
   // and FCHK with ILAS done, the fill with the release. Each is captured once
   // at the rising edge of its flag, which arrives two ring cycles after the
-  // value settled, and reads as 0 while the flag is 0.
+  // value settled, and reads as 0 while the flag is 0. The ILAS values also
+  // read as 0 while code-group sync is 0: after a loss of sync the ILAS-done
+  // flag falls two link cycles after the sync flag and crosses on its own, so
+  // clearing both halves of LANE_ALIGN on the sync flag keeps the octet phase
+  // from being read beside a cleared bit offset.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sync_seen     <= 4'h0;
@@ -93,7 +97,7 @@ module jrx_link_regs (
         end else if (!sync_seen[l]) begin
           offset_held[4*l +: 4] <= bit_offset[4*l +: 4];
         end
-        if (!ilas_done_sync[l]) begin
+        if (!ilas_done_sync[l] || !lane_sync_sync[l]) begin
           phase_held[2*l +: 2] <= 2'd0;
           lid_held[5*l +: 5]   <= 5'd0;
           fchk_held[8*l +: 8]  <= 8'h00;
