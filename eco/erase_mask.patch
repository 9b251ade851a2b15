diff --git a/design.json b/design.json
index 90ba217..b37d8c1 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=both_resets +verilator+rand+reset+2",
       "+test=reliability",
       "+test=gap",
-      "+test=reg_reset_write"
+      "+test=mask"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/decoder_model_pkg.sv b/model/decoder_model_pkg.sv
index 577f06d..0a29d9e 100644
--- a/model/decoder_model_pkg.sv
+++ b/model/decoder_model_pkg.sv
@@ -15,11 +15,12 @@ package decoder_model_pkg;
   localparam int HOLD_LIMIT = 6;
 
   // Fixed part of the ID register, SURVIVOR_STEPS in the low byte
-  localparam bit [31:0] ID_PREFIX = 32'h5644_0100;
+  localparam bit [31:0] ID_PREFIX = 32'h5644_0200;
 
   // Register addresses
   localparam int ADDRESS_ID = 'h00;
   localparam int ADDRESS_THRESHOLD = 'h04;
+  localparam int ADDRESS_ERASE_MASK = 'h08;
   localparam int ADDRESS_ERASURES = 'h40;
 
   typedef struct {
@@ -167,11 +168,13 @@ package decoder_model_pkg;
     return -1;
   endfunction
 
-  function automatic bit [31:0] erasure_flags(bit valid, bit [127:0] reliability, int threshold);
+  // A set bit s of ERASE_MASK clears the flags of steps s and s + 16
+  function automatic bit [31:0] erasure_flags(bit valid, bit [127:0] reliability, int threshold,
+                                              bit [STREAMS-1:0] mask = '0);
     bit [31:0] flags = '0;
     if (valid)
       for (int step = 0; step < STEPS_PER_WORD; step++)
-        flags[step] = int'(reliability[4 * step +: 4]) < threshold;
+        flags[step] = int'(reliability[4 * step +: 4]) < threshold && !mask[step % STREAMS];
     return flags;
   endfunction
 
diff --git a/rtl/decoder_top.sv b/rtl/decoder_top.sv
index 074a731..7f945e1 100644
--- a/rtl/decoder_top.sv
+++ b/rtl/decoder_top.sv
@@ -100,6 +100,7 @@ module decoder_top (
 
   // Tiles and their column registers
   logic [3:0]               threshold;
+  logic [STREAMS-1:0]       erase_mask;
   logic [STREAMS-1:0][47:0] column_in_symbols;
   logic [STREAMS-1:0]       tile_out_valid;
   logic [STREAMS-1:0][13:0] tile_out_data;
@@ -147,11 +148,20 @@ module decoder_top (
       threshold_copy <= threshold;
     end
 
+    // The mask bit is copied the same way, so a mask change reaches the
+    // compare at the same edge as a THRESHOLD change would.
+    logic mask_copy;
+
+    (* keep *)
+    always_ff @(posedge clk) begin
+      mask_copy <= erase_mask[s];
+    end
+
     always_ff @(posedge clk) begin
       column_out_data[s] <= tile_out_data[s];
       column_out_reliability[s] <= tile_out_reliability[s];
-      column_out_erasure[s][0] <= tile_out_reliability[s][3:0] < threshold_copy;
-      column_out_erasure[s][1] <= tile_out_reliability[s][7:4] < threshold_copy;
+      column_out_erasure[s][0] <= tile_out_reliability[s][3:0] < threshold_copy && !mask_copy;
+      column_out_erasure[s][1] <= tile_out_reliability[s][7:4] < threshold_copy && !mask_copy;
     end
   end
 
@@ -217,6 +227,7 @@ module decoder_top (
     .csr_ack(csr_ack),
     .csr_rdata(csr_rdata),
     .threshold(threshold),
+    .erase_mask(erase_mask),
     .counter_index(counter_index),
     .counter_read(counter_read),
     .counter_write(counter_write),
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index a8c8bbd..9c11619 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -16,6 +16,7 @@ module register_port (
   output logic        csr_ack,
   output logic [31:0] csr_rdata,
   output logic [3:0]  threshold,
+  output logic [15:0] erase_mask,
   output logic [3:0]  counter_index,
   output logic        counter_read,
   output logic        counter_write,
@@ -23,7 +24,7 @@ module register_port (
   input  logic [31:0] counter_value
 );
 
-  localparam logic [31:0] ID = 32'h5644_0100 | 32'(decoder_pkg::SURVIVOR_STEPS);
+  localparam logic [31:0] ID = 32'h5644_0200 | 32'(decoder_pkg::SURVIVOR_STEPS);
 
   // Port resets
   logic host_reset;
@@ -93,10 +94,12 @@ module register_port (
   // Address decode
   logic select_id;
   logic select_threshold;
+  logic select_mask;
   logic select_counter;
 
   assign select_id = request_address == 8'h00;
   assign select_threshold = request_address == 8'h04;
+  assign select_mask = request_address == 8'h08;
   assign select_counter = request_address[7:6] == 2'b01 && request_address[1:0] == 2'b00;
 
   assign counter_index = request_address[5:2];
@@ -113,6 +116,15 @@ module register_port (
     end
   end
 
+  // ERASE_MASK
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      erase_mask <= '0;
+    end else if (serve && request_write && select_mask) begin
+      erase_mask <= request_data[15:0];
+    end
+  end
+
   // Read data
   logic [31:0] read_value;
   logic [31:0] read_hold;
@@ -122,6 +134,8 @@ module register_port (
       read_value = ID;
     end else if (select_threshold) begin
       read_value = {28'd0, threshold};
+    end else if (select_mask) begin
+      read_value = {16'd0, erase_mask};
     end else if (select_counter) begin
       read_value = counter_value;
     end else begin
diff --git a/tb/decoder_top_tb.sv b/tb/decoder_top_tb.sv
index 4f0db12..494a30c 100644
--- a/tb/decoder_top_tb.sv
+++ b/tb/decoder_top_tb.sv
@@ -12,6 +12,7 @@ module decoder_top_tb;
   localparam int TARGET_NONE = -1;
   localparam int TARGET_THRESHOLD = 16;
   localparam int TARGET_ID = 17;
+  localparam int TARGET_ERASE_MASK = 18;
   localparam int NEVER = 32'h7FFF_FFFF;
 
   // Clocks and resets
@@ -158,6 +159,13 @@ module decoder_top_tb;
     return reg_phase + (index - 0.5) * reg_period;
   endfunction
 
+  function automatic int edge_after(realtime moment);
+    int index = int'($floor(moment / clk_period + 0.5)) + 1;
+    while (edge_time(index) <= moment) index++;
+    while (index > 1 && edge_time(index - 1) > moment) index--;
+    return index;
+  endfunction
+
   function automatic int reg_edge_after(realtime moment);
     int index = int'($floor((moment - reg_phase) / reg_period + 0.5)) + 1;
     while (reg_edge_time(index) <= moment) index++;
@@ -201,7 +209,9 @@ module decoder_top_tb;
     // The core side may still serve what it has already synchronized
     if (request_live && !request_resolved && !request_aborted) begin
       request_aborted = 1;
-      request_serve_limit = $realtime + 6 * clk_period;
+      // An ERASE_MASK request is served by the first clk edge after the fall or never
+      if (request_target == TARGET_ERASE_MASK) request_serve_limit = edge_time(edge_count + 1) + clk_period / 4;
+      else request_serve_limit = $realtime + 6 * clk_period;
     end
   end
 
@@ -339,12 +349,16 @@ module decoder_top_tb;
   int window_end = NEVER;
   int window_words = 0;
 
-  // Register hypotheses: every value of THRESHOLD or of a counter that the port history allows. The erasure
-  // flags follow a served THRESHOLD write a few edges late, and never if a core reset clears it first, so each
-  // hypothesis also keeps the value that the flags at the ports use.
+  // Register hypotheses: every value of THRESHOLD, ERASE_MASK or a counter that the port history allows. The
+  // erasure flags follow a served THRESHOLD write a few edges late, and never if a core reset clears it first, so
+  // each hypothesis also keeps the value that the flags at the ports use. ERASE_MASK reaches the flags exactly
+  // FLAG_LAG edges after it changes, so its hypotheses carry the values after the last edges instead.
+  localparam int FLAG_LAG = 3;
+
   typedef struct {
     longint value;
     longint visible;
+    longint trail[FLAG_LAG];
     bit pending;
     bit has_read;
     longint read_value;
@@ -353,11 +367,16 @@ module decoder_top_tb;
 
   class register_states;
     hypothesis_t states[$];
+    longint field;
+    int lag;
 
-    function new(longint value);
+    function new(longint value, longint field = 15, int lag = 0);
       hypothesis_t state;
+      this.field = field;
+      this.lag = lag;
       state.value = value;
       state.visible = value;
+      foreach (state.trail[i]) state.trail[i] = value;
       state.pending = 0;
       state.has_read = 0;
       state.read_value = 0;
@@ -369,13 +388,19 @@ module decoder_top_tb;
       return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : value;
     endfunction
 
+    static function bit same_trail(hypothesis_t first, hypothesis_t second);
+      foreach (first.trail[i])
+        if (first.trail[i] != second.trail[i]) return 0;
+      return 1;
+    endfunction
+
     function void merge();
       hypothesis_t merged[$];
       foreach (states[i]) begin
         int found = -1;
         foreach (merged[j])
           if (merged[j].value == states[i].value && merged[j].visible == states[i].visible
-              && merged[j].pending == states[i].pending
+              && same_trail(merged[j], states[i]) && merged[j].pending == states[i].pending
               && merged[j].has_read == states[i].has_read
               && (!states[i].has_read || merged[j].read_value == states[i].read_value))
             found = j;
@@ -391,12 +416,16 @@ module decoder_top_tb;
       hypothesis_t next[$];
       foreach (states[i]) begin
         hypothesis_t state = states[i];
+        if (lag > 0) begin
+          for (int j = lag - 1; j > 0; j--) state.trail[j] = state.trail[j - 1];
+          state.trail[0] = state.value;
+        end
         if (state.pending && serve) begin
           hypothesis_t served = state;
           served.pending = 0;
           served.serve_time = serve_time;
           if (write) begin
-            served.value = counter ? saturate(data + increment) : (data & 15);
+            served.value = counter ? saturate(data + increment) : (data & field);
           end else begin
             served.has_read = 1;
             served.read_value = state.value;
@@ -412,7 +441,9 @@ module decoder_top_tb;
 
       // Counters are seen as they are. THRESHOLD reaches the flags at this edge or a later one.
       foreach (next[i])
-        if (counter || reset) begin
+        if (lag > 0) begin
+          next[i].visible = next[i].trail[lag - 1];
+        end else if (counter || reset) begin
           next[i].visible = next[i].value;
         end else if (next[i].visible != next[i].value) begin
           hypothesis_t seen = next[i];
@@ -431,11 +462,14 @@ module decoder_top_tb;
       merge();
     endfunction
 
-    // Keep what the acknowledge allows: served before it, with the data that it returned, and seen at the ports
-    function bit resolve(bit write, longint result, realtime ack_time);
+    // Keep what the acknowledge allows: served before it, with the data that it returned, and seen at the ports.
+    // A lagged register must have been served by settle_time, so that the first word after the acknowledge
+    // takes it.
+    function bit resolve(bit write, longint result, realtime ack_time, realtime settle_time);
       hypothesis_t kept[$];
       foreach (states[i])
-        if (!states[i].pending && states[i].serve_time < ack_time && states[i].visible == states[i].value
+        if (!states[i].pending && states[i].serve_time < ack_time
+            && (lag > 0 ? states[i].serve_time <= settle_time : states[i].visible == states[i].value)
             && (write || (states[i].has_read && states[i].read_value == result))) begin
           hypothesis_t state = states[i];
           state.has_read = 0;
@@ -489,9 +523,22 @@ module decoder_top_tb;
 
   register_states counters[STREAMS];
   register_states threshold;
+  register_states erase_mask;
+
+  // Sum rule: the flags of each stream seen at the ports and the sum of its counter's reads
+  longint flags_seen[STREAMS];
+  longint reads_total[STREAMS];
+
+  // Flags at the ports by edge, for the switch checks of mask writes
+  localparam int FLAG_RING = 256;
+
+  bit seen_valid[FLAG_RING];
+  bit [31:0] seen_erasure[FLAG_RING];
+  int masked_flags = 0;
 
   initial begin
     threshold = new(0);
+    erase_mask = new(0, 'hFFFF, FLAG_LAG);
     foreach (counters[stream]) counters[stream] = new(0);
   end
 
@@ -500,6 +547,7 @@ module decoder_top_tb;
   function automatic int address_target(int address);
     if (address == ADDRESS_ID) return TARGET_ID;
     if (address == ADDRESS_THRESHOLD) return TARGET_THRESHOLD;
+    if (address == ADDRESS_ERASE_MASK) return TARGET_ERASE_MASK;
     if (address >= ADDRESS_ERASURES && address < ADDRESS_ERASURES + 4 * STREAMS && address % 4 == 0)
       return (address - ADDRESS_ERASURES) / 4;
     return TARGET_NONE;
@@ -507,24 +555,29 @@ module decoder_top_tb;
 
   function automatic register_states target_states();
     if (request_target == TARGET_THRESHOLD) return threshold;
+    if (request_target == TARGET_ERASE_MASK) return erase_mask;
     if (request_target >= 0 && request_target < STREAMS) return counters[request_target];
     return null;
   endfunction
 
   function automatic string target_name();
     if (request_target == TARGET_THRESHOLD) return "THRESHOLD";
+    if (request_target == TARGET_ERASE_MASK) return "ERASE_MASK";
     if (request_target >= 0 && request_target < STREAMS) return $sformatf("ERASURES(%0d)", request_target);
     return $sformatf("address %02h", request_address);
   endfunction
 
   function automatic void resolve_request();
     register_states states = target_states();
+    realtime settle_time = edge_time(edge_after(ack_rise_time) - FLAG_LAG);
     request_result = csr_rdata;
     if (request_write && request_result != 0)
       fail($sformatf("write to %02h acknowledged with csr_rdata %08h", request_address, request_result));
+    if (!request_write && request_target >= 0 && request_target < STREAMS)
+      reads_total[request_target] += longint'(request_result);
     if (states != null) begin
       string reads = states.describe_reads(ack_rise_time);
-      if (!states.resolve(request_write, longint'(request_result), ack_rise_time)) begin
+      if (!states.resolve(request_write, longint'(request_result), ack_rise_time, settle_time)) begin
         if (request_write) fail($sformatf("%s write acknowledged before any edge could serve it", target_name()));
         else fail($sformatf("%s read returned %0h, the model allows%s", target_name(), request_result, reads));
       end
@@ -621,6 +674,8 @@ module decoder_top_tb;
     bit [223:0] want_data;
     bit [127:0] want_reliability;
     hypothesis_t kept[$];
+    hypothesis_t kept_masks[$];
+    bit mask_fits[int];
 
     if (outputs_cleared(index)) begin
       want_valid = 0;
@@ -642,14 +697,32 @@ module decoder_top_tb;
                          want_data[DATA_BITS * step +: DATA_BITS], want_reliability[4 * step +: 4]));
     end
 
-    // Erasure flags under every THRESHOLD the port history allows
-    foreach (threshold.states[i])
-      if (out_erasure === erasure_flags(out_valid, out_reliability, int'(threshold.states[i].visible)))
-        kept.push_back(threshold.states[i]);
-    if (kept.size() == 0)
-      fail($sformatf("edge %0d out_erasure %08h, THRESHOLD may be%s", index, out_erasure, threshold.describe()));
-    else
+    // Erasure flags under every THRESHOLD and ERASE_MASK that the port history allows
+    foreach (threshold.states[i]) begin
+      bit fits = 0;
+      foreach (erase_mask.states[j])
+        if (out_erasure === erasure_flags(out_valid, out_reliability, int'(threshold.states[i].visible),
+                                          16'(erase_mask.states[j].visible))) begin
+          fits = 1;
+          mask_fits[j] = 1;
+        end
+      if (fits) kept.push_back(threshold.states[i]);
+    end
+    if (kept.size() == 0) begin
+      fail($sformatf("edge %0d out_erasure %08h, THRESHOLD may be%s, ERASE_MASK%s", index, out_erasure,
+                     threshold.describe(), erase_mask.describe()));
+    end else begin
       threshold.states = kept;
+      foreach (erase_mask.states[j])
+        if (mask_fits.exists(j)) kept_masks.push_back(erase_mask.states[j]);
+      erase_mask.states = kept_masks;
+    end
+    seen_valid[index % FLAG_RING] = out_valid === 1'b1;
+    seen_erasure[index % FLAG_RING] = out_erasure;
+    if (threshold.states.size() == 1 && erase_mask.states.size() == 1 && out_valid === 1'b1)
+      masked_flags += $countones(erasure_flags(1, out_reliability, int'(threshold.states[0].visible))
+                                 & ~erasure_flags(1, out_reliability, int'(threshold.states[0].visible),
+                                                  16'(erase_mask.states[0].visible)));
 
     // Order, latency and decoding of valid words
     if (out_valid === 1'b1) begin
@@ -797,11 +870,14 @@ module decoder_top_tb;
             && next_time < request_serve_limit && !core_blocked(next);
     for (int stream = 0; stream < STREAMS; stream++) begin
       int increment = (index >= check_start) ? int'(out_erasure[stream]) + int'(out_erasure[stream + STREAMS]) : 0;
+      flags_seen[stream] += increment;
       counters[stream].advance(increment, 1, serve && request_target == stream, request_write,
                                longint'(request_data), next_time, reset);
     end
     threshold.advance(0, 0, serve && request_target == TARGET_THRESHOLD, request_write, longint'(request_data),
                       next_time, reset);
+    erase_mask.advance(0, 0, serve && request_target == TARGET_ERASE_MASK, request_write, longint'(request_data),
+                       next_time, reset);
 
     // Transit path: exactly two edges
     if (index >= tx_check_start
@@ -1100,7 +1176,8 @@ module decoder_top_tb;
     wait_reg_ready();
     csr_read(ADDRESS_ID, id);
     survivor_steps = id[7:0];
-    if (id[31:8] != ID_PREFIX[31:8] || survivor_steps < 12 || survivor_steps > 24 || survivor_steps % 2 != 0) begin
+    if (id[31:8] != ID_PREFIX[31:8]) fail($sformatf("ID %08h, expected %06hNN", id, ID_PREFIX[31:8]));
+    if (survivor_steps < 12 || survivor_steps > 24 || survivor_steps % 2 != 0) begin
       fail($sformatf("ID %08h", id));
       survivor_steps = 16;
     end
@@ -1238,8 +1315,8 @@ module decoder_top_tb;
     if (model.metric_wraps() < 16 * 50) fail($sformatf("only %0d path metric wraps", model.metric_wraps()));
   endtask
 
-  int unmapped_addresses[19] = '{'h01, 'h02, 'h03, 'h05, 'h08, 'h0C, 'h10, 'h3C, 'h3F, 'h41, 'h42, 'h43,
-                                 'h7F, 'h80, 'h84, 'hBC, 'hC0, 'hFC, 'hFF};
+  int unmapped_addresses[21] = '{'h01, 'h02, 'h03, 'h05, 'h09, 'h0A, 'h0B, 'h0C, 'h10, 'h3C, 'h3F, 'h41, 'h42,
+                                 'h43, 'h7F, 'h80, 'h84, 'hBC, 'hC0, 'hFC, 'hFF};
 
   task automatic run_registers();
     bit [31:0] value;
@@ -1844,6 +1921,342 @@ module decoder_top_tb;
     if (value != 5) fail($sformatf("THRESHOLD read %0d at the end, expected 5", value));
   endtask
 
+  // With THRESHOLD at 15 every valid step is flagged unless masked, so each output word shows the mask that it
+  // took. The flags must switch once, at s + 3 for a serve edge s between the sample of csr_req and the rise
+  // of csr_ack. Called as the write's handshake ends, before the next request.
+  localparam int SWITCH_MARGIN = 8;
+
+  int mask_switches = 0;
+  int switch_offset_least = NEVER;
+  int switch_offset_most = -1;
+
+  function automatic void check_mask_switch(bit [15:0] previous, bit [15:0] written);
+    int first_serve = edge_after(request_sample_time);
+    int last_serve = edge_after(ack_rise_time) - 1;
+    int last_old = -1;
+    int first_new = NEVER;
+    bit [31:0] old_flags = {~previous, ~previous};
+    bit [31:0] new_flags = {~written, ~written};
+
+    if (previous == written) return;
+    for (int index = first_serve + 3 - SWITCH_MARGIN; index <= last_serve + 3 + SWITCH_MARGIN; index++) begin
+      int slot = index % FLAG_RING;
+      if (!seen_valid[slot]) continue;
+      if (seen_erasure[slot] == old_flags) begin
+        if (first_new != NEVER)
+          fail($sformatf("edge %0d flags %08h of ERASE_MASK %04h after those of %04h at edge %0d", index,
+                         seen_erasure[slot], previous, written, first_new));
+        last_old = index;
+      end else if (seen_erasure[slot] == new_flags) begin
+        if (first_new == NEVER) first_new = index;
+      end else begin
+        fail($sformatf("edge %0d flags %08h while ERASE_MASK goes from %04h to %04h at THRESHOLD 15", index,
+                       seen_erasure[slot], previous, written));
+      end
+    end
+
+    if (last_old < 0 || first_new == NEVER) begin
+      fail($sformatf("ERASE_MASK %04h to %04h: no valid words on both sides of the switch", previous, written));
+    end else if (first_new < first_serve + 3 || last_old > last_serve + 2) begin
+      fail($sformatf("ERASE_MASK %04h to %04h: flags switched between edges %0d and %0d, the write was served at %0d to %0d",
+                     previous, written, last_old, first_new, first_serve, last_serve));
+    end else if (first_new == last_old + 1) begin
+      int offset = first_new - 3 - first_serve;
+      mask_switches++;
+      if (offset < switch_offset_least) switch_offset_least = offset;
+      if (offset > switch_offset_most) switch_offset_most = offset;
+    end
+  endfunction
+
+  task automatic mask_store(bit [15:0] previous, bit [31:0] data);
+    csr_store(ADDRESS_ERASE_MASK, data);
+    check_mask_switch(previous, data[15:0]);
+  endtask
+
+  task automatic mask_expect(bit [15:0] expected, string when);
+    bit [31:0] value;
+    csr_read(ADDRESS_ERASE_MASK, value);
+    if (value != 32'(expected)) fail($sformatf("ERASE_MASK read %08h %s, expected %04h", value, when, expected));
+  endtask
+
+  // Mostly random bits, with the ends of the range and single streams among them; bits 31:16 are noise
+  function automatic bit [31:0] random_mask();
+    bit [31:0] data = 32'(random64());
+    case (random_below(6))
+      0: data[15:0] = '0;
+      1: data[15:0] = '1;
+      2: data[15:0] = 16'(1) << random_below(STREAMS);
+      default: ;
+    endcase
+    return data;
+  endfunction
+
+  localparam int MASK_ROUNDS = 48;
+
+  int other_addresses[9] = '{'h00, 'h04, 'h09, 'h0A, 'h0B, 'h0C, 'h18, 'h88, 'hC8};
+
+  bit [15:0] directed_masks[12] = '{16'h0001, 16'h0000, 16'hFFFF, 16'h8001, 16'h5555, 16'hAAAA, 16'h0000,
+                                    16'h1248, 16'hFFFE, 16'h7FFF, 16'h0100, 16'h0000};
+
+  task automatic run_mask();
+    bit [31:0] value;
+    bit [15:0] mask = '0;
+
+    // Register: reset value, bits 31:16, other addresses
+    mask_expect(0, "after reset");
+    csr_store(ADDRESS_ERASE_MASK, 32'hFFFF_0000);
+    mask_expect(0, "after writing FFFF0000");
+    csr_store(ADDRESS_ERASE_MASK, 32'h1234_A5C3);
+    mask_expect(16'hA5C3, "after writing 1234A5C3");
+    foreach (other_addresses[i]) begin
+      csr_store(other_addresses[i], (other_addresses[i] == ADDRESS_THRESHOLD) ? 32'h9 : 32'hFFFF_FFFF);
+      mask_expect(16'hA5C3, $sformatf("after a write to %02h", other_addresses[i]));
+    end
+    csr_store(ADDRESS_ERASE_MASK, 32'hFFFF_FFFF);
+    mask_expect(16'hFFFF, "after writing FFFFFFFF");
+    csr_read(ADDRESS_THRESHOLD, value);
+    if (value != 9) fail($sformatf("THRESHOLD read %08h after ERASE_MASK writes, expected 9", value));
+
+    // Writes against words in flight at full rate, the specification's example first
+    csr_store(ADDRESS_THRESHOLD, 15);
+    csr_store(ADDRESS_ERASE_MASK, 0);
+    mask = '0;
+    valid_mode = VALID_ALL;
+    noise_mode = NOISE_GAUSSIAN;
+    noise_sigma_tenths = 50;
+    wait_cycles(latency_limit + 10);
+    foreach (directed_masks[i]) begin
+      mask_store(mask, {16'(random64()), directed_masks[i]});
+      mask = directed_masks[i];
+      wait_cycles(random_below(6));
+    end
+
+    // Back to back with THRESHOLD: the mask first, then THRESHOLD first
+    mask_store(mask, 32'h0000_00FF);
+    csr_store(ADDRESS_THRESHOLD, 0);
+    wait_cycles(20);
+    csr_store(ADDRESS_THRESHOLD, 15);
+    mask_store(16'h00FF, 32'h0000_FF00);
+    mask = 16'hFF00;
+    csr_store(ADDRESS_THRESHOLD, 5);
+    csr_store(ADDRESS_ERASE_MASK, 32'h0000_0F0F);
+    wait_cycles(5);
+    csr_store(ADDRESS_ERASE_MASK, 32'h0000_F0F0);
+    csr_store(ADDRESS_THRESHOLD, 8);
+    wait_cycles(5);
+    csr_store(ADDRESS_THRESHOLD, 15);
+    mask_store(16'hF0F0, 0);
+    mask = '0;
+
+    // Clearing reads of the stream that a write masks or unmasks, in either order. A masked stream counts
+    // nothing, so its second read returns 0.
+    csr_read(ADDRESS_ERASURES + 4 * 3, value);
+    mask_store(mask, 32'h0000_0008);
+    wait_cycles(10);
+    csr_read(ADDRESS_ERASURES + 4 * 3, value);
+    if (value == 0) fail("ERASURES(3) read 0 after flags that left before the mask took effect");
+    csr_read(ADDRESS_ERASURES + 4 * 3, value);
+    if (value != 0) fail($sformatf("ERASURES(3) read %08h while masked, expected 0", value));
+    mask_store(16'h0008, 32'h0000_0208);
+    csr_read(ADDRESS_ERASURES + 4 * 9, value);
+    csr_read(ADDRESS_ERASURES + 4 * 9, value);
+    if (value != 0) fail($sformatf("ERASURES(9) read %08h while masked, expected 0", value));
+    mask_store(16'h0208, 32'h0000_0200);
+    csr_read(ADDRESS_ERASURES + 4 * 3, value);
+    if (value == 0) fail("ERASURES(3) read 0 after a write that unmasked it");
+    csr_read(ADDRESS_ERASURES + 4 * 9, value);
+    if (value != 0) fail($sformatf("ERASURES(9) read %08h while masked, expected 0", value));
+    mask_store(16'h0200, 0);
+    mask = '0;
+    wait_cycles(10);
+    csr_read(ADDRESS_ERASURES + 4 * 9, value);
+    if (value == 0) fail("ERASURES(9) read 0 after a write that unmasked it");
+
+    // Random masks, THRESHOLD values and reads in mid-traffic at 19 valid words in 20
+    valid_mode = VALID_PERIODIC;
+    valid_period = 20;
+    noise_sigma_tenths = 45;
+    csr_store(ADDRESS_THRESHOLD, 6);
+    repeat (MASK_ROUNDS) begin
+      wait_cycles(random_below(30));
+      case (random_below(10))
+        0, 1, 2, 3, 4, 5: csr_store(ADDRESS_ERASE_MASK, random_mask());
+        6: csr_read(ADDRESS_ERASE_MASK, value);
+        7, 8: csr_read(ADDRESS_ERASURES + 4 * random_below(STREAMS), value);
+        default: csr_store(ADDRESS_THRESHOLD, 3 + random_below(7));
+      endcase
+    end
+    csr_store(ADDRESS_ERASE_MASK, 32'h0000_8421);
+    drain();
+
+    // Sum rule, once the last read follows the last flag
+    for (int stream = 0; stream < STREAMS; stream++) csr_read(ADDRESS_ERASURES + 4 * stream, value);
+    for (int stream = 0; stream < STREAMS; stream++)
+      if (reads_total[stream] != flags_seen[stream])
+        fail($sformatf("ERASURES(%0d) reads add up to %0d, the ports showed %0d flags", stream,
+                       reads_total[stream], flags_seen[stream]));
+
+    $display("mask switches placed at s + 3: %0d, serve edge %0d to %0d edges after the sample of csr_req",
+             mask_switches, switch_offset_least, switch_offset_most);
+    $display("flags withheld by the mask: %0d; flags seen at the ports: %0d in stream 0, %0d in stream 3",
+             masked_flags, flags_seen[0], flags_seen[3]);
+    if (mask_switches < $size(directed_masks)) fail($sformatf("only %0d mask switches placed", mask_switches));
+    if (masked_flags == 0) fail("no flag was withheld by the mask");
+  endtask
+
+  // Core reset and register port reset against ERASE_MASK writes
+  task automatic run_mask_reset();
+    bit [31:0] value;
+    bit completed;
+    int served = 0;
+    int cleared = 0;
+    int kept = 0;
+    int offsets = int'(3 * reg_period / clk_period);
+
+    valid_mode = VALID_ALL;
+    noise_mode = NOISE_GAUSSIAN;
+    noise_sigma_tenths = 50;
+
+    // A write served before a core reset is cleared by it
+    csr_store(ADDRESS_THRESHOLD, 15);
+    csr_store(ADDRESS_ERASE_MASK, 32'h0000_C3A5);
+    wait_cycles(30);
+    core_reset(CORE_RESET_CYCLES);
+    wait_core_ready();
+    mask_expect(0, "after a core reset");
+
+    // A write raised while rst_n is low, or as it rises, waits and is served in the first cycle that the core
+    // serves. In odd rounds a read of ERASE_MASK goes first and returns the cleared value.
+    for (int round = 0; round < 8; round++) begin
+      bit [15:0] written = 16'h1357 * 16'(round + 1);
+      csr_store(ADDRESS_THRESHOLD, 15);
+      csr_store(ADDRESS_ERASE_MASK, 32'h0000_0F0F);
+      wait_cycles(20 + 3 * round);
+      fork
+        core_reset(CORE_RESET_CYCLES);
+        begin
+          if (round < 6) begin
+            @(negedge rst_n);
+            wait_cycles(4 + 2 * round);
+          end else begin
+            @(posedge rst_n);
+            if (round == 7) @(negedge reg_clk);
+          end
+          if (round % 2) begin
+            csr_transfer(0, ADDRESS_ERASE_MASK, '0, 0, value, completed);
+            if (value != 0) fail($sformatf("ERASE_MASK read %08h before the first write after a core reset", value));
+          end
+          csr_transfer(1, ADDRESS_ERASE_MASK, {16'hFFFF, written}, 0, value, completed);
+          if (!completed) fail($sformatf("ERASE_MASK write across a core reset in round %0d not completed", round));
+        end
+      join
+      mask_expect(written, $sformatf("after a write raised across a core reset in round %0d", round));
+      csr_read(ADDRESS_THRESHOLD, value);
+      if (value != 0) fail($sformatf("THRESHOLD read %08h after a core reset, expected 0", value));
+      csr_store(ADDRESS_THRESHOLD, 15);
+      wait_cycles(latency + 10);
+      csr_read(ADDRESS_ERASURES + 4 * round, value);
+    end
+
+    // A core reset in each clk cycle of a write: served before k + 3 and cleared, or served after the reset
+    measure_transfer(3);
+    $display("core reset at each of %0d clk cycles of an ERASE_MASK write", transfer_cycles);
+    for (int offset = 0; offset < transfer_cycles; offset++) begin
+      bit [15:0] written = 16'h0F00 ^ 16'(offset * 16'h0111 + 1);
+      csr_store(ADDRESS_THRESHOLD, 15);
+      csr_store(ADDRESS_ERASE_MASK, 32'h0000_0180);
+      wait_cycles(8);
+      fork
+        csr_access(1, ADDRESS_ERASE_MASK, {16'hA5A5, written}, 3, value, completed);
+        begin
+          while (host_state != HOST_WAIT_ACK) @(negedge clk);
+          wait_cycles(offset);
+          core_reset(CORE_RESET_CYCLES);
+        end
+      join
+      if (!completed) fail($sformatf("ERASE_MASK write with a core reset at offset %0d was not completed", offset));
+      wait_core_ready();
+      csr_read(ADDRESS_ERASE_MASK, value);
+      if (value == 32'(written)) served++;
+      else if (value == 0) cleared++;
+      else fail($sformatf("ERASE_MASK read %08h after a core reset at offset %0d, expected 0 or %04h", value,
+                          offset, written));
+    end
+    $display("ERASE_MASK writes met by a core reset: %0d served after it, %0d cleared by it", served, cleared);
+
+    // reg_rst_n falls in each clk cycle between the acceptance of a write and its earliest acknowledge, in the
+    // first half with a host that clears its outputs as it falls. The write is served as given or not at all.
+    csr_store(ADDRESS_THRESHOLD, 15);
+    csr_store(ADDRESS_ERASE_MASK, 32'h0000_00FF);
+    wait_cycles(40);
+    served = 0;
+    for (int round = 0; round < 2 * offsets; round++) begin
+      int offset = round % offsets;
+      bit [15:0] written = 16'hA000 | 16'(round + 1);
+      host_shares_reset = round < offsets;
+      fork
+        csr_access(1, ADDRESS_ERASE_MASK, {16'h5A5A, written}, 0, value, completed);
+        begin
+          while (host_state != HOST_WAIT_ACK || !request_sampled || $realtime < request_sample_time) @(negedge clk);
+          repeat (offset) @(negedge clk);
+          #(clk_period / 4);
+          reg_rst_n = 0;
+          #(REG_RESET_CYCLES * reg_period);
+          reg_rst_n = 1;
+        end
+      join
+      if (completed) fail($sformatf("ERASE_MASK write acknowledged across a register port reset at offset %0d", offset));
+      wait_reg_ready();
+      csr_read(ADDRESS_ERASE_MASK, value);
+      if (value == 32'(written)) begin
+        served++;
+        csr_store(ADDRESS_ERASE_MASK, 32'h0000_00FF);
+      end else if (value == 32'h0000_00FF) begin
+        kept++;
+      end else begin
+        fail($sformatf("ERASE_MASK read %08h after a register port reset at offset %0d, expected 00ff or %04h",
+                       value, offset, written));
+        csr_store(ADDRESS_ERASE_MASK, 32'h0000_00FF);
+      end
+      wait_cycles(10);
+    end
+    host_shares_reset = 0;
+    $display("ERASE_MASK writes cut by a register port reset: %0d served, %0d not served", served, kept);
+
+    // A host outside reg_rst_n holds the write through the reset, and the port takes it again at f0 + 2
+    for (int round = 0; round < 4; round++) begin
+      bit [31:0] data = {16'h3C3C, 16'h0C30 ^ 16'(round)};
+      @(negedge reg_clk);
+      while (csr_ack !== 1'b0 || host_state != HOST_IDLE) @(negedge reg_clk);
+      csr_write = 1;
+      csr_addr = ADDRESS_ERASE_MASK;
+      csr_wdata = data;
+      csr_req = 1;
+      open_request(1, ADDRESS_ERASE_MASK, data);
+      repeat (4 * round) @(negedge clk);
+      reg_reset(REG_RESET_CYCLES);
+      while (request_live) @(negedge clk);
+      open_request(1, ADDRESS_ERASE_MASK, data);
+      csr_complete(0, value, completed);
+      if (!completed) fail($sformatf("ERASE_MASK write held through a register port reset in round %0d not completed",
+                                     round));
+      mask_expect(data[15:0], $sformatf("after a write held through a register port reset in round %0d", round));
+      csr_store(ADDRESS_ERASE_MASK, 32'h0000_00FF);
+    end
+
+    // reg_rst_n alone leaves ERASE_MASK and the flags that follow it
+    csr_store(ADDRESS_ERASE_MASK, 32'h0000_3C3C);
+    wait_cycles(10);
+    reg_reset(REG_RESET_CYCLES);
+    wait_reg_ready();
+    wait_cycles(10);
+    mask_expect(16'h3C3C, "after a register port reset alone");
+    csr_read(ADDRESS_THRESHOLD, value);
+    if (value != 15) fail($sformatf("THRESHOLD read %08h after a register port reset alone, expected 15", value));
+    drain();
+    for (int stream = 0; stream < STREAMS; stream += 3) csr_read(ADDRESS_ERASURES + 4 * stream, value);
+  endtask
+
   // Watchdog
 
   initial begin
@@ -1883,12 +2296,18 @@ module decoder_top_tb;
       "extreme": run_extreme();
       "registers": run_registers();
       "core_reset": run_core_reset();
-      "reg_reset": run_reg_reset();
+      "reg_reset": begin
+        run_reg_reset();
+        run_reg_reset_write();
+      end
       "core_reset_csr": run_core_reset_csr();
       "both_resets": run_both_resets();
       "reliability": run_reliability();
       "gap": run_gap();
-      "reg_reset_write": run_reg_reset_write();
+      "mask": begin
+        run_mask();
+        run_mask_reset();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
