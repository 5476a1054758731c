-- GCU partition pipeline

const
  -- sizes
  ELEMENTS: 4;
  BLOCKS: 3;
  LANE_DEPTH: 2;
  WINDOW: 2;
  ENTRY_SLOTS: 2;
  AGE_MAX: 3;
  REACH: 2;
  IDS: 2;
  RSP_CREDITS: 2;
  RSP_ENTRIES: 2;
  RET_DEPTH: 2;

  -- design choices (the specified design has every one at 0)
  NO_ONE_FREE_SLOT_RULE: 0;
  JOIN_CLOSED_ENTRY: 0;
  TABLE_WRITE_DELAY: 0;
  ID_FREE_AT_READ: 0;
  FREE_LIST_BYPASS: 0;
  CREDIT_AT_READ: 0;
  LANE_DRIFT: 0;
  NO_AGE_CLOSE: 0;
  WINDOW_RESERVE: 0;
  WALKER_HEAD_ONLY: 0;

  -- return lanes of the stream: 0 alternates them, 1 puts elements 0 to 2
  -- on lane 0, so that both response entries can hold lane 0 elements
  RETURN_LANE_MAP: 0;

  STREAMS: (2 * BLOCKS) * (2 * BLOCKS) * (2 * BLOCKS) * (2 * BLOCKS);
  STALL_CHOICES: 1 + LANE_DRIFT;
  -- two more than the delay, so that no loop over the pipe is empty
  WRITE_STAGES: TABLE_WRITE_DELAY + 2;

type
  elem_t: 0..ELEMENTS-1;
  elem_count_t: 0..ELEMENTS;
  block_t: 0..BLOCKS-1;
  lane_t: 0..1;
  depth_t: 0..LANE_DEPTH;
  entry_t: 0..WINDOW-1;
  fill_t: 0..ENTRY_SLOTS+1;
  pos_t: 0..ENTRY_SLOTS-1;
  age_t: 0..AGE_MAX;
  id_t: 0..IDS-1;
  credit_t: 0..RSP_CREDITS+1;
  ret_t: 0..RET_DEPTH-1;
  ret_count_t: 0..RET_DEPTH;

  queue_t: record
    count: depth_t;
    item: array [0..LANE_DEPTH-1] of elem_t;
  end;

  row_t: record
    count: fill_t;
    slot: array [pos_t] of elem_t;
  end;

  entry_state_t: enum { FREE, OPEN, CLOSED };
  entry_rec_t: record
    state: entry_state_t;
    block: block_t;
    age: age_t;
    row: row_t;
  end;

  id_state_t: enum { ID_FREE, ID_OUT, ID_HELD };

  write_t: record
    valid: boolean;
    id: id_t;
    row: row_t;
  end;

  response_rec_t: record
    id: id_t;
    row: row_t;
    moved: array [pos_t] of boolean;
  end;

  ret_item_t: record
    elem: elem_t;
    id: id_t;
    now: boolean;
    last: boolean;
  end;

  ret_lane_t: record
    count: ret_count_t;
    item: array [ret_t] of ret_item_t;
  end;

  state_t: record
    -- top side of the arrival lanes
    sent: elem_count_t;
    block: array [elem_t] of block_t;
    mark: array [elem_t] of boolean;
    send_lane: lane_t;
    top_credit: array [lane_t] of depth_t;

    -- arrivals and merge window
    queue: array [lane_t] of queue_t;
    arr_credit: array [lane_t] of boolean;
    take_lane: lane_t;
    arr_count: 0..2;
    arr: array [0..1] of elem_t;
    window: array [entry_t] of entry_rec_t;

    -- request register, free list and outstanding table
    req_valid: boolean;
    req_id: id_t;
    id_state: array [id_t] of id_state_t;
    id_left: array [id_t] of fill_t;
    table: array [id_t] of row_t;
    written: array [id_t] of boolean;
    write_pipe: array [1..WRITE_STAGES] of write_t;

    -- fabric
    pending: array [id_t] of boolean;
    fabric_credit: credit_t;

    -- response capture, buffer and credit
    rsp_valid: boolean;
    rsp_id: id_t;
    rsp_count: 0..RSP_ENTRIES;
    rsp: array [0..RSP_ENTRIES-1] of response_rec_t;
    credit_out: boolean;

    -- return lanes and reorder buffer
    ret: array [lane_t] of ret_lane_t;
    granted: array [elem_t] of boolean;
  end;

var
  s: state_t;

-- Functions

function lane_of(e: elem_t): lane_t;
begin
  if RETURN_LANE_MAP = 1 then
    return (e = ELEMENTS - 1 ? 1 : 0);
  endif;
  return e % 2;
end;

function empty_row(): row_t;
var r: row_t;
begin
  undefine r;
  r.count := 0;
  return r;
end;

procedure clear_entry(var w: entry_rec_t);
begin
  undefine w;
  w.state := FREE;
end;

procedure push_row(var r: row_t; e: elem_t);
begin
  if r.count = ENTRY_SLOTS then
    error "merge window entry holds more slots than it has";
  endif;
  r.slot[r.count] := e;
  r.count := r.count + 1;
end;

-- Count the places that hold element e. Rows of the table count only
-- while their ID waits for its response.
function places(e: elem_t): 0..15;
var n: 0..15;
begin
  n := 0;
  for l: lane_t do
    for k: 0..LANE_DEPTH-1 do
      if k < s.queue[l].count & s.queue[l].item[k] = e then
        n := n + 1;
      endif;
    endfor;
  endfor;
  for k: 0..1 do
    if k < s.arr_count & s.arr[k] = e then
      n := n + 1;
    endif;
  endfor;
  for w: entry_t do
    if s.window[w].state != FREE then
      for k: pos_t do
        if k < s.window[w].row.count & s.window[w].row.slot[k] = e then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  for d: 1..WRITE_STAGES do
    if s.write_pipe[d].valid then
      for k: pos_t do
        if k < s.write_pipe[d].row.count & s.write_pipe[d].row.slot[k] = e then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  for i: id_t do
    if s.id_state[i] = ID_OUT & s.written[i] then
      for k: pos_t do
        if k < s.table[i].count & s.table[i].slot[k] = e then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  for b: 0..RSP_ENTRIES-1 do
    if b < s.rsp_count then
      for k: pos_t do
        if k < s.rsp[b].row.count & s.rsp[b].row.slot[k] = e
           & !s.rsp[b].moved[k] then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  for l: lane_t do
    for k: ret_t do
      if k < s.ret[l].count & s.ret[l].item[k].elem = e then
        n := n + 1;
      endif;
    endfor;
  endfor;
  if s.granted[e] then
    n := n + 1;
  endif;
  return n;
end;

-- Element streams

-- Decode stream number code into the block and mark of every element. A
-- number that names no stream gives false.
function decode(code: 0..STREAMS-1; var block: array [elem_t] of block_t;
                var mark: array [elem_t] of boolean): boolean;
var rest: 0..STREAMS-1; fresh: block_t; seen: 0..BLOCKS;
begin
  rest := code;
  seen := 0;
  for e: elem_t do
    block[e] := (rest % (2 * BLOCKS)) / 2;
    mark[e] := rest % 2 = 1;
    rest := rest / (2 * BLOCKS);

    -- name blocks in order of first use, since any renaming is equivalent
    if block[e] > seen then
      return false;
    endif;
    if block[e] = seen then
      seen := seen + 1;
    endif;

    -- a strided stream (used when entries never close by age) keeps its
    -- block until the mark and changes it after the mark
    if NO_AGE_CLOSE = 1 & e > 0 then
      if mark[e - 1] = (block[e] = block[e - 1]) then
        return false;
      endif;
    endif;
  endfor;
  return mark[ELEMENTS - 1];
end;

procedure reset();
begin
  undefine s;
  s.sent := 0;
  s.send_lane := 0;
  s.take_lane := 0;
  s.arr_count := 0;
  for l: lane_t do
    s.top_credit[l] := LANE_DEPTH;
    s.queue[l].count := 0;
    s.arr_credit[l] := false;
    s.ret[l].count := 0;
  endfor;
  for w: entry_t do
    clear_entry(s.window[w]);
  endfor;
  s.req_valid := false;
  for i: id_t do
    s.id_state[i] := ID_FREE;
    s.table[i] := empty_row();
    s.written[i] := false;
    s.pending[i] := false;
  endfor;
  for d: 1..WRITE_STAGES do
    s.write_pipe[d].valid := false;
  endfor;
  s.fabric_credit := RSP_CREDITS;
  s.rsp_valid := false;
  s.rsp_count := 0;
  s.credit_out := false;
  for e: elem_t do
    s.granted[e] := false;
  endfor;
end;

ruleset code: 0..STREAMS-1 do
startstate "reset"
var block: array [elem_t] of block_t; mark: array [elem_t] of boolean;
begin
  reset();
  if !decode(code, block, mark) then
    -- stand-in for numbers that name no stream: one block, every mark set
    for e: elem_t do
      block[e] := 0;
      mark[e] := true;
    endfor;
  endif;
  s.block := block;
  s.mark := mark;
end;
endruleset;

-- Start again once every element is back, so that only a stuck pipeline
-- has a state that no input changes.
rule "next stream"
  s.sent = ELEMENTS & forall e: elem_t do s.granted[e] endforall
==>
var block: array [elem_t] of block_t; mark: array [elem_t] of boolean;
begin
  block := s.block;
  mark := s.mark;
  reset();
  s.block := block;
  s.mark := mark;
end;

-- A walker may take from the entry after the head while the head still
-- holds an element of its lane and both entries have their slot lists
function can_take_ahead(st: state_t; l: lane_t): boolean;
begin
  return WALKER_HEAD_ONLY = 0 & st.rsp_count > 1
    & st.ret[l].count < RET_DEPTH
    & (exists k: pos_t do k < st.rsp[0].row.count & !st.rsp[0].moved[k]
         & lane_of(st.rsp[0].row.slot[k]) = l endexists)
    & (exists k: pos_t do k < st.rsp[1].row.count & !st.rsp[1].moved[k]
         & lane_of(st.rsp[1].row.slot[k]) = l endexists);
end;

-- One core_clk cycle. The parameters are the inputs of the cycle: how many
-- elements the top sends, whether req_ready is high, which ID the fabric
-- answers (IDS for none), ret_grant of both lanes, and whether the lane 0
-- queue is held back for a cycle (only with LANE_DRIFT).

ruleset send: 0..2; ready: boolean; answer: 0..IDS;
        grant: 0..3; stall: 0..STALL_CHOICES-1; ahead: 0..3 do
rule "cycle"
  -- inputs that change nothing are left out
  (ready -> s.req_valid)
  & (answer < IDS -> s.pending[answer] & s.fabric_credit > 0)
  & (grant % 2 = 1 -> exists k: ret_t do
       k < s.ret[0].count & s.ret[0].item[k].last endexists)
  & (grant / 2 = 1 -> exists k: ret_t do
       k < s.ret[1].count & s.ret[1].item[k].last endexists)
  & (ahead % 2 = 1 -> can_take_ahead(s, 0))
  & (ahead / 2 = 1 -> can_take_ahead(s, 1))
  & (send > 0 -> s.sent < ELEMENTS & s.top_credit[s.send_lane] > 0)
  & (send > 1 -> s.sent + 1 < ELEMENTS & s.top_credit[1 - s.send_lane] > 0)
==>
var
  o: state_t;
  count: 0..2;
  e: elem_t;
  lane: lane_t;
  consumed: 0..2;
  target: 0..WINDOW;
  hit: 0..WINDOW;
  stalled: boolean;
  needs_room: boolean;
  spare: 0..WINDOW;
  takes: 0..2;
  oldest: 0..WINDOW;
  pick: 0..WINDOW;
  load: boolean;
  transfer: boolean;
  new_id: 0..IDS;
  write_id: 0..IDS;
  write_row: row_t;
  read_row: row_t;
  head_done: boolean;
  chosen: 0..RET_DEPTH;
  gone: 0..RET_DEPTH;
  reads: 0..2;
  from: lane_t;
  from_entry: 0..1;
begin
  o := s;

  -- Send new elements on the arrival lanes
  count := send;
  for k: 0..1 do
    if k < count then
      e := o.sent + k;
      lane := (o.send_lane + k) % 2;
      s.queue[lane].item[s.queue[lane].count] := e;
      s.queue[lane].count := s.queue[lane].count + 1;
      s.top_credit[lane] := s.top_credit[lane] - 1;
    endif;
  endfor;
  s.sent := o.sent + count;
  s.send_lane := (o.send_lane + count) % 2;
  for l: lane_t do
    if o.arr_credit[l] then
      if s.top_credit[l] = LANE_DEPTH then
        error "arrival credit beyond the element queue";
      endif;
      s.top_credit[l] := s.top_credit[l] + 1;
    endif;
  endfor;

  -- Pick the closed entry for the request register
  transfer := o.req_valid & ready;
  pick := WINDOW;
  for w: entry_t do
    if pick = WINDOW & o.window[w].state = CLOSED then
      pick := w;
    endif;
  endfor;

  -- Read the outstanding table for the captured response
  read_row := empty_row();
  if o.rsp_valid then
    if !o.written[o.rsp_id] then
      error "outstanding table read before its row was written";
    endif;
    read_row := o.table[o.rsp_id];
    if ID_FREE_AT_READ = 1 then
      s.id_state[o.rsp_id] := ID_FREE;
      s.written[o.rsp_id] := false;
      undefine s.table[o.rsp_id];
      s.table[o.rsp_id].count := 0;
      undefine s.id_left[o.rsp_id];
    else
      s.id_state[o.rsp_id] := ID_HELD;
    endif;
  endif;

  -- Take an ID and load the request register
  new_id := IDS;
  for i: id_t do
    if new_id = IDS & (o.id_state[i] = ID_FREE
                       | FREE_LIST_BYPASS = 1 & s.id_state[i] = ID_FREE) then
      new_id := i;
    endif;
  endfor;
  load := pick < WINDOW & (!o.req_valid | transfer) & new_id < IDS;
  if transfer then
    if o.pending[o.req_id] then
      error "request ID reused while its response is outstanding";
    endif;
    s.pending[o.req_id] := true;
    s.req_valid := false;
    undefine s.req_id;
  endif;
  write_id := IDS;
  if load then
    s.req_valid := true;
    s.req_id := new_id;
    s.id_state[new_id] := ID_OUT;
    s.id_left[new_id] := o.window[pick].row.count;
    s.written[new_id] := false;
  endif;

  -- Write the table row, now or at the end of the write pipe
  if TABLE_WRITE_DELAY = 0 then
    if load then
      write_id := new_id;
      write_row := o.window[pick].row;
    endif;
  else
    if o.write_pipe[TABLE_WRITE_DELAY].valid then
      write_id := o.write_pipe[TABLE_WRITE_DELAY].id;
      write_row := o.write_pipe[TABLE_WRITE_DELAY].row;
    endif;
    for d: 2..WRITE_STAGES do
      if d <= TABLE_WRITE_DELAY then
        s.write_pipe[d] := o.write_pipe[d - 1];
      endif;
    endfor;
    undefine s.write_pipe[1];
    s.write_pipe[1].valid := false;
    if load then
      s.write_pipe[1].valid := true;
      s.write_pipe[1].id := new_id;
      s.write_pipe[1].row := o.window[pick].row;
    endif;
  endif;
  if write_id < IDS then
    if o.rsp_valid & o.rsp_id = write_id then
      error "outstanding table read and written in the same cycle";
    endif;
    s.table[write_id] := write_row;
    s.written[write_id] := true;
  endif;

  -- Merge arrivals into the window
  consumed := 0;
  stalled := false;
  target := WINDOW;
  needs_room := false;
  spare := 0;
  for w: entry_t do
    if o.window[w].state != OPEN then
      spare := spare + 1;
    endif;
  endfor;
  takes := o.arr_count;
  if WINDOW_RESERVE > 0 then
    -- take only as many arrivals as there are free entries
    takes := 0;
    for w: entry_t do
      if o.window[w].state = FREE & takes < o.arr_count then
        takes := takes + 1;
      endif;
    endfor;
    needs_room := takes < o.arr_count;
  endif;
  for k: 0..1 do
    if k < takes & !stalled then
      e := o.arr[k];
      hit := WINDOW;

      -- pair compare with the older arrival of this cycle
      if k = 1 & target < WINDOW & s.block[e] = s.window[target].block then
        if s.window[target].state = OPEN
           & (s.window[target].row.count < ENTRY_SLOTS
              | NO_ONE_FREE_SLOT_RULE = 1) then
          hit := target;
        elsif NO_ONE_FREE_SLOT_RULE = 1 & !s.mark[o.arr[0]] then
          hit := target;
        endif;
      else
        for w: entry_t do
          if hit = WINDOW & o.window[w].state = OPEN
             & o.window[w].block = s.block[e] & w != target then
            hit := w;
          endif;
        endfor;
        for w: entry_t do
          if hit = WINDOW & JOIN_CLOSED_ENTRY = 1
             & o.window[w].state = CLOSED & o.window[w].block = s.block[e]
             & o.window[w].row.count < ENTRY_SLOTS then
            hit := w;
          endif;
        endfor;
      endif;

      -- allocate on a miss
      if hit = WINDOW then
        for w: entry_t do
          if hit = WINDOW & o.window[w].state = FREE
             & s.window[w].state = FREE then
            hit := w;
            s.window[w].state := OPEN;
            s.window[w].block := s.block[e];
            s.window[w].age := 0;
            s.window[w].row := empty_row();
          endif;
        endfor;
      endif;

      if hit = WINDOW then
        stalled := true;
        needs_room := true;
      else
        push_row(s.window[hit].row, e);
        if s.window[hit].row.count >= ENTRY_SLOTS | s.mark[e] then
          s.window[hit].state := CLOSED;
        endif;
        target := hit;
        consumed := consumed + 1;
      endif;
    endif;
  endfor;

  -- Age open entries and close them at the merge reach
  for w: entry_t do
    if o.window[w].state = OPEN & s.window[w].state = OPEN then
      if o.window[w].age < AGE_MAX then
        s.window[w].age := o.window[w].age + 1;
      endif;
      if NO_AGE_CLOSE = 0 & s.window[w].age >= REACH then
        s.window[w].state := CLOSED;
      endif;
    endif;
  endfor;

  -- Close the oldest open entry when every entry is open and one is needed,
  -- or while fewer than the reserve are free or closed
  if needs_room & spare < (WINDOW_RESERVE > 0 ? WINDOW_RESERVE : 1)
     & exists w: entry_t do o.window[w].state = OPEN endexists then
    oldest := WINDOW;
    for w: entry_t do
      if o.window[w].state = OPEN then
        if oldest = WINDOW then
          oldest := w;
        elsif o.window[w].age > o.window[oldest].age then
          oldest := w;
        endif;
      endif;
    endfor;
    s.window[oldest].state := CLOSED;
  endif;

  -- Free the entry that went to the request register
  if load then
    clear_entry(s.window[pick]);
  endif;

  -- Refill the arrival registers from the element queues
  s.arr_count := o.arr_count - consumed;
  if consumed = 1 & o.arr_count = 2 then
    s.arr[0] := o.arr[1];
  endif;
  if s.arr_count = 0 then
    undefine s.arr;
  elsif s.arr_count = 1 then
    undefine s.arr[1];
  endif;
  for l: lane_t do
    s.arr_credit[l] := false;
  endfor;
  reads := 0;
  for k: 0..1 do
    from := (o.take_lane + k) % 2;
    if s.arr_count < 2 & o.queue[from].count > 0 & stall != from + 1
       & (reads = k | LANE_DRIFT = 1) then
      s.arr[s.arr_count] := o.queue[from].item[0];
      s.arr_count := s.arr_count + 1;
      for j: 0..LANE_DEPTH-1 do
        if j + 1 < s.queue[from].count then
          s.queue[from].item[j] := s.queue[from].item[j + 1];
        endif;
      endfor;
      s.queue[from].count := s.queue[from].count - 1;
      undefine s.queue[from].item[s.queue[from].count];
      s.arr_credit[from] := true;
      reads := reads + 1;
    endif;
  endfor;
  -- a lane read out of turn leaves the turn where it was
  if reads = 1 & !s.arr_credit[o.take_lane] then
    s.take_lane := o.take_lane;
  else
    s.take_lane := (o.take_lane + reads) % 2;
  endif;

  -- Fabric answers one outstanding request
  s.rsp_valid := answer < IDS;
  if answer < IDS then
    s.pending[answer] := false;
    s.fabric_credit := s.fabric_credit - 1;
    s.rsp_id := answer;
  else
    undefine s.rsp_id;
  endif;
  if o.credit_out then
    if s.fabric_credit = RSP_CREDITS then
      error "fabric credit beyond the response buffer";
    endif;
    s.fabric_credit := s.fabric_credit + 1;
  endif;

  -- Split the head response into the return lanes. A walker that still
  -- has an element in the head entry may take one of the next entry's
  -- instead, as it does when only that one is timely for the rotation.
  head_done := false;
  if o.rsp_count > 0 then
    for l: lane_t do
      from_entry := (l = 0 ? ahead % 2 : ahead / 2);
      chosen := RET_DEPTH;
      for k: pos_t do
        if chosen = RET_DEPTH & k < o.rsp[from_entry].row.count
           & !o.rsp[from_entry].moved[k]
           & lane_of(o.rsp[from_entry].row.slot[k]) = l
           & o.ret[l].count < RET_DEPTH then
          chosen := k;
        endif;
      endfor;
      if chosen < RET_DEPTH then
        s.rsp[from_entry].moved[chosen] := true;
        s.ret[l].item[o.ret[l].count].elem := o.rsp[from_entry].row.slot[chosen];
        s.ret[l].item[o.ret[l].count].id := o.rsp[from_entry].id;
        s.ret[l].item[o.ret[l].count].now := false;
        s.ret[l].item[o.ret[l].count].last := false;
        s.ret[l].count := o.ret[l].count + 1;
      endif;
    endfor;
    head_done := forall k: pos_t do
      k >= s.rsp[0].row.count | s.rsp[0].moved[k] endforall;
  endif;
  if head_done then
    for b: 0..RSP_ENTRIES-1 do
      if b + 1 < s.rsp_count then
        s.rsp[b] := s.rsp[b + 1];
      endif;
    endfor;
    undefine s.rsp[s.rsp_count - 1];
    s.rsp_count := s.rsp_count - 1;
  endif;
  s.credit_out := head_done & CREDIT_AT_READ = 0 | o.rsp_valid & CREDIT_AT_READ = 1;

  -- Buffer the captured response with its table row
  if o.rsp_valid then
    if s.rsp_count = RSP_ENTRIES then
      error "response arrived with the buffer full";
    endif;
    s.rsp[s.rsp_count].id := o.rsp_id;
    s.rsp[s.rsp_count].row := read_row;
    for k: pos_t do
      s.rsp[s.rsp_count].moved[k] := false;
    endfor;
    s.rsp_count := s.rsp_count + 1;
  endif;

  -- Apply ret_grant and choose the next presentation
  for l: lane_t do
    gone := RET_DEPTH;
    for k: ret_t do
      if k < o.ret[l].count & o.ret[l].item[k].last then
        s.ret[l].item[k].last := false;
        if (l = 0 & grant % 2 = 1) | (l = 1 & grant / 2 = 1) then
          gone := k;
        endif;
      endif;
    endfor;
    chosen := RET_DEPTH;
    for k: ret_t do
      if k < o.ret[l].count & k != gone then
        s.ret[l].item[k].last := o.ret[l].item[k].now;
        if chosen = RET_DEPTH & !o.ret[l].item[k].now then
          chosen := k;
        endif;
      endif;
    endfor;
    for k: ret_t do
      if k < o.ret[l].count & k != gone then
        s.ret[l].item[k].now := k = chosen;
      endif;
    endfor;
    if gone < RET_DEPTH then
      e := o.ret[l].item[gone].elem;
      if s.granted[e] then
        error "element granted twice";
      endif;
      s.granted[e] := true;
      if ID_FREE_AT_READ = 0 then
        s.id_left[o.ret[l].item[gone].id] := s.id_left[o.ret[l].item[gone].id] - 1;
        if s.id_left[o.ret[l].item[gone].id] = 0 then
          s.id_state[o.ret[l].item[gone].id] := ID_FREE;
          s.written[o.ret[l].item[gone].id] := false;
          undefine s.id_left[o.ret[l].item[gone].id];
          undefine s.table[o.ret[l].item[gone].id];
          s.table[o.ret[l].item[gone].id].count := 0;
        endif;
      endif;
      for k: ret_t do
        if k >= gone & k + 1 < s.ret[l].count then
          s.ret[l].item[k] := s.ret[l].item[k + 1];
        endif;
      endfor;
      s.ret[l].count := s.ret[l].count - 1;
      undefine s.ret[l].item[s.ret[l].count];
    endif;
  endfor;
end;
endruleset;

-- Properties

invariant "no entry holds more than its slots"
  forall w: entry_t do
    s.window[w].state != FREE -> s.window[w].row.count <= ENTRY_SLOTS
  endforall;

invariant "every element sent is in exactly one place"
  forall e: elem_t do
    e < s.sent -> places(e) = 1
  endforall;

invariant "response credits never exceed the buffer"
  s.fabric_credit + (s.credit_out ? 1 : 0) + (s.rsp_valid ? 1 : 0)
    + s.rsp_count <= RSP_ENTRIES;

liveness "every element is returned"
  s.sent = ELEMENTS & forall e: elem_t do s.granted[e] endforall;

-- Collisions that the checks must reach. The strided streams used with
-- NO_AGE_CLOSE reach only some of them, and skip the rest.

cover "two arrivals meet an entry with one free slot"
  NO_AGE_CLOSE = 1
  | s.arr_count = 2 & s.block[s.arr[0]] = s.block[s.arr[1]]
  & exists w: entry_t do
      s.window[w].state = OPEN & s.window[w].block = s.block[s.arr[0]]
      & s.window[w].row.count = ENTRY_SLOTS - 1
    endexists;

cover "an arrival meets an entry that closes by age"
  NO_AGE_CLOSE = 1
  | s.arr_count > 0
  & exists w: entry_t do
      s.window[w].state = OPEN & s.window[w].block = s.block[s.arr[0]]
      & s.window[w].age + 1 = REACH
    endexists;

cover "an arrival finds every entry open and none of its block"
  NO_AGE_CLOSE = 1
  | s.arr_count > 0
  & forall w: entry_t do
      s.window[w].state = OPEN & s.window[w].block != s.block[s.arr[0]]
    endforall;

cover "every ID outstanding"
  NO_AGE_CLOSE = 1
  | forall i: id_t do s.id_state[i] != ID_FREE endforall;

cover "a walker can take from the entry after the head"
  RETURN_LANE_MAP = 0 | WALKER_HEAD_ONLY = 1
  | can_take_ahead(s, 0) | can_take_ahead(s, 1);

cover "response buffer full"
  NO_AGE_CLOSE = 1
  | s.rsp_count = RSP_ENTRIES;

cover "two elements of one lane wait for their grants"
  NO_AGE_CLOSE = 1
  | exists l: lane_t do
    exists j: ret_t do
      exists k: ret_t do
        j < s.ret[l].count & k < s.ret[l].count
        & s.ret[l].item[j].now & s.ret[l].item[k].last
      endexists
    endexists
  endexists;

cover "an element arrives after the marked end of its block"
  LANE_DRIFT = 0
  | exists k: 0..1 do
      exists f: elem_t do
        k < s.arr_count & f > s.arr[k] & f < s.sent & s.mark[f]
        & s.block[f] = s.block[s.arr[k]]
        & (s.arr_count = 2 -> s.arr[1 - k] != f)
        & forall l: lane_t do
            forall j: 0..LANE_DEPTH-1 do
              j < s.queue[l].count -> s.queue[l].item[j] != f
            endforall
          endforall
      endexists
    endexists;
