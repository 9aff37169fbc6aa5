..
   ============================================================================
   r10_release_101.rst : release 1.0.1, abstract with pin channels
   ============================================================================

=============================================
r10: release 1.0.1, abstract with pin channels
=============================================

Run r10 is release 1.0.1 at commit e31d1d9, made from a fresh clone with an
empty ``build/`` by ``make signoff SIGNOFF_FLAGS=--release``. It changes the
views only. The layout database is that of release 1.0.

Cause
=====

The release 1.0 abstract blocked M1 to M9 with one rectangle a layer over the
whole block, so every signal pin (73 on M4, 1,118 on M5) and both supply
meshes' M9 straps lay under an obstruction. The chip route trial
(``make chip-trial``, two instances, R0 and MY) showed it on that abstract:

.. code-block:: text

   PASS pins        2382 of 2382 instance pins reached (N 2166/2166, W 73/73, E 73/73, S 70/70), 0 of 2363 nets open
   FAIL obstruction 2382 routed shapes of 2363 nets lie on the abstract's obstruction, first my_clk_mgmt on u_my at M4 (626.448, 49.584) to (626.472, 49.608)
   FAIL landing     116 of 116 landed straps lie under the abstract's M9 obstruction, first VDD on u_my at M9 (316.212, 4.167) to (318.012, 157.815)
   chip-trial FAIL: 2 items failed, build/abs_dev/old/merbabu_ske.lef, 1.2 s

The router itself gave no pin-access message there. It reaches a pin that
touches the block's edge from outside and lays its wire over the block's own
obstruction, so the trial judges the routed wires against the obstruction.
With the same pins moved 0.2 um into the block
(``tests/cases/chip_trial/pins_buried.sed``), every north pin fails pin
access with DRT-0073.

The view check, run on the 1.0 abstract against the same database:

.. code-block:: text

   FAIL lef pin channels free              1190 of 1191 signal pin channels entered by an obstruction over no other net; clk_mgmt clk_smp coef_delay[0] coef_delay[1] coef_delay[2]
   FAIL lef supply straps free             58 of 58 strap channels on M9 entered by an obstruction

The timing models were 10 to 11 ps pessimistic at SS on ``pkt_in_ready`` and
``pkt_out_ready``. The layout tool times the inputs of a gate that share one
net as switching together, and the sign-off's timer times them one by one.
Both ports pass an AO32 gate whose inputs are tied in pairs.

Fix
===

``flow/abstract.tcl`` rewrites the abstract's obstructions from the pins of
the final database. Each signal pin keeps a channel from its edge, 168 nm
wide and 195 nm deep on M4 and M5 (the spacing to wide metal, 72 nm, on each
side of the pin, and 99 nm beyond it for a via's enclosure). Each M9 strap
keeps a channel 1.0 um wider on each side over the whole height. The first
cut, one pitch wide, failed pin access on every pin, because the router
spaces wires from an obstruction as from wide metal (DRT-0073 on 2,382
pins). Wires of other nets inside a channel stay blocked at single-wire
width. The only one is the wire of ``tap_data[724]`` 24 nm east of
``tap_data[577]``. The models are now written with joint-input timing off
(``tools/model_timer.tcl``), and the view check allows 3 ps of pessimism
where it allowed 15.

Results
=======

The sign-off ended as below, with the figures of run r09.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS merbabu_ske: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed and make returned 0 after 3,447 s. The views check
passed 41 of 41, with every model port within 0.7 ps of the routed design.
``make database-check``, run on the clone's build with the script of commit
fc9b0f5, found the odb, DEF, netlist, SPEF and GDS (dates cleared) equal to
those of a build of release 1.0 (commit 19ff03f), so the database is that of
1.0, byte for byte.

.. code-block:: text

   PASS timing func SS setup               1152 ports, model minus routed -0.4 to +0.4 ps, 18 bounded left out
   PASS timing func SS hold                1167 ports, model minus routed -0.4 to +0.7 ps
   PASS lef pin channels free              0 of 1191 signal pin channels entered by an obstruction over no other net
   PASS lef other nets blocked             4 of 11350 wire ends and vias near an edge lie in another pin's channel, 0 not blocked

The chip route trial on the 1.0.1 abstract reached every pin with no
pin-access message, and failed on two violations, one an instance, at the
same pin:

.. code-block:: text

   PASS pins        2382 of 2382 instance pins reached (N 2166/2166, W 73/73, E 73/73, S 70/70), 0 of 2363 nets open
   FAIL violations  2 in route_drc.rpt, 2 in check_drc.rpt

   violation type: Lef58EolKeepOut
           srcs: net:r0_tap_data[577] obstruction:
           bbox = (168.6480, 159.8700) - (168.6720, 159.8710) on Layer M5

The end of ``tap_data[577]``'s pin is an end of line whose keep-out the
block's own ``tap_data[724]`` wire enters. The block's router does not check
a block pin's end against its keep-out, and the sign-off's DRC deck did not
flag it. The obstruction is the block's real metal, so the abstract cannot
drop it, and the 1.0.1 database may not change. Release 1.1 reroutes that
wire (run r11).

.. table:: Release 1.0 and 1.0.1

   ====================================== ============================ ============================
   item                                   1.0 (r09)                    1.0.1 (r10)
   ====================================== ============================ ============================
   layout database                        19ff03f                      equal, byte for byte
   signal pins under an obstruction       1,191                        0
   M9 straps under an obstruction         58                           0
   chip trial, pins reached               2,382, over the obstruction  2,382
   chip trial, violations                 0                            2 (``tap_data[577]``)
   model pessimism, worst port at SS      11.1 ps                      0.7 ps
   ====================================== ============================ ============================
