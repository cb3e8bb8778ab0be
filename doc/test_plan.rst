Chip testbench
==============

The testbench ``lichen_tb`` (tb/lichen_tb.sv) drives ``lichen_chip`` at its
pins and checks everything it sees against the reference model
(model/ref_model.sv). The model was written from the specification and the
interface document, not from the RTL. It takes the hits in the order they are
sent and applies the slice-closing rules, the sparse rule, clustering, the
window search with its two lowest bins, and the duplicate arbitration of each
pass. It returns the segments in the order the link must carry them, with the
STATUS counters that should result.

How a run works
---------------

Every run starts with rst_n and trst_n asserted together at their minimum
lengths (30 ns and 50 ns) from whatever state the flops power up in, after
two rising edges of every clock. In RTL simulation a flop sees its
asynchronous reset only on an edge of the reset net, and a reset
synchronizer's output can start at 0. Nothing
at the outputs is judged before that reset. clk_core takes its period from
``+period_ns``, hit_clk runs at 10 ns and TCK at 50 ns, with fixed phase
offsets between them.

Hits are driven on the falling edge of hit_clk, so they are stable at the
rising edge that samples them. The receiver samples seg_data and seg_valid on
the falling edge of seg_clk. It takes a word with seg_valid high as a high
half and the next word as the low half. A low half without its stop bit, or a
segment with bad parity, counts as a segment cut short by a reset and is
discarded. Each complete segment must equal the next one the model expects,
so a lost, extra, reordered or altered segment stops the run. Between
segments, and in reset, seg_data and seg_valid must be low.

The idle timeout is the one rule that depends on time. We keep every quiet
gap on the link either well under the timeout or well over it, and the bench
stops with an error if a gap falls in between. The model closes an idle slice
16 core cycles after the chip should, which is still well before its first
segment can come out.

Each phase ends with a STATUS read through the TAP, compared with the model.
Where no hold of the output side can have delayed the search,
``search_cycles`` must equal the throughput rule of the requirements: 16
cycles a slice, and one more for every four seeds of a block beyond its first
four. The bench counts the seeds from the hits it sends (the merged layer-0
and layer-1 clusters of each 16-position block), so a slice whose blocks 2, 3
and 4 hold five to eight seeds each is allowed 16 + 3 = 19 cycles. The model,
which splits blocks into passes of ``SEED_LANES`` seeds, must give the same
figure, or the run stops. Where a run checks single slices, it prints each
one's figure as ``slice cycles PHASE: N measured, M by the rule``, marks a
miss, and fails once all of them are printed.
If no block took an extra pass either, ``max_latency`` must equal the latency
that the read schedule gives (6 for a block that uses its own read, 7 or 8
for blocks that use held words). Otherwise it must be 10 or less. Every run prints
``FIGURE latency_cycles N`` from the final STATUS read, and the workload run
also prints ``FIGURE slice_cycles X`` (``search_cycles`` divided by
``slices_searched``). The last line is ``BENCH PASS``, and any failure prints
``BENCH FAIL`` with the phase and the simulation time. A watchdog ends a run
after 1 ms of simulated time.

The model splits a block with more seeds than lanes into passes, and the
arbitration compares segments per pass, so ``SEED_LANES`` in the bench must
equal the design's. It is 4.

Runs
----

Each run is selected with ``+test=NAME``. The review items are those of the
Design review document.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it checks
     - Review item
   * - ``workload``
     - 160 slices with the input link saturated, two to four tracks a slice
       (three on average) crossing all four layers, at least 20 fibers apart,
       so every seed's window holds its candidate and no block holds more
       than four seeds. About three segments a slice, within the link's 5.8.
       Exact segment stream, 16 cycles a slice, latency 8.
     - R3
   * - ``peak``
     - The peak load, and the power workload: 64 slices sent back to back
       with the input link saturated, 48 hits a slice, one seed pair across
       every even block boundary, so every block's window holds candidates
       and keeps one segment (16 a slice, two thirds of the output link's
       rate). A copy of the model searches each slice alone and the run
       fails if any block keeps no segment. The run also fails if hit_valid
       is low in any link cycle between ``peak_start_ns`` (the first hit of
       the fifth slice) and ``peak_end_ns`` (the last hit), the window over
       which power is taken. Exact segment stream, no drop.
     - R3
   * - ``dense``
     - First, 320 slices of four segments each at the full link rate, and
       the link clock stopped for 3,000 core cycles two edges after the last
       hit, so a pass waits inside its slice for room. ``search_cycles``
       must reach at least 6,936: the stop spans at most 74 slices (288
       places in the output path, four segments a slice), and every other
       slice takes at least 16 cycles. Then slices with five blocks of eight segments each, slices whose blocks 5
       and 6 give 7 and 8 segments in consecutive passes, and a block of
       eight seeds. Then 360 short slices arrive faster than they are
       searched, which leaves about 110 waiting in the ring, and the link
       clock is stopped for 16 us while this backlog is searched, so the
       output FIFO and the write stage fill and passes wait for room. Blocks of
       eight seeds come last in the backlog. Last, a backlog that ends in 12
       dense slices is searched while 150 short slices keep arriving, so hit
       maps are stored while the output is held and the search waits for
       room. No segment may be lost, the latency must stay within 10, and
       ``search_cycles`` must show that the search was held.
     - R1, S2
   * - ``burst``
     - 240 one-track slices at the full link rate, one every 5.5 core
       cycles. The first drop must come after at least 128 stored slices,
       slices are dropped whole and in agreement with ``ring_full_drops``,
       and the overflow pin stays high until the STATUS read. Then 150
       slices with every third tag, wrapping past 127 with a backlog, must
       come out in arrival order with ``max_backlog_interval`` from 1 to 16.
       Then one slice alone, after the backlog has drained, must leave
       ``max_backlog_interval`` as it was, and after an rst_n and one slice
       alone it must be 0.
     - R2, S3, S6
   * - ``seeds``
     - Blocks with five, six, seven and eight seeds in four positions of the
       slice, and a slice with two such blocks. Every candidate must come
       out, and each extra pass must cost exactly one cycle. Blocks of five to
       eight seeds also sit in block 15, and seeds at offset 14 of lanes 0 to
       3 match bins 8 and 15. 176 tracks put the layer-2 pair of their bin at
       every window position from 2 to 45, with the one layer-3 hit in each of
       the four places that the bin allows, and a lane-3 seed with a layer-1
       hit 17 positions below it must give nothing. Slices whose blocks 2 to
       4, 6 to 8 or 10 to 12 hold six or seven seeds each must take the 19
       cycles of the rule. Slices with runs of two-pass blocks arrive among
       short slices, so hit maps are stored during replays, and a slice
       holds fiber runs of 33 to 60.
     - R5, R3, D1
   * - ``two_pass_runs``
     - First, single slices whose only segment comes from one block that
       uses held words: block 15 must give a latency of 7, then block 5 a
       latency of 8, and after an rst_n block 8 must give 8 (its oldest
       word is the odd one read at block 6); each of these slices is sent
       after the one before it has drained, so ``max_backlog_interval`` must
       read 0 after each. Then a run of three five-seed
       blocks from every block 0 to 13, runs of two,
       four and five such blocks from block 3, and blocks 3 to 5, 7 to 9 and
       11 to 13 with six or seven seeds, each slice searched alone and held
       to the rule (19 cycles for a run of three). Then twelve slices with
       the runs of blocks 3 to 5, 7 to 9 and 11 to 13, each followed by eight
       one-track slices, so hit maps are written while the runs are
       searched. The sum over these 108 slices must equal the rule's (1,836
       cycles), since reads have priority over writes and the output never
       fills.
     - D2, D1
   * - ``duplicates``
     - A track seen by both doublet layers within one block and across a
       block boundary (seeds 78 and 81), tracks across every block boundary
       of a slice, the same with the lower seed in lanes 1, 2 and 3, a
       segment kept in lane 1 and found again by lanes 0 to 3 of the next
       block as first and as second candidate, and a copy across the second
       pass of a block. The same track in consecutive slices searched back to
       back, once in block 15 and once in block 0, must come out for every
       slice. Last, slices of boundary pairs at the end of a backlog are
       searched while the link clock is stopped, so passes wait between
       blocks.
     - R4
   * - ``tags``
     - A new spill at tag 37 right after the timeout has closed slice 37,
       which must give its three segments with no late hit. Twenty hits of
       tag 5, three of 6, a late 5 and ten more of 6; skipped
       tags; the wrap from 125 to 1; a hit 78 tags behind; a slice without
       layer 3 (sparse); the tag just closed by the timeout repeated, which
       opens a new slice; a new spill at tag 7 after a quiet gap. Then the
       core clock runs at 12 ns while the link sends 304 hits of one slice,
       so the input FIFO fills. The lost hits repeat hits already taken, so
       the segment is still exact, and ``fifo_drops``, the STATUS overflow
       bit and the overflow pin must all show the loss. Last, 180 single-hit
       noise slices at the full link rate must be discarded as sparse, with
       any hit lost at the input FIFO counted. With the timeout set to 0 a
       slice stays open through two gaps of 4,500 core cycles and closes
       only on the next tag.
     - R7, S1, S4
   * - ``resets``
     - rst_n alone in mid-traffic while a TAP scan runs across it (the scan
       must be undisturbed and CONFIG kept), with hits held on the pins
       during reset and on the first two rising edges after it, which must
       be ignored, and the first real hit on the third edge. rst_n in each
       half link cycle around a segment on the pins, where the receiver must
       see exactly the cut segments and recover at the next one. rst_n in
       each link cycle of a hit crossing into the core, and in each core
       cycle of a CONFIG update crossing. rst_n alone after two CONFIG
       writes. rst_n and trst_n together in mid-traffic. After each reset a
       probe checks the timeout that the core uses.
     - R8, R9
   * - ``resets_tap``
     - A CONFIG write during saturated traffic; a TMS reset during traffic,
       which must leave CONFIG alone; trst_n alone after two CONFIG writes,
       with an IDCODE scan from the first TCK edge after it, after which
       the core must use the default timeout; trst_n in each core cycle of a
       CONFIG update and of a STATUS request crossing. Traffic must not lose
       a segment across any of these.
     - R9, S5
   * - ``mbist``
     - March C- on all nine macros started through the MBIST register. The
       register must show busy, then done with no fail bit, and traffic
       must work after the rst_n that follows. The runs with faults are
       described below.
     -
   * - ``tap_vectors``
     - The vectors in tests/cases/tap_vectors.txt, generated from the BSDL
       alone by scripts/bsdl_vectors.py: reset, IDCODE after reset and its
       length, IR capture and length, every BYPASS code, IDCODE by its code,
       SAMPLE of all 20 inputs with the boundary length, and EXTEST with
       eight patterns driven on the 19 outputs and captured from the inputs.
       The bench adds scans that rest in Pause-IR and Pause-DR at several
       splits, and an IR and a CONFIG scan with no shift.
     -

The timeout probe sends layers 0 and 1 of a track, waits 150 core cycles and
sends layers 2 and 3 with the same tag. With the default timeout of 64 the
first half closes as a sparse slice, and the second half opens a slice of its
own, which is sparse too. With the probe's setting of 300 the four hits form
one slice and give one segment.

TAP vectors
-----------

The vector file is regenerated whenever the BSDL changes::

    python3 scripts/bsdl_vectors.py

Each line is one TCK cycle (``tck TMS TDI TDO``, with ``x`` for no check),
a pin driven by the tester (``drive PIN LEVEL``) or a pin checked
(``expect PIN LEVEL``). Pins are named as in the BSDL. The sequence follows
the validation steps in "Validate your BSDL files and 1149.1
implementations" (section The Final Check, Silicon Validation). The script
reads only the BSDL and stops with an error on a file it cannot read
completely, including cells with control cells, which these vectors do not
handle.

MBIST fault runs
----------------

scripts/mbist_faults.sh (``make mbist-faults``, also in CI) runs MBIST
through the TAP at the pins, as the ``mbist`` run does, with one fault planted
in one macro's simulation model (tests/mbist/mbist_fault_tb.v, in Icarus with
the kit's functional SRAM models). The RTL is not changed. Three faults are
planted in each of the nine macros in turn:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Fault
     - How it is planted
   * - ``stuck0``, ``stuck1``
     - One cell held at 0 or 1. The bench writes the value back into the
       model's array 1 ns after every edge of the macro's clock, so the next
       read sees it whatever was written.
   * - ``address``
     - One bit of the model's decoded address forced to 0, so every address
       with that bit set reads and writes its partner's word.

The cell, the data bit and the address bit differ from macro to macro
(``+macro=N``, 0 to 7 for hit-map banks 0 to 7 and 8 for the output FIFO
macro), so that the faulty bits of the hit-map banks fall in all four of
their 16-bit compare groups, though not every group of every macro is
reached. MBIST must finish with the fail bit set and bits 10:2 showing exactly the
faulty macro. A run without a fault must show none. Three more cases expect
the wrong result (a fault where there is none, the neighbouring macro, and no
fault where there is one) and must fail, so the script shows on every run that
the check can fail. On the frozen RTL (abba208) all 31 cases come out as they
must, and every macro is reported at the pins by its own bit. ``-r DIR``
checks a copy of the RTL in another folder. A copy in which banks 3 and 4
swap the some-zero flags of their compare groups failed 5 of the 31 cases,
as it must.

The runs use the RTL's hierarchy to reach the models, so they do not run on
a netlist. The netlist's MBIST without a fault is covered by sign-off's gate
simulation of the ``mbist`` run.

Four-state check
----------------

scripts/xprop_check.sh runs lichen_chip in Icarus from an unknown start
(tests/xprop/lichen_xprop_tb.v). seg_valid, seg_clk, overflow and tdo must
be known from 50 ns into the reset onwards, and tdo must be driven in the
shift states. The run sends one track and two TAP scans, and it fails if no
segment comes out. ``-r DIR`` checks a copy of the RTL in another folder.
A copy in which seg_tx's reset no longer clears seg_valid failed with 17
unknown values, as it must.

``-n NETLIST`` runs the same bench on a gate-level netlist, with the kit's
cell models and a 0.1 ns delay on every flop output (as in the scan shift
simulation), and ``make signoff`` runs it on the final layout's netlist
(own check ``own-xprop``). On the final netlist of release 1.0 (e4fa399)
it passed in 9 seconds; a copy of that netlist with the reset pin of
seg_tx's seg_valid flop left open failed with 1,384 unknown values.

Reset skew check
----------------

RTL simulation clears every flop of a reset net at once, while in silicon
each flop's reset arrives at its own time. scripts/reset_skew.sh flattens
config_regs and mbist with Yosys, gives each flop bit its own copy of
trst_n, core_trst_n and core_rst_n with a drawn delay (draw 0 without skew,
draws 1 to 3 uniform from 0 to 1 ns), and runs tests/resets/reset_skew_tb.v
in Icarus, each draw in its own process with a time-out of 600 s. ``make
ci`` runs it; ``-r DIR`` checks a copy of the RTL in another folder. The
bench drives the TAP registers at their ports and has four sweeps:

* trst_n alone at 73 phases of a clk_core period: MBIST must not start,
  the overflow flag must stay set, idle_timeout must change only at clock
  edges and end at the default.
* trst_n alone across the load of a CONFIG update from 1000 to 150, at 437
  offsets of 0.05 ns over three core periods from the second clk_core edge
  after the falling edge of TCK in Update-DR: at every falling clk_core
  edge idle_timeout must be 1000, 150 or 64, and 64 at the end. A separate
  update without a reset must reach the core copy within six core cycles.
* rst_n alone at 117 offsets around a STATUS snapshot: a snapshot read as
  valid must be the full or the cleared counters, never a mix.
* rst_n alone at 16 offsets around the TCK capture of an MBIST result: a
  result read as done must carry the planted fail bits, and one read as
  not done must read as zeros.

On the RTL before the CONFIG load took two agreeing samples (bd45662) the
CONFIG sweep failed in draws 1 to 3 (6, 15 and 13 of 437 offsets, with
values such as 4, 20, 86, 134 and 192) and passed in draw 0; on the earlier RTL of
3d62078 the other sweeps failed (runs/rtl_repairs.rst). The model skews
flop reset pins only: clock skew is not modelled, and hit_accum is judged
through idle_timeout alone.

Limits
------

* The input link cannot outrun the output link. The best pattern we found
  gives 0.4 segments a hit, and the output link carries 0.5 segments in the
  time of one hit. The output side is therefore held back by stopping the
  link clock over a backlog in the ring.
* We found no hit pattern that gives eight kept segments in each of two
  neighbouring blocks. Their windows share their layer-2 clusters, each
  cluster gives at most two keys, and the arbitration drops a key already
  kept in the previous pass. Blocks 5 and 6 of the ``dense`` pair slice give
  7 and 8.
* The latency figure is held exactly only where no extra pass or hold came
  before the block, because the specification does not fix how a hold
  before a block's read counts.
* The throughput rule is checked only where nothing holds the search back.
  Cycles that the output side holds count in ``search_cycles``, so runs of
  two-pass blocks under output holds (``dense``, ``duplicates``) check the
  segments and the latency, and only that the search was held.
* A pass that keeps no segment leaves nothing to compare with the next one.
  No run depends on that reading, because every pair of equal keys in the
  runs lies in neighbouring passes.
* Whether the input FIFO overflows under noise slices depends on the
  design's speed, so the ``tags`` run checks the accounting of hits and not
  the number lost. With clk_core running at its own rate the input FIFO
  never fills, which is why one phase slows the core clock.
* Hits lost while clk_core is stopped are not counted, because each loss
  crosses into clk_core as a toggle and pairs of toggles cancel. No run
  stops the core clock.

Surviving mutants
-----------------

Sign-off's mutant check leaves two mutants that no sequence at the pins
can tell apart from the design. We keep them as survivors rather than bend a
test around them. The numbers are those of the mutant run on the commit that
added this section. They move when the RTL changes, so each mutant is also
named by its change.

**Survivor 28, the partner range of lane 3.** The mutant inverts
``reach[1]`` (offset at least 1) of lane 3 in one term, the lower bound of
partner entry 7, which is the layer-1 cluster at block offset 4 seen by a
layer-0 seed. The term decides only for a layer-0 seed in lane 3 at an
offset of 0 to 7 with a layer-1 cluster at offset 4 and none lower in its
partner range. The clustering rules never give that. Lane 3 holds the fourth
seed of a pass, so three seeds lie below it, and no block holds more than
four seeds in offsets 0 to 7, so lane 3 never gets an eighth seed there. Two
clusters of one layer are exactly four positions apart only when both are
single fibers, which puts them at even positions in layer 0 and at odd
positions in layer 1. Every other pair is at least five apart. A layer-1
cluster at the even offset 4 therefore has no other layer-1 cluster from
offset 0 to 8. A layer-0 seed at offset 3 to 7 has at most one other layer-0
cluster below it in the block, at least four positions down. Below such a
seed lie at most two seeds, the layer-1 cluster at 4 and that one layer-0
cluster, never three. For example, layer-0 clusters at 2 and 6 with the
layer-1 cluster at 4 put the seed at 6 in lane 2. The term is kept because
one module serves every lane, but in lane 3 it is redundant.

The same bit in partner entry 0 (a layer-1 cluster at block offset -3) is
reachable, and the ``seeds`` run has blocks whose lane-3 seed at offset 14
has its only layer-1 neighbour there, where nothing may come out.

**Survivor 101, the odd word register of layer 0.** The mutant holds
``load_odd_layer`` of layer 0 at 1, so the register loads the output of bank
1 in every cycle instead of in the cycle after each read of that bank. The
macro keeps its output from one read to the next, and a write leaves it
alone because the bank's read enable is low during writes. The register
therefore holds the same word as in the design from the first read of bank 1
after rst_n onwards. Before that read it holds whatever the macro last read
(the previous traffic, or the MBIST run) where the design holds zeros, but
no block uses an odd word before its own scheduled read, since block 3 reads
word 1 into the odd register before any block selects it. With the kit's
model, and in silicon, the load enable is redundant for the function.
Sign-off's proof cannot settle this, because it cuts the macro out and
treats its output as a free input.

**Mutant 103, caught since.** The mutant stopped the age of the odd word
register at its load value of 2, so a block whose oldest word is odd
reported a latency shorter than the read schedule gives: 6 for blocks 5, 13
and 15 and 7 for block 8, where 8, 8, 7 and 8 are right. In every earlier
run the maximum of 8 also came from blocks whose oldest word is even (4, 9
or 12), so the figure hid the error. The ``two_pass_runs`` run now starts
with slices whose only segment comes from block 15, then block 5, then,
after an rst_n, block 8, and the mutant fails at the first of these with a
latency of 6 where the read schedule gives 7.

**The backlog maximum's update condition, caught since.** A fault that
inverts the whole condition under which ``max_backlog_interval`` takes a new
value (``if (!(backlog_event && (backlog_limited > max_backlog_interval)))``
in config_regs) makes the figure follow the last slice's interval, counted
or not, instead of the largest counted one. No run checked the figure
exactly where no backlog had formed, and the ``burst`` run's bound of 1 to
16 holds for the fault too, since its backlog's last slice also starts 16
cycles after the one before it. The ``two_pass_runs`` run now expects 0
after each of its first slices, which are searched alone, and the
``burst`` run expects the backlog's figure to stay after one slice alone
and 0 after an rst_n and one slice alone. With the fault planted in a copy
of the RTL, the bench fails in ``two_pass_runs`` (31 where 0 is expected, at
the first slice) and in ``burst`` (31 where the backlog's 16 is expected);
on the design both runs pass.
