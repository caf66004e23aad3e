.. ===========================================================================
.. 17_top_shift_clock.rst
.. Shift clock and hold buffers of the top
.. ===========================================================================

================================================
Run 17: Shift clock and hold buffers of the top
================================================

The finished top of run 16 (commit a7faa7d) missed three of the project's
own checks: the hold-buffer share (3.635% against 2%), and the clk_scan
insertion delay (5.240 ns against 5.1 ns) and skew (0.638 ns against
0.6 ns) in shift at the slow corner. The causes were found on the routed
database of run 16, and the top was laid out again from its floorplan
with run 16's synthesized netlist and its finished partition and views,
which were not laid out again. This run was a trial, and its fix was adopted at commit 48a3931 and signed off in run 19. Run 16's layout and
sign-off stand as they are, and no sign-off run was made on this layout.

1. Hold buffers
===============

Every one of the 127 endpoints that the ECO of run 16 repaired misses in
shift. In func the crossings between clk_smp, clk_host and clk_core are
asynchronous and untimed, while in shift all three trees run on clk_scan,
so each crossing is timed as a register-to-register path. All of the
misses lie on crossings out of the sample and host trees into core
registers (52 from ``u_ingress`` to itself, 44 from ``u_host_link`` to
``u_bridge``, 6 within ``u_host_link`` and 25 host output ports at the
fast corner). The worst path, at the slow corner, reads:

.. code-block:: text

   0.85 ^ rebuffer720/Y (sg13g2_inv_4)
   1.81 ^ test_clock_delay5147/X (sg13g2_dlygate4sd1_1)
   3.33 ^ u_sample_clock_mux.u_mux/X (sg13g2_mux2_2)
   4.15 ^ u_ingress.smp_up$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   ...
   0.94 ^ rebuffer720/Y (sg13g2_inv_4)
   2.13 ^ u_core_clock_mux.u_mux/X (sg13g2_mux2_1)
   5.16 ^ u_ingress.u_smp_up_sync.stage1$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
  -0.42   slack (VIOLATED)

The clock paths part at the foot of the scan channel, so the 5% OCV
derate acts on about 4 ns of each and takes about 0.4 ns from every such
crossing. What decides the count is the balance miss on top of that. The
mean arrival of each tree's registers in shift (midway between early and
late, routed, slow corner) is given in the following table for run 11 and
run 16.

===========  ==============  ===============  ===============  ==========
Run          clk_core (ns)   clk_smp (ns)     clk_host (ns)    Hold bufs
===========  ==============  ===============  ===============  ==========
11           4.405           4.175 (-0.23)    4.236 (-0.17)    168
16           4.920           4.371 (-0.55)    4.462 (-0.46)    813
===========  ==============  ===============  ===============  ==========

The balance is made once, in the clock-tree stage on placement estimates,
and it left out the muxes themselves. It counted each tree from its mux
output and the test clock's arrival at the mux input, while the core mux
(``sg13g2_mux2_1`` driving the root buffer) is slower than the other two
(0.28 against 0.20 ns at the estimate). Routing then moved the trees
apart. In run 16 clk_scan enters in the channel between ``u_carrier0``
and ``u_carrier1`` and one ``sg13g2_inv_4`` drives 1.75 mm of wire along
the spine to the core mux at x = 3.35 mm, with the delay chains on the
same net. Its arrival at the core mux fell from 2.28 ns estimated to
1.58 ns routed, the core mux's test arc rose to 0.55 ns with the slow
edge at its input, and the core tree grew from 2.82 to 3.03 ns. Measured
on the extracted wires with the muxes counted, run 16's sample and host
trees miss by -0.318 and -0.207 ns and run 11's by -0.087 and -0.014 ns.

2. Insertion delay and skew
===========================

The worst path above shows where the shift insertion goes. clk_scan takes
0.94 ns down the 1.5 mm channel to the spine and 1.19 ns more along the
spine to the core mux output, after which the clk_core tree takes 3.03 ns
to the register. Without the 1.19 ns along the spine that path would
arrive at about 4.0 ns.

The shift skew of 0.638 ns is set by the same miss. The earliest
registers in shift are the sample registers (4.348 ns, their mean being
4.371 ns), not the earliest core registers, so the balance miss adds to
the core tree's own skew of 0.54 ns.

3. Changes
==========

Three changes were made, listed in the following table.

==========================  ==================================================
Change                      Reason
==========================  ==================================================
clk_scan moved to the host  Of the north channels it opens nearest the core
link's channel              mux (x = 3.35 mm in run 16, 0.3 mm away), so the
(``u_carrier1`` to          spine wire leaves the core path. The scan chain
``u_carrier2``)             pins stay in their own channel.
Each tree counted from its  The muxes differ in drive and load.
mux input
Balance taken again in the  Routed, the estimate misses by up to 0.6 ns. The
ECO                         ECO adds or takes out whole delay cells before
                            hold is repaired.
==========================  ==================================================

A reference made of only those core registers that exchange data with
each balanced tree was also tried on run 16's clock-tree database. At the
estimate their mean lay within 0.01 ns of the whole tree's (2.811 and
2.819 against 2.820 ns), so it would not have changed the balance, and it
was not kept.

In the trials the placer put the core mux 0.28 mm east of the channel's
foot and the sample and host muxes 0.99 and 0.90 mm west of it, near the
ingress and the host link. Trial A was laid out from the floorplan on,
trial B from the clock tree on and trial C from the ECO on, each on the
one before (B's balance at the clock tree gave A's delay cells again, and
the committed flow of B gave B's finished DEF again). Trial A has the
moved pin and the muxes counted with their trees. Its balance added 7
delay cells ahead of the sample mux and 5 ahead of the host mux, and the
ECO then found 51 endpoints. Trial B (commit b4c0186) adds the ECO's
balance, computed like the first one but on the extracted wires. It left
the host registers 0.20 ns after the core registers' mean in shift,
because the host mux's test arc (0.43 ns behind the last delay cell and
the mux copies that repair made) is slower than the functional arc that
the balance counts (0.21 ns). Trial C (commit d58c804) takes the ECO's
balance from the shift scene itself, comparing each tree's mean register
arrival with the core registers' mean. Its ECO read:

.. code-block:: text

   eco: before  setup 0.479 ns  hold -0.236 ns  slew and capacitance violations 0
   clock balance: u_sample_clock_mux.u_mux misses by -0.613 ns in shift on the extracted wires, +3 delay cells
   clock balance: u_host_clock_mux.u_mux misses by 0.192 ns in shift on the extracted wires, -1 delay cells
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 229 hold buffers.
   eco: after   setup 0.475 ns  hold 0.126 ns  slew and capacitance violations 0

A delay cell ahead of the host mux is worth 0.34 to 0.44 ns at the slow
corner, so the host tree stays 0.24 ns early in trial C (mean register
arrival in shift, midway, slow corner: clk_core 4.467 ns, clk_smp 4.507 ns,
clk_host 4.228 ns).

4. Results
==========

The layouts are compared in the following table. Run 16's figures come
from its final build, the others from ``make hold-buffers-rake_top``,
``clocks-rake_top``, ``timing-flat-rake_top`` and
``check-floorplan-rake_top`` in the trial build, and the ECO figures from
the ECO log (for trials B and C, after the ECO's balance).

==================================  =============  =============  =============  =============
Figure                              Run 16         Trial A        Trial B        Trial C
==================================  =============  =============  =============  =============
ECO hold before repair (ns)         -0.418         -0.236         -0.084         -0.049
ECO endpoints, hold buffers         127, 813       51, 398        4, 225         27, 229
Hold-buffer share (limit 2%)        3.635%         2.146%         1.565%         1.592%
clk_scan insertion, slow / fast     5.240 / 2.219  4.929 / 1.894  4.921 / 1.886  4.808 / 1.905
clk_scan skew, slow / fast          0.638 / 0.309  0.818 / 0.296  0.668 / 0.226  0.531 / 0.316
clk_core insertion / skew, slow     4.197 / 0.542  4.258 / 0.531  4.258 / 0.531  4.258 / 0.531
Setup after the ECO (ns)            +0.517         +0.445         +0.479         +0.475
Flat hold, func slow / fast (ns)    +0.133/+0.044  not run        +0.133/+0.044  +0.133/+0.044
Flat hold, shift slow / fast (ns)   +0.133/+0.023  not run        +0.019/+0.044  +0.133/+0.044
Router DRC, antenna nets (ECO)      0, 0           0, 0           0, 0           0, 0
==================================  =============  =============  =============  =============

Trial C passes every figure in the table, and flat setup is met in
every mode and corner of every trial that was timed flat. Its clk_scan skew at the slow
corner equals the clk_core tree's own skew in func (0.531 ns), so the
balanced trees now lie inside the core tree's spread. Its shift insertion
is 0.43 ns under run 16's, and the latest register is again a core one.
The ECO still adds about 225 hold buffers, against 168 in run 11. They
repair to the ECO's margin the crossings that keep the OCV derate of the
unshared clock paths, and those that the coarse host step leaves early.
The floorplan check, on the placement that the three trials share, passed
40 checks with the outline's area open as listed, and found the 55 pins
of the host channel within the channel.

5. Not checked
==============

No sign-off run, scan shift simulation, equivalence check, route check,
DRC, LVS or IR analysis was made on the trial layouts. The partition was
not laid out again. Its ECO stage now reads the balance script too, so
it will run again in a full build, and with no balanced clock it changes
nothing there, but that was not run. The pin table of the integration
notes still gives the coordinates of run 09 and does not list clk_scan in
the host channel.
