==========================================
Run P2: Global Placement Stopped Unsettled
==========================================

Placement of commit 3426ed4 on 8 threads, started to measure the timing
fixes of that commit. Global placement ran 38 minutes and reached iteration
9,430 with the overflow still between 0.30 and 0.36 for the last 4,000
iterations, while the earlier runs of nearly the same netlist had settled to
the target in 11 to 15 minutes. The tool's own lines::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-0106] Timing-driven: worst slack -1.8e-09
        9420 |   0.3303 |  2.558951e+07 |   +0.59% |  2.96e-04 |
        9430 |   0.3346 |  2.566847e+07 |   +0.31% |  3.17e-04 |

The run was stopped there, since it was not converging, and no figure came
from it. The cause was not found in the time available. A placement of the
same netlist with the parser change of run P3, on 6 threads, settled
normally, so the flow now pins 6 threads (RKB_THREADS in flow/flow.mk) to
repeat that run exactly. Whether 8 threads diverge again on this netlist is
not known.
