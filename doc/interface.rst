=====================================
Sepiolite-RKB Interface Specification
=====================================

Sepiolite-RKB is one slice of the trusted-I/O rekeying bridge of a
confidential-computing root complex. It takes link-encrypted posted-write TLPs
from the root port on lclk, authenticates and decrypts each one with
AES-256-GCM under the key of its IDE stream, and checks that the trust domain of
the requester owns the target 4-KB page. Every line of a committed TLP is
re-encrypted with AES-128-XTS under the key of that domain and sent to the mesh
stop as a 64-byte write on cclk. A TLP that fails any check is discarded and
logged, and none of its data reaches the mesh port. Firmware loads keys and
tables and reads status and counters through a 32-bit AHB-Lite slave on hclk.

This document specifies everything seen at the ports and registers. The
function, clocks, timing budgets and floorplan are given in the Sepiolite-RKB
Design Specification.


1. Ports
========

The block has the ports listed below. Every output is driven directly by a flop
of the clock domain shown, except scan_out, which is tied low in the RTL and
connected at scan insertion.

======================  ====  ==========  =======  =====================================================
Port                    Dir   Width       Clock    Description
======================  ====  ==========  =======  =====================================================
cclk                    in    1                    Core clock, 1.125 GHz, synchronous with the mesh stop
lclk                    in    1                    Root port clock, 1.0 GHz
hclk                    in    1                    AHB-Lite clock, 250 MHz
cclk_rst_n              in    1           async    Reset of the cclk domain, active low
lclk_rst_n              in    1           async    Reset of the lclk domain, active low
hclk_rst_n              in    1           async    Reset of the hclk domain, active low
rp_tlp_valid            in    1           lclk     Beat offered
rp_tlp_ready            out   1           lclk     Beat taken when rp_tlp_valid is also high
rp_tlp_sop              in    1           lclk     Header beat of a TLP
rp_tlp_eop              in    1           lclk     MAC beat of a TLP
rp_tlp_data             in    256         lclk     Beat data
rp_done_valid           out   1           lclk     One TLP report
rp_done_commit          out   1           lclk     Report outcome, 1 for commit and 0 for discard
mesh_req_valid          out   1           cclk     Write beat valid
mesh_req_last           out   1           cclk     Second beat of a write
mesh_req_addr           out   46 [51:6]   cclk     Line address
mesh_req_data           out   256         cclk     Beat data
mesh_req_parity         out   32          cclk     Even parity of each data byte
mesh_credit_return      in    1           cclk     One credit returned in each cycle it is high
mesh_active             out   1           cclk     Credit port live (section 11.3)
ahb_hsel                in    1           hclk     Slave select
ahb_haddr               in    16          hclk     Byte address
ahb_htrans              in    2           hclk     Transfer type
ahb_hwrite              in    1           hclk     Write when high
ahb_hsize               in    3           hclk     Transfer size
ahb_hwdata              in    32          hclk     Write data
ahb_hready              in    1           hclk     Bus ready
ahb_hrdata              out   32          hclk     Read data
ahb_hreadyout           out   1           hclk     Slave ready
ahb_hresp               out   1           hclk     Response, 0 for OKAY and 1 for ERROR
ahb_irq                 out   1           hclk     Interrupt, active high level
scan_en                 in    1                    Scan shift enable
scan_in                 in    10                   Scan chain inputs
scan_out                out   10                   Scan chain outputs
======================  ====  ==========  =======  =====================================================

The scan ports carry no function in the functional mode. The chains are
described in the Design Specification, section 9.


2. Conventions
==============

The following conventions hold on every port and in every register.

* Byte i of a 256-bit bus (rp_tlp_data, mesh_req_data) is bits [8i+7:8i].
* An AES or GHASH block taken from bytes b to b+15 is the 128-bit value whose
  most significant byte is byte b, as in FIPS 197 and NIST SP 800-38D. Block j
  of a beat (j = 0, 1) is bytes 16j to 16j+15.
* A key value of 128 or 256 bits is used with its most significant byte as the
  first key byte of FIPS 197.
* A beat on the root port is transferred at each rising edge of lclk at which
  rp_tlp_valid and rp_tlp_ready are both high. rp_tlp_ready is registered, so
  it never depends on the beat offered in the same cycle.
* Register bits not listed in section 10 read as 0 and ignore writes.


3. Root Port Interface
======================

3.1 TLP Framing
---------------

A TLP is one header beat, N payload beats and one MAC beat, where N is 2, 4, 6
or 8 for a payload of 64 to 256 bytes. The root port can drop rp_tlp_valid
between any two beats. The beats are as follows:

==========  ===========  ======================================================
Beat        Marker       Contents
==========  ===========  ======================================================
0           rp_tlp_sop   Header (section 3.2)
1 to N      none         Payload, beat k holding payload bytes 32(k-1) to 32k-1
N+1         rp_tlp_eop   MAC (section 3.3)
==========  ===========  ======================================================

3.2 Header Beat
---------------

The header beat carries the fields below. Bytes 0 to 15 are the PCIe header of
a memory write with a 64-bit address. These 16 bytes, including the fields that
are not checked, are the additional authenticated data of GCM exactly as
received.

===========  ============================================  ==================================
Bytes        Field                                         Rule
===========  ============================================  ==================================
0            Fmt and Type                                  Must be 0x60 (MWr, 4-DW header)
1            Not checked
2 [7:2]      Not checked
2 [1:0], 3   Length[9:8], Length[7:0], in DW               Must be 16, 32, 48 or 64
4, 5         Requester ID[15:8], ID[7:0]                   Looked up in the requester map
6            Tag                                           Not checked
7            Last DW BE [7:4], First DW BE [3:0]           Both must be 0xF
8 to 15      Address[63:2], byte 8 = address[63:56],       Address[63:52] must be 0,
             byte 15 = {address[7:2], PH}                  address[5:2] must be 0, PH ignored
16 to 23     Invocation count, 64 bits, little-endian      Checked against the last
             (byte 16 = count[7:0])                        committed count (section 8)
24 [2:0]     Stream, 0 to 7
24 [3]       Key set K, 0 or 1
24 [7:4]     Ignored
25 to 31     Ignored
===========  ============================================  ==================================

The invocation count is assigned by the root port for each stream before the
I/O die stripes TLPs across slices, so one slice sees rising but not
consecutive counts. The TLP must also stay within one 4-KB page, so
address[11:0] plus 4 x Length must not exceed 4096.

3.3 MAC Beat
------------

Bytes 0 to 15 of the MAC beat hold the 128-bit GCM tag, taken as one block.
Bytes 16 to 31 are ignored.

3.4 Framing Errors
------------------

Ingress takes N from the Length field of each header beat, as Length / 8 when
Length is valid and as 0 otherwise. The table gives the outcome when the
markers disagree with N.

=================================  ==========================================================
Case                               Outcome
=================================  ==========================================================
eop on beat N+1                    Normal
eop on an earlier beat             The TLP ends on that beat and is MALFORMED. rp_tlp_ready
                                   is low for up to N+1 cycles while ingress completes the
                                   TLP in the crossing buffer. A header beat with eop
                                   set is such a case, and that beat is both the
                                   header beat and the MAC beat of its TLP.
beat N+1 without eop               The TLP is MALFORMED. The beats after it, up to and
                                   including the next eop, are accepted and dropped.
beat with sop low, no TLP open     Accepted and dropped, with no report.
sop high inside an open TLP        Ignored, and the beat counts as an ordinary beat.
=================================  ==========================================================

A TLP with a framing error is discarded with reason MALFORMED, and a framing
error never marks a stream insecure.

3.5 Reports
-----------

Every TLP whose header beat is accepted gets exactly one report. In that cycle
rp_done_valid is high and rp_done_commit is 1 for a commit and 0 for a discard.
Reports come in acceptance order, one per lclk cycle at most, and can come in
consecutive cycles. There is no back-pressure on reports. The only exception
to one report per TLP is an lclk reset (section 12.3).

A report gives the decision. Lines of a committed TLP can leave the mesh port
before or after its report, and that order is free. The time from the MAC beat
to the report is bounded by the commit latency target of the Design
Specification, section 2. For a TLP ended by an early eop, the time counts from
the last of the cycles in which ingress completes it.


4. Admission
============

Ingress accepts a header beat only while it holds an admission token and the
crossing buffer has at least 12 free entries, where the largest TLP takes 10.
Payload and MAC beats of an open TLP need neither, because the room was
reserved with its header beat. While no TLP is open, rp_tlp_ready is low until
both hold, and the root port keeps its header beat offered.

Tokens are granted by the cclk domain one at a time. A token is granted when
all of the following hold:

* GHASH has at most 8 cycles left on its current TLP or is idle, and no
  parsed TLP waits to start GHASH.
* The hold buffer has room for four lines, and one of the 16 TLP records is
  free. Records are freed in acceptance order, once a TLP has sent all its
  lines or been discarded.
* No token is outstanding, that is granted but with its header beat not yet
  read in the cclk domain.
* The lclk and cclk domains are out of reset, their link is up (section
  12.2), and the table-cache sweep after a cclk reset has ended.

A token is used by the next header beat accepted. A token held by ingress when
the link goes down is lost, and a new one is granted once the link is up
again.


5. AES-256-GCM
==============

Each TLP is authenticated and decrypted as one GCM message of NIST SP 800-38D
with the values below, where ks = 2 x stream + K selects one of 16 key sets.

========================  ==================================================================
Item                      Value
========================  ==================================================================
Key                       AES-256 key of key set ks
IV                        96 bits, {29'b0, stream[2:0], count[63:0]}
J0                        {IV, 32'h0000_0001}
Hash subkey H             E(K, 128'b0)
AAD                       Header bytes 0 to 15, one block
Ciphertext                The payload, 2N blocks. Block b is block (b mod 2) of
                          payload beat 1 + floor(b / 2).
Counter block b           {IV, 32-bit value b + 2}, which is inc32 applied b + 1 times to J0
Plaintext block b         Ciphertext block b XOR E(K, counter block b)
GHASH input               AAD block, the 2N ciphertext blocks, then the length
                          block {64'd128, 64-bit value 256 x N}
Tag                       GHASH result XOR E(K, J0), compared with the MAC beat tag
========================  ==================================================================

In the 12 bytes of the IV, byte 3 holds the stream in bits [2:0] and bytes 4
to 11 hold the count with its most significant byte first. This is the reverse
of the byte order of the count in the header beat.


6. AES-128-XTS
==============

Every line of a committed TLP is encrypted as one XTS data unit of four blocks
(IEEE 1619) under the key of the requester's domain d. Line k of a TLP is
payload bytes 64k to 64k+63, at the TLP address plus 64k. The values are as
follows:

========================  =============================================================
Item                      Value
========================  =============================================================
Data key K1               Domain key bits [255:128], loaded from KEY_DATA7 to KEY_DATA4
Tweak key K2              Domain key bits [127:0], loaded from KEY_DATA3 to KEY_DATA0
Line number i             Line address[51:6], 46 bits
Tweak input               16 bytes, byte 0 = i[7:0], byte 1 = i[15:8] and so on,
                          byte 5 = {2'b0, i[45:40]}, bytes 6 to 15 = 0
T_0                       E(K2, tweak input)
T_(j+1)                   T_j times alpha: the 16 bytes are shifted left by one bit
                          with byte 0 least significant, and if bit 7 of byte 15
                          was 1, 0x87 is XORed into byte 0
Plaintext block P_j       Line bytes 16j to 16j+15, j = 0 to 3
Ciphertext block C_j      E(K1, P_j XOR T_j) XOR T_j
========================  =============================================================


7. Ownership
============

7.1 Requester Map
-----------------

The requester map has 32 entries, RMAP0 to RMAP31, each holding a valid bit, a
requester ID and a domain (section 10.2). The lookup is associative on the
requester ID of the header, and the lowest-numbered valid matching entry gives
the domain. A requester that matches no valid entry is UNMAPPED.

7.2 Table Cache
---------------

The table cache is one direct-mapped table of 256 entries of 128 bits that
firmware fills. The block never fetches an entry itself, so a miss is a
discard. The entry for an address is selected by address[22:15], and one entry
covers eight 4-KB pages of an aligned 32-KB region. Page p of the entry is
address[14:12]. The entry has the fields below.

==================  ==============================================================
Bits                Field
==================  ==============================================================
0                   Valid
29:1                Tag, address[51:23]
30 + 5p             Owned bit of page p
34+5p : 31+5p       Owner domain of page p
127:70              Reserved. Stored and read back as written, with no effect.
==================  ==============================================================

For reference, the owned bit and owner of each page are at these positions:

====  ===========  ===========
Page  Owned bit    Owner
====  ===========  ===========
0     30           34:31
1     35           39:36
2     40           44:41
3     45           49:46
4     50           54:51
5     55           59:56
6     60           64:61
7     65           69:66
====  ===========  ===========

The lookup gives TC_MISS when the entry is invalid or its tag differs,
NOT_OWNED when the page's owned bit is clear, and OWNER_MISMATCH when the
page's owner differs from the requester's domain. A page that belongs to no
domain is therefore written with its owned bit clear.

After every cclk reset a sweep writes zero to all 256 entries, which takes 256
cclk cycles. STATUS.ready is 0 and no token is granted until the sweep ends.


8. Discard Reasons
==================

A TLP is committed when none of the reasons below applies. Otherwise it is
discarded with the reason of the lowest code that applies. Parse checks are
made when the header reaches the cclk domain and their results are kept with
the TLP. Decision checks are made after GHASH, and every decision is taken in
acceptance order.

====  ===============  ========  ============================================================
Code  Name             Checked   Condition
====  ===============  ========  ============================================================
1     MALFORMED        parse,    A header rule of section 3.2 fails, or a framing error
                       decision  of section 3.4
2     NO_KEY           parse     Key set ks not valid
3     INSECURE         decision  The stream's insecure flag is set
4     STALE_COUNT      decision  Count not above the last committed count of key set ks
5     TAG_FAIL         decision  Computed tag differs from the MAC beat tag
6     UNMAPPED         parse     No valid requester map entry matches
7     TC_MISS          parse     Table-cache entry invalid or tag differs
8     NOT_OWNED        parse     Owned bit of the page clear
9     OWNER_MISMATCH   parse     Owner of the page differs from the requester's domain
10    NO_DOMAIN_KEY    parse     Key of the requester's domain not valid
====  ===============  ========  ============================================================

The rules that follow from the decision are these:

* A commit sets the last committed count of key set ks to the TLP's count.
  The count compare is unsigned. The last committed count is 0 after a cclk
  reset and after a load of the set, so a count of 0 is always stale.
* TAG_FAIL sets the insecure flag of the stream, which then applies to both of
  its key sets. Every later decision in that stream gives INSECURE until
  firmware clears the flag through STREAM_ENABLE.
* A TLP that is MALFORMED by its header fields or has NO_KEY skips GHASH and
  decryption and is decided as soon as it is the oldest undecided TLP. Such a
  TLP is decided without its framing being checked.
* Only a TLP that passes every parse check is decrypted. For a TLP with a
  parse reason from UNMAPPED to NO_DOMAIN_KEY the tag is still computed and
  compared, so a tag failure takes priority over that reason, as the table
  gives, and marks the stream insecure.
* Every discard increments CNT_REASON of its code and writes one log entry
  (section 10.6), which sets IRQ_STATUS.discard. A discard whose entry is lost
  sets IRQ_STATUS.log_overflow instead. The discards caused by a reset
  (section 12.3) are the exception. A discarded TLP sends no line.


9. Keys
=======

9.1 Key Sets and Domain Keys
----------------------------

The block holds 16 GCM key sets, two for each stream (ks = 2 x stream + K),
and 16 XTS domain keys. Each has a valid bit in KEY_VALID. A cclk reset clears
every valid bit, and a key is usable again only after it has been loaded.

9.2 Key Load
------------

Firmware writes the key to KEY_DATA0 to KEY_DATA7 and then writes KEY_CMD with
the kind and index. A GCM key is the 256-bit value KEY_DATA7 to KEY_DATA0, with
word w as bits [32w+31:32w]. A domain key is laid out as in section 6. The load
takes KEY_DATA as it stands when KEY_CMD is written, and proceeds as follows:

1. STATUS.key_busy is set and the valid bit of the target is cleared. TLPs
   parsed from then on are discarded with NO_KEY or NO_DOMAIN_KEY. A TLP
   whose header read the valid bit as set counts as parsed before the
   command, even when that read falls in the cycle in which the bit is
   cleared.
2. The load waits until no TLP parsed before the command uses the target. For a
   GCM key set, every such TLP must be decided and fully decrypted, or
   discarded. For a domain key, every line of such TLPs must have been sent or
   discarded.
3. The key is expanded and written to the key stores, and for a GCM key set the
   hash subkey is computed and stored.
4. For a GCM key set, the last committed count of the set is cleared to 0. The
   stream's insecure flag is not changed.
5. The valid bit is set, STATUS.key_busy is cleared and IRQ_STATUS.key_done is
   set.

The KEY_CMD write completes on AHB only after step 1 has been taken in cclk.
Only one load runs at a time, and a KEY_CMD written while key_busy is set is
ignored.

9.3 Rekeying
------------

To rekey a stream, firmware loads the key set that the stream does not use,
and the root port then switches the K bit of its TLPs. A load of the set in use
waits only for the TLPs already parsed under it, but every TLP parsed during the
load is discarded with NO_KEY. A domain key load waits for every line of its
older TLPs, so it can wait as long as the mesh stop withholds credits.


10. Registers
=============

10.1 AHB-Lite Access
--------------------

The slave takes a transfer when ahb_hsel, ahb_hready and ahb_htrans[1] are
high, so IDLE and BUSY transfers are ignored. Only word transfers are supported
(ahb_hsize = 2), and each must be word-aligned (ahb_haddr[1:0] = 0). A transfer
of any other size gets the two-cycle ERROR response at once, without reaching
the registers, even while cclk is in reset. Every other transfer gets OKAY. An
address not in the map reads 0 and ignores writes.

Every register lives in the cclk domain. The slave holds ahb_hreadyout low in
the data phase while the access crosses to cclk and back, so each access has
wait states. Their number is not fixed, and software must not rely on it. Read
data is on ahb_hrdata in the cycle in which ahb_hreadyout rises.
ahb_hreadyout is also low during an hclk reset and while the link to cclk is
down (section 12.4). ahb_irq is high while a bit is set in both IRQ_STATUS and
IRQ_ENABLE, and it follows a change after a few hclk cycles.

10.2 Register Map
-----------------

The registers are listed below. RO registers ignore writes, WO registers read
0, and W1C bits are cleared by writing 1. A cclk reset clears every register
except ID, and an hclk or lclk reset changes none.

=================  ==================  ======  =============================================================
Offset             Name                Access  Fields
=================  ==================  ======  =============================================================
0x000              ID                  RO      0x524B_0001
0x004              STATUS              RO      Section 10.3
0x008              IRQ_STATUS          W1C     Section 10.3
0x00C              IRQ_ENABLE          RW      Same bits as IRQ_STATUS
0x010              STREAM_INSECURE     RO      [7:0] insecure flag of each stream
0x014              STREAM_ENABLE       WO      [7:0] writing 1 to bit s clears the insecure flag of stream s
0x018              KEY_VALID           RO      [15:0] GCM key set valid, bit ks.
                                               [31:16] domain key valid, bit 16 + d
0x020 to 0x03C     KEY_DATA0 to 7      WO      Key words, KEY_DATA0 at 0x020
0x040              KEY_CMD             WO      [4] kind, 0 for GCM key set and 1 for domain key.
                                               [3:0] index. A write starts a load.
0x050              TC_INDEX            RW      [7:0] table-cache entry
0x054              TC_CMD              WO      [0] write entry TC_INDEX from TC_DATA.
                                               [1] read entry TC_INDEX into TC_DATA
0x060 to 0x06C     TC_DATA0 to 3       RW      Entry bits [31:0], [63:32], [95:64], [127:96]
0x080              LOG_STATUS          RO      Section 10.6
0x084              LOG_ENTRY0          RO      Oldest entry: [3:0] reason, [6:4] stream,
                                               [7] K, [23:8] requester ID
0x088              LOG_ENTRY1          RO      Oldest entry: [31:0] address[37:6]
0x08C              LOG_ENTRY2          RO      Oldest entry: [13:0] address[51:38]
0x090              LOG_POP             WO      Any write removes the oldest entry
0x104 to 0x128     CNT_REASON1 to 10   RO      Discards with reason r, at 0x100 + 4r
0x140              CNT_COMMIT          RO      TLPs committed
0x144              CNT_LINES           RO      Lines sent on the mesh port
0x148              CNT_SLOT_EMPTY      RO      Cycles in which an engine slot ended its last round
                                               with work queued but no next block that was
                                               ready or had arrived at least three cycles before
0x14C              CNT_SLOT_WAIT       RO      Cycles in which an engine slot ended its last round
                                               with a next block of three or more cycles' standing
                                               still waiting for its round-0 key
0x200 to 0x27C     RMAP0 to 31         RW      Requester map entry i at 0x200 + 4i: [31] valid,
                                               [19:16] domain, [15:0] requester ID
=================  ==================  ======  =============================================================

The counters are 32 bits wide and wrap. CNT_SLOT_WAIT counts only waits for a
key-store port, and it must read 0 after the sustained workload, key loads
included, because every round-0 key has a copy on a macro that is idle in that
cycle. CNT_SLOT_EMPTY counts slots that the sources left without a block in
time, which costs throughput but is no port conflict.

10.3 Status and Interrupts
--------------------------

The STATUS bits are as follows:

====  ===============  ===================================================================
Bit   Name             Meaning
====  ===============  ===================================================================
0     ready            The cclk domain is out of reset and the table-cache sweep has ended
1     key_busy         A key load is in progress (section 9.2)
2     drain_pending    TLPs parsed before the latest table or requester map write
                       are still in the block (section 10.5)
3     tc_busy          The sweep or a table-cache command is in progress
====  ===============  ===================================================================

The IRQ_STATUS bits are set by the events below and cleared by writing 1.
IRQ_ENABLE has the same bits.

====  ===============  ===============================================================
Bit   Name             Set when
====  ===============  ===============================================================
0     discard          A discard writes a log entry
1     log_overflow     A discard finds the log full and its entry is lost
2     key_done         A key load completes
====  ===============  ===============================================================

10.4 Table-Cache Access
-----------------------

Firmware reads or writes an entry by setting TC_INDEX, writing TC_DATA0 to
TC_DATA3 for a write, and writing TC_CMD. The TC_CMD write completes on AHB
only when the command has been carried out in cclk, so after a read command
TC_DATA holds the entry. A TC_CMD with both bits set performs the write only,
and one with neither bit set has no effect.

10.5 Table Writes and Drain
---------------------------

A table-cache write or a requester map write applies to every TLP parsed after
the write completes in cclk. Because the AHB transfer completes after that, a
TLP whose header beat is accepted after the transfer completes sees the new
value. Each such write sets STATUS.drain_pending, which clears once every TLP
parsed before the latest such write has sent all its lines or been discarded.
A TLP that an lclk reset drops is discarded once its GHASH has ended. A TLP
whose lookup read the old value counts as parsed before the write, even
when it is still in the parse stages as the write takes effect. Firmware moves
a page between domains by writing the entry and waiting for drain_pending to
clear.

10.6 Discard Log
----------------

The log is a FIFO of 16 entries, each written by one discard. LOG_ENTRY0 to
LOG_ENTRY2 show the oldest entry, and a write to LOG_POP removes it. The
address fields hold the address of the header as received. The LOG_STATUS
fields are as follows:

====  ===============  ===============================================================
Bits  Name             Meaning
====  ===============  ===============================================================
4:0   count            Entries held, 0 to 16
8     overflow         An entry was lost since the last LOG_POP
====  ===============  ===============================================================

A discard that finds the log full loses its entry and sets overflow and
IRQ_STATUS.log_overflow. When the log is empty, LOG_ENTRY0 to LOG_ENTRY2 read 0.


11. Mesh Port
=============

11.1 Writes
-----------

Each committed line leaves as one write of two beats in consecutive cclk
cycles. A write can follow the previous one in the next cycle. The beats are
as follows:

======  ==============  ===================  ============================
Beat    mesh_req_last   mesh_req_data        mesh_req_addr
======  ==============  ===================  ============================
0       0               Line bytes 0 to 31   Line address[51:6]
1       1               Line bytes 32 to 63  Line address[51:6]
======  ==============  ===================  ============================

mesh_req_parity[i] is the XOR of the bits of data byte i, so each byte and its
parity bit together have even parity. While mesh_req_valid is low, the other
request outputs hold their last value and carry no meaning.

Lines leave in the acceptance order of their TLPs and, within a TLP, in
address order. A line leaves only after its TLP has been committed.

11.2 Credits
------------

The mesh stop takes every beat, so there is no back-pressure. Each write uses
one credit, which it takes with its first beat, and a write starts only while
at least one credit is held. The block holds no credits after a cclk reset. In
each cycle in which mesh_credit_return and mesh_active are both high, one
credit is added. The counter has 8 bits, and the mesh stop must never have more
than 255 credits outstanding.

11.3 Mesh Active
----------------

mesh_active is low while the cclk domain is in reset and high otherwise. It is
registered from the egress copy of the synchronized cclk reset, so it falls at
most five cclk cycles after cclk_rst_n falls and rises at most five cclk cycles
after cclk_rst_n rises. mesh_req_valid is low in every cycle in which
mesh_active is low. While mesh_active is low, the mesh stop drops a write of
which it has received only the first beat and returns no credits. Once
mesh_active is high, the mesh stop returns each free entry of its buffer
exactly once. Resets of lclk or hclk alone do not change mesh_active.


12. Resets
==========

12.1 Reset Inputs
-----------------

Each reset pin is active low and asynchronous at the pin. It is sampled by
three flops of its own domain, and every control flop and every register of
section 10 (KEY_DATA and TC_DATA included) resets synchronously, so both its
assertion and its release take effect within three cycles of that clock. An
output of section 12.4 shows a reset one cycle after it takes effect, and
mesh_active, mesh_req_valid and mesh_req_last two cycles after. Wide
datapath registers that are always written before they are read have no
reset. Every clock must run while any reset is asserted.

The minimum reset pulse on each pin is 40 ns, which is 10 hclk, 40 lclk or 45
cclk cycles. It is long enough for the partner of each link to see the reset
and drop its acknowledge before the domain leaves reset, so the handshake of
section 12.2 starts again from a clean state. The longest case is an hclk reset
seen from cclk. It takes 3 hclk cycles to pass the reset synchronizer, up to 3
cclk cycles for cclk to see the link request fall, 1 cclk cycle to drop the
acknowledge and up to 3 hclk cycles for hclk to see that, which is 6 x 4.0 + 4
x 0.889 = 27.6 ns. A cclk reset seen from hclk takes 21.3 ns by the same count,
and an lclk or cclk reset seen across their link takes at most 9.6 ns.

12.2 Links Between Domains
--------------------------

The lclk and cclk domains are joined by one link, and the hclk and cclk domains
by another. A domain that leaves reset raises its link request. Its partner,
seeing the request while out of reset itself, reloads every edge-detect
reference and pointer copy from the synchronized values, flushes its side and
raises its acknowledge. The link is up when both sides have seen both signals.
A domain that sees its partner's request or acknowledge fall marks the link
down, lowers its own and flushes its side. Nothing crosses a link while it is
down. The time from a reset until the link is up again is called the flush.

Because the receivers reload their references and pointer copies while the link
is down, a reset of one domain never shows the other domain an event or a
pointer step.

12.3 Reset of One Domain
------------------------

A reset of one domain alone has the effects below.

=============  =============================================================================
Reset          Effect
=============  =============================================================================
cclk alone     Every flop of the cclk domain is cleared: stream table, last committed
               counts, insecure flags, key and domain valid bits, TLP records, hold buffer
               state, credits, log, counters and registers. The key stores keep their
               contents but are unusable until reloaded. Lines not yet sent are lost,
               including lines of committed TLPs. mesh_active is low. Ingress reports
               every TLP not yet reported, in acceptance order. A TLP whose decision had
               entered the report crossing before the reset is reported with that
               decision, and every other one as discarded, so for a TLP decided in the
               last cycles before the reset either outcome can be reported. Beats of a
               TLP open at the reset are accepted and dropped once the link is up.
               An AHB transfer whose request cclk took before the reset ends
               with OKAY, at the latest once the link is up again. Its ahb_hrdata is
               0 unless the read data reached hclk before the reset cleared it, which
               can end the transfer while cclk is still in reset, and no write
               ended this way has an effect that outlasts the reset. The table-cache sweep
               runs after the reset.
lclk alone     Ingress is cleared. Reports not yet given are lost, and no TLP accepted
               before the reset is ever reported. In cclk every undecided TLP is
               discarded without a log entry or count, and committed lines still leave.
               A TLP decided in cclk within 9.6 ns of lclk_rst_n falling can still be
               committed, and its lines leave.
               After the reset rp_done_valid is 0 and the first TLP accepted is reported
               normally.
hclk alone     The AHB slave returns to idle with ahb_hreadyout low. A write in flight
               takes effect either entirely or not at all, and a read in flight is lost.
               Keys, tables, registers and counters in cclk are unchanged.
=============  =============================================================================

Resets can be asserted in any combination and released in any order. Each
domain comes out of its own reset as above, and each link comes up once both
of its sides are out of reset and flushed.

12.4 Ports During Reset and Flush
---------------------------------

No port accepts a transfer while the logic behind it is in reset or flushing.
The ports behave as follows:

==================  ======================================  ==============================
Port                Accepts no transfer while               Value during its own reset
==================  ======================================  ==============================
rp_tlp_ready        lclk or cclk in reset, or their link    0
                    down
rp_done_valid       lclk in reset                           0, with rp_done_commit 0
mesh_req_valid      cclk in reset                           0, with mesh_req_last 0
mesh_credit_return  mesh_active low                         Ignored
mesh_active                                                 0
ahb_hreadyout       hclk or cclk in reset, or the hclk and  0
                    cclk link down. A transfer is held
                    with ahb_hreadyout low until the link
                    is up.
ahb_hresp                                                   0
ahb_irq                                                     0
==================  ======================================  ==============================

In a cclk reset, rp_tlp_ready falls at most 9.6 ns plus one lclk cycle, and
ahb_hreadyout at most 21.3 ns plus one hclk cycle, after cclk_rst_n falls.

During an hclk reset, and until the link to cclk is up after it, ahb_hreadyout
is 0, so a transfer issued in the first cycle after the reset is held in its
address phase and then takes effect. Note that this departs from the usual
AHB-Lite reset value of 1, because no port may accept a transfer while the
logic behind it is in reset. mesh_req_addr, mesh_req_data and mesh_req_parity
are not reset and carry no meaning until first used, and ahb_hrdata carries
meaning only in the cycle in which ahb_hreadyout rises at the end of a read.

12.5 First Access After a Reset
-------------------------------

After a cclk reset, the first header beat is accepted once the link is up, the
table-cache sweep has ended and a token has arrived. An AHB transfer started in
the first cycle after the link is up is carried out normally, except that a
TC_CMD write is held until the sweep ends (section 13). Credits are counted
from the first cycle in which mesh_active is high. After an lclk reset, the
first header beat is accepted once the link is up and a token has arrived.
After an hclk reset, a transfer started in the first cycle after the reset is
carried out normally once the link is up.


13. Concurrent Requests
=======================

The table lists every case in which two requests can meet on one address or
resource, with its outcome or with the statement that the order is free. A
TLP parsed before or after an event means its header reached the cclk domain
before or after the event took effect there. A register write takes effect in
cclk before its AHB transfer completes, so a TLP whose header beat is accepted
after the transfer completes is parsed after the write. For a TLP accepted
before the transfer completes, the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - GCM key load and TLPs of that set parsed before KEY_CMD
     - They are decided and decrypted under the old key. The load waits for them,
       then clears the last committed count, so a TLP committed with a high
       count under the old key never makes the new key's counts stale.
   * - GCM key load and TLPs of that set parsed after KEY_CMD
     - Discarded with NO_KEY until the load completes. Those parsed after it
       are decided under the new key, starting from a last committed count of 0.
   * - Domain key load and lines of TLPs parsed before KEY_CMD
     - Sent under the old key. The load waits until every one has been sent or
       discarded, however long the credits take.
   * - Domain key load and TLPs of that domain parsed after KEY_CMD
     - Discarded with NO_DOMAIN_KEY until the load completes.
   * - KEY_CMD while STATUS.key_busy is set
     - Ignored, with OKAY. The load in progress is unchanged.
   * - KEY_DATA written while a load is in progress
     - The load in progress uses the value captured at its KEY_CMD. The new
       value is used by the next KEY_CMD.
   * - cclk reset during a key load
     - The load is abandoned, and every valid bit and key_busy are cleared.
   * - Table-cache or requester map write and lookups
     - TLPs parsed after the write use the new value, and TLPs parsed before it
       use the old one. drain_pending tells when the older TLPs are gone.
   * - A second table or requester map write while drain_pending is set
     - drain_pending then tracks the TLPs parsed before the second write.
   * - Two requester map entries with the same requester ID
     - The lowest-numbered valid entry gives the domain.
   * - TC_CMD during the table-cache sweep
     - The transfer is held with ahb_hreadyout low until the sweep ends and is
       then carried out, so the sweep never erases it.
   * - Any other AHB access during the sweep
     - Carried out normally. STATUS.ready reads 0 and STATUS.tc_busy reads 1.
   * - AHB transfer while cclk is in reset or the hclk and cclk link is down
     - Held with ahb_hreadyout low until the link is up, then carried out. A
       transfer whose request had already been sent to cclk when a cclk reset
       began ends as in section 12.3.
   * - Two decisions in a row in one stream
     - The second sees the effects of the first. After a commit, a second TLP
       with the same or a lower count of that key set is STALE_COUNT. After a
       TAG_FAIL, the second is INSECURE.
   * - Decisions in consecutive cclk cycles
     - Every report is given, in order, at most one per lclk cycle. None is lost
       or merged.
   * - STREAM_ENABLE and a TAG_FAIL of that stream in the same cclk cycle
     - The insecure flag stays set.
   * - STREAM_ENABLE and TLPs of that stream parsed before it
     - A TLP decided after the write completes in cclk sees the flag clear.
   * - IRQ_STATUS write of 1 and a new event on that bit in the same cycle
     - The bit stays set.
   * - LOG_POP on an empty log
     - No effect, with OKAY.
   * - LOG_POP and a new discard in the same cycle on a full log
     - The new entry is lost and overflow is set, because the log is tested for
       room before the pop.
   * - Credit return in the cycle in which a write takes a credit
     - Both are counted, so the credit count is unchanged.
   * - Credit return while mesh_active is low
     - Ignored. The mesh stop returns no credits then, and returns each free
       entry once after mesh_active rises.
   * - No credit held while lines are ready
     - Lines wait in the hold buffer, in order. Decisions and reports continue,
       and admission stops once the hold buffer has no room for four lines or
       all 16 TLP records are taken.
   * - rp_tlp_ready low while the root port offers a beat
     - The root port holds the beat. Inside a TLP this happens only after an
       early eop and during resets.
   * - Reports while the root port is busy
     - There is no back-pressure. The root port takes a report in every cycle in
       which rp_done_valid is high.
   * - Report of a TLP and its lines on the mesh port
     - The order is free.
