Diodes at the SRAM pins
=======================

Until this change the global route stage put an antenna diode beside every
SRAM input pin and beside every gate that an SRAM output drives, 4,173 in
all on the second floorplan, on the grounds that the macros' abstracts
carried no antenna figures. They do: in the kit's abstracts of both SRAM
masters every signal input has ``ANTENNAGATEAREA`` (and
``ANTENNAPARTIALMETALAREA`` with ``ANTENNAMAXAREACAR``) and every output
``ANTENNADIFFAREA`` (282 of 282 inputs and 64 of 64 outputs of the
single-port master, 308 and 64 of the two-port master; the three pins
without figures are the supplies). The global router's antenna repair,
the detailed router's antenna check and sign-off therefore see a macro pin
as they see any cell pin.

What the diodes cost
--------------------

Read on the routed database of fp35 (main's flow from the grid stage on
db4f87b's floorplan, 8 threads, six router rounds): of the 4,173 diodes,
1,610 stood on nets that an SRAM output drives and 2,503 on nets of SRAM
inputs (976 on bit-mask nets, 540 on data inputs, 505 on BIST data
inputs, the rest on addresses, enables and the two-port macro's inputs);
60 stood on nets that later buffering had split from every SRAM pin.
The columns beside the macro edges are packed full by the channel
placement, so legalization put many diodes in the channels' middle: of
channel 3's 929 diodes, 326 stood 48 to 64 um from its west macro edge
(161 of input nets, 165 of output nets). Between the foot and 207 um up,
the 8 um column 48 to 56 um from that edge held 184 cells, 91 of them
diodes, and the column beside it 158 cells with 23 diodes; those two
columns held 344 of the 546 router violations within 2 um of the channel after six
rounds.

The trial
---------

nd (6 threads, from fp35's scan hold database, so the same netlist,
placement and clock tree): the global route stage without the diodes,
then twelve router rounds. The global router's own antenna repair then
found 467 violations against fp35's 453 and mended them with 215 diodes
against 178 (no net left over the ratio on the global route in either).

.. list-table::
   :header-rows: 1

   * - Figure
     - fp35 (diodes)
     - nd (none)
   * - Standard cell area after the global route stage (um2)
     - 860,985
     - 840,256
   * - Setup TNS on the third global route's estimates (ns)
     - -218.7
     - -109.5
   * - Worst clk_core setup slack there (ns)
     - -1.553
     - -1.417
   * - Global route wire length (m)
     - 5.635
     - 5.541
   * - Router violations after rounds 1 to 6
     - 40,503 / 21,505 / 19,355 / 4,642 / 2,073 / 1,326
     - 37,726 / 18,947 / 17,773 / 3,808 / 2,114 / 1,234
   * - After rounds 7 to 12
     - not run
     - 1,010 / 919 / 870 / 724 / 413 / 388
   * - Nets over the antenna ratio after the route
     - 185 (six rounds)
     - 181 (twelve rounds)

Output of ``scripts/route_regions.py`` on nd's build folder::

    report                       total      ch 0      ch 1      ch 2      ch 3       m 0       m 1       m 2       m 3 band, oth below, ot
    5_2_route_drc.rpt-1.rpt      15136      2252      2714      1995      2419       155       580       311       410       144      4156
    5_2_route_drc.rpt-2.rpt      14788      2258      2797      1876      2613       150       570       290       423        61      3750
    5_2_route_drc.rpt-3.rpt       3808       388       700       603      1348         0       299       209        36        68       157
    5_2_route_drc.rpt-4.rpt       2114       165       357       201       856         0       277       156        32        60        10
    5_2_route_drc.rpt-5.rpt       1234         6       193        90       532         0       277        70        30        28         8
    5_2_route_drc.rpt-6.rpt       1010         6        68        86       464         0       277        62         3        41         3
    5_2_route_drc.rpt-7.rpt        919         2        55        86       407         0       277        62         0        27         3
    5_2_route_drc.rpt-8.rpt        870         1        54        82       364         0       277        62         0        27         3
    5_2_route_drc.rpt-9.rpt        724         0        13        75       292         0       277        56         0         8         3
    5_2_route_drc.rpt-10.rpt       413         0        33         1       147         0       224         4         0         2         2
    5_2_route_drc.rpt-11.rpt       388         0        33         0       127         0       224         0         0         2         2

The change is kept (the global route stage's diode step is gone): it
removes cells that rested on a wrong reading of the abstracts, 20,700 um2
of them, and halves the setup TNS on the global route's estimates. Its
gain in the router is clear only in the early rounds. fp35 was not routed
past six rounds, so nd's twelve-round end (388) has no like-for-like
figure; the full run of 3ad5873 (with the diodes, its own placement, 8
threads) ended its twelve rounds at 194. In nd, 224 of the 388 are one
cluster at channel 1's mouth, below bank 3's south-west corner, which kept
the same count from round 4 to round 9 (the horizontal layers just below
the band's foot: next record), and channel 3 keeps 127 against the full
run's 164.
