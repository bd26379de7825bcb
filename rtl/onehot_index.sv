// Binary index of a one-hot vector, built from OR trees.
module onehot_index #(
  parameter int WIDTH = 256,
  parameter int INDEX_WIDTH = 8
) (
  input  logic [WIDTH-1:0]       onehot,
  output logic [INDEX_WIDTH-1:0] index
);

  // BIT TREES
  for (genvar b = 0; b < INDEX_WIDTH; b++) begin : g_bit
    logic [WIDTH-1:0] members;

    for (genvar i = 0; i < WIDTH; i++) begin : g_member
      assign members[i] = ((i >> b) & 1) == 1 ? onehot[i] : 1'b0;
    end

    assign index[b] = |members;
  end

endmodule
