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

![Final layout, routing view, run R4 (commit ef53e29's RTL, flow of 70515b2)](runs/r4_final_routing.png)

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
crossings. The latest layout is run R5 (RTL of commit b142754, flow of
commit b758e70, synthesis without the canonicalize step of commit 074590b):
the cclk pin on the north edge, the flow's own clock tree with the clock
gates copied to the leaves, M7 straps in the grid, global routing without
overflow, detailed routing with no router or antenna violation, and the
GDS. On it the project's clock check passes at SS and FF (insertion
344.6 ps, skew 58.6 ps at SS, every macro group within its tolerance), as do
the cell check (hold buffers 3.1%, needed 0.3% at SS and 1.2% at FF), the
scan shift simulation and every bad-input test. The whole `signoff run`
(with --record) passes lock, size, structure, placement, design, grid,
equiv, bench, crossings, coverage, lvs, parasitics, corners, macros, power,
constrained, exceptions, sdc, gatesim, ir, routing, mutants and goals. It is not
SIGNOFF OPEN: the pending list still named the items that run R5 fixed (the
power grid's via stacks, the mesh port skew, the scan_in port buffers),
and the trunk rule broke two width rules that it did not name (SIGNOFF
FAIL: drc, clocks and electrical failed, rtl and slack open). The drc
check with seeds 2 and 3 found only the same two rules. The list
now names exactly what fails in run R5; a second whole run has not been
made.

Open, each with a row in signoff/pending (runs/r5_route.rst gives the
tool's lines and the causes):

* slack: setup -32.5 ps at SS (93 endpoints, the key unit's word
  recurrence); hold -10.2 ps at TT and -22.1 ps at FF in the functional
  mode, and -38.2 ps in shift mode from scan_in[7]. The hold step on the
  routed database repaired hold to +10 ps, but its reroute started over
  and was stopped for time, so the layout has no routed hold repair.
* clocks: clock-pin edges up to 135.2 ps at TT on 52 of 19,320 pins (limit
  60 ps), on leaves whose nets route on M2 and M3.
* electrical: 130 pins over the 320-ps edge limit at SS (382.9 ps worst)
  on data nets.
* drc: M6.W.3 (24) and M7.W.3 (6), from the double-width rule on the cclk
  trunk nets.
* rtl: 3,211 registers and 332 macro inputs not proved against the RTL, because
  synthesis rebuilt or recoded registers under other names; equiv and
  gatesim pass. The canonicalize step of commit 074590b fixes this on a
  synthesized netlist (rtl 7 of 7) and is not yet in a layout.
* Release 1.0 is not made: the design is not signed off.

The table gives each target of the specification against the latest figure,
with the run and commit that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line time, sustained 256-byte TLPs | 38 cclk cycles | 37.53 | bench test=workload, b142754 |
| Commit after the MAC beat | 150 cclk cycles | 148.6 | bench test=workload, b142754 |
| Discarded lines on the east port | none | 0 of 80 lines of 20 discarded TLPs | bench test=workload, b142754 |
| Key-store port waits | 0 | 0 | bench test=workload, 08d0f3a |
| cclk setup at SS, placed | within 5% (-44 ps) before the tree | -72.5 ps (P10, open); -43.8 ps with the canonicalize step | run P10 (b142754), CI on 0444561 |
| Setup at SS, routed, both modes | 0 ps | -32.5 ps, TNS -1.23 ns (open) | run R5, signoff slack |
| Hold at SS / TT / FF, routed, func | 0 ps | pass / -10.2 / -22.1 ps (open) | run R5, signoff slack |
| Hold at SS / TT / FF, routed, shift | 0 ps | -38.2 / -33.9 / -33.7 ps (open) | run R5, signoff slack |
| cclk insertion / skew at SS | 350 ps / 80 ps | 344.6 / 58.6 ps; FF 243.8 / 55.6 ps | run R5, scripts/check_clock.tcl |
| Mesh port skew | 44.4 ps | 15.6 ps at SS | run R5, signoff clocks |
| Clock-pin edge at TT | 60 ps | 135.2 ps, 52 pins over (open) | run R5, signoff clocks |
| Deliberate offsets | within 120 ps | none; every macro group within 40 ps of nominal at SS and FF | run R5, doc/skew_schedule.rst |
| Hold buffers | 10% of std-cell area | 3.1% in all (7,419); needed 0.3% at SS, 1.2% at FF | run R5, scripts/check_cells.tcl |
| SLVT share | 32% of cells | 10.7% | run R5, scripts/check_cells.tcl |
| Outline | 1.6:1 at 52%, at most 74,010 um2 | 1.600:1, 73,164 um2 | doc/plan.rst 11.1 |
| Utilization, final | -- | 54.2% with macros | run R5, scripts/check_cells.tcl |
| Signal layers | M1 to M7, M8/M9 power | routed on M2 to M7, 0 router violations; drc: 30 width markers on the ruled trunk (open) | run R5, signoff drc and routing |
| Static IR drop | 3% per rail | 1.23% (8.6 mV), over the M9 pin shapes | run R5, signoff ir |
| Power | -- | 140.6 mW (macros 103.6 mW, estimate) | run R5, signoff power |
| Detailed routing memory | below the machine's 47 GB | 22.0 GB peak on 8 threads | run R5 |
| Cell count | about 50,000 (estimate) | 114,461 synthesized cells (run R4's netlist) | signoff size |
| Coverage | 90% lines and branches | 100% / 99.86% | signoff coverage, run R5's whole run |
| Mutants | 85% / 70% | 29 of 30, 19 of 20 | signoff mutants, run R5's whole run |
| CI time | about 20 minutes | 21 minutes | clean clone of 0444561 |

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
