-- Tag lookup and retire pipeline, one rule firing per core clock edge.
--
-- The compare at an edge sees the tag SRAM contents as they were at the
-- previous edge, because a tag read and a tag write never share an edge.
-- A record is named by the ID it belongs to, so the data store and the fill
-- entries hold IDs. Every lookup carries its list position counted from the
-- next issue, which keeps the order check free of rotating counters.

const
  SETS : 1;
  IDS : 3;                 -- set = ID mod SETS, tag = ID / SETS
  EPOCHS : 2;
  FILLS : 2;
  QUEUE_DEPTH : 3;
  FORWARD : 1;             -- 1 forwards the previous allocation, 2 also masks the old word
  REPLAY : 1;              -- replay a lookup that would use the way being written
  SAME_INDEX_RULE : 1;     -- no hit to {set, way} at the edge after its miss issue

type
  set_t : 0..SETS-1;
  way_t : 0..1;
  tag_t : 0..(IDS-1)/SETS;
  id_t : 0..IDS-1;
  offer_t : 0..IDS;        -- IDS: the walker offers nothing
  epoch_t : 0..EPOCHS-1;
  fill_t : 0..FILLS-1;
  arrive_t : 0..FILLS;     -- FILLS: no fill completes
  slot_t : 0..QUEUE_DEPTH-1;
  count_t : 0..QUEUE_DEPTH;
  order_t : 0..QUEUE_DEPTH-1;
  free_t : 0..FILLS;

  word_r : record          -- one tag SRAM word
    tag : tag_t;
    epoch : epoch_t;
  end;

  lookup_r : record
    valid : boolean;
    id : id_t;
    order : order_t;
  end;

  result_r : record
    valid : boolean;
    id : id_t;
    order : order_t;
    miss : boolean;
    set : set_t;
    way : way_t;
    fill : fill_t;
  end;

  write_r : record
    valid : boolean;
    set : set_t;
    way : way_t;
    tag : tag_t;
    epoch : epoch_t;
  end;

  install_r : record
    valid : boolean;
    set : set_t;
    way : way_t;
    content : id_t;
  end;

  fill_r : record
    busy : boolean;
    arrived : boolean;
    owner : id_t;
    content : id_t;
  end;

var
  -- CACHE STATE
  tags : array [set_t] of array [way_t] of word_r;
  valid : array [set_t] of array [way_t] of boolean;
  victim : array [set_t] of way_t;   -- PLRU, the way to replace next
  epoch : epoch_t;
  data : array [set_t] of array [way_t] of id_t;

  -- LOOKUP STAGES
  replay : lookup_r;       -- waits to read the tags again
  read : lookup_r;         -- tags read at the last edge
  compare : result_r;      -- compare result registered at the last edge
  write : write_r;         -- tag write at this edge, forwarded to the compare

  -- RETIRE AND INSTALL
  queue : array [slot_t] of result_r;
  queued : count_t;
  install1 : install_r;    -- miss issued at the last edge
  install2 : install_r;    -- record in the data registers, written at this edge
  fill : array [fill_t] of fill_r;
  started : count_t;       -- lookups started and not yet issued

-- HELPERS

function set_of(id : id_t) : set_t;
begin
  return id % SETS;
end;

function tag_of(id : id_t) : tag_t;
begin
  return id / SETS;
end;

function word_matches(s : set_t; w : way_t; t : tag_t) : boolean;
begin
  if isundefined(tags[s][w].tag) then
    return false;
  endif;
  return valid[s][w] & tags[s][w].tag = t & tags[s][w].epoch = epoch;
end;

function free_fills() : free_t;
var n : free_t;
begin
  n := 0;
  for f : fill_t do
    if !fill[f].busy then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lowest_free_fill() : fill_t;
begin
  for f : fill_t do
    if !fill[f].busy then
      return f;
    endif;
  endfor;
  error "no free fill entry";
end;

function drained() : boolean;
begin
  return !replay.valid & !read.valid & !compare.valid & queued = 0
    & !install1.valid & !install2.valid & !write.valid & free_fills() = FILLS;
end;

-- Both ways of a set hold one tag and epoch once the pending write has landed.
function same_words(s : set_t) : boolean;
var word : array [way_t] of word_r;
begin
  for w : way_t do
    if write.valid & write.set = s & write.way = w then
      word[w].tag := write.tag;
      word[w].epoch := write.epoch;
    else
      word[w] := tags[s][w];
    endif;
  endfor;
  return word[0].tag = word[1].tag & word[0].epoch = word[1].epoch;
end;

procedure clear_lookup(var l : lookup_r);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_result(var r : result_r);
begin
  undefine r;
  r.valid := false;
end;

-- RESET

startstate "reset"
begin
  undefine tags;
  undefine data;
  for s : set_t do
    for w : way_t do
      valid[s][w] := false;
    endfor;
    victim[s] := 0;
  endfor;
  epoch := 0;
  clear_lookup(replay);
  clear_lookup(read);
  clear_result(compare);
  undefine write;
  write.valid := false;
  undefine queue;
  queued := 0;
  undefine install1;
  install1.valid := false;
  undefine install2;
  install2.valid := false;
  for f : fill_t do
    undefine fill[f];
    fill[f].busy := false;
  endfor;
  started := 0;
end;

-- ONE CLOCK EDGE
-- offer: the walker's next ID, arrive: a fill whose last beat lands,
-- ready: issue_ready from the datapath.

-- An offer that cannot start this edge is left out, so it does not repeat
-- the step without one.
ruleset offer : offer_t; arrive : arrive_t; ready : boolean do
  rule "clock edge"
    (arrive = FILLS | (fill[arrive].busy & !fill[arrive].arrived))
    & (offer = IDS
       | (!replay.valid & !write.valid & started < QUEUE_DEPTH & free_fills() > (read.valid ? 1 : 0)))
  ==>
  var candidate : result_r;
  var bypass : boolean;
  var issue : boolean;
  var next_install : install_r;
  var next_compare : result_r;
  var next_replay : lookup_r;
  var next_read : lookup_r;
  var next_write : write_r;
  var freed : fill_t;
  var s : set_t;
  var t : tag_t;
  var w : way_t;
  var hit : boolean;
  var found : boolean;
  var again : boolean;
  var f : fill_t;
  var may_read : boolean;
  var may_start : boolean;
  begin
    -- A lookup starts only with room for it in the retire queue and a fill
    -- entry for it beyond the one the lookup now comparing may take.
    may_read := !write.valid & free_fills() > (read.valid ? 1 : 0);
    may_start := may_read & started < QUEUE_DEPTH;

    -- ISSUE, RETIRE QUEUE BYPASSED WHEN EMPTY
    clear_result(candidate);
    bypass := false;
    if queued > 0 then
      candidate := queue[0];
    elsif compare.valid then
      candidate := compare;
      bypass := true;
    endif;

    issue := ready & candidate.valid & !install2.valid;
    if issue & candidate.miss then
      issue := fill[candidate.fill].arrived;
    endif;
    if issue & !candidate.miss & SAME_INDEX_RULE = 1 & install1.valid then
      issue := !(install1.set = candidate.set & install1.way = candidate.way);
    endif;

    cover "hit held by the same-index rule"
      ready & candidate.valid & !candidate.miss & !install2.valid & !issue;
    cover "hit bypasses the retire queue" issue & bypass;
    cover "issue slot taken by an install" ready & candidate.valid & install2.valid;

    undefine next_install;
    next_install.valid := false;
    if issue then
      assert candidate.order = 0 "issue out of list order";
      if candidate.miss then
        assert fill[candidate.fill].owner = candidate.id & fill[candidate.fill].content = candidate.id
          "miss reads another fill entry";
        next_install.valid := true;
        next_install.set := candidate.set;
        next_install.way := candidate.way;
        next_install.content := fill[candidate.fill].content;
      else
        assert !isundefined(data[candidate.set][candidate.way])
          "hit reads a way that holds no record";
        assert data[candidate.set][candidate.way] = candidate.id
          "hit reads the record of another ID";
      endif;
    endif;

    -- INSTALL, TWO EDGES AFTER THE MISS ISSUE
    if install2.valid then
      data[install2.set][install2.way] := install2.content;
    endif;

    -- COMPARE WITH THE PREVIOUS ALLOCATION FORWARDED
    clear_result(next_compare);
    clear_lookup(next_replay);
    undefine next_write;
    next_write.valid := false;
    if read.valid then
      s := set_of(read.id);
      t := tag_of(read.id);
      again := false;
      found := false;
      hit := false;
      if FORWARD >= 1 & write.valid & write.set = s & write.tag = t & write.epoch = epoch then
        hit := true;
        w := write.way;
      else
        for x : way_t do
          if FORWARD = 2 & write.valid & write.set = s & write.way = x then
            -- the allocation stands in for the way's old word
          elsif !found & word_matches(s, x, t) then
            found := true;
            w := x;
          endif;
        endfor;
        if found then
          hit := true;
        elsif !valid[s][0] then
          w := 0;
        elsif !valid[s][1] then
          w := 1;
        else
          w := victim[s];
        endif;
        assert found | !(write.valid & write.set = s & write.way = w)
          "miss chooses the way being written as its victim";
        if REPLAY = 1 & write.valid & write.set = s & write.way = w then
          again := true;
        endif;
      endif;

      cover "forwarded hit on the way being written" hit & write.valid & write.set = s & write.way = w;
      cover "replay of a stale hit" REPLAY = 0 | (again & found);
      if again then
        next_replay := read;
      else
        next_compare.valid := true;
        next_compare.id := read.id;
        next_compare.order := read.order;
        next_compare.miss := !hit;
        next_compare.set := s;
        next_compare.way := w;
        if !hit then
          f := lowest_free_fill();
          fill[f].busy := true;
          fill[f].arrived := false;
          fill[f].owner := read.id;
          next_compare.fill := f;
          valid[s][w] := true;
          next_write.valid := true;
          next_write.set := s;
          next_write.way := w;
          next_write.tag := t;
          next_write.epoch := epoch;
        endif;
        victim[s] := 1 - w;
      endif;
    endif;

    -- RETIRE QUEUE, POP THEN PUSH
    if issue then
      if candidate.miss then
        freed := candidate.fill;
        undefine fill[freed];
        fill[freed].busy := false;
      endif;
      if !bypass then
        for i : slot_t do
          if i + 1 < queued then
            queue[i] := queue[i + 1];
          endif;
        endfor;
        queued := queued - 1;
        undefine queue[queued];
      endif;
    endif;
    if compare.valid & !(issue & bypass) then
      assert queued < QUEUE_DEPTH "retire queue overflow";
      queue[queued] := compare;
      queued := queued + 1;
    endif;

    -- LIST POSITIONS MOVE UP AFTER AN ISSUE
    if issue then
      started := started - 1;
      for i : slot_t do
        if i < queued then
          queue[i].order := queue[i].order - 1;
        endif;
      endfor;
      if replay.valid then
        replay.order := replay.order - 1;
      endif;
      if next_replay.valid then
        next_replay.order := next_replay.order - 1;
      endif;
      if next_compare.valid then
        next_compare.order := next_compare.order - 1;
      endif;
    endif;

    -- TAG READ, NOT AT A TAG WRITE EDGE
    clear_lookup(next_read);
    if may_read & replay.valid then
      next_read := replay;
      clear_lookup(replay);
    elsif may_start & offer != IDS then
      next_read.valid := true;
      next_read.id := offer;
      next_read.order := started;
      started := started + 1;
    endif;
    if next_replay.valid then
      replay := next_replay;
    endif;

    -- REGISTERS
    if write.valid then
      tags[write.set][write.way].tag := write.tag;
      tags[write.set][write.way].epoch := write.epoch;
    endif;
    write := next_write;
    install2 := install1;
    install1 := next_install;
    compare := next_compare;
    read := next_read;

    -- FILL RETURN
    if arrive != FILLS then
      fill[arrive].arrived := true;
      fill[arrive].content := fill[arrive].owner;
    endif;
  endrule;
endruleset;

-- EPOCH CHANGE WITH THE PIPELINE EMPTY

rule "epoch write, sweep and adopt"
  drained()
==>
begin
  epoch := (epoch + 1) % EPOCHS;
  for s : set_t do
    for w : way_t do
      if valid[s][w] & tags[s][w].epoch = epoch then
        cover "sweep clears a way of the new epoch" true;
        valid[s][w] := false;
        undefine data[s][w];
      endif;
    endfor;
  endfor;
endrule;

-- TAGS

invariant "no two ways of one set hold the same valid tag"
  forall s : set_t do
    (valid[s][0] & valid[s][1]) -> !same_words(s)
  endforall;

-- PROGRESS

liveness "the pipeline can always drain"
  drained();
