Lane count trial
================

The branch-metric lane count was chosen from a trial synthesis of the whole
block at each allowed value, with the rule that the count nearest the
32,000-cell estimate is taken. Each run is ``scripts/trial_synth.sh LANES``
(Yosys ``synth -flatten``, ``dfflibmap`` and ``abc`` against the slow
Liberty), on the RTL of commit ``0c7e987`` plus the trellis and fit commits
that followed it. The counts hold no buffers or ties, since ``abc`` placed
none, and include the six macros and five clock gates.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Trellis cycles a burst (unit bench)
   * - 4
     - 56,581
     - 10,549
     - 1,029,754
     - 3,127
   * - 8
     - 63,215
     - 10,663
     - 1,076,188
     - 2,167
   * - 16
     - 86,570
     - 12,533
     - 1,356,606
     - 1,703

``LANES`` is set to 4, the count nearest 32,000. Every count misses the
estimate by far: the block is 1.8 times it even at four lanes. The fit alone
is about 29,600 cells (its register file about 9,000) and the trellis at four
lanes about 22,100, so the estimate, not the lane count, is what the trial
shows to be wrong. The locked ceiling of 64,000 cells holds at four and eight
lanes.

Four lanes add about 960 cycles to a burst (24 cycles a full step against
16). The workload run at eight lanes gave ``burst_cycles`` 3,293 and
``burst_interval_cycles`` 2,856 (signoff bench, run ``lead_bench``); the
figures at four lanes are in the runs table.
