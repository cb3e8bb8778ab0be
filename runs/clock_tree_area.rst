Clock tree area
===============

The full run of f05a4a9 ended at 53.79% utilization, and its clock tree
stage alone added 91,863 um2 of clock tree cells, 13.5% of the synthesized
area. This record finds where that area went in the ``clk_core`` tree and
takes it out without loosening the tree. Every figure below comes from the
clock tree stage run alone, at 2 threads, on a copy of that run's
``3_5_spares.odb``, once with ``flow/cts.tcl`` of main (e4fa399) and once
with this change, followed by the scan hold stage on each result. The
stage runs are timed with placement parasitics.

Cause
-----

Of the 6,465 ``clk_core`` registers, 3,623 sit behind the 184 clock gates,
and most gates' registers lie spread over a large area. Each of the 32
output FIFO gates drives 28 registers over about 300 by 420 um, each hit
accumulator gate 128 over about 450 by 550 um, and the FIFO gates' regions
overlap one another. Every gate gets a subtree of its own, and the leaf
clusters were limited to 80 um, so most leaf buffers of a gated subtree
drove three or four registers: 1,173 leaf ``sg13g2_buf_8`` at a mean
fanout of 3.1, and 399 ``sg13g2_buf_16`` above them at 3.5. The plain
tree had the same limit (426 leaf buffers at 4.9). The buffer of each
level was also fixed, a ``buf_8`` at the leaves and a ``buf_16`` above,
whatever the cluster, so the register clock pins saw slews of about
0.04 ns where 0.15 ns is allowed.

The 553 ``buf_4`` ahead of branches came from the level count of the
gates. A gate and its buffer were entered as two levels of the plain tree
where the gate's registers had a subtree, and as three where they had
none. Timed before the balance, the 128 tag gates (7 registers each, no
subtree) came about 0.3 ns ahead of the plain registers' mean, and the
other gates 0.05 to 0.37 ns behind, so the balance step added delay cells
to most of them::

    debug: u_core.u_out_fifo.g_row.g_entry.u_gate.u_cell     32 from 0.219 to 0.374 median 0.338
    debug: u_core.u_hitmap_store.g_tag.u_gate.u_cell        128 from -0.596 to -0.138 median -0.311

These two lines are from a trial session with the new clusters and the
old level count.

Fix
---

All changes are in ``flow/cts.tcl``.

* A cluster is bounded by fanout (8), by width (250 um at the leaves, then
  500 and 900 um, and branches of four above) and by load. Its load is the
  Liberty capacitance of its pins plus a spanning tree of wire from its
  centre to the pins, at the clock wire capacitance of ``setRC.tcl``. A
  leaf cluster may load its buffer up to what a ``buf_8`` drives at 0.1 ns
  output slew at the slow corner, and a cluster above up to a ``buf_16``.
* Each buffer is the smallest of ``buf_2``, ``buf_4``, ``buf_8`` and
  ``buf_16`` that drives its cluster's load at that slew, so every cluster
  net runs at about the same slew and stage delay.
* A clock gate and its buffer always stand for two levels of the plain
  tree. With this alone the delay cells ahead of branches fell from 621 to
  59 in the trial session.
* The root of each SRAM pin branch stands at the centre of its loads, not
  at the channel's mouth, and is sized for them. From the mouth it drove
  both halves of the channel from one end, and the far half came about
  0.3 ns later.
* The core reset synchronizer's buffer enters two levels early, not three,
  and is aimed at 0.35 ns ahead of the registers' mean. With the smaller
  stage delay the old entry put it 0.55 ns ahead, past sign-off's 0.5 ns
  port skew limit.
* A level whose sinks lie too far apart for any buffer's load gives up the
  load limit. Without this, one trial built a level of lone sinks after
  another until the session ran out of memory.
* The tree builder's sink clusters on the link and test clocks take a
  ``buf_4`` instead of the ``buf_16`` it chose by itself.

The SRAM clock branches, the pad-side branches and the balance step are
unchanged. From the stage's log::

    cts: clk_core tree of 8 levels, 1233 buffers, 184 clock gates and 9 local SRAM branches, trunk of 2 buffers over 899 um
    cts: 0 branches raised, 51 buffers ahead of branches, plain registers' mean 2.605 ns
    cts: reset synchronizer at 2.292 ns, registers' mean 2.648 ns
    [INFO RSZ-0032] Inserted 563 hold buffers.

The last line is from the scan hold stage.

Figures
-------

Clock tree cells are those named ``clk*``, ``*clkbuf*`` or ``delaybuf*``
in the stage's database (``4_1_cts.odb``). Arrival, spread and the SRAM
offsets come from ``scripts/clock_figures.tcl``, one session for each
corner. The SRAM offset is measured from each macro's port A clock pins to
the earliest register at its pins, gated ones included. Slews are taken at
the typical corner in a session of their own, with the 0.15 ns clock path
limit set. Utilization is ``scripts/check_utilization.py`` on the stage's
database, although the final database is what it judges.

.. list-table::
   :header-rows: 1

   * - Item
     - main (e4fa399)
     - this change
   * - ``sg13g2_buf_16``
     - 932, 42,276 um2
     - 254, 11,521 um2
   * - ``sg13g2_buf_8``
     - 1,754, 41,372 um2
     - 481, 11,345 um2
   * - ``sg13g2_buf_4``
     - 553, 8,027 um2
     - 732, 10,625 um2
   * - ``sg13g2_buf_2``
     - none
     - 54, 490 um2
   * - inverters (the tree builder's dummy loads, TDO branch)
     - 53, 377 um2
     - 53, 372 um2
   * - clock tree cells in all
     - 3,292, 92,052 um2
     - 1,574, 34,354 um2
   * - of which the ``clk_core`` tree with its delay cells
     - 81,320 um2
     - 26,434 um2
   * - of which the link and test trees
     - 8,528 um2
     - 5,813 um2
   * - ``clk_core`` tree buffers, delay cells ahead of branches
     - 2,449 (7 levels), 553
     - 1,233 (8 levels), 51
   * - ``clk_core`` register arrival, slow (ns)
     - 2.115 to 3.139, mean 2.703
     - 2.304 to 3.183, mean 2.663
   * - ``clk_core`` spread, slow / typical / fast (ns)
     - 1.023 / 0.749 / 0.602
     - 0.879 / 0.579 / 0.413
   * - SRAM port A offset to its pin registers, slow / typical / fast (ns)
     - 1.262 to 1.586 / 0.753 to 1.052 / 0.481 to 0.751
     - 1.239 to 1.411 / 0.817 to 0.934 / 0.525 to 0.634
   * - ``clk_core`` port register farthest from the mean, slow (ns)
     - -0.556 (``u_hit_rx.release_bin[0]``)
     - +0.392 (``u_window_read.g_word_layer[0].held_even[0]``)
   * - Core reset synchronizer from the registers' mean, slow (ns)
     - -0.27
     - -0.36
   * - Register and macro clock pins over 0.15 ns, typical
     - 5: four SRAM ``A_CLK`` 0.156 to 0.207, one TCK flop 0.281
     - 5: four SRAM ``A_CLK`` 0.156 to 0.210, one TCK flop 0.174
   * - Pins on clock nets over 0.15 ns, typical (``clk_core`` tree's own)
     - 78 (39)
     - 44 (5)
   * - Clock nets over fanout 8, tree pins among the Liberty slew and
       capacitance violations
     - none, none
     - none, none
   * - Stage's end: worst setup and TNS, slow (ns)
     - -4.335, -48.40
     - -4.335, -46.57
   * - Stage's end: worst hold, slow / fast (ns)
     - -0.491 / -3.749
     - -0.363 / -3.756
   * - Hold endpoints found by the stage's hold repair
     - 1,444
     - 540
   * - Hold buffers of the scan hold stage
     - 1,506
     - 563
   * - Design area at the stage's end (um2)
     - 1,921,012
     - 1,862,609
   * - Utilization after the clock tree / scan hold stage
     - 51.82% / 52.56%
     - 50.05% / 50.33%
   * - Stage run time at 2 threads
     - 10 min 35 s
     - 8 min 15 s

The reset synchronizer's removal at its own flops improves from -0.235 and
-0.449 ns to -0.149 and -0.363 ns, and recovery behind it from -0.276 to
+0.137 ns (the stage's own lines, worse corner). The ``clk_link`` port
registers lie within 0.03 ns of where they were, seg_tx's output flops
included.

Open items
----------

Nothing past the scan hold stage was run, so the final utilization and
sign-off are unchecked. At the scan hold stage the counted area is
73,803 um2 (2.23 points) below main's, which would take the f05a4a9 run's
53.79% to about 51.6% if the later stages added what they added there.

The worst setup slack is tdo's (-4.335 ns), the listed miss, and the
-3.75 ns hold at the fast corner is on the segment outputs against the
forwarded clock, which the repairs leave alone. Both are the same before
and after. The stage's hold repair stops with RSZ-3009 on both trees, so
the hold left at the stage's end (for example -1.03 ns before and
-0.95 ns after from the hit-map macros' outputs to their compare flops)
is left to the later stages, which were not run here.

The four SRAM clock pins over 0.15 ns at the typical corner are on the
unchanged SRAM branches, where up to 600 um of wire follows the last
buffer. A trial with a ``buf_4`` beside each macro's pins brought all four
under 0.15 ns, but it made the SRAM clock 0.17 ns later and, through the
balance, the pin registers with it (spread 0.93 to 1.06 ns), so it was
not kept.

The insertion is still about 2.66 ns at the slow corner against the 2 ns
asked for, set mostly by the pad (0.48 ns), the trunk and eight levels,
and the SRAM pin branches lie up to 0.5 ns after the plain registers,
because the SRAM clock arrives at 1.27 to 1.56 ns and the offset must be
at least 1.1 ns.

The f05a4a9 run itself took 8 threads and an older ``flow/cts.tcl``, and
its stages ended with 540 delay cells ahead of branches and 1,747 scan
hold buffers, where main's script at 2 threads ends with 553 and 1,506.
The comparison above is between the two scripts at 2 threads only.
