Own sign-off checks, first runs
===============================

The checks that the signoff command does not make are scripts of our own,
run by ``make own-checks`` on the final layout and by ``make
own-checks-faults`` on broken copies. There is no final layout yet, so they
were run on the placed database (``3_place.odb``) and on the database with
spares and lockup latches (``3_5_spares.odb``). The GDS checks ran on a GDS
streamed from ``3_place.odb`` outside the flow, with the kit's cell views
merged in, because the flow's own GDS does not exist yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - spares
     - 3_5_spares
     - pass: 156 groups, 1,872 cells, 4.26 % of 750,510 um2, farthest flop
       110.4 um from a group's centre, 312 spare flops on no chain
   * - decap
     - 3_5_spares
     - fail: no decap yet (0 %, 244 tiles of logic bare)
   * - TopMetal2 spacing
     - 3_place and its GDS
     - pass: 0 places under 5 um beside 196 wide parts (database) and 167
       (GDS)
   * - notch
     - 3_place and its GDS
     - pass on cells, macros, straps and the GDS (0 of 47 layers), fail on
       ``routed`` because the database holds no signal wires yet
   * - utilization
     - 3_5_spares
     - pass: 50.85 % (49.48 % on 3_place)
   * - BSDL against the netlist
     - 3_5_spares
     - pass: 39 cells from tdi to tdo, all equal to the BSDL
   * - scan shift
     - 3_5_spares
     - fail: chains 3 to 8 read 0 from their first known bit on
   * - clock slew
     - constraints
     - nothing to measure, since no SDC sets a clock-path transition limit

Scan shift with trst_n low
--------------------------

The bench holds trst_n low, as the scan modes' constraints state. Chains 0
to 2 and 9 to 15 shift every bit through, and chains 3 to 8 fail::

    scan: chain 3, 362 flops, 395 bits checked, 187 wrong
    scan: chain 4, 362 flops, 395 bits checked, 194 wrong
    ...
    SCAN FAIL 1167 wrong bits

These six chains hold the 110 scan flops whose reset comes from trst_n: 109
core-side flops of ``u_config_regs`` through ``u_trst_reset_mux`` (which
selects the trst_n pin in test mode) and the second stage of
``u_trst_reset_sync``. With trst_n low they are held in reset and cannot
shift. A copy of the bench that pulses trst_n low and then holds it high
passed all 16 chains on the same netlist, so the bench itself works. The fix
is for the design to take one of two ways: ``u_trst_reset_mux`` selects the
scan reset (rst_n) in test mode, or the scan modes hold trst_n high after a
pulse and the constraints say so.

Fault cases
-----------

Every check failed on the item that its fault breaks, and the spare and
decap checks passed on the test inputs with spares and decap added
(``own check faults: 20 of 20 as expected``).

The utilization check now leaves decap out and the decap check holds every
tile to 4% of its own logic. Two cases came with them: decap as large as the
utilization fault's buffers, on which the utilization check must pass, and
one tile's decap halved, on which the decap check must fail on its tiles.
On ``3_place.odb`` of the second full run all of them behaved as they must
(``own check faults: 22 of 22 as expected``, 2.5 minutes).
