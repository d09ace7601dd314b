================================
Sepiolite-RKB Integration Notes
================================

Sepiolite-RKB is one slice of the trusted-I/O rekeying bridge. It takes
link-encrypted posted writes from the root port on lclk, decrypts and checks
them, and writes each committed 64-byte line, re-encrypted under its domain
key, to the mesh stop on cclk. Firmware reaches it over AHB-Lite on hclk. The
I/O die places sixteen slices, and each one is a flat ASAP7 block with 19 SRAM
macros and a single supply pair.

Behaviour at the ports and registers is specified in the Sepiolite-RKB
Interface Specification, and the derivation of the budgets in the
Sepiolite-RKB Design Specification. Clock and power figures are those of run
R15, release 1.0 (commit fb90082, SIGNOFF PASS), unless a row names
another run; other measured figures name their run. A figure marked
(estimate) rests on the typical-only SRAM views (section 10).


1. Outline and Pins
===================

1.1 Outline
-----------

The die of run R4 is 342.144 x 213.840 um (73,164 um2), with a core of
337.8 x 209.5 um inside margins of 2.16 um. Signals are routed on M2 to M7,
M1 carries the standard-cell rails, and M8 and M9 carry power. The LEF
abstract obstructs the signal layers over the whole outline.

1.2 Pin Edges and Layers
------------------------

The ports are grouped by edge, with the data flow running from west to east.
Every pin sits on a routing track at the die boundary, as follows:

=====  ==========================================  ====  =====  ===============
Edge   Signals                                     Pins  Layer  Pin size (um)
=====  ==========================================  ====  =====  ===============
West   rp\_ ports, with lclk and lclk_rst_n at      264   M4     0.240 x 0.024
       the middle
East   mesh\_ ports                                338   M4     0.240 x 0.024
North  ahb\_ ports over the front-end region,      94    M5     0.024 x 0.240
       hclk and hclk_rst_n in the middle of
       that group, cclk at the middle of the
       edge
South  scan_in and scan_out in one pair per        22    M5     0.024 x 0.240
       chain, cclk_rst_n and scan_en at the
       middle
=====  ==========================================  ====  =====  ===============

The west pins are spread over the full core height in this order from south
to north: rp_tlp_data[0] to [127], rp_tlp_valid, rp_tlp_sop, rp_tlp_eop,
rp_tlp_ready, lclk, lclk_rst_n, rp_done_valid, rp_done_commit and
rp_tlp_data[128] to [255]. The east pins are spread the same way:
mesh_req_data[0] to [127], mesh_req_parity[0] to [15], mesh_req_valid,
mesh_req_last, mesh_credit_return, mesh_active, mesh_req_addr[6] to [51],
mesh_req_parity[16] to [31] and mesh_req_data[128] to [255].

The scan pairs of chains 0 to 7 lie under the cclk regions from west to east,
and those of chains 8 (lclk) and 9 (hclk) under the ingress region. The supply
pins are described in section 7.


2. Clocks
=========

2.1 Clock Inputs
----------------

The three clocks are asynchronous to each other, and each must run while any
reset is asserted. hclk may stop while no AHB transfer is in flight. lclk and
cclk run without a stop in the functional mode. The block expects the clocks
below.

=====  =========  ==========  ===========  ===========  ================================
Clock  Frequency  SDC period  Setup        Hold         Source
                              uncertainty  uncertainty
=====  =========  ==========  ===========  ===========  ================================
cclk   1.125 GHz  888 ps      27 ps        8 ps         I/O die tree, synchronous with
                                                        the mesh stop
lclk   1.0 GHz    1000 ps     30 ps        8 ps         Root port controller
hclk   250 MHz    4000 ps     120 ps       8 ps         Fabric clock of AHB-Lite
=====  =========  ==========  ===========  ===========  ================================

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV for setup, and at SS
and FF for hold.

2.2 Insertion and Skew at the Port Registers
--------------------------------------------

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. The mesh stop must therefore clock its
registers with an insertion delay matched to the mean cclk arrival at the
mesh port registers, so that the two sides of the channel see the same edge.
The root port and the AHB fabric are asynchronous to cclk, and their mean
arrivals are given so that their own budgets can be checked.

The clock figures are collected in the one table below, taken from run R15
(release 1.0) with extracted parasitics (sign-off's clocks check for the
port registers and the TT clock-pin edge, scripts/check_clock.tcl for
insertion, skew and the SS and FF clock-pin edges). On run R15 the
project's clock check passes at SS and FF. The latest flop varies between
clean runs of the same flow (run R14: 350.1 ps at SS, over the limit). The
output slacks are run R5's, except the worst output setup at SS and hold
at FF, which are R15's.

====================================================  ===========  ===========  ===========  =============
Figure, run R15                                       SS           TT           FF           Limit
====================================================  ===========  ===========  ===========  =============
cclk insertion, latest flop                           324.3 ps     n/a          222.3 ps     350 ps at SS
cclk skew among flops without an offset               57.7 ps      n/a          44.9 ps      80 ps at SS
Mean cclk arrival at the 338 mesh port registers      266.8 ps     210.0 ps     179.8 ps     Matched by
                                                                                             the mesh stop
Skew of the mesh port registers about their mean      15.2 ps      12.6 ps      11.3 ps      44.4 ps
Mean lclk arrival at the 282 root port registers      143.5 ps     109.6 ps     91.2 ps
Skew of the root port registers about their mean      12.4 ps      10.0 ps      8.8 ps       50 ps
Mean hclk arrival at the 86 AHB port registers        110.6 ps     83.3 ps      68.3 ps
Skew of the AHB port registers about their mean       8.2 ps       6.3 ps       5.2 ps       200 ps
Worst output setup slack, all outputs (SS: R15;       +57.9 ps     +123.0 ps    +153.8 ps    0 ps
TT, FF: run R5)
Worst output hold slack, all outputs (FF: R15;        +107.4 ps    +76.9 ps     +44.0 ps     0 ps
SS, TT: run R5)
Largest clock-pin edge (SS: a macro clock pin)        65.0 ps      47.4 ps      40.8 ps      60 ps at TT
Macro clock pins against nominal insertion            Within 21    n/a          Within 14    40 ps
                                                      ps                        ps
====================================================  ===========  ===========  ===========  =============

The cclk schedule carries no deliberate offset. Every flop, the port registers
and every macro clock pin are meant to be at nominal insertion, with a
tolerance of 40 ps for a macro pin (Sepiolite-RKB cclk Skew Schedule, section
4). Run R5's clock-pin edges (up to 135.2 ps at TT) were closed in run R6 by
leaf clusters of at most 20 um.


3. Port Budgets
===============

3.1 Functional Mode
-------------------

Each data port has an input and output delay against its clock, counted from
the mean arrival of section 2.2. The minimum delay is 0 on every data port,
so hold is checked against the same edge. The parent must meet the external
share below, and the block keeps the rest.

=====  ============================  =====  =======  =========  ==========  ======
Edge   Ports                         Clock  Period   External   Inside the  Load
                                                     delay      block
=====  ============================  =====  =======  =========  ==========  ======
West   rp\_ inputs and outputs       lclk   1000 ps  450 ps     520 ps      4 fF
East   mesh\_ inputs and outputs     cclk   888 ps   578 ps     283 ps      8 fF
North  ahb\_ inputs and outputs      hclk   4000 ps  1800 ps    2080 ps     4 fF
=====  ============================  =====  =======  =========  ==========  ======

The share inside the block is the period less the external delay and the
setup uncertainty. Every input is characterized with a BUFx2_ASAP7_75t_R
driver. Every output is driven directly by a flop, and the mesh port
registers are placed within 20 um of the east edge. The east load stands for
the channel wire to the mesh stop.

3.2 Resets, Scan Ports and Crossings
------------------------------------

The reset pins are asynchronous. Each feeds only the first stage of its own
reset synchronizer and is bounded to 888 ps without clock latency, with no
hold check. In the functional mode the scan ports carry no data and are
bounded the same way. Every crossing between the three clocks stays inside the
block, through synchronizers, with a set_max_delay of 888 ps and no hold
check, and no clock group is declared.


4. Resets
=========

Each domain has an active-low reset pin, synchronized by three flops of its
own clock. Assertion and release take effect within three cycles of that
clock. The minimum pulse is the same on every pin, as follows:

============  ======  =======================================  ==========================
Pin           Clock   Minimum low time                         Clears
============  ======  =======================================  ==========================
cclk_rst_n    cclk    40 ns (45 cclk cycles)                   Core state, key valid
                                                               bits, credits, registers
lclk_rst_n    lclk    40 ns (40 lclk cycles)                   Ingress and unreported
                                                               TLPs
hclk_rst_n    hclk    40 ns (10 hclk cycles)                   AHB slave only
============  ======  =======================================  ==========================

The 40 ns cover the longest handshake between two domains, an hclk reset seen
from cclk, which takes 27.6 ns (Interface Specification, section 12.1). The
resets can be asserted in any combination and released in any order. Every
clock must run while any reset is low, because each domain flushes its side
of the links to the others before it comes out of reset.

The parent sees these effects:

* A cclk reset clears every key valid bit, the requester map, the credits and
  the other registers. Every TLP not yet reported is then reported on the root
  port, as discarded unless its decision had already left for the report, and
  lines not yet sent are lost. After release, a sweep of 256 cclk cycles
  clears the table cache, and STATUS.ready rises when it ends.
* An lclk reset loses the reports not yet given, and committed lines still
  leave on the mesh port.
* An hclk reset ends the AHB transfer in flight and leaves keys and tables
  unchanged. ahb_hreadyout stays low during the reset and until the link to
  cclk is up again, which departs from the usual AHB-Lite reset value.

No port accepts a transfer while the logic behind it is in reset or flushing
(Interface Specification, section 12.4).


5. Mesh Port
============

5.1 mesh_active
---------------

mesh_active is low while the cclk domain is in reset and high otherwise. It
falls at most five cclk cycles after cclk_rst_n falls and rises at most five
cclk cycles after cclk_rst_n rises. mesh_req_valid is low in every cycle in
which mesh_active is low. While mesh_active is low, the mesh stop must drop a
write of which it has received only the first beat and must return no
credits. Resets of lclk or hclk alone leave mesh_active unchanged.

5.2 Credits
-----------

A write is two beats in consecutive cclk cycles, with the line address on
both beats and data bytes 0 to 31 first. The mesh stop takes every beat, so
there is no back-pressure. The credit rules are these:

* The block holds no credit after a cclk reset.
* Each write takes one credit with its first beat, and starts only while at
  least one credit is held.
* Each cycle in which mesh_credit_return and mesh_active are both high adds
  one credit. Once mesh_active is high, the mesh stop returns each free entry
  of its buffer exactly once.
* A return in the cycle in which a write takes a credit is counted.
* The counter has 8 bits, so the mesh stop must never have more than 255
  credits outstanding.

Lines leave in the acceptance order of their TLPs. When no credit is held,
lines wait in the hold buffer and admission on the root port stops once the
buffer has no room for four lines or all 16 TLP records are taken.


6. Key Load
===========

Keys are written through AHB-Lite, and every register lives in the cclk
domain, so each access has a variable number of wait states. A key is usable
only after a load, and a cclk reset clears every valid bit. Firmware loads a
GCM key set or a domain key as follows:

1. Read STATUS and wait until key_busy (bit 1) is 0, because a KEY_CMD
   written during a load is ignored.
2. Write the key to KEY_DATA0 to KEY_DATA7 (0x020 to 0x03C). A GCM key is the
   256-bit value KEY_DATA7 to KEY_DATA0. For a domain key, KEY_DATA7 to
   KEY_DATA4 hold the data key K1 and KEY_DATA3 to KEY_DATA0 the tweak key K2.
3. Write KEY_CMD (0x040) with bit 4 at 0 for a GCM key set or 1 for a domain
   key, and the index in bits 3 to 0 (key set ks = 2 x stream + K, or domain
   d). The valid bit of the target is cleared when the transfer completes.
4. Wait for IRQ_STATUS.key_done (bit 2), or for key_busy to fall. The load
   first waits for every TLP parsed before the command that uses the key, so
   a domain key load can last as long as the mesh stop withholds credits.
5. Check the bit of the target in KEY_VALID (0x018) and clear key_done by
   writing 1 to it.

To rekey a stream without discards, firmware loads the key set that the
stream does not use, and the root port then switches the K bit of that
stream's TLPs. A load of the set in use discards every TLP of the set parsed
during the load with NO_KEY. A tag failure marks its stream insecure, and the
stream stays insecure until firmware writes 1 to its bit of STREAM_ENABLE
(0x014). After a cclk reset every key must be loaded again, and no TLP is
admitted before STATUS.ready rises at the end of the table-cache sweep.


7. Power
========

The block has one supply, VDD, and one ground, VSS. Both are brought out as
the vertical M9 straps of the block's grid, 1.6 um wide at a pitch of 10.8 um,
which are also its supply pins. The parent's grid must reach every M9 pin
shape, because the IR-drop figures below assume ideal supplies at all of
them.

The power figures of run R15 (release 1.0) are as follows:

============================================  =================================
Figure, run R15                               Value
============================================  =================================
Total power, workload run, func mode, TT      143.4 mW (estimate)
Drawn from VDD and returned on VSS            143.4 mW (estimate)
Supply pin shapes on M9 (run R4)              93 VDD, 96 VSS
Worst static IR drop, VDD                     8.6 mV, 1.23% of 0.70 V
                                              (estimate)
Worst static IR drop, VSS                     15.7 mV, 2.24% of 0.70 V
                                              (estimate)
Limit of static IR drop                       3% per rail
============================================  =================================

The power comes from the activity of the sustained workload run of the
testbench at TT, with no glitch power, and the static IR drop is computed
from it at the TT supply of 0.70 V. The SRAM macros' share is only what their
views state, so the total and the IR drop are estimates. The drop in the
parent's grid adds to the block's own, so the I/O die's limit must be shared
between the two levels.


8. Scan
=======

8.1 Chains
----------

The block has full scan with SDFH flops, stitched by location after global
placement. The SRAM macros are not in the chains, and no chain mixes clocks.
The chains of run R4 are as follows:

======  =====  =========================  ===========================
Chain   Clock  Flops, run R4              Ports
======  =====  =========================  ===========================
0 to 7  cclk   2,354 or 2,355 each        scan_in[0:7], scan_out[0:7]
8       lclk   380                        scan_in[8], scan_out[8]
9       hclk   106                        scan_in[9], scan_out[9]
======  =====  =========================  ===========================

An SDFH flop has only a QN output, so every flop inverts the shifted bit. A
chain with an odd number of flops gives its scan_in value inverted at
scan_out. Each chain starts and ends at the south edge. scan_out is driven
through a buffer from the last flop of its chain. A scan shift simulation of
run R4's netlist shifted every bit through all ten chains.

8.2 Shift Mode
--------------

In shift, scan_en is held at 1, every scan flop takes SI and every clock gate
is open. The shift mode has its own SDC, arranged like the functional one, as
follows:

===============================  ============================================
Item                             Shift mode
===============================  ============================================
Clocks                           cclk, lclk and hclk at 5.0 ns (200 MHz),
                                 asynchronous to each other
Uncertainty                      150 ps setup, 8 ps hold
scan_en                          1 by case analysis
Chains 0 to 7 and east ports     2.0 ns input and output delay on cclk
Chain 8 and west ports           2.0 ns input and output delay on lclk
Chain 9 and north ports          2.0 ns input and output delay on hclk
Reference of the port delays     Mean arrival at the port registers
===============================  ============================================

In the functional mode scan_en must be held at 0.


9. Hand-off Views
=================

The make target views cuts the hand-off views from the final layout of a run.
Each view and the corners or modes it covers are as follows:

=================================  ============  ==============================================
View                               Corner, mode  Contents
=================================  ============  ==============================================
GDS                                All           Final layout. The kit has no layout for the
                                                 three SRAM macros, so their cells are empty.
LEF abstract                       All           Outline, signal pins on M4 and M5, the VDD
                                                 and VSS straps as supply pins, and
                                                 obstructions on the layers the block uses
Liberty timing model               SS, func      From write_timing_model on the final
                                                 netlist with extracted parasitics and the
                                                 func SDC view, one corner a session
Liberty timing model               FF, func      As above, at the fast corner
Netlist                            All           Without power pins, for timing and simulation
Netlist with power pins            All           With VDD and VSS connections, for LVS
SPEF                               SS and FF     Extracted parasitics. The kit's extraction
                                                 rules hold one RC corner, so one extraction
                                                 serves both corners.
SDC                                func, shift   The constraints of each mode that sign-off
                                                 reads, written on the final database, with
                                                 the port delays referred to the mean arrival
Skew schedule                      All           The cclk schedule in machine-readable form
                                                 and its document
=================================  ============  ==============================================

The Liberty models cover the functional mode only. For the shift mode the
parent times the block from the netlist, the SPEF and the shift SDC.


10. Figures on Typical-Only SRAM Views
======================================

The SRAM macros (fakeram_256x128, fakeram_256x64 and fakeregfile_128x64) have
typical views only, with no SS or FF characterization. Sign-off derates their
delays by 10% at every corner. The figures that rest on these views are
estimates:

* The total power and the power per rail (section 7), because the macros'
  power is only what their views state.
* The static IR drop on VDD and VSS, which is computed from that power.
* Every setup or hold slack on a path that starts or ends at a macro, and the
  minimum-period checks of the macros, at both corners.
* Any arc of the SS and FF Liberty models whose path passes through a macro.

The port budgets of section 3 and the flop figures of section 2.2 do not rest
on them.
