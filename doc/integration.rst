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

The block is delivered as the views below, all built by ``make views`` from
the final database into ``build/views``, each corner and mode in a session of
its own. The LEF and the four Liberty files of the current hand-offs, the
metal-only layouts of release 1.5 (section 13), are committed under
``views/`` and ``views/1g25/``, and their sign-offs hold those copies equal
to the ones just built.
GDS, netlist and SPEF are built, never committed.

.. table:: Delivered views

   ================ ================================================ ======================
   view             content                                          corner or mode
   ================ ================================================ ======================
   GDS              full layout, macro layouts merged
   LEF              abstract with pins, supply straps on M9,         ``SYMMETRY Y``
                    M1 to M9 blocked but for the pin channels
   Liberty          timing model, functional mode                    SS 0.63 V 100 C, FF
   Liberty          timing model, shift mode                         SS 0.63 V 100 C, FF
   netlist          gate-level Verilog with scan
   SPEF             parasitics extracted from the final layout       one set of RC rules
   SDC              constraints of the block, written out flat       ``func``, ``shift``
   ================ ================================================ ======================

The SRAM macros have only a typical timing view, derated by 10%. Every macro
output is registered next to the macro, so no port path passes through a
macro, and only the internal figures that rest on the macros are estimates.
The SDCs drive every port from ``BUFx4_ASAP7_75t_R`` and load it with 5 fF in
every mode. They stand alone, with numbers and the block's own commands, and
source nothing. The Liberty models are written without that driver, so their
tables follow the chip's own input slew and output load. Their setup and hold
arcs include the block's 5% derate, but their clock-to-output arcs do not, so
the chip applies the same derate (1.05 late, 0.95 early) to the block's cell
delays. The ports that the SDCs bound by ``set_max_delay`` alone (both resets,
and ``scan_in`` in the functional mode) keep that bound only in the SDC,
because a setup arc of the model cannot express it.

The models time the inputs of a gate that share one net one at a time, as
the sign-off's timer does. The release 1.0 models timed them as switching
together, and two AO32 gates whose inputs are tied in pairs, on the paths of
``pkt_in_ready`` and ``pkt_out_ready``, made those ports 10 to 11 ps
pessimistic at SS. Every port of the 1.0.1 models lies within 0.7 ps of the
routed design.

Every metal from M1 to M9 carries the block's wires or its supply mesh, so
the abstract blocks each one over the whole block, except for a channel at
each pin. A signal pin's channel runs from its edge to one clearance beyond
the pin's inner end, and is one clearance wider than the pin on each side.
The router spaces a wire from an obstruction by the obstruction's drawn width,
so the clearance is the layer's spacing to wide metal (72 nm on M4 and M5),
plus the overhang of a via's enclosure where there is one, and never less
than one routing pitch. Each M4 and M5 channel is therefore 168 nm wide and
reaches 195 nm into the block. Each M9 strap keeps a channel 1.0 um wider on
each side over the whole height of the block, the spacing of wide M9 over
that length, so that the chip's straps can run over it. The cut is made by
``flow/abstract.tcl`` in the view session, from the pins of the final
database and the wires of its DEF.

One wire of another net lies inside a pin's channel in run r07. The wire
of ``tap_data[724]`` runs on M5 24 nm east of ``tap_data[577]`` up to
157.868 um, 82 nm short of the north edge, and turns onto M6 there. The
abstract keeps these shapes blocked as they are, each with the width of a
single wire for the spacing rules. Release 1.0 blocked M1 to M9 with one
rectangle each, over every pin.

The view check at the end of ``make views`` holds the views to the database.
The LEF pins must equal the DEF's in layer, shape and edge, with both
north-edge buses in the order of section 2, and the supply pins must be the
DEF's M9 straps. No obstruction may enter a pin's channel or a strap's
channel, except over a wire of another net, and every wire end and via of
another net inside a channel must lie in an obstruction. Such a wire lies in
the end-of-line keep-out of the chip's wire on that pin, which neither the
block's router nor the block's DRC checks, so the check also counts the wire
ends and vias of other nets in the channels. The views of release 1.1 are
held to none. Those of the release layout are allowed the 4 of
``tap_data[724]`` in the channel of ``tap_data[577]``, since its database
may not change (``flow/views.mk``); held to none, they fail:

.. code-block:: text

   FAIL lef pin channels clear             4 wire ends and vias of other nets in pin channels, at most 0; tap_data[724] in tap_data[577]

Together with the channels the obstructions must cover each layer from M1 to
M9. On the abstract of release 1.0 the check fails, with all 1,191 signal
channels and all 58 strap channels entered. The Liberty pins and directions must equal the netlist's
ports. The port timing of each model, mode and corner must lie within 2 ps
on the optimistic side and 3 ps on the pessimistic side of the routed
design's, timed with the same constraints. ``make views-test`` spoils copies
of the views in five ways and requires the check to fail on each.

2 Pins
======

The pins are placed on the north, west and south edges. The east edge has
none. The counts below are those of the final DEF of run r07.

.. table:: Pins by edge, run r07

   ====== ===== ===== ==================================================================
   edge   pins  layer content
   ====== ===== ===== ==================================================================
   north  1,083 M5    ``tap_data``, ``clk_smp`` and ``slot_start`` at the middle of the
                      edge, ``coef_*`` at the east end
   west   73    M4    ``clk_mgmt``, ``rst_smp_n``, ``rst_mgmt_n``, both packet streams
   south  35    M5    ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   ====== ===== ===== ==================================================================

Each signal pin is a rectangle of 0.024 x 0.096 um on M5, or 0.096 x 0.024 um
on M4, that reaches the die edge. Signals inside the block route on M1 to M7,
and M7 to M9 also carry its supply mesh.

The north edge carries the tap and the coefficient bus in the order of the
front-end's own pins, so the wires between the two blocks run straight,
without crossings. The front-end faces the north edge and sees the bits from
west to east as listed below. Positions are pin centres measured from the
die's south-west corner, and every north pin has its centre at y = 157.902 um.

.. table:: North-edge buses, west to east, run r07

   ============ ============================================ ========= ========= ============ =====
   bus          bit order                                    first x   last x    pitch        layer
                                                             (um)      (um)      (um)
   ============ ============================================ ========= ========= ============ =====
   ``tap_data`` bits 0 to 767                                2.316     220.572   0.240, 0.288 M5
   ``coef_*``   ``coef_delay`` bits 0 to 11, ``coef_taps``   220.860   309.372   0.240, 0.288 M5
                bits 0 to 251, ``coef_gain`` bits 0 to 23,
                ``coef_phase`` bits 0 to 23, ``coef_valid``
   ============ ============================================ ========= ========= ============ =====

The tap order is that of the interface specification, section 1.1, and the
coefficient order that of section 1.2. ``clk_smp`` (x = 155.580 um) and
``slot_start`` (x = 155.868 um) sit between ``tap_data[539]`` and
``tap_data[540]``, and ``coef_delay[0]`` follows ``tap_data[767]``
directly. The 1,083 pins are spread evenly over the core width of
307.368 um and each is moved to the nearest M5 track (48 nm grid), so
neighbouring pins lie 0.240 or 0.288 um apart, 0.284 um on average.

The west-edge pins run from ``pkt_out_data[31]`` at y = 2.796 um to
``pkt_in_data[0]`` at y = 92.364 um, at a pitch of about 1.25 um, beside the
bank band only.

The pins are placed by ``flow/pins.tcl``, and item ``pin_order`` of
``scripts/layout_check.tcl`` holds the layout to the order above. It checks
that the tap bits 0 to 767 lie in strictly ascending x, that the coefficient
pins lie in strictly ascending x in the field order above with each field in
ascending bits, that ``coef_delay[0]`` lies east of ``tap_data[767]``, and
that ``clk_smp`` lies within 20 um of the middle of the edge. Item
``pin_sides`` checks the edge of every pin. On the final DEF of run r07
``pin_order`` passes. On a copy of that DEF in which ``tap_data[100]`` and
``tap_data[101]`` swap places, as do ``coef_taps[5]`` and ``coef_taps[6]``,
it fails and names ``tap_data[101]`` and ``coef_taps[6]``.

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
delays comes out of the port budgets of section 4.

3.1 Trunk
---------

clk_smp enters at the middle of the north edge. The scan multiplexer and the
root buffer stand under the pin, and the root drops south to a trunk of
placed buffers that runs along the long axis 2 um below the capture row, at
y = 93 um in run r07. The trunk has one tap near the centroid of each region.
Each regional gate stands at its tap with its own subtree below it, and the
ungated group has a buffer there in place of a gate. A centre trunk buffer
under the pin drives the taps within 30 um of it, and the farther taps hang on
a trunk buffer of their own side. Delay cells in front of a gate equalize the
region depths at the slow corner. The taps of run r07 are listed below, from
its final netlist and DEF. The contents of each region are given in the
specification, section 2.

.. table:: Trunk taps, run r07

   ==================== ======================== ========== ============ ===========
   region               gate or tap buffer       tap x (um) trunk buffer delay cells
   ==================== ======================== ========== ============ ===========
   capture              ``u_cg_capture``         136.4      centre       0
   bank                 ``u_cg_bank``            160.7      centre       0
   command read buffer  ``u_command.u_cg_row``   158.3      centre       1
   refinement           ``u_cg_refine``          105.4      west         1
   ungated group        ``clk_smp_ungated``      72.2       west         2
   output               ``u_cg_output``          253.3      east         0
   ==================== ======================== ========== ============ ===========

The centre trunk buffer lies at x = 155.8 um, the west one at 89.0 um and the
east one at 253.0 um. The command unit's own row-buffer gate is clocked from
the trunk beside the regional gates, so it is treated as a region of its own.

clk_mgmt enters at the west edge (y = 47.580 um) with its own scan
multiplexer and a small tree over ``u_packet`` and the clk_mgmt side of the
FIFOs. Its root is delayed so that, in the shift mode, its registers sit at
the mean arrival of the clk_smp registers.

3.2 Insertion and skew
----------------------

The insertion and skew of run r07 are listed below. They come from the
flow's region clock report (``scripts/clock_report.tcl``), which times the
final layout of r07 with the parasitics extracted from it. Insertion is the
late arrival at the clock pin with the 5% derate, given as the range from
the earliest to the latest sink, and skew is the difference. The rows that
hold SRAM clock pins are estimates, because the macros' clock pin loads come
from their typical-only views.

.. table:: clk_smp insertion delay and skew, flow's report of r07

   ============================ ====== ============== ======= ============== =======
   group                        sinks  SS insertion   SS skew FF insertion   FF skew
                                       (ps)           (ps)    (ps)           (ps)
   ============================ ====== ============== ======= ============== =======
   capture region               3,092  279.7 to 325.0 45.3    167.8 to 206.8 39.1
   bank region                  9,816  288.6 to 310.6 22.1    172.3 to 194.4 22.1
   refinement region            1,021  291.9 to 312.1 20.2    176.4 to 189.2 12.9
   output region                653    268.8 to 297.9 29.1    167.4 to 191.9 24.4
   ungated group                1,114  286.9 to 290.4 3.5     172.3 to 176.4 4.1
   command read buffer          768    293.2 to 298.2 5.0     172.1 to 177.1 5.0
   SRAM clock pins (estimate)   12     258.8 to 301.6 42.8    164.6 to 199.7 35.1
   every sink (estimate)        16,476 258.8 to 325.0 66.2    164.6 to 206.8 42.2
   ============================ ====== ============== ======= ============== =======

Every group is within the limits. The skew over every sink, 66.2 ps at SS, is
above the 60 ps target of the specification, section 5.2. Its latest sinks
are in the capture region, and its earliest are SRAM clock pins, which hang
on their trees about 30 ps ahead of their registers by design.

The registers on port paths are held to the mean clock arrival, because the
port budgets of section 4 are counted from it. The same report gives their
offsets from the mean arrival of all registers of their clock, each arrival
taken midway between early and late, as listed below.

.. table:: Port registers against the mean arrival, flow's report of r07

   ======== ========= ====== ========= ==============
   clock    registers corner mean (ps) offsets (ps)
   ======== ========= ====== ========= ==============
   clk_smp  1,082     SS     272.9     -22.0 to +29.7
   clk_smp  1,082     FF     166.9     -9.8 to +26.4
   clk_mgmt 593       SS     327.8     -1.2 to +1.3
   clk_mgmt 593       FF     185.9     -1.5 to +1.4
   ======== ========= ====== ========= ==============

The limit is 5% of the period, 44.4 ps for clk_smp and 200 ps for clk_mgmt.
In the shift mode the r07 quick sign-off finds all 1,705 port registers of
both trees within 28.2 ps of their mean scan_clk arrival of 337.3 ps at SS.

3.3 Gate enables
----------------

Every regional gate is an ``ICGx4_ASAP7_75t_R`` clock-gating cell, whose
enable is checked against its clock by the cell's own setup and hold arcs.
The slacks of these checks at SS in the functional mode are listed below,
from the r07 quick sign-off, which times the final layout with its own
extraction. None of them is on an SRAM path.

.. table:: Regional gate enables at SS, r07 quick sign-off

   ======================== ========== ====================================== ========== ===============================
   gate                     setup      setup path from                        hold       hold path from
                            slack (ps)                                        slack (ps)
   ======================== ========== ====================================== ========== ===============================
   ``u_cg_capture``         350.6      ``u_sequencer.capture_run``            377.6      ``u_sequencer.mem_capture``
   ``u_cg_bank``            352.3      ``u_sequencer.imbalance_run``          383.1      ``u_sequencer.mem_bank``
   ``u_cg_refine``          439.3      ``u_sequencer.gate_reset``             299.5      ``u_sequencer.mem_refine``
   ``u_cg_output``          265.3      ``u_sequencer.gate_reset``             457.4      ``u_sequencer.table_req``
   ``u_command.u_cg_row``   210.3      ``u_reset.u_smp_in_smp.second_stage``  425.1      ``u_command.state[0]``
   ======================== ========== ====================================== ========== ===============================

The bank gate's enable is 3 gate levels deep from its registers, against the
limit of 4. That figure comes from ``scripts/design_figures.tcl``
(``bank_enable_levels``) on the final DEF of run r07.

4 Port budgets
==============

The budgets below belong to the chip side of each port. They are counted from
the mean clock arrival at the block's port registers, which must lie within
5% of the period of that mean, 44.4 ps for clk_smp. The block keeps the rest of
the period, less the setup uncertainty.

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
register. For the coefficients, 889 - 400 - 25 = 464 ps remain from the mean
clock arrival to the pin. At the 44.4 ps limit a tap register clocked early
would leave 490 ps and a coefficient register clocked late 420 ps. The
measured spread is smaller, as listed below.

.. table:: Spread of the clk_smp port registers, run r07

   ================================ ====== ============== ======================
   source                           corner spread (ps)    mean arrival (ps)
   ================================ ====== ============== ======================
   flow's report of r07             SS     -22.0 to +29.7 272.9, all registers
   r07 quick sign-off, port skew    SS     29.0           274.4, port registers
   r07 quick sign-off, port skew    TT     27.0           205.5, port registers
   r07 quick sign-off, port skew    FF     26.2           168.9, port registers
   ================================ ====== ============== ======================

The sign-off's port skew is the largest offset of a port register from the
mean arrival of the port registers themselves, against the limit of 44.4 ps.
In the flow's report no port register is clocked more than 22.0 ps early or
29.7 ps late, so at least 512 ps remain for the tap and 434 ps for the
coefficients. The resets are asynchronous at their pins and carry no budget.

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

VDD and VSS are the M9 straps of the block's mesh, 1.8 um wide at a pitch of
10.8 um, and the chip grid connects to them from above. The block's IR
figure assumes that the chip's bumps lie on a 50 um grid that starts 25 um
from the block's origin, its south-west corner, and that each bump lands
with a 16 um pad on the nearest M9 strap of its net. On the die of run r07
that gives 18 landing sites for each net, 6 along the width and 3 along the
height. Each pad is modelled as three feed points 8 um apart along its strap,
so each net is fed at 54 points. The analysis is static and takes the power
of the testbench's workload run.

.. table:: Static IR drop, r07 quick sign-off

   ==== ========= ============== ===================================================
   rail drop (mV) drop (% of     worst point (um)
                  0.70 V)
   ==== ========= ============== ===================================================
   VDD  4.60      0.66           port buffer of ``tap_data[431]`` at
                                 (124.686, 155.250)
   VSS  4.22      0.60           capture macro ``u_capture.g_slice[2].u_sram_odd``
                                 at (292.903, 118.080)
   ==== ========= ============== ===================================================

The chip's IR budget gives the block 2% of the supply on each rail, 14 mV at
0.70 V, from the landing points to its cells. Run r07 takes 4.60 mV of it,
about one third. The chip's own drop to the landing points adds to the
block's, so the chip's budget must leave room for both. A chip grid that
lands more sparsely than 50 um invalidates the block's figure, and a 50 um
grid with another offset from the block's origin has not been analysed.

The power of one instance and of eight is listed below, from the r07 whole
sign-off. It is the power of the final netlist with its extracted parasitics
at TT in the functional mode, over the testbench's workload run of 30.3 us.
The activity comes from a simulation without cell delays, so glitch power is
left out. The SRAM power rests on the sign-off's allowance for each macro
(3.0 mW for a capture macro, 2.0 mW for a reference macro, 1.0 mW for the
score and tap-table macros) and on the macros' typical-only views, so the
SRAM rows and the totals are estimates.

.. table:: Power at TT on the workload run, r07 whole sign-off

   ========================== ================= ====================
   item                       one instance (mW) eight instances (mW)
   ========================== ================= ====================
   standard cells             12.1              97.0
   SRAM macros (estimate)     34.3              274.0
   total (estimate)           46.4              371.0
   ========================== ================= ====================

The clock trees take 2.6 mW of the standard cells' 12.1 mW. The planning
estimate of the specification, section 8, was about 60 mW for each instance.

7 Scan
======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted
by scan_clk at 200 MHz. ``test_mode`` selects scan_clk at the roots of both
trees, and ``scan_en`` forces every clock gate on. Both are static in each
mode, and both are low in the functional mode. ``scan_out`` is low while
``test_mode`` is low. No chain mixes the clk_smp and clk_mgmt trees. Only the
shift is timed, so the capture cycle of a scan test is not covered by the
timing views. The scan ports are listed below, with their positions on the
south edge in run r07.

.. table:: Scan ports, run r07

   ============= ===== ======================================= ==================
   port          width function                                x (um)
   ============= ===== ======================================= ==================
   ``scan_clk``  1     shift clock, 200 MHz                    147.084
   ``test_mode`` 1     selects scan_clk at both roots          155.868
   ``scan_en``   1     shift enable, every clock gate on       164.604
   ``scan_in``   16    chain inputs                            6.540 to 296.364
   ``scan_out``  16    chain outputs, low unless ``test_mode`` 15.324 to 305.148
   ============= ===== ======================================= ==================

``scan_in[i]`` and ``scan_out[i]`` sit side by side under the strip of
flip-flops of chain ``i``, at a pitch of 8.784 um, chains 0 to 7 west of the
test controls and chains 8 to 15 east of them. The chain lengths of run r07
are listed below, traced through its final netlist from each ``scan_in`` to
its ``scan_out``.

.. table:: Scan chains, run r07

   ============================================ ==================
   item                                         value
   ============================================ ==================
   chains on the clk_smp tree                   15, chains 1 to 15
   chains on the clk_mgmt tree                  1, chain 0
   flip-flops in each clk_smp chain             1,096
   flip-flops in the clk_mgmt chain             591
   flip-flops on the chains                     17,031
   flip-flops off the chains, synchronizers     48
   shift cycles for one load                    1,096 (5.48 us)
   ============================================ ==================

The 48 flip-flops off the chains are the two stages of the four reset
synchronizers (8) and of the four FIFO pointer synchronizers of 5 bits each
(40).

8 Placements on the chip
========================

The eight instances are identical, and each is placed with its north edge
against the tap and coefficient pins of its own front-end. Each instance is
clocked by the clk_smp of its own front-end, the sample clock divided by 32,
and exchanges its tap, strobe and coefficients with that front-end only. Its
packet streams go to the management fabric, and its resets, clk_mgmt and
test ports come from the chip. Every instance returns the same ``ID`` value,
so the fabric tells them apart by the stream that it uses.

Each instance has a die of 311.688 x 157.950 um (49,231 um2) in run r07. Its
core of 307.368 x 153.630 um lies 2.16 um inside every edge. Eight instances
take 393,849 um2 without their keep-outs. The chip keeps the areas below free
around each instance.

.. table:: Keep-out around each instance

   ====== ======================================== =================================================
   edge   keep-out                                 reason
   ====== ======================================== =================================================
   north  the whole channel to the front-end: no   the 1,083 bus pins at 0.240 to 0.288 um pitch
          chip cells, and no other nets on M5      are reached by straight M5 wires, and any other
                                                   M5 wire there makes a bus wire detour
   west   2.0 um, no chip cells                    pin edge, pins on M4, 0.096 um deep
   south  2.0 um, no chip cells                    pin edge, pins on M5, 0.096 um deep
   east   0.54 um, no chip cells                   edge without pins
   ====== ======================================== =================================================

The widths on the west, south and east edges are those that the block keeps
around its own SRAM macros, 2.0 um on a pin edge and 0.54 um on the other
edges, so that the router reaches each pin on its own layer without a detour.

Every instance is placed R0 or MY, so that its bus pins face north, toward
its front-end. In R0 the north pins run from west to east in the order of
section 2. MY mirrors the block about its vertical axis. The bus pins stay on
the north edge, but their order runs from east to west, with ``tap_data[0]``
at the east end and ``coef_valid`` at the west end, so an MY instance needs a
front-end whose pin order is mirrored as well. Its west-edge pins move to the
east edge, so its management fabric lies east of it. The landing grid of
section 6 is counted from the block's origin, which in MY is the south-east
corner of the instance on the chip. MX and R180 are not used, because they
would turn the bus pins and ``clk_smp`` to the south, away from the
front-end. Rotations by 90 degrees are not used, because the block's pins and
routing follow the platform's preferred directions (M5 vertical, M4
horizontal), which a rotation would cross.

The placements of this section were tried with a chip route trial
(``make chip-trial``, inputs in ``tests/cases/chip_trial``). It reads only
the committed LEF and Liberty views and the kit's files. It places one
instance R0 and one MY on a die of 628.488 x 161.982 um with the keep-outs
above, joins all 1,083 north pins of both instances to chip pins by straight
M5 wires, the west pins of R0 and the mirrored east pins of MY to chip pins,
and the scan pins from chip pins through R0 into MY. Pad-layer straps on the
landing rows of section 6 land on every M9 strap. It passes only when every
pin is reached, the router gives no warning or error, no routed shape lies
on an obstruction and no violation is left. On the views of release 1.1 it
passes, with 2,382 of 2,382 instance pins reached and 0 violations (runs r11
and r13).

9 Releases
==========

The signed-off hand-off at 1.125 GHz is release 1.1, an ECO on the layout
of release 1.0.1, its base. From a clean checkout of its commit, ``make
signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for the release layout
and for the ECO, and every own check of both passed (run r13). Release 1.2
adds the 1.25 GHz grade (section 10); from a clean checkout of 9d1644d the
same command gave SIGNOFF PASS for all three layouts, and every own check of
each passed (run r18). Release 1.3 replaces both hand-offs with layouts that
hold spare cells (section 11), and from a clean checkout of 6af97d9 the same
command gave SIGNOFF PASS for all four layouts with every own check passed
(run r22). Release 1.4 adds the coefficient hold in metal alone on both
1.3 layouts (section 12), and from a clean checkout of 12dc9c3 the same
command gave SIGNOFF PASS for the 1.3 and 1.4 layouts with every own check
passed (run r26). Release 1.5 mends the output stream and the strobe in
metal alone on both 1.4 layouts (section 13), and from a clean checkout of
9afa01a the same command gave SIGNOFF PASS for both layouts of the mends,
whose own checks all passed in the same clone (run r28). Its views are
under ``views/``
and ``views/1g25/``, and those of earlier releases stand at their release
commits. Each release and what changed in it are listed below.

.. table:: Releases

   ======= ======= ========================================= =============================================
   release commit  change                                    reason
   ======= ======= ========================================= =============================================
   1.0     19ff03f first release at 12 lanes
   1.0.1   e31d1d9 abstract cut back around the pins and     the 1.0 abstract blocked every pin and strap,
                   straps, models with joint-input timing    and its models were 11 ps pessimistic on two
                   off, layout database unchanged            ports
   1.1     b07b3ae saturation ECO on the 1.0.1 layout, one   the front-end negates the corrections, and
                   wire moved out of a pin channel           -2048 has no 12-bit negation; the wire broke
                                                             the keep-out of the chip's wire on
                                                             ``tap_data[577]``
   1.2     9d1644d 1.25 GHz grade beside the 1.1 layout,     the faster receiver's front-end delivers the
                   on its footprint (section 10); 1.0.1 and  tap at 1.25 GHz, and its chip keeps the first
                   1.1 unchanged                             chip's floorplan
   1.3     6af97d9 both hand-offs laid out again with spare  a fix after the chip's base layers are
                   cells on the 1.1 footprint (section 11);  committed can be made only in metal, which
                   1.0.1 and 1.1 unchanged                   needs unused cells in the block
   1.4     12dc9c3 coefficient hold, metal-only on both 1.3  the front-end keeps its set while the switch
                   layouts (section 12)                      schedule is characterized
   1.5     9afa01a output stream and strobe mends,           a whole response was followed by 0xEE000000
                   metal-only on both 1.4 layouts (section   after ``rst_smp_n``, and memory packets waited
                   13)                                       while ``slot_start`` was high with enable 0
   ======= ======= ========================================= =============================================

Release 1.0.1 changes the views alone. Its layout database equals that of
1.0 byte for byte (``make database-check``), so every figure of the earlier
sections holds for it. On its abstract the chip route trial reaches every
pin, but leaves two violations, one in each instance, where the block's own
wire of ``tap_data[724]`` lies in the end-of-line keep-out of the pin end of
``tap_data[577]``. A chip that uses release 1.0.1 must keep its wire on that
pin clear of the keep-out by hand, or take release 1.1.

Release 1.1 changes the imbalance corrections to saturate at -2047 and +2047
(interface specification, section 3.3). It adds 68 gates in front of the 48
gain and phase registers, moves no cell of 1.0.1, and routes the wire of
``tap_data[724]`` out of the channel of ``tap_data[577]``. Its pins, ports,
outline, clock tree and power grid are those of 1.0.1, so the abstract differs
only in the obstruction that the moved wire leaves, and the timing models
differ only inside the block. The figures of this document are those of
release 1.0.1 unless a table names run r11 or r13. The ECO leaves the port
skew, clock arrivals and power of the sign-off within its rounding (run
r13), so they hold for release 1.1 as well.

10 The 1.25 GHz grade
=====================

The 1.25 GHz grade is the same block hardened a second time for the faster
receiver, whose front-end delivers the tap at 40 GS/s / 32 = 1.25 GHz
(specification, section 12). Its function is that of release 1.1, and its
footprint is that of the 1.1 layout, so the faster chip keeps the first
chip's floorplan and its eight placements. Its views are under
``views/1g25/``; the whole set (GDS, LEF, Liberty of both modes at SS and
FF, netlist, SPEF and flat SDC by mode) is built by ``make grade-views``.
Figures in this section come from the grade's whole sign-off, run r17,
repeated with equal figures by the release run r18, and
the own checks of the same layout (runs r15 and r16) unless a line says
otherwise.

10.1 What is the same
---------------------

- Ports, pin shapes, pin order and outline are those of the 1.1 layout:
  the grade's sign-off compares them with the 1.1 final DEF (frozen check,
  4 of 4), so section 2, the pin tables and the keep-outs of section 8 hold
  unchanged. Orientations R0 and MY serve as before.
- The M9 straps, 1.8 um wide at a pitch of 10.8 um, stand where they stand
  in 1.1, and the IR run is fed at the same 54 points of each net
  (section 6); the own feed-point check passed on the grade's final DEF.
- Resets stand in ns (32 ns at least, specification, section 6), and every
  bench run of the grade runs clk_smp at 800 ps, so the reset rules of
  section 5 hold at the grade's clock ratio.
- The scan ports and the 16 chains of section 7 (15 of 1,096 flip-flops
  on clk_smp and 1 of 591 on clk_mgmt); scan shift passed 32 of 32 on the
  grade's routed netlist. clk_mgmt and scan_clk keep their periods.
- The chip route trial on the grade's abstract reached all 2,382 pins of
  two instances with no router message and no violation, and no routed
  shape lies on the abstract's obstruction. The grade's router kept the pin
  channels free of other nets (``flow/pin_keepout.tcl``), so its abstract
  has no wire of another net in a pin channel.

10.2 What differs
-----------------

.. table:: The two grades side by side

   ===================================== ====================== ======================
   item                                  1.125 GHz (1.1, r13)   1.25 GHz (grade, r17)
   ===================================== ====================== ======================
   clk_smp period                        888.9 ps               800.0 ps
   constraints for the chip              ``views/`` SDC of 1.1  grade's SDC, built by
                                                                ``make grade-views``
   timing models                         ``views/*.lib``        ``views/1g25/*.lib``
   setup slack, func, SS                 +39.1 ps               +29.2 ps
   hold slack, FF                        +8.7 ps                +8.9 ps
   clk_smp skew, sign-off                45.9 ps                37.2 ps
   port registers against the mean       29.0 ps of 44.4 ps     23.0 ps of 40.0 ps
   clk_smp insertion, own report, SS     258.8 to 325.0 ps      282.4 to 331.3 ps
   clk_smp insertion, own report, FF     164.6 to 206.8 ps      168.8 to 205.3 ps
   power, workload, TT (estimate)        46.4 mW                50.1 mW
   SRAM power (sign-off allowance)       34.3 mW                37.6 mW
   static IR drop, VDD / VSS             0.66% / 0.60%          0.72% / 0.66%
   cells by Vt, R / L / SL               82.8 / 10.4 / 6.8%     79.3 / 13.1 / 7.6%
   placed instances                      84,086                 84,370
   utilization after routing             54.8%                  54.9%
   ===================================== ====================== ======================

- Clock: the chip balances clk_smp at the block and at its front-end as in
  section 3; the insertion stays within 350 ps at SS. The port registers
  must lie within 40 ps (5% of 800 ps) of their mean arrival, and they lie
  within -12.4 to +20.5 ps of the mean of all registers in the own report.
- Port budgets: the chip's side of each port keeps its absolute figure
  (330 ps before the tap registers, 400 ps after the coefficient
  registers), so the block keeps 800 - 330 - 25 = 445 ps for the tap and
  800 - 400 - 25 = 375 ps for the coefficients, counted from the mean
  arrival.
- Timing models: the grade's Liberty models are its own, for its period
  and its layout. A chip of the faster variant reads ``views/1g25/``, never
  the models of 1.1, whose arcs belong to another netlist.
- Power: the power of the workload run at TT rises from 46.4 to 50.1 mW
  for one instance, about 401 mW for eight. The SRAM allowance is scaled
  with the clock (3.34, 2.23 and 1.12 mW a macro), and the clock trees take
  2.7 mW. The workload run is 29.6 us at 800 ps against 30.3 us at 888.9
  ps, since its packet transfers and resets stand in ns, so its average
  power rises less than the clock. A chip that runs the block
  continuously should allow for about 11% more than the 1.125 GHz figure.
- IR: the block takes 0.72% of the supply on VDD (5.04 mV) and 0.66% on
  VSS (4.65 mV) of its 2% share, fed at the landing points of section 6.
- Vt: SLVT cells are 7.6% of the cells (limit 25%), LVT 13.1%, on the
  imbalance estimator's and the lanes' arithmetic cones that run r14 named.
  Leakage at TT is 1.7 mW.

11 Spare cells (release 1.3)
============================

Release 1.3 lays out both hand-offs again with spare cells for metal-only
changes (specification, section 13): the 1.125 GHz layout, whose views are
under ``views/``, and the 1.25 GHz layout, whose views are under
``views/1g25/``. Both keep the ports, pin shapes, pin order, outline and M9
straps of 1.1, so sections 2, 6 and 8 and section 10.1 hold for them
unchanged. Their netlists, models and clock arrivals are new, so a chip
reads the views of the layout that it places and no other. The figures of
this section come from the final layouts of run r20 unless a line names
another run.

11.1 Inventory
--------------

Each layout holds 44 groups of 14 cells, 616 cells in all, at the same
places in both (``spare.rpt`` of the placement stage). Every group holds
the same cells (specification, section 13.2), so by type the block has 44
each of DFFHQNx1, XOR2x2, AOI22x1, OAI22x1, AND3x1, OR3x1, BUFx2 and
TIELOx1, and 88 each of NAND2x1, NOR2x1 and INVx1, all RVT. The groups lie
on a 30 um grid from (20.8, 19.0) to (290.8, 139.0) um, each within 10 um
of its point.

.. table:: Spare groups by region of the floorplan

   ================================ ====== ======= ======================================
   region                           groups gates   groups
   ================================ ====== ======= ======================================
   bank band (y below 94.5 um)      30     360     ``spare_00`` to ``spare_29``
   capture channels                 8      96      ``spare_30`` to ``spare_33``,
                                                   ``spare_35``, ``_38``, ``_39``, ``_42``
   input band (y above 142.3 um)    6      72      ``spare_34``, ``_36``, ``_37``,
                                                   ``_40``, ``_41``, ``_43``
   total                            44     528
   ================================ ====== ======= ======================================

The six grid points at y = 109 um inside the capture macros take no group.
No standard cell of either layout lies more than 24.6 um from the centre of
a group (spare figure). Within 40 um of the gain and phase registers of the
X and Y corrections lie 68 and 69 spare gates in the 1.125 GHz layout, and 55
and 52 in the 1.25 GHz layout, against the 34 that the saturation ECO of
1.1 took per polarization.

11.2 A metal-only change
------------------------

Release 1.4 carried out such a change on both layouts (section 12), by a
scripted stage that differs from the steps below in its routing: the
patch's nets are routed on M2 to M4 with every other net's wiring held,
and no fill changes, since no cell moves. The steps below remain the
outline.

1. Write the change as a netlist edit on the layout's netlist
   (``build/spare/views`` or ``build/1g25_spare/views``): each new gate is
   a named spare ``spare_NN_II_cell`` of the nearest group, never a new
   instance.
2. Cut each used spare input from its group's tie net ``spare_NN_lo`` and
   connect it to its new net; keep the unused inputs on the tie.
3. Route the touched nets incrementally on M1 to M7 with every cell, the
   base layers and the M8 and M9 grid left as they are, and fill again only
   where wires moved.
4. Prove the edited netlist equal to the changed RTL, and prove the old
   netlist against it with only the changed registers differing, as for the
   ECO of 1.1.
5. Sign the changed layout off with its configuration, and write its views
   again, each corner in a session of its own.

11.3 Limits
-----------

- A new register takes a spare DFFHQNx1, which has no scan twin, so it is
  on no chain and its faults are not tested by scan.
- Its CLK goes to the nearest gated clock net of its region, which adds one
  sink and its wire to that net. The change must time that
  register's arrival against its region (8 ps of hold uncertainty) and
  check the net's slew; a register beside the ports adds to the
  port-register window (44.4 ps, or 40 ps at 1.25 GHz).
- The gates are RVT in drive x1 or x2 (the XOR2 in x2). A path that needs
  more strength takes two gates in parallel or the BUFx2.
- A change larger than the 528 spare gates, or one that needs a cell type
  that no group holds, needs a new layout.

11.4 Clocks of the 1.3 layouts
------------------------------

Insertion delay of clk_smp by region from the own clock report of each final
layout (run r20), min and max in ps, with the skew inside the region.

.. table:: clk_smp insertion by region

   ============ ====== ======================= =======================
   region       sinks  1.125 GHz, SS (FF)      1.25 GHz, SS (FF)
   ============ ====== ======================= =======================
   bank         9,816  288.6 to 318.6, 30.0    284.5 to 319.1, 34.6
                       (176.6 to 205.7)        (172.1 to 203.2)
   capture      3,092  279.1 to 325.4, 46.3    289.3 to 328.9, 39.6
                       (169.4 to 211.2)        (169.5 to 207.9)
   command      768    294.9 to 298.9, 4.0     299.5 to 303.8, 4.3
                       (170.8 to 176.3)        (176.6 to 182.0)
   output       653    265.2 to 285.3, 20.1    274.1 to 292.3, 18.2
                       (164.2 to 181.1)        (171.9 to 183.9)
   refinement   1,021  287.4 to 310.1, 22.7    290.4 to 309.8, 19.4
                       (168.1 to 183.0)        (171.7 to 182.5)
   ungated      1,114  284.4 to 289.2, 4.8     288.6 to 294.6, 6.0
                       (176.2 to 182.3)        (171.8 to 177.6)
   SRAM clock   12     247.3 to 294.5, 47.2    259.0 to 301.9, 42.9
                       (157.0 to 195.3)        (160.8 to 199.7)
   all sinks    16,476 247.3 to 325.4, 78.1    259.0 to 328.9, 69.9
                       (157.0 to 211.2)        (160.8 to 207.9)
   ============ ====== ======================= =======================

The port registers lie within -23.8 to +31.1 ps of their mean arrival of
272.0 ps at SS in the 1.125 GHz layout (window 44.4 ps), and within -14.6 to
+13.4 ps of 271.9 ps in the 1.25 GHz layout (window 40 ps). The clk_mgmt
port registers lie within 2.9 ps of each other in both. Both layouts keep
insertion within 350 ps and skew within 80 ps, the 1.125 GHz one with
1.9 ps to spare on all sinks at SS.

12 Coefficient hold, a metal-only change (release 1.4)
=======================================================

Release 1.4 adds the hold bit of ``CONTROL`` (interface specification,
section 5.1) to both 1.3 layouts in metal alone (specification, section
14). A chip that has taped out the base layers of a 1.3 layout takes the
metal masks of its 1.4 layout. Sections 1 to 11 hold for it, apart from the
timing models and this section. The figures come from the layouts of
commit cf08c12 (1.125 GHz) and a8061fa (1.25 GHz).

12.1 Procedure as carried out
-----------------------------

1. The 1.3 layout is rebuilt from committed files and its database, DEF,
   netlist, parasitics and GDS are compared with their committed hashes
   (``make metal-base-check``); the stage stops on any difference.
2. ``flow/metal.tcl`` reads the released database and maps the patched RTL
   onto spare cells by query (specification, section 14.3). Each used
   input leaves its group's tie, each new net is named ``metal_*``, and the
   wiring of every touched net, the tie nets included, is removed.
3. ``flow/metal_route.tcl`` routes the touched nets on M2 to M4 in a
   scratch session in which every other net is special wiring, so no other
   wire moves.
4. ``flow/metal_final.tcl`` encodes that wiring into the patched database,
   checks DRC, antennas and placement, and writes the final DEF, netlist and
   parasitics; ``flow/gds.py`` writes the GDS.
5. The final netlist is proved equal to the patched RTL, the 1.3 netlist is
   proved to differ from it at exactly the change's points, and each layout
   is signed off with its configuration and its views are written again.

12.2 Masks that change
----------------------

The change rewires 75 nets in the 1.125 GHz layout and 110 in the 1.25 GHz
layout: its own new nets, the nets whose loads it moved or tapped, and the
tie nets of the groups used. Their wiring changes on M1 (pin access), M2,
M3 and M4 and on the vias V1 to V3. V4 to M9 are unchanged, as are every
cell, its place and its master, and the fill. A chip re-spin of 1.3 to 1.4
therefore changes the masks of M1 to M4 and V1 to V3 only.

12.3 Spares used and still free
-------------------------------

The change uses the cells below; the spare figure (``make metal-checks``)
lists each by name.

.. table:: Spare cells used by the change

   ============ ========== =========
   type         1.125 GHz  1.25 GHz
   ============ ========== =========
   DFFHQNx1     3          3
   BUFx2        11         15
   NOR2x1       5          9
   OR3x1        4          4
   INVx1        4          4
   NAND2x1      4          4
   AND3x1       3          3
   XOR2x2       2          2
   AOI22x1      1          3
   OAI22x1      1          4
   total        38         51
   ============ ========== =========

The used cells lie in the bank band around the command decoder (groups 11
to 14 and 22) and along the path to the coefficient register's enable
(groups 16, 17, 24 to 28 and 33 in the 1.125 GHz layout; groups 03,
15 to 17, 23 to 28, 33 and 41 in the 1.25 GHz layout, where nine
coefficient registers take a cut gate each on their data, because
synthesis loads them from the gate of ``coef_valid``'s next state: the
nearest free NOR2, or AOI22 or OAI22 with joined pairs, and a buffer
beside ``hold_acting``'s inverter with one more in each group of cuts, so
that the inverter drives the enable root alone). Of the 572 spare gates and flip-flops
(the 44 ties aside) 534 and 521 stay free, tied and open as in 1.3, and
61 and 63 free gates remain within 40 um of the X and Y gain and phase
registers of the 1.125 GHz layout, and 39 and 37 in the 1.25 GHz layout. The buffers form chains on the nets
from the hold and delivered registers to the acting register beside the
coefficient enable, some 150 to 240 um long.

12.4 Clocks with the new sinks
------------------------------

The hold and delivered registers join ungated clk_smp leaves and the acting
register an output-region leaf, three sinks in all. Insertion delay from the
own clock report of each final layout, min and max in ps at SS (FF):

.. table:: clk_smp insertion of the regions that gain sinks

   ============ ====== ========================== ==========================
   region       sinks  1.125 GHz                  1.25 GHz
   ============ ====== ========================== ==========================
   output       654    265.2 to 285.3 (164.2 to   274.2 to 292.3 (172.0 to
                       181.1)                     183.9)
   ungated      1,116  284.4 to 289.5 (176.2 to   288.6 to 294.9 (171.8 to
                       182.3)                     177.6)
   all sinks    16,479 247.3 to 325.4, 78.1       259.1 to 328.9, 69.9
   ============ ====== ========================== ==========================

Every other region, the port registers' window and the clk_mgmt figures are
those of section 11.4. The skew over all sinks is that of 1.3, 78.1 ps at
1.125 GHz against the 80 ps limit.

12.5 Limits
-----------

- The three new registers are spare DFFHQNx1 cells and lie on no scan
  chain, so scan does not load or observe them; only a functional test
  reaches the hold logic.
- The change used the groups nearest the command decoder and along the
  enable path. A later metal-only change near the command decoder finds
  fewer spares there, and the XOR2 cells of groups 12 and 13 are taken.

13 Output stream and strobe mends, metal-only (release 1.5)
============================================================

Release 1.5 mends two faults of release 1.4 on both 1.4 layouts in metal
alone (specification, section 15). The output stream no longer offers a word
once the link is in reset, so a whole response is never followed by
0xEE000000, and a ``slot_start`` while ``CONTROL.enable`` is 0 no longer
holds memory packets back (interface specification, sections 2 and 8). A
chip that has taped out the base layers of a 1.4 layout takes the metal
masks of its 1.5 layout. Sections 1 to 12 hold for it, apart from the timing
models and this section. The figures come from the layouts of commit
48c94b0 (run r27).

13.1 Procedure as carried out
-----------------------------

The steps of section 12.1 were carried out on the 1.4 layouts: the 1.3
and 1.4 databases are rebuilt and checked against their committed hashes,
``flow/mend.tcl`` connects the spares, ``flow/metal_route.tcl`` routes the
touched nets with every other net held, ``flow/metal_final.tcl`` encodes
that wiring and writes the final views, and the final netlist is proved
equal to the mended RTL and the 1.4 netlist is proved to differ from it at
exactly the 13 points of the mends.

13.2 Masks that change
----------------------

Each change rewires 8 nets: the two new nets, the QN nets of the valid,
strobe and ``CONTROL[0]`` registers, ``link_rst_mgmt`` and the tie nets of
the two groups used. The following masks change.

.. table:: Masks of release 1.5

   ========= ======================= ================================================
   layout    masks that change       reason
   ========= ======================= ================================================
   1.125 GHz M1 to M4, V1 to V3      the patch is routed on M2 to M4
   1.25 GHz  M1 to M5, V1 to V4      the valid and strobe QN nets reach M5 there
   ========= ======================= ================================================

Every cell, its place and its master, the fill, the clock tree and the
layers above those listed are unchanged, which the frozen check of each
sign-off holds against the 1.4 DEF.

13.3 Spares used and still free
-------------------------------

Each layout uses two spare OR3x1 cells, ``spare_10_12_or3x1`` for the gated
valid and ``spare_22_12_or3x1`` for the access start, 28.0 and 39.4 um from
their loads at 1.125 GHz and 29.5 and 37.1 um at 1.25 GHz. With those of
1.4, 40 spare cells are used at 1.125 GHz and 53 at 1.25 GHz; the rest stay
tied and open as in 1.3 (spare figure of ``make mend-checks``).

13.4 Timing at the ports
------------------------

``pkt_out_valid`` now passes an OR3 and the old inverter chain, so its
clock-to-output time grows. The smallest entry of its table in the
functional SS model rises from 514 to 624 ps at 1.125 GHz and from 518 to
640 ps at 1.25 GHz, well inside the 2.0 ns output budget of section 5. No
clock gains or loses a sink, and the clk_smp figures of section 12.4 hold.
