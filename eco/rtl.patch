--- a/rtl/dca_axi_slave.sv
+++ b/rtl/dca_axi_slave.sv
@@ -58,7 +58,8 @@
   output logic [511:0] wh_data,
   output logic [63:0]  wh_strb,
   output logic [4:0]   wh_seq,
-  output logic         w_beat_taken,    // a beat of a well-formed burst left the buffer (event counter)
+  output logic         w_beat_taken,    // a beat of a well-formed burst entered the buffer (event counter)
+  output logic         w_beat_strobed,  // the beat taken in the cycle before carried strobes
 
   // write response order
   output logic [4:0]   b_head_seq,
@@ -292,6 +293,9 @@
   assign wh_strb = wb_strb[wb_head];
   assign wh_seq = wb_seq[wb_head];
   assign w_beat_taken = w_accept && !aw_bad[aw_rd_ptr];
+  // A beat taken goes to the tail's place, and the tail then moves on, so the place behind the tail
+  // holds the strobe flag of the beat counted in this cycle.
+  assign w_beat_strobed = wb_normal[!wb_tail];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/dca_top.sv
+++ b/rtl/dca_top.sv
@@ -115,7 +115,7 @@
   logic [5:0]   ar_id;
   logic [39:0]  ar_line;
   logic [8:0]   ar_beats;
-  logic         wi_valid, w_issue, w_pop, w_squash, w_beat_taken;
+  logic         wi_valid, w_issue, w_pop, w_squash, w_beat_taken, w_beat_strobed;
   logic [39:0]  wi_line;
   logic [511:0] wh_data;
   logic [63:0]  wh_strb;
@@ -179,6 +179,7 @@
     .wh_strb      (wh_strb),
     .wh_seq       (wh_seq),
     .w_beat_taken (w_beat_taken),
+    .w_beat_strobed (w_beat_strobed),
     .b_head_seq   (b_head_seq),
     .b_head_held  (b_head_held),
     .b_err_mark   (b_err_mark),
@@ -1535,7 +1536,7 @@
     .ev_hit          (ev_hit_q),
     .ev_miss         (ev_miss_q),
     .ev_snoop        (ev_snoop_q),
-    .ev_write        (ev_write_q),
+    .ev_write        (ev_write_q && w_beat_strobed),
     .err_valid       (err_valid),
     .err_channel     (err_channel),
     .err_opcode      (err_opcode),
