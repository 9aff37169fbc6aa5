..
   ============================================================================
   r08_release.rst : release sign-off of the block from an empty build folder
   ============================================================================

==========================
r08 and r09 Release 1.0
==========================

Both runs are ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
main with an empty ``build/``. Each rebuilds the block from the RTL through
synthesis, layout, GDS and views, runs the sign-off under the release bars,
and then the project's own checks. The layout came out byte for byte equal to
that of run r07, so every layout figure of r07 stands.

Run r08, at commit 5d28302, was the first with the walk case that kills
mutant 27. The sign-off passed every check under the release bars:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 6 s
   PASS  mutants      2 of 2 items passed, 3553 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS merbabu_ske: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed as well (feed points, design figures, region clock
report, equivalence, scan shift of all 16 chains, four-state reset on RTL and
netlist) but the layout check, whose log folder an empty ``build/`` lacked:

.. code-block:: text

   tee: build/checks/layout_check.log: No such file or directory
   make[1]: *** [Makefile:63: layout-check] Error 1

Its 15 items had all printed PASS. The target now makes the folder, and run
r09 repeats the release at commit 19ff03f with that one change.

.. table:: Sign-off figures of run r08

   ================================== ===================
   figure                             value
   ================================== ===================
   setup slack, SS                    +39.1 ps
   hold slack, FF                     +8.7 ps
   clock skew, port skew              45.9 ps, 29.0 ps
   clock slew                         29.8 ps
   IR drop, worst rail                0.66%
   power, workload, TT                46.4 mW (estimate)
   lines, branches covered            100%, 100%
   mutants caught, all and control    27 of 30, 19 of 20
   DRC violations                     0
   ================================== ===================

Coverage reads 100% because the two unreachable branches of the command unit
are excluded with their reasons. The four survivors are 9 and 23, proved
equivalent, and 18 and 105, which only the simulator's regional gate check
catches (design review, section 3).

Run r09 at commit 19ff03f, release 1.0, ended the same way, and every own
check passed this time. The make target returned 0. Its DEF equals that of
run r07 byte for byte, and its sign-off figures equal those of r08.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 2782 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS merbabu_ske: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks that followed printed these results.

.. table:: Own checks of run r09

   ================================ ==========================================
   check                            result
   ================================ ==========================================
   layout check, placed DEF         15 passed, 0 failed
   feed points on the M9 straps     2 passed, 0 failed, and the moved point
                                    of the test case fails as it must
   design figures, final DEF        5 passed, 84,018 placed instances
   region clock report              20 passed, 0 failed
   equivalence, placed netlist      EQUIVALENT
   scan shift, routed netlist       32 passed, 0 failed (shift and gate of
                                    each of the 16 chains)
   four-state reset                 9 passed on RTL, 9 passed on the netlist
   view check                       38 passed, 0 failed
   ================================ ==========================================

The checks that were not applicable are named in the verdict: nothing is
frozen for an ECO, the kit has no antenna rules, no macro is a hardened
block, and no project-specific fault is listed. The sign-off's DRC ran on 103
of the die's 512 windows, and its LVS traced metal to the cells' pins without
a device deck.
