  // BOOK SETUP
  function automatic int unsigned middle_price(int series);
    return 1000 + 16 * series;
  endfunction

  // Four levels on each side around the series' middle price
  function automatic void base_book(int series, int unsigned quantity_low = 20, int unsigned quantity_high = 200);
    int unsigned middle;
    middle = middle_price(series);
    for (int level = 0; level < 4; level++) begin
      north.price[pair_of(series, 1) * 4 + level] = middle + 1 + level;
      north.quantity[pair_of(series, 1) * 4 + level] = random.range(quantity_low, quantity_high);
      north.price[pair_of(series, 0) * 4 + level] = middle - 1 - level;
      north.quantity[pair_of(series, 0) * 4 + level] = random.range(quantity_low, quantity_high);
    end
  endfunction

  function automatic longint north_best_price(int pair);
    for (int level = 0; level < 4; level++) begin
      if (north.quantity[pair * 4 + level] != 0) begin
        return longint'(north.price[pair * 4 + level]);
      end
    end
    return -1;
  endfunction

  // An entry of legs_low..legs_high legs on distinct series, with its limit margin ticks from the north's price
  function automatic strategy_word_t random_entry(int first_series, int last_series, int legs_low, int legs_high,
                                                  int margin_low, int margin_high, int quantity_high,
                                                  int ratio_high = 3);
    strategy_word_t word;
    int legs;
    int chosen [$];
    int positions [4];
    longint implied;
    bit priced;
    bit sell;
    int ratios [4];
    legs = random.range(legs_low, legs_high);
    if (legs > last_series - first_series + 1) begin
      legs = last_series - first_series + 1;
    end
    while (chosen.size() < legs) begin
      int series = random.range(first_series, last_series);
      bit fresh = 1;
      foreach (chosen[i]) begin
        if (chosen[i] == series) begin
          fresh = 0;
        end
      end
      if (fresh) begin
        chosen.push_back(series);
      end
    end
    for (int k = 0; k < 4; k++) begin
      positions[k] = k;
    end
    for (int k = 3; k > 0; k--) begin
      int other = random.below(k + 1);
      int keep = positions[k];
      positions[k] = positions[other];
      positions[other] = keep;
    end
    sell = random.chance(50);
    implied = 0;
    priced = 1;
    word = entry_word(sell, random.range(1, quantity_high), 0);
    for (int i = 0; i < legs; i++) begin
      int magnitude = random.chance(90) ? random.range(1, ratio_high) : random.range(1, 15);
      int ratio = random.chance(50) ? magnitude : -magnitude;
      longint price = north_best_price(pair_of(chosen[i], (ratio > 0) ? 1 : 0));
      if (price < 0) begin
        priced = 0;
      end
      implied += longint'(ratio) * price;
      word = with_leg(word, positions[i], sell ? -ratio : ratio, chosen[i]);
    end
    if (!priced) begin
      implied = 0;
    end
    implied += random.range(margin_low, margin_high);
    word.limit = 32'(sell ? -implied : implied);
    return word;
  endfunction

  // One change of the north book: a level's quantity, a move of a whole side, or a new best level
  function automatic void random_update(int first_series, int last_series, int empty_percent = 5);
    int series;
    int side;
    int pair;
    int kind;
    int unsigned middle;
    series = random.range(first_series, last_series);
    side = random.below(2);
    pair = pair_of(series, side);
    middle = middle_price(series);
    kind = random.below(100);
    if (kind < 70) begin
      int level = random.below(4);
      int unsigned quantity = random.chance(empty_percent) ? 0 : random.range(1, 300);
      if (north.quantity[pair * 4 + level] == 0 && north.price[pair * 4 + level] == 0) begin
        north.price[pair * 4 + level] = side ? middle + 1 + level : middle - 1 - level;
      end
      north.set_level(series, side, level, north.price[pair * 4 + level], quantity);
    end else begin
      int unsigned prices [4];
      int unsigned quantities [4];
      int unsigned best;
      int move = random.chance(50) ? 1 : -1;
      best = north.price[pair * 4];
      if (best == 0) begin
        best = side ? middle + 1 : middle - 1;
      end
      if (side == 1) begin
        best = best + move;
        if (best < middle - 6 || best > middle + 10) begin
          best = middle + 1;
        end
      end else begin
        best = best + move;
        if (best > middle + 6 || best < middle - 10) begin
          best = middle - 1;
        end
      end
      for (int level = 0; level < 4; level++) begin
        prices[level] = side ? best + level : best - level;
        quantities[level] = random.range(1, 300);
      end
      north.set_pair(series, side, prices, quantities);
    end
  endfunction

  function automatic int legs_of(strategy_word_t word);
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (word.legs[k][4:0] != 5'd0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint taken_at(leg_word_t word);
    for (int i = leg_log.size() - 1; i >= 0; i--) begin
      if (leg_log[i].word == word) begin
        return leg_log[i].cycle;
      end
    end
    return -1;
  endfunction

  task automatic set_control(logic [31:0] value);
    write_register(ADDRESS_CONTROL, value);
  endtask

  task automatic counter_delta_start(output longint values [COUNTERS]);
    read_counters(values);
  endtask

  task automatic expect_counter_rise(longint baseline [COUNTERS], int index, string reason);
    longint now_value;
    read_counter(index, now_value);
    if (now_value <= baseline[index]) begin
      fail($sformatf("%s: %s did not rise (%0d)", reason, counter_name(index), now_value));
    end else begin
      $display("cycle %0d %s: %s rose by %0d", cycle, reason, counter_name(index), now_value - baseline[index]);
    end
  endtask

  task automatic enter_and_wait(strategy_word_t word, output int slot);
    send_strategy(word);
    wait_answer(word.order_id);
    slot = (answer_kind.exists(word.order_id) && answer_kind[word.order_id] == REPORT_ENTRY_ACK)
           ? answer_slot[word.order_id] : -1;
  endtask

  // Cancels a strategy if it still rests
  task automatic remove_if_resting(int unsigned order_id);
    int slot;
    if (!answer_kind.exists(order_id) || answer_slot[order_id] < 0) begin
      return;
    end
    for (int s = 0; s < 256; s++) begin
      if (reference.slots[s] != null && reference.slots[s].order_id == order_id) begin
        send_strategy(cancel_word(s, order_id));
        wait_idle();
        return;
      end
    end
  endtask

  task automatic cancel_everything();
    for (int s = 0; s < 256; s++) begin
      if (reference.slots[s] != null) begin
        send_strategy(cancel_word(s, reference.slots[s].order_id));
      end
    end
    wait_idle(150, 40000);
  endtask

  // Cycles from an update's handshake to the grant of a one-leg strategy that it makes marketable
  task automatic measure_grant_delay(int series, output int delay);
    strategy_word_t word;
    leg_word_t trigger;
    longint due;
    north.set_level(series, 1, 0, 100, 10);
    wait_idle();
    word = with_leg(entry_word(0, 2, 95), 0, 1, series);
    send_strategy(word);
    wait_idle();
    due = schedule(4);
    north.set_level(series, 1, 0, 95, 10, 1, due);
    trigger = north.outbox[north.outbox.size() - 1];
    wait_idle();
    delay = -1;
    if (!first_fill_stamp.exists(word.order_id)) begin
      fail("grant delay: the strategy did not fill");
    end else if (taken_at(trigger) != due) begin
      fail($sformatf("grant delay: the update was taken at %0d, not %0d", taken_at(trigger), due));
    end else begin
      delay = int'(grant_of(first_fill_stamp[word.order_id]) - due);
      $display("cycle %0d: update to grant %0d cycles", cycle, delay);
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint baseline;
    longint after;
    longint first_update;
    longint sample_end;
    longint mark;
    longint evaluation_cycles;
    longint rate;
    longint read_pair_rate;
    longint shift_pair_rate;
    int latency_max;
    int shapes [5];
    bit phase_done;
    watchdog_cycles = 60000;
    shapes = '{default: 0};
    leg_log_on = 1;
    north.delay = 12;
    for (int series = 0; series < 64; series++) begin
      base_book(series);
    end
    north.sync(0);
    wait_idle();

    // resting strategies that fit the lanes and do not fill, on series 0 to 55
    for (int i = 0; i < 224; i++) begin
      strategy_word_t word;
      word = random_entry(0, 55, 1, lanes, -6000, -4000, 50);
      shapes[legs_of(word)]++;
      send_strategy(word);
    end
    wait_idle();
    $display("cycle %0d: workload strategies of 1, 2, 3 and 4 legs: %0d %0d %0d %0d", cycle, shapes[1], shapes[2],
             shapes[3], shapes[4]);
    for (int legs = 1; legs <= 4; legs++) begin
      if ((legs <= lanes) != (shapes[legs] > 0)) begin
        fail($sformatf("the workload has %0d strategies of %0d legs with %0d lanes", shapes[legs], legs, lanes));
      end
    end

    // sustained updates
    read_counter(EVALUATIONS, baseline);
    wait_cycles(30);
    mark = leg_handshakes;
    phase_done = 0;
    fork
      begin
        while (!phase_done) begin
          @(posedge clk);
          if (north.outbox.size() < 2 && random.chance(35)) begin
            random_update(0, 55, 2);
          end
        end
      end
      begin
        wait (leg_handshakes > mark);
        first_update = leg_last_cycle;
        wait_cycles(4000);
        read_counter(EVALUATIONS, after);
        sample_end = last_read_accept + read_sample_delay;
        phase_done = 1;
      end
    join
    // The first evaluation closes the grant cycle, cycle 13 when the handshake is cycle 0, and a read takes the
    // events of the cycles closing before its sampling cycle.
    evaluation_cycles = sample_end - first_update - 13;
    rate = ((after - baseline) * 1000) / evaluation_cycles;
    $display("cycle %0d: %0d evaluations in %0d cycles of updates (%0d updates taken)", cycle, after - baseline,
             evaluation_cycles, leg_handshakes - mark);
    if (rate < 950) begin
      fail($sformatf("evaluations per 1,000 cycles %0d, below 950", rate));
    end
    if (fill_reports_received != 0) begin
      fail("a workload strategy filled");
    end
    drain_and_check("workload updates");

    // latency, one marketable strategy at a time on series 56 to 63
    latency_max = 0;
    for (int trial = 0; trial < 8; trial++) begin
      strategy_word_t word;
      leg_word_t trigger;
      longint due;
      longint grant;
      int legs;
      int first;
      int unsigned trigger_price;
      longint implied;
      legs = 1 + trial % 4;
      first = 56 + trial;
      word = entry_word(trial % 2, 2, 0);
      implied = 0;
      for (int k = 0; k < legs; k++) begin
        int series = 56 + (trial + k) % 8;
        int ratio = (k % 2 == 0) ? 1 : -1;
        implied += longint'(ratio) * north_best_price(pair_of(series, (ratio > 0) ? 1 : 0));
        word = with_leg(word, (k + trial) % 4, (trial % 2 == 1) ? -ratio : ratio, series);
      end
      implied -= 1;
      word.limit = 32'((trial % 2 == 1) ? -implied : implied);
      send_strategy(word);
      wait_idle();
      // align the update's handshake to either clk phase of axi_clk
      @(posedge clk);
      if (axi_clk != trial % 2) begin
        @(posedge clk);
      end
      due = schedule(4);
      trigger_price = north.price[pair_of(first, 1) * 4] - 1;
      north.set_level(first, 1, 0, trigger_price, north.quantity[pair_of(first, 1) * 4], 1, due);
      trigger = north.outbox[north.outbox.size() - 1];
      wait_idle();
      if (!first_fill_stamp.exists(word.order_id)) begin
        fail($sformatf("latency trial %0d: the strategy did not fill", trial));
        continue;
      end
      if (taken_at(trigger) != due) begin
        fail($sformatf("latency trial %0d: the update was taken at %0d, not %0d", trial, taken_at(trigger), due));
        continue;
      end
      // grant_of names the grant cycle by the edge that opens it and the handshake is named by the edge that
      // closes cycle 0, so the pipeline table's cycle number of the grant is one more than the difference.
      grant = grant_of(first_fill_stamp[word.order_id]) + 1;
      $display("cycle %0d: latency trial %0d, %0d legs: handshake %0d, grant %0d, %0d cycles", cycle, trial, legs,
               due, grant, grant - due);
      if (grant - due > latency_max) begin
        latency_max = int'(grant - due);
      end
      if (grant - due > 14) begin
        fail($sformatf("latency trial %0d: %0d cycles from the update to the grant, over 14", trial, grant - due));
      end else if (legs <= lanes && grant - due != 13) begin
        fail($sformatf("latency trial %0d: grant in cycle %0d after the update, the pipeline table gives 13", trial,
                       grant - due));
      end
    end
    $display("FIGURE grant_latency_cycles %0d", latency_max);
    drain_and_check("workload latency");

    // the same goal while the updates land on the pair that every candidate reads, one word or two a change
    read_pair_workload(read_pair_rate);
    shift_pair_workload(shift_pair_rate);
    rate = (read_pair_rate < rate) ? read_pair_rate : rate;
    rate = (shift_pair_rate < rate) ? shift_pair_rate : rate;
    $display("FIGURE evals_per_kcycle %0d", rate);
    issue_hold_cycles();
  endtask

  // WORKLOAD ON ONE PAIR
  // Resting strategies of LANES legs that never pass. Leg 0 buys the ask of series 0 and leg 1 sells the bid of
  // series 1, so an update on the ask of series 0 reaches a pair that every candidate reads, and one on the bid of
  // series 0 makes them pending without touching a pair that they read.
  function automatic strategy_word_t one_pair_entry();
    strategy_word_t word;
    word = entry_word(0, 1, -100000);
    for (int k = 0; k < lanes; k++) begin
      word = with_leg(word, k, (k % 2 == 0) ? 1 : -1, k);
    end
    return word;
  endfunction

  // Cycles between two counter reads and the evaluations and displaced candidates between them, while an update
  // on one side of series 0 keeps the strategies pending every period cycles. Both reads take the same time, so
  // the two counters cover windows of the same length.
  task automatic one_pair_window(int side, int period, int updates, output longint cycles, output longint evaluations,
                                 output longint displaced);
    longint evaluations_before;
    longint evaluations_after;
    longint displaced_before;
    longint displaced_after;
    longint start;
    read_counter(EVALUATIONS, evaluations_before);
    start = last_read_accept + read_sample_delay;
    read_counter(REFUSED_DISPLACED, displaced_before);
    for (int i = 0; i < updates; i++) begin
      north.set_level(0, side, 3, (side == 1) ? 2000 + i % 7 : 500 - i % 7, 100);
      wait_cycles(period);
    end
    read_counter(EVALUATIONS, evaluations_after);
    cycles = last_read_accept + read_sample_delay - start;
    read_counter(REFUSED_DISPLACED, displaced_after);
    evaluations = evaluations_after - evaluations_before;
    displaced = displaced_after - displaced_before;
  endtask

  task automatic read_pair_workload(output longint rate);
    longint cycles;
    longint evaluations;
    longint displaced;
    cancel_everything();
    for (int k = 0; k < lanes; k++) begin
      for (int level = 0; level < 4; level++) begin
        north.set_level(k, (k % 2 == 0) ? 1 : 0, level, (k % 2 == 0) ? 1000 + level : 990 - level, 100, level == 3);
      end
    end
    wait_idle();
    for (int i = 0; i < 200; i++) begin
      send_strategy(one_pair_entry());
    end
    wait_idle();
    one_pair_window(1, 150, 4, cycles, evaluations, displaced);
    one_pair_window(1, 150, 27, cycles, evaluations, displaced);
    rate = (evaluations * 1000) / cycles;
    $display("cycle %0d: %0d evaluations in %0d cycles, an update on the read pair every 150 cycles (displaced %0d)", cycle,
             evaluations, cycles, displaced);
    if (rate < 950) begin
      fail($sformatf("evaluations per 1,000 cycles %0d with an update on the read pair every 150 cycles, below 950", rate));
    end
    drain_and_check("workload on one pair");
  endtask

  // The same pair with each change sent as two words, the closing word 20 cycles after the first, a spacing that
  // the north book is free to use. Between the two words the candidates are refused as shifting, and each of them
  // is an evaluation.
  task automatic shift_pair_window(int period, int gap, int changes, output longint cycles,
                                   output longint evaluations);
    longint evaluations_before;
    longint evaluations_after;
    longint start;
    read_counter(EVALUATIONS, evaluations_before);
    start = last_read_accept + read_sample_delay;
    for (int i = 0; i < changes; i++) begin
      longint due;
      due = schedule(4);
      north.set_level(0, 1, 2, 1002 + i % 3, 100, 0, due);
      north.set_level(0, 1, 3, 2000 + i % 7, 100, 1, due + gap);
      wait_cycles(period);
    end
    read_counter(EVALUATIONS, evaluations_after);
    cycles = last_read_accept + read_sample_delay - start;
    evaluations = evaluations_after - evaluations_before;
  endtask

  task automatic shift_pair_workload(output longint rate);
    longint cycles;
    longint evaluations;
    shift_pair_window(150, 20, 4, cycles, evaluations);
    shift_pair_window(150, 20, 27, cycles, evaluations);
    rate = (evaluations * 1000) / cycles;
    $display("cycle %0d: %0d evaluations in %0d cycles, a two-word change on the read pair every 150 cycles", cycle,
             evaluations, cycles);
    if (rate < 950) begin
      fail($sformatf("evaluations per 1,000 cycles %0d with a two-word change on the read pair every 150 cycles, below 950",
                     rate));
    end
    drain_and_check("workload on one pair, two-word changes");
  endtask

  // ISSUE HOLDS
  // In a stream of one evaluation a cycle, an entry, a cancel that removes a strategy, and a remaining-quantity
  // write behind a full buffer each take one cycle in which issue picks nothing.
  task automatic hold_window(int kind, int count, output longint lost);
    longint cycles;
    longint evaluations;
    longint displaced;
    int unsigned orders [$];
    one_pair_window(0, 150, 4, cycles, evaluations, displaced);
    for (int s = 0; s < 256 && kind == 2; s++) begin
      if (reference.slots[s] != null && reference.slots[s].order_id >= hold_first_order && orders.size() < count) begin
        orders.push_back(reference.slots[s].order_id);
        send_strategy(cancel_word(s, reference.slots[s].order_id));
      end
    end
    for (int i = 0; i < count && kind == 1; i++) begin
      send_strategy(with_leg(entry_word(0, 1, -100000), 0, 1, 2));
    end
    if (kind == 3) begin
      north.set_level(4, 1, 0, 100, 3);
      north.set_level(5, 1, 0, 100, 3);
    end
    one_pair_window(0, 150, 8, cycles, evaluations, displaced);
    lost = cycles - evaluations - displaced;
  endtask

  int unsigned hold_first_order;

  task automatic issue_hold_cycles();
    longint lost;
    longint worst;
    hold_first_order = next_order;
    hold_window(0, 0, lost);
    $display("cycle %0d: %0d cycles with no pick in a quiet stream", cycle, lost);
    if (lost != 0) begin
      fail($sformatf("%0d cycles with no pick in a stream with nothing else to do", lost));
    end
    hold_window(1, 40, lost);
    $display("cycle %0d: %0d cycles with no pick for 40 entries", cycle, lost);
    if (lost > 44) begin
      fail($sformatf("40 entries took %0d cycles with no pick, one each expected", lost));
    end
    hold_window(2, 40, lost);
    $display("cycle %0d: %0d cycles with no pick for 40 cancels", cycle, lost);
    if (lost > 44) begin
      fail($sformatf("40 cancels took %0d cycles with no pick, one each expected", lost));
    end

    // two one-step walks granted a cycle apart: the second remaining-quantity write finds the buffer full
    worst = 0;
    for (int round = 0; round < 4; round++) begin
      int unsigned walkers [$];
      for (int series = 4; series < 6; series++) begin
        strategy_word_t word;
        for (int level = 0; level < 4; level++) begin
          north.set_level(series, 1, level, (level == 0) ? 300 : 0, (level == 0) ? 3 : 0, level == 3);
        end
        word = with_leg(entry_word(0, 100, 200), 0, 1, series);
        walkers.push_back(word.order_id);
        send_strategy(word);
      end
      wait_idle();
      hold_window(3, 0, lost);
      $display("cycle %0d: %0d cycles with no pick for two one-step walks", cycle, lost);
      worst = (lost > worst) ? lost : worst;
      foreach (walkers[i]) begin
        if (!filled_total.exists(walkers[i]) || filled_total[walkers[i]] != 3) begin
          fail($sformatf("order %0d did not fill its three lots", walkers[i]));
        end
      end
      wait_idle();
      foreach (walkers[i]) begin
        remove_if_resting(walkers[i]);
      end
    end
    if (worst > 1) begin
      fail($sformatf("two one-step walks took up to %0d cycles with no pick, one expected", worst));
    end
    drain_and_check("issue holds");
  endtask

  function automatic longint first_grant(int unsigned order_id);
    return grant_of(first_fill_stamp[order_id]);
  endfunction

  // STALE MARK AT EVERY STAGE
  // The late update adds a better level on the sell leg, so a candidate that missed its stale mark keeps the
  // level it looked up and fills 8 at 50, while one that sees the update fills 3 at 52 first. The update is
  // decoded from the pick (offset -9) to one cycle after the grant. Four strategies on the other side of the
  // buy leg's series, entered after the target and failing for an empty side, are picked right behind it, so
  // the stages around the target hold other candidates and a mark taken from the wrong stage shows.
  task automatic stale_stage_sweep(int grant_delay);
    int a = 40;
    int b = 41;
    cancel_everything();
    for (int offset = -9; offset <= 1; offset++) begin
      strategy_word_t word;
      strategy_word_t others [4];
      leg_word_t late;
      longint due;
      longint expected_grant;
      longint grant;
      int unsigned prices [4];
      int unsigned quantities [4];
      prices = '{100, 0, 0, 0};
      quantities = '{10, 0, 0, 0};
      north.set_pair(a, 1, prices, quantities);
      prices = '{0, 50, 49, 48};
      quantities = '{0, 10, 10, 10};
      north.set_pair(b, 0, prices, quantities);
      wait_idle();
      word = with_leg(with_leg(entry_word(0, 8, 45), 0, 1, a), 1, -1, b);
      send_strategy(word);
      foreach (others[i]) begin
        others[i] = with_leg(entry_word(0, 1, -1000000), i, -1, a);
        send_strategy(others[i]);
      end
      wait_idle();
      due = schedule(4);
      expected_grant = due + grant_delay;
      north.set_level(a, 1, 0, 95, 10, 1, due);
      north.set_level(b, 0, 0, 52, 3, 1, expected_grant + offset);
      late = north.outbox[north.outbox.size() - 1];
      wait_idle();
      foreach (others[i]) begin
        send_strategy(cancel_word(answer_slot[others[i].order_id], others[i].order_id));
      end
      if (taken_at(late) != expected_grant + offset) begin
        fail($sformatf("stage sweep offset %0d: the late update was taken at %0d, not %0d", offset, taken_at(late),
                       expected_grant + offset));
        continue;
      end
      if (!first_fill_stamp.exists(word.order_id)) begin
        fail($sformatf("stage sweep offset %0d: the strategy did not fill", offset));
        continue;
      end
      grant = first_grant(word.order_id);
      $display("cycle %0d: stage sweep offset %0d: first fill %0d, grant %0d, first candidate's grant %0d", cycle,
               offset, first_fill_quantity[word.order_id], grant, expected_grant);

      // decoded before the lookup: seen by the first candidate; up to the cycle before the grant: stale
      if (offset <= -8 && (first_fill_quantity[word.order_id] != 3 || grant != expected_grant)) begin
        fail($sformatf("stage sweep offset %0d: the first candidate missed an update decoded before its lookup",
                       offset));
      end
      if (offset > -8 && offset <= -1 && (first_fill_quantity[word.order_id] != 3 || grant <= expected_grant)) begin
        fail($sformatf("stage sweep offset %0d: the candidate was not refused as stale and evaluated again", offset));
      end
      if (offset >= 0 && (first_fill_quantity[word.order_id] != 8 || grant != expected_grant)) begin
        fail($sformatf("stage sweep offset %0d: the update held at the grant reached the candidate", offset));
      end
      remove_if_resting(word.order_id);
    end
    drain_and_check("stage sweep");
  endtask

  // M2 AND THE REMAINING-QUANTITY BUFFER
  // A two-leg walk on series 0 ask and series 3 bid leaves one commit write alone in each lane's ask queue,
  // while four-leg strategies, all on asks, are refused on the locked series 0 ask and keep every lane reading
  // asks in every issue cycle. Below four lanes each takes two passes and ten fill the issue cycles. At four
  // lanes each takes one pass and is picked again 11 cycles after its pick, so eleven are needed. Each of them
  // then fills one lot and stops on its own one-lot leg, so its remaining quantity waits in the buffer while the
  // others spin, and the next walk's write meets it there. Their quantities differ, so a waiting write that took
  // the next walk's quantity shows in the cancel answers. The case runs on the asks and, mirrored, on the bids,
  // so that both queues of every lane meet it.
  task automatic age_forced_write(int side = 1);
    int unsigned prices [4];
    int unsigned quantities [4];
    int unsigned spinners [$];
    int spinner_count;
    int lone_write_bound;
    strategy_word_t word;
    strategy_word_t walker;
    int first_slot;
    longint baseline [COUNTERS];
    longint after [COUNTERS];
    longint report_cycle;
    longint walker_grant;
    longint next_grant;
    int landing;
    bit ready;
    int sign;
    int base [4];
    string label;
    spinner_count = (lanes < 4) ? 10 : 11;
    lone_write_bound = (lanes < 4) ? LONE_WRITE_BOUND_TWO_PASS : LONE_WRITE_BOUND_ONE_PASS;
    // the bid case mirrors the ask case: sells at 1000, 900, 800 and 700 against buys at 100 to 400
    sign = (side == 1) ? 1 : -1;
    base = (side == 1) ? '{100, 200, 300, 400} : '{1000, 900, 800, 700};
    label = (side == 1) ? "M2" : "M2 on the bids";
    cancel_everything();
    wait_cycles(300);
    for (int k = 0; k < 3; k++) begin
      for (int level = 0; level < 4; level++) begin
        prices[level] = base[k] + sign * level;
        quantities[level] = (k == 0 && level == 0) ? 5 : 20;
      end
      north.set_pair(k, side, prices, quantities);
    end
    for (int level = 0; level < 4; level++) begin
      prices[level] = 50 - sign * level;
      quantities[level] = 100;
    end
    north.set_pair(3, 1 - side, prices, quantities);
    for (int i = 0; i < spinner_count; i++) begin
      for (int level = 0; level < 4; level++) begin
        prices[level] = base[3] + sign * level;
        quantities[level] = (level == 0) ? 1 : 0;
      end
      north.set_pair(4 + i, side, prices, quantities);
    end
    wait_idle();
    north.hold = 1;

    // The rotating pick starts above the last slot picked, so the walker takes the slot just above a strategy
    // evaluated last, and is picked ahead of the others.
    word = with_leg(entry_word(0, 1, 1), 0, 1, 15);
    enter_and_wait(word, first_slot);
    wait_cycles(40);
    set_control(32'd1);
    walker = with_leg(with_leg(entry_word(0, 5, sign * base[0] - sign * 50), 0, sign, 0), 1, -sign, 3);
    send_strategy(walker);
    for (int i = 0; i < spinner_count; i++) begin
      // passes at the best levels and still after the walk has taken the first level of series 0
      word = entry_word(0, 3 + i, sign * (base[0] + base[1] + base[2] + base[3]) + 1);
      word = with_leg(word, 0, sign, 0);
      word = with_leg(word, 1, sign, 1);
      word = with_leg(word, 2, sign, 2);
      word = with_leg(word, 3, sign, 4 + i);
      spinners.push_back(word.order_id);
      send_strategy(word);
    end
    wait_idle();
    ready = first_slot >= 0 && answer_slot[walker.order_id] == first_slot + 1;
    foreach (spinners[i]) begin
      ready &= answer_slot[spinners[i]] == first_slot + 2 + i;
    end
    if (!ready) begin
      fail($sformatf("%s: the walker and the %0d strategies did not take the slots above the last pick", label,
                     spinner_count));
    end
    counter_delta_start(baseline);
    set_control(32'd0);
    wait_idle(150, 20000);
    read_counters(after);

    if (!filled_total.exists(walker.order_id) || filled_total[walker.order_id] != 5
        || fill_reports_of[walker.order_id] != 1) begin
      fail($sformatf("%s: the walker did not fill 5 in one step", label));
      return;
    end
    report_cycle = last_fill_cycle[walker.order_id];
    walker_grant = first_grant(walker.order_id);
    next_grant = -1;
    foreach (spinners[i]) begin
      if (!filled_total.exists(spinners[i]) || filled_total[spinners[i]] != 1
          || fill_reports_of[spinners[i]] != 1) begin
        fail($sformatf("%s: strategy %0d did not fill exactly one lot after the walk released", label, i));
      end else if (next_grant < 0 || first_grant(spinners[i]) < next_grant) begin
        next_grant = first_grant(spinners[i]);
      end
    end
    if (next_grant < 0) begin
      fail($sformatf("%s: the walk never released its lock", label));
      return;
    end

    // release measured by the first grant on the pair after the walk's report
    landing = int'(next_grant - report_cycle);
    $display("cycle %0d: %s walker granted at %0d, report taken at %0d, next grant on the pair at %0d (%0d after)",
             cycle, label, walker_grant, report_cycle, next_grant, landing);
    assert (next_grant > walker_grant && landing <= lone_write_bound)
    else fail($sformatf("%s: next grant %0d cycles after the walk's report, the bound is %0d", label, landing,
                        lone_write_bound));
    if (after[REFUSED_LOCKED] - baseline[REFUSED_LOCKED] < spinner_count
        || after[REFUSED_DISPLACED] == baseline[REFUSED_DISPLACED]) begin
      fail($sformatf("%s: REFUSED_LOCKED rose by %0d and REFUSED_DISPLACED by %0d", label,
                     after[REFUSED_LOCKED] - baseline[REFUSED_LOCKED],
                     after[REFUSED_DISPLACED] - baseline[REFUSED_DISPLACED]));
    end

    // each remaining quantity must have reached the macro: 3 + i entered, 1 filled
    foreach (spinners[i]) begin
      send_strategy(cancel_word(answer_slot[spinners[i]], spinners[i]));
    end
    wait_idle();
    foreach (spinners[i]) begin
      if (answer_kind[spinners[i]] != REPORT_CANCEL_ACK || answer_quantity[spinners[i]] != 2 + i) begin
        fail($sformatf("%s: strategy %0d canceled with answer %0d quantity %0d, expected CANCEL_ACK of %0d", label, i,
                       answer_kind[spinners[i]], answer_quantity[spinners[i]], 2 + i));
      end
    end
    north.hold = 0;
    wait_idle();
    cancel_everything();
    drain_and_check({label, " buffer"});
  endtask

  // M2 ON THE BIDS, ONE FORCED WRITE
  // A one-leg walk sells series 16 at the bid while four-leg strategies, all selling at the bids, are refused on
  // the locked pair and keep every lane reading bids in every issue cycle, as in the case above. The walk's
  // single write reaches every lane in the same cycle and finds every bid queue empty, so all lanes force it in
  // the same cycle and at most one candidate is displaced. Once the walk has taken the best bid the strategies
  // fail, so no other write is forced.
  task automatic age_forced_bid();
    int unsigned prices [4];
    int unsigned quantities [4];
    int unsigned spinners [$];
    int spinner_count;
    strategy_word_t word;
    strategy_word_t walker;
    int first_slot;
    longint baseline [COUNTERS];
    longint after [COUNTERS];
    bit ready;
    spinner_count = (lanes < 4) ? 10 : 11;
    cancel_everything();
    wait_cycles(300);
    prices = '{100, 90, 89, 88};
    quantities = '{5, 50, 50, 50};
    north.set_pair(16, 0, prices, quantities);
    for (int k = 1; k < 4; k++) begin
      prices = '{100 * (k + 1), 100 * (k + 1) - 1, 100 * (k + 1) - 2, 100 * (k + 1) - 3};
      quantities = '{50, 50, 50, 50};
      north.set_pair(16 + k, 0, prices, quantities);
    end
    wait_idle();
    north.hold = 1;

    word = with_leg(entry_word(0, 1, 1), 0, 1, 15);
    enter_and_wait(word, first_slot);
    wait_cycles(40);
    set_control(32'd1);
    walker = with_leg(entry_word(0, 5, -100), 0, -1, 16);
    send_strategy(walker);
    for (int i = 0; i < spinner_count; i++) begin
      word = entry_word(0, 1, -1000);
      for (int k = 0; k < 4; k++) begin
        word = with_leg(word, k, -1, 16 + k);
      end
      spinners.push_back(word.order_id);
      send_strategy(word);
    end
    wait_idle();
    ready = first_slot >= 0 && answer_slot[walker.order_id] == first_slot + 1;
    foreach (spinners[i]) begin
      ready &= answer_slot[spinners[i]] == first_slot + 2 + i;
    end
    if (!ready) begin
      fail("bid write: the walker and the strategies did not take the slots above the last pick");
    end
    counter_delta_start(baseline);
    set_control(32'd0);
    wait_idle(150, 20000);
    read_counters(after);
    $display("cycle %0d: bid write: %0d strategies, locked %0d, displaced %0d, no match %0d", cycle, spinner_count,
             after[REFUSED_LOCKED] - baseline[REFUSED_LOCKED], after[REFUSED_DISPLACED] - baseline[REFUSED_DISPLACED],
             after[NO_MATCH] - baseline[NO_MATCH]);
    if (!filled_total.exists(walker.order_id) || filled_total[walker.order_id] != 5
        || fill_reports_of[walker.order_id] != 1) begin
      fail("bid write: the walker did not fill 5 in one step");
    end
    foreach (spinners[i]) begin
      if (first_fill_stamp.exists(spinners[i])) begin
        fail($sformatf("bid write: strategy %0d filled after the best bid was taken", i));
      end
    end
    if (after[REFUSED_LOCKED] == baseline[REFUSED_LOCKED] || after[NO_MATCH] - baseline[NO_MATCH] < spinner_count) begin
      fail("bid write: the strategies were not refused as locked and then failed");
    end
    if (after[REFUSED_DISPLACED] - baseline[REFUSED_DISPLACED] > 1) begin
      fail($sformatf("bid write: one write forced in every lane displaced %0d candidates",
                     after[REFUSED_DISPLACED] - baseline[REFUSED_DISPLACED]));
    end
    north.hold = 0;
    wait_idle();
    cancel_everything();
    drain_and_check("bid write");
  endtask

  // M3
  // The first word of a two-word change on the pair makes every strategy on it pending and refused as
  // shifting. The closing word follows 200 cycles later, while refused candidates on the pair pass through the
  // grant stage, and must be decided within the held-word bound. Two filler words follow it at once, so the second
  // filler's handshake is one cycle after the closing word was decided.
  //
  // During the pause EVALUATIONS gives the number of candidates that reached the grant stage in a window. A
  // refused one-pass strategy is picked again 11 cycles after its pick, so eleven or more fill the grant stage
  // in every cycle and ten leave one cycle in 11 free. A two-pass candidate takes two issue cycles and reaches
  // the grant stage once, so two-pass strategies alone fill it in every other cycle at most. A strategy takes
  // two passes when it has more legs than there are lanes, so the expected occupancy follows the lane count.
  //
  // Legs beyond the first sit on bids and asks of series 56 to 58, so every lane reads both sides and no write
  // is forced. Strategies of more than one leg have a limit that never passes and fail once the change ends.
  task automatic held_shift_word(int count, int legs, int series, int filler, int four_leg_extra = 0);
    int unsigned prices [4];
    int unsigned quantities [4];
    int unsigned orders [$];
    leg_word_t closing;
    leg_word_t next;
    leg_word_t behind;
    longint baseline [COUNTERS];
    longint after [COUNTERS];
    longint due;
    longint decided;
    longint first_sample;
    longint second_sample;
    longint first_count;
    longint second_count;
    longint window;
    longint reached;
    int held;
    int total;
    int one_pass;
    bit fills;
    string label;
    fills = legs == 1 && four_leg_extra == 0;
    total = count + four_leg_extra;
    one_pass = ((legs <= lanes) ? count : 0) + ((4 <= lanes) ? four_leg_extra : 0);
    label = $sformatf("M3 with %0d strategies of %0d legs", count, legs);
    if (four_leg_extra > 0) begin
      label = $sformatf("%s and %0d of 4 legs", label, four_leg_extra);
    end
    prices = '{300, 301, 302, 303};
    quantities = '{5, 5, 5, 5};
    north.set_pair(series, 1, prices, quantities);
    prices = '{90, 89, 88, 87};
    north.set_pair(56, 0, prices, quantities);
    north.set_pair(57, 0, prices, quantities);
    prices = '{110, 111, 112, 113};
    north.set_pair(58, 1, prices, quantities);
    wait_idle();
    for (int i = 0; i < total; i++) begin
      strategy_word_t word;
      int shape;
      shape = (i < count) ? legs : 4;
      if (shape == 1) begin
        word = with_leg(entry_word(0, 1, fills ? 250 : -1000000), i % 4, 1, series);
      end else begin
        word = with_leg(entry_word(0, 1, -1000000), 0, 1, series);
        word = with_leg(word, 1, -1, 56);
        if (shape >= 3) begin
          word = with_leg(word, 2, -1, 57);
        end
        if (shape == 4) begin
          word = with_leg(word, 3, 1, 58);
        end
      end
      orders.push_back(word.order_id);
      send_strategy(word);
    end
    wait_idle();
    north.hold = 1;
    counter_delta_start(baseline);
    due = schedule(4);
    north.set_level(series, 1, 0, 200, 20, 0, due);
    north.set_level(series, 1, 1, 300, 5, 1, due + 200);
    closing = north.outbox[north.outbox.size() - 1];
    north.set_level(filler, 1, 0, 500 + 20 * legs + total, 1, 1, due + 200);
    next = north.outbox[north.outbox.size() - 1];
    north.set_level(filler, 1, 1, 501 + 20 * legs + total, 1, 1, due + 200);
    behind = north.outbox[north.outbox.size() - 1];

    // grant-stage occupancy while the pair shifts
    while (cycle < due + 30) begin
      @(posedge clk);
    end
    read_counter(EVALUATIONS, first_count);
    first_sample = last_read_accept + read_sample_delay;
    wait_cycles(110);
    read_counter(EVALUATIONS, second_count);
    second_sample = last_read_accept + read_sample_delay;
    window = second_sample - first_sample;
    reached = second_count - first_count;
    $display("cycle %0d: %s: %0d candidates reached the grant stage in %0d cycles", cycle, label, reached, window);
    if (second_sample + 2 >= due + 200) begin
      fail($sformatf("%s: the occupancy window ran into the closing word", label));
    end else if (one_pass == total && total >= 11 && reached != window) begin
      fail($sformatf("%s: %0d candidates reached the grant stage in %0d cycles, expected one a cycle", label,
                     reached, window));
    end else if (one_pass == total && total < 11 && reached >= window) begin
      fail($sformatf("%s: %0d candidates reached the grant stage in %0d cycles, expected a free cycle in 11",
                     label, reached, window));
    end else if (one_pass == 0 && 2 * reached > window + 1) begin
      fail($sformatf("%s: %0d candidates reached the grant stage in %0d cycles, more than one in two", label,
                     reached, window));
    end

    wait_idle(150, 20000);
    read_counters(after);
    if (taken_at(closing) < 0 || taken_at(next) < 0 || taken_at(behind) < 0) begin
      fail($sformatf("%s: the closing word or a filler behind it was not taken", label));
      return;
    end
    if (taken_at(next) != taken_at(closing) + 1) begin
      fail($sformatf("%s: the first filler was taken at %0d, not right behind the closing word (%0d)", label,
                     taken_at(next), taken_at(closing)));
    end

    // held from the first cycle at the head of leg_rx to the cycle before the decision
    decided = taken_at(behind) - 1;
    held = int'(decided - taken_at(closing) - 1);
    $display("cycle %0d: %s: closing word taken at %0d, decided at %0d, held %0d cycles", cycle, label,
             taken_at(closing), decided, held);
    assert (held <= HELD_WORD_BOUND)
    else fail($sformatf("%s: the closing word was held %0d cycles, the bound is %0d", label, held, HELD_WORD_BOUND));
    if (one_pass == 0 && held > 1) begin
      fail($sformatf("%s: two-pass candidates held the closing word %0d cycles, more than one", label, held));
    end
    if (after[REFUSED_SHIFTING] - baseline[REFUSED_SHIFTING] < total) begin
      fail($sformatf("%s: REFUSED_SHIFTING rose by %0d", label, after[REFUSED_SHIFTING]
                     - baseline[REFUSED_SHIFTING]));
    end
    if (!fills && after[NO_MATCH] - baseline[NO_MATCH] < total) begin
      fail($sformatf("%s: NO_MATCH rose by %0d after the change", label, after[NO_MATCH] - baseline[NO_MATCH]));
    end
    foreach (orders[i]) begin
      if (!fills) begin
        if (first_fill_stamp.exists(orders[i])) begin
          fail($sformatf("%s: strategy %0d filled with a limit that never passes", label, i));
        end
      end else if (!filled_total.exists(orders[i]) || filled_total[orders[i]] != 1) begin
        fail($sformatf("%s: strategy %0d did not fill after the change", label, i));
      end else if (first_grant(orders[i]) <= decided) begin
        fail($sformatf("%s: strategy %0d granted at %0d, before the closing word was decided", label, i,
                       first_grant(orders[i])));
      end
    end
    north.hold = 0;
    wait_idle();
    cancel_everything();
    drain_and_check(label);
  endtask

  // R1, C3, C4, C5 AND R5
  task automatic test_lock_races();
    int grant_delay;
    longint baseline [COUNTERS];
    watchdog_cycles = 80000;
    leg_log_on = 1;
    north.delay = 10;
    north.sync(0);
    wait_idle();
    measure_grant_delay(12, grant_delay);
    if (grant_delay < 0) begin
      return;
    end

    // R1: an update on the candidate's other leg from four cycles before to one after the grant
    for (int offset = -4; offset <= 1; offset++) begin
      strategy_word_t word;
      leg_word_t late;
      longint due;
      int a = 2 * (offset + 4);
      int b = a + 1;
      north.set_level(a, 1, 0, 100, 10);
      north.set_level(b, 0, 0, 50, 10);
      north.set_level(b, 0, 1, 49, 10);
      wait_idle();
      word = with_leg(with_leg(entry_word(0, 8, 45), 0, 1, a), 1, -1, b);
      send_strategy(word);
      wait_idle();
      due = schedule(4);
      north.set_level(a, 1, 0, 95, 10, 1, due);
      north.set_level(b, 0, 0, 50, 3, 1, due + grant_delay + offset);
      late = north.outbox[north.outbox.size() - 1];
      wait_idle();
      if (taken_at(late) != due + grant_delay + offset) begin
        fail($sformatf("R1 offset %0d: the late update was taken at %0d, not %0d", offset, taken_at(late),
                       due + grant_delay + offset));
      end
      if (!first_fill_stamp.exists(word.order_id)) begin
        fail($sformatf("R1 offset %0d: the strategy did not fill", offset));
      end else begin
        $display("cycle %0d: R1 offset %0d filled %0d first (grant %0d, expected grant %0d)", cycle, offset,
                 first_fill_quantity[word.order_id], grant_of(first_fill_stamp[word.order_id]), due + grant_delay);
        if (offset == -4 && first_fill_quantity[word.order_id] != 3) begin
          fail("R1 offset -4: the fill did not see the update decided before the grant");
        end
        if (offset == 1 && (first_fill_quantity[word.order_id] != 8
                            || grant_of(first_fill_stamp[word.order_id]) != due + grant_delay)) begin
          fail("R1 offset +1: the grant did not take place before the update");
        end
      end
      remove_if_resting(word.order_id);
    end
    drain_and_check("R1");

    // C4: a shift of four levels sent with a pause after its first word
    begin
      strategy_word_t word;
      leg_word_t final_word;
      longint due;
      int unsigned prices [4];
      int unsigned quantities [4];
      for (int level = 0; level < 4; level++) begin
        north.set_level(13, 1, level, 105 + level, 10, level == 3);
      end
      wait_idle();
      word = with_leg(entry_word(0, 5, 100), 2, 1, 13);
      send_strategy(word);
      wait_idle();
      counter_delta_start(baseline);
      due = schedule(4);
      north.price[pair_of(13, 1) * 4] = 100;
      north.quantity[pair_of(13, 1) * 4] = 4;
      north.send(13, 1, 0, 0, due);
      for (int level = 1; level < 4; level++) begin
        north.price[pair_of(13, 1) * 4 + level] = 104 + level;
        north.quantity[pair_of(13, 1) * 4 + level] = 10;
        north.send(13, 1, level, level == 3, due + 40);
      end
      final_word = north.outbox[north.outbox.size() - 1];
      wait_idle();
      expect_counter_rise(baseline, REFUSED_SHIFTING, "C4");
      if (!first_fill_stamp.exists(word.order_id)) begin
        fail("C4: the strategy did not fill after the shift");
      end else if (grant_of(first_fill_stamp[word.order_id]) <= taken_at(final_word)) begin
        fail($sformatf("C4: granted at %0d, before the last word of the shift (%0d) was decided",
                       grant_of(first_fill_stamp[word.order_id]), taken_at(final_word)));
      end else if (first_fill_quantity[word.order_id] != 4) begin
        fail($sformatf("C4: filled %0d, expected 4", first_fill_quantity[word.order_id]));
      end
      remove_if_resting(word.order_id);
      drain_and_check("C4");
    end

    // C3 and C5: ten strategies spin on a locked leg while two walks need the remaining-quantity buffer
    begin
      strategy_word_t word;
      int unsigned orders [$];
      for (int level = 0; level < 4; level++) begin
        north.set_level(14, 1, level, 200 + level, 10, level == 3);
        north.set_level(15, 1, level, 300 + level, 10, level == 3);
      end
      wait_idle();
      set_control(32'd1);
      word = with_leg(entry_word(0, 35, 203), 0, 1, 14);
      send_strategy(word);
      orders.push_back(word.order_id);
      word = with_leg(entry_word(0, 35, 303), 1, 1, 15);
      send_strategy(word);
      orders.push_back(word.order_id);
      for (int i = 0; i < 10; i++) begin
        word = with_leg(entry_word(i % 2, 3, (i % 2 == 1) ? -200 : 200), i % 4, (i % 2 == 1) ? -1 : 1, 14);
        send_strategy(word);
        orders.push_back(word.order_id);
      end
      wait_idle();
      counter_delta_start(baseline);
      set_control(32'd0);
      wait_idle();
      expect_counter_rise(baseline, REFUSED_LOCKED, "C5");
      foreach (orders[i]) begin
        remove_if_resting(orders[i]);
      end
      drain_and_check("C3 C5");
    end

    // R5: back-to-back updates on mixed-side strategies with a walk in progress. The strategies take 2 legs up
    // to the lane count, so that every lane reads in most issue cycles.
    begin
      strategy_word_t walker;
      longint due;
      for (int series = 20; series < 40; series++) begin
        base_book(series);
        north.send_pair(pair_of(series, 0));
        north.send_pair(pair_of(series, 1));
      end
      for (int level = 0; level < 4; level++) begin
        north.set_level(36, 1, level, 500 + level, 3, level == 3);
        north.set_level(37, 0, level, 400 - level, 4, level == 3);
        north.set_level(38, 1, level, 600 + level, 10, level == 3);
        north.set_level(39, 0, level, 300 - level, 6, level == 3);
      end
      north.set_level(36, 1, 0, 520, 3);
      wait_idle();
      for (int i = 0; i < 40; i++) begin
        send_strategy(random_entry(20, 35, 2, lanes, -5000, -4000, 20));
      end
      walker = entry_word(0, 1000, 5000);
      walker = with_leg(walker, 0, 1, 36);
      walker = with_leg(walker, 1, -1, 37);
      walker = with_leg(walker, 2, 2, 38);
      walker = with_leg(walker, 3, -1, 39);
      walker.limit = 32'(500 - 400 + 2 * 603 - 297 + 10);
      send_strategy(walker);
      wait_idle();
      counter_delta_start(baseline);
      due = schedule(4);
      north.set_level(36, 1, 0, 500, 3, 1, due);
      for (int i = 0; i < 200; i++) begin
        if (i == 30 || i == 90) begin
          north.set_level(37, 0, 3, 397, 9, 1, due + 1);
        end else begin
          random_update(20, 35, 5);
          north.outbox_due[north.outbox_due.size() - 1] = due + 1;
        end
      end
      wait_idle(150, 20000);
      if (!first_fill_stamp.exists(walker.order_id)) begin
        fail("R5: the walking strategy did not fill");
      end else begin
        $display("cycle %0d: R5 walk filled %0d in %0d reports", cycle, filled_total[walker.order_id],
                 fill_reports_of[walker.order_id]);
      end
      remove_if_resting(walker.order_id);
      drain_and_check("R5");
    end

    stale_stage_sweep(grant_delay);
    age_forced_write();
    age_forced_write(0);
    age_forced_bid();
    held_shift_word(10, 1, 62, 63);
    held_shift_word(11, 1, 62, 63);
    held_shift_word(12, 1, 62, 63);
    held_shift_word(12, 2, 62, 63);
    held_shift_word((lanes < 3) ? 6 : 12, 3, 62, 63);
    held_shift_word(12, 4, 62, 63);
    held_shift_word(11, 1, 62, 63, 3);
  endtask

  // R2, R3, R4, C1 AND OVERWRITES
  task automatic test_walk_cases();
    int grant_delay;
    longint baseline [COUNTERS];
    watchdog_cycles = 80000;
    leg_log_on = 1;
    north.delay = 10;
    north.sync(0);
    wait_idle();

    // R2: leftovers below the ratio
    begin
      strategy_word_t word;
      north.set_level(1, 1, 0, 100, 10);
      north.set_level(2, 1, 0, 50, 14);
      north.set_level(2, 1, 1, 51, 9);
      wait_idle();
      word = with_leg(with_leg(entry_word(0, 100, 253), 3, 1, 1), 1, 3, 2);
      send_strategy(word);
      wait_idle();
      if (!fill_reports_of.exists(word.order_id) || fill_reports_of[word.order_id] != 2
          || first_fill_quantity[word.order_id] != 4 || filled_total[word.order_id] != 7) begin
        fail("R2: expected fills of 4 and 3");
      end
      remove_if_resting(word.order_id);
    end

    // R2: a first step of size 0
    begin
      strategy_word_t word;
      north.set_level(3, 1, 0, 100, 1);
      north.set_level(3, 1, 1, 101, 10);
      wait_idle();
      word = with_leg(entry_word(1, 3, -202), 0, -2, 3);
      send_strategy(word);
      wait_idle();
      if (!fill_reports_of.exists(word.order_id) || fill_reports_of[word.order_id] != 1
          || first_fill_quantity[word.order_id] != 3) begin
        fail("R2: expected one fill of 3 after a step of size 0");
      end
    end

    // R2: the walk stops where a moved leg takes the implied price over the limit
    begin
      strategy_word_t word;
      north.set_level(7, 1, 0, 100, 5);
      north.set_level(7, 1, 1, 101, 50);
      north.set_level(8, 0, 0, 50, 50);
      wait_idle();
      word = with_leg(with_leg(entry_word(0, 20, 50), 0, 1, 7), 2, -1, 8);
      send_strategy(word);
      wait_idle();
      if (!filled_total.exists(word.order_id) || filled_total[word.order_id] != 5) begin
        fail("R2: the walk did not stop where the next level's price passes the limit");
      end
      remove_if_resting(word.order_id);
    end

    // R2: steps of size 0 move a leg to a level whose price passes the limit, so nothing fills
    begin
      strategy_word_t word;
      north.set_level(12, 0, 0, 1062, 1);
      north.set_level(12, 0, 1, 1061, 5);
      north.set_level(12, 0, 2, 1060, 24);
      north.set_level(13, 1, 0, 1000, 100);
      wait_idle();
      word = with_leg(with_leg(entry_word(0, 20, -6427), 1, -7, 12), 3, 1, 13);
      send_strategy(word);
      wait_idle();
      if (filled_total.exists(word.order_id)) begin
        fail("R2: a walk filled at a level whose price passes the limit after steps of size 0");
      end
      remove_if_resting(word.order_id);
    end

    // R2: the same after a first move, with three legs selling at the bid
    begin
      strategy_word_t word;
      int unsigned prices [4];
      int unsigned quantities [4];
      prices = '{1002, 1001, 1000, 999};
      quantities = '{28, 142, 70, 216};
      north.set_pair(9, 0, prices, quantities);
      prices = '{1239, 1238, 1237, 1236};
      quantities = '{142, 267, 205, 181};
      north.set_pair(10, 0, prices, quantities);
      prices = '{1206, 1205, 1204, 1203};
      quantities = '{236, 0, 221, 255};
      north.set_pair(11, 0, prices, quantities);
      wait_idle();
      for (int round = 0; round < 3; round++) begin
        strategy_word_t other;
        // rounds 1 and 2 add a strategy on one of the pairs: picked first, or refused as locked during the walk
        if (round < 2) begin
          set_control(32'd1);
        end
        word = with_leg(with_leg(with_leg(entry_word(0, 36, -16433), 0, -3, 9), 1, -5, 10), 2, -6, 11);
        send_strategy(word);
        if (round > 0) begin
          other = with_leg(entry_word(0, 1, -1000), 3, -1, 10);
          send_strategy(other);
        end
        wait_idle();
        if (round < 2) begin
          set_control(32'd0);
        end
        wait_idle();
        if (!filled_total.exists(word.order_id) || filled_total[word.order_id] != 28
            || fill_reports_of[word.order_id] != 2) begin
          fail($sformatf("R2: a walk of three legs did not stop where its second move passes the limit (round %0d)",
                         round));
        end
        remove_if_resting(word.order_id);
        if (round > 0) begin
          remove_if_resting(other.order_id);
        end
        prices = '{1002, 1001, 1000, 999};
        quantities = '{28, 142, 70, 216};
        north.set_pair(9, 0, prices, quantities);
        prices = '{1239, 1238, 1237, 1236};
        quantities = '{142, 267, 205, 181};
        north.set_pair(10, 0, prices, quantities);
        prices = '{1206, 1205, 1204, 1203};
        quantities = '{236, 0, 221, 255};
        north.set_pair(11, 0, prices, quantities);
        wait_idle();
      end
    end

    // R2: two legs on one series and side
    begin
      strategy_word_t word;
      int slot;
      word = with_leg(with_leg(entry_word(0, 5, 0), 0, 1, 4), 1, 2, 4);
      enter_and_wait(word, slot);
      word = with_leg(with_leg(entry_word(1, 5, 0), 0, -1, 4), 3, -3, 4);
      enter_and_wait(word, slot);
      word = with_leg(with_leg(entry_word(0, 5, -100000), 0, 1, 4), 1, -1, 4);
      enter_and_wait(word, slot);
      if (slot < 0) begin
        fail("R2: legs on both sides of one series were refused");
      end
      remove_if_resting(word.order_id);
      drain_and_check("R2");
    end

    // R3: a marketable entry with no update
    begin
      strategy_word_t word;
      north.set_level(5, 0, 0, 700, 50);
      wait_idle();
      word = with_leg(entry_word(1, 7, 690), 2, 1, 5);
      send_strategy(word);
      wait_idle();
      if (!filled_total.exists(word.order_id) || filled_total[word.order_id] != 7) begin
        fail("R3: a marketable entry did not fill without an update");
      end
    end

    // R3: an update on the entry's series in each cycle of its read-modify-write
    for (int offset = 0; offset <= 12; offset++) begin
      strategy_word_t word;
      longint due;
      int series = 40 + offset;
      north.set_level(series, 1, 0, 100, 10);
      wait_idle();
      word = with_leg(with_leg(entry_word(0, 2, 99 - 80), 0, 1, series), 1, -1, 6);
      north.set_level(6, 0, 0, 80, 1000);
      wait_idle();
      due = schedule(4);
      send_strategy(word, due);
      north.set_level(series, 1, 0, 99, 10, 1, due + offset);
      wait_idle();
      if (!filled_total.exists(word.order_id) || filled_total[word.order_id] != 2) begin
        fail($sformatf("R3: an update %0d cycles after the entry left it unfilled", offset));
      end
    end
    drain_and_check("R3");

    // R4: an update with the count from before our fill is dropped, the current one applied
    begin
      strategy_word_t first;
      strategy_word_t second;
      longint dropped;
      north.set_level(53, 1, 0, 100, 10);
      wait_idle();
      north.hold = 1;
      first = with_leg(entry_word(0, 6, 100), 0, 1, 53);
      send_strategy(first);
      wait_idle();
      counter_delta_start(baseline);
      north.set_level(53, 1, 0, 100, 13);
      wait_idle();
      read_counter(UPD_DROPPED, dropped);
      if (dropped != baseline[UPD_DROPPED] + 1) begin
        fail($sformatf("R4: UPD_DROPPED rose by %0d, expected 1", dropped - baseline[UPD_DROPPED]));
      end
      second = with_leg(entry_word(0, 13, 100), 0, 1, 53);
      send_strategy(second);
      wait_idle();
      if (!filled_total.exists(second.order_id) || filled_total[second.order_id] != 4) begin
        fail("R4: the second strategy did not fill exactly the 4 lots left by the first");
      end
      north.hold = 0;
      wait_idle();
      if (!filled_total.exists(second.order_id) || filled_total[second.order_id] != 7) begin
        fail("R4: the current resend did not restore the 3 lots the north book still had");
      end
      remove_if_resting(second.order_id);
      drain_and_check("R4");
    end

    // C1: an update held during a walk with the old count, then the resend of all four levels
    begin
      strategy_word_t word;
      strategy_word_t probe;
      longint due;
      for (int level = 0; level < 4; level++) begin
        north.set_level(54, 1, level, (level == 0) ? 104 : 100 + level, 5, level == 3);
      end
      wait_idle();
      measure_grant_delay(55, grant_delay);
      word = with_leg(entry_word(0, 18, 103), 1, 1, 54);
      send_strategy(word);
      wait_idle();
      due = schedule(4);
      north.set_level(54, 1, 0, 100, 5, 1, due);
      north.set_level(54, 1, 3, 103, 50, 1, due + grant_delay + 2);
      wait_idle();
      if (!filled_total.exists(word.order_id) || filled_total[word.order_id] != 18
          || fill_reports_of[word.order_id] != 4) begin
        fail("C1: expected a walk of four steps filling 18");
      end
      probe = with_leg(entry_word(0, 100, 103), 0, 1, 54);
      send_strategy(probe);
      wait_idle();
      if (!filled_total.exists(probe.order_id) || filled_total[probe.order_id] != 47) begin
        fail("C1: the probe did not fill the 47 lots of the resent level 3");
      end
      remove_if_resting(probe.order_id);
      drain_and_check("C1");
    end

    // a level rewritten with a smaller word
    begin
      strategy_word_t word;
      north.set_level(56, 0, 0, 32'h0000_0FFF, 32'h0000_00FF);
      wait_idle();
      north.set_level(56, 0, 0, 32'h0000_0F00, 32'h0000_0010);
      wait_idle();
      word = with_leg(entry_word(0, 100, -3840), 0, -1, 56);
      send_strategy(word);
      wait_idle();
      if (!filled_total.exists(word.order_id) || filled_total[word.order_id] != 16) begin
        fail("a rewritten level did not read back as its last word");
      end
      remove_if_resting(word.order_id);
    end

    // A level emptied by an update is skipped at the lookup, so a limit that only the emptied price meets fails
    begin
      strategy_word_t word;
      longint after [COUNTERS];
      cancel_everything();
      north.set_level(44, 1, 0, 100, 10, 0);
      north.set_level(44, 1, 1, 110, 10);
      north.set_level(44, 1, 0, 100, 0);
      wait_idle();
      counter_delta_start(baseline);
      word = with_leg(entry_word(0, 5, 105), 0, 1, 44);
      send_strategy(word);
      wait_idle();
      read_counters(after);
      if (first_fill_stamp.exists(word.order_id) || after[GRANTS] != baseline[GRANTS]
          || after[NO_MATCH] == baseline[NO_MATCH]) begin
        fail($sformatf("emptied level: GRANTS rose by %0d and NO_MATCH by %0d, expected a failed evaluation",
                       after[GRANTS] - baseline[GRANTS], after[NO_MATCH] - baseline[NO_MATCH]));
      end
      remove_if_resting(word.order_id);
    end

    // A cancel clears the series-map bit of every used leg, the fourth included, so an update on the fourth
    // leg's series makes no strategy pending once the slot holds a strategy without it
    begin
      strategy_word_t word;
      longint after [COUNTERS];
      int first_slot;
      int second_slot;
      cancel_everything();
      word = with_leg(entry_word(0, 1, -1000000), 0, 1, 45);
      word = with_leg(word, 1, -1, 46);
      word = with_leg(word, 2, 1, 47);
      word = with_leg(word, 3, 1, 48);
      enter_and_wait(word, first_slot);
      wait_idle();
      send_strategy(cancel_word(first_slot, word.order_id));
      wait_idle();
      word = with_leg(entry_word(0, 1, -1000000), 0, 1, 45);
      enter_and_wait(word, second_slot);
      wait_idle();
      if (first_slot < 0 || second_slot != first_slot) begin
        fail($sformatf("map clear: the second entry took slot %0d, not the freed slot %0d", second_slot, first_slot));
      end
      counter_delta_start(baseline);
      north.set_level(48, 1, 0, 120, 10);
      wait_idle();
      read_counters(after);
      if (after[UPD_APPLIED] != baseline[UPD_APPLIED] + 1 || after[EVALUATIONS] != baseline[EVALUATIONS]) begin
        fail($sformatf("map clear: an update on a series that no strategy uses gave %0d evaluations (%0d applied)",
                       after[EVALUATIONS] - baseline[EVALUATIONS], after[UPD_APPLIED] - baseline[UPD_APPLIED]));
      end
      remove_if_resting(word.order_id);
      drain_and_check("empty levels and map clears");
    end

    // a sync word in the synced state zeroes the counts again
    begin
      strategy_word_t word;
      wait_idle();
      north.zero_counts();
      north.sync(0);
      wait_idle();
      north.set_level(57, 1, 0, 100, 10);
      wait_idle();
      word = with_leg(entry_word(0, 1, 100), 0, 1, 57);
      send_strategy(word);
      wait_idle();
      if (!filled_total.exists(word.order_id)) begin
        fail("a strategy did not fill after a second sync");
      end
      drain_and_check("sync again");
    end
  endtask

  // R6, R8, FULL BOOK AND SLOT REUSE
  task automatic test_slot_races();
    int grant_delay;
    int slot;
    int unsigned full_orders [256];
    int unsigned slot17_order;
    watchdog_cycles = 80000;
    leg_log_on = 1;
    north.delay = 10;
    north.sync(0);
    wait_idle();
    measure_grant_delay(63, grant_delay);
    if (grant_delay < 0) begin
      return;
    end

    // R6: a cancel from ten cycles before to three after the grant, with a partial and a full fill
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int offset = (sweep == 0) ? -10 : -2; offset <= 3; offset++) begin
        strategy_word_t word;
        strategy_word_t follower;
        int unsigned cancel_order;
        longint due;
        int series = (offset + 10) + 14 * sweep;
        int quantity = (sweep == 0) ? 15 : 5;
        north.set_level(series, 1, 0, 100, 10);
        wait_idle();
        word = with_leg(entry_word(0, quantity, 99), 0, 1, series);
        enter_and_wait(word, slot);
        wait_idle();
        due = schedule(4);
        north.set_level(series, 1, 0, 99, 10, 1, due);
        send_strategy(cancel_word(slot, word.order_id), due + grant_delay + offset);
        follower = with_leg(entry_word(0, 1, 0), 0, 1, 62);
        send_strategy(follower, due + grant_delay + offset + 1);
        wait_idle();
        if (strategy_handshake_cycle[word.order_id] != due + grant_delay + offset) begin
          fail($sformatf("R6 offset %0d: the cancel was taken at %0d, not %0d", offset,
                         strategy_handshake_cycle[word.order_id], due + grant_delay + offset));
        end
        $display("cycle %0d: R6 quantity %0d offset %0d: filled %0d, cancel answer type %0d reason %0d quantity %0d",
                 cycle, quantity, offset, filled_total.exists(word.order_id) ? filled_total[word.order_id] : 0,
                 answer_kind[word.order_id], answer_reason[word.order_id], answer_quantity[word.order_id]);
        if (offset == -10 && (filled_total.exists(word.order_id) || answer_kind[word.order_id] != REPORT_CANCEL_ACK
                              || answer_quantity[word.order_id] != quantity)) begin
          fail("R6: a cancel ten cycles before the grant did not stop the fill");
        end
        if (offset >= 1 && (!filled_total.exists(word.order_id)
                            || grant_of(first_fill_stamp[word.order_id]) != due + grant_delay)) begin
          fail($sformatf("R6: a cancel %0d cycles after the grant stopped the fill", offset));
        end
        if (offset == 1 && quantity == 5 && !(answer_kind[word.order_id] == REPORT_CANCEL_REJECT
                                              && answer_reason[word.order_id] == REASON_FILLED)) begin
          fail("R6: a cancel one cycle after the grant was not answered FILLED");
        end
        if (answer_slot.exists(follower.order_id) && answer_cycle[follower.order_id] < answer_cycle[word.order_id]) begin
          fail("R6: the entry behind a waiting cancel was answered first");
        end
        remove_if_resting(follower.order_id);
      end
    end
    drain_and_check("R6");

    // full book
    north.set_level(60, 1, 0, 100, 10);
    for (int series = 20; series < 60; series++) begin
      base_book(series);
      north.send_pair(pair_of(series, 0));
      north.send_pair(pair_of(series, 1));
    end
    wait_idle();
    for (int i = 0; i < 256; i++) begin
      strategy_word_t word;
      if (i == 17) begin
        word = with_leg(entry_word(0, 5, 99), 0, 1, 60);
        slot17_order = word.order_id;
      end else begin
        word = random_entry(20, 59, 1, 2, -5000, -4000, 30);
      end
      full_orders[i] = word.order_id;
      send_strategy(word);
    end
    wait_idle(150, 40000);
    for (int i = 0; i < 256; i++) begin
      if (!answer_kind.exists(full_orders[i]) || answer_kind[full_orders[i]] != REPORT_ENTRY_ACK
          || answer_slot[full_orders[i]] != i) begin
        fail($sformatf("full book: entry %0d did not take slot %0d", i, i));
        break;
      end
    end
    check_status(1);

    // R8 on the full book: each rejected value, then FULL
    test_rejections(1);

    // R6: cancel then entry on slot 17 while its old candidate is in flight
    begin
      longint due;
      strategy_word_t newcomer;
      strategy_word_t later;
      due = schedule(4);
      north.set_level(60, 1, 0, 99, 10, 1, due);
      send_strategy(cancel_word(17, slot17_order), due + 3);
      newcomer = with_leg(entry_word(0, 3, 0), 0, 1, 61);
      send_strategy(newcomer, due + 4);
      wait_idle();
      if (filled_total.exists(slot17_order)) begin
        fail("R6: slot 17 filled after its cancel was answered");
      end
      later = with_leg(entry_word(0, 3, 0), 0, 1, 61);
      wait_cycles(400);
      send_strategy(later);
      wait_idle();
      if (!(answer_kind[newcomer.order_id] == REPORT_ENTRY_ACK && answer_slot[newcomer.order_id] == 17)
          && !(answer_kind[later.order_id] == REPORT_ENTRY_ACK && answer_slot[later.order_id] == 17)) begin
        fail("R6: slot 17 was not given to a new entry");
      end
    end

    // cancel races on the full book
    begin
      int victim = 40;
      int unsigned victim_order = reference.slots[victim].order_id;
      send_strategy(cancel_word(victim, victim_order + 5000));
      send_strategy(cancel_word(victim, victim_order));
      send_strategy(cancel_word(victim, victim_order));
      wait_idle();
      if (answer_kind[victim_order] != REPORT_CANCEL_REJECT || answer_reason[victim_order] != REASON_NOT_FOUND) begin
        fail("a second cancel of one strategy was not answered NOT_FOUND");
      end
    end

    // a remaining quantity waiting in the buffer while another slot is canceled
    // The walk takes the only level of its leg and ends without a walker pass, so its remaining 7 lots wait in
    // the buffer while every pair of the full book is resent and issue reads the limits macro in every cycle. The
    // cancel is posted meanwhile, and each of the two cancels must answer its own remaining quantity.
    begin
      int unsigned prices [4] = '{101, 102, 103, 104};
      int unsigned quantities [4] = '{3, 0, 0, 0};
      strategy_word_t walker;
      leg_word_t last_resend;
      int walker_slot;
      int victim = 100;
      int unsigned victim_order;
      int unsigned victim_quantity;
      longint due;
      north.set_pair(62, 1, prices, quantities);
      wait_idle();
      walker = with_leg(entry_word(0, 10, 100), 0, 1, 62);
      enter_and_wait(walker, walker_slot);
      wait_idle();
      if (walker_slot < 0 || reference.slots[victim] == null) begin
        fail("buffer and cancel: the walker found no slot or the victim slot is empty");
      end else begin
        victim_order = reference.slots[victim].order_id;
        victim_quantity = reference.slots[victim].remaining;
        due = schedule(4);
        north.set_level(62, 1, 0, 100, 3, 1, due);
        for (int pair = pair_of(20, 0); pair <= pair_of(59, 1); pair++) begin
          north.send_pair(pair, due + 1);
        end
        last_resend = north.outbox[north.outbox.size() - 1];
        wait_first_fill(walker.order_id);
        send_strategy(cancel_word(victim, victim_order));
        wait_idle();
        $display("cycle %0d: buffer and cancel: walker filled %0d at %0d, cancel taken at %0d, last resend at %0d",
                 cycle, filled_total[walker.order_id], last_fill_cycle[walker.order_id],
                 strategy_handshake_cycle[victim_order], taken_at(last_resend));
        if (filled_total[walker.order_id] != 3 || fill_reports_of[walker.order_id] != 1) begin
          fail("buffer and cancel: the walker did not fill 3 in one step");
        end
        if (strategy_handshake_cycle[victim_order] >= taken_at(last_resend)) begin
          fail("buffer and cancel: the cancel came after the resends, so no issue held the buffer");
        end
        if (answer_kind[victim_order] != REPORT_CANCEL_ACK || answer_quantity[victim_order] != victim_quantity) begin
          fail($sformatf("buffer and cancel: slot %0d canceled with answer %0d quantity %0d, expected %0d", victim,
                         answer_kind[victim_order], answer_quantity[victim_order], victim_quantity));
        end
        send_strategy(cancel_word(walker_slot, walker.order_id));
        wait_idle();
        if (answer_kind[walker.order_id] != REPORT_CANCEL_ACK || answer_quantity[walker.order_id] != 7) begin
          fail($sformatf("buffer and cancel: the walker canceled with answer %0d quantity %0d, expected 7",
                         answer_kind[walker.order_id], answer_quantity[walker.order_id]));
        end
      end
      drain_and_check("buffer and cancel");
    end

    // slot reuse takes the lowest free slot
    begin
      int freed [3] = '{200, 3, 100};
      strategy_word_t word;
      foreach (freed[i]) begin
        if (reference.slots[freed[i]] != null) begin
          send_strategy(cancel_word(freed[i], reference.slots[freed[i]].order_id));
        end
      end
      wait_idle();
      wait_cycles(400);
      for (int i = 0; i < 4; i++) begin
        word = random_entry(20, 59, 1, 2, -5000, -4000, 30);
        send_strategy(word);
      end
      wait_idle();
    end
    cancel_everything();
    test_rejections(0);
    cancel_everything();
    drain_and_check("slots");
  endtask

  // R8: every rejected value and the order of the reasons
  task automatic test_rejections(bit book_full);
    strategy_word_t word;
    strategy_word_t good;
    good = with_leg(with_leg(entry_word(0, 5, -100000), 0, 1, 30), 1, -2, 31);
    word = good;
    word.opcode = 2'd0;
    send_strategy(word);
    word = good;
    word.opcode = 2'd3;
    word.order_id = next_order++;
    send_strategy(word);
    for (int k = 0; k < 4; k++) begin
      word = with_leg(good, k, -16, 40 + k);
      word.order_id = next_order++;
      send_strategy(word);
    end
    word = good;
    word.order_id = next_order++;
    word.limit = 32'h8000_0000;
    send_strategy(word);
    word.order_id = next_order++;
    word.side = 1'b1;
    send_strategy(word);
    word = entry_word(0, 5, 0);
    word.legs[0] = {6'd9, 5'd0};
    word.legs[2] = {6'd10, 5'd0};
    send_strategy(word);
    word = good;
    word.order_id = next_order++;
    word.quantity = 16'd0;
    send_strategy(word);
    word = with_leg(with_leg(entry_word(0, 5, 0), 0, 1, 33), 3, 4, 33);
    send_strategy(word);
    word = with_leg(with_leg(entry_word(1, 5, 0), 1, -1, 34), 2, -3, 34);
    send_strategy(word);

    // two reasons at once: the earlier one in the table wins
    word = with_leg(good, 2, -16, 35);
    word.order_id = next_order++;
    word.limit = 32'h8000_0000;
    send_strategy(word);
    word = entry_word(0, 5, 0);
    word.limit = 32'h8000_0000;
    send_strategy(word);
    word = entry_word(0, 0, 0);
    send_strategy(word);
    word = with_leg(with_leg(entry_word(0, 0, 0), 0, 2, 36), 1, 5, 36);
    send_strategy(word);
    word = with_leg(good, 3, -16, 37);
    word.order_id = next_order++;
    word.opcode = 2'd3;
    send_strategy(word);

    // values at the edge of each rule, accepted unless the book is full
    word = with_leg(with_leg(entry_word(0, 65535, -2147483647), 2, 15, 38), 3, -15, 39);
    send_strategy(word);
    word = with_leg(entry_word(1, 1, 2147483647), 3, 15, 38);
    send_strategy(word);
    word = with_leg(with_leg(entry_word(0, 1, -100000), 2, 1, 38), 3, -1, 38);
    send_strategy(word);
    wait_idle();
    $display("cycle %0d: rejection cases done (book full %0d)", cycle, book_full);
  endtask

  // C6
  task automatic test_headroom();
    longint baseline [COUNTERS];
    int orders [$];
    int fills_before_release;
    watchdog_cycles = 120000;
    north.delay = 5;
    north.sync(0);
    wait_idle();
    north.set_level(50, 1, 0, 100, 60000);
    wait_idle();
    north.hold = 1;
    counter_delta_start(baseline);
    for (int i = 0; i < 250; i++) begin
      strategy_word_t word;
      word = with_leg(entry_word(i % 2, 1, (i % 2 == 1) ? -100 : 100), i % 4, (i % 2 == 1) ? -1 : 1, 50);
      send_strategy(word);
      orders.push_back(word.order_id);
    end
    wait_cycles(200);
    wait_idle(300, 40000);
    fills_before_release = int'(fill_reports_received);
    $display("cycle %0d: C6 %0d fills before the north book reflected any", cycle, fills_before_release);
    if (fills_before_release != 243) begin
      fail($sformatf("C6: %0d commits before the headroom refusal, expected 243", fills_before_release));
    end
    expect_counter_rise(baseline, REFUSED_HEADROOM, "C6");
    north.hold = 0;
    wait_idle(200, 60000);
    foreach (orders[i]) begin
      if (!filled_total.exists(orders[i])) begin
        fail($sformatf("C6: order %0d never filled after the north book caught up", orders[i]));
        break;
      end
    end
    drain_and_check("C6");
  endtask

  // REPORT BACK-PRESSURE
  task automatic test_backpressure();
    longint baseline [COUNTERS];
    strategy_word_t marketable;
    int orders [$];
    watchdog_cycles = 80000;
    north.delay = 15;
    for (int series = 0; series < 40; series++) begin
      base_book(series);
    end
    north.sync(0);
    wait_idle();

    // report queue full: answers pile up, then a grant would need a report
    marketable = with_leg(entry_word(0, 3, 0), 0, 1, 10);
    marketable.limit = 32'(north_best_price(pair_of(10, 1)) - 5);
    send_strategy(marketable);
    wait_idle();
    counter_delta_start(baseline);
    fill_stall_until = cycle + 3000;
    for (int i = 0; i < 10; i++) begin
      send_strategy(random_entry(0, 9, 1, 3, -5000, -4000, 20));
    end
    wait_cycles(300);
    north.set_level(10, 1, 0, north.price[pair_of(10, 1) * 4] - 5, 50);
    wait_cycles(2000);
    wait_idle(150, 20000);
    expect_counter_rise(baseline, REFUSED_REPORT_FULL, "report queue full");
    if (!filled_total.exists(marketable.order_id)) begin
      fail("the strategy refused for a full report queue never filled");
    end
    drain_and_check("report queue");

    // walker queue full: six walks granted back to back while reports cannot leave
    for (int series = 20; series < 26; series++) begin
      for (int level = 0; level < 4; level++) begin
        north.set_level(series, 1, level, 100 + level, 4, level == 3);
      end
    end
    wait_idle();
    set_control(32'd1);
    for (int series = 20; series < 26; series++) begin
      strategy_word_t word;
      word = with_leg(entry_word(0, 16, 103), series % 4, 1, series);
      send_strategy(word);
      orders.push_back(word.order_id);
    end
    wait_idle();
    counter_delta_start(baseline);
    fill_stall_until = cycle + 400;
    set_control(32'd0);
    wait_idle(150, 20000);
    expect_counter_rise(baseline, REFUSED_WALKER_FULL, "walker queue full");
    foreach (orders[i]) begin
      if (!filled_total.exists(orders[i]) || filled_total[orders[i]] != 16) begin
        fail($sformatf("order %0d did not walk all four levels", orders[i]));
      end
    end
    drain_and_check("walker queue");

    // long and random stalls under traffic
    north.compact = 1;
    north.depth_low = 20;
    north.depth_high = 200;
    fill_ready_percent = 40;
    for (int step = 0; step < 3000; step++) begin
      @(posedge clk);
      if (step % 1000 == 500) begin
        fill_stall_until = cycle + 400;
      end
      if (north.outbox.size() < 4 && random.chance(25)) begin
        random_update(0, 39);
      end
      if (strategy_outbox.size() < 2 && random.chance(6)) begin
        send_strategy(random_entry(0, 39, 1, 4, -15, 6, 30));
      end
    end
    fill_ready_percent = 100;
    wait_idle(150, 30000);
    cancel_everything();
    drain_and_check("stalls");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    longint first_cycle;
    longint first_accept;
    longint values [COUNTERS];
    strategy_word_t word;
    watchdog_cycles = 40000;
    north.sync(0);
    wait_idle();

    // identity and reset values
    axi_read(ADDRESS_IDENT, data, response);
    if (data != (IDENT_VALUE | 32'(lanes)) || response != 2'b00) begin
      fail($sformatf("IDENT reads 0x%08h/%0d", data, response));
    end
    read_register(ADDRESS_CONTROL, data);
    if (data != 32'd0) begin
      fail($sformatf("CONTROL reads 0x%08h after reset", data));
    end
    check_status(1);

    // CYCLE counts clk cycles
    read_register(ADDRESS_CYCLE, data);
    first_cycle = longint'(data);
    first_accept = last_read_accept;
    wait_cycles(37);
    read_register(ADDRESS_CYCLE, data);
    if (longint'(data) - first_cycle != last_read_accept - first_accept) begin
      fail($sformatf("CYCLE advanced %0d in %0d cycles", longint'(data) - first_cycle, last_read_accept - first_accept));
    end

    // unlisted addresses
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h00C;
        1: address = 12'h060;
        2: address = 12'h064;
        3: address = 12'h100;
        4: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      axi_read(address, data, response);
      if (data != 32'd0 || response != 2'b10) begin
        fail($sformatf("read of unlisted 0x%03h gave 0x%08h/%0d", address, data, response));
      end
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response, i % 3);
      if (response != 2'b10) begin
        fail($sformatf("write of unlisted 0x%03h answered %0d", address, response));
      end
    end

    // read-only registers refuse writes and keep their values
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      case (i)
        0: address = ADDRESS_IDENT;
        1: address = ADDRESS_STATUS;
        2: address = ADDRESS_CYCLE;
        3: address = counter_address(UPD_APPLIED);
        default: address = counter_address(FILL_STEPS);
      endcase
      axi_write(address, 32'h0000_0000, 4'hF, response, i % 3);
      if (response != 2'b10) begin
        fail($sformatf("write of read-only 0x%03h answered %0d", address, response));
      end
    end
    axi_read(ADDRESS_IDENT, data, response);
    if (data != (IDENT_VALUE | 32'(lanes))) begin
      fail("IDENT changed after a write");
    end
    wait_idle();
    reference.drain(cycle);
    read_counters(values);
    reference.check_counters(values);

    // CONTROL: strobes, the three orders of address and data, unused bits
    axi_write(ADDRESS_CONTROL, 32'd1, 4'hE, response);
    read_register(ADDRESS_CONTROL, data);
    if (response != 2'b00 || data != 32'd0) begin
      fail($sformatf("CONTROL write without wstrb[0] answered %0d and left 0x%08h", response, data));
    end
    for (int order = 0; order < 3; order++) begin
      axi_write(ADDRESS_CONTROL, 32'hFFFF_FFFD, 4'h1, response, order);
      read_register(ADDRESS_CONTROL, data);
      if (response != 2'b00 || data != 32'd1) begin
        fail($sformatf("CONTROL write in order %0d answered %0d and reads 0x%08h", order, response, data));
      end
      axi_write(ADDRESS_CONTROL, 32'd0, 4'hF, response, order);
      read_register(ADDRESS_CONTROL, data);
      if (response != 2'b00 || data != 32'd0) begin
        fail($sformatf("CONTROL clear in order %0d answered %0d and reads 0x%08h", order, response, data));
      end
    end

    // a read and a write together: the write first
    begin
      bit write_done;
      bit read_done;
      bit address_taken;
      bit data_taken;
      bit read_taken;
      int waited;
      longint write_answer;
      longint read_answer;
      axi_slot();
      s_axi_awaddr = ADDRESS_CONTROL;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = 32'd1;
      s_axi_wstrb = 4'h1;
      s_axi_wvalid = 1'b1;
      s_axi_araddr = ADDRESS_CONTROL;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      s_axi_bready = 1'b1;
      write_done = 0;
      read_done = 0;
      waited = 0;
      while (!(write_done && read_done) && waited < 200) begin
        address_taken = s_axi_awvalid && s_axi_awready;
        data_taken = s_axi_wvalid && s_axi_wready;
        read_taken = s_axi_arvalid && s_axi_arready;
        if (s_axi_bvalid) begin
          write_done = 1;
          write_answer = cycle + 1;
        end
        if (s_axi_rvalid) begin
          read_done = 1;
          read_answer = cycle + 1;
          data = s_axi_rdata;
        end
        axi_slot();
        if (address_taken) s_axi_awvalid = 1'b0;
        if (data_taken) s_axi_wvalid = 1'b0;
        if (read_taken) s_axi_arvalid = 1'b0;
        waited++;
      end
      s_axi_rready = 1'b0;
      s_axi_bready = 1'b0;
      if (!(write_done && read_done) || write_answer > read_answer || data != 32'd1) begin
        fail($sformatf("read and write together: write answered at %0d, read at %0d with 0x%08h", write_answer,
                       read_answer, data));
      end
      write_register(ADDRESS_CONTROL, 32'd0);
    end

    // responses held by the master
    axi_read(ADDRESS_IDENT, data, response, 5);
    if (data != (IDENT_VALUE | 32'(lanes))) begin
      fail("IDENT read with rready held low gave the wrong data");
    end
    axi_write(ADDRESS_CONTROL, 32'd0, 4'hF, response, 0, 5);
    if (response != 2'b00) begin
      fail("CONTROL write with bready held low answered an error");
    end

    // HALT stops the pick, entries and cancels go on
    north.set_level(7, 1, 0, 100, 10);
    wait_idle();
    write_register(ADDRESS_CONTROL, 32'd1);
    word = with_leg(entry_word(0, 4, 100), 0, 1, 7);
    send_strategy(word);
    wait_cycles(300);
    if (!answer_kind.exists(word.order_id) || answer_kind[word.order_id] != REPORT_ENTRY_ACK) begin
      fail("an entry was not answered while HALT was set");
    end
    if (filled_total.exists(word.order_id)) begin
      fail("a strategy filled while HALT was set");
    end
    write_register(ADDRESS_CONTROL, 32'd0);
    wait_idle();
    if (!filled_total.exists(word.order_id) || filled_total[word.order_id] != 4) begin
      fail("the strategy held by HALT did not fill after HALT was cleared");
    end

    // leg words with reserved opcodes in the synced state
    for (int i = 0; i < 3; i++) begin
      leg_word_t odd;
      odd = '0;
      odd.opcode = 2'(2 + i % 2);
      odd.series = 6'(i);
      odd.last = 1'b1;
      north.send_raw(odd);
    end

    // some traffic, then CLEAR
    for (int series = 0; series < 8; series++) begin
      base_book(series);
      north.send_pair(pair_of(series, 0));
      north.send_pair(pair_of(series, 1));
    end
    for (int i = 0; i < 12; i++) begin
      send_strategy(random_entry(0, 7, 1, 3, -10, 5, 10));
    end
    wait_idle();
    drain_and_check("registers before clear");
    read_register(ADDRESS_CYCLE, data);
    first_cycle = longint'(data);
    write_register(ADDRESS_CONTROL, 32'd2);
    read_register(ADDRESS_CONTROL, data);
    if (data != 32'd0) begin
      fail($sformatf("CONTROL reads 0x%08h after CLEAR", data));
    end
    reference.clear_counters();
    read_counters(values);
    for (int i = 0; i < COUNTERS; i++) begin
      if (values[i] != 0) begin
        fail($sformatf("%s reads %0d after CLEAR", counter_name(i), values[i]));
      end
    end
    read_register(ADDRESS_CYCLE, data);
    if (longint'(data) < first_cycle) begin
      fail("CLEAR cleared CYCLE");
    end
    clear_window();
    malformed_count_field();
    cancel_everything();
    drain_and_check("registers");
  endtask

  // A CLEAR in a stream of malformed words, one decided a cycle. It acts at the same edge after its last
  // handshake as a read after its AR handshake, so a word decided in the sampling cycle of a read issued at the
  // CLEAR's handshake is lost and later ones count. The count read afterwards is therefore the number of words
  // decided after the CLEAR's sampling cycle and before the read's.
  task automatic clear_window();
    leg_word_t odd;
    longint value;
    longint clear_sample;
    longint read_sample;
    longint expected;
    wait_idle();
    leg_cycles.delete();
    leg_record_cycles = 1;
    odd = '0;
    odd.opcode = 2'd2;
    odd.last = 1'b1;
    for (int i = 0; i < 120; i++) begin
      odd.series = 6'(i % 64);
      north.send_raw(odd);
    end
    wait_cycles(20);
    write_register(ADDRESS_CONTROL, 32'd2);
    clear_sample = last_write_accept + read_sample_delay;
    read_counter(UPD_MALFORMED, value);
    read_sample = last_read_accept + read_sample_delay;
    wait_idle(20);
    leg_record_cycles = 0;
    expected = 0;
    foreach (leg_cycles[i]) begin
      if (leg_cycles[i] + 1 > clear_sample && leg_cycles[i] + 1 < read_sample) begin
        expected++;
      end
    end
    $display("cycle %0d: CLEAR sampled at %0d in a stream of malformed words, read at %0d: %0d counted, %0d expected",
             cycle, clear_sample, read_sample, value, expected);
    if (leg_cycles.size() == 0 || leg_cycles[0] + 1 >= clear_sample || leg_cycles[$] + 1 <= read_sample) begin
      fail("CLEAR window: the stream of malformed words did not cover the CLEAR and the read");
    end else if (value != expected) begin
      fail($sformatf("CLEAR window: UPD_MALFORMED reads %0d, expected %0d", value, expected));
    end

    // zero the counters again at rest, so that the model's counts hold
    reference.drain(cycle);
    write_register(ADDRESS_CONTROL, 32'd2);
    reference.clear_counters();
  endtask

  // A malformed word changes nothing but its counter, whatever its count field. One on a pair with C at 0 and
  // a count 13 ahead would set the gap to 243 if it were taken as an update, and the probe would be refused.
  // Two are sent, so that both entries of the input skid buffer hold one when the probe on the pair is
  // evaluated. The north book holds its resends, so no update on the pair comes between.
  task automatic malformed_count_field();
    int bad;
    for (int pair = 0; pair < 128; pair++) begin
      int unsigned middle = middle_price(pair / 2);
      north.set_level(pair / 2, pair % 2, 0, (pair % 2 == 1) ? middle + 1 : middle - 1, 10);
    end
    wait_idle();
    north.hold = 1;
    bad = 0;
    for (int pair = 0; pair < 128; pair++) begin
      strategy_word_t probe;
      leg_word_t odd;
      odd = '0;
      odd.opcode = 2'd2;
      odd.series = 6'(pair / 2);
      odd.side = 1'(pair % 2);
      odd.last = 1'b1;
      odd.count = 8'(north.count[pair] + 13);
      north.send_raw(odd);
      north.send_raw(odd);
      wait_cycles(6);
      probe = pair_entry(pair, 1, north_best_price(pair));
      send_strategy(probe);
      wait_answer(probe.order_id);
      wait_first_fill(probe.order_id, 400);
      if (!first_fill_stamp.exists(probe.order_id)) begin
        bad++;
      end
    end
    if (bad > 0) begin
      fail($sformatf("%0d pairs refused a marketable strategy after malformed words with a count field 13 ahead",
                     bad));
    end
    north.hold = 0;
    wait_idle();
  endtask

  // RANDOM MIX
  task automatic random_traffic(int cycles, int update_percent, int entry_percent, int cancel_percent,
                                bit axi_reads);
    for (int step = 0; step < cycles; step++) begin
      @(posedge clk);
      if (north.outbox.size() < 4 && random.chance(update_percent)) begin
        random_update(0, 15, 8);
      end
      if (strategy_outbox.size() < 2 && random.chance(entry_percent)) begin
        if (random.chance(5)) begin
          strategy_word_t word;
          word = random_entry(0, 15, 1, 4, -30, 10, 40);
          if (random.chance(50)) begin
            word.opcode = 2'(random.chance(50) ? 0 : 3);
          end else begin
            word.legs[random.below(4)][4:0] = 5'b10000;
          end
          send_strategy(word);
        end else begin
          send_strategy(random_entry(0, 15, 1, 4, -25, 8, 40, random.chance(20) ? 6 : 3));
        end
      end
      if (strategy_outbox.size() < 2 && random.chance(cancel_percent)) begin
        int slot = random.below(256);
        for (int tries = 0; tries < 8 && reference.slots[slot] == null; tries++) begin
          slot = random.below(256);
        end
        if (reference.slots[slot] != null) begin
          send_strategy(cancel_word(slot, reference.slots[slot].order_id + (random.chance(10) ? 1 : 0)));
        end else begin
          send_strategy(cancel_word(slot, next_order++));
        end
      end
      if (random.chance(1)) begin
        north.delay = random.range(2, 80);
      end
      if (random.chance(1) && random.chance(20)) begin
        fill_stall_until = cycle + random.range(20, 300);
      end
      if (axi_reads && random.chance(1)) begin
        longint value;
        read_counter(random.below(COUNTERS), value);
      end
    end
  endtask

  task automatic test_random();
    watchdog_cycles = 120000;
    north.compact = 1;
    north.depth_low = 5;
    north.depth_high = 80;
    for (int series = 0; series < 16; series++) begin
      base_book(series, 5, 80);
    end
    north.sync(0);
    wait_idle();
    fill_ready_percent = 85;
    leg_gap_percent = 10;
    for (int round = 0; round < 3; round++) begin
      random_traffic(5000, 45, 8, 3, 1);
      if (round == 1) begin
        set_control(32'd1);
        random_traffic(300, 45, 8, 3, 0);
        set_control(32'd0);
      end
      fill_ready_percent = 100;
      wait_idle(150, 30000);
      reference.now = cycle;
      drain_and_check($sformatf("random round %0d", round));
      fill_ready_percent = 70 + 10 * round;
    end
    cancel_everything();
    drain_and_check("random");
  endtask

  // RESETS
  // Places the next action on a falling clk edge whose following rising edge is (phase 0) or is not
  // (phase 1) an axi_clk rising edge.
  task automatic reset_phase(int phase);
    do begin
      @(negedge clk);
    end while ((axi_clk === 1'b0) != (phase == 0));
  endtask

  task automatic test_reset_core();
    longint first_leg;
    longint first_strategy;
    watchdog_cycles = 120000;
    north.compact = 1;
    north.depth_low = 5;
    north.depth_high = 80;
    for (int series = 0; series < 16; series++) begin
      base_book(series, 5, 80);
    end
    north.sync(0);
    wait_idle();
    start_stream();
    for (int trial = 0; trial < 4; trial++) begin
      longint mark_leg;
      longint mark_strategy;
      random_traffic(1500, 40, 8, 3, 0);

      // every valid high through the reset: more words than the ports take before it
      for (int i = 0; i < 40; i++) begin
        random_update(0, 15);
      end
      for (int i = 0; i < 10; i++) begin
        send_strategy(random_entry(0, 15, 1, 3, -20, 5, 20));
      end
      wait_cycles(2);
      reset_phase(trial % 2);
      rst_n = 1'b0;
      core_fall = cycle;
      core_rise = -1;
      $display("cycle %0d: core reset at phase %0d", cycle, trial % 2);
      repeat (6 + trial) @(negedge clk);
      reset_phase(trial / 2);
      rst_n = 1'b1;
      core_rise = cycle;
      stream_waiting_first = 1;

      follow_core_reset();
      for (int i = 0; i < 3; i++) begin
        random_update(0, 15);
      end
      north.sync(1);
      mark_leg = leg_handshakes;
      mark_strategy = strat_handshakes;
      first_leg = -1;
      first_strategy = -1;
      while (cycle < core_rise + 200) begin
        @(posedge clk);
        if (first_leg < 0 && leg_handshakes > mark_leg) first_leg = cycle;
        if (first_strategy < 0 && strat_handshakes > mark_strategy) first_strategy = cycle;
      end
      $display("cycle %0d: after the core reset released at %0d: first leg word %0d, strategy word %0d, AXI %0d",
               cycle, core_rise, first_leg, first_strategy, stream_first_accept);
      if (first_leg < 0 || first_leg > core_rise + 110 || first_strategy < 0 || first_strategy > core_rise + 110
          || stream_waiting_first || stream_first_accept > core_rise + 110) begin
        fail("a port did not take its waiting transfer soon after the core reset ended");
      end
      wait_idle(150, 20000);
      stop_stream();
      check_status(1);
      align_cycle();
      start_stream();
    end
    gateway_drain();
    random_traffic(1000, 40, 8, 3, 0);
    stop_stream();
    cancel_everything();
    drain_and_check("core resets");
  endtask

  // What the neighbours do after a core reset: the north book applies every report the slice sent before it,
  // those still in the gateway included, then zeroes its counts. Its resends of the old counts are dropped.
  function automatic void follow_core_reset();
    reference.reset();
    north.apply_all_fills();
    north.zero_counts();
    north.outbox.delete();
    north.outbox_due.delete();
  endfunction

  // M1: a core reset while a FILL report waits in the gateway. The north book's count for the pair and ours
  // must both restart from 0, so every later update on the pair is applied and the book holds the 6 lots left.
  task automatic gateway_drain();
    strategy_word_t first;
    strategy_word_t probe;
    int unsigned prices [4];
    int unsigned quantities [4];
    longint dropped;
    longint applied;
    wait_idle(150, 20000);
    prices = '{100, 101, 102, 103};
    quantities = '{10, 10, 10, 10};
    north.set_pair(20, 1, prices, quantities);
    wait_idle();
    north.hold = 1;
    first = with_leg(entry_word(0, 4, 100), 0, 1, 20);
    send_strategy(first);
    wait_idle();
    if (!filled_total.exists(first.order_id) || filled_total[first.order_id] != 4 || north.fills.size() != 1) begin
      fail($sformatf("M1: expected one FILL of 4 waiting in the gateway, %0d wait", north.fills.size()));
    end

    reset_phase(0);
    rst_n = 1'b0;
    core_fall = cycle;
    core_rise = -1;
    $display("cycle %0d: core reset with %0d FILL report in the gateway", cycle, north.fills.size());
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    core_rise = cycle;
    stream_waiting_first = 1;
    follow_core_reset();
    north.hold = 0;
    north.sync(1);
    wait_idle(150, 20000);
    stop_stream();
    check_status(1);
    align_cycle();

    // the pair after the resync: 6 lots at 100, count 0 on both sides
    probe = with_leg(entry_word(0, 20, 100), 0, 1, 20);
    send_strategy(probe);
    wait_idle();
    read_counter(UPD_DROPPED, dropped);
    read_counter(UPD_APPLIED, applied);
    $display("cycle %0d: M1 probe filled %0d in %0d reports; since the reset %0d words applied, %0d dropped", cycle,
             filled_total.exists(probe.order_id) ? filled_total[probe.order_id] : 0,
             fill_reports_of.exists(probe.order_id) ? fill_reports_of[probe.order_id] : 0, applied, dropped);
    if (!filled_total.exists(probe.order_id) || filled_total[probe.order_id] != 6
        || fill_reports_of[probe.order_id] != 1) begin
      fail("M1: after the resync the probe did not fill the 6 lots the north book holds");
    end
    if (dropped != 0 || applied < 512 + 4) begin
      fail($sformatf("M1: after the resync %0d words were dropped and %0d applied, expected none dropped", dropped,
                     applied));
    end
    remove_if_resting(probe.order_id);
    start_stream();
  endtask

  task automatic test_reset_axi();
    watchdog_cycles = 80000;
    north.compact = 1;
    north.depth_low = 5;
    north.depth_high = 80;
    for (int series = 0; series < 16; series++) begin
      base_book(series, 5, 80);
    end
    north.sync(0);
    wait_idle();
    start_stream();
    for (int trial = 0; trial < 4; trial++) begin
      random_traffic(800, 40, 8, 3, 0);
      reset_phase(trial % 2);
      axi_rst_n = 1'b0;
      axi_fall = cycle;
      axi_rise = -1;
      $display("cycle %0d: AXI reset at phase %0d", cycle, trial % 2);
      random_traffic(10 + 3 * trial, 40, 8, 3, 0);
      reset_phase(trial / 2);
      axi_rst_n = 1'b1;
      axi_rise = cycle;
      stream_waiting_first = 1;
      random_traffic(60, 40, 8, 3, 0);
      $display("cycle %0d: first AXI transfer after the release at %0d: %0d", cycle, axi_rise, stream_first_accept);
      if (stream_waiting_first || stream_first_accept > axi_rise + 12) begin
        fail("the AXI slave did not take its waiting transfer soon after its reset ended");
      end
    end
    random_traffic(600, 40, 8, 3, 0);
    stop_stream();
    fill_ready_percent = 100;
    cancel_everything();
    drain_and_check("AXI resets");
  endtask

  // PAIR SWEEPS, PICK ORDER AND A SECOND WAITING CANCEL
  // One buy strategy of one leg on a pair, marketable while the pair's best price is at most price_limit
  function automatic strategy_word_t pair_entry(int pair, int quantity, longint price_limit);
    strategy_word_t word;
    if (pair % 2 == 1) begin
      word = with_leg(entry_word(0, quantity, price_limit), 0, 1, pair / 2);
    end else begin
      word = with_leg(entry_word(0, quantity, -price_limit), 0, -1, pair / 2);
    end
    return word;
  endfunction

  // C6 on every pair: a dropped word whose count is 13 ahead of C sets the gap to 243
  task automatic sweep_gap();
    longint baseline [COUNTERS];
    longint after [COUNTERS];
    int unsigned orders [128];
    longint resend_cycle [128];
    int unsigned middle;
    int bad;
    for (int pair = 0; pair < 128; pair++) begin
      middle = middle_price(pair / 2);
      north.set_level(pair / 2, pair % 2, 0, (pair % 2 == 1) ? middle + 1 : middle - 1, 10);
    end
    wait_idle();
    for (int pair = 0; pair < 128; pair++) begin
      leg_word_t ahead;
      ahead = '0;
      ahead.opcode = 2'(LEG_LEVEL);
      ahead.series = 6'(pair / 2);
      ahead.side = 1'(pair % 2);
      ahead.level = 2'd1;
      ahead.last = 1'b1;
      ahead.count = 8'(north.count[pair] + 13);
      ahead.price = 32'd7;
      ahead.quantity = 32'd5;
      north.send_raw(ahead);
    end
    wait_idle(30);
    counter_delta_start(baseline);
    for (int pair = 0; pair < 128; pair++) begin
      strategy_word_t word;
      word = pair_entry(pair, 1, north_best_price(pair));
      orders[pair] = word.order_id;
      send_strategy(word);
    end
    wait_idle(100, 20000);
    read_counters(after);
    if (fill_reports_received != 0 || after[GRANTS] != baseline[GRANTS]) begin
      fail($sformatf("gap sweep: %0d fills and %0d grants with the gap at 243 on every pair", fill_reports_received,
                     after[GRANTS] - baseline[GRANTS]));
    end
    if (after[REFUSED_HEADROOM] - baseline[REFUSED_HEADROOM] < 128) begin
      fail($sformatf("gap sweep: REFUSED_HEADROOM rose by %0d for 128 strategies",
                     after[REFUSED_HEADROOM] - baseline[REFUSED_HEADROOM]));
    end

    // the resend with the current count closes the gap
    for (int pair = 0; pair < 128; pair++) begin
      north.send(pair / 2, pair % 2, 0, 1);
    end
    wait_idle(150, 30000);
    bad = 0;
    for (int pair = 0; pair < 128; pair++) begin
      leg_word_t resend;
      resend = '0;
      resend.opcode = 2'(LEG_LEVEL);
      resend.series = 6'(pair / 2);
      resend.side = 1'(pair % 2);
      resend.last = 1'b1;
      resend.count = 8'(0);
      resend.price = north.price[pair * 4];
      resend.quantity = 32'd10;
      resend_cycle[pair] = taken_at(resend);
      if (!filled_total.exists(orders[pair]) || filled_total[orders[pair]] != 1 || resend_cycle[pair] < 0
          || grant_of(first_fill_stamp[orders[pair]]) <= resend_cycle[pair]) begin
        if (bad < 4) begin
          fail($sformatf("gap sweep, pair %0d: filled %0d, granted at %0d, resend taken at %0d", pair,
                         filled_total.exists(orders[pair]) ? filled_total[orders[pair]] : 0,
                         filled_total.exists(orders[pair]) ? grant_of(first_fill_stamp[orders[pair]]) : -1,
                         resend_cycle[pair]));
        end
        bad++;
      end
    end
    $display("cycle %0d: gap sweep, 128 pairs refused at gap 243, %0d filled after the resend", cycle, 128 - bad);
    drain_and_check("gap sweep");

    // A gap on one pair refuses nothing on the others. The north book holds its resends, so no applied word
    // rewrites a gap while the other 127 pairs fill. Two rounds gap different pairs, so every pair is checked.
    for (int round = 0; round < 2; round++) begin
      int gapped;
      gapped = (round == 0) ? 5 : 70;
      north.hold = 1;
      begin
        leg_word_t ahead;
        ahead = '0;
        ahead.opcode = 2'(LEG_LEVEL);
        ahead.series = 6'(gapped / 2);
        ahead.side = 1'(gapped % 2);
        ahead.level = 2'd1;
        ahead.last = 1'b1;
        ahead.count = 8'(north.count[gapped] + 13);
        ahead.price = 32'd7;
        ahead.quantity = 32'd5;
        north.send_raw(ahead);
      end
      wait_idle(30);
      counter_delta_start(baseline);
      for (int pair = 0; pair < 128; pair++) begin
        if (pair != gapped) begin
          strategy_word_t word;
          word = pair_entry(pair, 1, north_best_price(pair));
          orders[pair] = word.order_id;
          send_strategy(word);
        end
      end
      wait_idle(100, 20000);
      read_counters(after);
      bad = 0;
      for (int pair = 0; pair < 128; pair++) begin
        if (pair != gapped && (!filled_total.exists(orders[pair]) || filled_total[orders[pair]] != 1)) begin
          if (bad < 4) begin
            fail($sformatf("gap on pair %0d alone: the strategy on pair %0d did not fill", gapped, pair));
          end
          bad++;
        end
      end
      if (after[REFUSED_HEADROOM] != baseline[REFUSED_HEADROOM]) begin
        fail($sformatf("gap on pair %0d alone: REFUSED_HEADROOM rose by %0d", gapped,
                       after[REFUSED_HEADROOM] - baseline[REFUSED_HEADROOM]));
      end
      $display("cycle %0d: gap on pair %0d alone, %0d of 127 other pairs filled", cycle, gapped, 127 - bad);
      north.hold = 0;
      north.send(gapped / 2, gapped % 2, 0, 1);
      wait_idle(150, 30000);
      for (int pair = 0; pair < 128; pair++) begin
        if (pair != gapped) begin
          remove_if_resting(orders[pair]);
        end
      end
      drain_and_check($sformatf("gap on pair %0d", gapped));
    end
  endtask

  // Non-empty bits written by commits: 32 four-leg walks empty every level of every pair while the north book
  // holds its resends, then a probe on each pair must fail for an empty leg.
  task automatic sweep_emptied_levels();
    longint baseline [COUNTERS];
    longint after [COUNTERS];
    int unsigned sweepers [32];
    int unsigned probes [128];
    longint fills_before;
    for (int series = 0; series < 64; series++) begin
      int unsigned prices [4];
      int unsigned quantities [4];
      for (int side = 0; side < 2; side++) begin
        for (int level = 0; level < 4; level++) begin
          prices[level] = (side == 1) ? middle_price(series) + 1 + level : middle_price(series) - 1 - level;
          quantities[level] = 1;
        end
        north.set_pair(series, side, prices, quantities);
      end
    end
    wait_idle();
    north.hold = 1;

    // both sides of two series a walk, one lot a level, four steps
    for (int j = 0; j < 32; j++) begin
      strategy_word_t word;
      word = entry_word(0, 4, 16);
      word = with_leg(word, 0, 1, 2 * j);
      word = with_leg(word, 1, -1, 2 * j);
      word = with_leg(word, 2, 1, 2 * j + 1);
      word = with_leg(word, 3, -1, 2 * j + 1);
      sweepers[j] = word.order_id;
      send_strategy(word);
    end
    wait_idle(150, 40000);
    foreach (sweepers[j]) begin
      if (!filled_total.exists(sweepers[j]) || filled_total[sweepers[j]] != 4 || fill_reports_of[sweepers[j]] != 4) begin
        fail($sformatf("level sweep: walk %0d did not take one lot at each of four levels", j));
      end
    end

    // every level is empty in the slice while the north book still holds the fills
    fills_before = fill_reports_received;
    counter_delta_start(baseline);
    for (int pair = 0; pair < 128; pair++) begin
      strategy_word_t word;
      word = pair_entry(pair, 1, (pair % 2 == 1) ? 100000 : 1);
      probes[pair] = word.order_id;
      send_strategy(word);
    end
    wait_idle(100, 20000);
    read_counters(after);
    $display("cycle %0d: level sweep probes: evaluations %0d grants %0d no match %0d", cycle,
             after[EVALUATIONS] - baseline[EVALUATIONS], after[GRANTS] - baseline[GRANTS],
             after[NO_MATCH] - baseline[NO_MATCH]);
    if (after[GRANTS] != baseline[GRANTS] || after[NO_MATCH] - baseline[NO_MATCH] != 128
        || fill_reports_received != fills_before) begin
      fail($sformatf("level sweep: 128 probes on emptied pairs gave %0d grants, %0d no match, %0d fills",
                     after[GRANTS] - baseline[GRANTS], after[NO_MATCH] - baseline[NO_MATCH],
                     fill_reports_received - fills_before));
    end

    // The north book's resends then empty every level again by update, and the resting probes must fail again
    counter_delta_start(baseline);
    north.hold = 0;
    wait_idle();
    read_counters(after);
    $display("cycle %0d: level sweep probes after the resends: evaluations %0d grants %0d no match %0d", cycle,
             after[EVALUATIONS] - baseline[EVALUATIONS], after[GRANTS] - baseline[GRANTS],
             after[NO_MATCH] - baseline[NO_MATCH]);
    if (after[GRANTS] != baseline[GRANTS] || after[NO_MATCH] - baseline[NO_MATCH] < 128
        || fill_reports_received != fills_before) begin
      fail($sformatf("level sweep: after the resends the probes gave %0d grants, %0d no match, %0d fills",
                     after[GRANTS] - baseline[GRANTS], after[NO_MATCH] - baseline[NO_MATCH],
                     fill_reports_received - fills_before));
    end
    cancel_everything();
    drain_and_check("level sweep");
  endtask

  function automatic string slot_list(int slots [$]);
    string text;
    text = "";
    foreach (slots[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", slots[i])};
    end
    return text;
  endfunction

  // Rotating priority: the lowest pending slot above the last pick, else the lowest. HALT collects the pending
  // set, and each probe that the release makes marketable fills one lot, so the grant stamps give the pick order.
  task automatic pick_order();
    int probe_slots [8] = '{5, 30, 100, 168, 170, 175, 200, 250};
    int series_of [int];
    int unsigned order_of [int];
    int trials [8][4] = '{'{100, 5, 168, -1}, '{30, 5, 100, 168}, '{168, 5, 200, -1}, '{250, 30, 168, -1},
                          '{170, 168, 175, -1}, '{175, 168, 170, 250}, '{5, 30, 200, 250}, '{200, 5, 100, 250}};
    foreach (probe_slots[i]) begin
      series_of[probe_slots[i]] = 40 + i;
    end
    for (int slot = 0; slot < 251; slot++) begin
      strategy_word_t word;
      if (series_of.exists(slot)) begin
        word = with_leg(entry_word(0, 100, 500), 0, 1, series_of[slot]);
        order_of[slot] = word.order_id;
      end else begin
        word = with_leg(entry_word(0, 100, 1), 0, 1, 63);
      end
      send_strategy(word);
    end
    wait_idle(150, 40000);
    foreach (probe_slots[i]) begin
      if (!answer_slot.exists(order_of[probe_slots[i]]) || answer_slot[order_of[probe_slots[i]]] != probe_slots[i]) begin
        fail($sformatf("pick order: the probe for slot %0d took another slot", probe_slots[i]));
        return;
      end
    end

    foreach (trials[t]) begin
      int last_pick = trials[t][0];
      int pending [$];
      int expected [$];
      int seen [$];
      longint grants [$];
      int fills_before [int];
      for (int i = 1; i < 4; i++) begin
        if (trials[t][i] >= 0) begin
          pending.push_back(trials[t][i]);
        end
      end
      foreach (pending[i]) begin
        fills_before[pending[i]] = fill_reports_of.exists(order_of[pending[i]]) ? fill_reports_of[order_of[pending[i]]] : 0;
      end

      // the rule applied to the pending set, from last_pick
      begin
        int left [$];
        int previous = last_pick;
        left = pending;
        while (left.size() > 0) begin
          int choice = -1;
          foreach (left[i]) begin
            if (left[i] > previous && (choice < 0 || left[i] < left[choice])) begin
              choice = i;
            end
          end
          if (choice < 0) begin
            foreach (left[i]) begin
              if (choice < 0 || left[i] < left[choice]) begin
                choice = i;
              end
            end
          end
          expected.push_back(left[choice]);
          previous = left[choice];
          left.delete(choice);
        end
      end

      // last pick: the probe of last_pick fails at 600
      north.set_level(series_of[last_pick], 1, 0, 600, 1);
      wait_idle(60);
      set_control(32'd1);
      foreach (pending[i]) begin
        north.set_level(series_of[pending[i]], 1, 0, 500, 1);
      end
      wait_idle(40);
      set_control(32'd0);
      wait_idle(80);

      // order of the grants
      foreach (pending[i]) begin
        int unsigned order = order_of[pending[i]];
        if (!fill_reports_of.exists(order) || fill_reports_of[order] != fills_before[pending[i]] + 1) begin
          fail($sformatf("pick order trial %0d: slot %0d did not fill once", t, pending[i]));
          return;
        end
        grants.push_back(grant_of(last_fill_stamp[order]));
      end
      while (grants.size() > 0) begin
        int first = 0;
        foreach (grants[i]) begin
          if (grants[i] < grants[first]) begin
            first = i;
          end
        end
        seen.push_back(pending[first]);
        grants.delete(first);
        pending.delete(first);
      end
      $display("cycle %0d: pick order trial %0d after slot %0d: granted %s, rule %s", cycle, t, last_pick,
               slot_list(seen), slot_list(expected));
      if (seen != expected) begin
        fail($sformatf("pick order trial %0d: after slot %0d the grants came in order %s, the rotating priority gives %s",
                       t, last_pick, slot_list(seen), slot_list(expected)));
      end
    end
    cancel_everything();
    drain_and_check("pick order");
  endtask

  task automatic wait_first_fill(int unsigned order_id, int limit = 3000);
    longint start;
    start = cycle;
    while (!first_fill_stamp.exists(order_id)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("order %0d did not fill within %0d cycles", order_id, limit));
        return;
      end
    end
  endtask

  // A cancel waits for a walk that fills its strategy, then a second cancel waits for a long walk on another
  // slot, while the first wait's slot is no longer valid.
  task automatic second_waiting_cancel();
    int unsigned long_quantities [4][4] = '{'{1, 3, 2, 4}, '{2, 1, 3, 2}, '{3, 2, 1, 1}, '{4, 4, 4, 4}};
    strategy_word_t long_walk;
    strategy_word_t short_walk;
    int long_slot;
    int short_slot;
    int unsigned prices [4];
    longint cancel_taken;
    for (int k = 0; k < 4; k++) begin
      for (int level = 0; level < 4; level++) begin
        prices[level] = 600 + level;
      end
      north.set_pair(20 + k, 1, prices, long_quantities[k]);
    end
    north.set_level(10, 1, 0, 500, 2);
    north.set_level(10, 1, 1, 501, 2);
    north.set_level(10, 1, 2, 502, 2);
    wait_idle();
    long_walk = entry_word(0, 200, 2012);
    for (int k = 0; k < 4; k++) begin
      long_walk = with_leg(long_walk, k, 1, 20 + k);
    end
    enter_and_wait(long_walk, long_slot);
    wait_idle();

    // first wait: a three-step walk that fills its strategy
    short_walk = with_leg(entry_word(0, 6, 502), 0, 1, 10);
    send_strategy(short_walk);
    wait_first_fill(short_walk.order_id);
    short_slot = answer_slot[short_walk.order_id];
    send_strategy(cancel_word(short_slot, short_walk.order_id));
    wait_idle();
    if (!(answer_kind[short_walk.order_id] == REPORT_CANCEL_REJECT && answer_reason[short_walk.order_id] == REASON_FILLED)
        || answer_cycle[short_walk.order_id] <= last_fill_cycle[short_walk.order_id]
        || strategy_handshake_cycle[short_walk.order_id] >= last_fill_cycle[short_walk.order_id]) begin
      fail("second waiting cancel: the first cancel did not wait for the walk and answer FILLED after it");
    end

    // second wait: the long walk starts and its cancel arrives after the first step
    for (int k = 0; k < 4; k++) begin
      for (int level = 0; level < 4; level++) begin
        prices[level] = 500 + level;
      end
      north.set_pair(20 + k, 1, prices, long_quantities[k]);
    end
    wait_first_fill(long_walk.order_id);
    send_strategy(cancel_word(long_slot, long_walk.order_id));
    wait_idle();
    cancel_taken = strategy_handshake_cycle[long_walk.order_id];
    $display("cycle %0d: second waiting cancel taken at %0d, %0d steps filled %0d, last FILL at %0d, answer %0d at %0d",
             cycle, cancel_taken, fill_reports_of[long_walk.order_id], filled_total[long_walk.order_id],
             last_fill_cycle[long_walk.order_id], answer_kind[long_walk.order_id], answer_cycle[long_walk.order_id]);
    if (fill_reports_of[long_walk.order_id] < 6 || cancel_taken >= last_fill_cycle[long_walk.order_id]) begin
      fail("second waiting cancel: the walk was not long enough to meet the cancel");
    end
    if (answer_kind[long_walk.order_id] != REPORT_CANCEL_ACK
        || answer_quantity[long_walk.order_id] != 200 - filled_total[long_walk.order_id]
        || answer_cycle[long_walk.order_id] <= last_fill_cycle[long_walk.order_id]) begin
      fail("second waiting cancel: the answer did not follow the walk's last FILL with CANCEL_ACK and the rest");
    end
    drain_and_check("second waiting cancel");
  endtask

  task automatic test_sweeps();
    watchdog_cycles = 120000;
    leg_log_on = 1;
    north.delay = 5;
    north.sync(0);
    wait_idle();
    sweep_gap();
    sweep_emptied_levels();
    pick_order();
    second_waiting_cancel();
    self_pend_every_slot();
  endtask

  // An entry sets its own pending bit. With HALT set, 256 marketable one-lot strategies, two on each pair, take
  // every slot while the north book holds its resends, so no update makes any of them pending. Each must fill
  // once HALT is cleared.
  task automatic self_pend_every_slot();
    int unsigned orders [256];
    int bad;
    cancel_everything();
    for (int pair = 0; pair < 128; pair++) begin
      int unsigned middle = middle_price(pair / 2);
      north.set_level(pair / 2, pair % 2, 0, (pair % 2 == 1) ? middle + 1 : middle - 1, 10);
    end
    wait_idle();
    north.hold = 1;
    set_control(32'd1);
    for (int slot = 0; slot < 256; slot++) begin
      strategy_word_t word;
      word = pair_entry(slot % 128, 1, north_best_price(slot % 128));
      orders[slot] = word.order_id;
      send_strategy(word);
    end
    wait_idle(150, 40000);
    bad = 0;
    for (int slot = 0; slot < 256; slot++) begin
      if (!answer_slot.exists(orders[slot]) || answer_slot[orders[slot]] != slot) begin
        bad++;
      end
    end
    if (bad > 0) begin
      fail($sformatf("self pending: %0d entries did not take their slot in order", bad));
    end
    set_control(32'd0);
    wait_idle(150, 40000);
    bad = 0;
    for (int slot = 0; slot < 256; slot++) begin
      if (!filled_total.exists(orders[slot]) || filled_total[orders[slot]] != 1) begin
        if (bad < 4) begin
          fail($sformatf("self pending: the entry in slot %0d did not fill without an update", slot));
        end
        bad++;
      end
    end
    $display("cycle %0d: self pending: %0d of 256 entries filled without an update", cycle, 256 - bad);
    north.hold = 0;
    wait_idle(150, 40000);
    drain_and_check("self pending");
  endtask

  // DISPATCH
  // Each test runs from its own process, so that the simulator builds them as separate routines.
  bit test_go = 0;

  initial begin : workload_run
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin : lock_races_run
    wait (test_go);
    if (test_name == "lock_races") begin
      test_lock_races();
      finish_bench();
    end
  end

  initial begin : walk_cases_run
    wait (test_go);
    if (test_name == "walk_cases") begin
      test_walk_cases();
      finish_bench();
    end
  end

  initial begin : slot_races_run
    wait (test_go);
    if (test_name == "slot_races") begin
      test_slot_races();
      finish_bench();
    end
  end

  initial begin : headroom_run
    wait (test_go);
    if (test_name == "headroom") begin
      test_headroom();
      finish_bench();
    end
  end

  initial begin : backpressure_run
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_bench();
    end
  end

  initial begin : registers_run
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      finish_bench();
    end
  end

  initial begin : random_run
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      finish_bench();
    end
  end

  initial begin : reset_core_run
    wait (test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_bench();
    end
  end

  initial begin : reset_axi_run
    wait (test_go);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finish_bench();
    end
  end

  initial begin : sweeps_run
    wait (test_go);
    if (test_name == "sweeps") begin
      test_sweeps();
      finish_bench();
    end
  end

  function automatic bit known_test(string name);
    return name == "workload" || name == "lock_races" || name == "walk_cases" || name == "slot_races"
           || name == "headroom" || name == "backpressure" || name == "registers" || name == "random"
           || name == "reset_core" || name == "reset_axi" || name == "sweeps";
  endfunction
