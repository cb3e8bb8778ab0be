Tie cells shared at the macro pins
==================================

Synthesis maps every constant onto one tie-high and one tie-low cell, and
global placement gave each constant load a tie cell of its own
(``repair_tie_fanout``). Nearly all of these loads are SRAM pins: 1,167
tie-high and 98 tie-low loads, of which 1,243 are macro pins and 1,152 the
mask pins (``A_BM``, ``A_BIST_BM``, ``B_BM``, ``B_BIST_BM``). Every one of those ties
was placed along a pin edge, in the rows that the pin registers and the
repair buffers also need.

Fix
---

``flow/ties.tcl`` keeps ``repair_tie_fanout`` and then lets the constant
pins of one macro share a tie cell. The pins are taken in order along the
pin edge, and a group ends at 8 pins or at the first pin more than 50 um
from the group's first, so no tie drives more than 8 pins, all within
50 um of each other. The tie of the middle pin stays and the others are
removed with their nets. Standard-cell loads are not placed yet at this
point, so they keep a tie of their own as before. Global placement calls
``tie_constants`` in place of its own loop.

Trial
-----

The trial read ``2_pdn.odb`` of the second full run (first floorplan, commit
9a6c95f) and ran the global placement stage with the change, two threads::

    ties: 1162 sg13g2_tiehi cells at macro pins shared down to 154
    ties: 81 sg13g2_tielo cells at macro pins shared down to 14
    timing: worst setup slack -358.521 ns, worst hold slack -0.711 ns, setup tns -1943265.376 ns

The scan chain step then removes the 16 tie-low cells of the scan-out muxes,
as before. Measured on ``3_1_gpl.odb``:

.. list-table::
   :header-rows: 1

   * - After global placement
     - One tie a load
     - Shared at macro pins
   * - Tie-high cells (loads)
     - 1,167 (1,167)
     - 159 (1,167)
   * - Tie-low cells (loads)
     - 82 (82)
     - 15 (82)
   * - Largest fanout
     - 1
     - 8
   * - Mean load to tie distance
     - 7.3 um
     - 18.5 um
   * - Farthest load from its tie
     - 20.5 um
     - 58.3 um
   * - Tie cell area
     - 9,065 um2
     - 1,263 um2

Placement moved some shared ties a little away from the middle of their
pins, so the farthest load ends 58 um from its tie, not 50. The worst setup
slack before repair stays as in the run (-359.8 ns).

The placement stage (design repair and detailed placement) then ran on the
trial's database in 48 s. Repair left the tie nets alone, the placement
passed ``check_placement``, and the ties stayed within 61 um of their loads:

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - One tie a load
     - Shared at macro pins
   * - Buffers from design repair
     - 5,030 in 1,108 nets
     - 5,021 in 1,105 nets
   * - Design area
     - 1,767,452 um2
     - 1,759,444 um2
   * - Mean, farthest load to tie distance
     - 14.7 um, 29.7 um
     - 28.7 um, 61.2 um
   * - Worst setup slack, TNS (before setup repair)
     - -6.428 ns, -1,520 ns
     - -6.764 ns, -1,649 ns

The slack before setup repair moves with any change to global placement, and
the later stages, detailed routing among them, have not been run with the
change.
