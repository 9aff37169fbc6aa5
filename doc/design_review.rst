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
in the plan and rows 14 to 18 in the interface specification. Rows 19 to 23
were found in the plan of the 1.25 GHz grade (specification, section 12),
before any work on the grade, and rows 24 to 26 in the plan of the spare cells
(specification, section 13), before any work on the spares. Rows 27 to 31 were
found in the plan of the metal-only change of release 1.4 (specification,
section 14), before any work on it, row 32 in the first routed trials of that
change and row 33 in its first sign-off at 1.25 GHz. Rows 34 and 35 were
found in the function of release 1.4 and are mended in metal alone in
release 1.5 (specification, section 15). Bench runs are named by
their plusarg. In the bench of release 1.4 (``eco/hold_bench.patch``) the
cases iq_skew, delay_edges, lead_max and walk run one after another in the
single run +test=delay_cases, so that the three hold runs fit the sign-off's
twelve; a row that names one of those four is covered there by
+test=delay_cases. In the bench of release 1.5 (``eco/mend_bench.patch``)
the case reset_sweep runs after rst_smp in the run +test=rst_smp, and the
case strobe_disabled after memories in the run +test=memories.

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
       LANES, +test=workload among them, and the workload run at 12, 16, 20
       and 24 lanes (``make lanes-sweep``, specification, section 3.3).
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
   * - 19
     - The 1.1 outline holds the 1.1 netlist at 52% utilization, and one
       point of utilization is about 490 um2, under 4% of the cell area. A
       synthesis at 800 ps that grew the cells by 5% through upsizing and
       buffers would reach about 53.3%, and more growth would leave the
       placed-utilization window of 50% to 54%.
     - medium
     - Fixed. The grade keeps the function, the synthesis script and the
       flow of 1.1, and gains its speed from the mapping, Vt and sizing of
       the paths that miss, so the cell area stays within about 3% of
       1.1's. Its placed utilization is held to the same window, and it
       must route with no overflow.
     - own layout check of the grade's placed DEF (utilization window,
       53.8% in runs r15 to r17); routing overflow in the run table
   * - 20
     - The plan asked for about 89 ps on every path and 10% less delay on
       every path with less than 89 ps of slack. At 800 ps a path needs
       88.9 ps less its slack at 888.9 ps: the worst (+39.1 ps in sign-off)
       needs about 50 ps and one with +80 ps needs 9 ps. The 10% rule would
       put SLVT where nothing fails, at a cost in leakage and fast-corner
       hold. Useful skew is bounded first by the skew limit (80 ps less the
       45.9 ps used), not by the insertion cap. A pipeline change would
       fail the proof against the 1.1 RTL.
     - medium
     - Fixed. Each path's need is taken from its slack, measured by register
       class on the 1.1 layout at 800 ps; LVT before SLVT and only where
       needed, with the fast-corner hold of the changed cones checked;
       useful skew only within 80 ps less the measured skew; a pipeline
       change only as an RTL patch with its reason, proved against that
       patched RTL, with the latency measured again at every lane count.
     - run r14 (need by class), run r15 (classes after the fixes, hold of
       those classes at FF, SLVT and LVT shares), sign-off slack in both
       modes at SS and FF (run r17); no RTL change and no useful skew were
       needed
   * - 21
     - The minimum reset length was given as 16 ns or 18 clk_smp cycles. At
       800 ps 18 cycles are 14.4 ns, and a reset asserted just after a
       clk_mgmt edge then sees only three clk_mgmt edges.
     - medium
     - Fixed. Reset lengths stand in ns, not in clk_smp cycles (32 ns,
       specification, section 6), and every bench run of the grade sets the
       simulated clk_smp period to 800 ps (``+period_ns=0.800``), so resets
       and crossings run at the grade's clock ratio.
     - the bench's reset runs (+test=rst_smp, +test=rst_mgmt, +test=rst_both
       from a random start) at 800 ps in the grade's sign-off, on the RTL
       and on the grade's netlist (run r17)
   * - 22
     - The gate-enable budget took 50 ps of clock to output and 30 ps of
       gate setup. The slow-corner library gives about 84 to 97 ps for a
       scan flip-flop and 62 to 64 ps of enable setup for the clock gate, so
       the budget at 800 ps is about 452 ps, 443 ps after derate, not 525.
     - low
     - Fixed. The budget is restated with the library's figures, and four
       gate levels still fit.
     - enable slack of each regional gate at 800 ps (118.6 ps and more on
       the 1.1 layout, run r14; 142.4 ps and more on the grade, run r15);
       the sign-off's gating check and the own enable-depth figure (3
       levels) of the grade
   * - 23
     - The plan let the grade change its power grid. The M9 straps are the
       block's supply pins and carry the chip grid's landing points, so a
       moved or re-pitched strap changes the abstract's supply pins and
       leaves landing points off the straps.
     - medium
     - Fixed. The grade keeps the M9 straps of 1.1 (pitch, width, offset)
       and its IR feed points; only the grid below M9 may change.
     - the sign-off's frozen check of the grade against the 1.1 DEF (ports,
       pins, pin order, outline), the own feed-point check on the grade's
       final DEF, and the chip route trial on the grade's abstract
   * - 24
     - The plan listed the spare cells as allowed findings of the sign-off's
       structure check, because their outputs are constant. That check
       judges constant outputs and unread inputs at the block's ports only,
       and every spare input is tied, so an entry for ``spare_*`` would match
       no finding, and an entry that matches nothing fails the check: both
       spare configurations would end in SIGNOFF FAIL.
     - medium
     - Fixed. Neither spare configuration has an allow entry; the sign-off
       needs none for tied spares. The own spare figure checks that every
       spare input is on its group's tie and every spare output is open.
     - the structure check of both spare sign-offs (runs r21 and r22); the
       own spare figure on both final DEFs
   * - 25
     - The plan put the spares into the routed databases of 1.1 and 1.2 and
       claimed that no existing wire would move. An incremental route on a
       routed database also moves neighbouring wires and the clock trunks,
       and the frozen check compares the tree's cells, places and sinks but
       not its wires, so shifted trunk wires would pass it while arrivals
       move against the 8 ps hold uncertainty and the 44.4 or 40 ps
       port-register window, and the trunk figures carried over would no
       longer hold.
     - medium
     - Fixed. Both hand-offs are laid out again on the 1.1 footprint, with
       the spares created after global placement (``flow/spare.tcl``), so
       the ties route with every other net and closure, the trunk figures by
       region and the views are measured on the final layouts.
     - the sign-off of both spare configurations (slack, clocks, frozen
       ports, pins, pin order and outline against 1.1; runs r21 and r22) and
       the own clock report by region on each spare layout
   * - 26
     - The sizing figure counted the spare gates within 40 um of all 48
       gain and phase registers against 68. With the registers in two
       clusters, one per polarization, 60 gates near one cluster and 12 near
       the other would pass the figure while a fix at the second found 12
       of its 34 gates.
     - low
     - Fixed. The figure is counted per polarization, 34 gates within 40 um
       of the centroid of that polarization's 24 registers. In both spare
       layouts the two centroids lie 10 to 13 um apart, not in two distant
       clusters, so each polarization's count also holds the other's groups.
     - the own spare figure on both spare layouts; its failing case on the
       1.125 GHz layout (``make spare-figure-case``), which removes the
       groups nearest the X registers and fails the X count while the Y
       count passes
   * - 27
     - The metal configurations compared their frozen layers with the 1.3
       layouts as the checkout rebuilds them. Had the hold patches reached
       the RTL copy that the 1.3 flow reads, or any other 1.3 input changed,
       1.3 would be laid out again, the metal stage would patch the new
       database, every frozen item would pass against it, and the metal
       masks would not fit the released base layers.
     - high
     - Fixed. The final DEF, netlist, database, parasitics and GDS of both
       1.3 layouts have committed hashes (``runs/release_1.3_*.sha256``),
       which the metal stage checks before it starts and ``make signoff``
       checks first. The hold patches go into a copy of their own
       (``build/hold``) that the 1.3 flow never reads.
     - the database checks of both 1.3 layouts in every metal stage and in
       ``make signoff``; the frozen check of both metal configurations
   * - 28
     - An unused input of a used spare gate was to stay on its tie, but the
       groups have only TIELO. An AND3 that takes two signals with its
       third input on the tie is constant 0, so a coefficient load through
       it would never happen again; a NAND2 or OAI22 with an input pair left
       tied fails in the same way.
     - medium
     - Fixed. An unused input stays on the tie only where 0 does not
       control the gate (OR3, NOR2, XOR2 and a whole AOI22 pair); an unused
       AND3 input is joined to a used one.
     - the own proof of each metal netlist against the patched RTL; the own
       spare figure's check of used inputs and its failing case
       (``make spare-figure-metal-case``); the bench runs hold and
       hold_timing
   * - 29
     - Software that wrote hold before the first burst after a reset
       (CONTROL = 0x7) suppressed that burst's load while ``coef_valid``
       still pulsed, so the front-end took the all-zero reset values, zero
       taps included, as a coefficient set.
     - medium
     - Fixed. Hold acts only once a set has been delivered since the last
       clk_smp reset, through a delivered flag set by ``coef_valid`` and
       cleared by that reset.
     - the bench runs hold (hold written before the first delivery after
       power-on) and hold_resets (after each reset)
   * - 30
     - The hold register was to sit on the command decoder's leaves, which
       are the response buffer's gated clock, enabled only while a read is
       answered, so a write of CONTROL with no read under way would never
       set hold. With an ungated clock but data without feedback, hold
       would clear one cycle after the write.
     - medium
     - Fixed. The hold register sits on an ungated clk_smp leaf, as CONTROL
       does, with data ``~rst & (write ? cmd_data[2] : hold)`` and its
       output fed back.
     - the own proof of each metal netlist against the patched RTL; the
       bench's read-back of CONTROL; the own clock report by region with the
       new sinks
   * - 31
     - The four-state run held the inputs quiet and sampled the ports, where
       hold shows only through a load or a read, so an unknown hold register
       passed it. No bench case set hold and then reset the clk_mgmt domain
       alone, which must keep it.
     - low
     - Fixed. The hold register is reset by the clk_smp reset alone. The
       four-state run reads CONTROL and ID through the packet interface in
       the first cycles after the resets end, and the bench resets each
       domain alone and both together with hold set.
     - the four-state run on the RTL and on both metal netlists; the bench
       run hold_resets
   * - 32
     - The plan gated the coefficient enable's root with ``hold &
       delivered`` straight from the two new flip-flops. The 312 data
       registers lie some 160 to 200 um from the command decoder, the
       write strobe that the hold register needs arrives late at the
       decoder, and the enable tree takes about 430 ps at SS from its root
       to the data registers. In the first routed trial the path from the
       hold register through the root missed setup by 225 ps at 888.9 ps.
     - high
     - Fixed. ``hold & delivered`` is registered once more, beside the
       coefficient register and on its clock (``hold_acting`` in
       ``ske_coefgen``), so the root gate reads a local flip-flop. The
       interface specification moves the deciding cycle of a CONTROL write
       from ``P + L - 1`` to ``P + L - 2`` (section 5.1). The change uses
       three spare flip-flops, not two.
     - the sign-off's slack check of both metal configurations; the bench
       run hold_timing, which finds the acting cycle of each write
   * - 33
     - The change gated the coefficient enable at the root of its tree and
       kept ``coef_valid``'s gate on the old enable. In the 1.25 GHz layout
       synthesis also loads 9 coefficient registers from that gate, so they
       took each burst's set while hold acted. That gate's net is wired up
       to M7, so rewiring it would change masks above M4.
     - high
     - Fixed. The stage finds every coefficient register whose enable does
       not come from the gated tree and cuts its new data with
       ``~hold_acting`` by the nearest spare that can (NOR2, or AOI22 or
       OAI22 on joined pairs); its old value already holds through the gated
       pair of its AO32. ``hold_acting`` reaches the cuts through spare
       buffers, one beside its inverter and one per group of cuts, since
       with the inverter alone the cut pins reached 330.1 ps of slew at SS
       against 320 ps (run r24).
     - the sign-off's equiv, rtl and gatesim checks of the 1.25 GHz metal
       configuration, which failed on the 9 registers (run r24); the own
       proof against the patched RTL
   * - 34
     - ``rst_smp_n`` alone falls so that the last word of a response is
       offered from the second clk_mgmt edge after the fall, with
       ``pkt_out_ready`` high. ``pkt_out_valid`` was cleared by the link
       reset one edge after ``pkt_in_ready`` fell, so that word moved at the
       third edge, while the terminator flag was set from the registered
       open flag, which did not yet count it. A whole response was then
       followed by a one-word packet 0xEE000000, in 5 of 24 resets of a
       sweep.
     - high
     - Fixed in release 1.5. The port's valid and the handshake read the
       valid register gated by the link reset, so no word moves from the
       third edge, and a cut packet is ended by the terminator (interface
       specification, section 8).
     - the bench case reset_sweep, in the run rst_smp, and the reset window
       check of every reset run, which fail on the 1.4 RTL (make
       mend-case-old)
   * - 35
     - ``slot_start`` is held high while ``CONTROL.enable`` is 0, and a
       READ_MEM, a WRITE_MEM and a READ_REG follow. The row access waited
       for the registered strobe to fall whether or not enable let it start
       a burst, so none of the three was answered while the strobe stayed
       high.
     - high
     - Fixed in release 1.5. Only a strobe that enable lets start a burst
       holds a row access back (interface specification, section 2).
     - the bench case strobe_disabled, in the run memories, which fails on
       the 1.4 RTL (make mend-case-old)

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

3 Findings of the first sign-off
================================

The first whole sign-off (run r05, ``LANES`` = 16) left five mutants alive
and two branches of the command unit unreached. Each is settled below by a
bench check or by a proof from the RTL, and the RTL is unchanged. A mutant
was tried in the simulator by writing it into a copy of the RTL and running
all twelve bench runs. At ``LANES`` = 12 the sign-off draws the same five,
mutant 25 as number 23, and one more survivor, number 27 (section 3.6).

3.1 Mutants
-----------

The table below gives each survivor of run r05 with its outcome.

.. list-table:: Survivors of the first sign-off
   :header-rows: 1
   :widths: 6 30 12 26 26

   * - no.
     - mutant
     - outcome
     - test or proof
     - run that shows it
   * - 9
     - Reset value of ``phase`` in ``u_imbalance.g_correction[0]`` with bit
       8 set
     - equivalent
     - proof in section 3.4
     - all twelve runs pass with it in the simulator
   * - 18
     - Enable of ``u_cg_capture`` stuck at 1 at the cell pin
     - caught in the simulator
     - regional gate check (section 3.2)
     - every run fails at the first idle cycle after the power-on reset,
       "capture gate enable 1 outside its windows"
   * - 25
     - Bit 4 of the neighbour sum inverted for lane 1 of tributary 0
     - equivalent
     - proof in section 3.4
     - all twelve runs pass with it in the simulator
   * - 99
     - Bit 11 of ``DROPPED_RECORDS`` stuck at 0
     - caught
     - 2,048 dropped records in +test=collisions (section 3.3)
     - +test=collisions fails with ``DROPPED_RECORDS`` 0x0000 against
       0x0800, also in the sign-off
   * - 105
     - ``output_run`` without its reset
     - caught in the simulator
     - regional gate check, and a reset 8 cycles before ``coef_valid`` in
       +test=rst_smp
     - +test=rst_smp fails from a zero start. From the four-state start
       every run fails, since ``output_run`` stays unknown.

3.2 Regional gate check
-----------------------

The testbench reads the enable pin of each regional gate cell at every
falling clk_smp edge and fails if it is high outside the windows of its
region. The windows are listed below.

.. table:: Windows of the regional gates

   ======================= ===================================================
   window                  regions and extent
   ======================= ===================================================
   reset                   all four, while rst_smp_n is low and for four
                           clk_smp edges after its release
   burst                   capture and bank from ``P - 2`` to ``coef_valid``
   burst, refinement       from ``P - 2`` to the final delays, ``P + L - 25``
   burst, output           from the final delays to one cycle after
                           ``coef_valid``
   packet access           the region of the addressed macro, from the
                           command header to the last word of its response
   access cut off by reset that region, until 64 cycles after the reset or
                           after the burst that delays the access
   ======================= ===================================================

The final delays come 25 cycles before ``coef_valid`` at every lane count,
because the phase division and the tap-table reads after them keep their
length (specification, section 3.3). The refinement and output limits apply
once the run has measured ``L``, and the first burst of a run is checked
from ``P - 2`` to ``coef_valid`` for every region. The workload run passes
with this check at 12, 16, 20 and 24 lanes (``make lanes-sweep``).

Sign-off does not let a testbench reach inside the design (design check,
item bench/inside), and it builds the bench in Verilator around flattened
netlists for its gate-level and mutant runs, where the gate cells carry other
names. The check therefore stands in an ```ifndef VERILATOR`` block. The
simulator of ``make test`` compiles it, and every sign-off build leaves it
out, which keeps mutants 18 and 105 survivors in the sign-off count. Without
the guard the design check fails with four places (``dut.u_cg_capture`` and
the other three gates).

3.3 Dropped records
-------------------

Bit 11 of ``DROPPED_RECORDS`` needs 2,048 drops. A record becomes pending
only at ``coef_valid`` and is dropped only by a newer record or a clk_mgmt
reset. Every drop needs a completed burst, and no shorter run reaches the
bit. After its earlier drop tests, +test=collisions sets ``LEAD`` to 4 and
sends 2,047 bursts, one every ``L + 6`` cycles (471 at ``LANES`` = 12),
while pkt_out_ready is low under a read of 16 tap-table rows. That response
stays under way, so no record can start and each new record drops the
pending one. The bench then expects the held response unchanged, one record
whose dropped-records byte is 0x00, and ``DROPPED_RECORDS`` at 0x0800. The
run simulates about 880 us.

The bench compared the counts of telemetry word 8 as ranges of low bytes,
which fails when a count passes a multiple of 256. It now accepts either of
the two allowed values of each count.

3.4 Proofs of equivalence
-------------------------

Mutant 9 changes the reset value of ``phase`` (``ske_imbalance_correction.sv``,
line 133). The register reaches the ports only through ``imbalance``
(``ske_imbalance.sv``, line 252), which ``u_coefgen`` samples on ``start``
(``ske_coefgen.sv``, line 46) and ``u_command`` samples on ``apply``
(``ske_command.sv``, line 545). ``start`` is ``done`` of the imbalance unit,
registered from ``result_load`` (``ske_imbalance.sv``, line 267) at the same
edge that loads ``phase`` (``ske_imbalance_correction.sv``, line 134), and a
reset clears ``done`` at the edge that would reset ``phase``. ``apply`` needs
``coef_valid`` or ``update_waiting``, which follow that ``start`` through
``reading`` and ``row_arrival``. A reset between the two clears these
registers (``ske_coefgen.sv``, lines 63 to 65, and ``ske_command.sv``, line
528), because every gate enable includes the reset. Every value of ``phase``
that is sampled was therefore written by ``result_load``, and the reset value
never reaches an output.

Mutant 25 inverts bit 4 of the neighbour sum (``ske_bank.sv``, line 179),
which ``pass_candidate`` selects only in the refinement passes (lines 190 to
197). In the lane that bit goes only to ``candidate_q[4]`` and the result tag
``delay[4]`` (``ske_lane.sv``, lines 30 and 89), since the sample select uses
``candidate[6:5]`` alone (line 31). The refinement unit reads the tag in two
places. The coarse argmax takes it into ``peak`` only when
``slot_best_valid`` is set (``ske_refine.sv``, lines 118 and 130), which
follows a strobe of a coarse pass (line 69). The score memory writes bits 6
to 2 for ``LANES`` cycles after the strobe of the last slot of a coarse pass
(lines 288 and 301 to 324), while the lanes still hold that pass's tags for
at least 26 more cycles. The neighbour registers take only the valid bit and
the score (lines 153 to 156), because the neighbour order fixes each delay by
pass and slot. A tag written in a refinement pass is therefore never read.

The tag serves the coarse passes, where it carries the candidate delay of
each score into the tie-break of the argmax, into ``peak_delay`` and into the
score-memory row. Synthesis keeps it. The netlist of the current flow
(``LANES`` = 12) holds all 96 ``candidate_q`` and 84 ``delay`` flip-flops of
the lanes, and the ``QN`` of ``u_bank.g_tributary[0].g_lane[1].u_lane.delay[4]``
drives three pins. The synthesis script keeps every register, and the loads
are structural in any case, since only the sequence of passes makes the
refinement values dead. Bits 1 and 0 of the tag are zero in every coarse
candidate (``ske_bank.sv``, line 84) and carry nothing whenever the tag is
read. Storing only bits 7 to 2 in the lane and tying ``delay[1:0]`` to zero
would save 48 flip-flops at 12 lanes, 0.3% of the registers, and no RTL
change is proposed.

3.5 Unreached branches
----------------------

Both branches that coverage never reaches are unreachable from reset, for
the reasons in the table below.

.. list-table:: Unreached branches of ske_command.sv
   :header-rows: 1
   :widths: 14 30 56

   * - line
     - branch
     - reason
   * - 270
     - ``else`` of ``if (!mem_req)`` in ``READ_REQUEST``
     - ``READ_REQUEST`` is entered from ``RESPOND``, whose ``respond_go``
       needs ``mem_req`` low, or from ``READ_SEND``. ``READ_SEND`` is entered
       on ``mem_ack``, which clears ``mem_req`` ahead of ``issue`` (line
       396), and ``issue`` is never high in ``READ_SEND`` or ``RESPOND``
       (line 188). ``mem_req`` is therefore low in both states.
   * - 287
     - ``default`` of the state case
     - The state has 12 codes in 4 bits, every transition names one of
       them, and ``link_rst`` sets ``HEAD``.

Both are kept in the RTL and excluded from coverage in the sign-off
configuration, each with its reason. The ``default`` returns the unit to
``HEAD`` from an illegal code, which only a scan load or an upset can set,
and the ``if`` costs nothing, since its condition is always true. The
``default`` is written on one line, so that its exclusion matches it alone,
and synthesis gives the same netlist as before.

3.6 Runs
--------

The sign-off checks of the bench, coverage and mutants were run before and
after these tests, with the figures below.

.. table:: Bench, coverage and mutants

   ============================= ===== ===== ======= ======== ======== ========
   run                           LANES bench lines   branches mutants  control
   ============================= ===== ===== ======= ======== ======== ========
   r05, whole sign-off           16    12/12 987/989 458/460  27/30    18/20
   sign-off of commit e70f992    12    12/12 989/991 461/463  26/30    18/20
   sign-off with these tests     12    12/12 989/991 461/463  26/30    19/20
   with the cut-off burst        12    12/12 987/987 460/460  27/30    19/20
   ============================= ===== ===== ======= ======== ======== ========

The run of the third row took 10.8 s for the twelve RTL runs in Verilator,
against 1.6 s before, almost all of it in +test=collisions. The simulator ran
the twelve runs in 5.1 s, all passing. The last row is a sign-off of the
design, bench, coverage and mutant checks alone, in which the twelve runs
took 10.3 s, 8.8 s of it in +test=collisions and 0.2 s in +test=walk.

The survivors of the third row are 9 and 23 (equivalent), 18 and 105 (caught
only in the simulator) and 27. Mutant 27 holds the valid bit of lane 0 of
tributary 1 at 1. It matters only when that tributary peaks at ``D = -64``,
where the neighbour at ``-65`` is out of range and its lane multiplies a
stale reference word.

At 12 lanes the lane skips its read, and the slot register takes the word
that the reference memory still holds. That is the word read last by slot 1
(the neighbour at ``-63``), so row 1 one word back, and for word 3, which
opens the pass, word 7 of row 28 from the last coarse pass. The lane uses the
samples of ``D = 63``. The walk case now ends with a burst that holds every
tributary at ``-64`` and gives XQ and YQ an echo of twice the signal
amplitude 545/32 samples later, which lines up with those row 1 words
(merbabu-ske bench vectors, section 2.1). On XQ the lane then scores 2,636
against 2,194 at ``-64`` and 1,581 at ``-63``, as the generator computes it
and as the simulator shows with the mutant in place. With the mutant the walk
therefore turns down and ends at ``-65``, which wraps to 63 in seven bits.

A copy of the RTL with the valid bit of that one lane forced high fails
+test=walk in the simulator at burst 12, with ``coef_delay[1]`` at -2 against
2 and ``coef_phase[0]`` at 0x66 against 0x53, while the unchanged RTL passes
all twelve runs. The sign-off of the last row catches mutant 27 in
test=walk and leaves 9, 18, 23 and 105 as survivors.

4 Saturation ECO of release 1.1
===============================

The bench of the ECO configuration has the patched bench's twelve runs. The
sign-off allows no more, so the run ``+test=zero_power`` of the rows above
becomes ``+test=imbalance_limits`` there, which runs the zero_power case and
then the saturation case. The saturation case takes gain and phase to both
limits. On the RTL of release 1.0 it fails at its first burst, as
``make eco-case-old`` requires:

.. code-block:: text

   coef_gain[0] -2048, expected -2047
   coef_phase[1] -2048, expected -2047
   BENCH FAIL: coefficients of case saturation burst 0 differ (clk_smp cycle 11181, time 9929000)

On the patched RTL all twelve runs pass in the simulator (``make eco-test``)
and in the sign-off's Verilator build (runs r11 and r13). The mutant and
coverage figures of the ECO configuration are those of runs r11 and r13. The
ECO's mutant draw in run r13 left four survivors, 13, 18, 23 and 105, the
same mutations as numbers 9, 18, 23 and 105 of the release's draw. Number 13
inverts bit 8 of the reset value of ``phase``, and the argument of section
3.4 holds for it unchanged, since the ECO changes only the saturation of the
quotient and not the loads of ``phase`` or the registers that sample it.
