=========================================
Clock-Tree Trials on Run P4's Placement
=========================================

The clock-tree stage alone (no timing repair) on the placed database of run
P4 (commit 9ce6a9a), each trial a change with the reason found in the one
before. Arrivals are cclk arrivals at the 18,185 cclk flop clock pins, slow
corner, placement-estimated parasitics with the clock wire model of M6, from
a script that traces the latest and earliest clock paths buffer by buffer.

=====  ==========================================  =========  ==========  =========  =============================================
Trial  Change                                      Min (ps)   Mean (ps)   Max (ps)   What the traced paths showed
=====  ==========================================  =========  ==========  =========  =============================================
T1     Stock tree, clusters by buffer load, LVT    425        506.5       614.5      153 ps from the port to the first buffer: the
       BUFx4/x8/x12, macro pins on leaf nets                                         port driver's wire to the middle of the sinks.
                                                                                     891 leaf clusters, 9 levels on the free tree
T2     BUFx16f beside each clock pin, clusters     611        683.5       775.4      Root buffer at 46 ps; the balancing now adds a
       of 60                                                                         chain of delay buffers for the gated branches,
                                                                                     whose ICGx1 RVT gates take 165 ps with a 343 ps
                                                                                     edge
T3     T2 without insertion-delay balancing        349        552.9       1,317      Free flops 340 to 440 ps, gated flops 500 to
                                                                                     660 ps; a macro pin fed from a leaf net 880 ps
                                                                                     late
T4     Clusters of 30 within 60 um, clock gates    463        529.1       669.8      Gated branches near the free ones; each macro
       resized to ICGx3 LVT, a buffer at each                                        buffer fed from a trunk net
       macro clock pin
T5     T4 without insertion-delay balancing        364        510.7       678.7      Bimodal again: free 364 to 440, gated 500 to 680
T6     T4 with clusters of 50 within 80 um         463        529.5       606.3      One level less on the free tree and the gated
                                                                                     subtrees; the spread narrows to 143 ps
=====  ==========================================  =========  ==========  =========  =============================================

T7 (not in the table) tried the next step by script: each clock gate drove
leaf buffers of up to 32 flops placed by clustering, the tree was built for
the free flops alone, and each gate was hung on the trunk net whose arrival
put its flops at nominal insertion, in two passes. The 148 gates and their
wires loaded trunk nets built for a fanout of two (fanouts of 25 to 38, edges
of 120 to 185 ps), the free flops moved to 535 ps, and the flops spread from
299 to 744 ps. Gates need taps of their own in the trunk, not loads on it.

T6 is the flow's setting for run R1. After its tree, R1's timing repair
found 11,592 hold misses and inserted 12,782 hold buffers, and left the worst
hold at -113.8 ps at the fast corner: launches from the gated egress line
buffers reached the free mesh port registers up to 140 ps late.

T8 adds a leaf balance after T6's tree: every leaf net whose flops arrive
more than 15 ps before the 90th percentile of the leaf means gets BUFx2
delay buffers ahead of its driver, about 20 ps each, in two passes. It put
2,985 buffers on 1,253 leaf nets, and the flops then arrive between 538 and
600 ps (mean 559 ps): skew about 62 ps against the limit of 80, insertion
still over 350. T8 is the setting of run R2. None of the trials meets the
specification's 350 ps of insertion or 80 ps of skew: the free tree is a
binary H-tree of eight or nine buffer levels of about 37 ps each, and a gated
branch adds a clock gate and a subtree of three or four levels below the
gate's own tree. The next step is a gated subtree of one level (the clock gate
driving a few leaf buffers) built by the flow's own script, and a flatter free
tree.


Trials of the Flow's Own Tree
=============================

After run R4, the tree is built by the flow's own script (flow/clock_tree.tcl)
in place of the tree builder: leaf clusters of at most 28 flops within 32 um,
clock gates copied once for each cluster of their flops, a trunk of equal-count
groups with four to eight loads a level, and the leaf balance of T8. Trials
T9 to T14 are the clock-tree stage alone on run P8's placement (commit
ef53e29) with the cclk pin moved to the middle of the north edge. The figures
are from scripts/check_clock.tcl at SS on placement parasitics (M6 wire
model, late derate): nominal is the mean flop arrival, latest the largest.

=====  ========================================  ========  ========  ========  ============================================
Trial  Change                                    Nominal   Latest    Skew      What the expanded clock path showed
                                                 (ps)      (ps)      (ps)
=====  ========================================  ========  ========  ========  ============================================
T9     Own tree, LVT, root buffer at the pin     510.8     595.7     205.3     The root net to six top buffers 80 to 170 um
       driving the six top trunk buffers                                       away took 275 to 367 ps; the leaf balance
                                                                               read ideal clocks
T10    A centre buffer among the top buffers     388.5     428.7     74.8      Centre 100 ps and first level 97 to 122 ps,
                                                                               both in wire
T11    Two half buffers between the centre and   388.4     425.4     67.2      Centre 89 ps, half 52 ps, first level 47 ps
       the top buffers
T12    Leaf balance after the functional         393.6     423.2     53.9      Balance now on propagated, derated arrivals;
       constraints (propagated clocks)                                         every macro group within its tolerance
T13    SLVT buffers and gates, the root buffer   386.9     411.4     45.7      Lower levels 15 to 25% faster; the root net
       driving the two half buffers                                            to the halves took 183 ps
T14    SLVT with the centre buffer kept          348.5     373.3     42.5      The flow's setting from run P10 on
=====  ========================================  ========  ========  ========  ============================================

The clock-tree stage with timing repair then ran on two placements of the
new floorplan. P9 is a trial on run P8's RTL with T12's LVT tree; P10 is run
R5's placement with T14's tree. Both are at placement parasitics:

=====  ========  ========  ========  ========  ==========  =========  ==============
Run    SS late   SS skew   FF late   FF skew   Setup (ps)  Hold (ps)  Hold buffers
       (ps)      (ps)      (ps)      (ps)
=====  ========  ========  ========  ========  ==========  =========  ==============
P9     420.4     51.1      274.2     39.0      -1.6        +8.5       7,649
P10    386.0     51.1      270.3     38.3      +1.3        +8.0       7,419
=====  ========  ========  ========  ========  ==========  =========  ==============

Run R4's tree needed 14,338 hold buffers at the same stage. The insertion
limit of 350 ps is still missed at SS on placement parasitics; run R5
judges it routed (r5_route.rst).
