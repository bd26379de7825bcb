module leg_matcher_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import leg_matcher_ref_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  longint cycle;                 // clk rising edges so far
  real period_ns;

  // DUT PORTS
  logic leg_valid;
  logic leg_ready;
  logic [127:0] leg_data;
  logic strat_valid;
  logic strat_ready;
  logic [127:0] strat_data;
  logic fill_valid;
  logic fill_ready;
  logic [255:0] fill_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

`ifdef LEG_MATCHER_4LANE
  leg_matcher_4lane dut (
`else
  leg_matcher dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .leg_valid(leg_valid),
    .leg_ready(leg_ready),
    .leg_data(leg_data),
    .strat_valid(strat_valid),
    .strat_ready(strat_ready),
    .strat_data(strat_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  matcher_reference reference;
  north_book north;
  random_source random;
  string test_name;
  int seed;
  bit bench_running = 0;
  bit verbose = 0;
  longint watchdog_cycles;

  // gateway
  strategy_word_t strategy_outbox [$];
  longint strategy_due [$];
  int unsigned next_order;
  int answer_kind [int unsigned];
  int answer_reason [int unsigned];
  int answer_slot [int unsigned];
  int answer_quantity [int unsigned];
  longint answer_cycle [int unsigned];
  int first_fill_stamp [int unsigned];
  int first_fill_quantity [int unsigned];
  longint last_fill_cycle [int unsigned];
  int last_fill_stamp [int unsigned];
  int filled_total [int unsigned];
  int fill_reports_of [int unsigned];
  longint strategy_handshake_cycle [int unsigned];

  // port state
  leg_word_t leg_current;
  bit leg_ready_seen;
  longint leg_handshakes;
  longint leg_cycles [$];          // handshake cycles, kept while calibrating
  bit leg_log_on;
  leg_arrival_t leg_log [$];
  longint leg_last_cycle;
  bit leg_record_cycles;
  int leg_gap_percent;
  strategy_word_t strat_current;
  bit strat_ready_seen;
  longint strat_handshakes;
  bit fill_valid_seen;
  report_t fill_data_seen;
  int fill_ready_percent;
  longint fill_stall_until;
  longint reports_received;
  longint last_report_cycle;
  longint fill_reports_received;

  // Three granted walks of 13 steps of up to 61 cycles, behind a pick that passes 256 slots of two passes each
  localparam int REST_BOUND = 4000;

  // A commit write is decoded before its report is queued, and the report leaves two edges later at the
  // earliest. Alone in its queue it is forced after 8 cycles of waiting, and the walk releases in the next
  // cycle. Refused two-pass strategies then reach the grant stage within two more cycles. Refused one-pass
  // strategies that fill every issue cycle stand in the grant stage in every cycle, so one more is enough.
  localparam int LONE_WRITE_BOUND_TWO_PASS = 11;
  localparam int LONE_WRITE_BOUND_ONE_PASS = 10;

  // Held counts the cycles from the first one in which the head word waits for a grant-stage candidate on its
  // pair to the cycle before its decision. The wait is registered, so issue stops one cycle late and a candidate
  // picked in the first held cycle reaches the grant stage nine cycles later. A second pass issued after the stop
  // follows a first pass that holds nothing, so it adds no cycle. Ten cycles at most.
  localparam int HELD_WORD_BOUND = 10;

  // reset windows
  longint core_fall;
  longint core_rise;
  longint axi_fall;
  longint axi_rise;

  // DUT build
`ifdef LEG_MATCHER_4LANE
  localparam int BUILD_LANES = 4;  // leg_matcher_4lane
`else
  localparam int BUILD_LANES = 2;  // default LANES of leg_matcher
`endif
  int lanes;

  // AXI timing
  int read_sample_delay;           // clk cycles from the AR handshake to the cycle a read samples
  longint last_read_accept;
  longint last_write_accept;       // the later of the AW and W handshakes

  // ERRORS
  function automatic void fail(string message);
    reference.now = cycle;
    reference.error(message);
  endfunction

  // CLOCK GENERATOR
  // Both clocks come from one process so that every axi_clk rising edge falls on a clk rising edge.
  initial begin : clock_generator
    real high_ns;
    real low_ns;
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin : watchdog
    watchdog_cycles = 200000;
    forever begin
      repeat (1000) @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end
  end

  // RESET WINDOWS
  // No port may take a transfer from six edges after rst_n falls (stage 3 of five clears the readies) until
  // the sweep after its release has ended.
  function automatic bit core_closed(longint edge_cycle);
    if (core_fall < 0 || edge_cycle < core_fall + 6) begin
      return 0;
    end
    return core_rise < 0 || edge_cycle <= core_rise + 64;
  endfunction

  // The core's flops clear on the sixth edge, so a report can still leave on that edge
  function automatic bit core_silent(longint edge_cycle);
    return core_closed(edge_cycle) && edge_cycle >= core_fall + 7;
  endfunction

  function automatic bit core_disturbed(longint edge_cycle);
    if (core_fall < 0 || edge_cycle < core_fall) begin
      return 0;
    end
    return core_rise < 0 || edge_cycle <= core_rise + 80;
  endfunction

  // The AXI slave's flops clear on the fourth axi_clk edge after axi_rst_n falls (three stages, then the
  // synchronous reset), seven or eight clk edges later. No transfer is taken from that edge on, and no
  // response is given after it.
  function automatic bit axi_closed(longint edge_cycle);
    if (axi_fall < 0 || edge_cycle < axi_fall + 7) begin
      return 0;
    end
    return axi_rise < 0 || edge_cycle <= axi_rise + 2;
  endfunction

  function automatic bit axi_silent(longint edge_cycle);
    if (axi_fall < 0 || edge_cycle < axi_fall + 9) begin
      return 0;
    end
    return axi_rise < 0 || edge_cycle <= axi_rise + 2;
  endfunction

  // REPORTS
  function automatic void handle_report(report_t report);
    strategy_record strategy;
    strategy = null;
    if (report.kind == 3'(REPORT_FILL)) begin
      strategy = reference.slots[report.slot];
    end
    if (verbose) begin
      $display("cycle %0d report: %s%s", cycle, describe_report(report),
               (report.kind == 3'(REPORT_FILL) && reference.offset_known)
               ? $sformatf(" (grant at %0d)", grant_of(report.stamp)) : "");
    end
    reference.report(report, cycle);
    reports_received++;
    last_report_cycle = cycle;
    if (report.kind == 3'(REPORT_FILL)) begin
      fill_reports_received++;
      if (strategy != null && strategy.order_id == report.order_id) begin
        north.queue_fill(report, strategy, cycle);
      end
      if (!first_fill_stamp.exists(report.order_id)) begin
        first_fill_stamp[report.order_id] = report.stamp;
        first_fill_quantity[report.order_id] = report.quantity;
        filled_total[report.order_id] = 0;
        fill_reports_of[report.order_id] = 0;
      end
      filled_total[report.order_id] += report.quantity;
      fill_reports_of[report.order_id]++;
      last_fill_cycle[report.order_id] = cycle;
      last_fill_stamp[report.order_id] = report.stamp;
    end else begin
      answer_kind[report.order_id] = report.kind;
      answer_reason[report.order_id] = report.reason;
      answer_slot[report.order_id] = report.slot;
      answer_quantity[report.order_id] = (report.kind == 3'(REPORT_ENTRY_ACK)) ? report.remaining : report.quantity;
      answer_cycle[report.order_id] = cycle;
    end
  endfunction

  // PORT PROCESS
  // Inputs change and outputs are sampled at the falling clk edge, half a cycle from every DUT edge. A
  // transfer at the rising edge just passed is decided from the values sampled at the previous falling edge.
  always @(negedge clk) begin
    if (bench_running) begin
      port_cycle();
    end
  end

  function automatic void port_cycle();
    reference.now = cycle;
    north.tick(cycle);

    // leg updates
    if (leg_valid && leg_ready_seen) begin
      leg_handshakes++;
      if (core_closed(cycle)) begin
        fail("leg word taken while the core is in reset");
      end
      reference.leg_arrival(leg_current, cycle);
      if (verbose) begin
        $display("cycle %0d leg word: %s", cycle, describe_leg_word(leg_current));
      end
      leg_last_cycle = cycle;
      if (leg_log_on) begin
        leg_arrival_t entry;
        entry.word = leg_current;
        entry.cycle = cycle;
        leg_log.push_back(entry);
      end
      if (leg_record_cycles) begin
        leg_cycles.push_back(cycle);
      end
      leg_valid = 1'b0;
    end
    if (!leg_valid && north.outbox.size() > 0 && north.outbox_due[0] <= cycle + 1
        && (leg_gap_percent == 0 || !random.chance(leg_gap_percent))) begin
      leg_current = north.outbox.pop_front();
      void'(north.outbox_due.pop_front());
      leg_data = leg_current;
      leg_valid = 1'b1;
    end
    leg_ready_seen = leg_ready;

    // strategy words
    if (strat_valid && strat_ready_seen) begin
      strat_handshakes++;
      if (core_closed(cycle)) begin
        fail("strategy word taken while the core is in reset");
      end
      reference.strategy_arrival(strat_current, cycle);
      strategy_handshake_cycle[strat_current.order_id] = cycle;
      strat_valid = 1'b0;
    end
    if (!strat_valid && strategy_outbox.size() > 0 && strategy_due[0] <= cycle + 1) begin
      strat_current = strategy_outbox.pop_front();
      void'(strategy_due.pop_front());
      strat_data = strat_current;
      strat_valid = 1'b1;
    end
    strat_ready_seen = strat_ready;

    // reports
    if (fill_valid_seen && fill_ready) begin
      if (core_silent(cycle)) begin
        fail("report transferred while the core is in reset");
      end
      handle_report(fill_data_seen);
    end else if (fill_valid_seen && !core_disturbed(cycle)) begin
      if (fill_valid !== 1'b1 || fill_data !== fill_data_seen) begin
        fail("fill_valid or fill_data changed before the transfer");
      end
    end
    fill_valid_seen = (fill_valid === 1'b1);
    fill_data_seen = fill_data;
    if (cycle < fill_stall_until) begin
      fill_ready = 1'b0;
    end else begin
      fill_ready = (fill_ready_percent >= 100) || random.chance(fill_ready_percent);
    end
  endfunction

  // GATEWAY
  function automatic strategy_word_t entry_word(bit sell, int quantity, longint limit);
    strategy_word_t word;
    word = '0;
    word.opcode = 2'(STRATEGY_ENTRY);
    word.side = sell;
    word.order_id = next_order;
    word.limit = 32'(limit);
    word.quantity = 16'(quantity);
    next_order++;
    return word;
  endfunction

  function automatic strategy_word_t with_leg(strategy_word_t word, int k, int ratio, int series);
    word.legs[k] = {6'(series), 5'(ratio)};
    return word;
  endfunction

  function automatic strategy_word_t cancel_word(int slot, int unsigned order_id);
    strategy_word_t word;
    word = '0;
    word.opcode = 2'(STRATEGY_CANCEL);
    word.order_id = order_id;
    word.limit = 32'(slot);
    return word;
  endfunction

  function automatic void send_strategy(strategy_word_t word, longint due = 0);
    strategy_outbox.push_back(word);
    strategy_due.push_back(due);
  endfunction

  // AXI MASTER
  // A slot is a falling clk edge whose next rising clk edge is also an axi_clk rising edge.
  task automatic axi_slot();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int hold_slots = 0);
    int waited;
    int held;
    bit accept;
    bit got;
    logic [31:0] first_data;
    logic [1:0] first_response;
    axi_slot();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      accept = s_axi_arready;
      axi_slot();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI read of 0x%03h never accepted", address));
        s_axi_arvalid = 1'b0;
        data = '0;
        response = 2'b11;
        return;
      end
    end while (!accept);
    s_axi_arvalid = 1'b0;
    last_read_accept = cycle - 1;
    s_axi_rready = (hold_slots == 0);
    held = 0;
    waited = 0;
    forever begin
      data = s_axi_rdata;
      response = s_axi_rresp;
      if (s_axi_rvalid && !s_axi_rready) begin
        if (held == 0) begin
          first_data = data;
          first_response = response;
        end else if (data !== first_data || response !== first_response) begin
          fail("AXI read data changed while rvalid waited for rready");
        end
        held++;
        if (held >= hold_slots) begin
          s_axi_rready = 1'b1;
        end
      end
      got = s_axi_rvalid && s_axi_rready;
      axi_slot();
      if (got) begin
        break;
      end
      if (held > 0 && s_axi_rvalid !== 1'b1) begin
        fail("AXI rvalid fell before rready");
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI read of 0x%03h got no data", address));
        break;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = 0, input int hold_slots = 0);
    bit address_done;
    bit data_done;
    bit address_accept;
    bit data_accept;
    bit got;
    int waited;
    int held;
    logic [1:0] first_response;
    axi_slot();
    address_done = 0;
    data_done = 0;
    if (order != 2) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end
    waited = 0;
    while (!(address_done && data_done)) begin
      address_accept = s_axi_awvalid && s_axi_awready;
      data_accept = s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid === 1'b1) begin
        fail("AXI bvalid before both write address and data were taken");
      end
      axi_slot();
      if (address_accept) begin
        s_axi_awvalid = 1'b0;
        address_done = 1;
      end
      if (data_accept) begin
        s_axi_wvalid = 1'b0;
        data_done = 1;
      end
      waited++;
      if (order == 1 && address_done && !data_done && !s_axi_wvalid && waited > 3) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      if (order == 2 && data_done && !address_done && !s_axi_awvalid && waited > 3) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (waited > 2000) begin
        fail($sformatf("AXI write of 0x%03h never accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        response = 2'b11;
        return;
      end
    end
    last_write_accept = cycle - 1;
    s_axi_bready = (hold_slots == 0);
    held = 0;
    waited = 0;
    forever begin
      response = s_axi_bresp;
      if (s_axi_bvalid && !s_axi_bready) begin
        if (held == 0) begin
          first_response = response;
        end else if (response !== first_response) begin
          fail("AXI bresp changed while bvalid waited for bready");
        end
        held++;
        if (held >= hold_slots) begin
          s_axi_bready = 1'b1;
        end
      end
      got = s_axi_bvalid && s_axi_bready;
      axi_slot();
      if (got) begin
        break;
      end
      if (held > 0 && s_axi_bvalid !== 1'b1) begin
        fail("AXI bvalid fell before bready");
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI write of 0x%03h got no response", address));
        break;
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("AXI read of 0x%03h answered %0d", address, response));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response != 2'b00) begin
      fail($sformatf("AXI write of 0x%03h answered %0d", address, response));
    end
  endtask

  task automatic read_counters(output longint values [COUNTERS]);
    logic [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(counter_address(i), data);
      values[i] = longint'(data);
    end
  endtask

  task automatic read_counter(input int index, output longint value);
    logic [31:0] data;
    read_register(counter_address(index), data);
    value = longint'(data);
  endtask

  // AXI STREAM
  // Every valid stays high through the resets: reads of a fixed list, and writes that change nothing.
  bit stream_on = 0;
  bit stream_arready_seen;
  bit stream_awready_seen;
  bit stream_wready_seen;
  bit stream_rvalid_seen;
  bit stream_bvalid_seen;
  logic [31:0] stream_rdata_seen;
  logic [1:0] stream_rresp_seen;
  logic [1:0] stream_bresp_seen;
  int stream_read_index;
  int stream_write_index;
  logic [11:0] stream_reads [$];
  longint stream_read_cycles [$];
  logic [11:0] stream_addresses [$];
  longint stream_address_cycles [$];
  int stream_data_taken;
  int stream_writes_answered;
  int stream_reads_answered;
  bit stream_write_due;
  longint stream_first_accept;     // first transfer after the latest reset release
  bit stream_waiting_first;
  longint stream_last_response;

  function automatic logic [11:0] stream_read_address(int index);
    case (index % 4)
      0: return ADDRESS_STATUS;
      1: return ADDRESS_IDENT;
      2: return ADDRESS_CONTROL;
      default: return 12'h0FC;
    endcase
  endfunction

  function automatic logic [11:0] stream_write_address(int index);
    case (index % 3)
      0: return ADDRESS_CONTROL;
      1: return ADDRESS_IDENT;
      default: return 12'h100;
    endcase
  endfunction

  function automatic bit stream_may_fail(longint accepted);
    return core_fall >= 0 && accepted >= core_fall - 40 && (core_rise < 0 || accepted <= core_rise + 64);
  endfunction

  function automatic void stream_note_accept(longint edge_cycle);
    if (axi_closed(edge_cycle)) begin
      fail("AXI transfer taken while the AXI slave is in reset");
    end
    if (core_closed(edge_cycle)) begin
      fail("AXI transfer taken while the core is in reset");
    end
    if (stream_waiting_first) begin
      stream_first_accept = edge_cycle;
      stream_waiting_first = 0;
    end
  endfunction

  function automatic void stream_check_read(logic [11:0] address, longint accepted, logic [31:0] data,
                                            logic [1:0] response);
    logic [31:0] expected;
    logic [1:0] expected_response;
    expected_response = 2'b00;
    case (address)
      ADDRESS_IDENT: expected = IDENT_VALUE | 32'(lanes);
      ADDRESS_CONTROL: expected = 32'd0;
      ADDRESS_STATUS: expected = data;
      default: begin
        expected = 32'd0;
        expected_response = 2'b10;
      end
    endcase
    if (stream_may_fail(accepted) && response == 2'b10 && data == 32'd0) begin
      return;
    end
    if (address == ADDRESS_STATUS && (data[0] != 1'b1 || data[15:2] != '0 || data[31:25] != '0)) begin
      fail($sformatf("STATUS read 0x%08h after its reset", data));
    end
    if (data !== expected || response !== expected_response) begin
      fail($sformatf("AXI read of 0x%03h taken at cycle %0d gave 0x%08h/%0d, expected 0x%08h/%0d", address,
                     accepted, data, response, expected, expected_response));
    end
  endfunction

  function automatic void stream_slot();
    longint edge_cycle;
    edge_cycle = cycle - 1;

    // transfers at the axi_clk edge just passed
    if (s_axi_arvalid && stream_arready_seen) begin
      stream_note_accept(edge_cycle);
      stream_reads.push_back(s_axi_araddr);
      stream_read_cycles.push_back(edge_cycle);
      stream_read_index++;
      s_axi_arvalid = 1'b0;
    end
    if (s_axi_awvalid && stream_awready_seen) begin
      stream_note_accept(edge_cycle);
      stream_addresses.push_back(s_axi_awaddr);
      stream_address_cycles.push_back(edge_cycle);
      s_axi_awvalid = 1'b0;
    end
    if (s_axi_wvalid && stream_wready_seen) begin
      stream_note_accept(edge_cycle);
      stream_data_taken++;
      s_axi_wvalid = 1'b0;
    end
    if (stream_rvalid_seen && s_axi_rready) begin
      stream_last_response = edge_cycle;
      if (axi_silent(edge_cycle)) begin
        fail("AXI read response while the AXI slave is in reset");
      end else if (stream_reads.size() == 0) begin
        fail("AXI read response with no read outstanding");
      end else begin
        stream_check_read(stream_reads.pop_front(), stream_read_cycles.pop_front(), stream_rdata_seen,
                          stream_rresp_seen);
        stream_reads_answered++;
      end
    end
    if (stream_bvalid_seen && s_axi_bready) begin
      stream_last_response = edge_cycle;
      if (axi_silent(edge_cycle)) begin
        fail("AXI write response while the AXI slave is in reset");
      end else if (stream_addresses.size() == 0 || stream_data_taken == 0) begin
        fail("AXI write response with no write outstanding");
      end else begin
        logic [11:0] address;
        longint accepted;
        logic [1:0] expected;
        address = stream_addresses.pop_front();
        accepted = stream_address_cycles.pop_front();
        stream_data_taken--;
        expected = (address == ADDRESS_CONTROL) ? 2'b00 : 2'b10;
        if (stream_bresp_seen !== expected && !(stream_may_fail(accepted) && stream_bresp_seen == 2'b10)) begin
          fail($sformatf("AXI write of 0x%03h taken at cycle %0d answered %0d, expected %0d", address, accepted,
                         stream_bresp_seen, expected));
        end
        stream_writes_answered++;
        stream_write_due = 0;
      end
    end

    // an AXI reset loses what is in flight
    if (axi_silent(edge_cycle)) begin
      stream_reads.delete();
      stream_read_cycles.delete();
      stream_addresses.delete();
      stream_address_cycles.delete();
      stream_data_taken = 0;
      stream_write_due = 0;
    end

    // next requests
    if (stream_on) begin
      if (!s_axi_arvalid) begin
        s_axi_araddr = stream_read_address(stream_read_index);
        s_axi_arvalid = 1'b1;
      end
      if (!stream_write_due && ((stream_reads_answered > 0 && stream_addresses.size() == 0 && stream_reads.size() == 0)
                                || rst_n === 1'b0 || axi_rst_n === 1'b0)) begin
        s_axi_awaddr = stream_write_address(stream_write_index);
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        stream_write_index++;
        stream_write_due = 1;
      end
    end
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    stream_arready_seen = s_axi_arready;
    stream_awready_seen = s_axi_awready;
    stream_wready_seen = s_axi_wready;
    stream_rvalid_seen = s_axi_rvalid;
    stream_bvalid_seen = s_axi_bvalid;
    stream_rdata_seen = s_axi_rdata;
    stream_rresp_seen = s_axi_rresp;
    stream_bresp_seen = s_axi_bresp;
  endfunction

  bit stream_active = 0;
  always @(negedge clk) begin
    if (stream_active && axi_clk === 1'b0) begin
      stream_slot();
    end
  end

  task automatic start_stream();
    axi_slot();
    stream_reads.delete();
    stream_read_cycles.delete();
    stream_addresses.delete();
    stream_address_cycles.delete();
    stream_data_taken = 0;
    stream_write_due = 0;
    stream_reads_answered = 0;
    stream_writes_answered = 0;
    stream_arready_seen = 0;
    stream_awready_seen = 0;
    stream_wready_seen = 0;
    stream_rvalid_seen = 0;
    stream_bvalid_seen = 0;
    stream_on = 1;
    stream_active = 1;
  endtask

  // Valids already raised stay up until taken, then the stream waits for every answer.
  task automatic stop_stream();
    int waited;
    stream_on = 0;
    waited = 0;
    while ((s_axi_arvalid || s_axi_awvalid || s_axi_wvalid || stream_reads.size() > 0
            || stream_addresses.size() > 0) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail("AXI stream did not finish");
    end
    axi_slot();
    stream_active = 0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit ports_idle();
    return north.outbox.size() == 0 && (north.fills.size() == 0 || north.hold) && !leg_valid && strategy_outbox.size() == 0 && !strat_valid
           && reference.arrivals.size() == 0 && !fill_valid_seen && fill_valid !== 1'b1;
  endfunction

  // Quiet means nothing left to send, every strategy word answered and no report for quiet_cycles.
  task automatic wait_idle(int quiet_cycles = 150, int limit = 20000);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (ports_idle() && cycle - last_report_cycle >= quiet_cycles && cycle - start >= quiet_cycles) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("no quiet state within %0d cycles (north outbox %0d, fills %0d, strategy words %0d, unanswered %0d)",
                       limit, north.outbox.size(), north.fills.size(), strategy_outbox.size(),
                       reference.arrivals.size()));
        break;
      end
    end
  endtask

  task automatic wait_answer(int unsigned order_id, int limit = 3000);
    longint start;
    start = cycle;
    while (!answer_kind.exists(order_id)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("order %0d got no answer within %0d cycles", order_id, limit));
        return;
      end
    end
  endtask

  // Handshake cycle for a word sent with a due cycle, a few cycles ahead so the port presents it in time
  function automatic longint schedule(int ahead = 4);
    return cycle + ahead;
  endfunction

  // STATUS AND COUNTERS
  task automatic check_status(bit expect_synced);
    logic [31:0] status;
    read_register(ADDRESS_STATUS, status);
    if (status[0] != 1'b1) begin
      fail($sformatf("STATUS.READY is 0 (0x%08h)", status));
    end
    if (status[1] != expect_synced) begin
      fail($sformatf("STATUS.SYNCED is %0d, expected %0d", status[1], expect_synced));
    end
    if (int'(status[24:16]) != reference.valid_slots()) begin
      fail($sformatf("STATUS counts %0d valid slots, the model %0d", status[24:16], reference.valid_slots()));
    end
    if (status[15:2] != '0 || status[31:25] != '0) begin
      fail($sformatf("STATUS unused bits set: 0x%08h", status));
    end
  endtask

  // Pending candidates keep the counters moving after the last report, so read until two rounds agree
  task automatic read_settled_counters(output longint values [COUNTERS]);
    longint previous [COUNTERS];
    bit same;
    read_counters(previous);
    for (int round = 0; round < 20; round++) begin
      read_counters(values);
      same = 1;
      for (int i = 0; i < COUNTERS; i++) begin
        same &= values[i] == previous[i];
      end
      if (same) begin
        return;
      end
      previous = values;
    end
    fail("the counters did not settle");
  endtask

  task automatic drain_and_check(string label);
    longint values [COUNTERS];
    wait_idle(150, 40000);
    // A walk and the issue of its competitors run on without a report, so a strategy that the model finds
    // marketable may still be granted. Quiet is taken only after REST_BOUND cycles without a report or leg word.
    while (reference.fillable_at_rest() > 0
           && cycle - ((last_report_cycle > leg_last_cycle) ? last_report_cycle : leg_last_cycle) < REST_BOUND) begin
      wait_idle(50, 40000);
    end
    reference.drain(cycle);
    read_settled_counters(values);
    reference.check_counters(values);
    check_status(reference.book.synced);
    $display("cycle %0d %s: applied %0d dropped %0d unsynced %0d malformed %0d entries %0d rejects %0d cancels %0d cancel rejects %0d",
             cycle, label, values[UPD_APPLIED], values[UPD_DROPPED], values[UPD_UNSYNCED], values[UPD_MALFORMED],
             values[ENTRIES], values[ENTRY_REJECTS], values[CANCELS], values[CANCEL_REJECTS]);
    $display("cycle %0d %s: evaluations %0d grants %0d no match %0d displaced %0d stale %0d shifting %0d locked %0d headroom %0d walker %0d report %0d steps %0d (walks %0d, ambiguous %0d)",
             cycle, label, values[EVALUATIONS], values[GRANTS], values[NO_MATCH], values[REFUSED_DISPLACED],
             values[REFUSED_STALE], values[REFUSED_SHIFTING], values[REFUSED_LOCKED], values[REFUSED_HEADROOM],
             values[REFUSED_WALKER_FULL], values[REFUSED_REPORT_FULL], values[FILL_STEPS], reference.walks,
             reference.ambiguous_up + reference.ambiguous_down);
  endtask

  // CYCLE ALIGNMENT
  // A counter read includes the events of the cycles before its sampling cycle. Unsynced words, taken one a
  // cycle and each decided in the cycle after its handshake, fix that sampling cycle against the AR handshake.
  // CYCLE read the same way then gives the offset between the DUT's count and the bench's.
  task automatic calibrate_read_delay();
    longint low;
    longint high;
    leg_word_t word;
    longint value;
    leg_cycles.delete();
    leg_record_cycles = 1;
    word = '0;
    word.opcode = 2'(LEG_LEVEL);
    word.last = 1'b1;
    for (int i = 0; i < 120; i++) begin
      word.series = 6'(i % 64);
      north.send_raw(word);
    end
    low = -1000;
    high = 1000;
    wait_cycles(12);
    for (int trial = 0; trial < 4; trial++) begin
      longint accepted;
      longint sample_low;
      longint sample_high;
      read_counter(UPD_UNSYNCED, value);
      accepted = last_read_accept;
      // decided before the sampling cycle: handshake h with h + 1 < sample
      sample_low = (value > 0) ? leg_cycles[value - 1] + 2 : -1000000;
      sample_high = (value < leg_cycles.size()) ? leg_cycles[value] + 1 : 1000000;
      if (sample_low - accepted > low) begin
        low = sample_low - accepted;
      end
      if (sample_high - accepted < high) begin
        high = sample_high - accepted;
      end
      wait_cycles(3 + trial);
    end
    wait_idle(20);
    leg_record_cycles = 0;
    if (low > high || low < 0 || high > 40) begin
      fail($sformatf("UPD_UNSYNCED reads fit no sampling cycle (%0d..%0d cycles after the AR handshake)", low, high));
      read_sample_delay = 4;
    end else begin
      read_sample_delay = int'(low);
      if (low != high) begin
        $display("note: read sampling cycle known only to %0d..%0d cycles after AR", low, high);
      end
    end
    $display("cycle %0d: a register read samples %0d cycles after its AR handshake", cycle, read_sample_delay);
  endtask

  task automatic align_cycle();
    logic [31:0] value;
    read_register(ADDRESS_CYCLE, value);
    reference.cycle_offset = longint'(value) - (last_read_accept + read_sample_delay);
    reference.offset_known = 1;
  endtask

  function automatic longint grant_of(int stamp);
    longint dut_now;
    longint base;
    dut_now = cycle + reference.cycle_offset;
    base = dut_now - longint'(dut_now[15:0]) + longint'(stamp);
    if (base > dut_now) begin
      base -= 65536;
    end
    return base - reference.cycle_offset;
  endfunction

  // START
  task automatic wait_ready(int limit);
    logic [31:0] status;
    logic [1:0] response;
    longint start;
    start = cycle;
    forever begin
      axi_read(ADDRESS_STATUS, status, response);
      if (response == 2'b00 && status[0] == 1'b1) begin
        break;
      end
      if (cycle - start > limit) begin
        fail("STATUS.READY did not rise");
        break;
      end
    end
  endtask

  // The lane count is that of the top cell built, and IDENT must report it
  task automatic read_identity();
    logic [31:0] ident;
    read_register(ADDRESS_IDENT, ident);
    lanes = BUILD_LANES;
    if (ident != (IDENT_VALUE | 32'(BUILD_LANES))) begin
      fail($sformatf("IDENT reads 0x%08h, the %0d-lane top gives 0x%08h", ident, BUILD_LANES,
                     IDENT_VALUE | 32'(BUILD_LANES)));
    end
    $display("cycle %0d: IDENT 0x%08h, %0d lanes", cycle, ident, lanes);
  endtask

  task automatic start_bench();
    leg_valid = 1'b0;
    leg_data = '0;
    strat_valid = 1'b0;
    strat_data = '0;
    fill_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    leg_ready_seen = 0;
    strat_ready_seen = 0;
    fill_valid_seen = 0;
    fill_data_seen = '0;
    fill_ready_percent = 100;
    fill_stall_until = 0;
    leg_gap_percent = 0;
    core_fall = -1;
    core_rise = -1;
    axi_fall = -1;
    axi_rise = -1;
    stream_on = 0;
    stream_active = 0;
    stream_waiting_first = 0;
    leg_record_cycles = 0;
    leg_log_on = 0;
    leg_last_cycle = 0;
    last_report_cycle = 0;
    reports_received = 0;
    fill_reports_received = 0;
    leg_handshakes = 0;
    strat_handshakes = 0;
    read_sample_delay = 0;
    next_order = 1000;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    bench_running = 1;
    wait_cycles(20);
    wait_ready(400);
    reference.reset();
    read_identity();
    calibrate_read_delay();
    align_cycle();
  endtask

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (reference.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", reference.errors);
    end
    $finish;
  endtask

  `include "leg_matcher_tests.svh"

  // MAIN
  initial begin : main
    bench_running = 0;
    reference = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    reference.trace = $test$plusargs("trace");
    random = new(longint'(seed));
    north = new(random);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (!known_test(test_name)) begin
      fail($sformatf("no test named %s", test_name));
      finish_bench();
    end
    start_bench();
    test_go = 1;
  end

endmodule
