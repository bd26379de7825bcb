// Depth walker with the two-entry queue of granted strategies and the steps that size each fill.
module depth_walker #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [7:0]   push_slot,
  input  logic [3:0]   push_used,
  input  logic [23:0]  push_series,
  input  logic [19:0]  push_ratio,
  input  logic [7:0]   push_level,
  input  logic [255:0] push_words,
  input  logic [31:0]  push_limit,
  input  logic [15:0]  push_quantity,
  input  logic [15:0]  push_stamp,
  output logic         queue_full,
  output logic         walker_request,
  output logic         walker_two,
  input  logic         walker_grant,
  output logic [3:0]   walker_used,
  output logic [23:0]  walker_series,
  output logic [19:0]  walker_ratio,
  output logic [7:0]   walker_level,
  input  logic         result_valid,
  input  logic         result_passed,
  input  logic [255:0] result_words,
  input  logic [511:0] nonempty,
  output logic         order_request,
  output logic [7:0]   order_slot,
  input  logic [31:0]  order_data,
  output logic         step_start,
  output logic [255:0] step_words,
  output logic [15:0]  step_fill,
  output logic [15:0]  step_remaining,
  output logic [15:0]  step_stamp,
  output logic [31:0]  step_order,
  output logic [31:0]  step_limit,
  input  logic         step_done,
  input  logic         landed,
  output logic         remove_request,
  input  logic         remove_done,
  output logic         release_valid,
  output logic [7:0]   release_slot,
  output logic [127:0] release_mask
);

  typedef enum logic [4:0] {
    Idle,
    Order,
    OrderData,
    Fast,
    Check,
    Prepare,
    Search,
    SearchApply,
    Settle,
    Step,
    CommitStart,
    CommitWait,
    Advance,
    Pass,
    PassWait,
    Finish,
    Land
  } state_t;

  typedef struct packed {
    logic [7:0]   slot;
    logic [3:0]   used;
    logic [23:0]  series;
    logic [19:0]  ratio;
    logic [7:0]   level;
    logic [255:0] words;
    logic [31:0]  limit;
    logic [15:0]  quantity;
    logic [15:0]  stamp;
  } entry_t;

  state_t       state;
  entry_t       queue [2];
  logic [1:0]   queue_valid;
  entry_t       pushed;
  logic         load;

  logic         walk_clk;
  logic [7:0]   slot;
  logic [3:0]   used;
  logic [23:0]  series;
  logic [19:0]  ratio;
  logic [7:0]   level;
  logic [31:0]  price [4];
  logic [31:0]  amount [4];          // level quantity of each leg
  logic [31:0]  limit;
  logic [15:0]  remaining;
  logic [15:0]  stamp;
  logic [31:0]  order;
  logic [15:0]  size;                // step size found so far
  logic [15:0]  room;                // remaining quantity less the size
  logic [15:0]  trial_bit;
  logic [20:0]  left [4];            // level quantity less size times magnitude; bit 20 set when 2^20 or more
  logic [19:0]  taken [4];           // size times ratio magnitude
  logic [31:0]  settled [4];         // level quantity less taken, ready a cycle before the step
  logic [19:0]  magnitude_shifted [4];
  logic [19:0]  full_take [4];       // remaining quantity times ratio magnitude
  logic         fast;                // the remaining quantity fits every leg
  logic         accept;              // the trial bit fits, taken in the apply cycle
  logic [3:0]   magnitude [4];       // ratio magnitudes, held from the queue entry

  logic [6:0]   pair [4];
  logic [19:0]  product [4];
  logic [3:0]   fast_fits;
  logic [3:0]   trial_fits;
  logic         trial_ok;
  logic [3:0]   exhausted;
  logic [3:0]   has_next;
  logic [1:0]   next_level [4];
  logic [2:0]   used_count;

  // QUEUE
  // The head entry moves into the walk registers when the walker is idle, so the queue frees a place at once.
  assign load       = (state == Idle) & queue_valid[0];
  assign queue_full = queue_valid[1];

  assign pushed.slot     = push_slot;
  assign pushed.used     = push_used;
  assign pushed.series   = push_series;
  assign pushed.ratio    = push_ratio;
  assign pushed.level    = push_level;
  assign pushed.words    = push_words;
  assign pushed.limit    = push_limit;
  assign pushed.quantity = push_quantity;
  assign pushed.stamp    = push_stamp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end else if (load) begin
      queue_valid <= {push & queue_valid[1], queue_valid[1] | push};
    end else if (push) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      queue[0] <= queue_valid[1] ? queue[1] : pushed;
      queue[1] <= pushed;
    end else if (push && !queue_valid[0]) begin
      queue[0] <= pushed;
    end else if (push) begin
      queue[1] <= pushed;
    end
  end

  // LEG VIEW
  for (genvar k = 0; k < 4; k++) begin : g_leg
    logic [3:0] levels;
    logic [3:0] later;

    assign pair[k]       = {series[6*k +: 6], ~ratio[5*k + 4]};

    assign product[k]    = remaining * magnitude[k];
    assign fast_fits[k]  = ~used[k] | ({12'd0, full_take[k]} <= amount[k]);
    assign trial_fits[k] = ~used[k] | left[k][20] | (magnitude_shifted[k] <= left[k][19:0]);

    assign levels = nonempty[{pair[k], 2'b00} +: 4];
    assign later  = levels & ~((4'd2 << level[2*k +: 2]) - 4'd1);

    always_comb begin
      next_level[k] = 2'd3;
      if (later[2]) begin
        next_level[k] = 2'd2;
      end
      if (later[1]) begin
        next_level[k] = 2'd1;
      end
    end

    assign has_next[k]  = |later;
    assign exhausted[k] = used[k] & (amount[k] < {28'd0, magnitude[k]});
  end

  assign trial_ok   = &trial_fits;
  assign used_count = 3'(used[0]) + 3'(used[1]) + 3'(used[2]) + 3'(used[3]);

  // STEPS
  // The size is the largest s with s <= Q and s * |r| <= q on every leg. When Q fits every leg it is taken at
  // once. Otherwise it is found bit by bit from bit 15 down, keeping q - s * |r| and Q - s. A bit above Q - s
  // costs one cycle, and any other a compare cycle and an apply cycle. A step takes at most 65,535 x 15 < 2^20 lots of
  // a leg, so the remainder is held in 20 bits and a flag for a level of 2^20 lots or more, which never limits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= Idle;
    end else begin
      case (state)
        Idle: begin
          if (load) begin
            state <= Order;
          end
        end
        Order: begin
          state <= OrderData;
        end
        OrderData: begin
          state <= Fast;
        end
        Fast: begin
          state <= Check;
        end
        Check: begin
          state <= Prepare;
        end
        Prepare: begin
          state <= fast ? Settle : Search;
        end
        Search: begin
          if (trial_bit <= room) begin
            state <= SearchApply;
          end else if (trial_bit[0]) begin
            state <= Settle;
          end
        end
        SearchApply: begin
          state <= trial_bit[0] ? Settle : Search;
        end
        Settle: begin
          state <= Step;
        end
        Step: begin
          state <= (size != 16'd0) ? CommitStart : Advance;
        end
        CommitStart: begin
          state <= CommitWait;
        end
        CommitWait: begin
          if (step_done) begin
            state <= Advance;
          end
        end
        Advance: begin
          if ((remaining == 16'd0) || (|(exhausted & ~has_next))) begin
            state <= Finish;
          end else begin
            state <= Pass;
          end
        end
        Pass: begin
          if (walker_grant) begin
            state <= PassWait;
          end
        end
        PassWait: begin
          if (result_valid) begin
            state <= result_passed ? Fast : Finish;
          end
        end
        Finish: begin
          if ((remaining != 16'd0) || remove_done) begin
            state <= Land;
          end
        end
        default: begin
          if (landed) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  // WALK REGISTERS
  clock_gate u_gate (
    .clk         (clk),
    .enable      ((state != Idle) | load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (load) begin
      slot   <= queue[0].slot;
      used   <= queue[0].used;
      series <= queue[0].series;
      ratio  <= queue[0].ratio;
      level  <= queue[0].level;
      limit  <= queue[0].limit;
      stamp  <= queue[0].stamp;
    end else if (state == Advance) begin
      for (int k = 0; k < 4; k++) begin
        if (exhausted[k]) begin
          level[2*k +: 2] <= next_level[k];
        end
      end
    end
  end

  always_ff @(posedge walk_clk) begin
    if (state == OrderData) begin
      order <= order_data;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (load) begin
      remaining <= queue[0].quantity;
    end else if (state == Step) begin
      remaining <= remaining - size;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_walk
    always_ff @(posedge walk_clk) begin
      if (load) begin
        price[k]  <= queue[0].words[64*k + 32 +: 32];
        amount[k] <= queue[0].words[64*k +: 32];
      end else if ((state == PassWait) && result_valid) begin
        price[k]  <= result_words[64*k + 32 +: 32];
        amount[k] <= result_words[64*k +: 32];
      end else if ((state == Step) && used[k]) begin
        amount[k] <= settled[k];
      end
    end

    always_ff @(posedge walk_clk) begin
      settled[k] <= amount[k] - {12'd0, taken[k]};
    end

    always_ff @(posedge walk_clk) begin
      if (state == Fast) begin
        full_take[k] <= product[k];
      end
    end

    always_ff @(posedge walk_clk) begin
      if (state == Prepare) begin
        left[k]              <= (amount[k][31:20] != 12'd0) ? 21'h10_0000 : {1'b0, amount[k][19:0]};
        taken[k]             <= fast ? full_take[k] : 20'd0;
        magnitude_shifted[k] <= {1'b0, magnitude[k], 15'd0};
      end else if (state == SearchApply) begin
        if (accept && !left[k][20]) begin
          left[k] <= left[k] - {1'b0, magnitude_shifted[k]};
        end
        if (accept) begin
          taken[k] <= taken[k] + magnitude_shifted[k];
        end
        magnitude_shifted[k] <= magnitude_shifted[k] >> 1;
      end else if ((state == Search) && (trial_bit > room)) begin
        magnitude_shifted[k] <= magnitude_shifted[k] >> 1;
      end
    end

    always_ff @(posedge walk_clk) begin
      if (load) begin
        magnitude[k] <= queue[0].ratio[5*k + 4] ? 4'(5'd0 - queue[0].ratio[5*k +: 5]) : queue[0].ratio[5*k +: 4];
      end
    end

    assign step_words[64*k +: 64] = {price[k], amount[k]};
  end

  always_ff @(posedge walk_clk) begin
    if (state == Check) begin
      fast <= &fast_fits;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (state == Prepare) begin
      size      <= fast ? remaining : 16'd0;
      room      <= remaining;
      trial_bit <= 16'h8000;
    end else if (state == SearchApply) begin
      if (accept) begin
        size <= size | trial_bit;
        room <= room - trial_bit;
      end
      trial_bit <= trial_bit >> 1;
    end else if ((state == Search) && (trial_bit > room)) begin
      trial_bit <= trial_bit >> 1;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (state == Search) begin
      accept <= trial_ok;
    end
  end

  // PORTS OF THE WALK
  assign order_request  = state == Order;
  assign order_slot     = slot;

  assign walker_request = state == Pass;
  assign walker_two     = used_count > 3'(LANES);
  assign walker_used    = used;
  assign walker_series  = series;
  assign walker_ratio   = ratio;
  assign walker_level   = level;

  assign step_start     = state == CommitStart;
  assign step_fill      = size;
  assign step_remaining = remaining;
  assign step_stamp     = stamp;
  assign step_order     = order;
  assign step_limit     = limit;

  assign remove_request = (state == Finish) & (remaining == 16'd0);

  assign release_valid = (state == Land) & landed;
  assign release_slot  = slot;

  always_comb begin
    release_mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (used[k]) begin
        release_mask[pair[k]] = 1'b1;
      end
    end
  end

endmodule
