Lichen-TSF specification
========================

Lichen-TSF finds straight track segments in the hits of one 512-channel
scintillating-fiber module (four layers of 128 fibers) and sends them off the
module as 32-bit segment words. One chip sits on each module, and the detector
uses 1,536 of them. The chip is built flat in IHP SG13G2: the core logic with
nine SRAM macros, a reserved corner for the analog block, the pad ring, the
seal ring and fill. The core runs at 137.5 MHz (period 7.2727 ns), the hit and
segment link at 100 MHz and TCK at 20 MHz.

This document is the plan: how the design works, how it is clocked and reset,
and how it is placed. Everything that is seen at the pins and in the TAP
registers, with the exact formats, is in the interface document
(doc/interface.rst). The integration notes cover board-level use.

Data flow
---------

Hits arrive as 16-bit words on ``hit_data`` with ``hit_valid``, clocked by the
forwarded ``hit_clk``. A hit word is ``{layer[1:0], fiber[6:0], slice[6:0]}``.
The slice tag counts time slices modulo 128.

.. list-table:: Units in data-flow order
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``hit_rx``
     - clk_link
     - registers the hit pins and writes a 16-entry asynchronous FIFO with
       Gray pointers; a hit that finds the FIFO full is dropped and counted
   * - ``hit_accum``
     - clk_core
     - takes one hit a cycle into the open slice's four 128-bit fiber vectors
       (double buffered) and closes slices by the tag rules below
   * - ``clusterer`` x4
     - clk_core
     - turns a layer's fiber vector into a 256-position cluster map
   * - ``hitmap_store``
     - clk_core
     - eight 256x64 single-port macros holding a ring of 128 slices, filled and
       emptied in arrival order
   * - ``window_read``
     - clk_core
     - reads the stored words on a fixed schedule, keeps two words a layer in
       registers at the macro pins, selects each block's windows and seeds,
       and tests the slope bins at every window position
   * - ``seed_lane`` x SEED_LANES
     - clk_core
     - one seed each: takes the bin tests in its seed's range and finds up
       to two candidates with their slope bins, and the partner hit
   * - ``crossbar``
     - clk_core
     - forms the segment fields and the duplicate key of each lane's
       candidates, one slot per candidate
   * - ``segment_builder``
     - clk_core
     - builds the 32-bit segments and drops duplicates in one cycle
   * - ``out_fifo``
     - clk_core to clk_link
     - a flop write stage that takes a whole pass in one cycle and drains one
       segment a cycle into the 256x32 two-port macro
   * - ``seg_tx``
     - clk_link
     - sends each segment as two 16-bit words with the forwarded clock
   * - ``jtag_tap``, ``boundary_scan``, ``config_regs``
     - tck
     - IEEE 1149.1 TAP, boundary register, CONFIG, STATUS and MBIST registers
   * - ``mbist``
     - clk_core
     - March C- on all nine macros through their BIST ports

Geometry and slope bins
~~~~~~~~~~~~~~~~~~~~~~~

Layers 0 and 1 form the first doublet and layers 2 and 3 the second. Positions
are counted at half-fiber pitch, 0 to 255. A cluster of fibers ``f1`` to
``f2`` lies at position ``f1 + f2`` in layers 0 and 2, and at ``f1 + f2 + 1``
in layers 1 and 3, which are staggered by half a fiber.

A track is described by its seed (a cluster in layer 0 or 1), the offset of
its hit in the partner layer of the doublet, and a slope bin ``b`` from 0 to
15. With ``k = b - 8`` and offsets ``d`` counted from the seed position ``p``:

* the partner layer (layer 1 for a layer-0 seed, layer 0 for a layer-1 seed)
  must hold a cluster at an offset from -3 to +3;
* layer 2 must hold a cluster at offset ``2k`` or ``2k + 1``;
* layer 3 must hold a cluster at offset ``2k - 1``, ``2k``, ``2k + 1`` or
  ``2k + 2``, within -16 to +16.

The layer-2 offsets of the bins do not overlap, so one track matches one bin.
All offsets lie within -16 to +16, which is why a block's window spans 16
positions on each side. Positions outside 0 to 255 hold no cluster.

Clustering
~~~~~~~~~~

A run of adjacent hit fibers forms one cluster if it is at most four fibers
long. A longer run is cut into pieces of four fibers counted from its lowest
fiber, and the last piece takes what is left. Two clusters of one layer are
therefore at least four positions apart, and a 16-position block holds at most
four clusters of one layer.

Example: fibers 10 to 19 hit in layer 1 give the pieces 10-13, 14-17 and
18-19, at positions 24, 32 and 38.

Slice closing
~~~~~~~~~~~~~

``hit_accum`` keeps the tag of the open slice. For each hit popped from the
input FIFO, with ``d`` the hit's tag minus the open tag modulo 128:

* ``d = 0``: the hit is added to the open slice;
* ``d`` from 1 to 63: the open slice closes, and the hit opens the next one;
* ``d`` from 64 to 127: the hit is late and is dropped and counted.

When the input FIFO has been empty for CONFIG ``idle_timeout`` core cycles,
the open slice closes. No slice is open after a timeout or after rst_n, and
the next hit then opens one whatever its tag, so a new spill can begin at any
tag. The timeout must be set longer than the longest gap between two hits of
one slice on the link, and shorter than 63 slice periods, so that a slice 64
or more tags later never finds the previous one still open. The default of 64
core cycles (465 ns) suits a link that sends the hits of one slice back to
back.

A closed slice is stored only if each of the four layers has at least one hit,
since a segment needs a cluster in every layer. Other closed slices are
discarded and counted as sparse. This keeps single-hit noise slices, which can
arrive every 1.4 core cycles, from filling the ring and the write budget.

The two fiber-vector buffers let a new slice fill while the last one is
clustered. If both are busy, ``hit_accum`` stops popping and the input FIFO
absorbs the hits.

Hit-map ring
~~~~~~~~~~~~

The store is a ring of 128 slots filled in arrival order. A write pointer gives
the slot of the next stored slice, a read pointer the slot being searched, and
the tag of each slot is kept in a register beside it. A slice that closes while
all 128 slots are occupied is dropped whole and counted, and the overflow flag
is set. A slot is freed once the search no longer needs its data.

Slices are therefore searched in arrival order, whatever their tags, and all
128 slots can be used.

The cluster maps are stored as 64-position words. Word ``w`` (0 to 3) of layer
``L`` in slot ``s`` is in bank ``2L + (w mod 2)`` at address ``{s, w[1]}``. A
slice takes two writes in each bank. Reads have priority, and writes wait for
free bank cycles. A slot becomes visible to the search only after all its
words are written.

Window search
~~~~~~~~~~~~~

A slice is searched as 16 seed blocks of 16 positions. Seeds are the clusters
of the merged doublet map: position ``p`` is a seed when layer 0 or layer 1
has a cluster there, and the seed's layer is 0 when layer 0 has it, else 1. A
block can hold up to eight seeds. Block ``j`` needs positions ``16j - 16`` to
``16j + 31`` in every layer, which lie in at most two words.

Each layer keeps two word registers at the macro pins, one for its even bank
and one for its odd bank. Each word is read twice a slice, so that each bank
reads four times a slice in a slice without extra passes:

.. list-table:: Read schedule (the same for all four layers)
   :header-rows: 1

   * - Block
     - Read
     - Words used by the block
   * - 0
     - w0 into even
     - w0
   * - 2
     - w0 into even
     - w0
   * - 3
     - w1 into odd
     - w0, w1
   * - 6
     - w1 into odd
     - w1
   * - 7
     - w2 into even
     - w1, w2
   * - 10
     - w2 into even
     - w2
   * - 11
     - w3 into odd
     - w2, w3
   * - 14
     - w3 into odd
     - w3

Blocks not listed read nothing and use the words that the registers hold. A
block never uses data read more than two blocks earlier, and a read never
changes a word that an earlier block still needs.

Pipeline
~~~~~~~~

The search is a pipeline of six stages. A pass is one cycle of one block in
the seed lanes: a block with up to SEED_LANES seeds takes one pass, and one
with more seeds takes a second pass for the rest.

.. list-table:: Search pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - read
     - address and enables at the macro pins (from flops)
   * - 1
     - macro
     - the macro reads; its output is registered in the word registers
   * - 2
     - window
     - the block's four 48-position windows and its seed list are selected,
       the slope bins are tested at every window position, and both are
       registered with the seed count
   * - 3
     - lanes
     - each lane takes one seed of the pass, masks the bin tests to its
       seed's range and keeps the two lowest matching slope bins
   * - 4
     - build
     - the crossbar forms each candidate's segment fields and duplicate key,
       slot by slot in seed and bin order, and the keys are compared
   * - 5
     - arbitration
     - the kept segments are packed in seed order and written into the
       write stage

The read stage runs two blocks ahead of the window stage, so that the window
stage knows each block's seed count. A pass may stall only where it would
enter the lanes, and then the window and read stages hold too. A read already
in flight when a stall starts never overwrites a word that a waiting block
needs, which follows from the schedule above.

Each pass reserves two places in the write stage for each of its seeds when it
enters the lanes, and the arbitration stage returns the places that it did not
fill. A pass that finds too little room waits. This keeps every stall ahead of
the lanes, so no segment is ever lost in the pipeline.

Latency
~~~~~~~

The latency of a pass is the number of cycles from the read of the oldest word
that its block uses to the first cycle in which its segments are in the write
stage. A block that uses its own read has a latency of 6, and the blocks that
use words read two blocks earlier have 8. After a block that takes a second
pass, the later blocks of the slice have a latency from 6 to 10.

A first pass that holds the read stage for a second pass of its block would
age the words held for the blocks behind it. In that cycle both banks of
every layer read their last address again, which gives the registers the same
words, fresh. A bank then reads once more for each extra pass, so it still has
twelve free cycles a slice for the hit-map writes. With these repeat reads,
runs of blocks with more seeds than lanes cost exactly one cycle for each
further four seeds: blocks 2, 3 and 4 with two passes each take 19 cycles.

A pass enters the lanes only if its latency will not exceed 10. When a pass
has waited so long that it would, which happens only after the output side has
held the search back, the search reads the block's words again and restarts
from that block and pass. A block that has aged past the limit while still in
the window stage is read again from there at once. Either replay costs three
cycles.

Duplicate arbitration
~~~~~~~~~~~~~~~~~~~~~

Each segment has a key: the absolute positions of its layer-2 and layer-3
clusters. A track that crosses both doublet layers gives two seeds, at most
three positions apart, whose segments have the same key. Seeds further apart
can share a key too (for example 14 positions apart, in neighbouring blocks,
with different slope bins), and their segments are dropped only by the rule
that follows. A segment is dropped when an earlier segment of the same pass,
or a segment kept in the previous pass, has the same key. The register of the
previous pass is held across stalls. It is not cleared at a new slice,
because it cannot match there: the last block of a slice has layer-2
positions from 224 up, and the first block of the next one positions up to
31.

The keys are compared in the build stage, and the arbitration stage receives
only a kept flag for each slot, so the loop through the previous pass closes
in one cycle. All slots of one pass use the block's window, so they compare
window positions (0 to 47), and the kept keys of the previous pass are moved
into the new window before the compare. A key that falls outside the window
cannot match.

Output side
~~~~~~~~~~~

The write stage holds ``8 x SEED_LANES`` segments (32 for four lanes): room
for the three passes that can be in flight between the lanes and the write
stage, at two segments a seed, plus one more pass waiting to drain. It drains one segment a cycle into port A of the
two-port macro, which is a 256-entry FIFO read by ``seg_tx`` on port B at
``clk_link``. Its pointers cross between the clocks in Gray code.

``seg_tx`` sends a segment as two words, high half first, with ``seg_valid``
high with the high half only. A segment takes two link cycles, so the link
carries 50 million segments a second, or 5.8 in each 16-cycle slice time.

Throughput
~~~~~~~~~~

The search takes one pass a cycle, so a slice takes 16 cycles while no block
holds more than SEED_LANES seeds. SEED_LANES below 4 would fail this, and the
parameter's usable range is 4 to 6. Trial synthesis of the whole chip (flat,
slow-corner cells, ABC mapped for 7.27 ns) gave these standard-cell counts:

.. list-table:: Trial synthesis by SEED_LANES
   :header-rows: 1

   * - SEED_LANES
     - Cells
     - Flops
     - Cell area (mm2)
   * - 4
     - 37,891
     - 6,146
     - 0.582
   * - 5
     - 44,537
     - 6,558
     - 0.659
   * - 6
     - 50,047
     - 6,970
     - 0.732

Every setting lies above the planned 31,000 cells, and 4 comes nearest, so
SEED_LANES is 4. A block with five to eight seeds then takes two passes. The
input side alone (fiber buffers, cluster maps and the ring's tag register)
holds about 2,900 of the flops, which the 31,000-cell estimate did not allow
for.

Performance monitors
~~~~~~~~~~~~~~~~~~~~

The search keeps its own figures, which STATUS reports (doc/interface.rst):

* ``search_cycles`` adds, for each searched slice, the cycles from its first
  pass entering the lanes to its last pass entering the lanes, plus one.
  Holds, stalls and replays inside a slice count. Divided by
  ``slices_searched`` it gives the mean cycles a slice.
* ``max_latency`` is the largest latency of a pass that wrote at least one
  segment, over blocks that took one pass.
* ``max_backlog_interval`` is the largest number of cycles from the first pass
  of one slice to the first pass of the next, counted only when the next slice
  was already stored when the first one started. It shows cycles lost between
  slices, which ``search_cycles`` does not see.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_core
     - pad clk_core
     - 7.2727 ns
     - everything not listed below
   * - clk_link
     - pad hit_clk
     - 10 ns
     - hit_rx, output FIFO read side, seg_tx, overflow flag
   * - clk_seg
     - generated on pad seg_clk from clk_link, divide 1
     - 10 ns
     - forwarded output clock
   * - tck
     - pad tck
     - 50 ns
     - TAP, boundary register, CONFIG, STATUS and MBIST shift and update

The clocks are asynchronous to one another. Hits are launched by the sender on
the rising edge of hit_clk and captured on the next rising edge. Segment words
are launched on the rising edge of clk_link and captured by the receiver on
the next rising edge of seg_clk. The clk_link tree has two branches that share
no timed path. The west link mux sits beside the hit_clk pad and feeds a short
tree to hit_rx on the west edge, which keeps the 1.0 ns input hold, and a
branch of its own, two buffers long, down the west edge to the overflow
flag's synchronizer and output flop beside the overflow pad. The east branch
feeds the output FIFO's read side, seg_tx and the seg_clk pad. The hit_clk pad
drives only the west mux and one buffer to the east branch, so its edge stays
sharp.

The overflow flop sits beside its pad, so its budget is mostly the two pads
and the distance between them. The flop and the EXTEST select in front of the
pad are kit cells (an ``sg13g2_dfrbpq_1`` and an ``sg13g2_mux2_2``), so that
the flow finds them by name and synthesis cannot map the select to a weak
gate. At the slow corner with the 5% derate the board driver and the hit_clk
pad take 0.44 ns, the west mux and the 1 mm branch to the overflow pad
0.75 ns, the flop 0.40 ns, the select and the pad driver 0.39 ns and the
16 mA pad at 5 pF 3.57 ns. That is 5.55 ns against the 5.2 ns that the budget
leaves after uncertainty, so the flag misses by about 0.35 ns after the clock
tree stage. The 16 mA pad is the kit's fastest at this load, and the 30 mA
pad is faster only from about 8 pF. A flop at the hit_clk pad instead, with
the driver sending the data the 1 mm, does worse (about 1.1 ns short),
because the pad then sees the wire's slow edge.

TDO changes on the falling edge of TCK. Its output budget is counted against
the next rising edge, at which the next chip on the module samples it. The
TDO and TDO enable flops sit beside the tdo pad, one slot from the tck pad,
and take their clock from an inverter at the tck pad, off the TCK tree. Even
so the budget leaves 1.0 ns after uncertainty, while the falling edge through
the board driver and the tck pad takes 1.08 ns, the inverter, the flop and
its output inverter 0.52 ns and the 16 mA three-state pad at 5 pF 3.74 ns,
so tdo misses by about 4.3 ns at the slow corner. The 16 mA three-state pad
is the kit's fastest at 5 pF (the 30 mA one takes 0.14 ns more), and the two
pads alone would miss by 3.8 ns.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - hits, clk_link to clk_core
     - 16-entry FIFO, Gray pointers through two-flop synchronizers
   * - segments, clk_core to clk_link
     - 256-entry two-port macro, Gray pointers through two-flop synchronizers
   * - input FIFO overflow events, clk_link to clk_core
     - toggle through a two-flop synchronizer
   * - overflow flag, clk_core to clk_link
     - two-flop synchronizer, then the output flop beside the pad
   * - CONFIG, tck to clk_core
     - the TAP-side register is held while a toggle crosses; the core copy
       loads when it sees the toggle change, and only a value on which two
       successive samples of the TAP-side register agree
   * - trst_n into clk_core
     - reset synchronizer, then a two-flop synchronizer whose view gates the
       CONFIG, STATUS and MBIST handshakes
   * - STATUS snapshot, clk_core to tck
     - request toggle into clk_core, snapshot into a held register, done
       toggle back into tck, which qualifies the captured value; the done
       toggle moves three core cycles after the snapshot is taken, and only
       if rst_n was not seen asserted in those cycles
   * - MBIST start and result
     - start toggle into clk_core; result held through rst_n and qualified by
       a done flag synchronized into tck
   * - rst_n
     - asserted asynchronously, released through a two-flop reset
       synchronizer in each of clk_core and clk_link

test_mode is static.

Resets
------

``rst_n`` resets the clk_core and clk_link domains. It is asserted
asynchronously and released through each domain's synchronizer, two rising
edges after the pin rises. Everything in those domains except the STATUS
snapshot returns to its reset state: the input FIFO, the slice buffers, the
ring (empty), the search pipeline, the write stage and the output FIFO
(empty), seg_tx (both outputs low), all STATUS counters, and the MBIST
sequencer with its done and busy flags. The MBIST result is kept, but with
done low the register reads as cleared. Hits and segments in flight are lost.
It leaves the TAP and the TAP-side CONFIG register alone. When the core leaves
reset, its copy of CONFIG is loaded from the TAP side.

``trst_n`` resets the TAP to Test-Logic-Reset, the instruction register to
IDCODE, and the TAP-side CONFIG register to its defaults. Five TCK cycles with
TMS high do the same to the TAP, but leave CONFIG unchanged. trst_n also
reaches clk_core through its own reset synchronizer, which clears the STATUS
snapshot.

The core side of the CONFIG, STATUS and MBIST handshakes has no reset. Its
synchronizers follow the TAP-side toggles, which trst_n clears, and a request
is served only while both resets are seen released in clk_core, through
two-flop synchronizers behind their reset synchronizers. While trst_n is
seen, the core copy of CONFIG loads the default at each clock edge, and the
handshakes are idle once it is released. The core copy samples the TAP-side
register at two successive clock edges, and loads the sampled value one
edge later only if the two samples agree, so a sample taken while trst_n clears that register bit
by bit is never loaded: in every cycle the core copy holds the value before
an update, the updated value or the default. A request that arrives during
either reset is passed over, and the assertion of trst_n never starts MBIST,
clears the overflow flag or changes the core copy of CONFIG between clock
edges.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - rst_n
     - 30 ns (three clk_link periods)
     - both domains' flops are cleared asynchronously; the length covers the
       reset pulse width of every flop with margin and lets each
       synchronizer see it
   * - trst_n
     - 50 ns (one TCK period)
     - more than three clk_core cycles, so that the synchronized view of
       trst_n in clk_core shows it

A domain accepts no transfer while it is in reset. The first hit that is
accepted after rst_n rises is the one sampled at the third rising edge of
hit_clk after the rise. The TAP accepts TMS from the first rising edge of TCK
after trst_n rises.

Because seg_valid marks only the high half of a segment, a receiver realigns
at the next segment after a reset. A segment cut short by a reset is seen by
its missing stop bit or its parity (doc/interface.rst).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - func
     - all four
     - test_mode 0, scan enable 0, BIST enable 0
   * - scan_shift
     - clk_core at 50 ns drives every scanned flop through the test-mode clock
       muxes
     - test_mode 1, scan enable 1
   * - scan_capture
     - as scan_shift
     - test_mode 1, scan enable 0
   * - mbist
     - clk_core, clk_link, tck
     - BIST enable 1 at every macro
   * - jtag
     - tck, with EXTEST selected at the pads
     - test_mode 0

Scan test holds trst_n low, so the TAP stays in Test-Logic-Reset and the
boundary register keeps the pads on their functional paths. The tester drives
and strobes the scan pins within 45% of the 50 ns scan clock, as for the TAP
pins. Under EXTEST the outputs need only settle before the next rising edge of
TCK.

In test mode, hit_valid is the scan enable, ``hit_data[k]`` is scan input
``k`` and ``seg_data[k]`` is scan output ``k``, so there are up to 16 chains.
The clk_link flops that are scanned take clk_core through a clock mux in test
mode. The tck domain (TAP, boundary register and the TAP side of CONFIG,
STATUS and MBIST), spare flops and the first stage of every synchronizer are
not scanned. Clock gates are sg13g2_slgcp_1 behind a
wrapper, with the test enable tied to the scan enable.

Test access
~~~~~~~~~~~

The TAP has a 4-bit instruction register with EXTEST, SAMPLE/PRELOAD, IDCODE
(selected after reset), CONFIG, STATUS, MBIST and BYPASS (codes in
doc/interface.rst). The boundary register has a cell on every digital signal
pin except the TAP pins and test_mode, which is a compliance pin held at 0
during boundary scan. The BSDL (bsdl/lichen_chip.bsd) describes it, and the
bench drives the TAP with vectors that scripts/bsdl_vectors.py generates from
the BSDL alone, so the BSDL and the RTL are checked against each other.

MBIST runs March C- (up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0;
down r0) on all nine macros at once through their BIST ports. They all hold
256 words, so one address counter serves them. The two-port macro is tested
through port A; its port B read path is covered by the functional runs.
MBIST sends only the next operation into the macro band. Each layer registers
it in its own channel and compares the read data of its two macros there, and
one fail bit a macro comes back, so no BIST net runs between channels.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each synchronized reset (the core's 6,003 reset pins, the west link's 296
and the east link's 129) is distributed by a buffer tree that the flow
builds at placement like a clock tree: clusters of at most eight pins within
80 um on ``sg13g2_buf_1``, then levels of ``buf_2``, ``buf_4`` and
``buf_8``, with no cluster across two zones of the macro band. The release
must reach the farthest flop within a core period after the synchronizer's
clock edge; the chains of small buffers that general repair builds for such
a net took 3.8 ns from the reset mux and missed recovery by 1.16 ns.

Spares and decap
~~~~~~~~~~~~~~~~

Spare groups (two flops, NAND, NOR, inverters and a mux each) take at least
2% of the standard-cell area, with inputs tied and excluded from scan, on a
grid that leaves no flop more than 150 um from a group, so that fixes after
first silicon need metal changes only. Decap cells take at least 4% of the
standard-cell area and are present in every 100 um tile that holds placed
logic, to supply the SRAM read current and the output pads' switching
current. Both are added by the flow after global placement and checked by
scripts of our own.

Floorplan
---------

The chip is one flat level inside the pad ring. This is the second
floorplan. The first one stacked the hit-map macros in four rows of two, with
wires between its two channels crossing the rows on Metal5 and TopMetal1,
and its detailed route did not converge over the macros (runs/
route_macro_rows.rst). The figures below are from the floorplan stage of the
second floorplan (runs/second_floorplan.rst).

Die and core
~~~~~~~~~~~~

The outline was set at RTL freeze. Utilization counts the macros and every
standard cell but filler and decap over the core outside the notch, and the
core holds at 52% the nine macros (0.842 mm2) and the scan-inserted cells
(0.668 mm2 at freeze) grown by 30% for repair, the clock trees, hold buffers,
spares, ties and diodes:

``s^2 x 15/16 x 0.52 = 1.30 x cell area + macro area``

gives a core of about 1,873 um. The pad ring adds 360 um on each side (70 um
to the seal ring, a 70 um bond pad, 180 um of pad cell and 40 um to the core
ring), so the die is set at 2,600 um square, 6.76 mm2, with a core of
1,879.68 x 1,874.88 um. The floorplan stage reports the die that the netlist
at hand would need (2,599.1 um with the per-layer pin logic) and keeps the
set outline.

The notch is a square of a quarter of the core width, 469.92 um, in the
north-east corner of the core. The analog block's black box (457.44 um) sits
in its north-west corner: its north edge on the core's, where the analog
pins are reached from the pads, and its west edge on the notch's, where the
TopMetal2 stubs to its supply pins end. The notch is a full placement and
routing blockage, on Metal1 to Metal5 1 um beyond its west and south edges
so that no wire on a track at the edge reaches into it. The standard-cell
rows stop short of it by a keep-out on the row and site grid.

Pad ring
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in order (west and east from south to north, south and north from
       west to east)
   * - west
     - hit_data[0:5], hit_clk, hit_valid, hit_data[6:15], VDD, VSS, IOVDD,
       IOVSS
   * - east
     - seg_data[0:3], VSS, seg_data[4:7], VDD, seg_valid, seg_clk,
       seg_data[8:11], IOVSS, seg_data[12:13], IOVDD, seg_data[14:15]
   * - south
     - overflow, trst_n, VDD, VSS, tms, tdo, tck, clk_core, tdi, rst_n, VSS,
       VDD, IOVDD, test_mode, IOVSS
   * - north
     - IOVSS, VDD, VSS, VDD, VSS, IOVDD, then ana_bias_0, ana_bias_1,
       ana_vref and ana_temp above the notch

On the west edge the four supply pads take the slots beside the macro band,
and hit_clk stands in the middle of the 13 pads below it. The five hit pads
left beside the band reach hit_rx along a 20 um routing margin between the
core's west edge and bank 0, which is kept free of cells. seg_clk sits in the
middle of the east edge. The overflow pad takes the west end of the south
edge, the slot nearest to the hit_clk pad whose clock launches it, and tdo
sits beside tck. No core supply pad lies beside the notch on the east or
north edge. The analog pads sit straight above their pins on the black box.
doc/pinout.rst lists every pad with its position.

Macro band
~~~~~~~~~~

The eight hit-map macros are turned a quarter and stand as columns 118.78 um
wide and 784.48 um tall along the north edge of the core, from the 20 um
margin to 45 um short of the notch, where the ring's stripe along the notch
runs. Banks 2L and 2L+1 face each other across the channel of layer L (bank
2L in R90 with its pins east, bank 2L+1 in MXR90, R90 mirrored, with its
pins west, so that both banks put bit 0 of every bus at the band's foot and
each bit of a layer's two banks at one height), and
columns of neighbouring layers stand back to back, 4 um apart. That leaves
four channels of 95.6 um between the facing pin edges. Each channel opens at
its south end onto the search region, which takes the whole width of the
core below the band, joined to the pocket east of the band under the notch.

A channel holds its layer's pin-side logic. The cells at its macros' pins,
the registers on their nets and the per-layer registers of the RTL are placed
there, each at the height of its bank pin or of the nearest cells on such
pins, a cell shared by several channels is placed below the band, a gate
whose every neighbour stands in one channel (such as a bank's MBIST compare
gates) joins that channel, and the scan chains enter and leave each channel
at its foot. A layer's window extraction that the placer leaves inside its
channel (layer 3's, since the lane registers that take its windows stand
right below channel 3) is spread on a grid over 240 by 160 um below the
channel's foot, so that it neither crowds the channel's lowest rows nor
piles up on one row at the foot. Every channel row starts with a decap cell
at each macro edge, because the packed rows leave the decap stage no room
beside the pin edges, where decap is wanted most. Metal5, TopMetal1 and
TopMetal2 are blocked over every macro, so no signal crosses one. The
two-port macro stands in the east of the core below the notch, turned R270
with its pins toward the write stage and 60 um of rows to the east core edge
for seg_tx, and its pin logic, port B's read registers among it, is placed in
an 80 um strip along its pin edge. The macro halos are 10 um.

The global route of this floorplan ends without overflow; its detailed
route is not yet clean, the violations left after the route stage's rounds
lying in the lower part of channel 3 (runs/second_floorplan.rst). For its
global routes only, the flow keeps 6 of every 10 Metal2 tracks back below
the band, so that the router puts the search region's vertical wiring on
Metal4 and leaves Metal2 to pin access.

Power
~~~~~

The core ring runs on TopMetal1 and TopMetal2 and follows the notch as an L.
Standard-cell rows use Metal1 followpins, TopMetal1 vertical straps and
TopMetal2 horizontal straps. The turned macros' Metal4 supply pins (VDD!,
VDDARRAY! and VSS!) run east-west, and TopMetal1 straps of 2 um at a 30 um
pitch over the macros cross every one of them at least twice, reaching them
through stacked vias. The TopMetal2 straps take an offset that puts the
analog block's two supply pins midway between straps. Parallel TopMetal2 wires wider than 5 um keep 5 um apart
(the kit's rule TM2.bR). No strap enters the notch. The ring is joined to the
core supply pads on all four edges.

Peak power is estimated at 60 to 100 mW: the eight macros read four times and
write twice a slice, about 20 mW, and the logic takes the rest. The
requirement of 2% static drop at 1.25 times peak power is held as 1.6% at the
power of the peak load, fed only at the pads. The peak load is the testbench's
``peak`` run over its saturated part: the input link sends a hit in every
cycle, and every block of every slice holds a seed with candidates.
