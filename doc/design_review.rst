Design review
=============

The plan was reviewed twice before design work, by reading the requirements
and the plan and working concrete cases through it. Each finding below held
for the plan as it then stood. The table gives the failing case, its severity,
what the design does now, and the bench run (``+test=NAME``) or flow run that
covers it. The bench runs are described in the test plan (doc/test_plan.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port A of the two-port macro takes one segment a cycle, so a second
       block of eight segments enters at cycle 16 and the slice takes 23
       cycles.
     - serious
     - A flop write stage takes a whole pass in one cycle and drains into
       port A. Passes reserve their places before they enter the lanes.
     - ``dense`` (back-to-back blocks of eight segments, link held back)
   * - R2
     - Re-reading every word for every block leaves five free cycles a bank,
       and a burst of one-track slices loses hits before the ring is full.
     - serious
     - Each word is read twice a slice and held at the macro pins, leaving
       twelve free cycles a bank for the two writes a slice.
     - ``burst``
   * - R3
     - slice_cycles measured only while slices wait has no samples in a
       workload that is searched faster than it arrives.
     - moderate
     - The search counts first pass to last pass plus one for every slice,
       with holds and stalls, and STATUS reports it.
     - ``workload``; ``seeds`` for the extra cycles
   * - R4
     - With a stall between two blocks, the second copy of a split track
       meets an empty pipeline stage and both copies leave.
     - serious
     - Segments are compared within the pass and with a register of the
       previous pass's kept segments, cleared at a new slice and held across
       stalls.
     - ``duplicates``
   * - R5
     - Clusters of one layer are four positions apart, so a block never held
       more than four seeds and the extra-cycle path was dead.
     - moderate
     - Seeds come from the merged first doublet, up to eight a block.
     - ``seeds``
   * - R6
     - overflow on clk_core leaves 3.8 ns against 4.4 ns of pad and flop
       delay; TDO leaves 1.0 ns against 3.9 ns.
     - serious
     - overflow is launched by clk_link beside its pad. TDO keeps the
       falling-edge launch and its true reference edge, and stays a listed
       miss with its slack.
     - sign-off timing in func and jtag; signoff/pending row for tdo
   * - R7
     - A late hit between two slices closed them again, and the repeated
       slices overwrote the waiting ones.
     - serious
     - Slices close only on a tag 1 to 63 ahead or on the timeout. Late hits
       are dropped and counted.
     - ``tags``
   * - R8
     - With seg_valid high for both halves, a reset between the halves left
       the receiver pairing halves wrongly for good.
     - serious
     - seg_valid marks the high half only; the low half carries a stop bit,
       and a parity bit covers the word.
     - ``resets``
   * - R9
     - After rst_n alone the core copy of CONFIG took the default while the
       TAP read back the written value, after an even number of writes.
     - moderate
     - The TAP-side register is reset by trst_n only; the core copy reloads
       at each update and at each release of the core reset.
     - ``resets``
   * - R10
     - The output pads' Liberty limit (2.1 and 2.6 pF) is below the 8 pF
       board load on all 18 east outputs.
     - moderate
     - The pads' outside pins are listed as macro pins, held to their tables'
       range.
     - sign-off electrical check; floorplan check of the pad ring
   * - R11
     - The two-port macro did not fit between row D and the notch, and the
       rows left 31 um for halos.
     - moderate
     - The stack is built from the notch down, with the two-port macro
       facing down over a 60 um pin channel, abutted macros and 10 um halos.
     - floorplan stage and scripts/check_floorplan.py
   * - R12
     - One clk_link tree to both edges gives about -0.5 ns of hold on the
       hit inputs.
     - moderate (estimate)
     - hit_rx has its own short branch from the hit_clk pad.
     - fast-corner hold on the hit inputs after clock tree synthesis
       (not built yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a quiet gap the tag kept counting, so the next spill began
       64 or more tags "behind" the closed slice and was dropped whole.
     - serious
     - The timeout closes the slice and forgets its tag. The next hit opens a
       slice whatever its tag, the tag just closed included.
     - ``tags``
   * - S2
     - Reserving eight places a block lost segments of two-pass blocks and
       stalled light traffic with four blocks in flight.
     - serious
     - Each pass reserves two places per seed and returns the unused ones;
       the write stage holds 8 x SEED_LANES.
     - ``dense``
   * - S3
     - A ring addressed by tag searched a new lap's slice between older ones
       once the backlog spanned 128 tags.
     - serious
     - Slots are filled and searched in arrival order, with each slot's tag
       beside it; full means all 128 in use.
     - ``burst``
   * - S4
     - Single-hit noise slices at the full link rate overran the write
       budget and the input FIFO, losing hits silently.
     - moderate
     - Slices without a hit in every layer are discarded as sparse; input
       FIFO overflow is counted and sets the overflow flag.
     - ``tags``
   * - S5
     - trst_n alone left the core copy of CONFIG at its old value after an
       even number of writes.
     - moderate
     - trst_n reaches clk_core through its own synchronizer, and the core
       copy loads the default at each clock edge while it is seen. It loads
       an update only from two successive samples of the TAP-side register
       that agree, so an assertion of trst_n at the load gives it no value
       mixing the update and the default.
     - ``resets_tap``; scripts/reset_skew.sh
   * - S6
     - slice_cycles could not see cycles lost between slices.
     - moderate
     - STATUS also reports the largest interval between consecutive slices'
       first passes while the next one waits; the bench holds it to 16.
     - ``burst``

Found during design work
------------------------

These faults were found by the bench, the own checks or by reasoning while
the design was built, after both reviews.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - D1
     - Blocks 2, 3 and 4 of a slice each hold five to eight seeds. Block 4's
       second pass would reach the lanes with words eight cycles old, so it
       is replayed, and the slice takes 22 cycles where the requirements'
       rule of one cycle for every further four seeds gives 19.
     - moderate
     - A first pass that holds the read stage reads the last word of each
       bank again in that cycle, which keeps the held words fresh for the
       blocks behind it. Each repeat read comes with an extra search cycle,
       so a bank keeps twelve free cycles a slice for the writes. Such a
       slice now takes 19 cycles, with no replay.
     - ``seeds`` and ``two_pass_runs`` check the rule's 19 cycles (the
       design of abba208 took 22)
   * - D2
     - A replay whose stale block is still in the window stage, rather than
       at the lanes' entry, costs four cycles instead of three (under output
       holds, or when blocks 3, 4 and 5 each take two passes).
     - minor
     - A block that reaches age 7 in the window stage is replayed from there
       at once, as a third source of the read address, so every replay costs
       at most three cycles. With the repeat reads of D1, blocks 3, 4 and 5
       with two passes each take 19 cycles and are not replayed at all.
     - ``two_pass_runs`` checks the rule's figure for every run of two-pass
       blocks (the design of abba208 took 23 for blocks 3, 4 and 5)
   * - D3
     - Scan holds trst_n low, so the core side of the TAP handshakes, reset
       from trst_n through its synchronizer's test-mode bypass, could not
       shift: six of sixteen chains were stuck at 0.
     - serious
     - The bypass now takes rst_n, and the trst_n synchronizer is kept out
       of the chains.
     - scripts/scan_shift_sim.sh
   * - D4
     - A hit sent just before the link clock stops stays in the pin register
       and misses its slice.
     - minor
     - Specified: hit_clk runs for two more rising edges after the last hit.
     - ``dense``, ``duplicates``
   * - D5
     - The overflow flag misses its 45% output budget by 3.3 to 4.7 ns at
       the slow corner after the clock tree. The budget counts from the
       hit_clk pin, and the flag flop sits at the far end of the balanced
       east link branch (3.3 to 3.6 ns of insertion) behind a weak gate and
       465 um of wire to the pad.
     - serious
     - Open. The pad sits at the west end of the south edge, nearest the
       hit_clk pad, and the flag flop (``u_core.u_flag_out.u_pad_flop``)
       and the EXTEST select (``u_core.u_boundary_scan.u_overflow_select``)
       are kit cells placed beside it, the flop on a short branch of its
       own from the west link mux. The select is an ``sg13g2_mux2_2`` in
       place of the ``o21ai_1`` that synthesis chose. The flop is an
       ``sg13g2_dfrbpq_1``, because scan insertion turns it into an
       ``sdfrbpq_1`` but turns the larger size into the slower
       ``sdfrbp_2``. The 16 mA pad stays, because at 5 pF it is the kit's
       fastest output pad (3.40 ns at the slow corner, against 3.54 ns for
       30 mA and 5.31 ns for 4 mA).

       The budget leaves 10 - 4.5 - 0.30 = 5.20 ns. Built through the
       clock tree on this RTL and timed from the slow-corner Liberty with
       the 5% derate, the board driver and the hit_clk pad take 0.44 ns,
       the west mux and the branch 0.75 ns, the flop 0.40 ns, the mux and
       the flow's buffer ahead of the pad 0.39 ns and the pad at 5 pF
       3.57 ns. That is 5.55 ns, so the flag misses by 0.35 ns (0.59 ns
       before). An ``sg13g2_mux2_2`` as the west link mux would gain
       0.05 ns, the flag flop left out of scan 0.07 ns, and a flag branch
       taken straight from the hit_clk pad, which leaves the flag flops
       unclocked in scan, 0.23 ns more. Together they still leave
       -0.01 ns.

       Routed, in the full run of 0123461, the flag misses by 0.1139 ns
       at the slow corner, and its flop stands 0.779 ns ahead of
       clk_link's mean arrival at the slow corner and 0.5005 ns at
       typical, over sign-off's port skew limit of 0.5 ns. The mean is
       late because 131 registers stand behind the east link mux, across
       the chip from the hit_clk pad. The clock tree stage puts the mux
       back where global placement put it, since the tree builder moves
       it into the two-port macro's outline, and holds a buf_16 on the
       sites beside it that takes all its loads, so that the mux drives
       17.8 fF at 0.24 ns (in the full run of 76e945e the buffer ended
       176 um away, the mux drove 107.7 fF at 0.66 ns and the skew was
       0.937 and 0.586 ns). A fourth attempt at the budget, one ``sg13g2_buf_16`` on the flag's
       clock branch and the select driving the pad without its buffer,
       gained 0.04 ns at the clock tree stage and was not kept. Both
       figures stay listed.
     - sign-off timing, func mode; signoff/pending; run record "Overflow
       and TDO beside their pads"
   * - D6
     - rst_n is timed twice at the reset synchronizers: removal against the
       balanced core tree (4.3 to 4.7 ns of insertion) needs delay in front
       of them, and the crossing's bound of one period then fails (-1.1 to
       -3.3 ns after the tree).
     - moderate
     - The core and east link synchronizers hang on one buffer at their
       tree's root (0.9 and 2.3 ns of insertion at the slow corner), with
       ten delay cells ahead of them and four behind them for the removal
       at the flops they reset. After the clock tree, with placement
       parasitics, the bound holds by 0.68 ns and removal by 0.16 ns.
     - sign-off timing, func mode; run record "Reset synchronizers on
       short clock branches". The short branches put the synchronizers'
       first stages 4.1 ns ahead of the other clk_core port registers at
       the slow corner in the first full run, which sign-off's port skew
       limit (0.5 ns) fails. On the second floorplan the synchronizer is
       a branch of the balanced tree and clk_core's port skew passes in
       the full run of f05a4a9, but recovery misses by 1.16 ns (167 reset
       pins) and removal at the synchronizer's own flops by 0.22 ns. The
       far pins' miss came from the reset net's chains of small buffers;
       with a buffer tree per synchronized reset (1f2dd13) they keep
       +0.95 ns after the global route stage (fp25). In the release run
       of e4fa399 (without it) recovery misses by 0.09 ns at the
       synchronizer itself and removal by 0.19 ns there. That recovery
       miss is the crossing's bound, not the core budget: rst_n launched
       4.5 ns after a clk_link edge had one core period to reach the core
       synchronizer, and the delay cells that removal needs did not fit.
       The bound there is now the other domain's budget plus one core
       period, as for trst_n (f34e1d3): on the clock tree stage of
       a4244c1's placement (fp27) the core synchronizer gets 20 delay
       cells, removal +0.15 ns, and its worst max slack is +1.50 ns, and
       the clock tree stage's hold repair no longer stops (RSZ-3009);
       after the global route stage recovery there keeps +1.26 ns. The
       sign-off of the full run of db4f87b, which carries that bound,
       meets recovery and removal in every mode and corner (worst removal
       +0.07 ns at the west link synchronizer at the fast corner, worst
       recovery +1.00 ns at the TAP's synchronizer at the slow corner)
       and every crossing's bound, so their pending rows are removed.
       Closed. Its clk_core port skew at the core synchronizer (0.53 ns
       at the slow corner, limit 0.5) came from the clock tree stage's
       lead of 0.35 ns; with 0.1 ns (0ef9af7) the full run of 3ad5873
       meets clk_core's port skew in every mode and corner, and recovery
       and removal still hold (worst removal +0.018 ns at the west link
       synchronizer at the fast corner). On the routed wires the clock
       leaves come later than the estimates, so the closure pass after
       the routed repair (flow/closure.tcl) puts delay cells ahead of
       reset pins short of removal; in the full run of 0123461 it ran
       through, and recovery and removal are met in every mode and corner
       (worst removal +0.139 ns at the fast corner, worst recovery
       +1.166 ns at the slow corner). Closed.
   * - D7
     - The channel of layers 2 and 3 is 147 um high and takes the pins of
       rows C and D on both its edges, with a diode beside each SRAM input.
       The detailed router leaves 3,556 violations there after 7 rounds,
       all over the pin edges of the two rows.
     - serious
     - Open. Keeping capacity back above Metal3, a passage between the
       macros of each row, Metal4 blocked over the SRAMs and removing the
       pin diodes did not cure it. The second floorplan turns the macros
       into a band of columns with a channel per layer and no signal over
       a macro, and the pin-side logic and the window extraction's
       selects are split per layer in the RTL. With no net or clock
       cluster between two zones of the band its global route ends
       without overflow (fp13t, fp15z). With each channel cell at its
       bank pin's height (056ab42) setup before repair went from -13.41
       to -7.86 ns (fp17 to fp19), -1.98 ns after the stage's repair
       (fp20), and the first detailed route of the band left 11,829
       violations after seven rounds (trial 5), 9,940 of them in the
       lowest 150 um of channel 3, 1,449 at the feet of channels 1
       to 3 and 256 in the search region. With odd banks mirrored and
       Metal2 kept back below the band for the global route (33fe101,
       13bdb1f), the first full run (f05a4a9) left 4,173 after seven
       rounds, 3,042 of them in and below channel 3, where layer 3's
       window extraction stood, while channel 0, whose extraction stood
       below the band, had 55. Moving every layer's extraction below its
       channel (fp23) took channel 3 to 740 but piled the gates at its
       foot (4,108) and ended at 5,785; reverted. The release run of
       e4fa399 left 3,669 (2,985 in and below channel 3). With layer 3's
       extraction held on a grid below the foot (34aa093) fp25 had
       2,339 after the same seven rounds and 678 after twelve. The full
       run of db4f87b left 688 after twelve rounds, 371 of them at
       channel 3's mouth beside bank 7's corner, where 88 of layer 3's
       extraction gates still stood below the foot, and 175 in channel 3
       (run record "Where the route stalls: the channels' mouths"). With
       the gates at the mouths spread too (59916c2) fp32 had 1,618 after
       six rounds against 2,035, 80 of them at channel 3's mouth against
       675, and main's flow from the grid stage on (fp35) 1,326. The full
       run of 3ad5873, which carries that change, left 194 after twelve
       rounds, 164 of them in channel 3's middle columns and none at its
       mouth. Since then the global route stage places no diodes ahead of
       the route (the SRAM abstracts carry antenna figures; run record
       "Diodes at the SRAM pins"), pads the channel cells and keeps
       Metal5 and Metal3 tracks back in the 100 um below the band for its
       global routes (run record "The corridor below the band"): from
       fp35's scan hold database that flow had 776 after six rounds (ms, 4
       threads) against 1,234 without the last two, and 82 after twelve
       (ms12, 8 threads), 58 in channel 3's middle columns and 23 beside
       the notch's south-west corner. The full run of 753f5e7, which
       carries those changes and a routed repair whose route takes
       sixteen rounds, left 61 after the route's twelve rounds (56 in
       channel 3, 42 of them in the 16 um that hold its densest pin
       bins; 4 on the rail via stacks under the notch's west stripes) and
       1 after the routed repair's route (a Metal3 short with VSS on such
       a stack); sign-off DRC found no error. Since then the channel cells
       in the densest bins keep two sites each side (t2 on that run's
       database: 376 after six rounds against 986; f6862e4). The full
       run of 35100e7, which carries that change and leaves out the rail
       via stacks under the notch's stripes, left 60 after twelve rounds
       (55 in channel 3, none beside the notch), and the routed repair's
       route reached 0 at its fifteenth round, the first clean route of
       this floorplan; the route after the antenna repair then left 2
       shorts with VDD (channels 0 and 3), and sign-off DRC again found no
       error. The full run of 2499b91, with the gates between a layer's
       channel cells and its registers placed in the channel (e1ded8d),
       left 1 after twelve rounds (a Metal2 short with VSS in channel 2,
       channel 3 clean from the tenth round); both routed repair passes
       reached a clean route and were dropped when the route after their
       antenna repair ended at 74, so the route stage's short went to
       sign-off (DRC 0, LVS 1 short). The antenna repair is now a stage
       that keeps a round only if its route ends clean (faaf77f); trial
       ne on that run's route database ended with 0 router violations and
       0 antenna nets in the flow's checks (run record "Antenna repair as
       a stage of its own"). Open.
     - sign-off routing, drc and lvs; run records "Detailed routing over
       the macro rows" and "Second floorplan: the macro band"

Review of the second floorplan and the clock trees
--------------------------------------------------

After the first full run the floorplan, the clock trees, the decap plan and
the die outline were revised, and the revision was reviewed once more from
the requirements and the plan. Status is that of the commit that carries
this table, and the figures name their run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - F1
     - With 5% decap added after the last repair, Activ, GatPoly and Metal1
       reach 30.4%, 12.3% and 26.6% before fill, and the fill adds only
       2.8, 2.6 and 5.2 points, so three global minimums fail. Decap after
       routing also breaks Metal1 spacing.
     - serious
     - Decap is placed at global route, 5% of each 100 um tile's logic and
       never more than half of a gap, more beside the macros' pin edges and
       the output pad drivers. After the routed repair the gaps clear of
       signal Metal1 and Via1 take more. Utilization leaves decap and filler
       out. Metal5 and TopMetal fill now also lies over the SRAMs, which have
       nothing above Metal4. In the full run of f05a4a9 the supply
       stubs and TopMetal fill pass sign-off DRC, but global Activ,
       Metal1 and Metal2 density and 35 windows of 800 um miss, and the
       step that adds decap after the routed repair was off, since it
       filled the whole empty core (b4ab239). The release run of e4fa399
       misses the same rules (39 density errors). The fill was rebuilt
       since (be8ff22: fill spaced to the kit's rules, metal fill between
       the filler cells' rails and in the pad cells, tiles of 100 um): on
       the f05a4a9 layout the kit's density deck finds every global and
       windowed density within its limits (Activ 36.50%, the lowest
       800 um window 28.4%) and its fill tables no error. On the release
       run's merged GDS, refilled in a copy of its build, sign-off DRC
       finds no density or fill error (only the route's 552) and LVS the
       same 70 shorts as the release; no full run has built it yet. The
       step after the routed repair is on again, for gaps of up to 20 um
       beside logic in tiles of logic, clear of signal Metal1, Via1 and
       pins by 0.3 um. On the release's route it adds 374,828 um2 (decap
       16.8% to 57.1% of the logic) and moves global Activ, GatPoly and
       Metal1 by under one point. Sign-off DRC on that layout finds only
       the route's 552 errors and LVS the same 70 shorts (run record
       "Decap in routed gaps"). Every channel row now starts with a decap
       cell at both macro edges (e2728d6), which left 0 tiles under 4% at
       the global route stage of fp26 (13 in the release run). The full
       run of db4f87b builds all of it: the routed decap step adds
       406,963 um2 (decap 17.6% to 65.2% of the logic), the decap check
       passes (lowest tile 5.47%), and sign-off DRC finds no density or
       fill error, only the unclean route's 85 spacing and width errors.
       Closed for density and decap; the route stays open (D7). In the
       full run of 753f5e7, whose routed repair was kept, the repair put a
       buffer alone in a tile that had held no logic (2,000, 1,600 um),
       where the routed decap step found only long spans and added none,
       so the decap check failed there (lowest tile 0%); the step now tops
       such tiles up to 5% in their longer spans (123214b; on that run's
       repair database the check passes, lowest tile 5.83%, trial fd).
       The full run of 35100e7 topped one tile up and passes the decap
       check (lowest tile 5.83%) and utilization (51.09%); the full run
       of 2499b91 passes both again (5.83%, 50.80%).
     - sign-off DRC density rules on the merged GDS; scripts/check_decap.py;
       scripts/check_utilization.py; run records "Decap by tile" and "Decap
       in routed gaps"
   * - F2
     - A 0.8 ns early SRAM clock leaves -0.05 ns of write hold at A_DIN and
       A_BIST_DIN at the slow corner, and a pin register 0.3 ns early
       within the skew target leaves -0.35 ns, on about 1,090 inputs.
     - serious
     - The SRAM clocks are taken from the pad ahead of their pin
       registers, which sit on one local branch, and clock gates that
       hold pin registers keep the same offset (be9cb72). On the second
       floorplan the offset at the slow corner is 1.26 to 1.37 ns after
       the clock tree (fp24), against 0.99 to 1.26 ns in the full run of
       f05a4a9, where the gated pin registers of banks 0 to 3 came
       early. The clock tree with buffers sized to their loads (625995f)
       gives 1.24 to 1.41 ns on f05a4a9's database (runs/clock_tree_area.rst). Hold at the macro inputs was repaired by the scan hold
       stage with the rest (1,747 buffers in that run) and is not
       counted apart.
     - clock figures of runs/clock_trees_second.rst, "On the second
       floorplan"; hold at the macro inputs in sign-off's slack group
   * - F3
     - Balancing seg_tx's output flops among themselves leaves them about
       1.5 ns from the mean arrival of clk_link's registers, most of which
       sit on the west branch, so sign-off's port skew fails.
     - serious
     - seg_tx's 17 output flops are listed in sign-off's
       [[timing.offset]] cases with the reason (registers clocked apart
       for pin timing), and sign-off notes them as not held to the mean.
       In the full run of 3ad5873 clk_link's port skew fails only at the
       overflow flag's registers (the pad flop, and its synchronizer's
       second stage in the jtag mode; 0.84 ns at the slow corner), which
       is design review D5's, not seg_tx's.
       Closed for seg_tx.
     - sign-off clocks group on the final layout (full run of 3ad5873)
   * - F4
     - 25% of growth behind the die left 9.4 points for the trees, repair
       and hold, where the first pass spent at least 28.
     - serious
     - The die is set at 2,600 um (the goal's limit), the core at 1,879.68
       by 1,874.88 um. Utilization counts macros and every standard cell
       but filler and decap, as sign-off does; the placed second floorplan
       reads 47.7% (floorplan check). The area each stage adds is recorded
       by class. The release run of e4fa399 ends above the 52% (see the
       README's target table); the clock tree with buffers sized to their
       loads (625995f) took the clock tree cells from 92,052 to 34,354 um2
       and fp26 reads 51.66% after the global route stage. The full run
       of db4f87b ends at 51.38% (855,589 um2 of cells, 841,711 um2 of
       macros, scripts/check_utilization.py on its final database), inside
       the 52%, and sign-off's goals pass. Closed.
     - scripts/check_utilization.py; sign-off's goal on die_area_um2; run
       record "Standard-cell area by stage"
   * - F5
     - All 372 pins of the two-port macro lie on one edge and B_DOUT drives
       only 64 fF; with that edge toward the write stage, port B's 42 link
       nets run about 860 um round the macro.
     - moderate
     - The macro is turned with its pin edge to the west, toward the write
       stage, and its back to the segment pads. Port B's read registers are
       not yet held at the pins by placement.
     - sign-off electrical check on B_DOUT and setup on the clk_link read
       path
