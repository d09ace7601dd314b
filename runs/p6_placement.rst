=====================================================
Run P6: Placement without Routability-Driven Passes
=====================================================

Placement of the RTL of commit 9c92b40 (the registered egress head line of
run P5) on 5 threads with GPL_ROUTABILITY_DRIVEN = 0, to find whether the
divergence of runs P2, P4 and P5 comes from the routability loop of global
placement.

1. Result
=========

Global placement converged in 403 iterations and 346 s to an overflow of
0.098 (runs P4 and P5 took 1,200 s or more and ended on reverted
snapshots). Detailed placement legalized every cell. The divergence
therefore comes from the routability loop: each round inflates cells and
reverts to a snapshot, and the overflow climbed from 0.5 to 0.96 after
every revert.

=========================  ====================================================
Item                       Run P6
=========================  ====================================================
cclk WNS / TNS             -69.0 ps / -4.43 ns
Failing cclk endpoints     60: 38 egress line copy, 9 mesh address, 8 report
                           storage, 5 others
lclk WNS                   +125.7 ps
hclk WNS                   +1,768.0 ps
Hold WNS, ideal clocks     -10.2 ps
SLVT share                 10.7% (12,121 of 113,074 cells)
=========================  ====================================================

The worst paths, read from the placed database:

* Cclk reset synchronizer, 280 ps of reset tree, the send-start logic, 300 ps
  of enable tree into the 334 mesh port registers: -69.0 ps.
* Stream decision logic (held valid, count compare, commit) in u_stream,
  then across the core to the report storage in ingress: -54.6 ps.
* Egress line pointer, 680 ps of select tree to the 1,024 line-copy
  registers: -27.8 ps.

2. Decision
===========

Run P7 places the RTL with two more changes: egress takes its own copy of the
reset a cycle later, so that the block-wide reset tree no longer precedes the
send enable, and ingress writes a decision into the report storage a cycle
after it is pushed, counting the pending entry toward full. The bench passes
with both (commit_cycles 148.6 against 150). Global placement runs without
the routability loop.
