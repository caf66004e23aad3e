.. ===========================================================================
.. model.rst
.. Reference model of one carrier for the testbench
.. ===========================================================================

==================================
Glaucodot-RAKE Reference Model
==================================

The reference model is the package ``rake_model_pkg`` in
``model/rake_model_pkg.sv``. One ``rake_carrier_model`` object stands for one
carrier. It generates the carrier's samples and predicts every symbol word
that the block sends for it, following the specification bit for bit from
the sample pick to the 13-bit rounding. The package compiles in Verilator 5
and in the simulator, without DPI or file output.

1. Time base
============

The signal is built in the base station's PN timing, with chips counted from
PN index 0 of lap 0. Chip K has the short-PN index K mod 32,768 and lies in
PN window K / 128, and every window argument of the model is such an absolute
window (256 per lap). ``unwrap_window`` turns an 8-bit index from F_STATE or
a symbol word into one. A path of delay d eighths gives the sample at
eighth-chip time tau the chip floor((tau - d) / 8), so a finger with
8D + phi = d is on time. Sample times count the carrier's chips from the
first phase-0 sample. After a sample flush the testbench keeps its own count
and calls ``set_time_origin`` with the chip at which the partition's count
restarted.

2. Signal
=========

Each chip is the sum of the common pilot (Walsh 0), the optional auxiliary
pilot (a Walsh code of length 128) and every channel, spread by cI + j cQ. A
channel of length L sends one QPSK symbol per segment of L chips, scaled by
its amplitude and covered by its Walsh code and mask. A channel of amplitude
0 turns its slots on without sending. ``slot_row`` and ``mask_row`` give the
table rows that the host writes. The conventions are listed in the following
table.

============  ==================================================================
Item          Convention
============  ==================================================================
Data          Two bits per segment from a 32-bit hash of the seed, the carrier,
              the channel's index in the order of ``add_channel``, the PN
              window and the segment. A bit of 1 gives -1.
Long code     A flagged channel's symbol is multiplied by 1 - 2b, where b is the
              masked long-code bit at the segment's first chip.
QOF masks     Three fixed 128-chip sequences from an xorshift generator. They
              are test masks and not the tables of the cdma2000 standard, so
              masked codes see the plain codes with chance correlation.
Paths         Up to 16, each on one antenna with a complex gain in units of
              1/128. A phase step turns every gain from a given PN window on.
Noise         Uniform integers from -A to A per sample part, from a hash of
              the seed, the carrier, the time, the antenna and the part.
Quantizer     floor((sum + 64) / 128) plus noise, limited to -512 to 511. With
              saturation on, each part becomes 511 or -512 by its sign.
============  ==================================================================

3. Receiver
===========

A finger is given by its F_CTRL, F_TIMING and F_LOOP values and its first
window. From that window on it is run chip by chip: sample pick, despreading,
chip rounding, pilot correlators, estimate filters and latch, and the loop
with its pass offset O, which is counted from g = 0 whatever the finger's
chip-queue slot. The lanes, weighting, deskew sums, descrambler and rounding
then follow for every slot that is on. A window is computed when it is first
asked for. The results are listed in the following table.

======================  ========================================================
Function                Result
======================  ========================================================
``expected``            1 with the symbol word's I and Q where the slot is on
                        and a finger contributes to the window
``expected_sum``        The partition's 16-bit sums, before the descrambler
``contributing``        Fingers counted in the window
``finger_state``        Position, YO, lock, estimate and pass-0 skip
``long_code_state``     Generator state at a window's first chip, for LC_STATE
======================  ========================================================

4. Limits
=========

The model predicts the symbols when nothing is lost. Dropped dumps, forced
closes, overruns and discarded windows are not modeled, so a test of them
must leave the affected slots unchecked or give the late finger a zero
estimate. Fingers are added in index order, which matches the block only
while no partial sum reaches plus or minus 32,767. The early sample of a
finger's first chip is the late sample of the chip before, taken with the new
delay. A re-timed finger needs ``disable_finger`` with the last window of its
old timing before ``set_finger``. The descrambler is assumed to hold a saved
state for every window. The tables are fixed for the life of an object, and
every setting must be made before the first sample is used. Status counts are
not modeled.
