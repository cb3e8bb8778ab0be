Full run of 347c395: the RTL repairs laid out again
===================================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran
on a clean clone of 347c395 from 16:02, from synthesis to the merged GDS,
the sign-off command, the hand-off views and the project's own checks.
347c395 carries the three RTL repairs (runs/rtl_repairs.rst), and this is
the first full run of the flow's antenna stage (faaf77f), the routed
guides (daa0f88), the SRAM clock branches turned below the band
(5ea854a) and the scan input delay cells (b761cea). At 16:57, during the
detailed route, the clone was fast-forwarded to 1a458b8 (the tests, the
peak-load bench run and its [power] window, and documents). No input of
a flow stage changed, so the sign-off, views and own checks ran with
those files on the layout of 347c395's RTL and flow. The reset skew check
(10a5fc8) is part of ``make ci`` and not of ``make signoff``.

Stages
------

Times are the ends of the stages' logs in the run's clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to scan hold
     - 16:18
     - 35,796 cells at synthesis; spares 4.35% of 773,386 um2, farthest
       flop 134.8 um
   * - global route
     - 16:44
     - decap 164,824 um2 (19.69% of the logic), lowest tile 5.00%; TNS
       -35.8 ns after the first repair and -54.4 ns at the stage's end
       (2499b91: -76.3 and -79.7 ns), worst setup -4.36 ns (tdo)
   * - detailed route
     - 17:31
     - 34,695 / 16,657 / 14,928 / 2,794 / 1,047 / 572 / 356 / 286 / 197 /
       78 / 6 / 6 violations in twelve rounds (2499b91: 1), 151 nets over
       the antenna ratio
   * - routed repair, first pass
     - 18:10
     - kept: before it TNS -129.4 ns, 75 slew and 90 load misses (flow's
       extracted figures at the slow corner; 2499b91 -161.9 ns); 50
       drivers made larger, 14 buffered beside; 45 nets given their
       routed guides back; route 6 to 0 in fifteen rounds; after it
       -53.8 ns, 24 slew and 45 load
   * - routed repair, second pass
     - 18:33
     - kept: 2 drivers larger, 1 buffered, 13 nets on their routed
       guides; route 0 to 0 in nine rounds; -39.6 ns, 24 slew, 45 load,
       155 nets over the antenna ratio
   * - antenna stage
     - 20:08
     - round 1: 270 diodes on 155 nets, route clean at its tenth round, 14
       nets left; round 2: 35 diodes on 14 nets, route clean at its
       twelfth, 3 nets left; round 3: 3 diodes on 3 nets, route clean at its ninth, 2 nets left over the ratio, and that route is the stage's output
   * - final stage, GDS, fill
     - 20:09 (GDS 20:12)
     - routed decap 409,657 um2 in routed gaps (19.37% to 68.14% of the logic), lowest tile 6.48%; 91,798 filler cells
   * - sign-off
     - 21:05
     - below
   * - views, own checks
     - 21:09
     - every own check passed: utilization 50.91%, spares 4.00%, decap
       lowest tile 6.48%, notch, TopMetal2 spacing (169 wide parts),
       BSDL 39 of 39, scan shift 16 of 16 chains (14 lockup latches),
       four-state on the final netlist, clock slew

Sign-off
--------

::

    SIGNOFF FAIL lichen_chip (not signed off): 22 passed; failed: routing, lvs, slack; open: antenna, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The route, LVS and hold are clean for the first time on this floorplan,
and routing, lvs and slack failed in part only because the pending rows
of 2499b91's misses (routing, LVS shorts, hold) found nothing to cover.
Those rows are removed, and every other row now names only the items that
fail here (48 rows). lock was not applicable in the clone, which has no
locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2499b91
     - 347c395
   * - router violations
     - 1
     - 0
   * - LVS shorts
     - 1
     - 0
   * - antenna nets
     - 137
     - 2
   * - DRC
     - 0
     - 0
   * - setup, slow corner
     - -3.56 ns, 377 endpoints
     - -1.11 ns, 256 endpoints (TNS -69.5 ns)
   * - hold
     - -0.061 ns (scan input)
     - met in every mode and corner
   * - removal
     - met
     - -0.007 ns, fast corner
   * - slew / load pins, slow corner
     - 194 / 88
     - 122 / 44
   * - clk_link port skew (D5)
     - 0.84 ns
     - 0.82 ns
   * - tdo / overflow budget, slow
     - -4.28 / -0.11 ns
     - -4.28 / -0.11 ns
   * - power, IR drop
     - 79.7 mW, 0.42% (workload run)
     - 86.8 mW, 0.28% (peak run's window)

The new miss is removal at the fast corner in func, mbist and jtag::

    removal/func/fast_1p32V_m40C: -0.006999 ns (at least 0), rst_n to
    u_core.u_link_west_reset_sync.stage2$_DFF_PN0_/RESET_B; 2 of 6769
    endpoints miss, by 0.01298 ns in all

rst_n reaches the pins at 0.539 ns through its pad and one fanout buffer
(fanout4749, sg13g2_buf_2), and clk_link's west branch at 0.648 ns, with
a removal time of 0.152 ns. The routed repair repairs hold in the
functional paths and nothing repairs removal, so the miss stands in the
pending list.

Setup's worst path runs from layer 1's clusterer window[23] to bank 3's
write_data[63]. The worst slews are at antenna diodes on long nets
(ANTENNA_211/A 3.74 ns against 2.51 ns), which the antenna stage places
after the last timing repair. The load misses at typical and fast are
the two-port macro's A_DOUT pins over their 64 fF.

Power comes from the bench's ``peak`` run for the first time, over
4003.1 to 32803.1 ns, in which the link carried a hit in each of 2,880
link cycles and every block of the 64 slices kept a segment: 86.8 mW
(internal 40.0 and switching 46.7 mW; by group the pads 45.1, sequential
20.7, clock 16.7, combinational 3.1 and the macros 1.2 mW), 0.28% static drop on VDD and 0.26% on VSS.

Not run or not checked: the reset skew check is part of ``make ci``
and not of ``make signoff``; MBIST with a failing macro runs on the RTL
only.
