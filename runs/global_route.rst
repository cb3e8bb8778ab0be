Global route
============

The stage ``5_1_grt`` put an antenna diode beside every SRAM input and
beside every gate that an SRAM output drives (no longer: record "Diodes at
the SRAM pins"), routes globally on Metal2 to
TopMetal2, repairs setup and hold on the routed wire estimates, repairs
antennas and places the decap. Five runs, on two netlists, decided how it
treats congestion.

Cause and fix
-------------

With the adjustments that the kit's notes suggest (0.65 on Metal2, 0.5 on
Metal3, 0.15 above), the router spent its 50 extra rounds, about 20
minutes, and still left two vertical edges one track over capacity. Both
lie in the west column beside the end of macro row C, where the wires
between the two search channels pass the macro stack::

    Metal2          315096        106130           33.68%             0 /  1 /  1
    Metal4          768813        152100           19.82%             0 /  1 /  1
    Total          2947948        698819           23.71%             0 /  2 /  2
    comment: capacity:9 usage:10 overflow:1
    bbox = (496.8000, 1152.0000) - (504.0000, 1159.2000) on Layer -

Lowering the adjustments to 0.55 and 0.45 gave more Metal2 and Metal3
tracks, but the run on the next netlist again ended with four edges over
by one track, all on the same line across the west column. The overall
usage is 24 %, so the column is the only crowded place. We then allowed
the remaining overflow and left it to the detailed router. Stopping the
extra rounds after 20 left over 4,000 edges, so all 50 stay.

The next netlist, after the search was restructured for timing, brought
many more wires across the stack. With the same settings 530 edges stayed
over capacity, nearly all on Metal4 and TopMetal1 over rows B and C
(y = 1200 um, x = 800 to 1,900 um), where the wires between the channels
cross the macros::

    Metal4          768813        155722           20.25%             1 /  2 / 227
    Metal5         1060172        228265           21.53%             1 /  1 / 57
    TopMetal1         157423         24323           15.45%             0 /  1 / 228
    Total          3065574        767867           25.05%             4 /  5 / 530

The stage stopped there, as it then did above ten edges. Two trials of
global routing alone on the same database gave Metal4 and TopMetal1 their
full capacity. The rest of the overflow moved to Metal5, which crosses
the channels' ends horizontally::

    Metal5         1060172        218417           20.60%             1 /  0 / 12
    TopMetal1         230405         28823           12.51%             0 /  1 /  2
    Total          3328648        740296           22.24%             2 /  1 / 15

The stage now leaves every layer from Metal4 up at full capacity, keeps
0.55 and 0.45 on Metal2 and Metal3, and stops above 20 edges. A lower
Metal2 adjustment (0.35) changed little (13 edges) and would crowd the
layer that the detailed router needs for pin access.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Adjustments (Metal2, Metal3, Metal4, TopMetal1)
     - Extra rounds
     - Edges over capacity
     - Total usage
   * - first search RTL
     - 0.65, 0.5, 0.15, 0.15
     - 50
     - 2
     - 23.7 %
   * - first search RTL
     - 0.55, 0.45, 0.15, 0.15
     - 50
     - 4
     - 23.5 %
   * - restructured search
     - 0.55, 0.45, 0.15, 0.15
     - 50
     - 530
     - 25.1 %
   * - restructured search
     - 0.55, 0.45, 0, 0 (Metal5 and TopMetal2 0.15)
     - 50
     - 15
     - 22.2 %
   * - restructured search
     - 0.35, 0.45, 0, 0 (Metal5 and TopMetal2 0.15)
     - 50
     - 13
     - 21.2 %

What was not checked
--------------------

A wider west column would need the macro stack moved east, which narrows
the east passage below its 120 um. That trade has not been tried.
