====================
Run R12: Release Run
====================

``make signoff`` on a clean clone of commit 659b59b with an empty build
folder, started at 00:19 on 2026-12-28. Beside it ran, for the first 26
minutes, a CI trial of the same commit (passed) and, for a few minutes at
a time, the project's clock check on copies of trials E1 and E2 and on
this run's global-route database. Threads as the flow sets them:
synthesis and placement 6, clock tree 6, global and detailed routing 12.

Against run R11 the flow differs in the final ECO only (commits d26d658
and 659b59b): every untouched net is held FIXED through its detailed
route, and each routed net must reach all its pins
(runs/e1_final_eco_trials.rst); the route stage's ECO checks its routed
nets and every cclk trunk net the same way; make signoff's whole run
records its figures (--record).

1. Synthesis, Placement, Clock Tree, Global Route
=================================================

=============================  =================  =================
Item                           Run R12            Run R11
=============================  =================  =================
Synthesis                      4 min 7 s          3 min 2 s
Placement (global and          12 min 58 s        8 min 38 s
detailed)
cclk WNS / TNS at placement    -45.8 ps /         -47.9 ps /
                               -1.49 ns           -1.55 ns
Clock tree stage               7 min 18 s         4 min 52 s
Setup / hold after its repair  +0.2 / +6.8 ps     +0.4 / +7.6 ps
Hold buffers placed there      6,399              6,522
Global route                   17 min 20 s, no    11 min 26 s, no
                               overflow           overflow
Setup on global-route          -207.5 ps before,  -197.9 ps before,
parasitics                     -22.5 ps after     -0.4 ps after
                               repair             repair
cclk at global route (own      latest 323.1 ps,   --
check, SS, global-route        skew 63.9 ps:
estimate)                      pass
=============================  =================  =================

The stage times are longer than R11's where the CI trial shared the
machine (synthesis to the clock tree).

2. Route Stage
==============

The route stage took 1 h 23 min on 12 threads (01:04 to 02:26). The first
detailed route took 38 min 51 s, peak 22.8 GB (49,386 violations after
its first iteration, then 7,051, 5,168, 266, 6, 3, 2, 2, 0). The route
stage's ECO, on the extraction: setup -64.0 ps and hold -12.7 ps before
it; 17 clock buffers above the latest sinks, none needing a new size; 49
net buffers, 14 setup buffers and 52 cells resized, 1,004 hold buffers
and 18 more for the scan inputs in shift mode, 90 buffers from the net
repair rounds on estimated new nets; 1,987 cells changed, 3,914 nets
routed again; on its estimate setup +0.1 ps, hold -3.3 ps.
The second detailed route took 21 min 13 s, peak 26.2 GB (32,467
violations after its first iteration, then 2,088, 1,199, 45, 4, 4, 0),
and the new connectivity check found every one of its 3,914 routed nets
and the 344 cclk trunk nets reaching all their pins.

3. Finish, Flavour Swaps, Final ECO
===================================

Fill, extraction and the final report took 9 minutes (02:26 to 02:35).
The swap step began at setup -35.4 ps and hold +1.0 ps on the flow's
extraction, swapped 65 cells from LVT to SLVT and ended at setup +1.3 ps,
hold +1.0 ps (R11: 147 cells, -27.7 to +0.6 ps). The final ECO's first
round began at 02:38.

Round 1 (02:38 to 03:17): latest cclk arrival 326.8 ps at SS on the
finish stage's extraction (R11: 360.2 ps), so no clock buffer needed a
new size; net repair found 1 net over the limit and split it; setup
repair found nothing to do; hold repair inserted 2 buffers, and 2 more for
the scan inputs in shift mode; 19 cells changed, 15 nets without wires,
36 nets routed, 128,490 untouched nets held FIXED. On its estimate:
setup +5.2 ps, hold +5.1 ps. The detailed route reached 0 violations;
every signal net had wires and each of the 36 routed nets reached all
its pins. Routed and extracted: setup **-0.8 ps** at one endpoint
(u_ctr/hw_data[16]), hold +5.1 ps, 0 slew pins: missed by 0.8 ps, so a
second round began at 03:18.

Round 2 (03:18 to 03:54): latest cclk arrival 326.8 ps; 1 cell changed,
2 nets routed, 128,524 untouched nets held; the detailed route reached 0
violations, both routed nets reached all their pins. Routed and
extracted: **met**, setup +5.2 ps, hold +5.1 ps, 0 slew pins. The flow
from synthesis to the final ECO's last round took 3 h 35 min (00:19 to
03:54). The GDS was then written by the flow's do-gds target and make
signoff went on to its sign-off.

The layout picture in runs/r12_final.png is of round 1's layout
(scripts/layout_picture.py on that round's DEF); round 2 changed one cell
and two nets.

4. The Project's Checks on Round 1's Layout
===========================================

Run by hand on a copy of round 1's database and extraction, while round
2 ran (make signoff runs the same checks on the final layout after the
last round):

=============================  ==========================================
Check                          Run R12, round 1 (run R11)
=============================  ==========================================
cclk at SS                     latest 326.8 ps at
                               u_result_merge/fifo_entry[2][40], skew
                               61.5 ps (late 265.3 to 326.8 ps): pass
                               (R11: 360.2 / 95.9 ps, fail)
cclk at FF                     latest 228.5 ps, skew 48.4 ps: pass
                               (R11: 261.8 / 84.6 ps, fail on skew)
Macro groups                   every macro pin within the schedule's
                               +-40 ps at SS and FF: pass
Hold buffers                   8,179, 3.3% of cell area; needed 660
                               (0.3%) at SS and 3,072 (1.2%) at FF: pass
SLVT share / utilization       12.4% (15,691 of 126,146) / 54.7%: pass
=============================  ==========================================

make signoff's own run of the same checks on the final layout (round 2)
gave the same figures: clock check pass at SS (326.8 / 61.5 ps) and FF
(228.5 / 48.4 ps), cell check pass (3.3%; 0.3% / 1.2%; SLVT 12.4%,
15,692 of 126,146; utilization 54.7%), scan shift through the ten chains
pass, and every bad-input case (cells, clock, unwired, open, scan) fails
its check as it should.

5. Sign-off (Partial)
=====================

make signoff's whole run (``signoff run signoff/rkb.toml -j 10 --record
--out build/signoff/whole``) began at about 03:55, beside the rtl check on
its own and the project's checks. By 04:24, 19 checks had reported:

* **slack PASSES** (36 of 36 items): setup and hold in both modes at
  every corner with sign-off's extraction (R11 failed on hold at FF);
* parasitics passes (R11 failed on the open trunk net);
* **lvs FAILS** on 4 shorts: u_ctr/_00017_ to u_xts/net27704,
  u_ctr/g_window[10].u_gate.u_icg_leaf_3_net to u_ctr/net18369,
  u_hold/net27702 to u_xts/_00185_, gh_hf_data[125] to net27707. The
  router reported 0 violations in every route of the run; which step
  made the shorts was not read before this record;
* electrical is open under its row: 14 pins over 320 ps at FF in both
  modes (worst u_xts/_08765_/A1, 327.9 ps), none reported at SS or TT;
  the row's best stays run R11's (1 pin);
* pass: size, structure, design, bench, equiv, coverage, grid,
  crossings, power, placement, gatesim, ir, mutants, macros, corners.

By 04:33 drc (154 of 770 windows) and rtl had passed in the whole run,
and rtl had passed on its own (7 of 7 items). Not reported by then:
clocks, constrained, exceptions, sdc, routing, goals, and the verdict. The run
was left going; it was stopped before its end, and its remaining figures are
not in this record.

6. Causes Read After the Run
============================

Read on R12's databases, kept in its build folder, in the session after
the run.

**The four lvs shorts** were made by the final ECO's first round. The
router's checker (``drt::check_drc``), run in a fresh process on whole
databases with every wire ROUTED, gave:

==========================  =====================================================
Database                    Markers of the router's checker
==========================  =====================================================
after the fill stage        whole die: 720; 598 within one net (end of line,
                            spacing, width), 117 between two nets, 5 between a
                            net and a cell; no short
after round 1               boxes around the four pairs only: 8 Short and 2 Cut
                            Short markers between the 4 pairs of nets
after round 2 (final)       whole die: 730, the same 720 types and counts and
                            the 10 short markers
==========================  =====================================================

The 10 new markers are the four pairs of sign-off's lvs check. In each
pair one net was routed by round 1 and the other was held: the new
BUFx6f rebuffer27705 drives u_xts/net27704, whose M2 wire runs on the
track of held net u_ctr/_00017_ from x = 84.060 um, sharing its V2 at
(84.06, 145.75); u_hold/net27702 (from the new wire27703) has a pin patch
on the M2 of held u_xts/_00185_; net27707 (hold27708) lies on the M2 and
V2 of held gh_hf_data[125]; and u_ctr/net18369 (place18370, resized from
BUFx5 to BUFx6f) touches the M2 of the held clock net
u_ctr/g_window[10].u_gate.u_icg_leaf_3_net. The round's router ended at
0 violations (412 after its first iteration). Run in the same process
after it has loaded a design, the checker does not load the database
again: with a net's wires copied onto its neighbour's after a first
check, a second check found no marker, while a fresh process found 14
short markers on the same change (tests/cases/markers_bad.tcl). So the
final ECO's shorts were visible only to a checker loaded afresh. The
markers inside one net were left as they are: sign-off's drc check passes
on this layout.

**The 14 FF slew pins** are all A1 inputs of AO21 cells on one net,
u_xts/net15589 (BUFx10 place15590 driving 66 pins). With the flow's own
final extraction, read into a single FF corner, the worst pin reads
327.9 ps, as in sign-off's FF view. With the flow's two corners and the
extraction read once with no corner named, as the swap step and the
final ECO read it, the fast corner took the network as reduced with the
slow corner's pin loads: 14.4 to 15.1 fF of wire against 22.5 fF
extracted, and 288.3 ps at the same pin, under the limit with the
repair's 10% margin. Read with ``read_spef -corner`` into each corner,
the fast corner reads 22.5 fF and 327.9 ps, and all 14 pins appear over
the limit.

Both were changed in the flow (commits 9599530 and 852a6e6): the
router's checker runs after each final-ECO round in a process of its own
(flow/final_check_run.tcl) on boxes around the nets that the round
routed, the next round routes again the nets that its markers between
two objects name, and markers left after the last round stop the flow;
the swap step and the final ECO read the extraction into each corner.
