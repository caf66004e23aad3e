.. ===========================================================================
.. 12_partition_area.rst
.. Partition halos, insets and cell growth
.. ===========================================================================

======================================================
Run 12: Partition halos, insets and cell growth
======================================================

The partition's footprint is the second attempt on the outline. Its die
follows from the synthesized cell area at 62% and from the rows that the
SRAMs, their halos and the insets take, so every um2 of halo, inset or
margin comes back four times at the top. The cells that layout adds are
not counted in the 62%, but they set the final density and so how small
the halos can be. Both were measured on run 09's stage databases and on
trial layouts of the partition flow, and the layout of commit 6ab5eae was
then taken through the flow, the project's own checks and part of
sign-off. The RTL and the synthesized netlist are unchanged.

1. Cell growth
==============

The cells of run 09's stage databases were counted by kind with ``make
cell-growth-rake_carrier``. A buffer or inverter that repair added counts
as part of a fanout tree when the synthesized net behind it drove more
than the kit's fanout limit of 8. The counts are given in the following
table.

========================  ==========  ==========  ==========  ==========  ==========
Cells                     Synthesis   Scan        Placed      Clock tree  Final
========================  ==========  ==========  ==========  ==========  ==========
Synthesized               53,846      53,846      51,235      50,912      50,237
Tie cells                 0           0           1,638       1,638       1,638
Port buffers              0           0           188         188         188
Fanout trees              0           0           5,493       5,705       5,890
Other repair buffers      0           0           2,663       2,354       2,558
Remapped logic            0           0           0           0           687
Clock tree                0           0           0           3,385       3,385
Hold buffers              0           0           0           148         347
Antenna diodes            0           0           0           0           1
Total                     53,846      53,846      61,217      64,330      64,931
========================  ==========  ==========  ==========  ==========  ==========

The areas of the same stages are given in the following table.

========================  ==========  ==========  ==========  ==========  ==========
Area (um2)                Synthesis   Scan        Placed      Clock tree  Final
========================  ==========  ==========  ==========  ==========  ==========
Synthesized cells         852,115     852,115     831,668     829,487     822,364
Scan swap                 0           99,952      99,952      99,952      99,952
Resizing                  0           0           -3,935      -4,750      -1,205
Tie cells                 0           0           11,888      11,888      11,888
Port buffers              0           0           1,368       1,809       1,809
Fanout trees              0           0           40,552      41,134      43,350
Other repair buffers      0           0           22,009      17,643      19,984
Remapped logic            0           0           0           0           7,158
Clock tree                0           0           0           59,877      59,877
Hold buffers              0           0           0           1,424       3,674
Antenna diodes            0           0           0           0           5
Total                     852,115     952,066     1,003,501   1,058,465   1,068,856
========================  ==========  ==========  ==========  ==========  ==========

Of the 216,741 um2 that layout added, the scan swap takes 46%. It is
counted in the 62% and cannot be avoided with full scan. The clock tree
comes next with 28%: 2,682 leaf buffers served 9,702 sinks, 3.6 each,
because leaves gathered their sinks within 60 um only. The fanout trees
(20%) hang from three groups of nets, as the report lists them:

.. code-block:: text

    1359  scan_en                                        7109 loads  (fanout trees 1358, port buffers 1)
    1210  _001712_                                       6884 loads  (fanout trees 1210)
      50  u_regs.request_data\[8\]                        176 loads  (fanout trees 50)

``scan_en`` reaches every scan flip-flop and clock gate, and net
``_001712_`` is the synchronized core reset, which reaches every
flip-flop because the RTL resets every register. The sixteen
``request_data`` bits (751 buffers) write the table latch arrays, 171 to
177 latches each. These trees follow from the netlist and the fanout
limit. A reset on the control registers alone would save most of the
reset tree, but the kit's flip-flops all have a reset pin, so each one
without a reset would need a tie instead, and the RTL is frozen. The tie
cells were one for each tied pin: 1,637 of them hold SRAM mask, test data
and test address bits and the SRAMs' test controls at a constant, and one
holds a flip-flop input. Timing repair and remapping add the rest, and
the synthesized buffers that placement drops save 29,751 um2.

2. Halos, insets and margins
============================

Run 09's global route left 1,763 tracks over the adjusted capacity on 591
gcell edges, all with free tracks, and its congestion report put 87% of
that overflow in the two rowless strips of 24 um beside the SRAM stacks:

.. code-block:: text

   [INFO GRT-9011] Tightest area (14.4, 1166.4) (43.2, 1195.2) um: 108% of what detailed routing can fill; 0.5% of the die is above 100%.

The strips were meant for the few wires that pass a stack on its outer
side. They carried the wires of the cells in the two pin channels
instead, which are pockets closed by the core edge, on their way to the
logic beside the stacks. Without the strips, the overflow beside the
chip-queue stack fell from 805 tracks to between 0 and 135 in the trials,
since that channel drains east as well. The deskew channel's far end had
no way north, and in two of the five trials without a passage the router
sent a net from it 1.8 mm round the stack, which broke the capacitance
limit:

.. code-block:: text

   max_cap18353/X                          0.30    0.33   -0.03 (VIOLATED)

``g_deskew[2]`` and ``g_deskew[3]`` therefore stand 19.20 um in from the
east edge and leave that passage, and every other SRAM stands on the core's
edge. The halo on the short edges, which carry no pins, went from 10 to
2.4 um, the back-to-back SRAMs were abutted (section 4 parts one pair
again), and the die margins went from 4.80
and 7.56 um to five sites and one row. The pin-edge halo was tried at 10,
5 and 2.4 um. The trials are listed in the following table, with the
overflow of each congestion report in all and within 15 um of a pin edge,
and the slack of the finish stage. The overflow is summed from each
congestion report, which is written after the incremental global route.

=======  ========  ===========  ============  =======  ==========  ==========  ==========  ===================
Trial    Pin-edge  East         Ties          Leaves   Die height  Overflow    Along pin   Setup / hold (ns)
         halo      passage                    within   (um)        (tracks)    edges
=======  ========  ===========  ============  =======  ==========  ==========  ==========  ===================
Run 09   10 um     both strips  one per pin   60 um    1508.22     1,792       59          0.000 / +0.061
A        10 um     none         one per pin   60 um    1527.12     783         162         -0.333 / +0.085
B        10 um     none         split again   60 um    1527.12     1,771       469         -0.090 / +0.021
C        5 um      none         one per pin   60 um    1512.00     1,917       318         0.000 / +0.068
D        5 um      none         split again   60 um    1512.00     799         144         0.000 / +0.075,
                                                                                           one capacitance
E        2.4 um    none         one per pin   60 um    1500.66     3,509       508         0.000 / +0.058,
                                                                                           one capacitance
F        10 um     yes          shared        60 um    1527.12     1,978       115         -0.361 / +0.043
G        5 um      yes          shared        60 um    1512.00     2,074       136         0.000 / +0.066
H        2.4 um    yes          shared        60 um    1500.66     1,818       247         0.000 / +0.051
I        5 um      yes          shared        120 um   1512.00     1,300       58          0.000 / +0.068
J        5 um      yes          shared        120 um   1519.56     1,722       136         -0.015 / +0.044
K        5 um      yes          shared        120 um   1519.56     1,936       89          0.000 / +0.063
=======  ========  ===========  ============  =======  ==========  ==========  ==========  ===================

Every trial was 1497.12 um wide and routed with no violation and no
antenna violation. In trial B the ties were shared but repair split them
again, as in trial D, and trials C and D differ only in the names of
their tie cells, so the overflow of one arrangement varies by two to three
times from the placement alone. The setup misses of trials A, B and F are
single paths (three hold delay cells in front of a code generator
register, the slot table's read port, the status read mux). Trial J at 5
um missed by a few ps as well (section 4), so setup at the slow corner is
within reach of noise in every arrangement.
A pin-edge halo of 5 um leaves no more overflow along the pin edges than
10 um, and 2.4 um gave the most in both of its trials, so 5 um is kept.
Trial H met every figure of the flow as well and would take another 11.34
um off the height (16,978 um2), with the pin edges at about twice the
overflow.

3. Ties and clock leaves
========================

Neighbouring bus pins of one SRAM, up to eight within 60 um, now share a
tie cell. The shared nets are kept from repair, which otherwise adds a tie
for each pin again (1,411 of them in trial B). The SRAMs' scalar test and
control pins keep a tie each. The ties went from 1,638 to 293.

Clock-tree leaves now gather their sinks within 120 um. The tree went
from 3,644 buffers (63,001 um2, trial G) to 2,246 (43,466 um2), with these
figures of the tree builder and of the project's clock check:

.. code-block:: text

   [INFO CTS-0901]  Latency 1689.9 - 1807.6 ps, skew 117.7 ps, largest slew at a register 98.0 ps, wire 291581 um
   PASS clocks.rake_carrier.skew.clk_core.slow: 0.337 ns over 9702 registers, 1.579 to 1.916 ns (at most 0.6 ns)
   PASS clocks.rake_carrier.schedule.slow: worst miss 0.142 ns, offsets 0.723 to 0.792 ns (within 0.25 ns of 0.65 ns)
   OPEN clocks.rake_carrier.schedule.fast: worst miss 0.341 ns, offsets 0.309 to 0.327 ns (within 0.25 ns of 0.65 ns)

4. SRAMs back to back
=====================

Trial I (commit 1c24b54) passed every check of sign-off that was run on
it (placement, structure, antenna, grid, equiv, electrical, parasitics,
corners, slack, lvs, clocks, macros, routing, drc and goals, with a die of
2,263,600 um2). Its DRC report from the kit's deck still held 516 errors
of one rule, all inside ``g_queue[1]`` and ``g_queue[2]`` along their
backs, which stood 2.18 um apart:

.. code-block:: text

   5.1.NW.b1 : Min. PWell width between NWell regions (different net)  is 1.8 um
   polygon: (778.82,1145.34;778.82,1218.68;780.48,1218.68;780.48,1145.34)

Sign-off's DRC takes the kit's SRAMs as black boxes and does not count
errors inside them, and run 09's report, with 10 um between the same two
SRAMs, had none. Those two SRAMs therefore keep 10 um between their backs
again (trial J, commit 1be3806), which costs 7.56 um of height, and the
kit's deck found no such error on trial J. The deskew pair showed none
abutted and stays so.

Trial J missed setup by 15 ps in the flow (``sym_ready`` to
``u_combiner.queue_count[2]``) and by 4.8 ps at sign-off's slow corner:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1160 s
           fail setup/func/slow_1p08V_125C: -0.004765 ns (at least 0), u_regs.request_addr[4]$_DFFE_PP0P_/Q to u_regs.sts_data[4]$_DFFE_PP0P_/D; 1 of 17240 endpoints miss, by 0.004765 ns in all

The repairs after the tree and after global routing now keep 100 ps of
setup margin instead of 50 (trial K, commit 6ab5eae), for 321 um2 more
cells.

5. Results
==========

The layout of trial K is compared with run 09 in the following table. It
was built before a comment of the settings was reworded, so it is the
layout of commit 6ab5eae. Run 09's flow was run again at commit 8803865
and gave the same cell counts, areas and slack.

=====================================  ========================  ========================
Figure                                 Run 09                    Run 12
=====================================  ========================  ========================
Partition die (um)                     1557.12 x 1508.22         1497.12 x 1519.56
Die area (mm2, goal at most 2.350)     2.348                     2.275
Core (um)                              1547.52 x 1493.10         1492.32 x 1512.00
Rows / macros and halos (um2)          1,535,131 / 775,471       1,535,543 / 720,845
Cell area at synthesis (um2)           852,115 (952,066 with     852,115 (952,066 with
                                       scan twins)               scan twins)
Utilization at floorplan               62.0%                     62.0%
Cell area placed (um2), cells          1,003,501, 61,217         994,523, 59,964
Cell area final (um2), cells           1,068,856, 64,931         1,036,489, 62,099
Ties, clock-tree buffers (final)       1,638, 3,385              293, 2,244
Placement WNS, ideal clocks (ns)       -0.50                     -0.31
Setup WNS / TNS, finish (ns)           0.000 / 0.000             0.000 / 0.000
Hold, finish stage (ns)                +0.061                    +0.063
Flat timing, functional mode (ns)      setup 0.000, hold         setup 0.000, hold
                                       +0.196 / +0.061           +0.167 / +0.063
Flat timing, shift mode (ns)           setup 0.000, hold         setup 0.000, hold
                                       +0.196 / +0.061           +0.167 / +0.063
Insertion, skew (slow, ns)             1.815, 0.306              1.916, 0.353
Scheduled offsets, slow (ns)           0.46 to 0.79              0.47 to 0.75
Scheduled offsets, fast (ns, open)     0.16 to 0.31              0.18 to 0.31
Hold-buffer area                       0.42%                     0.32%
Global route overflow, first route     1,763 tracks on 591       2,227 tracks on 1,020
                                       edges                     edges
Overflow in the congestion report      1,792 tracks              1,936 tracks
Detailed route violations              0                         0
Antenna violations                     0                         0
Floorplan check                        pass                      49 passed, 0 failed
=====================================  ========================  ========================

The global router's final congestion report gives the usage and overflow
of each layer in the following table. The vertical overflow of the strips
left Metal2, and the deskew channel's mouth adds to Metal3 and Metal5.

==========  =======================  =======================
Layer       Run 09                   Run 12
==========  =======================  =======================
Metal2      53.9%, 1,474 tracks      45.6%, 1,267 tracks
Metal3      50.2%, 61 tracks         53.1%, 349 tracks
Metal4      43.2%, 204 tracks        40.4%, 407 tracks
Metal5      24.7%, 24 tracks         28.5%, 204 tracks
==========  =======================  =======================

Setup is within a few ps at the slow corner on a few paths in every
trial. The ``sym_ready`` port path was also run 09's worst before
extraction (-0.164 ns at global route): half the period lies outside the
partition, and the combiner logic stands above the deskew stack, about 1
mm of wire from the ``sym_*`` pins on the south edge.

The project's flat timing of both modes and corners, clock check (with the
fast schedule open as before, its worst miss 0.473 ns against 0.491),
hold-buffer check and floorplan check pass on this layout. Sign-off's
timing and electrical checks were run on it:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 195 s
   PASS  slack        36 of 36 items passed, 195 s
   figures: period_ns=6.3578 setup_slack_ns=0 hold_slack_ns=0.057701

6. Not checked
==============

Of sign-off, only slack and electrical were run on trial K, and the
kit's DRC deck was run on its GDS for the well rules alone (no error).
Sign-off's routing, antenna, LVS, DRC and goals checks were run on trial
I, and its placement, antenna, routing, electrical, clocks, DRC and goals
checks on trial J, which has the same floorplan as K and passed all of
them (goals with a die of 2,275,000 um2). The bench, coverage, mutants,
gate-level simulation, power and IR drop were not repeated on any of
them. The
top was not laid out again on the smaller footprint, so the outline
figures of doc/floorplan.rst section 9 still rest on run 09's partition.
Detailed routing now starts from 3,001 violations in its first iteration
against 642 in run 09 (2,704 to 3,630 in the trials), and ends clean in
every trial. The cause was not traced.
