=================================================
Run R15: Release Run of Commit fb90082
=================================================

Run R15 is ``make signoff`` on a clean clone of commit fb90082 with an
empty build folder, started at 00:40 on the same machine (15 cores, 47
GB, no swap). Its flow is run R14's with the retry of commit 550c3e6: a
final-ECO round whose detailed route stops on the router's DRT-1231
names the pin, and the next round routes that pin's net again. Commits
after 550c3e6 and up to fb90082 change records and the README only.

The flow ended at 04:33, 3 h 52 min after the start, with the final
layout written (GDS included); the whole sign-off and the project's own
checks ran after it, and make signoff ended at about 05:40 with exit status
0. **Run R15 ends in SIGNOFF PASS with every project check passing; its
commit, fb90082, is release 1.0.**

1. Stages
=========

==========================  ===========================================================
Stage                       Run R15 (run R14)
==========================  ===========================================================
Synthesis                   2 min 53 s (R14: 4 min 20 s)
Floorplan and placement     12 min (global placement 5 min 28 s, detailed placement
                            3 min 52 s; R14: 17 min)
Clock tree                  5 min 49 s (R14: 7 min 59 s); leaf trim 1,838 delay
                            buffers on 1,068 leaf nets, leaf means 302.1 to 336.9
                            ps on the placement estimate
Global route                26 min 53 s; setup -514.7 ps before its repair, 0.0
                            ps after (R14: -271.2 and +0.7 ps); hold -16.0 ps
                            (repaired in the route stage)
Route stage                 1 h 6 min (R14: 1 h 25 min): first detailed route 31
                            min, peak 22.8 GB, 0 violations; the stage's ECO:
                            latest cclk arrival 321.3 ps (R14: 341.9 ps), one
                            trunk buffer resized (cclk_trunk_4_2, BUFx6f to BUFx8
                            for 19.5 fF), setup -67.8 to -7.4 ps and hold -17.0 to
                            -8.8 ps (estimate), 1,703 cells added or resized,
                            3,364 nets routed again; second route 17 min 22 s,
                            peak 26.2 GB, 0 violations
Flavour swaps               146 cells to SLVT; setup -45.9 to +0.3 ps, hold +2.4 ps
                            at FF (R14: 82 cells, -48.8 to -28.6 ps)
==========================  ===========================================================

2. Final ECO
============

The finished database entered the final ECO with setup +0.3 ps at SS and
hold +6.9 ps at FF on its extraction. Each round made the same repairs
(12 cells added or resized, latest cclk arrival 324.3 ps at
u_ctr/g_window[3].entry_q[70]).

=======  ==========================================================  ================
Round    Result                                                      Time
=======  ==========================================================  ================
1        27 nets routed, 128,504 held. The detailed route stopped    02:47 to 03:01
         on DRT-1231 at u_xts/g_tweak[0].tweak_q[14]/SE (net
         net18684, held); nothing written. scripts/stopped_pin.sh
         named the pin
2        net18684 routed again with the changed nets (28 nets).      03:01 to 03:18
         The route stopped on DRT-1231 at u_stream/g_count[7].
         count_q[36]/SE (net net18574, held); the pin was named
3        both named nets routed again (29 nets, 128,502 held); the   03:18 to 03:47,
         route went through, every routed net reaches all its pins.  check to 03:53
         Extracted: **met**, setup +5.9 ps, hold +6.7 ps, no slew
         pin. The check found 1 marker (an M2 short at (233.70,
         152.05) um between u_pool/write_data[110] and
         u_pool/g_engine[1].u_engine/net27798): 2 nets for round 4
4        no cell changed; 4 nets routed again (the 2 named and the   03:53 to 04:25,
         two pins' nets). Extracted: **met**, setup +5.9 ps, hold    check to 04:32
         +6.7 ps, no slew pin; the check found no marker on the
         routed nets and the 11 nets with a non-default rule.
         Router peak 29.0 GB
=======  ==========================================================  ================

Both stops were at the SE pin of an SDFHx1 scan flop on a held
scan-enable net, like the stops of runs R11 and R14. On R15's swapped
database, u_xts/g_tweak[0].tweak_q[14] stands at x = 158.382 um, as
R14's stopped flop did: its SE pin runs from x = 158.593 to 159.632 um
and its one preferred access point lies at x = 159.597 um, 3 nm west of
x = 159.600 um (7 gcells of 0.570 um). The second pin's access point
lies 993 nm from such a line, and its shape reaches 32 nm past one
(x = 51.870 um), as both earlier pins do. A count over the whole
database found 14,471 pins on 12,065 nets whose shape reaches at most
60 nm past such a line with every preferred access point on the other
side (every one of the 20,811 SE pins has one preferred access point),
so this geometry alone does not pick out the pins that stop the router,
and the cause in the router stays unknown. The retry cost two rounds,
31 minutes.

3. Sign-off
===========

``signoff run signoff/rkb.toml --record`` on the final layout: **SIGNOFF
PASS**, 27 checks pass; not applicable: lock (the clean clone has no
locked limits beside it), frozen, antenna, rebuilt, levels, faults and
record (15 figures written to runs/signoff.csv). The rtl check run on its
own passes (7 of 7 items).

=============  =================================================================
Check          Figure
=============  =================================================================
slack          36 of 36 items; setup +5.9 ps at SS (u_egress/out_ptr[1] to
               u_egress/tweak_block[3][110]), output setup +57.9 ps; hold
               +2.0 ps at FF (rp_tlp_data[246] to u_ingress/beat_data[246]),
               +22.0 ps at SS; shift mode setup +527.3 ps, hold +2.0 ps
clocks         22 of 22 items; cclk port skew 15.2 ps at SS (limit 44.4), 12.6
               at TT, 11.3 at FF over 338 port registers, mean 266.8 ps at
               SS; lclk 12.4 ps, hclk 8.2 ps at SS; clock-pin slew 47.4 ps at
               TT (limit 60)
electrical     13 of 13 items; largest slew 315.7 ps at SS, 298.5 ps at FF
               (limit 320); largest load 18.3 fF (limit 23.0)
ir             VDD 1.23% (8.6 mV), VSS 2.24% (15.7 mV at cclk_trunk_3_4_0)
power          143.4 mW at TT on the workload (macros 103.6 mW, clock 15.5
               mW, leakage 2.8 mW)
routing, lvs,  pass (routing 6 of 6, lvs 7 of 7, drc 3 of 3, parasitics 3 of
drc            3)
=============  =================================================================

4. The Project's Checks
=======================

======================  ===========================================================
Check                   Result
======================  ===========================================================
Clock (check-clock)     **passes**: SS latest 324.3 ps at u_ctr/g_window[3].
                        entry_q[70] (limit 350), skew 57.7 ps (limit 80; late
                        266.6 to 324.3 ps), nominal 287.0 ps; FF 222.3 ps, skew
                        44.9 ps; every macro group within its band at both
                        corners
Cells (check-cells)     **passes**: SLVT 12.5% (15,714 of 126,151 cells);
                        utilization 54.8%; hold buffers 3.2% (7,950), needed
                        0.2% at SS and 1.3% at FF; worst hold 22.2 ps at SS,
                        6.9 ps at FF
Check-bad               passes: the cells, clock, unwired, open, markers and
                        wide bad cases each fail their check
Scan shift              **passes** (10 chains shifted through); scan-bad
                        passes (a tied scan input and a tied scan enable fail)
Four-state reset        **passes** (xcheck); xcheck-bad passes (the report
                        pointer without reset fails)
======================  ===========================================================

5. Hand-off Views
=================

After make signoff, in R15's build folder at 07:07: ``make views`` built
the views from the final layout in 6 min 12 s; the model comparison put
234 figures within 0.5 ps at SS and at FF (MODEL COMPARISON PASS at each
corner). ``make views-check`` passes in OpenROAD, OpenSTA and KLayout,
and ``make views-bad`` passes (every missing or broken view is rejected,
a shifted model arc included).
The layout picture of R15 is runs/r15_final.png (make picture-final).

6. Open After R15
=================

* The cclk tree's late end varies between clean runs of the same flow
  (R13 319.3 ps, R14 350.1 ps, R15 324.3 ps at SS). On R14's databases,
  the routed trunk levels agreed with the clock-tree stage's estimate
  within 1 ps on average, but two trunk nets under cclk_trunk_3 came
  out 16 and 23 ps slower, and a leaf that the trim had raised became
  the latest flop. A route-stage step that takes the trim off such a
  leaf was tried on R14's routed database up to the route (the latest
  arrival went from 341.9 to 331.8 ps on the estimate, slack unchanged);
  it is not part of release 1.0 and has not been routed.
* DRT-1231 in the final ECO's route: the cause in the router is unknown;
  the flow's retry cost two rounds here.

