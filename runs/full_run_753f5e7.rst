Full run of 753f5e7: the routed repair kept, one router violation
===================================================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran
on a clean clone of 2a7bb0f from 09:14 to 13:08 (3 h 54 min), from
synthesis to the merged GDS, the sign-off command, the hand-off views and
the project's own checks.
At 09:56, during the global route stage, the clone was moved to 753f5e7,
which changes only the routed repair: its route takes sixteen rounds
instead of four (flow/eco.tcl's own bound, ``ECO_ROUTE_ITERS`` 15 in the
Makefile, and the README). No stage before the routed repair reads those
files, so the run is a run of 753f5e7; the routed repair read 753f5e7's
flow/eco.tcl, whose bound was the 15 that 753f5e7's Makefile gives, and
the sign-off report names 753f5e7's checkout ("The run's 36 input files
equal those of this checkout"). It is the first full run without diodes
at the SRAM pins (dc7910b), with the channel cells padded and the
corridor stripes below the band (df5fc58), and the first whose routed
repair was kept. Trials ran beside it on the other cores (me12, me12b,
me2p, t2, ns, fe2; runs/route_corridor.rst).

The make process had read 2a7bb0f's Makefile, but ``make signoff`` starts
a new make for the views and each own check, and that one read 753f5e7's:
its stamp for the routed repair names the new bound ("rounds 15" against
"rounds 3"), so it built the routed repair, the final stage and the GDS a
second time after the sign-off command had ended, and the views and own
checks ran on that second build (below, "Second build").

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to scan hold
     - 18 min
     - 35,406 cells at synthesis; clock tree: 17 branches raised, plain
       registers' mean 2.622 ns, 23 delay cells ahead of the reset
       synchronizers; scan hold 83 buffers
   * - global route
     - 15 min
     - 4,865 channel cells padded by one site, 391 Metal2 and 48 Metal5
       and Metal3 stripes for the global routes; 0 edges over capacity in
       each of the three routes, wire length 5.622 m; worst setup
       -4.36 ns (tdo), TNS -80.3 ns after the first repair and -196.9 ns
       at the stage's end; decap 160,251 um2 (19.2% of the logic), lowest
       tile 5.00%
   * - detailed route
     - 55 min
     - 37,342 / 17,232 / 16,657 / 3,189 / 1,531 / 986 / 770 / 517 / 386 /
       280 / 123 / 61 violations in twelve rounds (3ad5873: 194), 155 nets
       over the antenna ratio
   * - routed repair
     - 26 min
     - kept (below): 61 to 1 router violation
   * - final stage, GDS
     - 6 min
     - routed decap 568,501 um2 (decap 18.9% to 67.9% of the logic),
       lowest tile 0.00% (below), 92,042 filler cells
   * - sign-off
     - 68 min
     - below
   * - views, own checks
     - 46 min
     - after a second build of the routed repair (below, "Second
       build"); two own checks fail (decap, notch)

Output of ``scripts/route_regions.py build/flow`` in the run's clone
(report N is written after round N + 1)::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      14927      2110      2547      2248      2184       150       280       239       291        98      4780
    5_2_route_drc.rpt-2.rpt      14533      2022      2538      2571      2560        64       232       192       213        77      4064
    5_2_route_drc.rpt-3.rpt       3189       466       567       382      1436         0        79         6        12       121       120
    5_2_route_drc.rpt-4.rpt       1531       117       195       194       856         0        78         0         0        69        22
    5_2_route_drc.rpt-5.rpt        986         4        96        83       730         0         1         1         0        64         7
    5_2_route_drc.rpt-6.rpt        770         3        59        60       580         0         0         0         0        61         7
    5_2_route_drc.rpt-7.rpt        517         2        12         3       433         0         0         0         1        59         7
    5_2_route_drc.rpt-8.rpt        386         1        12         1       307         0         0         0         0        59         6
    5_2_route_drc.rpt-9.rpt        280         1         9         0       232         0         0         0         0        33         5
    5_2_route_drc.rpt-10.rpt       123         0         2         0       103         0         0         0         0        17         1
    5_2_route_drc.rpt-11.rpt        61         0         1         0        56         0         0         0         0         4         0

Of the 61, 56 lie in channel 3, 42 of them in the 16 um (48 to 64 um
from its west edge) that hold its densest bins of signal pins (0.22 to
0.26 pins per um2 in 8 by 24 um bins); 4 lie on the via stacks from the
notch's west stripes to the rails, beside the notch's south-west corner
(as ms12's 23 did), and 1 at channel 1's foot.

.. image:: routed_753f5e7_channel3.png
   :width: 350

Channel 3 after the route stage, x 1,490 to 1,630 um and y 1,440 to
1,660 um, with the route's violations in red.

.. image:: routed_753f5e7_notch.png
   :width: 300

Beside the notch's south-west corner, x 1,700 to 1,790 um and y 1,720 to
1,790 um: the two 10 um TopMetal1 stripes along the notch's west edge
(orange) with their via stacks to the rails (green), the TopMetal2
stripes (purple) and the route's 4 violations there.

Routed repair
-------------

::

    eco: before repair, setup WNS -4.288 ns TNS -263.5 ns (slow), hold WNS -3.654 ns TNS -60.3 ns (fast), 157 slew, 87 load and 10 fanout misses
    eco: after repair, changed nets estimated, setup WNS -4.288 ns TNS -53.9 ns (slow), hold WNS -3.654 ns TNS -60.0 ns (fast), 26 slew, 66 load and 0 fanout misses
    eco: 256 cells added, 140 resized
    eco: 199 decap cells removed, 2059.3 um2
    eco: legalization moved 306 new or resized cells, at most 149.1 um, and 0 others
    eco: 998 cells changed in master, place or pins, 2252 nets to route again
    eco: router violations 61 before, 1 after, 173 nets over the antenna ratio
    eco: after the ECO route, extracted, setup WNS -4.659 ns TNS -326.0 ns (slow), hold WNS -3.655 ns TNS -60.0 ns (fast), 120 slew, 79 load and 0 fanout misses

Its route went 16,046 / 3,066 / 2,832 / 795 / 344 / 171 / 138 / 86 / 48 /
44 / 19 / 15 / 15 / 1 / 1 / 1. The one left is a Metal3 short of net7838
with VSS at (1,739.0, 1,753.9) um, on the rail via stack under the
notch's VSS stripe. The antenna repair did not run (it runs only on a
clean route). As on ms12 (runs/route_corridor.rst), setup on the extracted
route is worse after the repair than before it: the repair places its
buffers on wire estimates, and some of their nets detour round the
channel mouths once routed. The worst hold figure is the seg outputs'
with two corners loaded (not real; sign-off times one corner at a time).

.. image:: routed_753f5e7.png
   :width: 500

The routed repair's database with its one router violation.

Sign-off
--------

::

    SIGNOFF FAIL lichen_chip (not signed off): 22 passed; failed: drc, slack; open: routing, antenna, lvs, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff_753f5e7.rst has every check (generated in the run's clone by
``scripts/signoff_summary.py``); runs/signoff.csv is the run's
``--record`` output.

.. list-table::
   :header-rows: 1

   * - Group
     - 753f5e7
     - 3ad5873
   * - drc
     - fail only because the pending row found nothing to cover: sign-off
       DRC finds no error on the merged GDS; the row is removed
     - open: 42 (M2.b 34, M3.b 7, V2.b 1)
   * - slack
     - fail only because the hold row found nothing to cover: hold,
       recovery and removal are met in every mode and corner; the row is
       removed. Open: setup -5.78 ns slow (384 endpoints, TNS -434 ns),
       the worst from the MBIST sequencing register to layer 1's op_data
       register, -0.75 ns typical (5 endpoints); tdo -4.28 ns (R6);
       overflow (D5)
     - open: setup -2.18 ns (399), hold at six scan inputs up to
       0.062 ns (fast) and hit_data[14] 0.43 ns (slow, scan modes)
   * - routing
     - open: 1 router violation (Metal3 short with VSS), and a VDD to VSS
       short on TopMetal1 at (1,695.8, 345.4) um in the grid (below)
     - open: 52 shorts, 188 rule markers
   * - lvs
     - open: 1 short joining VDD, VSS and net7838
     - open: 20 shorts
   * - antenna
     - open: 173 nets
     - open: 165 nets
   * - electrical
     - open: 253 slew and 89 load pins (slow), among them the repair's own
       buffers on detoured nets (fanout8691 at 1,075 fF)
     - open: 304 and 95
   * - clocks
     - open: clk_link port skew 0.85 ns at the overflow flag flop (D5);
       clk_core meets it everywhere
     - fail (stale clock slew row); clk_link 0.84 ns

Power 79.6 mW, IR drop 0.48%, wire length 4.77 m; sign-off's
``utilisation_pct`` 53.6 (837,861 um2 of standard cells other than decap
and filler and 1,050,962 um2 of macros over the core's 3,524,174 um2).

The grid's VDD to VSS short
---------------------------

With the route down to one violation, sign-off's routing check shows a
second short that is not the router's: VDD to VSS on TopMetal1 at
(1,695.8, 345.4) um. The grid stage's TopMetal1 stub from the inner
(VSS) ring to the south VSS pad at x 1,692 um spans x 1,687 to 1,697 um
from y 300 to 357.88 um, and pdngen's VDD strap at x 1,694.6 to
1,698.6 um runs on TopMetal1 from the outer (VDD) ring at y 332.88 um up
through the core: they overlap over 2.4 by 25 um. The same grid was drawn
in every run since the pad stubs; the LVS short "VDD with VSS" that each
of them listed first is this one, which the pending LVS row had put down
to the router's shorts. c1e9bda ends such a strap 5 um short of the stub
and removes its via to the outer ring there (it keeps its vias to every
TopMetal2 strap it crosses), and the grid stage now stops if any VDD and
VSS shape overlap on TopMetal1 or TopMetal2 outside the core. On this
run's floorplan database (trial pd2) the new check finds 3 overlaps on
the old grid and none on the new one, and both nets stay whole.

Routed decap in a lone tile
---------------------------

The routed repair legalized one of its buffers (wire8662, buf_4) alone in
the 100 um tile at (2,000, 1,600) um, which had held no logic at the
global route stage and so no decap. The routed decap step fills only
spans of up to 20 um beside logic, and this buffer stood among longer
ones, so the tile ended with no decap: the final stage's log says
"lowest tile 0.00 % to 0.00 %", and scripts/check_decap.py fails it
(1 of 274 tiles under 4%). 123214b tops every tile of logic that is
still under 5% up in its longer spans; the final stage of main on this
run's routed repair database (trial fd, 2 threads) adds one cell there
and the check passes (lowest tile 5.83%).

Second build
------------

The views' make rebuilt the routed repair from 12:22 to 13:00 (8
threads, beside trials): its log repeats the first build's ``eco:``
lines exactly, its router report is byte for byte the same, and its
database has the same content, so the final stage's stamp, which hashes
its inputs, did not change and the final database and the GDS were not
built again. The views and the own checks therefore ran on the signed-off
final database and GDS. (The release run's repeat in 2d09120's time was
a stamp date; here it was the clone's move to 753f5e7, and make's
content stamps kept it to the one stage.)

Views: slow corner worst setup -5.855 ns and hold +0.090 ns under the
model's SDC, typical -1.993 and +0.096 ns, fast -1.038 and +0.024 ns.

Own checks (``make signoff``'s scripts/checks.mk on build/flow/6_final.odb
and 6_final.gds):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - spares
     - pass: 4.04% (33,829 of 837,861 um2), farthest flop 139.7 um
   * - decap
     - fail: 1 of 274 tiles of logic under 4% (the tile at (2,000,
       1,600) um, 0%; above, fixed in 123214b); area 67.85%
   * - TopMetal2 spacing
     - pass: 0 places beside 169 wide parts
   * - notch
     - fail: 10 signal wire shapes of net8641 in the notch, and 5 GDS
       layers drawn there at its north-east corner (below)
   * - utilization
     - pass: 50.84% (837,861 um2 of cells, 841,711 um2 of macros, core
       outside the notch 3,303,350 um2)
   * - BSDL
     - pass: 39 of 39 cells
   * - scan shift
     - pass: 16 of 16 chains, 0 wrong bits
   * - four-state
     - pass
   * - clock slew
     - pass

The notch's north-east corner
-----------------------------

net8641 joins the routed repair's buffer wire8642 at (1,236.0, 1,515.8)
um to layer 3's read address register address_odd[3] in channel 3 at
(1,576.8, 1,859.8) um. The repair's route took it east to the core's
east edge, north outside the core, through the 5 um strip along the top
of the notch east of the analog block (the lower metals are blocked over
the notch only up to 5 um below the core edge, so that the block's north
pins can be reached) and west along the top of the die to channel 3.
5a8a4b3 blocks that strip but for 10 um either side of each of the
block's north pins.
