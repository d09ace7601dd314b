=================================================
Run R19: Release Run of Commit 60c70d4
=================================================

Run R19 is ``make signoff`` on a clean clone of commit 60c70d4 with an
empty build folder, started at 02:32 on the same machine (15 cores, 47
GB, no swap). Its RTL is that of commit 60c70d4 (the eight RTL changes
since release 1.0) and its flow that of commit 94cef3d. At 03:28, during
the global route, the clone was fast-forwarded to commit adcd6ff, which
adds the bench test enable_latency and changes no file that the flow
reads; the sign-off part of the run reads that bench. Beside the run
stood the whole sign-off of run R18's second round (until 03:54) and a
CI trial of adcd6ff (03:40 to 04:11).

1. Stages
=========

The table gives each stage's time with run R17's for comparison.

==========================  ===========================================================
Stage                       Run R19 (run R17)
==========================  ===========================================================
Synthesis                   6 min 13 s (R17: 6 min), 02:32 to 02:38
Floorplan and placement     20 min (global placement 9 min 20 s, detailed placement
                            6 min 30 s; R17: 20 min)
Clock tree                  10 min 45 s (R17: 9 min 8 s); 148 clock gates resized
                            to ICGx3, cclk leaf means 304.5 to 340.5 ps after the
                            balance passes
Global route                56 min 24 s beside a whole sign-off and a CI trial
                            (R17: 36 min 17 s); no overflow (usage 22.48%, R17
                            21.90%); setup -111.2 ps before its repair (at
                            u_egress/mesh_req_addr[7]), +0.3 ps after (R17: -99.1
                            and +0.2 ps)
Route stage, first route    1 h 3 min (R17: 1 h 4 min): 48,636 violations after
                            iteration 0, 165 after 3, 0 at the end; peak 23.3 GB
Route stage, ECO            latest cclk arrival 345.9 ps at SS (R17: 326.2 ps; limit
                            350); no clock buffer resized; setup -57.7 ps before its
                            repair, +0.5 ps after; 1,366 hold buffers; 2,636 cells
                            added or resized (R17: 1,551), 4,785 nets routed again
Route stage, second route   42 min (R17: 44 min): 36,582 violations after iteration
                            0, 2,420 after 1, 0 at the end; peak 26.9 GB; every one
                            of the 5,086 routed nets reaches all its pins. The route
                            stage took 2 h 24 min in all (04:07 to 06:30; R17: 2 h
                            24 min)
==========================  ===========================================================

The route stage ended at 06:30 and the flow's final report at 06:42
(10 min 52 s).

2. Finish Recipe
================

==========================  ===========================================================
Step                        Result
==========================  ===========================================================
Flavour swaps               56 cells to SLVT; setup -11.0 to +1.3 ps, hold -1.5 ps
                            (R17: 28 cells, -12.5 to +1.7 ps, hold +8.1 ps), 06:47
Clock pins at TT, before    met: 0 of 20,693 clock pins over 60 ps, largest 53.1 ps
                            at u_stream/g_count[9].count_q[8]; no driver to size up
Final ECO round 1           started 06:50; latest cclk arrival 345.6 ps at SS, no
                            clock buffer resized, one net over the slew limit
                            repaired; then its timing repairs and route
==========================  ===========================================================

.. code-block:: text

   [INFO FLW-0981] Flavour swap: 56 cells; setup -11.0 -> 1.3 ps, hold -1.5 -> -1.5 ps.
   [INFO FLW-0924] Clock-pin edges at TT: met, 0 of 20693 pins over 60 ps, largest 53.1 ps at u_stream/g_count[9].count_q[8]$_SDFF_PP0_/CLK; 0 drivers over 56 ps to size up.
   [INFO FLW-0995] cclk: 18885 register clock pins, latest arrival 345.6 ps.

3. State at the Session's End
=============================

The run was stopped at 06:57, in round 1's repairs before its route and
before it wrote any file, because round 1 (about an hour) could not end
before the working session had to land. So it has no GDS, no sign-off
verdict and no project check on its layout. Every stage up to the flavour swaps is saved in its build
folder. Resumed with the same command in the same folder, make runs the
finish recipe again from its start, because the finish stamp is not
written: the flavour swaps then read the swapped database a second
time, which an uninterrupted run does not do. Round 1 then starts
again.

That build folder is not on the machine that the project runs on now,
so the run cannot be resumed; its figures above stand as measured, and
a new clean `make signoff` is needed for a verdict.

The latest cclk arrival of this layout, 345.6 ps at SS, is 4.4 ps under
the clock check's 350-ps limit (R17: 326.8 ps), so the clock check on
the final layout is at risk.

4. Open
=======

* The final ECO's rounds, the GDS, the project checks, the whole
  sign-off and the rtl check on its own.
* The rtl check's split verdict stands under its 'tool:' row.
