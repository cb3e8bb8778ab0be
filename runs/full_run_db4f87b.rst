Full run of db4f87b: the reset bound through sign-off
=====================================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran
on a clean clone of db4f87b from 22:18 to 01:57 (3 h 39 min), from
synthesis to the merged GDS, the sign-off command, the hand-off views and
the project's own checks, with no input file of the clone changed. It is the
first full run with the reset synchronizers' bound of design review D6
(f34e1d3), the decap step after the routed repair (94fde87, with the ECO
stage's fix of 7071340), a route of twelve rounds that writes its
violations after every round, and the final stage reading the ECO's
database directly (2b39ddc).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to scan hold
     - 12 min
     - clock tree stage: core synchronizer at 2.409 ns against the
       registers' mean of 2.762 ns, removal at the synchronizers +0.16 to
       +0.43 ns with 1.43 to 3.73 ns of their bounds left, 22 delay cells
       ahead of them, 713 hold buffers (the stage's hold repair ran
       through, with no RSZ-3009); scan hold 114 buffers
   * - global route
     - 21 min
     - 0 edges over capacity in each of the three routes, wire length
       5.618 m; worst setup -4.36 ns (tdo), clk_core -1.94 ns, TNS
       -157 ns; decap 150,617 um2 (17.6% of the logic), lowest tile 5.00%
   * - detailed route
     - 1 h 42 min
     - 41,998 / 22,266 / 20,813 / 5,215 / 2,734 / 2,035 / 1,719 /
       1,572 / 1,469 / 1,142 / 842 / 688 violations in twelve rounds
       (a4244c1: 791 after twelve), 188 nets over the antenna ratio
   * - routed repair
     - 24 min
     - dropped (below)
   * - final stage
     - 21 s
     - routed decap 35,983 cells, 406,963 um2 (decap 17.6% to 65.2% of
       the logic, lowest tile 5.47%), 89,182 filler cells
   * - GDS, sign-off
     - 4 min, 51 min
     - below
   * - views, own checks
     - 4 min
     - every own check passes (below)

Where the route's violations lie, round by round, is in the run record
"Where the route stalls: the channels' mouths": from the fifth round on
most of them are at the mouths of channels 1 to 3 and in channel 3, and
371 of the final 688 are at channel 3's mouth.

.. image:: routed_db4f87b.png
   :width: 500

The routed database of db4f87b with the router's 688 violations in red.
The cluster at the foot of the rightmost channel is channel 3's mouth
beside bank 7's south-west corner:

.. image:: routed_db4f87b_mouth3.png
   :width: 350

Channel 3 (left of centre, between banks 6 and 7) and its mouth, x 1,450
to 1,750 um and y 1,300 to 1,650 um, with the TopMetal1 straps (orange)
and TopMetal2 straps (purple); the violations in the channel follow the
column of cells packed beside bank 7's edge, through which the VSS strap
runs.

Routed repair
-------------

::

    eco: before repair, setup WNS -4.288 ns TNS -275.0 ns (slow), hold WNS -3.618 ns TNS -59.6 ns (fast), 176 slew, 91 load and 4 fanout misses
    eco: after repair, changed nets estimated, setup WNS -4.288 ns TNS -59.8 ns (slow), hold WNS -3.618 ns TNS -59.6 ns (fast), 42 slew, 64 load and 0 fanout misses
    eco: 591 decap cells removed, 5606.5 um2
    eco: 1240 cells changed in master, place or pins, 3446 nets to route again
    eco: router violations 688 before, 1678 after, 212 nets over the antenna ratio
    eco: dropped, the ECO route left more violations than it found; the routed database is kept as it is

Its route went 25,925 / 6,294 / 5,333 / 1,678 in four rounds. The worst
setup figure is tdo's and the worst hold figure the seg outputs' with two
corners loaded (not real; sign-off times one corner at a time). A repair
of hold alone, tried on a4244c1's routed database, was dropped the same
way (run record "Where the route stalls", trial eh).

Sign-off
--------

::

    SIGNOFF FAIL lichen_chip (not signed off): 22 passed; failed: slack, clocks; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff_db4f87b.rst has every check (generated in the run's clone by
``scripts/signoff_summary.py``); runs/signoff.csv is the run's
``--record`` output.

.. list-table::
   :header-rows: 1

   * - Group
     - db4f87b
     - a4244c1
   * - slack
     - fail: the pending rows for recovery and removal found nothing to
       cover. Recovery and removal are met in every mode and corner
       (worst removal +0.07 ns at the west link synchronizer, fast;
       worst recovery +1.00 ns at the TAP synchronizer, slow), as is
       every crossing's bound (design review D6, closed). Setup -3.71 ns
       slow (549 endpoints, TNS -425 ns, the window reader's entry_places
       to layer 1's read address), tdo -4.28 ns (R6), overflow -0.11 ns
       (D5); hold misses at one scan input by 0.004 ns (slow, scan modes)
     - fail: hold at 1 to 5 scan inputs (up to 0.14 ns) and removal
       -0.14 ns at the core synchronizer
   * - clocks
     - fail: clock pin slew 190 ps at the typical corner (limit 150) at
       two MBIST compare registers behind the two-port macro, whose leaf
       net ran round the macro (fixed in the clock tree stage since,
       0c9fc04); port skew clk_core 0.53 ns at the core synchronizer,
       clk_link 0.83 ns at the overflow flag flop (D5)
     - open: port skew clk_core 0.57 ns, clk_link 0.84 ns
   * - routing
     - open: 240 shorts, 660 rule markers
     - open: 157 shorts, 533 markers
   * - lvs
     - open: 28 shorts
     - open: 33 shorts
   * - drc
     - open: 85 (M2.b 51, M4.b 18, M3.b 10, M5.b 3, M2.a 2, TM1.b 1), all
       the route's; no density or fill error
     - open: 81, one of them TM2.bR
   * - antenna
     - open: 188 nets
     - open: 159 nets
   * - electrical
     - open: 357 slew and 99 load pins at the slow corner
     - open: 337 and 99
   * - power, ir
     - pass: 79.5 mW
     - pass

The 22 passing groups are lock, design, size, structure, placement,
crossings, equiv, bench, grid, parasitics, corners, power, coverage,
macros, constrained, exceptions, sdc, gatesim, rtl, ir, mutants and
goals.

Own checks
----------

All pass on the run's final database and GDS (``make own-checks``):
spares (7 of 7), decap (65.17% of the logic, 0 of 273 tiles under 4%,
lowest 5.47%), TopMetal2 spacing, notch (6 of 6), utilization 51.38%
(limit 52%), BSDL against the final netlist, scan shift, the four-state
check, clock slew. Utilization and decap failed in the release run of
e4fa399 (53.64%, 13 tiles); their rows in signoff/pending are removed.
