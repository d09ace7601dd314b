=================================================
Run R17: Release Run of Commit d8654bb
=================================================

Run R17 is ``make signoff`` on a clean clone of commit d8654bb with an
empty build folder, started at 07:20 on the same machine (15 cores, 47
GB, no swap), with nothing else running beside it. Its RTL and flow are
those of commit d056d9a (the seven RTL changes) and 484d48c (the finish
recipe and the views' SDC and models); commits after 484d48c and up to
d8654bb change records and the README only. The flow settings are R15's
and R16's.

1. Stages
=========

==========================  ===========================================================
Stage                       Run R17 (run R16)
==========================  ===========================================================
Synthesis                   5 min 26 s (R16: 7 min 42 s beside a CI trial)
Floorplan and placement     20 min (global placement 8 min 40 s, detailed placement
                            6 min 54 s; R16: 20 min)
Clock tree                  9 min 8 s (R16: 11 min 33 s)
Global route                36 min 17 s; no overflow (usage 21.90%); setup -99.1
                            ps before its repair (at u_xts/buf_line[2][19]), +0.2
                            ps after (R16: -151.7 and -15.3 ps)
Route stage, first route    1 h 4 min (R16: 1 h 20 min): 48,393 violations after
                            iteration 0, 6,320 after 1, 4,557 after 2, 126 after
                            3, 0 at the end; peak 23.0 GB
Route stage, ECO            latest cclk arrival 326.2 ps (R16: 315.5 ps); no clock
                            buffer resized; 1,551 cells added or resized, 3,093
                            nets routed again
Route stage, second route   44 min (R16: 35 min): 26,580 violations after iteration
                            0, 0 at the end; peak 27.3 GB; every one of the 3,425
                            routed nets reaches all its pins. The route stage took
                            2 h 24 min in all (R16: 2 h 22 min)
Final report of the flow    11 min 16 s
Flavour swaps               28 cells to SLVT; setup -12.5 to +1.7 ps, hold +8.1 ps
                            (R16: 109 cells, -26.2 to +0.9 ps)
==========================  ===========================================================

2. Final ECO
============

Round 1 (11:14 to 12:21): 8 cells added or resized (3 setup endpoints
repaired, 2 hold buffers), latest cclk arrival 326.8 ps at
u_ctr/hw_data[176]; 18 nets routed again with 128,869 held; 0 router
violations; every routed net reaches all its pins. Extracted: **met**,
setup +5.0 ps, hold +8.1 ps, no slew pin. The router's checker found no
marker on the 18 routed nets and the 11 nets with a non-default rule
(133 markers on other nets inside its 66 boxes, which the round did not
route). The GDS and the finish stamp were written at 12:21:

.. code-block:: text

   [INFO FLW-0989] Final ECO: met (setup 5.0 ps, hold 8.1 ps, 0 slew pins).
   [INFO FLW-0949] No marker of the router's checker on the 18 routed nets and the 11 nets with a non-default rule.

3. Project Checks, Views and Sign-off
=====================================

The final layout's picture is runs/r17_final.png (scripts/layout_picture.py on the final DEF).


======================  ===========================================================
Check                   Result
======================  ===========================================================
Cells (check-cells)     **passes**: SLVT 11.9% (15,058 of 126,507); utilization
                        54.8%; hold buffers 3.3% (8,258), needed 0.4% at SS and
                        1.3% at FF; worst hold 22.8 ps at SS, 8.1 ps at FF
Clock (check-clock)     **passes**: SS latest 326.8 ps (limit 350), skew 64.1 ps
                        (limit 80); FF 226.9 ps, skew 50.9 ps; every macro pin
                        within its 40-ps band at both corners
Scan shift, scan-bad    pass (the two bad cases fail their check)
Four-state reset        xcheck passes; xcheck-bad passes (its bad case fails)
rtl, run on its own     PASS, 7 of 7 items (17 of 62,131 compare points rest on
                        20,000 random cycles)
Hand-off views          ``make views`` exit status 0; MODEL COMPARISON PASS at SS
                        and at FF (234 figures each). views-check and views-bad
                        were not run before the session ended
======================  ===========================================================

The whole sign-off (``signoff run signoff/rkb.toml --record``) started
at 12:21. **It had not ended when the working session had to land, at
13:12, so run R17 has no verdict.** By then these checks had passed:
size, structure, design, bench (17 of 17), placement, grid, coverage,
equiv, power, lvs, crossings, gatesim, macros, ir, electrical,
parasitics, slack (36 of 36), corners and mutants, then drc; lock, frozen,
antenna and rebuilt were not applicable; routing, clocks and the rest
had not reported. **rtl failed within the whole run**, so the whole run
cannot end in SIGNOFF PASS, while the rtl check run on its own beside it
on the same netlist passed (7 of 7 items):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2964 s
           fail registers: 1159 of 19595 registers' next states differ from the RTL: u_link_lclk.u_sync.meta, u_ctr.q_decrypt[0], u_ctr.q_decrypt[1], u_ctr.q_decrypt[2], u_ctr.q_decrypt[3] and 1154 more
           note: 392 registers of the RTL have no partner: u_pool.g_engine[0].u_engine.round_macro_q[0], u_pool.g_engine[1].u_engine.round_macro_q[0], u_pool.g_engine[2].u_engine.round_macro_q[0], result_reason[1], u_ingress.xb_room[1] and 387 more
           note: 2 registers of the final netlist have no partner: u_link_lclk.u_sync.meta[0], u_link_lclk.u_sync.meta[1]

Run R8's netlist gave the same split (1,157 to 1,159 registers in the
whole run, a pass alone); run R15's passed both ways. Its cause was not
studied in this session.

Port and macro slacks on the final database (scripts/port_slacks.tcl
and scripts/macro_slacks.tcl, func constraints, extracted): worst
output setup +27.9 ps at SS (cclk), worst output hold +42.9 ps at FF
(cclk); input hold +9.4 ps at FF (lclk). The macro slacks are in
section 5 of the skew schedule.

4. Whole Sign-off Again, and the rtl Check
==========================================

On the next working day the whole sign-off ran again on R17's final
layout, in the same build folder, with nothing else beside it but the
hand-off views' checks for its first 12 minutes: ``signoff run
signoff/rkb.toml -j 10 --record``, with the configuration's patience
raised from 4 to 8 for this run only (to see whether the rtl check ran
out of time). It ended in **SIGNOFF FAIL** after 62 minutes: 25 checks
passed, rtl and clocks failed.

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 3744 s
           fail slew/func/TT: 60.52 ps (at most 60), u_log/g_entry[14].entry_q[69]$_DFF_P_/CLK; 3 of 19348 pins over
           fail slew/shift/TT: 60.52 ps (at most 60), u_log/g_entry[14].entry_q[69]$_DFF_P_/CLK; 3 of 19348 pins over
   FAIL  rtl          5 of 6 items passed, 2870 s
           fail registers: 1158 of 19595 registers' next states differ from the RTL: u_link_lclk.u_sync.meta, u_ctr.q_decrypt[0], u_ctr.q_decrypt[1], u_ctr.q_decrypt[2], u_ctr.q_decrypt[3] and 1153 more
   SIGNOFF FAIL rkb (not signed off): 25 passed; failed: rtl, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* clocks: the three pins over the 60-ps clock-pin edge limit at TT are
  flops of one clock-gate copy, u_log/g_entry[14].u_gate.u_icg_leaf_2
  (ICGx4, 17 flops). The final ECO's rounds read SS and FF only, and the
  project's clock check reads the clock-pin edge at SS and FF against no
  limit, so nothing in the flow saw it. Run R18 mends it.
* rtl: the check's first reading ran from 17:34 to 18:10 and its last,
  optimised reading then failed with the same figures as in the first
  whole run, although patience was twice as large. ``signoff run --only
  rtl -j 10`` and ``--only equiv,rtl -j 2`` on the same files, started
  after it, both passed 7 of 7 items (1,408 and 1,405 s, first reading).
  Run R8's netlist gave the same split with patience 12. The item stands
  as a 'tool:' row in signoff/pending; the check run on its own is the
  stand-in, and make signoff fails unless it passes there.
* The other checks: slack 36 of 36 (setup +5.0 ps at SS, hold +8.1 ps at
  FF, output setup +37.8 ps at SS, output hold +43.8 ps at FF); clock
  port skew 13.9 ps (cclk), 18.5 ps (lclk), 6.0 ps (hclk) at SS;
  electrical 0 pins over (largest slew 315.6 ps at SS); ir 1.23% on VDD
  (8.59 mV) and 1.16% on VSS (8.15 mV); power 142.5 mW at TT; routing
  0 opens, shorts and violations; lvs, drc, crossings, gatesim, macros,
  equiv, bench 17 of 17 and the rest pass.
* views-check and views-bad on R17's views: VIEWS CHECK PASS (openroad,
  sta, each mode, klayout); views-bad rejects every broken copy (TEST
  PASS).

5. Next
=======

Run ``make signoff`` of the same commit (or a later one that changes
only records) at the very top of a session, because this flow needs
about 6 h 10 min from a clean checkout to a verdict (route stage 2 h
24 min, the flow's final report 11 min, the whole sign-off over 50
min), which the 6-h landing window does not hold.
