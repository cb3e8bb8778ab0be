Full run of 3ad5873: the route at 194
=====================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran
on a clean clone of 3ad5873 from 03:38 to 07:47 (4 h 9 min), from
synthesis to the merged GDS, the sign-off command, the hand-off views and
the project's own checks, with no input file of the clone changed. Trials
ran beside it on the other cores (nd, pd and ms in the run record "The
corridor below the band"), so its stage times are longer than db4f87b's.
It is the first full run with the core reset synchronizer's lead of 0.1 ns
(0ef9af7), the TopMetal2 keep-off (1a46528), the clock zone behind the
two-port macro (0c9fc04) and the extraction gates at the channels' mouths
lowered (59916c2). It still places the 4,173 diodes at the SRAM pins that
dc7910b has since removed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to scan hold
     - 15 min
     - clock tree stage: clk_core 8 levels, 1,242 buffers, 184 clock
       gates; core synchronizer at 2.500 ns against the registers' mean
       of 2.675 ns, removal at the synchronizers +0.18 to +0.43 ns with
       1.31 to 3.73 ns of their bounds left; SRAM offsets 1.25 to
       1.38 ns; 651 hold buffers; scan hold 112 buffers
   * - global route
     - 41 min
     - 0 edges over capacity in each of the three routes, wire length
       5.640 m; worst setup -4.36 ns (tdo), clk_core -1.40 ns (layer 1's
       held_even[41] to the window reader's entry_seed_offset[1]), TNS
       -109 ns; decap 160,645 um2 (18.7% of the logic), lowest tile 5.00%
   * - detailed route
     - 1 h 49 min
     - 41,995 / 22,060 / 21,286 / 5,297 / 2,729 / 1,907 / 1,290 / 1,107 /
       901 / 711 / 246 / 194 violations in twelve rounds (db4f87b: 688
       after twelve), 165 nets over the antenna ratio
   * - routed repair
     - 18 min
     - dropped (below)
   * - final stage, GDS
     - 5 min
     - routed decap 565,400 um2 (decap 18.7% to 65.9% of the logic,
       lowest tile 5.83%), 88,533 filler cells
   * - sign-off
     - 54 min
     - below
   * - views, own checks
     - 6 min
     - every own check passes (below)

Output of ``scripts/route_regions.py build/flow`` in the run's clone::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      15652      1921      2741      3063      2152       180       459       503       368       182      4083
    5_2_route_drc.rpt-2.rpt      15425      2156      2669      2800      3180        85       521       409       339        43      3223
    5_2_route_drc.rpt-3.rpt       5297       741      1036       867      1907         1       239       219        22        92       173
    5_2_route_drc.rpt-4.rpt       2729       139       529       394      1202         0       194       179         6        52        34
    5_2_route_drc.rpt-5.rpt       1907        52       320       246       914         0       194       106         6        52        17
    5_2_route_drc.rpt-6.rpt       1290        27       182       188       580         0       188        67         2        44        12
    5_2_route_drc.rpt-7.rpt       1107        16       116       150       524         0       186        67         2        44         2
    5_2_route_drc.rpt-8.rpt        901        16        91        56       447         0       186        67         2        34         2
    5_2_route_drc.rpt-9.rpt        711        16        54        51       302         0       183        67         2        34         2
    5_2_route_drc.rpt-10.rpt       246        11        16        10       187         0         8         0         2        11         1
    5_2_route_drc.rpt-11.rpt       194         7         7         4       164         0         5         0         0         6         1

Channel 3's mouth, which kept 371 of db4f87b's final 688, is clean from
the fourth round on. Channel 1's mouth held 183 to 194 from the fifth
round to the tenth and then fell to 5. 164 of the 194 are in channel 3,
in the middle columns between its two TopMetal1 straps (x 1,558 to
1,582 um), mostly Metal2 shorts:

.. image:: routed_3ad5873.png
   :width: 500

The routed database of 3ad5873 with the router's 194 violations in red.

.. image:: routed_3ad5873_channel3.png
   :width: 350

Channel 3 between banks 6 and 7, x 1,490 to 1,630 um and y 1,440 to
1,660 um, with the TopMetal1 straps (orange) and the TopMetal2 straps
(purple).

Routed repair
-------------

::

    eco: before repair, setup WNS -4.287 ns TNS -151.2 ns (slow), hold WNS -3.613 ns TNS -60.2 ns (fast), 124 slew, 100 load and 6 fanout misses
    eco: after repair, changed nets estimated, setup WNS -4.287 ns TNS -55.2 ns (slow), hold WNS -3.613 ns TNS -59.5 ns (fast), 24 slew, 81 load and 0 fanout misses
    eco: 994 cells changed in master, place or pins, 2497 nets to route again
    eco: router violations 194 before, 1213 after, 179 nets over the antenna ratio
    eco: dropped, the ECO route left more violations than it found; the routed database is kept as it is

Its route went 15,970 / 3,760 / 3,201 / 1,213 in four rounds. The worst
setup figure is tdo's and the worst hold figure the seg outputs' with two
corners loaded (not real; sign-off times one corner at a time).

Sign-off
--------

::

    SIGNOFF FAIL lichen_chip (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff_3ad5873.rst has every check (generated in the run's clone by
``scripts/signoff_summary.py``); runs/signoff.csv is the run's
``--record`` output.

.. list-table::
   :header-rows: 1

   * - Group
     - 3ad5873
     - db4f87b
   * - clocks
     - fail only because the pending row for clock pin slew found nothing
       to cover: the two MBIST compare registers behind the two-port
       macro now have local leaf nets (0c9fc04) and every clock pin meets
       150 ps; the row is removed. clk_core's port skew passes in every
       mode and corner (the synchronizer's lead of 0.1 ns, 0ef9af7);
       clk_link 0.84 ns at the overflow flag flop (D5)
     - fail: clock pin slew 190 ps at two registers; port skew clk_core
       0.53 ns, clk_link 0.83 ns
   * - slack
     - open: setup -2.18 ns slow (399 endpoints, TNS -248 ns, layer 1's
       clusterer window register to its carry_phase register); tdo
       -4.28 ns (R6); overflow -0.11 ns (D5); hold at six scan inputs
       (SCD) up to 0.062 ns at the fast corner in every mode, and
       hit_data[14] to layer 0's held_even[0] scan input by 0.43 ns in
       the scan modes at the slow corner. Recovery and removal met
       everywhere (worst removal +0.018 ns at the west link synchronizer,
       fast)
     - fail (stale recovery and removal rows); setup -3.71 ns (549),
       hold 0.004 ns at one scan input
   * - routing
     - open: 52 shorts, 188 rule markers
     - open: 240 shorts, 660 markers
   * - lvs
     - open: 20 shorts
     - open: 28 shorts
   * - drc
     - open: 42 (M2.b 34, M3.b 7, V2.b 1), all the route's; no density or
       fill error
     - open: 85
   * - antenna
     - open: 165 nets
     - open: 188 nets
   * - electrical
     - open: 304 slew and 95 load pins at the slow corner, none over slew
       at the fast corner
     - open: 357 and 99
   * - power, ir
     - pass: 79.5 mW
     - pass: 79.5 mW

The 22 passing groups are lock, design, size, structure, placement,
crossings, equiv, bench, grid, parasitics, corners, power, coverage,
macros, constrained, exceptions, sdc, gatesim, rtl, ir, mutants and goals.

Own checks
----------

All pass on the run's final database, GDS and netlist: utilization 51.46%
(limit 52%), spares (1,956 cells in 163 groups, 3.89%), decap (65.89%,
lowest tile 5.83%), TopMetal2 spacing (0 places), notch (6 of 6), BSDL
(39 cells), scan shift (16 of 16 chains, 0 wrong bits) and the four-state
simulation of the final netlist.
