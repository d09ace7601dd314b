============================
Sepiolite-RKB Design Review
============================

The plan was reviewed against the requirements before any design work. Each
case below was worked through the plan step by step and showed a fault. Cases
R1 to R12 come from the first review and S1 to S4 from a second review of the
revised plan. Every fix was taken into the design before its RTL was written.
Cases P1 to P3 are counterexamples that the protocol models found in the key
fences (Design Specification, section 10), and they are fixed in the design as
well. The Design Specification and the Interface Specification describe the
design with every fix in place.


1. Findings
===========

The table gives each failing case, its severity, the fix and the bench run,
protocol model or implementation run that covers it. Bench runs are named by
their test argument. Runs marked as later have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The invocation count is kept in the slice. The I/O die stripes a
       stream's TLPs over 16 slices, so one slice sees counts 1, 17 and 33. A
       local count builds the wrong J0 for the second TLP, its tag fails and
       the stream is marked insecure.
     - High
     - The root port's 64-bit count travels in the header beat. The slice
       discards a count that is not above the last committed count of its key
       set (STALE_COUNT).
     - test=workload (striped counts on every stream), test=discard
       (replayed and stale counts)
   * - R2
     - A GCM key load writes KSe.0 for 15 cycles. A TLP parsed in the first of
       them cannot fetch its hash subkey until the writes end, and its decision
       comes 163 cycles after the MAC beat, against 150.
     - High
     - The hash subkey and every round-0 key are stored twice, in two
       macros. Key-store writes use idle cycles of the target macro, and the
       hash-subkey fetch has priority over them.
     - test=workload (key loads under traffic, commit_cycles at most 150),
       test=rekey
   * - R3
     - Ownership changes are not fenced. Lines of a domain-3 TLP wait for
       credits while firmware moves the page to domain 5, then write it under
       domain 3. A table write during the power-up sweep is erased by the
       sweep.
     - High
     - Table and requester map writes apply to TLPs parsed after them, and
       STATUS.drain_pending clears once the older TLPs are gone. TC_CMD is held
       until the sweep ends.
     - test=table (owner rewritten while lines wait, table write in the
       first cycle after a cclk reset), model/ide_messages.m
   * - R4
     - A 256-byte write at 0x1020 passes the length and page checks but spans
       five lines, two of them partial, and would commit shifted data.
     - Medium
     - An address not aligned to 64 bytes, or byte enables not all ones, is
       MALFORMED.
     - test=discard
   * - R5
     - With both slots of an engine on AES-256, KSe.0 is read every cycle and
       each next block waits a cycle for its round-0 key, giving 913 / 24 =
       38.04 cycles a line against 38. A token granted at 10 GHASH cycles left
       also arrives 4.5 cycles late.
     - Medium
     - Round-0 keys and hash subkeys have copies in rows 176 to 255 of another
       macro, fetched during the previous block. The token lead is set below
       the grant-to-GHASH-start latency measured on the RTL, at 7 GHASH cycles
       left, so that a header does not wait for GHASH. GHASH then idles about
       3 cycles a TLP, and the line time stays within 38.
     - test=workload (line_cycles at most 38, CNT_SLOT_WAIT 0)
   * - R6
     - A commit at cycle t and a discard at t+1 toggle a pulse synchronizer
       twice within one lclk period, so a report is lost or takes the wrong
       commit bit. A cclk reset that reports every undecided TLP meets the
       same limit.
     - High
     - Reports cross in a Gray-pointer FIFO of commit bits, as deep as the
       most TLPs undecided at once.
     - test=backtoback (back-to-back decisions), test=reset_alone (cclk reset
       with several undecided TLPs)
   * - R7
     - The decryption cursor skips a discarded TLP and moves the free pointer
       from 6 to 16 in one edge. Four Gray bits change, lclk can capture 31,
       and ingress overwrites the next TLP in the crossing buffer.
     - High
     - The free pointer published to lclk advances by at most one entry a
       cycle.
     - test=backtoback (discards while decryption lags, following TLPs
       checked)
   * - R8
     - After an odd number of AHB accesses, an hclk reset alone clears the
       request toggle, and cclk sees an edge and repeats the last held write,
       such as a key load. A cclk reset alone sends a false report.
     - High
     - Each pair of domains runs a link handshake, and receivers reload their
       references and pointer copies while the link is down. The minimum
       reset length covers the handshake.
     - test=reset_alone (each reset alone after odd and even counts),
       test=reset_min (minimum length, alone and together), test=reset_sweep
       (each cycle of a transfer)
   * - R9
     - A new domain-5 key is loaded while domain-5 lines wait for credits, and
       a block half through its rounds finishes with the new round keys. A GCM
       set reloaded while TLPs decrypt under it fails the same way.
     - High
     - A load clears the valid bit and waits, with key_busy set, until no TLP
       or line parsed before it uses the key.
     - test=rekey (domain key and GCM set reloaded under traffic),
       model/ide_pipeline.m
   * - R10
     - Referenced to cclk at the pin, east outputs must arrive by 283 ps, but
       insertion, clock-to-output and buffer take about 433 ps, which fails by
       about 150 ps on every east output.
     - High
     - Port budgets count from the mean clock arrival at the port registers,
       because the mesh stop has matched insertion. The east registers stay at
       nominal insertion.
     - sign-off timing at SS and FF (later run)
   * - R11
     - The far north-east sinks lie about 335 um from the cclk pin. RVT
       repeaters with the stock clock-wire estimate give 390 to 400 ps of
       insertion against 350 ps.
     - Medium
     - LVT clock buffers and a trunk on M6 and M7 under a wide non-default
       rule, for 250 to 300 ps of nominal insertion. Not met as planned: a
       buffer beside the pin took 110 ps off, but the tree stays 500 to
       560 ps deep, and the trunk routes on M4 to M7 without a non-default
       rule because M6 and M7 alone overflowed and the rule stalled global
       routing (runs/cts_trials.rst, runs/r1_route_stopped.rst, runs R2).
       Routed in run R4, insertion is 740 ps and skew 208 ps at SS.
     - scripts/check_clock.tcl on run R4's final database (open: insertion
       740.0 ps and skew 207.5 ps at SS)
   * - R12
     - Two engines give 54.75 cycles a line and a core too short for two
       stacked 84-um macros. Four engines need about 343 um of regions in a
       323-um core.
     - Medium
     - ENGINES is 3. Two engines are not a candidate, and four are taken only
       with the regions recomputed.
     - trial synthesis cell count and first placed floorplan
   * - S1
     - The table cache cannot mark a page as owned by no domain. Every owner
       code is a real domain and the valid bit covers all eight pages, so such
       a page carries some domain's code and a write from that domain passes.
     - High
     - The two macros form one direct-mapped 256 x 128 table with an owned
       bit for each page. A write to a page whose owned bit is clear is
       NOT_OWNED.
     - test=table, test=discard
   * - S2
     - A key-set load that waits only for TLPs still to be decrypted starts
       while a decrypted but undecided TLP with count 1,000,000 waits. That TLP
       then commits and stores its count, and every TLP under the new key,
       counting from 1, is STALE_COUNT.
     - High
     - The load waits until every TLP using the set is decided and
       decrypted, then clears the last committed count. Since commit ef53e29
       the stream unit registers the clear, so the count clears a cycle after
       the valid bit is set; decisions wait on the settle count, which the
       load and the clear both restart, so no decision reads the count in
       between.
     - test=rekey, model/ide_pipeline.m
   * - S3
     - Mesh credits returned just after a reset are lost, because the credit
       counter stays in reset two cycles after the pin. A reset of the block
       alone, with writes buffered in the mesh stop, lets the stop return too
       many credits.
     - High
     - A registered mesh_active output is low during the cclk reset, and
       credits count only while it is high. While it is low the mesh stop
       drops a half-received write and returns nothing, and once it is high
       it returns each free entry once.
     - test=credit, test=reset_alone
   * - S4
     - Lines can be committed for a domain with no valid XTS key. The key
       stores hold random data after power-up and a previous tenant's key
       after a cclk reset, and a TLP arriving during a load meets mixed round
       keys.
     - High
     - Each domain key has a valid bit in flops, cleared by reset and from the
       start of a load until every copy is written. TLPs of such a domain are
       discarded as NO_DOMAIN_KEY and logged.
     - test=rekey, test=reset_alone, test=discard
   * - P1
     - A header reads a key set as valid in the cycle in which a KEY_CMD
       clears it. The TLP is in no record yet, so a fence that looks only at
       the records lets the key-store writes start while its hash-subkey
       fetch, tag mask and counter blocks still use the set.
     - High
     - A TLP in the parse stages counts as a user of the key set and domain
       key that it read as valid, and of the table values it read for
       drain_pending.
     - model/ide_pipeline.m, test=rekey
   * - P2
     - A TLP discarded in the cycle in which its counter blocks are issued
       frees its record while a block is in the pool, and the late result
       reaches the record of a newer TLP.
     - High
     - A discarded TLP keeps its record, and counts as a key user, until none
       of its blocks is in the pool.
     - model/ide_pipeline.m, test=rekey
   * - P3
     - A key-set load clears the last committed count at its start. A
       replayed TLP then commits, and a commit under the old key after the
       clear makes the new key's counts stale.
     - High
     - The count is cleared at the end of the load, after every user of the
       old key has gone.
     - model/ide_pipeline.m, test=rekey


2. Review of the Revised Clock Plan
===================================

After run R4, the floorplan, power grid and clock sections of the Design
Specification were revised (cclk pin on the north edge, clock gates copied to
the leaves, a trunk of four to eight loads a level, M7 straps). Those sections
were then reviewed against the requirements alone, by a reviewer who had no
part in the revision. The table gives each case that the review reported,
with the change it led to and the run or check that covers it. Run R5 is the
first run of the revised plan (placement P10). Run R6 ran the same checks
again on its own layout (scripts/check_clock.tcl at SS and FF, signoff
clocks, slack, drc and rtl, scripts/check_cells.tcl); they pass there, except
as its record and the README list.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The insertion budget by level added to 280 ps, not 300, and the trial
       column reached about 425 ps against the 350-ps limit. A trim row was
       charged to the latest flop, which trim never delays.
     - High
     - Budget rows now add to 300 ps with a routing allowance. The trial
       column is the SLVT tree (latest flop 373 ps). Trim is described as
       lifting early leaves only.
     - scripts/check_clock.tcl at SS on run R5's routed database
   * - C2
     - The section still showed the first schedule (-100 ps with no
       tolerance), so a pin at -140 ps would pass its tolerance and break the
       120-ps rule. Nominal and the corners were not defined.
     - High
     - The section gives the schedule in force (every group at 0, tolerance
       40 ps), defines nominal insertion and judges SS and FF.
     - scripts/check_clock.tcl at SS and FF, run R5
   * - C3
     - 656 or more copied clock gates are state points that the synthesized
       netlist does not have, so an equivalence check may fail on them.
     - High
     - Copies share the enable and test enable nets of their gate, so every
       copy computes the same gated clock.
     - signoff equiv, rtl and gatesim on run R5
   * - C4
     - A copy's clock arrives one leaf stage earlier than a gate high in the
       tree would see it, and a gate's enable net now fans out over 100 um or
       more.
     - Medium
     - The clock-tree stage repairs the copies' enable nets before timing
       repair. Clock-gating checks are timed like any other path.
     - signoff slack (func and shift), run R5
   * - C5
     - A chain from an lclk flop to a cclk flop would see the difference of
       the two insertions as hold in shift mode.
     - Medium
     - No chain mixes clocks (section 9). scan_en is left free through the
       flow, so the shift paths get hold repair.
     - signoff slack in shift mode, scan shift simulation, run R5
   * - C6
     - A macro clock pin that sits behind a clock gate would lose its gating
       when attached to a trunk net. The write clocks of XB0 to XB3 were not
       mentioned.
     - Medium
     - No macro clock pin is gated in the RTL. Only macro pins on the clock
       ports' own nets are held off the tree, and the XB write pins are
       attached to the lclk tree.
     - The clock-tree stage's attach report (FLW-0935), run R5
   * - C7
     - 337 port registers on at least 13 leaves, trimmed to 15 ps, could take
       about 37 ps of port skew out of one direction's budget, and no port
       skew limit was written.
     - Medium
     - The port registers have leaves of their own in the east strip. Port
       skew is judged by sign-off's clocks check, whose limit is 44.4 ps.
     - signoff clocks (port skew) and slack, run R5
   * - C8
     - A centre or half buffer placed at its group's centre can land on a
       macro column, and legalizing it moves it.
     - Medium
     - Buffers are legalized by the clock-tree stage's detailed placement.
       The routed tree is judged with its buffers where they ended up.
     - scripts/check_clock.tcl, run R5
   * - C9
     - Gates and buffers scale differently between corners, so FF skew was
       not predicted.
     - Medium
     - The clock check runs at FF as well (the P9 trial gave 39 ps of skew at
       FF on placement parasitics).
     - scripts/check_clock.tcl at FF, run R5
   * - C10
     - Long trunk branches and 28-flop gated clusters may break the 60-ps
       clock-pin edge limit at TT.
     - Medium
     - Gated clusters hold at most 20 flops, each copy sized for its load;
       since run R6 every cluster lies within 20 um, because routed, run
       R5's clusters of up to 32 um broke the limit on 52 pins (135.2 ps).
     - signoff clocks (clock-pin slew at TT): fails in run R5, passes in
       run R6 (45.4 ps)
   * - C11
     - The macro read time and any macro offset rest on typical-only models.
     - Medium
     - The constraints derate the macros by 10% at every corner. Figures that
       rest on the macro models are marked as estimates in the integration
       notes.
     - signoff slack, run R5
   * - C12
     - The text said every via stack was one cut high while the rails reach
       M5 through stacked vias, and the cut figures were unclear.
     - Medium
     - Section 8.1 states the rail stacks and gives the cut spacing per
       connection.
     - signoff drc and ir, run R5
   * - C13
     - The floorplan figures rest on 8,000 um2 of cells.
     - Low
     - None in this revision. The outline is computed by the flow from the
       measured area (section 11.1).
     - scripts/check_floorplan.tcl in CI
   * - C14
     - lclk and hclk are built the same way but have no stated targets.
     - Low
     - None in this revision. Their port budgets bound them.
     - signoff slack and clocks, run R5
   * - C15
     - The hold-buffer cap had no definition of what is counted, against
       which area or at which corner.
     - Low
     - scripts/check_cells.tcl counts the hold buffers that each corner
       needs and their share of standard-cell area at SS and FF.
     - scripts/check_cells.tcl, run R5


3. Mutants Left Alive
=====================

The mutant draw of the sign-off command leaves one mutant of the 30 and one
of the 20 in control logic alive. The hold record's domain-fence term and the
ingress header_accept stuck at 'state == IDLE', which earlier draws left
alive, are now caught by test=fence and test=discard. The two survivors of
the present draw change no port in any reachable state, for the reasons
below. Each was also simulated by hand in a copy of the RTL, over every
bench run and three seeds, and gave port traces identical to the unchanged
RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port can see it
   * - rkb_ghash, digit_count[0] stuck at 1 in cycles_left
     - cycles_left is read only by the admission-token compare
       cycles_left <= 8 in the parse unit. While GHASH runs, blocks_left is
       at least 1. With blocks_left equal to 1 the original gives 1 to 8 and
       the mutant 1 to 7, and with blocks_left of 2 or more both give at
       least 9, so the token grant is the same in every reachable state.
   * - rkb_parse, the clear of beat_q with its feed or aborted term inverted
     - beat_q is read only as GHASH block data while beat_blocks is not
       zero. The extra clears fall on data already used. After a link drop
       the aborted TLP's remaining GHASH blocks repeat the last payload beat
       instead of zeros, with the same block count and timing, and that TLP
       is discarded as MALFORMED without report, log entry, count or line.
