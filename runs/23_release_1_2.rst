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
again there, since the route script had changed, and came out byte for
byte the same. The top was laid out from its route stage on, since its
earlier stages came out the same, and ``make signoff-rake_top
own-checks-rake_top`` ran with ``--record``:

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

At the time of these records the top's DRC check had run for over two
hours, on two processes, and the LVS, level, goal, fault and record
checks, which follow it, had not reported. The top's full-run verdict
is therefore not known here. Every other check of the full run passed,
28 in all, the lock check among them. The top's own checks all passed,
and ``make ir-sum`` gives:

.. code-block:: text

   PASS ir_sum.VDD: 0.190% (rake_top 1.550 mV, rake_carrier 0.682 mV; at most 3.0%)
   PASS ir_sum.VSS: 0.180% (rake_top 1.440 mV, rake_carrier 0.713 mV; at most 3.0%)

2. Release runs
===============

The partition then ran ``signoff run --release`` from the clone beside
the locked limits into a folder of its own outside build/signoff, beside
the top's full run. Its release run took 87 min 33 s with 6
jobs, on a machine shared with the top's full run, and passed every
check, with 27 of 30 and 19 of 20 mutants caught by its own testbench
(survivors 11, 21, 24 and 101, as in run 22):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2872 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 2920 s
   PASS  mutants      2 of 2 items passed, 3241 s
   PASS  faults       6 of 6 items passed, 2001 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rake_carrier: 31 passed; not applicable: frozen, rebuilt, levels

The top's release run was not made. The top's full run of commit
aa3b17a ended too late in the session for a release run to follow it,
and a release run started before it would have compared its figures with
run 22's record. The top's release verdict of this release is therefore
not known.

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

``make handoff-rake_top`` and ``make check-views-rake_top`` built and
checked the top's views in a build whose finished DEF and netlist of
both levels are byte for byte those of this run:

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
part in it. The partition's views were not built or checked again, since
its layout is that of run 22.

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

7. Open
=======

The top's full-run verdict (DRC, LVS, levels, goals, faults and the
record) and its release run are not known from this run. The outline
(10.90 mm2 against 7.0) and the top's die-area goal stay open. One arc
of the top's slow view lies 10.3 ps from flat timing (section 5). The
top's bench took 142 s of simulation in this run's bench check against
the 40 s guidance. The partition testbench's weaknesses are those of
verification plan section 5. CI's new split of cores (four at the
partition, nine at the top) was not timed on an idle machine: the local
``.ci/run`` of abf8fe6 shared the machine with both sign-off runs and
took 43 min 42 s, and it failed on the check fault of section 1, which
an incremental run of the failed targets at 2ce7f34 then passed.
