Decap and fill
==============

Decap is placed at the end of the global route stage, before detailed
routing, and fill goes into the merged GDS. Both were tried on the placed
database with filler cells added, merged with the kit's layouts and the seal
ring and measured with the kit's density deck, since the die must meet the
deck's minimum densities and routing adds no Activ or GatPoly.

Decap
-----

The first decap step filled gaps only up to 5 % of each 100 um tile's
logic. Measured on the merged layout, the die then stayed under the
minimum density of three layers, because the plain filler cells carry less
Metal1, Activ and GatPoly than decap (``sg13g2_fill_8`` has 23 % Metal1
and 37 % Activ, ``sg13g2_decap_8`` 57 % and 50 %):

.. list-table::
   :header-rows: 1

   * - Layer (drawn only, of the die)
     - Minimum
     - Decap to 5 % of the logic
     - Decap in three quarters of every gap
   * - Activ
     - 35 %
     - 30.4 %
     - 32.4 %
   * - GatPoly
     - 15 %
     - 12.3 %
     - 12.8 %
   * - Metal1
     - 35 %
     - 26.6 %
     - 31.6 %

The step now fills each row gap with decap up to three quarters of its
width and leaves the rest for later repair cells and, after routing, the
filler cells. Two faults showed in the check that every tile of logic
holds decap. A row's tile was first taken from its lower edge, so the rows
that straddle a tile line were counted in the wrong tile, and rows cut by a
macro share their y, so only the last piece of each row got decap::

    decap: 70180 cells, 842903 um2, 107.98 % of 780595 um2 of standard cells, 265 tiles of logic, 12 without decap
    decap: 79478 cells, 955993 um2, 122.47 % of 780595 um2 of standard cells, 265 tiles of logic, 0 without decap

Fill
----

The kit's filler scripts fill only inside a seal ring and, on a die of this
size, their Activ step is very slow, so ``flow/fill.py`` fills in the top
cell with klayout's region fill. One pattern holds an Activ square of
3.4 um and two GatPoly bars of 5 by 1.4 um, 1.1 um apart, and keeps 1.1 um
from every placed cell, so no device layer lies over a cell. Metal1 keeps
clear of every cell, the upper metals of macros and pads only, and
TopMetal squares stay at 4.5 um. Nothing goes into the analog block's
reservation, and no metal into the strips between it and the pad ring.
Fill takes under a minute. With decap in three quarters of every gap:

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn
     - Fill
     - Total
   * - Activ
     - 32.4 %
     - 2.8 %
     - 35.2 %
   * - GatPoly
     - 12.8 %
     - 2.6 %
     - 15.4 %
   * - Metal1
     - 31.6 %
     - 5.2 %
     - 36.8 %
   * - Metal2 (before routing)
     - 13.7 %
     - 17.8 %
     - 31.5 %
   * - Metal3 to Metal5
     - 27 to 31 %
     - 17 to 18 %
     - 45 to 48 %
   * - TopMetal1, TopMetal2
     - 31.3 %, 26.0 %
     - 8.8 %, 7.6 %
     - 40.1 %, 33.6 %

The kit's density deck (``density.drc``) on that layout found the global
densities met except Metal2, which routing adds to, and the 800 um windows
in the north-east corner under their minimum::

    AFil.g2 (1750.000,1750.000) - (2550.000,2550.000) 18.695
    M1Fil.h (1750.000,1750.000) - (2550.000,2550.000) 18.198

Those windows hold the empty analog reservation, 457 um on a side, which
must stay empty until the analog block is placed. Activ fill now also goes
into the bond pad band and the strips beside the reservation.

What failed or went unchecked
-----------------------------

* Activ and GatPoly meet their global minimums by under half a point, so a
  larger share of filler cells or a smaller die in rows can break them.
* The local density windows that contain the analog reservation cannot be
  met while it is empty. They need the analog block's own layout.
* The densities here are from the placed database. Those of the routed,
  final GDS are read by sign-off.
