-- ===========================================================================
-- pipeline.m : slice pipeline cycle by cycle
-- ===========================================================================

-- Run settings
-- run.sh rewrites these lines for each run.
const
  TAGS : 6;
  WINDOW : 2;
  SKEW : 1;
  SKID_DEPTH : 4;
  EGRESS_DEPTH : 2;
  OWED_DEPTH : 4;
  HOLD_AFTER : 3;
  NO_ROOM_STOPS_ALL : false;
  TIMER_PARTNER_FIRST : false;
  DUE_ON_ADVANCE : false;
  LATE_ALLOWED : false;
  ALWAYS_READY : false;
  WITNESS_FULL_SKIDS : false;

type
  plane_t : enum { PLANE_A, PLANE_B };
  tag_t : 0..TAGS-1;
  value_t : 0..1;
  remaining_t : 0..WINDOW;
  age_t : 0..HOLD_AFTER+2;

  copy_t : record
    tag : tag_t;
    value : value_t;
  end;

  queue_t : record
    count : 0..TAGS;
    entry : array [0..TAGS-1] of copy_t;
  end;

  skid_t : record
    count : 0..SKID_DEPTH;
    entry : array [0..SKID_DEPTH-1] of copy_t;
  end;

  egress_t : record
    count : 0..EGRESS_DEPTH;
    entry : array [0..EGRESS_DEPTH-1] of copy_t;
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
    value : value_t;
    suspect : boolean;
    remaining : remaining_t;
    due : boolean;
  end;

  -- Outcome of one head at S1
  head_rule_t : enum { HEAD_NONE, HEAD_STALE, HEAD_FIRST, HEAD_REPEAT,
                       HEAD_VOTE, HEAD_LONE, HEAD_PAIR };

var
  -- Memory subsystem and requester
  outstanding : array [tag_t] of boolean;
  sent_value : array [tag_t] of value_t;
  next_tag : tag_t;
  next_response : tag_t;

  -- Plane B runs SKEW cycles behind plane A
  delay_line : array [0..SKEW] of copy_t;

  -- Senders, top west registers, skids, ready registers
  sender : array [plane_t] of queue_t;
  west : array [plane_t] of copy_t;
  skid : array [plane_t] of skid_t;
  ready_q : array [plane_t] of boolean;
  ready_qq : array [plane_t] of boolean;
  ready_age : array [plane_t] of age_t;

  -- Scoreboard
  tag_state : array [tag_t] of tag_state_t;
  owed : array [plane_t] of owed_list_t;

  -- S2 to the east pins
  egress : egress_t;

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

procedure push_egress(copy : copy_t);
begin
  assert egress.count < EGRESS_DEPTH "egress overflow";
  egress.entry[egress.count] := copy;
  egress.count := egress.count + 1;
end;

procedure pop_skid(plane : plane_t);
begin
  for i : 0..SKID_DEPTH-2 do
    if i + 1 < skid[plane].count then
      skid[plane].entry[i] := skid[plane].entry[i + 1];
    endif;
  endfor;
  undefine skid[plane].entry[skid[plane].count - 1];
  skid[plane].count := skid[plane].count - 1;
end;

procedure pop_sender(plane : plane_t);
begin
  for i : 0..TAGS-2 do
    if i + 1 < sender[plane].count then
      sender[plane].entry[i] := sender[plane].entry[i + 1];
    endif;
  endfor;
  undefine sender[plane].entry[sender[plane].count - 1];
  sender[plane].count := sender[plane].count - 1;
end;

procedure push_sender(plane : plane_t; copy : copy_t);
begin
  assert sender[plane].count < TAGS "model bound: sender queue";
  sender[plane].entry[sender[plane].count] := copy;
  sender[plane].count := sender[plane].count + 1;
end;

procedure free_tag(tag : tag_t);
begin
  tag_state[tag].held := false;
  undefine tag_state[tag].holder;
  undefine tag_state[tag].value;
  undefine tag_state[tag].suspect;
  undefine tag_state[tag].remaining;
  undefine tag_state[tag].due;
end;

-- Oldest owed record of the tag, or OWED_DEPTH for none
function oldest_owed(plane : plane_t; tag : tag_t) : 0..OWED_DEPTH;
begin
  for i : 0..OWED_DEPTH-1 do
    if i < owed[plane].count then
      if owed[plane].entry[i].tag = tag then
        return i;
      endif;
    endif;
  endfor;
  return OWED_DEPTH;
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

-- R13 without CRC credits or fences
procedure lone_send(copy : copy_t; missing : plane_t);
begin
  assert LATE_ALLOWED "lone send of a partner within the window";
  push_egress(copy);
  assert owed[missing].count < OWED_DEPTH "owed list full";
  owed[missing].entry[owed[missing].count].tag := copy.tag;
  owed[missing].entry[owed[missing].count].signature := copy.value;
  owed[missing].count := owed[missing].count + 1;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

-- After reset and release, with the links idle
startstate "idle"
begin
  for tag : tag_t do
    outstanding[tag] := false;
    undefine sent_value[tag];
    free_tag(tag);
  endfor;
  next_tag := 0;
  next_response := 0;
  undefine delay_line;

  for plane : plane_t do
    sender[plane].count := 0;
    undefine sender[plane].entry;
    undefine west[plane];
    skid[plane].count := 0;
    undefine skid[plane].entry;
    ready_q[plane] := true;
    ready_qq[plane] := true;
    ready_age[plane] := HOLD_AFTER + 2;
    owed[plane].count := 0;
    undefine owed[plane].entry;
  endfor;

  egress.count := 0;
  undefine egress.entry;
end;

-- ===========================================================================
-- One core cycle
-- ===========================================================================

ruleset issue : boolean; voted_ready : boolean do
  rule "cycle"
    !ALWAYS_READY | voted_ready
  ==>
  var
    room : boolean;
    present : array [plane_t] of boolean;
    head : array [plane_t] of copy_t;
    owed_position : array [plane_t] of 0..OWED_DEPTH;
    suspect : array [plane_t] of boolean;
    rule_of : array [plane_t] of head_rule_t;
    taken : array [plane_t] of boolean;
    due_found : boolean;
    due_tag : tag_t;
    due_partner : boolean;
    slot_used : boolean;
    held_back : array [plane_t] of boolean;
    advance : array [plane_t] of boolean;
    arriving : array [plane_t] of boolean;
    occupancy : 0..SKID_DEPTH;
    transfer : array [plane_t] of boolean;
    ready_next : boolean;
    copy : copy_t;
    other : plane_t;
  begin
    room := egress.count < EGRESS_DEPTH;

    -- East pins
    if voted_ready & egress.count > 0 then
      copy := egress.entry[0];
      assert outstanding[copy.tag] "duplicate response";
      assert copy.value = sent_value[copy.tag] "data differs from the transaction";
      assert LATE_ALLOWED | copy.tag = next_response "response out of issue order";
      outstanding[copy.tag] := false;
      next_response := (copy.tag + 1) % TAGS;
      for i : 0..EGRESS_DEPTH-2 do
        if i + 1 < egress.count then
          egress.entry[i] := egress.entry[i + 1];
        endif;
      endfor;
      undefine egress.entry[egress.count - 1];
      egress.count := egress.count - 1;
    endif;

    -- Skid heads and R6
    for plane : plane_t do
      present[plane] := skid[plane].count > 0;
      taken[plane] := false;
      suspect[plane] := false;
      rule_of[plane] := HEAD_NONE;
      undefine head[plane];
      owed_position[plane] := OWED_DEPTH;
      if present[plane] then
        head[plane] := skid[plane].entry[0];
        owed_position[plane] := oldest_owed(plane, head[plane].tag);
        if owed_position[plane] < OWED_DEPTH then
          if owed[plane].entry[owed_position[plane]].signature = head[plane].value then
            rule_of[plane] := HEAD_STALE;
          else
            suspect[plane] := true;
          endif;
        endif;
      endif;
    endfor;

    -- R7 to R10
    if present[PLANE_A] & present[PLANE_B]
       & rule_of[PLANE_A] != HEAD_STALE & rule_of[PLANE_B] != HEAD_STALE
       & head[PLANE_A].tag = head[PLANE_B].tag then
      rule_of[PLANE_A] := HEAD_PAIR;
      rule_of[PLANE_B] := HEAD_PAIR;
    else
      for plane : plane_t do
        if present[plane] & rule_of[plane] != HEAD_STALE then
          if !tag_state[head[plane].tag].held then
            if WINDOW = 0 then
              rule_of[plane] := HEAD_LONE;
            else
              rule_of[plane] := HEAD_FIRST;
            endif;
          elsif tag_state[head[plane].tag].holder = plane then
            rule_of[plane] := HEAD_REPEAT;
          else
            rule_of[plane] := HEAD_VOTE;
          endif;
        endif;
      endfor;
    endif;

    -- Timer: lowest due tag
    due_found := false;
    undefine due_tag;
    for tag : tag_t do
      if !due_found & tag_state[tag].held then
        if tag_state[tag].due then
          due_found := true;
          due_tag := tag;
        endif;
      endif;
    endfor;

    -- Proposed: a due copy whose partner is at a skid head goes first
    if TIMER_PARTNER_FIRST then
      for plane : plane_t do
        if present[plane] & rule_of[plane] = HEAD_VOTE then
          if tag_state[head[plane].tag].due then
            due_found := true;
            due_tag := head[plane].tag;
          endif;
        endif;
      endfor;
    endif;

    -- Output slot (section 5.6)
    slot_used := false;
    due_partner := false;
    if due_found then
      other := partner(tag_state[due_tag].holder);
      if present[other] then
        if rule_of[other] = HEAD_VOTE & head[other].tag = due_tag then
          due_partner := true;
        endif;
      endif;
      if room then
        slot_used := true;
        if due_partner then
          taken[other] := true;
        endif;
      endif;
    endif;

    if room & !slot_used & present[PLANE_A] & rule_of[PLANE_A] = HEAD_PAIR then
      taken[PLANE_A] := true;
      taken[PLANE_B] := true;
      slot_used := true;
    endif;

    for plane : plane_t do
      if room & !slot_used & present[plane] then
        if rule_of[plane] = HEAD_VOTE | rule_of[plane] = HEAD_LONE then
          taken[plane] := true;
          slot_used := true;
        endif;
      endif;
    endfor;

    for plane : plane_t do
      if present[plane] & (room | !NO_ROOM_STOPS_ALL) then
        if rule_of[plane] = HEAD_STALE | rule_of[plane] = HEAD_FIRST | rule_of[plane] = HEAD_REPEAT then
          taken[plane] := true;
        endif;
      endif;
    endfor;

    -- Lone send by expiry
    if due_found & slot_used & !due_partner then
      copy.tag := due_tag;
      copy.value := tag_state[due_tag].value;
      other := partner(tag_state[due_tag].holder);
      assert !tag_state[due_tag].suspect "false divergence (R14)";
      free_tag(due_tag);
      lone_send(copy, other);
    endif;

    -- Heads taken by S1
    if taken[PLANE_A] & rule_of[PLANE_A] = HEAD_PAIR then
      assert head[PLANE_A].value = head[PLANE_B].value "false divergence (R7)";
      if owed_position[PLANE_A] < OWED_DEPTH then
        remove_owed(PLANE_A, owed_position[PLANE_A]);
      endif;
      if owed_position[PLANE_B] < OWED_DEPTH then
        remove_owed(PLANE_B, owed_position[PLANE_B]);
      endif;
      push_egress(head[PLANE_A]);
    else
      for plane : plane_t do
        if taken[plane] then
          if owed_position[plane] < OWED_DEPTH then
            remove_owed(plane, owed_position[plane]);
          endif;
          copy := head[plane];
          switch rule_of[plane]
          case HEAD_FIRST:
            tag_state[copy.tag].held := true;
            tag_state[copy.tag].holder := plane;
            tag_state[copy.tag].value := copy.value;
            tag_state[copy.tag].suspect := suspect[plane];
            tag_state[copy.tag].remaining := WINDOW - 1;
            tag_state[copy.tag].due := false;
          case HEAD_VOTE:
            assert tag_state[copy.tag].value = copy.value "false divergence (R8)";
            free_tag(copy.tag);
            push_egress(copy);
          case HEAD_LONE:
            lone_send(copy, partner(plane));
          case HEAD_STALE, HEAD_REPEAT:
          else
            error "head taken without a rule";
          endswitch;
        endif;
      endfor;
    endif;

    -- Skid read and write, ready rule (section 4.1)
    for plane : plane_t do
      arriving[plane] := !isundefined(west[plane].tag);
      if taken[plane] then
        pop_skid(plane);
      endif;
      if arriving[plane] then
        assert skid[plane].count < SKID_DEPTH "skid overflow";
        skid[plane].entry[skid[plane].count] := west[plane];
        skid[plane].count := skid[plane].count + 1;
      endif;
      occupancy := skid[plane].count;

      -- Time base hold (section 6)
      held_back[plane] := (present[plane] & !taken[plane]) | ready_age[plane] <= HOLD_AFTER + 1;
      advance[plane] := !held_back[plane];

      -- West pins and top west register
      transfer[plane] := ready_qq[plane] & sender[plane].count > 0;
      if transfer[plane] then
        west[plane] := sender[plane].entry[0];
        pop_sender(plane);
      else
        undefine west[plane];
      endif;

      -- Ready registers
      ready_next := occupancy + (ready_q[plane] ? 1 : 0) + (ready_qq[plane] ? 1 : 0) <= SKID_DEPTH - 1;
      ready_qq[plane] := ready_q[plane];
      ready_q[plane] := ready_next;
    endfor;

    -- Ready age, one cycle on: zero in a cycle whose pin ready is low
    for plane : plane_t do
      if !ready_qq[plane] then
        ready_age[plane] := 0;
      elsif ready_age[plane] < HOLD_AFTER + 2 then
        ready_age[plane] := ready_age[plane] + 1;
      endif;
    endfor;

    -- Deadlines and due flags
    for tag : tag_t do
      if tag_state[tag].held then
        if !tag_state[tag].due then
          if tag_state[tag].remaining = 0 & (advance[partner(tag_state[tag].holder)] | !DUE_ON_ADVANCE) then
            tag_state[tag].due := true;
            undefine tag_state[tag].remaining;
          elsif advance[partner(tag_state[tag].holder)] & tag_state[tag].remaining > 0 then
            tag_state[tag].remaining := tag_state[tag].remaining - 1;
          endif;
        endif;
      endif;
    endfor;

    -- Memory subsystem, round-robin tags
    for i : 0..SKEW do
      if i < SKEW then
        delay_line[i] := delay_line[i + 1];
      endif;
    endfor;
    undefine delay_line[SKEW];
    if issue & !outstanding[next_tag] then
      outstanding[next_tag] := true;
      sent_value[next_tag] := (isundefined(sent_value[next_tag]) ? 0 : 1 - sent_value[next_tag]);
      copy.tag := next_tag;
      copy.value := sent_value[next_tag];
      push_sender(PLANE_A, copy);
      delay_line[SKEW] := copy;
      next_tag := (next_tag + 1) % TAGS;
    endif;
    if !isundefined(delay_line[0].tag) then
      push_sender(PLANE_B, delay_line[0]);
      undefine delay_line[0];
    endif;
  end;
endruleset;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "ownership"
  forall tag : tag_t do
    tag_state[tag].held -> outstanding[tag]
  endforall;

-- Reached on purpose in a witness run, to show that both skids fill
invariant "both skids never full"
  WITNESS_FULL_SKIDS -> !(skid[PLANE_A].count = SKID_DEPTH & skid[PLANE_B].count = SKID_DEPTH);

liveness "drains"
  forall tag : tag_t do !outstanding[tag] endforall;
