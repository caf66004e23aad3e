.. ===========================================================================
.. interface.rst
.. Ports, packets, registers and symbol words
.. ===========================================================================

=========================================
Glaucodot-RAKE Interface Specification
=========================================

Glaucodot-RAKE is entered through four interfaces at the top level
(``rake_top``): the sample bus, the host link, the symbol output and the
clock, reset and test pins. Each carrier partition (``rake_carrier``) is
entered through its own sample, configuration, status and symbol ports,
which only the top level drives. Every port is registered at the boundary
of the level that owns it. All numbers are two's complement unless a table
says otherwise, and bit 0 is the least significant bit.

1. Top-level ports
==================

The top-level ports are listed in the following table.

=====================  =====  ========  ======================================
Port                   Dir    Clock     Function
=====================  =====  ========  ======================================
clk_core               in     --        Core clock, 157.2864 MHz (128 per chip)
clk_smp                in     --        Sample clock, 39.3216 MHz
clk_host               in     --        Host clock, 100 MHz
clk_scan               in     --        Scan shift clock, 25 MHz
rst_core_n             in     async     Core reset, active low
rst_smp_n              in     async     Sample-domain reset, active low
rst_host_n             in     async     Host-domain reset, active low
smp_data[45:0]         in     clk_smp   Sample bus word (section 2)
sym_data[39:0]         out    clk_core  Symbol word (section 5)
sym_valid              out    clk_core  Symbol word valid
sym_ready              in     clk_core  Symbol word accepted
host_in_data[15:0]     in     clk_host  Host packet word (section 3)
host_in_valid          in     clk_host  Host packet word valid
host_in_ready          out    clk_host  Host packet word accepted
host_out_data[31:0]    out    clk_host  Read response word
host_out_valid         out    clk_host  Read response valid
host_out_ready         in     clk_host  Read response accepted
test_mode              in     static    Selects clk_scan for every clock
scan_en                in     clk_scan  Scan shift enable
scan_in[7:0]           in     clk_scan  Scan chain inputs
scan_out[7:0]          out    clk_scan  Scan chain outputs
=====================  =====  ========  ======================================

A transfer on a valid/ready port takes place at a rising edge of its clock
with valid and ready both high. Once valid is high it stays high, with its
data unchanged, until the transfer. Ready may change at any edge.

2. Sample bus
=============

Each clk_smp cycle carries one carrier's two antennas at one sample phase.
The fields are listed in the following table.

=========  ==========================================================
Bits       Field
=========  ==========================================================
9:0        Antenna 0, in-phase sample (I)
19:10      Antenna 0, quadrature sample (Q)
29:20      Antenna 1, I
39:30      Antenna 1, Q
42:40      Sample phase, 0 to 7 within the chip
44:43      Carrier, 0 to 3
45         Valid
=========  ==========================================================

A full stream sends, in each chip, phase p of carrier c in cycle 4p + c of
the chip's 32 cycles, so that every carrier receives one sample every four
clk_smp cycles. The block does not depend on this order within a chip,
but the samples of one carrier must arrive in phase order, 0 to 7, once
per chip. A word with bit 45 low is ignored. The sample bus has no ready and is never held off.

3. Host link
============

3.1 Packets
-----------

Configuration and status travel in packets of 16-bit words on host_in. The
first word of a packet is its header.

=========  ==========================================================
Bits       Header field
=========  ==========================================================
11:0       Register address within the target
14:12      Target: 0 to 3 carrier partition, 4 top level, 5 to 7 none
15         1 for a read, 0 for a write
=========  ==========================================================

A write packet has three words: the header, data bits 15:0 and data bits
31:16. A read packet is the header alone, and is answered by exactly one
32-bit word on host_out. Responses come in the order of the read packets.
A read of a reserved target or of an unmapped address returns zero, and a
write to either is ignored.

A packet is collected on clk_host and crosses to clk_core whole, so that
either side's reset drops whole packets only. Packets are carried out in
the order in which they were received, and a read returns the register's
value after every earlier write of the link has taken effect.

3.2 Ready after reset
---------------------

host_in_ready is low while rst_host_n is asserted. It also goes low within
three clk_host cycles of the assertion of rst_core_n, at a clk_host edge,
and stays low until the core side has left reset and finished its
initialization (section 7 of the specification). While host_in_ready is
low the packet being collected is kept if rst_host_n is not asserted, and
is dropped if it is. host_out_valid is low while either reset is asserted,
and a read whose response was not yet sent when a reset arrived is never
answered.

4. Register map
===============

4.1 Top-level registers (target 4)
----------------------------------

The top level holds the long-code descrambler of each carrier. Carrier c
has its registers at 0x010 + 16c. Reset values are zero.

========  =============  ====  ==============================================
Address   Name           Acc   Contents
========  =============  ====  ==============================================
0x000     ID             RO    0x52414B45
0x001     TOP_STATUS     RO    Bit c (0 to 3): carrier c lost samples since
                               the last write to TOP_STATUS (sticky).
                               rst_smp_n sets all four bits
0x001     TOP_STATUS     WO    Any write clears the sticky bits
+0x0      LC_MASK_LO     RW    Long-code mask, bits 31:0
+0x1      LC_MASK_HI     RW    Long-code mask, bits 41:32 in bits 9:0
+0x2      LC_STATE_LO    RW    Generator load state, bits 31:0
+0x3      LC_STATE_HI    RW    Generator load state, bits 41:32 in bits 9:0
+0x4      LC_CTRL        RW    14:0 reference delay, 22:15 load window,
                               31 arm (reads 1 until the load happens)
+0x5      LC_STATUS      RO    0 running, 15:8 windows sent without their
                               bits (wraps), 31:16 windows sent (wraps)
========  =============  ====  ==============================================

4.2 Partition registers (targets 0 to 3)
----------------------------------------

Finger f (0 to FINGERS-1) has its registers at 16f. Writes to a finger at
or above FINGERS are ignored and its reads return zero. Every partition
register reads zero after a reset, except C_STATUS bit 0, which reads 1
once the initialization sweep is done, and the slot and mask table rows,
which keep their contents.

========  =============  ====  ==============================================
Address   Name           Acc   Contents
========  =============  ====  ==============================================
+0x0      F_CTRL         RW    0 enable, 1 antenna, 2 pilot select (0 common,
                               1 auxiliary), 9:3 auxiliary Walsh code,
                               10 loop enable
+0x1      F_TIMING       RW    14:0 PN position D, 17:15 sample phase
+0x2      F_LOOP         RW    3:0 estimate filter shift KE, 7:4 loop filter
                               shift KD, 11:8 loop threshold THR,
                               15:12 estimate scaling shift ES
+0x8      F_STATE        RO    0 receiving (from the on-time sample of chip
                               0 of window F), 1 lock, 2 samples lost
                               (sticky until the next F_CTRL or F_TIMING
                               write), 3 first window known, 11:4 first
                               window, 12 processing, 20:13 window in
                               processing
+0x9      F_POSITION     RO    14:0 current D, 17:15 current phase (after
                               loop moves)
+0xA      F_ENERGY       RO    19:0 filtered on-time pilot magnitude YO
+0xB      F_ESTIMATE     RO    7:0 I, 15:8 Q of the newest latched estimate,
                               23:16 its window
+0xC      F_COUNTS       RO    15:0 skipped passes, 31:16 dropped dumps
                               (both wrap, cleared by an F_TIMING write)
========  =============  ====  ==============================================

F_ENERGY, F_ESTIMATE and the lock bit are free while the finger is stopped
and until its window F has ended, and F_POSITION while it is stopped.

The carrier registers follow.

========  =============  ====  ==============================================
Address   Name           Acc   Contents
========  =============  ====  ==============================================
0x100     C_STATUS       RO    0 idle (tables writable), 1 table write
                               refused (sticky), 2 open window, 3 draining
                               (a window is being read out)
0x101     C_COUNTS       RO    15:0 windows drained, 31:16 overruns (wrap)
0x102     C_CLEAR        WO    Bit 1 clears the refused flag
0x200+p   SLOT_ROW       RW    Slot table row p (0 to 127): bits 4l+3:4l
                               hold mask set l's entry, {flag, length code}
0x300+r   MASK_ROW       RW    Mask table row r (0 to 31): bits
                               8(s-1)+2m+1:8(s-1)+2m hold mask set s
                               (1 to 3) at chip 4r + m (m 0 to 3)
========  =============  ====  ==============================================

Up to five words of a drained window may still wait at the partition's
symbol port once C_STATUS bit 3 falls.

C_STATUS bit 0 (idle) covers the partition only. It reads 1 once every
finger is stopped, no pass runs, no window is open or being read out, and
every word of the last window has left the partition's symbol port. Up to
five of those words can then still be in the top level: three in the
carrier's long-code stage (its input, hold and output registers) and two
in the symbol arbiter (the sym_data register and its skid register). Every
word carries the length code and descramble flag of its slot (partition
symbol word bits 35:32), so a table write accepted at idle does not change
them. They are transferred at the symbol output within 14 clk_core cycles
with sym_ready high after idle is read: the two arbiter words first, then
each of the three long-code words behind at most three words of the other
carriers. The bound holds once the window's long-code bits are ready,
which they are from the window's first symbol on.

A slot table entry holds the descramble flag in bit 3 and the length code
in bits 2:0. Code 0 switches the slot off, codes 1 to 6 give a length L of
2 to the power (code + 1), that is 4 to 128 chips, and code 7 is treated as
off. A mask table value m gives the mask chip +1, +j, -1 or -j for m = 0,
1, 2 or 3.

4.3 Conflicts at one register or resource
-----------------------------------------

The outcome where requests meet is given in the following table.

==============================================  ==============================
Requests                                        Outcome
==============================================  ==============================
Slot or mask table write while the carrier      Refused, table unchanged,
is not idle (C_STATUS bit 0 low)                C_STATUS bit 1 set
Slot or mask table write at idle while words    Accepted. The words are sent
of the last window are still in the top         unchanged, with the length
                                                and flag they left with
Table write, then a read of the same row        The read returns the new value
Status read meeting a finger's own update       The read returns either the
                                                old or the new value
F_TIMING or F_CTRL write while the finger       Takes effect at the finger's
receives a window                               next window boundary
Two writes of one register                      Applied in packet order
Two fingers updating one deskew entry           Both updates count; their
in the same or adjacent cycles                  order is free
Readout of a window meeting an update of the    The update goes to its own
other window                                    window; order free
Dump for a window that has closed or was        Dropped, counted in the
discarded                                       finger's F_COUNTS
Packet cut by a reset                           Dropped whole; no register
                                                changes
==============================================  ==============================

Saturation makes the result of one deskew entry depend on the order of its
updates only when a partial sum reaches plus or minus 32767.

5. Symbol output
================

Each transfer on sym_data carries one combined and descrambled symbol.

=========  ==========================================================
Bits       Field
=========  ==========================================================
12:0       Q, rounded from 16 bits
25:13      I, rounded from 16 bits
28:26      Window index, bits 2:0
37:29      Slot: mask set in 37:36, Walsh slot p in 35:29
39:38      Carrier
=========  ==========================================================

A rounded value is floor((x + 4) / 8), limited to -4096 to 4095. A flagged
symbol's 16-bit sum is negated with saturation before it is rounded, where
its long-code bit is 1 (specification section 6.3).

6. Partition ports
==================

The partition has a single clock, clk_core. Its reset rst_core_n comes
from the top level's synchronizer and is released again by a synchronizer
of the partition's own, two cycles later, so that the release reaches
every register of the partition within one period. Its ports are listed
in the following table.

=====================  =====  ==================================================
Port                   Dir    Function
=====================  =====  ==================================================
clk_core               in     Core clock (clk_scan in mode shift)
rst_core_n             in     Core reset, asserted asynchronously
smp_valid              in     Sample valid, one cycle per sample
smp_data[42:0]         in     Sample bus bits 42:0 of this carrier
smp_flush              in     One-cycle pulse: the sample domain was reset
cfg_valid              in     Request valid
cfg_ready              out    Request accepted
cfg_write              in     1 for a write, 0 for a read
cfg_addr[11:0]         in     Register address
cfg_data[23:0]         in     Write data (no register field is wider than 24 bits)
sts_valid              out    Read response valid (one cycle, no ready)
sts_data[31:0]         out    Read response data
sym_valid              out    Symbol valid
sym_ready              in     Symbol accepted
sym_data[57:0]         out    Partition symbol word (below)
test_mode              in     Test mode
scan_en                in     Scan shift enable
scan_in[7:0]           in     Scan chain inputs
scan_out[7:0]          out    Scan chain outputs
=====================  =====  ==================================================

Every read request is answered by one sts_valid pulse, in order, at least
one cycle after it is accepted. cfg_ready is low during reset and during
the initialization sweep of the deskew queue (section 6.1).

The partition symbol word is listed in the following table.

=========  ==========================================================
Bits       Field
=========  ==========================================================
15:0       Q partial sum
31:16      I partial sum
32         Descramble flag of the slot
35:33      Length code of the slot
44:36      Slot: mask set in 44:43, Walsh slot p in 42:36
52:45      Window index
53         First word of the window (1 on the first word sent of each
           window read out, else 0)
57:54      Age of the window in units of 16 windows (2,048 chips)
           when the word is loaded into the port register, saturating
           at 15
=========  ==========================================================

6.1 Reset and first access
--------------------------

The assertion of rst_core_n resets every register of the partition at
once, with no clock edge. cfg_ready, sts_valid and sym_valid fall with it.
A request already taken but not yet carried out is dropped without
changing any register, and a read not yet answered is never answered. The
slot and mask tables keep their contents. Every input is ignored while
rst_core_n is low.

The release is counted in rising edges of clk_core, edge 1 being the first
rising edge after rst_core_n rises. rst_core_n must meet the recovery time
to edge 1, which it does at the top level because it comes from a clk_core
register there. With test_mode low the ports then behave as listed in the
following table, whatever was offered on them before.

=====  ====================================================================
Edge   Partition
=====  ====================================================================
1, 2   The partition's own synchronizer releases its reset. The port
       registers are still reset, so a sample, flush or request offered at
       these edges is ignored.
3      First edge out of reset. The port registers take their inputs, so a
       phase-0 sample offered here is the first that can align the chip
       count. The initialization sweep of the deskew queue starts.
259    The sweep is done, after 256 writes.
260    cfg_ready rises.
261    First edge at which a request can be taken.
=====  ====================================================================

A request taken at edge T is carried out at edge T + 2. A write has then
taken effect, and a read drives sts_valid high for the one cycle from edge
T + 2 to edge T + 3. cfg_ready rises again at edge T + 7, so the next
request can be taken at edge T + 8. A slot table read is answered when the
shared read port is free (at T + 4 on an idle carrier), and cfg_ready rises
five edges after its answer. While no request is offered, cfg_ready is high
in every second cycle. A write taken at edge 261 is therefore seen by a
read taken at edge 269. sym_valid stays low until a finger has been enabled
after the release and its first window has been read out.

With test_mode high the synchronizer is bypassed and every edge in the
table comes two edges earlier, so cfg_ready rises at edge 258.

