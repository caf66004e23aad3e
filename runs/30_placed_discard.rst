.. ===========================================================================
.. 30_placed_discard.rst
.. A later finger's start of a placed discard, both levels laid out again
.. ===========================================================================

================================================================
Run 30: A later finger's start of a discard placed in its slot
================================================================

On the RTL of runs 28 and 29 an output stall of 255 windows or more could
count one window twice and lose a window a lap later. With the base
window's age at its limit of 255, every start goes to the discard
judgment, which told a later finger's start of a window already discarded
only by the discard still waiting for its slot. The retire of the held
window that places the newest discard in its slot clears that record, so
a later finger's start of the placed window counted a second overrun and
recorded a discard of its index again. Nothing cleared that record while
the fingers ran, and 256 windows later the retire of the window two
before that index placed the next window of the index for discard, which
was dropped whole with sym_ready high. A restart of the chip count under
a held window takes the same judgment and had the same fault.

1. Repair and its test
======================

The combiner now compares each start that reaches the discard judgment
with the newest discarded window, the one waiting for its slot or else
the one already placed, and a start at or before it adds nothing
(commit e51939d). Specification 4.2 says so in a sentence of its own, and
the freeze table (section 9) lists the change.

The stalls run of the partition testbench has a fourth part,
``+part=late``, which runs by name only as ``make
long-stall-partition`` (verification plan, section 1.4). Fingers 1 and
4, 47 chips apart, run through a stall of 257 windows released 300
cycles before the late finger starts the newest discard. The table gives
the part's result on both combiners.

==========================  ============================  ===========================
Check                       Commit 51db055                Commit e51939d
==========================  ============================  ===========================
C_COUNTS overruns, five     258, 257 due                  257
windows after the release
Window X + 257 + N          512 of 512 symbols missing    whole
C_COUNTS at the end         258 overruns, 259 drained     257 overruns, 260 drained
F_COUNTS dropped dumps,     1,024, 512 due                512
each finger
Bench verdict               fails at its first error      BENCH PASS, 22 checks,
                                                          133,120 symbols
==========================  ============================  ===========================

The run on commit 51db055 was built from the same testbench and run on
past its first error with ``+verilator+error+limit+100``. The part
simulates 54.05 ms, about 8.5 million cycles, and took 157 s of
processor time in ``make long-stall-partition``. The sign-off bench's
stalls run (part all) is unchanged and passes.

The restart case was run only in a scratch copy of the testbench, which
is not kept. On commit e51939d each of its overrun readings was one
lower than on commit 51db055, the later finger's start that the repair
no longer counts, but on both combiners every window after the release
was discarded for the 40 windows run. The combiner keeps judging every
start as two windows or more on until a start sets a new base window
with both slots empty, so a discarded window that takes the base's place
after the restart is followed by another discard, window after window.
That is a fault of its own, which this run does not mend. It is listed
as open in the verification plan (section 5) and the README.

2. Layout
=========

Both levels were laid out again from the main checkout at commit e51939d
with the build folder of run 29, whose stages were redone where an
input's content had changed: the partition with ``make
views-rake_carrier gds-rake_carrier`` and the top with ``make
gds-rake_top``, both at THREADS=8. Synthesis gave the partition 57,176
cells (57,618 in run 29), its rows 62.3% full at floorplan with the core
held at 413 rows. The partition's ECO stage found no violation (setup
0.000 ns, hold +0.033 ns) and changed nothing. The top's ECO log:

::

   eco: worst slew -15.0% and capacitance -37.7% of their limits in hand (margin 3%)
   eco: before  setup -0.574 ns  hold -0.026 ns  slew and capacitance violations 20
   eco: 1570 nets routed again
   eco: worst slew 6.6% and capacitance 4.6% of their limits in hand (margin 3%)
   eco: round 1  setup 0.024 ns  hold 0.144 ns  slew and capacitance violations 0

Its electrical repair resized 2 cells and put 52 buffers on 30 nets. The
layouts need no ECO script or metal change outside the flow's own ECO
stage (flow/eco.tcl).

The top's partition clock delay (``PARTITION_REGISTER_ARRIVAL``) still
holds run 28's centre of the partition's register arrivals, 1.676 ns,
where run 30's partition has 1.446 to 1.678 ns (centre 1.562 ns). The
top's own clk_core registers came at a mean of 3.689 ns at slow, 0.38 ns
earlier than in run 29, and each partition's clock pin already lay 0.08
to 0.13 ns behind the target, so no delay cell was placed ahead of a
partition. The flat skew of clk_core is 0.316 ns at slow against the
limit of 0.6 ns.

The following table compares the layouts with run 29.

===================================  ======================  ======================
Figure                               Run 29                  Run 30
===================================  ======================  ======================
Partition cells (synthesis)          57,618                  57,176
Partition cell area                  1,103,219 um2           1,098,358 um2
Partition wire length                3.976 m                 3.872 m
Partition global route, first and    2,446 on 1,209 edges,   1,323 on 454 edges,
after repairs (tracks over)          2,129 on 959            1,260 on 656
Partition setup / hold (sign-off)    0.000 / +0.074 ns       0.000 / +0.029 ns
Partition skew, slow (own)           0.380 ns                0.233 ns
Partition hold buffers (own)         0.454%                  0.394%
Partition power                      72.32 mW                71.81 mW
Partition IR drop, VDD / VSS         1.062 / 1.098 mV        0.925 / 0.803 mV
Top global route (tracks over)       2 on 2 edges            3 on 3 edges
Top bounding box / L                 13.854 / 11.097 mm2     13.854 / 11.097 mm2
Top clk_core skew, slow (own)        0.557 ns                0.316 ns
Top insertion, func (own)            4.431 ns                3.877 ns
Top hold buffers (own)               1.824%                  1.293%
Top setup / hold (sign-off)          +0.066 / +0.135 ns      +0.042 / +0.139 ns
Top electrical worst load            289.5 fF                288.2 fF
Top power                            323.91 mW               322.74 mW
===================================  ======================  ======================

3. Runs
=======

The partition was signed off twice. The first run, started while the
testbench's late part was still being written, ended
``SIGNOFF FAIL rake_carrier (not signed off): 30 passed; failed:
record``, on the wire length alone (3.872 m against run 28's 3.976 m,
2.6% less, outside the check's 2%). The second run, at commit 314dd3b
with ``SIGNOFF_FLAGS=--record`` (THREADS=6), wrote the partition's row
of runs/signoff.csv:

::

   SIGNOFF PASS rake_carrier: 30 passed; not applicable: frozen, rebuilt, levels, record

Mutants 27 of 30 (1 more proved equivalent, 1 set aside) and 18 of 20,
survivors 11, 20, 22, 92 and 101, at the sites of run 26's survivors with
the same numbers (verification plan, section 7). Coverage 98.6% of lines
and 97.2% of branches, IR drop 0.925 mV VDD and 0.803 mV VSS, power
71.81 mW. The bench runs took 59.6 s in all (``rtl_simulation_s``).
Every own check of the partition passed (``make
own-checks-rake_carrier``, THREADS=4, at commit e51939d while the
testbench's late part was still being written): floorplan (outline open, pending),
route, final equivalence, scan shift of the eight chains, flat timing in
both modes and corners, clocks (skew 0.233 ns at slow, insertion 1.762
ns), hold buffers (0.394%), latches and the twelve-finger parts. ``make
long-stall-partition`` passed.

The top was signed off with ``make signoff-rake_top
SIGNOFF_FLAGS=--record`` (THREADS=8) at commit c541e7c against that
partition report:

::

   SIGNOFF OPEN rake_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record
   pass capacitance/func/slow_1p08V_125C: 0 pins over; worst rebuffer5940/Y 288.2 fF (at most 300)
   pass capacitance/shift/slow_1p08V_125C: 0 pins over; worst rebuffer5940/Y 288.2 fF (at most 300)
   fail die_area_um2: 1.3854e+07 (at most 8.75e+06)

The electrical check passes in every mode and corner. The die-area goal
stays open (13.854 mm2 against 8.75, pending). Setup is +0.042 ns, hold
+0.139 ns, power 322.74 mW, IR drop 1.98 mV VDD and 1.88 mV VSS, cell
area 453,185 um2, mutants 29 of 30 and 16 of 20 (survivors 29, 90, 95,
98 and 100), coverage 98.2% of lines and 96.7% of branches, and the
bench runs took 122.6 s. LVS, DRC and levels pass. ``make ir-sum`` gave
0.250% VDD and 0.230% VSS. The top's own checks (``make
own-checks-rake_top``, THREADS=4, at commit e51939d, with changes to
the partition's testbench, the Makefile and documents that these checks
do not read) passed: floorplan (40 passed, outline open, pending),
route (setup +0.024 ns, hold +0.144 ns, no router marker or antenna
net), final equivalence, scan shift of all eight chains, the four-state
run, the skewed-reset cases (12 of 12), the long-stall runs (held, idle
and lap), flat timing in both modes and corners, clocks (clk_core and
clk_scan skew 0.316 ns at slow, insertion 3.877 and 4.003 ns) and hold
buffers (1.293%). The hand-off views of both levels were built and
checked with ``make handoff`` (THREADS=4), and every arc lies within 10
ps of flat timing: the partition's 774 arcs with the worst at 3.2, 1.7
and 1.2 ps at slow, typical and fast, and the top's 592 arcs with the
worst at 6.7, 3.8 and 2.8 ps.

The CI script ran on a clean clone of commit e2b9aad with an empty HOME
and passed in 24 min 44 s, the late part included. Its synthesis netlist
of the partition and the finished DEFs of both levels are byte for byte
those of run 30.

4. Open
=======

The fault after a restart of the chip count under a held window (section
1) is open. The outline and the top's die-area goal, the partition's
global-route overflow before detailed routing (1,260 tracks over the
adjusted capacity on 656 gcell edges after the routing stage's repairs),
the top's overflow of 3 tracks on 3 edges (2 on 2 in run 29, one track
over on each of three gcell edges in the spine beside carrier 2's
long-code region), the partition's mutant
survivors without a test, and the bench times over the 40 s guidance stay
open, as listed in the verification plan (section 5) and signoff/pending.
