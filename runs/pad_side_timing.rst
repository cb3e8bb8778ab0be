Overflow and TDO beside their pads
==================================

Both outputs are timed at the pins against the clock pin that launches
them, so every nanosecond of clock insertion counts against their budgets.
After the first clock tree the overflow flag missed by 4.64 ns at the slow
corner and tdo by 7.40 ns. The run on commit 13e4cc9 with the changes
below was built through the clock tree and the scan hold stage, and timed
with one corner loaded.

Cause
-----

The flag flop sat at the far end of the balanced east link branch, 3.57 ns
after the hit_clk pin, and a ``sg13g2_o21ai_1`` drove 465 um of wire into
the pad, so the pad saw a slew of 1.56 ns::

    3.383 ^ clkbuf_5_0_0_u_core.link_east_clk_regs/X (sg13g2_buf_16)
    3.568 ^ u_core.u_flag_out.flag_pin$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    5.200 ^ _34532_/Y (sg13g2_o21ai_1)
    9.869 ^ u_pad_overflow/pad (sg13g2_IOPadOut16mA)

The TDO flops sat 1 mm from their pad on the balanced tck tree.

Fix
---

The overflow pad moves to the west end of the south edge, nearest the
hit_clk pad (it swaps with test_mode, a static input). The flag flops move
to the west link branch, sit beside the pad after global placement, and
hang on two ``sg13g2_buf_16`` from the west mux, off the balanced tree. A
``sg13g2_buf_8`` drives the pad. The TDO flops sit beside their pad on an
``sg13g2_inv_4`` at the tck pad. The west mux and reset synchronizer stay
beside the hit_clk pad.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - Before
     - After
   * - overflow setup, slow
     - -4.64
     - -0.69
   * - overflow hold, fast
     - +3.14
     - +1.83
   * - tdo setup, slow
     - -7.40
     - -4.34
   * - hit input hold, fast, worst
     - +0.63
     - +0.46

The overflow path after the change::

    0.442  u_pad_hit_clk/p2c
    0.785  west link mux
    1.268  flag flop CLK
    1.736  flag flop Q
    1.989  o21ai_1 (EXTEST select)
    2.308  buf_8 pad driver
    5.890  u_pad_overflow/pad, against 5.2 required

Remaining miss
--------------

A later build of the same flow, with the reset synchronizers on short
branches, missed by 0.71 ns at the slow corner. We timed changes to the
cells around the flag flop by editing that database in a session of its
own and timing it again (the old select stays on the flop's output as a
load). The EXTEST select in front of the pad is an ``sg13g2_inv_8`` and an
``sg13g2_o21ai_1``, which take 0.26 ns and leave the pad driver a slow
edge.

.. list-table::
   :header-rows: 1

   * - Change (slow corner)
     - overflow setup (ns)
   * - none
     - -0.713
   * - ``sg13g2_buf_16`` or ``sg13g2_buf_4`` as the pad driver
     - -0.822, -0.737
   * - ``sg13g2_mux2_2`` for the west link mux
     - -0.624
   * - ``sg13g2_buf_8`` for the two buffers on the west mux's output
     - -0.622
   * - ``sg13g2_mux2_2`` for the EXTEST select, then the ``sg13g2_buf_8``
     - -0.516
   * - ``sg13g2_mux2_2`` for the EXTEST select, driving the pad
     - -0.531
   * - flag flop straight into the ``sg13g2_buf_8``, no select
     - -0.344

The smaller buffers on the west mux's output are now built, and the flag
misses by 0.621 ns in the rebuilt database. The EXTEST select written as a
kit mux in the boundary register would gain 0.20 ns more, and no select at
all 0.37 ns, so even the bound of what the RTL can give leaves the flag
about 0.25 ns short when the gains are added. The 16 mA pad alone takes
3.57 to 3.58 ns of the 5.2 ns at 5 pF, and the 30 mA pad is slower at that
load. The larger west mux is not used, because the test constraints cut
the link clock muxes' test clock by the cell name ``sg13g2_mux2_1``, and
with the larger cell both clocks reached 306 link flops.

What failed or went unchecked
-----------------------------

* The two pads alone take 4.02 ns of the 5.2 ns, so overflow still misses
  by 0.69 ns. The EXTEST select in front of the pad (an inverter and an
  ``o21ai_1``, which has no stronger size) is the largest piece left.
* The figures use placement parasitics. Routing will change them, most on
  the 1 mm clock branch.
* clk_core slack moved with the new placement (worst window_read path
  -0.55 to -0.93 ns), and only two netlists were compared.
* The jtag and mbist modes and routing were not run with this change.

Kit cells at the overflow pad
-----------------------------

The EXTEST select and the flag flop are now kit cells in the RTL
(``u_core.u_boundary_scan.u_overflow_select``, an ``sg13g2_mux2_2``, and
``u_core.u_flag_out.u_pad_flop``). We first timed the select on the clock
tree database of the full run of 9a6c95f, which missed by 0.591 ns, by
putting the mux in place of the ``inv_8``, ``o21ai_1`` and ``buf_8`` in a
session of its own: -0.351 ns with the mux driving the pad, -0.331 ns with
the flow's ``buf_8`` kept ahead of it.

The RTL was then built from synthesis through the clock tree stage with
the flow as it stands (slow corner, placement parasitics). With an
``sg13g2_dfrbpq_2`` as the flop the flag missed by 0.391 ns, because scan
insertion turned it into an ``sdfrbp_2`` (0.46 ns from clock to Q). An
``sg13g2_dfrbpq_1`` becomes an ``sdfrbpq_1``, which the repair at placement
sized to ``sdfrbpq_2``, and the flag misses by 0.350 ns::

    0.297 ^ hit_clk (board driver, sg13g2_buf_4)
    0.442 ^ u_pad_hit_clk/p2c
    0.711 ^ u_core.u_link_west_clock_mux.u_cell/X (sg13g2_mux2_1)
    1.193 ^ u_core.u_flag_out.u_pad_flop/CLK, after clkflag_0 and clkflag_1
    1.591 ^ u_core.u_flag_out.u_pad_flop/Q (sg13g2_sdfrbpq_2)
    1.793 ^ u_core.u_boundary_scan.u_overflow_select/X (sg13g2_mux2_2)
    1.978 ^ overflow_driver8042/X (sg13g2_buf_8)
    5.550 ^ u_pad_overflow/pad (sg13g2_IOPadOut16mA, 5 pF), against 5.200

The further changes below were timed on that database by editing it in a
session of its own. Each row adds its change to the one above, and none of
them is built.

.. list-table::
   :header-rows: 1

   * - Change (slow corner)
     - overflow setup (ns)
   * - none (this RTL after the clock tree)
     - -0.350
   * - ``sg13g2_mux2_2`` as the west link mux
     - -0.302
   * - plain ``sg13g2_dfrbpq_1`` flag flop, out of scan
     - -0.235
   * - flag branch from the hit_clk pad, not the west mux
     - -0.008

The 16 mA pad keeps its place. At 5 pF and the slow corner its Liberty table
gives 3.40 ns for a sharp input edge, the 30 mA pad 3.54 ns and the 4 mA pad
5.31 ns. The mbist mode gives the same figure as func, the boundary cell
reaches the pad in the jtag mode with 14.36 ns to spare, overflow hold at the
fast corner stays at +1.80 ns, and tdo is unchanged (-4.33 ns at the slow
corner).

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The flag still misses by 0.35 ns, and even every row above leaves it
  8 ps short. The last row leaves the flag's three flops without a clock in
  the scan modes, because the tester holds hit_clk low, so they would leave
  the chains.
* The build stopped after the clock tree, and routing, the typical corner
  and the scan modes were not timed on it. On its clock tree database
  sign-off's crossings check passes (20 of 20, with the flop now named
  ``*flag_out.u_pad_flop``), and the scan shift simulation passes on all
  16 chains.

Four attempts at the overflow budget
------------------------------------

The flag's budget has had four different fixes, each built and timed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Built through
     - overflow setup, slow (ns)
   * - pad at the west end of the south edge, flag flops on a branch of
       their own from the west link mux, a ``sg13g2_buf_8`` at the pad
       (13e4cc9)
     - scan hold
     - -0.69 (from -4.64)
   * - EXTEST select and flag flop as kit cells in the RTL
       (``sg13g2_mux2_2``, ``sg13g2_dfrbpq_1``), smaller buffers on the
       west mux's output
     - clock tree
     - -0.35
   * - every further cell change in a timed session: larger west mux,
       flop out of scan, branch straight from the hit_clk pad
     - not built (timed on the database)
     - -0.008 with all of them together
   * - one ``sg13g2_buf_16`` on the flag's clock branch in place of the
       ``buf_8`` and ``buf_16`` (trial fl1), and with it the select
       driving the pad without its ``buf_8`` (fl2); clock tree stage of
       35100e7 from that commit's full run's spares database, one thread
     - clock tree
     - -0.153 (fl1) and -0.171 (fl2), against -0.194 for the same stage of
       the full run; fl1's clock reaches the flop 0.078 ns sooner but at
       0.124 ns of slew against 0.053, which costs the flop 0.037 ns;
       without the pad driver the select's slower edge costs the pad
       0.079 ns. Neither kept.

The routed design of release 1.0 misses by 0.13 ns at the slow corner.
The cause is the pad itself: the 16 mA pad takes 3.40 to 3.57 ns of the
5.20 ns at the 5 pF board load, and the kit has no faster output pad at
that load. The short branch that the budget needs also puts the flag flop
0.82 ns ahead of clk_link's mean arrival at the slow corner, against
sign-off's port skew limit of 0.5 ns. Clocking it 0.32 ns later to meet
that limit would take the overflow miss to about 0.45 ns, so the flop
stays where the budget is best and both figures stay listed.
