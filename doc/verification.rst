.. ===========================================================================
.. verification.rst
.. Testbenches, their runs and what they cover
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
under the top, and its reset release at its own ports by a second
testbench, ``rake_carrier_tb`` (section 1.4). Neither bench overrides a
parameter, reaches inside the design, uses DPI or writes a file. Each run
ends with ``BENCH PASS`` when every check passed, and a failed check calls
``$error``.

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
host_out_valid and host_out_data held until the   Interface 1
transfer, unless a reset intervenes
sym_valid low while rst_core_n is asserted        Interface 1
sym_valid and sym_data held until the transfer,   Interface 1
unless rst_core_n intervenes
Every read answered within 4,000 clk_host cycles  Interface 3.1
Watchdog of 8 windows (131,072 clk_core cycles)
================================================  ==========================

1.4 Partition testbench
-----------------------

The testbench ``rake_carrier_tb`` (``tb/rake_carrier_tb.sv``) drives one
``rake_carrier`` at its own ports. Through the top, the sample FIFO and the
clk_host crossing hide the cycle at which the partition leaves reset, so
the edges of interface section 6.1 are checked here. clk_core runs at
``+period_ns``, inputs change and outputs are sampled at the falling edge,
and test_mode and scan_en are held low. The bench keeps a copy of F_CTRL,
F_TIMING and F_LOOP of every finger as written since the last reset, and
counts rising edges from each release as section 6.1 does. Every run makes
the three resets listed in the following table.

=================  ==========================================================
Reset              Stimulus
=================  ==========================================================
Power-on           Released at ``+phase`` percent of the period after a
                   rising edge. A write of finger 0's F_LOOP is offered from
                   before the release, and a phase-0 sample at edges 1 and
                   2 (and through the reset where the release falls in the
                   second half of the period). Finger 0 is then enabled.
Alone, no traffic  Asserted and released at random phases. A read of finger
                   0's F_LOOP is offered through the reset, and a phase-0
                   sample at edge 3 alone. Finger 0 is then enabled.
In mid-traffic     A sample every 16 cycles with its phases in order, every
                   slot row at length 128, every finger on, random writes
                   and reads of the finger registers and of fingers that are
                   not built, and sym_ready low in 30% of the cycles. The
                   reset is asserted before a rising edge while a symbol is
                   held and, where the traffic allows, a read is open, once
                   symbols flow (about 37,000 cycles). It is released at a
                   random phase with the stream and the traffic going on.
=================  ==========================================================

The checks are listed in the following table.

===========================================================  ============
Rule                                                         Source
===========================================================  ============
cfg_ready, sts_valid and sym_valid low 50 ps after the       Interface
assertion of rst_core_n, and low at every edge until edge    6.1
260 after the release
cfg_ready high at edge 260                                   Interface 6.1
The request offered through each reset taken at edge 261     Interface 6.1
A write taken at edge 261 read back, a read taken at edge    Interface 6.1
261 returns the reset value, and F_CTRL of every finger
reads zero after the reset in mid-traffic
A phase-0 sample at edges 1 and 2 leaves finger 0 without    Interface 6.1
a first window (F_STATE bits 0 and 3 clear), and one at
edge 3 gives it one (bit 3 set)
Every read answered once, within 16 cycles, with the value   Interface
last written, zero for a finger that is not built, and no    4.2, 6, 6.1
answer to a read open at the assertion
sym_data held until the transfer, and no symbol before a     Interface
finger is enabled or in the 2,000 cycles after the reset     1, 6.1
in mid-traffic
Table rows written while idle are not refused                Specification
(C_STATUS bit 1)                                             5
Watchdog of 120,000 clk_core cycles
===========================================================  ============

The sign-off configuration runs the bench with ``+phase=5 +seed=1``,
``+phase=50 +seed=2`` and ``+phase=95 +seed=3`` (lengths in section 6).
The sign-off bench check runs ``rake_tb`` alone, and these runs pass in
the coverage and mutant checks. They also pass in Verilator from zero,
all-ones and random starts, and in the simulator's four-state run, where
outputs are judged from the first rising edge on.

Each check was seen to fail on a scratch copy of the RTL with one fault
applied, as listed in the following table. None of these copies is kept.

==============================================  ==========================================
Fault                                           Check that failed
==============================================  ==========================================
First stage of the partition's reset            cfg_ready high at edge 259, first request
synchronizer stuck at 1 (mutant 16)             taken at edge 260, F_STATE first window
                                                known from the sample in reset
Synchronizer bypassed as in test mode           cfg_ready high at edge 258, first request
(mutant 17)                                     taken at edge 259, same F_STATE failure
Symbol output register reset synchronously      sym_valid still high after the assertion
F_LOOP without reset                            First-cycle read after the reset
sts_valid raised once more in the settle        sts_valid with no read open
state
sts_valid never raised for a read               Read not answered within 16 cycles
Combiner symbol FIFO count without reset        sym_valid high before edge 260
==============================================  ==========================================

1.5 Four-state run of the top
-----------------------------

The testbench ``rake_xcheck_tb`` (``tb/rake_xcheck_tb.sv``, with the
host-link driver ``rake_tb_host``) runs ``rake_top`` in the simulator's
four states from an unknown start, on three views: the RTL, the
synthesized top with the partition as RTL, and both routed netlists with
the kit's cell and SRAM models. ``make xcheck`` runs the three views. No
output may be unknown after reset, and every output must be sampled at
least once, so a run that never reaches a symbol fails rather than leaving
sym_data unjudged.

The three resets are held for 400 ns and released together. The sample
stream carries random antenna samples in the order of interface section 2
from the release on. The run then sets up a short channel on every
carrier, as listed in the following table.

==========  =================================================================
Step        Stimulus
==========  =================================================================
Reads       ID, C_STATUS of carrier 0 and F_STATE of carrier 3 finger 0, as
            soon as host_in_ready rises.
Tables      Every slot row and mask row of the four carriers. Every slot of
            every mask set is on, with lengths 4 to 128 in turn and the
            descramble flag on every other slot.
Finger      Finger 0 of each carrier on antenna 0 with its loop off, at
            sample phase 0 and a PN position below 128 chosen so that chip 0
            of its first window comes 24 chips after the write. F_STATE is
            read back for the first window.
Long code   Mask and load state of each carrier. The state is loaded 8
            chips after the write as that of the window before the
            finger's first.
End         Once every carrier has sent the 512 symbols of its first window,
            LC_STATUS of each carrier is read and the run ends 64 cycles
            later.
==========  =================================================================

The lead of 24 chips exceeds the 18 of specification section 2.5, because
the bench counts its chips from the first sample it sends and can run up
to a chip ahead of the carriers. A first window that slipped to the next
one would add 16,384 cycles and end the run at its limit. sym_ready is low
in every fourth clk_core cycle, so that symbols also pass through the
arbiter's skid register.

Outputs are sampled at the falling edge of their clock, as listed in the
following table.

==============  =========  ====================================================
Signal          Clock      Sampled
==============  =========  ====================================================
sym_valid       clk_core   From 100 ns into the reset to the end of the run
sym_data        clk_core   While sym_valid is high
host_in_ready   clk_host   From 100 ns into the reset to the end of the run
host_out_valid  clk_host   From 100 ns into the reset to the end of the run
host_out_data   clk_host   While host_out_valid is high
scan_out        clk_core   While rst_core_n is asserted
==============  =========  ====================================================

A signal fails when any of its samples is unknown or when it was never
sampled. scan_out is sampled in reset only. With scan_en low it shows the
last flip-flop of each chain, and some of those are data registers that
load SRAM read data, which stays unknown until the SRAM is written. The
tester reads scan_out only in shift. The run also fails when a carrier
has not sent 512 symbols within 48,000 clk_core cycles of the release,
when a read is not answered, when F_STATE shows no first window, or when
LC_STATUS shows no window sent or a window sent without its long-code bits.

The results of ``make -o build/rake_top/synth.v -o
build/rake_top/7_finish.odb -o build/rake_carrier/7_finish.odb xcheck``
at commit bb7b48a, on the finished layouts of both levels, are listed in
the following table as samples checked and samples unknown.

==================  ============  ============  ============
Signal              rtl           synth         final
==================  ============  ============  ============
sym_valid           42,994 / 0    42,994 / 0    42,994 / 0
sym_data            2,730 / 0     2,730 / 0     2,730 / 0
host_in_ready       27,336 / 0    27,336 / 0    27,336 / 0
host_out_valid      27,336 / 0    27,336 / 0    27,336 / 0
host_out_data       11 / 0        11 / 0        11 / 0
scan_out in reset   47 / 0        47 / 0        47 / 0
Simulator time      5 s           8 s           69 s
==================  ============  ============  ============

Every view ran 42,947 clk_core cycles (273 us) after the release, sent the
2,048 symbols of window 0 and answered all 11 reads, and every carrier
showed one window sent with its long-code bits. No symbol can leave before
its window has been received and processed, about two windows (32,768
cycles) after the finger's first chip, and the reads, table writes and
finger set-up take the first 4,430 cycles. The time of the final view
depends on the load of the machine. The run has one seed.

With the run limit cut to 2,000 cycles in a scratch copy of the bench, the
RTL view failed with ``rtl: FAIL: sym_data never valid in the run``, and
every carrier showed no window sent. A watchdog ends the run as a failure
52,000 cycles after the release, for a host link that stops taking words.
The damaged copy of section 9
(case xcheck_unreset_symbol) failed the synth view with sym_data unknown
in 2,730 of 2,730 samples.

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
                                is untouched. Then, with host_out_ready low half of the
                                time, reserved targets and unmapped top, long-code and
                                carrier addresses read zero. Writes to them change no
                                register: the long-code registers of carrier 0, the load
                                states of every carrier, a slot and a mask row, C_STATUS
                                and finger 0's F_CTRL, F_TIMING and F_LOOP read back as
                                before.
``+test=grid``                  Every finger at sample phase 4, so that the last chip's
                                nominal write falls 0 to 3 cycles from its grid boundary,
                                with clk_smp stretched 1 ps every second period (about one
                                core cycle over windows 0 and 1). No pass skipped.
``+test=tables``                Slot and mask writes refused and flagged while fingers run
                                and while the last window is processed, tables unchanged,
                                C_CLEAR. Idle only once every word of the last window has
                                left the partition, and those still in the top at the pins
                                within 14 cycles with sym_ready high (section 2.3). New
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
                                Carrier 2 makes the walk earlier with fingers 0 and 1 in
                                chip-queue slot 0 and with finger 3 in slot 1. Skipped
                                passes, and the position, estimate with its window, energy
                                and lock of fingers 0 and 1 (and 3 of carrier 2) after
                                window 3 and of finger 1 (and 3) after window 4, against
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
                                finger 3 of carrier 0 starts pass 96 of window 2, beyond
                                the allowance of specification section 4.3, on every
                                carrier. Window 2 is never delivered, windows 0, 1 and 3
                                are exact, C_COUNTS shows exactly one overrun, and every
                                finger's F_COUNTS shows every dump of window 2 dropped.
                                The long codes load at the start of window 2, so windows 0
                                and 1 go out without their bits and LC_STATUS counts
                                exactly two such windows of three sent. Carrier 0 has
                                finger 3 alone on its earliest path, the other fingers
                                9.6 chips later, and its last finger 112 chips after
                                finger 3 on an antenna with no signal. Its windows 0 and
                                3 are forced closed, and window 1 is forced closed as the
                                next window while window 0 waits for readout (section
                                2.2).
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
off. In the overrun run finger 3 of carrier 0 sits at 24 chips and phase 0,
so it starts pass 0 of window w at chip 151 + 128 w. The late finger sits
at 136 chips and starts pass 0 of window w at chip 263 + 128 w, so it is
in pass 112 of w when finger 3 starts pass 96 of w + 1. sym_ready stays
low until two chips after finger 3 starts pass 96 of window 2, so window
1 is closed as the next window, with window 0 still waiting for readout.

Any finger may force the close, so finger 3 alone is placed on the
earliest path and the other fingers 9.6 chips later. A second finger on
that path would force the same close in the same cycle and hide a fault in
the first finger's part of the rule. Without the close of the
next window, window 1 would close only after window 0 is read out, and the
late finger would drop fewer dumps than the count below.

The late finger's dropped dumps are counted as follows: every slot that
is on in window 2, which is discarded, and in each of windows 0, 1 and 3
the slots of passes 112 to 127 (pass i works Walsh slot p, the 7-bit
reversal of i). The slots of pass 111, which ends at the close, may be
counted or not, because the specification does not give the cycle of the
close against a dump made at the same pass boundary. The late finger adds
zero to every entry, so the symbols of the carrier are still exact.

2.3 Idle and the words in the top
---------------------------------

C_STATUS idle covers the partition only, and up to five words of the last
window can still be in the top when it is read (interface section 4.2).
The tables run therefore reads C_STATUS with sym_ready held low from 32
clk_core cycles before the request until the response, and releases it for
16 cycles between reads. No word leaves the pins during a read, and the
top is full whenever the partition still holds a word: the symbol arbiter
holds two words and the carrier's long-code stage three. The first two
words at the pins after the release are then the arbiter's, and the
carrier may send at most three more words of the window. Any more are
counted as words still in the partition at idle. Every word of the window
must then have arrived within 14 cycles with sym_ready high, counted from
the release.

The bench sees only the ports, so the check rests on the structure of the
top that the interface specification states. Short releases let the
partition reach idle while its last words are still in the top, which
happened in 17 of 22 idle reads over bench seeds 1 to 10 and 13 (at most
one word in the arbiter and two after it). Two faulty scratch copies of
the RTL, run once and not kept, failed the check with bench seeds 1, 3
and 7. An idle that ignored the combiner's symbol FIFO and output register
left 3, 3 and 5 words in the partition, and a long-code stage that held a
lone word until the next chip took 76 to 79 cycles with sym_ready high.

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
                                             processed, idle only once it has left the
                                             partition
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
* The release of the partition's own reset synchronizer in ``rake_tb``.
  Through the top, host_in_ready is only bounded below (256 cycles after
  rst_core_n), and the top's synchronizer and the sample crossing add a
  number of cycles that is not given. The partition testbench checks the
  release to the edge (section 1.4).
* Symbol values and test_mode high in the partition testbench. It checks
  the symbol port's protocol around its resets only, and the bypassed
  synchronizer of test mode (two edges earlier) is not simulated.
* A status read that meets the finger's own update, where either value is
  allowed. Finger status is read in the middle of a window.
* An idle that ignores the combiner's symbol FIFO alone. The FIFO holds a
  word with the output register empty for one cycle only, after a push, so
  a status read rarely meets that state. A scratch copy of the RTL with
  that fault passed the tables run with bench seeds 1, 3 and 7. An idle
  that ignores both the FIFO and the output register fails it (section
  2.3).
* A full sample FIFO. The sample bus is never held off and clk_core empties
  the FIFO four times faster than clk_smp fills it, so no stimulus within
  the specification fills it, and its outcome is not specified.
* The order in which the combiner takes dumps. Interface section 4.3 leaves
  it free, and every run keeps the deskew sums below saturation, where the
  order would show.
* Other values of FINGERS than the one built. The bench finds the count from
  F_CTRL writes and adapts every run to it.

The tables run used to fail sign-off's gate-level runs from random start
seed 3, at both levels and on both netlists (run 09). It read C_STATUS idle
and then expected every symbol of the last window at the pins, while idle
covers the partition only and up to five words can still be in the top.
The run now checks idle as section 2.3 describes. The bench's clocks are
also declared low, so a random start no longer draws another stimulus
than a zero start. With the testbench of commit 21a0798 sign-off's
gate-level check of rake_top passed every run on both of the top's
netlists, from random starts 1 to 3 and from all ones. The tables run
passed on the partition's synthesized and final netlists under the RTL top
in repeats of sign-off's commands, from the same starts and with bench
seed 3 from random start 3. The partition's own gate-level check was not
run again.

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

The twelve runs simulate 6.5 ms of clk_core, about 62 windows. They took
109 s of processor time at rake_carrier and 127 s at rake_top in the bench
runs with the testbench of commit 21a0798 (132 s and 134 s with that of
commit 68ecb75), against the 40 s that the bench rules ask for. The time
depends on the load of the machine. The simulated lengths were measured
again with commit 21a0798 and are those of the table. The cost of a window
in the simulator is set by the partitions, in which every latch cell of
the slot and mask tables and every gated clock of the lanes is evaluated
at each clock edge.

The three runs of the partition testbench simulate about 257 us each and
took 0.4 to 0.8 s of processor time each in the coverage runs of run 15.

7. Mutants
==========

In run 15, with the benches of commits 85590f8 and 2894293, the runs of
both testbenches caught 27 of the 30 mutants drawn over all modules of the
partition, against the 26 that sign-off asks for, and 19 of the 20 drawn
in its control logic, against 14. Mutant 13 (cfg_data_q never reset) was
proved equivalent and mutant 15 was set aside by the sign-off rule,
without proof. The partition testbench catches mutants 16 and 17, which
``rake_tb`` alone missed in run 09 (25 of 30): with the first stage of the
reset synchronizer stuck at 1, cfg_ready rises at edge 259 and the first
request is taken at edge 260, and with the synchronizer bypassed both come
one edge earlier still. Sign-off counts an extra testbench only outside a
release, and at a release ``rake_tb`` alone binds, where the score is still
25 of 30 (83.3%).

The partition's reset cases cannot join ``rake_tb`` as runs of its own.
From the top's pins the partition's release is hard to see: after a core
reset the sample FIFO is empty until its pointers have crossed, so no
sample reaches a partition at edges 1 and 2, and the first host request
waits for cfg_ready at edge 260 (258 with the mutant) but is answered
through the host link's clock crossing, whose latency the specification
does not give to the cycle. A second partition
beside the top, driven at its own ports in the three reset runs, caught
both mutants (27 of 30 by ``rake_tb`` alone), but sign-off's power check
then failed: it reads the activity of every instance of the partition in
the testbench and found that of the second one, whose clock stands still
in the workload run ("no clock of the mode func runs in the workload
test=workload"). The testbench may hold the design only once, as the
device under test, so the reset cases stay in the partition testbench and
the bar at a release stays open at 25 of 30. Mutants 11, 21 and 24 change
no output in any reachable state, so no better test raises that score.

Each survivor is listed in the following table with the reason why no run
catches it.

======  =========================================  ===================================================
Number  Mutant                                     Reason
======  =========================================  ===================================================
11      Slot table read data never reset           The register is loaded in every cycle, and no
                                                   reader takes it in the first cycle after reset,
                                                   when no read has been granted. The mutant is
                                                   equivalent, but its proof does not finish.
21      Bit 7 of finger 3's current window set     This path of the report is used only in the
        where it is older than the last window     first eight cycles of an idle pass of a finger
        received                                   that still works windows of its old timing, and
                                                   only while its last pass was in a window before
                                                   the last one received. An idle pass begins 96
                                                   cycles before the late sample of the last chip
                                                   of the window being received, and a change of
                                                   timing takes effect only after that sample, so
                                                   the finger never reaches that state.
24      Short-PN next chip at index 32767 not      The generator state at index 32767 holds m(0),
        held at zero (finger 4)                    which is 0, in the bit that gives the next chip,
                                                   so the next chip is 0 with or without the hold.
                                                   The state always matches the index, since every
                                                   load comes from the reference generator. The
                                                   fingers run passes the wrap with every finger.
101     Combiner base window never reset           Every use of the base window is qualified by its
        (control logic)                            valid flag, which is reset, and the first start
                                                   loads the base window before the flag is set.
======  =========================================  ===================================================

The overrun run catches the forced close of window w + 1 (specification
section 4.2) since finger 3 alone is placed on the earliest path of
carrier 0 (section 2.2). Mutants 11, 21 and 24 change no output in any
state that the design can reach.

At the top level the mutant run with the testbench of commit 68ecb75
caught 28 of 30 mutants over all modules and 17 of 20 in control logic,
which meets both bars. Mutant 5 of that draw (bit 1 of a finger's estimate
window stuck at 0) is caught by the loop run, which reads F_ESTIMATE of
finger 1 after window 3. Every window that the fingers run reads has bit 1
clear. The mutant run itself counted mutants 1, 3, 4 and 5 as hangs,
because their first runs reached the processor-time limit while the
machine was loaded. Mutants 1, 3 and 4 failed a run in the top's mutant
run of 651a475, with the same RTL, and a repeat of the loop run with
mutant 5 fails at that read. The survivors are listed in the following
table.

======  =========================================  ===================================================
Number  Mutant                                     Reason
======  =========================================  ===================================================
24      Chip-queue SRAM enable stuck at 1          The SRAM also reads in idle cycles, and nothing
                                                   uses those reads. The rule that sets such
                                                   mutants aside did not finish at this size.
27      Despread condition of a pilot              The sign register is then loaded in every
        correlator's sign register stuck at 1      cycle. It differs only for one cycle after the
                                                   early update's step, before the chip index
                                                   advances, and no update uses it then.
93      Phase condition of a finger's start of     The first window is shown valid only once the
        reception stuck at 1 (control logic)       phase has returned to zero, so the term is
                                                   redundant.
97      Condition of the dump arbiter's round      The arbiter takes the lowest finger first
        robin inverted (control logic)             instead of in turn. The order of dumps is free
                                                   (interface section 4.3), and the combiner takes
                                                   one dump a cycle against 4 FINGERS in 128.
100     Recode condition of a pilot                The swap flag then also toggles outside a
        correlator's swap flag stuck at 1          recode, by a term that is zero once the chip
        (control logic)                            index has advanced, and the next sample clears
                                                   it before any update uses it.
======  =========================================  ===================================================

8. Code coverage
================

The coverage of the RTL, as the sign-off coverage check measures it, is
listed in the following table. The figures of ``rake_tb`` alone come from
the coverage runs with the testbench of commit 68ecb75, and run 09
gave the same. The partition's figures with both testbenches come from
run 15. Nothing is excluded.

===========================  ============================  ============================
Level and testbenches        Lines                         Branches
===========================  ============================  ============================
rake_carrier, both           98.4% (1,141 of 1,160)        97.0% (452 of 466)
rake_carrier, rake_tb alone  98.0% (1,137 of 1,160)        96.1% (448 of 466)
rake_top                     98.2% (1,467 of 1,494)        96.8% (609 of 629)
===========================  ============================  ============================

The partition testbench adds the estimate limit of plus or minus 127 and
loop thresholds with bit 0 or bit 3 set, which its random F_LOOP values
reach. It does not check their outcome. The branches that no run reaches
are the following.

* Saturation of a deskew entry and of a rounded symbol part (section 5).
* The estimate limit of plus or minus 127, and loop thresholds with bit 0
  or bit 3 set, in ``rake_tb``, which programs neither.
* A register read of a slot row that has to wait for the shared read
  port, and the default arm of the partition's register state machine,
  which no state code reaches.
* The combiner's step to a discarded window with both of its window
  slots empty, which needs two overruns in a row (section 5).
* Catch-up stepping of a finger's PN generator by eight chips across the
  wrap at index 32767.
* A flush that meets a finger disabled, not yet receiving or in its first
  window.
* Two arms of a finger's oldest-window report, one of them the path of
  mutant 21 (section 7).
* A save into the long-code register whose bits are being stepped out,
  which needs a window read out about four windows late.

9. Fault cases of the own checks
================================

Each of the project's own checks is kept with a damaged input that must
make it fail. The damage is a script in tests/cases/, which edits a file
of the build in sign-off's copy of the project and refuses to run where
build/ is a link, as it is in a checkout. Each case has a ``[[fault]]``
entry at the end of its level's sign-off configuration, with the check's
make target and the text that it prints on failure. The targets run with
make's ``-o`` on the stage databases, so that the check takes the finished
files as they are and nothing is laid out again. Cases that take more than
a few seconds run with ``--release`` only.

The cases are listed in the following table. Each was run by hand on a
copy of the project with the build files of run 09, once damaged and once
undamaged, and the message is the one that the damaged copy printed. The
case xcheck_unreset_symbol came with the run of section 1.5 and was run
the same way on a copy that held the synthesized top and the routed
netlists of both levels from that run's build. Its rtl and final views
passed there. xcheck_unreset_host was run again on the synth view with
that bench and still failed, with the count in the table.

===============================  ================================  ========================================  ========================================
Case                             Check (make target)               Damage                                    Message on failure
===============================  ================================  ========================================  ========================================
floorplan_flipped_sram           check-floorplan-rake_carrier      ``g_deskew[2]`` turned from R0 to MX, so  FAIL channel.u_combiner.g_deskew ...
                                                                   its pins face ``g_deskew[3]``             10.45 um in front of the pins
scan_missing_lockup              check-floorplan-rake_top          Lockup latch ``scan_lockup_3_0`` taken    FAIL scan.chain_3: ... 1 domain changes
                                                                   out of chain 3 (clk_host to clk_smp)      without a lockup latch
route_violations                 check-route-rake_carrier          14 router markers in the ECO's report     FAIL route.rake_carrier.router_violations
flat_timing_slow_parasitics      timing-flat-rake_top-func-slow    Partition's slow SPEF capacitance         FAIL timing.rake_top.func.slow.setup
                                                                   scaled by 3
clocks_late_sram_clock           clocks-rake_carrier               First scheduled SRAM clock net with 400   FAIL clocks.rake_carrier.schedule.slow:
                                                                   times its capacitance and 20 times its    offsets -0.089 to 0.785 ns
                                                                   resistance, both corners
hold_buffers_delay_cells         hold-buffers-rake_carrier         Every ``sg13g2_buf_1`` of the finished    FAIL hold_buffers.rake_carrier: 6.682 %
                                                                   partition made ``sg13g2_dlygate4sd3_1``
ir_sum_partition_drop            ir-sum                            Partition's VDD drop raised to 2.95%      FAIL ir_sum.VDD: 3.010%
scan_shift_cut_chain             scan-rake_carrier                 SCD of one scan flip-flop tied low        chain 0 measured -1 ... FAIL,
                                                                                                             7 passed, 1 failed
xcheck_unreset_host              xcheck                            RESET_B of both stages of the host reset  synth: FAIL: host_in_ready unknown in
                                                                   synchronizer tied high (synthesized       32887 of 33092 samples
                                                                   netlist)
xcheck_unreset_symbol            xcheck                            D of the ``sym_data[0]`` flip-flop tied   synth: FAIL: sym_data unknown in
                                                                   to its Q and RESET_B tied high            2730 of 2730 samples
                                                                   (synthesized netlist)
latches_cut_period               latches-rake_carrier-slow         Partition clock period cut from 6.3578    FAIL latches.rake_carrier.slow.slot_table
                                                                   to 1.5 ns in the copy's constraints       .setup: -1.5259 ns leaving 2048 latches
===============================  ================================  ========================================  ========================================

On the undamaged copy every one of these targets passed, with only the
items that signoff/pending lists reported as open.

Sign-off's fault check planted the four routine cases (floorplan, scan,
route and IR sum) from the two configurations as they stand, and found
each failing with its message and passing undamaged. A release run cannot
be limited to one check, so the five release cases were planted by a run
of the fault check alone on a copy of the project with their release
flags removed. All nine were caught there, in 180 s for the partition's
five and 464 s for the top's four. In the full sign-off of
the top (run 16) the IR-sum case failed the fault check, because its
undamaged copy had no IR logs of the top: the fault check takes its copy
before the same run's IR check has written them. The case therefore has
no entry in the configuration and is run by hand as above. The first run of the
hold-buffer case showed that the flat timing, clock and hold-buffer
targets printed nothing when their check failed, because the recipe shell
stopped at the failing command before the log was shown. The targets now
catch the status and print the log first.

The floorplan check prints its last 40 lines on failure, so a failing
item near the top of its report (a setting, the utilization or a keep-out)
is seen in its log only.

Sign-off's fault check has not yet planted xcheck_unreset_symbol, which
runs with ``--release`` only.
