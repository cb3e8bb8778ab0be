Implementation runs
===================

Each run that decided something about the flow has a short record here. The
flow's own logs and reports stay in ``build/flow``, and the records quote the
lines that matter.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage
     - Outcome
   * - `First synthesis <first_synthesis.rst>`_
     - synthesis
     - 37,891 standard cells, 0.582 mm2 of logic, 6,146 flops
   * - `Rails beside the notch <notch_rails.rst>`_
     - power grid, placement
     - rows stop 11.34 um short of the notch, both supply nets whole
   * - `First placement <first_placement.rst>`_
     - floorplan to detailed placement
     - 2.55 mm die, 49.7 % utilization outside the notch, worst setup
       slack -11.80 ns before timing repair
   * - `Floorplan check on broken databases <floorplan_check_faults.rst>`_
     - floorplan check
     - 4 of 4 faults caught, each on its own item
   * - `Own sign-off checks <own_checks.rst>`_
     - placed database, spares stage
     - 20 of 20 planted faults caught; scan shift found six stuck chains
   * - `Setup repair at placement <placement_repair.rst>`_
     - placement repair
     - -2.22 ns with tdo left out of the repair; -1.51 ns on the later
       search RTL
   * - `Spare groups and lockup latches <spares_and_lockups.rst>`_
     - spares stage
     - branch-ordered chains, 8 lockup latches in 16 chains
   * - `Clock trees <clock_tree.rst>`_
     - clock tree stage
     - SRAM clock pins on the register tree, branch delay cells, clk_core
       skew 2.43 to 1.47 ns
   * - `Clock trees, second pass <clock_trees_second.rst>`_
     - clock tree stage
     - clk_core 2.54 ns insertion, 0.68 ns spread, SRAM clock 1.09 ns
       early, 1,109 hold buffers against 4,348
   * - `Global route <global_route.rst>`_
     - global route
     - full capacity above Metal3, 530 to 13 edges over capacity
   * - `Decap and fill <decap_and_fill.rst>`_
     - global route, merged GDS
     - decap in three quarters of each gap; Activ, GatPoly and Metal1 meet
       their minimum densities with fill
   * - `Placed setup closure by RTL <placement_closure.rst>`_
     - placement repair
     - clk_core -1.75 to -0.10 ns after repair
   * - `Overflow and TDO beside their pads <pad_side_timing.rst>`_
     - clock tree stage
     - overflow -4.64 to -0.69 ns, tdo -7.40 to -4.34 ns; with the flop
       and EXTEST select as kit cells, overflow -0.59 to -0.35 ns
   * - `First detailed route <detailed_route_first.rst>`_
     - detailed route
     - stopped at 15,589 violations after six rounds; tie net of 2,330 pins
       split
   * - `Analog block supplies <analog_supplies.rst>`_
     - power grid, placement
     - VDD and VSS pins on the view, joined to the ring; sign-off macros
       15 of 15
   * - `Reset synchronizers on short branches <reset_branch.rst>`_
     - clock tree stage
     - rst_n bound -3.31 to +0.85 ns, removal -0.06 to +0.19 ns
   * - `Repair at global route <routed_repair_failures.rst>`_
     - global route
     - stranded repeaters moved; timing repair moved out of the
       incremental router after GRT-0229
   * - `Detailed routing over the macro rows <route_macro_rows.rst>`_
     - global route to sign-off
     - first make signoff from a clean clone (9a6c95f): merged GDS,
       SIGNOFF FAIL in 8 groups; route stops at 3,556 violations, all
       along the pin edges of rows C and D; antenna repair on it went to
       34,620
   * - `Bench runs on the throughput rule, and MBIST with faults <throughput_rule_bench.rst>`_
     - bench on the RTL
     - runs of three two-pass blocks take 22 or 23 cycles against the
       rule's 19 from every start below block 11; MBIST reports each of
       the nine macros with a planted fault
   * - `Standard-cell area by stage <area_by_stage.rst>`_
     - every stage, second full run
     - counted area grows 50.4 % over synthesis: clock trees 19.6, hold
       10.8, repair 9.5, spares 5.1, diodes 3.5, ties 1.4 points; decap
       773,256 um2 apart
   * - `Tie cells shared at the macro pins <tie_sharing.rst>`_
     - global placement trial
     - 1,249 tie cells to 174, at most 8 pins a tie
   * - `Decap by tile, before and after routing <decap_tiles.rst>`_
     - global route and final stage trials
     - 4% in every tile of logic but two 96% full ones; routed gaps take
       299,465 um2 more, clear of Metal1 and Via1
   * - `Decap in routed gaps <routed_decap.rst>`_
     - final stage on the release's route and on f05a4a9's ECO output
     - 33,296 cells (374,828 um2) in gaps of up to 20 um beside logic, none
       outside tiles of logic; sign-off DRC on that layout finds only the
       route's 552 errors, LVS the same 70 shorts. The hang came from the
       ECO setting the status of destroyed decap, which corrupts odb's
       instance table.
   * - `Routed repair <routed_eco.rst>`_
     - routed repair on the second full run's route
     - only new and resized cells moved (2,386, 3,979 decap cells freed);
       hold delay cells on the reset tree cost recovery 11.5 ns; estimates
       for the changed nets and no hold repair at reset pins, run through
       legalization only
   * - `Standard-cell area by stage, second floorplan <area_by_stage_second.rst>`_
     - floorplan to final, release run of e4fa399
     - counted area grows 36.5 % over synthesis (681,672 to 930,265 um2):
       clock tree 13.6, repair 9.4, spares 4.9, hold and delay 4.2,
       antenna diodes 3.4 points; decap 156,024 um2 apart (full run of
       f05a4a9: 37.2 %; run fp10 through scan hold: 31.3 %)
   * - `Sign-off summary of the full run of f05a4a9 <signoff_f05a4a9.rst>`_
     - sign-off
     - SIGNOFF FAIL: 22 checks pass; routing, antenna, drc, lvs,
       electrical and record open; slack and clocks fail on two stale
       pending rows (generated by scripts/signoff_summary.py in the run's
       clone)
   * - `Sign-off summary of the release run of e4fa399 <signoff_e4fa399.rst>`_
     - sign-off
     - SIGNOFF FAIL: 22 checks pass; routing, antenna, drc, lvs, slack,
       clocks and electrical open; record fails on a stale pending row
       (generated by scripts/signoff_summary.py in the run's clone)
   * - `Release run of e4fa399 and the fixes after it <release_run.rst>`_
     - floorplan to sign-off; global route and detailed route trials
     - release 1.0: 3,669 router violations after seven rounds, the
       routed repair dropped (3,944), setup -4.53 ns, hold met, 591 DRC,
       70 LVS shorts, 183 antenna nets, notch check passes; with layer 3's
       extraction spread below its channel, reset trees and edge decap
       (fp25) 2,339 after seven rounds and 678 after twelve; with the
       resized clock tree (fp26) 51.66 % utilization at global route and
       2,113 router violations after seven rounds
   * - `Full run of a4244c1: sixteen rounds of the router <full_run_a4244c1.rst>`_
     - floorplan to sign-off
     - 2,107 router violations after seven rounds (release 3,669), 566
       after sixteen (476 in and below channel 3), each round past twelve
       25 to 54 minutes; clk_core
       -0.93 ns after the global route stage; routed repair dropped
       (1,400); SIGNOFF FAIL (hold at 1 to 5 scan inputs), 81 DRC, 33 LVS
       shorts, 159 antenna nets; the reset crossing's new bound (fp27)
       ends the clock tree stage's RSZ-3009 stop
   * - `Full run of db4f87b: the reset bound through sign-off <full_run_db4f87b.rst>`_
     - floorplan to sign-off, views and own checks
     - 688 router violations after twelve rounds (1 h 42 min, 371 at
       channel 3's mouth); routed repair dropped (1,678); SIGNOFF FAIL
       (slack only for the stale recovery and removal rows, both met;
       clock slew at two registers behind the two-port macro), 85 DRC
       (no density), 28 LVS shorts, 188 antenna nets, setup -3.71 ns,
       hold 0.004 ns at one scan input; utilization 51.38 % and decap pass
       (runs/signoff_db4f87b.rst)
   * - `Where the route stalls: the channels' mouths <channel_mouths.rst>`_
     - router reports of db4f87b by round; trials fp28 to fp33
     - channel 3's mouth keeps 371 of 688; lowering the extraction gates
       there (fp32) gives 1,618 after six rounds against 2,035 (80 at that
       mouth against 675); synchronizer lead 0.1 ns (fp28) and the zone
       behind the two-port macro (fp33) kept; main's flow from the grid
       stage (fp35) 1,326 after six rounds; extraction under every
       channel (fp29), packing gaps (fp30), narrow strap stacks (fp31),
       paired straps in the channels' middles (fp34), hold-only routed
       repair and a 0.25 ns scan hold margin not kept
   * - `Full run of 3ad5873: the route at 194 <full_run_3ad5873.rst>`_
     - floorplan to sign-off, views and own checks
     - 194 router violations after twelve rounds (164 in channel 3's
       middle columns, channel 3's mouth clean); routed repair dropped
       (1,213); SIGNOFF FAIL (clocks only for the stale clock slew row;
       clk_core port skew passes), 42 DRC, 20 LVS shorts, 165 antenna
       nets, setup -2.18 ns, hold at scan inputs up to 0.43 ns; every own
       check passes, utilization 51.46% (runs/signoff_3ad5873.rst)
   * - `Full run of 753f5e7: the routed repair kept <full_run_753f5e7.rst>`_
     - synthesis to sign-off, views and own checks (clone of 2a7bb0f
       moved to 753f5e7 before the routed repair)
     - 61 router violations after twelve rounds, 1 after the routed
       repair's sixteen (kept for the first time); SIGNOFF FAIL (drc and
       slack only for stale rows: no DRC error, hold met everywhere), 1
       LVS short, the grid's VDD to VSS short under a pad stub (in every
       run so far), 173 antenna nets, setup -5.78 ns (the repair's
       detoured nets); own decap and notch checks fail
       (runs/signoff_753f5e7.rst)
   * - `Full run of 35100e7: a clean route before the antenna repair <full_run_35100e7.rst>`_
     - synthesis to sign-off, views and own checks (clean clone, 8
       threads)
     - 60 router violations after twelve rounds, 0 after the routed
       repair's fifteenth, 2 shorts with VDD after the antenna repair's
       route (29 antenna nets); SIGNOFF OPEN, 23 groups passing, DRC 0,
       hold met everywhere, the grid short gone; setup -4.90 ns, 275 slew
       and 108 load pins (the buffering repair's detoured nets); every own
       check passes (runs/signoff_35100e7.rst)
   * - `Diodes at the SRAM pins <macro_diodes.rst>`_
     - global route stage and twelve router rounds from fp35's scan hold
       database (nd, 6 threads)
     - the SRAM abstracts carry antenna figures on every signal pin, so
       the 4,173 diodes placed ahead of the route are dropped: standard
       cells 860,985 to 840,256 um2, global route TNS -218.7 to
       -109.5 ns, router 1,326 to 1,234 after six rounds, 388 after
       twelve (224 at channel 1's mouth)
   * - `The corridor below the band <route_corridor.rst>`_
     - global route stage and six router rounds from fp35's scan hold
       database (pd, ms; 4 threads)
     - Metal5 full in the 100 um below the band's foot; padded channel
       cells (pd) 1,309 after six rounds against nd's 1,234; with
       stripes keeping Metal5 and Metal3 tracks back there for the
       global routes (ms) 776, 19 at the mouths, and 82 after twelve
       rounds (ms12, 8 threads); both kept. Routed repair on ms12's route
       with sixteen rounds (me12: 82 to 1) and a second pass on its
       routed wires (me12b: TNS -359.6 to -150.0 ns); on 753f5e7's run the
       second pass (fe2) -326.0 to -165.0 ns; two sites in the densest
       channel bins (t2: 376 after six rounds against 986); no rail via
       stacks under the notch's stripes (ns: none there from round 5);
       all kept
   * - `Detours round the channel mouths <detours.rst>`_
     - routed repair on 753f5e7's route database (eg0 to eg3, es, eu,
       eb; 3 to 6 threads); placement to global route from 35100e7's
       power grid database (sw, 1 and 2 threads)
     - 286 routed nets more than 500 um beyond their pins' box, 337 to
       354 nets across each mouth; routed repair by resizing with a
       buffer only beside a driver at its largest size (eb): TNS -119.8
       ns, 42 slew and 41 load misses against -326.0, 120 and 79, kept;
       gates between a layer's channel cells and its registers in the
       channel (sw): global route stage TNS -46.0 ns against -177.5,
       worst clk_core -0.45 ns against -1.80, kept; sw's route (68 after
       twelve rounds) and resizing routed repair: 0 router violations
       after the antenna repair's route, flow TNS -64.0 ns against the
       full run's -372.0 ns
   * - `Full run of 2499b91: a route of 1, and both routed repair passes dropped <full_run_2499b91.rst>`_
     - synthesis to sign-off, views and own checks (clean clone, 8
       threads)
     - 1 router violation after twelve rounds (60 in 35100e7's); both
       routed repair passes reached a clean route and were dropped after
       their antenna repair's route ended at 74; SIGNOFF FAIL (slack, on
       a 0.061 ns hold miss at a scan input straight from its pad),
       23 groups passing, DRC 0, setup -3.56 ns, 137 antenna nets, 1
       short; the spare check failed on a diode on a spare tie net
       (runs/signoff_2499b91.rst)
   * - `Antenna repair as a stage of its own, and routed guides kept <antenna_stage.rst>`_
     - routed repair and antenna repair on 35100e7's, sw's and 2499b91's
       databases (rr, at, an, gd, ne, ng, ng2, ng3; 3 to 12 threads)
     - a stage after both routed repair passes that keeps an antenna
       round only if its route ends clean: ne 136 nets to 5 to 0, 0
       router violations, kept; a touched net gets its routed guides back
       where the incremental route would detour: flow TNS -72.6 ns after
       the first pass against -209.2 ns, kept; diode-only repair with a
       wider margin at the global route stage (gd): route 45 against 1,
       not kept; ng3, main's flow to sign-off: 0 router violations, 0
       antenna nets, 0 LVS shorts, DRC 0, setup -2.23 ns, one hold miss
       (runs/signoff_ng3.rst)
   * - `Clock tree area <clock_tree_area.rst>`_
     - clock tree stage on f05a4a9's spares database, 2 threads
     - clock tree cells 92,052 to 34,354 um2, spread 1.02 to 0.88 ns at
       the slow corner, SRAM offsets 1.24 to 1.41 ns, scan hold buffers
       1,506 to 563
   * - `Fill density <fill_density.rst>`_
     - merged GDS of f05a4a9
     - every global and windowed density rule of the kit's deck met
       (Activ 34.59 to 36.50 %, Metal2 25.62 to 46.66 %), fill tables
       clean; sign-off DRC not yet run on the final fill
   * - `Second floorplan: the macro band <second_floorplan.rst>`_
     - floorplan to a bounded detailed route
     - turned macros pass the kit's DRC and the grid reaches every supply
       pin; 17,798 edges over capacity in the first build, 1,297 with the
       per-layer RTL, 0 once no net joins two zones of the band (fp13t,
       fp15z) but with setup 10 ns short on the route's estimates and 67
       edges after repair; bounded detailed route 35,030 violations
       after four rounds, nearly two thirds of them in the 100 um
       below the channels' mouths; channel cells at their pins' heights
       (fp19): first route without overflow in 2 min, first detailed
       route of the band 11,829 violations after seven rounds, 9,940 of
       them in channel 3; odd banks mirrored (fp20) and Metal2 kept back
       below the band by stripes for the global route; the first full run
       on it (f05a4a9): 4,173 router violations after seven rounds, 3,042
       of them in and below channel 3, the routed repair worse (7,797) and
       now dropped in such a case, the final stage's routed decap off;
       MBIST compare gates into their channel and SRAM offsets at the
       gated pin registers (fp22, fp24); layer extraction below every
       channel ended worse (fp23, 5,785) and was reverted
   * - `RTL repairs after the layout <rtl_repairs.rst>`_
     - bench and reset skew simulation on the RTL of 3d62078 and 347c395
     - the closed-tag drop, the resets splitting each other's domains and
       the per-slice cap of search_cycles: each test fails on 3d62078 and
       passes on 347c395
   * - `Full run of 347c395: the RTL repairs laid out again <full_run_347c395.rst>`_
     - synthesis to sign-off, views and own checks (clean clone, 8
       threads)
     - 0 router violations, 0 LVS shorts, DRC 0, 2 antenna nets; both
       routed repair passes and three antenna rounds kept; setup -1.11 ns
       (256 endpoints), hold met, removal -0.007 ns at the fast corner
       (new miss); 122 slew and 44 load pins; 86.8 mW and 0.28% IR drop
       on the peak load; SIGNOFF FAIL with 22 groups passing
       (runs/signoff_347c395.rst)
   * - `Full run of 9f74709: the CONFIG load mend laid out <full_run_9f74709.rst>`_
     - synthesis to sign-off, views and own checks (clean clone, 12
       threads)
     - route 0 after eleven rounds, 1,245 after the route's antenna
       reroute, 0 after the first routed repair pass (second dropped);
       three antenna rounds to 0 nets; setup -1.50 ns (231 endpoints),
       new removal misses (trst_n to the boundary register, rst_n to
       clk_link's east reset synchronizer) and clk_core port skew in the
       scan modes; DRC 0, LVS and routing pass; SIGNOFF FAIL with 25
       groups passing (antenna's row covered nothing; slack and clocks
       had no rows for the new misses; runs/signoff_9f74709.rst), then
       SIGNOFF OPEN with 27 passing with the rows of 5003d2f on the same
       build
       (runs/signoff_9f74709_rerun.rst)
   * - `Full run of faa34f8: make signoff at the default thread count <full_run_faa34f8.rst>`_
     - synthesis to sign-off, views and own checks (clean clone, 8
       threads, the Makefile's default)
     - route 8 after eleven rounds, 0 after the first routed repair
       pass, 0 after the second; the closure pass stopped (EST-0104) and
       its input was kept; two antenna rounds to 0 nets; setup -1.26 ns
       (175 endpoints), removal and scan-mode hold misses, clk_core
       scan-mode port skew 1.90 ns; DRC 0, LVS and routing pass; SIGNOFF
       FAIL with 25 groups passing against 5bdadc0's rows
       (runs/signoff_faa34f8.rst); global placement did not repeat in a
       second build of the same checkout
   * - `Full run of 76e945e: make signoff at the default thread count, built twice <full_run_76e945e.rst>`_
     - synthesis to sign-off, views and own checks (clean clone, 8
       threads), and a second clean clone built beside it
     - every database of the two clones equal byte for byte; route 4
       after eleven rounds, 0 after each later pass; the closure pass ran
       through; removal, hold in every mode and clk_core's scan-mode port
       skew met; setup -1.053 ns (128 endpoints), clk_link port skew
       0.937 ns, 1 antenna net; SIGNOFF FAIL with 25 groups passing
       against ca1e53f's rows (runs/signoff_76e945e.rst); SIGNOFF OPEN
       with 26 in both clones with 6425abe's rows
       (runs/signoff_76e945e_second.rst)
   * - `Full run of 0123461: make signoff at the default thread count, built twice <full_run_0123461.rst>`_
     - synthesis to sign-off, views and own checks (clean clone, 8
       threads), and a second clean clone built beside it
     - east link mux and its buffer held side by side: clk_link port skew
       0.779 ns (slow) and 0.5005 ns (typical); antenna stage to 0 nets in
       three rounds; removal, hold in every mode and clk_core's scan-mode
       port skew met; setup -1.301 ns (164 endpoints); every database of
       the two clones equal byte for byte; SIGNOFF FAIL with 25 groups
       passing against 6425abe's rows, only the antenna row having
       nothing under it (runs/signoff_0123461.rst); second judgement with
       9656bac's rows in the record
   * - `Full run of 62cf329: no mirroring pass, the closure pass's weak drivers from 0.6 ns <full_run_62cf329.rst>`_
     - own check of each stage built four times from one input; two clean
       clones (8 threads)
     - without optimize_mirroring every stage from placement through the
       global route gives one database in four copies (with it, the place
       stage gave two); the two clones equal through the detailed route;
       the routed repair's first pass parted them (the placer's
       rip-up-and-replace), not mended

Run table
---------

All at the slow corner with 5% derates, func mode. Runs up to the repair
at placement use ideal clocks; later ones propagated clocks with one
corner loaded. WNS is that of ``clk_core`` unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first placement
     - detailed placement, before repair
     - -11.80
     - -10,946
     - -0.71
     - n/a
     - n/a
     - 582,192 (synthesis)
   * - repair, tdo in the repair
     - placement repair
     - -3.36
     - -3,380
     - not read
     - n/a
     - n/a
     - +0.6%
   * - repair, tdo left out
     - placement repair
     - -2.22
     - -1,817
     - not read
     - n/a
     - n/a
     - +0.6%
   * - repair, later search RTL
     - placement repair
     - -1.51
     - -353
     - not read
     - n/a
     - n/a
     - +0.5%
   * - f57cf9a, placement repair
     - placement repair
     - -0.10
     - -26.8 (every group)
     - not read
     - n/a
     - n/a
     - +0.8%
   * - f57cf9a, clock tree
     - clock tree and hold repair
     - -0.69
     - -60.9 (every group, both corners)
     - -0.06 (fast, removal at a reset synchronizer)
     - n/a
     - n/a
     - not read
   * - 2b32548, global route
     - global route, repair stopped (DPL-0036)
     - -8.55 (routed estimate, before repair)
     - -1,792
     - not read
     - 2 edges
     - n/a
     - n/a
   * - 05ca325, global route
     - global route, repair stopped (GRT-0229)
     - -11.51 (routed estimate, before repair)
     - -1,454
     - not read
     - 1 edge
     - n/a
     - +0.4% (slew repair)
   * - f57cf9a, global route
     - global route, repair stopped (DPL-0036)
     - not read
     - not read
     - not read
     - not read
     - n/a
     - n/a
   * - dca78e5, global route
     - global route with slew and load repair
     - -12.45 (routed estimate, before repair)
     - -1,020
     - not read
     - 2 edges before repair, 0 after
     - n/a
     - see the sign-off run
   * - 2f2b749 (with cc765d9's route fix), detailed route
     - detailed route, stopped after round 5
     - not read
     - not read
     - not read
     - 0 edges
     - 15,589 router violations
     - n/a
   * - e8d6a04, placement repair
     - placement repair
     - -0.02
     - -29.3 (every group)
     - not read
     - n/a
     - n/a
     - not read
   * - e8d6a04, global route
     - global route; stopped in the decap step (one tile without decap)
     - -4.35 (tdo; routed estimate, before repair)
     - -432
     - not read
     - 0 edges
     - n/a
     - n/a
   * - 9a6c95f, global route (full run)
     - global route
     - -5.81 (routed estimate, after repair)
     - -797
     - -0.73 (slow), -3.79 (fast, two corners loaded)
     - 1 edge before repair, 0 after
     - n/a
     - 1,000,830 (decap included)
   * - 9a6c95f, full run (make signoff, clean clone)
     - merged GDS and sign-off
     - -6.59 (sign-off, func, slow)
     - -1,541 (sign-off, func, slow)
     - -0.79 (sign-off, func, fast)
     - n/a
     - 34,620 router violations; sign-off DRC 45,144
     - 1,006,382 (sign-off)
   * - fd7c870 with adjustments 0.65, 0.5, 0.15
     - global route, stopped in repair
     - -11.66 (routed estimate, before repair)
     - -1,831
     - -3.73 (two corners loaded)
     - 5 edges
     - n/a
     - not read
   * - 9a6c95f with a passage between the macros of each row
     - detailed route, stopped in antenna repair
     - -4.35 (tdo; routed estimate, after repair)
     - -418
     - -0.88 (slow), -3.81 (fast, two corners loaded)
     - 0 edges
     - 4,283 router violations after 7 rounds
     - 999,484 (decap included)
   * - 2dc3af4, second full run (route onwards)
     - merged GDS and sign-off
     - -12.00 (sign-off, func, slow)
     - -2,099 (sign-off, func, slow)
     - -0.81 (sign-off, func, fast)
     - n/a
     - 3,556 router violations; sign-off DRC 42,984 (660 without the
       fill width)
     - 1,000,830 (sign-off)
   * - 9a6c95f build from 4_2_scan_hold, decap by tile (trial)
     - global route
     - -5.82 (routed estimate, after repair)
     - -786
     - -0.73 (slow), -3.79 (fast, two corners loaded)
     - 1 edge before repair, 0 after
     - n/a
     - 1,000,830 (decap apart, 153,478)
   * - 2dc3af4 route, routed repair (b8198f3 with the new stage)
     - routed repair, extracted
     - -8.19 (after the ECO route; -11.53 recovery)
     - -48,917 (all groups)
     - -3.90 (fast, ``seg_data`` port, left out of repair)
     - n/a
     - 18,132 router violations (3,556 before)
     - not read
   * - fp13t, files of 108fe9d (second floorplan, zones kept)
     - global route, then repair and a second route
     - -10.04 before repair (global route estimates); -4.99 after setup
       repair
     - -1,132 before repair; -158 after
     - -3.88 before repair (two corners loaded)
     - 0 edges before repair, 67 after the second route (stage stopped)
     - n/a
     - not read
   * - fp15z, files of 1864d4d with Metal2 and Metal3 whole
     - global route
     - -10.78 (global route estimates, before repair)
     - -1,756
     - -3.95 (two corners loaded)
     - 0 edges
     - n/a
     - not read
   * - fp17, files of 1864d4d
     - global route, repair
     - -13.41 before repair; -6.57 after setup repair
     - -1,669 before repair; -216 after
     - -3.98 before repair (two corners loaded)
     - 9 edges before repair; second route not ended when recorded
     - n/a
     - not read
   * - fp15a (108fe9d with registers by name), bounded detailed route (trial 4)
     - four rounds of detailed routing, no repair
     - not read
     - not read
     - not read
     - 33 edges
     - 35,030 router violations after round 3
     - not read
   * - fp18, channel cells at their pins' heights (one net away), 8 threads
     - first global route (stage stopped)
     - not read
     - not read
     - not read
     - 85 edges
     - n/a
     - not read
   * - fp19, placement of 056ab42, one route after repair, 8 threads
     - global route, repair
     - -7.86 before repair; -2.96 after setup repair (seg_data); -7.87
       after the second route
     - -679 before repair
     - -3.88 (two corners loaded)
     - 0 edges before and after repair
     - n/a
     - not read
   * - fp19 (trial 5), flow/route.tcl, 6 threads, seven rounds
     - detailed route
     - not read
     - not read
     - not read
     - 0 edges
     - 11,829 router violations, 9,940 in channel 3; 269 nets over the
       antenna ratio
     - not read
   * - fp19g, fp19's scan hold database with routes 2 to 4 after repair
     - global route, repair
     - -7.90, -4.45, -6.62 after routes 2, 3, 4 (tdo -4.36)
     - not read
     - -3.94 (two corners loaded)
     - 0 edges each route
     - n/a
     - not read
   * - fp20, odd banks MXR90, flow of 056ab42, 8 threads
     - global route, repair
     - -7.71 before repair; -1.98 after the third route
     - -1,168 before repair; -223 after (every group)
     - -3.68 (seg outputs, two corners loaded)
     - 0 edges
     - n/a
     - not read
   * - fp20 (trial 6), bounded detailed route, 8 threads
     - four rounds of detailed routing
     - not read
     - not read
     - not read
     - 0 edges
     - 12,401 router violations after round 3, 5,788 in channel 3
     - not read
   * - fp20s, fp20's scan hold database, first route with Metal2 stripes
       (6 of 10 tracks below the band), 8 threads
     - first global route, one round of detailed routing
     - -7.53 (first route, before repair)
     - -1,078
     - not read
     - 0 edges
     - 43,525 and 21,093 router violations after rounds 0 and 1 (fp20:
       72,979 and 47,226)
     - not read
   * - fp20t, fp20's scan hold database, global route stage with the
       Metal2 stripes (13bdb1f), stage at 4 threads, router at 8
     - global route, repair, two rounds of detailed routing
     - -7.80 before repair; -3.71 after the third route
     - -1,078 before repair; -340 after (every group)
     - -3.77 (seg outputs, two corners loaded)
     - 0 edges each route
     - 49,096 and 27,147 router violations after rounds 0 and 1 (fp20:
       72,979 and 47,226)
     - not read
   * - full run of f05a4a9 (``make signoff`` in a clean clone, 8 threads)
     - global route stage
     - -8.43 before repair; -6.13 after the third route (MBIST compare
       of bank 7)
     - -1,048 before repair; -281 after (every group)
     - -3.70 (seg outputs, two corners loaded)
     - 0 edges each route
     - n/a
     - not read
   * - full run of f05a4a9, detailed route and routed repair
     - detailed route, routed repair
     - -9.98 extracted before the ECO; -7.22 after it
     - -448 before the ECO; -893 after
     - -3.70 (fast, seg outputs)
     - 0 edges
     - 4,173 router violations after seven rounds (50,069 / 27,732 /
       26,059 / 9,647 / 6,125 / 5,160 / 4,173), 180 antenna nets; 7,797
       and 240 after the ECO
     - not read
   * - ecog, the full run's routed database, ECO stage with 2453cc6, 4
       threads
     - routed repair
     - as the full run
     - as the full run
     - as the full run
     - n/a
     - 45,625 / 14,507 / 13,564 / 7,797 as in the full run; ECO dropped
     - not read
   * - fp22, the full run's power grid database, 49c0432, 2 threads to
       the repair
     - placement, repair
     - -4.91 after placement repair
     - -124 (full run -178)
     - not read
     - n/a
     - n/a
     - not read
   * - fp23, as fp22 with b76c95e (reverted in 2f7db96), 4 threads,
       router at 6
     - global route stage, detailed route
     - -3.88 before repair (full run -8.43); -2.30 after the third route
     - -404 before repair; -101 after (every group)
     - -3.77 (seg outputs, two corners loaded)
     - 0 edges each route
     - 5,785 router violations after seven rounds (full run 4,173), 4,108
       at channel 3's foot
     - not read
   * - fp24, fp23's spares database with be9cb72, 4 threads
     - clock tree
     - -4.34 (tdo; clk_core as fp23)
     - -37 at the tree stage
     - not read
     - n/a
     - n/a
     - not read
   * - release run of e4fa399 (release 1.0, ``make signoff`` in a clean
       clone, 8 threads)
     - global route stage
     - -8.88 before repair; -2.26 after the third route
     - -619 before repair; -162 after (every group)
     - -3.72 (seg outputs, two corners loaded)
     - 0 edges each route
     - n/a
     - 930,265 (utilization 53.64 %)
   * - release run of e4fa399, detailed route, routed repair and sign-off
     - sign-off
     - -4.53 at sign-off (446 endpoints)
     - -475 at sign-off
     - met in every mode and corner
     - 0 edges
     - 3,669 router violations after seven rounds (45,207 / 25,544 /
       23,942 / 8,642 / 5,788 / 4,325 / 3,669), 183 antenna nets; ECO
       3,944 and dropped; 591 DRC, 70 LVS shorts
     - 930,265
   * - fp25, the release's power grid database, 34aa093, 1f2dd13,
       e2728d6 and 9364b85; global placement at 2 threads, the rest at 6
     - global route stage, detailed route
     - -4.08 before repair; -1.91 after the third route
     - -444 before repair; -90 after (every group)
     - -3.71 (seg outputs, two corners loaded)
     - 0 edges each route
     - 2,339 router violations after seven rounds, 678 after twelve
       (44,006 / 22,863 / 21,901 / 6,739 / 4,060 / 2,966 / 2,339 /
       1,863 / 1,630 / 1,169 / 763 / 678); stopped in round 12
     - 929,296 (utilization 53.61 %)
   * - fp26, fp25's spares database with 625995f, 4 threads, router at 6
     - global route stage, detailed route
     - -1.30 after the third route
     - -524 before repair; -112 after (every group)
     - -3.73 (seg outputs, two corners loaded); -0.49 clk_core (fast)
     - 0 edges each route
     - 2,113 router violations after seven rounds (44,341 / 22,889 /
       21,969 / 6,990 / 4,001 / 2,861 / 2,113), router still running at
       the time of this record
     - 864,636 (utilization 51.66 %)
   * - a4244c1 (``make signoff`` in a clean clone, 8 threads, the ECO
       stage's fix of 7071340 applied before that stage)
     - sign-off
     - -0.93 clk_core after the third route
     - -566 before repair; -81 after (every group)
     - -3.69 (seg outputs, two corners loaded)
     - 0 edges each route
     - 566 router violations after sixteen rounds (42,613 / 22,290 /
       21,051 / 6,169 / 3,497 / 2,640 / 2,107 / 1,771 / 1,445 / 1,364 /
       924 / 791 / 750 / 745 / 599 / 566), 159 antenna nets
     - not read
   * - fp27, a4244c1's spares database with f34e1d3 (rst_n's crossing
       bound), 3 threads to scan hold, 4 for the global route, router at 6
     - clock tree, global route stage, detailed route (not ended)
     - -1.70 clk_core after the third route
     - -492 before repair; -203 after (every group)
     - -3.71 (seg outputs, two corners loaded); core reset synchronizer
       removal +0.15 at the clock tree stage, recovery +1.26 after the
       global route
     - 0 edges each route
     - 697 router violations after fifteen rounds (42,854 / 22,786 /
       21,093 / 6,879 / 3,593 / 2,500 / 2,255 / 1,886 / 1,782 / 1,531 /
       1,054 / 1,002 / 927 / 906 / 697); stopped in round sixteen
     - not read
   * - db4f87b (``make signoff`` in a clean clone, 8 threads)
     - sign-off
     - -1.94 clk_core after the third route; -3.71 at sign-off
     - -157 after the global route stage (every group); -425 at
       sign-off
     - -3.69 (seg outputs, two corners loaded); at sign-off -0.004 at
       one scan input, recovery and removal met
     - 0 edges each route
     - 688 router violations after twelve rounds (41,998 / 22,266 /
       20,813 / 5,215 / 2,734 / 2,035 / 1,719 / 1,572 / 1,469 / 1,142 /
       842 / 688), 188 antenna nets; sign-off DRC 85
     - 855,589 (utilization 51.38 %)
   * - fp32, db4f87b's floorplan with 59916c2 (extraction gates at the
       mouths lowered), 4 threads to the global route, router at 6
     - detailed route, six rounds
     - -2.97 clk_core after the third route
     - -115 after the global route stage (every group)
     - -3.71 (seg outputs, two corners loaded)
     - 0 edges each route
     - 1,618 router violations after six rounds (report counts 15,829 /
       15,453 / 4,960 / 2,208 / 1,618 after rounds 2 to 6, against
       15,651 / 15,392 / 5,215 / 2,734 / 2,035 in db4f87b)
     - not read
   * - fp35, db4f87b's floorplan with main's flow from the grid stage on
       (59916c2 with 0c9fc04 and 1a46528), 8 threads
     - detailed route, six rounds
     - -1.55 clk_core after the third route
     - -219 after the global route stage (every group)
     - -3.71 (seg outputs, two corners loaded)
     - 0 edges each route
     - 1,326 router violations after six rounds (40,503 / 21,505 /
       19,355 / 4,642 / 2,073 / 1,326), 65 at channel 3's mouth
     - not read
