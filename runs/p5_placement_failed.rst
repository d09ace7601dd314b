========================================================
Run P5: Placement with the Registered Egress Head Line
========================================================

Placement of the RTL of commit 9c92b40, which registers the egress head line
and its tweaks every cycle, on 6 threads, to take run P4's worst cclk path
(egress line pointer, 4:1 line multiplexer, whitening XOR and parity into the
mesh registers) out of the cycle. The bench passed on this RTL (line_cycles
37.53, commit_cycles 147.5).

1. Result
=========

The run failed in detailed placement (DPL-0036): 227 cells found no legal
site within 500 sites and 100 rows of their global-placement position. 121 of
them are u_egress cells and about 105 are the mesh output buffers, all at the
east edge.

Global placement had not converged. Its routability loop ran 31 rounds; after
each revert to the snapshot the overflow of the main region rose from about
0.5 to 0.96 while the wire length fell, and the loop ended on its
non-improvement count. Run P4 (commit 9ce6a9a) showed the same pattern and
ended on a reverted snapshot at an overflow of 0.167, which detailed placement
could legalize; in run P5 the 1,024 added egress flops crowd the same east
strip and it could not.

The run was first started with the mesh port strip widened from 20 to 30 um;
the same divergence followed, so the strip width is not its cause, and the
flow keeps 20 um.

2. Decision
===========

The registered head line is taken out of the RTL again (commit 26070a6), and
the routed run R1 starts from run P4's placed database, whose RTL the
repository now holds. The cause of the divergence in global placement is not
found. A placement of the commit 9c92b40 RTL with routability-driven global
placement off (run P6) was started to find whether the divergence comes from
the routability loop.
