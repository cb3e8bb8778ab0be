Decap by tile, before and after routing
=======================================

Decap must be at least 4% of the standard-cell area in every 100 um tile of
placed logic. The first decap step filled three quarters of every row gap
at global route and stopped the stage when a tile of logic had no decap at
all. That left the routed repair no room, and it once stopped global route
on a changed floorplan, where one tile (column 8, row 12) had no gap wide
enough for a decap cell::

    Error: global_route.tcl, 192 decap: tiles of logic without decap (column,row of 100 um): 8,12

The check only asked for some decap in each tile. Held to 4% of each tile's
own logic, the final database of the second full run (commit 2dc3af4, first
floorplan) fails it in spite of 77% decap overall::

    PASS decap area: 77.26% (64347 cells, 773256 of 1000830 um2 of standard cells other than fill and decap, limit 4%)
    FAIL decap tiles: 11 of 260 100 um tiles with placed logic hold decap under 4% of their logic, lowest 0.50%, lower left corners ['(1400, 500) 0.5%', '(1700, 1700) 0.8%', '(1300, 2000) 1.0%', '(1600, 1200) 1.5%']

Fix
---

``flow/decap.tcl`` now has two steps. ``place_decap`` runs at the end of
global route. Each tile of logic gets decap of 5% of its logic, spread over
its gaps one cell a gap a round, and never more than half of any gap. The
tiles that touch a 50 um strip beside an SRAM pin edge, or lie within 50 um
of an output pad's core-side driver, get half of their free sites. A tile
that its gaps cannot bring to 4% at half their width takes whole gaps, and
if that is still short, the movable cells of its rows are packed west one
row at a time, which merges the gaps, and decap goes into the merged gap.
The packed cells are rerouted incrementally. A tile that stays short is
reported and the stage goes on, so that the decap check fails on it rather
than the flow. ``add_routed_decap`` runs after the routed repair, before the
filler cells, and puts decap into every gap span that no signal Metal1 or
Via1 shape comes within 0.3 um of. It was later held to gaps among logic (run
record "Decap in routed gaps").

The check (``scripts/check_decap.py``) now holds every tile to 4% of its own
logic, with the tiles on the die's grid as the flow counts them. A new fault
case halves the decap of one tile and the check fails on ``decap tiles``.

Trials
------

``place_decap`` ran on ``5_1_grt.odb`` of the second full run with its decap
removed, two threads, in 5 s::

    decap: rows packed in 5 tiles without room: 10,5 11,5 13,20 14,5 16,12
    decap: 13645 cells, 153478 um2, 15.34 % of 1000830 um2 of standard cells, 260 tiles of logic (94 beside pin edges and pad drivers), lowest tile 2.98 %
    decap: WARNING 2 tiles of logic below 4.0 % decap (column,row of 100 um): 13,20 14,5

``check_placement`` passed afterwards. The two short tiles are 96% full of
logic (13,20 holds 9,605 um2 of logic and 409 um2 of free sites, mostly
gaps under 1.92 um), which is a fault of that placement, not of the decap
step.

.. list-table::
   :header-rows: 1

   * - Tiles of logic
     - Tiles
     - Decap share of free sites (median, max)
     - Decap share of logic (lowest, median)
   * - Beside pin edges and pad drivers
     - 94
     - 37%, 82%
     - 3.6%, 20.3%
   * - Elsewhere
     - 166
     - 6%, 71%
     - 3.0%, 5.1%

The highest shares of free sites are the packed tiles. The global route
stage itself, run from ``4_2_scan_hold.odb`` with the new step (two threads,
25 minutes), placed the same decap, packed the same five tiles and rerouted
them in its own session. Its timing matches the run's:

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Old decap
     - New decap
   * - Decap
     - 773,256 um2 (77.3%)
     - 153,478 um2 (15.3%)
   * - Worst setup slack, slow corner
     - -5.814 ns
     - -5.815 ns
   * - Setup TNS
     - -797.1 ns
     - -786.4 ns
   * - Worst hold slack, fast corner
     - -3.788 ns
     - -3.788 ns
   * - Tiles under 4% of their logic
     - 11
     - 2

 ``add_routed_decap``
ran on ``5_3_eco.odb`` of the same run, which still holds the old decap in
three quarters of every gap. In 9 s it added 28,276 cells (299,465 um2) in
the quarter gaps, and filler cells fell from 55,525 to 26,320.
``check_placement`` passed. No added cell lies within 0.18 um of a signal
Metal1 or Via1 shape, measured apart from the flow on the written database.

What was not run
----------------

No detailed route has run with the new decap, so the router's violations,
the routed repair's room and the final decap share are not known. The fill
densities on the merged GDS, which decap carries, have not been measured
with it.
