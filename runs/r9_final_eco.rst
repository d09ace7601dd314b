==============================================
Run R9: The Final ECO on Run R8's Layout
==============================================

The final ECO step (flow/final_eco.tcl, commit d8f86f9) run by hand, twice,
on run R8's swapped final database (a copy of the R8 release clone's build
folder, commit 1dbbd13), then the GDS, the project's own checks, the whole
sign-off (recorded) and the rtl check on its own beside it. This is not a
clean run: everything up to the flavour swaps is run R8's. It decides
whether the step closes R8's misses at their causes.

1. What R8 Left, and Why
========================

On R8's final database, timed in the flow with the finish stage's
extraction, the figures equal sign-off's: setup -47.64 ps at SS (sign-off
-47.64), hold -6.25 ps (sign-off -6.4 at FF), and the same slew pins
(360.85 ps at the worst). So the step can judge its work on the flow's own
extraction.

* Setup and the worst slew pins: the enable of the clock-gate copies of
  u_pool/g_engine[1].u_engine/g_next[0] reached its far ENA pins through
  a 109-ps wire (slew 327 ps at the worst endpoint's pin, 360.8 ps at the
  worst copy). The route stage's ECO had not buffered it: every
  makeBufferedNet failed there (RSZ-0075, 30 drivers in R8's log), because
  the step read an extraction with no estimate model set, so the resizer
  had no Steiner tree to buffer from.
* With the placement estimate set first and the extraction read over it,
  one net repair on R8's database inserted 26 buffers in 67 nets and took
  setup from -47.6 to -6.0 ps (a probe run, same database). It left about
  30 nets over the limit that it counted as repaired: the scan-enable pins
  of the clock-gate copies in u_xts and u_egress among them.
* Clock skew at SS (85.7 ps in the project's check): the latest sinks
  (347.6 ps) lay under cclk_trunk_1_5_4, a BUFx6f picked for 18 fF that
  drives 23.6 fF routed, and its parent cclk_trunk_1_5, a BUFx12f on
  40.1 fF.

2. The Step
===========

In order, on the swapped database with its extraction under a placement
estimate:

1. The clock buffers on the clock paths of the sinks within 10 ps of the
   latest are sized again by the clock tree's own table for their routed
   load, upward only.
2. Net repair (repair_design, 10% slew margin); then each net that still
   has a load pin over the limit gets a buffer at the centre of its far
   loads (loads split in two groups by place), in up to three rounds.
3. Setup repair (5-ps margin), hold repair (5-ps margin) in the functional
   mode and with the shift mode's scan-input budget, net repair and the
   splits again.
4. Fillers out; every unchanged cell locked while the changed ones are
   legalised; the changed cells' nets lose their wires; incremental global
   route and detailed route; fillers back; database, DEF, netlist; a new
   extraction and the timing on it, with a verdict (met or missed) that
   the flow reads to run another round (three at most).

==============================  =====================  =====================
Item                            Round 1                Round 2
==============================  =====================  =====================
Start (flow's extraction)       setup -47.6 ps, hold   setup -8.0 ps, hold
                                -6.2 ps, 67 nets over  -1.6 ps, 3 pins over
                                the slew limit         the slew limit
Clock buffers resized           2 (cclk_trunk_1_5_4    0 (latest sink
                                BUFx6f -> BUFx8,       342.0 ps)
                                cclk_trunk_1_5
                                BUFx12f -> BUFx16f)
Net repair                      26 buffers in 67 nets  resizes only
Far-load splits                 12 nets                2 nets
Setup repair                    11 buffers, 3 resized  1 buffer, 8 resized
Hold repair                     7 buffers              2 buffers
Cells added or resized          61                     11
Nets routed again               111                    22
After repairs (estimate)        setup +5.2, hold +5.2  setup +5.2, hold +5.3
Detailed route                  0 violations, 20 min   0 violations, 19.5 min
                                (peak 25.7 GB, 8       (peak 25.8 GB)
                                threads)
After route (extracted)         setup -8.0, hold       setup +0.7, hold
                                -1.6, 3 slew pins:     +5.3, 0 slew pins:
                                missed                 met
Round time                      about 40 min           about 42 min
==============================  =====================  =====================

Round 1's route moved setup by 13 ps: it rerouted the two trunk nets of the
resized clock buffers (the incremental global route also took the trunk
rule off cclk_trunk_1_net, GRT-0273), and the detailed router moves the
neighbours of the changed nets too (249 and 1,367 violations in its first
pass for 22 and 111 changed nets). Round 2, with no clock change, moved it
by 4.5 ps. Each detailed route takes about 20 minutes however small the
change: 10 for pin access over the whole block and 10 for the first pass.

3. Faults Found on the Way
==========================

The first whole sign-off on round 2's layout was stopped after two checks
had failed, and each fault was mended in the step:

* grid: 378,580 supply pins on no net. The step put the fillers back
  without joining them (and its new cells) to the supplies; global_connect
  now follows (commit 152f47a), and a run of it on the database left no
  supply pin unconnected.
* lvs: 14 of 134,798 nets open, among them net34004 (enables of two
  clock-gate copies in u_log) and eco_slew_3_net34027 (a split of the
  egress clock-gate copies' scan enable). They had no wires at all: the
  incremental global route had been started after the repairs, so new
  nets whose cells legalisation did not move got no guide, and the
  detailed route left them unrouted with no violation. The step now starts
  the incremental route before any change, routes any net left without
  wires, and stops if one remains after its route (commit a516bf1).
* Round 3 (the same step on the mended database) stopped on that last
  guard: the 14 nets, marked by taking a pin off and putting it back, were
  still unrouted. The step now marks them by moving the driver a site over
  and back, as legalisation moves a cell (commit d2d865d).
* Round 4's first start was killed by the kernel for want of memory (26 GB,
  beside run R10's router and a CI trial); R10 was stopped and round 4 run
  again alone.

4. Checks and Sign-off
======================

On the layout of round 2 with its supply connections made (global_connect
run on it by hand, as commit 152f47a now does in the step), from 15:51:

* Project's checks (make's targets with the layout already built): cells
  pass (SLVT 12.0%, 15,932 of 132,415 cells; utilization 55.3%; hold
  buffers 5.7%, 14,480, of which 0.4% are needed at SS and 1.7% at FF;
  worst hold 28.4 ps at SS and 6.5 ps at FF on the flow's view); clock
  passes at SS (insertion 342.0 ps, skew 79.3 ps: late 262.7 to 342.0,
  early 225.8 to 294.1) and at FF (238.5 / 61.3 ps), every macro pin
  within the schedule's band; the scan shift passes; the cells and clock
  bad-input cases fail their checks as they should. The new unwired-net
  case (tests/cases/unwired_bad.tcl) fails on this layout at its first
  step, because the layout itself has 14 nets without wires; run on R8's
  final database it passed the good database and stopped on one net
  stripped of its wires, as it should.
* Whole sign-off (recorded, -j 8, 15:51 to 16:37): **SIGNOFF FAIL**, 24
  passed; lvs, parasitics and routing fail on the 14 nets, routing also
  on 3 Metal Spacing markers on M6 (cclk_half_0_net and u_ctr/_09307_
  at 87.2 and 88.1, 172.3 um; cclk_trunk_2_net and u_ctr/net18380 at
  109.2, 184.3 um), which the detailed router did not report; electrical
  is open under its row (6 pins at FF). Passing: lock, size, structure,
  design, bench, grid, equiv, coverage, placement, power (143.6 mW),
  slack, corners, gatesim, crossings, mutants (29/30, 19/20), drc (154 of
  770 windows), clocks, constrained, exceptions, sdc, macros, ir (1.23%
  on VDD, 2.04% on VSS) and rtl.
* rtl run on its own: PASS, 7 of 7 items (17 of 62,122 compare points on
  random cycles).

========================  =================  =================
Sign-off item             Run R9             Run R8
========================  =================  =================
Setup, worst (SS, func)   +0.7 ps            -47.6 ps
Hold, worst (FF)          +6.5 ps            -6.4 ps
Hold at TT / SS           +13.5 / +18.1 ps   pass
Slew pins over 320 ps     0 / 0 / 6          81 / 56 / 90
(SS / TT / FF)            (324.7 ps)         (363.9 ps)
lvs                       fails: 14 nets     pass
                          open
parasitics                fails: the same    pass
                          14 nets
routing                   fails: the 14      pass
                          nets and 3 M6
                          spacing markers
rtl                       pass               fail
========================  =================  =================

The 14 unrouted nets carry no wire in sign-off's extraction, so the
timing and the edges on them and on the paths through them are not judged
on a route; one of them (eco_slew_3_net34027) joins 40 scan-enable pins of
the egress clock-gate copies.
