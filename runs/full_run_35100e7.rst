Full run of 35100e7: a clean route before the antenna repair
=============================================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran
on a clean clone of 35100e7 from 14:54, from synthesis to the merged GDS,
the sign-off command, the hand-off views and the project's own checks.
It is the first full run with the grid's stub fix (c1e9bda), no rail via
stacks under the notch's stripes (9316acf), the notch's top strip blocked
(5a8a4b3), two sites beside the densest channel bins at the global route
stage (f6862e4), the routed decap top-up (123214b) and the routed repair
in two passes (b3e7340), both passes with buffering. Trials ran beside
it on the other cores (eg0 to eg3, es, eu, eb, sw, fl1, fl2;
runs/detours.rst and runs/pad_side_timing.rst).

Stages
------

Times are the ends of the stages' logs in the run's clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to scan hold
     - 15:04
     - 587,138 um2 at synthesis; spares 4.37%; clock tree: 16 branches
       raised, plain registers' mean 2.587 ns, 24 delay cells ahead of
       the reset synchronizers; TNS -34.8 ns after the clock tree's
       repair
   * - global route
     - 15:35
     - 4,937 channel cells padded by one site, 26 dense bins (368 cells)
       by two; 0 edges over capacity in each of the three routes, wire
       length 5.664 m; TNS -99.8 ns after the first repair and -177.5 ns
       at the stage's end (753f5e7: -196.9 ns), worst clk_core -1.80 ns;
       decap 161,748 um2 (19.26% of the logic), lowest tile 5.00%
   * - detailed route
     - 16:18
     - 38,160 / 17,430 / 16,435 / 2,612 / 960 / 530 / 397 / 288 / 255 /
       247 / 69 / 60 violations in twelve rounds (753f5e7: 61), 145 nets
       over the antenna ratio
   * - routed repair, first pass
     - 17:12
     - kept: 60 to 0 router violations in sixteen rounds, then the
       antenna repair (251 diodes) and its route to 2 (below)
   * - routed repair, second pass
     - 18:12
     - dropped: its route left 93 violations against 2
   * - final stage, GDS, fill
     - 18:17
     - routed decap 569,263 um2 (18.90% to 67.30% of the logic), one
       tile topped up, lowest tile 5.83%; 91,836 filler cells
   * - sign-off
     - 19:00
     - below (DRC 44 min)
   * - views, own checks
     - 19:04
     - no stage built again; every own check passes (below)

Output of ``scripts/route_regions.py build/flow`` in the run's clone
(report N is written after round N + 1)::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      14709      2347      2331      1945      2279       174       306       274       163       109      4781
    5_2_route_drc.rpt-2.rpt      14250      2328      2541      2380      2206        67       251       248       152        91      3986
    5_2_route_drc.rpt-3.rpt       2612       484       544       334       990         0        97        67        10         5        81
    5_2_route_drc.rpt-4.rpt        960       123       127       116       515         0        47        17         0         3        12
    5_2_route_drc.rpt-5.rpt        530        47        67        75       284         0        47         7         0         3         0
    5_2_route_drc.rpt-6.rpt        397        29        54        10       260         0        41         0         0         3         0
    5_2_route_drc.rpt-7.rpt        288        11        42         2       189         0        41         0         0         3         0
    5_2_route_drc.rpt-8.rpt        255         1        36         2       172         0        41         0         0         3         0
    5_2_route_drc.rpt-9.rpt        247         1        33         2       167         0        41         0         0         3         0
    5_2_route_drc.rpt-10.rpt        69         1         3         2        61         0         0         0         0         2         0
    5_2_route_drc.rpt-11.rpt        60         1         2         2        55         0         0         0         0         0         0
    final                           60         1         2         2        55         0         0         0         0         0         0

Of the 60, 55 lie in channel 3 and none beside the notch (753f5e7: 4 on
the rail via stacks under its west stripes, which 9316acf left out); 46
are Metal2 shorts.

Routed repair
-------------

The first pass (with buffering)::

    eco: before repair, setup WNS -4.287 ns TNS -237.8 ns (slow), hold WNS -3.605 ns TNS -59.3 ns (fast), 191 slew, 99 load and 7 fanout misses
    eco: after repair, changed nets estimated, setup WNS -4.287 ns TNS -79.5 ns (slow), hold WNS -3.605 ns TNS -59.3 ns (fast), 38 slew, 80 load and 0 fanout misses
    eco: 308 cells added, 116 resized
    eco: 183 decap cells removed, 1834.4 um2
    eco: legalization moved 356 new or resized cells, at most 160.1 um, and 0 others
    eco: 943 cells changed in master, place or pins, 2443 nets to route again
    eco: router violations 60 before, 2 after, 29 nets over the antenna ratio
    eco: after the ECO route, extracted, setup WNS -4.363 ns TNS -372.0 ns (slow), hold WNS -3.625 ns TNS -59.6 ns (fast), 131 slew, 97 load and 9 fanout misses

Its route went 18,935 / 4,015 / 3,314 / 872 / 311 / 125 / 51 / 26 / 19 /
18 / 17 / 17 / 6 / 2 / 0: the first route of this floorplan with no
violation, at the fifteenth round. On that clean route the antenna check
found 159 nets; the repair put in 251 diodes, and the route of the nets
they join went 14,880 / 5,941 / 5,319 / 1,766 / 866 / 546 / 381 / 352 /
311 / 250 / 54 / 19 / 19 / 2 / 2 / 2, leaving two shorts with VDD: a
Metal2 short of layer 3's read address ``address_odd[5]`` at (1,545.1,
1,538.5) um in channel 3 and a Metal4 short of bank 1's
``group_zeros[0]`` at (563.0, 1,523.3) um in channel 0. 29 nets stayed
over the antenna ratio (the repair runs once). Setup on the extracted
route is again worse after the buffering repair than before it (TNS
-237.8 to -372.0 ns), as on 753f5e7's run (runs/detours.rst).

The second pass (with buffering, on the first's routed wires) resized 55
cells and added 69, touched 633 nets, and its route went 11,341 /
2,081 / ... / 100 / 93; the stage dropped it and kept the first pass's
database. Since this run the routed repair resizes instead of buffering
(e1ded8d; runs/detours.rst).

.. image:: routed_35100e7.png
   :width: 500

The final database, with the two router violations marked.

Sign-off
--------

::

    SIGNOFF OPEN lichen_chip (not signed off): 23 passed; open: routing, antenna, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every miss is on the pending list (signoff/pending), the first SIGNOFF
OPEN of the second floorplan.

runs/signoff_35100e7.rst has every check (generated in the run's clone by
``scripts/signoff_summary.py``); runs/signoff.csv is the run's
``--record`` output.

.. list-table::
   :header-rows: 1

   * - Group
     - 35100e7
     - 753f5e7
   * - drc
     - pass: 0 errors on the merged GDS
     - 0 errors (row removed)
   * - slack
     - open: setup -4.90 ns slow (347 endpoints, TNS -462.5 ns), the
       worst from layer 2's clusterer ``window[20]`` to bank 4's
       ``write_data[51]``; -0.66 ns typical (13 endpoints); tdo -4.28 ns
       (R6); overflow (D5); hold, recovery and removal met everywhere
     - open: setup -5.78 ns (384)
   * - routing
     - open: the 2 router shorts with VDD; the grid's VDD to VSS short is
       gone (c1e9bda)
     - open: 1 router short and the grid's VDD to VSS short
   * - lvs
     - open: 1 short joining VDD and the two nets of the router's shorts
     - open: 1 short
   * - antenna
     - open: 29 nets (the antenna repair ran for the first time)
     - open: 173 nets
   * - electrical
     - open: 275 slew and 108 load pins (slow), the worst loads the
       repair's own ``rebuffer9554`` (785 fF) and ``rebuffer9542``
     - open: 253 and 89
   * - clocks
     - open: clk_link port skew 0.84 ns at the overflow flag flop (D5)
     - open: 0.85 ns

Power 80.1 mW, IR drop 0.46%, wire length 4.84 m, hold slack 0.064 ns
(runs/signoff.csv).

Views: slow corner worst setup -5.055 ns and hold +0.228 ns under the
model's SDC, typical -1.993 and +0.125 ns, fast -1.038 and +0.030 ns.

Own checks (``make signoff``'s scripts/checks.mk on build/flow/6_final.odb
and 6_final.gds), every one passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - spares
     - 3.97% (33,624 of 845,913 um2), farthest flop 139.7 um
   * - decap
     - 0 of 275 tiles of logic under 4%, lowest 5.83% (one tile topped up
       by the final stage, 123214b); area 67.30%
   * - TopMetal2 spacing
     - 0 places beside 169 wide parts
   * - notch
     - 0 cells, straps or signal wires in the notch, 0 of 57 GDS layers
       drawn there (5a8a4b3)
   * - utilization
     - 51.09% (845,913 um2 of cells, 841,711 um2 of macros, core outside
       the notch 3,303,350 um2)
   * - BSDL
     - 39 of 39 cells
   * - scan shift
     - 16 of 16 chains, 0 wrong bits
   * - four-state
     - pass
   * - clock slew
     - pass
