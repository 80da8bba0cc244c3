--- a/rtl/ahlen_config.sv
+++ b/rtl/ahlen_config.sv
@@ -188,6 +188,8 @@
       write_word <= 128'd0;
     end else if (access_class && parse_cfg_read) begin
       write_word <= class_word;
+    end else if (parse_cfg_read) begin
+      write_word <= 128'd0;
     end else begin
       write_word <= parse_cfg_word;
     end
--- a/rtl/ahlen_encap.sv
+++ b/rtl/ahlen_encap.sv
@@ -198,6 +198,7 @@
   logic         capture_cfg_error;
   logic         capture_cfg_read;
   logic         capture_source_access;
+  logic         capture_hop_access;
   logic [127:0] capture_sid0;
   logic [127:0] capture_sid1;
   logic [127:0] capture_sid2;
@@ -235,7 +236,15 @@
     capture_carried <= fetch_carried;
     capture_cfg_error <= fetch_cfg_error;
     capture_cfg_read <= fetch_cfg_read;
-    capture_source_access <= fetch_source_access;
+    capture_source_access <= fetch_source_access && !fetch_cfg_target[0];
+  end
+
+  // The hop limit flag runs on the free clock, so that a metal-only change
+  // can build it from a spare flop of the ungated tree.
+  always_ff @(posedge clk) begin
+    if (capture_load) begin
+      capture_hop_access <= fetch_source_access && fetch_cfg_target[0];
+    end
   end
 
   ahlen_clock_gate u_capture_word_gate (
@@ -295,6 +304,23 @@
     end
   end
 
+  // HOP LIMIT REGISTER
+  // Written and read at the same point as the source address.
+  logic       hop_write;
+  logic       hop_read;
+  logic [7:0] hop_limit;
+
+  assign hop_write = context_load && capture_hop_access && !capture_cfg_read;
+  assign hop_read = capture_hop_access && capture_cfg_read;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      hop_limit <= 8'd64;
+    end else if (hop_write) begin
+      hop_limit <= capture_sid0[7:0];
+    end
+  end
+
   // HEADER FIELDS
   logic        two_sids;
   logic        three_sids;
@@ -351,6 +377,7 @@
   // lays it over the body between its coarse and fine stages.
   logic         fine_six;
   logic [127:0] read_word;
+  (* keep *) logic [511:0] header0_frozen;
   logic [511:0] header0_next;
   logic [399:0] header1_next;
 
@@ -359,11 +386,11 @@
 
   always_comb begin
     for (int p = 0; p < 64; p++) begin
-      header0_next[8*p +: 8] = fine_six ? header[(p+58)%64] : header[(p+62)%64];
+      header0_frozen[8*p +: 8] = fine_six ? header[(p+58)%64] : header[(p+62)%64];
     end
     for (int k = 0; k < 16; k++) begin
       if (!capture_hit) begin
-        header0_next[8*(18+k) +: 8] = read_word[127-8*k -: 8];
+        header0_frozen[8*(18+k) +: 8] = read_word[127-8*k -: 8];
       end
     end
     for (int p = 2; p < 6; p++) begin
@@ -377,6 +404,24 @@
     end
   end
 
+  // HOP LIMIT OVERLAY
+  // The first beat is built as in the base revision, with a hop limit of 64,
+  // and the hop limit byte and its read-back are laid over it. Kept apart,
+  // the base's header logic stays whole in the netlist, so that a metal-only
+  // change can take it as it stands.
+  always_comb begin
+    header0_next = header0_frozen;
+    if (capture_hit && !fine_six) begin
+      header0_next[8*23 +: 8] = hop_limit;
+    end
+    if (capture_hit && fine_six) begin
+      header0_next[8*27 +: 8] = hop_limit;
+    end
+    if (hop_read) begin
+      header0_next[8*33 +: 8] = hop_limit;
+    end
+  end
+
   // PACKET CONTEXT
   logic [5:0]  fine_shift;
   logic [5:0]  hit_shift;
--- a/rtl/ahlen_parser.sv
+++ b/rtl/ahlen_parser.sv
@@ -94,7 +94,7 @@
     if ((target == 8'h30) && (32'(index) < NUM_CLASSES)) begin
       target_ok = 1'b1;
     end
-    if ((target == 8'h31) && (index == 8'h00)) begin
+    if ((target == 8'h31) && (index[7:1] == 7'h00)) begin
       target_ok = 1'b1;
     end
   end
--- a/rtl/ahlen_resolver.sv
+++ b/rtl/ahlen_resolver.sv
@@ -154,13 +154,14 @@
     .gated_clk   (stage4_clk)
   );
 
-  // Only SID banks 0x20 to 0x23 and the source address 0x31 are local.
+  // Only SID banks 0x20 to 0x23 and target 0x31 are local. Index 1 of 0x31,
+  // the hop limit, is carried as local target 5.
   always_ff @(posedge stage4_clk) begin
     slot4_class <= parse_class;
     slot4_cfg_read <= parse_cfg_read;
     slot4_cfg_error <= parse_cfg_error;
     slot4_cfg_local <= !parse_cfg_error && ((parse_cfg_target[7:2] == 6'b001000) || (parse_cfg_target == 8'h31));
-    slot4_cfg_target <= (parse_cfg_target == 8'h31) ? 3'd4 : {1'b0, parse_cfg_target[1:0]};
+    slot4_cfg_target <= (parse_cfg_target == 8'h31) ? {2'b10, parse_cfg_index[0]} : {1'b0, parse_cfg_target[1:0]};
     slot4_cfg_index <= parse_cfg_index;
   end
 
