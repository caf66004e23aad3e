.. ===========================================================================
.. integration.rst
.. Placing the block in a chip
.. ===========================================================================

======================================
Glaucodot-RAKE Integration Notes
======================================

The block that a chip places is the top level ``rake_top``, an L-shaped
hard macro in IHP SG13G2 that contains four copies of the carrier
partition ``rake_carrier`` (``u_carrier0`` to ``u_carrier3``) in one row.
The front end of the receiver fills the notch, a strip along the south
edge under the west part of the top-level spine. The block is handed over
as the views of section 10.

Every figure below comes from run 30 unless the figure names another run.
In run 30 both levels were laid out from commit e51939d. The outline,
pins, supply straps and rows are read from the top's finished DEF, the
clock, scan and view figures from the project's own checks on the
finished layouts and from the hand-off views that ``make handoff`` built
on them, and the partition's power and IR figures from its sign-off,
which passes (SIGNOFF PASS). The mean clock arrival at the port registers
and the power and IR drop of the top's own cells come from the top's
sign-off of run 30 (SIGNOFF OPEN), which leaves only the die-area goal
open. The top level is not signed off. Its sign-off state is given in the
README, and its open items are listed in section 11.

1. Outline
==========

The die is an L, given as a six-corner polygon in the LEF and DEF, with
its origin at the southwest corner of the bounding box. The four
partitions stand in one row in R0, each with its south edge on the spine.
The notch is the rectangle that the L leaves out of the bounding box, and
the foot at the east end closes the L beside it. The figures of the
outline are listed in the following table.

==================================  ======================================
Figure                              Value (run 30)
==================================  ======================================
Bounding box                        6088.32 x 2275.56 um (13.854 mm2)
L (die area)                        11.097 mm2
Notch                               6028.32 x 457.38 um (2.757 mm2),
                                    19.9% of the bounding box
Die corners (um)                    (0, 457.38), (0, 2275.56),
                                    (6088.32, 2275.56), (6088.32, 0),
                                    (6028.32, 0), (6028.32, 457.38)
Partition footprint                 1497.12 x 1568.70 um, four copies
Partitions, one row (R0)            ``u_carrier0`` at (5.28, 699.30),
                                    ``u_carrier1`` at (1532.16, 699.30),
                                    ``u_carrier2`` at (3059.04, 699.30),
                                    ``u_carrier3`` at (4585.92, 699.30)
Channels between partitions         29.76 um
Spine                               y = 457.38 to 699.30 um (241.92 um),
                                    the whole width of the die
Foot                                x = 6028.32 to 6088.32 um (60.00 um),
                                    y = 0 to 457.38 um
==================================  ======================================

The notch's north edge (y = 457.38 um) and east edge (x = 6028.32 um, the
foot's west side) are the inner edges that face the front end. The
partitions keep 5.28 um from the west and east die edges and 7.56 um
from the north edge.

The notch runs from (0, 0) to (6028.32, 457.38) um, a strip of about
6.0 by 0.46 mm, which is a limit for integration. The largest front end
that it holds is that rectangle, 6028.32 x 457.38 um (2.757 mm2), less
the spacing that chip integration keeps between blocks along the notch's
north and east edges. At 10 um of spacing it is 6018.32 x 447.38 um
(2.692 mm2). The statement of work fixes its share of the bounding box
and its corner but gives no shape for the front end, and nothing in the
block shows that the front end fits such a strip. The front end that
fills the notch must take that shape, and its sample outputs must reach
the sample pins at x = 2.66 to 3.06 mm along the notch's north edge
(section 2). The point stands open in the design review record (section
4, finding T2).

2. Pins
=======

Every signal pin is a rectangle of 0.20 x 0.72 um on Metal2 or Metal4
(on a horizontal edge) or 0.72 x 0.20 um on Metal3 or Metal5 (on a
vertical edge), with its outer side on the die edge. Pins on the notch's
north edge stand 0.30 um inside the die from that edge, because the router
takes the notch as an obstruction. The pins are placed by interface as
listed in the following table (pin centres in run 30's finished DEF).

================================  ============================  =====================  ==========================
Ports                             Edge                          Position (um)          Layers
================================  ============================  =====================  ==========================
smp_data[45:0]                    Notch, north (y = 458.04)     x 2656.32 to 3010.08   Metal2, Metal4 alternating
clk_smp                           Notch, north (y = 458.04)     x 3029.28              Metal2
rst_smp_n                         Notch, north (y = 458.04)     x 3059.52              Metal4
clk_core, rst_core_n              East (x = 6087.96)            y 483.42, 488.04       Metal3, Metal5
sym_data[39:0]                    East (x = 6087.96)            y 492.24 to 662.34     Metal3, Metal5 alternating
sym_ready, sym_valid              East (x = 6087.96)            y 666.96, 671.16       Metal3, Metal5
test_mode, scan_*                 North (y = 2275.20)           x 1503.36 to 1531.20   Metal2, Metal4 alternating
clk_host, rst_host_n, host_*,     North (y = 2275.20)           x 3029.76 to 3058.56   Metal2, Metal4 alternating
clk_scan (x 3030.24)
VDD, VSS                          Whole L                       Section 4              TopMetal2
================================  ============================  =====================  ==========================

The symbol output and clk_core enter at the spine's east end. The test
and scan pins lie in the channel between ``u_carrier0`` and
``u_carrier1`` (x = 1502.40 to 1532.16 um), and the host link's pins in
the channel between ``u_carrier1`` and ``u_carrier2`` (x = 3029.28 to
3059.04 um). The west edge, the south edge of the foot and the notch's
east edge carry no pins.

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

Nothing of the block lies in the notch on any layer. The finished DEF of
run 30 has no cell, row, signal wire or supply shape inside it, and the
floorplan check finds no cell, macro or row there (item
outline.notch_empty). The core is the L inset by 5.04 um, and the router
takes the notch as an obstruction. The notch is left wholly to the front
end, with the sample bus, clk_smp and rst_smp_n on its north edge. The
top's rows lie 5.28 um inside the west and east die edges and the notch's
east edge, and 7.56 um above the south edge and the notch's north edge.
Rows lie only in the spine and the foot, and they end 11.34 um below the
partitions, outside the partitions' halo of 10 um, so the channels
between the partitions hold no cells.

4. Supply
=========

4.1 Connection on TopMetal2
---------------------------

VDD and VSS are pins of horizontal TopMetal2 straps, 4.0 um wide on a
40 um pitch, the two nets alternating every 20 um. Above the notch the
straps run the whole width of the die, and beside it they cover the foot
alone. The straps of run 30 are listed in the following table.

======  =========================  ==================  ======================
Net     Strap centres, y (um)      Straps              Extent in x (um)
======  =========================  ==================  ======================
VDD     37.56 to 437.56            11                  6030.32 to 6083.04
VDD     477.56 to 2237.56          45                  5.28 to 6083.04
VSS     17.56 to 457.56            12                  6030.32 to 6083.04
VSS     497.56 to 2257.56          45                  5.28 to 6083.04
======  =========================  ==================  ======================

VDD thus has 56 straps and VSS 57. TopMetal2 is the kit's top layer, so
the chip joins its grid to the straps' ends along the west and east die
edges and along the notch's east edge. The ends stand 5.28 um inside the
west and east edges and 2.0 um inside the notch's east edge. The supply
is 1.20 V typical (1.08 V at the slow corner and 1.32 V at the fast
corner).

4.2 Static IR drop
------------------

The statement of work allows a static drop of 3% per rail, and since the
drops of the levels add, the locked limits share it as 1.5% in the
partition and 1.5% at the top. The sign-off analysis holds every supply
pin shape of a level at the ideal supply, so the figures start at the
straps and do not include the chip's grid. The top is fed over its
TopMetal2 straps (section 4.1), and the partition over its 30 VDD and 31
VSS pin shapes on TopMetal1. The drops and the share of the 3% that is
left are listed in the following table. The partition's drops come from
the IR logs of its sign-off in run 30, and the top's from those of the
top's sign-off in the same run.

==================================  ======================  ======================
Figure                              VDD                     VSS
==================================  ======================  ======================
Limit, partition / top              1.5% / 1.5% (18 mV)     1.5% / 1.5% (18 mV)
Measured, partition (run 30)        0.925 mV (0.0771%)      0.803 mV (0.0669%)
Measured, top (run 30)              1.980 mV (0.165%)       1.880 mV (0.156%)
Sum of both levels                  0.25%                   0.23%
Left of the 3%                      2.75%                   2.77%
==================================  ======================  ======================

The sum adds the two rows above as the IR logs print their percentages,
to two decimals (0.08% and 0.17% on VDD, 0.07% and 0.16% on VSS), as
``make ir-sum`` does. Its script, run on the sign-off folders of run 30,
gives 0.250% on VDD and 0.230% on VSS. The drops in mV add to 0.242% on
VDD and 0.224% on VSS.

The 3% is allotted to the block's two levels, and no part of it is set
aside for the chip. A chip that counts the block under the same 3% can
take the share that is left for its own grid up to the straps. The drop
along a strap that is fed at its ends only was not analysed, because
sign-off feeds each strap over its whole length.

5. Clocks
=========

The block has four clock pins. clk_core, clk_smp and clk_host run in mode
func and are timed as asynchronous to each other. clk_smp runs at exactly a
quarter of clk_core's frequency, from the same reference, and its phase is
free. clk_scan replaces all three in mode shift through the test clock
multiplexers. Each functional clock has its own tree in the block, and the
partitions' trees are balanced into the top's clk_core tree. In run 30
the top's tree reaches the partitions' clock pins at 2.096 to 2.140 ns at
the slow corner with no delay cell ahead of them (partition clock delay
report). The partition's registers arrive 1.446 to 1.678 ns behind its
pin (its own clock check), so the centre of each copy's arrivals lies
within 0.031 ns of the mean of the top's own clk_core registers, 3.689
ns. The clocks are listed in the following table.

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
gives the spread of the port registers around it. These figures come from
the sign-off clock check of the top in run 30.

==========  =====================================  =====================================
Clock       Mean arrival at port registers (ns)    Spread of port registers (ns)
            slow / typical / fast                  slow / typical / fast
==========  =====================================  =====================================
clk_core    3.506 / 2.276 / 1.576                  0.094 / 0.050 / 0.027
clk_smp     1.358 / 0.864 / 0.589                  0.062 / 0.039 / 0.026
clk_host    1.823 / 1.136 / 0.749                  0.030 / 0.019 / 0.014
clk_scan    3.657 / 2.298 / 1.540                  0.103 / 0.076 / 0.071
==========  =====================================  =====================================

The insertion delay and skew of every register of each clock, counted
flat over both levels, are listed in the following table (the project's
clock check in run 30, mode func for the functional clocks and mode shift
for clk_scan). At the slow corner the latest arrival of clk_core and
clk_scan lies at the gate of a mask-table latch of ``u_carrier2``
(``u_mask_table.g_row[29].u_latch.q[11]``), and at the fast corner at a
flip-flop of the long-code stage of carrier 2
(``g_longcode[2].u_longcode.chip[6]``).

==========  ============================  ============================
Clock       Latest arrival (ns)           Skew (ns)
            slow / fast                   slow / fast
==========  ============================  ============================
clk_core    3.877 / 1.667                 0.316 / 0.135
clk_smp     1.506 / 0.639                 0.100 / 0.038
clk_host    2.067 / 0.832                 0.081 / 0.037
clk_scan    4.003 / 1.641                 0.316 / 0.135
==========  ============================  ============================

The arrival inside the block falls from the slow to the fast corner by a
factor of about 2.3 on clk_core. Where the chip's own tree scales
differently, the difference at the other corners is taken from the port
budgets. The specification limits the insertion delay to 5.1 ns from the
clock pin and the skew to 0.6 ns per clock. The chip's own insertion ahead
of the pin is not part of that limit. Every clock meets both at both
corners. The skew of clk_core and clk_scan at the slow corner comes
nearest to its limit. The mean arrival of each copy's flip-flops ranges
from 3.458 ns (``u_carrier0``) to 3.541 ns (``u_carrier2``) in func.

Eleven SRAM clock pins in each partition are scheduled early against the
partition's own flip-flops, which the chip does not see at the block's
pins. Each of them lies within 0.25 ns of its group's intent at both
corners, as the following table shows (clock check of the partition in
run 30). The top's clock check finds the same offsets in every copy.

===========  =========  ==================  ==================  ============
Group        Intent     Offsets, slow (ns)  Offsets, fast (ns)  Worst miss
===========  =========  ==================  ==================  ============
chip_queue   0.29 ns    0.377 to 0.448      0.152 to 0.185      0.158 ns
deskew       0.26 ns    0.275 to 0.403      0.129 to 0.162      0.143 ns
===========  =========  ==================  ==================  ============

6. Port budgets
===============

Every input is timed as driven by a ``sg13g2_buf_4``, and every output
drives 20 fF. The budgets are the delays outside the block, counted from
the mean arrival of the port's clock at its port registers (section 5),
with 5% on-chip variation inside the block. They are set in the
constraints of both modes, and the hand-off constraints of run 30 carry
them as listed in the following table by mode.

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
ends of every crossing that it touches. No reset clears a FIFO word. The
core ends of the three FIFOs take the core reset alone, and a reset of
the sample or host side empties them at a clk_core edge, once the
running flag or link state of that side, synchronized in clk_core, falls.
The synchronizers that each pin drives are listed in the following table.

============  ============================  ====================================
Pin           Synchronized in               Logic that it clears
============  ============================  ====================================
rst_core_n    clk_core, clk_smp, clk_host   Partitions, bridge, descramblers and
                                            arbiter, and both ends of the sample
                                            FIFO and of both host FIFOs
rst_smp_n     clk_smp                       Sample capture and the sample FIFO's
                                            write end; its core end is emptied,
                                            and every partition flushed, through
                                            the running flag
rst_host_n    clk_host, clk_core            The host ends of the host link; the
                                            core ends of both host FIFOs and the
                                            bridge's pending response are emptied
                                            through the link state
============  ============================  ====================================

A release takes effect two edges of each domain's clock after the pin
rises, so the clocks must run for a reset to be released, though not for
it to be asserted. After rst_core_n the partitions leave reset two
clk_core cycles after the top, through their own synchronizer, and the
combiner then clears the deskew queue in 256 cycles. host_in_ready stays
low until that is done. The partition's edges from its release to the
first request that it can take are given in interface section 6.1. At
power-up all three resets are held asserted until the three clocks run,
and they may then be released in any order. The slot and mask tables
have no reset, so the host must write every row before it enables a
finger. The outcome of each reset alone in mid-traffic is given in
specification section 7, and the ready rules of the host link in
interface section 3.2.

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
table (chain report of the scan stage and the scan shift check on the
finished netlists of run 30, which shifted every chain in full).

=====  ===========  ============  ==========  ============
Chain  Top's own    Partitions    Lockup      Length
       flip-flops   (4 x chain)   latches     (flip-flops)
=====  ===========  ============  ==========  ============
0      457          4 x 899       2           4053
1      458          4 x 899       2           4054
2      458          4 x 899       2           4054
3      458          4 x 900       2           4058
4      457          4 x 899       2           4053
5      459          4 x 899       2           4055
6      457          4 x 899       2           4053
7      459          4 x 900       2           4059
=====  ===========  ============  ==========  ============

A full load therefore takes 4059 clk_scan cycles. In shift, clk_scan is
delayed ahead of the sample and host clock multiplexers by chains of
``sg13g2_dlygate4sd1_1`` cells, so that those trees' registers arrive
with the top's clk_core registers, whose tree takes 2.915 ns from its
multiplexer input. The clock tree stage of run 30 placed seven cells
ahead of the sample mux (1.542 ns) and eight ahead of the host mux
(1.740 ns), which left the sample tree 0.050 ns and the host tree 0.034
ns early (clock balance report). The ECO balances the trees again on
the extracted wires before hold is repaired. In run 30 it found the
sample tree 0.267 ns and the host tree 0.139 ns early and added one cell
ahead of each mux, so the finished layout has eight cells ahead of the
sample mux and nine ahead of the host mux.

9. Power
========

The power of the block comes from sign-off's analysis of the routed
netlists with their parasitics, at the typical corner (1.20 V, 25 C), on
the activity of each level's testbench in its sustained workload (the run
``+test=workload``). At the top every finger of every carrier is on, with
all 512 slots at length 128 and descrambled, over 383.1 us. The
partition's figure comes from the partition testbench: every finger on,
all 512 slots at length 128 and every other one descrambled, over
361.8 us. The activity comes from a simulation without cell delays, so
glitch power is left out. The top counts each partition with the figure
of the partition's own run. The figures are listed in the following
table, from the sign-off of both levels in run 30.

====================================  ===========  ==============================
Part                                  Power (mW)   Note
====================================  ===========  ==============================
Each partition                        71.8         Clock 17.5, registers 37.6,
                                                   logic 5.0, SRAMs 11.7
Four partitions                       287.2
Top level's own cells                 35.5         Clock 13.8, registers 20.4,
                                                   logic 1.3
Block                                 322.7        269 mA at 1.20 V
====================================  ===========  ==============================

Leakage is 0.015 mW in each partition and 0.006 mW in the top's own
cells. No figure was taken at the slow or fast corner or with another
workload.

10. Hand-off views
==================

The views of both levels are built from the finished layouts by ``make
handoff``, and ``make check-views`` compares every port arc of each
timing view with flat timing of its level, within 10 ps. Each
timing view is written by the layout tool from the functional constraints
without driving cells, in a session of its own for each corner. The
partition's sessions read its routed database (flow/views.tcl). The top's
sessions read the final netlists of both levels and the stitched SPEF of
the corner, the files that flat timing reads (flow/views_flat.tcl). The
top's abstract, netlist and parasitics still come from its routed
database. ``make signoff`` builds the partition's views, which the top
reads, and the top's GDS, and ``make handoff`` the rest.

The stitched SPEF holds the whole flat top at one corner. It is written by
scripts/stitch_spef.py from the top's SPEF and the partition's SPEF, with
every partition net under the path of each instance. Each of the 788 nets
that cross a partition's edge in run 30 (on 788 partition pins, 197 on
each copy) becomes one net in which
the top's part and the partition's part meet at the partition pin. Read as
two files, one after the other, such a net would lose the partition's
coupling capacitors on its port node. Each coupling capacitor that hangs
on a cell pin of a boundary net inside a partition (96 at each corner in
run 30, 24 in each instance) is written as a capacitor to ground on that
pin, since OpenSTA drops a coupling capacitor whose other node lies in
another net's part. After each read, every flat session checks that each
boundary net's wire capacitance equals the sum of its two parts as the
table beside the SPEF lists them, and fails otherwise (fault case
flat_timing_boundary_part).

The top's views are listed in the following table, in
build/handoff/rake_top/.

==================================  ============================================
View                                File
==================================  ============================================
Layout                              rake_top.gds, which holds the partition's
                                    layout four times
Abstract                            rake_top.lef
Netlist                             rake_top.v
Timing, slow / typical / fast       rake_top_slow.lib, rake_top_typ.lib,
                                    rake_top_fast.lib
Parasitics, slow / typical / fast   rake_top_slow.spef, rake_top_typ.spef,
                                    rake_top_fast.spef
Constraints                         rake_top.func.sdc, rake_top.shift.sdc, with
                                    the port budgets resolved on the built tree
==================================  ============================================


10.1 Timing views against flat timing
-------------------------------------

The views of run 30's layout were built by ``make handoff`` and checked
by ``make check-views``. The view check gives the figures of the
following table, in ns.

============  ======  ====  ======  ==================================  =======
Level         Corner  Arcs  Worst   Worst arc                           Outside
============  ======  ====  ======  ==================================  =======
rake_carrier  slow    774   0.0032  scan_out[7] output early rise       0
rake_carrier  typ     774   0.0017  scan_in[7] setup fall               0
rake_carrier  fast    774   0.0012  scan_out[7] output late fall        0
rake_top      slow    592   0.0067  host_out_data[22] output late fall  0
rake_top      typ     592   0.0038  scan_out[1] output late rise        0
rake_top      fast    592   0.0028  host_out_data[18] output late rise  0
============  ======  ====  ======  ==================================  =======

The partition has 20 arcs more than in run 27, those of the five new bits
of its symbol word. Every arc of both levels lies within 10 ps. The top's
slow view, which missed the check in run 27 with the late falls of
scan_out[3] and scan_out[2] at 11.3 and 11.2 ps, has its worst arc at
6.7 ps, where the view is the pessimistic one (4.2341 against 4.2275 ns
on the late fall of host_out_data[22]). The symbol interface's arcs lie
within 4.5 ps (sym_data[20] early fall). No constraint was added to bring the views
nearer flat timing, since that would make the timing that signs off less
pessimistic to suit a view.

The top's view and flat timing agree only while the clock multiplexers'
select pins switch no slower than their clock inputs, because OpenSTA
takes the slew of a held select into the mux's output slew and the view
does not. The layout drives the three select pins from test_mode through
a buffer chain of their own (floorplan document, section 5.3), and flat
timing holds each select pin's slew to at most the least slew of the
same mux's clock inputs, in both modes at both corners. The slews of run
30 are listed in the following table (flat timing reports of the top),
in ns.

==========================  ===============  ===================  ===================
Mux                         Select           Least clock input,   Least clock input,
                            slow / fast      func, slow / fast    shift, slow / fast
==========================  ===============  ===================  ===================
u_host_clock_mux.u_mux      0.0266 / 0.0115  0.0336 / 0.0139      0.0405 / 0.0178
u_sample_clock_mux.u_mux    0.0270 / 0.0116  0.0274 / 0.0118      0.0426 / 0.0184
u_core_clock_mux.u_mux      0.0272 / 0.0117  0.1054 / 0.0556      0.3280 / 0.1162
==========================  ===============  ===================  ===================

Every select pin passes. The least margin is that of the sample mux in
func, whose select is 0.4 ps faster than its clock inputs at the slow
corner and 0.1 ps faster at the fast corner.

OpenSTA's own write_timing_model was tried on the flat design (``make
timing-views-rake_top``). It writes the late clock-to-output arcs only,
without the early ones that hold at the next level needs, and no minimum
period, so it has not replaced the layout tool's views.

11. Known limits
================

The items that signoff/pending lists as open and that bear on placing the
block are given in plain words in the following table, with the figures
of run 30.

=========================================  ====================================================
Item                                       Limit
=========================================  ====================================================
Outline (pending)                          The L takes 11.10 mm2 (bounding box 13.85 mm2)
                                           against the 7.0 mm2 of the specification. A
                                           partition takes 2.349 mm2 with five fingers,
                                           the fewest the specification accepts, with its
                                           core held at 413 rows that are 62.3% full
                                           (floorplan document, section 2.3), so the four
                                           partitions alone take 9.39 mm2.
Bounding box (pending)                     13.85 mm2 against the 8.75 mm2 box of a 7 mm2 L
                                           whose notch is a fifth of it. It follows the
                                           outline, and the top's sign-off lists its
                                           die-area goal as open.
Restart of the chip count under a held     A sample flush while sym_ready holds a window and
window (open fault)                        the fingers keep running makes the carrier discard
                                           and count every later window. In a scratch copy
                                           of the partition testbench no window was read out
                                           for the 40 windows run after the release
                                           (verification plan, section 5).
=========================================  ====================================================

The top's slow timing view, two of whose arcs lay 11.3 and 11.2 ps from
flat timing in run 27 against the 10 ps of the view check, passes in
runs 28 to 30 (section 10.1) and has left the list. Every other check of
the top's sign-off passes in run 30, the electrical check with its worst
load at 288.2 fF against 300 fF at the slow corner. The shape of the
notch, which the front end must take, is given in section 1.

The block is laid out to GDS at both levels in run 30. The partition's
sign-off of that run passes (SIGNOFF PASS), with DRC and LVS clean. The
top's sign-off state, with its DRC and LVS, is given in the README.
