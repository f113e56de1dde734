-- ===========================================================================
-- messages.m : copies per tag between planes and scoreboard
-- ===========================================================================

-- Run settings
-- run.sh rewrites these lines for each run.
const
  TAGS : 2;
  OWED_DEPTH : 4;
  CHANNEL_DEPTH : 4;
  MAX_FAULTS : 1;
  MAX_FENCES : 0;
  MAX_RELEASES : 0;
  RELEASE_IN_FLIGHT : false;
  FENCE_LAG : false;
  FIX_OWED_FIRST : false;
  FIX_FENCE_DUE : false;
  CHECK_LOST : true;
  CHECK_DIVERGENCE : true;
  CHECK_DUPLICATE : true;

type
  plane_t : enum { PLANE_A, PLANE_B };
  tag_t : 0..TAGS-1;
  value_t : 0..1;
  credit_t : 0..3;
  fault_count_t : 0..MAX_FAULTS;

  -- A copy as it travels. Tag and value are left undefined once the CRC is
  -- bad, so any rule that reads them fails the run. Origin and old are
  -- bookkeeping of the model and never read by the scoreboard rules.
  copy_t : record
    good : boolean;
    tag : tag_t;
    value : value_t;
    origin : tag_t;
    old : boolean;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    entry : array [0..CHANNEL_DEPTH-1] of copy_t;
  end;

  owed_record_t : record
    tag : tag_t;
    signature : value_t;
  end;

  owed_list_t : record
    count : 0..OWED_DEPTH;
    entry : array [0..OWED_DEPTH-1] of owed_record_t;
  end;

  tag_state_t : record
    held : boolean;
    holder : plane_t;
    suspect : boolean;
    fence_due : boolean;
  end;

var
  -- Memory subsystem and requester
  outstanding : array [tag_t] of boolean;
  sent_value : array [tag_t] of value_t;

  -- Planes, each with its skid
  channel : array [plane_t] of channel_t;

  -- Scoreboard
  tag_state : array [tag_t] of tag_state_t;
  store : array [plane_t] of array [tag_t] of copy_t;
  owed : array [plane_t] of owed_list_t;
  credit : array [plane_t] of credit_t;

  -- Fences
  fenced : array [plane_t] of boolean;
  fatal : boolean;
  fence_pending : boolean;

  -- Bounds of the run
  faults : fault_count_t;
  fences_used : 0..MAX_FENCES;
  releases_used : 0..MAX_RELEASES;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function partner(plane : plane_t) : plane_t;
begin
  if plane = PLANE_A then
    return PLANE_B;
  endif;
  return PLANE_A;
end;

function current_copy_in_channel(plane : plane_t; tag : tag_t) : boolean;
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i < channel[plane].count then
      if channel[plane].entry[i].origin = tag & !channel[plane].entry[i].old then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function good_current_copy_exists(tag : tag_t) : boolean;
begin
  for plane : plane_t do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < channel[plane].count then
        if channel[plane].entry[i].good & channel[plane].entry[i].origin = tag & !channel[plane].entry[i].old then
          return true;
        endif;
      endif;
    endfor;
    if !isundefined(store[plane][tag].good) then
      if !store[plane][tag].old then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure remove_entry(plane : plane_t; position : 0..CHANNEL_DEPTH-1);
begin
  for i : 0..CHANNEL_DEPTH-2 do
    if i >= position & i + 1 < channel[plane].count then
      channel[plane].entry[i] := channel[plane].entry[i + 1];
    endif;
  endfor;
  undefine channel[plane].entry[channel[plane].count - 1];
  channel[plane].count := channel[plane].count - 1;
end;

procedure push_copy(plane : plane_t; copy : copy_t);
begin
  assert channel[plane].count < CHANNEL_DEPTH "model bound: channel depth";
  channel[plane].entry[channel[plane].count] := copy;
  channel[plane].count := channel[plane].count + 1;
end;

procedure free_tag(tag : tag_t);
begin
  undefine store[PLANE_A][tag];
  undefine store[PLANE_B][tag];
  tag_state[tag].held := false;
  undefine tag_state[tag].holder;
  undefine tag_state[tag].suspect;
  undefine tag_state[tag].fence_due;
end;

procedure remove_owed(plane : plane_t; position : 0..OWED_DEPTH-1);
begin
  for i : 0..OWED_DEPTH-2 do
    if i >= position & i + 1 < owed[plane].count then
      owed[plane].entry[i] := owed[plane].entry[i + 1];
    endif;
  endfor;
  undefine owed[plane].entry[owed[plane].count - 1];
  owed[plane].count := owed[plane].count - 1;
end;

-- Requester side of a leaving flit
procedure leave(copy : copy_t);
begin
  assert !fatal "output after divergence";
  assert !CHECK_DUPLICATE | outstanding[copy.tag] "duplicate response";
  if outstanding[copy.tag] then
    assert copy.value = sent_value[copy.tag] "data differs from the transaction";
  endif;
  outstanding[copy.tag] := false;
end;

-- ===========================================================================
-- Fences
-- ===========================================================================

procedure fence_plane(plane : plane_t);
begin
  fenced[plane] := true;

  -- R15
  owed[plane].count := 0;
  undefine owed[plane].entry;
  credit[plane] := 0;

  -- R11
  for tag : tag_t do
    if tag_state[tag].held then
      if tag_state[tag].holder = plane then
        free_tag(tag);
      else
        tag_state[tag].fence_due := FIX_FENCE_DUE;
      endif;
    endif;
  endfor;
end;

-- Both heads are decided in the same cycle as a divergence, so its fence
-- is applied once the S1 step is complete.
procedure divergence();
begin
  fence_pending := true;
end;

procedure finish_step();
begin
  if fence_pending & !fatal then
    fatal := true;
    if !FENCE_LAG then
      fence_pending := false;
      fence_plane(PLANE_A);
      fence_plane(PLANE_B);
    endif;
  endif;
end;

-- ===========================================================================
-- S1 rules
-- ===========================================================================

-- R13 counting of a lone send by expiry
procedure count_lone_send(tag : tag_t; copy : copy_t; missing : plane_t);
begin
  if fenced[missing] then
    return;
  endif;
  if credit[missing] > 0 then
    credit[missing] := credit[missing] - 1;
    return;
  endif;
  if owed[missing].count = OWED_DEPTH then
    fence_plane(missing);
    return;
  endif;
  owed[missing].entry[owed[missing].count].tag := tag;
  owed[missing].entry[owed[missing].count].signature := copy.value;
  owed[missing].count := owed[missing].count + 1;
end;

-- R6: returns 0 for no record, 1 for stale, 2 for lost
function owed_check(plane : plane_t; copy : copy_t) : 0..2;
var
  oldest : 0..OWED_DEPTH;
begin
  oldest := OWED_DEPTH;
  for i : 0..OWED_DEPTH-1 do
    if oldest = OWED_DEPTH & i < owed[plane].count then
      if owed[plane].entry[i].tag = copy.tag then
        oldest := i;
      endif;
    endif;
  endfor;

  if oldest = OWED_DEPTH then
    return 0;
  endif;
  if owed[plane].entry[oldest].signature = copy.value then
    remove_owed(plane, oldest);
    return 1;
  endif;
  remove_owed(plane, oldest);
  return 2;
end;

-- R8 to R10 for a copy that passed R3 to R6
procedure tag_rules(plane : plane_t; copy : copy_t; suspect : boolean);
var
  other : plane_t;
  tag : tag_t;
begin
  other := partner(plane);
  tag := copy.tag;

  -- R9
  if !tag_state[tag].held then
    store[plane][tag] := copy;
    tag_state[tag].held := true;
    tag_state[tag].holder := plane;
    tag_state[tag].suspect := suspect;
    tag_state[tag].fence_due := false;
    return;
  endif;

  -- R10
  if tag_state[tag].holder = plane then
    return;
  endif;

  -- R8
  if isundefined(store[other][tag].good) then
    error "tag held without a stored copy";
  endif;
  if store[other][tag].value = copy.value then
    if !store[other][tag].old then
      leave(copy);
    else
      leave(store[other][tag]);
    endif;
  else
    divergence();
  endif;
  free_tag(tag);
end;

-- R3 to R6 for one head; returns true when the copy goes on to R7 to R10
function entry_rules(plane : plane_t; copy : copy_t; var suspect : boolean) : boolean;
var
  owed_result : 0..2;
begin
  suspect := false;

  -- R3
  if fenced[plane] then
    return false;
  endif;

  -- R4
  if !copy.good then
    if credit[plane] < 3 then
      credit[plane] := credit[plane] + 1;
    endif;
    return false;
  endif;

  -- R5 ahead of R6, as the rules are numbered
  if !FIX_OWED_FIRST & fenced[partner(plane)] then
    leave(copy);
    return false;
  endif;

  -- R6
  owed_result := owed_check(plane, copy);
  if owed_result = 1 then
    return false;
  endif;
  if owed_result = 2 then
    suspect := true;
  endif;

  -- R5 after R6, the proposed order
  if FIX_OWED_FIRST & fenced[partner(plane)] then
    leave(copy);
    return false;
  endif;

  return true;
end;

function pop_head(plane : plane_t) : copy_t;
var
  copy : copy_t;
begin
  copy := channel[plane].entry[0];
  remove_entry(plane, 0);
  return copy;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

-- The boot release has been done with the planes idle.
startstate "reset and release"
begin
  for tag : tag_t do
    outstanding[tag] := false;
    undefine sent_value[tag];
    tag_state[tag].held := false;
    undefine tag_state[tag].holder;
    undefine tag_state[tag].suspect;
    undefine tag_state[tag].fence_due;
  endfor;

  for plane : plane_t do
    channel[plane].count := 0;
    undefine channel[plane].entry;
    undefine store[plane];
    owed[plane].count := 0;
    undefine owed[plane].entry;
    credit[plane] := 0;
    fenced[plane] := false;
  endfor;

  fatal := false;
  fence_pending := false;
  faults := 0;
  fences_used := 0;
  releases_used := 0;
end;

-- ===========================================================================
-- Memory subsystem
-- ===========================================================================

-- Issue a response; a tag is reused only after its response left
ruleset tag : tag_t; value : value_t do
  rule "issue"
    !outstanding[tag] & !fatal
    & channel[PLANE_A].count < CHANNEL_DEPTH & channel[PLANE_B].count < CHANNEL_DEPTH
  ==>
  var
    copy : copy_t;
  begin
    for plane : plane_t do
      for i : 0..CHANNEL_DEPTH-1 do
        if i < channel[plane].count then
          if channel[plane].entry[i].origin = tag then
            channel[plane].entry[i].old := true;
          endif;
        endif;
      endfor;
      if !isundefined(store[plane][tag].good) then
        store[plane][tag].old := true;
      endif;
    endfor;

    outstanding[tag] := true;
    sent_value[tag] := value;

    copy.good := true;
    copy.tag := tag;
    copy.value := value;
    copy.origin := tag;
    copy.old := false;
    push_copy(PLANE_A, copy);
    push_copy(PLANE_B, copy);
  end;
endruleset;

-- ===========================================================================
-- Plane faults
-- ===========================================================================

ruleset plane : plane_t; position : 0..CHANNEL_DEPTH-1 do
  rule "lose copy"
    faults < MAX_FAULTS & position < channel[plane].count
  ==>
  begin
    faults := faults + 1;
    remove_entry(plane, position);
  end;

  rule "corrupt copy"
    faults < MAX_FAULTS & position < channel[plane].count & channel[plane].entry[position].good
  ==>
  begin
    faults := faults + 1;
    channel[plane].entry[position].good := false;
    undefine channel[plane].entry[position].tag;
    undefine channel[plane].entry[position].value;
  end;
endruleset;

-- ===========================================================================
-- S1, one head
-- ===========================================================================

ruleset plane : plane_t do
  rule "head at S1"
    channel[plane].count > 0
  ==>
  var
    copy : copy_t;
    suspect : boolean;
  begin
    copy := pop_head(plane);
    if entry_rules(plane, copy, suspect) then
      tag_rules(plane, copy, suspect);
    endif;
    finish_step();
  end;
endruleset;

-- ===========================================================================
-- S1, both heads in one cycle
-- ===========================================================================

rule "both heads at S1"
  channel[PLANE_A].count > 0 & channel[PLANE_B].count > 0
==>
var
  copy_a : copy_t;
  copy_b : copy_t;
  suspect_a : boolean;
  suspect_b : boolean;
  pass_a : boolean;
  pass_b : boolean;
begin
  copy_a := pop_head(PLANE_A);
  copy_b := pop_head(PLANE_B);
  pass_a := entry_rules(PLANE_A, copy_a, suspect_a);
  pass_b := entry_rules(PLANE_B, copy_b, suspect_b);

  -- R7
  if pass_a & pass_b & copy_a.tag = copy_b.tag then
    if copy_a.value = copy_b.value then
      if !copy_a.old then
        leave(copy_a);
      else
        leave(copy_b);
      endif;
    else
      divergence();
    endif;
  else
    if pass_a then
      tag_rules(PLANE_A, copy_a, suspect_a);
    endif;
    if pass_b then
      tag_rules(PLANE_B, copy_b, suspect_b);
    endif;
  endif;

  finish_step();
end;

-- ===========================================================================
-- Window expiry
-- ===========================================================================

-- The window is not modelled in time. A held copy may expire freely when
-- its partner is fenced or no copy of the transaction is left on the
-- partner plane; expiring while the partner is still on its way makes that
-- partner late, which counts as a fault.
ruleset tag : tag_t do
  rule "expiry"
    tag_state[tag].held
    & (fenced[partner(tag_state[tag].holder)]
       | !current_copy_in_channel(partner(tag_state[tag].holder), tag)
       | store[tag_state[tag].holder][tag].old
       | faults < MAX_FAULTS)
  ==>
  var
    plane : plane_t;
    other : plane_t;
    copy : copy_t;
  begin
    plane := tag_state[tag].holder;
    other := partner(plane);
    copy := store[plane][tag];

    if !fenced[other] & current_copy_in_channel(other, tag) & !copy.old then
      faults := faults + 1;
    endif;

    -- Proposed: a copy made due by a fence leaves as under R5
    if tag_state[tag].fence_due then
      free_tag(tag);
      leave(copy);

    -- R14
    elsif tag_state[tag].suspect & !fenced[other] & credit[plane] = 0 then
      free_tag(tag);
      divergence();

    -- R12, R13
    else
      if tag_state[tag].suspect & !fenced[other] then
        credit[plane] := credit[plane] - 1;
      endif;
      free_tag(tag);
      leave(copy);
      count_lone_send(tag, copy, other);
    endif;

    finish_step();
  end;
endruleset;

-- ===========================================================================
-- Software and thresholds
-- ===========================================================================

ruleset plane : plane_t do
  rule "fence"
    fences_used < MAX_FENCES & !fenced[plane]
  ==>
  begin
    fences_used := fences_used + 1;
    fence_plane(plane);
  end;

  rule "release with planes idle"
    releases_used < MAX_RELEASES & fenced[plane] & !fatal
    & channel[PLANE_A].count = 0 & channel[PLANE_B].count = 0
    & forall tag : tag_t do outstanding[tag] -> good_current_copy_exists(tag) endforall
  ==>
  begin
    releases_used := releases_used + 1;
    fenced[plane] := false;
  end;

  rule "release with copies in flight"
    RELEASE_IN_FLIGHT & releases_used < MAX_RELEASES & fenced[plane] & !fatal
    & channel[PLANE_A].count + channel[PLANE_B].count > 0
    & forall tag : tag_t do outstanding[tag] -> good_current_copy_exists(tag) endforall
  ==>
  begin
    releases_used := releases_used + 1;
    fenced[plane] := false;
  end;
endruleset;

rule "fence reaches S1"
  fence_pending & fatal
==>
begin
  fence_pending := false;
  fence_plane(PLANE_A);
  fence_plane(PLANE_B);
end;

-- While a plane is fenced a transaction can lose every copy. The requester
-- then gives up on it, so that the tag can be reused.
ruleset tag : tag_t do
  rule "requester gives up"
    outstanding[tag] & (fenced[PLANE_A] | fenced[PLANE_B]) & !good_current_copy_exists(tag)
  ==>
  begin
    outstanding[tag] := false;
  end;
endruleset;

-- Both planes fenced and drained is the end of a run.
rule "rest"
  fenced[PLANE_A] & fenced[PLANE_B]
  & channel[PLANE_A].count = 0 & channel[PLANE_B].count = 0
==>
begin
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "ownership"
  forall tag : tag_t do
    (isundefined(store[PLANE_A][tag].good) | isundefined(store[PLANE_B][tag].good))
    & (tag_state[tag].held
       -> !isundefined(store[tag_state[tag].holder][tag].good))
    & (!tag_state[tag].held
       -> (isundefined(store[PLANE_A][tag].good) & isundefined(store[PLANE_B][tag].good)))
  endforall;

-- A transaction still owed a response must have a CRC-good copy left
-- somewhere, unless both planes are fenced.
invariant "no lost response"
  CHECK_LOST ->
  forall tag : tag_t do
    (outstanding[tag] & !fenced[PLANE_A] & !fenced[PLANE_B] & !fatal)
    -> good_current_copy_exists(tag)
  endforall;

invariant "no divergence"
  CHECK_DIVERGENCE -> !fatal;
