// Leg-update decode with the count check, commit counts, level flags and the leg-book write bus.
module leg_book (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         word_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] word,              // bits [127:84] are reserved
  // verilator lint_on UNUSEDSIGNAL
  output logic         take,
  output logic         grant_hold,        // head update held for the grant stage, pair not locked
  input  logic [127:0] lock,
  input  logic         lock_any,
  input  logic         grant_valid,       // candidate in the grant stage
  input  logic         grant_stale,
  input  logic         grant_shifting,
  input  logic [3:0]   grant_used,
  input  logic [27:0]  grant_pairs,
  input  logic         reserved_hold,     // a reserved read meets this cycle's write at the lanes
  input  logic         map_busy,
  input  logic         commit_request,
  input  logic         commit_side,
  input  logic [7:0]   commit_address,
  input  logic [63:0]  commit_data,
  output logic         commit_take,
  output logic [7:0]   commit_count,
  output logic         bus_valid,
  output logic         bus_side,
  output logic [7:0]   bus_address,
  output logic [63:0]  bus_data,
  output logic         bus_commit,
  output logic         update_applied,
  output logic [6:0]   update_pair,
  output logic         scan_read,
  output logic [5:0]   scan_series,
  output logic [511:0] nonempty,
  output logic [127:0] shift,
  output logic [127:0] headroom,
  output logic         synced,
  output logic [3:0]   events             // applied, dropped, unsynced, malformed
);

  localparam logic [7:0] HeadroomLimit = 8'd242;

  logic [7:0]  commit_total [128];        // C
  logic [7:0]  gap [128];                 // C - R, the commits not yet reflected

  logic [1:0]  opcode;
  logic [5:0]  series;
  logic        side;
  logic [1:0]  level;
  logic        last;
  logic [7:0]  count;
  logic [63:0] level_word;
  logic [6:0]  pair;
  logic        is_update;
  logic        is_sync;
  logic        count_match;
  logic        pair_locked;
  logic        pair_granting;
  logic        update_hold;
  logic        sync_take;
  logic        apply;
  logic        drop;
  logic        unsynced_drop;
  logic        malformed_drop;
  logic [6:0]  commit_pair;
  logic [7:0]  commit_next;
  logic [7:0]  update_gap;
  logic [3:0]  grant_match;

  // FIELDS
  assign opcode     = word[1:0];
  assign series     = word[7:2];
  assign side       = word[8];
  assign level      = word[10:9];
  assign last       = word[11];
  assign count      = word[19:12];
  assign level_word = {word[51:20], word[83:52]};
  assign pair       = {series, side};
  assign is_update  = opcode == 2'd0;
  assign is_sync    = opcode == 2'd1;

  // HOLD RULES
  for (genvar k = 0; k < 4; k++) begin : g_grant_match
    assign grant_match[k] = grant_used[k] & (grant_pairs[7*k +: 7] == pair);
  end

  assign count_match   = count == commit_total[pair];
  assign pair_locked   = lock[pair];
  assign pair_granting = grant_valid & ~grant_stale & ~grant_shifting & (|grant_match);
  assign commit_take   = commit_request & ~reserved_hold;
  assign update_hold   = pair_locked | pair_granting | commit_take | map_busy | reserved_hold;

  // GRANT-STAGE HOLD
  // A word held for a grant-stage candidate marks the candidate of its pair one stage behind stale, as its own
  // decode would one cycle later, so the word is decided in the next cycle. A stale or shifting candidate is
  // refused whatever the word says, so it holds no word. The lock case is left out, since the release ends it.
  assign grant_hold = word_valid & synced & is_update & pair_granting & ~pair_locked;

  // DECISION
  always_comb begin
    take = 1'b0;
    if (word_valid) begin
      if (is_sync) begin
        take = ~lock_any;
      end else if (synced && is_update) begin
        take = ~update_hold;
      end else begin
        take = 1'b1;
      end
    end
  end

  assign sync_take      = take & is_sync;
  assign apply          = take & synced & is_update & count_match;
  assign drop           = take & synced & is_update & ~count_match;
  assign unsynced_drop  = take & ~synced & ~is_sync;
  assign malformed_drop = take & synced & opcode[1];

  assign update_applied = apply;
  assign update_pair    = pair;
  assign scan_read      = apply;
  assign scan_series    = series;

  // COMMIT COUNT
  assign commit_pair     = {commit_address[7:2], commit_side};
  assign commit_next     = commit_total[commit_pair] + 8'd1;
  assign commit_count    = commit_next;
  assign update_gap      = commit_total[pair] - count;

  // COUNTS AND FLAGS
  // R is kept as the gap C - R, which a commit raises by one and an update sets, so the headroom flag is a
  // compare of the stored gap with no count on its path.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      synced <= 1'b0;
    end else if (sync_take) begin
      synced <= 1'b1;
    end
  end

  for (genvar p = 0; p < 128; p++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!reset_n || sync_take) begin
        commit_total[p] <= '0;
      end else if (commit_take && commit_pair == 7'(p)) begin
        commit_total[p] <= commit_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || sync_take) begin
        gap[p] <= '0;
      end else if (commit_take && commit_pair == 7'(p)) begin
        gap[p] <= gap[p] + 8'd1;
      end else if ((apply || drop) && pair == 7'(p)) begin
        gap[p] <= update_gap;
      end
    end

    assign headroom[p] = gap[p] > HeadroomLimit;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        shift[p] <= 1'b0;
      end else if (apply && pair == 7'(p)) begin
        shift[p] <= ~last;
      end
    end
  end

  for (genvar n = 0; n < 512; n++) begin : g_level
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        nonempty[n] <= 1'b0;
      end else if (commit_take && {commit_pair, commit_address[1:0]} == 9'(n)) begin
        nonempty[n] <= commit_data[31:0] != 32'd0;
      end else if (apply && {pair, level} == 9'(n)) begin
        nonempty[n] <= level_word[31:0] != 32'd0;
      end
    end
  end

  // WRITE BUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= apply | commit_take;
    end
  end

  // The payload loads in every cycle and only bus_valid waits for the decision, which keeps the count check off
  // the 100 payload enables.
  always_ff @(posedge clk) begin
    if (commit_take) begin
      bus_side    <= commit_side;
      bus_address <= commit_address;
      bus_data    <= commit_data;
      bus_commit  <= 1'b1;
    end else begin
      bus_side    <= side;
      bus_address <= {series, level};
      bus_data    <= level_word;
      bus_commit  <= 1'b0;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= '0;
    end else begin
      events <= {malformed_drop, unsynced_drop, drop, apply};
    end
  end

endmodule
