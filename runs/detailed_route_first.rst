First detailed route
====================

The first run to reach detailed routing (commit 2f2b749 with the detailed
route fix of cc765d9, in a clean clone; the stages up to the clock tree
were taken from the working checkout's build of the same files) did not
converge and was stopped after six rounds, about 45 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
     - Minutes
   * - 0
     - 33,160
     - 8.3
   * - 1
     - 22,089
     - 7.1
   * - 2
     - 23,144
     - 5.7
   * - 3
     - 16,356
     - 6.4
   * - 4
     - 15,866
     - 4.4
   * - 5
     - 15,589
     - 4.5

After round 5 nearly all violations were shorts and spacing on Metal4,
Metal5 and TopMetal1, where the grid's straps and the SRAMs' pins lie::

    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1 To..l2
    Cut Spacing          0      0      0    589      0      0      0      0
    Metal Spacing       85      0   1411      0   1319      0   2256      7
    Short                8      4   6187      0   2655     14   1036     10

Causes found
------------

* Synthesis maps every constant onto one tie cell, and the flow never
  split them. The router warned about the tie-high net::

      [WARNING DRT-0120] Large net _26683_ has 2330 pins which may impact routing performance.

  It holds the mask and delay pins of all nine SRAMs and every other
  constant 1, so one tree of wires spans the macro stack. Global placement
  now gives each load a tie cell of its own (1,167 tie-high and 98 tie-low
  cells on commit abba208).
* 793 SRAM pins lie off the routing tracks (``DRT-0418 ... has no pins on
  routing grid``), so the router reaches them with off-track jogs on
  Metal2 to Metal4 beside the macros.
* Global route gives Metal4 and above their full capacity (adjustment 0),
  because at 0.15 some 530 edges over rows B and C stayed over capacity
  (runs/global_route.rst). The detailed router then finds no room for the
  detours that the straps and pin access need there.

The tie split at global route
-----------------------------

On commit e8d6a04, built from synthesis with the tie split, global route
met capacity in its first pass, where earlier netlists needed 50 extra
rounds, and the routed estimates read far better before repair:

.. list-table::
   :header-rows: 1

   * - Item
     - dca78e5
     - e8d6a04
   * - Edges over capacity after the first pass
     - over 3,000 before the extra rounds
     - 0
   * - Total routing usage
     - 21.0 %
     - 17.7 %
   * - Total negative slack before repair (ns)
     - -1,020
     - -432
   * - Worst setup slack before repair (ns)
     - -12.45 (segment builder)
     - -4.35 (tdo)

The repair again left three repeaters off the rows, two of them beside the
notch, and the stage moved them. It then stopped in the decap step, which
found one 100 um tile of logic (column 8, row 12) where no row gap was wide
enough for a decap cell::

    decap: 63894 cells, 768749 um2, 76.37 % of 1006660 um2 of standard cells, 265 tiles of logic, 1 with
    Error: global_route.tcl, 192 decap: tiles of logic without decap (column,row of 100 um): 8,12

What failed or went unchecked
-----------------------------

No DRC report was written, since the run was stopped, so the places of the
violations are known only by layer. The tie split has been judged at
global route only; detailed routing with it has not run, because the decap
step stopped the stage. Global route with Metal4 and above at 0.15 again
has not been tried on the new netlist.
