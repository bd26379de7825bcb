// South-edge input port for strategy entries and cancels.
module strat_rx (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         early_n,
  input  logic         allow,
  input  logic         strat_valid,
  output logic         strat_ready,
  input  logic [127:0] strat_data,
  output logic         word_valid,
  output logic [127:0] word,
  input  logic         take
);

  // EDGE BUFFER
  // Ready falls one edge ahead of the reset of the logic behind it, because
  // early_n leaves the synchronizer one stage before reset_n.
  skid_buffer #(
    .WIDTH (128)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .allow     (allow & early_n),
    .in_valid  (strat_valid),
    .in_ready  (strat_ready),
    .in_data   (strat_data),
    .out_valid (word_valid),
    .out_ready (take),
    .out_data  (word)
  );

endmodule
