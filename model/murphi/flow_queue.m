-- SIZES
const
  FLOWS: 2;                -- reservations are made on flow 0 only
  PORTS: 2;
  READERS: 2;
  BLOCKS: 5;
  BLOCK_WORDS: 2;          -- one byte per word
  FRAME_WORDS: 3;
  REQUESTS: 3;
  REQUEST_MAX: 3;
  RECORDS: 2;
  CREDITS: 2;              -- words a reader may have issued and not handed on
  LIMIT: 3;                -- flow block limit
  FLUSHES: 1;
  STALLS: 2;               -- length of the one segmenter stall, in cycles
  WATCHDOG: 12;
  STREAM: PORTS * FRAME_WORDS;

  -- 0 is the design, the others are planted faults for the checker to find
  FAULT: 0;

-- TYPES
type
  flow_t: 0..FLOWS - 1;
  port_t: 0..PORTS - 1;
  reader_t: 0..READERS - 1;
  block_t: 0..BLOCKS - 1;
  slot_t: 0..BLOCK_WORDS - 1;
  record_t: 0..RECORDS - 1;
  count_t: 0..BLOCKS;
  length_t: 0..FRAME_WORDS;
  offer_t: 0..FRAME_WORDS * FLOWS;
  position_t: 0..STREAM;
  bytes_t: 0..REQUEST_MAX;
  request_t: 0..REQUESTS;
  hops_t: 0..(BLOCK_WORDS + REQUEST_MAX) / BLOCK_WORDS;
  source_t: 0..READERS;      -- readers, then the records
  action_t: 0..REQUEST_MAX + 5;

  owner_kind_t: enum { OWNER_FREE, OWNER_FLOW, OWNER_PORT };

  owner_t: record
    kind: owner_kind_t;
    flow: flow_t;
    port: port_t;
  end;

  cell_t: record
    valid: boolean;
    flow: flow_t;
    position: position_t;
  end;

  port_phase_t: enum { PORT_IDLE, PORT_DECIDE, PORT_OPEN, PORT_COMMIT, PORT_DROP, PORT_ABORT };

  port_state_t: record
    -- MAC FIFO
    frame_length: length_t;    -- 0 until the frame's first word is offered
    frame_flow: flow_t;
    sent: length_t;
    finished: boolean;
    -- skid buffer: the head word and the word behind it
    count: 0..2;
    head_index: length_t;
    -- append
    phase: port_phase_t;
    flushed: boolean;
    drop_after: boolean;
    length: length_t;
    flow: flow_t;
    block: block_t;
    word: slot_t;
    words_left: length_t;
    new_blocks: count_t;
    remaining: count_t;
    popped: count_t;
    first_block: block_t;
    pop_pending: boolean;
    spare: block_t;
    spare_valid: boolean;
    link: block_t;
    tail_block: block_t;
    base: position_t;          -- ghost: stream index of the frame's first byte
  end;

  flow_entry_t: record
    tail_block: block_t;
    total: position_t;         -- the tail offset is the total modulo the block size
    blocks: count_t;
  end;

  operation_t: enum { OPERATION_COMMIT, OPERATION_FREE, OPERATION_DECIDE };

  reserve_phase_t: enum { RESERVE_IDLE, RESERVE_LOAD, RESERVE_DECIDE, RESERVE_WALK };

  record_state_t: record
    valid: boolean;
    done: boolean;
    oldest: boolean;
    newest: boolean;
    known: boolean;
    single: boolean;           -- last block is the first block
    held: boolean;             -- a block waits for the record's own read
    flow: flow_t;
    next: record_t;
    start: block_t;            -- extent, kept in a small memory
    last: block_t;
    hold: block_t;
  end;

  reservation_t: record
    id: record_t;
    flow: flow_t;
    block: block_t;
    offset: slot_t;
    bytes: bytes_t;
    sequence: request_t;
    base: position_t;          -- ghost: stream index of the first reserved byte
  end;

  link_user_t: enum { LINK_NONE, LINK_READER, LINK_WALK, LINK_SWEEP };

  sweep_phase_t: enum { SWEEP_IDLE, SWEEP_STEP, SWEEP_WAIT };

  reader_state_t: record
    active: boolean;
    id: record_t;
    first: boolean;            -- still in the reservation's first block
    block: block_t;
    word: slot_t;
    words_left: 0..REQUEST_MAX;
    lookup_wanted: boolean;
    next_block: block_t;
    next_valid: boolean;
    outstanding: 0..CREDITS;
    stored: 0..CREDITS;
    head_valid: boolean;
  end;

  stage_t: record
    valid: boolean;
    reader: reader_t;
    last: boolean;
    id: record_t;
    block: block_t;
    slot: slot_t;
    data: cell_t;
  end;

  -- segmenter side of one read port
  segment_t: record
    count: 0..REQUESTS;
    entry: array [0..1] of reservation_t;
    reading: boolean;
    received: bytes_t;
  end;

  event_t: enum { EVENT_NONE, EVENT_REQUEST, EVENT_FLUSH, EVENT_STALL };

-- STATE
var
  ports: array [port_t] of port_state_t;
  flushes: 0..FLUSHES;
  stalls: 0..STALLS;         -- stall cycles left
  stall_reader: reader_t;
  write_turn: boolean;

  free_list: array [0..BLOCKS - 1] of block_t;
  free_blocks: count_t;
  pop_turn: boolean;
  pop_port: port_t;
  popped: boolean;
  pop_block: block_t;

  links: array [block_t] of block_t;
  link_turn: boolean;
  link_user_issued: link_user_t;
  link_data: block_t;
  lookup_turn: reader_t;
  lookup_port_issued: reader_t;

  cells: array [block_t] of array [slot_t] of cell_t;
  pending_write: stage_t;

  flow_table: array [flow_t] of flow_entry_t;
  evaluate: boolean;
  finish: boolean;
  operation: operation_t;
  operation_port: port_t;
  decide_turn: boolean;
  state_data: flow_entry_t;
  frame_blocks: count_t;
  headroom: 0..LIMIT;
  available: count_t;
  admit_tail_block: block_t;
  admit_tail_offset: slot_t;

  committed_table: array [flow_t] of flow_entry_t;    -- blocks unused
  reserved_block: array [flow_t] of block_t;
  reserved_total: array [flow_t] of position_t;
  sequence_table: array [flow_t] of request_t;
  reserve_phase: reserve_phase_t;
  request_flow: flow_t;
  request_max: bytes_t;
  queued: position_t;
  loaded_tail_block: block_t;
  loaded_total: position_t;
  loaded_head_block: block_t;
  loaded_reserved: position_t;
  loaded_sequence: request_t;
  snapshot: position_t;      -- ghost: committed bytes when the tables were read
  walk_left: hops_t;
  walk_cursor: block_t;
  walk_start: block_t;
  walk_id: record_t;
  walk_reserved: position_t;

  records: array [record_t] of record_state_t;
  retire_pending: boolean;
  retire_second: boolean;    -- the first block is done with
  retire_id: record_t;
  retire_flow: flow_t;
  retire_start: block_t;

  merge_chosen: boolean;
  merge_pending: boolean;
  merge_into: record_t;
  merge_from: record_t;
  merge_past: boolean;       -- the later record ends past the joint block
  merge_release: boolean;    -- the joint block is freed at once
  merge_hold: boolean;       -- the joint block is held

  sweep: sweep_phase_t;
  sweep_cursor: block_t;
  sweep_left: count_t;
  sweep_port: port_t;

  -- freed blocks not yet taken off their flow's count
  read_release: boolean;
  read_release_block: block_t;
  read_release_reader: reader_t;
  read_release_flow: flow_t;
  reader_flow: array [reader_t] of flow_t;
  release_hold: array [reader_t] of boolean;
  release_count: array [source_t] of count_t;
  release_flow: array [source_t] of flow_t;
  free_source: source_t;

  readers: array [reader_t] of reader_state_t;
  issue_turn: reader_t;
  issued: stage_t;
  selected: stage_t;
  filled: stage_t;

  -- release arbiter and segmenters
  requests: request_t;
  request_pending: boolean;
  request_value: bytes_t;
  segments: array [reader_t] of segment_t;

  -- ghosts
  owner: array [block_t] of owner_t;
  written: array [flow_t] of position_t;
  reserved: array [flow_t] of position_t;
  sequence: array [flow_t] of request_t;
  watchdog: 0..WATCHDOG;

-- HELPERS
function owned_by_flow(b: block_t; f: flow_t): boolean;
begin
  return owner[b].kind = OWNER_FLOW & owner[b].flow = f;
end;

function owned_by_port(b: block_t; p: port_t): boolean;
begin
  return owner[b].kind = OWNER_PORT & owner[b].port = p;
end;

function flow_blocks(f: flow_t): count_t;
var count: count_t;
begin
  count := 0;
  for b: block_t do
    if owned_by_flow(b, f) then count := count + 1; endif;
  endfor;
  return count;
end;

function has_words(p: port_t): boolean;
begin
  return !ports[p].finished & (ports[p].frame_length = 0 | ports[p].sent < ports[p].frame_length);
end;

-- A MAC FIFO holds whole frames, so once a frame's first word is offered
-- the rest follow back to back. The first word states the frame's length
-- and flow. Port 0 sends a 3-byte frame to flow 0, port 1 a frame of 1 or
-- 3 bytes to either flow.
function offer_allowed(p: port_t; offer: offer_t): boolean;
var length: length_t;
begin
  if !has_words(p) then return offer = 0; endif;
  if ports[p].frame_length = 0 then
    if offer = 0 then return true; endif;
    length := (offer - 1) % FRAME_WORDS + 1;
    return (p = 1 | offer = FRAME_WORDS) & (length = 1 | length = FRAME_WORDS);
  endif;
  return offer = 1;
end;

-- One action a cycle: 0 none, then a reservation request with a maximum of
-- 0 to 3 bytes, a flush of each port and a stall of each segmenter. A flush
-- lasts one cycle, because a longer one only holds the port idle. The one
-- stall lasts STALLS cycles once it starts.
-- Only maxima of 1 and 3 bytes and flushes of port 1 are offered, to keep
-- the run short. A request made while no byte is queued still gives an
-- empty reservation.
function action_event(action: action_t): event_t;
begin
  if action = 0 then return EVENT_NONE; endif;
  if action <= REQUEST_MAX + 1 then return EVENT_REQUEST; endif;
  if action <= REQUEST_MAX + 3 then return EVENT_FLUSH; endif;
  return EVENT_STALL;
end;

function action_allowed(action: action_t): boolean;
begin
  switch action_event(action)
    case EVENT_NONE:
      return true;
    case EVENT_REQUEST:
      return !request_pending & requests < REQUESTS & (action = 2 | action = REQUEST_MAX + 1);
    case EVENT_FLUSH:
      return flushes > 0 & action = REQUEST_MAX + 3;
    else
      return stalls = STALLS & readers[action - REQUEST_MAX - 4].head_valid;
  endswitch;
end;

function all_done(): boolean;
begin
  return (forall p: port_t do
            ports[p].finished & ports[p].count = 0 & ports[p].phase = PORT_IDLE
          endforall)
       & requests = REQUESTS & !request_pending & reserve_phase = RESERVE_IDLE
       & (forall c: reader_t do
            segments[c].count = 0 & !readers[c].active & readers[c].outstanding = 0
          endforall)
       & !issued.valid & !selected.valid & !filled.valid
       & (forall r: record_t do !records[r].valid endforall)
       & !retire_pending & sweep = SWEEP_IDLE & !evaluate & !finish & !pending_write.valid
       & !read_release & !merge_chosen & !merge_pending & (forall i: source_t do release_count[i] = 0 endforall);
end;

-- A block goes back to the free list. Only one block is pushed a cycle.
procedure release_block(b: block_t);
begin
  assert owner[b].kind != OWNER_FREE "block freed twice";
  owner[b].kind := OWNER_FREE;
  undefine owner[b].flow;
  undefine owner[b].port;
  for k: slot_t do
    undefine cells[b][k];
    cells[b][k].valid := false;
  endfor;
  undefine links[b];
  free_list[free_blocks] := b;
  free_blocks := free_blocks + 1;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- START
-- Flow f starts with block f as its empty tail, the other blocks are free.
startstate "after clearing"
var i: 0..BLOCKS;
begin
  for p: port_t do
    undefine ports[p];
    ports[p].frame_length := 0;
    ports[p].sent := 0;
    ports[p].finished := false;
    ports[p].count := 0;
    ports[p].head_index := 0;
    ports[p].phase := PORT_IDLE;
    ports[p].flushed := false;
    ports[p].drop_after := false;
    ports[p].remaining := 0;
    ports[p].popped := 0;
    ports[p].pop_pending := false;
    ports[p].spare_valid := false;
  endfor;
  flushes := FLUSHES;
  stalls := STALLS;
  undefine stall_reader;
  write_turn := false;

  undefine free_list;
  i := 0;
  for b: block_t do
    undefine links[b];
    for k: slot_t do
      undefine cells[b][k];
      cells[b][k].valid := false;
    endfor;
    undefine owner[b];
    if b < FLOWS then
      owner[b].kind := OWNER_FLOW;
      owner[b].flow := b;
    else
      owner[b].kind := OWNER_FREE;
      free_list[i] := b;
      i := i + 1;
    endif;
  endfor;
  free_blocks := BLOCKS - FLOWS;
  pop_turn := false;
  pop_port := 0;
  popped := false;
  undefine pop_block;

  link_turn := false;
  link_user_issued := LINK_NONE;
  undefine link_data;
  lookup_turn := 0;
  undefine lookup_port_issued;
  clear_stage(pending_write);

  for f: flow_t do
    flow_table[f].tail_block := f;
    flow_table[f].total := 0;
    flow_table[f].blocks := 1;
    committed_table[f].tail_block := f;
    committed_table[f].total := 0;
    committed_table[f].blocks := 1;
    reserved_block[f] := f;
    reserved_total[f] := 0;
    sequence_table[f] := 0;
    written[f] := 0;
    reserved[f] := 0;
    sequence[f] := 0;
  endfor;
  evaluate := false;
  finish := false;
  operation := OPERATION_DECIDE;
  operation_port := 0;
  decide_turn := false;
  undefine state_data;
  undefine frame_blocks;
  undefine headroom;
  undefine available;
  undefine admit_tail_block;
  undefine admit_tail_offset;

  reserve_phase := RESERVE_IDLE;
  undefine request_flow;
  undefine request_max;
  undefine queued;
  undefine loaded_tail_block;
  undefine loaded_total;
  undefine loaded_head_block;
  undefine loaded_reserved;
  undefine loaded_sequence;
  undefine snapshot;
  undefine walk_left;
  undefine walk_cursor;
  undefine walk_start;
  undefine walk_id;
  undefine walk_reserved;
  for r: record_t do
    undefine records[r];
    records[r].valid := false;
  endfor;
  retire_pending := false;
  retire_second := false;
  undefine retire_id;
  undefine retire_flow;
  undefine retire_start;

  merge_chosen := false;
  merge_pending := false;
  undefine merge_into;
  undefine merge_from;
  undefine merge_past;
  undefine merge_release;
  undefine merge_hold;

  sweep := SWEEP_IDLE;
  undefine sweep_cursor;
  undefine sweep_left;
  undefine sweep_port;

  read_release := false;
  undefine read_release_block;
  undefine read_release_reader;
  undefine read_release_flow;
  for c: reader_t do
    undefine reader_flow[c];
    release_hold[c] := false;
  endfor;
  for i: source_t do
    release_count[i] := 0;
    undefine release_flow[i];
  endfor;
  undefine free_source;

  for c: reader_t do
    undefine readers[c];
    readers[c].active := false;
    readers[c].lookup_wanted := false;
    readers[c].next_valid := false;
    readers[c].outstanding := 0;
    readers[c].stored := 0;
    readers[c].head_valid := false;
    undefine segments[c];
    segments[c].count := 0;
    segments[c].reading := false;
  endfor;
  issue_turn := 0;
  clear_stage(issued);
  clear_stage(selected);
  clear_stage(filled);

  requests := 0;
  request_pending := false;
  undefine request_value;
  watchdog := 0;
end;

-- CLOCK
-- One firing is one core_clk cycle. The parameters are what the MAC FIFOs,
-- the release arbiter, the segmenters and the shell do in that cycle. An
-- offer of 0 is no word. A frame's first word is offered as its length plus
-- FRAME_WORDS times its flow, and every later word as 1.
ruleset offer0: offer_t; offer1: offer_t; action: action_t do
rule "cycle"
  offer_allowed(0, offer0) & offer_allowed(1, offer1) & action_allowed(action) & !all_done()
==>
var
  offer: array [port_t] of offer_t;
  event: event_t;
  flush: array [port_t] of boolean;
  -- port signals
  head_start: array [port_t] of boolean;
  head_last: array [port_t] of boolean;
  spare_last: array [port_t] of boolean;
  complete: array [port_t] of boolean;
  keep_head: array [port_t] of boolean;
  keep_spare: array [port_t] of boolean;
  push: array [port_t] of boolean;
  take: array [port_t] of boolean;
  crossing: array [port_t] of boolean;
  write_request: array [port_t] of boolean;
  write_grant: array [port_t] of boolean;
  pop_request: array [port_t] of boolean;
  pop_grant: array [port_t] of boolean;
  pop_valid: array [port_t] of boolean;
  busy: array [port_t] of boolean;
  abort_request: array [port_t] of boolean;
  abort_done: array [port_t] of boolean;
  decide_done: array [port_t] of boolean;
  commit_done: array [port_t] of boolean;
  decide_accept: boolean;
  other: port_t;
  other_busy: boolean;
  -- sequencer
  idle: boolean;
  pick_commit: boolean;
  pick_free: boolean;
  pick_decide: boolean;
  pick_port: port_t;
  commit_write: boolean;
  free_before: count_t;
  free_done: boolean;
  free_pick: source_t;
  counts_before: array [source_t] of count_t;
  flows_before: array [source_t] of flow_t;
  -- reservations
  reserve_ready: boolean;
  table_read: boolean;
  take_all: boolean;
  bytes: bytes_t;
  end_known: boolean;
  end_block: block_t;
  hops: hops_t;
  free_id: record_t;
  free_any: boolean;
  previous_id: record_t;
  previous_any: boolean;
  retire_any: boolean;
  retire_pick: record_t;
  retire_load: boolean;
  merge_ready: boolean;
  merge_any: boolean;
  merge_pick: record_t;
  merge_cancel: boolean;
  merge: boolean;
  retire_first: boolean;
  retire_held: boolean;
  retire_release: boolean;
  retire_finish: boolean;
  retire_advance: boolean;
  reserve_release: boolean;
  reserve_release_block: block_t;
  reserve_release_flow: flow_t;
  reserve_accept: boolean;
  walk_valid: boolean;
  walk_finish: boolean;
  walk_request: boolean;
  walk_block: block_t;
  extent_write: boolean;
  extent_id: record_t;
  reservation_valid: boolean;
  reservation: reservation_t;
  -- links and sweep
  lookup_request: array [reader_t] of boolean;
  lookup_block: array [reader_t] of block_t;
  lookup_any: boolean;
  lookup_port: reader_t;
  link_user: link_user_t;
  link_read_block: block_t;
  sweep_finished: boolean;
  sweep_read: boolean;
  sweep_push: boolean;
  -- readers
  read_valid: array [reader_t] of boolean;
  accept: array [reader_t] of boolean;
  crosses: array [reader_t] of boolean;
  leaving: array [reader_t] of boolean;
  ends_block: array [reader_t] of boolean;
  issue_request: array [reader_t] of boolean;
  issue_any: boolean;
  issue_port: reader_t;
  fill: array [reader_t] of boolean;
  load: array [reader_t] of boolean;
  pop_word: array [reader_t] of boolean;
  word_ready: array [reader_t] of boolean;
  -- next state
  next_ports: array [port_t] of port_state_t;
  next_records: array [record_t] of record_state_t;
  next_readers: array [reader_t] of reader_state_t;
  new_link_data: block_t;
  read_data: cell_t;
  candidate: reader_t;
  progress: boolean;
  eager: boolean;
  b: block_t;
  f: flow_t;
begin
  offer[0] := offer0;
  offer[1] := offer1;
  event := action_event(action);
  for p: port_t do
    flush[p] := event = EVENT_FLUSH & action - REQUEST_MAX - 2 = p;
  endfor;
  for c: reader_t do
    word_ready[c] := !(event = EVENT_STALL & action - REQUEST_MAX - 4 = c)
                     & !(stalls > 0 & stalls < STALLS & stall_reader = c);
  endfor;
  progress := false;
  free_before := free_blocks;
  counts_before := release_count;
  flows_before := release_flow;

  -- PORT SIGNALS
  for p: port_t do
    alias s: ports[p] do
      head_start[p] := s.count != 0 & s.head_index = 0;
      head_last[p] := s.count != 0 & s.head_index + 1 = s.frame_length;
      spare_last[p] := s.count = 2 & s.head_index + 2 = s.frame_length;

      -- A flush lets a frame whose last word is already held finish.
      complete[p] := s.count != 0 & (head_last[p] | spare_last[p])
                     & (s.phase = PORT_OPEN | s.phase = PORT_DECIDE
                        | ((s.phase = PORT_IDLE | s.phase = PORT_COMMIT) & head_start[p]));
      keep_head[p] := !flush[p] | complete[p];
      keep_spare[p] := !flush[p] | (complete[p] & !head_last[p]);

      push[p] := offer[p] != 0 & !flush[p] & s.count != 2;
      busy[p] := s.phase = PORT_OPEN | s.phase = PORT_COMMIT;
      if s.phase = PORT_OPEN then
        crossing[p] := s.word = BLOCK_WORDS - 1;
        write_request[p] := s.count != 0 & keep_head[p] & (!crossing[p] | s.spare_valid);
        pop_request[p] := s.remaining != 0 & !s.spare_valid & !s.pop_pending;
      else
        crossing[p] := false;
        write_request[p] := false;
        pop_request[p] := false;
      endif;
      abort_request[p] := s.phase = PORT_ABORT & !s.pop_pending & s.popped != 0;
    endalias;
  endfor;

  -- WRITE ARBITER
  write_grant[0] := write_request[0] & (!write_request[1] | !write_turn);
  write_grant[1] := write_request[1] & !write_grant[0];

  for p: port_t do
    switch ports[p].phase
      case PORT_IDLE: take[p] := ports[p].count != 0 & !head_start[p];
      case PORT_DROP: take[p] := ports[p].count != 0;
      case PORT_OPEN: take[p] := write_grant[p];
      else take[p] := false;
    endswitch;
    if !keep_head[p] then take[p] := false; endif;
  endfor;

  -- FREE LIST
  pop_grant[0] := free_blocks != 0 & pop_request[0] & (!pop_request[1] | !pop_turn);
  pop_grant[1] := free_blocks != 0 & pop_request[1] & !pop_grant[0];
  for p: port_t do
    pop_valid[p] := popped & pop_port = p;
  endfor;

  -- SEQUENCER
  idle := !evaluate & !finish;
  pick_commit := idle & (ports[0].phase = PORT_COMMIT | ports[1].phase = PORT_COMMIT);
  pick_free := false;
  free_pick := 0;
  for i := READERS to 0 by -1 do
    if release_count[i] != 0 then
      pick_free := idle & !pick_commit;
      free_pick := i;
    endif;
  endfor;
  pick_decide := idle & !pick_commit & !pick_free
                 & (ports[0].phase = PORT_DECIDE | ports[1].phase = PORT_DECIDE);
  pick_port := 0;
  if pick_commit then
    if ports[0].phase != PORT_COMMIT then pick_port := 1; endif;
  elsif pick_decide then
    if ports[1].phase = PORT_DECIDE & (ports[0].phase != PORT_DECIDE | decide_turn) then
      pick_port := 1;
    endif;
  endif;

  for p: port_t do
    decide_done[p] := false;
    commit_done[p] := false;
  endfor;
  commit_write := evaluate & operation = OPERATION_COMMIT;
  if commit_write then
    commit_done[operation_port] := true;
  endif;
  free_done := evaluate & operation = OPERATION_FREE;

  -- The second cycle of an admission compares what the first registered. A
  -- port whose flow is open on the other port gets no answer and asks again.
  decide_accept := false;
  if finish then
    other := 1 - operation_port;
    other_busy := false;
    if busy[other] & FAULT != 3 then
      other_busy := ports[other].flow = ports[operation_port].flow;
    endif;
    if !other_busy then
      decide_done[operation_port] := true;
      decide_accept := frame_blocks <= headroom & frame_blocks <= available;
    endif;
  endif;

  -- RESERVATION SIGNALS
  free_any := false;
  previous_any := false;
  retire_any := false;
  undefine free_id;
  undefine previous_id;
  undefine retire_pick;
  for r := RECORDS - 1 to 0 by -1 do
    if !records[r].valid then
      free_id := r;
      free_any := true;
    endif;
    if reserve_phase = RESERVE_DECIDE then
      if records[r].valid & records[r].newest & records[r].flow = request_flow then
        previous_id := r;
        previous_any := true;
      endif;
    endif;
    if records[r].valid & records[r].done & records[r].oldest & records[r].known then
      retire_pick := r;
      retire_any := true;
    endif;
  endfor;

  -- No table read is made in a cycle in which a commit writes the committed view.
  reserve_ready := reserve_phase = RESERVE_IDLE & free_any & (!commit_write | FAULT = 5);
  table_read := reserve_ready & request_pending;
  retire_load := !retire_pending & retire_any;

  -- A retirement frees the first block unless the record never left it, then
  -- the block it holds, and leaves outside DECIDE.
  retire_first := retire_pending & !retire_second & (!records[retire_id].single | FAULT = 8);
  retire_held := retire_pending & retire_second & records[retire_id].held & FAULT != 6;
  retire_release := retire_first | retire_held;
  retire_finish := retire_pending & retire_second & !retire_held
                   & (reserve_phase != RESERVE_DECIDE | FAULT = 2);

  -- A read record that is not its flow's oldest joins the record before it.
  -- The earlier record is chosen in one cycle, the pair's flags are registered
  -- in the next, and the join comes later, outside DECIDE. The pair is dropped
  -- when the earlier record's retirement has begun. A record that holds a
  -- block does not join.
  merge_any := false;
  undefine merge_pick;
  for r := RECORDS - 1 to 0 by -1 do
    merge_ready := false;
    if records[r].valid & !records[r].newest then
      alias x: records[records[r].next] do
        assert x.valid & x.flow = records[r].flow & !x.oldest "record's next is not its successor";
        merge_ready := x.done & x.known & !x.held;
      endalias;
      if retire_pending & retire_id = r then
        merge_ready := false;
      endif;
    endif;
    if merge_ready then
      merge_any := true;
      merge_pick := r;
    endif;
  endfor;
  merge_cancel := (merge_chosen | merge_pending) & retire_pending & retire_id = merge_into;

  -- RELEASE SIGNALS
  reserve_release := retire_release
                     | (merge_pending & !merge_cancel & reserve_phase != RESERVE_DECIDE & merge_release);
  if retire_release then
    reserve_release_flow := retire_flow;
    if retire_first then
      reserve_release_block := retire_start;
    else
      reserve_release_block := records[retire_id].hold;
    endif;
  elsif reserve_release then
    reserve_release_flow := records[merge_into].flow;
    reserve_release_block := records[merge_into].last;
  endif;

  walk_valid := link_user_issued = LINK_WALK;
  walk_finish := reserve_phase = RESERVE_WALK & walk_valid & walk_left = 1;
  walk_request := reserve_phase = RESERVE_WALK & !walk_finish;
  if walk_request then
    if walk_valid then walk_block := link_data; else walk_block := walk_cursor; endif;
  endif;

  -- SWEEP SIGNALS
  abort_done[0] := sweep = SWEEP_IDLE & abort_request[0];
  abort_done[1] := sweep = SWEEP_IDLE & abort_request[1] & !abort_request[0];
  sweep_finished := sweep = SWEEP_STEP & sweep_left = 0;
  sweep_read := sweep = SWEEP_STEP & !sweep_finished & !read_release;

  -- READER SIGNALS
  -- Segmenters ask for a read as soon as they hold a reservation.
  for c: reader_t do
    read_valid[c] := segments[c].count > 0 & !segments[c].reading;
    accept[c] := read_valid[c] & !readers[c].active;
    crosses[c] := false;
    if accept[c] then
      crosses[c] := segments[c].entry[0].bytes > BLOCK_WORDS - segments[c].entry[0].offset;
    endif;
    if readers[c].active then
      leaving[c] := readers[c].word = BLOCK_WORDS - 1 & readers[c].words_left != 1;
      -- a word holds one byte, so a last word always ends at its last lane
      ends_block[c] := (!readers[c].first | FAULT = 7) & readers[c].word = BLOCK_WORDS - 1
                       & (leaving[c] | (readers[c].words_left = 1 & segments[c].entry[0].bytes != 0));
      issue_request[c] := readers[c].outstanding != CREDITS & (!leaving[c] | readers[c].next_valid)
                          & !(release_hold[c] & ends_block[c]);
    else
      leaving[c] := false;
      ends_block[c] := false;
      issue_request[c] := false;
    endif;
    lookup_request[c] := readers[c].lookup_wanted | (accept[c] & crosses[c]);
    if readers[c].lookup_wanted then
      lookup_block[c] := readers[c].block;
    elsif accept[c] & crosses[c] then
      lookup_block[c] := segments[c].entry[0].block;
    endif;
    fill[c] := filled.valid & filled.reader = c;
    load[c] := readers[c].stored != 0 & (!readers[c].head_valid | word_ready[c]);
    pop_word[c] := readers[c].head_valid & word_ready[c];
  endfor;

  issue_any := false;
  for i := READERS - 1 to 0 by -1 do
    candidate := (issue_turn + i) % READERS;
    if issue_request[candidate] then
      issue_any := true;
      issue_port := candidate;
    endif;
  endfor;

  lookup_any := false;
  for i := READERS - 1 to 0 by -1 do
    candidate := (lookup_turn + i) % READERS;
    if lookup_request[candidate] then
      lookup_any := true;
      lookup_port := candidate;
    endif;
  endfor;

  -- LINK PORT
  -- The readers' look-ahead takes turns with the walk or the sweep, and the
  -- walk goes before the sweep.
  link_user := LINK_NONE;
  if lookup_any & (link_turn | !(walk_request | sweep_read)) then
    link_user := LINK_READER;
    link_read_block := lookup_block[lookup_port];
  elsif walk_request then
    link_user := LINK_WALK;
    link_read_block := walk_block;
  elsif sweep_read then
    link_user := LINK_SWEEP;
    link_read_block := sweep_cursor;
  endif;

  -- PUSH
  -- A reader's block goes first, the sweep pushes a block in the cycle its
  -- link is read, and a record's block waits for both.
  sweep_push := link_user = LINK_SWEEP;
  reserve_accept := reserve_release & !read_release & !sweep_push;
  if reserve_accept & release_count[READERS] != 0 then
    reserve_accept := release_flow[READERS] = reserve_release_flow;
  endif;
  merge := merge_pending & !merge_cancel & reserve_phase != RESERVE_DECIDE
           & (!merge_release | (!retire_release & reserve_accept));
  retire_advance := retire_pending & !retire_second & (!retire_first | reserve_accept);

  -- RAM READS
  -- Every memory here returns X when it reads the word it writes in the same
  -- cycle, so each read is checked against the writes of its cycle.
  if link_user != LINK_NONE then
    switch link_user
      case LINK_READER:
        assert owner[link_read_block].kind = OWNER_FLOW "reader follows the link of a block not held";
        assert !isundefined(links[link_read_block]) "reader follows a link never written";
      case LINK_WALK:
        assert owner[link_read_block].kind = OWNER_FLOW "walk follows the link of a block not held";
        assert !isundefined(links[link_read_block]) "walk follows a link never written";
      case LINK_SWEEP:
        assert owner[link_read_block].kind != OWNER_FREE "sweep follows the link of a free block";
    endswitch;
    if popped then
      assert ports[pop_port].link != link_read_block "link read meets its write";
    endif;
    if isundefined(links[link_read_block]) then
      undefine new_link_data;
    else
      new_link_data := links[link_read_block];
    endif;
  else
    undefine new_link_data;
  endif;

  -- An empty reservation reads one word with every lane masked, so it may
  -- meet a write to the flow's tail.
  if issued.valid then
    if segments[issued.reader].entry[0].bytes > 0 then
      assert owned_by_flow(issued.block, segments[issued.reader].entry[0].flow)
        "read of a block not held by the flow";
      if pending_write.valid then
        assert pending_write.block != issued.block | pending_write.slot != issued.slot
          "data read meets its write";
      endif;
    endif;
    read_data := cells[issued.block][issued.slot];
  endif;

  -- NEXT STATE: PORTS
  for p: port_t do
    next_ports[p] := ports[p];
  endfor;
  for p: port_t do
    alias s: ports[p] do
    alias n: next_ports[p] do

      -- MAC FIFO and skid buffer, a flush empties the FIFO
      if offer[p] != 0 & s.frame_length = 0 then
        n.frame_length := (offer[p] - 1) % FRAME_WORDS + 1;
        n.frame_flow := (offer[p] - 1) / FRAME_WORDS;
      endif;
      if push[p] then
        n.sent := s.sent + 1;
        progress := true;
      endif;
      if flush[p] then
        n.finished := true;
        progress := true;
      endif;
      if take[p] then
        n.head_index := s.head_index + 1;
        if s.count = 2 & keep_spare[p] then
          n.count := 1 + (push[p] ? 1 : 0);
        else
          n.count := (push[p] ? 1 : 0);
        endif;
        progress := true;
      elsif push[p] then
        n.count := s.count + 1;
      else
        if s.count = 2 & !keep_spare[p] then n.count := 1; endif;
        if s.count != 0 & !keep_head[p] then n.count := 0; endif;
      endif;
      if n.frame_length > 0 & n.sent = n.frame_length then
        n.finished := true;
      endif;

      -- block supply
      if pop_grant[p] then
        n.remaining := s.remaining - 1;
        n.pop_pending := true;
        progress := true;
      endif;
      if pop_valid[p] then
        n.pop_pending := false;
        n.spare := pop_block;
        n.spare_valid := true;
        n.link := pop_block;
        n.popped := s.popped + 1;
        if s.popped = 0 then n.first_block := pop_block; endif;
        progress := true;
      endif;

      switch s.phase
        case PORT_IDLE:
          if head_start[p] & keep_head[p] then
            n.length := s.frame_length;
            n.flow := s.frame_flow;
            n.flushed := false;
            n.phase := PORT_DECIDE;
          endif;

        case PORT_DECIDE:
          if !keep_head[p] then n.flushed := true; endif;
          if decide_done[p] then
            progress := true;
            if s.flushed | !keep_head[p] then
              n.phase := PORT_IDLE;
            elsif !decide_accept then
              n.phase := PORT_DROP;
            else
              n.block := admit_tail_block;
              n.word := admit_tail_offset;
              n.words_left := s.length;
              n.new_blocks := frame_blocks;
              n.remaining := frame_blocks;
              n.popped := 0;
              n.spare_valid := false;
              n.link := admit_tail_block;
              n.base := written[s.flow];
              n.phase := PORT_OPEN;
            endif;
          endif;

        case PORT_OPEN:
          if !keep_head[p] then
            n.remaining := 0;
            n.drop_after := false;
            n.phase := PORT_ABORT;
          elsif write_grant[p] then
            n.words_left := s.words_left - 1;
            if crossing[p] then
              n.block := s.spare;
              n.word := 0;
              n.spare_valid := false;
            else
              n.word := s.word + 1;
            endif;
            if s.words_left = 1 then
              if crossing[p] then n.tail_block := s.spare; else n.tail_block := s.block; endif;
              n.phase := PORT_COMMIT;
            endif;
          endif;

        case PORT_COMMIT:
          if commit_done[p] then
            n.phase := PORT_IDLE;
          endif;

        case PORT_DROP:
          if flush[p] then
            n.phase := PORT_IDLE;
          elsif head_last[p] then
            n.phase := PORT_IDLE;
          endif;

        case PORT_ABORT:
          if flush[p] then n.drop_after := false; endif;
          if !s.pop_pending & (s.popped = 0 | abort_done[p]) then
            n.spare_valid := false;
            n.popped := 0;
            if s.drop_after & !flush[p] then n.phase := PORT_DROP; else n.phase := PORT_IDLE; endif;
          endif;
      endswitch;

      -- registers of an idle append hold no meaning
      if (n.phase = PORT_IDLE | n.phase = PORT_DROP) & !n.pop_pending then
        undefine n.length;
        undefine n.flow;
        undefine n.block;
        undefine n.word;
        undefine n.words_left;
        undefine n.new_blocks;
        undefine n.first_block;
        undefine n.spare;
        undefine n.link;
        undefine n.tail_block;
        undefine n.base;
        n.remaining := 0;
        n.popped := 0;
        n.spare_valid := false;
        n.flushed := false;
        n.drop_after := false;
      endif;
    endalias;
    endalias;
  endfor;

  -- DATA WRITE
  -- The lanes take a granted word one cycle after the grant.
  if pending_write.valid then
    cells[pending_write.block][pending_write.slot] := pending_write.data;
  endif;
  clear_stage(pending_write);
  for p: port_t do
    if write_grant[p] then
      progress := true;
      alias s: ports[p] do
        assert owned_by_flow(s.block, s.flow) | owned_by_port(s.block, p) "write into a block not held";
        if crossing[p] then
          assert owned_by_port(s.spare, p) "crossing into a block not held";
        endif;
        pending_write.valid := true;
        pending_write.block := s.block;
        pending_write.slot := s.word;
        pending_write.data.valid := true;
        pending_write.data.flow := s.flow;
        pending_write.data.position := s.base + s.length - s.words_left;
      endalias;
    endif;
  endfor;
  if write_grant[0] | write_grant[1] then
    write_turn := write_grant[0];
  endif;

  -- NEXT STATE: FREE LIST AND LINKS
  if popped then
    assert owned_by_port(pop_block, pop_port) "popped block not held by its port";
    if FAULT = 4 & ports[1 - pop_port].phase = PORT_OPEN then
      -- planted: the block is linked after the other port's block
      links[ports[1 - pop_port].link] := pop_block;
    else
      links[ports[pop_port].link] := pop_block;
    endif;
  endif;
  popped := pop_grant[0] | pop_grant[1];
  if popped then
    b := free_list[0];
    assert owner[b].kind = OWNER_FREE "free list holds a used block";
    for i := 0 to BLOCKS - 2 do
      if i + 1 < free_blocks then free_list[i] := free_list[i + 1]; else undefine free_list[i]; endif;
    endfor;
    undefine free_list[BLOCKS - 1];
    free_blocks := free_blocks - 1;
    pop_block := b;
    if pop_grant[0] then pop_port := 0; else pop_port := 1; endif;
    pop_turn := pop_grant[0];
    owner[b].kind := OWNER_PORT;
    owner[b].port := pop_port;
    undefine owner[b].flow;
  else
    undefine pop_block;
  endif;

  -- NEXT STATE: FREED BLOCKS
  -- The sequencer takes a source's count off its flow's block count, and a
  -- block freed in the same cycle starts the next count.
  for i: source_t do
    if i < READERS then
      if read_release & read_release_reader = i then
        if release_count[i] != 0 then
          assert release_flow[i] = read_release_flow "a reader's count mixes two flows";
        endif;
        if free_done & free_source = i then
          release_count[i] := 1;
        else
          release_count[i] := release_count[i] + 1;
        endif;
        release_flow[i] := read_release_flow;
      elsif free_done & free_source = i then
        release_count[i] := 0;
      endif;
    else
      if reserve_accept then
        if free_done & free_source = i then
          release_count[i] := 1;
        else
          release_count[i] := release_count[i] + 1;
        endif;
        release_flow[i] := reserve_release_flow;
      elsif free_done & free_source = i then
        release_count[i] := 0;
      endif;
    endif;
    if release_count[i] = 0 then
      undefine release_flow[i];
    endif;
  endfor;

  -- NEXT STATE: SEQUENCER
  -- The flow state is read when an operation is picked and written in its
  -- next cycle, and no pick happens in that cycle, so no read meets a write.
  if evaluate then
    if operation = OPERATION_FREE then f := flows_before[free_source]; else f := ports[operation_port].flow; endif;
    switch operation
      case OPERATION_COMMIT:
        progress := true;
        alias s: ports[operation_port] do
          flow_table[f].tail_block := s.tail_block;
          flow_table[f].total := state_data.total + s.length;
          flow_table[f].blocks := state_data.blocks + s.new_blocks;
          committed_table[f].tail_block := s.tail_block;
          committed_table[f].total := state_data.total + s.length;
          assert written[f] = s.base "frame committed out of stream order";
          written[f] := s.base + s.length;
          assert (state_data.total + s.length) % BLOCK_WORDS = s.word "tail offset differs from the byte total";
          for blk: block_t do
            if owned_by_port(blk, operation_port) then
              owner[blk].kind := OWNER_FLOW;
              owner[blk].flow := f;
              undefine owner[blk].port;
            endif;
          endfor;
        endalias;
      case OPERATION_FREE:
        progress := true;
        flow_table[f].blocks := state_data.blocks - counts_before[free_source];
      case OPERATION_DECIDE:
        frame_blocks := (state_data.total % BLOCK_WORDS + ports[operation_port].length) / BLOCK_WORDS;
        headroom := LIMIT - state_data.blocks;
        available := free_before - ports[1 - operation_port].remaining;
        admit_tail_block := state_data.tail_block;
        admit_tail_offset := state_data.total % BLOCK_WORDS;
    endswitch;
  endif;
  if finish then
    if decide_done[operation_port] then
      progress := true;
      decide_turn := operation_port = 0;
    endif;
    undefine frame_blocks;
    undefine headroom;
    undefine available;
    undefine admit_tail_block;
    undefine admit_tail_offset;
  endif;
  if pick_commit | pick_free | pick_decide then
    assert !evaluate "flow state read meets its write";
  endif;
  finish := evaluate & operation = OPERATION_DECIDE;
  evaluate := pick_commit | pick_free | pick_decide;
  if evaluate then
    if pick_commit then
      operation := OPERATION_COMMIT;
    elsif pick_free then
      operation := OPERATION_FREE;
    else
      operation := OPERATION_DECIDE;
    endif;
    operation_port := pick_port;
    if pick_free then
      free_source := free_pick;
      state_data := flow_table[flows_before[free_pick]];
    else
      undefine free_source;
      state_data := flow_table[ports[pick_port].flow];
    endif;
  else
    undefine state_data;
  endif;

  -- NEXT STATE: RECORDS
  for r: record_t do
    next_records[r] := records[r];
  endfor;
  if filled.valid & filled.last then
    next_records[filled.id].done := true;
  endif;
  if FAULT = 1 & filled.valid then
    if segments[filled.reader].received = 0 then
      -- planted: the reservation counts as read after its first word
      next_records[filled.id].done := true;
    endif;
  endif;

  -- NEXT STATE: RESERVATIONS
  reservation_valid := false;
  extent_write := false;
  switch reserve_phase
    case RESERVE_IDLE:
      if table_read then
        assert !commit_write "committed view read meets its write";
        progress := true;
        request_flow := 0;
        request_max := request_value;
        -- the load stage's sums are formed from the tables read here
        queued := committed_table[0].total - reserved_total[0];
        loaded_tail_block := committed_table[0].tail_block;
        loaded_total := committed_table[0].total;
        loaded_head_block := reserved_block[0];
        loaded_reserved := reserved_total[0];
        loaded_sequence := sequence_table[0];
        snapshot := written[0];
        request_pending := false;
        undefine request_value;
        reserve_phase := RESERVE_LOAD;
      endif;

    case RESERVE_LOAD:
      progress := true;
      reserve_phase := RESERVE_DECIDE;

    case RESERVE_DECIDE:
      progress := true;
      f := request_flow;
      take_all := request_max >= queued;
      if take_all then bytes := queued; else bytes := request_max; endif;
      hops := (loaded_reserved % BLOCK_WORDS + request_max) / BLOCK_WORDS;
      end_known := take_all | hops = 0;
      if take_all then end_block := loaded_tail_block; else end_block := loaded_head_block; endif;

      -- ghost checks of the reserved range
      assert reserved[f] = loaded_reserved "reserve head lost bytes";
      assert sequence[f] = loaded_sequence "sequence number skipped";
      assert reserved[f] + bytes <= snapshot "reservation takes uncommitted bytes";
      if bytes < request_max then
        assert reserved[f] + bytes = snapshot "pad would not follow a whole frame";
      endif;

      reservation_valid := true;
      reservation.id := free_id;
      reservation.flow := f;
      reservation.block := loaded_head_block;
      reservation.offset := loaded_reserved % BLOCK_WORDS;
      reservation.bytes := bytes;
      reservation.sequence := loaded_sequence;
      reservation.base := reserved[f];
      reserved[f] := reserved[f] + bytes;
      sequence[f] := sequence[f] + 1;

      if end_known then
        reserved_block[f] := end_block;
      else
        reserved_block[f] := loaded_head_block;
      endif;
      if take_all then
        reserved_total[f] := loaded_total;
      else
        reserved_total[f] := loaded_reserved + request_max;
      endif;
      sequence_table[f] := loaded_sequence + 1;

      next_records[free_id].valid := true;
      next_records[free_id].done := false;
      next_records[free_id].oldest := !previous_any;
      next_records[free_id].newest := true;
      next_records[free_id].known := end_known;
      next_records[free_id].single := end_known & end_block = loaded_head_block;
      next_records[free_id].held := false;
      undefine next_records[free_id].hold;
      next_records[free_id].flow := f;
      undefine next_records[free_id].next;
      next_records[free_id].start := loaded_head_block;
      next_records[free_id].last := end_block;
      extent_write := true;
      extent_id := free_id;
      if previous_any then
        next_records[previous_id].newest := false;
        next_records[previous_id].next := free_id;
      endif;

      undefine queued;
      undefine loaded_tail_block;
      undefine loaded_total;
      undefine loaded_sequence;
      undefine snapshot;
      if end_known then
        reserve_phase := RESERVE_IDLE;
        undefine request_flow;
        undefine request_max;
        undefine loaded_head_block;
        undefine loaded_reserved;
      else
        walk_left := hops;
        walk_cursor := loaded_head_block;
        walk_start := loaded_head_block;
        walk_id := free_id;
        walk_reserved := loaded_reserved + request_max;
        undefine loaded_head_block;
        undefine loaded_reserved;
        reserve_phase := RESERVE_WALK;
      endif;

    case RESERVE_WALK:
      if walk_finish then
        progress := true;
        reserved_block[request_flow] := link_data;
        reserved_total[request_flow] := walk_reserved;
        next_records[walk_id].last := link_data;
        next_records[walk_id].known := true;
        extent_write := true;
        extent_id := walk_id;
        reserve_phase := RESERVE_IDLE;
        undefine request_flow;
        undefine request_max;
        undefine walk_left;
        undefine walk_cursor;
        undefine walk_start;
        undefine walk_id;
        undefine walk_reserved;
      else
        if walk_valid then
          progress := true;
          walk_left := walk_left - 1;
        endif;
        walk_cursor := walk_block;
      endif;
  endswitch;

  -- The extent of a record is read one cycle ahead of its retirement.
  if retire_load then
    if extent_write then
      assert extent_id != retire_pick "extent read meets its write";
    endif;
    retire_pending := true;
    retire_second := false;
    retire_id := retire_pick;
    retire_flow := records[retire_pick].flow;
    retire_start := records[retire_pick].start;
    progress := true;
  endif;

  if merge then
    progress := true;
    assert records[merge_into].valid & records[merge_into].known "merge joins a record whose walk is open";
    assert records[merge_into].next = merge_from "merge joins a record that is not the next";
    next_records[merge_from].valid := false;
    next_records[merge_into].newest := records[merge_from].newest;
    if records[merge_from].newest then
      undefine next_records[merge_into].next;
    else
      next_records[merge_into].next := records[merge_from].next;
    endif;
    next_records[merge_into].last := records[merge_from].last;
    if merge_past then
      next_records[merge_into].single := false;
    endif;
    if merge_hold then
      next_records[merge_into].held := true;
      next_records[merge_into].hold := records[merge_into].last;
    endif;
  endif;

  -- The flags of the pair are registered a cycle after it is chosen.
  if merge_chosen then
    progress := true;
    merge_chosen := false;
    if merge_cancel then
      undefine merge_into;
    else
      merge_pending := true;
      merge_from := records[merge_into].next;
      merge_past := !records[merge_from].single;
      merge_release := merge_past & !records[merge_into].single
                       & (records[merge_into].done | records[merge_into].held);
      merge_hold := merge_past & !records[merge_into].single & !merge_release;
    endif;
  elsif merge_pending then
    if merge | merge_cancel then
      merge_pending := false;
      undefine merge_into;
      undefine merge_from;
      undefine merge_past;
      undefine merge_release;
      undefine merge_hold;
    endif;
  elsif merge_any then
    progress := true;
    merge_chosen := true;
    merge_into := merge_pick;
  endif;

  if retire_advance then
    progress := true;
    retire_second := true;
  endif;
  if retire_held & reserve_accept then
    next_records[retire_id].held := false;
    undefine next_records[retire_id].hold;
  endif;
  if retire_finish then
    progress := true;
    next_records[retire_id].valid := false;
    if !records[retire_id].newest then
      next_records[records[retire_id].next].oldest := true;
    endif;
    retire_pending := false;
    retire_second := false;
    undefine retire_id;
    undefine retire_flow;
    undefine retire_start;
  endif;
  for r: record_t do
    if !next_records[r].valid then
      undefine next_records[r];
      next_records[r].valid := false;
    endif;
  endfor;

  -- NEXT STATE: SWEEP AND PUSH
  if read_release then
    progress := true;
    b := read_release_block;
    assert owned_by_flow(b, read_release_flow) "reader frees a block of another owner";
    release_block(b);
  endif;

  switch sweep
    case SWEEP_IDLE:
      if abort_done[0] | abort_done[1] then
        progress := true;
        if abort_done[0] then sweep_port := 0; else sweep_port := 1; endif;
        sweep_cursor := ports[sweep_port].first_block;
        sweep_left := ports[sweep_port].popped;
        sweep := SWEEP_STEP;
      endif;

    case SWEEP_STEP:
      if sweep_finished then
        progress := true;
        sweep := SWEEP_IDLE;
        undefine sweep_cursor;
        undefine sweep_left;
        undefine sweep_port;
      elsif sweep_push then
        progress := true;
        b := sweep_cursor;
        assert owned_by_port(b, sweep_port) "abort frees a block it did not take";
        release_block(b);
        sweep := SWEEP_WAIT;
      endif;

    case SWEEP_WAIT:
      progress := true;
      if isundefined(link_data) then undefine sweep_cursor; else sweep_cursor := link_data; endif;
      sweep_left := sweep_left - 1;
      sweep := SWEEP_STEP;
  endswitch;

  if reserve_accept then
    progress := true;
    b := reserve_release_block;
    assert owned_by_flow(b, reserve_release_flow) "record frees a block of another owner";
    release_block(b);
  endif;

  -- NEXT STATE: READERS AND DATA PIPELINE
  for c: reader_t do
    next_readers[c] := readers[c];
  endfor;

  -- segmenters see each filled word as it arrives
  if filled.valid then
    progress := true;
    alias g: segments[filled.reader] do
      assert g.reading "read word not expected";
      if g.entry[0].bytes = 0 then
        assert filled.last "empty read without last";
      else
        assert filled.data.valid "read of an unwritten byte";
        assert filled.data.flow = g.entry[0].flow "byte of another flow";
        assert filled.data.position = g.entry[0].base + g.received "wrong byte of the flow";
        g.received := g.received + 1;
        assert filled.last = (g.received = g.entry[0].bytes) "last flag misplaced";
      endif;
      if filled.last then
        g.reading := false;
        undefine g.received;
        g.entry[0] := g.entry[1];
        undefine g.entry[1];
        g.count := g.count - 1;
      endif;
    endalias;
  endif;

  clear_stage(filled);
  if selected.valid then
    filled := selected;
  endif;
  clear_stage(selected);
  if issued.valid then
    selected := issued;
    selected.data := read_data;
  endif;
  clear_stage(issued);

  -- The hold is registered from the counts of this cycle.
  for c: reader_t do
    release_hold[c] := false;
    if counts_before[c] != 0 & !isundefined(reader_flow[c]) then
      release_hold[c] := flows_before[c] != reader_flow[c];
    endif;
  endfor;
  read_release := false;
  undefine read_release_block;
  undefine read_release_reader;
  undefine read_release_flow;

  for c: reader_t do
    alias s: readers[c] do
    alias n: next_readers[c] do
      if link_user = LINK_READER & lookup_port = c then
        n.lookup_wanted := false;
        progress := true;
      endif;
      if link_user_issued = LINK_READER & lookup_port_issued = c then
        n.next_block := link_data;
        n.next_valid := true;
      endif;

      if accept[c] then
        progress := true;
        alias e: segments[c].entry[0] do
          n.active := true;
          n.id := e.id;
          n.first := true;
          n.block := e.block;
          n.word := e.offset;
          if e.bytes = 0 then n.words_left := 1; else n.words_left := e.bytes; endif;
          n.next_valid := false;
          undefine n.next_block;
          n.lookup_wanted := crosses[c] & !(link_user = LINK_READER & lookup_port = c);
        endalias;
        reader_flow[c] := segments[c].entry[0].flow;
        segments[c].reading := true;
        segments[c].received := 0;
      elsif issue_any & issue_port = c then
        progress := true;
        issued.valid := true;
        issued.reader := c;
        issued.last := s.words_left = 1;
        issued.id := s.id;
        issued.block := s.block;
        issued.slot := s.word;
        n.words_left := s.words_left - 1;
        if s.words_left = 1 then
          n.active := false;
        endif;
        if ends_block[c] then
          read_release := true;
          read_release_block := s.block;
          read_release_reader := c;
          read_release_flow := reader_flow[c];
        endif;
        if leaving[c] then
          n.first := false;
          n.block := s.next_block;
          n.word := 0;
          n.next_valid := false;
          undefine n.next_block;
          n.lookup_wanted := s.words_left > BLOCK_WORDS + 1;
        else
          n.word := (s.word + 1) % BLOCK_WORDS;
        endif;
      endif;

      -- the output buffer hands a word on two cycles after its fill at the
      -- earliest, and holds it while the segmenter takes none
      n.stored := s.stored + (fill[c] ? 1 : 0) - (load[c] ? 1 : 0);
      n.head_valid := load[c] | (s.head_valid & !word_ready[c]);
      n.outstanding := s.outstanding + (issue_any & issue_port = c ? 1 : 0) - (pop_word[c] ? 1 : 0);
      if !n.active then
        undefine n.id;
        undefine n.first;
        undefine n.block;
        undefine n.word;
        undefine n.words_left;
        undefine n.next_block;
        n.next_valid := false;
        n.lookup_wanted := false;
      endif;
    endalias;
    endalias;
  endfor;

  if issue_any then
    issue_turn := (issue_port + 1) % READERS;
  endif;
  if link_user = LINK_READER then
    lookup_turn := (lookup_port + 1) % READERS;
    lookup_port_issued := lookup_port;
  else
    undefine lookup_port_issued;
  endif;
  if link_user != LINK_NONE then
    link_turn := link_user != LINK_READER;
  endif;
  link_user_issued := link_user;
  if isundefined(new_link_data) then undefine link_data; else link_data := new_link_data; endif;

  -- COMMIT NEXT STATE
  for p: port_t do
    ports[p] := next_ports[p];
  endfor;
  for r: record_t do
    records[r] := next_records[r];
  endfor;
  for c: reader_t do
    readers[c] := next_readers[c];
  endfor;

  -- ENVIRONMENT
  -- The reservation answer goes to the segmenters in turn.
  if reservation_valid then
    alias g: segments[reservation.sequence % READERS] do
      g.entry[g.count] := reservation;
      g.count := g.count + 1;
    endalias;
  endif;

  if stalls < STALLS & stalls > 0 then
    stalls := stalls - 1;
  endif;
  if stalls = 0 then
    undefine stall_reader;
  endif;

  switch event
    case EVENT_REQUEST:
      request_pending := true;
      request_value := action - 1;
      requests := requests + 1;
      progress := true;
    case EVENT_FLUSH:
      flushes := flushes - 1;
    case EVENT_STALL:
      stalls := STALLS - 1;
      stall_reader := action - REQUEST_MAX - 4;
  endswitch;

  -- Cycles in which the environment offers everything it has and nothing
  -- moves are counted. A count that reaches the limit is a deadlock.
  eager := (forall p: port_t do !has_words(p) | offer[p] != 0 endforall)
         & (requests = REQUESTS | request_pending);
  if progress then
    watchdog := 0;
  elsif eager then
    assert watchdog + 1 < WATCHDOG "no progress: deadlock";
    watchdog := watchdog + 1;
  endif;
end;
endruleset;

-- COLLISION HELPERS
function wants_lookahead(c: reader_t): boolean;
begin
  return readers[c].lookup_wanted
         | (segments[c].count > 0 & !segments[c].reading & !readers[c].active
            & segments[c].entry[0].bytes > BLOCK_WORDS - segments[c].entry[0].offset);
end;

function record_frees(): boolean;
begin
  return (retire_pending & !retire_second & !records[retire_id].single)
       | (retire_pending & retire_second & records[retire_id].held)
       | (merge_pending & merge_release & reserve_phase != RESERVE_DECIDE);
end;

-- PROPERTIES
invariant "free list holds exactly the free blocks"
  (forall b: block_t do
     owner[b].kind = OWNER_FREE
       -> exists i: 0..BLOCKS - 1 do i < free_blocks & free_list[i] = b endexists
   endforall)
  & (forall i: 0..BLOCKS - 1 do
       i < free_blocks -> owner[free_list[i]].kind = OWNER_FREE
     endforall)
  & (forall i: 0..BLOCKS - 1 do
       forall j: 0..BLOCKS - 1 do
         i < j & j < free_blocks -> free_list[i] != free_list[j]
       endforall
     endforall);

invariant "admitted blocks are on the free list"
  ports[0].remaining + ports[1].remaining <= free_blocks;

invariant "flow table counts the flow's blocks"
  all_done() -> forall f: flow_t do flow_table[f].blocks = flow_blocks(f) endforall;

-- Once every reservation has been read, a flow holds the blocks from the one
-- with its next unreserved byte to its tail, and no others.
invariant "every read block is freed"
  all_done() -> forall f: flow_t do
    flow_blocks(f) = written[f] / BLOCK_WORDS - reserved[f] / BLOCK_WORDS + 1
  endforall;

cover "reservation walks the links"
  reserve_phase = RESERVE_WALK;

cover "retirement waits out a reservation of its flow"
  reserve_phase = RESERVE_DECIDE & retire_pending;

cover "second port waits for the flow"
  exists p: port_t do
    ports[p].phase = PORT_DECIDE & ports[1 - p].phase = PORT_OPEN
    & ports[p].flow = ports[1 - p].flow
  endexists;

cover "two ports append at once"
  ports[0].phase = PORT_OPEN & ports[1].phase = PORT_OPEN;

cover "aborted frame returns blocks"
  sweep != SWEEP_IDLE;

cover "flush during admission"
  exists p: port_t do ports[p].phase = PORT_DECIDE & ports[p].flushed endexists;

cover "both readers in flight"
  readers[0].active & readers[1].active;

cover "reader crosses into the next block"
  exists c: reader_t do readers[c].active & readers[c].next_valid endexists;

cover "walk and sweep want the links together"
  reserve_phase = RESERVE_WALK & sweep = SWEEP_STEP;

cover "reader frees a block it has read"
  read_release;

cover "merge holds the joint block for the earlier read"
  exists r: record_t do records[r].valid & records[r].held & !records[r].done endexists;

cover "retirement frees a held block"
  retire_pending & retire_second & records[retire_id].held;

cover "reservation waits for a free record"
  request_pending & forall r: record_t do records[r].valid endforall;

cover "read record merges into the one before it"
  exists r: record_t do
    records[r].valid & !records[r].newest & !records[r].done
    & records[records[r].next].done
  endexists;

cover "reservation of an empty flow"
  exists c: reader_t do segments[c].count > 0 & segments[c].entry[0].bytes = 0 endexists;

-- collisions of the stall table
cover "reservation read waits out a commit"
  request_pending & reserve_phase = RESERVE_IDLE & evaluate & operation = OPERATION_COMMIT
  & exists r: record_t do !records[r].valid endexists;

cover "reader look-ahead meets the walk"
  reserve_phase = RESERVE_WALK & exists c: reader_t do wants_lookahead(c) endexists;

cover "reader look-ahead meets the sweep"
  sweep = SWEEP_STEP & exists c: reader_t do wants_lookahead(c) endexists;

cover "sweep and record free blocks together"
  sweep = SWEEP_STEP & sweep_left != 0 & record_frees();

cover "merge meets a retirement"
  (merge_chosen | merge_pending) & retire_pending & retire_id = merge_into;

cover "reader waits for the next block"
  exists c: reader_t do
    readers[c].active & readers[c].word = BLOCK_WORDS - 1 & readers[c].words_left != 1
    & !readers[c].next_valid
  endexists;

cover "empty read meets a tail write"
  issued.valid & pending_write.valid
  & pending_write.block = issued.block & pending_write.slot = issued.slot;
