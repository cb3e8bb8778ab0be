Repair at global route
======================

The first runs of the whole flow stopped in the global route stage, inside
the repair on routed wire estimates, three times and for two causes. The
stages up to the clock tree were unchanged by the fixes, so each run went
on from the clock tree stage's database.

Stranded repeaters
------------------

On commit 2b32548 ``repair_design`` inserted a repeater that the router's
own legalization, which runs inside the incremental global router, could
not place::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire13673
    [ERROR DPL-0036] Detailed placement failed.

The stage now names every cell that lies outside the core, in the notch or
on a macro when the repair fails. On commit f57cf9a it showed the cause::

    legalize: wire12174 (sg13g2_buf_8) at 2086.1 2188.6 on _13285_ net12174

The notch spans 1732 to 2190 um in both directions, so the repeater sat in
the analog reservation, 120 rows above the nearest row, while the
legalizer searches 100 rows. The repair places repeaters along a net's
Steiner tree, and this tree crossed the notch. The stage now moves such
cells with a search of 1 mm and lets the repair go on, up to three times.
Separately, each segment pad is now driven by a ``sg13g2_buf_8`` at the
core's edge nearest it, and the wire to the pad is dont_touch, since two of
those pads lie beside the notch, over 400 um from the delay cells that
drove them.

The incremental router's edge count
-----------------------------------

With the repeaters placed, ``repair_timing`` stopped in the incremental
global router on its first move::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -8.705 |     -828.8 |     -752.7 |    913 | u_core.u_segment_builder.check_seen\[2\]$_DFF_PN0_/D
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (70, 176) usage=65535 limit=3100

A usage of 65535 is a count that went below zero, a fault of the router
rather than of the design. The stage now repairs only slew and load at
global route (517 buffers in 403 nets on 05ca325), and setup and hold are
repaired after the clock tree and again in the routed repair stage. That
stage keeps the routed database as it is, and says so in its log, if the
incremental router stops there too.

Why the routed estimates needed repair
--------------------------------------

After global routing the worst path read -11.5 ns against -0.55 ns after
the clock tree. The router's 50 rounds against congestion detour some nets
round the crowded column at the west end of the macro stack, and small
gates then drive 0.3 to 0.5 pF::

    1    0.449    8.015    5.660   19.950 v _38956_/Y (sg13g2_nand4_1)

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Outcome
   * - 1
     - 2b32548
     - DPL-0036 in ``repair_design``, stranded repeater
   * - 2
     - 05ca325
     - ``repair_design`` passed (517 buffers, 45 resized), GRT-0229 in
       ``repair_timing``
   * - 3
     - f57cf9a
     - DPL-0036 in ``repair_design``, repeater in the notch named
   * - 4
     - dca78e5
     - see the run table

What was not checked
--------------------

The router fault was not reduced to a small case, and the GRT-0229 stop
may come back in the routed repair stage.
