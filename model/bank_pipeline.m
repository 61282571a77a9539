const
  BYPASS_DEPTH: 3;         -- decided words held for the test stage
  FIFO_DEPTH: 4;
  QUEUE: 3;                -- trigger queue entries
  WINDOW_SETS: 2;          -- triggers the extender holds after dequeue
  WORDS: 2;
  CREDITS: true;           -- hold hits at issue while the trigger queue could fill

type
  word_t: 0..WORDS - 1;
  fifo_index_t: 0..FIFO_DEPTH - 1;
  fifo_count_t: 0..FIFO_DEPTH;
  queue_count_t: 0..QUEUE;
  set_count_t: 0..WINDOW_SETS;
  history_t: 1..BYPASS_DEPTH - 1;
  kind_t: enum { HIT, WRITEBACK };

  -- A copy of a table word is the newest value of that word, an older one,
  -- or whatever the macro returned for a read that met a write.
  data_t: enum { NEWEST, OLDER, GARBAGE };

  op_t: record
    valid: boolean;
    kind: kind_t;
    word: word_t;
  end;

  stage_t: record
    op: op_t;
    data: data_t;          -- read data, or the decided word
    write: boolean;
    trigger: boolean;
  end;

  held_t: record
    valid: boolean;
    word: word_t;
    data: data_t;
  end;

var
  fifo: array[fifo_index_t] of op_t;
  fifo_count: fifo_count_t;
  end_waiting: op_t;                     -- write-back from the extender
  issue: op_t;
  read: stage_t;                         -- macro read in progress
  capture: stage_t;                      -- read data registered
  decided: stage_t;                      -- decided word, written in the next cycle
  history: array[history_t] of held_t;   -- older decided words, newest first
  memory: array[word_t] of data_t;
  queue_count: queue_count_t;            -- triggers not yet dequeued
  extending_count: set_count_t;          -- dequeued, end not yet returned

function undecided_hits(): 0..4;
var
  n: 0..4;
begin
  n := 0;
  if issue.valid & issue.kind = HIT then n := n + 1; endif;
  if read.op.valid & read.op.kind = HIT then n := n + 1; endif;
  if capture.op.valid & capture.op.kind = HIT then n := n + 1; endif;
  if decided.op.valid & decided.trigger then n := n + 1; endif;
  return n;
end;

procedure idle_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure idle_stage(var stage: stage_t);
begin
  undefine stage;
  stage.op.valid := false;
end;

procedure age(var data: data_t);
begin
  if data = NEWEST then
    data := OLDER;
  endif;
end;

-- CLOCK EDGE
-- Inputs at the edge are a hit into the FIFO, a dequeue by the extender and an
-- extension end for either word. The test itself is left free: a hit may drop,
-- write or trigger, and a write-back may write or not. Each op is a function
-- of the word it is tested against, so the bank matches the sequential table
-- exactly when every op is tested against the newest word.

ruleset write: boolean; trigger: boolean; arrive: boolean; hit_word: word_t;
        take: boolean; finish: boolean; end_word: word_t do
  rule "edge"
    (capture.op.valid | (!write & !trigger))
    & (!trigger | (write & capture.op.kind = HIT))
    & (arrive | hit_word = 0)
    & (!arrive | fifo_count < FIFO_DEPTH)
    & (!take | (queue_count > 0 & extending_count < WINDOW_SETS))
    & (finish | end_word = 0)
    & (!finish | extending_count > 0)
  ==>
  var
    word: data_t;
    result: stage_t;
    started: op_t;
    collided: boolean;
    credit: boolean;
    oldest: history_t;
  begin
    credit := !CREDITS | queue_count + undecided_hits() < QUEUE;

    -- extender dequeues into a free window set
    if take then
      queue_count := queue_count - 1;
      extending_count := extending_count + 1;
    endif;

    -- test and bypass select, newest match last
    result := capture;
    if capture.op.valid then
      word := capture.data;
      for j: history_t do
        oldest := BYPASS_DEPTH - j;
        if history[oldest].valid & history[oldest].word = capture.op.word then
          word := history[oldest].data;
        endif;
      endfor;
      if decided.op.valid & decided.op.word = capture.op.word then
        word := decided.data;
      endif;

      assert word = NEWEST "data: op tested against an old or undefined word";

      result.data := NEWEST;
      result.write := write;
      result.trigger := trigger;
    endif;

    -- decided trigger into the queue
    if decided.op.valid & decided.trigger then
      assert queue_count < QUEUE "trigger queue overflow: decided trigger has no slot";
      queue_count := queue_count + 1;
    endif;

    -- macro write of the decided word, read of the issued op
    capture := read;
    collided := decided.op.valid & decided.write & issue.valid & decided.op.word = issue.word;
    if issue.valid then
      read.op := issue;
      if collided then
        read.data := GARBAGE;
      else
        read.data := memory[issue.word];
      endif;
      undefine read.write;
      undefine read.trigger;
    else
      idle_stage(read);
    endif;
    if decided.op.valid & decided.write then
      memory[decided.op.word] := decided.data;
    endif;

    -- bypass history
    for j: history_t do
      oldest := BYPASS_DEPTH - j;
      if oldest > 1 then
        history[oldest] := history[oldest - 1];
      endif;
    endfor;
    if decided.op.valid then
      history[1].valid := true;
      history[1].word := decided.op.word;
      history[1].data := decided.data;
    else
      undefine history[1];
      history[1].valid := false;
    endif;

    -- a new word makes every copy of the old one older
    if result.op.valid & result.write then
      age(memory[result.op.word]);
      if read.op.valid & read.op.word = result.op.word then
        age(read.data);
      endif;
      if capture.op.valid & capture.op.word = result.op.word then
        age(capture.data);
      endif;
      for k: history_t do
        if history[k].valid & history[k].word = result.op.word then
          age(history[k].data);
        endif;
      endfor;
    endif;

    -- every stage advances
    decided := result;

    -- issue: write-back first, then the FIFO head while credits last
    idle_op(started);
    if end_waiting.valid then
      started := end_waiting;
      idle_op(end_waiting);
    elsif fifo_count > 0 & credit then
      started := fifo[0];
      for i: fifo_index_t do
        if i < fifo_count - 1 then
          fifo[i] := fifo[i + 1];
        endif;
      endfor;
      idle_op(fifo[fifo_count - 1]);
      fifo_count := fifo_count - 1;
    endif;
    issue := started;

    -- extension end, always accepted
    if finish then
      assert !end_waiting.valid "write-back not accepted";
      end_waiting.valid := true;
      end_waiting.kind := WRITEBACK;
      end_waiting.word := end_word;
      extending_count := extending_count - 1;
    endif;

    -- hit into the bank FIFO
    if arrive then
      fifo[fifo_count].valid := true;
      fifo[fifo_count].kind := HIT;
      fifo[fifo_count].word := hit_word;
      fifo_count := fifo_count + 1;
    endif;
  end;
end;

startstate "reset"
begin
  for i: fifo_index_t do
    idle_op(fifo[i]);
  endfor;
  fifo_count := 0;
  idle_op(end_waiting);
  idle_op(issue);
  idle_stage(read);
  idle_stage(capture);
  idle_stage(decided);
  for k: history_t do
    undefine history[k];
    history[k].valid := false;
  endfor;
  for w: word_t do
    memory[w] := NEWEST;
  endfor;
  queue_count := 0;
  extending_count := 0;
end;

-- PROPERTIES

invariant "credits cover every undecided hit and queued trigger"
  !CREDITS | queue_count + undecided_hits() <= QUEUE;

invariant "one newest copy source"
  forall w: word_t do
    memory[w] = NEWEST
    | (decided.op.valid & decided.op.word = w & decided.write)
    | exists k: history_t do history[k].valid & history[k].word = w & history[k].data = NEWEST endexists
  endforall;
