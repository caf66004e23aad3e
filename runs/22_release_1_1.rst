.. ===========================================================================
.. 22_release_1_1.rst
.. Sign-off and release runs of release 1.1
.. ===========================================================================

==========================================================
Run 22: Sign-off and release runs of 1.1
==========================================================

Release 1.1 makes the partition testbench ``rake_carrier_tb`` the main
bench of ``rake_carrier`` (verification plan, section 1.4). The RTL,
constraints and flow are those of commit 2e6c512 (run 21). Before the
run, the sign-off checks of the partition's bench were run on commit
9b1e584 and on a working copy of commit 343032d, as listed in the
following table, each with its own output folder.

==========================================  ==========================================
Command and commit                          Result
==========================================  ==========================================
``--only mutants -j 6``, 9b1e584            26 of 30 and 18 of 20; survivors 6, 11,
                                            21, 24, 101 and 103
``--only bench,coverage,mutants -j 10``,    bench 15 of 15, coverage 98.19% and
343032d                                     97.43%, mutants 27 of 30 and 19 of 20;
                                            mutants 6 and 103 caught by the loop run
``--only gatesim,power -j 4``, 343032d,     gatesim 24 of 24, power 68.94 mW
on the partition laid out again from an
empty build folder
==========================================  ==========================================

Mutants 6 and 103 damage the auxiliary pilot filters of fingers 4 and 3,
and the testbench of 9b1e584 selected the auxiliary pilot on fingers 1
and 2 only. Commit 343032d selects it on fingers 3 and 4 in the loop run.

1. Full run
===========

Commit 343032d was cloned afresh and built into an empty build folder
with ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``, which took
144 min 18 s; the top's DRC check alone took 84 min. Both levels were
synthesized and laid out again. Every figure of both layouts equals
that of run 21, and the layout pictures that ``make picture-LEVEL``
draws from them are byte for byte those of run 21. The sign-off command
gave these verdicts:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 898 s
   PASS  gatesim      24 of 24 items passed, 788 s
   PASS  power        3 of 3 items passed, 735 s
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

   PASS ir_sum.VDD: 0.190% (rake_top 1.530 mV, rake_carrier 0.682 mV; at most 3.0%)
   PASS ir_sum.VSS: 0.180% (rake_top 1.450 mV, rake_carrier 0.713 mV; at most 3.0%)

2. Release runs
===============

Each level then ran ``signoff run --release`` into a folder of its own
outside build/signoff, the partition's first, once its full run had
written its figures, and the top's after the top's full run had written
its own, so that each record check compares the figures of run 22. The
partition's release run took 45 min 14 s with 6 jobs and passed every
check:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2023 s
   PASS  drc          3 of 3 items passed, 2248 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2385 s
   PASS  faults       6 of 6 items passed, 321 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rake_carrier: 31 passed; not applicable: frozen, rebuilt, levels

At a release the DRC check leaves out the kit's extra rules for a
design of over 10,000 cells, which the full run's DRC check ran (3 of 3
items, 3163 s), and checks no density at either run.

The top's release run took 35 min 32 s with 12 jobs. Its level check
read the partition's release run, which stands beside it, and passed, so
the top fails at a release on its die-area goal alone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1199 s
           note: black boxes, not checked inside: rake_carrier (passed in /var/cache/glaucodot/rel11/rake_carrier/report.json)
   PASS  mutants      2 of 2 items passed, 1666 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.3623e+07 (at most 8.75e+06) [open: ...]
   PASS  faults       4 of 4 items passed, 458 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rake_top (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt

Every other check of both release runs passes, the release-only fault
cases included. The top's mutant check at the release caught 28 of 30
and 17 of 20 with ``rake_tb``, as in the full run.

3. Figures
==========

The partition's figures that changed with its bench are compared with
run 21 in the following table. Its layout figures are those of run 21.

===================================  =====================  =====================
Figure                               Run 21                 Run 22
===================================  =====================  =====================
Main bench                           rake_tb, with the      rake_carrier_tb
                                     partition as
                                     dut.u_carrier0
Bench runs, processor time           about 105 s            14.9 s
Coverage, lines                      98.4% (rake_tb and     98.19% (1,139 of
                                     rake_carrier_tb)       1,160)
Coverage, branches                   97.0% (both)           97.43% (454 of 466)
Mutants, all / control, full run     27 / 19 (both)         27 / 19
Mutants over all modules, release    25 (rake_tb alone)     27
Gate-level runs                      24 (rake_tb's runs)    24 (rake_carrier_tb's)
products_per_cycle (bench figure)    80 (four carriers)     20 (one carrier)
Power, workload at typical           67.7 mW                68.94 mW
IR drop, VDD / VSS                   0.056% / 0.058%        0.057% / 0.059%
===================================  =====================  =====================

The new workload runs every slot at length 128 with all five fingers on,
for windows 0 and 1 (362 us), against the top's workload with four
carriers; the partition's power is 1.9% higher with it. The top counts
each partition with the partition's own figure, so the top's power went
from 307.3 to 312.4 mW with an unchanged top. The top's bench, coverage
(98.2% and 96.8%) and mutant scores (28 of 30 and 17 of 20) are those of
run 21.

The slack of each level, the worst of each mode and corner (ns), is
that of run 21:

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

4. Hand-off views
=================

``make handoff THREADS=8`` then built the views of both levels in the
same build and checked them, and the 'tool:' rows of the top's views
were tried again:

.. code-block:: text

   PASS views.rake_carrier.slow.arcs: 754 arcs, worst 0.0035 ns (sym_data[22] output_early rise), 0 outside
   PASS views.rake_carrier.typ.arcs: 754 arcs, worst 0.0023 ns (sym_data[16] output_early rise), 0 outside
   PASS views.rake_carrier.fast.arcs: 754 arcs, worst 0.0015 ns (sym_data[22] output_early rise), 0 outside
   OPEN views.rake_top.slow.arcs: 592 arcs, worst 0.0211 ns (scan_out[0] output_late rise), 114 outside
   OPEN views.rake_top.typ.arcs: 592 arcs, worst 0.0124 ns (scan_out[0] output_late rise), 3 outside
   PASS views.rake_top.fast.arcs: 592 arcs, worst 0.0053 ns (scan_out[0] output_late rise), 0 outside

The top's slow and typical views miss as in run 21, for the causes that
integration notes section 10.1 gives, and their rows stay in
signoff/pending.

5. Open
=======

The outline (10.90 mm2 against 7.0) and the top's die-area goal stay
open. The top's slow and typical views differ from flat timing by the
tools' differences above. The top's bench takes 133 s of simulation
against the 40 s guidance. The partition testbench reports only its
first failed check in a failing run, selects the auxiliary pilot on no
run of finger 0, and asserts the reset while symbols flow in one run
only (verification plan, section 5).
