..
   ============================================================================
   r22_release_13.rst : release 1.3, clean-checkout sign-off of four layouts
   ============================================================================

==========================================================
r22: release 1.3, clean-checkout sign-off of four layouts
==========================================================

Run r22 is release 1.3 at commit 6af97d9, made from a fresh clone with an
empty ``build/`` by ``make signoff SIGNOFF_FLAGS=--release`` (sign-off
command 1.6d, ``-j 8``). It ran from 17:15:03 to 21:00:26 UTC on
2026-12-24, 13,523 s, and make returned 0. All four sign-off configurations
ended with SIGNOFF PASS, and every view check and own check of each layout
passed. Every figure below comes from this run unless it names another.

.. code-block:: text

   SIGNOFF PASS merbabu_ske: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merbabu_ske-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS merbabu_ske_spare: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS merbabu_ske_1g25_spare: 30 passed; not applicable: lock, antenna, levels, faults

The lock check had nothing to compare in the clone's folder, which lies
outside the project's workspace, and is not applicable in every
configuration of this run; the working-tree sign-offs of runs r20 and r21
passed it, 2 of 2.

Builds
======

The release layout of 1.0.1, the ECO layout of 1.1 and both layouts with
spare cells were built to GDS with their views. While the sign-offs ran, the
final DEF and netlist of all four layouts, and the LEF and two Liberty
models of each spare layout, were compared with ``cmp`` against those of
the working tree (run r20) and came out byte for byte equal, so the
layouts repeat exactly from committed files, and the 1.25 GHz spare layout
signed off here is the one of run r21.

Release layout of 1.0.1
=======================

Record 18 of 18 and goals 5 of 5 passed, with the figures of run r13: setup
+39.1 ps at SS, hold +8.7 ps at FF, power 46.4 mW, clock skew 45.9 ps, port
skew 29.0 ps. The RTL check rests 149 of 53,624 compare points on random
cycles. Own checks: view check 42 of 42, database-check (5 files equal to
release 1.0), layout check 15 of 15, feed points 2 of 2, design figures 5
of 5, clock report 20 of 20, equivalence of the netlist to the RTL, scan
shift 32 of 32 and the four-state runs 9 and 9.

ECO layout of 1.1
=================

Frozen, record and goals passed against the figures of run r13: setup
+39.1 ps at SS, from ``u_imbalance.row_register[206]`` to the X
accumulator's ``product[7][7][11]``, hold +8.7 ps at FF, power 46.4 mW,
clock skew 45.9 ps, port skew 29.0 ps. The RTL check rests 150 of 53,624
compare points on random cycles. ``make eco-views`` passed 42 of 42, and
``make eco-checks`` passed: layout check 15 of 15, feed points 2 of 2,
design figures, clock report 20 of 20, the ECO netlist proved equal to the
patched RTL, the changed-gate case failing on its register first, the
release-against-ECO proof (70,589 points proved equal, the 48 set aside
differing), scan shift, four-state, and the chip route trial on
``views/merbabu_ske.lef`` (2,382 of 2,382 pins, 0 items failed).

1.125 GHz layout with spare cells (1.125 GHz hand-off)
======================================================

Rebuilt 5 of 5 (``views/``), frozen 4 of 4 against the 1.1 final DEF, goals
and record 18 of 18 against the figures that run r20 recorded on its second
build, which this layout, the third build, keeps within the bars. Its
figures against the ECO layout of 1.1, its predecessor, are below.

.. table:: The 1.125 GHz layout with spare cells against 1.1

   ===================================== ===================== =====================
   figure                                1.1 ECO (this run)    1.3 with spares
   ===================================== ===================== =====================
   setup slack, func, SS                 +39.1 ps              +21.8 ps
   hold slack, func, FF                  +8.7 ps               +8.9 ps
   setup slack, shift, SS                (not read)            +444.0 ps
   coefficient output hold, FF           +37.3 ps (r13)        +43.1 ps
   clock skew, clk_smp                   45.9 ps               52.8 ps
   port skew                             29.0 ps               30.9 ps
   clock slew                            29.8 ps (r13)         32.8 ps
   placed cells (sign-off's count)       (not read)            83,565
   utilization                           54.8% (r13)           54.9%
   wire length                           (not read)            698,515 um
   power, workload at TT                 46.4 mW               46.2 mW
   static IR drop, VDD / VSS             0.66% / 0.60% (r13)   0.56% / 0.60%
   ===================================== ===================== =====================

The worst setup path at SS of the 1.1 layout runs from
``u_imbalance.row_register[206]`` into the X accumulator's products, that of
the spare layout from ``product[7][5][7]`` to ``chunk_cross[7][13]`` inside
the same accumulator. The worst hold paths at FF are scan shift paths, in
the X accumulator for 1.1 and between ``u_coefgen.coef_taps[99]`` and
``taps_waiting[45]`` for the spare layout. The RTL check rests 124 of 53,624
compare points on random cycles. ``make spare-checks`` passed every step:
view check 42 of 42, layout check 15 of 15, feed points 2 of 2, design
figures 5 of 5, clock report 20 of 20, the placed netlist equal to the RTL
of 1.1, scan shift 32 of 32, four-state 9 and 9, the chip route trial on
its abstract (0 items failed) and the spare figure 11 of 11.

1.25 GHz layout with spare cells (1.25 GHz hand-off)
====================================================

Rebuilt 5 of 5 (``views/1g25/``), frozen 4 of 4, record 18 of 18 against
run r21, and every other check with the figures of run r21: setup +28.3 ps
at SS, hold +9.0 ps at FF, clock skew 48.4 ps, port skew 17.7 ps, power
50.1 mW. Its comparison with the 1.2 grade stands in run r21; a slack-only
sign-off of the rebuilt 1.2 grade in the working tree gave its worst setup
path at SS (+29.2 ps) in the Y accumulator, ``square_i[4][2]`` to
``chunk_power_i[13]``, and its worst hold path at FF (+8.9 ps) on a scan
shift path between ``u_coefgen.coef_taps[215]`` and ``coef_taps[191]``, as
in run r17. The RTL check rests 166 of 53,624 compare points on random
cycles. ``make 1g25_spare-checks`` passed the same steps as the 1.125 GHz
layout's, the spare figure 11 of 11.

Not run
=======

``make signoff`` runs neither the bench patches' simulator runs nor the view
tests on spoiled views nor the spare figure's failing case; those passed in
the working tree (``make spare-views-test``, ``make 1g25_spare-views-test``
and ``make spare-figure-case``, run r20) and in CI at 6af97d9 (1,196 s,
empty HOME).
