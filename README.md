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

Closed: the specification, reference model, protocol models, RTL, bench (ten
runs, coverage 100% of lines and 99.85% of branches, mutants caught), the
constraints of both modes, the flow through placement, and the clock-domain
crossings. Placed cclk timing was within 5% of the period in run P7; run P8
of the current RTL reads -62.4 ps against -44 ps (open). A routed
layout and its GDS exist (run R4, RTL of commit ef53e29, flow of commit
70515b2): global routing without overflow, detailed routing on M1 to M7 with
no router violation and no antenna violation, power on M8 and M9. The whole
`signoff run` on it ends SIGNOFF OPEN: every check has a figure in both
modes, and what fails is listed in signoff/pending. Lock, structure, record, size,
placement, design, grid, bench, coverage, equiv, crossings, lvs, parasitics,
corners, power, macros, gatesim, ir, exceptions, constrained, sdc, mutants,
routing and goals pass. The project's own checks (cells, utilization, hold
buffers, clock tree against the skew schedule, scan shift simulation,
four-state reset simulation) ran on the final database, each with its
bad-input test, and `make signoff` runs them with the whole sign-off.

Open, each with a row in signoff/pending (runs/r4_route.rst gives the
tool's lines and the causes):

* slack: setup -121.7 ps at SS (205 endpoints) and hold -176.3 ps at SS and
  -161.1 ps at FF (up to 4,850 endpoints). Hold was repaired only on
  placement parasitics; routed, the cclk tree's skew is 207.5 ps at SS.
* clocks: clock-pin edges up to 238 ps at TT (limit 60 ps) on the gated
  subtrees, which route over the SRAM columns; port skew of the mesh
  registers 54.9 ps at SS (limit 44.4 ps).
* cclk insertion 740.0 ps at SS (limit 350 ps) and skew 207.5 ps (limit
  80 ps), from scripts/check_clock.tcl; the clock trunk routes on M4 to M7
  without a non-default rule, not on M6 and M7 under one (review case R11).
* electrical: the scan enable's buffer tree (edges up to 490 ps, limit
  320 ps) and nine scan_in ports without a buffer.
* drc: M6.W.2 (540 markers) and V7.M7.EN.1 (82) at the power grid's M5-to-M8
  via stacks.
* rtl: the register-by-register proof against the RTL leaves 3,960
  registers and 332 macro inputs unproved, while gatesim and equiv pass on
  the same netlist; the cause is not found yet.

The table gives each target of the specification against the latest figure,
with the run and commit that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line time, sustained 256-byte TLPs | 38 cclk cycles | 37.53 | bench test=workload, ef53e29 |
| Commit after the MAC beat | 150 cclk cycles | 148.6 | bench test=workload, ef53e29 |
| Key-store port waits | 0 | 0 | bench test=workload, 08d0f3a |
| cclk setup at SS, placed | within 5% (-44 ps) before the tree | -15.3 ps (P7); -62.4 ps (P8, open) | runs P7 (08d0f3a), P8 (ef53e29) |
| lclk, hclk setup at SS, placed | within 5% | +146.3 ps, +1,829.8 ps | run P8 |
| Setup at SS, routed, both modes | 0 ps | -121.7 ps, TNS -4.9 ns (open) | run R4, signoff slack |
| Hold at SS / TT / FF, routed, both modes | 0 ps | -176.3 / -166.0 / -161.1 ps (open) | run R4, signoff slack |
| cclk insertion / skew at SS | 350 ps / 80 ps | 740.0 / 207.5 ps (open); FF 496.1 / 185.6 ps | run R4, scripts/check_clock.tcl |
| Clock-pin edge at TT | 60 ps | 238.0 ps, 371 pins over (open) | run R4, signoff clocks |
| Deliberate offsets | within 120 ps | none; macros within 40 ps of nominal at SS, one 48.2 ps early at FF (open) | run R4, doc/skew_schedule.rst |
| Hold buffers | 10% of std-cell area | 5.6% (14,338 buffers) | run R4, scripts/check_cells.tcl |
| SLVT share | 32% of cells | 9.1% | run R4, scripts/check_cells.tcl |
| Outline | 1.6:1 at 52% | 1.600:1, 52.6% with the frozen netlist | doc/plan.rst 11.1 |
| Utilization, final | -- | 55.6% with macros | run R4, scripts/check_cells.tcl |
| Signal layers | M1 to M7, M8/M9 power | routed on M2 to M7, 0 router violations; drc: 622 markers at grid via stacks (open) | run R4, signoff drc and routing |
| Static IR drop | 3% per rail | 0.94% VDD, 0.93% VSS, fed over the M9 pin shapes | run R4, signoff ir |
| Power | -- | 139.2 mW | run R4, signoff power |
| Cell count | about 50,000 (estimate) | 114,461 synthesized cells | run R4, signoff size |
| Coverage | 90% lines and branches | 100% / 99.85% | signoff coverage, run R4's whole run |
| Mutants | 85% / 70% | 29 of 30, 19 of 20 | signoff mutants, run R4's whole run |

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
