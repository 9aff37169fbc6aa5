..
   ============================================================================
   r02_gating.rst : local gate for the read buffer, registered enable reset
   ============================================================================

===============================================
r02 Gated read buffer and enable reset register
===============================================

The command unit's 768-bit read buffer moves only while a read is answered, so
it got a clock gate of its own below the root, enabled by its load and shift
conditions. The reset term of the four regional enables became a register of
its own, so that each enable is one OR of four flip-flops and the reset's
buffer tree no longer lies on the enable path.

.. table:: Before and after, placed database

   ============================= ========== ==========
   figure                        r01        r02
   ============================= ========== ==========
   gated clk_smp flip-flops      89.0 %     93.5 %
   bank-gate enable depth        5 levels   2 levels
   placed standard cells         80,800     79,069
   setup WNS / TNS, SS (ps)      0.0 / 0.0  0.0 / 0.0
   utilization                   53.3 %     53.3 %
   ============================= ========== ==========

The layout check passed all 15 items and the figures script all 5.
