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

What this leaves open
---------------------

The turned macros pass the first two trials, but the global route of the
band does not converge, so the floorplan is not yet shown to be routable
and the first floorplan's figures cannot be compared beyond the table above.
The next steps follow from the counts: each channel must carry fewer wires
through its mouth, and the placer's and the clock tree's clusters must not
join cells of two channels. The RTL now allows each layer's window and seed
map part to be extracted in its channel (0ca49e9), so that 48 window bits
and 16 seed bits could go down in place of two 64-bit words, but no
placement yet keeps the word registers and the extraction above the mouth.
