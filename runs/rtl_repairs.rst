RTL repairs after the layout
============================

Three defects were found in the RTL after the second floorplan had been
laid out. Each was mended at its cause in 347c395, each has a test that
fails on the RTL before it (3d62078) and passes after, and the layout was
built again from synthesis in the full run of 347c395
(`full_run_347c395.rst <full_run_347c395.rst>`_).

A new spill at the tag of the closed slice
------------------------------------------

hit_accum remembered the tag of the slice that the timeout had closed and
dropped a hit with that tag while no slice was open. A spill can start at
any tag, so the first slice of a spill that began one gap length in 128
later was lost. The exception is gone. A hit that finds no slice open opens
one, and the model, the specification's Slice closing and the late_hits
field follow.

The ``tags`` run now starts with the case: slice 37 of four hits, 200 quiet
link cycles, then slices 37 and 38 of a new spill.

.. list-table::
   :header-rows: 1

   * - RTL
     - Segments
     - late_hits
     - Bench
   * - 3d62078
     - 25285281, a6c84a81
     - 4
     - ``BENCH FAIL: tags: new spill with the tag of the slice just closed``
   * - 347c395
     - 25285281, a58baf81, a6c84a81
     - 0
     - ``BENCH PASS``

One reset splitting the other's domain
--------------------------------------

trst_n cleared the core side of the TAP handshakes asynchronously, while
rst_n-only flops sampled them (mbist_start, the overflow flag through
status_take) and hit_accum used the core copy of CONFIG that trst_n reset.
In silicon two compared flops clear at different instants, so a clk_core
edge in between could start March C- in mid-traffic or clear a raised
overflow flag, and the timeout compare changed in mid-cycle. The other way
round, the STATUS snapshot (trst_n only) could copy counters while rst_n
cleared them, and tck could capture the MBIST fail bits while rst_n cleared
them under a done flag that tck still saw high.

In config_regs the handshake synchronizers and the compare stage now run
without reset, and a request is served only while two-flop synchronized
views of core_trst_n and core_rst_n show both released. The core copy of
CONFIG is reset by rst_n and loads the default at a clock edge while trst_n
is seen. A snapshot's done toggle moves three cycles after the take, and
only if rst_n was not seen in that time. The MBIST result has no reset.

RTL simulation clears every flop of a reset net at once, so the check is an
own Icarus run with a drawn skew on each flop's reset (scripts/reset_skew.sh,
draw 0 without skew, draws 1 to 3 with 0 to 1 ns). Counts are phases or
offsets that failed.

.. list-table::
   :header-rows: 1

   * - Check on 3d62078
     - Draw 0
     - Draw 1
     - Draw 2
     - Draw 3
   * - mbist_start rose (73 phases of trst_n)
     - 0
     - 1
     - 7
     - 6
   * - overflow flag cleared
     - 0
     - 7
     - 9
     - 1
   * - idle_timeout changed off a clock edge
     - 72
     - 73
     - 73
     - 73
   * - mixed STATUS snapshot read as valid (117 offsets of rst_n)
     - 0
     - 1
     - 1
     - 1
   * - MBIST read as done with fail 0 (16 offsets)
     - 10
     - 10
     - 10
     - 10

On 347c395 every count is 0 in all four draws (``RESET SKEW PASS: draws 0 1
2 3``). The model skews flop reset pins only. Clock skew is not modelled,
the TAP is driven at its ports, and hit_accum is judged through
idle_timeout alone.

search_cycles capped per slice
------------------------------

window_read's slice timer was 8 bits and stopped at 255, so a slice held
inside a pass by a full output path added at most 255 cycles to the 24-bit
search_cycles. The timer and its path to the counter are 24 bits now.

The ``dense`` run starts with 320 slices of four segments at the full link
rate and stops the link clock for 3,000 core cycles. The stop spans at most
74 slices (288 places in the output path, four segments a slice), and every
other slice takes 16 cycles or more, so search_cycles must reach 6,936.

.. list-table::
   :header-rows: 1

   * - RTL
     - search_cycles
     - Bench
   * - 3d62078
     - 5,359
     - ``BENCH FAIL: dense: output stopped inside a slice``
   * - 347c395
     - 6,999
     - ``BENCH PASS``

The core copy of CONFIG at trst_n's assertion
---------------------------------------------

347c395 still loaded idle_timeout straight from the TAP-side register in
the cycle in which the CONFIG toggle arrived. trst_n clears that register
bit by bit, so a load edge inside the assertion could take a value that
mixes the update and the default, held for two or three cycles until the
synchronized view of trst_n loads the default, long enough for hit_accum's
timeout to close an open slice after a few idle cycles and split it. In
9f74709 the core copy samples the TAP-side register at two successive
edges (the cycle in which the toggle's change leaves its synchronizer and
the next, and every edge while the core is held) and loads the sample one
edge later only if the two agree. An update now reaches the core copy at
the fifth clk_core edge after the falling TCK edge of Update-DR, the
fourth before.

The reset skew check gained a sweep of trst_n across that load: an update
from 1000 to 150, trst_n asserted at 437 offsets of 0.05 ns over three
core periods from the second clk_core edge after Update-DR, and
idle_timeout checked at every falling clk_core edge to be 1000, 150 or 64.
Counts are offsets that failed; the values are those the core copy held.

.. list-table::
   :header-rows: 1

   * - RTL
     - Draw 0
     - Draw 1
     - Draw 2
     - Draw 3
   * - bd45662 (as 347c395)
     - 0
     - 6 (4, 20, 148)
     - 15 (80, 84, 86)
     - 13 (132, 134, 192)
   * - 9f74709
     - 0
     - 0
     - 0
     - 0

Draws 4 to 7, run on the same two netlists by hand (``vvp +draw=N``; the
check in ``make ci`` runs draws 0 to 3), gave 13, 15, 12 and 18 failing
offsets on bd45662 (values 0, 2, 4, 66, 68, 84, 130 to 148, 212 and 214)
and 0 on 9f74709.

With 9f74709 every other sweep also passes (``RESET SKEW PASS: draws 0 1
2 3``), and the update without a reset reaches the core copy within six
core cycles in every draw. The commit message of 9f74709 quotes the values
of the filed report (2, 18 and 214 among them); the values above are the
ones this check measured.
