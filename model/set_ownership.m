-- Set ownership protocol

const
  TILES: 4;
  CONFIG_DEPTH: 2;
  TILE_QUEUE_DEPTH: 2;
  STAGE_DEPTH: 2;
  HASHED_DEPTH: 2;
  WINDOW_DEPTH: 2;
  NODES: 2;
  FLIGHT_DEPTH: 1;
  CHANNEL_DEPTH: 2;

  -- Rule choices. make model-literal turns each off in turn and expects the
  -- counterexample that follows.
  HOLD_FOR_PREVIOUS_TILE: true;
  HOLD_FOR_OWN_ACTIVATION: true;
  ACTIVATE_IN_ORDER: true;
  OPEN_UNTIL_RELEASE: true;
  MARK_ONLY_ACTIVE: true;
  RELEASE_WHEN_DRAINED: true;

type
  tile_t: 0..TILES-1;
  set_t: 0..1;
  set_state_t: enum { CLEARING, EMPTY, BUILDING, BUILT, ACTIVE, DIRTY };
  message_kind_t: enum { BUILD_START, BUILD_DONE, WINDOW_ACTIVATE, WINDOW_RELEASE };
  builder_phase_t: enum { BUILDER_IDLE, BUILDER_RUN, BUILDER_DRAIN };

  set_r: record
    state: set_state_t;
    seed: tile_t;
  end;

  message_r: record
    kind: message_kind_t;
    target: set_t;
    seed: tile_t;
  end;

  channel_r: record
    count: 0..CHANNEL_DEPTH;
    entry: array [0..CHANNEL_DEPTH-1] of message_r;
  end;

  point_beat_r: record
    tile: tile_t;
    first: boolean;
    last: boolean;
  end;

  node_beat_r: record
    tile: tile_t;
    first: boolean;
    last: boolean;
    seed: tile_t;
    pending: 0..NODES;
  end;

var
  -- tile control
  sets: array [set_t] of set_r;
  builder_channel: channel_r;
  node_channel: channel_r;

  -- register side of the push crossing
  software_tile: tile_t;
  push_busy: boolean;
  push_seed: tile_t;
  push_acknowledged: boolean;
  free_seen: 0..CONFIG_DEPTH;

  -- configuration queue and motion compensation
  config_count: 0..CONFIG_DEPTH;
  config_queue: array [0..CONFIG_DEPTH-1] of tile_t;
  point_tile: tile_t;
  point_first: boolean;
  tile_count: 0..TILE_QUEUE_DEPTH;
  tile_queue: array [0..TILE_QUEUE_DEPTH-1] of tile_t;

  -- staging FIFO
  stage_count: 0..STAGE_DEPTH;
  stage: array [0..STAGE_DEPTH-1] of point_beat_r;

  -- builder
  builder_tile: tile_t;
  builder_phase: builder_phase_t;
  builder_writes: boolean;

  -- node input
  node_tile: tile_t;
  node_first: boolean;
  hold_full: boolean;
  hold: node_beat_r;
  activation_lead: -2..2;
  hash_seed: tile_t;
  hashed_count: 0..HASHED_DEPTH;
  hashed: array [0..HASHED_DEPTH-1] of node_beat_r;

  -- window and arbitration
  window_count: 0..WINDOW_DEPTH;
  window: array [0..WINDOW_DEPTH-1] of node_beat_r;
  next_activation: tile_t;
  set_open: array [set_t] of boolean;
  release_due: array [set_t] of boolean;
  in_flight: array [set_t] of 0..FLIGHT_DEPTH;
  flight_tile: array [set_t] of tile_t;

function next_tile(t: tile_t): tile_t;
begin
  return (t + 1) % TILES;
end;

procedure send(var channel: channel_r; kind: message_kind_t; target: set_t; seed: tile_t);
begin
  assert channel.count < CHANNEL_DEPTH "message channel overflow";
  channel.entry[channel.count].kind := kind;
  channel.entry[channel.count].target := target;
  channel.entry[channel.count].seed := seed;
  channel.count := channel.count + 1;
end;

-- Stop if a context slot of a node tile is marked done while its set does
-- not hold the point tile built for it.
procedure complete_slots(tile: tile_t);
begin
  alias s: sets[tile % 2] do
    if !(s.state = BUILT | s.state = ACTIVE) | s.seed != tile then
      error "context of a node tile completes before its point tile is built";
    endif;
  endalias;
end;

-- The window marks a beat's slots without a lookup done once, in the first
-- cycle in which the beat is in the window while its set is ACTIVE: as the
-- beat enters the window if the set is ACTIVE then (rule "node beat enters
-- the window"), or else when the set becomes ACTIVE. So a beat waits for its
-- set to be ACTIVE even when it has no lookup.
procedure mark_window(target: set_t);
begin
  for i: 0..WINDOW_DEPTH-1 do
    if i < window_count then
      if window[i].tile % 2 = target then
        complete_slots(window[i].tile);
      endif;
    endif;
  endfor;
end;

-- Take the oldest message of a channel into the set states. A message that
-- the addressed set's state does not expect is an error.
procedure deliver(var channel: channel_r);
var message: message_r;
begin
  message := channel.entry[0];
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < channel.count then
      channel.entry[i] := channel.entry[i + 1];
    endif;
  endfor;
  undefine channel.entry[channel.count - 1];
  channel.count := channel.count - 1;

  alias s: sets[message.target] do
    switch message.kind
    case BUILD_START:
      if s.state != EMPTY then error "build start on a set that is not EMPTY"; endif;
      s.state := BUILDING;
      s.seed := message.seed;
    case BUILD_DONE:
      if s.state != BUILDING then error "build done on a set that is not BUILDING"; endif;
      s.state := BUILT;
    case WINDOW_ACTIVATE:
      if s.state != BUILT then error "activate on a set that is not BUILT"; endif;
      s.state := ACTIVE;
      activation_lead := activation_lead + 1;
      mark_window(message.target);
    case WINDOW_RELEASE:
      if s.state != ACTIVE then error "release of a set that is not ACTIVE"; endif;
      s.state := DIRTY;
    endswitch;
  endalias;
end;

procedure pop_hashed();
begin
  for i: 0..HASHED_DEPTH-2 do
    if i + 1 < hashed_count then
      hashed[i] := hashed[i + 1];
    endif;
  endfor;
  undefine hashed[hashed_count - 1];
  hashed_count := hashed_count - 1;
end;

procedure pop_window();
begin
  for i: 0..WINDOW_DEPTH-2 do
    if i + 1 < window_count then
      window[i] := window[i + 1];
    endif;
  endfor;
  undefine window[window_count - 1];
  window_count := window_count - 1;
end;

procedure send_release(target: set_t);
begin
  send(node_channel, WINDOW_RELEASE, target, sets[target].seed);
  set_open[target] := false;
  release_due[target] := false;
end;

startstate "after core reset"
begin
  for s: set_t do
    sets[s].state := CLEARING;
    undefine sets[s].seed;
  endfor;
  builder_channel.count := 0;
  undefine builder_channel.entry;
  node_channel.count := 0;
  undefine node_channel.entry;

  software_tile := 0;
  push_busy := false;
  undefine push_seed;
  push_acknowledged := false;
  free_seen := 0;

  config_count := 0;
  undefine config_queue;
  point_tile := 0;
  point_first := true;
  tile_count := 0;
  undefine tile_queue;

  stage_count := 0;
  undefine stage;

  builder_tile := 0;
  builder_phase := BUILDER_IDLE;
  builder_writes := false;

  node_tile := 0;
  node_first := true;
  hold_full := false;
  undefine hold;
  activation_lead := 0;
  undefine hash_seed;
  hashed_count := 0;
  undefine hashed;

  window_count := 0;
  undefine window;
  next_activation := 0;
  for s: set_t do
    set_open[s] := false;
    release_due[s] := false;
    in_flight[s] := 0;
    undefine flight_tile[s];
  endfor;
end;

-- Tile control

rule "deliver builder message"
  builder_channel.count > 0
==>
begin
  deliver(builder_channel);
end;

rule "deliver node message"
  node_channel.count > 0
==>
begin
  deliver(node_channel);
end;

ruleset s: set_t do
  rule "dirty set starts clearing"
    sets[s].state = DIRTY
  ==>
  begin
    sets[s].state := CLEARING;
    undefine sets[s].seed;
  end;

  rule "clear sweep ends"
    sets[s].state = CLEARING
  ==>
  begin
    sets[s].state := EMPTY;
  end;
endruleset;

-- Register side and push crossing

-- Free entries read from the core can be stale, but only high after a pop.
rule "refresh free entries"
  !push_busy & free_seen != CONFIG_DEPTH - config_count
==>
begin
  free_seen := CONFIG_DEPTH - config_count;
end;

rule "software pushes the next configuration"
  !push_busy & free_seen > 0
==>
begin
  push_busy := true;
  push_seed := software_tile;
  software_tile := next_tile(software_tile);
end;

rule "core takes the push"
  push_busy & !push_acknowledged
==>
begin
  if config_count = CONFIG_DEPTH then error "push into a full configuration queue"; endif;
  config_queue[config_count] := push_seed;
  config_count := config_count + 1;
  push_acknowledged := true;
end;

rule "push crossing ends"
  push_busy & push_acknowledged
==>
begin
  push_busy := false;
  push_acknowledged := false;
  undefine push_seed;
  free_seen := CONFIG_DEPTH - config_count;
end;

-- Motion compensation

ruleset last: boolean do
  rule "point beat accepted"
    stage_count < STAGE_DEPTH
    & (!point_first | (config_count > 0 & tile_count < TILE_QUEUE_DEPTH))
  ==>
  begin
    if point_first then
      if config_queue[0] != point_tile then error "point tile takes another tile's configuration"; endif;
      tile_queue[tile_count] := config_queue[0];
      tile_count := tile_count + 1;
      for i: 0..CONFIG_DEPTH-2 do
        if i + 1 < config_count then
          config_queue[i] := config_queue[i + 1];
        endif;
      endfor;
      undefine config_queue[config_count - 1];
      config_count := config_count - 1;
    endif;

    stage[stage_count].tile := point_tile;
    stage[stage_count].first := point_first;
    stage[stage_count].last := last;
    stage_count := stage_count + 1;

    point_first := last;
    if last then
      point_tile := next_tile(point_tile);
    endif;
  end;
endruleset;

-- Builder

rule "builder starts a tile"
  builder_phase = BUILDER_IDLE
  & stage_count > 0
  & tile_count > 0
  & sets[builder_tile % 2].state = EMPTY
==>
begin
  if !stage[0].first | stage[0].tile != builder_tile then error "builder sees a tile out of order"; endif;
  if tile_queue[0] != builder_tile then error "builder takes another tile's seed"; endif;
  send(builder_channel, BUILD_START, builder_tile % 2, tile_queue[0]);
  for i: 0..TILE_QUEUE_DEPTH-2 do
    if i + 1 < tile_count then
      tile_queue[i] := tile_queue[i + 1];
    endif;
  endfor;
  undefine tile_queue[tile_count - 1];
  tile_count := tile_count - 1;
  builder_phase := BUILDER_RUN;
end;

-- The builder's first macro access follows the state change of its start
-- message, because the bank routes builder accesses only to a BUILDING set.
rule "builder processes a beat"
  builder_phase = BUILDER_RUN
  & builder_channel.count = 0
  & stage_count > 0
==>
begin
  if stage[0].tile != builder_tile then error "builder sees a tile out of order"; endif;
  alias s: sets[builder_tile % 2] do
    if s.state != BUILDING then error "builder writes a set that is not BUILDING"; endif;
    if s.seed != builder_tile then error "builder writes a set recorded for another tile"; endif;
  endalias;
  builder_writes := true;
  if stage[0].last then
    builder_phase := BUILDER_DRAIN;
  endif;
  for i: 0..STAGE_DEPTH-2 do
    if i + 1 < stage_count then
      stage[i] := stage[i + 1];
    endif;
  endfor;
  undefine stage[stage_count - 1];
  stage_count := stage_count - 1;
end;

rule "builder write lands"
  builder_writes
==>
begin
  if sets[builder_tile % 2].state != BUILDING then error "builder write lands in a set that is not BUILDING"; endif;
  builder_writes := false;
end;

rule "builder finishes a tile"
  builder_phase = BUILDER_DRAIN & !builder_writes
==>
begin
  send(builder_channel, BUILD_DONE, builder_tile % 2, builder_tile);
  builder_tile := next_tile(builder_tile);
  builder_phase := BUILDER_IDLE;
end;

-- Node input

-- Only a tile's first beat can come without lookups. A later one leaves the
-- window right behind the beat before it, which a beat with lookups can do
-- as well, so it would only add states.
ruleset last: boolean; lookups: boolean do
  rule "node beat accepted"
    !hold_full
    & (lookups | node_first)
  ==>
  begin
    hold_full := true;
    hold.tile := node_tile;
    hold.first := node_first;
    hold.last := last;
    undefine hold.seed;
    if lookups then
      hold.pending := NODES;
    else
      hold.pending := 0;
    endif;
    node_first := last;
    if last then
      node_tile := next_tile(node_tile);
    endif;
  end;
endruleset;

-- A tile's first beat waits ahead of the hashers for the seed of its set.
-- The activation lead is the activations counted so far, less the tiles
-- that have passed this point, and runs from -2 to 2. A BUILDING or BUILT
-- set is this tile's once the tile two before it has been activated (lead 0
-- or -1), and an ACTIVE set once this tile itself has been (lead 1 or 2).
rule "node beat hashed"
  hold_full
  & hashed_count < HASHED_DEPTH
  & (!hold.first
     | ((sets[hold.tile % 2].state = BUILDING | sets[hold.tile % 2].state = BUILT)
        & (!HOLD_FOR_PREVIOUS_TILE | activation_lead = 0 | activation_lead = -1))
     | (sets[hold.tile % 2].state = ACTIVE
        & (!HOLD_FOR_OWN_ACTIVATION | activation_lead > 0)))
==>
begin
  if hold.first then
    hash_seed := sets[hold.tile % 2].seed;
  endif;
  if hash_seed != hold.tile then error "node tile hashed with another tile's seed"; endif;
  hold.seed := hash_seed;
  undefine hold.first;
  hashed[hashed_count] := hold;
  hashed_count := hashed_count + 1;

  if hold.last then
    activation_lead := activation_lead - 1;
    undefine hash_seed;
  endif;
  hold_full := false;
  undefine hold;
end;

-- Stop if a beat leaving the hashers finds another tile's seed in its set.
-- Hashers of more than two stages take their later round keys from the
-- set's seed, not from the beat.
procedure check_seed_at_exit();
begin
  if isundefined(sets[hashed[0].tile % 2].seed) | sets[hashed[0].tile % 2].seed != hashed[0].tile then
    error "seed of the set changed while the beat was in the hashers";
  endif;
end;

rule "node beat enters the window"
  hashed_count > 0
  & window_count < WINDOW_DEPTH
==>
begin
  check_seed_at_exit();
  if !MARK_ONLY_ACTIVE | sets[hashed[0].tile % 2].state = ACTIVE then
    complete_slots(hashed[0].tile);
  endif;
  window[window_count] := hashed[0];
  window_count := window_count + 1;
  pop_hashed();
end;

-- Window and arbitration

-- Activate node tiles in order, each as soon as its set is BUILT, whether or
-- not a beat of it has arrived. A set stays open from its activation to its
-- release, and an open set is never activated, because its state can still
-- read BUILT for the tile just activated when the tile two later is due.
ruleset target: set_t do
  rule "node tile activated"
    sets[target].state = BUILT
    & (!ACTIVATE_IN_ORDER | target = next_activation % 2)
    & (!OPEN_UNTIL_RELEASE | !set_open[target])
  ==>
  begin
    if ACTIVATE_IN_ORDER then
      if sets[target].seed != next_activation then error "activation of a set built for another tile"; endif;
      next_activation := next_tile(next_activation);
    endif;
    send(node_channel, WINDOW_ACTIVATE, target, sets[target].seed);
    set_open[target] := true;
  end;
endruleset;

-- A node requests only while its set is ACTIVE, and any window node may win
-- first, which stands for bank conflicts. A read waits while FLIGHT_DEPTH
-- reads of its set are in flight, to keep the state count down.
ruleset i: 0..WINDOW_DEPTH-1 do
  rule "lookup read issued"
    i < window_count
    & window[i].pending > 0
    & sets[window[i].tile % 2].state = ACTIVE
    & in_flight[window[i].tile % 2] < FLIGHT_DEPTH
  ==>
  begin
    alias b: window[i]; s: sets[window[i].tile % 2] do
      if s.seed != b.tile | b.seed != b.tile then error "node tile reads a set built for another tile"; endif;
      b.pending := b.pending - 1;
      in_flight[b.tile % 2] := in_flight[b.tile % 2] + 1;
      flight_tile[b.tile % 2] := b.tile;
    endalias;
  end;
endruleset;

ruleset s: set_t do
  rule "lookup read returns"
    in_flight[s] > 0
  ==>
  begin
    if sets[s].state != ACTIVE | sets[s].seed != flight_tile[s] then
      error "lookup read returns after its set has left the tile";
    endif;
    complete_slots(flight_tile[s]);
    in_flight[s] := in_flight[s] - 1;
    if in_flight[s] = 0 then
      undefine flight_tile[s];
    endif;
  end;

  rule "set released"
    release_due[s]
    & in_flight[s] = 0
  ==>
  begin
    send_release(s);
  end;
endruleset;

-- Retire the oldest beat once all its nodes have been granted, while its set
-- is ACTIVE. Its slots without a lookup have been marked by then.
rule "oldest beat leaves the window"
  window_count > 0
  & window[0].pending = 0
  & sets[window[0].tile % 2].state = ACTIVE
==>
begin
  if window[0].last then
    if RELEASE_WHEN_DRAINED then
      release_due[window[0].tile % 2] := true;
    else
      send_release(window[0].tile % 2);
    endif;
  endif;
  pop_window();
end;

-- Properties

function holds_tile(tile: tile_t): boolean;
begin
  return (sets[tile % 2].state = BUILDING | sets[tile % 2].state = BUILT | sets[tile % 2].state = ACTIVE)
         & sets[tile % 2].seed = tile;
end;

invariant "sets of hashed and window beats hold their tiles"
  (forall i: 0..HASHED_DEPTH-1 do
     i < hashed_count -> holds_tile(hashed[i].tile)
   endforall)
  & (forall i: 0..WINDOW_DEPTH-1 do
       i < window_count -> holds_tile(window[i].tile)
     endforall);

invariant "builder's set is BUILDING while it builds"
  (builder_phase != BUILDER_IDLE & builder_channel.count = 0)
    -> sets[builder_tile % 2].state = BUILDING;
