.. ===========================================================================
.. 14_handoff_views.rst
.. Hand-off views of both levels and their timing check
.. ===========================================================================

=========================================
Run 14: Hand-off views and their check
=========================================

The hand-off views of both levels were built with ``make handoff`` (commit
075d1b3) from the finished databases of run 09, and every Liberty view
was checked against flat timing with ``make check-views`` (commit
cb49587). The top's views missed the check on three hold arcs. After the
view sessions were set to time gate inputs one at a time (commit d24d4f6),
``make handoff`` wrote the views again and every view passed. The
databases were copied from run 09. Their content stamps named another
build folder, so make ran the layout stages once more, and the finished
databases, netlists and SPEF files came out byte for byte those of run
09.

1. Views
========

Both levels got every view. The top's GDS holds the partition's cell
(663,773 instances) placed four times, merged from the partition's own
GDS, so it needs no further merge. The written SDC files were read back
into the finished databases without an error, and gave the slack of run 09
(top, functional mode, slow corner: setup +0.94 ns, hold +0.42 ns).

==================================  =================  =================
View                                rake_carrier       rake_top
==================================  =================  =================
GDS                                 77.3 MB            121.3 MB
Abstract LEF                        86.7 kB            84.8 kB
Netlist                             10.9 MB            9.0 MB
Liberty, slow / typical / fast      609 / 611 / 612    475 / 488 / 480
                                    kB                 kB
SPEF, each corner                   105 MB             40.7 MB
SDC, func / shift                   89.7 / 89.5 kB     479 / 69.5 kB
==================================  =================  =================

2. View check
=============

The check compares each setup, hold and clock-to-output arc with flat
timing of the level's final netlist and SPEF at the view's corner, and
allows 10 ps (doc/floorplan.rst section 7.1). The figures of the last run
(commit d24d4f6) are given in the following table, with the absolute
difference of each arc.

=============  ======  =====  ==========  ==========  ===============================  =======
Level          Corner  Arcs   Worst (ns)  Mean (ns)   Worst arc                        Outside
=============  ======  =====  ==========  ==========  ===============================  =======
rake_carrier   slow    754    0.0030      0.0004      sym_data[26] output early fall   0
rake_carrier   typ     754    0.0018      0.0003      sym_data[26] output early rise   0
rake_carrier   fast    754    0.0013      0.0002      sts_data[31] output early rise   0
rake_top       slow    592    0.0091      0.0024      sym_ready hold rise              0
rake_top       typ     592    0.0083      0.0024      scan_out[1] output late rise     0
rake_top       fast    592    0.0033      0.0010      scan_out[1] output late rise     0
=============  ======  =====  ==========  ==========  ===============================  =======

Every registered port had its arcs at both levels. At the top, the seven
setup arcs of the reset inputs were not compared, since those paths end at
the reset pins of synchronizers under a maximum-delay bound. The top's
worst arcs at the slow corner are close to the tolerance, and all come
from the clk_core clock mux (``u_core_clock_mux.u_mux``, sg13g2_mux2_2).
Its output slew is 0.0804 ns in the layout tool and 0.0955 ns in OpenSTA,
so the view's clk_core registers are clocked about 9 ps early, and the
view asks that much less hold of sym_ready than flat timing does:

.. code-block:: text

   sym_ready        clk_core   hold          rise      2.2744     2.2835    -0.0091
   sym_ready        clk_core   hold          fall      2.1438     2.1524    -0.0087
   sym_data[4]      clk_core   output_late   fall      4.7932     4.8018    -0.0085

3. The top's first misses
=========================

The first views of the top missed the check on the hold arcs of
smp_data[45] and host_out_ready. The same paths were timed by the layout
tool in the session that writes the view and by OpenSTA, with the
partitions both as views and flat. OpenSTA gave the same slack either way
(+0.6886 ns for smp_data[45]), so the partitions' views were not the
cause. The two tools parted at one sg13g2_a22oi_1 on each path, with
equal input slew and load:

.. code-block:: text

   layout tool  _25283_/Y (sg13g2_a22oi_1)   0.0034  0.0710  0.0758  1.0224 ^
   OpenSTA      _25283_/Y (sg13g2_a22oi_1)   0.0034  0.0836  0.1082  1.0554 ^
   layout tool  _24572_/Y (sg13g2_a22oi_1)   0.0061  0.0878  0.0967  0.7404 v
   OpenSTA      _24572_/Y (sg13g2_a22oi_1)   0.0061  0.0948  0.1258  0.7694 v

For the first of these cells both tools print the same tables and delays
in a delay report (0.1139 and 0.1290 ns for its two B2 fall arcs before
derating). The layout tool times gate inputs that carry one signal as
switching together unless told otherwise, and OpenSTA times them one at a
time. The view sessions now take them one at a time (tools/views.tcl).
The partition's views came out byte for byte the same, and the top's
arcs moved as in the following table.

=============  ======  =========================  =========================
Level          Corner  Before (commit cb49587)    After (commit d24d4f6)
=============  ======  =========================  =========================
rake_top       slow    0.0356 ns, 3 outside       0.0091 ns, 0 outside
rake_top       typ     0.0208 ns, 2 outside       0.0083 ns, 0 outside
rake_top       fast    0.0148 ns, 2 outside       0.0033 ns, 0 outside
=============  ======  =========================  =========================

4. Bad inputs
=============

The check was run on damaged views of the partition's fast corner, with
the results in the following table.

=========================================  ========================================
Input                                      Result
=========================================  ========================================
Hold arc of cfg_data[0] (rise) raised by   fail, 1 arc outside, worst 0.0151 ns
15 ps
Slow view given as the fast one            fail, 752 of 754 outside, worst 2.2906 ns
                                           (sym_valid clock-to-output)
Fast view written with the slow and fast   pass: its port arcs equal the one-corner
corners loaded                             view's, only minimum_period differs
                                           (6.198 ns for 2.505 ns)
Fast view written with driving cells       identical to the view without them
=========================================  ========================================

5. Not checked
==============

The check reads setup, hold and clock-to-output arcs only. The
minimum_period, pulse-width and clock-tree-path groups of the views are
not compared, nor are the LEF and GDS against each other. The views are
of the functional mode, and the shift mode has none. The SDC files were
read back and timed once, at the slow corner.
