-- ============================================================================
-- vlsu_messages.m : message model of credits, replay and ordering
-- ============================================================================

const
  LANES       : 2;
  BANKS       : 2;
  WORDS       : 2;
  Q           : 2;
  SPINE_DEPTH : 2;
  TAGS        : 4;
  EXPECTED    : 4;
  REQUESTS    : 3;

type
  lane_t   : 0..LANES-1;
  bank_t   : 0..BANKS-1;
  word_t   : 0..WORDS-1;
  offset_t : 0..BANKS*WORDS-1;
  cell_t   : 0..BANKS*WORDS-1;
  value_t  : 0..2*TAGS;
  data_t   : 1..2*TAGS;
  tag_t    : 0..TAGS-1;
  credit_t : 0..Q;
  slot_t   : 0..Q-1;
  spine_i  : 0..SPINE_DEPTH-1;
  spine_n  : 0..SPINE_DEPTH;
  expect_i : 0..EXPECTED-1;
  expect_n : 0..EXPECTED;
  opcode_t : enum { LOAD, STORE, CONFIG };

  -- Lane address: masked, outside the window, or an offset in it
  address_t : enum { MASKED, OUTSIDE, OFFSET0, OFFSET1, OFFSET2, OFFSET3 };

  -- Request on the channel and spine
  request_t : record
    opcode  : opcode_t;
    tag     : tag_t;
    address : array [lane_t] of address_t;
    skew    : boolean;
  end;

  -- Lane queue entry, one per access
  entry_t : record
    tag   : tag_t;
    store : boolean;
    perf  : array [lane_t] of boolean;
    fault : array [lane_t] of boolean;
    word  : array [lane_t] of word_t;
    data  : array [lane_t] of data_t;
    bank  : array [lane_t] of bank_t;
  end;

  -- Bank numbers to the scoreboard
  bank_msg_t : record
    tag  : tag_t;
    load : boolean;
    perf : array [lane_t] of boolean;
    bank : array [lane_t] of bank_t;
  end;

  -- Scoreboard head
  head_t : record
    tag      : tag_t;
    load     : boolean;
    pending  : array [lane_t] of boolean;
    conflict : array [lane_t] of array [lane_t] of boolean;
    bank     : array [lane_t] of bank_t;
  end;

  -- Grant through the center
  grant_t : record
    tag   : tag_t;
    load  : boolean;
    last  : boolean;
    lanes : array [lane_t] of boolean;
    bank  : array [lane_t] of bank_t;
  end;

  -- Forward network toward the banks
  forward_t : record
    tag   : tag_t;
    load  : boolean;
    last  : boolean;
    write : boolean;
    valid : array [lane_t] of boolean;
    bank  : array [lane_t] of bank_t;
    word  : array [lane_t] of word_t;
    data  : array [lane_t] of data_t;
    perf  : array [lane_t] of boolean;
    fault : array [lane_t] of boolean;
  end;

  -- Load response
  response_t : record
    tag   : tag_t;
    data  : array [lane_t] of value_t;
    fault : array [lane_t] of boolean;
  end;

var
  -- Top
  credits        : credit_t;
  next_tag       : tag_t;
  score_queue    : array [slot_t] of bank_msg_t;
  score_count    : credit_t;
  head_valid     : boolean;
  head           : head_t;

  -- Slice
  spine          : array [spine_i] of request_t;
  spine_count    : spine_n;
  config_skew    : boolean;
  entries        : array [slot_t] of entry_t;
  entry_count    : credit_t;
  launched       : array [lane_t] of boolean;
  collect        : array [lane_t] of value_t;
  collect_valid  : array [lane_t] of boolean;

  -- Center, network and banks
  grant_valid    : boolean;
  grant          : grant_t;
  forward_valid  : boolean;
  forward        : forward_t;
  memory         : array [cell_t] of value_t;

  -- Reference model
  ref_memory     : array [cell_t] of value_t;
  ref_skew       : boolean;
  expected       : array [expect_i] of response_t;
  expected_count : expect_n;
  reset_left     : boolean;
  requests_left  : 0..REQUESTS;

-- ============================================================================
-- Address mapping
-- ============================================================================

function offset_of(address : address_t) : offset_t;
begin
  switch address
    case OFFSET0: return 0;
    case OFFSET1: return 1;
    case OFFSET2: return 2;
  else
    return 3;
  end;
end;

function word_of(address : address_t) : word_t;
begin
  return offset_of(address) / BANKS;
end;

-- Skew adds the word bit to the bank bit, as S does with its rows.
function bank_of(address : address_t; skew : boolean) : bank_t;
var
  low : bank_t;
begin
  low := offset_of(address) % BANKS;
  if skew & word_of(address) = 1 then
    return (low + 1) % BANKS;
  end;
  return low;
end;

function cell_of(bank : bank_t; word : word_t) : cell_t;
begin
  return bank * WORDS + word;
end;

function performed(address : address_t) : boolean;
begin
  return address != MASKED & address != OUTSIDE;
end;

function tag_after(tag : tag_t; steps : 0..TAGS) : tag_t;
begin
  return (tag + steps) % TAGS;
end;

-- Store data names the access and lane, so any stale or misordered word
-- shows up in a later load.
function store_data(tag : tag_t; lane : lane_t) : data_t;
begin
  return 2 * tag + lane + 1;
end;

-- ============================================================================
-- Reference checks
-- ============================================================================

-- A word may differ from the reference only while an accepted store that
-- targets it has not reached its bank.
function store_pending(cell : cell_t) : boolean;
var
  skew : boolean;
begin
  skew := config_skew;
  for i : spine_i do
    if i < spine_count then
      if spine[i].opcode = CONFIG then
        skew := spine[i].skew;
      elsif spine[i].opcode = STORE then
        for l : lane_t do
          if performed(spine[i].address[l]) then
            if cell_of(bank_of(spine[i].address[l], skew), word_of(spine[i].address[l])) = cell then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;

  for i : slot_t do
    if i < entry_count & entries[i].store then
      for l : lane_t do
        if entries[i].perf[l] & !(i = 0 & launched[l]) then
          if cell_of(entries[i].bank[l], entries[i].word[l]) = cell then
            return true;
          end;
        end;
      end;
    end;
  end;

  if forward_valid & forward.write then
    for l : lane_t do
      if forward.valid[l] & cell_of(forward.bank[l], forward.word[l]) = cell then
        return true;
      end;
    end;
  end;
  return false;
end;

function spine_accesses() : spine_n;
var
  count : spine_n;
begin
  count := 0;
  for i : spine_i do
    if i < spine_count & spine[i].opcode != CONFIG then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Tags of held accesses run without a gap up to the next tag.
function tags_in_order() : boolean;
var
  tag : tag_t;
begin
  tag := (next_tag + TAGS - credits) % TAGS;
  for i : slot_t do
    if i < entry_count then
      if entries[i].tag != tag then
        return false;
      end;
      tag := tag_after(tag, 1);
    end;
  end;
  for i : spine_i do
    if i < spine_count & spine[i].opcode != CONFIG then
      if spine[i].tag != tag then
        return false;
      end;
      tag := tag_after(tag, 1);
    end;
  end;
  return tag = next_tag;
end;

-- ============================================================================
-- Scoreboard head
-- ============================================================================

procedure load_head(message : bank_msg_t);
begin
  undefine head;
  head.tag  := message.tag;
  head.load := message.load;
  for i : lane_t do
    head.pending[i] := message.perf[i];
    if message.perf[i] then
      head.bank[i] := message.bank[i];
    end;
    for j : lane_t do
      if j < i then
        head.conflict[i][j] := message.perf[i] & message.perf[j]
                               & message.bank[i] = message.bank[j];
      end;
    end;
  end;
  head_valid := true;
end;

procedure pop_score_queue();
begin
  for i : slot_t do
    if i + 1 < score_count then
      score_queue[i] := score_queue[i + 1];
    end;
  end;
  score_count := score_count - 1;
  undefine score_queue[score_count];
end;

-- ============================================================================
-- Start state and reset
-- ============================================================================

procedure drop_all();
begin
  credits  := 0;
  next_tag := 0;
  undefine score_queue;
  score_count := 0;
  head_valid  := false;
  undefine head;
  undefine spine;
  spine_count := 0;
  config_skew := true;
  undefine entries;
  entry_count := 0;
  for l : lane_t do
    launched[l]      := false;
    collect_valid[l] := false;
  end;
  undefine collect;
  grant_valid := false;
  undefine grant;
  forward_valid := false;
  undefine forward;
  ref_skew := true;
  undefine expected;
  expected_count := 0;
end;

startstate "power on"
begin
  drop_all();
  for c : cell_t do
    memory[c]     := 0;
    ref_memory[c] := 0;
  end;
  reset_left    := true;
  requests_left := REQUESTS;
end;

-- Reset is taken once per path, so deadlock and drain stay meaningful after
-- it. The array keeps whatever the dropped stores had written.
rule "reset"
  reset_left
==>
begin
  drop_all();
  for c : cell_t do
    ref_memory[c] := memory[c];
  end;
  reset_left := false;
end;

-- ============================================================================
-- Request acceptance
-- ============================================================================

ruleset skew : boolean do
  rule "accept configuration"
    credits < Q & spine_count < SPINE_DEPTH & requests_left > 0
  ==>
  var
    request : request_t;
  begin
    undefine request;
    request.opcode     := CONFIG;
    request.skew       := skew;
    spine[spine_count] := request;
    spine_count        := spine_count + 1;
    requests_left      := requests_left - 1;

    ref_skew := skew;
  end;
end;

ruleset store : boolean; address0 : address_t; address1 : address_t do
  rule "accept access"
    credits < Q & spine_count < SPINE_DEPTH & requests_left > 0
    & expected_count < EXPECTED
  ==>
  var
    request  : request_t;
    response : response_t;
    cell     : cell_t;
  begin
    undefine request;
    request.opcode     := store ? STORE : LOAD;
    request.tag        := next_tag;
    request.address[0] := address0;
    request.address[1] := address1;
    spine[spine_count] := request;
    spine_count        := spine_count + 1;
    requests_left      := requests_left - 1;
    credits            := credits + 1;
    next_tag           := tag_after(next_tag, 1);

    -- Reference in acceptance order
    undefine response;
    response.tag := request.tag;
    for l : lane_t do
      response.data[l]  := 0;
      response.fault[l] := request.address[l] = OUTSIDE;
      if performed(request.address[l]) then
        cell := cell_of(bank_of(request.address[l], ref_skew), word_of(request.address[l]));
        if store then
          ref_memory[cell] := store_data(request.tag, l);
        else
          response.data[l] := ref_memory[cell];
        end;
      end;
    end;
    if !store then
      expected[expected_count] := response;
      expected_count           := expected_count + 1;
    end;
  end;
end;

-- ============================================================================
-- Slice address stage
-- ============================================================================

rule "slice address"
  spine_count > 0
==>
var
  request : request_t;
  entry   : entry_t;
  message : bank_msg_t;
begin
  request := spine[0];
  for i : spine_i do
    if i + 1 < spine_count then
      spine[i] := spine[i + 1];
    end;
  end;
  spine_count := spine_count - 1;
  undefine spine[spine_count];

  -- Configuration update
  if request.opcode = CONFIG then
    config_skew := request.skew;
    return;
  end;

  -- Queue write and bank numbers
  undefine entry;
  undefine message;
  entry.tag    := request.tag;
  entry.store  := request.opcode = STORE;
  message.tag  := request.tag;
  message.load := request.opcode = LOAD;
  for l : lane_t do
    entry.perf[l]   := performed(request.address[l]);
    entry.fault[l]  := request.address[l] = OUTSIDE;
    message.perf[l] := entry.perf[l];
    if entry.perf[l] then
      entry.word[l]   := word_of(request.address[l]);
      entry.bank[l]   := bank_of(request.address[l], config_skew);
      message.bank[l] := entry.bank[l];
      if entry.store then
        entry.data[l] := store_data(request.tag, l);
      end;
    end;
  end;

  assert entry_count < Q "lane queue overflow";
  entries[entry_count] := entry;
  entry_count          := entry_count + 1;

  -- Bank numbers go straight to an idle head
  if !head_valid then
    load_head(message);
  else
    assert score_count < Q "scoreboard queue overflow";
    score_queue[score_count] := message;
    score_count              := score_count + 1;
  end;
end;

-- ============================================================================
-- Scoreboard grant
-- ============================================================================

rule "scoreboard grant"
  head_valid & !grant_valid
==>
var
  blocked : boolean;
  empty   : boolean;
begin
  cover "store lanes on one bank replayed"
    !head.load & head.pending[0] & head.pending[1] & head.conflict[1][0];

  undefine grant;
  grant.tag  := head.tag;
  grant.load := head.load;
  for i : lane_t do
    blocked := false;
    for j : lane_t do
      if j < i then
        if head.pending[j] & head.conflict[i][j] then
          blocked := true;
        end;
      end;
    end;
    grant.lanes[i] := head.pending[i] & !blocked;
    if grant.lanes[i] then
      grant.bank[i] := head.bank[i];
    end;
  end;

  empty := true;
  for i : lane_t do
    if grant.lanes[i] then
      head.pending[i] := false;
    end;
    if head.pending[i] then
      empty := false;
    end;
  end;
  grant.last  := empty;
  grant_valid := true;

  -- Next access loads with the last grant
  if empty then
    head_valid := false;
    undefine head;
    if score_count > 0 then
      load_head(score_queue[0]);
      pop_score_queue();
    end;
  end;
end;

-- ============================================================================
-- Slice launch and head advance
-- ============================================================================

rule "slice launch"
  grant_valid & !forward_valid
==>
var
  entry : entry_t;
begin
  assert entry_count > 0 "launch from an empty lane queue";
  entry := entries[0];
  assert entry.tag = grant.tag "launch does not match the lane queue head";

  undefine forward;
  forward.tag   := grant.tag;
  forward.load  := grant.load;
  forward.last  := grant.last;
  forward.write := entry.store;
  for l : lane_t do
    forward.valid[l] := grant.lanes[l];
    if grant.lanes[l] then
      assert entry.perf[l] "launch of a lane that is not performed";
      assert !launched[l] "lane launched twice";
      launched[l]     := true;
      forward.bank[l] := grant.bank[l];
      forward.word[l] := entry.word[l];
      if entry.store then
        forward.data[l] := entry.data[l];
      end;
    end;
  end;

  -- Head advance and credit release
  if grant.last then
    for l : lane_t do
      assert launched[l] = entry.perf[l] "performed lane not launched";
      forward.perf[l]  := entry.perf[l];
      forward.fault[l] := entry.fault[l];
      launched[l]      := false;
    end;
    for i : slot_t do
      if i + 1 < entry_count then
        entries[i] := entries[i + 1];
      end;
    end;
    entry_count := entry_count - 1;
    undefine entries[entry_count];
    assert credits > 0 "credit release without a credit";
    credits := credits - 1;
  end;

  forward_valid := true;
  grant_valid   := false;
  undefine grant;
end;

-- ============================================================================
-- Banks, return and collection
-- ============================================================================

-- Return, collection and the top's response register follow the bank at
-- fixed delays with no back-pressure, so they are taken in one step.
rule "bank access and collection"
  forward_valid
==>
var
  cell     : cell_t;
  response : response_t;
begin
  for l : lane_t do
    if forward.valid[l] then
      for k : lane_t do
        if k < l then
          assert !(forward.valid[k] & forward.bank[k] = forward.bank[l])
            "two lanes of one grant on one bank";
        end;
      end;
      cell := cell_of(forward.bank[l], forward.word[l]);
      if forward.write then
        memory[cell] := forward.data[l];
      else
        assert !collect_valid[l] "lane collected twice";
        collect[l]       := memory[cell];
        collect_valid[l] := true;
      end;
    end;
  end;

  if forward.last & forward.load then
    undefine response;
    response.tag := forward.tag;
    for l : lane_t do
      assert collect_valid[l] = forward.perf[l] "collected lanes differ from performed lanes";
      response.data[l]  := forward.perf[l] ? collect[l] : 0;
      response.fault[l] := forward.fault[l];
    end;

    -- Response check
    assert expected_count > 0 "response without a load";
    assert response.tag = expected[0].tag "response out of acceptance order";
    for l : lane_t do
      assert response.data[l] = expected[0].data[l] "load data differs from the reference";
      assert response.fault[l] = expected[0].fault[l] "fault bit differs from the reference";
    end;
    for i : expect_i do
      if i + 1 < expected_count then
        expected[i] := expected[i + 1];
      end;
    end;
    expected_count := expected_count - 1;
    undefine expected[expected_count];
  end;

  if forward.last then
    for l : lane_t do
      collect_valid[l] := false;
    end;
    undefine collect;
  end;

  forward_valid := false;
  undefine forward;
end;

-- Nothing is left to offer once the request budget is spent.
rule "idle"
  requests_left = 0 & credits = 0 & spine_count = 0 & !grant_valid & !forward_valid
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Ownership
invariant "credits at most Q"
  credits <= Q;

invariant "credits equal accesses holding entries"
  credits = entry_count + spine_accesses();

invariant "queue entries and spine in acceptance order"
  tags_in_order();

invariant "scoreboard holds the youngest lane queue entries"
  score_count <= entry_count
  & forall i : slot_t do
      i < score_count -> entries[entry_count - score_count + i].tag = score_queue[i].tag
    end;

invariant "scoreboard queue below Q"
  score_count < Q;

-- Data
invariant "array matches the reference"
  forall c : cell_t do
    memory[c] = ref_memory[c] | store_pending(c)
  end;

-- Deadlock and drain
-- A drained state accepts the next request, so drain also gives progress
-- while requests are offered.
liveness "drained"
  credits = 0 & spine_count = 0 & !head_valid & !grant_valid
  & !forward_valid & expected_count = 0;

-- Coverage
cover "full queue with a conflict at the head"
  credits = Q & head_valid & head.pending[0] & head.pending[1] & head.conflict[1][0];

cover "configuration ahead of an access in the spine"
  spine_count = 2 & spine[0].opcode = CONFIG & spine[1].opcode != CONFIG;

cover "load waits behind a replaying store"
  head_valid & !head.load & score_count > 0 & score_queue[0].load;
