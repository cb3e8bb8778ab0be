Lichen-TSF interface
====================

This document gives what is seen at the pins of ``lichen_chip`` and in its TAP
registers, in enough detail to verify the chip from outside. The design behind
it is in the specification (doc/specification.rst).

Pins
----

.. list-table:: Signal pins
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Pad cell
     - Function
   * - hit_clk
     - in
     - west
     - sg13g2_IOPadIn
     - forwarded link clock, 100 MHz; clock of clk_link
   * - hit_data[15:0]
     - in
     - west
     - sg13g2_IOPadIn
     - hit word; scan inputs 0 to 15 in test mode
   * - hit_valid
     - in
     - west
     - sg13g2_IOPadIn
     - hit_data holds a hit; scan enable in test mode
   * - seg_clk
     - out
     - east
     - sg13g2_IOPadOut30mA
     - returned link clock (clk_seg)
   * - seg_data[15:0]
     - out
     - east
     - sg13g2_IOPadOut16mA
     - segment word; scan outputs 0 to 15 in test mode
   * - seg_valid
     - out
     - east
     - sg13g2_IOPadOut16mA
     - high with the high half of a segment only
   * - clk_core
     - in
     - south
     - sg13g2_IOPadIn
     - core clock, 137.5 MHz; the scan clock in test mode
   * - rst_n
     - in
     - south
     - sg13g2_IOPadIn
     - chip reset, active low, asynchronous assertion
   * - overflow
     - out
     - south
     - sg13g2_IOPadOut16mA
     - high while data have been lost since the last STATUS read
   * - tck, tms, tdi
     - in
     - south
     - sg13g2_IOPadIn
     - IEEE 1149.1 test access port
   * - tdo
     - out
     - south
     - sg13g2_IOPadTriOut16mA
     - test data out, changes on the falling edge of TCK; high impedance
       outside Shift-DR and Shift-IR
   * - trst_n
     - in
     - south
     - sg13g2_IOPadIn
     - TAP reset, active low
   * - test_mode
     - in
     - south
     - sg13g2_IOPadIn
     - 0 in use and during boundary scan, 1 for scan test; static
   * - ana_bias_0, ana_bias_1, ana_vref, ana_temp
     - analog
     - north
     - sg13g2_IOPadAnalog
     - pins of the analog block

.. list-table:: Board loads of the outputs
   :header-rows: 1

   * - Output
     - Load
   * - seg_clk, seg_data, seg_valid
     - 8 pF
   * - overflow
     - 5 pF
   * - tdo
     - 5 pF

Hit input
---------

A hit is sampled at the rising edge of hit_clk when hit_valid is high. The
sender launches on the rising edge before, within 1.0 ns to 4.5 ns of it at
the pins. Up to one hit a link cycle can be sent. hit_clk must keep running
for at least two rising edges after the last hit, because the chip registers
the pins first and writes its input FIFO at the next edge. Segments still
queued then wait for hit_clk to run again. There is no back-pressure, so a hit
that finds the 16-entry input FIFO full is lost, counted in STATUS
``fifo_drops`` and sets the overflow flag.

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - layer (0 to 3)
   * - 13:7
     - fiber (0 to 127)
   * - 6:0
     - slice tag, modulo 128

Segment output
--------------

A segment is sent as two 16-bit words in consecutive link cycles, bits 31:16
first with seg_valid high, then bits 15:0 with seg_valid low. Between
segments, and in reset, seg_data and seg_valid are low. Words are launched on
the rising edge of clk_link and are valid at the pins at least 4.5 ns before
the next rising edge of seg_clk, at which the receiver captures them.
Segments leave in the order of their slices' arrival, within a slice in block
order, within a block in seed order, and within a seed in slope-bin order.

.. list-table:: Segment word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - parity: the XOR of all 32 bits is 0
   * - 30:24
     - slice tag
   * - 23:16
     - seed position ``p`` (0 to 255)
   * - 15
     - seed layer (0 or 1)
   * - 14:11
     - slope bin ``b``; ``k = b - 8``
   * - 10
     - layer-2 select ``s2``: the layer-2 cluster is at ``p + 2k + s2``
   * - 9:8
     - layer-3 select ``s3``: the layer-3 cluster is at ``p + 2k - 1 + s3``
   * - 7:5
     - partner offset plus 3: the partner cluster is at ``p + field - 3``
   * - 4:1
     - zero
   * - 0
     - stop bit, always 1

Where more than one cluster fits, the lowest position is given. A segment is
reported for a seed and slope bin when the partner, layer-2 and layer-3
conditions of the specification hold; a seed reports its two lowest matching
bins. A segment whose layer-2 and layer-3 positions equal those of an earlier
segment of the same pass, or of one kept in the previous pass of the same
slice, is not sent.

A receiver that sees a low half without the stop bit, or a parity error, has
met a segment cut short by a reset and discards it.

Overflow flag
-------------

``overflow`` rises when a slice is dropped because the ring is full, or a hit
is dropped because the input FIFO is full. It stays high until a STATUS
snapshot is taken, and is low after reset. It is launched by clk_link, within
45% of the clk_link period.

Test access port
----------------

The TAP follows IEEE 1149.1, with a 4-bit instruction register that captures
``0001``. trst_n, or five TCK cycles with TMS high, selects IDCODE. The BSDL
is in bsdl/lichen_chip.bsd. test_mode is a compliance pin and must be 0 for
boundary scan.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Register
   * - 0000
     - EXTEST
     - boundary (39 cells)
   * - 0001
     - SAMPLE/PRELOAD
     - boundary
   * - 0010
     - IDCODE
     - IDCODE, 32 bits
   * - 1000
     - CONFIG
     - CONFIG, 12 bits
   * - 1001
     - STATUS
     - STATUS, 91 bits
   * - 1010
     - MBIST
     - MBIST, 12 bits
   * - 1111
     - BYPASS
     - bypass, 1 bit

Every other code selects the bypass register. IDCODE is ``0x17C51001``:
version 1, part number ``0x7C51``, manufacturer field zero (unassigned) and
bit 0 set. Registers shift least significant bit first.

CONFIG
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 11:0
     - idle_timeout
     - 64
     - core cycles without a hit after which the open slice closes; 0 turns
       the timeout off

Capture-DR loads the TAP-side value, so a scan reads back the current setting.
Update-DR writes the TAP-side register, and the core copy follows within six
core cycles. The TAP-side register is reset by trst_n only.

STATUS
~~~~~~

A snapshot of the core's counters is requested when STATUS becomes the
current instruction (Update-IR) and at each Update-DR while it is selected.
Capture-DR loads the latest snapshot. Bit 0 is 1 only if the snapshot
requested last has been taken; spend at least four TCK cycles in
Run-Test/Idle after the request before capturing. Taking a snapshot clears
the overflow flag (an event in the same cycle keeps it set).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - valid
     - the snapshot is up to date
   * - 1
     - overflow
     - a slice or a hit was dropped since the previous snapshot
   * - 9:2
     - ring_full_drops
     - slices dropped because the ring was full (saturates at 255)
   * - 17:10
     - fifo_drops
     - hits lost at a full input FIFO (saturates)
   * - 25:18
     - late_hits
     - hits dropped as late (saturates)
   * - 33:26
     - sparse_slices
     - closed slices discarded because a layer had no hit (saturates)
   * - 49:34
     - slices_searched
     - slices whose search has finished (wraps)
   * - 73:50
     - search_cycles
     - cycles spent on each slice, first pass to last pass plus one (wraps)
   * - 77:74
     - max_latency
     - largest pass latency over blocks of one pass (saturates at 15)
   * - 82:78
     - max_backlog_interval
     - largest cycles between the first passes of consecutive slices while
       the later one was waiting (saturates at 31)
   * - 90:83
     - ring_occupancy
     - slots in use (0 to 128)

All counters are cleared by rst_n. The last snapshot stays readable through
rst_n until a new one is taken or trst_n clears it.

MBIST
~~~~~

Update-DR with bit 0 set starts a run of March C- on all nine macros, unless
one is running. A run takes about 2,600 core cycles. rst_n ends a run and
clears the register, while trst_n leaves a run going. A run overwrites the hit
maps and the output FIFO, so it is started only with no traffic, and rst_n
must be pulsed after it before traffic resumes.

.. list-table:: Captured value
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done: the last run has finished and bits 10:1 are its result
   * - 1
     - fail: some macro failed
   * - 10:2
     - failing macros: bits 2 to 9 are hit-map banks 0 to 7, bit 10 the
       output FIFO macro
   * - 11
     - busy

Boundary register
~~~~~~~~~~~~~~~~~

Cells are listed in bsdl/lichen_chip.bsd. Inputs have observe-only cells
(BC_4 on clock pins, BC_1 elsewhere); outputs have BC_1 control-free cells
that drive the pad under EXTEST. The TAP pins, test_mode and the analog pins
have no cells.

Requests that meet
------------------

* A hit-map write and a search read of the same bank in one cycle: the read
  goes first and the write waits.
* A slice that closes in the cycle in which a slot is freed: the ring-full
  decision uses the occupancy at the start of the cycle.
* A CONFIG update during traffic: the new timeout applies from the cycle in
  which the core copy changes, to the idle count already running.
* A STATUS snapshot and a counter event in one cycle: the snapshot holds the
  value before the event.
* An MBIST start during traffic: the hit maps and queued segments are lost.
* A STATUS request that meets the fall of rst_n: it may go unanswered, as
  one that arrives while rst_n is low does. STATUS then reads as not valid
  until the next request.
* A STATUS request or MBIST start within four core cycles of the rise of
  rst_n: it may or may not be served.
