# Sepiolite-RKB

Sepiolite-RKB is one slice of the trusted-I/O rekeying bridge of a
confidential-computing root complex. It takes link-encrypted posted writes
from the root port on lclk, authenticates and decrypts each TLP with
AES-256-GCM under its IDE stream's key, checks that the requester's trust
domain owns the target 4-KB page, holds the plaintext until the tag verifies,
and re-encrypts every committed 64-byte line with AES-128-XTS under the
domain's key before writing it to the mesh stop on cclk. It is a flat ASAP7
block of 19 SRAM macros at 1.125 GHz, built from SystemVerilog with
OpenROAD-flow-scripts and the project's own Tcl hooks.

The specification is doc/plan.rst (design) and doc/interface.rst (ports and
registers); doc/design_review.rst lists the review cases and what covers them.

## Status

Not signed off. The RTL, bench, protocol models and the flow through
placement exist; clock tree, routing and the whole sign-off run do not yet.

## Test

    make ci

This runs the reference model's selftest, `signoff run --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed database, and the floorplan check with its bad-input case.

## Tools

`signoff` (the sign-off command installed on the machine) is required, with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator and
Python 3. `make model` needs the Debian package rumur and a C compiler.
