..
   ============================================================================
   r14_grade_need.rst : the 1.1 layout timed at 800 ps, the grade's need
   ============================================================================

================================================
r14: the 1.1 layout timed at 800 ps, by classes
================================================

Run r14 timed the routed ECO layout of release 1.1, rebuilt from a clean
clone of 616779f, with the constraints of the 1.25 GHz grade
(``constraints/merbabu_ske_1g25_func.sdc``, clk_smp at 800 ps) and its own
extraction, in one OpenROAD session of ``scripts/path_classes.tcl`` at
commit 5a6ce1b (``SKE_SLACK_MAX=0``). It changed nothing in the layout. It
measured, before any fix, which register classes need time at 800 ps and
how much, so that the grade's fixes could be aimed at the paths. Figures are
those of the layout tool's timer on that layout and its extraction, not of
the sign-off.

Need by class
=============

At 888.9 ps the same layout had +27.7 ps of setup slack in the layout
tool's report (+39.1 ps in sign-off). At 800 ps every path needs 88.9 ps
less its slack at 888.9 ps, so the worst needs about 56 ps by this timer.
473 endpoints in 21 classes fail. Hold at FF does not depend on the period
and had no clk_smp endpoint under 0 ps.

.. code-block:: text

   setup SS: 473 endpoints under 0 ps in 21 classes (worst slack, endpoints, class, from, R/L/SL stage drivers)
     -55.5 ps  44  u_imbalance.g_accumulator[*].u_accumulator.chunk_cross[*][*]          from ...product[*][*][*]        (R1/L12/SL5)
     -55.2 ps  58  u_bank.g_tributary[*].g_lane[*].u_lane.product[*][*]                  from ...u_lane.offset[*]         (R8/L7/SL3)
     -54.5 ps 175  u_imbalance.g_accumulator[*].u_accumulator.product[*][*][*]           from ...in_phase_previous[*]     (R3/L11/SL7)
     -53.7 ps  14  u_imbalance.g_correction[*].u_correction.cross_step[*]                from u_imbalance.delta[*][*]     (R4/L10/SL6)
     -52.7 ps  46  u_imbalance.g_accumulator[*].u_accumulator.cross_total[*][*]          from ...chunk_cross[*][*]        (R0/L8/SL18)
     -51.4 ps  39  u_imbalance.g_correction[*].u_correction.u_phase_divider.remainder[*] from ...u_correction.total[*]    (R2/L4/SL22)
     -50.9 ps   7  u_imbalance.g_accumulator[*].u_accumulator.chunk_power_i[*]           from ...square_i[*][*]           (R1/L16/SL3)
     -50.3 ps   7  u_imbalance.g_correction[*].u_correction.term[*]                      from ...u_correction.fraction[*] (R0/L10/SL14)
     -41.8 ps   3  u_imbalance.g_accumulator[*].u_accumulator.chunk_power_q[*]           from ...square_q[*][*]           (R0/L16/SL4)
     -40.4 ps   4  u_imbalance.g_correction[*].u_correction.skew_cross[*]                from ...u_correction.term[*]     (R1/L14/SL6)
     -40.0 ps  15  u_imbalance.g_correction[*].u_correction.u_gain_divider.remainder[*]  from ...u_correction.total[*]    (R1/L3/SL25)
     -34.3 ps   2  u_imbalance.g_correction[*].u_correction.u_phase_divider.shifter[*]   from ...u_correction.total[*]    (R2/L2/SL25)
     -33.9 ps  17  u_bank.g_tributary[*].g_lane[*].u_lane.score[*]                       from u_bank.schedule[*][*]       (R0/L13/SL8)
     -33.9 ps   9  u_bank.g_tributary[*].g_lane[*].u_lane.product_sum[*]                from ...u_lane.product[*][*]     (R8/L9/SL4)
     -27.1 ps   7  u_imbalance.g_accumulator[*].u_accumulator.power_quadrature[*]        from ...chunk_power_q[*]         (R0/L11/SL11)
     -21.4 ps  15  u_capture.tap_register[*]                                             from tap_data[*]                 (R5/L0/SL0)
     -16.1 ps   3  u_imbalance.g_accumulator[*].u_accumulator.power_in_phase[*]          from ...chunk_power_i[*]         (R0/L12/SL9)
     -11.9 ps   1  u_refine.climb[*][*]                                                  from u_refine.side_score[*][*][*] (R13/L0/SL0)
     -11.3 ps   1  u_imbalance.g_correction[*].u_correction.difference[*]                from ...power_quadrature[*]      (R0/L16/SL4)
      -8.5 ps   5  u_bank.g_tributary[*].g_lane[*].u_lane.accumulator[*]                 from ...u_lane.product_sum[*]    (R1/L11/SL9)
   wns -55.5 ps, tns -9,344.5 ps

The script prints full names; the register paths are shortened here with
``...`` where the start lies in the same unit as the end.

Reading
=======

- The need lies in the imbalance estimator (accumulator products, chunk
  sums, the 23-bit lag accumulators, the correction's dividers and terms)
  and in the lanes' product and score stages, as the plan's section on the
  grade expects. Fourteen of the 21 classes need 30 to 56 ps.
- These paths are already mostly LVT and SLVT at 888.9 ps: the worst path
  into the lag accumulators has 18 of its 26 stage drivers in SLVT, and
  those into the dividers 22 of 28 and 25 of 29, the rest mostly LVT. Vt
  swaps on the 1.1 netlist have little left to give on these classes, so
  the grade is synthesized again at 800 ps (run r15), which maps the same
  cones for the shorter period with the same script, and its placement,
  tree and routing repair then choose Vt and sizes on the paths that still
  miss.
- One class is an input: ``tap_data`` to ``u_capture.tap_register`` needs
  21.4 ps. Its budget is 800 - 330 - 25 = 445 ps from the mean arrival, and
  the path is a port buffer and the register, all RVT. Placement and
  repair at 800 ps serve it.
- The regional gates' enables keep 118.6 to 341.4 ps of setup slack at
  800 ps and 153.4 to 233.1 ps of hold slack, so the gate-enable budget of
  the plan (about 443 ps after derate) holds without a fix.

.. code-block:: text

   regional gate enables at 800 ps: setup SS, hold FF
     u_cg_bank.u_cell            262.0 ps from u_sequencer.imbalance_run      203.8 ps from u_sequencer.mem_bank
     u_cg_capture.u_cell         262.2 ps from u_sequencer.capture_run        199.3 ps from u_sequencer.mem_capture
     u_cg_output.u_cell          167.5 ps from u_sequencer.gate_reset         230.3 ps from u_sequencer.table_req
     u_cg_refine.u_cell          341.4 ps from u_sequencer.gate_reset         153.4 ps from u_sequencer.mem_refine
     u_command.u_cg_row.u_cell   118.6 ps from u_reset.u_smp_in_smp.second_stage 233.1 ps from u_command.state[*]
