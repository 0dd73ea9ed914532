-- -----------------------------------------------------------------------------
-- playout_pipe.m  Playout decision pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- The rule "clk_core edge" is one cycle of difrx_playout and of the reorder
-- buffer's read control, with the cycle's free inputs as ruleset parameters.
-- The ingress is kept at message level, as in slot_link.m.

const
  SLOTS      : 2;
  SEQS       : 4;           -- sequence numbers kept modulo twice SLOTS
  WORDS      : 2;           -- words per slot, 256 in the design
  LOST_LIMIT : SLOTS;       -- lost_run value that restarts, 16 in the design
  STAGES     : 5;           -- packet_stage[4:0]

  -- Seeded faults for the negative runs of run_models.sh, 0 is the design
  FAULT : 0;
  FAULT_NO_DECISION_STALL : 1;   -- decide_now ignores packet_busy
  FAULT_READ_AFTER_STOP   : 2;   -- read_pending survives stop_now
  FAULT_NO_STOP_REJECT    : 3;   -- packet_stopped ignores run_core
  FAULT_STOP_CYCLE_READ   : 4;   -- rd_en is not gated by stop_now

type
  slot_t  : 0..SLOTS-1;
  seq_t   : 0..SEQS-1;
  word_t  : 0..WORDS;
  stage_t : 0..STAGES;      -- 0 empty, k for packet_stage[k-1]
  rob_t   : 0..4;           -- 0 empty, then access, capture, pair, rd_valid
  lost_t  : 0..LOST_LIMIT;
  owner_t : 0..4;

  ingress_t : enum { W_IDLE, W_WRITE, W_TLAST, W_ACK };
  play_t    : enum { STOPPED, WAITING, PLAYING };
  source_t  : enum { SOURCE_NONE, SOURCE_READ, SOURCE_PREDICT };

var
  -- ---------------------------------------------------------------------------
  -- Environment
  -- ---------------------------------------------------------------------------
  run  : boolean;
  calm : boolean;           -- no further reset or run write
  mem  : array [slot_t] of seq_t;

  -- ---------------------------------------------------------------------------
  -- Ingress on clk_mac
  -- ---------------------------------------------------------------------------
  ingress_reset : boolean;
  owned         : array [slot_t] of boolean;
  ingress       : ingress_t;
  write_slot    : slot_t;
  write_seq     : seq_t;
  req_toggle    : boolean;
  hand_slot     : slot_t;
  hand_seq      : seq_t;
  ack_seen      : boolean;
  ret_seen      : array [slot_t] of boolean;

  -- ---------------------------------------------------------------------------
  -- Playout on clk_core
  -- ---------------------------------------------------------------------------
  playout_reset : boolean;
  run_core      : boolean;
  link_sync     : boolean;
  play_state    : play_t;
  first_seen    : boolean;
  current_seq   : seq_t;
  lost_run      : lost_t;
  held          : array [slot_t] of boolean;
  accepted      : array [slot_t] of seq_t;
  ack_toggle    : boolean;
  ret_toggle    : array [slot_t] of boolean;
  ret_fresh     : array [slot_t] of boolean;   -- flipped at the last edge

  packet_stage  : stage_t;
  packet_slot   : slot_t;
  packet_time   : seq_t;    -- the timestamp, as the sender's sequence
  packet_seq    : seq_t;

  source        : source_t;
  issue_left    : word_t;
  read_count    : word_t;
  read_pending  : boolean;
  rd_en         : boolean;
  rd_slot       : slot_t;
  sample_valid  : boolean;

  rob_stage     : rob_t;
  rob_slot      : slot_t;
  rob_data      : seq_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function handover_pending(s : slot_t) : boolean;
begin
  return req_toggle != ack_toggle & hand_slot = s;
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
  if held[s] then count := count + 1; end;
  if return_pending(s) then count := count + 1; end;
  return count;
end;

function link_quiet() : boolean;
begin
  return ingress = W_IDLE & req_toggle = ack_toggle & ack_toggle = ack_seen
       & forall s : slot_t do !return_pending(s) end;
end;

function seq_of_slot(s : slot_t) : seq_t;
var
  ahead : slot_t;
begin
  ahead := (s + 2 * SLOTS - 1 - current_seq % SLOTS) % SLOTS;
  return (current_seq + 1 + ahead) % SEQS;
end;

procedure clear_ingress();
begin
  ingress_reset := true;
  for s : slot_t do
    owned[s] := true;
    ret_seen[s] := false;
    undefine mem[s];
  end;
  ingress := W_IDLE;
  undefine write_slot;
  undefine write_seq;
  req_toggle := false;
  undefine hand_slot;
  undefine hand_seq;
  ack_seen := false;
end;

procedure clear_playout();
begin
  playout_reset := true;
  run_core := false;
  link_sync := false;
  play_state := STOPPED;
  first_seen := false;
  undefine current_seq;
  lost_run := 0;
  for s : slot_t do
    held[s] := false;
    undefine accepted[s];
    ret_toggle[s] := false;
    ret_fresh[s] := false;
  end;
  ack_toggle := false;
  packet_stage := 0;
  undefine packet_slot;
  undefine packet_time;
  undefine packet_seq;
  source := SOURCE_NONE;
  issue_left := 0;
  read_count := 0;
  read_pending := false;
  rd_en := false;
  rd_slot := 0;
  sample_valid := false;
  rob_stage := 0;
  undefine rob_slot;
  undefine rob_data;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "power-up"
begin
  run := false;
  calm := false;
  clear_ingress();
  clear_playout();
end;

-- -----------------------------------------------------------------------------
-- Resets and run bit
-- -----------------------------------------------------------------------------

ruleset core : boolean do
  rule "link reset pulse" !calm ==>
  begin
    if core then
      run := false;
    end;
    clear_ingress();
    clear_playout();
  end;
end;

rule "ingress leaves reset" ingress_reset ==>
begin
  ingress_reset := false;
end;

rule "playout leaves reset" playout_reset ==>
begin
  playout_reset := false;
end;

rule "write run" !calm ==>
begin
  run := !run;
end;

rule "settle" !calm ==>
begin
  calm := true;
end;

-- -----------------------------------------------------------------------------
-- Ingress
-- -----------------------------------------------------------------------------

ruleset t : seq_t do
  rule "packet arrives" !ingress_reset & ingress = W_IDLE & owned[t % SLOTS] ==>
  begin
    ingress := W_WRITE;
    write_slot := t % SLOTS;
    write_seq := t;
  end;
end;

rule "payload written" !ingress_reset & ingress = W_WRITE ==>
var
  s : slot_t;
begin
  s := write_slot;
  assert owned[s] & owners(s) = 1 "ingress writes a slot it does not own alone";
  mem[s] := write_seq;
  ingress := W_TLAST;
end;

rule "packet ends early or runs long" !ingress_reset & ingress = W_TLAST ==>
begin
  undefine mem[write_slot];
  ingress := W_IDLE;
  undefine write_slot;
  undefine write_seq;
end;

rule "hand over" !ingress_reset & ingress = W_TLAST ==>
begin
  owned[write_slot] := false;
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
  ack_seen := ack_toggle;
  ingress := W_IDLE;
  undefine hand_slot;
  undefine hand_seq;
end;

-- The return synchronizer and return_seen take at least two clk_mac edges
-- (16 ns), so the ingress cannot own a slot before the clk_core edge that
-- follows the one that flipped its toggle.
ruleset s : slot_t do
  rule "ingress takes return" !ingress_reset & return_pending(s) & !ret_fresh[s] ==>
  begin
    assert !owned[s] "return of a slot the ingress owns";
    ret_seen[s] := ret_toggle[s];
    owned[s] := true;
    undefine mem[s];
  end;
end;

-- -----------------------------------------------------------------------------
-- Playout, one clk_core cycle
-- -----------------------------------------------------------------------------

ruleset sample : boolean; hold : boolean; wait_done : boolean;
        room : boolean; ready : boolean do
rule "clk_core edge"
  !playout_reset
  -- inputs that cannot matter in this cycle are held low, one rule per outcome
  & (sample -> link_sync != req_toggle)
  & (hold -> link_sync != ack_toggle & packet_stage = 0)
  & (wait_done -> play_state = WAITING & first_seen)
  & (room -> play_state = PLAYING)
  & (ready -> play_state = PLAYING & source != SOURCE_NONE)
==>
var
  pending       : boolean;
  busy          : boolean;
  packet_start  : boolean;
  stop_now      : boolean;
  wake_now      : boolean;
  start_now     : boolean;
  decide_now    : boolean;
  next_seq      : seq_t;
  next_slot     : slot_t;
  play_now      : boolean;
  lose_now      : boolean;
  restart_now   : boolean;
  conceal_now   : boolean;
  packet_decide : boolean;
  stopped       : boolean;
  packet_first  : boolean;
  accept        : boolean;
  reject        : boolean;
  first_accept  : boolean;
  rd_valid      : boolean;
  take_sample   : boolean;
  last_word     : boolean;
  issue_taken   : boolean;
  issue_real    : boolean;
  read_request  : boolean;
  read_slot     : slot_t;
  return_mask   : array [slot_t] of boolean;
  s             : slot_t;
begin
  -- decisions
  pending      := link_sync != ack_toggle;
  busy         := packet_stage != 0;
  packet_start := pending & !busy & !hold;

  stop_now    := play_state != STOPPED & !run_core;
  wake_now    := play_state = STOPPED & run_core;
  start_now   := play_state = WAITING & run_core & first_seen & wait_done;
  decide_now  := play_state = PLAYING & run_core & source = SOURCE_NONE & room
               & (!busy | FAULT = FAULT_NO_DECISION_STALL);
  if isundefined(current_seq) then
    undefine next_seq;
    undefine next_slot;
    play_now := false;
    lose_now := false;
  else
    next_seq  := (current_seq + 1) % SEQS;
    next_slot := next_seq % SLOTS;
    play_now  := decide_now & held[next_slot];
    lose_now  := decide_now & !held[next_slot];
  end;
  restart_now := lose_now & lost_run = LOST_LIMIT;
  conceal_now := lose_now & lost_run != LOST_LIMIT;

  packet_decide := packet_stage = STAGES;
  stopped       := play_state = STOPPED | (!run_core & FAULT != FAULT_NO_STOP_REJECT);
  packet_first  := !first_seen;
  accept        := packet_decide & !stopped
                 & (packet_first | packet_time = packet_seq);
  reject        := packet_decide & !accept;
  first_accept  := accept & packet_first;

  rd_valid    := rob_stage = 4;
  take_sample := rd_valid & read_pending;
  last_word   := take_sample & read_count = WORDS;
  issue_taken := play_state = PLAYING & run_core & room & ready
               & ((source = SOURCE_READ & sample_valid) | source = SOURCE_PREDICT);
  issue_real  := source = SOURCE_READ;
  read_request := source = SOURCE_READ & read_count != WORDS & !read_pending
                & (!sample_valid | issue_taken);
  if read_request then
    read_slot := current_seq % SLOTS;
  end;

  for k : slot_t do
    return_mask[k] := (stop_now | restart_now) & held[k];
  end;
  if reject then
    return_mask[packet_slot] := true;
  end;
  if last_word then
    return_mask[current_seq % SLOTS] := true;
  end;

  -- checks on this cycle's decisions
  if packet_decide then
    assert !held[packet_slot] "handover of a slot the playout holds";
    assert first_seen -> !isundefined(packet_seq) "packet sequence taken before the first packet";
  end;
  if play_now then
    assert accepted[next_slot] = next_seq "slot played out of sequence order";
  end;
  if start_now then
    s := current_seq % SLOTS;
    assert held[s] & accepted[s] = current_seq "first slot not held at start";
  end;

  -- sample register
  if stop_now then
    sample_valid := false;
  elsif take_sample then
    assert !isundefined(current_seq) & held[current_seq % SLOTS]
      & rob_slot = current_seq % SLOTS
      & !isundefined(rob_data) & rob_data = accepted[current_seq % SLOTS]
      "sample taken from a slot other than the accepted packet";
    sample_valid := true;
  elsif issue_taken & issue_real then
    sample_valid := false;
  end;

  -- reorder buffer read control and macro access
  if rd_en then
    assert rob_stage = 0 | rob_stage = 4 "two reads in the reorder buffer";
    assert !owned[rd_slot] "macro read of a slot that the ingress owns";
    if read_pending then
      assert held[rd_slot] & owners(rd_slot) = 1 "read of a slot that the ingress can write";
      assert !isundefined(mem[rd_slot]) & mem[rd_slot] = accepted[rd_slot]
        "played data differs from the accepted packet";
    end;
    rob_slot := rd_slot;
    if isundefined(mem[rd_slot]) then
      undefine rob_data;
    else
      rob_data := mem[rd_slot];
    end;
    rob_stage := 1;
  elsif rob_stage = 4 then
    rob_stage := 0;
    undefine rob_slot;
    undefine rob_data;
  elsif rob_stage != 0 then
    rob_stage := rob_stage + 1;
  end;

  -- synchronizer and run bit
  run_core := run;
  if sample then
    link_sync := req_toggle;
  end;

  -- packet sequence, taken before this edge changes the current one
  if packet_stage = 1 then
    if isundefined(current_seq) then
      undefine packet_seq;
    else
      packet_seq := seq_of_slot(packet_slot);
    end;
  end;

  -- play state
  if stop_now then
    play_state := STOPPED;
  elsif wake_now | restart_now then
    play_state := WAITING;
  elsif start_now then
    play_state := PLAYING;
  end;

  if stop_now | restart_now then
    first_seen := false;
  elsif first_accept then
    first_seen := true;
  end;

  -- sequence being played and the run of lost ones
  if first_accept then
    current_seq := packet_time;
  elsif start_now | restart_now then
    lost_run := 0;
  elsif play_now then
    current_seq := next_seq;
    lost_run := 0;
  elsif conceal_now then
    current_seq := next_seq;
    lost_run := lost_run + 1;
  end;
  if stop_now | restart_now then
    undefine current_seq;
  end;

  -- acknowledge, returns and slot table
  if packet_decide then
    ack_toggle := !ack_toggle;
  end;
  for k : slot_t do
    ret_fresh[k] := return_mask[k];
    if return_mask[k] then
      ret_toggle[k] := !ret_toggle[k];
      held[k] := false;
      undefine accepted[k];
    end;
  end;
  if accept then
    held[packet_slot] := true;
    accepted[packet_slot] := packet_time;
  end;

  -- sample source
  if stop_now | restart_now then
    source := SOURCE_NONE;
  elsif start_now | play_now then
    source := SOURCE_READ;
    issue_left := WORDS;
  elsif conceal_now then
    source := SOURCE_PREDICT;
    issue_left := WORDS;
  elsif issue_taken then
    issue_left := issue_left - 1;
    if issue_left = 0 then
      source := SOURCE_NONE;
    end;
  end;

  -- No read is issued in the cycle that stops. rd_slot is not loaded in that
  -- cycle and still names an earlier slot, which the ingress may own by now.
  rd_en := read_request & (!stop_now | FAULT = FAULT_STOP_CYCLE_READ);
  if stop_now & FAULT != FAULT_READ_AFTER_STOP then
    read_pending := false;
  elsif start_now | play_now then
    read_count := 0;
  elsif read_request then
    read_count := read_count + 1;
    read_pending := true;
    rd_slot := read_slot;
  elsif rd_valid then
    read_pending := false;
  end;

  -- pipeline advance, after the decision has used its stage
  if packet_start then
    assert !isundefined(hand_slot) "handover captured without its slot";
    packet_slot := hand_slot;
    packet_time := hand_seq;
    packet_stage := 1;
  elsif packet_stage = STAGES then
    packet_stage := 0;
    undefine packet_slot;
    undefine packet_time;
    undefine packet_seq;
  elsif packet_stage != 0 then
    packet_stage := packet_stage + 1;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one owner per slot"
  forall s : slot_t do owners(s) = 1 end;

invariant "held slots wait within the window ahead"
  forall s : slot_t do
    held[s] ->
      first_seen
      & accepted[s] % SLOTS = s
      & (accepted[s] + SEQS - current_seq) % SEQS <= SLOTS
  end;

invariant "nothing held while stopped"
  play_state = STOPPED -> forall s : slot_t do !held[s] end;

invariant "slot being read is held"
  (play_state = PLAYING & source = SOURCE_READ & (read_count != WORDS | read_pending))
  -> held[current_seq % SLOTS];

liveness "every slot returns"
  calm & link_quiet() & packet_stage = 0 & forall s : slot_t do owned[s] end;

liveness "stream restarts"
  (play_state = PLAYING & source = SOURCE_READ) | (calm & !run);

-- -----------------------------------------------------------------------------
-- Coverage
-- -----------------------------------------------------------------------------

cover "decision held back by a packet in flight"
  play_state = PLAYING & run_core & source = SOURCE_NONE & packet_stage != 0;

cover "packet for the next sequence decided while playing"
  play_state = PLAYING & packet_stage = STAGES & !isundefined(current_seq)
  & packet_slot = (current_seq + 1) % SLOTS & packet_time = packet_seq;

cover "run cleared with a packet in flight"
  !run_core & play_state != STOPPED & packet_stage != 0;

cover "restart with a slot held"
  play_state = PLAYING & source = SOURCE_NONE & lost_run = LOST_LIMIT
  & exists s : slot_t do held[s] end;

cover "stop in a cycle that would issue a read"
  !run_core & play_state = PLAYING & source = SOURCE_READ & read_count != WORDS
  & !read_pending & !sample_valid;

cover "last word in the cycle that stops"
  !run_core & play_state = PLAYING & rob_stage = 4 & read_pending
  & read_count = WORDS;

cover "first packet accepted while run was cleared and set again"
  play_state = WAITING & !first_seen & packet_stage = STAGES & run_core
  & isundefined(current_seq) & !isundefined(packet_seq);
