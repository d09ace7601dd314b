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


5. Routed Slacks (Run R17)
==========================

The final layout of run R17 (commit d8654bb, whose RTL and flow are
those of d056d9a and 484d48c), after the final ECO, with extracted
parasitics (scripts/macro_slacks.tcl at SS and FF), gives the following
worst slack on each side of each group, over the macros of the group.
The input side of XB0 to XB3 takes their lclk write pins and their cclk
read address together; the script does not split the two:

==============  =================  =================  =================  ==============
Group           Read setup,        Input setup,       Read hold,         Input hold,
                SS (ps)            SS (ps)            FF (ps)            FF (ps)
==============  =================  =================  =================  ==============
HB0 to HB3      +449.6 to +475.5   +159.3 to +287.5   +181.8 to +194.7   +11.0 to +14.9
TC0, TC1        +300.5 to +331.3   +200.5 to +206.9   +175.8 to +189.6   +9.6 to +12.9
KSe.0 to KSe.2  +208.0 to +350.3   +43.5 to +110.4    +192.7 to +217.3   +8.6 to +21.4
XB0 to XB3      +121.2 to +458.2   +14.2 to +97.2     +166.4 to +191.4   +12.0 to +13.1
==============  =================  =================  =================  ==============

A later clock on a group gives its input side (address, data and enable)
more setup time and costs its input hold at FF, and it takes the same time
from its read side. An earlier clock gives the read side more setup and
costs input setup. The groups stay at nominal insertion for the following
reasons:

==============  ============================================================
Group           Reason for nominal insertion
==============  ============================================================
HB0 to HB3      Both setup sides have 159 ps or more, and input hold has
                only 11.0 ps at FF, which a later clock would spend
TC0, TC1        Both setup sides have 200 ps or more, and input hold has
                only 9.6 ps at FF
KSe.0 to KSe.2  Input setup has 43.5 ps (key store 0 of engine 0), so a
                later clock would help it, but input hold has only 8.6 ps
                at FF, and the round-key paths close without it
XB0 to XB3      Input setup of XB0 has 14.2 ps at SS. A cclk offset moves
                only the read clock, so a later one could help only the
                read address, and it would spend input hold (12.0 ps at
                FF) and read setup (121.2 ps); the path closes without it
==============  ============================================================

No group can take an offset without spending the margin of another path
that closes today, so no macro group or flop group is offset. On run R6,
for the RTL of release 1.0, the input side was the smaller setup side of
every group (+5.2 ps on key store 0 of engine 2, the least), with input
hold +11.1 ps or more at FF, and no failing class ended at a macro.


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
