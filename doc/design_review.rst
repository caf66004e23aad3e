.. ===========================================================================
.. design_review.rst
.. Review findings, fixes and covering tests
.. ===========================================================================

=============================
Glaucodot-RAKE Design Review
=============================

The plan was reviewed against the requirements before design work began,
and again where later cases questioned it. Each finding below is a failing
case that was worked through the plan. The fix is part of the
specification, and the last column names the testbench run or the layout
run that covers it. A run marked planned does not exist yet.

1. Findings on the plan
=======================

The findings on the first plan are listed in the following table.

====  ===========================================  ========  ==========================================  ==========================
ID    Failing case                                 Severity  Fix                                         Covered by
====  ===========================================  ========  ==========================================  ==========================
R1    With no finger active every window counts    serious   A window opens only when a finger starts    Bench test=resets
      as finished, so windows close back to back             it; with none active the combiner waits     (sample reset), test=tables
      and stream zeros                                       (specification 4.2)
R2    Crossing jitter moves the last-chip write    serious   Pass start from the programmed timing on    Bench test=grid
      across a grid boundary, so a pass is                   a fixed grid, skip or idle only at the
      booked twice                                           hysteresis points (specification 3.2)
R3    A reset cuts a multi-word host packet and    serious   Packets cross whole; host_in_ready low      Bench test=resets
      the link loses framing                                 from core reset until the core is ready
                                                             (interface 3.2)
R4    A table write while fingers are in           serious   Tables writable only with the carrier       Bench test=tables
      different passes mixes two lengths in one              idle, other writes refused and flagged
      symbol                                                 (specification 5)
R5    A finger 200 chips late holds every window   serious   Forced close, late dumps dropped and        Bench test=spread
      open and the good fingers lose passes                  counted per finger (specification 4.2)
R6    A re-timed or new finger never finishes the  serious   Each finger reports its first window; a     Bench test=spread
      oldest open window, so it never closes                 window closes when every finger finished
                                                             it or starts later (specification 4.2)    
R7    The top needs each symbol's length and flag  serious   Symbols carry window, slot, length and      Bench test=lengths
      and the long-code bits at chip jL in slot              flag; the window's 128 bits are stepped
      order                                                  out before readout (specification 6.3)    
R8    The L cannot meet 7 mm2 with flip-flop       serious   Tables as latch arrays; outline at risk     Run: first synthesis and
      tables                                                 and set at RTL freeze                       floorplan check, runs 01
                                                                                                         and 04 (outline open)
R9    The channel between P2 and P3 overflows and  serious   Spine of top area faced by every partition  Run: top global route and
      P0's pins cannot reach the top region                  pin edge; all four in one row (run 11)      floorplan check, runs 04
                                                                                                         and 11
R10   SRAM input hold and fast-corner offsets      serious   Intent about 0.65 ns, built 0.85 ns slow    Run 10: skew schedule and
      cannot meet an 0.8 ns intent                           and 0.45 ns fast; a delay cell per input    hold at both corners (the
                                                             (intent replaced under R14)                 intent as R14)
R11   The last pass of a window is weighted with   minor     Two estimates per finger by window parity   Bench test=lengths
      the next window's estimate
R12   A chip of -128 negated overflows the 15-bit  minor     Chips rounded to plus and minus 127         Bench test=lengths
      accumulator
R13   The symbol output budget seemed to limit     minor     Port budgets count from the mean clock      Run: sign-off timing
      the insertion delay to 2.8 ns                          arrival at the port registers               (planned)
R14   One intent of 0.65 ns cannot hold at both    serious   One intent per group, from what its SRAM    Run 10: skew schedule,
      corners, as a buffered offset at the fast              read paths need at the slow corner (0.29    SRAM setup and hold at
      corner is only 0.35 to 0.40 of its slow                ns chip queue, 0.26 ns deskew), each built  both corners
      value                                                  inside its band (floorplan 5.1)
====  ===========================================  ========  ==========================================  ==========================

2. Cases from the second review
===============================

The cases of the second review that held for the plan are listed in the
following table, with the rule that now stands in the specification.

====  ===========================================  ========  ==========================================  ==========================
ID    Failing case                                 Severity  Fix                                         Covered by
====  ===========================================  ========  ==========================================  ==========================
C1    The long-code generator stepped only before  serious   The generator runs in a reference PN        Bench test=longcode
      a readout falls behind when a window never             timing and steps every chip; states are
      opens or all fingers pause                             saved per window (specification 6.3)
C2    A finger moved to an earlier path            serious   The first window is one whose chip 0 comes  Bench test=longcode
      overwrites chips that its lanes still read             after the old window's last pass where
                                                             their parities match (specification 2.5)
C3    A table write after the last disable         serious   Idle also requires no pass running and no   Bench test=tables
      changes the readout of the last window                 window open or being read out
                                                             (specification 5)
C4    A forced close at the start of w + 2 mixes   serious   Forced close at pass 96 of w + 1; w + 2     Bench test=spread
      w + 2 updates into w's entries                         discarded whole if w is not read out
                                                             (specification 4.2)
C5    host_in_ready falling asynchronously can     serious   host_in_ready changes only at clk_host      Bench test=resets
      lose one word and shift every later packet             edges from a synchronized core reset
                                                             (interface 3.2)
C6    A loop hunting across the half-grid point    minor     Hysteresis: the boundary moves only when    Bench test=loop
      loses a pass at every second window                    the offset passes plus or minus 80 cycles
                                                             (specification 3.2)
====  ===========================================  ========  ==========================================  ==========================

3. Review of a shared finger datapath
=====================================

The outline miss led to a plan that shares datapaths between the fingers
of a partition where their rates allow it: one loop engine for the
estimate filters and the delay-locked loop of five fingers, and one
correlator engine that forms the despread sums once per antenna and
updates each finger's pilot sums in turn. The lanes cannot be shared,
since each retires one product per cycle. The plan was reviewed by a
reviewer who had no part in it and was given only the requirements, the
architecture and the plan. The findings are listed in the following
table.

====  ===========================================  ========  ==========================================  ==========================
ID    Failing case                                 Severity  Fix                                         Covered by
====  ===========================================  ========  ==========================================  ==========================
D1    Six fingers on one correlator pair need 12   serious   ceil(FINGERS / 5) pairs, finger f on pair   Not built
      update slots and have 11, so the twelfth               f mod pairs
      update adds the next sample (FINGERS = 6,
      11 or 12)
D2    Every engine margin assumes a crossing       serious   Derive the jitter bound, or keep a second   Not built
      jitter of at most 2 cycles; at 3 cycles                copy of the despread sums with a sample
      finger 4's second update reads the next                tag in each record
      sample
D3    A flush between the late samples of chips    minor     Shadow the early energy and commit it with  Not built
      126 and 127 leaves the early energy of the             the loop step, and let queued phases of a
      old window, and queued phases of a flushed             flushed finger run to completion
      finger are not defined
D4    The rounded chip leaves the engine up to 9   minor     State the engine's chip latency in the      Not built
      cycles later, which comes off the chip                 chip-queue timing
      queue's 60-cycle read-after-write margin
D5    The loop step names the previous window's    minor     Name the shadow copy as the operand         Not built
      pilot energy as the operand of its limit
D6    Flip-flops priced at 58 um2 against the      minor     Reprice at the measured figure and compare  Run 13
      measured 49 um2, and the baseline is the               flat with flat
      synthesis with units kept apart
D7    The SRAM alternative is argued by area       minor     Argue it by port bandwidth, and call the    Run 13
      where bandwidth decides, and a slot-table              combination marginal
      SRAM with both engines (20.3%) lies within
      the estimate's error
====  ===========================================  ========  ==========================================  ==========================

The reviewer recomputed the estimate and found it sound. Even with both
engines at no cost, removing all correlator and loop logic and their
working registers saves 150,365 um2, 17.5% of the partition's cell area,
and 19.3% with the chip-word change. The realistic saving is 9 to 11%.
The change is adopted only if it saves at least 20% of the partition's
cell area, so it was not adopted. No shared RTL was written and no trial
synthesis of it was run, since the bound above is below the bar. The RTL
stays frozen, and the findings stand against the plan of the change
should it be taken up again.

4. Review of the top's row floorplan
====================================

The outline work placed the four partitions in one row over the spine,
with a shallow notch under the spine's west part and a foot at the east
end, in place of three partitions over one (section 3.1 of the floorplan
document, run 11). The change was reviewed by a reviewer who had no part
in it and was given only the requirements, the architecture and the
change. The findings are listed in the following table.

====  ===========================================  ========  ==========================================  ==========================
ID    Failing case                                 Severity  Fix or reason for none                      Covered by
====  ===========================================  ========  ==========================================  ==========================
T1    The spine height comes from a placement      serious   Fixed in run 20. Each long-code unit is     Run 20: no overflow at
      that gathers every long-code unit into one             placed in a region in front of its own      either global route
      cluster, so 520 to 610 nets cross the                  partition, and the spine height is derived  before detailed routing
      middle, the spine grows to 240 um and the              from the nets crossing its worst cut (579)  (run 19: 747 and 311
      global route still overflows by 301 tracks             and the horizontal tracks of Metal3 and     tracks); spine, L and
                                                             Metal5 (floorplan section 3.2). The         box unchanged
                                                             shared units keep the count near 600, so
                                                             the height stays at 240 um
T2    The notch becomes a strip of 6.14 by 0.46    serious   Not fixed. The requirements give the notch  Floorplan check of the
      mm, and nothing shows that the front end               as a fifth of the bounding box at the       notch share and corners;
      fits it or that its sample outputs can lie             southwest corner and no shape for the       the front end's shape is
      2.7 to 3.1 mm along it                                 front end. The shape is stated as a limit   open (integration notes)
                                                             for integration
T3    The area gain was measured at run 09's       minor     Stated in floorplan section 9: at the       Run 11
      partition height; at the height that meets             height that meets 7 mm2 one row and three
      7 mm2 one row and three over one come out              over one are within 0.4 mm2, and one row
      nearly equal, while the longer trunk's                 keeps the costs of the longer trunk
      skew and hold costs stay
T4    Run 11 gives no shift-mode clock figures,    minor     The clock check now measures clk_scan in    Final sign-off run, clock
      although clk_scan runs 1.5 mm down a                   shift at both corners                       check in shift
      channel that cannot be buffered
T5    The sample path to the farthest pins was     minor     Corrected in floorplan section 3.3          Floorplan check of the pin
      given as 2.7 mm; it is 3.27 mm                                                                     stretch
====  ===========================================  ========  ==========================================  ==========================
