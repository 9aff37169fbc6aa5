..
   ============================================================================
   r05_first_signoff.rst : first whole sign-off run, both modes
   ============================================================================

=========================
r05 First whole sign-off
=========================

The sign-off command ran in full on the layout of r04 (commit e71144a, whose
only RTL difference from r04 is the reset of ``pkt_out_last``; its rtl check
compared the routed netlist with that newer RTL and passed, since the two
differ only from an unknown power-up state, which that check does not model).
It took 56 minutes on 4 cores and ended SIGNOFF FAIL with
25 checks passed and four failed.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 30 ports meet logic with no buffer or pad between:
         pkt_in_data[12], pkt_in_data[13], pkt_in_data[14], ...
   FAIL  slack        32 of 36 items passed
         fail hold/shift/SS: -0.12249 ns, u_packet.u_in_fifo.write_gray[2]/QN to
         u_packet.u_in_fifo.g_write_sync[2].u_sync.first_stage/D; 36 of 37428 endpoints miss
         fail output_hold/shift/FF: -0.01385 ns, pkt_out_data[8]; 6 of 364 endpoints miss
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 2.4173 % (at most 2), 16.9 mV at u_capture.g_slice[2].u_sram_odd.u_macro
   ERROR record       runs/signoff.csv has no row for merbabu_ske

Everything else passed: lock, design, bench, coverage (99.8% of lines, 99.6%
of branches), mutants (27 of 30, 18 of 20 in control logic), gatesim on both
netlists, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing (no violation), power (44.0 mW on the workload), DRC (no marker
beyond the stock classes, on 103 of 512 windows), LVS, corners, parasitics,
clocks, sdc, constrained, exceptions and goals. The functional mode met setup
(+49.7 ps at SS) and hold (+7.1 ps at FF) at every corner.

The shift-mode hold misses come from the two trees: in the shift mode both
run from scan_clk, and the clk_mgmt tree is about 110 ps shorter than the
clk_smp tree, so the Gray pointers of the clk_mgmt side reach the clk_smp
synchronizers, and the clk_mgmt output registers reach their ports, too early.
The port-buffer miss is on input ports whose buffer repair replaced or
bypassed. The IR drop is highest at the east end of the capture row, beyond
the last assumed bump column, where 3 mW macros sit. The record check needs a
run with ``--record``. Run r06 takes up each of these.

Two figures disagreed, which run r06 explains. The sign-off's ``clock_skew_ns``
reads 183.5 ps, and the flow's own skew report shows the score macro's clock
pin at 144.4 ps, while the project's clock report puts every SRAM clock pin
between 265.5 and 313.9 ps.
