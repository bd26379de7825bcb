// Strategy book with entry and cancel, slot-valid flags, the strategy macros and the remaining-quantity buffer.
module strategy_book #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         word_valid,
  input  logic [127:0] word,
  output logic         take,
  input  logic         issue_valid,
  input  logic         issue_walker,
  input  logic [7:0]   issue_slot,
  input  logic         port_free,
  output logic [63:0]  descriptor_data,
  output logic [63:0]  limit_data,
  output logic         buffer_valid,
  output logic [7:0]   buffer_slot,
  output logic [15:0]  buffer_quantity,
  input  logic [255:0] busy,
  input  logic         grant,
  input  logic [7:0]   grant_slot,
  output logic [255:0] valid,
  output logic [255:0] two_pass,
  output logic [8:0]   valid_count,
  output logic         hold_request,
  output logic [1:0]   mark_valid,
  output logic [15:0]  mark_slot,
  output logic         set_valid,
  output logic [7:0]   set_slot,
  output logic         clear_valid,
  output logic [7:0]   clear_slot,
  input  logic         quantity_request,
  input  logic [7:0]   quantity_slot,
  input  logic [31:0]  quantity_limit,
  input  logic [15:0]  quantity_value,
  output logic         quantity_accept,
  input  logic         remove_request,
  input  logic [7:0]   remove_slot,
  input  logic [3:0]   remove_used,
  input  logic [23:0]  remove_series,
  output logic         remove_done,
  input  logic         order_request,
  input  logic [7:0]   order_slot,
  output logic [31:0]  order_data,
  output logic         rmw_request,
  output logic [5:0]   rmw_series,
  output logic [7:0]   rmw_slot,
  output logic         rmw_set,
  input  logic         rmw_done,
  output logic         report_request,
  output logic [255:0] report_data,
  input  logic         report_accept,
  output logic [3:0]   events               // entries, entry rejects, cancels, cancel rejects
);

  typedef enum logic [3:0] {
    Idle,
    Decode,
    EntryWrite,
    EntryOrder,
    MapUpdate,
    Report,
    EventPost,
    EventWait,
    CancelRead,
    CancelCompare,
    DescriptorRead,
    DescriptorData
  } state_t;

  typedef enum logic [1:0] {
    JobEntry,
    JobCancel,
    JobRemove,
    JobAnswer
  } job_t;

  typedef enum logic [1:0] {
    EventSet,
    EventCancel,
    EventRemove,
    EventQuantity
  } event_t;

  localparam logic [2:0] TypeEntryAck     = 3'd1;
  localparam logic [2:0] TypeEntryReject  = 3'd2;
  localparam logic [2:0] TypeCancelAck    = 3'd3;
  localparam logic [2:0] TypeCancelReject = 3'd4;
  localparam logic [3:0] ReasonMalformed  = 4'd1;
  localparam logic [3:0] ReasonRatio      = 4'd2;
  localparam logic [3:0] ReasonLimit      = 4'd3;
  localparam logic [3:0] ReasonNoLegs     = 4'd4;
  localparam logic [3:0] ReasonQuantity   = 4'd5;
  localparam logic [3:0] ReasonDuplicate  = 4'd6;
  localparam logic [3:0] ReasonFull       = 4'd7;
  localparam logic [3:0] ReasonNotFound   = 4'd8;
  localparam logic [3:0] ReasonFilled     = 4'd9;

  state_t       state;
  job_t         job;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] command;           // bit 127 is reserved
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]   slot;
  logic [3:0]   used;
  logic [23:0]  series;
  logic [63:0]  entry_descriptor;
  logic [63:0]  entry_limit;
  logic         map_set;
  logic [2:0]   map_index;
  logic         cancel_waiting;
  logic [7:0]   wait_slot;
  logic         wait_busy;
  logic         wait_valid;
  logic         wait_start;

  logic [1:0]   opcode;
  logic         sell;
  logic [31:0]  order_id;
  logic [31:0]  limit;
  logic [15:0]  quantity;
  logic [4:0]   ratio [4];
  logic [5:0]   leg_series [4];
  logic [4:0]   normal_ratio [4];
  logic [3:0]   leg_used;
  logic [5:0]   duplicate;
  logic [3:0]   entry_reason;
  logic [255:0] free;
  logic [255:0] free_first;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] free_covered;
  // verilator lint_on UNUSEDSIGNAL
  logic         free_any;
  logic [7:0]   free_slot;
  logic [31:0]  normal_limit;

  logic         event_valid;
  logic         event_ready;
  event_t       event_kind;
  logic [7:0]   event_slot;
  logic [31:0]  event_limit;
  logic [15:0]  event_quantity;
  logic         after_valid;
  logic         count_up;
  logic         count_down;
  logic [7:0]   after_slot;
  logic         sequence_post;
  logic         quantity_post;
  logic         apply;
  logic         event_busy;
  logic [31:0]  buffer_limit;
  logic         buffer_write;
  logic         sequence_go;

  logic         issue_read;
  logic         descriptor_ce;
  logic         descriptor_we;
  logic [7:0]   descriptor_address;
  logic         limit_ce;
  logic         limit_we;
  logic [7:0]   limit_address;
  logic [63:0]  limit_wdata;
  logic         order_ce;
  logic         order_we;
  logic [7:0]   order_address;
  logic [15:0]  remaining;
  logic [2:0]   report_type;
  logic [255:0] report_next;
  logic         report_build;

  // COMMAND FIELDS
  assign opcode   = command[1:0];
  assign sell     = command[2];
  assign order_id = command[34:3];
  assign limit    = command[66:35];
  assign quantity = command[82:67];

  for (genvar k = 0; k < 4; k++) begin : g_leg
    assign ratio[k]        = command[83 + 11*k +: 5];
    assign leg_series[k]   = command[88 + 11*k +: 6];
    assign leg_used[k]     = ratio[k] != 5'd0;
    assign normal_ratio[k] = sell ? (5'd0 - ratio[k]) : ratio[k];
  end

  assign normal_limit = sell ? (32'd0 - limit) : limit;

  // ENTRY CHECKS
  // Negation flips every leg's side, so duplicates are found on the ratios as sent.
  assign duplicate[0] = leg_used[0] & leg_used[1] & (leg_series[0] == leg_series[1]) & (ratio[0][4] == ratio[1][4]);
  assign duplicate[1] = leg_used[0] & leg_used[2] & (leg_series[0] == leg_series[2]) & (ratio[0][4] == ratio[2][4]);
  assign duplicate[2] = leg_used[0] & leg_used[3] & (leg_series[0] == leg_series[3]) & (ratio[0][4] == ratio[3][4]);
  assign duplicate[3] = leg_used[1] & leg_used[2] & (leg_series[1] == leg_series[2]) & (ratio[1][4] == ratio[2][4]);
  assign duplicate[4] = leg_used[1] & leg_used[3] & (leg_series[1] == leg_series[3]) & (ratio[1][4] == ratio[3][4]);
  assign duplicate[5] = leg_used[2] & leg_used[3] & (leg_series[2] == leg_series[3]) & (ratio[2][4] == ratio[3][4]);

  assign free = ~valid & ~busy;

  lowest_set #(
    .WIDTH (256)
  ) u_free (
    .request (free),
    .first   (free_first),
    .covered (free_covered),
    .any     (free_any)
  );

  onehot_index #(
    .WIDTH       (256),
    .INDEX_WIDTH (8)
  ) u_free_index (
    .onehot (free_first),
    .index  (free_slot)
  );

  always_comb begin
    entry_reason = 4'd0;
    if (!free_any) begin
      entry_reason = ReasonFull;
    end
    if (|duplicate) begin
      entry_reason = ReasonDuplicate;
    end
    if (quantity == 16'd0) begin
      entry_reason = ReasonQuantity;
    end
    if (leg_used == 4'd0) begin
      entry_reason = ReasonNoLegs;
    end
    if (limit == 32'h8000_0000) begin
      entry_reason = ReasonLimit;
    end
    if ((ratio[0] == 5'b10000) || (ratio[1] == 5'b10000) || (ratio[2] == 5'b10000) || (ratio[3] == 5'b10000)) begin
      entry_reason = ReasonRatio;
    end
    if ((opcode == 2'd0) || (opcode == 2'd3)) begin
      entry_reason = ReasonMalformed;
    end
  end

  // SEQUENCER
  // Strategy words, removals and a waiting cancel are handled one at a time, so the map clears of a removed
  // strategy always land before the next entry looks for a free slot.
  assign take          = (state == Idle) & ~remove_request & ~cancel_waiting & word_valid;
  assign sequence_go   = port_free & ~buffer_valid;
  assign sequence_post = (state == EventPost) & ~event_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state          <= Idle;
      cancel_waiting <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (remove_request) begin
            state <= EventPost;
          end else if (cancel_waiting && !wait_busy) begin
            cancel_waiting <= 1'b0;
            state          <= wait_valid ? EventPost : Report;
          end else if (take) begin
            state <= Decode;
          end
        end
        Decode: begin
          if (opcode == 2'd2) begin
            state <= CancelRead;
          end else if (entry_reason != 4'd0) begin
            state <= Report;
          end else begin
            state <= EntryWrite;
          end
        end
        EntryWrite: begin
          if (sequence_go) begin
            state <= EntryOrder;
          end
        end
        EntryOrder: begin
          if (!order_request) begin
            state <= MapUpdate;
          end
        end
        MapUpdate: begin
          if (map_index == 3'd4) begin
            state <= (job == JobRemove) ? Idle : Report;
          end
        end
        Report: begin
          if (report_accept) begin
            state <= (job == JobEntry) ? EventPost : Idle;
          end
        end
        EventPost: begin
          if (sequence_post) begin
            state <= EventWait;
          end
        end
        EventWait: begin
          if (apply) begin
            case (job)
              JobEntry: begin
                state <= Idle;
              end
              JobRemove: begin
                state <= MapUpdate;
              end
              default: begin
                cancel_waiting <= event_busy;
                state          <= event_busy ? Idle : DescriptorRead;
              end
            endcase
          end
        end
        CancelRead: begin
          if (!order_request) begin
            state <= CancelCompare;
          end
        end
        CancelCompare: begin
          state <= ((order_data == order_id) && valid[slot]) ? EventPost : Report;
        end
        DescriptorRead: begin
          if (sequence_go) begin
            state <= DescriptorData;
          end
        end
        DescriptorData: begin
          state <= MapUpdate;
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // JOB REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job <= JobAnswer;
    end else if (state == Idle) begin
      if (remove_request) begin
        job <= JobRemove;
      end else if (cancel_waiting && !wait_busy) begin
        job <= wait_valid ? JobCancel : JobAnswer;
      end
    end else if (state == Decode) begin
      if (opcode == 2'd2) begin
        job <= JobCancel;
      end else if (entry_reason != 4'd0) begin
        job <= JobAnswer;
      end else begin
        job <= JobEntry;
      end
    end else if ((state == CancelCompare) && !((order_data == order_id) && valid[slot])) begin
      job <= JobAnswer;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      command <= word;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == Idle) && remove_request) begin
      slot   <= remove_slot;
      used   <= remove_used;
      series <= remove_series;
    end else if ((state == Idle) && cancel_waiting) begin
      slot <= wait_slot;
    end else if (state == Decode) begin
      slot   <= (opcode == 2'd2) ? command[42:35] : free_slot;
      used   <= leg_used;
      series <= {leg_series[3], leg_series[2], leg_series[1], leg_series[0]};
    end else if (state == DescriptorData) begin
      used   <= {descriptor_data[52:48] != 5'd0, descriptor_data[36:32] != 5'd0,
                 descriptor_data[20:16] != 5'd0, descriptor_data[4:0] != 5'd0};
      series <= {descriptor_data[58:53], descriptor_data[42:37], descriptor_data[26:21], descriptor_data[10:5]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == Decode) begin
      entry_descriptor <= {5'd0, leg_series[3], normal_ratio[3], 5'd0, leg_series[2], normal_ratio[2],
                           5'd0, leg_series[1], normal_ratio[1], 5'd0, leg_series[0], normal_ratio[0]};
      entry_limit      <= {normal_limit, 16'd0, quantity};
    end
  end

  assign wait_start = (state == EventWait) & apply & (job == JobCancel) & event_busy;

  always_ff @(posedge clk) begin
    if (wait_start) begin
      wait_slot <= slot;
    end
  end

  // A waiting cancel looks at its slot's flags as they were a cycle ago. If busy rises again meanwhile, the
  // cancel event finds it busy and waits once more. The flags are forced busy in the first waiting cycle,
  // because until then they were sampled at the previous wait slot.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_busy  <= 1'b1;
      wait_valid <= 1'b0;
    end else if (wait_start) begin
      wait_busy  <= 1'b1;
      wait_valid <= 1'b1;
    end else begin
      wait_busy  <= busy[wait_slot];
      wait_valid <= valid[wait_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DescriptorData) begin
      remaining <= (buffer_valid && (buffer_slot == slot)) ? buffer_quantity : limit_data[15:0];
    end
  end

  // MAP UPDATES
  always_ff @(posedge clk) begin
    if (state != MapUpdate) begin
      map_index <= '0;
    end else if ((map_index != 3'd4) && (!used[map_index[1:0]] || rmw_done)) begin
      map_index <= map_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == Decode) begin
      map_set <= 1'b1;
    end else if ((state == Idle) || (state == DescriptorData)) begin
      map_set <= 1'b0;
    end
  end

  assign rmw_request = (state == MapUpdate) & (map_index != 3'd4) & used[map_index[1:0]] & ~rmw_done;
  assign rmw_series  = series[6*map_index[1:0] +: 6];
  assign rmw_slot    = slot;
  assign rmw_set     = map_set;

  // SLOT EVENTS
  // An event is announced for at least one cycle before it takes effect and stays marked for one cycle after, so
  // every candidate of the slot picked up to the effect is marked stale.
  assign quantity_post   = quantity_request & ~event_valid & ~sequence_post;
  assign quantity_accept = quantity_post;
  assign buffer_write    = buffer_valid & port_free;
  // The busy lookup for a cancel is made in the cycle before the event takes effect and includes a grant in that
  // cycle, so the event sees every grant up to the cycle before it.
  always_ff @(posedge clk) begin
    event_busy <= busy[event_slot] | (grant & (grant_slot == event_slot));
  end

  assign apply           = event_valid & event_ready & ((event_kind != EventQuantity) | ~buffer_valid | buffer_write);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      event_ready <= 1'b0;
      after_valid <= 1'b0;
    end else begin
      event_valid <= (event_valid & ~apply) | sequence_post | quantity_post;
      event_ready <= event_valid & ~apply;
      after_valid <= apply;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_post) begin
      event_slot <= slot;
      case (job)
        JobEntry: begin
          event_kind <= EventSet;
        end
        JobRemove: begin
          event_kind <= EventRemove;
        end
        default: begin
          event_kind <= EventCancel;
        end
      endcase
    end else if (quantity_post) begin
      event_slot     <= quantity_slot;
      event_kind     <= EventQuantity;
      event_limit    <= quantity_limit;
      event_quantity <= quantity_value;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      after_slot <= event_slot;
    end
  end

  assign mark_valid = {after_valid, event_valid};
  assign mark_slot  = {after_slot, event_slot};

  assign set_valid   = apply & (event_kind == EventSet);
  assign set_slot    = event_slot;
  assign clear_valid = apply & (((event_kind == EventCancel) & ~event_busy) | (event_kind == EventRemove));
  assign clear_slot  = event_slot;
  assign remove_done = apply & (event_kind == EventRemove);

  for (genvar s = 0; s < 256; s++) begin : g_valid
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid[s] <= 1'b0;
      end else if (set_valid && (event_slot == 8'(s))) begin
        valid[s] <= 1'b1;
      end else if (clear_valid && (event_slot == 8'(s))) begin
        valid[s] <= 1'b0;
      end
    end
  end

  // The count follows the slot-valid flags one cycle later, off the path through the busy lookup.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_up   <= 1'b0;
      count_down <= 1'b0;
    end else begin
      count_up   <= set_valid;
      count_down <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_count <= '0;
    end else if (count_up) begin
      valid_count <= valid_count + 9'd1;
    end else if (count_down) begin
      valid_count <= valid_count - 9'd1;
    end
  end

  // REMAINING-QUANTITY BUFFER
  // A second write waiting behind a full buffer holds issue for a cycle, so the buffer gets its port.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= (buffer_valid & ~buffer_write) | (apply & (event_kind == EventQuantity));
    end
  end

  always_ff @(posedge clk) begin
    if (apply && (event_kind == EventQuantity)) begin
      buffer_slot     <= event_slot;
      buffer_limit    <= event_limit;
      buffer_quantity <= event_quantity;
    end
  end

  // Issue holds until the port is free for the access and picks again in the cycle that the access takes it.
  assign hold_request = (((state == EntryWrite) | (state == DescriptorRead)) & ~sequence_go)
                      | (event_valid & (event_kind == EventQuantity) & buffer_valid & ~buffer_write);

  // TWO-PASS FLAGS
  if (LANES < 4) begin : g_two_pass
    logic       entry_two;
    logic [2:0] used_count;

    assign used_count = 3'(leg_used[0]) + 3'(leg_used[1]) + 3'(leg_used[2]) + 3'(leg_used[3]);

    always_ff @(posedge clk) begin
      if (state == Decode) begin
        entry_two <= used_count > 3'(LANES);
      end
    end

    for (genvar s = 0; s < 256; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          two_pass[s] <= 1'b0;
        end else if ((state == EntryWrite) && sequence_go && (slot == 8'(s))) begin
          two_pass[s] <= entry_two;
        end
      end
    end
  end else begin : g_one_pass
    assign two_pass = '0;
  end

  // MACROS
  assign issue_read = issue_valid & ~issue_walker;

  always_comb begin
    descriptor_ce      = 1'b0;
    descriptor_we      = 1'b0;
    descriptor_address = issue_slot;
    limit_ce           = 1'b0;
    limit_we           = 1'b0;
    limit_address      = issue_slot;
    limit_wdata        = entry_limit;
    if (issue_read) begin
      descriptor_ce = 1'b1;
      limit_ce      = 1'b1;
    end else if (buffer_valid) begin
      limit_ce      = 1'b1;
      limit_we      = 1'b1;
      limit_address = buffer_slot;
      limit_wdata   = {buffer_limit, 16'd0, buffer_quantity};
    end else if ((state == EntryWrite) || (state == DescriptorRead)) begin
      descriptor_ce      = 1'b1;
      descriptor_we      = state == EntryWrite;
      descriptor_address = slot;
      limit_ce           = 1'b1;
      limit_we           = state == EntryWrite;
      limit_address      = slot;
    end
  end

  sram_256x64 u_descriptors (
    .clk   (clk),
    .ce    (descriptor_ce),
    .we    (descriptor_we),
    .addr  (descriptor_address),
    .wdata (entry_descriptor),
    .rdata (descriptor_data)
  );

  sram_256x64 u_limits (
    .clk   (clk),
    .ce    (limit_ce),
    .we    (limit_we),
    .addr  (limit_address),
    .wdata (limit_wdata),
    .rdata (limit_data)
  );

  always_comb begin
    order_ce      = 1'b0;
    order_we      = 1'b0;
    order_address = order_slot;
    if (order_request) begin
      order_ce = 1'b1;
    end else if ((state == EntryOrder) || (state == CancelRead)) begin
      order_ce      = 1'b1;
      order_we      = state == EntryOrder;
      order_address = slot;
    end
  end

  sram_256x32 u_order_ids (
    .clk   (clk),
    .ce    (order_ce),
    .we    (order_we),
    .addr  (order_address),
    .wdata (order_id),
    .rdata (order_data)
  );

  // REPORTS
  always_comb begin
    report_type = TypeEntryReject;
    report_next = '0;
    if (state == Decode) begin
      report_type              = TypeEntryReject;
      report_next[6:3]         = entry_reason;
    end else if ((state == Idle) && cancel_waiting) begin
      report_type              = TypeCancelReject;
      report_next[6:3]         = ReasonFilled;
      report_next[15:8]        = wait_slot;
    end else if (state == CancelCompare) begin
      report_type              = TypeCancelReject;
      report_next[6:3]         = ReasonNotFound;
      report_next[15:8]        = slot;
    end else if ((state == MapUpdate) && (job == JobEntry)) begin
      report_type              = TypeEntryAck;
      report_next[15:8]        = slot;
      report_next[79:64]       = quantity;
    end else begin
      report_type              = TypeCancelAck;
      report_next[15:8]        = slot;
      report_next[63:48]       = remaining;
    end
    report_next[2:0]   = report_type;
    report_next[47:16] = order_id;
  end

  assign report_build = (state == Decode) | ((state == Idle) & cancel_waiting) | (state == CancelCompare)
                      | (state == MapUpdate);

  always_ff @(posedge clk) begin
    if (report_build) begin
      report_data <= report_next;
    end
  end

  assign report_request = state == Report;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= '0;
    end else begin
      events[0] <= report_accept & (report_data[2:0] == TypeEntryAck);
      events[1] <= report_accept & (report_data[2:0] == TypeEntryReject);
      events[2] <= report_accept & (report_data[2:0] == TypeCancelAck);
      events[3] <= report_accept & (report_data[2:0] == TypeCancelReject);
    end
  end

endmodule
