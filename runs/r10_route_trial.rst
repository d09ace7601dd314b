==============================================
Run R10: The Route Stage's New ECO (stopped)
==============================================

The route stage of the flow at commit 5559099, started from a copy of run
R8's global-route database (5_1_grt.odb and everything before it are R8's,
commit 1dbbd13), with the router on 12 threads. It tests the route stage's
ECO as changed after run R8: the placement estimate under the extraction
(so that net repair can buffer), the clock buffers above the latest cclk
sinks sized for their routed load, far-load splits for nets left over the
slew limit, and the hold margin back at 10 ps. It was stopped by hand in its
second detailed route, at 15:25, after the machine ran out of memory with a
second router (the final ECO of run R9, 26 GB) and a CI trial beside it;
the final ECO was the process that the kernel killed, and this run was
stopped so that the final ECO could run again alone.

1. First Detailed Route
=======================

================================  ====================  ===================
Item                              Run R10 (12 threads)  Run R8 (8 threads)
================================  ====================  ===================
Violations after the first pass   48,620                48,620
Violations at the end             0                     0
Router CPU time                   6 h 49 min            8 h 13 min
Elapsed                           55 min 12 s, beside   67 min 31 s
                                  two sign-off runs
                                  and the final ECO
Peak memory                       22.7 GB               22.0 GB
================================  ====================  ===================

The first pass found the same 48,620 violations as R8's: the router repeats
its input's work at either thread count. Its memory did not grow with the
threads. The elapsed time is not a clean figure, since the machine was
shared, but it is 12 minutes under R8's.

2. The ECO Step's Repairs
=========================

From the step's report (flow's extraction of the routed database, changed
nets on the placement estimate):

================================  ===================  ===================
Item                              Run R10              Run R8
================================  ===================  ===================
Before the ECO, setup / hold      -39.2 / -30.6 ps     -39.2 / -30.6 ps
Clock buffers resized             2 (cclk_trunk_1_5_4  --
                                  BUFx6f -> BUFx8 for
                                  23.3 fF,
                                  cclk_trunk_1_5
                                  BUFx12f -> BUFx16f
                                  for 40.5 fF)
Net repair                        48 buffers in 63     30 drivers failed
                                  nets, 2 resized      (RSZ-0075)
Far-load splits                   21 nets              --
Setup repair                      12 buffers, 24       3 buffers, 111
                                  resized              resized, 3 cloned
Hold buffers                      202 (1,690           8,133 (7,543
                                  endpoints, 10-ps     endpoints, 15-ps
                                  margin)              margin)
Net repair on the changed nets    59 buffers in 83     62 buffers in 106
                                  nets                 nets
After the repairs, setup / hold   +0.4 / +8.6 ps       -26.5 / -9.7 ps
Cells added or resized            2,134                8,346
Nets routed again                 4,086                16,311
================================  ===================  ===================

With an estimate model under the extraction, net repair buffers the nets
that it failed on in R8, setup repair closes, and hold repair needs a
fortieth of R8's buffers at a smaller margin: R8's hold buffers went onto
nets that the repair saw without any wire.

3. Not Reached
==============

The second detailed route (stopped in its first pass at 60%, 19,068
violations, 25.0 GB), the finish stage, the flavour swaps, the final ECO
and every check. Whether the second route keeps the step's +0.4 ps of setup
is not known.
