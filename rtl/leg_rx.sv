// North-edge input port for leg updates.
module leg_rx (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         early_n,
  input  logic         allow,
  input  logic         leg_valid,
  output logic         leg_ready,
  input  logic [127:0] leg_data,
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
    .in_valid  (leg_valid),
    .in_ready  (leg_ready),
    .in_data   (leg_data),
    .out_valid (word_valid),
    .out_ready (take),
    .out_data  (word)
  );

endmodule
