// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS         = 16;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam real SMP_PERIOD_NS  = 0.8889;
  localparam real MGMT_PERIOD_NS = 4.0;
  localparam int  MARKER_BITS    = 4;
  localparam int  PATTERN_TAIL   = 64;
  localparam int  FLUSH_MARGIN   = 8;
  localparam int  GATE_CYCLES    = 32;
  localparam int  REPORT_LIMIT   = 4;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  logic         clk_smp       = 1'b0;
  logic         clk_mgmt      = 1'b0;
  logic         scan_clk      = 1'b0;
  logic         rst_smp_n     = 1'b0;
  logic         rst_mgmt_n    = 1'b0;

  logic [767:0] tap_data      = '0;
  logic         slot_start    = 1'b0;
  logic [11:0]  coef_delay;
  logic [251:0] coef_taps;
  logic [23:0]  coef_gain;
  logic [23:0]  coef_phase;
  logic         coef_valid;

  logic [31:0]  pkt_in_data   = '0;
  logic         pkt_in_last   = 1'b0;
  logic         pkt_in_valid  = 1'b0;
  logic         pkt_in_ready;
  logic [31:0]  pkt_out_data;
  logic         pkt_out_last;
  logic         pkt_out_valid;
  logic         pkt_out_ready = 1'b0;

  logic         scan_en       = 1'b1;
  logic         test_mode     = 1'b1;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  // The functional clocks keep running in test mode, where the clock
  // multiplexers must block them. Their phases keep every edge off the
  // scan_clk edges.
  initial begin
    #0.1;
    forever #(SMP_PERIOD_NS / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #0.3;
    forever #(MGMT_PERIOD_NS / 2.0) clk_mgmt = ~clk_mgmt;
  end

  initial begin
    #0.2;
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  merbabu_ske dut (
    .clk_smp       (clk_smp),
    .tap_data      (tap_data),
    .slot_start    (slot_start),
    .coef_delay    (coef_delay),
    .coef_taps     (coef_taps),
    .coef_gain     (coef_gain),
    .coef_phase    (coef_phase),
    .coef_valid    (coef_valid),
    .clk_mgmt      (clk_mgmt),
    .rst_smp_n     (rst_smp_n),
    .rst_mgmt_n    (rst_mgmt_n),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  logic [15:0]       chain_length [CHAINS];
  logic [CHAINS-1:0] inverted;
  int                longest;

  // Each SDFH stage passes its scan input on inverted at QN, so a chain of
  // odd length delivers the complement of what was shifted in.
  task automatic read_lengths();
    string path;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE with the chain lengths");
    end
    foreach (chain_length[chain]) chain_length[chain] = '0;
    $readmemh(path, chain_length);

    longest = 0;
    foreach (chain_length[chain]) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0) begin
        $fatal(1, "%s gives no length for chain %0d", path, chain);
      end
      inverted[chain] = chain_length[chain][0];
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Zeros, a marker of ones, then alternating bits. A chain one flop longer
  // or shorter moves the marker edges, which the alternating tail alone
  // would not show.
  function automatic logic stream_bit(int position);
    if (position < 0) return 1'b0;
    if (position < MARKER_BITS) return 1'b1;
    return 1'((position - MARKER_BITS) % 2);
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int shift_errors [CHAINS];
  int gate_errors  [CHAINS];
  int marker_shift [CHAINS];

  function automatic void expect_out(int chain, logic expected, string phase, ref int errors [CHAINS]);
    if (scan_out[chain] !== expected) begin
      if (errors[chain] < REPORT_LIMIT) begin
        $display("MISMATCH chain %0d, %s: scan_out %b, expected %b at %0t", chain, phase,
                 scan_out[chain], expected, $realtime);
      end
      errors[chain]++;
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  initial begin
    int shifts;

    $timeformat(-9, 1, " ns", 0);
    read_lengths();
    foreach (marker_shift[chain]) marker_shift[chain] = -1;

    // Flush
    // Every chain is filled with zeros, so that its whole content is known
    // before the pattern starts.
    scan_in = '0;
    repeat (longest + FLUSH_MARGIN) @(negedge scan_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_out(chain, inverted[chain], "after flush", shift_errors);
    end

    // Pattern
    // scan_in changes at the falling edge. The value captured at rising
    // edge k reaches scan_out at rising edge k + length - 1, so after
    // exactly length rising edges.
    shifts = longest + MARKER_BITS + PATTERN_TAIL;
    for (int k = 0; k <= shifts; k++) begin
      if (k > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          expect_out(chain, stream_bit(k - chain_length[chain]) ^ inverted[chain], "pattern",
                     shift_errors);
          if (marker_shift[chain] < 0 && (scan_out[chain] ^ inverted[chain]) === 1'b1) begin
            marker_shift[chain] = k;
          end
        end
      end
      if (k < shifts) scan_in = {CHAINS{stream_bit(k)}};
      @(negedge scan_clk);
    end

    // Ones at every output
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = ~inverted[chain];
    repeat (longest + FLUSH_MARGIN) @(negedge scan_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_out(chain, 1'b1, "filled with ones", gate_errors);
    end

    // Functional mode
    // The chains still hold ones at their ends, and scan_out must fall with
    // test_mode while the functional clocks take over.
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #0.1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_out(chain, 1'b0, "test_mode low", gate_errors);
    end
    repeat (GATE_CYCLES) begin
      @(negedge clk_mgmt);
      for (int chain = 0; chain < CHAINS; chain++) begin
        expect_out(chain, 1'b0, "test_mode low", gate_errors);
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (marker_shift[chain] != chain_length[chain]) shift_errors[chain]++;
      $display("chain %2d: %4d flops, %s, marker after %4d shifts, shift %s, gate %s", chain,
               chain_length[chain], inverted[chain] ? "inverting" : "true", marker_shift[chain],
               shift_errors[chain] == 0 ? "pass" : "FAIL", gate_errors[chain] == 0 ? "pass" : "FAIL");
      if (shift_errors[chain] == 0) passed++; else failed++;
      if (gate_errors[chain] == 0) passed++; else failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan shift test failed");
    $finish;
  end

endmodule
