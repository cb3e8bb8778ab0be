The corridor below the band
===========================

After the diodes at the SRAM pins went (run record "Diodes at the SRAM
pins"), nd's route still left a cluster at channel 1's mouth and the
middle columns of channel 3. Two causes were read on nd's databases and
one change tried for each, each from fp35's scan hold database (the same
netlist, placement and clock tree as nd), then both together.

What the databases show
-----------------------

* Channel 1's mouth: 224 of nd's final 388 violations lie in about 25 by
  40 um below bank 3's south-west corner (x 905 to 930 um, y 1,415 to
  1,452 um), shorts on every layer from Metal2 to Metal5 (Metal5 88,
  Metal3 68, Metal4 53, Metal2 43 after round 9), with 11 cells in that
  box and no supply shape or blockage besides the Metal1 rails. The count
  stayed at 277 from the fifth round to the tenth. A count of the global
  route's guides per 7.2 um gcell on nd's global route database shows why: every wire from a channel to the search region
  turns east or west just below the band's foot, and from y 1,375 to
  1,447 um Metal5 carries 15 to 17 nets per gcell against its 17 tracks
  (pitch 0.42 um) along the whole band from x 900 to 1,700 um, while
  below y 1,310 um it carries 0 to 3. Metal3 carries 13 to 20 there. The
  global route reports no edge over capacity because the layers above
  Metal3 keep their full capacity, but the turns have no free track left.
* Channel 3's middle columns: nd's channel 3 between the foot and 207 um
  up had 145 cells with 439 signal pins in the 8 um column 56 to 64 um
  from its west macro edge (86% of the column's area) and 3 cells in the
  column 40 to 48 um; the gates are layer 3's clusterer window logic on
  the banks' read data (``window``, ``bank_dout``, ``even_word``,
  ``group_hits`` nets). The router's Metal2 shorts follow that column.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (global route stage)
     - Global route stage
     - Router after rounds 4, 5 and 6
   * - nd (6 threads)
     - no diodes at the SRAM pins
     - TNS -109.5 ns, clk_core -1.42 ns, 5.541 m
     - 3,808 / 2,114 / 1,234
   * - pd (2 threads to the route, then 4)
     - nd, and every cell in a channel keeps one site free on each side
       for the stage's legalizations (5,040 cells; 18,172 um of
       displacement, at most 33 um), lifted before the placement check
       and the decap
     - TNS -59.0 ns, clk_core -1.73 ns, 5.569 m
     - 3,865 / 1,900 / 1,309
   * - ms (2 threads to the route, then 4)
     - pd, and stripes that only the stage's global routes see keep 3 of
       every 10 Metal5 tracks and 2 of every 10 Metal3 tracks back in the
       100 um below the band (48 stripes)
     - TNS -132.0 ns, clk_core -1.72 ns, 5.611 m, 0 edges over capacity
     - 3,110 / 1,264 / 776

pd alone is no better than nd after six rounds (1,309 against 1,234),
though better after five; ms, with the corridor stripes as well, ends the
six rounds at 776, with 19 at the channels' mouths against nd's 377 and
pd's 376. Both changes are kept as tested together in ms (the stripes'
share without the padding is not measured here). They cost setup on the
global route's estimates: the worst clk_core path goes from -1.42 to
-1.72 ns (ms: layer 3's clusterer window register to bank 7's
write_data[28]), while TNS is -132 against -109.5 ns.

``scripts/route_regions.py`` on pd's build folder::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-2.rpt      14537      2082      2607      1926      2599       128       593       382       389       103      3728
    5_2_route_drc.rpt-3.rpt       3865       414       802       292      1445         0       379       138       102        81       212
    5_2_route_drc.rpt-4.rpt       1900        87       380        95       819         0       243        97        36        56        87
    5_2_route_drc.rpt-5.rpt       1309         5       308        27       459         0       240       113        23        48        86

and on ms's::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      14769      1863      2660      2441      2134        86       279       251       281       137      4637
    5_2_route_drc.rpt-2.rpt      14544      1910      2636      2762      2367        25       196       208       195       130      4115
    5_2_route_drc.rpt-3.rpt       3110       655       677       431      1042         0        91        45         5        93        71
    5_2_route_drc.rpt-4.rpt       1264        64       236       111       727         0        73         0         0        49         4
    5_2_route_drc.rpt-5.rpt        776         0       184        79       441         0        19         0         0        49         4

Channel 3 (441) and channel 1 (184) hold most of what ms leaves after six
rounds.

Twelve rounds
-------------

ms12 routed ms's global route database again with the route stage's
twelve rounds at 8 threads (51 min). Its first six rounds repeat ms's at 4
threads exactly; then 418 / 301 / 265 / 189 / 106 / 82, with 148 nets over
the antenna ratio (3ad5873's full run: 194 and 165; nd: 388 and 181)::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-5.rpt        776         0       184        79       441         0        19         0         0        49         4
    5_2_route_drc.rpt-6.rpt        418         0        76         1       300         0         0         0         0        37         4
    5_2_route_drc.rpt-7.rpt        301         0        55         0       206         0         0         0         0        37         3
    5_2_route_drc.rpt-8.rpt        265         0        41         0       185         0         0         0         0        37         2
    5_2_route_drc.rpt-9.rpt        189         0        18         0       132         0         0         0         0        37         2
    5_2_route_drc.rpt-10.rpt       106         0        10         0        72         0         0         0         0        23         1
    5_2_route_drc.rpt-11.rpt        82         0         0         0        58         0         0         0         0        23         1

.. image:: routed_ms12.png
   :width: 500

ms12's routed database (the picture's own style: cells blue, spare cells
red, straps orange and purple, the 82 router violations as red markers).

What is left: 58 in channel 3's middle columns (Metal2 shorts and
spacing), where the pins stand densest (in ms's placement, 485 signal
pins in the 24 um by 100 um at 40 to 64 um from the west macro edge and
y 1,525 to 1,625 um, against 302, 240 and 147 in the same part of
channels 0 to 2), and 23 in 25 by 12 um beside the notch's south-west
corner (x 1,745 to 1,768 um, y 1,756 to 1,768 um), Metal2 to Metal4
shorts of layer 3's window words with VDD and with each other (23 in
the last two rounds, 37 in the five before). Neither has been traced
further.

The routed repair on ms12's route
---------------------------------

The ECO stage of main on ms12's routed database (me, 6 threads)::

    eco: before repair, setup WNS -4.288 ns TNS -176.8 ns (slow), hold WNS -3.621 ns TNS -59.9 ns (fast), 164 slew, 86 load and 5 fanout misses
    eco: after repair, changed nets estimated, setup WNS -4.288 ns TNS -47.6 ns (slow), hold WNS -3.621 ns TNS -59.6 ns (fast), 33 slew, 67 load and 0 fanout misses
    eco: 289 cells added, 132 resized
    eco: legalization moved 350 new or resized cells, at most 156.5 um, and 0 others
    eco: 1055 cells changed in master, place or pins, 2469 nets to route again
    eco: router violations 82 before, 686 after, 166 nets over the antenna ratio
    eco: dropped, the ECO route left more violations than it found; the routed database is kept as it is

Its route went 16,633 / 3,248 / 2,699 / 686 in its four rounds. Even on a
route with 82 violations the repair's 2,469 nets to route again do not
settle in four rounds, so a clean route alone will not let the routed
repair stand: its own route needs more rounds or fewer touched nets. The global route stage of main, run again on fp35's scan hold
database at 2 threads (mv), repeats ms's stripes (391 Metal2 and 48
Metal5 and Metal3), its setup figures (TNS -540.835 ns before repair,
-60.512 ns after it) and its decap (12,824 cells, 160,173 um2) exactly.

Sixteen rounds for the routed repair's route
--------------------------------------------

The same ECO stage on ms12's routed database with its route bounded at
sixteen rounds instead of four (me12, 4 threads, 39 min in all, the
route 31 min). The repair and its legalization repeat me's exactly
(289 cells added, 132 resized, 2,469 nets to route again); the route went
16,633 / 3,248 / 2,699 / 686 (as in me) / 340 / 176 / 79 / 45 / 41 / 41 /
15 / 15 / 2 / 2 / 1 / 1::

    eco: router violations 82 before, 1 after, 169 nets over the antenna ratio
    eco: after the ECO route, extracted, setup WNS -4.288 ns TNS -359.6 ns (slow), hold WNS -3.624 ns TNS -59.7 ns (fast), 100 slew, 86 load and 0 fanout misses

The router's rounds go over the whole design, so the repair's route also
mended 81 of the first route's 82 violations; the one left is a Metal3
short of a signal with VDD at (1,755.3, 1,220.8) um. The antenna repair
did not run, since it runs only on a clean route. The route stage's bound
is now sixteen rounds for the routed repair (``ECO_ROUTE_ITERS`` 15,
753f5e7).

Setup got worse on the extracted route (TNS -176.8 ns before the repair,
-47.6 ns on the repair's own estimates, -359.6 ns after its route; the
WNS of -4.288 ns is tdo, which the repair leaves out). The worst new path
(-3.99 ns) runs from layer 2's clusterer window register through two of
the repair's buffers into channel 2, where rebuffer9450 (buf_1) drives
0.727 pF with a 4.6 ns slew: the repair placed it on estimates at
(1,406.9, 1,334.3) um, 470 um (Manhattan) from its loads in channel 2,
and its net was routed over 3,635 um, from the buffer west to channel 0,
up channel 0 to the core's top edge, east above the banks and down
channel 2. The net before it (rebuffer9451, buf_16) took 3,252 um the
same way. Both nets of the split pass channel 2's mouth, where the one
net they replaced had passed, and the incremental global route
(``-allow_congestion``) found room for only one of them there.

A second pass of the routed repair
----------------------------------

The ECO stage run again on me12's output (me12b, 4 threads, 45 min, its
route 38 min), so that the repair sees the routed wires of the first
pass's buffers::

    eco: before repair, setup WNS -4.288 ns TNS -359.6 ns (slow), hold WNS -3.624 ns TNS -59.7 ns (fast), 100 slew, 86 load and 0 fanout misses
    eco: after repair, changed nets estimated, setup WNS -4.288 ns TNS -48.0 ns (slow), hold WNS -3.624 ns TNS -59.7 ns (fast), 22 slew, 64 load and 0 fanout misses
    eco: 77 cells added, 69 resized
    eco: legalization moved 103 new or resized cells, at most 96.8 um, and 0 others
    eco: 319 cells changed in master, place or pins, 730 nets to route again
    eco: router violations 1 before, 1 after, 171 nets over the antenna ratio
    eco: after the ECO route, extracted, setup WNS -4.288 ns TNS -150.0 ns (slow), hold WNS -3.624 ns TNS -59.7 ns (fast), 44 slew, 73 load and 0 fanout misses

Its route went 6,777 / 1,015 / 913 / 274 / 169 / 90 / 55 / 42 / 42 / 1 /
1 / 1 / 1. Setup TNS came back from -359.6 to -150.0 ns, below the first
route's -176.8 ns, and the slew misses from 164 (first route) to 44. The
stage now runs twice (the Makefile's routed repair: ``5_2_route`` to
``5_3_eco1``, then ``5_3_eco1`` to ``5_3_eco``); me2p ran those two
passes with main's files on ms12's route at 4 threads and repeated me12
and me12b.

The one violation that both passes leave is a Metal3 short of net
_10248_ with VDD at (1,752.0, 1,220.8) um. The net joins a nor2_1 in the
row below a VDD rail and a nor3_1 in the row above it, both wholly under
the 10 um TopMetal1 VDD strap at x 1,749.76 to 1,759.76 um, whose via
stack to the rail fills Metal2 to Metal5 from x 1,749.9 to 1,759.62 um;
the net cannot cross the rail inside that width. No cell placement rule
keeps such pairs apart yet.

Two sites in the densest bins (t2)
----------------------------------

In the full run of 753f5e7 channel 3 again kept most of what the route
left (56 of 61 after twelve rounds), 42 of them in the 16 um that hold
its densest bins of 8 by 24 um (0.22 to 0.26 signal pins per um2 after
the global route stage's one-site padding; channels 0 to 2 peaked at
0.24 to 0.25 with fewer such bins). t2 ran main's global route stage on
that run's scan hold database with one change: channel cells in bins
over 0.20 pins per um2 keep two sites free on each side (27 bins, 373
cells), then routed six rounds at 3 threads. Its densest channel 3 bin
fell to 0.22 (4 bins over 0.20 against 11). Global route: 0 edges over
capacity, setup TNS -204.5 ns after repair against the run's -196.9 ns;
its worst slow-corner hold at the stage's end was -0.061 ns against the
run's +0.114 ns (not traced; the routed repair repairs hold). Router
violations per round, with the run's at the same rounds::

    round              1        2        3        4        5        6
    753f5e7 run   37,342   17,232   16,657    3,189    1,531      986
    t2            35,850   16,982   16,053    2,558      861      376

Output of ``scripts/route_regions.py`` on t2::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      14756      1934      2284      2480      2037       157       294       271       225        90      4984
    5_2_route_drc.rpt-2.rpt      14518      1960      2374      2590      2301        78       193       272       227        43      4480
    5_2_route_drc.rpt-3.rpt       2558       288       391       484      1161        10        11         0         7        20       186
    5_2_route_drc.rpt-4.rpt        861        13       160       199       469         0         6         0         0         5         9
    5_2_route_drc.rpt-5.rpt        376         3        64        28       265         0         6         0         0         2         8

(report N is written after round N + 1) and on the run (rounds 4 to 6)::

    5_2_route_drc.rpt-3.rpt       3189       466       567       382      1436         0        79         6        12       121       120
    5_2_route_drc.rpt-4.rpt       1531       117       195       194       856         0        78         0         0        69        22
    5_2_route_drc.rpt-5.rpt        986         4        96        83       730         0         1         1         0        64         7

After six rounds t2 has 376 against the run's 986, 265 of them in
channel 3 against 730.

The global route stage now pads such cells by two sites (f6862e4). It is
one trial on one database, to six rounds; t2b, the same route to twelve
rounds at 3 threads, was stopped after two rounds for time, and no full
run carries the change yet.

The second pass on the full run's routed repair (fe2)
-----------------------------------------------------

The routed repair of main (b3e7340) run as its second pass on the
routed repair database of the full run of 753f5e7 (fe2, 4 threads,
11:36 to 12:41 beside the run's sign-off)::

    eco: before repair, setup WNS -4.659 ns TNS -326.0 ns (slow), hold WNS -3.655 ns TNS -60.0 ns (fast), 120 slew, 79 load and 0 fanout misses
    eco: after repair, changed nets estimated, setup WNS -4.288 ns TNS -63.0 ns (slow), hold WNS -3.655 ns TNS -60.0 ns (fast), 27 slew, 63 load and 0 fanout misses
    eco: 116 cells added, 75 resized
    eco: legalization moved 151 new or resized cells, at most 92.6 um, and 0 others
    eco: 460 cells changed in master, place or pins, 1565 nets to route again
    eco: router violations 1 before, 1 after, 174 nets over the antenna ratio
    eco: after the ECO route, extracted, setup WNS -4.288 ns TNS -165.0 ns (slow), hold WNS -3.656 ns TNS -60.1 ns (fast), 34 slew, 68 load and 0 fanout misses

Its route went 9,631 / 2,114 / 1,739 / 425 / 161 / 87 / 40 / 35 / 35 /
1 / 1 / 1 / 1. On the flow's own extracted timing the second pass takes
setup TNS from -326.0 to -165.0 ns (the run's route before any repair:
-263.5 ns), the worst setup slack back to tdo's -4.288 ns, and the slew
misses from 120 to 34. The one violation left is again net7838's, now a
Metal3 short with VDD at (1,754.3, 1,757.6) um on the VDD stripe's rail
via stack beside the notch. Sign-off has not been run on it.

No via stacks under the notch's stripes (ns)
--------------------------------------------

The two 10 um TopMetal1 stripes along the notch's west edge (VSS at x
1,734.76 to 1,744.76 um, VDD at 1,749.76 to 1,759.76 um) run over the
rows from the south ring to the north ring, and the grid joins them to
every rail beneath with a via stack as wide as the stripe, Metal2 to
Metal5 over 9.7 um (185 stacks a net). A net between the rows on either
side of such a rail cannot cross it within that width. ns removed those
stacks (1,850 vias, 370 Metal5 shapes; both nets stay whole) from the
scan hold database of the full run of 753f5e7 with the code that is now
in flow/pdn.tcl, then ran main's global route stage and the route at 4
threads. Violations under the stripes (x 1,725 to 1,775 um) per report,
against the run's:

.. list-table::
   :header-rows: 1

   * - report
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - 753f5e7 run
     - 293
     - 183
     - 108
     - 65
     - 63
     - 68
     - 66
     - 65
     - 38
     - 18
     - 4
   * - ns
     - 172
     - 153
     - 30
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

In all, ns had 100 after twelve rounds against the run's 61, every one of
them in channel 3 (98) or channel 1 (2)::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-9.rpt        219         0         9         0       210         0         0         0         0         0         0
    5_2_route_drc.rpt-10.rpt       119         0         3         0       116         0         0         0         0         0         0
    5_2_route_drc.rpt-11.rpt       100         0         2         0        98         0         0         0         0         0         0

Channel 3's count moves between routes of nearly the same design (56 in
the run, 98 here) and is the subject of t2 above; the stacks' region is
clear in ns from the fifth round on. The grid stage now leaves those
stacks out (before placement, where ns took them from the placed
database; the grid stage of main on that run's floorplan database, trial
pd2, removes the same 1,850 vias and 370 shapes and both nets stay
whole). ns itself went on past twelve rounds (the trial set no bound):
53 after thirteen, all in channel 3, and 9 after each of its seventeenth
to nineteenth rounds, when it was stopped to free its cores.

All of it together on the run's database (cb, partial)
-------------------------------------------------------

cb ran main's global route stage (with f6862e4's two-site padding) on
ns's scan hold database (the full run of 753f5e7's, without the rail
stacks under the notch's stripes) at 8 threads from 13:10, then the
route. Global route stage: 0 edges over capacity, setup TNS -116.0 ns at
its end against the run's -196.9 ns, worst slow-corner hold +0.078 ns.
Router violations per round, stopped by the session's end after eleven
rounds::

    round              1        2        3        4        5        6        7        8        9       10       11
    753f5e7 run   37,342   17,232   16,657    3,189    1,531      986      770      517      386      280      123
    cb            35,945   17,529   15,865    2,898    1,187      598      457      318      223      184      115

Every one of cb's 115 after eleven rounds is in channel 3 (none under the
notch's stripes from the fourth report on, none at the mouths). Its
twelfth round and the routed repair's two passes were not run.
