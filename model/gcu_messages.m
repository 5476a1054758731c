-- GCU message protocol

const
  -- sizes
  OPS: 2;
  VL_MAX: 3;
  ELEMENTS: 4;
  ROW_SIZE: 2;
  ROWS: 2;
  SLOTS: 4;
  BLOCKS: 2;
  WORDS: 2;
  LANE_CREDITS: 2;
  WINDOW: 2;
  ENTRY_SLOTS: 2;
  IDS: 2;
  RSP_CREDITS: 2;
  RET_DEPTH: 2;

  -- design choices (the specified design has every one at 0)
  ID_FREE_AT_RESPONSE: 0;
  ID_FREE_AT_READ: 0;
  IN_ORDER_RESPONSES: 0;
  SKIP_ROW_WAIT: 0;
  ANY_ROW_WRITEBACK: 0;
  NO_AGE_CLOSE: 0;

type
  op_t: 0..OPS-1;
  count_op_t: 0..OPS;
  vl_t: 1..VL_MAX;
  index_t: 0..VL_MAX-1;
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  word_t: 0..WORDS-1;
  lane_t: 0..1;
  credit_t: 0..LANE_CREDITS;
  entry_t: 0..WINDOW-1;
  fill_t: 0..ENTRY_SLOTS;
  pos_t: 0..ENTRY_SLOTS-1;
  id_t: 0..IDS-1;
  id_count_t: 0..IDS;
  rsp_credit_t: 0..RSP_CREDITS;
  buffer_t: 0..RSP_CREDITS-1;
  ret_t: 0..RET_DEPTH-1;
  ret_count_t: 0..RET_DEPTH;

  arrival_t: record
    slot: slot_t;
    block: block_t;
    word: word_t;
    last: boolean;
  end;

  lane_queue_t: record
    count: credit_t;
    item: array [0..LANE_CREDITS-1] of arrival_t;
  end;

  row_list_t: record
    count: fill_t;
    slot: array [pos_t] of slot_t;
    word: array [pos_t] of word_t;
  end;

  entry_state_t: enum { FREE, OPEN, CLOSED };
  entry_rec_t: record
    state: entry_state_t;
    block: block_t;
    age: 0..WINDOW-1;
    row: row_list_t;
  end;

  id_state_t: enum { ID_FREE, ID_WAIT, ID_READ };

  fabric_rec_t: record
    pending: boolean;
    block: block_t;
  end;

  response_rec_t: record
    valid: boolean;
    id: id_t;
    data: block_t;
    has_row: boolean;
    row: row_list_t;
    moved: array [pos_t] of boolean;
  end;

  returned_t: record
    slot: slot_t;
    block: block_t;
    word: word_t;
    id: id_t;
    presented: boolean;
  end;

  ret_lane_t: record
    count: ret_count_t;
    item: array [ret_t] of returned_t;
  end;

  rob_slot_t: record
    owned: boolean;
    op: op_t;
    index: index_t;
    block: block_t;
    word: word_t;
    present: boolean;
    data_block: block_t;
    data_word: word_t;
  end;

var
  -- generator and steering
  ops_accepted: count_op_t;
  elements_sent: 0..ELEMENTS;
  op_active: boolean;
  op_vl: vl_t;
  vl_log: array [op_t] of vl_t;
  op_indexed: boolean;
  op_next: index_t;
  op_row: row_t;
  next_block: 0..2;
  send_lane: lane_t;
  lane_credit: array [lane_t] of credit_t;
  row_tail: row_t;
  row_busy: array [row_t] of boolean;

  -- partition
  lane_queue: array [lane_t] of lane_queue_t;
  take_lane: lane_t;
  window: array [entry_t] of entry_rec_t;
  id_state: array [id_t] of id_state_t;
  id_left: array [id_t] of fill_t;
  table: array [id_t] of row_list_t;
  issue_order: array [id_t] of id_t;
  issued: id_count_t;
  response: array [buffer_t] of response_rec_t;
  ret_lane: array [lane_t] of ret_lane_t;

  -- fabric
  fabric: array [id_t] of fabric_rec_t;
  fabric_credit: rsp_credit_t;

  -- reorder buffer and writeback
  rob: array [slot_t] of rob_slot_t;
  row_head: row_t;
  wb_op: count_op_t;
  wb_index: 0..VL_MAX;

-- Functions

function lane_of(slot: slot_t): lane_t;
begin
  return slot % 2;
end;

function row_done(r: row_t): boolean;
begin
  for k: 0..ROW_SIZE-1 do
    if rob[r * ROW_SIZE + k].owned & !rob[r * ROW_SIZE + k].present then
      return false;
    endif;
  endfor;
  return row_busy[r]
    & !(op_active & op_next % ROW_SIZE != 0 & op_row = r);
end;

-- Blocks, and words within a block, that no element in flight uses are
-- interchangeable, so only the lowest unused one is offered.
function in_use(b: block_t; any_word: boolean; w: word_t): boolean;
begin
  return exists t: slot_t do
    rob[t].owned & rob[t].block = b & (any_word | rob[t].word = w)
  endexists;
end;

function fresh_block(b: block_t): boolean;
begin
  return in_use(b, true, 0)
    | forall c: block_t do c < b -> in_use(c, true, 0) endforall;
end;

function fresh_word(b: block_t; w: word_t): boolean;
begin
  return in_use(b, false, w)
    | forall v: word_t do v < w -> in_use(b, false, v) endforall;
end;

function free_id_exists(): boolean;
begin
  for i: id_t do
    if id_state[i] = ID_FREE then
      return true;
    endif;
  endfor;
  return false;
end;

function can_place(a: arrival_t): boolean;
begin
  for e: entry_t do
    if window[e].state = FREE then
      return true;
    endif;
    if window[e].state = OPEN & window[e].block = a.block then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_entry(e: entry_t);
begin
  window[e].state := FREE;
  undefine window[e].block;
  undefine window[e].age;
  undefine window[e].row;
  window[e].row.count := 0;
end;

procedure clear_response(b: buffer_t);
begin
  undefine response[b];
  response[b].valid := false;
end;

procedure append(e: entry_t; a: arrival_t);
var n: fill_t;
begin
  n := window[e].row.count;
  window[e].row.slot[n] := a.slot;
  window[e].row.word[n] := a.word;
  window[e].row.count := n + 1;
  if window[e].row.count = ENTRY_SLOTS | a.last then
    window[e].state := CLOSED;
  endif;
end;

procedure age_entries();
begin
  for e: entry_t do
    if window[e].state = OPEN & window[e].age < WINDOW-1 then
      window[e].age := window[e].age + 1;
    endif;
  endfor;
end;

procedure pop_lane(l: lane_t);
begin
  for k: 0..LANE_CREDITS-1 do
    if k < LANE_CREDITS-1 then
      lane_queue[l].item[k] := lane_queue[l].item[k + 1];
    endif;
  endfor;
  undefine lane_queue[l].item[LANE_CREDITS-1];
  lane_queue[l].count := lane_queue[l].count - 1;
end;

procedure pop_ret(l: lane_t; j: ret_t);
begin
  for k: ret_t do
    if k >= j & k < RET_DEPTH-1 then
      ret_lane[l].item[k] := ret_lane[l].item[k + 1];
    endif;
  endfor;
  undefine ret_lane[l].item[RET_DEPTH-1];
  ret_lane[l].count := ret_lane[l].count - 1;
end;

procedure free_id(i: id_t);
begin
  id_state[i] := ID_FREE;
  undefine table[i];
  table[i].count := 0;
  undefine id_left[i];
end;

-- Start

startstate "reset"
begin
  ops_accepted := 0;
  elements_sent := 0;
  op_active := false;
  undefine op_vl;
  undefine op_indexed;
  undefine op_next;
  undefine op_row;
  next_block := 2;
  send_lane := 0;
  for l: lane_t do
    lane_credit[l] := LANE_CREDITS;
    undefine lane_queue[l];
    lane_queue[l].count := 0;
    undefine ret_lane[l];
    ret_lane[l].count := 0;
  endfor;
  row_tail := 0;
  take_lane := 0;
  for r: row_t do
    row_busy[r] := false;
  endfor;
  for e: entry_t do
    clear_entry(e);
  endfor;
  for i: id_t do
    free_id(i);
    fabric[i].pending := false;
    undefine fabric[i].block;
    undefine issue_order[i];
  endfor;
  issued := 0;
  for b: buffer_t do
    clear_response(b);
  endfor;
  fabric_credit := RSP_CREDITS;
  for s: slot_t do
    undefine rob[s];
    rob[s].owned := false;
    rob[s].present := false;
  endfor;
  row_head := 0;
  for o: op_t do
    undefine vl_log[o];
  endfor;
  wb_op := 0;
  wb_index := 0;
end;

-- Operations and arrivals

ruleset vl: vl_t; indexed: boolean do
  rule "accept op"
    !op_active & ops_accepted < OPS
    & elements_sent + vl <= ELEMENTS
    & elements_sent + vl + (OPS - ops_accepted - 1) * VL_MAX >= ELEMENTS
  ==>
  begin
    op_active := true;
    op_vl := vl;
    elements_sent := elements_sent + vl;
    vl_log[ops_accepted] := vl;
    op_indexed := indexed;
    op_next := 0;
    next_block := 2;
  end;
endruleset;

-- A strided element carries the mark when its successor lies in another
-- block, so the choice of mark fixes whether the next block may change.
ruleset block: block_t; word: word_t; mark: boolean do
  rule "send element"
    op_active & lane_credit[send_lane] > 0
    & (next_block = 2 & fresh_block(block) | next_block = block)
    & fresh_word(block, word)
    & (op_next + 1 = op_vl -> mark)
    & (op_indexed -> (mark = (op_next + 1 = op_vl)))
    & (op_next % ROW_SIZE != 0 | !row_busy[row_tail] | SKIP_ROW_WAIT = 1)
  ==>
  var slot: slot_t; a: arrival_t;
  begin
    if op_next % ROW_SIZE = 0 then
      op_row := row_tail;
      row_busy[row_tail] := true;
      row_tail := (row_tail + 1) % ROWS;
    endif;
    slot := op_row * ROW_SIZE + op_next % ROW_SIZE;
    if rob[slot].owned then
      error "reorder slot given to a second element";
    endif;
    rob[slot].owned := true;
    rob[slot].op := ops_accepted;
    rob[slot].index := op_next;
    rob[slot].block := block;
    rob[slot].word := word;
    rob[slot].present := false;

    a.slot := slot;
    a.block := block;
    a.word := word;
    a.last := mark;
    lane_queue[send_lane].item[lane_queue[send_lane].count] := a;
    lane_queue[send_lane].count := lane_queue[send_lane].count + 1;
    lane_credit[send_lane] := lane_credit[send_lane] - 1;
    send_lane := 1 - send_lane;

    if op_next + 1 = op_vl then
      op_active := false;
      ops_accepted := ops_accepted + 1;
      undefine op_vl;
      undefine op_indexed;
      undefine op_next;
      undefine op_row;
      next_block := 2;
    else
      op_next := op_next + 1;
      if op_indexed then
        next_block := 2;
      elsif mark then
        -- with two blocks the other one
        next_block := 1 - block;
      else
        next_block := block;
      endif;
    endif;
  end;
endruleset;

-- Merge window

rule "take arrival"
  lane_queue[take_lane].count > 0
  & can_place(lane_queue[take_lane].item[0])
==>
var a: arrival_t; placed: boolean;
begin
  a := lane_queue[take_lane].item[0];
  placed := false;
  for e: entry_t do
    if !placed & window[e].state = OPEN & window[e].block = a.block then
      append(e, a);
      placed := true;
    endif;
  endfor;
  for e: entry_t do
    if !placed & window[e].state = FREE then
      age_entries();
      window[e].state := OPEN;
      window[e].block := a.block;
      window[e].age := 0;
      window[e].row.count := 0;
      append(e, a);
      placed := true;
    endif;
  endfor;
  pop_lane(take_lane);
  if lane_credit[take_lane] = LANE_CREDITS then
    error "arrival credit returned to a full counter";
  endif;
  lane_credit[take_lane] := lane_credit[take_lane] + 1;
  take_lane := 1 - take_lane;
end;

-- Make room only when every entry is open, because closed entries leave
-- by themselves.
ruleset e: entry_t do
  rule "evict oldest"
    lane_queue[take_lane].count > 0
    & !can_place(lane_queue[take_lane].item[0])
    & forall f: entry_t do window[f].state = OPEN endforall
    & forall f: entry_t do window[f].age <= window[e].age endforall
  ==>
  begin
    window[e].state := CLOSED;
  end;
endruleset;

ruleset e: entry_t do
  rule "close by age"
    NO_AGE_CLOSE = 0 & window[e].state = OPEN
  ==>
  begin
    window[e].state := CLOSED;
  end;
endruleset;

-- Requests and the outstanding table

ruleset e: entry_t do
  rule "issue request"
    window[e].state = CLOSED & free_id_exists()
  ==>
  var id: id_t; found: boolean;
  begin
    found := false;
    for i: id_t do
      if !found & id_state[i] = ID_FREE then
        id := i;
        found := true;
      endif;
    endfor;
    if table[id].count != 0 then
      error "table row written while it has an owner";
    endif;
    table[id] := window[e].row;
    id_state[id] := ID_WAIT;
    id_left[id] := window[e].row.count;
    if fabric[id].pending then
      error "request ID reused before its response";
    endif;
    fabric[id].pending := true;
    fabric[id].block := window[e].block;
    if IN_ORDER_RESPONSES = 1 then
      issue_order[issued] := id;
      issued := issued + 1;
    endif;
    clear_entry(e);
  end;
endruleset;

-- Fabric, out of order across IDs

ruleset id: id_t do
  rule "respond"
    fabric[id].pending & fabric_credit > 0
  ==>
  var placed: boolean;
  begin
    if id_state[id] != ID_WAIT then
      error "response for an ID that is not outstanding";
    endif;
    placed := false;
    for b: buffer_t do
      if !placed & !response[b].valid then
        response[b].valid := true;
        response[b].id := id;
        response[b].data := fabric[id].block;
        response[b].has_row := false;
        for k: pos_t do
          response[b].moved[k] := false;
        endfor;
        placed := true;
      endif;
    endfor;
    if !placed then
      error "response with no free buffer entry";
    endif;
    fabric_credit := fabric_credit - 1;
    fabric[id].pending := false;
    undefine fabric[id].block;
    id_state[id] := ID_READ;
    if ID_FREE_AT_RESPONSE = 1 then
      id_state[id] := ID_FREE;
      undefine id_left[id];
    endif;
  end;
endruleset;

-- Response buffer and splitter

ruleset b: buffer_t do
  rule "read table row"
    response[b].valid & !response[b].has_row
  ==>
  var id: id_t;
  begin
    id := response[b].id;
    if IN_ORDER_RESPONSES = 1 then
      id := issue_order[0];
      for k: 0..IDS-2 do
        if k + 1 < issued then
          issue_order[k] := issue_order[k + 1];
        endif;
      endfor;
      undefine issue_order[issued - 1];
      issued := issued - 1;
    endif;
    response[b].row := table[id];
    response[b].has_row := true;
    if ID_FREE_AT_READ = 1 then
      free_id(id);
    endif;
  end;
endruleset;

ruleset b: buffer_t; k: pos_t do
  rule "split element"
    response[b].valid & response[b].has_row
    & k < response[b].row.count & !response[b].moved[k]
    & ret_lane[lane_of(response[b].row.slot[k])].count < RET_DEPTH
  ==>
  var l: lane_t; n: ret_count_t; done: boolean;
  begin
    l := lane_of(response[b].row.slot[k]);
    n := ret_lane[l].count;
    ret_lane[l].item[n].slot := response[b].row.slot[k];
    ret_lane[l].item[n].block := response[b].data;
    ret_lane[l].item[n].word := response[b].row.word[k];
    ret_lane[l].item[n].id := response[b].id;
    ret_lane[l].item[n].presented := false;
    ret_lane[l].count := n + 1;
    response[b].moved[k] := true;

    -- Free the entry and its credit once every element has moved on.
    done := true;
    for j: pos_t do
      if j < response[b].row.count & !response[b].moved[j] then
        done := false;
      endif;
    endfor;
    if done then
      clear_response(b);
      if fabric_credit = RSP_CREDITS then
        error "response credit beyond the buffer";
      endif;
      fabric_credit := fabric_credit + 1;
    endif;
  end;
endruleset;

-- Return lanes and the bank arbiter

ruleset l: lane_t; j: ret_t do
  -- The arbiter answers each presentation before the lane presents again.
  -- The two-cycle loop with two presentations in flight is the pipeline
  -- model's.
  rule "present element"
    j < ret_lane[l].count & !ret_lane[l].item[j].presented
    & forall k: ret_t do
        k < ret_lane[l].count -> !ret_lane[l].item[k].presented
      endforall
  ==>
  begin
    ret_lane[l].item[j].presented := true;
  end;

  rule "refuse element"
    j < ret_lane[l].count & ret_lane[l].item[j].presented
  ==>
  begin
    ret_lane[l].item[j].presented := false;
  end;

  rule "grant element"
    j < ret_lane[l].count & ret_lane[l].item[j].presented
  ==>
  var item: returned_t;
  begin
    item := ret_lane[l].item[j];
    if !rob[item.slot].owned | rob[item.slot].present then
      error "element written to a reorder slot that does not expect it";
    endif;
    rob[item.slot].present := true;
    rob[item.slot].data_block := item.block;
    rob[item.slot].data_word := item.word;
    pop_ret(l, j);
    if ID_FREE_AT_READ = 0 & ID_FREE_AT_RESPONSE = 0 then
      if id_state[item.id] != ID_READ then
        error "grant for an element whose ID is not held";
      endif;
      id_left[item.id] := id_left[item.id] - 1;
      if id_left[item.id] = 0 then
        free_id(item.id);
      endif;
    endif;
  end;
endruleset;

-- Writeback

ruleset r: row_t do
  rule "write back row"
    row_done(r) & (r = row_head | ANY_ROW_WRITEBACK = 1)
  ==>
  begin
    for k: 0..ROW_SIZE-1 do
      alias s: rob[r * ROW_SIZE + k] do
        if s.owned then
          if s.op != wb_op | s.index != wb_index then
            error "writeback out of element order";
          endif;
          if s.data_block != s.block | s.data_word != s.word then
            error "element written back with another element's data";
          endif;
          if wb_index + 1 = vl_log[wb_op] then
            wb_op := wb_op + 1;
            wb_index := 0;
          else
            wb_index := wb_index + 1;
          endif;
        endif;
      endalias;
    endfor;
    for k: 0..ROW_SIZE-1 do
      undefine rob[r * ROW_SIZE + k];
      rob[r * ROW_SIZE + k].owned := false;
      rob[r * ROW_SIZE + k].present := false;
    endfor;
    row_busy[r] := false;
    row_head := (row_head + 1) % ROWS;
  end;
endruleset;

rule "all written back"
  ops_accepted = OPS & wb_op = OPS
==>
begin
end;

-- Properties

function buffered(): rsp_credit_t;
var n: rsp_credit_t;
begin
  n := 0;
  for b: buffer_t do
    if response[b].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "an ID has one owner"
  forall i: id_t do
    id_state[i] = ID_FREE -> !fabric[i].pending
  endforall;

invariant "a reorder slot has one owner"
  forall s: slot_t do
    rob[s].present -> rob[s].owned
  endforall;

invariant "response credits stay within the buffer"
  fabric_credit + buffered() = RSP_CREDITS;

liveness "every operation completes"
  ops_accepted = OPS & wb_op = OPS;

-- Collisions that the checks must reach

cover "both IDs wait for their responses"
  forall i: id_t do fabric[i].pending endforall;

cover "an operation waits for its reorder row"
  op_active & op_next % ROW_SIZE = 0 & row_busy[row_tail];

cover "two elements in flight at one address"
  exists s: slot_t do
    exists t: slot_t do
      s < t & rob[s].owned & rob[t].owned & !rob[s].present & !rob[t].present
      & rob[s].block = rob[t].block & rob[s].word = rob[t].word
    endexists
  endexists;

cover "one request serves two operations"
  exists i: id_t do
    id_state[i] = ID_WAIT & table[i].count = 2
    & rob[table[i].slot[0]].op != rob[table[i].slot[1]].op
  endexists;
