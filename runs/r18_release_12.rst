..
   ============================================================================
   r18_release_12.rst : release 1.2, clean-checkout sign-off of three layouts
   ============================================================================

=============================================================
r18: release 1.2, clean-checkout sign-off of three layouts
=============================================================

Run r18 is release 1.2 at commit 9d1644d, made from a fresh clone with an
empty ``build/`` by ``make signoff SIGNOFF_FLAGS=--release`` (sign-off
command 1.6d, ``-j 8``). It ran from 02:01:28 to 03:57:13 UTC on 2026-12-24
(6,945 s) and make returned 0. All three sign-off configurations ended with
SIGNOFF PASS, and every own check of each layout passed. Every figure below
comes from this run unless it names another.

.. code-block:: text

   SIGNOFF PASS merbabu_ske: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merbabu_ske-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS merbabu_ske_1g25: 31 passed; not applicable: antenna, levels, faults

Builds
======

The release layout of 1.0.1, the ECO layout of 1.1 and the 1.25 GHz grade
were built to GDS with their views; the three view checks passed 42 of 42.
After the run, the grade's final DEF and netlist and the ECO's final DEF
were compared with ``cmp`` against those of the working tree (runs r11 and
r16) and came out byte for byte equal, and ``make database-check`` showed
the release database equal to that of release 1.0. The layouts therefore
repeat exactly from committed files, the two 1.125 GHz layouts also after
the constraints were split into bodies and grade entry files.

Release layout of 1.0.1 (1.125 GHz)
===================================

Sign-off as above, with the record check (18 of 18) and the goals (5 of 5)
passed. Own checks: database-check (5 files equal to release 1.0), layout
check 15 of 15, design figures 5 of 5, feed points 2 of 2, clock report 20
of 20, equivalence of the netlist to the RTL, scan shift 32 of 32 and the
four-state runs 9 and 9. Its figures are those of run r13: setup +39.1 ps at
SS, hold +8.7 ps at FF, power 46.4 mW. The RTL check rests 149 of 53,624
compare points on random cycles.

ECO layout of 1.1 (1.125 GHz hand-off)
======================================

Rebuilt 5 of 5 (``views/``), frozen 6 of 6 with ports, pins, pin order,
outline, clock tree and placement unchanged, goals 10 of 10 (68 cells
added, 0 removed, moved or resized, 174 nets rerouted), record 18 of 18.
``make eco-checks`` passed: layout check 15 of 15, feed points, design
figures, clock report 20 of 20, the ECO netlist proved equal to the patched
RTL, the release and ECO netlists differing at exactly the 48 gain and phase
registers (70,637 points compared), scan shift 32 of 32, four-state 9 and 9,
and the chip route trial on ``views/merbabu_ske.lef`` (0 items failed). The
RTL check rests 150 of 53,624 compare points on random cycles.

1.25 GHz grade (1.25 GHz hand-off)
==================================

Rebuilt 5 of 5 (``views/1g25``), frozen 4 of 4 against the 1.1 final DEF
(ports, pins, pin order, outline), goals 5 of 5, record 18 of 18 against the
figures of run r17, and every other check as in run r17, with the same
figures: setup +29.2 ps at SS and hold +8.9 ps at FF in the functional mode,
shift setup +374.6 ps, clock skew 37.2 ps, port skew 23.0 ps against 40.0 ps,
IR drop 0.72%, power 50.09 mW (an estimate), 84,358 placed cells in the
sign-off's count, utilization 54.9%, latency 465 cycles, mutants 90% and
95% with survivors 13, 18, 23 and 105. The RTL check rests 154 of 53,624
compare points on random cycles.

``make grade-checks`` passed: layout check 15 of 15 (53.8% placed
utilization), design figures 5 of 5 (84,370 placed instances, SLVT 7.6%,
93.2% gated, 3 enable levels), feed points 2 of 2, clock report 20 of 20,
the grade's netlist proved equal to the RTL of release 1.1, scan shift 32 of
32, four-state 9 and 9, and the chip route trial on
``views/1g25/merbabu_ske.lef`` (2,382 of 2,382 pins, 0 violations, 0 router
messages).

Not run
=======

``make signoff`` runs neither the ECO bench in the simulator nor the view
tests on spoiled views; those passed in the working tree (``make eco-test``
in CI on 4d0362f, ``make grade-views-test`` in run r16).
