-- ============================================================================
-- ide_messages.m -- IDE stream messages between port, firmware and mesh
-- ============================================================================
--
-- Size: one IDE stream with two key sets, two trust domains, one requester
-- and one page, two TLP records in the slice and one TLP on the west link,
-- at most two TLPs unreported at the root port (three in the slice when two
-- committed ones wait for credits), invocation counts 0 to 3, one line a
-- TLP, one mesh buffer entry, and one firmware write (a key command or a
-- table write) besides any number of status reads and STREAM_ENABLE writes.
--
-- Each slice action is atomic here.  The cycle-level pipeline, its parse
-- stages and the round engines are in the pipeline model.  Cut to finish
-- within five minutes, the model leaves out: two firmware writes in one run
-- (a key command ignored while busy, a table write during a key load), three
-- undecided TLPs at once, TLPs of more than one line (the egress keeps a
-- TLP's lines together and the fences count TLPs), the MALFORMED and TC_MISS
-- reasons (parse-time results that touch no shared state), the discard log
-- and counters, resets, and the crossing latencies, which appear only as
-- message delays.

const
  SETS:         2;
  STREAMS:      1;
  DOMAINS:      2;
  REQUESTERS:   1;
  RECORDS:      2;
  OUTSTANDING:  2;
  MAX_COUNT:    3;
  GENERATIONS:  2;
  MESH_DEPTH:   1;
  TABLE_WRITES: 2;
  WRITES:       1;

type
  set_t:          0 .. SETS - 1;
  stream_t:       0 .. STREAMS - 1;
  domain_t:       0 .. DOMAINS - 1;
  owner_t:        0 .. DOMAINS;
  requester_t:    0 .. REQUESTERS - 1;
  count_t:        0 .. MAX_COUNT;
  generation_t:   0 .. GENERATIONS - 1;
  keyed_t:        0 .. GENERATIONS;
  epoch_t:        0 .. TABLE_WRITES;
  index_t:        0 .. 1;
  record_index_t: 0 .. RECORDS - 1;
  record_count_t: 0 .. RECORDS;
  rank_t:         0 .. OUTSTANDING - 1;
  outstanding_t:  0 .. OUTSTANDING;
  sequence_t:     0 .. RECORDS;
  credit_t:       0 .. MESH_DEPTH;

  -- OWNERSHIP stands for UNMAPPED, NOT_OWNED, OWNER_MISMATCH and
  -- NO_DOMAIN_KEY, which rank alike against the decision-time reasons
  reason_t: enum { PASS, NO_KEY, INSECURE, STALE_COUNT, TAG_FAIL, OWNERSHIP };

  verdict_t: enum { UNDECIDED, COMMITTED };

  load_kind_t: enum { LOAD_SET, LOAD_DOMAIN };

  request_kind_t: enum { KEY_CMD_SET, KEY_CMD_DOMAIN, STREAM_ENABLE,
                         PAGE_WRITE, RMAP_WRITE, STATUS_READ };

  -- keyed: key generation the sender encrypted under, GENERATIONS if forged;
  -- rank: TLPs ahead of this one still unreported
  tlp_t: record
    key_set:   set_t;
    count:     count_t;
    requester: requester_t;
    keyed:     keyed_t;
    rank:      rank_t;
  end;

  -- one TLP, from parse until its line is sent; genuine: sent under the
  -- GCM key that was valid at parse
  record_t: record
    key_set:           set_t;
    count:             count_t;
    genuine:           boolean;
    rank:              rank_t;
    reason:            reason_t;
    domain:            domain_t;
    set_generation:    generation_t;
    domain_generation: generation_t;
    epoch:             epoch_t;
    decrypted:         boolean;
    verdict:           verdict_t;
    sequence:          sequence_t;
  end;

  request_t: record
    kind:  request_kind_t;
    index: index_t;
    value: owner_t;
  end;

var
  -- root port and west link
  west_valid:       boolean;
  west:             tlp_t;
  outstanding:      outstanding_t;
  port_key:         array [set_t] of generation_t;

  -- stream table and keys
  set_valid:        array [set_t] of boolean;
  set_key:          array [set_t] of generation_t;
  last_count:       array [set_t] of count_t;
  insecure:         array [stream_t] of boolean;
  domain_valid:     array [domain_t] of boolean;
  domain_key:       array [domain_t] of generation_t;
  load_busy:        boolean;
  load_kind:        load_kind_t;
  load_index:       index_t;

  -- ownership tables
  requester_map:    array [requester_t] of owner_t;
  page_owner:       owner_t;
  epoch:            epoch_t;

  -- TLP records and egress
  records:          array [record_index_t] of record_t;
  record_count:     record_count_t;
  credits:          credit_t;

  -- register port
  request_valid:    boolean;
  request:          request_t;

  -- mesh stop
  mesh_held:        credit_t;

  -- model bounds; stopped: the root port and firmware send nothing more
  stopped:          boolean;
  set_commands:     array [set_t] of generation_t;
  domain_commands:  array [domain_t] of generation_t;
  firmware_writes:  0 .. WRITES;

  -- reference state for the checks
  committed:        array [set_t] of count_t;
  commits_pending:  0 .. RECORDS + 1;
  settled_epoch:    epoch_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function stream_of(key_set: set_t): stream_t;
begin
  return key_set % STREAMS;
end;

procedure remove_record(k: record_index_t);
begin
  for i: record_index_t do
    if i >= k & i < RECORDS - 1 then
      records[i] := records[i + 1];
    end;
  end;
  undefine records[RECORDS - 1];
  record_count := record_count - 1;
end;

-- A TLP uses its GCM key until it is decided and decrypted.
function set_in_use(key_set: set_t): boolean;
begin
  return exists i: record_index_t do
    i < record_count
    & records[i].reason != NO_KEY
    & (records[i].verdict = UNDECIDED | !records[i].decrypted)
    & records[i].key_set = key_set
  end;
end;

-- A TLP that passed parse uses its domain key until its line is sent.
function domain_in_use(domain: domain_t): boolean;
begin
  return exists i: record_index_t do
    i < record_count
    & records[i].reason = PASS
    & records[i].domain = domain
  end;
end;

function drain_pending(): boolean;
begin
  return exists i: record_index_t do
    i < record_count & records[i].epoch < epoch
  end;
end;

function undecided_count(): outstanding_t;
var
  n: outstanding_t;
begin
  n := 0;
  for i: record_index_t do
    if i < record_count & records[i].verdict = UNDECIDED then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Root port
-- ----------------------------------------------------------------------------

ruleset key_set: set_t; count: count_t; requester: requester_t; forged: boolean do
  rule "root port sends a TLP"
    !stopped & outstanding < OUTSTANDING & !west_valid
  ==>
  begin
    west.key_set := key_set;
    west.count := count;
    west.requester := requester;
    if forged then
      west.keyed := GENERATIONS;
    else
      west.keyed := port_key[key_set];
    end;
    west.rank := outstanding;
    west_valid := true;
    outstanding := outstanding + 1;
  end;
end;

-- The report must be for the oldest unreported TLP; the ranks of the
-- others then move up by one.
procedure report_to_root_port(rank: rank_t);
begin
  if outstanding = 0 then
    error "report with no TLP outstanding";
  end;
  assert rank = 0 "report out of acceptance order";
  outstanding := outstanding - 1;
  if west_valid then
    west.rank := west.rank - 1;
  end;
  for i: record_index_t do
    if i < record_count & records[i].verdict = UNDECIDED & records[i].rank > 0 then
      records[i].rank := records[i].rank - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Firmware
-- ----------------------------------------------------------------------------

-- One register access at a time; the slice's answer ends it.  Table writes
-- move the page or the requester to domain 1; a page without an owner or an
-- unmapped requester fails parse the same way as an owner mismatch.
ruleset kind: request_kind_t; index: index_t; value: owner_t do
  rule "firmware writes or reads a register"
    !stopped
    & !request_valid
    & (kind = PAGE_WRITE | kind = RMAP_WRITE -> value = 1)
    & (kind != PAGE_WRITE & kind != RMAP_WRITE -> value = 0)
    & (kind = STREAM_ENABLE | kind = STATUS_READ | kind = PAGE_WRITE -> index = 0)
    & (kind = STREAM_ENABLE -> index < STREAMS)
    & (kind = RMAP_WRITE -> index < REQUESTERS)
    & (kind = KEY_CMD_SET -> set_commands[index] < GENERATIONS - 1)
    & (kind = KEY_CMD_DOMAIN -> domain_commands[index] < GENERATIONS - 1)
    & (kind = PAGE_WRITE | kind = RMAP_WRITE -> epoch < TABLE_WRITES)
    & (kind = STREAM_ENABLE | kind = STATUS_READ | firmware_writes < WRITES)
  ==>
  begin
    request.kind := kind;
    request.index := index;
    if kind = PAGE_WRITE | kind = RMAP_WRITE then
      request.value := value;
    end;

    -- the key is programmed into the root port with the command
    if kind = KEY_CMD_SET then
      set_commands[index] := set_commands[index] + 1;
      port_key[index] := set_commands[index];
    elsif kind = KEY_CMD_DOMAIN then
      domain_commands[index] := domain_commands[index] + 1;
    end;

    if kind != STREAM_ENABLE & kind != STATUS_READ then
      firmware_writes := firmware_writes + 1;
    end;
    request_valid := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice: register requests and key loads
-- ----------------------------------------------------------------------------

rule "slice serves a register request"
  request_valid
==>
var
  index: index_t;
begin
  index := request.index;
  switch request.kind
    case KEY_CMD_SET:
      cover "set reload starts while a decrypted TLP of the set waits for its decision"
        !load_busy
        & exists i: record_index_t do
            i < record_count & records[i].verdict = UNDECIDED
            & records[i].decrypted & records[i].key_set = index
          end;
      if !load_busy then
        set_valid[index] := false;
        load_busy := true;
        load_kind := LOAD_SET;
        load_index := index;
      end;

    case KEY_CMD_DOMAIN:
      cover "domain reload starts while a committed line of the domain waits"
        domain_in_use(index);
      if !load_busy then
        domain_valid[index] := false;
        load_busy := true;
        load_kind := LOAD_DOMAIN;
        load_index := index;
      end;

    case STREAM_ENABLE:
      insecure[index] := false;

    case PAGE_WRITE:
      page_owner := request.value;
      epoch := epoch + 1;

    case RMAP_WRITE:
      requester_map[index] := request.value;
      epoch := epoch + 1;

    case STATUS_READ:
      cover "status read with drain pending" drain_pending();
      if !drain_pending() then
        settled_epoch := epoch;
      end;

    else
      error "unexpected register request";
  end;
  request_valid := false;
  undefine request;
end;

-- Fence, key expansion and key-store writes, then valid again.
rule "slice completes a key load"
  load_busy
  & (load_kind = LOAD_SET -> !set_in_use(load_index))
  & (load_kind = LOAD_DOMAIN -> !domain_in_use(load_index))
==>
begin
  if load_kind = LOAD_SET then
    set_key[load_index] := set_key[load_index] + 1;
    last_count[load_index] := 0;
    committed[load_index] := 0;
    set_valid[load_index] := true;
  else
    domain_key[load_index] := domain_key[load_index] + 1;
    domain_valid[load_index] := true;
  end;
  load_busy := false;
  undefine load_kind;
  undefine load_index;
end;

-- ----------------------------------------------------------------------------
-- Slice: parse, tag, decryption and decision
-- ----------------------------------------------------------------------------

rule "slice parses the next TLP"
  west_valid & record_count < RECORDS
==>
var
  mapped: owner_t;
begin
  mapped := requester_map[west.requester];
  alias r: records[record_count] do
    r.key_set := west.key_set;
    r.count := west.count;
    r.rank := west.rank;
    r.epoch := epoch;
    r.decrypted := false;
    r.verdict := UNDECIDED;
    if !set_valid[west.key_set] then
      r.reason := NO_KEY;
    else
      r.set_generation := set_key[west.key_set];
      r.genuine := west.keyed = set_key[west.key_set];
      if mapped = DOMAINS | page_owner != mapped | !domain_valid[mapped] then
        r.reason := OWNERSHIP;
      else
        r.reason := PASS;
        r.domain := mapped;
        r.domain_generation := domain_key[mapped];
      end;
    end;
  end;
  record_count := record_count + 1;
  west_valid := false;
  undefine west;
end;

ruleset i: record_index_t do
  -- Only TLPs that passed every parse-time check are decrypted.
  rule "slice decrypts a TLP"
    i < record_count
    & records[i].reason = PASS
    & !records[i].decrypted
  ==>
  begin
    alias r: records[i] do
      assert set_key[r.key_set] = r.set_generation "TLP decrypted under a reloaded GCM key";
      r.decrypted := true;
      if r.verdict = COMMITTED then
        undefine r.key_set;
        undefine r.set_generation;
      end;
    end;
  end;

  rule "slice decides the oldest undecided TLP"
    i < record_count
    & records[i].verdict = UNDECIDED
    & (forall j: record_index_t do j < i -> records[j].verdict = COMMITTED end)
  ==>
  var
    outcome: reason_t;
    stream: stream_t;
  begin
    alias r: records[i] do
      stream := stream_of(r.key_set);
      if r.reason != NO_KEY then
        assert set_key[r.key_set] = r.set_generation "tag checked under a reloaded GCM key";
      end;

      if r.reason = NO_KEY then
        outcome := NO_KEY;
      elsif insecure[stream] then
        outcome := INSECURE;
      elsif r.count <= last_count[r.key_set] then
        outcome := STALE_COUNT;
      elsif !r.genuine then
        outcome := TAG_FAIL;
        insecure[stream] := true;
      else
        outcome := r.reason;
      end;

      if outcome = STALE_COUNT & r.genuine then
        assert r.count <= committed[r.key_set] "fresh count judged stale";
      end;

      report_to_root_port(r.rank);
      if outcome = PASS then
        assert r.genuine & r.set_generation = set_key[r.key_set] "commit without a verified tag";
        assert r.count > committed[r.key_set] "replayed count committed";
        committed[r.key_set] := r.count;
        last_count[r.key_set] := r.count;
        r.verdict := COMMITTED;
        r.sequence := commits_pending;
        commits_pending := commits_pending + 1;
        undefine r.count;
        undefine r.genuine;
        undefine r.rank;
        if r.decrypted then
          undefine r.key_set;
          undefine r.set_generation;
        end;
      else
        remove_record(i);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice egress and mesh stop
-- ----------------------------------------------------------------------------

-- The mesh port has no back-pressure, so the mesh stop takes the write in
-- the cycle it is sent.
rule "slice sends a line"
  record_count > 0
  & records[0].verdict = COMMITTED
  & records[0].decrypted
  & credits > 0
==>
begin
  alias r: records[0] do
    assert domain_key[r.domain] = r.domain_generation "line sent under another domain key";
    assert r.epoch >= settled_epoch "line of a TLP parsed before a drained table write";
    credits := credits - 1;

    if mesh_held = MESH_DEPTH then
      error "write with no free mesh entry";
    end;
    assert r.sequence = 0 "line out of acceptance order";
    mesh_held := mesh_held + 1;
    commits_pending := commits_pending - 1;
    for k: record_index_t do
      if k < record_count & records[k].verdict = COMMITTED & records[k].sequence > 0 then
        records[k].sequence := records[k].sequence - 1;
      end;
    end;
  end;
  remove_record(0);
end;

rule "mesh stop returns a credit"
  mesh_held > 0
==>
begin
  if credits = MESH_DEPTH then
    error "credit beyond the mesh depth";
  end;
  mesh_held := mesh_held - 1;
  credits := credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------------

-- Keys loaded, the requester mapped to domain 0, the page owned by domain 0,
-- credits still with the mesh stop.
startstate "keys and tables loaded"
begin
  west_valid := false;
  undefine west;
  outstanding := 0;

  for s: set_t do
    port_key[s] := 0;
    set_valid[s] := true;
    set_key[s] := 0;
    last_count[s] := 0;
    set_commands[s] := 0;
    committed[s] := 0;
  end;
  for s: stream_t do
    insecure[s] := false;
  end;
  for d: domain_t do
    domain_valid[d] := true;
    domain_key[d] := 0;
    domain_commands[d] := 0;
  end;
  load_busy := false;
  undefine load_kind;
  undefine load_index;

  for r: requester_t do
    requester_map[r] := 0;
  end;
  page_owner := 0;
  epoch := 0;

  undefine records;
  record_count := 0;
  credits := 0;

  request_valid := false;
  undefine request;

  mesh_held := MESH_DEPTH;

  stopped := false;
  firmware_writes := 0;
  commits_pending := 0;
  settled_epoch := 0;
end;

invariant "mesh credits conserved"
  credits + mesh_held = MESH_DEPTH;

invariant "TLPs conserved"
  (west_valid ? 1 : 0) + undecided_count() = outstanding;

-- Deadlock check: once the root port and firmware stop, the slice and the
-- mesh stop must reach the drained state, where only "drained" is enabled.
-- The verifier is built with stuck-state detection, so any other state
-- without an enabled rule fails.
rule "root port and firmware stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "drained"
  stopped
  & outstanding = 0
  & record_count = 0
  & !load_busy
  & !request_valid
==>
begin
end;
