.. ===========================================================================
.. 21_release_1_0_1.rst
.. Sign-off, release runs and views of release 1.0.1
.. ===========================================================================

===================================================
Run 21: Sign-off, release runs and views of 1.0.1
===================================================

Commit 2e6c512 was cloned afresh and built into an empty build folder
with ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``, which took
108 min 52 s (the partition's release run ran beside it). Both levels
were synthesized and laid out again. The partition came out identical to
run 16's layout, and the top identical to run 20's (same DEF). The
sign-off command then gave these verdicts:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rake_carrier: 30 passed; not applicable: frozen, rebuilt, levels, record

   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rake_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record

The top's only open item is its die-area goal (13.62 mm2 against 8.75),
which follows the outline miss. Every own check of both levels passed,
with the outline open as listed, and the IR-drop sum of both levels:

.. code-block:: text

   PASS ir_sum.VDD: 0.190% (rake_top 1.530 mV, rake_carrier 0.668 mV; at most 3.0%)
   PASS ir_sum.VSS: 0.180% (rake_top 1.450 mV, rake_carrier 0.695 mV; at most 3.0%)

1. Release runs
===============

Each level then ran ``signoff run --release`` into a folder of its own
outside build/signoff. The partition's release run fails on its mutant
bar alone, because at a release the design's own testbench counts
without the partition testbench:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3654 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 16 (all): rtl/rake_sync.sv:18: u_reset_sync.u_sync.stage1 stuck at 1
           note: survivor 17 (all): rtl/rake_reset_sync.sv:25: u_reset_sync.test_mode stuck at 1 ...
   PASS  faults       6 of 6 items passed, 256 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rake_carrier (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

Commit 277edfd had put the partition's reset cases into ``rake_tb`` with
a second partition beside the top, which caught mutants 16 and 17. Its
release run of the partition failed the power check instead, because the
check read the second partition, whose clock stands still in the
workload:

.. code-block:: text

   FAIL  power        2 of 3 items passed, 1186 s
           fail period: no clock of the mode func runs in the workload test=workload
   ERROR ir           0 of 1 items passed, 1186 s

That run was stopped, the change was taken back at commit 2e6c512, and
the testbench's limits are described in the verification plan, section
7.

The top's first release run started while the partition's release run
was still going and before the top's full run had written its figures.
Its level check read the partition's full run and passed, and its record
check compared run 19's figures (``setup_slack_ns: 0.11876, recorded as
0.45463``). It was run again after the full run had recorded. Its level
check then read the partition's release run, which stands beside it,
and fails with it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1548 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rake_carrier: /var/cache/glaucodot/rel101_release/rake_carrier/report.json says FAIL
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.3623e+07 (at most 8.75e+06)
   PASS  faults       4 of 4 items passed, 330 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rake_top (not signed off): 30 passed; failed: levels, goals; not applicable: frozen, rebuilt

At a release the top thus fails on its die-area goal and on the
partition's release, whose mutant bar fails. Every other check of both
release runs passes, the release-only fault cases included (the
four-state case xcheck_unreset_symbol among them).

2. Figures
==========

The sign-off slack of each level is given in the following table, the
worst of each mode and corner (ns). The partition's setup is 0.00 where
the table latches borrow (1.553 and 1.796 ns at the slow corner, with
+2.746 and +1.594 ns leaving them, from the latch check).

=============  ======  ======  ========  ========  ========
Level          Mode    Check   slow      typ       fast
=============  ======  ======  ========  ========  ========
rake_carrier   func    setup   0.000     0.000     0.000
rake_carrier   func    hold    +0.117    +0.086    +0.042
rake_carrier   shift   setup   0.000     0.000     0.000
rake_carrier   shift   hold    +0.117    +0.086    +0.043
rake_top       func    setup   +0.119    +1.671    +2.309
rake_top       func    hold    +0.353    +0.216    +0.131
rake_top       shift   setup   +11.061   +14.390   +16.178
rake_top       shift   hold    +0.353    +0.201    +0.120
=============  ======  ======  ========  ========  ========

The top's figures are compared with run 19, the top of release 1.0, in
the following table.

===================================  =====================  =====================
Figure                               Run 19                 Run 21
===================================  =====================  =====================
Setup, func, slow / typ / fast       +0.455 / +1.913 /      +0.119 / +1.671 /
                                     +2.412 ns              +2.309 ns
Hold, func, slow / fast              +0.373 / +0.129 ns     +0.353 / +0.131 ns
Hold, shift, slow / fast             +0.374 / +0.031 ns     +0.353 / +0.120 ns
Global route overflow                747 / 311 tracks       0 / 0 tracks
Wire length                          2.594 m                3.197 m
Cell area (sign-off)                 436,347 um2            459,277 um2
Power, workload at typical           304.3 mW               307.3 mW
IR drop, VDD / VSS                   0.065% / 0.061%        0.127% / 0.121%
IR sum of both levels, VDD / VSS     0.130% / 0.120%        0.190% / 0.180%
Coverage, lines / branches           98.2% / 96.8%          98.2% / 96.8%
Mutants, all / control logic         28 of 30 / 17 of 20    28 of 30 / 17 of 20
===================================  =====================  =====================

The regions spread each long-code unit along its partition, so the top's
wires grew by 23% and its worst setup path, from a long-code unit's
symbol valid in front of partition 0 to the arbiter near the east end,
kept 0.119 ns. The top's worst drop lies in the spine's lower band near
x = 3.3 to 3.8 mm, where the shared units stand.

3. Hand-off views
=================

``make handoff`` then built the views of both levels in the same build
and checked them:

.. code-block:: text

   PASS views.rake_carrier.slow.arcs: 754 arcs, worst 0.0035 ns (sym_data[22] output_early rise), 0 outside
   PASS views.rake_carrier.typ.arcs: 754 arcs, worst 0.0023 ns (sym_data[16] output_early rise), 0 outside
   PASS views.rake_carrier.fast.arcs: 754 arcs, worst 0.0015 ns (sym_data[22] output_early rise), 0 outside
   OPEN views.rake_top.slow.arcs: 592 arcs, worst 0.0211 ns (scan_out[0] output_late rise), 114 outside
   OPEN views.rake_top.typ.arcs: 592 arcs, worst 0.0124 ns (scan_out[0] output_late rise), 3 outside
   PASS views.rake_top.fast.arcs: 592 arcs, worst 0.0053 ns (scan_out[0] output_late rise), 0 outside

Of the 114 slow arcs outside, 104 are clk_host arcs. In a copy of the
check with the clock muxes' select-to-output arcs disabled in OpenSTA,
all 104 came within 4.3 ps of the view and 9 scan_out arcs stayed
outside (worst 21.1 ps), so both causes are those measured on run 19's
top (integration notes, section 10.1). The two rows stand in
signoff/pending with reasons that start with 'tool:'.

4. Open
=======

The outline (10.90 mm2 against 7.0) and the top's die-area goal stay
open. The partition's mutant bar at a release stays at 25 of 30. The
top's slow and typical views differ from flat timing by the tools'
differences above. The bench takes 104 to 107 s of simulation against
the 40 s guidance.
