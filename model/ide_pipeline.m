-- ============================================================================
-- ide_pipeline.m -- IDE front end and key fences, cycle by cycle
-- ============================================================================
--
-- Size: one IDE stream with one key set, one trust domain and one page, two
-- TLP records (the admission token counts the two parse stages against
-- them), one round engine with two blocks in flight, one block of each kind
-- a TLP (tag mask, counter, XTS), counts 0 to 2, one mesh credit, and at
-- most one reload of each key and one table write.
--
-- One rule is one cclk cycle.  Every register is read from the state before
-- the edge and written after it.  Left out: the crossing buffer and lclk,
-- the register crossing (a firmware command reaches cclk in the cycle it is
-- chosen), the discard log, resets, more than one line a TLP, and a second
-- key set or domain, whose fences and tables are copies of the first.
--
-- Cut to finish within five minutes, the model also leaves out: count 3
-- (the message model has counts 0 to 3), GHASH and block latencies other
-- than HASH_CYCLES and BLOCK_LAST + 1 (the pool instead may hold back a
-- counter block for any number of cycles), and pool contention for the tag
-- mask and XTS blocks.

const
  RECORDS:     2;
  SLOTS:       2;
  MAX_COUNT:   2;
  BLOCK_LAST:  1;
  HASH_CYCLES: 4;
  DRAIN_LIMIT: 24;

type
  count_t:       0 .. MAX_COUNT;
  generation_t:  0 .. 1;
  record_t:      0 .. RECORDS - 1;
  order_count_t: 0 .. RECORDS;
  slot_t:        0 .. SLOTS - 1;

  -- OWNERSHIP stands for every parse-time ownership and domain-key reason
  reason_t:  enum { PASS, NO_KEY, OWNERSHIP };
  verdict_t: enum { UNDECIDED, COMMITTED, DISCARDED };
  block_t:   enum { NOT_ISSUED, IN_FLIGHT, DONE };
  job_t:     enum { MASK, COUNTER, XTS };
  key_t:     enum { SET_KEY, DOMAIN_KEY };
  load_t:    enum { LOAD_IDLE, LOAD_WAIT, LOAD_WRITE_LOW, LOAD_WRITE_HIGH,
                    LOAD_HASH_KEY, LOAD_END };
  command_t: enum { NO_COMMAND, KEY_CMD_SET, KEY_CMD_DOMAIN, STREAM_ENABLE,
                    TABLE_WRITE, STATUS_READ };

  -- genuine: encrypted under the set key valid at parse; keys_ok: every
  -- key-store read so far for this TLP found its parse-time keys
  tlp_t: record
    count:             count_t;
    genuine:           boolean;
    reason:            reason_t;
    set_generation:    generation_t;
    domain_generation: generation_t;
    epoch:             generation_t;
    keys_ok:           boolean;
  end;

  stage_t: record
    valid: boolean;
    tlp:   tlp_t;
  end;

  entry_t: record
    busy:      boolean;
    tlp:       tlp_t;
    hash_left: 0 .. HASH_CYCLES;
    mask:      block_t;
    counter:   block_t;
    xts:       block_t;
    verdict:   verdict_t;
  end;

  -- a block in a round-engine slot; low: generation of the first half of
  -- the round keys, read at issue; the second half is read in the cycle
  -- the block finishes, BLOCK_LAST cycles later
  block_slot_t: record
    valid:  boolean;
    age:    0 .. BLOCK_LAST;
    entry:  record_t;
    job:    job_t;
    low:    generation_t;
  end;

  -- key store of one key: round keys in two halves, hash subkey, and the
  -- generation that the valid bit stands for
  key_store_t: record
    valid:      boolean;
    generation: generation_t;
    low:        generation_t;
    high:       generation_t;
    hash_key:   generation_t;
  end;

var
  -- parse stages and TLP records
  parse_read:    stage_t;
  parse_fetch:   stage_t;
  entries:       array [record_t] of entry_t;
  order:         array [record_t] of record_t;
  order_count:   order_count_t;

  -- round engine
  slots:         array [slot_t] of block_slot_t;

  -- stream table, keys and ownership table
  keys:          array [key_t] of key_store_t;
  last_count:    count_t;
  insecure:      boolean;
  page_owned:    boolean;
  epoch:         generation_t;

  -- key load
  load:          load_t;
  load_key:      key_t;
  reloaded:      array [key_t] of boolean;
  table_written: boolean;

  -- egress
  credit:        boolean;
  mesh_held:     boolean;

  -- reference state for the checks
  committed:     count_t;
  previous_last: count_t;
  settled_epoch: generation_t;
  stopped:       boolean;
  drain_cycles:  0 .. DRAIN_LIMIT;

-- ----------------------------------------------------------------------------
-- Fences and status
-- ----------------------------------------------------------------------------

-- A parsed TLP uses the set key until it is decided and decrypted, or
-- discarded with no block in flight.  A TLP in the fetch stage has read the
-- valid bit already and counts too.
function set_in_use(): boolean;
begin
  return (parse_fetch.valid & parse_fetch.tlp.reason != NO_KEY)
  | exists i: record_t do
    entries[i].busy
    & entries[i].tlp.reason != NO_KEY
    & (entries[i].verdict = UNDECIDED
       | (entries[i].verdict = COMMITTED & entries[i].counter != DONE)
       | entries[i].mask = IN_FLIGHT
       | entries[i].counter = IN_FLIGHT)
  end;
end;

-- A parsed TLP uses the domain key until its line is sent or discarded.
function domain_in_use(): boolean;
begin
  return (parse_fetch.valid & parse_fetch.tlp.reason = PASS)
  | exists i: record_t do
    entries[i].busy
    & entries[i].tlp.reason = PASS
    & entries[i].verdict != DISCARDED
  end;
end;

function blocks_in_flight(i: record_t): boolean;
begin
  return entries[i].mask = IN_FLIGHT
         | entries[i].counter = IN_FLIGHT
         | entries[i].xts = IN_FLIGHT;
end;

function drain_pending(): boolean;
begin
  return (parse_fetch.valid & parse_fetch.tlp.epoch < epoch)
  | exists i: record_t do
    entries[i].busy
    & entries[i].verdict != DISCARDED
    & entries[i].tlp.epoch < epoch
  end;
end;

function key_of(job: job_t): key_t;
begin
  if job = XTS then
    return DOMAIN_KEY;
  else
    return SET_KEY;
  end;
end;

function counter_ready(): boolean;
begin
  return exists n: record_t do
    n < order_count
    & entries[order[n]].tlp.reason = PASS
    & entries[order[n]].verdict != DISCARDED
    & entries[order[n]].counter = NOT_ISSUED
  end;
end;

function tlps_held(): 0 .. RECORDS + 2;
begin
  return order_count + (parse_read.valid ? 1 : 0) + (parse_fetch.valid ? 1 : 0);
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Inputs chosen for this cycle: a header at the parse input, a firmware
-- command reaching cclk, the mesh stop returning its credit, and the pool
-- taking no counter block (the other blocks of a full-size TLP keep it
-- busy, so decryption can lag the decision).  An input is offered only
-- where it has an effect.  GHASH takes HASH_CYCLES a TLP, one TLP at a
-- time in order, which is longer than the blocks of one TLP, as at full
-- size.
ruleset header: 0 .. MAX_COUNT + 1; genuine: boolean; command: command_t;
        credit_back: boolean; counter_wait: boolean do
  rule "cclk edge"
    (header = MAX_COUNT + 1 -> !genuine)
    & (stopped -> header = MAX_COUNT + 1 & command = NO_COMMAND
                  & credit_back = mesh_held
                  & !counter_wait)
    & (header <= MAX_COUNT -> tlps_held() < RECORDS)
    & (credit_back -> mesh_held)
    & (counter_wait -> counter_ready())
    & (command = STATUS_READ -> settled_epoch < epoch)
    & (command = KEY_CMD_SET -> !reloaded[SET_KEY])
    & (command = KEY_CMD_DOMAIN -> !reloaded[DOMAIN_KEY])
    & (command = TABLE_WRITE -> !table_written)
  ==>
  var
    old_entries:    array [record_t] of entry_t;
    old_slots:      array [slot_t] of block_slot_t;
    old_keys:       array [key_t] of key_store_t;
    old_insecure:   boolean;
    old_page_owned: boolean;
    old_epoch:      generation_t;
    old_load:       load_t;
    old_mesh_held:  boolean;
    set_busy:       boolean;
    domain_busy:    boolean;
    draining:       boolean;
    issued:         boolean;
    decided:        boolean;
    busy_hash:      boolean;
    set_tag_fail:   boolean;
    found:          boolean;
    e:              record_t;
    k:              key_t;
    high:           generation_t;
    free_entry:     record_t;
    kept:           array [record_t] of record_t;
    kept_count:     order_count_t;
  begin
    set_busy := set_in_use();
    domain_busy := domain_in_use();
    draining := drain_pending();
    old_mesh_held := mesh_held;
    old_entries := entries;
    old_slots := slots;
    old_keys := keys;
    old_insecure := insecure;
    old_page_owned := page_owned;
    old_epoch := epoch;
    old_load := load;
    set_tag_fail := false;

    -- round engine: blocks that finish read the second half of their keys
    for s: slot_t do
      if old_slots[s].valid & old_slots[s].age < BLOCK_LAST then
        slots[s].age := old_slots[s].age + 1;
      elsif old_slots[s].valid then
        e := old_slots[s].entry;
        k := key_of(old_slots[s].job);
        high := old_keys[k].high;
        if entries[e].busy then
          alias t: entries[e].tlp do
            if k = SET_KEY then
              if old_slots[s].low != t.set_generation | high != t.set_generation then
                t.keys_ok := false;
              end;
            else
              if old_slots[s].low != t.domain_generation | high != t.domain_generation then
                t.keys_ok := false;
              end;
            end;
          end;
          switch old_slots[s].job
            case MASK:    entries[e].mask := DONE;
            case COUNTER: entries[e].counter := DONE;
            case XTS:     entries[e].xts := DONE;
          end;
        end;
        undefine slots[s];
        slots[s].valid := false;
      end;
    end;

    -- job issue, one a cycle, tag mask first, then counter, then XTS,
    -- oldest TLP first within a kind
    issued := false;
    for s: slot_t do
      if !issued & !old_slots[s].valid then
        for job: job_t do
          for n: record_t do
            if !issued & n < order_count then
              e := order[n];
              alias x: old_entries[e] do
                if (job = MASK & x.tlp.reason != NO_KEY & x.verdict = UNDECIDED & x.mask = NOT_ISSUED)
                   | (job = COUNTER & !counter_wait & x.tlp.reason = PASS & x.verdict != DISCARDED & x.counter = NOT_ISSUED)
                   | (job = XTS & x.verdict = COMMITTED & x.counter = DONE & x.xts = NOT_ISSUED) then
                  issued := true;
                  k := key_of(job);
                  slots[s].valid := true;
                  slots[s].age := 0;
                  slots[s].entry := e;
                  slots[s].job := job;
                  slots[s].low := old_keys[k].low;
                  switch job
                    case MASK:    entries[e].mask := IN_FLIGHT;
                    case COUNTER: entries[e].counter := IN_FLIGHT;
                    case XTS:     entries[e].xts := IN_FLIGHT;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- GHASH works on the oldest TLP that still needs a tag
    busy_hash := false;
    for n: record_t do
      if !busy_hash & n < order_count then
        e := order[n];
        if old_entries[e].tlp.reason != NO_KEY & old_entries[e].hash_left > 0 then
          busy_hash := true;
          entries[e].hash_left := old_entries[e].hash_left - 1;
        end;
      end;
    end;

    -- decision on the oldest undecided TLP, reading the stream table
    decided := false;
    for n: record_t do
      if !decided & n < order_count & old_entries[order[n]].verdict = UNDECIDED then
        e := order[n];
        alias x: old_entries[e] do
          if x.tlp.reason = NO_KEY | (x.hash_left = 0 & x.mask = DONE) then
            decided := true;
            if x.tlp.reason != NO_KEY then
              assert x.tlp.keys_ok "tag checked with keys other than the parse-time keys";
            end;
            if x.tlp.reason = NO_KEY | old_insecure then
              entries[e].verdict := DISCARDED;
            elsif x.tlp.count <= last_count then
              if x.tlp.genuine then
                assert x.tlp.count <= committed "fresh count judged stale";
              end;
              entries[e].verdict := DISCARDED;
            elsif !x.tlp.genuine then
              set_tag_fail := true;
              entries[e].verdict := DISCARDED;
            elsif x.tlp.reason = OWNERSHIP then
              entries[e].verdict := DISCARDED;
            else
              assert x.tlp.count > committed "replayed count committed";
              cover "new set key commits a count not above the old key's last"
                x.tlp.set_generation = 1 & x.tlp.count <= previous_last;
              committed := x.tlp.count;
              last_count := x.tlp.count;
              entries[e].verdict := COMMITTED;
            end;
          end;
        end;
      end;
    end;

    -- A tag failure and a STREAM_ENABLE write in one cycle leave the stream
    -- insecure, because the failure is the later event.
    if command = STREAM_ENABLE then
      insecure := false;
      cover "STREAM_ENABLE in the cycle of a tag failure" set_tag_fail;
    end;
    if set_tag_fail then
      insecure := true;
    end;

    -- egress: the oldest TLP not discarded sends its line when it has a
    -- credit
    found := false;
    for n: record_t do
      if !found & n < order_count & old_entries[order[n]].verdict != DISCARDED then
        found := true;
        e := order[n];
      end;
    end;
    if found then
      if old_entries[e].verdict = COMMITTED & old_entries[e].xts = DONE & credit then
        assert entries[e].tlp.keys_ok "line sent with keys other than the parse-time keys";
        assert entries[e].tlp.epoch >= settled_epoch "line of a TLP parsed before a drained table write";
        assert !old_mesh_held "write with no free mesh entry";
        mesh_held := true;
        credit := false;
        entries[e].busy := false;
      end;
    end;
    if credit_back & old_mesh_held then
      mesh_held := false;
      credit := true;
    end;

    -- key load sequence
    switch old_load
      case LOAD_IDLE:
        if command = KEY_CMD_SET | command = KEY_CMD_DOMAIN then
          if command = KEY_CMD_SET then
            load_key := SET_KEY;
          else
            load_key := DOMAIN_KEY;
          end;
          keys[load_key].valid := false;
          reloaded[load_key] := true;
          load := LOAD_WAIT;
          if load_key = SET_KEY then
            cover "set reload starts while a decrypted TLP waits for its decision"
              exists i: record_t do
                old_entries[i].busy
                & old_entries[i].verdict = UNDECIDED
                & old_entries[i].counter = DONE
              end;
          else
            cover "domain reload starts while a committed line waits"
              exists i: record_t do
                old_entries[i].busy & old_entries[i].verdict = COMMITTED
              end;
          end;
        end;

      case LOAD_WAIT:
        if (load_key = SET_KEY & !set_busy) | (load_key = DOMAIN_KEY & !domain_busy) then
          load := LOAD_WRITE_LOW;
        end;

      case LOAD_WRITE_LOW:
        keys[load_key].low := old_keys[load_key].generation + 1;
        load := LOAD_WRITE_HIGH;

      case LOAD_WRITE_HIGH:
        keys[load_key].high := old_keys[load_key].generation + 1;
        if load_key = SET_KEY then
          load := LOAD_HASH_KEY;
        else
          load := LOAD_END;
        end;

      case LOAD_HASH_KEY:
        keys[load_key].hash_key := old_keys[load_key].generation + 1;
        load := LOAD_END;

      case LOAD_END:
        keys[load_key].generation := old_keys[load_key].generation + 1;
        keys[load_key].valid := true;
        if load_key = SET_KEY then
          previous_last := last_count;
          last_count := 0;
          committed := 0;
        end;
        load := LOAD_IDLE;
        undefine load_key;
    end;

    -- no key-store write while a block of that key is in flight
    if old_load = LOAD_WRITE_LOW | old_load = LOAD_WRITE_HIGH then
      for s: slot_t do
        if old_slots[s].valid then
          assert key_of(old_slots[s].job) != load_key "key-store write while a block of that key is in flight";
        end;
      end;
    end;

    -- ownership table and status
    if command = TABLE_WRITE then
      page_owned := false;
      epoch := 1;
      table_written := true;
    end;
    if command = STATUS_READ & !draining then
      settled_epoch := epoch;
    end;
    cover "status read while a TLP parsed before the table write is in a parse stage"
      command = STATUS_READ & parse_fetch.valid & parse_fetch.tlp.epoch < epoch;

    -- A discarded TLP keeps its record until its blocks in flight return,
    -- so that no late result reaches a record given to a newer TLP.
    for n: record_t do
      if n < order_count then
        e := order[n];
        if entries[e].verdict = DISCARDED & !blocks_in_flight(e) then
          entries[e].busy := false;
        end;
      end;
    end;
    kept_count := 0;
    for n: record_t do
      if n < order_count then
        if entries[order[n]].busy then
          kept[kept_count] := order[n];
          kept_count := kept_count + 1;
        end;
      end;
    end;
    for n: record_t do
      if n < kept_count then
        order[n] := kept[n];
      end;
    end;
    order_count := kept_count;
    for i: record_t do
      if !entries[i].busy then
        undefine entries[i].tlp;
        undefine entries[i].hash_left;
        undefine entries[i].mask;
        undefine entries[i].counter;
        undefine entries[i].xts;
        undefine entries[i].verdict;
      end;
    end;
    for n: record_t do
      if n >= order_count then
        undefine order[n];
      end;
    end;

    -- parse fetch stage: hash-subkey fetch, then the record is written
    if parse_fetch.valid then
      alias t: parse_fetch.tlp do
        if t.reason != NO_KEY & old_keys[SET_KEY].hash_key != t.set_generation then
          t.keys_ok := false;
        end;
      end;
      found := false;
      for i: record_t do
        if !found & !entries[i].busy then
          found := true;
          free_entry := i;
        end;
      end;
      assert found "no free record for a parsed TLP";
      for s: slot_t do
        if slots[s].valid then
          assert slots[s].entry != free_entry "record given to a new TLP while a block of the old one is in flight";
        end;
      end;
      entries[free_entry].busy := true;
      entries[free_entry].tlp := parse_fetch.tlp;
      entries[free_entry].hash_left := HASH_CYCLES;
      entries[free_entry].mask := NOT_ISSUED;
      entries[free_entry].counter := NOT_ISSUED;
      entries[free_entry].xts := NOT_ISSUED;
      entries[free_entry].verdict := UNDECIDED;
      order[order_count] := free_entry;
      order_count := order_count + 1;
    end;

    -- parse read stage: stream table, domain key and ownership table
    if parse_read.valid then
      parse_fetch := parse_read;
      alias t: parse_fetch.tlp do
        t.epoch := old_epoch;
        if !old_keys[SET_KEY].valid then
          t.reason := NO_KEY;
          undefine t.genuine;
        else
          t.set_generation := old_keys[SET_KEY].generation;
          if !old_page_owned | !old_keys[DOMAIN_KEY].valid then
            t.reason := OWNERSHIP;
          else
            t.reason := PASS;
            t.domain_generation := old_keys[DOMAIN_KEY].generation;
          end;
        end;
      end;
    else
      undefine parse_fetch;
      parse_fetch.valid := false;
    end;

    -- header at the parse input; genuine is resolved against the key valid
    -- when the header is read, as the root port and slice share keys
    if header <= MAX_COUNT then
      parse_read.valid := true;
      parse_read.tlp.count := header;
      parse_read.tlp.genuine := genuine;
      parse_read.tlp.keys_ok := true;
    else
      undefine parse_read;
      parse_read.valid := false;
    end;

    -- drain check once the inputs stop
    if stopped then
      if order_count = 0 & !parse_read.valid & !parse_fetch.valid & load = LOAD_IDLE then
        drain_cycles := 0;
      else
        assert drain_cycles < DRAIN_LIMIT "TLPs or a key load still pending long after the inputs stopped";
        drain_cycles := drain_cycles + 1;
      end;
    end;
  end;
end;

rule "inputs stop"
  !stopped
==>
begin
  stopped := true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "keys and table loaded"
begin
  undefine parse_read;
  parse_read.valid := false;
  undefine parse_fetch;
  parse_fetch.valid := false;
  for i: record_t do
    undefine entries[i];
    entries[i].busy := false;
  end;
  undefine order;
  order_count := 0;
  for s: slot_t do
    undefine slots[s];
    slots[s].valid := false;
  end;

  for k: key_t do
    keys[k].valid := true;
    keys[k].generation := 0;
    keys[k].low := 0;
    keys[k].high := 0;
    keys[k].hash_key := 0;
    reloaded[k] := false;
  end;
  last_count := 0;
  insecure := false;
  page_owned := true;
  epoch := 0;

  load := LOAD_IDLE;
  undefine load_key;
  table_written := false;

  credit := true;
  mesh_held := false;

  committed := 0;
  previous_last := 0;
  settled_epoch := 0;
  stopped := false;
  drain_cycles := 0;
end;
