=====================
Sepiolite-RKB Runs
=====================

Each run of the flow that decided something is listed below, failed ones
too. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specification's uncertainty, from the placed database with estimated
parasitics and ideal clocks until the tree exists. "(tree)" marks a figure
after the clock-tree stage's repair, with placement parasitics and the built
tree; "(GRT)" one on global-route parasitics; DRC counts detailed-route
violations. A dash marks a figure that the stage reached does not give yet.

===  ================  =====================  ============  ============  =============  ===========  ======  ==============  =======================
Run  RTL commit        Stage reached          cclk WNS ps   cclk TNS ns   Hold ps        Overflow     DRC     Std-cell um2    Record
===  ================  =====================  ============  ============  =============  ===========  ======  ==============  =======================
P1   0143f05           detailed place         -103.6        -22.3         --             --           --      16,105 (scan)   p1_placement.rst
P2   3426ed4           global place, stopped  --            --            --             0.33 (GPL)   --      --              p2_no_convergence.rst
P3   3426ed4 + parser  detailed place         -49.3         -0.68         -9.1 (ideal)   --           --      14,415 (synth)  p3_placement.rst
P4   9ce6a9a           detailed place         -54.5         -0.80         -9.2 (ideal)   --           --      14,415 (synth)  p3_placement.rst
P5   9c92b40           global place, failed   --            --            --             0.96 (GPL)   --      --              p5_placement_failed.rst
                       in detailed place
P6   9c92b40           detailed place         -69.0         -4.43         -10.2 (ideal)  0.098 (GPL)  --      --              p6_placement.rst
P7   08d0f3a           detailed place         -15.3         -0.027        -11.4 (ideal)  --           --      --              p7_placement.rst
R1   9ce6a9a           global route, stopped  +0.5 (tree)   0.0 (tree)    -113.8 (tree)  870 gcells   --      --              r1_route_stopped.rst
R2   08d0f3a           detailed route,        -252.5 (GRT)  -161.8 (GRT)  -42.2 (tree)   0            56,187  18,252 (tree)   r2_route.rst
                       stopped in round 2
R3   08d0f3a           global route (trial)   -433.6 (GRT)  -253.2 (GRT)  -50.4 (tree)   0            --      --              r2_route.rst
P8   ef53e29           detailed place         -62.4         -1.28         -9.8 (ideal)   --           --      --              r4_route.rst
R4   ef53e29           final layout, GDS,     -121.7        -4.9          -176.3         0            0       18,583 (final)  r4_route.rst
                       whole sign-off
P9   ef53e29           global route, stopped  -1.6 (tree)   0.0 (tree)    +8.5 (tree)    179 (one     --      --              cts_trials.rst
                                                                                         gcell)
P10  b142754           detailed place         -72.5         -9.35         -9.8 (ideal)   --           --      --              r5_route.rst
R5   b142754           final layout, GDS,     -32.5         -1.23         -38.2 (shift)  0            0       17,585 (final)  r5_route.rst
                       whole sign-off
R6   b142754           final layout, GDS,     +3.2          0.0           +2.0           0            0       17,907 (final)  r6_route.rst
                       ECO, swaps, whole
                       sign-off
R7   b142754           final layout, GDS,     -63.2         -0.29         -1.0 (FF)      0            0       17,986 (final)  r7_release.rst
                       ECO, swaps, whole
                       sign-off (release
                       run, de3dba4)
R8   b142754           final layout, GDS,     -47.6         -0.19         -6.4 (FF)      0            0       18,371 (final)  r8_release.rst
                       ECO, swaps, whole
                       sign-off (release
                       run, 1dbbd13)
R9   b142754           final ECO on R8's      +0.7          0.0           +6.5 (FF)      0            0       18,382 (final)  r9_final_eco.rst
                       final layout, GDS,
                       whole sign-off
                       (d2d865d)
R10  b142754           route stage from R8's  +0.4 (ECO     0.0 (ECO      +8.6 (ECO      0            0       --              r10_route_trial.rst
                       global route, stopped  estimate)     estimate)     estimate)
                       in the second
                       detailed route
                       (5559099)
R11  b142754           release run (e9bcca9)  +4.3          0.0           -2.6 (FF)      0            0       17,964 (final)  r11_release.rst
                       stopped in the final
                       ECO's round 2; round
                       1's layout, GDS,
                       whole sign-off
                       (f01d5b7)
R12  b142754           release run (659b59b)  +5.2 (flow)   0.0           +5.1 (flow)    0            0       17,927 (round   r12_release.rst
                       to the final ECO's                                                                     1)
                       second round (met);
                       sign-off partly run
R13  b142754           release run (852a6e6)  +5.0 (flow)   0.0           +7.5 (flow)    0            0       17,986 (final)  r13_release.rst
                       to the final ECO's
                       second round (met, no
                       marker); SIGNOFF
                       FAIL (routing)
R14  b142754           release run (4e6b0fb)  -28.6 (flow,  --            -10.8 (flow,   0            0       --              r14_release.rst
                       stopped in the final   swapped)                     swapped)
                       ECO's round 1 on
                       DRT-1231
R15  b142754           release run (fb90082)  +5.9 (flow)   0.0           +6.7 (flow)    0            0       17,985 (final)  r15_release.rst
                       to the final ECO's
                       round 4 (two DRT-1231
                       retries, met, no
                       marker); SIGNOFF
                       PASS; release 1.0
R16  d056d9a           release run (d056d9a)  +0.9 (flow,   --            +5.8 (flow,    0            0       --              r16_release.rst
                       stopped in the final   swapped)                     swapped)
                       ECO's round 1 by the
                       session's end
R17  d8654bb           release run (d8654bb)  +5.0 (flow,   --            +8.1 (flow,    0            0       --              r17_release.rst
                       to the final ECO's     final ECO)                   final ECO)
                       round 1 (met, no
                       marker); SIGNOFF FAIL
                       (clocks at TT; rtl in
                       the whole run)
R18  d8654bb           finish recipe of       +5.0 (flow,   --            +8.1 (flow,    0            0       17,984 (final)  r18_finish_tt_edges.rst
                       f590f17 on R17's       final ECO)                   final ECO)
                       build (TT clock-pin
                       edges); SIGNOFF FAIL
                       (lvs: 1 short); round
                       2 by hand: SIGNOFF
                       OPEN (rtl, 'tool:')
R19  60c70d4           release run (60c70d4,  +1.3 (flow,   --            -1.5 (flow,    0            0       --              r19_release.rst
                       bench of adcd6ff),     swapped)                     swapped)
                       stopped in the final
                       ECO's round 1 by the
                       session's end
R20  60c70d4           release run (700ae51)  -7.8 (flow,   --            +0.3 (flow,    0            0       --              r20_release.rst
                       stopped in the final   swapped)                    swapped)
                       ECO's round 3 (two
                       DRT-1231 stops) by
                       the session's end
E3   b142754           finish stage and       -8.4          --            +6.1           --           1       --              e3_final_eco_check.rst
                       final ECO of 9599530
                       on R12's build,
                       stopped at round 2's
                       route
E4   b142754           final ECO round 3 of   +5.0          0.0           +7.4           --           0       17,986 (final)  e4_wide_patches.rst
                       ccb9645 on R13's
                       build, GDS, whole
                       sign-off
E1   b142754           final ECO round 2 on   +5.8          0.0           +5.0           --           0       --              e1_final_eco_trials.rst
                       R11's round-1 layout,
                       nets held (d26d658)
E2   b142754           as E1, with a trim of  -20.2         -0.11         -14.9          --           0       --              e1_final_eco_trials.rst
                       the tree's late end,
                       splits at 294 ps
===  ================  =====================  ============  ============  =============  ===========  ======  ==============  =======================

Run P4 is the CI flow (make ci, 6 threads) on a clean clone of commit
9ce6a9a, the same RTL as P3. Its floorplan database differed from P3's
(the checkout path is recorded in it), so placement did not repeat exactly,
and cclk came out 5.2 ps worse on the same egress paths.

Run R4's figures are sign-off's, on the extracted parasitics of the final
layout (setup at SS, hold at SS, in the functional mode); the router's
violation count is 0 after nine rounds. Its global-route figures were -79.7
ps setup and -167.3 ps hold.

Clock-tree trials T1 to T7 on run P4's placement are in cts_trials.rst.

Run R6 is the first layout of a netlist synthesized with the canonicalize
step, and the first with the ECO step on the routed database and the
flavour swaps after the finish stage. Its setup figure is the flow's own
extraction after the swaps (sign-off read -14.1 ps before them, when the
flow's extraction read the same); its hold figure is sign-off's worst over
both modes and all corners before the swaps. The swaps ran on R6's finish
database in a work folder of their own (r6eco), which holds the final
layout.

Run R7 is the release run (make signoff on a clean clone of commit de3dba4,
stopped after the finish stage; its checks and the whole sign-off were run
directly on that layout). Its setup and hold figures are sign-off's, on the
layout after the flavour swaps.

Run R8 is the release run on a clean clone of commit 1dbbd13 (make signoff
to its end). Its setup and hold figures are sign-off's, on the layout
after the flavour swaps; its cell area is the cell check's (the flow's
own count of standard-cell area without physical cells).

Run R9 is the final ECO step (flow/final_eco.tcl) run by hand on a copy of
run R8's swapped final database: not a clean run. Its setup and hold
figures are sign-off's on the layout after the step's rounds.

Run R10 is the route stage alone from a copy of run R8's global-route
database, stopped in its second detailed route; its figures are the route
stage ECO's own, on the extraction of the first route with the changed
nets estimated, before that route.

Run R11 is make signoff on a clean clone of commit e9bcca9 with an empty
build folder, which stopped in the second round of the final ECO
(RSZ-0074); the finish stage on was run again in the same folder from
commit f01d5b7 and stopped in the same round on DRT-1231. Its figures are
sign-off's on the layout of the final ECO's first round, so it is not a
clean release run.

Trials E1 and E2 are the final ECO step run once more, as its second
round, on copies of run R11's first-round database; their figures are
the step's own, on its extraction after its route (not sign-off's), and
no layout was kept from them.

Run R12 is make signoff on a clean clone of commit 659b59b with an empty
build folder. Its setup and hold figures are the flow's own on the final
ECO's last round (round 2, on the flow's extraction), its cell area the
cell check's on round 1's layout; its sign-off had not ended when the row
was written (the record says which checks had reported).

Run R13 is make signoff on a clean clone of commit 852a6e6 with an empty
build folder. Its setup and hold figures are the flow's own on the final
ECO's round 2 (the same as round 1's), its cell area the cell check's on
the final layout, DRC the final ECO's last route. Its whole sign-off
ended in SIGNOFF FAIL on routing (four M6 spacing faults that round 1
made beside a trunk wire) and on electrical's pending row, which covered
nothing. Trial E4 is one more final-ECO round of commit ccb9645 run in
R13's build, with the check after it, the GDS and a whole sign-off; its
figures are the round's own on the flow's extraction, its cell area the
cell check's, DRC the round's route; not a clean run. Run R14 is make signoff on a clean clone of commit 4e6b0fb with an
empty build folder. It stopped in the final ECO's first round on the
router's DRT-1231; its setup and hold figures are the flow's own on the
extraction of the swapped database, before that round, and DRC is the
route stage's second route. Run R15 is make signoff on a clean clone
of commit fb90082 with an empty build folder; its setup and hold
figures are the flow's own on the final ECO's round 4, its cell area
the cell check's, DRC round 4's route; its whole sign-off ended in
SIGNOFF PASS (setup +5.9 ps at SS, hold +2.0 ps at FF), and it is
release 1.0. Run R16 is make signoff on a clean clone of commit
d056d9a with an empty build folder, stopped in the final ECO's first
round when the working session ended; its setup and hold figures are
the flow's own on the extraction of the swapped database, its overflow
the global route's and its DRC the route stage's second route. Run R17
is make signoff on a clean clone of commit d8654bb with an empty build
folder; its figures are the flow's own on the final ECO's round 1, and
its whole sign-off ended in SIGNOFF FAIL on clocks and rtl. Run R18 is
the finish recipe of commit f590f17 run again on R17's final database in
R17's build, not a clean run; its figures are its final ECO round 1's,
its cell area the cell check's, and its whole sign-off failed on lvs
(one short); after a second round run by hand, a whole sign-off of the
same database ended in SIGNOFF OPEN, only rtl failing, under its
'tool:' row. Run R19 is make signoff on a clean
clone of commit 60c70d4 with an empty build folder, moved to adcd6ff
(bench only) during its global route, stopped in the final ECO's first
round when the working session ended; its setup and hold figures are
the flavour swaps' own on the finish stage's extraction. Trial E3 is the finish stage and the
final ECO of commit 9599530 run in R12's build; its figures are round
1's, on the flow's extraction after the route, and its DRC the one
violation that round 1's router reported.
