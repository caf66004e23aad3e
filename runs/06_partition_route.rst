.. ===========================================================================
.. 06_partition_route.rst
.. Partition floorplan for routing and the first route
.. ===========================================================================

==============================================
Run 06: Partition floorplan and first route
==============================================

The partition of commit 527f4c6 placed and built its clock tree, but
global routing stopped:

.. code-block:: text

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 197% near (864.0, 1252.8) um
   [WARNING GRT-1285] 409 nets must cross the edge of the area from (0.0, 0.0) to (1557.1, 1281.6) um,
                      but at these settings the router counts 166 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The four northern SRAMs stood in two face-to-face pairs whose channels
were closed by the die edge at one end, and an SRAM blocks Metal1 to
Metal4 while Metal5 runs horizontally, so every net of those channels had
to leave through the 60 um gap between the two SRAM columns. The
signal pins that are not tied off (139 on each chip-queue SRAM, 118 on
each deskew SRAM) made the 409 nets across that edge.

Below the north row the west and east stacks no longer share a height,
so every pin channel opens sideways onto rows of logic: the chip-queue
pair keeps a 120 um channel and the deskew pair a 150 um one, each SRAM
stands 19.2 um in from the core edge, and the signal pins take the west
half of the south edge. Each arrangement was judged at global route; the
full table of trials is in doc/floorplan.rst.

The figures before and after are listed in the following table, from
the project's flow at commit e11bb74 for the column after.

====================================  ===============  ===============
Figure                                Before           After
====================================  ===============  ===============
Die (um)                              1557 x 1501      1557 x 1508
Placement WNS, ideal clocks (ns)      -0.58            0.00
Clock tree: setup / hold WNS (ns)     0.00 / +0.10     0.00 / +0.10
Global route                          failed           no edge short
Detailed route violations             not reached      0
Antenna violations after repair       not reached      0
Setup WNS after extraction (ns)       not reached      0.00
Hold WNS, finish report (ns)          not reached      -0.61
Hold WNS, SPEF on both corners (ns)   not reached      +0.21 slow, +0.06 fast
====================================  ===============  ===============

The finish stage extracts one process corner in its own session and its
report printed -0.61 ns of hold (a deskew SRAM data input, -0.24 ns in
its path report). A separate timing session that read the stage's SPEF
on both corners found hold met at both: +0.21 ns at the slow corner and
+0.06 ns at the fast one, the closest being SRAM data and address inputs
and a scan input. Neither uses the minimum-RC extraction that sign-off
applies at the fast corner, so the hold figure is not settled, and the
scheduled early SRAM clocks of design review R10, with a delay cell on
each SRAM input where needed, are not built yet. The tree builder spent up to
1.43 ns of skew on setup, which the 0.6 ns skew target does not allow
outside the scheduled groups; the own skew report that would judge it is
not written. Nothing was signed off: no GDS was streamed, and the
sign-off timing, DRC and LVS were not run.
