.. ===========================================================================
.. 27_lap_repairs.rst
.. Idle restarts, index laps and the top's clock balance
.. ===========================================================================

=====================================================================
Run 27: Idle restarts, laps of the window index, the top's clock tree
=====================================================================

Two faults against the specification were found at the partition's and
the top's ports on the RTL of release 1.4 (commit ddefa37), both from the
8-bit window index meeting output stalls of 128 windows or more. Each is
mended at its cause and has a test that fails on release 1.4 and passes
on the mended RTL. Run 26's top layout had also left its skew, hold
buffers, slow view and fast select slew open and its sign-off without a
verdict. Both levels were laid out again from one clean clone and signed
off. The RTL changes are listed in the specification's freeze table
(section 9).

1. Repairs and their tests
==========================

The following table gives each fault, its cause and mend, and the test
that shows it.

=====  ==============================  ====================  ===============================================
Fault  Cause and mend                  Test                  Failing check on release 1.4
=====  ==============================  ====================  ===============================================
1      The combiner ordered a start    stalls, idle part     C_COUNTS overruns at the release: 0 where 1
       by its 8-bit distance from the  (rake_carrier_tb)     is due; then windows X + 132 and X + 133 with
       base. After 128 windows or                            512 of 512 symbols missing, 2 windows drained
       more with the finger off the                          where 4 are due
       restarted finger's window read
       as behind the base and every
       later window was dropped. A
       start after a time with no
       finger busy now counts as two
       windows or more after every
       window held, and the discards
       from before that time are
       dropped (5c2e4b4, 410ccc6).
2      The long-code stage told        make long-stall,      held: carrier 0 window 2 slot (0, 11) is
       windows apart by the 8-bit      held and idle runs    (-12, -9), expected (12, 9), 82 wrong symbols
       index alone, so a state saved   (rake_tb)             of W + 1; idle: window 257 slot (2, 0) is
       a lap later served the window                         (56, 23), expected (-56, -23), 68 wrong
       behind a held one, and a                              symbols of W + 256
       window 256 after a held one
       took its bits. States saved
       once the count comes round to
       the last started window's
       index are marked and serve no
       window, and a held window on
       an idle partition hands later
       symbols of its index to a new
       window (5a7b77f, ffffce3).
=====  ==============================  ====================  ===============================================

The first combiner mend (5c2e4b4) left a variant open, a window w + 2
discarded before the idle and placed when w retired during a short rise
of sym_ready, which then waited a lap for a finger that read as behind
it. 410ccc6 drops such discards. The first long-code mend (5a7b77f)
marked the lap only while a word of the window was at the head. A
scratch bench of the stage alone showed W + 2 taking the bits of W + 258
when W + 1's readout gap fell on the lap save, and a restarted window
taking the bits of the window 256 later. ffffce3 takes the lap at every
save of the last started window's index while the partition offers
symbols. The limits that remain are listed in the verification plan
(section 5): a window with the held index directly behind held symbols
that still wait at the partition's port, sparse tables that queue more
than two windows behind a held one, and the double count of a window
whose readout resumes after a gap. The idle part of the stalls run makes
the partition's bench take 53 s in all in sign-off, against 34 s in run
26 and the 40 s guidance.

2. Layout
=========

The top's clock tree balanced its registers against each partition's
clock pin plus the latest internal arrival of the partition's timing
view, so every top register came after every partition register (run 26:
3.90 to 4.10 ns against 3.47 to 3.92 ns at slow). Skew was 0.633 ns, and
hold repair padded every path out of a partition into the bridge and the
long-code units. The hold buffers of run 26 lay by sink as in the
following table (its final layout, by the first register or port behind
each buffer chain).

=========================  =======  =========
Sinks                      Buffers  um2
=========================  =======  =========
u_bridge                   322      4,529
g_longcode (data)          216      3,087
u_ingress                  146      1,526
g_longcode (scan input)    82       1,163
u_host_link                70       809
=========================  =======  =========

Four flow changes followed. The first three were tried on run 26's
partition views before this run:

- A delay cell (``sg13g2_dlygate4sd1_1``) now stands ahead of each
  partition's clock pin, added at the clock tree stage until the pin
  arrives at the top registers' mean less the partition registers' mean
  behind their pin (9e404a9, with the partition's figure of 1.631 ns in
  7684f18). On run 26's partition views the top's skew fell to 0.458 ns
  and its hold buffers to 1.397%.
- The foot that closes the L held no cells, and the edge margin equalled
  the partition halo although no row lies between partition and die edge
  either way. Foot 200 to 60 um and edge margin 10 to 5.28 um take the L
  from 11.205 to 11.097 mm2 (9e404a9).
- Each clock mux select is driven by two ``sg13g2_buf_16`` in series.
  With one, fed from the chain with a slew of 39 ps, the sample mux's
  select was 0.6 ps slower than its clock input at the fast corner
  (3139253).
- With the first combiner mend the partition synthesized to 1,001,979
  um2 of cells with scan flip-flops, which the 62% rule rounds to 414
  rows and a die of 2.354 mm2, over the goal. The core was held at 413
  rows (2f83499) until 410ccc6 brought the netlist to 996,755 um2, which
  gives 413 rows by the rule, and the override was taken out (d78bc26).

The following table compares the layouts with run 26.

===================================  ======================  ======================
Figure                               Run 26                  Run 27
===================================  ======================  ======================
Partition cells (synthesis)          56,857                  56,617
Partition die                        1497.12 x 1568.70 um    1497.12 x 1568.70 um
                                     (2.349 mm2)             (2.349 mm2)
Partition cell area                  1,101,900 um2           1,097,612 um2
Partition global route, first and    873 on 320 edges,       1,166 on 338 edges,
after repairs (tracks over)          1,205 on 675            1,164 on 498
Partition hold (sign-off)            +0.049 ns               +0.030 ns
Partition skew, slow                 0.377 ns                0.236 ns
Partition power                      70.85 mW                71.36 mW
Top bounding box                     13.991 mm2              13.854 mm2
Top L                                11.205 mm2              11.097 mm2
Top clk_core skew, slow (own)        0.633 ns                0.366 ns
Top clk_scan skew, slow (own)        0.658 ns                0.366 ns
Top insertion, func / shift (own)    4.31 / 4.39 ns          4.24 / 4.47 ns
Top hold buffers (own)               2.863%                  1.877%
Top slow view, arcs over 10 ps       4, up to 13.7 ps        2, up to 11.3 ps
Sample mux select at fast (own)      0.3 ps over its clock   0.1 ps under it
Top setup / hold (sign-off)          no verdict              +0.101 / +0.131 ns
===================================  ======================  ======================

3. Runs
=======

The layouts were made in one clean clone of main in an empty build
folder with ``make route``, ``make gds-LEVEL`` and the own checks
(THREADS=8 for the layouts). A first layout at commit ee1e3aa, on the
combiner of 5c2e4b4, was signed off until the second combiner mend
landed, and its partition sign-off and release runs were stopped then.
The clone was brought to d78bc26 and both levels were laid out again.

The partition was signed off from the clone at commit d78bc26:

::

   SIGNOFF PASS rake_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Its release run (``--release -j 4``, own folder) gave SIGNOFF PASS, 30
passed. Both judged the lock check not applicable, because the clone
stood where no locked limits lay beside it; the lock check alone, from a
second clone that has them, passed (``LOCK PASS``, 0 of 2 locked files
missing or changed). Mutants 27 of 30 and 18 of 20 (survivors 11, 20,
22, 93 and 102, the sites of run 26's survivors), coverage 98.5% of lines
and 97.1% of branches, IR drop 0.066% VDD and 0.058% VSS, power 71.36 mW.
The partition's bench runs took 53 s in all, which the command notes as
over 40 s. Every own check of the partition passed.

The top was signed off from the second clone at commit a30d012,
whose design files are those of d78bc26, on the same build folder:

::

   SIGNOFF OPEN rake_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record

The goal that is open is the die area, 13.854 mm2 against 8.75 mm2,
which follows the outline (signoff/pending). LVS found the partition's
GDS inside the top to be the one its sign-off vouches for (``levels``:
the partition's report says PASS; ``lvs``: 0 macros differ from their
own GDS files, 0 opens, 0 shorts), and DRC ran its 862 rules with no
marker. Setup +0.101 ns and hold +0.131 ns, mutants 28 of 30 and 16 of 20
(survivors 4, 29, 90, 95, 98 and 100), coverage 97.2% of lines and 96.0%
of branches, IR drop 0.140% VDD and 0.153% VSS, power 320.25 mW. Survivor
4 sits in the long-code stage's lap marks, which only the long-stall runs
reach. ``make ir-sum`` gave 0.210% on each rail. The release run (``--release -j 3``, own folder) gave
``SIGNOFF FAIL rake_top (not signed off): 31 passed; failed: goals``,
since a release may leave nothing open, with every planted fault (5 of 5)
caught. A first release run, started beside the full run, was stopped
when the CI script was started, for memory, and made again after the
partition's release run had ended.

Every own check of the top passed but the view check at slow (2 arcs
beyond 10 ps, open in signoff/pending) and the floorplan check's
outline (open). The CI script ran on commit 92b38d3 in a third
clean clone beside the top's sign-off, with an empty environment:
it ended with exit status 0 after 46 minutes.

4. Open
=======

The outline and the top's die-area goal, the top's slow timing view,
and the partition's global-route overflow before detailed routing are
open. The long-code stage cannot tell a window with a held window's
index directly behind it from the rest of that window while the held
window's symbols still wait at the partition's port, and sparse tables
can queue more windows behind a held one than its lap marking covers.
These and the variants that no run of the project reaches are listed in
the verification plan (section 5).
