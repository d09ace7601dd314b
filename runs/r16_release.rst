=================================================
Run R16: Release Run of Commit d056d9a (Stopped)
=================================================

Run R16 is ``make signoff`` on a clean clone of commit d056d9a with an
empty build folder, started at 02:18 on the same machine (15 cores, 47
GB, no swap). Against release 1.0 (commit fb90082, run R15) its RTL
carries the seven changes of d056d9a (README, changes since the
freeze), its finish stage fails unless a final-ECO round ends met with
no marker of the router's checker, and its hand-off views write each
mode's SDC from the constraints that sign-off reads (commit 484d48c).
The flow settings are R15's.

**The run was stopped at 06:28, in the final ECO's first round, before its detailed route, when the working
session had to end.** Its route stage took 2 h 22 min against R15's
1 h 6 min, so the flow could not reach the final ECO's end and the
sign-off (about 70 minutes after it) within the session. Nothing in the
design or the flow stopped it. There is no final layout and no verdict,
and release 1.0 stays the signed-off layout.

1. Stages
=========

The stages that ended, against run R15, are as follows:

==========================  ===========================================================
Stage                       Run R16 (run R15)
==========================  ===========================================================
Synthesis                   7 min 42 s (R15: 2 min 53 s), beside a CI trial
Floorplan and placement     20 min (global placement 9 min 55 s, detailed placement
                            6 min 2 s; R15: 12 min)
Clock tree                  11 min 33 s (R15: 5 min 49 s); leaf balance 1,475 delay
                            buffers on 1,239 leaf nets, leaf means 301.7 to 336.8
                            ps on the placement estimate
Global route                40 min 54 s; no overflow (usage 21.93%); setup -151.7
                            ps before its repair, -15.3 ps after (R15: -514.7 and
                            0.0 ps); the worst path runs from the crossing-buffer
                            macro's read data to u_stream/head_expect[121]
Route stage, first route    1 h 20 min (R15: 31 min): 48,360 violations after
                            iteration 0, 6,536 after 1, 4,725 after 2, 163 after
                            3, 0 at the end; peak 23.0 GB
Route stage, ECO            latest cclk arrival 315.5 ps (R15: 321.3 ps); one trunk
                            buffer resized (cclk_trunk_5_0_6, BUFx8 to BUFx12f for
                            27.2 fF); setup -39.4 to +0.5 ps and hold -8.4 to
                            +10.0 ps on the estimate; 1,511 cells added or resized,
                            2,988 nets routed again
Route stage, second route   35 min 12 s (R15: 17 min 22 s): 26,892 violations after
                            iteration 0, 0 at the end; peak 26.4 GB; every one of
                            the 3,330 routed nets reaches all its pins. The route
                            stage took 2 h 22 min in all (R15: 1 h 6 min)
Finish and swaps            109 cells to SLVT; setup -26.2 to +0.9 ps, hold +5.8 ps
                            (R15: 146 cells, -45.9 to +0.3 ps)
Final ECO, round 1          latest cclk arrival 315.4 ps; 11 setup endpoints and no
                            hold endpoint to repair; stopped during its repairs
==========================  ===========================================================

The swap stage's summary and the first final-ECO round's log at the stop:

.. code-block:: text

   [INFO FLW-0981] Flavour swap: 109 cells; setup -26.2 -> 0.9 ps, hold 5.8 -> 5.8 ps.
   [INFO FLW-0995] cclk: 18885 register clock pins, latest arrival 315.4 ps.
   [INFO FLW-0991] 50 clock buffers above the latest sinks; 0 resized for their routed load.
   [INFO FLW-0996] Slew round 1: 1 nets with pins over the limit.
   [INFO FLW-0996] Slew round 2: 0 nets with pins over the limit.
   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0034] Found 15 slew violations.

2. What Is Not Known
====================

The stop came in the final ECO's first round, so its route, its check,
the GDS, the project's checks, the whole sign-off and the hand-off views
were not run. The macro slacks of the skew schedule's section 5 were
taken on a copy of the swapped database (scripts/macro_slacks.tcl at SS
and FF). The new finish recipe and
the views' new SDC and models have therefore not yet run on the rkb
design. Why both detailed routes took more than twice as long as R15's
on a layout of the same size and usage was not studied.

3. Next
=======

``make signoff`` of the same commit is to be started at the very top of
a working session, because R15 needed about 5 hours from start to
verdict and R16's routes ran longer still.
