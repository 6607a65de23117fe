--- a/rtl/pfb.sv
+++ b/rtl/pfb.sv
@@ -126,7 +126,10 @@
   // The intake, the sequencer and the result port each get a registered copy
   // of the hold, set a cycle ahead from the next state of bist_en_q and
   // bist_trail, because the hold gates deep logic in all three and they lie
-  // far from the BIST registers at the left edge.
+  // far from the BIST registers at the left edge. The holds act only from the
+  // edge after bist_en is first sampled, so meas_ready, aid_ready and
+  // res_valid also take bist_en straight from the port and are low from that
+  // edge. That path crosses the die from the left edge within the input budget.
   logic intake_hold;
   logic sequencer_hold;
   logic result_hold;
@@ -240,6 +243,7 @@
     .clk(clk),
     .rst_n(compute_rst_n),
     .hold(intake_hold),
+    .bist_en(bist_en),
     .cfg_landed(cfg_landed),
     .seq_busy(seq_busy),
     .meas_valid(meas_valid),
@@ -696,6 +700,7 @@
     .rst_n(compute_rst_n),
     .scan_en(scan_en),
     .hold(result_hold),
+    .bist_en(bist_en),
     .retire_valid(retire_valid),
     .retire_ready(retire_ready),
     .retire_ctx(retire_ctx),
--- a/rtl/pfb_intake.sv
+++ b/rtl/pfb_intake.sv
@@ -13,6 +13,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic hold,
+  input  logic bist_en,
   input  logic cfg_landed,
   input  logic seq_busy,
 
@@ -204,8 +205,8 @@
       second_full <= 1'b0;
       aid_full <= 1'b0;
     end else begin
-      meas_ready <= cfg_landed & ~meas_full_next & room;
-      aid_ready <= cfg_landed & ~aid_full_next & ~meas_valid & ~meas_full_next & ~second_full_next & empty & ~seq_busy;
+      meas_ready <= cfg_landed & ~meas_full_next & room & ~bist_en;
+      aid_ready <= cfg_landed & ~aid_full_next & ~meas_valid & ~meas_full_next & ~second_full_next & empty & ~seq_busy & ~bist_en;
       meas_full <= meas_full_next;
       second_full <= second_full_next;
       aid_full <= aid_full_next;
--- a/rtl/pfb_result.sv
+++ b/rtl/pfb_result.sv
@@ -15,6 +15,7 @@
   input  logic rst_n,
   input  logic scan_en,
   input  logic hold,
+  input  logic bist_en,
 
   // retiring slot
   input  logic retire_valid,
@@ -302,6 +303,12 @@
       end else if (res_ready) begin
         res_valid <= 1'b0;
       end
+
+      // A beat not yet taken when bist_en is sampled high is withdrawn,
+      // because the hold clears the port at the next edge.
+      if (bist_en) begin
+        res_valid <= 1'b0;
+      end
     end
   end
 
