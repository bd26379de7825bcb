// Issue of candidates from the pending set by rotating priority, with reserved reissues and walker passes.
module series_scan (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         halt,
  input  logic [255:0] row,
  input  logic         row_valid,
  input  logic [255:0] valid,
  input  logic [255:0] two_pass,
  input  logic         hold_request,
  input  logic         walker_request,
  input  logic         walker_two,
  output logic         walker_grant,
  input  logic         repend_valid,
  input  logic [7:0]   repend_slot,
  input  logic         repend_reserve,
  input  logic         grant,
  input  logic [7:0]   grant_slot,
  input  logic         release_valid,
  input  logic [7:0]   release_slot,
  input  logic         set_valid,
  input  logic [7:0]   set_slot,
  input  logic         clear_valid,
  input  logic [7:0]   clear_slot,
  output logic         issue_valid,
  output logic         issue_walker,
  output logic [7:0]   issue_slot,
  output logic         issue_pass,
  output logic         issue_reserved,
  output logic [255:0] busy,
  output logic         port_free
);

  logic [255:0] pending;
  logic [255:0] reserve;
  logic [255:0] above;             // slots after the last pick, first in line
  logic         last_reserved;     // this cycle may not issue a reserved read
  logic         use_reserve;       // this cycle picks from the reserved slots
  logic [15:0]  group_reserve;     // copies of use_reserve, one for each group of sixteen slots
  logic         issue_more;        // walker pass that takes two issue cycles
  logic         issue_two;         // the issued pass 0 needs a second pass

  logic         second_due;
  logic         reserved_now;
  logic         walker_take;
  logic         pick_enable;
  logic [255:0] eligible;
  logic [255:0] request;
  logic         request_any;
  logic [255:0] picked;
  logic [255:0] picked_after;
  logic         pick;
  logic [7:0]   picked_slot;
  logic [255:0] repend_bit;
  logic [255:0] grant_bit;
  logic [255:0] release_bit;
  logic [255:0] set_bit;
  logic [255:0] clear_bit;
  logic [255:0] row_bits;

  // ISSUE CHOICE
  // A second pass follows its first at once. The walker and reserved reissues never take two issue cycles in a
  // row, which bounds how long a forced write waits behind a reserved read. The choice of the reserved set is
  // made a cycle ahead from registers, because it fans out to every slot of the pick. A cycle that tries the
  // reserved set counts as reserved whether or not it finds a slot.
  assign issue_two   = issue_walker ? issue_more : two_pass[issue_slot];
  assign second_due  = issue_valid & ~issue_pass & issue_two;
  assign walker_take = ~second_due & walker_request & ~last_reserved;
  assign pick_enable = ~second_due & ~walker_take & ~hold_request & ~halt;
  assign walker_grant = walker_take;

  // ROTATING PICK
  assign eligible = pending & valid & ~busy;

  for (genvar g = 0; g < 16; g++) begin : g_request
    assign request[16*g +: 16] = eligible[16*g +: 16] & (group_reserve[g] ? reserve[16*g +: 16] : ~reserve[16*g +: 16]);
  end

  rotate_pick u_pick (
    .request (request),
    .above   (above),
    .picked  (picked),
    .after   (picked_after),
    .index   (picked_slot),
    .any     (request_any)
  );

  assign pick = pick_enable & request_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above <= '0;
    end else if (pick) begin
      above <= picked_after;
    end
  end

  // ISSUE REGISTER
  assign reserved_now = second_due ? issue_reserved : (walker_take | use_reserve);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid    <= 1'b0;
      issue_reserved <= 1'b0;
      last_reserved  <= 1'b0;
      use_reserve    <= 1'b0;
      group_reserve  <= '0;
    end else begin
      issue_valid    <= second_due | walker_take | pick;
      issue_reserved <= second_due ? issue_reserved : (walker_take | (pick & use_reserve));
      last_reserved  <= reserved_now;
      use_reserve    <= ~reserved_now & (|(eligible & reserve));
      group_reserve  <= {16{~reserved_now & (|(eligible & reserve))}};
    end
  end

  always_ff @(posedge clk) begin
    if (second_due) begin
      issue_pass <= 1'b1;
    end else begin
      issue_walker <= walker_take;
      issue_slot   <= picked_slot;
      issue_pass   <= 1'b0;
      issue_more   <= walker_two;
    end
  end

  assign port_free = ~(issue_valid & ~issue_walker);

  // SLOT VECTORS
  slot_decode u_repend (
    .valid  (repend_valid),
    .index  (repend_slot),
    .onehot (repend_bit)
  );

  slot_decode u_grant (
    .valid  (grant),
    .index  (grant_slot),
    .onehot (grant_bit)
  );

  slot_decode u_release (
    .valid  (release_valid),
    .index  (release_slot),
    .onehot (release_bit)
  );

  slot_decode u_set (
    .valid  (set_valid),
    .index  (set_slot),
    .onehot (set_bit)
  );

  slot_decode u_clear (
    .valid  (clear_valid),
    .index  (clear_slot),
    .onehot (clear_bit)
  );

  assign row_bits = row_valid ? (row & valid) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      pending <= ((pending & ~(pick ? picked : '0)) | row_bits | repend_bit | set_bit) & ~clear_bit;
    end
  end

  // A reserved slot is left out of the plain set, so any pick of it is a reserved one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserve <= '0;
    end else begin
      reserve <= ((reserve & ~(pick ? picked : '0)) | (repend_reserve ? repend_bit : '0)) & ~clear_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | grant_bit) & ~release_bit;
    end
  end

endmodule
