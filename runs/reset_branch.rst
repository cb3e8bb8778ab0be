Reset synchronizers on short clock branches
===========================================

``rst_n`` is timed twice at the reset synchronizers. Removal and recovery
count from the ``clk_core`` and ``clk_link`` pins, since the pin budget
does, and the crossing into each synchronizer is bounded to one core
period without clock latency. The run with the change below was built from
synthesis through the scan hold stage, and each corner was timed in a
session of its own with placement parasitics.

Cause
-----

On the balanced trees the core synchronizer was clocked 4.17 ns after the
``clk_core`` pin at the slow corner and 1.99 ns at the fast corner, and the
east link synchronizer 3.31 and 1.66 ns after ``hit_clk``. Removal needs the
reset pin's delay to exceed that insertion, so the clock tree stage put 24
``sg13g2_dlygate4sd3_1`` ahead of the two synchronizers. At the slow corner
those cells then broke the crossing's bound::

    u_core.u_core_reset_sync.stage2$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    7.051   10.362   -3.310 (VIOLATED)

while the east synchronizer still missed removal at the fast corner::

    u_core.u_link_east_reset_sync.stage1$_DFF_PN0_/RESET_B (sg13g2_dfrbpq_1)    1.641    1.583   -0.058 (VIOLATED)

Fix
---

Global placement puts the core synchronizer and its test mux at the core
edge beside the ``clk_core`` pad. The clock tree stage takes the clock pins
of the core and east link synchronizers off their nets before the trees are
built and hangs each pair on a ``sg13g2_buf_8`` at its tree's root, the
``clk_core`` pad and the east link mux. Their insertion drops to 0.89 ns
(core) and 2.25 ns (east) at the slow corner and to 0.35 and 1.10 ns at the
fast corner.

The stage then adds delay cells ahead of each reset pin until removal has
0.15 ns at both corners, taking each corner's slack alone with
``find_timing_paths -corner``. Its figures, taken before the repairs, lie
within 0.06 ns of the final single-corner ones. Ten cells remain
(``sg13g2_dlygate4sd1_1`` or ``sd3_1`` by the size of the miss). When a
trial on an older database left removal at -0.22 ns there, the hold repair
stopped with RSZ-3009 at the ``rst_n`` pad. From the stage's log::

    cts: 4 reset synchronizer flops taken off the tree
    cts: 2 reset synchronizer branches
    cts: u_core.u_core_reset_sync.stage2$_DFF_PN0_/RESET_B reset removal 0.184 ns, bound 1.087 ns
    cts: u_core.u_link_east_reset_sync.stage1$_DFF_PN0_/RESET_B reset removal 0.156 ns, bound 0.729 ns
    cts: 10 delay cells ahead of the reset synchronizers

The core synchronizer now releases its domain about 3.3 ns (slow) and
1.6 ns (fast) before the balanced tree clocks the flops it resets, and the
east one about 1 ns, so removal moved there. Four
``sg13g2_dlygate4sd3_1`` in all, between the synchronizers and their test
muxes, restore it, and recovery at those flops gains what the earlier
launch gives. The scan path out of each synchronizer's second flop, which
also starts earlier now, is left to the hold repair.

The two buffers on the west link mux's output, the first of the overflow
branch and the one ahead of the west tree, are now ``sg13g2_buf_8``. They
load the mux less, which gives the overflow flag 0.09 ns and the hit inputs
0.08 ns of hold at the slow corner, and their clock slew stays at 0.08 ns.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - Delay cells alone
     - Short branches
   * - Crossing bound at the core synchronizer, slow
     - -3.310
     - +0.849
   * - Crossing bound at the east synchronizer, slow
     - -0.858
     - +0.682
   * - Removal at the core synchronizer, fast
     - +0.032
     - +0.158
   * - Removal at the east synchronizer, fast
     - -0.058
     - +0.189
   * - Recovery behind the core synchronizer, slow
     - +0.099
     - +0.704
   * - Removal behind the core synchronizer, fast
     - +0.570
     - +0.163
   * - Delay cells ahead of / behind the synchronizers
     - 24 / 0
     - 10 / 4
   * - overflow setup, slow
     - -0.69
     - -0.621
   * - hit input hold, fast (slow)
     - +0.46
     - +0.590 (+0.291)
   * - ``clk_core`` worst setup, slow
     - -0.687
     - -0.864

The first column is the previous build. Its overflow and hit input figures
are those of the overflow record, since that build predates the pad-side
branches.

What failed or went unchecked
-----------------------------

* The path delay group still fails at the slow corner, on the scan inputs.
  In the functional mode ``hit_data`` also reaches the first flop of each
  chain, a crossing into ``clk_core`` with the same bound, and a hold delay
  cell drives the long wire to the chain's head (0.29 pF, 1.5 ns slew)::

      4.746 v hit_data[15] (in)
      5.755 v g_hit_data[15].u_pad/p2c (sg13g2_IOPadIn)
      7.728 v hold11948/X (sg13g2_dlygate4sd3_1)
      7.799 v u_core.u_out_fifo.write_slot[3]$_DFF_PN0_/SCD, -1.192 against 6.608

  The previous build missed there by 1.181 ns as well (at
  ``u_core.u_out_fifo.landing_data[122]``), hidden behind the synchronizer.
* ``clk_core`` setup is worst on a read from the hit-map macros into
  ``u_window_read`` (-0.864 ns). Its figure moves with every placement
  (-0.55 to -0.93 ns in the overflow record), and no reset path is among
  the worst.
* Removal at the core synchronizer keeps 0.158 ns at the fast corner, close
  to the hold repair's margin of 0.1 ns.
* A larger west link mux would give the overflow flag 0.09 ns, but the
  test constraints cut the link muxes' test clock by the cell name
  ``sg13g2_mux2_1``, so with ``sg13g2_mux2_2`` both clocks reached 306 link
  flops and the stage stopped. It is not used.
* All figures use placement parasitics. The 1 mm clock branch of the
  overflow flops and the wire from the east link mux to its synchronizer
  will change after routing.
* Only the functional mode was timed here. The scan shift hold repair ran
  as usual, and the jtag and mbist modes were not timed.

With the other changes
----------------------

Built together with the tie split and the analog block's supply pins, the
clock tree stage's hold repair stopped on its first move::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'release_delay_08711/X'.

Every load of that delay cell is dont_touch, so the repair found nothing to
buffer. Nets whose loads are all dont_touch (396 of them) are now
dont_touch themselves while the hold repair runs, and the stage goes on,
with a log line, if the repair stops all the same. The repair then ran
through, and with one corner loaded the stage's database read:

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - Slack
   * - clk_core setup, slow
     - -0.68
   * - Bounds of the path delay group, slow
     - +0.32
   * - Hold, fast, worst
     - +0.04
   * - overflow setup, slow
     - -0.59
   * - tdo setup, slow
     - -4.34
