Detours round the channel mouths
================================

The full run of 753f5e7 signed off at -5.78 ns of setup, and its worst
paths ran through nets of 0.5 to 1.1 pF: the routed repair's own buffer
``fanout8691`` (``sg13g2_buf_1``) drove 1,075 fF on the MBIST sequencing
path, and layer 3's clusterer ``window[26]`` drove 561 fF. This record
reads why on that run's databases and tries three changes, each judged on
the flow's own figures. The counts come from two scripts committed for
the purpose, run under OpenROAD's Python:
``scripts/net_detours.py`` (routed length against the half perimeter of
the pins' box, on a routed database) and ``scripts/mouth_nets.py``
(global route guides across each channel's mouth, 3 um below the band's
foot, on the global route stage's database).

What the databases show
-----------------------

* Detours. On 753f5e7's route database 286 of 45,775 routed signal nets
  run more than 500 um beyond their pins' box (616 more than 200 um); the
  worst, ``net1910`` (the clock-gate enables of banks 0, 2, 4 and 6),
  runs 3,965 um for a 1,256 um box. After the routed repair 359 do, and
  the repair's new nets are the worst: ``net8655`` from the repair's
  ``wire8656`` at the foot of channel 3 to a word register in channel 2
  runs 4,157 um for a 574 um box, from x 1,174 to 2,250 um and y 1,018 to
  2,279 um, round the band's top edge. The full run of 35100e7's route
  database has 296 over 500 um.
* The mouths. On 753f5e7's global route database 337 to 354 nets cross
  each channel's mouth: Metal2 132 to 152, Metal4 173 to 186, TopMetal1
  31 to 37, against 199, 199 and about 41 tracks in the 95.6 um channel
  (pitches 0.48, 0.48 and 2.28 um, before the grid's straps). 294 to 311
  of them join the channel's own cells to the search region; 20 to 50
  join two channels. With the mouths that full, the global router routes
  what does not fit round the band and reports no edge over capacity.

Routed repair without buffering
-------------------------------

Each trial below starts from 753f5e7's route database (61 router
violations; flow's extracted setup TNS -263.5 ns, 157 slew, 87 load and
10 fanout misses before the repair) with main's flow/eco.tcl at 35100e7
changed as named. eg0 to eg3 stop after the repair's incremental global
route and count its guides (touched nets whose guides' box runs more
than 500 um beyond their pins' box); es, eu and eb route sixteen rounds
and extract.

.. list-table::
   :header-rows: 1

   * - Trial (threads)
     - Change
     - Nets routed again; over 500 um
     - After the route, extracted: TNS (ns), slew, load, violations
   * - main's first pass, in the full run of 753f5e7 (8)
     - repair_design and repair_timing with buffering
     - 2,252; 84 (eg0, the same repair, 3 threads)
     - -326.0, 120, 79, 1
   * - eg1 (3)
     - as eg0, with Metal2 and Metal3 adjustments 0 for the incremental
       route
     - 2,252; 86
     - not routed
   * - eg2 (4)
     - no repair_design, repair_timing without buffering or cloning
     - 1,179; 9
     - not routed (estimated TNS after the repair -56.8 ns against -53.9)
   * - eg3 (4)
     - eg2 and repair_design with the buffers set dont_use: the repair
       still inserted 65 buffers
     - 1,643; 50
     - not routed
   * - es (6), first pass
     - as eg2
     - 1,179
     - -86.2, 134, 75, 20
   * - es (6), second pass with buffering on es's routed wires
     - main's repair
     - 1,690
     - -242.0, 96, 75, 1
   * - eu (6), first pass
     - eg2, with each driver of a slew or load miss made the next larger
       size of its family up to three times first (55 cells; 40 had no
       larger size)
     - 1,335
     - -85.9, 125, 39, 4
   * - eu (6), second pass, the same on eu's routed wires
     - as eu's first pass
     - 466
     - -87.0, 116, 39, 1
   * - eb (5), first pass
     - eu, and a ``sg13g2_buf_8`` beside each of the 40 drivers with no
       larger size, taking all its loads
     - 1,500
     - -119.8, 42, 41, 5
   * - fe2 (4), for comparison: main's second pass on the run's first
       pass
     - main's repair
     - 1,565
     - -165.0, 34, 68, 1

Most of eu's slew misses sit on nets of ``o21ai_1`` gates, which have no
larger size, far from the word registers they feed (the next section). The
load counts include the 20 output pads at their board loads, which
sign-off holds to their delay tables instead. eb is kept (e1ded8d): the
routed repair resizes, buffers only beside a driver at its largest size,
and runs twice as before. eb's second pass and a full run with it have not
been run. The flow's TNS includes seg_tx's outputs (about -3.6 ns each),
which sign-off times against seg_clk and meets.

Gates between the channel cells and their registers
---------------------------------------------------

On eu's routed database the worst clk_core path ran from bank 4's output
pin 56 (``A_DOUT[56]``, 5.51 ns at the slow corner) through a
``nand2_2`` beside the pin in channel 2 (y 2,158 um) to an ``o21ai_1`` at
(1,453, 1,285) um in the search region and back up to layer 2's word
register ``held_even[56]`` in the channel: -1.72 ns, the ``nand2_2``
driving 436 fF. The ``o21ai_1``'s other two inputs come from the search
region, and the placer left it there. The global placement stage puts in
a channel the cells at its banks' pins, the registers on their nets and
the registers of the bank's and layer's hierarchy, but not a gate between
them.

Trial sw: a gate that one layer's channel cells drive and that drives
that layer's registers alone joins the channel (268 gates). Built from the
full run of 35100e7's power grid database with main's flow at 35100e7
and this change, 1 thread to the scan hold stage and 2 at the global route
stage (the run: 8 threads):

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Full run of 35100e7
     - sw
   * - TNS after the first repair (ns)
     - -99.8
     - -36.6
   * - TNS at the stage's end (ns)
     - -177.5
     - -46.0
   * - worst clk_core slack (ns)
     - -1.80 (``held_odd[48]`` to ``entry_seed_offset[1]``)
     - -0.45 (``held_odd[40]`` to ``entry_seed_offset[1]``)
   * - slew and load misses after the third route
     - 48, 27
     - 28, 26
   * - nets across the four mouths
     - 338, 348, 358, 353
     - 329, 347, 340, 348
   * - standard cells with decap
     - 839,918 um2
     - 835,384 um2

The worst slack in both is tdo's (-4.36 ns, a listed miss). The clock
tree stage's TNS was -33.5 ns against the run's -34.8 ns. sw is kept
(e1ded8d).

sw then went on with main's route stage (twelve rounds) and main's
resizing routed repair of e1ded8d, both at 6 threads:

.. list-table::
   :header-rows: 1

   * - sw
     - Figures
     - Full run of 35100e7 (8 threads)
   * - route stage
     - 34,730 / 16,705 / 15,360 / 2,987 / 1,120 / 391 / 279 / 219 / 135 /
       132 / 73 / 68; 147 antenna nets
     - 60 after twelve rounds; 145 antenna nets
   * - extracted, before the routed repair
     - TNS -131.9 ns, 82 slew, 80 load misses
     - -237.8 ns, 191, 99
   * - routed repair, first pass
     - 40 drivers made larger, 22 buffered beside them, 114 cells
       resized and 53 added in all, 1,058 nets routed again; route 0 at
       its twelfth round; antenna repair 148 nets, 282 diodes; its route
       0 at the thirteenth round
     - buffering: 2,443 nets routed again, route 0 at its fifteenth
       round, 2 after the antenna repair's route
   * - extracted, after the first pass
     - TNS -64.0 ns, 28 slew, 43 load misses (20 of them output pads),
       0 router violations, 26 antenna nets
     - -372.0 ns, 131, 97, 2 violations, 29 antenna nets

The worst clk_core paths after sw's first pass run inside the layers'
clusterers (-0.84 ns, ``window[21]`` to ``carry_phase[0]`` of layer 2);
the seg_tx outputs (-3.62 ns in the flow) are timed by sign-off against
seg_clk. The flow's 28 fanout misses after the pass are the antenna
diodes on their nets, which sign-off's electrical check leaves aside.

sw's second pass (the same repair on the first pass's routed wires, with
e1ded8d's rule) made 7 drivers larger, buffered 2, resized 32 cells in
all and routed 260 nets again (estimated TNS -30.1 ns). Its route went
3,798 / 896 / 755 / 209 / 115 / 76 / 58 / 6 / 6 / 0; the antenna repair
then found 30 nets and put in 54 diodes, and the route after it went
3,199 / 874 / 769 / 175 / 125 / 105 / 105 / 105 / 105 / 100, where it
stood when the trial was stopped for the session's end. Under 55f4649
such a pass is dropped and the first pass's clean database goes on; the
old rule would have kept it. The antenna repair's route, not the
repair's own, leaves the violations in both this pass and the full run
of 35100e7. sw has had no sign-off run.
