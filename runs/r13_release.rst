=================================================
Run R13: Release Run of Commit 852a6e6
=================================================

Run R13 is ``make signoff`` on a clean clone of commit 852a6e6 with an
empty build folder, started at 05:32 on the same machine (15 cores, 47
GB, no swap). Its flow differs from run R12's (commit 659b59b) in the
finish stage only: the swap step and the final ECO read the extraction
into each corner on its own, and after each final-ECO round the router's
checker runs in a process of its own on the nets that the round routed
(runs/r12_release.rst, section 6; trial E3, runs/e3_final_eco_check.rst).
Trial E3 ran beside it until 06:38, and a CI trial on a clean clone of
852a6e6 (CI=true, empty HOME) ran beside its route stage from 06:40 and
passed in 28 minutes.

1. Stages
=========

==========================  ===========================================================
Stage                       Run R13 (run R12)
==========================  ===========================================================
Synthesis                   2 min 33 s
Global placement            5 min 12 s
Clock tree                  10 min 7 s
Global route                37 min 13 s, beside trial E3's final ECO (R12: 17 min);
                            setup -298.2 ps before its repair, +0.2 ps after; hold
                            -20.9 ps (repaired in the route stage)
Route stage                 1 h 30 min: first detailed route 43 min 15 s, peak 22.9
                            GB; the stage's ECO: setup -55.7 to +2.4 ps, hold -16.8
                            to +10.0 ps (estimate), 1,658 cells added or resized,
                            3,279 nets routed again; second route 21 min 32 s, peak
                            26.5 GB, 0 violations; all 3,621 routed and trunk nets
                            reach all their pins
Flavour swaps               139 cells; setup -43.7 to +5.0 ps, hold +3.3 ps (R12: 65
                            cells, -35.4 to +1.3 ps)
==========================  ===========================================================

2. Final ECO
============

=================================  =============================================
Item                               Round 1
=================================  =============================================
Slew repairs (both corners read)   26 nets, 15 buffers
Hold repair                        3 endpoints, 3 hold buffers
Cells added or resized             20
Nets routed / held                 37 / 128,471
Detailed route                     18 min 14 s, peak 28.4 GB; 8 violations after
                                   its first iteration, 0 at its end
Connectivity                       all 37 routed nets reach all their pins
Extracted, after the route         **met**: setup +5.0 ps, hold +7.5 ps, no slew
                                   pin at either corner
The router's checker (own          5 boxes around the 37 nets: 1 marker between
process)                           two objects on a routed net, a Short on M2 at
                                   (165.06, 174.19) between new net
                                   u_xts/net27700 and held clock net
                                   u_xts/g_tweak[1].u_gate.u_icg_leaf_29_net; 513
                                   other markers in the boxes. Status set to
                                   missed, 2 nets for the next round
=================================  =============================================

Round 2 read the 2 nets (FLW-0947), resized 1 cell (one size up) and
routed 5 nets again, with the clock net no longer held (128,503 nets
held). Its route took 17 min 18 s (peak 28.4 GB) and ended at 0
violations; all 5 nets reach all their pins; extracted, it **met** with
the same figures (setup +5.0 ps, hold +7.5 ps, no slew pin), and the
router's checker found no marker on the 5 nets (2 boxes, 49 other
markers in them). The flow ended at 09:44, 4 h 12 min after the start,
and make signoff went on to the GDS, its own checks and the sign-off.

3. The Project's Checks
=======================

make signoff's own run on the final layout:

=============================  ==========================================
Check                          Run R13 (run R12)
=============================  ==========================================
cclk at SS                     latest 319.3 ps at u_pool/write_data[51],
                               skew 50.7 ps (late 268.5 to 319.3 ps):
                               pass (326.8 / 61.5 ps)
cclk at FF                     latest 219.7 ps, skew 39.5 ps: pass
                               (228.5 / 48.4 ps)
Macro groups                   every macro pin within the schedule's
                               +-40 ps at SS and FF: pass
Hold buffers                   7,846, 3.2% of cell area; needed 496
                               (0.2%) at SS and 2,793 (1.1%) at FF; worst
                               hold 21.2 ps at SS, 7.5 ps at FF: pass
SLVT share / utilization       12.5% (15,789 of 126,128) / 54.8%: pass
Scan shift                     pass
Four-state reset simulation    pass
Bad cases                      cells, clock, unwired, open, scan and
                               four-state fail their checks as they
                               should; markers_bad FAILED (see below)
=============================  ==========================================

markers_bad failed through a fault of the test: it ran the router's
checker before and after copying a net's wires in one process, and the
checker kept the design of its first run. Commit f8ead74 runs each check
in a process of its own; on R13's final database it passes (24 short
markers between _0240_ and _0729_ after the change, none before).

4. Sign-off (Partial)
=====================

make signoff's whole run (``signoff run signoff/rkb.toml -j 10 --record
--out build/signoff/whole``) began at about 09:48. Reported by 10:20:

* **lvs PASSES** (7 of 7 items; R12 failed on 4 shorts);
* **slack PASSES** (36 of 36 items), parasitics and corners pass;
* electrical: every limit is met (largest slew 318.7 ps at SS, at
  u_xts/buf_line[0][33]/SI, and 318.0 ps at FF, at the SE pin of a
  u_pool clock-gate copy, against 320 ps), and the check **fails on one
  item**: the pending row rkb:electrical:slew/* covers nothing and must
  be removed. The row is removed after this run; the run read it as it
  was in 852a6e6;
* **drc passes** (3 of 3 items);
* pass: size, structure, design, bench, placement, equiv, coverage,
  grid, crossings, power, gatesim, mutants.

The rtl check run on its own beside the whole run passed (7 of 7 items,
866 s). Not reported in the whole run by 10:20: rtl, routing, clocks,
sdc, constrained, exceptions, goals and the rest, and the verdict.

The whole run ended at 10:46: **SIGNOFF FAIL**, 25 checks pass (rtl,
clocks, sdc, constrained, exceptions, macros, ir and goals among the
later ones); failed: routing (4 M6 Metal_Spacing faults between
cclk_half_0_net or cclk_trunk_4_net and u_xts/_02084_ near (168, 173)
um; the cause was not read) and electrical (the pending row only).

The cause of the four routing faults was read afterwards in trial E4
(runs/e4_wide_patches.rst): final-ECO round 1 routed u_xts/_02084_
beside the held 0.16-um trunk wire at 0.032 um, a fault that the router
and its checker do not see on the database as it encodes the trunk
rule's wires.
