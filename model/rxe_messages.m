-- Salmonberry-RXE message model

const
  LINES : 2;
  ENTRIES : 2;
  QUEUE_DEPTH : 3;
  STORE_BUDGET : 4;
  LINK_DEPTH : 3;
  GRANT_DEPTH : 2;
  SNOOP_DEPTH : 2;
  HOME_REQUESTS : 3;

  -- Each constant is true for the design as specified. Set one to false to
  -- run the model with that fix taken out.
  FIX_REQUEST_BIT : true;
  FIX_SNOOP_HOLD : true;
  FIX_HOLD_AT_ALLOCATION : true;
  FIX_SAME_CYCLE_DROP : true;
  FIX_OWN_QUERY : true;
  HOME_RULE_1_HELD : true;
  HOME_RULE_3 : true;
  HOME_RULE_4 : true;

  -- Set to false to follow a fault past the request checks to its effect on
  -- ownership.
  CHECK_REQUESTS : true;

type
  Line : 0..LINES-1;
  Entry : scalarset(ENTRIES);
  Version : 0..STORE_BUDGET;
  Budget : 0..STORE_BUDGET;
  Slot : 0..QUEUE_DEPTH-1;
  Used : 0..QUEUE_DEPTH;
  Pins : 0..QUEUE_DEPTH+1;
  Requests : 0..2;

  EntryState : enum { FREE, PENDING, GRANTED, WRITING };
  EntryRecord : record
    state : EntryState;
    line : Line;
    count : Used;
    version : Version;
    needed : Requests;
    live : boolean;
    hold : boolean;
  end;

  StoreStage : enum { WAITING, QUERIED, OWNED_ANSWER, MISS_ANSWER, PINNED, LINKED };
  StoreRecord : record
    line : Line;
    version : Version;
    stage : StoreStage;
    entry : Entry;
  end;

  ResponseState : enum { NO_RESPONSE, AFTER_WRITEBACK, READY };
  ResponseRecord : record
    state : ResponseState;
    data : boolean;
    version : Version;
  end;

  WritebackRecord : record
    valid : boolean;
    line : Line;
    version : Version;
    pinned : boolean;
    entry : Entry;
  end;

  RequestSlot : record
    valid : boolean;
    entry : Entry;
  end;

  LinkKind : enum { REQUEST, RESPONSE };
  LinkMessage : record
    kind : LinkKind;
    entry : Entry;
    line : Line;
    data : boolean;
    version : Version;
    same_cycle : boolean;
  end;

  GrantMessage : record
    entry : Entry;
    line : Line;
  end;

  HomeRequest : record
    entry : Entry;
    line : Line;
  end;

  Owner : enum { HOME, DEVICE, OTHER };
  HomeLine : enum { IDLE, SNOOPING, RECALLING };

var
  -- engine
  entries : array [Entry] of EntryRecord;
  queue : array [Slot] of StoreRecord;
  queued : Used;
  responses : array [Line] of ResponseRecord;
  request_slot : RequestSlot;
  writeback : WritebackRecord;

  -- west link, in order of leaving
  link : array [0..LINK_DEPTH-1] of LinkMessage;
  link_used : 0..LINK_DEPTH;
  grants : array [0..GRANT_DEPTH-1] of GrantMessage;
  grants_used : 0..GRANT_DEPTH;
  snoops : array [0..SNOOP_DEPTH-1] of Line;
  snoops_used : 0..SNOOP_DEPTH;

  -- home
  owner : array [Line] of Owner;
  home_line : array [Line] of HomeLine;
  memory : array [Line] of Version;
  home_requests : array [0..HOME_REQUESTS-1] of HomeRequest;
  home_requests_used : 0..HOME_REQUESTS;

  -- device cache
  cache_owned : array [Line] of boolean;
  cache_pins : array [Line] of Pins;
  cache_data : array [Line] of Version;

  -- store versions, newest per line
  newest : array [Line] of Version;
  budget : Budget;

-- Entry lookups

function has_entry(l : Line) : boolean;
begin
  return exists e : Entry do entries[e].state != FREE & entries[e].line = l end;
end;

function entry_of(l : Line) : Entry;
begin
  for e : Entry do
    if entries[e].state != FREE & entries[e].line = l then
      return e;
    end;
  end;
  error "no entry holds the line";
end;

function entry_count(l : Line) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if entries[e].state != FREE & entries[e].line = l then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Store queue

function lookahead_slot() : Used;
begin
  for i : Slot do
    if i < queued & queue[i].stage = WAITING then
      return i;
    end;
  end;
  return QUEUE_DEPTH;
end;

function query_slot() : Used;
begin
  for i : Slot do
    if i < queued & (queue[i].stage = QUERIED | queue[i].stage = OWNED_ANSWER | queue[i].stage = MISS_ANSWER) then
      return i;
    end;
  end;
  return QUEUE_DEPTH;
end;

function earlier_lookup(i : Slot) : boolean;
begin
  return exists j : Slot do j < i & queue[j].line = queue[i].line &
    (queue[j].stage = QUERIED | queue[j].stage = OWNED_ANSWER | queue[j].stage = MISS_ANSWER) end;
end;

function earlier_pinned(i : Slot) : boolean;
begin
  return exists j : Slot do j < i & queue[j].line = queue[i].line & queue[j].stage = PINNED end;
end;

procedure pop_store();
begin
  for i : Slot do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

-- Channels

procedure send_link(m : LinkMessage);
begin
  assert link_used < LINK_DEPTH "west link overflow";
  link[link_used] := m;
  link_used := link_used + 1;
end;

procedure pop_link();
begin
  for i : 0..LINK_DEPTH-2 do
    if i + 1 < link_used then
      link[i] := link[i + 1];
    end;
  end;
  link_used := link_used - 1;
  undefine link[link_used];
end;

procedure pop_grant();
begin
  for i : 0..GRANT_DEPTH-2 do
    if i + 1 < grants_used then
      grants[i] := grants[i + 1];
    end;
  end;
  grants_used := grants_used - 1;
  undefine grants[grants_used];
end;

procedure pop_snoop();
begin
  for i : 0..SNOOP_DEPTH-2 do
    if i + 1 < snoops_used then
      snoops[i] := snoops[i + 1];
    end;
  end;
  snoops_used := snoops_used - 1;
  undefine snoops[snoops_used];
end;

procedure remove_home_request(r : 0..HOME_REQUESTS-1);
begin
  for i : 0..HOME_REQUESTS-2 do
    if i >= r & i + 1 < home_requests_used then
      home_requests[i] := home_requests[i + 1];
    end;
  end;
  home_requests_used := home_requests_used - 1;
  undefine home_requests[home_requests_used];
end;

procedure drop_home_requests(l : Line);
var kept : 0..HOME_REQUESTS;
begin
  kept := 0;
  for i : 0..HOME_REQUESTS-1 do
    if i < home_requests_used then
      if home_requests[i].line != l then
        home_requests[kept] := home_requests[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : 0..HOME_REQUESTS-1 do
    if i >= kept then
      undefine home_requests[i];
    end;
  end;
  home_requests_used := kept;
end;

function grant_in_flight(l : Line) : boolean;
begin
  return exists i : 0..GRANT_DEPTH-1 do i < grants_used & grants[i].line = l end;
end;

-- Engine entries

procedure free_entry(e : Entry);
begin
  entries[e].state := FREE;
  undefine entries[e].line;
  undefine entries[e].count;
  undefine entries[e].version;
  undefine entries[e].needed;
  undefine entries[e].live;
  undefine entries[e].hold;
end;

-- Request on rq_: the home drops it when the port has a snoop of its line
-- outstanding (rule 1), the engine when the entry's hold is set (rule B).
procedure accept_request(same_cycle : boolean);
var m : LinkMessage;
var e : Entry;
var engine_drop : boolean;
begin
  e := request_slot.entry;
  m.kind := REQUEST;
  m.entry := e;
  m.line := entries[e].line;
  undefine m.data;
  undefine m.version;
  m.same_cycle := same_cycle;
  send_link(m);

  engine_drop := entries[e].hold;
  if same_cycle & !FIX_SAME_CYCLE_DROP then
    engine_drop := false;
  end;
  if !engine_drop then
    entries[e].needed := entries[e].needed - 1;
    entries[e].live := true;
  end;

  request_slot.valid := false;
  undefine request_slot.entry;
end;

procedure send_response(l : Line);
var m : LinkMessage;
begin
  m.kind := RESPONSE;
  undefine m.entry;
  m.line := l;
  m.data := responses[l].data;
  if responses[l].data then
    m.version := responses[l].version;
  else
    undefine m.version;
  end;
  undefine m.same_cycle;
  send_link(m);

  responses[l].state := NO_RESPONSE;
  undefine responses[l].data;
  undefine responses[l].version;
  for e : Entry do
    if entries[e].state != FREE & entries[e].line = l then
      entries[e].hold := false;
    end;
  end;
end;

-- Checks

-- Home drops a request that reaches it while its snoop of the line is
-- outstanding, that is, before the response of that snoop.
function doomed(i : 0..LINK_DEPTH-1) : boolean;
begin
  return home_line[link[i].line] = SNOOPING
    & !exists j : 0..LINK_DEPTH-1 do
        j < i & link[j].kind = RESPONSE & link[j].line = link[i].line
      end;
end;

function snoop_in_flight(l : Line) : boolean;
begin
  return exists i : 0..SNOOP_DEPTH-1 do i < snoops_used & snoops[i] = l end;
end;

-- Requests of one entry that the home will grant, wherever they are
function requests_at_home(e : Entry) : 0..LINK_DEPTH+HOME_REQUESTS+GRANT_DEPTH;
var n : 0..LINK_DEPTH+HOME_REQUESTS+GRANT_DEPTH;
begin
  n := 0;
  for i : 0..LINK_DEPTH-1 do
    if i < link_used & link[i].kind = REQUEST & link[i].entry = e & !doomed(i) then
      n := n + 1;
    end;
  end;
  for i : 0..HOME_REQUESTS-1 do
    if i < home_requests_used & home_requests[i].entry = e then
      n := n + 1;
    end;
  end;
  for i : 0..GRANT_DEPTH-1 do
    if i < grants_used & grants[i].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function live_at_engine(e : Entry) : boolean;
begin
  return entries[e].state = PENDING & entries[e].live;
end;

function quiescent() : boolean;
begin
  return queued = 0 & link_used = 0 & grants_used = 0 & snoops_used = 0 &
    home_requests_used = 0 & !request_slot.valid & !writeback.valid &
    (forall e : Entry do entries[e].state = FREE end) &
    (forall l : Line do responses[l].state = NO_RESPONSE & home_line[l] = IDLE end);
end;

function line_value(l : Line) : Version;
begin
  if cache_owned[l] then
    return cache_data[l];
  end;
  return memory[l];
end;

function owners(l : Line) : 0..ENTRIES+2;
var n : 0..ENTRIES+2;
begin
  n := 0;
  for e : Entry do
    if (entries[e].state = GRANTED | entries[e].state = WRITING) & entries[e].line = l then
      n := n + 1;
    end;
  end;
  if cache_owned[l] then
    n := n + 1;
  end;
  if owner[l] = OTHER then
    n := n + 1;
  end;
  return n;
end;

startstate "device cache owns line 0"
begin
  for e : Entry do
    free_entry(e);
  end;
  for i : Slot do
    undefine queue[i];
  end;
  queued := 0;
  for l : Line do
    responses[l].state := NO_RESPONSE;
    undefine responses[l].data;
    undefine responses[l].version;
  end;
  request_slot.valid := false;
  undefine request_slot.entry;
  writeback.valid := false;
  undefine writeback.line;
  undefine writeback.version;
  undefine writeback.pinned;
  undefine writeback.entry;

  for i : 0..LINK_DEPTH-1 do
    undefine link[i];
  end;
  link_used := 0;
  for i : 0..GRANT_DEPTH-1 do
    undefine grants[i];
  end;
  grants_used := 0;
  for i : 0..SNOOP_DEPTH-1 do
    undefine snoops[i];
  end;
  snoops_used := 0;

  for l : Line do
    home_line[l] := IDLE;
    memory[l] := 0;
    newest[l] := 0;
    cache_pins[l] := 0;
  end;
  owner[0] := DEVICE;
  cache_owned[0] := true;
  cache_data[0] := 0;
  owner[1] := HOME;
  cache_owned[1] := false;
  undefine cache_data[1];
  for i : 0..HOME_REQUESTS-1 do
    undefine home_requests[i];
  end;
  home_requests_used := 0;
  budget := STORE_BUDGET;
end;

-- Store arrival

ruleset l : Line do
  rule "store arrives"
    budget > 0 & queued < QUEUE_DEPTH
  ==>
  begin
    newest[l] := newest[l] + 1;
    budget := budget - 1;
    queue[queued].line := l;
    queue[queued].version := newest[l];
    queue[queued].stage := WAITING;
    undefine queue[queued].entry;
    queued := queued + 1;
  end;
end;

-- Lookahead

rule "lookahead looks up a store"
  lookahead_slot() < QUEUE_DEPTH
  & !earlier_lookup(lookahead_slot())
  & !(has_entry(queue[lookahead_slot()].line) & entries[entry_of(queue[lookahead_slot()].line)].state = WRITING)
==>
var i : Slot;
var e : Entry;
begin
  i := lookahead_slot();
  if has_entry(queue[i].line) then
    e := entry_of(queue[i].line);
    queue[i].stage := LINKED;
    queue[i].entry := e;
    entries[e].count := entries[e].count + 1;
  elsif !FIX_OWN_QUERY & earlier_pinned(i) then
    -- share the earlier store's pin
    queue[i].stage := PINNED;
  else
    queue[i].stage := QUERIED;
  end;
end;

-- Device cache answers in query order

rule "device cache answers a query"
  query_slot() < QUEUE_DEPTH & queue[query_slot()].stage = QUERIED
==>
var i : Slot;
begin
  i := query_slot();
  if cache_owned[queue[i].line] then
    assert cache_pins[queue[i].line] <= QUEUE_DEPTH "pin count overflow";
    cache_pins[queue[i].line] := cache_pins[queue[i].line] + 1;
    queue[i].stage := OWNED_ANSWER;
  else
    queue[i].stage := MISS_ANSWER;
  end;
end;

rule "engine takes an owned answer"
  query_slot() < QUEUE_DEPTH & queue[query_slot()].stage = OWNED_ANSWER
==>
begin
  queue[query_slot()].stage := PINNED;
end;

ruleset e : Entry do
  rule "engine allocates on a miss answer"
    query_slot() < QUEUE_DEPTH & queue[query_slot()].stage = MISS_ANSWER
    & entries[e].state = FREE
  ==>
  var i : Slot;
  var l : Line;
  begin
    i := query_slot();
    l := queue[i].line;
    if has_entry(l) then
      error "a second entry for one line";
    end;
    entries[e].state := PENDING;
    entries[e].line := l;
    entries[e].count := 1;
    entries[e].version := 0;
    entries[e].needed := 1;
    entries[e].live := false;
    entries[e].hold := FIX_SNOOP_HOLD & FIX_HOLD_AT_ALLOCATION & responses[l].state != NO_RESPONSE;
    queue[i].stage := LINKED;
    queue[i].entry := e;
  end;
end;

-- Head retires the oldest store

rule "head writes a pinned store"
  queued > 0 & queue[0].stage = PINNED & !writeback.valid
==>
begin
  writeback.valid := true;
  writeback.line := queue[0].line;
  writeback.version := queue[0].version;
  writeback.pinned := true;
  undefine writeback.entry;
  pop_store();
end;

rule "head merges a store into its entry"
  queued > 0 & queue[0].stage = LINKED
==>
var e : Entry;
begin
  e := queue[0].entry;
  if entries[e].state != PENDING & entries[e].state != GRANTED then
    error "merge into an entry that is not pending or granted";
  end;
  if entries[e].line != queue[0].line then
    error "merge into an entry of another line";
  end;
  assert entries[e].version < queue[0].version "merge out of arrival order";
  entries[e].version := queue[0].version;
  entries[e].count := entries[e].count - 1;
  pop_store();
end;

-- Writeback

ruleset e : Entry do
  rule "granted entry commits its writeback"
    entries[e].state = GRANTED & entries[e].count = 0 & !writeback.valid
  ==>
  begin
    entries[e].state := WRITING;
    writeback.valid := true;
    writeback.line := entries[e].line;
    writeback.version := entries[e].version;
    writeback.pinned := false;
    writeback.entry := e;
  end;
end;

rule "device cache accepts a writeback"
  writeback.valid
==>
var l : Line;
begin
  l := writeback.line;
  if writeback.pinned then
    if !cache_owned[l] | cache_pins[l] = 0 then
      error "pinned write to a line that holds no pin";
    end;
    assert cache_data[l] < writeback.version "pinned write out of order";
    cache_data[l] := writeback.version;
    cache_pins[l] := cache_pins[l] - 1;
  else
    if cache_owned[l] then
      error "granted write to a line the device cache owns";
    end;
    assert memory[l] < writeback.version "granted write older than memory";
    cache_owned[l] := true;
    cache_data[l] := writeback.version;
    if entries[writeback.entry].live then
      error "entry freed with a live request";
    end;
    free_entry(writeback.entry);
    if responses[l].state = AFTER_WRITEBACK then
      responses[l].state := READY;
      responses[l].data := false;
    end;
  end;
  writeback.valid := false;
  undefine writeback.line;
  undefine writeback.version;
  undefine writeback.pinned;
  undefine writeback.entry;
end;

-- Requests

ruleset e : Entry do
  rule "request leaves the picker"
    entries[e].state != FREE & entries[e].needed > 0 & !entries[e].hold & !request_slot.valid
  ==>
  begin
    request_slot.valid := true;
    request_slot.entry := e;
  end;
end;

rule "request accepted on rq_"
  request_slot.valid & link_used < LINK_DEPTH
==>
begin
  accept_request(false);
end;

-- Snoop responses

ruleset l : Line do
  rule "response leaves on sr_"
    responses[l].state = READY & link_used < LINK_DEPTH
  ==>
  begin
    send_response(l);
  end;

  -- Request ordered first, as the home receives them.
  rule "request and response accepted in one cycle"
    responses[l].state = READY & request_slot.valid
    & entries[request_slot.entry].line = l & link_used + 1 < LINK_DEPTH
  ==>
  begin
    accept_request(true);
    send_response(l);
  end;
end;

-- Snoops and grants from the home

rule "snoop accepted on sn_"
  snoops_used > 0
==>
var l : Line;
var e : Entry;
begin
  l := snoops[0];
  pop_snoop();
  if responses[l].state != NO_RESPONSE then
    error "snoop of a line whose response is outstanding";
  end;
  if !has_entry(l) then
    responses[l].state := READY;
    responses[l].data := false;
  else
    e := entry_of(l);
    switch entries[e].state
    case PENDING:
      responses[l].state := READY;
      responses[l].data := false;
      -- the home has dropped any request of the entry (rule 1)
      entries[e].hold := FIX_SNOOP_HOLD;
      entries[e].live := false;
      if FIX_REQUEST_BIT then
        entries[e].needed := 1;
      elsif entries[e].needed < 2 then
        entries[e].needed := entries[e].needed + 1;
      end;
    case GRANTED:
      responses[l].state := READY;
      responses[l].data := true;
      responses[l].version := entries[e].version;
      if entries[e].count > 0 then
        entries[e].state := PENDING;
        entries[e].version := 0;
        entries[e].needed := 1;
        entries[e].hold := FIX_SNOOP_HOLD;
      else
        free_entry(e);
      end;
    case WRITING:
      responses[l].state := AFTER_WRITEBACK;
    else
      error "snoop met a free entry";
    end;
  end;
end;

rule "grant accepted on gt_"
  grants_used > 0
==>
var e : Entry;
begin
  e := grants[0].entry;
  if entries[e].state != PENDING then
    error "grant to an entry that is not pending";
  end;
  if entries[e].line != grants[0].line then
    error "grant to an entry pending on another line";
  end;
  entries[e].state := GRANTED;
  entries[e].live := false;
  pop_grant();
end;

-- Home

rule "home receives from the port"
  link_used > 0
==>
var m : LinkMessage;
begin
  m := link[0];
  pop_link();
  if m.kind = REQUEST then
    if home_line[m.line] != SNOOPING then
      if CHECK_REQUESTS & owner[m.line] = DEVICE then
        error "request for a line granted to this port";
      end;
      assert home_requests_used < HOME_REQUESTS "home request list overflow";
      home_requests[home_requests_used].entry := m.entry;
      home_requests[home_requests_used].line := m.line;
      home_requests_used := home_requests_used + 1;
    end;
  else
    if home_line[m.line] != SNOOPING then
      error "response without a snoop";
    end;
    if m.data then
      if owner[m.line] != DEVICE then
        error "data response for a line not granted to this port";
      end;
      if m.version > 0 then
        assert memory[m.line] < m.version "snoop data older than memory";
        memory[m.line] := m.version;
      end;
      owner[m.line] := HOME;
      home_line[m.line] := IDLE;
    elsif owner[m.line] = DEVICE then
      home_line[m.line] := RECALLING;
    else
      home_line[m.line] := IDLE;
    end;
  end;
end;

ruleset r : 0..HOME_REQUESTS-1 do
  rule "home grants a request"
    r < home_requests_used & owner[home_requests[r].line] = HOME
    & home_line[home_requests[r].line] = IDLE & grants_used < GRANT_DEPTH
  ==>
  begin
    owner[home_requests[r].line] := DEVICE;
    grants[grants_used].entry := home_requests[r].entry;
    grants[grants_used].line := home_requests[r].line;
    grants_used := grants_used + 1;
    remove_home_request(r);
  end;
end;

ruleset l : Line do
  rule "home snoops the port"
    home_line[l] = IDLE & snoops_used < SNOOP_DEPTH
    & (!HOME_RULE_3 | !grant_in_flight(l))
  ==>
  begin
    if HOME_RULE_1_HELD then
      drop_home_requests(l);
    end;
    home_line[l] := SNOOPING;
    snoops[snoops_used] := l;
    snoops_used := snoops_used + 1;
  end;

  rule "device cache gives the line to the home"
    home_line[l] = RECALLING & (!cache_owned[l] | cache_pins[l] = 0)
  ==>
  begin
    if cache_owned[l] then
      assert memory[l] <= cache_data[l] "device cache data older than memory";
      memory[l] := cache_data[l];
      cache_owned[l] := false;
      undefine cache_data[l];
    end;
    owner[l] := HOME;
    home_line[l] := IDLE;
  end;

  rule "other agent takes the line"
    owner[l] = HOME & home_line[l] = IDLE
  ==>
  begin
    owner[l] := OTHER;
  end;

  -- Without rule 4 a line taken by the other agent never comes back, so a
  -- request for it is never granted.
  rule "other agent gives the line back"
    HOME_RULE_4 & owner[l] = OTHER & home_line[l] = IDLE
  ==>
  begin
    owner[l] := HOME;
  end;
end;

-- Start a new round of stores once everything has settled, so the deadlock
-- check sees an endless run with a bounded version number.
rule "round of stores ends"
  quiescent() & budget < STORE_BUDGET
==>
begin
  for l : Line do
    newest[l] := 0;
    memory[l] := 0;
    if cache_owned[l] then
      cache_data[l] := 0;
    end;
  end;
  budget := STORE_BUDGET;
end;

-- Properties

invariant "single owner per line"
  forall l : Line do owners(l) <= 1 end;

invariant "one entry per line"
  forall l : Line do entry_count(l) <= 1 end;

invariant "device cache owns only lines of this port"
  forall l : Line do cache_owned[l] -> owner[l] = DEVICE end;

invariant "at most one live request per entry"
  !CHECK_REQUESTS | forall e : Entry do requests_at_home(e) <= 1 end;

-- A snoop still on its way has been seen by the home but not by the engine.
invariant "engine and home agree on live requests"
  !CHECK_REQUESTS | forall e : Entry do
    (entries[e].state != FREE & snoop_in_flight(entries[e].line))
    | live_at_engine(e) = (requests_at_home(e) = 1)
  end;

invariant "settled line holds the newest store"
  quiescent() -> forall l : Line do line_value(l) = newest[l] end;

liveness "every store retires and every request is granted"
  quiescent();

-- Cases of the design review, each reached at least once

cover "R1 request crossing a snoop on the link"
  exists e : Entry do
    entries[e].state = PENDING & entries[e].live & snoop_in_flight(entries[e].line)
    & exists i : 0..LINK_DEPTH-1 do i < link_used & link[i].kind = REQUEST & link[i].entry = e end
  end;

cover "R4 two stores pinned on one line"
  exists l : Line do cache_pins[l] = 2 end;

cover "S1 request held behind a snoop response"
  !FIX_SNOOP_HOLD | exists e : Entry do
    entries[e].state = PENDING & entries[e].needed > 0 & entries[e].hold
  end;

cover "S1 request crossing a snoop is dropped at the home"
  exists i : 0..LINK_DEPTH-1 do
    i < link_used & link[i].kind = REQUEST & doomed(i)
  end;

cover "S3 snoop accepted right after the grant of its line"
  snoops_used > 0 & has_entry(snoops[0]) & entries[entry_of(snoops[0])].state = GRANTED;

cover "S5 request and response accepted in one cycle"
  exists i : 0..LINK_DEPTH-1 do
    i < link_used & link[i].kind = REQUEST & link[i].same_cycle
  end;

cover "snoop waits for a writeback"
  exists l : Line do responses[l].state = AFTER_WRITEBACK end;

cover "snoop takes data from a granted entry with stores linked"
  !FIX_SNOOP_HOLD | exists e : Entry do
    entries[e].state = PENDING & entries[e].needed > 0 & entries[e].hold & entries[e].count > 0
    & responses[entries[e].line].state = READY & responses[entries[e].line].data
  end;
