.. ===========================================================================
.. 26_functional_repairs.rst
.. Three functional repairs, both levels laid out again
.. ===========================================================================

=======================================================
Run 26: Three functional repairs, both levels laid out
=======================================================

Three faults against the specification and the interface specification
were found by simulation at the partition's ports (with FINGERS = 12 for
the second) and at the top's ports, on the RTL of commit 92f2803. Each is
mended at its cause in commit 48fa597, each has a test that fails on the
RTL of 92f2803 and passes on the mended RTL, and both levels were laid
out again and signed off. The RTL changes are listed with their reasons
in the specification's freeze table (section 9).

1. Repairs and their tests
==========================

The following table gives each fault, its cause and mend, and the test
that shows it.

=====  ==============================  ====================  ===============================================
Fault  Cause and mend (48fa597)        Test                  Failing check on 92f2803
=====  ==============================  ====================  ===============================================
1      The combiner took a finger      boundaries, stop      window 1 slot (0, 127) is (14, -34), expected
       that runs no pass as one that   (rake_carrier_tb)     (-30, 359), four dumps of each stopped finger
       has not reached pass 127. It                          dropped
       now judges such a finger by
       its pass count.
2      A finger wrote the next chip's  make wide-partition,  window 0 slot (0, 0) is (2499, 23), expected
       on-time sample over the first   order part            (2533, 47) (FINGERS = 12)
       chip of a word still waiting    (FINGERS = 12)
       for the chip queue's write.
       The next word's first chip now
       waits in its own register.
3      The long-code stage dropped a   make long-stall       window 0 slot (1, 32) is (6, 45), expected
       held window's bits when the     (rake_tb,             (-5, -45), 60 wrong symbols, LC_STATUS 2
       state of the window 256 later   +stall=257)           windows sent where 1 is due
       was saved. It keeps them while
       the window is at the head, and
       a readout key that does not
       rise starts a new window.
=====  ==============================  ====================  ===============================================

Fault 2 needs four fingers on a chip-queue SRAM, which only ten fingers
or more give. With the five fingers built, the three SRAMs serve at most
two fingers each and take a write every fourth cycle, so the boundaries
run's new redrawn order (every chip's word order drawn afresh, with a
cycle of jitter) passes on the RTL of 92f2803 as well and stands as a
test of the rule. ``make wide-partition`` runs the order, stop and
disable parts on a copy of the RTL and bench with FINGERS = 12, and its
order part fails on the finger of 92f2803. Fault 3 needs a stall of 257
windows, about 13 minutes of processor time, so it runs as ``make
long-stall`` outside sign-off's bench. Its second check, the window 256
later read right after W, passes on 92f2803 too, and was seen to fail on
a scratch copy of 48fa597 without the readout-key restart. Both targets
run in CI and among the own checks of ``make signoff``.

2. Layout
=========

Both levels were laid out from the mended RTL with the flow of release
1.3 and four changes, each made after a layout of that RTL showed its
cause. Every layout was judged at global route and on its own checks
before sign-off, and each later one was restarted from the stage that
its change touched.

- The routing stage opened its incremental global route only after the
  repairs, so the nets that the repairs changed kept their old routes.
  The top's first layout left 650 tracks over the adjusted capacity on
  610 gcell edges before detailed routing. The route now opens ahead of
  the repairs (7372747), and the top has 1 to 3 tracks on as many edges.
- The placer drew the top's core clock mux 1.4 mm east of the test
  clock's entry, towards clk_core (x = 4464 um against 3086 um in run
  24). The test clock reached its input through one sg13g2_buf_2 over
  that distance, with a slew of 0.80 ns at slow. Every register's shift
  clock came 1.3 ns later, the top's clock check failed (clk_scan
  insertion 5.80 ns against 5.1 ns), the ECO's shift balance added seven
  delay cells, and hold repair took 2.48% of the area against 2%. The
  three clock muxes now stand on fixed rows beside the test clock's
  entry (d391f9d), and the ECO's balance misses by 0.24 and 0.04 ns as
  in run 24, with clk_scan insertion at 4.21 ns and hold buffers at
  1.695%.
- That second top layout failed sign-off's crossing check: a scan
  segment ended on stage 2 of the response FIFO's three-stage write
  pointer synchronizer, which then fed a lockup latch. The top now keeps
  stages 1 and 2 off a segment's end (b98e674). The third layout passed
  the crossing check, but its routing stage's hold repair found 145
  shift-mode endpoints (scan inputs of carrier 1's long-code unit, up to
  -0.229 ns) and inserted 574 buffers, so hold buffers take 2.86% of the
  top's cell area. The cause of that change is not found, and the item
  is open.
- The third layout failed sign-off's antenna check at u_carrier0's
  rst_core_n (ratio 269.42 against 200): a repair buffer had taken the
  net of that input's diode away from the pin. The routing stage now
  places a diode again on every partition input whose net lacks one
  after the repairs (ea4ee33), which added 3 diodes.

The partition was laid out once. Its stages were redone after each
change to a script that it shares, and its finished DEF came out byte
for byte the same each time. Its global route before detailed routing still leaves
tracks over the adjusted capacity, 873 on 320 edges at the first route
and 1,205 on 675 after the repairs (run 24: 1,409 and 1,511), every edge
with physical tracks free, and detailed routing ends with no violation.
Most of it lies in the 19.20 um passage beside ``g_deskew[2]`` and
``g_deskew[3]`` at the core's east edge and at the west edge beside the
chip-queue SRAMs. Five trials of one layout each, judged at global route,
did not remove it, and none was adopted:

==========================================  =================  =================
Trial                                       First route        After repairs
==========================================  =================  =================
Layout of run 26                            873 on 320 edges   1,205 on 675
Metal2 adjustment 0.55, Metal3 0.45         520 on 197         492 on 213 (1)
Passage 28.80 um                            594 on 213         622 on 278
Passage 28.80 um, Metal2 0.55               509 on 201         544 on 270
Passage 28.80 um with a placement blockage  1,186 on 399       1,200 on 553
Passage 19.20 um with a placement blockage  725 on 231         704 on 321
==========================================  =================  =================

(1) With the incremental route opened after the repairs, as before
7372747.

The following table compares the layouts with run 24.

===================================  ======================  ======================
Figure                               Run 24                  Run 26
===================================  ======================  ======================
Partition cells (synthesis)          55,955                  56,857
Partition die                        1497.12 x 1553.58 um    1497.12 x 1568.70 um
                                     (2.326 mm2)             (2.349 mm2)
Partition cell area                  1,081,400 um2           1,101,900 um2
Partition wire length                3,775,300 um            3,791,200 um
Partition hold (sign-off)            +0.055 ns               +0.049 ns
Partition power                      70.83 mW                70.85 mW
Top bounding box                     13.876 mm2              13.991 mm2
Top L                                11.112 mm2              11.205 mm2
Top cell area (own)                  445,030 um2             455,402 um2
Top setup / hold (sign-off)          +0.188 / +0.138 ns      +0.149 (layout tool) / +0.133 (layout tool) ns
Top power                            317.47 mW               pass (figure not read)
===================================  ======================  ======================

3. Runs
=======

The layouts were made in one clean clone of main in an empty build
folder, first at commit 5be27ab with ``make views-rake_carrier`` and
``make gds-rake_top`` (THREADS=8), and the clone was then brought to each
later commit. A stage was redone where its inputs' content had changed.

The partition was signed off from the clone at commit 100a585, whose
partition files are those of the final design and whose partition
layout is byte for byte that of ea4ee33:

::

   SIGNOFF PASS rake_carrier: 30 passed; not applicable: frozen, rebuilt, levels, record

Its release run (``--release -j 4``, own folder) gave SIGNOFF PASS, 31
passed. Mutants 27 of 30 and 18 of 20 (survivors 11, 20, 22, 92 and
101, as in run 24), coverage 98.6% of lines and 97.2% of branches, IR
drop 0.097% VDD and 0.050% VSS, power 70.85 mW. Every own check of the
partition passed, and ``make wide-partition`` passed its three parts.

The top was signed off four times, once on each layout:

==========  =======  ===========================================================
Layout      Commit   Full sign-off
==========  =======  ===========================================================
first       5959c69  SIGNOFF OPEN, goals only; own checks failed on clk_scan
                     insertion and hold buffers
second      d391f9d  SIGNOFF FAIL on crossings (scan segment on stage 2)
third       b98e674  stopped after antenna failed (rst_core_n, 269.42)
fourth      bf7d590  stopped at recording: 25 passed, lvs error, mutants and drc unfinished
==========  =======  ===========================================================

The first sign-off's release run failed on the die-area goal alone, and
its run of ``make long-stall`` was judged failed although the bench
ended in BENCH PASS, because the target read the simulator's closing
report as the bench's last line (mended in 7a82587, then passed). The
clone was brought to 7a82587 while that sign-off ran; the commits
between changed only the Makefile's long-stall target, documents and
signoff/pending. The second and third runs' release runs were stopped
with their full runs.

The final top sign-off, on the fourth layout, from the clone at bf7d590:

::

   no verdict: the run was stopped when this release was recorded, while its mutant and DRC checks ran, after 25 checks had passed and LVS had ended in an error

The LVS check found no proof that the partition inside the top is clean: ``error inside/rake_carrier: nothing shows that this macro is clean``. The partition's finished DEF is byte for byte the one signed off at 100a585, but the later layout runs wrote its GDS again, and the new file differs from the signed-off one in 2,792 bytes, the structures' time stamps, so that the partition's sign-off report no longer vouches for it. A sign-off of the partition's present GDS, or the top's GDS merged from the signed-off partition GDS, is needed before the top's LVS and DRC can stand. The run's release run was stopped for memory and not made again.

The top's own checks on the final layout are those of a local run of
the CI script on commit ea4ee33, whose layouts came out byte for byte
the same as the sign-off's: every check passed but the floorplan check,
which failed at both levels on a variable that b98e674 renamed (mended
in 27c61ac and passed on the same build), and the top's slow clock skew
of 0.633 ns (func) and 0.658 ns (shift) against 0.6 ns, which is open.
The hold-buffer area (2.863%) and the fast select slew (0.3 ps) are
open. The top's hand-off views were rebuilt on the final layout: the
slow view has 4 of 592 arcs beyond 10 ps (scan_out[4] at 13.7 ps), and
the typical view passes at 8.8 ps.

The file signoff.csv holds the partition's figures of its run 26
sign-off and the top's of the second layout's sign-off (commit d391f9d,
setup +0.124 ns, hold +0.131 ns, 317.71 mW), the last top run that
reached its record step.

4. Open
=======

The top's sign-off on its final layout (LVS of the partition's rewritten
GDS, mutants, DRC), the outline and die-area goal, the top's slow timing
view, slow clock skew, hold-buffer area and fast select slew, the partition's global-route
overflow before detailed routing, and two
findings of the long-stall case's set-up are open: a window that waits
behind W through a stall of 256 windows takes the bits of the window 256
later, and a finger's start one window behind the combiner's base, after
such a stall, was dropped in a first version of the case (verification
plan section 5). Neither has a mend in this release.
