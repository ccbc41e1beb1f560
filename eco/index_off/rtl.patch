--- a/rtl/dcr_core_ctrl.sv
+++ b/rtl/dcr_core_ctrl.sv
@@ -8,6 +8,7 @@
 
   output logic        core_rst,
   output logic        port_rst,             // copy of core_rst for the port gating
+  output logic        core_reset_n,         // synchroniser output, cleared by rst_n without a clock
   output logic        init_active,
   output logic [7:0]  init_addr,
   output logic        core_run,
@@ -20,6 +21,7 @@
   input  logic [7:0]  cfg_held_far_den,
   input  logic        cfg_held_epoch,
   input  logic        cfg_held_fresh,       // sent after the register file saw cfg_request
+  input  logic        cfg_held_index_off,
   output logic        cfg_ack,
   output logic        cfg_request,
   input  logic        cfg_request_seen,
@@ -30,6 +32,7 @@
   output logic [7:0]  cfg_near_den,
   output logic [7:0]  cfg_far_den,
   output logic        epoch,
+  output logic        cfg_index_off,
 
   // Counter snapshot towards the register file
   input  logic [31:0] cnt_desc,
@@ -62,7 +65,8 @@
     reset_pipe_q <= {reset_pipe_q[0], ~rst_sync_n};
   end
 
-  assign core_rst = reset_pipe_q[1];
+  assign core_rst     = reset_pipe_q[1];
+  assign core_reset_n = rst_sync_n;
 
   // The handshake outputs take their gating from a second copy of the last stage, so that the core's
   // reset tree stays off the port paths. Synthesis must keep it apart from reset_pipe_q[1].
@@ -144,15 +148,17 @@
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
-      cfg_thr_raw  <= THR_RAW_DEFAULT;
-      cfg_thr_fast <= THR_FAST_DEFAULT;
-      cfg_near_den <= NEAR_DEN_DEFAULT;
-      cfg_far_den  <= FAR_DEN_DEFAULT;
+      cfg_thr_raw   <= THR_RAW_DEFAULT;
+      cfg_thr_fast  <= THR_FAST_DEFAULT;
+      cfg_near_den  <= NEAR_DEN_DEFAULT;
+      cfg_far_den   <= FAR_DEN_DEFAULT;
+      cfg_index_off <= 1'b0;
     end else if (cfg_load) begin
-      cfg_thr_raw  <= cfg_held_thr_raw;
-      cfg_thr_fast <= cfg_held_thr_fast;
-      cfg_near_den <= cfg_held_near_den;
-      cfg_far_den  <= cfg_held_far_den;
+      cfg_thr_raw   <= cfg_held_thr_raw;
+      cfg_thr_fast  <= cfg_held_thr_fast;
+      cfg_near_den  <= cfg_held_near_den;
+      cfg_far_den   <= cfg_held_far_den;
+      cfg_index_off <= cfg_held_index_off;
     end
   end
 
--- a/rtl/dcr_pkg.sv
+++ b/rtl/dcr_pkg.sv
@@ -21,6 +21,7 @@
   localparam int DESC_RESTART      = 2;
   localparam int DESC_SKETCH_HIT   = 3;
   localparam int DESC_INDEX_HIT    = 4;
+  localparam int DESC_INDEX_OFF    = 5;
   localparam int DESC_SEQ_LSB      = 8;    // 8 bits
   localparam int DESC_LENGTH_LSB   = 16;   // 17 bits
   localparam int DESC_SAMPLES_LSB  = 33;   // 15 bits
@@ -43,9 +44,10 @@
   localparam logic [11:0] REG_INDEX_HITS  = 12'h02C;
   localparam logic [11:0] REG_STALE_RSP   = 12'h030;
   localparam logic [11:0] REG_CONFIG      = 12'h034;
+  localparam logic [11:0] REG_INDEX_CTRL  = 12'h038;
   localparam logic [11:0] REG_SCRATCH     = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4443_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4443_5202;
 
   // RESET VALUES OF THE THRESHOLDS
   localparam logic [9:0] THR_RAW_DEFAULT  = 10'd480;  // 7.5 bits a byte
@@ -57,7 +59,7 @@
   localparam int          TAP_IR_BITS    = 4;
   localparam logic [3:0]  IR_IDCODE      = 4'b0001;
   localparam logic [3:0]  IR_MBIST       = 4'b1000;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h1DC0_1001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h2DC0_1001;
 
   // Byte position that lane sees in a beat; it steps through four offsets.
   function automatic logic [4:0] lane_byte_pos(input int lane, input int lanes, input logic [1:0] beat_phase);
--- a/rtl/dcr_regs.sv
+++ b/rtl/dcr_regs.sv
@@ -30,12 +30,15 @@
   output logic [7:0]  cfg_held_far_den,
   output logic        cfg_held_epoch,
   output logic        cfg_held_fresh,
+  output logic        cfg_held_index_off,
   input  logic        cfg_ack,              // clk domain
   input  logic        cfg_request,          // clk domain
   output logic        cfg_request_seen,
 
   // Core status (clk domain)
   input  logic        core_run,
+  input  logic        core_index_off,
+  input  logic        core_reset_n,         // cleared by rst_n without a clock
 
   // Counter snapshot
   output logic        snap_request,
@@ -89,7 +92,7 @@
   logic       write_strobe;
 
   assign addr_mapped = ahb_haddr[11:6] == '0 && ahb_haddr[1:0] == 2'b00
-                    && ahb_haddr[5:2] != 4'd3 && ahb_haddr[5:2] != 4'd14;
+                    && ahb_haddr[5:2] != 4'd3;
   assign addr_error  = !addr_mapped || ahb_hsize != 3'b010;
 
   // These flops are cleared by the raw pin rather than the synchronised reset, so a transfer in the first
@@ -152,7 +155,36 @@
     end
   end
 
-  assign thr_write = write_strobe && dp_index_q inside {REG_THR_RAW[5:2], REG_THR_FAST[5:2], REG_NEAR_DEN[5:2], REG_FAR_DEN[5:2]};
+  assign thr_write = write_strobe && dp_index_q inside {REG_THR_RAW[5:2], REG_THR_FAST[5:2], REG_NEAR_DEN[5:2], REG_FAR_DEN[5:2],
+                                                         REG_INDEX_CTRL[5:2]};
+
+  // INDEX CONTROL
+  // While the register file is in reset, OFF follows the value that the core uses, so that an hresetn alone
+  // never changes it and the next load carries it unchanged. A core in reset counts as 0 even before clk
+  // has cleared its copy, so power-up never leaves OFF unknown.
+  logic core_index_off_sync;
+  logic core_reset_n_sync;
+  logic index_off_q;
+
+  dcr_sync u_sync_index_off (
+    .clk (hclk),
+    .d   (core_index_off),
+    .q   (core_index_off_sync)
+  );
+
+  dcr_sync u_sync_core_reset (
+    .clk (hclk),
+    .d   (core_reset_n),
+    .q   (core_reset_n_sync)
+  );
+
+  always_ff @(posedge hclk) begin
+    if (fabric_rst) begin
+      index_off_q <= core_index_off_sync && core_reset_n_sync;
+    end else if (write_strobe && dp_index_q == REG_INDEX_CTRL[5:2]) begin
+      index_off_q <= ahb_hwdata[0];
+    end
+  end
 
   // CORE RESET RELEASE AND EPOCH
   logic request_sync;
@@ -194,7 +226,9 @@
     .q   (ack_sync)
   );
 
-  assign cfg_send = cfg_pending_q && ack_sync == cfg_toggle_q;
+  // A set is sent only while the core is out of reset as seen on hclk. Until clk has run after power-up the
+  // core's acknowledge flop holds no known value, and a send against it would leave the toggle unknown.
+  assign cfg_send = cfg_pending_q && core_reset_n_sync && ack_sync == cfg_toggle_q;
 
   always_ff @(posedge hclk) begin
     if (fabric_rst) begin
@@ -226,6 +260,14 @@
     end
   end
 
+  // The held OFF changes only with a send, so a load that the reset of the toggle causes in the core carries
+  // the value last sent, which the core already uses.
+  always_ff @(posedge hclk) begin
+    if (!fabric_rst && cfg_send) begin
+      cfg_held_index_off <= index_off_q;
+    end
+  end
+
   assign cfg_toggle = cfg_toggle_q;
 
   // COUNTER SNAPSHOT
@@ -324,8 +366,8 @@
   always_comb begin
     case (dp_index_q)
       REG_ID[5:2]:          read_word = ID_VALUE;
-      REG_STATUS[5:2]:      read_word = {26'd0, mbist_status_q[0], mbist_status_q[1], mbist_status_q[2],
-                                         epoch_q, snap_pending_q, core_run_sync};
+      REG_STATUS[5:2]:      read_word = {25'd0, core_index_off_sync, mbist_status_q[0], mbist_status_q[1],
+                                         mbist_status_q[2], epoch_q, snap_pending_q, core_run_sync};
       REG_THR_RAW[5:2]:     read_word = {22'd0, thr_raw_q};
       REG_THR_FAST[5:2]:    read_word = {22'd0, thr_fast_q};
       REG_NEAR_DEN[5:2]:    read_word = {24'd0, near_den_q};
@@ -336,6 +378,7 @@
       REG_INDEX_HITS[5:2]:  read_word = snap_index_hit_q;
       REG_STALE_RSP[5:2]:   read_word = snap_stale_q;
       REG_CONFIG[5:2]:      read_word = {16'd0, MACRO_COUNT, 4'd0, 4'(LANES)};
+      REG_INDEX_CTRL[5:2]:  read_word = {31'd0, index_off_q};
       REG_SCRATCH[5:2]:     read_word = scratch_q;
       default:              read_word = '0;
     endcase
--- a/rtl/dcr_rob.sv
+++ b/rtl/dcr_rob.sv
@@ -8,6 +8,7 @@
   input  logic            test_mode,
   input  logic            core_run,
   input  logic            epoch,
+  input  logic            index_off,
 
   // Allocation from I1
   input  logic            i1_valid_next,
@@ -93,11 +94,13 @@
   logic [ROB_ENTRIES-1:0] reply_done_q;
   logic [ROB_ENTRIES-1:0] index_hit_q;
   logic [ROB_ENTRIES-1:0] result_done_q;
+  logic [ROB_ENTRIES-1:0] passed_q;        // sketch hit passed over with the index off
   logic [ROB_ENTRIES-1:0] sketch_hit_next;
   logic [ROB_ENTRIES-1:0] outstanding_next;
   logic [ROB_ENTRIES-1:0] reply_done_next;
   logic [ROB_ENTRIES-1:0] index_hit_next;
   logic [ROB_ENTRIES-1:0] result_done_next;
+  logic [ROB_ENTRIES-1:0] passed_next;
   logic [ROB_ENTRIES-1:0] entry_event;     // the entry's flags may change at the next edge
 
   // FINGERPRINT PORT
@@ -121,6 +124,7 @@
   logic [255:0] request_fp_q;
   logic         request_sent_q;
   logic         request_skip;
+  logic         request_pass;
   logic         request_issue;
   logic         request_load;
   logic         request_send;
@@ -176,6 +180,7 @@
   logic           desc_restart_q;
   logic           desc_sketch_hit_q;
   logic           desc_index_hit_q;
+  logic           desc_index_off_q;
   logic [7:0]     desc_seq_q;
   logic [16:0]    desc_length_q;
   logic [14:0]    desc_samples_q;
@@ -278,10 +283,12 @@
   end
 
   // REQUEST POINTER
-  // The view of the entry under the pointer is registered and cleared for one cycle after each step.
+  // The view of the entry under the pointer is registered and cleared for one cycle after each step. With the
+  // index off, a hit is passed over like a miss, without waiting for the flush handshake.
   assign request_entry = request_count_q[5:0];
-  assign request_skip  = request_view_q && !request_view_hit_q;
-  assign request_issue = request_view_q && request_view_hit_q && !flush_open_q && !request_valid_q
+  assign request_pass  = request_view_q && request_view_hit_q && index_off;
+  assign request_skip  = request_view_q && (!request_view_hit_q || index_off);
+  assign request_issue = request_view_q && request_view_hit_q && !index_off && !flush_open_q && !request_valid_q
                          && !request_read_q && !lookup_taken;
 
   always_ff @(posedge gated_clk) begin
@@ -460,11 +467,13 @@
     reply_done_next  = reply_done_q;
     index_hit_next   = index_hit_q;
     result_done_next = result_done_q;
+    passed_next      = passed_q;
     if (release_done) begin
       sketch_hit_next[release_entry]  = 1'b0;
       reply_done_next[release_entry]  = 1'b0;
       index_hit_next[release_entry]   = 1'b0;
       result_done_next[release_entry] = 1'b0;
+      passed_next[release_entry]      = 1'b0;
     end
     if (sketch_result_valid) begin
       sketch_hit_next[sketch_count_q[5:0]] = sketch_result_hit;
@@ -474,6 +483,10 @@
     if (request_sent_q) begin
       outstanding_next[request_entry_q] = 1'b1;
     end
+    if (request_pass) begin
+      reply_done_next[request_entry] = 1'b1;
+      passed_next[request_entry]     = 1'b1;
+    end
     if (reply_check && reply_accept) begin
       outstanding_next[reply_entry] = 1'b0;
       if (reply_hit_q) begin
@@ -490,11 +503,12 @@
     end
   end
 
-  // Each entry's flags load only in a cycle that names the entry, so that the five of them can share a leaf gate.
+  // Each entry's flags load only in a cycle that names the entry, so that the six of them can share a leaf gate.
   for (genvar entry = 0; entry < ROB_ENTRIES; entry++) begin : g_entry
     assign entry_event[entry] = (release_done && release_entry == 6'(entry))
                                 || (sketch_result_valid && sketch_count_q[5:0] == 6'(entry))
                                 || (request_sent_q && request_entry_q == 6'(entry))
+                                || (request_pass && request_entry == 6'(entry))
                                 || ((reply_check || reply_write) && reply_entry == 6'(entry))
                                 || (result_pending_q && result_second_q && result_entry_q == 6'(entry));
 
@@ -505,12 +519,14 @@
         reply_done_q[entry]  <= 1'b0;
         index_hit_q[entry]   <= 1'b0;
         result_done_q[entry] <= 1'b0;
+        passed_q[entry]      <= 1'b0;
       end else if (entry_event[entry]) begin
         sketch_hit_q[entry]  <= sketch_hit_next[entry];
         outstanding_q[entry] <= outstanding_next[entry];
         reply_done_q[entry]  <= reply_done_next[entry];
         index_hit_q[entry]   <= index_hit_next[entry];
         result_done_q[entry] <= result_done_next[entry];
+        passed_q[entry]      <= passed_next[entry];
       end
     end
   end
@@ -573,6 +589,7 @@
       desc_restart_q    <= restart_q;
       desc_sketch_hit_q <= sketch_hit_q[release_entry];
       desc_index_hit_q  <= index_hit_q[release_entry];
+      desc_index_off_q  <= passed_q[release_entry];
       desc_seq_q        <= release_count_q;
       desc_length_q     <= release_word0_q[16:0];
       desc_samples_q    <= release_word0_q[31:17];
@@ -605,6 +622,7 @@
     desc_data[DESC_RESTART]           = desc_restart_q;
     desc_data[DESC_SKETCH_HIT]        = desc_sketch_hit_q;
     desc_data[DESC_INDEX_HIT]         = desc_index_hit_q;
+    desc_data[DESC_INDEX_OFF]         = desc_index_off_q;
     desc_data[DESC_SEQ_LSB +: 8]      = desc_seq_q;
     desc_data[DESC_LENGTH_LSB +: 17]  = desc_length_q;
     desc_data[DESC_SAMPLES_LSB +: 15] = desc_samples_q;
@@ -684,9 +702,10 @@
     else $error("fingerprint capture loaded without a transfer");
 
   a_flags_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
-                                 1'b1 |=> (({sketch_hit_q, outstanding_q, reply_done_q, index_hit_q, result_done_q}
-                                            ^ $past({sketch_hit_q, outstanding_q, reply_done_q, index_hit_q, result_done_q}))
-                                           & ~{5{$past(entry_event)}}) === '0)
+                                 1'b1 |=> (({sketch_hit_q, outstanding_q, reply_done_q, index_hit_q, result_done_q, passed_q}
+                                            ^ $past({sketch_hit_q, outstanding_q, reply_done_q, index_hit_q, result_done_q,
+                                                     passed_q}))
+                                           & ~{6{$past(entry_event)}}) === '0)
     else $error("entry flags changed in a cycle that named no entry of theirs");
 
   a_reply_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
--- a/rtl/guymon_dcr.sv
+++ b/rtl/guymon_dcr.sv
@@ -67,6 +67,7 @@
   // CORE CONTROL
   logic       core_rst;
   logic       port_rst;         // gates the handshake outputs
+  logic       core_reset_n;
   logic       init_active;
   logic [7:0] init_addr;
   logic       core_run;
@@ -79,6 +80,7 @@
   logic [7:0] cfg_held_far_den;
   logic       cfg_held_epoch;
   logic       cfg_held_fresh;
+  logic       cfg_held_index_off;
   logic       cfg_ack;
   logic       cfg_request;
   logic       cfg_request_seen;
@@ -87,6 +89,7 @@
   logic [7:0] cfg_near_den;
   logic [7:0] cfg_far_den;
   logic       epoch;
+  logic       cfg_index_off;
 
   // COUNTERS
   logic [31:0] cnt_desc;
@@ -174,41 +177,44 @@
   assign scan_out = '0;
 
   dcr_core_ctrl u_core_ctrl (
-    .clk               (clk),
-    .rst_n             (rst_n),
-    .test_mode         (test_mode),
-    .core_rst          (core_rst),
-    .port_rst          (port_rst),
-    .init_active       (init_active),
-    .init_addr         (init_addr),
-    .core_run          (core_run),
-    .cfg_toggle        (cfg_toggle),
-    .cfg_held_thr_raw  (cfg_held_thr_raw),
-    .cfg_held_thr_fast (cfg_held_thr_fast),
-    .cfg_held_near_den (cfg_held_near_den),
-    .cfg_held_far_den  (cfg_held_far_den),
-    .cfg_held_epoch    (cfg_held_epoch),
-    .cfg_held_fresh    (cfg_held_fresh),
-    .cfg_ack           (cfg_ack),
-    .cfg_request       (cfg_request),
-    .cfg_request_seen  (cfg_request_seen),
-    .cfg_thr_raw       (cfg_thr_raw),
-    .cfg_thr_fast      (cfg_thr_fast),
-    .cfg_near_den      (cfg_near_den),
-    .cfg_far_den       (cfg_far_den),
-    .epoch             (epoch),
-    .cnt_desc          (cnt_desc),
-    .cnt_dedupe        (cnt_dedupe),
-    .cnt_sketch_hit    (cnt_sketch_hit),
-    .cnt_index_hit     (cnt_index_hit),
-    .cnt_stale         (cnt_stale),
-    .snap_request      (snap_request),
-    .snap_ack          (snap_ack),
-    .snap_desc         (snap_desc),
-    .snap_dedupe       (snap_dedupe),
-    .snap_sketch_hit   (snap_sketch_hit),
-    .snap_index_hit    (snap_index_hit),
-    .snap_stale        (snap_stale)
+    .clk                 (clk),
+    .rst_n               (rst_n),
+    .test_mode           (test_mode),
+    .core_rst            (core_rst),
+    .port_rst            (port_rst),
+    .core_reset_n        (core_reset_n),
+    .init_active         (init_active),
+    .init_addr           (init_addr),
+    .core_run            (core_run),
+    .cfg_toggle          (cfg_toggle),
+    .cfg_held_thr_raw    (cfg_held_thr_raw),
+    .cfg_held_thr_fast   (cfg_held_thr_fast),
+    .cfg_held_near_den   (cfg_held_near_den),
+    .cfg_held_far_den    (cfg_held_far_den),
+    .cfg_held_epoch      (cfg_held_epoch),
+    .cfg_held_fresh      (cfg_held_fresh),
+    .cfg_held_index_off  (cfg_held_index_off),
+    .cfg_ack             (cfg_ack),
+    .cfg_request         (cfg_request),
+    .cfg_request_seen    (cfg_request_seen),
+    .cfg_thr_raw         (cfg_thr_raw),
+    .cfg_thr_fast        (cfg_thr_fast),
+    .cfg_near_den        (cfg_near_den),
+    .cfg_far_den         (cfg_far_den),
+    .epoch               (epoch),
+    .cfg_index_off       (cfg_index_off),
+    .cnt_desc            (cnt_desc),
+    .cnt_dedupe          (cnt_dedupe),
+    .cnt_sketch_hit      (cnt_sketch_hit),
+    .cnt_index_hit       (cnt_index_hit),
+    .cnt_stale           (cnt_stale),
+    .snap_request        (snap_request),
+    .snap_ack            (snap_ack),
+    .snap_desc           (snap_desc),
+    .snap_dedupe         (snap_dedupe),
+    .snap_sketch_hit     (snap_sketch_hit),
+    .snap_index_hit      (snap_index_hit),
+    .snap_stale          (snap_stale)
   );
 
   dcr_regs #(
@@ -234,10 +240,13 @@
     .cfg_held_far_den    (cfg_held_far_den),
     .cfg_held_epoch      (cfg_held_epoch),
     .cfg_held_fresh      (cfg_held_fresh),
+    .cfg_held_index_off  (cfg_held_index_off),
     .cfg_ack             (cfg_ack),
     .cfg_request         (cfg_request),
     .cfg_request_seen    (cfg_request_seen),
     .core_run            (core_run),
+    .core_index_off      (cfg_index_off),
+    .core_reset_n        (core_reset_n),
     .snap_request        (snap_request),
     .snap_ack            (snap_ack),
     .snap_desc           (snap_desc),
@@ -438,6 +447,7 @@
     .test_mode           (test_mode),
     .core_run            (core_run),
     .epoch               (epoch),
+    .index_off           (cfg_index_off),
     .i1_valid_next       (i1_valid_next),
     .i1_valid            (i1_valid),
     .i1_first            (i1_first),
