..
   ============================================================================
   r15_grade_layout.rst : first layouts of the 1.25 GHz grade (r15, r16)
   ============================================================================

==============================================
r15 and r16: the 1.25 GHz grade to GDS
==============================================

Run r15 built the 1.25 GHz grade from the RTL of release 1.1 to GDS at
commit 9785b23 (``make grade-gds``, on 4 threads, about 5 minutes), and run
r16 routed it again at commit 5a6ce1b with the pin channels kept free
(``PIN_KEEPOUT``), which also rebuilt its views. Both ran in the working
tree's build folder, with the release and ECO layouts of 1.125 GHz built
beside them. Slack figures in this record are those of the layout tool's
own reports (``timing.rpt`` of each stage) unless a line names
``scripts/path_classes.tcl``. The sign-off's figures are those of run r17.

Fixes in the order of the flow
==============================

Run r14 showed 473 endpoints in 21 classes failing at 800 ps on the 1.1
layout, the worst by 55.5 ps, on cones already mostly LVT and SLVT. No RTL
change, no setting and no exception was changed for the grade. Its
differences from the 1.125 GHz flow are the clk_smp period of its
constraints (entry file ``constraints/merbabu_ske_1g25_func.sdc``), the kept
outline of 1.1 (``CORE_ROWS``, ``CORE_SITES``) and, from r16, the pin
keep-out while routing. Each stage then aims at the shorter period:

- Synthesis at 800 ps maps the same RTL (proved equal to it, below) with
  more SLVT on the arithmetic cones, 12.1% of cells against 7.4%, and 2.3%
  more cells for 1.6% more standard-cell area. Its own estimate, which
  carries a late derate 5% above the layout's, stays 104 ps short.
- Placement's design and timing repair at 800 ps closes the estimate:
  +28.2 ps at the end of placement, with ideal clocks, against +23.3 ps for
  the 1.125 GHz layout at 888.9 ps. It takes back most of synthesis's
  SLVT on paths with margin (5.3% of cells, as at 1.125 GHz) and uses LVT
  instead (16.9% against 14.9%).
- The tree and its repair, routing's repair and detailed routing leave
  +23.1 ps of setup slack and +9.2 ps of hold slack, with 0 routing
  overflow after global routing's extra iteration and 0 router violations.
- No useful skew was used: the regional depths are balanced as at
  1.125 GHz, and the own clock report gives 48.8 ps of skew over every sink
  at SS, inside the 80 ps limit.

.. table:: Before and after, layout tool's figures

   ======================================== ================== ==================
   figure                                   1.125 GHz, 888.9   1.25 GHz, 800 ps
                                            (this build)       (r15, r16)
   ======================================== ================== ==================
   cells after synthesis                    70,136             71,720
   standard-cell area after synthesis (um2) 10,124.0           10,281.6 (+1.6%)
   synthesis slack estimate (ps)            -86.3              -104.1
   Vt after synthesis, R / L / SL (%)       78.1 / 14.4 / 7.4  72.9 / 15.0 / 12.1
   placed cells, area (um2)                 77,617, 12,254.6   78,229, 12,369.3
   utilization after placement              53.5%              53.8%
   Vt after placement, R / L / SL (%)       79.8 / 14.9 / 5.3  77.8 / 16.9 / 5.3
   setup after placement, ideal clocks (ps) +23.3              +28.2
   setup / hold after tree repair (ps)      +19.3 / +9.0       +18.4 / +8.6
   setup / hold after routing repair (ps)   +25.2 / +10.1      +18.2 / +10.0
   setup / hold, routed, extracted (ps)     +33.1 / +9.0       +23.1 / +9.2
   placed instances after routing           84,086 (ECO)       84,370
   standard-cell area, routed (um2)         12,831.1 (ECO)     12,896.4 (+0.5%)
   Vt routed, R / L / SL (%)                82.8 / 10.4 / 6.8  79.3 / 13.1 / 7.6
   routing overflow, router violations      0, 0               0, 0
   ======================================== ================== ==================

The 1.125 GHz column is the release layout of 1.0.1, rebuilt byte for byte
in this build folder, and the ECO layout of 1.1 where it says so. The Vt
shares count standard cells without fill and taps, as
``scripts/design_figures.tcl`` does for SLVT.

After the fixes
===============

``scripts/path_classes.tcl`` on the routed grade (``SKE_SLACK_MAX=100``)
gives the classes of run r14 with their slack at 800 ps. Every class has at
least 25.5 ps, and the classes that failed by 50 ps and more in run r14 now
keep 25.5 to 45.0 ps:

.. code-block:: text

   setup SS: 902 endpoints under 100 ps in 29 classes (20 worst shown by the script)
      25.5 ps  10  u_imbalance.g_accumulator[*].u_accumulator.chunk_power_i[*]           (R2/L11/SL9)
      28.9 ps  16  u_imbalance.g_correction[*].u_correction.term[*]                      (R0/L9/SL15)
      29.5 ps 110  u_imbalance.g_accumulator[*].u_accumulator.chunk_cross[*][*]          (R4/L4/SL14)
      37.1 ps 351  u_imbalance.g_accumulator[*].u_accumulator.product[*][*][*]           (R0/L9/SL8)
      37.4 ps  28  u_bank.g_tributary[*].g_lane[*].u_lane.product_sum[*]                 (R1/L14/SL3)
      37.7 ps  81  u_imbalance.g_accumulator[*].u_accumulator.cross_total[*][*]          (R1/L5/SL17)
      39.8 ps 121  u_bank.g_tributary[*].g_lane[*].u_lane.product[*][*]                  (R3/L9/SL7)
      40.8 ps  17  u_imbalance.g_correction[*].u_correction.cross_step[*]                (R1/L12/SL7)
      45.0 ps  44  u_imbalance.g_correction[*].u_correction.u_gain_divider.remainder[*]  (R3/L0/SL25)
      52.8 ps  10  u_imbalance.g_accumulator[*].u_accumulator.chunk_power_q[*]           (R1/L9/SL10)
      57.2 ps  45  u_imbalance.g_correction[*].u_correction.u_phase_divider.remainder[*] (R1/L5/SL21)
      63.8 ps  16  u_bank.g_tributary[*].g_lane[*].u_lane.score[*]                       (R2/L4/SL13)
   wns 0.0, tns 0.0 (setup); hold FF worst +9.2 ps, on u_coefgen.coef_taps[*]

   regional gate enables: setup SS, hold FF
     u_cg_bank.u_cell            237.0 ps   213.5 ps
     u_cg_capture.u_cell         271.7 ps   186.3 ps
     u_cg_output.u_cell          177.8 ps   215.1 ps
     u_cg_refine.u_cell          316.1 ps   154.8 ps
     u_command.u_cg_row.u_cell   142.4 ps   212.9 ps

Hold at FF: the SLVT and LVT cells that the grade adds on these cones
leave the worst hold endpoint at +9.2 ps, on the coefficient output
registers, whose worst hold path runs from one register of that class to
the next through no logic cell. The classes named above keep 9.9 ps and
more of hold slack at FF (the accumulator products 9.9 ps, the lag
accumulators 10.1 ps, the chunk sums 10.3 ps).

Own clock report (final DEF and SPEF, r16): insertion 282.4 to 331.3 ps at
SS and 168.8 to 205.3 ps at FF, skew over every sink 48.8 ps at SS, port
registers within -12.4 to +20.5 ps of the mean (32.9 ps against the 40 ps
window), 20 of 20 items passed.

Views and pin channels
======================

The view check of run r15 failed one item of 42:

.. code-block:: text

   FAIL lef pin channels clear   8 wire ends and vias of other nets in pin channels, at most 0; clk_smp in slot_start tap_data[15] in tap_data[109]

The router does not check a block pin's end against the chip wire's
end-of-line keep-out, so the first route left wires of ``clk_smp`` and
``tap_data[15]`` in the channels of their neighbours, the fault class that
the ECO of release 1.1 cleared by hand for one wire. Run r16 blocks, on each
signal pin layer, the channels of that edge's pins during detailed routing,
except a column over each pin one spacing wider on each side, at the width
of one wire (``flow/pin_keepout.tcl``): 146 blockages on M4 (west), 2,166
on M5 (north) and 70 on M5 (south). The router reached every pin with 0
violations, the timing figures above did not change, and the view check
passed 42 of 42; ``make grade-views-test`` failed the check on exactly the
spoiled views. The release layout of 1.0 is routed without the blockages,
so its database stays that of 1.0.
