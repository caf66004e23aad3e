.. ===========================================================================
.. verification.rst
.. Testbenches, their runs and what they cover
.. ===========================================================================

=====================================
Glaucodot-RAKE Verification Plan
=====================================

Each level has a testbench of its own as its main bench, and each was
written from the specification and the interface specification, not from
the RTL. ``rake_tb`` (``tb/rake_tb.sv``, with the host-link driver
``rake_tb_host`` in ``tb/rake_tb_host.sv``) drives ``rake_top`` at its
ports and checks every symbol word against the reference model
(``model/rake_model_pkg.sv``), one ``rake_carrier_model`` per carrier; it is
the bench of the top's sign-off. ``rake_carrier_tb``
(``tb/rake_carrier_tb.sv``, section 1.4) drives one ``rake_carrier`` at its
own ports and checks every symbol word at the partition's symbol port
against the same model; it is the bench of the partition's sign-off, and
checks the partition's reset release to the edge. Neither bench, as
sign-off builds it, overrides a parameter, reaches inside the design, uses
DPI or writes a file (``rake_tb`` reaches inside only in the build of
section 2.6). Each run ends with ``BENCH PASS`` when every check passed,
and a failed check calls ``$error``. Sections 1.1 to 1.3 and 2 to 4 describe ``rake_tb``.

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
count. Interface section 2 leaves the order of the words within a chip
free, as long as each carrier's phases come in turn once per chip, and
``+order`` selects one of two other orders: ``carrier`` sends phase p of
carrier c in cycle 8c + p, and ``phase0`` sends the phase-0 words of the
four carriers in cycles 0 to 3 and then the other phases carrier by
carrier. The bench's time of each sample, from which it computes first
windows and the times of register reads, follows the order. The stream
starts at chip 0 after the tables are written, so the partitions' chip
count starts with it. After a sample or core reset the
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

A window that specification section 6.3 sends without its long-code bits
is expected with its rounded sums unchanged. The run that sets it up marks
the window so, from the times of the saves and of the window's first word.
Where a run reads LC_STATUS, both counts must match exactly: every window
delivered is counted once as sent, and every window expected without its
bits once as sent without them.

The first window of every enable or timing write is computed by the bench
by the rule of specification section 2.5 and compared with F_STATE. Where
the write arrives within half a chip of a threshold, either window is
accepted and the run prints which one the design chose. The model is then
given the finger from that window on.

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
Watchdog of 8 windows (131,072 clk_core cycles),
24 in the fingers run
================================================  ==========================

1.4 Partition testbench
-----------------------

The testbench ``rake_carrier_tb`` (``tb/rake_carrier_tb.sv``, with the
reset-release cases in ``tb/rake_carrier_tb_release.svh``) is the main
bench of ``rake_carrier``: sign-off's bench, coverage, mutant, gate-level
and power checks of the partition run it alone. It holds one
``rake_carrier`` as ``dut`` and drives it at its own ports (interface
section 6), with one ``rake_carrier_model`` of the reference model (two in
the tables run, for the tables before and after the rewrite). It checks
every symbol word at the partition's symbol port against the model's
partial sum of its slot, which is the partition's word before the top's
long-code descrambling, and every register read against what the
specification gives. A partition that is hardened once and placed four
times is thus signed off by a bench at its own ports, and its reset
release is checked to the edge, which the top's sample FIFO and host-link
crossing hide from ``rake_tb``.

clk_core runs at ``+period_ns``. Inputs change and outputs are sampled at
the falling edge. test_mode is low except in the release run with
``+test_mode=1``, and scan_en and scan_in are held at 0. Outputs are
judged only after a reset has acted, since the gate-level runs start from
random states.

The sample port carries sample s, phase s mod 8 of the bench's chip s / 8,
at stream cycle 16 s from the model's ``sample(t, q)``, with a jitter of 0
to 3 cycles in the grid run, as the top's crossing delivers it. The
boundaries run also places phase q at cycle 4q of the chip, and phase 0 at
cycle 0 with phases 1 to 7 at cycles 88 to 112, as two other word orders of
interface section 2 deliver them. Other cycles carry random data with
smp_valid low, except in the stalls run, which holds the idle inputs. A request on the
configuration port stays offered, unchanged, until it is taken, and
random address and data stand on the port between requests. sym_ready is
low in a random share of the cycles that each run sets (up to 30%), in a
burst of 9,000 cycles of every window in the lengths run, held low
over a window in the overrun run, and for 130 windows and for 2.1 to 2.6
windows in the stalls run.
Every run but the release runs starts
with a reset released at a random phase, then writes F_CTRL of all 16
finger slots, reads them back to find the fingers built (``FIGURE
fingers_per_carrier``), writes the tables, and writes every timing
relative to the chip at which the partition's chip count restarted.

The checks are listed in the following table.

===========================================================  ============
Rule                                                         Source
===========================================================  ============
Every symbol word taken has no unknown bit, comes in order   Specification
(window, then slot), once, within the windows that the run   4; interface
allows and from no discarded window, carries the length      5, 6
code and flag of its slot table entry, and equals the
model's partial sum of the slot, I and Q, bit for bit
Every symbol that the model expects in a checked window is   Specification
delivered                                                    4.2, 4.3
The first flag set on exactly the first word of each window  Interface 6
taken, and the age never falling within a window. The age
is at most 1 in a window that is read out without a long
stall, because such a window lives for less than 2,048
chips, and at most 2 once a flush has restarted the chip
count at a tick. A window held through a stall of N
windows lives between N - 1 and N + 3 windows, so its last
word's age is at least floor(N / 16) - 1 and every age at
most floor((N + 3) / 16) + 1, both limited to 15
sym_data held unchanged until it is taken, unless a reset    Interface 6
intervenes
A read taken at edge T answered at T + 2, a slot row read    Interface
when the shared read port allows (within 2,048 cycles),      4.2, 6
with the value written since the last reset (finger
registers) or since power-on (tables), zero for a finger
not built and for an unmapped address; no sts_valid without
a read open
cfg_ready high again at T + 7 after a request, 5 cycles      Interface 6
after a slot row's answer, and every second cycle while
nothing is offered
cfg_ready, sts_valid and sym_valid low 50 ps after the       Interface
assertion of rst_core_n and low throughout the reset;        6.1;
cfg_ready first high at edge 260 after the release (258      specification
with test_mode high); a request offered through the reset    7
taken at edge 261 (259); a read open at the assertion
never answered
First window of every enable and timing change against       Specification
specification section 2.5 (either of two windows within      2.5
half a chip of a threshold), read from F_STATE
F_POSITION, F_ESTIMATE with its window, F_ENERGY and         Specification
F_STATE with lock of every finger against the model, read    2.3, 2.4
between chips 8 and 112 of its window; skipped passes in
F_COUNTS
C_COUNTS (windows drained, overruns), dropped dumps in       Specification
F_COUNTS, C_STATUS idle and refused, C_CLEAR                 4, 5
``products_per_cycle`` at least 3.98 per finger built        Specification
(workload run, section 3)                                    8
Watchdog of 8 windows (4 in the release runs)
===========================================================  ============

The twelve runs are listed in the following table with what each checks
beyond the symbols of its windows.

=================================  ========================================================
Run                                Checks
=================================  ========================================================
``+test=workload``                 Every slot at length 128, three delays on both antennas,
                                   every finger on. Windows 0 and 1, C_COUNTS, F_COUNTS and
                                   finger 0's registers. Prints ``FIGURE
                                   products_per_cycle`` over window 0, from its first
                                   symbol to the first of window 1, and fails below 3.98
                                   per finger. Ends with a flush that stops every finger,
                                   so that every input pin toggles. This run gives the
                                   partition's activity for the power check.
``+test=lengths``                  Lengths 4 to 128 on all four mask sets, flags on half of
                                   the slots, a phase step at window 1, sym_ready low for
                                   9,000 cycles of every window, requests with gaps in half
                                   of the cycles, 20 reads of finger registers and rows while
                                   running, and 24 slot row reads during the readout, which
                                   wait for the shared read port. Windows 0 and 1.
``+test=grid``                     Every path at sample phase 4, so that the last chip's
                                   nominal write falls on the grid boundary, with a sample
                                   jitter of 0 to 3 cycles. Windows 0 and 1, no pass
                                   skipped.
``+test=tables``                   Slot and mask writes refused and flagged while the
                                   fingers run and while the last window is processed, rows
                                   unchanged, C_CLEAR bit 0 keeping and bit 1 clearing the
                                   flag. Idle only once every word of the last window has
                                   left the partition. New tables written while idle and
                                   read back, no symbol for 1,500 cycles with every finger
                                   off, and the new tables used from the first window after
                                   re-enable.
``+test=spread``                   The last finger 200 chips late on an antenna with no
                                   signal: other symbols exact, its dropped dumps counted
                                   and rising, no overrun. Finger 1 moved 15 chips later,
                                   and another finger enabled in the middle of window 0.
                                   Windows 0 to 2.
``+test=loop``                     Loop on with KE = 0 and KD = 0: fingers 0 to 3 walk
                                   earlier across -80 and skip a pass (fingers 0 to 2 in
                                   chip-queue slot 0, finger 3 in slot 1), and finger 4
                                   (KE = 2, KD = 1, ES = 4) walks later across +80.
                                   Fingers 3 and 4 select the auxiliary pilot with code 0,
                                   whose Walsh value is +1 at every chip. Finger registers
                                   after windows 2 and 5, skipped passes, windows 0 to 5.
``+test=fingers``                  Every finger with the loop on, 1 or 2 eighths after its
                                   own path, an auxiliary pilot on code 37 selected on
                                   fingers 1 and 2, and noise. Unmapped addresses read zero
                                   and writes to them change nothing. The PN positions are
                                   moved back two windows, so that the window index runs
                                   from 254 to 1 and every finger crosses 255/0 and the
                                   short-PN wrap. Finger registers, counts and skipped
                                   passes, windows 254 to 1.
``+test=overrun``                  sym_ready held low from chip 250 until two chips after
                                   finger 3 starts pass 96 of window 2. Window 2 is
                                   discarded and every one of its dumps dropped, windows 0,
                                   1 and 3 exact, C_COUNTS one overrun and three windows
                                   drained. The last finger sits 112 chips after finger 3,
                                   which alone is on the earliest path, on an antenna with no
                                   signal, and its dropped dumps follow the forced closes of
                                   section 2.2.
``+test=resets``                   rst_core_n asserted once symbols flow, with a symbol held,
                                   a read open and a write offered. Outputs fall with the
                                   assertion, the open read is never answered, the write is
                                   taken at edge 261 and read back, every finger register
                                   and C_STATUS and C_COUNTS read their reset values, the
                                   tables keep their rows, and no symbol comes for 2,000
                                   cycles. Then fingers again from the restarted chip count,
                                   first window exact. After another core reset, smp_flush
                                   in the middle of a window with every finger receiving.
                                   The window already received is delivered exact and
                                   nothing later, every finger is stopped with its
                                   samples-lost flag, no symbol for 3,000 cycles, C_COUNTS.
                                   Fingers again once the count restarts (16,641 cycles on),
                                   flags cleared, first window exact, no overrun.
                                   ``+reset=core`` or ``+reset=flush`` runs one case alone.
``+test=release``                  A short reset for every edge n of the release table and
                                   either side of it (0, 1 to 4, 258 to 263), released at a
                                   random phase with random inputs through the reset. A
                                   write and a phase-0 sample offered at edge n: the write
                                   taken at the first edge that may take it and read back,
                                   finger 0 enabled, and F_STATE showing a first window only
                                   where the sample aligned the chip count (edge 3 or
                                   later). A read and a flush offered at edge n, with a
                                   sample at the next edge that can take it: the read
                                   answered idle at T + 2, and a flush taken holds the
                                   alignment off. A slot row write taken just before a
                                   reset is dropped and the row kept. Each case ends with
                                   the assertion, with cfg_ready high, a read open or
                                   sts_valid high, at which every output must fall. The
                                   cases run with test_mode low and then with test_mode
                                   high, where the reset synchronizer is bypassed and every
                                   edge of the table comes two edges earlier
                                   (``+test_mode=0`` or ``+test_mode=1`` runs one).
``+test=boundaries``               Six parts, each after a core reset and with a new sample
                                   stream (``+part=disable``, ``first``, ``flushes``,
                                   ``stop``, ``spread`` or ``order`` runs one). Disable: fingers on one
                                   delay with every slot at length 128 are disabled in
                                   window F + 1, so that the change acts a few cycles after
                                   pass 127 of F has ended (one finger at phase 3, then every
                                   finger at phase 4 and at phase 5). F and F + 1 exact, no
                                   dump dropped, fingers stopped (specification 2.5, 4.2).
                                   First: an F_TIMING write carried out between the on-time
                                   and the late sample of chip 0 of the first window F.
                                   F_STATE shows F not received, no window processed and the
                                   first window of the new timing, at once and two chips
                                   later, and that window is exact (specification 2.5).
                                   Flushes: finger A at phase 5, B 18 chips earlier, every
                                   slot on with lengths 4 to 128. smp_flush three edges
                                   after A's late sample of chip 127 of window w, where w
                                   must come out whole with no dump of A dropped, or
                                   without A with A's dumps dropped, and not a mix of the
                                   two. Both fingers are disabled, and after the restart A
                                   is enabled at phase 0 so that its first window W has the
                                   index of its newest estimate from before the flush: W
                                   exact, pass 0 included (specification 2.3, 4.1). A
                                   second flush 30 cycles into pass 0 of W + 1, while A
                                   still receives it: W + 1 exact without A and A's four
                                   pass-0 dumps counted (specification 2.5).
                                   Stop: finger A at phase 0, B 96 chips behind at phase 0
                                   and C 95 chips behind at phase 4, every slot on at
                                   length 128. All three are disabled so that w is the last
                                   window of B and C, whose pass 127 of w ends in the cycle
                                   in which A starts pass 96 of w + 1. Windows w - 1 to
                                   w + 1 exact with B's and C's last dumps in w, no dump
                                   dropped (specification 4.2, 4.3).
                                   Spread: two fingers 96 chips apart on one sample phase,
                                   every slot on, window exact and no dump dropped
                                   (specification 4.2, 4.3). Order: every finger at phase
                                   0, phases at cycles 4q and then at 0, 88 to 112 of the
                                   chip, windows 0 and 1 exact; then phase q at cycle
                                   16q + 4r with r drawn afresh for every chip and phase and
                                   one cycle of jitter either way, every finger at a random
                                   phase within 60 chips of the others on random tables,
                                   the fingers of chip-queue slot 3 at phase 7, window 0 of
                                   every finger exact, no dump dropped (interface 2).
``+test=stalls``                   One finger with 33 slots on, more than the output queue
                                   holds. sym_ready low from the start of window F + 1 for
                                   130 windows (``+stall=N`` for another length). After
                                   window F + 129, F_STATE, F_POSITION, F_ESTIMATE and
                                   F_ENERGY against the model, and C_COUNTS with one overrun
                                   for every window started after F + 1. After the release,
                                   F and F + 1 exact, the first window started after the
                                   stall exact, C_COUNTS, and every dump of the discarded
                                   windows counted in F_COUNTS. A second part resets the
                                   core, turns every slot on at length 128 with one finger
                                   at phase 0, and holds sym_ready low for as many windows
                                   from the 32nd symbol of window X. The finger is disabled
                                   in the next cycle, so that X + 1 is its last window, and
                                   enabled again with its timing unchanged 1.5 windows
                                   before the release. X and X + 1 exact, the first window
                                   after the re-enable, which starts while X is still read
                                   out, discarded and counted once in C_COUNTS, the two
                                   windows after it exact, and exactly that window's 512
                                   dumps in F_COUNTS (specification 1.2, 2.5, 4.2;
                                   interface 1). A third part has every slot on at length
                                   128, half of them flagged, and one finger whose window
                                   141 comes about 150 chips after the start. The finger is
                                   disabled in 141, sym_ready falls at chip 30 of 142 while
                                   141 is processed, and once F_STATE shows the passes ended
                                   and 200 cycles more, the finger is enabled again later
                                   by step chips, with first window 142 beside the held
                                   141. sym_ready rises at chip 4 of the new timing's 143.
                                   Windows 140 to 143 exact, C_COUNTS no overrun and four
                                   windows drained, no dump dropped and no pass skipped.
                                   It runs twice, finger 0 at D = 14,873, phase 0 and a
                                   step of 229 chips, and finger 3 at D = 14,880, phase 5
                                   and a step of 170 (specification 1.2, 2.5, 4.2).
                                   ``+part=running``, ``off`` or ``restart`` runs one part.
=================================  ========================================================

The simulated length and the processor time of each run are given in
section 6.

Each check of the testbench was seen to fail once. Twenty-six wrong
expectations were planted in scratch copies of the testbench, one at a
time, and each made its run fail; the release cases failed on scratch
copies of the RTL with mutants 16 and 17 (first stage of the reset
synchronizer stuck at 1, and the synchronizer bypassed as in test mode)
and on wrong expected edges. None of these copies is kept. Sign-off's
mutant check then shows the runs failing on the RTL's faults (section 7).

The boundaries and stalls runs were written against faults of the RTL of
commit 5418113, and each of their checks was seen to fail there, with
sign-off's bench check passing the other ten runs. The first failing check
of each part on that RTL is listed in the following table. Every part
passes on the RTL with the corrected ``rake_finger.sv`` and
``rake_combiner.sv`` of commits 0e53760, 7f50bd6 and 5e87a76.

===============  =============================================================
Part             First failing check on the RTL of commit 5418113
===============  =============================================================
disable          Window 0 slot (3, 127) is (0, 0), expected (-61, -84), and
                 one dump dropped (phase 3); with five fingers at phase 4
                 slot (3, 127) lacks finger 4 and one dump is dropped
first            F_STATE two chips after the write reads 0x001ff018
                 (window 255 processing), expected 0x00000018
flushes          Window 1: 4 of 512 symbols whole, 508 without A, no dump of A
                 dropped; then window W = 1 after the restart has its p = 0
                 symbols of lengths 4, 8 and 16 weighted by the old estimate
spread           Window 0 slot (0, 127) is (-66, -87), expected (25, -368),
                 and four dumps of the late finger dropped
order            Window 0 slot (0, 0) is (1530, -20), expected (1728, -16)
                 (phase q at cycle 4q)
stop             Not in that RTL (written against the RTL of commit 92f2803,
                 below)
stalls           F_STATE after window 129 reads 0x0010200b (not processing),
                 expected 0x0010300b; with the finger corrected alone, C_COUNTS
                 shows 126 overruns where 128 are due
===============  =============================================================

The second part of the stalls run was written against the RTL of
release 1.4 (commit ddefa37), where it fails at its first new check,
C_COUNTS at the release: 0 overruns where 1 is due for window X + 131.
With the error limit raised it goes on to windows X + 132 and X + 133
with 512 of 512 symbols missing each, 2 windows drained where 4 are due,
and 2,052 dumps dropped where 512 are due. It passes on the combiner of
commits 5c2e4b4 and 410ccc6. Two plusargs reach other forms of the
fault by hand and stay out of sign-off's run: ``+fall=N`` sets the
symbols of X taken before the fall (from about 180 on, X + 2 is received
and discarded too), and ``+enable=N`` sets the chips before the release
at which the finger is enabled (below about 145, the first window starts
after X + 1 has left and must be read out). Both fail on release 1.4 and
pass on the mended combiner, and so do ``+stall=257`` and ``+stall=258``
on the mended combiner alone.

The third part of the stalls run was written against the RTL of commit
6311c22, where both of its cases fail in the same way. Window 142 (model
window -114) is discarded whole, with 512 of 512 symbols missing, C_COUNTS
shows one overrun and three windows drained where four are due, and
F_COUNTS shows 512 dropped dumps. Windows 140, 141 and 143 come out
exact. That RTL has no first flag or age in its symbol word, so the
checks of those fields fail there too. Every run of the bench passes on
the RTL of commits f38bda2 and 5c11e40.

A fourth part of the stalls run, ``+part=late``, runs only by name,
because it simulates about 8.5 million cycles (54 ms). Finger 1 at
D = 169, phase 1, and finger 4 at D = 216, phase 3, run on every slot at
length 128 with random flags. sym_ready falls with 20 to 60 words of
window X left, so that X + 1 closes and is held, and the fingers start
X + 2 to X + 1 + N in the stall (``+stall=N``, 257 unless given). It
rises 300 cycles before the late finger starts X + 1 + N, and X must
leave before that start, so that at N = 257 X's retire places the
newest discard, which then has the index of X + 2, beside X + 1 while
X + 1 is 255 windows old. The part fails where the set-up does not give that order. X and
X + 1 must come out whole with their held ages, C_COUNTS must show N
overruns before the release, five windows after it and at the end, every
window from X + 2 + N to X + 259 + N must come out whole (past the next
window with the newest discard's index), and each finger's F_COUNTS must
show 512 dropped dumps for each discarded window, in a field that wraps
(512 at N = 257), and no skipped pass (specification 4.2, interface
specification 1 and 4.2). It runs as
``make long-stall-partition`` among the partition's own checks and in
CI, on a bench built as sign-off's bench check builds it. On the RTL of
commit 51db055 it fails at C_COUNTS five windows after the release, 258
overruns where 257 are due, and when run on past its first error, window
X + 257 + N has 512 of 512 symbols missing, C_COUNTS reads 258 overruns
and 259 windows drained where 257 and 260 are due, and each finger's
F_COUNTS reads 1,024 dropped dumps where 512 are due. It passes on the
combiner of commit e51939d.

The stop part and the redrawn order of the order part were written
against the RTL of commit 92f2803 and are mended by commit 48fa597. The
stop part fails there with window 1 slot (0, 127) at (14, -34), A's sum
alone, where (-30, 359) is due, and four dumps of each stopped finger
dropped. The redrawn order passes there with the five fingers built,
because three chip-queue SRAMs then serve at most two fingers each and
take a write every fourth cycle. It needs four fingers on an SRAM, which
only ten fingers or more give, so ``make wide-partition`` runs the order,
stop and disable parts on a copy of the RTL and the testbench with
FINGERS = 12 (``scripts/wide_partition.py``), in CI among the partition's
own checks. On the finger of commit 92f2803 its order part fails with
window 0 slot (0, 0) at (2499, 23) where (2533, 47) is due, and it passes
on the mended RTL.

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

===================================  ============================================================
Run                                  Checks
===================================  ============================================================
``+test=workload``                   Every finger of every carrier on, all 512 slots at length
                                     128 and descrambled, window 0. Prints
                                     ``FIGURE fingers_per_carrier`` and
                                     ``FIGURE products_per_cycle`` (section 3). C_COUNTS,
                                     LC_STATUS, F_COUNTS, F_POSITION, F_ESTIMATE, F_ENERGY and
                                     lock against the model.
``+test=lengths``                    Lengths 4 to 128 on all four mask sets, flags mixed and all
                                     on, windows 0 and 1 after the long-code load and across
                                     their boundary. A quarter-turn phase step at window 1 with
                                     KE = 0 (carrier 1). Full-scale input on a matching
                                     length-128 channel weighted by the auxiliary pilot
                                     (carrier 2). sym_ready low 9,000 cycles of every window.
``+test=resets +reset=host,core``    First rst_host_n at chip 200, after two words of a write
                                     packet with a read in flight, the next packet offered in
                                     the first cycle after release. The cut packet and the read
                                     leave no trace, the others take effect, and window 0, read
                                     out after the reset, is untouched. Then, with
                                     host_out_ready low half of the time, reserved targets and
                                     unmapped top, long-code and carrier addresses read zero.
                                     Writes to them change no register: the long-code registers
                                     of carrier 0, the load states of every carrier, a slot and
                                     a mask row, C_STATUS and finger 0's F_CTRL, F_TIMING and
                                     F_LOOP read back as before. Then rst_core_n, asserted 2 ns
                                     before a clk_host edge in the middle of a stream of write
                                     packets. Packets completed after the release take effect,
                                     those completed in reset are dropped, and all other
                                     registers read their reset values. Traffic again from the
                                     restarted chip count. ``+reset=host`` and ``+reset=core``
                                     run each part alone.
``+test=resets +reset=sample``       rst_smp_n in the middle of window 1 and of a write stream,
                                     released so that its first cycle carries phase 0. Window 0
                                     still read out, nothing later until the fingers are written
                                     again, F_STATE samples-lost and TOP_STATUS, every write
                                     taken. Traffic again from the restarted chip count. The
                                     long codes run ahead of the fingers, so that windows 2 and
                                     3 are saved before the flush and window 0 goes out without
                                     its bits. After the restart LC_CTRL is armed with a load
                                     after the first two windows of the new count (3 and 4),
                                     which go out unchanged and are counted as sent without
                                     their bits, with LC_CTRL still armed (section 2.4).
``+test=grid``                       Every finger at sample phase 4, so that the last chip's
                                     nominal write falls 0 to 3 cycles from its grid boundary,
                                     with clk_smp stretched 1 ps every second period (about one
                                     core cycle over windows 0 and 1). No pass skipped.
``+test=tables +order=phase0``       Slot and mask writes refused and flagged while fingers run
                                     and while the last window is processed, tables unchanged,
                                     C_CLEAR. Idle only once every word of the last window has
                                     left the partition, and those still in the top at the pins
                                     within 14 cycles with sym_ready high (section 2.3). New
                                     tables written while idle, no symbol with every finger
                                     off, and the new tables used from the first window after
                                     re-enable (carriers 0 and 1). The samples come in the
                                     ``phase0`` order.
``+test=spread +order=carrier``      A finger 200 chips late (carrier 0) and one 130 chips late
                                     (carrier 2), each on an antenna with no signal: other
                                     symbols exact, their dropped dumps counted and rising, no
                                     overrun. A finger moved 15 chips later and one enabled in
                                     the middle of window 0 (carrier 1). The samples come in the
                                     ``carrier`` order.
``+test=loop``                       Loop on with KD = 0: hunting between offsets 64 and 80
                                     (carrier 0), walking later across +80 (carrier 1), walking
                                     earlier across -80 and then hunting around it (carrier 2),
                                     and a path between two sample phases with noise (carrier 3).
                                     Carrier 2 makes the walk earlier with fingers 0 and 1 in
                                     chip-queue slot 0 and with finger 3 in slot 1. Skipped
                                     passes, and the position, estimate with its window, energy
                                     and lock of fingers 0 and 1 (and 3 of carrier 2) after
                                     window 3 and of finger 1 (and 3) after window 4, against
                                     the model.
``+test=longcode``                   One finger moved 10 chips earlier, so that windows 1 and 2
                                     never open (carrier 0), one finger paused over windows 1 and
                                     2 (carrier 1), every slot descrambled. A finger moved 30
                                     chips earlier with others running (carrier 2). Carrier 3's
                                     long code runs ahead, so that the save of window w + 4
                                     comes 24 chips after window w closes, and sym_ready is low
                                     for 5,000 cycles after the 100th symbol of its window 2.
                                     That window keeps its bits to its last symbol and is
                                     counted once, and windows 0 and 1 go out without their
                                     bits (section 2.4).
``+test=fingers``                    First, with test_mode high and clk_scan clocking every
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
                                     with every finger. Then, after every reset and a restart
                                     of the stream, every finger of every carrier at sample
                                     phase 0, four eighths before its own path, with the loop
                                     on and the auxiliary pilot, weaker than the main one, on
                                     half of the fingers. The loop moves each finger later
                                     once a window, seven or eight times, so that its late
                                     sample passes the measured offset of 88 cycles at which
                                     the lanes idle one pass, with clk_smp stretched as in the
                                     grid run. Every symbol of windows 0 to 9, every finger's
                                     registers, skipped passes and C_COUNTS against the model.
``+test=overrun``                    sym_ready held low from chip 250 until two chips after
                                     finger 1 of carrier 0 starts pass 96 of window 2, beyond
                                     the allowance of specification section 4.3, on every
                                     carrier. Window 2 is never delivered, windows 0, 1 and 3
                                     are exact, C_COUNTS shows exactly one overrun, and every
                                     finger's F_COUNTS shows every dump of window 2 dropped.
                                     The long codes load at the start of window 2, so windows 0
                                     and 1 go out without their bits and LC_STATUS counts
                                     exactly two such windows of three sent. Carrier 0 has
                                     finger 1 alone on its earliest path, fingers 0 and 3
                                     9.6 chips later, finger 2 exactly 97 chips after finger 1
                                     and its last finger 112 chips after it, both on an
                                     antenna with no signal. Its windows 0 and 3 are forced
                                     closed, and window 1 is forced closed as the next window
                                     while window 0 waits for readout (section 2.2).
``+test=budget``                     Every carrier with all 512 slots at length 128, descrambled,
                                     and two fingers at 24 chips. Windows 0, 1 and 2 have spreads
                                     of 0, 48 and 95 chips, and after each closes sym_ready is
                                     low for exactly the allowance of specification section 4.3
                                     at its spread (section 2.5). Windows 0 to 2 exact, and no
                                     overrun once the earliest finger has started window 4.
===================================  ============================================================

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

When some finger starts pass 96 of window w + 1, every finger that has
not reached pass 127 of w is cut off from it, and w is forced closed when
some finger starts pass 97 of w + 1 (specification section 4.2). The rule
applies in the same way to w + 1 while w is still held, which only
happens when the readout of w is held off. In the overrun run finger 1 of
carrier 0 sits at 24 chips and phase 0, so it starts pass 0 of window w
at chip 151 + 128 w. The late finger sits at 136 chips and starts pass 0
of window w at chip 263 + 128 w, so it is in pass 112 of w when finger 1
starts pass 96 of w + 1 and is cut off. Finger 2 sits exactly 97 chips
after finger 1 on the same sample phase and in the same chip-queue slot.
It starts pass 127 of w as finger 1 starts pass 96 of w + 1, so it is
waited for, and only the forced close at pass 97 drops the dumps of its
pass 127. sym_ready stays low until two chips after finger 1 starts pass
96 of window 2, so window 1 is closed as the next window, with window 0
still waiting for readout.

Any finger may force the close, so finger 1 alone is placed on the
earliest path and fingers 0 and 3 9.6 chips later. A second finger on
that path would force the same close in the same cycle and hide a fault in
the first finger's part of the rule. The combiner ORs the fingers'
terms of the rule in finger order, and finger 1 is chosen so that a term
lost at finger 1 or at any later step of that chain changes the count.
Without the close of the next window, window 1 would close only after
window 0 is read out, and the late finger and finger 2 would drop fewer
dumps than the counts below.

The late finger's dropped dumps are counted as follows: every slot that
is on in window 2, which is discarded, and in each of windows 0, 1 and 3
the slots of passes 112 to 127 (pass i works Walsh slot p, the 7-bit
reversal of i). The slots of pass 111, which ends at the close, may be
counted or not, because the specification does not give the cycle of the
close against a dump made at the same pass boundary. Walsh slot 127 is on
in every mask set, and finger 2 must drop exactly every slot that is on
in window 2 and the slots of pass 127 in windows 0, 1 and 3. Both fingers
add zero to every entry, so the symbols of the carrier are still exact.
Only carrier 0 has a finger 97 chips late, since the fingers of the other
carriers have signal on both antennas and such a finger would change
their symbols.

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

2.4 Saved long-code states
--------------------------

The generator saves its state at every window boundary of its reference
timing into one of four registers, and the state of window W is stepped
out when W's first symbol reaches the long-code stage (specification
section 6.3). Three cases bring a save and a readout together, and each
is set up through LC_CTRL's reference delay and load window, which the
host may choose freely.

In the long-code run carrier 3 loads the state of window 2 at the chip
where window 6 will be saved 24 chips after window 2 closes. A readout
takes at most about 16 chips with sym_ready high, so the save meets the
window only because sym_ready is held low for 5,000 cycles once 100
of its symbols have been taken. The stall is within the allowance of
every carrier of that run, at least 10,496 cycles, since no carrier has
a spread above 30 chips. The remaining flagged symbols of window 2 must still be
negated by their bits, and LC_STATUS must count the window once.

In the same run carrier 2 has mask sets 1 and 2 off, so that its readout
passes 256 slots without a word, and its long code saves the state of each
window two chips after the window closes, in the middle of that gap.
Windows 1 to 3 reach the long-code stage before their states are saved and
go out unchanged. Each must be counted once as sent and once as sent
without its bits, although its own state is saved while none of its words
waits in the stage. Window 0, whose latest finger lies 6.75 chips later,
finds its state and carries its bits. Window 2 is read out during carrier
3's stall, so its save meets a waiting word. The run fails unless at least
one save falls between two words of its window at the pins, at least 32
cycles from each. In the run the saves of windows 1 and 3 fall 88 and 83
cycles after a word and 187 and 194 cycles before the next. On the RTL of
commit 6311c22 the run fails with LC_STATUS of carrier 2 at 5 windows sent
without their bits where 3 are due, since windows 1 and 3 were each started
again after their saves. Their symbols are right.

In the sample-reset run the long codes load the state of window 2 about
20 chips into the stream, so that windows 2 and 3 are saved before the
flush while the fingers are in window 1. The windows of the new count
carry the bench's window indices, so the first two are windows 3 and 4,
and window 3 has the index of a window saved before the flush. LC_CTRL
is armed again with a load after both have been read out. Both must go
out unchanged, LC_STATUS must count two more windows sent and two more
without their bits, and LC_CTRL must still read armed. The run checks
that one of the two windows was saved before the flush, and fails if the
set-up no longer gives that.

Three more cases hold a window at the head of the long-code stage while
the count comes round to its index. They take about 705 s, 665 s and
880 s of processor time, so they run as ``make long-stall`` in CI and
among the top's own checks, from one build of the bench, outside
sign-off's bench check, whose long-code run they leave unchanged.

In ``+test=longcode +stall=257`` the fingers of carrier 0 keep running on
a random slot table (about three quarters of the slots on, half of them
flagged), with the long code loaded at the earliest path's delay.
sym_ready is low for 257 windows once the 315th symbol of window W has
been taken, so W + 1 closes and waits behind W while the save of W + 257
takes W + 1's register with W + 1's index. The rest of W must carry W's
own bits, W + 1 must go out unchanged, the three windows read out next
must carry their own bits, LC_STATUS must count each window once and W +
1 alone as sent without its bits, and C_COUNTS must show 257 overruns.
Carrier 1 shares the stall with fingers that receive W alone and restart
at W + 256, which must follow W with its own bits and count as a window of
its own. On the RTL of release 1.4 (commit ddefa37) the run fails at
carrier 0 window 2 slot (0, 11), (-12, -9) where (12, 9) is due, with 82
wrong symbols of W + 1 and LC_STATUS at 0 windows sent without bits where
1 is due.

In ``+test=longcode +stall=256 +idle`` carrier 0 has slots 0 to 7 of mask
set 0 on, the odd ones flagged, and one finger at the reference delay.
The finger is disabled in the middle of W, and sym_ready falls with 4 of
W's 8 symbols left, so that C_STATUS reads idle. The slot table is then
rewritten with only mask sets 2 and 3 on, which must be accepted, and the
finger is enabled again 255.5 windows after W started, so that its first
window W + 256 has W's index. sym_ready rises once W + 256 has closed. W's
last four symbols must be right, W + 256 and W + 257 must carry their own
bits, and LC_STATUS must count 3 windows sent and none without bits. On
the RTL of release 1.4 the run fails at window 257 slot (2, 0), (56, 23)
where (-56, -23) is due, with 68 wrong symbols and LC_STATUS at 2 windows
sent where 3 are due. Both runs pass on the long-code stage of commits
5a7b77f and ffffce3. Each fails with a message where its set-up could not
show the fault, for example where W + 1's bits and those of W + 257 do
not differ.

In ``+test=longcode +stall=257 +lap`` every carrier has a random slot table
as in the held case, and one to five fingers, the latest at chip 100 and
the others up to 59 chips earlier. Each long code has a reference delay 28
to 34 chips after the latest finger and loads window 2, so window 1, the
fingers' first, goes out unchanged. sym_ready falls once the 327th symbol
of carrier 0's window 3 has been taken, and stays low for 257 windows and
as many cycles as bring carrier 0's next save three chips after it rises
(2,011 cycles in the run). Every carrier then holds one window at the
head, which must keep its bits, and the window behind it, whose first word
is 8 age ticks old or more when it reaches the stage and which must go out
unchanged. The first window that each carrier starts after them has its
state saved while they are still being sent, and it and the two windows
after it must carry their own bits. LC_STATUS must count every window once
and window 1 and the window behind as sent without their bits, and
C_COUNTS must count the windows started in the stall as overruns. The run
fails where a carrier has 1 to 5 symbols of its window left at the stall,
because the top can hold that many and the window at the head is then not
known, and where no carrier saves the state of its next window while its
held windows are still being sent. In the run every carrier holds window
3 with window 4 behind it, and saves the state of window 262 between 260
and 904 cycles after sym_ready rises. On the RTL of commit 6311c22 the run
fails at carrier 1 window 262 slot (0, 0), (519, 37) where (-519, -37) is
due, with 351 wrong symbols of window 262 over the four carriers and
LC_STATUS at 3 windows sent without their bits where 2 are due on each.
All three runs pass on the RTL that starts a long-code window on the
partition's first flag and judges it by its age.

2.5 Output stall allowance
--------------------------

Specification section 4.3 allows sym_ready to be low for (96 - S) x 128 +
2,048 cycles of every window with all slots on, which leaves exactly
2,048 cycles with sym_ready high between the close of window w and the
start of window w + 2 by the earliest finger, for the 2,048 symbols of
the four carriers. The budget run holds every carrier at the same spread
so that their readouts meet, as listed in the following table.

======  ======  ================  ===============  ================
Window  Spread  Fingers (chips)   Close near chip  sym_ready low
======  ======  ================  ===============  ================
0       0       24, 24            279              14,336 cycles
1       48      24, 24, 72        455              8,192 cycles
2       95      24, 24, 72, 119   630              2,176 cycles
======  ======  ================  ===============  ================

The fingers at 72 and 119 chips are enabled at bench chips 112 and 287,
40 chips after the first chip of their path in the window before, so
that each starts at the next window, and the run checks the first window
of both.
The close is taken as the grid boundary at which the latest finger
starts pass 0 of the next window, and the stall starts 200 cycles after
it. The first symbol of each window came 160 to 185 cycles after that
boundary, 128 cycles of which are the stepping of the long-code bits, so
the stall starts well within 50 to 400 cycles of the close. A readout
that overruns the allowance of window i makes the partition discard
window i + 2 when the earliest finger starts it, so window 2 is checked
for its symbols and C_COUNTS for overruns once the earliest finger has
started window 4 (chip 663). One window at each spread is enough to show
a loss. ``+spread=S`` runs a single window at spread S, and
``+budget_margin=N`` shortens every stall by N cycles. Below a spread of
24 chips the window after the last one closes about when the earliest
finger starts the next (chip 407 at a spread of 0), so the run waits for
that readout to end before it reads C_COUNTS.

2.6 Skew between the reset trees of the host link
-------------------------------------------------

The packet FIFO of the host link is written on clk_host and read on
clk_core, and rst_host_n reaches its two sides through two reset trees,
each a synchronizer of rst_host_n and rst_core_n, that are timed only
within their own clocks. In a simulation without delays both fall at the
same instant. Built with the define ``RAKE_TB_RESET_SKEW``, the host part
of ``+test=resets +reset=host`` and ``+reset=host,core`` forces the net
of one tree (``link_host_reset_n`` or ``link_core_reset_n`` of
``rake_top``) low at a falling clk_core edge and asserts rst_host_n at
the next falling edge, so that one rising clk_core edge falls between
the two trees. The cases are listed in the following table. Each runs in
both orders of the trees.

=========================  ====================================================
Case                       Stimulus
=========================  ====================================================
Waiting                    Six reads with host_out_ready low, so that the last
                           one waits in the packet FIFO for room in the full
                           response FIFO, with a write behind it
Taken, N = 0 to 4          A write whose last word the link took at a
                           clk_host edge, with the first tree falling at the
                           falling clk_core edge N + 1 after it. One of these
                           meets the bridge taking the write
=========================  ====================================================

Eight writes to the long-code load states precede each case. After the
reset they must hold their values, a waiting write must have been dropped
and a write being taken may have completed, F_CTRL of finger 0 of
carrier 0 must be unchanged, and every read must be answered.
``+skew_tree=host`` or ``core`` and ``+skew_edges=N`` (-1 for the waiting
case) run one case, because a case that fails leaves that finger stopped
for the cases after it. Sign-off's bench must stay at the design's ports
and the forces reach inside it, so the build with the define is run by
``make reset-skew`` (scripts/reset_skew.py), among the top's own checks
and in CI. It runs the twelve cases in the simulator, from the same
sources with ``RAKE_TB_RESET_SKEW`` defined, and fails unless all twelve
ran and the bench passed. On the RTL of 5418113 it fails at the host-tree
cases (F_CTRL of finger 0 of carrier 0 reads 0 where 1 is due), and on the
repaired RTL all twelve pass in 8 s.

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

The workload run of ``rake_carrier_tb`` measures the same figure for its
one carrier, from its window 0 to the first symbol of window 1, and fails
below 3.98 per finger. It prints it under the same name,
``products_per_cycle``, so the partition's figure is 4 FINGERS (20 at
FINGERS = 5), a quarter of the top's.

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
* A window whose state is still open when w + 2 starts. The overrun run
  discards one window while its older window is being read out, and the
  stalls run discards 128 in a row while both held windows are closed.
* A timing change of half the short-PN period (16,384 chips) or more.
  The combiner takes it the other way round the period (specification
  4.2), so a window that follows a held one after such a change is judged
  a lap off. No run moves a finger that far. The restart part of the
  stalls run moves the delay 229 and 170 chips later while every finger
  is idle.
* The idle mend's other ways in, which the stalls run's default does not
  take: a window X + 2 discarded before the idle, and a first window that
  starts after both slots are empty. ``+fall`` and ``+enable`` reach them
  by hand. The variant that commit 410ccc6 mends, a discarded window
  placed behind the base when the held window retires during a short
  rise of sym_ready inside the stall, was shown only by a scratch copy of
  the partition testbench (sym_ready high for 700 cycles in the middle of
  a 130-window stall), where windows 131 and 132 were lost on the RTL of
  commit 5c2e4b4, and a scratch copy of the testbench passed it on the
  RTL of commit 5c11e40. No run of the project reaches it, and sign-off's
  coverage of run 30 lists its branch (``rake_combiner.sv`` line 972) as
  not covered. The part has one finger and the five fingers built, and no
  run has several fingers go idle together through a long stall.
* A late start of a window already retired while no window is held, which
  the combiner ignores (specification 4.2). Sign-off's coverage of run 30
  lists the branch (``rake_combiner.sv`` line 941) as not covered.
* Sparse slot tables (four slots or fewer) through a stall of 256 windows
  or more, where the partition's port and the long-code stage hold
  several whole windows, each with its own first word and age. No run has
  such a table in a long stall. A scratch bench of the stage alone,
  driving the port's fields, passed it on the mended stage.
* The long-code stage's start of a window at a word with first = 0, which
  only a word that arrives before any first word since reset can take.
  The partition is reset with the stage, so no run reaches it, and a
  mutant drawn there would survive.
* A reference delay R more than about 100 windows from the fingers'
  delays (modulo the short-PN period). The age rule of specification 6.3
  assumes that a window's state is saved within a few windows of its
  opening. Every run keeps R within 100 chips of the fingers.
* A long-code save in a readout gap for every window. Carrier 2 of the
  long-code run has its save in the gap of windows 1 and 3 only, since
  window 2's save falls in a stall of that run.
* A restart of the chip count (a flush) under a held window while the
  fingers go on starting windows. This is an open fault of the combiner,
  not a gap of the bench alone. Specification 4.2 takes d as 2 or more
  for starts against the windows held at the restart, but the combiner
  keeps doing so until a start sets a new base window with both slots
  empty, so once a discarded window has taken the base's place, each
  following window is discarded in turn. A scratch copy of the partition
  testbench showed it with fingers 1 and 4 of the late part: a flush 40
  chips before the lead finger's start of X + 2, both fingers enabled
  again at delays whose first window has X + 2's index, and sym_ready
  high again 300 cycles before the late finger's start of it. Every
  window after the release was discarded and counted for the 40 windows
  run, and C_COUNTS windows drained stayed at 2, on the RTL of commits
  51db055 and e51939d alike. On e51939d each overrun reading was one
  lower, the later finger's start of the placed discard that this commit
  no longer counts. The same copy reported a word of X with age 1 ahead
  of one with age 0 after the restart, which the bench's rule that ages
  never fall within a window refuses. That was not examined further. No
  run of the project has a restart under a held window with the fingers
  running, and the scratch copy is not kept.
* A stall long enough that a window 256 after F + 1 starts during it.
  ``+test=stalls +stall=258`` reaches it, but takes 41.5 s of processor time
  and stays out of the runs of sign-off. It passes on the corrected RTL.
  With the finger corrected alone it fails on C_COUNTS only (127 overruns
  where 257 are due), because F + 1 is closed during the stall and the
  dumps with its index are dropped, so a stall that adds such dumps into
  the held window is not reproduced by this bench.
* The stop part with a finger that idles a pass after a loop move, which
  the mend of commit 48fa597 treats like a stopped finger, and with a
  stopped finger in a later chip-queue slot. The loops are off in that
  part, and its three fingers are in slot 0. A spread of exactly 95 chips
  with no finger at 96 ran only in a scratch copy of the testbench.
* A chip whose phase-0 sample comes late in the redrawn order. Chip 0's
  phase 0 is sent at cycle 0 so that the pass grid keeps its place, and
  the single-finger case at phase 0 with only phase 0 moving is therefore
  not reached.
* Twelve fingers in sign-off's runs. With the five fingers built, the disable part at phase 5
  passes on the RTL of commit 5418113 as well, since the round robin takes
  the last dumps before the change acts, and the order part has two
  fingers on chip-queue SRAM 0, where the last word of each window is
  still written to the SRAM. Both parts were run once on scratch copies
  of the RTL and the testbench built with FINGERS = 12. On the RTL of
  commit 5418113 twelve fingers at phase 5 left window 0 slot (0, 127) at
  (980, -1434) where (1278, -1884) is due, and the order part failed at
  window 0 slot (0, 0). Both parts passed on the corrected RTL. They now
  run with twelve fingers in ``make wide-partition`` (section 1.4), outside
  sign-off, whose bench may not change a parameter.
* A flush inside pass 0 of a window still being received, and the second
  order of the boundaries run (phase 0 first, then phases 1 to 7 at cycles
  88 to 112), pass on the RTL of commit 5418113 as well.
* Wrapping of the 15-bit chip count and of the status counters. The runs
  last fewer than 8 windows. The 8-bit window index and the short-PN index
  do wrap in the fingers run.
* Skew between the reset trees of the host link in the bench of sign-off.
  The forces of section 2.6 reach inside the design and run only in the
  build with ``RAKE_TB_RESET_SKEW``, by hand. A tree edge that falls
  inside a flip-flop's setup or hold window, which can leave the bridge
  out of IDLE with no request, cannot be shown without delays.
* The output stall allowance at other spreads than 0, 48 and 95 chips, and
  with the stall starting elsewhere than about 180 cycles after the close.
  The budget run holds one window at each spread.
* The release of the partition's own reset synchronizer in ``rake_tb``.
  Through the top, host_in_ready is only bounded below (256 cycles after
  rst_core_n), and the top's synchronizer and the sample crossing add a
  number of cycles that is not given. The partition testbench checks the
  release to the edge (section 1.4).
* Symbols with test_mode high in the partition testbench. Its release run
  with ``+test_mode=1`` checks the bypassed synchronizer (every edge two
  earlier) with no finger producing; ``rake_tb``'s fingers run has a finger
  of every carrier start receiving in test mode.
* The assertion of rst_core_n while symbols flow in the partition's
  release runs, which offer no symbol traffic. The core-reset run asserts
  it once, with a symbol held.
* The auxiliary pilot filter of finger 0 weighting symbols in the
  partition testbench, which selects the auxiliary pilot on fingers 1 and
  2 (fingers run) and 3 and 4 (loop run) only. ``rake_tb`` selects it on
  finger 0 of carriers 1 and 3.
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

A failing run of either testbench reports its first failed check only.
In Verilator, which the sign-off checks use, the first ``$error`` stops
the simulation, so such a run prints no ``BENCH FAIL`` line; sign-off
counts it as failed, since it ends without ``BENCH PASS``.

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
seed 3 from random start 3. With ``rake_carrier_tb`` as the partition's
bench, the partition's gate-level check of run 22 passed all twelve runs
on the synthesized and the final netlist, from random starts 1 to 3 and
from all ones (24 items).

6. Simulated length
===================

Every run starts with about 40 us of reset, finger count and table writes,
and the first window of symbols is read out about 2.3 windows after the
sample stream starts, so no run can be much shorter than 300 us. The
simulated length and processor time of each run are listed in the
following table.

==================================  ==========  ==============  ====================
Run                                 Length      Processor time  Windows of symbols
==================================  ==========  ==============  ====================
``+test=workload``                  383 us      7.9 s           0, first of 1
``+test=lengths``                   395 us      6.1 s           0 and 1
``+test=resets +reset=host,core``   601 us      12.5 s          0, then 3
``+test=resets +reset=sample``      703 us      13.2 s          0, then 3 and 4
``+test=grid``                      396 us      9.3 s           0 and 1
``+test=tables +order=phase0``      600 us      11.7 s          0, then 3
``+test=spread +order=carrier``     566 us      11.8 s          0 to 2
``+test=loop``                      594 us      11.2 s          0 to 3
``+test=longcode``                  612 us      12.1 s          0 and 3
``+test=fingers``                   1,997 us    41.8 s          0 to 3, then 0 to 9
``+test=overrun``                   671 us      14.0 s          0, 1 and 3
``+test=budget``                    585 us      11.0 s          0 to 2
==================================  ==========  ==============  ====================

The twelve runs of ``rake_tb`` simulate 8.1 ms of clk_core, about 78
windows, and took 163 s of processor time in all in run 25's full
sign-off, four runs at a time beside the top's release run, against the
40 s that the bench rules ask for. The fingers run takes a quarter of it,
since its walk case needs ten windows after a restart of the bench. The
time depends on the load of the machine. Before the walk case the
fingers run simulated 754 us, and the twelve runs took 98 s two at a
time. The host-reset checks cost
about 4 s when run alone (``+reset=host``, 289 us), and run within the
core-reset run before its window 0 is read out, so they add nothing to
its length.
The cost of a window in the simulator is set by the four partitions, in
which every latch cell of the slot and mask tables and every gated clock
of the lanes is evaluated at each clock edge.

The runs of ``rake_carrier_tb`` hold one partition and are listed in the
following table with the simulated length and the processor time that
Verilator gave for each, built with the options of sign-off's bench check,
on the corrected RTL of section 1.4 and beside other work on the machine.

=================================  ==========  ==============  ===================
Run                                Length      Processor time  Windows of symbols
=================================  ==========  ==============  ===================
``+test=workload``                 362 us      0.85 s          0 and 1
``+test=lengths``                  391 us      0.76 s          0 and 1
``+test=grid``                     362 us      0.69 s          0 and 1
``+test=tables``                   568 us      0.76 s          0 to the last
                                                               before the disable,
                                                               then the first
                                                               after re-enable
``+test=spread``                   535 us      1.02 s          0 to 2
``+test=loop``                     801 us      0.99 s          0 to 5
``+test=fingers``                  572 us      0.82 s          254 to 1
``+test=overrun``                  645 us      0.82 s          0, 1 and 3
``+test=resets``                   1,239 us    1.65 s          0, then the first
                                                               after the reset;
                                                               0 to the last
                                                               received, then the
                                                               first after the
                                                               flush
``+test=release``                  85 us       0.17 s          none
``+test=boundaries``               3,949 us    6.96 s          two to four in each
                                                               of ten cases
``+test=stalls``                   29,400 us   47.0 s          F, F + 1 and F + 131,
                                                               then X, X + 1, X + 132
                                                               and X + 133, then 140
                                                               to 143 twice
=================================  ==========  ==============  ===================

The twelve runs simulate about 39 ms and took 55 s of processor time in
all in run 28's full sign-off of the partition, which ran beside its
release run and the top's own checks, against the 40 s guidance (53 s in
run 27, before the stalls run's restart part, and 34.1 s in run 26,
before its idle part). The other runs' times in the
table are those of an earlier measurement on a quieter machine; the
boundaries run's are run 26's, and the stalls run's were measured on the
mended RTL with the machine's load about 5. The stalls run alone
simulates about 270 windows in its two parts, and its time is set by the
partition's logic, which costs about 0.12 s of processor time a window
whatever the number of fingers and slots on. It cannot be made shorter, because the finger must run past
window F + 128 and the stall must outlast 128 window starts. Holding the
idle inputs unchanged in this run took its first 130 windows on the RTL
of commit 5418113 from 24.6 s to 17.9 s. The same run took 19.7 s on a
more loaded machine, and ``+stall=258`` took 41.5 s. On the RTL of commit
5418113 sign-off's bench check failed the two new runs at their first
check, and the ten runs that passed took 10.3 s (``rtl_simulation_s``).

7. Mutants
==========

In run 30, on the RTL of commit e51939d, the partition's mutant check
caught 27 of 30 over all modules (1 more proved equivalent, 1 set aside)
and 18 of 20 in control logic. Its survivors 11, 20, 22, 92 and 101 lie
at the sites of run 26's survivors with the same numbers, with the
reasons given below and in the table (where 20 and 22 stand as 21 and
24). Run 28's survivors 19, 21 and 31 are not in this draw, and no test
was added for their sites, which the paragraph on run 28 describes.

In run 28, on the RTL of commit a9947df, the partition's mutant check
caught 26 of 30 over all modules, the bar, and 18 of 20 in control
logic. The draw follows the RTL, so the numbers differ from run 27's.
Survivors 11 (the slot table's read data never reset) and 92 (finger 1's
loop enable inverted in the hold of chip 0's on-time sample) are the
sites of run 27's 11 and 93. Survivor 31 lets the combiner's idle ignore
its output register, the case of section 5 that no status read meets.
Survivor 19 sits in the finger's choice of its oldest window between a
current and an old-timing window, and survivor 21 in the short-PN
generator's step across its wrap while ahead. Sign-off's coverage of run
28 lists both branches as not covered (``rake_finger.sv`` lines 783 and
795, ``rake_pn_gen.sv`` lines 105 and 137), so no run reaches them.
Survivor 101 leaves the combiner's base index without a reset. The index
is read only while a window is held, which sets it first, and in the
dump arbiter's order, which decides no sum. Each of the six stays open
with its reason. No test was added for them in this run.

In run 27, on the RTL of commit 410ccc6, the partition's mutant check
caught 27 of 30 over all modules (1 more proved equivalent, 1 set aside)
and 18 of 20 in control logic. Its survivors 11, 20, 22, 93 and 102 are
those that run 26 numbered 11, 20, 22, 92 and 101, at the same sites.

In run 26, on the RTL of commit 48fa597, the partition's mutant check
drew the same mutants as in run 24 and again caught 27 of 30 over all
modules and 18 of 20 in control logic, with the same survivors 11, 20,
22, 92 and 101. In run 24, on the repaired RTL, the partition's mutant
check caught 27 of 30 mutants over all modules and 18 of 20 in control
logic, with 1 more proved equivalent and 1 set aside. The draw follows the RTL, so its
numbers differ from run 22's. Survivors 11 and 101 are those of the
table below. Survivor 20 is the site of run 22's mutant 21 and survivor
22 that of its mutant 24, with the same reasons. Survivor 92 inverts
finger 1's loop enable in the hold of chip 0's on-time sample after a
move, so that a moving finger takes that sample at its old phase. It
changes the symbols only with the loop on, a late phase of 0 to 3 and a
sample order that brings the on-time phase within 18 cycles of the late
sample, which no run has. A test of that case (phases at cycle 4q, every
finger on-time at phase 7 with the loop on, noise 5) fails on the mutant
and passes on the RTL in Verilator, but fails on the RTL as the mutant
check reads it (window 1 slot (0,0) is (4056,-17) where (4437,15) is
due), so it is not in the bench. The cause of that difference is not
found yet, and survivor 92 stays open.

In run 22 the partition's mutant check, with ``rake_carrier_tb`` alone,
caught 27 of the 30 mutants drawn over all modules of the partition,
against the 26 that sign-off asks for, and 19 of the 20 drawn in its
control logic, against 14. Mutant 13 (cfg_data_q never reset) was proved
equivalent and mutant 15 was set aside by the sign-off rule, without
proof. Since this testbench is the partition's main bench, the same
scores bind at a release.

The release runs catch mutants 16 and 17 of the reset synchronizer (its
first stage stuck at 1, and the synchronizer bypassed as in test mode),
which move cfg_ready and the first request one and two edges earlier.
Through the top these stay hidden: after a core reset the sample FIFO is
empty until its pointers have crossed, and the first host request waits
for cfg_ready but is answered through the host link's clock crossing,
whose latency the specification does not give to the cycle. With
``rake_tb`` as the partition's bench, release 1.0.1 (run 21) caught 25 of
30 at a release for that reason.

The loop run catches mutants 6 and 103, which damage the auxiliary pilot
filter of finger 4 (bit 7 of the Q sum inverted when it is written) and
of finger 3 (the filter written at every update of the finger's
correlators). The testbench of commit 9b1e584 selected the auxiliary
pilot on fingers 1 and 2 only and missed both (26 of 30 and 18 of 20).
The loop run now selects it on fingers 3 and 4, with code 0, whose Walsh
value is +1 at every chip, so that HA follows HC and the two fingers'
estimates weight their symbols at full size. The sign-off mutant check
with that testbench (commit 343032d, run 22) shows both caught by the
loop run.

The mutant check names the run that failed first for each mutant caught.
In run 22 these were the grid run for 19 mutants, the release run with
test_mode high for 9, the fingers run for 5, the tables and loop runs for
3 each, the release run with test_mode low and the overrun run for 2
each, and the core-reset, lengths and workload runs for 1 each.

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

At the top level the mutant check of run 25, with ``rake_tb``, caught
28 of 30 mutants over all modules (1 more proved equivalent) and
16 of 20 in control logic, which meets both bars. The draw of run 24
left five survivors over all modules (25 of 30), and three of them are
caught by the tests below:

* Mutant 1 inverts the hold of finger 1's pilot select in carrier 2, so
  that the select toggles in every cycle without a change and the loop's
  two estimate steps, two cycles apart, read the pilot that the parity of
  the cycle count gives. The fingers run's walk case, with the auxiliary
  pilot weaker than the main one and the sample clock stretched, fails on
  it at carrier 2 window 3 slot (0, 0): (89, 7) where (69, 11) is due.
* Mutant 30 inverts the pending measurement of finger 4 of carrier 0
  after a loop move, so that the lanes miss the idle pass once the
  measured offset exceeds 88 cycles. The walk case fails on it at carrier
  0 window 8 slot (0, 0): (855, -92) where (865, -86) is due.
* Mutant 27 cuts the forced close of the next window in carrier 0 after
  the term of finger 1, since the combiner ORs the fingers' terms in
  finger order (section 2.2). The overrun run fails on it: carrier 0
  finger 2 drops 277 dumps where 281 are due.

Mutant 27 was seen to fail in the mutant check's own netlist, and
mutants 1 and 30 on scratch copies of the RTL with the mutation, as that
netlist makes it, in one instance. The walk case also fails on mutants 1
and 30 placed in each of the 20 fingers in turn, and run 25's mutant
check counts all three as caught.

In run 28, on the final top layout's sign-off (RTL of commit a9947df
and 0834d18), the top's mutant check caught 28 of 30 over all modules and
16 of 20 in control logic. Survivor 24 holds the enable of a chip-queue
SRAM of carrier 3 at 1, which run 26 set aside by the rule for a RAM's
idle pins. Survivors 29, 90, 95, 98 and 100 are at the sites of run 27's
survivors with the same numbers. Run 27's survivor 4 lay in the
long-code stage's lap marks, which are gone. In run 30, on the RTL of
commit e51939d, the top's mutant check caught 29 of 30 over all modules
(1 more proved equivalent, 1 set aside) and 16 of 20 in control logic.
Survivors 29, 90, 95, 98 and 100 are those of run 28 at the same sites,
and mutant 24, run 28's survivor at the same site, is set aside by the
rule for a RAM's idle pins, as in run 26.

In run 27, on the RTL of commit ffffce3, the top's mutant check caught
28 of 30 over all modules (1 more proved equivalent, 1 set aside) and 16
of 20 in control logic. Survivor 4 sets bit 2 of the long-code stage's
state marks on every save of carrier 2, which differs from the RTL only
through a lap of the window index. The bench of sign-off has no stall of
256 windows, and the long-stall runs, which reach the lap, were not run
against the mutant. Survivors 29, 90, 95, 98 and 100 are at the sites
of run 26's survivors and mutants with the same numbers.

In run 26, on the RTL of commit 48fa597, the top's mutant check caught
29 of 30 over all modules (1 more proved equivalent, 1 set aside) and 16
of 20 in control logic. Mutant 24 (the chip-queue SRAM enable stuck at
1) was set aside by the sign-off rule for a RAM's idle pins. Mutant 101
of this draw, the host write term of finger 2's samples-lost flag in
carrier 2, is caught by the sample-reset run, and the recode mutant
that run 25 numbered 101 is number 100. The survivors of runs 25 and 26
are listed in the following table with their reasons. Mutants 95, 98 and
100 sit at the sites of run 22's mutants 93, 97 and 100, whose reasons
are given for them and were not derived again for the repaired RTL.

======  =========================================  ===================================================
Number  Mutant                                     Reason
======  =========================================  ===================================================
24      Chip-queue SRAM enable stuck at 1          Set aside in run 26. The SRAM then also reads in
                                                   idle cycles. A write
        (carrier 3, queue 2)                       needs the enable and the write strobe, and the
                                                   strobe is set only with the enable, so the memory
                                                   never changes. The one reader loads the read data
                                                   only in the cycle after an access that it asked
                                                   for, so the extra reads are never loaded. A scratch
                                                   copy of the RTL with the mutation and a check in
                                                   all twelve chip queues passed all twelve runs, and
                                                   the only unasked loads came right after a core
                                                   reset, four cycles before the first pass.
29      Despread condition of finger 4's pilot     The sign register then loads the chip's code in
        sign register stuck at 1 (carrier 1)       every cycle. Both branches that it skips load the
                                                   same value, so it differs only in the cycle after
                                                   the code advances, when the sequencer is idle and
                                                   nothing is accumulated. The mutation in all 20
                                                   pilots at once passed the workload, tables,
                                                   spread, loop and fingers runs.
90      First-window term of finger 2's old        A change applied in the first chip of a finger's
        timing flag stuck at 0 (carrier 0,         first window then sets the old-timing flag, as
        control logic)                             before the repair of specification section 2.5.
                                                   No run of ``rake_tb`` writes F_CTRL or F_TIMING in
                                                   that chip. The partition testbench's boundaries
                                                   run does, and fails on that fault. The top's
                                                   bench has no such case yet.
95      Phase condition of finger 2's start of     The first window is shown valid only once the
        reception stuck at 1 (carrier 0,           phase has returned to zero, so the term is
        control logic)                             redundant (run 22, mutant 93).
98      Condition of the dump arbiter's round      The arbiter takes the lowest finger first
        robin inverted (carrier 0, control         instead of in turn. The order of dumps is free
        logic)                                     (interface section 4.3), and the combiner takes
                                                   one dump a cycle against 4 FINGERS in 128
                                                   (run 22, mutant 97).
100     Recode condition of finger 2's pilot       The swap flag then also toggles outside a
        swap flag stuck at 1 (carrier 2,           recode, by a term that is zero once the chip
        control logic)                             index has advanced, and the next sample clears
                                                   it before any update uses it (run 22, mutant
                                                   100).
======  =========================================  ===================================================

8. Code coverage
================

The coverage of the RTL, as the sign-off coverage check measures it, is
listed in the following table. Each level's figures come from its main
bench alone in run 30. Nothing is excluded. The lists below were taken
from run 22 and were not derived again.

=============================  ============================  ============================
Level and testbench            Lines                         Branches
=============================  ============================  ============================
rake_carrier, rake_carrier_tb  98.6%                         97.2%
rake_top, rake_tb              98.2%                         96.7%
=============================  ============================  ============================

The branches of the partition that no run of ``rake_carrier_tb`` reaches
are the following, from the coverage check's list of uncovered lines.

* Saturation of a deskew entry at plus or minus 32767 (four branches,
  section 5).
* The lower estimate limit of -127. The upper one is reached.
* The default arm of the partition's register state machine, which no
  state code reaches.
* The combiner's step to a discarded window with both of its window
  slots empty, which needs two overruns in a row (section 5).
* A flush that meets a receiving finger in its first window or still
  working windows of its old timing. The flush run meets every finger
  after its first window.
* Two arms of a finger's oldest-window report, one of them the path of
  mutant 21 (section 7).
* Catch-up stepping of a finger's PN generator by eight chips across the
  wrap at index 32767 (two branches).

At the top, ``rake_tb`` leaves every one of these open, and also the
upper estimate limit, loop thresholds with bit 0 or bit 3 set, a slot
row read that waits for the shared read port, a flush that meets a
finger disabled or not yet receiving, the saturation of a rounded symbol
part in the long-code stage, and a save into the long-code register
whose bits are being stepped out, which needs a window read out about
four windows late (20 branches in all, from the coverage check of run
22).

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
