..
   ============================================================================
   r03_turned_references.rst : routing failure at the reference macros
   ============================================================================

=================================
r03 Turned reference macros
=================================

This run used the RTL of commit f4cd526 and the back-end scripts of 99f1066,
with the floorplan that placed the reference macros turned by 270 degrees at
the south edge, so that their pins faced the lanes above them. The clock tree and global routing
were clean (no overflow, setup +21.0 ps, hold +10.0 ps after repair), but
detailed routing ended with 1,457 violations, 1,399 of them on the pins of the
four reference macros, and extraction refused the layout with 33 shorts.

Turned, a macro's M4 pins run along a horizontal edge and can be reached only
by a via. Each via landed 24 nm from the macro's own M4 supply bars, so all 556
pins shorted. The reference macros are now unturned, with their pins facing
west into their tributary column. A copy of the layout with that one change
routed with no violation, and run r04 is the same change in the flow.
