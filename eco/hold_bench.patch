diff --git a/design.json b/design.json
index 2a55360..748c3df 100644
--- a/design.json
+++ b/design.json
@@ -70,13 +70,13 @@
       "+test=rst_smp",
       "+test=rst_mgmt",
       "+test=rst_both +seed=3",
-      "+test=iq_skew",
-      "+test=delay_edges",
+      "+test=delay_cases",
       "+test=imbalance_limits",
-      "+test=lead_max",
       "+test=collisions",
       "+test=random_ready +seed=7",
-      "+test=walk"
+      "+test=hold",
+      "+test=hold_timing",
+      "+test=hold_resets"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/merbabu_ske_tb.sv b/tb/merbabu_ske_tb.sv
index bfc8eb9..38fa20a 100644
--- a/tb/merbabu_ske_tb.sv
+++ b/tb/merbabu_ske_tb.sv
@@ -43,12 +43,15 @@ module merbabu_ske_tb;
   localparam int REG_SCORE           = 'h0C;
   localparam int REG_SCRATCH         = 'h14;
 
-  localparam logic [31:0] BLOCK_ID   = 32'h534B_4501;
-  localparam logic [31:0] TERMINATOR = 32'hEE00_0000;
+  localparam logic [31:0] BLOCK_ID     = 32'h534B_4502;
+  localparam logic [31:0] TERMINATOR   = 32'hEE00_0000;
+  localparam logic [31:0] CONTROL_MASK = 32'h0000_0007;
+  localparam int          HOLD_BIT     = 2;
 
   localparam int SLOT_ACCEPT = 0;
   localparam int SLOT_DROP   = 1;
   localparam int SLOT_IGNORE = 2;
+  localparam int SLOT_PROBE  = 3;
 
   localparam int OUT_HIGH   = 0;
   localparam int OUT_RANDOM = 1;
@@ -199,6 +202,14 @@ module merbabu_ske_tb;
   logic [31:0] m_results [0:11];
   int          m_half      = 0;
   int          m_next_half = 0;
+  bit          m_delivered = 1'b0;
+
+  // CONTROL write under way, and the outcome of the last delivery
+  bit          control_pending = 1'b0;
+  logic [31:0] control_next    = '0;
+  bit          last_kept       = 1'b0;
+  bit          last_either     = 1'b0;
+  int          kept_sets       = 0;
 
   // slot pulses to drive
   int slot_cycle  [$];
@@ -388,7 +399,7 @@ module merbabu_ske_tb;
         address   = int'(load_mem[i][15:0]);
         in_packet = (load_mem[i][31:24] == OP_WRITE_REG);
       end else begin
-        if (address + index == REG_CONTROL) load_control = load_mem[i][31:0] & 32'h3;
+        if (address + index == REG_CONTROL) load_control = load_mem[i][31:0] & CONTROL_MASK;
         if (address + index == REG_LEAD)    load_lead    = lead_stored(load_mem[i][31:0]);
         index++;
       end
@@ -420,6 +431,7 @@ module merbabu_ske_tb;
     for (int i = 0; i < 12; i++) m_results[i] = 32'h0;
     m_half      = 0;
     m_next_half = 0;
+    m_delivered = 1'b0;
     burst_s.delete();
     burst_p.delete();
     burst_v.delete();
@@ -565,9 +577,10 @@ module merbabu_ske_tb;
                      burst_s[0], burst_p[0]));
     end
     if (latency > latency_worst) latency_worst = latency;
-    if (vector >= 0) compare_coefficients(word, burst_want[0], vector);
+    check_delivery(word, burst_want[0], vector);
 
     coef_held       = word;
+    m_delivered     = 1'b1;
     coef_sets       = coef_sets + 1;
     last_coef_cycle = smp_cycle;
     coef_cycles.push_back(smp_cycle);
@@ -594,6 +607,31 @@ module merbabu_ske_tb;
     void'(burst_want.pop_front());
   endfunction
 
+  // Hold acts once a set has gone out since the last rst_smp_n. While a
+  // CONTROL write that changes hold is under way, either set may come.
+  function automatic void check_delivery(logic [311:0] word, logic [311:0] want, int vector);
+    bit hold_old;
+    bit hold_new;
+
+    hold_old = m_control[HOLD_BIT] && m_delivered;
+    hold_new = (control_pending ? control_next[HOLD_BIT] : m_control[HOLD_BIT]) && m_delivered;
+    last_either = (hold_old != hold_new);
+    if (last_either) begin
+      last_kept = (word === coef_held);
+      if (!last_kept && vector >= 0) compare_coefficients(word, want, vector);
+    end else if (hold_old) begin
+      last_kept = 1'b1;
+      if (word !== coef_held) begin
+        fail($sformatf("coefficient outputs changed at coef_valid while hold acts (case %s burst %0d)", case_name,
+                       vector));
+      end
+    end else begin
+      last_kept = 1'b0;
+      if (vector >= 0) compare_coefficients(word, want, vector);
+    end
+    if (last_kept) kept_sets = kept_sets + 1;
+  endfunction
+
   function automatic void compare_coefficients(logic [311:0] got_word, logic [311:0] want, int vector);
     if (got_word === want) return;
     for (int t = 0; t < 4; t++) begin
@@ -634,6 +672,7 @@ module merbabu_ske_tb;
       pulse = 1'b1;
       case (slot_kind[0])
         SLOT_ACCEPT: accept_burst(cycle, slot_vector[0]);
+        SLOT_PROBE: ;
         SLOT_DROP: begin
           // A pulse in the coef_valid cycle may or may not be counted in that burst's record.
           m_dropped_bursts = m_dropped_bursts + 1;
@@ -1079,11 +1118,16 @@ module merbabu_ske_tb;
     tag = new_tag();
     cmd.push_back(header_word(OP_WRITE_REG, tag, address));
     cmd.push_back(value);
+    if (address == REG_CONTROL) begin
+      control_pending = 1'b1;
+      control_next    = value & CONTROL_MASK;
+    end
     send_command();
     expect_response($sformatf("WRITE_REG %s", register_name(address)),
                     response_header(OP_WRITE_REG, tag, ST_OK, 1), 0);
+    control_pending = 1'b0;
     case (address)
-      REG_CONTROL: m_control = value & 32'h3;
+      REG_CONTROL: m_control = value & CONTROL_MASK;
       REG_LEAD:    m_lead    = lead_stored(value);
       REG_SCRATCH: m_scratch = value;
       default: ;
@@ -1558,7 +1602,7 @@ module merbabu_ske_tb;
       send_command();
       expect_response($sformatf("WRITE_REG of %0d words from ID", words),
                       response_header(OP_WRITE_REG, tag, (words > 64) ? ST_LENGTH : ST_ADDRESS, 3), 0);
-      m_control = cmd_word(words, REG_CONTROL) & 32'h3;
+      m_control = cmd_word(words, REG_CONTROL) & CONTROL_MASK;
       m_lead    = lead_stored(cmd_word(words, REG_LEAD));
       m_scratch = cmd_word(words, REG_SCRATCH);
       reg_read(REG_ID, REG_COUNT);
@@ -2135,6 +2179,350 @@ module merbabu_ske_tb;
     $display("DROPPED_RECORDS %0d after %0d bursts behind a held response", m_dropped_records, bursts);
   endtask
 
+  // ==========================================================================
+  // Test: coefficient hold
+  // ==========================================================================
+
+  function automatic void expect_outcome(bit kept, string where);
+    if (last_either) fail($sformatf("%s: a CONTROL write was under way at coef_valid", where));
+    if (last_kept != kept) begin
+      fail($sformatf("%s: coefficient outputs %s, expected them %s", where,
+                     last_kept ? "kept" : "took the burst's set", kept ? "kept" : "to take the burst's set"));
+    end
+  endfunction
+
+  // A burst scheduled now, with a CONTROL write in its middle
+  task automatic burst_with_write(int vector, logic [31:0] value);
+    int start;
+    int sets;
+
+    start = smp_cycle + 24;
+    if (start <= last_coef_cycle + 1) start = last_coef_cycle + 2;
+    sets = coef_sets;
+    schedule_slot(start, SLOT_ACCEPT, vector);
+    wait_until_cycle(start + int'(m_lead) + latency_measured / 2);
+    reg_write(REG_CONTROL, value);
+    wait_coef_sets(sets + 1);
+    reg_read(REG_STATUS, 17);
+    check_registers($sformatf("after burst of vector %0d with CONTROL written %h", vector, value), REG_STATUS, 17,
+                    1'b1, {30'h0, m_half[0], 1'b0});
+  endtask
+
+  task automatic test_hold();
+    logic [31:0] written [8] = '{32'h4, 32'hFFFF_FFFB, 32'hFFFF_FFFF, 32'hFFFF_FFF8, 32'h5, 32'h6, 32'h1, 32'h2};
+    logic [31:0] read    [8] = '{32'h4, 32'h3, 32'h7, 32'h0, 32'h5, 32'h6, 32'h1, 32'h2};
+    int          first;
+    int          spacing;
+    int          bursts;
+    int          sets_base;
+    int          kept_base;
+    int          strict;
+    int          changes;
+    bit          status_ok;
+
+    load_vectors("workload");
+    power_on_reset();
+
+    // identifier and CONTROL read-back
+    reg_read(REG_ID, 2);
+    if (got[1][31:0] !== 32'h534B_4502) fail($sformatf("ID %h, expected 534b4502", got[1][31:0]));
+    check_registers("reset values", REG_ID, 2, 1'b0, 0);
+    for (int i = 0; i < 8; i++) begin
+      reg_write(REG_CONTROL, written[i]);
+      reg_read(REG_CONTROL, 1);
+      if (got[1][31:0] !== read[i]) begin
+        fail($sformatf("CONTROL written %h reads %h, expected %h", written[i], got[1][31:0], read[i]));
+      end
+    end
+
+    // hold written before the first delivery after power-on
+    run_load();
+    reg_write(REG_CONTROL, 32'h7);
+    run_burst(0);
+    expect_outcome(1'b0, "first delivery after power-on with hold set");
+    run_burst(1);
+    expect_outcome(1'b1, "second burst with hold set");
+    run_burst(2);
+    expect_outcome(1'b1, "third burst with hold set");
+
+    // cleared between bursts
+    reg_write(REG_CONTROL, 32'h3);
+    run_burst(3);
+    expect_outcome(1'b0, "first burst after hold was cleared");
+    reg_write(REG_CONTROL, 32'h5);
+    run_burst(4);
+    expect_outcome(1'b1, "burst held with telemetry off");
+    reg_write(REG_CONTROL, 32'h3);
+    run_burst(5);
+    expect_outcome(1'b0, "burst after hold was cleared with telemetry off");
+
+    // set and cleared in the middle of a burst
+    burst_with_write(6, 32'h7);
+    expect_outcome(1'b1, "hold set during a burst");
+    burst_with_write(7, 32'h3);
+    expect_outcome(1'b0, "hold cleared during a burst");
+
+    // back-to-back bursts, hold changed at random points
+    wait_records(2000);
+    bursts    = 24;
+    spacing   = int'(m_lead) + latency_measured + 128;
+    sets_base = coef_sets;
+    kept_base = kept_sets;
+    strict    = 0;
+    changes   = 0;
+    first     = smp_cycle + 32;
+    for (int b = 0; b < bursts; b++) schedule_slot(first + b*spacing, SLOT_ACCEPT, b % case_bursts);
+    for (int b = 0; b < bursts; b++) begin
+      if (random_below(4) != 0) begin
+        wait_until_cycle(first + b*spacing + random_below(spacing));
+        reg_write(REG_CONTROL, m_control ^ (32'h1 << HOLD_BIT));
+        changes++;
+      end
+      wait_coef_sets(sets_base + b + 1);
+      if (!last_either) strict++;
+      reg_read(REG_STATUS, 17);
+      status_ok = (got_cycle < first + (b + 1)*spacing);
+      check_registers($sformatf("after burst %0d of back-to-back traffic", b), REG_STATUS, 17, status_ok,
+                      {30'h0, m_half[0], 1'b0});
+    end
+    $display("back-to-back traffic: %0d bursts, %0d hold changes, %0d held, %0d decided without a write under way",
+             bursts, changes, kept_sets - kept_base, strict);
+    if (kept_sets - kept_base < 4 || bursts - (kept_sets - kept_base) < 4 || strict < bursts / 2) begin
+      fail("back-to-back traffic gave too few held or delivered sets to test hold");
+    end
+
+    // cleared after the traffic
+    reg_write(REG_CONTROL, 32'h3);
+    run_burst(1);
+    expect_outcome(1'b0, "burst after the traffic with hold cleared");
+  endtask
+
+  // ==========================================================================
+  // Test: timing of a CONTROL write against a delivery
+  // ==========================================================================
+
+  localparam int SWEEP_PAIRS  = 60;
+  localparam int SWEEP_WINDOW = 24;
+  localparam int STROBE_DELAY = 1;
+  localparam int HOLD_LEAD    = 2;
+
+  int control_lag  = 0;
+  int sweep_vector = 0;
+
+  // The cycle from which a CONTROL write acts is read from its enable bit.
+  // Burst A runs with enable cleared from its start and slot_start high in
+  // each of its last cycles up to P + L, and the write under test sets enable
+  // again, so DROPPED_BURSTS counts the pulses from that cycle on. A pulse
+  // passes the strobe register before enable gates it, so it counts by the
+  // enable of the next cycle. P + L is placed against a clk_mgmt edge some
+  // 500 cycles ahead, whose clk_smp cycle follows from the two periods.
+  task automatic timing_point(bit hold_after, int target, int window, output int offset);
+    int          sets;
+    int          issue_mgmt;
+    int          issue;
+    int          q;
+    int          s;
+    int          dropped;
+    int          acted;
+    bit          kept;
+    bit          kept_want;
+
+    sets = coef_sets;
+    @(negedge mgmt_clock);
+    issue_mgmt = mgmt_cycle + 2*SWEEP_PAIRS;
+    issue      = smp_cycle + int'(2.0 * SWEEP_PAIRS * MGMT_PERIOD_NS / smp_period_ns);
+    q = issue + control_lag - target;
+    s = q - latency_measured - int'(m_lead);
+    schedule_slot(s, SLOT_ACCEPT, sweep_vector);
+    sweep_vector = (sweep_vector + 1) % case_bursts;
+    for (int c = q - window + 1; c <= q; c++) schedule_slot(c, SLOT_PROBE, -1);
+
+    wait_until_cycle(s + 1);
+    reg_write(REG_CONTROL, {29'h0, !hold_after, 2'b00});
+    if (smp_cycle >= q - window) fail("CONTROL.enable was not cleared before the first probe pulse");
+    while (mgmt_cycle < issue_mgmt) @(negedge mgmt_clock);
+    issue = smp_cycle;
+    reg_write(REG_CONTROL, {29'h0, hold_after, 2'b01});
+    wait_coef_sets(sets + 1);
+    kept = last_kept;
+
+    reg_read(REG_DROPPED_BURSTS, 1);
+    dropped = int'(got[1][31:0]) - int'(m_dropped_bursts);
+    if (dropped < 0 || dropped > window) begin
+      fail($sformatf("DROPPED_BURSTS rose by %0d over %0d probe pulses", dropped, window));
+    end
+    m_dropped_bursts = m_dropped_bursts + dropped;
+    acted   = q + 1 + STROBE_DELAY - dropped;
+    offset  = acted - q;
+    kept_want = (acted <= q - HOLD_LEAD) ? hold_after : !hold_after;
+    if (kept != kept_want) begin
+      fail($sformatf("hold written %0d, acting from P + L %s %0d: outputs %s, expected %s", hold_after,
+                     offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, kept ? "kept" : "new",
+                     kept_want ? "kept" : "new"));
+    end
+    $display("hold written %0d, acting from P + L %s %0d (%0d cycles after the command): outputs %s", hold_after,
+             offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, acted - issue, kept ? "kept" : "new");
+    if (dropped > 0 && dropped < window) control_lag = acted - issue;
+
+    reg_read(REG_ID, REG_COUNT);
+    check_registers("after a timing point", REG_ID, REG_COUNT, 1'b1, {30'h0, m_half[0], 1'b0});
+    run_burst(sweep_vector);
+    sweep_vector = (sweep_vector + 1) % case_bursts;
+    expect_outcome(hold_after, "burst after a timing point");
+  endtask
+
+  task automatic test_hold_timing();
+    int targets [7] = '{-5, -4, -3, -2, -1, 0, 2};
+    int offset;
+    int tries;
+    bit seen [2][2];
+
+    load_vectors("workload");
+    power_on_reset();
+    run_load();
+    reg_write(REG_CONTROL, 32'h1);
+    run_burst(sweep_vector);
+    sweep_vector = (sweep_vector + 1) % case_bursts;
+
+    // the first point finds how long a write takes to act
+    timing_point(1'b1, -120, 200, offset);
+    if (offset <= -198 || offset > 0) fail("the first CONTROL write acted outside its probe window");
+
+    // Targets on both sides of the last cycle that decides, both ways. The
+    // time a write takes drifts by a few cycles with the clock phase, so the
+    // two edge targets are tried again until they are hit.
+    seen = '{'{0, 0}, '{0, 0}};
+    foreach (targets[i]) begin
+      for (int hold_after = 1; hold_after >= 0; hold_after--) begin
+        tries = 0;
+        do begin
+          timing_point(hold_after[0], targets[i], SWEEP_WINDOW, offset);
+          tries++;
+        end while ((targets[i] == -HOLD_LEAD || targets[i] == 1 - HOLD_LEAD) && offset != targets[i] && tries < 4);
+        if (offset == -HOLD_LEAD)    seen[hold_after][0] = 1'b1;
+        if (offset == 1 - HOLD_LEAD) seen[hold_after][1] = 1'b1;
+      end
+    end
+    for (int h = 0; h < 2; h++) begin
+      if (!seen[h][0] || !seen[h][1]) begin
+        fail($sformatf("no write of hold %0d acted exactly from P + L - %0d and from P + L - %0d", h, HOLD_LEAD,
+                       HOLD_LEAD - 1));
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Test: coefficient hold across resets
+  // ==========================================================================
+
+  // A minimum-length reset with CONTROL read as soon as the streams allow
+  task automatic hold_reset(bit smp, bit mgmt, string what);
+    logic [7:0] tag;
+    int         released;
+
+    wait_records(2000);
+    assert_resets(smp, mgmt);
+    #(RESET_NS / 2.0);
+    tag = new_tag();
+    cmd.push_back(header_word(OP_READ_REG, tag, REG_CONTROL));
+    cmd.push_back(32'd1);
+    send_command();
+    #(RESET_NS / 2.0);
+    release_resets();
+    released = mgmt_cycle;
+    expect_response($sformatf("READ_REG CONTROL after %s", what), response_header(OP_READ_REG, tag, ST_OK, 1), 1);
+    if (got[1][31:0] !== m_control) fail($sformatf("CONTROL %h after %s, expected %h", got[1][31:0], what, m_control));
+    $display("CONTROL %h after %s, answered %0d clk_mgmt cycles after the release", got[1][31:0], what,
+             mgmt_cycle - released);
+    if (burst_p.size() == 0) begin
+      reg_read(REG_ID, REG_COUNT);
+      check_registers($sformatf("after %s", what), REG_ID, REG_COUNT, 1'b1, {30'h0, m_half[0], 1'b0});
+    end
+  endtask
+
+  task automatic test_hold_resets();
+    int start;
+    int sets;
+
+    load_vectors("workload");
+    power_on_reset();
+    run_load();
+
+    // hold written before the first delivery after power-on
+    reg_write(REG_CONTROL, 32'h7);
+    run_burst(0);
+    expect_outcome(1'b0, "first delivery after power-on with hold set");
+    run_burst(1);
+    expect_outcome(1'b1, "second burst after power-on with hold set");
+
+    // rst_mgmt_n alone keeps hold and the delivered set
+    hold_reset(1'b0, 1'b1, "rst_mgmt_n alone");
+    run_burst(2);
+    expect_outcome(1'b1, "first burst after rst_mgmt_n alone");
+    reg_write(REG_CONTROL, 32'h3);
+    run_burst(3);
+    expect_outcome(1'b0, "first burst after hold was cleared");
+
+    // rst_smp_n alone clears both
+    reg_write(REG_CONTROL, 32'h7);
+    run_burst(4);
+    expect_outcome(1'b1, "burst before rst_smp_n alone");
+    hold_reset(1'b1, 1'b0, "rst_smp_n alone");
+    reg_write(REG_CONTROL, 32'h7);
+    run_burst(5);
+    expect_outcome(1'b0, "first delivery after rst_smp_n alone with hold set");
+    run_burst(6);
+    expect_outcome(1'b1, "second burst after rst_smp_n alone");
+
+    // both resets together
+    hold_reset(1'b1, 1'b1, "both resets");
+    reg_write(REG_CONTROL, 32'h7);
+    run_burst(7);
+    expect_outcome(1'b0, "first delivery after both resets with hold set");
+    run_burst(0);
+    expect_outcome(1'b1, "second burst after both resets");
+
+    // rst_mgmt_n after rst_smp_n, before the first delivery
+    hold_reset(1'b1, 1'b0, "rst_smp_n alone");
+    reg_write(REG_CONTROL, 32'h7);
+    hold_reset(1'b0, 1'b1, "rst_mgmt_n before the first delivery");
+    run_burst(1);
+    expect_outcome(1'b0, "first delivery after rst_smp_n and rst_mgmt_n");
+    run_burst(2);
+    expect_outcome(1'b1, "second burst after rst_smp_n and rst_mgmt_n");
+
+    // hold written during the first burst after rst_smp_n
+    hold_reset(1'b1, 1'b0, "rst_smp_n alone");
+    reg_write(REG_CONTROL, 32'h3);
+    burst_with_write(3, 32'h7);
+    expect_outcome(1'b0, "first delivery after rst_smp_n, hold set during the burst");
+    run_burst(4);
+    expect_outcome(1'b1, "second burst after rst_smp_n, hold set during the first");
+
+    // rst_mgmt_n during a held burst, which completes
+    start = smp_cycle + 24;
+    sets  = coef_sets;
+    schedule_slot(start, SLOT_ACCEPT, 5);
+    wait_until_cycle(start + int'(m_lead) + latency_measured / 4);
+    hold_reset(1'b0, 1'b1, "rst_mgmt_n during a burst");
+    wait_coef_sets(sets + 1);
+    expect_outcome(1'b1, "burst across rst_mgmt_n with hold set");
+    reg_read(REG_STATUS, 17);
+    check_registers("after a held burst across rst_mgmt_n", REG_STATUS, 17, 1'b1, {30'h0, m_half[0], 1'b0});
+
+    // rst_smp_n during a held burst, which is abandoned
+    start = smp_cycle + 24;
+    schedule_slot(start, SLOT_ACCEPT, 6);
+    wait_until_cycle(start + int'(m_lead) + latency_measured / 2);
+    hold_reset(1'b1, 1'b0, "rst_smp_n during a burst");
+    wait_until_cycle(start + 8 + LATENCY_LIMIT + 16);
+    reg_write(REG_CONTROL, 32'h7);
+    run_burst(7);
+    expect_outcome(1'b0, "first delivery after rst_smp_n during a held burst");
+    run_burst(0);
+    expect_outcome(1'b1, "second burst after rst_smp_n during a held burst");
+  endtask
+
   // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
@@ -2167,6 +2555,13 @@ module merbabu_ske_tb;
       "zero_power":   test_case("zero_power", 1'b0);
       "lead_max":     test_case("lead_max", 1'b0);
       "walk":         test_case("walk", 1'b0);
+      // Sign-off allows twelve runs, so the delay-search cases share one.
+      "delay_cases": begin
+        test_case("iq_skew", 1'b0);
+        test_case("delay_edges", 1'b0);
+        test_case("lead_max", 1'b0);
+        test_case("walk", 1'b0);
+      end
       "saturation":   test_case("saturation", 1'b0);
       // Sign-off allows twelve runs, so both ends of the imbalance share one.
       "imbalance_limits": begin
@@ -2179,6 +2574,9 @@ module merbabu_ske_tb;
       "rst_mgmt":     test_rst_mgmt();
       "rst_both":     test_rst_both();
       "collisions":   test_collisions();
+      "hold":         test_hold();
+      "hold_timing":  test_hold_timing();
+      "hold_resets":  test_hold_resets();
       default:        fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_test();
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 70b300d..41b1f0f 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -52,8 +52,9 @@ whole-sample delay then cancels the measured skew.
 2 Cases
 =======
 
-The cases below use a ``slot_start`` spacing of 1,024 cycles and enable both
-``CONTROL`` bits.
+The cases below use a ``slot_start`` spacing of 1,024 cycles, set ``CONTROL``
+bits 0 and 1 and leave the hold bit (bit 2) at 0. The bench's hold runs set
+hold themselves on the workload case, so hold needs no case of its own.
 
 .. table:: Cases
 
