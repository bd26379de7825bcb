// Two-entry valid/ready buffer with registered ready, valid and data.
module skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;          // output register may load this cycle
  logic             skid_valid_next;

  assign accept  = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // SKID ENTRY
  // in_ready was high only with the skid entry empty, so it never takes a word
  // while it still holds one.
  assign skid_valid_next = advance ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && accept) begin
      skid_data <= in_data;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && skid_valid) begin
      out_data <= skid_data;
    end else if (advance && accept) begin
      out_data <= in_data;
    end
  end

  // INPUT READY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow & ~skid_valid_next;
    end
  end

endmodule
