-- ============================================================================
-- slot_messages.m : tile slot messages of queue, tracker, fetch and memory
-- ============================================================================

-- ---------------------------------------------------------------- sizes

const
  SLOTS    : 2;
  GROUPS   : 2;
  QUEUE    : 3;
  BATCH    : 2;
  PASSED   : 1;
  BEATS    : 2;
  CHANNEL  : 1;
  VERSIONS : 2;

  -- Design rules. Each one set false gives a known counterexample, and run.sh
  -- checks that it still does, so the checks are seen to bite.
  MEMORY_RESET     : true;
  KEEP_FILLING     : true;
  DONE_AFTER_DRAIN : true;
  INVALIDATE       : true;
  SPARE_ROOM       : true;
  WIDE_HOLD        : true;
  COMMIT_HELD      : true;
  WAIT_BOUND       : true;

type
  slot_t    : scalarset(SLOTS);
  window_t  : scalarset(2);
  group_t   : 0..GROUPS - 1;
  beat_t    : 0..BEATS - 1;
  count_t   : 0..BEATS;
  fill_t    : 0..CHANNEL;
  version_t : 0..VERSIONS - 1;
  index_t   : 0..QUEUE - 1;
  size_t    : 0..QUEUE;
  passed_t  : 0..PASSED + QUEUE;
  class_t   : 0..5;
  state_t   : enum { FREE, FILLING, READY };
  miss_t    : enum { NONE, CURRENT, NEXT, LATER };

  -- A window is one tile per group. A wide ROI also reaches the other
  -- window's tile of its group and moves its window there.
  tile_r : record
    window : window_t;
    group  : group_t;
  end;

  word_t : record
    tile    : tile_r;
    version : version_t;
  end;

  -- ahead is a check-only field of a filling slot: claimed for the next
  -- pass or the later window, and not yet in the reach of the current pass.
  slot_r : record
    state : state_t;
    tag   : tile_r;
    ahead : boolean;
  end;

  entry_r : record
    window : window_t;
    wide   : boolean;
    member : boolean;
    handed : boolean;
    passed : passed_t;
  end;

  pass_r : record
    window     : window_t;
    group      : group_t;
    wide       : boolean;
    at         : window_t;
    read_here  : boolean;
  end;

  request_r : record
    valid : boolean;
    slot  : slot_t;
    tile  : tile_r;
  end;

  beat_r : record
    id    : slot_t;
    data  : word_t;
    last  : boolean;
  end;

  write_r : record
    slot : slot_t;
    beat : beat_t;
    data : word_t;
  end;

  done_r : record
    valid : boolean;
    slot  : slot_t;
  end;

  receive_r : record
    busy     : boolean;
    received : count_t;
    last     : boolean;
  end;

  burst_r : record
    active  : boolean;
    tile    : tile_r;
    version : version_t;
    sent    : count_t;
  end;

-- ---------------------------------------------------------------- state

var
  -- queue, in arrival order
  entries      : array [index_t] of entry_r;
  occupancy    : size_t;
  batch_on     : boolean;
  batch_window : window_t;
  batch_group  : group_t;
  batch_begun  : boolean;
  batch_wide   : boolean;
  chosen_on    : boolean;
  chosen       : window_t;

  -- current pass and the batch it belongs to
  current_on   : boolean;
  current      : pass_r;
  running_wide : boolean;

  -- tile tracker
  slots        : array [slot_t] of slot_r;
  request      : request_r;
  done         : done_r;

  -- fetch and memory
  beat_queue    : array [0..CHANNEL - 1] of beat_r;
  beat_count    : fill_t;
  buffer        : array [0..CHANNEL - 1] of write_r;
  buffer_count  : fill_t;

  receive  : array [slot_t] of receive_r;
  bursts   : array [slot_t] of burst_r;
  banks    : array [slot_t] of array [beat_t] of word_t;
  version  : version_t;

  -- One core reset per trace. With more, every stuck state could reach the
  -- start again through a reset, and the liveness check would prove nothing.
  resets   : 0..1;

-- ---------------------------------------------------------------- tiles

function tile(w : window_t; g : group_t) : tile_r;
var t : tile_r;
begin
  t.window := w;
  t.group := g;
  return t;
end;

function same(a : tile_r; b : tile_r) : boolean;
begin
  return a.window = b.window & a.group = b.group;
end;

function tag_is(s : slot_t; t : tile_r) : boolean;
begin
  return slots[s].state != FREE & same(slots[s].tag, t);
end;

function holds(t : tile_r) : boolean;
begin
  for s : slot_t do
    if tag_is(s, t) then
      return true;
    endif;
  endfor;
  return false;
end;

function resident(t : tile_r) : boolean;
begin
  for s : slot_t do
    if slots[s].state = READY & same(slots[s].tag, t) then
      return true;
    endif;
  endfor;
  return false;
end;

function requested_tile() : tile_r;
var t : tile_r;
begin
  t.window := current.at;
  t.group := current.group;
  return t;
end;

function in_reach(t : tile_r) : boolean;
begin
  return current_on & t.group = current.group & (current.wide | t.window = current.window);
end;

function requested(t : tile_r) : boolean;
begin
  return current_on & t.window = current.at & t.group = current.group;
end;

-- ---------------------------------------------------------------- queue

function head() : size_t;
begin
  if batch_on then
    for i : index_t do
      if i < occupancy & entries[i].member & !entries[i].handed then
        return i;
      endif;
    endfor;
  endif;
  return QUEUE;
end;

function next_on() : boolean;
begin
  return head() < QUEUE;
end;

function next_tile() : tile_r;
var t : tile_r;
begin
  t.window := batch_window;
  t.group := batch_group;
  return t;
end;

function outside_entry() : boolean;
begin
  for i : index_t do
    if i < occupancy & !entries[i].member then
      return true;
    endif;
  endfor;
  return false;
end;

-- Entries passed over often enough come first, then entries of the running
-- batch's window, then the other window. Two windows leave no key order.
-- batch_window keeps the last window once its batch has closed.
function rank() : window_t;
begin
  if WAIT_BOUND then
    for i : index_t do
      if i < occupancy & !entries[i].member & entries[i].passed >= PASSED then
        return entries[i].window;
      endif;
    endfor;
  endif;
  if !isundefined(batch_window) then
    for i : index_t do
      if i < occupancy & !entries[i].member & entries[i].window = batch_window then
        return entries[i].window;
      endif;
    endfor;
  endif;
  for i : index_t do
    if i < occupancy & !entries[i].member then
      return entries[i].window;
    endif;
  endfor;
  error "ranking with no entry outside the batch";
end;

procedure choose_next_batch();
begin
  if outside_entry() then
    chosen_on := true;
    chosen := rank();
  endif;
end;

procedure form_batch(w : window_t);
var taken : 0..BATCH;
begin
  taken := 0;
  batch_wide := false;

  for i : index_t do
    if i < occupancy then
      if entries[i].window = w & taken < BATCH then
        entries[i].member := true;
        entries[i].handed := false;
        taken := taken + 1;
        batch_wide := batch_wide | entries[i].wide;
      elsif entries[i].passed < PASSED + QUEUE then
        entries[i].passed := entries[i].passed + 1;
      endif;
    endif;
  endfor;

  batch_on := true;
  batch_window := w;
  batch_group := 0;
  batch_begun := false;
  chosen_on := false;
  undefine chosen;
  if GROUPS = 1 then
    choose_next_batch();
  endif;
end;

procedure remove_entry(k : index_t);
begin
  for i : index_t do
    if i >= k & i < QUEUE - 1 then
      entries[i] := entries[i + 1];
    endif;
  endfor;
  undefine entries[QUEUE - 1];
  occupancy := occupancy - 1;
end;

procedure close_batch();
begin
  batch_on := false;
  undefine batch_group;
  undefine batch_begun;
  undefine batch_wide;
end;

-- The head of the batch becomes the current pass. An entry leaves the
-- queue with its last group.
procedure hand_out();
var
  h    : size_t;
  more : boolean;
begin
  h := head();
  current.window := batch_window;
  current.group := batch_group;
  current.wide := entries[h].wide;
  current.at := batch_window;
  current.read_here := false;
  current_on := true;
  running_wide := batch_wide;
  batch_begun := true;

  for s : slot_t do
    if slots[s].state = FILLING & in_reach(slots[s].tag) then
      slots[s].ahead := false;
    endif;
  endfor;

  if batch_group = GROUPS - 1 then
    remove_entry(h);
  else
    entries[h].handed := true;
  endif;

  more := next_on();
  if !more & batch_group < GROUPS - 1 then
    batch_group := batch_group + 1;
    for i : index_t do
      if i < occupancy & entries[i].member then
        entries[i].handed := false;
      endif;
    endfor;
    if batch_group = GROUPS - 1 then
      choose_next_batch();
    endif;
  elsif !more then
    if chosen_on then
      form_batch(chosen);
    elsif occupancy > 0 then
      form_batch(rank());
    else
      close_batch();
    endif;
  endif;
end;

procedure queue_update();
begin
  if !batch_on & occupancy > 0 then
    form_batch(rank());
  endif;
  if !current_on & batch_on then
    hand_out();
  endif;
end;

-- ---------------------------------------------------------------- windows

function next_pins(t : tile_r) : boolean;
begin
  return next_on() & same(next_tile(), t);
end;

function pinned(t : tile_r) : boolean;
begin
  return requested(t) | next_pins(t);
end;

function later_needs(t : tile_r) : boolean;
begin
  if !current_on | (WIDE_HOLD & running_wide) then
    return false;
  endif;
  if current.group < GROUPS - 1 then
    return t.window = current.window & t.group = current.group + 1;
  endif;
  if t.group != 0 then
    return false;
  endif;
  if batch_on & !batch_begun then
    return t.window = batch_window;
  endif;
  if chosen_on then
    return t.window = chosen;
  endif;
  return false;
end;

-- ---------------------------------------------------------------- slots

-- With KEEP_FILLING off, a filling slot is taken as if it were ready.
function taken_as_ready(s : slot_t) : boolean;
begin
  return slots[s].state = READY | (!KEEP_FILLING & slots[s].state = FILLING);
end;

function spare(s : slot_t) : boolean;
begin
  return slots[s].state = FREE
         | (slots[s].state = READY & !pinned(slots[s].tag) & !in_reach(slots[s].tag));
end;

function spare_count() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if spare(s) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function reach_lacks() : 0..2;
var
  n : 0..2;
  t : tile_r;
begin
  n := 0;
  if current_on then
    t.group := current.group;
    for w : window_t do
      t.window := w;
      if in_reach(t) & !holds(t) then
        n := n + 1;
      endif;
    endfor;
  endif;
  return n;
end;

function next_lacks() : 0..1;
begin
  if next_on() then
    if !in_reach(next_tile()) & !holds(next_tile()) then
      return 1;
    endif;
  endif;
  return 0;
end;

-- Victim classes by miss, best first: free, unneeded, needed only by the
-- later window, pinned only by the next pass, in the current reach.
function class_of(s : slot_t; miss : miss_t) : class_t;
var t : tile_r;
begin
  if slots[s].state = FREE then
    return 1;
  endif;
  if !taken_as_ready(s) then
    return 0;
  endif;
  t := slots[s].tag;
  if requested(t) then
    return 0;
  endif;
  if !pinned(t) & !in_reach(t) & !later_needs(t) then
    return 2;
  endif;
  if !pinned(t) & !in_reach(t) then
    return (miss = LATER) ? 0 : 3;
  endif;
  if next_pins(t) then
    return (miss = CURRENT) ? 4 : 0;
  endif;
  return (miss = CURRENT) ? 5 : 0;
end;

function victim(s : slot_t; miss : miss_t) : boolean;
var
  mine : class_t;
begin
  mine := class_of(s, miss);
  if mine = 0 then
    return false;
  endif;
  for other : slot_t do
    if class_of(other, miss) != 0 & class_of(other, miss) < mine then
      return false;
    endif;
  endfor;
  return true;
end;

-- Missing tiles go in window order. The next pass and the later window wait
-- while spare slots do not outnumber what the current reach still lacks.
function miss_of(w : window_t; g : group_t) : miss_t;
var
  spares : 0..SLOTS;
  t      : tile_r;
begin
  t := tile(w, g);
  if current_on & !holds(requested_tile()) then
    return same(t, requested_tile()) ? CURRENT : NONE;
  endif;

  spares := spare_count();
  if next_on() & !holds(next_tile()) then
    if same(t, next_tile()) & (!SPARE_ROOM | spares > reach_lacks()) then
      return NEXT;
    endif;
    return NONE;
  endif;

  if later_needs(t) & !holds(t)
     & (!SPARE_ROOM | spares > reach_lacks() + next_lacks()) then
    return LATER;
  endif;
  return NONE;
end;

function requested_held() : boolean;
begin
  return holds(requested_tile());
end;

function requested_resident() : boolean;
begin
  return resident(requested_tile());
end;

function engine_idle() : boolean;
begin
  if current_on | occupancy != 0 | request.valid then
    return false;
  endif;
  if beat_count != 0 | done.valid | buffer_count != 0 then
    return false;
  endif;
  for s : slot_t do
    if slots[s].state = FILLING | receive[s].busy | bursts[s].active then
      return false;
    endif;
  endfor;
  return true;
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

-- ---------------------------------------------------------------- room checks

-- The current reach is short when its missing tiles outnumber the slots it
-- could take without giving up a tile of its own reach.
function reach_short() : boolean;
var places : 0..SLOTS;
begin
  places := 0;
  for s : slot_t do
    if slots[s].state = FREE | (slots[s].state = READY & !in_reach(slots[s].tag)) then
      places := places + 1;
    endif;
  endfor;
  return reach_lacks() > places;
end;

function next_short() : boolean;
begin
  if !next_on() | holds(next_tile()) then
    return false;
  endif;
  for s : slot_t do
    if victim(s, NEXT) then
      return false;
    endif;
  endfor;
  return true;
end;

function ahead_outside_reach() : boolean;
begin
  for s : slot_t do
    if slots[s].state = FILLING & slots[s].ahead & !in_reach(slots[s].tag) then
      return true;
    endif;
  endfor;
  return false;
end;

function ahead_for_neither() : boolean;
begin
  for s : slot_t do
    if slots[s].state = FILLING & slots[s].ahead & !in_reach(slots[s].tag)
       & !pinned(slots[s].tag) then
      return true;
    endif;
  endfor;
  return false;
end;

-- ---------------------------------------------------------------- resets

procedure clear_receive(s : slot_t);
begin
  receive[s].busy := false;
  undefine receive[s].received;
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
  undefine slots[s].ahead;
  undefine banks[s];
end;

procedure clear_done();
begin
  done.valid := false;
  undefine done.slot;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.slot;
  undefine request.tile;
end;

procedure clear_queue();
begin
  undefine entries;
  occupancy := 0;
  batch_on := false;
  undefine batch_window;
  undefine batch_group;
  undefine batch_begun;
  undefine batch_wide;
  chosen_on := false;
  undefine chosen;

  current_on := false;
  undefine current;
  undefine running_wide;
end;

procedure reset_core();
begin
  for s : slot_t do
    free_slot(s);
    clear_receive(s);
  endfor;
  clear_request();
  clear_queue();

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

-- ---------------------------------------------------------------- queue and passes

ruleset w : window_t; wide : boolean do
  rule "ROI arrives"
    occupancy < QUEUE
  ==>
    entries[occupancy].window := w;
    entries[occupancy].wide := wide;
    entries[occupancy].member := false;
    entries[occupancy].handed := false;
    entries[occupancy].passed := 0;
    occupancy := occupancy + 1;

    -- With the choice not held, a late ROI of the running window is ranked
    -- again and takes the next-batch place.
    if !COMMIT_HELD & chosen_on then
      chosen := rank();
    endif;
    queue_update();
  endrule;
endruleset;

ruleset w : window_t do
  rule "window moves"
    current_on & current.wide & w != current.at
  ==>
    current.at := w;
    current.read_here := false;
  endrule;
endruleset;

-- The read takes its data at once here. Its order against fill writes in
-- the banks is checked by the pipeline model.
ruleset s : slot_t do
  rule "sample read"
    current_on & slots[s].state = READY & requested(slots[s].tag)
  ==>
    for b : beat_t do
      assert !isundefined(banks[s][b].version) "read of a word never written";
      assert same(banks[s][b].tile, slots[s].tag) & banks[s][b].version = version
        "read returns another tile";
    endfor;
    current.read_here := true;
  endrule;
endruleset;

-- A pass may end with tiles of its reach still filling, because the reach
-- is taken from the corners and no sample need fall in every tile of it.
rule "pass ends"
  current_on & current.read_here
==>
  current_on := false;
  undefine current;
  undefine running_wide;
  queue_update();
endrule;

-- ---------------------------------------------------------------- tracker

ruleset s : slot_t; w : window_t; g : group_t do
  rule "tracker replaces a slot"
    !request.valid & miss_of(w, g) != NONE & victim(s, miss_of(w, g))
  ==>
    var miss : miss_t;
  begin
    miss := miss_of(w, g);
    slots[s].state := FILLING;
    slots[s].tag := tile(w, g);
    slots[s].ahead := miss != CURRENT;
    undefine banks[s];

    request.valid := true;
    request.slot := s;
    request.tile := tile(w, g);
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
  undefine slots[s].ahead;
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

-- The AR slice is left out, so a request reaches the memory in one step.
rule "fetch sends address"
  request.valid
==>
  var s : slot_t;
begin
  s := request.slot;
  if receive[s].busy then
    error "fetch request for a slot whose burst is open";
  endif;
  if bursts[s].active then
    error "read ID reused while its burst is open";
  endif;

  receive[s].busy := true;
  receive[s].received := 0;
  receive[s].last := false;

  bursts[s].active := true;
  bursts[s].tile := request.tile;
  bursts[s].version := version;
  bursts[s].sent := 0;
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
  receive[s].last := beat_queue[0].last;

  for i : 0..CHANNEL - 1 do
    if i < CHANNEL - 1 then
      beat_queue[i] := beat_queue[i + 1];
    endif;
  endfor;
  undefine beat_queue[CHANNEL - 1];
  beat_count := beat_count - 1;
endrule;

ruleset i : 0..CHANNEL - 1 do
  rule "fill buffer writes bank"
    i < buffer_count
  ==>
    banks[buffer[i].slot][buffer[i].beat] := buffer[i].data;
    for j : 0..CHANNEL - 1 do
      if j >= i & j < CHANNEL - 1 then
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
    clear_receive(s);
  endrule;
endruleset;

-- ---------------------------------------------------------------- memory

ruleset s : slot_t do
  rule "memory sends beat"
    bursts[s].active & beat_count < CHANNEL
  ==>
    beat_queue[beat_count].id := s;
    beat_queue[beat_count].data.tile := bursts[s].tile;
    beat_queue[beat_count].data.version := bursts[s].version;
    beat_queue[beat_count].last := bursts[s].sent = BEATS - 1;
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
    (a != b & slots[a].state != FREE & slots[b].state != FREE)
      -> !same(slots[a].tag, slots[b].tag)
  endforall endforall;

invariant "ready slot holds its tile"
  forall s : slot_t do forall b : beat_t do
    slots[s].state = READY
      -> (!isundefined(banks[s][b].version)
          & same(banks[s][b].tile, slots[s].tag) & banks[s][b].version = version)
  endforall endforall;

invariant "tile in use stays resident"
  (current_on & current.read_here) -> requested_resident();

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
  (current_on & !requested_resident())
    -> (requested_held() | request.valid
        | exists s : slot_t do victim(s, CURRENT) | slots[s].state = FILLING endexists);

invariant "prefetch leaves room for the current reach"
  reach_short() -> !ahead_outside_reach();

invariant "prefetch leaves room for the next pass"
  next_short() -> !ahead_for_neither();

invariant "waiting ROI is passed over a bounded number of times"
  forall i : index_t do
    i < occupancy -> entries[i].passed <= PASSED + QUEUE - 1
  endforall;

liveness "engine drains"
  engine_idle();
