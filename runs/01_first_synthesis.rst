.. ===========================================================================
.. 01_first_synthesis.rst
.. First synthesis of the partition and the choice of FINGERS
.. ===========================================================================

=======================================
Run 01: First synthesis and FINGERS
=======================================

The partition was synthesized at 6.3578 ns with the slow library and the
technology LEF, from the RTL of commit 6fd0e6e, with the project's
synthesis script and the sizing parameter overridden in a scratch build
for each value. The plan expected about 14,000 cells fixed and 3,000 per
finger, and asked for the FINGERS nearest 25,000 cells.

The counts are listed in the following table. Logic cells leave out
buffers, ties, flip-flops and latches.

=======  ======  ======  ==========  =======  =================
FINGERS  Cells   Logic   Flip-flops  Latches  Cell area (um2)
=======  ======  ======  ==========  =======  =================
5        43,548  32,606  6,619       2,816    753,490
6        49,716  37,625  7,712       2,816    860,707
8        63,329  48,409  9,898       2,816    1,087,019
10       77,465  58,333  12,604      2,816    1,335,770
12       92,276  70,746  15,830      2,816    1,611,087
=======  ======  ======  ==========  =======  =================

A finger costs about 6,970 cells and the fixed part about 8,700, so no
value in the accepted range comes near 25,000. FINGERS is set to 5, the
nearest. The finger is about twice the plan's estimate: of its 569
flip-flops, 170 are the four pilot sums, 167 the estimate and loop
filters and 60 the PN generators with their catch-up, and its four lanes
add 345 more (accumulators, dump registers and tags).

At 5 fingers the partition holds 753,490 um2 of cells and 664,608 um2 of
SRAM. At 62% utilization a footprint comes to about 2.2 mm2, so the L of
about five footprints cannot meet the 7 mm2 outline (design review R8).
The miss is listed in signoff/pending with its figure.

The synthesis estimate of the worst path was -0.86 ns (TNS -328 ns), in
the finger's PN catch-up counter, its pilot accumulators and its loop
filter adder. Run 04 records their fix.
