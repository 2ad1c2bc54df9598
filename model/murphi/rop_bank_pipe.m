const
  PIXELS: 2;
  SAMPLES: 2;
  VALUES: 3;          -- add is modulo VALUES
  OPS: 4;             -- operations sent in one run
  WINDOW: 2;          -- MERGE_DEPTH
  OP_BUFFER: 2;       -- OP_BUFFER_DEPTH and the top's op credits
  LOG_WORDS: 4;       -- log SRAM words, the fewest at which the CAS stall matters
  RETURN_QUEUE: 2;    -- return queue beats
  ENTRY_SLOTS: 2;     -- return slots per entry
  MOUTH_SLOTS: 1;     -- RET_SLOTS_AT_MOUTH
  XCHG_VALUE: 2;
  CAS_COMPARE: 1;
  CAS_VALUE: 0;
  CHECK_LIVENESS: false;  -- checked on a smaller run, because it is slow
  GATE_FROM_VALID_ONLY: false;  -- entry gate without the next-free pointer, must fail

type
  Pixel: scalarset(PIXELS);
  Sample: 0..SAMPLES-1;
  Value: 0..VALUES-1;
  OpId: 0..OPS;               -- OPS tags the return of an earlier op
  OpCount: 0..OPS;
  EntryId: 0..WINDOW-1;
  Requester: 0..WINDOW;       -- WINDOW stands for the log head
  SlotId: 0..ENTRY_SLOTS-1;
  SlotCount: 0..ENTRY_SLOTS;
  Opcode: enum { ADD, XCHG, CAS };
  Mask: array[Sample] of boolean;
  Word: array[Sample] of Value;

  Op: record
    pixel: Pixel;
    opcode: Opcode;
    mask: Mask;
    ret: boolean;
    tag: OpId;
    operand: Value;
    compare: Value;
    seq: OpId;                -- position in the serial order of its pixel
  end;

  Slot: record
    valid: boolean;
    tag: OpId;
    sample: Sample;
    prefix_valid: boolean;
    prefix: Value;
  end;
  Slots: array[SlotId] of Slot;

  Entry: record
    valid: boolean;
    pixel: Pixel;
    value: Word;
    acc_pending: boolean;
    acc_opcode: Opcode;
    acc_mask: Mask;
    acc: Word;
    slots: Slots;
    log_count: 0..OPS;
    acc_first: OpId;          -- ops held in the accumulator
    acc_count: OpCount;
  end;

  LogWord: record
    second: boolean;          -- CAS compare word
    entry: EntryId;
    op: Op;
  end;

  Head: record
    valid: boolean;
    complete: boolean;
    entry: EntryId;
    op: Op;
  end;

  Stage: record
    valid: boolean;
    cas: boolean;
    word: LogWord;
    compare: Value;
  end;

  Exec: record
    valid: boolean;
    entry: EntryId;
    pixel: Pixel;
    opcode: Opcode;
    mask: Mask;
    operand: Word;
    compare: Value;
    slots: Slots;
    forward: boolean;
    from_sram: boolean;
    preselect: Word;
    first: OpId;
    count: OpCount;
  end;

  Result: record
    valid: boolean;
    entry: EntryId;
    pixel: Pixel;
    value: Word;
  end;

  Beat: record
    tag: OpId;
    value: Value;
  end;

  Bank: record
    -- INPUT
    port_valid: boolean;
    port_op: Op;
    buffer: array[0..OP_BUFFER-1] of Op;
    buffer_count: 0..OP_BUFFER;
    credit: boolean;

    -- MATCH AND DATA SRAMS
    match_valid: boolean;
    match_op: Op;
    sram: array[Pixel] of Word;
    read_data: Word;          -- macro output register
    sram_data: Word;          -- sram_data_q

    -- WINDOW
    entries: array[EntryId] of Entry;
    allocated_valid: boolean;
    allocated: EntryId;
    next_free: 0..WINDOW;     -- next_free_q, WINDOW when every entry is in use
    window_room: boolean;
    owner_valid: boolean;     -- a short requester owns the freed return places
    owner: Requester;
    owner_start: Requester;   -- where the search for the next owner starts

    -- LOG
    head: Head;
    read_valid: boolean;
    read_word: LogWord;
    log_mem: array[0..LOG_WORDS-1] of LogWord;
    log_words: 0..LOG_WORDS;
    stage: Stage;
    reserved: 0..LOG_WORDS;
    log_room: boolean;

    -- EXECUTE AND WRITE
    exec: Exec;
    result: Result;

    -- RETURNS
    queue: array[0..RETURN_QUEUE-1] of Beat;
    queue_count: 0..RETURN_QUEUE;
    out_valid: boolean;
    out: Beat;
    ret_credits: 0..MOUTH_SLOTS;
    credit_in: boolean;
  end;

var
  bank: Bank;

  -- TOP SIDE OF THE PORTS
  sent: OpCount;
  top_credits: 0..OP_BUFFER;
  mouth_beats: 0..MOUTH_SLOTS;

  -- SERIAL REFERENCE
  serial: array[Pixel] of Word;
  issued: array[Pixel] of OpCount;
  expect: array[OpId] of Value;
  outstanding: array[OpId] of boolean;
  executed: array[Pixel] of OpCount;
  executed_value: array[Pixel] of Word;

-- FUNCTIONS

function lowest(mask: Mask): Sample;
begin
  for s: Sample do
    if mask[s] then
      return s;
    endif;
  endfor;
  error "empty mask";
  return 0;
end;

function apply(opcode: Opcode; old: Value; operand: Value): Value;
begin
  if opcode = ADD then
    return (old + operand) % VALUES;
  endif;
  assert opcode = XCHG "compare-and-swap needs its compare value";
  return operand;
end;

function slots_in_use(slots: Slots): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for k: SlotId do
    if slots[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_slot(slots: Slots): SlotCount;
begin
  for k: SlotId do
    if !slots[k].valid then
      return k;
    endif;
  endfor;
  return ENTRY_SLOTS;
end;

function no_slots(): Slots;
var slots: Slots;
begin
  undefine slots;
  for k: SlotId do
    slots[k].valid := false;
  endfor;
  return slots;
end;

function single_slots(op: Op): Slots;
var slots: Slots;
begin
  slots := no_slots();
  if op.ret then
    slots[0].valid := true;
    slots[0].tag := op.tag;
    slots[0].sample := lowest(op.mask);
    slots[0].prefix_valid := false;
  endif;
  return slots;
end;

function lowest_free(state: Bank): 0..WINDOW;
begin
  for e: EntryId do
    if !state.entries[e].valid then
      return e;
    endif;
  endfor;
  return WINDOW;
end;

function exec_returns(state: Bank): SlotCount;
begin
  if state.exec.valid then
    return slots_in_use(state.exec.slots);
  endif;
  return 0;
end;

function return_space(state: Bank; needed: SlotCount): boolean;
begin
  return state.queue_count + exec_returns(state) + needed <= RETURN_QUEUE;
end;

function needs_place(state: Bank; k: Requester): boolean;
begin
  if k < WINDOW then
    return slots_in_use(state.entries[k].slots) != 0;
  endif;
  return state.head.op.ret;
end;

function places_needed(state: Bank; k: Requester): SlotCount;
begin
  if k < WINDOW then
    return slots_in_use(state.entries[k].slots);
  endif;
  return state.head.op.ret ? 1 : 0;
end;

function asking(state: Bank; k: Requester): boolean;
begin
  if k < WINDOW then
    return state.entries[k].valid & state.entries[k].acc_pending;
  endif;
  return state.head.valid & state.head.complete & !state.entries[state.head.entry].acc_pending;
end;

-- A requester that asks and lacks its return places is short.
function short(state: Bank; k: Requester): boolean;
begin
  return asking(state, k) & !return_space(state, places_needed(state, k));
end;

-- While a short requester owns the freed places, every other requester that needs one waits.
function requesting(state: Bank; k: Requester): boolean;
begin
  return asking(state, k) & return_space(state, places_needed(state, k))
    & !(state.owner_valid & state.owner != k & needs_place(state, k));
end;

-- The arbiter is a free choice among the requesters, which covers its round robin.
function pick_allowed(state: Bank; pick: Requester): boolean;
begin
  if requesting(state, pick) then
    return true;
  endif;
  return pick = 0 & !exists k: Requester do requesting(state, k) endexists;
end;

function quiet(): boolean;
begin
  return sent = OPS & !bank.port_valid & bank.buffer_count = 0 & !bank.match_valid
    & (forall e: EntryId do !bank.entries[e].valid endforall)
    & !bank.head.valid & !bank.read_valid & bank.log_words = 0 & !bank.stage.valid
    & !bank.exec.valid & !bank.result.valid & bank.queue_count = 0 & !bank.out_valid
    & mouth_beats = 0 & !bank.credit_in & !bank.credit;
end;

-- CLOCK EDGE
-- Every register takes its next value from before, the state ahead of the edge.

procedure clock(send: boolean; new_op: Op; ret_credit: boolean; pick: Requester);
var
  before: Bank;
  op: Op;
  buffer_empty: boolean;
  candidate_valid: boolean;
  candidate: Op;
  advance: boolean;
  go: boolean;
  hit_entry: 0..WINDOW;
  hit: boolean;
  free: 0..WINDOW;
  earlier: boolean;
  grant_any: boolean;
  head_issue: boolean;
  grant_entry: boolean;
  hit_chosen: boolean;
  found: boolean;
  direct: boolean;
  to_log: boolean;
  new_acc: boolean;
  combine: boolean;
  allocate: boolean;
  target: EntryId;
  release: array[EntryId] of boolean;
  gate: array[EntryId] of boolean;
  value_load: array[EntryId] of boolean;
  issue: Exec;
  issue_entry: EntryId;
  old: Word;
  new: Word;
  beats: array[SlotId] of Beat;
  new_count: SlotCount;
  send_ret: boolean;
  value: Value;
  head_free: boolean;
  log_empty: boolean;
  to_head: boolean;
  to_stage: boolean;
  take_first: boolean;
  take_second: boolean;
  consume: boolean;
  log_read: boolean;
  single: Op;
  k: SlotCount;
  sample: Sample;
  read_enable: boolean;
begin
  before := bank;

  -- CANDIDATE FOR MATCH
  buffer_empty := before.buffer_count = 0;
  candidate_valid := !buffer_empty | before.port_valid;
  if buffer_empty then
    candidate := before.port_op;
  else
    candidate := before.buffer[0];
  endif;

  -- MATCH ADVANCE
  advance := !before.match_valid | (before.window_room & before.log_room & !(before.stage.valid & before.stage.cas));
  go := before.match_valid & advance;
  op := before.match_op;

  -- PIXEL COMPARE
  hit_entry := WINDOW;
  free := WINDOW;
  for e: EntryId do
    if before.entries[e].valid then
      if before.match_valid then
        if before.entries[e].pixel = op.pixel then
          assert hit_entry = WINDOW "two entries hold one pixel";
          hit_entry := e;
        endif;
      endif;
    elsif free = WINDOW then
      free := e;
    endif;
  endfor;
  hit := hit_entry != WINDOW;
  earlier := hit & (before.entries[hit_entry].acc_pending | before.entries[hit_entry].log_count != 0);

  -- SCHEDULER
  grant_any := requesting(before, pick);
  head_issue := grant_any & pick = WINDOW;
  grant_entry := grant_any & pick < WINDOW;

  -- RETURN PLACE OWNER
  -- Released when granted or no longer asking; otherwise the first short requester from
  -- owner_start on, wrapping round, takes over.
  if before.owner_valid then
    if (grant_any & pick = before.owner) | !asking(before, before.owner) then
      bank.owner_valid := false;
    endif;
  else
    found := false;
    for k: Requester do
      if !found & k >= before.owner_start & short(before, k) then
        found := true;
        bank.owner := k;
      endif;
    endfor;
    for k: Requester do
      if !found & short(before, k) then
        found := true;
        bank.owner := k;
      endif;
    endfor;
    if found then
      bank.owner_valid := true;
      bank.owner_start := bank.owner = WINDOW ? 0 : bank.owner + 1;
    endif;
  endif;
  hit_chosen := hit & grant_entry & pick = hit_entry;

  -- MATCH DECISION
  direct := false;
  to_log := false;
  new_acc := false;
  combine := false;
  if go then
    if hit & before.entries[hit_entry].log_count != 0 then
      to_log := true;
    elsif !earlier & !grant_any & return_space(before, op.ret ? 1 : 0) & !(before.owner_valid & op.ret) then
      direct := true;
    elsif op.opcode != ADD then
      to_log := true;
    elsif !hit then
      new_acc := true;
    elsif !before.entries[hit_entry].acc_pending | hit_chosen then
      new_acc := true;
    elsif before.entries[hit_entry].acc_opcode = op.opcode & (!op.ret | free_slot(before.entries[hit_entry].slots) != ENTRY_SLOTS) then
      combine := true;
    else
      to_log := true;
    endif;
  endif;
  allocate := go & !hit;
  assert allocate -> free != WINDOW "allocation with a full window";
  assert allocate -> before.next_free = free "allocation misses the next-free pointer";
  if hit then
    target := hit_entry;
  elsif allocate then
    target := free;
  else
    undefine target;
  endif;

  -- Entry-free rule: a read that finds no entry must see the pixel's last write.
  if allocate then
    assert before.read_data = executed_value[op.pixel] "speculative read misses the last write of a freed entry";
  endif;

  -- ENTRY CLOCK GATES
  -- An entry's valid is still 0 in its allocation cycle, so the next-free pointer
  -- opens the gate of the entry that will be allocated.
  for e: EntryId do
    gate[e] := before.entries[e].valid | (!GATE_FROM_VALID_ONLY & before.next_free = e);
    value_load[e] := (before.allocated_valid & before.allocated = e) | (before.result.valid & before.result.entry = e);
  endfor;

  -- ENTRY FREE DECISION
  for e: EntryId do
    release[e] := before.entries[e].valid & !before.entries[e].acc_pending & before.entries[e].log_count = 0
      & !(before.exec.valid & before.exec.entry = e) & !(before.result.valid & before.result.entry = e)
      & !(go & hit_entry = e);
  endfor;

  -- EXECUTE STAGE
  new_count := 0;
  undefine beats;
  if before.exec.valid then
    assert before.entries[before.exec.entry].valid & before.entries[before.exec.entry].pixel = before.exec.pixel
      "execute for an entry that does not own the pixel";
    if before.exec.forward then
      assert before.result.valid "forward without a result";
      old := before.result.value;
    elsif before.exec.from_sram then
      old := before.sram_data;
    else
      old := before.exec.preselect;
    endif;
    assert before.exec.first = executed[before.exec.pixel] "pixel executes out of order";
    assert old = executed_value[before.exec.pixel] "execute starts from a stale value";

    for s: Sample do
      if before.exec.mask[s] & before.exec.opcode = CAS then
        new[s] := (old[s] = before.exec.compare) ? before.exec.operand[s] : old[s];
      elsif before.exec.mask[s] then
        new[s] := apply(before.exec.opcode, old[s], before.exec.operand[s]);
      else
        new[s] := old[s];
      endif;
    endfor;

    for j: SlotId do
      if before.exec.slots[j].valid then
        value := old[before.exec.slots[j].sample];
        if before.exec.slots[j].prefix_valid then
          value := apply(before.exec.opcode, value, before.exec.slots[j].prefix);
        endif;
        beats[new_count].tag := before.exec.slots[j].tag;
        beats[new_count].value := value;
        new_count := new_count + 1;
      endif;
    endfor;

    executed[before.exec.pixel] := executed[before.exec.pixel] + before.exec.count;
    executed_value[before.exec.pixel] := new;
  endif;

  -- RESULT REGISTER AND SRAM WRITE
  if before.exec.valid then
    bank.result.valid := true;
    bank.result.entry := before.exec.entry;
    bank.result.pixel := before.exec.pixel;
    bank.result.value := new;
  else
    undefine bank.result;
    bank.result.valid := false;
  endif;
  if before.result.valid then
    bank.sram[before.result.pixel] := before.result.value;
  endif;

  -- DATA SRAM READ
  -- The macro returns the old word when it is written on the same edge.
  read_enable := advance ? candidate_valid : before.match_valid;
  if read_enable then
    if advance then
      bank.read_data := before.sram[candidate.pixel];
    else
      bank.read_data := before.sram[op.pixel];
    endif;
  else
    undefine bank.read_data;
  endif;
  bank.sram_data := before.read_data;

  -- RETURN PORT
  -- The mouth takes the beat on ret_valid at this edge.
  if before.out_valid then
    assert outstanding[before.out.tag] "return for an op that has none outstanding";
    assert before.out.value = expect[before.out.tag] "returned value differs from the serial order";
    outstanding[before.out.tag] := false;
    undefine expect[before.out.tag];
    mouth_beats := mouth_beats + 1;
  endif;
  if ret_credit then
    mouth_beats := mouth_beats - 1;
  endif;

  send_ret := (before.queue_count != 0 | new_count != 0) & before.ret_credits != 0;
  assert before.queue_count + new_count - (send_ret ? 1 : 0) <= RETURN_QUEUE "return queue overflow";
  undefine bank.queue;
  bank.queue_count := 0;
  for i: 0..RETURN_QUEUE-1 do
    if i < before.queue_count & !(send_ret & i = 0) then
      bank.queue[bank.queue_count] := before.queue[i];
      bank.queue_count := bank.queue_count + 1;
    endif;
  endfor;
  for j: SlotId do
    if j < new_count & !(send_ret & before.queue_count = 0 & j = 0) then
      bank.queue[bank.queue_count] := beats[j];
      bank.queue_count := bank.queue_count + 1;
    endif;
  endfor;
  bank.out_valid := send_ret;
  if send_ret then
    if before.queue_count != 0 then
      bank.out := before.queue[0];
    else
      bank.out := beats[0];
    endif;
  else
    undefine bank.out;
  endif;
  bank.ret_credits := before.ret_credits - (send_ret ? 1 : 0) + (before.credit_in ? 1 : 0);
  bank.credit_in := ret_credit;

  -- EXECUTE COMMAND
  undefine issue;
  issue.valid := grant_any | direct;
  if issue.valid then
    if head_issue then
      issue_entry := before.head.entry;
    elsif grant_entry then
      issue_entry := pick;
    else
      issue_entry := target;
    endif;
    issue.entry := issue_entry;

    if grant_entry then
      issue.pixel := before.entries[pick].pixel;
      issue.opcode := before.entries[pick].acc_opcode;
      issue.mask := before.entries[pick].acc_mask;
      issue.operand := before.entries[pick].acc;
      issue.slots := before.entries[pick].slots;
      issue.first := before.entries[pick].acc_first;
      issue.count := before.entries[pick].acc_count;
    else
      if head_issue then
        single := before.head.op;
        issue.pixel := before.entries[issue_entry].pixel;
        assert issue.pixel = single.pixel "log head names an entry of another pixel";
      else
        single := op;
        issue.pixel := op.pixel;
      endif;
      issue.opcode := single.opcode;
      issue.mask := single.mask;
      for s: Sample do
        if single.mask[s] then
          issue.operand[s] := single.operand;
        endif;
      endfor;
      if single.opcode = CAS then
        issue.compare := single.compare;
      endif;
      issue.slots := single_slots(single);
      issue.first := single.seq;
      issue.count := 1;
    endif;

    issue.forward := before.exec.valid & before.exec.entry = issue_entry;
    issue.from_sram := direct & !hit;
    if !issue.forward & !issue.from_sram then
      if before.result.valid & before.result.entry = issue_entry then
        issue.preselect := before.result.value;
      elsif before.allocated_valid & before.allocated = issue_entry then
        issue.preselect := before.sram_data;
      else
        issue.preselect := before.entries[issue_entry].value;
      endif;
    endif;
  endif;
  bank.exec := issue;

  -- LOG APPEND AND REFILL
  head_free := !before.head.valid | head_issue;
  log_empty := !before.read_valid & before.log_words = 0 & !before.stage.valid;
  to_head := to_log & head_free & log_empty;
  to_stage := to_log & !to_head;
  take_second := before.head.valid & !before.head.complete & before.read_valid;
  take_first := head_free & before.read_valid;
  consume := take_first | take_second;
  log_read := before.log_words != 0 & (!before.read_valid | consume);

  if take_second then
    assert before.read_word.second "CAS head completed by a first word";
    bank.head.complete := true;
    bank.head.op.compare := before.read_word.op.compare;
  elsif take_first then
    assert !before.read_word.second "log head loaded with a compare word";
    bank.head.valid := true;
    bank.head.complete := before.read_word.op.opcode != CAS;
    bank.head.entry := before.read_word.entry;
    bank.head.op := before.read_word.op;
    undefine bank.head.op.compare;
  elsif to_head then
    bank.head.valid := true;
    bank.head.complete := true;
    bank.head.entry := target;
    bank.head.op := op;
  elsif head_issue then
    undefine bank.head;
    bank.head.valid := false;
  endif;

  if before.stage.valid & before.stage.cas then
    assert !to_stage "append while the CAS compare word waits";
    bank.stage.cas := false;
    bank.stage.word.second := true;
    undefine bank.stage.word.entry;
    undefine bank.stage.word.op;
    bank.stage.word.op.compare := before.stage.compare;
    undefine bank.stage.compare;
  elsif to_stage then
    bank.stage.valid := true;
    bank.stage.cas := op.opcode = CAS;
    bank.stage.word.second := false;
    bank.stage.word.entry := target;
    bank.stage.word.op := op;
    undefine bank.stage.word.op.compare;
    if op.opcode = CAS then
      bank.stage.compare := op.compare;
    else
      undefine bank.stage.compare;
    endif;
  else
    undefine bank.stage;
    bank.stage.valid := false;
    bank.stage.cas := false;
  endif;

  -- A word written at this edge is read at the next edge at the earliest.
  undefine bank.log_mem;
  bank.log_words := 0;
  for i: 0..LOG_WORDS-1 do
    if i < before.log_words & !(log_read & i = 0) then
      bank.log_mem[bank.log_words] := before.log_mem[i];
      bank.log_words := bank.log_words + 1;
    endif;
  endfor;
  if before.stage.valid then
    assert bank.log_words < LOG_WORDS "log SRAM overflow";
    bank.log_mem[bank.log_words] := before.stage.word;
    bank.log_words := bank.log_words + 1;
  endif;
  bank.read_valid := log_read | (before.read_valid & !consume);
  if log_read then
    bank.read_word := before.log_mem[0];
  elsif !bank.read_valid then
    undefine bank.read_word;
  endif;
  assert before.reserved + (to_stage ? (op.opcode = CAS ? 2 : 1) : 0) - (log_read ? 1 : 0) <= LOG_WORDS
    "log reservation overflow";
  bank.reserved := before.reserved + (to_stage ? (op.opcode = CAS ? 2 : 1) : 0) - (log_read ? 1 : 0);
  bank.log_room := bank.reserved <= LOG_WORDS - 2;

  -- WINDOW ENTRIES
  -- Valid, acc_pending, the slot valids and log_count load on every edge. The
  -- other fields keep their value while the entry's gate is shut.
  for e: EntryId do
    if allocate & free = e then
      bank.entries[e].valid := true;
      bank.entries[e].acc_pending := false;
      for k: SlotId do
        bank.entries[e].slots[k].valid := false;
      endfor;
      bank.entries[e].log_count := 0;
      if gate[e] then
        bank.entries[e].pixel := op.pixel;
      endif;
    endif;

    if (new_acc | combine) & target = e then
      assert op.opcode = ADD "order-dependent op in an accumulator";
    endif;
    if new_acc & target = e then
      if gate[e] then
        bank.entries[e].acc_opcode := op.opcode;
        bank.entries[e].acc_mask := op.mask;
        undefine bank.entries[e].acc;
        for s: Sample do
          if op.mask[s] then
            bank.entries[e].acc[s] := op.operand;
          endif;
        endfor;
        bank.entries[e].slots := single_slots(op);
      endif;
      bank.entries[e].acc_pending := true;
      for k: SlotId do
        bank.entries[e].slots[k].valid := op.ret & k = 0;
      endfor;
      bank.entries[e].acc_first := op.seq;
      bank.entries[e].acc_count := 1;
    elsif combine & target = e then
      assert op.seq = before.entries[e].acc_first + before.entries[e].acc_count "combined ops are not consecutive";
      if op.ret then
        k := free_slot(before.entries[e].slots);
        sample := lowest(op.mask);
        bank.entries[e].slots[k].valid := true;
        if gate[e] then
          bank.entries[e].slots[k].tag := op.tag;
          bank.entries[e].slots[k].sample := sample;
          bank.entries[e].slots[k].prefix_valid := before.entries[e].acc_mask[sample];
          if before.entries[e].acc_mask[sample] then
            bank.entries[e].slots[k].prefix := before.entries[e].acc[sample];
          endif;
        endif;
      endif;
      if gate[e] then
        for s: Sample do
          if op.mask[s] then
            if before.entries[e].acc_mask[s] then
              bank.entries[e].acc[s] := apply(op.opcode, before.entries[e].acc[s], op.operand);
            else
              bank.entries[e].acc[s] := op.operand;
            endif;
            bank.entries[e].acc_mask[s] := true;
          endif;
        endfor;
      endif;
      bank.entries[e].acc_count := before.entries[e].acc_count + 1;
    elsif grant_entry & pick = e then
      -- Only acc_pending and the slot valids are written. The rest is marked idle.
      bank.entries[e].acc_pending := false;
      undefine bank.entries[e].acc_opcode;
      undefine bank.entries[e].acc_mask;
      undefine bank.entries[e].acc;
      bank.entries[e].slots := no_slots();
      undefine bank.entries[e].acc_first;
      undefine bank.entries[e].acc_count;
    endif;

    if to_log & target = e then
      bank.entries[e].log_count := bank.entries[e].log_count + 1;
    endif;
    if head_issue & before.head.entry = e then
      bank.entries[e].log_count := bank.entries[e].log_count - 1;
    endif;

    -- The fill uses the read made for the allocating op.
    if value_load[e] then
      if before.allocated_valid & before.allocated = e then
        assert before.entries[e].valid "fill of a free entry";
        bank.entries[e].value := before.sram_data;
      else
        bank.entries[e].value := before.result.value;
      endif;
    endif;

    if release[e] then
      undefine bank.entries[e];
      bank.entries[e].valid := false;
    endif;
  endfor;

  bank.allocated_valid := allocate;
  if allocate then
    bank.allocated := free;
  else
    undefine bank.allocated;
  endif;
  bank.next_free := lowest_free(bank);
  bank.window_room := exists e: EntryId do !bank.entries[e].valid endexists;

  -- MATCH REGISTER AND OP BUFFER
  undefine bank.buffer;
  bank.buffer_count := 0;
  for i: 0..OP_BUFFER-1 do
    if i < before.buffer_count & !(advance & i = 0) then
      bank.buffer[bank.buffer_count] := before.buffer[i];
      bank.buffer_count := bank.buffer_count + 1;
    endif;
  endfor;
  if before.port_valid & !(advance & buffer_empty) then
    assert bank.buffer_count < OP_BUFFER "op buffer overflow";
    bank.buffer[bank.buffer_count] := before.port_op;
    bank.buffer_count := bank.buffer_count + 1;
  endif;
  if advance then
    bank.match_valid := candidate_valid;
    if candidate_valid then
      bank.match_op := candidate;
    else
      undefine bank.match_op;
    endif;
  endif;
  bank.credit := advance & candidate_valid;

  -- PORT REGISTER
  bank.port_valid := send;
  if send then
    bank.port_op := new_op;
  else
    undefine bank.port_op;
  endif;
  top_credits := top_credits - (send ? 1 : 0) + (before.credit ? 1 : 0);
end;

-- START

-- The run starts with the mouth full and one return of an earlier op in the
-- queue, so that the return path pushes back from the second op. The top
-- frees the mouth slots at will.

procedure reset();
begin
  undefine bank;
  bank.port_valid := false;
  bank.buffer_count := 0;
  bank.credit := false;
  bank.match_valid := false;
  for p: Pixel do
    for s: Sample do
      bank.sram[p][s] := 0;
    endfor;
  endfor;
  for e: EntryId do
    bank.entries[e].valid := false;
  endfor;
  bank.allocated_valid := false;
  bank.next_free := 0;
  bank.window_room := true;
  bank.owner_valid := false;
  bank.owner := 0;
  bank.owner_start := 0;
  bank.head.valid := false;
  bank.read_valid := false;
  bank.log_words := 0;
  bank.stage.valid := false;
  bank.stage.cas := false;
  bank.reserved := 0;
  bank.log_room := true;
  bank.exec.valid := false;
  bank.result.valid := false;
  bank.queue[0].tag := OPS;
  bank.queue[0].value := 0;
  bank.queue_count := 1;
  bank.out_valid := false;
  bank.ret_credits := 0;
  bank.credit_in := false;

  sent := 0;
  top_credits := OP_BUFFER;
  mouth_beats := MOUTH_SLOTS;
  undefine expect;
  for p: Pixel do
    for s: Sample do
      serial[p][s] := 0;
      executed_value[p][s] := 0;
    endfor;
    issued[p] := 0;
    executed[p] := 0;
  endfor;
  for i: OpId do
    outstanding[i] := false;
  endfor;
  outstanding[OPS] := true;
  expect[OPS] := 0;
end;

startstate "reset"
begin
  reset();
end;

-- A finished run starts again, so that only a stuck run stutters.

rule "restart"
  quiet()
==>
begin
  reset();
end;

-- ONE CYCLE WITHOUT A NEW OP

ruleset ret_credit: boolean; pick: Requester do
  rule "cycle"
    (ret_credit -> mouth_beats > 0) & pick_allowed(bank, pick)
  ==>
  var none: Op;
  begin
    undefine none;
    clock(false, none, ret_credit, pick);
  end;
endruleset;

-- ONE CYCLE WITH A NEW OP ON THE PORT
-- Variants 0 to 5 are adds (coverage 1 to 3, with and without return), 6 is
-- an exchange and 7 a compare-and-swap, both on every sample with a return.
-- With two samples an add without return always covers both, to keep the
-- state count down.

ruleset p: Pixel; variant: 0..7; ret_credit: boolean; pick: Requester do
  rule "cycle with op"
    sent < OPS & top_credits > 0
    & (ret_credit -> mouth_beats > 0) & pick_allowed(bank, pick)
    & (SAMPLES = 1 -> (variant <= 1 | variant >= 6))
    & (SAMPLES = 2 -> (variant != 0 & variant != 2))
  ==>
  var op: Op;
      coverage: 0..3;
  begin
    undefine op;
    op.pixel := p;
    if variant < 6 then
      op.opcode := ADD;
      coverage := variant / 2 + 1;
      op.ret := variant % 2 = 1;
      op.operand := 1;
      op.compare := 0;
    else
      op.opcode := (variant = 6) ? XCHG : CAS;
      coverage := 3;
      op.ret := true;
      op.operand := (variant = 6) ? XCHG_VALUE : CAS_VALUE;
      op.compare := (variant = 7) ? CAS_COMPARE : 0;
    endif;
    for s: Sample do
      op.mask[s] := ((coverage >> s) & 1) = 1;
    endfor;
    op.tag := sent;
    op.seq := issued[p];

    if op.ret then
      expect[sent] := serial[p][lowest(op.mask)];
      outstanding[sent] := true;
    endif;
    for s: Sample do
      if op.mask[s] & op.opcode = CAS then
        serial[p][s] := (serial[p][s] = op.compare) ? op.operand : serial[p][s];
      elsif op.mask[s] then
        serial[p][s] := apply(op.opcode, serial[p][s], op.operand);
      endif;
    endfor;
    issued[p] := issued[p] + 1;
    sent := sent + 1;

    clock(true, op, ret_credit, pick);
  end;
endruleset;

-- INVARIANTS

invariant "op credits are conserved"
  top_credits + (bank.port_valid ? 1 : 0) + bank.buffer_count + (bank.credit ? 1 : 0) = OP_BUFFER;

invariant "return credits are conserved"
  bank.ret_credits + (bank.out_valid ? 1 : 0) + mouth_beats + (bank.credit_in ? 1 : 0) = MOUTH_SLOTS;

invariant "one entry per pixel"
  forall i: EntryId do forall j: EntryId do
    (i != j & bank.entries[i].valid & bank.entries[j].valid) -> bank.entries[i].pixel != bank.entries[j].pixel
  endforall endforall;

function logged_for(e: EntryId): 0..OPS;
var n: 0..OPS;
begin
  n := 0;
  if bank.head.valid & bank.head.entry = e then
    n := n + 1;
  endif;
  if bank.read_valid then
    if !bank.read_word.second & bank.read_word.entry = e then
      n := n + 1;
    endif;
  endif;
  for i: 0..LOG_WORDS-1 do
    if i < bank.log_words then
      if !bank.log_mem[i].second & bank.log_mem[i].entry = e then
        n := n + 1;
      endif;
    endif;
  endfor;
  if bank.stage.valid then
    if !bank.stage.word.second & bank.stage.word.entry = e then
      n := n + 1;
    endif;
  endif;
  return n;
end;

invariant "log count matches the log"
  forall e: EntryId do bank.entries[e].valid -> bank.entries[e].log_count = logged_for(e) endforall;

invariant "log head belongs to a live entry"
  bank.head.valid -> (bank.entries[bank.head.entry].valid & bank.entries[bank.head.entry].log_count > 0);

invariant "final values follow the serial order"
  quiet() -> forall p: Pixel do bank.sram[p] = serial[p] & executed[p] = issued[p] endforall;

invariant "every op credit and return is back"
  quiet() -> (top_credits = OP_BUFFER & bank.ret_credits = MOUTH_SLOTS
              & forall i: OpId do !outstanding[i] endforall);

-- PATHS THAT MUST BE REACHED

function held_beside_freeing_entry(): boolean;
begin
  return bank.match_valid & !(bank.window_room & bank.log_room & !(bank.stage.valid & bank.stage.cas))
    & exists e: EntryId do
        bank.entries[e].valid & bank.entries[e].pixel = bank.match_op.pixel
        & !bank.entries[e].acc_pending & bank.entries[e].log_count = 0
        & !(bank.exec.valid & bank.exec.entry = e) & !(bank.result.valid & bank.result.entry = e)
      endexists;
end;

-- With one pixel the window cannot fill.
cover "op held in match while its entry frees" PIXELS = 1 | held_beside_freeing_entry();
cover "accumulator holds two ops"
  exists e: EntryId do bank.entries[e].valid & bank.entries[e].acc_pending & bank.entries[e].acc_count >= 2 endexists;
cover "return slot keeps a prefix"
  exists e: EntryId do bank.entries[e].valid & bank.entries[e].acc_pending
    & exists k: SlotId do bank.entries[e].slots[k].valid & bank.entries[e].slots[k].prefix_valid endexists endexists;
cover "returning add meets the entry that a returning add allocated at the last edge"
  bank.match_valid & bank.match_op.opcode = ADD & bank.match_op.ret & bank.allocated_valid
  & bank.exec.valid & bank.exec.entry = bank.allocated & bank.exec.pixel = bank.match_op.pixel
  & bank.exec.opcode = ADD & bank.exec.slots[0].valid;
cover "execute forwards the result register" bank.exec.valid & bank.exec.forward;
cover "execute takes the registered SRAM data" bank.exec.valid & bank.exec.from_sram;
cover "CAS head waits for its compare word" bank.head.valid & !bank.head.complete;
cover "log holds ops behind the head" bank.head.valid & (bank.read_valid | bank.log_words > 0);
cover "window full" PIXELS = 1 | !bank.window_room;
cover "log full" !bank.log_room;
-- With fewer than four log words the room check covers the CAS stall.
cover "CAS compare word alone holds an op"
  LOG_WORDS < 4 | (bank.stage.valid & bank.stage.cas & bank.match_valid & bank.window_room & bank.log_room);
-- The log fills up only with six ops or more.
cover "log room alone holds an op" OPS < 6 | (bank.match_valid & bank.window_room & !bank.log_room);
cover "return queue full" bank.queue_count = RETURN_QUEUE;
-- With one pixel a single entry and its log head are the only requesters.
cover "a short requester owns the return places while another that needs one asks"
  PIXELS = 1 | (bank.owner_valid
    & exists k: Requester do k != bank.owner & asking(bank, k) & needs_place(bank, k) endexists);
cover "an accumulator with two return slots owns the return places"
  bank.owner_valid & bank.owner < WINDOW & places_needed(bank, bank.owner) = 2;
cover "the log head owns the return places" bank.owner_valid & bank.owner = WINDOW;
cover "a returning op in match meets an owner" bank.match_valid & bank.match_op.ret & bank.owner_valid;

liveness "every run completes"
  !CHECK_LIVENESS | quiet();
