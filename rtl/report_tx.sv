// Report queue in front of the south-edge fill port.
module report_tx #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         early_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  output logic [2:0]   free_entries,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data
);

  localparam int PointerWidth = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [PointerWidth-1:0] LastEntry = PointerWidth'(DEPTH - 1);

  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [2:0]              free_count;
  logic                    head_valid;
  logic                    head_ready;
  logic                    pop;
  logic [255:0]            entry [DEPTH];

  assign head_valid   = free_count != 3'(DEPTH);
  assign pop          = head_valid & head_ready;
  assign free_entries = free_count;

  // ENTRY STORAGE
  // Each entry has its own clock gate, opened only by a push to it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == PointerWidth'(i))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // POINTERS AND FREE COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == LastEntry) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == LastEntry) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_count <= 3'(DEPTH);
    end else begin
      free_count <= free_count - {2'b0, push} + {2'b0, pop};
    end
  end

  // PORT REGISTER
  skid_buffer #(
    .WIDTH (256)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .allow     (early_n),
    .in_valid  (head_valid),
    .in_ready  (head_ready),
    .in_data   (entry[read_pointer]),
    .out_valid (fill_valid),
    .out_ready (fill_ready),
    .out_data  (fill_data)
  );

endmodule
