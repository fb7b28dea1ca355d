diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -28,6 +28,7 @@
   output logic         probe_enable,
   output logic [7:0]   slots_m1,
   output logic [9:0]   post_count,
+  output logic         soft_trigger,
 
   output logic         rx_tbl_req,
   output logic         rx_tbl_write,
@@ -150,6 +151,9 @@
     end
   end
 
+  // Software trigger, write-only
+  assign soft_trigger = register_write && index == INDEX_CTRL && csr_wdata[5];
+
   // Sticky status, a new event wins over a clear in the same cycle
   logic status_clear;
   logic align_lost_seen;
diff -ruN a/rtl/probe_compress.sv b/rtl/probe_compress.sv
--- a/rtl/probe_compress.sv
+++ b/rtl/probe_compress.sv
@@ -10,6 +10,7 @@
   input  logic [127:0] probe_data,
   input  logic         probe_valid,
   input  logic         trig_in,
+  input  logic         soft_trigger,
   input  logic         probe_enable,
   input  logic         trig_allow,
   input  logic         capture_start,
@@ -77,7 +78,7 @@
     end else begin
       valid_a <= probe_valid;
       enable_a <= probe_enable;
-      trig_a <= trig_in;
+      trig_a <= trig_in | soft_trigger;
       time_a <= time_now;
     end
   end
diff -ruN a/rtl/ravine_tmx.sv b/rtl/ravine_tmx.sv
--- a/rtl/ravine_tmx.sv
+++ b/rtl/ravine_tmx.sv
@@ -364,6 +364,7 @@
 
   logic         trig_allow;
   logic         trig_accept;
+  logic         soft_trigger;
   logic         capture_start;
   logic         local_pop;
   logic         rec_trig;
@@ -384,6 +385,7 @@
     .probe_data     (probe_data),
     .probe_valid    (probe_valid),
     .trig_in        (trig_in),
+    .soft_trigger   (soft_trigger),
     .probe_enable   (probe_enable),
     .trig_allow     (trig_allow),
     .capture_start  (capture_start),
@@ -517,6 +519,7 @@
     .probe_enable (probe_enable),
     .slots_m1     (slots_m1),
     .post_count   (post_count),
+    .soft_trigger (soft_trigger),
     .rx_tbl_req   (rx_tbl_req),
     .rx_tbl_write (rx_tbl_write),
     .rx_tbl_addr  (rx_tbl_addr),
