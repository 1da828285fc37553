-- ============================================================================
-- vlsu_pipeline.m : cycle model of the top's scoreboard pipeline
-- ============================================================================

const
  -- Size
  SLICES          : 2;
  SLICE_LANES     : 1;
  LANES           : SLICES * SLICE_LANES;
  BANKS           : 2;
  REPLAY_DEPTH    : 0;

  -- Register stages at the real delays
  ADDRESS_STAGES  : 3;
  ROUTE_STAGES    : 5;
  RELEASE_STAGES  : 5;

  -- Accepting edge to release for a conflict-free access
  HOLD            : ADDRESS_STAGES + RELEASE_STAGES + 3;
  Q               : HOLD + 1 + REPLAY_DEPTH;
  KINDS           : 9;

  -- Idle edges after which everything must have drained
  DRAIN_EDGES     : HOLD + Q * LANES;

  -- Stimulus
  STREAM_ONLY     : false;
  RESET_INPUT     : true;

type
  slice_t   : 0..SLICES-1;
  local_t   : 0..SLICE_LANES-1;
  lane_t    : 0..LANES-1;
  bank_t    : 0..BANKS-1;
  index_t   : 0..Q-1;
  count_t   : 0..Q;
  address_i : 0..ADDRESS_STAGES-1;
  route_i   : 0..ROUTE_STAGES-1;
  release_i : 0..RELEASE_STAGES-1;
  kind_t    : 0..KINDS-1;
  offer_t   : enum { NONE, ACCESS, CONFIG };

  -- Address pipeline stage in the slices
  address_t : record
    valid  : boolean;
    config : boolean;
  end;

  -- Grant register and route pipeline
  grant_t : record
    valid : boolean;
    last  : boolean;
    lanes : array [lane_t] of boolean;
    tag   : index_t;
  end;

  -- Scoreboard head access
  head_t : record
    valid    : boolean;
    tag      : index_t;
    perf     : array [lane_t] of boolean;
    pending  : array [lane_t] of boolean;
    bank     : array [lane_t] of bank_t;
    conflict : array [lane_t] of array [lane_t] of boolean;
  end;

  -- Lane queues of one slice, with one shared write pointer and head
  queue_t : record
    write_ptr : index_t;
    head_ptr  : index_t;
    count     : count_t;
    perf      : array [index_t] of array [local_t] of boolean;
    launched  : array [local_t] of boolean;
  end;

var
  -- Reset distribution
  sync_first   : boolean;
  sync_out     : boolean;
  stage_run    : boolean;

  -- Top
  req_ready    : boolean;
  credits      : count_t;
  score_tags   : array [index_t] of index_t;
  score_count  : count_t;
  head         : head_t;
  grant        : grant_t;
  release      : array [release_i] of boolean;

  -- Slices and center
  address      : array [address_i] of address_t;
  bank_valid   : boolean;
  bank_tag     : index_t;
  queues       : array [slice_t] of queue_t;
  route        : array [route_i] of grant_t;

  -- Stimulus
  conflict_free : boolean;
  idle_edges    : 0..DRAIN_EDGES;

  -- Copy of head_loads() for the rule guards, which run once per kind
  head_free     : boolean;

-- ============================================================================
-- Access content
-- ============================================================================

-- Lane class 0 is not performed, class 1 + b is performed on bank b.
function lane_class(kind : kind_t; lane : lane_t) : 0..BANKS;
var
  value : kind_t;
begin
  value := kind;
  for l : lane_t do
    if l < lane then
      value := value / (BANKS + 1);
    end;
  end;
  return value % (BANKS + 1);
end;

function kind_conflicts(kind : kind_t) : boolean;
begin
  for i : lane_t do
    for j : lane_t do
      if j < i & lane_class(kind, i) != 0 & lane_class(kind, i) = lane_class(kind, j) then
        return true;
      end;
    end;
  end;
  return false;
end;

function kind_count() : 0..1000000;
var
  count : 0..1000000;
begin
  count := 1;
  for l : lane_t do
    count := count * (BANKS + 1);
  end;
  return count;
end;

function slice_of(lane : lane_t) : slice_t;
begin
  return lane / SLICE_LANES;
end;

function local_of(lane : lane_t) : local_t;
begin
  return lane % SLICE_LANES;
end;

-- ============================================================================
-- Scoreboard
-- ============================================================================

function grant_of(h : head_t) : grant_t;
var
  g       : grant_t;
  blocked : boolean;
  empty   : boolean;
begin
  undefine g;
  if !h.valid then
    g.valid := false;
    return g;
  end;

  g.valid := true;
  g.tag   := h.tag;
  empty   := true;
  for i : lane_t do
    blocked := false;
    for j : lane_t do
      if j < i then
        if h.pending[j] & h.conflict[i][j] then
          blocked := true;
        end;
      end;
    end;
    g.lanes[i] := h.pending[i] & !blocked;
    if h.pending[i] & !g.lanes[i] then
      empty := false;
    end;
  end;
  g.last := empty;
  return g;
end;

-- The head takes a new access when it is idle or issues its last grant.
function head_loads() : boolean;
var
  g : grant_t;
begin
  if !stage_run then
    return false;
  end;
  g := grant_of(head);
  return (!head.valid | g.last) & (score_count > 0 | bank_valid);
end;

function head_with(tag : index_t; kind : kind_t) : head_t;
var
  h : head_t;
begin
  undefine h;
  h.valid := true;
  h.tag   := tag;
  for i : lane_t do
    h.perf[i]    := lane_class(kind, i) != 0;
    h.pending[i] := h.perf[i];
    if h.perf[i] then
      h.bank[i] := lane_class(kind, i) - 1;
    end;
    for j : lane_t do
      if j < i then
        h.conflict[i][j] := h.perf[i] & h.perf[j] & lane_class(kind, i) = lane_class(kind, j);
      end;
    end;
  end;
  return h;
end;

-- ============================================================================
-- Reset values
-- ============================================================================

procedure reset_stages();
begin
  credits := 0;
  undefine score_tags;
  score_count := 0;
  undefine head;
  head.valid := false;
  undefine grant;
  grant.valid := false;
  for k : release_i do
    release[k] := false;
  end;
  for k : address_i do
    undefine address[k];
    address[k].valid := false;
  end;
  bank_valid := false;
  undefine bank_tag;
  for s : slice_t do
    undefine queues[s];
    queues[s].write_ptr := 0;
    queues[s].head_ptr  := 0;
    queues[s].count     := 0;
    for j : local_t do
      queues[s].launched[j] := false;
    end;
  end;
  for k : route_i do
    undefine route[k];
    route[k].valid := false;
  end;
end;

ruleset mode : boolean do
  startstate "after reset"
  begin
    assert KINDS = kind_count() "KINDS must be (BANKS + 1) ^ LANES";
    reset_stages();
    sync_first    := true;
    sync_out      := true;
    stage_run     := true;
    req_ready     := true;
    conflict_free := mode | STREAM_ONLY;
    head_free     := false;
    idle_edges    := 0;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- The content of an access is chosen when it reaches the scoreboard head,
-- because nothing before the head reads it.
ruleset offer : offer_t; reset_pin : boolean; kind : kind_t do
  rule "edge"
    (reset_pin | RESET_INPUT)
    & (kind = 0 | head_free)
    & !(conflict_free & head_free & kind_conflicts(kind))
  ==>
  var
    accept       : boolean;
    accept_entry : boolean;
    loads        : boolean;
    issued       : grant_t;
    launch       : grant_t;
    advance      : boolean;
    freed        : boolean;
    write_entry  : boolean;
    written      : index_t;
    next_credits : 0..Q+1;
    tag          : index_t;
  begin
    accept := offer != NONE & req_ready;
    if offer != NONE then
      idle_edges := 0;
    elsif idle_edges < DRAIN_EDGES then
      idle_edges := idle_edges + 1;
    end;

    -- Reset distribution
    if !stage_run then
      assert !accept "transfer accepted while the stages are in reset";
      reset_stages();
      req_ready  := false;
      stage_run  := sync_out;
      sync_out   := sync_first;
      sync_first := reset_pin;
      head_free  := false;
      return;
    end;

    accept_entry := accept & offer = ACCESS;
    loads        := head_free;
    issued       := grant_of(head);
    launch       := route[ROUTE_STAGES - 1];
    advance      := launch.valid & launch.last;
    freed        := release[RELEASE_STAGES - 1];
    write_entry  := address[ADDRESS_STAGES - 1].valid & !address[ADDRESS_STAGES - 1].config;
    written      := queues[0].write_ptr;

    -- Grant rules
    if issued.valid then
      for i : lane_t do
        if issued.lanes[i] then
          assert head.pending[i] "grant to a lane that is not pending";
          for k : lane_t do
            if k != i & issued.lanes[k] then
              assert head.bank[k] != head.bank[i] "two lanes of one grant on one bank";
            end;
            if k > i & head.perf[k] then
              assert head.bank[k] != head.bank[i] | head.pending[k]
                "lanes on one bank granted out of lane order";
            end;
          end;
        end;
      end;
    end;

    -- Launch and head advance
    if launch.valid then
      for s : slice_t do
        assert queues[s].count > 0 "launch from an empty lane queue";
        assert queues[s].head_ptr = launch.tag "launch does not match the lane queue head";
      end;
      for i : lane_t do
        if launch.lanes[i] then
          assert queues[slice_of(i)].perf[launch.tag][local_of(i)]
            "launch of a lane that is not performed";
          assert !queues[slice_of(i)].launched[local_of(i)] "lane launched twice";
          queues[slice_of(i)].launched[local_of(i)] := true;
        end;
      end;
    end;
    if advance then
      for s : slice_t do
        for j : local_t do
          assert queues[s].launched[j] = queues[s].perf[launch.tag][j] "performed lane not launched";
          queues[s].launched[j] := false;
        end;
        undefine queues[s].perf[launch.tag];
        queues[s].head_ptr := (queues[s].head_ptr + 1) % Q;
      end;
    end;
    if RELEASE_STAGES = ROUTE_STAGES then
      assert freed = advance "credit release apart from the head advance";
    end;

    -- Lane queue write
    for s : slice_t do
      if write_entry then
        assert queues[s].count < Q "lane queue write while full";
        queues[s].write_ptr := (queues[s].write_ptr + 1) % Q;
      end;
      assert !advance | queues[s].count > 0 "lane queue underflow";
      queues[s].count := queues[s].count + (write_entry ? 1 : 0) - (advance ? 1 : 0);
    end;

    -- Scoreboard queue and head
    if loads then
      if score_count > 0 then
        tag := score_tags[0];
        for k : index_t do
          if k + 1 < score_count then
            score_tags[k] := score_tags[k + 1];
          end;
        end;
        score_count := score_count - 1;
        undefine score_tags[score_count];
        if bank_valid then
          score_tags[score_count] := bank_tag;
          score_count             := score_count + 1;
        end;
      else
        tag := bank_tag;
      end;
      head := head_with(tag, kind);
      for i : lane_t do
        queues[slice_of(i)].perf[tag][local_of(i)] := head.perf[i];
      end;
    else
      if issued.valid then
        for i : lane_t do
          if issued.lanes[i] then
            head.pending[i] := false;
          end;
        end;
        if issued.last then
          undefine head;
          head.valid := false;
        end;
      end;
      if bank_valid then
        assert score_count < Q "scoreboard queue overflow";
        score_tags[score_count] := bank_tag;
        score_count             := score_count + 1;
      end;
    end;

    -- Bank numbers from the slices
    bank_valid := write_entry;
    undefine bank_tag;
    if write_entry then
      bank_tag := written;
    end;

    -- Grant register, route and release pipelines
    for k : route_i do
      if k > 0 then
        route[ROUTE_STAGES - k] := route[ROUTE_STAGES - k - 1];
      end;
    end;
    route[0] := grant;
    for k : release_i do
      if k > 0 then
        release[RELEASE_STAGES - k] := release[RELEASE_STAGES - k - 1];
      end;
    end;
    release[0] := grant.valid & grant.last;
    grant      := issued;

    -- Address pipeline
    for k : address_i do
      if k > 0 then
        address[ADDRESS_STAGES - k] := address[ADDRESS_STAGES - k - 1];
      end;
    end;
    undefine address[0];
    address[0].valid := accept;
    if accept then
      address[0].config := offer = CONFIG;
    end;

    -- Credits and ready
    assert !freed | credits > 0 "credit release without a credit";
    next_credits := credits + (accept_entry ? 1 : 0) - (freed ? 1 : 0);
    assert next_credits <= Q "credits above Q";
    credits := next_credits;
    if conflict_free & sync_out then
      assert credits < Q "conflict-free stream drops req_ready";
    end;
    req_ready := sync_out & credits < Q;

    stage_run  := sync_out;
    sync_out   := sync_first;
    sync_first := reset_pin;
    head_free  := head_loads();
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "slices share one write pointer and head"
  forall s : slice_t do
    queues[s].write_ptr = queues[0].write_ptr
    & queues[s].head_ptr = queues[0].head_ptr
    & queues[s].count = queues[0].count
  end;

invariant "lane queue count matches its pointers"
  (queues[0].head_ptr + queues[0].count) % Q = queues[0].write_ptr;

invariant "scoreboard queue below Q"
  score_count < Q;

invariant "req_ready low while the stages are in reset"
  !stage_run -> !req_ready;

-- Drain within a bound, which also rules out deadlock
invariant "drained after idle edges"
  idle_edges = DRAIN_EDGES
  -> (credits = 0 & !head.valid & !grant.valid & score_count = 0 & !bank_valid
      & queues[0].count = 0 & forall k : route_i do !route[k].valid end);

cover "stream at its conflict-free occupancy"
  conflict_free & credits = HOLD;

-- Conflicts never occur in a stream-only run.
cover "full queue with a conflict at the head"
  STREAM_ONLY
  | (credits = Q & head.valid & exists i : lane_t do
       exists k : lane_t do k < i & head.pending[i] & head.pending[k] & head.conflict[i][k] end
     end);

-- Two lanes replay for at most two cycles, which is too short to fill the
-- lane queue.
cover "lane queue full"
  STREAM_ONLY | LANES < 3 | queues[0].count = Q;
