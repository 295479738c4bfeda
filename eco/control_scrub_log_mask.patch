diff -ruN a/rtl/northing_ecc.sv b/rtl/northing_ecc.sv
--- a/rtl/northing_ecc.sv
+++ b/rtl/northing_ecc.sv
@@ -106,6 +106,7 @@
 
   // configuration and status
   logic                 scrub_enable;
+  logic                 scrub_log_mask;
   logic [ADDR_BITS-1:0] scrub_start;
   logic [ADDR_BITS-1:0] scrub_end;
   logic [15:0]          scrub_interval;
@@ -287,6 +288,7 @@
     .r4_class,
     .r4_device,
     .r4_error_codewords,
+    .scrub_log_mask,
     .log_pop,
     .log_clear_dropped,
     .log_head_read,
@@ -318,6 +320,7 @@
     .access_ack_toggle,
     .access_rdata,
     .scrub_enable,
+    .scrub_log_mask,
     .scrub_start,
     .scrub_end,
     .scrub_interval,
diff -ruN a/rtl/northing_log.sv b/rtl/northing_log.sv
--- a/rtl/northing_log.sv
+++ b/rtl/northing_log.sv
@@ -12,6 +12,7 @@
   input  line_class_t              r4_class,
   input  logic [3:0]               r4_device,
   input  logic [3:0]               r4_error_codewords,
+  input  logic                     scrub_log_mask,
   input  logic                     log_pop,
   input  logic                     log_clear_dropped,
   input  logic                     log_head_read,
@@ -130,7 +131,11 @@
   logic drop;
   logic pop;
 
-  assign store_wanted = (event_corrected && event_counter_zero) || event_uncorrectable;
+  // with the mask set, corrected scrub lines are counted but never stored or dropped
+  logic event_unlogged;
+
+  assign event_unlogged = scrub_log_mask && event_scrub;
+  assign store_wanted = (event_corrected && event_counter_zero && !event_unlogged) || event_uncorrectable;
   assign store_room = event_corrected ? (log_count < 6'(LOG_CORRECTED_LIMIT)) : (log_count < 6'(LOG_ENTRIES));
   assign push = store_wanted && store_room;
   assign drop = store_wanted && !store_room;
diff -ruN a/rtl/northing_regs.sv b/rtl/northing_regs.sv
--- a/rtl/northing_regs.sv
+++ b/rtl/northing_regs.sv
@@ -14,6 +14,7 @@
   output logic                     access_ack_toggle,
   output logic [31:0]              access_rdata,
   output logic                     scrub_enable,
+  output logic                     scrub_log_mask,
   output logic [ADDR_BITS-1:0]     scrub_start,
   output logic [ADDR_BITS-1:0]     scrub_end,
   output logic [15:0]              scrub_interval,
@@ -140,7 +141,7 @@
   always_comb begin
     case (command_addr)
       ADDR_ID:                  register_value = ID_VALUE;
-      ADDR_CONTROL:             register_value = {31'b0, scrub_enable};
+      ADDR_CONTROL:             register_value = {30'b0, scrub_log_mask, scrub_enable};
       ADDR_SCRUB_START_LO:      register_value = scrub_start[31:0];
       ADDR_SCRUB_START_HI:      register_value = {30'b0, scrub_start[33:32]};
       ADDR_SCRUB_END_LO:        register_value = scrub_end[31:0];
@@ -220,12 +221,16 @@
   always_ff @(posedge clk_log) begin
     if (core_reset) begin
       scrub_enable <= 1'b0;
+      scrub_log_mask <= 1'b0;
       scrub_start <= '0;
       scrub_end <= '0;
       scrub_interval <= '0;
     end else if (execute_write) begin
       case (command_addr)
-        ADDR_CONTROL:        scrub_enable <= command_wdata[0];
+        ADDR_CONTROL: begin
+          scrub_enable <= command_wdata[0];
+          scrub_log_mask <= command_wdata[1];
+        end
         ADDR_SCRUB_START_LO: scrub_start[31:0] <= command_wdata;
         ADDR_SCRUB_START_HI: scrub_start[33:32] <= command_wdata[1:0];
         ADDR_SCRUB_END_LO:   scrub_end[31:0] <= command_wdata;
