.. ===========================================================================
.. README.rst
.. Table of the runs and their records
.. ===========================================================================

========
Runs
========

Each run that decided something has a record in this folder. The runs are
listed in the following table. Hold, overflow and DRC count stay empty
until a level has a clock tree and a routed database.

===  =============  ============  ==========  ==========  ==========  =====  ========  =====  ==================
Run  Level          Stage         Commit      WNS (ns)    TNS (ns)    Hold   Overflow  DRC    Cell area (um2)
===  =============  ============  ==========  ==========  ==========  =====  ========  =====  ==================
01   rake_carrier   synthesis     6fd0e6e     -0.86       -328        none   none      none   753,490
02   rake_top       bench         6fd0e6e     none        none        none   none      none   none
03   rake_top       bench         0def714     none        none        none   none      none   none
04   rake_carrier   placement     dad003d     -0.59       -75.50      none   none      none   815,609
04   rake_carrier   placement     527f4c6     -0.58       -3.82       none   none      none   852,231
04   rake_top       placement     527f4c6     +0.18       0.00        none   none      none   405,551 (own)
06   rake_carrier   global route  527f4c6     0.00        0.00        +0.10  failed    none   852,231
06   rake_carrier   finish        e11bb74     0.00        0.00        +0.06  none      0      852,231
06   rake_top       placement     e11bb74     +1.05       0.00        none   none      none   405,551 (own)
07   rake_carrier   sign-off STA  198d874     0.00        0.00        +0.07  none      0      852,231
07   rake_carrier   sign-off STA  acc7da8     0.00        0.00        +0.07  none      0      852,231
08   rake_carrier   sign-off      f466d7e     0.00        0.00        +0.05  none      0      1,068,856
08   rake_top       sign-off      f466d7e     +1.26       0.00        -1.51  none      0      421,685 (own)
09   rake_carrier   sign-off      895f227     0.00        0.00        +0.05  none      0      1,068,856
09   rake_top       sign-off      895f227     +0.94       0.00        +0.12  none      0      426,994 (own)
10   rake_carrier   sign-off STA  828ae6d     0.00        0.00        +0.05  none      0      1,068,965
11   rake_top       finish        6a2c7cb     +0.08       0.00        +0.13  51,101    0      471,075 (own)
11   rake_top       finish        602e463     +0.78       0.00        +0.15  301       0      436,060 (own)
11   rake_top       sign-off STA  602e463     +0.73       0.00        +0.12  none      0      436,060 (own)
12   rake_carrier   finish        6ab5eae     0.00        0.00        +0.06  none      0      1,036,489
13   rake_carrier   synthesis     78c8084     -0.06       -0.06       none   none      none   860,229 (units)
14   rake_carrier   views         d24d4f6     0.00        0.00        +0.05  none      0      1,068,856
14   rake_top       views         d24d4f6     +0.94       0.00        +0.12  none      0      426,994 (own)
15   rake_carrier   mutants       2894293     none        none        none   none      none   none
16   rake_carrier   sign-off      a7faa7d     0.00        0.00        +0.04  none      0      1,049,229
16   rake_top       sign-off      a7faa7d     +0.50       0.00        +0.10  none      0      445,147 (own)
17   rake_top       finish        d58c804     +0.48       0.00        +0.13  311       0      436,347 (own)
18   rake_carrier   release       a7faa7d     0.00        0.00        +0.04  none      0      1,049,229
18   rake_top       release       4219697     +0.50       0.00        +0.10  none      0      445,147 (own)
19   rake_top       sign-off      48a3931     +0.45       0.00        +0.03  none      0      436,347 (own)
20   rake_top       finish        e4cc124     +0.13       0.00        +0.12  0         0      459,277 (own)
21   rake_carrier   sign-off      2e6c512     0.00        0.00        +0.04  none      0      1,049,229
21   rake_top       sign-off      2e6c512     +0.12       0.00        +0.12  0         0      459,277 (own)
22   rake_carrier   sign-off      343032d     0.00        0.00        +0.04  none      0      1,049,229
22   rake_top       sign-off      343032d     +0.12       0.00        +0.12  0         0      459,277 (own)
23   rake_carrier   sign-off      aa3b17a     0.00        0.00        +0.04  none      0      1,049,229
23   rake_top       sign-off      aa3b17a     +0.40       0.00        +0.11  0         0      465,265 (own)
24   rake_carrier   sign-off      13560dd     0.00        0.00        +0.05  none      0      1,081,400
24   rake_top       sign-off      0a90c8e     +0.19       0.00        +0.14  0         0      445,030 (own)
25   rake_top       sign-off      2b7da42     +0.19       0.00        +0.14  0         0      445,030 (own)
26   rake_carrier   sign-off      100a585     0.00        0.00        +0.05  1,205     0      1,101,900
26   rake_top       finish        ea4ee33     +0.15       0.00        +0.13  1         0      455,402 (own)
27   rake_carrier   sign-off      d78bc26     0.00        0.00        +0.03  1,164     0      1,097,612
27   rake_top       sign-off      a30d012     +0.10       0.00        +0.13  2         0      449,601 (own)
28   rake_carrier   sign-off      4e38947     0.00        0.00        +0.07  2,129     0      1,103,219
28   rake_top       sign-off      4e38947     +0.28       0.00        +0.14  2         0      451,865 (own)
28   rake_top       sign-off      f083841     +0.07       0.00        +0.14  2         0      451,611 (own)
29   rake_carrier   sign-off      2d7ef4e     0.00        0.00        +0.07  2,129     0      1,103,219
29   rake_top       sign-off      2d7ef4e     +0.07       0.00        +0.14  2         0      451,604 (own)
30   rake_carrier   sign-off      314dd3b     0.00        0.00        +0.03  1,260     0      1,098,358
30   rake_top       sign-off      c541e7c     +0.04       0.00        +0.14  3         0      453,185 (own)
===  =============  ============  ==========  ==========  ==========  =====  ========  =====  ==================

Run 01 synthesized the partition for each FINGERS value. Run 05 showed
the floorplan check failing on damaged inputs. Run 06 rearranged the
partition's SRAMs until it routed with no violation, and placed the top
on the routed partition's views. Run 07 timed the routed partition with
the sign-off command: setup, hold and clocks pass, and after the port
buffers and a 50 ps setup margin the electrical check passes too. Run 02 found
short slots weighted with an old estimate. Run 03 cut the bench time
from 1,290 s to 96 s. Run 04 placed both levels at full size. The slack
of run 01 is the synthesis path report, and that of run 04 the placed
database with ideal clocks at the slow corner. The partition's -0.58 ns
falls on the SRAM read paths alone, which meet once the scheduled SRAM
clock offset is applied. Run 08 took both levels to GDS and through the
whole sign-off for the first time. Its top hold figure is that of the
shift mode, which no stage repaired yet. Run 09 signed both levels off
again after the fixes that run 08 called for. Run 10 gave each scheduled
SRAM group its own intent and built the partition's SRAM clocks inside
the band at both corners. Run 11 laid the top out with the four
partitions in one row, first over a spine of 140 um (the settings of
commit 6a2c7cb with the spine height changed), which the global router
overflowed, and then over one of 240 um with the ECO's electrical repair
extended. Run 12 took the partition's die from 2.348 to 2.275 mm2 with
smaller halos and insets, and counted the cells that each stage adds.
Run 13 synthesized the partition with its units kept apart and gives the
area of each unit. Run 14 wrote the hand-off views of the layouts of run
09 and checked every timing view against flat timing. Run 15 added the
partition's reset testbench and met its mutant bar outside a release.
Run 16 is ``make signoff`` of commit a7faa7d from a clean checkout: the
partition signed off, and the top open on its outline and its own
checks' shift-mode clock and hold-buffer figures. Run 17 was a trial on run 16's netlist and partition that brought
clk_scan in by the host link's channel and balanced the shift trees
again in the ECO, which took the top's hold-buffer share under 2%.
Run 18 ran the release
bars on both levels, which fail on the partition's mutant score by its
own bench alone and on the top's outline goal. Run 19 signed the top off
again with the fix of run 17, which its own checks now pass. Run 20
placed each long-code unit in a region in front of its partition and
derived the spine height from the nets across it, and its global routes
end with no overflow. Run 21 is ``make signoff`` of commit 2e6c512 from a
clean checkout with ``--record``, the release runs of both levels and
the hand-off views, which make release 1.0.1. Run 22 is ``make signoff``
of commit 343032d from a clean checkout with ``--record``, the release
runs of both levels and the hand-off views, which make release 1.1: the
partition signs off by its own testbench, ``rake_carrier_tb``, at a
release too, and both layouts are those of run 21. Run 23 is the steps
of ``make signoff`` from a clean checkout of cffe941 (design aa3b17a)
with ``--record``, after four earlier full runs that stopped, the
release runs of both levels and the hand-off views, which make release 1.2:
flat timing with each boundary net whole, a buffer chain from test_mode
to the clock mux selects, and the diodes at the partitions' inputs in
the regions in front of them. Run 24 lays out both levels again from the
RTL repaired for eleven faults and signs off the partition; its top
failed the mutant check. Run 25 signs off the top again on run 24's
layouts with the bench of commit 2b7da42, which catches three more of
the top's mutants, and repeats the partition's release run; with run 24
it makes release 1.3. Run 26 lays out both levels again from the RTL
mended for three more faults, with four flow changes that its layouts
called for, and signs off the partition; it makes release 1.4. Run 27
lays out both levels again from the RTL mended for two faults of the
8-bit window index under long output stalls, with four flow changes, and
signs off the partition (SIGNOFF PASS) and the top (SIGNOFF OPEN, the
die-area goal alone); it makes release 1.5. Run 28 lays out both levels
again from the RTL mended for three faults of idle restarts and of the
8-bit window index at the long-code stage, and signs off the partition
(SIGNOFF PASS). Its first top layout ends SIGNOFF OPEN with a flat skew
over the limit; the top laid out again with the partition clock pins
delayed to the centre of the partition's arrivals ends SIGNOFF FAIL on
one capacitance item. It makes no release. Run 29 gives the top's ECO a
margin of 3% on each slew and capacitance limit, lays both levels out
again at commit 2d7ef4e and signs off the partition (SIGNOFF PASS, with
run 28's figures) and the top (SIGNOFF OPEN, the die-area goal alone);
it makes no release. Run 30 mends the combiner's count of a later
finger's start of a discard already placed in its slot, lays both levels
out again from the RTL of commit e51939d and signs off the partition
(SIGNOFF PASS) and the top (SIGNOFF OPEN, the die-area goal alone); it
makes no release. The partition's overflow figure is the tracks over the adjusted capacity
before detailed routing. The file signoff.csv in
this folder holds the main figures of each level's last full run, as the
sign-off command's ``--record`` option writes them.

Releases
========

Each release is named by the commit that records it and by the commits
of the design it signs off, as the following table gives. The repository
holds no tags.

=======  =========================  ==================================  =======
Release  Commit of the records      Design                              Runs
=======  =========================  ==================================  =======
1.0      3f2da3d                    partition a7faa7d, top 48a3931      16-19
1.0.1    93c9fa9                    both levels 2e6c512                 20, 21
1.1      881ca68                    both levels 343032d (the RTL,       22
                                    constraints and flow of 2e6c512)
1.2      7ff5df4                    both levels aa3b17a                 23
1.3      956c431                    design 0a90c8e, the top's bench of  24, 25
                                    2b7da42
1.4      438d7c2                    design ea4ee33, the top's           26
                                    pending rows of bf7d590
1.5      38b2dc6                    design d78bc26, the top signed off  27
                                    at a30d012
=======  =========================  ==================================  =======
