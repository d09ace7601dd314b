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

![Final layout, run R11 (make signoff of commit e9bcca9 to the final ECO's first round; fill and decap cells cover the core)](runs/r11_final.png)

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

The last release run is run R11 (record in runs/r11_release.rst): `make
signoff` on a clean clone of commit e9bcca9 with an empty build folder.
Synthesis to the end of the route stage took 1 h 29 min, and the first
round of the final ECO ended at 1 h 57 min with setup +4.3 ps, hold -1.8
ps and no slew pin on the flow's extraction. The second round stopped
the run: its net repair built a buffer tree from the incremental global
route and failed (RSZ-0074). Commit f01d5b7 sets the placement source
again before that repair; the finish stage on was then run again in the
same build folder, and the second round stopped again, this time in its
detailed route (DRT-1231, a pin far from every change without an access
point). So run R11's layout is the final ECO's first round, and **R11 is
not a clean release run**. The GDS was written from that database, and
the whole sign-off (with --record, figures in runs/signoff.csv), the rtl
check on its own and the project's checks were run on it by hand with
make signoff's commands.

Sign-off on run R11: **SIGNOFF FAIL**, 22 checks pass; failed: routing,
lvs, parasitics, slack; open: electrical.

* slack: setup **passes at +4.3 ps** at SS (R9: +0.7, R8: -47.6); hold
  fails at FF by 2.6 ps on 16 scan links between entries of the log unit
  (the capture clock arrives 40 ps after the launch clock there), whose
  cells are already the slowest flavour that the dont-use list allows;
* lvs, parasitics and routing fail on one net, cclk_trunk_0_net, open at
  the input of cclk_trunk_0_2, with two M6 minimum-area markers on it:
  the final ECO's detailed route rerouted this trunk net, which no
  change of the step touched, and reported no violation (R9's three M6
  markers lay on trunk nets too);
* electrical stays open under its row: 1 pin over 320 ps at FF
  (wire18993/A, 324.5 ps), none at SS or TT (R9: 6 at FF; R8: 81, 56,
  90);
* rtl passes, in the whole run and on its own (7 of 7 items; 17 of 62,122
  compare points on random cycles);
* the project's clock check **fails**: latest cclk arrival 360.2 ps and
  skew 95.9 ps at SS, skew 84.6 ps at FF (R9: 342.0 / 79.3 ps, pass); the
  cell check passes (hold buffers 3.5%, needed 0.5% at SS and 1.4% at FF;
  SLVT 12.6%; utilization 54.7%); scan shift and the four-state reset
  simulation pass, and every bad-input case fails its check.

Earlier layouts: run R8 (release run of commit 1dbbd13, runs/r8_release.rst)
ended in SIGNOFF FAIL with setup -47.6 ps; run R9 (runs/r9_final_eco.rst),
the final ECO run by hand on a copy of R8's database, passed slack (+0.7 /
+6.5 ps) and the clock check but left 14 nets without wires.

Open:

* A clean release run. The final ECO's second round cannot yet run
  through: with f01d5b7 its repairs pass, and its detailed route stopped
  on DRT-1231 (u_log/g_counter[5].counter_q[28]/SE) although pin access
  had found an access point for every pin and no changed cell lies within
  3 um of that flop; the cause is not known.
* The final ECO's detailed route changes nets that the step did not
  touch: on R11 it left cclk_trunk_0_net open, on R9 three M6 spacing
  markers on trunk nets. Untouched nets, the clock trunk first, need to be
  held in that route, and the step's wire check (rkb_require_wired) asks
  only whether a net has wires, not whether they reach every pin.
* Hold at FF on the log unit's scan links (-2.6 ps, 16 endpoints) and the
  cclk tree's late end (360.2 ps at u_pool/staged_block at SS, skew 95.9
  ps); on R9 both passed.
* Electrical (pending row): 1 pin over the limit at FF on R11.
* Release 1.0 is not made: the design is not signed off.

Weaknesses known and not yet removed: the route stage's ECO
(flow/route_post.tcl) makes its net repairs after its timing repairs in
the same order as the final ECO did, without setting the placement source
again; it did not fail in R10 or R11, but the same fault can stop it.
Each detailed route of an ECO takes 12 to 20 minutes however small the
change. Setup at SS rests on flavour swaps, and the egress line pointer's
RTL fix (registered copies per line) is not made. Placement does not
repeat between checkouts, because the checkout path is recorded in the
floorplan database. The flow's stages are redone by date (the flow's
own makefile), not by content: R11's second start needed the finish
stage's outputs removed by hand.

The table gives each target of the specification against the latest figure,
with the run and commit that produced it. Run R11's figures are from commit
e9bcca9 up to the final ECO's first round (run again from f01d5b7 with the
same result), on the machine's sign-off and the project's checks; run
R9's from R8's layout (commit 1dbbd13) with the final ECO of commit
d8f86f9.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line time, sustained 256-byte TLPs | 38 cclk cycles | 37.53 | bench test=workload, b142754 |
| Commit after the MAC beat | 150 cclk cycles | 148.6 | bench test=workload, b142754 |
| Discarded lines on the east port | none | 0 of 80 lines of 20 discarded TLPs | bench test=workload, b142754 |
| Key-store port waits | 0 | 0 | bench test=workload, 08d0f3a |
| cclk setup at SS, placed | within 5% (-44 ps) before the tree | -47.9 ps (open, 3.9 ps over); R8: -46.5 | run R11 placement |
| Setup at SS, routed, both modes | 0 ps | +4.3 ps at SS (pass; one clock trunk net open, see above); R9: +0.7 ps; R8: -47.6 ps | run R11 |
| Hold at SS / TT / FF, routed, func and shift | 0 ps | -2.6 ps at FF in both modes, 16 endpoints (fail); R9: +6.5 ps at FF (pass); R8: -6.4 ps | run R11 |
| cclk insertion / skew at SS | 350 ps / 80 ps | 360.2 / 95.9 ps (fail); FF 261.8 / 84.6 ps (fail on skew); R9: 342.0 / 79.3 ps (pass) | run R11, scripts/check_clock.tcl |
| Mesh port skew | 44.4 ps | 19.2 ps at SS, 16.3 at TT, 14.3 at FF (338 port registers) | run R11, signoff clocks |
| Clock-pin edge at TT | 60 ps | 48.1 ps | run R11, signoff clocks |
| Deliberate offsets | within 120 ps | none; every macro pin within the schedule's 40-ps band at SS and FF | run R11, scripts/check_clock.tcl |
| Hold buffers | 10% of std-cell area | 3.5% in all (8,705); needed 0.5% at SS, 1.4% at FF | run R11, scripts/check_cells.tcl |
| SLVT share | 32% of cells | 12.6% (15,982 of 126,694) | run R11, scripts/check_cells.tcl |
| Outline | 1.6:1 at 52%, at most 74,010 um2 | 1.600:1, 73,164 um2 | doc/plan.rst 11.1 |
| Utilization, final | -- | 54.7% with macros | run R11, scripts/check_cells.tcl |
| Signal layers | M1 to M7, M8/M9 power | routed on M2 to M7, 0 router violations; signoff drc passes (154 of 770 windows, and on two more draws, seeds 2 and 3); signoff routing fails: cclk_trunk_0_net open and 2 M6 minimum-area markers on it (R9: 14 open nets, 3 M6 spacing markers; R8: pass) | run R11 |
| RTL proof | every register | passes in the whole run and alone (7 of 7 items), not as a full proof: 17 of 62,122 compare points (u_ghash.z bits) rest on 20,000 random cycles; on R8's netlist it failed in every whole run and passed alone | runs R11 and R9, signoff rtl |
| Edge faults (electrical) | 320 ps | none at SS or TT; 1 pin over at FF (324.5 ps) (open, pending row; R9: 6 at FF; R8: 81 at SS, 56 at TT, 90 at FF) | run R11, signoff electrical |
| Static IR drop | 3% per rail | 1.23% on VDD (8.6 mV), 1.20% on VSS (8.4 mV), static, SRAM power estimated | run R11, signoff ir |
| Power | -- | 143.7 mW (TT, SRAM power estimated) | run R11, signoff power |
| Detailed routing memory | below the machine's 47 GB | 26.4 GB peak on 12 threads in the route stage, 26.0 GB in the final ECO (run R11); R8's route stage 26.6 GB on 8 | runs R11, R8 |
| Cell count | about 50,000 (estimate) | 114,384 synthesized cells (about 105,420 logic cells); 126,694 in the final layout without physical cells | run R11, signoff size and scripts/check_cells.tcl |
| Coverage | 90% lines and branches | 100% / 99.86% | signoff coverage, run R11 |
| Mutants | 85% / 70% | 29 of 30, 19 of 20 | signoff mutants, run R11 |
| CI time | about 20 minutes | 18 and 21 minutes alone; 20 and 25 beside ECO runs, 21 beside two drc runs | clean clones of e9bcca9, 0444561, d2d865d, d8f86f9 and 2ece9a1 |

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
