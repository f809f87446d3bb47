-- ============================================================================
-- grant_pipeline.m : grant loop and fill pipeline, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes

const
  SLOTS  : 2;
  TILES  : 3;
  BANKS  : 2;
  QUADS  : 3;
  DEPTH  : 2;
  URGENT : 2;

  -- Design rule. Set false, it gives a known counterexample, and run.sh
  -- checks that it still does.
  DONE_WRITTEN : true;

type
  slot_t  : scalarset(SLOTS);
  tile_t  : scalarset(TILES);
  bank_t  : 0..BANKS - 1;
  count_t : 0..BANKS;
  depth_t : 0..DEPTH;
  age_t   : 0..URGENT;
  state_t : enum { FREE, FILLING, READY };
  op_t    : enum { IDLE, READ, WRITE };

  -- one word per bank in each slot, so a tile is BANKS beats and beat k fills bank k
  quad_r : record
    valid : boolean;
    tile  : tile_t;
    bank  : bank_t;
  end;

  slot_r : record
    state : state_t;
    tag   : tile_t;
  end;

  present_r : record
    valid : boolean;
    tile  : tile_t;
    hit   : boolean;
    slot  : slot_t;
    ready : boolean;
  end;

  request_r : record
    valid : boolean;
    slot  : slot_t;
    tile  : tile_t;
  end;

  burst_r : record
    active : boolean;
    tile   : tile_t;
    sent   : count_t;
  end;

  beat_r : record
    valid : boolean;
    slot  : slot_t;
    beat  : bank_t;
    tile  : tile_t;
    last  : boolean;
  end;

  receive_r : record
    busy  : boolean;
    count : count_t;
    last  : boolean;
  end;

  entry_r : record
    slot : slot_t;
    tile : tile_t;
  end;

  buffer_r : record
    count   : depth_t;
    entries : array [0..DEPTH - 1] of entry_r;
    age     : age_t;
  end;

  done_r : record
    valid : boolean;
    slot  : slot_t;
  end;

  command_r : record
    op    : op_t;
    slot  : slot_t;
    tile  : tile_t;
  end;

-- ---------------------------------------------------------------- state

var
  -- sampler and queue
  window    : array [0..1] of quad_r;
  remaining : 0..QUADS;
  requested : tile_t;
  following : tile_t;

  -- tile tracker
  slots     : array [slot_t] of slot_r;
  present   : present_r;
  request   : request_r;

  -- fetch and memory
  address   : request_r;
  bursts    : array [slot_t] of burst_r;
  slice     : beat_r;
  receive   : array [slot_t] of receive_r;
  rready    : boolean;
  buffers   : array [bank_t] of buffer_r;
  done      : done_r;

  -- bank command registers and contents
  commands  : array [bank_t] of command_r;
  banks     : array [slot_t] of array [bank_t] of tile_t;

  granted   : boolean;

-- ---------------------------------------------------------------- functions

function pinned(tile : tile_t) : boolean;
begin
  return requested = tile | following = tile;
end;

function holds(tile : tile_t) : boolean;
begin
  for s : slot_t do
    if slots[s].state != FREE & slots[s].tag = tile then
      return true;
    endif;
  endfor;
  return false;
end;

function victim(s : slot_t) : boolean;
begin
  if slots[s].state = FREE then
    return true;
  endif;
  if slots[s].state = FILLING then
    return false;
  endif;
  return !pinned(slots[s].tag);
end;

function wanted() : boolean;
begin
  return !holds(requested) | !holds(following);
end;

function replaceable() : boolean;
begin
  return !request.valid & wanted() & exists s : slot_t do victim(s) endexists;
end;

-- A tile that neither pass pins stands for the later window. It is fetched
-- only once both passes hold their tiles, and only into a free or unneeded
-- slot.
function prefetchable(tile : tile_t) : boolean;
begin
  return !request.valid & !wanted() & !holds(tile) & !pinned(tile)
         & exists s : slot_t do victim(s) endexists;
end;

function buffered(s : slot_t) : boolean;
begin
  for b : bank_t do
    for i : 0..DEPTH - 1 do
      if i < buffers[b].count & buffers[b].entries[i].slot = s then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

procedure clear_command(b : bank_t);
begin
  commands[b].op := IDLE;
  undefine commands[b].slot;
  undefine commands[b].tile;
end;

procedure clear_quad(i : 0..1);
begin
  window[i].valid := false;
  undefine window[i].tile;
  undefine window[i].bank;
end;

procedure pop_buffer(b : bank_t);
begin
  buffers[b].entries[0] := buffers[b].entries[1];
  undefine buffers[b].entries[1];
  buffers[b].count := buffers[b].count - 1;
  buffers[b].age := 0;
  if buffers[b].count = 0 then
    undefine buffers[b].entries;
  endif;
end;

-- ---------------------------------------------------------------- start

ruleset first : tile_t; second : tile_t do
  startstate "reset"
    for i : 0..1 do
      clear_quad(i);
    endfor;
    remaining := QUADS;
    requested := first;
    following := second;

    for s : slot_t do
      slots[s].state := FREE;
      undefine slots[s].tag;
      bursts[s].active := false;
      undefine bursts[s].tile;
      undefine bursts[s].sent;
      receive[s].busy := false;
      undefine receive[s].count;
      undefine receive[s].last;
    endfor;

    present.valid := false;
    undefine present.tile;
    undefine present.hit;
    undefine present.slot;
    undefine present.ready;
    request.valid := false;
    undefine request.slot;
    undefine request.tile;
    address.valid := false;
    undefine address.slot;
    undefine address.tile;

    slice.valid := false;
    undefine slice.slot;
    undefine slice.beat;
    undefine slice.tile;
    undefine slice.last;
    rready := true;
    for b : bank_t do
      buffers[b].count := 0;
      undefine buffers[b].entries;
      buffers[b].age := 0;
      clear_command(b);
    endfor;
    done.valid := false;
    undefine done.slot;

    undefine banks;
    granted := false;
  endstartstate;
endruleset;

-- ---------------------------------------------------------------- clock

-- One rule firing is one clk cycle. Every register is computed from the
-- values of the cycle before, so the order of the steps below keeps reads of
-- old values ahead of the writes to them. The memory picks which open burst
-- sends a beat, the sampler takes the next quad's tile and bank, the queue
-- names the pass after next, and the tracker picks a victim among the slots
-- that its rule allows. In a cycle with a prefetch, the tile that the queue
-- names is the later window's, and at a pass boundary it is also the next
-- pass's. Inputs that a cycle cannot use are tied to one value to avoid
-- duplicate successors.
ruleset send : boolean; sender : slot_t; quad_tile : tile_t; quad_bank : bank_t;
        announce : tile_t; pick : slot_t; ahead : boolean do
  rule "clock"
    (send -> (bursts[sender].active & rready))
    & (ahead -> prefetchable(announce))
    & ((replaceable() | ahead) -> victim(pick))
    & ((!replaceable() & !ahead & !send) -> pick = sender)
    & ((remaining = 0 & !window[1].valid) | ahead | announce = following)
    & (remaining > 0 | (quad_tile = following & quad_bank = 0))
  ==>
    var
      reserved   : array [bank_t] of boolean;
      reads      : array [bank_t] of boolean;
      grant_a    : boolean;
      grant_b    : boolean;
      move       : boolean;
      replace    : boolean;
      fill_tile  : tile_t;
      old_slice  : beat_r;
      old_done   : done_r;
      old_present: present_r;
      old_request: request_r;
      old_address: request_r;
      old_slots  : array [slot_t] of slot_r;
      old_window : array [0..1] of quad_r;
      old_req    : tile_t;
      count      : 0..2;
      found      : boolean;
  begin
    old_slice   := slice;
    old_done    := done;
    old_present := present;
    old_request := request;
    old_address := address;
    old_slots   := slots;
    old_window  := window;
    old_req     := requested;

    -- tracker decisions use this cycle's registers
    replace := (!request.valid & wanted() & victim(pick)) | ahead;
    if ahead then
      fill_tile := announce;
    elsif holds(requested) then
      fill_tile := following;
    else
      fill_tile := requested;
    endif;

    -- banks carry out last cycle's commands
    for b : bank_t do
      if commands[b].op = WRITE then
        banks[commands[b].slot][b] := commands[b].tile;
      endif;
      if commands[b].op = READ then
        assert !isundefined(banks[commands[b].slot][b]) "read of a word never written";
        assert banks[commands[b].slot][b] = commands[b].tile "read returns another tile";
      endif;
    endfor;

    -- urgent fills reserve their banks
    for b : bank_t do
      reserved[b] := buffers[b].count = DEPTH | (buffers[b].count > 0 & buffers[b].age = URGENT);
      reads[b] := false;
    endfor;

    -- grant of the oldest quad and one partner
    grant_a := false;
    grant_b := false;
    move := false;
    if old_window[0].valid then
      if old_window[0].tile != old_req then
        move := true;
      elsif old_present.valid & old_present.tile = old_req
            & old_present.tile = old_window[0].tile & old_present.ready
            & !reserved[old_window[0].bank] then
        grant_a := true;
        if old_window[1].valid & old_window[1].tile = old_present.tile
           & !reserved[old_window[1].bank] then
          grant_b := true;
        endif;
      endif;
    endif;

    if grant_a then
      assert old_slots[old_present.slot].state = READY
             & old_slots[old_present.slot].tag = old_window[0].tile
        "read granted on a slot that is not ready with its tile";
      reads[old_window[0].bank] := true;
    endif;
    if grant_b then
      reads[old_window[1].bank] := true;
    endif;

    -- new bank commands: reads first, then fills in banks left idle
    for b : bank_t do
      clear_command(b);
    endfor;
    for i : 0..1 do
      if (i = 0 & grant_a) | (i = 1 & grant_b) then
        commands[old_window[i].bank].op := READ;
        commands[old_window[i].bank].slot := old_present.slot;
        commands[old_window[i].bank].tile := old_window[i].tile;
      endif;
    endfor;
    for b : bank_t do
      if buffers[b].count > 0 & (reserved[b] | !reads[b]) then
        commands[b].op := WRITE;
        commands[b].slot := buffers[b].entries[0].slot;
        commands[b].tile := buffers[b].entries[0].tile;
        pop_buffer(b);
      elsif buffers[b].count > 0 & buffers[b].age < URGENT then
        buffers[b].age := buffers[b].age + 1;
      endif;
    endfor;
    granted := grant_a;

    -- sampler window and passes
    if grant_a & grant_b then
      clear_quad(0);
      clear_quad(1);
    elsif grant_a then
      window[0] := old_window[1];
      clear_quad(1);
    endif;

    if move then
      requested := old_window[0].tile;
    endif;

    if !window[0].valid & remaining = 0 then
      requested := following;
      following := announce;
      remaining := QUADS;
    elsif remaining > 0 & (!window[0].valid | !window[1].valid) then
      if window[0].valid then
        window[1].valid := true;
        window[1].tile := quad_tile;
        window[1].bank := quad_bank;
      else
        window[0].valid := true;
        window[0].tile := quad_tile;
        window[0].bank := quad_bank;
      endif;
      remaining := remaining - 1;
    endif;

    -- fill buffers take the beat held in the read slice
    if old_slice.valid then
      if !receive[old_slice.slot].busy then
        error "beat for a slot with no open burst";
      endif;
      if receive[old_slice.slot].last then
        error "beat after the last beat of its burst";
      endif;
      if receive[old_slice.slot].count != old_slice.beat then
        error "beat out of order";
      endif;
      if buffers[old_slice.beat].count = DEPTH then
        error "fill buffer overrun";
      endif;

      count := buffers[old_slice.beat].count;
      buffers[old_slice.beat].entries[count].slot := old_slice.slot;
      buffers[old_slice.beat].entries[count].tile := old_slice.tile;
      buffers[old_slice.beat].count := count + 1;

      receive[old_slice.slot].count := receive[old_slice.slot].count + 1;
      receive[old_slice.slot].last := old_slice.last;
    endif;

    -- memory returns one beat of the burst it picks
    slice.valid := false;
    undefine slice.slot;
    undefine slice.beat;
    undefine slice.tile;
    undefine slice.last;
    if send then
      slice.valid := true;
      slice.slot := sender;
      slice.beat := bursts[sender].sent;
      slice.tile := bursts[sender].tile;
      slice.last := bursts[sender].sent = BANKS - 1;
      if bursts[sender].sent = BANKS - 1 then
        bursts[sender].active := false;
        undefine bursts[sender].tile;
        undefine bursts[sender].sent;
      else
        bursts[sender].sent := bursts[sender].sent + 1;
      endif;
    endif;

    rready := true;
    for b : bank_t do
      if buffers[b].count + 1 + (slice.valid & slice.beat = b ? 1 : 0) > DEPTH then
        rready := false;
      endif;
    endfor;

    -- memory takes the address from the slice
    if old_address.valid then
      if bursts[old_address.slot].active then
        error "read ID reused while its burst is open";
      endif;
      bursts[old_address.slot].active := true;
      bursts[old_address.slot].tile := old_address.tile;
      bursts[old_address.slot].sent := 0;
    endif;

    -- fetch takes the tracker's request into the address slice
    address.valid := false;
    undefine address.slot;
    undefine address.tile;
    if old_request.valid then
      if receive[old_request.slot].busy then
        error "fetch request for a slot whose burst is open";
      endif;
      address := old_request;
      receive[old_request.slot].busy := true;
      receive[old_request.slot].count := 0;
      receive[old_request.slot].last := false;
    endif;

    -- fill done once the last write has left its buffer
    done.valid := false;
    undefine done.slot;
    found := false;
    for s : slot_t do
      if !found & receive[s].busy & receive[s].last & (!DONE_WRITTEN | !buffered(s)) then
        found := true;
        done.valid := true;
        done.slot := s;
        receive[s].busy := false;
        undefine receive[s].count;
        undefine receive[s].last;
      endif;
    endfor;

    -- tracker: fill completion, replacement, presented window
    if old_done.valid then
      if slots[old_done.slot].state != FILLING then
        error "fill done for a slot that is not filling";
      endif;
      slots[old_done.slot].state := READY;
    endif;

    if old_request.valid then
      request.valid := false;
      undefine request.slot;
      undefine request.tile;
    endif;
    -- A slot may be replaced while its last reads are still in the bank
    -- command registers. Those reads reach the SRAM in this cycle, and the
    -- first fill write of the new tile must pass the request register, both
    -- AXI slices, the memory and a fill buffer before it can follow.
    if replace then
      slots[pick].state := FILLING;
      slots[pick].tag := fill_tile;
      request.valid := true;
      request.slot := pick;
      request.tile := fill_tile;
    endif;

    present.valid := true;
    present.tile := old_req;
    present.hit := false;
    undefine present.slot;
    undefine present.ready;
    for s : slot_t do
      if slots[s].state != FREE & slots[s].tag = old_req then
        present.hit := true;
        present.slot := s;
        present.ready := slots[s].state = READY;
      endif;
    endfor;
    if !present.hit then
      present.ready := false;
    endif;
  endrule;
endruleset;

-- ---------------------------------------------------------------- checks

invariant "one slot per tile"
  forall a : slot_t do forall b : slot_t do
    (a != b & slots[a].state != FREE & slots[b].state != FREE) -> slots[a].tag != slots[b].tag
  endforall endforall;

invariant "ready slot holds its tile"
  forall s : slot_t do forall b : bank_t do
    slots[s].state = READY
      -> (!isundefined(banks[s][b]) & banks[s][b] = slots[s].tag)
  endforall endforall;

invariant "no write into a slot that is not filling"
  forall b : bank_t do
    commands[b].op = WRITE -> slots[commands[b].slot].state = FILLING
  endforall;

invariant "open burst belongs to a filling slot"
  forall s : slot_t do
    (receive[s].busy | bursts[s].active) -> slots[s].state = FILLING
  endforall;

liveness "a quad is granted"
  granted;
