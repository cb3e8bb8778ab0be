Detailed routing over the macro rows
====================================

.. image:: route_violations.png
   :width: 500

The routed layout of 2dc3af4 (second full run, below) with the detailed
router's 3,556 violations marked in red, each widened to 4 um. They sit
over row D's lower edge and row C's upper edge, the two pin edges that face
the 147 um layer 2 and 3 channel.

Why detailed routing leaves violations, read from the router's own
violation reports and the global router's guides, and three trials that
each changed one thing. All runs in this record use the files of commit
9a6c95f (the netlist with one tie cell per constant load) unless named.

The first route's database, routed again
----------------------------------------

The global route database of the first detailed route (2f2b749 files with
cc765d9's route fix, one tie net of 2,330 pins) was routed again for two
rounds at 4 threads with a violation report. The router gave the same
first round as before, 33,160 violations, and 22,089 after the second::

    [INFO DRT-0199]   Number of violations = 22089.
    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1 To..l2
    Cut Spacing          0      0      0    488      0      1      0      0
    Metal Spacing     2044     27   1427      0   1272      0   2774     42
    Short             1731    237   4976      0   4973     41   1965     42

Of the 18,165 violations with a place in the report, 14,707 (81%) lay
between y = 1,000 and 1,530 um, the band of macro rows B, C and D and the
layer 2 and 3 channel, and 12,022 (66%) over the SRAMs themselves.

What is left for wires over a hit-map macro
-------------------------------------------

From the macro's abstract: 200 supply pins (VDD!, VSS!, VDDARRAY!) and 201
blockages run its full height on Metal4 and cover 713.8 um of its 784.5 um
width (91%). Metal1 and Metal3 are blocked whole, Metal2 nearly so. The
global router knew it; its guides on that database:

.. list-table::
   :header-rows: 1

   * - Layer
     - Guide length (um)
     - Over the SRAMs (um)
   * - Metal4
     - 1,193,054
     - 115
   * - Metal5
     - 1,566,763
     - 143,582
   * - TopMetal1
     - 252,518
     - 171,626
   * - TopMetal2
     - 51,430
     - 5,868

Two thirds of all TopMetal1 wiring lies over the SRAMs, mostly over rows B
and C, which stand back to back across 1,569 um of the 1,830 um core.

Trial 1: 15% kept back above Metal3 at global route
---------------------------------------------------

The kit's advice for large designs (adjustments of 0.65 on Metal2, 0.5 on
Metal3, 0.15 above, where the flow has 0.55, 0.45 and 0) on the files of
fd7c870, 8 threads. The global router needed all 50 extra rounds and left
5 edges over capacity, all at the ends of rows B and C (x = 518 to 526 um
and 2,030 to 2,038 um), and the detours cost timing::

    [INFO GRT-0018] Total wirelength: 6458241 um
    [INFO GRT-0303] Global routing runtime = 00:23:04
    route: 5 global route edges over capacity
    timing: worst setup slack -11.658 ns, worst hold slack -3.732 ns, setup tns -1831.242 ns

It was stopped in the repair that follows. The flow keeps 0.55, 0.45 and 0.

The full run's route (make signoff, clean clone of 9a6c95f)
-----------------------------------------------------------

Global route needed all 50 extra rounds (23 min 44 s) and left 1 edge over
capacity, 0 after the repair. With the tie split the detailed router
converged far better than before, and stopped at its bound of 6 rounds
(8 threads, about 7 minutes a round):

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
   * - Violations
     - 37,667
     - 16,040
     - 15,041
     - 4,798
     - 4,131
     - 3,788
     - 3,556

Counted in 100 um tiles, 3,545 of the 3,556 entries of the router's
report after round 6 lie in the tiles that hold macro rows B, C and D
(y = 1,000 to 1,300 and 1,400 to 1,600 um). The tiles of the layer 2 and 3
channel between y = 1,300 and 1,400 um hold 1, and the rest of the core 10.
By kind: Metal4 shorts 1,235 (1,257 of the Metal4 items
are with VDD or VSS, at the landing pads of vias beside the macros' Metal4
supply pins, spaced like the macro grid's Metal5 stripes), Metal5 shorts
1,117 (between signals), Metal5 spacing 414, TopMetal1 spacing 354, Metal4
spacing 249, TopMetal1 shorts 90, Via4 cut spacing 85. 793 SRAM pins lie
off the routing grid (DRT-0418); their centres fall on every residue of
the 0.48 um track pitch, so no shift of the macros puts them on it.

Trial 2: a passage between the two macros of each row
-----------------------------------------------------

The rows moved to 40 um from the core's west edge, leaving 100.8 um between
the two macros of every row, where every layer runs upright (the same
netlist, placed and routed through 7 rounds at 6 threads in a separate
build):

.. list-table::
   :header-rows: 1

   * - Item
     - Rows as in the architecture
     - With the passage
   * - Global route extra rounds, time
     - 50, 23 min 44 s
     - 19, 4 min 16 s
   * - Global route wire length
     - 6.50 m
     - 6.03 m
   * - Edges over capacity
     - 1
     - 0
   * - Setup TNS after the global route repair, all groups (ns)
     - -797
     - -418
   * - Worst setup slack after that repair (ns)
     - -5.81
     - -4.35 (tdo)
   * - Detailed route violations, rounds 0 to 6
     - 37,667; 16,040; 15,041; 4,798; 4,131; 3,788; 3,556
     - 32,490; 13,345; 13,248; 5,515; 4,904; 4,535; 4,283

The passage shortens the wiring and halves the negative slack at global
route, but it does not help the detailed router: after seven rounds it
leaves 20% more violations. It is not taken into the flow; the floorplan
stays as the architecture draws it.

Trial 3: Metal4 blocked over the SRAMs
--------------------------------------

An obstruction on Metal4 over each SRAM (1 um clear of its pin edges) on a
copy of the full run's global route database, routed at 6 threads. The
global router already kept off Metal4 there, so this only stops the
detailed router's own detours over the macros:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
   * - Full run
     - 37,667
     - 16,040
     - 15,041
   * - Metal4 blocked
     - 36,850
     - 15,894
     - 14,475

About 4% fewer after three rounds. The trial was stopped there to free the
cores for the second full run, so its later rounds are not known, and it
is not taken into the flow.

Antenna repair on a dirty route
-------------------------------

After its 6 rounds the full run's route stage found 288 nets over the
antenna ratio and repaired them (775 diodes and 4 jumpers in the first
pass), then routed again for 4 rounds, twice::

    [INFO ANT-0002] Found 288 net violations.
    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
    [INFO GRT-0015] Inserted 775 diodes.

.. list-table::
   :header-rows: 1

   * - Route
     - Violations after each round
   * - First, 7 rounds
     - 37,667 to 3,556
   * - After the first antenna repair
     - 28,096; 21,858; 21,625; 18,120
   * - After the second (45 nets, 194 diodes)
     - 36,765; 35,856; 35,694; 34,620

The stage ended with 34,620 violations by the router's count (21,049
entries in its report) and 11 nets over the antenna ratio. Each new route started far above where the last
one ended. From 2dc3af4 on, antenna repair after detailed routing waits
for a clean route, with one repair iteration as the router asks; the
antenna repair at global route stays.

Sign-off of the full run
------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of 9a6c95f
ran from synthesis to the merged GDS and through ``signoff run`` and the
own checks, in 3 h 25 min (62 min of it in ``signoff run``, whose DRC
group finished last, after 3,695 s)::

    SIGNOFF FAIL lichen_chip (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Among the groups that passed are bench, gatesim (every bench run on the
synthesis and final netlists, MBIST of all nine macros and the TAP vectors
among them), equiv, crossings, macros, power (103.8 mW on the workload)
and IR drop (4.5 mV, 0.38%). The own checks passed except utilization
(59.0% without decap). Each miss has a row with its figure in
signoff/pending.

The routed repair stopped at once, and the routed database went on
unrepaired::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'reset_delay_98507/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net6294
    eco: repair stopped (RSZ-3006), the routed database is kept as it is

With the 568 nets that have a dont_touch load kept out (d4b9b1f), a trial
on that routed database at 3 threads got through repair_design (239
buffers, 68 cells resized) and the setup and hold repair, but legalization
then moved 12,999 cells and 16,899 nets lost their wires. A second trial
locked the cells that the repair left alone and stopped in legalization
(DPL-0036). Neither trial routed again. Sign-off's DRC also found the
TopMetal fill squares 0.5 um too narrow (41,966 TM1Fil.a and TM2Fil.a),
fixed in d4b9b1f. The fill step of d4b9b1f, run again on the first full
run's merged GDS, drew 19,425 and 22,541 squares, and a KLayout width and
space check of them found none under 5 um wide or 3 um apart, where the
same check on the full run's GDS flags every square. Sign-off's DRC has
not run on the new fill.

The second full run (2dc3af4) took the first run's build through global
route, which had the same inputs, and reran from detailed route with
antenna repair held back. Its route reproduced the first route's rounds
exactly (37,667 to 3,556) and left 288 nets over the antenna ratio.

Its sign-off (``make signoff FLOW_THREADS=6 SIGNOFF_JOBS=6``) gave the
same verdict and groups as the first run::

    SIGNOFF FAIL lichen_chip (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First run (9a6c95f)
     - Second run (2dc3af4)
   * - Router violations
     - 15,859
     - 3,522 (1,130 shorts)
   * - DRC errors
     - 45,144
     - 42,984, of which 42,324 TopMetal fill width
   * - LVS shorts
     - 25
     - 9
   * - Nets over the antenna ratio
     - 11
     - 288
   * - Setup slack, func, slow corner (ns)
     - -6.59
     - -12.00 (window_read's load_even net, 8.1 ns slew)
   * - Hold slack, func, fast corner (ns)
     - -0.79
     - -0.81
   * - Power on the workload (mW)
     - 103.8
     - 104.2

With no routed repair in either run, setup follows the detours of the
unrepaired wires.

Trial 4: no diodes at the SRAM pins
-----------------------------------

The 3,810 diodes that global route puts beside each SRAM input and each
gate that an SRAM output drives crowd the pin edges, so they were removed
from a copy of the full run's global route database (with an incremental
global route of the nets they sat on) and the design routed again at 7
threads. It did worse, and was stopped after round 3:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
   * - Full run
     - 37,667
     - 16,040
     - 15,041
     - 4,798
   * - Without the SRAM pin diodes
     - 36,851
     - 17,897
     - 16,960
     - 8,045

What follows
------------

* Pin access along the channel of layers 2 and 3: 147 um between rows C
  and D, with four macros' pins on its two edges. The diodes there are
  not the cause (trial 4).
* The routed repair: legalization that moves only new and resized cells,
  then a route of the touched nets.
* Sign-off of the 5 um TopMetal fill and of the fill coverage rules that
  fail in some 800 um windows.
