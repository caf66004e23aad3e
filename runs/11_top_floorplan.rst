.. ===========================================================================
.. 11_top_floorplan.rst
.. Top outline from the partitions and the top's own need
.. ===========================================================================

=====================================================
Run 11: Top outline from the partitions and the top
=====================================================

The top level was laid out again on the routed partition of run 09
(1557.12 x 1508.22 um), with the partitions in one row over the spine
instead of three over one. The layouts were made by the flow of commit
6a2c7cb, with the spine height set in turn to 140, 180, 200, 220 and
240 um, and the last one again after the ECO change of commit 602e463.
Synthesis of the top was run again and gave the cell count and area of
run 09 (19,035 cells, 328,114 um2).

1. Cause
========

In run 09 the top's own cells, 0.41 mm2 once placed, had 3.07 mm2 of the
L to themselves, the L less the four partitions. The floorplan log reads:

.. code-block:: text

   floorplan: bounding box 4771.68 x 3262.14 um, notch 2024.64 x 1530.90 um (19.9 %), L 12.466 mm2
   floorplan: rows 2624412 um2, cell area 385448 um2, utilization 14.7 %

With three partitions over a fourth one, the notch has to reach up to the
spine, so it is a partition height deep, and a fifth of the bounding box
makes it 1.3 partition widths wide. The south row then keeps about 0.75a
by b (1.8 mm2) beside the notch for the top, and the spine adds 0.95 mm2.
The cells used a fraction of it: the south region's lower half stayed
empty, and the spine was the only part with a dense routing.

2. Arrangements compared
========================

The arrangements were first compared on paper, from the partition's
abstract, with the notch at a fifth of the bounding box. The top's need is
0.41 mm2 of placed cells (0.69 mm2 of rows at the placement density of
0.60) and at least 319 wires across the middle of the spine (doc/floorplan.rst
section 3.2). The trunk is the distance along the spine from the clk_core
pin to the farthest partition's clock pin, and the sample path that from
the first sample pin to the farthest partition's sample pins. The figures
are given in the following table.

==================================  ======  ======  =====  =========  =====  ======
Arrangement                         L       Box     Notch  Top area   Trunk  Sample
                                    (mm2)   (mm2)          (mm2)      (mm)   (mm)
==================================  ======  ======  =====  =========  =====  ======
Three over one, spine 200 um        12.47   15.57   0.199  3.07       4.0    3.7
(run 09)
Three over one, spine 150 um,       12.11   15.14   0.200  2.72       4.0    3.7
margin 10 um
One row, spine 140 um, foot 200 um  10.60   13.25   0.200  1.20       5.6    2.7
One row, spine 240 um, foot 200 um  11.24   14.04   0.200  1.84       5.6    2.7
Two over two, top region beside     14.59   18.24   0.200  5.20       none   none
the north row
==================================  ======  ======  =====  =========  =====  ======

A thinner spine helps the three-over-one arrangement little, because the
region beside the notch is fixed by the notch. Two over two is worse
still, since the notch is then a partition height deep on a box twice as
high. One row with a shallow notch under the spine's west part puts all
of the top's area into the spine, where both its cells and its wires are
needed. It costs a clk_core trunk 1.6 mm longer and a bounding box of
about 3 to 1.

3. Spine height
===============

The first layout took the spine from the count of wires between modules
(319 at 2.4 wires per um, about 133 um, so 140 um). The global router
overflowed it by 51,101 tracks. The placer gathers the top's logic into
one cluster between x = 1.7 and 5.0 mm, long-code units included (the
unit of ``u_carrier0`` lies at 1.7 to 2.9 mm, while that partition's
symbol pins lie at 0.54 to 0.76 mm), and the cluster's own nets double the
count at its middle. The routed nets crossing the spine at x = 2.8 to 4.0
mm stay at 520 to 610 whatever the spine's height, so the height was
raised until the global router fitted them. The layouts are compared in
the following table (overflow and tightest area from the routing stage's
last global route, setup and hold from the finish stage).

============  =======  =======  ================  =========  ==========  =======  ======
Spine         L        Box      Overflow (tracks  Tightest   Nets at     Setup    Hold
(um)          (mm2)    (mm2)    on edges)         area       the middle  (ns)     (ns)
============  =======  =======  ================  =========  ==========  =======  ======
140           10.627   13.272   51,101 on 17,945  133%       531-571     +0.08    +0.13
180           10.869   13.584   10,025 on 5,965   112%       542-570     +0.12    +0.13
200           10.990   13.728   3,659 on 2,746    104%       521-591     +0.45    +0.10
220           11.135   13.919   637 on 573        101%       540-580     +0.03    +0.13
240           11.256   14.063   301 on 277        96%        533-606     +0.78    +0.15
Run 09 (200)  12.466   15.565   1 on 1            86%        290-327     +0.94    +0.13
============  =======  =======  ================  =========  ==========  =======  ======

The detailed router finished every one of these layouts with no
violation. At 140 um 3.4% of the die was above what detailed routing can
fill, and from 200 um on none. The global router's congestion markers
fall from 10,374, spread from x = 1.2 to 5.2 mm, at 140 um to 247 at
240 um, nearly all between x = 2.0 and 4.4 mm. 240 um is the first
height at which the tightest area stays under 100%, and it is kept:

.. code-block:: text

   floorplan: partition 1557.12 x 1508.22 um, spine 241.92 um, foot 200.16 um
   floorplan: bounding box 6337.92 x 2218.86 um, notch 6137.76 x 457.38 um (20.0 %), L 11.256 mm2
   [INFO GRT-9010] 277 gcell edges exceed the adjusted capacity by 301 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (3139.2, 662.4) (3168.0, 691.2) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area lies at the foot of the host channel, where the host
link's 54 wires come down between ``u_carrier1`` and ``u_carrier2``. The
foot at the east end holds no cells in this layout, and the spine's ends
below ``u_carrier0`` and ``u_carrier3`` are sparse.

4. Electrical repair
====================

The first sign-off of the 240 um layout (``--only timing,layout``) failed
electrical on two nets that the longer die stretched:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_sample_reset.u_sync.stage1$_DFF_PN0_/SCE 3.012 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold6300/X 308 fF (at most 300)

A ``sg13g2_buf_1`` of the scan_en tree at x = 1.9 mm drove the scan
enables of the sample reset synchronizers at 4.3 mm, and a hold buffer
drove host_out_data[12] up the 1.5 mm channel. The ECO counted neither,
because both modes hold scan_en constant, and it repaired the electrical
limits before hold. It now counts and repairs them with the test inputs'
case analysis lifted, after hold repair. It found 10 violations and left
none, and the second sign-off passed all 15 checks of both groups.

Run without a condition, that last repair also put six buffers against
crosstalk into a copy of the partition's routed database of run 09, which
had no violation. It now runs only after a violation or a hold repair
(commit 02e9076). The partition's ECO then routes no net again, as in run
09, and the whole top flow, run again from synthesis's netlist, gave the
same finished DEF and netlist bit for bit.

5. Results
==========

The run 09 top and the run 11 top are compared in the following table.
Setup, hold, cell area, wire length, IR drop and power are sign-off
figures (run 09, and build/so_top2 of this run), the flat, clock and
hold-buffer figures come from the project's own checks, and the rest from
the layout logs.

==================================  ======================  ======================
Figure                              Run 09                  Run 11
==================================  ======================  ======================
L                                   12.466 mm2              11.256 mm2
Bounding box                        4771.68 x 3262.14 um    6337.92 x 2218.86 um
                                    (15.565 mm2)            (14.063 mm2)
Notch                               2024.64 x 1530.90 um    6137.76 x 457.38 um
                                    (19.9%)                 (20.0%)
Partition die                       1557.12 x 1508.22 um    1557.12 x 1508.22 um
Top area, of it rows                3.072, 2.624 mm2        1.862, 1.498 mm2
Top cell area, placed / finished    409,356 / 426,994 um2   411,546 / 436,060 um2
Wire length (sign-off)              2.100 m                 2.579 m
Setup, func slow (sign-off)         +0.938 ns               +0.734 ns
Hold (sign-off)                     +0.124 ns               +0.117 ns
Flat setup, every mode and corner   0.00 ns (latches        0.00 ns (latches
                                    borrow)                 borrow)
Flat hold, func slow / fast         +0.196 / +0.061 ns      +0.196 / +0.061 ns
Flat hold, shift slow / fast        +0.167 / +0.061 ns      +0.196 / +0.061 ns
Scan shift, 8 chains                pass                    pass
Global route overflow               1 track on 1 edge       301 tracks on 277
                                                            edges
Router DRC, antenna nets            0, 0                    0, 0
DRC and LVS (sign-off decks)        pass                    pass
clk_core insertion, slow / fast     3.268 / 1.396 ns        4.088 / 1.725 ns
clk_core skew, slow / fast          0.352 / 0.201 ns        0.559 / 0.253 ns
Hold-buffer area                    0.92%                   1.78%
Static IR drop, VDD / VSS           0.057% / 0.051%         0.064% / 0.055%
Power, workload at typical          307.1 mW                308.3 mW
==================================  ======================  ======================

The sign-off of this run reads:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 428 s
   PASS  slack        42 of 42 items passed, 430 s
   PASS  clocks       16 of 16 items passed, 560 s
   figures: die_area_um2=1.4063e+07 core_area_um2=4.3051e+06 cell_area_um2=4.3606e+05 wire_length_um=2.579e+06 power_mw=308.27 period_ns=6.3578 setup_slack_ns=0.73426 hold_slack_ns=0.11713
   SIGNOFF PARTIAL rake_top (not signed off): 15 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults, record

The floorplan check passes 40 items with the outline's area open, and it
fails on a copy of the placed DEF with ``u_carrier3`` turned R180 (4
items) and on one with the notch 300 um deeper (6 items, the notch at
33.1%). The L and the bounding box still miss 7.0 and 8.75 mm2. With this
arrangement they are met only by a partition die of about 845 um height
(doc/floorplan.rst section 9).

The longer die has its price. The clk_core tree is 0.82 ns longer and its
skew of 0.559 ns at the slow corner lies close to the limit of 0.6 ns,
and the hold buffers take 1.78% of the top's cell area against 2%. Both
are likely the cost of the tree's longer trunk along the 6.3 mm spine,
whose skew the hold repair pays for, but neither was traced further.

6. Other checks
===============

The scan shift simulation passed on all eight chains (3,931 to 3,937
flip-flops each), and the four-state run passed on the RTL, synthesized
and finished views (sym_data not judged, as in run 09). The finished
netlist was proved equal to the RTL with scan held off
(``make equivalence-final-rake_top``), and the early run on the placement
(``make early-rake_top``) passed its three checks.

The GDS was merged (``make gds-rake_top``) and the sign-off's decks ran
on it (``--only drc,lvs``, build/so_decks), with the partition as a black
box whose own run 09 passed both:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 785 s
   PASS  drc          3 of 3 items passed, 2066 s

The function, logic and project groups of the sign-off (the gate-level
runs among them) were not run on this layout, nor was the IR-drop sum. runs/signoff.csv still holds the
figures of run 09, so the record check of the next full run, which
rewrites it, will differ on the die area and wire length.
