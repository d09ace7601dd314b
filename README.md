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

![Layout after the final ECO's first round, run R12 (make signoff of commit 659b59b; fill and decap cells cover the core)](runs/r12_final.png)

The specification is doc/plan.rst (design, floorplan, clocking, size) and
doc/interface.rst (ports, formats, registers, resets). doc/design_review.rst
lists each review case and the run that covers it; runs/ holds the run table
and a record of each run that decided something.

## Status

**Not signed off.** RTL freeze is declared at commit 08d0f3a: from there on,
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

Closed: the specification, reference model, protocol models, RTL, bench (16
runs, coverage 100% of lines and 99.86% of branches, mutants caught), the
constraints of both modes, the flow through placement, and the clock-domain
crossings.

The last release run is run R12 (record in runs/r12_release.rst): `make
signoff` on a clean clone of commit 659b59b with an empty build folder,
started at 00:19. Its flow ran without a stop from synthesis through the
route stage (1 h 23 min, 0 router violations), the finish stage and the
flavour swaps (setup -35.4 to +1.3 ps), and the final ECO's first round
ended at 03:17 with hold +5.1 ps, no slew pin and setup -0.8 ps at one
endpoint on the flow's extraction; its second round (1 cell, 2 nets)
**met** at 03:54: setup +5.2 ps, hold +5.1 ps, no slew pin, 3 h 35 min
after the start. That is
the first run in which the final ECO's detailed route held every
untouched net (trials E1 and E2, runs/e1_final_eco_trials.rst, on copies
of run R11's database: the fault that left a clock trunk net open in R11
and the DRT-1231 stop of its second round are gone) and checked that
each routed net reaches all its pins. **R12 has no sign-off verdict in
this commit**: make signoff's whole sign-off began at about 03:55 and had
reported 19 checks when this commit was made. **slack passes** (setup and
hold, both modes, every corner) and parasitics passes; **lvs fails on 4
shorts** (u_ctr/_00017_ to u_xts/net27704 and three more; the router
reported none, and the step that made them was not read); electrical
stays open under its row with 14 pins over 320 ps at FF (worst 327.9
ps); size, structure, design, bench, equiv, coverage, grid, crossings,
power, placement, gatesim, ir, mutants, macros and corners pass; by
04:33 drc and rtl (in the whole run and alone) passed too; clocks,
routing and four more had not reported.

The project's checks on R12's final layout (make signoff's own run; the
same figures on round 1's layout by hand): the clock check **passes** at
SS (latest 326.8 ps, skew 61.5 ps) and at FF (228.5 / 48.4 ps), every
macro within the schedule's band; the cell check passes (hold buffers
3.3%, needed 0.3% at SS and 1.2% at FF; SLVT 12.4%; utilization 54.7%);
scan shift and the four-state reset simulation pass; every bad-input
case fails its check.

The last whole sign-off is run R11's (commit e9bcca9 up to the final
ECO's first round, run again from f01d5b7): **SIGNOFF FAIL**, 22 checks
pass; failed: routing, lvs, parasitics (one clock trunk net left open by
the final ECO's route, the fault that the held nets remove), slack (hold
-2.6 ps at FF on log-unit scan links; setup +4.3 ps passes); open:
electrical (1 pin over 320 ps at FF, wire18993/A, 324.5 ps). rtl passes
in the whole run and on its own. R11's clock check failed (360.2 ps,
skew 95.9 ps at SS).

Earlier layouts: run R8 (release run of commit 1dbbd13, runs/r8_release.rst)
ended in SIGNOFF FAIL with setup -47.6 ps; run R9 (runs/r9_final_eco.rst),
the final ECO run by hand on a copy of R8's database, passed slack (+0.7 /
+6.5 ps) and the clock check but left 14 nets without wires.

Open:

* Sign-off of a clean release run: R12's sign-off had not ended when this
  commit was made, and lvs fails on it with 4 shorts that no route
  reported. make signoff needs about 4 h 30 min on this machine (flow 3
  h 35 min with two final-ECO rounds, sign-off about 55 min), close to
  six hours.
* Electrical (pending row): 1 pin over the limit at FF on R11, 14 on
  R12 (327.9 ps). The
  flow's single extraction reads that pin 24 ps under sign-off's FF
  view; splitting far loads at 92% of the limit (trial E2) made a new
  port fault and was not kept.
* The cclk tree's late end varies from run to run (R11: 360.2 ps, R12:
  326.8 ps at SS): the clock-tree stage's estimate does not follow the
  routed trunk on every branch. A late-end trim in the final ECO (trial
  E2) passed the clock check on R11's layout but needs a further round
  for setup and hold, and is not in the flow.
* Release 1.0 is not made: the design is not signed off.

Weaknesses known and not yet removed: the route stage's ECO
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
with the run and commit that produced it. Run R11's figures are from commit
e9bcca9 up to the final ECO's first round (run again from f01d5b7 with the
same result), on the machine's sign-off and the project's checks; run
R12's from commit 659b59b, on the project's checks on its first-round
layout (no sign-off figure yet); run R9's from R8's layout (commit
1dbbd13) with the final ECO of commit d8f86f9.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line time, sustained 256-byte TLPs | 38 cclk cycles | 37.53 | bench test=workload, b142754 |
| Commit after the MAC beat | 150 cclk cycles | 148.6 | bench test=workload, b142754 |
| Discarded lines on the east port | none | 0 of 80 lines of 20 discarded TLPs | bench test=workload, b142754 |
| Key-store port waits | 0 | 0 | bench test=workload, 08d0f3a |
| cclk setup at SS, placed | within 5% (-44 ps) before the tree | -47.9 ps (open, 3.9 ps over); R8: -46.5 | run R11 placement |
| Setup at SS, routed, both modes | 0 ps | R12: signoff slack passes (figure in build only, not read into this table); R11: +4.3 ps at SS (pass; one clock trunk net open, see above); R9: +0.7 ps | runs R12 and R11 |
| Hold at SS / TT / FF, routed, func and shift | 0 ps | R12: signoff slack passes (36 of 36 items); R11: -2.6 ps at FF in both modes, 16 endpoints (fail); R9: +6.5 ps at FF (pass) | runs R12 and R11 |
| cclk insertion / skew at SS | 350 ps / 80 ps | R12 (first round): 326.8 / 61.5 ps, FF 228.5 / 48.4 ps (pass); R11: 360.2 / 95.9 ps (fail), FF 261.8 / 84.6 ps; R9: 342.0 / 79.3 ps (pass) | runs R12 and R11, scripts/check_clock.tcl |
| Mesh port skew | 44.4 ps | 19.2 ps at SS, 16.3 at TT, 14.3 at FF (338 port registers) | run R11, signoff clocks |
| Clock-pin edge at TT | 60 ps | 48.1 ps | run R11, signoff clocks |
| Deliberate offsets | within 120 ps | none; every macro pin within the schedule's 40-ps band at SS and FF | run R11, scripts/check_clock.tcl |
| Hold buffers | 10% of std-cell area | R12 (first round): 3.3% in all (8,179); needed 0.3% at SS, 1.2% at FF; R11: 3.5%, 0.5% / 1.4% | runs R12 and R11, scripts/check_cells.tcl |
| SLVT share | 32% of cells | R12 (first round): 12.4% (15,691 of 126,146); R11: 12.6% | runs R12 and R11, scripts/check_cells.tcl |
| Outline | 1.6:1 at 52%, at most 74,010 um2 | 1.600:1, 73,164 um2 | doc/plan.rst 11.1 |
| Utilization, final | -- | 54.7% with macros | run R11, scripts/check_cells.tcl |
| Signal layers | M1 to M7, M8/M9 power | routed on M2 to M7, 0 router violations; signoff drc passes (154 of 770 windows, and on two more draws, seeds 2 and 3); signoff routing fails: cclk_trunk_0_net open and 2 M6 minimum-area markers on it (R9: 14 open nets, 3 M6 spacing markers; R8: pass) | run R11 |
| RTL proof | every register | passes in the whole run and alone (7 of 7 items), not as a full proof: 17 of 62,122 compare points (u_ghash.z bits) rest on 20,000 random cycles; on R8's netlist it failed in every whole run and passed alone | runs R11 and R9, signoff rtl |
| Edge faults (electrical) | 320 ps | none at SS or TT; 1 pin over at FF (324.5 ps) (open, pending row; R9: 6 at FF; R8: 81 at SS, 56 at TT, 90 at FF) | run R11, signoff electrical |
| Static IR drop | 3% per rail | 1.23% on VDD (8.6 mV), 1.20% on VSS (8.4 mV), static, SRAM power estimated | run R11, signoff ir |
| Power | -- | 143.7 mW (TT, SRAM power estimated) | run R11, signoff power |
| Detailed routing memory | below the machine's 47 GB | 26.2 GB peak on 12 threads in the route stage (run R12); final ECO 28.1 to 28.5 GB with every untouched net held (trials E1, E2); R11: 26.4 / 26.0 GB | runs R12, R11, trials E1 and E2 |
| Cell count | about 50,000 (estimate) | 114,384 synthesized cells (about 105,420 logic cells); 126,694 in the final layout without physical cells | run R11, signoff size and scripts/check_cells.tcl |
| Coverage | 90% lines and branches | 100% / 99.86% | signoff coverage, run R11 |
| Mutants | 85% / 70% | 29 of 30, 19 of 20 | signoff mutants, run R11 |
| CI time | about 20 minutes | 18 and 21 minutes alone; 20 and 25 beside ECO runs, 21 beside two drc runs, 26 beside release run R12 | clean clones of e9bcca9, 0444561, d2d865d, d8f86f9, 2ece9a1 and 659b59b |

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
