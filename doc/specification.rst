.. ===========================================================================
.. specification.rst
.. Function, arithmetic, timing rules and plan of the block
.. ===========================================================================

=================================
Glaucodot-RAKE Specification
=================================

Glaucodot-RAKE is the despreader and rake combiner of a four-carrier
cdma2000 1x forward-link test receiver in IHP SG13G2 at 157.2864 MHz. One
carrier partition, ``rake_carrier``, is hardened once and placed four
times (``u_carrier0`` to ``u_carrier3``) under the top level, ``rake_top``.
The received signal is QPSK spread by the short PN pair, covered by Walsh
codes or quasi-orthogonal functions (QOF), and scrambled at the symbol rate
by the user's long code. The ports, packets and registers are given in the
interface specification, which this document uses by name.

1. Time base
============

The chip rate is 1.2288 Mcps and clk_core runs at 128 cycles per chip. The
samples arrive at eight per chip and antenna. A window is 128 chips of a
finger's own PN timing (16,384 cycles).

1.1 Carrier time
----------------

Each partition counts the chips of its carrier. The chip count t (15 bits,
wrapping) increments at every sample of phase 0. The first phase-0 sample
after a reset has t = 0, and so has, after a sample flush, the first
phase-0 sample that arrives 16,641 cycles or more after the flush. Samples
that arrive before it are ignored. The wait covers the passes that a finger
still runs on a window received before the flush (at most 128 passes, one
idle pass and an offset of 80 cycles), so that no running pass sees the
grid restart. A sample of phase q that follows the phase-0 sample of chip t
has the eighth-chip time 8t + q.

A window tick is the chip at which t has its 7 low bits at zero, once
every 128 chips, and an age tick the chip at which t has its 11 low bits
at zero, once every 2,048 chips (16 windows). The first chip of a
restarted count is both.

The partition also keeps a grid counter g of 7 bits. It is set to 0 in the
cycle in which the phase-0 sample that starts the chip count is taken from
the port register, and then counts every cycle. In the standard order of
the sample bus words (interface specification section 2), a sample of
phase q is due at g = 16q, and arrives within a few cycles of that because
of the asynchronous crossing. Other orders bring it at other values of g,
which may change from chip to chip.

1.2 Finger timing
-----------------

A finger is programmed with a PN position D (15 bits) and a sample phase
phi (3 bits), together the delay DELTA = 8D + phi in eighths of a chip.
The finger's chip k is the chip whose on-time sample is the sample of
phase phi at carrier chip t = k + D, so that k = t - D modulo 32,768. The
late sample of chip k is the next sample of phase (phi + 4) mod 8, half a
chip later, and the early sample of chip k is the late sample of chip
k - 1, held in a register. The finger's window index is k / 128 (8 bits)
and its chip within the window is n = k mod 128.

2. Finger front end
===================

2.1 Short PN
------------

The I and Q short PN sequences have period 32,768. Each is the maximal
sequence of its generator polynomial from the NIST report on the cdma2000
reverse link (section 3.2), with a zero inserted after its run of 14
zeros. The sequences follow the recurrences

* i(n) = i(n-2) xor i(n-6) xor i(n-7) xor i(n-8) xor i(n-10) xor i(n-15)
* q(n) = q(n-3) xor q(n-4) xor q(n-5) xor q(n-9) xor q(n-10) xor q(n-11)
  xor q(n-12) xor q(n-15)

over the maximal sequence m, started from m(0) to m(13) = 0 and m(14) = 1.
The block's sequence s has s(k) = 0 for k = 0 to 14 and s(k) = m(k - 1)
for k = 15 to 32,767. A bit b gives the value 1 - 2b.

After an enable or a change of D the finger brings its generators to the
new chip index by stepping them forward or backward from a carrier
reference generator, eight steps a cycle. This takes at most 2,100 cycles.

2.2 Despreading
---------------

A sample x = xI + j xQ of the finger's antenna is despread with the PN
values cI and cQ of its chip:

* dI = xI cI + xQ cQ
* dQ = xQ cI - xI cQ

Each result has 12 bits. The on-time result d is written to the chip queue
rounded to 8 bits as sign(d) floor((abs(d) + 4) / 8), limited to -127 to 127
(design review R12).

2.3 Pilot correlators and estimates
-----------------------------------

Over each window the finger sums its despread on-time results (PO), its
on-time results times the auxiliary Walsh value (PA), its early results
(PE) and its late results (PL), each as a complex sum of 19-bit parts. The
Walsh value of code a at chip n is -1 where the parity of (a AND n) is 1,
and +1 elsewhere. After chip 127 of window w:

* HC = HC + ((PO - HC) >>> KE) and HA = HA + ((PA - HA) >>> KE), per part,
  where >>> is an arithmetic shift (a floor);
* the estimate of window w is H >>> ES, limited to -127 to 127 per part,
  where H is HC or HA as the pilot select bit chooses. It is latched into
  the finger's estimate register of parity w mod 2, and weights every
  symbol of window w (design review R11).

The filters start at zero after an enable or a timing write.

2.4 Delay-locked loop
---------------------

The loop follows the NIST report (section 5.1), with the division replaced
by a compare. After chip 127 of window w the magnitudes of PE, PO and PL
(abs(I) + abs(Q), 20 bits) are filtered as Y = Y + ((M - Y) >>> KD). With the
loop enabled, DIFF = YL - YE, and where 16 abs(DIFF) > THR x YO the delay
DELTA moves one eighth of a chip: later (+1) where DIFF is positive and
earlier (-1) where it is negative. The move applies from chip 0 of window
w + 1, so the finger moves at most once per window. The early sample of
the first chip after a move is the held late sample, one eighth of a chip
away from its nominal place. Lock is YO > YE and YO > YL. An F_LOOP write
applies from the next window end on and does not restart the finger.

The loop decides 18 cycles after the late sample of chip 127 arrives. In
some orders of the sample words the on-time sample of chip 0 arrives
before that, so the partition keeps its last four samples, one for each
phase modulo 4, and the finger takes that sample from them after the
decision. The moves therefore follow this section in every order that the
interface specification (section 2) allows.

2.5 Enable and timing changes
-----------------------------

A write to F_CTRL or F_TIMING takes effect at the finger's next window
boundary, or at once for a finger that is not receiving. A write carried
out before the late sample of chip 0 of a window takes effect at the
boundary before that window, which is then not received. The finger then
computes its first window F from its new chip index k0, which is the chip
whose late sample the finger takes next. F is the first window index w
after k0 / 128 whose chip 0 is at least 18 chips after k0, and, where w has
the parity of a window that the finger is still processing, at least 132
chips after k0 (review case "moving a finger to an earlier path"). Chip 0
of F thus comes at least 17.5 chips after the change. F is shown in F_STATE
at once. Chips before window F are not written. A disable stops receiving
at the boundary, and the window already received is still processed.

A sample flush (smp_flush) stops every receiving finger at once, sets its
samples-lost flag and abandons the window being received. A window already
received is still processed. A window counts as received once the
partition's port has taken the late sample of its chip 127 four or more
edges before it takes the flush. Where pass 0 of the abandoned window has
started, that window is still read out, without the flushed finger's dumps,
which are dropped and counted in F_COUNTS. The finger stays stopped until
the host writes F_CTRL or F_TIMING. When the chip count restarts, the ages
of the windows still held no longer measure their distance from new
starts, so the combiner discards every start made while such a window is
held (section 4.2).

A finger enabled before the chip count starts, after a reset or during a
flush's wait, computes F when the count starts, from t = 0. Until then
F_STATE bits 1 and 3 to 11 keep their earlier values, and C_STATUS may read
idle.

3. Chip queue and passes
========================

3.1 Queue
---------

A chip queue word holds four consecutive chips of one finger, chip 4j + m
in bits 16m + 15 to 16m with I in the low byte. Finger f uses SRAM f mod 3
in slot f / 3, and an SRAM holds four slots by two windows by 32 words,
at address {slot, window parity, word}. Each SRAM reads in a four-cycle
frame in which slot s owns the cycles with g mod 4 = s. With three fingers
or fewer on an SRAM the fourth cycle takes the writes. With four, the last
word of each window is kept in registers by parity and never written, and
its read cycle takes that finger's writes.

3.2 Pass grid
-------------

A window is processed in 128 passes of 128 cycles. A finger in slot s
starts its passes at g = s, and in pass i (0 to 127) its lanes take chip n
in the pass's cycle n. Pass i works Walsh slot p = the 7-bit reversal of
i.

The passes are numbered once after each enable or timing change, from the
arrival of the finger's own late sample. Where the late sample of chip k
arrives less than 72 cycles into a pass, that pass is numbered k - 127,
else k - 128, so that the window's last late sample lands between 56
cycles before and 71 cycles after the start of its pass 0 in any order of
the sample words (interface specification section 2). The offset O of
that sample from the grid point g = 0 that starts the window is then kept
by the finger, so that crossing jitter never moves the boundary. In the
standard order the sample arrives near g = 16 ((phi + 4) mod 8), and on an
enable or timing change O is that value where it is at most 64, else that
value less 128. A loop move changes O by 16 for each eighth of a chip.
Where O would exceed 80, it falls by 128. Where O would fall below -80, it
rises by 128, the boundary moves one pass earlier and pass 0 of the next
window is skipped: its four slots get nothing from that finger, and
F_COUNTS counts it. The hysteresis keeps a loop that hunts around the
half-grid point from losing a pass at every step (review case "tracking
loop that hunts").

Skips follow O, so they drop the same slots in every order of the sample
words. The arrival of the late sample, however, moves by 16 cycles for
each eighth of a chip only in the standard order. After each move the
finger therefore measures the offset of its late sample from g = 0 again
at the sample's arrival, including the shift of an adjustment still
pending. Where that offset exceeds 88 cycles, the boundary moves one pass
later and the lanes idle one pass, ahead of any skip still pending. In the
standard order the measured offset is O within the crossing jitter, so
the lanes idle exactly where O exceeds 80.

O and the measured offset are counted from g = 0 in every slot, so a
finger in slot s crosses both thresholds at the same loop moves as a
finger of slot 0 on the same path. Against its own pass boundary at g = s
the write lies at O - s, so that in the standard order its band runs from
-80 - s to 80 - s. Its reads come s cycles later than in slot 0. That
widens the margin after the write and narrows the margin before the word
is written again, which is well over 100 cycles, by at most 3. Every read
then comes at least 40 cycles after its word was written and before it is
written again.

3.3 Lanes
---------

Lane l of a finger serves mask set l. In pass p it reads slot (l, p) of
the slot table. A slot that is off gives nothing. Otherwise, with length
L, code k = p mod L and segment j = p / L, the lane sums over chips n = jL
to jL + L - 1 the chip times the Walsh value of k at n times the conjugate
of mask set l's value at chip n (mask set 0 is +1 everywhere). The sum has
15-bit parts, and the accumulator's clock is gated off outside the
segment. At the end of the segment the sum moves to the lane's dump
register with its window and p.

4. Combiner
===========

4.1 Weighting and deskew
------------------------

The combiner takes one dump a cycle from the fingers' dump registers,
round robin. A dump waits until its finger has latched the estimate of the
dump's window, which can come up to about 100 cycles after pass 0 starts,
because pass 0 may start 80 cycles before the window's last chip. A dump
whose finger has moved past its window without that estimate (a window
abandoned at a sample flush) is dropped and counted. A dump s of finger f in window w is weighted by the
conjugate of f's estimate e of parity w mod 2:

* RE = sI eI + sQ eQ and IM = sQ eI - sI eQ
* the weighted parts are floor((RE + 64) / 128) and floor((IM + 64) / 128)

Each weighted dump is added, with saturation to 16 bits, into the deskew
entry of its slot. Deskew SRAM l holds mask set l at address {w mod 2, p},
I in bits 31:16 and Q in bits 15:0. The update reads at edge 0, registers
the read data at edge 1, registers the sum at edge 2 and writes on port B
at edge 3. An update that meets one in flight to the same entry takes the
newer sum, at every distance up to the write.

4.2 Windows
-----------

A window opens when a finger starts its first pass of it, and only an open
window can close. Each finger reports the oldest window for which it may
still produce dumps. Window w closes when every finger that is receiving
or processing reports a later window, and its dumps have all been taken.
Dumps of w are taken ahead of those of later windows, so the close
follows the last finger's last pass boundary by a few cycles. When some finger starts pass 96 of window w + 1, every finger that has
not reached pass 127 of w is cut off from it: its later dumps of w are
dropped and counted, and it no longer holds w open. The fingers that have
reached pass 127 are waited for, and w closes once their last dumps have
been taken. A finger that has ended pass 127 of w and runs no later pass,
because it has stopped or idles a pass after a loop move, counts as one
that has reached it. It is forced closed when some finger starts pass 97 of window
w + 1, which leaves 31 passes (3,968 cycles) to read it out before w + 2
needs its entries (review case "forced close mixes window w with
w + 2").

Each window has an age A, the number of window ticks (section 1.1) since
it opened, up to 255. A discarded window that waits for its fingers in
place of an open one counts its age from the time it takes that place,
and a window that is passed over with no start takes the age of the
window before it. A start is judged by its distance d from the oldest
window w held. A start made with the timing of w's fingers comes A
windows after w, and a finger whose delay differs from theirs by less
than half the short-PN period (16,384 chips) starts within 128 windows
of that, so d is the one distance from A - 128 to A + 127 that agrees
with the 8-bit window indices. A timing change of 16,384 chips or more
is therefore taken the other way round the period. At an age of 255, and
after the chip count has restarted under w, d is taken as 2 or more. A
start with d = 1 opens w + 1 beside w, however long w has been held and
whether or not the fingers were idle meanwhile. A start with d of 2 or
more, while w is still open or being read out, is discarded whole: none
of its dumps are added and the carrier's overrun count rises by one for
each window so discarded, however long sym_ready stays low. A later
finger's start of a window already discarded adds nothing, whether that
window still waits to take the place of an open one or has taken it, and
however d is judged. A start with d of 0 or less is ignored.

With no window held, a start opens a new window and sets the window index
from its own. It is ignored only where some finger has been busy since
the last start and d is below 0, taken against the index after the last
window retired. This leaves out late starts of windows already read out.
A dump for a window that is closed, discarded or not open is dropped and
counted against its finger. With no finger active the combiner waits, so nothing is sent (design
review R1).

4.3 Readout
-----------

A closed window is read in slot order, mask set by mask set and p from 0
to 127. Each slot that is on is sent to the top with its window index,
slot, length code and flag, and its entry is cleared. Slots that are off
are passed over at one a cycle. The readout of one carrier takes at least
512 cycles and, with all four carriers sharing the symbol output, up to
2,048 cycles.

The delay spread S (in chips) is the largest difference of delay between
the fingers of a carrier. A window closes 128 S cycles after the earliest
finger starts the next one, and must be read out within the forced-close
allowance, so sym_ready may be low for at most (96 - S) x 128 + 2,048
cycles of every window with all slots on. At S = 96 that is 2,048 cycles,
and at S = 0 it is 14,336.

The first word sent of each window read out has the first bit set, and
every word carries the window's age (section 4.2) in units of 16
windows, as it stood when the word was loaded into the port register,
limited to 15. A word waiting in the combiner's output queue adds one at
each age tick (section 1.1). The interface
specification gives the bit positions.

4.4 Initialization
------------------

After rst_core_n the combiner clears every entry of both windows in 256
cycles before it takes the first update. cfg_ready is low until then.

5. Tables
=========

The slot table (128 rows of four 4-bit entries) and the mask table (32
rows of three times four 2-bit values) are latch arrays written through
row clock gates. They have no reset, so their contents after power-up are
unknown and the host must write every row before it enables a finger. They may be written only while the carrier is idle: every
finger stopped, no pass running and no window open or being read out
(review case "slot table rewritten while the last window is still
processed"). A write at any other time is refused and sets C_STATUS bit 1.
Idle covers the partition only. Words of the last window that have left it
keep the length and flag they were read out with, and the interface
specification bounds how long they stay in the top level.
The slot table has one read port, shared by the lanes of every finger
(one read a pass each), the readout and register reads. The mask table has
one read port for each chip-queue SRAM, read in the frame slot of the chip
word.

6. Top level
============

6.1 Sample ingress
------------------

The sample bus is registered on clk_smp and crosses to clk_core in an
asynchronous FIFO of eight words with Gray-coded pointers. Each word goes
to the partition of its carrier.

6.2 Host link and bridge
------------------------

Packets are collected on clk_host and cross to clk_core as one 48-bit
entry through an asynchronous FIFO of four entries. Responses cross back
through a FIFO of four 32-bit words. The bridge on clk_core carries out
one packet at a time and waits for the response of a read before it takes
the next packet.

6.3 Long-code descrambler
-------------------------

Each carrier has a 42-bit long-code generator with the characteristic
polynomial of the NIST report (section 3.2), stepped in Galois form:
the state shifts up by one bit and, where bit 41 was 1, is XORed with the
polynomial's lower terms (bits 35, 33, 31, 27, 26, 25, 22, 21, 19, 18, 17,
16, 10, 7, 6, 5, 3, 2, 1 and 0). The masked bit of a chip is the parity of
the state AND the mask, taken before the step.

The generator runs in the PN timing of a reference delay, LC_CTRL's
reference delay R: its chip index is r = t - R, where the top counts the
carrier's chips by the rule of section 1.1, so that its count restarts
with the partition's, 16,641 cycles or more after a flush. Once LC_CTRL is
armed, the generator loads LC_STATE at the chip where r = 128 times the
load window, and from then on steps once every chip of the carrier,
whether or not a finger is active (review case "long-code descrambler
falls out of step").
At every chip with r mod 128 = 0 it saves its state, tagged with the
window r / 128, in one of four registers chosen by the window's two low
bits. A state is therefore overwritten four windows after its save.

Windows are told apart by the first flag of the partition symbol word
(interface specification section 6), and not by their index. A word with
the flag set starts a window, which LC_STATUS counts once as sent, and the
words without it that follow belong to that window. When the first word of
a window W reaches the descrambler, the masked bits of W are stepped out
from the saved state of W, one chip a cycle, while the window is sent. A
flagged symbol of slot p and length L is negated (with saturation) where
the bit at chip p AND NOT (L - 1) is 1, and waits until that bit has been
stepped out. Slots come in order and none needs a chip later than its own
p, so the wait is a few cycles. The bits of a window serve all of its
words however long the output stall, and a save of its index while it is
being sent does not change them.

Where no saved state of W exists when its first word reaches the
descrambler, or that word is 8 age ticks old or more, the window's symbols
are sent unchanged and LC_STATUS counts it as sent without its bits. A save
into the register being stepped out ends the step-out. The rest of that
window is then sent unchanged, and LC_STATUS counts it as sent without its
bits. A word without the first flag that arrives when no window has been
started since the reset starts a window without bits, which is counted in
the same way.

An age tick is a chip of the carrier's count whose 11 low bits are zero,
so ticks come every 2,048 chips (16 windows). The age of a first word is
the age field of its partition symbol word plus the ticks that pass while
it waits at the partition's symbol port and in the descrambler's input
registers, saturating at 15. A window whose first word is 8 ticks old
opened at least 112 windows before, so its own state has been overwritten,
and a saved state with its index can only come from a later lap of the
8-bit index. A younger window opened less than 128 windows before, while a
state of its index a lap later is saved 256 windows after its own. The rule
is exact while the reference delay lies within 100 windows (12,800 chips)
of the fingers' delays, modulo the PN period.

States saved before a sample flush still serve the windows received
before it, and are dropped at chip 192 of the restarted count, before the
first window of the new count can be read out. A window that is being sent
at that chip keeps its bits.

Where LC_CTRL is armed while the generator runs, the new reference delay
applies at once. The generator steps its old sequence until the load, and
windows whose states are saved meanwhile are descrambled with it.

6.4 Symbol arbiter
------------------

The arbiter takes the four carriers' descrambled symbols round robin into
the sym output register, one a cycle.

7. Resets
=========

Each reset is asserted asynchronously and released through a synchronizer
in its own domain. A reset of one domain alone leaves the others running
and flushes both sides of every crossing that it touches.

============  ================================================================
Reset alone   Outcome in mid-traffic
============  ================================================================
rst_core_n    Partitions, bridge, descramblers and arbiter are reset; every
              finger and register returns to its reset value, and the slot
              and mask tables keep their contents (section 5). The
              sample FIFO and both host FIFOs are emptied. host_in_ready
              falls at a clk_host edge and rises after the initialization
              sweep. A packet that was collected but not carried out is
              dropped.
rst_smp_n     The sample FIFO is emptied and every partition gets smp_flush:
              each receiving finger stops with its samples-lost flag set,
              windows already received are still processed and read out,
              and the grid and chip count align again at the first phase-0
              sample 16,641 cycles or more after the flush (section 1.1).
              TOP_STATUS marks the carriers.
rst_host_n    The packet being collected and both host FIFOs are dropped.
              A read in progress in the bridge completes without a
              response. host_in_ready rises once the reset has been released
              and synchronized.
============  ================================================================

8. Throughput
=============

A lane retires one chip-code product per cycle, so a finger retires four
products a cycle and a carrier 4 FINGERS. The testbench's sustained
workload measures the sum over delivered symbols of L times the fingers
enabled on the carrier, per clk_core cycle over whole windows, and the
specification requires at least 3.98 products per finger and cycle.

9. RTL freeze
=============

The RTL is frozen at commit 12d3b1a, whose last change narrowed the
partition's write-data port to the 24 bits that its registers hold. Both
levels were laid out to GDS and signed off in full from it, and the bench
reaches 98.0% of the partition's lines and 96.1% of its branches. A later
change to the RTL needs a reason from a sign-off report, a review finding
or a failing test, and is listed in the following table with it.

================  ==================================================  ============================================
Commit            Change                                              Reason
================  ==================================================  ============================================
d64f0c7           rake_finger: a change marks both estimate tags      Failing test: the last dumps of a window
                  stale; a stale tag serves the dumps of windows      were dropped at a change just after its last
                  received before the change and is cleared when the  pass boundary, and pass-0 dumps after a
                  first pass after it starts                          restart took an old estimate of the same
                                                                      index (sections 2.3, 2.5, 4.1, 4.2)

74658cf           rake_finger: a change in chip 0 of the first        Failing test: the finger processed window F
                  window leaves no window received before it          - 1, which it never received (section 2.5)

317966c           rake_finger: a flush in the cycle of the last late  Failing test: a window abandoned in that
                  sample also stops the loop's start                  cycle was read out with pass 0 only
                                                                      (sections 2.5, 7)

0e53760           rake_finger: the first-window comparisons hold      Failing test: every finger stopped 128
                  only until the first pass has begun                 windows after its first window (sections
                                                                      1.2, 2.5)

5e87a76           rake_finger: passes numbered from the arrival of    Failing test: in other legal sample orders
                  the finger's own late sample                        pass 0 read the window's last word before it
                                                                      was written (section 3.2, interface
                                                                      specification section 2)

8306831           rake_combiner: a start during an output stall is    Failing test: stalls of 128 windows or more
                  judged against the newest discarded window          left starts uncounted or mixed windows
                                                                      (section 4.2)

7f50bd6           rake_combiner: pass 96 of w + 1 cuts off the        Failing test: at a spread of 96 chips the
                  fingers behind, the finished ones are waited for,   late finger's pass 127 was dropped (sections
                  and the close is forced at pass 97                  4.2, 4.3)

4867b77           rake_longcode: the head window's bits are dropped   Failing test: a window held in a long stall
                  only when the count comes round to its index        lost its bits and was counted twice (section
                                                                      6.3, interface specification section 4.1)

7232e1c, d122fe1  rake_longcode: states and bits of the count before  Failing test: a window of the new count was
                  a flush are dropped at chip 192 of the new count    descrambled with a state saved before the
                                                                      flush (section 6.3)

8f8db24, aaa7157  rake_longcode: bits stepped out while the window    Failing test: the top lost windows within
                  is sent, 32 kept, a flagged symbol waits for its    the stall budget of section 4.3
                  own bit

f2421a8           rake_async_fifo, rake_host_link, rake_bridge,       Failing test: rst_host_n alone with a skew
                  rake_top: FIFO words without reset, host FIFOs'     between the reset trees wrote 0 to F_CTRL or
                  core ends on the core reset and closed at a         hung the bridge (section 7)
                  clk_core edge by the link state, three-stage
                  pointers

47a4b35           rake_ingress, rake_top: the sample FIFO's core end  rst_smp_n alone cleared the partitions'
                  on the core reset, closed at a clk_core edge by     sample inputs between clk_core edges
                  the running flag, three-stage pointers              (section 7)
7294eb1, 0ed333b  rake_carrier_time, rake_finger, rake_finger_loop:   Failing test: in other legal sample orders a
                  a bank of the last four samples; chip 0's on-time   loop move took chip 0 at the old phase and
                  sample after a move taken at the loop's decision;   the pass grid drifted from the real arrival
                  a late sample waits for its chip's on-time sample;  (sections 2.4, 3.2, interface specification
                  the late sample's offset measured again after each  section 2)
                  move
d76341c           rake_combiner: the dump arbiter takes the base      Failing test: at a spread of 95 chips with
                  window's dumps first                                four fingers the window closed 22 cycles
                                                                      late and the top lost a window within the
                                                                      stall allowance of section 4.3
48fa597           rake_combiner: a finger that runs no pass is        Failing test: a finger 96 chips behind that
                  judged by its pass count when a window is cut       stopped after its last window lost its pass
                                                                      127 dumps (sections 4.2, 4.3)
48fa597           rake_finger: the next word's first chip waits in    Failing test: in legal sample orders that
                  a register of its own while the word waits for      bring a chip's on-time sample near the chip
                  the chip queue's write                              queue's write cycle, the first chip of a
                                                                      word was overwritten (section 1.1,
                                                                      interface specification section 2)
48fa597           rake_longcode: a held window keeps its bits         Failing test: a window held through a stall
                  through a save of its index, and a readout key      of 257 windows took the bits of the window
                  that does not rise starts a new window              256 later and was counted twice (section
                                                                      6.3, interface specification section 4.1)
5c2e4b4, 410ccc6  rake_combiner: a start after a time with no finger  Failing test: after an output stall of 130
                  busy counts as two windows or more after every      windows with the finger off, the window it
                  window held, whatever its 8-bit distance from the   restarted in was neither discarded nor
                  base, and discards made before that time are        counted, and every later window was
                  dropped                                             dropped (section 4.2)
5a7b77f, ffffce3  rake_longcode: states saved once the count has      Failing test: after a stall of 257 windows
                  come round to the last started window's index       the window behind the held one took the
                  are marked and serve no window until the next       bits of the window 256 later, and a window
                  window has started; a held window with no symbol    256 after a held window on an idle carrier
                  offered for a whole window passes later symbols of  took the held window's bits (section 6.3)
                  its index to a new window
860ebeb, ff98be1  rake_combiner, rake_carrier_time: each window       Failing test: a finger enabled again after
                  slot counts its age; the idle branch of 5c2e4b4     an idle time with its delay 229 chips later
                  goes; a discarded slot counts its age from its      had its first window w + 1 discarded beside
                  placement (the lapped finger index of 860ebeb is    a held w and counted as an overrun
                  replaced by 5c11e40)                                (sections 1.1, 4.2)
5c11e40, a9947df  rake_combiner, rake_finger: a start's distance      Analysis: the lapped index of 860ebeb
                  is the one value within 128 windows of the base's   put fingers either side of D = 0 a lap apart
                  age that agrees with the 8-bit indices; the         and misjudged their starts after 32 windows
                  fingers carry no lap bits                           of age (section 4.2)
f38bda2           rake_combiner, rake_carrier: symbol word of 58      Failing test (with 0834d18): the long-code
                  bits with the first word of each window (bit 53)    stage told windows apart by their 8-bit
                  and the window's age (57:54)                        index (section 4.3, interface specification
                                                                      section 6)
0834d18           rake_longcode, rake_top: a window starts only at    Failing test: after a stall of 257 windows
                  a first word and is counted once; a first word      the first window started after the held ones
                  aged 8 units or more finds no state; the lap        went out unchanged although its state was
                  marks, lap saves and key restarts go                saved, and a window whose state was saved in
                                                                      a gap of its readout was counted twice
                                                                      (section 6.3, interface specification
                                                                      section 4.1)
e51939d           rake_combiner: a start judged at the age limit or   Failing test: after an output stall of 257
                  after a restart of the chip count adds nothing      windows a later finger's start of the
                  where it is at or before the newest discarded       discarded window placed beside the held one
                  window, whether that window waits for its place or  counted a second overrun, and the window 256
                  has taken it                                        after it was dropped whole with sym_ready
                                                                      high (section 4.2)
================  ==================================================  ============================================

Release 1.0 (commit 3f2da3d) carries the frozen RTL unchanged. Its
partition layout and sign-off are those of commit a7faa7d (run 16), and
its top layout and sign-off those of commit 48a3931 (run 19), which
changed only the top's shift clock balance and its clk_scan pin. Release
1.0.1 carries it unchanged too. Its design is that of commit 2e6c512,
signed off in run 21, with the partition's layout of run 16 and the top's
long-code regions of run 20.

10. Timing exceptions
=====================

Every exception in the constraints of both levels is listed in the
following table with its reason. Paths between clk_core, clk_smp and
clk_host are asynchronous and cross only through the synchronizers and
Gray-coded FIFOs of section 6. Their bounds keep the bits of one pointer
within one sampling edge and leave no hold check between the clocks.

==========================================  =======  =========================================
Paths                                       Mode     Exception and reason
==========================================  =======  =========================================
Reset ports to the first stages of the      func     Bounded to one clk_core period, no hold
reset synchronizers (top)                            check. The release is retimed in each
                                                     domain by its synchronizer.
Gray pointers of the sample, packet and     func     Bounded to one clk_core period, no hold
response FIFOs into the first stage of               check, between asynchronous clocks.
the other side's synchronizer (top)
FIFO storage to the reading clock (top)     func     Bounded to one clk_core period, no hold
                                                     check. A word is written three cycles of
                                                     the reading clock before the pointer that
                                                     shows it.
Running, ready and link-state flags into    func     Bounded to one clk_core period, no hold
their synchronizers (top)                            check, between asynchronous clocks.
Scan hops within clk_core and across        func     Bounded to 20 ns, half the clk_scan
lockup latches, into every SCD pin and               period, in place of the core period.
to scan_out (top)                                    With scan_en held low no scan input
                                                     reaches a register. This is proved by
                                                     the equivalence of the finished netlist
                                                     with scan_en held low against the RTL
                                                     (make equivalence-final-rake_top).
scan_en and test_mode (both levels), and    func     Held low by case analysis, as in
the chain inputs (top)                               functional operation.
test_mode, scan_en and the reset ports      shift    Held high by case analysis, as during
(both levels)                                        scan shift.
==========================================  =======  =========================================
