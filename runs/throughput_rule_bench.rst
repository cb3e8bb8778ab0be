Bench runs on the throughput rule, and MBIST with faults
=======================================================

The ``seeds`` run used to accept the 22 cycles that the search gives a slice
whose blocks 2, 3 and 4 take two passes each (design review D1). The bench
now counts each slice's seeds from the hits it sends and holds the slice to
the requirements' rule: 16 cycles, and one more for every four seeds of a
block beyond its first four. The new ``two_pass_runs`` run puts a run of
three two-pass blocks at every start in the slice, which includes D2's case
(blocks 3, 4 and 5). Both runs were taken on the frozen RTL (abba208) with
the bench of 92223b0, through ``signoff run --only design,bench``::

    OPEN  bench        14 of 16 items passed, 48 s
            fail run/test=seeds: BENCH FAIL: seeds: blocks 10 to 12 from the eight-seed pattern at 58832.0 ns: 3 figures off the throughput rule
            fail run/test=two_pass_runs: BENCH FAIL: two_pass_runs: runs of two-pass blocks while slices are stored at 180532.0 ns: 16 figures off the throughput rule
    figures: bench_slice_cycles=16 bench_latency_cycles=8

Each slice searched alone, from the runs' logs:

.. list-table::
   :header-rows: 1

   * - Two-pass blocks
     - Measured (cycles)
     - Rule (cycles)
   * - 0 to 2, 1 to 3, 3 to 5, 4 to 6, 5 to 7, 7 to 9, 8 to 10, 9 to 11
     - 23
     - 19
   * - 2 to 4, 6 to 8, 10 to 12 (five seeds, and six or seven)
     - 22
     - 19
   * - 11 to 13, 12 to 14, 13 to 15
     - 19
     - 19
   * - 3 and 4
     - 18
     - 18
   * - 3 to 6
     - 24
     - 20
   * - 3 to 7
     - 25
     - 21
   * - 108 slices, runs among one-track slices
     - 1,920
     - 1,836

So D2's four-cycle replay is not limited to blocks 3 to 5. Every run of
three that starts below block 11, other than those of D1, costs four cycles
over the rule. The runs from block 11 on meet the rule, which shows that the
check can pass. The workload still gives 16.0 cycles a slice, and every
latency stayed at 10 or less. Both runs stand in signoff/pending until the
search is fixed, and so do coverage and mutants, which need every run to
pass.

For the hand-off, scripts/mbist_faults.sh runs MBIST through the TAP with a
stuck-at-0 cell, a stuck-at-1 cell and an address bit fault planted in each
of the nine macro models in turn. On abba208 every case reported exactly its
own macro::

    mbist: macro 0 stuck0: register 000000000111, pass as it must
    mbist: macro 3 address: register 000000100011, pass as it must
    mbist: macro 8 stuck1: register 010000000011, pass as it must
    mbist: macro 3 stuck0, macro 4 expected: register 000000100011, fail as it must
    MBIST FAULTS PASS: 31 cases

On a copy of the RTL in which banks 3 and 4 swap the some-zero flags of
their compare groups, it failed 5 cases (``MBIST FAULTS FAIL: 5 of 31 cases
wrong``). The stuck-at-1 cases of those banks still passed, because they are
found by the all-zeros flags. The fault runs were not taken on a netlist.
