// Lowest set bit of a request vector, found through a logarithmic prefix OR.
module lowest_set #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,    // one-hot lowest set bit
  output logic [WIDTH-1:0] covered,  // bit i set when any request bit at or below i is set
  output logic             any
);

  localparam int Levels = $clog2(WIDTH);

  // PREFIX OR
  for (genvar l = 0; l <= Levels; l++) begin : g_level
    logic [WIDTH-1:0] value;

    if (l == 0) begin : g_start
      assign value = request;
    end else begin : g_join
      localparam int Span = 1 << (l - 1);

      assign value = g_level[l-1].value | {g_level[l-1].value[WIDTH-Span-1:0], {Span{1'b0}}};
    end
  end

  // SELECTION
  assign covered = g_level[Levels].value;
  assign first   = request & ~{covered[WIDTH-2:0], 1'b0};
  assign any     = covered[WIDTH-1];

endmodule
