package leg_matcher_ref_pkg;

  // LEG WORD
  localparam int LEG_LEVEL = 0;
  localparam int LEG_SYNC = 1;

  typedef struct packed {
    logic [43:0] reserved;
    logic [31:0] quantity;
    logic [31:0] price;
    logic [7:0]  count;
    logic        last;
    logic [1:0]  level;
    logic        side;
    logic [5:0]  series;
    logic [1:0]  opcode;
  } leg_word_t;

  // STRATEGY WORD
  localparam int STRATEGY_ENTRY = 1;
  localparam int STRATEGY_CANCEL = 2;

  typedef struct packed {
    logic             reserved;
    logic [3:0][10:0] legs;       // leg k = {series[5:0], ratio[4:0]}
    logic [15:0]      quantity;
    logic [31:0]      limit;      // a cancel carries its slot in [7:0]
    logic [31:0]      order_id;
    logic             side;
    logic [1:0]       opcode;
  } strategy_word_t;

  // REPORT WORD
  localparam int REPORT_FILL = 0;
  localparam int REPORT_ENTRY_ACK = 1;
  localparam int REPORT_ENTRY_REJECT = 2;
  localparam int REPORT_CANCEL_ACK = 3;
  localparam int REPORT_CANCEL_REJECT = 4;

  localparam int REASON_MALFORMED = 1;
  localparam int REASON_RATIO = 2;
  localparam int REASON_LIMIT = 3;
  localparam int REASON_NO_LEGS = 4;
  localparam int REASON_QUANTITY = 5;
  localparam int REASON_DUPLICATE = 6;
  localparam int REASON_FULL = 7;
  localparam int REASON_NOT_FOUND = 8;
  localparam int REASON_FILLED = 9;

  typedef struct packed {
    logic [3:0][39:0] legs;       // leg k = {count[7:0], price[31:0]}
    logic [15:0]      stamp;
    logic [15:0]      remaining;
    logic [15:0]      quantity;
    logic [31:0]      order_id;
    logic [7:0]       slot;
    logic             zero;
    logic [3:0]       reason;
    logic [2:0]       kind;
  } report_t;

  // REGISTERS
  localparam logic [11:0] ADDRESS_IDENT = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CYCLE = 12'h010;
  localparam logic [11:0] ADDRESS_FIRST_COUNTER = 12'h014;
  localparam logic [31:0] IDENT_VALUE = 32'h4C4D_0100;   // low byte LANES

  localparam int COUNTERS = 19;
  localparam int UPD_APPLIED = 0;
  localparam int UPD_DROPPED = 1;
  localparam int UPD_UNSYNCED = 2;
  localparam int UPD_MALFORMED = 3;
  localparam int ENTRIES = 4;
  localparam int ENTRY_REJECTS = 5;
  localparam int CANCELS = 6;
  localparam int CANCEL_REJECTS = 7;
  localparam int EVALUATIONS = 8;
  localparam int GRANTS = 9;
  localparam int NO_MATCH = 10;
  localparam int REFUSED_DISPLACED = 11;
  localparam int REFUSED_STALE = 12;
  localparam int REFUSED_SHIFTING = 13;
  localparam int REFUSED_LOCKED = 14;
  localparam int REFUSED_HEADROOM = 15;
  localparam int REFUSED_WALKER_FULL = 16;
  localparam int REFUSED_REPORT_FULL = 17;
  localparam int FILL_STEPS = 18;

  localparam int HEADROOM_LIMIT = 242;

  function automatic string counter_name(int index);
    case (index)
      UPD_APPLIED: return "UPD_APPLIED";
      UPD_DROPPED: return "UPD_DROPPED";
      UPD_UNSYNCED: return "UPD_UNSYNCED";
      UPD_MALFORMED: return "UPD_MALFORMED";
      ENTRIES: return "ENTRIES";
      ENTRY_REJECTS: return "ENTRY_REJECTS";
      CANCELS: return "CANCELS";
      CANCEL_REJECTS: return "CANCEL_REJECTS";
      EVALUATIONS: return "EVALUATIONS";
      GRANTS: return "GRANTS";
      NO_MATCH: return "NO_MATCH";
      REFUSED_DISPLACED: return "REFUSED_DISPLACED";
      REFUSED_STALE: return "REFUSED_STALE";
      REFUSED_SHIFTING: return "REFUSED_SHIFTING";
      REFUSED_LOCKED: return "REFUSED_LOCKED";
      REFUSED_HEADROOM: return "REFUSED_HEADROOM";
      REFUSED_WALKER_FULL: return "REFUSED_WALKER_FULL";
      REFUSED_REPORT_FULL: return "REFUSED_REPORT_FULL";
      FILL_STEPS: return "FILL_STEPS";
      default: return "UNKNOWN";
    endcase
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return ADDRESS_FIRST_COUNTER + 12'(4 * index);
  endfunction

  // FORMATTING
  function automatic string describe_report(report_t report);
    string text;
    text = $sformatf("type %0d reason %0d slot %0d order %0d quantity %0d remaining %0d stamp %0d",
                     report.kind, report.reason, report.slot, report.order_id, report.quantity,
                     report.remaining, report.stamp);
    for (int k = 0; k < 4; k++) begin
      if (report.legs[k] != '0) begin
        text = {text, $sformatf(" leg%0d(count %0d price %0d)", k, report.legs[k][39:32], report.legs[k][31:0])};
      end
    end
    if (report.zero != 1'b0) begin
      text = {text, " bit7 set"};
    end
    return text;
  endfunction

  function automatic string describe_leg_word(leg_word_t word);
    if (word.opcode == LEG_SYNC) begin
      return "sync";
    end
    return $sformatf("op %0d series %0d side %0d level %0d last %0d count %0d price %0d quantity %0d",
                     word.opcode, word.series, word.side, word.level, word.last, word.count, word.price,
                     word.quantity);
  endfunction

  function automatic int pair_of(int series, int side);
    return series * 2 + side;
  endfunction

  // RANDOM SOURCE
  // Own generator, so a seed gives the same stimulus in every simulator.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int bound);
      longint unsigned value;
      if (bound <= 0) begin
        return 0;
      end
      value = next() >> 16;
      return int'(value % longint'(bound));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // LEG BOOK
  typedef enum int {
    OUTCOME_APPLIED,
    OUTCOME_DROPPED,
    OUTCOME_UNSYNCED,
    OUTCOME_MALFORMED,
    OUTCOME_SYNC
  } outcome_e;

  class leg_book;
    int unsigned price [512];      // index {series, side, level}
    int unsigned quantity [512];
    int unsigned commits [128];    // C, index {series, side}
    int unsigned reflected [128];  // R
    bit shifting [128];
    bit synced;

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < 512; i++) begin
        price[i] = 0;
        quantity[i] = 0;
      end
      for (int i = 0; i < 128; i++) begin
        commits[i] = 0;
        reflected[i] = 0;
        shifting[i] = 0;
      end
      synced = 0;
    endfunction

    function leg_book copy();
      leg_book result;
      result = new();
      result.price = price;
      result.quantity = quantity;
      result.commits = commits;
      result.reflected = reflected;
      result.shifting = shifting;
      result.synced = synced;
      return result;
    endfunction

    function outcome_e apply(leg_word_t word);
      int pair;
      int index;
      if (word.opcode == LEG_SYNC) begin
        for (int i = 0; i < 128; i++) begin
          commits[i] = 0;
          reflected[i] = 0;
        end
        synced = 1;
        return OUTCOME_SYNC;
      end
      if (!synced) begin
        return OUTCOME_UNSYNCED;
      end
      if (word.opcode != LEG_LEVEL) begin
        return OUTCOME_MALFORMED;
      end
      pair = pair_of(int'(word.series), int'(word.side));
      reflected[pair] = word.count;
      if (int'(word.count) != commits[pair]) begin
        return OUTCOME_DROPPED;
      end
      index = pair * 4 + int'(word.level);
      price[index] = word.price;
      quantity[index] = word.quantity;
      shifting[pair] = !word.last;
      return OUTCOME_APPLIED;
    endfunction

    function bit headroom_ok(int pair);
      return ((commits[pair] - reflected[pair]) & 255) <= HEADROOM_LIMIT;
    endfunction
  endclass

  // STRATEGY
  class strategy_record;
    int unsigned slot;
    int unsigned order_id;
    bit sell;
    int ratio [4];            // normalized
    int unsigned series [4];
    longint limit;            // normalized
    int unsigned entered;
    int unsigned remaining;

    function bit used(int k);
      return ratio[k] != 0;
    endfunction

    function int side(int k);
      return (ratio[k] > 0) ? 1 : 0;
    endfunction

    function int pair(int k);
      return pair_of(int'(series[k]), side(k));
    endfunction

    function int magnitude(int k);
      return (ratio[k] < 0) ? -ratio[k] : ratio[k];
    endfunction

    function bit uses_pair(int target);
      for (int k = 0; k < 4; k++) begin
        if (used(k) && pair(k) == target) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int leg_count();
      int result = 0;
      for (int k = 0; k < 4; k++) begin
        if (used(k)) begin
          result++;
        end
      end
      return result;
    endfunction

    function string describe();
      string text;
      text = $sformatf("slot %0d order %0d limit %0d remaining %0d legs", slot, order_id, limit, remaining);
      for (int k = 0; k < 4; k++) begin
        if (used(k)) begin
          text = {text, $sformatf(" [%0d: %0d x s%0d %s]", k, ratio[k], series[k], (side(k) != 0) ? "ask" : "bid")};
        end
      end
      return text;
    endfunction
  endclass

  function automatic int signed_ratio(logic [4:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic strategy_record decode_entry(strategy_word_t word, int unsigned slot);
    strategy_record record;
    longint limit;
    record = new();
    record.slot = slot;
    record.order_id = word.order_id;
    record.sell = word.side;
    limit = longint'($signed(word.limit));
    for (int k = 0; k < 4; k++) begin
      int ratio = signed_ratio(word.legs[k][4:0]);
      record.ratio[k] = word.side ? -ratio : ratio;
      record.series[k] = word.legs[k][10:5];
    end
    record.limit = word.side ? -limit : limit;
    record.entered = word.quantity;
    record.remaining = word.quantity;
    return record;
  endfunction

  // Reason code of an entry word, 0 when it is accepted unless the book is full
  function automatic int entry_reason(strategy_word_t word);
    int used_series [$];
    int used_sides [$];
    if (word.opcode == 2'd0 || word.opcode == 2'd3) begin
      return REASON_MALFORMED;
    end
    for (int k = 0; k < 4; k++) begin
      if (word.legs[k][4:0] == 5'b10000) begin
        return REASON_RATIO;
      end
    end
    if (word.limit == 32'h8000_0000) begin
      return REASON_LIMIT;
    end
    for (int k = 0; k < 4; k++) begin
      if (word.legs[k][4:0] != 5'b0) begin
        int ratio = signed_ratio(word.legs[k][4:0]);
        if (word.side) begin
          ratio = -ratio;
        end
        used_series.push_back(int'(word.legs[k][10:5]));
        used_sides.push_back((ratio > 0) ? 1 : 0);
      end
    end
    if (used_series.size() == 0) begin
      return REASON_NO_LEGS;
    end
    if (word.quantity == 16'd0) begin
      return REASON_QUANTITY;
    end
    for (int i = 0; i < used_series.size(); i++) begin
      for (int j = i + 1; j < used_series.size(); j++) begin
        if (used_series[i] == used_series[j] && used_sides[i] == used_sides[j]) begin
          return REASON_DUPLICATE;
        end
      end
    end
    return 0;
  endfunction

  // WALK
  class walk_result;
    bit granted;              // the pass rule held at the best levels
    report_t steps [$];
    int step_levels [$];      // four leg-book indices per step, -1 for an unused leg
    bit visited [512];        // leg-book entries the lookup and the walk looked at
    int unsigned remaining;
  endclass

  function automatic longint implied_price(strategy_record strategy, longint prices [4]);
    longint sum = 0;
    for (int k = 0; k < 4; k++) begin
      if (strategy.used(k)) begin
        sum += longint'(strategy.ratio[k]) * prices[k];
      end
    end
    return sum;
  endfunction

  // Lookup, pass rule and every step of the walk on book, which takes the commits
  function automatic walk_result simulate_walk(leg_book book, strategy_record strategy, logic [15:0] stamp);
    walk_result result;
    int level [4];
    longint quantity [4];
    longint price [4];
    longint remaining;
    result = new();
    result.granted = 0;
    result.remaining = strategy.remaining;
    remaining = strategy.remaining;
    for (int i = 0; i < 512; i++) begin
      result.visited[i] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      level[k] = -1;
      quantity[k] = 0;
      price[k] = 0;
    end

    // lookup
    for (int k = 0; k < 4; k++) begin
      if (strategy.used(k)) begin
        int base = strategy.pair(k) * 4;
        for (int l = 0; l < 4; l++) begin
          result.visited[base + l] = 1;
          if (book.quantity[base + l] != 0) begin
            level[k] = l;
            break;
          end
        end
        if (level[k] < 0) begin
          return result;
        end
        quantity[k] = book.quantity[base + level[k]];
        price[k] = book.price[base + level[k]];
      end
    end
    if (implied_price(strategy, price) > strategy.limit) begin
      return result;
    end
    result.granted = 1;

    // steps
    for (int step = 0; step < 16; step++) begin
      longint size = remaining;
      bit stop = 0;
      for (int k = 0; k < 4; k++) begin
        if (strategy.used(k)) begin
          longint fit = quantity[k] / longint'(strategy.magnitude(k));
          if (fit < size) begin
            size = fit;
          end
        end
      end
      if (size > 0) begin
        report_t report;
        report = '0;
        for (int k = 0; k < 4; k++) begin
          if (strategy.used(k)) begin
            int pair = strategy.pair(k);
            quantity[k] -= size * longint'(strategy.magnitude(k));
            book.quantity[pair * 4 + level[k]] = 32'(quantity[k]);
            book.commits[pair] = (book.commits[pair] + 1) & 255;
            report.legs[k] = {8'(book.commits[pair]), 32'(price[k])};
          end
        end
        for (int k = 0; k < 4; k++) begin
          result.step_levels.push_back(strategy.used(k) ? strategy.pair(k) * 4 + level[k] : -1);
        end
        remaining -= size;
        report.kind = 3'(REPORT_FILL);
        report.slot = 8'(strategy.slot);
        report.order_id = strategy.order_id;
        report.quantity = 16'(size);
        report.remaining = 16'(remaining);
        report.stamp = stamp;
        result.steps.push_back(report);
      end
      if (remaining == 0) begin
        break;
      end
      for (int k = 0; k < 4; k++) begin
        if (strategy.used(k) && quantity[k] < longint'(strategy.magnitude(k)) && !stop) begin
          int base = strategy.pair(k) * 4;
          int next = -1;
          for (int l = level[k] + 1; l < 4; l++) begin
            result.visited[base + l] = 1;
            if (book.quantity[base + l] != 0) begin
              next = l;
              break;
            end
          end
          if (next < 0) begin
            stop = 1;
          end else begin
            level[k] = next;
            quantity[k] = book.quantity[base + next];
            price[k] = book.price[base + next];
          end
        end
      end
      if (stop) begin
        break;
      end
      if (implied_price(strategy, price) > strategy.limit) begin
        break;
      end
    end
    result.remaining = 32'(remaining);
    return result;
  endfunction

  // SCOREBOARD
  typedef struct {
    leg_word_t word;
    longint    cycle;
  } leg_arrival_t;

  typedef struct {
    strategy_word_t word;
    longint         cycle;
  } strategy_arrival_t;

  // A level whose contents depend on an order of events that the reports did not show
  typedef struct {
    int          index;
    int unsigned price;
    int unsigned quantity;
  } uncertain_level_t;

  class walk_hypothesis;
    int prefix;          // leg words decided before the grant, counted from the head of the list
    int alternatives;    // bit r: relevant uncertain level r taken at its alternative contents
    walk_result walk;
  endclass

  class matcher_reference;
    leg_book book;
    leg_arrival_t words [$];
    strategy_record slots [256];
    strategy_record removed [256];     // the strategy last removed from each slot
    longint freed_cycle [256];
    int unsigned filled_order [256];
    longint filled_cycle [256];
    bit filled_known [256];
    strategy_arrival_t arrivals [$];
    uncertain_level_t uncertain [$];
    longint counters [COUNTERS];
    int ambiguous_up;            // words the model drops that the DUT may have applied
    int ambiguous_down;          // words the model applies that the DUT may have dropped
    int errors;
    longint now;

    // timing knowledge
    bit offset_known;
    longint cycle_offset;       // DUT CYCLE minus the bench's cycle count
    int free_window;            // cycles a freed slot may still wait for its map clears
    int filled_window;          // cycles after a walk's last report within which a cancel may meet it
    int queue_depth;            // leg words that leg_rx can hold without deciding them

    // open walk
    bit walk_open;
    int walk_slot;
    logic [15:0] walk_stamp;
    strategy_record walk_strategy;
    walk_hypothesis hypotheses [$];
    int walk_relevant [$];
    int walk_reports;
    report_t walk_log [$];      // the walk's FILL reports as received
    int walk_fallback_prefix;   // words taken as decided before a walk that fits no order
    int walk_cap;               // words past this index were handshaken after the walk's grant
    bit walk_detached;          // the walk's strategy is no longer in its slot
    longint walk_last_cycle;

    // statistics
    int walks;
    int fill_reports;
    bit trace;

    function new();
      book = new();
      free_window = 200;
      filled_window = 40;
      queue_depth = 5;
      errors = 0;
      reset();
    endfunction

    function void reset();
      book.clear();
      words.delete();
      arrivals.delete();
      uncertain.delete();
      hypotheses.delete();
      walk_relevant.delete();
      for (int s = 0; s < 256; s++) begin
        slots[s] = null;
        removed[s] = null;
        freed_cycle[s] = -1;
        filled_known[s] = 0;
        filled_order[s] = 0;
        filled_cycle[s] = 0;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i] = 0;
      end
      ambiguous_up = 0;
      ambiguous_down = 0;
      offset_known = 0;
      cycle_offset = 0;
      walk_open = 0;
      walks = 0;
    endfunction

    function void error(string message);
      errors++;
      if (errors <= 30) begin
        $display("ERROR cycle %0d: %s", now, message);
      end
    endfunction

    function void clear_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i] = 0;
      end
      walks = 0;
      ambiguous_up = 0;
      ambiguous_down = 0;
    endfunction

    function int valid_slots();
      int result = 0;
      for (int s = 0; s < 256; s++) begin
        if (slots[s] != null) begin
          result++;
        end
      end
      return result;
    endfunction

    // PORT EVENTS
    function void leg_arrival(leg_word_t word, longint cycle);
      leg_arrival_t arrival;
      arrival.word = word;
      arrival.cycle = cycle;
      words.push_back(arrival);
    endfunction

    function void strategy_arrival(strategy_word_t word, longint cycle);
      strategy_arrival_t arrival;
      arrival.word = word;
      arrival.cycle = cycle;
      arrivals.push_back(arrival);
    endfunction

    function void report(report_t received, longint cycle);
      now = cycle;
      if (received.zero != 1'b0) begin
        error($sformatf("report bit 7 is set: %s", describe_report(received)));
      end
      case (int'(received.kind))
        REPORT_FILL: fill_report(received);
        REPORT_ENTRY_ACK, REPORT_ENTRY_REJECT, REPORT_CANCEL_ACK, REPORT_CANCEL_REJECT: answer(received);
        default: error($sformatf("report of unused type: %s", describe_report(received)));
      endcase
    endfunction

    // LEG WORDS
    function bit touches(leg_word_t word, strategy_record strategy);
      if (word.opcode == LEG_SYNC) begin
        return 1;
      end
      if (word.opcode != LEG_LEVEL) begin
        return 0;
      end
      return strategy.uses_pair(pair_of(int'(word.series), int'(word.side)));
    endfunction

    function void forget_uncertain(int index);
      for (int u = uncertain.size() - 1; u >= 0; u--) begin
        if (uncertain[u].index == index) begin
          uncertain.delete(u);
        end
      end
    endfunction

    function void apply_words(int count);
      for (int i = 0; i < count && words.size() > 0; i++) begin
        leg_arrival_t arrival;
        outcome_e outcome;
        arrival = words.pop_front();
        outcome = book.apply(arrival.word);
        if (trace) begin
          $display("  model cycle %0d: word of cycle %0d %s -> %s", now, arrival.cycle, describe_leg_word(arrival.word),
                   outcome.name());
        end
        case (outcome)
          OUTCOME_APPLIED: begin
            counters[UPD_APPLIED]++;
            forget_uncertain(pair_of(int'(arrival.word.series), int'(arrival.word.side)) * 4
                             + int'(arrival.word.level));
          end
          OUTCOME_DROPPED: counters[UPD_DROPPED]++;
          OUTCOME_UNSYNCED: counters[UPD_UNSYNCED]++;
          OUTCOME_MALFORMED: counters[UPD_MALFORMED]++;
          default: ;
        endcase
      end
    endfunction

    // FILL REPORTS
    function longint grant_cycle(logic [15:0] stamp);
      longint dut_now = now + cycle_offset;
      longint base = dut_now - longint'(dut_now[15:0]) + longint'(stamp);
      if (base > dut_now) begin
        base -= 65536;
      end
      return base - cycle_offset;
    endfunction

    function void fill_report(report_t received);
      counters[FILL_STEPS]++;
      fill_reports++;
      if (received.reason != 4'd0) begin
        error($sformatf("FILL with a reason code: %s", describe_report(received)));
      end
      if (walk_open && int'(received.slot) == walk_slot && received.stamp == walk_stamp) begin
        continue_walk(received);
      end else begin
        if (walk_open) begin
          close_walk();
        end
        open_walk(received);
      end
      if (walk_open) begin
        walk_last_cycle = now;
        if (received.remaining == 16'd0) begin
          close_walk();
        end
      end
    endfunction

    function void try_hypothesis(leg_book scratch, strategy_record strategy, report_t received, int prefix,
                                 int alternatives);
      walk_hypothesis hypothesis;
      walk_result walk;
      if (!scratch.synced) begin
        return;
      end
      for (int k = 0; k < 4; k++) begin
        if (strategy.used(k)) begin
          if (scratch.shifting[strategy.pair(k)] || !scratch.headroom_ok(strategy.pair(k))) begin
            return;
          end
        end
      end
      walk = simulate_walk(scratch.copy(), strategy, received.stamp);
      if (trace) begin
        string text;
        text = $sformatf("  model: try %0d words, alternatives %0d: %s; granted %0d, %0d steps;", prefix, alternatives,
                         strategy.describe(), walk.granted, walk.steps.size());
        for (int k = 0; k < 4; k++) begin
          if (strategy.used(k)) begin
            text = {text, $sformatf(" pair %0d:", strategy.pair(k))};
            for (int l = 0; l < 4; l++) begin
              text = {text, $sformatf(" %0d/%0d", scratch.price[strategy.pair(k) * 4 + l],
                                      scratch.quantity[strategy.pair(k) * 4 + l])};
            end
          end
        end
        $display("%s", text);
        foreach (walk.steps[i]) begin
          $display("  model:   step %s", describe_report(walk.steps[i]));
        end
      end
      if (!walk.granted || walk.steps.size() == 0) begin
        return;
      end
      if (walk.steps[0] != received) begin
        return;
      end
      hypothesis = new();
      hypothesis.prefix = prefix;
      hypothesis.alternatives = alternatives;
      hypothesis.walk = walk;
      hypotheses.push_back(hypothesis);
    endfunction

    function void open_walk(report_t received);
      strategy_record strategy;
      int first;
      int last;
      longint grant;
      strategy = slots[received.slot];
      if (strategy == null || strategy.order_id != received.order_id) begin
        error($sformatf("FILL for a strategy that does not rest in its slot: %s (slot holds %s)",
                        describe_report(received), (strategy == null) ? "nothing" : strategy.describe()));
        // follow the DUT's commits if the strategy was just removed from this slot
        if (removed[received.slot] != null && removed[received.slot].order_id == received.order_id) begin
          hypotheses.delete();
          walk_fallback_prefix = 0;
          walk_cap = 0;
          walk_log.delete();
          walk_log.push_back(received);
          walk_open = 1;
          walk_slot = received.slot;
          walk_stamp = received.stamp;
          walk_strategy = removed[received.slot];
          walk_reports = 1;
          walk_detached = 1;
        end
        return;
      end
      walk_detached = 0;

      // words that must precede and words that may precede the lookup
      first = 0;
      last = words.size();
      if (offset_known) begin
        grant = grant_cycle(received.stamp);
        if (grant >= now) begin
          error($sformatf("FILL stamp %0d lies at bench cycle %0d, not before the report", received.stamp, grant));
        end
        for (int i = 0; i + queue_depth < words.size(); i++) begin
          if (words[i + queue_depth].cycle <= grant - 10) begin
            first = i + 1;
          end
        end
        for (int i = first; i < words.size(); i++) begin
          if (touches(words[i].word, strategy) && words[i].cycle > grant - 6) begin
            last = i;
            break;
          end
        end
      end
      apply_words(first);
      last -= first;

      // later words on other pairs commute with this walk but may follow the grant of the next one
      walk_cap = words.size();
      if (offset_known) begin
        for (int i = 0; i < words.size(); i++) begin
          if (words[i].cycle > grant - 6) begin
            walk_cap = i;
            break;
          end
        end
      end

      // uncertain levels on the strategy's pairs
      walk_relevant.delete();
      foreach (uncertain[u]) begin
        if (strategy.uses_pair(uncertain[u].index / 4) && walk_relevant.size() < 4) begin
          walk_relevant.push_back(u);
        end
      end

      hypotheses.delete();
      for (int mask = 0; mask < (1 << walk_relevant.size()); mask++) begin
        leg_book scratch;
        scratch = book.copy();
        foreach (walk_relevant[r]) begin
          if (mask[r]) begin
            scratch.price[uncertain[walk_relevant[r]].index] = uncertain[walk_relevant[r]].price;
            scratch.quantity[uncertain[walk_relevant[r]].index] = uncertain[walk_relevant[r]].quantity;
          end
        end
        for (int k = 0; k <= last; k++) begin
          if (k > 0) begin
            void'(scratch.apply(words[k - 1].word));
          end
          if (k == 0 || touches(words[k - 1].word, strategy)) begin
            try_hypothesis(scratch, strategy, received, k, mask);
          end
        end
      end

      if (hypotheses.size() == 0) begin
        walk_result expected;
        expected = simulate_walk(book.copy(), strategy, received.stamp);
        error($sformatf("FILL fits no order of the leg words: %s", describe_report(received)));
        error($sformatf("  strategy %s; words pending %0d, may precede %0d", strategy.describe(), words.size(),
                        last));
        if (!expected.granted) begin
          error("  with the words decided so far the strategy does not pass");
        end else if (expected.steps.size() == 0) begin
          error("  with the words decided so far the walk fills nothing");
        end else begin
          error($sformatf("  with the words decided so far: %s", describe_report(expected.steps[0])));
        end
      end
      walk_fallback_prefix = last;
      walk_log.delete();
      walk_log.push_back(received);
      walk_open = 1;
      walk_slot = received.slot;
      walk_stamp = received.stamp;
      walk_strategy = strategy;
      walk_reports = 1;
    endfunction

    function void continue_walk(report_t received);
      walk_hypothesis kept [$];
      walk_log.push_back(received);
      if (hypotheses.size() == 0) begin
        walk_reports++;
        return;
      end
      foreach (hypotheses[h]) begin
        if (hypotheses[h].walk.steps.size() > walk_reports && hypotheses[h].walk.steps[walk_reports] == received) begin
          kept.push_back(hypotheses[h]);
        end
      end
      if (kept.size() == 0) begin
        error($sformatf("FILL step %0d of a walk differs from the model: %s", walk_reports, describe_report(received)));
        if (hypotheses[0].walk.steps.size() > walk_reports) begin
          error($sformatf("  expected %s", describe_report(hypotheses[0].walk.steps[walk_reports])));
        end else begin
          error("  expected the walk to have ended");
        end
        // follow the DUT's reports from here on
        walk_fallback_prefix = 0;
        foreach (hypotheses[h]) begin
          if (hypotheses[h].prefix > walk_fallback_prefix) begin
            walk_fallback_prefix = hypotheses[h].prefix;
          end
        end
        hypotheses.delete();
      end else begin
        hypotheses = kept;
      end
      walk_reports++;
    endfunction

    function void apply_alternatives(leg_book target, int alternatives);
      foreach (walk_relevant[r]) begin
        if (alternatives[r]) begin
          target.price[uncertain[walk_relevant[r]].index] = uncertain[walk_relevant[r]].price;
          target.quantity[uncertain[walk_relevant[r]].index] = uncertain[walk_relevant[r]].quantity;
        end
      end
    endfunction

    // Applies the reported steps to target: each leg's level found by its price, C taken from the report
    function int unsigned apply_reported(leg_book target);
      for (int step = 0; step < walk_log.size(); step++) begin
        for (int k = 0; k < 4; k++) begin
          if (walk_strategy.used(k)) begin
            int pair = walk_strategy.pair(k);
            longint amount = longint'(walk_log[step].quantity) * longint'(walk_strategy.magnitude(k));
            for (int l = 0; l < 4; l++) begin
              if (target.quantity[pair * 4 + l] != 0 && target.price[pair * 4 + l] == walk_log[step].legs[k][31:0]
                  && longint'(target.quantity[pair * 4 + l]) >= amount) begin
                target.quantity[pair * 4 + l] -= 32'(amount);
                break;
              end
            end
            target.commits[pair] = walk_log[step].legs[k][39:32];
          end
        end
      end
      return (walk_log.size() > 0) ? walk_log[walk_log.size() - 1].remaining : walk_strategy.remaining;
    endfunction

    // Applies a walk to target: the model's steps when they match the reports, else the reports themselves
    function int unsigned apply_walk(leg_book target, walk_hypothesis hypothesis);
      walk_result walk;
      if (hypothesis != null && hypothesis.walk.steps.size() == walk_reports) begin
        walk = simulate_walk(target, walk_strategy, walk_stamp);
        return walk.remaining;
      end
      return apply_reported(target);
    endfunction

    // The book after a hypothesis: its alternatives, its prefix of the leg words, then its walk
    function leg_book book_after(walk_hypothesis hypothesis, int prefix);
      leg_book result;
      int unsigned ignored;
      result = book.copy();
      apply_alternatives(result, hypothesis.alternatives);
      for (int i = 0; i < prefix; i++) begin
        void'(result.apply(words[i].word));
      end
      ignored = apply_walk(result, hypothesis);
      return result;
    endfunction

    function void close_walk();
      walk_hypothesis chosen;
      walk_hypothesis other;
      walk_hypothesis kept [$];
      bit exact;
      int relevant [$];
      uncertain_level_t fresh [$];
      bit fresh_index [512];
      leg_book chosen_book;
      strategy_record strategy;
      chosen = null;
      other = null;
      exact = 0;
      if (hypotheses.size() == 0) begin
        apply_words((walk_fallback_prefix < walk_cap) ? walk_fallback_prefix : walk_cap);
        finish_walk(apply_reported(book));
        return;
      end
      foreach (hypotheses[h]) begin
        exact |= hypotheses[h].walk.steps.size() == walk_reports;
      end
      if (!exact) begin
        error($sformatf("walk of slot %0d stamp %0d ended after %0d FILL reports, the model expects %0d",
                        walk_slot, walk_stamp, walk_reports, hypotheses[0].walk.steps.size()));
      end
      foreach (hypotheses[h]) begin
        if (hypotheses[h].walk.steps.size() == walk_reports || !exact) begin
          if (hypotheses[h].prefix > walk_cap) begin
            hypotheses[h].prefix = walk_cap;
          end
          kept.push_back(hypotheses[h]);
          if (chosen == null || hypotheses[h].prefix > chosen.prefix
              || (hypotheses[h].prefix == chosen.prefix
                  && $countones(hypotheses[h].alternatives) < $countones(chosen.alternatives))) begin
            chosen = hypotheses[h];
          end
          if (other == null || hypotheses[h].prefix < other.prefix) begin
            other = hypotheses[h];
          end
        end
      end
      strategy = walk_strategy;
      if (trace) begin
        $display("  model cycle %0d: walk of slot %0d closes after %0d reports, %0d words before it (%0d..%0d fit)",
                 now, walk_slot, walk_reports, chosen.prefix, other.prefix, chosen.prefix);
      end

      // words that may equally have come after the walk
      if (other.prefix < chosen.prefix) begin
        leg_book early;
        leg_book late;
        int unsigned ignored;
        early = book.copy();
        late = book.copy();
        apply_alternatives(early, other.alternatives);
        apply_alternatives(late, chosen.alternatives);
        for (int i = 0; i < other.prefix; i++) begin
          void'(early.apply(words[i].word));
        end
        ignored = apply_walk(early, other);
        for (int i = 0; i < chosen.prefix; i++) begin
          outcome_e before_walk;
          before_walk = late.apply(words[i].word);
          if (i >= other.prefix) begin
            outcome_e after_walk;
            after_walk = early.apply(words[i].word);
            if (before_walk == OUTCOME_APPLIED && after_walk == OUTCOME_DROPPED) begin
              ambiguous_down++;
            end else if (before_walk == OUTCOME_DROPPED && after_walk == OUTCOME_APPLIED) begin
              ambiguous_up++;
            end
          end
        end
      end

      // levels whose contents differ between the surviving orders, each after its own walk and the chosen
      // prefix, so that a word the chosen order applies before the walk does not settle them
      chosen_book = book_after(chosen, chosen.prefix);
      for (int i = 0; i < 512; i++) begin
        fresh_index[i] = 0;
      end
      foreach (kept[h]) begin
        if (kept[h] != chosen) begin
          leg_book alternative;
          alternative = book_after(kept[h], kept[h].prefix);
          for (int i = kept[h].prefix; i < chosen.prefix; i++) begin
            void'(alternative.apply(words[i].word));
          end
          for (int index = 0; index < 512; index++) begin
            if (!fresh_index[index] && (alternative.price[index] != chosen_book.price[index]
                                        || alternative.quantity[index] != chosen_book.quantity[index])) begin
              uncertain_level_t level;
              level.index = index;
              level.price = alternative.price[index];
              level.quantity = alternative.quantity[index];
              fresh.push_back(level);
              fresh_index[index] = 1;
            end
          end
        end
      end

      // the relevant levels are replaced by what the surviving orders leave
      apply_alternatives(book, chosen.alternatives);
      relevant = walk_relevant;
      relevant.sort();
      for (int i = relevant.size() - 1; i >= 0; i--) begin
        uncertain.delete(relevant[i]);
      end
      walk_relevant.delete();

      apply_words(chosen.prefix);
      finish_walk(apply_walk(book, chosen));
      foreach (fresh[f]) begin
        forget_uncertain(fresh[f].index);
        uncertain.push_back(fresh[f]);
      end
    endfunction

    function void finish_walk(int unsigned remaining);
      walk_strategy.remaining = remaining;
      if (remaining == 0 && !walk_detached) begin
        removed[walk_strategy.slot] = walk_strategy;
        slots[walk_strategy.slot] = null;
        freed_cycle[walk_strategy.slot] = now;
        filled_known[walk_strategy.slot] = 1;
        filled_order[walk_strategy.slot] = walk_strategy.order_id;
        filled_cycle[walk_strategy.slot] = walk_last_cycle;
      end
      walks++;
      walk_open = 0;
      hypotheses.delete();
      walk_log.delete();
    endfunction

    // ANSWERS TO STRATEGY WORDS
    // A slot freed less than free_window cycles before an entry's handshake may still wait for its map clears
    function bit recently_freed(int slot, longint taken);
      return freed_cycle[slot] >= 0 && taken - freed_cycle[slot] <= free_window;
    endfunction

    function int lowest_free(longint taken);
      for (int s = 0; s < 256; s++) begin
        if (slots[s] == null && !recently_freed(s, taken)) begin
          return s;
        end
      end
      return -1;
    endfunction

    function bit slot_possible(int slot, longint taken);
      if (slots[slot] != null) begin
        return 0;
      end
      for (int s = 0; s < slot; s++) begin
        if (slots[s] == null && !recently_freed(s, taken)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void answer(report_t received);
      strategy_arrival_t arrival;
      if (arrivals.size() == 0) begin
        error($sformatf("answer with no strategy word outstanding: %s", describe_report(received)));
        return;
      end
      arrival = arrivals.pop_front();
      if (arrival.word.opcode == 2'(STRATEGY_CANCEL)) begin
        cancel_answer(received, arrival);
      end else begin
        entry_answer(received, arrival);
      end
    endfunction

    function void entry_answer(report_t received, strategy_arrival_t arrival);
      report_t expected;
      int reason;
      reason = entry_reason(arrival.word);
      expected = '0;
      expected.order_id = arrival.word.order_id;
      if (reason != 0) begin
        expected.kind = 3'(REPORT_ENTRY_REJECT);
        expected.reason = 4'(reason);
        if (received != expected) begin
          error($sformatf("entry answer %s, expected %s", describe_report(received), describe_report(expected)));
        end
        counters[ENTRY_REJECTS]++;
        return;
      end
      if (received.kind == 3'(REPORT_ENTRY_ACK)) begin
        int slot = received.slot;
        expected.kind = 3'(REPORT_ENTRY_ACK);
        expected.slot = received.slot;
        expected.remaining = arrival.word.quantity;
        if (received != expected) begin
          error($sformatf("entry answer %s, expected %s", describe_report(received), describe_report(expected)));
        end
        if (!slot_possible(slot, arrival.cycle)) begin
          error($sformatf("entry order %0d took slot %0d, the lowest free slot is %0d%s", arrival.word.order_id,
                          slot, lowest_free(arrival.cycle), (slots[slot] != null) ? " and the slot is taken" : ""));
        end
        slots[slot] = decode_entry(arrival.word, slot);
        counters[ENTRIES]++;
        return;
      end
      expected.kind = 3'(REPORT_ENTRY_REJECT);
      expected.reason = 4'(REASON_FULL);
      if (received != expected) begin
        error($sformatf("entry answer %s, expected an ENTRY_ACK or %s", describe_report(received),
                        describe_report(expected)));
      end else if (lowest_free(arrival.cycle) >= 0) begin
        error($sformatf("entry order %0d rejected as FULL while slot %0d is free", arrival.word.order_id,
                        lowest_free(arrival.cycle)));
      end
      counters[ENTRY_REJECTS]++;
    endfunction

    function void cancel_answer(report_t received, strategy_arrival_t arrival);
      report_t expected;
      int slot;
      strategy_record record;
      slot = arrival.word.limit[7:0];
      // A cancel of the walking strategy is answered after the walk's last FILL report, one with another order ID
      // at once, while the walk goes on.
      if (walk_open && walk_slot == slot && slots[slot] != null && slots[slot].order_id == arrival.word.order_id) begin
        close_walk();
      end
      record = slots[slot];
      expected = '0;
      expected.order_id = arrival.word.order_id;
      expected.slot = 8'(slot);
      if (record != null && record.order_id == arrival.word.order_id) begin
        expected.kind = 3'(REPORT_CANCEL_ACK);
        expected.quantity = 16'(record.remaining);
        if (received != expected) begin
          error($sformatf("cancel answer %s, expected %s", describe_report(received), describe_report(expected)));
        end
        removed[slot] = slots[slot];
        slots[slot] = null;
        freed_cycle[slot] = now;
        filled_known[slot] = 0;
        counters[(received.kind == 3'(REPORT_CANCEL_ACK)) ? CANCELS : CANCEL_REJECTS]++;
        return;
      end
      expected.kind = 3'(REPORT_CANCEL_REJECT);
      expected.reason = 4'(REASON_NOT_FOUND);
      if (received.reason == 4'(REASON_FILLED) && filled_known[slot] && filled_order[slot] == arrival.word.order_id
          && arrival.cycle <= filled_cycle[slot] + filled_window) begin
        expected.reason = 4'(REASON_FILLED);
      end
      if (received != expected) begin
        error($sformatf("cancel answer %s, expected %s", describe_report(received), describe_report(expected)));
      end
      counters[(received.kind == 3'(REPORT_CANCEL_ACK)) ? CANCELS : CANCEL_REJECTS]++;
    endfunction

    // RESTING STRATEGIES THAT COULD FILL
    // Counts them on a copy of the book with every word and the open walk applied, without changing the model.
    function int fillable_at_rest();
      leg_book scratch;
      int result;
      int walk_remaining;
      int first;
      result = 0;
      walk_remaining = -1;
      first = 0;
      if (walk_open && hypotheses.size() > 0) begin
        walk_hypothesis longest;
        longest = null;
        foreach (hypotheses[h]) begin
          if (longest == null || hypotheses[h].prefix > longest.prefix) begin
            longest = hypotheses[h];
          end
        end
        first = (longest.prefix < walk_cap) ? longest.prefix : walk_cap;
        scratch = book_after(longest, first);
      end else begin
        scratch = book.copy();
        if (walk_open) begin
          first = (walk_fallback_prefix < walk_cap) ? walk_fallback_prefix : walk_cap;
          for (int i = 0; i < first; i++) begin
            void'(scratch.apply(words[i].word));
          end
          void'(apply_reported(scratch));
        end
      end
      if (walk_open && walk_log.size() > 0) begin
        walk_remaining = walk_log[walk_log.size() - 1].remaining;
      end
      for (int i = first; i < words.size(); i++) begin
        void'(scratch.apply(words[i].word));
      end
      for (int s = 0; s < 256; s++) begin
        if (slots[s] != null) begin
          walk_result walk;
          int unsigned saved;
          saved = slots[s].remaining;
          if (walk_open && !walk_detached && s == walk_slot && walk_remaining >= 0) begin
            slots[s].remaining = walk_remaining;
          end
          if (slots[s].remaining != 0) begin
            walk = simulate_walk(scratch.copy(), slots[s], 16'd0);
            if (walk.granted && walk.steps.size() > 0) begin
              result++;
            end
          end
          slots[s].remaining = saved;
        end
      end
      return result;
    endfunction

    // DRAIN
    function void drain(longint cycle);
      now = cycle;
      if (walk_open) begin
        close_walk();
      end
      apply_words(words.size());
      if (arrivals.size() != 0) begin
        error($sformatf("%0d strategy words have no answer", arrivals.size()));
      end
      if (uncertain.size() != 0) begin
        error($sformatf("%0d leg-book levels still depend on an order that no report showed", uncertain.size()));
      end
      for (int s = 0; s < 256; s++) begin
        if (slots[s] != null) begin
          walk_result walk;
          walk = simulate_walk(book.copy(), slots[s], 16'd0);
          if (walk.granted && walk.steps.size() > 0) begin
            error($sformatf("strategy %s can still fill %0d at rest: %s", slots[s].describe(),
                            walk.steps[0].quantity, describe_report(walk.steps[0])));
          end
        end
      end
    endfunction

    function void check_counters(longint values [COUNTERS]);
      longint refusals;
      for (int i = 0; i < COUNTERS; i++) begin
        values[i] = values[i] & 64'hFFFF_FFFF;
      end
      for (int i = UPD_APPLIED; i <= CANCEL_REJECTS; i++) begin
        longint low = counters[i];
        longint high = counters[i];
        if (i == UPD_APPLIED) begin
          low -= ambiguous_down;
          high += ambiguous_up;
        end
        if (i == UPD_DROPPED) begin
          low -= ambiguous_up;
          high += ambiguous_down;
        end
        if (values[i] < low || values[i] > high) begin
          error($sformatf("counter %s reads %0d, the model gives %0d%s", counter_name(i), values[i], counters[i],
                          (low != high) ? $sformatf(" (range %0d..%0d)", low, high) : ""));
        end
      end
      if (values[FILL_STEPS] != counters[FILL_STEPS]) begin
        error($sformatf("counter FILL_STEPS reads %0d, %0d FILL reports arrived", values[FILL_STEPS],
                        counters[FILL_STEPS]));
      end
      refusals = values[REFUSED_STALE] + values[REFUSED_SHIFTING] + values[REFUSED_LOCKED] + values[REFUSED_HEADROOM]
                 + values[REFUSED_WALKER_FULL] + values[REFUSED_REPORT_FULL];
      if (values[EVALUATIONS] != values[GRANTS] + values[NO_MATCH] + refusals) begin
        error($sformatf("EVALUATIONS %0d differs from GRANTS %0d + NO_MATCH %0d + refusals %0d", values[EVALUATIONS],
                        values[GRANTS], values[NO_MATCH], refusals));
      end
      if (values[GRANTS] < walks) begin
        error($sformatf("GRANTS %0d is below the %0d walks that reported fills", values[GRANTS], walks));
      end
    endfunction
  endclass

  // NORTH BOOK
  class north_fill;
    longint due;
    int legs;
    int pair [4];
    int unsigned price [4];
    longint amount [4];
  endclass

  class north_book;
    int unsigned price [512];
    int unsigned quantity [512];
    int unsigned count [128];
    leg_word_t outbox [$];
    longint outbox_due [$];       // earliest handshake cycle of each word
    north_fill fills [$];
    int delay;                    // cycles from a FILL report to the north book applying it
    bit hold;                     // fills wait while set
    bit compact;                  // an emptied level is removed and the deeper ones move up
    int unsigned depth_low;       // quantity range of a level appended at the back
    int unsigned depth_high;
    int applied_fills;
    random_source random;

    function new(random_source source);
      random = source;
      delay = 20;
      hold = 0;
      compact = 0;
      depth_low = 0;
      depth_high = 0;
      applied_fills = 0;
      for (int i = 0; i < 512; i++) begin
        price[i] = 0;
        quantity[i] = 0;
      end
      for (int i = 0; i < 128; i++) begin
        count[i] = 0;
      end
    endfunction

    function void send(int series, int side, int level, bit last, longint due = 0);
      leg_word_t word;
      int index = pair_of(series, side) * 4 + level;
      word = '0;
      word.opcode = 2'(LEG_LEVEL);
      word.series = 6'(series);
      word.side = 1'(side);
      word.level = 2'(level);
      word.last = last;
      word.count = 8'(count[pair_of(series, side)]);
      word.price = price[index];
      word.quantity = quantity[index];
      outbox.push_back(word);
      outbox_due.push_back(due);
    endfunction

    function void send_raw(leg_word_t word, longint due = 0);
      outbox.push_back(word);
      outbox_due.push_back(due);
    endfunction

    function void set_level(int series, int side, int level, int unsigned new_price, int unsigned new_quantity,
                            bit last = 1, longint due = 0);
      int index = pair_of(series, side) * 4 + level;
      price[index] = new_price;
      quantity[index] = new_quantity;
      send(series, side, level, last, due);
    endfunction

    function void send_pair(int pair, longint due = 0);
      for (int level = 0; level < 4; level++) begin
        send(pair / 2, pair % 2, level, level == 3, due);
      end
    endfunction

    // Four levels of one side at once, sent as one change
    function void set_pair(int series, int side, int unsigned prices [4], int unsigned quantities [4], longint due = 0);
      for (int level = 0; level < 4; level++) begin
        price[pair_of(series, side) * 4 + level] = prices[level];
        quantity[pair_of(series, side) * 4 + level] = quantities[level];
      end
      send_pair(pair_of(series, side), due);
    endfunction

    function void sync(bit every_level);
      leg_word_t word;
      word = '0;
      word.opcode = 2'(LEG_SYNC);
      word.last = 1'b1;
      outbox.push_back(word);
      outbox_due.push_back(0);
      for (int pair = 0; pair < 128; pair++) begin
        bit any = 0;
        for (int level = 0; level < 4; level++) begin
          any |= quantity[pair * 4 + level] != 0;
        end
        if (every_level || any) begin
          send_pair(pair);
        end
      end
    endfunction

    function void queue_fill(report_t report, strategy_record strategy, longint now);
      north_fill fill;
      fill = new();
      fill.due = now + delay;
      fill.legs = 0;
      for (int k = 0; k < 4; k++) begin
        if (strategy.used(k)) begin
          fill.pair[fill.legs] = strategy.pair(k);
          fill.price[fill.legs] = report.legs[k][31:0];
          fill.amount[fill.legs] = longint'(report.quantity) * longint'(strategy.magnitude(k));
          fill.legs++;
        end
      end
      fills.push_back(fill);
    endfunction

    function void remove_level(int pair, int level);
      int base = pair * 4;
      int unsigned deepest;
      for (int l = level; l < 3; l++) begin
        price[base + l] = price[base + l + 1];
        quantity[base + l] = quantity[base + l + 1];
      end
      deepest = 0;
      for (int l = 0; l < 3; l++) begin
        if (quantity[base + l] != 0) begin
          deepest = price[base + l];
        end
      end
      if (depth_high > 0 && deepest != 0) begin
        price[base + 3] = (pair % 2 == 1) ? deepest + 1 : deepest - 1;
        quantity[base + 3] = random.range(depth_low, depth_high);
      end else begin
        price[base + 3] = 0;
        quantity[base + 3] = 0;
      end
    endfunction

    function void apply_fill(north_fill fill);
      for (int leg = 0; leg < fill.legs; leg++) begin
        int pair = fill.pair[leg];
        for (int l = 0; l < 4; l++) begin
          int index = pair * 4 + l;
          if (quantity[index] != 0 && price[index] == fill.price[leg]) begin
            if (longint'(quantity[index]) > fill.amount[leg]) begin
              quantity[index] = quantity[index] - 32'(fill.amount[leg]);
            end else begin
              quantity[index] = 0;
              if (compact) begin
                remove_level(pair, l);
              end
            end
            break;
          end
        end
        count[pair] = (count[pair] + 1) & 255;
        send_pair(pair);
      end
      applied_fills++;
    endfunction

    function void tick(longint now);
      while (!hold && fills.size() > 0 && fills[0].due <= now) begin
        apply_fill(fills.pop_front());
      end
    endfunction

    function void apply_all_fills();
      while (fills.size() > 0) begin
        apply_fill(fills.pop_front());
      end
    endfunction

    function void zero_counts();
      for (int i = 0; i < 128; i++) begin
        count[i] = 0;
      end
    endfunction

    function bit idle();
      return outbox.size() == 0 && fills.size() == 0;
    endfunction
  endclass

endpackage
