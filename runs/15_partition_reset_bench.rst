.. ===========================================================================
.. 15_partition_reset_bench.rst
.. Partition mutants with the partition testbench
.. ===========================================================================

=================================================
Run 15: Partition mutants with its own testbench
=================================================

In run 09 the partition's mutant check failed at 25 of 30 against 26. Two
of the survivors sat in the partition's reset synchronizer: with its first
stage stuck at 1 the partition leaves reset one cycle early, and with the
synchronizer bypassed as in test mode two cycles early. Through the top
neither shows at a pin, because the sample FIFO and the clk_host crossing
add cycles that no specification gives.

Interface section 6.1 now gives the partition's ports after a release to
the edge, and the partition testbench (verification plan, section 1.4)
checks them at the partition's own ports. It was added to the partition's
sign-off configuration as an extra testbench with release phases of 5, 50
and 95% of the period. The function checks were run with the benches of
commit 85590f8 and the RTL unchanged since its freeze:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  bench        15 of 15 items passed, 342 s
   FAIL  mutants      2 of 3 items passed, 1620 s
           fail pending/all: nothing fails under the pending row rake_carrier:mutants:all: remove the row
           note: all: 83.3% by the design's own bench alone, which is what binds at a release

Both synchronizer mutants now fail the partition testbench: cfg_ready rises
at edge 259 or 258 instead of 260, and the request offered through the
reset is taken at edge 260 or 259 instead of 261. The only failure left was
the pending row of the mutant score, which was then removed. The same
checks were run again with commit 5772c89, and gave the same figures with
the mutant check passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 240 s
   PASS  bench        15 of 15 items passed, 271 s
   PASS  mutants      2 of 2 items passed, 1559 s
   SIGNOFF PARTIAL rake_carrier (not signed off): 4 passed; not applicable: lock

The partition testbench then failed four checks in the simulator's
four-state run, all at time 0, where the clock's first assignment is a
falling edge before the reset has acted. Commit 2894293 judges its outputs
from the first rising edge on, and the checks were run a third time with
it. They passed with the same figures (coverage 360 s, mutants 1434 s),
and mutants 16 and 17 again failed the run at phase 95. The lock check had no locked limits to compare against in the working copy
where both runs were made. The figures are compared in the following
table.

==============================  =====================  =====================
Figure                          Run 09                 Run 15
==============================  =====================  =====================
Mutants, all modules            25 of 30               27 of 30
Mutants, control logic          19 of 20               19 of 20
Survivors                       11, 16, 17, 21, 24;    11, 21, 24; 101
                                101
Lines covered                   98.0%                  98.4%
Branches covered                96.1%                  97.0%
==============================  =====================  =====================

Sign-off counts an extra testbench only outside a release. At a release
the partition's score is that of ``rake_tb`` alone, 25 of 30, so the
release bar is still not met. The bench check itself runs ``rake_tb``
alone, and gate-level simulation and the layout checks were not part of
this run.
