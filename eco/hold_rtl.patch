--- a/rtl/merbabu_ske.sv
+++ b/rtl/merbabu_ske.sv
@@ -143,6 +143,7 @@
   logic         burst_dropped;
   logic         burst_done;
   logic         capture_half;
+  logic         coef_hold;
   logic [15:0]  res_latency;
 
   ske_packet u_packet (
@@ -202,6 +203,8 @@
     .burst_dropped (burst_dropped),
     .burst_done    (burst_done),
     .capture_half  (capture_half),
+    .coef_valid    (coef_valid),
+    .coef_hold     (coef_hold),
     .res_delays    (delays),
     .res_scores    (scores),
     .res_imbalance (imbalance),
@@ -369,6 +372,7 @@
     .clk        (clk_output),
     .rst        (rst_smp),
     .start      (imbalance_done),
+    .hold       (coef_hold),
     .delays     (delays),
     .imbalance  (imbalance),
     .mem_req    (table_req),
--- a/rtl/ske_coefgen.sv
+++ b/rtl/ske_coefgen.sv
@@ -6,6 +6,7 @@
   input  logic         clk,
   input  logic         rst,
   input  logic         start,
+  input  logic         hold,
   input  logic [31:0]  delays,
   input  logic [47:0]  imbalance,
   input  logic         mem_req,
@@ -141,6 +142,18 @@
     taps_waiting <= {table_register[62:0], taps_waiting[188:63]};
   end
 
+  // The register lies some 200 um from the command decoder, so hold reaches
+  // it through a register of its own, one cycle later.
+  logic hold_acting;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold_acting <= 1'b0;
+    end else begin
+      hold_acting <= hold;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       coef_delay <= '0;
@@ -150,7 +163,7 @@
       coef_valid <= 1'b0;
     end else begin
       coef_valid <= load;
-      if (load) begin
+      if (load && !hold_acting) begin
         coef_delay <= delay_next;
         coef_taps  <= {table_register[62:0], taps_waiting};
         coef_gain  <= {imbalance_held[35:24], imbalance_held[11:0]};
--- a/rtl/ske_command.sv
+++ b/rtl/ske_command.sv
@@ -29,13 +29,15 @@
   input  logic         burst_dropped,
   input  logic         burst_done,
   input  logic         capture_half,
+  input  logic         coef_valid,
+  output logic         coef_hold,
   input  logic [31:0]  res_delays,
   input  logic [67:0]  res_scores,
   input  logic [47:0]  res_imbalance,
   input  logic [15:0]  res_latency
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h534B_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h534B_4502;
 
   localparam logic [7:0] OP_WRITE_REG = 8'h01;
   localparam logic [7:0] OP_READ_REG  = 8'h02;
@@ -68,7 +70,8 @@
   // registers of the map
   // ---------------------------------------------------------------------------
 
-  logic [1:0]  control;
+  logic [2:0]  control;
+  logic        delivered;
   logic [7:0]  lead;
   logic [31:0] scratch;
   logic [31:0] burst_count;
@@ -462,12 +465,12 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      control <= 2'b10;
+      control <= 3'b010;
       lead    <= 8'd8;
       scratch <= 32'd0;
     end else if (register_write) begin
       if (address[0]) begin
-        control <= cmd_data[1:0];
+        control <= cmd_data[2:0];
       end
       if (address[1]) begin
         lead <= (cmd_data[7:2] == 6'd0) ? 8'd4 : cmd_data[7:0];
@@ -481,10 +484,22 @@
   assign cfg_enable = control[0];
   assign cfg_lead   = lead;
 
+  // Hold acts only once a set has reached the front-end, so the reset values
+  // are never held in its place.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      delivered <= 1'b0;
+    end else if (coef_valid) begin
+      delivered <= 1'b1;
+    end
+  end
+
+  assign coef_hold = control[2] & delivered;
+
   always_comb begin
     case (address[4:0])
       5'h00:   register_word = BLOCK_ID;
-      5'h01:   register_word = {30'd0, control};
+      5'h01:   register_word = {29'd0, control};
       5'h02:   register_word = {24'd0, lead};
       5'h03:   register_word = {29'd0, record_pending, capture_half, burst_busy};
       5'h04:   register_word = burst_count;
