// ============================================================================
// fourstate_tb.sv : known outputs and registers after reset from X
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

  localparam logic [7:0]  OP_READ_REG    = 8'h02;
  localparam logic [31:0] CONTROL_RESET  = 32'h0000_0002;
  localparam logic [31:0] ID_RELEASE_1_3 = 32'h534B_4501;
  localparam logic [31:0] ID_RELEASE_1_4 = 32'h534B_4502;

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
  // Register reads
  // ==========================================================================

  typedef enum int { READ_CONTROL, READ_ID, READS } read_t;

  string       read_names [READS] = '{"control_read", "id_read"};
  logic [15:0] addresses  [READS] = '{16'h0001, 16'h0000};

  logic [32:0] responses     [READS][$];
  int          response_cycle[READS];
  int          read_errors   [READS];
  int          responses_done = 0;
  realtime     released_at;

  function automatic logic [7:0] tag_of(read_t read);
    return 8'hA0 + read;
  endfunction

  function automatic void read_failed(read_t read, string what);
    if (read_errors[read] < REPORT_LIMIT) begin
      $display("CHECK FAILED %s %s", read_names[read], what);
    end
    read_errors[read]++;
  endfunction

  // Called at a falling edge. The word moves at the next rising edge at which
  // pkt_in_ready is high, and pkt_in_ready changes only at rising edges.
  task automatic send_word(logic [31:0] data, bit last);
    pkt_in_data  = data;
    pkt_in_last  = last;
    pkt_in_valid = 1'b1;
    while (pkt_in_ready !== 1'b1) @(negedge clk_mgmt);
    @(negedge clk_mgmt);
    pkt_in_valid = 1'b0;
  endtask

  task automatic send_reads();
    for (int read = 0; read < READS; read++) begin
      send_word({OP_READ_REG, tag_of(read_t'(read)), addresses[read]}, 1'b0);
      send_word(32'd1, 1'b1);
    end
  endtask

  // A response ends at its last word, or at a word whose last bit is unknown.
  // Any word after both responses fails the last read.
  always @(negedge clk_mgmt) begin
    if (checking && pkt_out_valid === 1'b1 && pkt_out_ready) begin
      if (responses_done < READS) begin
        responses[responses_done].push_back({pkt_out_last, pkt_out_data});
        if (pkt_out_last !== 1'b0) begin
          response_cycle[responses_done] = int'(($realtime - released_at) / MGMT_PERIOD_NS);
          responses_done++;
        end
      end else begin
        read_failed(READ_ID, $sformatf("pkt_out_data = %h after the responses at %0t",
                                       pkt_out_data, $realtime));
      end
    end
  end

  // Header, count word and value of one response
  function automatic void check_read(read_t read);
    logic [32:0] header = {1'b0, OP_READ_REG | 8'h80, tag_of(read), 8'h00, 8'h01};
    logic [31:0] value;

    if (responses[read].size() == 0) begin
      read_failed(read, "no response");
      return;
    end

    for (int word = 0; word < responses[read].size(); word++) begin
      if ($isunknown(responses[read][word])) begin
        read_failed(read, $sformatf("word %0d = %b_%h has unknown bits", word,
                                    responses[read][word][32], responses[read][word][31:0]));
      end
    end
    if (responses[read].size() != 2) begin
      read_failed(read, $sformatf("response of %0d words, expected 2", responses[read].size()));
      return;
    end
    if (responses[read][0] !== header) begin
      read_failed(read, $sformatf("header %b_%h, expected %b_%h", responses[read][0][32],
                                  responses[read][0][31:0], header[32], header[31:0]));
    end

    value = responses[read][1][31:0];
    case (read)
      READ_CONTROL:
        if (value !== CONTROL_RESET) begin
          read_failed(read, $sformatf("CONTROL = %h, expected %h", value, CONTROL_RESET));
        end
      default:
        if (value !== ID_RELEASE_1_3 && value !== ID_RELEASE_1_4) begin
          read_failed(read, $sformatf("ID = %h, expected %h or %h", value, ID_RELEASE_1_3, ID_RELEASE_1_4));
        end
    endcase
  endfunction

  function automatic string read_result(read_t read);
    logic [31:0] value;
    string       release_name = "";

    if (responses[read].size() < 2) return "no value";
    value = responses[read][1][31:0];
    if (read == READ_ID && value === ID_RELEASE_1_3) release_name = " (release 1.3 or earlier)";
    if (read == READ_ID && value === ID_RELEASE_1_4) release_name = " (release 1.4)";
    return $sformatf("%h%s in cycle %0d", value, release_name, response_cycle[read]);
  endfunction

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
    rst_smp_n   = 1'b1;
    rst_mgmt_n  = 1'b1;
    checking    = 1'b1;
    released_at = $realtime;
    $display("resets released at %0t", $realtime);

    // Both reads are offered from the release on, before pkt_in_ready rises.
    fork
      send_reads();
    join_none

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
    for (int read = 0; read < READS; read++) begin
      check_read(read_t'(read));
      $display("%s: %0d samples, %0d failed, %s, %s", read_names[read], responses[read].size(),
               read_errors[read], read_errors[read] == 0 ? "pass" : "FAIL", read_result(read_t'(read)));
      if (read_errors[read] == 0) passed++; else failed++;
    end
    $display("pkt_in_ready rose %0d clk_mgmt cycles after the release", ready_cycle);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("four-state reset test failed");
    $finish;
  end

endmodule
