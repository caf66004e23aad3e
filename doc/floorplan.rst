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
section 5.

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

The chip-queue SRAMs form a column against the west edge of the core,
beside the finger and lane logic, and the deskew SRAMs a column against the
east edge, beside the combiner. Both columns start at the north edge of
the core. Within a column, SRAMs alternate between R0 and MX so that two
pin edges face each other across one logic channel, and the backs of the
next pair meet across a narrow gap. The lowest SRAM of the west column
faces the open logic field with its pins. The SRAMs are found by master,
in instance name order, so the first chip-queue SRAM is at the top of the
west column.

The arrangement from north to south is listed in the following table.

=======  ==================================  ================================
Column   Orientations, north to south        Space between neighbours
=======  ==================================  ================================
West     R0, MX, R0                          60 um channel, 10 um gap
East     R0, MX, R0, MX                      60 um channel, 10 um gap, 60 um
=======  ==================================  ================================

The column heights are therefore 3 x 118.78 + 60 + 10 = 426.34 um in the
west and 4 x 136.97 + 60 + 10 + 60 = 677.88 um in the east, before each
SRAM is moved down to the next row boundary.

2.2 Channels and halos
----------------------

The specification asks for at least 40 um of channel at each pin edge. A
pin channel is 60 um wide, and a halo of 10 um is kept free of rows around
every SRAM, which leaves 40 um of rows (ten rows of 3.78 um) in each
channel. These rows hold the SRAM's read-data registers, the tie cells of
its BIST, byte-mask and delay pins, and the delay cells that SRAM input hold
needs, which together take about a third of the rows of a channel shared by
two SRAMs. A pair of SRAMs brings about 280 signal nets into its channel,
against about 190 horizontal tracks after the routing adjustments (Metal3
at half and Metal5 at 85% of 142 tracks each), and most of these nets end
on registers in the same channel.

The two columns are 60 um apart. Since the SRAMs block every vertical
layer, this gap carries all the vertical wiring between the upper channels
and the logic field: 125 tracks each on Metal2 and Metal4, or about 150
after the adjustments. The back-to-back gap of 10 um lies wholly within the
halos and holds no rows.

2.3 Outline
-----------

The core width is set by the two columns: 784.48 + 60 + 702.83 = 1547.31
um, rounded up to the site grid of 0.48 um, gives 1547.52 um. The die adds
4.80 um on each side (1557.12 um) and 7.56 um (two rows) at the top and
bottom, which is room for the pins and keeps the rows on the 0.42 um track
grid of Metal1 and Metal3.

Utilization is counted as standard-cell area over the rows left after the
macros and their halos are cut out, with every flip-flop counted as its scan
twin. The rows lost to macros and halos do not depend on the core height,
since the columns hang from the north edge, so the floorplan script measures
them once on a trial outline (about 0.764 mm2, of which 0.665 mm2 is SRAM)
and then sets the core height H from the cell area A as

    H = (A / 0.62 + A_blocked) / 1547.52 um

rounded up to whole rows. For example, A = 0.4 mm2 gives H = 910.6 um
and a footprint of 1557.12 x 926.3 um (1.44 mm2). The height may be frozen
by setting ``CORE_HEIGHT`` once the outline becomes a limit.

2.4 Pins
--------

Every signal pin lies on the south edge, which faces the spine of the top
level. Each interface takes its own stretch of the edge, with its pins
spread evenly in bus order and alternating between Metal2 and Metal4. The
stretches follow the logic behind them and are listed in the following
table as shares of the die width from the west corner.

=============================================  ===============  =========
Ports                                          Stretch          Pins
=============================================  ===============  =========
smp_*                                          0.04 to 0.34     45
cfg_*, sts_*                                   0.36 to 0.48     80
clk_core, rst_core_n                           0.49 to 0.51     2
test_mode, scan_en, scan_in, scan_out          0.52 to 0.62     18
sym_*                                          0.64 to 0.96     55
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
``u_carrier0`` to ``u_carrier3`` in turn. No chain ends on a
synchronizer's first stage (instances matching ``*stage1*``). Everything is
placed again once the chains are stitched.

5. Checks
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

6. Outline at risk
==================

The outline limit of 7.0 mm2 bounds the partition's height. With a =
1557.12 um, m = 20 um, c = 29.76 um and s = 200 um, the L stays within 7.0
mm2 only for a partition die height b of about 784 um or less. That leaves
a core height of about 769 um, about 0.43 mm2 of rows after the 0.764 mm2
that macros and halos take, and so about 0.26 mm2 of cells at 62%,
flip-flops counted with scan.
