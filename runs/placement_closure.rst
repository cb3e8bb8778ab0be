Placed setup closure by RTL
===========================

After the search was restructured, placed setup slack after repair was
still about -1.7 ns in ``clk_core``, so the remaining long paths were fixed
in the RTL, unit by unit, and measured each time through the flow's repair
stage (``make repair``, slow corner, 5% derates, func mode, ideal clocks).
The worst path per unit was read with a script that groups every endpoint
below -0.36 ns by the unit it ends in.

Cause and fix
-------------

The worst paths on commit 2b32548, after repair::

    -1.749 u_segment_builder  g_lane[3].u_seed_lane.candidate_data[32] -> u_segment_builder.check_seen[6]
    -1.522 g_lane[3]          u_window_read.entry_seed_offset[15] -> g_lane[3].u_seed_lane.candidate_data[27]
    -1.436 u_window_read      u_out_fifo.free_places[4] -> u_window_read.read_slot[6]
    -1.378 u_out_fifo         u_segment_builder.check_seen[2] -> u_out_fifo.landing_data[30]
    -1.273 u_hit_rx           u_hit_rx.hit_word[5] -> u_hit_rx.hit_word[11]
    -1.014 g_layer[2]         g_layer[2].u_clusterer.next_chunk[0] -> g_layer[2].u_clusterer.window[32]
    -0.815 u_mbist            g_bank[1].u_sram.u_macro/A_DOUT[48] -> u_mbist.group_ones[7]

In the search, each seed lane computed the slope-bin test at every window
position for its own seed, behind a seed offset register that fanned out to
three 33-bit shifters in every lane. The tests are now computed once in the
window stage for all lanes, and each lane gets its seed's reach as a 15-bit
thermometer that only masks them. Candidates leave the lanes as window
positions, so the crossbar and the build stage compare keys without
adders, and the build stage registers a kept flag per slot instead of the
keys. The room check against the write stage now forms every next value
from registers, and the late room decision only selects one.

On the input side the accumulator compares the tag of the next FIFO word a
cycle ahead, the chunk selects into the clusterers are one-hot with a copy
per layer, the write stage's free places are computed for every possible
write count and selected by it, and MBIST registers its compare results
once more per macro. None of this adds a pipeline stage to the search, so
the slice service time and the latency stay at 16 and 8 cycles.

Results
-------

Commit f57cf9a, in ``build/flow``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (ns)
     - After (ns)
   * - segment builder
     - -1.75
     - +0.56
   * - seed lanes
     - -1.52
     - -0.04 to +0.03
   * - window read
     - -1.44
     - -0.10
   * - output FIFO
     - -1.38
     - -0.10
   * - hit_rx
     - -1.27
     - +0.17
   * - clusterers
     - -1.01
     - +0.07
   * - MBIST
     - -0.82
     - +0.09

.. list-table::
   :header-rows: 1

   * - Item
     - 2b32548
     - f57cf9a
   * - Worst ``clk_core`` setup slack after repair (ns)
     - -1.75
     - -0.10
   * - Total negative slack after repair, every group (ns)
     - -260
     - -26.8
   * - Design area after repair, macros included (um2)
     - 1,776,263
     - 1,774,806
   * - Die (um)
     - 2,550
     - 2,550

The worst ``clk_core`` endpoints after repair::

    u_core.u_window_read.word_even[88]$_DFFE_PN0P_/D     6.670    6.771   -0.101 (VIOLATED)
    u_core.u_window_read.word_even[83]$_DFFE_PN0P_/D     6.674    6.717   -0.043 (VIOLATED)
    u_core.u_window_read.entry_seed_layer[3]$_DFFE_PN0P_/D  6.689  6.715  -0.027 (VIOLATED)

On commit e8d6a04, with the overflow flag on the west link branch and a
tie cell for every constant load, the same stage gave -0.017 ns::

    u_core.u_window_read.word_odd[37]$_DFFE_PN0P_/D   6.663   6.680   -0.017 (VIOLATED)
    u_core.u_window_read.entry_seed_offset[11]$_DFFE_PN0P_/D   6.688   6.689   -0.002 (VIOLATED)
    overflow (output)   5.200   5.449   -0.249 (VIOLATED)

.. image:: placement_closed.png
   :width: 500

What failed or went unchecked
-----------------------------

* The remaining total negative slack is in ``tdo`` (-4.90 ns, a listed
  miss) and the segment outputs (-2.20 ns). The segment outputs are timed
  against the forwarded clock, which has no latency before the tree, so
  that figure means nothing here. The boundary cell that samples the
  ``clk_core`` pin reads -4.03 ns for the same reason.
* Placement is not timing driven, and the same path moved by up to about
  1 ns between netlists during this work. Before repair the lanes still
  read -3.1 to -4.1 ns, so closure rests on the repair stage, which may
  only swap cells of the same footprint.
* Hold is not read at this stage.
