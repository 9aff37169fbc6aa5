..
   ============================================================================
   r04_first_route.rst : first routed layout and GDS
   ============================================================================

=====================
r04 First routed GDS
=====================

With the reference macros unturned, the whole flow ran from the RTL to GDS in
9.4 minutes on 4 threads: synthesis, floorplan, scan swap and stitching,
placement, the planned clock tree, repair at SS and FF, routing on M1 to M7,
fill, extraction and the GDS merge. Global routing had no overflow and
detailed routing ended with no violation. After routing, with extracted
parasitics, setup slack was +42.6 ps at SS and hold slack +6.7 ps at FF in the
functional mode, with no failing endpoint.

The clock report after routing passed all 20 of its lines. Insertion at SS
runs from 265.5 ps (an SRAM clock pin) to 327.7 ps (a capture register), a
spread of 62.2 ps, and every region lies within the 350 ps limit.

.. table:: Clock tree after routing, SS

   ================ ====== ================= =========
   region           sinks  insertion (ps)    skew (ps)
   ================ ====== ================= =========
   capture          3,092  276.9 to 327.7    50.9
   bank             10,501 283.9 to 323.4    39.5
   refinement       1,021  293.7 to 310.9    17.2
   output           653    272.0 to 303.2    31.2
   ungated          1,114  284.0 to 287.9    3.9
   SRAM clock pins  12     265.5 to 313.9    48.4
   ================ ====== ================= =========

The tree estimate before routing read about 50 ps higher (SS maximum 394 ps,
eight lines over the limits), so a miss after the tree step is reported
without failing that stage, and only a miss after routing fails the flow.
Hold repair used the kit's HB delay cells, which synthesis does not use,
because without them it took about 4,700 buffers instead of about 3,000. The
768 tap inputs need about 60 ps of hold delay each at FF, since their input
budget counts from the mean register arrival.

The layout's placed count after routing is 86,392 instances, against the
planned 50,000 (see r05).
