Release run of e4fa399 and the fixes after it
=============================================

Release 1.0 is commit e4fa399. Its ``make signoff`` ran from a clean clone
at 8 threads (``FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``),
from synthesis to the merged GDS, the sign-off command, the hand-off views
and the project's own checks, in one run of make. The flow is that of the
full run of f05a4a9 (runs/second_floorplan.rst) with 49c0432 (MBIST compare
gates join their channel), be9cb72 (SRAM pin registers' clock gates keep the
macro's offset), 2453cc6 (an ECO that leaves an unclean route worse is
dropped), b4ab239 (no decap in routed gaps) and eb76d90 (analog block on the
notch's west edge, the lower metals blocked 1 um beyond the notch).

The release run
---------------

Stage times from the logs: synthesis to scan hold 12 min, global route
stage 30 min, detailed route 79 min, routed repair 23 min, filler and GDS
2 min, sign-off 41 min.

The global route stage kept 0 edges over capacity in all three routes.
clk_core setup before repair was -8.88 ns (layer 2's clusterer window into
the write data of banks 4 and 5), -2.26 ns after the third route (layer 1's
clusterer window into its ``top_below`` register); recovery -0.16 ns at the
core reset's far pins. The detailed router's seven rounds::

    45,207  25,544  23,942  8,642  5,788  4,325  3,669

Of the 3,669, 2,243 lie in channel 3 and 742 at its foot, 26 to 164 in each
other channel. 183 nets are over the antenna ratio.

The routed repair found setup -4.29 ns (tdo) and TNS -368 ns on the
extracted route, added 286 cells and resized 121, and its route of the
2,332 touched nets left 3,944 violations against 3,669, so it was dropped::

    eco: router violations 3669 before, 3944 after, 216 nets over the antenna ratio
    eco: dropped, the ECO route left more violations than it found; the routed database is kept as it is

Sign-off::

    SIGNOFF FAIL lichen_chip (not signed off): 22 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every other group's misses are on the pending list. ``record`` failed
because the run wrote its figures to runs/signoff.csv (``--record``) while
the pending row that said there was no such row yet was still in place;
the row is removed since. runs/signoff_e4fa399.rst has every check.

.. list-table::
   :header-rows: 1

   * - Item
     - f05a4a9 (continued run)
     - e4fa399 (release)
   * - Router violations after the route stage
     - 4,173
     - 3,669 (sign-off counts 3,465)
   * - DRC
     - 583
     - 591
   * - LVS shorts
     - 84
     - 70
   * - Antenna nets
     - 180
     - 183
   * - Setup, slow (ns)
     - -11.32 (MBIST compare of bank 7)
     - -4.53 (layer 1's clusterer, 446 endpoints)
   * - Hold
     - met
     - met
   * - Recovery / removal (ns)
     - -1.16 / -0.22
     - -0.09 / -0.19 (at the core reset synchronizer)
   * - clk_link port skew (ns)
     - 0.79
     - 0.82
   * - Slew / load misses, slow
     - 457 / 87
     - 350 / 98
   * - Power
     - 93.1 mW
     - 92.9 mW
   * - Utilization (own check)
     - 53.79%
     - 53.64%

The project's own checks (scripts/checks.mk) passed spares (3.59%,
farthest flop 139.7 um), TopMetal2 spacing, notch (6 of 6 items, the GDS
too), BSDL against the final netlist, scan shift (16 of 16 chains, 0 wrong
bits) and clock slew, and failed utilization (53.64%) and decap (13 of
278 tiles under 4%, most of them slivers of channels 1 and 2 beside a
bank's pin edge).

The ECO stage ran a second time in the same run: make views, which the
signoff target calls after the sign-off, found the dropped ECO's copy of the
routed database older than its stamp (Tcl's ``file copy`` keeps the date)
and repeated the ECO, filler and GDS stages on unchanged inputs. The
repeated ECO gave the same counts (3,669 before, 3,944 after, dropped), but
the final database and GDS were written again after the sign-off had read
them, so the views and the own checks ran on that second build and the
summary finds the two files' hashes changed. The fix dates the copies
(2d09120).

.. image:: release_routed_e4fa399.png
   :width: 500

The picture shows the release layout with the router's remaining
violations in red, most of them in and below channel 3. The analog block now
stands on the notch's west edge.

Fixes judged after the release run
----------------------------------

Four flow changes were built on the release run's floorplan (the power grid
database of eb76d90, which e4fa399 shares) as fp25: global placement at 2
threads, the other stages at 6, and the detailed router with no bound on
its rounds, so that its counts after round 6 compare with the release run
and the later rounds show whether the route converges.

* Layer 3's window extraction (180 gates) is held on a 17 by 11 grid over
  240 by 160 um below channel 3's foot while the placer fills in around it
  (34aa093), where fp23 had piled it onto one row.
* Each synchronized reset gets a buffer tree at placement (1f2dd13): the
  core reset's 6,003 pins had hung on chains of ``buf_1`` and ``buf_2``
  cells (a ``buf_2`` at 755 fF and 2.3 ns of slew).
* A decap cell opens every channel row at both macro edges (e2728d6).
* The EXTEST case analysis is lifted for the setup repair stage's
  repair_design (9364b85): its net to the 37 boundary selects was left at
  4.7 ns of slew.

Then the clock tree stage's rework (625995f, runs/clock_tree_area.rst) was
run on fp25's spares database as fp26 (4 threads to the global route, 6
for the router).

.. list-table::
   :header-rows: 1

   * - Figure
     - e4fa399 (8 threads)
     - fp25
     - fp26
   * - clk_core setup before repair (ns)
     - -8.88
     - -4.08
     - not read
   * - clk_core setup after the global route stage (ns)
     - -2.26
     - -1.91
     - -1.30
   * - TNS after the stage, every group (ns)
     - -162
     - -90
     - -112
   * - Recovery after the stage (ns)
     - -0.16
     - +0.95
     - +0.87
   * - Hold buffers of the scan hold stage
     - 1,452
     - 126
     - 121
   * - Decap tiles under 4% at the stage
     - 13
     - 1 (3.81%)
     - 0 (lowest 5.00%)
   * - Utilization after the stage
     - 53.64%
     - 53.61%
     - 51.66%
   * - Router violations after rounds 0 to 6
     - 45,207 / 25,544 / 23,942 / 8,642 / 5,788 / 4,325 / 3,669
     - 44,006 / 22,863 / 21,901 / 6,739 / 4,060 / 2,966 / 2,339
     - 44,341 / 22,889 / 21,969 / 6,990 / 4,001 / 2,861 / 2,113

fp25's router went on after round 6 with 1,863 / 1,630 / 1,169 / 763 / 678
in rounds 7 to 11 (about 5 minutes a round), and was stopped in round 12 to
free its threads for fp26's route. The route stage of the flow stops after
round 6 (``ROUTE_ITERS`` 6), so a longer bound is the next setting to try
once the full run's time allows it. fp26's router (6 threads, no bound)
went on with 1,805 / 1,656 / 1,348 in rounds 7 to 9 and was still running when
these records were written.

What the comparison does not show: fp25 has four changes at once, so the
share of each in the route is not known; the drop in scan hold buffers
(1,452 to 126) was not traced to one of them; global placement ran at 2
threads there and at 8 in the release run.
