================================================
Run R1: Clock Tree and Global Route, Stopped
================================================

The first pass beyond placement: run P4's placed database (commit 9ce6a9a)
through the clock-tree stage of trial T6 (runs/cts_trials.rst) and global
routing, 10 threads, to find what the routed stages do with this design.

1. Clock Tree
=============

After the tree, the constraints read again and timing repair at both
corners, from the stage's report:

===========================  ======================================
Item                         Run R1, after the tree
===========================  ======================================
Setup WNS, all corners       +0.5 ps
Hold WNS / TNS, fast corner  -113.8 ps / -32.4 ns
Hold misses found            11,592 endpoints
Hold buffers inserted        12,782, and repair stopped (RSZ-0064)
Macro clock pins             23 pins, 21 to 51 ps after nominal
===========================  ======================================

The worst hold paths launch from the gated egress line buffers, whose clocks
arrive up to 140 ps after those of the free mesh port registers. This led to
the leaf balance of trial T8.

2. Global Route
===============

With the nets of the clock trees that feed no flop held to M6 and M7, global
routing found overflow around x = 292 um, beside the egress line buffers,
where the 104 trunk nets under their double-width rule and the upper nets of
the 148 gated subtrees needed 206 tracks of 27; it was stopped after 23 extra
rounds. With those nets on M4 to M7 it was run again and still needed extra
rounds for about 870 gcells of overflow one track deep, most of them in the
engine channels between the key-store macros (x = 200 to 220 um). It was
stopped there when run R2, on the placement of run P7 with the leaf balance,
was started: R1's RTL and tree were superseded.

3. Decisions
============

* Nets of the clock trees that feed no flop route on M4 to M7 (flow/
  global_route.tcl). The trunk is not held to M6 and M7 as the Design
  Specification, section 8.2, planned.
* The leaf balance of trial T8 joins the clock-tree stage.
