======================================================================
Trial E4: the Trunk Rule's Wide Wires in the Final ECO, on R13's Build
======================================================================

Trial E4 finds the cause of run R13's four routing faults and tries the
fix of commit ccb9645 on R13's own build (the folder of the release run,
its checkout moved to ccb9645): the new check on R13's final database,
then one more final-ECO round (round 3) with the check after it, the GDS
again, the project's checks and a whole sign-off. It is not a clean run:
rounds 1 and 2 and everything before them are R13's (commit 852a6e6).

1. The Faults
=============

Sign-off's routing check on R13 failed on four M6 Metal Spacing faults
between u_xts/_02084_ and cclk_trunk_4_net (three) or cclk_half_0_net
(one), between x = 166.7 and 190.3 um at y = 172.8 to 173.1 um. Read on
the database:

* cclk_trunk_4_net has the trunk rule (flow/global_route.tcl): 0.16 um on
  M6 and M7, spacing 0.072 um. Its M6 segment at y = 173.008 um runs from
  x = 172.956 to 190.224 um, its edge at y = 173.088 um.
* u_xts/_02084_ has an M6 wire of the layer's width (0.032 um) at
  y = 173.136 um from x = 170.316 to 202.668 um: 0.032 um from the trunk
  wire's edge over 17 um of parallel run. The layer's spacing table asks
  0.072 um beside a wire wider than 0.033 um. The faults are real.
* The wire was not there after the route stage: in the databases of the
  first detailed route, of the route stage's end and of the fill stage,
  u_xts/_02084_ has only its M6 wires at y = 189.008 and 190.544 um. It
  was not in the list of nets that round 2 routed, so round 1 routed it
  (its load u_xts/wire27701 is a buffer of the final ECO), with the
  trunk net held as FIXED.
* The router reported 0 violations at the end of round 1, and the final
  ECO's check after it (the router's checker in a process of its own)
  found none of the four. The router's checker run afresh on R13's final
  database in a box around them (165 to 192 um by 171 to 175 um) found
  no marker at all: with the nets as the database holds them, with the
  trunk nets' rule cleared, and with every guide removed and every wire
  ROUTED. A write and read of the nets' DEF gave none either.
* The same nets with each wide segment also drawn as a patch of its full
  width gave the markers: five, the four of sign-off and one more on the
  same pair (two boxes of one fault).

So the router and its checker do not hold a neighbour to the spacing
table beside a wide wire of a non-default rule as the database encodes
it, and do when the same metal is also drawn as a patch.

2. The Fix (Commit ccb9645)
===========================

* flow/eco_procs.tcl, rkb_patch_wide: each wire segment of a net with a
  non-default rule that is wider than its layer's width is drawn once
  more as a patch of the same extent (a path of one point with a
  rectangle, as the router writes its own patches); a patch already in
  the wire is not drawn again. The metal does not change.
* flow/final_eco.tcl: the patches are drawn before the round's route, so
  that the router holds the new wires to the spacing table beside the
  held trunk wires. A net with a non-default rule named by the last
  check stays held, and the other net of its marker is routed.
* flow/final_check_run.tcl: the patches are drawn before the checker
  first loads the design, and the checker runs along every wide segment
  each round (boxes of 1 um around them, merged only where the merged box
  is not much larger), beside the boxes of the routed nets. One box of
  the whole die took more than 24 GB and was ended by the kernel's
  out-of-memory killer.
* tests/cases/wide_bad.tcl, in check-bad: a 2-um M6 wire of a signal net
  drawn at 0.032 um from a trunk segment. On R13's final database the
  check found 1 Metal Spacing marker between net204 and cclk_trunk_0_net,
  none before the change, and none without the patches.

3. Trial E4
===========

===============================  ==============================================
Step                             Result
===============================  ==============================================
New check on R13's final         151 boxes (149 wide segments, unmerged, and 2
database (own process, 4         around round 2's 5 nets): 5 markers between
threads, before the tight        two nets, all on u_xts/_02084_ and the two
merge)                           trunk nets, at sign-off's places; 69 others
                                 (one object each). 20 min beside other runs
Round 3 (12 threads,             read the 3 nets; no repair needed (setup +5.0,
15:24 to 15:59)                  hold +7.4 ps, no slew pin); 1 net routed again
                                 (u_xts/_02084_), the two trunk nets held;
                                 149 patches drawn; 128,507 nets held. The
                                 router saw 4 violations after its first
                                 iterations and ended at 0; route 14 min 10 s,
                                 peak 28.6 GB; the net reaches all its pins;
                                 extracted: **met**, setup +5.0 ps, hold
                                 +7.4 ps, no slew pin
Check after round 3 (own         61 boxes: no marker between two nets on the
process, 12 threads)             routed net or the 11 trunk nets; 20 others;
                                 5 min. No patch drawn (the round's database
                                 holds them)
GDS                              streamed again from the round's database
===============================  ==============================================

The project's checks on the round's layout (make check-clock check-cells
check-bad with the build as it was): the clock check passes at SS
(latest 319.3 ps, skew 50.7 ps) and FF (219.7 / 39.5 ps); the cell check
passes (SLVT 12.5%, utilization 54.8%). check-bad: the cells, clock,
unwired, open and markers bad cases fail their checks as they should,
and wide_bad passes (1 spacing marker between net204 and
cclk_trunk_0_net with the wire drawn, none before). Without the patches
it also found 1 here, where on R13's final database it found none: this
database holds the patches that round 3 wrote, so the test's third run
shows the checker's blind spot only on a database without them.

4. Sign-off
===========

Whole run (``signoff run signoff/rkb.toml -j 10``, not recorded in
runs/signoff.csv, since the layout is not a clean run's) from 16:21:

**SIGNOFF PASS**: 28 checks pass; not applicable: lock (the build's
folder has no locked limits beside it, so nothing was compared; the
repository's lock and design checks pass in CI), frozen, antenna,
rebuilt, levels and faults. runs/e4_signoff.txt holds the check lines
and the verdict as printed.

==============  ===============================================================
Check           Trial E4 (run R13)
==============  ===============================================================
routing         pass: 0 violations of the LEF's rules, 0 shorts, 0 opens of
                128,509 signal nets (R13: 4 M6 spacing faults)
lvs             pass (7 of 7 items)
slack           pass (36 of 36): setup +5.0 ps at SS (func), hold +3.5 ps at
                FF, +20.2 ps at SS
electrical      pass (13 of 13): largest slew 318.7 ps at SS, 318.0 ps at FF,
                against 320 ps (R13: the pending row failed)
clocks          pass: cclk port skew 15.2 ps at SS (at most 44.4), clock-pin
                slew 46.3 ps at TT (at most 60)
drc             pass (154 of 770 windows, seed 1)
ir / power      1.23% VDD, 1.17% VSS / 143.5 mW at TT
rtl             pass in the whole run (7 of 7 items)
==============  ===============================================================

This is not release 1.0: the layout is R13's clean run with one more
round of a later commit run in the same folder by hand, not ``make
signoff`` of a clean checkout. The release run of commit ccb9645 or
later, from an empty build folder, is still to be made; it needs about
5 h 30 min on this machine (R13: 5 h 14 min to its verdict, and the new
check adds about 5 minutes a round).


5. Hand-off Views
=================

``make views``, ``make views-check`` and ``make views-bad`` (threads 2)
were run on trial E4's final layout in the same folder, at 18:19 to
18:33 on the next day, beside the first stages of the next release run:

==================  ==========================================================
Step                Result
==================  ==========================================================
make views          9 min 47 s: GDS, LEF abstract, Liberty models at SS and
                    FF (one corner a session), netlists with and without
                    supply pins, SPEF, SDC of both modes, skew schedule.
                    Model comparison at each corner: **pass**, 234 figures
                    within 0.5 ps of the routed block's own port timing;
                    the early clock-to-output figures are not compared,
                    since the model holds the late arc only
make views-check    **pass** in OpenROAD (netlist 126,147 instances and 718
                    ports, SPEF, func SDC, LEF with 718 pins, M1 to M7
                    obstructed, VDD and VSS on M8 and M9), OpenSTA (both
                    models 720 ports and 1,040 arc sets, netlist with
                    supply ports, shift SDC) and KLayout (GDS 342.144 x
                    213.840 um)
make views-bad      **pass**: the check rejects each broken copy (missing
                    and truncated Liberty, truncated LEF, SPEF and GDS, and
                    a model with one arc moved: 6 of 6 cases)
==================  ==========================================================

The views are built, not committed.
