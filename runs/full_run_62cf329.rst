Full run of 62cf329: no mirroring pass, the closure pass's weak drivers from 0.6 ns
===================================================================================

The RTL is that of 9f74709 (runs/rtl_repairs.rst). The flow is that of
0123461 with two changes: no stage runs ``optimize_mirroring`` any more
(4894586; place, repair, spares and clock tree stages), and the closure
pass buffers a weak driver on a failing setup path from 0.6 ns of slew at
the flow's own extraction instead of 1 ns (62cf329). The run is ``make
final`` in two clean clones of 62cf329 (e and f), made at 19:13 and built
side by side at the Makefile's default ``FLOW_THREADS=8``, with no stop and
no stage built twice, and sign-off in them afterwards (below).

Why the build did not repeat
----------------------------

``optimize_mirroring`` flips cells one at a time and keeps each flip that
shortens the wires of the cell's nets. It takes its candidates from the
nets in the order of a table hashed on the nets' addresses, sorted by
half-perimeter with an unstable sort, so two neighbouring cells on one net
are tried in either order from run to run, and whichever comes first is
flipped. The new own check (``make check-stage-repeat``,
scripts/check_stage_repeat.sh) builds a stage in four folders side by side
from one input and compares the databases. On 0123461's flow, from
3_1_gpl.odb e85ba406671d, four copies of the place stage wrote two
databases: 3_place.odb 8d7d8843f634 in three copies and 034f6c96dca9 in
one (the two that the builds of 0123461 fall into; their logs differ only
in DPL-0022, HPWL after mirroring, 3162381.4 against 3162380.9 um). With
the pass taken out of all four stages, the check gave one database in four
copies at every stage through the global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database (sha256, first 12)
     - Copies
     - Seconds
   * - place
     - 3_place.odb 889a2204774c
     - 4 of 4
     - 66
   * - repair
     - 3_4_repair.odb c483ca198ea1
     - 4 of 4
     - 241
   * - spares
     - 3_5_spares.odb 71dc78f42183
     - 4 of 4
     - 19
   * - clock tree
     - 4_1_cts.odb 5784c84c0a32
     - 4 of 4
     - 1,430
   * - scan hold
     - 4_2_scan_hold.odb 0e3cedfb0947
     - 4 of 4
     - 64
   * - global route
     - 5_1_grt.odb 0e09321b8d6b
     - 4 of 4
     - 3,135

(in the work tree at 62cf329, beside the two clones' builds, so the
times are those of a loaded machine). Without mirroring the placed
design's half-perimeter wire length is 3,194,434 um, 1.0% more than the
3,162,381 um after mirroring.

The two clones
--------------

Both clones wrote the same databases, byte for byte, up to the detailed
route, and the same databases as the check's copies where the check ran
(sha256, first 12 characters):

.. list-table::
   :header-rows: 1

   * - Database
     - Clone e
     - Clone f
   * - 1_synth.v
     - a162b7a2ae55
     - a162b7a2ae55
   * - 2_floorplan.odb
     - 2a9f0ebb6edf
     - 2a9f0ebb6edf
   * - 2_pdn.odb
     - dc184840844c
     - dc184840844c
   * - 3_1_gpl.odb
     - e85ba406671d
     - e85ba406671d
   * - 3_place.odb
     - 889a2204774c
     - 889a2204774c
   * - 3_4_repair.odb
     - c483ca198ea1
     - c483ca198ea1
   * - 3_5_spares.odb
     - 71dc78f42183
     - 71dc78f42183
   * - 4_1_cts.odb
     - 5784c84c0a32
     - 5784c84c0a32
   * - 4_2_scan_hold.odb
     - 0e3cedfb0947
     - 0e3cedfb0947
   * - 5_1_grt.odb
     - 0e09321b8d6b
     - 0e09321b8d6b
   * - 5_2_route.odb
     - 8f4116dc6171
     - 8f4116dc6171
   * - 5_3_eco1.odb
     - 2d966d1c51f9
     - f466f0582ac8

The routed repair's first pass parted them. Its logs agree up to the
first legalization of the pass's new and resized cells (213 cells, every
other cell locked, a reach of 20 by 8 um): in clone e the placer's
rip-up-and-replace seated one of the eight cells that its diamond search
could not, eco_driver_78150, and left seven; in clone f it seated none and
left eight. The pass's later tries (more room, further reach) then placed
the rest, and the two databases differ in the places of three buffers that
the pass had added beside drivers of load misses (eco_driver_78150,
eco_driver_148157, eco_driver_168159); every other instance has the same
master, place and orientation in both. Every master is the same in
both, so the sizing and the timing repair agreed; the pass inserts its
buffers at their drivers' places, in the order of the load report, and the
logs first differ in the placer's own summary of that legalization. So
the two runs part inside the placer's rip-up-and-replace, which the
placer reaches for each cell whose diamond search fails. OpenROAD's public
source of the detailed placer (read in a recent version, not necessarily
the installed 26Q2) says so at that call: the cells around the target are
collected in a set ordered by their addresses, and are taken out and put
back in that order, which may differ between runs.

The same stage was then built three more times side by side from clone
e's 5_2_route.odb (``FLOW_BUILD`` at clone e's build, ``REPEAT_COPIES=3
scripts/check_stage_repeat.sh build/stage_repeat_eco eco``, at the lowest
priority beside clone f). The first pass's first legalization left 8, 7
and 8 cells unplaced, and the three copies wrote 5_3_eco1.odb
335d0d7fdfdd, 2d966d1c51f9 (clone e's) and 335d0d7fdfdd: with clone f's
f466f0582ac8, three different databases from one input in five builds.
The check itself compares 5_3_eco.odb, after the second pass, and
failed::

    stage-repeat: FAIL, eco gave 2 databases from one 5_2_route.odb in 3 copies:
    stage-repeat:   5_3_eco.odb 5256eec54fb2 in 1 of 3
    stage-repeat:   5_3_eco.odb 20404c0dd76b in 2 of 3

It is not
mended: the routed repair stage does not repeat, and a build from
5_2_route.odb takes one of at least two layouts. Clone e was stopped
there (its second pass had run 40 minutes, against 24 in clone f).

Clone f went on through the second routed repair pass (5_3_eco.odb
a0a1a89d858b) and the closure pass (5_3_closure.odb 5c649242c7fd): 3
delay cells ahead of reset pins, 19 macro outputs buffered at the pin, and
5 weak drivers on failing setup paths buffered beside them, at 0.674,
0.836, 0.893, 2.407 and 2.438 ns of slew at the flow's extraction (three
of them under the old bound of 1 ns); route 0 violations before and after;
the flow's own timing at the slow corner then read setup TNS -30.1 ns,
tdo included (-4.287 ns), with 21 slew, 20 load and 4 fanout misses and
119 nets over the antenna ratio. It was stopped at 23:05 in the antenna
stage: its sign-off could not have ended in the time left, and its layout
is only one of those that a build of this flow can take. No layout of
62cf329 was judged by sign-off, so the closure pass's new bound has no
sign-off figure yet.
