..
   ============================================================================
   r06_shift_hold_ports_ir.rst : fixes for the misses of the first sign-off
   ============================================================================

==========================================
r06 Shift-mode hold, port buffers, IR drop
==========================================

Run r05 failed on three layout items. Each was traced to its cause and fixed
in the flow, and the whole flow was run again from the RTL of commit e71144a
to GDS (7.7 minutes on 4 threads). The sign-off command was then run on that
layout with ``--only slack,electrical,ir,clocks``; its other checks were not
repeated.

Shift-mode hold. In the shift mode both clock trees run from scan_clk, and the
clk_mgmt tree was about 110 ps shorter than the clk_smp tree. The Gray
pointers of the clk_mgmt FIFO halves therefore reached the clk_smp
synchronizers 122 ps too early, and the clk_mgmt output registers reached
their ports early against the mean scan_clk arrival. The tree step now adds
delay cells between the clk_mgmt multiplexer and its tree, one at a time
while that narrows the worse of the two corners' gaps to the clk_smp mean in
the shift mode, and sets that depth once more on the global routes, where the
placement estimate had been 20 to 25 ps early. After routing the clk_mgmt
registers sit 6.5 ps after the clk_smp mean at SS and 7.8 ps before it at FF,
behind seven delay cells. From the tree
on, the shift constraints are loaded as a second mode, so every repair keeps
both modes. No timing exception was added.

Port buffers. The flow had never inserted port buffers, and the ports that had
one got it from repair or hold buffering. Every port except the two functional
clock pins now gets a buffer right after stitching, and the test ports that the functional
constraints hold constant (``scan_clk``, ``scan_en``, ``test_mode``,
``scan_out``) get theirs by hand.

IR drop. M8 and M9 carry no signals, so their straps went from 1.6 um at a
21.6 um pitch to 1.8 um at 10.8 um. Each assumed bump now feeds its strap over
the 16 um of its pad, as three points 8 um apart, where r05 used one point.

.. table:: Before and after

   ============================== ================= =================
   figure                         r05               r06
   ============================== ================= =================
   hold, shift mode, SS (ps)      -122.5            +27.5
   output hold, shift mode, FF    -13.9 ps, 6 ports met
   ports without a buffer         30                0
   IR drop VDD / VSS              2.42 % / .        0.87 % / 0.81 %
   setup, func, SS (ps)           +49.7             +32.1
   hold, func, FF (ps)            +7.1              +8.6
   clk_smp insertion, SS (ps)     265.5 to 327.7    265.8 to 320.9
   clk_smp skew, own report (ps)  62.2              55.1
   placed instances               86,392            86,205
   router violations              0                 0
   ============================== ================= =================

The skew figure of r05 is explained too. The sign-off's ``clock_skew_ns`` of
183.5 ps came from the shift mode at SS, the clk_mgmt registers against the
capture registers, the same cause as the hold misses, and on this layout it
reads 43.6 ps. The flow's line that put the score macro's clock pin at
144.4 ps set the fast corner's early arrival against the slow corner's late
one; in a single-corner run that pin arrives at 241 to 283 ps at SS, as the
project's clock report has it, and the flow now reports latency one corner at
a time.

The four sign-off checks that were run reported nothing left under the
layout's own items; each failed only because the pending rows of r05 no
longer matched a miss, and those rows were removed. Checks not repeated on
this layout: bench on the final netlist (gatesim), equiv, rtl, crossings,
DRC, LVS, routing, power and the rest. The run record (runs/signoff.csv) was
not written, since that takes a whole run with ``--record``.
