diff -ru a/rtl/dpd_capture.sv b/rtl/dpd_capture.sv
--- a/rtl/dpd_capture.sv	2026-12-25 03:14:16.309972972 +0000
+++ b/rtl/dpd_capture.sv	2026-12-25 03:14:45.658545851 +0000
@@ -1,6 +1,9 @@
 // Output capture: stores the next 512 valid output cycles after an arm in the two capture
-// macros, macro 0 first, and serves APB reads one sample at a time while disarmed. The
-// write path has a register at the east output and one next to the macros at the west edge.
+// macros, macro 0 first, and serves APB reads one sample at a time while disarmed. An arm on
+// commit holds the stores back until the next set switch, then for the nine cycles that the
+// first new-set sample takes from the tap register to the output register, so the first
+// cycle stored is computed with the new set. The write path has a register at the east
+// output and one next to the macros at the west edge.
 module dpd_capture
   import dpd_pkg::*;
 (
@@ -12,9 +15,12 @@
   input  logic [DATA_WIDTH-1:0] out_data,
 
   input  logic                  arm,
+  input  logic                  on_commit,
+  input  logic                  set_switch,
   input  logic                  abort,
   input  logic                  mbist_start,
   output logic                  armed,
+  output logic                  waiting,
   output logic [9:0]            count,
   output logic                  done,
   output logic                  write_pending,
@@ -33,6 +39,14 @@
 
   localparam logic [9:0] LAST_CYCLE = 10'(CAPTURE_CYCLES - 1);
 
+  // The switch edge loads the tap register (stage 4) with the first new-set cycle, and
+  // LATENCY - 4 edges later it is in the output register. The count stops at 1, which lets
+  // stores through, so it is loaded with one more than that.
+  localparam logic [3:0] WAIT_SWITCH = 4'd15;
+  localparam logic [3:0] WAIT_OUTPUT = 4'(LATENCY - 4 + 1);
+
+  logic [3:0]            wait_count;
+  logic                  armed_valid;
   logic                  store;
   logic                  east_valid;
   logic [8:0]            east_addr;
@@ -48,7 +62,9 @@
   logic [1:0]            macro_lane;
   logic [DATA_WIDTH-1:0] macro_rdata;
 
-  assign store = armed & out_valid;
+  assign armed_valid = armed & out_valid;
+  assign store = armed_valid & ~|wait_count[3:1];
+  assign waiting = |wait_count;
   assign done = store && count == LAST_CYCLE && !abort && !mbist_start;
   assign write_pending = east_valid;
 
@@ -71,6 +87,23 @@
     end
   end
 
+  // wait for the set switch
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wait_count <= '0;
+    end else if (arm && on_commit) begin
+      wait_count <= set_switch ? WAIT_OUTPUT : WAIT_SWITCH;
+    end else if (abort || mbist_start || store) begin
+      wait_count <= '0;
+    end else if (wait_count == WAIT_SWITCH) begin
+      if (set_switch) begin
+        wait_count <= WAIT_OUTPUT;
+      end
+    end else if (wait_count > 4'd1) begin
+      wait_count <= wait_count - 4'd1;
+    end
+  end
+
   // east register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -84,9 +117,12 @@
     east_addr <= count[8:0];
   end
 
+  // The east gate is enabled by armed_valid and not by store, to keep the release 1.2 gate
+  // as it is. It also loads east_data while a capture waits, which nothing reads because
+  // east_valid stays low.
   dpd_clock_gate u_east_gate (
     .clk         (clk),
-    .enable      (store),
+    .enable      (armed_valid),
     .test_enable (test_se),
     .gated_clk   (east_clk)
   );
diff -ru a/rtl/dpd_core_regs.sv b/rtl/dpd_core_regs.sv
--- a/rtl/dpd_core_regs.sv	2026-12-25 03:14:16.310132581 +0000
+++ b/rtl/dpd_core_regs.sv	2026-12-25 03:14:41.763267513 +0000
@@ -21,6 +21,7 @@
   input  logic                   active_set,
   input  logic [1:0]             loaded,
   input  logic                   capture_armed,
+  input  logic                   capture_wait,
   input  logic                   capture_write_pending,
   input  logic [9:0]             capture_count,
   input  logic                   mbist_busy,
@@ -35,6 +36,7 @@
 
   output logic                   commit_start,
   output logic                   capture_arm,
+  output logic                   capture_on_commit,
   output logic                   capture_abort,
 
   output logic                   staging_valid,
@@ -201,6 +203,7 @@
   assign commit_start = register_write && index == COMMIT && wdata[0] && !copy_busy;
   assign commit_ignored = register_write && index == COMMIT && wdata[0] && copy_busy;
   assign capture_arm = register_write && index == CAPTURE_CTRL && wdata[0] && !capture_armed;
+  assign capture_on_commit = wdata[2];
   assign capture_abort = register_write && index == CAPTURE_CTRL && wdata[1] && capture_armed;
   assign irq_clear = (register_write && index == IRQ_STATUS) ? wdata[3:0] : '0;
 
@@ -225,9 +228,9 @@
   always_comb begin
     register_rdata = '0;
     case (index)
-      ID: register_rdata = {16'h5444, 8'h01, 8'(TAPS)};
-      STATUS: register_rdata = {24'd0, mbist_mode, mbist_done, mbist_busy, capture_armed,
-                                loaded, active_set, copy_busy};
+      ID: register_rdata = {16'h5444, 8'h02, 8'(TAPS)};
+      STATUS: register_rdata = {23'd0, capture_wait, mbist_mode, mbist_done, mbist_busy,
+                                capture_armed, loaded, active_set, copy_busy};
       IRQ_STATUS: register_rdata = {28'd0, irq_status};
       IRQ_ENABLE: register_rdata = {28'd0, irq_enable};
       CAPTURE_COUNT: register_rdata = {22'd0, capture_count};
diff -ru a/rtl/trona_dpd.sv b/rtl/trona_dpd.sv
--- a/rtl/trona_dpd.sv	2026-12-25 03:14:16.311187937 +0000
+++ b/rtl/trona_dpd.sv	2026-12-25 03:14:41.763578966 +0000
@@ -320,10 +320,12 @@
   logic                   active_set;
   logic [1:0]             loaded;
   logic                   capture_armed;
+  logic                   capture_wait;
   logic                   capture_write_pending;
   logic [9:0]             capture_count;
   logic                   capture_done;
   logic                   capture_arm;
+  logic                   capture_on_commit;
   logic                   capture_abort;
   logic                   mbist_start;
   logic                   mbist_busy;
@@ -355,6 +357,7 @@
     .active_set            (active_set),
     .loaded                (loaded),
     .capture_armed         (capture_armed),
+    .capture_wait          (capture_wait),
     .capture_write_pending (capture_write_pending),
     .capture_count         (capture_count),
     .mbist_busy            (mbist_busy),
@@ -367,6 +370,7 @@
     .mbist_finished        (mbist_finished),
     .commit_start          (commit_start),
     .capture_arm           (capture_arm),
+    .capture_on_commit     (capture_on_commit),
     .capture_abort         (capture_abort),
     .staging_valid         (staging_valid),
     .staging_write         (staging_write),
@@ -444,6 +448,9 @@
   logic [DATA_WIDTH-1:0] capture_wdata;
   logic [DATA_WIDTH-1:0] capture0_rdata;
   logic [DATA_WIDTH-1:0] capture1_rdata;
+  logic                  set_switch;
+
+  assign set_switch = set_next ^ active_set;
 
   dpd_capture u_capture (
     .clk           (clk),
@@ -452,9 +459,12 @@
     .out_valid     (out_valid),
     .out_data      (out_data),
     .arm           (capture_arm),
+    .on_commit     (capture_on_commit),
+    .set_switch    (set_switch),
     .abort         (capture_abort),
     .mbist_start   (mbist_start),
     .armed         (capture_armed),
+    .waiting       (capture_wait),
     .count         (capture_count),
     .done          (capture_done),
     .write_pending (capture_write_pending),
