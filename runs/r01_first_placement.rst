..
   ============================================================================
   r01_first_placement.rst : first full-size placement
   ============================================================================

=========================
r01 First full placement
=========================

The first synthesis of the whole RTL at ``LANES`` = 16 gave 74,674 cells with
17,755 registers, and the placed database held 80,800 standard cells. The
outline derived from the scan netlist at 52% is a core of 311.4 x 155.8 um.
Setup closed at placement after two changes to the placement script, and the
project's own figures showed two misses.

.. table:: Own figures on the placed database

   ============================= ========== ========
   figure                        measured   target
   ============================= ========== ========
   gated clk_smp flip-flops      89.0 %     90 %
   bank-gate enable depth        5 levels   4
   SLVT cells                    2.9 %      25 %
   placed instances              80,800     50,000
   ============================= ========== ========

Three paths missed setup on the way. A scan-out AND gate at the pin loaded the
last flip-flop of a chain through 40 um of wire (-52 ps), so the gate was moved
beside that flip-flop. An INVx1 fanned the sample window out to the lanes at
256 ps of slew (-56 ps), inside the library's limit, so ``repair_timing -setup``
was added after ``repair_design``. Legalization pushed repair buffers into the
mouth of a capture channel (-70.9 ps), which a second repair pass on the legal
placement removed.

Synthesis settings were compared over three placement seeds, because the
spread between seeds was about 25 ps. Barring the full-adder cell gained about
8 ps for 11,000 more cells, so it stays allowed.

The gated share missed because the command unit's 768-bit read buffer sat on
the ungated root. The enable depth counted the buffer tree of the reset, which
was a direct term of every enable. Run r02 has both fixes.
