.. ===========================================================================
.. 24_functional_repairs.rst
.. Functional repairs of both levels, laid out again
.. ===========================================================================

=====================================================
Run 24: Functional repairs of both levels, laid out
=====================================================

Eleven faults against the specification and the interface specification
were found by simulation at the partition's and the top's ports and, for
the host reset, from the RTL and its reset trees. Each is mended in the
RTL, each has a test that fails on the RTL of commit 5418113 and passes
on the repaired RTL, and both levels were laid out again from that RTL
and signed off from one clean clone of commit 0a90c8e in one empty build
folder. The RTL changes are listed with their reasons in the
specification's freeze table (section 9).

1. Repairs and their tests
==========================

The following table gives each fault, the commits that mend it and the
test that shows it. The partition's tests are parts of the runs
``boundaries`` and ``stalls`` of ``rake_carrier_tb``; the top's are in
runs of ``rake_tb``. Every test was run on the RTL of 5418113, where it
fails with the line given, and on the repaired RTL, where it passes.

=====  ==========================  =====================  ====================================================
Fault  Commits                     Test                   Failing check on 5418113
=====  ==========================  =====================  ====================================================
1      d64f0c7                     boundaries, disable    window 0 slot (3,127) reads (0,0) where (-61,-84)
                                                          is due, 1 dump dropped
2      d64f0c7                     boundaries, flushes    p = 0 symbols of window W weighted by the old
                                                          estimate: slot (1,0) reads (-55,-16) for (-18,-54)
3      74658cf                     boundaries, first      F_STATE reads 0x001ff018 (window 255 processing)
                                                          where 0x00000018 is due
4      317966c                     boundaries, flushes    window 1 read out with 4 of 512 symbols whole and
                                                          no dump dropped
5A     0e53760                     stalls                 F_STATE after window 129 reads 0x0010200b (not
                                                          processing) where 0x0010300b is due
5B     8306831                     stalls                 C_COUNTS reads 126 overruns where 128 are due
6      4867b77                     rake_tb longcode       a flagged symbol of carrier 3 window 2 sent
                                                          without its bit: (4,-4) for (-4,4)
7      7232e1c, d122fe1            rake_tb resets,        window 3 descrambled with a state saved before
                                   sample                 the flush: (5,-10) for (-5,10)
8      8f8db24, aaa7157, d76341c   rake_tb budget         carrier 0, windows 0 to 2: 512 of 1,536 symbols
                                                          missing
9      7f50bd6                     boundaries, spread     slot (0,127) reads (-66,-87) where (25,-368) is due,
                                                          4 dumps of the late finger dropped
10     5e87a76, 7294eb1, 0ed333b   boundaries, order;     phase q at cycle 4q: window 0 slot (0,0) reads
                                   rake_tb tables and     (1530,-20) for (1728,-16); top, carrier by
                                   spread in two orders   carrier: (-254,6) for (-259,-5)
11     f2421a8, 47a4b35            make reset-skew        after rst_host_n with the host tree first,
                                                          F_CTRL of finger 0 of carrier 0 reads 0 for 1
=====  ==========================  =====================  ====================================================

Three repairs followed from the tests of the first repairs:

- The dump arbiter takes the base window's dumps first (d76341c). With
  the long-code stage repaired, the top's budget run still lost window 4
  of carriers 2 and 3 at a spread of 95 chips with four fingers
  (24, 24, 72 and 119 chips): window 2 closed 22 cycles after the point
  from which specification section 4.3 counts, because its last finger's
  four pass-127 dumps waited behind up to sixteen dumps of the next
  window. With the base window first the run passes at the stated
  allowance, and loses a window again with the stall 4 cycles longer.
- With the loop on, the order of the sample words still mattered after
  5e87a76, since chip 0's on-time sample after a move could arrive before
  the loop decided, and the pass grid's offset was moved by 16 cycles a
  move. 7294eb1 and 0ed333b keep the last four samples in a bank, take
  that sample after the decision, and measure the late sample's offset
  again after each move. The loop and fingers runs now pass in twelve
  orders at the partition and in three at the top, loop on and off.
- The sample FIFO's core end (47a4b35) had the hazard of fault 11 on
  rst_smp_n: its port registers were cleared between clk_core edges at
  the partitions' inputs. This was found from the RTL. No test shows it,
  since the skew check forces the host link's trees only.

The skewed host reset reaches inside the design, which sign-off's bench
may not, so it runs as ``make reset-skew`` (scripts/reset_skew.py) among
the top's own checks and in CI. It fails on the RTL of 5418113 at the
host-tree cases and passes on the repaired RTL, 12 of 12 cases in 8 s.

2. Layout
=========

Both levels were laid out from the repaired RTL with the flow of release
1.2 and three changes, each made after a first layout of the same RTL
showed its cause:

- The clock tree builder copied the host clock mux to split the clk_host
  load, which has grown, and the copy's select hung on a buffer outside
  the test_mode chain (0.276 ns against 0.031 ns at its clock inputs,
  slow). The muxes that the chain drives are now kept while the tree is
  built (3f716ad). Two earlier commits kept them from timing repair on a
  wrong diagnosis and were reverted.
- The select slew at the sample clock mux came out at 34.3 ps against
  33.2 ps at its clock inputs (slow). The chain now has an
  ``sg13g2_buf_8`` every 150 um and an ``sg13g2_buf_16`` leaf (aeadbd7),
  which gives 27.1 against 28.4 ps at slow and 12.2 against 12.1 ps at
  fast. The fast miss of 0.1 ps is listed in signoff/pending.
- The top's ECO ended at +0.031 ns of hold on the partitions' views, but
  flat timing failed one shift-mode hold path into the sample FIFO at
  -0.058 ns (slow) and -0.015 ns (fast). The top's ECO now repairs hold
  to 0.12 ns (0a90c8e).

The partition keeps its floorplan rules. Its die grew with its cells, at
the same utilization, and the top's rows follow it. The following table
compares the layouts with run 23.

===================================  ======================  ======================
Figure                               Run 23                  Run 24
===================================  ======================  ======================
Partition cells (synthesis)          53,846                  55,955
Partition die                        1497.12 x 1519.56 um    1497.12 x 1553.58 um
                                     (2.275 mm2)             (2.326 mm2)
Partition cell area                  1,049,229 um2           1,081,400 um2
Partition wire length                3,748,480 um            3,775,300 um
Partition hold (sign-off)            +0.042 ns               +0.055 ns
Partition power                      68.94 mW                70.83 mW
Top bounding box                     13.623 mm2              13.876 mm2
Top L                                10.903 mm2              11.112 mm2
Top cell area (own)                  465,265 um2             445,030 um2
Top setup / hold (sign-off)          +0.404 / +0.114 ns      +0.188 / +0.138 ns
Top power                            312.35 mW               317.47 mW
===================================  ======================  ======================

3. Full runs
============

The run was made from a clean clone of commit 0a90c8e beside the locked
limits, in an empty build folder, with the steps of ``make signoff``:
``make views-rake_carrier THREADS=8`` (5 min), ``make
signoff-rake_carrier THREADS=8 SIGNOFF_FLAGS=--record`` with the
partition's own checks beside it, the top's layout beside both, then
``make signoff-rake_top THREADS=4 SIGNOFF_FLAGS=--record`` with the top's
own checks beside it. The clone was at commit 13560dd when the partition was laid out and its
sign-off started; the commits after it change only the top's flow
settings, signoff/pending and documents, so the partition's stages were
not redone.

::

   SIGNOFF PASS rake_carrier: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL rake_top (not signed off): 29 passed; failed: mutants; open: goals

The partition's release run (``--release -j 5``, own folder) gave
SIGNOFF PASS, 31 passed. Its mutant check caught 27 of 30 and 18 of 20
(survivors 11, 20, 22, 92, 101; verification plan section 7). The top's
mutant check caught 25 of 30 against 26 (survivors 1, 24, 27, 29, 30)
and passed in control logic; the top is not signed off, and the miss is
listed in signoff/pending. The mutant check simulates the RTL as Yosys
writes it, in which Verilator misplaces the writes to the partition's
new sample bank (a part-select with a negative base, Verilator issue
1027), so its verdicts on mutants that need the bank are not reliable.
The top's goal die_area_um2 stays open at 1.3876e+07. Every own check
passed but the outline and the fast select slew, both open, and
``make ir-sum`` gave 0.180% VDD and 0.160% VSS. The hand-off views were
not rebuilt for this layout, and the top's release run was not made.

4. Open
=======

The top's mutant score (25 of 30), the outline and die-area goal, the
fast select slew (0.1 ps), survivor 92's test, the sample bank's write
construct in the mutant check's simulation, the hand-off views and the
top's release run are open. CI time with the longer benches is not
measured.
