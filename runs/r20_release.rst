=================================================
Run R20: Release Run of Commit 700ae51
=================================================

Run R20 is ``make signoff`` on a clean clone of commit 700ae51 with an
empty build folder, started at 17:31 on the same machine (15 cores, 47
GB, no swap), with nothing else running beside it until the final ECO.
Its RTL is that of commit 60c70d4 (the eight RTL changes since release
1.0) and its flow that of commit 94cef3d; the commits after them change
the bench, its bad-input cases and the records only. The flow settings
are those of runs R15 to R19.

1. Stages
=========

The table gives each stage's time with run R19's for comparison.

==========================  ===========================================================
Stage                       Run R20 (run R19)
==========================  ===========================================================
Synthesis                   5 min, 17:31 to 17:36 (R19: 6 min 13 s)
Floorplan and placement     20 min (global placement 9 min 32 s, detailed placement
                            5 min 34 s; R19: 20 min)
Clock tree                  10 min 54 s (R19: 10 min 45 s); 148 clock gates resized
                            to ICGx3, cclk leaf means 301.5 to 339.2 ps after the
                            balance passes (R19: 304.5 to 340.5 ps)
Global route                48 min 25 s (R19: 56 min 24 s beside other work); no
                            overflow (usage 22.44%); setup -257.5 ps before its
                            repair (at u_stream/head_expect[77]), +0.8 ps after
                            (R19: -111.2 and +0.3 ps)
Route stage, first route    1 h 8 min (R19: 1 h 3 min): 49,387 violations after
                            iteration 0, 6,863 after 1, 5,338 after 2, 165 after
                            3, 0 at the end; peak 23.1 GB
Route stage, ECO            latest cclk arrival 339.3 ps at SS on the routed
                            estimate (R19: 345.9 ps; limit 350); 2 trunk buffers
                            resized for their routed load; setup -52.7 ps before
                            its repair, +1.3 ps after; 1,381 hold buffers; 1,809
                            cells added or resized (R19: 2,636), 3,553 nets routed
                            again
Route stage, second route   38 min (R19: 42 min): 32,614 violations after iteration
                            0, 2,247 after 1, 0 at the end; peak 27.5 GB; every one
                            of the 3,850 routed nets reaches all its pins. The route
                            stage took 2 h 24 min in all (18:56 to 21:20; R19: 2 h
                            24 min)
Final report of the flow    9 min 24 s, to 21:30
==========================  ===========================================================

2. Finish Recipe
================

==========================  ===========================================================
Step                        Result
==========================  ===========================================================
Flavour swaps               102 cells to SLVT; setup -32.9 to -7.8 ps, hold +0.3 ps
                            (R19: 56 cells, -11.0 to +1.3 ps), 21:31 to 21:35
Clock pins at TT, before    met: 0 of 20,694 clock pins over 60 ps, largest 58.3 ps
                            at u_stream/entry_line[3][18]; one leaf driver over 56
                            ps (cclk_leaf_28) sized up from BUFx12f to BUFx16f
Final ECO round 1           21:37 to 22:03. Latest cclk arrival 327.3 ps at SS at
                            u_xts/stage_data[0][94], one trunk buffer resized for
                            its routed load; setup repair to +6.1 ps on the
                            estimate, 21 hold buffers; 45 cells added or resized;
                            91 nets routed again with 128,624 held. The route
                            stopped on DRT-1231 at u_hold/rec_committed[4]/SE, a
                            scan flop's SE pin; the flow names its net for the
                            next round
Final ECO round 2           22:03 to 22:37. The same repairs; 92 nets routed again,
                            the named net among them. The route stopped on
                            DRT-1231 at u_log/g_entry[6].entry_q[7]/SE
Final ECO round 3           22:37 to the stop at 23:23. The same repairs; 93 nets
                            routed again, both named nets among them. The route
                            passed its first iteration with no DRT-1231 stop (828
                            violations after iteration 0, 182 at 90% of iteration
                            1) when the run was stopped
==========================  ===========================================================

.. code-block:: text

   [INFO FLW-0981] Flavour swap: 102 cells; setup -32.9 -> -7.8 ps, hold 0.3 -> 0.3 ps.
   [INFO FLW-0924] Clock-pin edges at TT: met, 0 of 20694 pins over 60 ps, largest 58.3 ps at u_stream/entry_line[3][18]$_DFFE_PP_/CLK; 1 drivers over 56 ps to size up.
   [INFO FLW-0943] cclk after the repairs: latest arrival 327.3 ps at u_xts/stage_data[0][94]$_DFFE_PP_/CLK.
   [ERROR DRT-1231] Pin u_hold/rec_committed\[4\]$_DFFE_PN_/SE does not have access point
   stopped_pin: round stopped on DRT-1231 at u_hold/rec_committed\[4\]$_DFFE_PN_/SE; its net is routed again in the next round
   [ERROR DRT-1231] Pin u_log/g_entry\[6\].entry_q\[7\]$_DFF_P_/SE does not have access point
   stopped_pin: round stopped on DRT-1231 at u_log/g_entry\[6\].entry_q\[7\]$_DFF_P_/SE; its net is routed again in the next round
   [INFO FLW-0969] Net net19277 of pin u_hold/rec_committed\[4\]$_DFFE_PN_/SE, where the last round's router stopped, is routed again.
   [INFO FLW-0969] Net net19335 of pin u_log/g_entry\[6\].entry_q\[7\]$_DFF_P_/SE, where the last round's router stopped, is routed again.

3. State at the Session's End
=============================

The run was stopped at 23:23, in the final ECO's third round, during
its detailed route, because the round's route, its extraction and
check, the GDS and the whole sign-off (about 1 to 1.5 hours) could not
end before the working session had to land. So it has no GDS, no
sign-off verdict and no project check, view or slack reading on its
layout. The last log lines of the stage:

.. code-block:: text

   [INFO FLW-0994] 93 nets routed again.
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 828.
   [INFO DRT-0195] Start 1st optimization iteration.
   Completing 80% with 182 violations.
   elapsed time = 00:09:38, memory = 28721.79 (MB).
   Completing 90% with 182 violations.
   elapsed time = 00:10:41, memory = 28449.26 (MB).

A stopped run cannot be resumed in a later session (the build folder
is not kept), so the next attempt starts again from a clean checkout.
From the start to the third round's route took 5 h 30 min (R19 reached
its first round in 4 h 18 min): the clean run needs about 6 h 30 min
to 7 h to a verdict on this machine when the final ECO meets
DRT-1231 stops, each of which costs a round of about 30 minutes.

4. Open
=======

* A clean ``make signoff`` of the present RTL and flow to a verdict,
  the views, the project checks and the rtl check on its own on that
  layout.
* The router's DRT-1231 stops at the SE pins of scan flops cost two
  rounds here, as in run R15.
* The rtl check's split verdict stands under its 'tool:' row.
