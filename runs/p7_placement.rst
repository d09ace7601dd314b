=====================================================
Run P7: Placement with Local Reset and Report Stage
=====================================================

Placement of the RTL that this record lands with: the registered egress head
line of run P5, egress's own copy of the reset a cycle later, and the report
storage written a cycle after a decision is pushed. Global placement without
the routability loop (run P6), 5 threads. The bench passes on this RTL
(line_cycles 37.53, commit_cycles 148.6).

1. Result
=========

Global placement converged in 402 s. The figures below are from the run's
placement report, at the slow corner with estimated parasitics and ideal
clocks.

=====================  ================  ================  ================
Item                   P4 (9ce6a9a)      P6                P7
=====================  ================  ================  ================
cclk WNS               -54.5 ps          -69.0 ps          -15.3 ps
cclk TNS               -0.80 ns          -4.43 ns          -0.027 ns
lclk WNS               +81.8 ps          +125.7 ps         +145.1 ps
hclk WNS               +1,734.7 ps       +1,768.0 ps       +1,725.6 ps
Hold WNS, ideal        -9.2 ps           -10.2 ps          -11.4 ps
SLVT share             10.5%             10.7%             10.5%
Cells                  113,098 (synth)   113,074           112,863
=====================  ================  ================  ================

cclk is within 5% of its period (the bound is -44 ps), and lclk and hclk
meet theirs. The worst cclk path is the egress line pointer into the
line-copy registers (out_ptr to tweak_block), -15.3 ps; the reset tree and
the report storage paths of run P6 are gone.

.. image:: p7_place.png
   :width: 600

2. Decision
===========

This placement is the start of the routed run R2.
