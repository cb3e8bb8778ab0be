Full run of 9f74709: the CONFIG load mend laid out
==================================================

``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
ran on a clean clone of 9f74709 from 03:08, from synthesis to the merged
GDS, the sign-off command, the hand-off views and the project's own
checks. 9f74709 differs from 347c395, whose layout is recorded in
runs/full_run_347c395.rst, in the core copy of CONFIG only (it loads a
value only when two successive samples of the TAP-side register agree,
runs/rtl_repairs.rst), and in the reset skew check. Every flow input
but the RTL is that of 347c395. The thread count is 12, against 8 in the
run of 347c395, so stage times and figures do not compare one to one.

Stages
------

Times are the ends of the stages' logs in the run's clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to scan hold
     - 03:34
     - chip area 594,571 um2 at synthesis; 6,591 scan flops and 271
       plain; spares 4.38% of 777,195 um2, farthest flop 145.9 um; 15
       lockup latches in 16 chains
   * - global route
     - 04:18
     - 0 edges over capacity in each route; decap 169,082 um2 (20.07% of
       the logic), lowest tile 5.00%; TNS -38.6 ns after the first repair
       and -51.7 ns at the stage's end (347c395: -35.8 and -54.4 ns),
       worst setup -4.36 ns (tdo)
   * - detailed route
     - 05:19
     - 34,043 / 15,980 / 14,805 / 2,436 / 892 / 232 / 84 / 61 / 61 / 1 /
       0 violations in eleven rounds; the route's own antenna repair and
       its three rounds of rerouting then left 1,245 (10,887 / 4,778 /
       4,630 / 1,245), and 16 nets over the antenna ratio
   * - routed repair, first pass
     - 06:23
     - kept: before it TNS -108.2 ns, 104 slew and 67 load misses (flow's
       extracted figures at the slow corner; 347c395 -129.4 ns); 35
       drivers made larger, 27 buffered beside; 55 nets given their routed
       guides back; route 1,245 to 0 in fourteen rounds; after it -61.3 ns,
       26 slew, 39 load, 28 nets over the antenna ratio
   * - routed repair, second pass
     - 06:53
     - dropped: 5 drivers larger, 2 buffered beside, 8 cells added and 19
       resized; its route went from 0 to 1 violation, so the first pass's
       database is kept
   * - antenna stage
     - 07:49
     - round 1: 39 diodes on 28 nets, route clean, 4 nets left; round 2:
       4 diodes on 4 nets, route clean, 2 left; round 3: 2 diodes on 2
       nets, route clean, 0 nets over the ratio
   * - final stage, GDS, fill
     - 07:51 (GDS)
     - routed decap 421,890 um2 in routed gaps (19.85% to 69.77% of the
       logic); 90,466 filler cells

Sign-off
--------

The sign-off command started at about 07:55 and wrote its report at
09:17 (drc, the longest group, took 4,823 s at 12 jobs)::

    SIGNOFF FAIL lichen_chip (not signed off): 25 passed; failed: antenna, slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure, placement, equiv, crossings, grid,
bench (17 of 17), parasitics, corners, coverage, macros, gatesim (24 of
24), exceptions, constrained, sdc, power (86.9 mW on the ``peak``
window), mutants (29 of 30, 19 of 20), rtl, ir (0.31%), routing (0
router violations), lvs, drc (0 outside the kit's black boxes) and
goals. lock passed: the run's clone had the locked limits beside it.
The failures::

    FAIL  antenna      1 of 2 items passed
        fail pending/nets: nothing fails under the pending row lichen_chip:antenna:nets: remove the row
    FAIL  slack        81 of 105 items passed
        fail removal/func/typ_1p20V_25C: -0.07224 ns (at least 0), trst_n to u_core.u_boundary_scan.cell_shift[15]$_DFFE_PN0P_/RESET_B; 3 of 6769 endpoints miss, by 0.2141 ns in all
        fail setup/func/slow_1p08V_125C: -1.5015 ns (at least 0), u_core.g_layer[1].u_clusterer.window[16]$_DFF_PN0_/Q to u_core.g_layer[1].u_clusterer.start_below$_DFF_PN0_/D; 231 of 14938 endpoints miss, by 95.42 ns in all
        fail removal/func/fast_1p32V_m40C: -0.12301 ns (at least 0), trst_n to u_core.u_boundary_scan.cell_shift[15]$_DFFE_PN0P_/RESET_B; 13 of 6769 endpoints miss, by 0.6872 ns in all
    FAIL  clocks       41 of 49 items passed
        fail port_skew/scan_shift/slow_1p08V_125C/clk_core: 1.6162 ns (at most 1.5), u_core.u_out_fifo.head_word[2]$_DFFE_PN0P_/CLK at 4.22, mean 2.604; 112 of 6564 port registers over
        fail port_skew/func/slow_1p08V_125C/clk_link: 0.95991 ns (at most 0.5), u_core.u_flag_out.u_pad_flop/CLK at 0.9414, mean 1.901
    OPEN  electrical   26 of 46 items passed
        fail slew/func/slow_1p08V_125C: 100 pins over; worst ANTENNA_447/A 2.954 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 45 pins over; worst u_core.u_window_read.g_word_layer[2].held_odd[50]$_DFFE_PN0P_/Q 427.7 fF (at most 300)

Hold is met in every mode and corner (worst 0.018 ns, fast, layer 2's
window word load). Removal misses in func, mbist and jtag: at the fast
corner twelve of the boundary register's shift flops from trst_n
(cell_shift[7] to [18], worst cell_shift[15] by 0.123 ns) and the first
stage of clk_link's east reset synchronizer from rst_n (0.025 ns); at
typical cell_shift[15] to [17] (worst 0.072 ns); the slow corner meets
(0.009 ns). The removal miss of 347c395, clk_link's west reset
synchronizer, meets here by 0.031 ns. At the fast corner trst_n reaches
cell_shift[15]'s reset pin 0.689 ns after the TCK edge (input delay 0,
the pad, one hold delay cell and two fanout buffers) and the TCK leaf
edge arrives at 0.843 ns, with 0.05 ns of uncertainty and a removal time
of 0.082 ns. clk_core's port skew in the scan modes is 1.62 ns at the
slow corner (1.00 ns typical and 0.64 ns fast meet the 1.5 ns limit):
6,564 registers count as port registers there, and the latest is the
output FIFO's head_word[2] at 4.22 ns against a mean of 2.60 ns. These
misses are new in this layout and had no pending row; the pending rows
carried 347c395's figures, and the antenna row found nothing to cover.

runs/signoff_9f74709.rst gives every check of the report; it was
generated by ``scripts/signoff_summary.py`` in the run's clone at
9f74709, before the pending rows were changed. runs/signoff.csv holds
the figures that the run recorded (``--record``).

The views and the project's own checks then ran on the signed-off
files and all passed: utilization 51.07% (845,184 um2 of standard cells,
841,711 um2 of macros), spares 4.03% (1,992 cells in 166 groups,
farthest flop 133.0 um), decap 0 of 279 tiles under 4% (lowest 6.06%),
TopMetal2 spacing (0 places beside 169 wide parts), notch (6 of 6),
BSDL (39 cells), scan shift (16 of 16 chains, 15 lockup latches, 0 wrong
bits), four-state simulation and clock slew. The decap stage's log line
"lowest tile 3.13 % to 6.06 %" gives the lowest tile before and after
the routed decap.

Sign-off again
--------------

The pending rows were then rewritten to this run's figures (db6fded and
5003d2f): the antenna row removed, the removal rows naming every
endpoint that misses at the fast and typical corners, and rows added for
the typical corner's removal and for clk_core's port skew in
scan_shift and scan_capture. In the run's clone, moved to 5003d2f
(which changes documents, records and signoff/pending only, so no flow
stage reran), ``signoff run -j 12 --out build/signoff_rerun
signoff/lichen_chip.toml`` judged the same build again from 14:58 to
16:20 of the next session::

    SIGNOFF OPEN lichen_chip (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

antenna passed (0 nets), record passed (19 of 19 figures equal those of
the first run's runs/signoff.csv), and slack, clocks and electrical are
open with every miss on the pending list. The figures of the two
reports are equal but for the bench's RTL simulation time (4.94 s and
5.12 s). runs/signoff_9f74709_rerun.rst gives every check of the second
report (generated by ``scripts/signoff_summary.py`` in the clone at
5003d2f).
