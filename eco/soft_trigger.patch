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
diff -ruN a/tb/ravine_tmx_tb.sv b/tb/ravine_tmx_tb.sv
--- a/tb/ravine_tmx_tb.sv
+++ b/tb/ravine_tmx_tb.sv
@@ -58,6 +58,7 @@
   localparam logic [31:0] CTRL_CAPTURE = 32'h04;
   localparam logic [31:0] CTRL_FORWARD = 32'h08;
   localparam logic [31:0] CTRL_PROBE   = 32'h10;
+  localparam logic [31:0] CTRL_SOFT    = 32'h20;
 
   localparam int STATE_IDLE      = 0;
   localparam int STATE_RUNNING   = 1;
@@ -2052,6 +2053,53 @@
     probe_restart = 1;
   endtask
 
+  // Core edges from the launch of a CTRL write to the edge at which it takes
+  // effect, measured on the first soft trigger
+  int soft_latency = -1;
+
+  // CTRL write with soft_trigger set. Two idle pclk cycles ahead let the last
+  // handshake return low, so the bridge launches the write at the first pclk
+  // edge with apb_psel, and launch is the first core edge after that. A
+  // positive trig_delay also pulses trig_in for edge launch + trig_delay.
+  task automatic soft_trigger_write(input logic [31:0] control, input int trig_delay,
+                                    output longint launch, output longint done_edge);
+    logic [31:0] ignored;
+    bit error;
+    bit done;
+    wait_pclk(2);
+    fork
+      apb_access(1, REG_CTRL, control | CTRL_SOFT, ignored, error, done);
+      begin
+        wait(apb_psel);
+        @(posedge pclk);
+        launch = cycle;
+        if (trig_delay > 0) begin
+          do
+            @(negedge core_clk);
+          while (cycle < launch + longint'(trig_delay));
+          trig_in = 1'b1;
+          @(negedge core_clk);
+          trig_in = 1'b0;
+        end
+      end
+    join
+    done_edge = cycle;
+    require(done && !error, $sformatf("CTRL write of %08h ended with an error", control | CTRL_SOFT));
+  endtask
+
+  // Local trigger records in the last ring readout, and the index of the first
+  function automatic int ring_triggers(output int first);
+    int count = 0;
+    first = -1;
+    foreach (ring_local[i])
+      if (ring_local[i][127:126] == 2'b01 && ring_local[i][124:122] == 3'd4) begin
+        if (first < 0)
+          first = i;
+        count++;
+      end
+    return count;
+  endfunction
+
   task automatic check_trigger_record(input decode_result_t result, input string where);
     if (result.triggers != 1) begin
       fail($sformatf("%s: %0d local trigger records in the ring, expected exactly one", where,
@@ -3049,10 +3097,75 @@
     finish_link_checks("align_cut");
   endtask
 
-  // Trigger with a full local FIFO, then with the probes going quiet
+  // A capture that runs with probe_enable clear until a soft trigger write
+  // sets it. Samples are then taken from the edge after the write's edge, so
+  // the first key record pins that edge apart from the trigger record.
+  // trig_in is pulsed trig_lead edges ahead of the write's edge, or at the
+  // same edge for 0, and the trigger record must carry the earlier request.
+  task automatic soft_trigger_capture(input string where, input logic [31:0] control, input int trig_lead);
+    logic [127:0] key;
+    longint launch;
+    longint done_edge;
+    longint write_edge;
+    longint trigger_edge;
+    longint key_edge;
+    int first;
+    int count;
+    if (soft_latency - trig_lead < 1) begin
+      fail($sformatf("%s: no usable write latency (%0d edges) to place trig_in", where, soft_latency));
+      return;
+    end
+    reg_write(REG_POST_COUNT, 8);
+    probe_mode = PROBE_OFF;
+    wait_cycles(40);
+    write_ctrl(control & ~(CTRL_CAPTURE | CTRL_PROBE));
+    wait_cycles(40);
+    write_ctrl(control & ~CTRL_PROBE);
+    expected_trigger_edge = -1;
+    probe_mode = PROBE_QUIET;
+    soft_trigger_write(control, soft_latency - trig_lead, launch, done_edge);
+    probe_mode = PROBE_SPARSE;
+    wait_stopped(where, 8);
+    probe_mode = PROBE_OFF;
+    collect_ring(1024);
+
+    write_edge = launch + longint'(soft_latency);
+    count = ring_triggers(first);
+    if (count != 1 || first != 0 || ring_local.size() < 2) begin
+      fail($sformatf("%s: %0d local trigger records, the first at local word %0d of %0d, expected one leading the ring",
+                     where, count, first, ring_local.size()));
+      return;
+    end
+    require(ring_local_address[0] == ring_trig_ptr,
+            $sformatf("%s: trigger record at ring address %0d, TRIG_PTR is %0d", where, ring_local_address[0],
+                      ring_trig_ptr));
+    trigger_edge = longint'(ring_local[0][121:90]) + time_offset;
+    key = ring_local[1];
+    key_edge = longint'(key[121:90]) + time_offset;
+    require(key[127:126] == 2'b01 && key[124:122] == 3'd1,
+            $sformatf("%s: local word after the trigger record is %032h, not a key record", where, key));
+    require(key_edge == write_edge + 1,
+            $sformatf("%s: first sample at edge %0d, but the write was launched at edge %0d and takes %0d edges",
+                      where, key_edge, launch, soft_latency));
+    require(trigger_edge == write_edge - longint'(trig_lead),
+            $sformatf("%s: trigger record gives edge %0d, trig_in was sampled at edge %0d and the write took effect at edge %0d",
+                      where, trigger_edge, write_edge - longint'(trig_lead), key_edge - 1));
+    void'(decode_local(ring_local, where, 0, 0));
+  endtask
+
+  // Trigger with a full local FIFO, then with the probes going quiet, then
+  // the soft trigger
   task automatic test_trigger();
     logic [31:0] control = CTRL_RX | CTRL_TX | CTRL_CAPTURE | CTRL_PROBE;
     logic [127:0] last_word;
+    logic [31:0] status;
+    logic [31:0] value;
+    longint launch;
+    longint done_edge;
+    longint ignored_launch;
+    longint ignored_done;
+    bit error;
+    bit done;
     decode_result_t result;
     far_trace_mode = FAR_TRACE_FILE;
     check_far_framing();
@@ -3100,6 +3213,85 @@
     require(last_word[127:126] == 2'b01 && last_word[124:122] == 3'd4 && !last_word[125],
             $sformatf("trigger: with POST_COUNT 0 the last ring word is %032h, not the trigger record",
                       last_word));
+
+    // Soft trigger. The far end sends no more trace, so the rings hold local
+    // words only and stay short, and the probes alone close each window.
+    far_trace_mode = FAR_TRACE_IDLE;
+    reg_write(REG_POST_COUNT, 16);
+    probe_mode = PROBE_OFF;
+    wait_cycles(40);
+    write_ctrl(control & ~(CTRL_CAPTURE | CTRL_PROBE));
+    wait_cycles(40);
+    expected_trigger_edge = -1;
+    probe_first_edge = -1;
+
+    // In the write that starts capture
+    soft_trigger_write(control, 0, ignored_launch, ignored_done);
+    wait_cycles(2);
+    probe_restart = 1;
+    probe_gap = 8;
+    probe_mode = PROBE_SPARSE;
+    wait_cycles(60);
+    read_status(status);
+    require(int'(status[5:4]) == STATE_RUNNING,
+            $sformatf("soft trigger: ring state %0d after a soft trigger in the write that starts capture",
+                      status[5:4]));
+
+    // While running, and again inside its window. The probes pause after
+    // the first write so that the window is still open for the second.
+    soft_trigger_write(control, 0, launch, done_edge);
+    probe_mode = PROBE_OFF;
+    read_status(status);
+    require(int'(status[5:4]) == STATE_TRIGGERED,
+            $sformatf("soft trigger: ring state %0d after a soft trigger while running", status[5:4]));
+    soft_trigger_write(control, 0, ignored_launch, ignored_done);
+    read_status(status);
+    require(int'(status[5:4]) == STATE_TRIGGERED,
+            $sformatf("soft trigger: ring state %0d after a second soft trigger in the window", status[5:4]));
+    reg_read(REG_CTRL, value);
+    require(value == control, $sformatf("soft trigger: CTRL reads %08h after a write of %08h", value,
+                                        control | CTRL_SOFT));
+    probe_mode = PROBE_SPARSE;
+    wait_stopped("soft trigger", 16);
+    probe_mode = PROBE_OFF;
+    collect_ring(1024);
+    result = decode_local(ring_local, "soft trigger ring", 1, 0);
+    check_trigger_record(result, "soft trigger ring");
+
+    // The write's edge cannot be seen from the APB side, so the record is
+    // only bounded by the access here. The captures below pin it exactly.
+    if (result.triggers == 1) begin
+      require(result.trigger_edge >= launch && result.trigger_edge <= done_edge,
+              $sformatf("soft trigger: trigger record gives edge %0d, outside the CTRL write from edge %0d to %0d",
+                        result.trigger_edge, launch, done_edge));
+      soft_latency = int'(result.trigger_edge - launch);
+      note($sformatf("soft trigger taken %0d edges after the CTRL write was launched", soft_latency));
+    end
+
+    // With trig_in at the same edge, and with trig_in pending from the edge before
+    soft_trigger_capture("soft trigger with trig_in", control, 0);
+    soft_trigger_capture("soft trigger with trig_in pending", control, 1);
+
+    // During a core reset. POST_COUNT resets to 0, and with the probes off
+    // and no far-end trace nothing else reaches the ring, so a trigger that
+    // got through would leave one word and a stopped ring once capture runs.
+    note("CTRL write with soft_trigger during a core reset");
+    model_optional = 1;
+    link_stop_allowed = 1;
+    @(posedge pclk);
+    #(2.0);
+    rst_core_n = 1'b0;
+    wait_cycles(20);
+    apb_access(1, REG_CTRL, control | CTRL_SOFT, value, error, done);
+    require(done && error, "soft trigger: CTRL write during the core reset did not end with an error");
+    rst_core_n = 1'b1;
+    core_restart(control);
+    read_status(status);
+    require(int'(status[5:4]) == STATE_RUNNING,
+            $sformatf("soft trigger: ring state %0d after a soft trigger during the core reset", status[5:4]));
+    reg_read(REG_RING_WPTR, value);
+    require(value[9:0] == 0, $sformatf("soft trigger: RING_WPTR %0d after a soft trigger during the core reset",
+                                       value[9:0]));
     finish_link_checks("trigger");
   endtask
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -663,6 +663,35 @@
     checker.check(any(r.malformed for r in records), "negative: a set unused bit marks the record malformed")
 
 
+def check_soft_trigger(checker):
+    rng = random.Random(9004)
+    lines = random_probe(rng, 2000)
+    at = rng.randrange(200, 1800)
+
+    def run(trig, soft, soft_at_start=False):
+        system = model.TraceSystem(post_count=64)
+        # the CTRL write that starts capture is the cycle ahead of start_capture
+        system.cycle(soft_trigger=soft_at_start)
+        system.start_capture()
+        for index, (valid, data) in enumerate(lines):
+            system.cycle(valid=valid, data=data, trig_in=index in trig, soft_trigger=index in soft)
+        while not system.idle():
+            system.cycle()
+        return system.ring_writes
+
+    def triggers(words):
+        return sum(model.is_local_trigger(w) for w in words)
+
+    reference = run({at}, set())
+    checker.check(triggers(reference) == 1 and run(set(), {at}) == reference,
+                  f"soft trigger at line {at} writes the same ring words as trig_in")
+    checker.check(run({at}, {at}) == reference, "soft trigger and trig_in at the same edge give one trigger")
+    checker.check(run({at - 1}, {at}) == run({at - 1}, set()),
+                  "soft trigger one edge after trig_in is ignored while that trigger is pending")
+    checker.check(triggers(run(set(), set(), soft_at_start=True)) == 0,
+                  "soft trigger in the write that starts capture is ignored")
+
+
 def check_files(checker, cases):
     expected = generate()
     for name, text in expected.items():
@@ -722,6 +751,7 @@
     check_framing(checker)
     check_compression(checker, rounds)
     check_negative(checker)
+    check_soft_trigger(checker)
     check_files(checker, cases)
     print(f"{'FAILED' if checker.failures else 'PASSED'}: {checker.failures} failure(s)")
     return 1 if checker.failures else 0
diff -ruN a/model/ravine_tmx_model.py b/model/ravine_tmx_model.py
--- a/model/ravine_tmx_model.py
+++ b/model/ravine_tmx_model.py
@@ -273,8 +273,13 @@
         self.trigger_time = None
         self.sample_drops = 0
 
-    def cycle(self, time, valid, data, trig_in, ring_running, room):
-        """Words pushed into the local FIFO this cycle. room counts free entries."""
+    def cycle(self, time, valid, data, trig_in, ring_running, room, soft_trigger=False):
+        """Words pushed into the local FIFO this cycle. room counts free entries.
+
+        soft_trigger is a CTRL write with bit 5 set that takes effect at this
+        edge, and it is ORed with trig_in. A write that also starts capture
+        finds the ring not running, because start_capture follows its cycle.
+        """
         words = []
         if self.trigger_time is not None:
             words += trigger_record(self.trigger_time)
@@ -283,7 +288,7 @@
         if valid:
             # one entry stays free for the trigger record
             words += self.sample(time, data, room - len(words) - 1)
-        if trig_in and ring_running and self.armed:
+        if (trig_in or soft_trigger) and ring_running and self.armed:
             self.armed = False
             self.trigger_time = time
         return words
@@ -433,7 +438,7 @@
             self.down_dropped = 0
         self.down.append(word)
 
-    def cycle(self, valid=False, data=0, trig_in=False, down_word=None):
+    def cycle(self, valid=False, data=0, trig_in=False, down_word=None, soft_trigger=False):
         # Rooms and ring state as seen before this edge. A word taken by the
         # merge at this edge frees its entry only for the next cycle, so the
         # compressor never depends combinationally on the merge.
@@ -452,7 +457,7 @@
             else:
                 self.down_taken.append(word)
 
-        pushed = self.compressor.cycle(self.time, valid, data, trig_in, running, local_room)
+        pushed = self.compressor.cycle(self.time, valid, data, trig_in, running, local_room, soft_trigger)
         self.local.extend(pushed)
         self.local_pushed += pushed
         if down_word is not None:
