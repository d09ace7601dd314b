==================================================================
Trial E3: the Final ECO with the Router's Checker, on R12's Layout
==================================================================

Trial E3 ran the finish stage, the flavour swaps and the final ECO of
commit 9599530 on run R12's build (commit 659b59b up to its fill stage;
the two commits differ only in the swap step, the final ECO and their
checks). It was started at 05:31 with ``make signoff`` in that build,
after R12's finished databases had been moved aside, and was stopped at
06:38, at the start of its second round's detailed route, so that its
router would not run beside release run R13's route stage (the machine
has 47 GB; each of the two routers takes 26 to 28 GB).

1. Swaps
========

The swap step now reads the extraction into each corner on its own. It
made the same 65 swaps as in R12 (setup -35.4 to +1.3 ps, hold +1.0 ps).

2. Round 1
==========

=================================  =============================================
Item                               Trial E3 (run R12's round 1)
=================================  =============================================
Slew repairs (extracted, both      25 nets, 13 buffers (R12: 22 nets, 8 buffers)
corners read)
Cells added or resized             24 (19)
Nets routed / held                 46 / 128,485 (36 / 128,490)
Detailed route                     25 min 40 s, peak 28.4 GB; ended at its 30th
                                   iteration with 1 violation, a short between
                                   new net u_log/net27702 and held net
                                   u_log/_00935_ (R12: 0 violations)
Connectivity                       all 46 routed nets reach all their pins
Extracted, after the route         setup -8.4 ps (u_ctr/hw_data[174]), hold
                                   +6.1 ps, no slew pin at either corner
                                   (R12: -0.8 / +5.1 ps, no slew pin)
=================================  =============================================

3. The Router's Checker After Round 1
=====================================

flow/final_check_run.tcl ran the router's checker in a process of its
own on 8 boxes around the 46 routed nets. It found 17 markers between
two objects that name a routed net, on 6 pairs of nets, and 313 other
markers in the boxes (the fill stage's database has 720 on the whole die,
598 of them within one net):

* new u_hold/net27707 on the M2, M3 and V2 of held u_xts/_00185_, and
  on the M3 of u_xts/net17650 (with a V3 cut-spacing marker);
* new u_xts/net27709 on the M2 track, M3 and V2 of held u_ctr/_00017_;
* new net27712 on the M2, M3 and V2 of held gh_hf_data[125];
* resized u_ctr/net18369 on the M2 of held clock net
  u_ctr/g_window[10].u_gate.u_icg_leaf_3_net;
* new net27695 on the M2 of held u_pool/g_engine[1].u_engine/_04893_;
* new u_log/net27702 on the M2 of held u_log/_00935_, the one short that
  the router reported.

Four of the six are at the places of R12's four lvs shorts, between the
same held nets and the nets of the new or resized cells there. The
check wrote the 13 nets to 6_3_final_eco.markers and the round's status
to "missed setup -8.4 ps hold 5.8 ps slew pins 0; 17 markers of the
router's checker on 13 nets".

4. Round 2, Stopped at its Route
================================

Round 2 read the 13 nets (FLW-0947), made its repairs (16 cells added or
resized), and took 45 nets off their wires for the route, the 6 new nets
of the markers among them, with the 7 held nets of the markers no longer
held; 128,486 nets were held. It was stopped there. How the router
handles the nets of the markers in that route is therefore not shown by
this trial; release run R13 is the first run to reach it.
