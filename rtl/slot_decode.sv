// One-hot decode of a slot or pair index, gated by a valid bit.
module slot_decode #(
  parameter int WIDTH = 256,
  parameter int INDEX_WIDTH = 8
) (
  input  logic                   valid,
  input  logic [INDEX_WIDTH-1:0] index,
  output logic [WIDTH-1:0]       onehot
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign onehot[i] = valid & (index == INDEX_WIDTH'(i));
  end

endmodule
