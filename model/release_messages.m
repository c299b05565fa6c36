-- Release messages between the slices, two tiles, the top and the fabric:
-- requests, tokens with their credits, the group table, flushes with fabric
-- credits, one probe and one core reset. Four releases in three groups
-- collide in a group table of two slots. Completion inside a tile, beats
-- and commands are in the pipeline model; here a tile completes its oldest
-- release at any time.

const
  TILES   : 2;
  RELS    : 4;
  GROUPS  : 3;
  DEPTH   : 2;
  Q       : 2;
  SLOTS   : 2;
  FQ      : 2;
  CREDITS : 1;
  PROBE_GROUP : 0;

  -- rules of the first plan, each true to show its fault
  OLD_TABLE : false;   -- a shared table of SLOTS slots, allocated on a first token (D4)
  OLD_RESET : false;   -- a core reset leaves the fabric's credits in flight (D5)

type
  tile_t  : 0..TILES-1;
  rel_t   : 0..RELS-1;
  group_t : 0..GROUPS-1;
  ring_t  : 0..DEPTH-1;
  q_t     : 0..Q-1;
  slot_t  : 0..SLOTS-1;
  fq_t    : 0..FQ-1;
  cr_t    : 0..CREDITS-1;
  probe_st : enum { P_NONE, P_WAIT, P_OUT };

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
  probe   : probe_st;
  before  : array [rel_t] of boolean;
  reset_used : boolean;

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

rule "credit"
  owed > 0
==>
begin
  assert fn > 0 "a fabric credit with no flush in flight";
  retired[flight[0]] := true;
  for k : cr_t do
    if k + 1 < fn then flight[k] := flight[k+1]; else undefine flight[k]; endif;
  endfor;
  fn := fn - 1;
  owed := owed - 1;
end;

rule "probe in"
  probe = P_NONE
==>
begin
  probe := P_WAIT;
  for r : rel_t do
    before[r] := sent[r] & !retired[r] & group_of(r) = PROBE_GROUP;
  endfor;
end;

rule "probe out"
  probe = P_WAIT
  & (forall k : fq_t do k < fqn -> group_of(fq[k]) != PROBE_GROUP end)
  & (forall k : cr_t do k < fn -> group_of(flight[k]) != PROBE_GROUP end)
==>
begin
  for r : rel_t do
    assert before[r] -> retired[r] "a probe leaves ahead of a flush of its group";
  endfor;
  probe := P_OUT;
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
  if !OLD_RESET then
    owed := 0;
    for r : rel_t do
      if sent[r] then retired[r] := true; endif;
    endfor;
  endif;
  if probe = P_WAIT then
    probe := P_NONE;
  endif;
end;

rule "finished"
  forall r : rel_t do sent[r] & retired[r] end & probe != P_WAIT
==>
begin
end;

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
    before[r] := false;
  endfor;
  probe := P_NONE;
  reset_used := false;
end;
