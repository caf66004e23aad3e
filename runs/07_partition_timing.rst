.. ===========================================================================
.. 07_partition_timing.rst
.. First sign-off timing of the routed partition
.. ===========================================================================

===========================================
Run 07: Sign-off timing of the partition
===========================================

The sign-off command timed the routed partition of run 06 (commit
e11bb74 flow, build of commit 198d874) with its own extraction, in both
modes at every corner:

.. code-block:: text

   signoff run signoff/rake_carrier.toml --only slack,electrical,clocks
   FAIL  electrical   18 of 19 items passed, 333 s
           fail port_buffers: 12 ports meet logic with no buffer or pad between:
                scan_in[4], scan_out[1], sts_data[0], sts_data[10], sts_data[12] and 7 more
   PASS  slack        36 of 36 items passed, 334 s
   PASS  clocks       10 of 10 items passed, 547 s
   figures: period_ns=6.3578 setup_slack_ns=0 hold_slack_ns=0.071909

Setup and hold pass in both modes at every corner, with 0.072 ns of hold
to spare, and the clock checks pass, although the tree builder, not the
scheduled offsets of the timing plan, sets the SRAM clock arrivals. The
one miss is twelve ports without a port buffer, scan ports and status
outputs whose drivers the layout did not buffer. The flow's port
buffering must cover every port, those under case analysis included.

Only these three checks were run. The rest of the sign-off (gate-level
simulation, equivalence of the final netlist, crossings, routing and
antenna checks by the command, power and IR drop, DRC and LVS on a GDS
that is not streamed yet) is open, as are the project's own clock, skew
schedule, hold-buffer and IR-sum scripts.
