.. ===========================================================================
.. 02_estimate_wait.rst
.. Symbols of pass 0 weighted with an old estimate
.. ===========================================================================

==================================================
Run 02: Symbols of pass 0 weighted too early
==================================================

The first runs of the top-level testbench on the integrated RTL (commit
6fd0e6e) failed on short slots of pass 0:

.. code-block:: text

   symbol of carrier 0 window 0 slot (2, 0) is (16, -17), expected (24, -29)
   symbol of carrier 0 window 0 slot (2, 0) is (0, 0), expected (3, 6)

Pass 0 of a window starts at the grid boundary before the window's last
chip when the offset O is positive, up to 80 cycles early, and the
estimate of the window is latched about 22 cycles after that chip. A
slot of length 4 in pass 0 is dumped 8 cycles into the pass, so it was
weighted with the estimate of window w - 2, still in the register of its
parity (zero in the first window).

Each finger now tags its two estimate registers with their windows, and
the combiner grants a dump only when the tag of its parity holds its
window. A dump whose finger has moved past the window without latching
its estimate (a window abandoned at a sample flush) is dropped and
counted. The longest wait is about 105 cycles, within the 128 cycles
before the lane's next dump.

The runs before and after are listed in the following table.

=================  =====================  ====================
Run                Before (6fd0e6e)       After (2bc04b5)
=================  =====================  ====================
lengths            fail, slot (2, 0)      pass
loop               fail, slot (2, 0)      pass
spread             fail, slot (1, 0)      pass
tables, longcode   fail, slot (2, 0)      pass
=================  =====================  ====================

A restart of the filters keeps only the newest tag and that of the window
being processed. A move of a finger later by more than about a window can
still meet a stale tag of the same index. No run covers that case.
