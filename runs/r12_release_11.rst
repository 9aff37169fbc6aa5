..
   ============================================================================
   r12_release_11.rst : first clean-checkout attempt at release 1.1
   ============================================================================

================================================
r12: first clean-checkout attempt at release 1.1
================================================

Run r12 was the first attempt at release 1.1: ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 779d5f4 with an empty
``build/``. It built the release layout, its views, the ECO layout and the
ECO views in 20 minutes. The ECO's final DEF came out byte for byte equal to
that of run r11.

The release layout passed:

.. code-block:: text

   SIGNOFF PASS merbabu_ske: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   database-check: 5 files equal those of release 1.0

and every own check of the release layout passed (layout check 15 of 15,
feed points 2 of 2, design figures 5 of 5, clock report 20 of 20,
equivalence, scan shift 32 of 32, four-state 9 and 9).

The ECO sign-off then stopped on two checks at once:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco/synth/merbabu_ske.v
   ERROR equiv        0 of 1 items passed, 45 s

The ECO layout reads only the routed release database, so nothing in
``make signoff`` asked for the synthesis of the patched RTL, which the
sign-off compares the ECO netlist with. The working tree had it from earlier
runs. The run was stopped there, after the ECO's lock, rebuilt, structure,
design and crossings checks had passed, because it could no longer pass.

Commit 8b8a6f0 adds the ECO's synthesis to ``make signoff``. In the same
clone, ``make eco-synth`` built it, and the sign-off's size and equivalence
checks of the ECO configuration then passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 64 s

A whole clean-checkout run of 8b8a6f0 was not made, so release 1.1 is not
yet recorded from a clean checkout. Every check of the ECO configuration has
passed on the same ECO layout (runs r11 and r12), but not in one run.
