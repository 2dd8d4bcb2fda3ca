-- transmit pipeline of the top and two partitions, one flow from one stream

const
  CREDITS: 4;
  HOLD: 4;
  FIFO: 2;
  IDS: 16;
  GRANTS: 8;
  STEER_WATERMARK: 1;

type
  port_t: 0..1;
  id_t: 0..IDS-1;
  grant_t: 0..GRANTS-1;
  credit_t: 0..CREDITS;
  slot_t: 0..HOLD-1;
  hold_count_t: 0..HOLD;
  fifo_count_t: 0..FIFO;

  -- Asking: request sent; Acked: peer agreed, marker waits for the merge;
  -- Marked: marker written, the transmitter stops after it
  lane_t: enum { Awake, Asking, Acked, Marked, Asleep, Waking };
  kind_t: enum { Data, Marker };

  stage_t: record
    valid: boolean;
    id: id_t;
  end;

  entry_t: record
    kind: kind_t;
    id: id_t;
  end;

  merge_t: record
    valid: boolean;
    kind: kind_t;
    id: id_t;
  end;

  staging_t: record
    valid: boolean;
    slot: slot_t;
    id: id_t;
  end;

  port_state_t: record
    credits: credit_t;
    granted: grant_t;
    returned: grant_t;
    host_tx: stage_t;
    crc: stage_t;
    sram: array [slot_t] of stage_t;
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
  end;

var
  port: array [port_t] of port_state_t;
  lookup: boolean;
  next_id: id_t;
  expect: id_t;
  home: port_t;
  current: port_t;
  last_grant: grant_t;

-- port views

function other(p: port_t): port_t;
begin
  return 1 - p;
end;

function usable(p: port_t): boolean;
begin
  return port[p].lane = Awake | port[p].lane = Asking | port[p].lane = Acked
         | port[p].lane = Marked;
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

-- grant count rule: every flit granted to the current port has left it
function all_returned(): boolean;
begin
  return (port[current].returned + GRANTS - last_grant) % GRANTS < GRANTS / 2;
end;

function destination(): port_t;
begin
  if current != home & usable(home) & all_returned() then
    return home;
  endif;
  if port[current].lane = Asleep & port[current].credits = CREDITS
     & usable(other(current)) then
    return other(current);
  endif;
  return current;
end;

procedure wake(p: port_t);
begin
  if in_handshake(p) | port[p].lane = Asleep then
    port[p].latch := true;
  endif;
end;

-- hold buffer, two banks, entries alternating

procedure hold_read(p: port_t; var id: id_t; var bank: 0..1);
var slot: slot_t;
begin
  slot := port[p].read_ptr;
  bank := slot % 2;
  if port[p].staging.valid & port[p].staging.slot = slot then
    id := port[p].staging.id;
    undefine port[p].staging;
    port[p].staging.valid := false;
  else
    assert port[p].sram[slot].valid "hold buffer read of an empty entry";
    id := port[p].sram[slot].id;
    undefine port[p].sram[slot];
    port[p].sram[slot].valid := false;
  endif;
  port[p].read_ptr := (slot + 1) % HOLD;
  port[p].held := port[p].held - 1;
end;

-- a staged write goes to its bank unless the read uses it
procedure hold_write(p: port_t; write: boolean; id: id_t; read: boolean;
                     read_bank: 0..1);
var slot: slot_t;
    staged_bank: 0..2;
begin
  staged_bank := 2;
  if port[p].staging.valid & !(read & port[p].staging.slot % 2 = read_bank) then
    slot := port[p].staging.slot;
    assert !port[p].sram[slot].valid "staged write over a held entry";
    port[p].sram[slot].valid := true;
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
      port[p].staging.id := id;
    else
      assert !port[p].sram[slot].valid "write over a held entry";
      port[p].sram[slot].valid := true;
      port[p].sram[slot].id := id;
    endif;
    port[p].write_ptr := (slot + 1) % HOLD;
    port[p].held := port[p].held + 1;
  endif;
end;

procedure fifo_pop(p: port_t);
begin
  for i: 0..FIFO-2 do
    if i + 1 < port[p].queued then
      port[p].fifo[i] := port[p].fifo[i + 1];
    endif;
  endfor;
  port[p].queued := port[p].queued - 1;
  undefine port[p].fifo[port[p].queued];
end;

-- only differences of flit numbers and of grant counts matter, so both are
-- shifted after every cycle to keep the state space small

function shift(id: id_t): id_t;
begin
  return (id + IDS - expect) % IDS;
end;

procedure normalise();
begin
  next_id := shift(next_id);
  for p: port_t do
    if port[p].host_tx.valid then port[p].host_tx.id := shift(port[p].host_tx.id); endif;
    if port[p].crc.valid then port[p].crc.id := shift(port[p].crc.id); endif;
    for s: slot_t do
      if port[p].sram[s].valid then port[p].sram[s].id := shift(port[p].sram[s].id); endif;
    endfor;
    if port[p].staging.valid then port[p].staging.id := shift(port[p].staging.id); endif;
    if port[p].merge.valid & port[p].merge.kind = Data then
      port[p].merge.id := shift(port[p].merge.id);
    endif;
    for i: 0..FIFO-1 do
      if i < port[p].queued then
        if port[p].fifo[i].kind = Data then
          port[p].fifo[i].id := shift(port[p].fifo[i].id);
        endif;
      endif;
    endfor;
  endfor;
  expect := 0;

  last_grant := (last_grant + GRANTS - port[current].returned) % GRANTS;
  for p: port_t do
    port[p].granted := (port[p].granted + GRANTS - port[p].returned) % GRANTS;
    port[p].returned := 0;
  endfor;
end;

-- one core_clk cycle; offer and send are the stream's and the transmitters'
-- inputs

procedure partition_cycle(p: port_t; send: boolean; var arrived: stage_t);
var room: boolean;
    cancel: boolean;
    bypass: boolean;
    read: boolean;
    read_bank: 0..1;
    id: id_t;
    incoming: stage_t;
    next_merge: merge_t;
begin
  -- transmitter and credit return
  if send & sending(p) & port[p].queued > 0 then
    if port[p].fifo[0].kind = Data then
      assert port[p].fifo[0].id = expect "flit out of order, lost or repeated";
      expect := (expect + 1) % IDS;
      port[p].credits := port[p].credits + 1;
      port[p].returned := (port[p].returned + 1) % GRANTS;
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
  undefine next_merge;
  next_merge.valid := false;
  if room & port[p].control & !cancel then
    next_merge.valid := true;
    next_merge.kind := Marker;
    port[p].control := false;
    port[p].lane := Marked;
  elsif room & port[p].held > 0 then
    hold_read(p, id, read_bank);
    read := true;
    next_merge.valid := true;
    next_merge.kind := Data;
    next_merge.id := id;
  elsif bypass then
    next_merge.valid := true;
    next_merge.kind := Data;
    next_merge.id := port[p].crc.id;
  endif;

  hold_write(p, port[p].crc.valid & !bypass, port[p].crc.id, read, read_bank);

  -- transmit FIFO write
  if port[p].merge.valid then
    assert port[p].queued < FIFO "transmit FIFO written when full";
    port[p].fifo[port[p].queued].kind := port[p].merge.kind;
    if port[p].merge.kind = Data then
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

ruleset offer: boolean; send0: boolean; send1: boolean do
  rule "cycle"
    true
  ==>
  var arrived: array [port_t] of stage_t;
      d: port_t;
      h: port_t;
      departed: id_t;
  begin
    -- lookup and grant, from the state at the start of the cycle
    for p: port_t do
      undefine arrived[p];
      arrived[p].valid := false;
    endfor;
    h := home;
    if lookup then
      d := destination();
      if port[d].credits > 0 then
        port[d].credits := port[d].credits - 1;
        port[d].granted := (port[d].granted + 1) % GRANTS;
        current := d;
        last_grant := port[d].granted;
        arrived[d].valid := true;
        arrived[d].id := (next_id + IDS - 1) % IDS;
        lookup := false;
        if d != h & CREDITS - port[d].credits > STEER_WATERMARK then
          wake(h);
        endif;
      endif;
    endif;

    -- one flow from one stream never leaves two ports in one cycle
    departed := expect;
    partition_cycle(0, send0, arrived[0]);
    partition_cycle(1, send1, arrived[1]);
    assert (expect + IDS - departed) % IDS <= 1 "flow left two ports in one cycle";

    if offer & !lookup then
      lookup := true;
      next_id := (next_id + 1) % IDS;
    endif;

    normalise();
  endrule;
endruleset;

-- lane events between cycles

ruleset p: port_t do
  rule "idle timer reaches threshold"
    port[p].lane = Awake & path_empty(p) & !wake_condition(p)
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

  rule "configuration moves the home port"
    home != p
  ==>
    home := p;
  endrule;
endruleset;

startstate
  lookup := false;
  next_id := 0;
  expect := 0;
  home := 0;
  current := 0;
  last_grant := 0;
  for p: port_t do
    undefine port[p];
    port[p].credits := CREDITS;
    port[p].granted := 0;
    port[p].returned := 0;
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
  endfor;
endstartstate;

-- properties

function flits_in(p: port_t): 0..IDS;
var n: 0..IDS;
begin
  n := 0;
  if port[p].host_tx.valid then n := n + 1; endif;
  if port[p].crc.valid then n := n + 1; endif;
  n := n + port[p].held;
  if port[p].merge.valid & port[p].merge.kind = Data then n := n + 1; endif;
  for i: 0..FIFO-1 do
    if i < port[p].queued then
      if port[p].fifo[i].kind = Data then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "no flit lost or repeated"
  (next_id + IDS - expect) % IDS = (lookup ? 1 : 0) + flits_in(0) + flits_in(1);

invariant "credits count the flits in each partition"
  forall p: port_t do port[p].credits + flits_in(p) = CREDITS endforall;

invariant "no flit left on a sleeping port without a wake"
  forall p: port_t do
    port[p].lane = Asleep & flits_in(p) > 0
    -> wake_condition(p) | port[p].host_tx.valid | port[p].crc.valid
       | port[p].merge.valid
  endforall;

liveness "every flit leaves"
  !lookup & next_id = expect;
