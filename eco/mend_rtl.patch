--- a/rtl/ske_packet.sv
+++ b/rtl/ske_packet.sv
@@ -44,6 +44,7 @@ module ske_packet (
   logic        out_empty;
   logic [32:0] out_word;
   logic        out_load;
+  logic        out_valid;
   logic        out_open;
   logic        out_terminate;
 
@@ -131,14 +132,17 @@ module ske_packet (
   // output stream, clk_mgmt
   // ---------------------------------------------------------------------------
 
-  assign out_load = ~link_rst_mgmt & (~pkt_out_valid | pkt_out_ready);
-  assign out_pop  = out_load & ~out_terminate & ~out_empty;
+  // The port shows valid only while the link is out of reset, so no word
+  // moves in the cycle in which the register is being cleared.
+  assign pkt_out_valid = out_valid & ~link_rst_mgmt;
+  assign out_load      = ~link_rst_mgmt & (~pkt_out_valid | pkt_out_ready);
+  assign out_pop       = out_load & ~out_terminate & ~out_empty;
 
   always_ff @(posedge clk_mgmt) begin
     if (link_rst_mgmt) begin
-      pkt_out_valid <= 1'b0;
+      out_valid <= 1'b0;
     end else if (out_load) begin
-      pkt_out_valid <= out_terminate | ~out_empty;
+      out_valid <= out_terminate | ~out_empty;
     end
   end
 
--- a/rtl/ske_sequencer.sv
+++ b/rtl/ske_sequencer.sv
@@ -146,11 +146,12 @@ module ske_sequencer (
 
   // An access starts only between bursts and takes four cycles: go, macro
   // read, read register, acknowledge. Tap-table accesses wait for u_coefgen.
+  // A strobe that enable ignores starts no burst, so it holds no access back.
   logic       mem_active;
   logic       mem_start;
   logic [1:0] mem_stage;
 
-  assign mem_start = mem_req && !mem_active && !busy && !strobe;
+  assign mem_start = mem_req && !mem_active && !busy && !(strobe && cfg_enable);
 
   always_ff @(posedge clk) begin
     if (rst) begin
