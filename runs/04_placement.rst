.. ===========================================================================
.. 04_placement.rst
.. First placement of both levels at full size
.. ===========================================================================

==========================================
Run 04: Placement of both levels
==========================================

Both levels were synthesized and placed at full size with the project's
flow (make place-rake_carrier, then make views-placed and make place-rake_top
with PARTITION_VIEWS set to the placed views), from the RTL and
constraints of commit 527f4c6, at the slow corner with 5% OCV, 0.2 ns of
setup uncertainty, scan flip-flops and clock gates in, and ideal clocks.

4.1 Partition
=============

The first placement showed two groups of misses:

.. code-block:: text

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: g_queue[1].u_queue.g_slot[1].read_word[4]$_DFF_PN0_   -0.59 (recovery)
   Startpoint: g_queue[1].u_queue.u_sram.u_macro
   Endpoint: g_queue[1].u_queue.g_slot[0].read_word[34]$_DFF_PN0_  -0.58

The reset release reached 9,700 registers from the port with half the
period spent outside. The partition now releases its own reset through a
synchronizer, and no recovery path is below +0.33 ns. The remaining misses
are the 22 chip-queue SRAM read paths, whose clock-to-output of up to
5.6 ns is what the scheduled early SRAM clocks of the timing plan cover.
With that offset applied at the slow corner (-0.85 ns on the SRAM clock
pins, set in a timing session of its own and not in the flow), the
placement has no negative slack.

The figures are listed in the following table.

==============================  ==============  ===============
Figure                          Before          After (527f4c6)
==============================  ==============  ===============
Cells (synthesis)               47,066          54,075
Cell area (synthesis, um2)      815,609         852,231
WNS, ideal clocks (ns)          -0.59           -0.58
TNS, ideal clocks (ns)          -75.50          -3.82
WNS with SRAM offset (ns)       not run         0.00
Die (um)                        1557 x 1463     1557 x 1501
Utilization placed              72% of core     65.1% of rows
==============================  ==============  ===============

Every logic path meets at placement. The floorplan check passes 45 of
46 items: macro orientations and pin edges, 60 um channels, pins by
interface on the south edge, supply pins on TopMetal1, and eight chains
covering all 6,886 flip-flops. It fails the outline (four footprints take
9.35 mm2 of the 7.0 mm2 outline), which stands in signoff/pending.

4.2 Top
=======

The top was placed on the partition's early views (abstract and timing
models written from the placed partition with estimated parasitics).
The only misses were scan paths in mode func:

.. code-block:: text

   Startpoint: u_carrier3 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: scan_out[7] (output port clocked by clk_core)     -1.82
   u_ingress.u_fifo.memory$_DFFE_PP0P_/SCD                     -1.46

The scan flip-flops check their scan input whatever scan_en holds, and
scan_out carries data only in shift. Both now have false paths in mode
func with their reasons; the chain hops stay timed in mode shift. After
that the worst path is +0.18 ns (a long-code symbol register) and nothing
fails.

================================  ==============
Figure                            Value
================================  ==============
Cells (synthesis, top alone)      19,012
WNS, ideal clocks (ns)            +0.18
L area (mm2)                      12.410
Bounding box (mm2)                15.494
Notch share of bounding box       19.9%
Channels between partitions (um)  29.76
================================  ==============

The floorplan check passes 35 of 36 items and fails the L area, as for
the partition. Nothing beyond placement was run at either level: the
clock trees, the scheduled SRAM clocks, routing, extraction and sign-off
timing are open.
