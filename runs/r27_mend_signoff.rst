..
   ============================================================================
   r27_mend_signoff.rst : metal-only mends of release 1.5 and their sign-off
   ============================================================================

=============================================================
r27: metal-only mends of release 1.5 and their sign-off
=============================================================

Run r27 is the first build and the working-tree sign-off with ``--record``
of both metal-only layouts of release 1.5, on 2026-12-25, on a machine
whose ``build/`` started empty. The layouts are those of commit 48c94b0,
and both sign-offs ran with the views of commit 55a3675 (sign-off command
1.6d, ``-j 12``), each with ``make NAME-checks`` beside it.

Faults
======

Two faults of the function of release 1.4 were found in simulation at both
grades (design review, rows 34 and 35).

- After ``rst_smp_n`` alone, a whole response was followed by a one-word
  packet 0xEE000000 when its last word moved at the third clk_mgmt edge
  after the fall. ``pkt_out_valid`` was a register that the link reset
  cleared one edge late, so a word still moved in the first cycle of the
  link reset, while the terminator flag was set from the open flag that
  did not yet count that word.
- With ``CONTROL.enable`` at 0 and ``slot_start`` held high, no READ_MEM,
  WRITE_MEM or READ_REG behind them was answered, because ``mem_start``
  waited for the registered strobe to fall whether or not it could start a
  burst.

The RTL mend (``eco/mend_rtl.patch``) gates the port's valid and the
handshake with ``~link_rst_mgmt``, and holds ``mem_start`` back only by
``strobe & cfg_enable``. The command and response handshakes inside the
clk_smp domain were also read for the same pattern; they complete only
into logic that the same link reset clears at the same edge, so they were
left as they are.

Bench
=====

The cases reset_sweep and strobe_disabled (``eco/mend_bench.patch``) run
inside +test=rst_smp and +test=memories, since the sign-off allows twelve
runs. A first version that added them as two runs of their own was
rewritten before any sign-off. The reset window check now starts at the
second clk_mgmt edge of every reset after power-on.

.. code-block:: text

   make mend-test      12 passed, 0 failed
   make mend-case-old  BENCH FAIL: pkt_in_ready 0, pkt_out_valid 1 after clk_mgmt edge 2 of a reset
                       BENCH FAIL: slot_start held high: READ_MEM not answered within 100 clk_smp cycles
   reset sweep: 24 resets, 10 responses whole, 14 cut, 5 with the last word offered at the reset edge

On the 1.4 RTL the sweep stops at the port check of reset 10, so its own
check for a terminator after a whole packet is not reached there. A copy
of the sweep with its checks only reporting, run outside the project, sent
the stray packet after resets 10 to 14, 5 of 24.

Netlist change
==============

``flow/mend.tcl`` took two spare OR3 cells in each layout, in groups 10 and
22, and rerouted 8 nets. Two attempts stopped in the stage before the
committed one:

- Moving the loads of valid's true net onto a new gate failed at
  1.125 GHz, since that net is wired on M5. The committed stage feeds the
  inverter that makes the true value from an OR3 instead, so that net keeps
  its wiring.
- At 1.25 GHz ``link_rst_mgmt`` and the QN nets of the valid and strobe
  registers are wired on M5, so no choice of source kept the patch on M2 to
  M4. That layout is routed on M2 to M5.

.. code-block:: text

   gate                   spare                    net                       x_um  y_um from_um
   out_valid_n            spare_10_12_or3x1        metal_out_valid_n         23.1  49.0    28.0
   strobe_ignored_n       spare_22_12_or3x1        metal_strobe_ignored_n    83.1  79.0    39.4

The 1.25 GHz layout uses the same spares at 29.5 and 37.1 um, and the
access start gate is an AND4 there (an AND5 at 1.125 GHz). The router left
no violation in either patch route. The 1.3 and 1.4 databases passed their
hash checks in the same build, and the 1.4 views built there equal the
committed 1.4 views byte for byte.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS merbabu_ske_mend: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS merbabu_ske_1g25_mend: 30 passed; not applicable: antenna, levels, faults, record

.. table:: Figures against release 1.4 (run r26)

   ============================ =============== =============== =============== ===============
   figure                       1.4, 1.125 GHz  1.5, 1.125 GHz  1.4, 1.25 GHz   1.5, 1.25 GHz
   ============================ =============== =============== =============== ===============
   setup, func, SS              +21.8 ps        +21.8 ps        +28.3 ps        +28.3 ps
   hold, FF, both modes         +6.9 ps         +6.9 ps         +9.0 ps         +9.0 ps
   setup, shift, SS             +443.7 ps       +440.0 ps       +370.6 ps       +370.5 ps
   coefficient output hold, FF  +42.9 ps        +43.0 ps        +51.5 ps        +51.8 ps
   clock skew, clk_smp          52.8 ps         52.8 ps         48.4 ps         48.4 ps
   port skew                    30.9 ps         30.9 ps         17.7 ps         17.7 ps
   clock slew                   32.8 ps         32.8 ps         28.5 ps         28.5 ps
   static IR drop, VDD / VSS    0.56% / 0.60%   0.56% / 0.60%   0.67% / 0.66%   0.67% / 0.66%
   power, workload at TT        46.2 mW         46.2 mW         50.1 mW         50.1 mW
   RTL check, random points     134 of 53,633   146 of 53,627   146 of 53,633   1,548 of 53,627
   cells added, removed, moved  0, 0, 0         0, 0, 0         0, 0, 0         0, 0, 0
   nets rerouted (goal)         75 (75)         8 (8)           110 (110)       8 (8)
   ============================ =============== =============== =============== ===============

The shift-mode setup figure at 1.125 GHz is the path from ``rst_mgmt_n`` to
its first synchronizer stage, which the mends do not touch. The 1.125 GHz
sign-off took 53 min, longer than the 33 min of run r26, because its own
checks and the 1.25 GHz checks ran beside it; the 1.25 GHz sign-off ran
alone and took 54 min. Its RTL check left 1,548 of 53,627 compare points
on random cycles, where run r26 left 146, because its proofs got less far
in their time (2,299 s); the check passed, and the 64 random runs of
20,000 cycles found no difference.

Own checks
==========

``make mend-checks`` and ``make 1g25_mend-checks`` returned 0. In each: view
check 42 of 42, layout check 15 of 15, feed points 2 of 2, clock report 20
of 20 with the sinks of 1.4 (16,479), the final netlist EQUIVALENT to the
mended RTL (the three 1.4 spare flip-flops and ``out_valid`` named), the
1.4 netlist against the 1.5 netlist with the 13 points of the mends
differing and the other 70,712 proved equal, its failing case on
``rsp_data[3]``, scan shift 32 of 32, four-state RTL and netlist 11 and 11,
the chip trial with no router message, the spare figure with 40 and 53
spares used and 61 and 63, 39 and 37 free gates near the X and Y
registers, and its failing cases, and the held slew in both modes (worst
200.9 ps and 181.8 ps against 320 ps) with its failing case.

Not checked
===========

- ``ID`` still reads 0x534B4502, so a host cannot tell 1.5 from 1.4 by it.
- The bench's sweep covers ``rst_smp_n`` alone, one clock phase and
  ``pkt_out_ready`` high; a fall on a clk_mgmt edge and a cut telemetry
  record are not reached.
- ``make GRADE=metal metal-diff`` of the 1.4 layout, run again on this
  machine, found a single difference in its coefficients run (the checker
  stopped at the first frame's difference, with no diagnosis), so it failed
  on 311 points not shown, where run r26 had passed it; the mends' own
  comparisons passed.
