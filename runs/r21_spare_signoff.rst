..
   ============================================================================
   r21_spare_signoff.rst : first sign-off of the 1.25 GHz layout with spares
   ============================================================================

=================================================================
r21: first whole sign-off of the 1.25 GHz layout with spare cells
=================================================================

Run r21 signed off the 1.25 GHz layout with spare cells of run r20's third
build once, whole, with
``signoff run signoff/merbabu_ske_1g25_spare.toml -j 8 --record`` (sign-off
command 1.6d) at commit bfa5c00 with its files in the working tree. It took
36 min 58 s, beside the layout's own checks on 4 threads, and wrote its 16
figures to ``runs/signoff.csv``. A first start stopped at once, because the
layout's description (``make 1g25_spare-design``) had not been built; every
check then failed to read it, and nothing was recorded.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS merbabu_ske_1g25_spare: 30 passed; not applicable: antenna, levels, faults, record

The frozen check kept the ports, pins, pin order and outline of the 1.1
layout, 4 of 4, and the rebuilt check held ``views/1g25/`` to the views just
built, 5 of 5. No allow entry was needed for the spares: the structure check
passed 6 of 6. The RTL check rested 166 of 53,624 compare points on random
cycles.

.. table:: The 1.25 GHz layout with spare cells against its predecessor

   ===================================== ===================== =====================
   figure                                1.2 grade (r17)       1.3 with spares (r21)
   ===================================== ===================== =====================
   setup slack, func, SS / TT / FF       +29.2 / +205.1 /      +28.3 / +205.8 /
                                         +242.4 ps             +242.4 ps
   hold slack, func, FF / TT / SS        +8.9 / +14.5 / +25.5  +9.0 / +15.0 / +25.5
                                         ps                    ps
   setup slack, shift, SS                +374.6 ps             +369.9 ps
   coefficient output hold, FF           +50.2 ps              +51.4 ps
   clock skew, clk_smp                   37.2 ps               48.4 ps
   port skew                             23.0 ps               17.7 ps
   clock slew                            29.9 ps               28.5 ps
   placed cells, cell area               84,358, 12,896 um2    86,050, 13,033 um2
   utilization                           54.9%                 55.2%
   wire length                           698,303 um            702,106 um
   power, workload at TT                 50.09 mW              50.10 mW
   static IR drop, VDD / VSS             0.72% / 0.66%         0.67% / 0.66%
   coefficient latency                   465 cycles            465 cycles
   DRC and router violations             0, 0                  0, 0
   ===================================== ===================== =====================

The worst setup path at SS runs inside the X polarization's imbalance
accumulator, ``u_imbalance.g_accumulator[0].u_accumulator.cross_total[6][0]``
to ``cross_total[6][22]``, and the worst hold path at FF on a scan shift
path between two coefficient registers, ``u_coefgen.coef_taps[205]`` to the
SI pin of ``coef_taps[176]``. The placed cells, as the sign-off counts them,
include the 616 spare cells and the 9 buffers of the held ``test_mode``
net.

Own checks
==========

``make 1g25_spare-checks`` passed every step on the same layout:

.. code-block:: text

   view check                  42 passed, 0 failed
   layout check (placed DEF)   15 passed, 0 failed; utilization 53.8 %, window 50 to 54 %
   feed points                 108 points of VDD, VSS on 58 M9 straps of their own net
   design figures (final DEF)  85446 placed instances, 5.8 % SLVT, 93.2 % of clk_smp flip-flops gated, 3 gate levels to the bank gate
   clock report (final)        20 passed, 0 failed; insertion 259.0 to 328.9 ps at SS
   equivalence                 placed netlist equal to the RTL of release 1.1
   scan shift                  32 passed, 0 failed (16 chains)
   four-state reset            9 passed, 0 failed on the RTL and 9 on the routed netlist
   chip trial                  2382 of 2382 pins reached, 0 violations
   spare figure                11 passed, 0 failed; 55 gates near X, 52 near Y, farthest cell 24.6 um
