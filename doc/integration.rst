..
   ============================================================================
   integration.rst : notes for placing the block on the receiver chip
   ============================================================================

===============================
merbabu-ske integration notes
===============================

merbabu-ske is a flat hard block in ASAP7, delivered for the receiver chip,
which places it eight times, once for each coherent port. It faces the
receiver front-end on its north edge, the management fabric on its west edge
and the test access on its south edge. Its behaviour at the ports is stated
in the interface specification, and its plan in the specification. Figures
marked as estimates rest on the macros' typical-only views.

1 Views
=======

The block is delivered as the views below, all built by the project's
Makefile from the final database.

.. table:: Delivered views

   ================ ================================================ ======================
   view             content                                          corner or mode
   ================ ================================================ ======================
   GDS              full layout, macro layouts merged
   LEF              abstract with pins, obstructions, supply straps
   Liberty SS       timing model for setup                           SS 0.63 V 100 C
   Liberty FF       timing model for hold                            FF
   netlist          gate-level Verilog with scan
   SPEF             parasitics extracted from the final layout       one set of RC rules
   SDC              constraints of the block                         ``func``, ``shift``
   ================ ================================================ ======================

The SRAM macros have only a typical timing view, derated by 10%. Every macro
output is registered next to the macro, so no port path passes through a
macro, and only the internal figures that rest on the macros are estimates.
The SDCs drive every port from ``BUFx4_ASAP7_75t_R`` and load it with 5 fF in
every mode. The Liberty models are written without that driver, so their
tables follow the chip's own input slew and output load. Their setup and hold
arcs include the block's 5% derate, but their clock-to-output arcs do not, so
the chip applies the same derate (1.05 late, 0.95 early) to the block's cell
delays. The models cover the functional mode only. The views are written by
``make views`` into ``build/views``.

2 Pins
======

The pins are placed on three edges, as listed below. The bit order of the tap
and the order of the coefficient fields are given in the interface
specification, sections 1.1 and 1.2. Both follow the front-end's own pin
order, so the buses run straight between the two blocks without crossings.

.. table:: Pins by edge

   ====== ===== ====================================================================
   edge   pins  content
   ====== ===== ====================================================================
   north  1,083 ``tap_data``, ``slot_start``, ``clk_smp`` at the middle of the edge,
                coefficient pins at the east end
   west   73    ``clk_mgmt``, ``rst_smp_n``, ``rst_mgmt_n``, both packet streams
   south  35    ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   ====== ===== ====================================================================

Pin layers and positions are those of the LEF. Signals inside the block route
on M1 to M7, and M7 to M9 also carry its supply mesh.

3 Clocks
========

The block has three clocks, listed below. clk_smp and clk_mgmt are
asynchronous to each other, and scan_clk is used only in the shift mode.

.. table:: Clocks

   ========== ======== ========= ============== ===============================
   clock      period   edge      setup / hold   drives
                                 uncertainty
   ========== ======== ========= ============== ===============================
   clk_smp    0.889 ns north     25 ps / 8 ps   all processing, the twelve SRAMs
   clk_mgmt   4.0 ns   west      100 ps / 8 ps  packet interface, FIFO side
   scan_clk   5.0 ns   south     100 ps / 8 ps  both trees in the shift mode
   ========== ======== ========= ============== ===============================

The clk_smp insertion delay is at most 350 ps to every flip-flop and SRAM
clock pin at the slow corner, which matches the front-end, and the skew is at
most 80 ps. The chip must balance clk_smp at the pins of the block and of its
front-end, so that the registers on both sides of the tap and coefficient
buses are clocked together. The difference left between the two insertion
delays comes out of the port budgets of section 4. The measured values are
given below, insertion as the range from the earliest to the latest sink.

.. table:: Measured insertion delay and skew

   ============================ ================= ============ =================
   group                        SS insertion (ps) SS skew (ps) FF insertion (ps)
   ============================ ================= ============ =================
   capture region               291.4 to 320.9    29.5         178.0 to 200.9
   bank region                  287.4 to 315.7    28.3         170.1 to 196.0
   refinement region            290.9 to 309.2    18.3         172.2 to 186.2
   output region                271.2 to 295.7    24.5         169.5 to 189.7
   command read buffer          304.4 to 309.9    5.5          179.7 to 185.2
   ungated group                297.8 to 303.3    5.5          181.8 to 186.7
   SRAM clock pins              265.8 to 293.0    27.2         160.0 to 186.0
   every clk_smp sink           265.8 to 320.9    55.1         160.0 to 200.9
   ============================ ================= ============ =================

These figures come from run r06, after routing, with extracted parasitics and
the 5% late derate, and their SRAM rows rest on the macros' typical-only
views. The 1,082 clk_smp port registers lie within 22.2 ps below and 23.1 ps
above their mean arrival of 275.6 ps at SS, and the 593 clk_mgmt port
registers within 1.4 ps of theirs. The clk_mgmt tree is delayed at its root
so that, in the shift mode, its registers sit at the mean arrival of the
clk_smp registers.

4 Port budgets
==============

The budgets below belong to the chip side of each port. They are counted from
the mean clock arrival at the block's port registers, which lie within 44 ps
of that mean. The block keeps the rest of the period, less the setup
uncertainty.

.. table:: Port budgets

   ======================== ======== ===== ============== ==================
   ports                    clock    dir   chip side      left in the block
   ======================== ======== ===== ============== ==================
   ``tap_data``             clk_smp  in    330 ps         534 ps
   ``slot_start``           clk_smp  in    330 ps         534 ps
   ``coef_*``               clk_smp  out   400 ps         464 ps
   ``pkt_*`` inputs         clk_mgmt in    2.0 ns         1.9 ns
   ``pkt_*`` outputs        clk_mgmt out   2.0 ns         1.9 ns
   scan ports, shift mode   scan_clk both  2.0 ns         2.9 ns
   ======================== ======== ===== ============== ==================

For the tap, 889 - 330 - 25 = 534 ps remain from the pin to the port
register, and a register clocked 44 ps early leaves 490 ps. For the
coefficients, 889 - 400 - 25 = 464 ps remain from the mean clock arrival to
the pin, and a register clocked 44 ps late leaves 420 ps. The resets are
asynchronous at their pins and carry no budget.

5 Resets
========

``rst_smp_n`` and ``rst_mgmt_n`` are active low and asynchronous at the west
edge, and each is synchronized into both domains inside the block. Each must
be held low for at least 32 ns (8 clk_mgmt periods, 36 clk_smp cycles) with
both clocks running. The derivation is in the specification, section 6.
Either reset can be asserted alone or with the other. The management fabric
must be reset together with ``rst_mgmt_n`` so that both sides of the packet
streams restart at a packet boundary. What each reset does is stated in the
interface specification, section 8.

6 Supply
========

VDD and VSS are the M9 straps of the block's mesh, and the chip grid connects
to them from above. The block's IR figure assumes that the chip's bumps lie on
a 50 um grid, starting 25 um from the die's south-west corner, and that each
bump lands with a 16 um pad on the nearest M9 strap of its net. It is at most
2% of the supply on each rail from those points to the cells. The chip's own drop to the landing
points adds to that 2%, so the chip's budget must leave room for it. A chip
grid that lands more sparsely than 50 um invalidates the block's figure.

By the planning estimate each instance draws about 60 mW, of which 28 mW is
the allowance for its twelve SRAM macros. The workload run of the testbench,
on the routed netlist at the typical corner, gave 44.0 mW with the SRAM
allowance included (run r05), so eight instances draw about 350 mW.

7 Scan
======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted
by scan_clk at 200 MHz. ``test_mode`` selects scan_clk at the roots of both
trees, and ``scan_en`` forces every clock gate on. Both are static in each
mode, and both are low in the functional mode. ``scan_out`` is low while
``test_mode`` is low. No chain mixes the clk_smp and clk_mgmt trees, and the
reset synchronizers are not on the chains. Only the shift is timed, so the
capture cycle of a scan test is not covered by the timing views. The chain
lengths are given below.

.. table:: Scan chains

   ============================= =====
   item                          value
   ============================= =====
   chains on the clk_smp tree    15
   chains on the clk_mgmt tree   1
   longest chain, flip-flops     1,142
   shortest chain, flip-flops    591
   ============================= =====

8 Placements on the chip
========================

The eight instances are identical, and each is placed with its north edge
against the tap and coefficient pins of its own front-end. Each instance is
clocked by the clk_smp of its own front-end, the sample clock divided by 32,
and exchanges its tap, strobe and coefficients with that front-end only. Its
packet streams go to the
management fabric, and its resets, clk_mgmt and test ports come from the
chip. Every instance returns the same ``ID`` value, so the fabric tells them
apart by the stream that it uses.

The pin order of the north edge runs from west to east. A placement mirrored
about the vertical axis reverses it, and then the front-end must be mirrored
as well. Rotations by 90 degrees are not used, because the block's routing
follows the platform's preferred directions. Each instance has a die of
314.82 x 159.57 um.
