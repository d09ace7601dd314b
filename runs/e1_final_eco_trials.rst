=====================================================
Trials E1 and E2: the Final ECO's Second Round Again
=====================================================

Both trials ran the final ECO step (flow/final_eco_run.tcl through the
flow's ``run`` target, 12 threads) once, as its second round, on a copy
of run R11's first-round database and extraction (6_final.odb and
6_final.spef of run R11, flow commit f01d5b7), each in a work folder of
its own. They are trials of the step, not layouts of the project: no
GDS was written from them and sign-off did not run on them.

1. What Run R11 Left
====================

Run R11's round 1 left cclk_trunk_0_net open at the input of
cclk_trunk_0_2, with two M6 minimum-area markers on it, although no
change of the round touched the net and the router reported no violation
(sign-off's lvs, parasitics and routing found it), and round 2 stopped in
its detailed route on DRT-1231 at the SE pin of a log-unit flop about 20
um from every change. In both cases the router had ripped up and rerouted
a net that the step had not asked it to route.

The installed router loads a net whose first wire path is FIXED as a
fixed net: it neither rips it up nor writes it back (the router's
database reader marks such a net fixed). So the step now encodes every
untouched signal net's wire again with its paths FIXED just before its
detailed route, and ROUTED again just after it, op for op, and stops if
the new op stream differs from the old in anything but the wire-type bits
(flow/eco_procs.tcl, rkb_rewire, rkb_hold_wires, rkb_release_wires). The
changed cells' nets are the only ones without wires and the only ones
routed. After the route, a new check (rkb_require_connected) joins each
routed net's wire segments, vias and patches with its pin shapes, layer
by layer, and stops the step if a pin is not reached; on run R11's final
database it finds cclk_trunk_0_net open (2 pins not reached) and no open
among 6,453 other routed nets sampled, and tests/cases/open_bad.tcl shows
it passing on run R11's route-stage database and failing once a sink cell
is moved 10 um off its wires.

2. Trial E1: Nets Held
======================

Round 2 with the held nets (22:53 to 23:28, 35 minutes): no clock buffer
resized (latest cclk arrival 360.2 ps at SS, as in R11); net repair saw 25
slew faults and inserted nothing; hold repair inserted 58 buffers on 59
endpoints; 59 cells changed, 118 nets without wires before the route, all
of them touched. 129,014 untouched nets were held FIXED. The detailed
route took 19 min 20 s (peak 28.1 GB) over 21 iterations: 129 violations
after the first, then 13, 12 for seven iterations, 18, 15 for four, then
1 or 2, and 0 at the end. No DRT-1231. Every signal net had wires and
each of the 118 routed nets reached all its pins.

On the step's new extraction: **met**, setup +5.8 ps, hold +5.0 ps, 0
slew pins (round 1: setup +4.3 ps, hold -1.8 ps). The project's clock
check on the result fails as on run R11 (no clock net changed): latest
360.2 ps and skew 95.9 ps at SS, skew 84.6 ps at FF.

The wires of every signal net were compared op for op between the input
database and the output: 129,015 are identical, every clock net among
them; the 60 others are the changed cells' old nets (the 58 new nets have
no counterpart).

3. Trial E2: Nets Held, a Late-End Trim of the Tree, Splits at 294 ps
======================================================================

The same round with two more changes, each aimed at a run R11 miss:

* The clock check's late end. Run R11's latest cclk arrivals at SS all
  lay under cclk_trunk_1_5, whose routed stages took 48 to 90 ps
  (cclk_trunk_1_5_2, a BUFx4 on 8.8 fF, 90.1 ps with its input wire;
  cclk_trunk_1_5_5 and _6, BUFx12f, 70 ps), and the three latest sinks
  sat behind leaf-balance delay buffers that the clock-tree stage's
  estimate had asked for (leaf_delay_1313, _169 and _167, 45 to 56 ps
  each). The trial traced every sink later than 343 ps to the port,
  took out the lowest delay buffer above it, or, with none, sized the
  two lowest clock buffers of its path one step up.
* Electrical. Sign-off's FF view read wire18993/A (a scan-enable load)
  at 324.5 ps, the flow's one extraction 300.5 ps; the trial split far
  loads down to 294 ps (92% of the 320-ps limit) in place of 320.

Results (23:40 to 00:18): 114 sinks over 343 ps; 8 clock buffers sized
up (cclk_trunk_1_5_2, _1_5_5 and six leaf buffers); the three delay
buffers taken out; 17 nets split; 60 hold buffers; latest cclk arrival
on the estimate **342.0 ps**. 87 cells changed, 169 nets routed; 128,979
held. The route took 21 min 0 s (peak 28.5 GB) over 18 iterations (462
violations after the first, then 28, 29, 13, 12 for seven, 21, 15 for
four, 0).

The project's clock check on the result (scripts/check_clock.tcl on the
step's extraction) **passes at both corners**: latest 342.9 ps and skew
78.7 ps at SS (the earliest flop at 264.2 ps), 241.0 ps and 63.8 ps at FF.

Routed and extracted: **missed**, setup -20.2 ps (u_pool/staged_index,
u_xts/buf_line and data_ptr, u_ctr/hw_data), hold -14.9 ps (write data
of u_hold's bank 2 macro at FF), and scan_out[9] at 399.1 ps over the
320-ps limit. Against the estimate after the repairs (setup +5.8, hold
+5.0 ps), the trunk nets that lost a delay buffer or changed driver were
routed anew on their double-width rule, and the routed clock moved far
from the placement estimate that the repairs had used; scan_out[9] was
over the limit already on that estimate, after the 294-ps splits.

4. What the Trials Decided
==========================

* The held nets (commit d26d658) stay in the step: they remove both of
  run R11's faults, and the round met.
* A third round's repairs were run on E2's output and extraction
  without its route (RKB_ECO_DRY, flow of commit 659b59b, whose trim no
  longer acts; the latest arrival was 342.9 ps): 1 net buffer, 3 setup
  buffers, 27 hold buffers, 39 cells changed, 31 nets to route, and on
  the estimate setup +6.4 ps, hold +5.0 ps with no slew pin (scan_out[9]
  repaired). That round's route was not run.
* The trim met its aim on the routed layout (the clock check passes),
  but the round that made it missed on setup and hold, since its repairs
  ran on an estimate that the rerouted trunk nets did not follow; a
  further round on the new extraction was not tried. The split at 294
  ps made a new slew fault at a port. Both were taken out again (commit
  659b59b) before release run R12 began, as neither had a round that
  met. Next: the trim in the first round, followed by rounds that repair
  the data paths on its extraction, or the late end settled where the
  tree is built, before the route.
* The route stage's ECO now also checks its routed nets and every cclk
  trunk net with rkb_require_connected.
