==============================================
Run R8: The Release Run (make signoff)
==============================================

``make signoff`` on a clean clone of commit 1dbbd13 (RTL of b142754), with
an empty build folder: synthesis, the flow to the final layout, the ECO
step with the platform's dont-use list (commit a9b0a0b) and a 15-ps hold
margin (commit 1dbbd13), the flavour swaps once (commit 24f0361), the
project's own checks with their bad-input cases, then the whole sign-off.
Synthesis and placement ran on 6 threads, the clock tree and routing on 8.
The CI flow (.ci/run with an empty HOME) ran beside it on a clean clone of
the same commit and passed (05:16 to 05:44, 28 minutes).

The clone lies at the same path as run R7's, but the layout did not repeat
R7's (placement already differed by 0.9 ps of WNS; R7's global route needed
a trunk rule taken off, R8's did not); every figure below is this run's.

1. Synthesis and Placement
==========================

Synthesis took 5 min 15 s; placement from 05:24 to 05:41.

=============================  =================  =================
Item (slow corner, ideal       Run R8             Run R7
clocks, placement parasitics)
=============================  =================  =================
cclk WNS / TNS                 -46.5 ps /         -45.6 ps /
                               -1.33 ns           -1.47 ns
Hold WNS, ideal clocks         -11.0 ps           -11.0 ps
=============================  =================  =================

2. Clock Tree
=============

The stage took 9 min 15 s.

=============================  =================  =================
Item                           Run R8             Run R7
=============================  =================  =================
Leaf drivers, cclk             1,869 (148 gates   1,881 (148 gates
                               with 1,332         with 1,331
                               copies)            copies)
Trunk levels                   3                  3
Leaf balance                   1,845 BUFx2 (two   1,846 BUFx2 (two
                               passes, 1,075 and  passes, 1,074 and
                               426 leaf nets)     395 leaf nets)
Leaf means after balance       301.7 to 336.7 ps  300.0 to 337.0 ps
Setup / hold after repair      +0.1 ps / +6.3 ps  -2.7 ps / +8.4 ps
Hold buffers placed            6,338 (5,511       6,231 (5,490
                               endpoints)         endpoints)
=============================  =================  =================

3. Global Route
===============

No overflow after the router's extra iterations, with the trunk rule kept
on all 11 cclk trunk nets; the stage took 27 minutes (R7: 43), 7 of them
in the global route itself and 9 in pin access.

====================  ==========  ==========  =========
Layer                 Resource    Demand      Usage
====================  ==========  ==========  =========
M2                    1,534,354   463,516     30.2%
M3                    1,975,222   680,675     34.5%
M4                    1,551,468   298,335     19.2%
M5                    1,767,560   289,099     16.4%
M6                    1,360,321   341,330     25.1%
M7                    1,379,764   41,496      3.0%
====================  ==========  ==========  =========

=============================  =================  =================
Item (global-route             Before repair      After repair
parasitics)
=============================  =================  =================
Setup WNS / TNS                -145.1 ps /        -2.3 ps /
                               -31.8 ns           -2.3 ps
Hold WNS / TNS                 -20.9 ps /         -20.9 ps /
                               -0.94 ns           -0.95 ns
=============================  =================  =================

Net repair inserted 162 buffers on 96 nets with slew faults and resized
one cell; setup repair of 61 of 618 failing endpoints resized 318 cells
(279 to a faster flavour), inserted 30 buffers, removed 5 and cloned 2.

4. Detailed Route
=================

Detailed routing reached 0 violations in 77 minutes on 8 threads (48,620
violations after round 0, 6,977 after round 1, 4,854 after round 2, 223
after round 3, 9 after round 4, then 2, 2 and none), peak 22.0 GB.

5. The ECO Step on the Routed Database
======================================

flow/route_post.tcl with the platform's dont-use list set at its start
(commit a9b0a0b) and a 15-ps hold margin (commit 1dbbd13). On extracted
parasitics:

=============================  ==========================================
Step                           Result
=============================  ==========================================
Before the ECO                 setup -39.2 ps (TNS -4.23 ns); hold -30.6
                               ps (TNS -1.92 ns); 356 pins over the slew
                               limit (up to 399.6 ps)
Net repair                     63 slew faults: 48 buffers, 2 resized
Setup repair, all endpoints    252 endpoints; 111 cells resized (77 to a
                               faster flavour), 3 buffers, 3 cloned:
                               -0.04 ps
Hold repair, 15-ps margin      7,543 endpoints, 8,092 buffers: +15.0 ps
Shift-mode hold, scan inputs   9 endpoints, 41 buffers: +15.0 ps (before:
                               -55.0 ps at a pool engine's state register)
Net repair rounds on           round 1: estimate on 16,170 nets, 111 slew
estimated changed nets         faults, 62 buffers, 9 resized; round 2:
(10% slew margin)              16,311 nets, 45 faults, no change
After the repairs (extracted,  setup -26.5 ps (TNS -0.09 ns); hold -9.7
changed nets estimated)        ps (one endpoint); 64 pins over the slew
                               limit, up to 358.1 ps (u_pool/_0883_,
                               whose driver the repair could not buffer,
                               RSZ-0075; scan-enable pins of the egress
                               and XTS clock gates)
Cells changed                  8,346 by name, none removed; 16,311 nets
                               lost their wires
=============================  ==========================================

With the dont-use list in force, the step used no HB delay cell (the final
netlist holds no HB cell and no RVT buffer): setup
after the repairs read -26.5 ps here against run R7's -137.5 ps. The hold
repair was five times R7's (8,092 buffers against 1,332): this layout came
to the ECO with hold at -30.6 ps (R7: -8.9 ps), and the margin of 15 ps
took in the many endpoints that the clock-tree stage had left between 10
and 15 ps.

The router's second pass took 59 minutes (59,507 violations after round
0, 4,353 after round 1, 2,544 after round 2, 90 after round 3, 11, 11 and
none), on 8 threads; the route stage took 2 h 48 min, peak 26.6 GB.

6. Finish and Flavour Swaps
===========================

Fill, extraction and the final report took 12 minutes. The swap step
(flow/final_swap.tcl) ran once, as commit 24f0361 made it: it began at
setup -71.9 ps and hold -6.2 ps on the flow's extraction, swapped 71
cells from LVT to SLVT and ended at setup -47.6 ps, hold -6.2 ps, where
the worst paths had no LVT cell left to swap. The second detailed route
thus cost about 45 ps of setup against the step's estimate (R7: 30 ps).
The flow from synthesis to the swapped GDS took 4 h 6 min (05:16 to
09:22).

7. The Project's Checks
=======================

Run by make signoff, one after the other, on the swapped database:

=============================  ==========================================
Check                          Run R8 (run R7)
=============================  ==========================================
cclk at SS                     nominal 289.5 ps, latest 347.6 ps, skew
                               85.7 ps: FAILS on skew (limit 80 ps)
                               (R7: 323.8 / 61.2 ps)
cclk at FF                     latest 240.5 ps, skew 64.0 ps: pass (R7:
                               219.2 / 42.1 ps)
Macro groups                   every pin within the schedule's +-40 ps
                               at SS and FF: pass
Largest clock-pin edge, SS     66.1 ps at u_keyexp/key_b[56]
Hold buffers                   14,471, 5.7% of cell area; needed 1,231
                               (0.5%) at SS and 4,364 (1.7%) at FF: pass
Worst hold slack in the check  +26.7 ps at SS, -6.4 ps at FF
SLVT share / utilization       12.0% (15,913 of 132,354) / 55.3%: pass
Scan shift                     ten chains shifted through: pass
Four-state reset simulation    pass
Bad-input tests                cells, clock, scan and four-state each
                               fail their check
=============================  ==========================================

The clock check's late end at SS lies on one level-3 trunk branch:
cclk_trunk_1_5_4 (a BUFx6f) drives 22.8 fF after routing, with a 49.7-ps
output edge and 58.1 ps of delay where its sister branches take 24 to 45
ps; the leaf delay buffer behind it then takes 40.8 ps against about 20.
Its leaves (cclk_leaf_212 and the neighbours, with the key-expansion and
control-unit flops) reach 343 to 348 ps, 68 sinks lie over 330 ps. The
earliest sinks are the log unit's clock-gate copies at 197 ps (early).
At the clock-tree stage the leaf means spanned 301.7 to 336.7 ps on the
placement estimate; the routed trunk net is the difference. At FF the
same tree passes (64.0 ps). Read with a script of this session on the
final database (slow corner, the final SPEF).

8. Whole Sign-off
=================

make signoff ran ``signoff run signoff/rkb.toml -j 6 --out
build/signoff/whole`` after the project's checks. Beside it, from the
moment the swapped database existed, ``signoff run signoff/rkb.toml -j 8
--record --out build/signoff/record`` ran in the same clone, to write
runs/signoff.csv. Both read the same layout; their results agree for
every check that both reported.

* Pass: size, structure, design, bench, placement, equiv, grid, coverage,
  crossings, lvs (metal traced to the cells' pins; the kit has no LVS
  deck), parasitics, corners, macros, gatesim, mutants (survivors: the
  GHASH cycle count's digit bit and the parser's abort term), drc (the
  deck on 154 of 770 windows; 95,917 markers in 18 rules that stock
  blocks break too are not judged), constrained, clocks (22 of 22),
  exceptions, sdc, power and ir.
* slack fails: setup -47.6 ps at SS in the functional mode (7 of 42,430
  endpoints, -0.195 ns in all; worst from u_pool/g_engine[2].u_engine/phase
  to the enable of the clock-gate copy
  u_pool/g_engine[1].u_engine/g_next[0].u_gate.u_icg_leaf_15); hold -6.4
  ps at FF in both modes on one endpoint (u_xts/data_ptr[1] to the scan
  input of u_ctr/hw_data[167]). 33 of 36 items pass.
* electrical is open under its pending row: 81 pins over 320 ps at SS
  (360.8 ps), 56 at TT, 90 at FF (363.9 ps). The worst pins at every
  corner are the enables of the clock-gate copies of
  u_pool/g_engine[1].u_engine/g_next[0]: one net carries the shared
  enable to all the copies, and the ECO's net repair could not buffer its
  driver (RSZ-0075, makeBufferedNet failed for u_pool/g_engine[1].u_engine
  cells _15598_ and neighbours). The same net ends the worst setup path.
* rtl FAILS in the recorded run: 1,159 of 19,592 registers not matched or
  proved (1,158 unmatched, among them 250 bits of u_egress.mesh_req_data
  and 768 of the pool engines' state and result registers; 352 undecided,
  among them 128 bits of u_ghash.z; 392 RTL registers without a partner,
  375 of them u_egress.tweak_block bits; one register,
  u_link_lclk.u_sync.meta, reported as differing). The final netlist
  drives that synchronizer's second bit from ch_req, the request register
  of the north cclk link, where the RTL names cl_req, the west link's:
  the two registers have the same logic and synthesis merged them (the
  synthesized netlist already has only ch_req), which the check is meant
  to prove. Run R7's rtl passed on the same synthesized netlist with 15
  points on random cycles. ``signoff run --only rtl -j 4 --out
  build/signoff/rtl_only`` on the same final netlist, started after the
  recorded run's report, passed: 7 of 7 items in 740 s, with 20 of 62,122
  compare points on random cycles (bits of u_ghash.z), although make
  signoff's whole run was still running beside it. make signoff's own
  whole run then failed rtl in the same way as the recorded one (1,159
  registers, 5 of 6 items, 3,477 s). So on one final netlist the check
  fails twice inside a whole run and passes run alone; why is not known,
  and it is listed as a failure, not waived.
* routing (0 opens, shorts or rule violations, nothing above M7) and
  goals pass; clocks: mesh port skew 14.6 ps at SS, 12.0 at TT, 10.5 at
  FF, clock-pin edge at TT 48.0 ps; power 143.6 mW; ir 1.23% on VDD (8.6
  mV) and 1.97% on VSS (13.8 mV), static, with the SRAMs' power estimated
  from their views; 114,384 synthesized cells, as in run R7.
* Verdict of the recorded run: SIGNOFF FAIL (24 passed; failed: rtl,
  slack; open: electrical), 64 minutes. runs/signoff.csv holds its
  figures.
* make signoff's own run (-j 6, build/signoff/whole) ended at 11:02 in
  SIGNOFF FAIL (25 passed; failed: rtl, slack; open: electrical), with
  the same results as the recorded run, and make signoff exited with
  status 2: the clock check at SS and this verdict both fail. The whole
  of make signoff took 5 h 46 min (05:16 to 11:02).

9. Against Run R7
=================

=============================  =================  =================
Item (sign-off unless named)   Run R8             Run R7
=============================  =================  =================
Setup at SS                    -47.6 ps (7 ep.)   -63.2 ps (7 ep.)
Hold at FF                     -6.4 ps (1 ep.)    -1.0 ps (1 ep.)
Edge faults SS / TT / FF       81 / 56 / 90       36 / 43 / 96
cclk skew at SS (own check)    85.7 ps (fails)    61.2 ps
Hold buffers (own check)       14,471, 5.7%       7,571, 3.3%
rtl                            fails in the       passes (15 points
                               recorded run;      on random cycles)
                               passes alone (20
                               points)
=============================  =================  =================

The dont-use list in the ECO step did what it was meant to: no HB delay
cell went in, and setup after the ECO's repairs read -26.5 ps against
-137.5 ps. The 15-ps hold margin did not: the FF hold miss grew from 1.0
to 6.4 ps at another endpoint, while the margin put in six times the hold
buffers, and with them a longer second route.

10. Next
========

* An enable tree for each clock gate's copies, built by placement like
  the copies themselves, in the clock-tree stage: the worst setup paths
  and the worst edge faults of R8 end on one such shared enable net.
* Trunk buffers sized on the routed load (or the level-3 trunk nets held
  to a rule and layer), so that the routed tree keeps the skew that the
  clock-tree stage measured.
* The ECO's second route as a true incremental route of the changed nets,
  since the full reroute costs 30 to 45 ps of setup against the estimate;
  the hold margin back to 10 ps.
* The rtl check run alone as part of each whole sign-off, or the whole
  sign-off run without a second one beside it, until the failure under
  load is understood.
