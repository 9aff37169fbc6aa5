..
   ============================================================================
   design_review.rst : failing cases, their fixes and coverage
   ============================================================================

=========================
merbabu-ske design review
=========================

Before design work the plan of the block was checked by working concrete
cases through it and recomputing its budgets, and the interface specification
was checked in the same way once written. Every fault that could be shown
with a failing case is listed here. The specification and the interface
specification carry the fixes.

1 Failing cases
===============

The table below gives each case with its severity, its fix or the reason for
none, and the bench run or flow check that covers it. Rows 1 to 13 were found
in the plan and rows 14 to 18 in the interface specification. Bench runs are
named by their plusarg.

.. list-table:: Failing cases
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The imbalance estimator multiplied I and Q samples of the same row
       before the skew was known. With XQ one sample late and 3 degrees of
       phase error it reported about 1.9 degrees, and about 0 degrees at two
       samples.
     - high
     - Fixed. The I·Q term is accumulated at integer lags -4 to +4 and
       interpolated at the refined I-to-Q delay (interface specification,
       section 3.3).
     - +test=iq_skew (I-to-Q skews of 0, ±1 and ±3.5 samples with known
       phase errors, bit for bit against the model), +test=zero_power
   * - 2
     - A reset closed the clock gates in front of flip-flops with synchronous
       resets. A reset in pass 7 of a search left lane accumulators and
       pipelines stale, and netlist runs from a random start could not pass.
     - high
     - Fixed. Every gate enable includes its domain's synchronized reset,
       and the minimum reset length covers synchronizer, enable register,
       gate latch and reset pipeline (specification, section 6).
     - +test=rst_smp (reset in mid-search, then a burst in the first cycle
       after release), +test=rst_both from a random start, the netlist runs
       of the sign-off bench, the four-state simulation
   * - 3
     - A reset of one domain left the other half of each asynchronous FIFO
       running. With rst_smp_n alone the clk_mgmt side saw 11 words ready in
       an 8-word FIFO and replayed stale words, and pkt_in_ready stayed high
       through the reset.
     - high
     - Fixed. Each reset reaches both domains and clears both halves of both
       FIFOs, and pkt_in_ready and pkt_out_valid stay low until both domains
       are out of reset (interface specification, section 8).
     - +test=rst_smp and +test=rst_mgmt with three words in flight each way
       and pkt_in_valid high in the first clk_mgmt cycle after release,
       +test=rst_both at the minimum length from a random start and in each
       cycle of a transfer
   * - 4
     - The capture row, six macros and three channels of 16 to 20 um, takes
       247 to 260 um. With the tap-table macro added at the north-east
       corner it did not fit a core of 271 to 276 um.
     - high
     - Fixed. The tap table and u_coefgen moved into the bank band below
       pair 2, and only the coefficient register stays under its pins. The
       channel width is derived from the frozen width and held at 16 um or
       more (specification, section 7).
     - floorplan check at the frozen outline
   * - 5
     - The ungated group hung from the trunk with a small subtree, about
       150 ps earlier than the gated regions. Skew exceeded 80 ps, and the
       strobe register fell outside the 44 ps window of the port registers.
     - high
     - Fixed. The ungated group has its own tap behind a matched delay and
       is equalized with the regions, and port registers are balanced to the
       mean arrival (specification, section 5).
     - per-region clock report after tree synthesis, clocks check of the
       sign-off run
   * - 6
     - Reference and tap-table writes were performed only while the bank or
       the coefficient generator was idle, when their regional gates are
       closed, so every write was lost.
     - medium
     - Fixed. A pending memory access holds the gate of the macro's region
       open (specification, section 5.3).
     - +test=memories (every reference and the tap table loaded by packets
       and read back before the first burst), +test=collisions
   * - 7
     - At a delay of exactly -2.0 samples the refinement evaluated D = -65 to
       -67, which need a shift of -3 and samples that were never captured.
     - medium
     - Fixed. Neighbours outside -64 to 63 are not evaluated and count as
       the lowest score, and capture starts one row before the preamble row
       (interface specification, sections 2 and 3.2).
     - +test=delay_edges (delays of -2.0, -1.97 and +1.97 samples),
       +test=zero_power (equal scores put the peak at D = -64)
   * - 8
     - At 20 and 24 lanes a pass needed five or six distinct reference words
       per four cycles from a single-port macro that gives four, so passes
       stretched to 40 or 48 cycles.
     - medium
     - Fixed. A pass holds at most four phases per tributary, lanes on one
       phase share its word, and candidates are assigned phase-major
       (specification, section 3.1).
     - FIGURE coef_latency_cycles of every bench run at the implemented
       LANES, +test=workload among them. Other values of LANES rest on the
       derivation of the specification, section 3.1.
   * - 9
     - The throughput figure, workload cycles over sets delivered, included
       about 10,400 cycles of memory loading, so a correct design gave about
       1,500 against the goal of 1,024.
     - medium
     - Fixed. The figure counts N x 1,024 cycles from the first slot_start
       over the sets delivered in that window, and the latency goal binds
       the worst burst of a run (specification, section 3.2).
     - +test=workload, goals of every sign-off run
   * - 10
     - The cycle budget counted 6 cycles for the argmax although scores
       leave one per cycle, and one cycle for four serial tap-table reads.
     - low
     - Fixed. The argmax compares scores as they leave the lanes, the score
       macro is written beside it, and the budget was recomputed, 452 cycles
       at 12 lanes (specification, section 3.2).
     - FIGURE coef_latency_cycles of every bench run, implemented schedule
       (specification, section 3.3)
   * - 11
     - The size estimate left out about 10,000 hold buffers, five on each of
       about 2,000 SRAM inputs, and the hold buffers of scan paths, so LANES
       set from synthesis alone could overshoot the placed count.
     - medium
     - Fixed. The SRAM clock pins are placed about 30 ps early on their
       region's tree, and LANES is judged from the first placed database with
       its clock tree (specification, sections 5.1 and 10).
     - placed-instance count after the first clock tree
   * - 12
     - The size check allows 1.5 times the locked cell value of 100,000, so
       a netlist of 150,000 cells, three times the planned size, passes it.
     - medium
     - Not changed. The value is a ceiling at twice the planned size,
       because synthesis settings alone move the count by half. The planned
       50,000 placed instances are measured by the project's own script and
       reported against the target.
     - placed-instance count, reported in the table of targets
   * - 13
     - Taking the whole M9 straps as ideal sources hides the spreading
       between the chip's landing points, so a 2% result says little about
       the block in the chip.
     - medium
     - Limit not changed, since 2% is this block's share and the chip's
       drop adds to it. The IR run feeds the rails at an assumed 50 um
       landing grid on the M9 straps (specification, section 8, and
       integration notes, section 6).
     - IR run with sources at the 50 um grid, on the activity of
       +test=workload
   * - 14
     - Resets were asserted asynchronously into synchronous logic and
       clock-gate enables. A pin change near a clock edge could reach part
       of a domain one cycle before the rest, or change an enable inside the
       window of its gate latch.
     - high
     - Fixed. Assertion is synchronized as well as release, by two stages in
       each domain (interface specification, section 8).
     - +test=rst_smp, +test=rst_mgmt, +test=rst_both at the minimum length,
       from a random start and in each cycle of a transfer
   * - 15
     - A reset of clk_smp alone cut packets in half. The input stream took
       the remaining words of a packet as a new header, and a response being
       sent was left without its last word.
     - high
     - Fixed. Framing state is kept in clk_mgmt, the rest of an input packet
       is discarded through pkt_in_last, and a partly sent packet is ended by
       the word 0xEE000000. The management fabric is reset with rst_mgmt_n
       and restarts at a packet boundary (interface specification,
       section 8).
     - +test=rst_smp and +test=rst_mgmt with packets in flight both ways
   * - 16
     - The number of cycles from slot_start to the first preamble sample
       was not defined, so neither the capture window nor the bench's bursts
       could be placed.
     - medium
     - Fixed. The LEAD register sets it, 4 to 255 cycles (interface
       specification, section 2).
     - +test=lead_max
   * - 17
     - The coefficients could be read as the measured delay or as its
       correction. Applied with the wrong sign they double the skew.
     - high
     - Fixed. The outputs are the correction c = -D (interface
       specification, section 3.4), and the model checks that applying them
       removes a known skew.
     - the model's own check, +test=delay_edges and +test=iq_skew bit for
       bit against the model
   * - 18
     - With the output stream held off, a full telemetry FIFO stalled burst
       processing, so later bursts were dropped.
     - medium
     - Fixed. Bursts never wait for the output stream. A record is sent
       whole or dropped and counted in DROPPED_RECORDS (interface
       specification, section 6.1).
     - +test=random_ready, +test=collisions

2 Flow checks
=============

The flow checks named in the table measure the following.

.. table:: Flow checks

   ============================== ===========================================================
   check                          content
   ============================== ===========================================================
   floorplan check                macro positions and orientation, channel widths, pin sides
   per-region clock report        insertion delay and skew of each region after tree synthesis
   placed-instance count          placed standard cells without fill, taps or decaps
   IR run                         static drop per rail, fed at the 50 um landing grid
   clocks check of sign-off       propagated tree, and port registers near the mean arrival
   ============================== ===========================================================
