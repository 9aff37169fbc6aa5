// ============================================================================
// fourstate_tb.sv : known control outputs after reset from X
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real SMP_PERIOD_NS  = 0.8889;
  localparam real MGMT_PERIOD_NS = 4.0;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  CHECK_CYCLES   = 400;
  localparam int  REPORT_LIMIT   = 4;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  // Every register of the design starts unknown. Only the ports are driven.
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
  logic         pkt_out_ready = 1'b1;

  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  // The phases keep the clk_smp and clk_mgmt edges apart.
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
  // Checks
  // ==========================================================================

  typedef enum int {
    COEF_VALID, COEF_DELAY, COEF_TAPS, COEF_GAIN, COEF_PHASE,
    PKT_IN_READY, PKT_OUT_VALID, PKT_OUT_LAST, SCAN_OUT, OUTPUTS
  } output_t;

  string names [OUTPUTS] = '{
    "coef_valid", "coef_delay", "coef_taps", "coef_gain", "coef_phase",
    "pkt_in_ready", "pkt_out_valid", "pkt_out_last", "scan_out"
  };

  int errors  [OUTPUTS];
  int samples [OUTPUTS];
  bit checking = 1'b0;

  function automatic logic [255:0] value_of(output_t port);
    case (port)
      COEF_VALID:    return coef_valid;
      COEF_DELAY:    return coef_delay;
      COEF_TAPS:     return coef_taps;
      COEF_GAIN:     return coef_gain;
      COEF_PHASE:    return coef_phase;
      PKT_IN_READY:  return pkt_in_ready;
      PKT_OUT_VALID: return pkt_out_valid;
      PKT_OUT_LAST:  return pkt_out_last;
      default:       return scan_out;
    endcase
  endfunction

  // coef_valid must also stay low, since no burst is started.
  function automatic void check(output_t port);
    logic [255:0] value = value_of(port);

    samples[port]++;
    if ($isunknown(value) || (port == COEF_VALID && value != 0)) begin
      if (errors[port] < REPORT_LIMIT) begin
        $display("CHECK FAILED %s = %0h at %0t", names[port], value, $realtime);
      end
      errors[port]++;
    end
  endfunction

  // Each output is sampled at the falling edge of its own clock.
  always @(negedge clk_smp) begin
    if (checking) begin
      for (int port = COEF_VALID; port <= COEF_PHASE; port++) check(output_t'(port));
    end
  end

  always @(negedge clk_mgmt) begin
    if (checking) begin
      for (int port = PKT_IN_READY; port <= SCAN_OUT; port++) check(output_t'(port));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  initial begin
    automatic int ready_cycle = -1;

    $timeformat(-9, 3, " ns", 0);

    // Start state
    // Shown for the record only, since a port may be known before reset.
    @(negedge clk_smp);
    for (int port = 0; port < OUTPUTS; port++) begin
      $display("%s at %0t: %s", names[port], $realtime,
               $isunknown(value_of(output_t'(port))) ? "unknown" : "known");
    end

    // Both resets are held for the shortest time that the interface allows.
    repeat (RESET_CYCLES) @(posedge clk_mgmt);
    @(negedge clk_mgmt);
    rst_smp_n  = 1'b1;
    rst_mgmt_n = 1'b1;
    checking   = 1'b1;
    $display("resets released at %0t", $realtime);

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk_mgmt);
      if (ready_cycle < 0 && pkt_in_ready === 1'b1) ready_cycle = cycle;
    end
    checking = 1'b0;

    // Summary
    for (int port = 0; port < OUTPUTS; port++) begin
      if (samples[port] == 0) errors[port]++;
      $display("%s: %0d samples, %0d failed, %s", names[port], samples[port], errors[port],
               errors[port] == 0 ? "pass" : "FAIL");
      if (errors[port] == 0) passed++; else failed++;
    end
    $display("pkt_in_ready rose %0d clk_mgmt cycles after the release", ready_cycle);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("four-state reset test failed");
    $finish;
  end

endmodule
