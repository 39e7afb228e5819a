-- ----------------------------------------------------------------------------
-- exu_pipeline.m
-- Cycle model of the EXU interlock and bypass
-- ----------------------------------------------------------------------------

-- Modelling decisions
--   Three clusters, so that a chain crosses clusters twice. Clusters and tags
--   are scalarsets, so symmetric states are merged.
--   The default size has three live tags, at most four operations in issue, P,
--   R and E together, and one tag read per operation: chains of three
--   producers across three clusters. The make runs add a second size with two
--   tags, five operations and two tags read per operation. Three tags with
--   four operations and two reads run past five minutes and are left out.
--   The run with EARLY_REUSE takes two tags, five operations and one read,
--   because at the default size it takes 278 s of the five minutes.
--   One load port. The second port is the same logic on another bus.
--   Data is abstracted to "the latest version of the tag". A tag is given a
--   new producer only when its last producer has left S and no operation
--   reading it is in issue, P, R or E. Every value on a bus is then the latest
--   one, and a register file entry needs one bit (holds the latest or not).
--   With EARLY_REUSE a reader in issue or P does not count. Such a reader may
--   take the old or the new value, so no operand is checked in that run.
--   Tag 0, tags at or above ENTRIES and unused operands are one value (none),
--   which takes part in no write, compare or wakeup. A result whose dest is
--   none leaves the model at the end of E.
--   An operation reads a set of tags. The two read ports are the same logic,
--   so which port reads which tag is not modelled.
--   An operation with neither a live source nor a live dest is not issued. It
--   would only fill a slot, which the scheduler does by not issuing.
--   Operand and select registers are loaded at the end of the last R cycle.
--   Loading them in held cycles too gives the same E values.
--   A debug read and a disabled cluster only lower issue_ready, which the
--   scheduler here does by not issuing. Parity, reset and payload contents
--   are not modelled.
--   The scheduler's choices for one cycle are separate rules, one per cluster
--   and one for the load port, taken in any order before the clock rule.
--   A reader is accepted at least one edge after its producer, also in the
--   runs with the old contract. Its guard uses only the scheduler's own issue
--   record: acceptance edges and which issues were speculative. issue_hold
--   and wakeup are never read. An operation is late when it was issued
--   speculatively or its cluster accepted a speculative one at the edge
--   before, and a remote reader then waits one edge longer.
--   BREAK_ORDER, which runs with OLD_CONTRACT, also accepts a reader at its
--   producer's edge in another cluster, where it reads the producer's value.
--   The model holds only accepted issues. An issue offered while
--   issue_ready is low changes nothing, so the issue rules are closed while
--   the cluster holds.
--   The scheduler learns of a load LOAD_LEAD cycles before it is on load_*
--   and may issue a consumer from then on. With 2 the consumer reaches R at
--   the earliest in the cycle the load is on load_*, as the contract allows.
--   Latency is counted as delay: cycles an operation is held in R or stalled
--   in P. The result is on result_* four cycles plus the delay after issue.
--   The interlock keeps two flags per peer and tag read, one for the peer's
--   R stage and one for its P stage, and stores them already matched against
--   the peers' P and R operations of the cycle. In the first P cycle both are
--   open. Later the R flag is set when the peer's R operation makes the tag
--   and either flag was set the cycle before, the P flag when the peer's P
--   operation makes the tag and the P flag was set before. The hold is any
--   flag of the operation in R next cycle, cleared after HOLD_LIMIT
--   consecutive held cycles. The RTL's limit is 63. The model's is smaller,
--   and every run without EARLY_REUSE asserts that no hold reaches it and
--   that the flags give the hold of the compare by tag alone.
--   REUSE_IN_R, run with EARLY_REUSE, also gives a tag a new producer in the
--   cluster whose R operation makes it, and lets readers in R pass too. The
--   issue rules are closed while that cluster holds, so the old producer
--   leaves R at the same edge and C9 stays kept. Each operation then counts
--   the peer operations accepted no later than itself that are still in the
--   peer's P or R stage, and every hold must match one of them.

-- ============================================================================
-- Configuration
-- ============================================================================

const
  CLUSTERS     : 3;
  TAGS         : 3;
  MAX_OPS      : 4;      -- operations in issue, P, R and E together
  SOURCES      : 1;      -- most tags read by one operation, 1 or 2
  HOLD_LIMIT   : 4;      -- consecutive held cycles, then the hold clears
  OLD_CONTRACT : false;  -- any-cluster dependent the cycle after acceptance
  BREAK_ORDER  : false;  -- with OLD_CONTRACT, also at the producer's edge
  EARLY_REUSE  : false;  -- new producer while an old reader is in issue or P
  REUSE_IN_R   : false;  -- with EARLY_REUSE, also behind its producer in R
  CHECK_TIMING : true;   -- one hold at most, result within five cycles
  LOAD_LEAD    : 2;      -- 3 lets a consumer reach R a cycle before its load
  SPEC_ONLY    : false;  -- only a speculative producer delays a normal reader

-- ============================================================================
-- Types
-- ============================================================================

type
  Cluster : scalarset(CLUSTERS);
  TagId   : scalarset(TAGS);
  Count   : 0 .. HOLD_LIMIT;
  Delay   : 0 .. 2;
  Lead    : 0 .. LOAD_LEAD;
  Older   : 0 .. 2;
  Number  : 0 .. 4 * CLUSTERS;
  Select  : enum { FROM_OPERAND, FROM_OWN, FROM_SPINE, FROM_LOAD };
  Place   : enum { NOWHERE, IN_ISSUE, IN_P, IN_R };

  Tag : record
    live : boolean;
    id   : TagId;
  end;

  -- peer stages on which the flagged producer is this cycle
  Flag : record
    on_r : boolean;
    on_p : boolean;
  end;

  -- issue, P and R slots
  Operation : record
    valid : boolean;
    dest  : Tag;
    reads : array [TagId] of boolean;
    spec  : boolean;    -- issued speculatively across clusters
    late  : boolean;    -- spec, or behind a speculative issue of its cluster
    holds : Count;      -- cycles held in R
    delay : Delay;      -- cycles held in R or stalled in P, saturating
    flags : array [Cluster] of array [TagId] of Flag;  -- interlock, per peer
    older : array [Cluster] of Older;                  -- REUSE_IN_R only
  end;

  Operand : record
    from    : Select;
    peer    : Cluster;  -- spine bus for FROM_SPINE
    current : boolean;  -- operand register holds the latest version
  end;

  Lanes : array [Cluster] of boolean;

  -- E slot
  Execute : record
    valid   : boolean;
    dest    : Tag;
    reads   : array [TagId] of boolean;
    operand : array [TagId] of Operand;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  issue    : array [Cluster] of Operation;  -- scheduler's issue this cycle
  payload  : array [Cluster] of Operation;  -- P
  read     : array [Cluster] of Operation;  -- R
  execute  : array [Cluster] of Execute;    -- E
  result   : array [Cluster] of Tag;        -- W, result register
  spine    : array [Cluster] of Tag;        -- S, spine register
  hold     : array [Cluster] of boolean;    -- interlock register
  copy     : array [Cluster] of array [TagId] of boolean;
  load     : array [Lead] of Tag;           -- load[d] is on load_* in d cycles
  load_bus : Tag;                           -- load register

  -- scheduler's view, derived after every step to keep the guards cheap
  open     : array [Cluster] of boolean;       -- may issue this cycle
  free     : array [TagId] of boolean;         -- may be reallocated
  legal    : array [Cluster] of array [TagId] of boolean;  -- may be read

-- ============================================================================
-- Helpers
-- ============================================================================

procedure ClearTag(var tag : Tag);
begin
  undefine tag;
  tag.live := false;
end;

procedure ClearOperation(var op : Operation);
begin
  undefine op;
  op.valid := false;
end;

procedure ClearExecute(var op : Execute);
begin
  undefine op;
  op.valid := false;
end;

function Carries(bus : Tag; t : TagId) : boolean;
begin
  return bus.live & bus.id = t;
end;

function Makes(op : Operation; t : TagId) : boolean;
begin
  return op.valid & Carries(op.dest, t);
end;

function Reads(op : Operation; t : TagId) : boolean;
begin
  return op.valid & op.reads[t];
end;

-- write buses of copy c this cycle: own W, peers' S, load register
function BusCount(c : Cluster; t : TagId) : Number;
var
  count : Number;
begin
  count := 0;
  if Carries(result[c], t) then
    count := count + 1;
  end;
  for p : Cluster do
    if p != c & Carries(spine[p], t) then
      count := count + 1;
    end;
  end;
  if Carries(load_bus, t) then
    count := count + 1;
  end;
  return count;
end;

function InFlight() : Number;
var
  count : Number;
begin
  count := 0;
  for c : Cluster do
    if issue[c].valid then
      count := count + 1;
    end;
    if payload[c].valid then
      count := count + 1;
    end;
    if read[c].valid then
      count := count + 1;
    end;
    if execute[c].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ============================================================================
-- Scheduler contract
-- ============================================================================

-- a producer still in R has written no copy yet
procedure Reallocate(t : TagId);
var
  behind : boolean;
begin
  behind := REUSE_IN_R & exists p : Cluster do Makes(read[p], t) end;
  for c : Cluster do
    assert "tag freed before every copy was written" copy[c][t] | behind;
    copy[c][t] := false;
  end;
end;

-- loads, W, S, E and readers of t in flight
function InUse(t : TagId) : boolean;
var
  busy : boolean;
begin
  busy := Carries(load_bus, t) | exists d : Lead do Carries(load[d], t) end;
  for p : Cluster do
    busy := busy | Carries(result[p], t) | Carries(spine[p], t) |
            (execute[p].valid & (Carries(execute[p].dest, t) | execute[p].reads[t]));
    if !REUSE_IN_R then
      busy := busy | Reads(read[p], t);
    end;
    if !EARLY_REUSE then
      busy := busy | Reads(issue[p], t) | Reads(payload[p], t);
    end;
  end;
  return busy;
end;

-- t may get a new producer in c while its old one, c's R operation, leaves
function Behind(c : Cluster; t : TagId) : boolean;
begin
  return REUSE_IN_R & Makes(read[c], t) & !InUse(t) &
    forall p : Cluster do
      !Makes(issue[p], t) & !Makes(payload[p], t) & (p = c | !Makes(read[p], t))
    end;
end;

-- An operation in P with no delay was accepted at the last edge, one in R
-- with no delay at the edge before. A late producer reaches R a cycle late.
function Slow(op : Operation) : boolean;
begin
  if SPEC_ONLY then
    return op.spec;
  else
    return op.late;
  end;
end;

-- cluster c may issue a reader of t now without speculation
function Settled(c : Cluster; t : TagId) : boolean;
begin
  for p : Cluster do
    if Makes(issue[p], t) then
      return false;
    end;
  end;
  for p : Cluster do
    if Makes(payload[p], t) then
      return p = c | (payload[p].delay > 0 & !Slow(payload[p]));
    end;
    if Makes(read[p], t) then
      return p = c | read[p].delay > 0 | !Slow(read[p]);
    end;
  end;
  return true;
end;

-- open, free and legal for the state just reached
procedure Derive();
var
  room  : boolean;
  place : Place;
  maker : Cluster;
begin
  room := InFlight() < MAX_OPS;
  for c : Cluster do
    open[c] := room & !hold[c] & !issue[c].valid;
  end;

  for t : TagId do
    -- producers of t in issue, P or R
    place := NOWHERE;
    for p : Cluster do
      if Makes(issue[p], t) then
        place := IN_ISSUE;
        maker := p;
      elsif Makes(payload[p], t) then
        place := IN_P;
        maker := p;
      elsif Makes(read[p], t) then
        place := IN_R;
        maker := p;
      end;
    end;
    free[t] := !InUse(t) & place = NOWHERE;

    -- a reader in the producer's cluster, after its wakeup, or speculative
    for c : Cluster do
      if place = NOWHERE | BREAK_ORDER then
        legal[c][t] := true;
      elsif place = IN_ISSUE then
        legal[c][t] := false;
      elsif maker = c | OLD_CONTRACT then
        legal[c][t] := true;
      else
        legal[c][t] := Settled(c, t) |
                       (place = IN_P & payload[maker].delay = 0 & !payload[maker].late);
      end;
    end;
  end;
end;

procedure Issue(c : Cluster; live : boolean; d : TagId; sources : Number; a : TagId; b : TagId);
var
  spec : boolean;
  late : boolean;
begin
  -- nothing reads spec or late without the contract
  if BREAK_ORDER then
    spec := false;
    late := false;
  else
    spec := (sources >= 1 & !Settled(c, a)) | (sources = 2 & !Settled(c, b));
    late := spec | (payload[c].valid & payload[c].delay = 0 & payload[c].spec);
  end;
  if live then
    Reallocate(d);
  end;
  undefine issue[c];
  issue[c].valid     := true;
  issue[c].dest.live := live;
  if live then
    issue[c].dest.id := d;
  end;
  for t : TagId do
    issue[c].reads[t] := (sources >= 1 & t = a) | (sources = 2 & t = b);
  end;
  issue[c].spec  := spec;
  issue[c].late  := late;
  issue[c].holds := 0;
  issue[c].delay := 0;
  Derive();
end;

-- ============================================================================
-- Pipeline
-- ============================================================================

-- E operand: the bus picked by the registered select, or the operand register
function OperandCurrent(c : Cluster; t : TagId) : boolean;
var
  operand : Operand;
begin
  operand := execute[c].operand[t];
  if operand.from = FROM_OPERAND then
    return operand.current;
  elsif operand.from = FROM_OWN then
    return Carries(result[c], t);
  elsif operand.from = FROM_SPINE then
    return Carries(spine[operand.peer], t);
  else
    return Carries(load_bus, t);
  end;
end;

-- peer p's P or R operation makes t
function Pending(p : Cluster; t : TagId) : boolean;
begin
  return Makes(read[p], t) | Makes(payload[p], t);
end;

-- compare by tag alone, the rule before the flags
function Interlocked(c : Cluster; op : Operation) : boolean;
begin
  return op.valid &
    exists t : TagId do
      op.reads[t] &
      exists p : Cluster do
        p != c & Pending(p, t)
      end
    end;
end;

-- flags and older counts against the P and R operations just loaded. A
-- producer on a peer's P stage can only be on its P or R stage a cycle later,
-- and one on its R stage only on R.
procedure Follow(var op : Operation; c : Cluster; fresh : boolean; moved : Lanes);
var
  was_r : boolean;
  was_p : boolean;
begin
  if op.valid then
    for p : Cluster do
      for t : TagId do
        if fresh then
          was_r := p != c & op.reads[t];
          was_p := was_r;
        else
          was_r := op.flags[p][t].on_r;
          was_p := op.flags[p][t].on_p;
        end;
        op.flags[p][t].on_r := Makes(read[p], t) & (was_r | was_p);
        op.flags[p][t].on_p := Makes(payload[p], t) & was_p;
      end;

      if REUSE_IN_R then
        if fresh then
          op.older[p] := 0;
          if p != c & read[p].valid then
            op.older[p] := op.older[p] + 1;
          end;
          if p != c & payload[p].valid then
            op.older[p] := op.older[p] + 1;
          end;
        elsif moved[p] & op.older[p] > 0 then
          op.older[p] := op.older[p] - 1;
        end;
      end;
    end;
  end;
end;

function Flagged(op : Operation) : boolean;
begin
  return op.valid &
    exists p : Cluster do
      exists t : TagId do
        op.flags[p][t].on_r | op.flags[p][t].on_p
      end
    end;
end;

-- peer p's oldest op.older[p] operations in R and P, R first, make t
function OlderMakes(op : Operation; p : Cluster; t : TagId) : boolean;
var
  left : Older;
begin
  left := op.older[p];
  if read[p].valid then
    if left = 0 then
      return false;
    end;
    if Makes(read[p], t) then
      return true;
    end;
    left := left - 1;
  end;
  return left > 0 & Makes(payload[p], t);
end;

function HeldByOlder(c : Cluster; op : Operation) : boolean;
begin
  return exists p : Cluster do
    exists t : TagId do
      p != c & op.reads[t] & OlderMakes(op, p, t)
    end
  end;
end;

-- R to E: select for the buses of the next cycle, operand register with
-- write-through from the buses of this cycle
procedure Enter(c : Cluster; op : Operation; var next : Execute);
var
  matches : Number;
begin
  undefine next;
  next.valid := true;
  next.dest  := op.dest;
  for t : TagId do
    next.reads[t] := op.reads[t];
    if op.reads[t] then
      matches := 0;
      next.operand[t].from := FROM_OPERAND;
      if execute[c].valid & Carries(execute[c].dest, t) then
        next.operand[t].from := FROM_OWN;
        matches := matches + 1;
      end;
      for p : Cluster do
        if p != c & Carries(result[p], t) then
          next.operand[t].from := FROM_SPINE;
          next.operand[t].peer := p;
          matches := matches + 1;
        end;
      end;
      if Carries(load[0], t) then
        next.operand[t].from := FROM_LOAD;
        matches := matches + 1;
      end;
      assert "bypass select not one-hot" matches <= 1;

      if next.operand[t].from = FROM_OPERAND then
        next.operand[t].current := copy[c][t] | BusCount(c, t) > 0;
        cover "operand by write-through" BusCount(c, t) > 0;
        cover "operand from the register file" BusCount(c, t) = 0;
      end;
      cover "operand from the own W bus" next.operand[t].from = FROM_OWN;
      cover "operand from a spine bus"   next.operand[t].from = FROM_SPINE;
      cover "operand from the load bus"  next.operand[t].from = FROM_LOAD;
    end;
  end;

  -- issue-to-result latency
  if CHECK_TIMING & !OLD_CONTRACT then
    assert "non-speculative operation held" op.spec | op.holds = 0;
    assert "result later than five cycles after issue" op.delay <= 1;
    assert "speculative operation not delayed exactly one cycle" !op.spec | op.delay = 1;
    assert "delay not predicted" op.delay = (op.late ? 1 : 0);
  end;
  cover "speculative operation held once" OLD_CONTRACT | (op.spec & op.holds = 1);
  cover "speculative operation delayed in P"
    MAX_OPS < 4 | OLD_CONTRACT | (op.spec & op.holds = 0);
  cover "operation stalled in P and not held" OLD_CONTRACT | (op.holds = 0 & op.delay = 1);
end;

procedure HeldCycle(var op : Operation);
begin
  if CHECK_TIMING then
    assert "operation held twice" op.holds = 0;
  end;
  op.holds := op.holds + 1;
  if !OLD_CONTRACT & op.delay < 2 then
    op.delay := op.delay + 1;
  end;
  cover "operation held twice"       CHECK_TIMING | op.holds = 2;
  cover "operation held three times" CHECK_TIMING | TAGS < 3 | op.holds = 3;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for c : Cluster do
    ClearOperation(issue[c]);
    ClearOperation(payload[c]);
    ClearOperation(read[c]);
    ClearExecute(execute[c]);
    ClearTag(result[c]);
    ClearTag(spine[c]);
    hold[c] := false;
    for t : TagId do
      copy[c][t] := true;
    end;
  end;
  for d : Lead do
    ClearTag(load[d]);
  end;
  ClearTag(load_bus);
  Derive();
end;

-- ============================================================================
-- Scheduler
-- ============================================================================

ruleset c : Cluster; d : TagId do
  rule "issue, dest only"
    open[c] & (free[d] | Behind(c, d))
  ==>
  begin
    Issue(c, true, d, 0, d, d);
  end;
end;

ruleset c : Cluster; a : TagId do
  rule "issue, one source"
    open[c] & legal[c][a]
  ==>
  begin
    Issue(c, false, a, 1, a, a);
  end;
end;

ruleset c : Cluster; a : TagId; b : TagId do
  rule "issue, two sources"
    SOURCES = 2 & open[c] & a != b & legal[c][a] & legal[c][b]
  ==>
  begin
    Issue(c, false, a, 2, a, b);
  end;
end;

ruleset c : Cluster; d : TagId; a : TagId do
  rule "issue, dest and one source"
    open[c] & d != a & (free[d] | Behind(c, d)) & legal[c][a]
  ==>
  begin
    Issue(c, true, d, 1, a, a);
  end;
end;

ruleset c : Cluster; d : TagId; a : TagId; b : TagId do
  rule "issue, dest and two sources"
    SOURCES = 2 & open[c] & a != b & d != a & d != b & (free[d] | Behind(c, d)) &
    legal[c][a] & legal[c][b]
  ==>
  begin
    Issue(c, true, d, 2, a, b);
  end;
end;

ruleset t : TagId do
  rule "load"
    !load[LOAD_LEAD].live & free[t]
  ==>
  begin
    Reallocate(t);
    load[LOAD_LEAD].live := true;
    load[LOAD_LEAD].id   := t;
    Derive();
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

rule "clock"
  true
==>
var
  next_payload : array [Cluster] of Operation;
  next_read    : array [Cluster] of Operation;
  next_execute : array [Cluster] of Execute;
  next_result  : array [Cluster] of Tag;
  next_hold    : array [Cluster] of boolean;
  held         : Lanes;
  moved        : Lanes;
  next         : Operation;
  matched      : boolean;
  limited      : boolean;
begin
  -- one writer per entry
  for c : Cluster do
    for t : TagId do
      assert "two buses write one entry" BusCount(c, t) <= 1;
    end;
  end;

  -- E operands
  for c : Cluster do
    if execute[c].valid then
      for t : TagId do
        if execute[c].reads[t] & !EARLY_REUSE then
          assert "stale operand" OperandCurrent(c, t);
        end;
      end;
    end;
  end;

  -- stages
  for c : Cluster do
    if execute[c].valid & execute[c].dest.live then
      next_result[c] := execute[c].dest;
    else
      ClearTag(next_result[c]);
    end;

    -- the operation in R next cycle, its flags and the hold limit
    if hold[c] then
      next    := read[c];
      limited := read[c].holds + 1 = HOLD_LIMIT;
    else
      next    := payload[c];
      limited := false;
    end;
    matched      := Flagged(next);
    next_hold[c] := matched & !limited;
    if !EARLY_REUSE then
      assert "hold changed by the flags" matched = Interlocked(c, next);
      assert "hold reached the limit" !limited;
    end;
    cover "hold changed by the flags" !EARLY_REUSE | matched != Interlocked(c, next);
    cover "hold cut by the limit"     !EARLY_REUSE | (matched & limited);
    if REUSE_IN_R then
      assert "held by a younger operation" !next_hold[c] | HeldByOlder(c, next);
    end;
    cover "younger producer passed over"
      !REUSE_IN_R | (Interlocked(c, next) & !HeldByOlder(c, next));

    -- the scheduler predicts a hold from its issue record alone: the
    -- operation accepted at the last edge was speculative and the cluster
    -- did not hold
    if CHECK_TIMING & !OLD_CONTRACT then
      assert "hold not predicted"
        next_hold[c] = (!hold[c] & payload[c].valid & payload[c].delay = 0 & payload[c].spec);
    end;

    if hold[c] then
      assert "hold without an R operation" read[c].valid;
      assert "issue accepted while holding" !issue[c].valid;
      next_read[c] := next;
      HeldCycle(next_read[c]);
      next_payload[c] := payload[c];
      if payload[c].valid then
        if !OLD_CONTRACT & payload[c].delay < 2 then
          next_payload[c].delay := payload[c].delay + 1;
        end;
      end;
      ClearExecute(next_execute[c]);
    else
      if read[c].valid then
        Enter(c, read[c], next_execute[c]);
      else
        ClearExecute(next_execute[c]);
      end;
      next_read[c] := next;
      next_payload[c] := issue[c];
    end;
  end;

  -- register file copies
  for c : Cluster do
    for t : TagId do
      if BusCount(c, t) > 0 then
        copy[c][t] := true;
      end;
    end;
  end;

  -- holds and R operations leaving at this edge
  for c : Cluster do
    held[c]  := hold[c];
    moved[c] := read[c].valid & !hold[c];
  end;

  for c : Cluster do
    spine[c]   := result[c];
    result[c]  := next_result[c];
    execute[c] := next_execute[c];
    read[c]    := next_read[c];
    payload[c] := next_payload[c];
    hold[c]    := next_hold[c];
    ClearOperation(issue[c]);
  end;

  -- flags of the new P and R operations
  for c : Cluster do
    Follow(read[c], c, false, moved);
    Follow(payload[c], c, !held[c], moved);
  end;

  load_bus := load[0];
  for d : Lead do
    if d < LOAD_LEAD then
      load[d] := load[d + 1];
    end;
  end;
  ClearTag(load[LOAD_LEAD]);
  Derive();
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "every hold can end"
  forall c : Cluster do !hold[c] end;
