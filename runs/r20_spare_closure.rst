..
   ============================================================================
   r20_spare_closure.rst : spare layouts rebuilt, port nets and views closed
   ============================================================================

======================================================
r20: spare layouts rebuilt, port nets and views closed
======================================================

Run r20 built the release layout, the 1.1 ECO and both layouts with spare
cells from an empty build folder, on 4 threads a layout, and then their
views. It ran three times, each after the fix that the one before called for.
Slack figures are those of the layout tool's own reports (``timing.rpt`` of
the final stage) unless a line names the sign-off. The release layout gave
the database of 1.0 again (``make database-check``, 5 files equal), and its
views and the ECO's passed the view check, 42 of 42.

First build: port nets in other pins' channels
==============================================

At commit c0fe274 the view check of both spare layouts failed on the pin
channels of the abstract:

.. code-block:: text

   FAIL lef pin channels free   1 of 1191 signal pin channels entered by an obstruction over no other net; coef_taps[231]
   FAIL lef pin channels clear  4 wire ends and vias of other nets in pin channels, at most 0; coef_gain[1] in coef_taps[214]

Hold repair after the tree had put hold cells on 268 port nets of the
1.125 GHz spare layout and 249 of the 1.25 GHz one, against 59 in the
release layout. Their legalization in the crowded rows under the north edge
pushed output buffers away from their pins, ``output7350`` of
``coef_gain[1]`` by 12 um, and those nets then ran up the channel of
another pin to reach their own. From commit 9488217 every port's net and
its buffer are dont_touch and the buffer FIRM from the end of placement
(``flow/port_buffers.tcl``), so repair buffers behind the port buffer. No
hold cell then drove a port, and both abstracts passed the channel checks.

Second build: a held net and the timing models
==============================================

The 1.125 GHz spare views then passed, 42 of 42, and its sign-off with
``--record`` gave SIGNOFF PASS (30 passed, 49 min 24 s beside other runs;
setup +21.8 ps, hold +9.0 ps), whose 16 figures stand in
``runs/signoff.csv``. The 1.25 GHz spare views failed four items: the
models of every port clocked through the clk_mgmt multiplexer were up to
5.2 ps optimistic at SS against the routed design, over the 2.0 ps allowed.

.. code-block:: text

   FAIL timing shift SS setup   1184 ports, model minus routed -0.2 to +5.2 ps, 2 bounded left out; off scan_out[0] ...
   FAIL timing func SS hold     1167 ports, model minus routed -0.4 to +3.7 ps; off pkt_in_data[8] ...

The path to ``scan_out[0]`` differed in four slews. The buffer of the held
``test_mode`` input drove 20 loads over 76 fF of wire from a BUFx4f, both
clock multiplexers and all 16 scan output gates among them, and those loads
saw up to 409 ps against the 320 ps limit. The layout tool gives a held
net's driver no slew, so neither repair nor its slew report ever saw the
net. The open timer of the view check carries the held input's slew into
the multiplexer's output, 27.8 ps against 14.6 ps, and the following delay
buffers then took 3.2 ps more; the scan output gate added 2.2 ps the same
way. In the 1.125 GHz layout, route-stage repair had split that net by
chance, so its loads saw 123 ps and the models agreed within 1.1 ps. Cutting
the held arcs, or assigning the loads the 1.125 GHz layout's slews, in a
copy of the flat session brought every port within 1.3 ps.

From commit 84bf989 the spare flow makes the port buffer of ``test_mode`` a
BUFx16f and gives each cluster of its loads within 30 um a BUFx4f of its
own (``HELD_NET_RADIUS``): 11 clusters in the 1.125 GHz layout and 9 in the
1.25 GHz one.

Third build
===========

Both view checks then passed, 42 of 42. The held loads read saw 16 to
118 ps in the flat timer, which listed no slew violation.

.. table:: Final layouts of the third build

   ======================================== ================== ==================
   figure                                   1.125 GHz, spare   1.25 GHz, spare
   ======================================== ================== ==================
   setup, func, SS (layout tool)            +16.3 ps           +23.3 ps
   hold, FF (layout tool)                   +9.3 ps            +9.4 ps
   clk_smp insertion, SS                    247.3 to 325.4 ps  259.0 to 328.9 ps
   skew over all sinks, SS                  78.1 ps            69.9 ps
   port registers against the mean, SS      -23.8 to +31.1 ps  -14.6 to +13.4 ps
   SRAM tree nets resized                   3                  3
   design area, utilization                 25,934 um2, 55%    26,061 um2, 55%
   global route wire length                 870,494 um         872,171 um
   router violations                        0                  0
   view check                               42 of 42           42 of 42
   spare gates near X / Y                   68 / 69            55 / 52
   farthest cell from a group               24.6 um            24.6 um
   ======================================== ================== ==================

The spare figure's case on the 1.125 GHz layout removed spare_15, 16 and
26 and failed the X count (32) while Y passed (45), as
``make spare-figure-case`` requires. On the 1.25 GHz layout the same
removal fails both counts (31 and 28), because the register centroids lie
12.7 um apart.

Not run
=======

The 1.125 GHz spare sign-off of the second build was not repeated on the
third build's layout, whose figures the release run's record check
compares with it. The skew over all sinks of the 1.125 GHz spare layout
stands 1.9 ps under the 80 ps limit in the own report.
