-- -----------------------------------------------------------------------------
-- slot_link.m  Slot ownership between ingress and playout
-- -----------------------------------------------------------------------------

-- Each step is one message event. A toggle that has changed at its sender and
-- not yet at its receiver is in flight, and its receiver may take it at any
-- later step, which stands for every synchronizer delay.

const
  SLOTS      : 3;
  SEQS       : 6;           -- sequence numbers kept modulo twice SLOTS
  WORDS      : 2;           -- payload words written and read per slot
  LOSS_LIMIT : SLOTS + 1;   -- consecutive losses that force a restart

  -- Seeded faults for the negative runs of run_models.sh, 0 is the design
  FAULT : 0;
  FAULT_OWN_AT_ACK     : 1;   -- ingress gives up the slot at the acknowledge
  FAULT_LOST_RETURNED  : 2;   -- a slot declared lost is returned
  FAULT_RESET_ONE_SIDE : 3;   -- rst_mac_n clears the ingress side only
  FAULT_RESTART_KEEPS  : 4;   -- a restart keeps its held slots
  FAULT_STOP_KEEPS     : 5;   -- the slot being played is kept in STOPPED
  FAULT_EARLY_RETURN   : 6;   -- the slot is returned before its last read
  FAULT_STOP_IGNORES   : 7;   -- handovers wait while the run bit is clear
  FAULT_SYNC_KEPT      : 8;   -- a return in flight survives the link reset
  FAULT_WRONG_ADDRESS  : 9;   -- payload lands in the neighbouring slot
  FAULT_SKIP_GAP       : 10;  -- a missing slot is skipped, not concealed
  FAULT_ACK_ON_STOP    : 11;  -- stopping also flips the acknowledge

type
  slot_t   : 0..SLOTS-1;
  seq_t    : 0..SEQS-1;
  data_t   : 0..SEQS;         -- packet sequence, or PARTIAL
  word_t   : 0..WORDS-1;
  loss_t   : 0..LOSS_LIMIT-1;
  owner_t  : 0..4;

  ingress_t : enum { W_IDLE, W_WRITE, W_TLAST, W_ACK };
  playout_t : enum { STOPPED, WAITING, PLAYING };
  holding_t : enum { EMPTY, HELD, READING };
  phase_t   : enum { READ, CONCEAL, DONE };

const
  PARTIAL : SEQS;

var
  -- ---------------------------------------------------------------------------
  -- Environment
  -- ---------------------------------------------------------------------------
  core_reset : boolean;       -- rst_core_n asserted
  mac_reset  : boolean;       -- rst_mac_n asserted
  run        : boolean;
  calm       : boolean;       -- no further reset or run write

  mem : array [slot_t] of data_t;

  -- ---------------------------------------------------------------------------
  -- Ingress on clk_mac
  -- ---------------------------------------------------------------------------
  ingress_reset : boolean;
  owned         : array [slot_t] of boolean;
  ingress       : ingress_t;
  write_slot    : slot_t;
  write_seq     : seq_t;
  write_word    : word_t;
  req_toggle    : boolean;
  hand_slot     : slot_t;
  hand_seq      : seq_t;
  ack_seen      : boolean;
  ret_seen      : array [slot_t] of boolean;

  -- ---------------------------------------------------------------------------
  -- Playout on clk_core
  -- ---------------------------------------------------------------------------
  playout_reset : boolean;
  playout       : playout_t;
  holding       : array [slot_t] of holding_t;
  accepted      : array [slot_t] of seq_t;
  started       : boolean;
  cur           : seq_t;
  phase         : phase_t;
  read_word     : word_t;
  losses        : loss_t;
  req_seen      : boolean;
  ack_toggle    : boolean;
  ret_toggle    : array [slot_t] of boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function handover_pending(s : slot_t) : boolean;
begin
  return req_toggle != req_seen & !isundefined(hand_slot) & hand_slot = s;
end;

function return_pending(s : slot_t) : boolean;
begin
  return ret_toggle[s] != ret_seen[s];
end;

function owners(s : slot_t) : owner_t;
var
  count : owner_t;
begin
  count := 0;
  if owned[s] then count := count + 1; end;
  if handover_pending(s) then count := count + 1; end;
  if holding[s] != EMPTY then count := count + 1; end;
  if return_pending(s) then count := count + 1; end;
  return count;
end;

function link_quiet() : boolean;
begin
  return ingress = W_IDLE & req_toggle = req_seen & ack_toggle = ack_seen
       & forall s : slot_t do !return_pending(s) end;
end;

-- sequence that a packet for slot s takes, counted from cur
function sequence_for(s : slot_t) : seq_t;
var
  ahead : slot_t;
begin
  ahead := (s + 2 * SLOTS - 1 - cur % SLOTS) % SLOTS;
  return (cur + 1 + ahead) % SEQS;
end;

procedure give_back(s : slot_t);
begin
  ret_toggle[s] := !ret_toggle[s];
  holding[s] := EMPTY;
  undefine accepted[s];
end;

procedure return_held(keep_reading : boolean);
begin
  for s : slot_t do
    if holding[s] = HELD | (holding[s] = READING & !keep_reading) then
      give_back(s);
    end;
  end;
end;

procedure clear_ingress();
var
  stale : array [slot_t] of boolean;
begin
  for s : slot_t do
    stale[s] := false;
    if FAULT = FAULT_SYNC_KEPT & !ingress_reset then
      stale[s] := return_pending(s);
    end;
  end;
  ingress_reset := true;
  for s : slot_t do
    owned[s] := true;
    ret_seen[s] := stale[s];
    undefine mem[s];
  end;
  ingress := W_IDLE;
  undefine write_slot;
  undefine write_seq;
  undefine write_word;
  req_toggle := false;
  undefine hand_slot;
  undefine hand_seq;
  ack_seen := false;
end;

procedure clear_playout();
begin
  playout_reset := true;
  for s : slot_t do
    holding[s] := EMPTY;
    undefine accepted[s];
    ret_toggle[s] := false;
  end;
  playout := STOPPED;
  started := false;
  undefine cur;
  undefine phase;
  undefine read_word;
  losses := 0;
  req_seen := false;
  ack_toggle := false;
end;

procedure leave_playing();
begin
  undefine cur;
  undefine phase;
  undefine read_word;
  losses := 0;
  started := false;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "power-up"
begin
  ingress_reset := true;
  core_reset := true;
  mac_reset := false;
  run := false;
  calm := false;
  clear_ingress();
  clear_playout();
end;

-- -----------------------------------------------------------------------------
-- Resets and run bit
-- -----------------------------------------------------------------------------

rule "assert rst_core_n" !calm & !core_reset ==>
begin
  core_reset := true;
  run := false;
  clear_ingress();
  clear_playout();
end;

rule "assert rst_mac_n" !calm & !mac_reset ==>
begin
  mac_reset := true;
  clear_ingress();
  if FAULT != FAULT_RESET_ONE_SIDE then
    clear_playout();
  end;
end;

rule "release rst_core_n" core_reset ==>
begin
  core_reset := false;
end;

rule "release rst_mac_n" mac_reset ==>
begin
  mac_reset := false;
end;

rule "ingress leaves reset" ingress_reset & !core_reset & !mac_reset ==>
begin
  ingress_reset := false;
end;

rule "playout leaves reset" playout_reset & !core_reset & !mac_reset ==>
begin
  playout_reset := false;
end;

rule "set run" !calm & !core_reset & !run ==>
begin
  run := true;
end;

rule "clear run" !calm & !core_reset & run ==>
begin
  run := false;
end;

rule "settle" !calm ==>
begin
  calm := true;
end;

-- -----------------------------------------------------------------------------
-- Ingress
-- -----------------------------------------------------------------------------

ruleset t : seq_t do
  rule "packet arrives" !ingress_reset & ingress = W_IDLE ==>
  var
    s : slot_t;
  begin
    s := t % SLOTS;
    if owned[s] then
      ingress := W_WRITE;
      write_slot := s;
      write_seq := t;
      write_word := 0;
    end;
  end;
end;

rule "payload word written" !ingress_reset & ingress = W_WRITE ==>
var
  s      : slot_t;
  target : slot_t;
begin
  s := write_slot;
  assert owned[s] & owners(s) = 1 "ingress writes a slot it does not own alone";
  assert holding[s] = EMPTY "ingress writes a slot the playout holds";
  target := s;
  if FAULT = FAULT_WRONG_ADDRESS then
    target := (s + 1) % SLOTS;
  end;
  if write_word = WORDS - 1 then
    mem[target] := write_seq;
    ingress := W_TLAST;
    undefine write_word;
  else
    mem[target] := PARTIAL;
    write_word := write_word + 1;
  end;
end;

rule "packet ends early or runs long" !ingress_reset & (ingress = W_WRITE | ingress = W_TLAST) ==>
begin
  undefine mem[write_slot];
  ingress := W_IDLE;
  undefine write_slot;
  undefine write_seq;
  undefine write_word;
end;

rule "hand over" !ingress_reset & ingress = W_TLAST ==>
begin
  if FAULT != FAULT_OWN_AT_ACK then
    owned[write_slot] := false;
  end;
  hand_slot := write_slot;
  hand_seq := write_seq;
  req_toggle := !req_toggle;
  ingress := W_ACK;
  undefine write_slot;
  undefine write_seq;
end;

rule "ingress takes acknowledge" !ingress_reset & ack_toggle != ack_seen ==>
begin
  assert ingress = W_ACK "acknowledge without a handover";
  if FAULT = FAULT_OWN_AT_ACK then
    owned[hand_slot] := false;
  end;
  ack_seen := ack_toggle;
  ingress := W_IDLE;
  undefine hand_slot;
  undefine hand_seq;
end;

ruleset s : slot_t do
  rule "ingress takes return" !ingress_reset & return_pending(s) ==>
  begin
    assert !owned[s] "return of a slot the ingress owns";
    ret_seen[s] := ret_toggle[s];
    owned[s] := true;
    undefine mem[s];
  end;
end;

-- -----------------------------------------------------------------------------
-- Playout
-- -----------------------------------------------------------------------------

rule "playout takes handover"
  !playout_reset & req_toggle != req_seen
  & !(FAULT = FAULT_STOP_IGNORES & playout = STOPPED)
==>
var
  s : slot_t;
begin
  s := hand_slot;
  assert holding[s] = EMPTY "handover of a slot the playout holds";
  req_seen := req_toggle;
  ack_toggle := !ack_toggle;

  if playout = STOPPED then
    ret_toggle[s] := !ret_toggle[s];
  elsif playout = WAITING & !started then
    holding[s] := HELD;
    accepted[s] := hand_seq;
    cur := hand_seq;
    started := true;
  elsif hand_seq = sequence_for(s) then
    holding[s] := HELD;
    accepted[s] := hand_seq;
  else
    ret_toggle[s] := !ret_toggle[s];
  end;
end;

rule "playout sees run cleared" !playout_reset & !run & playout != STOPPED ==>
begin
  return_held(FAULT = FAULT_STOP_KEEPS);
  if FAULT = FAULT_ACK_ON_STOP then
    ack_toggle := !ack_toggle;
  end;
  playout := STOPPED;
  leave_playing();
end;

rule "playout sees run set" !playout_reset & run & playout = STOPPED ==>
begin
  playout := WAITING;
end;

rule "delay elapsed" !playout_reset & playout = WAITING & started ==>
var
  s : slot_t;
begin
  s := cur % SLOTS;
  assert holding[s] = HELD "first slot not held at start";
  holding[s] := READING;
  playout := PLAYING;
  phase := READ;
  read_word := 0;
  losses := 0;
end;

rule "slot word read" !playout_reset & playout = PLAYING & phase = READ ==>
var
  s : slot_t;
begin
  s := cur % SLOTS;
  assert holding[s] = READING "read of a slot not being played";
  assert owners(s) = 1 "read of a slot that the ingress can write";
  assert !isundefined(mem[s]) & mem[s] = accepted[s] "played data differs from the accepted packet";
  if FAULT = FAULT_EARLY_RETURN & read_word = 0 then
    ret_toggle[s] := !ret_toggle[s];
  end;
  if read_word = WORDS - 1 then
    if FAULT = FAULT_EARLY_RETURN then
      holding[s] := EMPTY;
      undefine accepted[s];
    else
      give_back(s);
    end;
    phase := DONE;
    undefine read_word;
  else
    read_word := read_word + 1;
  end;
end;

rule "concealment done" !playout_reset & playout = PLAYING & phase = CONCEAL ==>
begin
  phase := DONE;
end;

rule "next sequence decided" !playout_reset & playout = PLAYING & phase = DONE ==>
var
  s : slot_t;
begin
  cur := (cur + 1) % SEQS;
  s := cur % SLOTS;
  if FAULT = FAULT_SKIP_GAP & holding[s] != HELD & holding[(cur + 1) % SLOTS] = HELD then
    s := (cur + 1) % SLOTS;
  end;
  if holding[s] = HELD then
    assert accepted[s] = cur "slot played out of sequence order";
    holding[s] := READING;
    phase := READ;
    read_word := 0;
    losses := 0;
  elsif losses = LOSS_LIMIT - 1 then
    if FAULT != FAULT_RESTART_KEEPS then
      return_held(false);
    end;
    playout := WAITING;
    leave_playing();
  else
    if FAULT = FAULT_LOST_RETURNED then
      ret_toggle[s] := !ret_toggle[s];
    end;
    losses := losses + 1;
    phase := CONCEAL;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one owner per slot"
  forall s : slot_t do owners(s) = 1 end;

invariant "a handover carries its slot"
  req_toggle != req_seen -> !isundefined(hand_slot);

invariant "only the current slot is read"
  forall s : slot_t do
    holding[s] = READING -> (playout = PLAYING & phase = READ & s = cur % SLOTS)
  end;

invariant "held slots wait within the window ahead"
  forall s : slot_t do
    holding[s] = HELD ->
      (started | playout = PLAYING)
      & accepted[s] % SLOTS = s
      & (accepted[s] + SEQS - cur) % SEQS <= SLOTS
      & (accepted[s] = cur -> playout = WAITING)
  end;

invariant "nothing held while stopped"
  playout = STOPPED -> forall s : slot_t do holding[s] = EMPTY end;

-- the link drains to the ingress and the held slots without a reset
liveness "link drains"
  calm & link_quiet()
  & forall s : slot_t do owned[s] | holding[s] != EMPTY end;

-- every slot comes back to the ingress without a reset or a run write
liveness "every slot returns"
  calm & link_quiet() & forall s : slot_t do owned[s] end;

-- with the run bit set and no reset, the stream always starts again
liveness "stream restarts"
  (playout = PLAYING & phase = READ) | (calm & !run);

-- -----------------------------------------------------------------------------
-- Coverage
-- -----------------------------------------------------------------------------

cover "return overtakes the acknowledge"
  ingress = W_ACK & owned[hand_slot];

cover "late packet for the slot being concealed"
  playout = PLAYING & phase = CONCEAL & req_toggle != req_seen
  & hand_slot = cur % SLOTS & hand_seq = cur;

cover "packet accepted a full window ahead"
  playout = PLAYING & phase = CONCEAL & holding[cur % SLOTS] = HELD;

cover "duplicate of a held packet handed over after its return"
  playout = PLAYING & phase = DONE & req_toggle != req_seen
  & hand_slot = cur % SLOTS & hand_seq = cur;

cover "restart while a slot is held"
  playout = PLAYING & phase = DONE & losses = LOSS_LIMIT - 1
  & exists s : slot_t do holding[s] = HELD & s != (cur + 1) % SLOTS end;

cover "both resets asserted together"
  core_reset & mac_reset;

cover "rst_mac_n alone with the run bit kept"
  mac_reset & !core_reset & run;

cover "handover in flight into the playout's reset"
  playout_reset & !ingress_reset & req_toggle != req_seen;

cover "reset due with a handover and a return in flight"
  !calm & !ingress_reset & !playout_reset & req_toggle != req_seen
  & exists s : slot_t do return_pending(s) end;

cover "stopped while a slot is read"
  playout = PLAYING & phase = READ & !run;
