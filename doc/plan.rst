==================================
Sepiolite-RKB Design Specification
==================================

Sepiolite-RKB is one slice of the trusted-I/O rekeying bridge of a
confidential-computing root complex. The server I/O die stripes trusted posted
writes by TLP across sixteen slices. Each slice authenticates and decrypts its
TLPs with AES-256-GCM, checks that the requester's trust domain owns the target
page, holds the plaintext until the tag verifies, and sends committed lines to
the mesh stop re-encrypted with AES-128-XTS. The block is flat, with 19 SRAM
macros and about 113,000 standard cells at trial synthesis (section 11), in
ASAP7 at 1.125 GHz. The top module is sepiolite_rkb, the sign-off level is
rkb, and the parameter ENGINES sets the number of AES round engines.

What is seen at the ports and registers is specified in the Sepiolite-RKB
Interface Specification. This document gives the function, the clocks, the
derivation of the main sizes and margins, the floorplan and the clock tree.


1. Function and Data Flow
=========================

1.1 Data Path
-------------

Data flows from the west edge to the east edge. Ingress checks the framing of
each TLP on lclk and writes it into the crossing buffer as exactly N + 2 beats.
The crossing buffer is 256 bits wide with no sideband, so ingress carries its
framing-error flag in bit 0 of byte 16 of the MAC beat, which the port ignores.

In cclk, the parser reads the header beat and looks up the stream table, the
requester map, the table cache and the key valid bits. It keeps the parse
result in a TLP record and starts GHASH, which first fetches the hash subkey.
The crossing buffer has two read cursors on its one read port. The
authentication cursor feeds ciphertext to GHASH at 16 bits a cycle, and the
decryption cursor feeds the counter unit as keystream arrives from the engine
pool. Plaintext lines are written to the hold buffer, where bank j holds block
j of each line. A crossing-buffer entry is freed once both cursors have passed
it.

TLPs are decided in acceptance order, after GHASH. A committed TLP queues its
lines for XTS. For each line the XTS unit sends one tweak job and four data
jobs to the pool, with the tweak multiplied by alpha and the whitening applied
around the data jobs. Egress assembles the lines in order and sends each as a
64-byte write once it holds a mesh credit. A discarded TLP frees its hold
slots and its crossing-buffer entries, and its remaining blocks are not
decrypted.

1.2 Units
---------

Each unit is one module, or a few, with one module per file. The units are
listed below in data-flow order.

==================  =====================  ==========  ===========================================
Unit                Modules                Clock       Function
==================  =====================  ==========  ===========================================
Ingress             rkb_ingress            lclk        Framing, crossing-buffer write, admission
                                                       tokens, reports
Crossing buffer     rkb_xbuf               lclk, cclk  Four 128x64 register files as one 128 x 256
                                                       FIFO, Gray pointers, two read cursors
Front end           rkb_parse, rkb_stream  cclk        Header parse, stream table, decision
GHASH               rkb_ghash              cclk        Digit-serial multiply, 16 bits a cycle,
                                                       one-cycle accumulate, tag compare
Decrypt             rkb_ctr                cclk        Counter and tag-mask jobs, keystream XOR
Ownership           rkb_owner              cclk        Requester map in flops, table-cache lookup
Hold buffer         rkb_hold               cclk        256 line slots in four 256x128 macros,
                                                       commit queue
Engine pool         rkb_pool, rkb_engine   cclk        Job scheduler and ENGINES round engines,
                                                       each with its own key store
XTS                 rkb_xts                cclk        Tweak jobs, multiply by alpha, whitening
Egress              rkb_egress             cclk        In-order line assembly, credits, mesh
                                                       output registers
Keys                rkb_keyexp             cclk        Key expansion to every key store,
                                                       hash-subkey job, load fences
Registers           rkb_ahb, rkb_csr,      hclk, cclk  AHB-Lite slave, register crossing,
                    rkb_log                            counters, discard log
Links               rkb_link               each        Reset handshake between two domains
==================  =====================  ==========  ===========================================

SRAMs, clock gates and synchronizers stand behind wrappers: rkb_sram_256x128,
rkb_sram_256x64, rkb_sram_128x64_2clk, rkb_clock_gate (ICGx1_ASAP7_75t_R),
rkb_sync, rkb_pulse_sync and rkb_reset_sync.

1.3 Round Engine
----------------

Each AES round is a two-stage loop. SubBytes is in the first stage, and
ShiftRows, MixColumns and AddRoundKey are in the second. Two blocks are in
flight, one in each slot, so an engine completes one round a cycle and a block
occupies its slot for 2 x rounds cycles. The round key for the slot in the
second stage is read from the key store one cycle ahead.

Each slot has a next-block register, where the hold-buffer and counter-block
sources are multiplexed. A job is assigned to it as soon as it is free, and its
round-0 key is fetched then. The next block therefore enters in the cycle after
the slot's last round, with no load bubble. An engine reads one round key a
cycle, so two of its three key-store macros are idle in every cycle. Every
round-0 key and every hash subkey is stored in two macros, so one copy is
always on an idle macro.

The pool serves the hash-subkey job first, then the tag-mask job E(K, J0), and
then counter, tweak and XTS data jobs in turn, so none of the last three is
starved. Key-store writes use cycles in which the target macro is idle, and the
hash-subkey fetch of GHASH has priority over them. A write that has waited
three cycles for its macro takes it anyway and stalls that engine for one
cycle, so a key load cannot be held off by a busy engine.


2. Targets
==========

The targets are listed below. The last two rows are measured by the sustained
workload run of the testbench.

==========================================  ====================================  =========
Target                                      Value                                 Section
==========================================  ====================================  =========
Timing corner                               SS, 0.63 V, 100 C with 5% OCV, and    3.1
                                            hold also at FF
Setup uncertainty, cclk, lclk, hclk         27, 30 and 120 ps (3%)                3.1
Hold uncertainty                            8 ps                                  3.1
West edge, ingress on lclk                  450 ps input and output delay         3.3
East edge, mesh port on cclk                578 ps input and output delay (65%)   3.3
North edge, AHB-Lite on hclk                1.8 ns input and output delay         3.3
cclk insertion delay                        At most 350 ps                        8.2
cclk skew among flops not offset            At most 80 ps                         8.2
Deliberate clock offsets                    Within 120 ps of nominal insertion    8.3
Hold buffers                                At most 10% of standard-cell area     8.3
SLVT cells                                  At most 32% of cells, LVT open        12
Outline                                     1.6:1 rectangle at 52% starting       7.1
                                            utilization
Routing layers                              Signals on M1 to M7, M8 and M9 for    8.1
                                            power
Static IR drop                              At most 3% per rail, with 2.0 mW      8.1
                                            for each 256x128 macro, 1.2 mW for
                                            each 256x64 and 1.0 mW for each
                                            two-clock macro
Throughput, line_cycles                     At most 38 cclk cycles a line         6.1
Commit latency, commit_cycles               At most 150 cclk cycles               6.3
==========================================  ====================================  =========

line_cycles is the mean time between 64-byte writes with 256-byte TLPs, which
gives about 1.9 GB/s. Over the TLPs whose eop is on beat N + 1, commit_cycles
is the largest time from the lclk edge that accepts a MAC beat to the lclk edge
that raises rp_done_valid for its TLP, counted in cclk cycles.


3. Clocks and Modes
===================

3.1 Clocks
----------

The three clocks are asynchronous to each other. Each has its own reset pin
and is constrained as follows:

=====  =========  ==========  ===========  ===========  =====================================
Clock  Frequency  SDC period  Setup        Hold         Source
                              uncertainty  uncertainty
=====  =========  ==========  ===========  ===========  =====================================
cclk   1.125 GHz  888 ps      27 ps        8 ps         I/O die clock tree, synchronous with
                                                        the mesh stop
lclk   1.0 GHz    1000 ps     30 ps        8 ps         Root port controller
hclk   250 MHz    4000 ps     120 ps       8 ps         Fabric clock of the AHB-Lite bus
=====  =========  ==========  ===========  ===========  =====================================

The cclk period of 888.9 ps is rounded down to 888 ps in the SDC, and the
setup uncertainty is 3% of each period.

3.2 Modes
---------

The block has two modes, each with its own SDC file arranged by clock and
interface:

=====  ===============================================================================
Mode   Setting
=====  ===============================================================================
func   Mission mode with the clocks of section 3.1 and the port budgets of section 3.3
shift  Scan shift at 200 MHz (5.0 ns) on all three clock pins, 150 ps setup
       uncertainty, scan_en held at 1 by case analysis, 2.0 ns input and output
       delay on every port
=====  ===============================================================================

Clock gating is used throughout. Every clock gate is an ICG whose scan enable
is scan_en.

3.3 Port Budgets
----------------

Every port budget counts from the mean clock arrival at the port registers
rather than from the clock pin, because the mesh stop is clocked with matched
insertion. The same reference is used on every edge, and the port registers
stay at nominal insertion. What is left inside the block is the period less
the external delay and the setup uncertainty. For an output it covers
clock-to-output, buffer and wire, and for an input it covers wire, buffer and
setup.

=====  ======  =====  ===========  ==========  ========================  ====  =====
Edge   Ports   Clock  Period (ps)  Delay (ps)  Inside the block (ps)     Pins  Load
=====  ======  =====  ===========  ==========  ========================  ====  =====
West   rp\_    lclk   1000         450         1000 - 450 - 30 = 520     262   4 fF
East   mesh\_  cclk   888          578         888 - 578 - 27 = 283      338   8 fF
North  ahb\_   hclk   4000         1800        4000 - 1800 - 120 = 2080  91    4 fF
=====  ======  =====  ===========  ==========  ========================  ====  =====

Inputs are driven by BUFx2_ASAP7_75t_R. The east load is a channel wire to the
mesh stop. Every output is driven directly by a flop, and the east port
registers are placed within 20 um of the east edge.

3.4 Crossings
-------------

Data crosses between clocks through a Gray-pointer FIFO, and events through
pulse synchronizers (toggle, two flops, edge detect) with held data qualified
by the synchronized toggle. The crossings are as follows:

=============  ===========================================  ====================================
Direction      Signal                                       Scheme
=============  ===========================================  ====================================
lclk to cclk   Crossing-buffer write pointer                Gray pointer, two-flop synchronizer
cclk to lclk   Crossing-buffer free pointer                 Gray pointer, one entry a cycle
cclk to lclk   Reports with their commit bits               Gray-pointer FIFO in flops
cclk to lclk   Admission tokens                             Pulse synchronizer
hclk to cclk   Register request, held address and data      Pulse synchronizer, qualified data
cclk to hclk   Acknowledge, held read data                  Pulse synchronizer, qualified data
cclk to hclk   Register receipt toggle                      Two-flop synchronizer
cclk to hclk   Interrupt                                    Two-flop synchronizer
each pair      Link request and acknowledge                 Two-flop synchronizer
pin to domain  Reset                                        Three-flop reset synchronizer
=============  ===========================================  ====================================

Held data of a qualified crossing is cleared by a reset only with its
toggle, once the partner has dropped its link acknowledge, so it never
changes while the toggle can still be taken. cclk flips the receipt toggle
for every register request that it takes, no later than it drops its link
request in a reset. An hclk transfer that sees the link fall with the receipt
unchanged was lost in the reset and is sent again once the link is up; one
whose receipt changed ends as the Interface Specification, section 12.3,
gives.

Every crossing path has a set_max_delay -ignore_clock_latency of at most
0.889 ns and a set_false_path -hold. No clock group is declared.


4. Resets
=========

Each clock has an active-low reset pin, synchronized in its own domain by
rkb_reset_sync. All flops use synchronous reset, because no ASAP7 scan flop has
an asynchronous reset. Each pair of domains joined by crossings, lclk with
cclk and hclk with cclk, runs a reset handshake in rkb_link. A domain in reset
holds its side of every crossing to its partner idle, and the partner flushes
its own side and reloads its edge-detect references and pointer copies from
the synchronized values. The handshake, what a reset of each domain alone does,
and the minimum reset length are given in the Interface Specification,
section 12.


5. Memories
===========

5.1 Macros
----------

The block holds 10 + 3 x ENGINES macros, 19 with three engines, in the groups
below.

===============  ==================  =======  ============  =============================================
Group            Macro               Count    Size (um)     Organization
===============  ==================  =======  ============  =============================================
XB0 to XB3       fakeregfile_128x64  4        8.36 x 33.6   128 beats x 256 bits, written on lclk and
                                                            read on cclk
TC0, TC1         fakeram_256x64      2        16.72 x 42.0  One direct-mapped table of 256 x 128 bits,
                                                            TC0 bits [63:0], TC1 bits [127:64]
HB0 to HB3       fakeram_256x128     4        16.72 x 84.0  256 lines x 512 bits, bank j holds block j
KSe.0 to KSe.2   fakeram_256x128     3 per    16.72 x 84.0  Round keys of engine e (section 5.2)
                                     engine
===============  ==================  =======  ============  =============================================

The macro area is 4 x 280.9 + 2 x 702.2 + 13 x 1404.5 = 20,786 um2 with three
engines. The table cache and key stores hold random data after power-up, so
every valid bit is kept in flops, and a sweep writes zero to the table cache
after each cclk reset.

5.2 Key Store
-------------

Each engine has its own key store of three macros, all written alike by every
key load. The rows are used as follows:

======  ===============  ===================================================
Macro   Rows             Contents
======  ===============  ===================================================
KSe.0   16 ks + r        GCM round key r of key set ks, r = 0 to 14
KSe.0   16 ks + 15       Hash subkey H of key set ks
KSe.1   11 d + r         Data-key (K1) round key r of domain d, r = 0 to 10
KSe.1   176 + ks         Copy of the GCM round-0 key of key set ks
KSe.1   192 + d          Copy of the K2 round-0 key of domain d
KSe.2   11 d + r         Tweak-key (K2) round key r of domain d, r = 0 to 10
KSe.2   176 + d          Copy of the K1 round-0 key of domain d
KSe.2   192 + ks         Copy of the hash subkey H of key set ks
======  ===============  ===================================================

Rows 208 to 255 of KSe.1 and KSe.2 are not used.

5.3 Read Timing
---------------

The macro views give 218 ps from the clock to read data. The views are typical
only, so every figure that rests on them is an estimate, and sign-off derates
them by 10%.


6. Throughput and Commit Latency
================================

6.1 Engine Throughput
---------------------

A 256-byte TLP needs 17 AES-256 blocks, which are 16 counter blocks and the tag
mask E(K, J0). It also needs 20 AES-128 blocks, which are four tweaks and 16
data blocks. A block holds its slot for 2 x rounds cycles, so one TLP takes
17 x 28 + 20 x 20 = 876 slot cycles. ENGINES engines give 2 x ENGINES slot
cycles a cycle, and a TLP has four lines, so a line takes 876 / (8 x ENGINES)
cycles.

=======  ===================  =============  ==============
ENGINES  Engine cycles/line   GHASH cycles   Cycles a line
                              a line
=======  ===================  =============  ==============
2        54.75                36.75          54.75, misses
3        36.5                 36.75          36.75
4        27.4                 36.75          36.75
=======  ===================  =============  ==============

With three engines a line needs 36.5 cycles of engine time and 36.75 of GHASH
(section 6.2), against the target of 38. A load bubble of one cycle a block
would give 913 / 24 = 38.04 cycles, which misses, so the design allows none.
The hash-subkey job runs once for each key load, not for each TLP. The gap that
admission leaves between TLPs in GHASH (section 6.4) adds about 0.75 cycles,
and the workload run measures 37.50 cycles a line (section 6.5), so GHASH and
admission, not the engines, set the line time.

6.2 GHASH
---------

GHASH takes 18 blocks for a 256-byte TLP (the header, 16 ciphertext blocks and
the length block), at 8 cycles a block. With 3 cycles a TLP to fetch the hash
subkey and give the result, a TLP of B blocks takes 8B + 3 cycles from start to
done, which is 147 cycles for a 256-byte TLP, or 36.75 a line.

6.3 Commit Latency
------------------

GHASH runs on the ciphertext, so the decision needs neither the keystream nor
the plaintext. With the root port sending the ten beats of a 256-byte TLP in
consecutive lclk cycles, the MAC beat is accepted 9 lclk cycles, about 10 cclk
cycles, after the header beat. The time from the MAC beat to the report is
budgeted as follows:

=============================================  ===========
Step                                           cclk cycles
=============================================  ===========
Header crossing to cclk                        7
Parse and hash-subkey fetch                    3
GHASH, 18 blocks x 8                           144
Tag compare and decision                       1
Report crossing to lclk                        4
Less the header-to-MAC arrival time            -10
Total, against the limit of 150                149
=============================================  ===========

Gaps between beats only shorten this time. The budget holds only if GHASH is
idle when the header is parsed, which admission ensures (section 6.4). The
tag-mask job has priority in the pool and the hash-subkey fetch has priority
over key-store writes, so neither a key load nor a busy pool adds to it. The
workload run, with key loads during traffic, measures 147.5 cycles at most
(section 6.5).

6.4 Admission Token
-------------------

Ingress accepts a header beat only against a token from cclk, so that GHASH
is idle when the header is parsed. The grant rules are given in the Interface
Specification, section 4. The design values are these:

=============================================  ===========================
Value                                          Design
=============================================  ===========================
Token lead, GHASH cycles left at the grant     8 cclk cycles
Free crossing-buffer entries for a header      12, against 10 beats in the
                                               largest TLP
Grant to the start of GHASH on the next TLP    About 13 cclk cycles,
                                               measured on the RTL
=============================================  ===========================

The grant-to-start latency covers the token crossing to lclk, the header beat,
the header crossing to cclk and the parse. GHASH accepts a start only when it
is idle, so a header parsed while GHASH still works on the previous TLP waits,
and the wait adds directly to its commit latency. The lead is therefore set
well below the latency, at 8 cycles. GHASH then idles for a few cycles between
TLPs, 3 on average in the workload run (150 cycles a TLP against 147), which
costs about 0.75 cycles a line. The two spare crossing-buffer entries are
needed because the free count that ingress reads is registered and does not
yet include the last beats it has written.

6.5 Measured Figures
--------------------

The figures below were measured on the RTL. The first three come from the
workload run of the testbench (test=workload). The others come from unit
simulation and timing of the crypto core before layout, with ideal clocks, no
wires and the typical-only SRAM views, so they are estimates.

==============================  =========================  ===========================
Figure                          Measured                   Target or ideal
==============================  =========================  ===========================
line_cycles                     37.50                      At most 38
commit_cycles                   147.5                      At most 150
CNT_SLOT_WAIT                   0                          0
Slot cycles a block, pool       23.17                      23.18 with no load bubble
GHASH, start to done            8B + 3 cycles, B blocks    8 cycles a block
Round stage 1 (S-box), SS, LVT  688 ps arrival, +151 ps    Positive slack
                                slack
Round stage 1, RVT only         -47 ps slack               Positive slack
==============================  =========================  ===========================

With RVT cells only, the S-box stage misses by 47 ps, so the round loop needs
LVT cells, which the targets leave open.


7. Floorplan
============

7.1 Outline
-----------

The outline is a 1.6:1 rectangle, wide in x, at 52% starting utilization,
which is the standard-cell area of the scan netlist plus the macro area over
the core area. The core is therefore

   W = sqrt(1.6 x (A_cells + 20,786 um2) / 0.52), H = W / 1.6.

With the 8,000 um2 of standard cells assumed for planning, the core is about
298 x 186 um, and the regions and channels below are given on that core. The
flow computes the outline by this formula from the measured standard-cell area
and scales the x edges of the regions with the core width, so the channels
widen as the cell area grows. The trial synthesis area gives a core of about
329 x 205 um before scan insertion (section 11).

7.2 Regions
-----------

The regions follow the data flow from west to east, as follows:

=============  ==========  ===================================================================
Region         x (um)      Contents
=============  ==========  ===================================================================
Ingress        0 to 36     West pins, lclk logic, XB0 to XB3 in one column with pins west,
                           crossing-buffer read capture registers
Front end      36 to 84    Parse, stream table, GHASH, decrypt, ownership. TC0 and TC1
                           stacked on the south edge facing the ownership logic. AHB slave
                           and register crossing at the north edge.
Hold buffer    84 to 136   HB0 to HB3 in two columns of two facing a central channel with
                           the hold controller and XTS input staging
Engines        136 to 272  One tile of 45 um for each engine, with a column of two key-store
                           macros and a column of one, both facing the engine's channel
Egress         272 to 298  XTS output whitening, line assembly, credit counter, mesh output
                           registers within 20 um of the east edge
=============  ==========  ===================================================================

7.3 Macro Placement
-------------------

Macros stand in columns of two 84-um slots. Two stacked 256x128 macros take
168 um of the 186-um core height, which leaves 18 um for halos and the
channels at the top and bottom. Each macro has its pins on one long edge, so
it is placed in orientation N (pins west) or MY (pins east), facing the logic
channel it serves, and in no other orientation. A hold-buffer channel is
52 - 2 x 16.72 = 18.6 um wide, and an engine channel 45.3 - 2 x 16.72 = 11.9 um.

7.4 Pins
--------

Ports are grouped by edge with the prefix of their group. The pins are
placed as follows:

=====  ==========================================  ====  ===========  ==========
Edge   Signals                                     Pins  Length (um)  Pitch (um)
=====  ==========================================  ====  ===========  ==========
West   rp\_ ports, lclk and lclk_rst_n at the      264   186          0.70
       middle
East   mesh\_ ports                                338   186          0.55
North  ahb\_ ports, hclk and hclk_rst_n beside     94    298          3.2
       them, cclk at the middle
South  scan\_ ports, cclk_rst_n and scan_en        22    298          13
       at the middle
=====  ==========================================  ====  ===========  ==========

cclk enters at the middle of the north edge. The logic band that holds most
cclk flops runs along the north edge above the macro columns, so the trunk
starts among its sinks. From the middle of the south edge, at the foot of the
hold-buffer columns, run R4's tree spent 153 ps between the pin and its first
buffer.


8. Power Grid and Clock Tree
============================

8.1 Power Grid
--------------

The grid has M1 and M2 rails, M5, M6 and M7 straps and M8 and M9 straps,
with the supply pins of the block on M9. The M5 straps run over the macros
and reach their M4 supply pins. The rails reach the M5 straps through
stacked vias (V2 to V4) in the rows. From M5 up, each strap layer connects
only to the next layer up, so no stack above M5 has a landing pad of its
own. The straps are as follows:

=====  ==========  ==========  ==========  ======================================
Layer  Direction   Width (um)  Pitch (um)  Connection
=====  ==========  ==========  ==========  ======================================
M1/M2  rails       0.018       0.54        M2 to M5 through the rows
M5     vertical    0.120       5.4         M4 bars of the macros, M6
M6     horizontal  0.288       5.4         M7, cuts 0.34 um apart in x, 0.08 in y
M7     vertical    0.544       10.8        M8, cuts 0.078 um apart
M8     horizontal  1.600       10.8        M9, cuts 0.114 um apart
M9     vertical    1.600       10.8        supply pins
=====  ==========  ==========  ==========  ======================================

The M7 straps take about 10% of M7's tracks. Run R4 joined M5 to M8 through
stacked vias instead, and their M6 and M7 landing pads broke M6.W.2 and
V7.M7.EN.1. Signals route on M2 to M7, because M1 carries the rails.
The static IR drop must stay within 3% of the supply on each rail, 18.9 mV at
0.63 V. With three engines the macros draw 13 x 2.0 + 2 x 1.2 + 4 x 1.0 = 32.4
mW, and the standard-cell power is taken from the activity of the workload run.

8.2 cclk Tree
-------------

cclk insertion must be at most 350 ps at SS, and skew at most 80 ps among
flops that are not deliberately offset. The tree is built by the flow's own
script at the clock-tree stage, from the leaves up, as follows:

* Leaves. The flops of each clock domain are cut at the median of their
  longer side until a cluster holds at most 28 flops (20 behind a clock
  gate) within 20 um. A free
  cluster gets a leaf buffer at its centre (BUFx4 to BUFx24 by load). The
  flops of each clock gate are clustered the same way and the gate is copied
  once for each cluster, so that a copy drives its cluster directly in place
  of a leaf buffer and no gated net crosses a macro column. Copies share the
  gate's enable and test enable. The 337 mesh port registers have leaves of
  their own in the east strip.
* Trunk. The leaf drivers are cut the same way into groups of equal count,
  with a buffer at the centre of each group, for levels of four to eight
  loads. The top level is split into two halves of the die, each with its
  own buffer, and a centre buffer drives the halves. The root buffer stands
  at the cclk pin on the north edge.
* Trim. Leaf drivers whose flops arrive early get BUFx2 delay buffers at
  their inputs (about 20 ps each at SS) until they are within 15 ps of the
  late leaves.
* Routing. Nets that feed no flop route on M6 and M7. The root, centre, half
  and first trunk nets of cclk carry a wide-wire rule: 0.16 um, the second
  width of the M6 and M7 width table (five times the minimum), at the
  layers' wide-wire spacing of 0.072 um.

Run R5 used leaves of up to 32 um and a trunk rule of twice the minimum
width. Routed, 52 flops had clock-pin edges over the 60-ps limit at TT (up
to 135 ps), all on leaf nets of about 30 by 25 um, where the wire and not the
driver sets the edge; and the double width, which the width table does not
hold, left 30 width markers (M6.W.3, M7.W.3) at the ends of the trunk wires.
Run R6 takes the leaf extent to 20 um and the trunk width to 0.16 um.

The macros are held off the tree and attached afterwards at the trunk net
that gives the offset of the skew schedule. With three engines and run P8's
placement the cclk tree has 1,247 leaf drivers (321 leaf buffers and 926
clock gates, 778 of them copies) under three trunk levels.

The insertion budget at SS is given by level below. A level's figure is
the delay of its buffer together with the wire that the buffer drives, late
derate included, on the path to the latest flop. The trial column is the
clock-tree stage alone on run P8's placement (placement parasitics, M6 wire
model, derated late, scripts/check_clock.tcl and its expanded path).

=================================  ===========  ==========
Level                              Budget (ps)  Trial (ps)
=================================  ===========  ==========
Pin and root buffer                35           40
Centre buffer and its wire         60           86
Half buffer                        40           44
First trunk level                  40           38
Second trunk level                 30           31
Third trunk level                  25           27
Leaf driver and leaf wire          45           34 to 50
Routing allowance                  25           --
Nominal insertion                  300          349 (mean)
Latest flop                        340          373
=================================  ===========  ==========

Delay trim is added only to early leaves, so it lifts them toward the
latest natural leaf and adds nothing to the latest flop; in the trial the
path to the latest flop still carried two trim buffers, because the trim
aims at the 90th percentile of the leaf means. The gap to the budget lies in
the centre buffer's wire, which runs about 100 um from the pin and then
85 um to each half. The routed trunk nets carry the wide-wire rule, which
cuts their resistance to a fifth of the trial's wire model. Both limits are judged on
the routed database at SS.

The lclk and hclk trees are built the same way; they are small, carry no
offsets and meet their own budgets at the ports.

Run R4 built its tree with the flow's tree builder. Its 148 clock gates drove
subtrees of three or four levels across the macro columns, the free tree was
a binary tree of eight or nine levels, and the pin sat on the south edge. The
latest flop was then at 740 ps and the skew 208 ps at SS, routed (runs
folder).

8.3 Skew Schedule
-----------------

Skew is taken only where a path leaves a macro late. The round loop gains
nothing from skew overall, because time lent to one stage of the loop is taken
from the other, so the engines and key stores stay at nominal insertion. The
port registers also stay at nominal, because the port budgets count from the
mean arrival. The first plan clocked the hold-buffer and table-cache macros
100 ps early for their 218-ps reads. The placed paths showed the read side of
every macro group with more slack than its input side, so every group is at
nominal insertion in the schedule in force, which is as follows:

==========================  ======  ==========
Group                       Offset  Tolerance
==========================  ======  ==========
HB0 to HB3 clock pins       0       +-40 ps
TC0, TC1 clock pins         0       +-40 ps
KSe.0 to KSe.2 clock pins   0       +-40 ps
XB0 to XB3 read clock pins  0       +-40 ps
Every flop                  0       skew limit
==========================  ======  ==========

Nominal insertion is the mean cclk arrival at the flops that carry no offset,
late-derated, at the corner being judged. A group passes at a corner when the
arrival at each of its pins lies within the tolerance of nominal plus its
offset, and every offset with its tolerance stays within 120 ps of nominal.
The clock check judges the routed tree at SS and at FF. The Skew Schedule
document gives the slacks behind each group's offset. Each offset returns as
hold at the FF corner on the paths that it launches, and hold buffers are
capped at 10% of standard-cell area at each corner.


9. Scan
=======

The block has full scan with SDFH flops, which have only a QN output, so the
chains invert. The chains are stitched by location after global placement:
eight cclk chains, one lclk chain and one hclk chain. No chain mixes clocks,
and none ends on the first stage of a synchronizer. Clock gates are enabled
by scan_en in shift. The scan ports stand in the RTL with their outputs tied
low and are connected at scan insertion, and each scan_in port then drives
its chain through a BUFx2 placed at the pin. The SRAM macros are not in the
chains. The flow leaves scan_en free from the clock-tree stage on, so that
its buffer tree is repaired for slew and the shift paths get hold repair.


10. Protocol Models
===================

10.1 Models and Results
-----------------------

The ordering, key and replay rules are checked by two Murphi models. The model
target of the Makefile compiles them with rumur and runs them outside CI.
model/ide_messages.m covers the messages between the root port, firmware, the
block and the mesh stop, with each action of the block taken as one atomic
step. model/ide_pipeline.m follows the parse stages, the TLP records, one round
engine, GHASH, the decision and the key-load sequence cycle by cycle, with
every register read before the clock edge and written after it. Both were run
with rumur 2025.02.02 on four threads, with the results below.

================  ============  ===========  ========  ==============
Model             States        Rules fired  Time (s)  Result
================  ============  ===========  ========  ==============
ide_messages      18,086,900    82.9 M       64        No error found
ide_pipeline      6,993,706     28.9 M       108       No error found
================  ============  ===========  ========  ==============

The message model checks that every TLP accepted gets one report, in
acceptance order, and that a TLP commits only with a tag verified under the
key set that was valid at its parse and a count above every count committed
under that key. It also checks that no fresh count is judged stale, that lines
leave in order under the domain key that was valid at parse, that no line of a
TLP parsed before a drained table write leaves, and that mesh credits are
conserved. A message that a state does not expect is an error, and once the
root port and firmware stop, the model must reach the drained state.

The pipeline model checks the same key, count and table rules at the level of
single key-store reads. Every round key and hash subkey that a TLP reads must
belong to the keys valid at its parse, no key-store write may meet a block of
that key in the engine, and no record may be given to a new TLP while a block
of the old one is in the engine. Once the inputs stop, every TLP and key load
must be finished within 24 cycles.

10.2 Counterexamples
--------------------

Writing the models found three faults in the fences, each shown by a
counterexample. The rules that fix them are part of the design, and the rekey
run of the testbench reloads keys in the same situations.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Counterexample
     - Rule
   * - A header reads a key set as valid in the cycle in which a KEY_CMD
       clears it. The TLP is not yet in any record, so a fence that looks only
       at the records lets the key-store writes start while that TLP's
       hash-subkey fetch, tag mask and counter blocks still use the set.
     - A TLP in the parse stages counts as a user of the key set and domain
       key that it read as valid. The same holds for drain_pending after a
       table or requester map write.
   * - A TLP is discarded in the cycle in which its counter blocks are issued.
       It frees its record while a block is still in the pool, and the result
       reaches the record after it has been given to a newer TLP.
     - A discarded TLP keeps its record until none of its blocks is in the
       pool, and the fences count it as a user until then.
   * - The last committed count is cleared at the start of a load. A replayed
       TLP then commits, and a commit under the old key after the clear makes
       the counts of the new key stale.
     - The count is cleared at the end of the load, after every user of the
       old key has gone.

10.3 Choices Made in the Models
-------------------------------

Writing the models also settled these points. The decision reads and writes
the last committed count and the insecure flag in one step, and no bypass is
needed, because decisions are taken in acceptance order and one at a time. A
TLP is judged by the insecure flag as it stands at its decision, even when it
was accepted while the stream was insecure, and a TAG_FAIL in the cycle of a
STREAM_ENABLE write leaves the stream insecure (Interface Specification,
section 13). A TLP with an ownership or domain-key reason is not decrypted,
but GHASH and the tag mask still run for it, so that a tag failure still marks
the stream insecure (Interface Specification, section 8).

10.4 What the Models Leave Out
------------------------------

Each model runs at the smallest size at which requests collide, and was cut
down to finish within five minutes. Their sizes and what they leave out are as
follows:

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Model
     - Size
     - Left out
   * - ide_messages
     - One stream with two key sets, two domains, one requester and one page.
       Two TLP records and one TLP on the west link, at most two TLPs
       unreported at the root port, counts 0 to 3, one line a TLP, one mesh
       buffer entry, and one firmware write besides status reads and
       STREAM_ENABLE writes.
     - Two firmware writes in one run (a KEY_CMD ignored while busy, a table
       write during a key load), three undecided TLPs at once, TLPs of more
       than one line, the MALFORMED and TC_MISS reasons, the discard log and
       counters, resets, and the crossing latencies, which appear only as
       message delays.
   * - ide_pipeline
     - One stream with one key set, one domain and one page. Two TLP records,
       one round engine with two blocks in flight, one block of each kind a
       TLP (tag mask, counter, XTS), counts 0 to 2, one mesh credit, and at
       most one reload of each key and one table write.
     - The crossing buffer and lclk, the register crossing, the discard log,
       resets, TLPs of more than one line, a second key set or domain, count
       3, GHASH and block latencies other than the fixed ones (the pool may
       instead hold back a counter block for any number of cycles), and pool
       contention for the tag-mask and XTS blocks.

Resets, which both models leave out, are covered by the reset runs of the
testbench. How long a key-store write can wait for its macro is not bounded
by the models and stays open there. The RTL bounds it with the forced write of
section 1.3.


11. Size
========

ENGINES = 3 is the design. Two engines miss the throughput target (section
6.1) and their outline is too short for a column of two 84-um macros, so 2 is
not a candidate. Four engines would move the size further from the estimate
and need the regions of section 7.2 recomputed. The bench does not override
the parameter, so its value in the RTL is the design.

Trial synthesis of the full RTL with ENGINES = 3 in OpenROAD-flow-scripts gave
the figures below, against the plan.

=====================  =====================  ==========================================
Item                   Planned                Trial synthesis
=====================  =====================  ==========================================
ENGINES                3                      3
Standard cells         About 50,000           112,926 with the default ABC script,
                                              126,807 with SYNTH_ARGS = -noabc
Flip-flops                                    18,511
Standard-cell area     8,000 um2 (assumed)    14,318 um2 with the default ABC script
Macros                 19, 20,786 um2         19, 20,786 um2
Cells and macros       28,786 um2             35,105 um2
Core                   298 x 186 um           About 329 x 205 um before scan insertion
=====================  =====================  ==========================================

The cell count is about 2.3 times the estimate of 50,000. Most of the
difference is storage in flip-flops: the keystream reorder window of 16
blocks, the egress line buffers of four lines, the last committed count of
each key set, the TLP records and the discard log. Both counts stay within
the specification's size limit, which is 100,000 cells with up to 1.5 times
that, 150,000, allowed at synthesis. ENGINES stays at 3, because 2 misses the
throughput target and 4 moves further from the estimate. The outline is sized
from the measured cell area, as section 7.1 describes.

11.1 Frozen RTL
---------------

The RTL is frozen at commit 08d0f3a. Its scan netlist, the floorplan
database of run P7, measures as follows:

==================================  ===========================================
Item                                Frozen RTL, run P7
==================================  ===========================================
Standard cells after the scan swap  114,256
Standard-cell area                  16,447.3 um2
Macro area                          20,786.3 um2
Core at 52%, 1.6:1                  (16,447.3 + 20,786.3) / 0.52 = 71,603 um2,
                                    338.5 x 211.5 um
Die with 2.16-um margins            342.8 x 215.9 um
Core in the flow                    337.8 x 209.5 um, sized from the 16,035 um2
                                    of run P1's scan netlist
Starting utilization in the flow    52.6%
==================================  ===========================================

The flow's outline was sized from the scan netlist of run P1 (RKB_CELL_AREA =
16,035 um2), and the frozen netlist starts at 52.6% in it rather than 52.0%.
The outline of the routed runs stays at 342.144 x 213.840 um so that they
repeat from the committed flow.


12. Risks
=========

The main risks and their margins are as follows:

==========================================  ===============================================================
Risk                                        Margin and action
==========================================  ===============================================================
Round loop at the SS corner                 Must close with SLVT at most 32% of cells. It gains nothing
                                            from skew. Before layout the S-box stage has +151 ps with LVT
                                            cells and -47 ps with RVT only (section 6.5).
East port                                   283 ps inside the block for 338 pins at a 0.55-um pitch, with
                                            the registers within 20 um of the edge
Commit latency                              147.5 cycles measured against 150, which holds only with GHASH
                                            idle at parse and the hash-subkey fetch never blocked
Line time                                   37.50 cycles measured against 38, set by GHASH and the
                                            admission gap. It holds only if no block waits for a key-store
                                            port (CNT_SLOT_WAIT stays 0).
Cell count                                  112,926 at trial synthesis, 2.3 times the estimate, within the
                                            limit of 150,000 at synthesis (section 11)
Hold-buffer reads                           Cross 100 to 150 um into three engines. The offsets of section
                                            8.3 help them and return as hold at the FF corner.
Hold buffers                                At most 10% of standard-cell area at both corners
cclk insertion                              250 to 300 ps planned against 350 ps, with LVT buffers and an
                                            M6 and M7 trunk
SRAM views                                  Typical only, so read-path figures are estimates derated by 10%
==========================================  ===============================================================
