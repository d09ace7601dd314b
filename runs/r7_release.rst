==============================================
Run R7: The Release Run (make signoff)
==============================================

``make signoff`` on a clean clone of commit de3dba4 (RTL of b142754), with
an empty build folder, on a new machine: synthesis, the flow to the final
layout, the ECO step with its new net-repair rounds, the flavour swaps, the
project's own checks with their bad-input cases, then the whole sign-off.
Synthesis and placement ran on 6 threads, the clock tree and routing on 8,
the whole sign-off on 6. The CI flow (make ci, .ci/run with an empty HOME) ran
beside it on a clean clone of the same commit and passed in 26 minutes.

The clone's path differs from run R6's work folder, and the path is recorded
in the floorplan database, so placement did not repeat R6 exactly (as in
run P4); every figure below is this run's.

1. Synthesis and Placement
==========================

Synthesis took 4 min 38 s, the canonicalize step 9 s; global placement 7 min
38 s, detailed placement 6 min 33 s.

=============================  =================  =================
Item (slow corner, ideal       Run R7             Run R6
clocks, placement parasitics)
=============================  =================  =================
cclk WNS / TNS                 -45.6 ps /         -44.5 ps /
                               -1.47 ns           -1.37 ns
Hold WNS, ideal clocks         -11.0 ps           -11.2 ps
=============================  =================  =================

2. Clock Tree
=============

The stage took 10 min 30 s.

=============================  =================  =================
Item                           Run R7             Run R6
=============================  =================  =================
Leaf drivers, cclk             1,881 (148 gates   1,866 (148 gates
                               with 1,331         with 1,320
                               copies)            copies)
Trunk levels                   3                  3
Leaf balance                   1,846 BUFx2 (two   1,757 BUFx2 on
                               passes, 1,074 and  1,041 leaf nets
                               395 leaf nets)
Leaf means after balance       300.0 to 337.0 ps  301.4 to 336.3 ps
Setup / hold after repair      -2.7 ps / +8.4 ps  -1.2 ps / +8.2 ps
Hold buffers placed            6,231 (5,490       3,097
                               endpoints)
=============================  =================  =================

3. Global Route
===============

Global routing needed its extra iterations here (R6 did not): 30 rounds,
then the router took the trunk rule off one cclk trunk net
(cclk_trunk_5_net, GRT-0273) and ended without overflow after a second
series. The stage took 43 minutes (R6: 24), 18 of them in the first global
route.

====================  ==========  ==========  =========
Layer                 Resource    Demand      Usage
====================  ==========  ==========  =========
M2                    1,534,297   485,656     31.7%
M3                    1,975,222   717,090     36.3%
M4                    1,551,468   309,605     20.0%
M5                    1,767,560   288,096     16.3%
M6                    1,360,321   321,219     23.6%
M7                    1,379,764   22,464      1.6%
====================  ==========  ==========  =========

=============================  =================  =================
Item (global-route             Before repair      After repair
parasitics)
=============================  =================  =================
Setup WNS / TNS                -578.8 ps /        +0.9 ps /
                               -39.4 ns           0.0 ns
Hold WNS / TNS                 -10.8 ps /         -10.8 ps /
                               -45.1 ps           -45.1 ps
=============================  =================  =================

Net repair inserted 515 buffers on 281 nets with slew faults (10 with
capacitance faults) and resized 25 cells; setup repair of the worst 15 of
157 failing endpoints resized 71 cells (56 to a faster flavour); a last net
repair inserted 2 buffers.

4. Detailed Route
=================

Detailed routing reached 0 violations in 5 rounds and 74 minutes on 8
threads (49,096 violations after round 0, 6,714 after round 1, 5,029 after
round 2, 195 after round 3, 7 after round 4), peak 22.6 GB.

5. The ECO Step on the Routed Database
======================================

flow/route_post.tcl as in run R6, with the net-repair rounds of commit
de3dba4 after the hold repairs. On extracted parasitics:

=============================  ==========================================
Step                           Result
=============================  ==========================================
Before the ECO                 setup -54.7 ps (TNS -1.23 ns); hold -8.9
                               ps (TNS -0.18 ns); 345 pins over the slew
                               limit (up to 379.3 ps)
Net repair                     46 slew faults: 40 buffers, 3 resized
Setup repair, all endpoints    92 endpoints; 49 cells resized (36 to a
                               faster flavour), 1 cloned: +0.005 ps
Hold repair, 10-ps margin      1,382 endpoints, 1,332 buffers: +10.0 ps
Shift-mode hold, scan inputs   8 endpoints, 8 buffers: +10.0 ps
Net repair rounds on           round 1: estimate on 2,856 nets, 93 slew
estimated changed nets         faults, 79 buffers, 6 resized; round 2:
(10% slew margin)              3,003 nets, 35 faults, 22 buffers, 9
                               resized; round 3: 3,025 nets, 20 faults,
                               2 buffers (stopped at three rounds)
After the repairs (extracted,  setup -137.5 ps (TNS -3.20 ns); hold +4.4
changed nets estimated)        ps; 62 pins over the slew limit, up to
                               340.7 ps (scan-enable pins of the egress
                               clock gates, on a 71-load BUFx24 branch of
                               the scan-enable tree, and u_stream nets)
Cells changed                  1,525 by name, none removed; 3,027 nets
                               lost their wires
=============================  ==========================================

Every net of a changed cell was found in the timer (sta::find_net), so each
got its estimate. The rounds show the cause that run R6's record named: the
first repairs' buffers were sized without wire, and 103 more buffers went
in once their nets had an estimate. But setup fell from +0.005 to -137.5 ps
over the hold repair and the rounds, and a reading of the final netlist
found why: the flow's route stage loads the design without the platform's
dont-use list (the placement, clock-tree and global-route stages set it for
themselves), so every repair in the step could use any cell. The final
netlist holds 1,339 HB4xp67 RVT delay cells as hold buffers, and 82 HB1xp67
delay cells and 21 RVT buffers as long-wire and slew buffers, two of them
(wire27399, wire27446) on setup paths of -154 and -128 ps. Run R6's step
had the same fault. Commit a9b0a0b sets the list at the start of the step;
no run has been made with it.

The router's second pass took 37 minutes (27,953 violations after round
0, 1,387 after round 1, 843 after round 2, 37 after round 3, then 1, 1 and
none), peak 25.4 GB on 8 threads; the route stage took 2 h 19 min, peak
26.1 GB.

6. Finish and Flavour Swaps
===========================

Fill, extraction and the final report took 11 minutes. The swap step
(flow/final_swap.tcl) began at setup -167.8 ps and hold -1.7 ps on the
flow's extraction, swapped 151 cells from LVT to SLVT and ended at setup
-63.2 ps, hold -1.7 ps, where the worst paths had no LVT cell left to swap.
The GDS was then streamed again (204.9 MB).

make signoff was stopped at this point (03:36, about 4 h after it
started): each of the project's checks that it runs depends on the finish
target, whose recipe ran the swap step and the GDS again every time; the
second pass was loading the database when the run was stopped, and had
written nothing. The database and GDS are those of the first pass. The
project's checks and the whole sign-off were then run directly on them
(make -o finish for the checks; signoff run with --record), side by side.
Commit 24f0361 makes the swap step run once for each finished database.

7. The Project's Checks
=======================

Run with make -o finish, one after the other, beside the whole sign-off:

=============================  ==========================================
Check                          Run R7 (run R6)
=============================  ==========================================
cclk at SS                     nominal 287.0 ps, latest 323.8 ps, skew
                               61.2 ps: pass (R6: 338.4 / 76.7 ps)
cclk at FF                     nominal 192.7 ps, latest 219.2 ps, skew
                               42.1 ps: pass (R6: 234.2 / 60.7 ps)
Macro groups                   every pin within 27.9 ps of nominal at SS
                               and 17.0 ps at FF: pass
Largest clock-pin edge, SS     64.8 ps at a hold-unit SRAM clock pin
Hold buffers                   7,571, 3.3% of cell area; needed 460
                               (0.2%) at SS and 2,718 (1.2%) at FF: pass
Worst hold slack in the check  +21.1 ps at SS, -1.0 ps at FF
SLVT share / utilization       12.5% (15,736 of 125,824) / 54.8%: pass
Scan shift                     ten chains shifted through: pass
Four-state reset simulation    pass
Bad-input tests                cells, clock, scan and four-state each
                               fail their check
=============================  ==========================================

8. Whole Sign-off
=================

``signoff run signoff/rkb.toml -j 8 --record --out build/signoff/whole`` in
the clone (no lock folder beside it, so lock is N/A), on the layout above:

* Pass: size, structure, design, bench, placement, equiv, grid, coverage,
  crossings, lvs (metal traced to the cells' pins; the kit has no LVS
  deck), parasitics, corners, macros, gatesim, mutants, drc (the deck on
  154 of 770 windows; 95,847 markers in 19 rules that stock blocks break
  too are not judged), exceptions, clocks (22 of 22), constrained, sdc,
  rtl, power, ir, routing and goals.
* rtl passes with a note that it is not a full proof: 15 of 62,122
  compare points (bits of u_ghash.z) rest on 20,000 random cycles, and it
  compares with scan_en at 0 only.
* slack fails: setup -63.2 ps at SS in the functional mode (7 of 42,429
  endpoints, -0.289 ns in all; worst from u_result_merge/out_data[26] to
  u_stream/entry_expect[1][26]); hold -1.0 ps at FF in both modes on one
  endpoint (u_pool/staged_block[34] to the scan input of
  u_xts/g_tweak[1].tweak_q[75]). 33 of 36 items pass.
* electrical is open under its pending row: 36 pins over 320 ps at SS
  (369.9 ps at u_pool/g_engine[2].u_engine/place14686/A, driven by the
  HB1xp67 wire buffer wire27453 that the ECO placed), 43 at TT and 96 at
  FF (356.3 ps at u_egress/place15537/A).
* routing (0 opens, shorts or rule violations, nothing above M7) and
  goals pass; clocks: mesh port skew 11.8 ps at SS, 10.0 at TT, 8.8 at FF,
  clock-pin edge at TT 46.3 ps; power 143.5 mW; 114,384 synthesized cells.
* Verdict: SIGNOFF FAIL (25 passed; failed: slack; open: electrical), 69
  minutes. runs/signoff.csv holds its figures.
* ir: 1.23% on VDD (8.6 mV) and 1.29% on VSS (9.1 mV), static, with the
  SRAMs' power estimated from their views.

9. Next
=======

* A layout with commit a9b0a0b (dont-use list in the ECO step) and 24f0361
  (swap step once), then make signoff to its end from a clean checkout.
* The egress buffer chain behind the TT and FF slew misses
  (place15544 to place15537), and the FF hold miss on the XTS tweak
  register's scan input, read on that layout.
* The ECO step's second detailed route is a full reroute (pin access and
  every net again, 37 minutes).
