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

![Placed layout, run P3](runs/p3_place.png)

The specification is doc/plan.rst (design, floorplan, clocking, size) and
doc/interface.rst (ports, formats, registers, resets). doc/design_review.rst
lists each review case and the run that covers it; runs/ holds the run table
and a record of each run that decided something.

## Status

**Not signed off.** The RTL, the self-checking bench, the reference model, the
protocol models and the flow through placement exist and pass their checks.
The clock tree with the skew schedule, routing, GDS, the hand-off views and
the whole `signoff run` do not exist yet, so every target that needs them is
open. RTL freeze has not been declared. Placed cclk timing misses the 5%
bound of the trial netlist by 5.3 ps on the egress line multiplexer (runs/
p3_placement.rst); it is listed in signoff/pending.

The table gives each target of the specification against the latest figure,
with the run and commit that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line time, sustained 256-byte TLPs | 38 cclk cycles | 37.50 | bench test=workload, run P3's RTL |
| Commit after the MAC beat | 150 cclk cycles | 147.5 | bench test=workload, run P3's RTL |
| Key-store port waits | 0 | 0 | bench test=workload, run P3's RTL |
| cclk setup at SS, placed | within 5% (-44 ps) before the tree | -49.3 ps (P3), -54.5 ps (P4, CI) (open) | runs P3, P4 |
| lclk, hclk setup at SS, placed | within 5% | +81.8 ps, +1,734.7 ps | run P3 |
| Setup and hold in both modes, routed, SS and FF | 0 ps | not run | open |
| cclk insertion / skew | 350 ps / 80 ps | no tree yet | open |
| Deliberate offsets | within 120 ps | no tree yet | open |
| Hold buffers | 10% of std-cell area | no tree yet | open |
| SLVT share | 32% of cells | 10.5% after placement | run P3 |
| Outline | 1.6:1 at 52% | 1.600:1, 52.1% | run P1 |
| Signal layers | M1 to M7, M8/M9 power | set in the flow, not routed | open |
| Static IR drop | 3% per rail | not run | open |
| Cell count | about 50,000 (estimate) | 113,098 at synthesis | run P3 |
| Mutants | 85% / 70% | PASS | signoff --only mutants, 3426ed4 |

## Test

    make ci

This runs the reference model's selftest, `signoff run --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed database, and the floorplan check with its bad-input case.
It takes about 40 minutes on 8 threads, over the 20 minutes aimed at, most of
it in global placement. `make model` runs the two Murphi models (outside CI).

## Tools

`signoff`, the sign-off command installed on the machine, is required; only
its SIGNOFF PASS counts as signed off. The flow also needs
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, KLayout and
Python 3. `make model` needs the Debian package rumur and a C compiler.
