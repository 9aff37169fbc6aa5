..
   ============================================================================
   r26_release_14.rst : release 1.4, clean-checkout sign-off of four layouts
   ============================================================================

===========================================================
r26: release 1.4, clean-checkout sign-off of four layouts
===========================================================

Run r26 is release 1.4 at commit 12dc9c3, made from a fresh clone with an
empty ``build/`` by ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` (sign-off command 1.6d). It ran from 06:55:32 to
10:06:46 UTC on 2026-12-25, 11,474 s, and make returned 0. Both 1.3
databases passed their hash checks, all four sign-off configurations ended
with SIGNOFF PASS, and every own check of both metal-only layouts passed.
Every figure below comes from this run unless it names another.

.. code-block:: text

   build/spare: 5 files equal those of release 1.3
   build/1g25_spare: 5 files equal those of release 1.3
   SIGNOFF PASS merbabu_ske_spare: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS merbabu_ske_1g25_spare: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS merbabu_ske_metal: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS merbabu_ske_1g25_metal: 30 passed; not applicable: lock, antenna, levels, faults

The lock check had nothing to compare in the clone's folder, which lies
outside the project's workspace, and is not applicable in every
configuration of this run; the working-tree sign-offs of runs r24 and r25
passed it, 2 of 2.

Attempts
========

Two earlier clean-checkout runs stopped before this one:

- At commit 7aa84cd make stopped at once: ``make signoff`` built the 1.1
  ECO before the 1.0.1 layout that it starts from. Commit e508f47 adds the
  1.0.1 layout to the target.
- At commit e508f47 the sign-off of ``merbabu_ske_spare`` failed its
  rebuilt check on the four Liberty models alone, since ``views/`` now holds
  the 1.4 views, and the run was stopped. Commit 12dc9c3 leaves the 1.3
  configurations comparing only the committed LEF, which equals the 1.3 LEF
  byte for byte, as the 1.1 configurations stopped claiming the views in
  release 1.3.

Builds
======

The release layout of 1.0.1 and the ECO layout of 1.1 were built to GDS,
and both layouts with spare cells of 1.3 and both metal-only layouts of 1.4
to GDS with their views. Beside ``make signoff``, ``make 1g25_spare-gds`` ran in the same
clone from 45 s after its start (06:56:17 to 07:04:25), so that the 1.25 GHz
1.3 layout was built while the 1.0.1 layout was; ``make signoff`` then
found that stage up to date by content, and the hash check of that database
passed. While the sign-offs ran, the final DEF and netlist of both
metal-only layouts, of the 1.0.1 layout and of the 1.1 ECO layout were
compared with ``cmp`` against those of the working tree (runs r24 and r25)
and came out byte for byte equal, as did both metal-only LEFs; the four
Liberty models of each metal-only layout built in the clone equal the
committed ones under ``views/`` and ``views/1g25/``. The two 1.3 layouts
are held to release 1.3 by their hash checks.

.. table:: Sign-off figures of the four configurations

   ============================ =============== =============== =============== ===============
   figure                       1.3, 1.125 GHz  1.4, 1.125 GHz  1.3, 1.25 GHz   1.4, 1.25 GHz
   ============================ =============== =============== =============== ===============
   setup, func, SS              +21.8 ps        +21.8 ps        +28.3 ps        +28.3 ps
   hold, FF, both modes         +8.9 ps         +6.9 ps         +9.0 ps         +9.0 ps
   setup, shift, SS             +444.0 ps       +443.7 ps       +369.9 ps       +370.6 ps
   coefficient output hold, FF  +43.1 ps        +42.9 ps        +51.4 ps        +51.5 ps
   clock skew, clk_smp          52.8 ps         52.8 ps         48.4 ps         48.4 ps
   port skew                    30.9 ps         30.9 ps         17.7 ps         17.7 ps
   clock slew                   32.8 ps         32.8 ps         28.5 ps         28.5 ps
   static IR drop, VDD / VSS    0.56% / 0.60%   0.56% / 0.60%   0.67% / 0.66%   0.67% / 0.66%
   power, workload at TT        46.2 mW         46.2 mW         50.1 mW         50.1 mW
   RTL check, random points     124 of 53,624   134 of 53,633   166 of 53,624   146 of 53,633
   cells added, removed, moved  n/a             0, 0, 0         n/a             0, 0, 0
   nets rerouted (goal)         n/a             75 (75)         n/a             110 (110)
   ============================ =============== =============== =============== ===============

The 1.4 figures equal those of runs r24 and r25. The worst setup paths at
SS lie inside the X accumulator in every layout, and the worst hold paths at
FF are scan shift paths from coefficient registers. The mutant draws of
both metal-only configurations left the survivors 13, 18 and 23 (all
modules) and 105 (control logic), none in the hold logic.

Own checks of the metal-only layouts
====================================

Both ran as the last steps of ``make signoff`` (``make metal-checks`` and
``make 1g25_metal-checks``) and passed every step, with the figures below.

.. table:: Own checks of the metal-only layouts

   ===================================== ========================== ==========================
   check                                 1.125 GHz                  1.25 GHz
   ===================================== ========================== ==========================
   view check                            42 of 42                   42 of 42
   layout check (utilization)            15 of 15 (54.8%)           15 of 15 (55.1%)
   feed points                           2 of 2                     2 of 2
   clock report by region                20 of 20                   20 of 20
   clk_smp insertion, all sinks, SS      247.3 to 325.4 ps, 78.1 ps 259.1 to 328.9 ps, 69.9 ps
   output / ungated region, SS           265.2-285.3 / 284.4-289.5  274.2-292.3 / 288.6-294.9
   netlist against the patched RTL       EQUIVALENT                 EQUIVALENT
   ``metal-diff``, rest of the design    EQUIVALENT, 70,725 points  EQUIVALENT, 70,725 points
   ``metal-diff`` failing case           fails on ``rsp_data[3]``   fails on ``rsp_data[3]``
   scan shift                            32 of 32                   32 of 32
   four-state, RTL and netlist           11 and 11                  11 and 11
   chip route trial                      0 items failed             0 items failed
   spare figure (used, free)             13 of 13 (38, 534)         13 of 13 (51, 521)
   free gates near X / Y registers       61 / 63                    39 / 37
   spare figure failing cases            2 of 2 fail as they must   2 of 2 fail as they must
   held slew, func and shift             5 and 6, worst 200.9 ps    5 and 6, worst 181.8 ps
   held slew failing case (150 ps)       fails on 194 pins          fails on 195 pins
   ===================================== ========================== ==========================

The four-state runs read ``CONTROL`` as 0x00000002 after reset and ``ID`` as
0x534B4502, with no unknown bit. The new flip-flops of the hold logic lie on no scan chain, so scan shift
covers the base's chains only.

Run time
========

The run took 11,474 s (3 h 11 min): 46 min of builds and view
sessions, 25, 27, 33 and 34 min for the four sign-offs at ``-j 12``, and
24 min for the own checks of both metal-only layouts.
