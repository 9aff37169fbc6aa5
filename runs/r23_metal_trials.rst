..
   ============================================================================
   r23_metal_trials.rst : routed trials of the metal-only change of 1.4
   ============================================================================

===================================================
r23: routed trials of the metal-only change of 1.4
===================================================

Run r23 is the series of routed trials of ``flow/metal.tcl`` on the final
databases of both 1.3 layouts, in development folders, on 2026-12-24 and
2026-12-25, before the stage of commit 1fa1ba8 and its fixes up to commit
42f6477. Each trial ran the netlist step, the held routing and the final
stage in about 50 s. Slacks are those of the layout tool on extracted
wires at SS (setup) and FF (hold), in ps, through the patch's pins unless
the row says otherwise. The base layouts have +16.3/+9.3 ps (1.125 GHz) and
+23.3/+9.4 ps (1.25 GHz) over the whole design.

Held routing
============

The first trial routed the patch's 56 nets on M2 to M4 in 5 s with no DRC
finding, every other net held as special wiring. Two of the nets that it
had tapped, copies of the clk_smp reset, carried old wiring on M5 to M7, so
their reroute changed those masks. The stage now taps only copies wired
within the patch's layers and refuses a touched net wired above them. In
the 1.25 GHz layout the ungated clk_smp leaves nearest the command decoder
are wired on M6, so the spare flip-flops there take the nearest leaf wired
on M4 at most.

Timing of the hold path
=======================

.. code-block:: text

   -225.4 ps  spare_12_00_dffhqnx1 (hold) -> spare_24_09_nor2x1 -> spare_33_12_or3x1 (root)
              -> rebuffer5756 ... -> u_coefgen.coef_taps[172]$_DFFE_PP_/D
   -336.4 ps  u_command.address[0] ... _112623_ (write strobe, 976 ps) -> INV -> AOI22 -> AND3
              -> hold register D (hold register placed at the root)

The plan's gate at the enable root read ``hold & delivered`` straight from
the new flip-flops. The tree behind the root takes 432 ps to the AO32 of
each data register, so the root's input must arrive by about 600 ps, while
the hold register sits beside a write strobe that itself arrives at 976 ps
at SS. No placement of the hold register serves both. ``hold & delivered``
is registered once more beside the root (design review, row 32). On an
ungated leaf, the nearest in the 1.25 GHz layout lies 155 um from the root
and the path missed by 46.7 ps; on the coefficient register's own
output-region clock, whose leaves lie at the root and arrive some 20 ps
before the ungated ones, it passed in both layouts.

Timing of the read path
=======================

.. table:: Trials of the read path

   ============================================== ========== ==========
   trial                                          1.125 GHz  1.25 GHz
   ============================================== ========== ==========
   XOR2 at the D pin with select and load enable  -351.9     n/a
   XOR2 at the D pin, enable joined last          +19.8      -96.9
   XOR2 at a data pin by gate rules               +38.6      -47.0
   flip point by simulation, most slack           -37.2      -90.0
   flip point by estimated margin, NAND2 selects  +47.0      -11.4
   closest spare first, OR3 where the point is 0  +101.2     -21.5
   fastest copy of each select literal            +101.2     +19.8
   ============================================== ========== ==========

The load enable of the response word arrives at 891 ps at SS in the
1.125 GHz layout, so any gate after it fails; the data input that the rule
or the simulation picks must be late enough in the cone for the select to
reach it, and close enough to a free XOR2 that the wires do not eat the
margin. Of the one XOR2 per group, only one lies within 10 um of the
response registers. The last trial took a0 from a spare inverter of its
QN, where the nearest copy had come through a hold buffer (+102 ps).

Hold at FF
==========

``coef_valid``, clocked from the output region, fed the delivered flag on
an ungated leaf through one AOI22 and left -0.5 ps at FF on the 1.25 GHz
layout. A spare BUFx2 in that path gave +6.3 ps, and placing the flag at
the driver of its own leaf, not between ``coef_valid`` and the acting
register, gave +28.6 ps and brought the flag's clock arrival from 326.4 ps
back into the ungated range, 288.6 to 294.9 ps at SS.

Proof and views
===============

The own proof of the first metal netlist against the patched RTL ended
INCONCLUSIVE after 600 s twice, the first time on synthesis hints of an
earlier RTL, the second because the checker found no partner for the hold
and acting registers under their spare names. With the three spare
flip-flops named as their registers in the proof's copy of the netlist
(``scripts/name_spares.py``) it ended EQUIVALENT in 8 min. The first views
of the 1.125 GHz metal layout had the supply pins first in the LEF, because
the final database was read from DEF; the stage now encodes the patch's
wiring into the patched database of the 1.3 order, and the LEF equals that
of 1.3 byte for byte.

Sign-off
========

The first sign-off of the 1.125 GHz metal configuration (29 passed) failed
electrical alone: four pins of the hold register's QN net at 413.2 and
404.2 ps of slew at SS against 320 ps, since the DFFHQNx1 drove a 95 um
branch to its buffer. The layout tool's own slew report listed nothing
there. Long patch nets now take their buffer beside the driver.
