diff --git a/tb/merbabu_ske_tb.sv b/tb/merbabu_ske_tb.sv
index 38fa20a..08424c3 100644
--- a/tb/merbabu_ske_tb.sv
+++ b/tb/merbabu_ske_tb.sv
@@ -215,6 +215,7 @@ module merbabu_ske_tb;
   int slot_cycle  [$];
   int slot_kind   [$];
   int slot_vector [$];
+  int slot_high_from = -1;
 
   // bursts in progress, oldest first
   int           burst_s    [$];
@@ -281,6 +282,8 @@ module merbabu_ske_tb;
   bit          reset_event      = 1'b0;
   bit          terminator_allowed = 1'b0;
   int          terminators_seen = 0;
+  int          out_words_moved  = 0;
+  int          out_words_at_reset = 0;
 
   // complete responses, oldest first
   logic [32:0] rsp_words [$];
@@ -686,7 +689,7 @@ module merbabu_ske_tb;
       void'(slot_kind.pop_front());
       void'(slot_vector.pop_front());
     end
-    slot_start = pulse;
+    slot_start = pulse || (slot_high_from >= 0 && cycle >= slot_high_from);
 
     if (window_first.size() > 0 && cycle >= window_first[0]) begin
       row = cycle - window_first[0];
@@ -934,6 +937,7 @@ module merbabu_ske_tb;
 
   function automatic void receive_word(logic [32:0] word);
     if (trace) $display("%0t out %h", $time, word);
+    out_words_moved = out_words_moved + 1;
     if (out_packet.size() == 0) out_header_cycle = smp_cycle;
     out_packet.push_back(word);
     if (out_packet[0][31:24] == OP_RECORD && out_packet.size() == 9 && !word[32]) begin
@@ -1034,11 +1038,17 @@ module merbabu_ske_tb;
     void'(tx_cycle.pop_front());
   endfunction
 
+  // The streams stop from the second clk_mgmt edge of a reset, so the last
+  // word to move is the one offered after the first. At power-on the stream
+  // registers are unknown until their reset has been clocked in, and the
+  // check waits two more edges.
   function automatic void check_reset_windows();
     if (!rst_smp_n || !rst_mgmt_n) begin
       rel_armed = 1'b0;
-      if (mgmt_low_edges >= 4 && (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0)) begin
-        fail($sformatf("pkt_in_ready %b, pkt_out_valid %b while in reset", pkt_in_ready, pkt_out_valid));
+      if (mgmt_low_edges == 1) out_words_at_reset = out_words_moved;
+      if (mgmt_low_edges >= (mgmt_checks_on ? 2 : 4) && (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0)) begin
+        fail($sformatf("pkt_in_ready %b, pkt_out_valid %b after clk_mgmt edge %0d of a reset", pkt_in_ready,
+                       pkt_out_valid, mgmt_low_edges));
       end
     end else if (rel_edges < 2) begin
       if (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0) begin
@@ -2523,6 +2533,209 @@ module merbabu_ske_tb;
     expect_outcome(1'b1, "second burst after rst_smp_n during a held burst");
   endtask
 
+  // ==========================================================================
+  // Test: rst_smp_n against the last word of a response
+  // ==========================================================================
+
+  localparam int SWEEP_RESETS   = 24;
+  localparam int RESPONSE_WORDS = 17;
+  localparam int TRIGGER_WORDS  = 8;
+
+  // READ_REG of the first 16 registers, returning at the clk_mgmt edge at
+  // which word TRIGGER_WORDS of the response moves
+  task automatic sweep_request(output logic [7:0] tag, output int base);
+    int edges;
+
+    base = out_words_moved;
+    tag  = new_tag();
+    cmd.push_back(header_word(OP_READ_REG, tag, REG_ID));
+    cmd.push_back(RESPONSE_WORDS - 1);
+    send_command();
+    edges = 0;
+    while (out_words_moved < base + TRIGGER_WORDS) begin
+      @(posedge mgmt_clock);
+      edges++;
+      if (edges > 3000) fail("READ_REG of 16 registers not answered");
+    end
+  endtask
+
+  task automatic test_reset_sweep();
+    logic [7:0] tag;
+    int         base;
+    int         edges;
+    int         moved;
+    int         whole;
+    int         cut;
+    int         due;
+    real        offset;
+    string      side;
+    string      where;
+
+    power_on_reset();
+
+    // The sweep is placed from the calibration, so the response must flow
+    // one word a cycle from word TRIGGER_WORDS to its last.
+    for (int i = 0; i < 2; i++) begin
+      sweep_request(tag, base);
+      edges = 0;
+      while (out_words_moved < base + RESPONSE_WORDS) begin
+        @(posedge mgmt_clock);
+        edges++;
+        if (edges > 200) fail("READ_REG response of 16 registers not completed");
+      end
+      if (edges != RESPONSE_WORDS - TRIGGER_WORDS) begin
+        fail($sformatf("last %0d words of a READ_REG response took %0d clk_mgmt cycles, so the sweep cannot be placed",
+                       RESPONSE_WORDS - TRIGGER_WORDS, edges));
+      end
+      expect_response("READ_REG of 16 registers", response_header(OP_READ_REG, tag, ST_OK, 16), 16);
+      check_registers("READ_REG of 16 registers", REG_ID, 16, 1'b1, 32'h0);
+    end
+
+    // Falls step by a fifth of a clk_mgmt period and sit half a step off the
+    // clk_mgmt edges, so none meets an edge.
+    whole = 0;
+    cut   = 0;
+    due   = 0;
+    for (int i = 0; i < SWEEP_RESETS; i++) begin
+      offset = MGMT_PERIOD_NS * (4.5 - i) / 5.0;
+      where  = $sformatf("reset %0d of the sweep", i);
+      if (offset < 0.0) side = "before";
+      else side = "after";
+      $display("%s: rst_smp_n falls %0.1f ns %s the edge that offers the last word", where,
+               offset < 0.0 ? -offset : offset, side);
+      sweep_request(tag, base);
+      #((RESPONSE_WORDS - TRIGGER_WORDS - 1) * MGMT_PERIOD_NS + offset);
+      pulse_resets(1'b1, 1'b0);
+      moved = out_words_at_reset - base;
+
+      take_response(3000);
+      if (got[0][31:0] !== response_header(OP_READ_REG, tag, ST_OK, 16)) begin
+        fail($sformatf("%s: response header %h", where, got[0][31:0]));
+      end
+      if (got[got.size()-1][31:0] === TERMINATOR) begin
+        if (moved >= RESPONSE_WORDS || got.size() != moved + 1) begin
+          fail($sformatf("%s: response of %0d words ended by the terminator, %0d words moved by the reset edge",
+                         where, got.size() - 1, moved));
+        end
+        void'(got.pop_back());
+        check_registers(where, REG_ID, got.size() - 1, 1'b1, 32'h0);
+        cut++;
+        $display("%s: %0d words moved by the reset edge, response cut after %0d data words", where, moved,
+                 got.size() - 1);
+      end else begin
+        if (got.size() != RESPONSE_WORDS || moved < RESPONSE_WORDS) begin
+          fail($sformatf("%s: response of %0d words ended without the terminator, %0d words moved by the reset edge",
+                         where, got.size(), moved));
+        end
+        check_registers(where, REG_ID, 16, 1'b1, 32'h0);
+        whole++;
+        $display("%s: %0d words moved by the reset edge, response whole", where, moved);
+      end
+      if (moved == RESPONSE_WORDS - 1) due++;
+
+      reg_read(REG_ID, 1);
+      check_registers($sformatf("after %s", where), REG_ID, 1, 1'b0, 0);
+    end
+
+    $display("reset sweep: %0d resets, %0d responses whole, %0d cut, %0d with the last word offered at the reset edge",
+             SWEEP_RESETS, whole, cut, due);
+    if (whole == 0 || cut == 0 || due == 0) fail("the reset sweep did not straddle the last word of the response");
+  endtask
+
+  // ==========================================================================
+  // Test: slot_start held high while CONTROL.enable is 0
+  // ==========================================================================
+
+  localparam int STROBE_ROW   = 37;
+  localparam int STROBE_SLACK = 64;
+
+  int exchange_limit  [4];
+  int exchange_cycles [4];
+
+  // Four commands sent together on one reference row: read, write, read
+  // again and a READ_REG of ID. Each response must end within its limit,
+  // counted in clk_smp cycles from the command.
+  task automatic row_exchange(string where, logic [63:0] held_row, logic [63:0] written_row);
+    string      names [4] = '{"READ_MEM", "WRITE_MEM", "READ_MEM after the write", "READ_REG ID"};
+    logic [7:0] tags  [4];
+    string      what;
+    int         issue;
+
+    issue = smp_cycle;
+    tags[0] = new_tag();
+    cmd.push_back(header_word(OP_READ_MEM, tags[0], memory_address(0, STROBE_ROW)));
+    cmd.push_back(32'd1);
+    send_command();
+    tags[1] = new_tag();
+    cmd.push_back(header_word(OP_WRITE_MEM, tags[1], memory_address(0, STROBE_ROW)));
+    cmd.push_back(written_row[31:0]);
+    cmd.push_back(written_row[63:32]);
+    send_command();
+    tags[2] = new_tag();
+    cmd.push_back(header_word(OP_READ_MEM, tags[2], memory_address(0, STROBE_ROW)));
+    cmd.push_back(32'd1);
+    send_command();
+    tags[3] = new_tag();
+    cmd.push_back(header_word(OP_READ_REG, tags[3], REG_ID));
+    cmd.push_back(32'd1);
+    send_command();
+
+    for (int i = 0; i < 4; i++) begin
+      while (rsp_length.size() == 0) begin
+        @(negedge smp_clock);
+        if (smp_cycle > issue + exchange_limit[i]) begin
+          fail($sformatf("%s: %s not answered within %0d clk_smp cycles", where, names[i], exchange_limit[i]));
+        end
+      end
+      what = $sformatf("%s: %s", where, names[i]);
+      case (i)
+        0, 2:    expect_response(what, response_header(OP_READ_MEM, tags[i], ST_OK, 1), 2);
+        1:       expect_response(what, response_header(OP_WRITE_MEM, tags[i], ST_OK, 1), 0);
+        default: expect_response(what, response_header(OP_READ_REG, tags[i], ST_OK, 1), 1);
+      endcase
+      exchange_cycles[i] = got_end_cycle - issue;
+      if (exchange_cycles[i] > exchange_limit[i]) begin
+        fail($sformatf("%s: %s answered after %0d clk_smp cycles, limit %0d", where, names[i], exchange_cycles[i],
+                       exchange_limit[i]));
+      end
+      if ((i == 0 || i == 2) && {got[2][31:0], got[1][31:0]} !== ((i == 0) ? held_row : written_row)) begin
+        fail($sformatf("%s: reference row %0d reads %h%h, expected %h", where, STROBE_ROW, got[2][31:0], got[1][31:0],
+                       (i == 0) ? held_row : written_row));
+      end
+      if (i == 3 && got[1][31:0] !== BLOCK_ID) fail($sformatf("%s: ID %h", where, got[1][31:0]));
+    end
+  endtask
+
+  task automatic test_strobe_disabled();
+    logic [63:0] loaded;
+    int          held_from;
+
+    load_vectors("workload");
+    power_on_reset();
+    run_load();
+    reg_write(REG_CONTROL, 32'h2);
+    loaded = {readback_mem[2 + 2*STROBE_ROW][31:0], readback_mem[1 + 2*STROBE_ROW][31:0]};
+
+    // Limits from an idle block. Each allows STROBE_SLACK clk_smp cycles more
+    // than the idle time, which covers the phase of the two clocks.
+    for (int i = 0; i < 4; i++) exchange_limit[i] = 4000;
+    row_exchange("idle block", loaded, 64'h5EED_0037_0000_A5A5);
+    $display("idle block: responses end %0d, %0d, %0d and %0d clk_smp cycles after the commands",
+             exchange_cycles[0], exchange_cycles[1], exchange_cycles[2], exchange_cycles[3]);
+    for (int i = 0; i < 4; i++) exchange_limit[i] = exchange_cycles[i] + STROBE_SLACK;
+
+    // slot_start high in every cycle from here to the end
+    held_from      = smp_cycle + 4;
+    slot_high_from = held_from;
+    wait_until_cycle(held_from + 10);
+    row_exchange("slot_start held high", 64'h5EED_0037_0000_A5A5, 64'h0000_5A5A_C0DE_0037);
+    $display("slot_start high from cycle %0d: responses end %0d, %0d, %0d and %0d clk_smp cycles after the commands",
+             held_from, exchange_cycles[0], exchange_cycles[1], exchange_cycles[2], exchange_cycles[3]);
+
+    reg_read(REG_STATUS, 3);
+    check_registers("slot_start held high with CONTROL.enable 0", REG_STATUS, 3, 1'b1, 32'h0);
+  endtask
+
   // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
@@ -2569,14 +2782,24 @@ module merbabu_ske_tb;
         test_case("saturation", 1'b0);
       end
       "random_ready": test_case("workload", 1'b1);
-      "memories":     test_memories();
-      "rst_smp":      test_rst_smp();
+      // Sign-off allows twelve runs, so the strobe and the stream sweep
+      // share the runs of the memories and of rst_smp alone.
+      "memories": begin
+        test_memories();
+        test_strobe_disabled();
+      end
+      "rst_smp": begin
+        test_rst_smp();
+        test_reset_sweep();
+      end
       "rst_mgmt":     test_rst_mgmt();
       "rst_both":     test_rst_both();
       "collisions":   test_collisions();
       "hold":         test_hold();
       "hold_timing":  test_hold_timing();
       "hold_resets":  test_hold_resets();
+      "reset_sweep":  test_reset_sweep();
+      "strobe_disabled": test_strobe_disabled();
       default:        fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_test();
