Fill density on the f05a4a9 layout
==================================

``flow/fill.py`` fills the merged GDS in its top cell with klayout's region
fill, after ``flow/gds.py`` has merged the routed layout with the kit's cells
and the seal ring. On the full run of f05a4a9 sign-off DRC still failed the
kit's density rules: global Activ, Metal1 and Metal2 under 35 % (AFil.g,
M1.j, M2.j) and 35 of the 800 um windows under 25 % (AFil.g2 2, M1Fil.h 4,
M2Fil.h 21, M3Fil.h 4, M4Fil.h 4). We took that run's merged, unfilled GDS
and filled it again with the changed script, so routing, cells and pads are
the same before and after.

Cause
-----

The rows hold 1.34 mm2 of ``sg13g2_fill_*`` cells, a fifth of the die. They
carry Activ and GatPoly themselves (37 % and 36 % of ``sg13g2_fill_8``), but
on Metal1 only their rails. Since no device layer may lie over a cell, Activ
and GatPoly fill can only go into 1.02 mm2 outside every cell: the band
inside the seal ring, the gaps between bond pads, the 40 um core margin, the
macro halos and the strips beside the notch. The old pattern put 22 % Activ
and 21 % GatPoly into that area, 3.4 and 3.1 points of the die, which left
Activ at 34.6 %. The windows over the notch are worse, because the empty
notch takes 0.19 mm2 of the window at (1800, 1800).

The metal fill had three faults. It kept 1 um from drawn metal where the
kit asks 0.42 um (MFil.c), and a square's step box, which includes its
spacing, also had to fit inside the region, so the routed core took almost
no Metal2 and Metal3 fill. It stayed out of the pad cells, whose Metal2 is
0 to 4 %, on a band that is 23 % of the die. Metal1 stayed out of every
cell, the fill cells included, so the rows of fill cells stayed at 11.6 %.

Fix
---

Activ and GatPoly fill still keep 1.1 um from every placed cell and from
drawn Activ, GatPoly, Cont, pSD, SalBlock and NWell, and 1.1 um from each
other, so no fill crosses into a gate. The kit's own fill scripts do cross
them with a 0.18 um end cap (GFil.j), but we have no need to. The pattern is
now a pair of 10 um stripes (Activ 2.8 um and GatPoly 4.9 um wide), then a
pair of half that size, then 2.1 um squares of each. GatPoly has only a
global minimum, so the quarter of the die around the notch (from 400 um
south-west of its corner to the die corner) takes Activ stripes of 4.8 um
alone. Fill over the filler cells is barred for the device layers, since
sign-off takes extra shapes only where no device layer lies over a cell, and
the kit's rules leave no room there either. In ``sg13g2_fill_8`` the
GatPoly block spans the cell's width from 0.2 um above the Activ block, so
every point of the cell lies within 1.1 um of GatPoly (AFil.c) or 0.42 um of
Activ (AFil.c1), and a 1 um Activ square drawn at the best spot of a filler
cell breaks AFil.c and AFil.c1 in the kit's deck (a GatPoly square
breaks GFil.d).

Metal fill keeps 0.42 um from drawn metal, which is flattened from the vias,
the pad cells and the fill cells, and stays clear of the SRAMs (Metal1 to
Metal4) and the analog block. Metal1 also stays clear of the logic cells and
decap, but takes two bars of 4 by 1 um in the 2.5 um band between the fill
cells' rails, on the row grid. Each metal gets squares of 3 um (3.6 um on
Metal2, the emptiest layer) at a 4.2 um step, then 1 by 4 um bars along the
layer's routing direction, then 1 um squares. Metal5 takes the squares only,
which is enough over the SRAM band. TopMetal fill is unchanged.

Three details of klayout's fill matter on this die. Letting it choose the
origin in each polygon placed 1 % of the shapes off the 5 nm grid (3,113
Metal3 squares), so every pattern now steps from a fixed origin and then
once more from half a pitch beside it. The leftover of a whole layer is one
polygon with a hole for every fill shape, which took Metal5 196 s for its
three patterns, so the metal region is cut into 100 um tiles (650 um for
Activ, GatPoly and TopMetal). Tiles and the corner beside the notch are
filled on their own, so they keep half the fill space at their edges. The
first version did not, and sign-off found fill shapes too close or merged
along the tile lines (see below). The fill now takes 3.5 minutes on one
thread (58 s before)::

    fill: Activ, GatPoly: 1/22 5.3 %, 5/22 4.6 % of the die (13 s)
    fill: Metal1: 8/22 19.2 % of the die (67 s)
    fill: Metal2: 10/22 29.4 % of the die (57 s)
    fill: Metal3: 30/22 14.4 % of the die (34 s)
    fill: Metal4: 50/22 16.7 % of the die (18 s)
    fill: Metal5: 67/22 23.8 % of the die (6 s)
    fill: TopMetal1: 126/22 10.6 % of the die (1 s)
    fill: TopMetal2: 134/22 13.6 % of the die (1 s)

Results
-------

The kit's density deck (``density.drc``, run in klayout on the whole GDS,
8.7 minutes on one thread) gave the global figures and the verdicts below,
and no marker on the new fill::

    Activ      Density % = 36.50%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 16.88%  [Min = 15.00%]
    Metal1     Density % = 46.98%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 46.66%  [Min = 35.00%,  Max = 60.00%]

It reports only the windows that fail, with their coverage. The lowest and
highest of the 36 windows of each layer come from our own sum of 100 um
tiles over the deck's window grid, which gives the same failing windows and
the same lowest figures as the deck's markers on the f05a4a9 GDS.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - f05a4a9 fill
     - New fill
   * - AFil.g, AFil.g1 (Activ)
     - 35 to 55 %
     - 34.59 %, fail
     - 36.50 %, pass
   * - GFil.g (GatPoly)
     - 15 % or more
     - 15.43 %, pass
     - 16.88 %, pass
   * - M1.j, M1.k
     - 35 to 60 %
     - 33.70 %, fail
     - 46.98 %, pass
   * - M2.j, M2.k
     - 35 to 60 %
     - 25.62 %, fail
     - 46.66 %, pass
   * - M3.j, M3.k
     - 35 to 60 %
     - 43.15 %, pass
     - 49.21 %, pass
   * - M4.j, M4.k
     - 35 to 60 %
     - 44.02 %, pass
     - 51.04 %, pass
   * - M5.j, M5.k
     - 35 to 60 %
     - 45.76 %, pass
     - 50.11 %, pass
   * - TM1.c, TM1.d
     - 25 to 70 %
     - 41.96 %, pass
     - 42.86 %, pass
   * - TM2.c, TM2.d
     - 25 to 70 %
     - 39.50 %, pass
     - 39.62 %, pass
   * - AFil.g2, AFil.g3 (800 um windows)
     - 25 to 65 %
     - 22.5 to 39.7 %, 2 under
     - 30.5 to 41.6 %, pass
   * - M1Fil.h, M1Fil.k
     - 25 to 75 %
     - 22.4 to 41.4 %, 4 under
     - 32.9 to 56.5 %, pass
   * - M2Fil.h, M2Fil.k
     - 25 to 75 %
     - 12.2 to 31.6 %, 21 under
     - 28.4 to 62.0 %, pass
   * - M3Fil.h, M3Fil.k
     - 25 to 75 %
     - 20.5 to 52.8 %, 4 under
     - 30.0 to 60.1 %, pass
   * - M4Fil.h, M4Fil.k
     - 25 to 75 %
     - 20.5 to 54.8 %, 4 under
     - 33.4 to 60.5 %, pass
   * - M5Fil.h, M5Fil.k
     - 25 to 75 %
     - 27.1 to 54.0 %, pass
     - 32.0 to 58.2 %, pass

The lowest Activ windows are still those over the notch, 30.5 % at
(1800, 1600) and 33.3 % at (1800, 1800).

The rules on the fill shapes themselves were checked with the kit's decks
as well. The main deck's tables ``activfiller``, ``gatpolyfiller``,
``metalnfiller``, ``topmetal1filler`` and ``topmetal2filler`` on the whole
GDS (7.5 minutes) found nothing. The extra deck (``sg13g2_maximal.drc``)
holds the widths and spaces of the fill (AFil.a to AFil.i, GFil.a to GFil.j,
MnFil.a1, MnFil.b, MnFil.d, TMnFil.a, TMnFil.b, TMnFil.d), which read only
the fill layers, TRANS and PWell:block, and the layout has neither of the
last two. It found nothing on the fill layers alone. Every fill shape lies
on the 5 nm grid.

Sign-off DRC (``signoff run signoff/lichen_chip.toml --only drc -j 2``, 82
minutes) ran on the first version of this fill, whose tiles did not yet keep
the fill space at their edges. The GDS matched the database (``gds/wires``
and ``gds/cells`` pass), no density rule failed, and the route's own errors
were those of the f05a4a9 run (M2.b 375, M4.b 58, M3.b 52, M5.b 40, TM1.b 15,
M2.a, M3.a, V2.a). The extra rules found fill shapes too close or merged on
the tile lines and at the edge of the notch's corner, for example::

    fail rule/GFil.c: 481 of 'Min. GatPoly:filler space = 0.80' at (599.75, 2251.94) ...
    fail rule/M1Fil.b: 649 of 'Min. Metal1:filler space = 0.42' at (2406.50, 2399.83) ...
    fail rule/AFil.b: 13 of 'Min. Activ:filler space = 0.42' at (2554.15, 1367.85) ...

The gaps at the tile and corner edges remove them all, and the extra deck's
fill rules find nothing on the final fill. Sign-off did not run again on
the final fill.

What failed or went unchecked
-----------------------------

* Sign-off DRC ran on the first version of the fill only. On the final
  fill we ran the kit's density deck, the main deck's fill tables on the
  whole GDS and the extra deck on the fill layers alone, and counted the
  shapes off the 5 nm grid ourselves.
* Activ and GatPoly pass their global minimums by 1.5 and 1.9 points. Both
  rest on the filler cells, so a run with fewer fill cells in the rows (more
  logic or decap instead) moves them, and the figures must be read again on
  the next full run's GDS.
* LVS was not run on the filled GDS. The metal fill inside the pad cells is
  new and lies over their devices, floating and 0.42 um from their metal.
  Without it Metal2 stays at 34.2 % and four windows at the notch under
  25 %, so it cannot simply be left out.
* The strips between the notch and the pad ring still take no metal fill.
* The notch check gives the same GDS line before and after fill (Metal4,
  Via4, Metal5 and TopMetal2 of the routed layout at the notch's corner, from
  the old floorplan), and no fill shape lies inside the notch, so the fill
  adds nothing there.

Sign-off on the release layout
------------------------------

After the release run of e4fa399, its merged GDS (``6_merged.gds``) was
filled again with this fill in a copy of that run's build folder, at the
commit that carries this section, and the sign-off command ran its DRC
and LVS groups on the result (``signoff run signoff/lichen_chip.toml
--only drc,lvs -j 8``, 40 minutes)::

    fill: Activ, GatPoly: 1/22 5.3 %, 5/22 4.6 % of the die (13 s)
    fill: Metal1: 8/22 19.1 % of the die (70 s)
    fill: Metal2: 10/22 29.8 % of the die (56 s)

DRC kept only the unclean route's errors, exactly the release's: M2.a 13,
M2.b 419, M3.b 55, M4.b 40, M5.b 19 and TM1.b 6, 552 in all. The 39
density errors of the release (AFil.g, AFil.g2, M1.j, M1Fil.h, M2.j,
M2Fil.h, M3Fil.h, M4Fil.h) are gone, and no fill rule fires. LVS found
the same 70 shorts as the release (the route's), so the metal fill inside
the pad cells adds none. The notch and TopMetal2 spacing checks pass on
the refilled GDS. The fill took 3 min 29 s.

