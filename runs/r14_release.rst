=================================================
Run R14: Release Run of Commit 4e6b0fb
=================================================

Run R14 is ``make signoff`` on a clean clone of commit 4e6b0fb with an
empty build folder, started at 18:18 on the same machine (15 cores, 47
GB, no swap). Its flow is run R13's with the trunk rule's wide wires
drawn also as patches in the final ECO (commit ccb9645; trial E4,
runs/e4_wide_patches.rst). The hand-off views of trial E4's layout were
built beside its first stages (18:19 to 18:33).

**The run stopped in the final ECO's first round**, at 21:01, 2 h 43 min
after the start, on DRT-1231 in its detailed route (section 2). It has no
final layout, no own checks and no sign-off verdict. It is not release
1.0.

1. Stages
=========

==========================  ===========================================================
Stage                       Run R14 (run R13)
==========================  ===========================================================
Synthesis                   4 min 20 s
Floorplan and placement     17 min (global placement 6 min 55 s, detailed placement
                            6 min 13 s)
Clock tree                  7 min 59 s (R13: 10 min 7 s)
Global route                21 min 16 s (R13: 37 min 13 s, beside trial E3); setup
                            -271.2 ps before its repair, +0.7 ps after; hold -12.7
                            ps (repaired in the route stage)
Route stage                 1 h 24 min 46 s: first detailed route 46 min 44 s, peak
                            22.7 GB; the stage's ECO: latest cclk arrival 341.9 ps
                            (R13: 321.5 ps), setup -58.9 to +0.3 ps, hold -17.7 to
                            -6.7 ps (estimate), 1,878 cells added or resized, 3,690
                            nets routed again; second route 19 min 31 s, peak 26.7
                            GB, 0 violations; all 4,034 routed and trunk nets reach
                            all their pins
Flavour swaps               82 cells; setup -48.8 to -28.6 ps, hold -10.8 ps at FF
                            (R13: 139 cells, -43.7 to +5.0 ps, hold +3.3 ps)
==========================  ===========================================================

2. Final ECO, Round 1: Stopped
==============================

=================================  =============================================
Item                               Round 1
=================================  =============================================
Input (extracted, after swaps)     setup -28.6 ps at SS, hold -10.8 ps at FF
                                   (u_hold bank 2 write-data pins)
Latest cclk arrival at SS          350.0 ps (the flow's own figure; the limit
                                   of the project's clock check is 350 ps)
After its repairs (estimate)       setup +5.2 ps, hold +5.0 ps
Cells added or resized             84, none removed
Nets routed / held                 167 / 128,395; 198 wide segments of 11
                                   trunk nets drawn as patches
Pin access                         5 min 15 s; 528 unique instance patterns,
                                   no standard-cell pin without an access
                                   point (stdCellPinNoAp = 0)
Detailed route                     stopped at 30 to 40% of its first
                                   iteration (78 violations then) with
                                   DRT-1231: "Pin u_ctr/g_window[4].
                                   entry_q[101]$_DFF_P_/SE does not have
                                   access point"
=================================  =============================================

A failed round writes nothing: the swapped database, its extraction and
netlist stayed in place, and make signoff ended with exit status 2.

Cause, read on the swapped database and on a copy of the round run again
to its placement (its repairs and placement repeat exactly):

* The flop (SDFHx1, placed at (158.382, 189.810) um, orientation MX) is
  not changed by the round. Its SE net (net18678, 51 scan-enable pins,
  driven by the unchanged place18679) is not among the routed nets and
  was held as FIXED. The nearest of the 84 changed cells lies 25.7 um
  away; no trunk segment lies within 3 um.
* The pin's one preferred access point, as the route stage's router
  stored it, is the V1 at x = 159.597 um. The pin's metal runs from
  x = 158.593 to 159.632 um.
* In the router's published source, DRT-1231 is raised when a worker
  sets up a pin of a net that it takes up and none of the pin's access
  points lies inside the worker's box. With the router's default first
  iteration (workers of 7 gcells of 0.570 um, 3.990 um, from x = 0; a
  default, not read from the installed binary) a worker boundary lies at
  x = 159.600 um, 3 nm east of the access point and 32 nm inside the
  pin. This fits the stop; it was not shown by a run of the router.
* Run R11's round 2 stopped in the same way at the SE pin of a log-unit
  flop, 20 to 35 um from every change, with no net held; the route stage
  routed both nets on the same placement without the stop. Why the
  worker takes up the held SE net in the final ECO and not in the route
  stage was not found.

3. The Change (Commit 550c3e6)
==============================

* flow/flow.mk: a final-ECO round that ends in error is handed to
  scripts/stopped_pin.sh. If its log shows the router's DRT-1231 stop at
  a pin that no earlier round named, the pin is added to
  6_3_final_eco.pins and the next round starts; any other error, or the
  same pin again, ends the flow as before. Rounds stay at most four.
* flow/final_eco.tcl: the net of each named pin loses its wires and is
  routed with the changed nets (FLW-0969), as the route stage routed it,
  so no held net of a stop is left for the router's worker to take up.
* tests/cases/stopped_pin_bad.sh (in make ci): the script names the pin of
  a DRT-1231 log once, and refuses a log with another error, a missing
  log and the same pin a second time. Its first version had a fault in
  its own pass/fail test and reported TEST FAIL; after the fix it passes.

This is a retry at the level of the flow, not a removal of the router's
fault: a round that stops still costs about 15 minutes (repairs, pin
access and the route up to the stop).

4. Trial E5: the Retry on R14's Database
========================================

Trial E5 runs the final ECO's rounds of commit 550c3e6 by hand in R14's
build folder, its checkout moved to that commit, on R14's swapped
database (not a clean run). The pin file was written by
scripts/stopped_pin.sh from round 1's log, as the flow writes it.

=======  ==========================================================  ================
Round    Result                                                      Time
=======  ==========================================================  ================
1        (run R14) stopped on DRT-1231; nothing written              20:45 to 21:01
2        the same 84 cells as round 1; net18678 routed again with    21:23 to 22:01,
         the 167 changed nets (FLW-0969), 128,394 nets held; the     check to 22:08
         route went through (peak 29.4 GB) and every routed net
         reaches all its pins. Extracted: **missed**, setup -22.5
         ps at u_egress/mesh_req_addr[6] (-7.1 ps at addr[9]), hold
         +5.0 ps, no slew pin. The check found 13 markers on 13
         routed nets (shorts and end-of-line spacing on M2 and M3
         against held wires, near (243, 35) um and elsewhere)
3        3 cells changed; 20 nets routed (the 13 named, net18678     22:08 to 22:31,
         again, the changed cells' nets). Extracted: **met**,        check to 22:38
         setup +5.3 ps, hold +5.0 ps, no slew pin. The check found
         1 marker (an M2 short between u_pool/net13768 and
         net27725 at (245.16, 37.30) um): 2 nets for round 4
=======  ==========================================================  ================

The named pin's net stays in the pin file, so every later round routes
it again; it was routed without a stop in rounds 2 and 3.

The project's clock check on round 2's layout (its tree is the one that
the later rounds keep; no clock buffer is resized in rounds 2 and 3)
**fails** at SS: latest cclk arrival 350.1 ps at
u_pool/g_engine[0].u_engine/result_data[2] against 350 ps, and skew 82.5
ps against 80 ps (late 267.5 to 350.1 ps); every macro group is within
its band. The latest sink lies under a clock-gate copy
(u_gate_result.u_icg_leaf_4) fed through a tree delay buffer
(leaf_delay_1780, BUFx2) from cclk_trunk_3_4_0; the route stage's ECO
saw 341.9 ps, R13's clock check 319.3 ps on its own tree.

Round 4 (22:38 to 23:19, check to 23:43): no cell changed, 3 nets
routed again; extracted **met** (setup +5.3 ps, hold +5.0 ps, no slew
pin); the check found no marker on the routed nets and the 11 trunk
nets. The GDS was written and the whole sign-off (``signoff run
signoff/rkb.toml -j 10``, not recorded) ended at 00:02 in **SIGNOFF
PASS**: 28 checks pass (routing, lvs, slack with setup +5.3 ps at SS and
hold +1.5 ps at FF, electrical, clocks with cclk port skew 28.5 ps and
clock-pin slew 46.3 ps at TT, drc, rtl, ir 1.34%, power 143.6 mW); not
applicable: lock (no locked limits beside the build folder), frozen,
antenna, rebuilt, levels, faults. Not a clean run, so not the release.

The project's checks on that layout: cells, the bad cases, scan shift,
scan-bad, xcheck and xcheck-bad pass; **the clock check fails** at SS
(350.1 ps against 350 ps, skew 82.5 ps against 80 ps) and passes at FF
(244.3 ps, skew 64.8 ps). Issue of the tree's late end: open.
