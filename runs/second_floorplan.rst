Second floorplan: the macro band
================================

.. image:: second_floorplan_placed.png
   :width: 400

.. image:: second_floorplan_congestion.png
   :width: 400

The second floorplan (dab5500 and later) turns the eight hit-map macros a
quarter and stands them as columns along the north edge of a 2,600 um die:
banks 2L and 2L+1 face each other across the channel of layer L, the columns
of neighbouring layers stand back to back, and every channel opens at its
foot onto the search region. The two-port macro stands in the east below the
notch with its pins to the west. Metal5, TopMetal1 and TopMetal2 are blocked
for signals over every macro, so no signal can cross one. The left picture is
the placed design of the run called fp4 below; the right one is run fp10
(the files of bae09f7) after the clock tree, with the edges that its global
route left over capacity in red (each widened to 4 um). They gather over
banks 2 to 7 in the lower half of the band and over the top of bank 7.

Geometry of the build, from the floorplan stage's log::

    floorplan: die 2600.0 um, core 1879.68 x 1874.88 um
    floorplan: band of 1344.8 um from y 1453.3, channels 95.6 um, two-port macro at x 2042.7 y 1055.0

The channels are 95.6 um between the facing pin edges (75.6 um of rows
inside the halos), against about 105 um in the plan, because the band ends
45 um short of the notch so that the ring's stripe along the notch's west
edge never lies over bank 7.

The four trials
---------------

**Kit DRC on turned macros.** The power-grid database was written as DEF,
merged with the kit's cells by flow/gds.py and clipped to banks 0 (R90) and 1
(R270) with their straps and 1,024 via stacks. The kit's full deck
(run_drc.py, deep mode, density rules left out since they mean nothing on a
clip) ran on the clip and, for reference, on the macro alone in R0 and in R90.
Nothing fired on the turned macros or on the via stacks that does not fire on
the macro in R0: the only rule inside the macro is metal1_pin_Offgrid, 4 marks
a placement in the kit's own RM_IHPSG13_1P_BLDRV cell in every orientation.
TV2.a, c and d fired only where the clip cut a ring via array. The run also
found two faults of our own grid, since fixed in the power-grid stage: the
analog block's 10 um TopMetal2 stubs 0.56 um from the 4 um straps (TM2.b,
TM2.bR), and a strap's via array overlapping a VSS pad stub's (TV2.a, TV2.b).

**Grid at every supply pin.** The turned macros' Metal4 supply pins run
east-west, so TopMetal1 straps of 2 um at a 30 um pitch cross each of them at
least twice and reach them through stacked vias. A script read every supply
pin shape of the nine macros in the power-grid database and looked for a
Metal4 via inside it: 1,712 shapes, none without a via. PSM-0040 reports both
nets whole.

**Global route.** Five builds with the global router's 50 extra rounds.
fp2 ran its stages at 8 threads, fp3 and fp4 at 4 and fp4c at 2; the
global router itself works on one thread for most of its rounds.

.. list-table::
   :header-rows: 1

   * - Build
     - Placement
     - Wire length
     - Overflow (edges)
     - Runtime
   * - first floorplan, full run of 9a6c95f
     - rows A to D, signals free over the macros
     - 6.50 m
     - 1 (0 after repair)
     - 24 min
   * - fp2 (RTL of abba208)
     - placer alone
     - 8.97 m
     - 51,766 (17,798)
     - 58 min
   * - fp3 (RTL of abba208)
     - cells at each macro's pins and the registers on their nets held in
       the channel
     - 8.19 m
     - 37,063 (10,642)
     - 54 min
   * - fp4 (per-layer pin logic, 7210204)
     - as fp3, and cells shared by several channels held below the band
     - 7.28 m
     - 11,739 (6,218)
     - 39 min
   * - fp4c
     - fp4's clock tree database, Metal2 and Metal3 kept back by 0.2
       instead of 0.55 and 0.45 in the band
     - 7.41 m
     - 14,609 (7,555)
     - 42 min
   * - fp10 (bae09f7, 6 threads)
     - as fp4, the two-port macro's pin logic in a strip beside its pins,
       scan chains per channel, the new clock tree script, shared tie cells
     - 7.27 m
     - 7,224 (5,208)
     - 31 min

Five trials on fp10's clock tree database tell where the limit lies (2
threads unless noted):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against fp10
     - Wire length
     - Overflow (edges)
     - Runtime
   * - fp10t1
     - Metal2 and Metal3 kept back by 0.35 and 0.30 instead of 0.55 and
       0.45
     - 6.96 m
     - 3,732 (3,007)
     - 23 min
   * - fp10t3
     - Metal2 and Metal3 kept back by 0.20
     - 6.67 m
     - 1,400 (1,297)
     - 17 min
   * - fp10t4a
     - Metal2 and Metal3 kept back by 0.10 (3 threads)
     - 6.54 m
     - 987 (930)
     - 14 min
   * - fp10t4b
     - Metal2 and Metal3 at their full capacity (3 threads)
     - 6.24 m
     - 212 (193)
     - 12 min
   * - fp10t2, a diagnosis only
     - TopMetal1 and TopMetal2 open for signals over the macros, which
       the plan's rule forbids
     - 6.67 m
     - 843 (737)
     - 21 min

They say that the band lacks wiring capacity rather than anything else:
each step of Metal2 and Metal3 given back to the router halves the overflow
or better, and the two top metals over the columns take nearly all of it.

The flow now keeps 0.20 of Metal2 and Metal3 back (from fp10t3), which
leaves some tracks for pin access and the detailed router's detours. Even
at full capacity the stage's limit of 20 edges is not met, so no setting of
the capacities alone closes the global route of this floorplan.

The region adjustment of fp4c raised the router's Metal3 resources from
0.65 to 13.4 million, which cannot be a real track count, so that trial says
nothing about the channels and the setting was not kept. fp2 and fp3 kept the
shared write and read addresses of the first RTL, which fan out from one
driver to all four channels; the per-layer pin logic (design review D7) took
the overflow from 37,063 to 11,739. Since no build ended its global route
under the stage's limit of 20 edges, there is no timing before repair, no
count of nets over macros from the final guides and no detailed route of the
second floorplan; the fourth trial, a bounded detailed route, was not run.

Placement steps were judged first by a short global route of the placed
design (3 rounds, no clock tree, 2 threads), whose figures only compare with
each other:

.. list-table::
   :header-rows: 1

   * - Placed design
     - Overflow
     - Wire length
     - Nets with guides over a macro
   * - fp2, placer alone
     - 29,133
     - 5.86 m
     - 2,660
   * - fp3, channel cells held (first version)
     - 18,193
     - 5.40 m
     - 2,568
   * - fp4, per-layer pin logic
     - 11,306
     - 5.03 m
     - 1,701
   * - fp4, and shared cells below the band
     - 11,149
     - 5.03 m
     - 1,691
   * - fp7, and a buffer at every channel's foot (dropped)
     - 26,118
     - 5.83 m
     - 2,173
   * - fp8, scan chains ordered per channel (kept)
     - 11,162
     - 5.04 m
     - not read

Where it overflows
------------------

In fp4, 10,100 of the 11,739 overflow units lie on edges over the macros
whose capacity is zero, 7,483 of them horizontal, almost all in the lower
400 um of the band; the channels themselves are 990 over on vertical edges.
The nets there are mostly unnamed logic and repair buffers, and after them
the per-layer read addresses, the write addresses, the word registers and
the clock nets of the old clock-tree script, whose clusters ignore the
macros. The global router's Steiner trees join loads in neighbouring channels
straight across the columns between them, and with the channels' mouths near
capacity its rip-up rounds do not find the way down one channel and up the
next: the overflow grew from about 28,000 after 3 rounds to 51,766 after 50
in fp2.

A count on the placed fp4 database of the nets with pins both in a channel
and below the band gives 299, 326, 426 and 347 for channels 0 to 3, against
roughly 330 vertical tracks at a channel's mouth (Metal2 kept back by 0.55,
Metal4 and TopMetal1 whole). Two placement steps tried after fp4 did not
lower it: buffering each net at the foot of every channel it enters (1,575
buffers; the quick global route's overflow rose from 11,149 to 26,118), and
taking the window extraction into the channels. With the shared window
selects only 695 cells joined, since the selects reach the extraction through
buffers below the band. With each layer's own selects (0ca49e9, run fp12)
2,133 cells joined, but the word registers settled in the 60 um below the
channels' mouths, the count stayed at 330 to 425, and the short global route
gave 11,641 overflow and 5.72 m against 11,162 and 5.04 m without the step,
so the step was not kept.

Zones of the band
-----------------

The counts above led to one rule: no net and no clock cluster may join two
zones of the band, a zone being one channel or the open region east of the
last bank, since such a net either crosses a macro or runs down one mouth
and up the next. Every build below ran synthesis to scan hold at 8 threads
with the files named; the global route trials name their own threads.

**fp13 (108fe9d).** Placement moves every free cell on a net between two
zones below the band and places again, up to three times; the clock tree's
clusters never mix zones, and a zone's last buffer counts as standing at its
channel's mouth. The placement log::

    place: round 1, 428 nets between zones of the band (18 between held cells), 380 free cells go below it
    place: round 2, 19 nets between zones of the band (19 between held cells), 0 free cells go below it

At scan hold the nets with cells in two channels fell from 263 (fp10) to
35, and such clock nets from 10 to 5. The global route of that database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Metal2 and Metal3 kept back
     - Overflow (edges)
     - Wire length
     - Runtime
   * - fp13 (4 threads)
     - 0.20
     - 122
     - not read
     - all 50 extra rounds
   * - fp13t (4 threads)
     - 0.05
     - 0
     - 6.32 m
     - 5 min 33 s

The first route of the band without overflow. Its timing on the route's
estimates was far from the placement's, which had shown only tdo failing::

    timing: worst setup slack -10.040 ns, worst hold slack -3.882 ns, setup tns -1132.124 ns

The worst paths ran from a bank's output pins through its MBIST compare
gates: a nand4_1 in channel 1 drove 0.465 pF to an or4 that the zone step
had moved straight down to below channel 2, 400 um from all five of its
neighbours, where the placer had first put it. The flow then kept 0.05 and
added timing repair and a second whole route to the stage (108fe9d),
because the incremental router stopped with GRT-0232 once repair_design's
buffers were in. On fp13t (6 threads) repair_design added 739 buffers and
resized 112 cells, with three repeaters moved from the gap between core and
pads; setup repair went from -5.135 to -4.986 ns (506 endpoints), and the
second route ended with 67 edges over capacity (6.74 m), so the stage
stopped at its limit of 20.

**fp14, dropped.** Every cell whose neighbours on small nets belong to one
layer's channel cells joined that layer, two steps out (1,652 and 1,046
cells). The global route at 0.05 ended with 643 edges over capacity and
7.52 m after 16 min 18 s: more logic in the channels sends more wires
through the mouths, as fp12 had shown.

**fp15a.** Every register of a bank's hierarchy and the layers' own
registers in the hit-map store and the window reader join their channel by
name (223 registers). Global route at 0.05 (8 threads): 33 edges over
capacity, 52 units, every one in the two GCell rows at the band's foot and
1 to 3 tracks over; 6.69 m in 11 min. The stage stopped there.

**fp15b.** As fp15a, and a moved cell goes to the centre of the cells on
its nets, inside the one zone that they use or below the band if they use
several (the or4 above then stays beside its gates)::

    place: round 1, 599 nets between zones of the band (18 between held cells), 491 free cells go below it
    place: round 4, 22 nets between zones of the band (21 between held cells), 1 free cells go below it

Global route with Metal2 and Metal3 whole (fp15z, 4 threads): 0 edges over
capacity, 6.37 m in 3 min 52 s, and before repair::

    timing: worst setup slack -10.782 ns, worst hold slack -3.946 ns, setup tns -1755.823 ns

The MBIST compare paths were gone from the worst list; the worst now ran
from layer 3's window select registers in channel 3 through a buffer that
the repair at placement had left east of bank 7 (nets of 0.38 to 0.57 pF),
and the worst hold (-1.65 ns at bank 6's A_ADDR) came from a 1.88 ns
library hold time behind a slow A_CLK edge on the SRAM clock branch.

**fp16, dropped.** After every repair, buffers between two zones moved to
the centre of their neighbours or below the band (573, 759, 443 and 83 of
them in the four stages). The mouths then carried 389 to 532 nets against
323 to 411, and the global route ended with 19,520 edges over capacity at
0.05 and 19,599 with Metal2 and Metal3 whole, 11.3 m, after 55 minutes.

The flow as landed is fp15b's, with 0.05 kept back on Metal2 and Metal3
(1864d4d). Its own build, fp17 (8 threads; global placement does not
repeat exactly, so the placement differs slightly from fp15b's), passes
the floorplan check (44 of 44) and routes globally with 9 edges over
capacity, under the stage's limit of 20, 6.58 m in 9 min 22 s::

    route: 9 global route edges over capacity
    timing: worst setup slack -13.410 ns, worst hold slack -3.983 ns, setup tns -1669.136 ns

repair_design then added 523 buffers and resized 134 cells, and setup
repair ended at -6.569 ns with 606 endpoints failing (worst at the window
reader's entry_lane_data registers). Its hold repair and second route had not ended when this record was
written, so the stage's outcome on the landed flow is not known.

Trial 4: a bounded detailed route
---------------------------------

.. image:: second_floorplan_fp17.png
   :width: 400

.. image:: second_floorplan_route_trial.png
   :width: 400

Left: fp17, the landed flow's build, after scan hold. Right: the trial's
database after four rounds with the router's violations in red; they
gather at the feet of the four channels and east of bank 7. Both pictures
were drawn by flow/picture.tcl and flow/picture.py, the violations taken
from the router's report by flow/violations.awk.

fp15a's global route (0.05, no timing repair, no diodes or decap) went to
the detailed router for three rounds at 6 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
   * - Violations
     - 84,181
     - 65,092
     - 59,732
     - 35,030
   * - Minutes
     - 20.1
     - 18.1
     - 17.0
     - 35.1

After round 2, by layer (the router's table)::

    Viol/Layer        Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..l1
    Cut Spacing          1      0      1      0      1      0      0      0      0
    Metal Spacing        0  11871      0    479      0    774      0    182     11
    Off Grid             0      2      0      0      0      0      0      0      0
    Short                0  30907      3   8801      3   4085      2   2605      4

Round 0 of the first floorplan's full run had 37,667 violations and round 2
15,041 (runs/route_macro_rows.rst). Here 42,778 of 59,732 are on Metal2,
whose global capacity was kept back by only 0.05: the global router's
demand leaves the detailed router no spare Metal2 tracks for pin access
and detours. The bound of 3 gave four rounds, since the router counts from
0; after round 3 the table read::

    Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..l1
    Metal Spacing     5277      0    404      0    675      0    167      9
    Off Grid             2      0      0      0      0      0      0      0
    Short            15343      1   7181      3   3475      2   2491      0

Of the 16,540 entries of the router's report after round 3, 10,441 lie in
the 100 um below the band's foot, where the channels' wires fan out, 3,816
inside the four channels (410, 592, 1,828 and 986), 312 elsewhere in the
band and 1,971 in the rest of the search region. The whole trial took
1 h 30 min. The router warned that 528 macro pins have no
shape on its grid (DRT-0418), 132 on each of banks 1, 2, 5 and 6 and none
on the others (the first floorplan had 793); whether each got an access
point was not read, and two Metal2 items of its table are off grid.

What this leaves open
---------------------

The band can now be routed globally without overflow (fp13t, fp15z), but
not yet with timing: the routes' estimates put setup 10 ns short where the
placement saw it met, and repair with a second whole route brought back 67
edges over capacity. The detailed router's first rounds left tens of
thousands of shorts on Metal2, where 0.05 leaves it almost no spare
tracks; the kit's own advice for large designs is to keep more of Metal2
back, which this floorplan's mouths cannot give. The mouths carry 323 to
411 nets each (fp15a), and every step that moved logic into or out of the
channels moved that count the wrong way or made the route worse. What
remains is to send fewer wires through each mouth at the RTL: each
layer's window and seed extraction in its channel (48 window bits and 16
seed bits in place of two 64-bit words, 0ca49e9 allows it) with its word
registers, placed as one group above the mouth; or a band of fewer, wider
channels. No detailed route, GDS or sign-off run exists for this
floorplan.
