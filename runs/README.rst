..
   ============================================================================
   README.rst : table of implementation runs
   ============================================================================

======================
merbabu-ske run record
======================

Every run that decided something is listed below, failed ones too, with a
record of its own where the table needs a reason. Slack is at the slow corner
(SS, 0.63 V, 100 C, 5% derate, setup uncertainty 25 ps), hold at the fast
corner, both in ps. Area is the standard-cell area without fill, taps or
macros, as ``scripts/design_figures.tcl`` gives it. Figures before routing
use estimated wires and ideal or estimated clocks, and every figure on a
macro path rests on the fakeram macros' typical-only views with a 10% derate,
so those figures are estimates. A stage that a run did not reach has n/a in
its columns. Run r03 used a floorplan that was never committed, and its
placed count and area were not recorded. The area of run r06 comes from the
same flow run again at its commit, which gave the same 86,205 placed
instances.

.. table:: Runs

   === ======= ===================== ============ ====== ===== ===== ======== ===== ========= =========================
   run commit  stage reached         placed cells WNS    TNS   hold  overflow DRC   area um2  record
   === ======= ===================== ============ ====== ===== ===== ======== ===== ========= =========================
   r01 003f50a global placement      80,800       0.0    0.0   n/a   n/a      n/a   12,964    ``r01_first_placement``
   r02 f4cd526 global placement      79,069       0.0    0.0   n/a   n/a      n/a   12,672    ``r02_gating``
   r03 99f1066 detailed route        not recorded +21.0  0.0   +10.0 0        1,457 not rec.  ``r03_turned_references``
   r04 99f1066 detailed route, GDS   86,392       +42.6  0.0   +6.7  0        0     13,329    ``r04_first_route``
   r05 e71144a sign-off (FAIL, 4)    86,380       +49.7  0.0   -122  0        0     13,329    ``r05_first_signoff``
   r06 272a187 GDS, four checks      86,205       +32.1  0.0   +8.6  0        0     13,367    ``r06_shift_hold_ports_ir``
   r07 e70f992 sign-off (FAIL, 1)    84,018       +39.1  0.0   +8.7  0        0     12,825    ``r07_twelve_lanes``
   r08 5d28302 release, make FAIL    84,018       +39.1  0.0   +8.7  0        0     12,825    ``r08_release``
   r09 19ff03f release, PASS         84,018       +39.1  0.0   +8.7  0        0     12,825    ``r08_release``
   r10 e31d1d9 release 1.0.1, PASS   84,018       +39.1  0.0   +8.7  0        0     12,825    ``r10_release_101``
   r11 fbc86f7 ECO, sign-off record  84,086       +39.1  0.0   +8.7  0        0     12,831    ``r11_eco``
   r12 779d5f4 release 1.1, stopped  84,018       +39.1  0.0   +8.7  0        0     12,825    ``r12_release_11``
   r13 b07b3ae release 1.1, PASS     84,086       +39.1  0.0   +8.7  0        0     12,831    ``r13_release_11``
   r14 5a6ce1b 1.1 timed at 800 ps   84,086       -55.5  -9344 >0    n/a      n/a   12,831    ``r14_grade_need``
   r15 9785b23 1g25 GDS, views FAIL  84,370       +23.1  0.0   +9.2  0        0     12,896    ``r15_grade_layout``
   r16 5a6ce1b 1g25 GDS, views PASS  84,370       +23.1  0.0   +9.2  0        0     12,896    ``r15_grade_layout``
   r17 5a6ce1b 1g25 sign-off, PASS   84,370       +29.2  0.0   +8.9  0        0     12,896    ``r17_grade_signoff``
   r18 9d1644d release 1.2, PASS     84,370       +29.2  0.0   +8.9  0        0     12,896    ``r18_release_12``
   r19 71315d5 spare GDS             n/a          +14.5  0.0   +8.7  n/a      n/a   n/a       ``r19_spare_layouts``
   r19 71315d5 1g25_spare GDS        n/a          +11.9  0.0   +9.4  n/a      n/a   n/a       ``r19_spare_layouts``
   r20 c0fe274 spare, views FAIL     n/a          +31.0  0.0   +9.7  n/a      0     n/a       ``r20_spare_closure``
   r20 c0fe274 1g25_spare views FAIL n/a          +20.1  0.0   +9.2  n/a      0     n/a       ``r20_spare_closure``
   r20 9488217 spare sign-off, PASS  83,778       +21.8  0.0   +9.0  n/a      0     n/a       ``r20_spare_closure``
   r20 9488217 1g25_spare views FAIL n/a          +19.1  0.0   +9.3  n/a      0     n/a       ``r20_spare_closure``
   r20 84bf989 spare, views PASS     82,961       +16.3  0.0   +9.3  0        0     12,841    ``r20_spare_closure``
   r20 84bf989 1g25_spare views PASS 85,446       +23.3  0.0   +9.4  0        0     12,968    ``r20_spare_closure``
   r21 bfa5c00 1g25_spare sign-off   85,446       +28.3  0.0   +9.0  0        0     12,968    ``r21_spare_signoff``
   r22 6af97d9 release 1.3, PASS     82,961       +21.8  0.0   +8.9  0        0     12,841    ``r22_release_13``
   r23 42f6477 metal trials, GDS     82,961       +16.3  0.0   +7.1  0        0     12,841    ``r23_metal_trials``
   r23 42f6477 metal trials, GDS     85,446       +23.2  0.0   +9.3  0        0     12,968    ``r23_metal_trials``
   r24 5098fbb sign-off, PASS        82,961       +21.8  0.0   +6.9  0        0     12,841    ``r24_metal_signoff``
   r24 5098fbb sign-off (FAIL, 3)    85,446       n/a    n/a   n/a   0        0     12,968    ``r24_metal_signoff``
   r24 7fd8a70 sign-off (FAIL, 1)    85,446       +28.3  0.0   +8.8  0        0     12,968    ``r24_metal_signoff``
   r25 c35d9d1 sign-off, PASS        85,446       +28.3  0.0   +9.0  0        0     12,968    ``r25_metal_1g25_signoff``
   r26 12dc9c3 release 1.4, PASS     82,961       +21.8  0.0   +6.9  0        0     12,841    ``r26_release_14``
   r26 12dc9c3 release 1.4, PASS     85,446       +28.3  0.0   +9.0  0        0     12,968    ``r26_release_14``
   r27 48c94b0 sign-off, PASS        82,961       +21.8  0.0   +6.9  0        0     12,841    ``r27_mend_signoff``
   r27 48c94b0 sign-off, PASS        85,446       +28.3  0.0   +9.0  0        0     12,968    ``r27_mend_signoff``
   r28 9afa01a release 1.5, PASS     82,961       +21.8  0.0   +6.9  0        0     12,841    ``r28_release_15``
   r28 9afa01a release 1.5, PASS     85,446       +28.3  0.0   +9.0  0        0     12,968    ``r28_release_15``
   === ======= ===================== ============ ====== ===== ===== ======== ===== ========= =========================

Rows r14 to r18 are the 1.25 GHz grade (``1g25``), timed at 800 ps. Run r14
timed the 1.1 ECO layout at 800 ps without changing it, so its slack is the
need of that layout at the grade's period, in the layout tool's session of
``scripts/path_classes.tcl``, which found no hold endpoint under 0 ps. Runs r15
and r16 give the layout tool's own figures, r17 and r18 the sign-off's. The
row of run r18 gives the grade; its two 1.125 GHz layouts, signed off in the
same run, have the figures of run r13.
Rows r23 and r24 are the metal-only layouts of release 1.4, the
1.125 GHz one first; r23 gives the layout tool's figures of the last trial,
and r24 the sign-off's. Their placed cells and area are those of the 1.3
layouts, since no cell is added or moved. The first 1.25 GHz sign-off of
r24 was stopped after three failed checks, before it wrote its figures; its
second failed electrical alone. Row r25 is the third 1.25 GHz sign-off,
which passed. Rows r26 are the clean-checkout release run of 1.4, the
1.125 GHz metal-only layout first; its two 1.3 layouts, signed off in the
same run, have the figures of runs r22 and r21. Rows r27 are the
working-tree sign-offs of the metal-only mends of release 1.5 on the 1.4
layouts, the 1.125 GHz one first, and rows r28 the clean-checkout release
run of 1.5 in the same order.
Rows r19 to r22 are the two layouts with spare cells of release 1.3,
``spare`` at 888.9 ps and ``1g25_spare`` at 800 ps. Runs r19 and r20 give
the layout tool's own figures, except the second ``spare`` row of r20, which
is its sign-off with ``--record``, and r21 and r22 the sign-off's. The
row of run r22 gives the 1.125 GHz spare layout; its 1.25 GHz spare layout
has the figures of run r21, and its release and ECO layouts those of runs
r10 and r13. Their placed cells
leave the 616 spare cells out, but in the sign-off's figure of run r20.
The row of run r12 gives its release layout, which passed. Its ECO sign-off
stopped before the timing checks (``r12_release_11``). The row of run r13
gives its ECO layout, the hand-off of release 1.1; its release layout, signed
off in the same run, has the figures of run r10.
