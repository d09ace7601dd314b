=====================================
Run P1: Trial Placement at Full Size
=====================================

The first run of the whole RTL (commit 0143f05, ENGINES = 3) through
synthesis, floorplan, scan swap, power grid, global and detailed placement,
on 8 threads. Synthesis took 3.9 minutes and floorplan with placement 24.4,
of which global placement took 15.5.

1. Results
==========

The figures below are read from the run's reports and the floorplan check.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Synthesized cells              113,221 (18,511 flip-flops, 9,166 buffers)
Scan netlist std-cell area     16,105 um2
Die                            342.144 x 213.840 um (1.600:1)
Starting utilization           52.1% (52.3% after placement)
Scan chains                    10 (8 cclk of about 2,247, lclk 380, hclk 106)
SLVT share                     10.2% of cells
cclk WNS / TNS                 -103.6 ps / -22.3 ns, 521 endpoints
lclk WNS                       +70.1 ps
hclk WNS                       +1,544 ps
East outputs                   -0.8 ps (mesh_req_data[4])
Floorplan check                FLOORPLAN CHECK PASS
=============================  ==========================================

.. image:: p1_place.png
   :width: 600

2. Diagnosis
============

Two RTL paths carry nearly every failing endpoint. The worst, 256 endpoints
at up to -104 ps, starts at the crossing buffer's write-pointer synchronizer,
runs through the Gray-to-binary decode, the header-available compare and the
read-port arbitration in the parser, and ends on the load enable of the
256-bit plaintext register in the counter unit::

   u_xbuf.u_sync_cclk.q[6]   72.4   (SDFHx1, clock to QN)
   _1188_/Y                 209.9   (Gray decode, four XNOR levels)
   u_parse/_4793_/Y         545.1   (header available, arbitration)
   u_ctr/place12654/Y       846.3   (enable, fanout 24 after three buffers)
   u_ctr/hw_data[112]/D     937.1   required 832.9, slack -104.2

The second, -82 ps, starts at the decision queue's head pointer, which
drives a 350 ps buffer tree into a 4:1 multiplexer of the stored 128-bit
tags before the compare against the GHASH result and the report FIFO write.
The remaining endpoints (decision flags, consume counters, crossing-buffer
read address, requester map) sit behind the same two structures.

3. Fix
======

Both are RTL depth, not placement: the write pointer is decoded and
registered in cclk before any consumer compares it (one more cycle on the
header crossing), and the head entry's expected tag is held in its own
register ahead of the GHASH result, so the compare starts at two flops.

4. Not Checked
==============

Hold, clock tree, routing and congestion are not judged at this stage. The
SRAM timing rests on typical-only views derated by 10%, so the macro paths
are estimates.
