.. ===========================================================================
.. verification.rst
.. Top-level testbench, its runs and what they cover
.. ===========================================================================

=====================================
Glaucodot-RAKE Verification Plan
=====================================

The testbench ``rake_tb`` (``tb/rake_tb.sv``, with the host-link driver
``rake_tb_host`` in ``tb/rake_tb_host.sv``) drives ``rake_top`` at its ports
and checks every symbol word against the reference model
(``model/rake_model_pkg.sv``), one ``rake_carrier_model`` per carrier. It was
written from the specification and the interface specification, not from
the RTL. The partition is tested where it stands, as the four instances
under the top. The bench overrides no parameter, reaches nothing inside the
design, uses no DPI and writes no file. Each run ends with ``BENCH PASS``
when every check passed, and a failed check calls ``$error``.

1. Testbench
============

1.1 Clocks and modes
--------------------

The clocks are listed in the following table. The clk_core period is taken
from ``+period_ns``, and clk_smp is generated as exactly four clk_core
periods, so that a chip is 128 core cycles over any length of run.

==========  ===========  ====================================================
Clock       Period (ns)  Note
==========  ===========  ====================================================
clk_core    6.3578       ``+period_ns``
clk_smp     25.4312      Four clk_core periods, first edge 1.3 ns late
clk_host    10.0
clk_scan    6.3578       Only in the test-mode check, else held low
==========  ===========  ====================================================

scan_en and scan_in are held at 0 in every run, and test_mode is held at 0
except in the test-mode check at the start of the fingers run. There
test_mode is high, clk_host runs at the clk_core period and clk_scan follows
it, so that every domain of the block runs on clk_scan while the bench's
drivers stay in step. The sample bus then carries a valid word in one
cycle of four, which keeps a chip at 128 cycles. Inputs change
and outputs are sampled at the falling edge of their clock, half a period
away from the edge that makes a transfer, which keeps the bench free of
races in Verilator, in the simulator and on netlists.

1.2 Stimulus
------------

The sample bus carries phase p of carrier c in clk_smp cycle 4p + c of each
chip, from the model's ``sample(t, q)``, where t is the bench's own chip
count. The stream starts at chip 0 after the tables are written, so the
partitions' chip count starts with it. After a sample or core reset the
bench keeps counting, and every timing register is written relative to the
chip at which the partitions restart (``set_time_origin`` in the model).

The host-link driver queues packets and sends them back to back. Writes are
posted, reads wait for their one response word, and the driver records the
time at which the last word of every packet was taken. A host reset cuts
the packet being sent, and a reset of either side drops every read not yet
answered, as interface section 3.2 states.

1.3 Checks
----------

Every symbol is checked when it is taken. The full window index is the one
nearest the last window of the carrier that has the three low bits of the
word. The symbol must lie in the windows that the run allows at that moment,
must not repeat, and must equal ``expected(window, slot)``. Each run then
checks that every symbol expected in its windows was delivered.

The first window of every enable or timing write is computed by the bench
from specification section 2.5 (17 chips, or 132 chips where the parity
matches a window still processed) and compared with F_STATE. Where the write
arrives within half a chip of a threshold, either window is accepted and the
run prints which one the design chose. The model is then given the finger
from that window on.

The port rules in the following table are checked in every run, at every
clock edge that they concern.

================================================  ==========================
Rule                                              Source
================================================  ==========================
host_in_ready changes only at a clk_host edge,    Interface 3.2
except when rst_host_n clears it
host_in_ready low while rst_host_n is asserted    Interface 3.2
host_in_ready low from the third clk_host edge    Interface 3.2,
after rst_core_n until at least 256 clk_core      specification 4.4
cycles after its release
host_out_valid low while either reset is          Interface 3.2
asserted, and no response without a read
sym_valid low while rst_core_n is asserted        Interface 1
Every read answered within 4,000 clk_host cycles  Interface 3.1
Watchdog of 8 windows (131,072 clk_core cycles)
================================================  ==========================

2. Runs
=======

Each run is a few windows long, with the stream started at chip 0 and most
fingers programmed so that window 0 is their first. The runs are listed in
the following table with what each checks beyond the symbols of its
windows.

==============================  ============================================================
Run                             Checks
==============================  ============================================================
``+test=workload``              Every finger of every carrier on, all 512 slots at length
                                128 and descrambled, window 0. Prints
                                ``FIGURE fingers_per_carrier`` and
                                ``FIGURE products_per_cycle`` (section 3). C_COUNTS,
                                LC_STATUS, F_COUNTS, F_POSITION, F_ESTIMATE, F_ENERGY and
                                lock against the model.
``+test=lengths``               Lengths 4 to 128 on all four mask sets, flags mixed and all
                                on, windows 0 and 1 after the long-code load and across
                                their boundary. A quarter-turn phase step at window 1 with
                                KE = 0 (carrier 1). Full-scale input on a matching
                                length-128 channel weighted by the auxiliary pilot
                                (carrier 2). sym_ready low 9,000 cycles of every window.
``+test=resets +reset=core``    rst_core_n asserted 2 ns before a clk_host edge in the
                                middle of a stream of write packets. Packets completed
                                after the release take effect, those completed in reset are
                                dropped, and all other registers read their reset values.
                                Traffic again from the restarted chip count.
``+test=resets +reset=sample``  rst_smp_n in the middle of window 1 and of a write stream,
                                released so that its first cycle carries phase 0. Window 0
                                still read out, nothing later until the fingers are written
                                again, F_STATE samples-lost and TOP_STATUS, every write
                                taken. Traffic again from the restarted chip count.
``+test=resets +reset=host``    rst_host_n after two words of a write packet with a read in
                                flight, the next packet offered in the first cycle after
                                release. The cut packet and the read leave no trace, the
                                others take effect, and window 0, read out after the reset,
                                is untouched.
``+test=grid``                  Every finger at sample phase 4, so that the last chip's
                                nominal write falls 0 to 3 cycles from its grid boundary,
                                with clk_smp stretched 1 ps every second period (about one
                                core cycle over windows 0 and 1). No pass skipped.
``+test=tables``                Slot and mask writes refused and flagged while fingers run
                                and while the last window is processed, tables unchanged,
                                C_CLEAR. Idle only after the last window is read out. New
                                tables written while idle, no symbol with every finger
                                off, and the new tables used from the first window after
                                re-enable (carriers 0 and 1).
``+test=spread``                A finger 200 chips late (carrier 0) and one 130 chips late
                                (carrier 2), each on an antenna with no signal: other
                                symbols exact, their dropped dumps counted and rising, no
                                overrun. A finger moved 15 chips later and one enabled in
                                the middle of window 0 (carrier 1).
``+test=loop``                  Loop on with KD = 0: hunting between offsets 64 and 80
                                (carrier 0), walking later across +80 (carrier 1), walking
                                earlier across -80 and then hunting around it (carrier 2),
                                and a path between two sample phases with noise (carrier 3).
                                Skipped passes, position, estimate, energy and lock against
                                the model.
``+test=longcode``              One finger moved 10 chips earlier, so that windows 1 and 2
                                never open (carrier 0), one finger paused over windows 1 and
                                2 (carrier 1), every slot descrambled. A finger moved 30
                                chips earlier with others running (carrier 2).
``+test=fingers``               First, with test_mode high and clk_scan clocking every
                                domain: identity, and finger 0 of each carrier finds its
                                first window and starts receiving. Then, after a reset into
                                the functional clocks, every finger of every carrier with
                                the loop on, 1 or 2 eighths after its own path, so that it
                                walks later across +80 (one idle pass) and then hunts
                                between its early and late sample. The auxiliary pilot is
                                selected on half of the fingers. F_POSITION, F_ESTIMATE with
                                its window, F_ENERGY and F_STATE of every finger after
                                windows 2 and 3, and skipped passes, against the model.
                                The PN positions are moved back by whole windows, so that
                                the window indices of carriers 0 to 3 run from 190, 62,
                                126 and 254 and cross 191/192, 63/64, 127/128 and 255/0.
                                Carrier 3 meets the short-PN wrap and its inserted zero
                                with every finger.
``+test=overrun``               sym_ready held low from chip 250 until two chips after
                                finger 0 of carrier 0 starts pass 96 of window 2, beyond
                                the allowance of specification section 4.3, on every
                                carrier. Window 2 is never delivered, windows 0, 1 and 3
                                are exact, C_COUNTS shows exactly one overrun, and every
                                finger's F_COUNTS shows every dump of window 2 dropped.
                                The long codes load at the start of window 2, so windows 0
                                and 1 go out without their bits and LC_STATUS counts
                                exactly two such windows of three sent. Carrier 0 has its
                                last finger 112 chips after finger 0 on an antenna with no
                                signal. Its windows 0 and 3 are forced closed, and window
                                1 is forced closed as the next window while window 0
                                waits for readout (section 2.2).
==============================  ============================================================

2.1 Window indices
------------------

The model counts windows from PN index 0 of lap 0, so a finger whose PN
position lies a few windows before a lap's end has negative windows in the
model. The bench keeps, for each carrier, the number of whole windows by
which its positions were moved, and waits for and checks the windows of
that carrier with it. The windows of the fingers run are listed in the
following table.

=======  ================  ===============  ==============
Carrier  Model windows     Index (8 bits)   Crossing
=======  ================  ===============  ==============
0        -66 to -63        190 to 193       191/192
1        -194 to -191      62 to 65         63/64
2        -130 to -127      126 to 129       127/128
3        -2 to 1           254 to 1         255/0, PN wrap
=======  ================  ===============  ==============

Every carrier has every finger on, so each finger index meets each
crossing. The first window and the window in processing in F_STATE, and
the window of F_ESTIMATE, are read for every finger after the third and
fourth window.

2.2 Forced close of the next window
-----------------------------------

Window w is forced closed when some finger starts pass 96 of w + 1
(specification section 4.2). The rule applies in the same way to w + 1
while w is still held, which only happens when the readout of w is held
off. In the overrun run finger 0 of carrier 0 sits at 24 chips and phase 0,
so it starts pass 0 of window w at chip 151 + 128 w. The late finger sits
at 136 chips and starts pass 0 of window w at chip 263 + 128 w, so it is
in pass 112 of w when finger 0 starts pass 96 of w + 1. sym_ready stays
low until two chips after finger 0 starts pass 96 of window 2, so window
1 is closed as the next window, with window 0 still waiting for readout.

The late finger's dropped dumps are counted as follows: every slot that
is on in window 2, which is discarded, and in each of windows 0, 1 and 3
the slots of passes 112 to 127 (pass i works Walsh slot p, the 7-bit
reversal of i). The slots of pass 111, which ends at the close, may be
counted or not, because the specification does not give the cycle of the
close against a dump made at the same pass boundary. The late finger adds
zero to every entry, so the symbols of the carrier are still exact.

3. Throughput figure
====================

``products_per_cycle`` is measured in the workload run over window 0, the
first whole window with every finger running. For each carrier the products
are the sum, over the symbols delivered for that window, of the slot length
times the fingers that the model counts for the window. They are divided by
the clk_core cycles from the first symbol of window 0 to the first symbol
of window 1, and the four carriers' rates are added. One window is measured
because every further window costs a window of simulation in every run of
the sign-off bench (section 6). A carrier that keeps up delivers 512 slots of length 128
for FINGERS fingers every 16,384 cycles, which is 4 FINGERS products per
cycle, so the sum is 16 FINGERS (80 at FINGERS = 5). The sign-off goal
``products_per_finger_cycle`` divides it by 4 FINGERS and must reach 3.98.
The run fails below that.

4. Coverage of the review
=========================

The findings and cases of the design review that a simulation can show are
covered as listed in the following table.

=====  ====================================  ==========================================
ID     Run                                   How
=====  ====================================  ==========================================
R1     resets (sample), tables               No symbol after the flush or with tables
                                             loaded and fingers off, then windows from
                                             the fingers' first window only
R2     grid                                  Last chip 0 to 3 cycles from the boundary,
                                             sample phase swept, all symbols exact
R3     resets (core, sample, host)           Register map equals the completed writes,
                                             packet in the first cycle after release
R4     tables                                Refused and flagged, new tables from the
                                             first window after re-enable
R5     spread                                Finger 200 chips late, drop count rises,
                                             other symbols exact
R6     spread                                Re-timed and newly enabled fingers, first
                                             window checked, no overrun, no window lost
R7     lengths, workload, longcode           Descrambled symbols of lengths 4 to 128
                                             over several windows
R11    lengths                               Phase step at window 1 with KE = 0, the
                                             slots of pass 127 included
R12    lengths                               Full-scale input, 128 chips of 127
C1     longcode                              Windows never opened and a pause, every
                                             slot descrambled, LC_STATUS clean
C2     longcode                              Finger 30 chips earlier, first window
                                             w + 3, window w exact
C3     tables                                Write refused while the last window is
                                             processed, idle only after its readout
C4     spread                                Finger 130 chips late, other symbols exact
C5     resets (core), every run              Edge rule on host_in_ready, packet framing
                                             after rst_core_n
C6     loop                                  Hunting across the half-grid point loses
                                             at most the one pass of the crossing
=====  ====================================  ==========================================

R8, R9, R10 and R13 concern area, routing and timing, and are covered by
the layout runs and sign-off.

5. Not covered
==============

The bench does not cover the following, for the reason given.

* Scan shift. The scan chains are inserted by the layout and are simulated
  by their own script. Test mode with scan_en low is checked only for as
  long as a finger needs to start receiving.
* A deskew entry that saturates at plus or minus 32767, where the result
  depends on the order of the updates. Every run keeps the sums below it.
* An overrun that discards two windows in a row, or a window whose state
  is still open when w + 2 starts. The overrun run discards one window while
  its older window is being read out.
* Wrapping of the 15-bit chip count and of the status counters. The runs
  last fewer than 8 windows. The 8-bit window index and the short-PN index
  do wrap in the fingers run.
* The release of the partition's own reset synchronizer (interface section
  6). Leaving it out, or releasing one cycle early, moves the end of reset
  by one or two clk_core cycles. Neither specification states an outcome
  at that precision: host_in_ready is only bounded below (256 cycles after
  rst_core_n), the top's synchronizer and the sample crossing add a number
  of cycles that is not given, and every run releases rst_core_n far from
  a phase-0 sample.
* A status read that meets the finger's own update, where either value is
  allowed. Finger status is read in the middle of a window.
* Loop moves of fingers in slot 1 to 3 of their chip-queue SRAM that cross
  -80 cycles, where the specification leaves open whether the offset counts
  from g = 0 or from the finger's own grid start g = s. A walk later across
  +80 gives the same outcome either way, and the fingers run makes it in
  every slot. The walk earlier is made by slot-0 fingers only (loop run).
* A full sample FIFO. The sample bus is never held off and clk_core empties
  the FIFO four times faster than clk_smp fills it, so no stimulus within
  the specification fills it, and its outcome is not specified.
* The order in which the combiner takes dumps. Interface section 4.3 leaves
  it free, and every run keeps the deskew sums below saturation, where the
  order would show.
* Other values of FINGERS than the one built. The bench finds the count from
  F_CTRL writes and adapts every run to it.

6. Simulated length
===================

Every run starts with about 40 us of reset, finger count and table writes,
and the first window of symbols is read out about 2.3 windows after the
sample stream starts, so no run can be much shorter than 300 us. The
simulated length of each run is listed in the following table.

==============================  ==========  ====================
Run                             Length      Windows of symbols
==============================  ==========  ====================
``+test=workload``              384 us      0, first of 1
``+test=lengths``               395 us      0 and 1
``+test=resets +reset=core``    601 us      0, then 3
``+test=resets +reset=sample``  599 us      0, then 3
``+test=resets +reset=host``    289 us      0
``+test=grid``                  396 us      0 and 1
``+test=tables``                600 us      0, then 3
``+test=spread``                566 us      0 to 2
``+test=loop``                  594 us      0 to 3
``+test=longcode``              612 us      0 and 3
``+test=fingers``               754 us      0 to 3
``+test=overrun``               671 us      0, 1 and 3
==============================  ==========  ====================

The twelve runs simulate 6.5 ms of clk_core, about 62 windows. The cost of a
window in the simulator is set by the partitions, in which every latch
cell of the slot and mask tables and every gated clock of the lanes is
evaluated at each clock edge.

7. Mutation survivors
=====================

The mutants of the partition that no run can catch are listed in the
following table with the reason.

=========================================  ===================================================
Mutant                                     Reason
=========================================  ===================================================
Slot table read data never reset           The register is loaded in every cycle and
                                           nothing reads it in the first cycle after
                                           reset, when cfg_ready is still low and no finger
                                           runs.
Reset synchronizer, first stage stuck at   The partition leaves reset one or two cycles
1, or bypassed as in test mode             early. No outcome at that precision is specified
                                           (section 5).
Short-PN next chip at index 32767 not      The generator state at index 32767 holds m(32767)
held at zero                               = m(0) = 0 in the bit that is used, so the next
                                           chip is 0 with or without the hold. The fingers
                                           run passes the wrap with every finger.
Bit 7 of a finger's current window set     Only reaches the combiner for the eight cycles
in its oldest-window report                after an idle pass of a finger that still works
                                           an old window, and then only delays a close by
                                           those cycles.
=========================================  ===================================================
