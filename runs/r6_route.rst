==============================================
Run R6: Synthesis to the Final Layout
==============================================

The first layout of a netlist synthesized with the canonicalize step (the
RTL of commit b142754, flow of commit 40ae108): leaf clusters within 20 um,
the cclk trunk rule at the width table's 0.16 um, and the ECO step on the
routed database (net repair, setup, hold in both modes). Synthesis and
placement ran on 6 threads, the clock tree and routing on 8, in a build
folder of its own that started empty.

1. Synthesis and Placement
==========================

Synthesis took 4 minutes, the canonicalize step 8 seconds. Global placement
converged in 403 iterations (6 minutes), as in run P10.

=============================  =================  =================
Item (slow corner, ideal       Run R6             Run P10 (R5)
clocks, placement parasitics)
=============================  =================  =================
cclk WNS / TNS                 -44.5 ps /         -72.5 ps /
                               -1.37 ns           -9.35 ns
Hold WNS, ideal clocks         -11.2 ps           -9.8 ps
=============================  =================  =================

The CI flow on commit 0444561, the same synthesis on the same settings,
read -43.8 ps.

2. Clock Tree
=============

The flow's own tree with leaves of at most 28 flops (20 behind a clock
gate) within 20 um, then net repair, setup repair and hold repair at both
corners on placement parasitics. The stage took 7 min 27 s.

=============================  =================  =================
Item                           Run R6             Run R5
=============================  =================  =================
Leaf drivers, cclk             1,866 (148 gates   1,200 (733
                               with 1,320         copies)
                               copies)
Trunk levels                   3                  3
Leaf balance                   1,757 BUFx2 on     1,408 BUFx2 on
                               1,041 leaf nets    793 leaf nets
Leaf means after balance       301.4 to 336.3 ps  335.4 to 380.2 ps
Setup / hold after repair      -1.2 ps / +8.2 ps  +1.3 ps / +8.0 ps
Hold buffers placed            3,097              --
cclk at SS (clock check,       nominal 320.1 ps,  352.7 ps (target)
placement parasitics)          latest 345.4 ps,
                               skew 43.5 ps
=============================  =================  =================

3. Global Route
===============

The trunk rule (0.16 um, spacing 0.072 um) on 11 cclk nets. Global routing
ended without overflow; the stage took 24 minutes with pin access and the
repairs.

====================  ==========  ==========  =========
Layer                 Resource    Demand      Usage
====================  ==========  ==========  =========
M2                    1,534,201   464,174     30.3%
M3                    1,975,222   682,817     34.6%
M4                    1,551,468   301,092     19.4%
M5                    1,767,560   296,033     16.7%
M6                    1,360,321   337,995     24.8%
M7                    1,379,764   45,240      3.3%
====================  ==========  ==========  =========

=============================  =================  =================
Item (global-route             Before repair      After repair
parasitics)
=============================  =================  =================
Setup WNS / TNS                -229.1 ps /        -1.5 ps /
                               -70.7 ns           -2.7 ps
Hold WNS / TNS                 -17.1 ps /         -17.1 ps /
                               -0.39 ns           -0.39 ns
=============================  =================  =================

Repair inserted 189 buffers on 118 nets with slew faults, resized 285
cells for the worst 124 of 1,246 failing endpoints (242 of them to a
faster flavour), and repaired the nets once more (one buffer). Run R5 ended
this stage at -16.4 ps.

The clock check on the same database:

=============================  =================  =================
Item (global-route             Run R6             Run R5
parasitics)
=============================  =================  =================
Nominal insertion, SS          278.7 ps           304.2 ps
Latest sink, SS                325.6 ps (flop)    352.8 ps (XB read
                                                  clock pin, fail)
Skew, SS                       69.0 ps            62.6 ps
Nominal / latest / skew, FF    177.0 / 213.7 /    197.0 / 232.7 /
                               49.5 ps            50.7 ps
Largest clock-pin edge, SS     66.6 ps (a KS      131.9 ps (a flop
                               macro pin)         on a 28-flop leaf)
Verdict                        pass at SS and FF  fail at SS
=============================  =================  =================

4. Detailed Route
=================

Detailed routing reached 0 violations in 5 rounds and 70 minutes on 8
threads (49,164 violations after round 0, 7,168 after round 1, 5,032 after
round 2, 178 after round 3), peak 22.3 GB, no antenna violation. Run R5
took 53 minutes; round 0 alone took 21 minutes here against 18.5.

5. The ECO Step on the Routed Database
======================================

flow/route_post.tcl wrote the routed database as 5_2_route_drt.odb, read
the functional constraints again (port budgets from the routed tree's mean
arrival), extracted the layout and, on those parasitics:

=============================  ==========================================
Step                           Result
=============================  ==========================================
Before the ECO                 setup -70.7 ps (TNS -4.61 ns, 194
                               endpoints, worst at a next-block gate
                               enable); hold -29.5 ps (TNS -1.27 ns)
Net repair                     42 slew faults (up to 392 ps at SS, on XTS
                               unit nets): 33 buffers, 2 resized
Setup repair, all endpoints    94 cells resized (82 to a faster flavour),
                               1 cloned: +0.5 ps
Hold repair, 10-ps margin      1,527 endpoints, 1,477 buffers: +10.0 ps
Shift-mode hold, scan inputs   7 endpoints, 8 buffers: +10.0 ps
Cells changed                  1,606 by name, none removed; 3,255 nets
                               lost their wires
=============================  ==========================================

The step then placed the changed cells with every other cell locked and
ran the detailed router again in the same process.

The step's earlier form counted changed cells by their Tcl handles. On run
R5's checkpoint, a test of this form in a new process counted 1,715
changed cells by name, in agreement with the repairs' own totals, so run
R5's 1,421 were real cells: its hold-repair table had counted by pass, and
its last line (40 buffers) was not the total. In that new process the
router treated every net as unrouted and had 4.2 million violations at
80% of round 0 (stopped), while in the route stage's own process round 0
ended at 25,036 violations in run R5 and 26,983 here. The cause of the
difference was not found; the step stays inside the route stage, where it
converges.

The router's second pass took 38 minutes (pin access 7 minutes, then
26,983 violations after round 0, 1,536 after round 1, 909 after round 2,
23 after round 3 and none after the stubborn-tile rounds), with a peak of
25.3 GB on 8 threads.

6. Finish, Project Checks and Partial Sign-off
==============================================

Fill, extraction and the GDS took 10 minutes. The project's checks on the
final database (extracted parasitics):

=============================  ==========================================
Check                          Run R6 (run R5)
=============================  ==========================================
cclk at SS                     nominal 286.0 ps, latest 338.4 ps (a
                               flop), skew 76.7 ps: pass (R5: 344.6 /
                               58.6 ps)
cclk at FF                     nominal 191.6 ps, latest 234.2 ps, skew
                               60.7 ps: pass (R5: 243.8 / 55.6 ps)
Macro groups                   every pin within 27.6 ps of nominal at SS
                               and 15.5 ps at FF: pass
Largest clock-pin edge, SS     65.3 ps at a KS macro clock pin (R5:
                               136.6 ps at a flop)
Hold buffers                   7,688, 3.4% of cell area; needed 525
                               (0.2%) at SS and 2,836 (1.2%) at FF: pass
SLVT share / utilization       12.5% / 54.7%: pass
Scan shift                     ten chains shifted through: pass
Bad-input tests                cells, clock and scan each fail their check
=============================  ==========================================

``signoff run --only slack,electrical,clocks,drc,rtl`` on this database
(its own --out), with run R5's pending list:

* slack: hold passes in both modes at SS, TT and FF (worst +2.0 ps);
  setup -14.1 ps at SS on 5 endpoints (TNS -21 ps), from the egress line
  pointer (u_egress/out_ptr[0] through eight buffers to line_block[0][16]).
* electrical: 89 pins over the 320-ps edge limit at SS (489.7 ps worst),
  26 at TT, 69 at FF (clock-gate SE pins in the egress, 350.3 ps). The
  worst sit behind buffers that the ECO step's net repair added
  (wire25666, wire25667, load_slew25651 and others are absent from the
  database before the step): it repaired on extracted parasitics for the
  existing nets but had no wire estimate for the nets that it created
  (EST-0027), so it sized those as if they had no wire.
* clocks: every item passes; the clock-pin edge at TT is within 60 ps.
* drc: no marker in the judged rules; the 0.16-um trunk rule left none.
* rtl: every register and macro input proved against the RTL.

The pending rows of hold, clocks, drc and rtl were removed, and the setup
and electrical rows rewritten with run R6's figures and causes.

7. Flavour Swaps after the Finish Stage
=======================================

flow/final_swap.tcl reads the functional constraints again and swaps
combinational LVT cells on the worst failing setup paths to their SLVT
twin, which has the same outline and pins, so that no wire moves; a swap
that would take the worst hold slack below 5 ps (or below the starting
figure, here 2.7 ps) is undone.

* First attempt, in the finish stage's closing hook (commit 5047987), in a
  work folder of its own (r6eco) from R6's filled database. Its first form
  walked path ends found before a swap after the swap and crashed in
  OpenSTA (signal 11 in PathExpanded::expand); with the cells collected
  before any swap, 29 cells were swapped, setup -14.1 -> +3.2 ps on the
  flow's extraction, hold unchanged at +2.7 ps. But the hook ran after the
  stage's extraction, which reorders the database's wires in memory: the
  DEF it wrote was 94 MB against 173 MB, the database 338 MB against 378
  MB, and the GDS stream warned of joined paths. That layout was set aside
  unused.
* The step now runs on its own after the finish stage (flow/flow.mk:
  flow/final_swap_run.tcl through the flow's run target, on 6_final.odb
  and 6_final.spef, with no extraction), then the GDS is streamed again
  (commit f678329). On R6's finish database: the same 29 cells, setup
  -14.1 -> +3.2 ps, hold +2.7 ps, DEF 173 MB, GDS 204.9 MB (22 bytes more
  than before, the longer cell names). This is run R6's final layout.

``signoff run --only slack`` on this layout (its own --out): setup +3.2 ps
at SS (sign-off's figure equals the flow's), hold +2.0 ps; every slack item
passes in both modes at every corner.


8. Whole Sign-off
=================

``signoff run signoff/rkb.toml -j 8 --record`` on the final layout (after the
swaps) was started and did not finish: the machine was shut down about 40
minutes into it, and its folder and log were lost with the build. Its
console had shown these checks before that: lock, size, structure, design,
bench, equiv, coverage, crossings, placement, lvs, parasitics, slack (36
of 36 items), corners, grid and power passed; electrical failed, under its
pending row. The others (macros, constrained, exceptions, clocks, sdc,
gatesim, ir, routing, mutants, drc, rtl, goals) had not reported. So run R6
has no verdict, and its IR-drop, power and size figures were not kept; the
release run repeats the whole sign-off on a new layout.

9. Next
=======

* Electrical: the ECO step's net repair must see a wire estimate for the
  nets that it creates. Since commit de3dba4 the step gives the nets of new
  and resized cells a placement estimate after the setup and hold repairs
  and repairs the nets again (10% slew margin, up to three rounds); the
  release run is its first run. The clock-gate SE pins in the egress at FF
  (350.3 ps) were not traced to their driver before the build was lost.
* Setup margin: the egress line pointer's fix in the RTL (registered
  copies per line), so that setup holds without the flavour swaps.
* Run time: the ECO step's second detailed route redoes pin access and
  every net (38 minutes); a route of the changed nets alone would take a
  fraction of that.
* Release: make signoff from a clean checkout with build/ empty.
