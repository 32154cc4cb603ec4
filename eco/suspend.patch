diff -ruN a/rtl/config_decoder.sv b/rtl/config_decoder.sv
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -1,4 +1,4 @@
-// Recognizes configuration packets and turns them into rule writes and clears.
+// Recognizes configuration packets and turns them into rule writes, clears, and suspends and resumes.
 module config_decoder (
   // RECOGNITION AT THE SKID BUFFER HEAD
   input  logic         head_first,
@@ -14,11 +14,14 @@
   output logic         rule_write,
   output logic         rule_clear,
   output logic [7:0]   rule_index,
-  output logic [fi_pkg::RULE_BITS-1:0] rule_data
+  output logic [fi_pkg::RULE_BITS-1:0] rule_data,
+  output logic         rules_suspend_write,            // a well-formed suspend or resume packet
+  output logic         rules_suspend                    // 1 suspends every rule, 0 resumes them
 );
 
   localparam logic [7:0] OPCODE_WRITE = 8'h01;
   localparam logic [7:0] OPCODE_CLEAR = 8'h02;
+  localparam logic [7:0] OPCODE_SUSPEND = 8'h03;
 
   // Byte 12 is the high byte of the EtherType. A packet too short to hold bytes 12 and 13 is an ordinary frame.
   assign head_is_config = head_first & head_last & (head_ethertype[7:0] == 8'h88) & (head_ethertype[15:8] == 8'hB5) & (&head_keep);
@@ -32,4 +35,9 @@
   assign rule_write = stage_config & (opcode == OPCODE_WRITE) & (&stage_keep[39:0]);
   assign rule_clear = stage_config & (opcode == OPCODE_CLEAR) & (&stage_keep[15:0]);
 
+  // SUSPEND AND RESUME
+  // Byte 16 bit 0 suspends or resumes; its bits 7:1 are reserved, and a packet with any of them set is malformed.
+  assign rules_suspend = stage_data[128];
+  assign rules_suspend_write = stage_config & (opcode == OPCODE_SUSPEND) & (&stage_keep[16:0]) & ~|stage_data[135:129];
+
 endmodule
diff -ruN a/rtl/fault_injector.sv b/rtl/fault_injector.sv
--- a/rtl/fault_injector.sv
+++ b/rtl/fault_injector.sv
@@ -122,6 +122,9 @@
   logic [191:0] rule_data;
   logic [191:0] in_rule;
   logic         in_rule_valid;
+  logic         rules_suspend_write;
+  logic         rules_suspend;
+  logic         rules_suspended;
 
   config_decoder u_config_decoder (
     .head_first     (head_first),
@@ -135,7 +138,9 @@
     .rule_write     (rule_write),
     .rule_clear     (rule_clear),
     .rule_index     (rule_index),
-    .rule_data      (rule_data)
+    .rule_data      (rule_data),
+    .rules_suspend_write (rules_suspend_write),
+    .rules_suspend  (rules_suspend)
   );
 
   rule_table u_rule_table (
@@ -146,10 +151,13 @@
     .rule_clear  (rule_clear),
     .rule_index  (rule_index),
     .rule_data   (rule_data),
+    .rules_suspend_write (rules_suspend_write),
+    .rules_suspend (rules_suspend),
     .read        (stage_valid & stage_first),
     .read_index  (stage_stream),
     .rule        (in_rule),
-    .rule_valid  (in_rule_valid)
+    .rule_valid  (in_rule_valid),
+    .rules_suspended (rules_suspended)
   );
 
   // INGRESS CHAIN
@@ -172,6 +180,7 @@
     .in_beat           (in_beat),
     .in_rule           (in_rule),
     .in_rule_valid     (in_rule_valid),
+    .in_rules_suspended (rules_suspended),
     .parse_beat        (parse_beat),
     .parse_first       (parse_first),
     .parse_first_valid (parse_first_valid),
diff -ruN a/rtl/header_parser.sv b/rtl/header_parser.sv
--- a/rtl/header_parser.sv
+++ b/rtl/header_parser.sv
@@ -11,6 +11,7 @@
   input  ingress_beat_t     in_beat,
   input  logic [191:0]      in_rule,
   input  logic              in_rule_valid,
+  input  logic              in_rules_suspended, // the rules are suspended; read with in_rule_valid
   output ingress_beat_t     parse_beat,       // in_beat delayed by PARSE_DEPTH
   output logic [511:0]      parse_first,      // first beat of a longer frame, for the tap of the next cycle
   output logic              parse_first_valid,
@@ -168,7 +169,7 @@
   select_t      select_now;
 
   always_comb begin
-    rule_now.apply = in_rule_valid & in_rule[0] & ~|(in_rule[63:0] & RESERVED_BITS);
+    rule_now.apply = in_rule_valid & ~in_rules_suspended & in_rule[0] & ~|(in_rule[63:0] & RESERVED_BITS);
     rule_now.correct = in_rule[1];
     rule_now.add = in_rule[2];
     rule_now.field = in_rule[12:8];
diff -ruN a/rtl/rule_table.sv b/rtl/rule_table.sv
--- a/rtl/rule_table.sv
+++ b/rtl/rule_table.sv
@@ -1,4 +1,4 @@
-// Rule store of 256 rules of 192 bits with their valid flags.
+// Rule store of 256 rules of 192 bits with their valid flags, and the flag that suspends every rule at once.
 module rule_table (
   input  logic         clk,
   input  logic         rst_n,
@@ -9,12 +9,15 @@
   input  logic         rule_clear,
   input  logic [7:0]   rule_index,
   input  logic [191:0] rule_data,
+  input  logic         rules_suspend_write,
+  input  logic         rules_suspend,
 
   // FRAME RULE READ
   input  logic         read,
   input  logic [7:0]   read_index,
   output logic [191:0] rule,                            // valid in the cycle after the read
-  output logic         rule_valid
+  output logic         rule_valid,
+  output logic         rules_suspended                  // read in the cycle after the rule read, with rule_valid
 );
 
   // MACROS
@@ -64,6 +67,17 @@
     assign flags[16*group +: 16] = group_flags;
   end
 
+  // SUSPEND FLAG
+  // Written at the edge that ends the packet's cycle in the first stage, like the valid flags. A generator reset
+  // resumes the rules.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rules_suspended <= 1'b0;
+    end else if (rules_suspend_write) begin
+      rules_suspended <= rules_suspend;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rule_valid <= 1'b0;
diff -ruN a/tb/fault_injector_tb.sv b/tb/fault_injector_tb.sv
--- a/tb/fault_injector_tb.sv
+++ b/tb/fault_injector_tb.sv
@@ -35,6 +35,7 @@
   localparam int FLAG_LINE_RATE = 'h08;
   localparam int FLAG_KEEP_JUNK = 'h10;
   localparam int FLAG_DELETES_INTO_HEADER = 'h20;
+  localparam int FLAG_BACK_TO_BACK = 'h40;        // first beat in the cycle after the previous item's last
 
   // LAST-BEAT KEEP
   localparam int KEEP_EXACT = 0;
@@ -116,6 +117,7 @@
 
   // RUN SETTINGS
   string        test_name;
+  string        vector_source = "tb";       // the vectors of a release other than 1.0 lie in eco/vectors
   int unsigned  seed = 1;
   real          gen_period_ns = 1.0;
   longint       gen_period_ps;
@@ -799,6 +801,7 @@
       end
 
       wait_taken(edge_ps);
+      if (beat == 0 && (flags & FLAG_BACK_TO_BACK) != 0) check_back_to_back(item, edge_ps);
       item_started[item] = 1'b1;
       if (port_flush_pending && item_expected[item] >= 0) expected_droppable[item_expected[item]] = 1'b1;
       if (last) begin
@@ -815,6 +818,20 @@
     drive_idle();
   endtask
 
+  // A flagged item tests an order that holds only at one cycle's distance from the previous packet, so the case
+  // counts only when nothing came between them on rx.
+  function automatic void check_back_to_back(int item, longint edge_ps);
+    longint cycles;
+    if (item == 0 || int'(records[item][127:120]) != PACKET || !item_done[item - 1]) begin
+      fail($sformatf("item %0d is flagged back to back, and item %0d is not a packet taken whole", item, item - 1));
+      return;
+    end
+    cycles = (edge_ps - item_last_ps[item - 1] + gen_period_ps / 2) / gen_period_ps;
+    if (cycles != 1)
+      fail($sformatf("item %0d: first beat taken %0d gen_clk cycles after the last beat of item %0d, not 1",
+                     item, cycles, item - 1));
+  endfunction
+
   task automatic run_reset(logic [127:0] record);
     int kind = int'(record[127:120]);
     int trigger = int'(record[119:112]);
@@ -1019,6 +1036,7 @@
     void'($value$plusargs("port_phase_ps=%d", port_phase_ps));
     void'($value$plusargs("period_ns=%f", gen_period_ns));
     void'($value$plusargs("max_errors=%d", max_errors));
+    void'($value$plusargs("vectors=%s", vector_source));
     verbose = $test$plusargs("verbose");
     random_state = 32'h2545F491 ^ (seed * 32'h9E3779B1);
     mac_random_state = 32'h6C078965 ^ (seed * 32'h85EBCA6B);
@@ -1028,7 +1046,7 @@
 
     // VECTORS
     for (int index = 0; index < RECORDS; index++) records[index] = '0;
-    vector_base = {"tb/vectors/", test_name};
+    vector_base = {vector_source, "/vectors/", test_name};
     $readmemh({vector_base, ".rec.hex"}, records);
     $readmemh({vector_base, ".beat.hex"}, beats);
     header_ok = (records[0][127:96] == 32'h46490001);
