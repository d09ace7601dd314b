# Sepiolite-RKB

Sepiolite-RKB is one slice of the trusted-I/O rekeying bridge of a
confidential-computing root complex. It takes link-encrypted posted writes
from the root port on lclk, authenticates and decrypts each TLP with
AES-256-GCM under its IDE stream's key, checks that the requester's trust
domain owns the target 4-KB page, holds the plaintext until the tag verifies,
and re-encrypts every committed 64-byte line with AES-128-XTS under the
domain's key before writing it to the mesh stop on cclk. It is a flat ASAP7
block with 19 SRAM macros and three AES round engines (ENGINES = 3) at
1.125 GHz, built from SystemVerilog with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Final layout of run R15, release 1.0 (make signoff of commit fb90082, after the final ECO's fourth round; fill and decap cells cover the core)](runs/r15_final.png)

The specification is doc/plan.rst (design, floorplan, clocking, size) and
doc/interface.rst (ports, formats, registers, resets). doc/design_review.rst
lists each review case and the run that covers it; runs/ holds the run table
and a record of each run that decided something.

## Status

**Signed off: release 1.0 is commit fb90082.** Run R15 (record in
runs/r15_release.rst) is `make signoff` on a clean clone of fb90082 with
an empty build folder, started at 00:40: the flow ran without a stop in
3 h 52 min (the final ECO's rounds 1 and 2 stopped on the router's
DRT-1231 and were retried by the flow; round 3 met, round 4 cleared the
checker's one marker), and its whole sign-off ended in **SIGNOFF PASS**
(27 checks pass; setup +5.9 ps at SS, hold +2.0 ps at FF, cclk port skew
15.2 ps, clock-pin slew 47.4 ps at TT, IR drop 1.23% VDD and 2.24% VSS,
power 143.4 mW). The rtl check run on its own passes, and every project
check passes: the clock check (SS latest 324.3 ps, skew 57.7 ps; FF
222.3 / 44.9 ps), the cell check (hold buffers 3.2%, needed 0.2% at SS
and 1.3% at FF; SLVT 12.5%; utilization 54.8%), scan shift, the
four-state reset simulation and every bad-input case. The figures in
the table below marked R15 are this run's. The hand-off views were built
from R15's layout, read back and run through their bad cases (the model
comparison puts 234 figures within 0.5 ps at SS and at FF).
Everything from "The last release run is run R14" on describes the runs
before the release.

RTL freeze is declared at commit 08d0f3a: from there on,
an RTL change needs a reason from a report, a review or a failing test. The
frozen netlist's size and outline are in doc/plan.rst, section 11.1. Changes
since the freeze, each with its reason:

* The stream unit registers a set load's decoded index before it clears the
  set's count, and the report stage takes the commit bit from the stream
  unit's decision register. Reason: run R2's global-route timing (section 4
  of its record), where the count-gate enables arrived about 900 ps after the
  key unit's index register launched them and the report stage's commit
  register, placed beside the storage, ended the tag compare across the core.
* The hold unit no longer aborts a record that is decided in the same edge
  as an abort. Reason: the bench run reset_min with seed 2, in which the
  lclk and hclk reset raised the abort in the cycle of a commit decision;
  the record was then both committed and aborted, the counter unit abandoned
  its decryption and the XTS unit waited for its last line for ever, so 18
  committed lines never left. The run is now one of the bench's runs.
* The stream unit treats its head as aborted in the first cycle of an lclk
  link abort. Reason: bench test lclk_reset_decide, in which an lclk reset
  about 43 ns after a MAC beat let the head be decided as a commit while
  the hold unit aborted its record, so the west and east ports stopped.
* The hold unit's room flag comes from the present record count and hold
  pointers, not from a register of them. Reason: bench test record_limit,
  in which a TLP that skipped GHASH took the 16th record and one more token
  was granted, so a live record was overwritten and 8 committed lines
  never left.
* The insecure flag is set only by a logged TAG_FAIL decision. Reason:
  bench test lclk_reset_insecure, in which an lclk reset after a bad MAC
  beat marked the stream insecure with no log entry or count.
* The settle count before a decision restarts only for a load of the
  head's set or an enable of its stream. Reason: bench test
  commit_latency, in which spare-set loads raised the commit latency to
  150.9 to 152.0 cclk cycles.
* cclk returns a receipt toggle for each register request, and the AHB
  slave sends again a request that cclk did not take before a cclk reset.
  Reason: bench test ahb_cclk_reset, in which a write about 8 ns after
  cclk_rst_n fell ended with OKAY and no effect.
* STATUS.tc_busy reads 1 during the table-cache sweep. Reason: bench test
  status_sweep (STATUS read 0 during the sweep).
* Held read data and held request data are cleared by a reset only with
  their toggle's source, once the partner has dropped its link
  acknowledge. Reason: a cclk reset could clear the read data while hclk
  took it, so the crossing's waiver reason did not hold (crossing check).

Closed: the specification, reference model, protocol models, RTL, bench (16
runs, coverage 100% of lines and 99.86% of branches, mutants caught), the
constraints of both modes, the flow through placement, and the clock-domain
crossings.

The last release run is run R14 (record in runs/r14_release.rst): `make
signoff` on a clean clone of commit 4e6b0fb with an empty build folder,
started at 18:18. Synthesis to the route stage ran without a stop (route
stage 1 h 25 min, 0 router violations, every routed net connected; 82
flavour swaps, setup -48.8 to -28.6 ps), but **the final ECO's first
round stopped** in its detailed route on the router's DRT-1231 at the SE
pin of an unchanged flop, u_ctr/g_window[4].entry_q[101], whose net was
held and lies 25.7 um from the nearest change (2 h 43 min after the
start). The run has no final layout and no verdict. The pin's one access
point lies 3 nm from where the router's first-iteration workers meet,
and the pin reaches 32 nm past it; run R11's round 2 stopped the same
way. Commit 550c3e6 retries such a round: the flow names the pin
(scripts/stopped_pin.sh) and the next round routes that pin's net again
with the changed nets. Trial E5 ran that commit's rounds on R14's
swapped database (not a clean run): round 2 routed through, rounds 3 and 4
cleared the checker's markers and met (setup +5.3 ps, hold +5.0 ps), and
its whole sign-off ended in **SIGNOFF PASS** (28 checks; setup +5.3 ps at
SS, hold +1.5 ps at FF). On that layout **the project's clock check
fails** at SS: latest cclk 350.1 ps (limit 350) and skew 82.5 ps (limit
80); record in runs/r14_release.rst, section 4.

The release run before it is run R13 (record in runs/r13_release.rst): `make
signoff` on a clean clone of commit 852a6e6 with an empty build folder,
started at 05:32. Its flow ran without a stop: route stage 1 h 30 min
(0 router violations, every routed and trunk net connected), 139 flavour
swaps (setup -43.7 to +5.0 ps), and the final ECO's round 1 **met**
(setup +5.0 ps, hold +7.5 ps, no slew pin at either corner), after which
the router's checker, run in a process of its own, found one short
between a new net and a held clock net; round 2 routed those two nets
again, met with the same figures and left no marker. The flow ended at
09:44, 4 h 12 min after the start. Two causes found on run R12's
databases are fixed in that commit (runs/r12_release.rst, section 6):
R12's four lvs shorts were made by its final ECO's route beside held
nets and were visible only to the router's checker loaded afresh, and
its 14 FF slew pins were hidden from the flow by one extraction read
for both corners.

**R13's sign-off: SIGNOFF FAIL**, 25 checks pass; failed: **routing**
(4 M6 spacing faults between cclk trunk nets, cclk_half_0_net and
cclk_trunk_4_net, and u_xts/_02084_ near (168, 173) um; cause and fix
in trial E4 below) and electrical (its pending row only, see below).
Reported before the verdict:
**lvs passes** (R12: 4 shorts), **slack passes** (36 of 36 items: setup
and hold, both modes, every corner), parasitics passes, and
**electrical passes every limit** (largest slew 318.7 ps at SS and 318.0
ps at FF against 320 ps) but fails on one item: the pending row for
electrical covers nothing any more and must be removed. This commit
removes it; the run read the row as it was in 852a6e6. size, structure,
design, bench, placement, equiv, coverage, grid, corners, crossings,
power, gatesim, mutants and **drc** pass.

**Trial E4** (record in runs/e4_wide_patches.rst) found the cause of
R13's routing faults: R13's final-ECO round 1 routed u_xts/_02084_ on
M6 at 0.032 um from a 0.16-um wire of cclk_trunk_4_net (the trunk rule),
held as FIXED, where the layer's spacing table asks 0.072 um. The router
reported no violation, and its checker sees none on the database as it
is; it sees them when the wide segments are also drawn as patches of
their full width. Commit ccb9645 draws those patches before each
final-ECO round's route and before its check, which now runs along every
wide segment each round. On R13's build, one more round of ccb9645
(round 3) routed that net again (the router saw and cleared the 4
violations), met (setup +5.0 ps, hold +7.4 ps, no slew pin), and its
check left no marker. The whole sign-off of that layout ended in
**SIGNOFF PASS** (28 checks pass; lock not applicable, as the build
folder has no locked limits beside it): routing, lvs, slack (setup +5.0
ps at SS, hold +3.5 ps at FF), electrical, clocks, drc, rtl, ir and the
rest (runs/e4_signoff.txt). **This is not the release:** the layout is
R13's clean run plus one round of a later commit run by hand in the same
folder, not make signoff of a clean checkout.

The project's checks on R13's final layout (make signoff's own run): the
clock check **passes** at SS (latest 319.3 ps, skew 50.7 ps) and at FF
(219.7 / 39.5 ps), every macro within the schedule's band; the cell
check passes (hold buffers 3.2%, needed 0.2% at SS and 1.1% at FF; SLVT
12.5%; utilization 54.8%); scan shift passes; the cells, clock, unwired
and open bad cases fail their checks as they should. **The markers bad
case failed** in that run, through a fault of the test itself (its two
checks ran in one process, where the router's checker keeps the design
that it first loaded); the test now runs each check in a process of its
own, and on R13's final database it passes (24 short markers after the
change, none before). The four-state reset simulation passes, and the
scan and four-state bad cases fail their checks as they should. The rtl
check run on its own passes (7 of 7 items).

The last whole sign-off with a verdict is run R11's (commit e9bcca9 up
to the final ECO's first round, run again from f01d5b7): **SIGNOFF
FAIL**, 22 checks pass; failed: routing, lvs, parasitics, slack; open:
electrical. Run R12 (commit 659b59b, runs/r12_release.rst) reached a
met final ECO but its sign-off was stopped before its verdict, with lvs
failing on 4 shorts.

Earlier layouts: run R8 (release run of commit 1dbbd13, runs/r8_release.rst)
ended in SIGNOFF FAIL with setup -47.6 ps; run R9 (runs/r9_final_eco.rst),
the final ECO run by hand on a copy of R8's database, passed slack (+0.7 /
+6.5 ps) and the clock check but left 14 nets without wires.

Open:

* The cause of the router's DRT-1231 stops in the final ECO (runs R11,
  R14 and R15, each at the SE pin of a scan flop on a held scan-enable
  net) is not removed: the flow retries the round with the pin's net
  routed again (two retries, 31 minutes, in R15).
* The cclk tree's late end varies from run to run (R11: 360.2 ps, R12:
  326.8 ps, R13: 319.3 ps, R14: 350.1 ps (fails the clock check), R15:
  324.3 ps at SS). Release 1.0 passes, but a rebuild may not.

Weaknesses known and not yet removed: the router and its checker do
not hold a neighbour to the spacing table beside a wide wire of the
trunk rule as the database encodes it (run R13, trial E4); the final
ECO draws those wires also as patches before its route and its check,
but the route stage's routes are not so drawn, and a fault that they
make is found only by the check after the final ECO's first round.
The final ECO's detailed route,
with every untouched net held as FIXED, can leave shorts against held
wires that its router does not report (R12: four, R13: one); the
router's checker after each round finds them and the next round routes
them again, at about 45 minutes a round. The route stage's ECO still
reads its extraction once for both corners, so its fast-corner repairs
see too little wire load (the final ECO's own repairs read each corner).
The route stage's ECO
(flow/route_post.tcl) makes its net repairs after its timing repairs in
the same order as the final ECO did, without setting the placement source
again; it did not fail in R10, R11 or R12, but the same fault can stop
it. Its second detailed route is a full route of its changed nets with
every other net free to move (now checked for opens afterwards). Each
detailed route of an ECO takes about 20 minutes however small the change
(R12's second round: 1 cell, 2 nets). Setup at SS rests on flavour
swaps, and the egress line pointer's RTL fix (registered copies per
line) is not made. Placement does not repeat between checkouts, because
the checkout path is recorded in the floorplan database. The flow's
stages are redone by date (the flow's own makefile), not by content.

The table gives each target of the specification against the latest figure,
with the run and commit that produced it. Rows that name R15 are release
1.0's figures (make signoff of a clean clone of fb90082). Trial E4's figures are from
R13's build (commit 852a6e6) with one more final-ECO round of commit
ccb9645 and its whole sign-off (not a clean run). Run R13's figures are from
commit 852a6e6 (make signoff of a clean clone; SIGNOFF FAIL on routing),
run R12's from 659b59b, run R11's from e9bcca9 up to the final ECO's
first round (run again from f01d5b7); rows that name only R11 were not
read again on R12 or R13.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line time, sustained 256-byte TLPs | 38 cclk cycles | 37.53 | bench test=workload, b142754 |
| Commit after the MAC beat | 150 cclk cycles | 148.6 | bench test=workload, b142754 |
| Discarded lines on the east port | none | 0 of 80 lines of 20 discarded TLPs | bench test=workload, b142754 |
| Key-store port waits | 0 | 0 | bench test=workload, 08d0f3a |
| cclk setup at SS, placed | within 5% (-44 ps) before the tree | -47.9 ps (open, 3.9 ps over); R8: -46.5 | run R11 placement |
| Setup at SS, routed, both modes | 0 ps | R15: signoff slack passes (36 of 36), +5.9 ps at SS, shift +527.3 ps | run R15, release 1.0 (fb90082) |
| Hold at SS / TT / FF, routed, func and shift | 0 ps | R15: +22.0 / +9.8 / +2.0 ps (func), shift +2.0 ps at FF | run R15, signoff slack |
| cclk insertion / skew at SS | 350 ps / 80 ps | R15: 324.3 / 57.7 ps, FF 222.3 / 44.9 ps (pass); R14: 350.1 / 82.5 ps (fail); R13: 319.3 / 50.7 ps | runs R15, R14 and R13, scripts/check_clock.tcl |
| Mesh port skew | 44.4 ps | R15: 15.2 ps at SS, 12.6 at TT, 11.3 at FF (338 port registers) | run R15, signoff clocks |
| Clock-pin edge at TT | 60 ps | R15: 47.4 ps | run R15, signoff clocks |
| Deliberate offsets | within 120 ps | none; every macro pin within the schedule's 40-ps band at SS and FF | run R11, scripts/check_clock.tcl |
| Hold buffers | 10% of std-cell area | R15: 3.2% in all (7,950); needed 0.2% at SS, 1.3% at FF | run R15, scripts/check_cells.tcl |
| SLVT share | 32% of cells | R15: 12.5% (15,714 of 126,151) | run R15, scripts/check_cells.tcl |
| Outline | 1.6:1 at 52%, at most 74,010 um2 | 1.600:1, 73,164 um2 | doc/plan.rst 11.1 |
| Utilization, final | -- | R15: 54.8% with macros | run R15, scripts/check_cells.tcl |
| Signal layers | M1 to M7, M8/M9 power | R15: signoff routing, lvs and drc pass | run R15 |
| RTL proof | every register | passes in the whole run and alone (7 of 7 items), not as a full proof: 17 of 62,122 compare points (u_ghash.z bits) rest on 20,000 random cycles; on R8's netlist it failed in every whole run and passed alone | runs R11 and R9, signoff rtl |
| Edge faults (electrical) | 320 ps | R15: signoff electrical passes (largest 315.7 ps at SS, 298.5 ps at FF) | run R15, signoff electrical |
| Static IR drop | 3% per rail | R15: 1.23% on VDD (8.6 mV), 2.24% on VSS (15.7 mV), static, SRAM power estimated | run R15, signoff ir |
| Power | -- | R15: 143.4 mW (TT, SRAM power estimated) | run R15, signoff power |
| Detailed routing memory | below the machine's 47 GB | R15: route stage 22.8 and 26.2 GB, final ECO 29.0 GB, on 12 threads | run R15 |
| Cell count | about 50,000 (estimate) | 114,384 synthesized cells (about 105,420 logic cells); 126,694 in the final layout without physical cells | run R11, signoff size and scripts/check_cells.tcl |
| Coverage | 90% lines and branches | 100% / 99.86% | signoff coverage, run R11 |
| Mutants | 85% / 70% | 29 of 30, 19 of 20 | signoff mutants, run R11 |
| CI time | about 20 minutes | 18 and 21 minutes alone; 20 and 25 beside ECO runs, 26 beside release run R12, 28 beside release run R13's route stage, 26 beside trial E4 | clean clones of e9bcca9, 0444561, d2d865d, d8f86f9, 659b59b, 852a6e6 and ccb9645 |

## Test

    make ci

This runs the reference model's selftest, `signoff run --only
lock,design,bench,mutants,coverage`, the bench's discarded-line case, the
four-state reset simulation with its bad-input case, the flow through
placement, `signoff run --early` on the placed database, and the floorplan
check with its bad-input case, three at a time. It took 21 minutes on a clean
clone of commit 0444561 (CI's setting, empty HOME), and 20 minutes on one of
commit d2d865d beside an ECO run; one after the other the parts took about
45. `make model` runs the two
Murphi models, `make signoff` builds the final layout (through the final
ECO) and runs the project's own checks beside the whole sign-off and the
rtl check on its own, and `make views` writes the hand-off views
from the final layout, which `make views-check` reads back (all outside CI).

## Tools

`signoff`, the sign-off command installed on the machine, is required; only
its SIGNOFF PASS counts as signed off. The flow also needs
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3. `make model` needs the Debian package rumur and a C compiler.
