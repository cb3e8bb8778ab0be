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
the two runs part inside the placer's rip-up-and-replace (read from the
logs, the instance lists and the pass's code; the placer itself was not
traced). It is not
mended: the routed repair stage does not repeat, and a build from
5_2_route.odb takes one of at least two layouts. Clone e was stopped
there (its second pass had run 40 minutes, against 24 in clone f).
