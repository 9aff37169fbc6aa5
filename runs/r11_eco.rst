..
   ============================================================================
   r11_eco.rst : saturation ECO on the routed 1.0.1 layout
   ============================================================================

========================================
r11: saturation ECO on the 1.0.1 layout
========================================

Run r11 made the saturation ECO of release 1.1 on the routed layout of
release 1.0.1 (``make eco-layout``, ``flow/eco.tcl``) and signed it off once
with ``--record`` under ``signoff/merbabu_ske_eco.toml``, at commit fbc86f7
with the record's files in the working tree.

Change and cause
================

Gain and phase now saturate to -2047 to +2047 (specification, section 11).
The first plan patched bit 0 of the four words alone, since the two rules
differ only at a quotient of 2,048. The proof of that netlist against the
patched RTL ended with no answer after 600 s, and the proof of the 1.0.1
netlist against the synthesis of the patched RTL, with the registers paired,
found 48 points differing:

.. code-block:: text

   compare points 70621 compared, 48 differ, 0 undecided, 0 open

The old rule negates any quotient with bit 11 set, and the new one gives
12'h801, so for a quotient above 2,048 every bit differs. The quotient never
exceeds 2,048, but a register-by-register proof does not know that. The ECO
therefore changes all 48 registers.

The chip route trial on the 1.0.1 abstract left two end-of-line keep-out
violations at ``tap_data[577]`` (run r10), caused by the block's own wire of
``tap_data[724]`` 24 nm beside the pin's end. The ECO stage also routes that
wire anew, with the pin's channel blocked beside the pin at single-wire width
while it is routed. Its M5 leg moved from x = 166.668 um to 166.764 um,
outside the channel.

ECO
===

The stage took 23 s in the layout tool, plus the clock report. Its figures
are below, from ``build/eco/route/eco_figures.rpt``.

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

The 173 nets are the 48 old D nets, the 68 nets of the new gates, 56 source
nets that the gates tap, and ``tap_data[724]``. The router moved the wire of
one more net, ``net4191``. The goals of the ECO configuration follow from
that construction: at most 68 cells added, none removed, moved or resized,
and at most 180 nets rerouted, which leaves room for seven neighbours that
the router pushes aside.

Slack at the changed registers' D pins, in ps, the worst of the 48 and of the
whole design, is listed below (stage report, layout tool's timer).

.. table:: Slack before and after the ECO

   ============================ ========== ========= ========== =========
   scope                        setup SS   hold SS   setup FF   hold FF
   ============================ ========== ========= ========== =========
   worst of the 48, before      146.8      93.5      479.1      40.4
   worst of the 48, after       96.2       129.9     451.9      54.9
   whole design, before         33.1       27.7      272.9      9.0
   whole design, after          33.1       27.7      272.9      9.0
   ============================ ========== ========= ========== =========

Proofs
======

``make eco-equiv`` proved the ECO netlist equal to the patched RTL, and
``make eco-diff`` found the 1.0.1 netlist and the ECO netlist differing at
the 48 gain and phase registers and nowhere else (the tool's verdict lines
are in ``tools/README.rst``, section 6):

.. code-block:: text

   compare points 70637 compared, 48 differ, 0 undecided, 0 open
   PASS exactly the 48 expected points differ

Own checks and trial
====================

``make eco-checks`` ran the layout check on the ECO's placed DEF (15 of 15,
utilization 54.8% against the routed window of 56%, since that DEF holds the
tree and repair cells of 1.0.1), the feed points (2 of 2), the design figures
(5 of 5, 84,086 placed instances), the region clock report (20 of 20), both
proofs, the scan shift (16 chains) and the four-state runs (9 and 9). The
layout check first crashed on the routed DEF in its signal-layer item, and
now reads the wires through the wire decoder. The chip route trial on the
ECO views passed:

.. code-block:: text

   PASS messages    0 router warnings or errors
   PASS pins        2382 of 2382 instance pins reached (N 2166/2166, W 73/73, E 73/73, S 70/70), 0 of 2363 nets open
   PASS violations  0 in route_drc.rpt, 0 in check_drc.rpt
   chip-trial PASS: 0 items failed, views/merbabu_ske.lef, 2.1 s

Sign-off
========

The whole run of the ECO configuration with ``--record`` (2,936 s) passed 28
checks and stopped on two, with the same error:

.. code-block:: text

   ERROR power        0 of 1 items passed, 241 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=, ...

The shared settings named the workload run ``test=workload``, and the ECO
bench's runs carry ``+cases=``. Each configuration now names its own
workload, the ECO's by its whole plusargs, and ``--only power,ir --record``
then passed both (power 46.4 mW, an estimate, IR drop 0.66%). The other
figures of the ECO layout equal those of release 1.0.1: setup +39.1 ps at SS,
hold +8.7 ps at FF, clock skew 45.9 ps, port skew 29.0 ps, DRC 0, mutants 27
of 30 and 19 of 20. The frozen check passed its six items, with the figures
below, and the goals passed 10 of 10.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 290 s
   figures: cells_added=68 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=174
   PASS  goals        10 of 10 items passed, 0 s
