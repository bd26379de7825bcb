// Lock bits per series and side, and the grant decision that closes on them in one cycle.
module lock_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         candidate_valid,
  input  logic [7:0]   candidate_slot,
  input  logic         candidate_stale,
  input  logic         candidate_shifting,
  input  logic         candidate_headroom,
  input  logic [127:0] candidate_mask,
  input  logic         candidate_passed,
  input  logic         candidate_displaced,
  input  logic         walker_full,
  input  logic [2:0]   report_free,
  input  logic         release_valid,
  input  logic [127:0] release_mask,
  output logic [127:0] lock,
  output logic         lock_any,
  output logic         grant,
  output logic         repend_valid,
  output logic [7:0]   repend_slot,
  output logic         repend_reserve,
  output logic [9:0]   events           // evaluation, grant, no match, displaced, six refusal causes
);

  logic       evaluated;
  logic       locked;
  logic       report_full;
  logic [5:0] cause;
  logic [5:0] first_cause;
  logic       refused;
  logic       failed;

  // GRANT DECISION
  // Every input here is a register, so the loop through the lock bits is the AND-OR of the mask and one gate.
  assign evaluated   = candidate_valid & ~candidate_displaced;
  assign locked      = |(candidate_mask & lock);
  assign report_full = report_free == 3'd0;
  assign cause       = {report_full, walker_full, candidate_headroom, locked, candidate_shifting, candidate_stale};

  always_comb begin
    first_cause = '0;
    for (int i = 5; i >= 0; i--) begin
      if (cause[i]) begin
        first_cause    = '0;
        first_cause[i] = 1'b1;
      end
    end
  end

  assign refused = evaluated & (|cause);
  assign grant   = evaluated & ~(|cause) & candidate_passed;
  assign failed  = evaluated & ~(|cause) & ~candidate_passed;

  // LOCK BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lock <= '0;
    end else begin
      lock <= (lock & ~(release_valid ? release_mask : '0)) | (grant ? candidate_mask : '0);
    end
  end

  assign lock_any = |lock;

  // RETURN TO PENDING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      repend_valid <= 1'b0;
    end else begin
      repend_valid <= refused | (candidate_valid & candidate_displaced);
    end
  end

  always_ff @(posedge clk) begin
    repend_slot    <= candidate_slot;
    repend_reserve <= candidate_displaced;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= '0;
    end else begin
      events <= {refused ? first_cause : 6'd0, candidate_valid & candidate_displaced, failed, grant, evaluated};
    end
  end

endmodule
