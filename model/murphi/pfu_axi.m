-- List block reads and record fills on the shared AXI read channel.
--
-- Each read owns a fill entry (its ARID) from the moment it asks for the
-- address channel until the entry is released. The walker extracts IDs from
-- its oldest block only, so list order holds however the blocks return.
-- Owners are named by position: a list block by its place in the walker's
-- queue, a miss by its place in the retire queue. Both names shift down as
-- the queues advance, which keeps the state space free of rotating counters.

const
  ENTRIES : 3;
  LIST_CAP : 2;
  QUEUE_DEPTH : 3;
  RELEASE_ON_LAST_BEAT : 1;   -- 0 releases a used list block before its last beat

type
  entry_t : 0..ENTRIES-1;
  beat_t : 0..1;
  beats_t : 0..2;
  block_t : 0..ENTRIES-1;
  blocks_t : 0..ENTRIES;
  slot_t : 0..QUEUE_DEPTH-1;
  queued_t : 0..QUEUE_DEPTH;
  token_t : -1..QUEUE_DEPTH;   -- -1 marks a used block whose last beat is still due
  kind_t : enum { LIST, FILL };
  phase_t : enum { FREE, ADDRESS, READING, USED };

  data_t : record
    kind : kind_t;
    token : token_t;
    beat : beat_t;
  end;

  -- fill entry as the master keeps it
  entry_r : record
    phase : phase_t;
    kind : kind_t;
    token : token_t;
    slot : array [beat_t] of data_t;   -- u_fill0 and u_fill1 at this address
    beats : beats_t;
  end;

  -- read as the interconnect holds it
  read_r : record
    busy : boolean;
    kind : kind_t;
    token : token_t;
    sent : beats_t;
  end;

  block_r : record
    entry : entry_t;
    need : array [beat_t] of boolean;
    taken : array [beat_t] of boolean;
  end;

  queue_r : record
    miss : boolean;
    entry : entry_t;
  end;

var
  entry : array [entry_t] of entry_r;
  read : array [entry_t] of read_r;
  walker : array [block_t] of block_r;
  blocks : blocks_t;
  queue : array [slot_t] of queue_r;
  queued : queued_t;
  looking : boolean;
  lookup_miss : boolean;

-- HELPERS

function list_owned() : blocks_t;
var n : blocks_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].phase != FREE & entry[e].kind = LIST then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function any_free() : boolean;
begin
  return exists e : entry_t do entry[e].phase = FREE endexists;
end;

function lowest_free() : entry_t;
begin
  for e : entry_t do
    if entry[e].phase = FREE then
      return e;
    endif;
  endfor;
  error "no free entry";
end;

function fill_waiting() : boolean;
begin
  return exists e : entry_t do
    entry[e].phase = ADDRESS & entry[e].kind = FILL
  endexists;
end;

procedure release(e : entry_t);
begin
  undefine entry[e];
  entry[e].phase := FREE;
end;

-- Shift the owners of one kind down by one place after the head left.
procedure rename(kind : kind_t);
begin
  for e : entry_t do
    if entry[e].phase != FREE & entry[e].kind = kind & entry[e].token >= 0 then
      entry[e].token := entry[e].token - 1;
    endif;
    for b : beat_t do
      if !isundefined(entry[e].slot[b].kind) then
        if entry[e].slot[b].kind = kind & entry[e].slot[b].token >= 0 then
          entry[e].slot[b].token := entry[e].slot[b].token - 1;
        endif;
      endif;
    endfor;
    if read[e].busy & read[e].kind = kind & read[e].token >= 0 then
      read[e].token := read[e].token - 1;
    endif;
  endfor;
end;

-- R CHANNEL AT THE MASTER

procedure receive(e : entry_t; last : boolean; data : data_t);
var b : beat_t;
begin
  if entry[e].phase = FREE then
    error "beat for a free entry";
  endif;
  if entry[e].phase = ADDRESS then
    error "beat before its address was accepted";
  endif;
  if entry[e].beats = 2 then
    error "third beat for one read";
  endif;
  if last != (entry[e].beats = 1) then
    error "rlast on the wrong beat";
  endif;

  b := (last ? 1 : 0);
  if entry[e].phase = USED then
    entry[e].beats := entry[e].beats + 1;
  else
    entry[e].slot[b] := data;
    entry[e].beats := entry[e].beats + 1;
  endif;
end;

-- RESET

startstate "reset"
begin
  undefine entry;
  undefine read;
  undefine walker;
  undefine queue;
  for e : entry_t do
    entry[e].phase := FREE;
    read[e].busy := false;
  endfor;
  blocks := 0;
  queued := 0;
  looking := false;
  undefine lookup_miss;
end;

-- LIST WALKER

ruleset first : boolean; second : boolean do
  rule "list block asks for the address channel"
    (first | second) & list_owned() < LIST_CAP & any_free()
  ==>
  var e : entry_t;
  begin
    e := lowest_free();
    entry[e].phase := ADDRESS;
    entry[e].kind := LIST;
    entry[e].token := blocks;
    entry[e].beats := 0;
    walker[blocks].entry := e;
    walker[blocks].need[0] := first;
    walker[blocks].need[1] := second;
    walker[blocks].taken[0] := false;
    walker[blocks].taken[1] := false;
    blocks := blocks + 1;
  endrule;
endruleset;

-- One ID per needed beat, beat 0 first, from the oldest block only. The
-- compare decides hit or miss, and a miss then waits in the lookup stage
-- until it gets a fill entry.
ruleset b : beat_t; miss : boolean do
  rule "walker hands an ID to the lookup"
    blocks > 0 & !looking
    & walker[0].need[b] & !walker[0].taken[b]
    & (b = 0 | !walker[0].need[0] | walker[0].taken[0])
    & !isundefined(entry[walker[0].entry].slot[b].kind)
  ==>
  var e : entry_t;
  begin
    e := walker[0].entry;
    cover "an ID leaves before the block's last beat" entry[e].beats = 1;
    assert entry[e].kind = LIST & entry[e].token = 0 "walker reads an entry it does not own";
    assert entry[e].slot[b].kind = LIST & entry[e].slot[b].token = 0 & entry[e].slot[b].beat = b
      "list words from another read";
    looking := true;
    lookup_miss := miss;
    walker[0].taken[b] := true;

    -- block used up
    if (walker[0].taken[0] | !walker[0].need[0]) & (walker[0].taken[1] | !walker[0].need[1]) then
      entry[e].phase := USED;
      entry[e].token := -1;
      undefine entry[e].slot;
      if read[e].busy then
        read[e].token := -1;
      endif;
      if RELEASE_ON_LAST_BEAT = 0 | entry[e].beats = 2 then
        release(e);
      endif;
      for i : block_t do
        if i + 1 < blocks then
          walker[i] := walker[i + 1];
        endif;
      endfor;
      blocks := blocks - 1;
      undefine walker[blocks];
      rename(LIST);
    endif;
  endrule;
endruleset;

-- A miss takes the lowest free entry.
rule "lookup enters the retire queue"
  looking & queued < QUEUE_DEPTH & (!lookup_miss | any_free())
==>
var f : entry_t;
begin
  queue[queued].miss := lookup_miss;
  if lookup_miss then
    f := lowest_free();
    entry[f].phase := ADDRESS;
    entry[f].kind := FILL;
    entry[f].token := queued;
    entry[f].beats := 0;
    queue[queued].entry := f;
  endif;
  queued := queued + 1;
  looking := false;
  undefine lookup_miss;
endrule;

ruleset e : entry_t do
  rule "used list block released after its last beat"
    entry[e].phase = USED & entry[e].beats = 2
  ==>
  begin
    release(e);
  endrule;
endruleset;

-- AR CHANNEL, FILLS BEFORE LIST READS

ruleset e : entry_t do
  rule "interconnect accepts the address"
    entry[e].phase = ADDRESS & (entry[e].kind = FILL | !fill_waiting())
  ==>
  begin
    assert !read[e].busy "ARID reused while its read is outstanding";
    cover "a list address waits behind a fill" entry[e].kind = FILL
      & exists f : entry_t do entry[f].phase = ADDRESS & entry[f].kind = LIST endexists;
    read[e].busy := true;
    read[e].kind := entry[e].kind;
    read[e].token := entry[e].token;
    read[e].sent := 0;
    entry[e].phase := READING;
  endrule;
endruleset;

-- R CHANNEL, ANY ID AT ANY TIME, BEATS OF ONE ID IN ORDER

ruleset e : entry_t do
  rule "interconnect returns a beat"
    read[e].busy
  ==>
  var data : data_t;
  begin
    data.kind := read[e].kind;
    data.token := read[e].token;
    data.beat := read[e].sent;
    cover "beats of two reads interleave"
      exists f : entry_t do f != e & read[f].busy & read[f].sent = 1 endexists;
    cover "a younger list block completes before the oldest"
      read[e].sent = 1 & read[e].kind = LIST & read[e].token > 0
      & entry[walker[0].entry].beats < 2;
    receive(e, read[e].sent = 1, data);
    read[e].sent := read[e].sent + 1;
    if read[e].sent = 2 then
      undefine read[e];
      read[e].busy := false;
    endif;
  endrule;
endruleset;

-- RETIRE IN LIST ORDER

rule "retire the oldest lookup"
  queued > 0 & (!queue[0].miss | entry[queue[0].entry].beats = 2)
==>
var e : entry_t;
begin
  if queue[0].miss then
    e := queue[0].entry;
    assert entry[e].kind = FILL & entry[e].token = 0 "miss retires from an entry it does not own";
    for b : beat_t do
      assert entry[e].slot[b].kind = FILL & entry[e].slot[b].token = 0 & entry[e].slot[b].beat = b
        "miss retires another read's record";
    endfor;
    release(e);
  endif;
  for i : slot_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
  rename(FILL);
endrule;

cover "a miss finds every entry taken"
  looking & lookup_miss & !any_free();

cover "a used list block waits for its last beat"
  exists e : entry_t do entry[e].phase = USED endexists;

-- OWNERSHIP

invariant "a free entry has no read outstanding"
  forall e : entry_t do
    entry[e].phase = FREE -> !read[e].busy
  endforall;

invariant "no entry has two owners"
  forall e : entry_t do
    entry[e].phase != FREE ->
      (exists i : block_t do i < blocks & walker[i].entry = e endexists ? 1 : 0)
      + (exists i : slot_t do i < queued & queue[i].miss & queue[i].entry = e endexists ? 1 : 0)
      + (entry[e].phase = USED ? 1 : 0)
      = 1
  endforall;

invariant "owners are named in queue order"
  (forall i : block_t do
     i < blocks -> entry[walker[i].entry].kind = LIST & entry[walker[i].entry].token = i
   endforall)
  & (forall i : slot_t do
       (i < queued & queue[i].miss) -> entry[queue[i].entry].kind = FILL & entry[queue[i].entry].token = i
     endforall);

-- STARVATION AND PROGRESS

invariant "list blocks hold at most their share"
  list_owned() <= LIST_CAP;

liveness "the unit can always drain"
  blocks = 0 & !looking & queued = 0 & forall e : entry_t do entry[e].phase = FREE endforall;
