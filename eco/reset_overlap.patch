diff --git a/deep/rtl/descriptor_store.sv b/deep/rtl/descriptor_store.sv
index 48bf9ea..b33367b 100644
--- a/deep/rtl/descriptor_store.sv
+++ b/deep/rtl/descriptor_store.sv
@@ -18,6 +18,7 @@ module descriptor_store
   input  logic                 port_rst_n,
   input  logic                 port_pointer_rst_n,     // both domains in reset
   input  logic                 hold,                    // hides the entries until a flush request
+  input  logic                 flush_load,              // takes the generator side's pointer
   output logic                 desc_valid,
   output descriptor_t          desc_data,
   output logic                 desc_pending,            // entries written and not yet popped
@@ -112,6 +113,7 @@ module descriptor_store
 
   // WRITE POINTER INTO THE PORT CLOCK
   logic [8:0] write_gray_seen;
+  logic [8:0] write_seen;
 
   for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_write_sync
     sync_cell u_sync (
@@ -121,6 +123,12 @@ module descriptor_store
     );
   end
 
+  always_comb begin
+    for (int bit_index = 0; bit_index < 9; bit_index++) begin
+      write_seen[bit_index] = ^(write_gray_seen >> bit_index);
+    end
+  end
+
   // FETCH POINTER
   // The macros are given the address of the entry that the fetch pointer will hold after the next edge, so the
   // read data always belongs to the entry under the fetch pointer and one entry can be fetched in every cycle.
@@ -145,6 +153,9 @@ module descriptor_store
     end else if (!port_rst_n) begin
       fetch_pointer <= read_pointer;
       fetch_gray <= read_gray;
+    end else if (flush_load) begin
+      fetch_pointer <= write_seen;
+      fetch_gray <= write_gray_seen;
     end else if (fetch) begin
       fetch_pointer <= fetch_next;
       fetch_gray <= fetch_next ^ (fetch_next >> 1);
@@ -201,7 +212,7 @@ module descriptor_store
     .DEPTH (PREFETCH_DEPTH)
   ) u_prefetch (
     .clk         (port_clk),
-    .rst_n       (port_rst_n),
+    .rst_n       (port_rst_n & ~flush_load),
     .scan_enable (scan_enable),
     .push        (fetch),
     .push_data   (fetched),
@@ -218,10 +229,15 @@ module descriptor_store
   assign read_next = read_pointer + 9'd1;
   assign desc_pending = read_gray != write_gray_seen;
 
+  // A flush takes the generator side's pointer in one step, and its Gray copy may jump. The generator side admits
+  // nothing until the acknowledge, which is raised after the load, has passed its synchronizer.
   always_ff @(posedge port_clk) begin
     if (!port_pointer_rst_n) begin
       read_pointer <= 9'd0;
       read_gray <= 9'd0;
+    end else if (flush_load) begin
+      read_pointer <= write_seen;
+      read_gray <= write_gray_seen;
     end else if (pop) begin
       read_pointer <= read_next;
       read_gray <= read_next ^ (read_next >> 1);
diff --git a/deep/rtl/egress_reader.sv b/deep/rtl/egress_reader.sv
index cc57298..29725d1 100644
--- a/deep/rtl/egress_reader.sv
+++ b/deep/rtl/egress_reader.sv
@@ -27,6 +27,7 @@ module egress_reader
   // FLUSH
   input  logic                            flush_request,
   input  logic [8:0]                      flush_write_address,
+  output logic                            flush_load,
   output logic                            flush_acknowledge,
 
   // BEATS TO THE REALIGNER
@@ -183,12 +184,16 @@ module egress_reader
   always_ff @(posedge clk) begin
     if (!pointer_rst_n) begin
       buffer_read_pointer <= '0;
+    end else if (flush_load) begin
+      buffer_read_pointer <= read_position;
     end else if (rst_n && (buffer_read_pointer != read_position)) begin
       buffer_read_pointer <= buffer_read_pointer + 9'd1;
     end
   end
 
   // FLUSH
+  assign flush_load = state == DISCARD;
+
   always_comb begin
     state_next = state;
     case (state)
diff --git a/deep/rtl/fault_injector.sv b/deep/rtl/fault_injector.sv
index a971782..3b6f073 100644
--- a/deep/rtl/fault_injector.sv
+++ b/deep/rtl/fault_injector.sv
@@ -221,6 +221,7 @@ module fault_injector #(
   descriptor_t   push_data;
   logic [8:0]    committed_pointer;
   logic          port_flush_request;
+  logic          flush_load;
   logic          flush_acknowledge;
   logic          descriptor_hold;
   logic          port_link_enable;
@@ -269,6 +270,7 @@ module fault_injector #(
     .port_rst_n         (port_logic_rst_n),
     .port_pointer_rst_n (port_pointer_rst_n),
     .hold               (descriptor_hold),
+    .flush_load         (flush_load),
     .desc_valid         (desc_valid),
     .desc_data          (desc_data),
     .desc_pending       (desc_pending),
@@ -332,6 +334,7 @@ module fault_injector #(
     .buffer_read_pointer (buffer_read_pointer),
     .flush_request       (port_flush_request),
     .flush_write_address (committed_pointer),
+    .flush_load          (flush_load),
     .flush_acknowledge   (flush_acknowledge),
     .beat_available      (beat_available),
     .beat_data           (beat_data),
diff --git a/rtl/flush_control.sv b/rtl/flush_control.sv
index 1ca83af..88d3d06 100644
--- a/rtl/flush_control.sv
+++ b/rtl/flush_control.sv
@@ -149,6 +149,8 @@ module flush_control (
   // request and acknowledge have passed. The descriptors are hidden until the request arrives, and
   // the egress reader then pops them without reading.
   logic request_seen;
+  logic request_armed;
+  logic request_valid;
   logic flush_pending;
 
   sync_cell u_request_sync (
@@ -157,6 +159,19 @@ module flush_control (
     .data_out (request_seen)
   );
 
+  // A request that was still seen when a reset reached the port side may already have been withdrawn, and the
+  // generator side may never see an acknowledge of it. Only a request that rises after the port side has seen it
+  // low since its last reset is answered.
+  always_ff @(posedge port_clk) begin
+    if (!port_rst_n || !gen_alive) begin
+      request_armed <= 1'b0;
+    end else if (!request_seen) begin
+      request_armed <= 1'b1;
+    end
+  end
+
+  assign request_valid = request_seen & request_armed;
+
   // The held level falls once the acknowledge has risen, long before the acknowledge falls, so the generator
   // side has seen it low by the time it returns to RUN.
   always_ff @(posedge port_clk) begin
@@ -178,13 +193,13 @@ module flush_control (
 
       if (!request_seen) begin
         port_acknowledge <= 1'b0;
-      end else if (flush_pending && port_flush_acknowledge) begin
+      end else if (flush_pending && request_valid && port_flush_acknowledge) begin
         port_acknowledge <= 1'b1;
       end
     end
   end
 
-  assign port_flush_request = request_seen & flush_pending;
-  assign descriptor_hold = flush_pending & ~request_seen;
+  assign port_flush_request = request_valid & flush_pending;
+  assign descriptor_hold = flush_pending & ~request_valid;
 
 endmodule
--- a/deep/tb/fault_injector_tb.sv
+++ b/deep/tb/fault_injector_tb.sv
@@ -35,17 +35,23 @@
   localparam int GEN_RESET_KEPT_PAUSED = 6;      // at least, with the MAC paused and one-beat frames waiting
   localparam int GEN_RESET_QUIET_CYCLES = 64;    // port cycles of pause and of storage before the paused case
   localparam int GEN_RESET_PAUSE_AFTER = 4;      // pause cycles left at the reset, covering its 3 port edges
-  localparam int GEN_RESETS = 256;
+  localparam int GEN_RESETS = 1024;
 
   // PORT RESET OUTCOME
   localparam int PORT_RESET_READY_CYCLES = 4;    // gen_clk cycles from the fall of port_rst_n to rx_ready low
 
+  // OVERLAPPING RESETS
+  localparam int REOPEN_LIMIT = 300;             // idle port cycles from the later release to rx_ready high
+  localparam int ANY_PHASE = 1023;
+
   // ITEM KINDS
   localparam int PACKET = 1;
   localparam int GEN_RESET = 2;
   localparam int PORT_RESET = 3;
   localparam int MAC = 4;
   localparam int WAIT = 5;
+  localparam int OVERLAP = 6;                 // both resets, each edge at its own offset from a gen_clk edge
+  localparam int GEN_PAIR = 7;                // two generator resets, the port fields placing the second
 
   // PACKET FLAGS
   localparam int FLAG_LATENCY = 'h01;
@@ -242,6 +248,7 @@
   // Periods of 1,000 ps and 941 ps share no factor, so the phase between the clocks walks through every
   // value in 1 ps steps over the run.
   bit gen_clock_stop = 1'b0;                 // gen_clk is held low from its next falling edge
+  longint gen_edge_ps = -1;                   // last rising edge of gen_clk
 
   initial begin : gen_clock
     real half;
@@ -253,6 +260,7 @@
       -> gen_sample;
       #(SAMPLE_NS);
       gen_clk = 1'b1;
+      gen_edge_ps = now_ps();
       #(half);
       gen_clk = 1'b0;
     end
@@ -947,6 +955,15 @@
         return;
       end
 
+      // An overlap leaves the frame open on rx, with the bus idle, and the generator then starts a new frame.
+      if (trigger_kind == TRIGGER_RX_BEATS && beat == trigger_beats
+          && (int'(reset_item[127:120]) == OVERLAP || int'(reset_item[127:120]) == GEN_PAIR)) begin
+        drive_idle();
+        run_overlap(reset_item);
+        gen_drive_point();
+        return;
+      end
+
       wait_taken(edge_ps);
       if (beat == 0 && (flags & FLAG_BACK_TO_BACK) != 0) check_back_to_back(item, edge_ps);
       item_started[item] = 1'b1;
@@ -986,7 +1003,7 @@
     int hold = int'(record[95:80]);
     int assert_ps = int'(record[79:64]);
     int release_ps = int'(record[63:48]);
-    int delay = int'(record[47:32]);
+    int delay = (kind == OVERLAP || kind == GEN_PAIR) ? 0 : int'(record[47:32]);
     int waited = 0;
     case (trigger)
       TRIGGER_TX_BEATS: begin
@@ -1013,10 +1030,188 @@
     endcase
     if (waited >= 20000) fail($sformatf("item %0d: the tx event that starts the reset never came", current_item));
     if (kind == GEN_RESET) gen_reset_pulse(assert_ps, hold, release_ps, 1'b0);
-    else port_reset_item(record);
-    if (kind == PORT_RESET) gen_drive_point();
+    else if (kind == PORT_RESET) port_reset_item(record);
+    else run_overlap(record);
+    if (kind != GEN_RESET) gen_drive_point();
+  endtask
+
+  // OVERLAPPING RESETS
+  // Each of the four edges is placed at its own offset from an anchor, a gen_clk edge that the port clock's next
+  // edge follows by the item's phase, so the overlap lands where it must between the two clocks' edges.
+  int     overlaps = 0;
+  bit     overlap_active = 1'b0;                  // from the first fall until rx_ready is back after both rise
+  bit     overlap_released = 1'b0;                // both resets released
+  bit     overlap_joint = 1'b0;                   // both were low at once
+  longint overlap_anchor_ps = 0;
+  longint overlap_release_ps = -1;                // the later release
+  longint overlap_port_fall_ps = -1;
+  int     overlap_port_samples = 0;               // gen_clk samples since port_rst_n fell
+  int     overlap_idle_cycles = 0;                // idle port cycles since the later release
+  bit     overlap_reopen_failed = 1'b0;
+  string  overlap_name = "";
+
+  // Edges are counted from the last one seen, since a run that stops gen_clk restarts it at another phase.
+  function automatic longint next_gen_edge(longint t);
+    longint first = (gen_edge_ps < 0) ? gen_period_ps / 2 : gen_edge_ps;
+    if (t <= first) return first;
+    return first + ((t - first + gen_period_ps - 1) / gen_period_ps) * gen_period_ps;
+  endfunction
+
+  function automatic longint port_phase_after(longint t);
+    longint phase = (port_first_edge_ps - t) % PORT_PERIOD_PS;
+    if (phase < 0) phase += PORT_PERIOD_PS;
+    return phase;
+  endfunction
+
+  function automatic bit phase_near(longint phase, int wanted, int tolerance);
+    longint distance = phase - wanted;
+    if (distance < 0) distance = -distance;
+    if (distance > PORT_PERIOD_PS / 2) distance = PORT_PERIOD_PS - distance;
+    return distance <= tolerance;
+  endfunction
+
+  // Edges of one clock inside a window, from the first edge and the period
+  function automatic int edges_inside(longint from_ps, longint to_ps, longint first_ps, longint period_ps);
+    longint count_to = (to_ps < first_ps) ? 0 : (to_ps - first_ps) / period_ps + 1;
+    longint count_from = (from_ps < first_ps) ? 0 : (from_ps - first_ps) / period_ps + 1;
+    return int'(count_to - count_from);
+  endfunction
+
+  task automatic overlap_edge(longint at_ps, bit port, bit level);
+    #((at_ps - now_ps()) * 1ps);
+    if (!port && !level) begin
+      gen_rst_n = 1'b0;
+      note_gen_reset();
+      #0.001;
+      if (rx_ready !== 1'b0) fail("rx_ready did not fall at once on gen_rst_n");
+    end else if (!port) begin
+      gen_rst_n = 1'b1;
+      note_gen_release();
+    end else if (!level) begin
+      port_rst_n = 1'b0;
+      note_port_reset();
+      overlap_port_fall_ps = now_ps();
+      overlap_port_samples = 0;
+      #0.001;
+      if (tx_valid !== 1'b0) fail("tx_valid did not fall at once on port_rst_n");
+    end else begin
+      port_rst_n = 1'b1;
+      note_port_release();
+    end
+  endtask
+
+  task automatic run_overlap(logic [127:0] record);
+    longint gen_fall = longint'($signed(record[95:76]));
+    longint gen_rise = longint'($signed(record[75:56]));
+    longint port_fall = longint'($signed(record[55:36]));
+    longint port_rise = longint'($signed(record[35:16]));
+    int phase = int'(record[15:6]);
+    int tolerance = int'(record[5:0]);           // ps either side of the phase
+    bit pair = int'(record[127:120]) == GEN_PAIR;
+    longint earliest;
+    longint anchor;
+    longint window_from;
+    longint window_to;
+    string order;
+    if (gen_rise <= gen_fall || port_rise <= port_fall) begin
+      fail($sformatf("item %0d: an overlap's reset rises before it falls", current_item));
+      return;
+    end
+    if (pair && port_fall <= gen_rise) begin
+      fail($sformatf("item %0d: the second generator reset falls before the first rises", current_item));
+      return;
+    end
+
+    // PREVIOUS OUTCOME
+    // The next case waits until the last one has reopened rx_ready or failed, so that a case that leaves
+    // rx_ready low is judged before another reset can release it.
+    wait (!overlap_active || overlap_reopen_failed);
+
+    // ANCHOR
+    earliest = (gen_fall < port_fall) ? gen_fall : port_fall;
+    anchor = next_gen_edge(now_ps() + ((earliest < 0) ? -earliest : 0) + gen_period_ps);
+    if (phase != ANY_PHASE) begin
+      for (int tries = 0; tries < 1000 && !phase_near(port_phase_after(anchor), phase, tolerance); tries++)
+        anchor += gen_period_ps;
+      if (!phase_near(port_phase_after(anchor), phase, tolerance))
+        fail($sformatf("item %0d: no gen_clk edge with port phase %0d ps", current_item, phase));
+    end
+
+    // EDGES
+    order = {(gen_fall < port_fall) ? "gen" : "port", " falls first, ", (gen_rise < port_rise) ? "gen" : "port",
+             " rises first"};
+    window_from = anchor + ((gen_fall > port_fall) ? gen_fall : port_fall);
+    window_to = anchor + ((gen_rise < port_rise) ? gen_rise : port_rise);
+    overlap_name = $sformatf("overlap %0d (item %0d)", overlaps, current_item);
+    if (pair) begin
+      $display("INFO %s at anchor %0d ps, port phase %0d ps: gen %0d to %0d, then gen again %0d to %0d ps",
+               overlap_name, anchor, port_phase_after(anchor), gen_fall, gen_rise, port_fall, port_rise);
+    end else if (window_to > window_from) begin
+      $display("INFO %s at anchor %0d ps, port phase %0d ps: gen %0d to %0d, port %0d to %0d ps; %s; both low %0d ps, holding %0d gen_clk and %0d port_clk edges",
+               overlap_name, anchor, port_phase_after(anchor), gen_fall, gen_rise, port_fall, port_rise, order,
+               window_to - window_from, edges_inside(window_from, window_to, gen_period_ps / 2, gen_period_ps),
+               edges_inside(window_from, window_to, port_first_edge_ps, PORT_PERIOD_PS));
+    end else begin
+      $display("INFO %s at anchor %0d ps, port phase %0d ps: gen %0d to %0d, port %0d to %0d ps; %s; apart by %0d ps",
+               overlap_name, anchor, port_phase_after(anchor), gen_fall, gen_rise, port_fall, port_rise, order,
+               window_from - window_to);
+    end
+    overlaps++;
+    overlap_joint = !pair && window_to > window_from;
+    overlap_active = 1'b1;
+    overlap_released = 1'b0;
+    overlap_anchor_ps = anchor;
+    overlap_port_fall_ps = -1;
+    overlap_reopen_failed = 1'b0;
+    overlap_idle_cycles = 0;
+    fork
+      overlap_edge(anchor + gen_fall, 1'b0, 1'b0);
+      overlap_edge(anchor + gen_rise, 1'b0, 1'b1);
+      overlap_edge(anchor + port_fall, !pair, 1'b0);
+      overlap_edge(anchor + port_rise, !pair, 1'b1);
+    join
+    overlap_release_ps = now_ps();
+    overlap_released = 1'b1;
   endtask
 
+  // rx_ready is low from 4 gen_clk cycles after port_rst_n falls until both resets are released, and high again
+  // within 300 idle port cycles of the later release. The samples count gen_clk edges whatever gen_rst_n holds.
+  initial begin : overlap_gen_monitor
+    wait (init_done);
+    forever begin
+      @(gen_sample);
+      if (!overlap_active) continue;
+      if (overlap_port_fall_ps >= 0) overlap_port_samples++;
+      if (!overlap_released && overlap_port_fall_ps >= 0 && overlap_port_samples > PORT_RESET_READY_CYCLES
+          && (port_rst_n === 1'b0 || overlap_joint) && rx_ready !== 1'b0)
+        fail($sformatf("%s: rx_ready high %0d gen_clk cycles after port_rst_n fell, with a reset still asserted",
+                       overlap_name, overlap_port_samples - 1));
+      if (overlap_released && rx_ready === 1'b1) begin
+        $display("INFO %s: rx_ready back %0d port cycles after the later release, %0d of them idle on tx",
+                 overlap_name, port_edges_until(now_ps()) - port_edges_until(overlap_release_ps), overlap_idle_cycles);
+        overlap_active = 1'b0;
+      end
+    end
+  end
+
+  initial begin : overlap_port_monitor
+    wait (init_done);
+    forever begin
+      @(port_sample);
+      if (!overlap_active || !overlap_released) continue;
+      if (tx_valid !== 1'b1 && !frame_open) overlap_idle_cycles++;
+      if (overlap_idle_cycles > REOPEN_LIMIT && !overlap_reopen_failed) begin
+        fail($sformatf("%s: rx_ready still low %0d idle port cycles after the later release", overlap_name,
+                       REOPEN_LIMIT));
+        overlap_reopen_failed = 1'b1;
+      end
+    end
+  end
+
+  // The pins are watched between samples too.
+  always @(posedge rx_ready) if (init_done && gen_rst_n === 1'b0) fail("rx_ready rose while gen_rst_n is low");
+  always @(posedge tx_valid) if (init_done && port_rst_n === 1'b0) fail("tx_valid rose while port_rst_n is low");
+
   // All frames before the item are out, dropped, or may be dropped and nothing is coming.
   task automatic wait_drained(int item);
     int quiet = 0;
@@ -1084,7 +1279,7 @@
       automatic logic [127:0] record = records[1 + item];
       case (int'(record[127:120]))
         PACKET: send_packet(item, -1, 0, '0);
-        GEN_RESET, PORT_RESET: begin
+        GEN_RESET, PORT_RESET, OVERLAP, GEN_PAIR: begin
           current_item = item;
           if (int'(record[119:112]) == TRIGGER_RX_BEATS) begin
             send_packet(item + 1, TRIGGER_RX_BEATS, int'(record[111:96]), record);
@@ -1183,6 +1378,8 @@
     end else if (test_name == "linerate" || test_name == "throughput") begin
       fail("no line-rate window: fewer than two line-rate frames came out");
     end
+    if (overlap_active) fail($sformatf("%s: rx_ready never came back after the later release", overlap_name));
+    if (overlaps > 0) $display("INFO %0d overlapping resets", overlaps);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
     if (gen_reset_violations > 0) $error("%0d generator reset outcomes differ from the interface notes", gen_reset_violations);
@@ -1191,6 +1388,7 @@
 
   function automatic void check_gen_resets();
     int paused = 0;
+    int paused_least = -1;                       // fewest frames kept by a reset in the paused case
     for (int reset = 0; reset < gen_resets && reset < GEN_RESETS; reset++) begin
       string paused_note = "";
       string dropped_note = "";
@@ -1205,6 +1403,7 @@
                                       gen_reset_kept[reset], GEN_RESET_KEPT_LIMIT));
       if (gen_reset_paused[reset]) begin
         paused++;
+        if (paused_least < 0 || gen_reset_kept[reset] < paused_least) paused_least = gen_reset_kept[reset];
         if (gen_reset_kept[reset] < GEN_RESET_KEPT_PAUSED)
           gen_reset_violation($sformatf("generator reset %0d kept %0d frames in the paused case, fewer than %0d", reset,
                                         gen_reset_kept[reset], GEN_RESET_KEPT_PAUSED));
@@ -1213,8 +1412,21 @@
     if (gen_resets > 0)
       $display("INFO frames taken before a generator reset that started on tx after it: %0d, at most %0d for one reset, %0d resets in the paused case",
                kept_after_gen_reset, kept_most, paused);
-    if (test_name == "gen_reset" && vector_source == "deep" && paused == 0)
+    if (test_name == "gen_reset" && (vector_source == "deep" || vector_source == "eco/deep") && paused == 0)
       gen_reset_violation("no generator reset in the paused case, so its least count went unchecked");
+
+    // BOTH BOUNDS REACHED
+    // Release 2.1's run holds resets that keep exactly the most frames allowed and exactly the paused case's
+    // least count, so that a bound that the bench no longer reaches fails here rather than going unchecked.
+    if (test_name == "gen_reset" && vector_source == "eco/deep") begin
+      $display("INFO generator reset bounds: most frames kept by one reset %0d (limit %0d), fewest in the paused case %0d (least count %0d)",
+               kept_most, GEN_RESET_KEPT_LIMIT, paused_least, GEN_RESET_KEPT_PAUSED);
+      if (kept_most != GEN_RESET_KEPT_LIMIT)
+        fail($sformatf("no generator reset kept exactly %0d frames, so the limit was not reached", GEN_RESET_KEPT_LIMIT));
+      if (paused_least != GEN_RESET_KEPT_PAUSED)
+        fail($sformatf("no generator reset in the paused case kept exactly %0d frames, so the least count was not reached",
+                       GEN_RESET_KEPT_PAUSED));
+    end
   endfunction
 
   // MAIN
