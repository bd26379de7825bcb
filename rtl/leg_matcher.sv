// Top level of the complex-order leg matcher slice.
module leg_matcher #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         leg_valid,
  output logic         leg_ready,
  input  logic [127:0] leg_data,
  input  logic         strat_valid,
  output logic         strat_ready,
  input  logic [127:0] strat_data,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,          // read only by the stitched netlist
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic core_early_n;
  logic core_first_n;
  logic axi_reset_n;
  logic axi_early_n;
  // verilator lint_off UNUSEDSIGNAL
  logic axi_first_n;
  // verilator lint_on UNUSEDSIGNAL

  // PORTS
  logic         leg_word_valid;
  logic [127:0] leg_word;
  logic         leg_take;
  logic         grant_hold;
  logic         strat_word_valid;
  logic [127:0] strat_word;
  logic         strat_take;
  logic         push;
  logic [255:0] push_data;
  logic [2:0]   free_entries;

  // REGISTER ACCESS
  logic         req_valid;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [1:0]   req_wdata;
  logic         req_strobe;
  logic         resp_valid;
  logic [31:0]  resp_rdata;
  logic         resp_error;
  logic [18:0]  count_event;
  logic         control_halt;
  logic [15:0]  cycle_stamp;

  // LEG BOOK
  logic         commit_request;
  logic         commit_side;
  logic [7:0]   commit_address;
  logic [63:0]  commit_data;
  logic         commit_take;
  logic [7:0]   commit_count;
  logic         bus_valid;
  logic         bus_side;
  logic [7:0]   bus_address;
  logic [63:0]  bus_data;
  logic         bus_commit;
  logic         update_applied;
  logic [6:0]   update_pair;
  logic         scan_read;
  logic [5:0]   scan_series;
  logic [511:0] nonempty;
  logic [127:0] shift;
  logic [127:0] headroom;
  logic         synced;
  logic [3:0]   leg_events;

  // SERIES MAP AND ISSUE
  logic         map_busy;
  logic         rmw_request;
  logic [5:0]   rmw_series;
  logic [7:0]   rmw_slot;
  logic         rmw_set;
  logic         rmw_done;
  logic [255:0] row;
  logic         row_valid;
  logic         map_ready;
  logic         issue_valid;
  logic         issue_walker;
  logic [7:0]   issue_slot;
  logic         issue_pass;
  logic         issue_reserved;
  logic [255:0] busy;
  logic         port_free;

  // STRATEGY BOOK
  logic [63:0]  descriptor_data;
  logic [63:0]  limit_data;
  logic         buffer_valid;
  logic [7:0]   buffer_slot;
  logic [15:0]  buffer_quantity;
  logic [255:0] slot_valid;
  logic [255:0] two_pass;
  logic [8:0]   valid_count;
  logic         hold_request;
  logic [1:0]   mark_valid;
  logic [15:0]  mark_slot;
  logic         set_valid;
  logic [7:0]   set_slot;
  logic         clear_valid;
  logic [7:0]   clear_slot;
  logic         quantity_request;
  logic [7:0]   quantity_slot;
  logic [31:0]  quantity_limit;
  logic [15:0]  quantity_value;
  logic         quantity_accept;
  logic         remove_request;
  logic         remove_done;
  logic         order_request;
  logic [7:0]   order_slot;
  logic [31:0]  order_data;
  logic         book_request;
  logic [255:0] book_data;
  logic         book_accept;
  logic [3:0]   book_events;

  // CANDIDATES
  logic                  reserved_hold;
  logic [LANES-1:0]      request_valid;
  logic [LANES-1:0]      request_side;
  logic [LANES-1:0][7:0] request_address;
  logic [LANES-1:0][4:0] request_ratio;
  logic [LANES-1:0][1:0] request_position;
  logic [LANES-1:0]      request_empty;
  logic                  request_reserved;
  logic                  sum_valid;
  logic                  sum_pass;
  logic                  sum_final;
  logic [31:0]           early_limit;
  logic [2:0]            early_negatives;
  logic                  grant_valid;
  logic                  result_valid;
  logic [7:0]            grant_slot;
  logic                  grant_stale;
  logic                  grant_shifting;
  logic                  grant_headroom;
  logic [3:0]            grant_used;
  logic [23:0]           grant_series;
  logic [19:0]           grant_ratio;
  logic [7:0]            grant_level;
  logic [27:0]           grant_pairs;
  logic [31:0]           grant_limit;
  logic [15:0]           grant_quantity;
  logic [127:0]          grant_mask;

  // LANES
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_displaced;
  logic [LANES-1:0]       lane_empty;
  logic [LANES-1:0][36:0] lane_product;
  logic [LANES-1:0][63:0] lane_word;
  logic [LANES-1:0][1:0]  lane_position;
  logic [LANES-1:0]       lane_full;
  logic [LANES-1:0]       lane_pending;
  logic                   queue_full;       // any lane queue full, registered at the center
  logic                   lanes_pending;

  // EVALUATION AND GRANT
  logic         passed;
  logic         displaced;
  logic [255:0] words;
  logic [127:0] lock;
  logic         lock_any;
  logic         grant;
  logic         repend_valid;
  logic [7:0]   repend_slot;
  logic         repend_reserve;
  logic [9:0]   lock_events;

  // WALK
  logic         walker_full;
  logic         walker_request;
  logic         walker_two;
  logic         walker_grant;
  logic [3:0]   walker_used;
  logic [23:0]  walker_series;
  logic [19:0]  walker_ratio;
  logic [7:0]   walker_level;
  logic         step_start;
  logic [255:0] step_words;
  logic [15:0]  step_fill;
  logic [15:0]  step_remaining;
  logic [15:0]  step_stamp;
  logic [31:0]  step_order;
  logic [31:0]  step_limit;
  logic         step_done;
  logic         landed;
  logic         release_valid;
  logic [7:0]   release_slot;
  logic [127:0] release_mask;
  logic         commit_active;
  logic [3:0]   commit_used;
  logic [27:0]  commit_pairs;
  logic         fill_request;
  logic [255:0] fill_report;
  logic         fill_accept;
  logic         fill_event;

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  reset_sync #(
    .STAGES (5)
  ) u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (core_reset_n),
    .early_n       (core_early_n),
    .first_n       (core_first_n)
  );

  reset_sync #(
    .STAGES (3)
  ) u_axi_reset (
    .clk           (axi_clk),
    .async_reset_n (axi_rst_n),
    .reset_n       (axi_reset_n),
    .early_n       (axi_early_n),
    .first_n       (axi_first_n)
  );

  // EDGE PORTS
  leg_rx u_leg_rx (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .early_n    (core_early_n),
    .allow      (map_ready & ~queue_full),
    .leg_valid  (leg_valid),
    .leg_ready  (leg_ready),
    .leg_data   (leg_data),
    .word_valid (leg_word_valid),
    .word       (leg_word),
    .take       (leg_take)
  );

  strat_rx u_strat_rx (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .early_n     (core_early_n),
    .allow       (map_ready),
    .strat_valid (strat_valid),
    .strat_ready (strat_ready),
    .strat_data  (strat_data),
    .word_valid  (strat_word_valid),
    .word        (strat_word),
    .take        (strat_take)
  );

  report_arbiter u_report_arbiter (
    .free_entries (free_entries),
    .fill_request (fill_request),
    .fill_data    (fill_report),
    .fill_accept  (fill_accept),
    .book_request (book_request),
    .book_data    (book_data),
    .book_accept  (book_accept),
    .push         (push),
    .push_data    (push_data)
  );

  report_tx #(
    .DEPTH (4)
  ) u_report_tx (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .early_n      (core_early_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    (push_data),
    .free_entries (free_entries),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data)
  );

  // REGISTERS
  axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .axi_reset_n   (axi_reset_n),
    .axi_early_n   (axi_early_n),
    .core_first_n  (core_first_n),
    .core_ready    (map_ready),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strobe    (req_strobe),
    .resp_valid    (resp_valid),
    .resp_rdata    (resp_rdata),
    .resp_error    (resp_error)
  );

  assign count_event = {fill_event, lock_events, book_events, leg_events};

  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strobe    (req_strobe),
    .resp_valid    (resp_valid),
    .resp_rdata    (resp_rdata),
    .resp_error    (resp_error),
    .count_event   (count_event),
    .status_ready  (map_ready),
    .status_synced (synced),
    .valid_slots   (valid_count),
    .control_halt  (control_halt),
    .cycle_stamp   (cycle_stamp)
  );

  // LEG BOOK DECODE
  leg_book u_leg_book (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .word_valid     (leg_word_valid),
    .word           (leg_word),
    .take           (leg_take),
    .grant_hold     (grant_hold),
    .lock           (lock),
    .lock_any       (lock_any),
    .grant_valid    (grant_valid),
    .grant_stale    (grant_stale),
    .grant_shifting (grant_shifting),
    .grant_used     (grant_used),
    .grant_pairs    (grant_pairs),
    .reserved_hold  (reserved_hold),
    .map_busy       (map_busy),
    .commit_request (commit_request),
    .commit_side    (commit_side),
    .commit_address (commit_address),
    .commit_data    (commit_data),
    .commit_take    (commit_take),
    .commit_count   (commit_count),
    .bus_valid      (bus_valid),
    .bus_side       (bus_side),
    .bus_address    (bus_address),
    .bus_data       (bus_data),
    .bus_commit     (bus_commit),
    .update_applied (update_applied),
    .update_pair    (update_pair),
    .scan_read      (scan_read),
    .scan_series    (scan_series),
    .nonempty       (nonempty),
    .shift          (shift),
    .headroom       (headroom),
    .synced         (synced),
    .events         (leg_events)
  );

  // SERIES MAP
  series_map u_series_map (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .scan_read   (scan_read),
    .scan_series (scan_series),
    .port_busy   (map_busy),
    .rmw_request (rmw_request),
    .rmw_series  (rmw_series),
    .rmw_slot    (rmw_slot),
    .rmw_set     (rmw_set),
    .rmw_done    (rmw_done),
    .row         (row),
    .row_valid   (row_valid),
    .ready       (map_ready)
  );

  // ISSUE
  series_scan u_series_scan (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .halt           (control_halt),
    .row            (row),
    .row_valid      (row_valid),
    .valid          (slot_valid),
    .two_pass       (two_pass),
    .hold_request   (hold_request),
    .walker_request (walker_request),
    .walker_two     (walker_two),
    .walker_grant   (walker_grant),
    .repend_valid   (repend_valid),
    .repend_slot    (repend_slot),
    .repend_reserve (repend_reserve),
    .grant          (grant),
    .grant_slot     (grant_slot),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .set_valid      (set_valid),
    .set_slot       (set_slot),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .issue_valid    (issue_valid),
    .issue_walker   (issue_walker),
    .issue_slot     (issue_slot),
    .issue_pass     (issue_pass),
    .issue_reserved (issue_reserved),
    .busy           (busy),
    .port_free      (port_free)
  );

  // STRATEGY BOOK
  strategy_book #(
    .LANES (LANES)
  ) u_strategy_book (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .word_valid       (strat_word_valid),
    .word             (strat_word),
    .take             (strat_take),
    .issue_valid      (issue_valid),
    .issue_walker     (issue_walker),
    .issue_slot       (issue_slot),
    .port_free        (port_free),
    .descriptor_data  (descriptor_data),
    .limit_data       (limit_data),
    .buffer_valid     (buffer_valid),
    .buffer_slot      (buffer_slot),
    .buffer_quantity  (buffer_quantity),
    .busy             (busy),
    .grant            (grant),
    .grant_slot       (grant_slot),
    .valid            (slot_valid),
    .two_pass         (two_pass),
    .valid_count      (valid_count),
    .hold_request     (hold_request),
    .mark_valid       (mark_valid),
    .mark_slot        (mark_slot),
    .set_valid        (set_valid),
    .set_slot         (set_slot),
    .clear_valid      (clear_valid),
    .clear_slot       (clear_slot),
    .quantity_request (quantity_request),
    .quantity_slot    (quantity_slot),
    .quantity_limit   (quantity_limit),
    .quantity_value   (quantity_value),
    .quantity_accept  (quantity_accept),
    .remove_request   (remove_request),
    .remove_slot      (release_slot),
    .remove_used      (walker_used),
    .remove_series    (walker_series),
    .remove_done      (remove_done),
    .order_request    (order_request),
    .order_slot       (order_slot),
    .order_data       (order_data),
    .rmw_request      (rmw_request),
    .rmw_series       (rmw_series),
    .rmw_slot         (rmw_slot),
    .rmw_set          (rmw_set),
    .rmw_done         (rmw_done),
    .report_request   (book_request),
    .report_data      (book_data),
    .report_accept    (book_accept),
    .events           (book_events)
  );

  // LOOKUP AND CANDIDATE RECORD
  candidate_pipe #(
    .LANES (LANES)
  ) u_candidate_pipe (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .issue_valid      (issue_valid),
    .issue_walker     (issue_walker),
    .issue_slot       (issue_slot),
    .issue_pass       (issue_pass),
    .issue_reserved   (issue_reserved),
    .descriptor_data  (descriptor_data),
    .limit_data       (limit_data),
    .buffer_valid     (buffer_valid),
    .buffer_slot      (buffer_slot),
    .buffer_quantity  (buffer_quantity),
    .nonempty         (nonempty),
    .shift            (shift),
    .headroom         (headroom),
    .walker_series    (walker_series),
    .walker_ratio     (walker_ratio),
    .walker_level     (walker_level),
    .walker_limit     (step_limit),
    .mark_valid       (mark_valid),
    .mark_slot        (mark_slot),
    .bus_valid        (bus_valid),
    .bus_side         (bus_side),
    .bus_series       (bus_address[7:2]),
    .update_applied   (update_applied),
    .update_held      (grant_hold),
    .update_pair      (update_pair),
    .commit_active    (commit_active),
    .commit_used      (commit_used),
    .commit_pairs     (commit_pairs),
    .reserved_hold    (reserved_hold),
    .request_valid    (request_valid),
    .request_side     (request_side),
    .request_address  (request_address),
    .request_ratio    (request_ratio),
    .request_position (request_position),
    .request_empty    (request_empty),
    .request_reserved (request_reserved),
    .sum_valid        (sum_valid),
    .sum_pass         (sum_pass),
    .sum_final        (sum_final),
    .early_limit      (early_limit),
    .early_negatives  (early_negatives),
    .grant_valid      (grant_valid),
    .result_valid     (result_valid),
    .grant_slot       (grant_slot),
    .grant_stale      (grant_stale),
    .grant_shifting   (grant_shifting),
    .grant_headroom   (grant_headroom),
    .grant_used       (grant_used),
    .grant_series     (grant_series),
    .grant_ratio      (grant_ratio),
    .grant_level      (grant_level),
    .grant_pairs      (grant_pairs),
    .grant_limit      (grant_limit),
    .grant_quantity   (grant_quantity),
    .grant_mask       (grant_mask)
  );

  // LEG LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    eval_lane u_lane (
      .clk              (clk),
      .reset_n          (core_reset_n),
      .scan_en          (scan_en),
      .bus_valid        (bus_valid),
      .bus_side         (bus_side),
      .bus_address      (bus_address),
      .bus_data         (bus_data),
      .bus_commit       (bus_commit),
      .request_valid    (request_valid[k]),
      .request_side     (request_side[k]),
      .request_address  (request_address[k]),
      .request_ratio    (request_ratio[k]),
      .request_position (request_position[k]),
      .request_empty    (request_empty[k]),
      .request_reserved (request_reserved),
      .result_valid     (lane_valid[k]),
      .result_displaced (lane_displaced[k]),
      .result_empty     (lane_empty[k]),
      .result_product   (lane_product[k]),
      .result_word      (lane_word[k]),
      .result_position  (lane_position[k]),
      .queue_full       (lane_full[k]),
      .commit_pending   (lane_pending[k])
    );
  end

  // LANE STATUS
  // Queue-full and commit-pending flags come from every lane, so they are registered once at the center.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      queue_full    <= 1'b0;
      lanes_pending <= 1'b0;
    end else begin
      queue_full    <= |lane_full;
      lanes_pending <= |lane_pending;
    end
  end

  // SUM AND GRANT
  eval_sum #(
    .LANES (LANES)
  ) u_eval_sum (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .lane_valid     (lane_valid),
    .lane_displaced (lane_displaced),
    .lane_empty     (lane_empty),
    .lane_product   (lane_product),
    .lane_word      (lane_word),
    .lane_position  (lane_position),
    .early_limit    (early_limit),
    .early_negatives (early_negatives),
    .sum_valid      (sum_valid),
    .sum_pass       (sum_pass),
    .sum_final      (sum_final),
    .passed         (passed),
    .displaced      (displaced),
    .words          (words)
  );

  lock_table u_lock_table (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .candidate_valid     (grant_valid),
    .candidate_slot      (grant_slot),
    .candidate_stale     (grant_stale),
    .candidate_shifting  (grant_shifting),
    .candidate_headroom  (grant_headroom),
    .candidate_mask      (grant_mask),
    .candidate_passed    (passed),
    .candidate_displaced (displaced),
    .walker_full         (walker_full),
    .report_free         (free_entries),
    .release_valid       (release_valid),
    .release_mask        (release_mask),
    .lock                (lock),
    .lock_any            (lock_any),
    .grant               (grant),
    .repend_valid        (repend_valid),
    .repend_slot         (repend_slot),
    .repend_reserve      (repend_reserve),
    .events              (lock_events)
  );

  // WALK
  depth_walker #(
    .LANES (LANES)
  ) u_depth_walker (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .push           (grant),
    .push_slot      (grant_slot),
    .push_used      (grant_used),
    .push_series    (grant_series),
    .push_ratio     (grant_ratio),
    .push_level     (grant_level),
    .push_words     (words),
    .push_limit     (grant_limit),
    .push_quantity  (grant_quantity),
    .push_stamp     (cycle_stamp),
    .queue_full     (walker_full),
    .walker_request (walker_request),
    .walker_two     (walker_two),
    .walker_grant   (walker_grant),
    .walker_used    (walker_used),
    .walker_series  (walker_series),
    .walker_ratio   (walker_ratio),
    .walker_level   (walker_level),
    .result_valid   (result_valid),
    .result_passed  (passed),
    .result_words   (words),
    .nonempty       (nonempty),
    .order_request  (order_request),
    .order_slot     (order_slot),
    .order_data     (order_data),
    .step_start     (step_start),
    .step_words     (step_words),
    .step_fill      (step_fill),
    .step_remaining (step_remaining),
    .step_stamp     (step_stamp),
    .step_order     (step_order),
    .step_limit     (step_limit),
    .step_done      (step_done),
    .landed         (landed),
    .remove_request (remove_request),
    .remove_done    (remove_done),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .release_mask   (release_mask)
  );

  commit u_commit (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .step_start       (step_start),
    .slot             (release_slot),
    .used             (walker_used),
    .series           (walker_series),
    .sides            ({~walker_ratio[19], ~walker_ratio[14], ~walker_ratio[9], ~walker_ratio[4]}),
    .level            (walker_level),
    .words            (step_words),
    .fill             (step_fill),
    .remaining        (step_remaining),
    .stamp            (step_stamp),
    .order            (step_order),
    .limit            (step_limit),
    .step_done        (step_done),
    .commit_request   (commit_request),
    .commit_side      (commit_side),
    .commit_address   (commit_address),
    .commit_data      (commit_data),
    .commit_take      (commit_take),
    .commit_count     (commit_count),
    .commit_active    (commit_active),
    .commit_used      (commit_used),
    .commit_pairs     (commit_pairs),
    .queue_full       (queue_full),
    .quantity_request (quantity_request),
    .quantity_slot    (quantity_slot),
    .quantity_limit   (quantity_limit),
    .quantity_value   (quantity_value),
    .quantity_accept  (quantity_accept),
    .report_request   (fill_request),
    .report_data      (fill_report),
    .report_accept    (fill_accept),
    .lanes_pending    (lanes_pending),
    .landed           (landed),
    .fill_event       (fill_event)
  );

endmodule
