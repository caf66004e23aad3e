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
The partition's die is also bound by the goal of at most 2.350 mm2,
which 414 rows would miss. The netlist of run 30 has A = 1.002 mm2, which
gives 414.3 rows and a die of 2.354 mm2, so ``CORE_HEIGHT`` holds the core
at 413 rows, H = 1561.14 um, and a footprint of 1497.12 x 1568.70 um
(2.349 mm2), with the rows 62.3% full. Of the footprint, 1.609 mm2 are rows, 0.665 mm2 SRAM,
0.056 mm2 halos and the gap between the chip-queue SRAMs, and 0.018 mm2
the die margins. The cells that placement, the clock tree and repair add
are not counted.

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

The top level is built from the partition's footprint, a wide by b high,
which the floorplan reads from the partition's abstract. The four
partitions (``u_carrier0`` to ``u_carrier3``) stand in one row in R0,
each facing the spine below it with its south edge, so every partition's
pins open onto top area. The notch that the front end fills lies under
the spine's west part, and a narrow foot at the east end closes the L.
The settings that complete the outline are listed in the following table.

==========================  ==========  ======================================
Setting                     Value       Purpose
==========================  ==========  ======================================
Edge margin m               5.28 um     Between die edge and partitions,
                                        inside the partition halo, so no row
                                        lies along the edge
Channel c                   29.76 um    Between neighbours in the row (30 um
                                        rounded down to the site grid)
Spine height s              240 um      Top logic and the wires along it
                                        (section 3.2)
Foot width f                60 um       Closes the L at the east end
Notch share q               0.20        Front end at the southwest corner
Partition halo              10 um       Rows kept away from every partition
==========================  ==========  ======================================

The bounding box is W = 2m + 4a + 3c wide. The notch is W - f wide, and
its depth d is the one at which it takes the share q of the bounding box:

    q W (d + s + b + m) = (W - f) d,  so  d = q W (s + b + m) / (W - f - q W)

rounded to whole rows. The spine runs from the notch's north edge to the
row of partitions, and the height of the bounding box is d + s + b + m.
The die is this L as a polygon, and its core is the same L inset by
5.04 um, so no row or cell can enter the notch. For the partition of
1497.12 x 1568.70 um the figures are those of the following table (run
28, unchanged from run 27).

=====================================  =======================================
Figure                                 Value
=====================================  =======================================
Bounding box                           6088.32 x 2275.56 um (13.854 mm2)
Notch                                  6028.32 x 457.38 um (19.9%)
L                                      11.097 mm2
Top area (L less four partitions)      1.703 mm2, of which 1.378 mm2 rows
=====================================  =======================================

Every top-level cell lies in the spine or the foot. A partition that
shrinks in height lowers the L directly, while a change of the partition's
width moves every partition and pin with it.

Three partitions over a fourth one turned R180 beside the notch give a
larger L. The notch then has to reach up to the spine, so it is b deep,
and a fifth of the bounding box makes it about 1.3a wide. That leaves a
top region of about 0.7a by b beside it, which the top's own cells do not
need. The two arrangements are compared in run 11.

3.2 Spine
---------

The spine carries the top's cells and the wires that run along the row.
Each long-code unit is placed in a region in front of its own partition:
a band as wide as the partition and 120 um deep under the partition's
halo. A gate joins a unit's region when every register and partition
input that it feeds belongs to that unit alone, and a repair buffer
joins it when all its connections lie inside. The shared units (sample
ingress, host link, bridge, arbiter, clock muxes and reset
synchronizers) take the rows below the regions. The regions hold 14,347
cells (about 0.28 mm2) and 3,900 gates stay free.

The wires between modules that must cross the middle, with each
long-code unit in front of its own partition, are counted from the
netlist in the following table.

====================================================  ==========  ==========
Signals                                               Per copy    At the cut
====================================================  ==========  ==========
Sample data and flush, to every partition             44          44
Configuration address, data and write, to every       45          45
partition and long-code unit
Clock, resets and test pins                           4           4
Handshakes, status and long-code registers of a       69          138
partition, to the bridge and the ingress
Symbols of a long-code unit, to the arbiter           40          80
Scan links between partitions                         8           8
Total                                                             319
====================================================  ==========  ==========

The placed database crosses a cut of the spine with more nets than that,
because the shared units' own nets, the repair buffers on long wires and
each region's own nets along its partition's width come on top. The nets
whose pins lie on both sides of each cut were counted on the placed
databases of run 19 (no regions) and run 20 (regions), as the following
table gives for the worst cuts.

==============================  ===============  ===============
Cut (x)                         Run 19           Run 20
==============================  ===============  ===============
2.5 mm                          547              568
3.0 mm                          608              451
3.5 mm                          613              579
4.0 mm                          401              493
Worst                           613 (3.5 mm)     579 (3.5 mm)
==============================  ===============  ===============

The regions take the long-code units out of the middle, but the count at
the worst cut falls only from 613 to 579, since the shared units stay
between the sample pins, the host channel and the arbiter and their
buses reach every partition. The spine height follows from that demand.
Metal3 and Metal5 carry the horizontal wires at a 0.42 um pitch, 2.38
tracks per um each. The router keeps a quarter of Metal3 for the cells'
pins and a tenth of Metal5, which holds no power and no pins, so a
spine of height s offers 3.93 s tracks across a cut. The nets inside the
spine (each region's own, the shared units' and the clock tree) need
the rest. In the trials of run 20 the global route ended with no
overflow only where the crossing nets took at most 0.62 of the tracks at
the worst cut, so

    s = N / (0.62 x 3.93 per um) = 579 / 2.44 per um = 238 um

and the spine stays at 240 um (241.92 um in whole rows), and with it the
L and the bounding box. The trials with the regions, at Metal3
adjustments of 0.2 to 0.3, left 19 to 63 tracks over the router's
capacity at a 220 um spine, 22 to 25 at 230 um and 0 to 3 at 240 um,
depending on the placement density and the repair margin. Run 20's
layout routes globally with no overflow before detailed routing, both
before and after the repair at global route. Run 19's adjustments of
0.5 and 0.15 left 627 tracks over with the regions, and the same
settings as run 20 without the regions left 15 and 10 tracks over, with
644 nets across the worst cut.

3.3 Pins
--------

The pins of the top level are placed by interface as listed in the
following table.

=========================================  ===================================
Ports                                      Place
=========================================  ===================================
host_in_*, host_out_*, clk_host,           North edge, in the channel between
rst_host_n, clk_scan                       ``u_carrier1`` and ``u_carrier2``
test_mode, scan_en, scan_in, scan_out      North edge, in the channel between
                                           ``u_carrier0`` and ``u_carrier1``
smp_data                                   Notch's north edge, 0.44 to 0.50
                                           of its width
clk_smp, rst_smp_n                         Notch's north edge, 0.50 to 0.51
                                           of its width
sym_*, clk_core, rst_core_n                East edge, within the spine
=========================================  ===================================

The sample pins lie below the middle of the row. The sample bus reaches
the nearest pins of ``u_carrier0`` within 2.71 mm and its farthest
within 3.27 mm, and the ingress registers the bus before it goes on. The host link
has 54 pins, and clk_scan shares its channel. At one pin every two tracks
on each of Metal2 and Metal4 the 55 pins need 55 x 0.96 / 2 = 26.4 um,
which the channel of 29.76 um holds, and their wires reach the spine down
the same channel. clk_scan enters there because that channel opens onto
the spine about 0.3 mm from the core clock mux, whose tree is the longest.
From the scan channel at the west end of the row, its wire ran 1.75 mm
along the spine to that mux.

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
so their clocks run early. The offset of an SRAM clock pin is the mean
clk_core arrival at the partition's flip-flops less the arrival at the
pin, both taken midway between early and late. SRAMs, clock gates and the
table latches are left out of the mean. The eleven scheduled pins form
two groups, each with its own intent, which the offset must meet within
0.25 ns at the slow and at the fast corner. The groups are listed in the
following table.

===========  ====================================  ===========  ==========
Group        SRAM clock pins                       Pins         Intent
===========  ====================================  ===========  ==========
chip_queue   A_CLK of the three chip-queue SRAMs   3            0.29 ns
deskew       A_CLK and B_CLK of the four deskew    8            0.26 ns
             SRAMs
===========  ====================================  ===========  ==========

Before the tree is built, the scheduled pins are taken off the clock net.
Once it is built, each SRAM gets one driver (``sg13g2_buf_4``, ``_8`` or
``_16``) in its pin channel, which drives all of its scheduled pins, and
the driver is hung on a tap of the tree. A tap is a buffer of the clk_core
tree with no clock gate ahead of it and with room for one more load under
the fanout limit of 8, and it carries at most one SRAM, because a long
branch also slows the tap's own registers. The twelve best taps by
estimate are tried with their own wires, each with the three driver sizes
and with and without a second stage (``sg13g2_buf_4``) ahead of the
driver. The trial that keeps the larger of the two corners' distances
from the intent smallest is kept. A second pass repeats the trials with
every other SRAM in place. The second stage fills the gaps between the
arrivals of the taps, and the report ``reports/clock_schedule.txt`` gives
each SRAM's tap, driver, depth and estimated offsets.

A buffered offset at the fast corner is a fraction r of its slow value,
because the tree's buffers are about 2.4 times slower at the slow corner
while the wires' RC differs by only about 25%. The routed figures are given in the
following table.

===========  ===============  ===============
Group        r, run 09        r, run 10
===========  ===============  ===============
chip_queue   0.35 to 0.36     0.40 to 0.42
deskew       0.40 to 0.41     0.38 to 0.43
===========  ===============  ===============

An intent I holds at both corners only if some offset lies within 0.25 ns
of it at both, that is I <= 0.25 (1 + r) / (1 - r), or 0.52 ns at r =
0.35. An offset S built at the slow corner misses the intent by S - I
there and by I - rS at the fast corner, so the intent that balances the
two misses is I = S (1 + r) / 2, and the miss is then S (1 - r) / 2.

The intent of each group follows from the offset that its SRAM read paths
need at the slow corner. The read setup slack of each SRAM is given in the
following table, from the flat timing of the routed partition (functional
constraints, 5% OCV, 200 ps of uncertainty, extracted wires at maximum
RC). The launch clock is derated late by 5%, so one nanosecond of offset
gives 1.05 ns of slack, and the need N is the offset at which the slack
would reach zero.

==================  ============  ===========  ============  ===========  ===========
SRAM                Offset,       Slack,       Offset,       Slack,       N (ns)
                    run 09 (ns)   run 09 (ns)  run 10 (ns)   run 10 (ns)
==================  ============  ===========  ============  ===========  ===========
``g_queue[0]``      0.636         0.387        0.404         0.183        0.27
``g_queue[1]``      0.638         0.466        0.328         0.250        0.19
``g_queue[2]``      0.456         0.727        0.319         0.601        -0.24
``g_deskew[0]``     0.607         0.402        0.366         0.313        0.22
``g_deskew[1]``     0.600         0.789        0.321         0.460        -0.12
``g_deskew[2]``     0.785         0.878        0.336         0.402        -0.05
``g_deskew[3]``     0.635         0.562        0.333         0.274        0.10
==================  ============  ===========  ============  ===========  ===========

N is the larger of the two runs. The same SRAM's need moved by up to 0.16
ns between the two layouts of the same netlist, as repair and placement change the
wire from A_DOUT to the capture registers, so the built slow offset S is
the group's largest need plus 0.15 ns. The intents follow from the
formulas above, as the following table shows.

===========  =========  =========  =======  ===========  ===============
Group        Need N     S = N +    r        I = S (1 +   Miss S (1 -
                        0.15                r) / 2       r) / 2
===========  =========  =========  =======  ===========  ===============
chip_queue   0.27 ns    0.42 ns    0.37     0.29 ns      0.13 ns
deskew       0.22 ns    0.37 ns    0.40     0.26 ns      0.11 ns
===========  =========  =========  =======  ===========  ===============

Both intents lie well below the bound of 0.52 ns, and each is planned to
leave 0.12 ns or more of the band unused (run 10 left 0.095 ns or more). The timing plan's
figures of about 0.40 and 0.45 ns would leave at most 0.07 ns, since the
miss grows with the intent, and the SRAM read paths need no more than
the offsets above. No read path needs an offset beyond the band, so no
capture register has to move. The binding chip-queue reads run from
A_DOUT through one repair buffer over a long wire (about 0.07 pF) to
``read_word`` registers behind their mask clock gate, and a capture
register placed beside the macro would lower N further.

The write and address inputs lose slack as the offset grows. Their setup
slack at the slow corner was at least 1.40 ns in run 09 (deskew B port)
and 2.01 ns in run 10, far beyond any offset in the band. Their hold is
repaired with delay cells. The lower offsets of run 10 raised the hold
buffers from 0.42% to 0.52% of cell area, and the SRAM inputs' hold
slack at the fast corner is at least +0.05 ns.

5.2 Skew schedule
-----------------

The skew schedule below is written by the clock check (``make
clocks-rake_carrier``, ``scripts/check_clocks.tcl``) from the routed
partition's netlist and its extracted parasitics at the slow and the fast
corner, and is not edited by hand. The figures are those of run 16, the
final sign-off of commit a7faa7d. At the top every
partition copy shows the same offsets, and ``make clocks-rake_top``
lists them by instance.

.. include:: skew_schedule.rst

5.3 Top level
-------------

At the top, clk_core runs from its port on the east edge along the spine
to the top's registers and to the partitions' clock pins. The partitions
are sinks whose timing views carry their internal latency, so the
builder balances the top's registers against each partition's pin
arrival plus its internal insertion delay. That delay is the view's
latest internal arrival, which lies after the mean of the partition's
registers (at the slow corner 1.921 against 1.651 ns in run 26's
partition clock check, 1.775 against 1.618 ns in run 27's and 1.866
against 1.587 ns in run 28's). Balanced this way in run 26, every top
register came after every partition register (3.90 to 4.10 ns against
3.47 to 3.92 ns), the flat skew was 0.63 ns, and hold repair padded every
path out of a partition. Once the tree is
built, each partition's clock pin is therefore delayed by
``sg13g2_dlygate4sd1_1`` cells, one at a time, until it arrives at the
mean of the top's clk_core registers less the centre of the partition's
register arrivals, midway between the earliest and the latest
(``PARTITION_REGISTER_ARRIVAL`` in the top's settings, 1.676 ns from run
28's partition clock check, where they run from 1.486 to 1.866 ns). Up to
run 27 the pin was delayed by the partition's mean instead (1.631 ns). A
few late registers pull the mean below the centre, and in run 28's first
top layout that gave ``u_carrier2`` a second cell, left its flip-flops'
mean 0.137 ns after that of the latest other copy and took the flat
clk_core skew to 0.707 ns at the slow corner. With the centre one cell of about 0.26 ns
did it at every partition in runs 28 and 29, and the skew was 0.558 ns.
Run 30's partition has its registers 1.446 to 1.678 ns behind the pin
(centre 1.562 ns), while the setting keeps run 28's centre. Its top tree
reached every partition pin 0.08 to 0.13 ns after the target, so no cell
was added, and the flat skew is 0.316 ns. The report
``reports/partition_clock_delay.txt`` gives each pin's arrival, the
delay added and the remaining miss. clk_smp and clk_host have trees of
their own in the spine. The top has no scheduled pins.

In shift, test_mode makes each of the three clock muxes pass clk_scan, so
every tree is timed against one clock. The clk_core tree behind its mux
takes about 2 ns longer than the other two, which left hold misses of up
to 1.5 ns on the crossings and a clk_scan port skew of 1.68 ns against the
limit of 1.2 ns. Once the trees are built, clk_scan is delayed ahead of
the sample and host muxes (and the copies of them that repair made) by a
chain of ``sg13g2_dlygate4sd1_1`` cells, one cell at a time until their
registers' mean arrival reaches that of the top's clk_core registers.
Each tree is counted from the mux input that its functional clock enters
by, so the muxes' own delays are balanced too. The functional clocks do
not pass these cells. The report ``reports/clock_balance.txt`` gives each
tree's delay, the delay added and the remaining miss.

This balance rests on placement estimates and on the muxes' functional
arcs. Before hold is repaired, the ECO times the shift mode at the slow
corner on the extracted wires, compares each balanced tree's mean register
arrival with the clk_core registers' mean, and adds or takes out whole
delay cells, each counted at the mean delay of its chain. The crossings
between the trees are timed in shift, so every 0.1 ns of miss there costs
hold buffers. The clock check holds
clk_scan in shift to the same limits as the functional clocks, 5.1 ns of
insertion and 0.6 ns of skew over the registers of all three trees.

test_mode reaches the three muxes' select pins through a buffer chain of
its own, which the tree stage lays once the tree builder has placed the
muxes (flow/test_selects.tcl). The chain leaves the port buffer, turns
down to the row of the middle select pin and runs along it with an
``sg13g2_buf_8`` every 150 um, and two ``sg13g2_buf_16`` in series
beside each pin drive that pin alone. With a single leaf, fed from the
chain with a slew of 39 ps, the sample mux's select switched at 12.4 ps
against 11.8 ps at its clock input at the fast corner. The first leaf
gives the second a sharp input. The chain's cells and nets are kept from repair,
and the muxes are kept while the tree is built, since the tree builder
may otherwise copy a mux and leave the copy's select off the chain.
Left to repair with the rest of test_mode, the host mux's select had a
slew of 1.83 ns at the slow corner (run 22), and OpenSTA takes a held
select's slew into the mux's output slew. Flat timing holds each select
pin's slew to at most the least slew of the same mux's clock inputs
(integration notes, section 10.1).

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
corner reads path delays slightly the worse of the two, but loads about
0.9% under sign-off's. With nominal RC, the flow had read 0.00 ns on a
path that sign-off timed at -0.041 ns.

Setup is repaired after the tree and after global routing with 100 ps of
margin in the partition and none at the top, and hold with 100 ps, in
the functional mode. After detailed routing, the ECO stage extracts both
corners and times the shift mode beside the functional one, each corner a
scene of its own. Where setup or hold in either mode is within its
margin of failing (20 ps, and 120 ps for hold at the top) or a slew or
capacitance limit is broken, it repairs the timing, legalizes the
changed cells with the rest held in place, and routes again only the
nets of changed or moved cells. At the top, a slew or capacitance pin
within 3% of its limit counts as broken, and the repair keeps that
margin (ECO_ELECTRICAL_MARGIN), since the flow reads loads a little
under sign-off. The finish stage reports both modes.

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

The hand-off views of each level are its GDS, its abstract LEF, its final
netlist, a Liberty timing view and a SPEF for each of the slow, typical
and fast corners, and the SDC of each mode. The top's GDS contains the
partition's layout, since the partition's GDS is merged into it. Each
Liberty view is written from the functional constraints without their
driving cells, in a session of its own with one corner loaded. With
several corners loaded, the fast view could take the slow corner's
clock-to-output delay and hide hold misses at the top.

7.1 View check
--------------

Every port arc of a Liberty view is compared with flat timing of the
level's final netlist and SPEF at the view's corner, at the top the
stitched SPEF of both levels. The flat timing reads
the functional constraints without driving cells, so that every port
switches in zero time as the first entry of each table assumes, and with
no clock uncertainty, which belongs to the level that reads the view. The
figures are defined in the following table.

===================  ===============================  ====================================
Arc                  From the view                    From flat timing
===================  ===============================  ====================================
Input setup          Setup constraint at zero clock   Data delay from the port, which
                     and data transition              switches at the clock edge, less the
                                                      capture clock latency, plus the
                                                      register's setup time
Input hold           Hold constraint at zero clock    Capture clock latency less the data
                     and data transition              delay, plus the register's hold time
Clock-to-output,     Delay table at zero clock        Latest and earliest arrival at the
late and early       transition and the port net's    port from the clock edge
                     total capacitance
===================  ===============================  ====================================

Each figure is taken for a rising and a falling data edge, on the worst
path of that edge. The setup and hold arcs include the 5% on-chip
variation, because the level that reads the view derates no check arc.
The clock-to-output arcs are compared without it, because the reading
level derates them as it derates any cell arc. Only inputs whose worst
path ends at a rising-edge register are compared. A registered port
without its arc, or an arc without a flat path, fails the check.

An arc may differ from flat timing by at most 10 ps. The view's output
tables add a load to their driving cell alone, whereas flat timing also
sees the port net's wire answer to it, and the view is written to five
digits. A view of the wrong corner moves clock-to-output arcs by hundreds
of picoseconds, and 10 ps is under a tenth of the top's least hold slack
at the fast corner (+0.131 ns in sign-off, run 26).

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
Partition orientation (top)                  R0 in one row, pins on the
                                             south edge facing the spine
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

The outline limit of 7.0 mm2 bounds the partition's height. With the
notch at exactly a fifth, the L is 0.8 of the bounding box, and from
section 3.1

    L = (W + q W f / (W - f - q W)) (s + b + m) = 6104 um x (247 um + b)

for a = 1497.12 um, m = 5.28 um, s = 241.92 um and f = 60 um (run 27,
where b = 1568.70 um gives 11.10 mm2). The L stays within 7.0 mm2, and
the bounding box within 8.75 mm2, only for a partition die height b of
about 900 um or less. That leaves a core height of about 885 um and,
after the 0.721 mm2 that macros and halos take, about 0.60 mm2 of rows,
so about 0.37 mm2 of cells at 62%, flip-flops counted with scan. The
partition of run 27 places 1.10 mm2 of cells.

At that height the arrangement of three partitions over one, with a 150
um spine, would also come to about 7.07 mm2, so one row gains little
there. It is kept at the present partition height, where it saves 1.21
mm2 against run 09, at the cost of a clk_core trunk 1.6 mm longer (skew
0.56 ns against 0.35 ns, hold buffers 1.78% against 0.92%, run 11). The
notch is a strip of about 6.0 by 0.46 mm (run 27), and the front end that fills it
must take that shape (integration notes, section 1).
