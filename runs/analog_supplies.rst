Supply pins of the analog block
===============================

The sign-off macros check failed on the analog block's black box, because
its view declared no supply pins::

    FAIL  macros       14 of 15 items passed, 14 s
            fail supply/lichen_analog: 2 faults: its LEF has no pin with USE POWER, its LEF has no pin with USE GROUND

The power grid stage already had the code that joins the block's VDD and
VSS pins to the ring stripes along the notch's west edge, but with no such
pins in the view it found nothing to join, and ``check_power_grid`` passed
because it only sees pins that a view declares. The run below is on commit
cb273fd with the changes described here, built through detailed placement
and checked with ``signoff run --only macros,grid`` on a copy of the
sign-off configuration that reads ``3_place.odb``.

Fix
---

The view gets a VDD pin (USE POWER) and a VSS pin (USE GROUND), each a
10 x 10 um square of TopMetal2 on the block's west edge, which faces the
core. They sit at 209 um and 246.8 um above the block's south edge, midway
between the core's 4 um TopMetal2 straps, so that the stubs clear the other
net's straps by 11.9 um. The TopMetal2 obstruction of the block stays 5 um
clear of both pins. The three Liberty views gain the two pins as
``pg_pin`` with their voltage maps. The Verilog model keeps its four analog
pins, since sign-off compares only signal pins between the LEF, the Liberty
and the model.

Each pin is joined by a 10 um TopMetal2 stub that starts on its own net's
TopMetal1 stripe west of the notch, with a via there, and ends exactly on the
block's outline at x = 1732.32 um, so no supply shape enters the notch::

    pdn: analog block VDD pin joined to the notch stripe
    pdn: analog block VSS pin joined to the notch stripe
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The VDD stub runs 20 um from the stripe at 1712.32 um, and the VSS stub
35 um from the stripe at 1697.32 um, crossing the VDD stripe on TopMetal2
with no via. With the two stubs taken out of the database,
``check_power_grid`` reports the block as cut off, so the stubs are what
connects it::

    [WARNING PSM-0039] Unconnected instance u_analog/VDD at location (1737.320um, 1945.180um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The power grid stage now stops when the view has no POWER or no GROUND pin,
rather than passing with the block unpowered. Run on the old view, it stops
with ``the analog block's view has no POWER pin to join to the grid``.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - sign-off macros
     - 14 of 15 items, supply/lichen_analog 2 faults
     - 15 of 15 items
   * - sign-off grid
     - 11 of 11 items
     - 11 of 11 items
   * - floorplan check
     - 37 of 37
     - 37 of 37
   * - TopMetal2 wide spacing (TM2.bR) on ``3_place.odb``
     - not run
     - 0 places

What failed or went unchecked
-----------------------------

* Routing, DRC and LVS of the merged GDS were not run with the new pins.
  The stubs touch the pins and the notch obstruction only at the block's
  outline, and the notch check counts a shape as inside the notch only where
  it overlaps it.
* The block's views carry no current, so the static drop of its supply is
  not estimated. The analog group's figure for its supply current is needed
  before the IR check means anything for these two pins.
* The pin positions follow the strap pitch of 75.6 um and its offset. If
  the straps move, the power grid stage stops when a stub would come within
  2 um of the other net's strap, and the pins must move with them.
* Global placement is not repeatable on four threads, with either view.
  Over nine builds from the same netlist its worst setup slack ranged from
  -339.9 to -356.3 ns, and three builds with the old view alone spread from
  -351.1 to -356.2 ns. Of the builds with the new view, one failed detailed
  placement on one flop (DPL-0036) and one stopped at the spares stage with
  a flop 152.25 um from a group. Three others gave the same placement,
  which passed the spares stage (farthest flop 136.0 um) and then stopped
  in the hold repair of the clock tree stage every time::

      [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'fanout5266/X'.

  A build with the old view passed both stages. The change adds only
  TopMetal2 shapes and two supply pins, which the placer and the resizer do
  not use, so we take these failures to come with the placement, but no
  build with the new view has reached routing yet.
