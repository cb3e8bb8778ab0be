Where the route stalls: the channels' mouths
============================================

The full run of db4f87b (the next record) is the first whose router wrote
its violations after every round (``-drc_report_iter_step 1``), so the
places where the route stops converging can be read round by round.
``scripts/route_regions.py`` counts each report by region of the macro
band: the four channels above the band's foot, each channel's mouth (the
100 um below the foot, from 60 um west of the channel to 60 um east of
it), the rest of the band, and the search region below.

The router writes its report N after its iteration N, that is after its
(N+1)th round; it writes none after the first. Full run of db4f87b,
twelve rounds at 8 threads (output of ``scripts/route_regions.py
build/flow`` in the run's clone)::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      15651      1866      3105      2529      1711       226       640       574       934       100      3966
    5_2_route_drc.rpt-2.rpt      15392      1838      2938      2312      2928        96       534       492      1122        41      3091
    5_2_route_drc.rpt-3.rpt       5215       609       942       493      1431        54       321       195       992        54       124
    5_2_route_drc.rpt-4.rpt       2734        40       375       186       889         3       261       180       767        24         9
    5_2_route_drc.rpt-5.rpt       2035        12       200       110       637         0       251       120       675        24         6
    5_2_route_drc.rpt-6.rpt       1719         1       179        78       400         0       251       120       661        24         5
    5_2_route_drc.rpt-7.rpt       1572         0       133        74       337         0       250       119       631        24         4
    5_2_route_drc.rpt-8.rpt       1469         0        61        71       321         0       246       119       623        24         4
    5_2_route_drc.rpt-9.rpt       1142         0        31        44       296         0       246        93       402        26         4
    5_2_route_drc.rpt-10.rpt       842         0        16        17       245         0       123        36       388        15         2
    5_2_route_drc.rpt-11.rpt       688         0        19         6       175         0        77        25       371        13         2
    final                          688         0        19         6       175         0        77        25       371        13         2

The search region keeps fewer than ten violations from the fifth round
on, and channel 0 is clean from the eighth. From the fifth round on,
most of what is left lies at the mouths of channels 1 to 3 and in the
lower part of channel 3; channel 3's mouth alone keeps 371 of the final
688.

What stands at the mouths
-------------------------

Read on the run's global route database and router reports (and on those
of a4244c1, which had the same hot spots):

* Channel 3's mouth: after the ninth round, 664 violations lay in the 40
  by 60 um at x 1,570 to 1,610 um, y 1,400 to 1,460 um (461 of the final
  688), on every layer from Metal2 to Metal5, beside bank 7's south-west
  corner. 88 gates stood in x 1,565 to 1,612 um, y 1,400 to 1,470 um;
  traced four gates back, 61 of them start at layer 3's window select
  registers and 52 at its held words, and 35 end at the lane entry
  registers: layer 3's window extraction. The placement step that
  spreads the extraction below the foot (34aa093) takes only the gates
  standing in a channel, and these stood just below the band, inside the
  60 um of the foot that the channel's box takes in.
* Channels 1 and 2's mouths: the violations lie at the odd bank's
  south-west corner (x 910 to 935 um below bank 3, x 1240 to 1270 um
  below bank 5) among few cells (17 under bank 3's corner). The channels'
  wires turn east there: every layer's extraction and seed logic stands
  300 to 470 um east of its channel (median x of layer L's extraction
  gates 1,014, 1,207, 1,614 and 1,821 um against channel centres of 547,
  884, 1,221 and 1,558 um in a4244c1), next to the lane registers.
* Vertical capacity at the foot: the global route's guides crossing
  y = 1,470 um inside each channel number 360, 371, 368 and 382 (Metal2,
  Metal4 and TopMetal1 together). A 95.6 um channel has about 198 Metal2
  and 198 Metal4 tracks and 41 TopMetal1 tracks; its two TopMetal1 straps
  drop a 4 um via stack to every row, which takes about ten Metal2 and ten
  Metal4 tracks each. Metal2 also carries the pin access of the packed
  columns beside both macro edges (95 to 99% of the rows' width). The
  global route sees no edge over capacity, but the channels' lower parts
  are full.

Trials
------

Each trial changed one thing against the flow it started from, and ran
from db4f87b's floorplan, spares or clock tree database, or from
a4244c1's routed database (thread count given; the router's early rounds
repeat across thread counts, README "What is open").

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - fp28 (1 thread)
     - core reset synchronizer 0.1 ns ahead of the registers' mean, not
       0.35 (clock tree stage, from db4f87b's spares database)
     - synchronizer at 2.668 ns against a mean of 2.762 ns (db4f87b:
       2.409 against 2.762); removal +0.18 and +0.20 ns with 1.82 and
       1.28 ns of the crossing's bound left. Kept (0ef9af7).
   * - fp29 (6 threads)
     - every layer's extraction gates (not only those in the channels)
       held on a 300 by 200 um grid below their own channel
     - worst setup after placement repair -11.08 ns (db4f87b -4.92): the
       seed search chains through the layers' window registers, so its
       gates were split between four grids. With the seed-skip start left
       to no layer, still -9.77 ns (held word of layer 0 to
       ``entry_seed_layer``). Dropped: the cross-layer seed logic wants
       the layers' extraction together, which is why the placer puts it
       east of the channels.
   * - fp30 (6 threads)
     - channel packing leaves a gap of 40% of each cell's width
     - the later stages filled the gaps again (channel 3's lower columns
       at 94 to 99% after the global route stage, as before); global route
       TNS -116.6 against -157.2 ns, guides at the foot unchanged. Route
       stopped after its first round (42,495 against 41,998). Dropped.
   * - fp31 (6 threads)
     - via stacks from TopMetal1 to the rails three cuts wide (Metal2 pads
       1.02 um wide, not 3.89)
     - global route wire length 5.514 against 5.618 m, TNS -72 against
       -157 ns; the router took the freed tracks, guides crossing the
       foot rose to 375 to 404 per channel. Detailed route 15,611 /
       15,352 / 6,418 in rounds 1 to 3 against 15,651 / 15,392 / 5,215,
       every channel worse in round 3; stopped there. Not kept.
   * - fp32 (6 threads)
     - extraction gates at a channel's mouth (below the foot, inside the
       channel's box or up to 30 um beside it) join the spread grid
     - 217 more gates lowered (layer 3: 309 in all, layer 2: 87); global
       route TNS -115 against -157 ns, worst clk_core -2.97 against
       -1.94 ns, wire length 5.666 against 5.618 m. Router after six
       rounds 1,618 against 2,035; channel 3's mouth 80 against 675 (table
       below). Kept (59916c2).
   * - fp33 (2 threads, db4f87b's spares database with fp28's lead)
     - the strip east of the two-port macro, behind its back, is a
       clustering zone of the clock tree of its own
     - the two MBIST compare registers whose leaf net ran round the
       macro (190 ps clock slew at sign-off) get leaf nets of 4 and 3
       loads within 10 um; 8 levels against 9, 576 hold buffers at the
       stage against 713, TNS -34 against -37 ns. Kept (0c9fc04).
   * - fp34 (6 threads, floorplan of db4f87b, flow of 59916c2 with the
       TopMetal1 straps in pairs)
     - the core grid's TopMetal1 straps as VDD and VSS pairs 8 um apart
       every 84.3 um (a quarter of the channel pitch), so that each
       channel's two via stacks stand in its sparse middle column, 37.5
       to 49.5 um from its west edge, not in the packed columns
     - global route TNS -238 ns, clk_core -2.15 ns (fp35: -219, -1.55);
       router after five rounds 3,560 against fp35's 2,073, channel 1
       1,384 against 418; stopped there. Not kept.
   * - fp35 (8 threads, floorplan of db4f87b, flow of 59916c2 with
       0c9fc04 and 1a46528: main at this record)
     - none: the flow of main from the grid stage on
     - global route TNS -219 ns, clk_core -1.55 ns, wire length 5.635 m;
       router after six rounds 1,326 against db4f87b's 2,035 and fp32's
       1,618, 65 at channel 3's mouth, 524 in channel 3 (table below)
   * - eh (2 threads, a4244c1's routed database)
     - the routed repair mends only hold on a route that is not clean
     - 66 hold buffers, 179 decap removed, 341 nets to route again; the
       ECO's route went 2,629 / 1,451 / 1,521 / 1,040 against 566 before,
       so it would be dropped as well. Not kept.
   * - sh (1 thread, db4f87b's clock tree database)
     - scan hold repair with a margin of 0.25 ns, not 0.1
     - 6,198 endpoints under the margin; the repair stopped at its buffer
       limit (RSZ-0060) after 2,410 buffers with -0.46 ns left. Not kept.

fp32 against db4f87b
--------------------

Output of ``scripts/route_regions.py`` on fp32's build folder (six rounds
at 6 threads, from the global route stage of the same flow with the one
change)::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      15829      1844      2840      2919      2596       174       578       326       372       100      4080
    5_2_route_drc.rpt-2.rpt      15453      2142      2935      2491      3000       157       462       304       428        91      3443
    5_2_route_drc.rpt-3.rpt       4960       777      1236       676      1581         0       231       148       151        63        97
    5_2_route_drc.rpt-4.rpt       2208       206       462       220       910         0       223        49        83        45        10
    5_2_route_drc.rpt-5.rpt       1618       123       282       133       686         0       223        45        80        42         4
    final                         1618       123       282       133       686         0       223        45        80        42         4

After six rounds the mouth of channel 3 holds 80 violations against 675
and the mouths of channels 1 and 2 223 and 45 against 251 and 120, while
the channels themselves hold more (channel 0 123 against 12, channel 3
686 against 637): the count moves from the mouths into the channels'
packed columns, which the route of the fp32 flow will have to clear
next. fp32's route was bounded at six rounds, so its end after twelve is
not known; a twelve-round route of it was stopped in its first round to
free the cores for the trials below.

fp31's three rounds (the narrow via stacks) for comparison::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      15611      2031      2834      2618      2195       196       517       469      1122        61      3568
    5_2_route_drc.rpt-2.rpt      15352      2027      3489      2510      2477       109       478       368      1002        43      2849
    5_2_route_drc.rpt-3.rpt       6418       842      1199       873      1769         3       412       314       914        14        78

fp35 (main's flow from the grid stage, six rounds at 8 threads; its
router's own counts after each round 40,503 / 21,505 / 19,355 / 4,642 /
2,073 / 1,326)::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      15578      2075      2817      2488      2520       141       477       333       379       138      4210
    5_2_route_drc.rpt-2.rpt      14974      2155      2688      2215      3036        89       434       319       400        92      3546
    5_2_route_drc.rpt-3.rpt       4642       643      1072       764      1440         0       329        95       138        51       110
    5_2_route_drc.rpt-4.rpt       2073       102       418       253       838         0       259        95        65        36         7
    5_2_route_drc.rpt-5.rpt       1326        22       199       157       524         0       259        53        65        42         5
    final                         1326        22       199       157       524         0       259        53        65        42         5

fp34 (the paired straps), stopped after five rounds::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      16144      2382      3972      2380      2033       128       629       402       335       153      3730
    5_2_route_drc.rpt-2.rpt      16041      2143      3764      2856      2916        54       527       385       345        96      2955
    5_2_route_drc.rpt-3.rpt       7522      1118      2104      1262      2114         0       319       165       121        87       232
    5_2_route_drc.rpt-4.rpt       3560       348      1384       454       867         0       284        99        17        72        35

