const
  -- FIXES UNDER TEST
  FIX_R1 : true;              -- stale marking per series and side, any level
  FIX_C3 : true;              -- issue holds a cycle for a waiting remaining-quantity write
  FIX_C4 : true;              -- SHIFTING refusal
  FIX_C5 : true;              -- walker commits mark candidates stale
  FIX_LAND : true;            -- a write that has waited LAND_FORCE cycles is forced
  FIX_RX : true;              -- no word held for a stale or shifting grant-stage candidate; a held word marks
                              -- the candidate one stage behind stale

  -- ENVIRONMENT
  ENTRIES : false;            -- slot B is entered again after a cancel
  ASK_LOAD : false;           -- updates on s1 ask that only load the ask queues
  REPORT_STALLS : true;       -- the fill port may hold fill_ready low
  FILL_STALL_MAX : 1;         -- for at most this many cycles in a row
  UPDATES : 2;                -- leg words offered after reset
  STRATEGY_WORDS : true;      -- the gateway may cancel slot B

  -- SIZES
  PAIRS : 4;                  -- 0 s0 ask, 1 s1 bid, 2 s1 ask, 3 s0 bid
  LEVELS : 2;
  LANES : 2;
  QUEUE_DEPTH : 2;            -- 4 in the design
  REPORT_DEPTH : 2;           -- 4 in the design
  SPINNERS : 1;               -- strategies on pair 0 that never match
  WALK_STEPS : 2;
  LAND_FORCE : 4;             -- cycles a queue head waits before it is forced
  STALL_BOUND : 7;            -- a queue head waits fewer cycles than this
  STEP_BOUND : 9;             -- cycles of one walk step, report stalls excluded
  HOLD_BOUND : 28;            -- cycles leg_rx may hold its head word
  GRANT_HOLD_BOUND : 10;      -- cycles in a row it may hold it for the grant stage alone
  FIRST : 4;                  -- issue and descriptor read
  LOOKUP : 5;
  READ : 7;
  DATA : 8;
  GRANT : 12;

type
  pair_t : 0..PAIRS-1;
  level_t : 0..LEVELS-1;
  lane_t : 0..LANES-1;
  side_t : 0..1;              -- 0 bid, 1 ask
  leg_t : 0..1;
  stage_t : FIRST..GRANT;
  kind_t : enum { NONE, SLOT_A, SLOT_B, SPINNER, WALKER_READ };

  candidate_t : record
    kind : kind_t;
    stale : boolean;
    displaced : boolean;
    reserved : boolean;
    empty : boolean;
    dirty : boolean;          -- ghost: its pair or slot written since lookup or descriptor read
    level : array [leg_t] of level_t;
  end;

  write_t : record
    pair : pair_t;
    level : level_t;
    walker : boolean;
  end;

  leg_word_t : record
    pair : pair_t;
    level : level_t;
    last : boolean;
  end;

  walk_phase_t : enum { COMMIT, REMAIN, DECIDE, MOVING, LANDING };
  walk_t : record
    kind : kind_t;
    phase : walk_phase_t;
    leg : leg_t;              -- next leg to write, or leg being moved
    step : 1..WALK_STEPS;
    timer : 0..STEP_BOUND;
  end;

  strat_op_t : enum { NO_WORD, CANCEL_B, ENTER_B };

  -- leg words offered at the north port; only pair 0 gets multi-level changes
  arrival_t : enum { NO_LEG_WORD, P0_L0_LAST, P0_L0_MORE, P0_L1_LAST, P0_L1_MORE, P1_LAST, P2_LAST };

var
  -- TABLES
  valid : array [kind_t] of boolean;
  pending : array [kind_t] of boolean;
  busy : array [kind_t] of boolean;
  reserve : array [kind_t] of boolean;
  spinners_pending : 0..SPINNERS;
  spinners_out : 0..SPINNERS;
  non_empty : array [pair_t] of array [level_t] of boolean;
  lock : array [pair_t] of boolean;
  shift : array [pair_t] of boolean;
  mid_change : array [pair_t] of boolean;   -- ghost: north change not complete

  -- UPDATE PATH
  leg_rx : array [0..1] of leg_word_t;
  leg_rx_count : 0..2;
  leg_rx_hold : 0..HOLD_BOUND;              -- ghost
  grant_hold : 0..GRANT_HOLD_BOUND;         -- ghost
  offered : 0..UPDATES;                     -- leg words taken so far, saturating
  scan_row : array [1..2] of 0..2;          -- series scanned, 2 = none

  -- WRITE PATH
  lane_register : write_t;
  lane_register_full : boolean;
  queue : array [lane_t] of array [side_t] of array [0..QUEUE_DEPTH-1] of write_t;
  queue_count : array [lane_t] of array [side_t] of 0..QUEUE_DEPTH;
  queue_stall : array [lane_t] of array [side_t] of 0..STALL_BOUND;

  -- CANDIDATE PIPELINE
  stage : array [stage_t] of candidate_t;

  -- WALKER
  walker : array [0..1] of walk_t;
  walker_count : 0..2;
  remaining_buffer : boolean;

  -- STRATEGY AND REPORT PORTS
  strat_rx : strat_op_t;
  cancel_wait : boolean;
  report_count : 0..REPORT_DEPTH;
  fill_stall : 0..FILL_STALL_MAX;


-- STRATEGIES
-- Slot A buys s0 ask on lane 0 and sells s1 bid on lane 1; slot B and the spinners buy s0 ask.
function leg_pair(k : kind_t; leg : leg_t) : pair_t;
begin
  if leg = 0 then return 0; else return 1; end;
end;

function legs(k : kind_t) : 1..2;
begin
  if k = SLOT_A then return 2; else return 1; end;
end;

function uses(k : kind_t; p : pair_t) : boolean;
begin
  return p = 0 | (k = SLOT_A & p = 1);
end;

function series_of(p : pair_t) : 0..1;
begin
  if p = 0 | p = 3 then return 0; else return 1; end;
end;

function side_of(p : pair_t) : side_t;
begin
  if p = 0 | p = 2 then return 1; else return 0; end;
end;

function is_strategy(k : kind_t) : boolean;
begin
  return k = SLOT_A | k = SLOT_B | k = SPINNER;
end;

function any_queue_full() : boolean;
begin
  return exists lane : lane_t do exists side : side_t do queue_count[lane][side] = QUEUE_DEPTH end end;
end;

function walker_writes_pending() : boolean;
begin
  return (lane_register_full & lane_register.walker)
       | exists lane : lane_t do exists side : side_t do exists i : 0..QUEUE_DEPTH-1 do
           i < queue_count[lane][side] & queue[lane][side][i].walker
         end end end;
end;

-- The grant-stage candidate's stale and shift state as registered at the start of the cycle
function held_by_grant(grant_open : boolean) : boolean;
begin
  return leg_rx_count > 0 & is_strategy(stage[GRANT].kind) & uses(stage[GRANT].kind, leg_rx[0].pair)
         & (grant_open | !FIX_RX);
end;

function leg_rx_held(grant_open : boolean) : boolean;
begin
  return lock[leg_rx[0].pair] | held_by_grant(grant_open);
end;

function eligible(k : kind_t) : boolean;
begin
  if k = SPINNER then return spinners_pending > 0; end;
  return (k = SLOT_A | k = SLOT_B) & valid[k] & pending[k] & !busy[k];
end;

procedure clear_stage(s : stage_t);
begin
  undefine stage[s];
  stage[s].kind := NONE;
end;

-- STALE MARKING AND GHOSTS
procedure mark_pair_write(p : pair_t; l : level_t; by_walker : boolean);
var k : kind_t;
begin
  for s : stage_t do
    k := stage[s].kind;
    if is_strategy(k) & s >= LOOKUP then
      if uses(k, p) then
        stage[s].dirty := true;
        if by_walker then
          if FIX_C5 then stage[s].stale := true; end;
        elsif FIX_R1 then
          stage[s].stale := true;
        elsif !stage[s].empty & stage[s].level[(p = 0 ? 0 : 1)] = l then
          stage[s].stale := true;
        end;
      end;
    end;
  end;
end;

procedure mark_slot_write(k : kind_t);
begin
  for s : stage_t do
    if stage[s].kind = k then
      stage[s].dirty := true;
      stage[s].stale := true;
    end;
  end;
end;

procedure put_on_bus(p : pair_t; l : level_t; by_walker : boolean);
begin
  assert !lane_register_full "two writes on the bus in one cycle";
  lane_register.pair := p;
  lane_register.level := l;
  lane_register.walker := by_walker;
  lane_register_full := true;
  mark_pair_write(p, l, by_walker);
end;

-- CLOCK
ruleset arrive : arrival_t; strat_in : strat_op_t; fill_ready : boolean; pick : kind_t; decide : boolean do
rule "clock"
  (strat_in != ENTER_B | ENTRIES)
  & (strat_in = NO_WORD | STRATEGY_WORDS)
  & (arrive = NO_LEG_WORD | offered < UPDATES)
  & (arrive != P2_LAST | ASK_LOAD)
  & (fill_ready | (REPORT_STALLS & fill_stall < FILL_STALL_MAX))
  & (eligible(pick) | (pick = NONE & !exists q : kind_t do eligible(q) end))
  & ((walker_count > 0 & walker[0].phase = DECIDE) | decide)
==>
var
  next : array [stage_t] of candidate_t;
  c : candidate_t;
  k : kind_t;
  refused : boolean;
  bus_taken : boolean;
  issue_read : boolean;
  lookup_level : 0..LEVELS;
  p : pair_t;
  lane : lane_t;
  side : side_t;
  read_side : array [lane_t] of array [side_t] of boolean;
  read_reserved : array [lane_t] of array [side_t] of boolean;
  arriving : write_t;
  arriving_valid : boolean;
  write_head : boolean;
  rx_waits_for_grant : boolean;
  grant_open : boolean;       -- grant-stage candidate neither stale nor shifting
  w : walk_t;
  row : 0..2;
begin
  bus_taken := false;
  arriving_valid := lane_register_full;
  if arriving_valid then arriving := lane_register; end;
  lane_register_full := false;
  undefine lane_register;

  -- GRANT STAGE (cycle 12)
  c := stage[GRANT];
  k := c.kind;
  grant_open := is_strategy(k) & !c.stale & !(FIX_C4 & exists q : pair_t do uses(k, q) & shift[q] end);
  if is_strategy(k) then
    refused := true;
    if c.displaced then
      reserve[k] := true;
    elsif c.stale then
    elsif FIX_C4 & exists q : pair_t do uses(k, q) & shift[q] end then
    elsif exists q : pair_t do uses(k, q) & lock[q] end then
    elsif walker_count = 2 then
    elsif report_count = REPORT_DEPTH then
    else
      refused := false;
    end;

    if k = SPINNER then
      -- a spinner that is not refused fails its limit and leaves the loop
      spinners_out := spinners_out - 1;
      if refused then spinners_pending := spinners_pending + 1; end;
    elsif refused then
      pending[k] := valid[k];
    elsif !c.empty then
      assert valid[k] "grant of a removed slot";
      assert !busy[k] "grant of a busy slot";
      assert !c.dirty "granted on data older than the newest write of its legs";
      assert !(exists q : pair_t do uses(k, q) & mid_change[q] end) "granted inside a multi-level change";
      for q : pair_t do
        if uses(k, q) then lock[q] := true; end;
      end;
      busy[k] := true;
      undefine w;
      w.kind := k;
      w.phase := COMMIT;
      w.leg := 0;
      w.step := 1;
      w.timer := 0;
      walker[walker_count] := w;
      walker_count := walker_count + 1;
    end;
  end;

  -- WALKER HEAD
  if walker_count > 0 then
    w := walker[0];
    if w.phase != LANDING & !(w.phase = REMAIN & report_count = REPORT_DEPTH) then
      assert w.timer < STEP_BOUND "walk step exceeds its bound";
      w.timer := w.timer + 1;
    end;
    switch w.phase
    case COMMIT:
      if !any_queue_full() then
        p := leg_pair(w.kind, w.leg);
        assert lock[p] "commit to an unlocked pair";
        put_on_bus(p, 0, true);
        bus_taken := true;
        if w.leg + 1 = legs(w.kind) then
          w.phase := REMAIN;
        else
          w.leg := w.leg + 1;
        end;
      end;
    case REMAIN:
      if !remaining_buffer & report_count < REPORT_DEPTH then
        assert valid[w.kind] | w.kind = SLOT_B & cancel_wait "fill report after the cancel answer";
        remaining_buffer := true;
        mark_slot_write(w.kind);
        report_count := report_count + 1;
        w.phase := DECIDE;
      end;
    case DECIDE:
      if decide | w.step = WALK_STEPS then
        w.phase := LANDING;
      else
        w.phase := MOVING;
        w.leg := 0;
      end;
    case MOVING:
    case LANDING:
    end;
    walker[0] := w;
  end;

  -- DECODE (cycle 1)
  rx_waits_for_grant := leg_rx_count > 0 & !lock[leg_rx[0].pair] & held_by_grant(grant_open);
  if FIX_RX & rx_waits_for_grant then
    -- the held word marks the candidate one stage behind, as its decode would one cycle later
    if is_strategy(stage[GRANT-1].kind) & uses(stage[GRANT-1].kind, leg_rx[0].pair) then
      stage[GRANT-1].stale := true;
    end;
  end;
  if leg_rx_count > 0 & !bus_taken then
    if !leg_rx_held(grant_open) then
      p := leg_rx[0].pair;
      put_on_bus(p, leg_rx[0].level, false);
      non_empty[p][leg_rx[0].level] := true;
      if FIX_C4 then shift[p] := !leg_rx[0].last; end;
      mid_change[p] := !leg_rx[0].last;
      row := series_of(p);
      leg_rx[0] := leg_rx[1];
      undefine leg_rx[1];
      leg_rx_count := leg_rx_count - 1;
      leg_rx_hold := 0;
    else
      row := 2;
    end;
  else
    row := 2;
  end;
  if rx_waits_for_grant & row = 2 then
    assert grant_hold + 1 < GRANT_HOLD_BOUND "leg_rx held for the grant stage beyond its bound";
    grant_hold := grant_hold + 1;
  else
    grant_hold := 0;
  end;
  if leg_rx_count > 0 & row = 2 then
    assert leg_rx_hold + 1 < HOLD_BOUND "leg_rx held beyond its bound";
    leg_rx_hold := leg_rx_hold + 1;
  end;

  -- LANE READS (cycle 7) AND WRITE QUEUES
  for ln : lane_t do
    for sd : side_t do
      read_side[ln][sd] := false;
      read_reserved[ln][sd] := false;
    end;
  end;
  c := stage[READ];
  if is_strategy(c.kind) then
    for leg : leg_t do
      if leg < legs(c.kind) then
        side := side_of(leg_pair(c.kind, leg));
        read_side[leg][side] := true;
        read_reserved[leg][side] := c.reserved;
      end;
    end;
  elsif c.kind = WALKER_READ then
    read_side[0][1] := true;
    read_reserved[0][1] := true;
  end;

  for ln : lane_t do
    for sd : side_t do
      if queue_count[ln][sd] > 0 then
        if (queue_count[ln][sd] = QUEUE_DEPTH | (FIX_LAND & queue_stall[ln][sd] >= LAND_FORCE))
           & !read_reserved[ln][sd] then
          -- forced write, displacing this lane's read
          if read_side[ln][sd] then stage[READ].displaced := true; end;
          write_head := true;
        else
          write_head := !read_side[ln][sd];
        end;
        if write_head then
          for i : 1..QUEUE_DEPTH-1 do queue[ln][sd][i-1] := queue[ln][sd][i]; end;
          undefine queue[ln][sd][QUEUE_DEPTH-1];
          queue_count[ln][sd] := queue_count[ln][sd] - 1;
          queue_stall[ln][sd] := 0;
        else
          assert queue_stall[ln][sd] + 1 < STALL_BOUND "write queue held beyond its bound";
          queue_stall[ln][sd] := queue_stall[ln][sd] + 1;
        end;
      end;
      if arriving_valid then
        if side_of(arriving.pair) = sd then
          assert queue_count[ln][sd] < QUEUE_DEPTH "write queue overflow";
          queue[ln][sd][queue_count[ln][sd]] := arriving;
          queue_count[ln][sd] := queue_count[ln][sd] + 1;
        end;
      end;
    end;
  end;

  -- WALKER READ RETURNS (cycle 8)
  if stage[DATA].kind = WALKER_READ then
    assert walker_count > 0 & walker[0].phase = MOVING "walker read without a walk";
    walker[0].phase := COMMIT;
    walker[0].leg := 0;
    walker[0].step := walker[0].step + 1;
    walker[0].timer := 0;
    clear_stage(DATA);
  end;

  -- ADVANCE (cycles 4 to 11)
  for s : stage_t do
    if s > FIRST then next[s] := stage[s-1]; end;
  end;
  c := next[LOOKUP];
  if is_strategy(c.kind) then
    c.empty := false;
    for leg : leg_t do
      if leg < legs(c.kind) then
        lookup_level := LEVELS;
        for l : level_t do
          if lookup_level = LEVELS & non_empty[leg_pair(c.kind, leg)][l] then lookup_level := l; end;
        end;
        if lookup_level = LEVELS then c.empty := true; else c.level[leg] := lookup_level; end;
      end;
    end;
    if c.empty | FIX_R1 then undefine c.level; end;
    next[LOOKUP] := c;
  end;

  -- ISSUE (cycle 4)
  issue_read := false;
  undefine c;
  c.kind := NONE;
  if walker_count > 0 & walker[0].phase = MOVING & walker[0].leg = 0 then
    -- the walker's read takes the issue cycle
    c.kind := WALKER_READ;
    walker[0].leg := 1;
  elsif FIX_C3 & remaining_buffer & walker_count > 0 & walker[0].phase = REMAIN then
  elsif pick = SPINNER then
    if spinners_pending > 0 then
      spinners_pending := spinners_pending - 1;
      spinners_out := spinners_out + 1;
      c.kind := SPINNER;
    end;
  elsif pick != NONE then
    if valid[pick] & pending[pick] & !busy[pick] then
      pending[pick] := false;
      c.kind := pick;
      c.reserved := reserve[pick];
      reserve[pick] := false;
    end;
  end;
  if is_strategy(c.kind) then
    issue_read := true;
    c.stale := false;
    c.displaced := false;
    c.dirty := false;
    if c.kind = SPINNER then c.reserved := false; end;
  end;
  next[FIRST] := c;
  stage := next;

  -- REMAINING-QUANTITY BUFFER
  if remaining_buffer & !issue_read then remaining_buffer := false; end;

  -- SERIES MAP SCAN (cycles 2 and 3)
  if scan_row[2] != 2 then
    for q : kind_t do
      if (q = SLOT_A | (q = SLOT_B & scan_row[2] = 0)) & valid[q] then pending[q] := true; end;
    end;
    if scan_row[2] = 0 then
      spinners_pending := SPINNERS - spinners_out;
    end;
  end;
  scan_row[2] := scan_row[1];
  scan_row[1] := row;

  -- RELEASE
  if walker_count > 0 then
    if walker[0].phase = LANDING & !walker_writes_pending()
       & !(cancel_wait & walker[0].kind = SLOT_B & report_count = REPORT_DEPTH) then
      k := walker[0].kind;
      for q : pair_t do
        if uses(k, q) then lock[q] := false; end;
      end;
      busy[k] := false;
      walker[0] := walker[1];
      undefine walker[1];
      walker_count := walker_count - 1;
      if cancel_wait & k = SLOT_B then
        report_count := report_count + 1;
        valid[SLOT_B] := false;
        pending[SLOT_B] := false;
        cancel_wait := false;
        strat_rx := NO_WORD;
      end;
    end;
  end;

  -- STRATEGY WORDS (slot writes wait a cycle while the slot is at the grant stage)
  if strat_rx != NO_WORD & !cancel_wait & stage[GRANT].kind != SLOT_B then
    if strat_rx = CANCEL_B & busy[SLOT_B] then
      cancel_wait := true;
      mark_slot_write(SLOT_B);
    elsif report_count < REPORT_DEPTH then
      mark_slot_write(SLOT_B);
      report_count := report_count + 1;
      valid[SLOT_B] := strat_rx = ENTER_B;
      pending[SLOT_B] := strat_rx = ENTER_B;
      strat_rx := NO_WORD;
    end;
  end;
  if strat_rx = NO_WORD & strat_in != NO_WORD then
    if (strat_in = ENTER_B & !valid[SLOT_B] & !busy[SLOT_B]) | (strat_in = CANCEL_B & valid[SLOT_B]) then
      strat_rx := strat_in;
    end;
  end;

  -- PORTS
  if fill_ready & report_count > 0 then report_count := report_count - 1; end;
  if fill_ready then fill_stall := 0; else fill_stall := fill_stall + 1; end;
  if arrive != NO_LEG_WORD & leg_rx_count < 2 & !any_queue_full() then
    switch arrive
    case P1_LAST: leg_rx[leg_rx_count].pair := 1;
    case P2_LAST: leg_rx[leg_rx_count].pair := 2;
    else leg_rx[leg_rx_count].pair := 0;
    end;
    leg_rx[leg_rx_count].level := (arrive = P0_L1_LAST | arrive = P0_L1_MORE) ? 1 : 0;
    leg_rx[leg_rx_count].last := !(arrive = P0_L0_MORE | arrive = P0_L1_MORE);
    leg_rx_count := leg_rx_count + 1;
    if offered < UPDATES & UPDATES < 255 then offered := offered + 1; end;
  end;
end;
end;

-- START
startstate
begin
  for k : kind_t do
    valid[k] := k = SLOT_A | k = SLOT_B;
    pending[k] := k = SLOT_A | k = SLOT_B;
    busy[k] := false;
    reserve[k] := false;
  end;
  spinners_pending := 0;
  spinners_out := 0;
  for p : pair_t do
    lock[p] := false;
    shift[p] := false;
    mid_change[p] := false;
    for l : level_t do non_empty[p][l] := false; end;
  end;
  undefine leg_rx;
  leg_rx_count := 0;
  leg_rx_hold := 0;
  grant_hold := 0;
  offered := 0;
  scan_row[1] := 2;
  scan_row[2] := 2;
  undefine lane_register;
  lane_register_full := false;
  undefine queue;
  for lane : lane_t do
    for side : side_t do
      queue_count[lane][side] := 0;
      queue_stall[lane][side] := 0;
    end;
  end;
  for s : stage_t do
    undefine stage[s];
    stage[s].kind := NONE;
  end;
  undefine walker;
  walker_count := 0;
  remaining_buffer := false;
  strat_rx := NO_WORD;
  cancel_wait := false;
  report_count := 0;
  fill_stall := 0;
end;

-- OWNERSHIP
invariant "lock bits belong to walks"
  forall p : pair_t do
    lock[p] = exists i : 0..1 do i < walker_count & uses(walker[i].kind, p) end
  end;

invariant "one walk per lock bit"
  walker_count < 2 | !(exists p : pair_t do uses(walker[0].kind, p) & uses(walker[1].kind, p) end);
