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

![Final layout, run R8 (commit 1dbbd13; fill and decap cells cover the core)](runs/r8_final.png)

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

The latest layout is run R8, the release run: `make signoff` on a clean
clone of commit 1dbbd13 (RTL of b142754) with an empty build folder, run to
its end; record in runs/r8_release.rst. It built the layout through
synthesis, placement, the flow's own clock tree, global routing without
overflow, detailed routing to no violation, the ECO step (now with the
platform's dont-use list and a 15-ps hold margin), the second detailed
route to no violation, the finish stage, the flavour swaps (once) and the
GDS in 4 h 6 min, then the project's checks and the whole sign-off.

On run R8 the project's clock check **fails** at SS on skew (85.7 ps
against 80 ps; insertion 347.6 ps, within 350) and passes at FF (240.5 /
64.0 ps). The cell check passes (hold buffers 5.7%, needed 0.5% at SS and
1.7% at FF; SLVT 12.0%; utilization 55.3%), as do the scan shift
simulation (ten chains) and the four-state reset simulation; each
bad-input case (cells, clock, scan, four-state) fails its check as it
should.

The whole sign-off on run R8 (make signoff's own run, and a recorded run
beside it) ends in **SIGNOFF FAIL**, and make signoff exits with status 2
after 5 h 46 min: slack and rtl fail
(rtl passes when run alone on the same netlist),
electrical is open under its pending row, and the other checks that
reported pass (24 in the recorded run, 25 in make signoff's), among them
drc, routing, clocks (mesh port skew 14.6
ps at SS, clock-pin edge 48.0 ps at TT), lvs, gatesim, crossings,
mutants, power (143.6 mW) and ir (1.23% on VDD, 1.97% on VSS). The
recorded run (`signoff run --record`, beside make signoff's own) gives
the figures in runs/signoff.csv.

Open:

* Setup: -47.6 ps at SS in sign-off (7 endpoints, TNS -0.19 ns), after 71
  flavour swaps (-71.9 ps on the flow's extraction before them). The
  worst paths end at the enables of the clock-gate copies of one pool
  engine's next-block gate (u_pool/g_engine[1].u_engine/g_next[0]), whose
  shared enable net also carries the worst edge faults. The ECO step read
  -26.5 ps on its estimate; the second detailed route took about 45 ps
  more (run R7: -63.2 ps in sign-off).
* Hold: -6.4 ps at FF in both modes on one endpoint (u_xts/data_ptr[1] to
  a scan input of u_ctr/hw_data[167]); SS and TT pass. The ECO's 15-ps
  margin added 8,092 hold buffers (R7: 1,332).
* Clock skew at SS: 85.7 ps against the 80-ps limit. The late end lies
  under one level-3 trunk buffer (cclk_trunk_1_5_4, a BUFx6f driving
  22.8 fF after routing, 58 ps of delay where its sisters take 24 to 45);
  run R7's tree, built by the same script, passed at 61.2 ps.
* Electrical (pending row): 81 pins over the 320-ps edge limit at SS
  (360.8 ps), 56 at TT and 90 at FF (363.9 ps), worst at the enables of
  that clock-gate group, whose driver the ECO's net repair could not
  buffer. Run R7 had 36 pins at SS (369.9 ps).
* RTL proof: signoff rtl failed in the recorded whole run on R8 (1,159 of
  19,592 registers not matched or proved; one, u_link_lclk.u_sync.meta,
  reported as differing, where synthesis merged two link request
  registers of equal logic), and again in make signoff's own whole run,
  in the same way. Run alone on the same final netlist (`--only rtl`), it
  passed: 7 of 7 items, 20 of 62,122 compare points on random cycles. Why
  the check differs between the two ways of running it is not known.
* Release 1.0 is not made: the design is not signed off.

Weaknesses known and not yet removed: setup at SS rests on flavour swaps
and the egress line pointer's RTL fix (registered copies per line) is not
made; the ECO step's second detailed route is a full reroute in all but
name (pin access and all nets again, 59 minutes in run R8) and costs
30 to 45 ps of setup against the step's estimate; a clock gate's copies
share one enable net that no step buffers by placement; each own-check
target of make signoff streams the GDS again through the flow's finish
target (same content, about 30 s each); placement does not repeat between
checkouts, because the checkout path is recorded in the floorplan
database; run R8 did not repeat run R7 either (placement cclk WNS -46.5
against -45.6 ps), although both ran at the same path.

The table gives each target of the specification against the latest figure,
with the run and commit that produced it. Run R8's figures are from commit
1dbbd13 (flow and RTL) on the machine's sign-off and the project's checks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line time, sustained 256-byte TLPs | 38 cclk cycles | 37.53 | bench test=workload, b142754 |
| Commit after the MAC beat | 150 cclk cycles | 148.6 | bench test=workload, b142754 |
| Discarded lines on the east port | none | 0 of 80 lines of 20 discarded TLPs | bench test=workload, b142754 |
| Key-store port waits | 0 | 0 | bench test=workload, 08d0f3a |
| cclk setup at SS, placed | within 5% (-44 ps) before the tree | -46.5 ps (open, 2.5 ps over) | run R8 placement |
| Setup at SS, routed, both modes | 0 ps | -47.6 ps at SS, 7 endpoints, TNS -0.19 ns (fail; -71.9 ps on the flow's extraction before the flavour swaps) | run R8 |
| Hold at SS / TT / FF, routed, func and shift | 0 ps | -6.4 ps at FF in both modes, 1 endpoint (fail); SS and TT pass | run R8 |
| cclk insertion / skew at SS | 350 ps / 80 ps | 347.6 / 85.7 ps (skew fails); FF 240.5 / 64.0 ps | run R8, scripts/check_clock.tcl |
| Mesh port skew | 44.4 ps | 14.6 ps at SS, 12.0 at TT, 10.5 at FF (338 port registers) | run R8, signoff clocks |
| Clock-pin edge at TT | 60 ps | 48.0 ps | run R8, signoff clocks |
| Deliberate offsets | within 120 ps | none; every macro pin within the schedule's 40-ps band at SS and FF | run R8, scripts/check_clock.tcl |
| Hold buffers | 10% of std-cell area | 5.7% in all (14,471); needed 0.5% at SS, 1.7% at FF | run R8, scripts/check_cells.tcl |
| SLVT share | 32% of cells | 12.0% (15,913 of 132,354) | run R8, scripts/check_cells.tcl |
| Outline | 1.6:1 at 52%, at most 74,010 um2 | 1.600:1, 73,164 um2 | doc/plan.rst 11.1 |
| Utilization, final | -- | 55.3% with macros | run R8, scripts/check_cells.tcl |
| Signal layers | M1 to M7, M8/M9 power | routed on M2 to M7, 0 router violations; signoff routing and drc pass (no judged marker on 154 of 770 windows) | run R8 |
| RTL proof | every register | fails in both whole runs (1,159 of 19,592 registers not matched or proved); passes run alone on the same netlist (7 of 7 items), not as a full proof: 20 of 62,122 compare points (u_ghash.z bits) rest on 20,000 random cycles | run R8, signoff rtl |
| Edge faults (electrical) | 320 ps | 81 pins over at SS (360.8 ps), 56 at TT, 90 at FF (363.9 ps) (open, pending row; run R7: 36 at SS) | run R8, signoff electrical |
| Static IR drop | 3% per rail | 1.23% on VDD (8.6 mV), 1.97% on VSS (13.8 mV), static, SRAM power estimated | run R8, signoff ir |
| Power | -- | 143.6 mW (TT, SRAM power estimated) | run R8, signoff power |
| Detailed routing memory | below the machine's 47 GB | 26.0 GB peak on 8 threads (route stage 26.6 GB) | run R8 |
| Cell count | about 50,000 (estimate) | 114,384 synthesized cells (about 105,420 logic cells); 132,354 in the final layout without physical cells | run R8, signoff size and scripts/check_cells.tcl |
| Coverage | 90% lines and branches | 100% / 99.86% | signoff coverage, run R8 |
| Mutants | 85% / 70% | 29 of 30, 19 of 20 | signoff mutants, run R8 |
| CI time | about 20 minutes | 21 minutes alone; 28 beside the release run | clean clones of 0444561 and 1dbbd13 |

## Test

    make ci

This runs the reference model's selftest, `signoff run --only
lock,design,bench,mutants,coverage`, the bench's discarded-line case, the
four-state reset simulation with its bad-input case, the flow through
placement, `signoff run --early` on the placed database, and the floorplan
check with its bad-input case, three at a time. It took 21 minutes on a clean
clone of commit 0444561 (CI's setting, empty HOME); one after the other the
parts took about 45. `make model` runs the two
Murphi models, `make signoff` builds the final layout and runs the project's
own checks and the whole sign-off, and `make views` writes the hand-off views
from the final layout, which `make views-check` reads back (all outside CI).

## Tools

`signoff`, the sign-off command installed on the machine, is required; only
its SIGNOFF PASS counts as signed off. The flow also needs
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3. `make model` needs the Debian package rumur and a C compiler.
