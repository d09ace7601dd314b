==============================================
Run R11: The Release Run, Stopped in the Final ECO
==============================================

``make signoff`` on a clean clone of commit e9bcca9 with an empty build
folder, started at 17:18 on an otherwise idle machine. It ran to the
second round of the final ECO, where it stopped (section 6). The finish
stage and the final ECO were then run again in the same build folder
from commit f01d5b7, which changes only flow/final_eco.tcl; that run
stopped in its second round too, on another fault. The layout of run R11
is the first round's, with its GDS written from it, and the sign-off and
the project's checks were run on it by hand, with the commands of make
signoff (section 8). So run R11 is **not a clean release run**: every
stage up to the route stage is make signoff's on an empty folder; the
finish stage, the flavour swaps and the final ECO's first round were run
twice, the second time from commit f01d5b7, with the same result.

Threads: synthesis and placement 6, clock tree 6, global and detailed
routing 12, as the flow sets them.

1. Synthesis and Placement
==========================

Synthesis took 3 min 2 s, placement 8 min 38 s (17:21 to 17:30).

=============================  =================  =================
Item (slow corner, ideal       Run R11            Run R8
clocks, placement parasitics)
=============================  =================  =================
cclk WNS / TNS                 -47.9 ps /         -46.5 ps /
                               -1.55 ns           -1.33 ns
Hold WNS, ideal clocks         -11.1 ps           -11.0 ps
SLVT share at placement        11.6% (13,101 of   --
                               112,844)
=============================  =================  =================

The placed cclk figure is 3.9 ps over the 5% bound (-44 ps); the
specification's bound is before the clock tree, and it stays open.

2. Clock Tree
=============

The stage took 4 min 52 s.

=============================  =================  =================
Item                           Run R11            Run R8
=============================  =================  =================
Leaf drivers, cclk             1,862 (148 gates   1,869 (148 gates
                               with 1,317         with 1,332
                               copies)            copies)
Trunk levels                   3                  3
Leaf balance                   1,992 BUFx2 (two   1,845 BUFx2
                               passes, 1,134 and
                               427 leaf nets)
Leaf means after balance       302.6 to 338.6 ps  301.7 to 336.7 ps
Setup / hold after repair      +0.4 ps / +7.6 ps  +0.1 ps / +6.3 ps
Hold buffers placed            6,522 (5,701       6,338 (5,511
                               endpoints)         endpoints)
=============================  =================  =================

3. Global Route
===============

No overflow after the router's extra iterations (total wire length
1,446,180 um); the stage took 11 min 26 s, its repair 4 min 31 s. On
global-route parasitics: setup -197.9 ps (TNS -43.8 ns) before repair,
-0.4 ps (TNS -0.4 ps) after; hold -32.5 ps before and -32.4 ps after (hold
is repaired in the route stage). Net repair inserted 100 buffers on 65
nets; setup repair of 1,242 failing endpoints inserted 29 buffers and
resized 458 cells (408 to a faster flavour).

4. Detailed Route and the Route Stage's ECO
===========================================

The first detailed route reached 0 violations after round 5 in 31 min 46
s on 12 threads (49,731 violations after round 0, 7,247, 5,102, 252, 10,
then none), peak 22.9 GB.

flow/route_post.tcl, with the placement estimate set under the
extraction (commit d2d865d), on extracted parasitics:

=============================  ==========================================
Step                           Result
=============================  ==========================================
Before the ECO                 setup -50.5 ps (TNS -3.17 ns); hold -30.2
                               ps (TNS -2.69 ns); slew faults up to
                               382.8 ps (u_pool/_1421_/A1)
Late clock buffers             3 of 9 above the latest sinks resized for
                               their routed load (cclk_trunk_1_5_5
                               BUFx8 to BUFx12f for 27.7 fF,
                               cclk_trunk_1_5 BUFx12f to BUFx16f for
                               43.0 fF, cclk_trunk_1_5_6 BUFx6f to
                               BUFx12f for 25.7 fF)
Net repair                     37 slew faults: 31 buffers; far-load
                               splits on 11 nets, then none over
Setup repair                   6 buffers, 35 cells resized (25 to a
                               faster flavour)
Hold repair, 10-ps margin      1,686 endpoints, 715 buffers
Shift-mode hold, scan inputs   8 endpoints, 21 buffers
Net repair rounds on           round 1: estimate on 4,126 nets, 97 slew
estimated changed nets         faults, 80 buffers, 2 resized; round 2:
(10% slew margin)              4,279 nets, no change
After the repairs (extracted,  setup -0.2 ps (TNS -0.3 ps); hold -15.5
changed nets estimated)        ps (TNS -40.9 ps)
Cells changed                  2,260 by name, none removed; 4,279 nets
                               lost their wires; no untouched net
                               without wires
=============================  ==========================================

Against run R8 (8,346 cells changed, 8,092 hold buffers) the step changed
a quarter of the cells: with the estimate model set, its net repair
buffered the nets that R8's could not (RSZ-0075 in R8), and hold came to
it at -30.2 ps with a 10-ps margin in place of R8's 15.

The second detailed route reached 0 violations after round 4 in 15 min 50
s (33,926, 2,163, 1,248, 11, none), peak 26.4 GB. The route stage took
59 min 22 s (R8: 2 h 48 min on 8 threads). The flow from synthesis to
the end of the route stage took 1 h 29 min (17:18 to 18:46).

5. Finish and Flavour Swaps
===========================

Fill, extraction and the final report took 6 minutes. The swap step began
at setup -27.7 ps and hold -8.6 ps on the flow's extraction, swapped 147
cells from LVT to SLVT (most of them in u_ctr) and ended at setup +0.6
ps, hold -8.6 ps. So the second detailed route cost about 27 ps of setup
against the ECO's estimate (R8: 45 ps).

6. Final ECO
============

Round 1 (flow/final_eco.tcl), on the swapped database and the finish
stage's extraction: no clock buffer needed a new size (11 above the
latest sinks, latest arrival 360.3 ps); net repair inserted 3 buffers on
27 slew faults, with no net left over after it; setup repair inserted 8
buffers; hold repair inserted 90 buffers on 89 endpoints, and the shift-mode
hold repair of the scan inputs 1 more. 105
cells changed, 206 nets routed again; the detailed route took 12 min 3 s,
peak 26.0 GB, with 0 violations at its end, and every signal net with
pins had wires after it. Routed and extracted: **setup +4.3 ps, hold -1.8
ps, 0 slew pins**: missed, so a second round began. The round took 21
minutes.

Round 2, first attempt (commit e9bcca9), at 19:15: the first net repair
saw 25 slew faults and needed no buffer, and hold repair found 59
endpoints (58 buffers); and the net repair after the
hold repair then stopped the step with RSZ-0074 ("Failed to build tree
from global routes for pin u_ctr/_14615_/Y and net u_ctr/_09074_: found
route to 1 pins, expected 2"). make signoff stopped there (19:18). In the
installed OpenROAD the resizer builds a net's buffer tree from the
incremental global route whenever its parasitics source is global or
detailed routing, and from a Steiner tree when it is placement. Two
copies of the same database (round 1's output) were run through the
step's repairs in a work folder of their own (RKB_ECO_DRY, the step's
script with a marker before that net repair): as committed, the repair
stopped with the same RSZ-0074 on the same net; with
``est::set_parasitics_src placement`` just before it, it went through
(25 slew faults seen, no buffer needed). Commit f01d5b7 sets the source
so in the step. Which earlier command of the step changes the source was
not found out; route_post.tcl has the same order of repairs and did not
stop in this run, and it is not changed.

Round 2, second attempt: the finish stage's outputs were removed in the
same build folder and make signoff was started again from commit
f01d5b7 (19:33). Fill, report, swaps and round 1 ran again and gave the
same results (147 cells swapped, setup -27.7 to +0.6 ps; 105 cells, setup
+4.3 ps, hold -1.8 ps). Round 2 changed 59 cells (58 hold buffers) and
the net repair after them went through; 118 nets lost their wires. Its
detailed route then stopped in its second optimization round with
DRT-1231 ("Pin u_log/g_counter[5].counter_q[28]$_SDFF_PP0_/SE does not
have access point"), although its pin access had found an access point
for every standard-cell pin (stdCellPinNoAp = 0). The cause is not known;
the SE net (net18746) is not among the nets that the round changed. The
round's repairs and placement were run again on a copy of round 1's
database, stopped before the route: none of the 59 changed cells lies
within 3 um of that flop; the hold buffers lie about 20 to 35 um away
(y = 57 to 76 um, the flop at 38 um). make signoff stopped at 20:34.

Round 1's database, extraction and netlist stayed in place (a failed
round writes nothing), and the GDS was written from them with the flow's
do-gds target (20:38).

Round 1's hold misses, read on its database with the flow's constraints
and its extraction (fast corner): 16 endpoints from -1.8 to -0.1 ps, all
scan links between entries of the log unit
(u_log/g_entry[4].entry_q[66] to the SI pin of
u_log/g_entry[2].entry_q[66], through hold21814, a BUFx2; the launch
clock arrives at 154.3 ps, the capture clock at 194.3 ps). Every cell on
those paths is LVT already, the slowest flavour that the dont-use list
allows, so no flavour swap can slow them; they need hold buffers, and so
a routed round.

7. The Project's Checks
=======================

Run on round 1's database with the make targets that make signoff calls
(RKB_CHECK_DEPS empty, so that none rebuilt the layout), one after the
other, beside the sign-off:

=============================  ==========================================
Check                          Run R11 (run R9)
=============================  ==========================================
cclk at SS                     latest 360.2 ps at
                               u_pool/staged_block[57], skew 95.9 ps
                               (latest arrivals 264.3 to 360.2 ps):
                               FAILS on both (limits 350 and 80 ps)
                               (R9: 342.0 / 79.3 ps, pass)
cclk at FF                     latest 261.8 ps, skew 84.6 ps: FAILS on
                               skew (R9: 238.5 / 61.3 ps)
Macro groups                   every macro pin within the schedule's
                               +-40 ps at SS and FF: pass
Hold buffers                   8,705, 3.5% of cell area; needed 1,246
                               (0.5%) at SS and 3,410 (1.4%) at FF: pass
                               (R9: 14,480, 5.7%)
SLVT share / utilization       12.6% (15,982 of 126,694) / 54.7%: pass
Scan shift                     ten chains shifted through: pass
Four-state reset simulation    pass
Bad-input tests                cells, clock, unwired, scan and
                               four-state each fail their check
=============================  ==========================================

The tree's late end is u_pool/staged_block: the route stage's ECO sized
three trunk buffers above the latest sinks for their routed load, but the
second detailed route and the final ECO left the latest arrival at 360.2
ps at SS, and the final ECO's round 1 found none of the 11 buffers above
the latest sinks under-sized by the tree's table. Why the late end moved
from R8's and R9's branch (cclk_trunk_1_5_4) to the pool's staged block
was not read in this session.

8. Whole Sign-off
=================

``signoff run signoff/rkb.toml -j 10 --record --out build/signoff/whole``
(make signoff's whole run, with --record added, so that runs/signoff.csv
holds its figures), ``signoff run signoff/rkb.toml --only rtl -j 2 --out
build/signoff/rtl`` beside it, 20:42 to 21:35:

* Verdict: **SIGNOFF FAIL**, 22 passed; failed: routing, lvs,
  parasitics, slack; open: electrical.
* slack FAILS on hold only: -2.6 ps at FF in both modes, 16 of 42,358
  endpoints (-21.3 ps in all), worst
  u_log/g_entry[9].entry_q[66] to the SI pin of
  u_log/g_entry[12].entry_q[66], the log unit's scan links of section 6.
  Setup passes: **+4.3 ps at SS** (R9: +0.7).
* lvs, parasitics and routing FAIL on one net, cclk_trunk_0_net: the
  pin of cclk_trunk_0_2/A on M1 (31.347, 53.650 um) is not reached from
  cclk_trunk_0_0/A, so the net is open, and its parasitics are partial at
  every corner; routing also finds two M6 minimum-area markers on the
  same net (33.372 and 33.660, 39.888 um). The router reported 0
  violations. Read on the databases: the buffer did not move between the
  fill stage's database and the final one, but the net's wire did
  change, so the final ECO's detailed route (round 1) rerouted a clock
  trunk net that no change of the round touched, as R9's first round
  did (R9's three M6 spacing markers lay on cclk trunk nets too).
* electrical is open under its row: 1 pin over the limit at FF in both
  modes (wire18993/A, 324.5 ps against 320), none at SS (worst 316.0 ps)
  or TT (307.7 ps); no capacitance fault. The row now carries R11's
  figure, its best of six attempts.
* drc was also run with seeds 2 and 3 (``signoff run --only drc --seed
  N -j 2``, each on another 154 of the 770 windows, 21:38 to 22:25): both
  pass with no judged marker (98,593 and 97,118 markers in the 19 and 18
  rules that stock blocks break too, not judged).
* rtl passes in the whole run (7 of 7 items, 2,067 s) and on its own (7
  of 7); 17 of 62,122 compare points rest on random cycles (bits of
  u_ghash.z), as in R9.
* Pass: size, structure, design, bench, placement, equiv, coverage,
  crossings, mutants (29 of 30, 19 of 20), corners, grid, gatesim,
  power (143.7 mW at TT), drc (0 judged markers on 154 of 770 windows),
  ir (1.23% on VDD, 8.6 mV; 1.20% on VSS, 8.4 mV), macros, constrained,
  clocks (mesh port skew 19.2 ps at SS, 16.3 at TT, 14.3 at FF;
  clock-pin edge at TT 48.1 ps), exceptions, sdc, goals.

9. Against Runs R9 and R8
=========================

=============================  ===========  ===========  ===========
Item (sign-off unless named)   Run R11      Run R9       Run R8
=============================  ===========  ===========  ===========
Setup at SS                    +4.3 ps      +0.7 ps      -47.6 ps
Hold at FF                     -2.6 ps      +6.5 ps      -6.4 ps
                               (16 ep.)                  (1 ep.)
Edge faults SS / TT / FF       0 / 0 / 1    0 / 0 / 6    81 / 56 / 90
Open or unrouted nets          1 (clock     14           0
                               trunk)
cclk latest / skew at SS       360.2 /      342.0 /      347.6 /
(own check)                    95.9 ps      79.3 ps      85.7 ps
Hold buffers (own check)       8,705        14,480       14,471
Cell area                      17,964 um2   18,382 um2   18,371 um2
Power at TT                    143.7 mW     143.6 mW     143.6 mW
Time to the final layout       1 h 57 min   --           4 h 6 min
                               (to the
                               first
                               round's
                               end)
=============================  ===========  ===========  ===========

10. What the Run Decided
========================

* The route stage with the estimate model set under its extraction and
  12 router threads takes an hour and leaves the final ECO little to do
  (105 cells in its first round), and the flow to the first round's
  routed result took 1 h 57 min (17:18 to 19:15); with the sign-off's 53
  minutes, a whole make signoff fits inside a session's landing time when
  nothing stops it.
* The final ECO's second round cannot run as it stands: its net repair
  needed the placement source set again (commit f01d5b7), and its
  detailed route then stopped on DRT-1231 at a pin far from every change.
* The final ECO's detailed route reroutes nets that no change touched,
  clock trunk nets among them, and can leave them open or with
  minimum-area and spacing markers that it does not report (R9 and
  R11). The trunk nets need to be held as they are in that route, and
  the step's own wire check (rkb_require_wired) only asks whether a net
  has wires, not whether they reach every pin.
* The hold misses that round 1 leaves (log unit scan links, 40 ps of
  clock skew between entries) are a clock-tree matter as much as a
  repair one: the log unit's gated leaves arrive early.
