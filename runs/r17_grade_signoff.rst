..
   ============================================================================
   r17_grade_signoff.rst : first whole sign-off of the 1.25 GHz grade
   ============================================================================

===============================================
r17: first whole sign-off of the 1.25 GHz grade
===============================================

Run r17 signed off the layout of run r16 once, whole, with
``signoff run signoff/merbabu_ske_1g25.toml -j 8 --record`` (sign-off
command 1.6d) at commit 5a6ce1b with its files in the working tree. It took
27 min 38 s and wrote the grade's 16 figures to ``runs/signoff.csv``. The
own checks (``make grade-checks``) ran on the same layout beside it.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS merbabu_ske_1g25: 30 passed; not applicable: antenna, levels, faults, record

Lock, rebuilt (5 of 5, the views under ``views/1g25``), size, structure,
crossings, equiv, design, bench (17 of 17, every run at
``+period_ns=0.800``), placement, grid, coverage, frozen (4 of 4), macros,
LVS, parasitics, electrical, slack (36 of 36), corners, power, RTL, IR,
gate-level simulation (24 of 24), routing, DRC, mutants, constrained,
clocks, exceptions, SDC and goals passed. The record check wrote its
figures, as ``--record`` does.

.. table:: Figures of the grade's sign-off

   ===================================== ================================
   figure                                value
   ===================================== ================================
   setup slack, func, SS / TT / FF       +29.2 / +205.1 / +242.4 ps
   hold slack, func, FF / TT / SS        +8.9 / +14.5 / +25.5 ps
   setup slack, shift, SS                +374.6 ps
   coefficient output hold, FF           +50.2 ps (``coef_taps[15]``)
   clock skew, clk_smp                   37.2 ps
   port skew                             23.0 ps (limit 40.0 ps)
   clock slew                            29.9 ps
   mean clk_smp arrival, SS / FF         287.9 / 177.2 ps
   placed cells, cell area               84,358, 12,896 um2
   utilization                           54.9%
   wire length                           698,303 um
   power, workload at TT                 50.09 mW (SRAM allowance 37.60)
   clock power, leakage                  2.66 mW, 1.68 mW
   static IR drop, VDD / VSS             0.72% (5.04 mV) / 0.66% (4.65 mV)
   coefficient latency                   465 cycles
   DRC violations, router violations     0, 0
   coverage, lines and branches          100%, 100%
   mutants caught, all / control         90%, 95%
   ===================================== ================================

The frozen check compared the grade with the final DEF of the 1.1 layout and
kept ports, pins, pin order and outline. Its figures of cells added, moved
and removed (9,242, 75,112 and 8,958) only describe a new layout and carry
no goal. The mutant draw left survivors 13, 18, 23 and 105, those of the
ECO's draw in run r13 (design review, sections 3.4 and 4). The RTL check
rests 154 of 53,624 compare points on 20,000 random cycles, where the
1.125 GHz layouts rest 149 (release) and 150 (ECO).

The gate-level check ran every bench run on the synthesis netlist and on
the final netlist, each with clk_smp at 0.8000 ns, the reset runs
``rst_smp``, ``rst_mgmt`` and ``rst_both`` among them.

Own checks
==========

``make grade-checks`` passed every step:

.. code-block:: text

   layout check (placed DEF)   15 passed, 0 failed; utilization 53.8 %, window 50 to 54 %
   feed points                 108 points of VDD, VSS on 58 M9 straps of their own net; ir_sources.py gives the committed 108 points
   design figures (final DEF)  84370 placed instances, 7.6 % SLVT, 93.2 % of clk_smp flip-flops gated, 3 gate levels to the bank gate
   clock report (final)        20 passed, 0 failed; insertion 282.4 to 331.3 ps at SS, ports within 32.9 ps (limit 40.0)
   equivalence                 placed netlist equal to the RTL of release 1.1
   scan shift                  32 passed, 0 failed (16 chains)
   four-state reset            9 passed (RTL), 9 passed (netlist)
   chip trial                  2382 of 2382 pins reached, 0 violations, 0 router messages, views/1g25/merbabu_ske.lef

The proof's verdict line stands in ``tools/README.rst``, section 6.
