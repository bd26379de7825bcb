// Candidate record from issue to the grant stage, with descriptor decode, best-level lookup and stale marks.
module candidate_pipe #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  issue_valid,
  input  logic                  issue_walker,
  input  logic [7:0]            issue_slot,
  input  logic                  issue_pass,
  input  logic                  issue_reserved,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           descriptor_data,  // upper five bits of each leg are zero
  input  logic [63:0]           limit_data,       // bits [31:16] are zero
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  buffer_valid,
  input  logic [7:0]            buffer_slot,
  input  logic [15:0]           buffer_quantity,
  input  logic [511:0]          nonempty,
  input  logic [127:0]          shift,
  input  logic [127:0]          headroom,
  input  logic [23:0]           walker_series,
  input  logic [19:0]           walker_ratio,
  input  logic [7:0]            walker_level,
  input  logic [31:0]           walker_limit,
  input  logic [1:0]            mark_valid,
  input  logic [15:0]           mark_slot,
  input  logic                  bus_valid,
  input  logic                  bus_side,
  input  logic [5:0]            bus_series,
  input  logic                  update_applied,
  input  logic                  update_held,      // held for the grant stage
  input  logic [6:0]            update_pair,
  input  logic                  commit_active,
  input  logic [3:0]            commit_used,
  input  logic [27:0]           commit_pairs,
  output logic                  reserved_hold,
  output logic [LANES-1:0]      request_valid,
  output logic [LANES-1:0]      request_side,
  output logic [LANES-1:0][7:0] request_address,
  output logic [LANES-1:0][4:0] request_ratio,
  output logic [LANES-1:0][1:0] request_position,
  output logic [LANES-1:0]      request_empty,
  output logic                  request_reserved,
  output logic                  sum_valid,
  output logic                  sum_pass,
  output logic                  sum_final,
  output logic [31:0]           early_limit,
  output logic [2:0]            early_negatives,
  output logic                  grant_valid,
  output logic                  result_valid,    // a walker pass in the grant stage
  output logic [7:0]            grant_slot,
  output logic                  grant_stale,
  output logic                  grant_shifting,
  output logic                  grant_headroom,
  output logic [3:0]            grant_used,
  output logic [23:0]           grant_series,
  output logic [19:0]           grant_ratio,
  output logic [7:0]            grant_level,
  output logic [27:0]           grant_pairs,
  output logic [31:0]           grant_limit,
  output logic [15:0]           grant_quantity,
  output logic [127:0]          grant_mask
);

  typedef struct packed {
    logic        walker;
    logic [7:0]  slot;
    logic        pass;
    logic        final_pass;
    logic        stale;
    logic        shifting;
    logic        headroom;
    logic [2:0]  negatives;               // negative-ratio legs in this pass
    logic [3:0]  used;
    logic [23:0] series;
    logic [19:0] ratio;
    logic [7:0]  level;
    logic [31:0] limit;
    logic [15:0] quantity;
  } record_t;

  localparam int Stages = 7;              // lookup register and six stages behind it
  localparam int BaseWidth = 3;

  logic         read_valid;
  logic         read_walker;
  logic [7:0]   read_slot;
  logic         read_pass;
  logic         read_reserved;
  logic         read_stale;

  logic [3:0]   leg_used;
  logic [5:0]   leg_series [4];
  logic [4:0]   leg_ratio [4];
  logic         leg_side [4];
  logic [1:0]   leg_level [4];
  logic [3:0]   leg_empty;
  logic [3:0]   leg_shifting;
  logic [3:0]   leg_headroom;
  logic [1:0]   leg_rank [4];
  logic         two;
  logic [2:0]   negatives;
  logic [3:0]   in_pass;
  logic [15:0]  quantity;
  record_t      lookup;
  logic [BaseWidth-1:0] lane_base;       // first lane of a single-pass candidate
  logic [BaseWidth-1:0] base_step;
  logic [15:0]          base_random;

  record_t            record [Stages];
  logic [Stages-1:0]  record_valid;
  logic [Stages-2:0]  slot_hit;
  logic [Stages-2:0]  bus_hit;
  logic               issue_hit;
  logic               update_hit;
  logic               commit_hit;
  logic [3:0]         last_used;          // legs of the stage before the grant
  logic [23:0]        last_series;
  logic [19:0]        last_ratio;
  logic [6:0]         bus_pair;
  logic [127:0]       mask_next;

  // DESCRIPTOR READ STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_walker   <= issue_walker;
    read_slot     <= issue_slot;
    read_pass     <= issue_pass;
    read_reserved <= issue_reserved;
    read_stale    <= issue_hit;
  end

  assign reserved_hold = read_valid & read_reserved;

  // LEG DECODE AND LOOKUP
  for (genvar k = 0; k < 4; k++) begin : g_leg
    logic [3:0] levels;
    logic [6:0] pair;

    assign leg_ratio[k]  = read_walker ? walker_ratio[5*k +: 5] : descriptor_data[16*k +: 5];
    assign leg_series[k] = read_walker ? walker_series[6*k +: 6] : descriptor_data[16*k + 5 +: 6];
    assign leg_used[k]   = leg_ratio[k] != 5'd0;
    assign leg_side[k]   = ~leg_ratio[k][4];
    assign pair          = {leg_series[k], leg_side[k]};
    assign levels        = nonempty[{pair, 2'b00} +: 4];

    always_comb begin
      leg_level[k] = 2'd0;
      if (read_walker) begin
        leg_level[k] = walker_level[2*k +: 2];
      end else if (levels[0]) begin
        leg_level[k] = 2'd0;
      end else if (levels[1]) begin
        leg_level[k] = 2'd1;
      end else if (levels[2]) begin
        leg_level[k] = 2'd2;
      end else if (levels[3]) begin
        leg_level[k] = 2'd3;
      end
    end

    assign leg_empty[k]    = leg_used[k] & ~read_walker & (levels == 4'd0);
    assign leg_shifting[k] = leg_used[k] & shift[pair];
    assign leg_headroom[k] = leg_used[k] & headroom[pair];
  end

  assign leg_rank[0] = 2'd0;
  assign leg_rank[1] = 2'(leg_used[0]);
  assign leg_rank[2] = 2'(leg_used[0]) + 2'(leg_used[1]);
  assign leg_rank[3] = 2'(leg_used[0]) + 2'(leg_used[1]) + 2'(leg_used[2]);
  if (LANES < 4) begin : g_two
    logic [2:0] used_count;

    assign used_count = 3'(leg_used[0]) + 3'(leg_used[1]) + 3'(leg_used[2]) + 3'(leg_used[3]);
    assign two        = used_count > 3'(LANES);
  end else begin : g_one
    assign two = 1'b0;
  end

  // A pass holds every used leg, or the first LANES of them, or the rest.
  for (genvar k = 0; k < 4; k++) begin : g_pass
    logic first_pass_leg;

    assign first_pass_leg = {1'b0, leg_rank[k]} < 3'(LANES);
    assign in_pass[k]     = leg_used[k] & (~two | (read_pass ? ~first_pass_leg : first_pass_leg));
  end

  assign negatives = 3'(in_pass[0] & leg_ratio[0][4]) + 3'(in_pass[1] & leg_ratio[1][4])
                   + 3'(in_pass[2] & leg_ratio[2][4]) + 3'(in_pass[3] & leg_ratio[3][4]);

  assign quantity = (buffer_valid && (buffer_slot == read_slot)) ? buffer_quantity : limit_data[15:0];

  // A walker pass reads neither macro, and the remaining-quantity buffer may take the limit macro in its issue
  // cycle, so the pass takes its limit from the walk registers as it does its legs.
  always_comb begin
    lookup            = '0;
    lookup.walker     = read_walker;
    lookup.slot       = read_slot;
    lookup.pass       = read_pass;
    lookup.final_pass = read_pass | ~two;
    lookup.stale      = read_stale | slot_hit_lookup(mark_valid, mark_slot, read_slot);
    lookup.shifting   = |leg_shifting;
    lookup.headroom   = |leg_headroom;
    lookup.negatives  = negatives;
    lookup.used       = leg_used;
    lookup.limit      = read_walker ? walker_limit : limit_data[63:32];
    lookup.quantity   = quantity;
    for (int k = 0; k < 4; k++) begin
      lookup.series[6*k +: 6] = leg_series[k];
      lookup.ratio[5*k +: 5]  = leg_ratio[k];
      lookup.level[2*k +: 2]  = leg_level[k];
    end
  end

  // LANE REQUESTS
  // A single-pass candidate's legs start at a lane that moves on every cycle. Spreads that all read the same
  // side of a leg then leave each lane idle or on the other side often enough for its write queue to drain,
  // instead of forcing one write, and displacing one read, for every update.
  // The base steps by one or two lanes as a 16-bit LFSR decides, so that no periodic pattern of candidates can
  // keep one lane on one side.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_random <= 16'hACE1;
    end else begin
      base_random <= {base_random[14:0], base_random[15] ^ base_random[13] ^ base_random[12] ^ base_random[10]};
    end
  end

  assign base_step = lane_base + BaseWidth'(1) + BaseWidth'(base_random[0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_base <= '0;
    end else if (base_step >= BaseWidth'(LANES)) begin
      lane_base <= base_step - BaseWidth'(LANES);
    end else begin
      lane_base <= base_step;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [3:0] select;
    logic [1:0] position;
    logic [2:0] rank;

    always_comb begin
      rank = 3'(j);
      if (two) begin
        rank = read_pass ? 3'(LANES + j) : 3'(j);
      end else if (BaseWidth'(j) >= lane_base) begin
        rank = 3'(BaseWidth'(j) - lane_base);
      end else begin
        rank = 3'(BaseWidth'(j) + BaseWidth'(LANES) - lane_base);
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_select
      assign select[k] = leg_used[k] & ({1'b0, leg_rank[k]} == rank);
    end

    always_comb begin
      position = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (select[k]) begin
          position = 2'(k);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        request_valid[j] <= 1'b0;
      end else begin
        request_valid[j] <= read_valid & (|select);
      end
    end

    always_ff @(posedge clk) begin
      request_side[j]     <= leg_side[position];
      request_address[j]  <= {leg_series[position], leg_level[position]};
      request_ratio[j]    <= leg_ratio[position];
      request_position[j] <= position;
      request_empty[j]    <= leg_empty[position];
    end
  end

  always_ff @(posedge clk) begin
    request_reserved <= read_reserved;
  end

  // STALE MARKS
  function automatic logic slot_hit_lookup(input logic [1:0] valid, input logic [15:0] slots, input logic [7:0] slot);
    slot_hit_lookup = (valid[0] & (slots[7:0] == slot)) | (valid[1] & (slots[15:8] == slot));
  endfunction

  function automatic logic pair_hit(input logic [3:0] used, input logic [23:0] series, input logic [19:0] ratio,
                                    input logic [6:0] pair);
    pair_hit = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (used[k] && ({series[6*k +: 6], ~ratio[5*k + 4]} == pair)) begin
        pair_hit = 1'b1;
      end
    end
  endfunction

  assign last_used   = record[Stages-2].used;
  assign last_series = record[Stages-2].series;
  assign last_ratio  = record[Stages-2].ratio;
  assign issue_hit = slot_hit_lookup(mark_valid, mark_slot, issue_slot);
  assign bus_pair  = {bus_series, bus_side};

  for (genvar i = 0; i < Stages - 1; i++) begin : g_hit
    assign slot_hit[i] = slot_hit_lookup(mark_valid, mark_slot, record[i].slot);
    assign bus_hit[i]  = bus_valid & pair_hit(record[i].used, record[i].series, record[i].ratio, bus_pair);
  end

  assign update_hit = (update_applied | update_held) & pair_hit(last_used, last_series, last_ratio, update_pair);

  always_comb begin
    commit_hit = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (commit_active && commit_used[c] && pair_hit(last_used, last_series, last_ratio, commit_pairs[7*c +: 7])) begin
        commit_hit = 1'b1;
      end
    end
  end

  // RECORD STAGES
  // Stage 0 is the lookup register and stage 6 the grant stage. A second pass also takes the stale mark of its
  // first pass, which sits in the grant-stage register one cycle ahead of it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= '0;
    end else begin
      record_valid[0] <= read_valid;
      for (int i = 1; i < Stages; i++) begin
        record_valid[i] <= record_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    record[0] <= lookup;
    for (int i = 1; i < Stages - 1; i++) begin
      record[i]       <= record[i-1];
      record[i].stale <= record[i-1].stale | slot_hit[i-1] | bus_hit[i-1];
    end
    record[Stages-1]       <= record[Stages-2];
    record[Stages-1].stale <= record[Stages-2].stale | slot_hit[Stages-2] | bus_hit[Stages-2] | update_hit
                            | commit_hit | (record[Stages-2].pass & record[Stages-1].stale);
  end

  // LOCK MASK
  always_comb begin
    mask_next = '0;
    for (int k = 0; k < 4; k++) begin
      if (record[Stages-2].used[k]) begin
        mask_next[{record[Stages-2].series[6*k +: 6], ~record[Stages-2].ratio[5*k + 4]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_mask <= mask_next;
  end

  // OUTPUTS
  assign sum_valid = record_valid[Stages-2];
  assign sum_pass  = record[Stages-2].pass;
  assign sum_final = record[Stages-2].final_pass;
  assign early_limit     = record[Stages-3].limit;
  assign early_negatives = record[Stages-3].negatives;

  assign grant_valid    = record_valid[Stages-1] & record[Stages-1].final_pass & ~record[Stages-1].walker;
  assign result_valid   = record_valid[Stages-1] & record[Stages-1].final_pass & record[Stages-1].walker;
  assign grant_slot     = record[Stages-1].slot;
  assign grant_stale    = record[Stages-1].stale;
  assign grant_shifting = record[Stages-1].shifting;
  assign grant_headroom = record[Stages-1].headroom;
  assign grant_used     = record[Stages-1].used;
  assign grant_series   = record[Stages-1].series;
  assign grant_ratio    = record[Stages-1].ratio;
  assign grant_level    = record[Stages-1].level;
  assign grant_limit    = record[Stages-1].limit;
  assign grant_quantity = record[Stages-1].quantity;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign grant_pairs[7*k +: 7] = {record[Stages-1].series[6*k +: 6], ~record[Stages-1].ratio[5*k + 4]};
  end

endmodule
