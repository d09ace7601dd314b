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

**The last signed-off layout is release 1.0, commit fb90082** (run R15,
record runs/r15_release.rst: SIGNOFF PASS, 27 checks, every project check
passing). It holds the faults below, which main mends: the RTL ones by
the changes listed under the RTL freeze below, the flow ones by commits
484d48c, f590f17 and 94cef3d.

* Serious: an lclk reset whose abort meets a commit decision leaves the
  TLP both committed and aborted, so its lines never leave and the
  egress waits for ever.
* Serious: a TLP decided without GHASH takes the last TLP record and one
  more TLP is let in, which overwrites a live record, so committed lines
  are lost or sent again.
* Serious: an lclk reset can mark a stream insecure through a TLP that
  it drops, with no log entry and no count.
* The commit latency exceeds its 150-cycle limit (up to 152.0 cclk
  cycles in the bench) when a key-set load or a STREAM_ENABLE write
  meets a decision.
* An AHB transfer whose address phase comes just after cclk_rst_n falls
  ends OKAY with no effect; STATUS.tc_busy reads 0 during the
  table-cache sweep; held read data can be cleared while hclk samples it
  at a cclk reset.
* Its finish recipe could write the GDS with no final-ECO round met, and
  its hand-off SDC and models were not built from the constraints that
  sign-off reads.

**The RTL and flow on main are not signed off.** No clean `make signoff`
of them has reached a verdict. The latest, run R20 (record
runs/r20_release.rst), is `make signoff` on a clean clone of commit
700ae51 (the RTL of 60c70d4, the flow of 94cef3d) with an empty build
folder. It was stopped at 23:23, 5 h 52 min after its start, in the final
ECO's third round (the first two stopped on DRT-1231 at scan flops' SE
pins), when the working session had to land, so
it has no GDS, no project check on its layout and no verdict. By then:
global route with no overflow; route stage 2 h 24 min with 0 router
violations; flavour swaps setup -7.8 ps on their extraction; no clock
pin over 60 ps at TT (largest 58.3 ps); latest cclk arrival 327.3 ps at
SS (limit 350). A clean run needs about 6 h 10 min to 7 h
from a clean checkout to a verdict on this machine, more than a working
session's landing window, and a stopped run cannot be resumed in a later
session, so the next attempt starts again from a clean checkout.

The rtl check's registers item stands under a 'tool:' row in
signoff/pending: on run R17's and R18's netlists it failed in all four
whole runs (1,158 to 1,159 of 19,595 registers reported as differing)
and passed in all four runs on its own (7 of 7 items); make signoff
fails unless it passes on its own. With that row open, a whole run can
end in SIGNOFF OPEN at best, which is not signed off.

The flow's ECO steps (the route stage's ECO, the flavour swaps and the
final ECO's rounds) are general scripts in flow/ that run in every build;
no ECO script, patch or metal change is tied to one layout.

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
  head's set. Reason: bench test commit_latency, in which spare-set loads
  raised the commit latency to 150.9 to 152.0 cclk cycles.
* The stream unit's registered insecure flag of the head takes a
  STREAM_ENABLE write's clear in the same edge as the flag, and the write
  no longer restarts the settle count. Reason: bench test
  enable_latency, in which STREAM_ENABLE writes of the traffic streams
  raised the commit latency to 150.9 cclk cycles for 8 to 15 of 480 TLPs
  a run, at ENGINES = 3 and 4.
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

Closed: the specification, reference model, protocol models, RTL, bench
(12 runs, among them races, which runs the seven tests of the changes above in
turn, and reset_alone, which ends with the reset_lines test: a cclk reset
while 1 to 8 committed lines wait for credits, after which no line of
before the reset may leave; coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20
caught, on b97ee2f in a local `signoff run --only
lock,design,bench,mutants,coverage`), the constraints of both modes and the clock-domain
crossings. Release 1.0's layout is closed; no layout of the present RTL
and flow is signed off.

Open:

* `make signoff` of the present RTL and flow to a verdict from a clean
  checkout (run R20 was stopped in its final ECO's third round), views rebuilt from that
  layout and checked, and the target table, the integration notes'
  clock, power and IR figures and the skew schedule's section 5 made
  true of it. Until then the layout figures below are release 1.0's.
* The rtl check's registers item fails in every whole run on R17's and
  R8's netlists and passes on its own ('tool:' row in signoff/pending).
* The final-ECO check's next round for markers against a changed cell
  ran once, by hand, on R18's build (its record, sections 4 and 5), not
  yet within a make run.
* The router's DRT-1231 stops in the final ECO's detailed route (at the
  SE pin of a scan flop on a held scan-enable net) are retried, not
  removed: the flow routes the named pin's net again in the next round.
* The cclk tree's late end varies between clean runs of the same flow
  (R13 319.3 ps, R14 350.1 ps, R15 324.3 ps, R17 326.8 ps, R19 345.6 ps
  and R20 327.3 ps before their final ECO, at SS, limit 350), so a
  rebuild can miss the clock check.

Weaknesses known and not removed:

* The final ECO reads the clock-pin edge at TT in a process of its own
  after each round and sizes a leaf driver up one step a round; a pin
  over the limit costs a round (about an hour), and a driver already at
  the largest size is only reported.

* The router and its checker do not hold a neighbour to the spacing table
  beside a wide wire of the trunk rule as the database encodes it. The
  final ECO draws those wires also as patches before its route and its
  check, but the route stage's routes are not so drawn, so a fault they
  make is found only by the check after the final ECO's first round.
* The final ECO's detailed route, with every untouched net held as FIXED,
  can leave shorts against held wires that its router does not report; the
  router's checker after each round finds them and the next round routes
  them again, at about 30 to 45 minutes a round.
* The route stage's ECO reads its extraction once for both corners, so its
  fast-corner repairs see too little wire load (the final ECO's own repairs
  read each corner), and it makes its net repairs after its timing repairs
  without setting the placement source again. Its second detailed route
  is a full route of its changed nets with every other net free to move
  (checked for opens afterwards).
* The global route ends without an error on overflow (congestion is
  allowed) and the route stage without an error on router violations; the
  final ECO's checks and sign-off catch both later.
* Setup at SS rests on flavour swaps, and the egress line pointer's RTL
  fix (registered copies per line) is not made.
* Placement does not repeat between checkouts, because the checkout path
  is recorded in the floorplan database, and the flow's stages are redone
  by date (the flow's own makefile), not by content. Detailed routing time
  varies widely between runs (R15's first route 31 min, R16's 80 min).
* The hand-off func SDC is written at the slow corner. At the fast corner
  sign-off can refer a port budget to another register near the mean
  arrival, so the views check compares the two at SS only. The new SDC
  and model steps have run only on a stand-in design so far.
* The AHB slave's resend rests on a timing argument: cclk flips the
  receipt toggle no later than the edge at which it drops its link
  request, and both pass two-flop synchronizers into hclk, so the receipt
  is seen by the cycle in which link_up is seen low. No formal proof
  covers it; the bench sweeps the transfer's phase in 0.5-ns steps.
* The bench's twelve runs took about 41 s in sign-off's build, a little
  over its 40-s guide, before races gained enable_latency, which adds
  about 17% to its simulated time. The tests commit_latency and
  enable_latency were run at ENGINES = 4 only in a local build (worst
  148.6 cclk cycles, as at ENGINES = 3). The reset_lines test, at the end
  of reset_alone, took 0.9 s as a run of its own name, and reset_alone
  with it 1.5 to 2.0 s (seeds 1 to 3), in a local build. At ENGINES = 4
  it was run only in a local build, as a run of its own name (seeds 1
  to 4, passing).
* Each write of enable_latency names the stream of the oldest TLP
  without a report, or all three traffic streams, so that most writes
  meet a decision; a write that names only another stream is not made.

The table gives each target of the specification against its latest
figure, with the run and commit that produced it. Layout figures are
release 1.0's (run R15, commit fb90082) unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line time, sustained 256-byte TLPs | 38 cclk cycles | 37.53 | bench test=workload, d056d9a |
| Commit after the MAC beat | 150 cclk cycles | 148.6, also with spare-set loads at every phase (test=commit_latency) and with about 2,070 STREAM_ENABLE writes of the traffic streams 0 to 8 cycles apart (test=enable_latency, seeds 1 to 3); 480 TLPs a run; 148.6 at ENGINES = 4 in a local build | bench test=workload, commit_latency and enable_latency, adcd6ff |
| Discarded lines on the east port | none | 0 of 80 lines of 20 discarded TLPs | bench test=workload, d056d9a |
| Key-store port waits | 0 | 0 | bench test=workload, 08d0f3a |
| cclk setup at SS, placed | within 5% (-44 ps) before the tree | -47.9 ps (open, 3.9 ps over); R8: -46.5 | run R11 placement |
| Setup at SS, routed, both modes | 0 ps | R15: signoff slack passes (36 of 36), +5.9 ps at SS, shift +527.3 ps | run R15, release 1.0 (fb90082) |
| Hold at SS / TT / FF, routed, func and shift | 0 ps | R15: +22.0 / +9.8 / +2.0 ps (func), shift +2.0 ps at FF | run R15, signoff slack |
| cclk insertion / skew at SS | 350 ps / 80 ps | R15: 324.3 / 57.7 ps, FF 222.3 / 44.9 ps (pass) | run R15, scripts/check_clock.tcl |
| Mesh port skew | 44.4 ps | R15: 15.2 ps at SS, 12.6 at TT, 11.3 at FF (338 port registers) | run R15, signoff clocks |
| Clock-pin edge at TT | 60 ps | R18: 53.7 ps (flow/clock_pins_run.tcl), signoff clocks passes; R17: 60.52 ps (3 pins, fails); R15: 47.4 ps | runs R18, R17 and R15, signoff clocks |
| Deliberate offsets | within 120 ps | none; every macro pin within the schedule's 40-ps band at SS and FF | run R11, scripts/check_clock.tcl |
| Hold buffers | 10% of std-cell area | R15: 3.2% in all (7,950); needed 0.2% at SS, 1.3% at FF | run R15, scripts/check_cells.tcl |
| SLVT share | 32% of cells | R15: 12.5% (15,714 of 126,151) | run R15, scripts/check_cells.tcl |
| Outline | 1.6:1 at 52%, at most 74,010 um2 | 1.600:1, 73,164 um2 | doc/plan.rst 11.1 |
| Utilization, final | -- | R15: 54.8% with macros | run R15, scripts/check_cells.tcl |
| Signal layers | M1 to M7, M8/M9 power | R15: signoff routing, lvs and drc pass | run R15 |
| RTL proof | every register | R18: passes alone (7 of 7 items), not as a full proof: 17 of 62,131 compare points (u_ghash.z bits) rest on 20,000 random cycles; fails in every whole run on R17's and R8's netlists ('tool:' row) | runs R18, R17 and R8, signoff rtl |
| Edge faults (electrical) | 320 ps | R15: signoff electrical passes (largest 315.7 ps at SS, 298.5 ps at FF) | run R15, signoff electrical |
| Static IR drop | 3% per rail | R15: 1.23% on VDD (8.6 mV), 2.24% on VSS (15.7 mV), static, SRAM power estimated | run R15, signoff ir |
| Power | -- | R15: 143.4 mW (TT, SRAM power estimated) | run R15, signoff power |
| Detailed routing memory | below the machine's 47 GB | R15: route stage 22.8 and 26.2 GB, final ECO 29.0 GB, on 12 threads | run R15 |
| Cell count | about 50,000 (estimate) | 114,384 synthesized cells (about 105,420 logic cells); 126,694 in the final layout without physical cells | run R11, signoff size and scripts/check_cells.tcl |
| Coverage | 90% lines and branches | 100% / 100% | signoff coverage, b97ee2f (local run) |
| Mutants | 85% / 70% | 29 of 30, 19 of 20 | signoff mutants, b97ee2f (local run) |
| CI time | about 20 minutes | 18 and 21 minutes alone; 20 and 25 beside ECO runs, 26 beside release run R12, 28 beside release run R13's route stage, 26 beside trial E4, 33 beside release run R16's placement and global route, 31 beside release run R19's global and detailed route; 35 alone with the lost-line case | clean clones of e9bcca9, 0444561, d2d865d, d8f86f9, 659b59b, 852a6e6, ccb9645, d056d9a, adcd6ff and fb4d4b4 |

## Test

    make ci

This runs the reference model's selftest, `signoff run --only
lock,design,bench,mutants,coverage`, the bench's discarded-line case, its
lost-line case (reset_alone on a copy of the RTL whose cclk reset keeps the
egress unit's waiting lines must fail in the reset_lines test), the
four-state reset simulation with its bad-input case, the flow through
placement, `signoff run --early` on the placed database, the floorplan
check with its bad-input case, and the bad-input cases of the final ECO's
DRT-1231 retry and of the finish recipe, three at a time. It took 21 minutes on a clean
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
