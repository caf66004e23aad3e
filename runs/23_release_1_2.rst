.. ===========================================================================
.. 23_release_1_2.rst
.. Boundary nets, test_mode selects and release 1.2
.. ===========================================================================

==========================================================
Run 23: Boundary nets, test_mode selects and release 1.2
==========================================================

Release 1.2 changes what the top hands to chip integration. The RTL and
constraints are those of release 1.1, and the partition's layout is
unchanged. The flow and the checks changed as follows:

- Flat timing of the top reads one stitched SPEF a corner
  (scripts/stitch_spef.py), in which each net that crosses a partition's
  edge holds the top's part and the partition's part, joined at the
  partition pin. Every flat session checks that each boundary net
  carries both parts, and a fault case removes one part (commit a14f512).
- test_mode reaches the three clock mux selects through a buffer chain
  of its own, laid by the clock tree stage once the muxes are placed
  (commit 89f8a05), and flat timing judges the select slews (commit
  4574bd5).
- The region buffer joining is called by each stage script before its
  detailed placement, in place of a wrapper around the layout tool's
  command (commit e78a4b2). The long-code units' registers are found by
  name and their gates by tracing, since the top is synthesized flat.
- The antenna diodes at the partitions' inputs join the region groups in
  front of their partitions (commit aa3b17a), after the first full run
  below.

1. Full runs
============

Release 1.2's full run is the last of five. It is the only one in which
both levels ran from one commit in one empty build folder; the four
before it are given in section 1.2, since what they found changed the
flow and the way the run is made.

1.1 The full run of release 1.2
-------------------------------

Commit cffe941 was cloned afresh beside the locked limits and built into
an empty build folder. Its design is that of commit aa3b17a: cffe941
and the commits between them change only the Makefile's view and CI
rules, .ci/run and the records. The run took the steps of ``make
signoff`` one by one, since the top's DRC needs fewer jobs than the
partition's run (section 1.2), each with ``SIGNOFF_FLAGS=--record``:

.. code-block:: text

   make views-rake_carrier THREADS=14
   make -k -j 3 signoff-rake_carrier gds-rake_top own-checks-rake_carrier THREADS=8
   make -k -j 2 signoff-rake_top own-checks-rake_top THREADS=4
   make ir-sum

The partition was synthesized and laid out in 19 minutes. Its finished
DEF (SHA-256 5ac333a0) and netlist are byte for byte those of run 22,
and its GDS, streamed again, begins bb55b036. The top's wire length
after the ECO is 3,178,392 um, as in the earlier build of aa3b17a
(section 1.2), and its layout picture is byte for byte the one that
runs/ holds. The partition's sign-off took 61 min:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1114 s
   PASS  mutants      2 of 2 items passed, 2149 s
   PASS  drc          3 of 3 items passed, 3660 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 9 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rake_carrier: 30 passed; not applicable: frozen, rebuilt, levels, record

Its mutant check caught 27 of 30 over all modules (1 more proved
equivalent, 1 set aside) and 19 of 20 in control logic, with survivors
11, 21, 24 and 101 as in run 22. The 14 figures that it recorded are
those of run 22, so runs/signoff.csv did not change for the partition.
The partition's own checks all passed.

The top's sign-off then ran alone at four jobs, so that at most four of
the kit's extra-rule DRC decks ran at once, with the partition's release
run (section 2) beside it and a swap file of 40 GB on the machine. No
process was stopped for want of memory. It took 115 min and ended in
SIGNOFF OPEN on the die-area goal alone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  slack        42 of 42 items passed, 832 s
   PASS  lvs          10 of 10 items passed, 1556 s
   PASS  ir           2 of 2 items passed, 3728 s
   PASS  gatesim      24 of 24 items passed, 4328 s
   PASS  drc          3 of 3 items passed, 5971 s
           note: black boxes, not checked inside: rake_carrier (passed in .../build/signoff/rake_carrier/report.json)
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 6744 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.3623e+07 (at most 8.75e+06) [open: the bounding box of the L is 13.62 mm2 ...]
   PASS  faults       1 of 1 items passed, 7 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rake_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record

Its worst setup slack at slow in func is +0.404 ns, from
``g_longcode[0].u_longcode.symbol_data[19]`` to the symbol arbiter, and
its worst hold +0.114 ns. Its mutant check caught 28 of 30 over all
modules (1 more proved equivalent) and 17 of 20 in control logic, and
its coverage is 98.19% of lines (1,467 of 1,494) and 96.82% of branches
(609 of 629). Of the 16 figures that it recorded, five changed against
run 22 in runs/signoff.csv: setup slack 0.118757 to 0.404035 ns, hold
slack 0.120309 to 0.114391 ns, cell area 459,277 to 465,265 um2, wire
length 3.19713e+06 to 3.17839e+06 um and power 312.391 to 312.347 mW.

The make that ran the top's sign-off ran its own checks beside it, in a
second make, as the signoff target does. Both walked the content stamps
of the partition's stages, both wrote
``build/rake_carrier/6_eco.sha.next`` at once, and one of them then
failed to rename it:

.. code-block:: text

   eco of rake_carrier
   mv: cannot stat 'build/rake_carrier/6_eco.sha.next': No such file or directory
   make[1]: *** [Makefile:189: build/rake_carrier/6_eco.sha] Error 1

The other make found the stamp changed and ran the partition's ECO stage
again. Its database came out byte for byte the same (SHA-256 11e04042,
as the finish stage's stamp holds), so the finish stage, the GDS and the
views were not touched, and the partition's sign-off stands. The top's
own checks did not run. Commit 30c3828 gives each make a file of its
own for a stamp's new sums; four makes of one stamp at once then left
one stamp and no other file. The top's own checks were then run at that
commit with ``make -k own-checks-rake_top THREADS=4`` on the same build,
which ran the partition's ECO stage once more, again to the same bytes:

.. code-block:: text

   OPEN outline.area: L 10.903 mm2, bounding box 13.623 mm2, limit 7.0 mm2 (pending)
   40 passed, 0 failed                                (check-floorplan-rake_top)
   PASS route.rake_top.setup_slack_ns: 0.3935 (at least 0.0)
   PASS route.rake_top.hold_slack_ns: 0.0975 (at least 0.0)
   [eqcheck] Verdict: EQUIVALENT (exit 0)             (equivalence-final-rake_top)
   8 passed, 0 failed                                 (scan-rake_top, 8 chains of 3931 to 3937 flops)
   PASS timing.rake_top.func.slow.setup: WNS 0.0000 ns, TNS 0.0000 ns, 0 of 109343 endpoints failing (at least 0 ns)
   PASS timing.rake_top.shift.fast.hold: WNS 0.0438 ns, TNS 0.0000 ns, 0 of 77864 endpoints failing (at least 0 ns)
   PASS timing.rake_top.shift.fast.selects: 0 of 3 pins slower than their clocks, least margin 0.0062 ns at u_sample_clock_mux.u_mux/S (0.0138 against 0.0200)
   18 passed, 0 failed, 0 open                        (clocks-rake_top)
   PASS hold_buffers.rake_top: 1.524 % (7088.9 of 465264.8 um2): 572 hold buffers 6782.2 um2, 21 other delay cells 306.6 um2 (under 2.0 %)

Every own check of the top passed but the outline, which is listed open.
The select slews of section 4, the clock and hold-buffer figures of
section 6 and the worst hold of section 3 at slow and fast come out the
same in this run.

``make ir-sum`` then gave:

.. code-block:: text

   PASS ir_sum.VDD: 0.190% (rake_top 1.550 mV, rake_carrier 0.682 mV; at most 3.0%)
   PASS ir_sum.VSS: 0.180% (rake_top 1.440 mV, rake_carrier 0.713 mV; at most 3.0%)

1.2 Earlier runs
----------------

Commit abf8fe6 was cloned afresh and built into an empty build folder
with ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``. The partition
was synthesized and laid out again, and its finished DEF, netlist and
SPEF are byte for byte those of run 22. Its sign-off passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3743 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rake_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock check was not applicable because that clone stood outside the
folder that holds the locked limits. ``signoff run --only lock`` of the
same level from a clone beside them passed (2 of 2 items), and so did
the lock check of the release run below. The 14 figures that the run
recorded are those of run 22.

The top's sign-off of that run failed on one antenna net, which its own
layout checks had passed, and the run was stopped:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 142 s
           fail nets: 1 nets break an antenna rule: net7363 on Metal2 at u_carrier3/smp_data[30] (ratio 226.23, at most 200.00)

The diode that the route stage places beside each partition input stood
in the row under the region in front of ``u_carrier3``, 130 um from its
pin, because a cell outside a region's group may not stand in it, and
the wire from the pin reached it on Metal2 and Metal3 only. Each such
diode now joins the group of the region in front of its partition, and
that diode stands 15 um from its pin. The fault does not depend on the
rest of this release: run 22's diodes stood in the same rows, and its
routes happened to stay under the ratio.

In the same run the partition's flat timing, clock and latch checks
could not run, since load_flat_design looped over an empty list of
boundary tables at a level without partitions (``couldn't open ""``),
as a local ``.ci/run`` of abf8fe6 showed too. Commit 2ce7f34 mends
the loop. Those checks were run again at that commit on the build of
this run, and all pass.

The top was then built again from commit aa3b17a in the same build
folder, from a clone beside the locked limits. The partition was routed
again there, since the route script had changed, and its finished DEF
came out byte for byte the same. The top was laid out from its route
stage on, since its earlier stages came out the same, and ``make
signoff-rake_top own-checks-rake_top`` ran with ``--record``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 131 s
   PASS  electrical   19 of 19 items passed, 248 s
   PASS  slack        42 of 42 items passed, 254 s
   PASS  bench        18 of 18 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 430 s
   PASS  clocks       16 of 16 items passed, 487 s
   PASS  routing      6 of 6 items passed, 764 s
   PASS  power        5 of 5 items passed, 818 s
   PASS  gatesim      24 of 24 items passed, 865 s
   PASS  ir           2 of 2 items passed, 1288 s
   PASS  mutants      2 of 2 items passed, 2624 s

That run did not reach a verdict. Its DRC check started the kit's six
extra-rule decks at once, each of which grew to 12 to 13.5 GB on the
top's GDS, on a machine of 47 GB without swap, and the kernel stopped
decks for want of memory six times. After more than two hours the run
was left. The top's own checks all passed, and ``make
ir-sum`` gives:

.. code-block:: text

   PASS ir_sum.VDD: 0.190% (rake_top 1.550 mV, rake_carrier 0.682 mV; at most 3.0%)
   PASS ir_sum.VSS: 0.180% (rake_top 1.440 mV, rake_carrier 0.713 mV; at most 3.0%)

The top's full run was made again on the same build at 14 jobs, beside
a local ``.ci/run``. The kernel stopped its decks four times more, and
it failed its LVS check, so it was stopped:

.. code-block:: text

   ERROR lvs          10 of 11 items passed, 1955 s
           error inside/rake_carrier: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The sign-off command takes a hardened partition as clean only where an
earlier run passed DRC and LVS on the same GDS file. The partition's
full run of abf8fe6 had signed off a GDS whose SHA-256 begins 4dc4de9d.
When the partition was routed again at aa3b17a, its GDS was streamed
again from the same finished DEF (SHA-256 5ac333a0 in both), and the
stream differs in its bytes (61e2cdfe), since the writer stamps each
library and cell with the time. The partition's full run was therefore
made again at aa3b17a in the same build, with ``make
signoff-rake_carrier THREADS=8 SIGNOFF_FLAGS=--record``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1774 s
   PASS  mutants      2 of 2 items passed, 2554 s
   PASS  drc          3 of 3 items passed, 4066 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rake_carrier: 30 passed; not applicable: frozen, rebuilt, levels, record

It recorded the same 14 figures as before, so runs/signoff.csv did not
change.

A swap file of 24 GB was then added to the machine, and the top's full
run was made a third time on the same build, alone, with ``make
signoff-rake_top THREADS=4 SIGNOFF_FLAGS=--record``, so that at most
four decks ran at once. After 78 minutes it had passed 26 checks, LVS
among them (10 of 10 items, 1194 s), and its DRC and mutant checks were
still running. The machine then stopped, and the build folder, on the
machine's cache disk, was lost with it; that run's verdict was not
read.
2. Release runs
===============

The partition's release run was made with ``signoff run
signoff/rake_carrier.toml --release -j 6`` from the clone of section
1.1, on its build, into a folder of its own outside build/signoff, once
the partition's full run had recorded. It ran beside the top's full run
for 69 min 34 s and passed every check, with 27 of 30 and 19 of 20
mutants caught by the partition's own testbench (survivors 11, 21, 24
and 101, as in run 22):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 1638 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 1941 s
   PASS  mutants      2 of 2 items passed, 2289 s
   PASS  faults       6 of 6 items passed, 1872 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rake_carrier: 31 passed; not applicable: frozen, rebuilt, levels

A release run of the partition had passed in the same way (31 passed, 87
min 33 s) on the earlier build of aa3b17a, whose GDS began 61e2cdfe
(section 1.2); it is not the release run of this build.

The top's release run was made with ``signoff run signoff/rake_top.toml
--release -j 12`` into a folder of its own, after both full runs and the
partition's release run, with ``make handoff`` beside it for most of its
time. It took 77 min 4 s and failed on the die-area goal alone; its level
check passed on the partition's release report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 780 s
   PASS  lvs          10 of 10 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 1279 s
           note: black boxes, not checked inside: rake_carrier (passed in .../release/rake_carrier/report.json)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1994 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.3623e+07 (at most 8.75e+06) [open: the bounding box of the L is 13.62 mm2 ...]
   PASS  faults       5 of 5 items passed, 2622 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rake_top (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt

Its record check compared the figures that the top's full run had just
recorded.

3. Flat timing
==============

On run 22's layouts, the two-file reading of the SPEF files had lost the
partition's coupling capacitors on the port node of 164 of the 762
boundary nets. The stitched SPEF adds them, as the following table
gives, with the top's parts of all boundary nets beside them.

======  ==================  ====================================  ====================
Corner  Added, all nets     Largest added                         Top parts, all nets
======  ==================  ====================================  ====================
slow    77.44 fF            2.855 fF (u_carrier0/scan_in[6])      89.45 pF
typ     69.77 fF            2.572 fF (u_carrier3/scan_in[6])      80.58 pF
fast    62.09 fF            2.289 fF (u_carrier1/scan_in[6])      71.72 pF
======  ==================  ====================================  ====================

On run 22's layouts flat timing is unchanged by the stitched reading at
every mode and corner, to the picosecond. The least setup slack above 0
and the worst hold of each mode and corner are given in the following
table (setup / hold, ns), with those of run 23's layout. Every setup WNS
is 0.000, where the table latches borrow, and no endpoint fails. Run
23's slow and fast figures come from its own checks, and the typical
ones from ``make timing-flat-rake_top-MODE-typ`` in a build with the
same layouts byte for byte.

======  ======  ==================  ==================  ==================
Mode    Corner  Run 22, two files   Run 22, stitched    Run 23, stitched
======  ======  ==================  ==================  ==================
func    slow    +0.0403 / +0.1328   +0.0403 / +0.1328   +0.0403 / +0.1328
func    typ     +1.7792 / +0.0914   +1.7792 / +0.0914   +1.8480 / +0.0914
func    fast    +2.3807 / +0.0437   +2.3807 / +0.0437   +2.4527 / +0.0437
shift   slow    +11.1013 / +0.1328  +11.1013 / +0.1328  +11.4416 / +0.1328
shift   typ     +14.4049 / +0.0914  +14.4049 / +0.0914  +14.6044 / +0.0914
shift   fast    +16.1745 / +0.0438  +16.1745 / +0.0438  +16.3030 / +0.0438
======  ======  ==================  ==================  ==================

The five worst setup paths at slow in func, below the latch paths that
end at 0.000, are the same before and after, from
``u_carrierN/u_combiner.d_hit_third`` to ``sram_wr_data[9]`` of the same
partition (0.0403 ns in all four partitions) and to ``sram_wr_data[10]``
of ``u_carrier2`` (0.0433 ns). They lie inside the partitions, so run
23's top layout leaves them as they are.

4. Clock mux selects
====================

The select slews at the three clock muxes, from the flat timing check,
are given in the following table (ns) with the least slew at each mux's
clock inputs in the same mode and corner. Run 22's figures were taken by
the same check on its layout with the stitched SPEF, where it fails:

.. code-block:: text

   FAIL timing.rake_top.shift.slow.selects: 2 of 3 pins slower than their clocks, least margin -1.7872 ns at u_host_clock_mux.u_mux/S (1.8282 against 0.0410)
   FAIL timing.rake_top.func.fast.selects: 3 of 3 pins slower than their clocks, least margin -0.5898 ns at u_host_clock_mux.u_mux/S (0.6606 against 0.0709)

============================  ====================  =========================
Pin or figure                 Run 22, slow / fast   Run 23, slow / typ / fast
============================  ====================  =========================
u_host_clock_mux.u_mux/S      1.828 / 0.661         0.033 / 0.021 / 0.014
u_sample_clock_mux.u_mux/S    0.623 / 0.230         0.032 / 0.020 / 0.014
u_core_clock_mux.u_mux/S      0.357 / 0.125         0.034 / 0.022 / 0.015
Least clock input, func       not run / 0.058       0.104 / 0.074 / 0.053
Least clock input, shift      0.041 / not run       0.047 / 0.030 / 0.020
Least margin                  -1.787 / -0.590       +0.016 / +0.010 / +0.006
============================  ====================  =========================

The least margin of run 23 is that of the sample mux in shift, whose
clk_scan input follows the delay cells of the shift balance. The chain
has 12 cells: a root beside the port buffer, eight ``sg13g2_buf_4`` along
y = 523.3 um and three ``sg13g2_buf_8`` leaves, each within 23 um of its
select pin.

5. Timing views
===============

``make handoff THREADS=8`` built and checked both levels' views on the
build of section 1.1, after the release runs. The partition's views
pass at every corner (754 arcs; worst 3.5 ps at slow, 2.3 ps at typ, 1.5
ps at fast). The top's give, as in an earlier build of the same
layouts:

.. code-block:: text

   OPEN views.rake_top.slow.arcs: 592 arcs, worst 0.0103 ns (scan_out[6] output_late rise), mean 0.0013 ns, 1 outside (within 0.010 ns)
   PASS views.rake_top.typ.arcs: 592 arcs, worst 0.0062 ns (scan_out[5] output_late rise), mean 0.0011 ns, 0 outside (within 0.010 ns)
   PASS views.rake_top.fast.arcs: 592 arcs, worst 0.0016 ns (host_out_data[1] output_early rise), mean 0.0006 ns, 0 outside (within 0.010 ns)

The following table gives the arcs outside 10 ps against run 22. The
middle column is run 22's views checked against flat timing with the
stitched SPEF, which separates the two causes.

======  ==========================  ==========================  ==========================
Corner  Run 22                      Run 22 views, stitched      Run 23
======  ==========================  ==========================  ==========================
slow    114 (104 clk_host, 10       105 (104 clk_host,          1 (scan_out[6], 10.3 ps)
        scan_out), worst 21.1 ps    scan_out[4]), worst 19.0    
                                    ps                          
typ     3, worst 12.4 ps            not run                     0, worst 6.2 ps
fast    0, worst 5.3 ps             not run                     0, worst 1.6 ps
======  ==========================  ==========================  ==========================

The select chain took the 104 clk_host arcs within 10 ps, and the
stitched SPEF nine of the ten scan_out arcs. The layout tool's views do
not change with the stitched SPEF, which the view sessions now read.
The one arc outside is a difference of the two tools' delay calculation
on a path with slews up to 1.35 ns, measured stage by stage in
integration notes section 10.1, and it stays in signoff/pending. Its
reason no longer starts with 'tool:', since the sign-off command plays no
part in it.

6. Layout against run 22
========================

The figures that the records give for the top are compared with run 22
in the following table. The sign-off slack is the slack check of the
top's full run, the clock and hold-buffer figures the project's own
checks of the same run, and the routing figures the layout's logs.

=====================================  ======================  ======================
Figure                                 Run 22                  Run 23
=====================================  ======================  ======================
Setup, func, slow / typ / fast (ns)    +0.119 / +1.671 /       +0.404 / +1.840 /
                                       +2.309                  +2.407
Hold, func, slow / typ / fast (ns)     +0.353 / +0.216 /       +0.377 / +0.224 /
                                       +0.131                  +0.132
Setup, shift, slow / typ / fast (ns)   +11.061 / +14.390 /     +11.357 / +14.564 /
                                       +16.178                 +16.290
Hold, shift, slow / typ / fast (ns)    +0.353 / +0.201 /       +0.377 / +0.194 /
                                       +0.120                  +0.114
Global route overflow, final report    0 tracks                0 tracks
Overflow before detailed routing       0 tracks                0 tracks
Detailed route violations              0                       0
Wire length after the ECO              3,197,128 um            3,178,392 um
Hold buffers, own check                1.606% (584 cells)      1.524% (572 cells)
Top cell area (hold-buffer check)      459,277 um2             465,265 um2
clk_core insertion, skew, slow         4.249 ns, 0.478 ns      4.233 ns, 0.496 ns
clk_core insertion, skew, fast         1.783 ns, 0.179 ns      1.774 ns, 0.191 ns
clk_smp insertion, skew, slow          1.314 ns, 0.068 ns      1.301 ns, 0.069 ns
clk_host insertion, skew, slow         1.915 ns, 0.055 ns      1.844 ns, 0.046 ns
clk_scan insertion, skew, slow         4.705 ns, 0.478 ns      4.504 ns, 0.496 ns
clk_scan insertion, skew, fast         1.856 ns, 0.179 ns      1.789 ns, 0.191 ns
IR sum, VDD / VSS                      0.190% / 0.180%         0.190% / 0.180%
Top IR drop, VDD / VSS                 0.127% / 0.121%         0.129% / 0.120%
Die area (bounding box of the L)       13.62 mm2               13.62 mm2
=====================================  ======================  ======================

The placement is byte for byte that of run 22. From the clock tree stage
on, the layout differs: the chain adds 12 cells and takes out the repair
buffers that fed only a select pin, and the repair after the tree then
resized 1,091 cells and moved 2,521 others differently. Setup improved
by 0.29 ns at slow. Its worst path runs from
``g_longcode[0].u_longcode.symbol_data[19]`` to the symbol arbiter, where
run 22's ran from ``g_longcode[0].u_longcode.mask[23]`` to the response
FIFO. The shift hold at fast is 6 ps lower, on a crossing of the packet
FIFO's write pointer into its synchronizer. clk_scan arrives 0.20 ns
earlier at slow, and its skew stays under 0.5 ns. The cell area is 1.3%
higher. These moves follow from the different clock tree stage and were
not traced further, since every figure keeps its margin.

On the first top layout of this release (commit abf8fe6, with the chain
but with the diodes outside the regions), the incremental global route
before detailed routing left 2 gcell edges one track over their
adjusted capacity (with free tracks), at the foot of the regions in
front of ``u_carrier2`` and ``u_carrier3``. With the diodes inside the
regions no edge is left over.

7. CI
=====

The landed CI of commit 1dc7357, the first records commit of this run,
passed in 2438 s, over the 30 minutes allowed. A local ``.ci/run`` of
the same commit on a clean clone, with an empty HOME, beside the top's
full run, took 64 min 1 s (306 min of processor time). Its longest part
was one chain: the partition's layout reached its views after 24 min,
having waited for its GDS, the top's finished layout came at 31.5 min,
and the top's clock check then ran its two modes one after the other.
The bench checks and the partition's own checks ran beside the chain at
the same priority and slowed it.

Commit cffe941 shortens the chain. The partition's views no longer wait
for its GDS, which CI no longer streams; the top's clock check runs each
mode in a session of its own; and the bench checks and the partition's
own checks run in makes of their own at ``nice -n 10``, once the files
that they read are built, so that the chain keeps its cores. A local
``.ci/run`` of a draft of that commit, beside the partition's full run,
passed in 34 min 31 s (281 min of processor time): the top's finished
layout came at 15 min, the chain ended at 27 min, and the top's mutant
check, on nine cores at the lower priority, ended last. That draft
synthesized the top before the partition's views existed, which changes
the top's netlist, since the top's synthesis reads those views when they
are there. cffe941 keeps the top's synthesis in the make that starts
after the views, and gives the top's mutant runs eleven cores. A local
``.ci/run`` of cffe941 itself, on a clean clone with an empty HOME,
beside the partition's full run and the top's layout of section 1.1,
passed in 48 min 7 s (348 min of processor time, 7.2 cores on average):
the top's finished layout came at 14 min, the chain's last check, the
top's clock check, ended at 39 min, and the top's mutant check, the last
of all, at 48 min. The machine then ran up to 32 processes for its 15
cores. The time of cffe941's CI on a machine of its own is not known
from this run.

8. Open
=======

The outline (10.90 mm2 against 7.0) and the top's die-area goal stay
open, and the top's release run fails on that goal. One arc of the
top's slow view lies 10.3 ps from flat timing (section 5). The top's
bench runs took 204 s in all in the full run of section 1.1, beside the
partition's release run (142 s in the earlier run of aa3b17a), against
the 40 s guidance. The partition testbench's weaknesses are those of
verification plan section 5. At a release the sign-off command skips
the kit's extra DRC rules at both levels, since each holds over 10,000
cells, and neither run checks density. The GDS writer stamps the time,
so a partition streamed again from the same DEF loses its sign-off
until its full run is made again (section 1.2). The top's extra-rule
DRC decks took 12 to 13.5 GB each, so the top's full run is made at four
jobs, at which it ran on this machine of 47 GB without a stop. The time of cffe941's CI
on a machine of its own is not known from this run (section 7).
