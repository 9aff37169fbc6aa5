..
   ============================================================================
   r25_metal_1g25_signoff.rst : third sign-off of the 1.25 GHz metal layout
   ============================================================================

==========================================================
r25: third sign-off of the 1.25 GHz metal-only layout
==========================================================

Run r25 is the closure of the slew miss that the second 1.25 GHz metal-only
sign-off of run r24 left (10 pins at 330.1 ps against 320 ps), and the
working-tree sign-off with ``--record`` of the layout that closes it, on
2026-12-25 (sign-off command 1.6d). The 1.125 GHz metal-only layout does
not change in this run: its stage has no coefficient register to cut, and
its final DEF came out byte for byte equal to that of run r24 (``cmp``).

Trials
======

Each trial ran the metal stage, the patch route and the final step on the
released 1.3 database, about 1 min, with the 1.25 GHz constraints.

.. table:: Trials on the data cuts

   ======================================== ======= ====== ===== ===== ===========================
   trial                                    spares  nets   setup hold  slew at SS, layout tool
   ======================================== ======= ====== ===== ===== ===========================
   one AO32 enable pin of each of the 9     n/a     n/a    n/a   n/a   stopped: the enable nets
   registers moved onto ``acting_n``                                   are wired up to M5 and M7
   nearest cut gate (NOR2, AOI22, OAI22),   48      104    n/a   +9.3  350 ps on 9 pins of
   ``hold_acting``'s inverter drives all                               ``hold_acting``
   as above, a spare buffer beside the      51      110    +6.7  +9.4  none over 320 ps
   inverter and one per group of cuts
   ======================================== ======= ====== ===== ===== ===========================

The first idea needed no gate at all: each of the 9 AO32 cells takes the
old enable twice on its A side, so moving one of those pins onto
``acting_n`` would make it load on ``load & ~acting``. Both enable nets
(``net2296`` and ``_046477_``) are wired up to M5 and M7, so removing a load
from them would change masks above M4, and the stage stopped with its own
error. The 9 cut gates stay on the data.

The last run's cuts were NOR2 cells only, 33 to 48 um from their muxes,
since only one NOR2 was free in the group beside the 8 muxes that lie
within 10 um of each other; three cut outputs then needed buffer chains.
An AOI22 with both pairs joined (``~(a & a | b & b)``) and an OAI22 with
each input on both pairs (``~((a | b) & (a | b))``) make the same NOR2, so
the stage now takes whichever free spare of the three lies nearest the mux:
3 cuts sit in the group beside the muxes at 11 to 14 um, 5 at 33 to 39 um,
and one at 12 um under the north pins, and no cut output needs a chain.
With the inverter of ``hold_acting`` driving the enable root and all 14 cut
pins, the layout tool's report showed 350 ps of slew at those pins. The
inverter now drives the root's OR3 alone, and a spare buffer beside it
drives the cuts of its own group and one spare buffer in each of the three
other groups. A chain that starts from a buffer no longer takes a second
buffer beside it.

The sign-off's electrical and slack checks alone (``--only electrical,slack``)
on the last trial's DEF passed: electrical 13 of 13, slack 36 of 36, setup
+28.3 ps, hold +9.0 ps. That trial is the layout of commit 93c757d.

Sign-off
========

The layout was rebuilt by ``make 1g25_metal-views-built`` (final DEF equal
to that of the last trial) and its views committed (commit c35d9d1, LEF
equal to that of 1.3 byte for byte). The sign-off at commit c35d9d1, with
only documents changed in the working tree, took 39 min 49 s at ``-j 8``,
beside ``make 1g25_metal-checks``:

.. code-block:: text

   SIGNOFF PASS merbabu_ske_1g25_metal: 30 passed; not applicable: antenna, levels, faults, record
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       18 of 18 items passed
           note: clock_tree: frozen.except allows 3 changes

.. table:: Figures against the 1.3 layout

   ============================ ================= =================
   figure                       1.3 (run r21)     1.4 (this run)
   ============================ ================= =================
   setup, SS                    +28.3 ps          +28.3 ps
   hold, FF                     +9.0 ps           +9.0 ps
   clock skew                   48.4 ps           48.4 ps
   port skew                    17.7 ps           17.7 ps
   clock slew                   28.5 ps           28.5 ps
   static IR drop               0.67%             0.67%
   power, workload              50.1 mW           50.1 mW
   cells added, removed, moved  n/a               0, 0, 0, 0 resized
   nets rerouted                n/a               110 (goal at most 110)
   ============================ ================= =================

The worst setup and hold paths of the sign-off are those of the 1.3 layout;
in the layout tool's own report the worst patch path is the read of
``ID`` bit 1, from ``u_command.address[0]`` through the spare inverter, NOR2,
AND3 and XOR2 of the read path to ``rsp_data[1]``, at +6.7 ps. The RTL check
rests 146 of 53,633 compare points on random cycles. The mutant draw left
the survivors 13, 18 and 23 (all modules) and 105 (control), none in the
hold logic. The run wrote its figures to ``runs/signoff.csv``.

Own checks (``make 1g25_metal-checks``, rc 0): view check 42 of 42, layout
check 15 of 15, feed points 2 of 2, design figures, clock report 20 of 20 (654 output sinks at
274.2 to 292.3 ps and 1,116 ungated sinks at 288.6 to 294.9 ps at SS, all
sinks 259.1 to 328.9 ps, 69.9 ps), the final netlist EQUIVALENT to the
patched RTL, ``metal-diff`` and its failing case on ``rsp_data[3]``, scan
shift 32 of 32, four-state RTL and netlist 11 and 11, chip trial, spare figure 13 of 13 (51 used, 521 free, 39 and 37 free
gates within 40 um of the X and Y registers) with both its failing cases,
and the held slew in both modes (worst 181.8 ps against 320 ps) with its
failing case.
