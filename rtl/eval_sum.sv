// Center of the evaluation, where the lane products are summed over one or two passes and compared with the limit.
module eval_sum #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_displaced,
  input  logic [LANES-1:0]       lane_empty,
  input  logic [LANES-1:0][36:0] lane_product,
  input  logic [LANES-1:0][63:0] lane_word,
  input  logic [LANES-1:0][1:0]  lane_position,
  input  logic [31:0]            early_limit,       // limit of the candidate one stage ahead of the sum
  input  logic [2:0]             early_negatives,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   sum_valid,         // pass control, unused with four lanes
  input  logic                   sum_pass,
  input  logic                   sum_final,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   passed,
  output logic                   displaced,
  output logic [255:0]           words
);

  logic [LANES-1:0]       center_valid;
  logic [LANES-1:0]       center_displaced;
  logic [LANES-1:0]       center_empty;
  logic [LANES-1:0][36:0] center_product;
  logic [LANES-1:0][63:0] center_word;
  logic [LANES-1:0][1:0]  center_position;
  logic [41:0]            center_bias;       // ~limit plus the count of negated products

  logic [3:0][41:0] term;
  logic [41:0]      held;
  logic             carry_displaced;     // from a held first pass
  logic             carry_empty;
  logic [255:0]     carry_words;
  // verilator lint_off UNUSEDSIGNAL
  logic [41:0]      total;                   // only the sign is used
  // verilator lint_on UNUSEDSIGNAL
  logic             pass_displaced;
  logic             pass_empty;
  logic [255:0]     pass_words;

  // CENTER REGISTERS
  // Products from the outer lanes cross about 120 um in this cycle of their own. A lane without a result adds
  // zero, which keeps the valid bits out of the adder tree, and ~limit with the +1 of every negated product,
  // counted from the candidate's legs, is folded into one operand here.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      center_valid <= '0;
    end else begin
      center_valid <= lane_valid;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_center
    always_ff @(posedge clk) begin
      center_product[j] <= lane_valid[j] ? lane_product[j] : 37'd0;
    end
  end

  always_ff @(posedge clk) begin
    center_displaced <= lane_displaced;
    center_empty     <= lane_empty;
    center_word      <= lane_word;
    center_position  <= lane_position;
    center_bias      <= {{10{~early_limit[31]}}, ~early_limit} + 42'(early_negatives);
  end

  // SIGNED SUM
  // sum <= limit is tested as sum + ~limit < 0, which folds the compare into the adder tree. The lanes send a
  // negative product as its one's complement. A first pass of two keeps its own +1s in its partial sum.
  for (genvar j = 0; j < 4; j++) begin : g_term
    if (j < LANES) begin : g_lane
      assign term[j] = {{5{center_product[j][36]}}, center_product[j]};
    end else begin : g_none
      assign term[j] = '0;
    end
  end

  assign total = term[0] + term[1] + term[2] + term[3] + held + center_bias;

  always_comb begin
    pass_displaced = carry_displaced;
    pass_empty     = carry_empty;
    for (int j = 0; j < LANES; j++) begin
      if (center_valid[j]) begin
        pass_displaced = pass_displaced | center_displaced[j];
        pass_empty     = pass_empty | center_empty[j];
      end
    end
  end

  // WORDS BY LEG POSITION
  // Each position picks its lane by compare, so every slice of pass_words has a fixed place. A part-select at
  // 64 x position would become a shift by a negative amount in synthesis, which netlist simulation reads as zero.
  always_comb begin
    pass_words = carry_words;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < LANES; j++) begin
        if (center_valid[j] && (center_position[j] == 2'(p))) begin
          pass_words[64*p +: 64] = center_word[j];
        end
      end
    end
  end

  // TWO-PASS HOLD
  // With four lanes every strategy takes one pass, and this holding stage is left out.
  if (LANES < 4) begin : g_two_pass
    logic [41:0]  partial;
    logic [41:0]  first_partial;
    logic         first_displaced;
    logic         first_empty;
    logic [255:0] first_words;
    logic [2:0]   center_negatives;

    always_ff @(posedge clk) begin
      center_negatives <= early_negatives;
    end

    assign partial = term[0] + term[1] + term[2] + term[3] + held + 42'(center_negatives);

    always_ff @(posedge clk) begin
      if (sum_valid && !sum_final) begin
        first_partial   <= partial;
        first_displaced <= pass_displaced;
        first_empty     <= pass_empty;
        first_words     <= pass_words;
      end
    end

    assign held            = sum_pass ? first_partial : '0;
    assign carry_displaced = sum_pass & first_displaced;
    assign carry_empty     = sum_pass & first_empty;
    assign carry_words     = sum_pass ? first_words : '0;
  end else begin : g_one_pass
    assign held            = '0;
    assign carry_displaced = 1'b0;
    assign carry_empty     = 1'b0;
    assign carry_words     = '0;
  end

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    passed    <= total[41] & ~pass_empty;
    displaced <= pass_displaced;
    words     <= pass_words;
  end

endmodule
