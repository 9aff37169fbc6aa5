..
   ============================================================================
   r13_release_11.rst : release 1.1, clean-checkout sign-off of both layouts
   ============================================================================

===========================================================
r13: release 1.1, clean-checkout sign-off of both layouts
===========================================================

Run r13 is release 1.1 at commit b07b3ae, made from a fresh clone with an
empty ``build/`` by ``make signoff SIGNOFF_FLAGS=--release`` (sign-off
command 1.6d). It ran from 18:41:46 to 21:06:16 UTC on 2026-12-23 (8,670 s)
and make returned 0. Both sign-off configurations ended with SIGNOFF PASS,
and every own check of both layouts passed. Every figure below comes from
this run unless it names another.

Builds
======

The release layout, its views, the ECO's synthesis of the patched RTL, the
ECO layout and the ECO views were built in the first 21 minutes. Both view
checks passed 41 of 41. The ECO's final DEF came out byte for byte equal to
those of the working tree and of run r12, compared with ``cmp`` after the
run, and the release database equal to that of release 1.0 (below).

Release layout (base of 1.1)
============================

.. code-block:: text

   SIGNOFF PASS merbabu_ske: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   database-check: 5 files equal those of release 1.0

Its own checks passed: layout check 15 of 15 with the placed design figures 5
of 5, feed points 2 of 2, final design figures 5 of 5 (84,018 placed
instances), clock report 20 of 20, the equivalence proof of the release
netlist against the RTL, scan shift 32 of 32 and the four-state runs 9 and
9. The ``[[rebuilt]]`` check is not applicable to this configuration,
because ``views/`` holds the ECO's views; those of 1.0.1 are committed at
e31d1d9 (run r10).

ECO
===

The ECO stage's report (``build/eco/route/eco_figures.rpt``) gave the
figures below, equal to those of run r11.

.. code-block:: text

   cells added                        68
   cells removed                       0
   old cells moved                     0
   fillers removed                   310
   fillers added                      94
   nets rerouted                     173
   other nets with moved wires         1
   DRC violations                      0
   antenna violations                  0

The 68 cells are, for each of the two polarizations, six AND gates that
detect ``total`` at zero, an OR3 and a NOR3 for each of gain and phase, and
one gate in front of each of the 24 gain and phase registers. The 173 nets
are the 48 old D nets, the 68 nets of the new gates, 56 source nets that the
gates tap, and ``tap_data[724]``, moved out of the channel of
``tap_data[577]``. The router also moved the wire of ``net4191``.

Slack at the changed registers' D pins, in ps, the worst of the 48 and of the
whole design, from the same report (layout tool's timer):

.. table:: Slack before and after the ECO, run r13

   ============================ ========== ========= ========== =========
   scope                        setup SS   hold SS   setup FF   hold FF
   ============================ ========== ========= ========== =========
   worst of the 48, before      146.8      93.5      479.1      40.4
   worst of the 48, after       96.2       129.9     451.9      54.9
   whole design, before         33.1       27.7      272.9      9.0
   whole design, after          33.1       27.7      272.9      9.0
   ============================ ========== ========= ========== =========

The worst setup register is ``u_imbalance.g_correction[1].u_correction.phase[7]``
(146.8 to 96.2 ps), and the worst hold register at FF is
``u_imbalance.g_correction[0].u_correction.gain[0]`` (40.4 to 54.9 ps).

ECO sign-off
============

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 5 s
   PASS  frozen       6 of 6 items passed, 397 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS merbabu_ske-eco: 31 passed; not applicable: antenna, levels, faults

The frozen check kept ports, pins, pin order, outline, clock tree and
placement with 0 changes each. Its figures and the goals on them:

.. code-block:: text

   cells_added     68 (at most 68)
   cells_removed    0 (at most 0)
   cells_moved      0 (at most 0)
   cells_resized    0 (at most 0)
   nets_rerouted  174 (at most 180)

The sign-off counts 174 rerouted nets against the stage's 173, since it
also counts ``net4191``. The bounds are derived in run r11.

The sign-off's figures of the ECO layout equal those of the release layout
within the rounding of its report: setup +39.1 ps at SS, hold +8.7 ps at FF,
clock skew 45.9 ps, port skew 29.0 ps, IR drop 0.66%, DRC 0. It gives 84,074
placed cells against 84,006 (68 more), cell area 12,831 um2 against 12,825,
utilization 54.76% against 54.75%, wire 686,372 um against 685,962 um, and
power 46.376 mW, an estimate, as before. Its bench ran the patched bench on
the patched RTL and, in the gate-level check, on the ECO netlist (24 of 24).

The mutant check of the ECO drew from the patched RTL and left four
survivors, as the release's draw did: 13, 18, 23 and 105. Number 13 inverts
bit 8 of the reset value of ``phase``, the same mutation as number 9 of the
release's draw, whose argument (design review, section 3.4) the ECO leaves as
it is, since the ECO changes only the saturation of the quotient.

ECO own checks
==============

``make eco-checks`` passed: layout check 15 of 15 on the ECO's placed DEF
(utilization 54.8% in the window of 50 to 56%), feed points 2 of 2, design
figures 5 of 5 (84,086 placed instances), clock report 20 of 20, both
proofs, scan shift 32 of 32 and the four-state runs 9 and 9 on the ECO
netlist and the patched RTL. The equivalence tool proved the ECO netlist
equal to the patched RTL, and the comparison of the release netlist with the
ECO netlist gave (verdict lines in ``tools/README.rst``, section 6):

.. code-block:: text

   compare points 70637 compared, 48 differ, 0 undecided, 0 open
   PASS exactly the 48 expected points differ

The chip route trial on the committed abstract, which is the ECO's:

.. code-block:: text

   PASS messages    0 router warnings or errors
   PASS pins        2382 of 2382 instance pins reached (N 2166/2166, W 73/73, E 73/73, S 70/70), 0 of 2363 nets open
   PASS obstruction 0 routed shapes of 0 nets lie on the abstract's obstruction
   PASS violations  0 in route_drc.rpt, 0 in check_drc.rpt
   PASS landing     0 of 116 landed straps lie under the abstract's M9 obstruction
   chip-trial PASS: 0 items failed, views/merbabu_ske.lef, 2.2 s

Saturation case
===============

``make signoff`` does not run the ECO bench in the simulator. In the same
clone after the run, ``make eco-test eco-case-old`` passed (6 s): the
patched bench on the patched RTL passed 12 of 12 runs, where
``+test=imbalance_limits`` holds the saturation case, and the case on the 1.0
RTL failed as it must:

.. code-block:: text

   coef_gain[0] -2048, expected -2047
   coef_phase[1] -2048, expected -2047
   saturation case fails on the 1.0 RTL with -2048 against -2047, as it must

Not run
=======

The sign-off was run with its own defaults alone (no ``--seed``), so its DRC
covered the same 103 of 512 windows as before. ``make database-check`` holds
the release layout to 1.0; nothing holds the ECO layout to a hash, and its
repetition rests on the ``cmp`` of the final DEF above.
