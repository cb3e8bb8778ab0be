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

Channel cells at their pins' heights (fp18 to fp20)
---------------------------------------------------

fp17's channels were empty above 320 um and full at their feet: in the 40 um
steps of height from 160 um below the band's foot, the cells (channel and
40 um either side) used 0.33 / 0.55 / 0.81 / 0.61 of the area in channel 0
and 0.31 / 0.65 / 1.00 / 0.77 in channel 3, with the write data registers of
both banks and the word registers piled there. The banks' data pins, though,
run the whole 784 um of the turned macro's edge (A_DIN and A_DOUT from 1,457
to 2,234 um, the address and control pins near 1,840 um), so each bank's 64
write data wires and 64 read data wires ran the channel's length down to
the pile, where trial 4's violations gathered.

**fp18.** After the first global placement, a channel cell on a bank pin
stands at the pin's height beside the macro edge that carries it, and a
channel cell on the nets of such cells at their mean height; the cells are
packed row by row from the two macro edges inward and held while the placer
places the rest (2,031 cells). Channel 3's foot fell to 0.08 to 0.33 of its
area, and its write data registers stood 6 to 8 to every 40 um up the whole
channel. The word registers stayed near the foot, since each sits two gates
behind its bank's output pin. The first global route (8 threads) ended with
85 edges over capacity (5.89 m, 9 min 11 s): six nets of channel 3's foot
crossed banks 5 and 6 at 16 edges each, the rest one track over in channel
3, and the stage stopped at its limit.

**fp19 (placement of 056ab42, one route after repair).** Every other
channel cell takes the mean height of the nearest anchored cells found up
to three gates away (2,246 cells)::

    place: 2246 channel cells stand at the heights of their bank pins
    route: 0 global route edges over capacity
    timing: worst setup slack -7.858 ns, worst hold slack -3.878 ns, setup tns -678.592 ns

0 edges in 2 min 16 s and 5.92 m, against fp17's 9 edges in 9 min 22 s,
6.58 m, -13.41 ns and -1,669 ns. repair_design added 406 buffers, setup
repair ended at -2.958 ns (the seg_data outputs; 158 endpoints), hold repair
at -0.635 ns, and the second route again had no edge over capacity. But it
detoured a few of the window extraction's nets that the repair had left
short: one a221oi_1 then drove 0.557 pF (7.6 ns), and setup on the second
route's estimates fell to -7.871 ns at entry_lane_data[40].

**fp19g, the same database with the routes after repair changed.** The
routes after repair give the tenth of the nets with the worst slack the
first claim on congested edges (``-critical_nets_percentage 10``), and a
route that leaves slew or load violations gets repair_design and one more
route::

    route: route 2, 180 slew and 66 load violations, worst setup slack -7.896 ns
    route: route 3, 124 slew and 38 load violations, worst setup slack -4.453 ns
    route: route 4, 139 slew and 41 load violations, worst setup slack -6.618 ns

The third route was the best (tdo, a listed miss, is -4.36 ns); the fourth
detoured banks 6 and 7's write data instead, so the stage stops after the
third (056ab42). Each route took about 2 minutes. The slew and load counts
include nets that repair_design leaves alone and never reach zero.

**Capacity kept back, on fp19's database (2 threads, first route only).**

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3 kept back
     - Overflow (edges)
     - Setup before repair
   * - 0.05, 0.05 (the flow)
     - 0
     - -7.86 ns
   * - 0.30, 0.05
     - 635, nearly all horizontal over banks 5 to 7 and east of bank 7
     - -13.95 ns
   * - 0.15, 0.20
     - 16
     - -14.58 ns

A run with 0.05 and 0.30 had not ended after 45 minutes and was stopped.
The channels need nearly all of their vertical tracks, so the flow keeps
0.05.

**fp20: odd banks mirrored (33fe101).** The odd banks stood in R270, which puts bit 0
of every bus at the top of the band while R90 puts it at the foot, so the
hit-map word's bit k went to two heights in the channel, and so did the two
read words that the window extraction joins bit by bit. In MXR90 (R90
mirrored) the odd banks keep their pins to the west and put bit 0 at the
foot like the even banks. The power grid reaches every supply pin of the
nine macros (1,712 shapes, each with a via, read from the grid's database)
and PSM-0040 reports both nets whole. The global route stage (8 threads, the
flow of 056ab42 with the banks mirrored)::

    route: 0 global route edges over capacity
    timing: worst setup slack -7.705 ns, worst hold slack -3.688 ns, setup tns -1167.760 ns
    route: route 2, 177 slew and 71 load violations, worst setup slack -4.411 ns
    route: route 3, 110 slew and 39 load violations, worst setup slack -4.358 ns

First route 6.08 m in 2 min 37 s. After the third route the worst clk_core
setup slack is -1.98 ns (g_read_layer[1].address_odd); tdo stays at
-4.36 ns, the seg_data outputs at -2.53 ns (setup) and -3.68 ns (hold at the
fast corner, where their flops are clocked apart on purpose).

Trial 5: the first detailed route of the band
---------------------------------------------

.. image:: second_floorplan_routed_fp19.png
   :width: 400

fp19's global route stage (placement of 056ab42, one route after repair)
went through flow/route.tcl as the route stage runs it: 6 threads,
``ROUTE_ITERS`` 6, so seven rounds, with no antenna repair since the route
did not come clean. The picture shows the routed database with the router's
final violations in red (flow/picture.tcl, flow/picture.py and
flow/violations.awk).

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - fp19 (trial 5)
     - 71,199
     - 50,411
     - 47,167
     - 16,298
     - 13,392
     - 12,396
     - 11,829
   * - fp20 (trial 6, 8 threads)
     - 72,979
     - 47,226
     - 46,161
     - 12,401
     -
     -
     -
   * - fp15a (trial 4)
     - 84,181
     - 65,092
     - 59,732
     - 35,030
     -
     -
     -

The stage ended with::

    route: 11829 router violations, 269 nets over the antenna ratio

Of its 11,829 report entries, 9,940 lie inside channel 3, most of them in
its lowest 150 um (2,425 and 2,737 in the two 100 um tiles above the
foot), 1,449 at the feet of channels 1 to 3, 167 in channels 1 and 2, and
256 in the whole search region. Metal2 shorts lead (5,241), then Metal3
shorts (2,207). The nets with the most entries in channel 3 are the fanout
trees of layer 3's window select registers (net4405 to net4448, up to 141
entries each) and the select registers' own nets; channel 3 also holds
about 250 more unnamed gates in its lowest 300 um than channels 0 to 2 (89
nand2_1 against 10 to 22, 85 inv_1 against 31 to 44, 81 o21ai_1 against 19
to 31, fp20's global route database): layer 3's window extraction stands in
its channel, the other layers' below the band (inferred from the counts,
not traced gate by gate). Trial 6's report after its
round 3 (fp20) shows the same: 5,788 of 12,401 in channel 3, 969 in the
search region.

Metal2 kept back below the band
-------------------------------

The guides of fp20's global route (stored in its database) show where the
layers are loaded. In 100 um tiles of the search region, the guides' length
on Metal2 came to 60 to 130% of the tile's track length, on Metal3 to 40 to
90%, on Metal4 to 0 to 35% and on Metal5 to 0 to 5%: the router fills
Metal2, the layer of every standard cell's pin access, to the 0.05 kept
back and leaves the upper vertical layer nearly empty. (The guides count a
net on every GCell that it touches, so the figures overstate the tracks
used; they compare layers and tiles.) The router's region adjustment would
keep Metal2 back below the band only, but in this version it reports
Metal2's resources as 14,717,747 against 1,010,375 (``set_global_routing_
region_adjustment`` with 0.35 and 0.50, both stopped). So the global route
stage now lays obstruction stripes on Metal2 over the core below the band,
6 tracks of every 10, from the core's foot to 20 um below the band, which
only its global routes see; they are removed before the database is
written, so the detailed router has the whole layer for pin access and
follows the guides (13bdb1f). Probes on fp20's scan hold database (first route only,
4 threads):

.. list-table::
   :header-rows: 1

   * - Stripes
     - Metal2 resources
     - Overflow
     - Setup before repair
   * - none
     - 1,010,375
     - 0
     - -7.71 ns (the stage)
   * - 4 of 10 tracks
     - 810,649
     - 0
     - -7.70 ns
   * - 6 of 10 tracks
     - 710,141
     - 0 (6.04 m, 2 min 10 s)
     - -7.53 ns

With 4 of 10, the Metal2 guides fell by about 15 points in most tiles of
the search region and Metal4 rose by 10 to 20. The first round of the
detailed router on the 6-of-10 route (fp20s, first route only, 8 threads)
ended with 43,525 violations in 9 minutes, against fp20's 72,979 in 19
minutes (with repair, diodes and decap), and the second round with 21,093
against 47,226; Metal2 shorts 13,470 after the first round. fp20s lacks
the stage's repair buffers, diodes and decap, so the comparison is not
exact.

The whole stage with the stripes on fp20's scan hold database (fp20t, 4
threads) kept 0 edges over capacity in all three routes (6.06, 6.16 and
6.16 m)::

    route: 391 Metal2 stripes keep 6 of 10 tracks back below the band for the global routes
    route: route 2, 156 slew and 66 load violations, worst setup slack -5.610 ns
    route: route 3, 133 slew and 46 load violations, worst setup slack -4.358 ns

The worst clk_core setup after the third route is -3.71 ns
(g_read_layer[3].address_odd[2], then held_odd[11] of layer 3 at
-3.08 ns), against -1.98 ns without the stripes: the search region's wires
now climb to Metal4, and channel 3's are the worst again. The written
database carries no stripe (its obstructions are those of fp20's).
The first two rounds of the detailed router on fp20t's stage database (8
threads) ended with 49,096 violations (in 8 min 54 s) and 27,147, against
fp20's 72,979 (in 19 minutes) and 47,226 on the same stage without the
stripes; Metal2 shorts 15,751 after the first round. Of the 16,681 entries
of the report after the second round, 3,801 lie in the search region
(fp20: 9,619 of 20,010), 9,714 in the four channels, spread evenly
(2,145 to 2,655), and 2,950 at the feet.

The full run of f05a4a9
-----------------------

``make signoff`` ran from a clean clone of f05a4a9 (the flow of 13bdb1f,
8 threads, ``ROUTE_ITERS`` 6 and ``ROUTE_REPAIR_ITERS`` 3). It is the
first run of the whole flow on this floorplan. Stage times from the logs:
synthesis to scan hold 12 min, global route stage 19 min, detailed route
1 h 18 min, routed repair 33 min.

The global route stage kept 0 edges over capacity in all three routes.
Setup before repair was -8.43 ns (TNS -1,048 ns), after the third route
-6.13 ns, which is an MBIST compare path of bank 7: its ``nand4_1`` in
channel 3 drives a 0.47 pF wire to an ``or4`` that global placement left
east of the band, 370 um away, with an 8.2 ns slew::

    route: route 3, 95 slew and 45 load violations, worst setup slack -6.148 ns
    u_core.u_hitmap_store.g_bank[7].u_sram.u_macro/A_DOUT[21] -> _54306_ (nand4_1) -> _54307_ (or4_2) -> group_some_zero[1]   -6.130   slack (VIOLATED)

The detailed router's seven rounds ended with 4,173 violations (trial 5
on fp19 left 11,829), by round::

    50,069  27,732  26,059  9,647  6,125  5,160  4,173

Of these, 2,149 lie in channel 3 and 893 at its foot, 55 to 102 in each
other channel and 4 to 494 at the other feet, and 6 in the search region.
Metal2 shorts (1,794) and spacing (636) lead, then Metal3 shorts (696).
180 nets are over the antenna ratio. Diodes go in only on a clean route,
so none were added.

The routed repair then made the route worse. It met setup -9.98 ns and
TNS -448 ns on the extracted route, estimated -4.29 / -110 ns after its
repair (394 cells added, 268 resized, legalization moved only those), but
its route of the 3,746 touched nets tore up the neighbourhood::

    eco: router violations 4173 before, 7797 after, 240 nets over the antenna ratio
    eco: after the ECO route, extracted, setup WNS -7.223 ns TNS -893.4 ns (slow), hold WNS -3.704 ns TNS -62.1 ns (fast), 234 slew, 90 load and 1 fanout misses

.. image:: second_floorplan_eco_f05a4a9.png
   :width: 500

The picture shows the ECO's route with its 7,797 violations in red: long
shorts over the macros and on the wires to the west and east pads, which
the route stage had left clean.

The ECO stage now drops its result when its route leaves more violations
than it found on a route that was not clean, and the routed database goes
on unchanged (2453cc6). The same stage on a copy of the run's routed
database (ecog, 4 threads) repeated every count of the run and then
dropped the ECO::

    eco: router violations 4173 before, 7797 after, 240 nets over the antenna ratio
    eco: dropped, the ECO route left more violations than it found; the routed database is kept as it is

The run's final stage then did not end. Its routed decap step looks for a
free instance name with ``findInst``, and on a database from which the
ECO had removed 482 decap cells that lookup stopped returning after some
80 new cells (reproduced in a session of its own on the ECO's database,
also with fresh names; on the routed database 2,000 cells went in at
about 10 us each). The run was stopped after an hour in that step. On the
ECO-free database the step ran, but it filled every gap of the core,
the empty regions too: 97,313 cells, 140% of the standard-cell area, 633
of them outside their rows (DPL-0004, DPL-0033). The step is off for now
(b4ab239) and the decap of the global route stage stays.

The run was continued in the same clone from its own stage databases: the
two fixes above were cherry-picked onto f05a4a9, the ECO stage's output
was taken from ecog (the routed database itself, since the ECO is
dropped) and ``make signoff SIGNOFF_JOBS=8`` went on from the final stage.
Its sign-off figures are those of this continued run (section "Sign-off
on the second floorplan" below).

Three causes found in this run
------------------------------

Channel 3 again holds three quarters of what is left. Tracing the
unnamed gates of each channel's lowest 300 um back and forward to named
registers (fp20t, the same flow) shows the difference: channel 0's 119
small gates lie between the clusterer's window registers and the write
data registers, while channel 3's 312 include layer 3's window
extraction, fed by its word registers (156) and window selects (90) and
feeding the lane registers (34). The placer had left layers 0 to 2's
extraction below the band, since the lane registers that take the
windows stand below channels 2 and 3 (x 1,237 to 1,877 um), and layer 3's
in its channel. Channel 0, whose words go down its mouth as 128 wires,
routed with no violation, so the mouths are no longer what limits the
band.

The MBIST compare gates of every bank (``and4``, ``or4``) stood about
340 um east of their channel, below the next one, 520 to 710 um from the
mean of their neighbours (26 cells). The zone rounds of global placement
move only cells on nets between two zones, and these gates' nets touch
one zone.

The clock gates that hold SRAM pin registers were balanced against the
plain registers' mean, not against their macro's clock, so banks 0 to 3
took their clock 0.99 to 1.09 ns ahead of their pin registers (record
"Clock trees, second pass").

Each got a fix in the flow, judged at placement and global route on
builds at 4 threads from the run's own power grid database, and the
first also through the route stage (reverted since):

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Figures
   * - fp22 (2 threads to repair)
     - a free gate whose every neighbour stands in one channel joins it
       (49c0432)
     - 26 such gates to 1 at global placement; TNS after placement repair
       -124 against -178 ns (-4.91 ns WNS in both)
   * - fp23
     - and every layer's window extraction, the gates that the window
       selects and held words drive up to four deep, below its channel
       (b76c95e)
     - 178 gates leave the channels (channel 3's lowest 300 um: 606 to
       469 cells, the others 365 to 414); first global route 0 edges,
       clk_core setup before repair -3.88 ns, TNS -404 ns, against
       -8.43 / -1,048 ns (the same path, a clusterer window register to
       the write data of banks 4 and 5);
       after the stage's third route clk_core -2.30 ns (bank 7 to
       ``held_odd[24]`` of layer 3) against -6.13 ns, TNS -101 against
       -281 ns, 0 edges in every route
   * - fp23, detailed route (6 threads)
     - as above, route stage
     - 47,392 / 27,264 / 24,981 / 9,182 / 6,994 / 6,108 / 5,785, against
       the full run's 50,069 / 27,732 / 26,059 / 9,647 / 6,125 / 5,160 /
       4,173; channel 3 740 (full run 2,149), its foot 4,108 (893), the
       other channels 68 to 325, their feet 96 to 212
   * - fp24 (fp23's spares database)
     - and clock gates holding SRAM pin registers keep the macro's offset
       (be9cb72)
     - SRAM offsets 1.26 to 1.37 ns at the slow corner against 0.99 to
       1.26; clk_core setup -4.335 ns at the tree stage, as fp23

Sign-off on the second floorplan
--------------------------------

The continued run reached the merged GDS (fill 3.4% Activ to 19.5%
Metal5 of the die) and ran the sign-off command with 8 jobs in 46
minutes::

    SIGNOFF FAIL lichen_chip (not signed off): 22 passed; failed: slack, clocks; open: routing, antenna, drc, lvs, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every check's result is in runs/signoff_f05a4a9.rst. Against the first
floorplan's full runs:

.. list-table::
   :header-rows: 1

   * - Item
     - First floorplan (9a6c95f, 2dc3af4)
     - Second floorplan (f05a4a9)
   * - Router violations
     - 3,556 / 3,522
     - 4,173
   * - DRC
     - 45,144 / 42,984
     - 583 (540 routing, 43 density)
   * - LVS shorts
     - 25 / 9
     - 84, VDD with VSS among them
   * - Antenna nets
     - 11 / 288
     - 180
   * - Setup, slow / typical (ns)
     - -6.59 / -1.09
     - -11.32 / -3.11
   * - Hold, every corner
     - -0.79 (fast), -1.45 (scan capture)
     - met
   * - clk_core port skew
     - 4.10 ns
     - within 0.5 ns
   * - Clock pins over 150 ps (typical)
     - 18
     - none
   * - Power
     - 103.8 mW
     - 93.1 mW
   * - Utilization (own check)
     - 58.8%
     - 53.79%

The slack and clocks groups fail only on two pending rows written for the
first floorplan, which no longer match a miss (hold and clock slew); the
rows are removed since. The own checks passed spares (3.71%, farthest
flop 101.5 um), TopMetal2 spacing, BSDL (39 cells), scan shift (16 of 16
chains, 0 wrong bits) and clock slew, and failed utilization, decap (14
tiles under 4%) and notch (one signal net, the TopMetal2 straps and four
GDS layers inside the notch, not yet traced).

The extraction below the band did what it was meant to inside channel 3
(2,149 to 740 violations) but ended worse over all, because the step set
all 178 gates FIRM on the one row below the band's foot, so legalization
packed them into a block under channel 3 (x 1,500 to 1,700 um, y 1,300
to 1,400 um), where 3,132 violations now lie. It was reverted (2f7db96);
49c0432 and be9cb72 stay. A later attempt should leave the lowered gates
free below the foot, or build the extraction as a chain of AND-OR cells
along the channel at the heights of the word bits.

What this leaves open
---------------------

The band routes globally without overflow, and the first full run leaves
4,173 violations after seven rounds, three quarters of them in and below
channel 3. The flow now pulls the MBIST compare gates into their channels
and holds the SRAM offsets at the gated pin registers (judged at
placement and the clock tree); moving the extraction below the channels
moved the hot spot to channel 3's foot and was reverted. The next step is
to place layer 3's extraction without a new pile, then a full run. The
routed repair has not yet run on a clean route, and the final stage's
decap in routed gaps needs a bound to the tiles of logic and a way round
the name lookup that hangs after the repair.

Release 1.0 (e4fa399) is the next full run on this floorplan, with the
flow above and the notch fixed; it left 3,669 violations, and the fixes
judged on its floorplan afterwards (layer 3's extraction spread below the
foot among them) are in runs/release_run.rst.
