=====================================
Run P3: Placement after Timing Fixes
=====================================

Placement of the RTL of commit 3426ed4 with the parser's authentication
cursor registered (the commit that adds this record), on 6 threads, to judge
the timing fixes that followed run P1. Synthesis gave 113,098 cells and
14,415 um2 of standard cells before the scan swap.

1. Results
==========

The figures below are from the run's placement report and an OpenSTA
script on its database, at the slow corner with estimated parasitics and
ideal clocks.

====================  ==================  ==================
Item                  P1 (0143f05)        P3
====================  ==================  ==================
cclk WNS / TNS        -103.6 / -22.3 ns   -49.3 / -0.68 ns
cclk failing ends     521                 54
lclk WNS              +70.1               +81.8
hclk WNS              +1,544              +1,734.7
Hold WNS, ideal       --                  -9.1
SLVT share            10.2%               10.5%
====================  ==================  ==================

.. image:: p3_place.png
   :width: 600

2. Diagnosis
============

The paths of run P1 now pass: the plaintext register, the consume counters,
the decision and the report FIFO all start from flops, and the crossing
buffer's read address, which an intermediate placement showed at -63 ps
through the parser's MAC and read-position logic, is at +102.6 ps once
read_pos, read_mac and the read-available test are registered a cycle ahead.
The 54 failing endpoints are almost all in the egress::

   Startpoint: u_egress/out_ptr[0]$_SDFFE_PP0P_
   Endpoint:   u_egress/mesh_req_data[8]$_DFFE_PP_
   slack -49.3

The line pointer drives a buffer tree of about 440 ps into the 4:1 line
multiplexer, the XTS post-whitening XOR and the byte parity tree in front
of the mesh output registers. A new parser register (read_available) fails
at -30.5 ps through the read-position adder and the pointer compare.

3. Fix Not Yet Made
===================

cclk misses the 5% bound of the trial netlist (-44 ps) by 5.3 ps. The next
change is to select the head line and its tweaks into a register every
cycle and send on a registered line-full flag, which costs about 1,024 flops
and one cycle a line; a trial of it passed the bench but was not placed with
the parser change. Earlier placements of close variants gave -30.0 and
-27.2 ps, so placements of this netlist vary by about 30 ps.

4. Not Checked
==============

Hold with a built tree, routing and congestion are not judged at this
stage. The SRAM paths rest on typical-only views derated by 10%, so they are
estimates.
