.. ===========================================================================
.. 13_area_by_unit.rst
.. Cell area of the partition by unit
.. ===========================================================================

==========================================
Run 13: Cell area of the partition by unit
==========================================

A finger costs about 7,000 cells against the plan's 3,000, so four
partition footprints make an L far above the specification's 7 mm2. To
find which units could be shared between fingers, the partition was
synthesized with its units kept apart (``make area-by-unit``), from the
RTL of the freeze (commit 78c8084), with FINGERS = 5, the slow library,
the technology LEF and the project's synthesis script and settings. Each
unit is built in place under the timing of the whole partition, so the
areas stay comparable with the flat netlist. The flat synthesis was run
again in the same build for the comparison.

The two totals are listed in the following table. Cells include buffers,
ties, flip-flops, latches and clock gates, and leave out the seven SRAMs
(664,608 um2).

==============  ======  ==========  =======  =================  ========  ========
Synthesis       Cells   Flip-flops  Latches  Cell area (um2)    WNS (ns)  TNS (ns)
==============  ======  ==========  =======  =================  ========  ========
Flat            53,846  6,886       2,816    851,760            -0.039    -0.065
Units kept      55,052  6,886       2,816    860,229            -0.060    -0.063
==============  ======  ==========  =======  =================  ========  ========

Keeping the units apart adds 2.2% of cells and 1.0% of cell area, mostly
buffers at the unit borders, and the registers are the same. The shares
below are of the 860,229 um2 of the run with the units kept.

The units are listed in the following table. Finger control is
``rake_finger`` without its generator, correlators and loop, and holds
the applied settings, change control, pass schedule, chip word, skipped
count and estimate tags. Carrier time includes the reference PN
generator, and the top row holds the port registers and reset
synchronizer of ``rake_carrier`` itself.

======================================  =====  ======  ==========  =========  ======
Unit                                    Inst.  Cells   Flip-flops  um2        Share
======================================  =====  ======  ==========  =========  ======
Finger control                          5      8,235   960         113,821    13.2%
PN generators with catch-up             5      3,101   300         44,385     5.2%
Despreader, pilot correlators           5      5,990   950         93,522     10.9%
Estimate filters and loop               5      10,249  835         128,455    14.9%
Lanes                                   5      7,799   1,725       145,080    16.9%
Per finger, all five                           35,374  4,770       525,263    61.1%
Chip-queue control                      3      981     470         27,524     3.2%
Slot table (2,048 latches)              1      4,824   16          94,850     11.0%
Mask table (768 latches)                1      2,447   0           40,711     4.7%
Combiner                                1      8,638   1,118       126,221    14.7%
Registers and read path                 1      2,017   315         30,887     3.6%
Carrier time and reference PN           1      528     112         9,087      1.1%
Port registers, reset, glue             1      243     85          5,685      0.7%
Fixed                                          19,678  2,116       334,965    38.9%
Total                                          55,052  6,886       860,229    100.0%
======================================  =====  ======  ==========  =========  ======

One finger comes to 7,075 cells and 105,053 um2: 1,647 cells of control,
620 of generator, 1,198 of correlators, 2,050 of loop and 1,560 of lanes.
Its 954 flip-flops take 46,822 um2, 45% of its area. The loop is the
largest unit after the lanes although it has one adder, because its
operand selection over 23 steps, its shifters and the estimate
scaling sit beside 167 flip-flops that it needs for a single update per
window.

The logic of the fingers outside the lanes (control, generators,
correlators and loop, without their flip-flops) is 230,652 um2. Sharing
all of it between five fingers without any cost of selection would save
four fifths of it, 184,522 um2 or 21.5% of the partition. Any sharing
that keeps the fingers' state in their own registers therefore saves
well under that.

The lanes cannot be shared, since each retires one product per cycle at
length 128. The SRAMs are unchanged by this run. The netlist with the
units kept was not laid out, and no figure here rests on a layout.

Sharing between fingers
=======================

From the rates in the specification, the fingers can share the loop and
estimate steps, which run once a window for each finger, and the pilot
correlator updates, which take a few cycles in each 128-cycle chip. The
estimates from the unit areas are listed in the following table.

========================================  ============  =======
Change                                    Saving (um2)  Share
========================================  ============  =======
Shared loop engine                        46,800        5.4%
Shared correlator engine                  33,000        3.8%
Both                                      79,800        9.3%
Bound: both engines at no cost            150,365       17.5%
========================================  ============  =======

The flip-flops that hold each finger's state stay, so the saving falls
on small logic cells. The bound leaves out the cost of the engines,
their schedules and their selection, and still misses the 20% that an
architecture change must save to be adopted. The plan was reviewed
(doc/design_review.rst section 3), the review confirmed the bound, and
the change was not adopted. The one measured change that would pass 20%
is the slot table as an eighth SRAM, which reverses finding R8 and was
not taken up.
