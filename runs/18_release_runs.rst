.. ===========================================================================
.. 18_release_runs.rst
.. Release runs of both levels
.. ===========================================================================

===================================
Run 18: Release runs of both levels
===================================

After run 16, ``signoff run signoff/NAME.toml --release`` was run on
each level, on the same layouts (build of commit a7faa7d; the top's run
from commit 4219697), each into a folder of its own. A release run
applies the release bars, at which nothing may stay open, plants the
fault cases that routine runs leave out, and compares the main figures
with runs/signoff.csv.

The partition failed on its mutant score alone. At a release the bar
binds on the design's own bench, ``rake_tb``, which catches 25 of 30,
since sign-off does not count the partition's reset testbench there:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2173 s
   FAIL  mutants      1 of 2 items passed, 2604 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 16 (all): rtl/rake_sync.sv:18: u_reset_sync.u_sync.stage1 stuck at 1
           note: survivor 17 (all): rtl/rake_reset_sync.sv:25: u_reset_sync.test_mode stuck at 1 ...
   PASS  faults       6 of 6 items passed, 208 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rake_carrier (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The top failed on its die-area goal alone, which a release does not let
stay open:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 865 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.3623e+07 (at most 8.75e+06)
   PASS  faults       3 of 3 items passed, 263 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rake_top (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt

Every fault case that runs only at a release was planted and caught: the
partition's clock, hold-buffer, scan-shift and table-latch cases and the
top's flat-timing and four-state cases. The recorded figures of both
levels lay within 2% of runs/signoff.csv.

The two release failures are the open items of signoff/pending: the
outline, and the partition's reset release to the cycle, which only the
partition's own testbench sees (doc/verification.rst section 7). Neither
was changed for the release.

Both runs were made on run 16's layouts. A release run of the top on its
layout of run 19 was started after that run, and had passed every check
it had reached (gate-level simulation, LVS and IR among them) when this
record was written, with its mutant and DRC checks still running. Its
verdict is not known, and it is not counted here.
