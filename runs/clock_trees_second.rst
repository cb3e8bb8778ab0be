Clock trees, second pass
========================

The clock tree stage now builds the ``clk_core`` tree itself and leaves
only the link and test clocks to the tree builder. The first pass's tree
(record "Clock trees") put the 178 clock gates on a tree of their own, ran
the gated registers up to 2.4 ns behind the plain ones and then balanced
the two with 531 delay cells, which took the insertion to about 5 ns and
left 4,348 hold buffers to the repairs. Everything here was built from the
copied ``3_5_spares.odb`` of the first full run, on the first floorplan,
and timed with placement parasitics.

The core tree
-------------

Sinks are clustered by recursive bisection, level by level from the
registers up, at most 8 to a cluster (the kit's fanout limit), with a
buffer at each cluster's centre. Clusters may be 80, 200, 400 and 900 um
wide on the first four levels, and the levels above branch in four. No
coordinate is written into the script: the clusters follow the sinks, the
trunk runs from the ``clk_core`` pad to the centre of the top clusters
with a buffer every 700 um, and the SRAM branches follow the macros' clock
pins, so the same code serves the new floorplan.

* Each clock gate keeps its own registers. They are clustered in the same
  way, the gate drives one buffer placed beside it, which drives the
  gate's subtree, and the gate itself is moved to the centre of that
  subtree. The gate then enters the plain tree where a buffer of the same
  depth would stand.
* The registers at each SRAM's pins (the startpoints of its inputs and the
  endpoints of its outputs that are not behind a clock gate) form one
  local branch with its own root buffer, which enters the plain tree the
  same way.
* Port A's clock pins of the nine macros take ``clk_core`` from the pad's
  own net, through a buffer at the pad and one every 600 um after it.
* The core reset synchronizer is a branch of the balanced tree, entered
  four levels up and aimed at 0.45 ns ahead of the registers' mean
  arrival, inside sign-off's port skew limit of 0.5 ns.
* The link and test clocks are left to the tree builder, as before. The
  east link synchronizer then takes its clock through a buffer of its own
  from the last point of the east tree within 0.15 ns of the link
  registers' mean, which on this floorplan is the east link mux's output.
  The buffer stands beside the mux, so the tree's own net gains no wire.

A balance step then times the tree at the slow corner and moves each
gate and local branch whose registers come more than 0.1 ns after the
plain registers' mean up one or two levels, where a net has room, or puts
a ``sg13g2_buf_4`` ahead of it when they come early. An SRAM branch whose
offset is under 1.25 ns also gets a buffer, since legalization and the
repairs later took up to 0.15 ns of it. From the stage's log::

    cts: clk_core tree of 7 levels, 2512 buffers, 178 clock gates and 9 local SRAM branches, trunk of 2 buffers over 1363 um
    cts: 9 SRAM clock branches from the clk_core pad, 14 buffers
    cts: 6 branches raised, 212 buffers ahead of branches, plain registers' mean 2.559 ns
    cts: branches against the plain registers' mean, earliest -0.338 reset, latest {0.159 {u_core.u_hitmap_store.g_bank\[4\].u_sram.u_macro}} {0.166 {u_core.u_hitmap_store.g_bank\[5\].u_sram.u_macro}} {0.256 {u_core.u_hitmap_store.g_bank\[6\].u_sram.u_macro}}
    cts: u_core.u_hitmap_store.g_bank\[3\].u_sram.u_macro clock 1.265 ns, local branch from 2.563 ns, offset 1.298 ns, 1.204 ns with the gated pin registers
    cts: reset synchronizer at 2.221 ns, registers' mean 2.582 ns
    cts: east link synchronizer at 2.601 ns on u_core.link_east_clk, link registers' mean 2.213 ns
    [INFO RSZ-0032] Inserted 999 hold buffers.

The scan hold stage then added 110 more. The stage ran in 7 min with 3
threads, against about 8 min for the first pass's stage (from its log
times, thread count not recorded).

The hold buffers fell from 4,348 to 1,109, because the tree no longer
runs gated and plain registers apart and the SRAM inputs no longer need
delay. The SRAM clock comes 1.09 to 1.62 ns ahead of the registers at the
macros' pins at the slow corner, where the first pass had them 0.27 ns
late to 0.01 ns early.

Figures
-------

Both columns are read from the clock tree stage's database
(``4_1_cts.odb``), the scan hold row from ``4_2_scan_hold.odb`` and the
reset rows from the stage's log, which takes the worse of the two corners
and the worse of each synchronizer's two flops. Each
corner is timed in a session of its own by ``scripts/clock_figures.tcl``
with placement parasitics. Insertion is the clock arrival at the register
clock pins, pad included. The SRAM offset is measured from each macro's
port A clock pins to the earliest of the registers at its pins, gated ones
included.

.. list-table::
   :header-rows: 1

   * - Item
     - First pass
     - Second pass
   * - ``clk_core`` register arrival, slow (ns)
     - 0.86 (reset synchronizer) to 4.70, mean 4.14
     - 2.13 to 2.81, mean 2.54
   * - ``clk_core`` register arrival, fast (ns)
     - 0.34 to 2.42, mean 2.04
     - 1.15 to 1.55, mean 1.33
   * - ``clk_core`` spread of register arrivals, slow / fast (ns)
     - 3.84 / 2.08
     - 0.68 / 0.40
   * - Branch means against the plain registers, slow (ns)
     - up to 2.4 late before the delay cells
     - -0.34 (reset synchronizer) to +0.26
   * - SRAM port A offset to its pin registers, slow (ns)
     - -0.27 to +0.01
     - 1.09 to 1.62
   * - SRAM port A offset to its pin registers, fast (ns)
     - -0.20 to 0.00
     - 0.50 to 0.86
   * - Core reset synchronizer from the ``clk_core`` mean, slow / fast (ns)
     - -3.28 / -1.71
     - -0.40 / -0.17
   * - rst_n removal at the core / east synchronizer, worst corner (ns)
     - +0.16 / +0.19 (short branches)
     - -0.43 / +0.18
   * - Crossing bound at the core / east synchronizer, slow (ns)
     - +0.64 / +0.04
     - -0.20 / +0.24
   * - ``clk_link`` register arrival, slow (ns)
     - 1.18 to 3.23, mean 2.19
     - 1.18 to 3.25, mean 2.21
   * - ``clk_link`` register arrival, fast (ns)
     - 0.56 to 1.61, mean 1.05
     - 0.56 to 1.61, mean 1.06
   * - ``hit_rx`` pin registers from the ``clk_link`` mean, slow (ns)
     - -0.37 to -0.45
     - -0.38 to -0.46
   * - Link synchronizers from the ``clk_link`` mean, slow (ns)
     - west -0.41, east -0.05 (short branch)
     - west -0.42, east within 0.3
   * - ``seg_tx`` output flops from the ``clk_link`` mean, slow (ns)
     - +0.94 to +1.03
     - +0.94 to +1.02
   * - Overflow flag flop from the ``clk_link`` mean, slow (ns)
     - -1.02
     - -1.03
   * - ``tck`` register arrival, slow (ns)
     - 1.94 to 2.36
     - 1.94 to 2.36
   * - Hold buffers, clock tree stage
     - 4,209 (68,731 um2)
     - 999 (16,313 um2)
   * - Hold buffers, scan hold stage
     - 139 (2,270 um2)
     - 110 (1,797 um2)
   * - Delay cells
     - 580 (9,108 um2)
     - 260 (3,848 um2)
   * - Clock buffers (``clk*``)
     - 3,227 (122,434 um2)
     - 2,818 (86,759 um2)
   * - Design area after the stage
     - 2,018,903 um2, 60%
     - 1,926,544 um2, 58%
   * - Setup after the stage, slow: worst (tdo) / total (ns)
     - -4.339 / -54.6
     - -4.339 / -39.2

Hold and delay cells are counted by name, ``hold*`` from the repairs and
``clkdelay*`` with the reset, release and segment delay cells. The first
pass's delay cells are its 531 branch delay cells, 15 at the reset
synchronizers and 34 at the segment outputs. The second pass's are 212
buffers ahead of early branches, 14 at the reset synchronizers and the
same 34. ``report_clock_skew`` pairs each register with an SRAM clock pin
now, so it shows the offset by design (2.1 ns) rather than a skew, and it
is left out of the table.

What failed or went unchecked
-----------------------------

* Insertion is 2.54 ns on average at the slow corner, against the aim of
  about 2 ns. The port and pad take 0.49 ns, the trunk two stages and the
  tree seven, and the two top levels each spend about 0.4 ns on their long
  wires.
* D6 is not closed. The core synchronizer is clocked at 2.22 ns, 0.40 ns
  ahead of the mean, but rst_n's removal there still misses, because the
  delay cells that removal needs are more than the crossing's bound of one
  period leaves. The stage's own check and the hold repair's last
  endpoint read::

      cts: u_core.u_core_reset_sync.stage2$_DFF_PN0_/RESET_B reset removal -0.169 ns, bound -0.201 ns
      cts: u_core.u_core_reset_sync.stage1$_DFF_PN0_/RESET_B reset removal -0.431 ns, bound 0.013 ns
      final |       0 |     999 |            0 |    +0.9% |  -0.392 |  -0.517 | u_core.u_core_reset_sync.stage1$_DFF_PN0_/RESET_B

  It needs about 0.4 ns less insertion at the synchronizer, which the
  port skew limit allows only with less insertion overall.
* The smallest SRAM offset is 1.093 ns (bank 7, slow) in the stage's
  database, 0.14 ns less than at the balance step, and just under the
  1.1 ns aimed at. Hold at the macro inputs was not timed on its own, and
  the hold buffers there were not counted apart from the others.
* On ``clk_link`` the ``hit_rx`` pin registers sit up to 0.46 ns and the
  west synchronizer 0.42 ns ahead of the mean, inside the 0.5 ns that
  sign-off allows with macros but not the 0.3 ns without. The overflow
  flag's flop stays 1.03 ns ahead (D5). The east branch still reaches its
  registers at up to 3.25 ns, since the east link mux stands 1.5 mm from
  the ``hit_clk`` pad. Repeaters on that wire made the east branch later
  (registers up to 3.59 ns) and were dropped.
* ``seg_tx``'s output flops are up to 1.02 ns after the mean. They are
  to be listed under sign-off's ``[[timing.offset]]`` (F3).
* Skew between registers that exchange data was not measured path by
  path: ``find_timing_paths`` over 3,000 paths stopped OpenSTA with an
  assertion, so the table gives the spread of all register arrivals
  instead.
* With both corners loaded the segment outputs show -3.90 ns of hold at
  the fast corner, as before, and are left out of the repairs. They were
  not timed with the fast corner alone here.
* All figures use placement parasitics and the first floorplan. The
  script derives every position from the sinks, but its cluster widths and
  buffer spacings were tuned on this floorplan only. No routed timing and
  no sign-off run were made.

On the second floorplan
-----------------------

The same script built the trees of the second floorplan in the full run
of f05a4a9 (``make signoff`` from a clean clone, 8 threads). The figures
below are read from that run's ``4_1_cts.odb`` by
``scripts/clock_figures.tcl``, one corner in each session, with placement
parasitics, and from the stage's log.

.. list-table::
   :header-rows: 1

   * - Item
     - First floorplan (above)
     - Second floorplan, f05a4a9
   * - ``clk_core`` register arrival, slow (ns)
     - 2.13 to 2.81, mean 2.54
     - 2.12 to 3.13, mean 2.68
   * - ``clk_core`` register arrival, fast (ns)
     - 1.15 to 1.55, mean 1.33
     - 1.04 to 1.64, mean 1.38
   * - ``clk_core`` spread, slow / fast (ns)
     - 0.68 / 0.40
     - 1.01 / 0.60
   * - Branch means against the plain registers, slow (ns)
     - -0.34 to +0.26
     - -0.16 (reset synchronizer) to +0.50 (bank 2's pin branch)
   * - SRAM port A offset to its pin registers, slow (ns)
     - 1.09 to 1.62
     - 0.99 (bank 0) to 1.26, two-port macro 1.59
   * - SRAM port A offset to its pin registers, fast (ns)
     - 0.50 to 0.86
     - 0.48 to 0.55, two-port macro 0.75
   * - rst_n removal at the core / east synchronizer (ns)
     - -0.43 / +0.18
     - -0.45 / +0.15
   * - ``clk_link`` register arrival, slow (ns)
     - 1.18 to 3.25, mean 2.21
     - 1.09 to 2.77, mean 1.96
   * - ``hit_rx`` pin registers from the ``clk_link`` mean, slow (ns)
     - -0.38 to -0.46
     - -0.32 to -0.34
   * - ``seg_tx`` output flops from the ``clk_link`` mean, slow (ns)
     - +0.94 to +1.02
     - +0.76 to +0.80
   * - Overflow flag flop from the ``clk_link`` mean, slow (ns)
     - -1.03
     - -0.87
   * - ``tck`` register arrival, slow (ns)
     - 1.94 to 2.36
     - 1.85 to 2.26
   * - Clock buffers / delay cells on the trees
     - not counted apart
     - 2,739 (84,025 um2) / 587 (8,595 um2)
   * - Hold buffers, clock tree stage / scan hold stage
     - 999 / 110
     - 12 / 1,747

The core tree has 7 levels, 2,449 buffers, 184 clock gates and 9 local
SRAM branches, with a trunk of 2 buffers over 897 um. The balance step
raised 36 branches and put 540 buffers ahead of branches, against 6 and
212 on the first floorplan, because the band's pin registers stand up to
700 um north of the search region's registers and their branches start
late. The plain registers' spread grew from 0.68 to 1.01 ns for the same
reason.

What this leaves open:

* Banks 0 to 3 take their clock 0.99 to 1.09 ns ahead of their pin
  registers, under the 1.1 ns aimed at. The step's own figure was 1.26 to
  1.37 ns without the gated pin registers and 0.94 to 1.02 ns with them,
  so it is the gated registers at the banks' pins that come early.
* The stage's hold repair stopped at once on this floorplan::

      [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
      [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'fanout5912/X'.
      cts: hold repair stopped (RSZ-3009)

  The scan hold stage then repaired hold in both modes with 1,747 buffers
  (fast corner +0.086 ns in scan shift). The net behind ``fanout5912``
  was not traced.
* The core reset synchronizer's removal is still short (D6).
