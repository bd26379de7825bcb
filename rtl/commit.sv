// Commit of one walk step with its leg-book writes, remaining-quantity write and FILL report.
module commit (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         step_start,
  input  logic [7:0]   slot,
  input  logic [3:0]   used,
  input  logic [23:0]  series,
  input  logic [3:0]   sides,
  input  logic [7:0]   level,
  input  logic [255:0] words,
  input  logic [15:0]  fill,
  input  logic [15:0]  remaining,
  input  logic [15:0]  stamp,
  input  logic [31:0]  order,
  input  logic [31:0]  limit,
  output logic         step_done,
  output logic         commit_request,
  output logic         commit_side,
  output logic [7:0]   commit_address,
  output logic [63:0]  commit_data,
  input  logic         commit_take,
  input  logic [7:0]   commit_count,
  output logic         commit_active,
  output logic [3:0]   commit_used,
  output logic [27:0]  commit_pairs,
  input  logic         queue_full,
  output logic         quantity_request,
  output logic [7:0]   quantity_slot,
  output logic [31:0]  quantity_limit,
  output logic [15:0]  quantity_value,
  input  logic         quantity_accept,
  output logic         report_request,
  output logic [255:0] report_data,
  input  logic         report_accept,
  input  logic         lanes_pending,
  output logic         landed,
  output logic         fill_event
);

  typedef enum logic [2:0] {
    Idle,
    Arm,
    Write,
    Quantity,
    Report
  } state_t;

  state_t      state;
  logic [3:0]  waiting;              // legs not yet loaded into the write register
  logic [3:0]  next_leg;             // one-hot lowest waiting leg
  logic [1:0]  next_index;
  logic [3:0]  write_leg;            // one-hot leg of the write register
  logic        write_valid;
  logic        load;
  logic [7:0]  count [4];
  logic [1:0]  take_delay;
  logic [6:0]  pair [4];

  // LEG WRITES
  // The step's pairs mark candidates stale from one cycle before the first write, which covers a candidate that
  // reaches the grant stage in the cycle of a write. Each write is presented from registers, because the write
  // bus feeds the commit counts and their headroom flags in the same cycle.
  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair[k]                = {series[6*k +: 6], sides[k]};
    assign commit_pairs[7*k +: 7] = pair[k];
  end

  assign next_leg = waiting & ~(waiting - 4'd1);

  always_comb begin
    next_index = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (next_leg[k]) begin
        next_index = 2'(k);
      end
    end
  end

  assign load = (state == Arm) | ((state == Write) & commit_take);

  always_ff @(posedge clk) begin
    if (state == Idle) begin
      waiting <= used;
    end else if (load) begin
      waiting <= waiting & ~next_leg;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else if (load) begin
      write_valid <= |waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      write_leg      <= next_leg;
      commit_side    <= pair[next_index][0];
      commit_address <= {series[6*next_index +: 6], level[2*next_index +: 2]};
      commit_data    <= words[64*next_index +: 64];
    end
  end

  assign commit_active  = (state == Arm) | (state == Write);
  assign commit_used    = used;
  assign commit_request = (state == Write) & write_valid & ~queue_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= Idle;
    end else begin
      case (state)
        Idle: begin
          if (step_start) begin
            state <= Arm;
          end
        end
        Arm: begin
          state <= Write;
        end
        Write: begin
          if (!write_valid) begin
            state <= Quantity;
          end
        end
        Quantity: begin
          if (quantity_accept) begin
            state <= Report;
          end
        end
        default: begin
          if (report_accept) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_count
    always_ff @(posedge clk) begin
      if (commit_take && write_leg[k]) begin
        count[k] <= commit_count;
      end
    end
  end

  // QUANTITY WRITE
  assign quantity_request = state == Quantity;
  assign quantity_slot    = slot;
  assign quantity_limit   = limit;
  assign quantity_value   = remaining;

  // FILL REPORT
  always_comb begin
    report_data          = '0;
    report_data[15:8]    = slot;
    report_data[47:16]   = order;
    report_data[63:48]   = fill;
    report_data[79:64]   = remaining;
    report_data[95:80]   = stamp;
    for (int k = 0; k < 4; k++) begin
      if (used[k]) begin
        report_data[96 + 40*k +: 40] = {count[k], words[64*k + 32 +: 32]};
      end
    end
  end

  assign report_request = state == Report;
  assign step_done      = (state == Report) & report_accept;

  // LANDING
  // A write is on the bus register one cycle after it is taken and in a lane's arrival register the cycle after
  // that, where the lanes' own pending flag, registered once, takes over.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_delay <= '0;
    end else begin
      take_delay <= {take_delay[0], commit_take};
    end
  end

  assign landed = (state == Idle) & ~(|take_delay) & ~lanes_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_event <= 1'b0;
    end else begin
      fill_event <= report_accept & (state == Report);
    end
  end

endmodule
