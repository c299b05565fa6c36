-- Tile pipeline, one rule a clock cycle, at the smallest size at which
-- releases, beats, replays and acknowledgements collide: a ring of two
-- entries, two sets of two ways, one command a beat. The compare stage is
-- followed by two register stages before booking (stages 3 to 5 of the
-- tile). The command output stages are left out: commands reach the slice
-- at booking, which the slice cannot tell apart while a set comes round
-- only once in 1,024 beats.

const
  DEPTH   : 2;
  SETS    : 2;
  WAYS    : 2;
  CMDS    : 1;
  EPOCHS  : 2;
  REC     : 2;
  LAT     : 2;
  ACK_MAX : 2;
  RPL_MAX : 2;
  CNT_MAX : 6;
  WD_MAX  : 8;

  -- rules of the first plan, each true to show its fault
  OLD_PASS   : false;   -- every live entry matches (D1)
  OLD_REPLAY : false;   -- a replay beat is matched afresh (D2)
  OLD_BOOK   : false;   -- pass end taken at compare, slot reused at once (D3)

type
  slot_t  : 0..DEPTH-1;
  set_t   : 0..SETS-1;
  way_t   : 0..WAYS-1;
  epoch_t : 0..EPOCHS-1;
  stage_t : 1..LAT;
  rec_t   : 0..REC-1;
  line_st : enum { CLEAN, DIRTY, PEND, HELD };

  line_r : record
    st : line_st;
    ep : epoch_t;
  end;

  entry_r : record
    valid     : boolean;
    gen       : boolean;
    ep        : epoch_t;
    started   : boolean;
    start     : set_t;
    cmp_over  : boolean;
    pass_over : boolean;
    cnt       : 0..CNT_MAX;
  end;

  stage_r : record
    v    : boolean;
    rep  : boolean;
    set  : set_t;
    hit  : array [way_t] of boolean;
    slot : array [way_t] of slot_t;
    gen  : array [way_t] of boolean;
    last : array [slot_t] of boolean;
  end;

  rec_r : record
    set  : set_t;
    mask : array [way_t] of boolean;
    slot : array [way_t] of slot_t;
    gen  : array [way_t] of boolean;
    age  : 0..RPL_MAX;
  end;

  cmd_r : record
    v    : boolean;
    slot : slot_t;
    gen  : boolean;
    age  : 0..ACK_MAX;
  end;

var
  line  : array [set_t] of array [way_t] of line_r;
  ent   : array [slot_t] of entry_r;
  head  : slot_t;
  tail  : slot_t;
  live  : 0..DEPTH;
  pipe  : array [stage_t] of stage_r;
  rec   : array [rec_t] of rec_r;
  rcnt  : 0..REC;
  cmd   : array [set_t] of array [way_t] of cmd_r;
  wd    : 0..WD_MAX;

function regular_in_flight() : 0..LAT;
var n : 0..LAT;
begin
  n := 0;
  for i : stage_t do
    if pipe[i].v & !pipe[i].rep then n := n + 1; endif;
  endfor;
  return n;
end;

function set_in_flight(s : set_t) : boolean;
begin
  for i : stage_t do
    if pipe[i].v & pipe[i].set = s then return true; endif;
  endfor;
  return false;
end;

function set_held(s : set_t) : boolean;
begin
  for w : way_t do
    if line[s][w].st = HELD then return true; endif;
  endfor;
  return false;
end;

function forced_ack() : boolean;
begin
  for s : set_t do
    for w : way_t do
      if cmd[s][w].v & cmd[s][w].age = ACK_MAX then return true; endif;
    endfor;
  endfor;
  return false;
end;

function named_in_flight(e : slot_t) : boolean;
begin
  for i : stage_t do
    if pipe[i].v then
      for y : way_t do
        if pipe[i].hit[y] & pipe[i].slot[y] = e then return true; endif;
      endfor;
    endif;
  endfor;
  return false;
end;

procedure clear_stage(var st : stage_r);
begin
  st.v := false;
  undefine st.rep;
  undefine st.set;
  undefine st.hit;
  undefine st.slot;
  undefine st.gen;
  undefine st.last;
end;

procedure clear_entry(var e : entry_r);
var g : boolean;
begin
  g := e.gen;
  undefine e;
  e.valid := false;
  e.gen := g;
end;

-- one clock cycle
--   beat: 0 idle, 1 regular of set bset, 2 replay of the record head
--   req:  0 none, else a release of epoch req-1
--   ack:  0 none, else line ack-1 (set-major)
--   wr:   0 none, else a write that makes line (wr-1)/EPOCHS dirty at epoch (wr-1)%EPOCHS
ruleset beat : 0..2; bset : set_t; req : 0..EPOCHS; ack : 0..SETS*WAYS; wr : 0..SETS*WAYS*EPOCHS do
rule "cycle"
  (beat = 1 -> (rcnt + regular_in_flight() < REC
                & !set_in_flight(bset) & !set_held(bset)
))
  & ((rcnt > 0 & rec[0].age = RPL_MAX) -> beat = 2)
  & (beat != 1 -> bset = 0)
  & (beat = 2 -> rcnt > 0)
  & (ack > 0 -> cmd[(ack-1)/WAYS][(ack-1)%WAYS].v)
  & (forced_ack() -> ack > 0 & cmd[(ack-1)/WAYS][(ack-1)%WAYS].age = ACK_MAX)
  & (wr > 0 -> line[((wr-1)/EPOCHS)/WAYS][((wr-1)/EPOCHS)%WAYS].st = CLEAN)
  & (req > 0 -> live < DEPTH)
==>
var
  nxt    : stage_r;
  bk     : stage_r;
  best   : slot_t;
  found  : boolean;
  issued : 0..WAYS;
  over   : boolean;
  push   : rec_r;
  s      : set_t;
  w      : way_t;
  e      : slot_t;
begin
  bk := pipe[LAT];

  -- compare stage
  clear_stage(nxt);
  if beat = 1 then
    nxt.v := true;
    nxt.rep := false;
    nxt.set := bset;
    for x : slot_t do nxt.last[x] := false; endfor;
    for x : slot_t do
      if ent[x].valid & !ent[x].cmp_over then
        if !ent[x].started then
          ent[x].started := true;
          ent[x].start := bset;
        endif;
        if (bset + 1) % SETS = ent[x].start then
          ent[x].cmp_over := true;
          nxt.last[x] := true;
        endif;
      endif;
    endfor;
    for y : way_t do
      found := false;
      undefine best;
      for k : 0..DEPTH-1 do
        e := (head + k) % DEPTH;
        if !found & ent[e].valid
           & (line[bset][y].st = DIRTY | line[bset][y].st = HELD)
           & line[bset][y].ep <= ent[e].ep
           & (OLD_PASS | nxt.last[e] | !ent[e].cmp_over) then
          found := true;
          best := e;
        endif;
      endfor;
      nxt.hit[y] := found;
      if found then
        nxt.slot[y] := best;
        nxt.gen[y] := ent[best].gen;
      else
        undefine nxt.slot[y];
        undefine nxt.gen[y];
      endif;
    endfor;
    if OLD_BOOK then
      for x : slot_t do
        if nxt.last[x] then ent[x].pass_over := true; endif;
      endfor;
    endif;
  elsif beat = 2 then
    nxt.v := true;
    nxt.rep := true;
    nxt.set := rec[0].set;
    for x : slot_t do nxt.last[x] := false; endfor;
    for y : way_t do
      if OLD_REPLAY then
        found := false;
        undefine best;
        for k : 0..DEPTH-1 do
          e := (head + k) % DEPTH;
          if !found & ent[e].valid & !ent[e].cmp_over
             & (line[nxt.set][y].st = DIRTY | line[nxt.set][y].st = HELD)
             & line[nxt.set][y].ep <= ent[e].ep then
            found := true;
            best := e;
          endif;
        endfor;
        nxt.hit[y] := found;
        if found then
          nxt.slot[y] := best;
          nxt.gen[y] := ent[best].gen;
        else
          undefine nxt.slot[y];
          undefine nxt.gen[y];
        endif;
      else
        nxt.hit[y] := rec[0].mask[y] & line[nxt.set][y].st = HELD;
        if nxt.hit[y] then
          nxt.slot[y] := rec[0].slot[y];
          nxt.gen[y] := rec[0].gen[y];
        else
          undefine nxt.slot[y];
          undefine nxt.gen[y];
        endif;
      endif;
    endfor;
    -- pop the record head
    for r : rec_t do
      if r < REC - 1 then rec[r] := rec[r+1]; endif;
    endfor;
    undefine rec[REC-1];
    rcnt := rcnt - 1;
  endif;

  -- booking stage: counts, pass end, commands, replay record
  if bk.v then
    issued := 0;
    over := false;
    undefine push;
    push.set := bk.set;
    push.age := 0;
    for y : way_t do push.mask[y] := false; endfor;
    for y : way_t do
      if bk.hit[y] then
        e := bk.slot[y];
        assert ent[e].valid & ent[e].gen = bk.gen[y] "a match is booked to a slot that another release now holds";
        if !bk.rep then
          assert ent[e].cnt < CNT_MAX "count overflow";
          ent[e].cnt := ent[e].cnt + 1;
        endif;
        if issued < CMDS then
          issued := issued + 1;
          assert line[bk.set][y].st = DIRTY | line[bk.set][y].st = HELD "command for a line that is not dirty";
          line[bk.set][y].st := PEND;
          cmd[bk.set][y].v := true;
          cmd[bk.set][y].slot := e;
          cmd[bk.set][y].gen := bk.gen[y];
          cmd[bk.set][y].age := 0;
        else
          assert !bk.rep "a replay beat overflows again";
          over := true;
          push.mask[y] := true;
          push.slot[y] := e;
          push.gen[y] := bk.gen[y];
          line[bk.set][y].st := HELD;
        endif;
      endif;
    endfor;
    if over then
      assert rcnt < REC "replay record overflow";
      rec[rcnt] := push;
      rcnt := rcnt + 1;
    endif;
    if !OLD_BOOK then
      for x : slot_t do
        if bk.last[x] then ent[x].pass_over := true; endif;
      endfor;
    endif;
  endif;

  -- pipeline advance
  for i : stage_t do
    if i = LAT then
      -- nothing
    else
      pipe[LAT - i + 1] := pipe[LAT - i];
    endif;
  endfor;
  pipe[1] := nxt;

  -- writeback acknowledgement
  if ack > 0 then
    s := (ack - 1) / WAYS;
    w := (ack - 1) % WAYS;
    e := cmd[s][w].slot;
    assert ent[e].valid & ent[e].gen = cmd[s][w].gen "acknowledgement for a freed entry";
    assert ent[e].cnt > 0 "acknowledgement to an entry whose count is zero";
    ent[e].cnt := ent[e].cnt - 1;
    undefine cmd[s][w];
    cmd[s][w].v := false;
    line[s][w].st := CLEAN;
  endif;
  for x : set_t do
    for y : way_t do
      if cmd[x][y].v & cmd[x][y].age < ACK_MAX then cmd[x][y].age := cmd[x][y].age + 1; endif;
    endfor;
  endfor;
  for r : rec_t do
    if r < rcnt & rec[r].age < RPL_MAX then rec[r].age := rec[r].age + 1; endif;
  endfor;

  -- completion at the head, before this cycle's allocation; the first plan
  -- held a slot while a beat in flight still named it
  if live > 0 & ent[head].pass_over & ent[head].cnt = 0
     & !(OLD_PASS & named_in_flight(head)) then
    clear_entry(ent[head]);
    ent[head].gen := !ent[head].gen;
    head := (head + 1) % DEPTH;
    live := live - 1;
    wd := 0;
  elsif live > 0 & ent[head].pass_over then
    assert wd < WD_MAX "the head entry is not complete within one pass plus the acknowledgement and replay bounds";
    wd := wd + 1;
  endif;

  -- allocation
  if req > 0 & live < DEPTH then
    ent[tail].valid := true;
    ent[tail].ep := req - 1;
    ent[tail].started := false;
    undefine ent[tail].start;
    ent[tail].cmp_over := false;
    ent[tail].pass_over := false;
    ent[tail].cnt := 0;
    tail := (tail + 1) % DEPTH;
    live := live + 1;
  endif;

  -- the slice writes a clean line
  if wr > 0 then
    s := ((wr - 1) / EPOCHS) / WAYS;
    w := ((wr - 1) / EPOCHS) % WAYS;
    line[s][w].st := DIRTY;
    line[s][w].ep := (wr - 1) % EPOCHS;
  endif;
end;
end;

startstate "reset"
begin
  for s : set_t do
    for w : way_t do
      line[s][w].st := CLEAN;
      line[s][w].ep := 0;
      undefine cmd[s][w];
      cmd[s][w].v := false;
    endfor;
  endfor;
  for e : slot_t do
    undefine ent[e];
    ent[e].valid := false;
    ent[e].gen := false;
  endfor;
  head := 0;
  tail := 0;
  live := 0;
  for i : stage_t do clear_stage(pipe[i]); endfor;
  for r : rec_t do undefine rec[r]; endfor;
  rcnt := 0;
  wd := 0;
end;

invariant "an entry that has ended its pass has no beat of its pass left in the pipeline"
  !OLD_BOOK -> forall e : slot_t do
    ent[e].valid & ent[e].pass_over ->
      forall i : stage_t do !(pipe[i].v & pipe[i].last[e]) end
  end;
