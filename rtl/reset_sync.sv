// Reset synchronizer built from plain flops, one chain per clock domain.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n,
  output logic early_n,
  output logic first_n
);

  logic [STAGES-1:0] stage;

  // SYNCHRONIZER CHAIN
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], async_reset_n};
  end

  // TAPS
  // first_n spans stages 1 and 2, so a reset that reaches the chain for one cycle
  // still shows for two cycles and is seen by a flop on the half-rate clock.
  assign first_n = stage[1] & stage[2];
  assign early_n = stage[STAGES-2];
  assign reset_n = stage[STAGES-1];

endmodule
