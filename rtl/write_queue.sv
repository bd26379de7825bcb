// Leg-book write queue of one side of one lane, with forwarding to the lane's read.
module write_queue #(
  parameter int DEPTH = 4,
  parameter int AGE_LIMIT = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        arrive_valid,
  input  logic [7:0]  arrive_address,
  input  logic [63:0] arrive_data,
  input  logic        arrive_commit,
  input  logic        read_valid,       // the lane reads this side in this cycle
  input  logic        read_reserved,
  input  logic [7:0]  read_address,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        displaced,
  output logic        hit,
  output logic [63:0] hit_data,
  output logic        full,
  output logic        commit_pending
);

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_commit;
  logic [7:0]       entry_address [DEPTH];
  logic [63:0]      entry_data [DEPTH];
  logic [3:0]       entry_age [DEPTH];
  logic             head_valid;
  logic             head_old;
  logic             force_write;
  logic             write_head;
  logic             bypass;
  logic             enqueue;
  logic [DEPTH-1:0] kept_valid;        // entries left after the head write
  logic [DEPTH-1:0] insert;
  logic [DEPTH-1:0] match;
  logic             arrive_match;

  // DRAIN DECISION
  // A full queue or an old head forces the write even when the lane reads this side, and that read is then
  // displaced. A reserved read is never displaced, because the write bus keeps its arrival slot free instead.
  assign head_valid   = entry_valid[0];
  assign head_old     = entry_age[0] >= 4'(AGE_LIMIT);
  assign full         = entry_valid[DEPTH-1];
  assign force_write  = (full | head_old) & ~read_reserved;
  assign write_head   = head_valid & (~read_valid | force_write);
  assign bypass       = ~head_valid & arrive_valid & ~read_valid;
  assign enqueue      = arrive_valid & ~bypass;
  assign displaced    = read_valid & write_head;

  assign write_enable  = write_head | bypass;
  assign write_address = write_head ? entry_address[0] : arrive_address;
  assign write_data    = write_head ? entry_data[0] : arrive_data;

  // SHIFT AND INSERT
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    if (i == DEPTH - 1) begin : g_last
      assign kept_valid[i] = write_head ? 1'b0 : entry_valid[i];
    end else begin : g_inner
      assign kept_valid[i] = write_head ? entry_valid[i+1] : entry_valid[i];
    end

    if (i == 0) begin : g_first
      assign insert[i] = enqueue & ~kept_valid[i];
    end else begin : g_rest
      assign insert[i] = enqueue & ~kept_valid[i] & kept_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | insert;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        next_commit;
    logic [7:0]  next_address;
    logic [63:0] next_data;
    logic [3:0]  next_age;

    if (i == DEPTH - 1) begin : g_last
      assign next_commit  = entry_commit[i];
      assign next_address = entry_address[i];
      assign next_data    = entry_data[i];
      assign next_age     = entry_age[i];
    end else begin : g_inner
      assign next_commit  = write_head ? entry_commit[i+1] : entry_commit[i];
      assign next_address = write_head ? entry_address[i+1] : entry_address[i];
      assign next_data    = write_head ? entry_data[i+1] : entry_data[i];
      assign next_age     = write_head ? entry_age[i+1] : entry_age[i];
    end

    always_ff @(posedge clk) begin
      if (insert[i]) begin
        entry_commit[i]  <= arrive_commit;
        entry_address[i] <= arrive_address;
        entry_data[i]    <= arrive_data;
      end else begin
        entry_commit[i]  <= next_commit;
        entry_address[i] <= next_address;
        entry_data[i]    <= next_data;
      end
    end

    // Ages saturate, and only the head's age is compared with the limit.
    always_ff @(posedge clk) begin
      if (!reset_n || insert[i]) begin
        entry_age[i] <= '0;
      end else if (next_age != 4'hF) begin
        entry_age[i] <= next_age + 4'd1;
      end else begin
        entry_age[i] <= next_age;
      end
    end
  end

  // FORWARDING
  // The arriving write is the youngest, then the queue from its tail to its head.
  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign match[i] = entry_valid[i] & (entry_address[i] == read_address);
  end

  assign arrive_match = arrive_valid & (arrive_address == read_address);

  always_comb begin
    hit_data = arrive_data;
    if (!arrive_match) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (match[i]) begin
          hit_data = entry_data[i];
        end
      end
    end
  end

  assign hit = arrive_match | (|match);

  // RELEASE TRACKING
  assign commit_pending = (|(entry_valid & entry_commit)) | (arrive_valid & arrive_commit);

endmodule
