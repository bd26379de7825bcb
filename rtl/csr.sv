// Control, status and event counters on clk, answering register accesses from axi_regs.
module csr #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [1:0]  req_wdata,
  input  logic        req_strobe,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_error,
  input  logic [18:0] count_event,
  input  logic        status_ready,
  input  logic        status_synced,
  input  logic [8:0]  valid_slots,
  output logic        control_halt,
  output logic [15:0] cycle_stamp
);

  localparam int          Counters     = 19;
  localparam logic [9:0]  IdentWord    = 10'h000;
  localparam logic [9:0]  ControlWord  = 10'h001;
  localparam logic [9:0]  StatusWord   = 10'h002;
  localparam logic [9:0]  CycleWord    = 10'h004;
  localparam logic [9:0]  FirstCounter = 10'h005;
  localparam logic [9:0]  LastCounter  = FirstCounter + 10'(Counters - 1);
  localparam logic [31:0] IdentValue   = {16'h4C4D, 8'h01, 8'(LANES)};

  logic        request_seen;
  logic        access;
  logic [9:0]  word;
  logic [4:0]  counter_index;
  logic        aligned;
  logic        is_ident;
  logic        is_control;
  logic        is_status;
  logic        is_cycle;
  logic        is_counter;
  logic        control_write;
  logic        clear;
  logic [31:0] cycle_count;
  logic [31:0] counter [Counters];
  logic [31:0] read_data;
  logic        read_error;
  logic        access_error;

  // REQUEST EDGE
  // req_valid is an axi_clk flop held for one axi_clk period, so it is first seen
  // here at the clk edge in the middle of that period. The answer then stands for
  // one clk cycle and is taken by axi_regs at the next axi_clk edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= req_valid;
    end
  end

  assign access = req_valid & ~request_seen;

  // ADDRESS DECODE
  // An address that is not a multiple of four names no register.
  assign word          = req_addr[11:2];
  assign aligned       = req_addr[1:0] == 2'b00;
  assign counter_index = word[4:0] - FirstCounter[4:0];
  assign is_ident      = aligned && (word == IdentWord);
  assign is_control    = aligned && (word == ControlWord);
  assign is_status     = aligned && (word == StatusWord);
  assign is_cycle      = aligned && (word == CycleWord);
  assign is_counter    = aligned && (word >= FirstCounter) && (word <= LastCounter);

  // CONTROL
  assign control_write = access & req_write & is_control & req_strobe;
  assign clear         = control_write & req_wdata[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_halt <= 1'b0;
    end else if (control_write) begin
      control_halt <= req_wdata[0];
    end
  end

  // CYCLE COUNTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  assign cycle_stamp = cycle_count[15:0];

  // EVENT COUNTERS
  // A clear in the same cycle as an event leaves the counter at zero.
  for (genvar i = 0; i < Counters; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[i] | clear | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_n || clear) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign counter[i] = count;
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    if (is_ident) begin
      read_data = IdentValue;
    end
    if (is_control) begin
      read_data = {31'b0, control_halt};
    end
    if (is_status) begin
      read_data = {7'b0, valid_slots, 14'b0, status_synced, status_ready};
    end
    if (is_cycle) begin
      read_data = cycle_count;
    end
    if (is_counter) begin
      read_data = counter[counter_index];
    end
  end

  assign read_error   = ~(is_ident | is_control | is_status | is_cycle | is_counter);
  assign access_error = req_write ? ~is_control : read_error;

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
    end else begin
      resp_valid <= access;
      if (access) begin
        resp_error <= access_error;
      end
    end
  end

  logic resp_clk;

  clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (access | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (!reset_n || req_write || read_error) begin
      resp_rdata <= '0;
    end else begin
      resp_rdata <= read_data;
    end
  end

endmodule
