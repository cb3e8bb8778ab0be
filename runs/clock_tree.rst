Clock trees
===========

The stage ``4_1_cts`` builds the trees of ``clk_core``, the two
``clk_link`` branches, ``tck`` and the forwarded ``seg_clk`` with clusters
of at most 8 sinks, a buffer every 100 um on the trunks and a clock slew
target of 150 ps at the slow corner. It then reads the SDC again with
propagated clocks and repairs setup and hold (0.1 ns margin) at the slow
and fast corners together. Four runs shaped it.

SRAM clock pins
---------------

The macros' clock pins are taken off their nets before the tree is built
and hung on the register tree afterwards, each macro on a buffer of its own
driven from the input of the nearest leaf buffer of its former net::

    cts: 20 SRAM clock pins taken off the tree
    cts: u_core.u_hitmap_store.g_bank[0].u_sram.u_macro 2 pins on clkmacro_0 beside clkbuf_leaf_396_core_clk_core_regs

The macros are then clocked with the registers at their pins. Their
hold time of 0.96 ns at the slow corner still needs delay on every
address and data input, which is most of the hold buffers below.

The two link branches
---------------------

In the first run the tree builder treated the two link clock muxes as two
sinks of the ``hit_clk`` pad's net and balanced them, which put four
buffers and the far east side's wire in front of ``hit_rx``
(``Clock net "core_hit_clk" Sinks 3 ... Average sink wire length 1891.91 um``).
The stage now moves the west mux back onto the pad's own net if the tree
builder has buffered it. With the west branch on its own, the hit inputs
keep their hold margin at the fast corner, timed with that corner alone::

    u_core.u_hit_rx.pin_data[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    0.639    1.197    0.559 (MET)

The west branch reaches ``hit_rx`` at 0.71 ns (fast) and 1.34 ns (slow),
and the east branch the output side at up to 3.14 ns (slow).

Clock gates
-----------

The tree builder puts the 170 clock gates on a tree of their own and
builds each gate's tree separately, without balancing the two levels. The
registers behind the gates of the hit-map store came out 2.4 ns later than
those on the plain register tree::

    4.790 source latency u_core.u_hitmap_store.odd_data[7]$_DFF_PN0_/CLK ^
   -2.736 target latency u_core.u_window_read.entry_seed_layer[6]$_DFFE_PN0P_/CLK ^

Neither a buffer distance of 200 um nor ``-balance_levels`` changed the
spread (1.82 ns in both trials). The stage now measures the latest register
of each branch of a clock root (the plain tree, or one clock gate) at the
slow corner and puts delay cells ahead of each branch until it is within
0.2 ns of the latest one::

    cts: root core_clk_core, 171 branches, latest registers 4.60 to 4.76 ns
    cts: 534 delay cells ahead of clock branches

.. list-table::
   :header-rows: 1

   * - Item (slow corner unless noted)
     - Tree builder alone
     - With branch delay cells
   * - ``clk_core`` latency (ns)
     - 2.32 to 4.75
     - 3.70 to 5.17
   * - ``clk_core`` skew (ns)
     - 2.43
     - 1.47
   * - Hold buffers added by the repair
     - 2,590
     - 4,589
   * - Setup total negative slack after repair (ns)
     - -1,320
     - -83

Segment outputs
---------------

With both corners loaded the forwarded clock's latency mixes them, and
the repair saw ``seg_data`` hold at -4.16 ns. Timed with the fast corner
alone the miss is 0.13 to 0.21 ns, because ``seg_clk`` leaves through a
30 mA pad and the data through 16 mA pads. The repairs now leave these
outputs alone, and two delay cells ahead of each data pad, kept dont_touch,
restore the margin (a single one was removed by the setup repair as a
needless buffer).

What failed or went unchecked
-----------------------------

* Skew inside the plain register tree is still about 1 ns, and the branch
  delay cells raise the insertion of ``clk_core`` to about 5 ns. The
  removal check of ``rst_n`` at the core reset synchronizer, whose pin
  budget starts at the clock pin, misses by 0.36 ns after repair.
* The clock gates' enable checks lose what the delay cells add to the
  registers that launch them (2.0 ns of setup skew at the hit-map store's
  odd gate).
* Clock pin slew is held to 150 ps only by the setting in this stage. It is
  not yet measured on the routed design at every corner and mode.
* The segment outputs' hold with the two delay cells has not yet been timed
  with the fast corner alone.
