.. ===========================================================================
.. 09_signoff_after_fixes.rst
.. Sign-off of both levels after the first pass's fixes
.. ===========================================================================

=====================================================
Run 09: Sign-off of both levels after the fixes
=====================================================

Both levels were laid out again with the changes that run 08 called for
(the layouts of commit 895f227, the testbench of commit 68ecb75) and run
through the whole sign-off with ``--record``, the partition first, since
the top's LVS and level checks read its result.

1. Partition
============

The partition passed 26 checks. Gate-level simulation failed in one run
of 24, and the mutant score stays open:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 413 s
   PASS  clocks       10 of 10 items passed, 1617 s
   PASS  drc          3 of 3 items passed, 3167 s
   PASS  lvs          11 of 11 items passed, 862 s
   PASS  coverage     3 of 3 items passed, 2589 s
   FAIL  gatesim      22 of 24 items passed, 4222 s
           fail synth/test=tables: fails from seed3: ... carrier 0 shows idle before window 0 was drained
           fail final/test=tables: fails from seed3: ... carrier 0 shows idle before window 0 was drained
   OPEN  mutants      1 of 2 items passed, 4771 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rake_carrier (not signed off): 26 passed; failed: gatesim; open: mutants

Its main figures are given in the following table.

==================================  =========================================
Figure                              Value
==================================  =========================================
Die                                 1557.12 x 1508.22 um (2.348 mm2)
Cell area, placed cells             1,068,856 um2, 64,931 cells
Setup, every mode and corner        0.00 ns (latches borrow; registers +0.16)
Hold, slow / fast corner            +0.190 ns / +0.053 ns
Clock latency, skew, port skew      1.54 ns, 0.29 ns, 0.15 ns (slow)
Static IR drop, VDD / VSS           0.050% / 0.077% (at most 1.5%)
Power, workload at typical          68.6 mW
Coverage, lines / branches          98.0% / 96.1%
Mutants, all / control logic        25 of 30 / 19 of 20
==================================  =========================================

The gate-level failure is not a netlist fault. The RTL fails the same
way from random starts and, with other bench seeds, from zeros. The tables
run reads C_STATUS idle and expects every symbol of the last window at the
pins, but idle covers the partition only, and up to five words it has
handed on can still wait in the top (doc/verification.rst section 5). The
bench fix is not applied yet, and the two runs are listed as open.

2. Top level
============

The top passed 28 checks, every one that run 08 had failed among them.
Gate-level simulation fails in the same tables run as the partition's,
since the partitions run as RTL inside the top, and the level check
follows the partition's verdict:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 185 s
   PASS  electrical   19 of 19 items passed, 195 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  clocks       16 of 16 items passed, 556 s
   PASS  lvs          10 of 10 items passed, 1003 s
   FAIL  gatesim      22 of 24 items passed, 1200 s
   PASS  drc          3 of 3 items passed, 3161 s
   PASS  mutants      2 of 2 items passed, 3168 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rake_carrier: build/signoff/rake_carrier/report.json says FAIL
   SIGNOFF FAIL rake_top (not signed off): 28 passed; failed: gatesim, levels

The figures of run 08 and run 09 are compared in the following table.

==================================  ======================  ======================
Figure                              Run 08                  Run 09
==================================  ======================  ======================
Hold in shift, slow / fast (ns)     -1.515 / -0.687         +0.252 / +0.124
Output hold in shift (ns)           -0.808                  met
clk_scan port skew (ns)             1.678 (limit 1.2)       met
Hold in func, slow / fast (ns)      not read                +0.422 / +0.124
Setup, func slow (ns)               not read                +0.938
Crossings                           9 of 10                 10 of 10
Antenna nets                        2                       0
Port buffers                        8 missing               0 missing
Static IR drop, VDD / VSS           0.07% / 0.06%           0.057% / 0.051%
DRC                                 not awaited             0 (862 rules)
Mutants, all / control              not awaited             28 of 30 / 17 of 20
==================================  ======================  ======================

The test clock's delays ahead of the sample and host muxes came to 1.77
and 1.29 ns (seven and five ``sg13g2_dlygate4sd1_1`` cells), and the ECO
then took the remaining shift hold from -0.160 to +0.127 ns with 411 nets
routed again. The top draws 307 mW on the workload at the typical corner.

3. Own checks
=============

The project's own checks on these layouts gave the following figures.

===================================  =====================  =====================
Check                                rake_carrier           rake_top
===================================  =====================  =====================
Flat hold, func, slow / fast (ns)    +0.196 / +0.061        +0.196 / +0.061
Flat hold, shift, slow / fast (ns)   +0.196 / +0.061        +0.167 / +0.061
Flat setup, every mode and corner    0.00 (latches borrow)  0.00 (latches borrow)
Insertion, clk_core slow / fast      1.815 / 0.790 ns       3.268 / 1.396 ns
Skew, clk_core slow / fast           0.306 / 0.171 ns       0.352 / 0.201 ns
Skew, clk_host and clk_smp (slow)    none                   0.032 and 0.043 ns
Scheduled offsets, slow              0.46 to 0.79 ns        the same per copy
Scheduled offsets, fast (open)       0.16 to 0.31 ns        the same per copy
Hold-buffer area                     0.42%                  0.92%
Scan shift, 8 chains                 pass                   pass, 16 lockups
Four-state run, control outputs      none                   pass on 3 views
IR-drop sum, VDD / VSS               0.110% / 0.130%        (both levels)
===================================  =====================  =====================

The flat figures of both levels' partitions agree, since the top reads
the partition's own netlist and SPEF for each copy. The four-state run
saw no symbol leave, so sym_data was not judged.
