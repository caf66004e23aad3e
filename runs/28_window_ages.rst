.. ===========================================================================
.. 28_window_ages.rst
.. Window ages, first words and both levels laid out again
.. ===========================================================================

==============================================================
Run 28: Window ages and first words in place of index laps
==============================================================

Three faults against the specification were found on the RTL of release
1.5 (commit 6311c22). A finger enabled again after an idle time with its
delay moved later lost its first window, the long-code stage still told
windows apart by 8 bits of their index after an output stall of a lap,
and LC_STATUS counted a window twice when its own state was saved in a
gap of its readout. Each is mended at its cause and has a test that fails
on release 1.5 and passes on the mended RTL. Both levels were laid out
again from one clean clone and signed off. The RTL changes are listed in
the specification's freeze table (section 9).

1. Repairs and their tests
==========================

The following table gives each fault, its cause and mend, and the test
that shows it.

=====  ==============================  ====================  ===============================================
Fault  Cause and mend                  Test                  Failing check on release 1.5
=====  ==============================  ====================  ===============================================
1      The combiner took every start   stalls, restart part  windows -114 to -114 (index 142): 512 of 512
       after a time with no finger     (rake_carrier_tb),    symbols missing; C_COUNTS overruns read 1,
       busy as w + 2 or later, which   D raised 229 and 170  due 0; F_COUNTS dropped dumps read 512, due 0
       a timing change in that time    chips
       breaks. Each window slot now
       counts its age in windows, and
       a start's distance is the one
       value within 128 windows of
       that age that agrees with the
       8-bit indices (860ebeb,
       ff98be1, 5c11e40).
2      The long-code stage matched a   make long-stall, lap  carrier 1 window 262 slot (0, 0) is (519, 37),
       window to a saved state by its  run (rake_tb)         expected (-519, -37); 351 wrong symbols; every
       8-bit index and found window                          carrier's LC_STATUS 7 sent and 3 without bits,
       boundaries by index and key                           7 and 2 due
       order. The partition's symbol
       word now carries a first-word
       flag and the window's age; a
       window starts only at a first
       word, and one 8 units of 16
       windows old or more finds no
       state (f38bda2, 0834d18).
3      A save of the window's own      longcode run,         carrier 2: 5 windows sent without their
       index in a gap of its readout   carrier 2 (rake_tb)   long-code bits, expected 3
       was taken as a lap save. Mended
       with fault 2: no save ends a
       window any more.
=====  ==============================  ====================  ===============================================

The first combiner mend (860ebeb) gave each finger's start three lap
bits from the carrier's chip count less the finger's delay. That put two
fingers whose delays lie either side of D = 0 a lap apart, so a start by
one of them against a window held for 32 windows or more would have been
judged a lap off. It was replaced before any layout (5c11e40): the
combiner needs no lap from the fingers, since a finger whose delay lies
within half the short-PN period of the held window's fingers starts
within 128 windows of the window's age. A timing change of 16,384 chips
or more is taken the other way round the period, which the verification
plan lists (section 5). The first form also placed a discarded window
with the age of an older one, which a stall of 257 windows showed as a
lost window after the release (ff98be1).

2. Layout
=========

The symbol word's five new bits and the combiner's window ages add 1,001
cells to the partition's netlist (57,618 against 56,617) and 12,119 um2
of cells with scan flip-flops counted (1,008,874 against 996,755 um2 at
floorplan). The floorplan rule
at 62% then gives 416 rows and a die of 2.366 mm2, over the partition's
die-area goal, so the core is held at 413 rows as in release 1.5
(``CORE_HEIGHT``, 4e38947), with the rows 62.7% full. The partition's
die, and with it the top's outline, are those of run 27.

The fuller rows cost routing resources. The global router left 2,446
tracks over the adjusted capacity on 1,209 gcell edges at its first
route and 2,129 on 959 after the routing stage's repairs, against 1,166
on 338 and 1,164 on 498 in run 27, every edge with physical tracks free.
Detailed routing ended with no violation and the partition met timing
(setup 0.000 ns with the latches' borrow, hold +0.074 ns at sign-off).
The partition's own clock skew rose from 0.236 to 0.380 ns at slow, with
a few late registers (arrivals 1.486 to 1.866 ns behind the pin, mean
1.587 ns).

The top's first layout on this partition (commit 4e38947) delayed each
partition's clock pin to the top registers' mean less the partition's
register mean of run 27 (1.631 ns). One delay cell did it at three
partitions and two at ``u_carrier2``, whose registers then came 0.13 ns
after the others', and the top's flat clk_core skew at slow was 0.707 ns
against 0.6 (``clocks-rake_top``, the only own check that failed; its
sign-off, which measures skew without the partitions' registers, ended
SIGNOFF OPEN on the die-area goal alone). The target is now the centre
of the partition's earliest and latest arrival (1.676 ns,
``PARTITION_REGISTER_ARRIVAL``, f083841), which takes one cell at every
partition, and the top was laid out again from its floorplan on the same
partition.

The following table compares the layouts with run 27.

===================================  ======================  ======================
Figure                               Run 27                  Run 28
===================================  ======================  ======================
Partition cells (synthesis)          56,617                  57,618
Partition die                        1497.12 x 1568.70 um    1497.12 x 1568.70 um
                                     (2.349 mm2)             (2.349 mm2)
Partition rows full at floorplan     62.0%                   62.7% (413 rows held)
Partition cell area                  1,097,612 um2           1,103,219 um2
Partition global route, first and    1,166 on 338 edges,     2,446 on 1,209 edges,
after repairs (tracks over)          1,164 on 498            2,129 on 959
Partition hold (sign-off)            +0.030 ns               +0.074 ns
Partition skew, slow                 0.236 ns                0.380 ns
Partition power                      71.36 mW                72.32 mW
Top bounding box                     13.854 mm2              13.854 mm2
Top L                                11.097 mm2              11.097 mm2
Top clk_core skew, slow (own)        0.366 ns                0.707 ns first layout,
                                                             0.558 ns final
Top insertion, func (own)            4.24 ns                 4.43 ns final
Top hold buffers (own)               1.877%                  1.824% final
Top setup / hold (sign-off)          +0.101 / +0.131 ns      +0.066 / +0.135 ns final
Top electrical (sign-off)            pass                    1 pin at 302.1 fF
                                                             against 300, final
===================================  ======================  ======================

3. Runs
=======

The layouts were made in one clean clone of main at commit 4e38947 in an
empty build folder with ``make route`` and ``make gds-LEVEL`` (THREADS=8
for the layouts, THREADS=4 for the top's first layout to GDS). The
partition was signed off from that clone:

::

   SIGNOFF PASS rake_carrier: 30 passed; not applicable: frozen, rebuilt, levels, record

Its release run (``--release -j 4``, own folder) gave ``SIGNOFF PASS
rake_carrier: 31 passed``. Mutants 26 of 30 and 18 of 20 (survivors 11,
19, 21, 31, 92 and 101, verification plan section 7), coverage 98.6% of
lines and 97.2% of branches, IR drop 1.06 mV VDD and 1.10 mV VSS (0.088%
and 0.092%), power 72.32 mW. The bench runs took 55 s in all. Every own
check of the partition passed, and its views passed the view check at
every corner (774 arcs, worst 3.2 ps).

The top's first layout (commit 4e38947) was signed off from a second
clone on the same build folder and gave ``SIGNOFF OPEN rake_top (not
signed off): 30 passed; open: goals``, with setup +0.276 ns, hold +0.144
ns and 323.94 mW. Its own clock check failed (skew 0.707 ns). The top was
laid out again at commit f083841 from its floorplan on the same
partition. The flow's change of the clock tree script restamped the
partition's clock tree stage, which was run again and gave a database
byte for byte equal to the first (the routing stage's stamp of its input
did not change). Its ECO stage was stopped before it wrote a database,
and the partition's routed and finished files were not touched. The final top layout gave:

::

   SIGNOFF FAIL rake_top (not signed off): 29 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, record
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer1598/Y 302.1 fF (at most 300)

LVS and levels pass against the signed-off partition GDS, DRC passes,
mutants 28 of 30 and 16 of 20 (survivors 24, 29, 90, 95, 98 and 100),
coverage 98.2% of lines and 96.7% of branches, IR drop 1.87 mV VDD and
1.85 mV VSS, setup +0.066 ns, hold +0.135 ns, 323.91 mW. ``make ir-sum``
gave 0.250% VDD and 0.240% VSS. Of the top's own checks on the final
layout, the floorplan (outline open), route, clock (skew 0.558 ns in
func and shift at slow) and hold-buffer (1.824%) checks passed. The long-stall runs (held, idle and
lap) and the skewed-reset run, which depend on the RTL alone, passed in
this run. Flat timing of the final layout (both modes and corners), the
equivalence, scan and four-state checks and the hand-off views' check
then passed as well. The top's views pass at every corner (592 arcs,
worst 6.0 ps at slow), so the slow-view miss of runs 24 to 27 is gone.
The CI script was started three times on clean clones. The runs on
commits 0e52209 and f083841 were stopped before their end, the first
because its top clock check would fail and the second to give the
machine to the top's checks. The run on commit 41fc25e had not ended
when the run was closed, so no CI result of this run is on record here.

4. Open
=======

The top's capacitance item (one net 0.7% over, which the flow's own
extraction does not see) is open for an ECO on the routed database. The
outline and the top's die-area goal and the partition's global-route overflow
before detailed routing, now about twice run 27's, are open. The
partition's new mutant survivors 19, 21, 31 and 101 have no test yet,
and the bench times stay over the 40 s guidance. The combiner takes a
timing change of half the short-PN period or more the other way round,
and the other limits are listed in the verification plan (section 5).
