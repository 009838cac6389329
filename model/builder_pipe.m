-- Builder read-modify-write pipe

const
  TILE_OPS: 3;
  SEQUENCE: 4;
  TAGS: 3;

  -- Stalls and bypasses. make model-literal clears FIRST_READ_WAITS to show
  -- why it is needed.
  FORWARD: true;
  BANK_WAIT: true;
  FIRST_READ_WAITS: true;

type
  set_t: 0..1;
  bank_t: 0..1;
  address_t: 0..1;
  tag_t: scalarset(TAGS);
  child_t: 0..1;
  sequence_t: 0..SEQUENCE-1;
  ops_t: 0..TILE_OPS;

  -- A cleared way is all zero, like the macro after the clear sweep. Its
  -- tag is left undefined so that tags can be permuted.
  way_r: record
    valid: boolean;
    tag: tag_t;
    occupancy: array [child_t] of boolean;
  end;

  word_r: record
    way: array [0..1] of way_r;
  end;

  set_store_t: array [bank_t] of array [address_t] of word_r;

  stage_r: record
    valid: boolean;
    target: set_t;
    bank: bank_t;
    address: address_t;
    tag: tag_t;
    child: child_t;
    first: boolean;
    last: boolean;
    sequence: sequence_t;
    data: word_r;
  end;

var
  store: array [set_t] of set_store_t;
  expected: array [set_t] of set_store_t;
  set_busy: array [set_t] of boolean;

  read_stage: stage_r;
  modify_stage: stage_r;
  write_stage: stage_r;
  read_waits: 0..3;

  source_set: set_t;
  source_ops: ops_t;
  issued: sequence_t;
  landed: sequence_t;

-- Apply one read-modify-write to a bucket word.
function insert(w: word_r; tag: tag_t; child: child_t): word_r;
var result: word_r;
begin
  result := w;
  if result.way[0].valid & result.way[0].tag = tag then
    result.way[0].occupancy[child] := true;
  elsif result.way[1].valid & result.way[1].tag = tag then
    result.way[1].occupancy[child] := true;
  elsif !result.way[0].valid then
    result.way[0].valid := true;
    result.way[0].tag := tag;
    result.way[0].occupancy[child] := true;
  elsif !result.way[1].valid then
    result.way[1].valid := true;
    result.way[1].tag := tag;
    result.way[1].occupancy[child] := true;
  endif;
  return result;
end;

function same_word(a: word_r; b: word_r): boolean;
begin
  for w: 0..1 do
    if a.way[w].valid != b.way[w].valid then
      return false;
    endif;
    if a.way[w].valid & a.way[w].tag != b.way[w].tag then
      return false;
    endif;
    for c: child_t do
      if a.way[w].occupancy[c] != b.way[w].occupancy[c] then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure clear_word(var w: word_r);
begin
  for i: 0..1 do
    w.way[i].valid := false;
    undefine w.way[i].tag;
    for c: child_t do
      w.way[i].occupancy[c] := false;
    endfor;
  endfor;
end;

procedure clear_set(s: set_t);
begin
  for b: bank_t do
    for a: address_t do
      clear_word(store[s][b][a]);
      clear_word(expected[s][b][a]);
    endfor;
  endfor;
end;

procedure empty_stage(var stage: stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

-- One clock edge. The read stage holds a registered address that drives the
-- macro in this cycle, the modify stage sees its read data and the write
-- stage drives the macro's write.
procedure clock(request: stage_r);
var stall: boolean;
    read_word: word_r;
    base: word_r;
    next_write: stage_r;
    next_modify: stage_r;
begin
  -- find read stalls
  stall := false;
  if read_stage.valid then
    if BANK_WAIT & write_stage.valid & write_stage.bank = read_stage.bank then
      stall := true;
    endif;
    if FIRST_READ_WAITS & read_stage.first & (modify_stage.valid | write_stage.valid) then
      stall := true;
    endif;
  endif;

  -- read the macro, old contents
  empty_stage(next_modify);
  if read_stage.valid & !stall then
    if write_stage.valid & write_stage.target = read_stage.target & write_stage.bank = read_stage.bank then
      error "read and write meet on one single-port macro";
    endif;
    next_modify := read_stage;
    next_modify.data := store[read_stage.target][read_stage.bank][read_stage.address];
  endif;

  -- modify, with the older write forwarded on the same bank and word
  empty_stage(next_write);
  if modify_stage.valid then
    base := modify_stage.data;
    if FORWARD & write_stage.valid & write_stage.bank = modify_stage.bank & write_stage.address = modify_stage.address then
      base := write_stage.data;
    endif;
    next_write := modify_stage;
    next_write.data := insert(base, modify_stage.tag, modify_stage.child);
  endif;

  -- land the write and check a finished tile
  if write_stage.valid then
    if write_stage.sequence != landed then error "writes land out of issue order"; endif;
    landed := (landed + 1) % SEQUENCE;
    store[write_stage.target][write_stage.bank][write_stage.address] := write_stage.data;
    if write_stage.last then
      for b: bank_t do
        for a: address_t do
          if !same_word(store[write_stage.target][b][a], expected[write_stage.target][b][a]) then
            error "built set differs from the read-modify-writes applied in order";
          endif;
        endfor;
      endfor;
      clear_set(write_stage.target);
      set_busy[write_stage.target] := false;
    endif;
  endif;

  -- advance the stages
  write_stage := next_write;
  modify_stage := next_modify;
  if stall then
    read_waits := read_waits + 1;
  else
    read_waits := 0;
    empty_stage(read_stage);
    if request.valid then
      read_stage := request;
      read_stage.target := source_set;
      read_stage.first := source_ops = 0;
      read_stage.sequence := issued;
      issued := (issued + 1) % SEQUENCE;

      -- apply the request to the expected store in issue order
      alias word: expected[source_set][request.bank][request.address] do
        word := insert(word, request.tag, request.child);
      endalias;
      if source_ops = 0 then
        set_busy[source_set] := true;
      endif;
      if request.last then
        source_set := 1 - source_set;
        source_ops := 0;
      else
        source_ops := source_ops + 1;
      endif;
    endif;
  endif;
end;

startstate "both sets cleared"
begin
  clear_set(0);
  clear_set(1);
  set_busy[0] := false;
  set_busy[1] := false;
  empty_stage(read_stage);
  empty_stage(modify_stage);
  empty_stage(write_stage);
  read_waits := 0;
  source_set := 0;
  source_ops := 0;
  issued := 0;
  landed := 0;
end;

rule "cycle without a request"
  true
==>
var request: stage_r;
begin
  empty_stage(request);
  clock(request);
end;

-- A request is offered only when the read stage can take it. A tile's first
-- request also needs its set free, as the builder starts a tile only on an
-- EMPTY set.
ruleset bank: bank_t; address: address_t; tag: tag_t; child: child_t; last: boolean do
  rule "cycle with a request"
    (!read_stage.valid
     | !((BANK_WAIT & write_stage.valid & write_stage.bank = read_stage.bank)
         | (FIRST_READ_WAITS & read_stage.first & (modify_stage.valid | write_stage.valid))))
    & (source_ops > 0 | !set_busy[source_set])
    & (last | source_ops < TILE_OPS - 1)
  ==>
  var request: stage_r;
  begin
    empty_stage(request);
    request.valid := true;
    request.bank := bank;
    request.address := address;
    request.tag := tag;
    request.child := child;
    request.last := last;
    clock(request);
  end;
endruleset;

invariant "a read waits at most two cycles"
  read_waits <= 2;

invariant "ways fill in order"
  forall s: set_t do forall b: bank_t do forall a: address_t do
    store[s][b][a].way[1].valid -> store[s][b][a].way[0].valid
  endforall endforall endforall;
