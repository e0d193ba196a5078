diff --git a/design.json b/design.json
index 3bdda4c..aec474f 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=frames",
       "+test=edges",
       "+test=ring",
-      "+test=resets"
+      "+test=resets",
+      "+test=commands"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/ogm_ref_model.sv b/model/ogm_ref_model.sv
index d455e3a..d6984d6 100644
--- a/model/ogm_ref_model.sv
+++ b/model/ogm_ref_model.sv
@@ -181,6 +181,16 @@ package ogm_ref_model;
         cells[a][r] = 0;
     endfunction
 
+    // Ignored frame pulse, the count holds at 255
+    function void overrun();
+      if (overrun_count < 255)
+        overrun_count++;
+    endfunction
+
+    function void clear_overruns();
+      overrun_count = 0;
+    endfunction
+
     // Stamps in walker order, empty ones dropped
     function void stamps(logic [127:0] data, ref stamp_t list[$]);
       triangle_geometry geometry;
@@ -305,11 +315,12 @@ package ogm_ref_model;
       endcase
     endfunction
 
-    // Byte leaving the node for a byte arriving; unknown is set for data read from status and counters
-    function logic [7:0] pass(logic [7:0] value, output bit unknown, output bit clear_command);
+    // Byte leaving the node for a byte arriving; unknown is set for data read from status and counters, and
+    // command holds the CONTROL bits of a write (bit 0 grid clear, bit 1 overrun clear)
+    function logic [7:0] pass(logic [7:0] value, output bit unknown, output logic [1:0] command);
       logic [7:0] out;
       unknown = 0;
-      clear_command = 0;
+      command = 2'b00;
       out = value;
       case (byte_index)
         0: begin
@@ -324,7 +335,7 @@ package ogm_ref_model;
         default: begin
           if (serve && write) begin
             case (address)
-              ADDRESS_CONTROL: clear_command = value[0];
+              ADDRESS_CONTROL: command = value[1:0];
               ADDRESS_DECAY_SHIFT: decay_shift = value[2:0];
               ADDRESS_CLASS_MASK_LO: class_mask[7:0] = value;
               ADDRESS_CLASS_MASK_HI: class_mask[15:8] = value;
diff --git a/rtl/ogm_config_core.sv b/rtl/ogm_config_core.sv
index 89a39ea..88b407a 100644
--- a/rtl/ogm_config_core.sv
+++ b/rtl/ogm_config_core.sv
@@ -14,6 +14,7 @@ module ogm_config_core (
   output logic [2:0]  decay_shift,
   output logic [15:0] class_mask,
   output logic        clear_request,     // one pulse for each delivered clear command
+  output logic        overrun_clear,     // one pulse for each delivered overrun clear
 
   // Core state for the status registers
   input  logic        triangle_event,
@@ -91,10 +92,12 @@ module ogm_config_core (
     if (rst) begin
       config_valid  <= 1'b0;
       clear_request <= 1'b0;
+      overrun_clear <= 1'b0;
     end
     else begin
       config_valid  <= &received;
       clear_request <= apply & (config_item == ITEM_CONTROL) & config_data[0];
+      overrun_clear <= apply & (config_item == ITEM_CONTROL) & config_data[1];
     end
   end
 
diff --git a/rtl/ogm_mapper.sv b/rtl/ogm_mapper.sv
index c631aec..bfcf284 100644
--- a/rtl/ogm_mapper.sv
+++ b/rtl/ogm_mapper.sv
@@ -74,6 +74,7 @@ module ogm_mapper #(
   logic [2:0]  decay_shift;
   logic [15:0] class_mask;
   logic        clear_request;
+  logic        overrun_clear;
 
   // INPUT AND FIFO
   logic         accept;
@@ -340,6 +341,7 @@ module ogm_mapper #(
     .geometry_busy (setup_busy | walker_busy | coverage_busy),
     .pipeline_busy (hazard_busy),
     .clear_cmd     (clear_request),
+    .overrun_clear (overrun_clear),
     .clear_busy    (clear_busy),
     .decay_shift   (decay_shift),
     .sweep_shift   (sweep_shift),
@@ -426,6 +428,7 @@ module ogm_mapper #(
     .decay_shift    (decay_shift),
     .class_mask     (class_mask),
     .clear_request  (clear_request),
+    .overrun_clear  (overrun_clear),
     .triangle_event (accept),
     .frame_count    (frame_count),
     .overrun_count  (overrun_count),
diff --git a/rtl/ogm_regs.sv b/rtl/ogm_regs.sv
index 2a1386b..c0f266f 100644
--- a/rtl/ogm_regs.sv
+++ b/rtl/ogm_regs.sv
@@ -34,6 +34,8 @@ module ogm_regs (
   logic [3:0]  dirty;
   logic [3:0]  dirty_set;
   logic [3:0]  dirty_take;
+  logic [1:0]  command_pending;      // CONTROL bits written and not yet taken
+  logic [1:0]  command_set;
   logic [1:0]  last_item;
   logic [1:0]  choice;
   logic        choice_found;
@@ -50,6 +52,9 @@ module ogm_regs (
   logic        sweep_shadow;
   logic [1:0]  clear_wait;           // status copies still to come after a clear was delivered
   logic        clear_pending;
+  logic [1:0]  overrun_wait;         // status copies still to come after an overrun clear was delivered
+  logic        overrun_pending;
+  logic        control_held;
   logic [7:0]  status_value;
 
   // CROSSING SYNCHRONIZERS
@@ -83,7 +88,7 @@ module ogm_regs (
     dirty_set = {4{1'b0}};
     if (reg_write) begin
       case (reg_address)
-        8'h01:   dirty_set[ITEM_CONTROL] = reg_write_data[0];
+        8'h01:   dirty_set[ITEM_CONTROL] = |reg_write_data[1:0];
         8'h02:   dirty_set[ITEM_DECAY] = 1'b1;
         8'h03:   dirty_set[ITEM_MASK_LO] = 1'b1;
         8'h04:   dirty_set[ITEM_MASK_HI] = 1'b1;
@@ -104,6 +109,19 @@ module ogm_regs (
       dirty <= dirty_set | (dirty & ~dirty_take);
   end
 
+  // PENDING COMMAND
+  // A write in the cycle of the take stays pending for the next copy.
+  assign command_set = (reg_write && reg_address == 8'h01) ? reg_write_data[1:0] : 2'b00;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      command_pending <= 2'b00;
+    else if (dirty_take[ITEM_CONTROL])
+      command_pending <= command_set;
+    else
+      command_pending <= command_pending | command_set;
+  end
+
   // COPIER
   // Round robin from the item after the last one sent.
   always_comb begin
@@ -148,7 +166,7 @@ module ogm_regs (
     if (start) begin
       config_item <= choice;
       case (choice)
-        ITEM_CONTROL: config_data <= 8'h01;
+        ITEM_CONTROL: config_data <= {6'd0, command_pending};
         ITEM_DECAY:   config_data <= {5'd0, decay_shift};
         ITEM_MASK_LO: config_data <= class_mask[7:0];
         default:      config_data <= class_mask[15:8];
@@ -187,22 +205,37 @@ module ogm_regs (
 
   // A delivered clear shows in the shadows only from the second status copy
   // after its acknowledge, because the first may have been taken before it.
+  assign control_held = (loaded | config_req) & (config_item == ITEM_CONTROL);
+
   always_ff @(posedge clk) begin
     if (rst)
       clear_wait <= 2'd0;
-    else if (config_req & ack_seen & (config_item == ITEM_CONTROL))
+    else if (config_req & ack_seen & (config_item == ITEM_CONTROL) & config_data[0])
       clear_wait <= 2'd2;
     else if (capture & (clear_wait != 2'd0))
       clear_wait <= clear_wait - 2'd1;
   end
 
+  always_ff @(posedge clk) begin
+    if (rst)
+      overrun_wait <= 2'd0;
+    else if (config_req & ack_seen & (config_item == ITEM_CONTROL) & config_data[1])
+      overrun_wait <= 2'd2;
+    else if (capture & (overrun_wait != 2'd0))
+      overrun_wait <= overrun_wait - 2'd1;
+  end
+
   assign clear_pending = clear_shadow
-                       | dirty[ITEM_CONTROL]
-                       | ((loaded | config_req) & (config_item == ITEM_CONTROL))
+                       | command_pending[0]
+                       | (control_held & config_data[0])
                        | (clear_wait != 2'd0);
 
+  assign overrun_pending = command_pending[1]
+                         | (control_held & config_data[1])
+                         | (overrun_wait != 2'd0);
+
   // READ DATA
-  assign status_value = {5'd0, sweep_shadow, clear_pending, valid_seen};
+  assign status_value = {4'd0, overrun_pending, sweep_shadow, clear_pending, valid_seen};
 
   always_comb begin
     case (reg_address)
diff --git a/rtl/ogm_sweep.sv b/rtl/ogm_sweep.sv
index 276f941..edbb45e 100644
--- a/rtl/ogm_sweep.sv
+++ b/rtl/ogm_sweep.sv
@@ -13,6 +13,7 @@ module ogm_sweep #(
   input  logic       geometry_busy,      // FIFO read in flight, setup, walker or coverage
   input  logic       pipeline_busy,      // stamp buffer, replay queue or pipeline
   input  logic       clear_cmd,
+  input  logic       overrun_clear,
   output logic       clear_busy,
   input  logic [2:0] decay_shift,
   output logic [2:0] sweep_shift,        // decay shift of the running sweep
@@ -178,7 +179,10 @@ module ogm_sweep #(
       if (frame_end) begin
         frame_count <= frame_count + 8'h01;
       end
-      if (overrun) begin
+      // The count holds at 255. A pulse ignored at the edge of a clear counts after it.
+      if (overrun_clear) begin
+        overrun_count <= {7'd0, overrun};
+      end else if (overrun && overrun_count != 8'hFF) begin
         overrun_count <= overrun_count + 8'h01;
       end
     end
diff --git a/tb/ogm_bench.sv b/tb/ogm_bench.sv
index 1c8763b..ebf9c29 100644
--- a/tb/ogm_bench.sv
+++ b/tb/ogm_bench.sv
@@ -72,6 +72,7 @@ module ogm_bench #(
   longint ready_low_start;
   int ready_low_longest;
   int ready_low_last;                         // length of the last low run that ended
+  realtime ready_fall_time;                   // edge at which the current or last low run began
 
   int frame_requests;
   bit frame_driven;                           // pulse on the port, not yet sampled
@@ -121,7 +122,23 @@ module ogm_bench #(
   logic [7:0] ring_expect_data;
   int ring_bytes_checked;
   int clear_commands;
+  int overrun_clears;
   realtime config_write_time;
+  longint ring_data_cycle[int];               // edge that took each packet's data byte
+  realtime ring_data_time[int];
+  bit ring_finish_packet;                     // finish the packet in flight when the ring reset comes
+
+  // WATCHED COMMAND
+  // A CONTROL write sent to an idle copier has its request at a known ring edge, so the core edges c1 to c4
+  // are known too.
+  bit command_watch;
+  realtime command_request_time;
+  logic [1:0] command_bits;
+  int command_pulse_edge;                     // 1 to 4 for a frame pulse sampled at c1 to c4, 0 for none
+  longint command_c1;
+  longint command_pulse_cycle;
+  bit command_pulse_hit;
+  longint overrun_clear_cycle;                // c3 of an overrun clear
 
   int edge_errors[3];
   bit edge_enable;
@@ -240,6 +257,18 @@ module ogm_bench #(
 
     core_cycle++;
     core_edge_time = $realtime;
+
+    // watched command: the next edge is c1
+    if (command_watch && $realtime <= command_request_time && $realtime + core_period_ns > command_request_time)
+    begin
+      command_watch = 1'b0;
+      command_c1 = core_cycle + 1;
+      if (command_bits[1])
+        overrun_clear_cycle = command_c1 + 2;
+      if (command_pulse_edge > 0)
+        command_pulse_cycle = command_c1 + command_pulse_edge - 1;
+    end
+
     reset_active = core_sync[2];
     reset_window = !reset_active && (core_sync[1:0] != 2'b00 || !core_rst_n);
     core_sync = {core_sync[1:0], !core_rst_n};
@@ -298,13 +327,21 @@ module ogm_bench #(
       ready_low_cycles = 0;
     end
     else begin
-      if (ready_low_cycles == 0)
+      if (ready_low_cycles == 0) begin
         ready_low_start = core_cycle;
+        ready_fall_time = $realtime - core_period_ns;
+      end
       ready_low_cycles++;
       if (ready_low_cycles > ready_low_longest)
         ready_low_longest = ready_low_cycles;
     end
 
+    // An overrun clear sets the count at c4 to the pulse sampled at c3, so pulses up to c2 are wiped
+    if (core_cycle == overrun_clear_cycle) begin
+      model.clear_overruns();
+      overrun_clear_cycle = 0;
+    end
+
     // frame pulse
     pulse = core_started && !reset_active && !reset_window && frame_sync;
     if (pulse) begin
@@ -315,8 +352,10 @@ module ogm_bench #(
         accepted_at_frame = accepted_all;
       end
       else if (pending == 2 && 1024 - beat_index > OVERRUN_MARGIN) begin
-        model.overrun_count++;
+        model.overrun();
         overruns++;
+        if (core_cycle == command_pulse_cycle)
+          command_pulse_hit = 1'b1;
       end
       else begin
         fail("frame pulse at an undecided time");
@@ -362,7 +401,12 @@ module ogm_bench #(
 
     // next frame pulse, one cycle long with a gap
     frame_driven = 1'b0;
-    if (frame_sync) begin
+    if (core_cycle + 1 == command_pulse_cycle) begin
+      check(!frame_sync && frame_requests == 0, "frame pulse placed against a command meets another pulse");
+      frame_sync <= 1'b1;
+      frame_driven = 1'b1;
+    end
+    else if (frame_sync) begin
       frame_sync <= 1'b0;
     end
     else if (frame_requests > 0 && frame_allowed(offer)) begin
@@ -421,7 +465,7 @@ module ogm_bench #(
     bit reset_active;
     bit reset_window;
     bit unknown;
-    bit clear_command;
+    logic [1:0] command;
     logic [7:0] expected;
     ring_packet_t packet;
     int id;
@@ -470,6 +514,10 @@ module ogm_bench #(
     end
 
     // byte taken by the node at this edge
+    if (ring_started && !reset_active && ring_in_valid && ring_drive_index == 2) begin
+      ring_data_cycle[ring_drive_id] = ring_cycle;
+      ring_data_time[ring_drive_id] = $realtime;
+    end
     ring_expect_free = 1'b0;
     ring_expect_valid = 1'b0;
     ring_expect_unknown = 1'b0;
@@ -487,16 +535,18 @@ module ogm_bench #(
         ring_inflight.push_back(ring_drive_id);
       if (ring.byte_index == 2 && ring.serve && ring.write)
         config_write_time = $realtime;
-      expected = ring.pass(ring_in_data, unknown, clear_command);
+      expected = ring.pass(ring_in_data, unknown, command);
       ring_expect_valid = 1'b1;
       ring_expect_data = expected;
       ring_expect_unknown = unknown;
-      if (clear_command)
+      if (command[0])
         clear_commands++;
+      if (command[1])
+        overrun_clears++;
     end
 
     // next byte into the node
-    if (!ring_rst_n || ring_sync != 3'b000) begin
+    if ((!ring_rst_n || ring_sync != 3'b000) && !(ring_finish_packet && ring_byte != 0 && !ring_sync[2])) begin
       if (ring_byte != 0) begin
         packet = ring_queue.pop_front();
         ring_result[packet.id] = {1'b1, 24'h0};
@@ -705,7 +755,7 @@ module ogm_bench #(
     check({high, low} === 16'(accepted_total),
           $sformatf("%s: TRIANGLE_COUNT %0d, expected %0d", when, {high, low}, 16'(accepted_total)));
     read_expect(ADDRESS_FRAME_COUNT, 8'(frames_done), {when, ": FRAME_COUNT"});
-    read_expect(ADDRESS_OVERRUN_COUNT, 8'(overruns), {when, ": OVERRUN_COUNT"});
+    read_expect(ADDRESS_OVERRUN_COUNT, 8'(model.overrun_count), {when, ": OVERRUN_COUNT"});
     read_expect(ADDRESS_STATUS, 8'h01, {when, ": STATUS"});
   endtask
 
@@ -835,6 +885,7 @@ module ogm_bench #(
       "edges": test_edges();
       "ring": test_ring();
       "resets": test_resets();
+      "commands": test_commands();
       default: fail({"unknown test ", test_name});
     endcase
     wait_accepted();
diff --git a/tb/ogm_bench_tests.svh b/tb/ogm_bench_tests.svh
index 0755e37..18e9d68 100644
--- a/tb/ogm_bench_tests.svh
+++ b/tb/ogm_bench_tests.svh
@@ -1017,3 +1017,471 @@ task automatic test_resets();
   copy_sweep(4, 1'b1, 1'b1);
   check_counters("at the end");
 endtask
+
+// COMMANDS
+
+localparam int POST_TO_DATA = 4;              // ring edges from posting into an idle port to the data byte
+localparam real EDGE_MARGIN_NS = 0.1;         // request edge kept this far from every core edge
+
+typedef struct {
+  logic [7:0] address;
+  logic [7:0] data;
+  longint cycle;                              // ring edge that took the data byte
+} ring_read_t;
+
+// Core clock phase and edges
+function automatic real core_phase(realtime when);
+  return (when - core_edge_time) - core_period_ns * $floor((when - core_edge_time) / core_period_ns);
+endfunction
+
+function automatic real core_edge_distance(realtime when);
+  real phase;
+  phase = core_phase(when);
+  return (phase < core_period_ns - phase) ? phase : core_period_ns - phase;
+endfunction
+
+function automatic realtime next_core_edge(realtime when);
+  return when + core_period_ns - core_phase(when);
+endfunction
+
+task automatic wait_ring_cycle(longint cycle);
+  while (ring_cycle < cycle)
+    @(ring_tick);
+  check(ring_cycle == cycle, $sformatf("ring edge %0d already passed", cycle));
+endtask
+
+task automatic wait_data_byte(int id);
+  int cycles;
+  cycles = 0;
+  while (!ring_data_cycle.exists(id) && cycles < 2000) begin
+    @(ring_tick);
+    cycles++;
+  end
+  check(ring_data_cycle.exists(id), $sformatf("data byte of ring packet %0d never taken", id));
+endtask
+
+// Idle port, and with clean set a request edge clear of the core edges
+task automatic wait_post_edge(bit clean);
+  do
+    @(ring_tick);
+  while (ring_queue.size() != 0 || ring_byte != 0 || ring_in_reset ||
+         (clean && core_edge_distance(ring_edge_time + (POST_TO_DATA + 2) * ring_period_ns) < EDGE_MARGIN_NS));
+endtask
+
+// CONTROL write with known core edges c1 to c4
+task automatic control_write(logic [7:0] data, int pulse_edge, output int id);
+  longint posted;
+  wait_post_edge(1'b1);
+  posted = ring_cycle;
+  ring_post(8'h80, ADDRESS_CONTROL, data, id);
+  command_pulse_hit = 1'b0;
+  fork
+    begin
+      wait_data_byte(id);
+      check(ring_data_cycle[id] == posted + POST_TO_DATA, "CONTROL write not taken at the planned ring edge");
+      command_bits = data[1:0];
+      command_pulse_edge = pulse_edge;
+      command_request_time = ring_data_time[id] + 2 * ring_period_ns;
+      command_watch = 1'b1;
+    end
+  join_none
+endtask
+
+// Reads back to back until STATUS shows the flag bit at 0, alternating with OVERRUN_COUNT when paired is set.
+// The first data byte is taken offset edges (3 or more) after that of packet after_id.
+task automatic poll_status(int flag, bit paired, int after_id, int offset, output ring_read_t reads[$]);
+  int ids[$];
+  logic [7:0] addresses[$];
+  int id;
+  int posted;
+  logic [7:0] address;
+  logic [23:0] response;
+  bit dropped;
+  bit fallen;
+  ring_read_t read;
+
+  reads.delete();
+  if (after_id >= 0 && offset > 3) begin
+    wait_data_byte(after_id);
+    wait_ring_cycle(ring_data_cycle[after_id] + offset - POST_TO_DATA);
+  end
+  fallen = 1'b0;
+  posted = 0;
+  for (int n = 0; n < 2; n++) begin
+    address = (paired && posted % 2 == 1) ? ADDRESS_OVERRUN_COUNT : ADDRESS_STATUS;
+    ring_post(8'h00, address, 8'h00, id);
+    ids.push_back(id);
+    addresses.push_back(address);
+    posted++;
+  end
+  while (ids.size() > 0) begin
+    ring_collect(ids[0], response, dropped);
+    check(!dropped, "status poll read dropped");
+    read.address = addresses[0];
+    read.data = response[7:0];
+    read.cycle = ring_data_cycle.exists(ids[0]) ? ring_data_cycle[ids[0]] : -1;
+    reads.push_back(read);
+    void'(ids.pop_front());
+    void'(addresses.pop_front());
+    if (read.address == ADDRESS_STATUS && !read.data[flag])
+      fallen = 1'b1;
+    if ((!fallen || (paired && posted % 2 == 1)) && posted < 400) begin
+      address = (paired && posted % 2 == 1) ? ADDRESS_OVERRUN_COUNT : ADDRESS_STATUS;
+      ring_post(8'h00, address, 8'h00, id);
+      ids.push_back(id);
+      addresses.push_back(address);
+      posted++;
+    end
+  end
+  check(fallen, $sformatf("STATUS bit %0d still set after %0d reads", flag, posted));
+endtask
+
+// The command's STATUS bit is set at the first read and falls once, the other command bit holds its value, and
+// OVERRUN_COUNT read after bit 3 has fallen shows the count after the clear
+function automatic void check_command_poll(ring_read_t reads[$], int flag, bit other, bit sweep_bit, string what);
+  int other_flag;
+  bit first;
+  bit fallen;
+  other_flag = (flag == 3) ? 1 : 3;
+  first = 1'b1;
+  fallen = 1'b0;
+  foreach (reads[n]) begin
+    if (reads[n].address == ADDRESS_STATUS) begin
+      check(reads[n].data[7:4] == 4'h0 && reads[n].data[0] && reads[n].data[2] == sweep_bit,
+            $sformatf("%s: STATUS %02h at ring edge %0d", what, reads[n].data, reads[n].cycle));
+      check(reads[n].data[other_flag] == other,
+            $sformatf("%s: STATUS %02h at ring edge %0d, bit %0d should be %0d", what, reads[n].data,
+                      reads[n].cycle, other_flag, other));
+      if (first)
+        check(reads[n].data[flag], $sformatf("%s: STATUS %02h at the first read, bit %0d clear", what,
+                                             reads[n].data, flag));
+      if (fallen)
+        check(!reads[n].data[flag], $sformatf("%s: STATUS bit %0d set again at ring edge %0d", what, flag,
+                                              reads[n].cycle));
+      if (!reads[n].data[flag])
+        fallen = 1'b1;
+      first = 1'b0;
+    end
+    else if (fallen && flag == 3) begin
+      check(reads[n].data == 8'(model.overrun_count),
+            $sformatf("%s: OVERRUN_COUNT %0d at ring edge %0d after STATUS bit 3 fell, expected %0d", what,
+                      reads[n].data, reads[n].cycle, model.overrun_count));
+    end
+  end
+endfunction
+
+// CONTROL write waiting behind a DECAY_SHIFT copy
+task automatic pending_poll(logic [7:0] data, int flag, output ring_read_t reads[$]);
+  int id_decay;
+  int id;
+  wait_post_edge(1'b0);
+  ring_post(8'h80, ADDRESS_DECAY_SHIFT, {5'd0, ring.decay_shift}, id_decay);
+  ring_post(8'h80, ADDRESS_CONTROL, data, id);
+  poll_status(flag, 1'b0, -1, 0, reads);
+  check(reads[0].cycle == ring_data_cycle[id] + 3, "STATUS read not right behind the CONTROL write");
+endtask
+
+// One frame held going out and one waiting, so later pulses are ignored
+task automatic hold_two_frames();
+  grid_stall = 1'b1;
+  frame_allow_overrun = 1'b1;
+  repeat (4)
+    send(random_triangle());
+  wait_accepted();
+  frame_requests += 2;
+  while (frame_requests > 0 || frame_driven)
+    core_wait(1);
+  while (grid_tvalid !== 1'b1)
+    core_wait(1);
+  check(frames_recorded - frames_done == 2, "two frames not held for the overrun runs");
+endtask
+
+task automatic ignored_pulses(int count);
+  frame_requests += count;
+  while (frame_requests > 0 || frame_driven)
+    core_wait(1);
+  core_wait(2);
+endtask
+
+task automatic release_frames();
+  frame_allow_overrun = 1'b0;
+  grid_stall = 1'b0;
+  wait_frames();
+endtask
+
+task automatic read_overruns(string what);
+  ring_wait(SETTLE_RING_CYCLES);
+  read_expect(ADDRESS_OVERRUN_COUNT, 8'(model.overrun_count), {what, ": OVERRUN_COUNT"});
+endtask
+
+// Ring edge, counted from the edge base, of the request that carried the last clear: tri_tready fell at c4,
+// and the request rose at the last ring edge before c1
+function automatic int clear_request_edge(realtime base);
+  realtime c1;
+  c1 = ready_fall_time - 3 * core_period_ns;
+  return int'($floor((c1 - base - 0.0001) / ring_period_ns));
+endfunction
+
+// Zero pass of a clear in a quiet core
+task automatic finish_clear(string what);
+  int cycles;
+  cycles = 0;
+  while (ready_low_cycles < 200 && cycles < 5000) begin
+    core_wait(1);
+    cycles++;
+  end
+  check(cycles < 5000, {what, ": tri_tready did not fall after a clear command"});
+  model.clear_grid();
+  wait_ready();
+  core_wait(1);
+endtask
+
+// A DECAY_SHIFT rewrite at edge m keeps the copier busy while CONTROL takes first at m + 3 and second at
+// m + position. The take edge of the command that carried the grid clear is returned, counted from m.
+task automatic take_trial(int position, logic [7:0] first, logic [7:0] second, output int take, output int low);
+  int id_decay;
+  int id_first;
+  int id_second;
+  longint m;
+  wait_post_edge(1'b0);
+  ring_post(8'h80, ADDRESS_DECAY_SHIFT, {5'd0, ring.decay_shift}, id_decay);
+  ring_post(8'h80, ADDRESS_CONTROL, first, id_first);
+  wait_data_byte(id_decay);
+  m = ring_data_cycle[id_decay];
+  wait_ring_cycle(m + position - POST_TO_DATA);
+  ring_post(8'h80, ADDRESS_CONTROL, second, id_second);
+  wait_data_byte(id_second);
+  check(ring_data_cycle[id_first] == m + 3 && ring_data_cycle[id_second] == m + position,
+        $sformatf("CONTROL writes at m + %0d and m + %0d, planned 3 and %0d", ring_data_cycle[id_first] - m,
+                  ring_data_cycle[id_second] - m, position));
+  finish_clear("take trial");
+  take = clear_request_edge(ring_data_time[id_decay]) - 1;
+  low = ready_low_last;
+endtask
+
+task automatic test_commands();
+  int id;
+  ring_read_t reads[$];
+  int take;
+  int takes[int];
+  int first_take;
+  int low;
+  int single_low;
+  int reference_low;
+  int expected;
+  bit delivered;
+  longint n;
+
+  tri_valid_percent = 100;
+  grid_ready_percent = 100;
+  ring_gap_percent = 0;
+  repeat (40)
+    send(random_triangle());
+  frame_check();
+
+  note("OVERRUN_COUNT holds at 255");
+  hold_two_frames();
+  ignored_pulses(250);
+  read_overruns("250 ignored pulses");
+  ignored_pulses(5);
+  read_overruns("255 ignored pulses");
+  ignored_pulses(1);
+  read_overruns("256 ignored pulses");
+  ignored_pulses(60);
+  check(overruns == 316 && model.overrun_count == 255, $sformatf("%0d pulses ignored", overruns));
+  read_overruns("316 ignored pulses");
+
+  // these copies carry data bit 1 and must leave the count alone
+  ring_write(ADDRESS_DECAY_SHIFT, {5'd0, ring.decay_shift});
+  ring_write(ADDRESS_CLASS_MASK_LO, ring.class_mask[7:0]);
+  ring_write(ADDRESS_CLASS_MASK_HI, ring.class_mask[15:8]);
+  read_overruns("after configuration copies");
+  read_expect(ADDRESS_STATUS, 8'h05, "STATUS with the sweep held");
+
+  note("overrun clear, STATUS read at every ring edge after the write until bit 3 falls");
+  for (int offset = 3; offset <= 5; offset++) begin
+    ignored_pulses(offset);
+    read_overruns("before the overrun clear");
+    control_write(8'h02, 0, id);
+    poll_status(3, 1'b0, id, offset, reads);
+    check(reads[0].cycle == ring_data_cycle[id] + offset,
+          $sformatf("first STATUS read %0d edges after the write, planned %0d", reads[0].cycle - ring_data_cycle[id],
+                    offset));
+    foreach (reads[k])
+      check(k == 0 || reads[k].cycle == reads[k - 1].cycle + 3, "STATUS reads not back to back");
+    check_command_poll(reads, 3, 1'b0, 1'b1, "overrun clear");
+    $display("INFO overrun clear: STATUS bit 3 fell at ring edge n + %0d", reads[reads.size() - 1].cycle -
+             ring_data_cycle[id]);
+    read_expect(ADDRESS_OVERRUN_COUNT, 8'h00, "OVERRUN_COUNT after an overrun clear");
+  end
+  check(model.overrun_count == 0, "model count not cleared");
+
+  // STATUS from n + 6 on, with OVERRUN_COUNT read right behind each, so a count shadow older than the clear
+  // would show behind a STATUS read whose bit 3 fell too early
+  note("overrun clear with an ignored pulse at c1 to c4");
+  for (int pulse_at = 1; pulse_at <= 4; pulse_at++) begin
+    ignored_pulses(2);
+    control_write(8'h02, pulse_at, id);
+    poll_status(3, 1'b1, id, 6, reads);
+    check(command_pulse_hit, $sformatf("no ignored pulse sampled at c%0d", pulse_at));
+    expected = (pulse_at >= 3) ? 1 : 0;
+    check(model.overrun_count == expected, $sformatf("model count %0d for a pulse at c%0d", model.overrun_count,
+                                                     pulse_at));
+    check_command_poll(reads, 3, 1'b0, 1'b1, $sformatf("overrun clear with a pulse at c%0d", pulse_at));
+    read_expect(ADDRESS_OVERRUN_COUNT, 8'(expected), $sformatf("OVERRUN_COUNT, pulse at c%0d", pulse_at));
+  end
+  for (int offset = 6; offset <= 9; offset++) begin
+    ignored_pulses(offset);
+    control_write(8'h02, 0, id);
+    poll_status(3, 1'b1, id, offset, reads);
+    check_command_poll(reads, 3, 1'b0, 1'b1, "overrun clear, OVERRUN_COUNT behind each STATUS read");
+  end
+
+  note("overrun clear waiting in the ring behind another copy");
+  ignored_pulses(4);
+  read_overruns("before the waiting overrun clear");
+  pending_poll(8'h02, 3, reads);
+  model.clear_overruns();
+  check_command_poll(reads, 3, 1'b0, 1'b1, "overrun clear behind a copy");
+  read_expect(ADDRESS_OVERRUN_COUNT, 8'h00, "OVERRUN_COUNT after a waiting overrun clear");
+
+  note("both commands in one write against the held sweep");
+  ignored_pulses(7);
+  read_overruns("before both commands");
+  control_write(8'h03, 0, id);
+  poll_status(3, 1'b1, id, 3, reads);
+  check_command_poll(reads, 3, 1'b1, 1'b1, "both commands");
+  check(tri_tready === 1'b0, "tri_tready high with a clear waiting behind the held sweep");
+  read_expect(ADDRESS_STATUS, 8'h07, "STATUS with a clear waiting behind the held sweep");
+  release_frames();
+  finish_clear("both commands");
+  check(ready_low_last >= ZERO_PASS_CYCLES, $sformatf("tri_tready low for %0d cycles only", ready_low_last));
+  poll_status(1, 1'b0, -1, 0, reads);
+  read_expect(ADDRESS_STATUS, 8'h01, "STATUS after both commands");
+  read_expect(ADDRESS_OVERRUN_COUNT, 8'h00, "OVERRUN_COUNT after both commands");
+  repeat (10)
+    send(random_triangle());
+  frame_check();
+
+  note("clear alone, STATUS read at every ring edge after the write until bit 1 falls");
+  for (int offset = 3; offset <= 5; offset++) begin
+    control_write(8'h01, 0, id);
+    poll_status(1, 1'b0, id, offset, reads);
+    check(reads[0].cycle == ring_data_cycle[id] + offset, "first STATUS read off its planned edge");
+    foreach (reads[k])
+      check(k == 0 || reads[k].cycle == reads[k - 1].cycle + 3, "STATUS reads not back to back");
+    check_command_poll(reads, 1, 1'b0, 1'b0, "clear");
+    check(ready_low_last >= ZERO_PASS_CYCLES && tri_tready === 1'b1, "no zero pass before STATUS bit 1 fell");
+    model.clear_grid();
+  end
+  pending_poll(8'h01, 1, reads);
+  check_command_poll(reads, 1, 1'b0, 1'b0, "clear behind a copy");
+  model.clear_grid();
+  frame_check();
+
+  note("two CONTROL writes before the take");
+  hold_two_frames();
+  ignored_pulses(3);
+  release_frames();
+  read_overruns("before two writes");
+  take_trial(6, 8'h01, 8'h02, take, single_low);
+  $display("INFO two writes at m + 3 and m + 6: clear taken at m + %0d, tri_tready low %0d cycles", take,
+           single_low);
+  check(take > 6, $sformatf("clear taken at m + %0d, before the second write", take));
+  poll_status(3, 1'b0, -1, 0, reads);
+  model.clear_overruns();
+  read_expect(ADDRESS_OVERRUN_COUNT, 8'h00, "OVERRUN_COUNT after two writes");
+  take_trial(6, 8'h01, 8'h01, take, low);
+  $display("INFO two clears at m + 3 and m + 6: taken at m + %0d, tri_tready low %0d cycles", take, low);
+  check(take > 6 && low < single_low + ZERO_PASS_CYCLES / 2,
+        $sformatf("two clears before the take gave tri_tready low for %0d cycles, one pass takes %0d", low,
+                  single_low));
+
+  note("CONTROL write swept over the take of the one before");
+  for (int position = 6; position <= 12; position++) begin
+    take_trial(position, 8'h02, 8'h01, take, low);
+    takes[position] = take;
+    $display("INFO second write at m + %0d: clear taken at m + %0d", position, take);
+  end
+  first_take = takes[6];
+  check(first_take > 6 && first_take < 12, $sformatf("first take at m + %0d, outside the sweep", first_take));
+  foreach (takes[position]) begin
+    if (position < first_take)
+      check(takes[position] == first_take,
+            $sformatf("write at m + %0d before the take at m + %0d went to the take at m + %0d", position,
+                      first_take, takes[position]));
+    else
+      check(takes[position] > position && takes[position] > first_take,
+            $sformatf("write at m + %0d, on or after the take at m + %0d, went to the take at m + %0d", position,
+                      first_take, takes[position]));
+  end
+  frame_check();
+
+  note("ring reset taking effect from the write to after the request");
+  hold_two_frames();
+  for (int k = 0; k <= 4; k++) begin
+    ignored_pulses(2 + k);
+    read_overruns("before the ring reset");
+    wait_post_edge(1'b0);
+    n = ring_cycle + POST_TO_DATA;
+    ring_post(8'h80, ADDRESS_CONTROL, (k <= 2) ? 8'h03 : 8'h02, id);
+    wait_ring_cycle(n + k - 3);
+    ring_finish_packet = 1'b1;
+    #(0.3 * ring_period_ns);
+    ring_reset_now(4);
+    wait (ring_in_reset);
+    wait (!ring_in_reset);
+    ring_finish_packet = 1'b0;
+    if (k >= 1)
+      check(ring_data_cycle.exists(id) && ring_data_cycle[id] == n,
+            $sformatf("CONTROL write not taken at edge n before a ring reset at n + %0d", k));
+    delivered = k >= 2;
+    if (delivered)
+      model.clear_overruns();
+    ring_wait(SETTLE_RING_CYCLES);
+    read_expect(ADDRESS_OVERRUN_COUNT, 8'(model.overrun_count),
+                $sformatf("OVERRUN_COUNT, ring reset at n + %0d", k));
+    read_expect(ADDRESS_STATUS, delivered ? 8'h07 : 8'h05, $sformatf("STATUS, ring reset at n + %0d", k));
+    check(tri_tready === !delivered, $sformatf("tri_tready %b after a ring reset at n + %0d", tri_tready, k));
+  end
+  release_frames();
+  finish_clear("ring reset after the request");
+  frame_check();
+  check_counters("after the ring resets");
+
+  note("core reset alone, then with a clear and an overrun clear requested");
+  hold_two_frames();
+  ignored_pulses(9);
+  read_overruns("before the core reset");
+  core_reset(4);
+  wait (!core_in_reset);
+  grid_stall = 1'b0;
+  frame_allow_overrun = 1'b0;
+  wait_ready();
+  reference_low = ready_low_last;
+  settle_config();
+  check_counters("after a core reset");
+  frame_check();
+
+  // The core reset takes effect at c1, so the request is still high when it ends
+  hold_two_frames();
+  ignored_pulses(9);
+  read_overruns("before the core reset");
+  control_write(8'h03, 0, id);
+  wait_data_byte(id);
+  core_wait(1);
+  #(next_core_edge(command_request_time) - 2.5 * core_period_ns - $realtime);
+  core_reset_now(4);
+  wait (!core_in_reset);
+  grid_stall = 1'b0;
+  frame_allow_overrun = 1'b0;
+  wait_ready();
+  $display("INFO core reset: tri_tready low %0d cycles alone, %0d with a clear requested", reference_low,
+           ready_low_last);
+  check(ready_low_last >= reference_low + ZERO_PASS_CYCLES,
+        $sformatf("clear requested through a core reset gave no second zero pass (tri_tready low %0d cycles)",
+                  ready_low_last));
+  settle_config();
+  check_counters("after a core reset with a command requested");
+  frame_check();
+endtask
