-- Release messages between the slices, two tiles, the top and the fabric:
-- requests, tokens with their credits, the group table, flushes with fabric
-- credits, a probe, the strict probe order and one core reset. Four
-- releases in three groups collide in a group table of two slots.
-- Completion inside a tile, beats and commands are in the pipeline model;
-- here a tile completes its oldest release at any time.

const
  TILES   : 2;
  RELS    : 4;
  GROUPS  : 3;
  DEPTH   : 2;
  Q       : 2;
  SLOTS   : 2;
  FQ      : 2;
  CREDITS : 1;
  PROBES  : 1;
  PROBE_GROUPS : 2;
  SEQ     : 8;
  CHANGES : 1;

  -- rules of the first plan, each true to show its fault
  OLD_TABLE  : false;   -- a shared table of SLOTS slots, allocated on a first token (D4)
  OLD_RESET  : false;   -- a core reset leaves the fabric's credits in flight (D5)
  OLD_SWITCH : false;   -- a probe follows the setting in force when it is taken (E1)
  OLD_EXIT   : false;   -- a probe follows the setting in force when it leaves (E1)

  -- faults planted in the design, each true to show that a check finds it
  GROUP_LOOKUP : false; -- the strict lookup takes the probe's own group only
  HOLD_CREDITS : false; -- the fabric holds a credit while a probe of another group waits

type
  tile_t  : 0..TILES-1;
  rel_t   : 0..RELS-1;
  group_t : 0..GROUPS-1;
  ring_t  : 0..DEPTH-1;
  q_t     : 0..Q-1;
  slot_t  : 0..SLOTS-1;
  fq_t    : 0..FQ-1;
  cr_t    : 0..CREDITS-1;
  probe_t : 0..PROBES-1;
  seq_t   : 0..SEQ-1;

  -- taken, window closed (c + 7), looked up in the band, left
  probe_st : enum { P_NONE, P_TAKEN, P_NORTH, P_BAND, P_OUT };

  probe_r : record
    st      : probe_st;
    group   : group_t;
    must    : boolean;                 -- must follow STRICT = 1
    need    : array [rel_t] of boolean; -- on the fabric by c + 7
    wait_on : boolean;
    wait_seq : seq_t;
  end;

  place_r : record
    v    : boolean;
    rel  : rel_t;
    mask : array [tile_t] of boolean;
  end;

var
  acc     : array [tile_t] of array [rel_t] of boolean;
  ring    : array [tile_t] of array [ring_t] of rel_t;
  rn      : array [tile_t] of 0..DEPTH;
  tok     : array [tile_t] of place_r;
  table   : array [group_t] of array [q_t] of place_r;
  shared  : array [slot_t] of place_r;
  fq      : array [fq_t] of rel_t;
  fqn     : 0..FQ;
  flight  : array [cr_t] of rel_t;
  fn      : 0..CREDITS;
  owed    : 0..CREDITS;
  sent    : array [rel_t] of boolean;
  retired : array [rel_t] of boolean;
  reset_used : boolean;

  -- sequence numbers and the groups' newest flushes
  enq_seq  : seq_t;
  ret_seq  : seq_t;
  busy     : array [group_t] of boolean;
  last_seq : array [group_t] of seq_t;

  -- PROBE_ORDER.STRICT, and a change less than 5 cycles old
  strict   : boolean;
  settling : boolean;
  changes  : 0..CHANGES;

  probe    : array [probe_t] of probe_r;

function group_of(r : rel_t) : group_t;
begin
  -- releases 0 and 3 share group 0, in that order
  if r = 3 then return 0; endif;
  return r;
end;

function mask_full(m : array [tile_t] of boolean) : boolean;
begin
  for t : tile_t do
    if !m[t] then return false; endif;
  endfor;
  return true;
end;

function seq_next(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ;
end;

-- the probe buffer's test: the flush waited for has retired
function retired_seq(s : seq_t) : boolean;
var since : seq_t;
begin
  since := (ret_seq + SEQ - s) % SEQ;
  return since != 0 & since < SEQ / 2;
end;

function in_block(p : probe_t) : boolean;
begin
  return probe[p].st = P_TAKEN | probe[p].st = P_NORTH | probe[p].st = P_BAND;
end;

-- where a token of release r goes: 0 merges into a place, 1 opens one, 2 waits
function token_fate(r : rel_t) : 0..2;
var g : group_t;
begin
  g := group_of(r);
  if OLD_TABLE then
    for s : slot_t do
      if shared[s].v & shared[s].rel = r then return 0; endif;
    endfor;
    for s : slot_t do
      if !shared[s].v then return 1; endif;
    endfor;
    return 2;
  else
    for k : q_t do
      if table[g][k].v & table[g][k].rel = r then return 0; endif;
    endfor;
    return 1;
  endif;
end;

-- a tile accepts a release of its slice, in group order
ruleset t : tile_t; r : rel_t do
rule "request"
  !acc[t][r] & !sent[r] & rn[t] < DEPTH
  & (r = 3 -> acc[t][0])
==>
begin
  acc[t][r] := true;
  ring[t][rn[t]] := r;
  rn[t] := rn[t] + 1;
end;
end;

-- the oldest release of a tile completes and its token leaves on a credit
ruleset t : tile_t do
rule "token"
  rn[t] > 0 & !tok[t].v
==>
begin
  tok[t].v := true;
  tok[t].rel := ring[t][0];
  undefine tok[t].mask;
  for k : ring_t do
    if k + 1 < rn[t] then ring[t][k] := ring[t][k+1]; else undefine ring[t][k]; endif;
  endfor;
  rn[t] := rn[t] - 1;
end;
end;

-- the group table takes a token; a complete release joins the flush queue
ruleset t : tile_t do
rule "combine"
  tok[t].v & token_fate(tok[t].rel) != 2 & fqn < FQ
==>
var
  r : rel_t;
  g : group_t;
  done : boolean;
  placed : boolean;
begin
  r := tok[t].rel;
  g := group_of(r);
  done := false;
  placed := false;
  if OLD_TABLE then
    for s : slot_t do
      if !placed & shared[s].v & shared[s].rel = r then
        assert !shared[s].mask[t] "a second token from one tile for one release";
        shared[s].mask[t] := true;
        placed := true;
        if mask_full(shared[s].mask) then
          done := true;
          undefine shared[s];
          shared[s].v := false;
        endif;
      endif;
    endfor;
    for s : slot_t do
      if !placed & !shared[s].v then
        shared[s].v := true;
        shared[s].rel := r;
        for x : tile_t do shared[s].mask[x] := (x = t); endfor;
        placed := true;
      endif;
    endfor;
  else
    for k : q_t do
      if !placed & table[g][k].v & table[g][k].rel = r then
        assert !table[g][k].mask[t] "a second token from one tile for one release";
        table[g][k].mask[t] := true;
        placed := true;
        if mask_full(table[g][k].mask) then
          assert k = 0 "a release completes ahead of an older one of its group";
          done := true;
          for j : q_t do
            if j < Q - 1 then table[g][j] := table[g][j+1]; endif;
          endfor;
          undefine table[g][Q-1];
          table[g][Q-1].v := false;
        endif;
      endif;
    endfor;
    for k : q_t do
      if !placed & !table[g][k].v then
        table[g][k].v := true;
        table[g][k].rel := r;
        for x : tile_t do table[g][k].mask[x] := (x = t); endfor;
        placed := true;
      endif;
    endfor;
    assert placed "a group has more than Q releases in flight";
  endif;
  if done then
    fq[fqn] := r;
    fqn := fqn + 1;
    busy[g] := true;
    last_seq[g] := enq_seq;
    enq_seq := seq_next(enq_seq);
  endif;
  undefine tok[t];
  tok[t].v := false;
end;
end;

rule "flush"
  fqn > 0 & fn < CREDITS
==>
begin
  flight[fn] := fq[0];
  sent[fq[0]] := true;
  fn := fn + 1;
  owed := owed + 1;
  for k : fq_t do
    if k + 1 < fqn then fq[k] := fq[k+1]; else undefine fq[k]; endif;
  endfor;
  fqn := fqn - 1;
end;

-- The fabric returns credits whatever the probe port does.
rule "credit"
  owed > 0
  & !(HOLD_CREDITS & fn > 0
      & exists p : probe_t do
          in_block(p) & probe[p].group != group_of(flight[0])
        end)
==>
var g : group_t;
begin
  assert fn > 0 "a fabric credit with no flush in flight";
  g := group_of(flight[0]);
  -- a group's newest flush is read only while the group is busy
  if last_seq[g] = ret_seq then
    busy[g] := false;
    undefine last_seq[g];
  endif;
  ret_seq := seq_next(ret_seq);
  retired[flight[0]] := true;
  for k : cr_t do
    if k + 1 < fn then flight[k] := flight[k+1]; else undefine flight[k]; endif;
  endfor;
  fn := fn - 1;
  owed := owed - 1;
  for p : probe_t do
    if probe[p].st = P_BAND & probe[p].wait_on then
      if retired_seq(probe[p].wait_seq) then
        probe[p].wait_on := false;
        undefine probe[p].wait_seq;
      endif;
    endif;
  endfor;
end;

-- Probes are taken, looked up and leave in order. Groups 1 and 2 hold one
-- release each and are alike, so a probe of group 2 adds nothing.
ruleset p : probe_t; g : 0..PROBE_GROUPS-1 do
rule "probe in"
  probe[p].st = P_NONE
  & (forall q : probe_t do q < p -> probe[q].st != P_NONE end)
==>
begin
  probe[p].st := P_TAKEN;
  probe[p].group := g;
  if OLD_SWITCH then
    probe[p].must := strict;
  else
    probe[p].must := strict & !settling;
  endif;
end;
end;

-- Cycle c + 7. The lookup in c + 4 sees every flush on the fabric by c + 7
-- (they were queued by c + 3), so the window is closed here before the
-- lookup, and the flushes in flight now are the ones the probe must follow.
ruleset p : probe_t do
rule "probe window"
  probe[p].st = P_TAKEN
  & (forall q : probe_t do q < p -> probe[q].st != P_TAKEN end)
==>
begin
  probe[p].st := P_NORTH;
  for r : rel_t do
    probe[p].need[r] := sent[r] & !retired[r];
  endfor;
end;
end;

-- A place in the band can take any time. The setting is read here.
ruleset p : probe_t do
rule "probe lookup"
  probe[p].st = P_NORTH
  & (forall q : probe_t do q < p -> probe[q].st != P_TAKEN & probe[q].st != P_NORTH end)
==>
var g : group_t;
begin
  g := probe[p].group;
  probe[p].st := P_BAND;
  if strict & !GROUP_LOOKUP then
    probe[p].wait_on := true;
    probe[p].wait_seq := (enq_seq + SEQ - 1) % SEQ;
  else
    probe[p].wait_on := busy[g];
    if busy[g] then probe[p].wait_seq := last_seq[g]; endif;
  endif;
end;
end;

ruleset p : probe_t do
rule "probe out"
  probe[p].st = P_BAND
  & (forall q : probe_t do q < p -> probe[q].st = P_OUT end)
  & (!probe[p].wait_on | retired_seq(probe[p].wait_seq))
==>
var judged : boolean;
begin
  if OLD_EXIT then judged := strict; else judged := probe[p].must; endif;
  for r : rel_t do
    if probe[p].need[r] & !retired[r] then
      assert group_of(r) != probe[p].group "a probe leaves ahead of a flush of its group";
      assert !judged "a strict probe leaves ahead of a flush of another group";
    endif;
  endfor;
  probe[p].st := P_OUT;
  undefine probe[p].must;
  undefine probe[p].need;
  undefine probe[p].wait_on;
  undefine probe[p].wait_seq;
end;
end;

-- A write of PROBE_ORDER, or rst_cfg_n returning STRICT to 0. A probe
-- taken less than 5 cycles after the change, or still in the block at it,
-- may follow either setting. The stricter one covers the other, so such a
-- probe is held to STRICT = 0 only.
procedure change_setting(v : boolean);
begin
  strict := v;
  changes := changes + 1;
  settling := true;
  if !OLD_SWITCH then
    for p : probe_t do
      if in_block(p) then probe[p].must := false; endif;
    endfor;
  endif;
end;

ruleset v : boolean do
rule "write PROBE_ORDER"
  changes < CHANGES & v != strict
==>
begin
  change_setting(v);
end;
end;

rule "configuration reset"
  changes < CHANGES & strict
==>
begin
  change_setting(false);
end;

rule "5 cycles after the change"
  settling
==>
begin
  settling := false;
end;

-- core reset, with the slices' waiting requests and the fabric's end of fab_*
rule "core reset"
  !reset_used
==>
begin
  reset_used := true;
  for t : tile_t do
    for r : rel_t do
      if !sent[r] then acc[t][r] := false; endif;
    endfor;
    undefine ring[t];
    rn[t] := 0;
    undefine tok[t];
    tok[t].v := false;
  endfor;
  for g : group_t do
    for k : q_t do
      undefine table[g][k];
      table[g][k].v := false;
    endfor;
  endfor;
  for s : slot_t do
    undefine shared[s];
    shared[s].v := false;
  endfor;
  undefine fq;
  fqn := 0;
  undefine flight;
  fn := 0;
  enq_seq := 0;
  ret_seq := 0;
  for g : group_t do busy[g] := false; endfor;
  undefine last_seq;
  if !OLD_RESET then
    owed := 0;
    for r : rel_t do
      if sent[r] then retired[r] := true; endif;
    endfor;
  endif;
  for p : probe_t do
    if in_block(p) then
      undefine probe[p];
      probe[p].st := P_NONE;
    endif;
  endfor;
end;

rule "finished"
  forall r : rel_t do sent[r] & retired[r] end
  & forall p : probe_t do !in_block(p) end
==>
begin
end;

-- STRICT is kept over a core reset, so either setting can be in force
ruleset v : boolean do
startstate "reset"
begin
  for t : tile_t do
    for r : rel_t do acc[t][r] := false; endfor;
    undefine ring[t];
    rn[t] := 0;
    undefine tok[t];
    tok[t].v := false;
  endfor;
  for g : group_t do
    for k : q_t do
      undefine table[g][k];
      table[g][k].v := false;
    endfor;
  endfor;
  for s : slot_t do
    undefine shared[s];
    shared[s].v := false;
  endfor;
  undefine fq;
  fqn := 0;
  undefine flight;
  fn := 0;
  owed := 0;
  for r : rel_t do
    sent[r] := false;
    retired[r] := false;
  endfor;
  reset_used := false;
  enq_seq := 0;
  ret_seq := 0;
  undefine last_seq;
  for g : group_t do busy[g] := false; endfor;
  strict := v;
  settling := false;
  changes := 0;
  for p : probe_t do
    undefine probe[p];
    probe[p].st := P_NONE;
  endfor;
end;
end;

liveness "every probe taken leaves"
  forall p : probe_t do !in_block(p) end;
