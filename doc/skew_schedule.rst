================================
Sepiolite-RKB cclk Skew Schedule
================================

This document gives the deliberate clock offsets of the cclk tree: each sink
group, its offset from nominal insertion, the path that it serves and the
reason. The machine-readable copy is flow/skew_schedule.csv, which the clock
tree stage reads to attach the macro clock pins and which the clock check
reads to judge the routed tree. Nominal insertion is the mean cclk arrival at
the flops that carry no offset, at the corner being judged.


1. Limits
=========

=============================================  ==========================
Item                                           Limit
=============================================  ==========================
cclk insertion, any sink, SS                   At most 350 ps
Skew among flops without an offset, SS         At most 80 ps
Any offset from nominal insertion              Within +-120 ps
=============================================  ==========================


2. First Schedule
=================

The Design Specification, section 8.3, started from the following offsets:
the hold-buffer banks HB0 to HB3 and the table-cache macros TC0 and TC1
clocked about 100 ps early, so that their reads, which spend 218 ps in the
macro, reach the engine inputs, the XTS staging registers and the ownership
compare sooner; the round loop, the key stores and the port registers at
nominal insertion.


3. Placed Paths
===============

The first schedule rested on the macro read paths being the long ones. The
placed database of run P4 (commit 9ce6a9a, SS corner, ideal clocks) gives the
following worst setup slack on each side of each macro group, over every macro
of the group:

===========  ======================  ========================  =========================
Group        From the macro (read)   Into the macro            Worst endpoint
                                     (address, data, enable)
===========  ======================  ========================  =========================
HB0 to HB3   +477 to +530 ps         +164 to +264 ps           XTS staging registers;
                                                               bank address
TC0, TC1     +327 to +335 ps         +134 to +145 ps           Ownership result; chip
                                                               enable
KSe.0 to     +244 to +349 ps         +84 to +159 ps            Engine state register;
KSe.2                                                          round-key address
XB0 to XB3   +329 ps and more        Written on lclk           Stream head registers
===========  ======================  ========================  =========================

Every read path has more than 240 ps to spare, and every path into a macro has
less than the read side. Clocking HB or TC 100 ps early would take 100 ps from
the address and enable paths, which have 134 to 264 ps, to give it to reads
that do not need it. A trial tree on the placed database of run P4, with HB
and TC attached about 100 ps early, still had the HB address paths at -77 ps
after 2,900 rounds of timing repair, when the run was stopped.


4. Revised Schedule
===================

=============================  ======  =========  ============================  ==========================
Group                          Offset  Tolerance  Path                          Reason
=============================  ======  =========  ============================  ==========================
HB0 to HB3 clock pins          0       +-40 ps    Read data to the XTS staging  Read side has 477 ps or
                                                  and engine input registers    more; address side less
TC0, TC1 clock pins            0       +-40 ps    Read data to the ownership    Read side has 327 ps;
                                                  compare                       enable side 134 ps
KSe.0 to KSe.2 clock pins      0       +-40 ps    Round keys to the engine      Round loop gains nothing
                                                  state registers               from skew
XB0 to XB3 read clock pins     0       +-40 ps    Crossing-buffer read to the   Read side has 329 ps
                                                  stream head registers
Port registers and every       0       Within     All                           Port budgets count from
other flop                             80 ps of                                 the mean arrival
                                       skew
=============================  ======  =========  ============================  ==========================

The tolerance of a macro pin is half the flops' skew limit: a macro pin at
+-40 ps of nominal lies within the spread that the flops are allowed. The
write clocks of XB0 to XB3 are on lclk and are attached at nominal lclk
insertion.


5. Routed Slacks (Run R6)
=========================

The routed layout of run R6 after its ECO step (extracted parasitics,
scripts/macro_slacks.tcl at SS and FF on the final database before the
flavour swaps, which touch only egress cells) gives the following worst
slack on each side of each group, over the macros of the group:

==============  =================  =================  =================  ==============
Group           Read setup,        Input setup,       Read hold,         Input hold,
                SS (ps)            SS (ps)            FF (ps)            FF (ps)
==============  =================  =================  =================  ==============
HB0 to HB3      +454.4 to +496.0   +46.4 to +59.7     +166.1 to +179.7   +13.3 to +15.7
TC0, TC1        +268.4 to +284.9   +71.5 to +90.6     +175.5 to +180.1   +11.9 to +13.5
KSe.0 to KSe.2  +225.1 to +352.4   +5.2 to +89.7      +166.2 to +217.2   +11.1 to +19.3
XB0 to XB3      +200.7 to +377.1   +37.6 to +64.9     +177.6 to +180.5   +12.2 to +13.6
==============  =================  =================  =================  ==============

A later clock on a group gives its input side (address, data and enable)
more setup time and costs its input hold at FF, and it takes the same time
from its read side. An earlier clock gives the read side more setup and
costs input setup. The groups stay at nominal insertion for the following
reasons:

==============  ============================================================
Group           Reason for nominal insertion
==============  ============================================================
HB0 to HB3      Input side +46.4 ps at SS and input hold +13.3 ps at FF.
                A later clock would raise input setup but take input hold
                toward the 0-ps limit, and the read side (+454.4 ps) needs
                nothing
TC0, TC1        Input side +71.5 ps, input hold +11.9 ps. As for HB, a
                later clock would spend the smaller hold margin for setup
                that is not short
KSe.0 to KSe.2  Input side +5.2 ps (key store 0 of engine 2), the least of
                any group, so a later clock would help its setup, but input
                hold has only 11.1 ps at FF and the round-key paths close
                without it
XB0 to XB3      Input side +37.6 ps, input hold +12.2 ps. The write side is
                on lclk and is not moved by a cclk offset
==============  ============================================================

An earlier clock on any group would take setup from the input side, which
is the smaller side of every group. No failing setup or hold class of run
R6 ends at a macro, so nothing is bought by either move, and no flop group
is offset. These are run R6's figures; the layout of the present RTL has
not yet been measured with scripts/macro_slacks.tcl. Run R5's figures
(before any routed hold repair: HB0 input hold -4.0 ps at FF) are in its
record.


6. How the Flow Builds It
=========================

Before the tree is built, the clock pins of the 19 macros are taken off their
nets, so that the tree is balanced on the flops and clock gates alone. After
the tree, each macro clock pin gets a buffer of its own, attached to the
ungated trunk net whose driver's arrival, plus about 0.15 ps a micron of wire
to the pin and the buffer's delay, comes nearest to nominal insertion plus
the pin's offset. Arrivals are taken on propagated clocks with the derates of
the constraints. Timing is then repaired. The stage writes each macro pin's
arrival against its target to the clock-tree reports, and the clock check
compares the routed tree with this schedule at the slow and the fast corner.
