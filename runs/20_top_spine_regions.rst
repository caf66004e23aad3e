.. ===========================================================================
.. 20_top_spine_regions.rst
.. Long-code regions and the spine height from demand
.. ===========================================================================

==========================================================
Run 20: Long-code regions and the spine height from demand
==========================================================

Run 19's top routed clean, but its global route left 747 tracks over the
router's adjusted capacity and still 311 after the repair at global
route, and only detailed routing cleared them. Its spine height of 240
um had come from a placement that gathered all four long-code units into
one cluster in the middle of the spine (design review finding T1).

Each long-code unit is now placed in a region in front of its own
partition, a band as wide as the partition and 120 um deep under its
halo. Synthesis names only registers, so a gate joins a unit when every
register and partition input that it feeds belongs to that unit, and a
repair buffer joins it when all its connections lie inside. A first rule
that joined a gate to the nearest registers put the arbiter's selection
gates into the regions, and the arbiter's grant then ran to every region
and back (-0.08 ns after the ECO). Repair buffers left outside a region
were pushed to its edge and crowded the channel between two regions,
where the last tracks of overflow stood.

The regions alone did not clear the router. With run 19's adjustments
(Metal3 0.5, Metal5 0.15) they left 627 tracks over. The top's rows are
under a third full, so Metal3 now keeps a quarter of its tracks for the
cells' pins and Metal5 a tenth, and the placement density is 0.40 in
place of 0.60. Setup read up to 0.38 ns worse after detailed routing
than at global route, so the repair at global route keeps 0.1 ns, and
the ECO repeats up to three rounds while the routed database misses.
The layout was made in the build of commit e4cc124 and repeated exactly
by trial x of the same settings.

The spine height was derived from the demand (floorplan document,
section 3.2). The nets across the worst cut of the placed spine fall
only from 613 to 579, because the shared units stay in the middle and
their buses reach every partition, and 579 nets at 0.62 of 3.93 tracks
per um need 238 um. The spine stays at 240 um, and with it the L and the
bounding box. The trials behind the figure are summed up in the
following table. Each is a top layout on the partition of run 16, with
regions 120 um deep unless the first column says otherwise.

==============================  ==========  ===============  ===============  ===========
Trial                           Spine (um)  Metal3 / Metal5  Overflow, first  Setup after
                                                             / before DR      ECO (ns)
==============================  ==========  ===============  ===============  ===========
Regions 90 um deep, density     240         0.5 / 0.15       627 / 382        not run
0.60
Regions, density 0.40           240         0.5 / 0.15       1234 / 985       not run
Regions of the unit's width,    240         0.5 / 0.15       15604 / 15567    not run
the spine's depth
Regions, density 0.40           200         0.3 / 0.15       400 / 393        not run
Regions, density 0.40           220         0.25 / 0.15      27 / 19          not run
Regions, density 0.40           230         0.2 / 0.15       25 / 22          not run
Regions, density 0.40           240         0.25 / 0.15      1 / 1            +0.134
Regions, joined buffers         240         0.25 / 0.10      0 / 0            -0.039
Run 20 (trial x)                240         0.25 / 0.10      0 / 0            +0.129
No regions, run 20's settings   240         0.25 / 0.10      15 / 10          +0.249
==============================  ==========  ===============  ===============  ===========

The run with joined buffers used the nearest-register rule and three ECO
rounds, and run 20 the fan-out rule and a 0.1 ns repair margin. Without
the regions the same settings leave 15 tracks over, so the regions and
the settings are both needed. The regions cost setup: the long-code
units now stand up to 4.3 mm from the arbiter at the spine's east end.

Run 20's global route, from its log:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          149650         47549           31.77%             0 /  0 /  0
   Metal3          411036        168237           40.93%             0 /  0 /  0
   Metal4          370677         64035           17.28%             0 /  0 /  0
   Metal5          481151        179008           37.20%             0 /  0 /  0
   TopMetal1        26474           640            2.42%             0 /  0 /  0
   Total          1438988        459469           31.93%             0 /  0 /  0
   Tightest area (3081.6, 547.2) (3110.4, 576.0) um: 102% of what detailed routing can fill

The figures of the layout are compared with run 19 in the following
table. Slack and clock figures are the project's own checks in the build
of commit e4cc124, and the sign-off slack by mode and corner is that of
run 21, whose top layout is the same.

====================================  =====================  =====================
Figure                                Run 19                 Run 20
====================================  =====================  =====================
Global route overflow, first and      747 / 311 tracks       0 / 0 tracks
before detailed routing
Nets across the worst cut (placed)    613                    579
Spine height                          241.92 um              241.92 um
L / bounding box                      10.903 / 13.623 mm2    10.903 / 13.623 mm2
Setup, func, slow / typ / fast        +0.455 / +1.913 /      +0.119 / +1.671 /
(sign-off slack check)                +2.412 ns              +2.309 ns
Hold, func, slow / fast               +0.373 / +0.129 ns     +0.353 / +0.131 ns
Hold, shift, slow / fast              +0.374 / +0.031 ns     +0.353 / +0.120 ns
Flat hold, func, slow / fast          +0.133 / +0.044 ns     +0.133 / +0.044 ns
Flat hold, shift, slow / fast         +0.133 / +0.044 ns     +0.133 / +0.044 ns
clk_core insertion, skew, slow        4.258 ns, 0.531 ns     4.249 ns, 0.478 ns
clk_core insertion, skew, fast        1.764 ns, 0.226 ns     1.783 ns, 0.179 ns
clk_scan insertion, skew, slow        4.808 ns, 0.531 ns     4.705 ns, 0.478 ns
clk_scan insertion, skew, fast        1.905 ns, 0.316 ns     1.856 ns, 0.179 ns
Hold buffers, own check               1.592%                 1.606%
Top cell area (hold-buffer check)     436,347 um2            459,277 um2
====================================  =====================  =====================

Every own check of the top passes on run 20's layout: floorplan and scan
(the outline open as listed), route, final equivalence, the scan shift of
all eight chains, the four-state run, flat timing in both modes at both
corners, clocks in both modes and hold buffers. The partition's layout
was laid out again with the new scripts and came out identical to run
16's. The picture of the routed top is runs/rake_top_route.png.
