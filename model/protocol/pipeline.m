const
  SIDE: 4;                     -- inputs, neurons and words a walk, one weight a word
  EVENTS: 3;                   -- event words from the input FIFO
  WALKS: 5;                    -- walks started, fired neuron walks included
  QUEUE_DEPTH: 2;
  PATCH_HOLD: true;            -- the merge sees the patch written at its cycle start
  WRITE_BACK_FIRST: true;      -- a read waits while a write-back is due on its bank
  INFERENCE_WALKS: true;       -- input words may come with learning off
  SQUASH_RETURNS_CREDIT: true;

type
  view_t: enum { ROW_VIEW, COLUMN_VIEW };
  index_t: 0..SIDE-1;
  bank_t: 0..1;                -- index mod 2 of the walked input or neuron
  weight_t: 0..WALKS;          -- every learning walk adds one to a weight
  budget_t: 0..WALKS;
  position_t: 0..EVENTS;       -- EVENTS marks a walk from the pending set
  event_t: 0..EVENTS-1;
  stage_t: 1..7;
  depth_t: 0..QUEUE_DEPTH;
  slot_t: 0..QUEUE_DEPTH-1;
  access_t: enum { IDLE, READ, WRITE_BACK, PATCH };
  choice_t: 0..2*SIDE+SIDE;    -- 0 no word, then input words, then teacher words

  word_rec: record
    view: view_t;              -- ROW_VIEW for an input walk
    index: index_t;
    learn: boolean;
  end;

  op_rec: record
    valid: boolean;
    view: view_t;
    input: index_t;
    neuron: index_t;
    learn: boolean;
    position: position_t;
    first: boolean;
    data: weight_t;            -- sampled at I1, merged and updated at I2
    expect: weight_t;
  end;

  walk_rec: record
    valid: boolean;
    view: view_t;
    index: index_t;
    learn: boolean;
    position: position_t;
    next: index_t;
  end;

  patch_rec: record
    input: index_t;
    neuron: index_t;
    value: weight_t;
  end;

  queue_rec: record
    count: depth_t;
    entry: array [slot_t] of patch_rec;
  end;

  port_rec: record
    access: access_t;
    input: index_t;
    neuron: index_t;
    value: weight_t;
  end;

var
  sram: array [view_t] of array [index_t] of array [index_t] of weight_t;  -- by input, neuron
  reference: array [index_t] of array [index_t] of weight_t;
  port: array [view_t] of array [bank_t] of port_rec;   -- bank input register
  queue: array [view_t] of array [bank_t] of queue_rec;
  credits: array [view_t] of array [bank_t] of depth_t;
  stage: array [stage_t] of op_rec;
  walk: walk_rec;
  gap: boolean;                -- a learning word leaves the next issue slot empty
  pending: array [index_t] of boolean;
  fifo: array [event_t] of word_rec;
  arrived: position_t;
  next_word: position_t;
  budget: budget_t;

-- ADDRESSING

function other(view: view_t): view_t;
begin
  if view = ROW_VIEW then
    return COLUMN_VIEW;
  else
    return ROW_VIEW;
  end;
end;

function bank_of(view: view_t; input: index_t; neuron: index_t): bank_t;
begin
  if view = ROW_VIEW then
    return input % 2;
  else
    return neuron % 2;
  end;
end;

function any_pending(): boolean;
begin
  for neuron: index_t do
    if pending[neuron] then
      return true;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  if walk.valid | any_pending() | next_word != arrived then
    return false;
  end;
  for s: stage_t do
    if stage[s].valid then
      return false;
    end;
  end;
  for view: view_t do
    for bank: bank_t do
      if queue[view][bank].count != 0 | port[view][bank].access != IDLE then
        return false;
      end;
    end;
  end;
  return true;
end;

function can_fire(): boolean;
begin
  if budget = 0 | !stage[6].valid then
    return false;
  end;
  return stage[6].view = ROW_VIEW & !pending[stage[6].neuron];
end;

function can_take(): boolean;
begin
  return !walk.valid & !gap & (any_pending() | next_word < arrived);
end;

-- Four-word walks are shorter than the pipeline, so an inference walk could
-- read a word of its own row before the learning walk just ahead of it has
-- written it back. A sixteen-word walk cannot, because it reads word k at
-- cycle 33 + k at the earliest and the write-back lands at 2k + 8. The model
-- holds such a word back to keep that order.
function row_still_learning(word: word_rec): boolean;
begin
  if word.view != ROW_VIEW | word.learn then
    return false;
  end;
  for s: stage_t do
    if stage[s].valid then
      if stage[s].learn & stage[s].view = ROW_VIEW & stage[s].input = word.index then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The walk's next read as the scheduler would issue it.
function next_read_bank(): bank_t;
begin
  if walk.view = ROW_VIEW then
    return bank_of(ROW_VIEW, walk.index, walk.next);
  else
    return bank_of(COLUMN_VIEW, walk.next, walk.index);
  end;
end;

function patch_at_merge(): boolean;
var bank: bank_t;
begin
  if !stage[2].valid then
    return false;
  end;
  bank := bank_of(stage[2].view, stage[2].input, stage[2].neuron);
  if port[stage[2].view][bank].access != PATCH then
    return false;
  end;
  return port[stage[2].view][bank].input = stage[2].input
         & port[stage[2].view][bank].neuron = stage[2].neuron;
end;

function write_back_meets_read(): boolean;
begin
  if !walk.valid | gap | !stage[7].valid then
    return false;
  end;
  return stage[7].learn & stage[7].view = walk.view
         & bank_of(stage[7].view, stage[7].input, stage[7].neuron) = next_read_bank();
end;

function speculative_at_tail(): boolean;
begin
  if !stage[6].valid then
    return false;
  end;
  if stage[6].view != ROW_VIEW then
    return false;
  end;
  for s: 1..5 do
    if stage[s].valid then
      if stage[s].position > stage[6].position & stage[s].position < EVENTS then
        return true;
      end;
    end;
  end;
  return false;
end;

function read_waits_for_patch(): boolean;
var input: index_t;
    neuron: index_t;
begin
  if !walk.valid | gap then
    return false;
  end;
  if walk.view = ROW_VIEW then
    input := walk.index;
    neuron := walk.next;
  else
    input := walk.next;
    neuron := walk.index;
  end;
  for s: 1..6 do
    if stage[s].valid then
      if stage[s].learn & stage[s].view != walk.view
         & stage[s].input = input & stage[s].neuron = neuron then
        return true;
      end;
    end;
  end;
  return false;
end;

function read_waits_for_credit(): boolean;
var patched: view_t;
begin
  if !walk.valid | gap then
    return false;
  end;
  if !walk.learn then
    return false;
  end;
  patched := other(walk.view);
  if walk.view = ROW_VIEW then
    return credits[patched][bank_of(patched, walk.index, walk.next)] = 0;
  else
    return credits[patched][bank_of(patched, walk.next, walk.index)] = 0;
  end;
end;

-- STATE UPKEEP

procedure clear_op(s: stage_t);
begin
  undefine stage[s];
  stage[s].valid := false;
end;

procedure clear_walk();
begin
  undefine walk;
  walk.valid := false;
end;

procedure clear_port(view: view_t; bank: bank_t);
begin
  undefine port[view][bank];
  port[view][bank].access := IDLE;
end;

procedure return_credit(view: view_t; bank: bank_t);
begin
  if credits[view][bank] = QUEUE_DEPTH then
    error "credit returned to a full count";
  end;
  credits[view][bank] := credits[view][bank] + 1;
end;

procedure pop_patch(view: view_t; bank: bank_t);
begin
  for slot: slot_t do
    if slot + 1 < queue[view][bank].count then
      queue[view][bank].entry[slot] := queue[view][bank].entry[slot + 1];
    end;
  end;
  undefine queue[view][bank].entry[queue[view][bank].count - 1];
  queue[view][bank].count := queue[view][bank].count - 1;
end;

-- A write-back retires every queued patch to its word.
procedure retire_patches(view: view_t; bank: bank_t; input: index_t; neuron: index_t);
var kept: depth_t;
begin
  kept := 0;
  for slot: slot_t do
    if slot < queue[view][bank].count then
      if queue[view][bank].entry[slot].input = input & queue[view][bank].entry[slot].neuron = neuron then
        return_credit(view, bank);
      else
        queue[view][bank].entry[kept] := queue[view][bank].entry[slot];
        kept := kept + 1;
      end;
    end;
  end;
  for slot: slot_t do
    if slot >= kept then
      undefine queue[view][bank].entry[slot];
    end;
  end;
  queue[view][bank].count := kept;
end;

-- A squashed word gives back its credit and its step in the reference.
procedure cancel_op(s: stage_t);
var patched: view_t;
begin
  if stage[s].learn then
    patched := other(stage[s].view);
    if SQUASH_RETURNS_CREDIT then
      return_credit(patched, bank_of(patched, stage[s].input, stage[s].neuron));
    end;
    reference[stage[s].input][stage[s].neuron] := reference[stage[s].input][stage[s].neuron] - 1;
  end;
  clear_op(s);
end;

procedure write_word(view: view_t; input: index_t; neuron: index_t; value: weight_t);
begin
  if value < sram[view][input][neuron] then
    error "older patch overwrites a newer write-back";
  end;
  sram[view][input][neuron] := value;
end;

-- START

startstate "reset"
begin
  for view: view_t do
    for input: index_t do
      for neuron: index_t do
        sram[view][input][neuron] := 0;
      end;
    end;
    for bank: bank_t do
      clear_port(view, bank);
      queue[view][bank].count := 0;
      undefine queue[view][bank].entry;
      credits[view][bank] := QUEUE_DEPTH;
    end;
  end;
  for input: index_t do
    for neuron: index_t do
      reference[input][neuron] := 0;
    end;
  end;
  for s: stage_t do
    clear_op(s);
  end;
  clear_walk();
  gap := false;
  for neuron: index_t do
    pending[neuron] := false;
  end;
  undefine fifo;
  arrived := 0;
  next_word := 0;
  budget := WALKS;
end;

-- CORE CYCLE

-- Choices of the cycle: the event word that arrives, whether the word at I6
-- fires its neuron, and whether the output FIFO is full.
ruleset choice: choice_t; fire: boolean; full: boolean do
rule "cycle"
  (choice != 0 -> (arrived < EVENTS & budget > 0 & next_word = arrived & !walk.valid & !gap))
  & (fire -> can_fire())
  & (full -> can_take())
==>
var view: view_t;
    bank: bank_t;
    patched: view_t;
    patched_bank: bank_t;
    next_port: array [view_t] of array [bank_t] of port_rec;
    issue: op_rec;
    blocked: boolean;
    position: position_t;
    neuron: index_t;
    arrival: patch_rec;
    arrival_view: view_t;
    arrival_bank: bank_t;
    arriving: boolean;
    credits_at_start: array [view_t] of array [bank_t] of depth_t;
begin
  -- Credits returned in this cycle count from the next one.
  credits_at_start := credits;
  arriving := false;

  -- PORT ACCESS AT THE CYCLE START
  for v: view_t do
    for b: bank_t do
      switch port[v][b].access
      case READ:
        if stage[1].valid then
          if stage[1].view = v & bank_of(v, stage[1].input, stage[1].neuron) = b then
            stage[1].data := sram[v][stage[1].input][stage[1].neuron];
          end;
        end;
      case WRITE_BACK:
        write_word(v, port[v][b].input, port[v][b].neuron, port[v][b].value);
      case PATCH:
        write_word(v, port[v][b].input, port[v][b].neuron, port[v][b].value);
      else
      end;
    end;
  end;

  -- I2 MERGE
  if stage[2].valid then
    view := stage[2].view;
    bank := bank_of(view, stage[2].input, stage[2].neuron);

    -- The patch written at this cycle's start left the queue after the read
    -- was sampled, so its hold register is folded in first.
    if PATCH_HOLD & port[view][bank].access = PATCH then
      if port[view][bank].input = stage[2].input & port[view][bank].neuron = stage[2].neuron then
        stage[2].data := port[view][bank].value;
      end;
    end;
    for slot: slot_t do
      if slot < queue[view][bank].count then
        if queue[view][bank].entry[slot].input = stage[2].input
           & queue[view][bank].entry[slot].neuron = stage[2].neuron then
          stage[2].data := queue[view][bank].entry[slot].value;
        end;
      end;
    end;
    if stage[2].data != stage[2].expect then
      error "merge misses the effect of an earlier walk";
    end;
    if stage[2].learn then
      stage[2].data := stage[2].data + 1;
    end;
  end;

  -- I6 PATCH AND FIRING
  if stage[6].valid then
    if stage[6].first & stage[6].position < EVENTS & any_pending() then
      error "event word walked ahead of a pending neuron";
    end;

    if stage[6].learn then
      patched := other(stage[6].view);
      patched_bank := bank_of(patched, stage[6].input, stage[6].neuron);
      for s: 2..7 do
        if stage[s].valid then
          if stage[s].learn & stage[s].view = patched
             & stage[s].input = stage[6].input & stage[s].neuron = stage[6].neuron then
            error "patch queued between a merge and its write-back";
          end;
        end;
      end;
      arrival.input := stage[6].input;
      arrival.neuron := stage[6].neuron;
      arrival.value := stage[6].data;
      arrival_view := patched;
      arrival_bank := patched_bank;
      arriving := true;
    end;

    -- A firing squashes every event word taken after the firing walk.
    if fire & stage[6].view = ROW_VIEW & !pending[stage[6].neuron] then
      pending[stage[6].neuron] := true;
      budget := budget - 1;
      position := stage[6].position;
      if stage[7].valid then
        if stage[7].position > position & stage[7].position < EVENTS then
          error "squash after an irreversible effect";
        end;
      end;
      for s: 1..5 do
        if stage[s].valid then
          if stage[s].position > position & stage[s].position < EVENTS then
            cancel_op(s);
          end;
        end;
      end;
      if walk.valid then
        if walk.position > position & walk.position < EVENTS then
          clear_walk();
        end;
      end;
      if next_word > position + 1 then
        next_word := position + 1;
      end;
    end;
  end;

  -- NEXT PORT ACCESS: WRITE-BACK AT I7
  for v: view_t do
    for b: bank_t do
      undefine next_port[v][b];
      next_port[v][b].access := IDLE;
    end;
  end;
  if stage[7].valid then
    if stage[7].learn then
      view := stage[7].view;
      bank := bank_of(view, stage[7].input, stage[7].neuron);
      next_port[view][bank].access := WRITE_BACK;
      next_port[view][bank].input := stage[7].input;
      next_port[view][bank].neuron := stage[7].neuron;
      next_port[view][bank].value := stage[7].data;
      retire_patches(view, bank, stage[7].input, stage[7].neuron);
    end;
  end;

  -- WALK START
  if !walk.valid & !gap then
    if any_pending() then
      if !full then
        neuron := 0;
        while !pending[neuron] do
          neuron := neuron + 1;
        end;
        pending[neuron] := false;
        walk.valid := true;
        walk.view := COLUMN_VIEW;
        walk.index := neuron;
        walk.learn := true;
        walk.position := EVENTS;
        walk.next := 0;
      end;
    else
      if next_word = arrived & choice != 0 then
        if choice <= 2 * SIDE then
          fifo[arrived].view := ROW_VIEW;
          fifo[arrived].index := (choice - 1) % SIDE;
          fifo[arrived].learn := choice > SIDE | !INFERENCE_WALKS;
        else
          fifo[arrived].view := COLUMN_VIEW;
          fifo[arrived].index := choice - 2 * SIDE - 1;
          fifo[arrived].learn := true;
        end;
        arrived := arrived + 1;
        budget := budget - 1;
      end;
      if next_word < arrived & !(full & fifo[next_word].view = COLUMN_VIEW)
         & !row_still_learning(fifo[next_word]) then
        walk.valid := true;
        walk.view := fifo[next_word].view;
        walk.index := fifo[next_word].index;
        walk.learn := fifo[next_word].learn;
        walk.position := next_word;
        walk.next := 0;
        next_word := next_word + 1;
      end;
    end;
  end;

  -- I0 READ ISSUE
  undefine issue;
  issue.valid := false;
  if walk.valid & !gap then
    issue.view := walk.view;
    if walk.view = ROW_VIEW then
      issue.input := walk.index;
      issue.neuron := walk.next;
    else
      issue.input := walk.next;
      issue.neuron := walk.index;
    end;
    issue.learn := walk.learn;
    issue.position := walk.position;
    issue.first := walk.next = 0;
    view := issue.view;
    bank := bank_of(view, issue.input, issue.neuron);
    patched := other(view);
    patched_bank := bank_of(patched, issue.input, issue.neuron);

    -- A read waits for every patch to its word between I1 and I6, and for a
    -- credit in the queue that its own patch will enter.
    blocked := false;
    for s: 1..6 do
      if stage[s].valid then
        if stage[s].learn & stage[s].view = patched
           & stage[s].input = issue.input & stage[s].neuron = issue.neuron then
          blocked := true;
        end;
      end;
    end;
    if issue.learn & credits_at_start[patched][patched_bank] = 0 then
      blocked := true;
    end;
    if WRITE_BACK_FIRST & next_port[view][bank].access = WRITE_BACK then
      blocked := true;
    end;

    if !blocked then
      if next_port[view][bank].access != IDLE then
        error "bank gets a read and a write-back in one cycle";
      end;
      issue.valid := true;
      issue.expect := reference[issue.input][issue.neuron];
      if issue.learn then
        reference[issue.input][issue.neuron] := reference[issue.input][issue.neuron] + 1;
        credits[patched][patched_bank] := credits[patched][patched_bank] - 1;
      end;
      next_port[view][bank].access := READ;
      next_port[view][bank].input := issue.input;
      next_port[view][bank].neuron := issue.neuron;
      if walk.next = SIDE - 1 then
        clear_walk();
      else
        walk.next := walk.next + 1;
      end;
    end;
  end;
  if issue.valid then
    gap := issue.learn;
  else
    gap := false;
  end;

  -- PATCH WRITE IN A FREE PORT CYCLE
  for v: view_t do
    for b: bank_t do
      if next_port[v][b].access = IDLE & queue[v][b].count > 0 then
        next_port[v][b].access := PATCH;
        next_port[v][b].input := queue[v][b].entry[0].input;
        next_port[v][b].neuron := queue[v][b].entry[0].neuron;
        next_port[v][b].value := queue[v][b].entry[0].value;
        pop_patch(v, b);
        return_credit(v, b);
      end;
    end;
  end;

  -- I6 PATCH ENTERS THE QUEUE AT THE CYCLE END
  if arriving then
    if queue[arrival_view][arrival_bank].count = QUEUE_DEPTH then
      error "patch queue overflows";
    end;
    queue[arrival_view][arrival_bank].entry[queue[arrival_view][arrival_bank].count] := arrival;
    queue[arrival_view][arrival_bank].count := queue[arrival_view][arrival_bank].count + 1;
  end;

  -- SHIFT
  port := next_port;
  for s: 2..7 do
    stage[9 - s] := stage[8 - s];
  end;
  if issue.valid then
    undefine issue.data;
    stage[1] := issue;
  else
    clear_op(1);
  end;
end;
end;

-- PROPERTIES

invariant "one owner per word"
  forall first: stage_t do
    forall second: stage_t do
      (first < second & stage[first].valid & stage[second].valid)
      -> !(stage[first].learn & stage[second].learn
           & stage[first].view = stage[second].view
           & stage[first].input = stage[second].input
           & stage[first].neuron = stage[second].neuron)
    end
  end;

invariant "views equal the sequential model at rest"
  quiescent() ->
    forall input: index_t do
      forall neuron: index_t do
        sram[ROW_VIEW][input][neuron] = reference[input][neuron]
        & sram[COLUMN_VIEW][input][neuron] = reference[input][neuron]
      end
    end;

invariant "credits count the queue"
  forall view: view_t do
    forall bank: bank_t do
      credits[view][bank] + queue[view][bank].count <= QUEUE_DEPTH
    end
  end;

liveness "walks complete and queues drain"
  quiescent();

-- COVERS
cover "patch written in the merge cycle of its word" patch_at_merge();
cover "write-back due on the bank of the next read" write_back_meets_read();
cover "speculative walk behind a tail word at I6" speculative_at_tail();
cover "read waits for a patch between I1 and I6" read_waits_for_patch();
-- At a depth of two no read runs out of credits, so the depth-one run covers
-- the credit stall.
cover "read waits for a credit" QUEUE_DEPTH > 1 | read_waits_for_credit();
cover "patch queue full"
  exists view: view_t do
    exists bank: bank_t do
      queue[view][bank].count = QUEUE_DEPTH
    end
  end;
