.. ===========================================================================
.. 07_partition_timing.rst
.. First sign-off timing of the routed partition
.. ===========================================================================

===========================================
Run 07: Sign-off timing of the partition
===========================================

The sign-off command timed the routed partition of run 06 (the flow of
commit 198d874) with its own extraction, in both modes at every corner:

.. code-block:: text

   signoff run signoff/rake_carrier.toml --only slack,electrical,clocks
   FAIL  electrical   18 of 19 items passed, 333 s
           fail port_buffers: 12 ports meet logic with no buffer or pad between:
                scan_in[4], scan_out[1], sts_data[0], sts_data[10], sts_data[12] and 7 more
   PASS  slack        36 of 36 items passed, 334 s
   PASS  clocks       10 of 10 items passed, 547 s
   figures: period_ns=6.3578 setup_slack_ns=0 hold_slack_ns=0.071909  (first layout)

Setup and hold pass in both modes at every corner, with 0.072 ns of hold
to spare, and the clock checks pass, although the tree builder, not the
scheduled offsets of the timing plan, sets the SRAM clock arrivals. The
one miss was twelve ports without a port buffer, scan ports and status
outputs whose drivers the layout did not buffer. The place stage now
buffers every port while the test pins' case analysis is lifted. The
next layout passed the electrical check but missed setup on one path by
17 ps in sign-off's extraction:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.01678 ns, g_finger[2].u_finger.adjust_tag$_DFFE_PP0P_/Q
        to u_slot_table.read_data[14]$_DFF_PP0_/D; 1 of 17240 endpoints miss

The flow's repair after the clock tree and after global routing now keeps
50 ps of setup margin, and the third layout passes all three checks with
0.070 ns of hold to spare. The three layouts are compared in the
following table.

============================  ===========  ================  ==============
Figure                        First        Port buffers      50 ps margin
============================  ===========  ================  ==============
electrical                    18 of 19     19 of 19          19 of 19
slack                         36 of 36     35 of 36          36 of 36
setup WNS (ns)                0.00         -0.017            0.00
clocks                        10 of 10     not run           10 of 10
detailed route violations     0            0                 0
============================  ===========  ================  ==============

Only these three checks were run. The rest of the sign-off (gate-level
simulation, equivalence of the final netlist, crossings, routing and
antenna checks by the command, power and IR drop, DRC and LVS on a GDS
that is not streamed yet) is open, as are the project's own clock, skew
schedule, hold-buffer and IR-sum scripts.
