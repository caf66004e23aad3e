.. ===========================================================================
.. integration.rst
.. Placing the block in a chip
.. ===========================================================================

======================================
Glaucodot-RAKE Integration Notes
======================================

The block that a chip places is the top level ``rake_top``, an L-shaped
hard macro in IHP SG13G2 that contains four copies of the carrier
partition ``rake_carrier`` (``u_carrier0`` to ``u_carrier3``). The front
end of the receiver fills the notch at the southwest corner of the L. The
block is handed over as the views of section 10.

Every figure below comes from run 09, the last full sign-off of both
levels (layouts of commit 895f227, records in runs/), unless its row names
another source. The block is not signed off. Its open items are listed in
section 11, and the outline of section 1 and the scheduled SRAM clocks of
section 11 may still change.

1. Outline
==========

The die is an L, given as a six-corner polygon in the LEF and DEF, with
its origin at the southwest corner of the bounding box. The notch is the
rectangle that the L leaves out of that box. The figures of the outline
are listed in the following table.

==================================  ======================================
Figure                              Value (run 09)
==================================  ======================================
Bounding box                        4771.68 x 3262.14 um (15.566 mm2)
L (die area)                        12.466 mm2
Notch                               2024.64 x 1530.90 um (3.100 mm2),
                                    19.9% of the bounding box
Die corners (um)                    (0, 1530.90), (0, 3262.14),
                                    (4771.68, 3262.14), (4771.68, 0),
                                    (2024.64, 0), (2024.64, 1530.90)
Partition footprint                 1557.12 x 1508.22 um, four copies
Partitions, north row (R0)          ``u_carrier0`` at (20.16, 1731.24),
                                    ``u_carrier1`` at (1607.04, 1731.24),
                                    ``u_carrier2`` at (3193.92, 1731.24)
Partition, south row (R180)         ``u_carrier3`` at (3193.92, 22.68)
==================================  ======================================

The notch's north edge (y = 1530.90 um) and east edge (x = 2024.64 um)
are the inner edges that face the front end. The spine of top-level logic
runs east to west between the partition rows, from y = 1530.90 um to
y = 1731.24 um.

2. Pins
=======

Every signal pin is a rectangle of 0.20 x 0.72 um on Metal2 or Metal4
(on a horizontal edge) or 0.72 x 0.20 um on Metal3 or Metal5 (on a
vertical edge), with its outer side on the die edge. Pins on the notch's
edges stand 0.30 um inside it, because the router takes the notch as an
obstruction. The pins are placed by interface as listed in the following
table (positions are pin centres).

================================  ============================  =====================  ==========================
Ports                             Edge                          Position (um)          Layers
================================  ============================  =====================  ==========================
smp_data[45:0]                    Notch, north (y = 1531.56)    x 1022.88 to 1973.76   Metal2, Metal4 alternating
clk_smp                           Notch, east (x = 2025.30)     y 1282.26              Metal3
rst_smp_n                         Notch, east (x = 2025.30)     y 1396.92              Metal5
clk_core, rst_core_n              East (x = 4771.32)            y 1552.74, 1556.52     Metal3, Metal5
sym_data[39:0]                    East (x = 4771.32)            y 1559.88 to 1701.84   Metal3, Metal5 alternating
sym_ready, sym_valid              East (x = 4771.32)            y 1705.62, 1708.98     Metal3, Metal5
clk_scan, test_mode, scan_*       North (y = 3261.78)           x 1578.24 to 1606.08   Metal2, Metal4 alternating
clk_host, rst_host_n, host_*      North (y = 3261.78)           x 3164.64 to 3193.44   Metal2, Metal4 alternating
VDD, VSS                          Whole L                       Section 4              TopMetal2
================================  ============================  =====================  ==========================

The test and scan pins lie in the channel between ``u_carrier0`` and
``u_carrier1``, and the host link's pins in the channel between
``u_carrier1`` and ``u_carrier2``. The west edge, the south edge and the
notch's other edges carry no pins.

3. Keep-outs and routing layers
===============================

The block routes signals on Metal2 to TopMetal1 and uses Metal1 for the
cell rails. TopMetal2 carries its supply straps over the whole L. The
chip's own wiring can therefore not cross the block on any layer, and
must reach its pins from outside the die. The layers of each level are
listed in the following table.

================  ========================  ===================  =================
Level             Signal layers             Grid                 Supply pins
================  ========================  ===================  =================
``rake_top``      Metal2 to TopMetal1       TopMetal1,           TopMetal2
                                            TopMetal2
``rake_carrier``  Metal2 to Metal5          Metal5, TopMetal1    TopMetal1
================  ========================  ===================  =================

Nothing of the block lies in the notch on any layer. The floorplan check
holds it free of cells, rows and macros (item outline.notch_empty), and
the routed DEF of run 09 has no wire or strap in it, since the router
takes the notch as an obstruction. The notch is left wholly to the front
end, with the sample bus and clk_smp at its inner edges. Rows and cells
keep 5.04 um inside the die edge.

4. Supply
=========

4.1 Connection on TopMetal2
---------------------------

VDD and VSS are each one pin of 81 horizontal TopMetal2 straps, 4.0 um
wide on a 40 um pitch, the two nets alternating every 20 um. The straps
are listed in the following table.

======  =========================  ==================  ======================
Net     Strap centres, y (um)      Straps              Extent in x (um)
======  =========================  ==================  ======================
VDD     37.56 to 1517.56           38                  2026.64 to 4766.40
VDD     1557.56 to 3237.56         43                  5.28 to 4766.40
VSS     17.56 to 1497.56           38                  2026.64 to 4766.40
VSS     1537.56 to 3217.56         43                  5.28 to 4766.40
======  =========================  ==================  ======================

TopMetal2 is the kit's top layer, so the chip joins its grid to the
straps' ends along the west and east die edges and along the notch's east
edge. The ends stand 5.28 um inside the west and east edges and 2.0 um
inside the notch's east edge. The supply is 1.20 V typical (1.08 V at the slow corner and 1.32 V
at the fast corner).

4.2 Static IR drop
------------------

The statement of work allows a static drop of 3% per rail, and since the
drops of the levels add, the locked limits share it as 1.5% in the
partition and 1.5% at the top. The sign-off analysis holds every supply
pin shape of a level at the ideal supply, so the figures start at the
straps and do not include the chip's grid. The drops and the share of the
3% that is left are listed in the following table (IR logs of run 09, and
the IR sum of both levels, ``make ir-sum``).

==================================  ======================  ======================
Figure                              VDD                     VSS
==================================  ======================  ======================
Limit, partition / top              1.5% / 1.5% (18 mV)     1.5% / 1.5% (18 mV)
Measured, partition                 0.598 mV (0.050%)       0.921 mV (0.077%)
Measured, top                       0.687 mV (0.057%)       0.616 mV (0.051%)
Sum of both levels (IR sum)         0.110%                  0.130%
Left of the 3%                      2.89%                   2.87%
==================================  ======================  ======================

The 3% is allotted to the block's two levels, and no part of it is set
aside for the chip. A chip that counts the block under the same 3% can
take the share that is left for its own grid up to the straps. The drop
along a strap that is fed at its ends only was not analysed, because
sign-off feeds each strap over its whole length.

5. Clocks
=========

The block has four clock pins. clk_core, clk_smp and clk_host run in mode
func and are asynchronous to each other. clk_scan replaces all three in
mode shift through the test clock multiplexers. Each functional clock has
its own tree in the block, and the partitions' trees are balanced into the
top's clk_core tree. The clocks are listed in the following table.

==========  ===========  ======  =================  ====================
Clock       Period (ns)  Mode    Setup uncertainty  Hold uncertainty
==========  ===========  ======  =================  ====================
clk_core    6.3578       func    0.20 ns            0.05 ns
clk_smp     25.4313      func    0.80 ns            0.05 ns
clk_host    10.0         func    0.30 ns            0.05 ns
clk_scan    40.0         shift   0.80 ns            0.05 ns
==========  ===========  ======  =================  ====================

The port budgets of section 6 count from the mean arrival of each clock at
the block's port registers, so they assume that the chip clocks its own
registers on the other side of each interface at that same instant. The
chip's clock must therefore reach each clock pin earlier than its own
facing registers by the mean arrival in the following table, which also
gives the spread of the port registers around it (sign-off clock check,
run 09).

==========  =====================================  =====================================
Clock       Mean arrival at port registers (ns)    Spread of port registers (ns)
            slow / typical / fast                  slow / typical / fast
==========  =====================================  =====================================
clk_core    3.027 / 1.907 / 1.279                  0.030 / 0.011 / 0.012
clk_smp     0.966 / 0.607 / 0.406                  0.010 / 0.009 / 0.008
clk_host    1.459 / 0.906 / 0.592                  0.010 / 0.007 / 0.005
clk_scan    3.873 / 2.378 / 1.558                  0.233 / 0.087 / 0.040
==========  =====================================  =====================================

The insertion delay and skew of every register of each functional clock,
counted flat over both levels, are listed in the following table (the
project's clock check on the layouts of run 09). The latest arrival of
clk_core lies in a partition and that of clk_host at a lockup latch.

==========  ============================  ============================
Clock       Latest arrival (ns)           Skew (ns)
            slow / fast                   slow / fast
==========  ============================  ============================
clk_core    3.268 / 1.396                 0.352 / 0.201
clk_smp     1.037 / 0.435                 0.043 / 0.021
clk_host    1.647 / 0.660                 0.032 / 0.013
==========  ============================  ============================

The arrival inside the block falls from the slow to the fast corner by a
factor of about 2.4 on clk_core. Where the chip's own tree scales
differently, the difference at the other corners is taken from the port
budgets. The specification limits the insertion delay to 5.1 ns from the
clock pin and the skew to 0.6 ns per clock. The chip's own insertion ahead
of the pin is not part of that limit.

Eleven SRAM clock pins in each partition are scheduled early against the
partition's registers, which the chip does not see at the block's pins.
Their present offsets are in section 11.

6. Port budgets
===============

Every input is timed as driven by a ``sg13g2_buf_4``, and every output
drives 20 fF. The budgets are the delays outside the block, counted from
the mean arrival of the port's clock at its port registers (section 5),
with 5% on-chip variation inside the block. They are listed in the
following table by mode.

=================================================  =====  ========  ====================  ==================
Ports                                              Mode   Clock     Input max / min       Output max / min
=================================================  =====  ========  ====================  ==================
smp_data[45:0]                                     func   clk_smp   11.4 / 0.0 ns
sym_ready                                          func   clk_core  2.8 / 0.0 ns
sym_data[39:0], sym_valid                          func   clk_core                        2.8 / 0.0 ns
host_in_data[15:0], host_in_valid, host_out_ready  func   clk_host  5.0 / 0.0 ns
host_in_ready, host_out_data, host_out_valid       func   clk_host                        5.0 / 0.0 ns
scan_out[7:0]                                      func   clk_core                        3.1789 ns, no hold
rst_core_n, rst_smp_n, rst_host_n                  func   none      6.3578 ns, no hold
test_mode, scan_en, scan_in[7:0]                   func   none      held at 0
Every data port, scan_in[7:0] and scan_out[7:0]    shift  clk_scan  20.0 / 0.0 ns         20.0 / 0.0 ns
test_mode, scan_en and the three resets            shift  none      held at 1
=================================================  =====  ========  ====================  ==================

The resets are asynchronous. Each pin reaches only the first stages of
reset synchronizers, and is bounded to one clk_core period, the shortest
period among the synchronizers that it feeds. In func the scan outputs
carry nothing that the chip reads.

7. Resets
=========

Each reset pin is active low, asserted asynchronously and released
through a two-stage synchronizer in each clock domain that it reaches.
A reset of one domain alone leaves the others running and empties both
ends of every crossing that it touches. The synchronizers that each pin
drives are listed in the following table.

============  ============================  ====================================
Pin           Synchronized in               Logic that it clears
============  ============================  ====================================
rst_core_n    clk_core, clk_smp, clk_host   Partitions, bridge, descramblers and
                                            arbiter, both ends of the sample FIFO
                                            and of both host FIFOs
rst_smp_n     clk_smp, clk_core             Sample capture and both ends of the
                                            sample FIFO, and a flush of every
                                            partition
rst_host_n    clk_host, clk_core            Host link and both ends of both host
                                            FIFOs
============  ============================  ====================================

A release takes effect two edges of each domain's clock after the pin
rises, so the clocks must run for a reset to be released, though not for
it to be asserted. After rst_core_n the partitions leave reset two
clk_core cycles after the top, through their own synchronizer, and the
combiner then clears the deskew queue in 256 cycles. host_in_ready stays
low until that is done. At power-up all three resets are held asserted
until the three clocks run, and they may then be released in any order.
The slot and mask tables have no reset, so the host must write every row
before it enables a finger. The outcome of each reset alone in
mid-traffic is given in specification section 7, and the ready rules of
the host link in interface section 3.2.

8. Test mode and scan
=====================

test_mode is static. High, it makes each clock multiplexer pass clk_scan
and connects the reset pins straight to the registers. scan_en selects
the chain inputs of every scan flip-flop and opens every clock gate. The
two settings that sign-off times are listed in the following table.

======  =========  =======  ===========================================
Mode    test_mode  scan_en  Clocks and resets
======  =========  =======  ===========================================
func    0          0        clk_core, clk_smp and clk_host
shift   1          1        clk_scan at 25 MHz (40 ns) in place of all
                            three, every reset held high by the tester
======  =========  =======  ===========================================

Capture with test_mode high and scan_en low is not a timed mode. Every
flip-flop of both levels is on one of eight chains. Chain i runs from
scan_in[i] through segment i of the top's clk_host, clk_smp and clk_core
flip-flops in turn, then through chain i of ``u_carrier0`` to
``u_carrier3``, to scan_out[i]. A lockup latch (``sg13g2_dllrq_1``)
stands at each change of clock domain, two in each chain and 16 in all.
No segment ends on a synchronizer's first stage. The SRAMs' BIST inputs
are tied inactive, and the slot and mask tables, which are latch arrays,
are on no chain. The lengths of the chains are listed in the following
table (scan shift check on the routed netlists of run 09).

=====  ===========  ============  ==========  ============
Chain  Top's own    Partitions    Lockup      Length
       flip-flops   (4 x chain)   latches     (flip-flops)
=====  ===========  ============  ==========  ============
0      491          4 x 860       2           3931
1      493          4 x 861       2           3937
2      492          4 x 861       2           3936
3      493          4 x 861       2           3937
4      492          4 x 860       2           3932
5      493          4 x 861       2           3937
6      492          4 x 861       2           3936
7      493          4 x 861       2           3937
=====  ===========  ============  ==========  ============

A full load therefore takes 3937 clk_scan cycles. In shift, clk_scan is
delayed ahead of the sample and host clock multiplexers by delay cells
(1.77 and 1.29 ns), so that those trees' registers arrive with the
clk_core registers.

9. Power
========

The power of the block comes from sign-off's analysis of the routed
netlists with their parasitics, at the typical corner (1.20 V, 25 C), on
the activity of the testbench's sustained workload: every finger of every
carrier on, all 512 slots at length 128 and descrambled, over 383.6 us
(the run ``+test=workload``). The activity comes from a simulation
without cell delays, so glitch power is left out. The figures are listed
in the following table.

====================================  ===========  ==============================
Part                                  Power (mW)   Note
====================================  ===========  ==============================
Each partition                        68.6         Clock 17.4, registers 35.3,
                                                   logic 4.3, SRAMs 11.6
Four partitions                       274.4
Top level's own cells                 32.8         Clock 9.8
Block                                 307.1        256 mA at 1.20 V
====================================  ===========  ==============================

Leakage is 0.015 mW in each partition and 0.005 mW in the top's own
cells. No figure was taken at the slow or fast corner or with another
workload.

10. Hand-off views
==================

The top's views are made by the same rule as the partition's, from the
finished layout, one corner a session and from the functional constraints
without driving cells. Run 09 built the partition's views, which the top
reads, but not the top's own. The views are listed in the following
table, in build/rake_top/views/ unless the row says otherwise.

================================  ============================================
View                              Make target and file
================================  ============================================
Layout                            ``make gds-rake_top``,
                                  build/rake_top/7_finish.gds
Abstract, netlist, parasitics     ``make views-rake_top``, rake_top.lef,
                                  rake_top.v, rake_top.spef (slow corner)
Timing, slow / typical / fast     ``make views-rake_top``, rake_top_slow.lib,
                                  rake_top_typ.lib, rake_top_fast.lib
Constraints                       rake_top.func.sdc, rake_top.shift.sdc
================================  ============================================

11. Known limits
================

The items that sign-off or the project's own checks list as open in
signoff/pending are given in plain words in the following table.

=========================================  ====================================================
Item                                       Limit
=========================================  ====================================================
Outline                                    The L takes 12.47 mm2 (bounding box 15.57 mm2)
                                           against the 7.0 mm2 of the specification. A
                                           partition needs 2.348 mm2 at 62% utilization
                                           with five fingers, the fewest the specification
                                           accepts.
Bounding box                               15.57 mm2 against the 8.75 mm2 box of a 7 mm2 L
                                           whose notch is a fifth of it. It follows the
                                           outline.
Scheduled SRAM clocks, fast corner         The eleven scheduled SRAM clock pins of each
                                           partition arrive 0.46 to 0.79 ns ahead of its
                                           registers at the slow corner but only 0.16 to
                                           0.31 ns at the fast corner, below the band of
                                           0.40 to 0.90 ns. Setup and hold of every SRAM
                                           path pass at both corners. The same holds in
                                           every partition copy at the top.
Gate-level tables run                      The testbench's tables run fails from one random
                                           start on both netlists of both levels. It expects
                                           every symbol at the pins once a carrier reads
                                           idle, while up to five words can still wait in
                                           the top. The fault is the testbench's, and the
                                           RTL fails the same way.
Partition's level check                    The top's sign-off fails its level check because
                                           the partition's own run fails on the tables run
                                           above.
Partition mutants                          The testbench catches 25 of 30 mutants of the
                                           partition against the 26 that sign-off asks for.
=========================================  ====================================================

The block is laid out and checked to GDS, with DRC and LVS clean at both
levels, but it is not signed off until these items are closed.
