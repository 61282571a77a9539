const
  WORD: 3;                 -- seed word length, overlap distance
  WINDOW: 6;               -- two-hit window
  REACH: 8;                -- extension reach to the right
  GAP: 8;                  -- base advance beyond the subject length
  LENGTH: 14;              -- subject length
  TOP: 35;                 -- largest coordinate
  DEPTH: 2;                -- triggers queued or extending
  MARK_REACH: false;       -- first plan: mark at c + REACH, replaced by the end while it stands
  SUPERSET: false;         -- demand every early trigger outside [c, e] of the design's extensions

type
  coord_t: 0..TOP;
  wide_t: 0..TOP + LENGTH + REACH;
  position_t: 0..LENGTH;
  diag_t: 0..1;
  slot_t: 0..DEPTH - 1;
  count_t: 0..DEPTH;
  outcome_t: enum { DROP, FIRST, REPLACE, TRIGGER };
  phase_t: enum { OPEN, DRAIN, CLEARING };

  entry_t: record
    extended: boolean;
    coord: coord_t;
  end;

  extension_t: record
    diag: diag_t;
    start: coord_t;
    finish: coord_t;
    current: boolean;      -- started in the open subject
  end;

var
  table: array[diag_t] of entry_t;       -- the word as the bank holds it
  reference: array[diag_t] of entry_t;   -- table of the open subject alone, same op order
  early: array[diag_t] of entry_t;       -- every write-back applied at its trigger
  queue: array[slot_t] of extension_t;
  count: count_t;
  phase: phase_t;
  base: coord_t;
  position: position_t;                  -- lowest spos allowed for the next hit
  next: array[diag_t] of position_t;     -- lowest spos allowed on each diagonal
  covered: array[diag_t] of array[coord_t] of boolean;
  furthest: array[diag_t] of coord_t;    -- largest end of any extension in the subject
  inside: array[diag_t] of boolean;      -- a hit has met an extension not yet written back

-- TABLE RULES

function decide(entry: entry_t; c: coord_t): outcome_t;
begin
  if entry.extended then
    if c < entry.coord then
      return DROP;
    else
      return FIRST;
    endif;
  else
    if c >= entry.coord + WINDOW then
      return REPLACE;
    elsif c >= entry.coord + WORD then
      return TRIGGER;
    else
      return DROP;
    endif;
  endif;
end;

function mark(c: coord_t): coord_t;
begin
  if MARK_REACH then
    return c + REACH;
  else
    return c + WORD;
  endif;
end;

procedure apply_hit(var entry: entry_t; c: coord_t);
begin
  switch decide(entry, c)
    case FIRST, REPLACE:
      entry.extended := false;
      entry.coord := c;
    case TRIGGER:
      entry.extended := true;
      entry.coord := mark(c);
    case DROP:
  endswitch;
end;

procedure apply_end(var entry: entry_t; c: coord_t; e: coord_t);
begin
  if MARK_REACH then
    if entry.extended & entry.coord = mark(c) then
      entry.coord := e;
    endif;
  elsif e > entry.coord then
    entry.extended := true;
    entry.coord := e;
  endif;
end;

procedure fresh(var entry: entry_t; coord: coord_t);
begin
  entry.extended := true;
  entry.coord := coord;
end;

-- The extension from a trigger inside an earlier extension's reach ends no
-- earlier than that one, because both score the same pairs up to its end.
function end_allowed(d: diag_t; c: coord_t; e: coord_t): boolean;
begin
  return e <= base + LENGTH
    & (c > furthest[d] | e >= furthest[d]);
end;

function pending_reach(d: diag_t; c: coord_t): boolean;
begin
  return exists i: slot_t do
    i < count & queue[i].diag = d & queue[i].current
    & c >= mark(queue[i].start) & c < queue[i].finish
  endexists;
end;

-- HIT AT THE BANK

ruleset d: diag_t; s: 0..LENGTH - 1; length: 0..REACH do
  rule "hit"
    phase = OPEN
    & count < DEPTH
    & s >= position
    & s >= next[d]
    & ((decide(table[d], base + s) != TRIGGER & decide(early[d], base + s) != TRIGGER & length = 0)
       | ((decide(table[d], base + s) = TRIGGER | decide(early[d], base + s) = TRIGGER)
          & end_allowed(d, base + s, base + s + length)))
  ==>
  var
    c: coord_t;
    e: coord_t;
    outcome: outcome_t;
    outcome_early: outcome_t;
  begin
    c := base + s;
    e := c + length;
    outcome := decide(table[d], c);
    outcome_early := decide(early[d], c);

    assert base + LENGTH - 1 + REACH <= TOP "coordinate overflow";
    assert decide(reference[d], c) = outcome "data: decision differs from the subject's own table";

    -- late against early write-back
    if pending_reach(d, c) then
      inside[d] := true;
    endif;
    if SUPERSET then
      assert outcome = TRIGGER | outcome_early != TRIGGER | covered[d][c]
        "late write-back lost a trigger";
    else
      assert outcome = outcome_early | inside[d]
        "late write-back changed a hit that no extension reached";
    endif;

    apply_hit(table[d], c);
    apply_hit(reference[d], c);
    apply_hit(early[d], c);

    if outcome_early = TRIGGER then
      apply_end(early[d], c, e);
    endif;

    if outcome = TRIGGER then
      queue[count].diag := d;
      queue[count].start := c;
      queue[count].finish := e;
      queue[count].current := true;
      count := count + 1;
      if SUPERSET then
        for j: coord_t do
          if j >= c & j <= e then
            covered[d][j] := true;
          endif;
        endfor;
      endif;
    endif;

    if (outcome = TRIGGER | outcome_early = TRIGGER) & e > furthest[d] then
      furthest[d] := e;
    endif;

    position := s;
    next[d] := s + 1;
  end;
end;

-- END WRITE-BACK

rule "write-back"
  count > 0
==>
var
  d: diag_t;
begin
  assert phase != CLEARING "write-back during table clear";
  d := queue[0].diag;
  apply_end(table[d], queue[0].start, queue[0].finish);
  if queue[0].current then
    apply_end(reference[d], queue[0].start, queue[0].finish);
  endif;

  for i: slot_t do
    if i < count - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[count - 1];
  count := count - 1;
end;

-- SUBJECT CLOSE

rule "close subject"
  phase = OPEN
==>
var
  advanced: wide_t;
begin
  for i: slot_t do
    if i < count then
      queue[i].current := false;
    endif;
  endfor;
  position := 0;
  for d: diag_t do
    next[d] := 0;
    furthest[d] := 0;
    inside[d] := false;
    for j: coord_t do
      covered[d][j] := false;
    endfor;
  endfor;

  advanced := base + LENGTH + GAP;
  if advanced + LENGTH - 1 + REACH > TOP then
    phase := DRAIN;
    base := 0;
    undefine reference;
  else
    base := advanced;
    for d: diag_t do
      fresh(reference[d], base);
    endfor;
  endif;
end;

-- TABLE CLEAR

rule "clear start"
  phase = DRAIN & count = 0
==>
begin
  phase := CLEARING;
end;

rule "clear end"
  phase = CLEARING
==>
begin
  assert count = 0 "clear ends with an extension outstanding";
  for d: diag_t do
    fresh(table[d], 0);
    fresh(early[d], 0);
    fresh(reference[d], 0);
  endfor;
  base := 0;
  phase := OPEN;
end;

startstate "reset"
begin
  for d: diag_t do
    fresh(table[d], 0);
    fresh(early[d], 0);
    fresh(reference[d], 0);
    next[d] := 0;
    furthest[d] := 0;
    inside[d] := false;
    for j: coord_t do
      covered[d][j] := false;
    endfor;
  endfor;
  undefine queue;
  count := 0;
  phase := OPEN;
  base := 0;
  position := 0;
end;

-- PROPERTIES

invariant "entry matches the subject's own table"
  phase != OPEN
  | forall d: diag_t do
      table[d] = reference[d]
      | (table[d].coord < base
         & reference[d].extended
         & reference[d].coord = base
         & ((table[d].extended & table[d].coord <= base)
            | (!table[d].extended & table[d].coord + WINDOW <= base)))
    endforall;

invariant "idle queue slots undefined"
  forall i: slot_t do
    i < count | isundefined(queue[i].finish)
  endforall;
