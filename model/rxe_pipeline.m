-- Salmonberry-RXE pipeline model

const
  LINES : 2;
  ENTRIES : 2;
  QUEUE_DEPTH : 2;
  STORE_BUDGET : 3;
  MASK_CHOICES : 2;

  -- Each constant is true for the design as specified. Set one to false to
  -- run the model with that fix taken out.
  FIX_LINK_BEFORE_SNOOP : true;
  FIX_COMMIT_AFTER_SNOOP : true;
  FIX_STAGED_COPY : true;
  FIX_BYTES_HELD : true;
  FIX_RESPONSE_MASK : true;
  FIX_ALLOCATION_SEES_MATCH : true;

  NO_STORE : LINES * MASK_CHOICES;
  NO_GRANT : ENTRIES;
  NO_SNOOP : LINES;
  GARBAGE : LINES * (STORE_BUDGET + 1);

type
  Line : 0..LINES-1;
  Entry : 0..ENTRIES-1;
  Beat : 0..1;
  Version : 0..STORE_BUDGET;
  Budget : 0..STORE_BUDGET;
  Slot : 0..QUEUE_DEPTH-1;
  Used : 0..QUEUE_DEPTH;
  Pins : 0..QUEUE_DEPTH+1;
  Count : 0..STORE_BUDGET;

  -- line * (STORE_BUDGET + 1) + version, or GARBAGE for a byte no store wrote
  Data : 0..GARBAGE;
  Bytes : array [Beat] of Data;
  Mask : array [Beat] of boolean;

  EntryState : enum { FREE, PENDING, GRANTED, WRITING };
  EntryRecord : record
    state : EntryState;
    line : Line;
    count : Count;
    needed : boolean;
    hold : boolean;
    held : Mask;
  end;

  StoreStage : enum { WAITING, QUERIED, PINNED, LINKED };
  StoreRecord : record
    line : Line;
    version : Version;
    mask : Mask;
    stage : StoreStage;
    entry : Entry;
  end;

  LineRegister : record
    valid : boolean;
    entry : Entry;
    line : Line;
    data : Bytes;
    mask : Mask;
    lines : Count;
  end;

  StagedLine : record
    valid : boolean;
    entry : Entry;
    data : Bytes;
    mask : Mask;
    current : boolean;
  end;

  WritebackPort : record
    valid : boolean;
    beat : Beat;
    line : Line;
    data : Bytes;
    mask : Mask;
    pinned : boolean;
    entry : Entry;
  end;

  ResponseState : enum { NO_RESPONSE, AFTER_WRITEBACK, QUEUED, SENDING };
  ResponseRecord : record
    state : ResponseState;
    data_en : boolean;
    data : Bytes;
    mask : Mask;
    beat : Beat;
  end;

  GrantFlop : record
    valid : boolean;
    entry : Entry;
    line : Line;
  end;

  SnoopFlop : record
    valid : boolean;
    line : Line;
  end;

  RequestFlop : record
    valid : boolean;
    entry : Entry;
  end;

  HomeRequest : record
    valid : boolean;
    line : Line;
  end;

  Owner : enum { HOME, PORT };

var
  -- tag array and banks
  entries : array [Entry] of EntryRecord;
  row_data : array [Entry] of Bytes;
  row_mask : array [Entry] of Mask;

  -- store queue, lookahead and head
  queue : array [Slot] of StoreRecord;
  queued : Used;
  line_register : LineRegister;

  -- writeback stage and wb_ output
  staged : StagedLine;
  wb_port : WritebackPort;

  -- west ports
  grant_flop : GrantFlop;
  snoop_flop : SnoopFlop;
  responses : array [Line] of ResponseRecord;
  request_flop : RequestFlop;

  -- home
  home_requests : array [Entry] of HomeRequest;
  owner : array [Line] of Owner;
  recall : array [Line] of boolean;
  memory : array [Line] of Bytes;

  -- device cache
  cache_owned : array [Line] of boolean;
  cache_pins : array [Line] of Pins;
  cache_data : array [Line] of Bytes;

  -- newest store version per byte
  newest : array [Line] of array [Beat] of Version;
  stores : array [Line] of Version;
  budget : Budget;

-- Data encoding

function data_of(l : Line; v : Version) : Data;
begin
  return l * (STORE_BUDGET + 1) + v;
end;

function version_of(d : Data) : Version;
begin
  return d % (STORE_BUDGET + 1);
end;

function belongs(d : Data; l : Line) : boolean;
begin
  return d != GARBAGE & d / (STORE_BUDGET + 1) = l;
end;

function mask_of(choice : 0..MASK_CHOICES-1; b : Beat) : boolean;
begin
  if choice = 0 then
    return b = 0;
  elsif choice = 1 then
    return b = 1;
  end;
  return true;
end;

-- Merge masked bytes into a line held elsewhere, checking each byte
procedure overlay(var target : Bytes; l : Line; data : Bytes; mask : Mask);
begin
  for b : Beat do
    if mask[b] then
      if !belongs(data[b], l) then
        error "line receives a byte that no store of the line wrote";
      end;
      if version_of(data[b]) < version_of(target[b]) then
        error "line receives a byte older than the one it holds";
      end;
      target[b] := data[b];
    end;
  end;
end;

-- Queries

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
    if i < queued & queue[i].stage = QUERIED then
      return i;
    end;
  end;
  return QUEUE_DEPTH;
end;

function earlier_query(i : Slot) : boolean;
begin
  return exists j : Slot do j < i & queue[j].line = queue[i].line & queue[j].stage = QUERIED end;
end;

function match(l : Line) : 0..ENTRIES;
begin
  for e : Entry do
    if entries[e].state != FREE & entries[e].line = l then
      return e;
    end;
  end;
  return ENTRIES;
end;

function snoop_outstanding(l : Line) : boolean;
begin
  return (snoop_flop.valid & snoop_flop.line = l) | responses[l].state != NO_RESPONSE;
end;

function sending_line() : 0..LINES;
begin
  for l : Line do
    if responses[l].state = SENDING then
      return l;
    end;
  end;
  return LINES;
end;

function home_live(e : Entry) : boolean;
begin
  return home_requests[e].valid | (grant_flop.valid & grant_flop.entry = e);
end;

function engine_live(e : Entry) : boolean;
begin
  return entries[e].state = PENDING & !entries[e].needed;
end;

-- Environment choices for one cycle

function store_allowed(choice : 0..NO_STORE) : boolean;
begin
  return choice = NO_STORE | (queued < QUEUE_DEPTH & budget > 0);
end;

function grant_allowed(choice : 0..NO_GRANT) : boolean;
begin
  if choice = NO_GRANT then
    return true;
  end;
  return home_requests[choice].valid & owner[home_requests[choice].line] = HOME
    & !recall[home_requests[choice].line] & !snoop_outstanding(home_requests[choice].line)
    & !(grant_flop.valid & grant_flop.line = home_requests[choice].line);
end;

function snoop_allowed(choice : 0..NO_SNOOP) : boolean;
begin
  if choice = NO_SNOOP then
    return true;
  end;
  return !snoop_outstanding(choice) & !recall[choice];
end;

-- Entries

procedure clear_entry(e : Entry);
begin
  entries[e].state := FREE;
  undefine entries[e].line;
  undefine entries[e].count;
  undefine entries[e].needed;
  undefine entries[e].hold;
  undefine entries[e].held;
end;

procedure clear_response(l : Line);
begin
  responses[l].state := NO_RESPONSE;
  undefine responses[l].data_en;
  undefine responses[l].data;
  undefine responses[l].mask;
  undefine responses[l].beat;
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

-- Checks

function quiescent() : boolean;
begin
  return queued = 0 & !line_register.valid & !staged.valid & !wb_port.valid
    & !grant_flop.valid & !snoop_flop.valid & !request_flop.valid
    & (forall e : Entry do entries[e].state = FREE & !home_requests[e].valid end)
    & (forall l : Line do responses[l].state = NO_RESPONSE & !recall[l] end);
end;

function holders(l : Line) : 0..ENTRIES+6;
var n : 0..ENTRIES+6;
begin
  n := 0;
  for e : Entry do
    if entries[e].state = GRANTED & entries[e].line = l then
      n := n + 1;
    end;
  end;
  if grant_flop.valid & grant_flop.line = l then
    n := n + 1;
  end;
  if wb_port.valid & !wb_port.pinned & wb_port.line = l then
    n := n + 1;
  end;
  if (responses[l].state = QUEUED | responses[l].state = SENDING) & responses[l].data_en then
    n := n + 1;
  end;
  if cache_owned[l] then
    n := n + 1;
  end;
  if owner[l] = HOME then
    n := n + 1;
  end;
  return n;
end;

function settled_value(l : Line; b : Beat) : Data;
begin
  if cache_owned[l] then
    return cache_data[l][b];
  end;
  return memory[l][b];
end;

startstate "banks hold random bytes and every mask bit set"
begin
  for e : Entry do
    clear_entry(e);
    for b : Beat do
      row_data[e][b] := GARBAGE;
      row_mask[e][b] := true;
    end;
  end;
  for i : Slot do
    undefine queue[i];
  end;
  queued := 0;
  undefine line_register;
  line_register.valid := false;
  undefine staged;
  staged.valid := false;
  undefine wb_port;
  wb_port.valid := false;
  undefine grant_flop;
  grant_flop.valid := false;
  undefine snoop_flop;
  snoop_flop.valid := false;
  undefine request_flop;
  request_flop.valid := false;
  for l : Line do
    clear_response(l);
    recall[l] := false;
    cache_pins[l] := 0;
    for b : Beat do
      memory[l][b] := data_of(l, 0);
      newest[l][b] := 0;
    end;
    stores[l] := 0;
  end;
  for e : Entry do
    home_requests[e].valid := false;
    undefine home_requests[e].line;
  end;
  owner[0] := PORT;
  cache_owned[0] := true;
  for b : Beat do
    cache_data[0][b] := data_of(0, 0);
  end;
  owner[1] := HOME;
  cache_owned[1] := false;
  undefine cache_data[1];
  budget := STORE_BUDGET;
end;

-- One clock cycle. The home, the device cache and the link layer choose the
-- inputs and readys, and every stage of the engine steps once.

ruleset store_choice : 0..NO_STORE; grant_choice : 0..NO_GRANT; snoop_choice : 0..NO_SNOOP;
        rq_ready : boolean; sr_ready : boolean; wb_ready : boolean do
rule "cycle"
  store_allowed(store_choice) & grant_allowed(grant_choice) & snoop_allowed(snoop_choice)
  & (!rq_ready | request_flop.valid)
  & (!sr_ready | sending_line() < LINES) & (!wb_ready | wb_port.valid)
==>
var start : array [Entry] of EntryRecord;
var start_queued : Used;
var start_queue : array [Slot] of StoreRecord;
var answer_slot : Used;
var freed_line : Line;
var start_register : LineRegister;
var start_staged : StagedLine;
var start_wb_valid : boolean;
var start_grant : GrantFlop;
var start_snoop : SnoopFlop;
var start_responses : array [Line] of ResponseRecord;
var linked : array [Entry] of boolean;
var merged : array [Entry] of boolean;
var snooped : array [Entry] of boolean;
var freed : 0..ENTRIES;
var completed : 0..LINES;
var sent_pinned : boolean;
var allocate : boolean;
var allocated_line : Line;
var e : 0..ENTRIES;
var i : Used;
var l : Line;
var count_seen : Count;
var take : boolean;
var drop_home : boolean;
var drop_engine : boolean;
begin
  start := entries;
  start_queued := queued;
  start_queue := queue;
  answer_slot := query_slot();
  start_register := line_register;
  start_staged := staged;
  start_wb_valid := wb_port.valid;
  start_grant := grant_flop;
  start_snoop := snoop_flop;
  start_responses := responses;
  for x : Entry do
    linked[x] := false;
    merged[x] := false;
    snooped[x] := false;
  end;
  freed := ENTRIES;
  completed := LINES;
  sent_pinned := false;
  allocate := false;

  -- wb_ beat
  if wb_ready then
    if wb_port.beat = 0 then
      wb_port.beat := 1;
    else
      l := wb_port.line;
      if wb_port.pinned then
        if !cache_owned[l] | cache_pins[l] = 0 then
          error "pinned write to a line that holds no pin";
        end;
        overlay(cache_data[l], l, wb_port.data, wb_port.mask);
        cache_pins[l] := cache_pins[l] - 1;
      else
        if cache_owned[l] then
          error "granted write to a line the device cache owns";
        end;
        cache_data[l] := memory[l];
        overlay(cache_data[l], l, wb_port.data, wb_port.mask);
        cache_owned[l] := true;
        freed := wb_port.entry;
        freed_line := l;
      end;
      undefine wb_port;
      wb_port.valid := false;
    end;
  end;

  -- sr_ beat
  if sr_ready then
    l := sending_line();
    if responses[l].data_en & responses[l].beat = 0 then
      responses[l].beat := 1;
    else
      completed := l;
      if responses[l].data_en then
        if owner[l] != PORT then
          error "data response for a line the home holds";
        end;
        overlay(memory[l], l, responses[l].data, responses[l].mask);
        owner[l] := HOME;
      elsif owner[l] = PORT then
        recall[l] := true;
      end;
      clear_response(l);
    end;
  end;

  -- rq_ transfer: the home drops it inside the snoop window (rule 1)
  if rq_ready then
    e := request_flop.entry;
    l := start[e].line;
    drop_home := snoop_choice = l | (start_snoop.valid & start_snoop.line = l)
      | start_responses[l].state != NO_RESPONSE;
    drop_engine := start[e].hold;
    if !drop_home then
      if home_requests[e].valid then
        error "second live request for one entry";
      end;
      home_requests[e].valid := true;
      home_requests[e].line := l;
    end;
    if !drop_engine then
      entries[e].needed := false;
    end;
    undefine request_flop;
    request_flop.valid := false;
  end;

  -- gt_ and sn_ transfers into their input flops
  if grant_choice != NO_GRANT then
    l := home_requests[grant_choice].line;
    owner[l] := PORT;
    grant_flop.valid := true;
    grant_flop.entry := grant_choice;
    grant_flop.line := l;
    home_requests[grant_choice].valid := false;
    undefine home_requests[grant_choice].line;
  else
    undefine grant_flop;
    grant_flop.valid := false;
  end;
  if snoop_choice != NO_SNOOP then
    for x : Entry do
      if home_requests[x].valid & home_requests[x].line = snoop_choice then
        home_requests[x].valid := false;
        undefine home_requests[x].line;
      end;
    end;
    snoop_flop.valid := true;
    snoop_flop.line := snoop_choice;
  else
    undefine snoop_flop;
    snoop_flop.valid := false;
  end;

  -- update 1: grant
  if start_grant.valid then
    e := start_grant.entry;
    if entries[e].state != PENDING | entries[e].line != start_grant.line then
      error "grant to an entry that is not pending on the granted line";
    end;
    entries[e].state := GRANTED;
  end;

  -- update 2: lookahead link, on the tags at the start of the cycle
  i := lookahead_slot();
  if i < start_queued & !earlier_query(i) then
    l := queue[i].line;
    take := true;
    for x : Entry do
      if start[x].state != FREE & start[x].line = l then
        take := false;
        if start[x].state != WRITING then
          queue[i].stage := LINKED;
          queue[i].entry := x;
          entries[x].count := entries[x].count + 1;
          linked[x] := true;
        end;
      end;
    end;
    if take then
      queue[i].stage := QUERIED;
    end;
  end;

  -- device cache answers the oldest query, one cycle after it was sent
  if answer_slot < QUEUE_DEPTH then
    l := queue[answer_slot].line;
    if cache_owned[l] then
      cache_pins[l] := cache_pins[l] + 1;
      queue[answer_slot].stage := PINNED;
    else
      allocate := true;
      allocated_line := l;
    end;
  end;

  -- update 2: allocation on a miss answer
  if allocate then
    e := ENTRIES;
    for x : Entry do
      if e = ENTRIES & start[x].state = FREE then
        e := x;
      end;
    end;
    if e = ENTRIES then
      error "no free entry for a miss";
    end;
    entries[e].state := PENDING;
    entries[e].line := allocated_line;
    entries[e].count := 1;
    entries[e].needed := true;
    entries[e].hold := start_responses[allocated_line].state != NO_RESPONSE
      | (FIX_ALLOCATION_SEES_MATCH & start_snoop.valid & start_snoop.line = allocated_line);
    entries[e].held[0] := false;
    entries[e].held[1] := false;
    queue[answer_slot].entry := e;
    queue[answer_slot].stage := LINKED;
  end;

  -- update 3: line register issues its merge to the bank
  take := start_register.valid;
  if take & start_queued > 0 & start_queue[0].stage = LINKED & start_queue[0].entry = start_register.entry then
    take := false;
  end;
  if take then
    e := start_register.entry;
    if entries[e].state != PENDING & entries[e].state != GRANTED then
      error "store merged into an entry that is not pending or granted";
    end;
    if entries[e].line != start_register.line then
      error "store merged into an entry of another line";
    end;
    for b : Beat do
      if FIX_BYTES_HELD & !entries[e].held[b] then
        -- first merge since allocation or snoop writes the whole rows
        row_data[e][b] := start_register.data[b];
        row_mask[e][b] := start_register.mask[b];
        entries[e].held[b] := true;
      elsif start_register.mask[b] then
        if belongs(row_data[e][b], start_register.line) & row_mask[e][b]
           & version_of(row_data[e][b]) > version_of(start_register.data[b]) then
          error "merge out of arrival order";
        end;
        row_data[e][b] := start_register.data[b];
        row_mask[e][b] := true;
      end;
    end;
    entries[e].count := entries[e].count - start_register.lines;
    merged[e] := true;
    undefine line_register;
    line_register.valid := false;
  end;

  -- head: coalesce, load the line register or send a pinned line
  if start_queued > 0 & start_queue[0].stage = LINKED then
    if start_register.valid & !take & start_queue[0].entry = start_register.entry then
      for b : Beat do
        if queue[0].mask[b] then
          line_register.data[b] := data_of(queue[0].line, queue[0].version);
          line_register.mask[b] := true;
        end;
      end;
      line_register.lines := line_register.lines + 1;
    else
      line_register.valid := true;
      line_register.entry := queue[0].entry;
      line_register.line := queue[0].line;
      for b : Beat do
        line_register.mask[b] := queue[0].mask[b];
        if queue[0].mask[b] then
          line_register.data[b] := data_of(queue[0].line, queue[0].version);
        else
          line_register.data[b] := GARBAGE;
        end;
      end;
      line_register.lines := 1;
    end;
    pop_store();
  elsif start_queued > 0 & start_queue[0].stage = PINNED & !start_wb_valid then
    wb_port.valid := true;
    wb_port.beat := 0;
    wb_port.line := queue[0].line;
    wb_port.pinned := true;
    undefine wb_port.entry;
    for b : Beat do
      wb_port.mask[b] := queue[0].mask[b];
      if queue[0].mask[b] then
        wb_port.data[b] := data_of(queue[0].line, queue[0].version);
      else
        wb_port.data[b] := GARBAGE;
      end;
    end;
    sent_pinned := true;
    pop_store();
  end;

  -- update 4: snoop match, on the tags at the start of the cycle
  if start_snoop.valid then
    l := start_snoop.line;
    e := ENTRIES;
    for x : Entry do
      if start[x].state != FREE & start[x].line = l then
        e := x;
      end;
    end;
    responses[l].state := QUEUED;
    responses[l].data_en := false;
    responses[l].beat := 0;
    if e != ENTRIES then
      snooped[e] := true;
      switch entries[e].state
      case PENDING:
        -- the home has dropped any request of the entry (rule 1)
        entries[e].needed := true;
        entries[e].hold := true;
      case GRANTED:
        responses[l].data_en := true;
        for b : Beat do
          responses[l].data[b] := row_data[e][b];
          responses[l].mask[b] := row_mask[e][b] & (!FIX_RESPONSE_MASK | !FIX_BYTES_HELD | entries[e].held[b]);
        end;
        count_seen := entries[e].count;
        if !FIX_LINK_BEFORE_SNOOP & linked[e] then
          count_seen := count_seen - 1;
        end;
        if count_seen > 0 then
          entries[e].state := PENDING;
          entries[e].needed := true;
          entries[e].hold := true;
          entries[e].held[0] := false;
          entries[e].held[1] := false;
        else
          clear_entry(e);
        end;
        if !FIX_BYTES_HELD then
          row_mask[e][0] := false;
          row_mask[e][1] := false;
        end;
      case WRITING:
        responses[l].state := AFTER_WRITEBACK;
      else
        error "snoop matched an entry in no known state";
      end;
    end;
  end;

  -- update 5: writeback commit
  if start_staged.valid & !start_wb_valid & !sent_pinned then
    e := start_staged.entry;
    take := entries[e].state = GRANTED & entries[e].count = 0;
    if FIX_COMMIT_AFTER_SNOOP then
      take := take & !snooped[e];
    else
      take := start[e].state = GRANTED & entries[e].state != WRITING
        & (entries[e].state = FREE | entries[e].count = 0);
    end;
    if FIX_STAGED_COPY then
      take := take & start_staged.current;
    end;
    if take then
      if entries[e].state = GRANTED then
        entries[e].state := WRITING;
      end;
      wb_port.valid := true;
      wb_port.beat := 0;
      wb_port.line := start[e].line;
      wb_port.data := start_staged.data;
      wb_port.mask := start_staged.mask;
      wb_port.pinned := false;
      wb_port.entry := e;
    end;
    undefine staged;
    staged.valid := false;
  end;

  -- writeback stage reads a granted entry whose count is zero
  if !start_staged.valid then
    e := ENTRIES;
    for x : Entry do
      if e = ENTRIES & start[x].state = GRANTED & start[x].count = 0 then
        e := x;
      end;
    end;
    if e != ENTRIES then
      staged.valid := true;
      staged.entry := e;
      staged.data := row_data[e];
      for b : Beat do
        staged.mask[b] := row_mask[e][b] & (!FIX_BYTES_HELD | start[e].held[b]);
      end;
      staged.current := true;
    end;
  end;

  -- copy goes stale on a link, merge or snoop (rule C)
  if staged.valid then
    if linked[staged.entry] | merged[staged.entry] | snooped[staged.entry] then
      staged.current := false;
    end;
  end;

  -- entry frees after its last wb_ beat
  if freed != ENTRIES then
    if entries[freed].state = WRITING then
      clear_entry(freed);
    end;
    if responses[freed_line].state = AFTER_WRITEBACK then
      responses[freed_line].state := QUEUED;
    end;
  end;

  -- window ends with the response's last beat
  if completed != LINES then
    for x : Entry do
      if entries[x].state != FREE & entries[x].line = completed then
        entries[x].hold := false;
      end;
    end;
  end;

  -- request picker loads the rq_ flop
  if !request_flop.valid then
    for x : Entry do
      if !request_flop.valid & start[x].state != FREE & start[x].needed & !start[x].hold
         & entries[x].state != FREE & entries[x].needed then
        request_flop.valid := true;
        request_flop.entry := x;
      end;
    end;
  end;

  -- response queue loads the sr_ flop
  if sending_line() = LINES then
    for x : Line do
      if sending_line() = LINES & start_responses[x].state = QUEUED & responses[x].state = QUEUED then
        responses[x].state := SENDING;
      end;
    end;
  end;

  -- store input, visible to the lookahead next cycle
  if store_choice != NO_STORE then
    l := store_choice / MASK_CHOICES;
    stores[l] := stores[l] + 1;
    budget := budget - 1;
    queue[queued].line := l;
    queue[queued].version := stores[l];
    for b : Beat do
      queue[queued].mask[b] := mask_of(store_choice % MASK_CHOICES, b);
      if queue[queued].mask[b] then
        newest[l][b] := stores[l];
      end;
    end;
    queue[queued].stage := WAITING;
    undefine queue[queued].entry;
    queued := queued + 1;
  end;

  -- home takes the line back once the device cache holds no pin
  for x : Line do
    if recall[x] & (!cache_owned[x] | cache_pins[x] = 0) then
      if cache_owned[x] then
        memory[x] := cache_data[x];
        cache_owned[x] := false;
        undefine cache_data[x];
      end;
      owner[x] := HOME;
      recall[x] := false;
    end;
  end;
end;
end;

-- Start a new round of stores once everything has settled. Bank rows keep
-- their contents and count as random bytes from here on.
rule "round of stores ends"
  quiescent() & budget < STORE_BUDGET
==>
begin
  for l : Line do
    stores[l] := 0;
    for b : Beat do
      newest[l][b] := 0;
      memory[l][b] := data_of(l, 0);
      if cache_owned[l] then
        cache_data[l][b] := data_of(l, 0);
      end;
    end;
  end;
  for e : Entry do
    for b : Beat do
      row_data[e][b] := GARBAGE;
    end;
  end;
  budget := STORE_BUDGET;
end;

-- Properties

invariant "exactly one holder per line"
  forall l : Line do holders(l) = 1 end;

invariant "one entry per line"
  forall l : Line do
    !exists x : Entry do exists y : Entry do
      x != y & entries[x].state != FREE & entries[y].state != FREE
      & entries[x].line = l & entries[y].line = l
    end end
  end;

-- A snoop in the sn_ flop has been seen by the home but not yet by the tags.
invariant "engine and home agree on live requests"
  forall e : Entry do
    (entries[e].state != FREE & snoop_flop.valid & snoop_flop.line = entries[e].line)
    | engine_live(e) = home_live(e)
  end;

invariant "settled line holds the newest store"
  quiescent() -> forall l : Line do forall b : Beat do
    settled_value(l, b) = data_of(l, newest[l][b])
  end end;

liveness "every store retires and every request is granted"
  quiescent();

-- Cases of the design review, each reached at least once

cover "R2 snoop in the cycle a commit is asked"
  staged.valid & !wb_port.valid & snoop_flop.valid & entries[staged.entry].state = GRANTED
  & entries[staged.entry].line = snoop_flop.line;

cover "R3 link and snoop in one cycle"
  snoop_flop.valid & lookahead_slot() < queued & queue[lookahead_slot()].line = snoop_flop.line
  & match(snoop_flop.line) < ENTRIES & entries[match(snoop_flop.line)].state = GRANTED
  & entries[match(snoop_flop.line)].count = 0;

cover "R5 entry reused over stale mask bits"
  exists e : Entry do
    entries[e].state = PENDING & entries[e].count > 0
    & exists b : Beat do row_mask[e][b] & !entries[e].held[b] end
  end;

cover "S2 staged copy gone stale"
  staged.valid & !staged.current;

-- Needs a third store to stall the head, so it is reached only at a budget of three
cover "snoop data before the first merge"
  STORE_BUDGET < 3 | exists l : Line do
    responses[l].state != NO_RESPONSE & responses[l].state != AFTER_WRITEBACK & responses[l].data_en
    & !responses[l].mask[0] & !responses[l].mask[1]
  end;

cover "request accepted in the snoop's acceptance cycle"
  request_flop.valid & snoop_flop.valid & entries[request_flop.entry].line = snoop_flop.line
  & !entries[request_flop.entry].hold;
