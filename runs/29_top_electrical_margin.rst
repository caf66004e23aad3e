.. ===========================================================================
.. 29_top_electrical_margin.rst
.. The top's ECO keeps a margin on slew and capacitance
.. ===========================================================================

===================================================================
Run 29: The top's ECO keeps a margin on slew and capacitance limits
===================================================================

Run 28's final top layout failed sign-off on one load: ``rebuffer1598/Y``
at 302.1 fF against the 300 fF limit at the slow corner, in both modes.
The ECO stage had read no violation there. Sign-off extracts the layout
itself and scales the slow corner's capacitance by 12% over the nominal
extraction, while the flow scales its own extraction by 11%
(flow/load.tcl), so a load 0.7% over the limit at sign-off reads about
299.4 fF in the flow. Run 29 gives the top's ECO a margin on slew and
capacitance and lays both levels out again from the RTL of run 28.

1. Change
=========

flow/eco.tcl reads ECO_ELECTRICAL_MARGIN, in percent of each limit, with
0 when it is unset. Where it is above 0, the stage counts a slew or
capacitance violation when the worst pin keeps less than that share of
its limit in hand on the extracted wires (with the test inputs' case
analysis lifted, as for the plain counts), and calls ``repair_design``
with ``-slew_margin`` and ``-cap_margin`` of that value. The top sets it
to 3 (flow/rake_top.cfg.tcl); the partition leaves it unset, so its ECO
does what it did in run 28. The design files are otherwise those of run
28's final layout.

2. Runs
=======

Both levels were built from the main checkout at commit 2d7ef4e in an
empty build folder: the partition with ``make views-rake_carrier
gds-rake_carrier`` and the top with ``make gds-rake_top``, both at
THREADS=8. The partition's ECO log reads as run 28's (hold +0.015 ns
before, +0.077 ns after one round, no slew or capacitance violation
left). The top's ECO log:

::

   eco: worst slew 2.5% and capacitance -21.0% of their limits in hand (margin 3%)
   eco: before  setup -0.567 ns  hold -0.034 ns  slew and capacitance violations 4
   eco: 1860 nets routed again
   eco: worst slew 9.4% and capacitance 4.2% of their limits in hand (margin 3%)
   eco: round 1  setup 0.025 ns  hold 0.134 ns  slew and capacitance violations 0

Its electrical repair resized 3 cells and put 32 buffers on 23 nets.

The partition was signed off with ``make signoff-rake_carrier``
(THREADS=6):

::

   SIGNOFF PASS rake_carrier: 31 passed; not applicable: frozen, rebuilt, levels

Its record check compared the run's figures with runs/signoff.csv, which
holds run 28's, and passed (16 of 16), so the partition's figures are
run 28's: setup 0.000 ns, hold +0.074 ns, 72.32 mW, 57,618 cells and a
cell area of 1,103,219 um2. Every own check of the partition passed
(``make own-checks-rake_carrier``): floorplan (outline open, pending),
route, final equivalence, scan shift, flat timing, clocks (skew 0.380 ns
at slow), hold buffers (0.454%), latches and the twelve-finger parts.

The top was signed off with ``make signoff-rake_top
SIGNOFF_FLAGS=--record`` (THREADS=8) against that partition report:

::

   SIGNOFF OPEN rake_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record
   pass capacitance/func/slow_1p08V_125C: 0 pins over; worst rebuffer3131/Y 279 fF (at most 300)
   pass capacitance/shift/slow_1p08V_125C: 0 pins over; worst load_slew6935/X 289.5 fF (at most 300)
   pass slew/func/slow_1p08V_125C: 0 pins over; worst _17155_/C 2.29 ns (at most 2.507)

The electrical check passes in every mode and corner. The die-area goal
stays open (13.854 mm2 against 8.75, pending). Setup is +0.066 ns, hold
+0.135 ns, power 323.91 mW, IR drop 1.87 mV VDD and 1.85 mV VSS, cell
area 451,604 um2 (run 28: 451,611), mutants 28 of 30 and 16 of 20
(survivors 24, 29, 90, 95, 98 and 100, as in run 28), coverage 98.2% of
lines and 96.7% of branches. ``make ir-sum`` gave 0.250% VDD and 0.240%
VSS. The top's own checks (``make own-checks-rake_top``) passed:
floorplan (40 passed, outline open, pending), route (setup +0.025 ns,
hold +0.134 ns, no router marker or antenna net), final equivalence, scan
shift of all eight chains, the four-state run, the skewed-reset cases (12
of 12), the long-stall runs (held, idle and lap), flat timing in both
modes and corners, clocks (clk_core and clk_scan skew 0.557 ns at slow,
insertion 4.431 and 4.494 ns) and hold buffers (1.824%). The hand-off
views of both levels were built and checked with ``make handoff``
(THREADS=4), and every arc lies within 10 ps of flat timing: the
partition's 774 arcs with the worst at 3.2, 1.5 and 1.2 ps at slow,
typical and fast, and the top's 592 arcs with the worst at 6.0, 4.2 and
1.9 ps.

The CI script ran on a clean clone of commit 2d7ef4e with an empty HOME
and passed in 51 min 51 s.

3. Open
=======

The outline and the top's die-area goal, the partition's global-route
overflow before detailed routing (2,129 tracks over the adjusted capacity
on 959 gcell edges after the routing stage's repairs, as in run 28), the partition's mutant survivors 19, 21, 31 and 101 without a
test, and the bench times over the 40 s guidance stay open, as listed in
run 28's record and the verification plan (section 5).
