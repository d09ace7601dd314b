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

![Final layout, run R7 (commit de3dba4; fill and decap cells cover the core)](runs/r7_final.png)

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

The latest layout is run R7, the release run: `make signoff` on a clean
clone of commit de3dba4 (RTL of b142754) with an empty build folder, on a
new machine; record in runs/r7_release.rst. It built the layout through
synthesis, placement, the flow's own clock tree, global routing without
overflow, detailed routing to no violation, the ECO step (net repair,
setup, hold in both modes, and the new net-repair rounds with a wire
estimate on the nets of changed cells), the second detailed route to no
violation, the finish stage, the flavour swaps and the GDS. make signoff
was stopped after that, about four hours in, because each of its own
checks re-ran the swap step through the finish target (fixed since, commit
24f0361); the project's checks and the whole sign-off were then run
directly on the database and GDS of the first pass.

On run R7 the project's clock check passes at SS (insertion 323.8 ps, skew
61.2 ps) and FF (219.2 / 42.1 ps), as does the cell check (hold buffers
3.3%, needed 0.2% at SS and 1.2% at FF; SLVT 12.5%; utilization 54.8%).
The scan shift simulation (ten chains) and the four-state reset simulation
pass, and each bad-input case (cells, clock, scan, four-state) fails its
check as it should.

The whole sign-off on run R7 (`signoff run --record`, its own folder) ends
in **SIGNOFF FAIL**: 25 checks pass, among them drc, rtl, clocks, routing,
ir (1.23% on VDD, 1.29% on VSS), power, gatesim, lvs, crossings, mutants
and goals; electrical is open under its pending row; slack fails on setup
and hold. Its figures are in runs/signoff.csv.

Open:

* Setup: -63.2 ps at SS in sign-off (7 endpoints, TNS -0.29 ns, worst
  from u_result_merge/out_data[26] to u_stream/entry_expect[1][26]), after
  151 flavour swaps (-167.8 ps before them on the flow's extraction; run
  R6 ended at +3.2 ps). The cause was found in the final netlist: the
  flow's route stage loads the design without the platform's dont-use
  list, so the ECO step's repairs placed HB1xp67 delay cells as long-wire
  and slew buffers (82 of them, some on the worst paths) and 1,339 RVT
  delay cells as hold buffers. Commit a9b0a0b sets the list in the step;
  no layout has been built with it.
* Hold: -1.0 ps at FF in both modes, on one endpoint
  (u_pool/staged_block[34] to a scan input of u_xts tweak_q[75]); SS and
  TT pass.
* Electrical (pending row): 36 pins over the 320-ps edge limit at SS
  (369.9 ps, behind one of those HB1xp67 wire buffers), 43 at TT and 96 at
  FF (356.3 ps, on one buffer chain in the egress). Run R6 had 89 pins at
  SS (489.7 ps); the ECO's new net-repair rounds took the step's own count
  from 345 to 62.
* Release 1.0 is not made: the design is not signed off, and make signoff
  has not run to its end on one clean checkout.

Weaknesses known and not yet removed: setup at SS rests on flavour swaps
(run R6) and the egress line pointer's RTL fix (registered copies per line)
is not made; the ECO step's second detailed route is a full reroute in all
but name (pin access and all nets again, 37 minutes); placement does not
repeat between checkouts, because the checkout path is recorded in the
floorplan database.

The table gives each target of the specification against the latest figure,
with the run and commit that produced it. Run R7's figures are from commit
de3dba4 (flow and RTL) on the machine's sign-off and the project's checks;
the README and records are of later commits, which change the flow as
listed above without a layout built from them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line time, sustained 256-byte TLPs | 38 cclk cycles | 37.53 | bench test=workload, b142754 |
| Commit after the MAC beat | 150 cclk cycles | 148.6 | bench test=workload, b142754 |
| Discarded lines on the east port | none | 0 of 80 lines of 20 discarded TLPs | bench test=workload, b142754 |
| Key-store port waits | 0 | 0 | bench test=workload, 08d0f3a |
| cclk setup at SS, placed | within 5% (-44 ps) before the tree | -45.6 ps (open, 1.6 ps over) | run R7 placement |
| Setup at SS, routed, both modes | 0 ps | -63.2 ps at SS, 7 endpoints, TNS -0.29 ns (fail; -167.8 ps on the flow's extraction before the flavour swaps) | run R7 |
| Hold at SS / TT / FF, routed, func and shift | 0 ps | -1.0 ps at FF in both modes, 1 endpoint (fail); SS and TT pass | run R7 |
| cclk insertion / skew at SS | 350 ps / 80 ps | 323.8 / 61.2 ps; FF 219.2 / 42.1 ps | run R7, scripts/check_clock.tcl |
| Mesh port skew | 44.4 ps | 11.8 ps at SS, 10.0 at TT, 8.8 at FF (338 port registers) | run R7, signoff clocks |
| Clock-pin edge at TT | 60 ps | 46.3 ps | run R7, signoff clocks |
| Deliberate offsets | within 120 ps | none; every macro pin within 27.9 ps of nominal at SS, 17.0 ps at FF | run R7, scripts/check_clock.tcl |
| Hold buffers | 10% of std-cell area | 3.3% in all (7,571); needed 0.2% at SS, 1.2% at FF | run R7, scripts/check_cells.tcl |
| SLVT share | 32% of cells | 12.5% (15,736 of 125,824) | run R7, scripts/check_cells.tcl |
| Outline | 1.6:1 at 52%, at most 74,010 um2 | 1.600:1, 73,164 um2 | doc/plan.rst 11.1 |
| Utilization, final | -- | 54.8% with macros | run R7, scripts/check_cells.tcl |
| Signal layers | M1 to M7, M8/M9 power | routed on M2 to M7, 0 router violations; signoff drc passes (no judged marker on 154 of 770 windows) | run R7 |
| RTL proof | every register | signoff rtl passes (7 of 7 items, scan_en at 0), but not as a full proof: 15 of 62,122 compare points (u_ghash.z bits) rest on 20,000 random cycles | run R7, signoff rtl |
| Edge faults (electrical) | 320 ps | 36 pins over at SS (369.9 ps), 43 at TT, 96 at FF (356.3 ps) (open, pending row) | run R7, signoff electrical |
| Static IR drop | 3% per rail | 1.23% on VDD (8.6 mV), 1.29% on VSS (9.1 mV), static, SRAM power estimated | run R7, signoff ir |
| Power | -- | 143.5 mW (TT, SRAM power estimated) | run R7, signoff power |
| Detailed routing memory | below the machine's 47 GB | 25.4 GB peak on 8 threads (route stage 26.1 GB) | run R7 |
| Cell count | about 50,000 (estimate) | 114,384 synthesized cells (105,425 logic cells, 19,393 registers); 125,824 in the final layout without physical cells | run R7, signoff size |
| Coverage | 90% lines and branches | 100% / 99.86% | signoff coverage, run R7 |
| Mutants | 85% / 70% | 29 of 30, 19 of 20 | signoff mutants, run R7 |
| CI time | about 20 minutes | 21 minutes alone; 26 beside the release run | clean clones of 0444561 and de3dba4 |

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
