-- transmit pipeline of the top and two partitions, one flow per stream

-- two runs share this file: one flow with the partition at four credits,
-- and two flows at two credits
const
  FLOWS: 1;
  CREDITS: 4;
  HOLD: 4;
  FIFO: 2;
  IDS: 16;
  STEER_WATERMARK: 1;

  -- grant and returned counts and the marks span twice the credits, as
  -- 10 bits do for 512 credits
  COUNT: 8;

  -- a steered flow is granted at home within three cycles of the carrier
  -- sending what it held at the mark
  RETURN_CYCLES: 3;

type
  port_t: scalarset(2);
  flow_t: scalarset(FLOWS);
  id_t: 0..IDS-1;
  count_t: 0..COUNT-1;
  credit_t: 0..CREDITS;
  slot_t: 0..HOLD-1;
  hold_count_t: 0..HOLD;
  fifo_count_t: 0..FIFO;

  -- Asking: request sent; Acked: peer agreed, marker waits for the merge;
  -- Marked: marker written, the transmitter stops after it
  lane_t: enum { Awake, Asking, Acked, Marked, Asleep, Waking };
  kind_t: enum { Data, Marker };

  -- host_port_state as the lookup stages see it
  view_t: enum { SeenAsleep, SeenWaking, SeenAwake };

  flit_t: record
    valid: boolean;
    flow: flow_t;
    id: id_t;
  end;

  entry_t: record
    kind: kind_t;
    flow: flow_t;
    id: id_t;
  end;

  merge_t: record
    valid: boolean;
    kind: kind_t;
    flow: flow_t;
    id: id_t;
  end;

  staging_t: record
    valid: boolean;
    slot: slot_t;
    flow: flow_t;
    id: id_t;
  end;

  port_state_t: record
    credits: credit_t;
    granted: count_t;
    returned: count_t;
    last: flow_t;
    host_tx: flit_t;
    crc: flit_t;
    sram: array [slot_t] of flit_t;
    staging: staging_t;
    read_ptr: slot_t;
    write_ptr: slot_t;
    held: hold_count_t;
    merge: merge_t;
    fifo: array [0..FIFO-1] of entry_t;
    queued: fifo_count_t;
    control: boolean;
    lane: lane_t;
    latch: boolean;
    hint: boolean;
    view: view_t;
    awake_before: boolean;
  end;

  stream_t: record
    lookup: flit_t;
    next_id: id_t;
    expect: id_t;
    stall: 0..RETURN_CYCLES;
  end;

  -- indexed [home][carrier], the diagonal unused
  pair_count_t: array [port_t] of array [port_t] of count_t;
  pair_flag_t: array [port_t] of array [port_t] of boolean;
  pair_due_t: array [port_t] of array [port_t] of credit_t;

var
  port: array [port_t] of port_state_t;
  stream: array [flow_t] of stream_t;
  home: array [flow_t] of port_t;
  current: array [flow_t] of port_t;
  mark: pair_count_t;
  drained: pair_flag_t;

  -- checker state: the carrier's flits that the bound on a return home
  -- waits for
  due: pair_due_t;

-- port views

function usable(p: port_t): boolean;
begin
  return port[p].lane = Awake | port[p].lane = Asking | port[p].lane = Acked
         | port[p].lane = Marked;
end;

function view_of(p: port_t): view_t;
begin
  if usable(p) then return SeenAwake; endif;
  if port[p].lane = Waking then return SeenWaking; endif;
  return SeenAsleep;
end;

function marker_queued(p: port_t): boolean;
begin
  for i: 0..FIFO-1 do
    if i < port[p].queued then
      if port[p].fifo[i].kind = Marker then return true; endif;
    endif;
  endfor;
  return port[p].merge.valid & port[p].merge.kind = Marker;
end;

-- the transmitter sends up to and including its marker
function sending(p: port_t): boolean;
begin
  return port[p].lane = Awake | port[p].lane = Asking | port[p].lane = Acked
         | (port[p].lane = Marked & marker_queued(p));
end;

function data_queued(p: port_t): boolean;
begin
  for i: 0..FIFO-1 do
    if i < port[p].queued then
      if port[p].fifo[i].kind = Data then return true; endif;
    endif;
  endfor;
  return false;
end;

function path_empty(p: port_t): boolean;
begin
  return !port[p].host_tx.valid & !port[p].crc.valid & port[p].held = 0
         & !port[p].merge.valid & port[p].queued = 0;
end;

function wake_condition(p: port_t): boolean;
begin
  return port[p].latch
         | (!usable(p) & (port[p].held > 0 | data_queued(p)));
end;

function in_handshake(p: port_t): boolean;
begin
  return port[p].lane = Asking | port[p].lane = Acked | port[p].lane = Marked;
end;

procedure wake(p: port_t);
begin
  port[p].hint := true;
  if in_handshake(p) | port[p].lane = Asleep then
    port[p].latch := true;
  endif;
end;

-- steering

-- with two ports the next port in ascending order is the other one
function first_awake_after(c: port_t): port_t;
begin
  for q: port_t do
    if q != c & port[q].view = SeenAwake then return q; endif;
  endfor;
  return c;
end;

function used(h: port_t; c: port_t): boolean;
begin
  for f: flow_t do
    if home[f] = h & current[f] = c then return true; endif;
  endfor;
  return false;
end;

procedure retake(h: port_t; c: port_t);
begin
  mark[h][c] := port[c].granted;
  drained[h][c] := false;
end;

-- hold buffer, two banks, entries alternating

procedure hold_read(p: port_t; var flit: flit_t; var bank: 0..1);
var slot: slot_t;
begin
  slot := port[p].read_ptr;
  bank := slot % 2;
  flit.valid := true;
  if port[p].staging.valid & port[p].staging.slot = slot then
    flit.flow := port[p].staging.flow;
    flit.id := port[p].staging.id;
    undefine port[p].staging;
    port[p].staging.valid := false;
  else
    assert port[p].sram[slot].valid "hold buffer read of an empty entry";
    flit := port[p].sram[slot];
    undefine port[p].sram[slot];
    port[p].sram[slot].valid := false;
  endif;
  port[p].read_ptr := (slot + 1) % HOLD;
  port[p].held := port[p].held - 1;
end;

-- a staged write goes to its bank unless the read uses it
procedure hold_write(p: port_t; write: boolean; flit: flit_t; read: boolean;
                     read_bank: 0..1);
var slot: slot_t;
    staged_bank: 0..2;
begin
  staged_bank := 2;
  if port[p].staging.valid & !(read & port[p].staging.slot % 2 = read_bank) then
    slot := port[p].staging.slot;
    assert !port[p].sram[slot].valid "staged write over a held entry";
    port[p].sram[slot].valid := true;
    port[p].sram[slot].flow := port[p].staging.flow;
    port[p].sram[slot].id := port[p].staging.id;
    staged_bank := slot % 2;
    undefine port[p].staging;
    port[p].staging.valid := false;
  endif;

  if write then
    slot := port[p].write_ptr;
    assert port[p].held < HOLD "hold buffer overflow";
    if (read & slot % 2 = read_bank) | slot % 2 = staged_bank then
      assert !port[p].staging.valid "staging register overrun";
      port[p].staging.valid := true;
      port[p].staging.slot := slot;
      port[p].staging.flow := flit.flow;
      port[p].staging.id := flit.id;
    else
      assert !port[p].sram[slot].valid "write over a held entry";
      port[p].sram[slot] := flit;
    endif;
    port[p].write_ptr := (slot + 1) % HOLD;
    port[p].held := port[p].held + 1;
  endif;
end;

procedure fifo_pop(p: port_t);
begin
  for i: 0..FIFO-1 do
    if i + 1 < port[p].queued then
      port[p].fifo[i] := port[p].fifo[i + 1];
    endif;
  endfor;
  port[p].queued := port[p].queued - 1;
  undefine port[p].fifo[port[p].queued];
end;

-- only differences of flit numbers and of counts matter, so each flow's
-- numbers and each port's counts are shifted after every cycle

function shift(f: flow_t; id: id_t): id_t;
begin
  return (id + IDS - stream[f].expect) % IDS;
end;

procedure shift_flit(var flit: flit_t);
begin
  if flit.valid then flit.id := shift(flit.flow, flit.id); endif;
end;

procedure normalise();
begin
  for f: flow_t do
    stream[f].next_id := shift(f, stream[f].next_id);
    shift_flit(stream[f].lookup);
  endfor;
  for p: port_t do
    shift_flit(port[p].host_tx);
    shift_flit(port[p].crc);
    for s: slot_t do shift_flit(port[p].sram[s]); endfor;
    if port[p].staging.valid then
      port[p].staging.id := shift(port[p].staging.flow, port[p].staging.id);
    endif;
    if port[p].merge.valid & port[p].merge.kind = Data then
      port[p].merge.id := shift(port[p].merge.flow, port[p].merge.id);
    endif;
    for i: 0..FIFO-1 do
      if i < port[p].queued then
        if port[p].fifo[i].kind = Data then
          port[p].fifo[i].id := shift(port[p].fifo[i].flow, port[p].fifo[i].id);
        endif;
      endif;
    endfor;
  endfor;
  for f: flow_t do stream[f].expect := 0; endfor;

  -- a pair that no flow uses is re-taken before it is read again, and a
  -- mark is not read while its flag is set, so both are cleared
  for c: port_t do
    for h: port_t do
      if h != c & !used(h, c) then
        mark[h][c] := 0;
        drained[h][c] := false;
        due[h][c] := 0;
      elsif h != c & drained[h][c] then
        mark[h][c] := 0;
      elsif h != c then
        mark[h][c] := (mark[h][c] + COUNT - port[c].returned) % COUNT;
      endif;
    endfor;
    port[c].granted := (port[c].granted + COUNT - port[c].returned) % COUNT;
    port[c].returned := 0;
  endfor;
end;

-- one core_clk cycle of a partition

procedure partition_cycle(p: port_t; send: boolean; arrived: flit_t);
var room: boolean;
    cancel: boolean;
    bypass: boolean;
    read: boolean;
    read_bank: 0..1;
    flit: flit_t;
    next_merge: merge_t;
    f: flow_t;
begin
  -- transmitter and credit return
  if send & sending(p) & port[p].queued > 0 then
    if port[p].fifo[0].kind = Data then
      f := port[p].fifo[0].flow;
      assert port[p].fifo[0].id = stream[f].expect
        "flit out of order, lost or repeated within its flow";
      stream[f].expect := (stream[f].expect + 1) % IDS;
      port[p].credits := port[p].credits + 1;
      port[p].returned := (port[p].returned + 1) % COUNT;
      for h: port_t do
        if due[h][p] > 0 then due[h][p] := due[h][p] - 1; endif;
      endfor;
    endif;
    fifo_pop(p);
  endif;

  -- a flit that arrives before the marker is sent cancels the last lane
  cancel := port[p].host_tx.valid
            & (port[p].lane = Asking | port[p].lane = Acked);

  -- merge stage
  room := port[p].queued + (port[p].merge.valid ? 1 : 0) < FIFO;
  bypass := port[p].crc.valid & usable(p) & port[p].held = 0
            & room & !port[p].control;
  read := false;
  read_bank := 0;
  undefine flit;
  undefine next_merge;
  next_merge.valid := false;
  if room & port[p].control & !cancel then
    next_merge.valid := true;
    next_merge.kind := Marker;
    port[p].control := false;
    port[p].lane := Marked;
  elsif room & port[p].held > 0 then
    hold_read(p, flit, read_bank);
    read := true;
    next_merge.valid := true;
    next_merge.kind := Data;
    next_merge.flow := flit.flow;
    next_merge.id := flit.id;
  elsif bypass then
    next_merge.valid := true;
    next_merge.kind := Data;
    next_merge.flow := port[p].crc.flow;
    next_merge.id := port[p].crc.id;
  endif;

  hold_write(p, port[p].crc.valid & !bypass, port[p].crc, read, read_bank);

  -- transmit FIFO write
  if port[p].merge.valid then
    assert port[p].queued < FIFO "transmit FIFO written when full";
    port[p].fifo[port[p].queued].kind := port[p].merge.kind;
    if port[p].merge.kind = Data then
      port[p].fifo[port[p].queued].flow := port[p].merge.flow;
      port[p].fifo[port[p].queued].id := port[p].merge.id;
    endif;
    port[p].queued := port[p].queued + 1;
  endif;
  port[p].merge := next_merge;

  -- CRC stage and crossbar register
  port[p].crc := port[p].host_tx;
  port[p].host_tx := arrived;

  if cancel then
    port[p].lane := Awake;
    port[p].control := false;
  endif;

  -- wakes that waited for the handshake to end
  if port[p].lane = Asleep & wake_condition(p) then
    port[p].lane := Waking;
    port[p].latch := false;
  endif;
  if port[p].lane = Awake then
    port[p].latch := false;
  endif;
end;

-- one core_clk cycle of the top and both partitions

function can_send(p: port_t): boolean;
begin
  return sending(p) & port[p].queued > 0;
end;

-- send_mode 0: no transmitter takes a flit, 1: send_port's does, 2: both do.
-- A configuration write, if any, sets write_flow's home to write_home.
procedure cycle(send_mode: 0..2; send_port: port_t; writing: boolean;
                write_flow: flow_t; write_home: port_t);
var arrived: array [port_t] of flit_t;
    credits_before: array [port_t] of credit_t;
    destination: array [flow_t] of port_t;
    requests: array [flow_t] of boolean;
    steered: array [flow_t] of boolean;
    waits: array [flow_t] of boolean;
    granted: array [flow_t] of boolean;
    due_before: array [flow_t] of credit_t;
    retaken: pair_flag_t;
    moved: pair_flag_t;
    left: array [flow_t] of 0..2;
    expect_before: array [flow_t] of id_t;
    h: port_t;
    c: port_t;
    pick: boolean;
begin
  for p: port_t do
    undefine arrived[p];
    arrived[p].valid := false;
    credits_before[p] := port[p].credits;
    port[p].hint := false;
    for q: port_t do
      retaken[p][q] := false;
      moved[p][q] := false;
    endfor;
  endfor;

  -- destinations, from the entries and the views at the start of the cycle
  for f: flow_t do
    requests[f] := false;
    steered[f] := false;
    waits[f] := false;
    granted[f] := false;
    undefine destination[f];
    undefine due_before[f];
    if stream[f].lookup.valid then
      h := home[f];
      c := current[f];
      due_before[f] := due[h][c];
      if c != h & port[h].view = SeenAwake then
        steered[f] := true;
        waits[f] := !drained[h][c];
        destination[f] := h;
      elsif port[c].view = SeenAsleep & port[c].credits = CREDITS
            & !exists g: flow_t do
                  g != f & stream[g].lookup.valid & current[g] = c
                endexists then
        destination[f] := first_awake_after(c);
      else
        destination[f] := c;
      endif;
      requests[f] := !waits[f] & port[destination[f]].credits > 0;
      if waits[f] then wake(h); endif;
    endif;
  endfor;

  -- one grant per port, round robin from the stream after the last granted
  for f: flow_t do
    if requests[f] then
      pick := true;
      for g: flow_t do
        if g != f & requests[g] & destination[g] = destination[f]
           & port[destination[f]].last = f then
          pick := false;
        endif;
      endfor;
      if pick then granted[f] := true; endif;
    endif;
  endfor;

  for f: flow_t do
    if granted[f] then
      h := destination[f];
      port[h].credits := port[h].credits - 1;
      port[h].granted := (port[h].granted + 1) % COUNT;
      port[h].last := f;
      current[f] := h;
      arrived[h] := stream[f].lookup;
      undefine stream[f].lookup;
      stream[f].lookup.valid := false;
      if h != home[f] & CREDITS - port[h].credits > STEER_WATERMARK then
        wake(home[f]);
      endif;
    endif;
  endfor;

  -- partitions, a flow leaving at most one port a cycle
  for f: flow_t do left[f] := 0; endfor;
  for p: port_t do
    for f: flow_t do expect_before[f] := stream[f].expect; endfor;
    partition_cycle(p, send_mode = 2 | (send_mode = 1 & p = send_port), arrived[p]);
    for f: flow_t do
      if stream[f].expect != expect_before[f] then left[f] := left[f] + 1; endif;
    endfor;
  endfor;
  for f: flow_t do
    assert left[f] <= 1 "flow left two ports in one cycle";
  endfor;

  -- home write, re-taking only the written flow's pair
  if writing then
    assert home[write_flow] != write_home "write of an unchanged home";
    home[write_flow] := write_home;
    c := current[write_flow];
    if c != write_home then
      retake(write_home, c);
      retaken[write_home][c] := true;
      moved[write_home][c] := true;
    endif;
  endif;

  -- marks follow while the home is not seen awake and freeze in its first
  -- awake cycle; the flag reads the counts as they stood in the cycle
  for hp: port_t do
    for cp: port_t do
      if hp != cp & !retaken[hp][cp] then
        if port[hp].view != SeenAwake | !port[hp].awake_before then
          retake(hp, cp);
        elsif (COUNT - mark[hp][cp]) % COUNT < COUNT / 2
              | credits_before[cp] = CREDITS then
          drained[hp][cp] := true;
        endif;
      endif;
    endfor;
  endfor;

  -- the bound counts the carrier's flits at the later of the home's wake
  -- and the last home write into the pair
  for hp: port_t do
    for cp: port_t do
      if hp != cp & (moved[hp][cp] | port[hp].view != SeenAwake
                     | !port[hp].awake_before) then
        due[hp][cp] := CREDITS - port[cp].credits;
        moved[hp][cp] := true;
      endif;
    endfor;
  endfor;

  -- return home within the bound, not counting a cycle without a credit at
  -- the home port, as for any flit that waits for a credit
  for f: flow_t do
    if steered[f] & !granted[f] & due_before[f] = 0 then
      if waits[f] | credits_before[destination[f]] > 0 then
        assert stream[f].stall < RETURN_CYCLES - 1
          "steered flow not home within the bound";
        stream[f].stall := stream[f].stall + 1;
      endif;
    else
      stream[f].stall := 0;
    endif;
    if stream[f].lookup.valid then
      if moved[home[f]][current[f]] | (writing & write_flow = f) then
        stream[f].stall := 0;
      endif;
    endif;
  endfor;

  -- views for the next cycle
  for p: port_t do
    port[p].awake_before := port[p].view = SeenAwake;
    port[p].view := view_of(p);
    if port[p].view != SeenAwake then port[p].awake_before := false; endif;
  endfor;

  normalise();
end;

ruleset send_mode: 0..2; send_port: port_t do
  rule "cycle"
    (send_mode != 1 | can_send(send_port))
    & (send_mode != 2 | forall p: port_t do can_send(p) endforall)
  ==>
  var write_flow: flow_t;
      write_home: port_t;
  begin
    -- unused when there is no write
    for f: flow_t do write_flow := f; endfor;
    write_home := send_port;
    cycle(send_mode, send_port, false, write_flow, write_home);
  endrule;

  ruleset write_flow: flow_t; write_home: port_t do
    rule "cycle with a home write"
      (send_mode != 1 | can_send(send_port))
      & (send_mode != 2 | forall p: port_t do can_send(p) endforall)
      & home[write_flow] != write_home
    ==>
      cycle(send_mode, send_port, true, write_flow, write_home);
    endrule;
  endruleset;
endruleset;

-- streams and lane events between cycles

ruleset f: flow_t do
  rule "stream offers a flit"
    !stream[f].lookup.valid
  ==>
    stream[f].lookup.valid := true;
    stream[f].lookup.flow := f;
    stream[f].lookup.id := stream[f].next_id;
    stream[f].next_id := (stream[f].next_id + 1) % IDS;
  endrule;
endruleset;

ruleset p: port_t do
  rule "idle timer reaches threshold"
    port[p].lane = Awake & path_empty(p) & !wake_condition(p) & !port[p].hint
  ==>
    port[p].lane := Asking;
  endrule;

  rule "peer acknowledges"
    port[p].lane = Asking
  ==>
    port[p].lane := Acked;
    port[p].control := true;
  endrule;

  rule "peer refuses"
    port[p].lane = Asking
  ==>
    port[p].lane := Awake;
  endrule;

  rule "lane falls"
    port[p].lane = Marked & !marker_queued(p)
  ==>
    port[p].lane := Asleep;
  endrule;

  rule "handshake gives up"
    port[p].lane = Marked & !marker_queued(p)
  ==>
    port[p].lane := Awake;
    port[p].latch := false;
  endrule;

  rule "peer wakes the lane"
    port[p].lane = Asleep
  ==>
    port[p].lane := Waking;
    port[p].latch := false;
  endrule;

  rule "relock done"
    port[p].lane = Waking
  ==>
    port[p].lane := Awake;
  endrule;
endruleset;

-- every flow starts at one home port, and home writes spread them
ruleset first_home: port_t do
  startstate
    for f: flow_t do
      undefine stream[f];
      stream[f].lookup.valid := false;
      stream[f].next_id := 0;
      stream[f].expect := 0;
      stream[f].stall := 0;
      home[f] := first_home;
      current[f] := first_home;
    endfor;
    for h: port_t do
      for c: port_t do
        mark[h][c] := 0;
        drained[h][c] := false;
        due[h][c] := 0;
      endfor;
    endfor;
    for p: port_t do
      undefine port[p];
      port[p].credits := CREDITS;
      port[p].granted := 0;
      port[p].returned := 0;
      for f: flow_t do port[p].last := f; endfor;
      port[p].host_tx.valid := false;
      port[p].crc.valid := false;
      for s: slot_t do port[p].sram[s].valid := false; endfor;
      port[p].staging.valid := false;
      port[p].read_ptr := 0;
      port[p].write_ptr := 0;
      port[p].held := 0;
      port[p].merge.valid := false;
      port[p].queued := 0;
      port[p].control := false;
      port[p].lane := Awake;
      port[p].latch := false;
      port[p].hint := false;
      port[p].view := SeenAwake;
      port[p].awake_before := false;
    endfor;
  endstartstate;
endruleset;

-- properties

function holds(p: port_t; f: flow_t; any: boolean): 0..HOLD + FIFO + 3;
var n: 0..HOLD + FIFO + 3;
begin
  n := 0;
  if port[p].host_tx.valid & (any | port[p].host_tx.flow = f) then n := n + 1; endif;
  if port[p].crc.valid & (any | port[p].crc.flow = f) then n := n + 1; endif;
  for s: slot_t do
    if port[p].sram[s].valid & (any | port[p].sram[s].flow = f) then n := n + 1; endif;
  endfor;
  if port[p].staging.valid & (any | port[p].staging.flow = f) then n := n + 1; endif;
  if port[p].merge.valid & port[p].merge.kind = Data
     & (any | port[p].merge.flow = f) then
    n := n + 1;
  endif;
  for i: 0..FIFO-1 do
    if i < port[p].queued then
      if port[p].fifo[i].kind = Data & (any | port[p].fifo[i].flow = f) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function in_flight(f: flow_t): 0..IDS;
var n: 0..IDS;
begin
  n := stream[f].lookup.valid ? 1 : 0;
  for p: port_t do n := n + holds(p, f, false); endfor;
  return n;
end;

invariant "no flit lost or repeated"
  forall f: flow_t do
    (stream[f].next_id + IDS - stream[f].expect) % IDS = in_flight(f)
  endforall;

invariant "credits count the flits in each partition"
  forall p: port_t do forall f: flow_t do
    port[p].credits + holds(p, f, true) = CREDITS
  endforall endforall;

invariant "no flit left on a sleeping port without a wake"
  forall p: port_t do forall f: flow_t do
    port[p].lane = Asleep & holds(p, f, true) > 0
    -> wake_condition(p) | port[p].host_tx.valid | port[p].crc.valid
       | port[p].merge.valid
  endforall endforall;

invariant "drain flag never set over a flit of the home's flows"
  forall h: port_t do forall c: port_t do forall f: flow_t do
    h != c & drained[h][c] & home[f] = h -> holds(c, f, false) = 0
  endforall endforall endforall;

invariant "drain flag never set before the covered flits have left"
  forall h: port_t do forall c: port_t do
    drained[h][c] -> due[h][c] = 0
  endforall endforall;

invariant "a flow's flits are all at its current port"
  forall f: flow_t do forall p: port_t do
    p != current[f] -> holds(p, f, false) = 0
  endforall endforall;

liveness "every flit leaves"
  forall f: flow_t do
    !stream[f].lookup.valid & stream[f].next_id = stream[f].expect
  endforall;
