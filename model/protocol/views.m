const
  WALKS: 3;
  SEQUENCES: 64;               -- 4 ^ WALKS
  QUEUE_DEPTH: 2;
  PLAN_AS_STATED: false;       -- true drops the merge bypass of a patch write
  PATCHES_IN_ORDER: true;      -- lanes queue patches in issue order
  WRITE_BACK_BEFORE_PATCH: true;  -- a write-back lands before a later patch to its word
  READ_AFTER_WRITE_BACK: true; -- a read waits for the last write-back of its word

type
  view_t: enum { ROW_VIEW, COLUMN_VIEW };
  bank_t: 0..1;                -- row bank b holds input b, column bank b neuron b
  word_t: 0..1;                -- word w holds the partner w
  weight_t: 0..WALKS;          -- every learning walk adds one to a weight
  walk_t: 0..WALKS-1;
  op_count_t: 0..2*WALKS;
  depth_t: 0..QUEUE_DEPTH;
  slot_t: 0..QUEUE_DEPTH-1;
  step_t: enum { WAITING, ISSUED, SAMPLED, MERGED, FINISHED };

  walk_rec: record
    view: view_t;
    bank: bank_t;
  end;

  op_rec: record
    step: step_t;
    data: weight_t;            -- captured word, merged and updated after MERGED
    expect: weight_t;          -- sequential value when the walk was taken
    patch_out: boolean;        -- patch sent, not yet queued
    write_out: boolean;        -- write-back sent, not yet written
  end;

  patch_rec: record
    word: word_t;
    value: weight_t;
  end;

  queue_rec: record
    count: depth_t;
    entry: array [slot_t] of patch_rec;
  end;

var
  sram: array [view_t] of array [bank_t] of array [word_t] of weight_t;
  queue: array [view_t] of array [bank_t] of queue_rec;
  credits: array [view_t] of array [bank_t] of depth_t;
  walks: array [walk_t] of walk_rec;
  ops: array [walk_t] of array [word_t] of op_rec;
  issued: op_count_t;
  reference: array [bank_t] of array [word_t] of weight_t;   -- W[i][j], sequential

-- ADDRESSING

function other(view: view_t): view_t;
begin
  if view = ROW_VIEW then
    return COLUMN_VIEW;
  else
    return ROW_VIEW;
  end;
end;

function expected(view: view_t; bank: bank_t; word: word_t): weight_t;
begin
  if view = ROW_VIEW then
    return reference[bank][word];
  else
    return reference[word][bank];
  end;
end;

-- An op reads its word until its merge and owns it until its write-back.
function owns(walk: walk_t; view: view_t; bank: bank_t; word: word_t): boolean;
begin
  if walks[walk].view != view | walks[walk].bank != bank then
    return false;
  end;
  switch ops[walk][word].step
  case ISSUED, SAMPLED:
    return true;
  case MERGED:
    return ops[walk][word].write_out;
  else
    return false;
  end;
end;

-- The op's patch to the other view is made but not yet queued.
function patch_in_flight(walk: walk_t; word: word_t; view: view_t; bank: bank_t; target: word_t): boolean;
begin
  if walks[walk].view != other(view) | word != bank | walks[walk].bank != target then
    return false;
  end;
  switch ops[walk][word].step
  case ISSUED, SAMPLED:
    return true;
  case MERGED:
    return ops[walk][word].patch_out;
  else
    return false;
  end;
end;

-- Lanes queue patches in issue order, as an in-order pipeline does.
function earlier_patch_out(walk: walk_t; word: word_t): boolean;
begin
  for earlier: walk_t do
    for earlier_word: word_t do
      if earlier * 2 + earlier_word < walk * 2 + word then
        if ops[earlier][earlier_word].step = ISSUED | ops[earlier][earlier_word].step = SAMPLED then
          return true;
        end;
        if ops[earlier][earlier_word].step = MERGED then
          if ops[earlier][earlier_word].patch_out then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function merged_not_written(view: view_t; bank: bank_t; word: word_t): boolean;
begin
  for walk: walk_t do
    if walks[walk].view = view & walks[walk].bank = bank then
      if ops[walk][word].step = MERGED then
        if ops[walk][word].write_out then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  if issued != 2 * WALKS then
    return false;
  end;
  for walk: walk_t do
    for word: word_t do
      if ops[walk][word].step != FINISHED then
        return false;
      end;
    end;
  end;
  for view: view_t do
    for bank: bank_t do
      if queue[view][bank].count != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure finish_if_done(walk: walk_t; word: word_t);
begin
  if !ops[walk][word].patch_out & !ops[walk][word].write_out then
    ops[walk][word].step := FINISHED;
    undefine ops[walk][word].data;
    undefine ops[walk][word].expect;
    undefine ops[walk][word].patch_out;
    undefine ops[walk][word].write_out;
  end;
end;

-- QUEUE

procedure push_patch(view: view_t; bank: bank_t; word: word_t; value: weight_t);
begin
  if queue[view][bank].count = QUEUE_DEPTH then
    error "patch arrives at a full queue";
  end;
  queue[view][bank].entry[queue[view][bank].count].word := word;
  queue[view][bank].entry[queue[view][bank].count].value := value;
  queue[view][bank].count := queue[view][bank].count + 1;
end;

procedure return_credit(view: view_t; bank: bank_t);
begin
  if credits[view][bank] = QUEUE_DEPTH then
    error "credit returned to a full count";
  end;
  credits[view][bank] := credits[view][bank] + 1;
end;

procedure retire_patches(view: view_t; bank: bank_t; word: word_t);
var kept: depth_t;
begin
  kept := 0;
  for slot: slot_t do
    if slot < queue[view][bank].count then
      if queue[view][bank].entry[slot].word = word then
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

-- START

-- The walk sequence is fixed at reset, every order of kinds and indices.
ruleset sequence: 0..SEQUENCES-1 do startstate "reset"
var code: 0..SEQUENCES-1;
begin
  code := sequence;
  for walk: walk_t do
    if code % 2 = 0 then
      walks[walk].view := ROW_VIEW;
    else
      walks[walk].view := COLUMN_VIEW;
    end;
    walks[walk].bank := (code / 2) % 2;
    code := code / 4;
  end;
  for view: view_t do
    for bank: bank_t do
      for word: word_t do
        sram[view][bank][word] := 0;
      end;
      queue[view][bank].count := 0;
      undefine queue[view][bank].entry;
      credits[view][bank] := QUEUE_DEPTH;
      reference[bank][0] := 0;
      reference[bank][1] := 0;
    end;
  end;
  for walk: walk_t do
    for word: word_t do
      ops[walk][word].step := WAITING;
      undefine ops[walk][word].data;
      undefine ops[walk][word].expect;
      undefine ops[walk][word].patch_out;
      undefine ops[walk][word].write_out;
    end;
  end;
  issued := 0;
end;
end;

-- READ ISSUE

-- Ops issue in walk order. A read waits for credits in the queue that its
-- patch will enter and for every patch to its word that is not yet queued.
-- It also waits while an earlier walk owns the word. The scheduler does not
-- check this last rule. The pipeline gives it, because a walk is longer than
-- the pipeline.
rule "issue read"
  issued < 2 * WALKS
==>
var walk: walk_t;
    word: word_t;
    view: view_t;
    bank: bank_t;
    blocked: boolean;
begin
  walk := issued / 2;
  word := issued % 2;
  view := walks[walk].view;
  bank := walks[walk].bank;
  blocked := credits[other(view)][word] = 0;
  for earlier: walk_t do
    for earlier_word: word_t do
      if patch_in_flight(earlier, earlier_word, view, bank, word) then
        blocked := true;
      end;
    end;
    if READ_AFTER_WRITE_BACK & owns(earlier, view, bank, word) then
      blocked := true;
    end;
  end;

  if !blocked then
    credits[other(view)][word] := credits[other(view)][word] - 1;
    ops[walk][word].step := ISSUED;
    ops[walk][word].expect := expected(view, bank, word);
    if view = ROW_VIEW then
      reference[bank][word] := reference[bank][word] + 1;
    else
      reference[word][bank] := reference[word][bank] + 1;
    end;
    issued := issued + 1;
  end;
end;

-- BANK AND MERGE

ruleset walk: walk_t; word: word_t do
  rule "sample read"
    ops[walk][word].step = ISSUED
  ==>
  begin
    ops[walk][word].data := sram[walks[walk].view][walks[walk].bank][word];
    ops[walk][word].step := SAMPLED;
  end;

  -- The merge folds every queued patch to the word, oldest first.
  rule "merge"
    ops[walk][word].step = SAMPLED
  ==>
  var view: view_t;
      bank: bank_t;
  begin
    view := walks[walk].view;
    bank := walks[walk].bank;
    for slot: slot_t do
      if slot < queue[view][bank].count then
        if queue[view][bank].entry[slot].word = word then
          ops[walk][word].data := queue[view][bank].entry[slot].value;
        end;
      end;
    end;
    if ops[walk][word].data != ops[walk][word].expect then
      error "merge misses the effect of an earlier walk";
    end;
    ops[walk][word].data := ops[walk][word].data + 1;
    ops[walk][word].step := MERGED;
    ops[walk][word].patch_out := true;
    ops[walk][word].write_out := true;
  end;

  -- A walk's write-back lands before any later walk can queue a patch to the
  -- same word. The pipeline gives this order, because the later walk reads
  -- the patched copy only after this walk's patch is queued, and its own
  -- patch comes six cycles after that read.
  rule "queue patch"
    ops[walk][word].step = MERGED
  ==>
  var view: view_t;
      bank: bank_t;
  begin
    view := other(walks[walk].view);
    bank := walks[walk].bank;
    if ops[walk][word].patch_out
       & !(PATCHES_IN_ORDER & earlier_patch_out(walk, word))
       & !(WRITE_BACK_BEFORE_PATCH & merged_not_written(view, word, bank)) then
      push_patch(view, word, bank, ops[walk][word].data);
      ops[walk][word].patch_out := false;
      finish_if_done(walk, word);
    end;
  end;

  rule "write back"
    ops[walk][word].step = MERGED
  ==>
  var view: view_t;
      bank: bank_t;
  begin
    view := walks[walk].view;
    bank := walks[walk].bank;
    if ops[walk][word].write_out then
      if ops[walk][word].data < sram[view][bank][word] then
        error "write-back is older than the word it overwrites";
      end;
      sram[view][bank][word] := ops[walk][word].data;
      retire_patches(view, bank, word);
      ops[walk][word].write_out := false;
      finish_if_done(walk, word);
    end;
  end;

end;

-- PATCH WRITE AND CREDITS

ruleset view: view_t; bank: bank_t do
  rule "write patch"
    queue[view][bank].count > 0
  ==>
  var word: word_t;
      value: weight_t;
  begin
    word := queue[view][bank].entry[0].word;
    value := queue[view][bank].entry[0].value;
    if value < sram[view][bank][word] then
      error "older patch overwrites a newer write-back";
    end;
    sram[view][bank][word] := value;

    for slot: slot_t do
      if slot + 1 < queue[view][bank].count then
        queue[view][bank].entry[slot] := queue[view][bank].entry[slot + 1];
      end;
    end;
    undefine queue[view][bank].entry[queue[view][bank].count - 1];
    queue[view][bank].count := queue[view][bank].count - 1;
    return_credit(view, bank);

    -- A read sampled before this write and not yet merged takes the patch.
    if !PLAN_AS_STATED then
      for walk: walk_t do
        if walks[walk].view = view & walks[walk].bank = bank then
          if ops[walk][word].step = SAMPLED then
            ops[walk][word].data := value;
          end;
        end;
      end;
    end;
  end;

end;

-- PROPERTIES

invariant "one owner per word"
  forall view: view_t do
    forall bank: bank_t do
      forall word: word_t do
        forall first: walk_t do
          forall second: walk_t do
            (first != second & owns(first, view, bank, word))
              -> !owns(second, view, bank, word)
          end
        end
      end
    end
  end;

invariant "views equal the sequential model at rest"
  quiescent() ->
    forall bank: bank_t do
      forall word: word_t do
        sram[ROW_VIEW][bank][word] = reference[bank][word]
        & sram[COLUMN_VIEW][word][bank] = reference[bank][word]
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
