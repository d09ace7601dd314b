==================================================================
Run R18: Finish Recipe of Commit f590f17 on Run R17's Build
==================================================================

Run R18 is not a clean run. It is the finish recipe of commit f590f17
(the final ECO with the clock-pin edges read at TT, flow/clock_pins_run.tcl)
run again in run R17's build folder, on R17's final database, after the
whole sign-off of R17's layout failed on the clocks check's clock-pin
edge at TT (run R17's record, section 4). The RTL and every stage before
the finish recipe are R17's (make signoff of a clean clone of d8654bb).
The stamp 6_final.swapped was removed by hand so that the recipe ran
again; R17's final database, extraction, netlist, GDS and logs were kept
aside first.

1. Finish Recipe
================

========================  =================================================================
Step                      Result
========================  =================================================================
Flavour swaps             0 cells; setup +5.0 ps, hold +8.1 ps (R17's final ECO had met)
Clock pins at TT, before  missed: 3 of 20,764 clock pins over 60 ps, largest 60.5 ps at
                          u_log/g_entry[14].entry_q[69]; one driver over the 56-ps target,
                          u_log/g_entry[14].u_gate.u_icg_leaf_2, ICGx4 to ICGx5 (2 min 9 s)
Final ECO round 1         19:17 to 20:17: the ICGx5 put in, no other repair, 4 nets routed
                          again with 128,883 held; extracted: met, setup +5.0 ps, hold +8.1
                          ps, no slew pin
Router's checker          no marker on the 4 routed nets and the 11 nets with a
                          non-default rule
Clock pins at TT, after   met: 0 pins over 60 ps, largest 53.7 ps at
                          u_pool/g_engine[0].u_engine/g_next[1].block[58]
GDS and stamp             written at 20:29
========================  =================================================================

2. Sign-off
===========

``make signoff`` in the same folder (finish was up to date, so only its
sign-off part ran): the whole run, the rtl check on its own, and the
project's checks, from 20:38.

* Project checks: check-cells passes (SLVT 11.9%, utilization 54.8%, hold
  buffers 3.3%); check-clock passes at SS (latest 326.8 ps, skew 64.0 ps)
  and FF (226.9 ps, 50.9 ps); check-bad, scan-shift, scan-bad, xcheck and
  xcheck-bad pass.
* rtl on its own: PASS, 7 of 7 items in 1,304 s (17 of 62,131 compare
  points on 20,000 random cycles).
* Whole run (``signoff run signoff/rkb.toml -j 10 --record``, 1 h 31 min,
  routing the last to report): **SIGNOFF FAIL**, 24 checks passed,
  routing and lvs failed on the same short, rtl OPEN under its 'tool:'
  row.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 2472 s
           fail shorts: 1 shorts: the inside of u_log/g_entry[14].u_gate.u_icg_leaf_2 to u_log/net18167
   FAIL  routing      5 of 7 items passed, 5440 s
           fail rules/Short/M2: 1 in build/signoff/whole/routing/violations.txt: inst:u_log/g_entry[14].u_gate.u_icg_leaf_2 and u_log/net18167 at 9.295 66.069 um
   SIGNOFF FAIL rkb (not signed off): 24 passed; failed: routing, lvs; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* Figures of the whole run: clocks 22 of 22 (clock-pin edge 53.7 ps at
  TT; cclk port skew 13.9 ps at SS, 11.6 at TT, 9.8 at FF; lclk 18.5
  ps and hclk 6.0 ps at SS); slack 36 of 36 (setup +5.0 ps at SS, hold
  +8.1 ps at FF, output setup +38.4 ps at SS, output hold +43.8 ps at
  FF); electrical 0 pins over (largest 315.6 ps at SS); ir 1.23% on VDD
  (8.59 mV) and 1.16% on VSS (8.15 mV); power 142.5 mW at TT; mutants
  96.7% and 95.0%. The recorded figures went to the build's copy of
  runs/signoff.csv; the repository's copy keeps release 1.0's.

The ICGx5 is wider than the ICGx4 that it replaced, and detailed
placement set it where u_log/net18167, held through the round's route,
has an M2 wire. The router's checker did report the short (box 0 of the
round's check: a Short and three Lef58EolKeepOut markers on M2 near
(9.15, 66.06) um, between inst:u_log/g_entry[14].u_gate.u_icg_leaf_2
and net:u_log/net18167), but the flow counted only markers that name a
net that the round routed, so the round was taken as met.

3. The Check Mended
===================

The check after each final-ECO round (flow/final_check_run.tcl) now also
reads the cells that the round added or resized (6_3_final_eco.cells,
written by the round), checks a box around each, and counts every marker
between one of them and another object. The nets of such markers lose
their wires in the next round and are routed again.

Run on R18's database with R18's round-1 lists (the cell list written by
hand with the one resized cell, as the round now writes it), the check
gives:

.. code-block:: text

   [INFO FLW-0956] The router's checker on 61 boxes around 15 routed nets: 4 markers on those nets, 69 others.
   [INFO FLW-0957]   Short on M2 at 9.1520 66.0600 9.4380 66.0780: inst:u_log/g_entry\[14\].u_gate.u_icg_leaf_2 net:u_log/net18167
   [WARNING FLW-0949] 4 markers of the router's checker on the routed nets; the next round routes 1 nets again.

so the round is missed and no GDS would be written. Round 2 of the
recipe was then started by hand on that database at 22:02 (the loop's
commands for round 2, the check, the TT reading and the GDS); its
result is in section 4.

4. Round 2
==========

Round 2 (22:02 to about 23:10, by hand, the recipe's commands):
u_log/net18167 lost its wires and was routed again, with 128,886 nets
held; no cell changed. Extracted: **met**, setup +5.0 ps, hold +8.1 ps,
no slew pin. The router's checker found no marker on the routed net
(whose box covers the short's place) or on the 11 nets with a non-default
rule; the TT reading after it: 0 clock pins over 60 ps, largest 53.7 ps;
the GDS and the stamp were written.

.. code-block:: text

   [INFO FLW-0989] Final ECO: met (setup 5.0 ps, hold 8.1 ps, 0 slew pins).
   [INFO FLW-0949] No marker of the router's checker on the 1 routed nets and the 11 nets with a non-default rule.
   [INFO FLW-0924] Clock-pin edges at TT: met, 0 of 20764 pins over 60 ps, largest 53.7 ps at u_pool/g_engine[0].u_engine/g_next[1].block[58]$_DFF_P_/CLK; 0 drivers over 56 ps to size up.

5. Sign-off of Round 2
======================

The whole sign-off was run on round 2's database in the same folder
(``signoff run signoff/rkb.toml -j 8 --record``, 1 h 22 min, beside the
first stages of run R19). It ended in **SIGNOFF OPEN**: 26 checks passed,
among them lvs, routing, drc, clocks, slack and ir, and only rtl failed,
under its 'tool:' row, with the same 1,158 registers and 392 unpaired
RTL registers as before. The project's checks and the rtl check on its
own were not run again on this database.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1322 s
   OPEN  rtl          5 of 6 items passed, 2773 s
   PASS  drc          3 of 3 items passed, 2949 s
   PASS  clocks       22 of 22 items passed, 3324 s
   PASS  routing      6 of 6 items passed, 4931 s
   SIGNOFF OPEN rkb (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table compares round 2's figures with round 1's sign-off (section 2).

==========================  ====================  ====================
Figure                      Round 1               Round 2
==========================  ====================  ====================
lvs, routing                fail, 1 short         pass
Setup / hold (SS / FF)      +5.0 / +8.1 ps        +5.0 / +8.1 ps
Shift hold at FF            --                    +7.9 ps
Clock-pin edge at TT        53.7 ps               53.7 ps
cclk port skew at SS        13.9 ps               13.9 ps
Largest edge (electrical)   315.6 ps              315.6 ps
IR drop VDD / VSS           1.23% / 1.16%         1.23% / 1.16%
Power                       142.5 mW              142.5 mW
==========================  ====================  ====================

This layout is R17's RTL (commit d8654bb), which lacks the stream unit's
change of commit 60c70d4, built by a recipe that was changed twice
within the run, so it is evidence for the finish recipe and not a
release.

6. Open
=======

* A clean ``make signoff`` of the present RTL and flow (run R19).
* The rtl check's split verdict stands under its 'tool:' row.
