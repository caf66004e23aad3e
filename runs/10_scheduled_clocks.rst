.. ===========================================================================
.. 10_scheduled_clocks.rst
.. Scheduled SRAM clocks in band at both corners
.. ===========================================================================

=====================================================
Run 10: Scheduled SRAM clocks at both corners
=====================================================

The partition was laid out again from its synthesized netlist with the
clock schedule of commit f25ae04 and checked at commit 828ae6d. The top
was not laid out again.

1. Cause
========

Run 09 missed the band at the fast corner in every scheduled group, by up
to 0.491 ns:

.. code-block:: text

   FAIL clocks.rake_carrier.schedule.fast: worst miss 0.491 ns, offsets 0.159 to 0.314 ns
        (within 0.25 ns of 0.65 ns)

The single intent of 0.65 ns assumed that a buffered offset at the fast
corner is 0.53 of its slow value. The routed partition gave 0.35 to 0.41,
so no offset within the band at the slow corner could reach 0.40 ns at
the fast one. The offsets were also spread widely (0.46 to 0.79 ns at the
slow corner). Each pin was hung on the tap whose estimated arrival was
nearest to one slow-corner target, up to three pins shared a tap, and the
long wires to the chip-queue SRAMs were estimated 0.11 to 0.16 ns short.

2. Fix
======

Each group now has its own intent, derived from the offset that its SRAM
read paths need at the slow corner (floorplan document, section 5.1):
0.29 ns for the chip queue and 0.26 ns for the deskew queue. Each SRAM
gets one driver for its scheduled pins. Its tap, the driver size and an
optional second stage are chosen by trial on the placement's wires, to
bring the offsets nearest to the intent at both corners together. Taps
behind a clock gate are never used, and a tap carries at most one SRAM.

Three builds led there, each routed in the same build folder. On run 09's
placement with per-pin buffers chosen by trial and both intents at 0.40
ns, every pin was in band, but with 0.025 to 0.053 ns to spare. With the
derived intents and per-pin buffers, the deskew offsets spread from 0.18
to 0.40 ns at the slow corner, because three deskew pins shared one tap
and the taps' arrivals left gaps. Allowing one pin per tap then hung two
pins on taps behind clock gates (``clknet_0__000672_``, a chip-queue mask
gate, and ``clknet_0__000566_``, a slot-table row gate), as the schedule's
own report showed. That build was not checked further, and it led to the
ungated taps, the per-SRAM drivers and the second stage.

The clock check now judges each group against its own intent and times
the shift mode too, and it writes the skew schedule that the floorplan
document includes:

.. code-block:: text

   PASS clocks.rake_carrier.schedule.chip_queue.slow: worst miss 0.114 ns, offsets 0.319 to 0.404 ns over 3 pins (within 0.25 ns of 0.29 ns)
   PASS clocks.rake_carrier.schedule.chip_queue.fast: worst miss 0.155 ns, offsets 0.135 to 0.162 ns over 3 pins (within 0.25 ns of 0.29 ns)
   PASS clocks.rake_carrier.schedule.deskew.slow: worst miss 0.106 ns, offsets 0.321 to 0.366 ns over 8 pins (within 0.25 ns of 0.26 ns)
   PASS clocks.rake_carrier.schedule.deskew.fast: worst miss 0.132 ns, offsets 0.128 to 0.157 ns over 8 pins (within 0.25 ns of 0.26 ns)
   PASS clocks.rake_carrier.skew.clk_scan.slow: 0.253 ns over 9702 registers, 1.405 to 1.657 ns (at most 0.6 ns)

3. Results
==========

The partition's figures before and after are given in the following
table. SRAM path slacks are the worst over the seven SRAMs, from the flat
timing of the functional mode with the extracted wires of each corner.

========================================  ======================  ======================
Figure                                    Run 09                  Run 10
========================================  ======================  ======================
Intent, chip queue / deskew               0.65 / 0.65 ns          0.29 / 0.26 ns
Chip-queue offsets, slow (ns)             0.456 to 0.638          0.319 to 0.404
Chip-queue offsets, fast (ns)             0.159 to 0.228          0.135 to 0.162
Deskew offsets, slow (ns)                 0.600 to 0.785          0.321 to 0.366
Deskew offsets, fast (ns)                 0.237 to 0.314          0.128 to 0.157
Worst band miss, slow / fast              0.194 / 0.491 ns        0.114 / 0.155 ns
SRAM read setup slack, slow / fast        +0.387 / +4.05 ns       +0.183 / +3.99 ns
SRAM input setup slack, slow / fast       +1.396 / +4.43 ns       +2.013 / +4.66 ns
SRAM input hold slack, slow / fast        +0.196 / +0.061 ns      +0.128 / +0.052 ns
Insertion, clk_core slow / fast           1.815 / 0.790 ns        1.740 / 0.730 ns
Skew, clk_core slow / fast                0.306 / 0.171 ns        0.253 / 0.110 ns
Flat hold, func and shift, slow / fast    +0.196 / +0.061 ns      +0.128 / +0.052 ns
Flat setup, every mode and corner         0.00 (latches borrow)   0.00 (latches borrow)
Sign-off hold, func slow / fast           +0.190 / +0.053 ns      +0.110 / +0.049 ns
Sign-off latency, skew, port skew (slow)  1.54, 0.29, 0.15 ns     1.50, 0.26, 0.12 ns
Hold buffers                              0.42%                   0.52%
Router violations, antenna nets           0, 0                    0, 0
========================================  ======================  ======================

Sign-off's timing groups (``signoff run signoff/rake_carrier.toml --only
timing``) passed on the run 10 layout: slack 36 of 36, clocks 10 of 10,
electrical 19 of 19, and corners, parasitics, exceptions, constrained
and sdc. The project's checks that ran (clocks in both modes, flat timing
in both modes and corners, hold buffers, route) passed, and the final
netlist was proved equal to the RTL (``make
equivalence-final-rake_carrier``).

At the top, the clock check was run on run 09's routed top with run 10's
partition netlist and parasitics in each copy. Every group passes with
the partition's own figures in all four copies. In shift, clk_scan's
insertion is 4.320 ns and its skew 0.570 ns at the slow corner, against
5.1 and 0.6 ns (0.553 ns with run 09's partition), so the shift skew
across the three trees has little room left.

4. Not checked
==============

The top was not laid out again on run 10's partition views, and the
partition's full sign-off (DRC, LVS, gate-level simulation, IR drop and
the rest) was not run on this layout. The intents rest on two layouts of
the same netlist, and a later floorplan moves the SRAM read paths, so
the derivation of section 5.1 is to be repeated on the next layout.
