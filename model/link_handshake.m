-- lane power handshake between the two ends of one link

-- three runs share this file: resets without data, hints and data with one
-- flit in flight each way, and data words on the link; all at once exceed
-- the time limit
const
  RESETS: true;
  HINTS: false;
  DATA_ARRIVES: false;
  DATA_ON_LINK: false;
  PROGRESS: true;
  LANES: 2;
  SEQS: 3;
  SLOTS: 2;

type
  end_t: scalarset(2);
  lane_t: 0..LANES-1;
  seq_t: scalarset(SEQS);
  count_t: 0..SLOTS;
  kind_t: enum { Request, Acknowledge, Refuse, Marker, Data };
  phy_t: enum { Up, Down };
  mask_t: array [lane_t] of boolean;

  flit_t: record
    kind: kind_t;
    lane: lane_t;
    seq: seq_t;
    used: mask_t;
  end;

  channel_t: record
    count: count_t;
    slot: array [0..SLOTS-1] of flit_t;
  end;

  -- one open handshake; own and asking describe the end's own request,
  -- acked the peer request that it acknowledged, which acked_lane and
  -- acked_seq keep
  handshake_t: record
    open: boolean;
    lane: lane_t;
    own: boolean;
    asking: boolean;
    acked: boolean;
    marker_sent: boolean;
    peer_marker: boolean;
  end;

var
  phy: array [lane_t] of phy_t;
  pd_req: array [end_t] of array [lane_t] of boolean;
  hs: array [end_t] of handshake_t;
  last_seq: array [end_t] of seq_t;
  data_wait: array [end_t] of boolean;
  wake: array [end_t] of boolean;
  acked_last: array [end_t] of boolean;
  acked_lane: array [end_t] of lane_t;
  acked_seq: array [end_t] of seq_t;
  link: array [end_t] of channel_t;

-- lane views of one end

function peer(e: end_t): end_t;
begin
  for x: end_t do
    if x != e then return x; endif;
  endfor;
end;

function usable(e: end_t; l: lane_t): boolean;
begin
  return phy[l] = Up & !pd_req[e][l];
end;

function asleep(e: end_t; l: lane_t): boolean;
begin
  return phy[l] = Down & pd_req[e][l];
end;

function enabled(e: end_t; l: lane_t): boolean;
begin
  return usable(e, l) & !(hs[e].open & hs[e].lane = l & hs[e].marker_sent);
end;

function any_usable(e: end_t): boolean;
begin
  for l: lane_t do
    if usable(e, l) then return true; endif;
  endfor;
  return false;
end;

function any_enabled(e: end_t): boolean;
begin
  for l: lane_t do
    if enabled(e, l) then return true; endif;
  endfor;
  return false;
end;

function wake_condition(e: end_t): boolean;
begin
  return wake[e] | (data_wait[e] & !any_usable(e));
end;

function top_lane(e: end_t; l: lane_t): boolean;
begin
  if !usable(e, l) then return false; endif;
  for x: lane_t do
    if x > l & !asleep(e, x) then return false; endif;
  endfor;
  return true;
end;

function data_on_link(d: end_t): boolean;
begin
  for i: 0..SLOTS-1 do
    if i < link[d].count then
      if link[d].slot[i].kind = Data then return true; endif;
    endif;
  endfor;
  return false;
end;

function lane_busy(l: lane_t): boolean;
begin
  for d: end_t do
    for i: 0..SLOTS-1 do
      if i < link[d].count then
        if link[d].slot[i].used[l] then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- a flit lives on the link for far fewer cycles than 256 requests take,
-- so a request never reuses a number that the link still carries
function seq_on_link(s: seq_t): boolean;
begin
  for d: end_t do
    for i: 0..SLOTS-1 do
      if i < link[d].count then
        if link[d].slot[i].kind != Data & link[d].slot[i].seq = s then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- channel

-- a control flit that finds the channel full or no lane enabled is lost,
-- which the protocol must survive anyway
procedure send(e: end_t; k: kind_t; l: lane_t; s: seq_t);
var f: flit_t;
begin
  if link[e].count = SLOTS | !any_enabled(e) then return; endif;
  f.kind := k;
  f.lane := l;
  f.seq := s;
  for x: lane_t do
    f.used[x] := enabled(e, x);
    assert !f.used[x] | phy[x] = Up "word sent on a lane that is down";
  endfor;
  link[e].slot[link[e].count] := f;
  link[e].count := link[e].count + 1;
end;

procedure send_data(e: end_t);
var f: flit_t;
begin
  undefine f;
  f.kind := Data;
  for x: lane_t do
    f.used[x] := enabled(e, x);
    assert !f.used[x] | phy[x] = Up "word sent on a lane that is down";
  endfor;
  link[e].slot[link[e].count] := f;
  link[e].count := link[e].count + 1;
end;

procedure drop(d: end_t; i: count_t);
begin
  for j: 0..SLOTS-1 do
    if j >= i & j + 1 < link[d].count then
      link[d].slot[j] := link[d].slot[j + 1];
    endif;
  endfor;
  link[d].count := link[d].count - 1;
  undefine link[d].slot[link[d].count];
end;

procedure flush(d: end_t);
begin
  link[d].count := 0;
  undefine link[d].slot;
end;

-- handshake steps

-- the memory of the last acknowledged request matters only while the peer
-- may still repeat that request or a copy of it is on the link; forgetting it
-- earlier only adds behaviour, since a fresh evaluation may refuse as well
function request_on_link(d: end_t; l: lane_t; s: seq_t): boolean;
begin
  for i: 0..SLOTS-1 do
    if i < link[d].count then
      if link[d].slot[i].kind = Request & link[d].slot[i].lane = l
         & link[d].slot[i].seq = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure tidy();
begin
  for e: end_t do
    if acked_last[e] & !(hs[e].open & hs[e].acked)
       & !request_on_link(peer(e), acked_lane[e], acked_seq[e])
       & !(hs[peer(e)].open & hs[peer(e)].asking
           & hs[peer(e)].lane = acked_lane[e]
           & last_seq[peer(e)] = acked_seq[e]) then
      acked_last[e] := false;
      undefine acked_lane[e];
      undefine acked_seq[e];
    endif;
  endfor;
end;

procedure close(e: end_t);
begin
  undefine hs[e];
  hs[e].open := false;
  undefine last_seq[e];
  tidy();
end;

procedure commit(e: end_t);
begin
  assert phy[hs[e].lane] = Up "commit on a lane that is down";
  pd_req[e][hs[e].lane] := true;
end;

function may_acknowledge(e: end_t; l: lane_t): boolean;
begin
  if !top_lane(e, l) | wake_condition(e) then return false; endif;
  if l = 0 & data_wait[e] then return false; endif;
  if !hs[e].open then return true; endif;
  return hs[e].own & hs[e].asking & !hs[e].acked & !hs[e].marker_sent
         & hs[e].lane = l;
end;

procedure take_request(e: end_t; l: lane_t; s: seq_t; timer_ok: boolean);
begin
  if hs[e].open & hs[e].acked & hs[e].lane = l & acked_seq[e] = s
     & !hs[e].peer_marker then
    -- answered again only on another usable lane; with none the repeat is
    -- ignored, since an answer held behind data would leave after a give-up
    if any_enabled(e) then
      send(e, Acknowledge, l, s);
    endif;
  elsif acked_last[e] & acked_lane[e] = l & acked_seq[e] = s then
    send(e, Refuse, l, s);
  elsif timer_ok & may_acknowledge(e, l) then
    send(e, Acknowledge, l, s);
    acked_last[e] := true;
    acked_lane[e] := l;
    acked_seq[e] := s;
    if !hs[e].open then
      hs[e].open := true;
      hs[e].lane := l;
      hs[e].own := false;
      hs[e].asking := false;
      hs[e].peer_marker := false;
    endif;
    hs[e].acked := true;
    hs[e].marker_sent := true;
  else
    send(e, Refuse, l, s);
  endif;
end;

function answers_own(e: end_t; l: lane_t; s: seq_t): boolean;
begin
  return hs[e].open & hs[e].own & hs[e].lane = l & last_seq[e] = s;
end;

procedure take_acknowledge(e: end_t; l: lane_t; s: seq_t);
begin
  if !answers_own(e, l, s) then return; endif;
  if !hs[e].asking then return; endif;
  hs[e].asking := false;
  hs[e].peer_marker := true;
  if !hs[e].acked then
    send(e, Marker, l, s);
    hs[e].marker_sent := true;
  endif;
  commit(e);
end;

procedure take_refuse(e: end_t; l: lane_t; s: seq_t);
begin
  if !answers_own(e, l, s) then return; endif;
  if !hs[e].asking then return; endif;
  if !hs[e].acked then
    close(e);
  endif;
end;

procedure take_marker(e: end_t; l: lane_t; s: seq_t);
begin
  if !(hs[e].open & hs[e].acked & hs[e].lane = l & acked_seq[e] = s) then
    return;
  endif;
  if hs[e].peer_marker then return; endif;
  hs[e].peer_marker := true;
  commit(e);
end;

-- one end

ruleset e: end_t do

  -- the hardware counts up by one; any number that is not on the link
  -- covers that and lets the numbers be symmetric
  ruleset l: lane_t; s: seq_t do
    rule "request sleep"
      !hs[e].open & top_lane(e, l) & !wake_condition(e) & !(l = 0 & data_wait[e])
      & !seq_on_link(s)
    ==>
      last_seq[e] := s;
      hs[e].open := true;
      hs[e].lane := l;
      hs[e].own := true;
      hs[e].asking := true;
      hs[e].acked := false;
      hs[e].marker_sent := false;
      hs[e].peer_marker := false;
      send(e, Request, l, last_seq[e]);
    endrule;
  endruleset;

  rule "repeat request"
    hs[e].open & hs[e].asking
  ==>
    send(e, Request, hs[e].lane, last_seq[e]);
  endrule;

  rule "give up waiting for the peer marker"
    hs[e].open & hs[e].marker_sent & !hs[e].peer_marker
  ==>
    close(e);
  endrule;

  rule "give up waiting for the lane to fall"
    hs[e].open & hs[e].marker_sent & hs[e].peer_marker & phy[hs[e].lane] = Up
  ==>
    pd_req[e][hs[e].lane] := false;
    close(e);
  endrule;

  ruleset timer_ok: boolean do
    rule "receive"
      link[peer(e)].count > 0
    ==>
    var f: flit_t;
    begin
      f := link[peer(e)].slot[0];
      drop(peer(e), 0);
      switch f.kind
      case Request: take_request(e, f.lane, f.seq, timer_ok);
      case Acknowledge: take_acknowledge(e, f.lane, f.seq);
      case Refuse: take_refuse(e, f.lane, f.seq);
      case Marker: take_marker(e, f.lane, f.seq);
      case Data:
      endswitch;
      tidy();
    endrule;
  endruleset;

  -- a data flit reaches the transmit path
  rule "data arrives"
    DATA_ARRIVES & !data_wait[e]
  ==>
    data_wait[e] := true;
    if hs[e].open & hs[e].own & hs[e].asking & !hs[e].marker_sent
       & hs[e].lane = 0 then
      close(e);
    endif;
  endrule;

  rule "data leaves"
    data_wait[e] & any_enabled(e) & link[e].count < SLOTS
    & forall d: end_t do !data_on_link(d) endforall
  ==>
    if DATA_ON_LINK then send_data(e); endif;
    data_wait[e] := false;
  endrule;

  -- a hint matters only where it is latched or wakes a lane; elsewhere it
  -- blocks a request or refuses one, which the timer choice covers
  rule "wake hint"
    HINTS & !wake[e] & (hs[e].open | exists l: lane_t do asleep(e, l) endexists)
  ==>
    wake[e] := true;
  endrule;

  rule "wake"
    !hs[e].open & wake_condition(e)
  ==>
    for l: lane_t do
      if asleep(e, l) then pd_req[e][l] := false; endif;
    endfor;
    wake[e] := false;
  endrule;

  -- relock_done rose while this end still asks for power-down
  ruleset l: lane_t do
    rule "peer wake"
      phy[l] = Up & pd_req[e][l] & !(hs[e].open & hs[e].lane = l)
    ==>
      pd_req[e][l] := false;
    endrule;
  endruleset;

  -- held or not, a reset only keeps the lanes down, so it is taken as one step
  rule "phy reset"
    RESETS
  ==>
    for l: lane_t do
      phy[l] := Down;
      pd_req[e][l] := false;
    endfor;
    for x: end_t do
      flush(x);
    endfor;
    for x: end_t do
      close(x);
    endfor;
    acked_last[e] := false;
    undefine acked_lane[e];
    undefine acked_seq[e];
  endrule;

  rule "core reset"
    RESETS
  ==>
    close(e);
    for l: lane_t do
      pd_req[e][l] := false;
    endfor;
    data_wait[e] := false;
    wake[e] := false;
  endrule;

endruleset;

-- channels and PHY

ruleset d: end_t; i: 0..SLOTS-1 do
  rule "corrupt"
    i < link[d].count & link[d].slot[i].kind != Data
  ==>
    drop(d, i);
    tidy();
  endrule;
endruleset;

ruleset l: lane_t do
  rule "lane down"
    phy[l] = Up & forall e: end_t do pd_req[e][l] endforall
  ==>
    assert !lane_busy(l) "lane goes down with words in flight";
    assert forall e: end_t do !enabled(e, l) endforall
      "lane goes down while an end sends on it";
    phy[l] := Down;
    for e: end_t do
      if hs[e].open & hs[e].lane = l then close(e); endif;
    endfor;
  endrule;

  rule "relock"
    phy[l] = Down & exists e: end_t do !pd_req[e][l] endexists
  ==>
    phy[l] := Up;
  endrule;
endruleset;

startstate
  for l: lane_t do
    phy[l] := Up;
    for e: end_t do pd_req[e][l] := false; endfor;
  endfor;
  for e: end_t do
    data_wait[e] := false;
    wake[e] := false;
    acked_last[e] := false;
    undefine acked_lane[e];
    undefine acked_seq[e];
    flush(e);
  endfor;
  for e: end_t do
    close(e);
  endfor;
endstartstate;

-- properties

function settled(): boolean;
begin
  for e: end_t do
    if hs[e].open | link[e].count > 0 then return false; endif;
  endfor;
  for l: lane_t do
    for e: end_t do
      if pd_req[e][l] != (phy[l] = Down) then return false; endif;
    endfor;
  endfor;
  return true;
end;

invariant "both ends agree on the lanes once settled"
  settled() ->
  forall l: lane_t do
    forall e: end_t do
      enabled(e, l) = (phy[l] = Up)
      & (phy[l] = Down -> forall x: lane_t do x > l -> phy[x] = Down endforall)
    endforall
  endforall;

liveness "waiting data and wakes are served"
  !PROGRESS
  | (settled() & forall e: end_t do !data_wait[e] & !wake[e] endforall);
