..
   ============================================================================
   r24_metal_signoff.rst : sign-off of both metal-only layouts of 1.4
   ============================================================================

=================================================
r24: sign-off of both metal-only layouts of 1.4
=================================================

Run r24 is the working-tree sign-off with ``--record`` of both metal-only
layouts of release 1.4 at commit 5098fbb (sign-off command 1.6d, ``-j 8``),
on 2026-12-25, each with ``make NAME-checks`` beside it. The layouts are
those of the stage of commit cf08c12, built from the released 1.3
databases after both passed their hash checks.

1.125 GHz metal-only layout
===========================

.. code-block:: text

   SIGNOFF PASS merbabu_ske_metal: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       18 of 18 items passed
           note: clock_tree: frozen.except allows 3 changes
   PASS  goals        10 of 10 items passed

The sign-off took 29 min 43 s. The first sign-off of this configuration, on
the layout before the buffer chains, had failed electrical alone (run r23).

.. table:: Figures against the 1.3 layout

   ============================ ================= =================
   figure                       1.3 (run r22)     1.4 (this run)
   ============================ ================= =================
   setup, SS                    +21.8 ps          +21.8 ps
   hold, FF                     +8.9 ps           +6.9 ps
   clock skew                   52.8 ps           52.8 ps
   port skew                    30.9 ps           30.9 ps
   clock slew                   32.8 ps           32.8 ps
   static IR drop               0.60%             0.60%
   power, workload              46.2 mW           46.2 mW
   cells added, removed, moved  n/a               0, 0, 0, 0 resized
   nets rerouted                n/a               75 (goal at most 75)
   ============================ ================= =================

The hold figure lost 2.0 ps in the output region, whose leaf the acting
register joined; the worst hold path of the layout tool's report runs
between coefficient registers of that region. The RTL check rests 134 of
53,633 compare points on random cycles. The mutant draw of the patched RTL
left the survivors 13, 18 and 23 of the 1.1 ECO's draw, none in the hold
logic.

Own checks (``make metal-checks``, rc 0): view check 42 of 42, LEF equal
to that of 1.3 byte for byte, layout check 15 of 15, feed points 2 of 2,
clock report 20 of 20 with 654 output and 1,116 ungated sinks, the final
netlist EQUIVALENT to the patched RTL, ``metal-diff`` with 321 differing
points and every other point proved equal, its failing case on
``rsp_data[3]``, scan shift 32 of 32, four-state RTL and netlist 11 and 11
(CONTROL read as 0x00000002, ID 0x534B4502), chip trial with no failed
item, spare figure 13 of 13 (38 used, 534 free, 61 and 63 free gates near
the X and Y registers) and both its failing cases, and the held slew passing in both modes (worst
200.9 ps against 320 ps) with its failing case.

1.25 GHz metal-only layout
==========================

The sign-off of ``merbabu_ske_1g25_metal`` on the layout of commit cf08c12
passed 18 checks, slack and electrical among them, and failed three before
it was stopped:

.. code-block:: text

   FAIL  gatesim      21 of 24 items passed
           fail final/test=hold: BENCH FAIL: coefficient outputs changed at coef_valid while hold acts
           (case workload burst 2)
   FAIL  equiv        5 of 6 items passed
           fail registers: 9 of 17086 registers' next states differ from the synthesised netlist:
           u_coefgen.coef_gain[13], u_coefgen.coef_gain[14], u_coefgen.coef_gain[15],
           u_coefgen.coef_phase[10], u_coefgen.coef_phase[4] and 4 more
   FAIL  rtl

In this layout synthesis loads those 9 coefficient registers from the AND2
that makes ``coef_valid``'s next state (``_046477_``, load and not reset),
directly and through one BUFx4, where the 1.125 GHz layout gives that gate
no other load. The stage keeps that gate on the ungated enable for
``coef_valid``, so the 9 registers load while hold acts. The gate's output
is wired up to M7, so neither moving ``coef_valid`` off it nor moving the 9
registers' enable pins can stay within M4. The fix in preparation gates the
data inputs of registers whose enable does not come from the gated tree.

The own ``metal-diff`` of that layout passed: it counts the 9 as changed
points, since their next state did change, and so cannot tell a wrong
change from a right one. Only the proof against the patched RTL, the
sign-off's equiv and rtl checks and the bench judge the change itself.

Second sign-off at 1.25 GHz
===========================

With the data of the 9 registers cut by spare NOR2 cells (commit a8061fa;
54 spares, 116 nets rerouted), the sign-off at commit 7fd8a70 took 34 min:

.. code-block:: text

   SIGNOFF FAIL merbabu_ske_1g25_metal (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst spare_28_09_nor2x1/B 0.3301 ns (at most 0.32), spare_28_08_nor2x1/B 0.3301 ns (at most 0.32)

Equiv, rtl, gatesim, slack, frozen and goals passed. The 10 pins are the
loads of the last buffer of the chain on the net that carries
``hold_acting`` to the 9 NOR2 cells, which lie over some 100 um under the
north pins. The run wrote its figures to ``runs/signoff.csv`` although it
failed. Own checks (``make 1g25_metal-checks``, rc 0): view check 42 of 42,
layout check 15 of 15, feed points 2 of 2, clock report 20 of 20, the netlist
EQUIVALENT to the patched RTL, ``metal-diff`` and its case, scan shift 32 of
32, four-state 11 and 11 (ID 0x534B4502), chip trial, spare figure 13 of 13
(54 used, 518 free, 40 and 38 free gates near the X and Y registers) and its
cases, held slew in both modes and its case.
