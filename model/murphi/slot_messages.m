-- ============================================================================
-- slot_messages.m : tile slot messages of tracker, fetch and memory
-- ============================================================================

-- ---------------------------------------------------------------- sizes

const
  SLOTS    : 2;
  TILES    : 3;
  BEATS    : 2;
  CHANNEL  : 2;
  VERSIONS : 2;

  -- Design rules. Each one set false gives a known counterexample, and run.sh
  -- checks that it still does, so the checks are seen to bite.
  MEMORY_RESET     : true;
  KEEP_FILLING     : true;
  DONE_AFTER_DRAIN : true;
  INVALIDATE       : true;

type
  slot_t    : scalarset(SLOTS);
  tile_t    : scalarset(TILES);
  beat_t    : 0..BEATS - 1;
  count_t   : 0..BEATS;
  fill_t    : 0..CHANNEL;
  version_t : 0..VERSIONS - 1;
  state_t   : enum { FREE, FILLING, READY };

  word_t : record
    tile    : tile_t;
    version : version_t;
  end;

  slot_r : record
    state : state_t;
    tag   : tile_t;
    fault : boolean;
  end;

  request_r : record
    valid : boolean;
    slot  : slot_t;
    tile  : tile_t;
  end;

  address_r : record
    id   : slot_t;
    tile : tile_t;
  end;

  beat_r : record
    id    : slot_t;
    data  : word_t;
    last  : boolean;
    fault : boolean;
  end;

  entry_r : record
    slot  : slot_t;
    beat  : beat_t;
    data  : word_t;
  end;

  done_r : record
    valid : boolean;
    slot  : slot_t;
    fault : boolean;
  end;

  receive_r : record
    busy     : boolean;
    received : count_t;
    fault    : boolean;
    last     : boolean;
  end;

  burst_r : record
    active  : boolean;
    tile    : tile_t;
    version : version_t;
    sent    : count_t;
  end;

-- ---------------------------------------------------------------- state

var
  slots        : array [slot_t] of slot_r;
  request      : request_r;
  done         : done_r;

  current      : tile_t;
  current_on   : boolean;
  current_read : boolean;
  moved        : boolean;
  following    : tile_t;
  following_on : boolean;

  address_queue : array [0..CHANNEL - 1] of address_r;
  address_count : fill_t;
  beat_queue    : array [0..CHANNEL - 1] of beat_r;
  beat_count    : fill_t;
  buffer        : array [0..CHANNEL - 1] of entry_r;
  buffer_count  : fill_t;

  receive  : array [slot_t] of receive_r;
  bursts   : array [slot_t] of burst_r;
  banks    : array [slot_t] of array [beat_t] of word_t;
  version  : version_t;

  -- One core reset per trace. With more, every stuck state could reach the
  -- start again through a reset, and the liveness check would prove nothing.
  resets   : 0..1;

-- ---------------------------------------------------------------- functions

function holds(tile : tile_t) : boolean;
begin
  for s : slot_t do
    if slots[s].state != FREE & slots[s].tag = tile then
      return true;
    endif;
  endfor;
  return false;
end;

function resident(tile : tile_t) : boolean;
begin
  for s : slot_t do
    if slots[s].state = READY & slots[s].tag = tile then
      return true;
    endif;
  endfor;
  return false;
end;

function pinned(tile : tile_t) : boolean;
begin
  return (current_on & current = tile) | (following_on & following = tile);
end;

function victim(s : slot_t) : boolean;
begin
  if slots[s].state = FREE then
    return true;
  endif;
  if slots[s].state = FILLING & KEEP_FILLING then
    return false;
  endif;
  return !pinned(slots[s].tag);
end;

function wanted_current() : boolean;
begin
  return current_on & !holds(current);
end;

function wanted_following() : boolean;
begin
  return following_on & !holds(following);
end;

function buffered(s : slot_t) : boolean;
begin
  for i : 0..CHANNEL - 1 do
    if i < buffer_count & buffer[i].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

function done_for(s : slot_t) : boolean;
begin
  return done.valid & done.slot = s;
end;

function engine_idle() : boolean;
begin
  if current_on | following_on | request.valid then
    return false;
  endif;
  if address_count != 0 | beat_count != 0 | done.valid | buffer_count != 0 then
    return false;
  endif;
  for s : slot_t do
    if slots[s].state = FILLING | receive[s].busy | bursts[s].active then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_receive(s : slot_t);
begin
  receive[s].busy := false;
  undefine receive[s].received;
  undefine receive[s].fault;
  undefine receive[s].last;
end;

procedure clear_burst(s : slot_t);
begin
  bursts[s].active := false;
  undefine bursts[s].tile;
  undefine bursts[s].version;
  undefine bursts[s].sent;
end;

-- A slot that is given up loses its words in the model, which makes every
-- later read of a word not yet refilled fail the data check.
procedure free_slot(s : slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].tag;
  undefine slots[s].fault;
  undefine banks[s];
end;

procedure clear_done();
begin
  done.valid := false;
  undefine done.slot;
  undefine done.fault;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.slot;
  undefine request.tile;
end;

procedure end_pass();
begin
  current_read := false;
  moved := false;
  if following_on then
    current := following;
    following_on := false;
    undefine following;
  else
    current_on := false;
    undefine current;
  endif;
end;

procedure reset_core();
begin
  for s : slot_t do
    free_slot(s);
    clear_receive(s);
  endfor;
  clear_request();

  current_on := false;
  undefine current;
  current_read := false;
  moved := false;
  following_on := false;
  undefine following;

  undefine address_queue;
  address_count := 0;
  clear_done();
  undefine buffer;
  buffer_count := 0;

  if MEMORY_RESET then
    for s : slot_t do
      clear_burst(s);
    endfor;
    undefine beat_queue;
    beat_count := 0;
  endif;
end;

-- ---------------------------------------------------------------- start

startstate "power up"
  reset_core();
  for s : slot_t do
    clear_burst(s);
  endfor;
  undefine beat_queue;
  beat_count := 0;
  undefine banks;
  version := 0;
  resets := 1;
endstartstate;

-- ---------------------------------------------------------------- passes

ruleset t : tile_t do
  rule "pass starts"
    !current_on
  ==>
    current := t;
    current_on := true;
    current_read := false;
    moved := false;
  endrule;

  -- Once announced, the next pass stays until the current one ends.
  rule "next pass announced"
    current_on & !following_on
  ==>
    following := t;
    following_on := true;
  endrule;

  -- A move may come before the first read, so a tile still filling can lose its pin.
  rule "window moves"
    current_on & !moved & t != current
  ==>
    current := t;
    current_read := false;
    moved := true;
  endrule;
endruleset;

-- The read takes its data at once here. Its order against fill writes in
-- the banks is checked by the pipeline model.
ruleset s : slot_t do
  rule "sample read"
    current_on & slots[s].state = READY & slots[s].tag = current
  ==>
    if !slots[s].fault then
      for b : beat_t do
        assert !isundefined(banks[s][b].tile) "read of a word never written";
        assert banks[s][b].tile = current & banks[s][b].version = version
          "read returns another tile";
      endfor;
    endif;
    current_read := true;
  endrule;
endruleset;

rule "pass ends"
  current_on & current_read
==>
  end_pass();
endrule;

-- ---------------------------------------------------------------- tracker

ruleset s : slot_t do
  rule "tracker replaces a slot"
    !request.valid & (wanted_current() | wanted_following()) & victim(s)
  ==>
    var tile : tile_t;
  begin
    if wanted_current() then
      tile := current;
    else
      tile := following;
    endif;

    slots[s].state := FILLING;
    slots[s].tag := tile;
    undefine slots[s].fault;
    undefine banks[s];

    request.valid := true;
    request.slot := s;
    request.tile := tile;
  endrule;
endruleset;

rule "tracker takes fill done"
  done.valid
==>
  var s : slot_t;
begin
  s := done.slot;
  if slots[s].state != FILLING then
    error "fill done for a slot that is not filling";
  endif;

  slots[s].state := READY;
  slots[s].fault := done.fault;
  clear_done();
endrule;

rule "commit applied"
  engine_idle()
==>
  if INVALIDATE then
    for s : slot_t do
      free_slot(s);
    endfor;
  endif;
  version := (version + 1) % VERSIONS;
endrule;

rule "core reset"
  resets > 0
==>
  reset_core();
  resets := 0;
endrule;

-- ---------------------------------------------------------------- fetch

rule "fetch takes request"
  request.valid & address_count < CHANNEL
==>
  var s : slot_t;
begin
  s := request.slot;
  if receive[s].busy then
    error "fetch request for a slot whose burst is open";
  endif;

  address_queue[address_count].id := s;
  address_queue[address_count].tile := request.tile;
  address_count := address_count + 1;

  receive[s].busy := true;
  receive[s].received := 0;
  receive[s].fault := false;
  receive[s].last := false;
  clear_request();
endrule;

rule "fetch takes beat"
  beat_count > 0 & buffer_count < CHANNEL
==>
  var s : slot_t;
begin
  s := beat_queue[0].id;
  if !receive[s].busy then
    error "beat for a slot with no open burst";
  endif;
  if receive[s].last then
    error "beat after the last beat of its burst";
  endif;
  if beat_queue[0].last != (receive[s].received = BEATS - 1) then
    error "last flag on the wrong beat";
  endif;

  buffer[buffer_count].slot := s;
  buffer[buffer_count].beat := receive[s].received;
  buffer[buffer_count].data := beat_queue[0].data;
  buffer_count := buffer_count + 1;

  receive[s].received := receive[s].received + 1;
  receive[s].fault := receive[s].fault | beat_queue[0].fault;
  receive[s].last := beat_queue[0].last;

  for i : 0..CHANNEL - 2 do
    beat_queue[i] := beat_queue[i + 1];
  endfor;
  undefine beat_queue[CHANNEL - 1];
  beat_count := beat_count - 1;
endrule;

ruleset i : 0..CHANNEL - 1 do
  rule "fill buffer writes bank"
    i < buffer_count
  ==>
    banks[buffer[i].slot][buffer[i].beat] := buffer[i].data;
    for j : 0..CHANNEL - 2 do
      if j >= i then
        buffer[j] := buffer[j + 1];
      endif;
    endfor;
    undefine buffer[CHANNEL - 1];
    buffer_count := buffer_count - 1;
  endrule;
endruleset;

ruleset s : slot_t do
  rule "fetch signals fill done"
    receive[s].busy & receive[s].last & (!DONE_AFTER_DRAIN | !buffered(s)) & !done.valid
  ==>
    done.valid := true;
    done.slot := s;
    done.fault := receive[s].fault;
    clear_receive(s);
  endrule;
endruleset;

-- ---------------------------------------------------------------- memory

rule "memory takes address"
  address_count > 0
==>
  var s : slot_t;
begin
  s := address_queue[0].id;
  if bursts[s].active then
    error "read ID reused while its burst is open";
  endif;

  bursts[s].active := true;
  bursts[s].tile := address_queue[0].tile;
  bursts[s].version := version;
  bursts[s].sent := 0;

  for i : 0..CHANNEL - 2 do
    address_queue[i] := address_queue[i + 1];
  endfor;
  undefine address_queue[CHANNEL - 1];
  address_count := address_count - 1;
endrule;

ruleset s : slot_t; failed : boolean do
  rule "memory sends beat"
    bursts[s].active & beat_count < CHANNEL
  ==>
    beat_queue[beat_count].id := s;
    beat_queue[beat_count].data.tile := bursts[s].tile;
    beat_queue[beat_count].data.version := bursts[s].version;
    beat_queue[beat_count].last := bursts[s].sent = BEATS - 1;
    beat_queue[beat_count].fault := failed;
    beat_count := beat_count + 1;

    if bursts[s].sent = BEATS - 1 then
      clear_burst(s);
    else
      bursts[s].sent := bursts[s].sent + 1;
    endif;
  endrule;
endruleset;

-- ---------------------------------------------------------------- checks

invariant "one slot per tile"
  forall a : slot_t do forall b : slot_t do
    (a != b & slots[a].state != FREE & slots[b].state != FREE) -> slots[a].tag != slots[b].tag
  endforall endforall;

invariant "ready slot holds its tile"
  forall s : slot_t do forall b : beat_t do
    (slots[s].state = READY & !slots[s].fault)
      -> (!isundefined(banks[s][b].tile)
          & banks[s][b].tile = slots[s].tag & banks[s][b].version = version)
  endforall endforall;

invariant "tile in use stays resident"
  (current_on & current_read) -> resident(current);

invariant "open burst belongs to a filling slot"
  forall s : slot_t do
    (receive[s].busy | bursts[s].active) -> slots[s].state = FILLING
  endforall;

invariant "filling slot is owed a fill"
  forall s : slot_t do
    slots[s].state = FILLING
      -> ((request.valid & request.slot = s) | receive[s].busy | done_for(s))
  endforall;

invariant "missing tile can be fetched"
  (current_on & !resident(current))
    -> (holds(current) | request.valid
        | exists s : slot_t do victim(s) | slots[s].state = FILLING endexists);

liveness "current pass reads its tile"
  current_read;
