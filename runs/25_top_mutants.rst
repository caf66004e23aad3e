.. ===========================================================================
.. 25_top_mutants.rst
.. Top tests for surviving mutants, sign-off again
.. ===========================================================================

=====================================================
Run 25: Top tests for surviving mutants, sign-off
=====================================================

Run 24 left the top's mutant check at 25 of 30 against 26, with
survivors 1, 24, 27, 29 and 30. The RTL, constraints and layouts of run
24 are kept, and the top's bench gains two checks:

- The fingers run ends with a walk case (commits ea779c1, 33019e4):
  every finger of every carrier starts four eighths before its path with
  the loop on, the auxiliary pilot weaker than the main one on half of
  the fingers and clk_smp stretched, and walks later once a window across
  the 88-cycle offset at which the lanes idle a pass. Every symbol of ten
  windows and every finger's registers are checked against the model.
  It catches mutants 1 and 30. The top's bench may hold 12 runs, so the
  case runs after a restart of the bench inside the fingers run, whose
  watchdog is 24 windows.
- The overrun run places a finger of carrier 0 exactly 97 chips behind
  the one forcing the close, in the same chip-queue slot, so that it is
  waited for at pass 127 and only the forced close of the next window at
  pass 97 drops that pass (commits 4b5a16f, ec61083). Finger 1 forces the
  close, since the combiner ORs the fingers' terms in finger order and
  the mutant check's mutant 27 cuts that chain after finger 1. The first
  version, with finger 2 forcing, caught the mutation in the RTL but not
  the mutant check's mutant.

Mutants 24 and 29 change no register that any reader loads (verification
plan section 7).

1. Runs
=======

The hand-off views of run 24's layout were built by ``make handoff`` on
that run's build (design 0a90c8e) before the runs below. All runs used one
build folder copied from run 24's, whose stage stamps kept every layout
stage; the partition's views were written again in each clone, since
their rule follows file dates, and the top's stages were not redone. The
partition's full sign-off report of run 24 stays in the build, where the
top's levels check reads it.

==========================  ===========  ============================================  ==============
Run                         Commit       Verdict                                       Time
==========================  ===========  ============================================  ==============
rake_carrier, release       fd0146c      SIGNOFF PASS, 31 passed                       73 min, -j 4
rake_top, full, --record    fd0146c      SIGNOFF FAIL, mutants: the pending row of     79 min, -j 4
                                         the mutant check had nothing under it
rake_top, release           fd0146c      SIGNOFF FAIL: the same row, the die-area      64 min, -j 4
                                         goal, two fault cases that could not run
rake_top, full, --record    2b7da42      SIGNOFF OPEN, 30 passed, open: goals          49 min, -j 8
rake_top, release           2b7da42      SIGNOFF FAIL on the die-area goal alone,      51 min, -j 6
                                         31 passed
==========================  ===========  ============================================  ==============

The runs at fd0146c caught 27 of 30 and 16 of 20 at the top, with
survivors 24, 27 and 29, and the sign-off command asked for the pending
row of the mutant check to be removed (a053cff). In the top's release run
the fault cases of flat timing failed without their fault:

.. code-block:: text

   ERROR faults       3 of 5 items passed, 309 s
           error flat_timing_slow_parasitics: the command fails without the fault:
                 [ERROR ORD-0007] build/rake_carrier/7_finish.odb does not exist.
           note: the project is over 3 GB, so its copies lack 135 built files of over 1 MB

The copy lacks the stage databases, and make, asked for flat timing with
-o on the finished databases, still walked the layout chain behind the
level SPEF files and tried to write the partition's views again. Flat
timing and the stitched SPEF now take the finished netlists and SPEF files
as they are when CHECK_ALONE is set, and both fault cases use it
(d2fa934). The clean command was run by hand in a copy of the project
without files over 1 MB: it rebuilt the stitched SPEF and passed flat
timing in 5 min. The mutant 27 test was then moved to finger 1
(ec61083), and the top's runs were made again at 2b7da42.

The last two runs were made side by side from a clean clone of commit
2b7da42 on the same build. The full run's make ran the top's own checks
beside it. The verdicts were:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 298 s
           note: the runs took 163 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 570 s
   PASS  mutants      2 of 2 items passed, 2663 s
           note: survivor 24 (all): ... u_carrier3.g_queue[2].u_queue.sram_enable stuck at 1 ...
           note: survivor 29 (all): ... u_carrier1.g_finger[4].u_finger.u_pilot.despread stuck at 1 ...
   PASS  drc          3 of 3 items passed, 2891 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.3876e+07 (at most 8.75e+06) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rake_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record

   PASS  faults       5 of 5 items passed, 498 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rake_top (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt

The top's mutant check caught 28 of 30 over all modules (1 more proved
equivalent) and 16 of 20 in control logic, against 26 and 14. Its
coverage is 97.95% of lines and 96.49% of branches, as in run 24. The 16
recorded figures equal those of run 24, so runs/signoff.csv did not
change. The top's own checks passed as in run 24 (reset skew 12 of 12,
the four-state run on the RTL and both netlists, scan shift, equivalence
of the final netlist, flat timing, clocks and hold buffers) but the fast
select slew, which stays open.

The following table compares the top's sign-off with run 24.

================================  ======================  ======================
Figure                            Run 24                  Run 25
================================  ======================  ======================
Mutants, all modules              25 of 30 (fail)         28 of 30
Mutants, control logic            16 of 20                16 of 20
Bench processor time              106 s                   163 s
Coverage, lines and branches      97.95%, 96.49%          97.95%, 96.49%
Verdict, full run                 SIGNOFF FAIL            SIGNOFF OPEN (goals)
Release run                       not run                 FAIL on the goal alone
================================  ======================  ======================

The hand-off views of run 24's layout (``make handoff``, 18 min) pass the
view check at every corner of the partition and at the top's typical and
fast corners. The top's slow view has 6 of 592 arcs more than 10 ps from
flat timing, all scan_out late falls, worst scan_out[2] at 12.1 ps
(integration notes, section 10.1).

The global router of run 24 left 1,409 tracks over the adjusted capacity
on 437 gcell edges of the partition, every edge with physical tracks
free, before its detailed routing, which finished with no violation. It
was not read at the time, and breaks the flow's rule of no overflow before
detailed routing.

2. Open
=======

The top is not signed off: its outline (L 11.11 mm2 against 7.0 mm2)
and die-area goal are open, and so are the top's slow timing view (6
arcs) and its fast select slew (0.1 ps). Survivor 90 of the top's
control draw, a change in the first chip of a finger's first window, is
caught by the partition's bench but has no case in the top's bench. The
partition's global-route overflow, the top's bench time (163 s against
the 40 s guidance) and the carriers other than carrier 0 in the overrun
run's forced-close check are open. The partition was not laid out or
signed off again in full: its full run of run 24 stands, on the same
files, and its release was repeated.
