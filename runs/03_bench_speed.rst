.. ===========================================================================
.. 03_bench_speed.rst
.. Testbench run time with latch cells
.. ===========================================================================

==========================================
Run 03: Testbench time and the latch cells
==========================================

The sign-off bench check of the top level, on the RTL before commit
0def714 with the kit's latch cells, passed 9 of 10 runs and took 1,290 s of processor time, against the 40 s that the
bench rules ask for. A profile showed the time in trigger evaluation:
each of the 11,264 table latches of the four partitions was a kit cell,
simulated from its Liberty function as a process woken by every edge of
its gate, data and reset.

The latch wrapper now describes the latch behaviourally. Synthesis maps
it to the same resettable latch cell (sg13g2_dlhrq_1), so the netlist is
unchanged. The ten runs then took 96 s in the bench check of commit
0def714 (sign-off: bench 16 of 16 items passed).

=========================  ===========  ===========
Figure                     Latch cells  0def714
=========================  ===========  ===========
Runs passed                9 of 10      10 of 10
Processor time, all runs   1,290 s      96 s
=========================  ===========  ===========

The runs still exceed 40 s, which slows the gate-level simulation and the
mutant runs. That is listed in the README as open.
