..
   ============================================================================
   specification.rst : schedule, memories, clocks and floorplan of the block
   ============================================================================

=========================
merbabu-ske specification
=========================

merbabu-ske measures, for every burst of the coherent receiver, the delay of
each ADC tributary (XI, XQ, YI, YQ) and the gain and phase imbalance of each
polarization. It returns delay, interpolation-tap and correction coefficients
to the receiver front-end within 512 clk_smp cycles of the burst's first
preamble sample. The block is one flat hard block named ``merbabu_ske`` in
ASAP7 at 1.125 GHz, with twelve SRAM macros and 70,136 standard cells after
synthesis at 12 lanes, and it is placed eight times on the receiver chip. Its
ports, registers, packets and results are stated in the interface
specification. Measured figures name the run in the run record that gave
them.

1 Overview
==========

The data path runs from the north edge southward. The 768-bit tap enters on
the north edge, is registered under its pins and again halfway through the
twist that regroups it from sample-interleaved to tributary-major order. The
capture unit writes one 768-bit row per cycle into six capture macros. Each
tributary has a sample window loaded from the capture buffer, and a column of
correlator lanes that multiply its samples by the training references read
from that tributary's own reference macro. Lane scores go to the argmax and
refinement unit, which writes the coarse scores into the score macro and
returns the measured delay of each tributary. The imbalance estimator reads
the same capture rows for its power and cross terms. The coefficient
generator converts the delays into tap-table reads and assembles the 313-bit
coefficient word, and the coefficient register drives it onto the north edge.
The sequencer times the burst and drives the clock-gate enables. The packet
interface on the west edge reaches the registers and memories through two
asynchronous FIFOs.

The main figures of the block are listed below.

.. table:: Main figures

   ============================ ===================================================
   item                         value
   ============================ ===================================================
   clk_smp                      1.125 GHz, period 888.9 ps
   clk_mgmt                     250 MHz, asynchronous to clk_smp
   scan_clk                     200 MHz, shift only
   timing corners               SS 0.63 V 100 C with 5% OCV, hold also at FF
   modes                        ``func``, ``shift`` (every clock gate on)
   latency bound                512 cycles from the first preamble sample
   burst interval               1,024 cycles or more
   correlator lanes             ``LANES`` = 12, supported from 12 to 24 in steps of 4
   SRAM macros                  12, single-port, all on clk_smp
   standard cells               70,136 after synthesis (section 10)
   placed instances             84,018 after routing, run r07 (section 10)
   starting utilization         52%, outline 2:1 with the long side north
   signal layers                M1 to M7
   static IR drop               2% of the supply on each rail
   ============================ ===================================================

2 Units and clock regions
=========================

Six units sit behind the ports, and every clk_smp flip-flop and SRAM clock
pin belongs to one of four gated regions or to the ungated group. The table
below gives the contents of each region.

.. table:: Clock regions

   ============ ================ ====================================================
   region       regional gate    contents
   ============ ================ ====================================================
   capture      ``u_cg_capture`` ``u_capture``, tap registers, six capture macros
   bank         ``u_cg_bank``    ``u_bank`` with its sample windows and lanes,
                                 ``u_imbalance``, four reference macros
   refinement   ``u_cg_refine``  ``u_refine``, score macro
   output       ``u_cg_output``  ``u_coefgen``, coefficient register, tap-table macro
   ungated      none             ``u_sequencer``, ``u_command`` with the registers,
                                 strobe register, clk_smp side of the FIFOs
   clk_mgmt     none             the rest of ``u_packet``
   ============ ================ ====================================================

The imbalance estimator is in the bank region, and the bank and capture gates
stay open while its reads run. Enable-based local gates are allowed below the regional gates. At least 90%
of the clk_smp flip-flops must be gated, and the ungated group counts as not
gated, so it must hold less than 10% of them.

3 Burst schedule
================

Cycles are counted from ``P``, the cycle whose tap carries the first preamble
sample (the interface specification, section 2). The coefficients must be
valid at ``P + L``, with ``L`` at most 512 for every supported ``LANES``.

3.1 Delay search passes
-----------------------

A lane performs four 6x4-bit multiply-accumulates per cycle, so one candidate
over the 128 training samples takes 128 / 4 = 32 cycles, which is one pass.
The largest product magnitude is 32 x 8 = 256, and 128 of them sum to 32,768,
which is why a score needs 17 bits in two's complement. Each tributary has
``LANES/4`` lanes and 32 coarse candidates, so the coarse search takes
``ceil(32 / (LANES/4))`` passes.

During a pass each lane holds one 64-bit reference word (16 values of one
phase) for four cycles. A reference macro gives one word per cycle, which is
four words in those four cycles, so a pass can hold at most four distinct
phases per tributary. Lanes on the same phase at different shifts share one
word. The candidates of a tributary are therefore assigned phase-major, the
four shifts of phase 0 first, then the four shifts of phase 4, and so on. A
pass takes the next ``LANES/4`` candidates in that order and spans at most two
phases at every supported ``LANES``. Taken shift-major instead, a pass would
need one phase per lane, which is five or six phases at 20 and 24 lanes.

The six neighbours ``Dc`` ± 1, 2, 3 of a coarse peak have six distinct phases,
because ``Dc`` is a multiple of 4. Six phases do not fit one pass, so
refinement takes two passes of three neighbours each at every ``LANES``. Three
lanes per tributary, the smallest number supported, are enough for each pass.

The pass counts follow in the table below.

.. table:: Passes by number of lanes

   ===== =================== ============= ===================== =================
   LANES lanes per tributary coarse passes phases per pass (max) refinement passes
   ===== =================== ============= ===================== =================
   12    3                   11            2                     2
   16    4                   8             1                     2
   20    5                   7             2                     2
   24    6                   6             2                     2
   ===== =================== ============= ===================== =================

3.2 Cycle budget
----------------

The budget below is the planning estimate of ``L``, counted from ``P``. The
argmax compares each pass's scores as they leave the lanes, and the score
macro is written beside it, off the critical path. The four tap-table reads
run in parallel with the phase interpolation. The implemented counts at
``LANES`` = 16 are given in section 3.3.

.. table:: Estimated cycle budget

   ========================================== ======== ======== ======== ========
   step                                       12 lanes 16 lanes 20 lanes 24 lanes
   ========================================== ======== ======== ======== ========
   input pipeline and first window rows       8        8        8        8
   coarse passes, 32 cycles each              352      256      224      192
   lane drain and argmax                      6        6        6        6
   refinement, 2 x 32 cycles, drain and walk  73       73       73       73
   phase interpolation and tap-table reads    12       12       12       12
   coefficient register                       1        1        1        1
   wait for the imbalance reads               0        0        0        about 11
   ``L``                                      452      356      324      about 303
   margin to 512                              60       156      188      about 209
   ========================================== ======== ======== ======== ========

The training window with its shifts of -2 to +1 samples covers samples 30 to
160, which are capture rows 0 to 5, so the search can start a few cycles after
``P``. The imbalance estimator reads eight samples per tributary per cycle,
which is 2,048 / 8 = 256 cycles for a burst, and its reads end near cycle
290. At 24 lanes the phase step is ready at cycle 279 and waits for them.

A burst occupies the block from ``S`` to ``P + L``, at most 255 + 512 = 767
cycles after ``S``. That is shorter than the burst interval of 1,024 cycles,
so one burst is processed at a time, and at least 256 idle cycles remain
between bursts for memory accesses by packet.

The workload run of the testbench offers ``N`` bursts with ``slot_start``
every 1,024 cycles and prints ``FIGURE cycles_per_burst`` as ``N`` x 1,024
divided by the coefficient sets delivered between the first ``slot_start``
and 1,024 cycles after the last. The figure is 1,024 when no burst is
dropped, and memory loading before the first burst lies outside the window.
Every run that sends a burst prints ``FIGURE coef_latency_cycles`` as the
largest ``L`` of the run.

3.3 Implemented schedule
------------------------

The schedule below is that of the RTL at ``LANES`` = 16, counted in cycles
from ``P``. Its last row is the burst latency ``L`` of the interface
specification, section 2. At the implemented ``LANES`` = 12 the coarse search
takes 11 passes in place of 8, and every later step moves back by the same
amount, which gives the ``L`` of 465 cycles measured below.

.. table:: Implemented schedule, LANES = 16

   ========================================== =========== ======
   step                                       first cycle cycles
   ========================================== =========== ======
   capture of rows 0 to 63 at the pins        P - 1       64
   sample windows load rows 0 to 5            P + 1       6
   imbalance row reads                        P + 2       266
   coarse passes, four slots one cycle apart  P + 3       259
   lane drain and coarse argmax               P + 262     5
   refinement passes, drain and walk          P + 268     76
   phase interpolation and division           P + 344     18
   tap-table reads and coefficient register   P + 362     6
   ``coef_valid`` high, ``L``                 P + 368
   ========================================== =========== ======

Lane ``l`` of a tributary runs in slot ``l mod 4``, and slot ``p`` runs ``p``
cycles behind slot 0, so that each reference macro delivers one word a cycle
to one slot at a time. A refinement pass may start on any four-cycle boundary,
so the refinement begins 12 cycles after the last coarse pass.

The burst latency at every supported lane count was measured with the
workload run of the testbench (``make lanes-sweep``). Each run builds the
block with ``LANES`` set on its instance and offers the same vectors, which
do not depend on the lane count. The bench checks that ``LAST_LATENCY`` reads
back as ``L`` after every burst. The measured latencies are listed below.

.. table:: Measured latency by lane count

   ========= ============ ===========
   ``LANES`` ``L``        bench
   ========= ============ ===========
   12        465 cycles   passed
   16        368 cycles   passed
   20        336 cycles   passed
   24        304 cycles   passed
   ========= ============ ===========

4 Memories
==========

The twelve macros are the ASAP7 platform's fake SRAMs, listed below. All are
single-port and clocked by clk_smp on the tree of their region.

.. table:: SRAM macros

   ============ ================= ===== ============ ============== ==========
   use          macro             count words x bits size (um)      region
   ============ ================= ===== ============ ============== ==========
   capture      fakeram7_64x256   6     64 x 256     33.25 x 46.80  capture
   references   fakeram_256x64    4     256 x 64     16.72 x 42.00  bank
   scores       fakeram7_128x64   1     128 x 64     16.72 x 21.60  refinement
   tap table    fakeram7_128x64   1     128 x 64     16.72 x 21.60  output
   ============ ================= ===== ============ ============== ==========

Read data appears 218 ps after the clock, and inputs need 50 ps of setup and
hold at every corner. The macros have only a typical timing view, so sign-off
derates them by 10% (240 ps read), and every figure on a macro path is an
estimate. Every macro output is registered next to the macro. A memory access
by packet is performed only between bursts (the interface specification,
section 7), and while it is pending it holds the gate of the macro's region
open (section 5.3).

4.1 Capture buffer
------------------

A capture row is one tap cycle of 768 bits, stored tributary-major, so row
bit ``192t + 6s + b`` holds bit ``b`` of sample ``s`` of tributary ``t``. The
row is cut into three slices of 256 bits, and slice ``k`` is stored in macro
pair ``k``. The slices carry the tributary bits below.

.. table:: Capture slices

   ===== ============ ==================================== =============
   slice row bits     tributary bits                       pair
   ===== ============ ==================================== =============
   0     ``255:0``    XI 191 to 0, XQ 63 to 0              0, west
   1     ``511:256``  XQ 191 to 64, YI 127 to 0            1, centre
   2     ``767:512``  YI 191 to 128, YQ 191 to 0           2, east
   ===== ============ ==================================== =============

Even rows go to set A and odd rows to set B, so each macro is written at most
every other cycle. While capture runs, a row can be read only in the cycles
in which its own set is not written, and reads are scheduled by that parity
through a small row buffer. The macro address is ``{half, row/2}``, so the
ping and pong halves are the lower and upper 32 words. The capacity is
6 x 64 x 256 = 98,304 bits, which is 2 halves x 64 rows x 768 bits. The idle
half keeps the previous burst. Capture starts one row before the row that
holds the first preamble sample, so that the samples needed by negative
shifts are present.

4.2 Reference tables
--------------------

Each tributary has one reference macro holding its training window at 32
phases. That is 32 phases x 128 samples x 4 bits = 16,384 bits, or 256
words of 64 bits. The address is ``{phase, sample/16}``, ``8f + n/16``,
and the bit layout of a word is given in the interface specification,
section 4.1. During a pass each reference macro is read once per cycle, so
4 x 64 = 256 bits per cycle fan out to the lanes. Each word goes only to its
own tributary's column.

4.3 Scores and tap table
------------------------

The score macro holds one 17-bit coarse score per word, at address
``{tributary, candidate}``, ``32t + 4(f/4) + (i+2)``. That is 4 x 32 = 128
words, and the candidate order is the phase-major order of section 3.1. The
tap-table macro holds at address ``{tributary, phase}``, ``32t + g``, the
seven 9-bit taps of one tributary and phase in bits ``62:0``. Bit 63 is
stored but not used. Four tap-table reads, one per tributary, follow the
refinement.

5 Clocks
========

5.1 Tree
--------

clk_smp enters at the middle of the north edge. The scan multiplexer
(``ske_clock_mux``) and the root buffer sit at the pin. The root drops through
the channel of capture pair 1, which lies under the pin, to a trunk of placed
buffers that runs along the long axis at the boundary between the capture row
and the bank band. The trunk has one tap near the centroid of each region.
Each regional gate is placed at its tap, with its own subtree below. The
ungated group has its own tap behind a delay matched to a regional gate, and
its own subtree. After tree synthesis the region depths, the ungated group's
included, are equalized by delay at the gate inputs, so that every sink sees
the same insertion.

The SRAM clock pins hang on their region's register tree, about 30 ps ahead
of the registers that drive them. That absorbs most of the macros' 50 ps of
hold without chains of hold buffers, and stays within the skew target.

clk_mgmt enters at the west edge with its own scan multiplexer and a small
tree over ``u_packet`` and the clk_mgmt side of the FIFOs. In the shift mode
``test_mode`` selects scan_clk at both roots, and ``scan_en`` drives the test
enable of every clock gate, so every gate is on.

5.2 Insertion and skew
----------------------

The clk_smp insertion budget at the slow corner with 5% derate is given
below. It applies to every flip-flop and SRAM clock pin.

.. table:: clk_smp insertion budget

   ================================================ =========== ==========
   segment                                          target (ps) limit (ps)
   ================================================ =========== ==========
   pin, scan multiplexer, root buffer               50
   trunk to the farthest tap                        80
   regional gate                                    40
   region subtree to flip-flops and SRAM clock pins 130
   insertion                                        300         350
   skew over every sink                             60          80
   ================================================ =========== ==========

The insertion target is 50 + 80 + 40 + 130 = 300 ps, which leaves 50 ps to
the limit of 350 ps that matches the front-end. The skew target leaves 20 ps
to the limit, and the 30 ps advance of the SRAM clock pins lies inside it.
The clock of every register on a port path (tap, strobe and coefficient
registers) must arrive within 5% of the period, 44 ps, of the mean clk_smp
arrival, so these registers are balanced to the mean. The port budgets are counted from that
mean arrival. The measured insertion and skew per region are given in the
integration notes, section 3.

5.3 Regional gate enables
-------------------------

A regional gate sees the clock early by the depth of its region, the gate and
the subtree, 40 + 130 = 170 ps. Its enable is launched by a sequencer register
clocked at full insertion. The enable path then has the budget below.

.. table:: Enable budget of a regional gate

   ==================================================== =========
   item                                                 time (ps)
   ==================================================== =========
   clk_smp period                                       889
   gate clock early by the region depth                 -170
   setup uncertainty                                    -25
   clock to output of the enable register               -50
   setup of the gate latch                              -30
   left for the enable logic                            614
   ==================================================== =========

With the 5% derate that is about 585 ps of nominal delay. Each enable is an OR
of registered terms (the unit's busy state, a pending memory access of the
region's macros, and the domain's synchronized reset) through at most four
gate levels. The registers that drive an enable are placed beside its gate.
The bank gate opens on the cycle after the sequencer registers search-start.

6 Resets
========

What each reset does is stated in the interface specification, section 8.
Each of ``rst_smp_n`` and ``rst_mgmt_n`` is brought into both domains by a
two-stage synchronizer (``ske_sync``) that carries assertion and release
alike. The synchronizers are left off the scan chains (section 9), and no
flip-flop has an asynchronous reset. Flip-flops with a reset have a
synchronous one, and every gate enable, regional or local, includes its
domain's synchronized reset, so a reset reaches flip-flops whose gate was
closed. A reset of either domain clears both halves of both FIFOs.

Each FIFO side clears its pointers in its own clock domain, and the cleared
pointers must then pass the other side's pointer synchronizers before either
side is released. A reset must be held until every step below has completed.
The longest case starts in clk_mgmt, and the steps are added as if in series,
which bounds the cases in which they overlap. Each pointer crossing is given
one edge beyond its two stages for a first stage that resolves late.

.. table:: Minimum reset length

   ======================================================== ======== ========= =========
   step                                                     clock    count     time (ns)
   ======================================================== ======== ========= =========
   reset synchronizer, two stages                           clk_mgmt 2 periods 8.0
   clk_mgmt FIFO pointers cleared                           clk_mgmt 1 period  4.0
   cleared pointers into clk_smp                            clk_smp  3 cycles  2.7
   cleared pointers into clk_mgmt                           clk_mgmt 3 periods 12.0
   gate enable register and gate latch                      clk_smp  2 cycles  1.8
   sum                                                                         28.5
   minimum length, rounded up to whole clk_mgmt periods     clk_mgmt 8 periods 32.0
   ======================================================== ======== ========= =========

The minimum of 32 ns is 36 clk_smp cycles, and it holds with both clocks
running.

7 Floorplan
===========

7.1 Outline
-----------

The outline is 2:1 with the long side north, sized so that cells and macros
fill 52% of the core at the floorplan. The cell area counts every flip-flop at
the size of its scan equivalent, because the scan swap comes after the
floorplan. The macro area is

.. code-block:: text

   6 x 33.25 x 46.80 = 9,336.6 um²     capture
   4 x 16.72 x 42.00 = 2,809.0 um²     references
   2 x 16.72 x 21.60 =   722.3 um²     scores, tap table
   total             = 12,868  um²

The core area is ``(12,868 + cell area) / 0.52``, its width is
``sqrt(2 x core area)`` and its height half of that. With the planning
estimate of 7,000 um² of cells, the core is 38,208 um², about 276 x 138 um.

The capture row spans the core width with the six macros, 6 x 33.25 =
199.5 um, and three channels, so the channel width is

.. code-block:: text

   channel = (core width - 199.5 um - halos) / 3  >= 16 um

At 276 um the channels have 25.5 um each before halos, so the six pin-edge
halos together may take up to 276 - 199.5 - 48 = 28.5 um. The floorplan check
fails if the channel width falls below 16 um. Vertically, the input band of
about 14 um and the capture row of 46.80 um leave about 77 um of the planned
138 um for the bank band, in which the reference macros take 42.00 um at the
south edge.

The outline is recomputed from the scan netlist of the synthesis and frozen as
a goal on die area at RTL freeze. The values below come from run r04. The cell
area is larger than planned, so the capture channels are wider than the 16 to
20 um of the first estimate.

.. table:: Outline from the first synthesis

   ======================================= =====
   item                                    value
   ======================================= =====
   cell area, scan flip-flops counted      12,198 um2
   core area                               48,205 um2
   core width x height                     310.50 x 155.25 um
   capture channel width                   33.0 um
   die outline                             314.82 x 159.57 um
   ======================================= =====

7.2 Placement by data flow
--------------------------

The layout follows the data from the north edge southward.

- The north edge carries the tap pins in their interface order, ``clk_smp``
  at the middle, and the coefficient pins at the east end, 1,083 pins in all.
  The packet, reset and clk_mgmt pins are on the west edge and the test pins
  on the south edge.
- The input band, about 14 um along the north edge, holds the tap registers
  under their pins and a second register stage halfway through the 768-bit
  twist. The twist is routed on M6 and M7 over the capture macros.
- The capture row holds three facing pairs, slice 0 to the west. In each pair
  the set A macro is flipped so that its pins face east, and the set B macro
  is unflipped with its pins facing west. The channel between them holds the
  slice's write and read registers. Nothing else is placed beside the capture
  row.
- The bank band holds the tributary columns XI, XQ, YI, YQ from west to east,
  each under the capture slices that carry it. A column holds its sample
  window and lanes, with its reference macro at the south edge and its pins
  toward the lanes. The imbalance estimator of each polarization sits between
  its two columns.
- The score macro and ``u_refine`` sit at the centre of the bank band.
  ``u_coefgen`` and the tap-table macro sit in the bank band below pair 2.
  The coefficient register sits in the input band under the coefficient
  pins.
- ``u_packet``, the FIFOs and the clk_mgmt tree sit at the west edge under
  the packet pins. The sequencer sits at the centre beside the regional gates
  that it enables.

Macros are on the manufacturing grid and flush with the core edge where they
meet it. Halos keep standard cells off their pin edges, and placement
blockages keep the channels free of unrelated logic where the congestion map
asks for them. Signals route on M1 to M7.

8 Power grid
============

The grid is built from the layers below. Each layer carries VDD and VSS
straps side by side at the pitch given.

.. table:: Power grid

   ====== ============================================= ========== ==========
   layer  use                                           pitch (um) width (um)
   ====== ============================================= ========== ==========
   M1, M2 followpin rails of the rows                   row pitch  0.018
   M5     straps across the core and over the macros    5.40       0.120
   M6     straps across the core and over the macros    5.40       0.288
   M7     upper mesh                                    10.80      0.544
   M8     upper mesh                                    10.80      1.800
   M9     upper mesh, the block's supply pins           10.80      1.800
   ====== ============================================= ========== ==========

The macro supply pins are on M4 and are reached by the M5 and M6 straps.
Static drop must stay within 2% of the supply on each rail, 14 mV at 0.70 V.
The macros add 6 x 3.0 + 4 x 2.0 + 2 x 1.0 = 28 mW to the power simulated
from the workload, and the total is near 60 mW. That is about 86 mA at
0.70 V, or about 0.16 ohm of lumped resistance per rail, and about
1.5 W/mm² over the block, so the strap pitch and width are set from the
first IR run rather than taken from the platform. The IR run feeds the rails
only where the chip grid lands on the M9 straps, taken as a 50 um grid, so
the figure includes the spreading in the block's own upper mesh. The chip's own drop to those points adds to the
block's 2%, and the chip budget must leave room for it.

9 Test
======

Every flip-flop of the synthesized netlist but the 48 of the synchronizers
(reset and FIFO pointers) is a scan flip-flop. The spare flip-flops of
section 13, the three that release 1.4 uses for the hold logic (section 14.1)
among them, are on no chain either, because the spare type has no scan
input. The scan swap is made on the database after the floorplan,
and the chains are stitched by location after the first global placement
into 16 chains of about equal length. No chain mixes the clk_smp and clk_mgmt trees, so no
lock-up latch is needed, and the chains are divided between the trees in
proportion to their flip-flop counts. No chain ends on a synchronizer's
first stage. At 12 lanes the layout run r07 stitched 17,031 flip-flops into
15 clk_smp chains of 1,096 and one clk_mgmt chain of 591, so one load takes
about 5.5 us at 200 MHz.

In the shift mode ``test_mode`` and ``scan_en`` are high by case analysis,
every clock gate is on, both trees run from scan_clk, and only scan_clk is
timed. ``scan_out`` is low while ``test_mode`` is low. A scan shift
simulation flushes every chain.

10 Size
=======

``LANES`` is a parameter of the top, from 12 to 24 in steps of 4. It is set
to 12, the smallest supported count and the one nearest the first estimate of
about 50,000 placed standard cells (without fill, taps or decaps). Even at 12
lanes the block is well above that estimate, as given below, so the planned
size is corrected to the 84,000 placed instances of the first layout at 12
lanes, and the own size figure holds each layout to within 10% of it. The synthesis
figures come from ``make unit-cells``, and the placed count comes from the
layout run at 12 lanes. Placement adds repair buffers, the clock tree and hold
buffers, so the placed count is above the synthesis count. The locked cell
limit of 100,000 stays the ceiling.

.. table:: Size at LANES = 12

   ============================================= ==================================
   item                                          value
   ============================================= ==================================
   flip-flops after synthesis                    17,079
   standard cells after synthesis                70,136
   standard-cell area after synthesis            10,447.6 um2
   SRAM macros                                   12, 12,544.3 um2
   placed instances after routing                84,018 (run r07)
   planned size, first estimate                  50,000
   planned size, corrected to run r07            84,000
   locked cell ceiling                           100,000
   ============================================= ==================================

The imbalance estimator is the known cause of the excess. Its I·Q term is
accumulated at the nine integer lags -4 to +4 (design review, section 1,
row 1), and the 512-cycle bound needs eight samples per tributary per cycle,
so each of its two accumulators forms 72 I·Q products in every cycle of its
reads. The two accumulators take 20,711 cells, and the estimator as a whole
26,823, which is 38% of the block.

The cells of each unit are listed below. They are counted in a synthesis that
optimizes across the unit borders as the flat synthesis does and only groups
the cells by unit afterwards, and it gives the same cells and area as the flat
synthesis. Logic that synthesis left between the units has a row of its own,
and the macros are counted apart.

.. table:: Cells by unit after synthesis, LANES = 12

   ===================================== ====== ========== ============ ============== ======
   unit                                  cells  flip-flops area (um2)   share of cells macros
   ===================================== ====== ========== ============ ============== ======
   ``u_imbalance``                       26,823 4,517      3,925.3      38.2%          0
   ``u_bank``                            22,366 5,299      3,202.0      31.9%          4
   ``u_command``                         4,447  1,225      657.6        6.3%           0
   ``u_refine``                          3,988  1,021      595.4        5.7%           1
   ``u_capture``                         3,924  3,092      941.1        5.6%           6
   FIFOs (``u_in_fifo``, ``u_out_fifo``) 3,508  1,146      523.3        5.0%           0
   ``u_coefgen``                         1,462  653        259.1        2.1%           1
   ``u_packet`` without the FIFOs        823    72         112.5        1.2%           0
   ``u_sequencer``                       179    46         26.4         0.3%           0
   regional clock gates (``u_cg_*``)     12     0          1.8          0.0%           0
   ``u_reset``                           12     8          2.5          0.0%           0
   clock multiplexers (``u_clkmux_*``)   4      0          0.4          0.0%           0
   between the units                     2,588  0          200.1        3.7%           0
   total                                 70,136 17,079     10,447.6     100%           12
   ===================================== ====== ========== ============ ============== ======

11 Saturation ECO
=================

Release 1.1 changes one rule of the imbalance corrections. The front-end
negates the coefficients of one polarization, and -2048 has no 12-bit
negation, so gain and phase now saturate to -2047 to +2047 in place of
-2048 to +2047 (interface specification, section 3.3). Both limits occur in
normal use, a quiet I tributary giving a gain of -2048 under the old rule. The
block was already placed on the chip, so the change is made as an ECO on the
routed layout of release 1.0.1, and the RTL of release 1.0 is kept as it is.
The change stands as two patches in ``eco/``: one for the RTL, and one for
the model, the bench and a new bench case (``saturation``). Make applies both
to a copy under ``build/eco/src``, and ``make`` still builds the 1.0.1 layout
from the unpatched RTL.

In the patched RTL a quotient with bit 11 set gives 12'h801 when the result
is negative and 12'h7ff otherwise. The old rule negated the quotient in the
negative case, which for a quotient above 2,048 differs from 12'h801 in every
bit. The quotients stay below 2,049 for every input, but a register-by-
register proof cannot use that bound, so all twelve bits of gain and phase
in both corrections change, 48 registers. With

.. code-block:: text

   clear = result_load & negative & quotient[11]
   limit = clear & ~rst & (total != 0)

bits 0 and 11 take their old D input or ``limit``, and bits 1 to 10 their
old D input and not ``clear``. The cells added are listed below.

.. table:: Cells of the ECO

   ================================================ ===== ======================
   function                                         cells cells for all words
   ================================================ ===== ======================
   OR2 or AND2 in front of each gain and phase bit  12    48
   ``clear`` and ``limit`` of each word             2     8
   ``total == 0`` of each correction                6     12
   total                                                  68
   ================================================ ===== ======================

The ECO stage (``flow/eco.tcl``) finds the registers and their sources by
name in the routed database, adds the gates, places them between locked old
cells, removes fill only next to them, and routes anew only the nets that it
touched. It also routes anew any wire of another net that lies inside a
pin's channel of the abstract, because such a wire breaks the end-of-line
keep-out of the chip's wire on that pin. In release 1.0.1 that is the wire
of ``tap_data[724]`` beside ``tap_data[577]``. The ECO layout must keep the
ports, pins, pin order, outline, clock tree and the place of every cell of
1.0.1. Its netlist is proved equal to the patched RTL, and a proof of the
1.0.1 netlist against it must find the 48 gain and phase registers, and no
other point, differing.

12 Speed grade at 1.25 GHz
==========================

The faster receiver samples at 40 GS/s, so its front-end delivers the tap
at 40 / 32 = 1.25 GHz. The block is hardened for it a second time, as a
speed grade with its own sign-off configuration (``merbabu_ske_1g25``). Its
function is that of release 1.1, the locked RTL with the saturation patch
of section 11, and its ports, pin shapes, pin order, outline and M9 straps
are those of the 1.1 layout, so that the faster chip keeps the floorplan and
the eight placements of the first. Only the implementation changes.

.. table:: What the grade changes

   ================================== ================== ================== ==================================
   item                               1.125 GHz          1.25 GHz           held by
   ================================== ================== ================== ==================================
   clk_smp period                     888.9 ps           800.0 ps           constraint entry file of the grade
   port-register window (5%)          44.4 ps            40.0 ps            sign-off port skew, clock report
   tap register from its pin          534 ps             445 ps             port budget (330 ps chip side)
   coefficient register to its pin    464 ps             375 ps             port budget (400 ps chip side)
   SRAM power for IR, a macro         3.0, 2.0, 1.0 mW   3.34, 2.23, 1.12   the grade's locked limits
                                                         mW
   ================================== ================== ================== ==================================

Everything else stays in absolute terms: 25 ps setup and 8 ps hold
uncertainty, 330 ps before the tap and strobe registers, 400 ps after the
coefficient registers, 2.0 ns on the packet streams, insertion at most
350 ps and skew at most 80 ps, at least 90% of the clk_smp flip-flops gated,
SLVT at most 25% of cells, static IR drop at most 2% a rail, signals on M1
to M7. The latency bound stays 512 cycles, 409.6 ns at 1.25 GHz, inside the
460 ns of guard and preamble; the 465 cycles of 12 lanes are 372 ns.

The minimum reset length of section 6 stands in ns (32 ns), which is 40
clk_smp cycles at 800 ps. The grade's bench runs set the simulated clk_smp
period to 800 ps, so resets and crossings run at its clock ratio.

The regional gate enables keep the budget of section 5.3 at 800 ps: about
800 - 170 - 25 - 90 - 63 = 452 ps from a launch at full insertion to an ICG
that sees the clock about 170 ps early, some 443 ps after derate, for the
four gate levels allowed.

The grade's timing is closed by the implementation alone: synthesis at
800 ps with the same script, placement, tree, repair and routing, with Vt
and sizes chosen on the paths that miss (runs r14 to r16). No pipeline
change was needed. A change of that kind would come as a further RTL patch
with its reason, proved against that patched RTL, with the latency measured
again at every supported lane count. The cell area must stay within about
3% of the 1.1 netlist's, so that the placed utilization stays in the window
of 50% to 54% in the kept outline, and the layout must route with no
overflow. The M9 straps and the IR feed points are those of 1.1; the macro
placement, the grid below M9 and the clock trunk may change inside the
outline.

13 Spare cells for metal-only changes
=====================================

The chip tapes out with eight instances of one hand-off, 1.1 at 1.125 GHz or
the grade of section 12 at 1.25 GHz. A fix that comes after the chip's base
layers are committed can then be made only in metal, which needs unused cells
already in the block. Release 1.3 lays out both hand-offs again with spare
cells, as two layouts of the RTL of 1.1: ``GRADE=spare`` at 888.9 ps
(sign-off configuration ``merbabu_ske_spare``, the limits of the 1.125 GHz
block) and ``GRADE=1g25_spare`` at 800 ps (``merbabu_ske_1g25_spare``, the
limits of the grade). The function, the RTL, the bench, the limits, the
ports, pin shapes, pin order, outline and M9 straps are those of 1.1; each
sign-off holds ports, pins, pin order and outline to the 1.1 layout's final
DEF, and the own feed-point check holds the M9 straps and IR feed points.

13.1 Where the spares enter the flow
------------------------------------

The spare stage (``flow/spare.tcl``) runs inside the placement stage, after
global placement and before the scan chains are stitched by location and
before the clock tree. The ties are then routed with every other net, and
the tree, the repairs, the closure figures and the views are measured on the
final layouts. Spares are not put into the routed databases of 1.1 and 1.2,
because an incremental route on a routed database also moves neighbouring
wires and the clock trunks, so the signed-off timing and trunk figures of
those layouts would not carry over.

13.2 Content
------------

A group is 14 RVT cells in one row, 5.454 um wide: twelve gates, one plain
flip-flop and one tie cell.

.. table:: Cells of one spare group, in row order

   ============= ===== ===============================================
   cell          count use
   ============= ===== ===============================================
   DFFHQNx1      1     a new register
   XOR2x2        1     comparison, parity, sign
   AOI22x1       1     two-way select or AND-OR term
   NAND2x1       2     general logic
   INVx1         2     polarity
   TIELOx1       1     tie of every input of the group
   NOR2x1        2     general logic
   OAI22x1       1     OR-AND term
   AND3x1        1     three-input enable, as the ECO's ``clear``
   OR3x1         1     three-input term
   BUFx2         1     a repeater or a delay
   ============= ===== ===============================================

Every input of the group, the flip-flop's clock and data included, is on the
group's own TIELO (``spare_NN_tie``, net ``spare_NN_lo``), and every output
is open. The gates are dont_touch, so that repair leaves them alone; the
flip-flop is left free, because a dont_touch flip-flop stops the tree
builder. No spare cell is one that the flow holds as do-not-use. Instances
are named ``spare_NN_II_cell``; the spare flip-flops are on no scan chain
and are not clk_smp flip-flops, so the scan, gating, size and layout figures
leave every ``spare_*`` cell out by name and say so. The spares drive
nothing, so the equivalence proofs and the bench have nothing to compare in
them.

13.3 Sizing and placement
-------------------------

The groups are sized from the one change that the block has had: the
saturation ECO of section 11 took 68 gates at the 48 gain and phase
registers, 34 at the 24 registers of each polarization. A metal-only change
of that size must find its gates within about 40 um of the registers that it
changes, so the own spare figure counts, for each polarization, the spare
gates (the flip-flop and the tie left out) within 40 um of the centroid of
that polarization's 24 registers, against 34.

The stage lays a grid of 30 um (``SPARE_PITCH``) over the core, centred on
it, 10 by 5 points. Each point takes one group on the nearest run of free
sites of one row within 10 um of it (``SPARE_REACH``); a point with no such
run gets none. Macros with their halos, placement blockages, the channels of
the signal pins and the fixed tap cells are found by query and kept clear,
and each group placed becomes a keep-out for the next. Groups are FIRM, so
that legalization places the logic around them. With the macros of section 7,
44 of the 50 points take a group, 616 cells; the six points that fall in
the capture macros take none.

Section 7.2 places each polarization's imbalance estimator between its two
tributary columns, about 155 um from the other's. In both spare layouts the
placer puts the gain and phase registers of the two corrections close
together instead, their centroids 10 to 13 um apart in the bank band, so the
groups near one polarization serve the other as well (section 13.5).

13.4 What a metal-only change may touch
---------------------------------------

A metal-only change cuts a spare's input from its tie and reaches the spare
pins on M1 and above, within the signal layers M1 to M7. The base layers,
every cell's place and every cell's master stay unchanged, and the M8 and M9
grid and the pins with it stay as they are. A change that needs a new
register connects a spare flip-flop's CLK to the nearest gated clock net of
its region, which adds one sink to that net. Its arrival must be timed
against the region's registers, with the 8 ps hold uncertainty of section 5,
and the net's slew checked with the added load; a flip-flop that feeds a
port register adds to the port-register window of the region as well.

13.5 Acceptance
---------------

Both spare layouts pass the sign-off with their configurations, and the
project's own checks on each: layout check, feed points, design figures,
clock report per region (insertion at most 350 ps, skew at most 80 ps, port
registers within the window), equivalence of the placed netlist to the RTL
of 1.1, scan shift through every chain, four-state reset on the routed
netlist, the chip route trial on its abstract, and the spare figure of the
final DEF. The spare figure (``scripts/spare_figure.tcl``) is seen to fail
on a copy of the 1.125 GHz layout without the groups nearest the X
registers (``make spare-figure-case``). On the 1.25 GHz layout the same
removal fails both polarizations, because their groups are shared.

14 Metal-only change: coefficient hold (release 1.4)
=====================================================

Release 1.4 adds a hold bit to ``CONTROL`` (interface specification,
section 5.1), so that the front-end keeps its last coefficient set while the
switch schedule is characterized, and ``ID`` reads 0x534B4502. The change
comes after the chip's base layers are committed on the 1.3 hand-offs, so
it is made in metal alone on both 1.3 layouts with their spare cells:
``GRADE=metal`` at 888.9 ps (sign-off configuration ``merbabu_ske_metal``,
the limits of the 1.125 GHz block) and ``GRADE=1g25_metal`` at 800 ps
(``merbabu_ske_1g25_metal``, the limits of the grade).

14.1 RTL
--------

The change stands as three patches on the copy of release 1.1:
``eco/hold_rtl.patch``, ``eco/hold_model.patch`` and ``eco/hold_bench.patch``.
Make applies them to copies of their own (``make hold-rtl``, ``make
hold-src``), so the 1.3 layouts, which read the 1.1 copy, never see them.
The RTL gains three registers.

.. table:: Registers of the hold logic

   ============================ ============== ======================================================
   register                     clock          next state
   ============================ ============== ======================================================
   ``u_command.control[2]``     clk_smp, root  ``cmd_data[2]`` on a write of CONTROL, 0 on ``rst``
   ``u_command.delivered``      clk_smp, root  1 once ``coef_valid`` has been high, 0 on ``rst``
   ``u_coefgen.hold_acting``    output region  ``control[2] & delivered``, 0 on ``rst``
   ============================ ============== ======================================================

The coefficient register loads on ``load & ~hold_acting``; ``coef_valid``,
the busy flag, the result registers and telemetry keep ``load``. The third
register exists for timing. The coefficient register lies 160 to 200 um
from the command decoder, and its enable tree takes about 430 ps at SS from
its root, so the root gate must read a flip-flop placed beside it (design
review, row 32). A write of CONTROL therefore decides a burst if it takes
effect at the edge that starts cycle ``P + L - 2`` or earlier. The output
region's clock runs from ``delays_valid`` until after ``coef_valid``, and
every gate enable holds the reset, so ``hold_acting`` follows ``control[2] &
delivered`` in every cycle that matters.

14.2 Base layers
----------------

The base layers are those of the 1.3 layouts as released (run r22). Their
final database, DEF, netlist, parasitics and GDS have committed hashes
(``runs/release_1.3_spare.sha256``, ``runs/release_1.3_1g25_spare.sha256``,
written from the build of commit 6af97d9), and the metal stage checks the
rebuilt layout against them before it starts (``make metal-base-check``,
``make 1g25_metal-base-check``).

14.3 Netlist change on spare cells
----------------------------------

``flow/metal.tcl`` reads the routed 1.3 database and finds every object by
query: registers by name, the CONTROL write strobe as the one net that the
next-state logic of both CONTROL bits reads (an AO21 that also takes the
clk_smp reset), the response word's load enable at the AO32 of
``rsp_data[0]``, and the coefficient enable as the tree of buffers and
inverters behind the QN of ``row_arrival[1]``. Each patch gate takes the
nearest free spare of its type, and no cell is added, removed, moved or
resized.

.. table:: Gates of the change

   ============================== ================================================================
   function                       spare cells
   ============================== ================================================================
   hold register                  DFFHQNx1; INV of the strobe, OR3 of ``cmd_data[2]`` QN and
                                  ``rst``, OAI22 selecting between them and the QN fed back
   delivered flag                 DFFHQNx1; BUF of the ``coef_valid`` QN (hold margin), AOI22
                                  with ``rst`` on its whole B pair
   acting register                DFFHQNx1 on an output-region leaf; NOR2 of both QN, AND3 with
                                  ``~rst`` on two inputs
   coefficient load               INV of the acting QN and OR3 with ``row_arrival[1]`` QN at the
                                  enable tree's root; an INV keeps ``coef_valid`` on the old enable
   data cut                       NOR2 of a data complement with ``hold_acting`` (or AOI22 or
                                  OAI22 on joined pairs, whichever spare is nearest) for each
                                  coefficient register that synthesis loads from ``coef_valid``'s
                                  gate (none at 1.125 GHz, 9 at 1.25 GHz); a BUF of
                                  ``hold_acting`` beside its INV and one per group of cuts
   word selects                   NAND2 and NOR2 pairs of address bits 1 to 4, state bits 0 to 2
                                  and ``record_active``; NOR2 with state bit 3 and address bit 0
                                  (and hold); AND3 per select
   ID and CONTROL bit 2           one XOR2 or OR3 per ``rsp_data`` bit, at a flip point
   long nets                      BUFx2 where a patch net spans more than 40 um
   ============================== ================================================================

The response word loads through logic whose enable arrives late, so the
three changed bits are not flipped at their D pins. For each bit the stage
simulates the D pin's logic cone with the libraries' cell functions, 256
random patterns at a time, with the address, state and record registers
set to the read of that word. A flip point is an input of a gate whose
output reaches only that D pin, and flipping it must flip the D pin exactly
where the load enable is high. Among the flip points wired within the
patch's layers, the one with the most estimated setup margin takes an XOR2
with the word's select, or an OR3 where the point is 0 in that read. The
proofs of section 14.5 decide the result.

14.4 Routing held to the patch
------------------------------

A router run on the whole database moves neighbouring wires and clock
trunks, so the patch's nets are routed in a scratch session of their own
(``flow/metal_route.tcl``). Every other net's wiring there becomes special
wiring, shape for shape, which the router cannot move, and the patch's nets
are routed on M2 to M4 (``METAL_LAYERS``). The stage refuses a net to tap or
move whose old wiring lies above M4. The routed entries are taken from that
session's DEF (``scripts/def_splice.py``) and encoded into the patched
database (``flow/metal_final.tcl``), which keeps the 1.3 database's order of
pins, cells and nets, so the views come out as 1.3 wrote them. The masks
that change are M1 to M4 and V1 to V3; V4 to M9 stay as released, and the
frozen check holds them.

14.5 Acceptance
---------------

Release 1.4 is accepted when ``make signoff`` from a clean checkout passes
both 1.3 database checks and gives SIGNOFF PASS for both 1.3 and both 1.4
configurations, and the project's own checks pass on both metal layouts
(``make metal-checks``, ``make 1g25_metal-checks``): view check, layout
check, feed points, design figures, clock report by region with the new
sinks, the final netlist proved equal to the patched RTL, the 1.3 netlist
against the metal netlist differing at exactly the change's points
(``metal-diff``, with its failing case), scan shift through every chain,
four-state reset reading CONTROL, the chip route trial, the spare figure
with the spares used and free and its failing cases, and the slew of every
net held by case analysis with its failing case. The hold flip-flops are on
no scan chain (section 9), so a manufacturing test does not load or observe
them directly.

15 Metal-only mends: output stream and strobe (release 1.5)
============================================================

Release 1.5 mends two faults of the function of release 1.4 (design review,
rows 34 and 35) on both 1.4 layouts, in metal alone, since the chip's base
layers are committed: ``GRADE=mend`` at 888.9 ps (sign-off configuration
``merbabu_ske_mend``, the limits of the 1.125 GHz block) and
``GRADE=1g25_mend`` at 800 ps (``merbabu_ske_1g25_mend``, the limits of the
grade). The register map, the ports and ``ID`` (0x534B4502) are those of
release 1.4.

15.1 RTL
--------

The mends stand as two patches on the copy of release 1.4,
``eco/mend_rtl.patch`` and ``eco/mend_bench.patch``, which make applies to
copies of their own (``make mend-rtl``, ``make mend-src``). No register is
added.

.. table:: Changes of the RTL

   ================= ==================================================================
   unit              change
   ================= ==================================================================
   ``ske_packet``    ``pkt_out_valid`` is the valid register (now ``out_valid``) AND
                     NOT ``link_rst_mgmt``, at the port and in the handshake that
                     counts the open packet
   ``ske_sequencer`` ``mem_start`` is held back by ``strobe & cfg_enable`` in place
                     of ``strobe``
   ================= ==================================================================

Both packet ports now show a reset from the second rising clk_mgmt edge
after a reset pin falls, so a word can move at that edge and none at a
later one (interface specification, section 8). The bench cases
reset_sweep and strobe_disabled fail on the 1.4 RTL (``make
mend-case-old``) and pass on the mended RTL.

15.2 Base layers
----------------

The base layers are those of the 1.4 layouts as released (run r26). Their
final database, DEF, netlist, parasitics and GDS have committed hashes
(``runs/release_1.4_metal.sha256``, ``runs/release_1.4_1g25_metal.sha256``),
written from a build of the 1.4 inputs of commit 3c15d9e whose views equal
the committed 1.4 views byte for byte. The metal stage checks the rebuilt
1.4 layout against them before it starts (``make mend-base-check``, ``make
1g25_mend-base-check``), after the 1.4 stage has checked its 1.3 base.

15.3 Netlist change on spare cells
----------------------------------

``flow/mend.tcl`` reads the routed 1.4 database and finds every object by
query, as ``flow/metal.tcl`` does. Each gate takes the nearest free spare of
its type, the spares that release 1.4 used are not free, and no cell is
added, removed, moved or resized.

.. table:: Gates of the change

   =================== ==================================================================
   function            spare cells
   =================== ==================================================================
   gated valid         OR3 of the valid register's QN and ``link_rst_mgmt`` (the OR2 of
                       both clk_mgmt reset synchronizers), or of the QN and both
                       synchronizers' QN where that OR2 is wired above the patch's
                       layers, in front of the inverter that makes valid's true value
   access start        OR3 of the strobe register's QN and ``CONTROL[0]``'s QN at the
                       strobe input of the ``mem_start`` gate, the one load of the
                       strobe that reaches ``mem_active`` and not ``busy``
   =================== ==================================================================

The inverter's own net keeps its wiring and every copy of valid made from
it, the port buffer's among them, shows the gated value. The valid
register's next state reads the gated value too, which changes nothing,
as a link reset clears the register.

15.4 Routing held to the patch
------------------------------

The patch's nets are routed as in section 14.4, on M2 to M4 at 1.125 GHz.
At 1.25 GHz the QN nets of the valid and strobe registers, which the change
must rewire, are wired up to M5, so that layout is routed on M2 to M5. The
masks that change are M1 to M4 and V1 to V3 at 1.125 GHz, and M1 to M5 and
V1 to V4 at 1.25 GHz. The frozen check holds the layers above to the 1.4
DEF.

15.5 Acceptance
---------------

Release 1.5 is accepted when ``make signoff`` from a clean checkout passes
the database checks of both 1.3 and both 1.4 layouts and gives SIGNOFF PASS
for both 1.5 configurations, and the project's own checks pass on both
layouts (``make mend-checks``, ``make 1g25_mend-checks``), as listed in
section 14.5, with the 1.4 netlist against the 1.5 netlist differing at
exactly 13 points: the port ``pkt_out_valid``, the data of
``u_packet.out_open`` and the data of the eleven registers that
``mem_start`` loads.
