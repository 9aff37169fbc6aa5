..
   ============================================================================
   r28_release_15.rst : release 1.5, clean-checkout sign-off of the mends
   ============================================================================

=========================================================
r28: release 1.5, clean-checkout sign-off of the mends
=========================================================

Run r28 is release 1.5 at commit 9afa01a, made from a fresh clone with an
empty ``build/`` by ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` (sign-off command 1.6d), from 21:39:59 UTC on
2026-12-25. All four database checks passed and both configurations ended
with SIGNOFF PASS. The own checks of both layouts ran as ``make
mend-checks`` and ``make 1g25_mend-checks`` in the same clone beside the
sign-offs, from 23:24 and 23:26, and both returned 0. make was stopped
once the second sign-off had ended (00:24 UTC), before it ran the same own
checks a second time, so that the release landed within the session.
Every figure below comes from this run unless it names another.

.. code-block:: text

   build/spare: 5 files equal those of release 1.3
   build/1g25_spare: 5 files equal those of release 1.3
   build/metal: 5 files equal those of release 1.4
   build/1g25_metal: 5 files equal those of release 1.4
   SIGNOFF PASS merbabu_ske_mend: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS merbabu_ske_1g25_mend: 30 passed; not applicable: lock, antenna, levels, faults

The lock check had nothing to compare in the clone's folder, which lies
outside the project's workspace, and is not applicable in every
configuration of this run; the working-tree sign-offs of run r27 passed
it, 2 of 2.

Builds
======

Beside ``make signoff``, ``make 1g25_metal-layout`` ran in the same clone
from 21:41:37, so that the 1.25 GHz 1.3 and 1.4 layouts were built while the
1.125 GHz ones were; ``make signoff`` then found those stages up to date by
content, and both databases passed their hash checks. A second side call,
``make 1g25_mend-views-built`` from 22:17, reached the 1.25 GHz mend stage
at the same time as ``make signoff`` and both ran its final step; the side
call was stopped, and ``make signoff`` ran that step again to its end. The
final DEF, netlist, parasitics and database of that layout then equalled
those of the working tree (run r27) byte for byte. The final database, DEF, netlist, parasitics and GDS (without its record
dates) of both layouts of the mends equal those of run r27, and their LEF
and four Liberty models equal the committed ones under ``views/`` and
``views/1g25/``.

.. table:: Sign-off figures of both configurations

   ============================ =============== ===============
   figure                       1.5, 1.125 GHz  1.5, 1.25 GHz
   ============================ =============== ===============
   setup, func, SS              +21.8 ps        +28.3 ps
   hold, FF, both modes         +6.9 ps         +9.0 ps
   setup, shift, SS             +440.0 ps       +370.5 ps
   coefficient output hold, FF  +43.0 ps        +51.8 ps
   clock skew, clk_smp          52.8 ps         48.4 ps
   port skew                    30.9 ps         17.7 ps
   clock slew                   32.8 ps         28.5 ps
   static IR drop, VDD / VSS    0.56% / 0.60%   0.67% / 0.66%
   power, workload at TT        46.2 mW         50.1 mW
   RTL check, random points     146 of 53,627   146 of 53,627
   cells added, removed, moved  0, 0, 0         0, 0, 0
   nets rerouted (goal)         8 (8)           8 (8)
   ============================ =============== ===============

The figures equal those of run r27, but the RTL check at 1.25 GHz left 146
compare points on random cycles where run r27 had left 1,548, since its
proofs got further in their time. Both own checks gave the results of run
r27: view check 42 of 42, layout
check 15 of 15, feed points 2 of 2, clock report 20 of 20, the final
netlist EQUIVALENT to the mended RTL, the 1.4 netlist against it with the
13 points of the mends differing and 70,712 proved equal, its failing case,
scan shift 32 of 32, four-state 11 and 11, the chip trial, the spare figure
13 of 13 with 40 and 53 spares used and its failing cases, and the held
slew (worst 200.9 and 181.8 ps) with its failing case.

Not checked
===========

The lists of run r27 hold. This run used the committed hashes of the 1.4
databases, which were written from the build of run r27.
