-- ============================================================================
-- scheduler_pipeline.m : cycle model of the scheduler counter and grant pipeline
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- One request port carries three flows. Sources 0 and 1 send to queue 0,
-- source 0 also sends to queue 1, and both queues belong to one slice.
-- Flows 0 and 2 share macro row 0 and flow 1 has row 1. The field is scaled
-- so that M_TOP stands for 255 and FULL for a count of 256. Flow 0 may pass
-- the full count, outside the ingress contract, up to FLOW0_MAX, the least
-- count at which a spill finds M_TOP. The other two stop at OTHER_MAX, where
-- M is 2. The spill queue has three entries, so that it takes the read port
-- ahead of refills at two, and an entry holds up to three spills of its flow
-- as in the block.
const
  SOURCES         : 2;
  QUEUES          : 2;
  FLOWS           : 3;
  ROWS            : 2;
  SLOTS           : 3;
  SLOT_CAP        : 2;
  THROTTLE        : 2;
  REFILL_DEPTH    : 2;
  SPILLS          : 3;
  JOIN_MAX        : 3;
  M_TOP           : 3;
  FULL            : M_TOP + 1;
  COUNT_MAX       : FULL + 2;
  QUEUED_MAX      : 2 * JOIN_MAX * (SPILLS - 1);
  FLOW0_MAX       : 7;
  OTHER_MAX       : 4;

  -- Progress checks: the longest run of cycles without a grant while some
  -- flow could take one, and without a grant to the watched flow while it
  -- could take one
  STALL_LIMIT     : 6;
  WAIT_LIMIT      : 7;
  WATCHED_FLOW    : 0;

  -- Grants left to a source below its threshold for its flows to count as
  -- able to take a grant. With 1, G2 can take the last one for another queue
  -- of the source in the very cycle in which G1 would pick the flow.
  THROTTLE_MARGIN : 2;

type
  source_t        : 0..SOURCES-1;
  source_choice_t : 0..SOURCES;
  queue_t         : 0..QUEUES-1;
  flow_t          : 0..FLOWS-1;
  row_t           : 0..ROWS-1;
  request_t       : 0..FLOWS;
  slot_t          : 0..SLOTS-1;
  slot_choice_t   : 0..SLOTS;
  local_t         : 0..3;
  m_t             : 0..M_TOP;
  overflow_t      : 0..2;
  count_t         : 0..COUNT_MAX+QUEUED_MAX+1;
  cap_t           : 0..SLOT_CAP;
  throttle_t      : 0..THROTTLE;
  depth_t         : 0..REFILL_DEPTH;
  spill_depth_t   : 0..SPILLS-1;
  spill_count_t   : 1..JOIN_MAX;
  sum_t           : 0..M_TOP+2;
  stall_t         : 0..STALL_LIMIT;
  wait_t          : 0..WAIT_LIMIT;

  op_kind_t       : enum { OP_SPILL, OP_SPILL_FIRST, OP_REFILL };

  -- Macro access in its write stage, with the data read a cycle earlier
  op_t : record
    valid  : boolean;
    kind   : op_kind_t;
    flow   : flow_t;
    spills : spill_count_t;
    drop   : boolean;
    data   : m_t;
  end;

  -- Spills of one flow that share a read. The flag records that one of
  -- them met a reference count at or above the full count.
  spill_entry_t : record
    flow   : flow_t;
    spills : spill_count_t;
    full   : boolean;
  end;

  spill_queue_t : record
    length : spill_depth_t;
    entry  : array [0..SPILLS-2] of spill_entry_t;
  end;

  refill_queue_t : record
    length : depth_t;
    entry  : array [0..REFILL_DEPTH-1] of flow_t;
  end;

  pick_t : record
    valid : boolean;
    flow  : flow_t;
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_RESERVED };

  -- Slice side of a slot
  slot_entry_t : record
    state : slot_state_t;
    queue : queue_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- Flow counts and counter macro
  local        : array [flow_t] of local_t;
  high         : array [row_t] of boolean;
  macro        : array [flow_t] of m_t;
  write_stage  : op_t;
  refill_queue : refill_queue_t;
  spill_queue  : spill_queue_t;

  -- Grant pipeline
  g1           : pick_t;
  queue_next   : queue_t;
  source_next  : array [queue_t] of source_t;
  slot_free    : array [slot_t] of boolean;
  slot_count   : array [queue_t] of cap_t;
  throttle     : array [source_t] of throttle_t;

  -- Slices, and the reference count of ungranted requests
  slots        : array [slot_t] of slot_entry_t;
  requests     : array [flow_t] of count_t;
  stall        : stall_t;
  wait         : wait_t;

-- ============================================================================
-- Flows
-- ============================================================================

function flow_source(flow : flow_t) : source_t;
begin
  if flow = 1 then
    return 1;
  end;
  return 0;
end;

function flow_queue(flow : flow_t) : queue_t;
begin
  if flow = 2 then
    return 1;
  end;
  return 0;
end;

function request_allowed(flow : flow_t) : boolean;
begin
  if flow = 0 then
    return requests[flow] < FLOW0_MAX;
  end;
  return requests[flow] < OTHER_MAX;
end;

function flow_row(flow : flow_t) : row_t;
begin
  if flow = 1 then
    return 1;
  end;
  return 0;
end;

function flow_used(source : source_t; queue : queue_t) : boolean;
begin
  return source = 0 | queue = 0;
end;

function flow_of(source : source_t; queue : queue_t) : flow_t;
begin
  if queue = 1 then
    return 2;
  end;
  return source;
end;

-- ============================================================================
-- Counter macro
-- ============================================================================

function refill_waiting(flow : flow_t) : boolean;
begin
  return exists i : 0..REFILL_DEPTH-1 do
    i < refill_queue.length & refill_queue.entry[i] = flow
  end;
end;

function refill_in_flight(flow : flow_t) : boolean;
begin
  return write_stage.valid
         & write_stage.kind = OP_REFILL
         & !write_stage.drop
         & write_stage.flow = flow;
end;

function refill_pending(flow : flow_t) : boolean;
begin
  return refill_waiting(flow) | refill_in_flight(flow);
end;

-- A spill of the flow that is read but not yet written
function spill_writing(flow : flow_t) : boolean;
begin
  return write_stage.valid
         & write_stage.kind != OP_REFILL
         & write_stage.flow = flow;
end;

function spill_queued(flow : flow_t) : boolean;
begin
  return exists i : 0..SPILLS-2 do
    i < spill_queue.length & spill_queue.entry[i].flow = flow
  end;
end;

function queued_spills(flow : flow_t) : 0..JOIN_MAX*(SPILLS-1);
var total : 0..JOIN_MAX*(SPILLS-1);
begin
  total := 0;
  for i : 0..SPILLS-2 do
    if i < spill_queue.length & spill_queue.entry[i].flow = flow then
      total := total + spill_queue.entry[i].spills;
    end;
  end;
  return total;
end;

-- A row whose flag is low reads as all zero
function field(flow : flow_t) : m_t;
begin
  if high[flow_row(flow)] then
    return macro[flow];
  end;
  return 0;
end;

function row_nonzero(row : row_t) : boolean;
begin
  for f : flow_t do
    if flow_row(f) = row then
      if macro[f] > 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Requests a spill discards, by M as read
function spill_overflows(data : m_t) : overflow_t;
begin
  if data <= M_TOP - 3 then
    return 0;
  end;
  if data < M_TOP then
    return 1;
  end;
  return 2;
end;

function spill_sum(data : m_t) : sum_t;
begin
  return data + 2 - spill_overflows(data);
end;

-- Entry of several spills, by the single-spill rule once per spill. A sum
-- above M_TOP is returned as it stands so that the write asserts on it.
function entry_sum(data : m_t; spills : spill_count_t) : sum_t;
var sum : sum_t;
begin
  sum := data;
  for i : spill_count_t do
    if i <= spills & sum <= M_TOP then
      sum := spill_sum(sum);
    end;
  end;
  return sum;
end;

function entry_overflows(data : m_t; spills : spill_count_t) : 0..2*JOIN_MAX;
var
  sum   : sum_t;
  total : 0..2*JOIN_MAX;
begin
  sum := data;
  total := 0;
  for i : spill_count_t do
    if i <= spills & sum <= M_TOP then
      total := total + spill_overflows(sum);
      sum := spill_sum(sum);
    end;
  end;
  return total;
end;

-- M as the flow will see it once a spill in the write stage has landed.
-- The scaled field applies the overflow rule to a first spill too, which
-- the 8-bit field never needs.
function settled_m(flow : flow_t) : sum_t;
begin
  if write_stage.valid & flow_row(write_stage.flow) = flow_row(flow) then
    if write_stage.kind = OP_SPILL_FIRST then
      if write_stage.flow = flow then
        return entry_sum(0, write_stage.spills);
      end;
      return 0;
    end;
    if write_stage.kind = OP_SPILL & write_stage.flow = flow then
      return entry_sum(write_stage.data, write_stage.spills);
    end;
  end;
  return field(flow);
end;

-- Queued spills count two requests each until their read
function flow_count(flow : flow_t) : 0..5+M_TOP+QUEUED_MAX;
begin
  return local[flow] + settled_m(flow) + 2 * queued_spills(flow);
end;

-- Overflows that the flow's queued entries will report, oldest first
function queued_overflows(flow : flow_t) : 0..2*JOIN_MAX*(SPILLS-1);
var
  m     : sum_t;
  total : 0..2*JOIN_MAX*(SPILLS-1);
begin
  m := settled_m(flow);
  total := 0;
  for i : 0..SPILLS-2 do
    if i < spill_queue.length & spill_queue.entry[i].flow = flow & m <= M_TOP then
      total := total + entry_overflows(m, spill_queue.entry[i].spills);
      m := entry_sum(m, spill_queue.entry[i].spills);
    end;
  end;
  return total;
end;

-- ============================================================================
-- Slots
-- ============================================================================

function free_count() : slot_choice_t;
var total : slot_choice_t;
begin
  total := 0;
  for x : slot_t do
    if slot_free[x] then
      total := total + 1;
    end;
  end;
  return total;
end;

function grantable(flow : flow_t; free_slots : slot_choice_t) : boolean;
begin
  return requests[flow] > 0
         & throttle[flow_source(flow)] + THROTTLE_MARGIN <= THROTTLE
         & slot_count[flow_queue(flow)] < SLOT_CAP
         & free_slots > 0;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for f : flow_t do
    local[f] := 0;
    requests[f] := 0;
  end;
  for r : row_t do
    high[r] := false;
  end;
  undefine macro;
  undefine write_stage;
  write_stage.valid := false;
  undefine refill_queue;
  refill_queue.length := 0;
  undefine spill_queue;
  spill_queue.length := 0;

  undefine g1;
  g1.valid := false;
  queue_next := 0;
  for q : queue_t do
    source_next[q] := q % SOURCES;
    slot_count[q] := 0;
  end;
  for s : source_t do
    throttle[s] := 0;
  end;
  for x : slot_t do
    slot_free[x] := true;
    undefine slots[x];
    slots[x].state := SLOT_FREE;
  end;
  stall := 0;
  wait := 0;
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

-- Inputs of a cycle are at most one request and at most one slot free or
-- cell arrival. A free may name any reserved slot and an arrival any source
-- with a grant outstanding, because the scheduler does not tie the two
-- together. A free and an arrival in one cycle touch disjoint counts, so they
-- are taken in separate cycles to halve the rules.
-- A grant that leaves L at 1 may post a refill while the refill queue is
-- less than half full. The block posts it below a fixed fill, so early is a
-- free choice here and every such rule is covered.
ruleset request : request_t; freed : slot_choice_t; arrived : source_choice_t; early : boolean do

  rule "cycle"
    (request = FLOWS | request_allowed(request))
    & (!early | refill_queue.length = 0 | 2 * refill_queue.length < REFILL_DEPTH)
    & (freed = SLOTS | slots[freed].state = SLOT_RESERVED)
    & (arrived = SOURCES | throttle[arrived] > 0)
    & (freed = SLOTS | arrived = SOURCES)
  ==>
  var
    take          : boolean;
    take_flow     : flow_t;
    take_slot     : slot_t;
    found         : boolean;
    grant         : boolean;
    post          : boolean;
    free_slots    : slot_choice_t;
    flow_ok       : array [flow_t] of boolean;
    queue_ok      : array [queue_t] of boolean;
    pick          : pick_t;
    pick_queue    : queue_t;
    pick_source   : source_t;
    candidate     : queue_t;
    source        : source_t;
    any_grantable : boolean;
    waiting       : array [flow_t] of boolean;
    cancel        : boolean;
    spill         : boolean;
    spill_full    : boolean;
    after_grant   : local_t;
    wrote         : boolean;
    write_flow    : flow_t;
    write_row     : row_t;
    sum           : sum_t;
    overflows     : 0..2*JOIN_MAX;
    write_refill  : boolean;
    refill_amount : local_t;
    issue         : op_t;
    head          : spill_entry_t;
    spill_first   : boolean;
    next_queue    : refill_queue_t;
    keep          : 0..REFILL_DEPTH;
    next_spills   : spill_queue_t;
    joined        : boolean;
  begin

    -- G2 inputs

    take := g1.valid;
    found := false;
    post := false;
    if take then
      take_flow := g1.flow;
      for x : slot_t do
        if !found & slot_free[x] then
          found := true;
          take_slot := x;
        end;
      end;
      assert found "G2 finds no free slot";
      post := found
              & (local[take_flow] = 1 | (local[take_flow] = 2 & early))
              & (field(take_flow) > 0 | spill_writing(take_flow) | spill_queued(take_flow))
              & !refill_pending(take_flow);
      cover "grant posts an early refill" post & local[take_flow] = 2;
    end;
    grant := take & found;

    -- G1 pick

    free_slots := free_count();
    for f : flow_t do
      source := flow_source(f);
      flow_ok[f] := local[f] >= 1
                    & !(take & take_flow = f)
                    & throttle[source] < THROTTLE
                    & !(take & flow_source(take_flow) = source & throttle[source] + 1 >= THROTTLE)
                    & refill_queue.length + (post ? 1 : 0) < REFILL_DEPTH;
    end;
    for q : queue_t do
      queue_ok[q] := slot_count[q] < SLOT_CAP
                     & !(take & flow_queue(take_flow) = q & slot_count[q] + 1 >= SLOT_CAP)
                     & free_slots > 0
                     & !(take & free_slots = 1)
                     & exists s : source_t do flow_used(s, q) & flow_ok[flow_of(s, q)] end;
    end;

    undefine pick;
    pick.valid := false;
    for offset : queue_t do
      candidate := (queue_next + offset) % QUEUES;
      if !pick.valid & queue_ok[candidate] then
        pick_queue := candidate;
        for step : source_t do
          source := (source_next[candidate] + step) % SOURCES;
          if !pick.valid & flow_used(source, candidate) & flow_ok[flow_of(source, candidate)] then
            pick.valid := true;
            pick.flow := flow_of(source, candidate);
            pick_source := source;
          end;
        end;
      end;
    end;

    -- Progress reference

    for f : flow_t do
      waiting[f] := grantable(f, free_slots);
    end;
    any_grantable := exists f : flow_t do waiting[f] end;

    -- G2 grant

    if grant then
      assert local[take_flow] >= 1 "grant to a flow with L = 0";
      assert requests[take_flow] >= 1 "grant to a flow with no request";
      assert slots[take_slot].state = SLOT_FREE "slot granted while reserved";

      slot_free[take_slot] := false;
      slots[take_slot].state := SLOT_RESERVED;
      slots[take_slot].queue := flow_queue(take_flow);
      assert slot_count[flow_queue(take_flow)] < SLOT_CAP "queue above its slot cap";
      assert throttle[flow_source(take_flow)] < THROTTLE "source above its throttle";
      slot_count[flow_queue(take_flow)] := slot_count[flow_queue(take_flow)] + 1;
      throttle[flow_source(take_flow)] := throttle[flow_source(take_flow)] + 1;

      local[take_flow] := local[take_flow] - 1;
      requests[take_flow] := requests[take_flow] - 1;
    end;

    -- Request after the grant

    cancel := false;
    spill := false;
    spill_full := false;
    if request != FLOWS then
      requests[request] := requests[request] + 1;
      after_grant := local[request];
      if after_grant < 3 then
        local[request] := after_grant + 1;
        cancel := true;
        cover "request cancels a waiting refill" refill_waiting(request);
        cover "request drops a refill in its write stage" refill_in_flight(request);
        if write_stage.valid & write_stage.kind = OP_REFILL & write_stage.flow = request then
          write_stage.drop := true;
        end;
        if post & take_flow = request then
          post := false;
          cover "request cancels the refill that G2 posts" true;
        end;
      else
        assert !refill_pending(request) "spill meets a refill of its flow";
        spill := true;
        spill_full := requests[request] - 1 >= FULL;
        local[request] := 2;
      end;
    end;

    -- Macro write stage

    -- The write lands before the read of the same cycle. This stands for the
    -- whole-row forwarding from the write stage, so a read sees the row and
    -- its flag as written.
    wrote := false;
    write_refill := false;
    if write_stage.valid then
      write_flow := write_stage.flow;
      write_row := flow_row(write_flow);
      switch write_stage.kind
      case OP_SPILL:
        sum := entry_sum(write_stage.data, write_stage.spills);
        assert sum <= M_TOP "M never wraps";
        macro[write_flow] := sum;
        high[write_row] := row_nonzero(write_row);
        wrote := true;
        cover "entry of two spills written" write_stage.spills = 2;
      case OP_SPILL_FIRST:
        sum := entry_sum(0, write_stage.spills);
        assert sum <= M_TOP "M never wraps";
        for f : flow_t do
          if flow_row(f) = write_row then
            macro[f] := (f = write_flow) ? sum : 0;
          end;
        end;
        high[write_row] := row_nonzero(write_row);
        wrote := true;
      case OP_REFILL:
        if !write_stage.drop then
          if write_stage.data < 2 then
            refill_amount := write_stage.data;
          else
            refill_amount := 2;
          end;
          assert refill_amount > 0 "refill finds its field empty";
          cover "refill finds M = 1" refill_amount = 1;
          if refill_amount > 0 then
            assert high[write_row] "refill of a row with H low";
            assert local[write_flow] + refill_amount <= 3 "refill raises L above 3";
            assert local[write_flow] <= 1 "refill finds L above 1";
            cover "early refill writes into L = 1" local[write_flow] = 1;
            local[write_flow] := local[write_flow] + refill_amount;
            macro[write_flow] := write_stage.data - refill_amount;
            high[write_row] := row_nonzero(write_row);
            cover "refill clears the flag" !high[write_row];
            cover "refill leaves the flag high for the other flow" high[write_row] & macro[write_flow] = 0;
            wrote := true;
            write_refill := true;
          end;
        end;
      end;
    end;

    -- Macro read

    -- The spill head yields to a live refill head unless the spill queue is
    -- at its limit or holds a spill of the refill's flow, which the refill
    -- would otherwise miss.
    spill_first := spill_queue.length > 0
                   & (spill_queue.length >= SPILLS - 1
                      | refill_queue.length = 0
                      | spill_queued(refill_queue.entry[0]));
    cover "refill head waits for a queued spill of its flow"
      refill_queue.length > 0 & spill_queued(refill_queue.entry[0]);

    undefine issue;
    issue.valid := false;
    if spill_first then
      head := spill_queue.entry[0];
      issue.valid := true;
      issue.flow := head.flow;
      issue.spills := head.spills;
      issue.drop := false;
      if high[flow_row(head.flow)] then
        issue.kind := OP_SPILL;
        issue.data := macro[head.flow];
        overflows := entry_overflows(issue.data, head.spills);
        cover "spill finds M at 253" issue.data = M_TOP - 2;
        cover "spill finds M at 254" issue.data = M_TOP - 1;
        cover "spill finds M at 255" issue.data = M_TOP;
      else
        issue.kind := OP_SPILL_FIRST;
        overflows := entry_overflows(0, head.spills);
      end;
      if overflows > 0 then
        assert head.full "request discarded below the full count";
        requests[head.flow] := requests[head.flow] - overflows;
      end;
    elsif refill_queue.length > 0 then
      issue.valid := true;
      issue.kind := OP_REFILL;
      issue.flow := refill_queue.entry[0];
      issue.drop := cancel & request = issue.flow;
      issue.data := field(issue.flow);
      assert high[flow_row(issue.flow)] "refill reads a row with H low";
      cover "refill issues while a spill waits" spill_queue.length > 0;
    end;

    -- Forwarding serves a read right behind a spill of its own flow. One
    -- right behind a refill of its own flow would have passed a queued spill.
    assert !(issue.valid & write_refill & write_flow = issue.flow) "read meets a refill write of its own flow";
    cover "read meets a spill write of its own flow"
      issue.valid & wrote & !write_refill & write_flow = issue.flow;
    cover "read meets a write of the other flow of its row"
      issue.valid & wrote & write_flow != issue.flow & write_row = flow_row(issue.flow);
    cover "request drops a refill at its read" issue.valid & issue.drop;
    write_stage := issue;

    -- Spill queue update

    undefine next_spills;
    next_spills.length := 0;
    for i : 0..SPILLS-2 do
      if i < spill_queue.length & !(i = 0 & spill_first) then
        next_spills.entry[next_spills.length] := spill_queue.entry[i];
        next_spills.length := next_spills.length + 1;
      end;
    end;
    if spill then
      joined := false;
      for i : 0..SPILLS-2 do
        if !joined & i < next_spills.length
           & next_spills.entry[i].flow = request & next_spills.entry[i].spills < JOIN_MAX then
          joined := true;
          next_spills.entry[i].spills := next_spills.entry[i].spills + 1;
          next_spills.entry[i].full := next_spills.entry[i].full | spill_full;
        end;
      end;
      cover "spill joins an entry of its flow" joined;
      if !joined then
        assert next_spills.length < SPILLS - 1 "spill queue above its limit";
        next_spills.entry[next_spills.length].flow := request;
        next_spills.entry[next_spills.length].spills := 1;
        next_spills.entry[next_spills.length].full := spill_full;
        next_spills.length := next_spills.length + 1;
      end;
    end;
    cover "spill queue at its limit" next_spills.length = SPILLS - 1;
    spill_queue := next_spills;

    -- Refill queue update

    undefine next_queue;
    next_queue.length := 0;
    for i : 0..REFILL_DEPTH-1 do
      if i < refill_queue.length then
        keep := next_queue.length;
        if !(i = 0 & issue.valid & issue.kind = OP_REFILL)
           & !(cancel & refill_queue.entry[i] = request) then
          next_queue.entry[keep] := refill_queue.entry[i];
          next_queue.length := keep + 1;
        end;
      end;
    end;
    if post then
      assert next_queue.length < REFILL_DEPTH "posted refill finds the queue full";
      next_queue.entry[next_queue.length] := take_flow;
      next_queue.length := next_queue.length + 1;
    end;
    cover "refill queue full" next_queue.length = REFILL_DEPTH;
    refill_queue := next_queue;

    -- Slot free and cell arrival

    if freed != SLOTS then
      assert !slot_free[freed] "free of a free slot";
      slot_free[freed] := true;
      slot_count[slots[freed].queue] := slot_count[slots[freed].queue] - 1;
      undefine slots[freed];
      slots[freed].state := SLOT_FREE;
    end;
    if arrived != SOURCES then
      throttle[arrived] := throttle[arrived] - 1;
    end;

    -- G1 register and pointers

    g1 := pick;
    if pick.valid then
      queue_next := (pick_queue + 1) % QUEUES;
      source_next[pick_queue] := (pick_source + 1) % SOURCES;
    end;

    -- Progress counters

    if grant | !any_grantable then
      stall := 0;
    else
      assert stall + 1 < STALL_LIMIT "no grant while a flow could be granted";
      stall := stall + 1;
    end;
    if (grant & take_flow = WATCHED_FLOW) | !waiting[WATCHED_FLOW] then
      wait := 0;
    else
      assert wait + 1 < WAIT_LIMIT "watched flow passed over while it could be granted";
      wait := wait + 1;
    end;
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "count equals ungranted requests"
  forall f : flow_t do flow_count(f) = requests[f] end;

invariant "count within the largest after a violation"
  forall f : flow_t do requests[f] - queued_overflows(f) <= COUNT_MAX end;

invariant "posted refill never lost"
  forall f : flow_t do
    (local[f] = 0 & (field(f) > 0 | spill_writing(f) | spill_queued(f))) -> refill_pending(f)
  end;

invariant "refill queue holds one entry per flow"
  forall i : 0..REFILL_DEPTH-1 do
    forall j : 0..REFILL_DEPTH-1 do
      (i < refill_queue.length & j < refill_queue.length & i != j)
      -> refill_queue.entry[i] != refill_queue.entry[j]
    end
  end;

invariant "slot bits match the slices"
  forall x : slot_t do slot_free[x] = (slots[x].state = SLOT_FREE) end;
