..
   ============================================================================
   r19_spare_layouts.rst : first layouts with spare cells
   ============================================================================

==========================================
r19: first layouts with spare cells
==========================================

Run r19 built both layouts of release 1.3 to GDS in the working tree that
became commits 71315d5 to c0fe274: ``make spare-gds`` (1.125 GHz) and
``make 1g25_spare-gds`` (1.25 GHz), each on 4 threads. The spare stage
placed 44 groups of 14 cells, 616 cells, on the 50 points of a 10 by 5 grid
at 30 um; the six points that fall in the capture macros took none. Three
faults were found and fixed before the layouts of run r20.

Faults and fixes
================

- The spare figure on the placed DEF found every spare flip-flop's CLK
  unconnected. The stage tied the inputs whose pin type is signal, and the
  kit gives CLK the type clock. It now ties every pin but supply and ground.
- The tie cell and its net shared the name ``spare_NN_tie``. The parasitics
  then named the net's internal nodes like pins of that instance, and the
  timer warned on every such node when it read the SPEF. The net is now
  ``spare_NN_lo``.
- In the 1.25 GHz layout both capture SRAMs of one pair landed on a BUFx4
  tree net of 74 fF, which took 81 ps. Sixteen capture registers were then
  clocked at 350.02 ps, past the 350 ps insertion limit, and the skew over
  all sinks was 87.7 ps against 80. The tree builder sizes a net's driver
  before the SRAM clock pins join the tree (specification, section 5), so
  it never saw their load. The tree step now sizes the driver of every net
  that took SRAM pins to the smallest tree buffer that carries 5 fF a unit
  of drive (``SRAM_NET_LOAD_PER_DRIVE``): three nets in the 1.25 GHz layout
  (BUFx4 to BUFx16f, BUFx8 to BUFx16f, BUFx16f to BUFx24) and two in the
  1.125 GHz one. Both clock reports then passed. The tree step's log of
  run r20 gives the first of them:

.. code-block:: text

   SRAM net clknet_3_0__f__019005_: 74.3 fF, BUFx4_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL

Spare figure on the placed DEFs
===============================

Before the CLK fix the spare figure counted the groups near each
polarization's 24 gain and phase registers on the placed DEFs as below. The
registers of the two polarizations sit about 10 to 13 um apart, not in the two
distant clusters that the sizing assumed.

.. table:: Spare gates within 40 um of each polarization, placed DEFs

   ==================== ========= ========= ==================
   layout               X         Y         farthest cell
   ==================== ========= ========= ==================
   1.125 GHz            68        69        24.6 um
   1.25 GHz             55        54        24.6 um
   ==================== ========= ========= ==================

The failing case on the 1.125 GHz placed DEF removed spare_15, 16 and 26
and failed the X count (32) while Y passed (45). On the 1.25 GHz placed DEF
it removed spare_16 and 26 and failed both (31 and 30).

Not run
=======

No view, sign-off or own check beyond the clock report and the spare
figure ran on these layouts, and their build folder was lost with the
machine before run r20.
