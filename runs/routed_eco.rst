Routed repair
=============

The routed repair stage (``flow/eco.tcl``, ``make eco``) takes the detailed
route and repairs what is left of slew, load, fanout, setup and hold, with
both corners loaded. Every net keeps the parasitics that the route stage
extracted, and the cells that the repair adds or resizes are the only ones
that move. The nets whose pins changed or moved lose their wires, the
incremental global router gives them new guides, and the detailed router
routes them with every other wire held as it is. The stage then extracts
the new route and reports timing on it.

The first full run of the stage was made on a copy of the second full
run's route (2dc3af4 files, 3,556 router violations over the macro rows,
the first floorplan) with ``make eco FLOW_THREADS=3`` and the Makefile's
``ROUTE_REPAIR_ITERS`` of 3. It took 81.5 minutes: about 7 for the repair
and legalization, 10 for the incremental global route and 58 for the four
rounds of the detailed router. The route is dirty, so the run is judged on
what it moves and repairs, not on its router count.

Legalization
------------

An earlier trial locked every cell that the repair had left alone and
stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 33 instances:
    [INFO DPL-0035]  u_core.g_layer\[1\].u_clusterer.window\[2\]$_DFF_PN0_
    [INFO DPL-0035]  wire5252
    [INFO DPL-0035]  max_cap5266
    [ERROR DPL-0036] Detailed placement failed.

The cause is the decap. The global route stage fills the west three
quarters of every gap between cells with decap, and decap is FIRM, so the
placer treats it as blockage. With the routed cells locked, a flop that
was sized up or a new buffer can only use the quarter gaps, and within the
placer's default reach (500 sites, 100 rows) some found no gap as wide as
themselves. A wider search only moved the failures (31 cells at 400 by
80 um).

The stage now removes decap where a cell needs room and lets the cell move
a bounded distance. Each try frees the decap that overlaps the cell, widened
by the cell's width and a margin on both sides and by some rows, for the
cells that the last try could not place, which it reads from the placer's
own report:

.. list-table::
   :header-rows: 1

   * - Try
     - Decap freed around each cell
     - Placer's reach (um)
     - Cells left unplaced
   * - 1
     - own row, one cell width each side
     - 20 x 8
     - 662 of 2,961
   * - 2
     - plus 5 um, one row above and below
     - 40 x 16
     - 249
   * - 3
     - plus 20 um, three rows above and below
     - 100 x 40
     - 37
   * - 4
     - as try 3
     - 240 x 378 (the default)
     - 0

::

    eco: 1406 cells added, 1555 resized
    eco: 120803 cells locked
    eco: 3979 decap cells removed, 44178.8 um2
    eco: legalization moved 2386 new or resized cells, at most 303.6 um, and 0 others
    eco: 5318 cells changed in master, place or pins, 9935 nets to route again

No cell that the repair left alone moved. The removed decap is 5.7% of the
773,256 um2 that the global route stage placed. A cell changes when its
master, place or the net on any of its pins changes, so the 821 cells whose
inputs the setup repair swapped and the loads that a new buffer took over
count too, and both the old and the new net of each such pin are routed
again.

Repair figures
--------------

Setup at the slow corner and hold at the fast corner, both corners loaded
in one session (all path groups). The hold figure of -3.90 ns is the
``seg_data`` output port, which every hold repair of the flow leaves out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, extracted
     - After repair, resizer's view
     - After the ECO route, extracted
   * - Setup WNS (ns)
     - -10.117
     - -4.868
     - -11.525
   * - Setup TNS (ns)
     - -1,672.7
     - -902.6
     - -48,916.9
   * - ``clk_core`` setup WNS (ns)
     - -10.117
     - not read
     - -8.193
   * - Hold WNS (ns)
     - -3.897
     - -3.897
     - -3.898
   * - Hold TNS (ns)
     - -483.6
     - -63.5
     - -65.1
   * - Slew, load, fanout misses
     - 1,113, 319, 31
     - 433, 146, 2
     - 473, 185, 2
   * - Router violations
     - 3,556
     - n/a
     - 18,132

The repair itself did what it reported: 119 buffers and 129 resized cells
in ``repair_design``, 1,725 sizings and 821 pin swaps in the setup repair
(-6.06 to -4.87 ns in its own view) and 1,287 hold buffers (-1.20 to
-0.035 ns). Hold and the slew misses held after the route. Setup did not,
and the worst paths show why. The hold repair had put delay cells into the
reset tree for the removal checks, and once routed they drove the tree's
wires::

     1    0.655    4.092    3.016    9.490 ^ hold13703/X (sg13g2_dlygate4sd3_1)
     5    0.790    4.956    5.511   15.001 ^ hold13738/X (sg13g2_dlygate4sd3_1)
    ...
                                   -11.525   slack (VIOLATED)

which cost recovery at thousands of flops (the TNS). In ``clk_core`` a
fanout buffer from ``repair_design`` drives 0.73 pF::

     8    0.728    4.573    2.976    8.935 ^ fanout13664/X (sg13g2_buf_1)

Both come from the parasitics. With the SPEF alone, a net that the repair
creates or changes has no parasitics at all (``EST-0027 no estimated
parasitics``), so the resizer sized its driver for pin loads only.

Fixes after the run
-------------------

* Placement estimates are made before the SPEF is read, so every net keeps
  its extracted parasitics and a new or changed net gets an estimate. The
  timing before repair is unchanged by it (-10.117 ns).
* The hold repair leaves the ``RESET_B`` and ``SET_B`` pins out. Removal
  at those pins is set by the clock tree stage's delay cells
  (`Reset synchronizers on short clock branches <reset_branch.rst>`_).
* With estimates the setup repair took a buffer out, and the incremental
  global router then stopped, since it cannot merge the routes of two
  detailed-routed nets::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
      eco: repair stopped (GRT-0703), the routed database is kept as it is

  The setup repair now runs with ``-skip_buffer_removal``.

The stage with these fixes was run once more on the same route and
stopped after legalization (a copy of the script with an exit there). The
setup repair took 9 minutes instead of 3, since every move now
re-estimates the nets that it touches::

    eco: after repair, changed nets estimated, setup WNS -4.308 ns TNS -244.8 ns (slow), hold WNS -3.899 ns TNS -375.9 ns (fast), 226 slew, 97 load and 2 fanout misses
    eco: 2073 cells added, 913 resized
    eco: 3925 decap cells removed, 43765.1 um2
    eco: legalization moved 2707 new or resized cells, at most 278.5 um, and 0 others
    eco: 283 cells moved more than 50 um

.. list-table::
   :header-rows: 1

   * - Repair step
     - First run (SPEF only)
     - With estimates for changed nets
   * - ``repair_design``
     - 119 buffers, 129 resized
     - 119 buffers, 118 resized
   * - Setup repair, WNS in its own view (ns)
     - -6.06 to -4.87
     - -5.95 to -2.68 (``seg_data[0]``)
   * - Setup repair, TNS (ns)
     - -1,198 to -805
     - -1,108 to -411
   * - Setup repair, cells
     - 1,725 resized, 821 pin swaps
     - 1,034 resized, 643 buffers, 273 pin swaps
   * - Hold repair
     - 1,287 buffers, -1.20 to -0.035 ns
     - 237 buffers, -1.18 to +0.050 ns
   * - Legalization, unplaced after tries 1 to 3
     - 662, 249, 37
     - 788, 274, 18
   * - Farthest move (um)
     - 303.6
     - 278.5

The hold TNS of -375.9 ns left after this repair is mostly removal at the
reset pins, which the hold repair no longer touches. The 18 cells that
needed the default reach were 6 flops sized up to ``sg13g2_sdfrbpq_2``, 8
buffers sized up to ``sg13g2_buf_8`` or ``sg13g2_buf_16``, 3 new
``sg13g2_buf_16`` and one hold cell. The farthest moves name the cause.
The flops sit in the dense block of ``u_window_read`` registers (x = 1,000
to 1,330 um, y = 570 to 990 um), where many neighbours grew at once, and
some hold cells were dropped at SRAM pins over the macros, off the rows::

    legalize: u_core.u_window_read.word_odd\[41\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_2) 278.5 um from 1123.2 585.9, on a row
    legalize: hold16717 (sg13g2_dlygate4sd3_1) 254.2 um from 1935.4 1920.2, off the rows
    legalize: hold15839 (sg13g2_dlygate4sd3_1) 185.0 um from 1397.2 1116.9, off the rows

Router violations
-----------------

Of the 18,132 violations after the ECO route, 17,872 lie in the 100 um
tiles of macro rows B, C and D, 91 in the channel between rows C and D and
169 elsewhere, against 3,545, 1 and 10 before. The detailed router treats
every net that still has wires as fixed in its first three rounds
(``RipUpMode::INCR``), so the 9,935 nets were routed round the old wiring,
and over the macro rows round its violations. Only the fourth round may
rip up old wires, and it took the count from 25,585 to 18,132:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
   * - Violations
     - 43,268
     - 25,413
     - 25,585
     - 18,132

The new floorplan routes no signal over a macro, and the count is to be
judged again on its route.

Antennas
--------

The route stage repairs antennas after detailed routing only on a clean
route, with one repair iteration, and routes again. We checked that this
is sound. ``repair_antennas`` runs the incremental global router around
its diode insertion, which destroys the wires of every net that it made
dirty and saves new guides for them, so the next ``detailed_route`` routes
exactly those nets. The loop re-reads the router's report before a second
repair, so a second repair only follows a route that is clean again. The
routed repair stage now does the same once after its own route. Neither
ran here, since neither route was clean: the ECO route left 387 nets over
the antenna ratio, against 288 before.

What was not checked
--------------------

* The fixes above ran only through legalization. No route has been made
  with them, so the setup figures after an ECO route with estimates for
  the new nets are not known.
* Removal at the reset pins (most of the -375.9 ns of hold TNS with both
  corners loaded) has not been compared with sign-off, which times one
  corner at a time.
* The run ended with its figures and the database written, and then
  failed, because the script was edited while OpenROAD was still reading
  it (``invalid command name "enna"`` past the end of the run's own
  script). Make then deleted ``5_3_eco.odb``.
* 18 to 37 cells needed the placer's default reach, and 283 moved more
  than 50 um, up to 278.5 um. Such moves lengthen the wires of the nets
  they drive. The new floorplan leaves about half of each tile's free
  sites without decap, which should keep them short.
* The antenna repair after a clean ECO route has not run.
