==============================================
Run R5: Placement P10 to the Final Layout
==============================================

The first run of the revised clock plan: the RTL of commit b142754 (the hold
unit's abort mask), the cclk pin on the north edge, M7 straps in the power
grid, the flow's own clock tree with clock gates copied to the leaves, hold
repair on the routed database and buffers at the scan_in ports. Synthesis is
that of commit b142754, without the canonicalize step of commit 074590b.
Placement ran on 6 threads, the clock tree on 6, global and detailed routing
on 8. Flow settings are those of commit b758e70 unless a section says
otherwise.

1. Placement (Run P10)
======================

=============================  ==========================================
Item (slow corner, ideal       Run P10
clocks, placement parasitics)
=============================  ==========================================
cclk WNS / TNS                 -72.5 ps / -9.35 ns
Hold WNS, ideal clocks         -9.8 ps
SLVT share                     10.3% of 112,866 cells
Global placement               403 iterations, 6 min 25 s
=============================  ==========================================

Placement P9, the same flow on run P8's RTL, read -60.3 ps. The CI flow on
commit 0444561, whose synthesis keeps the RTL's register names and state
encodings, read -43.8 ps (TNS -1.47 ns) on the same placement settings.

2. Clock Tree
=============

The flow's own tree (trial T14 of cts_trials.rst) on P10, then net repair
of the copied clock gates' enables, setup repair and hold repair at both
corners on placement parasitics. The stage took 8 minutes.

=============================  ==========================================
Item                           Run R5, after the tree
=============================  ==========================================
Leaf drivers, cclk             1,200: 148 clock gates with 733 copies and
                               319 leaf buffers, three trunk levels, two
                               half buffers and a centre buffer
Leaf balance                   1,408 BUFx2 on 793 leaf nets (two passes);
                               leaf means 335.4 to 380.2 ps
Enable nets repaired           148 buffers on 61 nets
Setup / hold after repair      +1.3 ps / +8.0 ps (all corners)
Hold buffers                   7,419 (run R4: 14,338)
cclk at SS (clock check)       nominal 354.6 ps, latest 386.0 ps, skew
                               51.1 ps; every macro group within 40 ps
cclk at FF (clock check)       nominal 244.5 ps, latest 270.3 ps, skew
                               38.3 ps
=============================  ==========================================

3. Global Route
===============

Non-leaf clock nets on M6 and M7, the rule of double width and spacing on
ten cclk nets (root, centre, halves and first trunk level). In the P9 trial
the same rule on an lclk trunk net beside the crossing-buffer column held
179 tracks of overflow in one gcell through 30 extra rounds, after which
the router began to drop the rule and start over; the rule is on cclk alone
since then (commit ccbf0f1). R5's global route ended without overflow
after 3 min 49 s (pin access 7 min 51 s):

====================  ==========  ==========  =========
Layer                 Resource    Demand      Usage
====================  ==========  ==========  =========
M2                    1,536,487   456,610     29.7%
M3                    1,975,222   663,773     33.6%
M4                    1,551,468   280,584     18.1%
M5                    1,767,560   279,097     15.8%
M6                    1,360,321   344,903     25.4%
M7                    1,379,764   28,481      2.1%
====================  ==========  ==========  =========

Timing on global-route parasitics, and the clock check on the same database:

=============================  =================  =================
Item                           Before repair      After repair
=============================  =================  =================
Setup WNS / TNS                -171.5 ps /        -16.4 ps /
                               -72.6 ns           -16.4 ps
Hold WNS / TNS                 -19.7 ps /         -19.7 ps /
                               -0.41 ns           -0.41 ns
=============================  =================  =================

Run R4 read -317.3 ps and -126.9 ps before repair. Repair inserted 87
buffers on 52 nets with slew faults and repaired the worst 48 of 481
failing endpoints. The one endpoint left failing is u_keyexp/word[7]; the
three endpoint families of run R4 (the key unit's phase into the pool's
staged index, the egress mesh address registers, the engines' next-block
gate enables) all have slack, the gate enables by 1 to 3 ps.

The clock check on global-route parasitics gave, at SS, a nominal
insertion of 304.2 ps, flops from 281.7 to 344.3 ps (skew 62.6 ps) and one
crossing-buffer read clock pin at 352.8 ps (48.6 ps late against its 40-ps
tolerance); at FF, 197.0 ps nominal, 232.7 ps latest and 50.7 ps of skew.
The largest clock-pin edge was 131.9 ps at SS, on a leaf of 28 flops whose
net the router took onto the lower layers.

Every macro group had slack on both sides at both corners on these
parasitics, the input side always the smaller at SS (21.8 to 183.7 ps
against 278.4 to 505.1 ps on the read side), and input hold at FF between
-2.7 and +23.2 ps.

4. Detailed Route, First Attempt
================================

The first route stage routed to 0 violations in 53 minutes on 8 threads
(peak 22.5 GB) and then stopped in the hold step:

::

    Error: detail_route.tcl, 73 can't read "::env(HOLD_SLACK_MARGIN)": no such variable

The route stage clears the variables of earlier stages, the hold margin
among them, so no routed database was written. The step now has a margin
variable of its own and writes the routed database before it starts
(commit b758e70), and the route stage ran again from the global route.


5. Detailed Route and the Hold Step
===================================

The second route stage repeated the first exactly: 46,416 violations after
round 0 (16 min 31 s), 6,440 after round 1, 4,611 after round 2 and none
after the stubborn-tile rounds, in 53 minutes on 8 threads with a peak of
22.0 GB (run R4: 46.6 GB on 12 threads). No antenna violation. The hold
step then wrote the routed database as 5_2_route_drt.odb and extracted it
(6 minutes). On that extraction, before hold repair:

=============================  ==========================================
Item (flow's extraction)       Routed, before the hold step
=============================  ==========================================
Hold WNS / TNS                 -21.4 ps / -0.41 ns, 1,596 endpoints,
                               worst at the result merge FIFO's scan
                               inputs
Setup WNS / TNS                -32.5 ps / -1.23 ns
=============================  ==========================================

Hold repair reached +10.0 ps with 40 buffers and 2 resized cells. The step
itself counted 1,421 cells as new or changed against those 42, removed the
wires of 2,839 nets, and the incremental global route and detailed route
that followed started over: pin access took 8 minutes and round 0 left
25,036 violations. The step was stopped there for the session's time, and
the final layout was made from the step's checkpoint, the routed database
before hold repair. The hold step therefore did not reach the final layout
of this run, and the count of changed cells is not explained yet; run R4's
database had given 5 buffers and 10 nets in the same step.


6. Finish and the Project's Checks
==================================

Fill, extraction and the GDS took 8 minutes. The project's checks on the
final database (extracted parasitics):

=============================  ==========================================
Check                          Run R5 (run R4)
=============================  ==========================================
cclk at SS                     nominal 306.2 ps, latest 344.6 ps at an XB
                               read clock pin, flops 285.6 to 344.2 ps,
                               skew 58.6 ps: pass (R4: 740.0 / 207.5 ps)
cclk at FF                     nominal 205.6 ps, latest 243.8 ps, skew
                               55.6 ps: pass (R4: 496.1 / 185.6 ps)
Macro groups                   every pin within 40 ps of nominal at SS
                               and FF: pass (R4: one KS pin 48.2 ps early
                               at FF)
Largest clock-pin edge         136.6 ps at SS, on a 28-flop leaf
Hold buffers                   7,419, 3.1% of cell area; needed 769
                               (0.3%) at SS and 2,802 (1.2%) at FF: pass
SLVT share / utilization       10.7% / 54.2%: pass
Scan shift                     ten chains shifted through: pass
Bad-input tests                cells, clock and scan each fail their check
=============================  ==========================================

7. Whole Sign-off
=================

``signoff run signoff/rkb.toml -j 8 --record`` on the final layout, with
the pending list as run R4 left it. Passed: lock, size, structure,
placement, design, grid, equiv (with the 733 copied clock gates), bench,
crossings, coverage, lvs, parasitics, corners, macros, power, constrained,
exceptions, sdc, gatesim, ir, routing, mutants and goals. Failed or open, with the
tool's lines:

::

    fail setup/func/SS: -0.032466 ns (at least 0), u_keyexp/word[25]$_DFFE_PP_/QN to u_keyexp/word[7]$_DFFE_PP_/D; 93 of 41781 endpoints miss, by 1.233 ns in all
    fail hold/func/TT: -0.010178 ns (at least 0), ...; 14 of 41724 endpoints miss
    fail hold/func/FF: -0.022106 ns (at least 0), ...; 60 of 41724 endpoints miss
    fail hold/shift/SS: -0.038212 ns (at least 0), scan_in[7] to u_pool/g_engine[2].u_engine/g_next[0].block[26]$_DFF_P_/SI; 7 of 41734 endpoints miss
    fail slew/func/TT: 135.22 ps (at most 60), u_result_merge/out_data[7]$_DFFE_PP_/CLK; 52 of 19320 pins over
    fail slew/func/SS: 130 pins over; worst place13450/A 0.3829 ns (at most 0.32)
    fail rule/M6.W.3: 24 of 'M6 vertical width may not be an even integer multiple of its minimum width'
    fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
    fail pending/rule/M6.W.2: nothing fails under the pending row rkb:drc:rule/M6.W.2: remove the row
    fail pending/port_skew/*: nothing fails under the pending row rkb:clocks:port_skew/*: remove the row
    fail pending/port_buffers: nothing fails under the pending row rkb:electrical:port_buffers: remove the row

The grid's via-stack markers (M6.W.2, V7.M7.EN.1), the mesh port skew and
the scan_in port buffers are fixed. The two width markers come from the
double-width rule on the cclk trunk, whose wires are an even multiple of
the minimum width. The drc deck ran on 154 of 770 windows; runs with seeds
2 and 3 drew other windows and found only the same two rules (34 and 8
markers, 24 and 6). The rtl check left 3,211 of 19,508 registers and 332
macro inputs unproved (run R4: 3,960), on a netlist synthesized without the
canonicalize step. IR drop was 1.23% (8.6 mV) and power 140.6 mW; the mesh
port skew 15.6 ps at SS. The verdict was SIGNOFF FAIL (drc, clocks and
electrical failed on the stale and new rows, rtl and slack open). The pending list now names exactly
the items above; a second whole run with it was not made in this session.

======================  ===========================  ========================
Item                    Run R4                       Run R5
======================  ===========================  ========================
Setup, SS               -121.7 ps, 205 endpoints     -32.5 ps, 93 endpoints
Hold, func FF           -161.1 ps, 4,841 endpoints   -22.1 ps, 60 endpoints
Hold, shift SS          -176.3 ps                    -38.2 ps
Clock-pin edge, TT      238.0 ps, 371 pins           135.2 ps, 52 pins
Mesh port skew, SS      54.9 ps                      pass
Edge faults, SS         669 pins                     130 pins
Scan_in port buffers    9 missing                    pass
drc markers judged      622                          30
======================  ===========================  ========================

8. Next
=======

* Hold: the hold step must reroute only the nets of the buffers that
  repair adds. It counted 1,421 changed cells for 42 that repair reported,
  and its detailed route then worked on the whole design.
* Clock-pin edges: leaves of fewer flops within a smaller extent, and the
  trunk rule at a width that is not an even multiple of the minimum.
* Setup: the key unit's word recurrence; net repair of the 130 slow edges.
* RTL proof: the next synthesis has the canonicalize step.
