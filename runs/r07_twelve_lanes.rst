..
   ============================================================================
   r07_twelve_lanes.rst : the block at 12 lanes, first whole sign-off of it
   ============================================================================

===================================
r07 Twelve lanes, whole sign-off
===================================

Run r06 placed 86,205 instances at 16 lanes against a planned size of about
50,000, so ``LANES`` was set to 12, the supported count nearest the plan. The
vectors were regenerated, all twelve bench runs passed, and the whole flow ran
from synthesis to GDS at commit e70f992 with the flow of run r06 unchanged
(about 14 minutes on 4 threads). The outline follows from the 52% starting
utilization and the 2:1 aspect, so the die shrank from 314.82 x 159.57 um to
311.688 x 157.950 um.

The whole sign-off then ran on that layout from commit 3719b28 with
``--record``. It passed 27 checks and failed only the record check, on the
pending row that asked for the first record:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row merbabu_ske:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL merbabu_ske (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The row was removed and ``runs/signoff.csv`` committed from this run. The
lock check was not applicable only because that copy of the project stood
outside the work area. The same flow was then run again from an empty build
folder in a fresh clone. Synthesis, placement and the final DEF came out
byte for byte equal, so the layout repeats exactly from committed files.

Lanes cut little of the size. Synthesis gave 70,136 cells against 73,475 at
16 lanes, and routing 84,018 placed instances against 86,205, because the
imbalance estimator (26,823 cells) and the sample windows of the bank
(12,025 cells) do not depend on the lane count. The planned size was
therefore corrected to the measured one (specification, section 10).

.. table:: Before and after

   ===================================== =============== ===============
   figure                                r06, 16 lanes   r07, 12 lanes
   ===================================== =============== ===============
   cells after synthesis                 73,475          70,136
   placed instances                      86,205          84,018
   die (um)                              314.82 x 159.57 311.688 x 157.950
   utilization after routing             53.4%           54.7%
   setup, func, SS (ps)                  +32.1           +39.1
   hold, FF (ps)                         +8.6            +8.7
   clk_smp insertion, SS (ps)            265.8 to 320.9  258.8 to 325.0
   clk_smp skew, sign-off (ps)           43.6            45.9
   port registers against the mean (ps)  -22.2 to +23.1  -22.0 to +29.7
   IR drop, worst rail                   0.87%           0.66%
   power, workload, TT (mW)              44.0 (r05)      46.4
   coefficient latency (cycles)          368             465
   router violations, DRC                0, 0            0, 0
   ===================================== =============== ===============

The power figure is 2.4 mW above that of r05, of which 34.3 mW is the SRAM
allowance. The cause of the rise was not examined. Mutants stood at 26 of 30 and 18 of 20,
with survivors 9, 18, 23, 27, 99 and 105. The bench of commit fa76082 then
settles all but 27, as given in the design review, section 3. Every
figure on an SRAM path rests on the macros' typical-only views and is an
estimate.
