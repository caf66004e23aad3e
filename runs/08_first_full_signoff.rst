.. ===========================================================================
.. 08_first_full_signoff.rst
.. First full sign-off of both levels
.. ===========================================================================

=============================================
Run 08: First full sign-off of both levels
=============================================

Both levels were taken to GDS by the flow of commit f466d7e and run
through the whole sign-off, the partition first and then the top, with
``signoff run signoff/LEVEL.toml -j 6``. The testbench was the working
copy of that time, with a first version of the hold checks of sym_data
and host_out_data, the unmapped-address test and the moved overrun finger
that commit 68ecb75 holds.

The partition passed 26 checks and failed two, with the mutant score open:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 663 s
   PASS  drc          3 of 3 items passed, 2768 s
   PASS  lvs          11 of 11 items passed, 671 s
   PASS  coverage     3 of 3 items passed, 1397 s
   PASS  ir           2 of 2 items passed, 1840 s
   FAIL  gatesim      0 of 24 items passed, 2987 s
           fail synth/test=workload: fails from seed3, ones: ... host link: host_out_valid high during reset
   OPEN  mutants      1 of 2 items passed, 3606 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rake_carrier (not signed off): 26 passed; failed: gatesim, record; open: mutants

Setup passes with 0.00 ns at every corner, since the slot and mask
tables' latches borrow time, and hold with +0.053 ns at the fast corner
(a chip-queue SRAM data input). The static drop is 0.050% on VDD and
0.077% on VSS against 1.5% for the partition, coverage is 98.0% of lines
and 96.1% of branches, and DRC and LVS are clean.

The gate-level runs failed only from random and all-ones starts. The
testbench judged host_out_valid from the first clk_host edge, before the
reset synchronizers had been clocked, which sign-off's gate-level rule
does not allow. The bench now judges that first reset from its fourth
edge. record failed because no sign-off record had been written yet.

The top failed nine checks. The classes of violation are listed in the
following table with the change that answers each.

=================================  ===============================================  =============================
Check and item                     Figure                                           Change
=================================  ===============================================  =============================
slack, hold in shift               -1.515 ns slow, -0.687 ns fast, 115 endpoints    clk_scan balanced, shift ECO
slack, output hold in shift        -0.808 ns, 34 host outputs                       clk_scan balanced
clocks, port skew in shift         1.678 ns against 1.2                             clk_scan balanced
crossings                          a first stage feeding a lockup latch             no segment ends on one
electrical, port buffers           8 scan inputs without a buffer                   case analysis lifted
antenna                            2 nets at partition inputs, ratio 432 and 208    diodes at partition inputs
equiv, rtl: macros                 32 partition scan inputs differ                  listed as inserted
rtl: registers                     bit 127 of each long-code window undecided       listed, proved equal
gatesim                            RTL assertion fails before reset has acted       assertions wait for reset
=================================  ===============================================  =============================

The top's hold in func, its IR drop (0.07% on VDD), LVS, routing and the
bench passed. The crossing paths in shift have no bound of their own,
because one clock times them there, and the flop's D pin is checked for
hold although scan_en selects SCD, since the kit's Liberty does not make
that check conditional. The top's DRC and mutants were not awaited: the
layout was rebuilt with the changes above while they ran.

The project's own checks on these layouts gave the following figures.

=================================  ===================  ===================
Check                              rake_carrier         rake_top
=================================  ===================  ===================
Flat setup, func, slow (ns)        0.00 (+0.16 reg.)    0.00 (+0.16 reg.)
Flat hold, func, fast (ns)         +0.061               +0.061
Flat hold, shift, slow / fast      +0.196 / +0.061      -1.546 / -0.671
Insertion, clk_core slow (ns)      1.815                3.387
Skew, clk_core slow (ns)           0.306                0.382
Scheduled offsets, slow (ns)       0.46 to 0.79         the same per copy
Scheduled offsets, fast (ns)       0.16 to 0.31         the same per copy
Hold-buffer area                   0.42%                0.23%
IR-drop sum, VDD / VSS             0.120% / 0.140%      (both levels)
=================================  ===================  ===================

The fast offsets miss the schedule's band of 0.40 to 0.90 ns, as
doc/floorplan.rst section 5.1 explains, and stand as an open item.
