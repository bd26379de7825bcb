// One leg lane with its bid and ask replicas, write queues, forwarded read and ratio times price.
module eval_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        bus_valid,
  input  logic        bus_side,
  input  logic [7:0]  bus_address,
  input  logic [63:0] bus_data,
  input  logic        bus_commit,
  input  logic        request_valid,
  input  logic        request_side,
  input  logic [7:0]  request_address,
  input  logic [4:0]  request_ratio,
  input  logic [1:0]  request_position,
  input  logic        request_empty,
  input  logic        request_reserved,
  output logic        result_valid,
  output logic        result_displaced,
  output logic        result_empty,
  output logic [36:0] result_product,     // ratio times price, one less when negative
  output logic [63:0] result_word,
  output logic [1:0]  result_position,
  output logic        queue_full,
  output logic        commit_pending
);

  logic        pipe_clk;
  logic        pipe_enable;

  logic        arrive_valid;
  logic        arrive_side;
  logic [7:0]  arrive_address;
  logic [63:0] arrive_data;
  logic        arrive_commit;

  logic        read_valid;
  logic        read_side;
  logic [7:0]  read_address;
  logic [4:0]  read_ratio;
  logic [1:0]  read_position;
  logic        read_empty;
  logic        read_reserved;

  logic        read_bid;
  logic        read_ask;
  logic        bid_write;
  logic [7:0]  bid_write_address;
  logic [63:0] bid_write_data;
  logic        bid_displaced;
  logic        bid_hit;
  logic [63:0] bid_hit_data;
  logic        bid_full;
  logic        bid_pending;
  logic        ask_write;
  logic [7:0]  ask_write_address;
  logic [63:0] ask_write_data;
  logic        ask_displaced;
  logic        ask_hit;
  logic [63:0] ask_hit_data;
  logic        ask_full;
  logic        ask_pending;
  logic [63:0] bid_rdata;
  logic [63:0] ask_rdata;
  logic        lane_displaced;

  logic        data_valid;
  logic        data_displaced;
  logic        data_empty;
  logic        data_side;
  logic        data_hit;
  logic [63:0] data_hit_word;
  logic [4:0]  data_ratio;
  logic [1:0]  data_position;

  logic        word_valid;
  logic        word_displaced;
  logic        word_empty;
  logic [63:0] word_value;
  logic [33:0] word_triple;         // three times the price
  logic [3:0]  word_magnitude;
  logic        word_negative;
  logic [1:0]  word_position;
  logic [63:0] selected_word;
  logic [33:0] low_part;
  logic [35:0] high_part;
  logic [35:0] magnitude_product;

  // CLOCK GATE
  // Lane payload registers load only while a write arrives or a read moves through the lane.
  assign pipe_enable = bus_valid | request_valid | read_valid | data_valid | word_valid | ~reset_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // WRITE ARRIVAL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= bus_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    arrive_side    <= bus_side;
    arrive_address <= bus_address;
    arrive_data    <= bus_data;
    arrive_commit  <= bus_commit;
  end

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    read_side     <= request_side;
    read_address  <= request_address;
    read_ratio    <= request_ratio;
    read_position <= request_position;
    read_empty    <= request_empty;
    read_reserved <= request_reserved;
  end

  assign read_bid = read_valid & ~read_empty & ~read_side;
  assign read_ask = read_valid & ~read_empty & read_side;

  // WRITE QUEUES
  write_queue u_bid_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .arrive_valid   (arrive_valid & ~arrive_side),
    .arrive_address (arrive_address),
    .arrive_data    (arrive_data),
    .arrive_commit  (arrive_commit),
    .read_valid     (read_bid),
    .read_reserved  (read_reserved),
    .read_address   (read_address),
    .write_enable   (bid_write),
    .write_address  (bid_write_address),
    .write_data     (bid_write_data),
    .displaced      (bid_displaced),
    .hit            (bid_hit),
    .hit_data       (bid_hit_data),
    .full           (bid_full),
    .commit_pending (bid_pending)
  );

  write_queue u_ask_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .arrive_valid   (arrive_valid & arrive_side),
    .arrive_address (arrive_address),
    .arrive_data    (arrive_data),
    .arrive_commit  (arrive_commit),
    .read_valid     (read_ask),
    .read_reserved  (read_reserved),
    .read_address   (read_address),
    .write_enable   (ask_write),
    .write_address  (ask_write_address),
    .write_data     (ask_write_data),
    .displaced      (ask_displaced),
    .hit            (ask_hit),
    .hit_data       (ask_hit_data),
    .full           (ask_full),
    .commit_pending (ask_pending)
  );

  assign queue_full     = bid_full | ask_full;
  assign commit_pending = bid_pending | ask_pending;
  assign lane_displaced = bid_displaced | ask_displaced;

  // REPLICAS
  sram_256x64 u_book_bid (
    .clk   (clk),
    .ce    (bid_write | (read_bid & ~bid_displaced)),
    .we    (bid_write),
    .addr  (bid_write ? bid_write_address : read_address),
    .wdata (bid_write_data),
    .rdata (bid_rdata)
  );

  sram_256x64 u_book_ask (
    .clk   (clk),
    .ce    (ask_write | (read_ask & ~ask_displaced)),
    .we    (ask_write),
    .addr  (ask_write ? ask_write_address : read_address),
    .wdata (ask_write_data),
    .rdata (ask_rdata)
  );

  // READ DATA STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    data_displaced <= lane_displaced;
    data_empty     <= read_empty;
    data_side      <= read_side;
    data_hit       <= read_side ? ask_hit : bid_hit;
    data_hit_word  <= read_side ? ask_hit_data : bid_hit_data;
    data_ratio     <= read_ratio;
    data_position  <= read_position;
  end

  always_comb begin
    selected_word = data_side ? ask_rdata : bid_rdata;
    if (data_hit) begin
      selected_word = data_hit_word;
    end
    if (data_empty) begin
      selected_word = '0;
    end
  end

  // WORD STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= data_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    word_displaced <= data_displaced;
    word_empty     <= data_empty;
    word_value     <= selected_word;
    word_triple    <= {1'b0, selected_word[63:32], 1'b0} + {2'b0, selected_word[63:32]};
    word_magnitude <= data_ratio[4] ? 4'(5'd0 - data_ratio) : data_ratio[3:0];
    word_negative  <= data_ratio[4];
    word_position  <= data_position;
  end

  // PRODUCT STAGE
  // The magnitude times the price is two multiples of the price from {0, 1, 2, 3} added once. A negative ratio
  // inverts the bits, and eval_sum adds the one that completes the negation.
  always_comb begin
    case (word_magnitude[1:0])
      2'd0: low_part = '0;
      2'd1: low_part = {2'b0, word_value[63:32]};
      2'd2: low_part = {1'b0, word_value[63:32], 1'b0};
      default: low_part = word_triple;
    endcase
    case (word_magnitude[3:2])
      2'd0: high_part = '0;
      2'd1: high_part = {2'b0, word_value[63:32], 2'b0};
      2'd2: high_part = {1'b0, word_value[63:32], 3'b0};
      default: high_part = {word_triple, 2'b0};
    endcase
  end

  assign magnitude_product = {2'b0, low_part} + high_part;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= word_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    result_displaced <= word_displaced;
    result_empty     <= word_empty;
    result_product   <= {1'b0, magnitude_product} ^ {37{word_negative}};
    result_word      <= word_value;
    result_position  <= word_position;
  end

endmodule
