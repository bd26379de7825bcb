// Rotating-priority pick of one request out of 256, built as sixteen groups of sixteen.
module rotate_pick (
  input  logic [255:0] request,
  input  logic [255:0] above,     // slots after the last pick, served first
  output logic [255:0] picked,    // one-hot pick
  output logic [255:0] after,     // slots after the pick, the next value of above
  output logic [7:0]   index,
  output logic         any
);

  logic [255:0] masked;
  logic [15:0]  masked_group_any;
  logic [15:0]  plain_group_any;
  logic         use_masked;
  logic [255:0] selected;
  logic [15:0]  group_any;
  logic [15:0]  group_first;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]  group_covered;        // the top group has none above it
  // verilator lint_on UNUSEDSIGNAL
  logic         group_found;
  logic [3:0]   group_index;
  logic [15:0]  member_index_bits [4];
  logic [3:0]   member_index;

  // REQUEST SET
  // Both group summaries are two gate levels deep, so the choice between the masked and the plain set is made
  // before the slow part of the pick. Each group takes its own masked bits when it has any: the first group with
  // masked bits is the one picked whenever any group has them.
  assign masked = request & above;

  for (genvar g = 0; g < 16; g++) begin : g_summary
    assign masked_group_any[g]  = |masked[16*g +: 16];
    assign plain_group_any[g]   = |request[16*g +: 16];
    assign selected[16*g +: 16] = masked_group_any[g] ? masked[16*g +: 16] : request[16*g +: 16];
  end

  assign use_masked = |masked_group_any;
  assign group_any  = use_masked ? masked_group_any : plain_group_any;

  // GROUP PICK
  lowest_set #(
    .WIDTH (16)
  ) u_group (
    .request (group_any),
    .first   (group_first),
    .covered (group_covered),
    .any     (group_found)
  );

  assign any = group_found;

  onehot_index #(
    .WIDTH       (16),
    .INDEX_WIDTH (4)
  ) u_group_index (
    .onehot (group_first),
    .index  (group_index)
  );

  // MEMBER PICK
  for (genvar g = 0; g < 16; g++) begin : g_member
    logic [15:0] first;
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] covered;
    logic        found;                // the group summary already says so
    // verilator lint_on UNUSEDSIGNAL
    logic [3:0]  member;

    lowest_set #(
      .WIDTH (16)
    ) u_member (
      .request (selected[16*g +: 16]),
      .first   (first),
      .covered (covered),
      .any     (found)
    );

    onehot_index #(
      .WIDTH       (16),
      .INDEX_WIDTH (4)
    ) u_member_index (
      .onehot (first),
      .index  (member)
    );

    assign picked[16*g +: 16] = group_first[g] ? first : 16'd0;

    // Groups above the picked one are wholly after it. In the picked group only the bits above the pick are.
    if (g == 0) begin : g_lowest
      assign after[16*g +: 16] = group_first[g] ? {covered[14:0], 1'b0} : 16'd0;
    end else begin : g_higher
      assign after[16*g +: 16] = group_covered[g-1] ? 16'hFFFF : (group_first[g] ? {covered[14:0], 1'b0} : 16'd0);
    end

    for (genvar b = 0; b < 4; b++) begin : g_bit
      assign member_index_bits[b][g] = group_first[g] & member[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_index
    assign member_index[b] = |member_index_bits[b];
  end

  assign index = {group_index, member_index};

endmodule
