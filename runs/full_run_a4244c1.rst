Full run of a4244c1: sixteen rounds of the router
=================================================

The fixes judged after release 1.0 (the extraction spread below channel
3, the reset buffer trees, decap at the macro edges of the channel rows,
the resized clock tree, the EXTEST net's repair and the new fill) had been
through a detailed route only in trials. ``make signoff FLOW_THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of a4244c1,
which also raises the router's bound from seven rounds to sixteen
(``ROUTE_ITERS`` 15), because fp25's count still fell by 10 to 35% a round
after round seven.

While the route was running, the ECO stage's fault in odb's instance table
was found (run record "Decap in routed gaps"). Left in, a kept ECO would
have hung the final stage's filler placement, as in the full run of
f05a4a9, so the fix to ``flow/eco.tcl`` from 7071340 was applied to the
clone before the ECO stage started. The run is therefore a4244c1 with
that one file changed.

Stages up to the route
----------------------

Synthesis to scan hold took 11 minutes and the global route stage 24.
Placement, the clock trees and the global route gave the same figures as
the trials on the same flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (e4fa399)
     - a4244c1
   * - clk_core tree
     - 8 levels
     - 8 levels, 1,242 buffers, 184 clock gates, 9 SRAM pin branches
   * - Hold buffers (clock tree stage, scan hold)
     - 0, 1,452
     - 0, 853
   * - Global route, edges over capacity
     - 0 in each route
     - 0 in each route
   * - clk_core setup after the third route (ns)
     - -2.26
     - -0.93
   * - Decap at the global route stage
     - 13 tiles under 4%
     - lowest tile 5.00%, 154,600 um2

The worst setup slack of every stage (-4.36 ns) is tdo (design review R6).

In both runs the clock tree stage's hold repair stopped at once with
RSZ-3009 on the rst_n fanout buffer ahead of the core reset synchronizer,
so the scan hold stage did all of the hold repair. This is why fp25 and
fp26, where the clock tree stage's repair ran through (1,496 and 990
buffers there), showed only 126 and 121 at scan hold. With the bound of
design review D6 (f34e1d3) the stage runs through on this database too
(fp27: 764 and 190).

Detailed route
--------------

The router's sixteen rounds, with the minutes that each took (8 threads):

.. list-table::
   :header-rows: 1

   * - Round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 42,613
     - 22,290
     - 21,051
     - 6,169
     - 3,497
     - 2,640
     - 2,107
     - 1,771
   * - Minutes
     - 7.7
     - 7.0
     - 5.7
     - 10.2
     - 8.8
     - 7.9
     - 6.1
     - 4.7

.. list-table::
   :header-rows: 1

   * - Round
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - Violations
     - 1,445
     - 1,364
     - 924
     - 791
     - 750
     - 745
     - 599
     - 566
   * - Minutes
     - 16.1
     - 10.6
     - 13.4
     - 10.2
     - 54
     - 27
     - 32
     - 25

After seven rounds the route had 2,107 violations against the release's
3,669. From round 13 on, each round spent most of its time in a few
workers on one core while the others waited, and the count fell by under
20% a round. The same flow with the bound of design review D6 (fp27, the
same placement database, router at 6 threads) gave 42,854 / 22,786 /
21,093 / 6,879 / 3,593 / 2,500 / 2,255 / 1,886 / 1,782 / 1,531 / 1,054 /
1,002 / 927 / 906 / 697 in fifteen rounds, with the same tail.

The route stage ended at 21:14, after 4 h 6 min, with 566 violations and
159 nets over the antenna ratio (so no diodes). 476 of the 566 lie in
channel 3 (257) and at its foot (219), 68 at the foot of channel 1 and 17
in channel 1; 224 are Metal2 shorts, 113 Metal3 shorts, 89 Metal2 spacing
and 67 Metal5 shorts. Channel 3 is still the hot spot, as in the release
(2,243 of 3,669 in the channel and 742 at its foot).

.. image:: routed_a4244c1.png
   :width: 500

The routed database of a4244c1 with the router's 566 violations marked,
nearly all of them in the lower half of channel 3 (the rightmost channel)
and at its foot.

The routed repair found, on the extracted route::

    eco: before repair, setup WNS -4.288 ns TNS -185.9 ns (slow), hold WNS -3.622 ns TNS -60.7 ns (fast), 169 slew, 93 load and 9 fanout misses
    eco: after repair, changed nets estimated, setup WNS -4.288 ns TNS -55.2 ns (slow), hold WNS -3.622 ns TNS -60.1 ns (fast), 28 slew, 66 load and 0 fanout misses
    eco: 547 decap cells removed, 4911.6 um2
    eco: 1169 cells changed in master, place or pins, 2668 nets to route again
    eco: router violations 566 before, 1400 after, 193 nets over the antenna ratio
    eco: dropped, the ECO route left more violations than it found; the routed database is kept as it is

Its four rounds went 21,557 / 4,856 / 4,469 / 1,400, so the route of the
2,668 touched nets was still converging when the bound stopped it, and the
ECO was dropped as in the release (3,669 to 3,944). The worst setup figure
is tdo's and the worst hold figure is the seg outputs' with two corners
loaded (not real, see the README's open list); the setup TNS of the route before repair, -186 ns, is half the
release's -368 ns.

Sign-off
--------

The final stage (filler only, since the routed decap came later), the GDS
and the sign-off command ran on the routed database (``-j 8``, 21:27 to
22:09)::

    SIGNOFF FAIL lichen_chip (not signed off): 22 passed; failed: slack; open: routing, antenna, drc, lvs, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff_a4244c1.rst has every check (generated in the run's clone).
The make views step and the project's own checks had not ended at the
time of this record.

.. list-table::
   :header-rows: 1

   * - Group
     - a4244c1
     - Release 1.0
   * - routing
     - open: 157 shorts, 533 rule markers (Metal2 203 short and 86
       spacing, Metal3 110 and 3, Metal4 45 and 20, Metal5 64 and 2)
     - open: 3,465 and 1,234 shorts
   * - lvs
     - open: 33 shorts
     - open: 70 shorts
   * - antenna
     - open: 159 nets
     - open: 183 nets
   * - electrical
     - open: 337 slew and 99 load pins at the slow corner
     - open: 350 and 98
   * - clocks
     - open: clk_link port skew 0.84 ns at the overflow flag flop (D5),
       clk_core 0.57 ns at the core reset synchronizer
     - open: clk_link 0.82 ns; clk_core passed (0.40 ns)
   * - slack
     - fail: hold misses at 1 to 5 scan inputs (SCD) per mode and corner,
       up to 0.14 ns, which no pending row listed; setup, recovery,
       removal and tdo open
     - open (hold met everywhere)
   * - drc
     - open: 81 (M2.a 3, M2.b 63, M3.b 3, M4.b 10, M5.b 1 from the
       route, and one TopMetal2 wide-line spacing, TM2.bR, at (1759,
       1759) um, not traced); no density or fill error
     - open: 591
   * - all others
     - pass
     - pass

Hold at the scan inputs is new: the scan hold stage repaired it on
placement estimates, and the routed repair that would have repaired it on
the extracted route was dropped. It now has a pending row. The core
reset synchronizer stands 0.57 ns ahead of clk_core's mean arrival at the
slow corner (limit 0.5 ns, 0.40 ns in the release); this is not traced
yet.

What failed or went unchecked
-----------------------------

* The route is not clean after sixteen rounds, and the rounds past twelve
  cost far more time than they removed (791 to 566 in 2 h 18 min): the
  route stage took 4 h 6 min, where the release's whole run took 3 h 35
  min. The bound is back to twelve rounds (``ROUTE_ITERS`` 11) and the
  router writes a violation report after every round.
* The run is not a pure build of a4244c1: ``flow/eco.tcl`` carries the
  fix of 7071340, applied to the clone before its ECO stage.
* The router wrote its violation report only at the end, so which places
  stalled the late rounds is known only from the final report.
