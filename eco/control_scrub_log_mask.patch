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
diff -ruN a/tb/northing_tb_core.svh b/tb/northing_tb_core.svh
--- a/tb/northing_tb_core.svh
+++ b/tb/northing_tb_core.svh
@@ -74,6 +74,13 @@
   } line_event_t;
 
   typedef struct {
+    line_event_t          line;
+    bit                   counter_zero;
+    realtime              start;
+    realtime              finish;
+  } log_decision_t;
+
+  typedef struct {
     int count;
     int first_device;
     int first_mode;
@@ -185,6 +192,31 @@
   line_event_t          line_events[$];
   bit                   counter_clear_in_stream = 1'b0;
 
+  // scrub log mask and the log states that a CONTROL[1] write in flight leaves open
+  localparam int LOG_STATES = 64;
+  logic                 mirror_log_mask = 1'b0;
+  bit                   mask_window = 1'b0;
+  bit                   mask_accepted = 1'b0;
+  logic [RING_BITS-1:0] mask_request = '0;
+  logic                 mask_old = 1'b0;
+  logic                 mask_new = 1'b0;
+  realtime              mask_accept_time = 0.0;
+  realtime              mask_sent_time = 0.0;
+  log_decision_t        mask_decisions[$];
+  int                   mask_inside = 0;
+  realtime              log_switch_time = -1.0;
+  int                   log_alternates = 0;
+  logic [LOG_BITS-1:0]  log_alt_entries [0:LOG_STATES-2][$];
+  int                   log_alt_dropped [0:LOG_STATES-2];
+  bit                   log_alt_flag [0:LOG_STATES-2];
+  realtime              log_alt_switch [0:LOG_STATES-2];
+  logic [LOG_BITS-1:0]  log_next_entries [0:LOG_STATES-1][$];
+  int                   log_next_dropped [0:LOG_STATES-1];
+  bit                   log_next_flag [0:LOG_STATES-1];
+  realtime              log_next_switch [0:LOG_STATES-1];
+  int                   log_next_count = 0;
+  bit                   log_replaying = 1'b0;
+
   // measurement window
   bit                   window_on = 1'b0;
   longint               window_writes_in = 0;
@@ -289,6 +321,9 @@
     mirror_start = '0;
     mirror_end = '0;
     mirror_interval = '0;
+    mirror_log_mask = 1'b0;
+    mask_old = 1'b0;
+    mask_decisions.delete();
     reset_log_model();
     overdue_reported = 1'b0;
   endtask
@@ -304,6 +339,8 @@
     log_entries.delete();
     log_dropped_model = 0;
     drop_flag = 1'b0;
+    log_alternates = 0;
+    log_switch_time = -1.0;
   endtask
 
   task automatic check_reset_outputs();
@@ -716,7 +753,8 @@
       end
       scrub_credit_frees.push_back(cycle + 4);
     end
-    line_events.push_back('{cycle + 4, item.addr, decoded.line_class, decoded.device, decoded.error_codewords, item.scrub});
+    // counters and log decision at the end of cycle 5
+    line_events.push_back('{cycle + 5, item.addr, decoded.line_class, decoded.device, decoded.error_codewords, item.scrub});
   endtask
 
   task automatic check_intent(input return_t item, input decoded_t decoded);
@@ -742,48 +780,69 @@
       log_model_line(line_events.pop_front());
   endtask
 
+  // the counters take every line at once, and its log decision waits while a CONTROL[1] write is in flight
   task automatic log_model_line(input line_event_t line);
     int sub;
     int rank;
     bit counted;
-    bit store;
-    bit drop;
+    bit counter_zero;
+    realtime now;
     sub = int'(line.addr[SUBCHANNEL_BIT]);
     rank = int'(line.addr[ADDR_BITS-1:RANK_LSB]);
     counted = rank < ranks;
-    store = 1'b0;
-    drop = 1'b0;
+    counter_zero = line.line_class != CLASS_CORRECTED || !counted || device_errors[sub][rank][line.device] == 0;
     case (line.line_class)
       CLASS_CORRECTED: begin
-        if (!counted || device_errors[sub][rank][line.device] == 0) begin
-          if (log_entries.size() < LOG_CORRECTED_LIMIT)
-            store = 1'b1;
-          else
-            drop = 1'b1;
-        end
         if (counted && device_errors[sub][rank][line.device] != 32'hffff)
           device_errors[sub][rank][line.device]++;
         if (corrected_total != 64'hffffffff)
           corrected_total++;
       end
-      CLASS_UNCORRECTABLE: begin
-        if (log_entries.size() < LOG_ENTRIES)
-          store = 1'b1;
-        else
-          drop = 1'b1;
+      CLASS_UNCORRECTABLE:
         if (uncorrectable_total != 64'hffffffff)
           uncorrectable_total++;
-      end
       CLASS_POISON:
         if (poison_total != 64'hffffffff)
           poison_total++;
       default: ;
     endcase
+    // $realtime inside an assignment pattern comes out in whole units from Verilator, so it is read into a variable first
+    now = $realtime;
+    if (mask_window)
+      mask_decisions.push_back('{line, counter_zero, now - core_period, now});
+    else
+      for (int state = 0; state <= log_alternates; state++) begin
+        log_swap(state);
+        log_store_line(line, counter_zero, mirror_log_mask);
+        log_swap(state);
+      end
+  endtask
+
+  task automatic log_store_line(input line_event_t line, input bit counter_zero, input logic mask);
+    bit store;
+    bit drop;
+    store = 1'b0;
+    drop = 1'b0;
+    case (line.line_class)
+      CLASS_CORRECTED:
+        if (counter_zero && !(mask && line.scrub)) begin
+          if (log_entries.size() < LOG_CORRECTED_LIMIT)
+            store = 1'b1;
+          else
+            drop = 1'b1;
+        end
+      CLASS_UNCORRECTABLE:
+        if (log_entries.size() < LOG_ENTRIES)
+          store = 1'b1;
+        else
+          drop = 1'b1;
+      default: ;
+    endcase
     if (store) begin
       log_entries.push_back({line.addr, line.line_class, line.scrub, line.device, line.error_codewords, drop_flag});
       drop_flag = 1'b0;
     end
-    if (trace_log && (store || drop))
+    if (trace_log && !log_replaying && (store || drop))
       note($sformatf("log model: line %h %s device %0d %s, %0d entries, %0d dropped", line.addr, class_name(line.line_class),
                      line.device, store ? "stored" : "dropped", log_entries.size(), log_dropped_model + int'(drop)));
     if (drop) begin
@@ -793,6 +852,152 @@
     end
   endtask
 
+  // state 0 is the primary log model and state k the alternate k-1, which one swap brings in and a second puts back
+  task automatic log_swap(input int state);
+    logic [LOG_BITS-1:0] entries[$];
+    int dropped;
+    bit flag;
+    realtime switch_time;
+    if (state == 0)
+      return;
+    entries = log_entries;
+    dropped = log_dropped_model;
+    flag = drop_flag;
+    switch_time = log_switch_time;
+    log_entries = log_alt_entries[state - 1];
+    log_dropped_model = log_alt_dropped[state - 1];
+    drop_flag = log_alt_flag[state - 1];
+    log_switch_time = log_alt_switch[state - 1];
+    log_alt_entries[state - 1] = entries;
+    log_alt_dropped[state - 1] = dropped;
+    log_alt_flag[state - 1] = flag;
+    log_alt_switch[state - 1] = switch_time;
+  endtask
+
+  // the primary state joins the next set unless an equal state is there already
+  task automatic log_keep_state();
+    bit same;
+    for (int index = 0; index < log_next_count; index++) begin
+      same = log_next_entries[index].size() == log_entries.size() && log_next_dropped[index] == log_dropped_model
+             && log_next_flag[index] == drop_flag;
+      if (same)
+        foreach (log_entries[entry])
+          if (log_next_entries[index][entry] != log_entries[entry])
+            same = 1'b0;
+      if (same)
+        return;
+    end
+    if (log_next_count == LOG_STATES) begin
+      fail($sformatf("bench: more than %0d log states possible after CONTROL[1] writes, read the log more often", LOG_STATES));
+      return;
+    end
+    log_next_entries[log_next_count] = log_entries;
+    log_next_dropped[log_next_count] = log_dropped_model;
+    log_next_flag[log_next_count] = drop_flag;
+    log_next_switch[log_next_count] = log_switch_time;
+    log_next_count++;
+  endtask
+
+  task automatic log_install_states();
+    log_entries = log_next_entries[0];
+    log_dropped_model = log_next_dropped[0];
+    drop_flag = log_next_flag[0];
+    log_switch_time = log_next_switch[0];
+    for (int index = 1; index < log_next_count; index++) begin
+      log_alt_entries[index - 1] = log_next_entries[index];
+      log_alt_dropped[index - 1] = log_next_dropped[index];
+      log_alt_flag[index - 1] = log_next_flag[index];
+      log_alt_switch[index - 1] = log_next_switch[index];
+    end
+    log_alternates = log_next_count - 1;
+  endtask
+
+  // a read of the log keeps the states that could have given the value read
+  task automatic log_states_keep(input longint survivors);
+    if (log_alternates == 0 || survivors == 0)
+      return;
+    log_next_count = 0;
+    for (int state = 0; state <= log_alternates; state++)
+      if (survivors[state]) begin
+        log_swap(state);
+        log_keep_state();
+        log_swap(state);
+      end
+    log_install_states();
+  endtask
+
+  task automatic log_pop_all();
+    for (int state = 0; state <= log_alternates; state++) begin
+      log_swap(state);
+      if (log_entries.size() != 0)
+        void'(log_entries.pop_front());
+      log_swap(state);
+    end
+  endtask
+
+  task automatic log_dropped_clear_all();
+    for (int state = 0; state <= log_alternates; state++) begin
+      log_swap(state);
+      log_dropped_model = 0;
+      drop_flag = 1'b0;
+      log_swap(state);
+    end
+  endtask
+
+  // a line whose cycle 5 ends before the accepting ring edge keeps the old value, one whose cycle 5
+  // begins after the reply edge takes the new one, and the change falls between two lines in return order
+  task automatic mask_close(input bit switched);
+    logic [LOG_BITS-1:0] base_entries[$];
+    int base_dropped;
+    bit base_flag;
+    realtime base_switch;
+    int count;
+    int first;
+    int last;
+    count = mask_decisions.size();
+    first = count;
+    last = count;
+    if (switched) begin
+      first = 0;
+      while (first < count && mask_decisions[first].finish < mask_accept_time - 0.001)
+        first++;
+      while (last > first && mask_decisions[last - 1].start > mask_sent_time + 0.001)
+        last--;
+    end
+    mask_inside = last - first;
+    log_replaying = 1'b1;
+    log_next_count = 0;
+    for (int state = 0; state <= log_alternates; state++) begin
+      log_swap(state);
+      base_entries = log_entries;
+      base_dropped = log_dropped_model;
+      base_flag = drop_flag;
+      base_switch = log_switch_time;
+      for (int point = first; point <= last; point++) begin
+        log_entries = base_entries;
+        log_dropped_model = base_dropped;
+        drop_flag = base_flag;
+        log_switch_time = !switched ? base_switch : (point < count ? mask_decisions[point].start : mask_sent_time);
+        for (int index = 0; index < count; index++)
+          log_store_line(mask_decisions[index].line, mask_decisions[index].counter_zero, index < point ? mask_old : mask_new);
+        log_keep_state();
+      end
+      log_entries = base_entries;
+      log_dropped_model = base_dropped;
+      drop_flag = base_flag;
+      log_switch_time = base_switch;
+      log_swap(state);
+    end
+    log_install_states();
+    log_replaying = 1'b0;
+    if (trace_log)
+      note($sformatf("log model: CONTROL[1] %0d to %0d, %0d lines, %0d inside the window, %0d log states", mask_old,
+                     switched ? mask_new : mask_old, count, mask_inside, log_alternates + 1));
+    mask_decisions.delete();
+    mask_window = 1'b0;
+    mask_accepted = 1'b0;
+  endtask
+
   task automatic remember_core_outputs();
     previous_wr_valid = dram_wr_valid;
     previous_wr_ready = dram_wr_ready;
diff -ruN a/tb/northing_tb_ring.svh b/tb/northing_tb_ring.svh
--- a/tb/northing_tb_ring.svh
+++ b/tb/northing_tb_ring.svh
@@ -62,6 +62,7 @@
   bit                       ring_collecting = 1'b0;
   logic [REG_ADDR_BITS-1:0] ring_collect_addr = '0;
   logic [31:0]              ring_allowed[$];
+  longint                   ring_allowed_states[$];
 
   int                   ring_outcomes = 0;
   int                   ring_last_outcome = OUTCOME_NONE;
@@ -96,6 +97,8 @@
     track_ring_reset();
     if (ring_checking)
       monitor_ring();
+    if (mask_window && !mask_accepted && $realtime > mask_accept_time + 1.5 * ring_period)
+      mask_close(1'b0);
     ring_previous_in = '{ring_in_valid, ring_in_data};
     -> ring_sampled;
   end
@@ -110,6 +113,7 @@
       flit = '{1'b0, {$urandom(), $urandom()}};
     ring_in_valid = flit.valid;
     ring_in_data = flit.data;
+    mask_watch(flit.valid, flit.data);
   end
 
   // flits the node must pass on: other nodes, and this node's replies and reserved kinds
@@ -146,10 +150,41 @@
     ring_flushes++;
     if (trace_ring)
       note($sformatf("ring reset flush, pending %0d request %h", ring_pending, ring_pending_request));
+    if (mask_window && mask_accepted)
+      fail("bench: ring reset while a CONTROL[1] write is pending, which the log model does not follow");
+    if (mask_window)
+      mask_close(1'b0);
     ring_pending = 1'b0;
     ring_collecting = 1'b0;
   endtask
 
+  // a CONTROL[1] write opens its window when the request is presented to the node
+  task automatic mask_watch(input bit valid, input logic [RING_BITS-1:0] flit);
+    if (!valid || !request_to_node(flit) || flit[59:57] != KIND_WRITE || flit[43:32] != REG_CONTROL)
+      return;
+    if (mask_window || ring_pending || flit[1] == mirror_log_mask)
+      return;
+    mask_window = 1'b1;
+    mask_accepted = 1'b0;
+    mask_request = flit;
+    mask_old = mirror_log_mask;
+    mask_new = flit[1];
+    mask_accept_time = $realtime + ring_period / 2.0;
+    mask_sent_time = 0.0;
+    mask_decisions.delete();
+  endtask
+
+  // the CONTROL[1] write is taken, or refused in place
+  task automatic mask_outcome(input logic [RING_BITS-1:0] request, input bit accepted);
+    if (!mask_window || mask_accepted || request != mask_request)
+      return;
+    if (accepted) begin
+      mask_accepted = 1'b1;
+      mask_accept_time = $realtime - ring_period;
+    end else
+      mask_close(1'b0);
+  endtask
+
   task automatic monitor_ring();
     flit_t previous;
     previous = ring_previous_in;
@@ -186,6 +221,7 @@
       ring_collecting = ring_in_data[59:57] == KIND_READ;
       ring_collect_addr = ring_in_data[43:32];
       ring_allowed.delete();
+      ring_allowed_states.delete();
       if (ring_collecting)
         add_allowed_values();
     end
@@ -213,7 +249,9 @@
         ring_overdue_reported = 1'b0;
         if (request[59:57] == KIND_WRITE)
           register_write_taken(request[43:32], request[31:0]);
-      end
+        mask_outcome(request, 1'b1);
+      end else
+        mask_outcome(request, 1'b0);
       ring_last_outcome = ring_out_valid ? (kind == KIND_BUSY ? OUTCOME_BUSY : OUTCOME_ERROR) : OUTCOME_ACCEPTED;
       ring_outcomes++;
       return;
@@ -233,7 +271,9 @@
       ring_last_outcome = OUTCOME_ACCEPTED;
       if (request[59:57] == KIND_WRITE)
         register_write_taken(request[43:32], request[31:0]);
+      mask_outcome(request, 1'b1);
     end else begin
+      mask_outcome(request, 1'b0);
       if (!reply_shape_ok(ring_out_data, request) || ring_out_data[31:0] != 32'd0)
         fail($sformatf("request %h replaced by a malformed flit %h", request, ring_out_data));
       if (kind == KIND_BUSY) begin
@@ -262,6 +302,7 @@
     logic [2:0] kind;
     logic [RING_BITS-1:0] request;
     bit allowed;
+    longint survivors;
     if (!ring_pending) begin
       if (!ring_reset_near)
         fail($sformatf("flit %h sent into an empty slot with no access pending", reply));
@@ -269,6 +310,10 @@
     end
     request = ring_pending_request;
     kind = reply[59:57];
+    if (mask_window && mask_accepted && request == mask_request) begin
+      mask_sent_time = $realtime - ring_period;
+      mask_close(kind == KIND_WRITE_REPLY && !ring_error_required && core_flushes == ring_accept_flushes);
+    end
     if (!reply_shape_ok(reply, request))
       fail($sformatf("reply %h does not carry this node, the request's address %h and zero reserved bits", reply,
                      request[43:32]));
@@ -293,9 +338,13 @@
       if (core_reset_sure_in_ring())
         fail("read reply sent while the core is in reset (the access must end with an error reply)");
       allowed = 1'b0;
+      survivors = 0;
       foreach (ring_allowed[index])
-        if (ring_allowed[index] == reply[31:0])
+        if (ring_allowed[index] == reply[31:0]) begin
           allowed = 1'b1;
+          survivors |= ring_allowed_states[index];
+        end
+      log_states_keep(survivors);
       if (!allowed && ring_check_reads)
         fail($sformatf("register %h read %h, expected %s", request[43:32], reply[31:0], allowed_text()));
     end else
@@ -339,7 +388,7 @@
     head = log_entries.size() != 0 ? log_entries[0] : '0;
     case (addr)
       REG_ID:                  return {24'h4e4543, 8'(ranks)};
-      REG_CONTROL:             return {31'd0, mirror_enable};
+      REG_CONTROL:             return {30'd0, mirror_log_mask, mirror_enable};
       REG_START_LO:            return mirror_start[31:0];
       REG_START_HI:            return {30'd0, mirror_start[33:32]};
       REG_END_LO:              return mirror_end[31:0];
@@ -358,12 +407,16 @@
     endcase
   endfunction
 
-  task automatic add_allowed(input logic [31:0] value);
+  task automatic add_allowed(input logic [31:0] value, input longint states = -1);
     foreach (ring_allowed[index])
-      if (ring_allowed[index] == value)
+      if (ring_allowed[index] == value) begin
+        ring_allowed_states[index] |= states;
         return;
-    if (ring_allowed.size() < 512)
+      end
+    if (ring_allowed.size() < 512) begin
       ring_allowed.push_back(value);
+      ring_allowed_states.push_back(states);
+    end
   endtask
 
   // a scrub read in flight may or may not have moved the position and the pass count yet
@@ -376,6 +429,12 @@
         if (scrub_request_pending)
           add_allowed(model_register(addr, scrub_pending_addr, scrub_passes_model - int'(scrub_pending_wrapped), cancels));
       end
+    end else if (addr == REG_LOG_STATUS || addr == REG_LOG_HEAD_LO || addr == REG_LOG_HEAD_HI) begin
+      for (int state = 0; state <= log_alternates; state++) begin
+        log_swap(state);
+        add_allowed(model_register(addr, scrub_walk_next, scrub_passes_model, scrub_cancels_min), longint'(1) << state);
+        log_swap(state);
+      end
     end else
       add_allowed(model_register(addr, scrub_walk_next, scrub_passes_model, scrub_cancels_min));
   endtask
@@ -410,6 +469,7 @@
     case (addr)
       REG_CONTROL: begin
         mirror_enable = data[0];
+        mirror_log_mask = data[1];
         scrub_enable_state = int'(data[0]);
       end
       REG_START_LO:            mirror_start[31:0] = data;
@@ -417,11 +477,8 @@
       REG_END_LO:              mirror_end[31:0] = data;
       REG_END_HI:              mirror_end[33:32] = data[1:0];
       REG_INTERVAL:            mirror_interval = data[15:0];
-      REG_LOG_POP:             if (log_entries.size() != 0) void'(log_entries.pop_front());
-      REG_LOG_DROPPED_CLEAR: begin
-        log_dropped_model = 0;
-        drop_flag = 1'b0;
-      end
+      REG_LOG_POP:             log_pop_all();
+      REG_LOG_DROPPED_CLEAR:   log_dropped_clear_all();
       REG_CORRECTED_LINES:     corrected_total = counter_clear_in_stream ? 1 : 0;
       REG_UNCORRECTABLE_LINES: uncorrectable_total = counter_clear_in_stream ? 1 : 0;
       REG_POISON_LINES:        poison_total = counter_clear_in_stream ? 1 : 0;
diff -ruN a/tb/northing_tb_tests.svh b/tb/northing_tb_tests.svh
--- a/tb/northing_tb_tests.svh
+++ b/tb/northing_tb_tests.svh
@@ -121,6 +121,7 @@
     for (int entry = 0; entry < int'(status[5:0]); entry++)
       reg_write(REG_LOG_POP, 0);
     log_entries.delete();
+    log_alternates = 0;
     ring_check_reads = 1'b1;
   endtask
 
@@ -705,7 +706,7 @@
 
     reg_expect(REG_ID, {24'h4e4543, 8'(ranks)});
     read_write = '{REG_CONTROL, REG_START_LO, REG_START_HI, REG_END_LO, REG_END_HI, REG_INTERVAL};
-    masks = '{32'h1, 32'hffffffff, 32'h3, 32'hffffffff, 32'h3, 32'hffff};
+    masks = '{32'h3, 32'hffffffff, 32'h3, 32'hffffffff, 32'h3, 32'hffff};
     unused_addresses = '{12'h00a, 12'h00b, 12'h00f, 12'h015, 12'h016, 12'h017, 12'h01b, 12'h01f, 12'h020, 12'h0ff,
                          12'h10a, 12'h10f, 12'h17c, 12'h18b, 12'h1ff, 12'h200, 12'h2a5, 12'h7ff, 12'h800, 12'hfff};
     reg_expect(REG_CONTROL, 0);
@@ -738,8 +739,14 @@
       reg_write(read_write[index], value);
       reg_expect(read_write[index], value & masks[index]);
     end
+    // CONTROL[1] alone keeps the scrubber off, and it stays set into the core reset below
     reg_write(REG_CONTROL, 32'hfffffffe);
+    reg_expect(REG_CONTROL, 32'h2);
+    value = $urandom() & 32'hfffffffc;
+    reg_write(REG_CONTROL, value);
     reg_expect(REG_CONTROL, 0);
+    reg_write(REG_CONTROL, 32'h2);
+    reg_expect(REG_CONTROL, 32'h2);
 
     // read-only and unused addresses ignore writes
     reg_write(REG_ID, 32'hffffffff);
@@ -814,6 +821,7 @@
       @(ring_sampled);
 
     // the core in reset: error replies in place, and a pending access ends with an error
+    reg_expect(REG_CONTROL, 32'h2);
     wait_ring_idle();
     replies_before = ring_replies;
     ring_tx.push_back('{1'b1, request_flit(1'b0, REG_INTERVAL, 0)});
@@ -1105,6 +1113,251 @@
     check_totals();
   endtask
 
+  // scrub log mask
+  task automatic control_write(input bit enable, input bit mask);
+    reg_write(REG_CONTROL, {30'($urandom()), mask, enable});
+  endtask
+
+  // a scrub return that matches no outstanding read, decoded once by the caller
+  task automatic unmatched_scrub_return(input logic [ADDR_BITS-1:0] addr, input logic [LINE_BITS-1:0] raw,
+                                    input decoded_t decoded, input longint due);
+    return_t item;
+    item.due = due;
+    item.tag = 16'($urandom());
+    item.scrub = 1'b1;
+    item.addr = addr;
+    item.raw = raw;
+    item.record_id = -1;
+    item.intent = INTENT_NONE;
+    item.expect_data = '0;
+    item.has_decode = 1'b1;
+    item.decode = decoded;
+    scrub_returns.push_back(item);
+  endtask
+
+  task automatic patrol_passes(input int passes, input bit mask);
+    int target;
+    target = scrub_passes_model + passes;
+    control_write(1'b1, mask);
+    while (scrub_passes_model < target)
+      @(core_sampled);
+    control_write(1'b0, mask);
+    wait_quiet();
+  endtask
+
+  bit unmatched_feed_on = 1'b0;
+
+  // corrected lines above RANKS find a zero counter every time, so each one is logged unless masked
+  task automatic unmatched_scrub_feed(input logic [LINE_BITS-1:0] raw, input decoded_t decoded, input int first_index);
+    int index;
+    index = 0;
+    while (unmatched_feed_on) begin
+      wait_cycles(20 + $urandom_range(60));
+      if (scrub_returns.size() == 0)
+        unmatched_scrub_return(line_address(index % 2, 15, first_index + index), raw, decoded, cycle + 1);
+      index++;
+    end
+  endtask
+
+  task automatic test_log_mask();
+    logic [ADDR_BITS-1:0] base;
+    logic [LINE_BITS-1:0] corrected_raw;
+    decoded_t corrected_decode;
+    logic [31:0] value;
+    longint issues_before;
+    longint reads;
+    longint raises_before;
+    longint start;
+    int total;
+    int stride;
+    int count;
+    int inside_trials;
+    real offset;
+    real earliest;
+    real latest;
+
+    // from an empty log with zero totals
+    drain_log();
+    reg_write(REG_LOG_DROPPED_CLEAR, 0);
+    reg_write(REG_CORRECTED_LINES, 0);
+    reg_write(REG_UNCORRECTABLE_LINES, 0);
+    reg_write(REG_POISON_LINES, 0);
+    reg_expect(REG_LOG_STATUS, 0);
+
+    // read-back with the scrubber off
+    reg_expect(REG_CONTROL, 0);
+    control_write(1'b0, 1'b1);
+    reg_expect(REG_CONTROL, 32'h2);
+    control_write(1'b0, 1'b0);
+    reg_expect(REG_CONTROL, 32'h0);
+
+    // sixteen corrected lines on zeroed counters, patrolled twice with the bit set, are all counted and none is logged
+    base = line_address(0, 3, 29'h5a00);
+    for (int index = 0; index < 16; index++) begin
+      set_fault(base + 34'(index), index / 2, FAULT_INVERT);
+      reg_write(counter_address(index % 2, 3, index / 2), 0);
+    end
+    scrub_latency_min = 4;
+    scrub_latency_max = 12;
+    scrub_configure(base, base + 34'd15, 0);
+    control_write(1'b0, 1'b1);
+    issues_before = scrub_issues;
+    patrol_passes(2, 1'b1);
+    reads = scrub_issues - issues_before;
+    if (reads < 32)
+      fail($sformatf("bench: only %0d scrub reads in two passes", reads));
+    reg_expect(REG_CORRECTED_LINES, 32'(reads));
+    reg_expect(REG_LOG_STATUS, 0);
+    total = 0;
+    for (int index = 0; index < 16; index++) begin
+      reg_read(counter_address(index % 2, 3, index / 2), value);
+      total += int'(value[15:0]);
+    end
+    if (total != reads)
+      fail($sformatf("device counters add up to %0d after %0d masked corrected scrub reads", total, reads));
+    reg_expect(REG_CONTROL, 32'h2);
+
+    // a host line on a device the patrol counted is not logged until its counter is cleared
+    corrected_lines(1, 3, 4, 1, 29'h5b00);
+    wait_quiet();
+    reg_expect(REG_LOG_STATUS, 0);
+    reg_write(counter_address(1, 3, 4), 0);
+    corrected_lines(1, 3, 4, 1, 29'h5b01);
+    wait_quiet();
+    reg_expect(REG_LOG_STATUS, 1);
+
+    // with the corrected share full of host lines the masked patrol on zeroed counters drops nothing,
+    // so the dropped count stays 0 and the next stored entry has no drop flag
+    for (int index = 0; index < 15; index++)
+      corrected_lines(index % 2, 15, index % 10, 1, 29'h5c00 + index);
+    wait_quiet();
+    reg_expect(REG_LOG_STATUS, 16);
+    for (int index = 0; index < 16; index++)
+      reg_write(counter_address(index % 2, 3, index / 2), 0);
+    patrol_passes(1, 1'b1);
+    reg_expect(REG_LOG_STATUS, 16);
+    uncorrectable_lines(1, 29'h5d00);
+    wait_quiet();
+    reg_expect(REG_LOG_STATUS, 17);
+    drain_log();
+    if (log_entries.size() != 0)
+      fail("bench: log model not empty after the read-out");
+
+    // uncorrectable scrub lines are still logged with the bit set, corrected ones beside them are not
+    base = line_address(1, 2, 29'h5e00);
+    for (int index = 0; index < 8; index++)
+      if (index % 2 == 0)
+        set_two_faults(base + 34'(index), index % 10, FAULT_INVERT, (index + 5) % 10, FAULT_STUCK1);
+      else
+        set_fault(base + 34'(index), index, FAULT_INVERT);
+    scrub_configure(base, base + 34'd7, 0);
+    patrol_passes(1, 1'b1);
+    reg_read(REG_LOG_STATUS, value);
+    if (value[5:0] < 4 || value[31:16] != 0)
+      fail($sformatf("LOG_STATUS %h after a masked pass over four uncorrectable lines, expected 4 or more entries and none dropped", value));
+    drain_log();
+
+    // the bit is set and cleared while the patrol runs with errors and host traffic, and since bit 0
+    // stays 1 each write must leave the walk where it was
+    base = line_address(0, 2, 29'h5f00);
+    for (int index = 0; index < 24; index++)
+      if (index == 11)
+        set_two_faults(base + 34'(index), 3, FAULT_INVERT, 8, FAULT_STUCK0);
+      else if (index % 3 != 2)
+        set_fault(base + 34'(index), (index * 3) % 10, FAULT_INVERT);
+    corrected_raw = fail_device(encode_line(random_data(), 1'b0), 6, FAULT_INVERT);
+    corrected_decode = decode_line(corrected_raw);
+    scrub_configure(base, base + 34'd23, 0);
+    control_write(1'b1, 1'b0);
+    unmatched_feed_on = 1'b1;
+    fork
+      unmatched_scrub_feed(corrected_raw, corrected_decode, 29'h6000);
+    join_none
+    for (int toggle = 0; toggle < 9; toggle++) begin
+      for (int index = 0; index < 40; index++) begin
+        host_write(line_address(1, 4, 29'h6400 + 64 * toggle + index), random_data(), 1'b0, cycle + 3 * index);
+        if (index % 8 == 3)
+          corrected_lines(index % 2, 15, index % 10, 1, 29'h6800 + 64 * toggle + index);
+        else if (index == 20 && toggle % 3 == 0)
+          uncorrectable_lines(1, 29'h6c00 + 64 * toggle);
+        else
+          host_read(line_address(1, 4, 29'h6400 + 64 * toggle + index), 2 * index);
+      end
+      wait_cycles(100 + $urandom_range(200));
+      raises_before = scrub_raises;
+      control_write(1'b1, toggle == 4 ? mirror_log_mask : !mirror_log_mask);
+      wait_cycles(int'(6.0 * ref_period / core_period));
+      if (scrub_raises - raises_before < 3)
+        fail($sformatf("%0d scrub reads in six ref_clk periods after a CONTROL write that kept bit 0 set",
+                       scrub_raises - raises_before));
+      reg_check(REG_LOG_STATUS);
+      if (toggle % 3 == 1)
+        reg_check(REG_POSITION_LO);
+      if (toggle % 3 == 2)
+        reg_check(REG_CORRECTED_LINES);
+    end
+    unmatched_feed_on = 1'b0;
+    control_write(1'b0, 1'b1);
+    wait_quiet();
+    drain_log();
+    check_totals();
+    for (int index = 0; index < 24; index++)
+      reg_check(counter_address(index % 2, 2, (index * 3) % 10));
+    clear_faults();
+
+    // CONTROL[1] is cleared over a stream of corrected scrub lines, one in every cycle, and set over one
+    // in every sixth cycle at each offset, so that the change lands in some line's decision cycle
+    inside_trials = 0;
+    earliest = 1.0e9;
+    latest = -1.0e9;
+    for (int trial = 0; trial < 12; trial++) begin
+      stride = trial % 2 == 0 ? 1 : 6;
+      count = trial % 2 == 0 ? 130 : 22;
+      control_write(1'b0, trial % 2 == 0);
+      wait_ring_idle();
+      @(ring_sampled);
+      start = cycle + 2 + trial / 2;
+      for (int index = 0; index < count; index++)
+        unmatched_scrub_return(line_address(index % 2, 15, 29'h7000 + 256 * trial + index), corrected_raw, corrected_decode,
+                           start + stride * index);
+      control_write(1'b0, trial % 2 != 0);
+      if (mask_inside > 0)
+        inside_trials++;
+      wait_quiet();
+      drain_log();
+      if (log_alternates != 0)
+        fail($sformatf("bench: %0d log states left after the read-out of trial %0d", log_alternates + 1, trial));
+      offset = (log_switch_time - mask_accept_time) / core_period;
+      if (offset < earliest)
+        earliest = offset;
+      if (offset > latest)
+        latest = offset;
+      if (trace_log)
+        note($sformatf("trial %0d: first line with the new value starts cycle 5 %0.2f cycles after the accepting edge, reply edge %0.2f cycles after it",
+                       trial, offset, (mask_sent_time - mask_accept_time) / core_period));
+      reg_write(REG_LOG_DROPPED_CLEAR, 0);
+    end
+    if (inside_trials != 12)
+      fail($sformatf("bench: only %0d of 12 trials had a line decided inside the CONTROL write's window", inside_trials));
+    note($sformatf("CONTROL[1] sweep: the first line with the new value began cycle 5 between %0.2f and %0.2f cycles after the accepting ring edge",
+                   earliest, latest));
+    check_totals();
+
+    // CONTROL resets to 0 with core_rst_n, and a corrected scrub line is logged again
+    scrub_configure(base, base + 34'd23, 0);
+    control_write(1'b1, 1'b1);
+    reg_expect(REG_CONTROL, 32'h3);
+    wait_cycles(200);
+    core_reset_pulse(32);
+    wait_core_reset_over();
+    reg_expect(REG_CONTROL, 0);
+    unmatched_scrub_return(line_address(0, 15, 29'h7f00), corrected_raw, corrected_decode, cycle + 1);
+    wait_quiet();
+    reg_expect(REG_LOG_STATUS, 1);
+    drain_log();
+    reg_expect(REG_CORRECTED_LINES, 1);
+  endtask
+
   // resets
   task automatic background_traffic(input int lines, input int region);
     for (int index = 0; index < lines; index++) begin
@@ -1829,7 +2082,10 @@
       "scrub_race": test_scrub_race();
       "wait_bound": test_wait_bound();
       "ring":     test_ring();
-      "log":      test_log();
+      "log": begin
+        test_log();
+        test_log_mask();
+      end
       "resets":   test_resets();
       "phases":   test_phases();
       "pace_slow": test_pace_slow();
