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

![Final layout, run R9 (run R8 of commit 1dbbd13 with the final ECO of commit d8f86f9; fill and decap cells cover the core)](runs/r9_final.png)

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

The last release run is run R8: `make signoff` on a clean clone of commit
1dbbd13 (RTL of b142754) with an empty build folder, run to its end in
5 h 46 min; record in runs/r8_release.rst. It ended in **SIGNOFF FAIL**
(setup -47.6 ps at SS, hold -6.4 ps at FF, rtl failing, electrical open
with 81 pins over the edge limit at SS) and the project's clock check
failed at SS on skew (85.7 ps against 80).

The latest layout is run R9 (record in runs/r9_final_eco.rst): the final
ECO step (flow/final_eco.tcl as committed in d8f86f9, with the supply
connection that commit 152f47a adds run by hand) in two rounds on a copy
of run R8's final database, so **not a clean run**: everything up to R8's
flavour swaps is R8's. The step reads R8's causes: the route stage's ECO
had buffered no net from an extraction read without an estimate model
(RSZ-0075), which left the clock-gate copies' enable on the worst setup
path with a 109-ps wire, and two trunk buffers above the latest clock
sinks drove more routed load than the tree's table allows for them. It
sizes those clock buffers for their routed load, repairs nets on a
placement estimate under the extraction, splits the far loads of nets
left over the slew limit, repairs setup and hold, places and routes only
the changed cells and their nets, and repeats while the routed result
misses.

On run R9's layout, timed by sign-off (`signoff run --record`, figures in
runs/signoff.csv):

* slack **passes**: setup +0.7 ps at SS in the functional mode (R8:
  -47.6), hold +6.5 ps at FF in both modes (R8: -6.4);
* electrical: SS and TT have no pin over the edge limit (R8: 81 and 56);
  6 pins at FF, 324.7 ps at the worst (u_stream/_20219_/B) against 320
  (R8: 90, 363.9 ps), so it stays open under its row;
* the project's clock check **passes** at SS (insertion 342.0 ps, skew
  79.3 ps against 80) and at FF (238.5 / 61.3 ps), and the cell check
  passes (hold buffers 5.7%, needed 0.4% at SS and 1.7% at FF; SLVT
  12.0%; utilization 55.3%); the scan shift passes;
* lvs and parasitics **fail** on 14 nets that have no wires: the step's
  first round created them before it started the incremental global
  route, so they got no guide, and the detailed route left them unrouted
  without a violation. The step now starts that route before any change
  and stops on any net left without wires (commits a516bf1 and d2d4e1d);
  two further rounds on R9's database could not get those 14 nets routed,
  so R9 keeps them, and their timing rests on no wire;
* rtl passes, in the whole run and run on its own (7 of 7 items, 17
  compare points on random cycles);

The whole sign-off on R9 (recorded, figures in runs/signoff.csv) ends in
**SIGNOFF FAIL**: 24 checks pass; lvs, parasitics and routing fail on the
14 unrouted nets, and routing also on 3 metal-spacing markers on M6
between two cclk trunk nets (cclk_half_0_net, cclk_trunk_2_net) and data
nets of u_ctr, which the detailed router had not reported; electrical is
open under its row. R8's routing check had passed.


Open:

* A clean run of the present flow. No layout has yet come from `make
  signoff` with the final ECO and the route stage's new ECO in it. Run
  R10 ran the route stage alone from R8's global route: with the estimate
  model under the extraction its ECO reached setup +0.4 ps and hold
  +8.6 ps before its second route with 202 hold buffers (R8: -26.5 /
  -9.7 ps with 8,133); it was stopped in that route for want of memory
  beside the final ECO, so its routed result is not known.
* Setup and hold on a clean layout: they pass on R9 (+0.7 ps at SS, +6.5
  ps at FF), a layout with 14 unrouted nets, and the setup margin is
  under a picosecond.
* Electrical (pending row): 6 pins over the 320-ps limit at FF on R9
  (324.7 ps), none at SS or TT.
* RTL proof: on run R8's netlist the rtl check failed in every whole run
  (three runs, one with patience 12 in place of 4: 1,157 to 1,159
  registers unmatched or differing) and passed when run on its own on the
  same files; on run R9's netlist it passed both ways (7 of 7 items, 17
  compare points on random cycles). Why the verdict on R8's netlist
  depended on the way of running it is not known. make signoff runs the
  check on its own beside the whole run too, and fails unless both pass.
* Routing on R9: besides the 14 open nets, 3 M6 spacing markers where
  cclk trunk nets pass u_ctr data nets; the final ECO's first round
  rerouted the trunk nets of its two resized clock buffers, and the
  detailed router reported none of the three.
* Release 1.0 is not made: the design is not signed off.

Weaknesses known and not yet removed: R9 is not a clean run and carries
14 unrouted nets; the final ECO cannot route a net that an earlier step
left without wires (it stops on one, FLW-985); each detailed route of an
ECO takes about 20 minutes however small the change (pin access over the
whole block, then a first pass over all of it), and a change to a clock
trunk moved setup by 13 ps in R9's first round; make signoff's time is
estimated, not measured, at about 5 h for the present flow on an idle
machine (R8 took 5 h 46 min with the router on 8 threads and the checks
after the sign-off; the router now runs on 12 threads and the sign-off
beside the checks), close to a session's 6-h landing limit; setup at SS
rests on flavour swaps, and the egress line pointer's RTL fix (registered
copies per line) is not made; placement does not repeat between
checkouts, because the checkout path is recorded in the floorplan
database; doc/integration.rst still gives run R6's clock figures, named
as R6's.

The table gives each target of the specification against the latest figure,
with the run and commit that produced it. Run R8's figures are from commit
1dbbd13 (flow and RTL); run R9's from R8's layout with the final ECO of
commit d8f86f9, on the machine's sign-off and the project's checks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line time, sustained 256-byte TLPs | 38 cclk cycles | 37.53 | bench test=workload, b142754 |
| Commit after the MAC beat | 150 cclk cycles | 148.6 | bench test=workload, b142754 |
| Discarded lines on the east port | none | 0 of 80 lines of 20 discarded TLPs | bench test=workload, b142754 |
| Key-store port waits | 0 | 0 | bench test=workload, 08d0f3a |
| cclk setup at SS, placed | within 5% (-44 ps) before the tree | -46.5 ps (open, 2.5 ps over) | run R8 placement |
| Setup at SS, routed, both modes | 0 ps | +0.7 ps at SS (pass; 14 nets unrouted, see above); R8, the last clean run: -47.6 ps | run R9 |
| Hold at SS / TT / FF, routed, func and shift | 0 ps | +6.5 ps at FF in both modes, +13.5 at TT, +18.1 at SS (pass); R8: -6.4 ps at FF | run R9 |
| cclk insertion / skew at SS | 350 ps / 80 ps | 342.0 / 79.3 ps (pass); FF 238.5 / 61.3 ps; R8: 347.6 / 85.7 ps at SS (fail) | run R9, scripts/check_clock.tcl |
| Mesh port skew | 44.4 ps | 14.6 ps at SS, 12.0 at TT, 10.5 at FF (338 port registers) | run R8, signoff clocks |
| Clock-pin edge at TT | 60 ps | 48.0 ps | run R8, signoff clocks |
| Deliberate offsets | within 120 ps | none; every macro pin within the schedule's 40-ps band at SS and FF | run R9, scripts/check_clock.tcl |
| Hold buffers | 10% of std-cell area | 5.7% in all (14,480); needed 0.4% at SS, 1.7% at FF | run R9, scripts/check_cells.tcl |
| SLVT share | 32% of cells | 12.0% (15,932 of 132,415) | run R9, scripts/check_cells.tcl |
| Outline | 1.6:1 at 52%, at most 74,010 um2 | 1.600:1, 73,164 um2 | doc/plan.rst 11.1 |
| Utilization, final | -- | 55.3% with macros | run R9, scripts/check_cells.tcl |
| Signal layers | M1 to M7, M8/M9 power | routed on M2 to M7, 0 router violations; signoff drc passes (154 of 770 windows); signoff routing fails: 14 open nets and 3 M6 spacing markers at cclk trunk nets (R8: pass) | run R9 |
| RTL proof | every register | passes in the whole run and alone (7 of 7 items), not as a full proof: 17 of 62,122 compare points (u_ghash.z bits) rest on 20,000 random cycles; on R8's netlist it failed in every whole run and passed alone | run R9, signoff rtl |
| Edge faults (electrical) | 320 ps | none at SS or TT; 6 pins over at FF (324.7 ps) (open, pending row; R8: 81 at SS, 56 at TT, 90 at FF) | run R9, signoff electrical |
| Static IR drop | 3% per rail | 1.23% on VDD (8.6 mV), 2.04% on VSS (14.3 mV), static, SRAM power estimated | run R9, signoff ir |
| Power | -- | 143.6 mW (TT, SRAM power estimated) | run R9, signoff power |
| Detailed routing memory | below the machine's 47 GB | 22.7 GB peak on 12 threads (first route of run R10); 25.8 GB on 8 in the final ECO (run R9); R8's route stage 26.6 GB on 8 | runs R10, R9, R8 |
| Cell count | about 50,000 (estimate) | 114,384 synthesized cells (about 105,420 logic cells); 132,415 in the final layout without physical cells | run R9, signoff size and scripts/check_cells.tcl |
| Coverage | 90% lines and branches | 100% / 99.86% | signoff coverage, run R9 |
| Mutants | 85% / 70% | 29 of 30, 19 of 20 | signoff mutants, run R9 |
| CI time | about 20 minutes | 21 minutes alone; 20 and 25 beside ECO runs | clean clones of 0444561, d2d865d and d8f86f9 |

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
