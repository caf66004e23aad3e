.. ===========================================================================
.. 05_floorplan_check.rst
.. The floorplan check seen to fail on bad inputs
.. ===========================================================================

===========================================
Run 05: Floorplan check on bad inputs
===========================================

The floorplan check (scripts/check_floorplan.tcl) holds a placed DEF and
the flow's settings to the floorplan and scan targets. It was run on two
damaged copies of the placed partition to see it fail.

==================================  =====================================================  =========
Damage                              Lines of the check                                     Exit
==================================  =====================================================  =========
One chip-queue SRAM turned R270     orientation, pins facing west, macro overlap,          1
                                    keep-out intrusion, negative channel (5 failures)
VDDARRAY! taken off the VDD net     FAIL supply.connected: 7 supply pins off their net,    1
                                    first g_queue[0].u_queue.u_sram.u_macro/VDDARRAY!
Undamaged placement (527f4c6)       49 passed, 0 failed, outline open in signoff/pending   0
==================================  =====================================================  =========

The first damage was made with sed on the orientation of one macro in a
copy of a placed DEF of an earlier netlist, the second by removing the
VDDARRAY! connection from the VDD special net of the placed partition.
check_power_grid still passed on the second copy, since the grid itself
stays whole; the connection count is what finds a floating macro supply.
