Decap in routed gaps
====================

Decap goes in twice. The global route stage places at least 4% of each
100 um tile's logic and leaves about half of every gap for the routed
repair. After that repair, the final stage puts more decap into the gaps
that are clear of Metal1 and Via1, and filler into the rest. The second
step had been switched off (b4ab239) for two faults seen on the full run of
f05a4a9: it flooded the core, and it hung on a database from which the
routed repair had removed cells. Both were taken up again on copies of the
release run's databases (e4fa399, whose ECO was dropped, so that
``5_3_eco.odb`` is the routed database) and of the ECO output of f05a4a9
(``5_3_eco_f05a4a9.odb``, 482 decap cells removed), at 3 threads.

Flooded core
------------

The old step took every free span of every row. On the release database it
added 96,242 cells, and ``check_placement`` failed on 633 of them, all in
the rows that run under the hard blockage of the west routing margin::

    decap: 96242 cells, 1158507 um2 added in routed gaps; decap 1314531 um2, 141.31 % of 930265 um2 of standard cells
    [WARNING DPL-0004] Placed in rows check failed (633).

A gap now takes decap only where it lies among placed logic:

* it is a free span of a row with a standard cell at one end at least,
  so that rows with no cell at all are left out,
* the span is at most 20 um long (``decap_gap_limit``), since a longer
  one is an empty stretch of the row,
* the span lies in a 100 um tile that holds logic, on the grid that
  ``scripts/check_decap.py`` uses,
* the cells keep clear of the hard placement blockages (the notch and the
  west routing margin), and of every signal Metal1 and Via1 shape and
  every signal pin of a standard cell, each grown by 0.3 um.

Spans that fail these rules go to filler. The Metal1 spacing is 0.18 um
(M1.b), so the 0.3 um margin is meant to leave the routing's DRC as it
was. On the release's
routed database no signal Metal1 or Via1 shape has its centre outside a
standard cell, so the margin mostly trims gap ends beside pins. Without
the keep-out boxes the same rules would have added 1,872 more cells
(35,168). After the step no Metal1 shape of any of the 46,829 decap cells
lies within 0.18 um of a signal Metal1 or Via1 shape, but that count was
also 0 without the keep-out boxes, so it shows only that the router keeps
Metal1 inside the cells here.

Hang after the routed repair
----------------------------

The hang is not in the name lookup. Every run below creates unplaced
``sg13g2_decap_4`` instances in a loop after ``read_db``:

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - release, routed (67,770 instances)
     - 100,000 created in under a second
   * - f05a4a9, routed, 482 decap cells destroyed first as ``free_room`` does
     - 100,000 created
   * - f05a4a9, ECO output (66,507 instances)
     - hangs creating the 81,920th instance, with names ``decap_N``,
       ``filler_N`` or ``zzN`` alike
   * - f05a4a9, ECO output, ``filler_placement`` only
     - no result in 300 s, where the routed database takes 113,842
       filler cells in about a second
   * - f05a4a9, ECO output, written to DEF and read into a fresh database
     - 113,885 filler cells in 0.5 s

A stack sample of the hung process ends in
``odb::dbHashTable<odb::_dbInst>::find``. The point depends only on the
count, which is where odb's instance name table grows, so the table that
the ECO stage wrote was corrupt. The ECO stage was run again on a copy of
f05a4a9's routed database, with the database written after each step. It
was sound after the setup and hold repair and corrupt after legalization.
There, every routed cell is set to LOCKED and its status is put back
afterwards through the handles kept in a list, but ``free_room`` has
destroyed some of those cells (decap) in between. The smallest case takes
one decap cell of the release's routed database::

    $inst setPlacementStatus LOCKED
    odb::dbInst_destroy $inst
    $inst setPlacementStatus FIRM

After these three lines, creating 100,000 instances hangs at the 81,920th.
Without the last line they go in in 0.4 s.

``flow/eco.tcl`` now keeps the names of the locked cells and finds each
again before setting its status back, skipping the destroyed ones. Run
again on f05a4a9's route, the legalization gave the same figures as
before (482 decap cells removed, 579 cells moved) and its database took
100,000 new instances in 0.4 s and 113,885 filler cells.

Databases written by the ECO stage before this fix (such as f05a4a9's)
keep the corrupt table. While the fix was being traced, the final stage
read ``5_3_eco.odb`` into a scratch database, wrote it to DEF and read that
DEF into the main database, which builds a fresh table. DEF leaves out the dont-touch marks
(1,703 instances and 17 nets in the release) and the nine supply
connection rules, which are copied over by name. The rebuilt release
database has the same instances, nets, pins, rows, blockages, placement
states and wire length as the original, and the Verilog netlist of its
54,237 instances other than decap and filler is the same as that of the
release's ``6_final.odb``. The whole final stage on the ECO output of
f05a4a9 now ends in 22 s::

    final: 66507 instances read through DEF, 1762 instances and 17 nets dont-touch, 9 supply rules
    decap: 33438 cells, 376925 um2 added in routed gaps among logic (4359 gap pieces left to filler)
    [INFO DPL-0001] Placed 85514 filler instances.

The same script with a plain ``read_db`` gave no ``decap:`` line in 300 s.
With the ECO stage fixed, its databases no longer need this, so the final
stage reads ``5_3_eco.odb`` directly again. An ECO database written before
the fix has to be rebuilt through DEF by hand, as above.

Release database
----------------

The final stage (``flow/final.tcl``) on the release's ``5_3_eco.odb``::

    decap: 33296 cells, 374828 um2 added in routed gaps among logic (4361 gap pieces left to filler)
    decap: 156024 um2 before, 530852 um2 after, 16.77 % to 57.06 % of 930265 um2 of standard cells, lowest tile 0.00 % to 0.00 %
    [INFO DPL-0001] Placed 85362 filler instances.

``check_placement`` passes. All the new cells lie in tiles of logic, none
in the notch or the west margin. The global Activ, GatPoly and Metal1
coverage (drawn and fill, of the die) was measured with KLayout on GDS
files built with the current ``flow/gds.py`` and ``flow/fill.py``, before
from the release's ``6_final.def``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release final
     - With routed decap
   * - Decap cells
     - 13,533
     - 46,829 (33,296 added)
   * - Decap area
     - 156,024 um2, 16.77 %
     - 530,852 um2, 57.06 %
   * - Lowest tile of logic
     - 0.00 %
     - 0.00 %
   * - Tiles of logic under 4 %
     - 13 of 278
     - 13 of 278
   * - Filler cells
     - 113,477
     - 85,362
   * - Utilization (decap not counted)
     - 53.64 %
     - 53.64 %
   * - Activ, GatPoly, Metal1 of the die
     - 36.52 %, 16.89 %, 46.97 %
     - 37.26 %, 17.10 %, 47.72 %

From the checks::

    FAIL decap tiles: 13 of 278 100 um tiles with placed logic hold decap under 4% of their logic, lowest 0.00%, lower left corners ['(900, 1600) 0.0%', '(900, 1700) 0.0%', '(1100, 1600) 0.0%', '(1100, 1900) 0.0%']
    FAIL utilization: 53.64% (53889 standard cells 930265 um2, 9 macros 841711 um2, core outside the notch 3303350 um2, limit 52%; decap 530852 um2 not counted)

Both failures are as in the release. The 13 tiles (columns 9 and 11 in
the channels of layers 1 and 2, and tiles 15,22 and 20,6) are full: each
has at most 102 um2 of free row, less than 4% of its logic, and the routed
step added nothing to them, since what is left there lies within 0.3 um of
a pin or is narrower than a ``sg13g2_decap_4``. They are for the global
route stage. Over all 278 tiles of logic the median decap share went from
5.1% to 49.5%.

Sign-off DRC and LVS
--------------------

The sign-off command ran its DRC and LVS groups on that GDS (routed decap,
the current fill, in a build folder of its own, ``signoff run
signoff/lichen_chip.toml --only drc,lvs -j 6``, 56 minutes)::

    OPEN  lvs          28 of 29 items passed, 939 s
    OPEN  drc          3 of 9 items passed, 2434 s

DRC found exactly the release route's 552 errors (M2.a 13, M2.b 419, M3.b
55, M4.b 40, M5.b 19, TM1.b 6) and nothing else, so neither the new decap
nor the density limits add an error. LVS found the same 70 shorts as the
release, all from the unclean route.

Not checked
-----------

The fixed ECO stage was run only up to its legalization, not through its
route. No full run has built the routed decap yet.
