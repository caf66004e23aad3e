.. ===========================================================================
.. floorplan.rst
.. Sizes and margins of both floorplans
.. ===========================================================================

===========================
Glaucodot-RAKE Floorplan
===========================

The carrier partition (``rake_carrier``) is hardened once and placed four
times under the top level (``rake_top``). Its size follows from its seven
SRAMs and from the cell area of the first synthesis at 62% utilization.
The top level is an L around the front end, built from the partition's
footprint. The layout scripts in ``flow/`` compute every size below from
the settings in ``flow/rake_carrier.cfg.tcl`` and ``flow/rake_top.cfg.tcl``,
and ``scripts/check_floorplan.tcl`` holds each layout to the targets of
section 8.

1. Memories
===========

Each partition contains three single-port SRAMs for the chip queue and
four two-port SRAMs for the deskew queue. Their sizes are taken from the
PDK's abstracts and listed in the following table.

=================================  =========  ==================  ===========
Macro                              Count      Size (um)           Area (um2)
=================================  =========  ==================  ===========
RM_IHPSG13_1P_256x64_c2_bm_bist    3          784.48 x 118.78     93,181
RM_IHPSG13_2P_256x32_c2_bm_bist    4          702.83 x 136.97     96,267
Partition total                    7                              664,608
Four partitions                    28                             2,658,432
=================================  =========  ==================  ===========

Every signal pin of both macros lies on one long edge (Metal2), which is
the south edge in orientation R0 and the north edge in MX. The supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4, and the macros
obstruct Metal1 to Metal4, so signals cross them only on Metal5. No macro
is rotated, because rotation would turn the pins away from the rows.

2. Carrier partition
====================

2.1 Macro placement
-------------------

The chip-queue SRAMs stand on the west side of the core, beside the finger
and lane logic, and the deskew SRAMs on the east side, beside the combiner.
Every SRAM is placed along the north or the south edge of the core, in a
stack that hangs from the north edge or stands on the south edge, and on
the core's west or east edge. Below the two SRAMs of the north row, the
west and east stacks never share a height. At every height one side is
open logic, so each pin channel opens sideways onto the rows of the other
side. The SRAMs are found by master and taken in instance name order.

The stacks are listed in the following table, each from the edge inward.

======  ======  =====================================  =====================
Side    Edge    SRAMs and orientations                 Gaps from the edge
======  ======  =====================================  =====================
West    North   ``g_queue[0]`` R0, ``g_queue[1]`` MX,  0, 120 um channel,
                ``g_queue[2]`` R0                      10 um
East    North   ``g_deskew[0]`` R0                     0
East    South   ``g_deskew[1]`` MX, ``g_deskew[2]``    0, 150 um channel, 0
                R0, ``g_deskew[3]`` MX
======  ======  =====================================  =====================

The west stack is 3 x 118.78 + 120 + 10 = 486.34 um high and the east stacks
136.97 and 3 x 136.97 + 150 = 560.91 um, before each SRAM is moved to the
next row boundary. ``g_queue[0]`` and ``g_queue[1]`` face each other across
their channel, as do ``g_deskew[1]`` and ``g_deskew[2]``. The other three
SRAMs face the open logic between the stacks, so every pin edge faces
south in R0 or north in MX onto rows. ``g_deskew[2]`` and ``g_deskew[3]``
stand back to back and abut. ``g_queue[1]`` and ``g_queue[2]`` keep 10 um
between their backs, because abutted the kit's DRC deck found 516
well-spacing errors (NW.b1) along them. ``g_deskew[2]`` and
``g_deskew[3]`` stand 19.20 um in from the core's east edge, and every
other SRAM stands on the core's edge.

2.2 Channels and halos
----------------------

The specification asks for at least 40 um of channel at each pin edge.
Rows keep 5 um from an SRAM's long edges, which carry its pins, and 2.4 um
from its short edges, which carry none. The SRAMs block Metal1 to Metal4,
so a wire can cross a stack only on Metal5, which runs horizontally. A pin
channel between two SRAMs is therefore drained through its open end, on
Metal3 and Metal5. After the routing adjustments (Metal3 at half and Metal5
at 85% of a 0.42 um pitch) that end carries about 3.2 tracks per um of
channel height.

A chip-queue SRAM has 139 signal pins that are not tied off and a deskew
SRAM 118, so the channels carry the figures in the following table.

=====================================  ========  ==========  ===============
Channel                                Height    Nets        Tracks at mouth
=====================================  ========  ==========  ===============
``g_queue[0]`` / ``g_queue[1]``        120 um    278         386 (72%)
``g_deskew[1]`` / ``g_deskew[2]``      150 um    236         482 (49%)
=====================================  ========  ==========  ===============

Each channel also holds rows, and the cells placed there reach the rest of
the logic through the same mouth. The chip-queue channel opens east onto
the field beside the deskew stacks, and its cells drain that way. The
deskew channel opens west, and its far end lies 700 um from the mouth, so
``g_deskew[2]`` and ``g_deskew[3]`` leave a passage of 19.20 um beside the
core's east edge, from the channel's far end to the combiner above the
stack. Without it, routing sent one net from the far end 1.8 mm round the
stack, which broke the capacitance limit. With its 2.4 um halo the
passage holds rows 16.8 um wide.

The halos were taken from the global-route congestion of the trials in
the following table (run 12). Overflow is counted in tracks over the
adjusted capacity, every edge with free tracks left, within 15 um of a
pin edge. Trials with the same halo but other passages, tie cells or clock
trees vary by up to three times.

==============================  =======  =====================  ============
Halo on the pin edges           Trials   Overflow along pin     Detailed
                                         edges (tracks)         route
==============================  =======  =====================  ============
10 um                           3        115 to 469             clean
5 um                            6        58 to 318              clean
2.4 um                          2        247 and 508            clean
==============================  =======  =====================  ============

A pin-edge halo of 5 um leaves no more overflow along the pin edges than
10 um, and 2.4 um gives the most in both of its trials, so 5 um is kept.
The rowless strips of 24 um that run 09 kept beside every stack held 87%
of its overflow, all from wires that passed a stack on its outer side.

2.3 Outline
-----------

The core width is set by the north row: 784.48 + 702.83 um of SRAM and a
gap of 4.80 um between them (two short-edge halos) give 1492.11 um,
rounded up to the site grid of 0.48 um, or 1492.32 um. The die adds 2.40
um (five sites) on each side and 3.78 um (one row) at the top and bottom,
which is room for the pins on the south edge and keeps the rows on the
0.42 um track grid of Metal1 and Metal3.

Utilization is counted as standard-cell area over the rows left after the
macros and their halos are cut out, with every flip-flop counted as its scan
twin. The rows lost to macros and halos do not depend on the core height,
since each stack is fixed to its own edge, so the floorplan script measures
them once on a trial outline (about 0.721 mm2, of which 0.665 mm2 is SRAM)
and then sets the core height H from the cell area A as

    H = (A / 0.62 + A_blocked) / 1492.32 um

rounded to whole rows. The east side needs 136.97 + 560.91 um of stacks
and at least 60 um of logic between them, so H must be at least 758 um.
The frozen netlist has A = 0.952 mm2, which gives H = 1512.00 um and a
footprint of 1497.12 x 1519.56 um (2.275 mm2). Of that footprint, 1.536
mm2 are rows, 0.665 mm2 SRAM, 0.056 mm2 halos and the gap between the
chip-queue SRAMs, and 0.019 mm2 the die margins. The cells that
placement, the clock tree and repair add (0.084 mm2 in run 12) are not
counted, and they fill the rows to 67%. The height may be frozen by setting ``CORE_HEIGHT``
once the outline becomes a limit.

2.4 Pins
--------

Every signal pin lies on the south edge, which faces the spine of the top
level. The east part of that edge lies under the south deskew stack, so
the pins take the west half. Each interface takes its own stretch, with
its pins spread evenly in bus order and alternating between Metal2 and
Metal4. The stretches are listed in the following table as shares of the
die width from the west corner.

=============================================  ===============  =========
Ports                                          Stretch          Pins
=============================================  ===============  =========
smp_*                                          0.02 to 0.14     45
cfg_*, sts_*                                   0.15 to 0.28     80
test_mode, scan_en, scan_in, scan_out          0.29 to 0.33     18
sym_*                                          0.34 to 0.48     55
clk_core, rst_core_n                           0.49 to 0.51     2
=============================================  ===============  =========

The clock pin lies at the middle of the edge, so that the tree starts at
the centre of the partition's width.

2.5 Power grid
--------------

The partition routes signals on Metal2 to Metal5. Its grid has Metal1 rails
along the rows and TopMetal1 straps (2.2 um wide, 50 um pitch), which are
also the partition's supply pins. Over each SRAM a macro grid adds Metal5
straps (2.0 um wide, 20 um pitch) that cross the Metal4 supply pins and join
the TopMetal1 straps above. ``VDDARRAY!`` is joined to ``VDD``.

3. Top level
============

3.1 Outline
-----------

The top level is built from the partition's footprint, a wide by b high.
Three partitions (``u_carrier0`` to ``u_carrier2``) stand in the north row
in R0, facing the spine with their south edges. ``u_carrier3`` stands at
the east end of the south row in R180, facing the spine with its north
edge, so every partition's pins open onto top area. The settings that
complete the outline are listed in the following table.

==========================  ==========  ======================================
Setting                     Value       Purpose
==========================  ==========  ======================================
Edge margin m               20 um       Pins and rows between die edge and
                                        partitions
Channel c                   29.76 um    Between neighbours in the north row
                                        (30 um rounded down to the site grid)
Spine height s              200 um      Top logic and the wires along it
Notch width                 1.3 a       Front end at the southwest corner
Notch height                m + b       Up to the spine's south boundary
Partition halo              10 um       Rows kept away from every partition
==========================  ==========  ======================================

The bounding box is (2m + 3a + 2c) by (2m + 2b + s), and the notch takes
1.3a by (m + b) from its southwest corner. The die is this L as a polygon,
and its core is the same L inset by 5.04 um, so no row or cell can enter
the notch. With s/b near 0.24 the notch is about 1.3 / (3 x 2.24), or a
fifth of the bounding box. The top's own logic sits in the spine and in the
south region between the notch and ``u_carrier3``, which is about 0.7a less
the margin and a channel wide.

3.2 Spine
---------

The spine carries the wires that run along the partitions. The worst cut,
between two north-row partitions, sees the sample ports of the partitions
further east (45 wires each), the configuration and status ports of two
partitions (80 each), the symbol streams of two carriers on their way to
the arbiter at the east end (42 each), the scan links between partitions
and the clocks and resets, about 400 wires in all. Metal3 and Metal5 carry
about 2.4 wires per um each at their 0.42 um pitch. Planned at half their
capacity, because Metal3 also serves the cells, the wires need about 170
um. The top's registers at each partition's port (about 180 flip-flops,
11,400 um2) add one band of rows along the pins, and 200 um is kept.

3.3 Pins
--------

The pins of the top level are placed by interface as listed in the
following table.

=========================================  ===================================
Ports                                      Place
=========================================  ===================================
host_in_*, host_out_*, clk_host,           North edge, in the channel between
rst_host_n                                 ``u_carrier1`` and ``u_carrier2``
test_mode, scan_en, scan_in, scan_out,     North edge, in the channel between
clk_scan                                   ``u_carrier0`` and ``u_carrier1``
smp_data                                   Notch's north edge, east half
clk_smp, rst_smp_n                         Notch's east edge, near its top
sym_*, clk_core, rst_core_n                East edge, within the spine
=========================================  ===================================

The host link has 54 pins. At one pin every two tracks on each of Metal2
and Metal4 they need 54 x 0.96 / 2 = 26 um, which the channel of 29.76 um
holds, and its wires reach the spine down the same channel.

3.4 Power grid
--------------

The top routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for
power. Its grid has Metal1 rails, TopMetal1 straps (2.2 um wide, 50 um
pitch) outside the partitions and TopMetal2 straps (4.0 um wide, 40 um
pitch) over the whole die, which are the top's supply pins. A macro grid
on each partition joins its TopMetal1 supply pins to the TopMetal2 straps
that cross them.

4. Scan
=======

Every flip-flop is swapped for its scan twin after the floorplan and before
the power grid (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``, and so
on). Clock gates whose test enable synthesis left open or tied low are
joined to ``scan_en``. After a first global placement, the flip-flops of
each clock domain are ordered along a snake of 30.24 um bands across the
die and cut into eight segments, one for each chain. A domain is named by
the port or clock multiplexer that its clock comes from. At the top, chain
i runs through segment i of every domain, the partitions' own domain last,
with a lockup latch (``sg13g2_dllrq_1``, gated by the clock of the
flip-flop before it) at each change of domain, and then through
``u_carrier0`` to ``u_carrier3`` in turn. No segment of a chain ends on a
synchronizer's first stage (instances matching ``*stage1*``), because the
next domain's lockup latch, a partition or a scan output would load it
there; such a flop changes places with the one before it. Everything is
placed again once the chains are stitched.

5. Clock trees
==============

Each clock gets a tree of its own once placement is done, built from
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` with a
``sg13g2_buf_16`` at the root. Leaf clusters hold at most 8 sinks within
120 um, because the kit's fanout limit of 8 binds the tree too, and the
builder is bounded to 0.3 ns of skew. Within 60 um a leaf drove 3.6 sinks
on average, and the tree took about 3,400 buffers against about 2,250
(run 12). No fixed distance between buffers
is given: with one, the partition's tree had 25 levels and 3.5 ns of
insertion delay, and without it 1.7 ns. The constraints are read again
once the tree is built, so that the port budgets count from its mean
arrival, and setup and hold are repaired.

5.1 Scheduled SRAM clocks
-------------------------

The SRAMs take 5.15 to 5.6 ns from clock to read data at the slow corner,
so their clocks run early. Before the tree is built, the eleven SRAM
clock pins of the partition are taken off the clock net: A_CLK of the
three chip-queue SRAMs, and A_CLK and B_CLK of the four deskew SRAMs.
Once it is built, each pin is hung through a ``sg13g2_buf_8`` of its own,
placed in the SRAM's pin channel, on the tap whose arrival plus the
buffer's delay lies nearest to 0.85 ns before the mean arrival at the
registers at the slow corner. A tap costs 1 ps for every 2 um between it
and the buffer. The tap is chosen a second time with each buffer's delay
as placed, and no tap may exceed the cluster size of 8 loads.

The timing plan's intent is an offset of 0.65 ns, built as about 0.85 ns
at the slow corner and 0.45 ns at the fast one, on the assumption that a
buffered offset at the fast corner is about 0.53 of its slow value. The
kit's cells are faster than that at the fast corner. The offsets of the
routed partition, from its extracted wires, are shown in the following
table (clock check of run 09, the same in every partition copy at the
top).

==========================================  ======  ==========  ==========
SRAM clock pins                             Count   Slow (ns)   Fast (ns)
==========================================  ======  ==========  ==========
Chip queue, A_CLK                           3       0.46-0.64   0.16-0.23
Deskew, A_CLK and B_CLK                     8       0.60-0.79   0.24-0.31
==========================================  ======  ==========  ==========

The fast offset is about 0.37 of the slow one. An offset within 0.25 ns
of the intent at the slow corner (0.90 ns at most) can then be no more
than about 0.34 ns at the fast corner, below the band's 0.40 ns, so no
choice of tap meets the band at both corners. The fast corner's miss is
listed as an open item, and the setup and hold checks of the SRAM paths
pass at both corners with these offsets.

5.2 Top level
-------------

At the top, clk_core runs from its port on the east edge along the spine
to the top's registers and to the partitions' clock pins. The partitions
are sinks whose timing views carry their internal latency, so the
builder balances the top's registers against each partition's pin
arrival plus its internal insertion delay. clk_smp and clk_host have
trees of their own in the spine. The top has no scheduled pins.

In shift, test_mode makes each of the three clock muxes pass clk_scan, so
every tree is timed against one clock. The clk_core tree behind its mux
takes about 2 ns longer than the other two, which left hold misses of up
to 1.5 ns on the crossings and a clk_scan port skew of 1.68 ns against the
limit of 1.2 ns. Once the trees are built, clk_scan is delayed ahead of
the sample and host muxes (and the copies of them that repair made) by a
chain of ``sg13g2_dlygate4sd1_1`` cells, one cell at a time until their
registers' mean arrival reaches that of the top's clk_core registers.
The functional clocks do not pass these cells. The report
``reports/clock_balance.txt`` gives each tree's delay, the delay added and
the remaining miss.

6. Timing closure
=================

Every stage times the slow and the fast corner together. Sign-off times
the slow corner with maximum RC and the fast one with minimum RC, and the
flow follows it from placement to the end: the platform's wire estimates
are scaled by 1.11 for the slow corner and 0.89 for the fast one, the
kit's via resistances replace the platform's, which are a tenth of them,
and the nominal extraction after routing is written as a SPEF copy for
each corner with its resistances and capacitances scaled the same way.
Sign-off scales capacitance alone by 1.12 and 0.88, so the flow's slow
corner reads slightly the worse of the two. With nominal RC, the flow had
read 0.00 ns on a path that sign-off timed at -0.041 ns.

Setup is repaired after the tree and after global routing with 100 ps of
margin in the partition and none at the top, and hold with 100 ps, in
the functional mode. After detailed routing, the ECO stage extracts both
corners and times the shift mode beside the functional one, each corner a
scene of its own. Where setup or hold in either mode is within 20 ps of
failing or a slew or capacitance limit is broken, it repairs the timing,
legalizes the changed cells with the rest held in place, and routes again
only the nets of changed or moved cells. The finish stage reports both
modes.

Before global routing, each signal input of a partition gets an antenna
diode (``sg13g2_antennanp``) beside its pin at the top. The partition's
abstract gives its inputs a gate area, but the router's antenna repair
does not count it, and sign-off found two top-level wires to partition
inputs over the antenna ratio (432 and 208 against 200).

7. GDS and views
================

The finish stage fills the rows with filler cells only (``sg13g2_fill_*``),
because the kit's decap cells break Metal1 spacing beside routed wires,
and writes the netlist and the corners' SPEF. The DEF is streamed with
KLayout together with the kit's cell and SRAM layouts, and at the top
with the partition's GDS, into one GDS. Eight edge and corner cells of
the SRAMs' bit-cell kits are empty in the kit's own SRAM layouts and are
allowed to be so.

The partition's hand-off views are its abstract LEF, its netlist, its
slow-corner SPEF and a Liberty timing view for each of the slow, typical
and fast corners. Each is written from the functional constraints without
their driving cells, in a session of its own with one corner loaded. With
several corners loaded, the fast view would take the slow corner's
clock-to-output delay and hide hold misses at the top.

8. Checks
=========

The floorplan check reads a layout's DEF and the level's settings and
fails on any miss of the targets in the following table. Utilization is
judged on the floorplan before the scan stitching, and against a ceiling
once the repairs of placement have added buffers.

===========================================  ================================
Item                                         Target
===========================================  ================================
Utilization before placement (partition)     62% within 1.5 points
Utilization once placed                      At most 75%
Cells and rows within a halo                 None
Macro orientation (partition)                R0 or MX, pins north or south
Channel in front of an SRAM's pins           At least 40 um
Partition orientation (top)                  R0 in the north row, R180 in
                                             the south row, pins facing the
                                             spine
Channel between partitions                   Over 0 and at most 30 um
Pins                                         Each group on its own edge and
                                             stretch, none off the die's edges
Routing layers                               Metal5 (partition), TopMetal1
                                             (top), as the locked limits
Supply pins                                  TopMetal1 (partition),
                                             TopMetal2 (top)
Notch                                        6 corners, 17 to 23% of the
                                             bounding box, nothing inside
Outline                                      L at most 7.0 mm2, four
                                             partition footprints within it
Scan chains                                  8, each from scan_in to
                                             scan_out, every scan flip-flop
                                             on one, a lockup latch at each
                                             change of domain, no end on a
                                             synchronizer's first stage
===========================================  ================================

It is run from the repository's root with OpenROAD, for example::

    LEVEL=rake_carrier DEF=build/rake_carrier/4_place.def \
        openroad -exit -no_splash scripts/check_floorplan.tcl

and the top needs ``EXTRA_LEFS`` pointing at the partition's abstract. A
miss that is listed in ``signoff/pending`` under ``floorplan.ITEM`` is
printed as open and does not fail the check.

9. Outline at risk
==================

The outline limit of 7.0 mm2 bounds the partition's height. With a =
1557.12 um, m = 20 um, c = 29.76 um and s = 200 um, the L stays within 7.0
mm2 only for a partition die height b of about 784 um or less. That leaves
a core height of about 769 um, just above the 768 um that the east stacks
need, and about 0.41 mm2 of rows after the 0.775 mm2 that macros and halos
take, so about 0.26 mm2 of cells at 62%, flip-flops counted with scan.
