const
  -- FIXES UNDER TEST
  FIX_R1 : true;              -- stale marking per series and side, any level
  FIX_C4 : true;              -- last flag and SHIFTING refusal
  FIX_C5 : true;              -- walker commits mark candidates stale
  FIX_C6 : true;              -- HEADROOM refusal
  FIX_GATEWAY_DRAIN : true;   -- north applies reports still in the gateway before its sync word

  -- SIZES
  COUNT_MOD : 3;              -- three commits wrap the count, and four lots of liquidity allow them
  WALK_COMMITS : 2;           -- most commits of one walk on one pair (entry quantity at most 2)
  HEADROOM_LIMIT : COUNT_MOD - 1 - WALK_COMMITS;
  PAIRS : 1;
  LEVELS : 2;
  PRICES : 2;
  QMAX : 2;
  SLOTS : 2;
  LINK_DEPTH : 2;
  REPORT_DEPTH : 1;
  GATEWAY_DEPTH : 1;
  CANDIDATES : 1;
  WALKER_DEPTH : 1;
  ENTRY_QTY : 2;
  UNREFLECTED_MAX : 2 * COUNT_MOD;

type
  pair_t : 0..PAIRS-1;
  level_t : 0..LEVELS-1;
  price_t : 0..PRICES;        -- 0 only in an empty word
  qty_t : 0..QMAX;
  slot_t : 0..SLOTS-1;
  count_t : 0..COUNT_MOD-1;
  strat_qty_t : 0..ENTRY_QTY;

  word_t : record
    price : price_t;
    qty : qty_t;
  end;

  legs_t : array [pair_t] of word_t;

  leg_op_t : enum { OP_UPDATE, OP_SYNC };
  leg_word_t : record
    op : leg_op_t;
    pair : pair_t;
    level : level_t;
    data : word_t;
    last : boolean;
    count_lead : count_t;     -- count field - C
    behind : boolean;         -- ghost: misses a commit of ours
  end;

  phase_t : enum { ISSUED, LOOKED };
  candidate_t : record
    slot : slot_t;
    phase : phase_t;
    stale : boolean;
    empty : boolean;
    level : array [pair_t] of level_t;
    data : legs_t;
    dirty : array [pair_t] of boolean;   -- ghost: pair written since lookup
  end;

  walk_phase_t : enum { WALKING, LANDING };
  walk_t : record
    slot : slot_t;
    phase : walk_phase_t;
    level : array [pair_t] of level_t;
    data : legs_t;
  end;

  strategy_t : record
    valid : boolean;
    pending : boolean;
    busy : boolean;
    cancel_wait : boolean;
    remaining : strat_qty_t;
    order : boolean;          -- order ID, one bit is enough to tell reuse
  end;

  strat_op_t : enum { ENTRY, CANCEL };
  strat_word_t : record
    op : strat_op_t;
    slot : slot_t;
    order : boolean;
    qty : strat_qty_t;
  end;

  report_kind_t : enum { ENTRY_ACK, FILL, CANCEL_ACK, CANCEL_REJECT };
  report_t : record
    kind : report_kind_t;
    slot : slot_t;
    order : boolean;
    qty : strat_qty_t;
    remaining : strat_qty_t;
    price : array [pair_t] of price_t;
    current : boolean;        -- ghost: sent since the last core reset
  end;

  gateway_state_t : enum { G_FREE, G_ENTERING, G_LIVE, G_CANCELING, G_CANCEL_FILLED };

var
  -- SLICE
  synced : boolean;
  reflected_lag : array [pair_t] of count_t;   -- C - R
  shift : array [pair_t] of boolean;
  lock : array [pair_t] of boolean;
  book : array [pair_t] of array [level_t] of word_t;
  strategy : array [slot_t] of strategy_t;
  candidate : array [0..CANDIDATES-1] of candidate_t;
  candidate_count : 0..CANDIDATES;
  walker : array [0..WALKER_DEPTH-1] of walk_t;
  walker_count : 0..WALKER_DEPTH;
  reports : array [0..REPORT_DEPTH-1] of report_t;
  report_count : 0..REPORT_DEPTH;
  strat_rx : strat_word_t;
  strat_rx_full : boolean;

  -- LINK FROM THE NORTH BOOK (leg_rx at its head)
  link : array [0..LINK_DEPTH-1] of leg_word_t;
  link_count : 0..LINK_DEPTH;

  -- GATEWAY
  gateway : array [slot_t] of gateway_state_t;
  gateway_order : array [slot_t] of boolean;
  to_north : array [0..GATEWAY_DEPTH-1] of report_t;
  to_north_count : 0..GATEWAY_DEPTH;

  -- NORTH BOOK
  north_qty : array [pair_t] of array [1..PRICES] of qty_t;
  north_lead : array [pair_t] of count_t;      -- north count - C
  north_sent : array [pair_t] of array [level_t] of word_t;
  resend_due : array [pair_t] of boolean;
  north_resetting : boolean;

  -- GHOSTS
  unreflected : array [pair_t] of 0..UNREFLECTED_MAX;


-- DESCRIPTORS
-- Slot 0 buys one lot of pair 0 at price 1, slot 1 buys two of every pair, every ratio +1.
function uses(s : slot_t; p : pair_t) : boolean;
begin
  return s = 1 | p = 0;
end;

function limit(s : slot_t) : 0..2*PRICES;
begin
  if s = 0 then return 1; else return PAIRS + 1; end;
end;

function entry_qty(s : slot_t) : strat_qty_t;
begin
  return s + 1;
end;

function empty_word() : word_t;
var w : word_t;
begin
  w.price := 0;
  w.qty := 0;
  return w;
end;

-- NORTH BOOK LEVELS
function north_level(p : pair_t; l : level_t) : word_t;
var w : word_t; seen : 0..PRICES;
begin
  w := empty_word();
  seen := 0;
  for price : 1..PRICES do
    if north_qty[p][price] > 0 then
      if seen = l then
        w.price := price;
        w.qty := north_qty[p][price];
      end;
      seen := seen + 1;
    end;
  end;
  return w;
end;

-- BOOK LOOKUP
function best_level(p : pair_t) : 0..LEVELS;
begin
  for l : level_t do
    if book[p][l].qty > 0 then return l; end;
  end;
  return LEVELS;
end;

function next_level(p : pair_t; l : level_t) : 0..LEVELS;
begin
  for n : level_t do
    if n > l & book[p][n].qty > 0 then return n; end;
  end;
  return LEVELS;
end;

function matches_north(p : pair_t; l : level_t; w : word_t) : boolean;
var n : word_t;
begin
  n := north_level(p, l);
  return n = w;
end;

function price_sum(d : legs_t; s : slot_t) : 0..2*PRICES;
var sum : 0..2*PRICES;
begin
  sum := 0;
  for p : pair_t do
    if uses(s, p) then sum := sum + d[p].price; end;
  end;
  return sum;
end;

function headroom_short(p : pair_t) : boolean;
begin
  return reflected_lag[p] > HEADROOM_LIMIT;
end;

function walker_owns(p : pair_t) : boolean;
begin
  return exists i : 0..WALKER_DEPTH-1 do i < walker_count & uses(walker[i].slot, p) end;
end;

-- WRITE BUS
procedure write_book(p : pair_t; l : level_t; w : word_t);
var d : word_t;
begin
  d := w;
  if d.qty = 0 then d.price := 0; end;
  book[p][l] := d;
  for i : 0..CANDIDATES-1 do
    if i < candidate_count then
      if candidate[i].phase = LOOKED & uses(candidate[i].slot, p) then
        candidate[i].dirty[p] := true;
      end;
    end;
  end;
end;

procedure mark_slot_stale(s : slot_t);
begin
  for i : 0..CANDIDATES-1 do
    if i < candidate_count then
      if candidate[i].slot = s then candidate[i].stale := true; end;
    end;
  end;
end;

procedure push_report(kind : report_kind_t; s : slot_t; qty : strat_qty_t; d : legs_t);
var r : report_t;
begin
  assert report_count < REPORT_DEPTH "report queue overflow";
  undefine r;
  r.kind := kind;
  r.slot := s;
  r.order := strategy[s].order;
  r.current := true;
  if kind = FILL then
    r.qty := qty;
    r.remaining := strategy[s].remaining;
    for p : pair_t do
      if uses(s, p) then r.price[p] := d[p].price; end;
    end;
  end;
  reports[report_count] := r;
  report_count := report_count + 1;
end;

procedure pop_candidate();
var i : 1..CANDIDATES;
begin
  i := 1;
  while i < CANDIDATES do
    candidate[i-1] := candidate[i];
    i := i + 1;
  end;
  undefine candidate[CANDIDATES-1];
  candidate_count := candidate_count - 1;
end;

procedure pop_walker();
var i : 1..WALKER_DEPTH;
begin
  i := 1;
  while i < WALKER_DEPTH do
    walker[i-1] := walker[i];
    i := i + 1;
  end;
  undefine walker[WALKER_DEPTH-1];
  walker_count := walker_count - 1;
end;

procedure pop_link();
var i : 1..LINK_DEPTH;
begin
  i := 1;
  while i < LINK_DEPTH do
    link[i-1] := link[i];
    i := i + 1;
  end;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

procedure push_link(w : leg_word_t);
begin
  assert link_count < LINK_DEPTH "link overflow";
  link[link_count] := w;
  link_count := link_count + 1;
end;

procedure clear_slot(s : slot_t);
begin
  strategy[s].valid := false;
  strategy[s].pending := false;
  undefine strategy[s].remaining;
  undefine strategy[s].order;
end;

-- GUARDS
function can_decode() : boolean;
var w : leg_word_t;
begin
  if link_count = 0 then return false; end;
  w := link[0];
  if w.op = OP_SYNC then
    return forall p : pair_t do !lock[p] end;
  end;
  if !synced then return true; end;
  if w.count_lead != 0 then return true; end;
  return !lock[w.pair];
end;

function can_issue(s : slot_t) : boolean;
begin
  return strategy[s].valid & strategy[s].pending & !strategy[s].busy & candidate_count < CANDIDATES;
end;

function can_lookup(i : 0..CANDIDATES-1) : boolean;
begin
  return i < candidate_count & candidate[i].phase = ISSUED & (i = 0 | candidate[i-1].phase = LOOKED);
end;

function can_grant() : boolean;
begin
  return candidate_count > 0 & candidate[0].phase = LOOKED;
end;

function step_size() : strat_qty_t;
var s : strat_qty_t;
begin
  s := strategy[walker[0].slot].remaining;
  for p : pair_t do
    if uses(walker[0].slot, p) & walker[0].data[p].qty < s then
      s := walker[0].data[p].qty;
    end;
  end;
  return s;
end;

function can_step() : boolean;
begin
  if walker_count = 0 then return false; end;
  if walker[0].phase != WALKING then return false; end;
  if step_size() = 0 then return true; end;
  return report_count < REPORT_DEPTH;
end;

function can_release() : boolean;
begin
  if walker_count = 0 then return false; end;
  if walker[0].phase != LANDING then return false; end;
  return !strategy[walker[0].slot].cancel_wait | report_count < REPORT_DEPTH;
end;

function can_strat() : boolean;
var s : slot_t;
begin
  if !strat_rx_full then return false; end;
  s := strat_rx.slot;
  if exists t : slot_t do strategy[t].cancel_wait end then return false; end;
  if strat_rx.op = ENTRY then
    return !strategy[s].valid & !strategy[s].busy & report_count < REPORT_DEPTH;
  end;
  return strategy[s].busy | report_count < REPORT_DEPTH;
end;

function can_transfer() : boolean;
begin
  return report_count > 0 & (reports[0].kind != FILL | to_north_count < GATEWAY_DEPTH);
end;

function can_north_apply() : boolean;
begin
  return to_north_count > 0;
end;

function north_diff(p : pair_t) : boolean;
begin
  return resend_due[p] | exists l : level_t do north_level(p, l) != north_sent[p][l] end;
end;

function north_words(p : pair_t) : 0..LEVELS;
var n : 0..LEVELS;
begin
  n := 0;
  for l : level_t do
    if resend_due[p] | north_level(p, l) != north_sent[p][l] then n := n + 1; end;
  end;
  return n;
end;

function can_north_send(p : pair_t) : boolean;
begin
  return !north_resetting & north_diff(p) & link_count + north_words(p) <= LINK_DEPTH;
end;

function can_north_sync() : boolean;
begin
  return north_resetting & link_count < LINK_DEPTH & (!FIX_GATEWAY_DRAIN | to_north_count = 0);
end;

function internal_enabled() : boolean;
begin
  return can_decode()
       | (exists s : slot_t do can_issue(s) end)
       | (exists i : 0..CANDIDATES-1 do can_lookup(i) end)
       | can_grant() | can_step() | can_release()
       | can_strat() | can_transfer() | can_north_apply()
       | (exists p : pair_t do can_north_send(p) end)
       | can_north_sync();
end;

function quiescent() : boolean;
begin
  return link_count = 0 & !strat_rx_full & report_count = 0 & to_north_count = 0
       & candidate_count = 0 & walker_count = 0 & !north_resetting
       & (forall s : slot_t do !(strategy[s].valid & strategy[s].pending) end)
       & (forall p : pair_t do !north_diff(p) end);
end;

-- LEG_RX AND DECODE
rule "decode leg word"
  can_decode()
==>
var w : leg_word_t;
begin
  w := link[0];
  pop_link();
  if w.op = OP_SYNC then
    for p : pair_t do
      reflected_lag[p] := 0;
    end;
    synced := true;
  elsif synced then
    if w.count_lead != 0 then
      reflected_lag[w.pair] := COUNT_MOD - w.count_lead;
    else
      assert !w.behind "applied update misses a commit";
      write_book(w.pair, w.level, w.data);
      reflected_lag[w.pair] := 0;
      if FIX_C4 then shift[w.pair] := !w.last; end;

      -- scan and stale marking
      for s : slot_t do
        if uses(s, w.pair) & strategy[s].valid then strategy[s].pending := true; end;
      end;
      for i : 0..CANDIDATES-1 do
        if i < candidate_count then
          if candidate[i].phase = LOOKED & uses(candidate[i].slot, w.pair) then
            if FIX_R1 then
              candidate[i].stale := true;
            elsif !candidate[i].empty & candidate[i].level[w.pair] = w.level then
              candidate[i].stale := true;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- ISSUE, LOOKUP AND GRANT
ruleset s : slot_t do
  rule "issue"
    can_issue(s)
  ==>
  begin
    strategy[s].pending := false;
    undefine candidate[candidate_count];
    candidate[candidate_count].slot := s;
    candidate[candidate_count].phase := ISSUED;
    candidate[candidate_count].stale := false;
    candidate_count := candidate_count + 1;
  end;
end;

ruleset i : 0..CANDIDATES-1 do
  rule "lookup and read"
    can_lookup(i)
  ==>
  var b : 0..LEVELS;
  begin
    candidate[i].phase := LOOKED;
    candidate[i].empty := false;
    for p : pair_t do
      if uses(candidate[i].slot, p) then
        candidate[i].dirty[p] := false;
        b := best_level(p);
        if b = LEVELS then
          candidate[i].empty := true;
        else
          candidate[i].level[p] := b;
          candidate[i].data[p] := book[p][b];
        end;
      end;
    end;
  end;
end;

rule "grant stage"
  can_grant()
==>
var c : candidate_t; s : slot_t; refused : boolean;
begin
  c := candidate[0];
  s := c.slot;
  pop_candidate();
  refused := true;
  if c.stale then
  elsif exists p : pair_t do uses(s, p) & shift[p] end then
  elsif exists p : pair_t do uses(s, p) & lock[p] end then
  elsif FIX_C6 & exists p : pair_t do uses(s, p) & headroom_short(p) end then
  elsif walker_count = WALKER_DEPTH then
  elsif report_count = REPORT_DEPTH then
  else
    refused := false;
  end;

  if refused then
    strategy[s].pending := strategy[s].valid;
  elsif !c.empty & price_sum(c.data, s) <= limit(s) then
    -- grant
    assert strategy[s].valid "grant of a removed slot";
    assert !strategy[s].busy "grant of a busy slot";
    for p : pair_t do
      if uses(s, p) then
        assert !c.dirty[p] "granted on data older than the newest write of its leg";
        lock[p] := true;
      end;
    end;
    strategy[s].busy := true;
    undefine walker[walker_count];
    walker[walker_count].slot := s;
    walker[walker_count].phase := WALKING;
    for p : pair_t do
      if uses(s, p) then
        walker[walker_count].level[p] := c.level[p];
        walker[walker_count].data[p] := c.data[p];
      end;
    end;
    walker_count := walker_count + 1;
  end;
end;

-- WALK, COMMIT AND RELEASE
rule "walk step"
  can_step()
==>
var s : slot_t; size : strat_qty_t; stop : boolean; n : 0..LEVELS; w : word_t;
begin
  s := walker[0].slot;
  size := step_size();

  -- commit
  if size > 0 then
    for p : pair_t do
      if uses(s, p) then
        assert lock[p] "commit to an unlocked pair";
        w := walker[0].data[p];
        w.qty := w.qty - size;
        walker[0].data[p].qty := w.qty;
        write_book(p, walker[0].level[p], w);
        reflected_lag[p] := (reflected_lag[p] + 1) % COUNT_MOD;
        north_lead[p] := (north_lead[p] + COUNT_MOD - 1) % COUNT_MOD;
        assert unreflected[p] < UNREFLECTED_MAX "model bound on unreflected commits";
        unreflected[p] := unreflected[p] + 1;
        for k : 0..LINK_DEPTH-1 do
          if k < link_count then
            if link[k].op = OP_UPDATE & link[k].pair = p then
              link[k].behind := true;
              link[k].count_lead := (link[k].count_lead + COUNT_MOD - 1) % COUNT_MOD;
            end;
          end;
        end;
        if FIX_C5 then
          for i : 0..CANDIDATES-1 do
            if i < candidate_count then
              if candidate[i].phase = LOOKED & uses(candidate[i].slot, p) then
                candidate[i].stale := true;
              end;
            end;
          end;
        end;
      end;
    end;
    strategy[s].remaining := strategy[s].remaining - size;
    mark_slot_stale(s);
    push_report(FILL, s, size, walker[0].data);
  end;

  -- move exhausted legs and decide
  stop := false;
  if strategy[s].remaining = 0 then
    stop := true;
    clear_slot(s);
  else
    for p : pair_t do
      if uses(s, p) & walker[0].data[p].qty = 0 then
        n := next_level(p, walker[0].level[p]);
        if n = LEVELS then
          stop := true;
        else
          walker[0].level[p] := n;
          walker[0].data[p] := book[p][n];
        end;
      end;
    end;
    if !stop & price_sum(walker[0].data, s) > limit(s) then stop := true; end;
  end;
  if stop then
    walker[0].phase := LANDING;
    undefine walker[0].level;
    undefine walker[0].data;
  end;
end;

rule "release"
  can_release()
==>
var s : slot_t; d : legs_t;
begin
  s := walker[0].slot;
  for p : pair_t do
    if uses(s, p) then lock[p] := false; end;
  end;
  strategy[s].busy := false;
  pop_walker();
  if strategy[s].cancel_wait then
    strategy[s].cancel_wait := false;
    undefine d;
    if strategy[s].valid then
      push_report(CANCEL_ACK, s, 0, d);
      clear_slot(s);
    else
      strategy[s].order := strat_rx.order;
      push_report(CANCEL_REJECT, s, 0, d);
      undefine strategy[s].order;
    end;
    strat_rx_full := false;
    undefine strat_rx;
  end;
end;

-- STRATEGY WORDS
rule "strategy word"
  can_strat()
==>
var s : slot_t; d : legs_t;
begin
  s := strat_rx.slot;
  undefine d;
  mark_slot_stale(s);
  if strat_rx.op = ENTRY then
    strategy[s].valid := true;
    strategy[s].remaining := strat_rx.qty;
    strategy[s].order := strat_rx.order;
    push_report(ENTRY_ACK, s, 0, d);
    strategy[s].pending := true;
    strat_rx_full := false;
    undefine strat_rx;
  elsif strategy[s].busy then
    -- the word stays in strat_rx until the walk ends
    strategy[s].cancel_wait := true;
  elsif strategy[s].valid & strategy[s].order = strat_rx.order then
    push_report(CANCEL_ACK, s, 0, d);
    clear_slot(s);
    strat_rx_full := false;
    undefine strat_rx;
  else
    strategy[s].order := strat_rx.order;
    push_report(CANCEL_REJECT, s, 0, d);
    if !strategy[s].valid then undefine strategy[s].order; end;
    strat_rx_full := false;
    undefine strat_rx;
  end;
end;

-- GATEWAY
ruleset s : slot_t do
  rule "gateway sends entry"
    !strat_rx_full & gateway[s] = G_FREE
  ==>
  begin
    gateway[s] := G_ENTERING;
    gateway_order[s] := !gateway_order[s];
    strat_rx.op := ENTRY;
    strat_rx.slot := s;
    strat_rx.order := gateway_order[s];
    strat_rx.qty := entry_qty(s);
    strat_rx_full := true;
  end;

  rule "gateway sends cancel"
    !strat_rx_full & gateway[s] = G_LIVE
  ==>
  begin
    gateway[s] := G_CANCELING;
    undefine strat_rx;
    strat_rx.op := CANCEL;
    strat_rx.slot := s;
    strat_rx.order := gateway_order[s];
    strat_rx_full := true;
  end;
end;

rule "fill port transfer"
  can_transfer()
==>
var r : report_t; i : 1..REPORT_DEPTH;
begin
  r := reports[0];
  i := 1;
  while i < REPORT_DEPTH do
    reports[i-1] := reports[i];
    i := i + 1;
  end;
  undefine reports[REPORT_DEPTH-1];
  report_count := report_count - 1;

  assert r.order = gateway_order[r.slot] "report for an order the gateway does not hold";
  switch r.kind
  case ENTRY_ACK:
    assert gateway[r.slot] = G_ENTERING "unexpected ENTRY_ACK";
    gateway[r.slot] := G_LIVE;
  case FILL:
    assert gateway[r.slot] = G_LIVE | gateway[r.slot] = G_CANCELING "unexpected FILL";
    if r.remaining = 0 then
      if gateway[r.slot] = G_LIVE then
        gateway[r.slot] := G_FREE;
      else
        gateway[r.slot] := G_CANCEL_FILLED;
      end;
    end;
    to_north[to_north_count] := r;
    to_north_count := to_north_count + 1;
  case CANCEL_ACK:
    assert gateway[r.slot] = G_CANCELING "unexpected CANCEL_ACK";
    gateway[r.slot] := G_FREE;
  case CANCEL_REJECT:
    assert gateway[r.slot] = G_CANCEL_FILLED "CANCEL_REJECT before the last fill";
    gateway[r.slot] := G_FREE;
  end;
end;

-- NORTH BOOK
rule "north applies a fill"
  can_north_apply()
==>
var r : report_t; i : 1..GATEWAY_DEPTH;
begin
  r := to_north[0];
  i := 1;
  while i < GATEWAY_DEPTH do
    to_north[i-1] := to_north[i];
    i := i + 1;
  end;
  undefine to_north[GATEWAY_DEPTH-1];
  to_north_count := to_north_count - 1;

  for p : pair_t do
    if uses(r.slot, p) then
      assert north_qty[p][r.price[p]] >= r.qty "lot sold twice";
      north_qty[p][r.price[p]] := north_qty[p][r.price[p]] - r.qty;
      north_lead[p] := (north_lead[p] + 1) % COUNT_MOD;
      resend_due[p] := true;
      if r.current then
        unreflected[p] := unreflected[p] - 1;
      end;
    end;
  end;
end;

ruleset p : pair_t do
  rule "north sends levels"
    can_north_send(p)
  ==>
  var w : leg_word_t; n : 0..LEVELS; sent : 0..LEVELS;
  begin
    n := north_words(p);
    sent := 0;
    for l : level_t do
      if resend_due[p] | north_level(p, l) != north_sent[p][l] then
        sent := sent + 1;
        w.op := OP_UPDATE;
        w.pair := p;
        w.level := l;
        w.data := north_level(p, l);
        w.last := sent = n;
        w.count_lead := north_lead[p];
        w.behind := unreflected[p] != 0;
        push_link(w);
        north_sent[p][l] := w.data;
      end;
    end;
    resend_due[p] := false;
  end;

  ruleset price : 1..PRICES do
    rule "north adds liquidity"
      north_qty[p][price] < QMAX & !north_resetting & !north_diff(p)
    ==>
    begin
      north_qty[p][price] := north_qty[p][price] + 1;
    end;
  end;
end;

rule "north sends sync"
  can_north_sync()
==>
var w : leg_word_t;
begin
  for p : pair_t do
    north_lead[p] := 0;
    resend_due[p] := true;
  end;
  undefine w;
  w.op := OP_SYNC;
  push_link(w);
  north_resetting := false;
end;

-- CORE RESET
rule "core reset"
  !north_resetting
==>
begin
  synced := false;
  for p : pair_t do
    reflected_lag[p] := 0;
    north_lead[p] := 0;
    shift[p] := false;
    lock[p] := false;
    unreflected[p] := 0;
    for l : level_t do
      book[p][l] := empty_word();
    end;
  end;
  for s : slot_t do
    strategy[s].valid := false;
    strategy[s].pending := false;
    strategy[s].busy := false;
    strategy[s].cancel_wait := false;
    undefine strategy[s].remaining;
    undefine strategy[s].order;
    gateway[s] := G_FREE;
  end;
  undefine candidate;
  candidate_count := 0;
  undefine walker;
  walker_count := 0;
  undefine reports;
  report_count := 0;
  undefine strat_rx;
  strat_rx_full := false;
  for i : 0..GATEWAY_DEPTH-1 do
    if i < to_north_count then to_north[i].current := false; end;
  end;
  north_resetting := true;
end;

-- START
startstate
begin
  synced := true;
  north_resetting := false;
  for p : pair_t do
    reflected_lag[p] := 0;
    north_lead[p] := 0;
    shift[p] := false;
    lock[p] := false;
    resend_due[p] := false;
    unreflected[p] := 0;
    for l : level_t do
      book[p][l] := empty_word();
      north_sent[p][l] := empty_word();
    end;
    for price : 1..PRICES do
      north_qty[p][price] := 0;
    end;
  end;
  for s : slot_t do
    strategy[s].valid := false;
    strategy[s].pending := false;
    strategy[s].busy := false;
    strategy[s].cancel_wait := false;
    undefine strategy[s].remaining;
    undefine strategy[s].order;
    gateway[s] := G_FREE;
    gateway_order[s] := false;
  end;
  undefine candidate;
  candidate_count := 0;
  undefine walker;
  walker_count := 0;
  undefine reports;
  report_count := 0;
  undefine strat_rx;
  strat_rx_full := false;
  undefine link;
  link_count := 0;
  undefine to_north;
  to_north_count := 0;
end;

-- OWNERSHIP
invariant "one walk per lock bit"
  forall p : pair_t do
    (lock[p] = walker_owns(p))
    & !(exists i : 0..WALKER_DEPTH-1 do
          exists j : 0..WALKER_DEPTH-1 do
            i < j & j < walker_count & uses(walker[i].slot, p) & uses(walker[j].slot, p)
          end
        end)
  end;

invariant "busy matches the walker"
  forall s : slot_t do
    strategy[s].busy = exists i : 0..WALKER_DEPTH-1 do i < walker_count & walker[i].slot = s end
  end;

-- DATA
invariant "book equals the north book when quiet"
  (quiescent() & synced) ->
    forall p : pair_t do
      north_lead[p] = 0
      & forall l : level_t do
          matches_north(p, l, book[p][l])
        end
    end;

-- DEADLOCK
invariant "some rule enabled unless quiet"
  quiescent() | internal_enabled();

liveness "quiet state reachable"
  quiescent();

